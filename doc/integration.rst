Jihlava-NFC integration notes
=============================

Jihlava-NFC is the four-channel NAND flash DMA sequencer of the client PCIe SSD
controller, delivered as one flat ASAP7 block with its AXI4 and AHB-Lite ports
on the north edge, the four PHY word ports on the south edge and the codec
streams on the east edge. These notes give what the chip must provide around
it to place and time the block. The ports and registers are specified in the
Jihlava-NFC interface, and the floorplan and budgets in the Jihlava-NFC plan.

Figures below come from run full-9 (release 1.2, the flow of commit
a748a8e built in one go, the views and sign-off at f9d669b), which gives
SIGNOFF PASS. Its databases equal those of run full-8 (release 1.1). The views are rebuilt from whichever run is
handed over, and its figures replace these.

Outline and pins
----------------

The die is 288.468 x 146.07 um and the core 284.148 x 141.75 um. Signal pins
are on M5 on the north and south edges and on M4 on the east and west edges.
Signals inside the block use M2 to M7, and M8 and M9 carry the supply mesh.
The LEF obstructs M1 to M9 over the whole outline, so chip wiring does not
cross the block.

The table gives each port's extent along its edge, in um from the die's lower
left corner, with north and south running west to east and east and west
running south to north. The pin placer mixes the bits of an interface's ports
within the interface's region, so extents of one interface overlap. The
position of every pin is in ``reports/pins.csv`` of the views.

.. Printed by scripts/pin_table.py from the final database of run full-9.

