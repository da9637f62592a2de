Release 1.3 sign-off
====================

Release 1.3 is a new base revision. Its RTL takes in ``CTRL.PREVENT_HIGH`` from
release 1.2's metal revision and adds a memory built-in self-test of the nine SRAMs,
run over APB (specification and interface, sections Memory self-test), with ``ID``
0x50445403. Its two levels are the frozen block on the stock kit and the change order
on the updated kit. This record holds the two release runs (the first failed
sign-off's electrical check on slew; the flow was changed, and the second run is the
release), the figures against release 1.2's, the three power attempts, the
self-test's paths, cells and time, the drop-in comparison with release 1.2, and the
testbench's changes against release 1.2.

The first release run
---------------------

``make release`` cloned commit 3ae9050 into build/checkout, rebuilt the frozen block
and its change order from synthesis to GDS (the mbist-5 build of the run table), ran
the project checks and built both hand-off sets, and signed both levels off side by
side with sign-off's release bars, from 06:05 to 07:50 (105 minutes). Release 1.2's
views for the comparison were built by the comparison's own rule in the release
checkout, started by hand while the layout ran. make ended with status 2, because
neither level signed off:

.. code-block:: text

   sign-off checkout at 3ae90500
   SIGNOFF FAIL phasmid_dtu (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL phasmid_dtu_eco (not signed off): 29 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults

Every other check passed on both, DRC (0 markers) and LVS among them, and the
record check compared the figures with runs/signoff.csv (22 of 22). The project checks
passed on both routed designs, and both hand-off sets read back with 0 of 745 objects
unmatched. Since make stopped before the drop-in comparison, ``make -C build/checkout
compare-release-1-2`` was run by hand in the same checkout, and passed (Drop-in
comparison, below). The first start of the release, from commit f3113c6, was stopped
after its layout, because its comparison would have built release 1.2 with this
release's list of RTL files (fixed in 3ae9050).

The electrical check failed on slew at ss_100C_1v60 (limit 0.5 ns), on 14 pins of
the frozen block and 11 of the change order, and at tt on 2 and 4. The same pins fail
in both modes:

.. code-block:: text

   frozen block, func, ss_100C_1v60
   load_slew31284/A                        0.500000    1.124140   -0.624140 (VIOLATED)
   rebuffer28267/Y                         0.500000    1.105680   -0.605680 (VIOLATED)
   u_window_rules.g_rule[3].u_config_gate.u_cell/CLK    0.500000    0.835159   -0.335159 (VIOLATED)
   ANTENNA_76/DIODE                        0.500000    0.833975   -0.333975 (VIOLATED)
   clkbuf_leaf_2_u_window_rules__0019_/X    0.500000    0.827127   -0.327127 (VIOLATED)
   clkbuf_9_7__f_core_clk/A                0.500000    0.577768   -0.077768 (VIOLATED)

   change order, func, ss_100C_1v60
   u_window_rules.g_rule[3].u_config_gate.u_cell/CLK    0.500000    0.924783   -0.424783 (VIOLATED)
   clkbuf_9_7__f_core_clk/A                0.500000    0.602959   -0.102959 (VIOLATED)

Three nets are at fault: a repair buffer's net into a slew buffer (frozen block
only), the leaf of the window rules' access clock that reaches the configuration gates
of rules 2 and 3 with an antenna diode on it, and four nodes of the core clock tree.
The flow's own limit reports of the finish stage, on the same extraction, list the
clock nets too; the flow does not stop on them, and no candidate of this release was
signed off whole before the release run, so they were found there. Release 1.2's
layout had no such net. The fix is a closing round in the finish stage, as the change
order has: repair the data nets' slew on sign-off's extraction and size up the
drivers of clock nets over the limit, route the touched nets again, and stop the
stage on any slew left. One such round was tried after the release run, on the same
build and not committed. It extracted the routed wires with sign-off's extractor,
ran repair_design with 10% of each limit in hand, sized up the clock buffers that
drive a net over the limit, and routed again. The window rules' leaf went from
clkbuf_4 to clkbuf_8, but the pins over the limit went from 10 to 7 to 9 in three
rounds: the slew buffers that repair_design put in reached the limit again once
routed, and the core clock tree's nodes, driven by clkbuf_16 already, stayed over.
It was stopped, and that run did not sign off release 1.3.

