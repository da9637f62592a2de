Phasmid-DTU specification
=========================

Phasmid-DTU is the dead-time and throttle unit of a Level-1 central trigger ASIC. In
every bunch crossing (40.08 MHz) it takes 512 trigger items in two 256-bit beats,
masks them, splits them by priority and vetoes them. High-priority items see the busy
lines and the full flags of 40 derandomizer emulators. Low-priority items also see a
preventive threshold and four window rules that read a history ring. The accept is the
OR of the surviving items. It leaves on the north edge with its bunch ID and event
number, and the after-veto word leaves on the east edge for readout. The block runs on
an 80.16 MHz core clock, which gives two core cycles per crossing, and it is built
flat in sky130hd as one level, ``phasmid_dtu``, of about 34,000 cells and nine SRAM
macros. Seven macros hold a live and an accept count for each of the 3,564 bunches,
and two hold the history ring. Software reaches the block over APB4 on its own clock.
The scheme of masked, prioritized items throttled by busy and preventive dead-time
follows the central trigger processor described in *Commissioning of the ATLAS Level-1
Central Trigger* (section "The CTP") and *Hardware studies for the upgrade of the
ATLAS Central Trigger Processor* (section "CTP trigger path").

What you see at the ports and in the registers is specified in the Phasmid-DTU
interface document (the interface document below) and is not repeated here.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 52

   * - Clock
     - Functional period
     - Shift period
     - Source
   * - ``core_clk``
     - 12.475 ns (80.16 MHz)
     - 50 ns
     - chip PLL, rising edge only
   * - ``apb_pclk``
     - 40 ns (25 MHz)
     - 50 ns
     - APB clock of the chip, asynchronous to ``core_clk``

Both clocks carry 0.37 ns of setup and 0.05 ns of hold uncertainty in every mode.
``core_clk`` must also have a duty cycle of 45% to 55% at the pin. The logic uses its
rising edge only, but the SRAMs give read data after the falling edge and a capture
register takes it at the next rising edge (see Memories), so a long high phase
shortens that half cycle. The functional constraints therefore add 5% of the period
(0.62 ns) to the setup uncertainty between opposite edges of ``core_clk``, which gives
those paths 0.99 ns in all.
There are two modes. In ``func``, ``scan_en`` and ``scan_mode`` are held at 0 by case
analysis. In ``shift`` both are 1 and the tester drives both clock ports at 20 MHz.
Setup is signed off at ss_100C_1v60 and hold at ss_100C_1v60 and ff_n40C_1v95, and
sign-off times both checks at both corners.

The crossing rate is ``core_clk`` divided by two, but the block contains no divided
clock. Every crossing-rate register runs on ``core_clk`` with an enable from
``crossing_timing``, and the phase travels with the data at the boundary on
``item_first``, ``accept_first`` and ``after_veto_first``.

Crossings between the two domains use a toggle handshake. The APB bridge loads the
request fields and flips a request toggle one APB cycle later, and the core end takes
the toggle through a two-flop ``sync_cell`` and one more flop. The fields are stable
for at least two core cycles before the synchronized toggle flips and are sampled
directly. The acknowledge returns the same way, with the answer fields loaded in the
cycle before the acknowledge toggle flips.

The request and answer fields have no reset, and each side loads them only while it
is out of reset. A reset of one side can arrive while the other side is still taking
the fields, and a field cleared by that reset would then reach the other domain as
part of a mixed request or answer. Two assertions in the RTL check that the fields
change only where they are loaded. The constraints bound every path between the domains by ``set_max_delay``
of one core period without clock latency and remove its hold check. They use no clock
groups and no full false paths.

Each domain has its own reset, asserted asynchronously and released by a two-flop
``reset_sync`` in its own clock. Each side also passes an *alive* level, from a flop
that its reset clears, through a ``sync_cell`` into the other domain. This is how a
reset of one side alone reaches both ends of the handshake.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What it does inside the block
   * - ``core_rst_n`` alone
     - Every core register returns to its reset value and the crossing phase is
       unlocked. No crossing is decided until the block has locked, the hold-off has
       expired, the ring has been swept and ``CTRL.RUN`` is set again. The hold-off
       exists because the front-end buffers that the emulators model are not reset
       with the block. When the core's alive level falls, the APB bridge ends every
       transfer with ``PSLVERR``, sends nothing to the core and forces its request
       toggle to 0. The core holds its alive level low for 32 cycles after its reset
       ends and takes no request until it rises, so a toggle that the bridge flipped
       just before the reset is back at 0 before the core looks at it, while
       ``apb_pclk`` runs as the interface document requires through a core reset,
       and no request is served twice or after the reset. Macro contents are not
       reset. The ring is rewritten after lock, and the bunch counts stay undefined
       until software clears them.
   * - ``apb_presetn`` alone
     - The APB bridge returns to idle and holds ``PREADY`` low. The APB side's alive
       level falls, and the core end then drops any pending request and holds its
       acknowledge toggle at 0. A request that the core has already taken is carried
       out in full, because its fields do not change. Configuration and the decision
       pipeline are untouched, and the core goes on deciding.

No port accepts a transfer while the logic behind it is in reset. The item port
decides nothing until the core is out of reset and running, and the APB port either
holds ``PREADY`` low or answers with an error. The visible details, including the
short window after a core reset in which either outcome is allowed, are in the
section Resets of the interface document.

Pipeline
--------

For crossing *n* the first beat is at the pins in core cycle *2n* and the second in
*2n+1*. The table gives what the block does in each cycle for that crossing. An event
at "the end" of a cycle happens at the rising edge that ends it.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Items and after-veto word
     - Accept loop and outputs
   * - *2n*
     - beat 0 at the pins, registered at the end
     -
   * - *2n+1*
     - beat 1 at the pins, registered at the end. Beat 0 is masked, split by priority
       and reduced to its two hit bits, and its present items are held in the second
       pair of beat registers until *2n+4*.
     - busy lines and strobes of crossing *n* registered at the end, and the accept of
       crossing *n−1*
   * - *2n+2*
     - beat 1 masked and split by priority, its present items held in the second
       pair until *2n+5*
     - every emulator, the four rule counts and the event counter take the accept of
       *n−1*, and their state registers update at the end. The masked busy lines are
       ORed into the registered busy flag.
   * - *2n+3*
     - beat 1's hit bits reduced in parallel with the veto
     - full and threshold flags compared from the new state, ``veto_hp`` and
       ``veto_lp`` formed, accept, veto pair and cause word registered at the end
   * - *2n+4*
     - beat 0 gated by the veto pair of crossing *n*, registered in the mid-die stage
     - accept, bunch ID and event number of *n* at the north pins. The emulators take
       this accept for crossing *n+1*. The history record of *n* is written.
   * - *2n+5*
     - beat 1 gated, into the mid-die stage. Beat 0 moves to the east output
       registers.
     - accept of *n* held at the pins
   * - *2n+6*
     - after-veto beat 0 at the east pins
     -
   * - *2n+7*
     - after-veto beat 1 at the east pins
     -

The accept is at the pins three cycles after the second beat, which leaves one cycle
inside the four-cycle bound of the statement of work.

Accept loop
^^^^^^^^^^^

