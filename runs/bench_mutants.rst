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
     - it shows only after 65,536 busy crossings on that line, about 1.6 ms of
       simulation, far beyond the 40 s that all runs may take together

For survivors 27, 106, 9, 26 and 100 the output ports of all eleven runs were traced
in every cycle and were identical to the unmutated design's.
