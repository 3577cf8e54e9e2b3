Jihlava-NFC interface
=====================

Jihlava-NFC is the four-channel NAND flash DMA sequencer of the client PCIe SSD
controller. Firmware builds linked lists of 32-byte descriptors in host memory
and rings a doorbell on the AHB-Lite slave. The block fetches the descriptors
over its AXI4 master, runs each one as an NV-DDR3 operation on the PHY word port
of its channel, moves page data between host memory and the PHY through the
sector framer and the LDPC codec, and writes a completion record back into the
descriptor. This note gives everything that is seen at the ports and registers.
Timing budgets, the floorplan and the derivation of the sizes are in the
Jihlava-NFC plan.

Clocks and phases
-----------------

clk_core is the only functional clock input. The block divides it by 2 (clk_h)
and by 4 (clk_q). We number the clk_core cycles by the phase of the chip's own
dividers, so phase 0 is the cycle that starts with a rising edge of the fabric's
and the PHYs' clocks.

===== ======================= =========================
phase clk_h during the cycle  clk_q during the cycle
===== ======================= =========================
0     high (rising edge)      high (rising edge)
1     low                     high
2     high (rising edge)      low
3     low                     low
===== ======================= =========================

Every port of the block is registered on the clock of its interface, so an
output changes only after a rising edge of that clock, and an input is sampled
only at such an edge. With the dividers aligned, outputs on clk_h therefore
change only at the start of phase 0 or 2, and outputs on clk_q only at the start
of phase 0.

Divider alignment
~~~~~~~~~~~~~~~~~

The chip clock controller drives clk_div_sync high for exactly one clk_core
cycle, the phase-0 cycle of its own dividers. Our port register samples the
pulse at the edge that ends that cycle, and the divider loads phase 2 at the
following edge, which is the phase that the neighbors reach at the same edge.

* A pulse while the dividers are aligned moves no clock edge.
* One pulse from any phase aligns both dividers. From then on the outputs obey
  the phase rule above.
* The dividers have no reset. clk_h and clk_q run whenever clk_core runs,
  whatever the resets do.
* clk_div_sync must be pulsed at least once while all three resets are asserted
  at power-up. A pulse at any other time is allowed and disturbs nothing when
  the dividers are already aligned.

Ports
-----

Every input and output except the clocks and the asynchronous resets is
registered at the block boundary. Widths are in bits.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== === ===== ============ ============================================
port            dir width clock        meaning
=============== === ===== ============ ============================================
clk_core        in  1                  core clock, 1.0 GHz
scan_clk        in  1                  scan shift clock, 100 MHz
rst_core_n      in  1     async        reset of the clk_core domain, active low
rst_h_n         in  1     async        reset of the clk_h domain, active low
rst_q_n         in  1     async        reset of the clk_q domain, active low
clk_div_sync    in  1     clk_core     divider alignment pulse
scan_mode       in  1     static       every clock from scan_clk, resets released
scan_en         in  1     scan_clk     shift enable, opens every clock gate
scan_in         in  16    scan_clk     scan chain inputs
scan_out        out 16    scan_clk     scan chain outputs
=============== === ===== ============ ============================================

scan_mode and scan_en are held low in functional use. In the RTL the scan
outputs are driven low; the chains are stitched in the layout.

AXI4 master (clk_h)
~~~~~~~~~~~~~~~~~~~

