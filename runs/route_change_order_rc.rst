Route-3 timed on the change order's wires
=========================================

The change order raises the capacitance of met1 to met3 by 12% per unit length.
Route-3 (34 emulators) was extracted once more with that capacitance, before the
block is frozen, to check the setup margin that the specification sets aside for
it. A scratch copy of the kit's maximum and nominal extraction rules had the
coupling and ground capacitance of every met1, met2 and met3 table scaled by 1.12,
resistance and the other layers unchanged. The routed database was extracted with
each copy and timed in a session of one corner, as ``make final`` does. The copies
are not kept in the project, since the change order brings its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock wires
     - Change order's wires
   * - setup slack, ss_100C_1v60, functional mode
     - 1.887 ns
     - 1.792 ns
   * - worst setup endpoint
     - ``u_window_rules.g_rule[0].count[9]``
     - ``u_busy_merge.cfg_read_data[1]``
   * - slew and capacitance over their limits, ss_100C_1v60
     - none
     - none
   * - clock slew at register pins, tt_025C_1v80
     - 130 ps
     - 131 ps
   * - registers at ports from the mean, tt_025C_1v80
     - 0.059 ns
     - 0.061 ns

The heavier wires cost 0.1 ns on the worst path, well inside the 0.58 ns that the
specification allows for, because the worst paths are chains of full adders whose
delay is in the cells. Hold, the fast corner and the cell bans of the change order
were not checked here.