Closing the slew misses
-----------------------

Reading the failing nets on the first run's build gave two causes, neither of which
a repair of data nets on the router's extraction can see:

* rebuffer28267 (inv_2) drives 1,044 um of wire, 717 um of it on met1, into a slew
  buffer on scan_mode's net to the history macros' test muxes. Both modes hold
  scan_mode by case analysis, so the flow's timer gave that net no slew at all (0.000
  ns on the same SPEF on which sign-off read 1.106 ns), and the routed repair never
  saw it. Sign-off reads slews on such nets too.
* The clock nets over the limit were routed round the history macros: the window
  rules' leaf took 838 um for 237 um of pin spread (round the south-west corner of
  history macro 0, with an antenna diode that the length itself had called for), and
  the core clock node clkbuf_8_3_0, in the channel between the two history macros,
  took 1,936 um for 928 um round the east side of history macro 1. On the same SPEF
  the flow's timer read the same slews as sign-off (0.835 and 0.578 ns). The channel
  and the band south of the history macros are the crowded places of this layout;
  the wrapper regions put both wrappers' cells there.

The flow changes (commit e0edc5f, with the layout hook of a5cb93e):

* Global route asks every clock net (1,962) for at most 1.2 times its pins'
  half-perimeter, widened by the square root of a quarter of its pin count, plus
  40 um. The router then takes them first and gives way last.
* The finish stage runs closing rounds before the rows are filled, on sign-off's
  extraction with the test ports free: repair_design with 10% of each limit in hand,
  a one-step size-up of the driver of each clock net with a pin past 90% of the
  limit, and the nets of the added and resized cells routed again, first and near
  their spread. A round after the first runs only while a pin is over a limit, three
  at most. The change order's closing round is the same procedure, with its timing
  repair as before.
* Both stages stop on any pin over a slew, capacitance or fanout limit on sign-off's
  extraction with the test ports free. On the first run's frozen build this stop
  lists the same 14 pins as sign-off's electrical check at ss, with the same slews to
  the picosecond, and stops the stage.

