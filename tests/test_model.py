# Reference model tests

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from phasmid_dtu_model import (  # noqa: E402
    BEAT_MASK, BUSY_MASK_ALL, ADDRESS_BUNCH_COUNT, ADDRESS_BUNCH_NOW, ADDRESS_BUSY_DEAD, ADDRESS_BUSY_MASK_HI,
    ADDRESS_BUSY_MASK_LO, ADDRESS_BUSY_STATE_HI, ADDRESS_BUSY_STATE_LO, ADDRESS_CAUSE_DEAD,
    ADDRESS_COMMAND, ADDRESS_CTRL, ADDRESS_EMULATOR, ADDRESS_EVENT_NOW, ADDRESS_HISTORY,
    ADDRESS_HOLDOFF, ADDRESS_ID, ADDRESS_INFO, ADDRESS_ITEM_MASK, ADDRESS_ITEM_PRIORITY,
    ADDRESS_RING_POINTER, ADDRESS_RULE_CFG, ADDRESS_RULE_COUNT, ADDRESS_STATUS, BUNCHES,
    CAUSE_BUSY, CAUSE_FULL, CAUSE_PREVENTIVE, CAUSE_RULE0, COMMAND_CLEAR_BUNCH,
    COMMAND_CLEAR_DEAD, COMMAND_CLEAR_HIGH_WATER, CTRL_PREVENT_HIGH, CTRL_RUN, HOLDOFF_RESET, RING_RECORDS,
    STATUS_EMULATORS_EMPTY, STATUS_HOLDOFF, STATUS_LOCKED, STATUS_RING_SWEPT,
    STATUS_RULES_IDLE, STATUS_RUNNING, ADDRESS_MBIST_CTRL, ADDRESS_MBIST_STATUS, ADDRESS_MBIST_FAIL,
    MBIST_BUSY, MBIST_DONE, MBIST_PASS, MBIST_READY, MBIST_START, MBIST_MASK_ALL, MBIST_FAIL_VALID,
    MBIST_LATENCY, MBIST_STEPS_BUNCH, MBIST_STEPS_HISTORY, BUNCH_MACROS, MemoryFault,
    PhasmidDtuModel, march_steps, MacroUnderTest, background_word, BACKGROUND_CHECKERBOARD,
    BUNCH_MACRO_BITS, BUNCH_MACRO_ROWS, HISTORY_MACRO_BITS,
)

CASES = Path(__file__).resolve().parent / "cases"

HIGH_ITEM = 1 << 3
LOW_ITEM = 1 << 40
HIGH_ITEM_BEAT1 = 1 << 7
LOW_ITEM_BEAT1 = 1 << 200


def write(model, address, data):
    assert model.apb_write(address, data) == 0, f"write of 0x{address:04X} refused"


def read(model, address):
    data, error = model.apb_read(address)
    assert error == 0, f"read of 0x{address:04X} refused"
    return data


def rule_word(limit, window, enabled=True):
    return limit | (window << 16) | (int(enabled) << 31)


def emulator_word(depth, threshold=0, enabled=True):
    return depth | (threshold << 8) | (int(enabled) << 31)


def configure_emulator(model, index, depth, readout, threshold=0, enabled=True):
    write(model, ADDRESS_EMULATOR + 16 * index, emulator_word(depth, threshold, enabled))
    write(model, ADDRESS_EMULATOR + 16 * index + 4, readout)


def idle(model, crossings):
    for _ in range(crossings):
        model.step()


def sweep(model):
    # Let the ring sweep after reset, unmask every item and make items 0 to 31 and 256 to 263 high priority
    idle(model, RING_RECORDS)
    for word in range(16):
        write(model, ADDRESS_ITEM_MASK + 4 * word, 0)
    write(model, ADDRESS_ITEM_PRIORITY, 0xFFFFFFFF)
    write(model, ADDRESS_ITEM_PRIORITY + 32, 0x000000FF)


def start(model):
    # Start running at a strobed bunch 0; the next crossing is decided
    write(model, ADDRESS_HOLDOFF, 0)
    write(model, ADDRESS_CTRL, 1)
    idle(model, 2)
    crossing = model.step(strobe_orbit=1)
    assert crossing.decided


def running_model(rules=(), emulators=(), revision="base"):
    model = PhasmidDtuModel(revision=revision)
    sweep(model)
    for index, (limit, window) in rules:
        write(model, ADDRESS_RULE_CFG + 4 * index, rule_word(limit, window))
    for index, depth, readout, threshold in emulators:
        configure_emulator(model, index, depth, readout, threshold)
    start(model)
    return model


def accepts(model, crossings, beat0=0, beat1=0):
    return [model.step(beat0, beat1).accept for _ in range(crossings)]


def pause_at_next_orbit(model):
    write(model, ADDRESS_CTRL, 0)
    crossing = model.step(strobe_orbit=1)
    assert not crossing.decided


# Register map

def test_reset_values():
    model = PhasmidDtuModel()
    assert read(model, ADDRESS_ID) == 0x50445403
    assert read(model, ADDRESS_CTRL) == 0
    assert read(model, ADDRESS_HOLDOFF) == HOLDOFF_RESET
    assert read(model, ADDRESS_INFO) == 40 | (4 << 8) | (48 << 16)
    assert read(model, ADDRESS_STATUS) == STATUS_HOLDOFF | STATUS_EMULATORS_EMPTY
    for rule in range(4):
        assert read(model, ADDRESS_RULE_CFG + 4 * rule) == 0x00010000
    assert read(model, ADDRESS_EMULATOR) == 0x00000001
    assert read(model, ADDRESS_EMULATOR + 4) == 1
    assert read(model, ADDRESS_ITEM_MASK + 60) == 0xFFFFFFFF
    assert read(model, ADDRESS_ITEM_PRIORITY) == 0

    model.step()
    assert read(model, ADDRESS_STATUS) & STATUS_LOCKED
    assert read(model, ADDRESS_HOLDOFF) == HOLDOFF_RESET - 1


def test_apb_errors_have_no_effect():
    model = PhasmidDtuModel()
    idle(model, RING_RECORDS)

    # refused reads
    for address in (0x0002, 0x0030, 0x003C, 0x0070, 0x009C, 0x01C0,
                    ADDRESS_EMULATOR + 16 * 40, ADDRESS_EMULATOR + 16 * 47 + 12, 0x0880,
                    0x2000, ADDRESS_BUNCH_COUNT + 4 * BUNCHES, 0xFFFC):
        assert model.apb_read(address) == (0, 1), hex(address)
    assert model.apb_read(ADDRESS_BUNCH_COUNT + 4 * (BUNCHES - 1))[1] == 0
    assert model.apb_read(ADDRESS_EMULATOR + 16 * 39 + 12)[1] == 0
    assert model.apb_read(ADDRESS_COMMAND) == (0, 0)

    # refused writes
    refused = [
        (ADDRESS_CTRL + 1, 1, 0xF),
        (ADDRESS_CTRL, 1, 0x1),
        (ADDRESS_ID, 0, 0xF),
        (ADDRESS_STATUS, 0, 0xF),
        (ADDRESS_RULE_COUNT, 0, 0xF),
        (ADDRESS_HISTORY, 0, 0xF),
        (ADDRESS_BUNCH_COUNT, 0, 0xF),
        (ADDRESS_EMULATOR + 8, 0, 0xF),
        (ADDRESS_EMULATOR + 12, 0, 0xF),
        (ADDRESS_EMULATOR, emulator_word(0), 0xF),
        (ADDRESS_EMULATOR, emulator_word(65), 0xF),
        (ADDRESS_EMULATOR, emulator_word(4, 65), 0xF),
        (ADDRESS_EMULATOR + 4, 0, 0xF),
        (ADDRESS_EMULATOR + 16 * 40, emulator_word(4), 0xF),
        (ADDRESS_RULE_CFG, rule_word(1, 0), 0xF),
        (ADDRESS_RULE_CFG, rule_word(1, 1025), 0xF),
    ]
    before = [model.apb_read(address)[0] for address in (ADDRESS_CTRL, ADDRESS_EMULATOR,
                                                          ADDRESS_EMULATOR + 4, ADDRESS_RULE_CFG)]
    for address, data, strobe in refused:
        assert model.apb_write(address, data, strobe) == 1, hex(address)
    after = [model.apb_read(address)[0] for address in (ADDRESS_CTRL, ADDRESS_EMULATOR,
                                                         ADDRESS_EMULATOR + 4, ADDRESS_RULE_CFG)]
    assert before == after

    # range limits themselves pass
    assert model.apb_write(ADDRESS_EMULATOR, emulator_word(64, 64)) == 0
    assert model.apb_write(ADDRESS_EMULATOR + 4, 4095) == 0
    assert model.apb_write(ADDRESS_RULE_CFG, rule_word(1023, 1024)) == 0

    # every transfer fails while the core is in reset
    model.core_reset(True)
    assert model.apb_read(ADDRESS_ID) == (0, 1)
    assert model.apb_write(ADDRESS_CTRL, 1) == 1
    model.core_reset(False)
    assert model.apb_read(ADDRESS_ID) == (0x50445403, 0)
    assert read(model, ADDRESS_CTRL) == 0


