Self-test placement to global route
===================================

The first layout of the release 1.3 RTL with the memory self-test, taken by
``make place`` and ``make groute`` on four threads (``LAYOUT_THREADS=4``, where the
flow pins eight from the clock tree on, so the figures after placement are not
comparable digit for digit with the earlier rows). Both runs had to pass
``SPARE_REACH_UM=700`` on the command line, because the placement stage stops on
the spare reach rule (below). Figures at and after the clock tree rest on the
macros' typical view and are estimates there.

Synthesis
---------

Synthesis gave 35,392 cells and 9,477 registers, 367 cells and 433 registers more
than release 1.2, and 392,125 um² of cells against 377,246. The sequencer, the
stages and the growth of the two units that hold the collars come to 1,474 cells,
and buffers and inverters fell by 1,631 across the block. The outline stays frozen, so the starting
utilization rose from 45.19% to 45.43%.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 1.3
     - Flops added
   * - ``u_bunch_counters`` (seven collars)
     - 1,841
     - 2,684
     - 126
   * - ``u_window_rules`` (two collars)
     - 945
     - 1,105
     - 104
   * - ``u_mbist``
     - 
     - 393
     - 136
   * - ``u_mbist_stage_south``, ``_north``, ``_history``
     - 
     - 29, 26, 23
     - 24, 22, 20

Collars drawn away from their macros (mbist-1)
----------------------------------------------

The stages went where the floorplan puts them, and stayed within 6 um of that
through the clock tree and global route in both runs::

    mbist stages: u_mbist_stage_south, 24 registers at (1510.18, 440.64) to (1586.54, 454.24) um, north of the port-0 edges' mean centre (1538.93, 435.50)
    mbist stages: u_mbist_stage_north, 22 registers at (1656.92, 1593.92) to (1724.54, 1607.52) um, south of the port-0 edges' mean centre (1685.30, 1612.86)
    mbist stages: u_mbist_stage_history, 20 registers at (1995.48, 777.92) to (2069.54, 788.80) um, south of the port-0 edges' mean centre (2024.23, 796.34)

The collars did not. The placer put each bunch collar's registers and its address
and data muxes next to the bunch counters' address logic in the middle of the die,
since three of a mux's four nets lead there and one leads to the macro. The collar
report failed::

    collars: u_bunch_counters.u_bunch_ram_6   18   1970.5  u_bunch_counters.u_bunch_ram_6.u_collar.test_address\[7\]$_DFF_PP0_
    collars: every collar register lies within 1970.5 um (Manhattan) of its macro, limit 100 um
    Error: collars.tcl, 66 collars: 7 of 9 collars have a register beyond 100 um of their macro

Timing still closed, because every test path is a whole cycle, but the test's
address and data crossed the die twice. The fix puts every cell under an SRAM
wrapper into an inclusive region 40 um around its macro for global placement
(flow/wrapper_regions.tcl). The regions are removed before legalization: a trial
that kept them moved other cells up to 468 um and the spare groups up to 1,239 um
out of the bands, since legalization treats a region as a fence, and the clock tree
stage's legalization of the SRAM pin drivers then moved cells up to 476 um.

Wrapper regions in global placement (mbist-2)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - mbist-1
     - mbist-2
   * - farthest collar register from its macro
     - 1,970.5 um
     - 70.0 um
   * - placed setup / hold, func at ss
     - 0.404 / 0.347 ns
     - 0.398 / 0.473 ns
   * - placed setup / hold, shift at ss
     - 21.495 / 0.478 ns
     - 21.419 / 0.473 ns
   * - largest legalization move, logic / spares
     - 218 / 54 um
     - 162 / 56 um
   * - estimated wire length at placement
     - 4.92 m
     - 5.25 m
   * - global route setup at ss / hold at ff
     - 2.111 / 0.110 ns
     - 1.540 / 0.113 ns
   * - global route overflow
     - 0
     - 0
   * - global route wire length
     - 5.07 m
     - 5.43 m

The worst path at global route is in ``window_rules`` (a rule count), outside the
self-test. The self-test's worst paths at global route, at ss in the functional
mode, are the history macros' port-0 reads into the collars' own capture registers
(3.152 ns, a half-cycle path), the north stage's fail levels back to the sequencer
(4.435 ns) and the sequencer's mask into the bunch counters' clock gate (2.981 ns).
Their hold at ss is at least 0.758 ns. In shift every self-test path keeps more
than 22 ns of setup. The SRAM read check passed on mbist-1's placement with the
collars' capture registers among its endpoints, worst margin 1.381 ns at bunch
macro 6, and the clock tree stage found all 103 SRAM address pins behind the
collar muxes.

Not met: spare reach
--------------------

The placement stage stops because a register lies more than 300 um from every
spare group: 685 um in mbist-1 and 488 um in mbist-2. They are the history
collars' port-1 capture registers (``u_window_rules.u_history_ram_*.u_collar.captured1``),
against the port-1 read data pins on the north edge of the history macros, where no
other logic stands: 10 of the 16 in mbist-1 and all 16 in mbist-2. In mbist-1 the
tile above history macro 1 held 7 registers, under the 20 that earn a group, and a
lower threshold does not close it: 6 registers gives 29 groups and 345 um, 4 gives
30 groups and 304 um.
The group count also moved with the RTL, to 26 (mbist-1) and 31 (mbist-2), where
the specification gives 23. Neither run went past global route.