The accept of one crossing must reach every emulator and rule count before the next
crossing is gated, which makes the loop from the accept register back to itself two
core cycles long. It closes in one crossing because neither half carries more than
about a dozen gate levels.

In *2n+2* the accept register fans out through a short buffer tree to the 40
emulators, the four rules and the event counter. Each emulator computes its new
occupancy (a 7-bit add and subtract) and its new countdown (a 12-bit compare,
decrement and select). In *2n+3* each emulator compares its occupancy with its depth
and threshold. The 40 full flags, 40 threshold flags and four rule flags are ORed with
the busy flag into ``veto_hp`` and ``veto_lp``, and the accept is formed as
``(hp_any & ~veto_hp) | (lp_any & ~veto_lp)``.

The items never enter the loop. Each beat is reduced to a high-priority and a
low-priority hit bit before or alongside the veto, so the 512-wide OR never waits for
it, and the veto drives two gates instead of 512. The after-veto word needs the veto
per item and is formed off the loop. Both beats' present items are copied into a
second pair of beat registers before the first pair is overwritten, and are gated in
*2n+4* and *2n+5* by the registered veto pair of their own crossing.

The accept at the north pins comes from its own register, loaded with the same value
as the register that feeds the loop. The output budget then does not carry the loop's
fan-out. Synthesis must keep both registers.

Preventive veto of high-priority items
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The preventive threshold holds back only low-priority items, so a burst of
high-priority accepts can still take a front-end buffer that sits at its threshold to
full. During high-rate calibration runs no buffer may go past its threshold, and
``CTRL.PREVENT_HIGH`` makes the preventive cause hold back high-priority items too:

* ``veto_hp`` = busy OR full OR (``PREVENT_HIGH`` AND preventive)
* ``veto_lp`` = ``veto_hp`` OR preventive OR rules 0 to 3, which the bit does not change

``PREVENT_HIGH`` is a core-domain register in ``register_bus``, beside ``CTRL.RUN``,
and the decision reads it directly. The preventive cause is formed and counted as
before, so the cause word, the history record, ``CAUSE_DEAD`` and the per-bunch live
counts do not depend on the bit. Only ``veto_hp`` does, and with it the accept, the
registered veto pair and the after-veto word. With the bit set no accept is taken
while any emulator is at or above its threshold *T*, so an occupancy at or below *T*
stays there. It can reach *T*, because the flag rises only with the step that takes
the accept reaching it. To keep a buffer strictly below a level, set *T* one lower. A
buffer that is already past *T* when the bit is set drains back to it. The bit was
first built as the metal revision of release 1.2 (Revisions), and from release 1.3 it
is part of the base.

Units
-----

One module is in each file, and ``EMULATORS`` (40 planned, 34 built, 32 to 48
accepted) is the only sizing parameter. Sizes are sky130hd estimates before scan and clock tree.

.. list-table::
   :header-rows: 1
   :widths: 18 58 10 14

   * - Unit
     - Behaviour
     - Flops
     - Cells
   * - ``item_gate``
     - beat registers at the west pins, 512 mask and 512 priority bits, the hit-bit
       OR trees, the second pair of beat registers, after-veto gating and its output
       pipeline with the mid-die stage
     - 2,800
     - 5,900
   * - ``decision``
     - veto combination, accept register and its port copy, cause word, accept
       outputs, history record
     - 60
     - 300
   * - ``derand_emulator`` (34, in ``emulator_bank``)
     - depth, readout time and threshold, occupancy and countdown, full and threshold
       flags, 32-bit dead counter, occupancy high-water mark
     - 85 each
     - 370 each
   * - ``window_rules``
     - four rules with their running counts, the history ring and its sweep
     - 150
     - 700
   * - ``busy_merge``
     - 48 busy registers at the north pins, mask, OR into the busy flag, 48 32-bit
       dead counters
     - 1,630
     - 9,000
   * - ``cause_counters``
     - seven 32-bit dead counters (busy, full, preventive, rules 0 to 3)
     - 230
     - 1,100
   * - ``bunch_counters``
     - per-bunch read-modify-write over seven macros, clear sweep, APB access
     - 150
     - 900
   * - ``crossing_timing``
     - phase lock, bunch ID, event number and ECR count, hold-off, crossing enables
     - 60
     - 250
   * - ``apb_bridge``, ``register_bus``
     - APB4 slave, toggle handshake, unit decode, pipelined read mux, run control
     - 400
     - 1,000
   * - ``mbist``, ``mbist_stage`` (3), ``mbist_collar_512x32`` (7),
       ``mbist_collar_1024x8`` (2)
     - memory self-test: sequencer, broadcast stages and the collars inside the SRAM
       wrappers (Memory self-test), from release 1.3
     - 450
     - 1,500
   * - wrappers
     - ``sram_512x32``, ``sram_1024x8`` (each with its collar, and the bunch
       macros' capture register), ``clock_gate``, ``sync_cell``, ``reset_sync``
     -
     -
   * - total
     -
     - 9,330
     - 35,450

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 24 24 32

   * - Instances
     - Macro
     - Contents
     - Ports
   * - ``u_bunch_ram_0`` to ``u_bunch_ram_6``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - live count (bits 15:0) and accept count (bits 31:16). Bunch *b* is row
       *b* div 7 of macro *b* mod 7.
     - port 0 for every access, port 1 tied off with its chip select inactive
   * - ``u_history_ram_0``, ``u_history_ram_1``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - one half of each 16-bit history record
     - port 0 writes records and serves APB reads, port 1 reads the leaving entries

The macros capture address and data at a rising edge and give read data after the
following falling edge. Every read is therefore registered at the next rising edge by
a capture register beside the macro, half a cycle after the data appears. Each port's
clock is gated by its own select, and a macro is clocked only on the edges that access
it. In ``scan_mode`` every chip select is held inactive.

The half-cycle read is the tightest use of the macros, and their only timing view is
typical. The constraints time them at every corner with a 10% late derate, but at
ss_100C_1v60 the kit's cells are up to 2.71 times slower than at tt_025C_1v80 (the
largest ratio over the flops, inverters, buffers and simple gates of the kit), and the
macro's read is taken to slow as much. Every path from a macro's read data must
therefore keep, beyond the slack that sign-off reports, (2.71 − 1.10) times the
macro's typical clock-to-data delay, about 0.7 ns. The duty-cycle allowance of Clocks,
modes and resets is in the constraints already. ``make check-sram-read`` checks both
on the routed database, and its figures are estimates because they rest on a
typical-only view.

Core edges alternate between two parities, one for each cycle of a crossing. Where
a schedule below puts one kind of access on one parity and another kind on the other,
the two never meet on one edge, even when they reach the same macro in consecutive
crossings.

Bunch counters
^^^^^^^^^^^^^^

Each crossing reads its bunch's row on port 0 on an edge of one parity, adds its live
and accept bits once the decision is known, and writes the row back on an edge of the
other parity. Macro 0 holds rows 0 to 509, since 3,564 is 7 × 509 + 1, and the other
macros rows 0 to 508. Bunches 3,563 and 0 both live in macro 0. At every orbit wrap
two consecutive crossings therefore use one macro, and an early orbit strobe can do
the same. Because reads and write-backs sit on different parities, port 0 is never
asked for two operations on one edge. A read of a row whose write-back is still
pending (bunch 0 in two crossings in a row) takes the pending data instead of the
macro's.

