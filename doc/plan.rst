Jihlava-NFC plan
================

Jihlava-NFC is the four-channel NAND flash DMA sequencer of the client PCIe SSD
controller. Firmware links 32-byte descriptors in host memory, and the block
fetches them over a 128-bit AXI4 master, runs each one as NV-DDR3 command,
address and data words on the 64-bit PHY word port of its channel, and moves
page data between host memory and the PHYs through per-channel ping-pong
buffers and one shared sector framer. The framer exchanges codewords with the
neighboring LDPC codec. Configuration is an AHB-Lite slave on the fabric clock.

We build it in ASAP7 as one flat block at a 1.0 GHz core clock, with about
50,000 placed cells and 12 SRAM macros. There are no hardened partitions,
because the eight-way buffer select and the crossing skew between clk_core and
the divided clocks tie all units to one tree and to the center of the die.

Everything seen at the ports and registers is in the Jihlava-NFC interface, and
the unit boundaries are in the Jihlava-NFC units. This note gives the floorplan,
the clocking and the budgets behind them. Unless a figure is marked otherwise it
is printed by ``python3 model/budgets.py`` (with ``FLOW_HOME`` set, since the
macro sizes are read from the kit's LEF). Figures that only a run can give
name the run that measured them.

Data flow
---------

A page program moves host data through the framer before it reaches a buffer.

#. The scatter-gather unit (clk_h) reads host data over AXI, aligns bytes from
   any host address into a contiguous codeword stream and pushes 128-bit words
   into the host-to-core FIFO.
#. The framer transmit lane (clk_core) takes 64-bit beats from that FIFO,
   computes CRC-32 over the user data, appends it and streams the codeword to
   the codec.
#. The codec returns the encoded codeword. The framer receive lane applies the
   randomizer and writes the 256 beats into the channel's reserved page buffer.
#. The cycle generator (clk_q) drains the full buffer to its PHY as DIN words,
   while the framer fills the other buffer.

A page read runs the other way. The cycle generator writes PHY words into a
free buffer, the transmit lane reads the full buffer through the eight-way
select, removes the randomizer and streams the codeword to the codec, and the
receive lane checks CRC-32 on the corrected codeword and pushes user data into
the core-to-host FIFO for the scatter-gather unit to write to host memory.

The codeword format, the codec's beat counts and the randomizer are fixed in
the Jihlava-NFC interface, section Codeword format. The rules that keep the
shared resources free of deadlock are in the Jihlava-NFC interface, section
Ordering on the AXI port, and in the Jihlava-NFC units, section Cycle generator
to page buffer. In short they are these.

* Buffers are reserved strictly in job order, as soon as one is free, and a
  program job gets its buffer before the framer sees it.
* Host reads are issued in lane order ahead of the lane, and their R beats may
  wait in the fabric until the host-to-core FIFO takes them.
* A read codeword's write addresses are issued when the framer schedules it,
  and the fabric takes W beats without waiting on our R channel.

Units and cells
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 48 14

   * - unit
     - clock
     - function
     - planned cells
   * - ``clock_reset``
     - all
     - divider, scan clock muxes, reset synchronizers, clock gates
     - 300
   * - ``ahb_regs``
     - clk_h
     - register file, doorbells, interrupt status and mask, timing per channel
     - 4,000
   * - ``descriptor_engine``
     - clk_h
     - fetch contexts, cache control, decode into operations, completion writer
     - 7,000
   * - ``descriptor_cache`` x4
     - clk_h
     - wrapper of one fakeram7_64x256, write assembly of two AXI beats
     - 800
   * - ``axi_master``
     - clk_h
     - arbitration of the four request kinds, outstanding tracking, drain
     - 3,000
   * - ``scatter_gather``
     - clk_h
     - byte alignment and strobes in both directions
     - 5,000
   * - ``host_fifo`` x2
     - clk_h, clk_core
     - 128-bit to 64-bit and back
     - 2,000
   * - ``operation_queue`` x4
     - clk_h in, clk_q out
     - OPQ_DEPTH entries of about 96 bits
     - 7,700
   * - ``cycle_generator`` x4
     - clk_q
     - NV-DDR3 word sequencing, timing counters, status polling
     - 10,000
   * - ``page_buffer`` x4
     - clk_core
     - wrapper of two fakeram_256x64, ping-pong ownership, port select
     - 3,000
   * - ``sector_framer``
     - clk_core
     - scheduler, eight-way select, randomizer and CRC-32 on each lane
     - 8,000

Rows marked x4 or x2 give the total of all instances. The plan totals 50,800
cells after synthesis at OPQ_DEPTH 8. These are the first estimates, and
Measured size gives the measured cells by unit.

Placement adds port buffers, hold buffers and the clock tree. Hold buffers are
budgeted on the macro inputs (address, write data, chip enable and write enable)
because the fakeram macros need 50 ps of hold at FF.

============================== ================ =====================================
item                           inputs           cells
============================== ================ =====================================
descriptor caches, 2 to 5 each 1,056            2,112 to 5,280
page buffers, 0 to 2 each      592              0 to 1,184
port buffers                   1,321 ports      1,321
clock tree                                      not estimated (2,128 in full-12)
total before the tree                           3,433 to 7,785
============================== ================ =====================================

The caches get the larger allowance because they are clocked with the clk_h
flops (see Clocks). The page buffers' allowance assumed clock pins tapped up
to 30 ps early, which would cover half of the 50 ps hold and 10 ps of
uncertainty. They are tapped with the clk_core crossing flops instead (see
Crossing aims), so their inputs take hold buffers as the caches' do. Growth
after synthesis gives the measured hold buffers, which are far over this
budget.

OPQ_DEPTH moves the count by about 1,000 cells per entry (384 bits across the
four channels). It is set to 4, the depth within 4 to 16 that comes nearest
50,000 placed cells (run synth-1), and the placed growth is reported
separately.

===== =========== =====================================
depth synthesized placed, before the tree
===== =========== =====================================
4     46,800      50,233 to 54,585
8     50,800      54,233 to 58,585
12    54,800      58,233 to 62,585
16    58,800      62,233 to 66,585
===== =========== =====================================

On these estimates depth 4 comes nearest. The depth does not limit throughput,
because a channel only needs the operation on the NAND bus and the jobs of the
next one to keep its buffers busy.

Measured size
~~~~~~~~~~~~~

The requirements estimated about 50,000 placed cells, and the unit table above
is our first estimate (50,800 cells after synthesis at OPQ_DEPTH 8, 46,800 at
depth 4). Both are kept as the estimates they were. The specified size is the
measured size of the RTL at OPQ_DEPTH 4, by unit in the table below.
``make unit-cells`` runs the flow's synthesis with the hierarchy kept and gives
74,667 cells on the RTL of commit 7e33166 (run units-1). The flow's own
synthesis is flat and gives 70,037 cells in run full-12, or 70,025 without
the 12 macros as sign-off counts them. A flat netlist names the unit of each
flop but not of the gates, so the split comes from the hierarchical run,
whose total is 7% higher because logic is not shared across unit boundaries
there.

=========================== ============== ========= ======= ======
unit                        first estimate specified flops   macros
=========================== ============== ========= ======= ======
clock_reset                 300            58        19      0
ahb_regs                    4,000          3,281     459     0
descriptor_engine           7,000          9,000     1,188   0
descriptor_cache x4         800            620       132     4
axi_master                  3,000          7,264     1,189   0
scatter_gather              5,000          5,939     501     0
host_fifo x2                2,000          5,825     1,038   0
operation_queue x4          7,700          8,424     1,592   0
cycle_generator x4          10,000         10,593    1,976   0
page_buffer x4              3,000          12,700    2,068   8
sector_framer               8,000          10,946    1,636   0
top level                   \-             17        0       0
total                       50,800         74,667    11,798  12
=========================== ============== ========= ======= ======

The first estimate is at OPQ_DEPTH 8 and the specified size at 4. The flop
column counts the ten clock gates, which sit in the units that they gate.

Most of the difference is stored bits. An ASAP7 flop has no enable, so every
register that loads on an enable gets a hold multiplexer of two or three gates
in front of its D pin. In release 1.2's flat netlist 11,101 of the 11,603
flops have one. A queue or crossing FIFO then costs about five cells per
stored bit (the flop, its hold multiplexer and its share of the read select),
where the first estimate allowed about 2.6 (1,000 cells for 384 bits). By
unit:

* ``page_buffer`` (+9,700). The estimate covered the SRAM wrappers, ownership
  and the port select. The RTL also holds the crossing FIFOs between the cycle
  generator on clk_q and the framer on clk_core: job (98 bits), grant, fill
  (64 bits) and drain (65 bits), two entries each, with a one-bit queue of job
  kinds beside the job FIFO. That is 458 stored bits per channel, and in
  channel 0 the FIFOs take about 2,400 of the unit's 3,175 cells.
* ``host_fifo`` (+3,825). Each direction has four 128-bit entries, so the two
  FIFOs store 1,024 bits at 5.6 cells per flop, with a part select on the
  64-bit side.
* ``axi_master`` (+4,264). Every AXI channel has a port register and a skid
  register, as every port of the block has. For the two 128-bit data channels,
  the two 60-bit address channels and the write strobes that is 784 flops, with
  a select in front of each port register. The write tracking table holds
  sixteen entries, at most eight of them for data bursts, and the read side
  counts the open host reads of ID 0 up to READ_AHEAD.
* ``sector_framer`` (+2,946). Besides the eight-way select and the CRC-32 and
  randomizer of each lane, the framer holds six FIFOs (transmit beats, receive
  beats, jobs in flight, the schedule, host jobs and read results) with 942
  stored bits, which take about 5,200 of its cells. Each 64-bit randomizer
  takes about 760 cells and each CRC-32 about 530.
* ``descriptor_engine`` (+2,000). Beyond the estimate's function the RTL has
  the second record of a failed data write from the design review, with write
  and program error tags of two entries per channel, a held read result per
  channel and a two-entry record queue with 59-bit addresses. Each channel also
  keeps 16-bit AVAIL, RECORDS and taken counts with their adders. At an
  abort the engine holds a channel's CODE 6 records until the AXI master
  reports none of the channel's data writes open.
* ``operation_queue`` (+724, or +4,724 against the 3,700 that the estimate
  gives at depth 4). An operation is 98 bits, so the four queues store 1,568
  bits. At 5.3 cells per flop an entry costs about 2,100 cells across the four
  channels, not 1,000.
* ``scatter_gather`` (+939). Besides the byte alignment and strobes, the unit
  cuts each run into bursts at 256-byte boundaries, with a 56-bit address
  incrementer and a burst count in each direction, and keeps a four-entry job
  queue for each direction.
* ``cycle_generator`` (+593) is within 6% of the estimate.
* ``ahb_regs`` (-719). AVAIL and RECORDS are kept in the descriptor engine and
  only read through the register multiplexer, so the file holds 459 flops,
  most of them in four 59-bit ring heads, four 32-bit timing registers, the
  read data and the doorbell count.
* ``descriptor_cache`` (-180). Only 33 bits of the first beat (control and
  ROW) are registered. NEXT is followed from the read beat and never stored,
  and the constant fields are tied.
* ``clock_reset`` (-242). The clock gates are counted in the units that they
  gate, so this unit holds only the divider, three clock muxes, three reset
  synchronizers and the abort flops.

The figures inside the page buffer and framer are from the unit run of
release 1.2's RTL (73,389 cells in all), whose page buffer, framer and FIFO
modules are unchanged since. Units-1 gives the framer 76 cells and the page
buffers 8 more than that run; the cause was not traced. Nothing was padded or
cut to meet either estimate.

Growth after synthesis
^^^^^^^^^^^^^^^^^^^^^^

Placement, the clock tree and the repair take run full-12 from 69,290 placed
cells to 74,928 in its final netlist, or 74,916 without the macros.
scripts/cell_count.py groups the cells of a final netlist by the names that
each flow step gives them. Release 1.2 (run full-9, whose databases equal
those of run full-8) is given beside it.

======================================= =========== ======= ================================
group                                   release 1.2 full-12 added by
======================================= =========== ======= ================================
logic                                   51,019      52,369  synthesis
flops and clock gates                   11,613      11,788  synthesis
ties, clock muxes and scan port buffers 480         481     synthesis, floorplan, scan
port buffers                            1,230       1,229   floorplan
repair buffers                          3,442       3,458   placement, global route and ECO
clock tree                              2,145       2,128   clock tree and ECO clock step
hold buffers                            11,853      3,463   clock tree, global route and ECO
SRAM macros                             12          12      \-
total                                   81,794      74,928
======================================= =========== ======= ================================

The logic and flops of full-12 include the RTL changes after release 1.2 (see
RTL freeze), mostly the AXI master's sixteen write tracking entries.

scripts/hold_chains.py follows each hold buffer forward through the hold,
repair and port buffers after it to the pins where its chain ends, and names
the driver of each chain. Logic means the input of a gate other than a flop
or a macro. Full-12's hold buffers form 1,971 chains, the longest of six
(release 1.2: 8,746 chains, the longest of nine).

======================================= =========== =======
the hold buffer leads to                release 1.2 full-12
======================================= =========== =======
logic only                              6,176       2,519
scan inputs only                        3,054       316
flop data inputs only                   1,516       347
scan inputs and logic                   782         31
macro inputs only                       204         112
macro inputs and logic                  112         138
scan enable inputs                      9           0
total                                   11,853      3,463
======================================= =========== =======

Of full-12's final hold buffers, 2,714 come from the tree stage's repair, 6
from global route, 264 from the ECO's functional steps and 479 from its
shift step (the same script with ``--stage`` on the run's 4_cts, 5_1_grt,
5_4_eco_clock, 5_4_eco_func, 5_4_eco and 5_5_skew databases, which counts
each buffer under the first of them that holds it). Of the tree stage's shift-mode cells, 269 of 270 are on paths
from input ports into scan flop D pins, which get 8.4 to 8.7 ps less
common-path credit under scan_clk than in functional mode (run record
full-11).

Hold repair
^^^^^^^^^^^

From the clock tree on, every repair session loads one corner and reads one
mode's constraints with the scan enable held, as sign-off does:

* the tree stage builds the tree and reorders each scan chain by leaf, the
  flops of one leaf together and the latest first (flow/scan/reorder.tcl),
* flow/repair.tcl repairs setup and hold at SS, hold at FF in the functional
  mode, hold at FF in the shift mode, and setup and hold at SS again,
* global routing repairs at SS alone,
* the ECO's functional step runs once at SS and once at FF, ahead of its
  shift step, and its slow session repairs setup to 25 ps on the extracted
  wires, because the earlier stages repair setup to no margin on estimated
  wires.

The margin is 5 ps at both corners. On full-9's routed database, of the
9,323 endpoints whose hold at FF the placement estimate put under 20 ps, 98%
read at most 4.4 ps worse once extracted (scripts/endpoint_slack.tcl and
scripts/hold_estimate.py). The rest are repaired on extracted wires in the
ECO.

Each rule removes a cause of needless hold buffers (run record cts-10).

* With both corners loaded, OpenSTA gives each divided clock one latency up
  to its clock mux at both corners, the fast corner's early arrival and the
  slow corner's late one. Hold at FF then takes a capture clock that reads
  about 47 ps late, so every hold path into clk_h or clk_q reads that much
  short. On full-9's tree the mean clk_h sink reads 272.6 ps at FF with both
  corners loaded and 249.3 ps with the fast corner alone (375.0 against
  395.2 ps at SS), while clk_core reads the same either way.
* With the scan enable free, the functional constraints time paths from the
  scan_en port into SE pins, which no sign-off mode has.
* Chains stitched by location at global placement, before the tree exists,
  hop from one clock leaf to another. Reordered by leaf, the hops into a
  flop clocked more than 1 ps later fall from 1,566 to 400, for 16 mm more
  of scan links (44.6 mm in all).

A session that traces hold outside the flow must also set the flow's M5
clock wire parasitics. With the platform's 51 ohm/um estimate, full-9's
tree reads -31.8 ps of hold at FF where the flow's setting gives +3.7 ps.

scripts/hold_trace.tcl times the worst hold path through every hold buffer,
one mode and one corner a session, and scripts/hold_classes.py classes each
buffer by its worst functional path at FF. A buffer counts as still needed
where that path would miss hold in some mode at FF or SS with the delay of
every hold buffer on it taken off. This is a first-order test, since the
change in load and wire is ignored. The repair column is the slack that the
tree stage's repair saw at the buffer's endpoint, on 4_1_cts.odb with every
hold buffer removed again. Release 1.2's final database (run full-9,
6_final.odb and its SPEF) gives these classes, the largest first, ps as
medians. The scripts have not been run on full-12.