===== ======= ====== ==== ======================= =====
edge  from um to um  pins port                    layer
===== ======= ====== ==== ======================= =====
north 6.25    218.70 64   ``m_axi_awaddr[63:0]``  M5
north 6.35    222.54 8    ``m_axi_arlen[7:0]``    M5
north 116.17  164.46 128  ``m_axi_rdata[127:0]``  M5
north 129.80  222.35 3    ``m_axi_awsize[2:0]``   M5
north 136.72  215.53 64   ``m_axi_araddr[63:0]``  M5
north 155.63  155.63 1    ``m_axi_rready``        M5
north 155.72  155.72 1    ``m_axi_rvalid``        M5
north 156.59  215.15 2    ``m_axi_rresp[1:0]``    M5
north 157.55  160.52 3    ``m_axi_rid[2:0]``      M5
north 158.32  158.32 1    ``m_axi_arvalid``       M5
north 158.41  158.41 1    ``m_axi_arready``       M5
north 158.51  159.95 3    ``m_axi_arid[2:0]``     M5
north 160.43  160.43 1    ``m_axi_awready``       M5
north 160.72  214.96 2    ``m_axi_bresp[1:0]``    M5
north 161.00  161.00 1    ``m_axi_rlast``         M5
north 161.39  161.39 1    ``m_axi_awvalid``       M5
north 161.48  161.48 1    ``m_axi_bready``        M5
north 161.68  161.68 1    ``m_axi_bvalid``        M5
north 166.48  227.72 8    ``m_axi_awlen[7:0]``    M5
north 171.95  173.68 2    ``m_axi_awburst[1:0]``  M5
north 173.10  223.31 3    ``m_axi_arsize[2:0]``   M5
north 176.84  222.44 3    ``m_axi_awid[2:0]``     M5
north 205.93  216.11 16   ``m_axi_wstrb[15:0]``   M5
north 208.04  208.04 1    ``m_axi_wready``        M5
north 208.14  208.14 1    ``m_axi_wvalid``        M5
north 211.50  228.01 128  ``m_axi_wdata[127:0]``  M5
north 213.32  225.32 2    ``m_axi_arburst[1:0]``  M5
north 214.86  215.24 3    ``m_axi_bid[2:0]``      M5
north 215.82  215.82 1    ``m_axi_wlast``         M5
north 228.11  282.25 32   ``ahb_haddr[31:0]``     M5
north 228.97  231.95 32   ``ahb_hrdata[31:0]``    M5
north 232.04  232.04 1    ``ahb_hready``          M5
north 232.14  232.14 1    ``ahb_hreadyout``       M5
north 232.24  232.24 1    ``ahb_hresp``           M5
north 232.33  232.33 1    ``ahb_hsel``            M5
north 232.43  279.18 2    ``ahb_htrans[1:0]``     M5
north 232.52  235.50 32   ``ahb_hwdata[31:0]``    M5
north 235.60  235.60 1    ``ahb_hwrite``          M5
north 235.69  235.98 4    ``irq[3:0]``            M5
north 279.28  279.47 3    ``ahb_hsize[2:0]``      M5
north 279.56  279.85 4    ``ahb_hprot[3:0]``      M5
north 279.95  280.14 3    ``ahb_hburst[2:0]``     M5
east  54.73   67.40  64   ``codec_tx_data[63:0]`` M4
east  54.83   67.69  64   ``codec_rx_data[63:0]`` M4
east  55.21   55.21  1    ``codec_rx_valid``      M4
east  56.36   56.36  1    ``codec_tx_valid``      M4
east  56.75   56.75  1    ``codec_rx_last``       M4
east  59.34   59.34  1    ``codec_tx_mode``       M4
east  60.68   60.68  1    ``codec_rx_error``      M4
east  61.16   61.16  1    ``codec_tx_ready``      M4
east  63.37   63.37  1    ``codec_rx_ready``      M4
east  66.92   66.92  1    ``codec_tx_last``       M4
east  67.79   67.79  1    ``codec_flush``         M4
south 16.24   45.13  64   ``phy0_tx_data[63:0]``  M5
south 32.27   32.27  1    ``phy0_tx_ready``       M5
south 42.92   69.90  3    ``phy0_tx_kind[2:0]``   M5
south 44.17   61.93  64   ``phy0_rx_data[63:0]``  M5
south 45.32   45.32  1    ``phy0_tx_last``        M5
south 62.99   62.99  1    ``phy0_rx_valid``       M5
south 63.08   63.08  1    ``phy0_rx_ready``       M5
south 63.18   63.18  1    ``phy0_rx_last``        M5
south 69.61   70.67  4    ``phy0_ce_n[3:0]``      M5
south 69.71   69.71  1    ``phy0_wp_n``           M5
south 69.80   69.80  1    ``phy0_tx_valid``       M5
south 70.00   70.28  4    ``phy0_rb_n[3:0]``      M5
south 70.38   70.38  1    ``phy0_flush``          M5
south 72.78   84.49  64   ``phy1_rx_data[63:0]``  M5
south 78.73   78.73  1    ``phy1_rx_last``        M5
south 79.40   106.09 64   ``phy1_tx_data[63:0]``  M5
south 80.94   80.94  1    ``phy1_rx_valid``       M5
south 81.23   81.23  1    ``phy1_rx_ready``       M5
south 104.08  104.08 1    ``phy1_tx_last``        M5
south 104.75  104.75 1    ``phy1_tx_ready``       M5
south 107.92  140.17 3    ``phy1_tx_kind[2:0]``   M5
south 109.16  109.16 1    ``phy1_flush``          M5
south 111.85  111.85 1    ``phy1_tx_valid``       M5
south 112.91  113.29 4    ``phy1_rb_n[3:0]``      M5
south 114.25  116.17 4    ``phy1_ce_n[3:0]``      M5
south 131.82  131.82 1    ``phy1_wp_n``           M5
south 147.08  147.08 1    ``clk_core``            M5
south 147.18  147.18 1    ``scan_clk``            M5
south 156.20  156.20 1    ``phy2_wp_n``           M5
south 162.64  162.64 1    ``phy2_tx_valid``       M5
south 171.85  172.43 4    ``phy2_rb_n[3:0]``      M5
south 174.73  174.73 1    ``phy2_flush``          M5
south 174.92  175.69 4    ``phy2_ce_n[3:0]``      M5
south 178.28  215.72 3    ``phy2_tx_kind[2:0]``   M5
south 178.86  195.08 64   ``phy2_tx_data[63:0]``  M5
south 180.78  180.78 1    ``phy2_tx_ready``       M5
south 182.51  182.51 1    ``phy2_tx_last``        M5
south 193.07  193.07 1    ``phy2_rx_ready``       M5
south 193.16  193.16 1    ``phy2_rx_valid``       M5
south 195.28  195.28 1    ``phy2_rx_last``        M5
south 195.37  210.25 64   ``phy2_rx_data[63:0]``  M5
south 217.84  217.84 1    ``phy3_rx_last``        M5
south 217.93  221.20 4    ``phy3_rb_n[3:0]``      M5
south 218.03  235.88 64   ``phy3_rx_data[63:0]``  M5
south 218.22  218.22 1    ``phy3_flush``          M5
south 218.70  221.29 4    ``phy3_ce_n[3:0]``      M5
south 219.28  219.28 1    ``phy3_rx_ready``       M5
south 220.24  220.24 1    ``phy3_rx_valid``       M5
south 221.00  221.00 1    ``phy3_wp_n``           M5
south 226.19  249.23 3    ``phy3_tx_kind[2:0]``   M5
south 236.27  272.08 64   ``phy3_tx_data[63:0]``  M5
south 242.60  242.60 1    ``phy3_tx_last``        M5
south 243.85  243.85 1    ``phy3_tx_valid``       M5
south 243.95  243.95 1    ``phy3_tx_ready``       M5
west  54.73   54.73  1    ``rst_q_n``             M4
west  54.83   83.34  16   ``scan_out[15:0]``      M4
west  55.88   55.88  1    ``rst_core_n``          M4
west  72.59   72.59  1    ``clk_div_sync``        M4
west  72.97   72.97  1    ``rst_h_n``             M4
west  73.64   73.64  1    ``scan_mode``           M4
west  91.50   92.94  16   ``scan_in[15:0]``       M4
west  93.04   93.04  1    ``scan_en``             M4
===== ======= ====== ==== ======================= =====

