Power recovery
==============

Release 1.3 came in over the power that the chip holds for the block. Its full-load
standard-cell power was 21.163 mW (frozen block) and 21.731 mW (change order), 2.7%
and 2.9% above release 1.2's, and its paused power was 12.002% and 12.05% of full
load against the 12.0% design target. This record measures where that power went
before any change, lists the fixes that the figures justify, and gives the trial
build that took them. Release 1.4's sign-off of the same flow is in
runs/release_1_4.rst.

The figures come from the project's paused-power check (``make check-idle-power``,
tt_025C_1v80, sign-off's extraction of the routed design) and its split by cause
(``make paused-power-split``), which this release extends by a table of the core
clock tree by level. Release 1.3 was measured on a rebuild of commit f07d2cf, whose
build inputs equal those of the release commit 844fe01, and release 1.2 on a rebuild
of its commit 868c0a0 in a checkout of its own. Both rebuilds gave the released
figures to the last digit: 21.163 mW and 12.00%, 21.731 mW and 12.05% for release
1.3, and 20.608 mW and 11.17%, 21.114 mW and 11.21% for release 1.2. Release 1.3's
own record had taken its split on attempt 2, a neighbouring layout; the figures below
are those of the release build.

Where the power went
--------------------

The split of the frozen block, by cause, for the rows that differ by 0.02 mW or more
(full load / paused, mW):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Release 1.2
     - Release 1.3
     - Change
   * - core_clk trunk to the root gates and ungated flops
     - 1.037 / 1.037
     - 1.242 / 1.242
     - +0.205 / +0.205
   * - core_clk tree below the gates
     - 7.551 / 0.171
     - 7.770 / 0.163
     - +0.219 / -0.008
   * - repeaters of the item gate
     - 0.216 / 0.063
     - 0.419 / 0.071
     - +0.202 / +0.008
   * - repeaters of the window rules
     - 0.586 / 0.000
     - 0.695 / 0.000
     - +0.109 / 0
   * - logic of the bunch counters (the collars' muxes and compare)
     - 0.216 / 0.000
     - 0.317 / 0.000
     - +0.102 / 0
   * - repeaters of the bunch counters
     - 1.377 / 0.001
     - 1.279 / 0.001
     - -0.099 / 0
   * - repeaters of the top level
     - 0.421 / 0.044
     - 0.198 / 0.039
     - -0.223 / -0.005
   * - repeaters of the item_data ports
     - 0.099 / 0
     - 0.051 / 0
     - -0.048 / 0
   * - repeaters of the decision unit
     - 0.096 / 0.048
     - 0.120 / 0.072
     - +0.024 / +0.024
   * - all standard cells
     - 20.608 / 2.303
     - 21.163 / 2.540
     - +0.555 / +0.237

The core clock tree by level (cells, full load / paused mW):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Release 1.2
     - Release 1.3
     - Release 1.3, change order
   * - trunk to the root gates and ungated flops
     - 100, 1.037 / 1.037
     - 80, 1.242 / 1.242
     - 80, 1.292 / 1.292
   * - root gates
     - 27, 0.202 / 0.077
     - 28, 0.209 / 0.077
     - 28, 0.210 / 0.077
   * - gates below the root gates
     - 277, 0.541 / 0.053
     - 293, 0.539 / 0.053
     - 293, 0.539 / 0.053
   * - tree below the gates, inner
     - 731, 4.125 / 0.038
     - 752, 4.255 / 0.035
     - 752, 4.409 / 0.035
   * - tree below the gates, leaf drivers
     - 707, 2.885 / 0.079
     - 779, 2.977 / 0.076
     - 779, 3.118 / 0.078

Release 1.2's change order has the same tree as its frozen block, with the trunk at
1.072 mW. The paused rise of release 1.3 is the trunk alone. It has fewer cells
than release 1.2's, but its nets are 12,621 um long against 9,264 um, and six
clkbuf_16 (0.275 mW) drive them where release 1.2 had two (0.029 mW). The self-test's
root gate is not the cause: it stands at (1524, 841) um, next to the history
macro's port-0 gate and the window rules' access gate, and its branch is one pin of
an existing leaf net. The root gates of the emulator bank and the item gate stand
200 to 500 um from where release 1.2's placement put them, and the trunk follows
them. The trunk also holds buffers that the tree builder puts in as delay (nine
bufbuf_8, four buf_12, three buf_16 and a bufbuf_16, 0.35 mW between them, most of it
internal power).

The wrapper regions
~~~~~~~~~~~~~~~~~~~

One run (band-0 in the run table) took release 1.3's flow to global route with the
wrapper regions off (``WRAPPER_BAND_UM=0``), from the same placed inputs, and its
clock tree stage went through the paused-power check on the tree's estimated wires,
as did release 1.3's own:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Regions, 40 um band (release 1.3)
     - Regions off
   * - global route wire length
     - 5,253,542 um
     - 5,386,145 um (+2.5%)
   * - repeaters from timing repair (``rebuffer*``) after the tree
     - 16,410
     - 16,100
   * - full load / paused at the clock tree stage
     - 17.872 / 1.923 mW
     - 18.656 / 2.045 mW
   * - collars with a register beyond 100 um of their macro
     - 0 of 9
     - 8 of 9
   * - worst setup at ss into the macro pins, global-route estimates
     - -0.912 ns (history macro 1, addr1[4])
     - +2.443 ns (history macro 0, addr1[3])
   * - worst setup at ss from the collar registers
     - +3.940 ns
     - +4.138 ns

The split by cause on the same two clock tree databases, with wires estimated from the
placement (``make paused-power-split CHECK_STAGE=cts``, whose totals include the wires
and so read higher than the check's), for the rows that move by 0.02 mW or more
(full load / paused, mW):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Regions
     - Regions off
     - Change
   * - core_clk tree below the gates
     - 7.555 / 0.167
     - 7.985 / 0.174
     - +0.429 / +0.007
   * - repeaters of the bunch counters
     - 1.152 / 0.001
     - 1.397 / 0.001
     - +0.245 / 0
   * - repeaters of the window rules
     - 0.576 / 0
     - 0.689 / 0
     - +0.113 / 0
   * - apb_pclk tree and gates
     - 0.063 / 0.061
     - 0.133 / 0.129
     - +0.069 / +0.069
   * - repeaters of the top level
     - 0.185 / 0.036
     - 0.228 / 0.028
     - +0.043 / -0.008
   * - logic of the bunch counters
     - 0.314 / 0
     - 0.276 / 0
     - -0.039 / 0
   * - repeaters of the decision unit
     - 0.105 / 0.062
     - 0.078 / 0.042
     - -0.027 / -0.020
   * - all standard cells
     - 20.526 / 2.445
     - 21.369 / 2.499
     - +0.843 / +0.054

The regions do not cause the wire that came with release 1.3: without them the
wires are 2.5% longer and the tree stage's full-load power 4.4% higher, because the
placer then pulls each collar and its muxes away from the macro, as the
specification's reason for the regions says. Release 1.2's global route was 4,625,484
um, so the 13.6% more wire of release 1.3 comes with the self-test's logic and its
paths to the macros, not with the bands. The history macros' port-1 address path is
the one that the bands tighten: -0.912 ns on global-route estimates, which the routed
repairs close (the release signed off at +1.366 ns). The regions stay as they are.

The collar muxes and the pin drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM input pin is driven by a buf_8 against the macro (103 pins), and in
release 1.3 the cell in front of each driver is the collar's mux output (nand2 and
inverters, 389 cells). At full load the drivers take 0.140 mW in both releases,
and the cells in front of them 0.226 mW in release 1.3 against 0.312 mW in release
1.2, where the function's own last stages stood there. The collar's registers,
gated by the sequencer, take under 0.001 mW. The muxes' and compare's cost shows in
the bunch counters' logic, +0.102 mW at full load. Merging the mux into the pin
driver would change the collar RTL for at most that figure, and was not taken.

The change order's hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's hold margin, 0.05 ns, came with the first layout stages and has no
written derivation. It lies on top of the SDC's 0.05 ns hold uncertainty and covers
the gap between the flow's timing and sign-off's at ff. The router's hold repair
does more than the margin asks. Once it runs, it also pads every end that meets hold
narrowly, for coupling and variation (tools/log_excerpts.rst keeps the lines):

* The change order's routed repair found no end under the margin, padded 453 ends
  that met it narrowly and inserted 381 hold buffers, which took the worst hold on
  the router's extraction from 0.058 to 0.101 ns.
* Its closing round on sign-off's extraction found one end under the margin,
  ``u_busy_merge.busy_in[32]`` at 0.045 ns, and inserted 244 hold buffers, with 30
  cells resized, ending at 0.089 ns at ``u_apb_bridge.apb_pslverr``'s reset pin.
* The frozen block's global-route repair found 76 ends under the margin, the worst
  at -0.082 ns, and inserted 799 hold buffers. The finish stage repaired no hold, so
  the frozen block signed off at +0.028 ns, under the margin, at the input port
  ``busy_lines[32]``.

The 826 hold buffers of release 1.3's frozen block take 0.003 mW at full load, since
nearly all of them lie on port, reset and configuration paths that the workload
does not toggle. Their cost is the change order's size and the nets it routes again
(598 in its closing round), not power.

Repairs before extraction
~~~~~~~~~~~~~~~~~~~~~~~~~

The routing stage's repair, on the router's extraction with the slow rules, found
setup at +1.323 ns and hold at +0.084 ns and changed nothing, so the router's
extraction, which reads setup about 0.14 ns worse than sign-off's at ss, added no
cell there. The repairs that did add cells run before any extraction exists:

* At the clock tree, on placement estimates, four ends missed the 0.6 ns setup
  margin by under 1 ps. The repair then sized every cell together (tools/log_excerpts.rst): 22,512
  cells resized, 15,905 of them up, 4,899 repeaters removed and 3,424 inserted.
  Release 1.2's tree stage resized 6,591 cells.
* At global route, on global-route estimates, the repair resized 556 cells and added
  799 hold buffers.

Repair on sign-off's extraction is not possible at these stages. What the figures
point to is the sizing that spends setup slack the block does not need: the frozen
block signed off with 1.366 ns of setup slack against the 0.6 ns that the
specification keeps for the change order.

Fixes
-----

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Fix
     - Figure it should move
     - Taken
   * - Give setup slack beyond the 0.6 ns margin back for area and power, in timed
       placement and every setup repair (``spend_spare_slack``)
     - full load: repeaters and logic, 0.1 to 0.3 mW; setup slack toward the margin
     - yes
   * - Repair hold only at the ends under the margin, at every stage
       (``repair_missed_hold``, and the same option in the routed repair)
     - the change order's closing-round hold buffers (244)
     - yes
   * - Repair hold in the finish stage's closing rounds on sign-off's extraction
     - the frozen block's worst hold (+0.028 ns), to 0.05 ns or more
     - yes
   * - A hold margin of 0.11 ns in the change order, with another closing round
       while hold is short of it after rerouting
     - the change order's worst hold, kept at release 1.3's +0.090 ns or more
     - yes
   * - Smaller cells in the trunk where every sink's arrival stays within 10 ps
     - trunk power, paused and full load
     - no: a probe on release 1.3's tree found 7 of 80 cells, -0.027 mW at ss
   * - Wrapper regions off or narrower
     - wire and repeaters
     - no: off costs +0.78 mW at the tree stage
   * - Collar mux merged with the pin driver
     - bunch counters' logic, +0.10 mW at most
     - no: a collar RTL change for under half the gap
   * - Repairs on sign-off's extraction at the tree and routing stages
     - none: the routing stage adds nothing, and the tree has no extraction
     - no

The trunk probe swapped each trunk buffer or inverter, largest first, for the
smallest cell of the same sense whose swap kept every root gate's and ungated flop's
clock arrival, and each root gate's output, within 10 ps of the built tree's at both
corners, with the output slew no slower than before or 0.18 ns. It ran on release
1.3's clock tree database and changed 7 cells (three bufbuf_8 into clock delay
cells, a buf_12 into a buf_6 and three small ones), for -0.027 mW of the design's
power at ss on default activity. That is a tenth of the trunk's rise, for a change
to the clock structure, so it was not built. None of the fixes taken changes the
clock structure, the floorplan regions or the collar RTL, so no fresh review of
them was needed.

