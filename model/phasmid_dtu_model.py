# Phasmid-DTU reference model

from dataclasses import dataclass

ITEMS = 512
BEAT_BITS = 256
BEAT_MASK = (1 << BEAT_BITS) - 1
BUSY_LINES = 48
BUSY_MASK_ALL = (1 << BUSY_LINES) - 1
RULES = 4
CAUSES = 7
BUNCHES = 3564
RING_RECORDS = 1024
EMULATOR_SLOTS = 48
HOLDOFF_RESET = 262080

# Block identifier of each revision. The frozen block and its change order share
# one, the metal revision adds CTRL.PREVENT_HIGH, and the base of release 1.3 has
# PREVENT_HIGH and the memory self-test.
BLOCK_IDS = {
    "frozen": 0x50445401,
    "metal": 0x50445402,
    "base": 0x50445403,
}
REVISION_DEFAULT = "base"

# CTRL bits
CTRL_RUN = 1 << 0
CTRL_PREVENT_HIGH = 1 << 1

# Cause numbers as in CAUSE_DEAD and the history record
CAUSE_BUSY = 0
CAUSE_FULL = 1
CAUSE_PREVENTIVE = 2
CAUSE_RULE0 = 3

# Register addresses
ADDRESS_ID = 0x0000
ADDRESS_CTRL = 0x0004
ADDRESS_STATUS = 0x0008
ADDRESS_HOLDOFF = 0x000C
ADDRESS_COMMAND = 0x0010
ADDRESS_INFO = 0x0014
ADDRESS_BUNCH_NOW = 0x0018
ADDRESS_EVENT_NOW = 0x001C
ADDRESS_RING_POINTER = 0x0020
ADDRESS_MBIST_CTRL = 0x0024
ADDRESS_MBIST_STATUS = 0x0028
ADDRESS_MBIST_FAIL = 0x002C
ADDRESS_RULE_CFG = 0x0040
ADDRESS_RULE_COUNT = 0x0050
ADDRESS_BUSY_MASK_LO = 0x0060
ADDRESS_BUSY_MASK_HI = 0x0064
ADDRESS_BUSY_STATE_LO = 0x0068
ADDRESS_BUSY_STATE_HI = 0x006C
ADDRESS_CAUSE_DEAD = 0x0080
ADDRESS_BUSY_DEAD = 0x0100
ADDRESS_EMULATOR = 0x0400
ADDRESS_ITEM_MASK = 0x0800
ADDRESS_ITEM_PRIORITY = 0x0840
ADDRESS_HISTORY = 0x1000
ADDRESS_BUNCH_COUNT = 0x4000

# STATUS bits
STATUS_RUNNING = 1 << 0
STATUS_LOCKED = 1 << 1
STATUS_HOLDOFF = 1 << 2
STATUS_RING_SWEPT = 1 << 3
STATUS_RULES_IDLE = 1 << 4
STATUS_EMULATORS_EMPTY = 1 << 5
STATUS_SWEEP_BUSY = 1 << 6
STATUS_PHASE_ERROR = 1 << 7

# COMMAND bits
COMMAND_CLEAR_DEAD = 1 << 0
COMMAND_CLEAR_BUNCH = 1 << 1
COMMAND_CLEAR_HIGH_WATER = 1 << 2
COMMAND_CLEAR_PHASE_ERROR = 1 << 3

# MBIST_CTRL fields
MBIST_START = 1 << 31
MBIST_MASK_ALL = 0x1FF

# MBIST_STATUS bits
MBIST_BUSY = 1 << 0
MBIST_DONE = 1 << 1
MBIST_PASS = 1 << 2
MBIST_READY = 1 << 3
MBIST_FAIL_SHIFT = 8

# MBIST_FAIL fields
MBIST_FAIL_ELEMENT_SHIFT = 12
MBIST_FAIL_BACKGROUND_SHIFT = 15
MBIST_FAIL_MACRO_SHIFT = 16
MBIST_FAIL_VALID = 1 << 31

# Macros as numbered in MBIST_CTRL.MASK: bunch b is row b div 7 of macro b mod 7,
# macro 7 holds record bits 7:0 and macro 8 record bits 15:8
BUNCH_MACROS = 7
HISTORY_MACROS = (7, 8)
MACROS = 9
BUNCH_MACRO_ROWS = 512
BUNCH_MACRO_BITS = 32
HISTORY_MACRO_BITS = 8

