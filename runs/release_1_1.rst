Release 1.1 sign-off
====================

``make release`` cloned commit 34c0d88 into build/checkout, rebuilt the frozen block
(route-6) and its change order (eco-3) from synthesis to GDS, signed off each with
``signoff run --release`` (the two side by side), ran the project checks on each
routed design, built both sets of hand-off views in the same checkout, and then built
release 1.0's views from commit 0595f9f and compared both sets with them. It did not
record, so sign-off's record check compared both with runs/signoff.csv. The whole run
took 69 minutes (17:39 to 18:48 on one machine, with layout stages on eight
threads), and make ended with status 0.

.. code-block:: text

   sign-off checkout at 34c0d8859e0f043bde6b7d7336fa2eaa22e04bc7
   project checks on the final design passed
   project checks on the eco design passed
   hand-off ports: all views match the netlist (both sets)
   SIGNOFF PASS phasmid_dtu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS phasmid_dtu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Sign-off's record check passed on both (22 of 22 items). The lock check has no locked
limits to compare in a clone under build/. On the
working tree of the release commit ``signoff lock`` passed (7 of 7 locked files equal,
the testbench among them), and the partial sign-offs that recorded runs/signoff.csv
from the same layouts passed their lock checks (3 of 3 and 2 of 2). No ``--release``
run of the working build was made for this release.

Figures
-------

Every figure equals that of the working build's runs of route-6 and eco-3, since the
flow repeats exactly at its fixed thread counts.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1, frozen
     - Release 1.1, change order
     - Release 1.0, frozen / change order
   * - setup slack, ss_100C_1v60
     - 1.694 ns
     - 1.427 ns
     - 1.398 / 1.323 ns
   * - hold slack, ff_n40C_1v95
     - 0.095 ns
     - 0.097 ns
     - 0.085 / 0.135 ns
   * - static IR drop
     - 2.76 mV (0.154%)
     - 2.79 mV (0.155%)
     - 2.79 / 2.82 mV
   * - clock slew at register pins, tt
     - 125 ps
     - 131 ps
     - 133 / 139 ps
   * - registers at ports from the mean arrival
     - 144 ps
     - 172 ps
     - 155 / 170 ps
   * - die area (goal at most 6,316,200 um²)
     - 6,316,179 um²
     - 6,316,179 um²
     - 6,316,179 um²
   * - synthesized cells
     - 35,016
     - 35,016
     - 33,678
   * - DRC, LVS
     - 0 markers (236 rules), LVS clean
     - 0 markers (236 rules), LVS clean
     - clean / clean
   * - paused power (project check)
     - 11.14%
     - 11.19%
     - 14.23% / 14.31%
   * - full-load power (project check)
     - 20.584 mW
     - 21.148 mW
     - 20.198 / 20.703 mW
   * - SRAM read margin (project check)
     - 1.588 ns
     - 0.988 ns
     - 0.759 / 0.681 ns
   * - decoupling cells
     - 250,033, 9.85 nF
     - 249,832, 9.84 nF
     - none

Drop-in
-------

``make compare-release-1-0`` in the release checkout compared both view sets with
release 1.0's, built from its commit in the same run:

.. code-block:: text

   abstract: 743 pins before, 743 now
   antenna figures changed on 548 pins (listed for the chip's antenna check, not compared)
   obstructions equal
   func port budgets: 1474 before, 1474 now, 0 changed or gone, 0 new
   shift port budgets: 1474 before, 1474 now, 0 changed or gone, 0 new
   corner   clock      mean arrival before      now  moved ns
   slow     apb_pclk                 0.824    0.750    -0.074
   slow     core_clk                 3.133    3.208    +0.075
   typical  apb_pclk                 0.445    0.402    -0.043
   typical  core_clk                 1.699    1.707    +0.008
   fast     apb_pclk                 0.300    0.270    -0.030
   fast     core_clk                 1.123    1.118    -0.005
   PASS  outline, pins, supply pins and port budgets of build/handoff equal those of build/release_1_0/build/handoff
   (change order set)
   slow     apb_pclk                 0.843    0.760    -0.083
   slow     core_clk                 3.209    3.303    +0.094
   typical  apb_pclk                 0.455    0.407    -0.048
   typical  core_clk                 1.739    1.755    +0.016
   fast     apb_pclk                 0.306    0.273    -0.033
   fast     core_clk                 1.147    1.147    +0.000
   PASS  outline, pins, supply pins and port budgets of build/handoff_eco equal those of build/release_1_0/build/handoff_eco

The script was seen to fail on a copy of the frozen set with ``core_clk``'s pin moved
by 1.84 um (``differs: pin core_clk: shapes ...``, status 1).

What failed or was not checked
------------------------------

* Full-load power is 1.9% (frozen) and 2.2% (change order) above release 1.0's,
  against this release's target of 1%. The causes are in the paused-power and eco-3
  records.
* Density rules were not run (the configuration does not ask for them), and no
  dynamic drop was analysed.
* Mutation survivor 97 is caught only by ``make bench-dead``, outside the mutation
  check, as in release 1.0.
* The flow's extraction and sign-off's disagree by up to a third on short nets (eco-3
  record); the signed-off figures are sign-off's.
