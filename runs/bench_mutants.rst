Bench: surviving mutants and the tests they gave
================================================

The mutation check (``signoff run signoff/phasmid_dtu.toml --only
lock,design,bench,mutants``) draws 30 mutants over all modules and 20 more in
control logic. On the bench of commit aab5388 with 34 emulators it caught 26 of 30
and 16 of 20, which passes the bars of 26 and 14, and eight mutants survived. Each
survivor was applied by hand to a scratch copy of the RTL and simulated.

Two survivors showed a gap in the bench:

* Survivor 6 (item_gate.sv line 122, bit 407 of the priority stuck so that a
  high-priority item also counts as low priority) is seen only in the history
  record's low-priority hit bit. The history run read its records back about 16
  crossings apart, one APB read each, so only the first 60 or so of each pass were
  still in the ring when read, and item 407 was not among them. Each item-class pass
  is now read back right after it is written. The run now fails with ``read 12a8
  (K_HISTORY 170): expected 00000301, seen 00000701``.
* Survivor 93 (apb_bridge.sv line 163, PRDATA loaded on every answer) puts data on
  PRDATA with PSLVERR. The apb run now follows each of thirteen refused transfers
  with a read that returns data, and fails with ``APB 0001: PRDATA 50445401 with
  PSLVERR, expected 0``.

After commit 343f307 the check catches 27 of 30 and 17 of 20. On the bench of
commit d54d270, with the tests of the second review and the core's longer alive
window, it catches the same 27 and 17, and the same six survive. The longer window
had for a while let a mutant of ``derand_emulator.sv`` line 96 (the countdown left
set when an emulator empties) survive too; the emulators run now drains every
emulator on one step of a pause and reads all their states, which catches it. The
six that stay survive for these reasons:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Survivor
     - Mutant
     - Why no test at the ports or registers shows it
   * - 27
     - window_rules.sv line 127, ``idle_run != RING_RECORDS`` with 1,026 for 1,024
     - the comparison feeds only clock-gate enables, so gates stay open two
       crossings longer after the ring stops; every register they clock is loaded
       again before a decision or record uses it. Only paused power changes.
   * - 106
     - bunch_counters.sv line 125, ``start_read`` stuck at 1 as the load condition
       of ``read_bypass``
     - ``read_bypass`` is read only in the cycle after a ``start_read`` edge, and
       that edge loads it either way
   * - 9
     - register_bus.sv, ``cfg_address`` without reset
     - every use is qualified by the bus state or a unit select, and the access that
       starts one loads it
   * - 26
     - window_rules.sv, ``write_record`` without reset
     - its clock gate is open during reset and its inputs are 0 then, so the first
       edge inside the reset loads 0
   * - 100
     - emulator_bank.sv, ``refused`` without reset
     - it is read only with ``access_stage``, and the select that sets
       ``access_stage`` loads it
   * - 97
     - busy_merge.sv line 117, the clear of the upper half of line 43's dead counter
       lost
     - it shows only after 65,536 busy crossings on that line. The dead run below
       catches it, but its 8 s take the bench past the margin kept below 40 s, so
       it runs in CI by ``make bench-dead`` and not in the mutation check

For survivors 27, 106, 9, 26 and 100 the output ports of all eleven runs were traced
in every cycle and were identical to the unmutated design's.

Survivor 97 and the dead run
----------------------------

The testbench has a directed run for survivor 97, ``+test=dead``, which is not in
the bench list of design.json. It holds busy line 43 high in every running crossing
and line 42 in the first 300 of them, pauses the block and reads the dead counters of
lines 42, 43 and 44 against the reference model. It then writes ``CLEAR_DEAD`` while
paused and expects all three to read 0. On the clean RTL the run passes, and line 43
reads 0x0001004E (65,614 crossings). With the mutant applied by hand to a scratch copy
of busy_merge.sv (the upper half of line 43 held on a clear), the run fails with::

    [1666372.0 ns] ERROR read 01ac (K_BUSY_DEAD 43): expected 00000000, seen 00010000 (crossings 66752..66765)
    BENCH FAIL

