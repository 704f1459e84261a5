#!/usr/bin/env python3
"""Writes the patched copy of the sources that an engineering change or a later release builds from."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

# Every file of the project is copied but the build and git folders and Python's caches. The
# build folder may be a link, and links are not followed.
LEFT_OUT = {"build", ".git"}


class Fault(Exception):
    pass


def project_files():
    files = []
    for folder, folders, names in os.walk("."):
        folders[:] = [name for name in folders if name != "__pycache__"
                      and not (folder == "." and name in LEFT_OUT)]
        for name in names:
            path = os.path.join(folder, name)
            if not name.endswith(".pyc") and os.path.isfile(path) and not os.path.islink(path):
                files.append(os.path.relpath(path))
    return sorted(files)


def copy_files(files, staging):
    for name in files:
        target = staging / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)


# Rejects are thrown away, since the copy is written again from the start after any failure.
def apply_patch(patch, staging):
    done = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "--reject-file=-",
                           "--directory", str(staging), "--input", str(patch.resolve())],
                          capture_output=True, text=True)
    print(done.stdout, end="")
    if done.returncode:
        raise Fault(f"{patch} does not apply {done.stderr.strip()}".strip())


def write_cases(staging):
    generator = staging / "tests" / "cases" / "generate.py"
    done = subprocess.run([sys.executable, str(generator)], capture_output=True, text=True)
    print(done.stdout, end="")
    if done.returncode:
        raise Fault(f"{generator} failed:\n{done.stderr.strip()}")


# Sign-off and make read the copy's design description from the project's root, so every path in
# it gets the copy's folder in front, and the bench is pointed at the copy's case files. A copy that
# is built by its own make keeps its description as it is and gets the rebased one beside it.
def rebase_design(path, folder, target):
    design = json.loads(path.read_text())

    def moved(value):
        if value is None:
            return None
        if isinstance(value, list):
            return [f"{folder}/{item}" for item in value]
        return f"{folder}/{value}"

    for key in ("files", "inc", "verilog", "spec", "model"):
        if key in design:
            design[key] = moved(design[key])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = moved(bench[key])
    bench["plusargs"] = [f"{arguments} +cases={folder}/tests/cases" for arguments in bench["plusargs"]]
    flow = design["flow"]
    flow["config"] = moved(flow["config"])
    flow["sdc"] = moved(flow["sdc"])
    lineage = design.get("lineage")
    if lineage and lineage.get("documents"):
        lineage["documents"] = moved(lineage["documents"])
    target.write_text(json.dumps(design, indent=2) + "\n")


def write(patches, out, design_out):
    if out.is_absolute() or (design_out and design_out.is_absolute()):
        raise Fault("the copy's folder and design description must be relative to the project's root")
    if not Path("design.json").is_file():
        raise Fault("run from the project's root")
    for patch in patches:
        if not patch.is_file():
            raise Fault(f"{patch} is missing")
    staging = out.with_name(out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    files = project_files()
    copy_files(files, staging)
    for patch in patches:
        apply_patch(patch, staging)
    write_cases(staging)
    target = design_out or staging / "design.json"
    target.parent.mkdir(parents=True, exist_ok=True)
    rebase_design(staging / "design.json", out.as_posix(), target)
    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    print(f"eco_tree: {len(files)} files with {' and '.join(map(str, patches))} in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    steps.add_parser("files", help="list the project's files that the copy takes")
    step = steps.add_parser("write", help="write the patched copy")
    step.add_argument("--patch", type=Path, action="append", required=True,
                      help="patch -p1 against the project's root, applied in the order given")
    step.add_argument("--out", type=Path, required=True, help="folder of the copy, relative to the project's root")
    step.add_argument("--design-out", type=Path,
                      help="write the rebased design description here and keep the copy's own as it is")
    args = parser.parse_args()

    try:
        if args.step == "files":
            print("\n".join(project_files()))
        else:
            write(args.patch, args.out, args.design_out)
    except (Fault, OSError, KeyError, ValueError) as fault:
        sys.exit(f"eco_tree: {fault}")


if __name__ == "__main__":
    main()
