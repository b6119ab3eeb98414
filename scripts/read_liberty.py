#!/usr/bin/env python3
"""Hand-off Liberty reading"""

import argparse
import fnmatch
import json
import re
import sys
import tomllib


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse(text):
    """Read Liberty into nested groups: {"type", "name", "attributes", "groups"}."""
    stream = list(tokens(text))
    position = 0

    def group(kind, name):
        nonlocal position
        node = {"type": kind, "name": name, "attributes": {}, "groups": []}
        while position < len(stream):
            word = stream[position]
            position += 1
            if word == "}":
                return node
            if stream[position] == ":":
                value = []
                position += 1
                while stream[position] not in (";", "}") and not (stream[position + 1] in (":", "(") and value):
                    value.append(stream[position])
                    position += 1
                if stream[position] == ";":
                    position += 1
                node["attributes"][word] = " ".join(value).strip('"')
            elif stream[position] == "(":
                position += 1
                arguments = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        arguments.append(stream[position].strip('"'))
                    position += 1
                position += 1
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    node["groups"].append(group(word, arguments[0] if arguments else ""))
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    node["attributes"].setdefault(word, []).append(arguments)
            else:
                raise ValueError(f"unexpected {word!r} near token {position}")
        return node

    while stream[position] != "library":
        position += 1
    position += 1
    assert stream[position] == "("
    name = stream[position + 1].strip('"')
    position += 4
    return group("library", name)


def children(node, kind):
    return [child for child in node["groups"] if child["type"] == kind]


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


def interpolate(points, values, point):
    """Linear in one index, extrapolated from the end segments as timing tools do."""
    if len(points) == 1:
        return values[0]
    for low in range(len(points) - 1):
        if point <= points[low + 1] or low == len(points) - 2:
            break
    share = (point - points[low]) / (points[low + 1] - points[low])
    return values[low] + share * (values[low + 1] - values[low])


def table_value(table, load):
    """A table's value at a load, or its largest value where it is not indexed by load."""
    values = numbers(" ".join(" ".join(row) for row in table["attributes"]["values"]))
    index = table["attributes"].get("index_1")
    if not index or len(values) == 1:
        return max(values)
    loads = numbers(" ".join(index[0]))
    if len(loads) != len(values):
        return max(values)
    return interpolate(loads, values, load)


def arc_value(timing, kinds, load=0.0, pick=max):
    found = [table_value(table, load) for table in timing["groups"] if table["type"] in kinds]
    return pick(found) if found else None


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def port_rule(limits, name):
    """The first functional port budget whose name matches, as the limits bind."""
    for rule in limits.get("timing", {}).get("port", []):
        if "func" in rule.get("modes", ["func"]) and fnmatch.fnmatchcase(name, rule["name"]):
            return rule
    return None