def test_configuration_written_while_paused_reads_back():
    model = running_model()
    accepts(model, 10, beat0=HIGH_ITEM)
    pause_at_next_orbit(model)
    idle(model, RING_RECORDS)
    assert read(model, ADDRESS_STATUS) & STATUS_RULES_IDLE

    # Every RW class, with unused bits set in the write
    write(model, ADDRESS_HOLDOFF, 0xFFFC0123)
    assert read(model, ADDRESS_HOLDOFF) == 0x123
    writes = {
        ADDRESS_RULE_CFG + 8: (rule_word(517, 300) | 0x7800FC00, rule_word(517, 300)),
        ADDRESS_BUSY_MASK_LO: (0xA5A5A5A5, 0xA5A5A5A5),
        ADDRESS_BUSY_MASK_HI: (0xFFFF1234, 0x00001234),
        ADDRESS_EMULATOR + 16 * 39: (emulator_word(33, 12) | 0x7FFF8080, emulator_word(33, 12)),
        ADDRESS_EMULATOR + 16 * 39 + 4: (0xFFFFF7FF, 0x7FF),
        ADDRESS_ITEM_MASK + 36: (0x12345678, 0x12345678),
        ADDRESS_ITEM_PRIORITY + 60: (0x87654321, 0x87654321),
    }
    for address, (data, _) in writes.items():
        write(model, address, data)
    idle(model, 10)
    for address, (_, expected) in writes.items():
        assert read(model, address) == expected, hex(address)


# Window rules

def test_rule_w1_n1_never_vetoes():
    model = running_model(rules=[(0, (1, 1))])
    assert accepts(model, 2000, beat0=LOW_ITEM) == [1] * 2000
    assert read(model, ADDRESS_CAUSE_DEAD + 4 * CAUSE_RULE0) == 0


def test_rule_n0_vetoes_every_low_priority_item():
    model = running_model(rules=[(1, (0, 1))])
    assert accepts(model, 50, beat0=LOW_ITEM) == [0] * 50
    assert accepts(model, 50, beat0=LOW_ITEM | HIGH_ITEM) == [1] * 50
    crossing = model.step(LOW_ITEM | HIGH_ITEM)
    assert crossing.after_veto0 == HIGH_ITEM


def test_rule_w2():
    model = running_model(rules=[(2, (1, 2))])
    assert accepts(model, 20, beat0=LOW_ITEM) == [1, 0] * 10

    model = running_model(rules=[(2, (2, 2))])
    assert accepts(model, 20, beat0=LOW_ITEM) == [1] * 20


def test_rule_w3():
    model = running_model(rules=[(3, (1, 3))])
    assert accepts(model, 21, beat0=LOW_ITEM) == [1, 0, 0] * 7

    model = running_model(rules=[(3, (2, 3))])
    assert accepts(model, 21, beat0=LOW_ITEM) == [1, 1, 0] * 7


def test_rule_counts_high_priority_accepts():
    model = running_model(rules=[(0, (1, 3))])
    assert model.step(HIGH_ITEM).accept == 1
    assert model.step(HIGH_ITEM | LOW_ITEM).accept == 1
    crossing = model.step(LOW_ITEM)
    assert crossing.accept == 0 and crossing.causes >> CAUSE_RULE0 & 1


def test_rule_w1024():
    model = running_model(rules=[(0, (3, 1024))])
    pattern = accepts(model, 2 * RING_RECORDS + 3, beat0=LOW_ITEM)
    accepted = [index for index, accept in enumerate(pattern) if accept]
    assert accepted == [0, 1, 2, 1024, 1025, 1026, 2048, 2049, 2050]
    assert read(model, ADDRESS_RULE_COUNT) == 3

    # the largest N vetoes one crossing in every 1,024
    model = running_model(rules=[(1, (1023, 1024))])
    pattern = accepts(model, 2 * RING_RECORDS + 1, beat0=LOW_ITEM)
    vetoed = [index for index, accept in enumerate(pattern) if not accept]
    assert vetoed == [1023, 2047]


def test_rule_count_register():
    model = running_model(rules=[(0, (2, 10))])
    accepts(model, 5, beat0=LOW_ITEM)
    assert read(model, ADDRESS_RULE_COUNT) == 2
    idle(model, 5)
    assert read(model, ADDRESS_RULE_COUNT) == 1
    idle(model, 1)
    assert read(model, ADDRESS_RULE_COUNT) == 0


# Emulators

def test_emulator_d1_r1_allows_every_other_crossing():
    model = running_model(emulators=[(0, 1, 1, 0)])
    assert accepts(model, 40, beat0=HIGH_ITEM) == [1, 0] * 20
    assert read(model, ADDRESS_CAUSE_DEAD + 4 * CAUSE_FULL) == 20
    assert read(model, ADDRESS_EMULATOR + 12) == 20


def test_emulator_event_counted_for_readout_time():
    # An event accepted in m into an empty buffer vetoes m+1 to m+R
    model = running_model(emulators=[(5, 1, 5, 0)])
    assert accepts(model, 18, beat0=HIGH_ITEM) == [1, 0, 0, 0, 0, 0] * 3

    # emulator state after the step that takes the accept
    model = running_model(emulators=[(5, 1, 5, 0)])
    model.step(HIGH_ITEM)
    model.step()
    assert read(model, ADDRESS_EMULATOR + 16 * 5 + 8) == 1 | (1 << 8) | (5 << 16) | (1 << 31)


def test_emulator_depth_and_threshold():
    model = running_model(emulators=[(2, 3, 4, 2)])
    pattern = [model.step(LOW_ITEM).accept for _ in range(12)]
    assert pattern == [1, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0]
    assert read(model, ADDRESS_CAUSE_DEAD + 4 * CAUSE_FULL) == 0

    model = running_model(emulators=[(2, 3, 4, 2)])
    pattern = [model.step(HIGH_ITEM).accept for _ in range(10)]
    assert pattern == [1, 1, 1, 0, 0, 1, 0, 0, 0, 1]
    state = read(model, ADDRESS_EMULATOR + 16 * 2 + 8)
    assert state & 0x7F == 2 and (state >> 8) & 0x7F == 3

    # drain, then restart the high-water mark
    idle(model, 20)
    assert read(model, ADDRESS_STATUS) & STATUS_EMULATORS_EMPTY
    assert read(model, ADDRESS_EMULATOR + 16 * 2 + 8) == 3 << 8
    write(model, ADDRESS_COMMAND, COMMAND_CLEAR_HIGH_WATER)
    assert read(model, ADDRESS_EMULATOR + 16 * 2 + 8) == 0
    model.step(HIGH_ITEM)
    model.step()
    assert read(model, ADDRESS_EMULATOR + 16 * 2 + 8) >> 8 & 0x7F == 1


def test_disabled_emulator_never_vetoes():
    model = PhasmidDtuModel()
    sweep(model)
    configure_emulator(model, 7, 1, 4095, enabled=False)
    start(model)
    assert accepts(model, 20, beat0=HIGH_ITEM) == [1] * 20
    assert read(model, ADDRESS_EMULATOR + 16 * 7 + 8) == 0


def test_after_veto_word_uses_its_own_crossing_veto():
    model = running_model(emulators=[(0, 1, 1, 0)])
    first = model.step(HIGH_ITEM)
    second = model.step(0, HIGH_ITEM_BEAT1)
    third = model.step(0, HIGH_ITEM_BEAT1 | LOW_ITEM_BEAT1)
    assert (first.accept, first.after_veto0) == (1, HIGH_ITEM)
    assert (second.accept, second.after_veto0, second.after_veto1) == (0, 0, 0)
    assert (third.accept, third.after_veto1) == (1, HIGH_ITEM_BEAT1 | LOW_ITEM_BEAT1)


def test_accept_is_or_of_after_veto_word():
    generator = random.Random(7)
    model = running_model(rules=[(0, (2, 5)), (1, (1, 2))],
                          emulators=[(0, 2, 3, 1), (1, 4, 9, 0)])
    write(model, ADDRESS_ITEM_MASK + 4, 0x0000FFFF)
    write(model, ADDRESS_BUSY_MASK_LO, 0x0000000F)
    for _ in range(500):
        beat0 = generator.getrandbits(256) & generator.getrandbits(256) & generator.getrandbits(256)
        beat1 = generator.getrandbits(256) if generator.random() < 0.3 else 0
        busy = 1 << generator.randrange(8) if generator.random() < 0.2 else 0
        crossing = model.step(beat0, beat1, busy)
        assert crossing.accept == int((crossing.after_veto0 | crossing.after_veto1) != 0)
        assert crossing.after_veto0 & ~beat0 == 0
        assert crossing.after_veto0 & (0xFFFF << 32) == 0


# Busy lines and dead counters

def test_busy_masks_and_dead_counters():
    model = running_model()
    write(model, ADDRESS_BUSY_MASK_HI, 1 << 15)

    masked = model.step(HIGH_ITEM, busy=1 << 47)
    assert masked.accept == 1 and masked.causes == 0
    assert read(model, ADDRESS_BUSY_STATE_HI) == 1 << 15

    busy = model.step(HIGH_ITEM, busy=(1 << 47) | (1 << 2))
    assert busy.accept == 0 and busy.causes == 1 << CAUSE_BUSY
    assert read(model, ADDRESS_BUSY_STATE_LO) == 1 << 2

    assert read(model, ADDRESS_BUSY_DEAD + 4 * 47) == 2
    assert read(model, ADDRESS_BUSY_DEAD + 4 * 2) == 1
    assert read(model, ADDRESS_CAUSE_DEAD + 4 * CAUSE_BUSY) == 1

    # counters stop while paused
    pause_at_next_orbit(model)
    model.step(busy=1 << 2)
    assert read(model, ADDRESS_BUSY_DEAD + 4 * 2) == 1
    assert read(model, ADDRESS_BUSY_STATE_LO) == 1 << 2

    write(model, ADDRESS_COMMAND, COMMAND_CLEAR_DEAD)
    assert read(model, ADDRESS_BUSY_DEAD + 4 * 47) == 0
    assert read(model, ADDRESS_CAUSE_DEAD + 4 * CAUSE_BUSY) == 0


