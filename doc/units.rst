Jihlava-NFC units
=================

The block is built from the units below, one module per file in rtl/. Types
are in ``nfc_pkg``. Every interface between units is a valid/ready handshake in
the receiving unit's clock domain: a unit that sends into another clock domain
holds the crossing FIFO itself (``crossing_fifo``) and shows the receiver a
plain handshake on the receiver's clock. No pulse crosses between domains.

The three clocks are synchronous and edge-aligned, and every path between them
is timed at one period of the faster clock. A crossing FIFO can therefore keep
binary pointers, each in its own domain, and sample the other side's pointer
directly. Its storage is written in the write domain and read in the read
domain. Both pointers clear while either side's abort is high, and both
handshakes stay idle until both aborts are low.

Clocks, resets and aborts
-------------------------

``clock_reset`` gives every unit these signals, each a register in its own
domain and active high.

============= ========= ==========================================================
signal        domain    meaning
============= ========= ==========================================================
clk_c         clk_core  clk_core behind its scan mux
clk_h         clk_h     divider output behind its scan mux
clk_q         clk_q     divider output behind its scan mux
rst_c         clk_core  the clk_core domain is in reset
rst_h         clk_h     the clk_h domain is in reset (held while the AXI master drains)
rst_h_port    clk_h     rst_h_n synchronized, without the drain extension (AXI master only)
rst_q         clk_q     the clk_q domain is in reset
abort_c       clk_core  any of rst_c, rst_h, rst_q
abort_h       clk_h     any of rst_c, rst_h, rst_q
abort_q       clk_q     any of rst_c, rst_h, rst_q
reset_all_h   clk_h     all three synchronized resets at once (power-up)
============= ========= ==========================================================

``clock_reset`` takes ``drain_busy`` (clk_h) from ``axi_master`` and holds rst_h
while it is high.

A unit clears its configuration on its own rst and drops all work (queues,
jobs, open bursts, buffer ownership) on its domain's abort. Every clock gate
has its enable forced high while its domain's rst is high, and its test enable
on scan_en.

Cross-owner interfaces
----------------------

These are the interfaces between units of different files. Widths come from the
types. The direction is seen from the first unit named.

Descriptor engine to operation queues (clk_h)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``descriptor_engine`` has ``op_valid[3:0]``, ``op_ready[3:0]`` and
``op[4]`` (op_t) as outputs and inputs per channel. ``operation_queue`` c takes
``push_valid``, ``push_op`` and gives ``push_ready`` on clk_h, and gives
``pop_valid``, ``pop_op`` and takes ``pop_ready`` on clk_q.

Cycle generator to descriptor engine (clk_h side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Program and erase results. ``cycle_generator`` holds the clk_q to clk_h FIFO and
gives ``done_valid``, ``done`` (done_t) and takes ``done_ready`` on clk_h. CODE
is 0 or 1 (NAND FAIL). Page reads report nothing here.

Registers to cycle generators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ahb_regs`` gives ``timing[4]`` (32 bits, the TIMING register of each
channel) as a static level on clk_h. The cycle generator registers it into
clk_q when it starts an operation.

Framer to scatter-gather (clk_h side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sector_framer`` gives ``host_job_valid``, ``host_job`` (host_job_t) and takes
``host_job_ready`` on clk_h, one job per codeword, in the order in which the
transmit lane will take them.

* A job with to_host 0 (page program) asks for 1,792 bytes from host memory at
  ``host``. The scatter-gather unit pushes them into the host-to-core FIFO as
  112 words of 128 bits, byte 16i+j of the run in bits 8j+7:8j of word i.
* A job with to_host 1 (page read) sends 1,792 bytes to host memory at
  ``host``. The scatter-gather unit issues the job's write addresses at once and
  pops 112 words from the core-to-host FIFO for its W beats.

Framer to descriptor engine (clk_h side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Page read results. ``sector_framer`` gives ``read_done_valid``,
``read_done_channel`` (2 bits), ``read_done`` (done_t) and takes
``read_done_ready`` on clk_h, once per page read, when the codec's last beat of
the page's last codeword has been taken.

Host FIFOs
~~~~~~~~~~

``host_fifo`` with parameters ``WR_W`` and ``RD_W`` (128 and 64, or 64 and 128)
and ``DEPTH`` (entries of the wider side). Ports: ``wr_clk``, ``wr_abort``,
``wr_valid``, ``wr_ready``, ``wr_data``, ``rd_clk``, ``rd_abort``,
``rd_valid``, ``rd_ready``, ``rd_data``. A 128-bit word holds two 64-bit beats,
the earlier one in bits 63:0.

Cycle generator to page buffer (clk_q side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``page_buffer`` holds the crossing FIFOs and shows the cycle generator these
clk_q handshakes.

=========== ========== ==================================================================
interface   direction  meaning
=========== ========== ==================================================================
job         cg to pb   ``job_valid``, ``job_ready``, ``job`` (cw_job_t): one per codeword,
                       in operation order. Jobs of an operation may be pushed while the
                       operation before it is still on the NAND bus.
grant       pb to cg   ``grant_valid``, ``grant_ready``: one token per read job, in job
                       order, once a buffer is reserved for it. The cycle generator sends
                       the DOUT word of that codeword only after taking its token.
fill        cg to pb   ``fill_valid``, ``fill_ready``, ``fill_data`` (64): the 256 PHY words
                       of each granted read codeword, in order.
drain       pb to cg   ``drain_valid``, ``drain_ready``, ``drain_data`` (64), ``drain_last``:
                       the 256 words of each program codeword, in job order, once the
                       framer has filled its buffer.
=========== ========== ==================================================================

The page buffer reserves buffers strictly in job order. A program job gets its
buffer before the framer sees it; a read job is handed to the framer when its
256th word is written.

Every other interface stays inside one owner's set of units and is described in
their files.
