#!/bin/bash
# ==================================================================
# ir_lane_pins.sh  IR drop at the lane supply pins
# ==================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

command -v openroad >/dev/null || { echo "ir_lane_pins: openroad is not installed" >&2; echo "IR LANE PINS FAIL"; exit 1; }
export IR_REPORT=${IR_REPORT:-build/ir_lane_pins/report.txt}
out=$(dirname "$IR_REPORT")
mkdir -p "$out" || { echo "IR LANE PINS FAIL"; exit 1; }

openroad -no_splash -no_init -threads "${THREADS:-2}" -exit scripts/ir_lane_pins.tcl 2>&1 | tee "$out/ir_lane_pins.log"
status=${PIPESTATUS[0]}

# A run that stops before its verdict, or exits with an error, fails
last=$(tail -n 1 "$out/ir_lane_pins.log")
if [ "$status" -eq 0 ] && [ "$last" = "IR LANE PINS PASS" ]; then
    exit 0
fi
[ "$last" = "IR LANE PINS FAIL" ] || echo "IR LANE PINS FAIL"
exit 1
