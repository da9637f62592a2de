Spare cells and the metal revision
==================================

These runs put spare cell groups into the frozen block's base layers and took the
metal revision's change on them, on the change order's routed database. Each spares
run is ``make final eco-final`` from a clean stage chain, followed by the project
checks at the final and eco stages. Each metal run is the metal stage alone on the
change order of the spares run named. Power is the paused-power check's, at tt, from
the testbench's workload and paused windows. Slack is the flow's own unless the row
says sign-off.

Where to place the groups
-------------------------

spares-1 inserted the groups after global placement, before legalization. The logic
then legalized around them, the clock tree came out differently, and full-load power
rose to 20.791 mW, 1.006% above release 1.1's 20.584 mW, just past the 1% target.
spares-2 legalizes the logic first, locks it, and lets the spares take free sites
around their points. The logic's placement is then release 1.1's, and both power
figures came out below release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 10 10 10 14

   * - Run
     - Spares
     - Setup frozen
     - Setup change order
     - Full load frozen, mW
     - Full load change order, mW
     - Paused frozen / change order
   * - release 1.1
     - none
     - 1.694 (sign-off)
     - 1.427 (sign-off)
     - 20.584
     - 21.148
     - 11.14% / 11.19%
   * - spares-1
     - 21 groups of 23 drive-1 cells in 300 um tiles, placed before legalization
     - 2.081
     - 1.863
     - 20.791
     - 21.352
     - 11.09% / 11.17%
   * - spares-2
     - as spares-1, placed after legalization with the logic locked
     - 1.658
     - 1.547
     - 20.523
     - 21.050
     - 10.94% / 11.00%
   * - spares-4
     - 34 groups of 28 cells of drive 2, in 250 um tiles, two of them beside the
       register bus's and the decision unit's registers
     - 1.049
     - 0.631
     - 21.026
     - 21.848
     - 11.03% / 11.12%
   * - spares-5
     - 32 groups of 24 cells of drive 2, in 250 um tiles
     - 1.367
     - not reached: the change order stopped on a routing loop on a spare tie net
     - 20.965
     - not reached
     - 11.02% / not reached
   * - spares-6
     - as spares-2, rebuilt (the same groups)
     - as spares-2
     - as spares-2
     - not measured
     - not measured
     - not measured
   * - spares-7
     - 21 groups of 25 drive-1 cells in 300 um tiles (three inverters and two buffers
       each), and two more amid the cells of the register bus and the decision unit
     - 1.717
     - not kept in the summary (see the sign-off of the release)
     - 20.754
     - 21.276
     - 11.08% / 11.10%

spares-2 also passed sign-off's design, structure, equivalence, RTL, crossings,
placement, electrical, slack, clocks and constrained checks with the spares in
place (``--only`` run of the frozen configuration, 10 passed): flops with the clock
tied low are not flagged, and unused spares need no entry. The project checks passed
on spares-2, spares-4 and spares-5's frozen block; the gated-flop check leaves out the
spare flops whose clock is still tied low (63 in spares-2), and it was seen to fail
once with a logic flop's clock moved onto a spare tie net.

spares-4's larger groups beside the register bus and the decision unit sit in the
densest logic, and its full-load power missed the 1% target by 1.1 points at the
frozen block and 2.3 points at the change order, with 0.6 ns less setup slack at the
change order. spares-5, without those two groups, still missed it by 0.85 points at
the frozen block. Drive-2 cells take more of the free sites that the clock tree and
repair need in the dense logic, and that placement is not kept. spares-7 keeps the
drive-1 mix of spares-2 with one more inverter and one more buffer a group, and adds
the two groups amid the cells (not the registers) of the register bus and the
decision unit, whose register centroid had fallen 300 um from its decode logic. It
meets the full-load target at both levels (+0.83% and +0.61%).

Mapping the change onto spares
------------------------------

The functional change needs 17 gates in gate form: the ``PREVENT_HIGH`` flop and its
load mux, an a21oi and two inverters for the veto, and twelve gates for the ``ID``
and ``CTRL`` read-back (runs metal-1 to metal-9 refined this). Sign-off's
equivalence check passed on the first complete mapping (metal-4 on spares-2: design,
structure, crossings, equivalence, antenna and slack passed), so the gate form is
right. What took the runs was electrical.

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 12 18

   * - Run
     - Base
     - Mapping
     - Setup
     - Limits
   * - metal-1
     - spares-2
     - veto on one load of busy or full only (left the accept path unchanged)
     - 1.271
     - not checked, withdrawn
   * - metal-2
     - spares-2
     - veto on every logic input of the busy flag, through an and2_1 and an or2_1
     - 0.183
     - not checked
   * - metal-4
     - spares-2
     - veto as a21oi_1 and two inverters
     - 0.831, sign-off passed slack
     - sign-off: 37 slew and 3 load misses, worst 2.41 ns on a nor2_1 driving 84 fF
       between groups 300 um apart
   * - metal-5 to 7
     - spares-4
     - drive-2 spares, nearest spare of each kind to the logic it joins, buffers on
       nets between groups
     - 0.43 to 0.63
     - 44, then 29, then 20 misses, on weak logic cells tapped 60 to 80 um away
   * - metal-8, 9
     - spares-4
     - the local-read term taken from the answer error register's input, driven by
       an inv_8, in place of the and4_1 local-address decode
     - 0.632, sign-off 0.804
     - sign-off: 8 pins over at ss, worst 0.518 ns on an untouched clock net
       (``clknet_0_u_item_gate__00019_``) beside the new wires

   * - metal-10 to 13
     - spares-7
     - the 21 gates in the two groups at the register bus and decision unit; the word
       decoded from the address register's bits in place of the weak decode cells;
       tree branches weighed by their drive; a nor2_1 driving two loads replaced by
       an and2 feeding a nand3 with one input on the tie high net
     - 1.389, sign-off passed slack
     - none in the stage; sign-off passed electrical

