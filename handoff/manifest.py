#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file with its view, corner or mode, the commit and the run."""

import argparse
import hashlib
import json
import pathlib
import re
import subprocess
import sys

DESIGN = "attock_pic"


def describe(name, corners, modes):
    """View, corner and mode of a hand-off file, from its name."""
    fixed = {f"{DESIGN}.gds": "layout", f"{DESIGN}.lef": "abstract", f"{DESIGN}.v": "routed netlist",
             "attock_row.v": "four-instance row netlist"}
    if name in fixed:
        return fixed[name], None, None
    found = re.fullmatch(rf"{DESIGN}_shift_(\w+)\.lib|power/{DESIGN}_(\w+)\.lib", name)
    if found and found[1] in corners:
        return "timing model", found[1], "shift"
    if found and found[2] in corners:
        return "timing and power model", found[2], "func"
    found = re.fullmatch(rf"{DESIGN}_(\w+)\.(lib|spef|sdc)", name)
    if found and found[2] in ("lib", "spef") and found[1] in corners:
        return {"lib": "timing model", "spef": "parasitics"}[found[2]], found[1], None
    if found and found[2] == "sdc" and found[1] in modes:
        return "constraints", None, found[1]
    raise ValueError(f"{name} is no view of the hand-off")


def git(*words):
    done = subprocess.run(["git", *words], capture_output=True, text=True)
    if done.returncode:
        raise ValueError(f"git {' '.join(words)}: {done.stderr.strip()}")
    return done.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="name of the run that made the files")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    output = pathlib.Path(args.output)
    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = git("status", "--porcelain").splitlines()
        files = []
        folder = output.parent.resolve()
        for path in map(pathlib.Path, args.files):
            if folder not in path.resolve().parents:
                raise ValueError(f"{path} is not in the hand-off folder {output.parent}")
            name = path.resolve().relative_to(folder).as_posix()
            view, corner, mode = describe(name, args.corners, args.modes)
            files.append({"file": name, "view": view, "corner": corner, "mode": mode,
                          "bytes": path.stat().st_size, "sha256": digest(path)})
    except (OSError, ValueError) as error:
        sys.exit(f"manifest: {error}")

    # A tree with changes is noted, because the views may then hold work that no commit has.
    manifest = {
        "design": DESIGN,
        "run": args.run,
        "commit": commit,
        "tree": "dirty: the changes below were not committed" if changes else "clean",
        "changes": [line.strip() for line in changes],
        "files": files,
    }
    output.write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"manifest: {len(files)} files of run {args.run} at {commit[:12]}"
          + (f", {len(changes)} uncommitted changes" if changes else ""))


if __name__ == "__main__":
    main()