# Run control, hold-off and resets

def test_run_starts_only_at_bunch_0():
    model = PhasmidDtuModel()
    sweep(model)
    write(model, ADDRESS_HOLDOFF, 0)
    write(model, ADDRESS_CTRL, 1)

    # conditions hold from here but bunch 0 is far away
    assert read(model, ADDRESS_BUNCH_NOW) == RING_RECORDS - 1
    for _ in range(BUNCHES - RING_RECORDS):
        crossing = model.step(HIGH_ITEM)
        assert crossing.accept == 0
    assert crossing.bunch == BUNCHES - 1
    assert not read(model, ADDRESS_STATUS) & STATUS_RUNNING

    # natural wrap starts the run
    crossing = model.step(HIGH_ITEM)
    assert (crossing.bunch, crossing.accept) == (0, 1)
    assert read(model, ADDRESS_STATUS) & STATUS_RUNNING

    # a pause waits for the next bunch 0
    write(model, ADDRESS_CTRL, 0)
    assert accepts(model, 100, beat0=HIGH_ITEM) == [1] * 100
    assert model.step(HIGH_ITEM, strobe_orbit=1).accept == 0

    # the conditions must have held for the two crossings before bunch 0
    write(model, ADDRESS_CTRL, 1)
    idle(model, 1)
    assert model.step(HIGH_ITEM, strobe_orbit=1).accept == 0
    write(model, ADDRESS_CTRL, 0)
    write(model, ADDRESS_CTRL, 1)
    idle(model, 2)
    crossing = model.step(HIGH_ITEM, strobe_orbit=1)
    assert crossing.decided and crossing.accept == 1


def test_holdoff_after_core_reset():
    model = running_model(rules=[(0, (100, 1024))], emulators=[(0, 64, 4095, 0)])
    accepts(model, 300, beat0=HIGH_ITEM)
    assert read(model, ADDRESS_EMULATOR + 8) & 0x7F == 64

    # reset in mid-traffic
    model.pulse_core_reset()
    assert read(model, ADDRESS_HOLDOFF) == HOLDOFF_RESET
    assert read(model, ADDRESS_CTRL) == 0
    assert read(model, ADDRESS_RING_POINTER) == 0
    assert not read(model, ADDRESS_STATUS) & STATUS_RULES_IDLE
    assert model.apb_write(ADDRESS_RULE_CFG, rule_word(100, 1024)) == 1

    # RUN set during the hold-off starts nothing
    for word in range(16):
        write(model, ADDRESS_ITEM_MASK + 4 * word, 0)
    write(model, ADDRESS_CTRL, 1)
    for index in range(3 * BUNCHES):
        crossing = model.step(LOW_ITEM, strobe_orbit=int(index % 300 == 0))
        assert crossing.accept == 0 and not crossing.decided
    assert read(model, ADDRESS_HOLDOFF) == HOLDOFF_RESET - 3 * BUNCHES
    status = read(model, ADDRESS_STATUS)
    assert status & STATUS_RING_SWEPT and status & STATUS_RULES_IDLE and status & STATUS_HOLDOFF

    # a shortened hold-off starts the run at the next bunch 0
    write(model, ADDRESS_RULE_CFG, rule_word(100, 1024))
    write(model, ADDRESS_HOLDOFF, 5)
    pattern = [model.step(LOW_ITEM, strobe_orbit=int(index in (4, 8))).accept
               for index in range(10)]
    assert pattern == [0] * 8 + [1, 1]
    assert read(model, ADDRESS_RULE_COUNT) == 2


def test_short_holdoff_waits_for_the_ring_sweep():
    model = running_model(rules=[(0, (400, 1024)), (1, (350, 1000))])
    pattern = accepts(model, 1500, beat0=HIGH_ITEM)
    assert sum(pattern[-1000:]) == 1000

    # reset with the ring full of accepts and ask for the run with a short hold-off at once
    model.pulse_core_reset()
    for word in range(16):
        write(model, ADDRESS_ITEM_MASK + 4 * word, 0)
    write(model, ADDRESS_ITEM_PRIORITY, 0xFFFFFFFF)
    write(model, ADDRESS_HOLDOFF, 100)
    write(model, ADDRESS_CTRL, 1)
    for index in range(RING_RECORDS):
        assert not read(model, ADDRESS_STATUS) & STATUS_RING_SWEPT
        crossing = model.step(HIGH_ITEM | LOW_ITEM, strobe_orbit=int(index % 50 == 0))
        assert crossing.accept == 0 and not crossing.decided
        if index % 100 == 0:
            assert all(read(model, ADDRESS_RULE_COUNT + 4 * rule) == 0 for rule in range(4))
            assert model.apb_write(ADDRESS_RULE_CFG, rule_word(400, 1024)) == 1
    status = read(model, ADDRESS_STATUS)
    assert status & STATUS_RING_SWEPT and status & STATUS_RULES_IDLE and not status & STATUS_HOLDOFF

    # rules written before the next bunch 0 count only accepts made after it
    write(model, ADDRESS_RULE_CFG, rule_word(400, 1024))
    write(model, ADDRESS_RULE_CFG + 4, rule_word(350, 1000))
    idle(model, 2)
    crossing = model.step(HIGH_ITEM | LOW_ITEM, strobe_orbit=1)
    assert crossing.decided and crossing.accept == 1
    pattern = [crossing.accept] + accepts(model, 2000, beat0=LOW_ITEM)
    assert sum(pattern[:350]) == 350 and sum(pattern[350:1000]) == 0
    assert sum(pattern[1000:]) > 0
    assert read(model, ADDRESS_RULE_COUNT + 4) == sum(pattern[-999:])
    assert read(model, ADDRESS_RULE_COUNT) == sum(pattern[-1023:])


def test_core_reset_restarts_rule_counts():
    model = running_model(rules=[(0, (100, 1024))])
    pattern = accepts(model, 600, beat0=LOW_ITEM)
    assert sum(pattern) == 100
    model.pulse_core_reset()
    assert read(model, ADDRESS_RULE_COUNT) == 0

    # the stale accepts left in the ring never leave a window
    sweep(model)
    write(model, ADDRESS_RULE_CFG, rule_word(100, 1024))
    start(model)
    pattern = accepts(model, 1200, beat0=LOW_ITEM)
    assert sum(pattern[:1023]) == 100 and pattern[:100] == [1] * 100
    for index in range(4):
        assert read(model, ADDRESS_RULE_COUNT + 4 * index) <= 100


# Event number and bunch ID

def test_event_numbering_and_ecr():
    model = running_model()
    events = [model.step(HIGH_ITEM).event for _ in range(3)]
    assert events == [0, 1, 2]

    # ECR in an accepted crossing numbers it 0
    crossing = model.step(HIGH_ITEM, strobe_ecr=1)
    assert crossing.event == (1 << 24) | 0
    assert model.step(HIGH_ITEM).event == (1 << 24) | 1

    # ECR without an accept leaves accept_event on the latest accept
    assert model.step(strobe_ecr=1).event == (1 << 24) | 1
    assert model.step().event == (1 << 24) | 1
    assert model.step(HIGH_ITEM).event == (2 << 24) | 0
    assert read(model, ADDRESS_EVENT_NOW) == 2 << 24

    # the ECR count wraps after 255
    for _ in range(254):
        model.step(strobe_ecr=1)
    assert model.step(HIGH_ITEM).event == 0
    model.step(strobe_ecr=1)
    assert model.step(HIGH_ITEM).event == 1 << 24

    # a core reset restarts both parts
    model.pulse_core_reset()
    assert read(model, ADDRESS_EVENT_NOW) == 0


def test_bunch_id():
    model = PhasmidDtuModel()
    bunches = [model.step().bunch for _ in range(BUNCHES + 2)]
    assert bunches[:3] == [0, 1, 2]
    assert bunches[-3:] == [BUNCHES - 1, 0, 1]
    assert model.step(strobe_orbit=1).bunch == 0
    assert model.step(strobe_orbit=1).bunch == 0
    assert model.step().bunch == 1
    assert read(model, ADDRESS_BUNCH_NOW) == 1


def test_bunch_counters_across_orbit_wrap():
    model = running_model()
    write(model, ADDRESS_COMMAND, COMMAND_CLEAR_BUNCH)
    write(model, ADDRESS_BUSY_MASK_LO, 0)

    # two full orbits from bunch 1, busy at bunch 5, items at bunches 3,563, 0 and 1
    for _ in range(2):
        for bunch in range(1, BUNCHES + 1):
            bunch %= BUNCHES
            items = HIGH_ITEM if bunch in (BUNCHES - 1, 0, 1) else 0
            crossing = model.step(items, busy=int(bunch == 5))
            assert crossing.bunch == bunch

    assert read(model, ADDRESS_BUNCH_COUNT + 4 * (BUNCHES - 1)) == 2 | (2 << 16)
    assert read(model, ADDRESS_BUNCH_COUNT) == 2 | (2 << 16)
    assert read(model, ADDRESS_BUNCH_COUNT + 4 * 1) == 2 | (2 << 16)
    assert read(model, ADDRESS_BUNCH_COUNT + 4 * 5) == 0
    assert read(model, ADDRESS_BUNCH_COUNT + 4 * 700) == 2

    write(model, ADDRESS_COMMAND, COMMAND_CLEAR_BUNCH)
    assert read(model, ADDRESS_BUNCH_COUNT + 4 * (BUNCHES - 1)) == 0


# History ring

