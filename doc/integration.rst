Phasmid-DTU integration notes
=============================

Phasmid-DTU is delivered as a hard block for the top level of the central trigger
ASIC. This note tells you what the hand-off views contain and what the top level must
provide. The behaviour at the ports is in the Phasmid-DTU interface document, and the
derivation of every size and budget is in the Phasmid-DTU specification. Figures
below come from the release 1.1 run, named in the README's section Release 1.1.

Release 1.1 drops into the place of release 1.0. Its outline, pin names, shapes,
layers and positions, supply pins and port budgets equal release 1.0's in both sets
of views, and only the mean clock arrivals beside the timing models have moved (see
Port budgets on the abstract). A chip that keeps release 1.0 rebuilds it from commit
0595f9f.

Views
-----

The block comes in two sets of views. Take the set that matches the kit that the chip
is built and extracted with.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Set
     - Built by
     - Use it with
   * - frozen block
     - ``make handoff``, in build/handoff/
     - the current sky130hd kit
   * - change order
     - ``make eco-handoff``, in build/handoff_eco/
     - the updated kit, whose met1 to met3 capacitance is 12% higher and which bans
       the a2111, o2111, mux4 and dlygate4sd1 cells

The change order is an ECO of the frozen layout. Outline, pins, metal layers, supply
pins, port budgets and the function are the same in both sets, so a floorplan made
with one set holds for the other. The cells that the updated kit bans were replaced
by allowed cells, their nets rerouted, and timing repaired on the new wires with
hold buffers and a few resized cells. The netlist, parasitics and timing models
differ from the frozen set's by those changes. Each set holds the following files.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``phasmid_dtu.gds``
     - layout merged with the kit's cells and the nine SRAM macros
   * - ``phasmid_dtu.lef``
     - abstract: outline, pins, obstructions, and the met5 supply pins
   * - ``phasmid_dtu.v``
     - final netlist, with scan stitched
   * - ``phasmid_dtu_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written in
       a session with only its own corner loaded
   * - ``phasmid_dtu_slow_clock_arrival.csv``, ``_typical_``, ``_fast_``
     - mean clock arrival at the block's registers for each clock, written beside
       each model by the same session (generated, see Port budgets on the abstract)
   * - ``phasmid_dtu_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics extracted from the final layout, maximum, nominal and minimum RC
       (the change order's with the updated kit's rules)
   * - ``phasmid_dtu_func.sdc``, ``phasmid_dtu_shift.sdc``
     - constraints of the two modes, as the block was signed off

The hand-off stage reads each SDC on the hand-off netlist and compares the ports of
the abstract and of each timing model with the netlist's. In the release run nothing
was unmatched in either set.

The SRAM Liberty files of the kit have a typical view only. The timing models include
the 10% derate that the block carries on the macros, so at the top you should not
derate the block's arcs again for that reason.

Outline and pins
----------------

The die is 3,078.03 × 2,052.02 um, a 3:2 landscape rectangle. Pins stand on the die
edge, grouped by interface: items on the west edge, the after-veto word on the east
edge, accept, busy lines and strobes in a gap west of the centre of the north edge,
and APB, clocks, resets and scan in the channel near the centre of the south edge.
Place the block so that these edges face their neighbours: the item formation block
to the west, readout to the east, the fan-out and the busy inputs to the north.

The block routes signals on met1 to met4 only. met5 inside the outline carries the
block's own supply straps, so the top must not route over the block on met5. The core
is inset at least 15 um from the die edge; the ties of the SRAMs' unused ports run
through that margin, and the abstract covers them as obstructions.

Power
-----

``VPWR`` and ``VGND`` are fed only at the ends of the block's horizontal met5 straps
(1.6 um wide, 27.2 um pitch) on the west and east die edges, where they stand as
pins. Join the chip's straps to these ends on both edges. The static drop inside the
block, measured from those ends at the workload's power, is 2.76 mV (0.154% of
1.80 V) for the frozen block and 2.79 mV (0.155%) for the change order. The block's budget
is 3% of each rail; the chip's grid drop up to the strap ends adds to it, so the chip
must keep its own share within what its total budget leaves after the block's 3%. The
SRAMs' ``vccd1`` and ``vssd1`` are joined to ``VPWR`` and ``VGND`` inside the block.

Every gap of three free sites or more in the rows holds decoupling cells (decap_3 to
decap_12): 250,033 cells on the frozen block and 249,832 on the change order, which
give 9.85 nF and 9.84 nF between ``VPWR`` and ``VGND`` at 1.80 V and tt, from a
small-signal simulation of each cell with the kit's transistor models (``make
decap-capacitance``). Only static drop was analysed, so the decoupling has not been
checked against the block's switching currents.

Clocks, resets and modes
------------------------

``core_clk`` (80.16 MHz) comes from the chip PLL and ``apb_pclk`` (25 MHz) from the
control bus. They are asynchronous, and every path between them passes a synchronizer
or the APB handshake. ``core_clk`` must reach the block's pin with a duty cycle of 45%
to 55%. The SRAM reads take half a cycle from the falling edge, and the block's
constraints allow for that range and no more.

``core_rst_n`` and ``apb_presetn`` may be asserted asynchronously; each is released
inside the block through a two-flop synchronizer. The block was signed off with a
``sky130_fd_sc_hd__buf_4`` driving every input and 20 fF on every output.

