Eco-3: the change order on route-6
==================================

Eco-3 is the kit-update change order taken again, by its script, on the new frozen
block (route-6). Its first trial failed sign-off's electrical check, and two changes
to the script closed it.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 444 s
           fail slew/func/ss_100C_1v60: 9 pins over; worst load_slew29842/A 0.5341 ns (at most 0.5)

Seven of the nine pins were loads on the ``scan_en`` tree. Both modes hold
``scan_en`` and ``scan_mode`` by case analysis, so the change order's repair never saw
that tree, while sign-off holds every one of its nets to the 0.5 ns limit, and the
heavier wires took the tree's worst slew at ss_100C_1v60 from 0.489 ns (route-6) to
0.532 ns. The other two were the ends of one net behind a ``dlygate4sd2_1``, the cell
that replaced a banned ``dlygate4sd1_1``: 0.514 ns by sign-off's extraction, which
gave the net 0.032 pF, where the flow's extraction gave 0.024 pF and 0.40 ns. The
flow never saw that net over the limit, so no margin on the repair reached it.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Trial
     - Pins over 0.5 ns at sign-off
     - Full-load power
   * - first trial, repair as in release 1.0
     - 9
     - 21.085 mW
   * - 10% slew margin
     - 9
     - not run
   * - test ports free, 10% margin
     - 2
     - not run
   * - test ports free, 25% or 30% margin
     - 2
     - not run
   * - test ports free, repair aimed at 0.35 ns (970 cells resized in one round)
     - not run
     - 21.544 mW
   * - test ports free, 10% margin, clkdlybuf4s25_2 for dlygate4sd1_1 (eco-3)
     - 0
     - 21.148 mW

The change order now repairs with the test ports free. The scan paths that this
exposes at the functional period meet hold in the shift mode already, and setup on
them is short. The banned delay cell becomes ``clkdlybuf4s25_2``, whose delay at
ss_100C_1v60 and 20 fF is within 0.03 ns of ``dlygate4sd1_1``'s and whose output edge
is about twice as fast (0.18 against 0.31 ns). ``dlygate4sd2_1``, the cell of release
1.0's change order, has the same slow edge as the banned one. The repair inserted 292
hold buffers (release 1.0's change order 154).

A partial sign-off of eco-3 (``--only electrical,slack``) passed with setup slack
+1.427 ns and hold slack +0.097 ns. The project checks gave 11.19% paused power
(2.366 mW against 21.148 mW), an SRAM read margin of 0.988 ns and no banned cell.

The flow's extraction and sign-off's disagree by a third on that short net. The
flow's extraction runs on the live database, sign-off's on a database read from the
final DEF. The cause was not found, and a net near the limit in the flow can still
fail at sign-off.
