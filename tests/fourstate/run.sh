#!/usr/bin/env bash
# Four-state simulation of jtx_top from an unknown start (Icarus Verilog)
set -euo pipefail
cd "$(dirname "$0")/../.."

build="${BUILD:-build}/benchtop/fourstate"
mkdir -p "$build"

# Files named on the command line replace the design files of the same name
mapfile -t design < <(python3 -c "import json; print('\n'.join(json.load(open('designs/jtx_top.json'))['files']))")
sources=()
for file in "${design[@]}"; do
    for replacement in "$@"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
            file="$replacement"
        fi
    done
    sources+=("$file")
done

iverilog -g2012 -o "$build/jtx_top_x_tb.vvp" -s jtx_top_x_tb \
    tests/fourstate/jtx_top_x_tb.sv tb/models/*.v "${sources[@]}" > "$build/build.log" 2>&1 || {
    grep -E 'error|assert' "$build/build.log" | sort -u | head -20
    echo "FOURSTATE FAIL: Icarus could not build the design"
    exit 1
}
vvp -n "$build/jtx_top_x_tb.vvp" > "$build/run.log" 2>&1 || true

# The design's own assertion messages are counted, not listed
assertions=$(grep -c -E '^ERROR: [^ ]+\.s?v:[0-9]+:' "$build/run.log" || true)
grep -v -E '^ERROR: [^ ]+\.s?v:[0-9]+:' "$build/run.log" | grep -E '^(ERROR|stream|ingress|FOURSTATE)'
if [ "$assertions" -gt 0 ]; then
    echo "$assertions assertion messages from the design, in $build/run.log"
fi
grep -qx "FOURSTATE PASS" "$build/run.log"
