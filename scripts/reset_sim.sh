#!/bin/bash
# ==================================================================
# reset_sim.sh  Four-state reset simulation in Icarus
# ==================================================================
set -uo pipefail

fail() {
    echo "reset_sim: $*" >&2
    exit 1
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# The RTL is simulated unless both routed netlists are given. Relative
# paths are resolved before the script changes to the checkout.
top_netlist=${RESET_TOP_NETLIST:-}
lane_netlist=${RESET_LANE_NETLIST:-}
if [ -z "$top_netlist" ] && [ -z "$lane_netlist" ]; then
    mode=rtl
elif [ -n "$top_netlist" ] && [ -n "$lane_netlist" ]; then
    mode=netlist
    top_netlist=$(realpath -e "$top_netlist") || fail "missing top netlist $RESET_TOP_NETLIST"
    lane_netlist=$(realpath -e "$lane_netlist") || fail "missing lane netlist $RESET_LANE_NETLIST"
else
    fail "RESET_TOP_NETLIST and RESET_LANE_NETLIST must be set together"
fi

cd "$(dirname "$0")/.."

rtl_files=${RTL_FILES:-$(echo rtl/*.sv)}
model_files=${MODEL_FILES:-$(echo sim/*.sv)}
harness=scripts/sim/reset_harness.sv
seeds=${RESET_SEEDS:-"1 2 3"}

for tool in yosys iverilog vvp timeout tclsh; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
if [ $mode = rtl ]; then
    sources="$rtl_files $model_files $harness"
else
    sources="$top_netlist $lane_netlist $model_files $harness"
fi
for file in $sources; do
    [ -f "$file" ] || fail "missing source $file"
done

work=$(mktemp -d "${TMPDIR:-/tmp}/reset_sim.XXXXXX") || fail "no scratch folder"
trap 'rm -rf "$work"' EXIT

# ------------------------------------------------------------------
# RTL elaboration
# ------------------------------------------------------------------

# Icarus 13 cannot read this RTL directly: it rejects '|->' in
# assertions, parameter arrays, loop bounds that depend on an outer
# index and member selects on arrays of structs. The RTL is therefore
# elaborated by the synthesis front end first, with the hierarchy and
# instance names kept and no optimisation. The SRAM and clock-gate
# models stay black boxes there and are simulated from sim/.
if [ $mode = rtl ]; then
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
    design_files=$work/fenugreek_cdu.v
fi

# ------------------------------------------------------------------
# Netlists with cell models
# ------------------------------------------------------------------

# The lane netlist takes the place of the four lane macros of the top,
# and every cell is simulated without delay.
if [ $mode = netlist ]; then
    echo "reset_sim: top $top_netlist"
    echo "reset_sim: lane $lane_netlist"
    if ! timeout 600 tclsh scripts/cell_models.tcl "$work" "$top_netlist" "$lane_netlist" \
            >"$work/models.log" 2>&1; then
        tail -20 "$work/models.log" >&2
        fail "no cell models for the netlists"
    fi
    design_files="$work/fenugreek_cdu.v $work/cdu_lane.v $work/cells.v"
fi

if ! timeout 1800 iverilog -g2012 -s reset_harness -o "$work/reset.vvp" \
        $design_files $model_files $harness >"$work/compile.log" 2>&1; then
    grep -v "warning: returning 'bx" "$work/compile.log" | head -40 >&2
    fail "Icarus could not compile the $mode design"
fi

# Icarus pads or cuts a port whose width differs between the top and
# the lane netlist and only warns, so any warning fails the netlists.
if [ $mode = netlist ] && grep -q -i 'warning' "$work/compile.log"; then
    grep -i 'warning' "$work/compile.log" | head -20 >&2
    fail "Icarus warned about the netlists"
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