=================== === ===== ==================================================
port                dir width meaning
=================== === ===== ==================================================
m_axi_awid          out 3     always 0
m_axi_awaddr        out 64    burst start, 16-byte aligned
m_axi_awlen         out 8     beats minus one, at most 15
m_axi_awsize        out 3     always 4 (16 bytes)
m_axi_awburst       out 2     always 1 (INCR)
m_axi_awvalid       out 1
m_axi_awready       in  1
m_axi_wdata         out 128
m_axi_wstrb         out 16
m_axi_wlast         out 1
m_axi_wvalid        out 1
m_axi_wready        in  1
m_axi_bid           in  3
m_axi_bresp         in  2
m_axi_bvalid        in  1
m_axi_bready        out 1
m_axi_arid          out 3     0 for host data, 4 + channel for descriptor fetches
m_axi_araddr        out 64    burst start, 16-byte aligned
m_axi_arlen         out 8     beats minus one, at most 15
m_axi_arsize        out 3     always 4
m_axi_arburst       out 2     always 1
m_axi_arvalid       out 1
m_axi_arready       in  1
m_axi_rid           in  3
m_axi_rdata         in  128
m_axi_rresp         in  2
m_axi_rlast         in  1
m_axi_rvalid        in  1
m_axi_rready        out 1
=================== === ===== ==================================================

AHB-Lite slave (clk_h)
~~~~~~~~~~~~~~~~~~~~~~

=============== === ===== ==================================================
port            dir width meaning
=============== === ===== ==================================================
ahb_hsel        in  1
ahb_haddr       in  32    bits 11:0 decoded, bits 31:12 ignored
ahb_htrans      in  2
ahb_hwrite      in  1
ahb_hsize       in  3     only 2 (32 bits) is supported
ahb_hburst      in  3     ignored
ahb_hprot       in  4     ignored
ahb_hwdata      in  32
ahb_hready      in  1
ahb_hreadyout   out 1
ahb_hresp       out 1
ahb_hrdata      out 32
irq             out 4     one per channel, active high, level
=============== === ===== ==================================================

