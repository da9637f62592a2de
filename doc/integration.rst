Phasmid-DTU integration notes
=============================

Phasmid-DTU is delivered as a hard block for the top level of the central trigger
ASIC. This note tells you what the hand-off views contain and what the top level must
provide. The behaviour at the ports is in the Phasmid-DTU interface document, and the
derivation of every size and budget is in the Phasmid-DTU specification.

Views
-----

``make handoff`` writes the views of the routed block into build/handoff/.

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
   * - ``phasmid_dtu_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics extracted from the final layout, maximum, nominal and minimum RC
   * - ``phasmid_dtu_func.sdc``, ``phasmid_dtu_shift.sdc``
     - constraints of the two modes, as the block was signed off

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
block, measured from those ends at the workload's power, is 2.74 mV (0.15% of
1.80 V) in the first full sign-off run. The block's budget is 3% of each rail; the
chip's grid drop up to the strap ends adds to it, so the chip must keep its own share
within what its total budget leaves after the block's 3%. The SRAMs' ``vccd1`` and
``vssd1`` are joined to ``VPWR`` and ``VGND`` inside the block.

Clocks, resets and modes
------------------------

``core_clk`` (80.16 MHz) comes from the chip PLL and ``apb_pclk`` (25 MHz) from the
control bus. They are asynchronous, and every path between them passes a synchronizer
or the APB handshake. ``core_clk`` must reach the block's pin with a duty cycle of 45%
to 55%. The SRAM reads take half a cycle from the falling edge, and the block's
constraints allow for that range and no more. Port budgets were signed off against the mean arrival of each
clock at the block's registers, so the top must balance its clock to the block's
clock pins by the latency that the timing model gives, and hold the input and output
budgets of the interface document outside the block: items 5.6 ns, busy lines and
strobes 6.2 ns, accept outputs 6.8 ns, the after-veto word 5.0 ns, APB 16 ns.

``core_rst_n`` and ``apb_presetn`` may be asserted asynchronously; each is released
inside the block through a two-flop synchronizer. The block was signed off with a
``sky130_fd_sc_hd__buf_4`` driving every input and 20 fF on every output.

In scan shift, ``scan_en`` and ``scan_mode`` are 1 and the tester clocks both clock
ports at 20 MHz. There are 16 chains: chains 0 to 14 in the core clock domain, about
600 flops each, and chain 15 in the APB domain, 97 flops. ``scan_in[k]`` feeds chain
*k* and ``scan_out[k]`` ends it. ``scan_mode`` bypasses the reset synchronizers and
holds every SRAM chip select inactive, so the SRAMs are not tested through scan.

Paused power
------------

The counting room's heat budget assumes the paused state. When ``CTRL.RUN`` is 0 and
the block has drained, only crossing timing, run control, the synchronizers and the
APB bridge stay clocked, and the block's standard-cell power is 14.23% of full load
at the typical corner (the project's paused-power script on the routed netlist of
route-5c), and 14.31% after the change order on its heavier wires. This is within
the 15% target, but with little margin. Clock wiring added at the top between the
PLL and the block's ``core_clk`` pin counts against it if it is booked to the block.
