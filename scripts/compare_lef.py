#!/usr/bin/env python3
"""Holds the LEF abstract of a later release of attock_pic to the released one, statement by statement."""
import argparse
import sys

CHECK = "lef-unchanged"
SHOWN = 10


class Fault(Exception):
    pass


# Sections of the one macro: its own statements, each pin and the obstructions, each a list of
# statements with the spacing made even. Comments and blank lines are left out.
def read_sections(path):
    with open(path) as file:
        lines = [" ".join(line.split("#", 1)[0].split()) for line in file]
    sections = {"header": []}
    section = "header"
    macros = 0
    for line in lines:
        if not line:
            continue
        words = line.split()
        if words[0] == "MACRO":
            macros += 1
            section = "macro"
            sections[section] = []
        elif words[0] == "PIN" and section != "header":
            section = f"pin {words[1]}"
            if section in sections:
                raise Fault(f"{path}: {section} twice")
            sections[section] = []
        elif words[0] == "OBS":
            section = "obstructions"
            sections[section] = []
        elif words[0] == "END" and len(words) == 2 and section.startswith("pin ") and words[1] == section[4:]:
            section = "macro"
            continue
        elif words[0] == "END" and section == "obstructions":
            section = "macro"
            continue
        sections[section].append(line)
    if macros != 1:
        raise Fault(f"{path}: {macros} macros, one expected")
    if not any(name.startswith("pin ") for name in sections):
        raise Fault(f"{path}: no pins")
    return sections


def size_of(sections):
    for line in sections["macro"]:
        words = line.split()
        if words[0] == "SIZE":
            return f"{words[1]} x {words[3]} um"
    raise Fault("no SIZE in the macro")


def differences(released, later):
    found = []
    for name in sorted(set(released) | set(later)):
        if name not in later:
            found.append(f"{name}: missing")
        elif name not in released:
            found.append(f"{name}: not in the released abstract")
        elif released[name] != later[name]:
            index = next((i for i, (a, b) in enumerate(zip(released[name], later[name])) if a != b),
                         min(len(released[name]), len(later[name])))
            was = released[name][index] if index < len(released[name]) else "nothing"
            now = later[name][index] if index < len(later[name]) else "nothing"
            found.append(f"{name}: '{now}' where the release has '{was}'")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="the released abstract")
    parser.add_argument("--lef", required=True, help="the abstract of the later release")
    args = parser.parse_args()

    try:
        released = read_sections(args.release)
        later = read_sections(args.lef)
        outline = size_of(later)
    except (Fault, OSError, IndexError) as fault:
        print(f"CHECK {CHECK} FAIL: cannot compare {args.lef} with {args.release}: {fault}")
        sys.exit(1)

    found = differences(released, later)
    for line in found[:SHOWN]:
        print(f"FAIL {line}")
    if len(found) > SHOWN:
        print(f"FAIL and {len(found) - SHOWN} more sections")
    pins = sum(1 for name in later if name.startswith("pin "))
    if found:
        print(f"CHECK {CHECK} FAIL: {len(found)} of {len(set(released) | set(later))} sections differ "
              f"from {args.release}")
        sys.exit(1)
    print(f"CHECK {CHECK} PASS: outline {outline}, {pins} pins and the obstructions as in {args.release}")


if __name__ == "__main__":
    main()
