Extraction correlation: flow against sign-off
=============================================

The routed block is extracted twice. The finishing stage and the change order
extract in the router's own session with its ``extract_parasitics``, and their SPEF
files feed the flow's timing, its repairs and the hand-off views. Sign-off reads the
final DEF into OpenROAD and extracts it with OpenROAD's extractor. The two disagreed
by up to a third on short nets, and a net of the change order's first trial broke the
slew limit at sign-off while the flow put it well inside. This record gives the
cause and a fix, shown on the layouts of release 1.1 (route-6 and eco-3) and on the
main branch.

You can repeat the comparison with ``make extraction-correlation``, which takes about
five minutes. It runs sign-off's parasitics check on ``build/flow/final.def`` into
``build/xcorr/signoff_parasitics``, then ``scripts/extraction_correlation.py``, which
compares the SPEF files of each corner net by net and times the routed database on
each file in turn, in one session per corner (``scripts/extraction_timing.tcl``). The
script fails when sign-off's run read another DEF, by the digests in its report, or
when the two files are of different netlists. Both were seen to fail:

.. code-block:: text

   FAIL  sign-off's run read build/flow/final.def, and none has the content of build/xcorr/spares/final.def
   FAIL  slow: the two files are of different netlists (729 nets with other pins; for example net29847, ...)

Cause
-----

Both sides use the kit's calibre rules, ``max`` at ss_100C_1v60, ``min`` at
ff_n40C_1v95 and ``nom`` at tt_025C_1v80, with the first model of each file, and
both extract the finished layout with its fill and decoupling cells. The DEF that the
finishing stage writes is the final DEF that sign-off reads, byte for byte.
OpenROAD's extractor, given that DEF and sign-off's settings, wrote sign-off's three
SPEF files again byte for byte, the date aside. The router's extraction of the DEF
read back gives the same capacitance as of its own database, and every net of
sign-off's files is in the flow's under the same name with the same pins (the flow's
also holds four input ports without wires). The rules, the corner, the fill and the
DEF round trip are therefore not the cause. The two extractors differ:

* Sign-off's extractor sees no cell metal. With all 273,651 fill and decoupling cells
  taken out, its SPEF did not change. The router's counts the metal of the decoupling
  cells under the wires, 2.5% of the flow's total capacitance.
* The router's database keeps the via values of the platform's layer settings
  (0.38 ohm a cut on via3, 0.006 ohm on via4). Sign-off sets the kit's 9.3, 4.5, 3.41,
  3.41 and 0.38 ohm on mcon to via4. The flow's resistance is 4% low in total.
* The router prices vias and wires otherwise. A least-squares fit of each net's
  capacitance over its wire length by layer and its vias gives the router 0.10, 0.16
  and 0.08 fF more for each li1-met1, met1-met2 and met2-met3 via, 12% more per micron
  of met1, and 8% and 9% less per micron of met3 and met4. It also puts 34% of the
  capacitance into coupling, where sign-off puts 42%.

Short nets, mostly vias and met1, read high in the flow, and long met3 and met4 nets
read low.

.. list-table:: Flow over sign-off capacitance, route-6, ss_100C_1v60
   :header-rows: 1

   * - Nets
     - Count
     - 5th percentile
     - Median
     - 95th percentile
   * - under 5 um
     - 12,196
     - 1.25
     - 1.48
     - 1.91
   * - 200 to 500 um
     - 5,741
     - 0.90
     - 1.04
     - 1.17
   * - over 70% on met1
     - 15,576
     - 1.11
     - 1.29
     - 1.69
   * - over 70% on met4
     - 1,455
     - 0.86
     - 0.94
     - 1.00

The change order's net is ``net1303``, from ``rebuffer1303`` (``dlygate4sd1_1``, the
banned delay cell) to ``rebuffer1304/A``, with 147 um of met4 and 32 um of met1 and
met2. Sign-off gives it 8.4 fF of coupling to the wires beside and across it, the
router 1.8 fF. On route-6 it reads 0.0307 pF and 0.492 ns of slew at sign-off, and
0.0236 pF and 0.390 ns in the flow.

No setting of the router's extractor closes the gap. Route-6 at ss_100C_1v60:

.. list-table:: The router's extraction over sign-off's
   :header-rows: 1

   * - Router's extraction
     - Capacitance
     - Per net, 5th, 50th and 95th percentile
     - Resistance
   * - as in the flow
     - 1.070
     - 0.97, 1.21, 1.66
     - 0.961
   * - with the kit's via values
     - 1.070
     - 0.97, 1.21, 1.66
     - 0.972
   * - without fill and decoupling cells
     - 1.043
     - 0.95, 1.19, 1.65
     - 0.961
   * - ``-context_depth 1``
     - 1.048
     - 0.95, 1.19, 1.63
     - 0.961
   * - ``-context_depth 0``
     - 0.828
     - 0.74, 0.93, 1.28
     - 0.961
   * - ``-cc_model 1``
     - 1.019
     - 0.92, 1.16, 1.60
     - 0.961
   * - each older engine of ``set_extraction_version``
     - 1.005
     - 0.94, 1.11, 1.54
     - 0.965

``-cc_model 30`` and ``-coupling_threshold 1`` left the totals as they were, and
``-lef_res`` put resistance at 0.71.