The pipeline uses one macro on each edge, which leaves six free for APB reads and
the clear sweep. APB reads and sweep writes are granted per macro, port and
edge, after the pipeline and in that order. When the sweep clears a row whose
write-back is pending, the write-back stores only its own crossing's bits. A sweep
that clears one row per macro on each free edge ends well inside the bound that the
interface document gives.

History ring
^^^^^^^^^^^^

Copy 0 holds the accept and the seven causes of a crossing, and copy 1 the accept, the
two hit bits, the orbit marker and the paused flag, because ten bits do not fit an
8-bit word. Since both copies hold the accept, each serves two rules (copy 0 rules 0
and 1, copy 1 rules 2 and 3). Port 0 writes the record on edges of one parity and
serves APB reads of ``HISTORY`` on the other. Port 1 reads the leaving entry of one
rule on each edge, one crossing before the count needs it.

A rule's count is stepped as ``count += accept(n−1) − accept(n−W)``. For *W* = 1 the
leaving bit is the accept just made, and for *W* = 2 it belongs to a record that is
written on the very edge where the read would have to be made. Neither can come from
the ring in time, so two registers hold the last two accepts and give the leaving bit
for those windows. For *W* of 3 and more the bit comes from the ring. For *W* = 1,024
the leaving entry sits in the slot that a coming record overwrites, and the schedule
reads it before that write.

After a core reset the ring is written in every locked crossing, with the accept bit 0
since nothing is decided, and it counts as swept, for ``RING_SWEPT`` and the run
conditions, from the second crossing after its 1,024th record. The block cannot run
before then, whatever hold-off software has set, and until then every leaving bit read
from the ring is taken as 0. The counts therefore stay at 0 through the sweep, and
no rule can subtract an accept that it did not add.
While the block runs, every locked crossing is recorded. After it stops, records are
written until 1,024 in a row carry no accept, and then the ring stops. At that point
every count is 0 and rule configuration may be written. The visible rules are in the
sections History ring and Run control of the interface document.

The macros' address and write-enable pins, the address muxes of port 1 and the enables
of the ring's registers take the ring's own phase, ``ring_phase``. It is formed
without a register from ``even_cycle`` and the unit gate's own enable (reset, the run
window or a busy ring, where a busy ring includes a record write due in the next even
cycle), together with the two leaving-read registers. It therefore differs from
``even_cycle`` only in even cycles in which the unit gate is shut and no leaving read
is pending. In those cycles no ring register is clocked, port 1 is not selected, and
port 0 is not selected either, because its select is ``write_record`` there and a
pending record keeps the ring busy. The ring thus behaves exactly as with the plain
phase, but once it has stopped, the address and write-enable pins of both macros hold
still instead of following the phase in every core cycle, and ``ring_phase`` = 0 gives
port 0 the register address for ``HISTORY`` reads. Port 0's select keeps the plain
phase. ``make test-ring-phase`` checks both properties with the testbench's pause run.

Run control and the paused state
--------------------------------

Run control sits in ``register_bus``. The running state is a register that may change
only in a crossing whose bunch ID is 0, so that every count covers whole orbits. The
block starts running there when ``CTRL.RUN``, an expired hold-off, a swept ring and
the phase lock have held for that crossing and the two before it. It stops there when
any of them does not hold in that crossing. The unit clock gates open as soon as the
conditions hold, at least two crossings before the first decision, so the busy flag,
the hit bits and the emulator flags of that decision all come from registers that were
clocked in time. ``make test-run-start`` checks the start rule at the pins with a bench
of its own: orbit strobes in the first three crossings in which the conditions hold
after a core reset, and in the four crossings from a one-crossing fall of the
conditions that a ``HOLDOFF`` write of 1 makes two crossings after they come back.

A pause is a write of 0 to ``CTRL.RUN`` and takes effect at the next bunch 0. From
then on the block winds down in this order:

* No crossing is accepted and the after-veto word is 0. The dead, cause and per-bunch
  counters stop, and the gates of those counters close.
* The emulators keep stepping until every occupancy is 0. An empty emulator that sees
  no accept stays empty, and the emulator gate closes then.
* The ring and the rules keep running until the ring stops, as above. ``item_gate``,
  ``decision`` and ``busy_merge`` stay clocked while records are written, because each
  record holds the crossing's hit bits and causes.

An accepted crossing therefore always completes. Its record restarts the run of 1,024
records without an accept, so the item gate and the decision stay clocked for at
least 1,024 crossings after the last accept, long after its accept has fallen and its
after-veto word has left the east pins (cycle *2n+7*). The bunch counters' gate opens
on its own pipeline (a read, capture, add or write-back in flight), on an APB access
and on the clear sweep, so the last write-back lands two crossings after its read
whatever the running state does.

Configuration written while paused is stored through the write-enable gates described
below, and is read back as written.

Mask and priority words may also be written while the block runs. Each beat is
classified once: its present items, split by priority, and its two hit bits are
registered on one edge from one value of the mask and priority. The decision reduces
those hit bits and the after-veto gating uses the held copy, so a write that lands
between the reduction and the gating of a crossing changes neither, and the accept
always equals the OR of the crossing's after-veto word. A mask or priority word covers
32 items of one beat, so each write takes effect from one crossing.

Memory self-test
----------------

The nine macros get a production test of their own: a memory built-in self-test that
software or the chip's tester starts over APB, at the core clock, with no new pin. It
consists of one sequencer, ``mbist``, beside the register bus, a collar inside each
SRAM wrapper, and a broadcast pipeline between them. The registers and the rules that
software sees are in the section Memory self-test of the interface document.

Sequence
^^^^^^^^

The test runs March C- on port 0 of every macro in its mask, twice: first with a solid
background and then with a physical checkerboard. It then runs two March elements that
read each history macro in the mask through port 1 while port 0 writes, and last
writes 0 to every row of every macro in the mask. The elements, with the code that
``MBIST_FAIL.ELEMENT`` gives, are:

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Code
     - Element
     - Operations on each row, in row order
   * - 0
     - ⇑ (w0)
     - write "0"
   * - 1
     - ⇑ (r0, w1)
     - read and expect "0", write "1"
   * - 2
     - ⇑ (r1, w0)
     - read and expect "1", write "0"
   * - 3
     - ⇓ (r0, w1)
     - read and expect "0", write "1"
   * - 4
     - ⇓ (r1, w0)
     - read and expect "1", write "0"
   * - 5
     - ⇑ (r0)
     - read and expect "0"
   * - 6
     - ⇑ (r0 on port 1, w1 on port 0)
     - history macros only, checkerboard background: read through port 1 and expect
       "0", then write "1" through port 0
   * - 7
     - ⇓ (r1 on port 1, w0 on port 0)
     - history macros only, checkerboard background: read through port 1 and expect
       "1", then write "0" through port 0
   * -
     - ⇑ (w) final
     - write 0x0…0; no read, so never reported

⇑ is rows 0 upward and ⇓ is the last row downward, by address. Elements 0 to 5 run
once with each background, in the order solid, checkerboard. With the solid
background "0" is all zeros and "1" all ones.

