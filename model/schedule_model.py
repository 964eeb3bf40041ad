import bisect
import random
import sys
from collections import defaultdict
from dataclasses import dataclass

from basecaller_model import (
    PHASES,
    MARGIN_MAX,
    PREDECESSORS,
    STATES,
    FlowResult,
    acs_state,
    decode_flows,
    emission,
    initial_metrics,
    length_of,
    phase_of,
    random_config,
    random_signals,
    table_params,
)

SLOTS = 2
STAGE_E1 = 3
STAGE_A1 = 4
STAGE_A3 = 6
RECURSION_ALLOWANCE = 8
LANE_OPTIONS = (4, 2)


@dataclass
class Item:
    cycle: int
    slot: int
    slot_cycle: int
    well: int
    flow: int
    last: bool


def turn_length(lanes: int) -> int:
    if lanes <= 0 or STATES % lanes:
        raise ValueError(f"{lanes} lanes do not divide {STATES} states into whole slot cycles")
    return STATES // lanes


def lane_states(lanes: int, slot_cycle: int) -> list[int]:
    return [lanes * slot_cycle + k for k in range(lanes)]


def gate_states(width: int, group: int) -> list[int]:
    """Metric flops clocked by gate group when each gate covers width states."""
    return list(range(width * group, width * (group + 1)))


