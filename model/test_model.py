import random

import pytest

from basecaller_model import (
    Config,
    FlowResult,
    STATES,
    beats_from_signals,
    config_writes,
    decode_flows,
    decode_well,
    emission,
    job_calls,
    output_beats,
    pack_entry,
    predecessor,
    random_config,
    random_signals,
    table_params,
    traceback_jobs,
    uniform_config,
    wells_from_beats,
)
from schedule_model import (
    check_schedule,
    decisions_per_kcycle,
    decode_by_schedule,
    three_lane_figures,
    turn_length,
)


def level_config(w: int, penalty: int = 0, phred: list[int] | None = None) -> Config:
    """Expected level 256 h for every state, band and nucleotide."""
    tables = [[pack_entry((256 * (a & 7), w, 0), (256 * (a & 7), w, 0)) for a in range(256)] for _ in range(2)]
    return Config([penalty] * 16, [j % 4 for j in range(32)],
                  list(phred) if phred is not None else list(range(32)), tables)


# predecessors

def test_predecessor_pattern():
    assert predecessor(0, 0, 0) == (1, 8)
    assert predecessor(0, 0, 1) == (4 * 1 + 3, 12)
    assert predecessor(0, 0, 2) == (4 * 2 + 0, 2)
    assert predecessor(7, 3, 7) == (4 * 7 + 0, 11)
    assert predecessor(7, 3, 0) == (4 * 0 + 2, 15)
    assert predecessor(7, 3, 1) == (4 * 1 + 3, 1)
    assert predecessor(3, 2, 3) == (4 * 3 + 3, 10)
    assert predecessor(3, 2, 4) == (4 * 4 + 1, 14)
    assert predecessor(3, 2, 6) == (4 * 6 + 2, 6)


# emission

def test_emission_small_values():
    assert emission(256, 0, 128, 3) == 3 + 128
    assert emission(1, 0, 255, 9) == 9
    assert emission(0, 0, 0, 200) == 200


def test_emission_square_needs_23_bits():
    # d = -2048 squares to 2^22
    assert emission(-2048, 0, 255, 255) == 255 + 16320
    assert emission(0, 2048, 255, 255) == 16575
    assert emission(-32768, 32767, 255, 255) == 16575
    assert emission(-2049, 0, 1, 0) == 64
    assert emission(2047, 0, 255, 0) == 16304
    assert emission(32767, -32768, 255, 0) == 16304


def test_table_params_indexing():
    tables = [[0] * 256 for _ in range(2)]
    # flow 200: band 3, flow order entry 8
    flow_order = [0] * 32
    flow_order[200 % 32] = 2
    entry = (3 << 5) | (2 << 3) | 5
    tables[0][entry] = pack_entry((-3, 17, 200), (1000, 255, 1))
    tables[1][entry] = pack_entry((-32768, 0, 0), (32767, 1, 2))
    config = Config([0] * 16, flow_order, [0] * 32, tables)
    assert table_params(config, 200, 5, 0) == (-3, 17, 200)
    assert table_params(config, 200, 5, 1) == (1000, 255, 1)
    assert table_params(config, 200, 5, 2) == (-32768, 0, 0)
    assert table_params(config, 200, 5, 3) == (32767, 1, 2)
    assert table_params(config, 201, 5, 0) == (0, 0, 0)
    assert table_params(config, 200 - 64, 5, 0) == (0, 0, 0)


# compare select, saturation and ties

def test_flow_zero_pattern_and_saturation():
    first = decode_flows([0], uniform_config(penalty=100, mu=0, w=0, o=7))[0]
    for h in range(8):
        assert first.metrics[4 * h:4 * h + 4] == [107, 107, 65535, 107]
        assert first.margins[4 * h:4 * h + 4] == [0, 31, 0, 31]
        in_phase = 2 if h == 0 else 1 if h == 7 else 0
        assert first.pointers[4 * h:4 * h + 4] == [in_phase, (h + 1) % 8, 0, h]
    assert first.argmin == 0
    assert first.end_margin == 0


def test_saturation_with_largest_penalty():
    config = uniform_config(penalty=4095, mu=0, w=255, o=255)
    first = decode_flows([-2048], config)[0]
    assert [first.metrics[s] for s in range(2, 32, 4)] == [65535] * 8
    assert first.metrics[0] == 4095 + 16575


