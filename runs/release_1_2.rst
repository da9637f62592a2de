Release 1.2 sign-off
====================

``make release`` cloned commit 868c0a0 into build/checkout, rebuilt the frozen block,
its change order and the metal revision from synthesis to GDS (the spares-7 build of
runs/spares_metal.rst, with sign-off's extraction in the flow), signed off each with
``signoff run --release`` (the three side by side, five cores each), ran the project
checks on each routed design, built the three sets of hand-off views in the same
checkout, and compared them with release 1.1's views built from commit 34c0d88. It
did not record, so sign-off's record check compared each with runs/signoff.csv, which
the partial record runs of the same build had written (runs/README.rst). The whole run
took 113 minutes (22:52 to 00:45, with layout stages on eight threads), and make
ended with status 2, because the change order's sign-off did not finish: with the
three sign-offs side by side the kernel killed its routing check for memory
(``openroad exited with -9``, and the system log names the killed process). The
frozen block and the metal revision signed off. The change order's sign-off was then
run again alone in the same checkout, from the same build, with the same command and
release bars, and the drop-in comparison, which make had not reached, was run by hand
there with ``make compare-release-1-1``.

Release 1.1's views were built by the same make target that ``compare-release-1-1``
runs, in the checkout's build/release_1_1, but started by hand while the three
sign-offs ran, so that make found them built when it reached the comparison. They come
from a clean clone of 34c0d88 as the target's own rule makes them.

.. code-block:: text

   sign-off checkout at 868c0a0
   SIGNOFF PASS phasmid_dtu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS phasmid_dtu_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   ERROR routing (phasmid_dtu_eco): openroad exited with -9, killed for memory; make ended with status 2
   PASS  outline, pins, supply pins and port budgets of build/handoff equal those of build/release_1_1/build/handoff
   PASS  outline, pins, supply pins and port budgets of build/handoff_eco equal those of build/release_1_1/build/handoff_eco
   PASS  outline, pins, supply pins and port budgets of build/handoff_metal equal those of build/release_1_1/build/handoff_eco

The change order's sign-off, run again alone (``signoff run signoff/phasmid_dtu_eco.toml
-j 5 --release`` in build/checkout, 00:10 to 01:30, 80 minutes), passed::

   SIGNOFF PASS phasmid_dtu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Its DRC found 0 markers, LVS was clean, its mutants caught 27 of 30 and 17 of 20, and
its record check passed (22 of 22).

The whole run again, with two sign-offs at a time
-------------------------------------------------

After the release commit, ``make signoff`` was changed to run at most two sign-offs
at a time, seven cores each, so that the three levels no longer outgrow the machine's
47 GB. ``make release`` was then run once, from a clean checkout of commit ff3e3bd
(the release commit with that schedule, and documents and run records after it), with
nothing done by hand. It ran from 01:54 to 04:52 (178 minutes), while the machine also
carried other work of up to eight threads beside it: the layout of all three levels
took 21 minutes, the sign-offs of the frozen block and the change order ran side by
side from 02:15 to 03:32 (76 and 77 minutes), the metal revision's from 03:32 to
04:45 (73 minutes), and make built release 1.1's views itself and compared them. make
ended with status 0:

.. code-block:: text

   sign-off checkout at ff3e3bd084ac8ca0bcd6ae7fd3bc1f81eafe5159
   SIGNOFF PASS phasmid_dtu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS phasmid_dtu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS phasmid_dtu_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  outline, pins, supply pins and port budgets of build/handoff equal those of build/release_1_1/build/handoff
   PASS  outline, pins, supply pins and port budgets of build/handoff_eco equal those of build/release_1_1/build/handoff_eco
   PASS  outline, pins, supply pins and port budgets of build/handoff_metal equal those of build/release_1_1/build/handoff_eco

The project checks passed on all three routed designs, with the figures of the first
run: paused power 11.17%, 11.21% and 11.24%, SRAM read margin 1.126, 1.108 and
1.108 ns, 99.4% of core flops gated, 16 chains intact, no unknown control output, and
no banned cell in the change order or the metal revision. All three hand-off sets read
back with 0 of 745 objects unmatched. The record check passed on each (22 of 22), and
the core_clk mean arrivals at ss moved by −0.093, −0.097 and −0.096 ns from release
1.1's, as before. Every sign-off figure equals the first run's, since the layouts are
rebuilt exactly at a fixed thread count. Release 1.2 therefore stands on this one
passing run.

Figures
-------

