Layout runs
===========

Phasmid-DTU is routed flat in sky130hd, from the placed database through the clock
tree, global and detailed route, fill and the merged GDS. Each row below is one
run of that flow, or one trial of a single stage on a copy of its database. Slack
is in ns and comes from the flow's own extraction unless the row says sign-off.
Setup is the worst at ss_100C_1v60 and hold the worst at ff_n40C_1v95, both in the
functional mode, which binds in both checks. TNS is the setup total. Overflow is
the global route's, in tracks. DRC counts the router's markers after detailed
routing, or the kit's deck in a whole sign-off, and area is the share of the core
that cells, taps and macros take, without fill.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 8 6 8 9 6 12

   * - Run
     - Change
     - Reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - cts-a
     - first tree, 40 emulators (record: route_sram_clock)
     - clock tree
     - 0.82
     - 0
     - 0.03
     - not run
     - not run
     - not kept
   * - cts-b
     - SRAM clock gates as leaves (record: route_sram_clock)
     - clock tree
     - 0.79
     - 0
     - 0.05
     - not run
     - not run
     - not kept
   * - cts-c
     - scan_en tree rebuilt (record: route_scan_enable)
     - clock tree
     - 2.22
     - 0
     - 0.05
     - not run
     - not run
     - not kept
   * - groute-a
     - capacity cut by 0.2 on met1 to met4 (record: route_capacity)
     - global route
     - 2.06
     - 0
     - 0.05
     - 729
     - not run
     - 50.1 %
   * - groute-b
     - no cut of capacity (record: route_capacity)
     - detailed route
     - 1.81
     - 0
     - 0.043
     - 0
     - 0
     - 50.1 %
   * - route-1
     - whole flow to GDS, 40 emulators (record: route_signoff_timing)
     - GDS
     - 1.855
     - 0
     - 0.046
     - 0
     - 0
     - not kept
   * - route-1, sign-off
     - timing groups on route-1 (record: route_signoff_timing)
     - sign-off
     - 2.039
     - 0
     - 0.044
     - 0
     - 0
     - not kept
   * - route-2
     - port buffers, test ports free for limit repair (record: route_signoff_timing)
     - GDS
     - 1.528
     - 0
     - 0.095
     - 0
     - 0
     - 49.8 %
   * - route-2, sign-off
     - timing and layout groups on route-2
     - sign-off
     - 1.639
     - 0
     - 0.091
     - 0
     - 0
     - 49.8 %
   * - route-3
     - 34 emulators, clock slew aim 0.18 ns
     - GDS
     - 1.887
     - 0
     - 0.115
     - 0
     - 0
     - 49.4 %
   * - route-3, sign-off
     - whole sign-off (record: route_signoff_full)
     - sign-off, failed
     - 1.996
     - 0
     - 0.125
     - 0
     - 0
     - 49.4 %
   * - route-4
     - netlist without fill, stop on overflow, paddings in every stage
     - GDS
     - 1.887
     - 0
     - 0.115
     - 0
     - 0
     - 49.4 %
   * - route-4, sign-off
     - whole sign-off, figures recorded (record: route_signoff_full)
     - sign-off, passed
     - 1.996
     - 0
     - 0.125
     - 0
     - 0
     - 49.4 %
   * - route-5a
     - handshake fields without reset, duty-cycle uncertainty (record: review_second_cases); die moved with the smaller cell area
     - GDS
     - 2.202
     - 0
     - 0.081
     - 0
     - 0
     - not kept
   * - route-5b
     - outline sized from the frozen cell area, every input port buffered and held (record: route_5)
     - GDS, sign-off of timing and limits passed
     - 1.601
     - 0
     - 0.092
     - 0
     - 0
     - 49.7 %
   * - eco-1
     - change order on route-5b (record: eco_change_order)
     - GDS, sign-off of frozen, timing and limits passed
     - 1.464
     - 0
     - 0.109
     - 0
     - 0
     - 49.7 %
   * - route-5c
     - core takes no request while its alive level is low (record: review_second_cases)
     - GDS
     - 1.359
     - 0
     - 0.100
     - 0
     - 0
     - 49.7 %
   * - eco-2
     - change order on route-5c (record: eco_change_order)
     - GDS
     - 1.284
     - 0
     - 0.132
     - 0
     - 0
     - 49.7 %
   * - route-5c, sign-off
     - whole sign-off by make signoff from a clean checkout (record: signoff_route5c_eco2)
     - sign-off, passed
     - 1.398
     - 0
     - 0.085
     - 0
     - 0
     - 49.7 %
   * - eco-2, sign-off
     - whole sign-off of the change order on the kit update's wires (record: signoff_route5c_eco2)
     - sign-off, passed
     - 1.323
     - 0
     - 0.135
     - 0
     - 0
     - 49.7 %
   * - route-5c, release 1.0
     - whole sign-off with the release bars by make release from a clean checkout of
       the release commit (record: release_1_0)
     - sign-off, passed
     - 1.398
     - 0
     - 0.085
     - 0
     - 0
     - 49.7 %
   * - eco-2, release 1.0
     - the change order's sign-off with the release bars in the same run (record:
       release_1_0)
     - sign-off, passed
     - 1.323
     - 0
     - 0.135
     - 0
     - 0
     - 49.7 %
   * - pp-a
     - root gates shut while paused grouped at the clock's entry channel, release 1.0's netlist (record: paused_power)
     - GDS
     - 1.591
     - 0
     - 0.105
     - 0
     - 0
     - 49.7 %
   * - pp-b
     - ring phase, root gate group, pins placed by query (record: paused_power)
     - GDS
     - 1.647
     - 0
     - 0.080
     - 0
     - 0
     - 49.4 %
   * - pp-c
     - ring phase, root gate group, release 1.0's pins, decoupling cells (record: paused_power)
     - GDS
     - 1.578
     - 0
     - 0.107
     - 0
     - 0
     - 49.5 %
   * - pp-d
     - ring phase, root gates as in release 1.0, release 1.0's pins, decoupling cells (record: paused_power)
     - GDS
     - 1.673
     - 0
     - 0.096
     - 0
     - 0
     - 49.4 %
   * - pp-d, sign-off
     - whole sign-off on the working build (record: paused_power)
     - sign-off, failed electrical (output port slew)
     - 1.807
     - 0
     - 0.095
     - 0
     - 0
     - 49.4 %
   * - pp-e
     - as pp-d, each root gate at the centre of its clock pins (record: paused_power)
     - GDS
     - 1.227
     - 0
     - 0.099
     - 0
     - 0
     - 49.5 %
   * - pp-f
     - as pp-d, clock gates copied by the tree builder (record: paused_power)
     - GDS
     - 1.818
     - 0
     - 0.081
     - 0
     - 0
     - 49.5 %
   * - pp-g
     - as pp-d, tree skew limit 0.32 ns (record: paused_power)
     - GDS
     - 1.688
     - 0
     - 0.084
     - 0
     - 0
     - 49.4 %
   * - route-6
     - as pp-d, output ports driven by buf_2 (record: paused_power)
     - GDS
     - 1.550
     - 0
     - 0.096
     - 0
     - 0
     - 49.5 %
   * - eco-3
     - change order on route-6, repaired with the test ports free, clkdlybuf4s25_2 for
       the banned delay cell (record: eco_3)
     - GDS
     - 1.256
     - 0
     - 0.098
     - 0
     - 0
     - 49.5 %
   * - route-6, record
     - partial sign-off on the working build, recording runs/signoff.csv (record: release_1_1)
     - sign-off without DRC, LVS and mutants, passed
     - 1.694
     - 0
     - 0.095
     - 0
     - 0
     - 49.5 %
   * - eco-3, record
     - partial sign-off of the change order, recording runs/signoff.csv (record: eco_3)
     - sign-off without DRC, LVS and mutants, passed
     - 1.427
     - 0
     - 0.097
     - 0
     - 0
     - 49.5 %
   * - route-6, release 1.1
     - whole sign-off with the release bars by make release from a clean checkout of
       the release commit (record: release_1_1)
     - sign-off, passed
     - 1.694
     - 0
     - 0.095
     - 0
     - 0
     - 49.5 %
   * - eco-3, release 1.1
     - the change order's sign-off with the release bars in the same run (record:
       release_1_1)
     - sign-off, passed
     - 1.427
     - 0
     - 0.097
     - 0
     - 0
     - 49.5 %
   * - spares-1
     - route-6 with 21 spare groups (483 cells) placed before legalization (record:
       spares_metal)
     - GDS, change order
     - 2.081
     - 0
     - 0.098
     - 0
     - 0
     - 49.6 %
   * - spares-2
     - the same groups placed after legalization with the logic locked (record:
       spares_metal)
     - GDS, change order
     - 1.658
     - 0
     - not read
     - 0
     - 0
     - 49.5 %
   * - spares-4
     - 34 groups of drive-2 cells in 250 um tiles (952 cells), not kept (record:
       spares_metal)
     - GDS, change order
     - 1.049
     - 0
     - 0.100
     - 0
     - 0
     - 49.7 %
   * - spares-5
     - 32 groups of drive-2 cells in 250 um tiles (768 cells), not kept; the change
       order stopped on a loop in a tie net (record: spares_metal)
     - GDS
     - 1.367
     - 0
     - 0.099
     - 0
     - 0
     - not read
   * - spares-7
     - 23 drive-1 groups (575 cells), two of them amid the register bus and the
       decision unit (record: spares_metal)
     - GDS, change order
     - 1.717
     - 0
     - not read
     - 0
     - 0
     - 49.5 %
   * - metal-1 to 13
     - metal revision mappings on the change orders of spares-2, spares-4 and
       spares-7, timed on the kit update's wires (record: spares_metal)
     - GDS
     - 0.18 to 1.39
     - 0
     - 0.09 to 0.11
     - 0
     - 0
     - as the base
   * - xfix-2
     - spares-7 with sign-off's extraction in the flow and the change order's
       closing round on it (record: extraction_correlation); frozen, change order
       and metal revision
     - GDS, all three levels
     - 1.822 / 1.643 / 1.630
     - 0
     - 0.104 / 0.081 / 0.081
     - 0
     - 0
     - 49.5 %
   * - xfix-2, record
     - partial sign-offs of the three levels on the working build, recording
       runs/signoff.csv (record: release_1_2)
     - sign-off without DRC, LVS and mutants, passed
     - 1.864 / 1.645 / 1.632
     - 0
     - 0.101 / 0.081 / 0.081
     - 0
     - 0
     - 49.5 %
   * - xfix-2, release 1.2
     - whole sign-offs with the release bars by make release from a clean checkout of
       the release commit; the change order's again alone after its routing check was
       killed for memory (record: release_1_2)
     - sign-off, passed
     - 1.864 / 1.645 / 1.632
     - 0
     - 0.101 / 0.081 / 0.081
     - 0
     - 0
     - 49.5 %
   * - mbist-1
     - release 1.3 RTL with the memory self-test, stages placed by query, spare
       reach stop passed by hand, four layout threads (record: mbist_placement)
     - global route
     - 2.111
     - 0
     - 0.110
     - 0
     - not run
     - not kept
   * - mbist-2
     - mbist-1 with each SRAM wrapper's cells held around its macro in global
       placement (record: mbist_placement)
     - global route
     - 1.540
     - 0
     - 0.113
     - 0
     - not run
     - 50 %
   * - mbist-3
     - whole flow to GDS with the self-test; stages and history collars on their own
       root gates (record: release_1_3)
     - GDS and change order
     - 1.501
     - 0
     - 0.086
     - 0
     - not kept
     - 50 %
   * - mbist-4
     - stages and history collars behind the sequencer's gate, spare groups for
       tiles out of reach, rings on a pin's own shapes listed (record: release_1_3)
     - GDS and change order
     - 1.882
     - 0
     - 0.111
     - 0
     - 0
     - 50 %
   * - mbist-5, first release 1.3 run
     - mbist-4 with the bunch collars behind the sequencer's gate too; the first
       release run's sign-off: setup 1.261, hold 0.087, DRC 0, electrical failed on slew
       (record: release_1_3)
     - GDS and change order
     - 1.260
     - 0
     - 0.105
     - 0
     - 0
     - 50 %
   * - mbist-6
     - mbist-5 with the clock tree built from clock buffers and clock delay cells
       alone (record: release_1_3)
     - GDS
     - 1.830
     - 0
     - 0.113
     - 0
     - 0
     - not kept
   * - slew-1, release 1.3
     - mbist-5 with clock nets routed first and near their pins' spread, closing
       rounds on sign-off's extraction in the finish stage and the change order, and
       a stop on any limit left; the second release run rebuilt it byte for byte and
       signed both levels off, setup 1.366 / 1.189, hold 0.028 / 0.090, DRC 0
       (record: release_1_3); frozen / change order
     - GDS and change order
     - 1.365 / 1.188
     - 0
     - 0.028 / 0.089
     - 0
     - 0
     - 50 %
   * - band-0
     - slew-1 with the wrapper regions off (``WRAPPER_BAND_UM=0``), from its placed
       inputs; the tree stage's paused-power check read 18.656 mW at full load against
       slew-1's 17.872 mW (record: power_recovery)
     - global route
     - 1.741
     - 0
     - 0.051
     - 0
     - not run
     - not kept
   * - power-1
     - slew-1 with spare setup slack given back for power, hold repaired only at ends
       under the margin, hold repaired in the finish stage's closing rounds, and a 0.1
       ns hold margin in the change order (record: power_recovery); frozen / change
       order
     - GDS and change order
     - 0.918 / 0.872
     - 0
     - 0.051 / 0.087
     - 0
     - 0
     - 50 %
   * - power-3, release 1.4
     - power-1 with a 0.11 ns hold margin in the change order and another closing round
       while timing is short of a margin; the frozen block is power-1's, byte for byte
       (records: power_recovery, release_1_4); frozen / change order
     - GDS and change order
     - 0.918 / 0.878
     - 0
     - 0.051 / 0.110
     - 0
     - 0
     - 50 %

The trials cts-a to groute-b ran the stage scripts by hand on a copy of the placed
database with 40 emulators, with their slack taken from placement estimates (cts)
or global-route estimates (groute). The route runs were made by ``make final``, and
their sign-off rows by ``signoff run`` on the same build, up to route-4. The
sign-off rows of route-5c and eco-2 come from one ``make signoff`` run from a clean
checkout, the release rows from one ``make release`` run, and the eco rows are
timed with the kit update's wires. The pp runs and route-6 were made by ``make
final`` in folders of their own, each from synthesis, and the pp-d sign-off by
``signoff run`` on its build.
