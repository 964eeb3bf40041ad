import random
from dataclasses import dataclass, field

STATES = 32
LENGTHS = 8
PHASES = 4
MAX_FLOWS = 512
MAX_BEATS = 128
BLOCK_DEPTH = 96
BLOCK_CALLS = 32
METRIC_MAX = 0xFFFF
MARGIN_MAX = 31
INITIAL_OTHER = 0xFFFF

REG_CONTROL = 0x000
REG_STATUS = 0x001
REG_INFO = 0x002
REG_WELL_COUNT = 0x003
REG_PENALTY = 0x010
REG_FLOW_ORDER = 0x020
REG_PHRED = 0x040
REG_TABLE = 0x400
REG_TABLE_STRIDE = 0x200

STATUS_IDLE = 0x1
STATUS_OVERFLOW = 0x2
STATUS_PARTIAL = 0x4
COUNT_MODULUS = 1 << 16

# revision 0 is release 1.1, revision 1 is release 1.2 (INFO.REVISION and WELL_COUNT)
REVISIONS = (0, 1)


@dataclass
class Config:
    penalties: list[int]
    flow_order: list[int]
    phred: list[int]
    tables: list[list[int]]

    def __post_init__(self):
        check_list("penalties", self.penalties, 16, 12)
        check_list("flow_order", self.flow_order, 32, 2)
        check_list("phred", self.phred, 32, 6)
        if len(self.tables) != 2:
            raise ValueError("tables: need 2 tables")
        for k, table in enumerate(self.tables):
            check_list(f"tables[{k}]", table, 256, 64)


@dataclass
class FlowResult:
    metrics: list[int]
    pointers: list[int]
    margins: list[int]
    argmin: int
    end_margin: int


@dataclass
class Job:
    final: bool
    start_flow: int
    first_call: int
    last_call: int


def check_list(name, values, count, bits):
    if len(values) != count:
        raise ValueError(f"{name}: need {count} values, got {len(values)}")
    for value in values:
        if not 0 <= value < (1 << bits):
            raise ValueError(f"{name}: {value} does not fit {bits} bits unsigned")


def state(h: int, p: int) -> int:
    return PHASES * h + p


def length_of(s: int) -> int:
    return s // PHASES


def phase_of(s: int) -> int:
    return s % PHASES


def predecessor(h: int, p: int, i: int) -> tuple[int, int]:
    """State at the previous flow and penalty index of predecessor i of state (h, p)."""
    if i == h:
        return state(i, (p + 1) % PHASES), 8 + p
    if i == (h + 1) % LENGTHS:
        return state(i, (p + 3) % PHASES), 12 + p
    return state(i, p), i


PREDECESSORS = [[predecessor(length_of(s), phase_of(s), i) for i in range(LENGTHS)] for s in range(STATES)]


def sat12(value: int) -> int:
    return max(-2048, min(2047, value))


def sat16(value: int) -> int:
    return min(METRIC_MAX, value)


def signed16(value: int) -> int:
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def emission(x: int, mu: int, w: int, o: int) -> int:
    d = sat12(x - mu)
    return o + ((w * d * d) >> 16)


def table_entry(flow: int, nucleotide: int, h: int) -> int:
    band = flow // 64
    return (band << 5) | (nucleotide << 3) | h