The checkerboard is laid on the macros' physical array, not on the addresses. Each
macro puts several words on one word line, bit by bit: the 8x1024 macro has 128 word
lines of 64 columns with 8 words on each, chosen by address bits 2:0, and the 32x512
macro 128 word lines of 128 columns with 4 words on each, chosen by address bits 1:0
(the kit's netlists give 8 and 4 words per row). Bit *i* of word *w* then lies in
column *i* × 8 + *w* or *i* × 4 + *w*, and, since the number of words is even, every
cell of a word has the same checkerboard value. "0" of the checkerboard at an address
is therefore a whole word of ones where address bits 3 and 0 differ (8x1024) or bits 2
and 0 differ (32x512), and a word of zeros elsewhere, and "1" is its complement. Every
cell then holds the opposite of each of its four neighbours, along the word line and
along the bit line.

The address counter runs over 1,024 rows when a history macro is in the mask and over
512 otherwise. A bunch macro takes only the operations on rows 0 to 511 and stays
idle in the others, so all nine macros run side by side and the history macros set
the time.

Each row of an element takes one *step* of two core cycles: a read slot and then a
write slot, one of them empty in the elements with a single operation. A bunch macro
reads in the first cycle of a step and writes in the second, as its pipeline reads on
one parity and writes back on the other. Each history collar takes every operation
one cycle later, so a history macro writes in the first cycle of a step and reads in
the second, as its port 0 writes records on one parity and serves ``HISTORY`` reads
on the other. Every access is of the kind that the functional schedule makes: the
macro takes address and data at a rising edge, gives read data after the falling
edge, and a capture register takes it at the next rising edge. Steps are counted from
``START``, not from the crossing phase, because the test also runs before the block
has locked, and no functional access shares a macro with the test.

In elements 6 and 7 port 1 reads in the read slot and port 0 writes the same row in
the write slot, with the history collars' one-cycle delay as above.

The test therefore takes 12 × 1,024 + 2 × 1,024 + 1,024 = 15,360 steps, 30,720 core
cycles, when a history macro is in the mask, and 12 × 512 + 512 = 6,656 steps, 13,312
cycles, with bunch macros alone, plus the broadcast and compare latency, which is
under 16 cycles. The RTL takes 8 cycles of it, so the test runs for 30,728 and 13,320
cycles from the edge that takes ``START`` to ``DONE``, and the bench run
``+test=prevent,mbist_bench`` checks the first to the cycle. At 80.16 MHz the full
test takes 0.383 ms.

What it covers and what it does not
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

March C- finds every stuck-at fault and transition fault of a cell, every address
decoder fault of port 0 (a row that no address reaches, an address that reaches no
row or two rows, two addresses that reach one row), and the state, idempotent and
inversion coupling faults between cells of different words. The checkerboard puts
opposite data in every pair of neighbouring cells, so a short between neighbouring
word lines or bit lines shows as well. Elements 6 and 7 are a March test of port 1's
read path and address decoder on the history macros: a stuck or wrong bit on port 1,
and any two addresses that port 1 takes to one row, whatever their data, because
every row is inverted after it is read, upward and then downward.

It does not cover:

* port 1 of the bunch macros, which is tied off and unused in the function;
* the write mask pins, which the function ties to all ones;
* coupling faults between bits of one word, since both backgrounds write a word with
  all its bits equal, neighbourhood pattern-sensitive faults, and data retention,
  since the test never waits;
* a read on port 1 on the same edge as a write on port 0, which the function makes in
  every crossing (on different rows) and the test does not;
* the functional input of each collar mux and the pin drivers behind it. In scan the
  macros are not observed and their chip selects are held inactive, and the self-test
  drives the macros through the test input, so a fault on the functional leg shows
  neither in scan nor in the self-test. This was true before the collars for the
  logic that drives the macro pins, and it is left to the chip's test plan
  (memory-aware pattern generation or observation logic).
* the macros' timing margin beyond the core clock at the corner where the chip is
  tested. The test runs at speed, with the functional edges, so it shows a macro that
  fails at the test's supply, temperature and clock.

The collars and the sequencer are logic and are covered by scan like the rest of the
block.

Collars and the broadcast pipeline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Contents
   * - ``mbist``
     - the sequencer beside ``register_bus``: element, background and row counters,
       the step's two slots, the mask, ``MBIST_STATUS`` and ``MBIST_FAIL``, and a
       record of the operations in flight from which it names the first failure.
       Behind its own clock gate, which opens on ``START`` and stays open while the
       test runs and its last results come back.
   * - ``mbist_stage`` (three)
     - one registered copy of the operation and of the returning fail levels for each
       group of macros: ``u_mbist_stage_south`` for bunch macros 0 to 3,
       ``u_mbist_stage_north`` for bunch macros 4 to 6 and ``u_mbist_stage_history``
       for the two history macros. Clocked, like the history collars, from the
       sequencer's gated clock, so that the free-running clock tree ends at the
       sequencer beside the register bus and not at the macro rows. The bunch collars
       hang below the bunch counters' unit gate, which opens while a test uses them.
   * - ``mbist_collar_512x32`` (in ``sram_512x32``, seven)
     - registered test select, write enable, address, and the value of the data bits,
       from which the 32-bit word is wired, since both backgrounds write whole words
       of equal bits; a 2:1 mux into
       each port-0 input of the macro (select, write enable, address, data) ahead of
       the existing pin drivers; the expected data of each read, carried to the
       compare; a compare on the output of the capture register one cycle after
       capture; a sticky fail bit. The macro's capture register and its gate move from
       ``bunch_counters`` into the wrapper, so that the function and the test share
       it.
   * - ``mbist_collar_1024x8`` (in ``sram_1024x8``, two)
     - the same for port 0, one more register stage that delays each operation by a
       cycle, port 1's select and address muxed likewise, and a capture register of
       its own for each port: the function captures only part of each word (port 0's
       reads go to the register read path, port 1 keeps only the accept bit), so the
       collar captures all eight bits of the port that the test reads.

The sequencer registers one operation in every cycle: read, write or none, port 0 or
port 1, the row, the background and the polarity ("0" or "1"). The operation that
``START`` sends first clears every collar's fail bit and compare pipeline, and the
sequencer takes no fail level until the first read of the test has had time to
return. The stage of each group
registers it again, and the collar registers the macro's inputs from it, so the
macro sees an operation three edges after the sequencer formed it (four for the
history macros) and no test path crosses the die in one cycle. The collar forms the
write data and the expected data from the row's address bits, the background and the
polarity, and carries the expected word beside the read to the compare. Each
collar's fail bit returns through its group's stage to the sequencer, which sees a
failing read at a fixed number of cycles after it issued it. The sequencer keeps its
issued operations for that long, so when a fail level rises it names the macro, the
row, the element and the background of that read. It records only the first failure:
the earliest failing read, and among reads that fail in the same cycle, the lowest
macro number. Since a bunch macro reads a cycle before a history macro in each step,
that is also the lowest macro of the earliest step.

Each collar's mux select comes from a register that a core reset clears and that
changes only at the start and the end of a test. The test select and write enable
registers, which a core reset also clears, follow each operation. Outside a test the
muxes pass the functional inputs and their selects are static. In ``scan_mode`` the wrapper holds every chip select inactive after the mux,
as before. The macro's port clock gates open on the muxed select, so a macro is
clocked only on the edges that the test or the function accesses it.

Rules against the function
^^^^^^^^^^^^^^^^^^^^^^^^^^

The test owns the macros while it runs, so it starts only when nothing else uses
them: the block is paused and quiet. ``register_bus`` takes a ``START`` only when
``CTRL.RUN`` is 0, the block is not running, every emulator is empty, no
``CLEAR_BUNCH`` sweep runs, no test runs, and either the ring has stopped with every
rule count 0 (``STATUS.RULES_IDLE``) or it has not yet been swept since the core reset
(``STATUS.RING_SWEPT`` = 0). Until the sweep ends the block cannot run, no accept has
been made, every leaving bit is taken as 0 and every count is 0, so the test may
interrupt the sweep, which then goes on where it stopped. The
combined condition is ``MBIST_STATUS.READY``. Otherwise the write ends with
``PSLVERR`` and no effect. The emulators need not be empty for the macros' sake, but
a test that waits for them leaves the block in the same state as any long pause.

From the edge that takes ``START`` until the test ends:

* the history ring writes no record and reads no leaving entry, and the ring pointer
  and the run of records without an accept do not move. A sweep that the test
  interrupted, or that a lock during the test would start, goes on when the test
  ends. A record write or leaving read that was already on its way to a macro at
  that edge reaches it through the functional input, before the test's first
  operation arrives three edges later, and the test then overwrites the row;
* the bunch counters' pipeline makes no read, including the read of bunch 0 that it
  makes in every orbit while paused. A paused block makes no write-back, so no
  write-back is in flight;
* ``register_bus`` refuses, with ``PSLVERR`` and no effect, a ``CTRL`` write with
  ``RUN`` = 1, a ``COMMAND`` write with ``CLEAR_BUNCH`` = 1, every read of ``HISTORY``
  and ``BUNCH_COUNT``, and another ``START``. It decides this before any unit sees the
  transfer, so no unit starts an access to a macro. Every other register behaves as
  usual, including a ``CTRL`` write of ``RUN`` = 0 with either value of
  ``PREVENT_HIGH``.

A core reset stops the test at once. The sequencer, the stages and the collars return
to their reset values, which hands every macro back to the function,
``MBIST_STATUS`` reads 0x00000008 (only ``READY``) and ``MBIST_FAIL`` reads 0. The
macros then hold whatever the test had written, as after any core reset: the ring is
swept after the lock, and the bunch counts are undefined until ``CLEAR_BUNCH``. An APB
reset alone does not reach the test, which runs on and leaves its result readable.

A test that completes leaves every row of every macro in its mask at 0, so the ring
and the bunch counts read as after a ring sweep and a ``CLEAR_BUNCH``. The ring
pointer, the run of records without an accept and ``RING_SWEPT`` are as before the
test. The rule counts were 0 when the test started and stay 0, and the ring then
holds no accept, so the counts stay consistent with the ring when the block runs
again, for every *W* up to 1,024 and every *N*. Macros outside the mask keep their
contents.

Size and power
^^^^^^^^^^^^^^

The sequencer, stages and collars were estimated at about 1,500 cells with about 450
flops, and synthesis gives about 1,710 cells with 432 flops, 4.8% of the block (run
record "Release 1.3 sign-off"). Their flops are on the scan chains. The sequencer and the stages are behind
their own gates, and every collar register is behind the collar's gate or the
capture gate, so paused power gains only their leakage, and the share of gated core
flops rises. In the function, the collars add a 2:1 mux to each port-0 input of the
nine macros and to port 1's select and address of the history macros. Their selects
are static, so only the data inputs toggle, and each mux adds one gate delay ahead of
the address pins' strong drivers.

Clock gating and power
----------------------

Every unit has its own clock gate at the root of its subtree, which is open while the
unit has work as described above. Configuration registers (masks, priorities, emulator
and rule settings, busy mask) sit behind write-enable gates of their own, apart from
the unit gates. A write is stored whatever the unit gate does. A unit's read-data
register is clocked by a gate that opens on a register access. Each macro port is
clocked only when it is selected, and any APB access to a macro selects it. Registers
with a load or count enable get gates inferred by synthesis. Every gate, instantiated
or inferred, is a sky130_fd_sc_hd__sdlclkp with its test enable on ``scan_en``.

While the block is paused and drained, the core domain clocks 51 flops that no gate
serves (run control, the synchronizers, the crossing phase and the output phase
markers) and, once in every crossing, the flops behind the sample gate of
``busy_merge`` and the decision and bunch gates of ``crossing_timing``. The APB
bridge runs on its own clock. Every other unit gate stays shut, and no macro pin
moves (see History ring). The clock tree is built below the gates. The rest of the
idle clock power is the ungated trunk from ``core_clk`` to the 28 root gates, which
the port reaches through buffers alone, and to the ungated flops. ``core_clk`` enters
in the south pin channel, below the centre of the middle band where the root gates
and the ungated flops stand, so the trunk is short. Each root gate is a unit, access
or SRAM port gate of the RTL, and every inferred gate stands behind one of them.
Grouping the root gates at the mouth of the pin channel was tried and not kept. It
cut paused power by 0.8 points but raised full-load power by 1.5%, because each moved
gate then runs a long branch of its own where one shared trunk ran before (run record
"Paused power: causes, ring phase and root gates" in runs/).

The rows are filled with the kit's decoupling cells (decap_3 to decap_12) wherever
three or more sites are free, and with filler cells elsewhere. A decoupling cell never
stands in the padding of a tie cell or a padded mux, and the change order takes them
out before its edits and fills again afterwards.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Target
     - Limit
     - Measured on
   * - core flops behind a clock gate
     - at least 90%
     - the final netlist. A flop counts when every path from a clock port to its
       clock pin passes a gate. The unit estimates give about 8,580 of 8,880 (97%),
       counting the APB bridge as ungated.
   * - standard-cell power while paused
     - at most 15% of full load, with a design target of at most 12%
     - the workload run on the final netlist with extracted parasitics. Full load is
       its sustained phase and idle its paused phase after the drain, both at
       tt_025C_1v80. The clock tree and the leakage of the decoupling cells are
       included, and the macros are left out.

Both figures come from the project's own scripts, since sign-off does not measure
them, and both must hold again on the change order's RC. The 12% target leaves room
for a later change of the block, such as more emulators or a functional change order,
which the 15% of the statement of work would not. Full-load power of the same workload
must not rise by more than 1% to reach it.

Scan
----

Mux-D scan replaces every flop with its scan twin after synthesis and is stitched by
location after a first global placement. There are 16 chains. Fifteen are in the
``core_clk`` domain and hold about 580 flops each, and one (chain 15) holds the
``apb_pclk`` domain. No chain mixes clocks, and none needs a lockup latch. No chain
ends on a synchronizer's first stage, because the crossing check would then see that
stage drive a port.

``scan_mode`` bypasses both reset synchronizers, so that the tester controls every
asynchronous reset from the reset ports, and holds every macro chip select inactive,
so that shifting never writes a macro. Since every clock gate's test enable is on
``scan_en``, every flop gets its shift clock. In shift, every port is timed against
the 50 ns tester clock with 10 ns outside the block. A shift simulation on the final
netlist passes a pattern through every chain.

Floorplan
---------

The widest buses run west to east, the items in and the after-veto word out. The
macros therefore stand in two rows along the north and south core edges and leave
the middle band to that flow. Every macro has its port-0 data pins on its south edge
and its port-0 clock, chip select and write enable on its west edge, 40 to 50 um from
the port-0 corner. The rows face port 0 toward the middle band, and the westmost macro
of each row is mirrored so that those control pins face a channel rather than the core
edge.

Size
^^^^

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - Quantity
     - Value
     - Derivation
   * - 32x512 macro
     - 683.1 × 416.54 um, 0.2845 mm²
     - kit LEF
   * - 8x1024 macro
     - 455.3 × 446.46 um, 0.2033 mm²
     - kit LEF
   * - macro area
     - 2.398 mm²
     - 7 × 0.2845 + 2 × 0.2033
   * - cell area
     - about 0.40 mm²
     - 8,880 flops at about 22.5 um² and 25,070 other cells at about 8 um², before
       scan
   * - core area
     - 6.218 mm²
     - (2.398 + 0.40) / 0.45
   * - die
     - 3,090 × 2,060 um
     - exactly 3:2, with the core inset 15 um on every side
   * - core
     - 3,060 × 2,030 um, 6.212 mm²
     - 45.0% at the start, 45.9% after scan adds 6.3 um² to each flop

At RTL freeze the floorplan script takes the synthesized cell area of the frozen
RTL, 375,081 um² before scan, with the macro area of 2,398,316 um², so the core must
hold (0.3751 + 2.3983) / 0.45 = 6.163 mm². A 3:2 die with 15 um insets that holds
that core is 3,078 × 2,052 um. Snapping the core to the site and row grids, and its
top and bottom so that the macros' top edges fall on the router's grid, gives:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Frozen design
     - Value
   * - die
     - 3,078.03 × 2,052.02 um, 6.316 mm², aspect 1.500
   * - core
     - 3,047.50 × 2,015.52 um at (15.18, 16.32), 6.142 mm²
   * - utilization at the floorplan
     - 45.15% (cells, taps and macros over the core)
   * - utilization routed
     - 49.4%, after scan, taps, the clock tree and repair

The core is then rounded down to whole sites (0.46 um) and rows (2.72 um), and its
bottom and top are moved by less than a row so that the macros' top edges fall where
the router reaches their pins cleanly. The floorplan script repeats this derivation
from the synthesized cell area, and the figures move with it. The tree, taps and
timing repair add several points of utilization after placement.

The core inset of at least 15 um is not for the cells. Port 1 of the bunch macros is
unused, and its clock, chip select and some address pins lie on the edges that face
the core boundary, behind the macro's obstructions on met1 to met4. Their tie-offs are
routed through that margin.

Macro rows and channels
^^^^^^^^^^^^^^^^^^^^^^^

Widths are in um, from west to east along the core. Channels between macros are at
least 60 um wide, and every macro carries a placement halo. The capture registers and
the strong drivers of the address pins are placed in the channels beside the pins
they serve.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Region
     - Contents, west to east
     - Widths
   * - north row
     - bunch macro (MY), gap for the north pins, bunch macro (R0), channel, bunch
       macro (R0)
     - 683.1, 950.7, 683.1, 60, 683.1
   * - middle band
     - ``item_gate`` against the west pins. Decision, emulators and cause counters in
       the centre, ``busy_merge`` and ``crossing_timing`` under the north gap, APB
       bridge and register bus over the south channel. The two history macros (R0)
       side by side east of centre, 60 um apart, with ``window_rules`` around their
       pin edges. The after-veto output registers against the east pins.
     - 1,196.92 high
   * - south row
     - bunch macro (R180), channel, bunch macro (MX), channel for the south pins,
       bunch macro (MX), channel, bunch macro (MX)
     - 683.1, 60, 683.1, 207.6, 683.1, 60, 683.1

The north gap spans 683.1 to 1,633.8 um, west of the core's centre line at 1,530 um,
and the south pin channel (1,426.2 to 1,633.8 um) is centred on that line. The history
macros stand at mid-height in the middle band, which leaves 375 um above and below
them for the buses that run east.

The self-test's parts stand beside what they serve. The sequencer stands with the
register bus over the south channel. Each collar is wired to its macro's pins and is
placed, like the capture registers and the pin drivers, in the channel beside them.
The three broadcast stages are placed by query: the layout finds the macros of each
group in the database (bunch macros 0 to 3 in the south row, 4 to 6 in the north row,
and the history pair), takes the mean of the centres of their port-0 pin edges, and
places the stage's registers beside that point, on the middle-band side for a row and
on the south side of the port-0 edges for the history pair, before global placement,
where the placer may not move them. The south stage then stands in the south channel beside the
sequencer, the north stage near the east end of the north gap, and the history stage
between the two history macros, so that no path of the test crosses more than about
half the die in one cycle.

Pins are placed by query on their names, on the sides that the interface document
gives. Their counts set the space they need at three routing tracks per pin:

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 38

   * - Side
     - Pins
     - Count
     - Space needed
   * - west
     - items and ``item_first``
     - 257
     - 524 um of met3 in the 1,196.92 um band
   * - east
     - after-veto word, ``after_veto_first``, ``after_veto_accept``
     - 258
     - 526 um of met3 in the band
   * - north
     - accept outputs (46), busy lines (48), strobes (2)
     - 96
     - 132 um of met2 in the 950.7 um gap
   * - south
     - APB (94), core clock and reset (2), scan (34)
     - 130
     - 179 um of met2 in the 207.6 um channel

Release 1.1 must drop into a chip built around release 1.0, so its pin stage does not
place pins by query. It places every pin, shape and layer included, from a table
written from release 1.0's pin stage (flow/frozen_pins.csv, generated by
scripts/freeze_pins.py), and fails on a port that the table lacks or a row that names
no port. The die is already fixed by the frozen RTL's cell area, as above.

