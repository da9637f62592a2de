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
with no flow run for them. Where the design already handled a case, the table says
so, and the test was added all the same.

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
       low for 32 cycles after its reset, so the forced 0 reaches it first.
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