def test_history_records():
    model = running_model(emulators=[(0, 1, 1, 0)])
    write(model, ADDRESS_BUSY_MASK_LO, 0)
    first_index = read(model, ADDRESS_RING_POINTER)
    model.step(HIGH_ITEM | LOW_ITEM)
    model.step(LOW_ITEM)
    model.step(LOW_ITEM, busy=1, strobe_orbit=1)

    records = [read(model, ADDRESS_HISTORY + 4 * ((first_index + index) % RING_RECORDS))
               for index in range(3)]
    assert records[0] == 1 | (1 << 8) | (1 << 9) | (1 << 10)
    assert records[1] == (1 << (1 + CAUSE_FULL)) | (1 << 10)
    assert records[2] == (1 << (1 + CAUSE_BUSY)) | (1 << 10) | (1 << 11)
    assert read(model, ADDRESS_RING_POINTER) == (first_index + 3) % RING_RECORDS


def test_ring_stops_after_1024_accept_free_records():
    model = running_model(rules=[(0, (1, 4))])
    accepts(model, 20, beat0=LOW_ITEM)
    model.step(LOW_ITEM)
    pause_at_next_orbit(model)
    pointer = read(model, ADDRESS_RING_POINTER)
    assert not read(model, ADDRESS_STATUS) & STATUS_RULES_IDLE

    # Record the paused crossings until the 1,024th accept-free one
    accept_free = 1
    idle(model, RING_RECORDS - accept_free - 1)
    assert not read(model, ADDRESS_STATUS) & STATUS_RULES_IDLE
    idle(model, 1)
    assert read(model, ADDRESS_STATUS) & STATUS_RULES_IDLE
    stopped = read(model, ADDRESS_RING_POINTER)
    assert stopped == (pointer + RING_RECORDS - accept_free) % RING_RECORDS
    idle(model, 50)
    assert read(model, ADDRESS_RING_POINTER) == stopped
    assert read(model, ADDRESS_HISTORY + 4 * ((stopped - 1) % RING_RECORDS)) >> 12 == 1


def test_pause_and_resume_meets_no_stale_entry():
    # W = 4 rule with accepts just before the pause: the ring drains before it stops
    model = running_model(rules=[(0, (1, 4))])
    for _ in range(BUNCHES - 2):
        model.step(LOW_ITEM)
    write(model, ADDRESS_CTRL, 0)
    model.step(LOW_ITEM)
    assert model.step(LOW_ITEM).decided is False
    idle(model, RING_RECORDS)
    assert read(model, ADDRESS_STATUS) & STATUS_RULES_IDLE

    write(model, ADDRESS_CTRL, 1)
    idle(model, 2)
    pattern = [model.step(LOW_ITEM, strobe_orbit=int(index == 0)).accept for index in range(12)]
    assert pattern == [1, 0, 0, 0] * 3


def test_rule_cfg_write_refused_while_ring_runs():
    model = running_model(rules=[(0, (1, 2))])
    assert model.apb_write(ADDRESS_RULE_CFG, rule_word(5, 8)) == 1
    assert read(model, ADDRESS_RULE_CFG) == rule_word(1, 2)
    accepts(model, 3, beat0=LOW_ITEM)

    # refused while paused until the ring stops
    pause_at_next_orbit(model)
    idle(model, 100)
    assert model.apb_write(ADDRESS_RULE_CFG + 12, rule_word(5, 8)) == 1
    assert read(model, ADDRESS_RULE_CFG + 12) == 0x00010000
    idle(model, RING_RECORDS)
    assert model.apb_write(ADDRESS_RULE_CFG + 12, rule_word(5, 8)) == 0
    assert read(model, ADDRESS_RULE_CFG + 12) == rule_word(5, 8)

    # refused again once the run restarts
    write(model, ADDRESS_CTRL, 1)
    idle(model, 2)
    model.step(strobe_orbit=1)
    assert model.apb_write(ADDRESS_RULE_CFG + 12, rule_word(1, 8)) == 1


# Replay vectors

def hex_words(name, digits):
    lines = (CASES / name).read_text().splitlines()
    assert lines[0].startswith("//") and "model/make_vectors.py" in lines[0]
    for line in lines[1:]:
        assert len(line) == digits, f"{name}: line of {len(line)} digits"
    return [int(line, 16) for line in lines[1:]]


def test_replay_vectors_match_model():
    *writes, end = hex_words("replay_config.hex", 12)
    stimulus = hex_words("replay_stimulus.hex", 141)
    expected = hex_words("replay_expected.hex", 140)
    assert end >> 32 == 0xFFFF
    assert len(stimulus) == len(expected) == end & 0xFFFFFFFF
    assert stimulus[0] >> 560 & 1

    # bring up as the testbench does
    model = PhasmidDtuModel()
    idle(model, RING_RECORDS)
    for word in writes:
        write(model, word >> 32, word & 0xFFFFFFFF)
    while not read(model, ADDRESS_STATUS) & STATUS_RUNNING:
        model.step()

    for index, (word, wanted) in enumerate(zip(stimulus, expected)):
        assert word >> 562 == 0 and wanted >> 557 == 0
        crossing = model.step(word & BEAT_MASK, word >> 256 & BEAT_MASK,
                              word >> 512 & BUSY_MASK_ALL, word >> 560 & 1, word >> 561 & 1)
        seen = (crossing.accept
                | (crossing.bunch << 1)
                | (crossing.event << 13)
                | (crossing.after_veto0 << 45)
                | (crossing.after_veto1 << 301))
        assert seen == wanted, f"crossing {index}"


# Revisions and the preventive veto

def test_block_id_of_each_revision():
    assert read(PhasmidDtuModel(), ADDRESS_ID) == 0x50445403
    assert read(PhasmidDtuModel(revision="frozen"), ADDRESS_ID) == 0x50445401
    assert read(PhasmidDtuModel(revision="metal"), ADDRESS_ID) == 0x50445402
    assert read(PhasmidDtuModel(revision="base"), ADDRESS_ID) == 0x50445403
    try:
        PhasmidDtuModel(revision="eco")
    except ValueError:
        pass
    else:
        raise AssertionError("an unknown revision was taken")


@pytest.mark.parametrize("revision", ["metal", "base"])
def test_prevent_high_bit(revision):
    # the metal revision and the base store the bit beside RUN, and a core reset clears it
    model = PhasmidDtuModel(revision=revision)
    assert read(model, ADDRESS_CTRL) == 0
    write(model, ADDRESS_CTRL, CTRL_PREVENT_HIGH)
    assert read(model, ADDRESS_CTRL) == CTRL_PREVENT_HIGH
    write(model, ADDRESS_CTRL, 0xFFFFFFFF)
    assert read(model, ADDRESS_CTRL) == CTRL_RUN | CTRL_PREVENT_HIGH
    model.pulse_core_reset()
    assert read(model, ADDRESS_CTRL) == 0

    # the frozen block ignores it
    model = PhasmidDtuModel(revision="frozen")
    write(model, ADDRESS_CTRL, CTRL_RUN | CTRL_PREVENT_HIGH)
    assert read(model, ADDRESS_CTRL) == CTRL_RUN


@pytest.mark.parametrize("revision", ["metal", "base"])
def test_prevent_high_vetoes_high_priority_at_the_threshold(revision):
    # depth 3, readout 4, threshold 2: high-priority items stop at the threshold
    # exactly as low-priority ones do, and the buffer never fills
    model = running_model(emulators=[(2, 3, 4, 2)], revision=revision)
    write(model, ADDRESS_CTRL, CTRL_RUN | CTRL_PREVENT_HIGH)
    crossings = [model.step(HIGH_ITEM) for _ in range(12)]
    assert [crossing.accept for crossing in crossings] == [1, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0]
    state = read(model, ADDRESS_EMULATOR + 16 * 2 + 8)
    assert (state >> 8) & 0x7F == 2 and not state >> 31

    # the causes are formed as before, and only the high-priority veto changes
    preventive = sum(crossing.causes >> CAUSE_PREVENTIVE & 1 for crossing in crossings)
    assert preventive == 8
    assert read(model, ADDRESS_CAUSE_DEAD + 4 * CAUSE_PREVENTIVE) == preventive
    assert read(model, ADDRESS_CAUSE_DEAD + 4 * CAUSE_FULL) == 0
    for crossing in crossings:
        assert crossing.veto_hp == crossing.causes >> CAUSE_PREVENTIVE & 1
        assert crossing.veto_lp == int(crossing.causes != 0)

    # clearing the bit lets high-priority items fill the buffer again
    write(model, ADDRESS_CTRL, CTRL_RUN)
    assert [model.step(HIGH_ITEM).accept for _ in range(3)] == [1, 1, 0]
    state = read(model, ADDRESS_EMULATOR + 16 * 2 + 8)
    assert state & 0x7F == 3 and state >> 31


@pytest.mark.parametrize("revision", ["metal", "base"])
def test_prevent_high_gates_the_after_veto_word(revision):
    model = running_model(emulators=[(0, 4, 6, 1)], revision=revision)
    write(model, ADDRESS_CTRL, CTRL_RUN | CTRL_PREVENT_HIGH)
    first = model.step(HIGH_ITEM | LOW_ITEM, HIGH_ITEM_BEAT1)
    second = model.step(HIGH_ITEM | LOW_ITEM, HIGH_ITEM_BEAT1 | LOW_ITEM_BEAT1)
    assert (first.accept, first.after_veto0, first.after_veto1) == (1, HIGH_ITEM | LOW_ITEM, HIGH_ITEM_BEAT1)
    assert (second.accept, second.after_veto0, second.after_veto1) == (0, 0, 0)
    assert second.causes == 1 << CAUSE_PREVENTIVE

    # with the bit clear the high-priority items pass the same preventive cause
    write(model, ADDRESS_CTRL, CTRL_RUN)
    third = model.step(HIGH_ITEM | LOW_ITEM, HIGH_ITEM_BEAT1 | LOW_ITEM_BEAT1)
    assert (third.accept, third.after_veto0, third.after_veto1) == (1, HIGH_ITEM, HIGH_ITEM_BEAT1)
    assert third.causes == 1 << CAUSE_PREVENTIVE


