# ==================================================================
# compare_slacks.py  Routed against estimated endpoint slack
# ==================================================================
#
#   python3 scripts/compare_slacks.py ROUTED.txt ESTIMATE.txt [ESTIMATE.txt ...]
#
# Reads files of scripts/endpoint_slacks.tcl. For each estimate, over the
# endpoints listed in both files, prints the worst slack, the mean of
# the routed slack less the estimated one, that mean over the endpoints
# whose routed slack is under 20 ps, and the root mean square of the
# difference. A file without its 'worst' line, an unparsed line or fewer
# than 100 shared endpoints stops it with an error.

import math
import sys


def read(path):
    worst = None
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit("compare_slacks: %s:%d: unparsed line" % (path, number))
            if fields[0] == "worst" and number == 1:
                worst = float(fields[1])
            else:
                slacks[fields[0]] = float(fields[1])
    if worst is None:
        raise SystemExit("compare_slacks: %s has no worst line" % path)
    return worst, slacks


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: compare_slacks.py ROUTED.txt ESTIMATE.txt [...]")
    routed_worst, routed = read(sys.argv[1])
    print("%-40s %8s %8s %10s %8s %8s" % ("file", "worst", "shared", "mean diff", "<20 ps", "rms"))
    print("%-40s %8.1f" % (sys.argv[1], routed_worst))
    for path in sys.argv[2:]:
        worst, estimate = read(path)
        shared = [name for name in routed if name in estimate]
        if len(shared) < 100:
            raise SystemExit("compare_slacks: %s shares only %d endpoints" % (path, len(shared)))
        diffs = [routed[name] - estimate[name] for name in shared]
        near = [routed[name] - estimate[name] for name in shared if routed[name] < 20.0]
        print("%-40s %8.1f %8d %10.1f %8.1f %8.1f" % (
            path, worst, len(shared), sum(diffs) / len(diffs),
            sum(near) / len(near) if near else float("nan"),
            math.sqrt(sum(d * d for d in diffs) / len(diffs))))


main()
