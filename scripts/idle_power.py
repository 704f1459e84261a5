#!/usr/bin/env python3
"""Standard-cell power of the workload's idle window against its full-load window, on a laid-out netlist."""

import argparse
import collections
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

CHECK = "idle-power"
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
FILE_ORIGINS = {"vcd", "saif"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
FAULT = re.compile(r"^\s*(ERROR|FATAL|Error|Fatal|%Error|%Fatal)\b|\berror:|[Aa]ssertion failed")
FIGURE = re.compile(r"^FIGURE (\w+) (-?[0-9.]+)\s*$")
BENCH_LINE = re.compile(r"^(FIGURE |window \d+:|note:|ERROR)")
POWER_ROW = re.compile(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$")
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}

# The dump starts and ends at the printed FIGURE times, and the simulator stamps the time of $finish
# last, so the VCD of a window begins and ends on them.
SPAN_TOLERANCE_NS = 0.1

# Two report tables of one run agree to their printed digits, and a sum over every instance to a
# little less.
MACRO_TOLERANCE = 1e-4
INSTANCE_TOLERANCE = 1e-3

WINDOW_MODULE = """\
`timescale 1ns/1ps

// Dumps the design from +power_from_ns to +power_to_ns into +power_vcd and ends the run there
module power_window;
  real from_ns;
  real to_ns;
  string vcd_file;

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_vcd=%s", vcd_file)) begin
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, @SCOPE@);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER WINDOW %0.1f %0.1f", from_ns, $realtime);
      $finish;
    end
  end
endmodule
"""


class CheckError(Exception):
    pass


def log_tail(path, count=20):
    lines = read_text(path, "log").splitlines()[-count:]
    return "\n".join([f"last {len(lines)} lines of {path}:"] + [f"  {line}" for line in lines])


def fail(message):
    print(f"error: {message}")
    print(f"CHECK {CHECK} FAIL could not be measured")
    return 1


def read_text(path, what):
    try:
        return Path(path).read_text(encoding="utf-8", errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read {what} {path}: {error.strerror}")


def read_json(path, what):
    try:
        return json.loads(read_text(path, what))
    except json.JSONDecodeError as error:
        raise CheckError(f"{what} {path} is not readable JSON: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def plain(name):
    return name.replace("\\", "")


def unit_of(instance):
    name = plain(instance)
    return name.split(".", 1)[0] if "." in name else "(top level)"


# netlist and DEF of the stage

def netlist_instances(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", read_text(path, "netlist"), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, flags=re.M)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules; the check reads flat netlists only")
    names = set()
    for cell, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.M):
        if cell not in KEYWORDS:
            names.add(name[1:] if name.startswith("\\") else name)
    if not names:
        raise CheckError(f"{path} instantiates no cells")
    return modules[0], names


def def_components(path):
    text = read_text(path, "DEF")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END COMPONENTS", text, flags=re.S | re.M)
    if not design or not section:
        raise CheckError(f"{path} has no DESIGN line or no COMPONENTS section")
    names = {plain(name) for name in re.findall(r"^\s*-\s+(\S+)\s+\S+", section.group(2), flags=re.M)}
    if len(names) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} components and lists {len(names)}")
    return design.group(1), names


def prepare(options):
    run = Path(options.run)
    module, instances = netlist_instances(options.netlist)
    design, components = def_components(options.def_file)
    if module != design:
        raise CheckError(f"the netlist is {module} and the DEF is {design}")
    only_def = len(components - instances)
    only_netlist = len(instances - components)
    if only_def or only_netlist:
        raise CheckError(f"netlist and DEF are of different layouts: {only_netlist} instances only in "
                         f"{options.netlist}, {only_def} only in {options.def_file}")

    # Copies keep the netlist and the DEF of one layout together while the flow may rewrite them.
    for window in WINDOWS:
        (run / window).mkdir(parents=True, exist_ok=True)
    shutil.copyfile(options.netlist, run / "netlist.v")
    shutil.copyfile(options.def_file, run / "design.def")
    (run / "power_window.sv").write_text(WINDOW_MODULE.replace("@SCOPE@", options.scope.replace("/", ".")))
    source = {"netlist": options.netlist, "def": options.def_file, "module": module, "instances": len(instances),
              "sha256": sha256(run / "netlist.v")}
    (run / "source.json").write_text(json.dumps(source, indent=2) + "\n")
    print(f"netlist {options.netlist} ({module}, {len(instances):,} instances, sha256 {source['sha256'][:12]}), "
          f"DEF {options.def_file}")
    return 0


# workload run and its windows

def read_log(path):
    figures = collections.defaultdict(list)
    faults = []
    verdicts = []
    lines = []
    for line in read_text(path, "simulation log").splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)].append(float(match.group(2)))
        if line.startswith("BENCH "):
            verdicts.append(line.strip())
        if FAULT.search(line):
            faults.append(line.strip())
        if BENCH_LINE.match(line):
            lines.append(line.rstrip())
    return figures, faults, verdicts, lines


