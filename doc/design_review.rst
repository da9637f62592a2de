Phasmid-DTU design review
=========================

Before design work the plan was checked against the statement of work by working
concrete cases through it: area and pins against the floorplan, timing budgets across
corners, the clock and power plans, and the design's own hazards. Each fault below was
shown with a failing case, and its fix is part of the Phasmid-DTU specification. The
last column names the run or check that covers it, where ``+test=NAME`` is a run of
the top-level testbench. Findings 11 to 15 come from a second reading of the plan
after the first full layout, and finding 16 from a probe written while testing
finding 11. Findings 17 to 21 come from reading the repository before release 1.0,
with no flow run for them. Findings 22 to 25 come from reading release 1.0 before
release 1.1, also with no flow run. Findings 26 to 35 come from a review of the
release 1.1 change, which read only the statement of work and the changed plan and
worked the cases named in each row through them. Findings 36 to 47 come from a review
of the spare-cell plan and the metal revision, by the same rule, and findings 48 to 50
from reading release 1.1 before release 1.2, with no flow run for them. Findings 51
to 54 come from reading release 1.2 before release 1.3, again with no flow run for
them, and findings 55 onward from a review of the self-test plan by the same rule as
findings 26 to 47. Finding 67 comes from the first release run of release 1.3.
Findings 68 to 71 come from reading release 1.3 before release 1.4, with no flow run
for them, and finding 72 from the trial build of release 1.4's flow. Where the
design already handled a case, the table says so, and the test was added all the same.