In scan shift, ``scan_en`` and ``scan_mode`` are 1 and the tester clocks both clock
ports at 20 MHz. There are 16 chains: chains 0 to 14 in the core clock domain, about
600 flops each, and chain 15 in the APB domain, 97 flops. ``scan_in[k]`` feeds chain
*k* and ``scan_out[k]`` ends it. ``scan_mode`` bypasses the reset synchronizers and
holds every SRAM chip select inactive, so the SRAMs are not tested through scan (see
Production test of the SRAMs).

Port budgets on the abstract
----------------------------

The port budgets of the interface document hold outside the block: items 5.6 ns, busy
lines and strobes 6.2 ns, accept outputs 6.8 ns, the after-veto word 5.0 ns, and APB
16 ns. They were signed off against the mean arrival of each clock at the block's
registers. The hand-off SDCs express this with a ``-reference_pin`` on a register
clock pin inside the block, so they read only with the block's netlist.

At a top level that reads the LEF abstract and the timing model, the clock arrives at
the block's clock pin, and the model's arcs already include the block's own clock
tree. To apply a budget there, count from the block's clock pin and move it by the
mean arrival of the same clock and corner:

* an input budget *D* becomes an input delay of *D* plus the mean arrival,
* an output budget *D* becomes an output delay of *D* minus the mean arrival,

for ``-max`` and ``-min`` alike. The mean arrivals of the release run are listed
below, with their move from release 1.0, and each set's CSV files hold them for its
own corners. A top level that applied release 1.0's arrivals must apply these. They count from the
block's clock pin with no driver in front of it, as the timing models do. Sign-off's
own clock arrival figures count from an ideal edge ahead of the ``buf_4`` on each
clock port, so they read 0.06 to 0.27 ns later, the most for ``core_clk`` at the slow
corner.

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Clock
     - Corner
     - Frozen block (from 1.0)
     - Change order (from 1.0)
   * - ``core_clk``
     - slow
     - 3.208 ns (+0.075)
     - 3.303 ns (+0.094)
   * - ``core_clk``
     - typical
     - 1.707 ns (+0.008)
     - 1.755 ns (+0.016)
   * - ``core_clk``
     - fast
     - 1.118 ns (−0.005)
     - 1.147 ns (0.000)
   * - ``apb_pclk``
     - slow
     - 0.750 ns (−0.074)
     - 0.760 ns (−0.083)
   * - ``apb_pclk``
     - typical
     - 0.402 ns (−0.043)
     - 0.407 ns (−0.048)
   * - ``apb_pclk``
     - fast
     - 0.270 ns (−0.030)
     - 0.273 ns (−0.033)

For example, at the slow corner the frozen block's items become an input delay of
8.808 ns (``-max``) and 3.208 ns (``-min``) against ``core_clk`` at the block's pin,
and its accept outputs an output delay of 3.592 ns (``-max``) and −3.208 ns
(``-min``).

If the top's clock tree instead reaches the block's clock pins earlier by the mean
arrival, so that the block's registers are clocked with the top's own, the budgets
apply unchanged against the top's clock. Do not move them as well in that case.

Production test of the SRAMs
----------------------------

The block contains no memory self-test, and scan holds every SRAM chip select
inactive, so neither scan nor a built-in test reaches the nine macros. Over APB in
the functional mode you can exercise only the following:

* ``COMMAND.CLEAR_BUNCH`` writes 0 to every row of the seven bunch-counter macros,
  and ``BUNCH_COUNT[b]`` reads each row back,
* running crossings with chosen busy lines, items and priorities write counts of
  your choice into the bunch rows (16-bit live and accept counts, one step a
  crossing), which ``BUNCH_COUNT[b]`` reads back,
* after a core reset the sweep writes every history record, and each crossing then
  writes a record whose accept and cause bits follow the traffic, which
  ``HISTORY[i]`` reads back through port 0,
* the history macros' port 1 is seen only through the window rules' vetoes.

This leaves untested: arbitrary data patterns (the bunch rows take only zeros and
counts, so the upper bits of each count field need 32,768 or more crossings to set),
march sequences for address decoder and coupling faults, the history macros' port 1
as a read port in its own right, and port 1 of the bunch-counter macros, which is
tied off. A production test of the SRAMs is an open point for the chip's test plan,
whether as a memory self-test at the chip or as a functional pattern over APB.

Metal fill and density
----------------------

The block carries decoupling and filler cells in every free site but no metal fill,
and its sign-off did not check the density rules. Metal fill and the density checks belong
to the chip: fill the block's area with the rest of the chip at the chip's fill step,
ahead of the chip's final DRC.

Paused power
------------

The counting room's heat budget assumes the paused state. When ``CTRL.RUN`` is 0 and
the block has drained, only crossing timing, run control, the synchronizers, three
gates that open once a crossing and the APB bridge stay clocked, and no SRAM pin
moves. The block's standard-cell power is then 11.14% of full load at the typical
corner for the frozen block (2.29 mW against 20.58 mW) and 11.19% for the change
order on its heavier wires (2.37 mW against 21.15 mW), from the project's
paused-power script on each routed netlist. The limit is 15%, and the block's own
design target 12%. Release 1.0 took 14.23% and 14.31%. Clock wiring added at the top
between the PLL and the block's ``core_clk`` pin counts against the figure if it is
booked to the block.

Full-load power on the same workload is 1.9% and 2.2% above release 1.0's (20.20 mW
and 20.70 mW), against the 1% that release 1.1 aimed at, because its clock tree
behind the gates came out deeper. Budget the chip's full-load heat with the figures above.
