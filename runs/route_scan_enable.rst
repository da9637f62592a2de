Clock tree: a buffer tree of its own for scan_en
================================================

Both modes hold ``scan_en`` and ``scan_mode`` by case analysis, so no repair of the
flow sees their nets as switching. The tree that placement's limit repair had left
behind ``scan_en`` (trial cts-a, 40 emulators) was a chain of inverter pairs built
net by net, measured with the case analysis lifted at ss_100C_1v60:

.. code-block:: text

   scan_en tree: 1066 buffers and inverters in 17 levels, worst slew 1.254 ns
   level 15: nets 26 bufinv 19 other 260 maxfanout 23 worst slew 0.88505 at u_bunch_counters.u_bunch_ram_6.u_clock_gate.u_cell/SCE

The clock tree stage now takes that tree down after timing repair, joins all 9,833
scan and test enables to the port's own buf_16 again, and builds a new tree by
limit repair with the case analysis of both test ports lifted. The same lifted
repair also runs after global route. Doing it before the clock tree (trial cts-b)
was undone by the tree builder, which moved the clock gates whose test enables the
new tree had just reached, and left 1.06 ns at one gate.

.. list-table::
   :header-rows: 1

   * - ss_100C_1v60, case analysis lifted
     - Repeaters
     - Levels
     - Worst slew
   * - left by placement
     - 1,066
     - 17
     - 1.25 ns
   * - rebuilt before the clock tree
     - 1,091
     - 9
     - 1.06 ns
   * - rebuilt after timing repair
     - 809
     - 9
     - 0.41 ns
   * - route-3, extracted
     - 769
     - 8
     - 0.44 ns

The tree stays under the SDC's 0.5 ns limit at ss_100C_1v60 and is 0.27 ns at
tt_025C_1v80. Sign-off's slew check reads these nets in spite of the case analysis
(route-1 failed it on a ``scan_mode`` net, see route_signoff_timing), and ``make
final`` also reports the tree in ``build/flow/reports/clock_*.txt``.
