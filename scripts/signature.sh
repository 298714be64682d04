#!/bin/sh
# ==================================================================
# signature.sh  Rewrite a stage signature only when inputs change
# ==================================================================
# Usage: signature.sh OUT FILE...
# Make compares dates, so a stage depends on OUT, whose content is the
# hash of its inputs and whose date moves only when that hash moves.
set -e
out=$1
shift
mkdir -p "$(dirname "$out")"
for file in "$@"; do
    if [ ! -e "$file" ]; then
        echo "signature.sh: missing input $file" >&2
        exit 1
    fi
done
new=$(cat "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$out" ] && [ "$(cat "$out")" = "$new" ]; then
    exit 0
fi
echo "$new" > "$out"
