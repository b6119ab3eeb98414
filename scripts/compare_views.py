#!/usr/bin/env python3
"""Respin comparison of two hand-off views"""

import argparse
import re
import sys

from read_liberty import children, interpolate, numbers, parse


def read_lef(path):
    """Size and pins of the one macro in an abstract."""
    with open(path) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": []}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise ValueError(f"{path}:{number}: shape without a layer or with {len(words) - 1} numbers")
            pins[pin]["shapes"].append((layer, tuple(round(float(value), 4) for value in words[1:])))
        elif pin and words == ["END", pin]:
            pin = None
            layer = None
        elif words[0] == "OBS":
            pin = None
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    if not pins:
        raise ValueError(f"{path}: no PIN")
    for name, entry in pins.items():
        if not entry["shapes"]:
            raise ValueError(f"{path}: pin {name} has no shape")
    return size, pins


def indexes_of(node):
    """A table's or template's index_1, index_2 and so on, as lists of numbers."""
    indexes = []
    for number in (1, 2, 3):
        index = node["attributes"].get(f"index_{number}")
        if index is None:
            break
        indexes.append(numbers(" ".join(index[0])))
    return indexes


def read_arcs(path):
    """Every table of every timing arc, keyed by pin, related pin, arc type and
    table, as its indexes (the table's own, else its template's) and values."""
    with open(path) as handle:
        library = parse(handle.read())
    templates = {template["name"]: indexes_of(template) for template in children(library, "lu_table_template")}
    cells = children(library, "cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    pins = list(children(cells[0], "pin"))
    for bus in children(cells[0], "bus"):
        pins += children(bus, "pin")
    arcs = {}
    for pin in pins:
        for timing in children(pin, "timing"):
            related = timing["attributes"].get("related_pin", "")
            kind = timing["attributes"].get("timing_type", "combinational")
            for table in timing["groups"]:
                rows = table["attributes"].get("values")
                if rows is None:
                    continue
                values = numbers(" ".join(" ".join(row) for row in rows))
                indexes = indexes_of(table)
                if not indexes and table["name"] not in ("", "scalar"):
                    if table["name"] not in templates:
                        raise ValueError(f"{path}: pin {pin['name']} uses the unknown template {table['name']}")
                    indexes = templates[table["name"]]
                size = 1
                for index in indexes:
                    size *= len(index)
                if size != len(values):
                    raise ValueError(f"{path}: pin {pin['name']} {table['type']} has {len(values)} values for indexes of {size}")
                arcs[(pin["name"], related, kind, table["type"])] = (indexes, values)
    if not arcs:
        raise ValueError(f"{path}: no timing arc")
    return arcs


def value_at(indexes, values, point):
    """A table's value at a point of its one or two indexes."""
    if len(indexes) == 1:
        return interpolate(indexes[0], values, point[0])
    if len(indexes) == 2:
        width = len(indexes[1])
        rows = [interpolate(indexes[1], values[row * width:(row + 1) * width], point[1])
                for row in range(len(indexes[0]))]
        return interpolate(indexes[0], rows, point[0])
    raise ValueError(f"a table of {len(indexes)} indexes")


def points_of(indexes):
    """Every point of a table's indexes, in the order of its values."""
    if not indexes:
        return [()]
    return [(first,) + rest for first in indexes[0] for rest in points_of(indexes[1:])]


def compare_lef(old_path, new_path):
    old_size, old_pins = read_lef(old_path)
    new_size, new_pins = read_lef(new_path)
    differences = []
    print(f"views: abstract {old_path} against {new_path}")
    print(f"views:   size {old_size[0]} x {old_size[1]} um against {new_size[0]} x {new_size[1]} um")
    if old_size != new_size:
        differences.append(f"size {old_size} against {new_size}")
    for name in sorted(set(old_pins) - set(new_pins)):
        differences.append(f"pin {name} is gone")
    for name in sorted(set(new_pins) - set(old_pins)):
        differences.append(f"pin {name} is new")
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        if old["direction"] != new["direction"]:
            differences.append(f"pin {name} direction {old['direction']} against {new['direction']}")
        if sorted(old["shapes"]) != sorted(new["shapes"]):
            differences.append(f"pin {name} shapes {sorted(old['shapes'])} against {sorted(new['shapes'])}")
    print(f"views:   {len(old_pins)} and {len(new_pins)} pins, {len(differences)} differences")
    for line in differences:
        print(f"views:   DIFFERENT {line}")
    return differences


def compare_lib(old_path, new_path, threshold):
    old_arcs = read_arcs(old_path)
    new_arcs = read_arcs(new_path)
    print(f"views: timing model {old_path} against {new_path}")
    missing = sorted(set(old_arcs) ^ set(new_arcs))
    for key in missing:
        side = "release" if key in old_arcs else "new model"
        print(f"views:   DIFFERENT arc {'/'.join(key)} only in the {side}")

    # Name each port once, by its arc that moved most
    # Tables are compared at the release's index points. Where the new table
    # has other indexes (the model writer takes an output's load index from
    # the cell that drives it), its values are interpolated at those points
    # that lie inside its indexes.
    moved = {}
    interpolated = 0
    outside = 0
    for key in sorted(set(old_arcs) & set(new_arcs)):
        (old_indexes, old), (new_indexes, new) = old_arcs[key], new_arcs[key]
        if len(old_indexes) != len(new_indexes):
            missing.append(key)
            print(f"views:   DIFFERENT arc {'/'.join(key)} has {len(old_indexes)} and {len(new_indexes)} indexes")
            continue
        points = points_of(old_indexes)
        compared = range(len(old))
        if old_indexes != new_indexes:
            interpolated += 1
            # No extrapolation: only the release's points inside the new
            # table's range are read
            compared = [k for k, point in enumerate(points)
                        if all(min(index) <= value <= max(index) for index, value in zip(new_indexes, point))]
            outside += len(points) - len(compared)
            if not compared:
                missing.append(key)
                print(f"views:   DIFFERENT arc {'/'.join(key)} has no point of the release's inside the new indexes")
                continue
            new = [value_at(new_indexes, new, point) if k in compared else None for k, point in enumerate(points)]
        index = max(compared, key=lambda k: abs(new[k] - old[k]))
        shift = new[index] - old[index]
        if abs(shift) > threshold and abs(shift) > abs(moved.get(key[0], (0,))[0]):
            moved[key[0]] = (shift, key, old[index], new[index], points[index])
    print(f"views:   {len(old_arcs)} tables compared, {interpolated} of them with other indexes in the new model, "
          f"read at the release's points inside them ({outside} points outside not compared)")
    print(f"views:   {len(moved)} ports with an arc moved by more than {threshold:g} ps")
    for port in sorted(moved, key=lambda name: -abs(moved[name][0])):
        shift, key, old, new, point = moved[port]
        at = f" at {', '.join(f'{value:g}' for value in point)}" if point else ""
        print(f"views:   {port:18s} {key[2]} {key[3]} to {key[1] or '-'}{at}: {old:.1f} -> {new:.1f} ps ({shift:+.1f})")
    return missing


def main():
    parser = argparse.ArgumentParser(description="Compare a level's new views with a release's")
    parser.add_argument("release", help="folder of the release's views: LEVEL.lef, LEVEL_SS.lib, LEVEL_FF.lib")
    parser.add_argument("new", help="folder of the new views: barcoo_rsd.lef, barcoo_rsd_SS.lib, barcoo_rsd_FF.lib")
    parser.add_argument("level")
    parser.add_argument("--threshold", type=float, default=5.0, help="ps")
    arguments = parser.parse_args()

    try:
        differences = compare_lef(f"{arguments.release}/{arguments.level}.lef", f"{arguments.new}/barcoo_rsd.lef")
        for corner in ("SS", "FF"):
            differences += compare_lib(f"{arguments.release}/{arguments.level}_{corner}.lib",
                                       f"{arguments.new}/barcoo_rsd_{corner}.lib", arguments.threshold)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"views: FAIL: {error}")
        return 1

    # A changed outline, pin or arc set means rework for a chip that placed the release
    if differences:
        print(f"views: FAIL: {len(differences)} differences in size, pins or arcs")
        return 1
    print("views: PASS: size, pins and arcs as in the release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
