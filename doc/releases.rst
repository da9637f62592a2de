Phasmid-DTU releases
====================

Each release of Phasmid-DTU is a frozen block and its change order, which takes the
kit update on the frozen routed database, and release 1.2 adds a metal revision.
A release is named by its commit. ``make release`` rebuilds both levels from a clean
checkout, signs them off with sign-off's release bars, runs the project checks,
builds the hand-off views and compares them with release 1.3's frozen block and
change order, built from its own commit (``make compare-release-1-3``).
``make compare-release-1-2``, ``make compare-release-1-1`` and ``make
compare-release-1-0`` compare them with the earlier releases in the same way. The newest release comes first, and the README's
targets table gives the current release's figures beside the one before it.

Release 1.4
-----------

Release 1.4 takes back the power that release 1.3 added, with release 1.3's RTL,
registers, ``ID`` (0x50445403), outline, pins and port budgets. Only the flow
changed, so the testbench, the self-test's time and the faults that it catches are
release 1.3's.

Release 1.4 is commit 4c5d039. ``make release`` from a clean checkout of it rebuilt
both levels, ran the project checks, built both hand-off sets, signed both levels off
with the release bars and compared both view sets with release 1.3's, in 74 minutes,
and ended with status 0 (runs/release_1_4.rst). Both levels signed off:

::

    SIGNOFF PASS phasmid_dtu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS phasmid_dtu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Full-load power is 20.924 mW (frozen block) and 21.484 mW (change order), 1.5% and
1.8% above release 1.2's, against 21.163 and 21.731 mW in release 1.3, and paused power
is 11.508% and 11.543% of full load (release 1.3: 12.002% and 12.05%). Worst setup is
+0.920 and +0.879 ns and worst hold +0.050 and +0.111 ns (release 1.3: +1.366 and
+1.189, +0.028 and +0.090 ns). The change order's closing rounds added 49 hold buffers,
at the ends under its margin alone (release 1.3: 244). The drop-in comparison with
release 1.3's views passed for both sets, with the core_clk mean arrival at ss moved by
-0.088 ns (frozen) and -0.095 ns (change order); the integration notes list the new
arrivals. Commits after 4c5d039 change documents, run records and pictures only.

``.ci/run`` from a clean clone of 4c5d039, with an empty environment and an empty
``HOME``, passed in 839 s, with ``make test-mbist``'s 14 injected faults and cycle
counts as in release 1.3.

What changed, and why (runs/power_recovery.rst gives the measurements behind each):

* Release 1.3's trunk, repeaters and sizing cost 0.555 mW at full load over release
  1.2's. Its clock tree stage sized every cell together because four ends missed the
  0.6 ns setup margin by under 1 ps, and signed off with 1.366 ns of setup slack where
  the specification keeps 0.6 ns. Timed placement and every setup repair now give the
  slack beyond the margin back for area and power.
* The router's hold repair pads every end that meets hold narrowly once it runs,
  which gave release 1.3's change order 381 and then 244 hold buffers for one end
  under the margin. Every hold repair now takes the ends under the margin alone, and
  the closing rounds list those ends first.
* The finish stage's closing rounds repair hold on sign-off's extraction too, so the
  frozen block no longer signs off under the flow's 0.05 ns margin (release 1.3:
  +0.028 ns). The change order aims at 0.11 ns, to stay above release 1.3's +0.090 ns,
  and a closing round after the first also runs while timing is short of a margin,
  since rerouting the new cells can take a path back under it (design review finding
  72).
* The release run compares both view sets with release 1.3's (``make
  compare-release-1-3``).
* The README keeps the current release's targets and what is open, and the release
  sections moved here (design review finding 68).

The wrapper regions, the clock structure and the collar RTL are unchanged. The
regions save power: without them the tree stage read 0.78 mW more at full load. A
probe that made trunk cells smaller within 10 ps of every root gate's arrival found
0.027 mW and was not built, so no clock change needed a review. The design review's
findings 68 to 72 cover the reading of release 1.3 and the trial build.