================================================ ======= ====== ====== ======= ========
class (launch to capture, endpoint, path)        buffers needed FF     no buf  repair
================================================ ======= ====== ====== ======= ========
clk_h to clk_h, scan input, scan hop             1,626   515    20.6   3.9     <10
clk_core to clk_q, data, crossing FIFO entry     1,615   908    73.2   -2.0    <0
clk_core to clk_h, data, crossing FIFO entry     1,490   803    68.0   -1.1    <0
clk_q to clk_q, data, input port                 1,064   1,059  28.3   -31.8   <0
clk_q to clk_q, scan input, scan hop             1,014   418    21.7   1.7     <10
clk_core to clk_core, scan input, scan hop       1,005   408    20.6   2.8     <10
clk_h to clk_q, data, crossing FIFO entry        859     0      73.3   39.5    <0
clk_h to clk_h, SRAM input                       736     650    24.0   -23.1   <0
clk_q to clk_q, data, hold loop                  481     0      51.6   39.8    <0
clk_h to clk_h, data, input port                 452     452    26.7   -27.8   <0
clk_h to clk_h, data, hold loop                  397     0      48.6   35.1    <0
clk_h to clk_q, data, other crossing             397     0      70.7   12.1    <0
clk_core to clk_core, data, input port           257     256    25.0   -24.8   <0
clk_core to clk_core, data, hold loop            140     0      58.0   43.9    10-100
clk_core to clk_core, SRAM input                 87      55     21.5   -4.2    <0
11 smaller classes                               233     90
all                                              11,853  5,614  31.2   1.2
================================================ ======= ====== ====== ======= ========

