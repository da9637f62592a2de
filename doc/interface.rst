Phasmid-DTU interface
=====================

Phasmid-DTU is the accept stage of a Level-1 central trigger processor. Every bunch
crossing it takes 512 trigger items in two beats, vetoes them by priority, and drives
the Level-1 accept with its bunch ID and event number, and the after-veto word for
readout. This document gives what you see at the ports and in the registers, in enough
detail to verify the block from it. The internal pipeline, floorplan and clocking are
in the Phasmid-DTU specification.

Clocks and crossings
--------------------

The core runs on ``core_clk`` at 80.16 MHz, twice the 40.08 MHz crossing rate, so a
crossing lasts two core cycles. The APB interface runs on ``apb_pclk`` (25 MHz),
which is asynchronous to the core clock. ``apb_pclk`` may run slower than 25 MHz and
may stop between transfers, but from the assertion of ``core_rst_n`` until 0.5 us
after its release it must run at 10 MHz or more. Otherwise the last transfer before
the reset can be carried out again after it. In scan shift both clocks are driven at
20 MHz by the tester.

In the text below, crossing *n* occupies core cycles *2n* and *2n+1* at the item
pins. ``item_first`` is high in cycle *2n*, which carries items 0 to 255
(``item_data[i]`` is item *i*), and low in cycle *2n+1*, which carries items 256 to
511 (``item_data[i]`` is item *256+i*). All inputs are sampled, and all outputs
change, on the rising edge of ``core_clk``.

After a core reset the block is unlocked. It locks to the first cycle in which
``item_first`` is high, sampled at the third ``core_clk`` rising edge after
``core_rst_n`` rises or later, and from then on expects ``item_first`` high in every
other cycle. A cycle that breaks this pattern sets the sticky ``PHASE_ERROR`` status bit.
The phase is kept, and only a core reset locks it again. Nothing that counts
crossings (the hold-off, the history ring, the bunch ID, the emulators) moves before
the block is locked.

Ports
-----

Every input goes straight to a register and every output comes straight from one.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Side
     - Function
   * - ``item_data[255:0]``
     - in
     - west
     - trigger items, one beat a cycle
   * - ``item_first``
     - in
     - west
     - high in the cycle that carries items 0 to 255
   * - ``busy_lines[47:0]``
     - in
     - north
     - busy lines from the sub-detectors, high when busy
   * - ``strobe_orbit``
     - in
     - north
     - orbit strobe: the crossing is bunch 0
   * - ``strobe_ecr``
     - in
     - north
     - event counter reset
   * - ``accept``
     - out
     - north
     - Level-1 accept, held for both cycles of the decided crossing
   * - ``accept_first``
     - out
     - north
     - high in the first output cycle of each crossing
   * - ``accept_bunch[11:0]``
     - out
     - north
     - bunch ID of the crossing on the accept outputs (0 to 3,563)
   * - ``accept_event[31:0]``
     - out
     - north
     - event number of the latest accept: ECR count in bits 31:24, accepts since the ECR in bits 23:0
   * - ``after_veto_data[255:0]``
     - out
     - east
     - after-veto items, one beat a cycle, numbered as ``item_data``
   * - ``after_veto_first``
     - out
     - east
     - high in the cycle that carries after-veto items 0 to 255
   * - ``after_veto_accept``
     - out
     - east
     - the accept of the crossing whose after-veto word is on the port
   * - ``core_clk``
     - in
     - south
     - core clock, 80.16 MHz
   * - ``core_rst_n``
     - in
     - south
     - core reset, active low, asserted asynchronously
   * - ``apb_pclk``
     - in
     - south
     - APB clock, 25 MHz
   * - ``apb_presetn``
     - in
     - south
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - south
     - APB4 control
   * - ``apb_paddr[15:0]``
     - in
     - south
     - byte address
   * - ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``
     - in
     - south
     - write data, byte strobes, protection (ignored)
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - south
     - read data, transfer end, error
   * - ``scan_en``
     - in
     - south
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - south
     - scan test mode, 0 in functional operation
   * - ``scan_in[15:0]``
     - in
     - south
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - south
     - scan chain outputs; not defined in functional operation

