full-6: reference run from a clean checkout
===========================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone with build/ in an
empty folder under /var/cache. Synthesis, floorplan and placement ran at
commit 640ba61 (``make place``). The clone then moved to e1f49eb, whose
``make signoff`` built a tree and was stopped at global route (see The first
tree), and then to 01f286a, whose ``make signoff`` ran from the tree to the
end. No input of synthesis, floorplan or placement differs between those
commits, so make kept their databases by their content hashes, and a clean
run at 01f286a builds the same ones. ORFS ran at 8 threads and the sign-off
at 12.

============================ ========== ===============================
stage                        time       result
============================ ========== ===============================
synthesis                    2 min      68,441 cells (sign-off's count)
floorplan                    1 min      die 288.468 x 146.07 um
placement                    15 min     53.0% utilization at start
clock tree                   23 min     563 hold buffers
global route                 15 min     0 overflow, 690 hold buffers
detailed route               69 min     0 violations, 33 GB
ECO                          79 min     280 cells changed, 0 violations
final, GDS, views            17 min     81,732 cells, GDS merged
sign-off and own checks      21 min     SIGNOFF FAIL
============================ ========== ===============================

What changed against full-5
---------------------------

* The floorplan sets the frozen core, 284.148 x 141.75 um (commit ebeffc0).
* The ECO's shift-mode sessions time the registers behind the clock gates
  (commit e1f49eb). OpenSTA passes no clock edge through an ICG whose test
  enable is held at 1, so full-5's ECO never saw the registers behind the
  cycle generators' gates. The sessions now take the gates' test enables off
  the scan_en net while they read the constraints and repair, and join them
  again before writing. On full-5's database the report step then read
  -9.3 ps on the same 69 endpoints as sign-off, and its repair cleared them
  with 248 buffers.
* The root of clk_core takes its last few ps from the mux's flavor, since
  the smallest pad (14 ps) overshot the aim in cts-8 (commit e1f49eb).
* clk_core's tree buffers go to SLVT, as the divided trees' do (commit
  01f286a).

The first tree
--------------

At e1f49eb, with clk_core's tree in LVT, the balanced leaves of clk_core
already ended at 372 ps in the flow's estimate, before any root pad:

.. code-block:: text

   leaves balanced: clk_core insertion 360 ps, 339 to 372 ps, skew 33 ps
   cts: clk_core padded with 0 buffers, mux in AO22x2_ASAP7_75t_SL, latest sink at 372 ps

At full-5's offset of 17 ps that is about 355 ps routed, over the window. On
cts-8's tree, clk_core's buffers in SLVT came out 33 ps earlier (257
buffers), so the run was stopped in global route and started again from the
tree at 01f286a:

.. code-block:: text

   cts: 736 tree buffers moved to SLVT
   leaves balanced: clk_core insertion 315 ps, 297 to 328 ps, skew 31 ps
   cts: clk_core padded with 1 buffers, mux in AO22x2_ASAP7_75t_L, latest sink at 354 ps
   after repair: clk_core insertion 343 ps, 324 to 357 ps, skew 33 ps

Results
-------

Sign-off gave SIGNOFF FAIL with 24 checks passing. The lock check was not
applicable, since the clean clone had no locked limits beside it.

.. code-block:: text

   FAIL  slack        pending/hold/shift/FF: nothing fails under the pending row jihlava_nfc:slack:hold/shift/FF: remove the row
   FAIL  clocks       slew/func/TT: 74.345 ps (at most 60), u_axi_master.m_axi_wdata[34]$_DFFE_PP_/CLK; 1 of 11603 pins over
   FAIL  clocks       slew/shift/TT: 74.345 ps (at most 60), u_axi_master.m_axi_wdata[34]$_DFFE_PP_/CLK; 1 of 11603 pins over
   FAIL  goals        pending/die_area_um2/max: nothing fails under the pending row jihlava_nfc:goals:die_area_um2/max: remove the row
   PASS  ir           drop/VDD 1.2521 %, drop/VSS 1.3754 % (at most 2)
   SIGNOFF FAIL jihlava_nfc (not signed off): 24 passed; failed: slack, clocks, goals

Slack and goals passed every item of their own and failed only on their
pending rows, which are now removed: hold in shift mode at FF is +4.4 ps and
the die is 42,136.5 um2. The clocks check fails on one clock pin at TT, whose
leaf stands in the pocket east of channel 3's first page buffer (run record
cts-9), and it now has a pending row.

Before and after, per class:

