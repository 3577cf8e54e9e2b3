Jihlava-NFC design review
=========================

The plan was read against the requirements, and concrete cases were worked
through it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards, with the budgets recomputed. Only faults shown by a
failing case are listed. Rows DR-1 to DR-14 come from the review of the first
plan, and rows R2-1 to R2-6 from a second review of the specification and plan
after those fixes. A high fault hangs the block, corrupts data or misses a
target, and a medium one leaves a budget or estimate wrong.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Channel 0 runs a read, then a program. The program's first codeword
       takes the free buffer while the read fills the other, its second
       codeword has no buffer, the receive lane and the codec stall, and the
       transmit lane can never drain the read's buffer, so every channel stops.
     - high
     - Buffers are reserved in job order, a program codeword's buffer before
       its host reads, and a codeword enters the framer only with its
       destination reserved.
     - +test=ordering, alternating read and program on one channel with the
       codec stalling at random and a watchdog
   * - DR-2
     - Channel 0's write address is issued early and channel 1's codeword
       reaches the core-to-host FIFO first. AXI4 has no write interleaving, so
       its beats cannot leave, the FIFO fills in 14 core cycles and the framer
       stops. Per-channel read IDs fail alike on the program side, because R
       beats of different IDs may return out of order into one FIFO.
     - high
     - One read ID for host data, one write ID for data and records, and data
       bursts in the order in which the framer takes the codewords.
     - +test=ordering, reads on two channels whose buffers fill in the
       opposite order, with a memory model that reorders across IDs
   * - DR-3
     - AXI4 orders same-ID writes to different addresses only in their
       responses, so an interleaved memory or an early-responding bridge can
       make a record visible before its data. Waiting for the data's response
       costs about 50 clk_h and breaks the 5-cycle bound.
     - high
     - Posted records rely on the fabric keeping one ID's writes to one slave
       in order, which the integration notes require. CONTROL.HOLD holds each
       record until its data's last write response.
     - Murphi model of the descriptor protocol under both fabric assumptions
       (``make model``), and +test=ordering with HOLD set
   * - DR-4
     - After a program's last framer beat the PHY still drains the codeword
       (1,024 ns), sends 10h, waits tWB and tPROG and polls the status, so the
       status exists at least 500 clk_h later.
     - medium
     - The 5-cycle bound applies to page reads. Programs and erases complete
       after their status word.
     - the completion-delay assertion of the bench on each page read,
       measured from the codec's last beat (+test=directed, +test=workload)
   * - DR-5
     - With two buffers per channel and the PHY at one word per clk_q,
       codeword k of a program waits for codeword k-2 to drain, so one
       channel's page ends near cycle 6,656 (a read near 8,448). A correct
       design would fail a one-channel 2,048-cycle run.
     - high
     - The 2,048-cycle figure is a lane rate, checked with all eight buffers
       preloaded by reads. One channel is held only to its PHY-bound time.
     - +test=lane_rate
   * - DR-6
     - The pulse comes in the root cycle where the neighbors are at phase 0.
       Our divider samples it at the next edge and loads phase 0 while the
       neighbors move to phase 1, so clk_h runs 1 ns behind the fabric's clock
       and an AXI output has 0 ps left, while STA with aligned edges passes.
     - high
     - The divider loads the phase that the neighbors reach at its sampling
       edge, counting the port register.
     - +test=divider, a pulse on aligned dividers and one pulse from each
       starting phase, against the bench's own fabric and PHY clocks
   * - DR-7
     - rst_h_n alone in mid-burst drops WVALID before WLAST while the fabric
       waits for the rest of the burst and holds R and B. After release a new
       write supplies the old burst's beats and a new read takes stale R
       beats, so an old descriptor runs again.
     - high
     - Under rst_h_n the AXI master issues no new address, completes accepted
       write bursts with WSTRB zero, takes and drops R and B of outstanding
       transfers, and leaves reset only when they are empty.
     - +test=reset_data, asserting rst_h_n in every beat of a write burst and
       with reads outstanding, under an AXI protocol checker
   * - DR-8
     - With OPQ_DEPTH 8, write pointer 5 and read pointer 3, rst_h_n alone
       clears the write pointer and the clk_q side sees 13 entries and replays
       stale operations. host_fifo fails alike under rst_core_n. A core reset
       at beat 100 leaves the codec holding a partial codeword, so all later
       codewords are shifted by 156 beats and programmed wrongly with a good
       status.
     - high
     - Both pointers clear while either side is in reset, and a flush output
       tells the codec and each PHY to drop what they hold (see R2-3 for the
       final rule).
     - +test=reset_crossing and +test=reset_data, each reset in every
       cycle of a crossing transfer, checking that no operation runs twice or
       shifted
   * - DR-9
     - HREADYOUT high with OKAY during reset is an accepted transfer. A
       doorbell written in the two clk_h cycles before the register file
       leaves reset gets OKAY and is lost, and firmware waits forever.
     - high
     - The two-cycle ERROR response for every NONSEQ or SEQ transfer from the
       sampled reset until the register file leaves reset, and OKAY from the
       first cycle after it.
     - +test=reset_release, an AHB write in each cycle around the release of
       rst_h_n and in the first cycle after it
   * - DR-10
     - A page read's record is posted within 5 clk_h, but the data's BRESP
       returns about 45 clk_h later. A SLVERR there leaves a success record in
       host memory and no path for the error.
     - high
     - On a data write error the channel writes a second record with CODE 4
       for the same descriptor, halts and raises its interrupt.
     - +test=errors, SLVERR and DECERR on a data burst
   * - DR-11
     - With the clock port on the west edge and the divider at the center, a
       north-west clk_h sink is 331 um from the port. 190 ps of fixed delay in
       LVT plus repeated wire and two levels of branching gives about 490 ps
       against the 420 ps limit.
     - high
     - Clock pins at the middle of the south edge with the divider beside
       them, LVT or SLVT cells for the divider, muxes and divided trees,
       clk_core padded at its root, and macro clock pins at the south end.
     - scripts/clock_report.py on the routed layout (run full-4: insertion
       345, 385 and 377 ps, skew within each clock 36 to 73 ps, crossing skew
       105.1 and 80.2 ps, still open)
   * - DR-12
     - The buffer row draws 32 mW over 5,618 um2 (5.7 W/mm2), twice the block
       average, which scaled from the kit notes gives 2.6 to 5.4% drop at the
       row against 2%. M6 and M8 both run horizontally, so M6 straps reach M8
       only where the two overlap.
     - medium
     - Mesh sized for the row, with M8 straps over M6 straps of their rail
       (10.8 um apart for each rail since full-4), and a static check.
     - signoff's ir check with the feed points at the bumps: 3.27% and
       3.61% with 1.6 um M8 and M9 straps (run full-1), 1.24% and 1.36% with
       the denser 2 um straps (run full-4)
   * - DR-13
     - The macros' 50 ps hold at FF needs 2 to 5 buffers on each of the 1,648
       macro inputs (3,300 to 8,200 cells), and an operation queue entry costs
       about 1,000 cells across the four channels, not 750. At depth 8 the
       placed count is 55,000 to 60,000.
     - medium
     - Page buffer clock pins tapped up to 30 ps early, hold buffers budgeted
       on the cache inputs, OPQ_DEPTH chosen from the first synthesis and
       placement, and the placed growth stated separately.
     - runs synth-1 and place-1 (cells by unit, OPQ_DEPTH 4); hold buffers are
       counted at the first clock tree run
   * - DR-14
     - A coarse clock gate whose enable is low while its domain is in reset
       stops the clock of the flops behind it, so their synchronous reset
       never acts.
     - medium
     - Each clock gate has its enable forced high while its domain's reset is
       active.
     - the four-state simulation (scripts/four_state_sim.py, no control
       output unknown after reset) and +test=reset_release
   * - R2-1
     - The AXI master's burst and outstanding counters survive rst_h_n, so at
       power-up they hold whatever the flops came up with. With a nonzero
       count the master waits for responses that will never come and the
       block hangs at start-up.
     - high
     - The counters are cleared outright while all three resets are low
       together, and the fabric side of the AXI port is reset at the same time
       (an integration rule).
     - +test=reset_release from a random start state, and the four-state
       simulation (scripts/four_state_sim.py)
   * - R2-2
     - reset_sync's asynchronous clear makes its output fall anywhere in the
       cycle. Flops of one domain, or of another domain that reads it, then
       see the assertion in different cycles, and half of a handshake clears
       while the other half moves a beat.
     - high
     - reset_sync ends in a plain flop, so assertion and release are both
       synchronous. Other domains read only that registered output, and the
       minimum reset length covers the added cycles.
     - +test=reset_alone at the minimum
       length, in each cycle of a transfer between clocks
   * - R2-3
     - With the discard-until-last rule, a core reset that falls between
       codewords makes the block drop the next good codeword up to its last
       beat. A codec that still holds complete codewords returns them after
       the reset, and they are taken as new.
     - high
     - Flush means the neighbor drops every codeword or burst it holds in
       both directions, so the next beat starts a new one. There is no
       discard rule, and the minimum reset length covers the flush.
     - +test=reset_alone and +test=reset_data, with codec and PHY models holding
       codewords in both directions at the reset
   * - R2-4
     - If host reads are issued only as the lane starts a program codeword,
       each codeword holds the lane for at least 100 + 225 cycles, and four
       channels need four codewords every 1,280 cycles (1,300 against 1,280).
       Granting the next operation a buffer only after the last PHY word adds
       a gap at each page.
     - high
     - Host reads are issued in lane order ahead of the lane, and their R
       beats may wait. Buffers are reserved strictly in job order as soon as
       one is free.
     - +test=workload (6,400 MB/s), +test=paced and +then=worst_start
   * - R2-5
     - The core-to-host FIFO holds less than the 112 words of a codeword, so
       a read codeword that must reserve FIFO space for all of it before
       entering the framer never enters, and all reads stop.
     - high
     - No FIFO reservation. A read codeword's write addresses are issued when
       it is scheduled, and the fabric must take W beats without waiting on
       our R channel (an integration rule).
     - +test=ordering and +test=workload
   * - R2-6
     - The SRAM clock pins tapped 40 ps ahead of their flops fall outside the
       insertion windows. The caches land at 325 to 345 ps against 360, and
       the page buffers from 295 ps against 300.
     - high
     - Page buffers are tapped at most 30 ps ahead of the clk_core flops
       (305 to 345 ps). The caches are clocked with the clk_h flops, with hold
       buffers budgeted on their inputs.
     - the tree script's tap report (run full-4: page buffers on taps of 322
       to 326 ps plus their own driver, caches at 346 to 370 ps) and sign-off's
       hold at the macro pins, met in functional mode
