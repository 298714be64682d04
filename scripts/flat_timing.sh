#!/bin/bash
# ==================================================================
# flat_timing.sh  Flat timing in every mode and corner
# ==================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

command -v sta >/dev/null || { echo "flat_timing: sta is not installed" >&2; exit 1; }
export FLAT_OUT=${FLAT_OUT:-build/flat_timing}
mkdir -p "$FLAT_OUT"

# One session a corner, because a session with several corners mixes
# their clock latencies. Two run at a time, since each holds the whole
# strip with its parasitics in memory.
status=0
for mode in func shift; do
    pids=()
    for corner in SS FF; do
        FLAT_MODE=$mode FLAT_CORNER=$corner sta -no_init -no_splash -exit scripts/flat_timing.tcl \
            >"$FLAT_OUT/${mode}_$corner.log" 2>&1 &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || status=1
    done
done
for mode in func shift; do
    for corner in SS FF; do
        log="$FLAT_OUT/${mode}_$corner.log"
        if ! grep -E '^(flat |    )' "$log"; then
            tail -5 "$log"
            echo "flat_timing: $mode at $corner gave no result" >&2
            status=1
        fi
    done
done
exit $status