Decision timing
---------------

For crossing *n*, with its first beat at the pins in cycle *2n*:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - At the pins
   * - *2n*
     - beat 0 of the items, ``item_first`` = 1
   * - *2n+1*
     - beat 1 of the items; ``busy_lines``, ``strobe_orbit`` and ``strobe_ecr`` are sampled for crossing *n*
   * - *2n+4*, *2n+5*
     - ``accept``, ``accept_bunch`` and ``accept_event`` of crossing *n*; ``accept_first`` = 1 in *2n+4* only
   * - *2n+6*, *2n+7*
     - after-veto beats 0 and 1 of crossing *n*, ``after_veto_accept`` of crossing *n* in both; ``after_veto_first`` = 1 in *2n+6* only

The block decides one crossing every two core cycles, and the accept appears three
cycles after the second beat. Two consecutive crossings can both be accepted. While
the block is unlocked or in reset the outputs stay at 0, and after the lock they stay
0 until the outputs of crossing 0 reach the pins.

Decision rules
--------------

Each item *i* has a mask bit and a priority bit. An item is *present* when its input
bit is 1 and its mask bit is 0. In a crossing that is decided (see Run control), two
vetoes are formed:

* ``veto_hp`` = busy OR full OR (``CTRL.PREVENT_HIGH`` AND preventive)
* ``veto_lp`` = ``veto_hp`` OR preventive OR rule 0 OR rule 1 OR rule 2 OR rule 3

A present high-priority item survives when ``veto_hp`` is 0, and a present
low-priority item survives when ``veto_lp`` is 0. The accept is the OR of all
surviving items, and after-veto bit *i* is 1 exactly when item *i* survives, so the
accept always equals the OR of the crossing's after-veto word. In a crossing that is
not decided nothing survives.

The causes of crossing *n* are:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cause
     - Asserted when
   * - busy
     - some busy line whose ``BUSY_MASK`` bit is 0 is high in cycle *2n+1*
   * - full
     - some enabled emulator has occupancy at or above its depth, counting the accepts of crossings up to *n-1*
   * - preventive
     - some enabled emulator with a threshold *T* > 0 has occupancy at or above *T*, counting accepts up to *n-1*
   * - rule *r*
     - rule *r* is enabled and the accepts in crossings *n-W+1* to *n-1* number *N* or more

Derandomizer emulators
^^^^^^^^^^^^^^^^^^^^^^

Each emulator models one front-end buffer of depth *D* (1 to 64) whose events take
*R* crossings (1 to 4,095) each to read out, one after another. It holds an
occupancy and a countdown for the event being read out. Once per locked crossing,
with *a* the accept of the previous crossing, an enabled emulator steps:

* *done* = occupancy > 0 and countdown = 1
* new occupancy = occupancy + *a* − *done*
* new countdown = 0 if the new occupancy is 0; else *R* if the old occupancy was 0 or *done*; else countdown − 1

So an event accepted in crossing *m* into an empty buffer is counted in the veto of
crossings *m+1* to *m+R*. The full and threshold flags of crossing *n* come from the
state after the step that takes the accept of crossing *n-1*. A disabled emulator
holds occupancy and countdown at 0 and asserts neither flag. The high-water mark is
the largest occupancy since reset or the last ``CLEAR_HIGH_WATER``.
``CLEAR_HIGH_WATER`` sets it to the present occupancy. Emulators step in
every locked crossing, also while paused, so their buffers drain.

Window rules
^^^^^^^^^^^^

Rule *r* allows at most *N* accepts (0 to 1,023) in any *W* consecutive crossings
(1 to 1,024). Its count is the number of accepts in the previous *W−1* crossings, so
a rule with *W* = 1 never vetoes unless *N* = 0, and *N* = 0 vetoes every
low-priority item. All accepts count, high-priority ones included. The counts are
taken over the crossings recorded in the history ring (see History ring), so crossings
that pass while the ring is stopped do not count; they never hold an accept.