The eleven listed runs all pass on the same mutant.

The counter must pass 65,535 before the clear, so the run needs 65,536 running
crossings after the 1,024 of the ring sweep, 1.67 ms of simulation in all. The bench
simulates this design at about 200 us a second with or without item traffic, so the
run cannot be made much shorter. Each run was timed as the sign-off starts it, one at
a time, in 15 passes over all twelve on a machine shared with other jobs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Wall time
     - Least
     - Median
     - Most
   * - eleven listed runs
     - 20.8 s
     - 28.9 s
     - 32.6 s
   * - dead run
     - 6.4 s
     - 8.2 s
     - 9.8 s
   * - all twelve
     - 27.2 s
     - 37.2 s
     - 42.0 s

By instruction count (callgrind) the dead run is 30% of the eleven runs together.
``signoff run signoff/phasmid_dtu.toml --only bench,coverage`` with the run added to
the list passed both checks, with 37.2 s of simulation (9.1 s of it the dead run).
All twelve exceeded 36 s in 10 of the 15 passes and 40 s in two, so the run stays out
of the list to keep a margin below the 40 s bar, and sign-off's mutation check still
counts survivor 97.

``make bench-dead`` runs it instead with the project's simulator, on the RTL, the
kit's cell models for the clock gate and the SRAM models, in about 15 s with the
build. CI runs it. On the clean RTL it ends with::

    [1666492.0 ns] line 43 dead count 00010092 after 66770 crossings
    BENCH PASS

and with the mutant's copy of busy_merge.sv given in ``RTL_FILES`` it fails with the
same error as above and make stops. The count differs from the one seen in the
bench simulator (0x0001004E). In both simulators the run compares it with the
testbench's reference model and they agree.

Why the two simulators count differently
----------------------------------------

Line 43 counts the 65,600 crossings that the run holds it busy, plus the running
crossings after its traffic ends up to the orbit strobe at which the pause takes
effect. The drive process draws each orbit's length from ``$urandom`` (120 to 140
crossings), and the two simulators draw different sequences:

.. list-table::
   :header-rows: 1
   :widths: 20 34 16 14 16

   * - Simulator
     - First orbit lengths drawn
     - Pause at crossing
     - Crossings after traffic
     - Count
   * - bench (Verilator)
     - 139, 125, 131, 136, 130, 122
     - 66,682
     - 14
     - 0x0001004E
   * - project's (Poppy)
     - 121, 140, 121, 125, 140, 131
     - 66,742
     - 82
     - 0x00010092

On scratch copies of the testbench with the orbit lengths taken from a fixed list of
eight values, both simulators read 0x0001005B at the same time (1,665,092 ns) and
crossing (66,714), and the traces of ``busy_lines[43:42]``, ``strobe_orbit``, the
running and locked flags and line 43's counter matched line for line from core cycle
30 on. The difference therefore comes from each simulator's own random sequence, not
from a race in the testbench or the design.

One weakness of the bench showed on the way: the testbench seeds ``$urandom`` once
from its ``+seed`` plusarg in its main process. The bench simulator then reseeds its
one shared generator, but the project's simulator seeds every process from its own
``--seed``, so ``+seed`` does not change the drive process's draws there, and adding
an unrelated process changed them. The testbench is locked for release 1.1, so this
is listed and not changed. A fix would seed the drive process from the plusarg at its
start.

The run start rule and its bench
--------------------------------

The block may start running only in a crossing whose bunch ID is 0, and only if the
run conditions hold in that crossing and in the two before it (interface document,
Run control). A one-line fault of register_bus.sv line 348 that turns the start term
into ``conditions | conditions_previous & conditions_earlier`` passes the sign-off's
bench check and the other testbench runs of CI (below). The testbench's model keeps a
window of uncertainty around every change of the conditions (the end of the ring's sweep, each ``CTRL`` and
``HOLDOFF`` write), and its drive never puts an orbit strobe where the run state is
not decidable, so no run places bunch 0 within two crossings of a change of the
conditions, and the two start terms are never told apart. The testbench is locked,
so the test is a bench of its own, tests/run_start_bench.sv, written from the
interface document and run on the RTL by ``make test-run-start``, which ``make ci``
runs. It drives item 0, unmasked and of high priority, in every crossing, with the
emulators and rules at their reset values, so a crossing is accepted exactly when it
is decided, and it reads ``accept`` and ``accept_bunch`` of every crossing at the
pins.