def test_all_equal_ties_take_lowest_index():
    config = uniform_config(penalty=100, mu=0, w=0, o=7, phred=[40 + m for m in range(24)] + [0] * 8)
    results = decode_flows([0, 0, 0, 0], config)
    for result in results[1:]:
        assert result.metrics == [107] * STATES
        assert result.margins == [0] * STATES
        assert result.argmin == 0
        assert result.end_margin == 0
    second = results[1]
    assert second.pointers[0] == 0
    assert second.pointers[1] == 1
    assert second.pointers[2] == 0
    assert second.pointers[4 * 7 + 2] == 0
    assert second.pointers[4 * 7 + 3] == 1
    assert results[2].pointers == [0] * STATES
    # path 3, 2, 1, 0 from flow 0 up to argmin 0 at flow 3
    assert decode_well([0, 0, 0, 0], config) == [(0, 40)] * 4


def test_end_margin_uses_other_lengths():
    first = decode_flows([0], level_config(w=3))[0]
    assert first.metrics[0] == 0
    assert first.metrics[1] == 0
    assert first.metrics[4] == 3
    assert first.argmin == 0
    assert first.end_margin == 3


# quality

def test_quality_comes_from_next_flow():
    phred = [2 * m for m in range(32)]
    signals = [0, 256, 512, 256, 0, 768, 256, 0, 512, 256, 640, 0, 0, 256, 0, 0]
    calls = decode_well(signals, level_config(w=255, penalty=10, phred=phred))
    assert [h for h, _ in calls[:10]] == [0, 1, 2, 1, 0, 3, 1, 0, 2, 1]
    assert calls[10][0] in (2, 3)
    assert calls[11][0] == 0
    assert calls[10][1] == 0
    assert calls[11][1] == 62
    assert calls[9][1] == 62


def test_last_flow_quality_is_end_margin():
    config = level_config(w=3, phred=[m + 1 for m in range(32)])
    signals = [256, 0, 0, 0]
    last = decode_flows(signals, config)[3]
    assert last.argmin == 0
    assert last.end_margin == 3
    assert last.margins[0] == 6
    assert decode_well(signals, config)[3] == (0, 4)


# traceback jobs

def spans(flow_count):
    return [(job.final, job.start_flow, job.first_call, job.last_call) for job in traceback_jobs(flow_count)]


def test_job_boundaries():
    assert spans(4) == [(True, 3, 0, 3)]
    assert spans(96) == [(True, 95, 0, 95)]
    assert spans(100) == [(False, 95, 0, 31), (True, 99, 32, 99)]
    assert spans(128) == [(False, 95, 0, 31), (True, 127, 32, 127)]
    assert spans(132) == [(False, 95, 0, 31), (False, 127, 32, 63), (True, 131, 64, 131)]
    blocks = [(False, 95 + 32 * j, 32 * j, 32 * j + 31) for j in range(13)]
    assert spans(512) == blocks + [(True, 511, 416, 511)]


def test_each_job_uses_its_own_path():
    # with every pointer 0, a length-0 path turns its phase each flow, so paths from
    # different start phases never merge and the margins tell them apart
    flow_count = 100
    results = []
    for flow in range(flow_count):
        argmin = 0 if flow == 95 else 2 if flow == 99 else 0
        results.append(FlowResult([0] * STATES, [0] * STATES, list(range(STATES)), argmin, 5))
    config = Config([0] * 16, [0] * 32, list(range(32)), [[0] * 256, [0] * 256])
    block, final = [job_calls(results, job, config) for job in traceback_jobs(flow_count)]
    assert sorted(block) == list(range(32))
    assert sorted(final) == list(range(32, 100))
    # block path from state 0 at flow 95 is at phase (95 - f) mod 4 at flow f
    assert block[31] == (0, (95 - 32) % 4)
    assert block[0] == (0, (95 - 1) % 4)
    assert final[98] == (0, (2 + 99 - 99) % 4)
    assert final[32] == (0, (2 + 99 - 33) % 4)
    assert final[99] == (0, 5)


