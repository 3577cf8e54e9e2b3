ref-12: release 1.2's flow again, for its crossing pairs
========================================================

A clean clone of commit f9d669b (release 1.2) ran ``make final`` from an
empty build folder at 13:55, so that the clock report that compares every
register pair could be run on full-9's final database as it was built. It
ran at 8 threads with full-11 and the mutant checks sharing the machine, and
reached its final database at about 20:00.

============================ ======== ==========================================
stage                        done at  result
============================ ======== ==========================================
placement                    14:28    67,693 cells (full-9 67,693)
clock tree and repair        15:26    6,206 crossing registers (worst-path query)
global and detailed route    17:27    5_3_fillcell.odb and its SPEF
ECO, skew, final             20:00    6_final.odb and 6_final.spef
============================ ======== ==========================================

The flow repeats exactly at a fixed thread count (full-8 and full-9 gave
byte-identical final netlists and DEFs), so this routed database should be
full-9's before its ECO. The two were not compared, because full-9's build folder is
gone.

Clock report before the ECO
---------------------------

scripts/clock_report.py of release 1.2 (each crossing endpoint's worst path)
and of the working tree at 18:00 (every register pair that a timed path joins,
from flow/crossing_pairs.tcl), both on 5_3_fillcell.odb with its SPEF:

=========================== ======================== ==================================
figure                      worst paths (1.2)        every pair
=========================== ======================== ==================================
clk_h crossing at SS        112 ps                   112 ps, 1,204 of 31,513 pairs over 80
clk_q crossing at SS        66 ps                    66 ps, 0 of 18,236 pairs over 80
clk_h crossing at FF        79 ps                    82 ps, 3 of 31,513 pairs over 80
clk_q crossing at FF        43 ps                    43 ps, 0 of 18,236 pairs over 80
=========================== ======================== ==================================

At SS the worst pair is the same, u_host_fifo_to_host's write pointer into
u_axi_master.m_axi_wdata[29] on the clk_h leaf that ends at 442 ps, which the
ECO's clock step trimmed in full-9. The worst-path view found that pair, but
not that 1,204 pairs are over the limit: 18 host FIFO starts reach
m_axi_wdata[29] alone at 110 to 112 ps. At FF the worst-path view read 79 ps
where a non-worst start of the same endpoint gives 82 ps. The ECO's clock
step and the skew stage of release 1.2 took their crossing pairs from the same
worst paths.

Final database
--------------

On 6_final.odb with its SPEF, release 1.2's report gives 77 ps for clk_h at
SS (full-9: 76.9 ps, so the rebuild repeats it) and 66 ps for clk_q. The
every-pair report fails:

::

  clk_core and clk_h: worst crossing skew 85 ps (u_host_fifo_to_host.store[2][41]$_DFFE_PP_ to u_axi_master.m_axi_wdata[121]$_DFFE_PP_), 90 of 31513 register pairs over 80 ps (17071 from clk_core, 14442 from clk_h)
  clk_core and clk_q: worst crossing skew 67 ps (gen_channel[0].u_page_buffer.u_kind.rd_ptr[0]$_SDFFE_PP0P_ to gen_channel[0].u_cycle_generator.job_valid$_SDFFE_PP0P_), 0 of 18236 register pairs over 80 ps (10741 from clk_core, 7495 from clk_q)

At FF clk_h reads 66 ps and clk_q 44 ps. Release 1.2 therefore misses the
80 ps crossing target at SS by 5.3 ps on 90 pairs, all from the host FIFO's
storage into the AXI master's W registers, which the worst-path view did not
compare.
