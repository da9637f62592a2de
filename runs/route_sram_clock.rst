Clock tree: SRAM clock pins on the register tree
================================================

The first clock tree (trial cts-a, 40 emulators) was built on the placed database
with the stock settings apart from the skew and slew limits. Each SRAM port is
clocked through a clock gate of its own wrapper, and that gate drives nothing but
the macro's clock pin. The tree builder balanced the gate's input against the
other clock gates, near the root, and so the macro was clocked about 2 ns before
the registers that launch its address and capture its read data. The tree builder
reported the clock gates reached 2.7 ns before the last register, with the registers
at 3.0 to 3.2 ns, and the earliest clock pin of the whole tree was the clock pin of
``u_bunch_counters.u_bunch_ram_3`` at 1.05 ns. The lines are in *Log excerpts of
the layout tools*, section *SRAM clock pins*.

In trial cts-b the eleven SRAM port gates were named as leaf gates of the tree,
through the tool layer's clock tree hook, so that their inputs are balanced with
the register clock pins. The macro clock pins then arrived with the registers, but the
sdlclkp_4 of each gate drove the 0.175 pF of the macro's clock pin from where
placement had left it, and the slew there reached 0.52 ns at ss_100C_1v60.

The clock tree stage now moves each SRAM port gate against the macro clock pin that
it drives, and after the tree puts a clkbuf_16, held with ``set_dont_touch``,
between the gate and the pin. The gate stays a leaf.

.. list-table::
   :header-rows: 1

   * - Trial, ss_100C_1v60, placement estimates
     - SRAM clock pins against the register mean
     - Slew at the SRAM clock pins
   * - cts-a, stock tree
     - about 2 ns early
     - not read
   * - cts-b, leaf gates
     - -0.23 to +0.49 ns
     - 0.15 to 0.52 ns
   * - leaf gates, moved, with clkbuf_16
     - +0.13 to +0.52 ns
     - 0.07 ns

In route-3 the SRAM clock pins are within -0.01 and +0.31 ns of the register mean at
tt_025C_1v80, with 0.04 ns of slew, after extraction (``make final``,
``build/flow/reports/clock_typical.txt``). The clock check of sign-off holds only
the registers at ports to the mean, so the SRAM pins are watched in that report and
not judged.
