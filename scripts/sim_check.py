#!/usr/bin/env python3
"""Judges the log of the four-state or the latency testbench and prints the check's result line."""

import argparse
import re
import sys

SAMPLES = 2048
RESULT = re.compile(r"^RESULT (\w+) (-?\d+)\s*$")
FAULT = re.compile(r"^\s*(ERROR|FATAL|Error|Fatal|%Error|%Fatal)\b|\berror:|assertion failed|Assertion failed")

KEYS = {
    "xcheck": ["unknown_values", "compute_samples", "ring_samples", "windows", "beats", "ring_writes"],
    "latency": ["latency_max", "latency_min", "latency_even_max", "latency_odd_max", "samples", "windows"],
}


def read_log(path):
    results = {}
    faults = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("RESULT"):
                match = RESULT.match(line)
                if not match:
                    faults.append(f"unreadable result line: {line}")
                    continue
                results[match.group(1)] = int(match.group(2))
            elif FAULT.search(line):
                faults.append(line.strip())
    return results, faults


def print_tail(path, count=20):
    with open(path, encoding="utf-8", errors="replace") as handle:
        lines = handle.read().splitlines()[-count:]
    print(f"last {len(lines)} lines of {path}:")
    for line in lines:
        print(f"  {line}")


def judge_xcheck(results, options):
    problems = []
    if results["windows"] != options.windows:
        problems.append(f"{results['windows']} windows finished, expected {options.windows}")
    if results["beats"] != options.windows * SAMPLES:
        problems.append(f"{results['beats']} output beats, expected {options.windows * SAMPLES}")
    if results["compute_samples"] == 0 or results["ring_samples"] == 0:
        problems.append("no output was sampled")
    if results["unknown_values"] != 0:
        problems.append(f"{results['unknown_values']} unknown values")
    figure = (f"{results['unknown_values']} unknown values in {results['compute_samples']} clk and "
              f"{results['ring_samples']} ring samples, {results['windows']} windows, {results['beats']} beats")
    return figure, problems


def judge_latency(results, options):
    problems = []
    if results["windows"] != options.windows:
        problems.append(f"{results['windows']} windows finished, expected {options.windows}")
    if results["samples"] != options.windows * SAMPLES:
        problems.append(f"{results['samples']} samples paired with their reads, expected {options.windows * SAMPLES}")
    if results["latency_max"] > options.limit:
        problems.append(f"worst sample takes {results['latency_max']} cycles")
    figure = (f"{results['latency_max']} cycles (limit {options.limit}), least {results['latency_min']}, "
              f"even {results['latency_even_max']}, odd {results['latency_odd_max']}, "
              f"{results['samples']} samples in {results['windows']} windows")
    return figure, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=sorted(KEYS))
    parser.add_argument("--log", required=True, help="output of the simulator")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    parser.add_argument("--windows", type=int, required=True, help="windows the testbench runs")
    parser.add_argument("--limit", type=int, help="most cycles from buffer read to the port (latency)")
    parser.add_argument("--label", default="", help="what was simulated, printed with the result")
    options = parser.parse_args()
    if options.check == "latency" and options.limit is None:
        parser.error("latency needs --limit")

    name = options.check
    try:
        results, faults = read_log(options.log)
    except OSError as error:
        print(f"error: {error}")
        print(f"CHECK {name} FAIL could not be measured")
        return 1

    if options.status != 0:
        print_tail(options.log)
    for fault in faults[:20]:
        print(f"simulator: {fault}")
    if len(faults) > 20:
        print(f"simulator: {len(faults) - 20} more faults")

    missing = [key for key in KEYS[options.check] if key not in results]
    if missing:
        if options.status != 0:
            print(f"error: the simulator exited with status {options.status}")
        print(f"error: the log has no result for {', '.join(missing)}")
        print(f"CHECK {name} FAIL could not be measured")
        return 1

    judge = judge_xcheck if options.check == "xcheck" else judge_latency
    figure, problems = judge(results, options)
    if options.status != 0:
        problems.append(f"the simulator exited with status {options.status}")
    if faults:
        problems.append(f"{len(faults)} faults in the log")
    for problem in problems:
        print(f"error: {problem}")

    verdict = "FAIL" if problems else "PASS"
    if options.label:
        figure += f" ({options.label})"
    print(f"CHECK {name} {verdict} {figure}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
