#!/usr/bin/env python3
"""Turns a records_check trace (VCD of sby) into a vector file for
replay_tb.sv, and lists what the replay cannot carry over.

usage: trace2vec.py TRACE.vcd OUT.vec [--counts]

The lanes' ing_valid, ing_sob, ing_eob and ing_slot are copied step by step.
The plan entries are rebuilt from the trace's lookups: a lookup taken for
lane c in step t reads entry 64 c + slot, and the entry that lane c takes in
step t + 3 (lookup_valid) is written to that address. Two different entries
for one address, or a plan write in the trace (access_req), are reported, as
the replay cannot follow them. The trace's decoder side (picks, releases) is
free and is not carried over; the replay runs the real decoders with
dec_ready high. With --counts the trace's record counts are printed in the
format of replay_tb.sv, for comparison.
"""
import sys


def parse_vcd(path):
    names = {}
    scope = []
    values = {}
    changes = []
    time = 0
    with open(path) as f:
        tokens = iter(f.read().split())
    for tok in tokens:
        if tok == "$scope":
            next(tokens)
            scope.append(next(tokens))
            next(tokens)
        elif tok == "$upscope":
            scope.pop()
            next(tokens)
        elif tok == "$var":
            next(tokens)
            width = int(next(tokens))
            ident = next(tokens)
            name = next(tokens)
            rest = next(tokens)
            while rest != "$end":
                rest = next(tokens)
            names.setdefault(ident, []).append((".".join(scope + [name]), width))
        elif tok.startswith("#"):
            changes.append((time, dict(values)))
            time = int(tok[1:])
        elif tok[0] in "01xz" and len(tok) > 1 and not tok.startswith("$"):
            values[tok[1:]] = tok[0]
        elif tok[0] in "bB":
            values[next(tokens)] = tok[1:]
        elif tok.startswith("$"):
            pass
    changes.append((time, dict(values)))
    return names, changes


def main():
    vcd, out = sys.argv[1], sys.argv[2]
    names, changes = parse_vcd(vcd)
    by_name = {}
    for ident, entries in names.items():
        for name, width in entries:
            by_name[name] = (ident, width)

    # one state a step: the first time stamp of each value of smt_step
    step_id = by_name[[n for n in by_name if n.endswith("smt_step")][0]][0]
    frames = []
    for time, vals in changes[1:]:
        k = int(vals.get(step_id, "0"), 2)
        if k == len(frames):
            frames.append(vals)

    def find(suffix):
        hits = [n for n in by_name if n.endswith(suffix)]
        hits.sort(key=len)
        if not hits:
            sys.exit("trace2vec.py: no signal ending in " + suffix)
        return hits[0]

    def value(name, step):
        ident, width = by_name[name]
        v = frames[step].get(ident, "0")
        v = v.replace("x", "0").replace("z", "0")
        return int(v, 2)

    steps = len(frames)
    valid = find("records_check.ing_valid")
    sob = find("records_check.ing_sob")
    eob = find("records_check.ing_eob")
    slot = find("records_check.ing_slot")
    n = by_name[valid][1]
    ack = find("u_dut.lookup_ack")
    lslot = find("u_dut.lookup_slot")
    lvalid = find("u_dut.lookup_valid")
    entry = find("u_dut.lookup_entry")
    access = find("u_dut.access_req")

    plan = {}
    problems = []
    for t in range(steps):
        a = value(ack, t)
        for c in range(n):
            if (a >> c) & 1 and t + 3 < steps:
                if not (value(lvalid, t + 3) >> c) & 1:
                    problems.append("lookup of lane {} in step {} not returned".format(c, t))
                    continue
                addr = 64 * c + ((value(lslot, t) >> (6 * c)) & 63)
                e = value(entry, t + 3)
                if addr in plan and plan[addr] != e:
                    problems.append("entry {} read as {:08x} and {:08x}".format(addr, plan[addr], e))
                plan.setdefault(addr, e)
        if value(access, t) and t >= 2:
            problems.append("APB access in step {}".format(t))

    with open(out, "w") as f:
        for addr in sorted(plan):
            f.write("P {} {:08x}\n".format(addr, plan[addr]))
        for t in range(steps):
            v = value(valid, t)
            s = value(sob, t)
            e = value(eob, t)
            sl = value(slot, t)
            f.write("S {} {:x} {:x} {:x} {}\n".format(
                t, v, s, e, " ".join(str((sl >> (6 * c)) & 63) for c in range(n))))

    for p in problems:
        print("trace2vec.py: " + p)
    if "--counts" in sys.argv:
        counts = []
        for c in range(n):
            counts.append(find("u_lane<{}>.u_lane.record_count".format(c)) if any(
                k.endswith("u_lane<{}>.u_lane.record_count".format(c)) for k in by_name)
                else find("u_lane[{}].u_lane.record_count".format(c)))
        for t in range(steps):
            print("RC {} {}".format(t, " ".join(str(value(counts[c], t)) for c in range(n))))
    print("trace2vec.py: {} steps, {} plan entries, {} problems".format(steps, len(plan), len(problems)))


if __name__ == "__main__":
    main()
