Second review: cases checked on the frozen design
=================================================

Five cases from a second reading of the plan were each given a directed test, an
assertion or a timing check, run on the design as it stood at commit 72dac42, and
fixed where they failed (design review, findings 11 to 16). Each new check was also
run once on a design with its fault brought back, and failed there.

APB-to-core handshake under reset
---------------------------------

The request fields on the APB side and the answer fields on the core side were
cleared by their own domain's reset. Two assertions were added to the RTL, that
the fields change only where they are loaded. On the RTL of commit 72dac42 both
fail in zero-delay simulation:

.. code-block:: text

   +test=resets  [67891.0 ns] %Error: apb_bridge.sv:154: Assertion failed in
                 phasmid_dtu_tb.dut.u_apb_bridge.request_fields_held
   +test=apb     [520564.0 ns] %Error: register_bus.sv:224: Assertion failed in
                 phasmid_dtu_tb.dut.u_register_bus.answer_fields_held

The fields now have no reset and load only while their side is out of reset
(commit c0f1488), and both assertions hold in every run. A port-level sweep in
``+test=resets`` puts a core reset at 91 offsets across reads: on this RTL 56
reads ended with ``PSLVERR`` and 41 returned the exact value; with the answer
fields reset again it fails with ``read 0000 with a core reset 187.9 ns after
PSEL: completed with 00000000, expected 50445401 or PSLVERR``. An APB reset at 91
offsets across a mask write left 20 words old and 88 new, none mixed, and no
other register changed. In zero-delay simulation the old request fields would
only have dropped the write, so that sweep cannot show the mixture; the
assertion does.

A probe written for these sweeps then found a second fault: a core reset of one
or two core cycles just after ``PSEL`` of a write ended the transfer with
``PSLVERR`` but left the write stored, at 3 of 88 offsets. The core served the
toggle that the bridge had flipped just before the reset, and again when the
bridge forced it back to 0. The core now takes no request until its alive level
is high, 34 core cycles after the reset ends (commit 9570afa). The probe is part
of ``+test=resets`` and fails on the RTL before that commit.

Cases that the design already handled
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Test, passing on the design
     - Fault brought back, and the first failing line
   * - stale history after a core reset with a hold-off of 100 crossings
     - ``+test=rules``: swept after 1,100 crossings with no accept, counts 0
       until the first accept (crossing 1,273), then counts against the model for
       2,000 crossings
     - ``ring_swept`` dropped from the run conditions: ``ERROR cycle 53632 accept
       outputs: expected accept 0 ... seen accept 1``
   * - pause after an accepted crossing
     - ``+test=pause``: the last one and two crossings accepted, with nothing
       accepted in the 1,024 before, the whole after-veto word, idle outputs
       through the pause, exact bunch counts
     - the datapath clock without ``ring_busy``: ``after_veto_accept 1 ... while
       paused``; the write-back dropped when running falls: ``read 4084
       (K_BUNCH_COUNT 33): expected 00010001, seen 00000000``
   * - live priority and mask writes against the after-veto word
     - ``+test=rules``: 120 writes during traffic with ``veto_lp`` = 1, completing
       in all four quarters of the crossing; 1,956 crossings judged, 367 of them
       under a write
     - after-veto gating with the live mask and priority: ``ERROR crossing 1543:
       accept 0 with after-veto word ...0400...``

In the stale-history case the rules leave a core reset at *W* = 1, and
``RULE_CFG`` writes are refused until the sweep ends, so no rule can read an
unswept entry. The gate of the ring's leaving bit by the swept flag therefore
cannot be seen at the ports.

Half-cycle SRAM reads
---------------------

The constraints now add 5% of the core period (0.62 ns) to the setup uncertainty
between opposite edges of ``core_clk``, and ``make check-sram-read`` requires each
macro read path to keep (2.714 − 1.10) times its typical clock-to-data delay on
top of sign-off's slack (record: sram_read_route4). On route-4 the worst margin
was 1.698 ns; with the ratio forced to 7.0 the check fails on two ports. The
margins of the present layouts are in the run table's records.

Bench figures
-------------

With all these tests the eleven runs take 29.9 s of CPU together in Verilator (27
to 29 s before), coverage is 100% of lines and 99.7% of branches (the one arm left
is the scan-mode bypass of ``reset_sync``), and the mutation check catches 27 of 30
and 17 of 20 with the six survivors of record bench_mutants. The alive window of
commit 9570afa moved the bench's timing enough that a mutant leaving an emulator's
countdown set when it empties (``derand_emulator.sv`` line 96) survived for a
while; the emulators run now drains every emulator on one step of a pause and
reads all their states, which catches it in every instance.