Effect on timing
----------------

Each session reads the routed database, then the flow's SPEF and the constraints,
then sign-off's SPEF and the constraints again. With sign-off's files it gives
sign-off's own slack to the picosecond (1.694 ns setup at ss_100C_1v60, 0.095 ns hold
at ff_n40C_1v95), so the differences are the parasitics' alone. Pins in margin are
within 10% of the 0.5 ns slew limit, the change order's repair margin. Missed pins
are in the margin by sign-off's file only, so a repair on the flow's figures leaves
them.

.. list-table:: Route-6, functional mode, flow's SPEF / sign-off's (ns)
   :header-rows: 1

   * - Corner
     - Setup slack
     - Hold slack
     - Worst slew
     - Pins in margin
     - Missed pins
   * - ss_100C_1v60
     - 1.550 / 1.694
     - 0.439 / 0.439
     - 0.492 / 0.492
     - 34 / 6
     - 2
   * - ff_n40C_1v95
     - 3.918 / 3.907
     - 0.095 / 0.095
     - 0.228 / 0.226
     - 0 / 0
     - 0
   * - tt_025C_1v80
     - 3.447 / 3.411
     - 0.197 / 0.194
     - 0.321 / 0.315
     - 0 / 0
     - 0

The flow reads setup 0.144 ns worse at the slow corner, which is the whole gap
between route-6 and its sign-off in the table of runs, and sees 34 pins near the slew
limit where sign-off sees 6. Yet the two that it misses are sign-off's worst, the ends
of ``net1303``:

.. code-block:: text

   slow     missed pins           2
                           missed: rebuffer1304/A at 0.4922 ns by sign-off's file
                           missed: rebuffer1303/X at 0.4921 ns by sign-off's file

Eco-3 reads 1.256 against 1.426 ns of setup, with 45 pins in margin against 2 and
none missed. A build of the main branch, with the spare cells in the base layers,
missed two pins at 0.471 ns.

Fix
---

The cause is the flow's extractor, and it cannot be removed inside the router, so the
flow runs sign-off's extractor itself. A new ``flow/extract.tcl`` reads the LEFs and a
routed DEF into OpenROAD, sets the kit's resistance per via cut and writes the three
corners' SPEF files. A hook in ``tools/layout_hooks.tcl`` runs it. The finishing stage
and the change order extract with it, and the change order closes with one more round
after its own repair. That round reads this extraction of the repaired wires, runs
``repair_design`` with the repair's slew margin, and ``repair_timing`` only where a
slack misses its margin, legalizes the cells that it changed and routes them. The
fill laid after it changes nothing that sign-off's extractor sees.

Scratch sessions loaded the routed databases of route-6 and eco-3 and extracted them
as the fixed stages do. All six SPEF files were sign-off's byte for byte, so every
figure above becomes sign-off's.

.. list-table:: Route-6, ss_100C_1v60, before and after the fix
   :header-rows: 1

   * - Figure
     - Flow's extraction
     - Fixed extraction
     - Sign-off
   * - total capacitance
     - 740.81 pF
     - 692.25 pF
     - 692.25 pF
   * - setup slack
     - 1.550 ns
     - 1.694 ns
     - 1.694 ns
   * - pins in margin
     - 34
     - 6
     - 6
   * - missed pins
     - 2
     - 0
     -
   * - nets whose capacitance differs
     - 54,446 of 54,447
     - none
     -

On a scratch copy of eco-3, with its fill taken out, the closing round found one slew
violation on sign-off's parasitics (``rebuffer5865/A``, 0.469 ns) and resized one cell,
and the router left no violation. After fill, eco-3 had no pin in the margin at
ss_100C_1v60 and a worst slew of 0.448 ns, with setup and hold as before.

The fix was then applied to the main branch, and ``make final eco-final`` ran from
the floorplan in 16 minutes, with the layout stages on 4 threads. ``make
extraction-correlation`` found the finishing stage's SPEF files equal to sign-off's
byte for byte, and the same slack in both. The change order's closing round again
resized one cell for one slew violation. A partial sign-off of the change order passed:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 246 s
   PASS  electrical   19 of 19 items passed, 246 s
   PASS  slack        45 of 45 items passed, 247 s
   figures: period_ns=12.475 setup_slack_ns=1.6943 hold_slack_ns=0.090709

Its SPEF files equalled the change order's byte for byte, and the flow's final timing gave the same
1.694 ns setup and 0.091 ns hold. Four clock tree pins stayed within the margin (worst
0.460 ns), since ``repair_design`` leaves clock nets to the tree. Each extraction takes
two to three minutes, so the finishing stage gains about three minutes and the change
order about six.

Not checked
-----------

* A whole sign-off, the GDS, DRC and LVS of the fixed flow's layouts, the hand-off
  views made from the new SPEF files, and the drop-in comparison with release 1.1.
* The fixed flow on the Makefile's 8 layout threads.
* The clock tree and detailed routing stages, which still repair on the router's
  extraction and read setup about 0.14 ns worse than sign-off at the slow corner.
* The shift mode, which the comparison does not time.
* Why the router's extractor prices vias and coupling as it does. The fit describes
  the difference and was not traced into the tool.
* The first trial of the change order, whose database was not kept. Its net is
  ``net1303``, read here on route-6.
