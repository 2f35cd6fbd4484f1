#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

CHANGE_LIMIT_PCT = 5.0
CELL_PREFIX = "sky130_fd_sc_hd__"
PHYSICAL_ONLY = re.compile(r"__(fill|decap|tap|tapvgnd|tapvgnd2|tapvpwrvgnd)_\d+$")
# The ECO takes fill and decap out before it places anything, so a routed
# database's fill is free room for the estimate.
FILLER = re.compile(r"__(fill|decap)_\d+$")

# Runs inside openroad -python. Cells without a signal pin (taps, fill,
# decap) are marked, so that they count in no total.
DUMP_SCRIPT = """
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
with open(sys.argv[2], "w") as output:
    for inst in block.getInsts():
        master = inst.getMaster()
        signal = any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())
        x, y = inst.getLocation()
        fields = [inst.getName(), master.getName(), master.getType(), str(int(signal)), str(x), str(y), inst.getOrient(),
                  str(master.getWidth()), inst.getPlacementStatus()]
        output.write("\\t".join(fields) + "\\n")
    for lib in database.getLibs():
        for master in lib.getMasters():
            output.write("\\t".join(["MASTER", master.getName(), str(master.getWidth())]) + "\\n")
    for row in block.getRows():
        box = row.getBBox()
        output.write("\\t".join(["ROW", str(box.xMin()), str(box.yMin()), str(box.xMax())]) + "\\n")
"""


class InputError(Exception):
    pass


Instance = collections.namedtuple("Instance", "master place")
Layout = collections.namedtuple("Layout", "widths rows cells")

# The ECO's replacements (eco/eco.tcl): a NOR (NAND) and an AOI (OAI) in
# the footprint of a drive-1 XOR (XNOR), three mux2i cells for a mux4, and a
# change of master for XOR3 and delay cells.
SWAPS = {
    "xor2_1": ["nor2_1", "a21oi_1"], "xnor2_1": ["nand2_1", "o21ai_1"], "xor3_1": ["xor3_2"],
    "dlygate4sd1_1": ["dlymetal6s2s_1"], "dlygate4sd2_1": ["dlymetal6s4s_1"], "dlygate4sd3_1": ["dlymetal6s6s_1"],
    "mux4_1": ["mux2i_1", "mux2i_1", "mux2i_1"], "mux4_2": ["mux2i_1", "mux2i_1", "mux2i_1"],
    "mux4_4": ["mux2i_1", "mux2i_1", "mux2i_2"],
}
for delay in ("15", "18", "25", "50"):
    for drive in ("1", "2"):
        SWAPS[f"clkdlybuf4s{delay}_{drive}"] = [f"clkbuf_{drive}"]


def read_banned(path):
    if not os.path.isfile(path):
        raise InputError(f"missing banned-cell list {path}")
    with open(path) as source:
        names = [line.strip() for line in source if line.strip() and not line.startswith("#")]
    if not names:
        raise InputError(f"{path} names no cell")
    return names


def read_database(path, with_layout=False):
    if not os.path.isfile(path):
        raise InputError(f"missing database {path}")
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.py")
        listing = os.path.join(scratch, "instances.tsv")
        with open(script, "w") as output:
            output.write(DUMP_SCRIPT)
        try:
            result = subprocess.run(["openroad", "-python", "-exit", script, path, listing],
                                    capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise InputError(f"openroad could not read {path}: {error}")
        if result.returncode != 0 or not os.path.isfile(listing):
            messages = [line for line in (result.stdout + result.stderr).splitlines() if not re.match(r"\s*\d+# ", line)]
            tail = "\n".join(messages[-3:])
            raise InputError(f"openroad could not read {path} (exit {result.returncode}):\n{tail}")
        instances = {}
        layout = Layout({}, [], [])
        with open(listing) as source:
            for line in source:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "MASTER":
                    layout.widths[fields[1]] = int(fields[2])
                    continue
                if fields[0] == "ROW":
                    layout.rows.append(tuple(int(value) for value in fields[1:]))
                    continue
                name, master, kind, signal, x, y, orient, width, status = fields
                if status != "NONE" and not FILLER.search(master):
                    layout.cells.append((int(y), int(x), int(x) + int(width), name, master))
                if kind.startswith("CORE") and signal == "1":
                    instances[name] = Instance(master, (int(x), int(y), orient))
    if with_layout:
        return instances, layout
    return instances


# A hierarchical netlist is counted by walking down from its top module, so
# a unit's cells count once for each of its instances.
def read_netlist(path, top):
    if not os.path.isfile(path):
        raise InputError(f"missing netlist {path}")
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.DOTALL):
        body = match.group(2)
        children = collections.Counter()
        for statement in body.split(";"):
            head = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.DOTALL)
            if head and head.group(1) not in ("input", "output", "inout", "wire", "reg", "assign", "module", "supply0", "supply1"):
                children[head.group(1)] += 1
        modules[match.group(1)] = children
    if not modules:
        raise InputError(f"{path} holds no module")
    if top is None:
        used = {child for children in modules.values() for child in children}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise InputError(f"{path}: cannot tell the top module among {tops[:5]}; give --top")
        top = tops[0]
    if top not in modules:
        raise InputError(f"{path} has no module {top}")

    counts = collections.Counter()
    stack = [(top, 1)]
    while stack:
        module, copies = stack.pop()
        for child, number in modules[module].items():
            if child in modules:
                stack.append((child, copies * number))
            else:
                counts[child] += copies * number
    return collections.Counter({master: number for master, number in counts.items()
                                if master.startswith(CELL_PREFIX) and not PHYSICAL_ONLY.search(master)})