def windows(options):
    run = Path(options.run)
    figures, faults, verdicts, _ = read_log(run / "bench.log")
    for fault in faults[:10]:
        print(f"simulator: {fault}")
    if options.status != 0:
        raise CheckError(f"the workload run on the netlist exited with status {options.status}\n"
                         + log_tail(run / "bench.log"))
    if not verdicts or verdicts[-1] != "BENCH PASS" or faults:
        raise CheckError(f"the workload run on the netlist did not pass ({verdicts[-1] if verdicts else 'no verdict'})")
    checked = figures.get("windows_checked", [0])[-1]
    print(f"workload on the netlist: BENCH PASS, {checked:.0f} windows checked")

    spans = {}
    for window, names in WINDOWS.items():
        values = []
        for name in names:
            if len(figures[name]) != 1:
                raise CheckError(f"the workload printed FIGURE {name} {len(figures[name])} times, expected once")
            values.append(figures[name][0])
        start, end = values
        if not end > start >= 0:
            raise CheckError(f"the {window} window runs from {start} to {end} ns")
        spans[window] = (start, end)
        vcd = run / window / "activity.vcd"
        (run / window / "plusargs").write_text(f"+power_from_ns={start} +power_to_ns={end} +power_vcd={vcd}\n")
        print(f"{window} window {start:.1f} to {end:.1f} ns ({(end - start) / 1000:.2f} us)")
    first, second = sorted(spans.values())
    if second[0] < first[1]:
        raise CheckError("the load and idle windows overlap")
    (run / "windows.json").write_text(json.dumps(spans, indent=2) + "\n")
    return 0


# activity of one window

def vcd_span(path):
    """First and last time of a VCD in ns, and the number of time steps in it."""
    first = None
    with open(path, "rb") as handle:
        header = []
        for raw in handle:
            line = raw.decode("utf-8", errors="replace")
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            raise CheckError(f"{path} has no $enddefinitions")
        joined = " ".join(header)
        match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", joined)
        if not match:
            raise CheckError(f"{path} has no readable $timescale")
        scale = int(match.group(1)) * TIME_UNITS[match.group(2)]
        body_start = handle.tell()
        steps = 0
        tail = b"\n"
        while True:
            block = handle.read(1 << 24)
            if not block:
                break
            text = tail[-1:] + block
            steps += text.count(b"\n#")
            if first is None:
                found = re.search(rb"\n#(\d+)", text)
                if found:
                    first = int(found.group(1)) * scale
            tail = block
        handle.seek(max(body_start, handle.tell() - (1 << 20)))
        last_block = handle.read()
    stamps = re.findall(rb"(?:^|\n)#(\d+)", last_block)
    if first is None or not stamps:
        raise CheckError(f"{path} holds no time step")
    return first, int(stamps[-1]) * scale, steps


def activity(options):
    run = Path(options.run)
    spans = read_json(run / "windows.json", "window list")
    start, end = spans[options.window]
    log = run / options.window / "simulation.log"
    _, faults, _, lines = read_log(log)
    for fault in faults[:10]:
        print(f"simulator: {fault}")
    if options.status != 0:
        raise CheckError(f"the {options.window} window's run exited with status {options.status}\n" + log_tail(log))
    if faults:
        raise CheckError(f"the {options.window} window's run reported {len(faults)} faults")
    marks = re.findall(r"^POWER WINDOW ([0-9.]+) ([0-9.]+)\s*$", read_text(log, "simulation log"), flags=re.M)
    if len(marks) != 1:
        raise CheckError(f"the {options.window} window's run did not report its dump")

    # The dump run must repeat the workload run up to the window's end. Its last lines can fall on
    # the same time step as the end of the dump and be cut, so a prefix is enough.
    _, _, _, bench_lines = read_log(run / "bench.log")
    if lines != bench_lines[:len(lines)]:
        raise CheckError(f"the {options.window} window's run departs from the workload run")

    vcd = run / options.window / "activity.vcd"
    first, last, steps = vcd_span(vcd)
    if abs(first - start) > SPAN_TOLERANCE_NS or abs(last - end) > SPAN_TOLERANCE_NS:
        raise CheckError(f"{vcd} covers {first:.1f} to {last:.1f} ns, the {options.window} window is "
                         f"{start:.1f} to {end:.1f} ns")
    cycles = (end - start) / options.clock_period
    if steps < cycles:
        raise CheckError(f"{vcd} holds {steps} time steps in {cycles:.0f} clock cycles; the clock does not run")
    print(f"{options.window} activity {vcd}: {first:.1f} to {last:.1f} ns, {steps:,} time steps, "
          f"{vcd.stat().st_size / 1e6:.0f} MB")
    return 0