FF is the worst functional slack through the buffer at FF, and "no buf" the
slack of that path at its worst view without the hold buffers' delay. The
smaller classes include 9 buffers on the scan_en port's paths into SE pins
and 76 on scan hops from the scan_in ports. About half of release 1.2's
buffers are not needed. Every hold loop (1,018) and every path from clk_h to
clk_q (1,256) meets hold without its buffers, and the crossing FIFO entries
carry a median of about 74 ps of hold-buffer delay where a few ps would do.
The input ports and the SRAM inputs need almost all of theirs, mostly in the
shift mode for the PHY inputs.

The crossing registers sit apart by construction. The divided clocks pass
the divider flop and a clock mux before their trees, so at FF their capture
registers sit 30.5 ps (clk_h) and 30.4 ps (clk_q) after the clk_core
registers that launch into them (release 1.2, medians; every one of the
3,170 buffered crossings with both registers timed is captured later).
Between clk_h and clk_q the skew is about -2 ps. Those paths run from the
operation queues' FIFO entries into the cycle generators' job registers and
from the AHB file's NV-DDR3 timing registers into the wait counters.

doc/hold_full9.png marks release 1.2's 11,853 hold buffers in red on its
final database, and doc/hold_full12.png full-12's 3,463 on its own (``make
hold-image``). Those left in full-12 sit at the PHY pins on the south edge
and the codec pins on the east edge (input ports into their port
registers), at the descriptor caches' data pins, and among the crossing
registers of the north band and the cycle generators.