Busy lines
^^^^^^^^^^

Busy lines are sampled in the second cycle of each crossing. A line whose mask bit
is 1 does not veto, but its dead counter still counts.

Run control
-----------

A crossing is *decided* while the block is running. The block runs when all of these
hold: ``CTRL.RUN`` is 1, the hold-off count is 0 before the crossing's own
count-down (so a crossing that takes it from 1 to 0 does not count), the history ring
has been swept since the last core reset, and the phase is locked. A hold-off shorter
than 1,024 crossings does not shorten the wait for the ring, and every rule count
stays 0 until the first accept after a core reset. Changes of the running state take
effect only at orbit boundaries, so that counts cover whole orbits: at each crossing
whose bunch ID is 0, the block starts running if the conditions hold and have held
for the two previous crossings, and stops if they no longer hold. ``STATUS.RUNNING``
gives the state. A pause is therefore a write of 0 to ``CTRL.RUN``, which takes
effect at the next bunch 0. While paused:

* no crossing is accepted, and the after-veto word is 0. A crossing decided before the
  pause took effect is delivered in full, its accept, after-veto word and per-bunch
  counts included, and ``accept``, ``after_veto_accept`` and the after-veto word are 0
  after it;
* the dead counters, cause counters and per-bunch counters stop;
* emulators keep stepping until empty;
* the history ring keeps being written until 1,024 records without an accept have been written in a row, and then stops. ``STATUS.RULES_IDLE`` is then 1, every rule count is 0, and rule configuration may be written.

Configuration written while paused is stored and read back as written.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every core register returns to its reset value, the block is unlocked, and the outputs go to 0 while it is asserted. ``CTRL.RUN`` is 0 and the hold-off count is 262,080 crossings (64 events of 4,095 crossings), because the front-end buffers are not reset with the block. After the block locks, the history ring is written in every crossing, and it counts as swept, for ``RING_SWEPT`` and the run conditions, from the second crossing after its 1,024th record. Every APB transfer that begins while the core is in reset ends with ``PSLVERR`` and no effect. A transfer in progress when the reset is asserted either ends with ``PSLVERR``, ``PRDATA`` 0 and no effect, or completes with its full effect (a write stored before the reset, a read with the exact data that the core sent); which one is free. The APB side is unaffected otherwise, while ``apb_pclk`` runs as Clocks and crossings requires.
   * - ``apb_presetn`` alone
     - The APB bridge returns to idle: ``PREADY`` stays low while the reset is asserted, so no transfer completes. A transfer in progress is abandoned. If it is a write that has already been passed to the core, the write may still take effect; which one is free. Such a write takes effect in full or not at all, and no other register changes. The core goes on deciding with its current configuration.
   * - both
     - as both rows above

Both resets are asserted asynchronously and released by two-flop synchronizers, each
in its own clock domain. A transfer may begin in the first ``apb_pclk`` cycle after
``apb_presetn`` rises; it waits until the bridge leaves reset. A transfer whose ``PSEL``
rises at one of the first 16 ``apb_pclk`` rising edges after ``core_rst_n`` rises may
either end with ``PSLVERR`` and no effect or complete normally; which one is free.
Later transfers complete normally.

APB access
----------

The APB4 slave accepts 32-bit transfers with ``PREADY`` wait states. A transfer takes
at most 16 ``apb_pclk`` cycles from ``PSEL`` to ``PREADY``, counting the cycle in which
``PSEL`` rises and the one in which ``PREADY`` is high. ``PREADY`` is high only
in the last cycle of a transfer. ``PPROT`` is ignored. A transfer ends with
``PSLVERR`` high, ``PRDATA`` 0 and no effect when:

* the core is in reset;
* the address is not word-aligned, or is not in the register map (including an emulator index at or above ``EMULATORS`` and a bunch index above 3,563);
* a write has ``PSTRB`` other than ``4'b1111``;
* a write goes to a read-only register;
* a write carries a field value outside its range;
* a write goes to ``RULE_CFG`` while ``STATUS.RULES_IDLE`` is 0;
* it is one of the cases that the section Memory self-test lists (a ``START`` that is
  not ready, and the accesses that a running test refuses).

