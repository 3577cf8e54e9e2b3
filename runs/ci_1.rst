ci-1: the landing checks on a clean clone
=========================================

Commit 4e5f847, a fresh ``git clone`` in /tmp with an empty HOME, ``bash
.ci/run``: 22 minutes 47 seconds wall time, exit 0. The machine's other
runs shared the cores, so the time is an upper figure.

================================================ =========================
step                                             result
================================================ =========================
pytest (model and floorplan check)               41 passed in 5.3 s
signoff --only lock,design,bench,coverage,mutants design, bench, coverage and mutants PASS; lock N/A (the clone has no locked copy beside it)
make place                                       67,471 placed cells, 53.0%
signoff --early on 3_place.odb                   placement, exceptions, constrained, sdc PASS
scripts/check_floorplan.py                       PASS, 16 chains of 664 to 772 flops
================================================ =========================

This placement (place-2) comes from the RTL after the descriptor engine's
clock-gate fix, so it differs a little from place-1. Its setup slack at SS with
ideal clocks, in ps, TNS 0 everywhere:

========== ======== ======= =======
launch     clk_core clk_h   clk_q
========== ======== ======= =======
clk_core   +106.2   +112.7  +72.1
clk_h      +168.5   +442.3  +903.5
clk_q      +148.9   +788.3  +911.1
========== ======== ======= =======

The lock check needs the locked limits beside the checkout, which the landing
run has and this clone did not, so it was not judged here.
