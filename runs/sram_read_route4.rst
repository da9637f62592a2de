SRAM read margin at the slow corner on route-4
==============================================

The SRAM macros give read data after the falling edge of their clock, and the
capture registers take it at the next rising edge of ``core_clk``, half a cycle
(6.24 ns) later. The macros have only a typical Liberty view, which the functional
constraints time at every corner with a late derate of 1.10. ``make check-sram-read``
estimates the delay that the slow corner adds beyond that derate, and checks that every
read path keeps enough slack for it and for the duty-cycle error of the clock.

Slow-to-typical ratio
---------------------

The ratio comes from the kit's Liberty files at ss_100C_1v60 and tt_025C_1v80. It
covers the clock-to-output arcs of the flip-flops and the arcs of inverters, buffers
and simple gates (AND, NAND, OR, NOR with two to four inputs, XOR2, XNOR2, the 21
and 22 AOI and OAI gates and MUX2), 1,014 rise and fall arcs in all. Each arc is
compared at the middle slew and load of its typical table. The slow file indexes its
tables at other slews and loads, so values at the same index position are not
comparable and the slow table is interpolated instead. Its input slew is stretched by
the arc's own slow-to-typical output transition, as inside a chain of like stages at
one corner.

.. list-table::
   :header-rows: 1

   * - Kind
     - Arcs
     - Median
     - 90th percentile
     - Maximum
   * - flip-flop clock to output
     - 132
     - 2.011
     - 2.126
     - 2.270 (sedfxtp_4)
   * - inverter
     - 32
     - 1.768
     - 1.953
     - 2.211 (clkinvlp_2)
   * - buffer
     - 28
     - 1.835
     - 1.934
     - 1.973 (buf_2)
   * - simple gate
     - 822
     - 1.911
     - 2.324
     - 2.714 (nand4_1, D to Y)
   * - all
     - 1,014
     - 1.930
     - 2.303
     - 2.714

The check takes the maximum, 2.714. A macro's read path is a chain of stages in an
unknown mix, and its bit-line stage, which no kit cell resembles, is the most
supply-sensitive part of it. The delay that the slow corner adds is then 2.714 times
the typical clock-to-data delay less the timed arc, which is 1.10 times typical. The
typical delay is the macro view's own figure at the path's clock slew and data load.
The margins below rest on this estimate, because no slow view of the macros exists.

Route-4
-------

The check ran on the routed database of route-4 with the slow corner's extracted
parasitics and the functional constraints, which put 0.994 ns of setup uncertainty
between opposite edges of ``core_clk``. That meets the 0.37 + 0.05 x 12.475 ns that
the duty-cycle limit needs, so no shortfall is charged. It timed 484 paths, one for
each edge of the 242 read data pins that drive a load, and each row below is the pin
with the least margin of its port. Times are in ns.

.. code-block:: text

   macro                            pin         paths   slack  uncert     arc typical   extra    duty required  margin  result
   u_bunch_counters.u_bunch_ram_0   dout0[7] v     64   2.856   0.994   0.479   0.435   0.702   0.000    0.702   2.154  PASS
   u_bunch_counters.u_bunch_ram_1   dout0[4] v     64   3.521   0.994   0.504   0.458   0.740   0.000    0.740   2.781  PASS
   u_bunch_counters.u_bunch_ram_2   dout0[18] v    64   3.161   0.994   0.492   0.447   0.722   0.000    0.722   2.439  PASS
   u_bunch_counters.u_bunch_ram_3   dout0[30] v    64   2.775   0.994   0.479   0.436   0.703   0.000    0.703   2.071  PASS
   u_bunch_counters.u_bunch_ram_4   dout0[26] ^    64   2.872   0.994   0.532   0.484   0.780   0.000    0.780   2.092  PASS
   u_bunch_counters.u_bunch_ram_5   dout0[17] v    64   2.745   0.994   0.462   0.420   0.677   0.000    0.677   2.067  PASS
   u_bunch_counters.u_bunch_ram_6   dout0[19] ^    64   2.687   0.994   0.532   0.484   0.781   0.000    0.781   1.906  PASS
   u_window_rules.u_history_ram_0   dout0[7] v     16   2.587   0.994   0.473   0.430   0.694   0.000    0.694   1.894  PASS
   u_window_rules.u_history_ram_0   dout1[0] v      2   3.151   0.994   0.453   0.412   0.664   0.000    0.664   2.486  PASS
   u_window_rules.u_history_ram_1   dout0[0] v     16   2.326   0.994   0.428   0.389   0.627   0.000    0.627   1.698  PASS
   u_window_rules.u_history_ram_1   dout1[0] v      2   2.891   0.994   0.448   0.407   0.657   0.000    0.657   2.234  PASS
   FIGURE sram_read_margin_ns 1.698
   PASS  all 11 SRAM read ports keep their margin at ratio 2.714, worst 1.698 ns at u_window_rules.u_history_ram_1/dout0[0] v

Port 1 of the seven bunch macros drives no load, since the specification ties it
off, so it has no read path to check. Of port 1 of each history macro only
``dout1[0]``, the accept bit of the leaving entry, drives a load.

Failing inputs
--------------

With the ratio forced to 7.0 (``--ratio 7.0``), two ports miss and the check exits
with 1:

.. code-block:: text

   u_bunch_counters.u_bunch_ram_6   dout0[22] ^    64   2.736   0.994   0.553   0.503   2.966   0.000    2.966  -0.230  FAIL
   u_window_rules.u_history_ram_1   dout0[2] v     16   2.556   0.994   0.515   0.468   2.764   0.000    2.764  -0.208  FAIL
   FAIL  2 of 11 SRAM read ports miss their margin, worst margin -0.230 ns at u_bunch_counters.u_bunch_ram_6/dout0[22] ^

The failing pin of ``u_history_ram_1`` is not the one with the least slack, which
is why every pin and edge is timed. With the duty-cycle lines removed from a scratch
copy of the constraints, the uncertainty of every path falls to 0.370 ns and its
slack rises by 0.624 ns. The check charges the 0.624 ns back, and every margin stays
within 1 ps of the table above. A false path through ``dout1`` of
``u_history_ram_1`` leaves that port with no timed path, a missing parasitics file,
a Liberty file cut short and a constraint that the timing engine rejects stop the
run, and each of these ends the check with FAIL and exit code 1.

Not checked
-----------

Hold on these paths is left to sign-off, which times it at both corners with the
macros' 0.90 early derate. The setup and hold constraints of the macro inputs are
typical figures (0.103 ns setup) that the cell derate does not scale, and this check
does not look at them. The paths into the macros are full-cycle paths, and on route-4
the worst of them has 3.49 ns of setup slack at ss_100C_1v60.
