#!/bin/bash
# ==================================================================
# flat_timing.sh  Flat timing in every mode and corner
# ==================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

command -v sta >/dev/null || { echo "flat_timing: sta is not installed" >&2; exit 1; }
export FLAT_OUT=${FLAT_OUT:-build/flat_timing}
mkdir -p "$FLAT_OUT" || exit 1
runs=${FLAT_RUNS:-"func:SS func:FF shift:SS shift:FF"}

# One session a corner, because a session with several corners mixes
# their clock latencies. Two run at a time, since each holds the whole
# strip with its parasitics in memory (3.7 GB with the routed lane).
status=0
pids=()
for run in $runs; do
    mode=${run%:*}
    corner=${run#*:}
    FLAT_MODE=$mode FLAT_CORNER=$corner sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
        >"$FLAT_OUT/${mode}_$corner.log" 2>&1 &
    pids+=($!)
    if [ ${#pids[@]} -eq 2 ]; then
        for pid in "${pids[@]}"; do
            wait "$pid" || status=1
        done
        pids=()
    fi
done
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done

# Every check of every run must report its line
for run in $runs; do
    mode=${run%:*}
    corner=${run#*:}
    log="$FLAT_OUT/${mode}_$corner.log"
    kinds="hold"
    [ "$corner" = SS ] && kinds="setup hold"
    grep -E '^(flat|scan_en|Error|    over budget)' "$log"
    for kind in $kinds; do
        if ! grep -q -E "^flat $mode +$corner +$kind +worst .*(PASS|FAIL)$" "$log"; then
            echo "flat_timing: $mode at $corner gave no $kind result, see $log" >&2
            status=1
        fi
    done
    if [ "$mode" = shift ]; then
        for kind in setup hold; do
            if ! grep -q -E "^scan_en flat $corner $kind: .*(PASS|FAIL)$" "$log"; then
                echo "flat_timing: shift at $corner gave no scan_en $kind result, see $log" >&2
                status=1
            fi
        done
    fi
done
exit $status
