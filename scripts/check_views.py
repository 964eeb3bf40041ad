"""usage: python3 scripts/check_views.py --views DIR --odb ODB --sdc SDC --work DIR --corner NAME LIBS [--corner ...]
       python3 scripts/check_views.py --break VIEWS BROKEN

The views are DIR/basecaller.lef, basecaller.v and, for each corner, basecaller_NAME.lib
and basecaller_NAME.spef. SDC is the copy of the functional constraints that the Liberty
was written from. LIBS lists the corner's cell and memory Liberty files, separated by spaces.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

# the model and the routed block are timed by the same timer on the same
# parasitics, so setup and hold agree to the printed digits. the clock-to-output
# tables lump the port net's wire with the external load, which put them 2.0 to
# 2.5 ps from the routed nets at 10 fF (route-2, all three corners). 10 ps keeps
# clear of that and still catches a 10 fF load left in the constraints (43 to
# 52 ps), a driving cell left in (0.10 to 0.17 ns) or a second corner in the
# session (about 1 ns)
TOLERANCE_NS = 0.010
LOAD_PF = 0.010
CHECKED = ("s_axis_", "m_axis_", "reg_")
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SESSION_TIMEOUT = 1800
HERE = os.path.dirname(os.path.abspath(__file__))

failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= 60:
        print(f"FAIL {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
        return None
    with open(path) as handle:
        return handle.read()


def netlist_ports(text):
    module = re.search(r"^module\s+basecaller\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail("the netlist has no module basecaller")
        return {}, []
    ports = {}
    declared = []
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", module.group(2), re.M):
        declared.append((direction, high, low, name))
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    header = [name.strip() for name in module.group(1).split(",")]
    for _, _, _, name in declared:
        if name not in header:
            fail(f"netlist port {name} is declared but not in the module header")
    return ports, declared


def lef_macro(text):
    macro = re.search(r"^MACRO\s+basecaller\s*$(.*?)^END\s+basecaller", text, re.S | re.M)
    if not macro:
        fail("the LEF has no macro basecaller")
        return None
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes(pin),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return {
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obstructions": shapes(obstruction.group(1)) if obstruction else [],
    }


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if match:
            found.append((layer, *(float(value) for value in match.groups())))
    return found


def liberty_pins(text):
    cell = re.search(r"cell\s*\(\s*\"?basecaller\"?\s*\)", text)
    if not cell:
        fail("a Liberty file has no cell basecaller")
        return {}
    return {name: direction for name, direction in
            re.findall(r"pin\(\"?([^\")]+)\"?\)\s*\{\s*direction\s*:\s*(\w+)", text[cell.end():])}


def clock_tree(text, clock):
    pin = re.search(r"pin\(\"?%s\"?\)\s*\{(.*?)\n    \}" % clock, text, re.S)
    values = {}
    if pin:
        for kind, value in re.findall(r"timing_type\s*:\s*(\w+)_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\(\"([-\d.]+)", pin.group(1)):
            values[kind] = float(value)
    return values


def compare_ports(netlist, lef, liberties):
    signals = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    # the timing model lists the supplies as inputs without arcs
    supplies = set(lef["pins"]) - set(signals)
    views = [("LEF", signals)]
    views += [(label, {name: direction for name, direction in ports.items() if name not in supplies})
              for label, ports in liberties]
    for label, ports in views:
        for name in sorted(set(netlist) - set(ports)):
            fail(f"port {name} is in the netlist but not in the {label}")
        for name in sorted(set(ports) - set(netlist)):
            fail(f"port {name} is in the {label} but not in the netlist")
        for name in sorted(set(ports) & set(netlist)):
            if ports[name] != netlist[name]:
                fail(f"port {name} is {ports[name]} in the {label} and {netlist[name]} in the netlist")
    print(f"ports: {len(netlist)} in the netlist, compared with the LEF and {len(liberties)} Liberty files")


def edge(shape, width, height):
    _, x0, y0, x1, y1 = shape
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(gaps, key=gaps.get), min(gaps.values())


def pin_plan(lef, floorplan):
    """The pin plan of flow/pins.tcl: well-signal stream on the west edge between
    well_buffer[1] and [2], call stream on the east edge between the rings, core_clk
    and its reset below the gap between emission_table[1] and survivor_ring[1], and
    every other signal on the south edge."""
    memories = floorplan["memory"]
    needed = ["well_buffer[1]", "well_buffer[2]", "survivor_ring[0]", "survivor_ring[1]",
              "emission_table[1]"]
    names = {}
    for short in needed:
        match = [name for name in memories if f"{short}." in name]
        if len(match) != 1:
            fail(f"the floorplan has no single memory {short}")
            return
        names[short] = memories[match[0]]
    width, height = floorplan["die"][2], floorplan["die"][3]
    if lef["size"] is None or abs(lef["size"][0] - width) > 1e-3 or abs(lef["size"][1] - height) > 1e-3:
        fail(f"LEF size {lef['size']} differs from the die {width} x {height}")
    plan = [
        ("s_axis_", "west", (names["well_buffer[2]"][3], names["well_buffer[1]"][1])),
        ("m_axis_", "east", (names["survivor_ring[1]"][3], names["survivor_ring[0]"][1])),
        ("core_clk", "south", (names["emission_table[1]"][2], names["survivor_ring[1]"][0])),
        ("core_rst_n", "south", (names["emission_table[1]"][2], names["survivor_ring[1]"][0])),
        ("", "south", (0.0, width)),
    ]
    counts = defaultdict(int)
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] != "SIGNAL":
            continue
        _, wanted, (low, high) = next(rule for rule in plan if name.startswith(rule[0]))
        if not pin["shapes"]:
            fail(f"LEF pin {name} has no shape")
        for shape in pin["shapes"]:
            side, gap = edge(shape, width, height)
            along = (shape[2] + shape[4]) / 2 if side in ("west", "east") else (shape[1] + shape[3]) / 2
            if side != wanted or gap > 1e-3:
                fail(f"LEF pin {name} on the {side} edge ({gap:.3f} um in), planned on the {wanted} edge")
            elif not low <= along <= high:
                fail(f"LEF pin {name} at {along:.2f} um along the {side} edge, planned between {low:.2f} and {high:.2f}")
            if shape[0] not in SIGNAL_LAYERS:
                fail(f"LEF pin {name} on {shape[0]}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
            counts[(side, shape[0])] += 1
    for (side, layer), count in sorted(counts.items()):
        print(f"pins: {count} on the {side} edge on {layer}")


def layers(lef):
    width, height = lef["size"] or (0.0, 0.0)
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in supplies or supplies[net]["use"] != use:
            fail(f"LEF has no {use.lower()} pin {net}")
    for name, pin in supplies.items():
        wrong = {shape[0] for shape in pin["shapes"]} - {SUPPLY_LAYER}
        if wrong:
            fail(f"supply pin {name} has shapes on {sorted(wrong)}, not only on {SUPPLY_LAYER}")
        print(f"supply: {name} has {len(pin['shapes'])} straps on {SUPPLY_LAYER}")
    for layer in OBSTRUCTED:
        covered = any(shape[0] == layer and shape[1] <= 0 and shape[2] <= 0 and shape[3] >= width - 1e-3
                      and shape[4] >= height - 1e-3 for shape in lef["obstructions"])
        if not covered:
            fail(f"LEF obstruction on {layer} does not cover the outline")
    extra = {shape[0] for shape in lef["obstructions"]} - set(OBSTRUCTED) - {SUPPLY_LAYER}
    if extra:
        fail(f"LEF obstructions on {sorted(extra)}")
    for name, pin in lef["pins"].items():
        if any(shape[0] == CHIP_LAYER for shape in pin["shapes"]):
            fail(f"LEF pin {name} has a shape on {CHIP_LAYER}")
    if any(shape[0] == CHIP_LAYER for shape in lef["obstructions"]):
        fail(f"LEF obstructs {CHIP_LAYER}")


def session(command, environment, log):
    environment = {**os.environ, **environment}
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]} session failed ({error}), see {log}")
        return False
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
        fail(f"{command[0]} session exited {result.returncode}, see {log}")
        return False
    return True


def figures(path):
    found = {}
    floorplan = {"memory": {}, "die": None, "clock": {}}
    if not os.path.isfile(path):
        fail(f"{path} was not written")
        return found, floorplan
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "memory":
                floorplan["memory"][words[1].replace("\\", "")] = tuple(float(value) for value in words[2:6])
            elif words[0] == "die":
                floorplan["die"] = tuple(float(value) for value in words[1:5])
            elif words[0] == "clock":
                floorplan["clock"][words[1]] = tuple(float(value) for value in words[2:5]) + (int(words[5]),)
            else:
                found[(words[0], words[1], words[2])] = float(words[3])
    return found, floorplan


def check_sdc(source, copy):
    text = read(source)
    if text is None:
        return False
    for command in ("set_driving_cell", "set_load"):
        if re.search(rf"^\s*{command}\b", text, re.M):
            fail(f"{source} has {command}, which the timing model would count into its arcs")
    dropped = r"^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay|set_timing_derate|set_clock_uncertainty|source)\b"
    lines = [line for line in text.splitlines() if not re.match(dropped, line) and "at_mean_arrival" not in line]
    with open(copy, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return True


def wrapper(declared, path):
    names = [name for _, _, _, name in declared]
    lines = [f"module views_wrapper ({', '.join(names)});"]
    for direction, high, low, name in declared:
        lines.append(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};")
    lines.append(f"  basecaller block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check_timing(corner, block, model):
    keys = sorted(key for key in set(block) | set(model) if key[1].startswith(CHECKED))
    worst = {}
    counts = defaultdict(int)
    for key in keys:
        kind, port, clock = key
        if key not in model:
            fail(f"{corner}: the Liberty has no {kind} arc of {port} to {clock}, the block has {block[key]:.4f} ns")
            continue
        if key not in block:
            fail(f"{corner}: the Liberty has a {kind} arc of {port} to {clock} ({model[key]:.4f} ns), the block has none")
            continue
        difference = model[key] - block[key]
        if abs(difference) > TOLERANCE_NS:
            fail(f"{corner}: {kind} {port} to {clock} is {model[key]:.4f} ns in the Liberty "
                 f"and {block[key]:.4f} ns in the block")
        counts[kind] += 1
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port, model[key], block[key])
    for kind in ("setup", "hold", "output_max", "output_min"):
        if kind not in worst:
            fail(f"{corner}: no {kind} figure at the checked ports")
            continue
        difference, port, liberty, routed = worst[kind]
        print(f"{corner}: {kind:10s} {counts[kind]:3d} ports, worst difference {difference * 1000:+7.2f} ps at {port} "
              f"({liberty:.4f} ns against {routed:.4f} ns)")


def check(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    views = arguments.views
    netlist, declared = netlist_ports(read(os.path.join(views, "basecaller.v")) or "")
    lef_text = read(os.path.join(views, "basecaller.lef"))
    lef = lef_macro(lef_text) if lef_text else None
    liberties = []
    texts = {}
    for corner, _ in arguments.corner:
        text = read(os.path.join(views, f"basecaller_{corner}.lib"))
        if text is not None:
            texts[corner] = text
            liberties.append((f"{corner} Liberty", liberty_pins(text)))
    if lef:
        compare_ports(netlist, lef, liberties)
        layers(lef)

    sdc = os.path.join(arguments.work, "check.sdc")
    sdc_ready = check_sdc(arguments.sdc, sdc)
    wrapper_path = os.path.join(arguments.work, "wrapper.v")
    wrapper(declared, wrapper_path)
    floorplan = None
    for corner, libraries in arguments.corner:
        spef = os.path.join(views, f"basecaller_{corner}.spef")
        if not (sdc_ready and corner in texts and os.path.isfile(spef) and declared):
            fail(f"{corner}: timing not compared, an input is missing")
            continue
        block_out = os.path.join(arguments.work, f"block_{corner}.txt")
        model_out = os.path.join(arguments.work, f"model_{corner}.txt")
        for path in (block_out, model_out):
            if os.path.exists(path):
                os.remove(path)
        common = {"SDC": sdc, "LOAD": str(LOAD_PF)}
        script = os.path.join(HERE, "check_views.tcl")
        session(["openroad", "-no_splash", "-threads", "2", "-exit", script],
                {**common, "SIDE": "block", "ODB": arguments.odb, "LIBS": libraries, "SPEF": spef, "OUT": block_out},
                os.path.join(arguments.work, f"block_{corner}.log"))
        session(["sta", "-no_splash", "-exit", script],
                {**common, "SIDE": "model", "MODEL": os.path.join(views, f"basecaller_{corner}.lib"),
                 "WRAPPER": wrapper_path, "OUT": model_out},
                os.path.join(arguments.work, f"model_{corner}.log"))
        block, layout = figures(block_out)
        model, _ = figures(model_out)
        if block and model:
            check_timing(corner, block, model)
        for clock, (low, mean, high, count) in sorted(layout["clock"].items()):
            tree = clock_tree(texts[corner], clock)
            if abs(tree.get("max", float("inf")) - high) > TOLERANCE_NS:
                fail(f"{corner}: the Liberty's latest clock tree path of {clock} is {tree.get('max')} ns, "
                     f"the block's latest register {high:.4f} ns")
            print(f"{corner}: {clock} arrives at {count} registers between {low:.3f} and {high:.3f} ns, "
                  f"mean {mean:.3f} ns; the Liberty's clock tree path is {tree.get('min', float('nan')):.3f} "
                  f"to {tree.get('max', float('nan')):.3f} ns")
        if floorplan is None and layout["die"]:
            floorplan = layout
    if lef and floorplan:
        pin_plan(lef, floorplan)
    elif lef:
        fail("pin plan not checked, the floorplan was not read")
    if failures:
        print(f"views check: FAIL, {len(failures)} failures")
        sys.exit(1)
    print(f"views check: passed, tolerance {TOLERANCE_NS * 1000:.0f} ps")


def shift_values(text, start, pattern, amount):
    """Adds amount to every number in the values of the groups matching pattern,
    inside the pin group that begins at start."""
    end = text.find("pin(", start + 4)
    end = len(text) if end < 0 else end
    section = text[start:end]

    def shifted(match):
        numbers = ",".join(f"{float(value) + amount:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}{numbers}"'
    section = re.sub(pattern, shifted, section)
    return text[:start] + section + text[end:]


def break_views(source, target):
    """One fault of each kind: a port missing from the netlist, a pin on the wrong
    edge, the typical model missing, and at the fast corner a clock-to-output 50 ps
    late and a hold time 20 ps short, as a load or a second corner left in the
    session would give."""
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for name in os.listdir(source):
        path = os.path.join(source, name)
        if name.endswith(".spef"):
            os.symlink(path, os.path.join(target, name))
        elif os.path.isfile(path):
            shutil.copy(path, target)

    path = os.path.join(target, "basecaller.v")
    text = read(path)
    text = re.sub(r"(^module\s+basecaller\s*\([^;]*?)\breg_we,\s*", r"\1", text, count=1, flags=re.M)
    text = re.sub(r"^\s*input\s+reg_we\s*;\n", "", text, count=1, flags=re.M)
    with open(path, "w") as handle:
        handle.write(text)

    path = os.path.join(target, "basecaller.lef")
    text = read(path)
    width = float(re.search(r"SIZE\s+([\d.]+)", text).group(1))
    pin = re.search(r"PIN s_axis_tvalid\b.*?RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", text, re.S)
    x0, y0, x1, y1 = (float(value) for value in pin.groups())
    moved = f"RECT  {width - (x1 - x0):g} {y0:g} {width:g} {y1:g}"
    text = text[:pin.start(1) - len("RECT  ")] + moved + text[pin.end(4):]
    with open(path, "w") as handle:
        handle.write(text)

    for name in os.listdir(target):
        if name.startswith("basecaller_typ") and name.endswith(".lib"):
            os.remove(os.path.join(target, name))

    fast = [name for name in os.listdir(target) if name.startswith("basecaller_fast") and name.endswith(".lib")]
    if len(fast) != 1:
        sys.exit("error: no single fast Liberty to break")
    path = os.path.join(target, fast[0])
    text = read(path)
    start = text.index('pin("m_axis_tvalid")')
    text = shift_values(text, start, r'(cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)"', 0.050)
    start = text.index('pin("s_axis_tlast")')
    text = shift_values(text, start, r'(hold_rising;\s*rise_constraint\(\w+\)\s*\{\s*values\(")([^"]*)"', -0.020)
    text = shift_values(text, start, r'(hold_rising;\s*rise_constraint\(\w+\)\s*\{\s*values\("[^"]*"\);\s*\}\s*fall_constraint\(\w+\)\s*\{\s*values\(")([^"]*)"', -0.020)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"wrote {target}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--views")
    parser.add_argument("--odb")
    parser.add_argument("--sdc")
    parser.add_argument("--work")
    parser.add_argument("--corner", nargs=2, action="append", default=[], metavar=("NAME", "LIBS"))
    parser.add_argument("--break", dest="broken", nargs=2, metavar=("VIEWS", "BROKEN"))
    arguments = parser.parse_args()
    if arguments.broken:
        break_views(*arguments.broken)
    elif arguments.views and arguments.odb and arguments.sdc and arguments.work and arguments.corner:
        check(arguments)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
