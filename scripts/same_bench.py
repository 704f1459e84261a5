#!/usr/bin/env python3
"""Fails unless a release's copy holds the top-level testbench and cases of another, byte for byte."""

import argparse
import hashlib
import sys
from pathlib import Path

# The top-level testbench, its models, its cases with their generator, and release 1.1's change.
# The unit benches' data below tests/cases/unit belong to the unit benches, which a release may change.
BENCH_FILES = ["tb/attock_tb.sv", "tb/attock_tb_*.svh", "tb/models/*", "tests/cases/*", "eco/eco1-estimate-clear.patch"]


def digests(tree):
    found = {}
    for pattern in BENCH_FILES:
        for path in sorted(tree.glob(pattern)):
            if path.is_file():
                found[path.relative_to(tree).as_posix()] = hashlib.sha256(path.read_bytes()).hexdigest()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", type=Path, required=True, help="tree whose bench is the reference")
    parser.add_argument("--copy", type=Path, required=True, help="tree that must hold the same bench")
    args = parser.parse_args()

    reference = digests(args.reference)
    copy = digests(args.copy)
    if not reference:
        sys.exit(f"same_bench: no bench file found in {args.reference}")
    faults = [f"{name}: missing in {args.copy}" for name in sorted(set(reference) - set(copy))]
    faults += [f"{name}: not in {args.reference}" for name in sorted(set(copy) - set(reference))]
    faults += [f"{name}: differs" for name in sorted(set(reference) & set(copy)) if reference[name] != copy[name]]
    for fault in faults:
        print(f"same_bench: {fault}")
    if faults:
        sys.exit(f"same_bench: FAIL, {len(faults)} of {len(reference)} bench files differ")
    print(f"same_bench: PASS, {len(reference)} bench files of {args.copy} equal those of {args.reference}")


if __name__ == "__main__":
    main()
