Phasmid-DTU integration notes
=============================

Phasmid-DTU is delivered as a hard block for the top level of the central trigger
ASIC. This note tells you what the hand-off views contain and what the top level must
provide. The behaviour at the ports is in the Phasmid-DTU interface document, and the
derivation of every size and budget is in the Phasmid-DTU specification. Figures
below come from the release 1.4 run, named in Phasmid-DTU releases, section Release
1.4.

Release 1.4 drops into the place of releases 1.3, 1.2, 1.1 and 1.0. It has release
1.3's function, registers and ``ID``, and takes less power. Its outline, pin names,
shapes, layers and positions, supply pins and port budgets equal release 1.3's in
both sets of views, and only the mean clock arrivals beside the timing models move
(see Port budgets on the abstract). A chip that keeps release 1.3 rebuilds it from
commit 844fe01, release 1.2 from commit 868c0a0, release 1.1 from commit 34c0d88, and
release 1.0 from commit 0595f9f (Phasmid-DTU releases, section Release 1.4, says
how).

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
pins and port budgets are the same in both sets, so a floorplan made with one set
holds for the other, and the frozen block and the change order have the same
function. The cells that the updated kit bans were replaced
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

Revisions
---------

Software tells the revisions apart by ``ID``: 0x50445401 for the frozen block and
the change order of releases 1.0 to 1.2, 0x50445402 for release 1.2's metal revision,
and 0x50445403 for both sets of releases 1.3 and 1.4, which share their RTL. Release 1.3 has ``CTRL.PREVENT_HIGH`` in
its RTL, with the function, reset and register of the metal revision, and the memory
self-test (see Memory self-test), which the earlier revisions lack. A chip on release
1.2's metal revision builds its views from commit 868c0a0 (``make metal-handoff``).

The block's base layers carry spare cells for later metal fixes, in 29 groups
(725 cells, see the specification's section Spare cells). They are tied off, draw only
leakage, and appear in the netlists of both sets under names that begin with
``spare_``. They are on no scan chain, and the chip's test program must not expect
them there.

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
block, measured from those ends at the workload's power, is 2.78 mV (0.155% of
1.80 V) for the frozen block and 2.81 mV (0.156%) for the change order. The block's budget
is 3% of each rail; the chip's grid drop up to the strap ends adds to it, so the chip
must keep its own share within what its total budget leaves after the block's 3%. The
SRAMs' ``vccd1`` and ``vssd1`` are joined to ``VPWR`` and ``VGND`` inside the block.

Every gap of three free sites or more in the rows holds decoupling cells (decap_3 to
decap_12): 245,921 cells on the frozen block and 245,824 on the change order.
Release 1.1's 250,033 and 249,832 cells gave 9.85 nF and 9.84 nF between ``VPWR`` and
``VGND`` at 1.80 V and tt, from a small-signal simulation of each cell with the kit's
transistor models (``make decap-capacitance``); the release 1.3 counts are 1.6% lower
and were not simulated again. Only static drop was analysed, so the decoupling has not been
checked against the block's switching currents.

Clocks, resets and modes
------------------------

``core_clk`` (80.16 MHz) comes from the chip PLL and ``apb_pclk`` (25 MHz) from the
control bus. They are asynchronous, and every path between them passes a synchronizer
or the APB handshake. ``core_clk`` must reach the block's pin with a duty cycle of 45%
to 55%. The SRAM reads take half a cycle from the falling edge, and the block's
constraints allow for that range and no more.

``core_rst_n`` and ``apb_presetn`` may be asserted asynchronously; each is released
inside the block through a two-flop synchronizer. The chip must keep ``apb_pclk``
running through a core reset, at 10 MHz or more until 0.5 us after its release, as
the interface document's section Clocks and crossings requires. The block was signed
off with a ``sky130_fd_sc_hd__buf_4`` driving every input and 20 fF on every output.

In scan shift, ``scan_en`` and ``scan_mode`` are 1 and the tester clocks both clock
ports at 20 MHz. There are 16 chains: chains 0 to 14 in the core clock domain, about
600 flops each, and chain 15 in the APB domain, 97 flops. ``scan_in[k]`` feeds chain
*k* and ``scan_out[k]`` ends it. ``scan_mode`` bypasses the reset synchronizers and
holds every SRAM chip select inactive, so the SRAMs are not tested through scan; the
block's memory self-test tests them (see Memory self-test).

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