The project checks' power figures of this release are on sign-off's extraction (the
flow's SPEF files are now sign-off's), while release 1.1's were on the router's, whose
capacitance is 7% higher in total. On the router's extraction the same layouts gave
20.754 mW and 21.276 mW at full load (+0.83% and +0.61% over release 1.1), and on
sign-off's 20.608 mW and 21.114 mW (+0.12% and -0.16%). Both meet the 1% bound.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Frozen block
     - Change order
     - Metal revision
     - Release 1.1, frozen / change order
   * - setup slack, ss_100C_1v60
     - 1.864 ns
     - 1.645 ns
     - 1.632 ns
     - 1.694 / 1.427 ns
   * - hold slack, ff_n40C_1v95
     - 0.101 ns
     - 0.081 ns
     - 0.081 ns
     - 0.095 / 0.097 ns
   * - static IR drop
     - 2.77 mV (0.154%)
     - 2.80 mV (0.155%)
     - 2.80 mV (0.155%)
     - 2.76 / 2.79 mV
   * - synthesized cells
     - 35,016
     - 35,016
     - 33,806
     - 35,016
   * - cell area, routed
     - 583,520 um²
     - 584,730 um²
     - 584,730 um²
     - 578,117 / 580,744 um²
   * - decoupling cells
     - 249,061
     - 248,988
     - 248,988
     - 250,033 / 249,832
   * - banned cells replaced, delay cells swapped
     - not required
     - 80, 4
     - as the change order
     - 75, 5
   * - hold buffers of the change order, and its closing round
     - not required
     - 107, then 7 cells added or resized
     - none added
     - 292
   * - paused power (project check)
     - 11.17%
     - 11.21%
     - 11.24%
     - 11.14% / 11.19%
   * - full-load power (project check)
     - 20.608 mW
     - 21.114 mW
     - 21.123 mW
     - 20.584 / 21.148 mW
   * - SRAM read margin (project check)
     - 1.126 ns
     - 1.108 ns
     - 1.108 ns
     - 1.588 / 0.988 ns
   * - gated core flops (project check)
     - 99.4%
     - 99.4%
     - 99.4%
     - 99.4% / 99.4%
   * - scan shift (project check)
     - 16 chains, 9,044 flops, 69 spare flops off the chains
     - the same
     - the same, 1 spare flop in use
     - 16 chains, 9,044 flops
   * - coverage, lines and branches
     - 100%, 99.7%
     - same RTL
     - 100%, 99.7% (747 lines)
     - 100%, 99.7%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - same RTL
     - 27 of 30, 17 of 20, the same six survivors
     - 27 of 30, 17 of 20

The record check passed on each (22 of 22 items) against the partial record runs of the
same build. The lock check has nothing to compare in a clone under build/; ``signoff
lock`` passed in the working tree of the release commit (7 of 7 locked files equal,
the testbench among them).

Cells by unit
-------------

The synthesized netlist of the frozen block and the change order is release 1.1's
(35,016 cells), and the metal revision's is a new draw of the patched RTL (33,806
cells). Release 1.0's 33,678 and release 1.1's 35,016 differ by a draw of synthesis,
not by the ring phase: eight other seeds of each release's RTL give 33,373 to 34,135
cells, and reordering two terms of the ring phase gives 33,672
(runs/synthesis_by_unit.rst, ``scripts/cells_by_unit.py``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Unit
     - Release 1.0
     - Release 1.1
     - Change
   * - top level
     - 1,185
     - 1,310
     - +125
   * - ``u_emulator_bank``
     - 14,441
     - 14,771
     - +330
   * - ``u_busy_merge``
     - 8,129
     - 8,442
     - +313
   * - ``u_item_gate``
     - 5,276
     - 5,441
     - +165
   * - ``u_bunch_counters``
     - 1,618
     - 1,841
     - +223
   * - ``u_cause_counters``
     - 1,215
     - 1,222
     - +7
   * - ``u_window_rules``
     - 852
     - 945
     - +93
   * - ``u_register_bus``
     - 394
     - 445
     - +51
   * - ``u_crossing_timing``
     - 362
     - 386
     - +24
   * - ``u_apb_bridge``
     - 175
     - 182
     - +7
   * - ``u_decision`` and the three synchronizers
     - 31
     - 31
     - 0
   * - total
     - 33,678
     - 35,016
     - +1,338

Inverters rose by 1,714 and other logic fell by 417: synthesis drew NOR and NAND with
an inverter where release 1.0 had OR and AND. Every unit but the decision unit moved,
though only window_rules changed. The metal revision is therefore mapped by hand onto
the change order's netlist, and not copied from a resynthesis.

Drop-in comparison
------------------

``make compare-release-1-1`` in the release checkout compared each set with release
1.1's views, built there from a clean clone of 34c0d88: the frozen block with its
frozen block, and the change order and the metal revision with its change order.

.. code-block:: text

   PASS  outline, pins, supply pins and port budgets of build/handoff equal those of build/release_1_1/build/handoff
   PASS  outline, pins, supply pins and port budgets of build/handoff_eco equal those of build/release_1_1/build/handoff_eco
   PASS  outline, pins, supply pins and port budgets of build/handoff_metal equal those of build/release_1_1/build/handoff_eco

Each had 743 pins before and after, equal obstructions and 1,474 port budgets in each
mode, none changed. The mean arrival of ``core_clk`` at the slow corner moved by
-0.093 ns (frozen block), -0.097 ns (change order) and -0.096 ns (metal revision), and
by less than 0.03 ns elsewhere, as the integration notes list. The antenna figures of
540 pins changed with the routing; the comparison lists them for the chip's antenna
check and does not compare them. All three hand-off sets were read back in the run:
each SDC matched all 745 objects on its hand-off netlist, and the abstract and the
three timing models matched the netlist's ports.

What failed or was not checked
------------------------------

* The change order's sign-off in the release run itself (killed for memory, above);
  it passed when run again alone. ``make signoff`` now runs two sign-offs at a time,
  and that schedule has not been run as a whole ``make release``.
* Density was not checked by the DRC deck, and the SRAMs are black boxes to DRC and
  LVS, as in every release.
* The decoupling capacitance was not simulated again for the new cell counts.
* The metal revision's used spare flop is on no scan chain.
* CI passed at commit 868c0a0 in 15 minutes 33 seconds from a fresh clone with an empty
  ``HOME``, on a machine that also ran this release; it now includes the metal
  revision's bench.
