#!/usr/bin/env python3
"""Copy an SRAM Liberty view without its power tables, keeping its timing."""

import argparse
import re
import sys
from pathlib import Path


def strip_groups(text, name):
    """Remove every group `name(...) { ... }` with its nested braces."""
    pattern = re.compile(r"^[ \t]*" + name + r"\s*\([^)]*\)\s*\{", re.MULTILINE)
    out = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            return "".join(out)
        out.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                sys.exit(f"unbalanced braces in {name} group")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if index < len(text) and text[index] == "\n":
            index += 1
        position = index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()

    text = args.source.read_text()
    timing_before = text.count("timing()")
    text = strip_groups(text, "internal_power")
    # the macro power is the specification's per-instance estimate, so the placeholder leakage goes too
    text = re.sub(r"^[ \t]*cell_leakage_power\s*:[^;]*;\n", "", text, flags=re.MULTILINE)

    if "internal_power" in text or text.count("timing()") != timing_before:
        sys.exit(f"{args.source}: power tables left or timing arcs lost")
    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text(text)


if __name__ == "__main__":
    main()