def issue_items(lanes: int, lengths: list[int]):
    """Items in issue order, with the oldest waiting well taken by the first free slot turn."""
    turn = turn_length(lanes)
    waiting = list(range(len(lengths)))
    current = [None] * SLOTS
    cycle = 0
    while waiting or any(c is not None for c in current):
        slot = (cycle // turn) % SLOTS
        slot_cycle = cycle % turn
        if slot_cycle == 0:
            if current[slot] is None:
                if waiting:
                    current[slot] = [waiting.pop(0), 0]
            else:
                current[slot][1] += 1
        if current[slot] is not None:
            well, flow = current[slot]
            last = flow == lengths[well] - 1
            yield Item(cycle, slot, slot_cycle, well, flow, last)
            if last and slot_cycle == turn - 1:
                current[slot] = None
        cycle += 1


def check_schedule(lanes: int, lengths: list[int], gate_width: int | None = None) -> dict:
    """Run the slot schedule for wells of the given lengths and check its hazards."""
    turn = turn_length(lanes)
    items = list(issue_items(lanes, lengths))
    errors = []

    # states per flow
    processed = defaultdict(list)
    for item in items:
        processed[item.well, item.flow].extend(lane_states(lanes, item.slot_cycle))
    for (well, flow), states in processed.items():
        if sorted(states) != list(range(STATES)):
            errors.append(f"well {well} flow {flow}: states {sorted(states)}")
    if len(processed) != sum(lengths):
        errors.append(f"{len(processed)} flows decided, {sum(lengths)} expected")

    # metric reads and writes
    reads = []
    writes = defaultdict(list)
    gate_errors = 0
    width = lanes if gate_width is None else gate_width
    for item in items:
        bank = item.flow % 2
        if item.flow > 0:
            for s in lane_states(lanes, item.slot_cycle):
                for entry, _ in PREDECESSORS[s]:
                    reads.append((item.cycle + STAGE_A1, item.slot, 1 - bank, entry, item.well, item.flow))
        written = lane_states(lanes, item.slot_cycle)
        clocked = gate_states(width, written[0] // width)
        if sorted(clocked) != sorted(written):
            gate_errors += 1
        for entry in clocked:
            writes[item.slot, bank, entry].append((item.cycle + STAGE_A3, item.well, item.flow, entry in written))
    if gate_errors:
        errors.append(f"{gate_errors} gate openings clock flops of states not written in that cycle")

    collisions = 0
    stale = 0
    write_cycles = {key: [h[0] for h in history] for key, history in writes.items()}
    for cycle, slot, bank, entry, well, flow in reads:
        history = writes[slot, bank, entry]
        cycles = write_cycles.get((slot, bank, entry), [])
        position = bisect.bisect_left(cycles, cycle)
        if position < len(cycles) and cycles[position] == cycle:
            collisions += 1
        if position == 0 or history[position - 1][1:] != (well, flow - 1, True):
            stale += 1
    if collisions:
        errors.append(f"{collisions} A1 reads meet a write of the same bank entry")
    if stale:
        errors.append(f"{stale} A1 reads see a metric other than the previous flow's")

    # running minimum against the next flow's first A3
    complete = {}
    first_a3 = {}
    for item in items:
        if item.slot_cycle == turn - 1:
            complete[item.well, item.flow] = item.cycle + STAGE_A3
        if item.slot_cycle == 0:
            first_a3[item.well, item.flow] = item.cycle + STAGE_A3
    minimum_spare = min(first_a3[well, flow + 1] - complete[well, flow] - 1
                        for well, flow in complete if (well, flow + 1) in first_a3)
    if minimum_spare < 0:
        errors.append(f"running minimum late by {-minimum_spare} cycles")

    # recursion from metric read to metric write
    recursion = STAGE_A3 - STAGE_A1 + 1
    if recursion > RECURSION_ALLOWANCE:
        errors.append(f"recursion takes {recursion} cycles")

    return {
        "lanes": lanes,
        "turn": turn,
        "items": items,
        "errors": errors,
        "minimum_spare": minimum_spare,
        "recursion": recursion,
    }


def decisions_per_kcycle(lanes: int, wells: int = 8, flows: int = 512) -> tuple[float, float]:
    """Figure while both slots are busy, and the figure over the window from the
    end of the second well to the end of the last well."""
    turn = turn_length(lanes)
    done = defaultdict(list)
    end = {}
    for item in issue_items(lanes, [flows] * wells):
        if item.slot_cycle == turn - 1:
            done[item.slot].append(item.cycle + STAGE_A3)
            if item.last:
                end[item.well] = item.cycle + STAGE_A3
    start = max(cycles[0] for cycles in done.values())
    stop = min(cycles[-1] for cycles in done.values())
    count = sum(1 for cycles in done.values() for c in cycles if start < c <= stop)
    busy = 1000 * count / (stop - start)
    order = sorted(end, key=end.get)
    window = end[order[-1]] - end[order[1]]
    return busy, 1000 * flows * (len(order) - 2) / window


def three_lane_figures() -> tuple[bool, float, float]:
    """Whether three lanes divide the states, the figure of an 11-cycle turn, and the ideal."""
    lanes = 3
    whole = STATES % lanes == 0
    turn = -(-STATES // lanes)
    return whole, 1000 / turn, 1000 * lanes / STATES


def decode_by_schedule(lanes: int, wells: list[list[int]], config, rng: random.Random) -> list[list[FlowResult]]:
    """Decode wells cycle by cycle in hardware order, with two metric banks per slot."""
    turn = turn_length(lanes)
    items = list(issue_items(lanes, [len(w) for w in wells]))

    # stale bank contents, never to be used at flow 0
    banks = [[[rng.randint(0, 0xFFFF) for _ in range(STATES)] for _ in range(2)] for _ in range(SLOTS)]
    minimum = [rng.randint(0, 0xFFFF) for _ in range(SLOTS)]
    running = [None] * SLOTS
    flow_metrics = [dict() for _ in range(SLOTS)]
    signal = [None] * SLOTS
    results = [[None] * len(w) for w in wells]

    by_stage = defaultdict(list)
    for item in items:
        by_stage[item.cycle + STAGE_E1].append(("e1", item))
        by_stage[item.cycle + STAGE_A1].append(("a1", item))
        by_stage[item.cycle + STAGE_A3].append(("a3", item))
    pending = {}

    for cycle in sorted(by_stage):
        updates = []
        minimum_updates = []
        for stage, item in by_stage[cycle]:
            key = (item.slot, item.well, item.flow, item.slot_cycle)
            states = lane_states(lanes, item.slot_cycle)
            if stage == "e1":
                if item.slot_cycle == 0:
                    signal[item.slot] = wells[item.well][item.flow]
                x = signal[item.slot]
                pending[key] = {"e": [emission(x, *table_params(config, item.flow, length_of(s), phase_of(s)))
                                      for s in states]}
            elif stage == "a1":
                if item.flow == 0:
                    pending[key]["stored"] = initial_metrics()
                else:
                    pending[key]["stored"] = list(banks[item.slot][(item.flow - 1) % 2])
            else:
                work = pending.pop(key)
                m = 0 if item.flow == 0 else minimum[item.slot]
                if item.slot_cycle == 0:
                    running[item.slot] = None
                    flow_metrics[item.slot] = {}
                for s, e in zip(states, work["e"]):
                    metric, pointer, margin = acs_state(s, work["stored"], m, config.penalties, e)
                    updates.append((item.slot, item.flow % 2, s, metric))
                    flow_metrics[item.slot][s] = (metric, pointer, margin)
                    if running[item.slot] is None or metric < running[item.slot][0]:
                        running[item.slot] = (metric, s)
                if item.slot_cycle == turn - 1:
                    record = flow_metrics[item.slot]
                    metrics = [record[s][0] for s in range(STATES)]
                    best, argmin = running[item.slot]
                    other = min(metrics[s] for s in range(STATES) if length_of(s) != length_of(argmin))
                    results[item.well][item.flow] = FlowResult(
                        metrics,
                        [record[s][1] for s in range(STATES)],
                        [record[s][2] for s in range(STATES)],
                        argmin,
                        min(other - best, MARGIN_MAX),
                    )
                    minimum_updates.append((item.slot, best))

        # register updates at the clock edge
        for slot, bank, s, metric in updates:
            banks[slot][bank][s] = metric
        for slot, best in minimum_updates:
            minimum[slot] = best
    return results


def main() -> int:
    failed = False
    rng = random.Random(2024)
    lengths = [512, 100, 4, 8, 132, 96, 512, 4]

    for lanes in LANE_OPTIONS:
        report = check_schedule(lanes, lengths)
        sustained, window = decisions_per_kcycle(lanes)
        print(f"ACS_LANES = {lanes}: turn {report['turn']} cycles, {len(report['items'])} items")
        print(f"  every state once per flow, banks, gates: {'ok' if not report['errors'] else 'FAIL'}")
        for error in report["errors"]:
            print(f"    {error}")
        print(f"  recursion {report['recursion']} of {RECURSION_ALLOWANCE} cycles")
        print(f"  running minimum complete {report['minimum_spare']} cycles before the next first A3")
        print(f"  decisions per 1000 cycles: {sustained:g} with both slots busy, {window:g} over the well window")
        failed |= bool(report["errors"])

        config = random_config(rng)
        wells = [random_signals(rng, n) for n in (132, 64, 100, 4, 8)]
        scheduled = decode_by_schedule(lanes, wells, config, rng)
        same = all(scheduled[n] == decode_flows(w, config) for n, w in enumerate(wells))
        print(f"  decode by schedule of {len(wells)} wells equals decode_flows: {'yes' if same else 'NO'}")
        failed |= not same

    per_length = check_schedule(2, [8, 8], gate_width=PHASES)
    print(f"ACS_LANES = 2 with one gate per length: {'rejected' if per_length['errors'] else 'NOT rejected'}")
    for error in per_length["errors"]:
        print(f"    {error}")
    failed |= not per_length["errors"]

    whole, figure, ideal = three_lane_figures()
    try:
        turn_length(3)
        schedulable = True
    except ValueError:
        schedulable = False
    print(f"ACS_LANES = 3: whole slot cycles {'yes' if whole else 'no'}, "
          f"11-cycle turn gives {figure:.1f} against {ideal:.2f} per 1000 cycles")
    failed |= schedulable

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
