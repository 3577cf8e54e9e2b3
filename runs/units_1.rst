units-1: cells by unit on the RTL after release 1.2
===================================================

``make unit-cells`` ran in a clean clone of commit 4566cc4, whose RTL is that
of commit 7e33166 (the AXI master's sixteen write tracking entries and the
reset repairs after release 1.2). It runs the flow's synthesis with the
hierarchy kept and sums the cells by unit with scripts/unit_stat.py. It took
about two minutes.

=========================== =============== =========== ======= ======
unit                        release 1.2 RTL 7e33166     flops   macros
=========================== =============== =========== ======= ======
clock_reset                 58              58          19      0
ahb_regs                    3,281           3,281       459     0
descriptor_engine           8,792           9,000       1,188   0
descriptor_cache x4         620             620         132     4
axi_master                  6,426           7,264       1,189   0
scatter_gather              5,939           5,939       501     0
host_fifo x2                5,825           5,825       1,038   0
operation_queue x4          8,424           8,424       1,592   0
cycle_generator x4          10,445          10,593      1,976   0
page_buffer x4              12,692          12,700      2,068   8
sector_framer               10,870          10,946      1,636   0
top level                   17              17          0       0
total                       73,389          74,667      11,798  12
=========================== =============== =========== ======= ======

The release 1.2 column is the plan's earlier figure, from the same target on
the RTL before the reset repairs. The axi_master (+838), descriptor_engine
(+208) and cycle_generator (+148) carry the RTL changes. The sector_framer
(+76) and page_buffer (+8) modules are unchanged, and their difference was
not traced. The flat synthesis of run full-12 on the same RTL gives 70,037
cells.
