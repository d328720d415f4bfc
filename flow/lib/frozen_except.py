#!/usr/bin/env python3
# Sign-off configuration with the ECO stage's frozen exceptions

import argparse
import re
import sys


class Failure(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")


def stage_names(path):
    text = read(path)
    match = re.fullmatch(r"except = \[\n((?:  '[^'\n]+',\n)*)\]\n", text)
    if not match:
        raise Failure(f"{path}: not an except list as the ECO stage writes it")
    names = re.findall(r"'([^']+)'", match.group(1))
    if not names:
        raise Failure(f"{path}: the except list is empty")
    return names


def swept_diodes(path):
    diodes = set()
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("added", "resized", "moved", "removed"):
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        if fields[0] == "removed" and fields[1] == "sg13g2_antennanp":
            diodes.add(fields[2])
    return diodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="the committed sign-off configuration")
    parser.add_argument("stage_except", help="frozen_except.toml of the ECO stage")
    parser.add_argument("changes", help="changes.txt of the ECO stage")
    parser.add_argument("output", help="the configuration to write")
    arguments = parser.parse_args()

    try:
        text = read(arguments.config)

        # Take out the antenna diodes that the stage swept, since the frozen check counts no removed diode
        diodes = swept_diodes(arguments.changes)
        names = [name for name in stage_names(arguments.stage_except) if name not in diodes]

        # Replace the configuration's placeholder list
        frozen = text.find("\n[frozen]\n")
        if frozen < 0:
            raise Failure(f"{arguments.config}: no [frozen] table")
        placeholder = "\nexcept = []\n"
        start = text.find(placeholder, frozen)
        if start < 0 or text.find("\n[", frozen + 1) < start:
            raise Failure(f"{arguments.config}: [frozen] has no 'except = []' line to fill")
        block = "\nexcept = [\n" + "".join(f"  '{name}',\n" for name in names) + "]\n"
        text = text[:start] + block + text[start + len(placeholder):]

        with open(arguments.output, "w") as handle:
            handle.write(text)
    except Failure as error:
        print(f"frozen_except: FAILED {error}")
        return 1
    print(f"frozen_except: wrote {arguments.output} with {len(names)} names, "
          f"{len(diodes)} swept antenna diodes left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