================================== ============== ==============
figure                             full-5         full-6
================================== ============== ==============
setup, worst (ps)                  +1.9           +16.5
hold/func/FF (ps)                  +4.7           +5.0
hold/shift/FF (ps)                 -9.3 (69)      +4.4
data slew pins over 320 ps, SS     0              0
clock pins over 60 ps, TT          0 (27 ps)      1 (74.3 ps)
clk_core, SS                       323 to 358     305 to 349
clk_h, SS                          348 to 432     371 to 442
clk_q, SS                          371 to 413     363 to 396
skew within clk_core, clk_h, clk_q 35, 84, 42     44, 71, 33
crossing skew, clk_h and clk_q     99.5, 82.9     112.3, 66.1
static drop VDD, VSS               1.24, 1.42%    1.25, 1.38%
power                              86.5 mW        87.0 mW
die area                           42,168.1 um2   42,136.5 um2
final cells                        83,644         81,732
hold buffers in the final netlist  13,948         11,795
SLVT share, final                  6.0%           6.9%
================================== ============== ==============

The clock figures are the project's clock report on the final database with
its SPEF (views/reports/clocks.csv):

.. code-block:: text

   clk_core: 2879 sinks (8 macros), 305 to 349 ps (window 300 to 350), mean 329 ps, skew 44 ps
   clk_h: 5410 sinks (4 macros), 371 to 442 ps (window 360 to 420), mean 385 ps, skew 71 ps
   clk_core and clk_h: worst crossing skew 112 ps (u_host_fifo_to_host.g_narrow_write.wr_ptr[1]$_SDFFE_PP0P_ to u_axi_master.m_axi_wdata[29]$_DFFE_PP_)
   clk_q: 3324 sinks (0 macros), 363 to 396 ps (window 360 to 420), mean 379 ps, skew 33 ps
   clk_core and clk_q: worst crossing skew 66 ps (gen_channel[2].u_page_buffer.u_job.rd_ptr[0]$_SDFFE_PP0P_ to gen_channel[2].u_page_buffer.u_job.store[1][62]$_DFFE_PP_)
   MISS: clk_h latest sink 442 ps over 420 ps (u_axi_master.m_axi_wdata[29]$_DFFE_PP_)
   MISS: func slow: crossing skew 112 ps between clk_core and clk_h

clk_core and clk_q now sit inside their windows, and the clk_q crossing is
met. clk_h's latest sinks, its crossing and the clock slew miss all come from
the leaves in the pocket east of channel 3's first page buffer, which the
clock report at global route already showed (22 sinks at 455 to 461 ps
there). Run record cts-9 gives the cause and two trial fixes, neither of
which was better on every figure.

Worst slack of each clock pair
------------------------------

From views/reports/timing_MODE_CORNER.csv (scripts/timing_pairs.tcl on the
hand-off SDCs), in ps:

======== ======== ======== ======= ======== =======
launch   capture  SS setup SS hold FF setup FF hold
======== ======== ======== ======= ======== =======
clk_core clk_core 49.9     15.8    288.1    6.2
clk_core clk_h    52.3     136.4   363.2    49.2
clk_core clk_q    49.8     133.5   307.2    57.9
clk_h    clk_core 24.2     157.6   345.2    69.9
clk_h    clk_h    306.4    26.1    537.5    6.0
clk_h    clk_q    814.4    126.9   1248.0   57.4
clk_q    clk_core 16.5     88.0    356.6    16.2
clk_q    clk_h    709.2    159.7   1249.1   59.7
clk_q    clk_q    827.6    16.0    898.2    5.0
scan_clk scan_clk 936.1    26.1    960.7    6.0
======== ======== ======== ======= ======== =======

The scan_clk row is shift mode. These reports hold the scan enable as the
SDC does and so leave the registers behind the clock gates untimed in shift
mode; sign-off, which times them, reads +4.4 ps at FF.

Own checks
----------

Run beside the sign-off by ``make signoff``:

* views read back: LEF and both Liberty views have the netlist's 1,336
  ports, and both SDCs load on the netlist with no message: pass,
* scan shift simulation: 16 chains, 11,592 flops, 664 to 772 long: pass,
* four-state simulation: pass,
* clock report: fail, as above,
* Vt share: 6.9% SLVT, utilization 53.0% at the floorplan and 56.0% final:
  pass,
* floorplan check on the final database: pass,
* feed points against the routed grid: pass.

A second ``signoff run signoff/jihlava_nfc.toml --only
lock,clocks,slack,goals -D work=FOLDER`` in the working checkout, on this
run's databases, judged the new pending file: lock passed (2 of 2), slack
passed (42 of 42), and clocks was OPEN on its pending row (14 of 16 items
passed, the two slew items open). Goals could not be judged in that run,
since its figures come from the bench and size checks that ``--only`` left
out (an error, not a pass); in the full run its only failing item was the
pending row that is now removed.

Layout
------

doc/layout.png is this run's final database (``make layout-image``).

Not checked
-----------

* The lock check was not applicable in the clean clone, which has no locked
  limits beside it.
* The trial trees of cts-9 were taken to global route only.
