#!/usr/bin/env python3
"""Built files that the faults of a sign-off configuration take as given."""

import argparse
import os
import re
import shlex
import sys
import tomllib
from pathlib import Path


class ConfigError(Exception):
    pass


def read_config(path, seen):
    if path in seen:
        raise ConfigError(f"{path} is included twice")
    seen.add(path)
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except OSError as error:
        raise ConfigError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise ConfigError(f"{path} is not readable TOML: {error}")


def substitute(text, variables, where):
    def value(match):
        name = match.group(1)
        if name not in variables:
            raise ConfigError(f"{where}: ${name} is not set in [vars]")
        return variables[name]
    return re.sub(r"\$([A-Za-z_]\w*)", value, text)


def fault_inputs(path, variables, seen):
    config = read_config(path, seen)
    variables = {**variables, **config.get("vars", {})}
    inputs = []
    for included in config.get("include", []):
        inputs += fault_inputs(Path(included), variables, seen)

    for fault in config.get("fault", []):
        where = f"{path}: fault {fault.get('name', fault.get('patch', '?'))}"
        for need in fault.get("needs", []):
            inputs.append(substitute(need, variables, where))

        # Files that make must take as built, given with -o in the fault's command
        command = substitute(fault.get("command", "").replace("\\\n", " "), variables, where)
        try:
            words = shlex.split(command)
        except ValueError as error:
            raise ConfigError(f"{where}: command is not readable: {error}")
        directory = "."
        for index, word in enumerate(words):
            if word in ("-o", "-C"):
                if index + 1 == len(words):
                    raise ConfigError(f"{where}: {word} without a file")
                if word == "-C":
                    directory = words[index + 1]
                else:
                    inputs.append(project_path(directory, words[index + 1]))
            elif word.startswith(("--old-file=", "--directory=")) or (word[:2] in ("-o", "-C") and len(word) > 2):
                raise ConfigError(f"{where}: write '-o FILE' and '-C DIR' as two words, not '{word}'")
    return inputs


# A path given to make -C DIR counts from DIR. A release copy links its build folder to the
# folder above it, so relative links inside the project are followed to name the file as the
# project's make sees it. The project's own build link is absolute and stays as written.
def project_path(directory, word):
    resolved = Path()
    for part in Path(directory, word).parts:
        candidate = resolved / part
        if candidate.is_symlink() and not os.path.isabs(os.readlink(candidate)):
            candidate = Path(os.path.normpath(resolved / os.readlink(candidate)))
        resolved = candidate
    return os.path.normpath(resolved)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration, with its includes")
    parser.add_argument("--present", action="store_true",
                        help="fail on any input that does not exist yet, for files that another make builds")
    options = parser.parse_args()
    try:
        inputs = fault_inputs(Path(options.config), {}, set())
    except ConfigError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    for path in sorted(set(inputs)):
        if not path.startswith("build/"):
            print(f"error: {path} is not a built file", file=sys.stderr)
            return 1
        print(path)
    missing = [path for path in sorted(set(inputs)) if options.present and not os.path.exists(path)]
    for path in missing:
        print(f"error: {path} is not built", file=sys.stderr)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