def count_report(path, top, banned, require_none):
    if path.endswith(".odb"):
        counts = collections.Counter(instance.master for instance in read_database(path).values())
    else:
        counts = read_netlist(path, top)
    width = max(len(name) for name in banned) + 2
    lines = [f"banned cells in {path}", ""]
    lines.append(f"{'cell':<{width}}instances")
    for name in banned:
        lines.append(f"{name:<{width}}{counts[name]}")
    lines.append("")
    lines.append(f"{'banned instances':<{width}}{sum(counts[name] for name in banned)}")
    lines.append(f"{'standard-cell instances':<{width}}{sum(counts.values())}")
    found = sum(counts[name] for name in banned)
    if not require_none:
        return lines, None
    return lines, [f"{found} banned instances"] if found else []


def compare_report(frozen_path, eco_path, banned):
    frozen = read_database(frozen_path)
    eco = read_database(eco_path)
    banned_set = set(banned)

    frozen_banned = {name for name, instance in frozen.items() if instance.master in banned_set}
    others = {name: instance for name, instance in frozen.items() if name not in frozen_banned}
    added = [name for name in eco if name not in frozen]
    removed = [name for name in others if name not in eco]
    resized = [name for name in others if name in eco and eco[name].master != others[name].master]
    moved = [name for name in others if name in eco and eco[name].master == others[name].master
             and eco[name].place != others[name].place]
    left = collections.Counter(instance.master for instance in eco.values() if instance.master in banned_set)
    before = collections.Counter(frozen[name].master for name in frozen_banned)

    width = max(len(name) for name in banned) + 2
    lines = [f"banned cells of {frozen_path} (frozen) and {eco_path} (ECO)", ""]
    lines.append(f"{'cell':<{width}}{'frozen':>8}{'ECO':>8}")
    for name in banned:
        lines.append(f"{name:<{width}}{before[name]:>8}{left[name]:>8}")
    lines.append(f"{'banned instances':<{width}}{len(frozen_banned):>8}{sum(left.values()):>8}")

    # Resized, moved and removed instances count against the limit. Added
    # cells, those that stand in for a banned cell among them, are given
    # beside it, since the database does not say what a new cell replaces.
    changed = len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(others) if others else 0.0
    rows = [
        ("frozen standard-cell instances", len(frozen)),
        ("other instances (the base)", len(others)),
        ("resized", len(resized)),
        ("moved", len(moved)),
        ("removed", len(removed)),
        ("changed", changed),
        ("added", len(added)),
        ("ECO standard-cell instances", len(eco)),
    ]
    width = max(len(label) for label, _ in rows) + 2
    lines.append("")
    lines += [f"{label:<{width}}{value}" for label, value in rows]
    lines.append("")
    lines.append(f"changed fraction  {share:.2f}% of the other instances (limit {CHANGE_LIMIT_PCT:g}%), "
                 f"{len(added)} cells added beside it")
    if added:
        masters = collections.Counter(eco[name].master for name in added)
        lines.append("")
        lines.append("added, by cell:")
        lines += [f"  {master:<{width}}{number}" for master, number in sorted(masters.items())]

    failures = []
    if left:
        failures.append(f"{sum(left.values())} banned instances left in the ECO database")
    if share > CHANGE_LIMIT_PCT:
        failures.append(f"{share:.2f}% of the other instances changed, over the {CHANGE_LIMIT_PCT:g}% limit")
    return lines, failures