Clocks
------

============ =============================== ========= =============================
clock        source                          frequency relation
============ =============================== ========= =============================
clk_core     chip tree, block port           1.0 GHz   root
clk_h        divide by 2 in the block        500 MHz   synchronous, edge-aligned
clk_q        divide by 4 in the block        250 MHz   synchronous, edge-aligned
scan_clk     chip test port                  100 MHz   shift only, bypasses dividers
============ =============================== ========= =============================

Descriptor and AXI logic run on clk_h, cycle generators and PHY ports on clk_q,
and buffers, framer and codec ports on clk_core. The fabric divides the same
root by 2 and the PHYs by 4. The divider alignment pulse and the phase rule are
in the Jihlava-NFC interface, section Divider alignment.

All transfers between clk_core, clk_h and clk_q are timed as synchronous paths
at one period of the faster clock (1 ns with clk_core, 2 ns between clk_h and
clk_q). There are no clock groups, false paths or multicycle paths among them.
Each planned crossing starts and ends on a register, and the crossing FIFO
keeps binary pointers for that reason.

The clock root sits just inside the clock pins at the middle of the south edge.
It holds clk_core's scan mux and the divider, which is fed from an early branch
of clk_core, so clk_h and clk_q leave divider flops and each passes its own scan
mux. In shift mode all trees run from scan_clk.

Insertion and crossing skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion is measured at SS from the clk_core port, as the mean of early and
late arrival. The limits are 300 to 350 ps for clk_core and 360 to 420 ps for
the divided clocks, with 80 ps of skew within each clock and between clk_core
and each divided clock at the crossing flops. We aim inside the windows.

===================================== ============== =========================
item                                  ps             note
===================================== ============== =========================
clk_core flops, aim                   335 to 345     window 300 to 350
clk_h and clk_q flops, aim            365 to 385     window 360 to 420
nominal crossing skew                 20 to 50       30 to 60 left of the 80
divided fixed delay (LVT, RVT)        190, 250       root mux, divider, scan mux
divided tree after the fixed delay    175 to 195     window allows up to 230
page buffer clock pins                334 to 346     with the crossing flops
descriptor cache clock pins           365 to 385     with the clk_h flops
===================================== ============== =========================

The 30 to 60 ps left of the crossing limit is the room for each tree's own
spread and OCV. Because the fixed delay of the divided trees is 60 ps longer in
RVT, the divider, the scan muxes and every clock tree buffer use SLVT or LVT
cells named in the tree builder's buffer list.

The SRAM taps follow the second review (the Jihlava-NFC design review, R2-6),
except for the page buffers, where an early tap breaks the crossing limit.

* Page buffer clock pins are tapped with the clk_core crossing flops, 6 ps
  ahead of clk_core's latest sink. A page buffer takes its write data straight
  from the storage flops of its clk_q fill FIFO, whose read side is a plain
  multiplexer, so the macro is a crossing register. A tap 20 ps ahead of the
  clk_core mean puts a pin up to 107 ps ahead of its clk_q data (run
  cts-5). The 50 ps hold of the macro inputs is met by buffers.
* Descriptor cache clock pins are clocked with the clk_h flops and get no early
  tap. A 40 ps tap would put them at 325 to 345 ps, below 360. Their hold
  is met by buffers on the inputs, budgeted in Units and cells.

Distances from the clock root give a first check of the windows. The rate
below is taken from the DR-11 case (490 ps at 331 um in LVT, less the 190 ps
of fixed delay), so these are estimates.

==================================== ========= ================
sink                                 distance  estimated insertion
==================================== ========= ================
outer cache, clock pin at north end  235 um    403 ps
outer cache, clock pin at south end  188 um    361 ps
clk_q sink at a south corner         144 um    321 ps
outer page buffer clock pin          158 um    197 ps
codec port registers                 201 um    236 ps
==================================== ========= ================

The caches are the farthest divided sinks, and with the clock pin at the north
end they would land above the 385 ps aim. The macros are therefore placed with
their clock pins at the south end (see Floorplan). The clk_core sinks land near
240 ps before padding, and clk_q sinks land early and are padded by the tree
builder. The routed figures are in Crossing aims.

Crossing aims
~~~~~~~~~~~~~

The skew of a crossing is the insertion of its divided register less that of
its clk_core register. Every divided sink lands at 360 ps or later and every
clk_core sink at 350 ps or earlier, so a crossing is never skewed by less than
10 ps, and the limit binds the latest divided crossing register against the
earliest clk_core crossing register. We split that difference into three
parts, which must add up to 80 ps or less:

* the gap between the earliest divided sink and the latest clk_core sink,
  at least 10 ps by the windows,
* the spread of the clk_core crossing registers,
* the spread of the divided crossing registers.

The clk_core crossing registers are therefore held at the late end of their
window and the divided trees at the early end of theirs, and both are kept
narrow. The crossing registers are the two ends of every register pair
between clk_core and a divided clock that a timed path joins, in either
direction (flow/crossing_pairs.tcl). The tree script, the ECO's clock step,
the skew stage and the clock report all take that set, and the tree script
gives each group of sinks its own window.

