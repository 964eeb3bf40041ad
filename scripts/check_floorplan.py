"""usage: openroad -python -exit scripts/check_floorplan.py FLOORPLAN_ODB PLACED_ODB
       openroad -python -exit scripts/check_floorplan.py --break PLACED_ODB BROKEN_ODB

The limits are the flow settings that make exports from flow/config.mk. The pins are
held to flow/pins_release_1_2.csv, or to the table that PIN_TABLE names.
"""

import csv
import os
import re
import sys

import odb

import pin_table

TOLERANCE_PCT = 1.0
MIN_SOUTH_GAP = 40.0
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MASTERS = {
    "well_buffer": "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "emission_table": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "survivor_ring": "RM_IHPSG13_1P_512x64_c2_bm_bist",
}
EDGES = [("s_axis_", "west"), ("m_axis_", "east"), ("", "south")]
PIN_TABLE = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow",
                                          "pins_release_1_2.csv"))
PIN_TOLERANCE = 0.001

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def setting(name):
    if name not in os.environ:
        sys.exit(f"error: flow setting {name} is not in the environment; run through make")
    return os.environ[name]


def load(path):
    if not os.path.exists(path):
        sys.exit(f"error: {path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def memories(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = re.search(r"(well_buffer|emission_table|survivor_ring)\\?\[(\d+)\\?\]", inst.getName())
        if not match:
            fail(f"macro {inst.getName()} belongs to no memory group")
            continue
        group, index = match.group(1), int(match.group(2))
        if inst.getMaster().getName() != MASTERS[group]:
            fail(f"{group}[{index}] is a {inst.getMaster().getName()}")
        found[(group, index)] = inst
    return found


def planned_places(block, found):
    """Lower-left corner and orientation of every memory by the floorplan rules."""
    left, bottom, right, top = box_um(block, block.getCoreArea())
    channel = float(setting("CHANNEL_WIDTH"))
    size = {key: (microns(block, inst.getMaster().getWidth()), microns(block, inst.getMaster().getHeight()))
            for key, inst in found.items()}
    buffer_width, buffer_height = size[("well_buffer", 0)]
    table_width, table_height = size[("emission_table", 0)]
    ring_width, ring_height = size[("survivor_ring", 0)]
    gap = (right - left - buffer_width - table_width - ring_width) / 2
    table_left = left + buffer_width + gap
    ring_left = right - ring_width
    south = bottom + channel
    return {
        ("well_buffer", 0): (left, top - buffer_height, "R0"),
        ("emission_table", 0): (table_left, top - table_height, "R0"),
        ("survivor_ring", 0): (ring_left, top - ring_height, "R0"),
        ("well_buffer", 3): (left, south, "MX"),
        ("emission_table", 1): (table_left, south, "MX"),
        ("survivor_ring", 1): (ring_left, south, "MX"),
        ("well_buffer", 1): (left, top - 2 * buffer_height - channel, "R0"),
        ("well_buffer", 2): (left, south + buffer_height + channel, "MX"),
    }


def check_utilization(path):
    _, block = load(path)
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    left, bottom, right, top = box_um(block, block.getCoreArea())
    utilization = 100.0 * area / ((right - left) * (top - bottom))
    target = float(setting("BLOCK_UTILIZATION"))
    print(f"utilization at the floorplan: {utilization:.2f}% (target {target:.0f}%)")
    if abs(utilization - target) > TOLERANCE_PCT:
        fail(f"utilization {utilization:.2f}% is off the target {target:.0f}% by more than {TOLERANCE_PCT}")


def check_outline(block):
    left, bottom, right, top = box_um(block, block.getDieArea())
    width, height = right - left, top - bottom
    aspect = float(setting("DIE_ASPECT_RATIO"))
    print(f"die {width:.2f} x {height:.2f} um, aspect {width / height:.4f}")
    if abs(width / height - aspect) > 1e-3:
        fail(f"die aspect {width / height:.4f} is not {aspect}, wide side horizontal")


def check_macros(db, block, found):
    grid = db.getTech().getManufacturingGrid()
    expected = [(group, index) for group, count in (("well_buffer", 4), ("emission_table", 2), ("survivor_ring", 2))
                for index in range(count)]
    missing = [key for key in expected if key not in found]
    for group, index in missing:
        fail(f"memory {group}[{index}] not found")
    if missing:
        return
    for (group, index), (x, y, orientation) in planned_places(block, found).items():
        inst = found[(group, index)]
        box = inst.getBBox()
        if box.xMin() % grid or box.yMin() % grid:
            fail(f"{group}[{index}] is off the manufacturing grid")
        placed = box_um(block, box)
        if abs(placed[0] - x) > 0.01 or abs(placed[1] - y) > 0.01 or inst.getOrient() != orientation:
            fail(f"{group}[{index}] at ({placed[0]:.3f}, {placed[1]:.3f}) {inst.getOrient()}, "
                 f"planned ({x:.3f}, {y:.3f}) {orientation}")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            fail(f"{group}[{index}] is not fixed")
    macros = list(found.values())
    for number, first in enumerate(macros):
        for second in macros[number + 1:]:
            a, b = box_um(block, first.getBBox()), box_um(block, second.getBBox())
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail(f"{first.getName()} overlaps {second.getName()}")
    core = box_um(block, block.getCoreArea())
    for inst in macros:
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
            fail(f"{inst.getName()} lies outside the core")

    south = sorted((found[("well_buffer", 3)], found[("emission_table", 1)], found[("survivor_ring", 1)]),
                   key=lambda inst: inst.getBBox().xMin())
    for west, east in zip(south, south[1:]):
        gap = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
        print(f"south strip gap {west.getName()} to {east.getName()}: {gap:.2f} um")
        if gap < MIN_SOUTH_GAP:
            fail(f"south strip gap of {gap:.2f} um is under {MIN_SOUTH_GAP:.0f} um")


def check_halos(block, found):
    halo_x, halo_y = (float(value) for value in setting("MACRO_PLACE_HALO").split())
    if halo_x <= 0 or halo_y <= 0:
        fail("the flow sets no macro halo")
    core = box_um(block, block.getCoreArea())
    regions = []
    for inst in found.values():
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        want = (max(x0 - halo_x, core[0]), max(y0 - halo_y, core[1]),
                min(x1 + halo_x, core[2]), min(y1 + halo_y, core[3]))
        covered = False
        for blockage in block.getBlockages():
            got = box_um(block, blockage.getBBox())
            if not blockage.isSoft() and all(abs(g - w) < 0.01 for g, w in zip(got, want)):
                covered = True
        if not covered:
            fail(f"{inst.getName()} has no {halo_x:.0f} by {halo_y:.0f} um keep-out")
        regions.append((inst.getName(), want))
    inside = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        for name, (a0, b0, a1, b1) in regions:
            if x0 < a1 - 1e-6 and a0 < x1 - 1e-6 and y0 < b1 - 1e-6 and b0 < y1 - 1e-6:
                inside += 1
                if inside <= 5:
                    fail(f"{inst.getName()} lies in the keep-out of {name}")
    if inside > 5:
        fail(f"{inside} cells lie in macro keep-outs in all")


def edge_of(block, box):
    die = block.getDieArea()
    sides = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
             "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(sides, key=sides.get)


def check_pins(block):
    wrong = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        want = next(edge for prefix, edge in EDGES if name.startswith(prefix))
        pins = bterm.getBPins()
        if not pins:
            fail(f"port {name} has no pin")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                edge = edge_of(block, box)
                if edge != want or layer not in SIGNAL_LAYERS:
                    wrong += 1
                    fail(f"port {name} on the {edge} edge on {layer}, wanted the {want} edge")
    return wrong


def read_pin_table(path):
    with open(path, newline="") as table:
        lines = [line for line in table if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != pin_table.COLUMNS:
        raise ValueError(f"columns {reader.fieldnames}, wanted {pin_table.COLUMNS}")
    rows = {}
    for row in reader:
        for key in pin_table.COLUMNS[4:]:
            row[key] = float(row[key])
        rows[row["name"]] = row
    if not rows:
        raise ValueError("no pins")
    return rows


def out_of_order(placed, wanted):
    """The names of placed that leave a longest common run with wanted."""
    lengths = [[0] * (len(wanted) + 1) for _ in range(len(placed) + 1)]
    for i in range(len(placed) - 1, -1, -1):
        for j in range(len(wanted) - 1, -1, -1):
            if placed[i] == wanted[j]:
                lengths[i][j] = lengths[i + 1][j + 1] + 1
            else:
                lengths[i][j] = max(lengths[i + 1][j], lengths[i][j + 1])
    kept, i, j = set(), 0, 0
    while i < len(placed) and j < len(wanted):
        if placed[i] == wanted[j]:
            kept.add(placed[i])
            i, j = i + 1, j + 1
        elif lengths[i + 1][j] >= lengths[i][j + 1]:
            i += 1
        else:
            j += 1
    return [name for name in placed if name not in kept]


def check_pin_table(block):
    path = os.environ.get("PIN_TABLE", PIN_TABLE)
    try:
        wanted = read_pin_table(path)
    except (OSError, ValueError, TypeError) as error:
        fail(f"pin table {path} cannot be read: {error}")
        return
    rows, problems = pin_table.pin_rows(block)
    for problem in problems.values():
        fail(problem)
    placed = {row["name"]: row for row in rows}

    # ports, layers, sides and boxes
    for name in sorted(set(wanted) - set(placed) - set(problems)):
        fail(f"port {name} of the pin table is missing")
    for name in sorted(set(placed) - set(wanted)):
        fail(f"port {name} is not in the pin table")
    for row in rows:
        want = wanted.get(row["name"])
        if want is None:
            continue
        for key in ("direction", "layer", "side"):
            if row[key] != want[key]:
                fail(f"port {row['name']} {key} {row[key]}, the pin table has {want[key]}")
        box = [row[key] for key in pin_table.COLUMNS[4:]]
        table_box = [want[key] for key in pin_table.COLUMNS[4:]]
        if any(abs(a - b) > PIN_TOLERANCE + 1e-9 for a, b in zip(box, table_box)):
            fail(f"port {row['name']} at ({', '.join(f'{v:.3f}' for v in box)}), "
                 f"the pin table has ({', '.join(f'{v:.3f}' for v in table_box)})")

    # order along each edge, over the ports that both put on it
    for side in pin_table.SIDES:
        table_order = sorted((row for row in wanted.values() if row["side"] == side), key=pin_table.position)
        table_names = [row["name"] for row in table_order]
        on_side = [row["name"] for row in rows if row["side"] == side and row["name"] in table_names]
        table_names = [name for name in table_names if name in on_side]
        for name in out_of_order(on_side, table_names):
            here, there = on_side.index(name), table_names.index(name)
            here = f"after {on_side[here - 1]}" if here else "first"
            there = f"after {table_names[there - 1]}" if there else "first"
            fail(f"pin order on the {side} edge: {name} is placed {here}, the pin table has it {there}")
    print(f"pin table {path}: {len(wanted)} pins, {len(rows)} placed signal pins checked")


def check_layers(block):
    low, high = setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER")
    for layer in (low, high):
        if layer not in SIGNAL_LAYERS:
            fail(f"signal routing reaches {layer}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    # the router reaches cell pins through short Metal1 stubs, so only layers above
    # the top signal layer fail
    allowed = ["Metal1"] + SIGNAL_LAYERS
    decoder = odb.dbWireDecoder()
    segments = ("PATH", "JUNCTION", "SHORT", "VWIRE")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder.begin(net.getWire())
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if any(step == getattr(odb.dbWireDecoder, kind) for kind in segments):
                layer = decoder.getLayer().getName()
            elif step == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer().getName()
            elif step == odb.dbWireDecoder.VIA:
                layer = decoder.getVia().getTopLayer().getName()
            else:
                continue
            if layer not in allowed:
                fail(f"net {net.getName()} is routed on {layer}")
                break


def is_flop(master):
    return re.match(r"sg13g2_s?df", master.getName()) is not None


def clock_root(iterm):
    """The port that clocks a pin, traced back through buffers, inverters and clock gates."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        name = inst.getMaster().getName()
        pin = "CLK" if "lgcp" in name else "A"
        iterm = inst.findITerm(pin)
        if iterm is None:
            return None
    return None


def scan_source(iterm):
    """The flop or port that drives a scan input, traced back through buffers."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if not re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
            return inst
        iterm = inst.findITerm("A")
    return None


def check_scan(block):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    print(f"{len(flops)} flops, {len(plain)} without scan")
    for inst in plain[:5]:
        fail(f"flop {inst.getName()} is a {inst.getMaster().getName()}, not a scan flop")
    if len(plain) > 5:
        fail(f"{len(plain)} flops are not scan flops in all")
    # a scan input joined to its own flop's output is a placeholder until stitching
    successor = {}
    for inst in flops:
        scd = inst.findITerm("SCD")
        source = scan_source(scd) if scd is not None else None
        if source is not None and source.getName() != inst.getName():
            successor[source.getName()] = inst
    if not successor:
        print("chains: not stitched yet, not checked")
        return
    for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
        if not bterm.getName().startswith("scan_in"):
            continue
        chain = []
        name = bterm.getName()
        while name in successor and successor[name] not in chain:
            chain.append(successor[name])
            name = successor[name].getName()
        clocks = {clock_root(inst.findITerm("CLK")) for inst in chain}
        print(f"chain {bterm.getName()}: {len(chain)} flops on {', '.join(sorted(str(c) for c in clocks))}")
        if len(clocks) > 1:
            fail(f"chain {bterm.getName()} mixes clocks {sorted(str(c) for c in clocks)}")
        if chain and "first_stage" in chain[-1].getName():
            fail(f"chain {bterm.getName()} ends on synchronizer stage {chain[-1].getName()}")


def check(floorplan_path, placed_path):
    check_utilization(floorplan_path)
    db, block = load(placed_path)
    check_outline(block)
    found = memories(block)
    check_macros(db, block, found)
    check_halos(block, found)
    check_pins(block)
    check_pin_table(block)
    check_layers(block)
    check_scan(block)
    if failures:
        print(f"floorplan check: {len(failures)} failures")
        sys.exit(1)
    print("floorplan check: passed")


def pin_box(bterm):
    box = next(box for bpin in bterm.getBPins() for box in bpin.getBoxes())
    return box.getTechLayer(), box


def reshape(bterm, layer, shape):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            odb.dbBox_destroy(box)
        odb.dbBox_create(bpin, layer, *shape)


def break_copy(placed_path, broken_path):
    """One fault of each kind: a moved and a turned macro, a narrow south gap, a pin on
    the wrong edge, a pin one track off its place, two pins swapped, a cell in a
    keep-out, a flop without scan, and a chain that mixes clocks and ends on a
    synchronizer's first stage."""
    db, block = load(placed_path)
    dbu = block.getDbUnitsPerMicron()
    found = memories(block)
    ring = found[("survivor_ring", 1)]
    ring.setPlacementStatus("PLACED")
    x, y = ring.getLocation()
    ring.setLocation(x - 70 * dbu, y)
    turned = found[("well_buffer", 1)]
    turned.setPlacementStatus("PLACED")
    turned.setOrient("MX")
    die = block.getDieArea()
    bterm = next(bterm for bterm in block.getBTerms() if bterm.getName().startswith("m_axis_tdata"))
    reshape(bterm, db.getTech().findLayer("Metal3"),
            (die.xMin(), die.yMax() // 2, die.xMin() + 400, die.yMax() // 2 + 200))

    moved = block.findBTerm("reg_req")
    layer, box = pin_box(moved)
    grid = block.findTrackGrid(layer)
    if pin_table.side_of(die, box) in ("north", "south"):
        step = (grid.getGridPatternX(0)[2], 0)
    else:
        step = (0, grid.getGridPatternY(0)[2])
    reshape(moved, layer,
            (box.xMin() + step[0], box.yMin() + step[1], box.xMax() + step[0], box.yMax() + step[1]))

    tvalid, tlast = block.findBTerm("s_axis_tvalid"), block.findBTerm("s_axis_tlast")
    (valid_layer, valid_box), (last_layer, last_box) = pin_box(tvalid), pin_box(tlast)
    valid_shape = (valid_box.xMin(), valid_box.yMin(), valid_box.xMax(), valid_box.yMax())
    reshape(tvalid, last_layer, (last_box.xMin(), last_box.yMin(), last_box.xMax(), last_box.yMax()))
    reshape(tlast, valid_layer, valid_shape)

    table = found[("emission_table", 0)].getBBox()
    victim = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced())
    victim.setLocation(table.xMin(), table.yMin() - 2 * dbu)
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    first = next(inst for inst in flops if clock_root(inst.findITerm("CLK")) == "core_clk")
    last = next(inst for inst in flops
                if "first_stage" in inst.getName() and clock_root(inst.findITerm("CLK")) == "cfg_clk")
    port = block.findBTerm("scan_in[0]")
    if port.getNet() is None:
        port.connect(odb.dbNet_create(block, "scan_in[0]"))
    for inst, net in ((first, port.getNet()), (last, first.findITerm("Q").getNet())):
        inst.findITerm("SCD").disconnect()
        inst.findITerm("SCD").connect(net)
    flop = odb.dbInst_create(block, db.findMaster("sg13g2_dfrbpq_1"), "plain_flop")
    flop.setLocation(die.xMax() // 2, die.yMax() // 2)
    flop.setPlacementStatus("PLACED")
    odb.write_db(db, broken_path)
    print(f"wrote {broken_path}")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if len(arguments) == 3 and arguments[0] == "--break":
        break_copy(arguments[1], arguments[2])
    elif len(arguments) == 2:
        check(*arguments)
    else:
        sys.exit(__doc__)