def main():
    parser = argparse.ArgumentParser(description="Read a hand-off Liberty model against the port budgets")
    parser.add_argument("liberty")
    parser.add_argument("--limits", default="signoff/barcoo_rsd.limits.toml")
    parser.add_argument("--config", default="signoff/barcoo_rsd.toml")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--lef", help="abstract whose size the cell area must equal")
    parser.add_argument("--netlist", help="netlist whose ports the model must carry")
    arguments = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"liberty: FAIL: {message}")

    # Read the model and the project's settings
    print(f"liberty: reading {arguments.liberty}")
    with open(arguments.liberty) as handle:
        library = parse(handle.read())
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    with open(arguments.design) as handle:
        design = json.load(handle)
    cells = children(library, "cell")
    if len(cells) != 1:
        print(f"liberty: FAIL: {len(cells)} cells in {arguments.liberty}")
        return 1
    cell = cells[0]
    time_unit = library["attributes"].get("time_unit", "1ps")
    if time_unit != "1ps":
        print(f"liberty: FAIL: time unit {time_unit}, not 1ps")
        return 1

    # Ports that need no arc: scan ports, unread inputs and constant outputs
    scan_ports = [name for entry in config.get("inserted", []) for name in entry.get("ports", [])]
    scan_ports += [name for entry in config.get("inserted", []) for name in entry.get("hold", {})]
    unread = [name for entry in config.get("allow", []) if entry["what"] == "unread_input" for name in entry["names"]]
    constant = [name for entry in config.get("allow", []) if entry["what"] == "constant_output" for name in entry["names"]]
    periods = {clock["port"]: clock["period_ns"] * 1000 for clock in design["clocks"]}
    core_clock = design["clocks"][0]["port"]
    axi_clock = next(port for port in periods if port != core_clock)

    # Collect pins, bus members included
    pins = {}
    for pin in children(cell, "pin"):
        pins[pin["name"]] = pin
    for bus in children(cell, "bus"):
        for pin in children(bus, "pin"):
            pin["attributes"].setdefault("direction", bus["attributes"].get("direction"))
            pins[pin["name"]] = pin
    supplies = {pin["name"]: pin["attributes"].get("pg_type", "") for pin in children(cell, "pg_pin")}
    print(f"liberty: library {library['name']}, cell {cell['name']}, {len(pins)} pins, supplies {supplies or 'none'}")

    # Compare the pins with the netlist's ports
    if arguments.netlist:
        ports = netlist_ports(arguments.netlist, cell["name"])
        model = {name: pin["attributes"].get("direction", "") for name, pin in pins.items()}
        missing = sorted(set(ports) - set(model))
        extra = sorted(set(model) - set(ports))
        turned = sorted(name for name in set(ports) & set(model) if ports[name] != model[name])
        print(f"liberty: netlist {arguments.netlist} has {len(ports)} ports")
        for name in missing:
            fail(f"port {name} of the netlist is missing")
        for name in extra:
            fail(f"pin {name} is not a port of the netlist")
        for name in turned:
            fail(f"pin {name} is {model[name]} in the model and {ports[name]} in the netlist")

    # Check the clocks
    print("liberty: clocks")
    for clock in (core_clock, axi_clock):
        pin = pins.get(clock)
        if pin is None:
            fail(f"no clock pin {clock}")
            continue
        if pin["attributes"].get("clock") != "true":
            fail(f"{clock} is not marked as a clock")
        tree = {}
        for timing in children(pin, "timing"):
            kind = timing["attributes"].get("timing_type", "")
            if kind.endswith("clock_tree_path"):
                tree[kind] = arc_value(timing, ("cell_rise", "cell_fall"), pick=min if kind.startswith("min") else max)
        if set(tree) != {"min_clock_tree_path", "max_clock_tree_path"}:
            fail(f"{clock} has no minimum and maximum clock tree path")
            continue
        print(f"liberty:   {clock:9s} period {periods[clock]:6.0f} ps, insertion delay "
              f"{tree['min_clock_tree_path']:.1f} to {tree['max_clock_tree_path']:.1f} ps")

    # Check each port's arcs against its budget
    print("liberty: reading every port's arcs against its budget")
    groups = {}
    buses = {}
    exempted = {}
    figures = {}
    for name in sorted(pins, key=sort_key):
        pin = pins[name]
        direction = pin["attributes"].get("direction", "")
        group = groups.setdefault(interface(name), {"count": 0, "worst": None, "directions": {}})
        group["count"] += 1
        group["directions"][direction] = group["directions"].get(direction, 0) + 1
        if name in periods:
            continue
        reference = axi_clock if name.startswith("axi_") else core_clock
        rule = port_rule(limits, name)
        arcs = {}
        for timing in children(pin, "timing"):
            related = timing["attributes"].get("related_pin", "")
            kind = timing["attributes"].get("timing_type", "")
            arcs.setdefault(related, {})[kind] = timing
        exempt = ("scan" if matches(name, scan_ports) else "unread input" if name in unread
                  else "constant output" if name in constant else "")
        if exempt:
            exempted.setdefault(exempt, []).append(name)
            continue
        if rule is None:
            fail(f"no functional port budget matches {name}")
            continue
        if direction == "input":
            budget = periods[reference] - rule["input_ns"][1] * 1000
            own = arcs.get(reference, {})
            if "setup_rising" not in own or "hold_rising" not in own:
                fail(f"input {name} has no setup or hold arc against {reference}")
                continue
            for related in sorted(arcs, key=lambda clock: clock != reference):
                setup = arc_value(arcs[related].get("setup_rising", {"groups": []}), ("rise_constraint", "fall_constraint"))
                hold = arc_value(arcs[related].get("hold_rising", {"groups": []}), ("rise_constraint", "fall_constraint"))
                if setup is None or hold is None:
                    fail(f"input {name} has no setup or hold arc against {related}")
                    continue
                margin = budget - setup
                note(group, margin, name)
                tally(buses, name, direction, related, budget, margin, setup=setup, hold=hold)
                if related == reference:
                    figures[f"{name}_setup_ps"] = setup
                    figures[f"{name}_hold_ps"] = hold
                if margin < 0:
                    fail(f"input {name} needs {setup:.1f} ps of setup against {related}, over its budget of {budget:.1f} ps")
        elif direction == "output":
            budget = periods[reference] - rule["output_ns"][1] * 1000
            load = rule.get("load_ff", 0.0)
            timing = arcs.get(reference, {}).get("rising_edge")
            if timing is None:
                fail(f"output {name} has no clock-to-output arc from {reference}")
                continue
            delay = arc_value(timing, ("cell_rise", "cell_fall"), load)
            margin = budget - delay
            note(group, margin, name)
            tally(buses, name, direction, reference, budget, margin, output=delay)
            figures[f"{name}_clock_to_output_ps"] = delay
            if margin < 0:
                fail(f"output {name} takes {delay:.1f} ps at {load} fF from {reference}, over its budget of {budget:.1f} ps")
        else:
            fail(f"pin {name} has direction {direction or 'none'}")

    # Summarize by port, bits of a bus together, and by interface
    for reason, names in sorted(exempted.items()):
        print(f"liberty: not judged, {reason}: {' '.join(names)}")
    print("liberty: worst arcs by port (ps)")
    print(f"liberty:   {'port':18s} {'bits':>4s} {'dir':6s} {'clock':8s} {'setup':>7s} {'hold':>7s} {'output':>7s} {'budget':>7s} {'margin':>7s}")
    for (base, related), row in buses.items():
        shown = [f"{row[key]:7.1f}" if row[key] is not None else f"{'':7s}" for key in ("setup", "hold", "output")]
        print(f"liberty:   {base:18s} {row['bits']:4d} {row['direction']:6s} {related:8s} {' '.join(shown)} "
              f"{row['budget']:7.1f} {row['margin']:7.1f}")
    print("liberty: pins and worst margin by interface (ps)")
    for name, group in sorted(groups.items()):
        worst = group["worst"]
        shown = f"{worst[0]:.1f} at {worst[1]}" if worst else "no arcs"
        directions = ", ".join(f"{count} {direction}" for direction, count in sorted(group["directions"].items()))
        print(f"liberty:   {name:32s} {group['count']:4d} pins ({directions}), {shown}")

    # Read area and leakage
    area = float(cell["attributes"].get("area", "0").rstrip(";") or 0)
    print(f"liberty: area {area:.3f} um2")
    if arguments.lef:
        outline = lef_outline(arguments.lef)
        if abs(area - outline) > 0.001 * outline:
            fail(f"area {area:.3f} um2 is not the abstract's outline of {outline:.3f} um2")
    leakage = cell["attributes"].get("cell_leakage_power")
    unit = library["attributes"].get("leakage_power_unit", "")
    scale = {"1pW": 1e-9, "1nW": 1e-6, "1uW": 1e-3, "1mW": 1.0}.get(unit)
    if leakage is None or scale is None:
        fail(f"no cell leakage (unit {unit or 'none'})")
    else:
        print(f"liberty: leakage {float(leakage) * scale:.4f} mW")
    for name, kind in supplies.items():
        if kind not in ("primary_power", "primary_ground"):
            fail(f"supply pin {name} has type {kind or 'none'}")
    if arguments.lef:
        abstract = lef_supplies(arguments.lef)
        if sorted(abstract) != sorted(supplies):
            fail(f"supply pins {sorted(supplies)} differ from the abstract's {sorted(abstract)}")

    # Print the figures that the views check compares between corners
    for name in ("in_valid_setup_ps", "in_valid_hold_ps", "out_valid_clock_to_output_ps"):
        if name in figures:
            print(f"liberty: figure {name} {figures[name]:.1f}")
        else:
            fail(f"no figure {name}")

    if failures:
        print(f"liberty: FAIL ({len(failures)})")
        return 1
    print("liberty: PASS")
    return 0


