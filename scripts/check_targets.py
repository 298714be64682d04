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

SLVT_SHARE_MAX = 32.0
CHANNEL_MAX_UM = 10.0
IR_TOTAL_MAX_PCT = 3.0
IR_SHARE_PCT = {"cdu_lane": 1.0, "fenugreek_cdu": 2.0}
UTILIZATION_START_PCT = 53.0
NODE_TESTS_MIN = 2.5
ROUND_TRIP_MAX = 5

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Miss(Exception):
    pass


failures = 0


def figure(name, value, limit, verdict):
    global failures
    if verdict == "FAIL":
        failures += 1
    print(f"{name:<34} {value:<40} {limit:<22} {verdict}")


def read_report(signoff, level):
    path = signoff / level / "report.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Miss(f"cannot read {path}: {error}")


def report_figure(report, name, path):
    # Figures are a table by name, or a list of entries with a name
    figures = report.get("figures") if isinstance(report, dict) else None
    if isinstance(figures, list):
        figures = {entry.get("name"): entry for entry in figures if isinstance(entry, dict)}
    if not isinstance(figures, dict) or name not in figures:
        raise Miss(f"{path} has no figure {name}")
    value = figures[name]
    if isinstance(value, dict):
        value = value.get("value")
    try:
        return float(value)
    except (TypeError, ValueError):
        raise Miss(f"{path} gives {name} as {value!r}")


# ------------------------------------------------------------------
# SLVT share of each level's final netlist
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
# Channels, from the top's database
# ------------------------------------------------------------------

def channels(root, database):
    environment = dict(os.environ, CHANNEL_DB=str(database))
    try:
        result = subprocess.run(
            ["openroad", "-exit", "-no_init", "-no_splash", "scripts/check_channels.tcl"],
            cwd=root, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Miss(f"check_channels did not run: {error}")
    found = re.findall(r"^CHANNEL (.+?)\s+(-?[\d.]+) um", result.stdout, re.MULTILINE)
    if result.returncode != 0 or len(found) != 5:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise Miss("check_channels gave no result")
    for line in result.stdout.splitlines():
        if line.startswith("check_channels:"):
            print(f"    {line}")
    return [(name, float(width)) for name, width in found]


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-netlist", default="build/signoff/cdu_lane/layout/final.v")
    parser.add_argument("--top-netlist", default="build/signoff/fenugreek_cdu/layout/final.v")
    parser.add_argument("--top-db", default="build/fenugreek_cdu/6_final.odb")
    parser.add_argument("--signoff", default="build/signoff")
    arguments = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parent.parent
    signoff = root / arguments.signoff
    misses = []

    def attempt(name, step):
        try:
            step()
        except Miss as error:
            figure(name, "not measured", "", "FAIL")
            misses.append(str(error))

    # SLVT share
    def slvt(level, netlist):
        share, slvt_cells, total = slvt_share(root / netlist)
        figure(f"slvt share {level}", f"{share:.1f}% ({slvt_cells} of {total} cells)",
               f"<= {SLVT_SHARE_MAX:.0f}%", "PASS" if share <= SLVT_SHARE_MAX else "FAIL")

    attempt("slvt share cdu_lane", lambda: slvt("cdu_lane", arguments.lane_netlist))
    attempt("slvt share fenugreek_cdu", lambda: slvt("fenugreek_cdu", arguments.top_netlist))

    # Channels
    def channel_widths():
        for name, width in channels(root, root / arguments.top_db):
            figure(f"channel {name}", f"{width:.2f} um", f"<= {CHANNEL_MAX_UM:.0f} um",
                   "PASS" if 0.0 <= width <= CHANNEL_MAX_UM else "FAIL")

    attempt("channels", channel_widths)

    # IR drop, split between the levels. The command holds each level
    # to its share, so only the sum is judged here.
    def ir_drop():
        drops = {}
        for level in ("cdu_lane", "fenugreek_cdu"):
            path = signoff / level / "report.json"
            drops[level] = report_figure(read_report(signoff, level), "ir_drop_pct", path)
            figure(f"ir drop {level}", f"{drops[level]:.2f}%", f"share {IR_SHARE_PCT[level]:.0f}%", "INFO")
        total = sum(drops.values())
        figure("ir drop lane and top", f"{total:.2f}%", f"<= {IR_TOTAL_MAX_PCT:.0f}% a rail",
               "PASS" if total <= IR_TOTAL_MAX_PCT else "FAIL")

    attempt("ir drop", ir_drop)

    # Figures that the command judges as goals or records, shown for the
    # table of targets
    def recorded():
        lane_path = signoff / "cdu_lane" / "report.json"
        top_path = signoff / "fenugreek_cdu" / "report.json"
        utilization = report_figure(read_report(signoff, "cdu_lane"), "utilisation_pct", lane_path)
        figure("lane utilization, final", f"{utilization:.1f}%", f"from {UTILIZATION_START_PCT:.0f}% start", "INFO")
        top = read_report(signoff, "fenugreek_cdu")
        rate = report_figure(top, "bench_node_tests_per_cycle", top_path)
        figure("node tests per cycle", f"{rate:.3f}", f">= {NODE_TESTS_MIN} (goal)", "INFO")
        trip = report_figure(top, "bench_fetch_round_trip_cycles", top_path)
        figure("fetch round trip", f"{trip:.0f} cycles", f"<= {ROUND_TRIP_MAX} (goal)", "INFO")

    attempt("recorded figures", recorded)

    for miss in misses:
        print(f"    {miss}")
    if failures:
        print(f"check_targets: {failures} targets missed or not measured")
        return 1
    print("check_targets: every target is met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