``PRDATA`` is 0 except in the last cycle of a read that completes without error.
Reads never change state. A read of a counter that is counting returns its value at
some core cycle during the transfer. Write data bits outside every field of a register
are ignored, and read back as 0.

Register map
------------

Addresses are byte addresses. RW registers read back as written, with unused bits 0.
The reset values below are those of a core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x50445403
     - block identifier and version (Revisions)
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``, bit 1 ``PREVENT_HIGH``
   * - 0x0008
     - ``STATUS``
     - RO
     - see below
     - state bits
   * - 0x000C
     - ``HOLDOFF``
     - RW
     - 262,080
     - bits 17:0: crossings left in the hold-off; a write sets the count
   * - 0x0010
     - ``COMMAND``
     - WO
     - 0
     - bit 0 ``CLEAR_DEAD``, bit 1 ``CLEAR_BUNCH``, bit 2 ``CLEAR_HIGH_WATER``, bit 3 ``CLEAR_PHASE_ERROR``; reads return 0
   * - 0x0014
     - ``INFO``
     - RO
     - see below
     - bits 7:0 ``EMULATORS``, bits 15:8 rules (4), bits 23:16 busy lines (48)
   * - 0x0018
     - ``BUNCH_NOW``
     - RO
     - 0
     - bits 11:0: bunch ID of the latest locked crossing
   * - 0x001C
     - ``EVENT_NOW``
     - RO
     - 0
     - event number of the latest accept, as on ``accept_event``
   * - 0x0020
     - ``RING_POINTER``
     - RO
     - 0
     - bits 9:0: index of the next history record to be written
   * - 0x0024
     - ``MBIST_CTRL``
     - WO
     - 0
     - memory self-test: start and mask (Memory self-test)
   * - 0x0028
     - ``MBIST_STATUS``
     - RO
     - 0x00000008
     - memory self-test: state and result
   * - 0x002C
     - ``MBIST_FAIL``
     - RO
     - 0
     - memory self-test: first failure
   * - 0x0040 + 4r
     - ``RULE_CFG[r]``, r = 0 to 3
     - RW
     - 0x00010000
     - bits 9:0 *N*, bits 26:16 *W* (1 to 1,024), bit 31 enable
   * - 0x0050 + 4r
     - ``RULE_COUNT[r]``
     - RO
     - 0
     - bits 10:0: accepts in the previous *W−1* recorded crossings
   * - 0x0060
     - ``BUSY_MASK_LO``
     - RW
     - 0
     - mask bits of busy lines 31 to 0; 1 ignores the line
   * - 0x0064
     - ``BUSY_MASK_HI``
     - RW
     - 0
     - bits 15:0: mask bits of busy lines 47 to 32
   * - 0x0068
     - ``BUSY_STATE_LO``
     - RO
     - 0
     - busy lines 31 to 0 as last sampled (before the lock, sampled in every cycle)
   * - 0x006C
     - ``BUSY_STATE_HI``
     - RO
     - 0
     - bits 15:0: busy lines 47 to 32 as last sampled (before the lock, sampled in every cycle)
   * - 0x0080 + 4k
     - ``CAUSE_DEAD[k]``, k = 0 to 6
     - RO
     - 0
     - running crossings with cause k asserted: busy, full, preventive, rule 0, rule 1, rule 2, rule 3
   * - 0x0100 + 4i
     - ``BUSY_DEAD[i]``, i = 0 to 47
     - RO
     - 0
     - running crossings in which busy line i was high, masked or not
   * - 0x0400 + 16e
     - ``EMU_CFG[e]``
     - RW
     - 0x00000001
     - bits 6:0 depth *D* (1 to 64), bits 14:8 threshold *T* (0 to 64, 0 = none), bit 31 enable
   * - 0x0404 + 16e
     - ``EMU_READOUT[e]``
     - RW
     - 1
     - bits 11:0 readout time *R* in crossings (1 to 4,095)
   * - 0x0408 + 16e
     - ``EMU_STATE[e]``
     - RO
     - 0
     - bits 6:0 occupancy, bits 14:8 high-water mark, bits 27:16 countdown, bit 30 threshold flag, bit 31 full flag
   * - 0x040C + 16e
     - ``EMU_DEAD[e]``
     - RO
     - 0
     - running crossings in which this emulator's full flag was set
   * - 0x0800 + 4w
     - ``ITEM_MASK[w]``, w = 0 to 15
     - RW
     - 0xFFFFFFFF
     - bit j masks item *32w+j*; 1 blocks the item
   * - 0x0840 + 4w
     - ``ITEM_PRIORITY[w]``
     - RW
     - 0
     - bit j: 1 makes item *32w+j* high priority
   * - 0x1000 + 4i
     - ``HISTORY[i]``, i = 0 to 1,023
     - RO
     - undefined until swept
     - history record *i*: bits 7:0 first half, bits 15:8 second half
   * - 0x4000 + 4b
     - ``BUNCH_COUNT[b]``, b = 0 to 3,563
     - RO
     - undefined until cleared
     - bits 15:0 live count, bits 31:16 accept count of bunch *b*

