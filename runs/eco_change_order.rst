Change order: the kit update on the frozen layout
=================================================

The kit update bans a2111o, a2111oi, o2111a, o2111ai and mux4 in every drive
strength and dlygate4sd1_1, and raises met1 to met3 capacitance by 12%. It is
taken by ``make eco`` on the frozen routed database (``build/flow/11_finish.odb``)
with the kit update's rules and layer RC from ``make eco-kit``, which scaled 525
table rows of met1 to met3 in each corner's extraction rules.

First attempt
-------------

The first script wrote a netlist with the banned cells replaced and had the routed
design take it on with the router's own command for a new netlist. That command
keeps every cell whose signals still serve, and the replaced cells' signals were
the same, so all of them stayed:

.. code-block:: text

   banned cell left: u_bunch_counters._1914_ (sky130_fd_sc_hd__o2111ai_1)
   ...
   Error: eco.tcl, 47 68 banned cells left

flow/eco.tcl now edits the database itself: it replaces each banned instance in
place by two or three allowed cells (specification, Change order), locks every
other cell while the new ones are legalized, takes up the wires of each net whose
pins changed and routes them again incrementally, repairs on wires extracted with
the new rules, fills, and stops on any banned cell or wiring fault.

Runs
----

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-1, on route-5b
     - eco-2, on route-5c
   * - cells replaced, delay cells swapped
     - 33, 2
     - 43, 0
   * - nets routed again
     - 221
     - 273
   * - repair on the new wires
     - 16 resized, 10 slew buffers, 36 hold buffers
     - 12 resized, 7 slew buffers, 154 hold buffers
   * - setup, ss_100C_1v60, new RC
     - 1.464 ns (frozen 1.601)
     - 1.284 ns (frozen 1.359)
   * - hold, ff_n40C_1v95, new RC
     - 0.109 ns
     - 0.132 ns
   * - router DRC markers
     - 0
     - 0
   * - paused power (project check)
     - 14.71%
     - 14.31% (frozen 14.23%)

A partial sign-off of eco-1 (``--only frozen,corners,parasitics,slack,
electrical,clocks``) passed every check it ran; the project checks of eco-1 all
passed, with an SRAM read margin of 0.778 ns. The figures of eco-2 come from the
ECO stage's own extraction and from ``make check-idle-power CHECK_STAGE=eco``.