def random_traffic(models, seed, crossings):
    generator = random.Random(seed)
    results = [[] for _ in models]
    for _ in range(crossings):
        beat0 = generator.getrandbits(256) & generator.getrandbits(256) & generator.getrandbits(256)
        beat1 = generator.getrandbits(256) if generator.random() < 0.3 else 0
        busy = 1 << generator.randrange(8) if generator.random() < 0.1 else 0
        orbit = int(generator.random() < 0.002)
        for model, result in zip(models, results):
            result.append(model.step(beat0, beat1, busy, orbit))
    return results


@pytest.mark.parametrize("revision", ["metal", "base"])
def test_revision_with_the_bit_clear_behaves_as_frozen(revision):
    configuration = dict(rules=[(0, (3, 7)), (1, (20, 64))],
                         emulators=[(0, 2, 3, 1), (1, 8, 9, 3), (2, 40, 30, 0)])
    frozen = running_model(**configuration, revision="frozen")
    other = running_model(**configuration, revision=revision)
    frozen_crossings, other_crossings = random_traffic([frozen, other], 11, 2000)
    assert frozen_crossings == other_crossings
    for address in (ADDRESS_CAUSE_DEAD + 4 * cause for cause in range(7)):
        assert read(frozen, address) == read(other, address)


@pytest.mark.parametrize("revision", ["metal", "base"])
def test_veto_equation_with_prevent_high(revision):
    model = running_model(rules=[(0, (3, 7))], emulators=[(0, 2, 3, 1), (1, 8, 9, 3)], revision=revision)
    write(model, ADDRESS_CTRL, CTRL_RUN | CTRL_PREVENT_HIGH)
    (crossings,) = random_traffic([model], 12, 2000)
    seen = set()
    for crossing in crossings:
        busy = crossing.causes >> CAUSE_BUSY & 1
        full = crossing.causes >> CAUSE_FULL & 1
        preventive = crossing.causes >> CAUSE_PREVENTIVE & 1
        assert crossing.veto_hp == busy | full | preventive
        assert crossing.veto_lp == int(crossing.causes != 0)
        survivors = crossing.after_veto0 | (crossing.after_veto1 << 256)
        if crossing.veto_hp:
            assert survivors & crossing.present_high == 0
        elif crossing.decided:
            assert survivors & crossing.present_high == crossing.present_high
        seen.add((busy, full, preventive))
    assert (0, 0, 1) in seen and (0, 0, 0) in seen


# Memory self-test

HISTORY_MASK = (1 << 7) | (1 << 8)
BUNCH_MASK = (1 << BUNCH_MACROS) - 1


def quiet_model(**options):
    # Sweep the ring after reset, which leaves it stopped and a START ready
    model = PhasmidDtuModel(**options)
    idle(model, RING_RECORDS)
    return model


def mbist_status(model):
    return read(model, ADDRESS_MBIST_STATUS)


def run_self_test(model, mask=MBIST_MASK_ALL):
    # Start a test and step until BUSY falls, returning the crossings it took
    write(model, ADDRESS_MBIST_CTRL, MBIST_START | mask)
    crossings = 0
    while mbist_status(model) & MBIST_BUSY:
        model.step()
        crossings += 1
    return crossings


def fail_word(row, element, background, macro):
    return row | (element << 12) | (background << 15) | (macro << 16) | MBIST_FAIL_VALID


def filled_model():
    # Leave nonzero bunch counts and records in both halves of every history row
    model = running_model()
    for index in range(BUNCHES + 100):
        model.step(HIGH_ITEM if index % 3 else LOW_ITEM, busy=int(index % 5 == 0))
    pause_at_next_orbit(model)
    for index in range(RING_RECORDS):
        model.step(LOW_ITEM, busy=int(index % 2 == 0))
    assert mbist_status(model) & MBIST_READY
    return model


def snapshot(model):
    return {
        "history": [read(model, ADDRESS_HISTORY + 4 * index) for index in range(RING_RECORDS)],
        "bunch": [read(model, ADDRESS_BUNCH_COUNT + 4 * bunch) for bunch in range(BUNCHES)],
        "pointer": read(model, ADDRESS_RING_POINTER),
        "status": read(model, ADDRESS_STATUS),
        "counts": [read(model, ADDRESS_RULE_COUNT + 4 * rule) for rule in range(4)],
    }


def test_older_revisions_have_no_self_test():
    for revision in ("frozen", "metal"):
        model = quiet_model(revision=revision)
        for address in (ADDRESS_MBIST_CTRL, ADDRESS_MBIST_STATUS, ADDRESS_MBIST_FAIL):
            assert model.apb_read(address) == (0, 1), (revision, hex(address))
            assert model.apb_write(address, MBIST_START | MBIST_MASK_ALL) == 1, (revision, hex(address))

        # nothing started, so history and bunch reads are still taken
        assert model.apb_read(ADDRESS_HISTORY)[1] == 0
        assert model.apb_read(ADDRESS_BUNCH_COUNT)[1] == 0


def test_self_test_registers_after_reset():
    model = PhasmidDtuModel()
    assert read(model, ADDRESS_MBIST_CTRL) == 0
    assert mbist_status(model) == MBIST_READY
    assert read(model, ADDRESS_MBIST_FAIL) == 0
    for address in (0x0030, 0x0034, 0x0038, 0x003C):
        assert model.apb_read(address) == (0, 1), hex(address)

    # the status and fail registers are read-only
    assert model.apb_write(ADDRESS_MBIST_STATUS, 0) == 1
    assert model.apb_write(ADDRESS_MBIST_FAIL, 0) == 1

    # START = 0 is taken and starts nothing, whatever the mask
    assert model.apb_write(ADDRESS_MBIST_CTRL, MBIST_MASK_ALL) == 0
    assert mbist_status(model) == MBIST_READY

    # START with MASK = 0 is out of range
    assert model.apb_write(ADDRESS_MBIST_CTRL, MBIST_START) == 1
    assert model.apb_write(ADDRESS_MBIST_CTRL, MBIST_START | 0x7FFFFE00) == 1
    assert mbist_status(model) == MBIST_READY
    assert read(model, ADDRESS_MBIST_CTRL) == 0


def test_ready_needs_a_quiet_paused_block():
    # ready before the lock, through the sweep after it, and once the ring stops
    model = PhasmidDtuModel(emulators=4)
    assert mbist_status(model) == MBIST_READY
    model.step()
    assert read(model, ADDRESS_STATUS) & (STATUS_RING_SWEPT | STATUS_RULES_IDLE) == 0
    assert mbist_status(model) == MBIST_READY
    idle(model, RING_RECORDS - 2)
    assert not read(model, ADDRESS_STATUS) & STATUS_RING_SWEPT
    assert mbist_status(model) == MBIST_READY
    idle(model, 1)
    assert read(model, ADDRESS_STATUS) & (STATUS_RING_SWEPT | STATUS_RULES_IDLE) == \
        STATUS_RING_SWEPT | STATUS_RULES_IDLE
    assert mbist_status(model) == MBIST_READY

    # RUN alone takes READY away, and a refused START has no effect
    write(model, ADDRESS_CTRL, CTRL_RUN)
    assert not mbist_status(model) & MBIST_READY
    assert model.apb_write(ADDRESS_MBIST_CTRL, MBIST_START | 1) == 1
    assert mbist_status(model) == 0
    write(model, ADDRESS_CTRL, CTRL_PREVENT_HIGH)
    assert mbist_status(model) == MBIST_READY

    # RUN before the lock also takes it away
    model = PhasmidDtuModel(emulators=4)
    write(model, ADDRESS_CTRL, CTRL_RUN)
    assert mbist_status(model) == 0

    # RUNNING alone, with RUN clear and every emulator empty
    model = running_model()
    write(model, ADDRESS_CTRL, 0)
    model.step()
    assert read(model, ADDRESS_STATUS) & (STATUS_RUNNING | STATUS_EMULATORS_EMPTY) == \
        STATUS_RUNNING | STATUS_EMULATORS_EMPTY
    assert mbist_status(model) == 0
    assert model.apb_write(ADDRESS_MBIST_CTRL, MBIST_START | 1) == 1

    # running, then paused with the RUN bit clear but the pause not yet taken
    model = running_model(emulators=[(0, 4, 50, 0)])
    assert not mbist_status(model) & MBIST_READY
    model.step(HIGH_ITEM)
    write(model, ADDRESS_CTRL, 0)
    model.step()
    assert read(model, ADDRESS_STATUS) & STATUS_RUNNING
    assert model.apb_write(ADDRESS_MBIST_CTRL, MBIST_START | 1) == 1
    model.step(strobe_orbit=1)
    assert not read(model, ADDRESS_STATUS) & STATUS_RUNNING

    # the emulator drains before the ring stops, so READY waits for the ring
    assert not read(model, ADDRESS_STATUS) & STATUS_EMULATORS_EMPTY
    idle(model, 50)
    assert read(model, ADDRESS_STATUS) & STATUS_EMULATORS_EMPTY
    assert not mbist_status(model) & MBIST_READY
    idle(model, RING_RECORDS)
    assert mbist_status(model) & MBIST_READY

    # a long readout keeps an emulator busy after the ring has stopped
    model = running_model(emulators=[(0, 4, 4095, 0)])
    model.step(HIGH_ITEM)
    pause_at_next_orbit(model)
    idle(model, RING_RECORDS)
    status = read(model, ADDRESS_STATUS)
    assert status & STATUS_RULES_IDLE and not status & STATUS_EMULATORS_EMPTY
    assert mbist_status(model) == 0
    assert model.apb_write(ADDRESS_MBIST_CTRL, MBIST_START | 1) == 1
    while not read(model, ADDRESS_STATUS) & STATUS_EMULATORS_EMPTY:
        model.step()
    assert mbist_status(model) == MBIST_READY


