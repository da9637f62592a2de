Route-5: the frozen layout after the second review
==================================================

Route-5 is the frozen block rebuilt with the changes of the second review: the
handshake fields without reset (5a), and the core's alive window (5c), with the
duty-cycle uncertainty in the functional constraints from 5a on. Each was built by
``make final`` from synthesis, in about 4 to 7 minutes.

Outline
-------

The floorplan sized the die from the synthesized cell area of the current RTL.
Route-5a's RTL has 1,831 um² fewer cells than the frozen one, and the die shrank
from 3,078.03 × 2,052.02 um to 3,077.01 × 2,051.34 um. The outline belongs to the
frozen design and the change order must keep it, so from route-5b the floorplan
sizes the core from the cell area at RTL freeze (375,081 um², a setting in
flow/config.mk), and reports both areas:

.. code-block:: text

   cell area             373250 um2
   frozen cell area      375081 um2
   die                 3078.030 x 2052.020 um
   utilization            45.14 %

Port buffers
------------

A partial sign-off of route-5a (``--only crossings,rtl,structure,equiv,sdc,
constrained,exceptions,slack,clocks,electrical``) passed every check but one:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 384 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_presetn

At placement ``apb_presetn`` drove one repair buffer. ``buffer_ports`` in the
clock-tree stage skips a port that already drives a single buffer, and the setup
repair of that stage then removed it, so the port met its reset synchronizer and
the scan-mode mux directly. Route-4 had the same netlist there; its sign-off ran
before this item was judged. From route-5b the clock-tree stage buffers every
input that still meets logic (``scan_mode`` in this run) and marks every port net
dont-touch, so that no later repair removes a port buffer. Route-5b then passed
``electrical``, ``slack``, ``clocks`` and ``sdc``.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, ss_100C_1v60
     - Hold, ff_n40C_1v95
     - Die
   * - route-5a
     - 2.202 ns
     - 0.081 ns
     - 3,077.01 × 2,051.34 um
   * - route-5b
     - 1.601 ns
     - 0.092 ns
     - 3,078.03 × 2,052.02 um
   * - route-5c
     - 1.359 ns
     - 0.100 ns
     - 3,078.03 × 2,052.02 um

The worst setup path of route-5b runs from the core reset synchronizer to a
busy-line dead counter (a recovery check). That of route-5c runs from the read
data of ``u_history_ram_1``, launched on the falling edge and timed with the
duty-cycle uncertainty of 0.994 ns, to the register that takes ``HISTORY`` reads
(``u_window_rules.cfg_read_data[8]``). Its slack of 1.36 ns keeps the 0.6 ns that
the specification sets aside for the change order. Paused power on route-5c
is 14.23% of full load (``make check-idle-power CHECK_STAGE=final``), with a
margin of 0.8 points.