Spare cells
^^^^^^^^^^^

The base layers carry groups of spare cells, so that a functional fix found after
the masks are made can be taken in metal alone. Each group holds the cells that a
register-map or veto fix needs, in the register kinds that the logic already uses:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cell
     - Per group
     - Use
   * - sdfrtp_1
     - 2
     - register bit with an asynchronous reset, the kind of most registers
   * - sdfxtp_1
     - 1
     - register bit without reset
   * - mux2_1
     - 1
     - load enable of a register bit, or a read-mux leg
   * - nand2_1, nor2_1
     - 3 each
     - decode and enable terms
   * - nand3_1, nor3_1
     - 1 each
     - three-bit address decode
   * - a21oi_1, o21ai_1
     - 1 each
     - one extra term into an existing AND or OR, such as a veto
   * - and2_1, or2_1
     - 1 each
     - the same without an inversion
   * - inv_2
     - 3
     - polarity, and the second stage behind a weak gate
   * - xor2_1
     - 1
     - compare or count bit
   * - buf_4
     - 2
     - drivers of new nets that leave the group
   * - diode_2
     - 2
     - antenna protection on a rerouted net
   * - conb_1
     - 1
     - ties of the group's inputs

That is 25 cells and 199 um² a group by the kit's LEF, and none is a cell that the
change order bans. A set register is made from a reset flop with an inverter before
and after it. The gates are of drive 1, so a new net that leaves its group is driven
by one of the group's buffers, and a weak cell of the logic is tapped only by a spare
within about 50 um of it (a nor2_1 that drove 84 fF to a group 300 um away reached
2.4 ns of slew in the first mapping of the metal revision).