@pytest.mark.parametrize("mask, steps", [(MBIST_MASK_ALL, MBIST_STEPS_HISTORY),
                                         (1 << 8, MBIST_STEPS_HISTORY),
                                         (BUNCH_MASK, MBIST_STEPS_BUNCH),
                                         (1 << 3, MBIST_STEPS_BUNCH)])
@pytest.mark.parametrize("latency", [0, MBIST_LATENCY])
def test_self_test_duration(mask, steps, latency):
    model = quiet_model(emulators=1, mbist_latency=latency)
    write(model, ADDRESS_MBIST_CTRL, MBIST_START | mask)
    assert mbist_status(model) == MBIST_BUSY
    idle(model, steps + latency - 1)
    assert mbist_status(model) == MBIST_BUSY
    model.step()
    assert mbist_status(model) == MBIST_DONE | MBIST_PASS | MBIST_READY
    assert read(model, ADDRESS_MBIST_FAIL) == 0


def test_march_step_counts():
    assert sum(1 for _ in march_steps(RING_RECORDS, True)) == MBIST_STEPS_HISTORY == 15360
    assert sum(1 for _ in march_steps(512, False)) == MBIST_STEPS_BUNCH == 6656
    assert 2 * MBIST_STEPS_HISTORY == 30720
    assert MBIST_LATENCY * 2 < 16


def test_mask_bits_above_the_macros_are_ignored():
    model = quiet_model(emulators=1, mbist_latency=0)
    assert run_self_test(model, 0x7FFFFE00 | (1 << 2)) == MBIST_STEPS_BUNCH


def test_accesses_refused_while_a_test_runs():
    model = running_model()
    model.step(HIGH_ITEM, busy=1)
    pause_at_next_orbit(model)
    idle(model, RING_RECORDS)
    dead = read(model, ADDRESS_CAUSE_DEAD + 4 * CAUSE_BUSY)
    assert dead > 0
    write(model, ADDRESS_MBIST_CTRL, MBIST_START | MBIST_MASK_ALL)
    idle(model, 10)

    # RUN = 1 is refused with its PREVENT_HIGH, RUN = 0 stores PREVENT_HIGH
    assert model.apb_write(ADDRESS_CTRL, CTRL_RUN | CTRL_PREVENT_HIGH) == 1
    assert read(model, ADDRESS_CTRL) == 0
    assert model.apb_write(ADDRESS_CTRL, CTRL_PREVENT_HIGH) == 0
    assert read(model, ADDRESS_CTRL) == CTRL_PREVENT_HIGH
    assert model.apb_write(ADDRESS_CTRL, 0) == 0

    # CLEAR_BUNCH is refused with every other bit of its write
    assert model.apb_write(ADDRESS_COMMAND, COMMAND_CLEAR_BUNCH | COMMAND_CLEAR_DEAD) == 1
    assert read(model, ADDRESS_CAUSE_DEAD + 4 * CAUSE_BUSY) == dead
    assert model.apb_write(ADDRESS_COMMAND, COMMAND_CLEAR_BUNCH) == 1
    assert model.apb_write(ADDRESS_COMMAND, COMMAND_CLEAR_DEAD) == 0
    assert read(model, ADDRESS_CAUSE_DEAD + 4 * CAUSE_BUSY) == 0

    # history and bunch reads, and another START
    for address in (ADDRESS_HISTORY, ADDRESS_HISTORY + 4 * (RING_RECORDS - 1),
                    ADDRESS_BUNCH_COUNT, ADDRESS_BUNCH_COUNT + 4 * (BUNCHES - 1)):
        assert model.apb_read(address) == (0, 1), hex(address)
    assert model.apb_write(ADDRESS_MBIST_CTRL, MBIST_START | 1) == 1
    assert model.apb_write(ADDRESS_MBIST_CTRL, 0) == 0
    assert mbist_status(model) == MBIST_BUSY

    # every other register behaves as usual
    assert read(model, ADDRESS_ID) == 0x50445403
    assert read(model, ADDRESS_MBIST_CTRL) == 0
    write(model, ADDRESS_HOLDOFF, 77)
    write(model, ADDRESS_ITEM_MASK + 8, 0x0000FFFF)
    write(model, ADDRESS_EMULATOR + 4, 99)
    write(model, ADDRESS_RULE_CFG + 4, rule_word(3, 9))
    write(model, ADDRESS_BUSY_MASK_LO, 0xF)
    assert read(model, ADDRESS_HOLDOFF) == 77
    assert read(model, ADDRESS_ITEM_MASK + 8) == 0x0000FFFF
    assert read(model, ADDRESS_EMULATOR + 4) == 99
    assert read(model, ADDRESS_RULE_CFG + 4) == rule_word(3, 9)
    assert model.apb_read(ADDRESS_BUNCH_COUNT + 4 * BUNCHES) == (0, 1)

    # all of it is taken again once the test ends
    while mbist_status(model) & MBIST_BUSY:
        model.step()
    assert model.apb_read(ADDRESS_HISTORY) == (0, 0)
    assert model.apb_read(ADDRESS_BUNCH_COUNT) == (0, 0)
    assert model.apb_write(ADDRESS_COMMAND, COMMAND_CLEAR_BUNCH) == 0
    assert model.apb_write(ADDRESS_CTRL, CTRL_RUN | CTRL_PREVENT_HIGH) == 0
    assert read(model, ADDRESS_CTRL) == CTRL_RUN | CTRL_PREVENT_HIGH


def test_a_completed_test_clears_the_tested_macros_only():
    model = filled_model()
    before = snapshot(model)
    assert any(record & 0xFF for record in before["history"])
    assert all(record >> 8 for record in before["history"])
    assert sum(1 for count in before["bunch"] if count) > BUNCHES // 2

    # macro 7 and bunch macros 1 and 5
    mask = (1 << 7) | (1 << 1) | (1 << 5)
    run_self_test(model, mask)
    assert mbist_status(model) == MBIST_DONE | MBIST_PASS | MBIST_READY
    after = snapshot(model)
    for index in range(RING_RECORDS):
        assert after["history"][index] == before["history"][index] & 0xFF00, index
    for bunch in range(BUNCHES):
        wanted = 0 if bunch % BUNCH_MACROS in (1, 5) else before["bunch"][bunch]
        assert after["bunch"][bunch] == wanted, bunch
    for name in ("pointer", "status", "counts"):
        assert after[name] == before[name], name

    # macro 8 clears the other half, and every macro then reads 0
    run_self_test(model, 1 << 8)
    assert snapshot(model)["history"] == [0] * RING_RECORDS
    run_self_test(model)
    after = snapshot(model)
    assert after["bunch"] == [0] * BUNCHES
    assert after["pointer"] == before["pointer"] and after["status"] == before["status"]


def test_the_ring_records_nothing_during_a_test():
    # started before the lock, the ring sweep waits for the end of the test
    model = PhasmidDtuModel(emulators=1, mbist_latency=2)
    write(model, ADDRESS_MBIST_CTRL, MBIST_START | (1 << 7))
    for _ in range(MBIST_STEPS_HISTORY + 1):
        crossing = model.step(LOW_ITEM, busy=1)
        assert crossing.record is None
    assert read(model, ADDRESS_STATUS) & STATUS_LOCKED
    assert read(model, ADDRESS_RING_POINTER) == 0
    assert not read(model, ADDRESS_STATUS) & STATUS_RING_SWEPT
    assert mbist_status(model) & MBIST_BUSY

    # the last crossing of the test still records nothing
    assert model.step().record is None
    assert mbist_status(model) == MBIST_DONE | MBIST_PASS | MBIST_READY
    assert model.step().record is not None
    assert read(model, ADDRESS_RING_POINTER) == 1
    idle(model, RING_RECORDS - 2)
    assert not read(model, ADDRESS_STATUS) & STATUS_RING_SWEPT
    assert mbist_status(model) & MBIST_READY
    idle(model, 1)
    assert read(model, ADDRESS_STATUS) & STATUS_RING_SWEPT
    assert mbist_status(model) & MBIST_READY