# Words side by side on one word line, from the kit's netlists: 8x1024 and 32x512
HISTORY_WORDS_PER_LINE = 8
BUNCH_WORDS_PER_LINE = 4

# March C- elements as (code, direction, read polarity, write polarity)
MARCH_ELEMENTS = (
    (0, 1, None, 0),
    (1, 1, 0, 1),
    (2, 1, 1, 0),
    (3, -1, 0, 1),
    (4, -1, 1, 0),
    (5, 1, 0, None),
)

# Port 1 elements of the history macros, checkerboard only
PORT1_ELEMENTS = (
    (6, 1, 0, 1),
    (7, -1, 1, 0),
)
BACKGROUND_SOLID = 0
BACKGROUND_CHECKERBOARD = 1

# Test length in steps of two core cycles, so one step per crossing. The broadcast
# and compare pipeline adds under 16 cycles, taken here as 4 crossings.
MBIST_STEPS_HISTORY = 15360
MBIST_STEPS_BUNCH = 6656
MBIST_LATENCY = 4

COUNTER_MASK = 0xFFFFFFFF
BUNCH_COUNT_MASK = 0xFFFF
EVENT_LOW_MASK = 0xFFFFFF


@dataclass
class Crossing:
    accept: int = 0
    bunch: int = 0
    event: int = 0
    after_veto0: int = 0
    after_veto1: int = 0
    decided: bool = False
    causes: int = 0
    veto_hp: int = 0
    veto_lp: int = 0
    hp_seen: int = 0
    lp_seen: int = 0
    present_high: int = 0
    present_low: int = 0
    record: int | None = None


class Emulator:

    def __init__(self):
        self.reset()

    def reset(self):
        self.depth = 1
        self.threshold = 0
        self.enabled = False
        self.readout = 1
        self.occupancy = 0
        self.countdown = 0
        self.high_water = 0
        self.dead = 0

    @property
    def full(self):
        return int(self.enabled and self.occupancy >= self.depth)

    @property
    def threshold_flag(self):
        return int(self.enabled and self.threshold > 0 and self.occupancy >= self.threshold)

    def step(self, accept):
        if not self.enabled:
            self.occupancy = 0
            self.countdown = 0
            return

        done = int(self.occupancy > 0 and self.countdown == 1)
        occupancy = self.occupancy + accept - done
        if occupancy == 0:
            countdown = 0
        elif self.occupancy == 0 or done:
            countdown = self.readout
        else:
            countdown = self.countdown - 1

        self.occupancy = occupancy
        self.countdown = countdown
        self.high_water = max(self.high_water, occupancy)

    def config_word(self):
        return self.depth | (self.threshold << 8) | (int(self.enabled) << 31)

    def state_word(self):
        return (self.occupancy
                | (self.high_water << 8)
                | (self.countdown << 16)
                | (self.threshold_flag << 30)
                | (self.full << 31))


class Rule:

    def __init__(self):
        self.reset()

    def reset(self):
        self.limit = 0
        self.window = 1
        self.enabled = False
        self.count = 0

    def config_word(self):
        return self.limit | (self.window << 16) | (int(self.enabled) << 31)

    @property
    def veto(self):
        return int(self.enabled and self.count >= self.limit)


@dataclass(frozen=True)
class MemoryFault:
    """One fault of a macro, seen only by the self-test's accesses.

    stuck: cell (row, bit) holds value.
    transition: cell (row, bit) cannot change to value.
    coupling: a change of cell (other_row, other_bit) to value inverts cell (row, bit).
    decoder: port 0 address row reaches row other_row instead of its own.
    decoder_extra: a port 0 write to address row also writes row other_row.
    short: the port 0 word lines of rows row and other_row are shorted, so an
        access to either selects the word at the same place on both lines. A write
        reaches both, and a read gives the AND of the two.
    port1: port 1 reads bit of row as value.
    port1_output: port 1 reads bit of every row as value.
    port1_decoder: port 1 address row reads row other_row instead of its own.
    """
    kind: str
    macro: int
    row: int
    bit: int = 0
    value: int = 0
    other_row: int = 0
    other_bit: int = 0


FAULT_KINDS = ("stuck", "transition", "coupling", "decoder", "decoder_extra", "short",
               "port1", "port1_output", "port1_decoder")


