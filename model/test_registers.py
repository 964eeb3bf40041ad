import pytest

from basecaller_model import (
    COUNT_MODULUS,
    REG_CONTROL,
    REG_INFO,
    REG_PENALTY,
    REG_STATUS,
    REG_TABLE,
    REG_WELL_COUNT,
    STATUS_IDLE,
    STATUS_OVERFLOW,
    Registers,
)


def well_beats(beats, tlast=True):
    return [(n, tlast and n == beats - 1) for n in range(beats)]


# release 1.1

def test_revision_0_info_and_unmapped_count():
    registers = Registers()
    assert registers.read(REG_INFO) == (4, False)
    assert registers.read(REG_WELL_COUNT) == (0, True)
    assert registers.write(REG_WELL_COUNT, 0) is True
    assert Registers(lanes=2).read(REG_INFO) == (2, False)


def test_revision_0_counts_nothing():
    registers = Registers()
    registers.count_stream(well_beats(128, tlast=False) + well_beats(2))
    assert (registers.completed, registers.truncated) == (0, 0)
    assert registers.read(REG_STATUS) == (STATUS_IDLE | STATUS_OVERFLOW, False)


def test_unknown_revision_is_rejected():
    with pytest.raises(ValueError):
        Registers(revision=2)
    with pytest.raises(ValueError):
        Registers(lanes=3)


# release 1.2

def test_revision_1_info():
    assert Registers(revision=1).read(REG_INFO) == (0x14, False)
    assert Registers(revision=1, lanes=2).read(REG_INFO) == (0x12, False)


def test_well_count_fields():
    registers = Registers(revision=1)
    # a 129-beat well, 128 beats without TLAST and three dropped, an ordinary 128-beat well, two short wells
    beats = well_beats(128, tlast=False) + [(7, True)]
    beats += well_beats(128, tlast=False) + [(1, False), (2, False), (3, True)]
    beats += well_beats(128) + well_beats(1) + well_beats(9)
    registers.count_stream(beats)
    assert registers.read(REG_WELL_COUNT) == ((2 << 16) | 5, False)
    assert registers.read(REG_STATUS) == (STATUS_IDLE | STATUS_OVERFLOW, False)


def test_well_count_wraps_at_16_bits():
    registers = Registers(revision=1, completed=COUNT_MODULUS - 1, truncated=COUNT_MODULUS - 2)
    registers.edge(completed=1, truncated=1)
    assert registers.read(REG_WELL_COUNT) == (0xFFFF_0000, False)
    registers.edge(completed=3, truncated=2)
    assert registers.read(REG_WELL_COUNT) == (0x0001_0003, False)


def test_well_count_write_is_refused_without_effect():
    registers = Registers(revision=1, completed=9, truncated=3)
    for data in (0, 0xFFFF_FFFF, 0x0003_0009):
        assert registers.write(REG_WELL_COUNT, data) is True
    assert registers.write(REG_INFO, 0x7) is True
    assert registers.edge((True, REG_WELL_COUNT, 0), completed=1) == (0, True)
    assert registers.read(REG_WELL_COUNT) == (0x0003_000A, False)
    assert registers.read(REG_INFO) == (0x14, False)


def test_well_count_any_time():
    registers = Registers(revision=1, enable=1, completed=2)
    assert registers.read(REG_WELL_COUNT, idle=False) == (2, False)
    assert registers.read(REG_PENALTY, idle=False) == (0, True)


def test_read_at_the_edge_of_a_change_gets_the_old_value():
    registers = Registers(revision=1, completed=4, truncated=1)
    assert registers.edge((False, REG_WELL_COUNT, 0), completed=1) == (0x0001_0004, False)
    assert registers.edge((False, REG_WELL_COUNT, 0), truncated=1) == (0x0001_0005, False)
    assert registers.edge((False, REG_WELL_COUNT, 0)) == (0x0002_0005, False)


def test_overflow_set_wins_over_clear():
    registers = Registers(revision=1)
    registers.edge((True, REG_STATUS, STATUS_OVERFLOW), truncated=1)
    assert registers.read(REG_STATUS) == (STATUS_IDLE | STATUS_OVERFLOW, False)
    assert registers.write(REG_STATUS, STATUS_OVERFLOW) is False
    assert registers.read(REG_STATUS) == (STATUS_IDLE, False)
    assert registers.truncated == 1


def test_core_reset_clears_counts_and_cfg_reset_leaves_them():
    registers = Registers(revision=1)
    registers.write(REG_CONTROL, 1)
    registers.count_stream(well_beats(128, tlast=False) + [(0, True)] + well_beats(3))
    registers.cfg_reset()
    assert registers.read(REG_WELL_COUNT) == (0x0001_0002, False)
    assert registers.read(REG_CONTROL) == (1, False)
    registers.core_reset()
    assert registers.read(REG_WELL_COUNT) == (0, False)
    assert registers.read(REG_STATUS) == (STATUS_IDLE, False)
    assert registers.read(REG_CONTROL) == (0, False)
    assert registers.read(REG_TABLE + 5) == (None, False)
