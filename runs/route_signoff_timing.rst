Sign-off timing: slew on a test port net and unbuffered ports
=============================================================

Route-1 (40 emulators) was the first run to GDS. Its timing met at both corners in
the flow's own extraction, and sign-off's timing groups agreed on slack (setup
2.039 ns, hold 0.044 ns) but failed the electrical check on two counts:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 3 pins over; worst u_window_rules._0694_/B 1.229 ns (at most 0.5), _2863_/A 1.229 ns (at most 0.5)
   fail port_buffers: 55 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[10], apb_paddr[11], apb_paddr[12], apb_paddr[13] and 50 more

The slew was on the net of an inv_1 behind ``scan_mode``, which runs 376 um from
the south pin channel to the window rules and carries 0.1 pF. Both modes hold
``scan_mode`` and ``scan_en`` by case analysis, so the flow's limit repair saw a
constant there and left the net alone, while sign-off's slew check reads it. The 55
ports were APB inputs that fed logic directly and outputs whose nets are also read
inside the block.

Route-2 lifts the case analysis of both test ports for every limit repair, after the
clock tree and after global route, and reads the SDC again before timing repair. It
also buffers every port ahead of the clock tree. Sign-off's timing and layout groups
then passed:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-1
     - route-2
   * - electrical
     - fail, 3 pins and 55 ports
     - pass
   * - setup slack, ss_100C_1v60
     - 2.039 ns
     - 1.639 ns
   * - hold slack, ff_n40C_1v95
     - 0.044 ns
     - 0.091 ns
   * - clock skew
     - not kept
     - 0.368 ns
   * - registers at ports from the mean
     - not kept
     - 0.230 ns
   * - clock slew at tt_025C_1v80
     - not kept
     - 137 ps
   * - placement, macros, grid, routing, antenna
     - not run
     - pass

Setup slack fell by 0.4 ns from route-1 to route-2. The worst path of route-2 was
not kept, so which change cost it is not known. In route-3 the worst setup path is
the count of rule 0 in ``window_rules``, a chain of eight full adders of about 1 ns
each at ss_100C_1v60, which no port buffer touches. The clock slew of 137 ps was close to the 150 ps
limit that the change order must also keep on heavier wires, so route-3 aims the
tree at 0.18 ns at ss_100C_1v60 in place of 0.2 ns.
