#!/usr/bin/env python3
# ==================================================================
# check_targets.py  Targets that the sign-off command does not judge
# ==================================================================

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

SLVT_SHARE_MAX     = 32.0
CHANNEL_MAX_UM     = 10.0
IR_TOTAL_MAX_PCT   = 3.0
IR_SHARE_PCT       = {"cdu_lane": 1.0, "fenugreek_cdu": 2.0}
NODE_TESTS_MIN     = 2.5
ROUND_TRIP_MAX     = 5

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
OPENROAD = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1"]


class Miss(Exception):
    pass


failures = 0


def figure(name, value, limit, verdict):
    global failures
    if verdict == "FAIL":
        failures += 1
    print(f"{name:<34} {value:<40} {limit:<18} {verdict}")


def verdict(ok):
    return "PASS" if ok else "FAIL"


def report_figure(path, name):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Miss(f"cannot read {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict) or name not in figures:
        raise Miss(f"{path} has no figure {name}")
    value = figures[name]
    if isinstance(value, dict):
        value = value.get("value")
    try:
        return float(value)
    except (TypeError, ValueError):
        raise Miss(f"{path} gives {name} as {value!r}")


def openroad(root, script, environment, pattern):
    try:
        result = subprocess.run(OPENROAD + [script], cwd=root, env=dict(os.environ, **environment),
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Miss(f"{script} did not run: {error}")
    found = re.findall(pattern, result.stdout, re.MULTILINE)
    if result.returncode != 0 or not found:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise Miss(f"{script} gave no result")
    return result.stdout, found


# ------------------------------------------------------------------
# SLVT share of a final netlist
# ------------------------------------------------------------------

def slvt_share(netlist):
    try:
        text = netlist.read_text()
    except OSError as error:
        raise Miss(f"cannot read {netlist}: {error}")
    counts = {"R": 0, "L": 0, "SL": 0}
    for match in CELL.finditer(text):
        if not PHYSICAL.match(match.group(1)):
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        raise Miss(f"{netlist} holds no ASAP7 cell")
    return 100.0 * counts["SL"] / total, counts["SL"], total


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Targets that the sign-off command does not judge")
    parser.add_argument("--lane-netlist", default="build/cdu_lane/6_final.v")
    parser.add_argument("--top-netlist", default="build/fenugreek_cdu/6_final.v")
    parser.add_argument("--lane-floorplan", default="build/cdu_lane/2_5_scan.odb")
    parser.add_argument("--top-db", default="build/fenugreek_cdu/6_final.odb")
    parser.add_argument("--lane-report", default="build/signoff/cdu_lane/report.json")
    parser.add_argument("--top-report", default="build/signoff/fenugreek_cdu/report.json")
    parser.add_argument("--workload-sweep", default="build/workload_sweep/summary.json")
    parser.add_argument("--bench-report", default=None,
                        help="sign-off report with the bench figures (default: the top's)")
    arguments = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parent.parent
    here = pathlib.Path.cwd()

    def path(name):
        return (here / name).resolve()

    reports = {"cdu_lane": path(arguments.lane_report), "fenugreek_cdu": path(arguments.top_report)}
    bench = path(arguments.bench_report) if arguments.bench_report else reports["fenugreek_cdu"]
    sweep = path(arguments.workload_sweep)
    misses = []

    def attempt(name, step):
        try:
            step()
        except Miss as error:
            figure(name, "not measured", "", "FAIL")
            misses.append(str(error))

    # SLVT share
    def slvt(level, netlist):
        share, slvt_cells, total = slvt_share(path(netlist))
        figure(f"slvt share {level}", f"{share:.1f}% ({slvt_cells} of {total} cells)",
               f"<= {SLVT_SHARE_MAX:.0f}%", verdict(share <= SLVT_SHARE_MAX))

    attempt("slvt share cdu_lane", lambda: slvt("cdu_lane", arguments.lane_netlist))
    attempt("slvt share fenugreek_cdu", lambda: slvt("fenugreek_cdu", arguments.top_netlist))

    # Lane utilization at the floorplan. The outline was fixed at RTL
    # freeze from 53%, and the floorplan check holds the outline, so the
    # starting utilization of a later netlist is recorded, not judged.
    def utilization():
        database = path(arguments.lane_floorplan)
        if not database.is_file():
            raise Miss(f"cannot read {database}")
        _, found = openroad(root, "scripts/check_floorplan.tcl",
                            {"FLOORPLAN_DB": str(database), "FLOORPLAN_ONLY": "utilization"},
                            r"^START_UTILIZATION ([\d.]+)$")
        value = float(found[0])
        figure("lane utilization, floorplan", f"{value:.1f}%", "recorded", "INFO")

    attempt("lane utilization, floorplan", utilization)

    # Channels between the partitions
    def channel_widths():
        database = path(arguments.top_db)
        if not database.is_file():
            raise Miss(f"cannot read {database}")
        output, found = openroad(root, "scripts/check_channels.tcl", {"CHANNEL_DB": str(database)},
                                 r"^CHANNEL (.+?)\s+(-?[\d.]+) um")
        if len(found) != 5:
            raise Miss(f"check_channels gave {len(found)} channels, not 5")
        for line in output.splitlines():
            if line.startswith("check_channels:"):
                print(f"    {line}")
        for name, width in found:
            width = float(width)
            figure(f"channel {name}", f"{width:.2f} um", f"<= {CHANNEL_MAX_UM:.0f} um",
                   verdict(0.0 <= width <= CHANNEL_MAX_UM))

    attempt("channels", channel_widths)

    # IR drop of each level against its share, and their sum
    drops = {}

    def ir_drop(level):
        drops[level] = report_figure(reports[level], "ir_drop_pct")
        figure(f"ir drop {level}", f"{drops[level]:.2f}%", f"<= {IR_SHARE_PCT[level]:.0f}%",
               verdict(drops[level] <= IR_SHARE_PCT[level]))

    for level in ("cdu_lane", "fenugreek_cdu"):
        attempt(f"ir drop {level}", lambda level=level: ir_drop(level))
    if len(drops) == 2:
        total = sum(drops.values())
        figure("ir drop lane and top", f"{total:.2f}%", f"<= {IR_TOTAL_MAX_PCT:.0f}% a rail",
               verdict(total <= IR_TOTAL_MAX_PCT))
    else:
        figure("ir drop lane and top", "not measured", "", "FAIL")

    # Bench figures. The sustained workload is judged on the least figure
    # over start cycles (scripts/workload_sweep.py); the sign-off's
    # workload run gives the figure of one start cycle, shown beside it.
    def workload():
        try:
            summary = json.loads(sweep.read_text())
            least, start, phases = float(summary["least"]), int(summary["least_start_cycle_after_E"]), \
                int(summary["period"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Miss(f"cannot read the workload sweep {sweep}: {error}")
        rate = report_figure(bench, "bench_node_tests_per_cycle")
        figure("node tests per cycle", f"{least:.3f}, least of {phases} phases, E + {start}",
               f">= {NODE_TESTS_MIN}", verdict(least >= NODE_TESTS_MIN))
        figure("node tests, sign-off workload run", f"{rate:.3f} at its start cycle", "recorded", "INFO")

    def round_trip():
        trip = report_figure(bench, "bench_fetch_round_trip_cycles")
        figure("fetch round trip", f"{trip:.0f} cycles", f"<= {ROUND_TRIP_MAX}", verdict(trip <= ROUND_TRIP_MAX))

    attempt("node tests per cycle", workload)
    attempt("fetch round trip", round_trip)

    for miss in misses:
        print(f"    {miss}")
    if failures:
        print(f"check_targets: {failures} targets missed or not measured")
        return 1
    print("check_targets: every target is met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
