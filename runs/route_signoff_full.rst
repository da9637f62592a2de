Whole sign-off of route-3 and route-4
=====================================

Route-3 was the first layout with 34 emulators and the frozen RTL, and the first to
go through the whole sign-off (``signoff run signoff/phasmid_dtu.toml --out
build/signoff_full``, 53 minutes). Every layout, timing, power and deck check
passed. Three checks failed on the configuration, not on the layout:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 62 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": apb_penable, apb_pprot[0], apb_pprot[1], apb_pprot[2]
   FAIL  crossings    1 of 2 items passed, 180 s
           fail unlisted/func: 122 crossings with no [[crossing]] entry: ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for phasmid_dtu: run once with --record, and commit it

The APB bridge takes a transfer on ``PSEL`` alone and ignores ``PPROT``, as the
interface document says, so those inputs are listed under ``[[allow]]`` with that
reason. Every crossing between the two clock domains is now listed with its scheme.

Route-4 is route-3 with fill cells left out of the netlist, the global route stage
stopping on overflow, and the placement paddings set in every stage session. Its
slack equals route-3's to the picosecond, and its cell area is 6 um2 larger. Its whole
sign-off (55 minutes) ended ``SIGNOFF PASS phasmid_dtu: 29 passed``, and its figures
were written to ``runs/signoff.csv`` with ``--record``. A clean checkout of the
committed project then ran ``make final`` from synthesis to GDS in 4 minutes 50
seconds and wrote the same final DEF, byte for byte. The steps that take the router's own
commands were later moved behind the tool layer's hooks, and the rebuilt final DEF
was again the same, byte for byte, so this sign-off stands for it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Route-4
   * - setup slack, worst corner and mode
     - 0
     - 1.996 ns
   * - hold slack, worst corner and mode
     - 0
     - 0.125 ns
   * - clock slew at register pins, tt_025C_1v80
     - 150 ps
     - 130 ps
   * - registers at ports from the mean clock arrival
     - 300 ps
     - 147 ps
   * - clock skew
     - not limited
     - 312 ps
   * - clock latency, ss_100C_1v60
     - not limited
     - 3.29 ns
   * - static IR drop
     - 3 %
     - 0.15 % (2.7 mV)
   * - power in the workload
     - not limited
     - 53.1 mW, of which 36.9 mW counted in the macros
   * - router markers, KLayout DRC markers
     - 0
     - 0 and 0
   * - LVS
     - clean
     - clean
   * - utilization of the core
     - not limited
     - 49.4 %

The drop is small because the grid is fed at both ends of every met5 strap and the
block draws 53 mW, and density rules were not checked (the deck's density step is
off). The SRAMs are black boxes in DRC and LVS, and every path through them rests on
their typical-only timing view, so their part of these figures is an estimate.
