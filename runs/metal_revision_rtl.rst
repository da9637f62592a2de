Metal revision: RTL patch, testbench and cones
==============================================

The metal revision adds ``CTRL.PREVENT_HIGH`` and reads ``ID`` 0x50445402
(specification, section Metal revision). eco/metal_revision.patch changes three RTL
files, four testbench files and design.json, and ``make metal-src`` applies it to a
copy in build/metal/src:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - rtl/register_bus.sv
     - ``prevent_high`` register beside ``ctrl_run``, loaded from write data bit 1 by
       the same ``CTRL`` write and cleared by the core reset; ``CTRL`` reads it as bit
       1; ``BLOCK_ID`` 0x50445402
   * - rtl/decision.sv
     - ``veto_high = busy_flag | full_any | (prevent_high & threshold_any)``
   * - rtl/phasmid_dtu.sv
     - the net from the register bus to the decision
   * - tb/dtu_model.svh
     - the model's ``veto_hp`` takes the same term
   * - tb/dtu_apb.svh
     - ``ID`` and ``CTRL`` checks of the revision. A ``CTRL`` write that changes the bit
       while the block runs sends no items during its transfer, and the crossings on
       either side are checked exactly with the old and the new value.
   * - tb/dtu_tests.svh, tb/phasmid_dtu_tb.sv
     - the run ``+test=prevent``, with a 120 us watchdog
   * - design.json
     - ``+test=prevent`` in the bench list, the twelfth run

Sign-off reads every path in a design file from the project's root, not from the
file's own folder. With ``files`` left as ``rtl/...`` in the copy's design.json, the
design check passed with the copy's decision.sv renamed away, and with the paths
written as ``build/metal/src/rtl/...`` it failed on the same file. ``make metal-src``
therefore rewrites the ``rtl/`` and ``tb/`` paths of the copy's design.json. The bench
also runs from the root, so the replay run opens tests/cases of the project, which the
patch leaves alone, and the copy's ``data`` entry keeps that path.

The new run
-----------

``+test=prevent`` configures one emulator with depth 64, threshold 3 and readout 20,
and sends high-priority items in every crossing. With the bit set from the start the
emulator's high-water mark must read exactly 3, the full cause 0 and the preventive
cause more than 0. A mixed phase adds low-priority items, dense words and busy lines.
The bit is then cleared while running, where the high-water mark must pass 3, and set
again with the buffer between threshold and depth. An APB reset alone must keep the
bit, a pause written as 2 keeps it, and a core reset clears it. Every output cycle is
compared with the testbench's model, including the first crossing after each write.

On the patched RTL the run ends with::

    prevent: 4692 output cycles, 28 register reads checked (0 not decidable), 70 APB transfers, 2157 crossings, 96 accepts
    BENCH PASS

``make metal-rtl-fails`` runs it with the project's simulator on the frozen RTL, where
it stops at the testbench's limit of ten errors:

.. code-block:: text

   [1292.0 ns] ERROR read 0000 (K_ID 0): expected 50445402, seen 50445401 (crossings 22..34)
   [27012.0 ns] ERROR read 0004 (K_CTRL 0): expected 00000003, seen 00000001 (crossings 1053..1065)
   [27743.0 ns] ERROR cycle 2225 accept outputs: expected accept 0 first 1 bunch 3 event 04000002, seen accept 1 first 1 bunch 3 event 04000003
   ...
   BENCH FAIL
   prevent: 10 errors on the frozen RTL

A build for the sign-off's simulator stopped at ten errors too, with the same first
two and the output errors one cycle earlier, because its random orbit and ECR draws
differ. Three mutants of the new lines, applied by hand to scratch copies of the
patched RTL and run in that simulator, each fail the run as well:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Mutant
     - Errors
     - First error
   * - ``prevent_high`` stuck at 1 in ``veto_high``
     - 10
     - accept 0 where 1 is expected, with the bit clear
   * - ``prevent_high`` without reset
     - 2
     - ``CTRL`` 2 after the core reset, 0 expected
   * - ``CTRL`` bit 1 read as 0
     - 3
     - ``CTRL`` 1 after a write of 3

Bench, mutants and coverage
---------------------------

