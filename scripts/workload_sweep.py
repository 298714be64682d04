#!/usr/bin/env python3
# ==================================================================
# workload_sweep.py  Sustained workload figure over start cycles
# ==================================================================
# python3 scripts/workload_sweep.py [--out DIR] [--jobs N] [--period P]
#
# The figure of the sustained workload (specification, section 9.3)
# depends on the cycle in which the first query is taken. Once the mesh
# is loaded and the unit is idle, the only state that still moves is
# free-running: the crossbar's arbitration turn (32 cycles) and each
# tester's window (ceil(36 / MULTIPLIERS) cycles, 9 at 4 multipliers).
# Every start cycle therefore meets one of P = lcm(32, 9) = 288 phases.
#
# The script builds the top's bench with Verilator, with the RTL of the
# design file and the memory models in sim/, and runs its workload run
# with +start_gap=0 to 2P-1: the same queries, offered back to back from
# 2P successive start cycles. Every run must end in BENCH PASS (all
# answers checked against the committed expected results) and print its
# start cycle, tests, cycles and figure. The second P runs must repeat
# the first P exactly, which shows that P covers every phase; the least
# figure over them is then the figure from any start cycle.
#
# Writes DIR/runs.csv (one line a run), DIR/summary.json and
# DIR/report.txt. Exits 1 on a failed, missing or unparsed run, or when
# the runs do not repeat with period P. The goal itself is judged by
# scripts/check_targets.py.

import argparse
import concurrent.futures
import json
import math
import os
import pathlib
import re
import shutil
import statistics
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "fenugreek_cdu.json"
MODELS = sorted((ROOT / "sim").glob("*.sv"))
PERIOD = math.lcm(32, 9)
GOAL = 2.5
RUN_SECONDS = 120

START = re.compile(r"^workload: first query taken in cycle E \+ (\d+), after a start gap of (\d+) cycles$")
TESTS = re.compile(r"^workload: (\d+) node-pair tests in (\d+) cycles, (\d+) results of which (\d+) collide$")
FIGURE = re.compile(r"^FIGURE node_tests_per_cycle (\d+\.\d+)$")
BAD = re.compile(r"BENCH FAIL|%Error|Assertion failed|\[\d+\] %?Error|\$error", re.IGNORECASE)


def fail(message):
    print(f"workload_sweep: {message}")
    sys.exit(1)


def build(out, threads):
    design = json.loads(DESIGN.read_text())
    bench = design["bench"]
    sources = [ROOT / f for f in design["files"]] + MODELS + [ROOT / f for f in bench["files"]]
    for source in sources:
        if not source.is_file():
            fail(f"missing source {source}")
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    obj = out / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", str(obj), "-o", "bench", "-j", str(threads),
               f"-I{ROOT / 'rtl'}", f"-I{ROOT / 'tb'}"] + [str(s) for s in sources]
    log = out / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (obj / "bench").is_file():
        fail(f"bench build failed, see {log}")
    return obj / "bench", float(design["clocks"][0]["period_ns"])