Clocks
------

The block has one functional clock input, clk_core at 1.0 GHz from the chip
tree, and divides it by 2 (clk_h) and by 4 (clk_q) inside. The fabric must
divide the same root by 2 and the PHYs by 4, and the chip clock controller
aligns all the dividers with clk_div_sync. The dividers have no reset, so clk_h
and clk_q run whenever clk_core runs.

Each interface is timed as synchronous to its clock, and the port delays count
from the mean clock arrival at our port registers. The neighbors' registers
must therefore be balanced to the same root so that their clock arrives with
the mean insertion below. The limits at SS are 300 to 350 ps for clk_core and
360 to 420 ps for clk_h and clk_q, measured from the clk_core pin.

.. From reports/clocks.csv of run full-9, written by scripts/clock_report.py.

======== ====== ============ ========= =========== ============ ========= ===========
clock    sinks  SS earliest  SS mean   SS latest   FF earliest  FF mean   FF latest
======== ====== ============ ========= =========== ============ ========= ===========
clk_core 2,879  304.0        329.8     348.7       185.7        209.8     228.0
clk_h    5,410  370.3        384.7     414.6       234.9        243.9     280.8
clk_q    3,324  363.5        379.8     396.3       227.2        238.8     255.4
======== ====== ============ ========= =========== ============ ========= ===========

All figures are in ps. The sinks include the page buffer and descriptor cache
clock pins (8 on clk_core, 4 on clk_h). Every sink lies inside its clock's
window at SS. Skew within each clock is 45, 44 and 33 ps at SS.

Crossing skew is taken over every pair of a clk_core register and a divided
clock register that a timed path joins, in either direction (31,513 pairs
with clk_h and 18,236 with clk_q). The specification allows 80 ps, and this
layout misses it between clk_core and clk_h.

======================= ======= ======= ==========================================
crossing                SS, ps  FF, ps  worst pair at SS
======================= ======= ======= ==========================================
clk_core and clk_h      85.3    66.3    u_host_fifo_to_host storage to
                                        u_axi_master.m_axi_wdata[121]
clk_core and clk_q      66.8    43.9    channel 0's page buffer job kind FIFO
                                        pointer to its cycle generator's
                                        job_valid
======================= ======= ======= ==========================================

At SS, 90 of the clk_h pairs are over 80 ps, all from u_host_fifo_to_host's
storage into u_axi_master's write data registers, whose clock pins sit near
the late end of clk_h (413 ps at the worst pair).
No clk_q pair is over 80 ps, and at FF no pair is. The figures are from
scripts/clock_report.py on the final database of run ref-12, a rebuild of
this release from an empty folder that repeats run full-9's clock figures.