``EMULATORS`` is the number of emulators built; the register map reserves room for 48.

``STATUS`` bits (all others read 0):

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``RUNNING``
     - crossings are being decided
   * - 1
     - ``LOCKED``
     - the phase is locked to ``item_first``
   * - 2
     - ``HOLDOFF``
     - the hold-off count is not 0
   * - 3
     - ``RING_SWEPT``
     - 1,024 records have been written since the last core reset
   * - 4
     - ``RULES_IDLE``
     - the history ring is stopped and every rule count is 0; 0 from a core reset until the ring has been swept
   * - 5
     - ``EMULATORS_EMPTY``
     - every emulator has occupancy 0
   * - 6
     - ``SWEEP_BUSY``
     - a ``CLEAR_BUNCH`` sweep is in progress
   * - 7
     - ``PHASE_ERROR``
     - sticky: ``item_first`` broke its pattern since the last core reset or ``CLEAR_PHASE_ERROR``

Counters
^^^^^^^^

Dead, cause and emulator dead counters are 32 bits, count running crossings only, and
wrap. ``COMMAND.CLEAR_DEAD`` sets them all to 0. Per-bunch counts are 16 bits and wrap.
The live count of a bunch counts its running crossings in which ``veto_lp`` was 0, and
the accept count its accepted crossings. A per-bunch count read while running may
leave out the crossings of that bunch in the last three crossings before the read;
read while paused it is exact.

``COMMAND.CLEAR_BUNCH`` starts a sweep that sets every per-bunch count to 0; it takes
at most 8,000 core cycles, and ``STATUS.SWEEP_BUSY`` is 1 until it ends. A
``CLEAR_BUNCH`` written during a sweep starts it again from the first row, and the
bound of 8,000 core cycles counts from that write. A bunch whose row is cleared while
its crossing is being counted keeps that one crossing, so after a sweep during running
each count is at most the counts since the sweep began and at least those since it
ended. APB reads during a sweep return either the old value or a value counted from 0.

Event number
^^^^^^^^^^^^

The event number of an accept is the ECR count in bits 31:24 and the number of
accepts since the last ECR (or core reset) in bits 23:0, so the first accept after
either is numbered 0 in its low bits. An ECR strobe in any locked crossing *n*,
decided or not, increments the ECR count (modulo 256) and restarts the low bits before
crossing *n* is decided: if crossing *n* is accepted, its low bits are 0.

Bunch ID
^^^^^^^^

The bunch ID counts locked crossings from 0 to 3,563 and wraps. An orbit strobe in
crossing *n* makes the bunch ID of crossing *n* 0. The first locked crossing after a
core reset is bunch 0.

History ring
^^^^^^^^^^^^

