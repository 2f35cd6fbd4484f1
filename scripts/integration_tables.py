#!/usr/bin/env python3
"""Usage: scripts/integration_tables.py VIEWS_DIR RUN [--update DOC.rst] [--level frozen|eco]"""

import argparse
import re
import sys
from pathlib import Path

DESIGN = "rcs2_combiner"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
LOAD_PF = 0.020
EDGES = ["west", "east", "south", "north"]
BEGIN = ".. begin generated table: {name}"
END = ".. end generated table: {name}"


def fail(message):
    print(f"integration_tables: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    text = path.read_text()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\w+) ;", body)
        direction = re.search(r"DIRECTION (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                if layer is None:
                    fail(f"{name}: RECT before LAYER in {path}")
                shapes.append((layer, *map(float, line.split()[1:5])))
        if not shapes or not use or not direction:
            fail(f"pin {name} of {path} has no shape, use or direction")
        pins[name] = {"use": use.group(1), "direction": direction.group(1), "shapes": shapes}
    if not pins:
        fail(f"no pins in {path}")
    obstructions = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if not obstructions:
        fail(f"no OBS in {path}")
    obstructed = re.findall(r"LAYER (\S+) ;", obstructions.group(1))
    return width, height, pins, obstructed


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    if y1 == height:
        return "north", (x0 + x1) / 2
    return None, None


def bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_of(name):
    base, index = bit(name)
    slices = {"ing_valid": 1, "ing_sob": 1, "ing_eob": 1, "ing_slot": 6, "ing_scale": 8, "ing_llr": 24}
    if base in slices:
        return f"carrier {index // slices[base]}"
    slices = {"dec_valid": 1, "dec_ready": 1, "dec_sob": 1, "dec_eob": 1, "dec_llr": 30, "dec_desc": 32}
    if base in slices:
        return f"decoder port {index // slices[base]}"
    if base.startswith("apb_"):
        return "APB"
    if base in ("scan_in", "scan_out", "scan_en", "test_mode", "rst_n"):
        return "scan, test mode and core reset"
    if base == "clk":
        return "core clock"
    fail(f"port {name} belongs to no group")


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def pin_tables(width, height, pins, run, lef):
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    by_edge = {}
    groups = {}
    for name, pin in signals.items():
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {name} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge, position = edge_of(shape, width, height)
        if edge is None:
            fail(f"signal pin {name} lies on no edge of the outline")
        layer, x0, y0, x1, y1 = shape
        along, depth = (y1 - y0, x1 - x0) if edge in ("west", "east") else (x1 - x0, y1 - y0)
        by_edge.setdefault((edge, layer), []).append((position, along, depth))
        group = group_of(name)
        entry = groups.setdefault(group, {"edge": edge, "positions": [], "directions": set()})
        if entry["edge"] != edge:
            fail(f"group {group} lies on both the {entry['edge']} and the {edge} edge")
        entry["positions"].append(position)
        entry["directions"].add(pin["direction"].lower())

    edge_rows = []
    for edge in EDGES:
        for (side, layer), entries in sorted(by_edge.items()):
            if side != edge:
                continue
            positions = sorted(entry[0] for entry in entries)
            pitch = min((b - a for a, b in zip(positions, positions[1:])), default=0.0)
            sizes = sorted({(round(entry[1], 3), round(entry[2], 3)) for entry in entries})
            size_text = ", ".join(f"{along:g} x {depth:g}" for along, depth in sizes)
            edge_rows.append([edge, layer, str(len(entries)), f"{positions[0]:.2f}", f"{positions[-1]:.2f}",
                              f"{pitch:.2f}", size_text])
    if not edge_rows:
        fail("no signal pin found")

    order = {edge: index for index, edge in enumerate(EDGES)}
    group_rows = []
    for group, entry in sorted(groups.items(), key=lambda item: (order[item[1]["edge"]], -max(item[1]["positions"])
                                                                  if item[1]["edge"] in ("west", "east")
                                                                  else min(item[1]["positions"]))):
        positions = entry["positions"]
        group_rows.append([group, entry["edge"], str(len(positions)), "/".join(sorted(entry["directions"])),
                           f"{min(positions):.2f}", f"{max(positions):.2f}"])

    note = [f".. Generated by scripts/integration_tables.py from {lef.name} of run {run}; edit the script, not the table.", ""]
    edges = note + table(["Edge", "Layer", "Pins", "First (um)", "Last (um)", "Least pitch (um)",
                          "Pin width x depth (um)"], edge_rows)
    grouped = note + table(["Group", "Edge", "Pins", "Direction", "From (um)", "To (um)"], group_rows)
    return edges, grouped, len(signals)


def supply_table(pins, run, lef):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
            horizontal = [shape for shape in shapes if shape[3] - shape[1] > shape[4] - shape[2]]
            if len(horizontal) != len(shapes):
                fail(f"{name} on {layer} has straps in both directions")
            widths = sorted({round(shape[4] - shape[2], 3) for shape in shapes})
            centres = sorted((shape[2] + shape[4]) / 2 for shape in shapes)
            pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            spans = sorted({(shape[1], shape[3]) for shape in shapes})
            span_text = ", ".join(f"{x0:.2f} to {x1:.2f}" for x0, x1 in spans)
            rows.append([name, layer, str(len(shapes)), ", ".join(f"{value:g}" for value in widths),
                         ", ".join(f"{value:g}" for value in pitches), f"{centres[0]:.2f}", f"{centres[-1]:.2f}",
                         span_text])
    if not rows:
        fail("no supply pin found")
    note = [f".. Generated by scripts/integration_tables.py from {lef.name} of run {run}; edit the script, not the table.", ""]
    return note + table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Lowest centre y (um)",
                         "Highest centre y (um)", "x extent (um)"], rows)


