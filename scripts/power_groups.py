#!/usr/bin/env python3
"""Full-load power of two releases by group, from the idle-power runs on their layouts."""

import argparse
import json
import sys
from pathlib import Path

# report_power's groups, as the analysis writes them to groups.json
GROUPS = [("Clock", "clock tree"), ("Sequential", "registers"), ("Combinational", "combinational logic"),
          ("Macro", "macros"), ("Pad", "pads")]
PARTS = ("internal", "switching", "leakage", "total")

# The groups must add up to the analysis's total, and the cells to the figure that the idle-power
# check judged, within rounding of the six digits that the report keeps.
TOLERANCE = 1e-4


class Fault(Exception):
    pass


def read_json(path):
    try:
        return json.loads(path.read_text())
    except FileNotFoundError:
        raise Fault(f"{path} is missing") from None
    except json.JSONDecodeError as error:
        raise Fault(f"{path} is no JSON: {error}") from None


def figure(table, path, *keys):
    value = table
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise Fault(f"{path} has no {'/'.join(keys)}")
        value = value[key]
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Fault(f"{path}: {'/'.join(keys)} is not a number: {value!r}")
    return float(value)


def close(a, b):
    return abs(a - b) <= TOLERANCE * max(abs(a), abs(b), 1e-6)


def read_release(name, run, design):
    groups_path = run / "load" / "groups.json"
    summary_path = run / "load" / "summary.json"
    groups = read_json(groups_path)
    summary = read_json(summary_path)
    period = clock_period(read_json(design), design)

    power = {group: {part: figure(groups, groups_path, group, part) for part in PARTS} for group, _ in GROUPS}
    total = {part: figure(groups, groups_path, "Total", part) for part in PARTS}
    for part in PARTS:
        added = sum(power[group][part] for group, _ in GROUPS)
        if not close(added, total[part]):
            raise Fault(f"{groups_path}: the groups' {part} power adds up to {added:.6e} W, the total is {total[part]:.6e} W")

    cells = total["total"] - power["Macro"]["total"] - power["Pad"]["total"]
    judged = figure(summary, summary_path, "cells_w")
    if not close(cells, judged):
        raise Fault(f"{groups_path} gives {cells * 1e3:.3f} mW of standard cells, {summary_path} {judged * 1e3:.3f} mW")

    span = summary.get("activity_span_ns")
    if not (isinstance(span, list) and len(span) == 2 and all(isinstance(value, (int, float)) for value in span)):
        raise Fault(f"{summary_path} has no activity span")
    return {"name": name, "period": period, "power": power, "total": total, "cells": cells,
            "cycles": (span[1] - span[0]) / period}


def clock_period(design, path):
    try:
        period = design["clocks"][0]["period_ns"]
    except (KeyError, IndexError, TypeError):
        raise Fault(f"{path} names no clock period") from None
    if not isinstance(period, (int, float)) or period <= 0:
        raise Fault(f"{path}: clock period {period!r}")
    return float(period)


def dynamic(part):
    return part["internal"] + part["switching"]


def print_table(reference, release):
    # Energy per cycle compares the two apart from the clock: the power ratio times the new period
    # over the old.
    scale = release["period"] / reference["period"]
    rows = [(label, reference["power"][group], release["power"][group]) for group, label in GROUPS]
    cell_groups = [group for group, _ in GROUPS if group not in ("Macro", "Pad")]
    standard_cells = [{part: sum(side["power"][group][part] for group in cell_groups) for part in PARTS}
                      for side in (reference, release)]
    rows.insert(3, ("standard cells", *standard_cells))
    rows.append(("total", reference["total"], release["total"]))

    print(f"{'':22} {'release ' + reference['name']:>22} {'release ' + release['name']:>22}")
    print(f"{'':22} {reference['period']:>19.3f} ns {release['period']:>19.3f} ns")
    print(f"{'group':22} {'dynamic mW':>11} {'leakage uW':>10} {'dynamic mW':>11} {'leakage uW':>10} {'ratio':>7} {'per cycle':>9}")
    for label, old, new in rows:
        if old["total"] == 0 and new["total"] == 0:
            continue
        ratio = dynamic(new) / dynamic(old)
        print(f"{label:22} {dynamic(old) * 1e3:>11.3f} {old['leakage'] * 1e6:>10.3f}"
              f" {dynamic(new) * 1e3:>11.3f} {new['leakage'] * 1e6:>10.3f} {ratio:>7.3f} {ratio * scale:>9.3f}")
    print(f"power_groups: standard cells {reference['cells'] * 1e3:.2f} mW at {reference['period']} ns to "
          f"{release['cells'] * 1e3:.2f} mW at {release['period']} ns, {release['cells'] / reference['cells']:.3f} times, "
          f"of which the clock gives {reference['period'] / release['period']:.3f}, "
          f"over a full-load window of {release['cycles']:.0f} cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", nargs=3, action="append", required=True, metavar=("NAME", "RUN", "DESIGN"),
                        help="release name, its idle-power run folder and its design description; "
                             "the first is the reference")
    options = parser.parse_args()
    if len(options.release) != 2:
        parser.error("give exactly two releases, the reference first")
    try:
        reference, release = (read_release(name, Path(run), Path(design)) for name, run, design in options.release)
        if abs(reference["cycles"] - release["cycles"]) > 0.01 * reference["cycles"]:
            raise Fault(f"the full-load windows differ: {reference['cycles']:.0f} and {release['cycles']:.0f} cycles")
        print_table(reference, release)
    except Fault as fault:
        print(f"power_groups: {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
