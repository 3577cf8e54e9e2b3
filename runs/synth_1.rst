synth-1: first synthesis and the choice of OPQ_DEPTH
====================================================

The first synthesis of the whole RTL (commit 4fc835e, ORFS synthesis at the
slow corner, ABC speed script, LVT first) gave 77,071 cells and 21,287 um2 at
OPQ_DEPTH 8, of which 13,178 were flops and about 6,500 buffers. The plan
expected about 50,800 cells after synthesis.

We then counted cells by unit with a hierarchical Yosys run (read_slang
--keep-hierarchy, synth, ABC at 1,000 ps on the RVT SS libraries, no buffering),
which is not the flow's mapping, so its totals are lower than the flow's:

================================ ================ ==============
unit                             cells, depth 4   planned
================================ ================ ==============
clock_reset                      45               300
ahb_regs                         2,306            4,000
descriptor_engine with caches    7,820            7,800
axi_master                       4,903            3,000
scatter_gather                   5,154            5,000
host_fifo x2 (4 words each)      4,500            2,000
operation_queue x4               6,940            7,700 at depth 8
cycle_generator x4               9,204            10,000
page_buffer x4                   12,848           3,000
sector_framer                    9,900            8,000
total                            63,620           50,800
================================ ================ ==============

A flat run of the same script gave 60,032 cells at depth 4 and 68,263 at depth
8, so an operation queue entry costs about 2,060 cells over the four channels,
twice the plan's figure. The reason is the same one that puts the page
buffers far over their plan: an ASAP7 flop has no enable, so every stored bit
of a queue or FIFO costs a flop, a hold mux and its share of the read mux. The
page buffers hold four crossing FIFOs each (job, grant, fill and drain), about
2,400 cells a channel.

OPQ_DEPTH is set to 4, the legal depth nearest the planned cell count (the
queue pointers need a power of two, so 4, 8 and 16 are the choices). Even so the
design is about 35% over the plan's estimate, which the requirements give as an
estimate; the locked size limit (100,000 cells, synthesis at most 1.5 times
that) holds. We did not shrink any unit to reach the estimate.