def interface(name):
    for prefix, label in (("in_", "input stream, west"), ("out_", "output stream, east"), ("axi_", "AXI4-Lite, south")):
        if name.startswith(prefix):
            return label
    return "clock, reset and scan, north"


def tally(buses, name, direction, related, budget, margin, setup=None, hold=None, output=None):
    row = buses.setdefault((name.split("[")[0], related), {
        "bits": 0, "direction": direction, "budget": budget, "margin": margin,
        "setup": None, "hold": None, "output": None})
    row["bits"] += 1
    row["margin"] = min(row["margin"], margin)
    for key, value in (("setup", setup), ("hold", hold), ("output", output)):
        if value is not None:
            row[key] = value if row[key] is None else max(row[key], value)


def note(group, margin, name):
    if group["worst"] is None or margin < group["worst"][0]:
        group["worst"] = (margin, name)


def sort_key(name):
    base, _, bit = name.partition("[")
    return (base, int(bit.rstrip("]")) if bit else -1)


def netlist_ports(path, top):
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").replace(",", " ").split()
            if not words:
                continue
            if words[0] == "module" and len(words) > 1 and words[1].split("(")[0] == top:
                inside = True
            elif inside and words[0] == "endmodule":
                break
            elif inside and words[0] in ("input", "output", "inout"):
                if words[1].startswith("["):
                    high, low = (int(value) for value in words[1][1:-1].split(":"))
                    step = -1 if high > low else 1
                    for name in words[2:]:
                        for bit in range(high, low + step, step):
                            ports[f"{name}[{bit}]"] = words[0]
                else:
                    for name in words[1:]:
                        ports[name] = words[0]
    return ports


def lef_supplies(path):
    supplies = []
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                supplies.append(pin)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return supplies


def lef_outline(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["SIZE"]:
                return float(words[1]) * float(words[3])
    raise ValueError(f"no SIZE in {path}")


if __name__ == "__main__":
    sys.exit(main())