======================================= ============== ==========================
item                                    routed aim     set by
======================================= ============== ==========================
latest clk_core sink                    346 ps         clk_core root, SLVT mux
clk_core crossing registers             334 to 346 ps  leaf chains, 12 ps window
other clk_core sinks                    316 to 346 ps  leaf chains, 30 ps window
page buffer clock pins                  340 ps         6 ps before latest clk_core
earliest divided sink                   364 ps         root pads of clk_h, clk_q
divided sinks                           364 to 384 ps  leaf chains, 20 ps window
gap and spreads, worst crossing         50 ps          18 + 12 + 20
======================================= ============== ==========================

The 30 ps left of the limit is for the estimate. The tree is built on
placement parasitics, and the routed arrival of a sink differs from that
estimate by a spread of 9 ps in clk_core, 12 ps in clk_h and 21 ps in clk_q
(5th to 95th percentile, run full-4). The last root pad also lands up to
10 ps past its aim. The script's aims are the routed aims above moved by the
estimate's mean offsets. The estimate reads the latest clk_core sink 17 to
24 ps late (runs full-4 and full-5), so clk_core aims at 360 ps, about
343 ps routed, and pads only while it is more than 10 ps short. The
earliest clk_h and clk_q sinks read 2 ps early and 4 ps late (run full-4),
so they aim at 364 and 368 ps.

The tree script measures in the tree stage's session, which loads both
corners. There each divided clock's early arrival up to its clock mux is
the fast corner's at SS too, so the mean of early and late reads about 20 ps
early for clk_h and clk_q (run record cts-10). The small offsets of the
divided clocks hold that error too: the placement estimate reads about
20 ps late against routed wires, as clk_core's 24 ps shows, and the two
cancel. The aims stay as they are while the tree is built in that session.

The tree script builds the leaves and the paths to them by these rules.

* Leaf clusters are held to 30 um of span (half perimeter of the sinks' box)
  and 20 sinks, with each leaf buffer at the center of its sinks. A leaf of
  20 sinks over 42 x 23 um, driven from its east end, routes about 45 ps
  later than its estimate (run record full-4).
* A leaf over 40 um from its tree buffer whose two L-shaped routes both
  cross a macro moves to the tree buffer of its clock, within 60 um and
  clear of the macros, that is closest in arrival. The estimate draws such a
  wire straight over the macro, while the router takes it round the macro's
  end.
* A BUFx4 at a leaf input takes 26 to 35 ps, more than the 17 ps between a
  crossing group's floor and 5 ps past the latest sink. A leaf's BUFx4 chain
  therefore stops short, and one BUFx2 makes up the rest.
* Each SRAM clock pin is driven through a second BUFx12 beside the pin, and
  the long wire from the tap carries only that buffer's input. With the
  macro pin's 25 fF at the far end of a long wire the estimate is poor (a
  102 um wire read 37 ps slower than it routed, run record cts-7).
* clk_core's tree buffers are SLVT like the divided trees'. In LVT its
  balanced leaves end at about 372 ps in the estimate before any root pad.
  The root takes its last few ps from the root mux's flavor (SLVT to LVT
  about 4 ps, to RVT about 12 ps), because the smallest pad (a BUFx2 in
  SLVT, 14 ps) overshoots.

The router's detours are known only once the design is routed. The pocket
east of channel 3's first page buffer and the channel between caches 2 and 3
above it are open only to the south, and leaves there end at up to 442 ps
routed, over clk_h's window (run full-6). Moving them at the tree stage moves the late end to other
sinks (run record cts-9). The ECO stage therefore judges the leaves on the
extracted wires before its repair, in a step of its own at SS
(flow/eco_clock.tcl):

* a leaf whose latest sink comes within 3 ps of its window's end, or that
  ends a crossing skewed by more than 77 ps, loses buffers from its own
  delay chain until it lies 10 ps inside, as long as its earliest sink stays
  10 ps inside the window;
* where a divided leaf has no such buffer left, the clk_core leaf at the
  other end of the crossing is made later, by its buffer's flavor (LVT or
  RVT for SLVT, measured in the session) or a BUFx2 ahead of it, as long as
  it stays 3 ps inside clk_core's window;
* a register clock pin whose edge is slower than 55 ps at SS gets a BUFx12
  of its own beside it, driven from its leaf.

clk_core's crossing registers are meant to sit at the late end of its
window, so no clk_core leaf is made earlier. The clock step does not route,
because an incremental route of its few nets can stop with DRT-1231 on a pin
that no change touched (run full-10). The repair steps read the extraction
from before the clock step, and the ECO's shift step routes the whole design
once.

That route moves untouched leaves by up to 9 ps, and a hold repair can
leave a path a fraction of a ps short (run full-7). A last stage after the
ECO (flow/skew.tcl) closes such remainders without routing, since the
flavors of a cell share one layout:

* the same rules as the clock step, with SLVT on a late divided leaf's own
  chain and on itself, or LVT or RVT on the clk_core leaf at the other end
  of a crossing, each gain measured at SS;
* an SRAM clock pin within 3 ps of its window's end takes SLVT on its own
  driver chain (the driver, the repeater beside the pin and the pad
  buffers) in the same way, because the tree script sizes those pads on the
  placement estimate;
* at FF, every path with under 2 ps of hold takes slower flavors on its
  cells, from the endpoint back to the launching register, a step at a
  time;
* each swap is kept only where every mode at both corners keeps its worst
  setup over 5 ps and its worst hold over 4 ps, or over its figure before
  the swaps where that is lower. The fast sessions run first, so that the
  slow ones check the setup of the hold swaps.

The clock report (scripts/clock_report.py) on run full-12's final database
and its SPEF gives these figures, at SS unless the column says FF. Every
sink is inside its window.

=============== ============ ============== ====================== ==========
clock           window, ps   sinks, ps      crossing at SS         at FF
=============== ============ ============== ====================== ==========
clk_core        300 to 350   308 to 344     \-                     \-
clk_h           360 to 420   374 to 403     74 ps (31,521 pairs)   50 ps
clk_q           360 to 420   367 to 399     73 ps (18,248 pairs)   49 ps
=============== ============ ============== ====================== ==========