def table_params(config: Config, flow: int, h: int, p: int) -> tuple[int, int, int]:
    if not 0 <= flow < MAX_FLOWS:
        raise ValueError(f"flow {flow} outside 0..{MAX_FLOWS - 1}")
    nucleotide = config.flow_order[flow % 32]
    word = config.tables[p // 2][table_entry(flow, nucleotide, h)]
    half = (word >> (32 * (p % 2))) & 0xFFFFFFFF
    return signed16(half >> 16), (half >> 8) & 0xFF, half & 0xFF


def initial_metrics() -> list[int]:
    return [0 if phase_of(s) == 0 else INITIAL_OTHER for s in range(STATES)]


def compare_select(candidates: list[int]) -> tuple[int, int, int]:
    """(best, pointer, second) of eight candidates, the lowest index winning a tie."""
    pointer = 0
    for i in range(1, LENGTHS):
        if candidates[i] < candidates[pointer]:
            pointer = i
    best = candidates[pointer]
    second = min(c for i, c in enumerate(candidates) if i != pointer)
    return best, pointer, second


def acs_state(s: int, stored: list[int], minimum: int, penalties: list[int], e: int) -> tuple[int, int, int]:
    """New metric, pointer and margin of state s."""
    candidates = [stored[q] + penalties[index] for q, index in PREDECESSORS[s]]
    best, pointer, second = compare_select(candidates)
    metric = sat16(best - minimum + e)
    margin = min(second - best, MARGIN_MAX)
    return metric, pointer, margin


def flow_summary(metrics: list[int]) -> tuple[int, int]:
    """argmin (lowest state wins a tie) and end_margin of one flow."""
    argmin = min(range(STATES), key=lambda s: (metrics[s], s))
    best = metrics[argmin]
    other = min(metrics[s] for s in range(STATES) if length_of(s) != length_of(argmin))
    return argmin, min(other - best, MARGIN_MAX)


def check_signals(signals: list[int]):
    if not 1 <= len(signals) <= MAX_FLOWS:
        raise ValueError(f"{len(signals)} flows outside 1..{MAX_FLOWS}")
    for x in signals:
        if not -0x8000 <= x <= 0x7FFF:
            raise ValueError(f"signal {x} does not fit 16 bits signed")


def decode_flows(signals: list[int], config: Config) -> list[FlowResult]:
    check_signals(signals)
    results = []
    stored = initial_metrics()
    minimum = 0
    for flow, x in enumerate(signals):
        metrics = [0] * STATES
        pointers = [0] * STATES
        margins = [0] * STATES
        for s in range(STATES):
            e = emission(x, *table_params(config, flow, length_of(s), phase_of(s)))
            metrics[s], pointers[s], margins[s] = acs_state(s, stored, minimum, config.penalties, e)
        argmin, end_margin = flow_summary(metrics)
        results.append(FlowResult(metrics, pointers, margins, argmin, end_margin))
        stored = metrics
        minimum = metrics[argmin]
    return results


def traceback_jobs(flow_count: int) -> list[Job]:
    """Block jobs in flow order, then the final job."""
    last = flow_count - 1
    jobs = []
    start = BLOCK_DEPTH - 1
    while start < last:
        first = start - (BLOCK_DEPTH - 1)
        jobs.append(Job(False, start, first, first + BLOCK_CALLS - 1))
        start += BLOCK_CALLS
    jobs.append(Job(True, last, BLOCK_CALLS * len(jobs), last))
    return jobs


def trace_path(results: list[FlowResult], start_flow: int, stop_flow: int) -> dict[int, int]:
    """States from argmin(start_flow) down to stop_flow, keyed by flow."""
    s = results[start_flow].argmin
    path = {start_flow: s}
    for flow in range(start_flow, stop_flow, -1):
        s = PREDECESSORS[s][results[flow].pointers[s]][0]
        path[flow - 1] = s
    return path


def job_calls(results: list[FlowResult], job: Job, config: Config) -> dict[int, tuple[int, int]]:
    path = trace_path(results, job.start_flow, job.first_call)
    calls = {}
    for flow in range(job.first_call, job.last_call + 1):
        if job.final and flow == job.start_flow:
            margin = results[flow].end_margin
        else:
            margin = results[flow + 1].margins[path[flow + 1]]
        calls[flow] = (length_of(path[flow]), config.phred[margin])
    return calls


def decode_well(signals: list[int], config: Config) -> list[tuple[int, int]]:
    """(length, quality) of every flow, each given by the job that owns it."""
    if len(signals) % 4 or not 4 <= len(signals) <= MAX_FLOWS:
        raise ValueError(f"a well has 4 to {MAX_FLOWS} flows in whole beats, got {len(signals)}")
    results = decode_flows(signals, config)
    calls = {}
    for job in traceback_jobs(len(signals)):
        for flow, call in job_calls(results, job, config).items():
            assert flow not in calls
            calls[flow] = call
    assert sorted(calls) == list(range(len(signals)))
    return [calls[flow] for flow in range(len(signals))]


def wells_from_beats(beats: list[tuple[int, bool]]) -> tuple[list[list[int]], int]:
    """Split accepted s_axis beats into wells.

    A well closes at a beat with TLAST, or at its 128th beat. In the second case
    the overflow count goes up and every later beat through the next TLAST is
    dropped. A well still open after the last beat (a partly filled buffer) is
    left out of the result.
    """
    wells = []
    overflows = 0
    current = []
    dropping = False
    for tdata, tlast in beats:
        if dropping:
            dropping = not tlast
            continue
        current.extend(signed16(tdata >> (16 * j)) for j in range(4))
        if tlast:
            wells.append(current)
            current = []
        elif len(current) == 4 * MAX_BEATS:
            wells.append(current)
            current = []
            overflows += 1
            dropping = True
    return wells, overflows


def beats_from_signals(signals: list[int]) -> list[tuple[int, bool]]:
    """s_axis beats of one well, TLAST on the last."""
    if len(signals) % 4:
        raise ValueError("a well has whole beats")
    beats = []
    for n in range(0, len(signals), 4):
        tdata = 0
        for j in range(4):
            tdata |= (signals[n + j] & 0xFFFF) << (16 * j)
        beats.append((tdata, n + 4 == len(signals)))
    return beats


def call_word(length: int, quality: int) -> int:
    return ((quality & 0x3F) << 3) | (length & 0x7)


def output_beats(calls: list[tuple[int, int]]) -> list[tuple[int, bool]]:
    if len(calls) % 2 or not calls:
        raise ValueError("a well gives whole beats of two calls")
    beats = []
    for n in range(0, len(calls), 2):
        tdata = call_word(*calls[n]) | (call_word(*calls[n + 1]) << 16)
        beats.append((tdata, n + 2 == len(calls)))
    return beats


def expected_output(beats: list[tuple[int, bool]], config: Config) -> list[tuple[int, bool]]:
    """m_axis beats for a run of accepted s_axis beats under one configuration."""
    wells, _ = wells_from_beats(beats)
    out = []
    for signals in wells:
        out.extend(output_beats(decode_well(signals, config)))
    return out


def config_writes(config: Config) -> list[tuple[int, int]]:
    """Register writes that load penalties, flow order, Phred table and both emission tables.

    CONTROL is not written. The writes are accepted only while ENABLE is 0 and
    the decoder is idle.
    """
    writes = [(REG_PENALTY + i, value) for i, value in enumerate(config.penalties)]
    writes += [(REG_FLOW_ORDER + j, value) for j, value in enumerate(config.flow_order)]
    writes += [(REG_PHRED + m, value) for m, value in enumerate(config.phred)]
    for k, table in enumerate(config.tables):
        for a, word in enumerate(table):
            for b in range(2):
                writes.append((REG_TABLE + REG_TABLE_STRIDE * k + 2 * a + b, (word >> (32 * b)) & 0xFFFFFFFF))
    return writes


def pack_half(mu: int, w: int, o: int) -> int:
    return ((mu & 0xFFFF) << 16) | ((w & 0xFF) << 8) | (o & 0xFF)


def pack_entry(low: tuple[int, int, int], high: tuple[int, int, int]) -> int:
    """Table word from the (mu, w, o) of phase class 2k (bits 31:0) and 2k + 1."""
    return pack_half(*low) | (pack_half(*high) << 32)


def uniform_config(penalty: int, mu: int, w: int, o: int, phred: list[int] | None = None) -> Config:
    """Every penalty equal and every state given the same (mu, w, o)."""
    word = pack_entry((mu, w, o), (mu, w, o))
    return Config(
        penalties=[penalty] * 16,
        flow_order=[j % 4 for j in range(32)],
        phred=list(phred) if phred is not None else list(range(32)),
        tables=[[word] * 256 for _ in range(2)],
    )


def random_config(rng: random.Random) -> Config:
    """Parameters with expected levels near 256 h, so that lengths are separable."""
    tables = [[0] * 256 for _ in range(2)]
    for k in range(2):
        for a in range(256):
            h = a & 7
            halves = []
            for _ in range(2):
                mu = 256 * h + rng.randint(-40, 40)
                halves.append((mu, rng.randint(8, 255), rng.randint(0, 60)))
            tables[k][a] = pack_entry(*halves)
    return Config(
        penalties=[rng.randint(0, 4095) if rng.random() < 0.05 else rng.randint(0, 120) for _ in range(16)],
        flow_order=[rng.randint(0, 3) for _ in range(32)],
        phred=[rng.randint(0, 63) for _ in range(32)],
        tables=tables,
    )


def random_signals(rng: random.Random, flow_count: int) -> list[int]:
    return [max(-0x8000, min(0x7FFF, 256 * rng.choice([0, 0, 0, 1, 1, 2, 3, 7]) + rng.randint(-200, 200)))
            for _ in range(flow_count)]


# register map

FIELDS = (
    (REG_PENALTY, 16, 0xFFF),
    (REG_FLOW_ORDER, 32, 0x3),
    (REG_PHRED, 32, 0x3F),
    (REG_TABLE, 2 * REG_TABLE_STRIDE, 0xFFFFFFFF),
)


def field_mask(address: int) -> int | None:
    """Mask of a configuration register, None for any other address."""
    for base, count, mask in FIELDS:
        if base <= address < base + count:
            return mask
    return None


@dataclass
class Registers:
    """Register map seen at the port, one core_clk edge at a time.

    INFO.REVISION and WELL_COUNT exist from revision 1 (release 1.2).
    """
    revision: int = 0
    lanes: int = 4
    enable: int = 0
    overflow: int = 0
    completed: int = 0
    truncated: int = 0
    fields: dict[int, int] = field(init=False, default_factory=dict)

    def __post_init__(self):
        if self.revision not in REVISIONS:
            raise ValueError(f"revision {self.revision} is not one of {REVISIONS}")
        if self.lanes not in (2, 4):
            raise ValueError(f"ACS_LANES {self.lanes} is not 2 or 4")
        self.clear_fields()

    def clear_fields(self):
        # emission-table entries are undefined until written, every other field reads zero
        self.fields = {address: 0 for base, count, _ in FIELDS[:3] for address in range(base, base + count)}

    def mapped(self, address: int) -> bool:
        if field_mask(address) is not None:
            return True
        if address == REG_WELL_COUNT:
            return self.revision >= 1
        return address in (REG_CONTROL, REG_STATUS, REG_INFO)

    def refused(self, address: int, write: bool, idle: bool = True) -> bool:
        if not self.mapped(address):
            return True
        if field_mask(address) is not None:
            return bool(self.enable) or not idle
        return write and address in (REG_INFO, REG_WELL_COUNT)

    def value(self, address: int, idle: bool = True, partial: bool = False) -> int | None:
        """Read value of a mapped address, None for a table entry not written since a core reset."""
        if address == REG_CONTROL:
            return self.enable
        if address == REG_STATUS:
            return ((STATUS_PARTIAL if partial else 0) | (STATUS_OVERFLOW if self.overflow else 0)
                    | (STATUS_IDLE if idle else 0))
        if address == REG_INFO:
            return (self.revision << 4) | self.lanes
        if address == REG_WELL_COUNT:
            return (self.truncated << 16) | self.completed
        return self.fields.get(address)

    def edge(self, access=None, completed: int = 0, truncated: int = 0,
             idle: bool = True, partial: bool = False) -> tuple[int | None, bool]:
        """One core_clk edge: an access sampled at it and the wells counted at it.

        access is (write, address, data) or None. Returns (read data, error), with
        zero for a write or a refused access. An OVERFLOW set at the edge wins over a
        clear written at the same edge.
        """
        read_data, error = 0, False
        if access is not None:
            write, address, data = access
            if self.refused(address, write, idle):
                error = True
            elif write:
                self.apply_write(address, data)
            else:
                read_data = self.value(address, idle, partial)
        if self.revision >= 1:
            self.completed = (self.completed + completed) % COUNT_MODULUS
            self.truncated = (self.truncated + truncated) % COUNT_MODULUS
        if truncated:
            self.overflow = 1
        return read_data, error

    def apply_write(self, address: int, data: int):
        if address == REG_CONTROL:
            self.enable = data & 1
        elif address == REG_STATUS:
            if data & STATUS_OVERFLOW:
                self.overflow = 0
        else:
            self.fields[address] = data & field_mask(address)

    def read(self, address: int, idle: bool = True, partial: bool = False) -> tuple[int | None, bool]:
        return self.edge((False, address, 0), idle=idle, partial=partial)

    def write(self, address: int, data: int, idle: bool = True) -> bool:
        return self.edge((True, address, data), idle=idle)[1]

    def count_stream(self, beats: list[tuple[int, bool]]):
        """Counts after a run of accepted s_axis beats has been decoded and drained."""
        wells, overflows = wells_from_beats(beats)
        self.edge(completed=len(wells), truncated=overflows)

    def core_reset(self):
        self.enable = 0
        self.overflow = 0
        self.completed = 0
        self.truncated = 0
        self.clear_fields()

    def cfg_reset(self):
        """A cfg reset clears only the cfg_clk side of the port, so no register changes."""