The Liberty models time every port against the clk_core pin (see Views).
Their arcs already contain the block's insertion, so the chip's clock must be
propagated to the pin and the insertion must not be added again. The pin
carries min_clock_tree_path and max_clock_tree_path values (20 to 345 ps at
SS). The low end is the divider flops beside the pin, not an interface
register, so the tree at the top is balanced to the means above.

Divider alignment
~~~~~~~~~~~~~~~~~

clk_div_sync is an input on clk_core with 400 ps of the 1,000 ps period
outside the block and a minimum delay of 0, like the codec ports. Its register
is on the balanced clk_core tree (330 ps at SS), and its input carries hold
buffers, so the Liberty models give it a setup of -183 ps and a hold of
256 ps at SS (-123 ps and 166 ps at FF) for a rising input, both relative to
the rising edge at the clk_core pin. A driver clocked from the same root
with the insertion above meets the hold with room to spare.

* clk_div_sync is high for one clk_core cycle, the phase-0 cycle of the chip's
  own dividers. The block loads the matching phase, so a pulse on aligned
  dividers moves no edge and one pulse from any phase aligns them.
* It must be pulsed at least once while all three resets are low at power-up.
  Later pulses are allowed.

Interface timing
~~~~~~~~~~~~~~~~

=============================== ============ ================================
interface                       clock        outside path, input and output
=============================== ============ ================================
codec streams, ``codec_*``      clk_core     400 ps of 1,000
clk_div_sync                    clk_core     400 ps of 1,000
AXI4 master, ``m_axi_*``        clk_h        1,000 ps of 2,000
AHB-Lite slave, ``ahb_*``, irq  clk_h        1,000 ps of 2,000
PHY word ports, ``phyN_*``      clk_q        1,600 ps of 4,000
scan ports                      scan_clk     40% of 10,000 ps
=============================== ============ ================================

Minimum delays are 0 ps. Every port is loaded with 5 fF and driven by a
BUFx4_ASAP7_75t_L in the constraints.

The table gives the worst slack of each ordered pair of clocks in functional
mode, with extracted parasitics and 5% OCV. A pair's figure is the least
slack of every check that the timer makes with the first clock launching and
the second capturing: register and macro setup and hold, clock gating checks,
recovery and removal, output delays and the resets' set_max_delay bound.
Only unconstrained paths are left out. The endpoints and the kind of each
worst check are in ``reports/timing_func_slow.csv`` and
``reports/timing_func_fast.csv``, written from the hand-off SDC.

.. From reports/timing_func_slow.csv and timing_func_fast.csv of run full-9, written by scripts/timing_pairs.tcl.

======== ======== ======== ======= ======== =======
launch   capture  SS setup SS hold FF setup FF hold
======== ======== ======== ======= ======== =======
clk_core clk_core 53.3     15.9    289.1    6.4
clk_core clk_h    55.8     139.4   363.3    50.8
clk_core clk_q    50.8     129.3   307.9    57.5
clk_h    clk_core 65.1     156.9   345.8    69.4
clk_h    clk_h    307.4    24.3    536.9    3.0
clk_h    clk_q    820.4    126.5   1252.5   56.3
clk_q    clk_core 21.4     86.0    355.4    14.6
clk_q    clk_h    721.8    159.5   1258.6   59.7
clk_q    clk_q    827.6    16.3    898.3    4.6
======== ======== ======== ======= ======== =======

All slacks are in ps. The worst setup at SS is 21.4 ps, from clk_q into
clk_core, and the worst hold at FF is 3.0 ps, inside clk_h. The worst clk_q to
clk_q setup is the rst_q_n bound, and the worst clk_core to clk_core hold is
clk_div_sync into the divider's sync register.

The clock report that ``make signoff`` prints uses the same definition on the
project's SDC, which picks each interface's reference register again at each
corner, as sign-off does. The hand-off SDC keeps the registers picked at SS.
At SS the two reports agree on every pair. At FF, port paths in seven pairs
differ by 1.6 to 4.0 ps, because the SS reference registers sit up to 3.6 ps
away from the mean arrival at FF. Register and macro paths are the same in
both.

