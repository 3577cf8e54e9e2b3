cts-2: designed clock trees
===========================

Commit 8215101 with the clock tree scripts of this run (flow/hooks/pre_cts.tcl,
flow/cts.tcl, flow/hooks/post_cts.tcl and the CTS_ARGS of flow/config.mk),
the ORFS ``do-cts`` step on the placed database of place-1, 8 threads, 22
minutes. The trials that led to it ran in build/cts_dev on the same database.

What the scripts do
-------------------

* Before the tree, the divider flops, the clk_h and clk_q muxes and the clock
  gates of the divided trees move to SLVT and clk_core's mux to LVT. The twelve
  SRAM clock pins are cut, and the clock wires are estimated on M5.
* The tree is built with BUFx12 LVT only, in leaf clusters of 20 sinks within
  40 um. Against the stock clustering this took clk_h skew from 88 to 67 ps and
  clk_q skew from 76 to 58 ps (trials 3 and 4).
* After the tree, the 20 buffers between the clk_core port and the three root
  pins are removed, and the muxes and divider flops go back to their placed
  locations beside the clock pin, each mux with the first buffer of its tree.
* Each clock is then padded at its root with BUFx4 LVT buffers until its mean
  insertion reaches its aim (340 ps for clk_core, 375 ps for the divided
  clocks).
* Each SRAM clock pin is hung on the ungated tree buffer nearby whose arrival
  is nearest its aim: 20 ps ahead of the clk_core mean for the page buffers,
  the clk_h mean for the descriptor caches.
* The functional SDC is read again with the built tree, and setup and hold are
  repaired with the 20 ps hold margin of the flow.

Insertion by step
-----------------

The flow's own figures (``4_1_cts.log``), at SS with placement parasitics and
the M5 clock wire estimate, in ps, as mean and range. The clk_core range leaves
out the two divider flops, which the latency helper counts as clk_core sinks at
7 ps.

============ ======================= =============== ===============
step         clk_core                clk_h           clk_q
============ ======================= =============== ===============
tree built   403 (361 to 431)        695 (668-734)   683 (648-698)
root rebuilt 293 (up to 320)         333 (305-372)   315 (280-331)
padded       338, 2 buffers          380, 2 buffers  387, 3 buffers
after repair 339 (296 to 368)        380 (352-427)   388 (353-403)
============ ======================= =============== ===============

The page buffer clock pins hang on leaf buffers at 329 to 333 ps, 6 to 10 ps
ahead of the clk_core mean. The nearest leaf within 60 um gave no earlier
arrival, so the 20 ps aim was not reached. The descriptor cache pins are at
380 to 402 ps.

Timing
------

.. code-block:: text

   [INFO RSZ-0094] Found 4 endpoints with setup violations.
          0* | ... |  -17.218 | ... |      4 | gen_channel\[1\].u_page_buffer.state\[4\]$_SDFFE_PP0P_/D
   [INFO RSZ-0046] Found 13905 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 10422 hold buffers.
   worst slack max 1.06
   worst slack min -42.86
   tns max 0.00

============================ ============= ==================
figure                       cts-1 (stock) cts-2
============================ ============= ==================
setup WNS before repair (ps) -586.7        -17.2
setup endpoints failing      2,510         4
setup WNS after repair (ps)  not reached   +1.1, TNS 0
hold WNS after repair (ps)   not reached   -42.9 (both corners)
hold buffers                 not reached   20,342
logic cells                  not reached   88,436
SLVT share                   not reached   3.8%
============================ ============= ==================

The repair ran in several passes, and RSZ-0032 counts only the last, so the
database holds 20,342 instances named hold*, against the plan's 3,433 to
7,785 before the tree. Of their loads, 10,058 are scan inputs (SI) of flops,
3,212 are further hold buffers and 1,478 are flop D pins. No macro input has
more than 50. The scan links, which run from Q straight to the next SI, carry
most of the cost, and the SRAM taps kept the macro inputs nearly free of hold
buffers. Cell area rose from 9,502 to 11,173 um2 (CORE cells, counted on
3_place.odb and 4_cts.odb).

The hold miss that repair could not close is u_clock_reset.reset_all_h, the
all-domains-in-reset flag in clk_h, fed by the clk_q reset synchronizer. At FF
the clk_q tree reaches that register about 100 ps before the clk_h tree reaches
reset_all_h, although both clocks have the same mean at SS.

The project's report
--------------------

``python3 scripts/clock_report.py --odb build/flow/results/asap7/jihlava_nfc/base/4_cts.odb
--sdc func=constraints/jihlava_nfc_func.sdc --sdc shift=constraints/jihlava_nfc_shift.sdc``
estimates the wires from placement with the platform's RC, clock wires at
51 ohm/um and not the M5 figure. It gives:

=========================== ============ ============
figure                      SS           FF
=========================== ============ ============
clk_core insertion, skew    364, 396     231, 264
clk_h insertion, skew       420, 112     266, 100
clk_q insertion, skew       443, 106     291, 105
crossing skew core to clk_h 125          97
crossing skew core to clk_q 130          115
worst setup                 -1.7         (not judged)
worst hold                  -53 (q to q) -70 (q to q)
=========================== ============ ============

The clk_core skew includes the two divider flops. With the platform's clock RC
every figure is 25 to 55 ps later and the skews are 30 to 40 ps wider than in
the flow's own estimate. The routed run's SPEF decides which estimate holds.
The report's verdict on this database is FAIL.

Not done
--------

* Hold is not closed (see above). More hold repair at CTS was not tried,
  because detailed routing had to start.
* The page buffer taps are 6 to 10 ps early, not 20.
* No trial tried SLVT buffers in the divided trees. The divided clocks landed
  early, not late, once the root was rebuilt.