* Part 1: ``HOLDOFF`` 0 and ``RUN`` are written before the lock, so the conditions
  first hold in the second crossing after the ring's 1,024th record, crossing 1,025
  after the lock. Orbit strobes in 1,025, 1,026 and 1,027 must give the first accept
  in 1,027.
* Part 2: ``apb_pclk`` runs at a quarter of ``core_clk`` in a fixed phase. With an
  orbit strobe in every crossing while running, a ``HOLDOFF`` write of 40 stops the
  block in the crossing where it lands. A write of 1, begun 42 crossings after the
  first at the same phase, lands in F, two crossings after the conditions come back,
  and strobes in F to F+3 must give the first accept in F+3. A third write of 40,
  again with a strobe in every crossing, must land at the distance measured for the
  first, and the block must be back 42 crossings after it lands. Where a write lands
  is free within its transfer (Order of requests that meet), so the bench measures
  it and relies on the simulation repeating it at the same phase; a landing that
  does not repeat fails the run.

On the tree of commit c629fde the bench passes on the clean RTL in 7 s with the
build, with the first accept in crossing 1,027, the first write landing 7 crossings
after its transfer began (crossing 1,052), F = 1,094 and the third write landing 7
crossings after its start (crossing 1,122). Each of the four faults below was applied
to a scratch clone of that commit, and each passed the sign-off's bench check (all
twelve runs), ``make bench-dead``, ``make test-mbist`` and ``make test-ring-phase``
and failed ``make test-run-start``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Start term of line 348
     - First errors of ``make test-run-start``
   * - ``conditions | conditions_previous & conditions_earlier``
     - ``part 1, before the start: crossing 1025 accept 1, expected 0``, then 1,026,
       and in part 2 crossings 1,094 to 1,096 and 1,162 to 1,163 (7 errors)
   * - ``conditions & conditions_previous``
     - ``part 1, before the start: crossing 1026 accept 1, expected 0``, then 1,096
       and 1,163 (3 errors)
   * - ``conditions & conditions_earlier``
     - ``part 2, strobes in F, F+1 and F+2: crossing 1095 accept 1, expected 0``, then
       1,096 (2 errors)
   * - ``conditions_previous & conditions_earlier``
     - ``part 2, strobes in F, F+1 and F+2: crossing 1094 accept 1, expected 0``, then
       1,095 and 1,096 (3 errors)

Part 1 alone catches only the first two; the last two need the fall of part 2. The
bench's other checks were each seen to fail once, on scratch copies of the RTL or with
a plusarg:

* ``accept_bunch``, with the orbit strobe's bunch ID dropped in crossing_timing.sv:
  ``crossing 1025: accept_bunch 1025, expected 0``;
* ``STATUS.RUNNING`` at the end, with the bit read as 0:
  ``STATUS.RUNNING 0 at the end``;
* the read-back of a written register, with ``HOLDOFF`` read one high:
  ``register 000c reads 00000001 after a write of 00000000``;
* a write that never stops the block, with the hold-off left out of the conditions:
  ``part 2: the first HOLDOFF write never stopped the block``;
* the repeated landing, with the third write's ``PSEL`` held back 50 ns by
  ``RUN_START_ARGS=+third_write_delay_ns=50``: ``part 2: the third write landed 9
  crossings after it began, the first 7``;
* the start of a timed write in its crossing, on a draft of the bench that asked for
  a crossing already past: ``write of 000c begun in crossing 1109, wanted 1103``.

The checks of ``PREADY``, ``PSLVERR``, ``accept_first`` and an unknown ``accept``
were not seen to fail. The sign-off's mutation check does not run this bench, since it
runs only the testbench's list in design.json, so its draw and its counts are as
before.
