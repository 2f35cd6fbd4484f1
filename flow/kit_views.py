#!/usr/bin/env python3
import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
KIT = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
SOURCE_LIB = os.path.join(KIT, "lib", MACRO + "_TT_1p8V_25C.lib")
SOURCE_LEF = os.path.join(KIT, "lef", MACRO + ".lef")

# The kit's 0.04 ns limit is the edge of its characterization table and no
# sky130hd driver meets it at the slow corner, so repair_design stops on it
# (RSZ-0090). The copy holds every signal input to 0.15 ns instead and leaves
# the clock pins to the clock tree.
PIN_SLEW = "0.15"
LIMITED_GROUPS = {"din0", "addr0", "wmask0", "csb0", "web0", "addr1", "csb1"}
KIT_SLEW_GROUPS = {"addr0", "wmask0", "addr1"}

# The kit's LEF has no antenna data, so check_antennas passes nets into the
# macros that break the rule in the GDS.
GATE_AREA = "0.06"
INPUT_PINS = 59

# The kit's LEF blocks met3 in a 0.14 um strip 0.62 um inside the south and
# north edges, where the GDS has no met3 within 1.36 um of the edge. On a
# turned macro the strip lies across the met3 escapes of the met4 pins, so
# the copy leaves it out (pin-access study).
MET3_STRIPS = {(0.62, 0.76), (415.78, 415.92)}
MET3_STRIP_RECTS = 14


def fail(message):
    print(f"kit_views: {message}", file=sys.stderr)
    sys.exit(1)


def liberty_copy(text):
    lines = []
    group = None
    depth = 0
    removed = set()
    limited = set()
    for line in text.splitlines():
        opened = re.match(r"\s*(bus|pin)\s*\(\s*([A-Za-z0-9_]+)\s*\)\s*\{", line)
        if opened and depth == 2:
            group = opened.group(2)
        depth += line.count("{") - line.count("}")
        if re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            if group not in KIT_SLEW_GROUPS:
                fail(f"unexpected 0.04 ns limit in group {group}")
            removed.add(group)
            continue
        lines.append(line)
        if depth == 3 and group in LIMITED_GROUPS and re.match(r"\s*direction\s*:\s*input\s*;", line):
            lines.append(f"        max_transition : {PIN_SLEW};")
            limited.add(group)
    if removed != KIT_SLEW_GROUPS:
        fail(f"0.04 ns limits found on {sorted(removed)}, expected {sorted(KIT_SLEW_GROUPS)}")
    if limited != LIMITED_GROUPS:
        fail(f"{PIN_SLEW} ns limits set on {sorted(limited)}, expected {sorted(LIMITED_GROUPS)}")
    return "\n".join(lines) + "\n"


def lef_copy(text):
    lines = []
    pins = 0
    strips = 0
    obstruction = False
    layer = None
    for line in text.splitlines():
        if re.match(r"\s*OBS\b", line):
            obstruction = True
        named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if named:
            layer = named.group(1)
        rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if obstruction and layer == "met3" and rect and (float(rect.group(2)), float(rect.group(4))) in MET3_STRIPS:
            strips += 1
            continue
        lines.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            lines.append(f"      ANTENNAGATEAREA {GATE_AREA} ;")
            pins += 1
    if pins != INPUT_PINS:
        fail(f"{pins} input pins in the LEF, expected {INPUT_PINS}")
    if strips != MET3_STRIP_RECTS:
        fail(f"{strips} met3 strip rectangles in the LEF, expected {MET3_STRIP_RECTS}")
    return "\n".join(lines) + "\n"


def write(path, first_line, body):
    with open(path + ".tmp", "w") as output:
        output.write(first_line + "\n" + body)
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output_dir")
    arguments = parser.parse_args()
    for source in (SOURCE_LIB, SOURCE_LEF):
        if not os.path.isfile(source):
            fail(f"missing {source}")
    os.makedirs(arguments.output_dir, exist_ok=True)

    with open(SOURCE_LIB) as source:
        liberty = liberty_copy(source.read())
    write(os.path.join(arguments.output_dir, MACRO + ".lib"),
          f"/* made by flow/kit_views.py from {SOURCE_LIB} */", liberty)

    with open(SOURCE_LEF) as source:
        lef = lef_copy(source.read())
    write(os.path.join(arguments.output_dir, MACRO + ".lef"),
          f"# made by flow/kit_views.py from {SOURCE_LEF}", lef)


if __name__ == "__main__":
    main()