Skew within each clock is 37, 29 and 32 ps. The worst clk_h pair runs from
u_host_fifo_to_host's storage to u_axi_master's write data registers, and
the worst clk_q pair from channel 2's page buffer job kind FIFO pointer to
its cycle generator. No pair is over 80 ps.

Resets
------

Each reset input is asynchronous at the port and passes through a
``reset_sync`` wrapper in its own domain. The wrapper's two flops clear
asynchronously and release synchronously, and a plain flop after them makes
assertion synchronous as well, so all flops of a domain see their reset rise
and fall at the same edge. Other domains read only that registered output.
All other flops have a synchronous reset or none, because ASAP7's scan flops
have no asynchronous reset. A clock gate is held open while its domain's reset
is active. Behavior, minimum length and start-up order are in the Jihlava-NFC
interface, section Resets.

Fixed paths
-----------

Two paths are fixed by the architecture and are one core cycle each. The buffer
read runs from a page buffer's output through the eight-way select into the
framer register. The budget at SS is an estimate, because the fakeram views are
typical only.

===================================== =============
item                                  ps
===================================== =============
macro clock-to-output, 218 plus 10%   240
wire, up to 110 um                    100
eight-way AND-OR select, 3 levels     100 to 140
flop setup                            50
setup uncertainty                     30
skew allowance                        30
total                                 550 to 590
slack of the 1,000 ps period          410 to 450
===================================== =============

The early tap of the page buffers (up to 30 ps) adds to that slack and is not
counted.

The CRC-32 state loop takes 64 bits per cycle. Each next-state bit depends on
up to 19 state bits and 34 data bits, 52 inputs at most together, which is six
levels of XOR2. If the data term is computed from the registered beat a cycle
ahead, the loop is 20 inputs and five levels. Both fit easily in the 940 ps
left after uncertainty and skew. The randomizer's xorshift64 step has at most 8
inputs per bit (three levels). No other path may need more than one stage of
logic beyond a register at a port or a macro pin.

Port budgets
------------

Each port is registered at the block boundary and each ready input lands on
a skid buffer. Port delays count from the mean clock arrival at the port
registers, and the setup uncertainty is 3% of the period. What is left is the
path from the pin to its register, or from the register to the pin.

=========================== ======= ============= =========== ============
interface                   period  in and out    uncertainty left inside
=========================== ======= ============= =========== ============
codec (clk_core)            1,000   400           30          570
clk_div_sync (clk_core)     1,000   400           30          570
AXI and AHB (clk_h)         2,000   1,000         60          940
PHY (clk_q)                 4,000   1,600         120         2,280
scan (scan_clk, shift)      10,000  4,000         300         5,700
=========================== ======= ============= =========== ============

All figures are in ps. The codec ports are the tightest, so their registers sit
at the east edge next to the pins. Minimum delays are 0, so each port path
needs its hold of 10 ps plus its register's offset from the mean. In run
full-12 the worst port path has 101.7 ps of setup at SS (codec_tx_ready) and
4.9 ps of hold at FF (codec_rx_data), in the flat timing of the model check.

Throughput
----------

================================= ================= =============================
item                              rate              note
================================= ================= =============================
framer lane                       8.0 GB/s          16 KiB page in 2,048 cycles
PHY word port                     2.0 GB/s          one word per clk_q
NV-DDR3 at 1,600 MT/s             1.6 GB/s          4 words in 5 clk_q cycles
four channels                     6.4 GB/s          80% of a lane
AXI data channels                 8.0 GB/s          each way
================================= ================= =============================

The 8.0 GB/s is the rate of one lane. One channel alone is bound by its PHY.
At one word per clk_q a page takes 8,192 core cycles plus one codeword, so no
one-channel run is held to 2,048 cycles. The lane-rate run preloads all eight
buffers with reads and checks 2,048 beats in 2,048 consecutive core cycles.

At the NV-DDR3 pace a codeword takes 1,280 core cycles on the PHY, so a channel
must have its other buffer ready within 1,280 cycles of freeing one. With ``j``
codewords ahead of it on the lane, the deadline works out as below (M is the
time from the buffer reservation to the first R beat, L the codec latency, both
in core cycles).

================= ====================== ===========================
codewords ahead   read buffer free after program buffer full after
================= ====================== ===========================
0                 256                    M + L + 481
1                 512                    M + L + 737
2                 768                    M + L + 993
3                 1,024                  M + L + 1,249
================= ====================== ===========================

Reads meet the deadline in all four cases, with 256 cycles to spare. A program
meets it while M + L stays within 799, 543, 287 or 31 cycles for 0 to 3
codewords ahead. In the bench M is at least the 100 cycles of host memory, so
by this arithmetic the case of three ahead (all four channels asking at once)
misses it. That case arises when the channels start together. The lane then
takes their codewords one at a time and leaves them staggered, so in steady
traffic a refill seldom finds more than one codeword ahead. The paced run
(+test=paced) checks that no PHY port waits for the block in steady traffic.

