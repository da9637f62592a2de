Synthesis: cell count by unit and the emulator count
====================================================

Synthesis at ss_100C_1v60 (``make synth``), RTL at commit 6605388, before scan
and clock tree. The count includes the nine SRAM macros and every clock gate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 40 emulators
     - Cells, 34 emulators
   * - ``u_emulator_bank``
     - 16,742
     - 14,398
   * - ``u_busy_merge``
     - 8,065
     - 8,156
   * - ``u_item_gate``
     - 5,310
     - 5,404
   * - ``u_bunch_counters``
     - 1,641
     - 1,625
   * - ``u_cause_counters``
     - 1,208
     - 1,201
   * - ``u_window_rules``
     - 851
     - 853
   * - ``u_register_bus``
     - 401
     - 407
   * - ``u_crossing_timing``
     - 368
     - 376
   * - ``u_apb_bridge``
     - 228
     - 233
   * - ``u_decision``
     - 27
     - 26
   * - synchronizers
     - 6
     - 6
   * - top level (logic moved up across unit borders)
     - 1,203
     - 1,256
   * - Total
     - 36,050
     - 33,941

Registers: 9,558 at 40 emulators and 9,042 at 34.

The planned size is about 34,000 cells, and the emulator count may be set from 32 to
48 to come nearest it. The same RTL was synthesized at six counts:

.. list-table::
   :header-rows: 1

   * - ``EMULATORS``
     - 33
     - 34
     - 35
     - 36
     - 37
     - 40
   * - Cells
     - 33,371
     - 33,941
     - 33,760
     - 34,517
     - 35,143
     - 36,050

The count is not monotonic, because the emulator read mux and the logic that
synthesis moves across unit borders change shape with the count. 34 emulators give
33,941 cells, 59 below the plan, so ``EMULATORS`` is set to 34. The count is taken
again at RTL freeze.
