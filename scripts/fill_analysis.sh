#!/usr/bin/env bash
# ==========================================================================
# fill_analysis.sh  Timing cost of metal fill over the block
# ==========================================================================
#
# Words: FILL_DIR FILL_START

set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: scripts/fill_analysis.sh FILL_DIR FILL_START" >&2
    exit 2
fi
export FILL_START=$(realpath "$2")
export FILL_DIR=$(realpath -m "$1")
if [ "$FILL_DIR" = "$(dirname "$FILL_START")" ]; then
    echo "FILL_DIR is the folder of FILL_START; give the fill a folder of its own" >&2
    exit 2
fi
cd "$(dirname "$0")/.."
export FLOW_SETTINGS=${FLOW_SETTINGS:-flow/setup_c0.tcl}
logs=$FILL_DIR/logs
mkdir -p "$logs"

# The layout tool's command, without its thread count, comes from make.
if [ -z "${FILL_PNR:-}" ]; then
    echo "FILL_PNR names no layout tool (make fill-timing sets it)" >&2
    exit 1
fi

# ---- Sessions -------------------------------------------------------------

# One session: its thread count, script and log name, then environment words.
session() {
    local threads=$1 script=$2 name=$3
    shift 3
    env "$@" $FILL_PNR -threads "$threads" "$script" > "$logs/$name.log" 2>&1
}

# Two sessions side by side with four threads each; both are awaited, and a
# failure of either ends the analysis.
pair() {
    local began=$SECONDS
    session 4 "$1" "$2" ${3//,/ } &
    local first=$!
    session 4 "$4" "$5" ${6//,/ } &
    local second=$!
    local failed=()
    wait $first || failed+=("$2")
    wait $second || failed+=("$5")
    for name in "${failed[@]}"; do
        echo "$name failed; the end of $logs/$name.log:" >&2
        tail -20 "$logs/$name.log" >&2
    done
    [ ${#failed[@]} -eq 0 ] || exit 1
    echo "$2 and $5: $((SECONDS - began)) s"
}

# ---- Fill -----------------------------------------------------------------

began=$SECONDS
session 8 flow/metal_fill.tcl fill || { tail -20 "$logs/fill.log" >&2; exit 1; }
echo "fill: $((SECONDS - began)) s"

# ---- Parasitics and timing ------------------------------------------------

pair flow/fill_timing.tcl base_extract FILL_CASE=base \
     flow/fill_timing.tcl filled_extract FILL_CASE=filled
pair flow/fill_timing.tcl base_slow FILL_CASE=base,FILL_CORNER=slow \
     flow/fill_timing.tcl base_fast FILL_CASE=base,FILL_CORNER=fast
pair flow/fill_timing.tcl filled_slow FILL_CASE=filled,FILL_CORNER=slow \
     flow/fill_timing.tcl filled_fast FILL_CASE=filled,FILL_CORNER=fast

# ---- Comparison -----------------------------------------------------------

python3 scripts/fill_compare.py "$FILL_DIR" "$FILL_DIR/fill_timing.rst"
cat "$FILL_DIR/fill_report.txt" "$FILL_DIR/fill_timing.rst"
echo "total: $SECONDS s"
