route-2: route with the stock metrics skipped
==============================================

Commit 8215101 with the clock tree of cts-2 and the settings of this run, the
ORFS ``do-route`` step with ``SKIP_REPORT_METRICS=1``, 8 threads, on the same
4_cts.odb as route-1.

Global routing repeated route-1 line for line: no overflow after ten extra
iterations, setup from -55.3 ps on 208 endpoints to +3.2 ps, and 2,515 hold
endpoints, nearly all scan inputs, repaired with buffers. The hold repair on
global-route parasitics again took about 28 minutes, at roughly one endpoint a
second. The antenna check after global routing found no violation, and the
stage wrote 5_1_grt.odb after 36 minutes in all.

.. code-block:: text

   [INFO RSZ-0032] Inserted 3989 hold buffers.
   [INFO ANT-0002] Found 0 net violations.
   5_1_grt                         2138           3100 4e9c90ccf89267c91697

Detailed routing was still in its pin access step when this record was
written, so the run has no DRC count, routed slack or GDS yet. A follow-on job
runs the final stage, the GDS merge, the insertion and skew report and the
Vt share on the result when the route ends. Its output goes to build/cts_dev
(final_run.out, clock_report_final.txt, vt_share_final.txt), and the figures
belong in this record once they exist.

Not checked
-----------

* Routed insertion, skew and crossing skew (the cts-2 figures rest on two
  different wire estimates that disagree by 25 to 55 ps).
* Hold at FF on extracted parasitics.
* DRC, antennas after detailed routing, and the GDS merge.