def words_per_line(bits):
    return HISTORY_WORDS_PER_LINE if bits == HISTORY_MACRO_BITS else BUNCH_WORDS_PER_LINE


def background_word(bits, background, polarity, row):
    # Lay the checkerboard on the array: address bit 3 (8x1024) or bit 2 (32x512)
    # is the word line's parity and bit 0 the column's.
    ones = (1 << bits) - 1
    word = 0
    if background == BACKGROUND_CHECKERBOARD:
        line_parity = row // words_per_line(bits) & 1
        if line_parity != row & 1:
            word = ones
    return word ^ ones if polarity else word


def march_steps(rows, history):
    # Yield (element, background, row, read polarity, write polarity, read port) of each step
    for background in (BACKGROUND_SOLID, BACKGROUND_CHECKERBOARD):
        for element, direction, read, write in MARCH_ELEMENTS:
            order = range(rows) if direction > 0 else range(rows - 1, -1, -1)
            for row in order:
                yield element, background, row, read, write, 0
    if history:
        for element, direction, read, write in PORT1_ELEMENTS:
            order = range(rows) if direction > 0 else range(rows - 1, -1, -1)
            for row in order:
                yield element, BACKGROUND_CHECKERBOARD, row, read, write, 1

    # the final write has no element code, since it never reads
    for row in range(rows):
        yield None, BACKGROUND_SOLID, row, None, 0, 0


