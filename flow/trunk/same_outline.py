#!/usr/bin/env python3
# Outline check of a rehardened partition's LEF

import re
import sys


def read_macro(path, name):
    size = None
    pins = {}
    obstructions = []
    section = None
    layer = None
    inside = False
    with open(path) as file:
        for raw in file:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ;").split()
            if words[0] == "MACRO":
                inside = words[1] == name
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (words[1], words[3])
            elif words[0] == "PIN":
                section = ("pin", words[1])
                pins[words[1]] = []
            elif words[0] == "OBS":
                section = ("obs", None)
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section and section[0] == "pin":
                    pins[section[1]].append((layer, box))
                elif section and section[0] == "obs":
                    obstructions.append((layer, box))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                inside = False
    if size is None:
        raise ValueError(f"{path}: no macro {name}")
    return size, pins, obstructions


def main():
    if len(sys.argv) != 4:
        print("usage: same_outline.py OLD_LEF NEW_LEF MACRO", file=sys.stderr)
        return 2
    old_path, new_path, name = sys.argv[1:]
    try:
        old = read_macro(old_path, name)
        new = read_macro(new_path, name)
    except (OSError, ValueError) as error:
        print(f"same_outline: {error}")
        return 1
    faults = []
    if old[0] != new[0]:
        faults.append(f"size {' x '.join(new[0])} where the placed start has {' x '.join(old[0])}")
    if old[1] != new[1]:
        changed = sorted(set(old[1]) ^ set(new[1]) | {pin for pin in set(old[1]) & set(new[1]) if old[1][pin] != new[1][pin]})
        faults.append(f"pins differ: {' '.join(changed[:10])}")
    # every new obstruction must lie inside one the placed start already has,
    # so that the top's router never takes a track the partition now uses
    for layer, box in new[2]:
        if not any(layer == other_layer and other[0] <= box[0] + 1e-6 and other[1] <= box[1] + 1e-6 and
                   other[2] >= box[2] - 1e-6 and other[3] >= box[3] - 1e-6 for other_layer, other in old[2]):
            faults.append(f"obstruction on {layer} at {box} is new")
    for fault in faults[:20]:
        print(f"same_outline: {name}: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
