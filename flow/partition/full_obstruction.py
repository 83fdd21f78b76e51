#!/usr/bin/env python3
# Whole-outline obstructions for a partition's LEF abstract

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: full_obstruction.py IN_LEF OUT_LEF", file=sys.stderr)
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()

    # Read the outline
    sizes = re.findall(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.MULTILINE)
    if len(sizes) != 1:
        print(f"full_obstruction: {source}: expected one MACRO with a SIZE, found {len(sizes)}")
        return 1
    width, height = sizes[0]

    # Widen every layer's obstruction to the outline
    # write_abstract_lef bounds them by the shapes it finds, so a partition
    # hardened again can obstruct a strip that its old abstract left free.
    match = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*$", text, re.MULTILINE | re.DOTALL)
    if not match:
        print(f"full_obstruction: {source}: no OBS section")
        return 1
    indent = match.group(1)
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.MULTILINE)
    if not any(re.fullmatch(r"M[0-9]+", layer) for layer in layers):
        print(f"full_obstruction: {source}: no routing layer in the OBS section")
        return 1
    body = "".join(f"{indent}  LAYER {layer} ;\n{indent}    RECT 0 0 {width} {height} ;\n" for layer in layers)
    start, end = match.span(2)
    open(target, "w").write(text[:start] + body + text[end:])
    print(f"full_obstruction: {' '.join(layers)} obstructed over {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