A chip that stays on release 1.3 rebuilds it from commit 844fe01: ``git checkout
844fe01``, then ``make handoff eco-handoff`` for the frozen block and the change order,
or ``make compare-release-1-3`` here, which builds them in build/release_1_3/. ``make
signoff`` there signs off both levels of release 1.3. Releases 1.2 (commit 868c0a0,
with ``make metal-handoff`` there for its metal revision), 1.1 (34c0d88) and 1.0
(0595f9f) are built the same way, or by ``make compare-release-1-2``,
``compare-release-1-1`` and ``compare-release-1-0`` here.

Open:

* The core clock trunk is 1.138 mW, 0.10 mW above release 1.2's. Its drop from
  release 1.3's 1.242 mW came with the new placement and not from a designed change,
  and the change order's full-load power is 0.052 mW under its bound, so a later
  placement change can take it over. A trunk that the project places itself, or the
  root gates balanced with small delay cells, is the next step (the probe in
  runs/power_recovery.rst found little within 10 ps).
* The change order's closing rounds add 49 hold buffers at the 109 ends under its
  0.11 ns margin (release 1.2: 7 at 0.05 ns), and its routed repair 102 more, on scan
  paths with the test ports free.
* The functional input of the collar muxes and the SRAM pin drivers behind them are
  tested neither by scan nor by the self-test, and the self-test does not cover
  coupling between bits of one word, data retention, or a port-1 read on the same
  edge as a port-0 write (integration notes, Memory self-test). These are for the
  chip's test plan.
* Mutation survivors 0, 13, 14 and 20 of the draw over all modules and 98, 102 and
  109 of the control draw stand, the same mutants as release 1.3's (its 97 is this
  draw's 98, the busy merge's dead-counter clear, which only ``make bench-dead``
  catches). 13 and 20 are in the self-test's code, and no test can reach them.
* Metal fill and the density rules are the chip's, at its fill step. The block's
  sign-off did not check density, and no dynamic drop was analysed.

Release 1.3
-----------

Release 1.3 is a new base revision. The block tests its nine SRAMs itself, with a
memory built-in self-test started over APB, and ``CTRL.PREVENT_HIGH``, which release
1.2 took as a metal-only revision, is now part of the RTL (``ID`` 0x50445403). It keeps
the outline, pins and port budgets of releases 1.2, 1.1 and 1.0.

Release 1.3 is commit 844fe01. ``make release`` from a clean checkout of it rebuilt
both levels, ran the project checks, built both hand-off sets, signed both levels off
with the release bars and compared both view sets with release 1.2's, in 103
minutes, and ended with status 0 (runs/release_1_3.rst, The second release run). Both
levels signed off:

::

    SIGNOFF PASS phasmid_dtu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS phasmid_dtu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Commits after 844fe01 change documents, run records, pictures, tools/README.rst,
tools/log_excerpts.rst and .ci/run only. ``.ci/run`` from a clean clone of commit
5c6c594 with 7d45a31's .ci/run (the tree of 7d45a31), with an empty environment and
``HOME``, passed in 720 s on an otherwise idle machine whose first python3 had no
pytest, which the script installed.

The first ``make release``, of commit 3ae9050, failed sign-off's electrical check on
both levels: 14 pins over the 0.5 ns slew limit at ss on the frozen block and 11 on
the change order. scan_mode's net into the history macros' test muxes (1.12 ns) had
no slew in the flow's timer, since both modes hold the port by case analysis, and
clock nets routed round the history macros (0.84 and 0.58 ns) are left alone by data
repairs; the flow did not stop on its own limit reports. The flow now routes clock
nets first and near their pins' spread, closes limits in rounds on sign-off's
extraction with the test ports free in the finish stage and the change order (sizing
up clock net drivers and routing the touched nets first), and stops both stages on
any limit left (commits a5cb93e and e0edc5f; design review finding 67;
runs/release_1_3.rst, Closing the slew misses).