The worst start is measured as well (+then=worst_start after +test=lane_rate).
All four channels hold both buffers of a page program, and their PHYs take the
first data word in the same cycle. Over eight programs a channel the bench
measures 7,891 MB/s at one word per clk_q (run full-12's sign-off). From that
start at the NV-DDR3 pace a PHY can
wait for data words during the first pages, as the case of three codewords
ahead predicts. The three-ahead miss therefore costs throughput only at the
start.

The sustained workload (+test=workload) runs all four channels with back-to-back
page programs and reads, mixed half and half, and prints
``FIGURE throughput_mbps N``, which must reach 6,400. Run full-12's sign-off
measures 7,174 MB/s.

Floorplan
---------

The outline is 2:1 with the long edges north and south, sized for 53% starting
utilization (standard cells after synthesis with scan flops, plus macros, over
the core).

================================= ==========================================
item                              value
================================= ==========================================
fakeram_256x64                    16.72 x 42.00 um, 8 of them, 5,618 um2
fakeram7_64x256                   33.25 x 46.80 um, 4 of them, 6,224 um2
macros                            11,842 um2
cells, plan estimate              7,200 um2
core at 53%                       35,929 um2
core on the row and site grid     268.38 x 134.19 um (497 rows, 4,970 sites)
utilization on that core          52.9%
macro share of the core           32.9%
================================= ==========================================

The cell area is the plan's estimate. Placed with scan in run full-12, the
design fills 53.4% of the core on the frozen outline (see RTL freeze), and
54.9% in its final database. The outline joins the limits at RTL freeze.

============================ =================================================
region                       contents
============================ =================================================
south band                   cycle generator and operation queue of channels
                             0 to 3, west to east, each under its PHY pins
middle band                  the eight page buffers in PHY order in one row,
                             with the framer in the center
east edge, middle            codec port registers
north band                   two descriptor caches at each end, flush with
                             the north edge, with the AHB register file, AXI
                             master, scatter-gather unit, host FIFOs and
                             descriptor engine between them
south edge, middle           clock pins, with the clock root and divider
                             just inside
west edge                    resets, divider alignment and scan pins
============================ =================================================

Buffer row
~~~~~~~~~~

The host data (128 bits from the north) and the PHY data (256 bits from the
south) converge on the buffer row. The eight buffers take 133.8 um of the
268.4 um width. Each channel's pair is mirrored so that the pin edges face a
shared channel.

* The framer's 1,134 um2 of cells at 60% in the 42 um row height is about 45 um
  wide, at the center of the row.
* With 10 um pin channels and 5 um between pairs, the outer pin channel is
  93 um from the center, and the farthest data pin about 114 um from the
  select. That is 4 um beyond the wire allowance of the buffer read, a few ps
  against 410 ps of slack.
* The row lies at 43.4 to 85.4 um, 2 um below the caches. The south band under
  it is 41.4 um deep and holds 2,509 um2 of cells (23%), so the PHY port
  registers and cycle generators have room next to their pins.

The macros block M1 to M4 only, so M5 to M7 cross the buffer row.

Descriptor caches and macro orientation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two caches at each end take 66.5 um of the north edge and leave 135.4 um
between them. That band is 6,149 um2 and holds the 3,090 um2 of clk_h cells
(50%). The caches are 46.8 um deep, which sets the depth of the north band.

The fakeram pins are on the macro's west edge in R0, with the clock pin at the
north end. A macro is placed R180 where its pins must face east and MX
where they must face west, so that its pins face its channel or the center of
the die and its clock pin is at its south end, nearer the clock root. Halos and
channel widths are set in the floorplan script, which places macros and pins by
query from these rules.

Pins
~~~~

================================ ===== ========= =========
edge                             pins  length    pitch
================================ ===== ========= =========
north (AXI, AHB, irq)            571   268.4 um  0.47 um
south (four PHY ports, clocks)   590   268.4 um  0.45 um
east (codec)                     137   134.2 um  0.98 um
west (resets, alignment, scan)   38    134.2 um  3.53 um
================================ ===== ========= =========

Each PHY port has 147 pins over the 67.1 um of its slice (0.46 um), in PHY
order west to east, with the clock pins between the channel 1 and channel 2
ports. Routing uses M2 to M7.

Power
-----

M1 and M2 carry the rails, M5 and M6 the stock straps, and M8 and M9 a mesh of
wide straps. M7 is a signal layer and holds only the via landings between M6
and M8. IR drop is judged at SS with the workload's activity plus the macro
estimates, and must stay within 2% on each rail.

=============================== ========= ========== ========
item                            power     density    current
=============================== ========= ========== ========
block estimate                  100 mW    2.8 W/mm2  159 mA
macros                          40 mW
buffer row                      32 mW     5.7 W/mm2  50.8 mA
=============================== ========= ========== ========

The macros are taken at 4 mW per page buffer and 2 mW per cache. The limit is
12.6 mV per rail (2% of 0.63 V). The buffer row draws twice the block's
average density, so the mesh is sized for the row.

* M6 and M8 both run horizontally, so each M8 strap lies over an M6 strap of
  its rail and joins it by stacked vias through M7. The M8 pitch is a
  multiple of the M6 pitch.
* The technology allows at most 2 um on M8 and M9, so the mesh gets its metal
  from more straps, not wider ones: a 2 um M8 strap of each rail every
  10.8 um and a 2 um M9 strap of each rail every 5.4 um.
* The M9 straps carry the feed points, which follow the chip's bump pattern
  (the Jihlava-NFC integration notes, Supply).

Run full-12's static drop is 1.25% on VDD and 1.63% on VSS at 86.97 mW. The
macro powers are estimates. Straps of 1.6 um at 16.2 um give 3.27% and 3.61%
(run full-1).

Scan and test
-------------

Every functional flop becomes a scan flop. The reset synchronizer flops and
the divider flops are left out. There are 16 chains, each inside one clock
domain, so no chain needs a lockup latch. The chains are shared out by domain
flop count, each further chain going to the domain whose chains are longest.
The table gives the split that the planned cells give (host FIFOs split
evenly, operation queues counted in clk_h, where their storage is written).

=========== ====== ========= =======
OPQ_DEPTH   clk_h  clk_core  clk_q
=========== ====== ========= =======
4           8      4         4
8           9      4         3
16          10     3         3
=========== ====== ========= =======

With the measured flop counts at depth 4 the split is 4 chains on clk_core
of 717 flops, 7 on clk_h of 796 or 797 and 5 on clk_q of 664 or 665 (run
full-11's placement, used by full-12).

In shift mode scan_mode and scan_en are high and all trees run from scan_clk
at 100 MHz. Clock gates are coarse (one per channel in the cycle generators,
one per channel of descriptor logic and one per framer lane), with their test
enable on scan_en.

OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
so with scan_en held in shift mode the flow would leave the registers behind
the gates untimed, while sign-off times them. Such a session can miss hold
on the PHY inputs into the cycle generators' port registers (9.3 ps at FF on
69 of them in run full-5). The ECO stage's shift-mode sessions therefore take
the gates' test enables off the scan_en net while they read the constraints
and repair hold, and join them again before the database is written
(flow/eco.tcl).

Verification
------------

The specification and the Python reference model in ``model/`` come first. The
model gives, from the Jihlava-NFC interface alone, CRC-32, the randomizer, the
codeword format, descriptor and completion record images, the NAND page image
of a program, the host bytes of a read, the PHY word sequences and the AXI
burst split. Its tests run with ``python3 -m pytest tests/test_model.py``. The
descriptor protocol is model-checked in Murphi before the descriptor engine's
RTL is written.

The self-checking top-level testbench is written from the specification by
another author than the RTL's, with models of host memory, firmware on AHB,
the codec and four PHYs.

===================== ===========================================================
run                   checks
===================== ===========================================================
+test=workload        sustained mixed traffic, ``FIGURE throughput_mbps``, power
                      activity
+test=lane_rate       2,048 beats in 2,048 consecutive core cycles, then
                      (+then=worst_start) all four channels asking for a
                      refill in one cycle, ``FIGURE throughput_mbps``
+test=paced           no PHY port waits at the NV-DDR3 pace, then
                      (+then=reset_busy) no command word to a chip enable
                      whose rb_n is low after each reset
+test=directed        each operation alone, completion delay of page reads,
                      invalid opcodes, one of them decoded while the erase
                      before it is still on the NAND bus, then
                      (+then=read_bound) the record's 5 clk_h bound with
                      slow write responses and with two channels
+test=errors          CRC mismatch, uncorrectable codeword, AXI error responses,
                      two pending host read errors on one channel, descriptor
                      fetch errors, two pending data write errors on one
                      channel, then (+then=write_errors) two data write
                      errors of channel 3 waiting for their records together
+test=divider         alignment pulse from every phase and on aligned dividers,
                      then register accesses with every clock on scan_clk,
                      then (+then=reset_active) ACTIVE falling after the
                      last CODE 6 record of an abort
+test=reset_alone     each reset alone in mid-traffic, at its minimum length
+test=reset_crossing  a reset in each cycle of an operation's crossing from clk_h
                      to clk_q, and the restart after it
+test=reset_data      resets during data transfers, rst_h_n with AXI bursts open
+test=reset_release   release in every order, all three together from a random
                      start, and an access in the first cycle after each
                      reset, then (+then=reset_writes) page read writes and
                      their records across rst_core_n and rst_q_n
+test=ordering        buffer and AXI ordering with the codec stalling, the
                      descriptor protocol cases, CONTROL.HOLD, then
                      (+then=reset_reads) host reads open at a reset
+test=stress          random stalls on every port
===================== ===========================================================

Each finding of the design review names the run that covers it (the Jihlava-NFC
design review).

In run full-12's sign-off the bench covers 99.35% of lines and 98.78% of
branches, and the mutant check catches 28 of 30 mutants over all modules and
19 of 20 in control logic. Three survive, and are weaknesses of the bench
that we list rather than hide:

* the descriptor cache's SRAM enable stuck at 1, which only adds reads whose
  data nothing uses (no effect at the ports);
* the cycle generator's rx_ready term in counting PHY words, which only
  matters if a PHY offers words while rx_ready is low in mid-request, and no
  PHY that keeps to the interface does so, because a DOUT word is sent only
  with a buffer reserved;
* the receive lane's busy term for its clock gate, which only matters for a
  codec that sends more beats than the stated counts.

The read_bound check is stricter than the interface. The scoreboard holds a
page read's record to 5 clk_h when no write address was valid at the codec's
last beat and every earlier write of the channel had its response by then.
It does not exempt a record that waits while two records of other channels
wait to send their write beats, which the interface allows (section The
descriptor protocol). A run that reaches that order would fail on a design
that meets the interface. No run of the bench reaches it in run full-12's
sign-off.

Measured figures
~~~~~~~~~~~~~~~~

============================================= =================================
figure                                        run record
============================================= =================================
cells by unit, flop counts                     units-1
placed cells, utilization, hold buffers        full-12
insertion and skew per clock and at crossings  full-12 (routed, SPEF)
setup and hold slack per pair of clocks        full-12 (routed, SPEF)
port register skew, power, static IR drop      full-12 (sign-off)
throughput                                     full-12 (sign-off's bench)
============================================= =================================

RTL freeze
----------

The RTL is frozen at commit 6b548d6, the RTL of run full-1. The
outline is frozen with it: a die of 288.468 x 146.07 um (42,136.5 um2) and a
core of 284.148 x 141.75 um (40,278.0 um2) at 53.0% starting utilization
(full-1). After the freeze an RTL change needs a reason from a report, a
review or a failing test, and is recorded here with that reason.

================ =================================== ================================
commit           change                              reason
================ =================================== ================================
588fc16          assertions in page_buffer and       they fired before any reset in
                 axi_master wait for the first       Verilator runs with random
                 reset                               initial state
bf32ed9          43 registers that hold a constant   the rtl check of run full-4
                 after reset are taken out, with     listed them without a partner in
                 their bits tied to zero at the      the netlist, and every register
                 ports and in the records            that reads them then failed to
                                                     match (2,615 registers)
195c6e7          axi_master: the open read count of  reset_reads failed: with 64
                 ID 0 is sized from READ_AHEAD (7    single-beat reads open the
                 bits), with no full test            6-bit count wrapped to 0 at an
                                                     abort, their beats were never
                                                     taken and the read channel hung
195c6e7          descriptor_engine: the abort loads  reset_active failed: a CODE 6
                 aborting after the record taken in  record taken in the last abort
                 the same cycle                      cycle left aborting set and
                                                     ACTIVE at 1
195c6e7,         axi_master and descriptor_engine:   reset_writes failed: records
1160b82          data writes issued before a core    kept CODE 0 over pages whose
                 or q reset keep their responses,    last beats went out with WSTRB
                 page counts clear once all are      zero, write errors in the reset
                 answered, CODE 6 records wait for   were lost, and CODE 6 records
                 them, records still in the writer   passed earlier responses
                 at an abort get CODE 6 with zero
                 masks, flags follow the written
                 code
195c6e7          cycle_generator: an operation       reset_busy failed: after an
                 leaves IDLE only with rb_n of its   abort a command went to a die
                 chip enable high                    that was still busy
7e33166          axi_master: sixteen write tracking  read_bound failed: with eight
                 entries, at most eight for data     entries shared, a record waited
                 bursts                              for a data response and missed
                                                     its 5 clk_h bound by up to 318
                                                     core cycles
================ =================================== ================================

Every change keeps the ports and the record format. The bench, coverage and
mutant checks have run in CI on every landing since.