for ``-max`` and ``-min`` alike. The mean arrivals of the release 1.4 run are listed
below, with their move from release 1.3, and each set's CSV files hold them for its
own corners. A top level that applied release 1.3's arrivals must apply these. They
count from the block's clock pin with no driver in front of it, as the timing models
do. Sign-off's own clock arrival figures count from an ideal edge ahead of the
``buf_4`` on each clock port, so they read somewhat later, the most for ``core_clk``
at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Clock
     - Corner
     - Frozen block (from 1.3)
     - Change order (from 1.3)
   * - ``core_clk``
     - slow
     - 3.616 ns (-0.088)
     - 3.728 ns (-0.095)
   * - ``core_clk``
     - typical
     - 1.948 ns (-0.050)
     - 2.008 ns (-0.053)
   * - ``core_clk``
     - fast
     - 1.274 ns (-0.045)
     - 1.310 ns (-0.048)
   * - ``apb_pclk``
     - slow
     - 0.726 ns (-0.172)
     - 0.738 ns (-0.173)
   * - ``apb_pclk``
     - typical
     - 0.391 ns (-0.094)
     - 0.397 ns (-0.095)
   * - ``apb_pclk``
     - fast
     - 0.263 ns (-0.063)
     - 0.267 ns (-0.063)

For example, at the slow corner the frozen block's items become an input delay of
9.216 ns (``-max``) and 3.616 ns (``-min``) against ``core_clk`` at the block's pin,
and its accept outputs an output delay of 3.184 ns (``-max``) and −3.616 ns
(``-min``).

If the top's clock tree instead reaches the block's clock pins earlier by the mean
arrival, so that the block's registers are clocked with the top's own, the budgets
apply unchanged against the top's clock. Do not move them as well in that case.

Memory self-test
----------------

The block tests its nine SRAMs itself. The chip's test program starts the test over
APB, with the block in the functional mode and both clocks running, and reads the
result back; no pin, mode or pattern file of the tester is needed. The registers and
their rules are in the interface document's section Memory self-test, and what the
test does inside the block in the specification's section of the same name.

The sequence for a production test is:

#. Release both resets. Right after a core reset the block is paused and its ring not
   yet swept, so ``MBIST_STATUS.READY`` (bit 3) is 1 at once. On a block that has run,
   write ``CTRL`` = 0 (or 2, to keep ``PREVENT_HIGH``) and read ``MBIST_STATUS`` until
   ``READY`` is 1: the pause takes effect at the next bunch 0, the emulators drain,
   and the ring then writes 1,024 records without an accept.
#. Write ``MBIST_CTRL`` = 0x800001FF to test all nine macros.
#. Read ``MBIST_STATUS`` until ``DONE`` (bit 1) is 1. The test takes 30,728 core cycles
   from the edge that takes the write, 0.383 ms at 80.16 MHz (the testbench's run
   ``+test=mbist``), so a first read after 0.4 ms normally finds it done.
#. ``PASS`` (bit 2) = 1 is a pass. Otherwise bits 16 to 8 (``FAIL``) name every failing
   macro, and ``MBIST_FAIL`` the first failing read: ``MACRO`` (bits 19:16, 0 to 6 the
   bunch macros, 7 and 8 the history macros), ``ROW`` (bits 9:0), ``ELEMENT`` (bits
   14:12) and ``BACKGROUND`` (bit 15). For example 0x80031064 is macro 3
   (``u_bunch_ram_3``), row 100, element 1 (⇑ read 0, write 1) on the solid
   background.
#. A passing test leaves every row at 0, so the block can run at once: write ``CTRL``
   = 1 (or 3). The history ring and the bunch counts read as after a sweep and a
   ``CLEAR_BUNCH``.

A core reset during the test stops it and clears the result; an APB reset does not
reach it. The test runs at the core clock with the macros' functional edges, so run it
at the chip's test supply, temperature and clock to screen the macros at speed.

The test covers, on all nine macros, every stuck-at and transition fault of a cell,
the address decoder faults of port 0, and coupling faults between cells of different
words, with a solid background and a checkerboard laid on the physical array; and on
the two history macros, port 1's read path and address decoder, with two March
elements that read through port 1. It does not cover port 1 of the bunch macros,
which is tied off, the write mask pins, which are tied to all ones, coupling between
bits of one word, data retention, or a port-1 read on the same edge as a port-0
write. Nor does it cover the functional input of the collar muxes in front of the
macros and the pin drivers behind them: in scan the macros are not observed and their
chip selects are held inactive, and the self-test drives them through the test input.
That part is left to the chip's test plan (memory-aware pattern generation, or
observation logic in a later revision).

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
moves. The self-test's sequencer, stages and collars are clocked only while a test
runs. The block's standard-cell power is then 11.51% of full load at the typical
corner for the frozen block (2.408 mW against 20.924 mW) and 11.54% for the change
order on its heavier wires (2.480 mW against 21.484 mW), from the project's
paused-power script on each routed netlist with sign-off's extraction in the release
1.4 run. The limit is 15%, and the block's own design target of 12% holds on both.
The spare cells add only leakage. Clock wiring added at the top between the PLL and
the block's ``core_clk`` pin counts against the figure if it is booked to the block.

Full-load power on the same workload is 1.5% (frozen block) and 1.8% (change order)
above release 1.2's, within this release's bound of 2%, and 1.1% under release
1.3's (Phasmid-DTU releases, section Release 1.4, and runs/power_recovery.rst).
Budget the chip's full-load heat with these figures. The power of a running
self-test was not measured.
