Synthesized cells by unit, release 1.0 and release 1.1
======================================================

Release 1.1 synthesizes to 35,016 standard cells against release 1.0's 33,678, 4.0%
more, although only window_rules changed (the history ring phase). Both commits were
cloned into build/count_units/ (0595f9f and 34c0d88) and synthesized there with
``make synth``. The synthesis script, constraints and settings are the same in both.
Each count equals the recorded one. The netlists hold 33,687 and 35,025 instances,
and the recorded figure leaves out the nine SRAM macros.

Cells by unit
-------------

``scripts/cells_by_unit.py`` sorts the cells of a netlist by the first level of their
names, counts flops, clock gates, buffers and inverters and other logic in each unit,
and puts two netlists side by side::

    python3 scripts/cells_by_unit.py build/count_units/r10/build/synth/phasmid_dtu.v \
      build/count_units/r11/build/synth/phasmid_dtu.v \
      --lef $TECH_LEF $CELL_LEF $MACRO_LEFS --labels 1.0 1.1 --masters u_item_gate

The LEF variables are those of the Makefile. Cells at the top level are logic that
synthesis moved up across unit borders. The nine macros are counted apart.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 21 21

   * - Unit
     - 1.0
     - 1.1
     - Change
     - Buffers and inverters
     - Other logic
   * - top level
     - 1,185
     - 1,310
     - +125
     - +235
     - −110
   * - ``u_emulator_bank``
     - 14,441
     - 14,771
     - +330
     - +350
     - −20
   * - ``u_busy_merge``
     - 8,129
     - 8,442
     - +313
     - +321
     - −8
   * - ``u_item_gate``
     - 5,276
     - 5,441
     - +165
     - +250
     - −85
   * - ``u_bunch_counters``
     - 1,618
     - 1,841
     - +223
     - +338
     - −115
   * - ``u_cause_counters``
     - 1,215
     - 1,222
     - +7
     - +38
     - −31
   * - ``u_window_rules``
     - 852
     - 945
     - +93
     - +126
     - −33
   * - ``u_register_bus``
     - 394
     - 445
     - +51
     - +68
     - −17
   * - ``u_crossing_timing``
     - 362
     - 386
     - +24
     - +23
     - +1
   * - ``u_apb_bridge``
     - 175
     - 182
     - +7
     - +6
     - +1
   * - ``u_decision``
     - 25
     - 25
     - 0
     - 0
     - 0
   * - synchronizers (three)
     - 6
     - 6
     - 0
     - 0
     - 0
   * - Total
     - 33,678
     - 35,016
     - +1,338
     - +1,755
     - −417

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - 1.0
     - 1.1
     - Change
   * - flops
     - 9,044
     - 9,044
     - 0
   * - clock gates
     - 309
     - 309
     - 0
   * - inverters
     - 2,706
     - 4,420
     - +1,714
   * - buffers
     - 448
     - 489
     - +41
   * - other logic
     - 21,171
     - 20,754
     - −417
   * - standard-cell area, LEF
     - 374,240 um²
     - 377,246 um²
     - +0.8%

Where the cells went
--------------------

The added cells are inverters, spread over every unit. Flops and clock gates are the
same in every unit, since the synthesis script keeps each register of the RTL. In
release 1.1, 705 inverters follow an inverter with no other load (85 in release 1.0),
and 902 drive a single logic pin (130). Where release 1.0 took OR and AND cells,
release 1.1 took NOR and NAND cells with an inverter behind them (in item_gate, or4_1
fell from 79 to 8, nor4_1 rose from 51 to 114 and inv_1 from 52 to 286). The cells are
small, so the standard-cell area rose by 0.8% only.

window_rules took 93 of the 1,338 cells. Of the units whose RTL did not change, only
decision and the three synchronizers kept their counts, and decision did so with other
cells. bunch_counters moved by 13.8% and register_bus by 12.9%.

Draws of the synthesis
----------------------

Synthesis repeats exactly. Each commit synthesized again in a second clone gave a
netlist equal byte for byte to the first. An added comment in window_rules left the
netlist equal byte for byte, and a renamed signal changed only that name. The count
depends on the order in which synthesis meets the gates, and because the units are
optimized across their borders as one design, a change of the RTL draws the cells of
every unit anew. Writing the OR terms of ``ring_phase`` in another order, with the
same function, gave 33,672 cells. Each commit was also synthesized with eight other
seeds, from a copy of the synthesis script in the build folder with only the seed set.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesis
     - Cells
     - Buffers and inverters
     - ``u_window_rules``
   * - release 1.0 RTL, 9 seeds (release 1.0 among them)
     - 33,379 to 34,135, mean 33,749
     - 2,923 to 3,402
     - 819 to 867
   * - release 1.1 RTL, 8 seeds other than the release's
     - 33,373 to 34,010, mean 33,683
     - 2,947 to 3,336
     - 821 to 868
   * - release 1.1 RTL, OR terms of ``ring_phase`` reordered
     - 33,672
     - 3,138
     - 841
   * - release 1.1 as released
     - 35,016
     - 4,909
     - 945

Release 1.1's netlist is 1,006 cells above any other draw of its RTL and 881 above any
draw of release 1.0's, so the rise is a draw of the synthesis, not a cost of the ring
phase. Across the seeds the ring phase changes neither the total nor window_rules by
more than the spread of one RTL (about 750 cells in all and 50 in window_rules).

The draw carries into layout. Each netlist was placed (``make place``) in its clone,
and the reordered one with the flow of release 1.1, so that the last two rows differ
in the draw alone.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Placed design
     - Standard cells
     - Setup slack, placed
   * - release 1.0
     - 50,244
     - +0.710 ns
   * - release 1.1 as released
     - 51,390
     - +1.034 ns
   * - release 1.1, OR terms reordered
     - 50,360
     - +1.152 ns

Placement removed part of the extra inverters inside the units, but repair added 829
buffers more at the top level, so the released draw still has 1,030 cells (2.0%) more
than the reordered one, with no better timing.

Metal revision
--------------

A metal revision that maps changed logic onto spares from a resynthesized netlist will
find every unit changed, because a change in one unit draws the others anew. In
busy_merge, whose RTL is the same in both releases, 2,789 of 8,129 cells keep both
name and master from release 1.0 to release 1.1, and 1,769 of those are flops and
clock gates. Take the change from the changed unit alone, or prove the unchanged units
equal to the base netlist first. A trial with every unit kept apart, so that nothing
is optimized across unit borders, gave 33,872 and 33,838 cells. There the units that
do not read window_rules came out with the same cells in both releases (emulator_bank
with 459 of its generated cell names numbered anew). item_gate (+6) and register_bus
(−2), which read its rule flags and its read data, moved slightly, as did the top
level (−4). The trial's estimated worst slack was −2.70 ns on both commits, against
−0.87 and −1.67 ns with the project's synthesis, and it was taken no further than
synthesis.

Not checked: routing, the clock tree and power of another draw. The paused-power record
("Paused power: causes, ring phase and root gates", section Changes weighed) could not
isolate why the clock tree grew two levels deeper with the new netlist, and this record
does not test whether the draw is the cause.