``make metal-bench`` (sign-off's ``lock``, ``design`` and ``bench`` on the patched copy):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 98 s

The twelve runs took 32.7 s of simulation together in one run of the target and 30.9 s
in another, against 29.4 s to 32.6 s for the frozen bench's eleven in earlier sign-off
runs, and the new run took 0.6 s to 0.9 s of it. The other eleven runs checked exactly
the same output cycles, register reads and accepts as on the frozen design. The target
took 99 s of wall time, the bench's build included, on a machine that was running
other layout jobs at a load of about 6, which adds under two minutes to the 11 of
``make ci``.

``signoff run signoff/phasmid_dtu_metal.toml --only lock,design,bench,mutants,coverage
--out build/metal_rtl_mutants`` passed:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 155 s
   PASS  mutants      2 of 2 items passed, 377 s
   all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Lines were covered at 100% (747 of 747) and branches at 99.7% (299 of 300, the scan
mode arm of ``reset_sync``). The six survivors are 9, 26, 27, 97, 100 and 106,
the same six as on the frozen RTL, for the reasons that the run record "Bench:
surviving mutants and the tests they gave" gives. The draw took no mutant from the
new lines. The check names the new run as the one that caught 13 of the 44 caught
mutants.

The reference model takes ``revision="frozen"`` (the default) or ``"metal"``.
``python3 -m pytest -q tests`` passed 35 tests. Of the six new ones, the three that
check the veto fail on a copy of the model without the new term.

Synthesis and cones
-------------------

``make metal-synth`` synthesizes the copy with the frozen block's script into
build/metal/synth and runs scripts/metal_cone.py against build/synth, which writes
build/metal/cone.txt.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Frozen
     - Metal
     - Difference
   * - cells
     - 35,025
     - 33,815
     - −1,210
   * - registers
     - 9,044
     - 9,045
     - +1
   * - clock missed by the synthesis estimate
     - 1.67 ns
     - 0.74 ns
     -

Every unit changed size, the untouched ones too (``busy_merge`` −318 cells,
``emulator_bank`` −255). The frozen RTL synthesized again from a copy in another folder
gave 35,025 cells, so neither the paths nor chance move the result. The change moved
the worst path of the estimate, and synthesis then took another path through the whole
block. A cone comparison by cell type is therefore mostly that noise. The cones of the
changed registers hold 2,938 cells in the frozen netlist and 2,988 in the metal one,
with type counts that differ by up to 139 (inv_2).

The script also simulates both netlists on 65,536 random patterns, which drive the
registers, ports and macro outputs of the same names with the same values, and matches
nets by their values. It checks that the patterns show ``prevent_high`` at the next
state of ``accept`` and ``pass_high``. The new register is read by 39 registers. Of
the 70 registers it lists, 39 have a new next-state function: ``accept``,
``accept_decided``, ``accept_recorded``, ``pass_high``, the 32 bits of
``accept_event``, answer bits 0 and 1, and ``prevent_high`` itself. ``pass_low`` and
answer bits 2 to 31 are unchanged. Walking back from the changed registers to nets
whose function the frozen netlist has gives the cells that the change needs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells
     - Needed
     - Rewired
     - Spare
   * - a22o_1
     - 32
     - 28
     - 4
   * - other gates (20 types, one to four each)
     - 31
     - 3
     - 28
   * - dfrtp_1
     - 1
     - 0
     - 1
   * - total
     - 64
     - 31
     - 33

Rewired cells are frozen cells of the same type that already have the other inputs,
such as the 28 ``accept_event`` load muxes, which only need the new accept on their
select. The other 33 are the gates that this synthesis drew, and they set no lower
bound. The same counts came from a second seed and from 131,072 patterns. The
hand-written mapping for the layout uses fewer cells (specification, section Metal
revision layout).

Findings
--------

* The new register sits on the free clock with a load mux, as ``CTRL.RUN`` does, so
  the revision has 52 core flops that no gate serves instead of 51.
* A ``CTRL`` write sets both bits. A pause written as 0, as the documents describe for
  the other revisions, also clears ``PREVENT_HIGH``. The interface document says to
  write 2.
* With the bit set an emulator's occupancy can reach its threshold *T*, since the
  flag rises in the crossing after the accept that reaches it. A buffer that must stay
  strictly below a level needs *T* one lower.

Not run
-------

``make ci`` was not run as a whole, because it rebuilds the frozen flow's folders;
the 11 minutes are the README's figure at commit f4a8702. Gate-level simulation,
equivalence and the crossing check of the metal netlist belong to the metal
revision's full sign-off and were not run here. The project's simulator ran only the
new run on both RTL versions, and the other eleven ran in the sign-off's simulator
alone.