def liberty_pins(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    text = path.read_text()
    pins = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\) \{', text, re.M):
        start = match.end()
        depth = 1
        position = start
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_close < 0:
                fail(f"unbalanced braces in {path}")
            if 0 <= next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        body = text[start:position]
        arcs = []
        for arc in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            arc_text = arc.group(1)
            kind = re.search(r"timing_type : (\w+);", arc_text)
            related = re.search(r'related_pin : "([^"]+)";', arc_text)
            tables = {}
            for name, index, values in re.findall(
                    r"(\w+)\((?:template_\d+|scalar)\) \{\s*(?:index_1\(\"([^\"]*)\"\);)?\s*values\(\"([^\"]*)\"\);", arc_text):
                tables[name] = ([float(value) for value in index.split(",")] if index else None,
                                [float(value) for value in values.split(",")])
            if not kind or not tables:
                fail(f"unread timing arc of pin {match.group(1)} in {path}")
            arcs.append({"type": kind.group(1), "related": related.group(1) if related else None, "tables": tables})
        direction = re.search(r"direction : (\w+);", body)
        capacitance = re.search(r"capacitance : ([\d.]+);", body)
        if not direction or not capacitance:
            fail(f"pin {match.group(1)} of {path} has no direction or capacitance")
        pins[match.group(1)] = {"direction": direction.group(1), "capacitance": float(capacitance.group(1)),
                                "arcs": arcs}
    if not pins:
        fail(f"no pins in {path}")
    return pins


def at_load(index, values):
    if index is None:
        return values[0]
    if LOAD_PF <= index[0]:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if x0 <= LOAD_PF <= x1:
            return y0 + (y1 - y0) * (LOAD_PF - x0) / (x1 - x0)
    fail(f"load {LOAD_PF} pF lies beyond the model's table")


def family_of(name):
    base, _ = bit(name)
    if base in ("rst_n", "apb_presetn", "dec_ready", "scan_in", "scan_out", "scan_en", "test_mode"):
        return base
    return base.split("_")[0] + "_*"


def budget_table(views, run):
    delay_line = re.compile(r"set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\w+)\}\](?: -(min|max))? .*"
                            r"\[get_ports \{([^{}]+)\}\]")
    clock_line = re.compile(r"create_clock -name (\w+) -period ([\d.]+) ")
    rows = []
    for mode in ("func", "shift"):
        sdc = views / f"{mode}.sdc"
        if not sdc.is_file():
            fail(f"{sdc} does not exist")
        periods = {}
        delays = {}
        for line in sdc.read_text().splitlines():
            if line.startswith("create_clock"):
                match = clock_line.match(line)
                if not match:
                    fail(f"unread line in {sdc}: {line}")
                periods[match.group(1)] = float(match.group(2))
            elif line.startswith(("set_input_delay", "set_output_delay")):
                match = delay_line.fullmatch(line)
                if not match:
                    fail(f"unread line in {sdc}: {line}")
                direction, delay, clock, side, port = match.groups()
                for side in [side] if side else ["min", "max"]:
                    delays.setdefault((port, direction, clock), {}).setdefault(side, set()).add(float(delay))
        if not delays:
            fail(f"no port delay in {sdc}")
        groups = {}
        for (port, direction, clock), sides in delays.items():
            if clock not in periods:
                fail(f"{sdc}: clock {clock} has no create_clock")
            if set(sides) != {"min", "max"} or any(len(values) != 1 for values in sides.values()):
                fail(f"{sdc}: {port} has no single -min and -max delay on {clock}")
            key = (direction, clock, min(sides["min"]), max(sides["max"]))
            families = groups.setdefault(key, {})
            families[family_of(port)] = families.get(family_of(port), 0) + 1
        for (direction, clock, low, high), families in sorted(groups.items(),
                                                              key=lambda item: (item[0][1] != "clk", item[0])):
            period = periods[clock]
            names = ", ".join(f"``{family}``" for family in sorted(families))
            rows.append([mode, names, str(sum(families.values())), direction, clock, f"{period:g}",
                         f"{low:g}", f"{high:g}", f"{period - high:.2f}"])
    note = [f".. Generated by scripts/integration_tables.py from the SDC views of run {run}; edit the script, not the table.",
            ""]
    return note + table(["Mode", "Ports", "Pins", "Direction", "Clock", "Period (ns)", "Delay min (ns)",
                         "Delay max (ns)", "Period less delay (ns)"], rows)


def model_figures(pins):
    figures = {}

    def add(key, value):
        low, high = figures.get(key, (value, value))
        figures[key] = (min(low, value), max(high, value))

    for name, pin in pins.items():
        family = family_of(name)
        for arc in pin["arcs"]:
            kind = arc["type"]
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for _, values in arc["tables"].values():
                    add(f"{name} clock tree", values[0])
            elif kind.startswith("setup") or kind.startswith("hold"):
                label = "setup" if kind.startswith("setup") else "hold"
                for _, values in arc["tables"].values():
                    add(f"{family} {label} to {arc['related']}", max(values))
            elif kind in ("rising_edge", "falling_edge"):
                for table_name in ("cell_rise", "cell_fall"):
                    if table_name in arc["tables"]:
                        add(f"{family} clock to output from {arc['related']}", at_load(*arc["tables"][table_name]))
            else:
                fail(f"pin {name} has an arc of type {kind} that the table does not cover")
    return figures


def model_table(views, run):
    by_corner = {}
    for corner in CORNERS:
        by_corner[corner] = model_figures(liberty_pins(views / f"{DESIGN}_{corner}.lib"))
    keys = sorted({key for figures in by_corner.values() for key in figures})
    for corner, figures in by_corner.items():
        missing = [key for key in keys if key not in figures]
        if missing:
            fail(f"{corner} model lacks {', '.join(missing)}")
    order = ["clk clock tree", "apb_pclk clock tree", "ing_*", "dec_ready", "dec_*", "apb_*", "rst_n", "apb_presetn",
             "scan_in", "scan_out"]
    keys.sort(key=lambda key: (next((index for index, prefix in enumerate(order) if key.startswith(prefix + " ")
                                     or key == prefix), len(order)),
                             next((index for index, kind in enumerate((" setup ", " hold ", " output ")) if kind in key), 3),
                             key))
    rows = []
    for key in keys:
        row = [key.replace("clock tree", "insertion, min to max")]
        for corner in CORNERS:
            low, high = by_corner[corner][key]
            if " setup " in key or " hold " in key:
                row.append(f"{high:.3f}")
            else:
                row.append(f"{low:.3f} to {high:.3f}")
        rows.append(row)
    note = [f".. Generated by scripts/integration_tables.py from the Liberty views of run {run}; edit the script, not the table.", ""]
    return note + table(["Arc (ns; worst setup or hold, output at 20 fF)"] + CORNERS, rows)


def update(document, tables):
    text = document.read_text()
    for name, lines in tables.items():
        begin, end = BEGIN.format(name=name), END.format(name=name)
        pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.M | re.S)
        if not pattern.search(text):
            fail(f"{document} has no '{begin}' ... '{end}' block")
        block = "\n".join([begin, ""] + lines + ["", end])
        text = pattern.sub(lambda _: block, text)
    document.write_text(text)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("views", type=Path)
    parser.add_argument("run")
    parser.add_argument("--update", type=Path)
    parser.add_argument("--level", choices=["frozen", "eco"], default="frozen",
                        help="eco writes only the ECO level's port budgets and timing model, since its pins, "
                             "outline and supply straps are the frozen level's")
    arguments = parser.parse_args()

    lef = arguments.views / f"{DESIGN}.lef"
    width, height, pins, obstructed = read_lef(lef)
    edges, groups, count = pin_tables(width, height, pins, arguments.run, lef)
    tables = {
        "pins by edge": edges,
        "pin groups": groups,
        "supply pins": supply_table(pins, arguments.run, lef),
        "port budgets": budget_table(arguments.views, arguments.run),
        "timing model": model_table(arguments.views, arguments.run),
    }
    if arguments.level == "eco":
        tables = {f"eco {name}": tables[name] for name in ("port budgets", "timing model")}
    print(f"{lef}: {width:g} x {height:g} um, {count} signal pins, obstructions on {', '.join(obstructed)}",
          file=sys.stderr)
    if arguments.update:
        update(arguments.update, tables)
    else:
        for name, lines in tables.items():
            print(BEGIN.format(name=name))
            print("\n".join(lines))
            print(END.format(name=name))
            print()


if __name__ == "__main__":
    main()