In shift mode the worst scan_clk hold in these reports is 16.3 ps at SS and
3.0 ps at FF, as in sign-off. OpenSTA passes no clock through a clock gate
whose test enable is held, so the reports' shift-mode sessions leave the
gates' test enables free, and the PHY port registers behind the cycle
generators' gates are timed as sign-off times them. A chip-level timer that
reads the shift-mode SDC as written holds scan_en and leaves those registers
untimed.

Resets
------

The three resets (rst_core_n, rst_h_n, rst_q_n) are active low and
asynchronous at the port. Each must be held low for at least 32 clk_q cycles
(128 clk_core cycles).

#. At power-up all three resets are low and clk_core runs.
#. The clock controller pulses clk_div_sync at least once.
#. The resets stay low for at least 32 clk_q cycles after the pulse.
#. They are released in any order.

A reset of any one domain aborts the work in flight in all three, as described
in the Jihlava-NFC interface, section Resets. The resets reach only the reset
synchronizers and must arrive within one clk_core period of the pin, with no
hold relation to any clock.

Fabric rules
------------

The AXI4 master uses AWID 0 for all writes, ARID 0 for host data reads and
ARID 4 to 7 for descriptor fetches of channels 0 to 3. Bursts are INCR with
16-byte beats, 16 beats at most, and do not cross a 4 KiB boundary. The fabric
must meet these rules.

* A page read's completion record is posted behind its data on the same write
  ID. The fabric must keep writes of one ID to one slave in order, so that the
  record does not become visible before the data. A fabric that does not must
  be run with CONTROL.HOLD set, which holds each record until its data's last
  write response.
* The fabric must take W beats without waiting on our R channel. The block
  issues a read codeword's write addresses when the codeword is scheduled and
  may hold R beats back while its host-to-core FIFO is full, so a fabric that
  orders W behind R can deadlock.
* The fabric side of the AXI port must be reset whenever all three block
  resets are low together. The block then clears its burst and outstanding
  counters outright and no longer waits for the earlier transfers.
* Under rst_h_n alone the block completes accepted write bursts with WSTRB
  zero and takes and drops R and B beats of outstanding transfers, so the
  fabric sees legal AXI4 traffic throughout.

The AHB-Lite slave answers ERROR to every NONSEQ or SEQ transfer while its
domain is in reset, so firmware can retry a doorbell that was refused.

Codec and PHY flush
-------------------

codec_flush and each phyN_flush are high while any of the three resets is in
effect inside the block, and for at least 8 cycles of the port's clock. While
a flush is high the block drives its valid and ready outputs low, and ce_n is
all ones on the PHY ports.

The codec and the PHYs must drop all codewords and words that they hold, in both
directions, whenever flush is high. The next beat in each direction then
starts a new codeword or burst. Neither side discards beats after the flush,
so a neighbor that keeps a partial or queued codeword through a flush will
shift all later codewords.

Supply
------

The block's mesh has 2 um straps on M8 (horizontal, one for each rail every
10.8 um) and on M9 (vertical, one for each rail every 5.4 um, VDD and VSS
alternating at 2.7 um). The M9 straps are the block's supply pins.

The chip's supply bumps over the block form a checkerboard of VDD and VSS at
40.5 um in both directions, centered on the die, each on a 16 um pad of the
chip's top metal. A pad feeds every M9 strap of its own rail that lies wholly
under it, at three points 5 um apart along each strap. On the 288.47 x
146.07 um die that gives three rows of seven bumps, 11 on VDD and 10 on VSS,
with three straps under each pad. The sign-off feed points are generated from
this rule and the routed grid.

The block is held to 2% static IR drop on each rail at SS. That is the block's
share of the drop, and the chip's own drop from the bumps to the feed points
adds to it, so the chip's share must be budgeted with this level's figures.

========================= ==============
item                      run full-9
========================= ==============
power at workload         87.0 mW
static drop, VDD          1.25% (7.9 mV)
static drop, VSS          1.38% (8.7 mV)
limit of this level       2% (12.6 mV)
========================= ==============

