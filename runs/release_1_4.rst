Release 1.4 sign-off
====================

Release 1.4 takes back the standard-cell power that release 1.3 added, with release
1.3's RTL, registers, ``ID`` (0x50445403), outline, pins and port budgets. Only the
layout flow changed: setup slack beyond the 0.6 ns margin goes back for area and
power, and hold is repaired only at the ends under the margin, also in the finish
stage's closing rounds. runs/power_recovery.rst measures release 1.3's power by cause
and gives the reasons for each change. This record holds the release run, the
figures against releases 1.3 and 1.2, the power split before and after, the change
order's hold buffers, the drop-in comparison with release 1.3, and what failed or was
not checked.

The release run
---------------

``make release`` cloned commit 4c5d039 into build/checkout, rebuilt the frozen block
and its change order from synthesis to GDS (build power-3 of the run table, byte for
byte: the frozen block's DEF equals the trial's), ran the project checks and built
both hand-off sets, signed both levels off side by side with sign-off's release bars,
and compared both view sets with release 1.3's, from 16:37 to 17:52 on 2026-12-21 (74
minutes). Release 1.3's views for the comparison were built by the comparison's own
rule in the release checkout, started by hand once the checkout was cloned, while
the layout ran. make ended with status 0:

.. code-block:: text

   sign-off checkout at 4c5d0397648f85a9f7d7806a523a935746f99d3c
   SIGNOFF PASS phasmid_dtu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS phasmid_dtu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   project checks on the final design passed
   project checks on the eco design passed

The record check compared 22 figures of each level with runs/signoff.csv and passed;
the file was written before the release commit by two ``--record`` runs on a clean
build of commit dc03b4a, whose build inputs equal the release commit's; the commits
between change tools/log_excerpts.rst, the power split's cell script and
runs/signoff.csv (Not checked, and open). Both hand-off sets read back with 0 of
745 named objects unmatched, and their views match the netlist. The sign-off bench's
twelve runs took 32.9 s (frozen) and 37.2 s (change order) together, under the 40 s
that sign-off asks for.

Figures
-------

