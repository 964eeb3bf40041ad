#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROW = re.compile(r"^(E[123]|A[0123])\s+(\d+\.\d+)\s+(\S+)\s+(\S+)$")


def write_rst(path, rows, summary):
    header = ("Stage", "Delay (ns)", "Startpoint", "Endpoint")
    table = [header] + [(stage, delay, start, end) for stage, delay, start, end in rows]
    widths = [max(len(row[column]) for row in table) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in table[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    for line in summary:
        lines.extend(["", line])
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="per-stage delay table from placed or routed timing")
    parser.add_argument("odb")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef", default="")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=PATTERNS",
                        help="replace the end registers of a stage, patterns separated by spaces")
    parser.add_argument("--rst", help="also write the table as reStructuredText")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    script = Path(__file__).resolve().with_name("stage_table.tcl")
    environment = dict(os.environ, ODB=args.odb, SDC=args.sdc, SPEF=args.spef)
    for entry in args.stage:
        name, _, patterns = entry.partition("=")
        if not patterns:
            parser.error(f"--stage {entry}: expected NAME=PATTERNS")
        environment[f"STAGE_{name}"] = patterns

    command = ["openroad", "-exit", "-no_splash", "-threads", str(args.threads), str(script)]
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(result.stdout)

    lines = result.stdout.splitlines()
    rows = [match.groups() for match in map(ROW.match, lines) if match]
    verdict = [line for line in lines if line.startswith("stage balance:")]
    if args.rst and len(rows) == 7:
        summary = [line for line in lines if line.startswith(("ratio", "budget")) or "outside" in line]
        write_rst(args.rst, rows, summary + verdict)

    if result.returncode != 0:
        return result.returncode
    if verdict != ["stage balance: PASS"] or len(rows) != 7:
        print("stage_table: openroad ended without a complete table", file=sys.stderr)
        return 1
    return 0

if __name__ == "__main__":
    sys.exit(main())
