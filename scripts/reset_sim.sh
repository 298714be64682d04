#!/bin/bash
# ==================================================================
# reset_sim.sh  Four-state reset simulation of the RTL in Icarus
# ==================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

rtl_files=${RTL_FILES:-$(echo rtl/*.sv)}
model_files=${MODEL_FILES:-$(echo sim/*.sv)}
harness=scripts/sim/reset_harness.sv
seeds=${RESET_SEEDS:-"1 2 3"}

fail() {
    echo "reset_sim: $*" >&2
    exit 1
}

for tool in yosys iverilog vvp timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
for file in $rtl_files $model_files $harness; do
    [ -f "$file" ] || fail "missing source $file"
done

work=$(mktemp -d "${TMPDIR:-/tmp}/reset_sim.XXXXXX") || fail "no scratch folder"
trap 'rm -rf "$work"' EXIT

# ------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------

# Icarus 13 cannot read this RTL directly: it rejects '|->' in
# assertions, parameter arrays, loop bounds that depend on an outer
# index and member selects on arrays of structs. The RTL is therefore
# elaborated by the synthesis front end first, with the hierarchy and
# instance names kept and no optimisation. The SRAM and clock-gate
# models stay black boxes there and are simulated from sim/.
if ! timeout 600 yosys -q -l "$work/yosys.log" -p "
        read_verilog -sv -lib $model_files
        read_slang --ignore-assertions --keep-hierarchy $rtl_files --top fenugreek_cdu
        hierarchy -top fenugreek_cdu
        proc
        memory
        bwmuxmap
        bmuxmap
        demuxmap
        opt_clean
        write_verilog -noattr $work/fenugreek_cdu.v" >/dev/null 2>&1; then
    grep -E -A4 'error|ERROR' "$work/yosys.log" >&2
    fail "the RTL does not elaborate"
fi

if ! iverilog -g2012 -s reset_harness -o "$work/reset.vvp" \
        "$work/fenugreek_cdu.v" $model_files $harness >"$work/compile.log" 2>&1; then
    grep -v "warning: returning 'bx" "$work/compile.log" | head -40 >&2
    fail "Icarus could not compile the elaborated RTL"
fi

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

status=0
run() {
    local label=$1
    shift
    local log="$work/run_$label.log"
    if ! timeout 600 vvp -n "$work/reset.vvp" "$@" >"$log" 2>&1; then
        tail -20 "$log" >&2
        echo "reset_sim: run $label did not finish" >&2
        status=1
        return
    fi
    local result samples unknown
    result=$(grep '^RESULT ' "$log")
    samples=$(sed -n 's/.* samples=\([0-9]*\).*/\1/p' <<<"$result")
    unknown=$(sed -n 's/.* unknown=\([0-9]*\).*/\1/p' <<<"$result")
    grep '^UNKNOWN ' "$log"
    if [ -z "$samples" ] || [ -z "$unknown" ] || [ "$samples" -eq 0 ]; then
        tail -20 "$log" >&2
        echo "reset_sim: run $label gave no readable result" >&2
        status=1
        return
    fi
    local verdict=PASS
    if [ "$unknown" -ne 0 ]; then
        verdict=FAIL
        status=1
    fi
    printf '%-18s %6d samples %6d unknown   %s\n' "reset $label" "$samples" "$unknown" "$verdict"
}

run unknown
for seed in $seeds; do
    run "random_$seed" +random +seed=$seed
done

exit $status
