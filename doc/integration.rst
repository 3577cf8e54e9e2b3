Jihlava-NFC integration notes
=============================

Jihlava-NFC is the four-channel NAND flash DMA sequencer of the client PCIe SSD
controller, delivered as one flat ASAP7 block with its AXI4 and AHB-Lite ports
on the north edge, the four PHY word ports on the south edge and the codec
streams on the east edge. These notes give what the chip must provide around
it. The ports and registers are specified in the Jihlava-NFC interface, and the
floorplan and budgets in the Jihlava-NFC plan.

The hand-off holds GDS, LEF, Liberty, the netlist, SPEF and the SDC of both
modes (``func`` and ``shift``), with the timing and clock reports. The core is
268.38 x 134.19 um. The die size is to be filled in from the first floorplan
run.

Clocks
------

The block has one functional clock input, clk_core at 1.0 GHz from the chip
tree, and divides it by 2 (clk_h) and by 4 (clk_q) inside. The fabric must
divide the same root by 2 and the PHYs by 4, and the chip clock controller
aligns all the dividers with clk_div_sync.

* clk_div_sync is high for one clk_core cycle, the phase-0 cycle of the chip's
  own dividers. The block loads the matching phase, so a pulse on aligned
  dividers moves no edge and one pulse from any phase aligns them.
* It must be pulsed at least once while all three resets are low at power-up.
  Later pulses are allowed.
* The dividers have no reset, so clk_h and clk_q run whenever clk_core runs.

Each interface is timed as synchronous to its clock. The block's insertion
from the clk_core port is 300 to 350 ps for clk_core and 360 to 420 ps for
clk_h and clk_q at SS. The neighbors' registers must be balanced to the same
root, and the port delays below are counted from the mean clock arrival at our
port registers.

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

Minimum delays are 0 ps. Insertion and port slack are to be measured (first
clock tree run and first routed run).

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
in the Jihlava-NFC interface, section Resets.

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
adds to it. The block is estimated at about 100 mW, of which the page buffer
row draws 32 mW at 5.7 W/mm2. The power at the workload's activity is to be
measured (first routed run).

Throughput
----------

Four channels at NV-DDR3 1,600 MT/s carry 6.4 GB/s, and the framer and AXI
ports carry 8.0 GB/s each way, so the block sustains 6.4 GB/s at any queue
depth. That figure is the block's capacity at the NAND rate. A real PHY also
spends bus time on command, address and status cycles and on the waits tWB,
tADL, tWHR and tRR, so the bandwidth seen at the chip is lower. The workload
figure is to be measured (+test=workload).

Test
----

In shift mode scan_mode and scan_en are high, and all trees run from
scan_clk at 100 MHz, which bypasses the dividers. There are 16 chains
(scan_in[15:0] and scan_out[15:0] on the west edge), each inside one clock
domain. scan_mode and scan_en must be low in functional use.