The drop-in comparison with release 1.2's views, built from its commit in the same
checkout, passed for both sets: outline, 743 pins, supply pins and 1,474 budgets per
mode are equal. The core_clk mean arrival at ss moved by +0.589 ns (frozen) and +0.617
ns (change order), which a top level must apply (integration notes, Port budgets on
the abstract).

What changed, and why:

* The nine SRAMs had no production test: scan holds their chip selects inactive, and
  APB cannot write chosen data. A sequencer beside the register bus runs March C- on
  port 0 of every macro, with a solid background and with a checkerboard laid on the
  macros' physical array, then two March elements through port 1 of the history
  macros, and last writes 0 to every row, in 30,728 core cycles (0.383 ms). It reaches
  the macros through three broadcast stages placed by query near each macro row and a
  collar inside each SRAM wrapper, and names the first failing macro, row and
  element. It starts only while the block is paused and quiet, and holds the ring and
  the bunch counters until it ends (specification and interface, sections Memory
  self-test; integration notes, Memory self-test, for the test program).
* ``CTRL.PREVENT_HIGH`` is RTL, with the register, reset and timing of a write of
  release 1.2's metal revision, and its register is on a scan chain.
* The flow routes clock nets first, closes slew and load on sign-off's extraction in
  the finish stage as in the change order, and stops on any limit left (above).
* The flow holds each SRAM wrapper's cells near its macro during global placement,
  places the stages by query, gives a spare group to any tile whose registers no
  group reaches, leaves the self-test's registers out of the spare rule (29 groups,
  725 cells), and lists the router's rings on a pin's own shapes without counting them
  as wiring faults. The metal revision, its patch and its tables left main's build.
* Sign-off's tools get ten times their base time (``patience``), so that the mutation
  check's prover decides the collar's never-reset fail bit.

The design review's findings 51 to 66 cover the reading of release 1.2 and the review
of the self-test plan, and finding 67 the first release run's slew failure.
runs/release_1_3.rst holds the figures against release 1.2's, the three power
attempts, the self-test's paths, cells and time, and the testbench's changes against
release 1.2. ``make selftest-paths`` reports the self-test's worst paths at both
corners on both levels.

A chip that stays on release 1.2 rebuilds it from commit 868c0a0: ``git checkout
868c0a0``, then ``make handoff eco-handoff`` for the frozen block and the change order
(or ``make compare-release-1-2`` here, which builds them in build/release_1_2/), and
``make metal-handoff`` there for the metal revision's views in build/handoff_metal/;
``make signoff`` there signs off all three levels of release 1.2. Release 1.1 is commit
34c0d88 and release 1.0 commit 0595f9f, built the same way (``make handoff
eco-handoff``, or ``make compare-release-1-1`` and ``make compare-release-1-0`` here).

Open:

* Full-load power is 2.7% and 2.9% above release 1.2's, against 2%, and paused power
  is 12.002% and 12.05%, against the design target of 12.0% (the statement of work's
  15% holds). Three attempts are recorded in runs/release_1_3.rst; balancing the root
  gates with small delay cells after the tree is built is the next step.
* The change order's closing round pads 244 hold buffers (release 1.2's added 7): its
  timing repair runs once hold is under 0.05 ns anywhere, and the router's hold repair
  then pads every end that meets hold narrowly. The frozen block's worst hold is
  +0.028 ns, at an input port into the busy merge, whose budget follows the mean
  clock arrival.
* The functional input of the collar muxes and the SRAM pin drivers behind them are
  tested neither by scan nor by the self-test, and the self-test does not cover
  coupling between bits of one word, data retention, or a port-1 read on the same
  edge as a port-0 write (integration notes, Memory self-test). These are for the
  chip's test plan.
* Mutation survivors 0, 13, 14 and 20 of the draw over all modules and 97, 102 and
  109 of the control draw stand; 13 and 20 are in the self-test's code and no test
  can reach them (runs/release_1_3.rst). Survivor 97 is caught only by ``make
  bench-dead``.