Groups go where fixes land and where registers are. The die is cut into 300 um tiles
from the core's lower-left corner, and every tile that holds at least 20 registers
once the logic is legalized gets one group, placed at the register nearest the
centroid of the tile's registers, so that it lands among the logic and never on a
macro. Two more groups go amid the cells of the register bus and of the decision
unit, at the cell nearest the centroid of each, because register-map and veto fixes
tap the weak decode and veto cells there. A tile below the threshold whose registers no
group reaches within 300 um gets a group as well, at the register nearest the
centroid of those out of reach, the tile with most of them first, until every
register is reached. The self-test's registers (sequencer, stages and collars) are
left out of the rule: they stand in the macro channels, and metal fixes are planned
for the function. The group's cells then take the free sites
around that point while every other cell is held where it is, so the spares move no
logic and leave the clock tree as it would be without them. In release 1.2's frozen
database this gave 23 groups and 575 cells, 1.7% of the block's cells, and every
register lay within 274 um (Manhattan) of a group. On release 1.3's placement,
which holds each SRAM wrapper's cells near its macro during global placement, the rule
gives 29 groups and 725 cells, one of them for a sparse tile beside the history macros, with every
register within 298 um. The placement stage stops if a register lies more than
300 um from every group.

.. image:: spares.png
   :width: 600
   :alt: the 23 spare groups among the nine SRAM macros, with every other cell left
         out of the picture

