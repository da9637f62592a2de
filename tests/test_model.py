# Reference model tests

import random
import sys
from pathlib import Path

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
    STATUS_RULES_IDLE, STATUS_RUNNING, PhasmidDtuModel,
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


def running_model(rules=(), emulators=(), revision="frozen"):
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
    assert read(model, ADDRESS_ID) == 0x50445401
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
    for address in (0x0002, 0x0024, 0x003C, 0x0070, 0x009C, 0x01C0,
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
    assert model.apb_read(ADDRESS_ID) == (0x50445401, 0)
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


# Metal revision

def test_block_id_of_each_revision():
    assert read(PhasmidDtuModel(), ADDRESS_ID) == 0x50445401
    assert read(PhasmidDtuModel(revision="frozen"), ADDRESS_ID) == 0x50445401
    assert read(PhasmidDtuModel(revision="metal"), ADDRESS_ID) == 0x50445402
    try:
        PhasmidDtuModel(revision="eco")
    except ValueError:
        pass
    else:
        raise AssertionError("an unknown revision was taken")


def test_prevent_high_bit():
    # the metal revision stores the bit beside RUN, and a core reset clears it
    model = PhasmidDtuModel(revision="metal")
    assert read(model, ADDRESS_CTRL) == 0
    write(model, ADDRESS_CTRL, CTRL_PREVENT_HIGH)
    assert read(model, ADDRESS_CTRL) == CTRL_PREVENT_HIGH
    write(model, ADDRESS_CTRL, 0xFFFFFFFF)
    assert read(model, ADDRESS_CTRL) == CTRL_RUN | CTRL_PREVENT_HIGH
    model.pulse_core_reset()
    assert read(model, ADDRESS_CTRL) == 0

    # the frozen block ignores it
    model = PhasmidDtuModel()
    write(model, ADDRESS_CTRL, CTRL_RUN | CTRL_PREVENT_HIGH)
    assert read(model, ADDRESS_CTRL) == CTRL_RUN


def test_prevent_high_vetoes_high_priority_at_the_threshold():
    # depth 3, readout 4, threshold 2: high-priority items stop at the threshold
    # exactly as low-priority ones do, and the buffer never fills
    model = running_model(emulators=[(2, 3, 4, 2)], revision="metal")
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


def test_prevent_high_gates_the_after_veto_word():
    model = running_model(emulators=[(0, 4, 6, 1)], revision="metal")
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


def test_metal_revision_with_the_bit_clear_behaves_as_frozen():
    configuration = dict(rules=[(0, (3, 7)), (1, (20, 64))],
                         emulators=[(0, 2, 3, 1), (1, 8, 9, 3), (2, 40, 30, 0)])
    frozen = running_model(**configuration)
    metal = running_model(**configuration, revision="metal")
    frozen_crossings, metal_crossings = random_traffic([frozen, metal], 11, 2000)
    assert frozen_crossings == metal_crossings
    for address in (ADDRESS_CAUSE_DEAD + 4 * cause for cause in range(7)):
        assert read(frozen, address) == read(metal, address)


def test_veto_equation_of_the_metal_revision():
    model = running_model(rules=[(0, (3, 7))], emulators=[(0, 2, 3, 1), (1, 8, 9, 3)], revision="metal")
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