* The sign-off bench's twelve runs took 40.0 and 40.6 s together in the release run's
  two sign-offs (44 to 48 s in the first run's), at and over sign-off's 40 s, as
  release 1.2's did at times.
* Metal fill and the density rules are the chip's, at its fill step. The block's
  sign-off did not check density, and no dynamic drop was analysed.
* The clock tree and routing stages still repair on the router's own extraction; the
  closing rounds of the finish stage and the change order use sign-off's.

Release 1.2
-----------

Release 1.2 is commit 868c0a0, and its sign-off stands on one run of ``make
release`` from a clean checkout of commit ff3e3bd, which is 868c0a0 with the sign-offs
run two at a time and with documents and run records after it. That run cloned the
commit, rebuilt the three levels from synthesis to GDS, signed them off with
sign-off's release bars, ran the project checks, built the three sets of hand-off
views and compared them with release 1.1's views built from its own commit, in 178
minutes, and ended with status 0 (runs/release_1_2.rst):

::

    SIGNOFF PASS phasmid_dtu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS phasmid_dtu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS phasmid_dtu_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  outline, pins, supply pins and port budgets of build/handoff equal those of build/release_1_1/build/handoff
    PASS  outline, pins, supply pins and port budgets of build/handoff_eco equal those of build/release_1_1/build/handoff_eco
    PASS  outline, pins, supply pins and port budgets of build/handoff_metal equal those of build/release_1_1/build/handoff_eco

The first ``make release`` of 868c0a0 ran the three sign-offs side by side, and the
kernel killed the change order's routing check for memory. That run is recorded too.

What changed in release 1.2, and why:

* The base layers carry 23 groups of spare cells (575 cells of drive 1: flops, gates,
  a mux, inverters, buffers, diodes and a tie cell each), one in each 300 um tile with
  registers and one amid each of the register bus and the decision unit, where
  register-map and veto fixes land (specification, Spare cells). They take free sites
  after the logic is legalized, so the clock tree is built on release 1.1's placement.
* The metal revision (``make metal`` at commit 868c0a0) adds ``CTRL.PREVENT_HIGH``: with the bit set, the
  preventive cause also vetoes high-priority items, so that no front-end buffer passes
  its threshold during high-rate calibration runs. ``ID`` reads 0x50445402. The RTL
  and testbench change is eco/metal_revision.patch, applied to a copy. The layout
  change takes 21 spare cells of the change order's database, named in
  eco/metal_spares.csv, and reroutes 40 nets; no cell moves, and sign-off's frozen
  check holds the base layers to the change order's.
* The flow extracts with sign-off's extractor, because the router's differed by up to
  half on short nets, and the change order closes with one repair round on those
  parasitics (runs/extraction_correlation.rst). ``make extraction-correlation``
  compares the flow's extraction with sign-off's.

Groups of drive-2 spares, and more of them, were tried and cost 1.9 to 2.1% of
full-load power (runs/spares_metal.rst). The design review's findings 36 to 50 cover
the spare plan, the metal revision and the three points read from release 1.1.

A chip that stays on release 1.1 rebuilds it from commit 34c0d88 (``git checkout
34c0d88`` and ``make handoff eco-handoff``, or ``make compare-release-1-1``, which
builds it in build/release_1_1/). Release 1.0 is commit 0595f9f, built the same way or
by ``make compare-release-1-0``. The frozen block and change order of release 1.2 have
release 1.1's function, and a chip that does not want ``PREVENT_HIGH`` takes the change
order's views.

Open:

* The metal revision's used spare flop is on no scan chain, so the new veto term and
  the ``CTRL.PREVENT_HIGH`` read-back are not covered by scan.
* The nine SRAMs have no production test in the block. Scan holds their selects
  inactive and there is no memory self-test; what APB can exercise is listed in the
  integration notes, and the rest is for the chip's test plan.
* Metal fill and the density rules are the chip's, at its fill step. The block's
  sign-off did not check density, and no dynamic drop was analysed.
* Mutation survivor 97 is caught only by ``make bench-dead``, outside sign-off's
  mutation check (runs/bench_mutants.rst).
* The clock tree and routing stages still repair on the router's own extraction,
  which reads setup about 0.14 ns worse than sign-off at the slow corner; only the
  finish, the change order's closing round and the metal revision use sign-off's.

Release 1.1
-----------

Release 1.1 is commit 34c0d88. ``make release`` cloned it, rebuilt both levels from
synthesis to GDS, signed them off with sign-off's release bars, ran the project
checks, built both sets of hand-off views and compared them with release 1.0's views
built from its own commit, in 69 minutes. It ended with::

    SIGNOFF PASS phasmid_dtu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS phasmid_dtu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  outline, pins, supply pins and port budgets of build/handoff equal those of build/release_1_0/build/handoff
    PASS  outline, pins, supply pins and port budgets of build/handoff_eco equal those of build/release_1_0/build/handoff_eco

The run is recorded in runs/release_1_1.rst. Commits after 34c0d88 change only
documents and run records. What changed, and why:

* The history ring has its own phase (``ring_phase``). A paused block toggled the
  history macros' address and write-enable pins and their drivers in every core
  cycle, a quarter of the paused figure. ``make test-ring-phase`` (in CI) checks that
  the ring behaves exactly as before and that the pins hold still once it stops.
* The rows carry 250,033 decoupling cells (9.85 nF) ahead of the fillers, and
  ``make decap-capacitance`` adds up their capacitance.
* The pins are placed from release 1.0's table, and ``make compare-release-1-0``
  shows that outline, pins, supply pins and port budgets of both view sets equal
  release 1.0's. Only the mean clock arrivals moved (core_clk +0.075 ns at ss on the
  frozen block), as the integration notes list.