The size is bounded by full-load power, which must stay within 1% of release 1.1's.
Groups of drive-2 cells in 250 um tiles (768 cells) and those with two more such
groups (952 cells) take free sites that the clock tree and repair need in the dense
logic, and they raised full-load power by 1.9% and 2.1% (runs/spares_metal.rst).

Each group's tie cell drives a low net into every data, select, clock, scan data and
scan enable input of the group, and a high net into the reset and set pins. Outputs
and the diodes' inputs are left open. The spare cells and both tie nets are marked
don't-touch, so that timing repair, the clock tree, fill and the change order leave
them where they are.

The spare flops have their clock tied low. They are outside the clock tree, draw no
clock power and are on no scan chain, so the paused-power figure carries only their
leakage, and the chains and their lengths are those of the logic. A metal fix that
takes a spare flop connects its clock pin to a leaf net of the clock that the
register needs, within about 60 um: a longer stub raises the leaf's clock slew past
sign-off's 150 ps at tt and moves every sink on that leaf. A leaf behind a gate serves
only if the gate is open in every cycle in which the new register loads. A spare flop
in use is not scanned, and the scan shift check lists it among the spare flops off the
chains.

The change order keeps every spare where the frozen block placed it. It locks them
with the other unchanged cells when it legalizes its replacements, and lays the
decoupling cells again around them.

Power grid
^^^^^^^^^^

The grid is on met4 and met5 over met1 rails along the rows. Vertical met4 stripes
stop at the macro halos, and horizontal met5 straps run across the whole die, over the
macros, where they meet each macro's met4 rings (``vccd1`` and ``vssd1``, joined to
``VPWR`` and ``VGND``). The grid is fed only at the ends of the met5 straps on the
west and east die edges, where the chip's straps join it, and sign-off takes those
ends as its sources. Signals use met1 to met4, and met5 carries nothing but the grid.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers. Every input goes
straight to a register and every output comes straight from one. The whole budget
is for the buffer, the wire and the register. The port registers must sit close to
the mean arrival of the tree. With no minimum delay outside, the short input paths
must also cover the port registers' hold time, and hold repair adds delay there if
they do not.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Delay outside
     - Left inside after 0.37 ns uncertainty
   * - items and ``item_first``
     - 5.6 ns in
     - 6.505 ns, pin to register setup
   * - busy lines and strobes
     - 6.2 ns in
     - 5.905 ns
   * - accept outputs
     - 6.8 ns out
     - 5.305 ns, clock to pin with 20 fF
   * - after-veto outputs
     - 5.0 ns out
     - 7.105 ns
   * - APB
     - 16 ns in and out
     - 23.63 ns of the 40 ns period
   * - every port in shift
     - 10 ns in and out
     - 39.63 ns of the 50 ns period

Every port is driven by a sky130_fd_sc_hd__buf_4 and loaded with 20 fF. Cells and nets
carry a 5% derate, early and late. The macros have only a typical Liberty view, so
they carry a 10% derate, early and late, at every corner, and every figure that rests
on their timing is an estimate.

The counter and ring reads are the half-cycle paths. The read data leaves the macro
after the falling edge, at most 0.529 ns later in the typical view (0.582 ns with the
derate), and is captured at the next rising edge. Of the 6.2375 ns half period, 4.67
ns then remain for the wire and the capture register's setup after the 0.99 ns of
uncertainty between opposite edges (Clocks, modes and resets).
That is why the capture registers sit beside the macros. The estimate holds only as
far as the typical view does at the slow corner.

The address and mask pins of the macros have a 0.04 ns transition limit in their
Liberty that no kit cell meets through a wire. There are 133 such driven pins, 7 × (9
address + 4 mask) on the bunch macros and 2 × (10 + 1 + 10) on the history macros.
Each gets a strong driver placed against it. The pins are listed in the sign-off
configuration as macro pins, held to the SDC's transition limit, with this reason.

The frozen block keeps setup margin for the change order's 12% rise of met1 to met3
capacitance. Only the wire part of a load grows, and a path slows by 12% of the share
of its delay that those wires cause. With that share at 40% at most, a full-cycle path
(12.105 ns after uncertainty) slows by at most 0.58 ns, and a half-cycle path by at
most 0.28 ns. Close the frozen block with at least 0.6 ns of setup slack on full-cycle
paths and 0.3 ns on half-cycle paths. Because the 40% is a planning figure, time the
first routed database once more with the change order's RC before the block is frozen.

IR drop
-------

The limit is 3% of the supply on each rail, which is 54 mV on ``VPWR`` and 54 mV on
``VGND`` at the 1.80 V of the power analysis. The macros are counted at 4 mW for each
32x512 and 2 mW for each 8x1024, 32 mW in all, on top of the cells' own power.

The 3% is this block's share, measured from the ends of the met5 straps with those
ends held ideal. The chip's grid drops its own share between its bumps and the strap
ends, and the two drops add at the cells. The chip must therefore hold the voltage at
the strap ends within its total budget less these 3%. With a chip budget of 5%, for
example, the chip's own grid may drop 2% at the strap ends. If the chip needs a
smaller share from the block, the block's grid is widened to meet it, since a limit
can be tightened but never relaxed.

Inside the block, half of the 3% goes to the met5 straps and half to the met4 stripes,
the vias and the met1 rails. A strap fed at both ends under an even load drops I·R/8
at its middle, where I is the current that it carries and R its end-to-end resistance.
Across the 3,090 um die on met5 (0.0285 Ω per square), 27 mV holds when the straps of
one net are at least 22.7 um wide in total for each 100 mW of block power (56 mA). Set
the strap width and pitch from this once the workload run gives the power.

Change order
------------

