Paused power: causes, ring phase and root gates
================================================

Release 1.0 met the 15% bound on paused standard-cell power with less than a point
to spare (route-5c: 2.874 mW paused against 20.198 mW at full load, 14.23%). Release
1.1 aims at 12% with every other target kept. This record splits the paused figure
by cause, gives the changes that were tried and the one that was kept, and ends with
the figures of the rebuilt block (route-6) and its change order (eco-3).

Every figure comes from the project's paused-power run (``make check-idle-power``:
the workload on the netlist in the project's simulator, power at tt_025C_1v80 with
extracted parasitics, macros left out) and from ``make paused-power-split``, which
takes each cell's power in both windows and groups the cells. The paused window is
843 core cycles after the drain.

Causes in release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Cause
     - Paused, 1.0
     - Paused, 1.1
     - Full load, 1.0
     - Full load, 1.1
   * - ungated trunk from ``core_clk`` to the 27 root gates and 51 ungated flops
     - 1.028
     - 1.034
     - 1.028
     - 1.034
   * - clock pins of the root gates
     - 0.076
     - 0.075
     - 0.197
     - 0.206
   * - trees behind the root gates
     - 0.171
     - 0.169
     - 6.951
     - 7.517
   * - flops behind gates
     - 0.252
     - 0.232
     - 7.340
     - 7.302
   * - the 51 ungated flops
     - 0.220
     - 0.213
     - 0.223
     - 0.216
   * - APB clock domain (tree, gates, flops)
     - 0.119
     - 0.121
     - 0.125
     - 0.127
   * - repeaters and drivers of window_rules signals (history macro pins)
     - 0.379
     - 0.000
     - 0.571
     - 0.623
   * - logic of window_rules
     - 0.055
     - 0.000
     - 0.150
     - 0.170
   * - repeaters of crossing_timing signals (crossing phase, bunch number)
     - 0.300
     - 0.175
     - 0.306
     - 0.181
   * - repeaters of the ``item_first`` input
     - 0.042
     - 0.043
     - 0.042
     - 0.043
   * - other logic, repeaters and port buffers
     - 0.231
     - 0.228
     - 3.266
     - 3.165
   * - all standard cells, mW
     - 2.874
     - 2.292
     - 20.198
     - 20.584

The ungated trunk is 59 cells in release 1.0, and its nets carry 1.44 pF in all
(0.531 mW of switching power, 0.497 mW inside the cells). The 32 cells of drive 8 to
16 take 0.836 mW, many of them driving a few fF: the tree builder put them in as
delay, to bring the root gates and ungated flops, which stand near the root, level
with the deep trees behind the gates. Three root gates open in every
crossing while paused (421 or 422 times in the 843 cycles): the sample gate of
busy_merge and the decision and bunch gates of crossing_timing. Their trees and flops
take about 0.57 mW. The bunch counters' gate opened 4 times and no other root gate
opened.

The combinational power of a drained block, 1.007 mW, was mostly repeaters.
``even_cycle`` toggles in every core cycle, and its tree of 20 repeaters reached
122 loads in window_rules: the address muxes of both history macros, their write
enables and the enables of the leaving-address registers. Those muxes in turn moved
the macros' address pins and their strong drivers in every cycle, although the ring
had stopped and no port was selected. The input ports were quiet in the paused
window, but for ``item_first``, which marks the beat phase in every cycle.

Changes weighed
---------------

From the split, the ring's phase could save at most the window_rules rows and the
part of the ``even_cycle`` tree that fed them, about 0.7 mW or 3.5 points, and a
short trunk at most the trunk's 1.03 mW. Each change was built from synthesis to the
routed, extracted netlist by ``make final`` in its own folder (about 4 minutes), and
the first two were also judged at the clock tree stage with estimated wires
(``make check-idle-power CHECK_STAGE=cts``).

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 12 12 12

   * - Run
     - Change
     - Paused, tree stage
     - Paused, routed
     - Full load, mW
     - Tree levels
   * - route-5c
     - release 1.0
     - 13.74%
     - 14.23%
     - 20.198
     - 13
   * - pp-a
     - root gates that stay shut while paused grouped at the mouth of the clock's
       entry channel, release 1.0's netlist
     - 13.17%
     - 13.38%
     - 20.316
     - 13
   * - pp-b
     - ring phase, root gate group, pins placed by query
     - 9.71%
     - 9.81%
     - 19.640
     - 13
   * - pp-c
     - ring phase, root gate group, release 1.0's pins, decoupling cells
     - not run
     - 10.17%
     - 20.859
     - 15
   * - pp-d
     - ring phase, root gates as in 1.0, release 1.0's pins, decoupling cells
     - not run
     - 10.99%
     - 20.564
     - 15
   * - pp-e
     - as pp-d, each root gate moved to the centre of its clock pins
     - not run
     - 10.93%
     - 20.664
     - 15
   * - pp-f
     - as pp-d, the tree builder allowed to copy clock gates
     - not run
     - 11.52%
     - 20.784
     - 14
   * - pp-g
     - as pp-d, tree skew limit 0.32 ns in place of 0.15 ns
     - not run
     - 12.03%
     - 20.251
     - 16
   * - route-6
     - as pp-d, output ports driven by buf_2 (see below)
     - not run
     - 11.14%
     - 20.584
     - 15