class MacroUnderTest:

    def __init__(self, number, words, faults):
        self.number = number
        self.bits = HISTORY_MACRO_BITS if number in HISTORY_MACROS else BUNCH_MACRO_BITS
        self.rows = len(words)
        self.words = list(words)
        self.faults = [fault for fault in faults if fault.macro == number]
        self.decoder = {fault.row: fault.other_row for fault in self.faults if fault.kind == "decoder"}
        self.port1_decoder = {fault.row: fault.other_row for fault in self.faults
                              if fault.kind == "port1_decoder"}
        for row in range(self.rows):
            self._settle(row)

    def _settle(self, row):
        for fault in self.faults:
            if fault.kind == "stuck" and fault.row == row:
                self.words[row] = (self.words[row] & ~(1 << fault.bit)) | (fault.value << fault.bit)

    def _selected_rows(self, address):
        # Find the rows that port 0 address selects
        row = self.decoder.get(address, address)
        rows = [row]
        per_line = words_per_line(self.bits)
        for fault in self.faults:
            if fault.kind != "short":
                continue
            lines = (fault.row // per_line, fault.other_row // per_line)
            if row // per_line in lines:
                other_line = lines[1] if row // per_line == lines[0] else lines[0]
                rows.append(other_line * per_line + row % per_line)
        return rows

    def read(self, address, port=0):
        if port == 1:
            row = self.port1_decoder.get(address, address)
            word = self.words[row]
            for fault in self.faults:
                if (fault.kind == "port1" and fault.row == row) or fault.kind == "port1_output":
                    word = (word & ~(1 << fault.bit)) | (fault.value << fault.bit)
            return word
        word = (1 << self.bits) - 1
        for row in self._selected_rows(address):
            word &= self.words[row]
        return word

    def write(self, address, data):
        rows = self._selected_rows(address)
        rows += [fault.other_row for fault in self.faults
                 if fault.kind == "decoder_extra" and fault.row == address]
        for row in rows:
            self._write_row(row, data)

    def _write_row(self, row, data):
        old = self.words[row]
        new = data
        for fault in self.faults:
            if fault.kind == "transition" and fault.row == row:
                if old >> fault.bit & 1 != fault.value and new >> fault.bit & 1 == fault.value:
                    new ^= 1 << fault.bit
        self.words[row] = new
        self._settle(row)

        # couple each aggressor bit that changes to the fault's value into its victim
        changed = old ^ self.words[row]
        for fault in self.faults:
            if (fault.kind == "coupling" and fault.other_row == row
                    and changed >> fault.other_bit & 1
                    and self.words[row] >> fault.other_bit & 1 == fault.value):
                self.words[fault.row] ^= 1 << fault.bit
                self._settle(fault.row)


class PhasmidDtuModel:

    def __init__(self, emulators=40, revision=REVISION_DEFAULT, mbist_latency=MBIST_LATENCY,
                 memory_faults=()):
        if not 1 <= emulators <= EMULATOR_SLOTS:
            raise ValueError(f"EMULATORS must be 1 to {EMULATOR_SLOTS}, not {emulators}")
        if revision not in BLOCK_IDS:
            raise ValueError(f"revision must be one of {', '.join(BLOCK_IDS)}, not {revision}")
        for fault in memory_faults:
            if fault.kind not in FAULT_KINDS or not 0 <= fault.macro < MACROS:
                raise ValueError(f"unknown memory fault {fault}")
        self.revision = revision
        self.prevent_high_built = revision != "frozen"
        self.self_test_built = revision == "base"
        self.mbist_latency = mbist_latency
        self.memory_faults = tuple(memory_faults)
        self.emulator_count = emulators
        self.emulators = [Emulator() for _ in range(emulators)]
        self.rules = [Rule() for _ in range(RULES)]

        # memories keep their contents through a core reset
        self.history = [0] * RING_RECORDS
        self.bunch_live = [0] * BUNCHES
        self.bunch_accepts = [0] * BUNCHES

        self.in_reset = False
        self.mbist_macros = []
        self._reset_core()

    # Core reset

    def _reset_core(self):
        self.locked = False
        self.phase_error = False
        self.ctrl_run = 0
        self.prevent_high = 0
        self.holdoff = HOLDOFF_RESET
        self.busy_mask = 0
        self.busy_state = 0
        self.item_mask_words = [0xFFFFFFFF] * 16
        self.item_priority_words = [0] * 16
        self._update_item_config()
        for emulator in self.emulators:
            emulator.reset()
        for rule in self.rules:
            rule.reset()

        self.running = False
        self.condition_history = [False, False]
        self.bunch = 0
        self.ecr_count = 0
        self.event_low = 0
        self.event_latest = 0
        self.previous_accept = 0

        self.cause_dead = [0] * CAUSES
        self.busy_dead = [0] * BUSY_LINES

        # Decision: rule counts restart at 0, so only records written since
        # the reset may leave a window. Older accept bits are dropped here.
        self.ring_pointer = 0
        self.ring_accepts = [0] * RING_RECORDS
        self.records_since_reset = 0
        self.accept_free_records = 0

        # A core reset stops the self-test, and the macros keep what it wrote.
        self._mbist_unload()
        self.mbist_busy = False
        self.mbist_done = False
        self.mbist_fail_macros = 0
        self.mbist_first_fail = None
        self.mbist_steps = None
        self.mbist_remaining = 0

    # Assert or release core_rst_n, which holds the block in its reset state
    def core_reset(self, asserted=True):
        self.in_reset = asserted
        if asserted:
            self._reset_core()

    def pulse_core_reset(self):
        self.core_reset(True)
        self.core_reset(False)

    # Pulse apb_presetn alone. Transfers are whole in the model, so the bridge
    # holds nothing to lose and the core, self-test included, carries on.
    def apb_reset(self):
        pass

    # Flag a break in the item_first pattern without relocking
    def phase_slip(self):
        if self.locked:
            self.phase_error = True

    # Derived state

    @property
    def ring_swept(self):
        return self.records_since_reset >= RING_RECORDS

    @property
    def ring_stopped(self):
        # Decision: the sweep after a core reset counts as the ring running,
        # so RULES_IDLE stays 0 (and RULE_CFG is refused) until it ends,
        # also before the block locks.
        return not self.running and self.accept_free_records >= RING_RECORDS

    @property
    def rules_idle(self):
        return self.ring_stopped and all(rule.count == 0 for rule in self.rules)

    @property
    def mbist_ready(self):
        return (not self.ctrl_run
                and not self.running
                and all(emulator.occupancy == 0 for emulator in self.emulators)
                and (self.rules_idle or not self.ring_swept)
                and not self.mbist_busy)

    def mbist_status(self):
        word = self.mbist_fail_macros << MBIST_FAIL_SHIFT
        if self.mbist_busy:
            word |= MBIST_BUSY
        if self.mbist_done:
            word |= MBIST_DONE
            if not self.mbist_fail_macros:
                word |= MBIST_PASS
        if self.mbist_ready:
            word |= MBIST_READY
        return word

    def mbist_fail(self):
        if self.mbist_first_fail is None:
            return 0
        row, element, background, macro = self.mbist_first_fail
        return (row
                | (element << MBIST_FAIL_ELEMENT_SHIFT)
                | (background << MBIST_FAIL_BACKGROUND_SHIFT)
                | (macro << MBIST_FAIL_MACRO_SHIFT)
                | MBIST_FAIL_VALID)

    def _run_conditions(self):
        return bool(self.ctrl_run and self.holdoff == 0 and self.ring_swept and self.locked)

    def status(self):
        word = 0
        if self.running:
            word |= STATUS_RUNNING
        if self.locked:
            word |= STATUS_LOCKED
        if self.holdoff:
            word |= STATUS_HOLDOFF
        if self.ring_swept:
            word |= STATUS_RING_SWEPT
        if self.rules_idle:
            word |= STATUS_RULES_IDLE
        if all(emulator.occupancy == 0 for emulator in self.emulators):
            word |= STATUS_EMULATORS_EMPTY
        if self.phase_error:
            word |= STATUS_PHASE_ERROR
        return word

    def _update_item_config(self):
        mask = 0
        priority = 0
        for word in range(16):
            mask |= self.item_mask_words[word] << (32 * word)
            priority |= self.item_priority_words[word] << (32 * word)
        self.item_mask = mask
        self.item_priority = priority

    # Crossing step

    def step(self, beat0=0, beat1=0, busy=0, strobe_orbit=0, strobe_ecr=0):
        if self.in_reset:
            return Crossing()

        # one self-test step per crossing
        testing = self.mbist_busy
        if testing:
            self._mbist_step()

        # lock on the first crossing
        first_crossing = not self.locked
        self.locked = True

        # bunch ID
        if strobe_orbit or first_crossing:
            self.bunch = 0
        else:
            self.bunch = (self.bunch + 1) % BUNCHES
        bunch = self.bunch

        # sample busy lines
        busy &= BUSY_MASK_ALL
        self.busy_state = busy

        # Run control at bunch 0. Decision: the conditions of a crossing are
        # those left by the crossing before (hold-off count, sweep) and by
        # writes since. Starting needs them in this crossing and the two
        # before it, and a running block stops only when they fail here.
        condition = self._run_conditions()
        if bunch == 0:
            if self.running:
                self.running = condition
            else:
                self.running = condition and all(self.condition_history)
        decided = self.running

        # event counter reset before the decision
        if strobe_ecr:
            self.ecr_count = (self.ecr_count + 1) & 0xFF
            self.event_low = 0

        # emulators take the previous accept
        full = 0
        preventive = 0
        for emulator in self.emulators:
            emulator.step(self.previous_accept)
            full |= emulator.full
            preventive |= emulator.threshold_flag

        # causes
        busy_cause = int((busy & ~self.busy_mask) != 0)
        causes = busy_cause << CAUSE_BUSY
        causes |= full << CAUSE_FULL
        causes |= preventive << CAUSE_PREVENTIVE
        for index, rule in enumerate(self.rules):
            causes |= rule.veto << (CAUSE_RULE0 + index)
        veto_hp = busy_cause | full | (self.prevent_high & preventive)
        veto_lp = int(causes != 0)

        # item gate
        items = (beat0 & BEAT_MASK) | ((beat1 & BEAT_MASK) << BEAT_BITS)
        present = items & ~self.item_mask
        high = present & self.item_priority
        low = present & ~self.item_priority
        survivors = 0
        if decided:
            if not veto_hp:
                survivors |= high
            if not veto_lp:
                survivors |= low
        accept = int(survivors != 0)

        # Decision: accept_event keeps the number of the latest accept, so an
        # ECR alone does not change it until the next accept.
        if accept:
            self.event_latest = (self.ecr_count << 24) | self.event_low
            self.event_low = (self.event_low + 1) & EVENT_LOW_MASK

        # counters of running crossings
        if decided:
            self._count_crossing(bunch, busy, causes, veto_lp, accept)

        # history ring
        record = None
        if not testing and (decided or self.accept_free_records < RING_RECORDS):
            record = (accept
                      | (causes << 1)
                      | (accept << 8)
                      | (int(high != 0) << 9)
                      | (int(low != 0) << 10)
                      | (int(bunch == 0) << 11)
                      | (int(not decided) << 12))
            self._write_record(record, accept)

        # hold-off counts locked crossings
        if self.holdoff:
            self.holdoff -= 1

        self.previous_accept = accept
        self.condition_history = [self.condition_history[1], condition]

        return Crossing(
            accept=accept,
            bunch=bunch,
            event=self.event_latest,
            after_veto0=survivors & BEAT_MASK,
            after_veto1=survivors >> BEAT_BITS,
            decided=decided,
            causes=causes,
            veto_hp=veto_hp,
            veto_lp=veto_lp,
            hp_seen=int(high != 0),
            lp_seen=int(low != 0),
            present_high=high,
            present_low=low,
            record=record,
        )

    def _count_crossing(self, bunch, busy, causes, veto_lp, accept):
        for cause in range(CAUSES):
            if causes >> cause & 1:
                self.cause_dead[cause] = (self.cause_dead[cause] + 1) & COUNTER_MASK
        line = 0
        while busy:
            if busy & 1:
                self.busy_dead[line] = (self.busy_dead[line] + 1) & COUNTER_MASK
            busy >>= 1
            line += 1
        for emulator in self.emulators:
            if emulator.full:
                emulator.dead = (emulator.dead + 1) & COUNTER_MASK
        if not veto_lp:
            self.bunch_live[bunch] = (self.bunch_live[bunch] + 1) & BUNCH_COUNT_MASK
        if accept:
            self.bunch_accepts[bunch] = (self.bunch_accepts[bunch] + 1) & BUNCH_COUNT_MASK

    def _write_record(self, record, accept):
        index = self.ring_pointer
        self.history[index] = record
        self.ring_accepts[index] = accept

        # slide each window: the record W-1 places back leaves
        for rule in self.rules:
            leaving = self.ring_accepts[(index - rule.window + 1) % RING_RECORDS]
            rule.count += accept - leaving

        self.ring_pointer = (index + 1) % RING_RECORDS
        self.records_since_reset = min(self.records_since_reset + 1, RING_RECORDS)
        if accept:
            self.accept_free_records = 0
        else:
            self.accept_free_records = min(self.accept_free_records + 1, RING_RECORDS)

    # Memory self-test

    def _mbist_start(self, mask):
        history = any(mask >> macro & 1 for macro in HISTORY_MACROS)
        rows = RING_RECORDS if history else BUNCH_MACRO_ROWS
        self.mbist_macros = [MacroUnderTest(macro, self._macro_words(macro), self.memory_faults)
                             for macro in range(MACROS) if mask >> macro & 1]
        self.mbist_steps = march_steps(rows, history)
        steps = MBIST_STEPS_HISTORY if history else MBIST_STEPS_BUNCH
        self.mbist_remaining = steps + self.mbist_latency
        self.mbist_busy = True
        self.mbist_done = False
        self.mbist_fail_macros = 0
        self.mbist_first_fail = None

    def _macro_words(self, macro):
        if macro in HISTORY_MACROS:
            shift = 8 * HISTORY_MACROS.index(macro)
            return [record >> shift & 0xFF for record in self.history]

        # rows beyond the last bunch hold nothing that the function reads
        words = [0] * BUNCH_MACRO_ROWS
        for bunch in range(macro, BUNCHES, BUNCH_MACROS):
            words[bunch // BUNCH_MACROS] = self.bunch_live[bunch] | (self.bunch_accepts[bunch] << 16)
        return words

    def _mbist_unload(self):
        for macro in self.mbist_macros:
            if macro.number in HISTORY_MACROS:
                shift = 8 * HISTORY_MACROS.index(macro.number)
                for index, word in enumerate(macro.words):
                    self.history[index] = (self.history[index] & ~(0xFF << shift)) | (word << shift)
            else:
                for bunch in range(macro.number, BUNCHES, BUNCH_MACROS):
                    word = macro.words[bunch // BUNCH_MACROS]
                    self.bunch_live[bunch] = word & BUNCH_COUNT_MASK
                    self.bunch_accepts[bunch] = word >> 16
        self.mbist_macros = []

    def _mbist_step(self):
        step = next(self.mbist_steps, None)
        if step is not None:
            element, background, row, read, write, port = step
            for macro in self.mbist_macros:
                if row >= macro.rows or (port == 1 and macro.number not in HISTORY_MACROS):
                    continue
                if read is not None:
                    expected = background_word(macro.bits, background, read, row)
                    if macro.read(row, port) != expected:
                        self._mbist_failure(macro.number, row, element, background)
                if write is not None:
                    macro.write(row, background_word(macro.bits, background, write, row))

        # Decision: a failing read shows at the end of its step, and only DONE
        # waits for the pipeline latency.
        self.mbist_remaining -= 1
        if self.mbist_remaining == 0:
            self._mbist_unload()
            self.mbist_busy = False
            self.mbist_done = True
            self.mbist_steps = None

    def _mbist_failure(self, macro, row, element, background):
        self.mbist_fail_macros |= 1 << macro
        if self.mbist_first_fail is None:
            self.mbist_first_fail = (row, element, background, macro)

    # APB access

    def _emulator_index(self, address):
        offset = address - ADDRESS_EMULATOR
        index = offset >> 4
        if index >= self.emulator_count:
            return None
        return index, offset & 0xF

    def apb_read(self, address):
        data = None if self.in_reset or address & 3 else self._read(address)
        if data is None:
            return 0, 1
        return data, 0

    def _read(self, address):
        if address == ADDRESS_ID:
            return BLOCK_IDS[self.revision]
        if address == ADDRESS_CTRL:
            return self.ctrl_run | (self.prevent_high << 1)
        if address == ADDRESS_STATUS:
            return self.status()
        if address == ADDRESS_HOLDOFF:
            return self.holdoff
        if address == ADDRESS_COMMAND:
            return 0
        if address == ADDRESS_INFO:
            return self.emulator_count | (RULES << 8) | (BUSY_LINES << 16)
        if address == ADDRESS_BUNCH_NOW:
            return self.bunch
        if address == ADDRESS_EVENT_NOW:
            return self.event_latest
        if address == ADDRESS_RING_POINTER:
            return self.ring_pointer
        if self.self_test_built and address == ADDRESS_MBIST_CTRL:
            return 0
        if self.self_test_built and address == ADDRESS_MBIST_STATUS:
            return self.mbist_status()
        if self.self_test_built and address == ADDRESS_MBIST_FAIL:
            return self.mbist_fail()
        if ADDRESS_RULE_CFG <= address < ADDRESS_RULE_CFG + 4 * RULES:
            return self.rules[(address - ADDRESS_RULE_CFG) >> 2].config_word()
        if ADDRESS_RULE_COUNT <= address < ADDRESS_RULE_COUNT + 4 * RULES:
            return self.rules[(address - ADDRESS_RULE_COUNT) >> 2].count & 0x7FF
        if address == ADDRESS_BUSY_MASK_LO:
            return self.busy_mask & 0xFFFFFFFF
        if address == ADDRESS_BUSY_MASK_HI:
            return self.busy_mask >> 32
        if address == ADDRESS_BUSY_STATE_LO:
            return self.busy_state & 0xFFFFFFFF
        if address == ADDRESS_BUSY_STATE_HI:
            return self.busy_state >> 32
        if ADDRESS_CAUSE_DEAD <= address < ADDRESS_CAUSE_DEAD + 4 * CAUSES:
            return self.cause_dead[(address - ADDRESS_CAUSE_DEAD) >> 2]
        if ADDRESS_BUSY_DEAD <= address < ADDRESS_BUSY_DEAD + 4 * BUSY_LINES:
            return self.busy_dead[(address - ADDRESS_BUSY_DEAD) >> 2]
        if ADDRESS_EMULATOR <= address < ADDRESS_EMULATOR + 16 * EMULATOR_SLOTS:
            found = self._emulator_index(address)
            if found is None:
                return None
            index, register = found
            emulator = self.emulators[index]
            return (emulator.config_word(), emulator.readout,
                    emulator.state_word(), emulator.dead)[register >> 2]
        if ADDRESS_ITEM_MASK <= address < ADDRESS_ITEM_MASK + 64:
            return self.item_mask_words[(address - ADDRESS_ITEM_MASK) >> 2]
        if ADDRESS_ITEM_PRIORITY <= address < ADDRESS_ITEM_PRIORITY + 64:
            return self.item_priority_words[(address - ADDRESS_ITEM_PRIORITY) >> 2]
        if ADDRESS_HISTORY <= address < ADDRESS_HISTORY + 4 * RING_RECORDS:
            if self.mbist_busy:
                return None
            return self.history[(address - ADDRESS_HISTORY) >> 2]
        if ADDRESS_BUNCH_COUNT <= address < ADDRESS_BUNCH_COUNT + 4 * BUNCHES:
            if self.mbist_busy:
                return None
            bunch = (address - ADDRESS_BUNCH_COUNT) >> 2
            return self.bunch_live[bunch] | (self.bunch_accepts[bunch] << 16)
        return None

    def apb_write(self, address, data, strobe=0xF):
        if self.in_reset or address & 3 or strobe != 0xF:
            return 1
        data &= 0xFFFFFFFF
        return 0 if self._write(address, data) else 1

    def _write(self, address, data):
        # Decision: bits outside every field are ignored and read back 0. Only
        # fields narrower in range than in bits (D, T, R, W) refuse a value.
        if address == ADDRESS_CTRL:
            if self.mbist_busy and data & CTRL_RUN:
                return False
            self.ctrl_run = data & CTRL_RUN
            if self.prevent_high_built:
                self.prevent_high = (data & CTRL_PREVENT_HIGH) >> 1
            return True
        if address == ADDRESS_HOLDOFF:
            self.holdoff = data & 0x3FFFF
            return True
        if address == ADDRESS_COMMAND:
            if self.mbist_busy and data & COMMAND_CLEAR_BUNCH:
                return False
            self._command(data)
            return True
        if self.self_test_built and address == ADDRESS_MBIST_CTRL:
            if not data & MBIST_START:
                return True
            mask = data & MBIST_MASK_ALL
            if mask == 0 or not self.mbist_ready:
                return False
            self._mbist_start(mask)
            return True
        if ADDRESS_RULE_CFG <= address < ADDRESS_RULE_CFG + 4 * RULES:
            return self._write_rule(self.rules[(address - ADDRESS_RULE_CFG) >> 2], data)
        if address == ADDRESS_BUSY_MASK_LO:
            self.busy_mask = (self.busy_mask & ~0xFFFFFFFF) | data
            return True
        if address == ADDRESS_BUSY_MASK_HI:
            self.busy_mask = (self.busy_mask & 0xFFFFFFFF) | ((data & 0xFFFF) << 32)
            return True
        if ADDRESS_EMULATOR <= address < ADDRESS_EMULATOR + 16 * EMULATOR_SLOTS:
            found = self._emulator_index(address)
            if found is None:
                return False
            index, register = found
            return self._write_emulator(self.emulators[index], register, data)
        if ADDRESS_ITEM_MASK <= address < ADDRESS_ITEM_MASK + 64:
            self.item_mask_words[(address - ADDRESS_ITEM_MASK) >> 2] = data
            self._update_item_config()
            return True
        if ADDRESS_ITEM_PRIORITY <= address < ADDRESS_ITEM_PRIORITY + 64:
            self.item_priority_words[(address - ADDRESS_ITEM_PRIORITY) >> 2] = data
            self._update_item_config()
            return True

        # read-only registers and holes
        return False

    def _write_rule(self, rule, data):
        if not self.rules_idle:
            return False
        window = (data >> 16) & 0x7FF
        if not 1 <= window <= RING_RECORDS:
            return False
        rule.limit = data & 0x3FF
        rule.window = window
        rule.enabled = bool(data >> 31 & 1)
        return True

    def _write_emulator(self, emulator, register, data):
        if register == 0:
            depth = data & 0x7F
            threshold = (data >> 8) & 0x7F
            if not 1 <= depth <= 64 or threshold > 64:
                return False
            emulator.depth = depth
            emulator.threshold = threshold
            emulator.enabled = bool(data >> 31 & 1)

            # Decision: a disabled emulator is emptied at once, not at its next step.
            if not emulator.enabled:
                emulator.occupancy = 0
                emulator.countdown = 0
            return True
        if register == 4:
            readout = data & 0xFFF
            if readout == 0:
                return False
            emulator.readout = readout
            return True
        return False

    def _command(self, data):
        if data & COMMAND_CLEAR_DEAD:
            self.cause_dead = [0] * CAUSES
            self.busy_dead = [0] * BUSY_LINES
            for emulator in self.emulators:
                emulator.dead = 0

        # Decision: the sweep is taken as done at once, so SWEEP_BUSY reads 0.
        if data & COMMAND_CLEAR_BUNCH:
            self.bunch_live = [0] * BUNCHES
            self.bunch_accepts = [0] * BUNCHES

        # Decision: the mark restarts from the present occupancy.
        if data & COMMAND_CLEAR_HIGH_WATER:
            for emulator in self.emulators:
                emulator.high_water = emulator.occupancy

        if data & COMMAND_CLEAR_PHASE_ERROR:
            self.phase_error = False