# expected ECO size
# Each banned cell grows by the width of its replacement less its own. Where
# the free sites on either side of it in its row hold the growth, it grows in
# place. Otherwise the ECO, which locks every unchanged cell, moves the new
# cells to free sites nearby, and a legalizer that pushed neighbours aside
# instead would move them one at a time, each adding the free sites beyond
# it. That count is the upper bound on moved instances; resizing by the
# timing repair at the raised capacitance comes on top and is not estimated.
def estimate_report(path, banned):
    instances, layout = read_database(path, with_layout=True)
    banned_set = set(banned)
    growth = {}
    for name in banned:
        short = name[len(CELL_PREFIX):]
        if short not in SWAPS:
            raise InputError(f"no replacement known for {name}")
        replacement = [CELL_PREFIX + cell for cell in SWAPS[short]]
        if name not in layout.widths or any(cell not in layout.widths for cell in replacement):
            raise InputError(f"{path} lacks the master of {name} or of its replacement")
        growth[name] = sum(layout.widths[cell] for cell in replacement) - layout.widths[name]
    if not layout.rows:
        raise InputError(f"{path} has no rows")
    row_ends = {}
    for x0, y, x1 in layout.rows:
        low, high = row_ends.get(y, (x0, x1))
        row_ends[y] = (min(low, x0), max(high, x1))

    rows = collections.defaultdict(list)
    for y, x0, x1, name, master in layout.cells:
        rows[y].append([x0, x1, name, master])
    moved = 0
    in_place = 0
    short_rows = 0
    grown = 0
    for y, cells in rows.items():
        if y not in row_ends:
            continue
        cells.sort()
        start, end = row_ends[y]
        gaps = [cells[0][0] - start] + [cells[index + 1][0] - cells[index][1] for index in range(len(cells) - 1)] + [end - cells[-1][1]]
        for index, (x0, x1, name, master) in enumerate(cells):
            if master not in banned_set or name not in instances:
                continue
            grown += 1
            need = growth[master]
            if gaps[index] + gaps[index + 1] >= need:
                in_place += 1
            used = [index, index + 1]
            free = gaps[index] + gaps[index + 1]
            left, right = index, index + 1
            while free < need:
                gain_left = gaps[left - 1] if left > 0 else -1
                gain_right = gaps[right + 1] if right < len(cells) else -1
                if gain_left < 0 and gain_right < 0:
                    short_rows += 1
                    break
                if gain_right >= gain_left:
                    right += 1
                    used.append(right)
                    free += gain_right
                else:
                    left -= 1
                    used.append(left)
                    free += gain_left
                moved += 1
            for gap in used:
                taken = min(gaps[gap], need)
                gaps[gap] -= taken
                need -= taken
    others = len(instances) - sum(1 for instance in instances.values() if instance.master in banned_set)
    share = 100.0 * moved / others if others else 0.0
    added = sum(len(SWAPS[instance.master[len(CELL_PREFIX):]]) - 1
                for instance in instances.values() if instance.master in banned_set)
    lines = [f"expected ECO size of {path}", ""]
    lines.append(f"banned instances              {grown}, {in_place} with room to grow in place")
    lines.append(f"relocated with locked cells   {grown - in_place} new cells, no other instance moved")
    lines.append(f"pushing neighbours aside      {moved} moved ({share:.2f}% of {others} other instances, limit {CHANGE_LIMIT_PCT:g}%)")
    lines.append(f"cells added                   {added}")
    if short_rows:
        lines.append(f"banned instances without room in their row  {short_rows}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="database (.odb) or Verilog netlist; the ECO database with --frozen")
    parser.add_argument("--frozen", help="frozen database to compare the ECO database against")
    parser.add_argument("--banned", default="build/kit_update/banned_cells.txt")
    parser.add_argument("--top", help="top module of a netlist, if it has several")
    parser.add_argument("--none", action="store_true", help="fail when the design holds a banned instance")
    parser.add_argument("--estimate", action="store_true", help="add the expected ECO size of a placed database")
    parser.add_argument("--output", help="report file")
    arguments = parser.parse_args()

    try:
        banned = read_banned(arguments.banned)
        if arguments.frozen:
            if not arguments.design.endswith(".odb") or not arguments.frozen.endswith(".odb"):
                raise InputError("the comparison takes two .odb databases")
            lines, failures = compare_report(arguments.frozen, arguments.design, banned)
        else:
            lines, failures = count_report(arguments.design, arguments.top, banned, arguments.none)
            if arguments.estimate:
                if not arguments.design.endswith(".odb"):
                    raise InputError("the estimate takes a placed database")
                lines += [""] + estimate_report(arguments.design, banned)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"report_banned_cells: {error}", file=sys.stderr)
        sys.exit(2)

    if failures is not None:
        lines.append("")
        lines += [f"FAIL: {failure}" for failure in failures] or ["PASS"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.output:
        os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
        with open(arguments.output, "w") as output:
            output.write(text)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