The ring holds 1,024 records, one for each crossing in which it is written. The ring
is written in every locked crossing while the block is running, and after that until
1,024 records without an accept have been written in a row. After a core reset the
ring is written the same way, with real records that hold no accept, so the 1,024
records that sweep it leave every accept bit 0. Record *i* is at
``HISTORY[i]``, and ``RING_POINTER`` gives the index of the next record to be written.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Record contents
   * - 0
     - accept
   * - 1 to 7
     - causes busy, full, preventive, rule 0, rule 1, rule 2, rule 3 of that crossing
   * - 8
     - accept
   * - 9
     - a present high-priority item was seen
   * - 10
     - a present low-priority item was seen
   * - 11
     - orbit marker: the crossing is bunch 0
   * - 12
     - paused: the crossing was not decided
   * - 13 to 15
     - 0

Causes and hit bits are recorded whether the crossing was decided or not. A read of
the record being written in the same crossing returns the old or the new record;
which one is free.

Order of requests that meet
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - APB read of ``BUNCH_COUNT`` against the per-bunch read-modify-write
     - both proceed; the read returns a value that is at most three crossings old
   * - ``CLEAR_BUNCH`` sweep against the read-modify-write of the same row
     - the crossing being counted is kept; older counts are cleared
   * - APB read of ``HISTORY`` against the ring write
     - both proceed; old or new record, as above
   * - configuration write while running or paused (masks, priorities, emulator settings)
     - takes effect from a crossing between the first whose beats arrive after the transfer begins and the first whose beats arrive after it ends; which one is free. Every crossing's accept and after-veto word use the same mask and priority.
   * - ``RULE_CFG`` write while the ring runs
     - refused with ``PSLVERR``
   * - counter read while counting
     - value at some core cycle during the transfer
   * - ``CLEAR_DEAD`` while running
     - every dead and cause counter restarts from 0 at the same crossing

Preventive veto of high-priority items
--------------------------------------

``CTRL.PREVENT_HIGH`` makes the preventive cause veto high-priority items as well.
With the bit at 0 the vetoes are those of releases 1.0 to 1.2 (Revisions). The causes
are formed as before, so the history record, ``CAUSE_DEAD`` and the per-bunch live
counts are the same functions of the crossing whatever the bit. With
``PREVENT_HIGH`` at 1 no item is accepted while any enabled emulator with a threshold
*T* > 0 has occupancy at or above *T*. An emulator's occupancy can still reach *T*,
because its flag is set from the crossing after the accept that takes it there.

``PREVENT_HIGH`` does not wait for an orbit boundary. A write takes effect from a
crossing between the first whose beats arrive after the transfer begins and the first
whose beats arrive after it ends; which one is free. Every crossing's accept and
after-veto word use the same value. A write to ``CTRL`` sets both bits, so write
``RUN`` and ``PREVENT_HIGH`` together. Its ``RUN`` bit reaches the run conditions in
the crossing whose veto first uses its ``PREVENT_HIGH``, or in the next one, never
earlier. A pause that keeps the veto is a write of 2, and a write of 0 also clears
``PREVENT_HIGH``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect on ``PREVENT_HIGH``
   * - ``core_rst_n`` alone
     - cleared to 0, with the rest of the core registers
   * - ``apb_presetn`` alone
     - kept. A ``CTRL`` write in progress takes effect in full or not at all, as for
       every other register.

Memory self-test
----------------

The block tests its nine macros itself, over APB, at the core clock. The test writes
and reads every row of each macro in a mask, compares every read with the data it
wrote, and reports a pass or the first failure. How it works inside, what it covers
and what it does not are in the section Memory self-test of the specification.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0024
     - ``MBIST_CTRL``
     - WO
     - 0
     - bits 8:0 ``MASK``, bit 31 ``START``; reads return 0
   * - 0x0028
     - ``MBIST_STATUS``
     - RO
     - 0x00000008
     - state and result of the self-test
   * - 0x002C
     - ``MBIST_FAIL``
     - RO
     - 0
     - the first failure of the latest test

