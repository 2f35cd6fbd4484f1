#!/usr/bin/env python3
"""Random traffic mixes on the lane search binary, many runs side by side."""
import argparse
import concurrent.futures
import random
import re
import subprocess
import sys

FIELDS = ("errors", "max_hold", "max_fifo", "max_claim", "max_abort", "max_entry")
DONE = re.compile(r"^DONE seed=(\d+) errors=(\d+) max_hold=(\d+) max_fifo=(\d+) max_claim=(\d+) max_abort=(\d+) max_entry=(\d+)$", re.M)


def mix(rng):
    # waits either zero or at the specification's maximum (bimodal), or random
    return {
        "bimodal": rng.choice([0, 1, 1]),
        "pgrant": rng.randint(1, 30),
        "pac": rng.randint(0, 100),
        "por": rng.randint(0, 30),
        "phold": rng.randint(0, 100),
        "psob": rng.randint(40, 100),
        "peob": rng.randint(40, 100),
        "psym": rng.randint(85, 100),
        "pdis": rng.choice([0, 0, 0, 3]),
        "pfail": rng.choice([0, 0, 0, 3]),
    }


def run(binary, seed, cycles, limit, gap, settings):
    args = [binary, f"+seed={seed}", f"+cycles={cycles}", f"+limit={limit}", f"+gap={gap}", "+maxwait=0"]
    args += [f"+{key}={value}" for key, value in settings.items()]
    result = subprocess.run(args, capture_output=True, text=True, timeout=600)
    found = DONE.search(result.stdout)
    if result.returncode != 0 or not found:
        raise RuntimeError(f"run without a verdict: {' '.join(args)}")
    figures = dict(zip(FIELDS, (int(found.group(k)) for k in range(2, 8))))
    figures["args"] = " ".join(args[1:])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--runs", type=int, default=100)
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--limit", type=int, default=34)
    parser.add_argument("--gap", type=int, default=10)
    parser.add_argument("--jobs", type=int, default=4)
    # derived bounds (specification, Burst records), in the harness's cycles
    parser.add_argument("--max-claim", type=int, default=24)
    parser.add_argument("--max-abort", type=int, default=8)
    parser.add_argument("--max-entry", type=int, default=32)
    parser.add_argument("--max-fifo", type=int, default=4)
    options = parser.parse_args()

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        for seed in range(options.first, options.first + options.runs):
            settings = mix(random.Random(seed))
            jobs.append(pool.submit(run, options.binary, seed, options.cycles, options.limit, options.gap, settings))
        results = [job.result() for job in jobs]

    bounds = {"max_claim": options.max_claim, "max_abort": options.max_abort,
              "max_entry": options.max_entry, "max_fifo": options.max_fifo}
    failing = [r for r in results if r["errors"] or any(r[key] > bound for key, bound in bounds.items())]
    print(f"runs {len(results)}, failing {len(failing)}")
    for field in FIELDS[1:]:
        worst = max(results, key=lambda r: r[field])
        print(f"{field} {worst[field]}: {worst['args']}")
    for r in failing[:10]:
        print(f"failing: {r['args']}")
    return 1 if failing else 0

if __name__ == "__main__":
    sys.exit(main())
