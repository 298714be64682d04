#!/bin/bash
# ==================================================================
# route_round.sh  One round of a route stage, run again while the
#                 router stops on pins without an access point
# ==================================================================
#
# route_round.sh LOG BLOCKED ATTEMPTS COMMAND...
#
# Runs COMMAND (an openroad session of one round) with its output in
# LOG. Where the router stops with DRT-1231, the pins that it names are
# added to the file BLOCKED, whose nets the next attempt routes again
# too (route_blocked_nets in route_markers.tcl), up to ATTEMPTS times.
# Any other failure, or the last attempt's, fails the round.
set -o pipefail
log=$1 blocked=$2 attempts=$3
shift 3
for ((attempt = 1; attempt <= attempts; attempt++)); do
    if "$@" 2>&1 | tee "$log"; then
        exit 0
    fi
    pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log")
    if [ -z "$pins" ]; then
        echo "route round: failed without DRT-1231 (attempt $attempt, $log)" >&2
        exit 1
    fi
    cp "$log" "$log.$attempt"
    printf '%s\n' "$pins" >>"$blocked"
    echo "route round: attempt $attempt stopped on $(printf '%s\n' "$pins" | wc -l) pins without access, run again" >&2
done
echo "route round: still stopped on pins without access after $attempts attempts" >&2
exit 1
