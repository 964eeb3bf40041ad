"""usage: python3 flow/count.py STAT_JSON (the output of yosys stat -json)

Logic cells exclude buffers, ties and the memories themselves.
"""

import json
import sys

PLAN = {
    "emission lanes": (["emission_lane", "carry_save_tree"], 8000),
    "ACS lanes": (["acs_lane"], 10000),
    "metric store and predecessor muxes": (["metric_store", "flow_minimum"], 9000),
    "traceback and quality": (["traceback", "traceback_engine", "survivor_writer", "job_queue"], 3000),
    "buffers, sequencer, framing": (["stream_input", "well_buffers", "slot_sequencer", "call_output",
                                     "emission_tables", "sram_512x16", "sram_256x64", "sram_512x64"], 2500),
    "register port": (["reg_port_cfg", "reg_port_core", "config_regs"], 800),
}


def base_name(module):
    """Module name without yosys's prefix and the instance path that it appends."""
    name = module.lstrip("\\")
    if name.startswith("$paramod"):
        name = name.split("\\")[1]
    return name.split("$")[0]


def is_logic(cell_type):
    return cell_type.startswith("sg13g2_") and not cell_type.startswith(("sg13g2_buf_", "sg13g2_tie"))


def main(path):
    modules = {name.lstrip("\\"): stats for name, stats in json.load(open(path))["modules"].items()}
    instances = {}

    def visit(module, count):
        instances[module] = instances.get(module, 0) + count
        for cell_type, number in modules[module]["num_cells_by_type"].items():
            if cell_type.lstrip("\\") in modules:
                visit(cell_type.lstrip("\\"), count * number)

    top = next(name for name in modules if base_name(name) == "basecaller")
    visit(top, 1)

    rows = {}
    for module, count in instances.items():
        stats = modules[module]
        logic = sum(number for cell_type, number in stats["num_cells_by_type"].items() if is_logic(cell_type))
        # yosys gives each module's area with its submodules included
        area = stats.get("area", 0.0) - sum(modules[cell_type.lstrip("\\")].get("area", 0.0) * number
                                            for cell_type, number in stats["num_cells_by_type"].items()
                                            if cell_type.lstrip("\\") in modules)
        row = rows.setdefault(base_name(module), [0, 0, 0.0])
        row[0] += count
        row[1] += logic * count
        row[2] += area * count

    print(f"{'module':<20} {'instances':>9} {'cells':>8} {'area um2':>11}")
    for name in sorted(rows):
        count, cells, area = rows[name]
        print(f"{name:<20} {count:>9} {cells:>8} {area:>11.0f}")

    print()
    print(f"{'unit':<36} {'cells':>8} {'planned':>8} {'ratio':>6} {'area um2':>11}")
    counted = set()
    for unit, (names, planned) in PLAN.items():
        cells = sum(rows[name][1] for name in names if name in rows)
        area = sum(rows[name][2] for name in names if name in rows)
        counted.update(names)
        print(f"{unit:<36} {cells:>8} {planned:>8} {cells / planned:>6.2f} {area:>11.0f}")
    rest = [name for name in rows if name not in counted]
    cells = sum(rows[name][1] for name in rest)
    area = sum(rows[name][2] for name in rest)
    print(f"{'other (' + ', '.join(sorted(rest)) + ')':<36} {cells:>8} {'':>8} {'':>6} {area:>11.0f}")
    total = sum(row[1] for row in rows.values())
    print(f"{'total':<36} {total:>8} {sum(p for _, p in PLAN.values()):>8}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
