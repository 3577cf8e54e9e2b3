eco-1: the routed ECO stage on full-4
=====================================

Commit 3e5bcf0 (flow/eco.tcl and the Makefile's eco stage), on a copy of the
routed database of full-4 (5_3_fillcell.odb, the route before the final stage)
in its own work folder at 8 threads. The stage ran by hand in the order that
the Makefile gives; its run under make stopped at the last line, after the
database was saved, because the script was edited while it ran, so the
stage's completion under make is shown by the reference run, not here. Then
``signoff run --only parasitics,slack,electrical,clocks,routing`` and a
separate ``--only placement`` on the final database of the ECO.

Cause and fix
-------------

full-4 left two misses after detailed routing. 32 data pins were over the
320 ps slew limit at SS (worst 339 ps), on nets that the repair after global
routing had left inside its 15% margin on estimated wires. Hold in shift mode
at FF was -5.5 ps on 34 paths from m_axi_rdata into u_axi_master.r_skid_data,
since the scan_clk delay on the divided muxes moves the clk_h port registers
later in shift mode, and the flow repairs with the functional SDC only.

The ECO extracts the routed wires with the platform's rules, reads the SPEF at
both corners and repairs in two sessions, since a constraint set that OpenSTA
has read cannot be dropped. The functional session repairs slew and
capacitance with a 10% margin and hold with a 2 ps margin. The shift session
repairs hold at FF with the shift SDC and a 6 ps margin. In shift mode
OpenSTA passes no clock through a clock gate whose test enable is held, so the
register that the port budgets count from differs from sign-off's (205.3
against 201.5 ps), and the margin covers that. Unchanged cells are locked
during legalization, the changed cells' nets lose their wires, and global and
detailed routing run incrementally.

Results
-------

The functional session added 4 slew and 3 hold buffers, the shift session 57
hold buffers, and 128 nets were routed again. Detailed routing ended with no
violation after three optimization passes, in 25 to 27 minutes and 32.5 GB,
about what the first routing of the whole design needs.

=============================== ================ ============== ================
figure                          full-4 sign-off  ECO, flow      ECO, sign-off
=============================== ================ ============== ================
data slew over 320 ps at SS     32 (339 ps)      0              0
capacitance violations          0                0              0
setup, func, SS                 +28.3 ps         +28.4 ps       +28.4 ps
hold, func, FF                  +0.6 ps          +2.1 ps        +2.1 ps
hold, shift, FF                 -5.5 ps          +4.9 ps        +2.1 ps
=============================== ================ ============== ================

The stage's report (5_4_eco.rpt) before and after::

  ECO 5_3_fillcell.odb shift fast min: worst -1.8 ps at u_axi_master.r_skid_data[87]$_DFFE_PP_/D, 6 endpoints below zero
  ECO 5_3_fillcell.odb func: 32 slew and 0 capacitance violations
  ECO 5_4_eco.odb func: 0 slew and 0 capacitance violations
  ECO 5_4_eco.odb shift fast min: worst 4.9 ps at u_axi_master.r_skid_data[86]$_DFFE_PP_/D, 0 endpoints below zero

Parasitics and routing passed. Slack and electrical failed only on their
pending rows, under which nothing failed any more. The clocks check stayed
open on the clock slew at TT of full-4's tree (177 ps on 16 pins), which the
ECO does not change. GDS, DRC, LVS, IR and the project's own checks were not
run on this database.