``MASK`` bit *m* selects macro *m*: bits 0 to 6 the bunch macros ``u_bunch_ram_0`` to
``u_bunch_ram_6`` (bunch *b* lives in macro *b* mod 7), bits 7 and 8 the history
macros ``u_history_ram_0`` (record bits 7:0) and ``u_history_ram_1`` (record bits
15:8). A write with ``START`` = 1 starts a test of the macros in ``MASK``. A write
with ``START`` = 0 is accepted and has no effect.

``MBIST_STATUS`` bits (all others read 0):

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``BUSY``
     - a test runs
   * - 1
     - ``DONE``
     - the latest test has completed; cleared by ``START`` and by a core reset
   * - 2
     - ``PASS``
     - ``DONE`` and no read of the latest test failed
   * - 3
     - ``READY``
     - a ``START`` would be taken now (see below)
   * - 16:8
     - ``FAIL``
     - bit 8 + *m*: some read of macro *m* failed in the latest test; cleared by
       ``START`` and by a core reset. Set while the test runs, as failures are found.

``MBIST_FAIL`` fields (all others read 0):

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Name
     - Meaning
   * - 9:0
     - ``ROW``
     - row of the failing read (0 to 511 for a bunch macro, 0 to 1,023 for a history
       macro)
   * - 14:12
     - ``ELEMENT``
     - March element of the failing read: 1 ⇑(r0,w1), 2 ⇑(r1,w0), 3 ⇓(r0,w1),
       4 ⇓(r1,w0), 5 ⇑(r0), 6 ⇑(r0 on port 1, w1), 7 ⇓(r1 on port 1, w0)
   * - 15
     - ``BACKGROUND``
     - 0 solid data, 1 checkerboard (elements 6 and 7 report 1)
   * - 19:16
     - ``MACRO``
     - number of the failing macro, as in ``MASK``
   * - 31
     - ``VALID``
     - a failure is recorded; all other fields are 0 when it is 0

``MBIST_FAIL`` holds the first failure of the test: the failing read that came
earliest, and among reads of one step, the lowest macro number. Later failures set
only their macro's ``FAIL`` bit. ``START`` and a core reset clear it.

Sequence and time
^^^^^^^^^^^^^^^^^

The test runs March C- (⇑w0; ⇑r0,w1; ⇑r1,w0; ⇓r0,w1; ⇓r1,w0; ⇑r0) on port 0 of every
macro in ``MASK``, first with solid data (all zeros and all ones) and then with a
checkerboard of the physical array. In the checkerboard "0" is a word of ones where
address bits 3 and 0 differ for a history macro, or bits 2 and 0 for a bunch macro,
and a word of zeros elsewhere, and "1" is its complement. Then, on
each history macro in ``MASK``, ⇑(r0 on port 1, w1 on port 0) and ⇓(r1 on port 1, w0
on port 0) run with the checkerboard. Last, 0 is written to every row of every macro
in ``MASK``. Each row of each element takes two core cycles. With a history macro in
``MASK`` the test takes 30,728 core cycles (13,320 with bunch macros alone) from the
core edge that takes the ``START`` write, an edge within the ``START`` transfer;
30,728 cycles are 0.383 ms at 80.16 MHz. ``BUSY`` is 1 in every read that begins after
the ``START`` transfer has completed, until the test ends.

When the test completes, every row of every macro in ``MASK`` is 0: ``HISTORY`` of a
tested history macro reads 0 in its bits, and ``BUNCH_COUNT`` of a bunch in a tested
bunch macro reads 0, as after a ``CLEAR_BUNCH``. Macros outside ``MASK`` keep their
contents. ``RING_POINTER``, ``STATUS.RING_SWEPT``, ``STATUS.RULES_IDLE`` and every
rule count are as before the test.

Rules
^^^^^

A ``START`` is taken only while ``READY`` is 1, which needs all of:

* ``CTRL.RUN`` = 0 and ``STATUS.RUNNING`` = 0;
* ``STATUS.EMULATORS_EMPTY`` = 1 and ``STATUS.SWEEP_BUSY`` = 0;
* ``STATUS.RULES_IDLE`` = 1, or ``STATUS.RING_SWEPT`` = 0;
* no test runs.

