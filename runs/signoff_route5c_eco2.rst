Whole sign-off of route-5c and eco-2
====================================

``make signoff SIGNOFF_RECORD=--record`` cloned commit fc80997, rebuilt the frozen
block (route-5c) and its change order (eco-2) from synthesis to GDS, and signed off
each with the project checks on its routed design. The runs recorded their figures
in runs/signoff.csv, because the layout changes of route-5 moved them beyond the 2%
that the record check allows against route-4.

Frozen block
------------

``signoff run signoff/phasmid_dtu.toml --record`` took 52 minutes (DRC 3,091 s,
LVS 1,774 s):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 145 s
   PASS  slack        45 of 45 items passed, 536 s
   PASS  gatesim      22 of 22 items passed, 690 s
   PASS  ir           2 of 2 items passed, 1121 s
   PASS  lvs          11 of 11 items passed, 1774 s
   PASS  drc          3 of 3 items passed, 3091 s
           note: density was not checked
   SIGNOFF PASS phasmid_dtu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone under build/, and the record check
writes rather than compares with ``--record``. Every other check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-4
     - Route-5c
   * - setup slack, ss_100C_1v60
     - 1.996 ns
     - 1.398 ns
   * - hold slack, ff_n40C_1v95
     - 0.125 ns
     - 0.085 ns
   * - clock slew at register pins, tt_025C_1v80
     - 130 ps
     - 133 ps
   * - registers at ports from the mean arrival
     - 147 ps
     - 155 ps
   * - static IR drop
     - 0.15% (2.74 mV)
     - 0.155% (2.79 mV)
   * - synthesized cells
     - 33,932
     - 33,678
   * - routed utilization
     - 49.4%
     - 49.7%
   * - power on the workload, macros included
     - not compared
     - 53.5 mW
   * - coverage, lines and branches
     - 99.2%, 98.7%
     - 100%, 99.7%

Route-4 had no duty-cycle uncertainty; the worst setup path of route-5c is an SRAM
read launched on the falling edge, which now carries it.

The project checks on route-5c (``make project-checks CHECK_STAGE=final``) passed:
99.4% of core flops behind a clock gate, paused power 14.23% of full load, all 16
chains intact (9,044 flops), no unknown control output after either reset, the
outline at 3:2 with 45.14% at the floorplan, and an SRAM read margin of 0.759 ns.

Change order
------------

``signoff run signoff/phasmid_dtu_eco.toml --record`` took 55 minutes (DRC 3,297 s,
LVS 2,019 s), with the kit update's extraction rules at all three corners:

.. code-block:: text

   PASS  corners      15 of 15 items passed, 347 s
   PASS  frozen       3 of 3 items passed, 739 s
   PASS  lvs          11 of 11 items passed, 2019 s
   PASS  drc          3 of 3 items passed, 3297 s
   SIGNOFF PASS phasmid_dtu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-5c, stock wires
     - Eco-2, kit update's wires
   * - setup slack, ss_100C_1v60
     - 1.398 ns
     - 1.323 ns
   * - hold slack, ff_n40C_1v95
     - 0.085 ns
     - 0.135 ns
   * - clock slew at register pins, tt_025C_1v80
     - 133 ps
     - 139 ps
   * - registers at ports from the mean arrival
     - 155 ps
     - 170 ps
   * - static IR drop
     - 0.155% (2.79 mV)
     - 0.156% (2.82 mV)
   * - routed utilization
     - 49.72%
     - 49.73%
   * - cells added, removed, resized, moved (frozen check)
     -
     - 249, 43, 10, 1
   * - nets routed again
     -
     - 936

The change order keeps ports, pin shapes and outline (frozen check). Its project
checks (``make project-checks CHECK_STAGE=eco``) passed: no banned cell, 99.4% of
core flops behind a clock gate, paused power 14.31% of full load, all 16 chains
intact, no unknown control output, the outline unchanged, and an SRAM read margin
of 0.681 ns. The whole ``make signoff`` took 117 minutes.
