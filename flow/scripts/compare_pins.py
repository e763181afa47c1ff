#!/usr/bin/env python3
# ==============================================================================
# compare_pins.py : reduced outline pins against the base pin placement
# ==============================================================================

import argparse
import sys


def read_table(path):
    units = None
    die = None
    pins = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "# units" and len(fields) == 2:
                units = int(fields[1])
            elif fields[0] == "# die" and len(fields) == 5:
                die = tuple(int(value) for value in fields[1:])
            elif fields[0] == "pin" or fields[0].startswith("#"):
                continue
            elif len(fields) == 6:
                name, layer = fields[0], fields[1]
                pins.setdefault(name, []).append((layer, *(int(value) for value in fields[2:])))
            else:
                raise ValueError(f"{path}:{number}: unreadable line: {line.rstrip()}")
    if units is None or die is None or not pins:
        raise ValueError(f"{path}: no units, die or pins")
    return units, die, {name: sorted(shapes) for name, shapes in pins.items()}


# The edge of a base pin: the die side that its shape touches, else the notch
def edge_of(shapes, die):
    x0, y0, x1, y1 = die
    for layer, px0, py0, px1, py1 in shapes:
        if py0 == y0:
            return "south"
        if py1 == y1:
            return "north"
        if px0 == x0:
            return "west"
        if px1 == x1:
            return "east"
    return "notch"


def compare(base_path, reduced_path, strip_um):
    units, base_die, base = read_table(base_path)
    reduced_units, reduced_die, reduced = read_table(reduced_path)
    faults = []
    if reduced_units != units:
        faults.append(f"units differ: {units} and {reduced_units}")
        return faults, {}
    strip = round(strip_um * units)

    # Die
    expected_die = (base_die[0], base_die[1] + strip, base_die[2], base_die[3])
    if reduced_die != expected_die:
        faults.append(f"reduced die {reduced_die} is not the base die {base_die} less {strip_um} um at the south")

    # Pin sets
    for name in sorted(set(base) - set(reduced)):
        faults.append(f"{name}: missing from the reduced outline")
    for name in sorted(set(reduced) - set(base)):
        faults.append(f"{name}: not in the base outline")

    # Shapes
    counts = {}
    south = []
    for name in sorted(set(base) & set(reduced)):
        edge = edge_of(base[name], base_die)
        counts[edge] = counts.get(edge, 0) + 1
        if edge == "south":
            expected = sorted((layer, x0, y0 + strip, x1, y1 + strip) for layer, x0, y0, x1, y1 in base[name])
            south.append(name)
        else:
            expected = base[name]
        if reduced[name] != expected:
            faults.append(f"{name} ({edge}): {reduced[name]} where {expected} is expected")
        elif edge == "south" and not any(y0 == reduced_die[1] for _, _, y0, _, _ in reduced[name]):
            faults.append(f"{name} (south): not on the reduced south edge")

    # South order, layer and pitch, held apart from the shapes above
    def row(pins, table):
        return [(table[name][0][1], table[name][0][0], name) for name in pins]

    base_row = sorted(row(south, base))
    reduced_row = sorted(row(south, reduced))
    if [name for _, _, name in base_row] != [name for _, _, name in reduced_row]:
        faults.append("south pins: order differs")
    if [layer for _, layer, _ in base_row] != [layer for _, layer, _ in reduced_row]:
        faults.append("south pins: layers differ")
    base_pitch = [b[0] - a[0] for a, b in zip(base_row, base_row[1:])]
    reduced_pitch = [b[0] - a[0] for a, b in zip(reduced_row, reduced_row[1:])]
    if base_pitch != reduced_pitch:
        faults.append("south pins: pitch differs")
    return faults, counts


def main():
    parser = argparse.ArgumentParser(description="Compare reduced outline pins with the base pin placement.")
    parser.add_argument("base", help="pin table of the base database")
    parser.add_argument("reduced", help="pin table of the reduced database")
    parser.add_argument("--strip", type=float, required=True, help="height removed at the south edge (um)")
    args = parser.parse_args()

    try:
        faults, counts = compare(args.base, args.reduced, args.strip)
    except (OSError, ValueError) as error:
        print(f"PINS FAIL: {error}")
        return 1

    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  ... {len(faults) - 20} more")
        print(f"PINS FAIL: {len(faults)} differences")
        return 1

    kept = sum(count for edge, count in counts.items() if edge != "south")
    edges = ", ".join(f"{edge} {counts[edge]}" for edge in sorted(counts))
    print(f"PINS PASS: {kept} kept pins unchanged, {counts.get('south', 0)} south pins up {args.strip} um "
          f"with order, layer and pitch kept ({edges})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
