Global route: routing capacity on met1 to met4
==============================================

The first global route (trial groute-a, 40 emulators) took the platform's cut of 0.2
on the capacity of every signal layer. It ended its congestion rounds early with
overflow left at the mouth of the south pin channel and at the south-west corner of
the first history macro, where the address drivers and the clock gate of port 0
stand:

.. code-block:: text

   [INFO GRT-9038] Overflow: 729 tracks on 666 gcell edges, 0 edges short of tracks.
   met3            539875        156702           29.03%             2 /  0 / 446
   [INFO GRT-9011] Tightest area (1545.6, 800.4) (1573.2, 828.0) um: 114% of what detailed routing can fill; 1.5% of the die is above 100%.
   [INFO GRT-9010] 720 gcell edges exceed the adjusted capacity by 784 tracks; all have free tracks.

Every edge over its adjusted capacity still had free tracks, so the cut and not the
layout was short. The same database was routed globally at smaller cuts, and then in
detail without a cut (trial groute-b) to see whether the detailed router meets the
denser guides:

.. list-table::
   :header-rows: 1

   * - Cut on met1 to met4
     - Overflow, tracks
     - Edges over
   * - 0.2
     - 729
     - 666
   * - 0.15
     - 358
     - 346
   * - 0.1
     - 26
     - 26
   * - 0.05
     - 13
     - 13
   * - none
     - 0
     - 0

Without a cut, detailed routing ended clean in its sixth round (2,126, 1,222, 748,
350, 230 and then 0 violations) in 21 s on eight threads, and the global route's
cut is now 0 (``ROUTE_ADJUSTMENTS``).

The router goes on after overflow without an error, and writes its congestion report
only when edges are over capacity. The global route stage therefore stops itself when
that report is written, after the first route and after the incremental route of the
repairs. The stop was seen to work on a scratch copy of the stage's first steps
with the cut of 0.2:

.. code-block:: text

   Error: gr_fail2.tcl, 16 global route left overflow: see /tmp/rt/flow/reports/groute_congestion.rpt

The tightest places stay above 100 % of what detailed routing can fill on 2 to 4 %
of the die, so a later change that fills the south channel or the history macro
corners should be judged at global route again.