.. list-table::
   :header-rows: 1
   :widths: 8 33 8 29 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A rule with *W* = 1 and *N* = 1 must never veto, but its leaving bit came from
       the ring, which cannot return the accept just made. The read gave the entry
       from 1,024 crossings earlier, so the first accept stayed in the count and
       vetoed low-priority items for 1,023 crossings. *W* = 2 had at most one read
       slot, over a half-cycle path.
     - high
     - Two registers hold the last two accepts and give the leaving bit for *W* of 1
       and 2. The ring serves *W* of 3 and more.
     - ``+test=rules`` with *W* = 1, 2, 3 and 1,024 at *N* = 0, 1 and 1,023, against
       the model in every cycle
   * - 2
     - With *W* = 1,024 and *N* = 100 in steady traffic, a core reset alone cleared the
       count while the ring still held 100 accepts, or power-up contents. The first
       old accept to leave wrapped the count and vetoed every low-priority item until
       the next reset. A *W* write while running, and a pause that gated the rules
       with old accepts left in the ring, did the same.
     - high
     - The ring is swept before the block may run after a core reset. After a pause
       the ring and rules run until 1,024 records without an accept are written, and
       only then are gated. ``RULE_CFG`` writes are refused with ``PSLVERR`` until the
       ring has stopped.
     - ``+test=rules``: core reset in mid-traffic at *W* = 1,024, pause and resume at
       *W* = 4 timed to meet the stale entry, and a ``RULE_CFG`` write while running
   * - 3
     - Crossing *n−1* is accepted and fills an emulator, so crossing *n* is vetoed,
       and crossing *n* has a high-priority item in beat 1. Beat 1 was held only until
       cycle *2n+3* and met the veto of crossing *n−1* there, so readout saw the item
       survive on a vetoed crossing.
     - high
     - Both beats are copied into a second pair of beat registers and gated by the
       registered veto of their own crossing.
     - every run compares the after-veto word with the model in every crossing.
       ``+test=workload`` and ``+test=replay`` contain crossings whose veto differs
       from the previous one.
   * - 4
     - An emulator at 64 of 64 with a readout time of 4,095 crossings, then a 1 us
       core reset. After release it showed 0 and would pass 64 accepts into a
       front-end buffer that was still nearly full.
     - high
     - After a core reset the run bit is clear, and no accept is formed until a
       hold-off sized for a full buffer at the longest readout has expired. Software
       may shorten it when it knows the front ends are empty.
     - ``+test=holdoff``: a core reset with emulators at 64 of 64, no accept in the
       hold-off, the default read back, a shortened hold-off
   * - 5
     - Software paused for a fill, waited for the drain, and wrote an emulator depth
       and a mask bit. The registers sat behind closed unit gates, so nothing was
       stored, yet the transfers ended without error. A ``BUNCH_COUNT`` read could not
       complete with the macro clock stopped. The first decision after the resume
       used a busy flag from before the pause.
     - high
     - Configuration registers have write-enable clock gates of their own. Any APB
       access opens the macro clocks. The unit gates open two crossings before the
       first decision after a resume.
     - ``+test=pause``: every register class written and read back in a drained
       pause, bunch counts read while paused, first decisions after the resume
   * - 6
     - Bunch 700 is read in crossing *c* and written back in *c+2*. A clear sweep that
       zeroed its row in *c+1* was undone by the write-back, and a sweep write on the
       write-back edge asked port 0 for two writes. Bunches 3,563 and 0 share macro 0
       at every orbit wrap (3,564 = 7 × 509 + 1), not only after an early orbit
       strobe.
     - medium
     - APB reads and sweep writes are arbitrated per macro, port and edge against the
       pipeline. A pending write-back to a cleared row stores only its own crossing's
       bits. The interface document says what a read of a pending row returns.
     - ``+test=bunch``: full orbits across the wrap, a clear during traffic, APB
       reads that contend with the pipeline, against the model
   * - 7
     - The accept, seven veto causes and two hit bits make ten bits, and a history
       macro word has eight.
     - medium
     - The record is split over the two macros. One holds the accept and the causes,
       the other the accept, the hit bits, the orbit marker and the paused flag.
     - ``+test=history``: ``HISTORY`` reads against the model after a known sequence
   * - 8
     - The clock, chip select and some address pins of the unused port 1 of the bunch
       macros face the core boundary, behind obstructions on met1 to met4, and their
       ties could not be routed inside the core.
     - medium
     - The core is inset at least 15 um from the die on every side, and the ties run
       through that margin.
     - the finishing stage's wiring check, which stops on any open and lists every
       tied port-1 pin (77 routed, 36 through the margin, in route-3), and
       sign-off's routing check for opens
   * - 9
     - With 5% OCV alone the SDC failed the sign-off derate rule on all nine macros,
       which have only a typical view. The 0.04 ns transition limit on the 133 driven
       address and mask pins cannot be met by any driver through a wire.
     - medium
     - The macros carry a 10% derate. Each such pin gets a strong driver placed
       against it and is listed as a macro pin with the SDC's limit and the reason.
     - ``signoff run --early`` in CI for the derate and macro-pin limits, and the
       electrical check of the first full sign-off run
   * - 10
     - The mask, priority and counter registers get clock gates inferred from their
       write or count enables. In shift those enables are 0, so the flops got no shift
       clock and their chains read constants.
     - medium
     - Every clock gate, inferred or instantiated, is an sdlclkp with its test enable
       on ``scan_en``.
     - the scan shift simulation through every chain on the final netlist, and
       scripts/check_floorplan.py in CI, which fails on a gate without the test
       enable
   * - 11
     - The core is running and an APB write to a mask register has reached it.
       ``apb_presetn`` falls just before the core edge that stores the write. The
       request fields on the APB side were cleared asynchronously, so the core could
       store a mixture of old and cleared bits, or write another register. A core
       reset did the same to the answer fields that the APB side takes, and a read
       could complete without ``PSLVERR`` and with wrong data.
     - high
     - The request and answer fields have no reset and load only while their side is
       out of reset. Two assertions in the RTL check that they change only where they
       are loaded. Both fail on the previous RTL in ``+test=resets`` and
       ``+test=apb``.
     - the two assertions in every run, ``+test=resets``: a core reset at 91 offsets
       across a read (exact data or ``PSLVERR``) and an APB reset at 91 offsets across
       a mask write (old or new word, nothing else changed)
   * - 12
     - A core reset clears the rule counts but not the history macros. Software
       shortens the hold-off to 100 crossings, and with *W* = 1,000 a read of an
       unswept entry would subtract an old accept, so the count would stay wrong.
     - high
     - Already handled: the block cannot run until all 1,024 entries are swept,
       whatever the hold-off, and ``RULE_CFG`` writes are refused until then, so the
       rules leave the reset at *W* = 1 and read no stale entry.
     - ``+test=rules``: a ring full of accepts at *W* = 1,000 and 1,024, a core reset,
       a hold-off of 100 crossings, no accept and zero counts until the sweep ends,
       then counts against the model for 2,000 crossings
   * - 13
     - Crossing *n* is accepted and is the last decision before a pause. If the
       units' clocks stopped when the pause took effect, readout would get an accept
       without its whole word, the accept could stay high through the pause, and the
       per-bunch write-back would be lost.
     - high
     - Already handled: the record of an accepted crossing restarts the 1,024 records
       that the ring writes before it stops, so the item gate and the decision stay
       clocked, and the bunch counters' gate follows their own pipeline.
     - ``+test=pause``: the last one and two crossings before the pause accepted, with
       nothing accepted in the 1,024 before, the whole word, idle outputs through the
       pause and exact bunch counts
   * - 14
     - In crossing *n* only high-priority item 5 is present, ``veto_hp`` is 0 and
       ``veto_lp`` is 1, so the crossing is accepted. A write that makes item 5 low
       priority before the after-veto gating would give an accept with an empty word,
       and the reverse change a surviving item without an accept.
     - high
     - Already handled: each beat is classified once, and the hit bits and the
       after-veto gating use that one copy, so a crossing's accept always equals the
       OR of its word.
     - ``+test=rules``: 120 mask and priority writes during traffic with
       ``veto_lp`` = 1, completing in every quarter of the crossing, each crossing
       judged at the pins
   * - 15
     - The SRAM read starts at the falling edge and is captured at the next rising
       edge. The plan gave ``core_clk`` no duty-cycle limit, and a 55% high phase
       takes 0.62 ns from that half cycle. The macros were also timed at their
       typical delay plus 10% even at ss_100C_1v60.
     - medium
     - ``core_clk`` must have a 45% to 55% duty cycle, and the constraints add 0.62 ns
       to the setup uncertainty between opposite edges. Every macro read path must
       keep, beyond sign-off's slack, its typical delay times the kit's largest
       slow-to-typical cell delay ratio (2.714) less the 1.10 already timed.
     - sign-off's slack check with the duty-cycle uncertainty, and
       ``make check-sram-read`` on the routed database
   * - 16
     - A core reset of one or two core cycles, asserted just after ``PSEL`` of a
       write, ended the transfer with ``PSLVERR``, yet the write was stored after the
       reset. The core served the request toggle that the bridge had just flipped,
       and again when the bridge forced it back to 0.
     - high
     - The core takes no request until its alive level is high, and holds that level
       low for 32 cycles after its reset, so the forced 0 reaches it first, while
       ``apb_pclk`` runs as the interface document requires through a core reset
       (section Clocks and crossings: 10 MHz or more until 0.5 us after the release).
     - ``+test=resets``: a short core reset at many offsets across a write, with the
       register read back after the reset
   * - 17
     - The integration notes described only the frozen block's views, quoted the
       static drop of an earlier layout (2.74 mV) as the signed-off figure, and did
       not say which views a chip on the updated kit integrates.
     - medium
     - The notes describe both sets of views, the frozen block's for the current kit
       and the change order's for the updated kit, state that outline, pins and port
       budgets are the same in both, and take every figure from the release run.
     - the release run of both levels and ``make handoff`` and ``make eco-handoff``
       in its checkout
   * - 18
     - Each port budget in the hand-off SDCs counts from a register clock pin inside
       the block, so the SDCs read only with the block's netlist. A top level that
       reads the LEF abstract and the timing model cannot apply them.
     - medium
     - The views stage writes the mean clock arrival of each clock at each corner
       beside the timing models, and the integration notes tabulate it with the rule
       for moving each budget onto the block's clock pin. The hand-off stage reads
       each SDC on the hand-off netlist and compares the ports of the abstract and of
       each model with the netlist's.
     - ``make handoff`` and ``make eco-handoff``, which fail on an unmatched object in
       an SDC or a port that a view lacks or adds (seen to fail on a misspelled port
       in a copy of each)
   * - 19
     - Mutation survivor 97 (the clear of the upper half of busy line 43's dead
       counter lost) was left on an estimate that 65,536 busy crossings would not
       fit the bench's time.
     - low
     - A directed run, ``+test=dead``, holds line 43 busy for 65,600 crossings, reads
       and clears the counter and fails on the mutant. Measured at 8.2 s (median of
       15 passes), it would take all runs to 37.2 s against the 40 s bar, so it
       runs on its own and survivor 97 stays in sign-off's mutation check.
     - ``make bench-dead``, which CI runs (seen to fail on the mutant); the
       mutation check still counts survivor 97
   * - 20
     - The notes did not say how the nine SRAMs are tested in production. Scan holds
       their chip selects inactive, and the block has no memory self-test.
     - low
     - The integration notes state what the APB path can exercise (the clear sweep,
       reads of every row and record, counting through traffic) and what stays
       untested, as an open point for the chip's test plan.
     - open: no production test of the SRAM arrays exists in the block
   * - 21
     - Sign-off's DRC notes that density was not checked. The block carries filler
       cells but no metal fill.
     - low
     - The integration notes state that metal fill and the density rules belong to
       the chip, at its fill step ahead of the chip's final DRC.
     - open at the chip: density is not checked on the block
   * - 22
     - The filler stage placed fill cells only, so no decoupling capacitance stood
       beside the clock trunk, the port buffers and the SRAM rows, and only static
       drop was analysed.
     - medium
     - The finishing stage places decap_3 to decap_12 wherever three or more sites are
       free and fillers elsewhere, keeping them out of the padding of tie cells and
       padded muxes. The change order removes them before its edits and fills again
       after them. Their leakage is in the paused figure, and the integration notes
       give their capacitance.
     - ``make final`` and ``make eco`` logs (decap count), sign-off DRC and LVS of both
       levels, ``make check-idle-power``. Dynamic drop is still not analysed.
   * - 23
     - The README said that the release commit was tagged ``v1.0``, but the
       repository carries no tag.
     - low
     - Phasmid-DTU releases names each release by its commit alone and says that the
       tag was not kept.
     - Phasmid-DTU releases, sections Release 1.1 and Release 1.0
   * - 24
     - ``+test=dead`` counts 0x0001004E in the bench's simulator and 0x00010092 in the
       project's, and nobody knew whether a race caused it.
     - low
     - No race. The count includes the crossings up to the orbit strobe at which the
       pause takes effect, and the strobe spacing is drawn at random, so each
       simulator's own sequence gives its own count. With the spacing taken from a
       fixed list both read 0x0001005B, cycle for cycle. The project's simulator seeds
       each process itself, so ``+seed`` does not change its draws. The testbench is
       locked, so this is listed and not changed.
     - the trial runs described in the mutant record
   * - 25
     - Synthesis warns that the register reads of ``dead_count`` in emulator_bank,
       busy_merge and cause_counters can index past the array end, and the warnings
       could hide new ones.
     - low
     - None of the three units changes in release 1.1, and the register decode refuses
       every such address, so the RTL stays as frozen. The log holds twelve such
       warnings, all on register read muxes of these units (``dead_count`` in each,
       and nine other per-emulator arrays in emulator_bank). A new one adds a line
       and a thirteenth count.
     - the synthesis log, equivalence
   * - 26
     - A stopped ring could lose its last record write. If the ring's phase dropped
       with the busy flag when the 1,024th record without an accept was formed, port
       0 would be selected in the next even cycle with its write enable at read, and
       the slot would keep an accept from 1,024 crossings earlier that the rule would
       later subtract.
     - high in the plan's first wording, handled in the design
     - The ring counts as busy while a record write is due (``write_record``), and the
       port 0 select in even cycles is that same flag, so the phase is the plain
       phase in every cycle that writes. The plan now says so.
     - ``make test-ring-phase``: in every cycle with a port selected, a ring register
       clocked or a leaving read pending, ``ring_phase`` must equal ``even_cycle``
       (seen to fail with the leaving-read terms dropped)
   * - 27
     - A ring phase taken from a register or from the running state instead of the
       unit gate's enable could be stale in the first even cycle after the gate
       opens, or frozen at 1 while stopped, which would turn a ``HISTORY`` read into a
       write.
     - medium
     - ``ring_phase`` is formed without a register from ``even_cycle``, the unit gate's
       own enable terms (reset, run window, busy ring) and the two leaving-read
       registers. The plan names these terms.
     - ``make test-ring-phase`` (20,862 sampled cycles and 6 restarts in ``+test=pause``)
   * - 28
     - The plan said that every register and macro port samples the ring phase only
       when it equals the crossing phase, which is not so for a ``HISTORY`` read in
       an odd cycle of a stopped ring.
     - low
     - The plan states the rule as it holds: the two differ only in even cycles with
       the unit gate shut and no leaving read pending, when nothing samples them, and
       a phase of 0 gives port 0 the register address.
     - ``make test-ring-phase``
   * - 29
     - The plan said that only crossing timing, run control and the synchronizers stay
       clocked while paused, but the sample gate of busy_merge and two gates of
       crossing_timing open in every crossing.
     - low
     - The plan lists the 51 ungated flops and the three gates that open while paused.
     - ``make paused-power-split`` (gate openings in the paused window)
   * - 30
     - With the root gates grouped at the mouth of the clock's entry channel, each
       moved gate's enable would travel to it from its unit and meet a clock earlier
       than its flops, the half-cycle SRAM reads would cross two long unshared
       branches, every tree behind a gate would balance the block's longest branch,
       and location-stitched scan chains would hop between trees that split at the
       channel.
     - medium
     - The group was tried (it cut paused power by 0.8 points) and not kept, since
       full-load power rose by 1.5% as each moved gate ran a long branch of its own.
       The root gates stay beside their flops as in release 1.0, so none of these
       cases arises.
     - the trial runs of the paused-power record, ``make check-sram-read``
   * - 31
     - The plan did not say which gate drives each SRAM port gate. A port gate fed from
       the ungated trunk would keep a long clock wire toggling while paused.
     - medium
     - The plan states it: each bunch macro's port gate stands behind the bunch
       counters' gate, and the history macros' port gates are root gates against their
       macros, reached by the trunk and shut while the ring is stopped.
     - ``make paused-power-split`` (no SRAM port gate opens in the paused window)
   * - 32
     - Decoupling cells in every free site would leave the change order no room to
       legalize its replacement cells and repair buffers.
     - medium
     - The change order removes the decoupling cells with the fillers before its edits
       and fills again after them.
     - ``make eco`` log (250,033 removed, 249,832 placed again), sign-off of the change
       order
   * - 33
     - The paused-power target named no corner for the leakage of the decoupling
       cells, and the plan gave no budget for the saving.
     - medium
     - The target is measured at tt_025C_1v80, and the paused-power record splits the
       figure by cause before and after the change.
     - ``make check-idle-power``, ``make paused-power-split``
   * - 34
     - New RTL resynthesizes, and pins placed by query can move, while the chip and the
       change order need release 1.0's pins.
     - medium
     - The die stays fixed by the frozen cell area, and the pin stage places every pin
       from release 1.0's table. A script compares the abstract with release 1.0's.
     - the pin stage, which fails on a missing or turned pin (seen to fail), and the
       abstract comparison of the release record (seen to fail on a moved pin)
   * - 35
     - The timing budgets gave 5.29 ns for a half-cycle read after 0.37 ns of
       uncertainty, but the constraints take 0.99 ns between opposite edges.
     - low
     - The plan gives 4.67 ns.
     - ``make check-sram-read``
   * - 36
     - The preventive cause is on the accept loop's worst path. Routed through a spare
       a21oi and an inverter up to 275 um away, on the change order's wires, the path
       can lose 1.0 to 1.9 ns, where the frozen block keeps 0.6 ns of margin for the
       kit update alone.
     - high
     - The term enters as one a21oi beside the decision logic and an inverter, with a
       second inverter for the inputs that take the flag inverted. A first mapping
       through an and2_1 and an or2_1 300 um away had left 0.18 ns.
     - the metal stage's timing, and sign-off's slack check of the metal revision
       (0.80 ns on the drive-2 trial base, runs/spares_metal.rst)
   * - 37
     - A spare flop hung on ``CTRL.RUN``'s free-running leaf, 180 to 274 um away, raises
       that leaf's clock slew past sign-off's limit and moves every sink on it.
     - high
     - A spare group sits amid the cells of the decision unit, so the flop takes
       ``CTRL.RUN``'s own leaf 60 um away. The answer gate's leaf, tried first since
       its gate is open whenever the CTRL write select is high, lay 190 um away and
       broke the clock slew limit (154 ps at tt).
     - sign-off's clocks and equivalence checks of the metal revision
   * - 38
     - The spare mix of drive-1 gates with one buffer a group cannot drive the 200 to
       300 um nets that a fix between groups needs: a nor2_1 over 84 fF reached 2.4 ns.
     - medium
     - Two more groups stand amid the cells of the register bus and of the decision
       unit, where register-map and veto fixes tap weak cells, and the decode is taken
       from the address register's own bits. The drive-1 mix stays, since drive-2 groups
       in 250 um tiles raised full-load power by 1.9 to 2.1%.
     - sign-off's electrical check of the metal revision, passed in release 1.2's sign-off
       (runs/release_1_2.rst, runs/spares_metal.rst)
   * - 39
     - The plan named a functional section of the metal revision that neither the
       specification nor the interface had.
     - medium
     - Both now describe the revision: ``CTRL.PREVENT_HIGH``, its resets, the crossing
       from which a write takes effect, and ``ID``.
     - the metal revision's testbench run ``+test=prevent``
   * - 40
     - The rerouted nets can break the antenna rule, and the usual repair adds diode
       cells, which a metal-only change cannot.
     - medium
     - The metal stage checks antennas on the routed result. Each group carries two
       diodes that a fix can wire in. None was needed.
     - the stage's antenna report (0 violations) and sign-off's antenna check
   * - 41
     - The incremental router moves neighbouring wires, so nets outside the tables can
       change slew and timing.
     - low
     - The metal stage stops on any broken slew, load or fanout limit and on any
       failing path, anywhere in the block. Sign-off's frozen check reports the nets
       rerouted.
     - the metal stage, and sign-off's electrical and frozen checks
   * - 42
     - Replacing the busy flag at the first load it reaches would feed the new term
       into the cause word as well, and ``CAUSE_DEAD`` would count preventive crossings
       as busy.
     - low
     - The stage follows the flag through buffers and inverters and moves only logic
       inputs, never a register's pin.
     - sign-off's equivalence check of the metal revision
   * - 43
     - A used spare flop is on no scan chain, so its faults and those of its fan-in are
       not tested by scan.
     - low
     - Stated in the specification's Spare cells section. From release 1.3 the base
       takes ``PREVENT_HIGH`` in as RTL, and its register is an ordinary flop on a scan
       chain. The unscanned spare flop remains only in release 1.2's metal revision.
     - ``make check-scan-shift`` lists the spare flops off the chains and those in use
   * - 44
     - A don't-touch flop stops the tree builder.
     - low
     - Already handled: the spare flops have their clock tied low, so they are not
       sinks of the tree.
     - the clock tree stage with spares in place
   * - 45
     - A tie cell placed against some cells breaks the kit's npc.2 rule.
     - low
     - Already handled: every conb_1, the spares' among them, carries one site of
       placement padding on each side.
     - sign-off's DRC check
   * - 46
     - The metal revision's frozen table named only the base layers.
     - low
     - It keeps base layers, ports, pins, pin order and outline against the change
       order's final DEF. The project checks run again on it, with ``make check-banned-cells``.
     - sign-off's frozen check of the metal revision
   * - 47
     - The plan's group area was low.
     - low
     - The specification gives the area from the kit's LEF.
     - none needed
   * - 48
     - The flow's extraction and sign-off's differed by up to a third on short nets, and
       a metal-only change is repaired by the flow's figures.
     - medium
     - The two extractors differ, with the same rules, corners, fill and DEF: the
       router's counts the decoupling cells' metal and prices vias and coupling
       otherwise. The finish, the change order and the metal revision now extract
       with sign-off's extractor, whose files are then sign-off's byte for byte, and
       the change order closes with one repair round on them.
     - ``make extraction-correlation`` (runs/extraction_correlation.rst), and the
       release 1.2 sign-offs
   * - 49
     - A change in one unit moved synthesis by 4% (33,678 to 35,016 cells).
     - low
     - No RTL fix: the rise is a draw of synthesis, not the ring phase. Other seeds of
       both releases give 33,373 to 34,135 cells, and reordering two terms of the
       change gives 33,672. A resynthesis redraws every unit, so the metal revision is
       mapped by hand onto the change order's netlist and proved by equivalence.
     - ``scripts/cells_by_unit.py`` on both netlists (runs/synthesis_by_unit.rst)
   * - 50
     - The ungated trunk holds 32 buffers of drive 8 to 16 that the tree builder put
       in as delay, for 0.84 mW in both windows.
     - low
     - Not worked on: the full-load target holds with the drive-1 spares in place. Balancing
       the root gates and ungated flops with delay cells of small drive is the first
       step if full-load power is worked on.
     - ``make paused-power-split``
   * - 51
     - Release 1.2's own ``make release`` did not give SIGNOFF PASS at every level in one
       run: with three sign-offs side by side the kernel killed the change order's
       routing check for memory, and it passed only when run again alone.
     - medium
     - ``make signoff`` runs at most two sign-offs at a time, seven cores each, and one
       ``make release`` from a clean checkout of ff3e3bd passed at all three levels.
     - that run (runs/release_1_2.rst, three SIGNOFF PASS lines, make status 0)
   * - 52
     - Row 38 still read "Open" and "not passed" after the metal revision had passed
       sign-off with the groups amid the register bus and the decision unit.
     - low
     - Row 38 now gives that fix and the release 1.2 sign-off that closed it.
     - none needed
   * - 53
     - The spare placement searched for the cell nearest a centroid twice, once for the
       tiles and once for the units, in two copies of the same loop.
     - low
     - One procedure serves both.
     - the spare groups of the release 1.3 sign-off runs, placed as before (23 groups)
   * - 54
     - The used spare flop of release 1.2 is on no scan chain (finding 43).
     - low
     - Release 1.3 takes ``PREVENT_HIGH`` in as RTL, so its register is scanned like
       any other; row 43 says so.
     - ``make check-scan-shift`` on the release 1.3 frozen block and change order
   * - 55
     - The review read the macros' read delay as 2.1 to 2.9 ns after the falling edge,
       from a public release of the macros, which would break the half-cycle capture
       that the self-test's compare also uses.
     - high
     - Not a fault of this kit. The installed typical views give 0.363 to 0.508 ns
       (8x1024, port 1) and at most 0.529 ns (32x512), as the specification's timing
       budgets say, and the project may use no other view. The margin rule of the
       Memories section stays, and the collars' capture registers are in its check.
     - ``make check-sram-read`` on both routed designs of release 1.3
   * - 56
     - The planned second background of 0x55 and 0xAA by row is not a checkerboard of
       the array: each word line holds 8 (8x1024) or 4 (32x512) words bit by bit, so
       addresses *r* and *r* + 8 lie on neighbouring word lines with equal data.
     - medium
     - The checkerboard is laid on the physical array from the kit's netlists: a whole
       word of ones where address bits 3 and 0 (bits 2 and 0) differ, zeros elsewhere.
     - the reference model's checkerboard tests: every cell differs from its four
       neighbours, and a short between neighbouring word lines fails in the
       checkerboard pass at its first read of the lower row. In a whole test the solid
       pass already reports such a short, so the checkerboard adds the neighbour
       pattern, not the detection of that short
   * - 57
     - One read of port 1 misses a port-1 decoder fault between two rows with equal
       data, which would give a rule the wrong leaving bit.
     - medium
     - Two March elements on port 1, ⇑(r0 on port 1, w1 on port 0) and ⇓(r1 on port 1,
       w0 on port 0), find any two addresses that port 1 takes to one row. The test
       grows to 30,720 cycles.
     - ``+test=mbist_faults`` (``make test-mbist``): port-1 reads of row 2 that return
       row 4, found in element 7 (0x8008F002)
   * - 58
     - The collars' fail bits were not said to clear at ``START``, so a second test
       could pass a failing macro or name a wrong row.
     - medium
     - ``START``'s first operation clears every fail bit and compare pipeline, and the
       sequencer takes no fail level before the first read can return.
     - ``+test=mbist_faults``: a clean test right after a failing one, with no core
       reset between, passes
   * - 59
     - The functional input of each collar mux and the pin drivers are tested neither by
       scan, where the macros are not observed, nor by the self-test.
     - medium
     - Open, and listed in the specification's coverage list. It was already true for
       the logic that drives the macro pins, and it is left to the chip's test plan
       (memory-aware pattern generation or observation logic).
     - none; listed as not covered
   * - 60
     - The self-test adds about 18,000 um² of cells to a die sized at RTL freeze, and the
       size tables left it out.
     - medium
     - The die, core and pins stay those of release 1.0, since the chip expects them;
       the starting utilization is reported as measured, inside the floorplan check's
       one point of 45%. The tables include the self-test, and the spare groups are
       placed by their rule and counted again.
     - ``make check-floorplan`` and the spare placement report of the release 1.3 runs
   * - 61
     - After a core reset with items arriving, the block locks and sweeps the ring for
       1,024 crossings, and ``START`` would be refused then, against the interface.
     - low
     - ``READY`` admits a ring that has not yet been swept. Every count is then 0 and
       no accept exists, so the test may hold the sweep, which goes on afterwards.
     - ``+test=mbist``: a test started in the ring sweep holds it, and the sweep ends
       as many records after the test as were left
   * - 62
     - A functional access on its way to a macro when ``START`` is taken could meet the
       test's first operation.
     - low
     - Already handled: a paused block makes no bunch write-back, and a record write or
       leaving read in flight reaches its macro through the functional input before the
       test's first operation, three edges later, which then overwrites the row. A
       record already due at the edge that takes ``START`` is written and counted, and
       the ring then takes no further step until the test ends.
     - ``+test=mbist``: a test started before the lock with the lock during it, and the
       functional accesses held off in a paused test; ``+test=mbist_faults`` watches
       every operation at the macro pins
   * - 63
     - The architecture has the test use its macros' functional edges, while the
       specification counts steps from ``START``.
     - low
     - The specification's rule stands. Static timing has no parity, and no timing
       exception touches the collars or the capture registers.
     - sign-off's timing checks; the constraints carry no exception on these paths
   * - 64
     - Hold padding on the collars' paths to the macro pins, and mux4 cells that
       synthesis may form from the address muxes, crowd the channels beside the macros.
     - low
     - The change order replaces every banned cell as before, and the flow repairs hold
       on every macro input at both corners.
     - ``make check-banned-cells`` and sign-off's hold and placement checks of the
       change order
   * - 65
     - The test program's ``CTRL`` = 0 and 1 would clear ``PREVENT_HIGH``, and the
       register map left the self-test's access and reset values blank.
     - low
     - The program writes 2 and 3 when the veto is in use, and the map gives every
       access and reset value (``MBIST_STATUS`` 0x00000008).
     - ``+test=mbist_rules``: a pause with ``CTRL`` = 2, a test, and a resume with 3
   * - 66
     - The stage placement rule named no point for the history pair and two possible
       middles for the north row.
     - low
     - The point is the mean of the centres of the group's port-0 pin edges, on the
       middle-band side of a row and on the south side of the history pair.
     - the placement stage's printout of each stage's location
   * - 67
     - Release 1.3's first ``make release`` failed sign-off's electrical check on 14
       pins at ss: scan_mode's net into the history macros' test muxes (1.12 ns), which
       the flow's timer left without a slew because both modes hold the port by case
       analysis, and clock nets routed round the history macros (a leaf of the window
       rules at 0.84 ns, core clock nodes at up to 0.58 ns), which no data repair
       touches. The flow's own limit reports listed the clock nets and did not stop.
     - high
     - Clock nets are routed first and near their pins' spread; the finish stage and
       the change order close limits in rounds on sign-off's extraction with the test
       ports free, sizing up clock net drivers and routing the touched nets first; both
       stop on any limit left. The stop lists the first run's 14 pins and stops.
     - the finish and change-order stages' stop, and sign-off's electrical check in the
       second release run, passed on both levels (runs/release_1_3.rst)
   * - 68
     - The README had grown to about 23,500 characters with four release sections,
       where the statement of work asks for a short one that opens with the design, one
       small layout picture and a table of targets against measured results.
     - medium
     - The README keeps the design, the picture, the current release's targets with
       the previous release's figures beside them, how to build and test, the tools and
       what is open. The release sections, with their runs, changes and rebuild
       instructions, are in the release notes (Phasmid-DTU releases).
     - the README and the release notes as committed with release 1.4
   * - 69
     - The change order's closing round padded 244 hold buffers for one end at 0.045
       ns against the 0.05 ns margin, where release 1.2's needed 7. The router's hold
       repair also pads every end that meets hold narrowly once it runs.
     - medium
     - Every hold repair of the flow takes the ends under the margin alone
       (through the layout hooks, tools/README.rst), and the closing rounds list
       those ends before they repair them.
     - the change order's closing-round listing and hold buffer count in release 1.4's
       run (runs/release_1_4.rst)
   * - 70
     - Release 1.3's power split was taken on attempt 2 and not on the release build,
       so the causes that its record gives rest on a neighbouring layout.
     - low
     - The split was taken again on rebuilds of the release builds of releases 1.2
       and 1.3, which give their released figures exactly, with the clock tree by
       level, before any change.
     - runs/power_recovery.rst, Where the power went
   * - 71
     - The frozen block's worst hold, +0.028 ns at ff, lies under the flow's own 0.05
       ns margin, at the busy merge's input port register ``busy_in[32]``, because the
       finish stage's closing rounds repair limits but not hold.
     - low
     - The finish stage's closing rounds also repair hold at the ends under the margin,
       on sign-off's extraction.
     - the frozen block's worst hold in release 1.4's run (runs/release_1_4.rst)
   * - 72
     - In the trial build, the change order's closing round repaired every end under
       a 0.1 ns margin, but rerouting the new cells left the input port path into
       ``u_busy_merge.busy_in[23]`` at 0.087 ns, under release 1.3's +0.090 ns, and the
       next round checked limits only.
     - medium
     - The change order's margin is 0.11 ns, and a closing round after the first also
       runs while timing is short of the stage's margins, up to the three rounds.
     - the change order's worst hold in release 1.4's run (runs/release_1_4.rst)
