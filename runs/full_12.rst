full-12: the reset repairs and every crossing pair, to sign-off
===============================================================

A clean clone of commit 27b5c34 took run full-11's databases from synthesis
to global route and ran detailed route, the ECO, the skew and final stages,
the views and ``make signoff SIGNOFF_ARGS=--record``. The stages up to global
route were kept by hand, with their stamps written again. Their inputs are
equal to full-11's except for flow/cts.tcl and flow/crossing_pairs.tcl. Both
versions give the tree the same crossing register set, the register names at
the two ends of every pair that flow/crossing_pairs.tcl returns (6,172). The
first sign-off failed the project's clock report on one SRAM clock pin. The
skew stage then took the SRAM rule of commit 114edc9, and the skew and final
stages and sign-off ran again.

============================ ======== ======== ========================================
stage                        start    time     result
============================ ======== ======== ========================================
synthesis to global route    full-11  \-       69,290 placed cells, 6,172 crossing registers
detailed route               20:54    75 min   0 violations, 30.5 GB peak
ECO                          22:10    88 min   752 cells, 0 route violations
skew, final                  23:38    9 min    no swap
views, sign-off              23:48    38 min   SIGNOFF PASS (lock not compared), clock report FAIL
skew, final (114edc9)        00:33    10 min   5 swaps on one SRAM's clock chain
views, sign-off              00:44    39 min   SIGNOFF PASS, 28 checks; own checks all pass
============================ ======== ======== ========================================

The first sign-off ran in a clone without the lock folder beside it, so its
lock check was not applicable. The second had it, and the lock check passed.

ECO
---

The clock step found two clk_h leaves on pairs over 77 ps and trimmed one
delay buffer from each. The repair steps and the figures before and after,
one mode and corner a session (5_4_eco.rpt):

::

  ECO clock: 48745 register pairs between clk_core and the divided clocks, 2 divided leaves on pairs over 77 ps
  ECO clock: 2 leaves trimmed, 2 delay buffers removed
  ECO func: 13 new or resized cells      (SS)
  ECO func: 260 new or resized cells     (FF)
  ECO shift: 479 new or resized cells

=================== =================== ===================
figure              before the ECO      after the ECO
=================== =================== ===================
setup, func SS      +10.9 ps            +36.8 ps
hold, func SS       -10.2 ps            +12.8 ps
hold, func FF       -15.6 ps (81 ends)  +4.3 ps
hold, shift FF      -13.3 ps (216 ends) +4.5 ps
hold, shift SS      -3.5 ps             +18.6 ps
slew misses         6                   0
=================== =================== ===================

The shift step routes the whole design again. It took 75 minutes and ended
with 0 violations.

SRAM clock pin
--------------

The project's clock report on the first final database:

::

  clk_core: 2879 sinks (8 macros), 308 to 357 ps (window 300 to 350), mean 327 ps, skew 50 ps
  MISS: clk_core latest sink 357 ps over 350 ps (gen_channel[2].u_page_buffer.g_buffer[1].u_sram.u_macro)

Each SRAM hangs on its tree through a driver, a repeater beside the pin and
pad buffers, which the tree script sizes on the placement estimate. This
SRAM's chain had three BUFx2 pads where its neighbour has two, and routed it
came out at 357 ps, 16 ps after the channel's other buffer. At global route
it read 384 ps. The ECO's clock step and the skew stage judged register clock
pins only, so nothing moved it. The skew stage now gives a late SRAM pin SLVT
on its own chain. Its plan:

::

  SKEW plan: gen_channel\[2\].u_page_buffer.g_buffer\[1\].u_sram.u_macro (clk_core, 357.4 ps) 17.4 ps late,
    47.4 ps of room: SLVT on clksram_77249_pin, clksrampad_0_4_2, clksrampad_0_4_0, clksram_77249,
    clksrampad_0_4_1, about 19.5 ps
  SKEW check func slow: worst max slack 36.7 ps after 5 swaps

Every check session kept all five swaps. The SRAM then reads 337.9 ps.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on the second final database gives
SIGNOFF PASS with 28 checks (frozen, antenna, rebuilt, levels, faults and
record have nothing to judge), and all eight of the project's own checks
pass. Against release 1.2 (full-9) and full-10:

============================ ============ ============ ============
figure                       full-9       full-10      full-12
============================ ============ ============ ============
cell area                    10,724.2 um2 10,100.4 um2 10,273.4 um2
placed cells                 81,782       73,260       74,916
hold buffers                 11,853       3,361        3,463
power                        86.97 mW     86.87 mW     86.97 mW
setup at SS                  +21.4 ps     +21.6 ps     +36.7 ps
hold at FF, functional       +3.0 ps      +3.2 ps      +4.3 ps
hold at FF, shift            +3.0 ps      +4.8 ps      +4.5 ps
hold at SS                   +15.9 ps     +17.4 ps     +12.8 ps
clock slew at TT             27.5 ps      42.2 ps      24.1 ps
IR drop, VDD and VSS         1.25, 1.38%  \-           1.25, 1.63%
============================ ============ ============ ============

The clock report (every register pair, SPEF, SS):

=============================== ======================= =========================
figure                          window or limit         full-12
=============================== ======================= =========================
clk_core sinks                  300 to 350 ps           308 to 344 ps, skew 37 ps
clk_h sinks                     360 to 420 ps           374 to 403 ps, skew 29 ps
clk_q sinks                     360 to 420 ps           367 to 399 ps, skew 32 ps
crossing skew, clk_h            80 ps                   74 ps, 0 of 31,521 pairs over
crossing skew, clk_q            80 ps                   73 ps, 0 of 18,248 pairs over
=============================== ======================= =========================

The worst clk_h pair runs from u_host_fifo_to_host.store[3][5] to
u_axi_master.m_axi_wdata[93], the worst clk_q pair from channel 2's
u_kind.rd_ptr[0] to its cycle generator's job_host[54]. At FF the worst pairs
are 50 ps (clk_h) and 49 ps (clk_q).

The timing models agree with flat timing on 2,516 port checks a corner, within
-1.0 to +0.9 ps at SS and -0.5 to +0.5 ps at FF. The SLVT share is 9.3% at
the floorplan and 5.7% final. Sign-off's bench runs took 158 s in all. The
mutant check catches 28 of 30 and 19 of 20 in control logic, with the same
three survivors as before.

write_timing_model, tried again on this database at SS, gives arcs on 148 of
the 1,338 pins, all of them codec, scan, reset and clk_core ports, and none on
a clk_h or clk_q port, so the pending row stays.

What was not run
----------------

- The stages up to global route were not run again at 27b5c34. Their
  databases are full-11's, whose flow differs only in the form of the
  crossing query's result.
- The integration notes were not regenerated from this database; they
  describe release 1.2.
- The hold buffers were counted by scripts/hold_chains.py's name rule
  (hold and a digit), without its chain trace.
- The shift-mode hold repair at the tree stage (270 cells, traced in
  runs/full_11.rst to input ports into scan flop D pins) was left as it is.