Two trials before that build: freeing the test ports for a second routed repair in
the route stage timed scan paths against the functional clock (setup -2.78 ns on the
sequencer's clock gate) and resized 14 cells for nothing, while the router's
repair runs repair_design only where a limit is broken without the margin, so it
mended nothing; it was taken out. A first closing round whose touched nets were left
to the incremental route put two new buffers' nets in the channel between the history
macros at 1.7 and 2.0 mm for 0.2 mm of pin spread (0.85 ns), and the stage stopped on
five pins; asking those nets for their spread closed it.

Build slew-1 (runs/README.rst), ``make final eco-final`` of e0edc5f:

* frozen block: round 1 on 5 pins over a limit (0.506 to 0.509 ns) added or resized
  17 cells (9 buffers, 8 resized, and three clock root drivers one step up:
  clkinv_8 to clkinv_16 and inv_8 to inv_12); round 2 found none. Setup +1.365 ns,
  hold +0.028 ns at ff (an input port into the busy merge) on sign-off's extraction.
* change order: round 1 added or resized 318 cells, 244 of them hold buffers from its
  timing repair (the first run's round added 107), round 2 mended 2 pins with 5
  cells, round 3 found none. Setup +1.188 ns, hold +0.089 ns.
* ``signoff run --only slack,electrical`` on each build: both groups passed on both
  levels. Partial sign-offs with ``--record`` (bench, size, placement, routing,
  power, slack, constrained and exceptions) then wrote runs/signoff.csv from the same
  builds, one level in each of two checkouts side by side: setup +1.366 and +1.189
  ns, hold +0.028 and +0.090 ns, so that the release run's record check compares with
  this build.

The second release run
----------------------

``make release`` cloned commit 844fe01 into build/checkout (the flow of e0edc5f, with
runs/signoff.csv recorded from the slew-1 builds), rebuilt the frozen block and its
change order from synthesis to GDS, ran the project checks and built both hand-off
sets, signed both levels off side by side with sign-off's release bars, and compared
both view sets with release 1.2's, from 10:47 to 12:31 (103 minutes). make ended with
status 0:

.. code-block:: text

   sign-off checkout at 844fe01fc281d5cc5540c736c25e85de223987c9
   SIGNOFF PASS phasmid_dtu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS phasmid_dtu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The electrical check passed on both levels (19 of 19 items each: no pin over a slew,
capacitance or fanout limit at any corner in either mode; excerpt of report.json):

.. code-block:: text

   frozen block  slew/func/ss_100C_1v60  pass  0 pins over; worst u_bunch_counters.u_bunch_ram_0.u_macro/addr1[1] 0.172 ns (at most 0.5)
   change order  slew/func/ss_100C_1v60  pass  0 pins over; worst u_bunch_counters.u_bunch_ram_0.u_macro/addr1[1] 0.1905 ns (at most 0.5)

So did DRC (0 markers),
LVS, timing (setup +1.366 and +1.189 ns at ss, hold +0.028 and +0.090 ns at ff),
equivalence, the bench, coverage (99.79% of lines, 99.22% of branches), mutants (26
of 30 and 17 of 20 on both) and the record check (22 of 22 against runs/signoff.csv).
The flow's closing rounds did what they did on slew-1, cell for cell: 17 cells in the
frozen block's round 1, then none over a limit; 318 and 5 cells in the change order's
rounds 1 and 2, then none. Its layouts are byte for byte slew-1's (the final DEF files
of both levels have the same checksums). The project checks passed on both routed
designs, both hand-off sets read back (0 of 745 objects unmatched, all views match the
netlist), and the drop-in comparison with release 1.2 passed (below).

Release 1.2's views for that comparison were built by the comparison's own rule in
the release checkout, started by hand at 10:48 while the layout ran, so that make
found them built, as in the first run.

Figures
-------

The figures below come from the second release run (commit 844fe01, build slew-1).
The project checks run at tt on the routed netlists with sign-off's extraction, as in
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - Frozen block
     - Change order
     - Release 1.2 frozen
     - Release 1.2 change order
   * - setup slack, ss_100C_1v60
     - 1.366 ns
     - 1.189 ns
     - 1.864 ns
     - 1.645 ns
   * - hold slack, ff_n40C_1v95
     - 0.028 ns
     - 0.090 ns
     - 0.101 ns
     - 0.081 ns
   * - static IR drop
     - 2.78 mV (0.155%)
     - 2.81 mV (0.156%)
     - 2.77 mV
     - 2.80 mV
   * - DRC, LVS
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - 0 markers, clean
     - 0 markers, clean
   * - synthesized cells, registers
     - 35,420, 9,477
     - same netlist
     - 35,016, 9,044
     - same netlist
   * - cell area, routed
     - 626,062 um²
     - 627,308 um²
     - 583,520 um²
     - 584,730 um²
   * - wire length, signal nets
     - 4.100 m
     - 4.100 m
     - 3.647 m
     - 3.651 m
   * - utilization at the start, routed
     - 45.43%, 50.23%
     - 45.43%, 50.25%
     - 45.15%, 49.4%
     - 45.15%
   * - decoupling cells
     - 245,921
     - 245,824
     - 249,061
     - 248,988
   * - spare groups and cells
     - 29, 725
     - kept in place
     - 23, 575
     - kept in place
   * - banned cells replaced, delay cells swapped, hold buffers
     - not required
     - 47, 5, none kept from the routed repair (its two rounds were undone), then 318
       cells in closing round 1 (244 hold buffers) and 5 in round 2
     - not required
     - 80, 4, 107, then 7 cells
   * - paused power (project check)
     - 12.00% (2.540 / 21.163 mW; 12.002% unrounded)
     - 12.05% (2.618 / 21.731 mW)
     - 11.17% (2.303 / 20.608 mW)
     - 11.21% (2.367 / 21.114 mW)
   * - full load against release 1.2
     - +2.7%
     - +2.9%
     -
     -
   * - SRAM read margin (project check)
     - 1.552 ns
     - 1.443 ns
     - 1.126 ns
     - 1.108 ns
   * - gated core flops (project check)
     - 99.45%
     - 99.45%
     - 99.4%
     - 99.4%
   * - scan shift (project check)
     - 16 chains, 9,477 flops
     - the same
     - 16 chains, 9,044 flops
     - the same
   * - four-state run after both resets (project check)
     - no unknown control output in 830 samples
     - the same
     - the same
     - the same
   * - self-test time, cells, flops
     - 30,728 cycles, about 1,710, 432
     - same RTL
     - none
     - none

Power
-----

The self-test adds about 1,700 cells, but with its clocks gated off it should cost
little power outside a test. The first whole layout (mbist-3 in the run table) did
not: paused power rose to 13.62% and full-load power to 22.180 mW, 7.6% above release
1.2's 20.608 mW. ``make paused-power-split`` put the rise in the free-running clock
trunk: the sequencer's gate, the three stages' gates and six gates in the history
collars were new root gates, spread from the south channel to the north row and the
history pair, and the trunk grew from 100 to 139 buffers (1.649 mW against 1.037 mW).
Three attempts followed, each a whole flow of the frozen block and, for the first
two, of the change order:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Run
     - Full load, frozen
     - Paused, frozen
     - Full load, change order
     - Paused, change order
     - Kept
   * - release 1.2 (target: full load at most 2% above)
     - 20.608 mW
     - 11.17%
     - 21.114 mW
     - 11.21%
     -
   * - mbist-3, first layout
     - 22.180 mW, +7.6%
     - 13.62%
     - not taken
     - not taken
     - no
   * - mbist-4, attempt 1: stages and history collars behind the sequencer's gate
     - 22.109 mW, +7.3%
     - 11.95%
     - 22.717 mW, +7.6%
     - 11.98%
     - no
   * - mbist-5, attempt 2: bunch collars behind the sequencer's gate too
     - 21.205 mW, +2.9%
     - 12.14%
     - 21.905 mW, +3.7%
     - 12.17%
     - yes
   * - mbist-6, attempt 3: clock tree from clock buffers and delay cells alone
     - 21.450 mW, +4.1%
     - 13.29%
     - not taken
     - not taken
     - no
   * - slew-1, the release build: attempt 2 with the slew fix (second release run)
     - 21.163 mW, +2.7%
     - 12.00% (12.002% unrounded)
     - 21.731 mW, +2.9%
     - 12.05%
     - yes

Attempt 1 cut the trunk to 89 buffers and the paused figure to 11.95%, but full load
hardly moved. The split then showed the tree below the gates 0.56 mW heavier than
release 1.2's: the bunch collars hung below the bunch counters' unit gate, which opens
for every read and write-back, so their gates and the tree to them ran at full load.
Attempt 2 moved them behind the sequencer's gate and took 0.9 mW off full load, which
lifted the paused share to 12.14%, since the paused power fell less. Attempt 3 took
up design review finding 50: the trunk holds heavy buffers (bufbuf_8, buf_12, buf_16,
clkbuf_16) that the tree builder puts in as delay, so it was given clock buffers and
clock delay cells alone. The builder then used 155 buffers from the clock port to the
gates, and both figures got worse.

Against release 1.2, the release build's split (attempt 2) is 0.60 mW heavier at full
load: the trunk +0.25 mW (80 buffers, but 1.290 mW against 1.037 mW), the tree below
the gates +0.22 mW, the item gate's repeaters +0.19 mW and the window rules' +0.14 mW,
with the top level's repeaters 0.22 mW lighter. The paused figure is 0.27 mW heavier,
0.25 mW of it the trunk.

The release build, slew-1, is attempt 2 with the slew fix (Closing the slew misses,
above). Its layout differs in the clock nets' routes, three clock root drivers one
drive step larger, and the closing rounds' cells; full load came out 0.04 mW lower on
the frozen block and 0.17 mW lower on the change order than attempt 2's, and the
paused share 0.14 and 0.12 points lower. The split was not run again for it. Both
power targets of this release stay missed in the release run: full load is 0.7 and
0.9 points over the 2% bound, and paused power is 12.002% on the frozen block, which
rounds to the 12.0% design target but is not under it, and 12.05% on the change order.
The statement of work's 15% holds with 3 points to spare.
What limits them is the trunk, which reaches one more root gate and carries more
capacitance than release 1.2's, and the self-test's muxes in the function's path to
the macro pins, which switch with every address and data bit. The next step is to
balance the root gates with small delay cells by hand after the tree is built, which
attempt 3 could not do through the tree builder's cell list.

Self-test
---------

The self-test takes 30,728 core cycles from the edge that takes ``START`` to
``DONE`` with a history macro in the mask (30,720 cycles of steps and 8 of pipeline),
and 13,320 with bunch macros alone: 0.383 ms and 0.166 ms at 80.16 MHz. The RTL's own
count gives these figures, and the testbench checks them to the cycle in the bench run
``+test=prevent,mbist_bench`` (``MBIST_STATUS`` reads BUSY 30,710 cycles after the
transfer's start and DONE with PASS at 30,739) and within its bounds in ``make
test-mbist`` (30,729 to 30,734 and 13,320 to 13,321 cycles from PSEL to PSEL).

The faults that ``make test-mbist`` injects into the macros' simulation models, from
the testbench, and the first failure that each gives, all as the specification
predicts:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Fault
     - ``MBIST_FAIL``
     - Macro, row, element, background
   * - stuck at 0, bunch macro 3 row 37 bit 13
     - 0x80032025
     - 3, 37, 2, solid
   * - stuck at 1, history macro 8 row 1,000
     - 0x800813E8
     - 8, 1,000, 1, solid
   * - cannot rise, bunch macro 6 row 511 bit 31
     - 0x800621FF
     - 6, 511, 2, solid
   * - cannot fall, history macro 7 row 0
     - 0x80073000
     - 7, 0, 3, solid
   * - a write to row 5 also writes row 300, bunch macro 0
     - 0x8000112C
     - 0, 300, 1, solid
   * - a write to row 777 also writes row 12, history macro 8
     - 0x8008300C
     - 8, 12, 3, solid
   * - a read of row 100 returns row 450, bunch macro 2
     - 0x80023064
     - 2, 100, 3, solid
   * - a rise in row 20 inverts row 21, bunch macro 5
     - 0x80051015
     - 5, 21, 1, solid
   * - a rise in row 600 inverts row 599, history macro 7
     - 0x80072257
     - 7, 599, 2, solid
   * - stuck at 0 from the checkerboard pass on, bunch macro 1 row 251
     - 0x800190FB
     - 1, 251, 1, checkerboard
   * - port 1 bit 7 stuck at 0 (macro 7) and bit 2 wrong in row 513 (macro 8)
     - 0x8007E001
     - 7, 1, 6, checkerboard
   * - port 1 reads of row 2 return row 4, history macro 8
     - 0x8008F002
     - 8, 2, 7, checkerboard

Two more runs check the first-failure rule (the lowest macro of one step, and an
earlier step before a lower macro), and a clean test after a failing one checks that
``START`` alone clears the result. The bench itself (``+test=prevent,mbist_bench``)
fails tests without reaching into the block: it shortens the low half of chosen core
cycles to 2 ns, so that the macro models' read data, 3 ns after the falling edge,
misses the capture edge, and checks the predicted first failure, 0x8002B1C4 (bunch
macros 2 and 4, checkerboard element 3, row 452) and 0x8007E028 (history macros,
element 6 on port 1, row 40).

Cells by unit
-------------

Synthesis gives 35,420 cells and 9,477 registers against release 1.2's 35,016 and
9,044 (``scripts/cells_by_unit.py`` on both netlists). The self-test's share is the
sequencer (385 cells, 136 flops), the three stages (78 cells, 66 flops) and the
collars and muxes inside the SRAM wrappers: the wrappers hold 1,869 cells against
390 in release 1.2, of which 231 are the bunch macros' capture registers and their
gates, moved there from the bunch counters. That is about 1,710 cells (4.8% of the
block) and 432 flops, against the plan's 1,500 and 450.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Release 1.2
     - Release 1.3
     - Change
   * - ``u_mbist``
     - none
     - 385
     - new
   * - ``u_mbist_stage_south``, ``_north``, ``_history``
     - none
     - 29, 26, 23
     - new
   * - ``u_bunch_counters`` (with seven wrappers and collars)
     - 1,841
     - 2,694
     - +853
   * - ``u_window_rules`` (with two wrappers and collars)
     - 945
     - 1,146
     - +201
   * - ``u_register_bus``
     - 445
     - 444
     - −1
   * - ``u_emulator_bank``
     - 14,771
     - 14,202
     - −569
   * - ``u_busy_merge``
     - 8,442
     - 8,092
     - −350
   * - ``u_item_gate``
     - 5,441
     - 5,360
     - −81
   * - top level
     - 1,310
     - 1,264
     - −46
   * - ``u_cause_counters``, ``u_crossing_timing``, ``u_apb_bridge``, ``u_decision``,
       synchronizers
     - 1,821
     - 1,755
     - −66
   * - total
     - 35,016
     - 35,420
     - +404

The units that the self-test does not touch lost 1,112 cells, mostly buffers and
inverters (1,595 fewer in all), as in earlier releases a new draw of synthesis moves
every unit.

Self-test paths
---------------

``make selftest-paths`` reports the worst path of each part of the self-test at
both corners, on the release build's extraction (slew-1, whose DEF files are byte for
byte those of the second release run; the change order's on its heavier met1 to met3).
The collars' muxes are flattened into the wrappers by synthesis, so the function's
paths through them are those from its own registers to the macro pins.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Paths (worst of each group), slack in ns
     - Frozen, setup at ss
     - Frozen, hold at ff
     - Change order, setup at ss
     - Change order, hold at ff
   * - sequencer to stages
     - 8.129
     - 0.275
     - 7.998
     - 0.287
   * - stages to collars
     - 7.000
     - 0.133
     - 6.845
     - 0.144
   * - collars to macro pins
     - 4.957
     - 0.179
     - 4.715
     - 0.182
   * - function to macro pins, through the collar muxes
     - 1.571
     - 0.392
     - 1.365
     - 0.396
   * - capture register to compare and fail bit
     - 5.472
     - 0.178
     - 5.326
     - 0.170
   * - collars to stages
     - 7.464
     - 0.247
     - 7.350
     - 0.251
   * - stages to sequencer
     - 5.315
     - 0.236
     - 5.156
     - 0.237
   * - sequencer to the function (the hold of ring and bunch counters)
     - 3.002
     - 0.186
     - 2.777
     - 0.185

The half-cycle reads from the macros into the capture registers, the collars' own
among them, are in ``make check-sram-read``: 1.552 ns (frozen) and 1.443 ns (change
order) beyond the slow-corner allowance. The broadcast between the sequencer and the
north row keeps more than 6.8 ns at ss on the change order's wires, since each stage
cuts the way across the die in two. The function's own address and data paths to the
macro pins, through the collar muxes and the strong pin drivers, keep 1.6 and 1.4 ns.
The first release run's build (mbist-5) gave 1.546 and 1.715 ns there and 5.755 ns
for the sequencer to the stages on the change order.

Drop-in comparison
------------------

``make release`` ran ``compare-release-1-2`` in the release checkout after the
sign-offs, and compared both view sets with release 1.2's frozen block and change
order built from commit 868c0a0:

.. code-block:: text

   PASS  outline, pins, supply pins and port budgets of build/handoff equal those of build/release_1_2/build/handoff
   PASS  outline, pins, supply pins and port budgets of build/handoff_eco equal those of build/release_1_2/build/handoff_eco

Both have 743 pins and 1,474 budgets in each mode, all equal, and equal obstructions;
the antenna figures of 425 pins changed and are listed for the chip's antenna check.
The mean clock arrivals moved more than in any earlier release, because the tree is
deeper; the first release run's moves were within 5 ps of these:

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Clock
     - Corner
     - Frozen block (from 1.2)
     - Change order (from 1.2)
   * - ``core_clk``
     - slow
     - 3.704 ns (+0.589)
     - 3.823 ns (+0.617)
   * - ``core_clk``
     - typical
     - 1.998 ns (+0.316)
     - 2.061 ns (+0.331)
   * - ``core_clk``
     - fast
     - 1.319 ns (+0.208)
     - 1.358 ns (+0.217)
   * - ``apb_pclk``
     - slow
     - 0.898 ns (+0.150)
     - 0.911 ns (+0.153)
   * - ``apb_pclk``
     - typical
     - 0.485 ns (+0.083)
     - 0.492 ns (+0.085)
   * - ``apb_pclk``
     - fast
     - 0.326 ns (+0.056)
     - 0.330 ns (+0.056)

Testbench against release 1.2
-----------------------------

The testbench of release 1.2 was locked, and its tests stand unchanged in release
1.3 but for the points below (``git diff 868c0a0 -- tb tests design.json``):

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Test or file
     - Change
   * - every test
     - ``ID`` is checked against 0x50445403 (``BLOCK_ID``), where release 1.2 had
       0x50445401 written out
   * - ``+test=apb``
     - 0x0024 is taken out of its list of unmapped addresses, since ``MBIST_CTRL``
       now stands there; its other addresses and checks are as before
   * - ``CTRL`` checks
     - ``CTRL`` reads back ``PREVENT_HIGH`` in bit 1, and a write's unused bits are
       31:2; the model keeps ``PREVENT_HIGH`` and takes it into ``veto_hp``
   * - ``+test=prevent``
     - new in tb/, moved from the metal revision's patch unchanged
   * - ``+test=mbist``
     - new: every refusal and allowed access, clean tests of all nine and of the bunch
       macros, both resets in a test and a transfer in the first cycle after each, a
       test held in the ring sweep and one started before the lock (``make
       test-mbist``)
   * - ``+test=mbist_rules``
     - new: a partial mask, and a resume after a test with rules of *W* = 1,024 and
       *N* = 1,023, *N* = 3 and *W* = 9, checked against the model (``make
       test-mbist``)
   * - ``+test=mbist_faults`` with tests/mbist_faults.sv
     - new: the faults above, injected from the testbench, and a watcher of every
       operation at the macro pins (``make test-mbist``)
   * - ``+test=mbist_bench``
     - new: runs in the bench after ``+test=prevent`` in one run, since sign-off
       takes twelve runs at most
   * - tb/phasmid_dtu_tb.sv
     - a run may name several tests, each from its own power-on, and the clock
       generator can shorten chosen cycles; the watchdog adds the tests' limits
   * - tb/dtu_drive.svh
     - the orbit strobe's safe window follows the ring sweep that a test holds, and
       ``+max_errors`` caps the errors printed

The sign-off bench's twelve runs take 37 to 45 s together, over the 40 s that sign-off
asks for, as they did in release 1.2 (29 to 42 s).

Coverage and mutants: both release runs' sign-offs reached 99.79% of the
RTL's lines (949 of 951) and 99.22% of its branches (380 of 383). The lines left are
the step from the checkerboard pass to the final write with bunch macros alone, which
the bench's runs do not reach (``make test-mbist`` does), and the sequencer's idle
branch, which only scan reaches. The mutation check caught 26 of 30 over all modules
and 17 of 20 in control logic, with sign-off's tools at ten times their base time: at
three times, its prover left the collar's never-reset fail bit (mutant 11) undecided,
and the draw over all modules caught 25 of 30. Mutants 0 (a compare bit of the ring's
idle count, which never reaches the values that it would change) and 14 (the register
bus's address register without reset, reloaded by every request) survive in old code.
Mutants 13 (a stage's operation register without reset, which the stage's clock loads
with the sequencer's reset value during every reset) and 20 (the ring's port-1 read
without the test's hold, which no state that admits a test can need) survive in the
self-test's code; no test can tell them apart from the design, and the design was not
changed for them. In control logic, 97 (caught by ``make bench-dead``), 102 and 109
survive as in release 1.2.

Not checked or not met
----------------------

* The first release run did not sign off (electrical check, slew); the second did,
  after the flow change of e0edc5f (Closing the slew misses, above).
* Both power targets are missed (Power, above): full load 2.7% and 2.9% above release
  1.2's against 2%, and paused power 12.002% (frozen, printed 12.00%) and 12.05%
  against the 12.0% design target.
* The change order's closing round adds 318 cells, 244 of them hold buffers, where
  release 1.2's added 7: its timing repair runs once hold is under 0.05 ns anywhere
  (here one end, busy_in[32] of the busy merge, at 0.045 ns), and the router's hold
  repair then pads every end that meets hold narrowly (tools/log_excerpts.rst). The
  frozen block's worst hold is +0.028 ns at ff, from the input port busy_lines[32]
  into the busy merge, whose budget follows the mean clock arrival.
* The change order's routed repair runs with the test ports free and reads setup at
  -2.98 ns there (-3.69 ns at an emulator's register as its repair starts, 3,496
  ends short of the 0.6 ns margin), where timing with the ports held reads +1.19 ns;
  both of its rounds were undone (in the first run one was kept, with 102 hold
  buffers). The closing rounds, which judge timing with the test ports held, do the
  repair. A session on 2026-12-21 read the cause on the change order rebuilt from
  commit f07d2cf (the same flow; the same -2.982 ns, 381 and 244 hold buffers in its
  log), with sign-off's slow extraction of 12_eco and the functional constraints,
  once with the test ports held and once with them free: +1.188 and -3.020 ns. Every
  path behind the gap starts at the scan_mode port, whose input delay is counted
  against core_clk, and runs through the core reset's scan bypass mux and the reset's
  buffer tree (about 40 buffers): into the self-test's unit clock gate through its
  enable (-3.020 ns), and into the reset pins of the item gate's mask registers
  (recovery, -2.521 ns). With scan_mode held at 0, as in both of sign-off's modes
  and in the chip, the reset comes from its synchronizer and none of these paths
  exists. They are not repairable by sizing, which is why both rounds were undone.
  The script of that session was a scratch file and is not in the repository.
* The functional input of each collar mux and the pin drivers behind it are tested
  neither by scan nor by the self-test; the chip's test plan takes them.
* The bench's twelve runs took 40.0 and 40.6 s together in the second run's
  sign-offs, at and over sign-off's 40 s (44 to 48 s in the first run's).
* The figures of runs/signoff.csv, against which the release run's record check
  compared, come from partial record runs of the slew-1 builds before the release
  commit, not from the release run itself; the release run's layouts are byte for
  byte the same.
* Release 1.2's views were built for the comparison by the comparison's own rule,
  started by hand in the release checkout while the layout ran, so that make found
  them built.
* Wire length grew 12% (4.10 m against 3.65 m) and routed cell area 7%, with the
  wrapper regions and the self-test; the effect of the regions on power was not
  measured apart.
* ``+test=rules`` fails under the project's simulator with two event-number mismatches,
  on release 1.2's RTL as well; it passes in sign-off's bench. A run on 2026-12-21
  (``make bench-rules MBIST_RUNS="mbist mbist_rules mbist_faults rules"``, 9 s) with
  display lines added to a scratch copy of tb/dtu_live.svh, not committed, traced it
  to the testbench's model: at the end of the live configuration writes the bench
  stops tagging crossings as live while three live crossings still wait for their
  outputs, and the model's event number is set back from the pins only once they are
  judged. The crossing modelled in between (at cycle 6891) takes its expected event
  number, 0x01000550, from the model before the last two corrections (two crossings
  that the model predicted accepted and the block vetoed, as the writes allow), and
  the pins give 0x0100054E. The block's outputs agree with the live judge's own
  count. The test is release 1.2's and stays unchanged, as this release's testbench
  rule requires; it is a listed miss of the testbench, not of the RTL. Why sign-off's
  simulator passes it was not looked at.
* Metal fill and density, dynamic IR drop, and the clock tree's and routing's repair
  on the router's own extraction stay as in release 1.2. The decoupling cells of
  release 1.3 (1.6% fewer than release 1.1's) were not simulated again.