A pause therefore has to take effect at bunch 0, the emulators drain and the ring
write its 1,024 records without an accept before a test can start. After a core reset,
until the ring has been swept, ``READY`` is 1 and a test can start at once. The test
then holds the sweep, which goes on where it stopped when the test ends.

A transfer ends with ``PSLVERR`` high, ``PRDATA`` 0 and no effect, in addition to the
cases of APB access, when it is:

* a write to ``MBIST_CTRL`` with ``START`` = 1 while ``READY`` is 0;
* a write to ``MBIST_CTRL`` with ``START`` = 1 and ``MASK`` = 0 (a field value out of
  range);
* while a test runs: a ``CTRL`` write with ``RUN`` = 1 (its ``PREVENT_HIGH`` is not
  stored either), a ``COMMAND`` write with ``CLEAR_BUNCH`` = 1 (with any other bits),
  and every read of ``HISTORY`` or ``BUNCH_COUNT``;
* a write to ``MBIST_STATUS`` or ``MBIST_FAIL`` (read-only).

While a test runs every other register behaves as usual. A ``CTRL`` write of ``RUN``
= 0 stores ``PREVENT_HIGH``. The history ring records nothing and the per-bunch
counters make no access while a test runs. A sweep of the ring after a core reset
that the test held, or that a lock during the test would have started, goes on when
the test ends.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - ``START`` against a ``CTRL`` write of ``RUN`` = 1
     - APB serves one transfer at a time: whichever completes first is taken, and the
       other is refused with ``PSLVERR`` (``START`` when ``RUN`` is already 1;
       ``RUN`` = 1 when the test is already running)
   * - ``MBIST_STATUS`` or ``MBIST_FAIL`` read while a test runs
     - the value at some core cycle during the transfer
   * - test against the ring's records, the leaving reads, the bunch counters'
       reads and write-backs, and the ``CLEAR_BUNCH`` sweep
     - cannot meet: none of them runs while ``READY`` is 1, and the test holds them
       until it ends

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect on the self-test
   * - ``core_rst_n`` alone
     - The test stops at once, ``MBIST_STATUS`` reads 0x00000008 (only ``READY``), and
       ``MBIST_FAIL`` reads 0. The macros hold what the test had written: the ring
       is written again after the lock and counts as swept from the second crossing
       after its 1,024th record, and the bunch counts are undefined until ``CLEAR_BUNCH``. A
       ``START`` may be written as soon as the core takes transfers again (see
       Resets).
   * - ``apb_presetn`` alone
     - The test runs on, and its status and result read as without the reset once
       the bridge leaves reset. A ``START`` write in progress takes effect in full or
       not at all.

A test program runs the self-test as follows: write ``CTRL`` = 0 (or 2 to keep
``PREVENT_HIGH``) and wait for ``MBIST_STATUS.READY`` (at most one orbit for the
pause, the emulators' drain and 1,024 crossings for the ring), write ``MBIST_CTRL`` =
0x800001FF, then read ``MBIST_STATUS`` until ``DONE`` is 1, at least 0.383 ms later.
``PASS`` = 1 is a pass. Otherwise ``FAIL`` names every failing macro and
``MBIST_FAIL`` the first failing read. Then write ``COMMAND.CLEAR_DEAD`` if the dead
counters should restart, and ``CTRL`` = 1 (or 3) to run again: the ring and the bunch
counts are clear.

Revisions
---------

Software tells the revisions apart by ``ID``:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - ``ID``
     - Revision
     - Differences from this document
   * - 0x50445401
     - releases 1.0, 1.1 and 1.2: frozen block and change order
     - no ``PREVENT_HIGH`` (bit 1 of a ``CTRL`` write is ignored and reads 0), and
       no self-test (0x0024 to 0x002C are not in the register map and end with
       ``PSLVERR``)
   * - 0x50445402
     - release 1.2: metal revision of the change order
     - no self-test, as above; ``PREVENT_HIGH`` as here
   * - 0x50445403
     - release 1.3: frozen block and change order
     - none