Codec streams (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~

=================== === ===== ==================================================
port                dir width meaning
=================== === ===== ==================================================
codec_tx_valid      out 1
codec_tx_ready      in  1
codec_tx_data       out 64
codec_tx_last       out 1     last beat of a codeword
codec_tx_mode       out 1     0 encode, 1 decode; constant within a codeword
codec_rx_valid      in  1
codec_rx_ready      out 1
codec_rx_data       in  64
codec_rx_last       in  1     last beat of a codeword
codec_rx_error      in  1     with the last beat of a decoded codeword: uncorrectable
codec_flush         out 1     the codec drops every codeword it holds
=================== === ===== ==================================================

PHY word port of channel N (clk_q), N = 0 to 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== === ===== ==================================================
port                dir width meaning
=================== === ===== ==================================================
phyN_tx_valid       out 1
phyN_tx_ready       in  1
phyN_tx_kind        out 3     word kind, see below
phyN_tx_data        out 64
phyN_tx_last        out 1     last data word of a codeword
phyN_rx_valid       in  1
phyN_rx_ready       out 1
phyN_rx_data        in  64
phyN_rx_last        in  1     last word of a data-out request
phyN_flush          out 1     the PHY drops every word it holds, both ways
phyN_ce_n           out 4     chip enables, active low
phyN_wp_n           out 1     write protect, active low
phyN_rb_n           in  4     ready/busy per chip enable, synchronized by the PHY
=================== === ===== ==================================================

The streams
-----------

Every stream is a valid/ready handshake. A beat moves at a rising edge of the
stream's clock where valid and ready are both high. Valid never waits for ready.
Once valid is high, data, last and the side bits stay constant until the beat
moves. Ready may rise and fall freely.

Codeword format
~~~~~~~~~~~~~~~

A codeword is 256 beats of 64 bits (2 KiB) on the NAND side. On the host side it
carries 1,792 bytes of user data (224 beats) and one CRC beat. The codec adds 31
beats of parity.

========== ========== =======================================================
beats      contents   notes
========== ========== =======================================================
0 to 223   user data  byte 8k+i of the codeword's user data in bits 8i+7:8i of beat k
224        CRC beat   CRC-32 of the 1,792 user bytes in bits 31:0, bits 63:32 zero
225 to 255 parity     the codec's
========== ========== =======================================================

CRC-32 is the one of IEEE 802.3: reflected polynomial 0xEDB88320, initial value
0xFFFFFFFF, final inversion, bytes taken in address order. Its check value over
the ASCII string "123456789" is 0xCBF43926.

A page is 8 codewords (16 KiB on the NAND side, 14,336 bytes of user data).
Codeword k of a page holds user bytes 1,792k to 1,792k + 1,791 of the page.

Codec beat counts
~~~~~~~~~~~~~~~~~

=========== ======================== ===================================================
mode        beats to the codec       beats from the codec
=========== ======================== ===================================================
encode (0)  225: user data and CRC   256: the same 225 beats, then 31 parity beats
decode (1)  256: the whole codeword  225: corrected user data and CRC beat
=========== ======================== ===================================================

The codec returns codewords in the order it received them. codec_rx_error is
read with the last beat of a decoded codeword only. The block does not depend on
the codec's latency.

codec_flush is high while any of the three resets of the block is in effect
inside it, and for at least 8 clk_core cycles. The codec then drops every
codeword that it holds, in both directions, so the next beat in each direction
starts a new codeword. While codec_flush is high the block drives codec_tx_valid
and codec_rx_ready low.

Randomizer
~~~~~~~~~~

Every beat written to NAND is XORed with a key stream, and every beat read from
NAND is XORed with the same stream before it goes to the codec. The stream of
codeword k of the page at row R is produced by xorshift64:

* seed: 0x9E3779B97F4A7C15 XOR (R << 3) XOR k, where R is the 24-bit row
* before each beat: s = s ^ (s << 13); s = s ^ (s >> 7); s = s ^ (s << 17)
  (64-bit, logical shifts)
* the beat is XORed with s

So beat 0 uses the state after one step from the seed. The randomizer covers all
256 beats, parity included.

PHY word kinds
~~~~~~~~~~~~~~

The PHY runs each word on the NAND bus in the order received. It meets the
NV-DDR3 cycle timings inside one word (tWC, tDQSS and the like). The waits
between words that the NAND needs (tWB, tADL, tWHR, tRR) are made by the block,
which holds tx_valid low for at least the number of clk_q cycles programmed in
the channel's TIMING register.

==== ======= ==================================================================
kind name    tx_data
==== ======= ==================================================================
0    CMD     bits 7:0: command byte
1    ADDR    bits 7:0: address byte
2    DIN     eight data bytes to the NAND, byte i in bits 8i+7:8i
3    DOUT    bits 15:0: number of words that the PHY returns on rx
==== ======= ==================================================================

Kinds 4 to 7 are never sent. Bits of tx_data that a word kind does not use are
zero. phyN_ce_n has one bit low, the descriptor's chip enable, from the cycle of
the operation's first word until the cycle after its last word or status word.
Otherwise it is all ones, apart from the reset case given under Resets.
phyN_wp_n is high whenever the clk_q domain is out of reset.

The sequences, with the address cycles in order column low, column high, row
bits 7:0, 15:8, 23:16 (the column is always 0):

=========== ================================================================================
operation   words
=========== ================================================================================
page read   CMD 00h, 5 x ADDR, CMD 30h, wait tWB, wait for rb_n high, wait tRR, then for
            each codeword k = 0 to 7: DOUT 256, and 256 words on rx with rx_last on the last
page        CMD 80h, 5 x ADDR, wait tADL, then for each codeword k = 0 to 7: 256 x DIN with
program     tx_last on the last, then CMD 10h, wait tWB, wait for rb_n high, CMD 70h,
            wait tWHR, DOUT 1, one status word on rx
block erase CMD 60h, 3 x ADDR (row bytes only), CMD D0h, wait tWB, wait for rb_n high,
            CMD 70h, wait tWHR, DOUT 1, one status word on rx
=========== ================================================================================

The block sends the DOUT word of codeword k only when a page buffer is free for
it, and sends the DIN words of codeword k only once they are in a buffer. Gaps
between words of a sequence are therefore allowed anywhere except where a wait
is stated. In the status word, bit 0 is FAIL and bit 6 is RDY. The block takes
the status only when RDY is 1, and sends CMD 70h, waits tWHR and reads again
otherwise.

phyN_flush is high while any of the three resets of the block is in effect
inside it, and for at least 8 clk_q cycles. The PHY then drops every queued word
in both directions. While phyN_flush is high, tx_valid and rx_ready are low and
phyN_ce_n is all ones.

Throughput
~~~~~~~~~~

With every PHY taking one word per clk_q and host memory answering after 100 ns,
the four PHY ports together carry at least 6,400 MB/s of page data. From the
worst start, in which all four channels hold both buffers of a page program and
their PHYs take the first data word in the same cycle, the bench measured
7,891 MB/s over eight programs per channel (run ``+test=lane_rate
+then=worst_start``, commit e81e36f). From that start at the NV-DDR3 pace a PHY
can wait for data words during the first pages. In steady traffic no PHY waits
(``+test=paced``).

Descriptors and completion records
----------------------------------

A descriptor is 32 bytes, 32-byte aligned, in little-endian host memory.

====== ===== =================================================================
offset bits  field
====== ===== =================================================================
0x00   63:5  NEXT: address of the next descriptor (bits 4:0 ignored)
0x08   63:0  HOST: host byte address of the page's user data, any alignment
0x10   3:0   OPCODE: 1 page read, 2 page program, 3 block erase; others invalid
0x10   5:4   CE: chip enable
0x10   8     IRQ: raise DONE in INT_STATUS when this descriptor completes
0x10   31:9  zero (bit 15 is DONE in the record)
0x14   23:0  ROW: NAND row address
0x18         reserved, ignored
====== ===== =================================================================

A page read writes 14,336 bytes to HOST, a page program reads 14,336 bytes from
HOST, and a block erase moves no data. HOST plus 14,335 must not wrap past
2^64 - 1.

When the descriptor completes, the block writes a 16-byte completion record at
offset 0x10 of the descriptor, as one AXI beat with every strobe set.

====== ===== =================================================================
offset bits  field
====== ===== =================================================================
0x10   3:0   zero, so the record never reads as a runnable descriptor
0x10   7:4   CODE: 0 OK, 1 NAND FAIL, 2 CRC error, 3 uncorrectable, 4 data write
             error, 5 data read error, 6 aborted, 7 invalid opcode
0x10   15    DONE, always 1
0x10   31:16 SEQ: count of records of this channel before this one, modulo 2^16
0x14   7:0   CRC_MASK: codewords whose CRC did not match (page read, zero in a
             CODE 6 record and in the second record of a data write error)
0x14   15:8  UNCORR_MASK: codewords that the codec could not correct (page
             read, zero in a CODE 6 record and in the second record of a data
             write error)
0x18   23:0  ROW, as in the descriptor
====== ===== =================================================================

Bits that the table does not list are zero.

A page read with a bad codeword still writes all 14,336 bytes. CODE then gives
the worst error, with uncorrectable (3) ahead of CRC error (2). A page program
whose host read fails still programs the page with the data returned, and ends
with CODE 5.

The descriptor protocol
~~~~~~~~~~~~~~~~~~~~~~~

Each channel has its own list. The channel keeps two counts: AVAIL, the sum of
all doorbell writes since it was enabled, and TAKEN, the descriptors that it has
fetched. Descriptor 0 is at HEAD, and descriptor i + 1 is at the NEXT of
descriptor i.

1. Firmware writes HEAD while the channel is disabled, then sets ENABLE. AVAIL
   and TAKEN are then 0.
2. To hand over descriptors, firmware writes them, links the first new one into
   the NEXT of the last old one, makes those writes visible in host memory, and
   then writes their number to DOORBELL.
3. The channel fetches descriptor i only while i < AVAIL. It takes the address
   of descriptor i + 1 from the copy of descriptor i that it fetched, except
   when that fetch was issued before the doorbell that made i + 1 available. It
   then fetches descriptor i again (the re-fetch) and takes NEXT from that
   second copy, which firmware has linked by then. Whether descriptor i + 1 was
   available is decided from AVAIL as it was no later than the cycle in which
   the read of bytes 0 to 15 of descriptor i is accepted on AR, so a doorbell
   counted after that cycle always leads to the re-fetch. The second copy
   updates only the fetch address, never the cached descriptor.
4. The channel runs the descriptors of its list one after another in list order,
   with up to OPQ_DEPTH operations queued behind the one on the NAND bus.
5. Each descriptor ends with its completion record. A record is selected for
   writing at least 2 clk_h before its address is issued. Records of one channel
   are written in list order. The second record of case 6 follows the first
   record of its descriptor and comes before the record of every later
   descriptor of the channel, because a record is issued only after every data
   write of the earlier descriptors of its channel has had its response.
   Firmware owns a descriptor again once it has read DONE in its record and in
   the record of the descriptor after it. Until then the block may still read
   the descriptor's NEXT, so firmware writes nothing in the last descriptor of
   the list except the link to a new one.
6. If a data write of a page read whose record has been selected for writing
   returns SLVERR or DECERR, the channel writes a second record for the same
   descriptor with CODE 4 and halts.

A page read's record is written after all the data writes of the page, on the
same write ID. Its write address is issued at most 5 clk_h cycles after the
codec's last beat of the page's last codeword has been taken, when the write
address channel is free, no other record waits to send its write beat, and no
data write of an earlier descriptor of the channel still waits for its
response. With CONTROL.HOLD set, the record waits instead until every data
write of the page has had its response. HOLD is read when the page read's
record is due. Under HOLD every data write error of the
page, and otherwise one that arrives before the record is selected for writing,
gives the one record CODE 4. A page program or block erase completes after its
status word. A CODE other than 0 halts the channel.

A descriptor fetch or re-fetch answered with an RRESP other than OKAY halts the
channel with CODE 5 in STATUS and raises INT_STATUS.ERROR. A descriptor whose
fetch fails gets no record and is not counted as taken.

A halted channel requests no descriptor fetch. A halt drops, with no record,
every fetched descriptor not yet queued for the NAND bus. Up to OPQ_DEPTH + 1
queued operations still start and write their records. A fetch requested before
a halt or before ENABLE is cleared may still be issued after it. Its descriptor
is not started and gets no record, and ACTIVE stays 1 until the fetch ends. A
channel holds up to 62 fetched descriptors that have no record yet. Firmware
restarts a halted channel by clearing ENABLE, waiting for STATUS.ACTIVE to fall,
writing HEAD and setting ENABLE.

Ordering on the AXI port
~~~~~~~~~~~~~~~~~~~~~~~~

* Host data reads use ARID 0. Descriptor fetches of channel c use ARID 4 + c.
  Every write, data and record alike, uses AWID 0.
* A descriptor is fetched as two single-beat reads, bytes 16 to 31 first. The
  re-fetch reads bytes 0 to 15 in one beat.
* Data bursts never cross a 4 KiB boundary and have at most 16 beats. The first
  and last write beat of a run carry partial strobes; read beats are whole and
  the block drops bytes outside the page.
* The block issues the data bursts of the codewords in the order in which the
  framer takes them, and may issue the read addresses of a codeword ahead of
  that codeword, and holds R beats back with rready low while its
  host-to-core FIFO is full.
* The block takes R beats of any ID in any order and B responses in order.
* Every write burst holds one of sixteen write tracking entries from its
  address to its response. Data bursts hold at most eight of them, and the
  others cover the two records that each channel can have open, so a record
  never waits for an entry.
* The block never waits for an R beat before it offers a W beat, nor for a
  write response before it offers a read address, apart from CONTROL.HOLD.
* With CONTROL.HOLD clear, a record is visible after its page data only if the
  fabric makes writes of one ID to one slave visible in issue order. With HOLD
  set, and for ACTIVE after a halt, the block relies on a write response being
  given only once the write is visible to every reader of host memory. The block
  has no AWCACHE output, and its writes must be treated as non-bufferable.

Registers
---------

The AHB slave decodes haddr bits 11:0, word accesses only. Channel c has its
registers at 0x100 + 0x40 c. Reserved addresses read as zero and ignore writes.
A write to a read-only field is ignored, and hsize is taken as a word access.
Outside the reset of the clk_h domain every access answers OKAY: a write with no
wait state, a read with one wait state.

========= ============ ==== =================================================
address   name         type fields
========= ============ ==== =================================================
0x000     ID           RO   0x4A4E4643
0x004     VERSION      RO   0x00010000
0x008     CONFIG       RO   bits 7:0: OPQ_DEPTH; bits 15:8: number of channels (4)
+0x00     CONTROL      RW   bit 0 ENABLE, bit 1 HOLD
+0x04     STATUS       RO   bit 0 ACTIVE, bit 1 HALTED, bits 7:4 CODE that halted
                            the channel
+0x08     HEAD_LO      RW   bits 31:5 of HEAD (bits 4:0 read as zero)
+0x0C     HEAD_HI      RW   bits 63:32 of HEAD
+0x10     DOORBELL     WO   bits 15:0 added to AVAIL; reads as zero
+0x14     COUNTS       RO   bits 15:0 AVAIL, bits 31:16 records written (modulo 2^16)
+0x18     INT_STATUS   W1C  bit 0 DONE, bit 1 ERROR
+0x1C     INT_ENABLE   RW   bit 0 DONE, bit 1 ERROR
+0x20     TIMING       RW   bits 7:0 tWB, 15:8 tADL, 23:16 tWHR, 31:24 tRR, in clk_q
                            cycles; reset value 0x04040404
========= ============ ==== =================================================

* Only a change of ENABLE from 0 to 1 starts a list. Writing ENABLE as 1 while
  it is 1 changes HOLD alone.
* HEAD_LO and HEAD_HI ignore writes while ENABLE is 1.
* A DOORBELL write while ENABLE is 0 is ignored. AVAIL is held below 2^16, and a
  doorbell that would pass that limit is ignored. A doorbell followed at once by
  clearing ENABLE may or may not start the descriptors that it counts.
* STATUS.HALTED and CODE are set when the halting record is selected for
  writing, when both beats of a failed descriptor fetch have arrived, or when
  the beat of a failed re-fetch arrives. An abort can also halt the channel, as
  given under Resets. CODE reads 0 while HALTED is 0. HALTED is cleared when
  ENABLE is set.
* ACTIVE is 1 while ENABLE is 1, while any descriptor of the channel is in
  flight, and while any write of the channel waits for its response.
* A read whose address phase is in the data phase of a write shows STATUS and
  COUNTS from before that write. A read one clk_h later shows its effect.
* COUNTS.AVAIL reads 0 while ENABLE is 0. A record is counted in COUNTS from
  its selection for writing.
* INT_STATUS.DONE is set by every record whose descriptor has IRQ set, and
  ERROR by every record written with a CODE other than 0, both when the
  record's write response arrives. A failed descriptor fetch sets ERROR when
  its second beat arrives, and a failed re-fetch when its beat arrives. irq[c]
  is high while INT_STATUS & INT_ENABLE of channel c is not zero.
* TIMING is read when the channel takes the operation for its NAND bus, after
  the previous operation there has ended. Values of 0 give no wait.
* An access in the same cycle as a doorbell from another master does not exist,
  because AHB-Lite has one master. Two doorbells to one channel add.

Resets
------

Each reset input is asynchronous at the port and takes effect inside its domain
through a synchronizer, within 3 cycles of that domain's clock. The reset of
each domain clears all the state of that domain. Because the three domains
share every operation, the reset of any one domain also aborts all work in the
other two: each of them drops its queues and jobs while that reset is in effect,
apart from the AXI transfers given below, and returns to idle without touching
its registers.

=========== =================================================================================
reset       effect while it is in effect, and after
=========== =================================================================================
rst_h_n     The AHB slave answers every NONSEQ or SEQ transfer with the two-cycle ERROR
            response and ignores its write data. The registers return to their reset values,
            so every channel is disabled. No new AXI address is issued. Write bursts whose
            address was accepted are completed with WSTRB zero (a beat already on the bus
            keeps its payload, as AXI requires), and R and B beats of
            outstanding transfers are taken and dropped. The clk_h domain leaves reset once
            rst_h_n is high again and every accepted burst has ended. Descriptors in flight
            get no record.
rst_core_n  codec_flush is high, codec_tx_valid and codec_rx_ready are low. Every page buffer
            is freed. Every descriptor queued for the NAND bus and not completed is ended by
            the clk_h domain with a record of CODE 6 (aborted), which halts the channel.
            Fetched descriptors not yet queued, and those whose fetch is in flight, get no
            record.
rst_q_n     Every phyN_flush is high, tx_valid and rx_ready are low and ce_n is all ones.
            Descriptors are ended as for rst_core_n.
=========== =================================================================================

While any reset is in effect, codec_flush and every phyN_flush are high, and
no descriptor is fetched or started. From 24 clk_core cycles after rst_core_n or
rst_q_n is asserted until it is released, the AXI port starts no descriptor
fetch, host data read or data write burst. Only record addresses are issued.

rst_core_n and rst_q_n do not reset the clk_h domain. Across them the AXI port
and the records of every channel follow these rules:

* Host reads open at the reset are completed on the AXI port. Their beats are
  taken and dropped.
* Data writes issued before the reset keep their responses, which the channel
  still counts. Beats of an issued data burst that the reset loses are written
  with WSTRB zero.
* A data write error of a page read whose record has been selected for writing
  still gives the second record with CODE 4, before the records of later
  descriptors.
* The CODE 6 records of a channel are written only after every data write of
  that channel has had its response, apart from a record selected before the
  abort, which waits only for the data writes of earlier descriptors.
* A record selected for writing before the abort whose beat has not yet been
  passed to the AXI port's write data path is written with CODE 6, and sets
  HALTED and CODE 6 in STATUS. A second record keeps CODE 4.

A page read's record therefore carries CODE 0, 2 or 3 only where every byte of
its page was written before it.

A reset can end an operation while its die is busy. The first word of an
operation waits until rb_n of its chip enable is high.

Each reset must be held low for at least 32 clk_q cycles (128 clk_core cycles).
That covers 3 cycles of its own synchronizer, the slowest domain observing it, the
8 clk_q cycles of flush and the clearing of every queue between domains. Every
port shows a reset at most 24 clk_core cycles after it is asserted. Until a
port shows a reset, ce_n may stay low after the operation's last word.

At power-up all three resets are low. Firmware's clock controller then pulses
clk_div_sync at least once, holds the resets for 32 clk_q cycles after the pulse,
and releases them in any order. When all three are low together the AXI
master's burst and outstanding counters are cleared outright; the fabric side of
the AXI port must be reset at the same time.

The first access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB slave takes a transfer whose address phase is in the first clk_h cycle
in which the clk_h domain is out of reset, and answers OKAY. Before that cycle it
answers ERROR. A doorbell is therefore either taken or answered with ERROR,
never lost. When no AXI burst is open, that first cycle comes at most 8 clk_h
cycles after rst_h_n rises. The first codeword or burst that the codec or a PHY
offers after its flush falls is taken whole.