The root gate group (pp-a) saved far less than the trunk's power. The trunk still had
to reach the ungated flops and the three gates that open while paused, with the same
delay buffers, and kept 48 of its cells. With the new ring phase the group saved 0.8
points (pp-c against pp-d) but cost 1.5% of full-load power: the trunk lost 0.18 mW
and the trees behind the gates gained 0.39 mW, since each moved gate ran a long
branch of its own from the channel. The ring phase alone meets the target, so the
root gates stay beside their flops, and the group's commit was taken back (trial
commit c2a8ed0). Moving each gate to the centre of its own clock pins (pp-e) changed
neither figure, and copying gates (pp-f) raised both. A looser skew limit (pp-g)
brought full-load power back within 1% of release 1.0 but raised paused power to
12.03%, and with a tree skew of 187 ps before routing it would put the port
registers at risk of the 300 ps bound of sign-off's clock check, so it was not kept.

The pins moved with the new netlist in pp-b (``core_clk`` from met2 at 1,468.55 um to
met4 at 1,483.5 um), and the pin stage now places every pin from release 1.0's
table. From then on the tree grew two levels deeper and 0.58 mW heavier at full load
than release 1.0's, whatever was done at the root gates. The deepest tree is the one
behind ``u_item_gate.u_access_gate``, which feeds 66 word gates of the mask and
priority registers across the item area, and its inferred gates stand five to six
cells below it in pp-d against two to four in release 1.0. The other trees are
balanced against it. The change that caused this could not be isolated: the same
netlist with pins placed by query (pp-b) built a tree of 13 levels.

Output port slew
----------------

A whole sign-off of pp-d failed one item: the slew at 10 output ports on the south
edge (``scan_out[13]``, ``apb_prdata``, ``apb_pready``) reached 0.50 to 0.55 ns against
the constraints' 0.5 ns. ``buffer_ports`` had taken buf_1 for the outputs, placed up
to 70 um from their pins, where release 1.0's repair had left buf_2 beside the pins
(0.18 to 0.20 ns). The flow's own limits report showed the same ports. The clock tree
stage now buffers the outputs with ``OUTPUT_PORT_BUFFER`` (buf_2), and route-6 has no
slew, capacitance or fanout violation in either mode.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Target
     - route-6 (frozen)
     - eco-3 (change order)
   * - paused standard-cell power
     - at most 12% (design), 15% (requirement)
     - 2.293 mW, 11.14%
     - 2.366 mW, 11.19%
   * - full-load standard-cell power
     - at most 1% above 1.0 (20.198 / 20.703 mW)
     - 20.584 mW, +1.91%, missed
     - 21.148 mW, +2.15%, missed
   * - gated core flops
     - at least 90%
     - 99.4%
     - 99.4%
   * - SRAM read margin beyond sign-off slack
     - positive
     - 1.588 ns
     - 0.988 ns
   * - decoupling cells
     - none before
     - 250,033 cells, 9.85 nF
     - 249,832 cells, 9.84 nF

Paused power fell by 0.58 mW (3.1 points), all of it from the ring phase. The
full-load target of this release is missed by 0.9 points on the frozen block and 1.2
points on the change order, whose repair was widened (run record "Eco-3: the change
order on route-6"). Its cause is
the deeper clock tree behind the gates (+0.57 mW), against which the ring phase and
the other logic saved 0.18 mW. The decoupling cells add 0.07 mW at full load, through
the capacitance of their layers under the routed wires (pp-c with and without them).

Not checked: dynamic drop with the decoupling cells. The clock tree's depth was
compared by cells from the clock port, not by the tree builder's own balancing
report, which the logs do not keep per gate.