The macro powers in these figures are the specification's estimates (4 mW
per page buffer and 2 mW per descriptor cache).

Throughput
----------

Four channels at NV-DDR3 1,600 MT/s carry 6.4 GB/s, and the framer and AXI
ports carry 8.0 GB/s each way, so the block sustains 6.4 GB/s at any queue
depth. That figure is the block's capacity at the NAND rate. A real PHY also
spends bus time on command, address and status cycles and on the waits tWB,
tADL, tWHR and tRR, so the bandwidth seen at the chip is lower. The sustained
workload (+test=workload) measured 7,174 MB/s in the sign-off of run full-9,
and the run in which all four channels start programs in the same cycle
(+test=lane_rate +then=worst_start) measured 7,891 MB/s.

Test
----

In shift mode scan_mode and scan_en are high, and all trees run from
scan_clk at 100 MHz, which bypasses the dividers. There are 16 chains
(scan_in[15:0] and scan_out[15:0] on the west edge), each inside one clock
domain. clk_core keeps clocking the two divider flops, which are in no chain.

The clock muxes are plain AND-OR gates, and scan_mode also holds every domain
reset released. scan_mode must change only while scan_clk is low. A
functional clock pulse can still be clipped at that moment, which does no harm
because the chains are loaded next on entry and the block is reset after exit.

#. Hold scan_clk low, then raise scan_mode and scan_en.
#. Shift at up to 100 MHz. Inputs and outputs are budgeted at 40% of the
   scan_clk period.
#. Hold scan_clk low, then lower scan_en and scan_mode.
#. Run the power-up sequence (Resets) before functional use, because the flops
   hold shifted data.

scan_mode and scan_en must be low in functional use. Only functional and shift
mode are constrained. A capture cycle (scan_mode high, scan_en low) is not
covered by the hand-off SDCs.

Views
-----

``make views`` builds the hand-off into ``build/flow/views`` from the final
database and the one SPEF that extraction gives, which serves both corners.
``make signoff`` then reads the views back. ``scripts/check_views.py``
requires the LEF's and every model's pins to equal the netlist's ports, and
each SDC to load on the netlist in OpenSTA with no message.
``scripts/check_models.py`` times the models in a chip-level session and
compares every port with flat timing (see Timing models).

======================================== ====================================================
file                                     contents
======================================== ====================================================
``jihlava_nfc.gds``                      layout, the flow's final GDS
``jihlava_nfc.lef``                      abstract (write_abstract_lef), supply pins on M9
``jihlava_nfc.v``                        final netlist with scan chains, no supply ports
``jihlava_nfc.spef``                     extracted parasitics of the final layout
``jihlava_nfc_func.sdc``                 functional mode constraints
``jihlava_nfc_shift.sdc``                shift mode constraints
``jihlava_nfc_slow.lib``                 timing model at SS, 0.63 V, 100 C, late delays
``jihlava_nfc_slow_min.lib``             timing model at SS, early delays
``jihlava_nfc_fast.lib``                 timing model at FF, 0.77 V, 0 C, late delays
``jihlava_nfc_fast_min.lib``             timing model at FF, early delays
``jihlava_nfc_instance.sdc``             chip-level constraints of a model instance
``reports/timing_MODE_CORNER.csv``       worst setup and hold of each clock pair, endpoints
``reports/clocks.csv``                   insertion and skew per clock at SS and FF
``reports/clock_report.txt``             the clock report's full output with its misses
``reports/pins.csv``                     every pin with edge, order, position and layer
``reports/pin_table.rst``                the pin table of these notes
======================================== ====================================================

The SDCs are written by OpenSTA's write_sdc from the final database, so they
stand alone. They name ports, leaf pins and library cells only and are in ps
and fF. Each port delay is a plain number counted from the clock arrival at one
register's clock pin (``-reference_pin``), the register nearest the mean
arrival of its clock at SS. A timer then takes that pin's arrival at whichever
corner it runs.

Timing models
~~~~~~~~~~~~~

The models describe the functional mode. Each corner has a model of late
delays and one of early delays, since one Liberty table can't give a
clock-to-output arc both its late and its early path. A chip-level OpenSTA
session reads them as