After sign-off the kit bans a2111o, a2111oi, o2111a, o2111ai and mux4 in every drive
strength, and dlygate4sd1_1. It also raises met1 to met3 capacitance per unit length
by 12%, applied by script to the layer RC and the extraction rules. The frozen block
uses the stock library. Its RTL and scripts stay as they are, so that make rebuilds
its database.

The change order is a script on the frozen routed database (flow/eco.tcl, run by
``make eco``). ``make eco-kit`` first writes the kit update from the kit's own files
(eco/kit_update.py): the extraction rules of the three corners with the coupling and
ground capacitance of every met1, met2 and met3 table raised by 12%, and the layer RC
with the capacitance of those layers raised by 12%. The script reads the database
with the new layer RC, bars the banned cells, finds every instance of a banned master
by query, and replaces each in place with two or three allowed cells:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Banned cell
     - Replacement
   * - a2111o, a2111oi
     - a21o_1 of A1, A2 and B1, then or3 (a2111o) or nor3 (a2111oi) of it with C1
       and D1
   * - o2111a, o2111ai
     - o21a_1 of A1, A2 and B1, then and3 (o2111a) or nand3 (o2111ai) of it with C1
       and D1
   * - mux4
     - two mux2_1 on S0, then a mux2 on S1
   * - dlygate4sd1_1
     - clkdlybuf4s25_2, a delay buffer within 0.03 ns of its delay at ss_100C_1v60
       and 20 fF, with an output edge about twice as fast, one site wider

The last cell of each replacement takes the banned cell's drive strength, or the
nearest below it. The new cells are legalized with every other cell locked, the
nets whose pins changed are routed again incrementally, and setup, hold and limits
are repaired on wires extracted with the new rules. That repair runs with the test
ports free of their case analysis, so that it sees the ``scan_en`` tree, which
sign-off holds to the slew limit and the heavier wires took past it, and it keeps
10% of each slew limit in hand for the decoupling cells laid after it. Release 1.0's
change order swapped dlygate4sd1_1 for dlygate4sd2_1, whose edge is as slow, and in
release 1.1 one such net reached 0.514 ns by sign-off's extraction (0.032 pF, where
the flow's extraction saw 0.024 pF and 0.40 ns). The script then fills the rows, stops if
a banned cell or a wiring fault remains, and extracts each corner with the new
rules. No RTL or test change is needed, so eco/ holds only the kit update's
script.

The change order has its own sign-off configuration (signoff/phasmid_dtu_eco.toml)
with the same limits, the new extraction rules at its three corners, and a
``[frozen]`` table that holds ports, pin shapes and outline to the frozen final DEF.
Sign-off's equivalence checks prove its netlist equal to the frozen synthesis and
the RTL. No banned instance may remain (``make check-banned-cells``, one of the
project checks with ``CHECK_STAGE=eco``), and every target, the paused-power ratio
included, must hold on the new RC.

The frozen block prepares for this in two ways. It keeps the setup margin derived
under Timing budgets. It also leaves room near the register read muxes, where mux4
cells gather. Every mux4 gets a placement padding of three sites on each side (7.5
um²), which is the area that three mux2_1 cells need beyond one mux4_1.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Release
     - ``ID``
     - What changed
   * - 1.0, 1.1, 1.2: frozen block and change order
     - 0x50445401
     - the function above without ``CTRL.PREVENT_HIGH`` and without the self-test;
       release 1.2's base carries the spare-cell groups
   * - 1.2: metal revision
     - 0x50445402
     - ``CTRL.PREVENT_HIGH``, taken as a metal-only revision of release 1.2's change
       order: 21 spare cells of its base layers and new wiring, mapped by a written
       table, with the spare flop of ``PREVENT_HIGH`` on no scan chain
   * - 1.3: new base and its change order
     - 0x50445403
     - ``CTRL.PREVENT_HIGH`` in the RTL, with its register on a scan chain like any
       other, and the memory self-test
   * - 1.4: new layout of the same base and its change order
     - 0x50445403
     - release 1.3's RTL, laid out again with less standard-cell power (Clock gating
       and power); outline, pins and port budgets unchanged

Release 1.3 is a new base revision, since the self-test changes the base layers. A new
base normally takes in the metal fixes made before it, so the release 1.2 metal
revision's function is now RTL (Preventive veto of high-priority items), with the
same register, reset and timing of a write as in release 1.2. The metal revision
itself stays release 1.2's: its patch, its spare and rewiring tables, its layout
script and its sign-off configuration are in release 1.2's commit, and Phasmid-DTU
releases, section Release 1.3, says how to build them from there. The base keeps its
23 spare groups (Spare cells), all unused, for the next metal change.

Decisions taken where the plan was silent
-----------------------------------------

The interface document makes these decisions, in the sections named in parentheses,
and the RTL and the testbench follow it:

* The block locks to the first ``item_first`` after a core reset and never realigns.
  A break of the pattern sets a sticky status bit and the phase is kept (Clocks and
  crossings).
* The running state changes only at bunch 0, after its conditions have held for three
  crossings, so counts cover whole orbits (Run control).
* The ring is written in every locked crossing while running and afterwards until
  1,024 records in a row carry no accept, and then stops (History ring).
* A transfer ends with ``PSLVERR`` and no effect while the core is in reset, and for a
  misaligned or unmapped address, a partial write strobe, a write to a read-only
  register, an out-of-range field or a rule write while the ring runs (APB access).
* A field value outside its range is refused, never clipped (APB access).
* The event number is the ECR count and the accepts since the last ECR, and an ECR
  applies before its own crossing is decided (Event number).
* Busy lines and strobes are sampled in the second cycle of a crossing (Decision
  timing).
* The after-veto word follows its accept by two cycles, in *2n+6* and *2n+7* (Decision
  timing).

Synthesis results and emulator count
------------------------------------

The first synthesis at ss_100C_1v60, with 40 emulators, gave 36,050 cells, 6% over the
planned 34,000. The same RTL was then synthesized with 33 to 37 emulators (run record
"Synthesis: cell count by unit and the emulator count" in runs/).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Planned
     - Built
   * - emulators (``EMULATORS``)
     - 40, with 32 to 48 accepted
     - 34
   * - cells
     - about 34,000
     - 33,941
   * - registers
     - about 8,880
     - 9,042

``EMULATORS`` is 34, the count that comes nearest the planned size. Each emulator adds
about 400 cells with its share of the read mux, but the total does not move evenly
with the count, because synthesis moves logic across unit borders. The sign-off
ceiling is 68,000 cells. The count is taken again at RTL freeze.

RTL freeze
----------

The RTL was frozen at commit 25de9f6, the commit that set ``EMULATORS`` to 34. At
that point the testbench covered 99.2% of the RTL's lines and 98.7% of its branches
with no exclusion, and coverage runs in CI from then on. A later change to rtl/ needs
a reason from a report, a review or a failing test, and the commit that makes it
gives that reason. Two such changes followed, both to the APB-to-core handshake
under reset (design review, findings 11 and 16): commit c0f1488 keeps the request
and answer fields out of reset, and commit 9570afa keeps the core from taking a
request while its alive level is low. A third change, for release 1.1, gives the
history ring its own phase (History ring), so that a stopped ring leaves the macro
pins still. The paused-power analysis of release 1.0 found the phase toggling those
pins and their drivers to be a quarter of the paused figure.