def test_decode_well_gives_every_flow_once():
    rng = random.Random(7)
    config = random_config(rng)
    for flow_count in (4, 96, 100, 132):
        calls = decode_well(random_signals(rng, flow_count), config)
        assert len(calls) == flow_count
        assert all(0 <= h < 8 and 0 <= q < 64 for h, q in calls)
    with pytest.raises(ValueError):
        decode_well([0] * 6, config)


# stream framing

def test_wells_from_129_beats():
    first = [(0x0003_0002_0001_0000 + n, False) for n in range(128)]
    beats = first + [(0xFFFF_FFFF_FFFF_FFFF, True), (0x8000_7FFF_FFFF_0001, True)]
    wells, overflows = wells_from_beats(beats)
    assert overflows == 1
    assert len(wells) == 2
    assert len(wells[0]) == 512
    assert wells[0][:4] == [0, 1, 2, 3]
    assert wells[0][-4:] == [127, 1, 2, 3]
    assert wells[1] == [1, -1, 32767, -32768]


def test_wells_from_128_beats_without_tlast():
    beats = [(n, False) for n in range(128)]
    wells, overflows = wells_from_beats(beats)
    assert (len(wells), len(wells[0]), overflows) == (1, 512, 1)

    tail = [(5, False), (6, True), (7, True)]
    wells, overflows = wells_from_beats(beats + tail)
    assert overflows == 1
    assert [len(w) for w in wells] == [512, 4]
    assert wells[1] == [7, 0, 0, 0]


def test_wells_from_beats_ordinary():
    beats = [(n, n == 127) for n in range(128)] + [(1, False), (2, True), (3, False)]
    wells, overflows = wells_from_beats(beats)
    assert overflows == 0
    assert [len(w) for w in wells] == [512, 8]
    assert beats_from_signals(wells[1]) == [(1, False), (2, True)]


def test_output_beats_packing():
    beats = output_beats([(3, 5), (7, 63), (0, 1), (1, 0)])
    assert beats == [(0x01FF_002B, False), (0x0001_0008, True)]


def test_config_writes_map():
    rng = random.Random(3)
    config = random_config(rng)
    writes = config_writes(config)
    addresses = dict(writes)
    assert len(writes) == 16 + 32 + 32 + 2 * 512
    assert len(addresses) == len(writes)
    assert addresses[0x010 + 15] == config.penalties[15]
    assert addresses[0x020 + 31] == config.flow_order[31]
    assert addresses[0x040] == config.phred[0]
    assert addresses[0x400 + 2 * 7] == config.tables[0][7] & 0xFFFF_FFFF
    assert addresses[0x400 + 2 * 7 + 1] == config.tables[0][7] >> 32
    assert addresses[0x600 + 2 * 255 + 1] == config.tables[1][255] >> 32
    assert all(0 <= data < 1 << 32 for data in addresses.values())


# schedule

@pytest.mark.parametrize("lanes, turn, spare, figure", [(4, 8, 8, 125.0), (2, 16, 16, 62.5)])
def test_schedule(lanes, turn, spare, figure):
    report = check_schedule(lanes, [132, 4, 100, 8, 4])
    assert report["errors"] == []
    assert report["turn"] == turn
    assert report["minimum_spare"] == spare
    assert report["recursion"] == 3
    assert decisions_per_kcycle(lanes, wells=8, flows=64) == (figure, figure)


def test_schedule_rejects_per_length_gates_at_two_lanes():
    report = check_schedule(2, [8, 8], gate_width=4)
    assert any("gate" in error for error in report["errors"])


def test_three_lanes_do_not_fit():
    with pytest.raises(ValueError):
        turn_length(3)
    whole, figure, ideal = three_lane_figures()
    assert not whole
    assert round(figure, 1) == 90.9
    assert ideal == 93.75


@pytest.mark.parametrize("lanes", [4, 2])
def test_decode_by_schedule(lanes):
    rng = random.Random(11 + lanes)
    config = random_config(rng)
    wells = [random_signals(rng, n) for n in (68, 8, 36, 4)]
    scheduled = decode_by_schedule(lanes, wells, config, rng)
    for n, signals in enumerate(wells):
        assert scheduled[n] == decode_flows(signals, config)