.. code-block:: tcl

   read_liberty -max jihlava_nfc_slow.lib
   read_liberty -min jihlava_nfc_slow_min.lib

with the FF pair in the same way. Every arc is measured from the rising edge
at the clk_core pin and holds the block's insertion and its 5% OCV:

* each input used by the block has setup_rising and hold_rising arcs for a
  rising and a falling input, the same in both models,
* each output has a rising_edge arc with delay and transition tables over
  load, late in the max model and early in the min model. The tables count
  the block's own wire from its port buffer, so an output pin's capacitance
  is 0.

Each arc is set so that a chip timer that follows the rules below finds the
port's slack of flat timing. OpenSTA's write_timing_model gives the outline
of the models (pins, capacitances, clock tree paths), but it gives no arcs
for ports whose clock is generated inside the block, and its arcs leave the
SDC's derates out. The arcs are therefore taken from flat timing of the final
netlist and SPEF by ``scripts/model_arcs.tcl``, in the session that writes
each corner's models, without a driving cell on clk_core.

Rules for the chip-level timer:

#. clk_core must be a propagated clock at the block's pin. Where it is ideal,
   OpenSTA takes the block's clock tree out of the arcs again.
#. The chip's clk_h and clk_q are edge-aligned with clk_core at the block, as
   the divider alignment makes them. A port on clk_h or clk_q is timed
   against clk_core as a multicycle of 2 or 4 clk_core cycles for setup,
   with hold at the edge that launched the data. The arcs refer to the
   clk_core edge on which the block's divided clock rises.
#. The chip's derates must not touch the instance, whose arcs already hold
   the block's OCV.

Liberty can describe the divided clocks as generated_clock groups on internal
pins. The installed OpenSTA reads such a group without a message but creates
no clock from it, and arcs on the internal pin are then untimed, so the
models carry none and the divided clocks enter through rule 2.

``jihlava_nfc_instance.sdc`` gives rules 2 and 3 as commands for an instance
whose name is in ``nfc_instance``. It takes clk_h and clk_q to be the chip's
names of the two divided clocks. The uncertainties are the chip's own, that
is clk_core's at the block's inputs and the capturing clock's at its
outputs.

Ports without arcs say so in a comment of the model:

=============================== ===================================================
port                            why it has no arc
=============================== ===================================================
clk_core                        the clock, with its clock tree paths
scan_clk                        test clock, cut off at the clock muxes in functional mode
scan_mode, scan_en              held low in functional mode (shift mode is timed flat
                                with the shift SDC)
rst_core_n, rst_h_n, rst_q_n    asynchronous, released through a two-flop synchronizer
                                in their domain, so no relation to a clock. The
                                bound of one clk_core period from the pin is inside
                                the block.
38 inputs                       not used by the block (AHB HADDR[31:12] and [1:0],
                                HBURST, HPROT, HSIZE, HTRANS[0], AXI BID, BRESP[0]
                                and RRESP[0])
33 outputs                      driven by a constant (AXI address bits [3:0], fixed
                                burst, size and ID fields, one bit of each TX kind)
=============================== ===================================================

``make signoff`` checks the models with ``scripts/check_models.py``. For each
corner it times the final netlist and SPEF flat with the hand-off SDC, then
the max and min models alone in a top with the chip's view of the
specification: clk_core propagated to the pin, clk_h and clk_q aligned with
it, the 3% and 10 ps uncertainties, a 5% derate and the instance constraints.
Each port gets the same arrival and required time outside the block as in
flat timing, that is its budget counted from its reference register. The
check fails on a model that does not load without a message, on a port with
a flat path but no arc, and on a port whose setup or hold slack from the
models differs from flat timing by more than 2 ps. The setup and hold arcs
are exact by construction; the clock-to-output tables are read between two
of their loads at the constraints' 5 fF.

========================= ============ ======== ===============================
model                     port checks  misses   model minus flat slack, ps
========================= ============ ======== ===============================
full-9, SS                2,516        0        -1.0 to +0.9
full-9, FF                2,516        0        -0.5 to +0.7
release 1.1, SS           292          2,517    no arcs on 1,112 ports, and the
                                                clk_core ports +18 to +56
                                                (optimistic)
========================= ============ ======== ===============================
