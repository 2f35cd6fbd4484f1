#!/usr/bin/env python3
"""Abstractions of the records harness, on the netlist that read_slang gives
(write_json after hierarchy, before proc's optimisations touch the flops).

1. Clock gates. A flip-flop on the output of clock_gate (sky130 sdlclkp, a
   latch-based gate) loads at a clk edge exactly when enable | test_enable
   was high before that edge. Each such $dff becomes a $dffe on clk with
   that enable, and the gate cell is removed. Any other cell on a gated
   clock, or a gated flip-flop that is not a plain $dff, stops the script.

2. Free units. Every cell of a type in FREE is removed, and each of its
   output bits is driven by an $anyseq cell: any value in any cycle.

3. Free registers. The flip-flops named in FREE_FLOPS are removed and
   their outputs driven by $anyseq cells. These are the lanes' scaled LLR
   products, which reach only the data bits of the lane FIFO; freeing them
   keeps 4 multipliers a lane out of the solver.

4. Control only (-control). Registers whose value reaches the record
   logic only through a comparison or an address are freed as well, in
   whole or in part (CONTROL_FLOPS):
   - lookup_slot of every lane. It reaches the lane side only through the
     plan table's write guard, whose compare with a free APB index then
     gives any lane of that index's carrier bits, and only with a plan write.
   - bits 9:1 of every record_symbols counter. Bit 0 counts exactly, so the
     odd symbol of each word is still known, and the compare with 512
     symbols becomes free, so a symbol of an open burst may be truncated
     or taken in any cycle.
   - the state of every buffer in the burst table, so a claim that is
     judged gets claim_ok or claim_fail freely.

usage: abstract.py IN.json OUT.json [-control]
"""
import json
import re
import sys

GATE = "clock_gate"
FREE = {"sram_1rw1r_512x32", "soft_bank", "launch_sched", "read_xbar",
        "decoder_port", "apb_cdc"}
FREE_FLOPS = re.compile(r"^\$driver\$u_dut\.u_lane\[\d+\]\.u_lane\.product\[\d\]$")
CONTROL_FLOPS = [
    (re.compile(r"^\$driver\$u_dut\.u_lane\[\d+\]\.u_lane\.lookup_slot$"), None),
    (re.compile(r"^\$driver\$u_dut\.u_lane\[\d+\]\.u_lane\.record_symbols\[\d\]$"), range(1, 10)),
    (re.compile(r"^\$driver\$u_dut\.u_burst_table\.state\[\d+:\d+\]$"), None),
]


def param(value, width=32):
    return format(value, "0{}b".format(width))


def main(src, dst, control=False):
    design = json.load(open(src))
    modules = design["modules"]
    tops = [m for m, v in modules.items() if "blackbox" not in v.get("attributes", {})]
    if len(tops) != 1:
        sys.exit("abstract.py: expected one flattened module, found {}".format(tops))
    top = modules[tops[0]]
    cells = top["cells"]

    next_bit = [1 + max(b for v in top["netnames"].values() for b in v["bits"] if isinstance(b, int))]

    def new_bits(count):
        bits = list(range(next_bit[0], next_bit[0] + count))
        next_bit[0] += count
        return bits

    def directions(cell):
        dirs = cell.get("port_directions")
        if not dirs:
            mod = modules[cell["type"]]
            dirs = {p: v["direction"] for p, v in mod["ports"].items()}
        return dirs

    # clock gates
    gates = {n: c for n, c in cells.items() if c["type"] == GATE}
    gated = {}
    for name, gate in gates.items():
        conn = gate["connections"]
        if len(conn["gated_clk"]) != 1:
            sys.exit("abstract.py: gate {} has a wide clock".format(name))
        gated[conn["gated_clk"][0]] = name

    loads = {}
    for name, cell in cells.items():
        if cell["type"] == GATE:
            continue
        for port, bits in cell["connections"].items():
            for b in bits:
                if b in gated:
                    loads.setdefault(gated[b], []).append((name, port))

    added = {}
    converted = 0
    for gname, users in loads.items():
        gate = cells[gname]["connections"]
        enable = new_bits(1)
        added["$formal_gate_enable$" + gname] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": param(0), "B_SIGNED": param(0),
                           "A_WIDTH": param(1), "B_WIDTH": param(1), "Y_WIDTH": param(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": gate["enable"], "B": gate["test_enable"], "Y": enable},
        }
        for cname, port in users:
            cell = cells[cname]
            if cell["type"] != "$dff" or port != "CLK":
                sys.exit("abstract.py: {} ({}) uses gated clock {} on port {}".format(
                    cname, cell["type"], gname, port))
            if cell["parameters"]["CLK_POLARITY"] not in (1, param(1)):
                sys.exit("abstract.py: {} is on a falling gated clock".format(cname))
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = param(1)
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = gate["clk"]
            cell["connections"]["EN"] = enable
            converted += 1
    for gname in gates:
        del cells[gname]

    # free units
    freed = 0
    for name in [n for n, c in cells.items() if c["type"] in FREE]:
        cell = cells.pop(name)
        for port, direction in directions(cell).items():
            if direction != "output":
                continue
            bits = cell["connections"][port]
            added["$formal_free$" + name + "$" + port] = {
                "hide_name": 1,
                "type": "$anyseq",
                "parameters": {"WIDTH": param(len(bits))},
                "attributes": {},
                "port_directions": {"Y": "output"},
                "connections": {"Y": bits},
            }
        freed += 1

    # free registers
    flops = 0
    for name in [n for n in cells if FREE_FLOPS.match(n)]:
        cell = cells.pop(name)
        if cell["type"] not in ("$dff", "$dffe"):
            sys.exit("abstract.py: {} is a {}".format(name, cell["type"]))
        bits = cell["connections"]["Q"]
        added["$formal_free$" + name] = {
            "hide_name": 1,
            "type": "$anyseq",
            "parameters": {"WIDTH": param(len(bits))},
            "attributes": {},
            "port_directions": {"Y": "output"},
            "connections": {"Y": bits},
        }
        flops += 1

    # control only: free whole registers or some of their bits
    partial = 0
    if control:
        for name in list(cells):
            for pattern, bits_freed in CONTROL_FLOPS:
                if not pattern.match(name):
                    continue
                cell = cells[name]
                if cell["type"] not in ("$dff", "$dffe", "$adff", "$aldff"):
                    sys.exit("abstract.py: {} is a {}".format(name, cell["type"]))
                q = cell["connections"]["Q"]
                chosen = range(len(q)) if bits_freed is None else bits_freed
                freed_bits = [q[i] for i in chosen]
                spare = new_bits(len(freed_bits))
                for k, i in enumerate(chosen):
                    q[i] = spare[k]
                added["$formal_free$" + name] = {
                    "hide_name": 1,
                    "type": "$anyseq",
                    "parameters": {"WIDTH": param(len(freed_bits))},
                    "attributes": {},
                    "port_directions": {"Y": "output"},
                    "connections": {"Y": freed_bits},
                }
                partial += 1
        if partial == 0:
            sys.exit("abstract.py: -control found no register to free")

    cells.update(added)
    for m in [m for m, v in modules.items() if m != tops[0]]:
        del modules[m]
    json.dump(design, open(dst, "w"))
    print("abstract.py: {} gates, {} gated flip-flops turned into load enables, {} units and {} registers freed".format(
        len(gates), converted, freed, flops + partial))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], "-control" in sys.argv[3:])