def run(binary, period_ns, gap, logs):
    log = logs / f"gap_{gap:04d}.log"
    command = [str(binary), "+verilator+seed+1", "+test=workload", f"+start_gap={gap}", f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return gap, None, f"gap {gap}: time-out after {RUN_SECONDS} s"
    text = result.stdout + result.stderr
    log.write_text(text)
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if result.returncode != 0:
        return gap, None, f"gap {gap}: exit {result.returncode}, see {log}"
    if any(BAD.search(line) for line in lines):
        return gap, None, f"gap {gap}: failure printed, see {log}"
    if "BENCH PASS" not in lines:
        return gap, None, f"gap {gap}: no BENCH PASS, see {log}"
    found = {}
    for line in lines:
        for key, pattern in (("start", START), ("tests", TESTS), ("figure", FIGURE)):
            match = pattern.match(line)
            if match:
                if key in found:
                    return gap, None, f"gap {gap}: two '{key}' lines, see {log}"
                found[key] = match.groups()
    if set(found) != {"start", "tests", "figure"}:
        return gap, None, f"gap {gap}: missing {sorted({'start', 'tests', 'figure'} - set(found))}, see {log}"
    if int(found["start"][1]) != gap:
        return gap, None, f"gap {gap}: the bench reports a start gap of {found['start'][1]}"
    tests, cycles, results, collide = map(int, found["tests"])
    return gap, {"gap": gap, "start": int(found["start"][0]), "tests": tests, "cycles": cycles,
                 "results": results, "collide": collide, "figure": float(found["figure"][0])}, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "workload_sweep"))
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--period", type=int, default=PERIOD)
    args = parser.parse_args()
    if args.period < 1 or args.jobs < 1:
        fail("period and jobs must be positive")

    out = pathlib.Path(args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    logs = out / "logs"
    logs.mkdir(parents=True)
    binary, period_ns = build(out, args.jobs)

    gaps = range(2 * args.period)
    rows = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for gap, row, error in pool.map(lambda g: run(binary, period_ns, g, logs), gaps):
            if error:
                errors.append(error)
            else:
                rows[gap] = row
    for error in errors:
        print(f"workload_sweep: {error}")
    if errors:
        fail(f"{len(errors)} of {len(gaps)} runs failed")

    with open(out / "runs.csv", "w") as handle:
        handle.write("start_gap,start_cycle_after_E,node_tests,cycles,results,collide,node_tests_per_cycle\n")
        for gap in gaps:
            r = rows[gap]
            handle.write(f"{gap},{r['start']},{r['tests']},{r['cycles']},{r['results']},{r['collide']},"
                         f"{r['figure']:.3f}\n")

    # Every start gap moves the start cycle by one
    for gap in gaps:
        if rows[gap]["start"] != rows[0]["start"] + gap:
            fail(f"start gap {gap} takes the first query in E + {rows[gap]['start']}, "
                 f"not E + {rows[0]['start'] + gap}")
    # Same answers from every start cycle
    for gap in gaps:
        if (rows[gap]["results"], rows[gap]["collide"]) != (rows[0]["results"], rows[0]["collide"]):
            fail(f"start gap {gap}: {rows[gap]['results']} results, {rows[gap]['collide']} collide, against "
                 f"{rows[0]['results']} and {rows[0]['collide']} at gap 0")
    # Period
    repeats = [g for g in range(args.period)
               if (rows[g]["tests"], rows[g]["cycles"]) != (rows[g + args.period]["tests"],
                                                            rows[g + args.period]["cycles"])]
    if repeats:
        g = repeats[0]
        fail(f"the runs do not repeat with period {args.period} at {len(repeats)} start gaps, first at gap {g}: "
             f"{rows[g]['tests']} tests in {rows[g]['cycles']} cycles, against {rows[g + args.period]['tests']} "
             f"in {rows[g + args.period]['cycles']}")

    phase = [rows[g] for g in range(args.period)]
    figures = [r["figure"] for r in phase]
    least = min(phase, key=lambda r: (r["figure"], r["gap"]))
    most = max(phase, key=lambda r: (r["figure"], -r["gap"]))
    summary = {
        "period": args.period,
        "runs": len(gaps),
        "results": rows[0]["results"],
        "collide": rows[0]["collide"],
        "least": least["figure"], "least_start_cycle_after_E": least["start"],
        "greatest": most["figure"], "greatest_start_cycle_after_E": most["start"],
        "mean": round(statistics.fmean(figures), 4),
        "gap0": rows[0]["figure"], "gap0_start_cycle_after_E": rows[0]["start"],
        "below_gap0": sum(1 for f in figures if f < rows[0]["figure"]),
        "node_tests_range": [min(r["tests"] for r in phase), max(r["tests"] for r in phase)],
        "cycles_range": [min(r["cycles"] for r in phase), max(r["cycles"] for r in phase)],
        "goal": GOAL,
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    report = [
        f"workload sweep: {len(gaps)} runs, start cycles E + {rows[0]['start']} to E + {rows[0]['start'] + len(gaps) - 1}, "
        f"period {args.period} confirmed",
        f"answers: {summary['results']} results, {summary['collide']} collide, in every run",
        f"node-pair tests {summary['node_tests_range'][0]} to {summary['node_tests_range'][1]}, "
        f"cycles {summary['cycles_range'][0]} to {summary['cycles_range'][1]}",
        f"least    {summary['least']:.3f} at E + {least['start']}",
        f"greatest {summary['greatest']:.3f} at E + {most['start']}",
        f"mean     {summary['mean']:.4f} over one period",
        f"start gap 0 (the sign-off's workload run): {summary['gap0']:.3f} at E + {rows[0]['start']}, "
        f"{summary['below_gap0']} of {args.period} phases below it",
        f"goal at least {GOAL}: least {'meets' if summary['least'] >= GOAL else 'misses'} it",
    ]
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