The trial build
---------------

One build of the fixed flow (power-1 in the run table) went from synthesis through
the change order, and a second change-order run (power-3) took the 0.11 ns margin and
the extra closing round. The frozen block of both is the same.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - Release 1.3
     - Trial
   * - full load, frozen (target at most 21.020 mW)
     - 20.608 mW
     - 21.163 mW
     - 20.924 mW
   * - paused, frozen (target under 12.0%)
     - 11.17%
     - 12.00%
     - 11.51%
   * - full load, change order (target at most 21.536 mW)
     - 21.114 mW
     - 21.731 mW
     - 21.484 mW
   * - paused, change order
     - 11.21%
     - 12.05%
     - 11.54%
   * - trunk, frozen
     - 1.037 mW
     - 1.242 mW
     - 1.138 mW
   * - hold buffers of the tree and global route stages, frozen
     - 622
     - 826
     - 15

The trial's full load is 0.239 mW under release 1.3's. The repeaters and logic of
the item gate, the window rules, the emulator bank and the bunch counters take 0.13
mW of it, which is what giving the spare slack back buys. The other 0.10 mW is the
trunk, which the tree builder made with 93 cells and shorter nets on the new
placement. That part is not a designed fix and could move either way on another
placement. The trunk is still 0.10 mW above release 1.2's.
