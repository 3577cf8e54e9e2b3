route-1: global route hangs in the stock metrics
=================================================

Commit 8215101 with the clock tree of cts-2, the ORFS ``do-route`` step, 8
threads. Global routing itself succeeded, and the run was stopped 44 minutes
in, inside the stock metrics report, before it wrote 5_1_grt.odb.

What the global route did
-------------------------

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   Total          4944101       1062663           21.49%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 757329 um
   [INFO RSZ-0094] Found 208 endpoints with setup violations.
          0* | ... |  -55.306 | ... |  -4010.2 |    208 | u_sector_framer.u_host_job.store\[1\]\[44\]$_DFFE_PP_/D
       final | ... |    3.237 | ... |      0.0 |      0 | u_sector_framer.u_host_job.store\[0\]\[33\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 2515 endpoints with hold violations.
       final |       0 |    3989 |            0 |    +1.3% |  20.001 |   0.000 | u_sector_framer.u_rx.u_fifo.store[0][13]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 3989 hold buffers.
   [INFO ANT-0002] Found 0 net violations.

The overflow of the first pass was gone after ten extra iterations. With
global-route parasitics, setup fell to -55.3 ps on 208 endpoints, and repair
brought it to +3.2 ps. The hold misses were almost all scan paths (SI pins),
and the 3,989 buffers met them with the full 20 ps margin. The hold repair
alone took 25 minutes. The metrics report then gave setup and hold violation
counts of 0 and a worst setup slack of +2.65 ps.

The hang
--------

The report stopped at ``global route report_checks -path_delay max reg to
reg`` and wrote nothing for 8 minutes at three cores. That command is
``report_checks -from [all_registers]``. From the tree on, every port delay of
the SDC has a reference pin, and scan_mode selects the clock at the muxes
ahead of those pins. That is the case in which OpenSTA's report_checks -from
is known not to return.

Fix
---

The route and final stages run with ``SKIP_REPORT_METRICS=1``, given on the
ORFS command line from the Makefile so that the earlier stages keep their
reports. The route stage was started again as route-2.