Lines from the last sign-off run of metal-9 (electrical and slack only)::

   FAIL  electrical   17 of 19 items passed, 235 s
           fail slew/func/ss_100C_1v60: 8 pins over; worst clkbuf_2_0__f_u_item_gate__00019_/A 0.5176 ns (at most 0.5)
   PASS  slack        45 of 45 items passed, 236 s

The lesson for the base layers is that a metal fix taps weak cells of the logic, and
those can take only a short new wire, while larger groups placed into the densest
logic cost full-load power. spares-7 answers both with drive-1 groups placed amid the
cells of the two units where such fixes land, with two buffers each for the nets that
leave a group, and the mapping avoids the weak decode cells by decoding from
registers.

The metal revision of release 1.2
---------------------------------

The last mapping (metal-13 on spares-7, timed again on sign-off's extraction in
xfix-2) takes 21 of the 552 spare cells, all in the groups amid the register bus
(group 21) and the decision unit (group 22), and leaves 531 unused (listed by the
stage in its report ``metal_spares_unused.txt``). It orphans no cell. The table below
is eco/metal_spares.csv, the written table that the stage reads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Spare cell
     - Gate
   * - ``spare_22_sdfrtp_1_1``
     - CTRL.PREVENT_HIGH register
   * - ``spare_22_mux2_1_0``
     - CTRL.PREVENT_HIGH load on a CTRL write
   * - ``spare_22_a21oi_1_0``
     - busy or preventive cause while PREVENT_HIGH (inverted)
   * - ``spare_22_inv_2_1``
     - busy or preventive cause while PREVENT_HIGH
   * - ``spare_22_inv_2_2``
     - the same inverted for the loads that take busy inverted
   * - ``spare_21_nor3_1_0``
     - local read of a local address with no unit answer
   * - ``spare_21_buf_4_1``
     - local read to the decode
   * - ``spare_22_nor2_1_2``
     - address bits 5 and 4 clear
   * - ``spare_22_and2_1_0``
     - local read with address bits 5 and 4 clear
   * - ``spare_22_nor2_1_0``
     - address bits 3 and 2 clear
   * - ``spare_22_nand2_1_2``
     - no local read of ID
   * - ``spare_22_buf_4_0``
     - no local read of ID to answer bit 0
   * - ``spare_22_nand3_1_0``
     - local read with address bit 2 set and bits 5 and 4 clear (inverted)
   * - ``spare_22_nor2_1_1``
     - local read of CTRL
   * - ``spare_22_nand2_1_0``
     - no CTRL.PREVENT_HIGH read as 1
   * - ``spare_22_nand2_1_1``
     - ID bit 1 or CTRL.PREVENT_HIGH
   * - ``spare_22_buf_4_1``
     - ID bit 1 or CTRL.PREVENT_HIGH to answer bit 1
   * - ``spare_21_and2_1_0``
     - answer bit 0
   * - ``spare_21_buf_4_0``
     - answer bit 0 to its register
   * - ``spare_21_nor2_1_0``
     - answer bit 1 (inverted)
   * - ``spare_21_inv_2_2``
     - answer bit 1

The stage moved three pins of the change order's logic: the D pins of answer bits 0
and 1, and the one logic input that the busy flag reached in this database, which now
takes the new veto term inverted. It rerouted 40 nets: the 21 that the spares drive,
the tie nets of the two groups, ``CTRL.RUN``'s leaf clock net, and the nets whose pins
it joined or moved. Sign-off's frozen check passed with the base layers, ports, pins,
pin order and outline held to the change order's final DEF.

.. list-table:: Change order and metal revision, sign-off's figures (partial record
   runs on the xfix-2 build)
   :header-rows: 1

   * - Figure
     - Change order
     - Metal revision
   * - setup slack, ss_100C_1v60
     - 1.645 ns
     - 1.632 ns
   * - hold slack, ff_n40C_1v95
     - 0.081 ns
     - 0.081 ns
   * - cell area
     - 584,730 um²
     - 584,730 um²
   * - wire length
     - 3,650,500 um
     - 3,652,700 um
   * - power at sign-off's corner
     - 54.206 mW
     - 54.215 mW

Not done in this work
---------------------

* spares-5's change order stopped on a loop in a spare tie net's wiring, and was not
  repaired, since that placement was not kept.
* The whole sign-offs of the three levels on spares-7 are in the release record.