def test_a_test_holds_the_sweep_where_it_stopped():
    # start a test in the sweep after a core reset, with items and busy lines arriving
    model = filled_model()
    model.pulse_core_reset()
    for _ in range(300):
        model.step(LOW_ITEM | HIGH_ITEM, busy=1)
    assert read(model, ADDRESS_RING_POINTER) == 300
    assert read(model, ADDRESS_STATUS) & (STATUS_RING_SWEPT | STATUS_RULES_IDLE) == 0
    assert mbist_status(model) == MBIST_READY
    write(model, ADDRESS_MBIST_CTRL, MBIST_START | (1 << 8) | (1 << 2))
    assert mbist_status(model) == MBIST_BUSY

    # neither the pointer nor the run of records without an accept moves
    for _ in range(MBIST_STEPS_HISTORY + MBIST_LATENCY):
        assert model.step(LOW_ITEM | HIGH_ITEM, busy=1).record is None
    assert mbist_status(model) == MBIST_DONE | MBIST_PASS | MBIST_READY
    assert read(model, ADDRESS_RING_POINTER) == 300
    assert model.records_since_reset == model.accept_free_records == 300

    # the sweep goes on from record 300 and ends 724 records later
    assert model.step(LOW_ITEM | HIGH_ITEM, busy=1).record is not None
    assert read(model, ADDRESS_RING_POINTER) == 301
    idle(model, RING_RECORDS - 302)
    assert read(model, ADDRESS_STATUS) & STATUS_RING_SWEPT == 0
    assert read(model, ADDRESS_RING_POINTER) == 1023
    assert read(model, ADDRESS_HISTORY + 4 * 1023) >> 8 == 0
    model.step()
    assert read(model, ADDRESS_HISTORY + 4 * 1023) >> 8 != 0
    assert read(model, ADDRESS_STATUS) & (STATUS_RING_SWEPT | STATUS_RULES_IDLE) == \
        STATUS_RING_SWEPT | STATUS_RULES_IDLE
    assert read(model, ADDRESS_RING_POINTER) == 0
    assert all(read(model, ADDRESS_HISTORY + 4 * index) & 1 == 0 for index in range(RING_RECORDS))
    assert mbist_status(model) == MBIST_DONE | MBIST_PASS | MBIST_READY


def test_ready_term_of_the_ring():
    # a swept ring that holds an accept keeps READY at 0 until it stops
    model = running_model()
    model.step(HIGH_ITEM)
    pause_at_next_orbit(model)
    status = read(model, ADDRESS_STATUS)
    assert status & STATUS_RING_SWEPT and not status & STATUS_RULES_IDLE
    assert mbist_status(model) == 0
    assert model.apb_write(ADDRESS_MBIST_CTRL, MBIST_START | 1) == 1

    # the pause crossing is the first record without an accept
    idle(model, RING_RECORDS - 2)
    assert mbist_status(model) == 0
    idle(model, 1)
    assert mbist_status(model) == MBIST_READY


def test_status_after_a_core_reset_reads_ready():
    # a core reset while running, while testing, and while the ring sweeps
    model = running_model(rules=[(0, (5, 100))], emulators=[(0, 4, 100, 0)])
    for _ in range(50):
        model.step(HIGH_ITEM, busy=1)
    assert mbist_status(model) == 0
    model.pulse_core_reset()
    assert mbist_status(model) == MBIST_READY == 0x00000008
    assert read(model, ADDRESS_MBIST_FAIL) == 0
    for _ in range(RING_RECORDS):
        model.step(HIGH_ITEM | LOW_ITEM, busy=1)
        assert mbist_status(model) == MBIST_READY

    model = quiet_model(emulators=1, memory_faults=[MemoryFault("stuck", 7, 3, 0, 1)])
    write(model, ADDRESS_MBIST_CTRL, MBIST_START | MBIST_MASK_ALL)
    idle(model, 2 * RING_RECORDS)
    assert mbist_status(model) == MBIST_BUSY | (1 << (8 + 7))
    model.pulse_core_reset()
    assert mbist_status(model) == 0x00000008
    model.step()
    idle(model, 100)
    assert mbist_status(model) == 0x00000008


def test_no_bunch_access_during_a_test():
    # bunch macros outside the mask keep their counts through the test
    model = filled_model()
    before = snapshot(model)
    run_self_test(model, HISTORY_MASK)
    assert snapshot(model)["bunch"] == before["bunch"]


def test_core_reset_stops_a_test():
    model = filled_model()
    write(model, ADDRESS_MBIST_CTRL, MBIST_START | (1 << 7) | (1 << 4))

    # after element 1 every tested row holds "1"
    idle(model, 2 * RING_RECORDS)
    model.core_reset(True)
    assert model.apb_read(ADDRESS_MBIST_STATUS) == (0, 1)
    model.core_reset(False)
    assert mbist_status(model) == MBIST_READY
    assert read(model, ADDRESS_MBIST_FAIL) == 0
    assert read(model, ADDRESS_HISTORY + 4 * 17) & 0xFF == 0xFF
    assert read(model, ADDRESS_BUNCH_COUNT + 4 * 4) == 0xFFFFFFFF
    assert read(model, ADDRESS_BUNCH_COUNT + 4 * (4 + 7 * 508)) == 0xFFFFFFFF

    # the ring is swept after the lock, and a START is taken at once
    model.step()
    assert read(model, ADDRESS_RING_POINTER) == 1
    idle(model, RING_RECORDS - 1)
    assert read(model, ADDRESS_STATUS) & STATUS_RING_SWEPT
    assert read(model, ADDRESS_HISTORY + 4 * 17) & 0xFF == 0

    model.pulse_core_reset()
    write(model, ADDRESS_MBIST_CTRL, MBIST_START | 1)
    assert mbist_status(model) == MBIST_BUSY


def test_core_reset_clears_a_result():
    model = quiet_model(emulators=1, memory_faults=[MemoryFault("stuck", 2, 7, 3, 1)])
    run_self_test(model, 1 << 2)
    assert mbist_status(model) == MBIST_DONE | MBIST_READY | (1 << (8 + 2))
    assert read(model, ADDRESS_MBIST_FAIL) & MBIST_FAIL_VALID
    model.pulse_core_reset()
    assert mbist_status(model) == MBIST_READY
    assert read(model, ADDRESS_MBIST_FAIL) == 0


def test_apb_reset_alone_leaves_the_test_running():
    model = quiet_model(emulators=1, mbist_latency=3)
    write(model, ADDRESS_MBIST_CTRL, MBIST_START | MBIST_MASK_ALL)
    idle(model, 5000)
    model.apb_reset()
    assert mbist_status(model) == MBIST_BUSY
    idle(model, MBIST_STEPS_HISTORY + 3 - 5001)
    model.apb_reset()
    assert mbist_status(model) == MBIST_BUSY
    model.step()
    model.apb_reset()
    assert mbist_status(model) == MBIST_DONE | MBIST_PASS | MBIST_READY


# Faults as (fault, mask, MBIST_FAIL as (row, element, background, macro))
FAULT_CASES = [
    (MemoryFault("stuck", 3, 100, 5, 1), 1 << 3, (100, 1, 0, 3)),
    (MemoryFault("stuck", 3, 100, 5, 0), 1 << 3, (100, 2, 0, 3)),
    (MemoryFault("stuck", 0, 511, 31, 1), MBIST_MASK_ALL, (511, 1, 0, 0)),
    (MemoryFault("stuck", 8, 1023, 7, 0), MBIST_MASK_ALL, (1023, 2, 0, 8)),
    (MemoryFault("transition", 7, 40, 2, 1), HISTORY_MASK, (40, 2, 0, 7)),
    (MemoryFault("transition", 7, 40, 2, 0), HISTORY_MASK, (40, 3, 0, 7)),
    (MemoryFault("coupling", 7, 20, 0, 1, other_row=10, other_bit=0), 1 << 7, (20, 1, 0, 7)),
    (MemoryFault("coupling", 6, 10, 4, 1, other_row=20, other_bit=9), 1 << 6, (10, 2, 0, 6)),
    (MemoryFault("coupling", 6, 10, 4, 0, other_row=20, other_bit=9), 1 << 6, (10, 3, 0, 6)),
    (MemoryFault("decoder", 8, 5, other_row=6), 1 << 8, (6, 1, 0, 8)),
    (MemoryFault("decoder_extra", 5, 37, other_row=293), MBIST_MASK_ALL, (293, 1, 0, 5)),

    # the checkerboard reads "0" as ones at row 33 and as zeros at row 32
    (MemoryFault("port1", 8, 33, 2, 1), HISTORY_MASK, (33, 7, 1, 8)),
    (MemoryFault("port1", 8, 33, 2, 0), HISTORY_MASK, (33, 6, 1, 8)),
    (MemoryFault("port1", 7, 32, 0, 0), MBIST_MASK_ALL, (32, 7, 1, 7)),
    (MemoryFault("port1_output", 8, 0, 6, 0), MBIST_MASK_ALL, (1, 6, 1, 8)),
    (MemoryFault("port1_output", 7, 0, 6, 1), MBIST_MASK_ALL, (0, 6, 1, 7)),
]


@pytest.mark.parametrize("fault, mask, first", FAULT_CASES)
def test_fault_gives_its_first_failure(fault, mask, first):
    model = quiet_model(emulators=1)
    run_self_test(model, mask)
    assert mbist_status(model) & (MBIST_DONE | MBIST_PASS) == MBIST_DONE | MBIST_PASS

    model = quiet_model(emulators=1, memory_faults=[fault])
    run_self_test(model, mask)
    assert mbist_status(model) == MBIST_DONE | MBIST_READY | (1 << (8 + fault.macro))
    assert read(model, ADDRESS_MBIST_FAIL) == fail_word(*first)


def test_faults_a_test_cannot_see():
    faults = [MemoryFault("port1", 2, 8, 1, 1), MemoryFault("stuck", 4, 8, 1, 1)]
    model = quiet_model(emulators=1, memory_faults=faults)
    run_self_test(model, MBIST_MASK_ALL & ~(1 << 4))
    assert mbist_status(model) == MBIST_DONE | MBIST_PASS | MBIST_READY
    assert read(model, ADDRESS_MBIST_FAIL) == 0