# power reports of one window

def power_rows(path, what):
    rows = []
    for line in read_text(path, what).splitlines():
        match = POWER_ROW.match(line)
        if match:
            rows.append((plain(match.group(5)), [float(match.group(index)) for index in range(1, 5)]))
    return rows


def power(options):
    run = Path(options.run)
    folder = run / options.window
    log = read_text(folder / "analysis.log", "analysis log")
    errors = [line.strip() for line in log.splitlines() if re.match(r"^\s*(\[ERROR|Error)", line)]
    for error in errors[:10]:
        print(f"analysis: {error}")
    if options.status != 0:
        raise CheckError(f"the power analysis of the {options.window} window exited with status {options.status}\n"
                         + log_tail(folder / "analysis.log"))
    if errors:
        raise CheckError(f"the power analysis of the {options.window} window reported {len(errors)} errors")

    settings = {}
    origins = {}
    for line in read_text(folder / "analysis.txt", "analysis summary").splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "origin":
            origins[words[1]] = int(words[2])
        elif len(words) == 2:
            settings[words[0]] = words[1]
    for key in ("corner", "parasitics", "pins", "macros"):
        if key not in settings:
            raise CheckError(f"{folder / 'analysis.txt'} has no {key}")
    pins = int(settings["pins"])
    if pins == 0 or sum(origins.values()) != pins:
        raise CheckError(f"{folder / 'analysis.txt'} counts {sum(origins.values())} origins for {pins} pins")
    from_file = sum(count for origin, count in origins.items() if origin in FILE_ORIGINS)

    groups = read_json(folder / "groups.json", "power groups")
    try:
        total = groups["Total"]["total"]
        macro_group = groups["Macro"]["total"]
        pad_group = groups["Pad"]["total"]
    except (KeyError, TypeError):
        raise CheckError(f"{folder / 'groups.json'} lacks the Total, Macro or Pad group")
    if not total > 0:
        raise CheckError(f"the {options.window} window gives a total power of {total} W")

    macros = power_rows(folder / "macros.rpt", "macro power report")
    if len(macros) != int(settings["macros"]) or not macros:
        raise CheckError(f"{folder / 'macros.rpt'} lists {len(macros)} macros, the layout has {settings['macros']}")
    macro_sum = sum(values[3] for _, values in macros)
    if abs(macro_sum - macro_group) > MACRO_TOLERANCE * max(total, 1e-9):
        raise CheckError(f"the macros sum to {macro_sum:.6g} W, the Macro group is {macro_group:.6g} W")

    instances = power_rows(folder / "instances.rpt", "instance power report")
    instance_sum = sum(values[3] for _, values in instances)
    if abs(instance_sum - total) > INSTANCE_TOLERANCE * total:
        raise CheckError(f"the instances sum to {instance_sum:.6g} W, the total is {total:.6g} W")
    units = collections.Counter()
    for name, values in instances:
        units[unit_of(name)] += values[3]

    first, last, _ = vcd_span(folder / "activity.vcd")
    summary = {
        "window": options.window, "activity": str(folder / "activity.vcd"), "activity_span_ns": [first, last],
        "corner": settings["corner"], "parasitics": settings["parasitics"],
        "pins": pins, "pins_from_file": from_file, "origins": origins,
        "total_w": total, "macro_w": macro_group, "pad_w": pad_group, "cells_w": total - macro_group - pad_group,
        "macros": {name: values[3] for name, values in macros}, "units_w": dict(units),
    }
    (folder / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"{options.window} power {total * 1e3:.3f} mW, macros {macro_group * 1e3:.3f} mW, standard cells "
          f"{summary['cells_w'] * 1e3:.3f} mW; activity from the file on {from_file:,} of {pins:,} cell pins "
          f"({100.0 * from_file / pins:.1f}%)")
    others = ", ".join(f"{origin} {count:,}" for origin, count in sorted(origins.items()) if origin not in FILE_ORIGINS)
    if others:
        print(f"{options.window} pins with activity from elsewhere: {others}")
    return 0


# verdict

