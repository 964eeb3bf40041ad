#!/usr/bin/env python3
"""Layer capacitance for the flow's wire estimates, and how the estimate meets extraction.

Reads the csv files of scripts/rc_fit.tcl: the routed one (each signal net's routed
length per layer and its extracted wire capacitance, nominal) and, optionally, the
global one (each net's wire capacitance as the flow estimates it after global route).

- fit: a least-squares fit of extracted wire capacitance to routed length per layer
  (Metal2 to Metal5, no constant), over the nets that span more than --min-span um.
  This is the generator of ::rc_layer_capacitance in flow/rc.tcl (pF/um).
- compare: for nets that span more than --long um, the ratio of the global-route
  estimate to the extracted capacitance, at the 10th, 50th and 90th percentile.

Fails on a missing file or column, an unparsed line, too few nets or a singular fit.
"""

import argparse
import csv
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message):
    print(f"rc_fit: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"{path}: {error}")
    if not rows:
        fail(f"{path}: no rows")
    nets = {}
    for number, row in enumerate(rows, start=2):
        try:
            nets[row["net"]] = {
                "span": float(row["span_um"]),
                "wire": float(row["wire_ff"]),
                "lengths": [float(row[layer]) for layer in LAYERS],
                "other": sum(float(value) for key, value in row.items()
                             if key not in LAYERS + ["net", "span_um", "wire_ff"]),
            }
        except (KeyError, TypeError, ValueError) as error:
            fail(f"{path} line {number}: cannot read {error}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed")
    parser.add_argument("--global-csv", dest="global_csv")
    parser.add_argument("--min-span", type=float, default=100.0)
    parser.add_argument("--long", type=float, default=400.0)
    parser.add_argument("--current", nargs=len(LAYERS), type=float, metavar="PF_PER_UM",
                        help="the layer values in use, Metal2 to Metal5, for their residuals")
    arguments = parser.parse_args()

    routed = read(arguments.routed)
    fitted = [net for net in routed.values() if net["span"] > arguments.min_span]
    if len(fitted) < 100:
        fail(f"{len(fitted)} nets span more than {arguments.min_span} um, fewer than 100")
    lengths = numpy.array([net["lengths"] for net in fitted])
    wires = numpy.array([net["wire"] for net in fitted])
    if numpy.linalg.matrix_rank(lengths) < len(LAYERS):
        fail("the layer lengths do not determine the fit")
    values, _, _, _ = numpy.linalg.lstsq(lengths, wires, rcond=None)
    if (values <= 0).any():
        fail(f"a fitted value is not positive: {values}")
    off_layers = sum(net["other"] for net in fitted) / max(lengths.sum(), 1.0)
    print(f"rc_fit: {len(fitted)} signal nets over {arguments.min_span:g} um, "
          f"{lengths.sum() / 1e3:.0f} mm of wire on Metal2 to Metal5 "
          f"({100 * off_layers:.2f}% more on other layers, left out)")
    print("rc_fit: ::rc_layer_capacitance {" + " ".join(
        f"{layer} {value * 1e-3:.4g}" for layer, value in zip(LAYERS, values)) + "} (pF/um)")
    residual = (lengths @ values) / wires - 1
    print("rc_fit: fit over extraction, 10th/50th/90th percentile: " + " / ".join(
        f"{100 * value:+.1f}%" for value in numpy.percentile(residual, [10, 50, 90])))
    if arguments.current:
        current = numpy.array(arguments.current) * 1e3
        residual = (lengths @ current) / wires - 1
        print("rc_fit: values in use over extraction, 10th/50th/90th percentile: " + " / ".join(
            f"{100 * value:+.1f}%" for value in numpy.percentile(residual, [10, 50, 90])))

    if arguments.global_csv:
        estimated = read(arguments.global_csv)
        pairs = [(estimated[name]["wire"], net["wire"]) for name, net in routed.items()
                 if net["span"] > arguments.long and name in estimated and net["wire"] > 0]
        if len(pairs) < 50:
            fail(f"{len(pairs)} nets over {arguments.long} um in both files, fewer than 50")
        ratio = numpy.array([estimate / extracted - 1 for estimate, extracted in pairs])
        print(f"rc_fit: global-route estimate over extraction, {len(pairs)} nets over "
              f"{arguments.long:g} um, 10th/50th/90th percentile: " + " / ".join(
                  f"{100 * value:+.1f}%" for value in numpy.percentile(ratio, [10, 50, 90])))


if __name__ == "__main__":
    main()
