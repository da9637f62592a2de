Routing: ties of the unused SRAM ports
======================================

Port 1 of the seven bunch macros is unused. Its clock, chip select and address pins
are tied by conb_1 cells, and several of them lie on the macro edges that face the
core boundary, behind the macro's obstructions. The core is inset 15 um from the die
so that these ties can be routed through the margin.

The finishing stage lists every tied port-1 pin of the SRAMs in
``build/flow/reports/sram_ties.txt`` with whether its wire leaves the core, and then
checks the whole layout for opens by metal, stopping on any. In route-3 the report
reads:

.. list-table::
   :header-rows: 1

   * - Tied port-1 pins
     - Wire through the margin
     - Wire inside the core
     - Unrouted
   * - 77
     - 36
     - 41
     - 0

The check of the wiring found no fault in route-3, and was seen to fail, with one
open on that net, on a copy of the finished database with the wire of the ``csb1``
tie of the first bunch macro taken away. The lines are in *Log excerpts of the
layout tools*, section *Ties of the unused SRAM ports*.

Sign-off's routing check, which traces opens on every signal net, passed on route-2
and route-3.