* The output ports are driven by buf_2, and the change order's repair keeps 10% of
  the slew limit in hand for the decoupling cells laid after it.

The split of the paused figure by cause, the changes that were tried (a group of root
clock gates at the clock's entry was tried and taken out again) and the figures are
in runs/paused_power.rst. ``make paused-power-split CHECK_STAGE=final`` (or ``eco``)
splits the last paused-power run by cause. The tests that the change needed stand
beside the locked testbench in tests/.

A chip that stays on release 1.0 rebuilds it from commit 0595f9f (``git checkout
0595f9f`` and ``make handoff eco-handoff``, or ``make compare-release-1-0``, which
builds it in build/release_1_0/). The tag ``v1.0`` named in earlier records was not
kept in this repository, so name the release by its commit.

Open:

* Full-load power is 1.9% (frozen block) and 2.2% (change order) above release 1.0's,
  against the 1% this release aimed at. The clock tree behind the gates came out two
  levels deeper with the new netlist and release 1.0's pins (+0.57 mW), and the ring
  phase and other logic saved 0.18 mW; the change order's wider repair adds the rest.
  The paused figure meets 12% with 0.8 points to spare.
* The nine SRAMs have no production test in the block. Scan holds their selects
  inactive and there is no memory self-test; what APB can exercise is listed in the
  integration notes, and the rest is for the chip's test plan.
* Metal fill and the density rules are the chip's, at its fill step. The block's
  sign-off did not check density, and no dynamic drop was analysed.
* Mutation survivor 97 is caught only by ``make bench-dead``, outside sign-off's
  mutation check. The testbench is locked, and its ``+seed`` does not steer the
  project's simulator (runs/bench_mutants.rst).

The RTL was frozen at commit 25de9f6. Three changes since then answer faults of the
APB-to-core handshake under reset (commits c0f1488 and 9570afa, design review findings
11 and 16) and give the history ring its own phase (commit ab6d698).

Release 1.0
-----------

Release 1.0 is commit 0595f9f. ``make release`` cloned it, rebuilt both levels from
synthesis to GDS and signed them off in 117 minutes with sign-off's release bars, and
ended with::

    SIGNOFF PASS phasmid_dtu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS phasmid_dtu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Its paused power was 14.23% (frozen) and 14.31% (change order), and runs/release_1_0.rst
records the run. The tag ``v1.0`` that this record names was not kept.