Sign-off's figures (setup at ss_100C_1v60, hold at ff_n40C_1v95, both modes) and the
project checks' figures on the routed designs of the release run:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4, frozen / change order
     - Release 1.3
     - Release 1.2
   * - setup slack at ss
     - +0.920 / +0.879 ns
     - +1.366 / +1.189 ns
     - +1.864 / +1.645 ns
   * - hold slack at ff
     - +0.050 / +0.111 ns
     - +0.028 / +0.090 ns
     - +0.101 / +0.081 ns
   * - static IR drop
     - 2.77 / 2.80 mV
     - 2.78 / 2.81 mV
     - 2.77 / 2.80 mV
   * - DRC markers, LVS
     - 0, clean / 0, clean
     - 0, clean / 0, clean
     - 0, clean / 0, clean
   * - cell area (sign-off's placement check)
     - 624,888 / 626,397 um²
     - 626,062 / 627,308 um²
     - not recorded here
   * - wire length
     - 4.124 / 4.125 m
     - 4.100 / 4.100 m
     - not recorded here
   * - power with the macros (sign-off's own workload)
     - 53.71 / 54.17 mW
     - 53.91 / 54.37 mW
     - not recorded here
   * - lines, branches covered
     - 99.79%, 99.22%
     - 99.79%, 99.22%
     - 100%, 99.7%
   * - mutants caught (all, control)
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - paused power (project check)
     - 11.51% / 11.54%
     - 12.00% / 12.05%
     - 11.17% / 11.21%
   * - full load (project check)
     - 20.924 / 21.484 mW
     - 21.163 / 21.731 mW
     - 20.608 / 21.114 mW
   * - core flops behind gates (project check)
     - 99.45% / 99.45%
     - 99.45% / 99.45%
     - 99.4% / 99.4%
   * - SRAM read margin at ss (project check)
     - 0.883 / 0.809 ns
     - 1.552 / 1.443 ns
     - 1.126 / 1.108 ns
   * - scan shift, unknown outputs after reset (project checks)
     - 16 chains, 9,477 flops / 0 of 830 samples, on both
     - the same
     - the same
   * - banned cells in the change order (project check)
     - none (47 replaced, 5 delay cells swapped)
     - none (47 replaced, 5 swapped)
     - none (80 replaced)


The setup slack of both levels fell by about 0.45 ns, since the repairs now give the
slack beyond the 0.6 ns margin back for power. Both keep the specification's 0.6 ns on
full-cycle paths. The SRAM read margin at ss fell from 1.552 to 0.883 ns (frozen)
and from 1.443 to 0.809 ns (change order) for the same reason, and stays positive.

Power
-----

Full-load and paused standard-cell power from the paused-power check, at tt on
sign-off's extraction, as in release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - full load, frozen (target at most 21.020 mW)
     - 20.608 mW
     - 21.163 mW (+2.7%)
     - 20.924 mW (+1.5%)
   * - paused, frozen (target under 12.0%)
     - 11.17%
     - 12.002%
     - 11.508%
   * - full load, change order (target at most 21.536 mW)
     - 21.114 mW
     - 21.731 mW (+2.9%)
     - 21.484 mW (+1.8%)
   * - paused, change order (target under 12.0%)
     - 11.21%
     - 12.05%
     - 11.543%

The split of the frozen block before (release 1.3) and after (release 1.4), for the
rows that moved by 0.02 mW or more (full load / paused, mW; ``make paused-power-split
CHECK_STAGE=final``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Release 1.3
     - Release 1.4
     - Change
   * - core_clk trunk to the root gates and ungated flops
     - 1.242 / 1.242
     - 1.138 / 1.138
     - -0.104 / -0.104
   * - repeaters of the item gate
     - 0.418 / 0.071
     - 0.372 / 0.061
     - -0.047 / -0.009
   * - repeaters of the window rules
     - 0.695 / 0.000
     - 0.649 / 0.000
     - -0.046 / +0.000
   * - logic of the bunch counters
     - 0.317 / 0.000
     - 0.298 / 0.000
     - -0.019 / +0.000
   * - repeaters of crossing timing
     - 0.192 / 0.187
     - 0.180 / 0.175
     - -0.013 / -0.012
   * - logic of the emulator bank
     - 0.448 / 0.043
     - 0.436 / 0.043
     - -0.012 / -0.000
   * - logic of the top level
     - 0.056 / 0.008
     - 0.067 / 0.010
     - +0.012 / +0.002
   * - core_clk tree below the gates
     - 7.770 / 0.163
     - 7.784 / 0.166
     - +0.014 / +0.003
   * - repeaters of the top level
     - 0.198 / 0.039
     - 0.215 / 0.040
     - +0.018 / +0.001
   * - the other groups
     - 9.826 / 0.787
     - 9.785 / 0.776
     - -0.042 / -0.012
   * - all standard cells
     - 21.163 / 2.540
     - 20.924 / 2.408
     - -0.239 / -0.132


Of the 0.239 mW that full load lost, 0.13 mW is in repeaters and logic, which the
spare setup slack bought back. The other 0.10 mW is the trunk, which the tree builder
built with 93 cells and shorter nets on the new placement. That part is not a
designed change and could move either way on another placement, and the trunk stays
0.10 mW above release 1.2's, which keeps paused power 0.34 points over release 1.2's.

The change order's hold buffers
-------------------------------

The change order's hold repairs, from its log in the release run (tools/log_excerpts.rst
keeps the lines):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Repair
     - Release 1.4
     - Release 1.3
   * - routed repair, router's extraction, test ports free
     - 101 ends under 0.11 ns, 102 buffers
     - no end under 0.05 ns, 453 padded, 381 buffers
   * - closing round 1, sign-off's extraction
     - 108 ends under 0.11 ns, 47 buffers, 40 cells resized
     - 1 end under 0.05 ns, 244 buffers, 30 resized
   * - closing round 2
     - 1 end under 0.11 ns, 2 buffers
     - limits only
   * - closing round 3
     - no end under the margin, no repair
     - limits only

The closing rounds added 49 hold buffers, each at an end that missed the margin when
the round began. The 108 ends of the first round were 36 busy-merge input registers
(``busy_in``, behind the busy_lines ports), 60 item-gate input registers (``beat_zero``
and ``beat_one``, behind item_data), seven APB request registers and five others, the
worst at 0.059 ns (``busy_in[29]``). The second round's end was the scan input of
``u_item_gate.beat_zero[194]``, at 0.110 ns. The margin is 0.11 ns, where release 1.2's
closing round repaired at 0.05 ns and needed 7, because release 1.4 must not sign off
under release 1.3's +0.090 ns, and the ends that the margin catches are input port
registers whose budget follows the mean clock arrival (below). The routed repair's
102 buffers sit on scan paths, which the repair sees with the test ports free.


Worst hold and the busy merge's port registers
----------------------------------------------

The frozen block's worst hold is +0.050 ns at ff, shared by two input port paths:
``item_data[36]`` into ``u_item_gate.beat_one[36]``, which sign-off names, and
``busy_lines[29]`` into ``u_busy_merge.busy_in[29]``, which it names at ss and tt. The
change order's worst is +0.111 ns. Each port's ``-min 0`` input delay counts from the
mean clock arrival at the registers (1.318 ns at ff), and both registers get their
clock later than that. The busy merge's input registers stand at the north edge
beside the busy_lines pins, behind the busy merge's sample gate, at the end of the
trunk's longest branch: 13 cells and about 1.5 mm from ``core_clk``'s pin in the
south channel. The tree builder balances the registers within its 0.15 ns bound, and
these come out at its late end, 1.425 ns, 0.106 ns after the mean. The item gate's
beat registers, 512 of them spread over the west half, arrive at 1.486 ns. What is
left of hold is the port path's own delay (0.153 ns into ``busy_in[29]``) less that
lateness and the 0.05 ns uncertainty, plus the flop's negative hold time, so these
registers lead every list of ends under a hold margin. Release 1.3's frozen block
repaired no hold in its finish stage and signed off with ``busy_lines[32]`` at +0.028
ns; release 1.4's finish stage repairs the ends under 0.05 ns.

Drop-in comparison with release 1.3
-----------------------------------

``make compare-release-1-3`` passed for both sets against release 1.3's views, built
from commit 844fe01: outline, 743 pins, supply pins and 1,474 port budgets in each mode
are equal, and the abstract's obstructions are equal. The antenna figures of 708 pins
changed; they are listed for the chip's antenna check and not compared. The mean
clock arrivals moved as follows (ns), and the integration notes list the new ones:

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Clock
     - Corner
     - Frozen block, 1.3 to 1.4
     - Change order, 1.3 to 1.4
   * - ``core_clk``
     - slow
     - 3.704 to 3.616 (-0.088)
     - 3.823 to 3.728 (-0.095)
   * - ``core_clk``
     - typical
     - 1.998 to 1.948 (-0.050)
     - 2.061 to 2.008 (-0.053)
   * - ``core_clk``
     - fast
     - 1.319 to 1.274 (-0.045)
     - 1.358 to 1.310 (-0.048)
   * - ``apb_pclk``
     - slow
     - 0.898 to 0.726 (-0.172)
     - 0.911 to 0.738 (-0.173)
   * - ``apb_pclk``
     - typical
     - 0.485 to 0.391 (-0.094)
     - 0.492 to 0.397 (-0.095)
   * - ``apb_pclk``
     - fast
     - 0.326 to 0.263 (-0.063)
     - 0.330 to 0.267 (-0.063)

The self-test
-------------

Release 1.4's RTL and testbench are release 1.3's, so the self-test's time and the
faults that it catches are too. ``make test-mbist`` on the release's tree ran its
three runs with 14 injected faults, each named with its macro, row, element and
background as before, and gave 30,729 to 30,734 core cycles from PSEL to PSEL with a
history macro in the mask and 13,320 to 13,321 with bunch macros alone, as in release
1.3; the RTL's own count is 30,728 cycles from the edge that takes ``START``. CI
runs the same target as part of ``make ci``, and its run from a clean clone of the
release commit passed in 839 s with the same figures.

Not checked, and open
---------------------

* The change order's full-load power is 21.484 mW, 0.052 mW under its bound of
  21.536 mW, and 0.10 mW of the release's saving is a trunk that the tree builder
  made on the new placement, not a designed change. A later change of the placement
  can take the figure over the bound again.
* The trunk probe of runs/power_recovery.rst ran on release 1.3's tree alone and was
  not built, and no trunk of the project's own was tried. The clock structure, the
  wrapper regions and the collar RTL are release 1.3's, so no fresh review was held.
* The SRAM read margin at ss fell to 0.883 and 0.809 ns with the setup slack given
  back. It is the project's check, and it passed.
* runs/signoff.csv was written by two ``--record`` runs side by side in two copies of
  one clean checkout, each writing its own level's rows, not by ``make signoff
  SIGNOFF_RECORD=--record``, which runs them one after the other. Both ended with
  SIGNOFF PASS without the release bars.
* The power of a running self-test, the chip's fill and density, and dynamic drop
  were not measured, as in release 1.3.
* The functional input of the collar muxes and the SRAM pin drivers behind them are
  tested neither by scan nor by the self-test.
* Mutation survivors 0, 13, 14 and 20 (all modules) and 98, 102 and 109 (control)
  stand, the same mutants as release 1.3's; its 97 is this draw's 98.