def judge(options):
    run = Path(options.run)
    source = read_json(run / "source.json", "netlist record")
    spans = read_json(run / "windows.json", "window list")
    summaries = {}
    for window in WINDOWS:
        summary = read_json(run / window / "summary.json", f"{window} power summary")
        start, end = spans[window]
        first, last = summary["activity_span_ns"]
        if summary["window"] != window or abs(first - start) > SPAN_TOLERANCE_NS or abs(last - end) > SPAN_TOLERANCE_NS:
            raise CheckError(f"the {window} power comes from activity of {first:.1f} to {last:.1f} ns, the window "
                             f"is {start:.1f} to {end:.1f} ns")
        summaries[window] = summary
    corners = {summary["corner"] for summary in summaries.values()}
    if len(corners) != 1:
        raise CheckError(f"the windows were analysed at different corners: {', '.join(sorted(corners))}")

    load = summaries["load"]
    idle = summaries["idle"]
    print(f"netlist {source['netlist']} with DEF {source['def']} ({source['instances']:,} instances), corner "
          f"{load['corner']}, parasitics estimated from {load['parasitics']}")
    print()
    print(f"{'window':<8}{'from ns':>12}{'to ns':>12}{'total mW':>11}{'macros mW':>11}{'cells mW':>10}"
          f"{'pins from file':>16}")
    for window, summary in summaries.items():
        start, end = spans[window]
        share = 100.0 * summary["pins_from_file"] / summary["pins"]
        print(f"{window:<8}{start:>12.1f}{end:>12.1f}{summary['total_w'] * 1e3:>11.3f}"
              f"{summary['macro_w'] * 1e3:>11.3f}{summary['cells_w'] * 1e3:>10.3f}{share:>15.1f}%")
    print()
    print("macros, load and idle (mW):")
    for name, value in load["macros"].items():
        print(f"  {name:<28}{value * 1e3:>9.4f}{idle['macros'].get(name, float('nan')) * 1e3:>9.4f}")
    print("largest units at idle, idle and load (mW):")
    ranked = sorted(idle["units_w"].items(), key=lambda item: -item[1])
    for unit, value in ranked[:6]:
        print(f"  {unit:<28}{value * 1e3:>9.3f}{load['units_w'].get(unit, 0.0) * 1e3:>9.3f}")

    problems = []
    for window, summary in summaries.items():
        share = 100.0 * summary["pins_from_file"] / summary["pins"]
        if share < options.pin_share:
            problems.append(f"the {window} activity reaches {share:.1f}% of the cell pins, at least "
                            f"{options.pin_share:g}% are needed")
    if not load["cells_w"] > 0:
        problems.append(f"the load window gives {load['cells_w']} W of standard-cell power")
    for problem in problems:
        print(f"error: {problem}")

    ratio = 100.0 * idle["cells_w"] / load["cells_w"] if load["cells_w"] > 0 else float("inf")
    verdict = "PASS" if not problems and ratio <= options.limit else "FAIL"
    print(f"CHECK {CHECK} {verdict} {ratio:.1f}% (limit {options.limit:g}%), idle {idle['cells_w'] * 1e3:.3f} mW, "
          f"load {load['cells_w'] * 1e3:.3f} mW, macros excluded (workload on {source['netlist']})")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare", help="copy the netlist and DEF, write the window dump module")
    step.add_argument("--run", required=True, help="folder of this run")
    step.add_argument("--netlist", required=True)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--scope", required=True, help="design instance in the bench, as bench/instance")

    step = steps.add_parser("windows", help="judge the workload run and take its load and idle windows")
    step.add_argument("--run", required=True)
    step.add_argument("--status", type=int, required=True, help="exit status of the simulator")

    step = steps.add_parser("activity", help="judge the dump run of one window and its VCD")
    step.add_argument("--run", required=True)
    step.add_argument("--window", choices=sorted(WINDOWS), required=True)
    step.add_argument("--status", type=int, required=True)
    step.add_argument("--clock-period", type=float, required=True, help="compute clock period in ns")

    step = steps.add_parser("power", help="read the power reports of one window")
    step.add_argument("--run", required=True)
    step.add_argument("--window", choices=sorted(WINDOWS), required=True)
    step.add_argument("--status", type=int, required=True, help="exit status of the power analysis")

    step = steps.add_parser("judge", help="idle against load, and the verdict")
    step.add_argument("--run", required=True)
    step.add_argument("--limit", type=float, required=True, help="most idle power, in percent of load")
    step.add_argument("--pin-share", type=float, required=True, help="least share of cell pins with activity")

    options = parser.parse_args()
    handlers = {"prepare": prepare, "windows": windows, "activity": activity, "power": power, "judge": judge}
    try:
        return handlers[options.step](options)
    except CheckError as error:
        return fail(str(error))
    except (OSError, ValueError, KeyError, TypeError) as error:
        return fail(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    sys.exit(main())
