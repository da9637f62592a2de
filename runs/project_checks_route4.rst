Project checks on route-4
=========================

``make project-checks CHECK_STAGE=final`` ran the project's own checks on the routed
netlist of route-4 (the layout that passed the whole sign-off), with the typical
corner's extracted parasitics, in 89 seconds.

.. code-block:: text

   PASS  99.5% of core flops are behind a clock gate, target at least 90%
   clock tree: included, 79 buffers and inverters from core_clk to the clock gates and ungated flops, 1189 below the gates
   window      from ns      to ns  sequential  combinational    clock  cells mW  macros mW
   load        92369.2   407812.3       7.582          4.115    8.136    19.833      6.120
   idle       500883.3   511400.6       0.511          0.930    1.285     2.726      0.146
   PASS  paused standard-cell power is 13.74% of full load, target at most 15%
   PASS  a 512-bit or longer pattern passed intact through all 16 chains (9042 flops)
   PASS  no control output unknown in 830 samples after both resets, 7 transfers completed
   PASS  die 3078.03 x 2052.02 um is 3:2 (1.5000), utilization 45.15%, target 45% at the start
   PASS  die 3078.03 x 2052.02 um is 3:2 (1.5000), utilization 49.42%

.. list-table::
   :header-rows: 1

   * - Paused power against full load
     - route-1 (40 emulators)
     - route-2 (40 emulators)
     - route-4 (34 emulators)
   * - ratio
     - 15.03%
     - 14.77%
     - 13.74%

The route-1 and route-2 figures were taken while their layouts were current, and the
layouts are not kept. Route-1 missed the target, so the figure was watched from then
on. The
ungated part of the clock tree, 79 buffers and inverters from ``core_clk`` to the 27
root clock gates and 49 always-clocked flops, takes 1.29 mW of the 2.73 mW paused
figure. The margin of 1.3 points is small, and the change order must be checked
against it. No change to the tree was made for it in this layout.