def test_first_failure_order_and_every_fail_bit():
    # one step: the lowest macro; different steps: the earliest, whatever the macro
    faults = [MemoryFault("stuck", 8, 3, 0, 1), MemoryFault("stuck", 2, 3, 0, 1),
              MemoryFault("stuck", 5, 400, 9, 0)]
    model = quiet_model(emulators=1, memory_faults=faults)
    run_self_test(model)
    assert mbist_status(model) >> 8 == (1 << 8) | (1 << 2) | (1 << 5)
    assert read(model, ADDRESS_MBIST_FAIL) == fail_word(3, 1, 0, 2)

    faults = [MemoryFault("stuck", 8, 2, 0, 1), MemoryFault("stuck", 1, 400, 0, 1)]
    model = quiet_model(emulators=1, memory_faults=faults)
    run_self_test(model)
    assert read(model, ADDRESS_MBIST_FAIL) == fail_word(2, 1, 0, 8)

    # in a falling element a bunch row below 512 comes after every higher history row
    faults = [MemoryFault("transition", 0, 500, 0, 0), MemoryFault("transition", 7, 700, 0, 0)]
    model = quiet_model(emulators=1, memory_faults=faults)
    run_self_test(model)
    assert read(model, ADDRESS_MBIST_FAIL) == fail_word(700, 3, 0, 7)


def test_failures_show_while_the_test_runs():
    model = quiet_model(emulators=1, memory_faults=[MemoryFault("stuck", 3, 100, 5, 1)])
    write(model, ADDRESS_MBIST_CTRL, MBIST_START | MBIST_MASK_ALL)
    idle(model, RING_RECORDS + 100)
    assert mbist_status(model) == MBIST_BUSY
    assert read(model, ADDRESS_MBIST_FAIL) == 0
    model.step()
    assert mbist_status(model) == MBIST_BUSY | (1 << (8 + 3))
    assert read(model, ADDRESS_MBIST_FAIL) == fail_word(100, 1, 0, 3)

    # a new START clears the result
    while mbist_status(model) & MBIST_BUSY:
        model.step()
    write(model, ADDRESS_MBIST_CTRL, MBIST_START | (1 << 7))
    assert mbist_status(model) == MBIST_BUSY
    assert read(model, ADDRESS_MBIST_FAIL) == 0
    while mbist_status(model) & MBIST_BUSY:
        model.step()
    assert mbist_status(model) == MBIST_DONE | MBIST_PASS | MBIST_READY


def test_end_state_with_a_stuck_cell():
    faults = [MemoryFault("stuck", 3, 100, 5, 1), MemoryFault("stuck", 8, 9, 4, 1)]
    model = quiet_model(emulators=1, memory_faults=faults)
    run_self_test(model)
    assert read(model, ADDRESS_BUNCH_COUNT + 4 * (3 + 7 * 100)) == 1 << 5
    assert read(model, ADDRESS_HISTORY + 4 * 9) == 1 << 12
    assert read(model, ADDRESS_BUNCH_COUNT + 4 * (3 + 7 * 99)) == 0


# Faults of the testbench's fault runs, with a full mask, as (fault, MBIST_FAIL, MBIST_STATUS)
FULL_MASK_CASES = [
    (MemoryFault("stuck", 3, 100, 5, 1), 0x80031064, 0x0000080A),
    (MemoryFault("stuck", 8, 513, 2, 0), 0x80082201, 0x0001000A),
    (MemoryFault("transition", 8, 513, 2, 1), 0x80082201, 0x0001000A),
    (MemoryFault("decoder_extra", 5, 37, other_row=293), 0x80051125, 0x0000200A),
    (MemoryFault("coupling", 7, 200, 3, 1, other_row=700, other_bit=3), 0x800720C8, 0x0000800A),
    (MemoryFault("port1_output", 8, 0, 6, 0), 0x8008E001, 0x0001000A),
    (MemoryFault("port1_decoder", 7, 6, other_row=2), 0x8007E006, 0x0000800A),
    (MemoryFault("short", 7, 8, other_row=16), 0x80071010, 0x0000800A),
]


@pytest.mark.parametrize("fault, fail, status", FULL_MASK_CASES)
def test_full_mask_fault_runs(fault, fail, status):
    model = quiet_model(emulators=1, memory_faults=[fault])
    assert run_self_test(model) == MBIST_STEPS_HISTORY + MBIST_LATENCY == 15364
    assert read(model, ADDRESS_MBIST_FAIL) == fail
    assert mbist_status(model) == status


def cell_value(bits, background, polarity, address, bit):
    return background_word(bits, background, polarity, address) >> bit & 1


@pytest.mark.parametrize("bits, rows, words", [(HISTORY_MACRO_BITS, RING_RECORDS, 8),
                                               (BUNCH_MACRO_BITS, BUNCH_MACRO_ROWS, 4)])
def test_checkerboard_of_the_array(bits, rows, words):
    # place bit i of address a at word line a div words, column i * words + a mod words
    columns = bits * words
    lines = rows // words
    for polarity in (0, 1):
        array = [[None] * columns for _ in range(lines)]
        for address in range(rows):
            for bit in range(bits):
                array[address // words][bit * words + address % words] = \
                    cell_value(bits, BACKGROUND_CHECKERBOARD, polarity, address, bit)
        for line in range(lines):
            for column in range(columns):
                value = array[line][column]
                if line + 1 < lines:
                    assert array[line + 1][column] != value, (polarity, line, column)
                if column + 1 < columns:
                    assert array[line][column + 1] != value, (polarity, line, column)

    # "0" is a word of ones where the word line's address bit and bit 0 differ
    line_bit = 3 if words == 8 else 2
    ones = (1 << bits) - 1
    for address in range(rows):
        zero = ones if (address >> line_bit & 1) != (address & 1) else 0
        assert background_word(bits, BACKGROUND_CHECKERBOARD, 0, address) == zero, address
        assert background_word(bits, BACKGROUND_CHECKERBOARD, 1, address) == zero ^ ones, address


def checkerboard_first_failure(fault, rows):
    # Run only the checkerboard's port 0 March C- on one macro and give its first failure
    macro = MacroUnderTest(fault.macro, [0] * rows, [fault])
    for element, background, row, read_polarity, write_polarity, port in march_steps(rows, False):
        if background != BACKGROUND_CHECKERBOARD or element is None:
            continue
        if read_polarity is not None:
            if macro.read(row) != background_word(macro.bits, background, read_polarity, row):
                return row, element
        if write_polarity is not None:
            macro.write(row, background_word(macro.bits, background, write_polarity, row))
    return None


@pytest.mark.parametrize("fault, rows, first", [
    (MemoryFault("short", 7, 8, other_row=16), RING_RECORDS, (16, 1, 0, 7)),
    (MemoryFault("short", 8, 1000, other_row=1015), RING_RECORDS, (1008, 1, 0, 8)),
    (MemoryFault("short", 1, 4, other_row=8), BUNCH_MACRO_ROWS, (8, 1, 0, 1)),
    (MemoryFault("short", 4, 509, other_row=506), BUNCH_MACRO_ROWS, (508, 1, 0, 4)),
])
def test_word_line_short(fault, rows, first):
    # Solid data finds the short once element 1 has written the lower line, and the
    # checkerboard at its first read, since the two lines cannot hold opposite data.
    model = quiet_model(emulators=1, memory_faults=[fault])
    run_self_test(model)
    assert read(model, ADDRESS_MBIST_FAIL) == fail_word(*first)
    assert mbist_status(model) == MBIST_DONE | MBIST_READY | (1 << (8 + fault.macro))

    words = 8 if rows == RING_RECORDS else 4
    lower_line = min(fault.row, fault.other_row) // words
    assert checkerboard_first_failure(fault, rows) == (lower_line * words, 1)


@pytest.mark.parametrize("fault, first", [
    (MemoryFault("port1_decoder", 7, 6, other_row=2), (6, 6, 1, 7)),
    (MemoryFault("port1_decoder", 7, 2, other_row=6), (2, 7, 1, 7)),
    (MemoryFault("port1_decoder", 8, 1022, other_row=1016), (1022, 6, 1, 8)),
    (MemoryFault("port1_decoder", 8, 1016, other_row=1022), (1016, 7, 1, 8)),
])
def test_port1_alias_between_rows_of_equal_data(fault, first):
    # one read of port 1 per row cannot tell these rows apart
    for polarity in (0, 1):
        assert background_word(HISTORY_MACRO_BITS, BACKGROUND_CHECKERBOARD, polarity, fault.row) == \
            background_word(HISTORY_MACRO_BITS, BACKGROUND_CHECKERBOARD, polarity, fault.other_row)

    model = quiet_model(emulators=1, memory_faults=[fault])
    run_self_test(model, 1 << fault.macro)
    assert read(model, ADDRESS_MBIST_FAIL) == fail_word(*first)
    assert mbist_status(model) == MBIST_DONE | MBIST_READY | (1 << (8 + fault.macro))


def test_port1_elements_write_through_port_0():
    # element 6 leaves "1" of the checkerboard in every row, element 7 "0"
    steps = list(march_steps(RING_RECORDS, True))
    port1 = [step for step in steps if step[5] == 1]
    assert [step[0] for step in port1] == [6] * RING_RECORDS + [7] * RING_RECORDS
    assert [step[2] for step in port1] == list(range(RING_RECORDS)) + list(range(RING_RECORDS - 1, -1, -1))
    assert {step[1] for step in port1} == {BACKGROUND_CHECKERBOARD}
    assert {(step[0], step[3], step[4]) for step in port1} == {(6, 0, 1), (7, 1, 0)}
    assert steps[-RING_RECORDS:] == [(None, 0, row, None, 0, 0) for row in range(RING_RECORDS)]
    assert steps[12 * RING_RECORDS:14 * RING_RECORDS] == port1
    assert [step for step in march_steps(BUNCH_MACRO_ROWS, False) if step[5] == 1] == []
