Global route: routing capacity on met1 to met4
==============================================

The first global route (trial groute-a, 40 emulators) took the platform's cut of 0.2
on the capacity of every signal layer. It ended its congestion rounds early with
overflow left at the mouth of the south pin channel and at the south-west corner of
the first history macro, where the address drivers and the clock gate of port 0
stand. Overflow was 729 tracks on 666 gcell edges, 446 of them on met3, and the
tightest gcells, at (1545.6, 800.4) um, held 114 % of what detailed routing can
fill. The router's lines are in *Log excerpts of the layout tools*, section
*Routing capacity*.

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
repairs. The stop was seen to end a scratch copy of the stage's first steps with
the cut of 0.2, as the same section of the log excerpts shows.

The tightest places stay above 100 % of what detailed routing can fill on 2 to 4 %
of the die, so a later change that fills the south channel or the history macro
corners should be judged at global route again.
