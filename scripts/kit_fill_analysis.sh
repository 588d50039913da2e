#!/usr/bin/env bash
# ==========================================================================
# kit_fill_analysis.sh  Density and timing cost of the kit's metal fill
# ==========================================================================
#
# Words: FILL_DIR FINAL (the final layout's name without .gds, .def, .odb)

set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: scripts/kit_fill_analysis.sh FILL_DIR FINAL" >&2
    exit 2
fi
final=$(realpath -m "$2")
export FILL_START=$final.odb
export FILL_DIR=$(realpath -m "$1")
for kind in gds def odb; do
    [ -f "$final.$kind" ] || { echo "$final.$kind is missing" >&2; exit 1; }
done
if [ "$FILL_DIR" = "$(dirname "$final")" ]; then
    echo "FILL_DIR is the folder of the final layout; give the fill a folder of its own" >&2
    exit 2
fi
cd "$(dirname "$0")/.."
export FLOW_SETTINGS=${FLOW_SETTINGS:-flow/setup_c0.tcl}
logs=$FILL_DIR/logs
mkdir -p "$logs"

# The layout and stream tools' commands come from make.
for name in FILL_PNR FILL_STREAM; do
    if [ -z "${!name:-}" ]; then
        echo "$name names no tool (make c0-kit-fill sets it)" >&2
        exit 1
    fi
done
threads=${FILL_THREADS:-4}

# ---- Sessions -------------------------------------------------------------

# One session at a time: its script and log name, then environment words.
session() {
    local script=$1 name=$2
    shift 2
    local began=$SECONDS
    if ! env "$@" $FILL_PNR -threads "$threads" "$script" > "$logs/$name.log" 2>&1; then
        echo "$name failed; the end of $logs/$name.log:" >&2
        tail -20 "$logs/$name.log" >&2
        exit 1
    fi
    echo "$name: $((SECONDS - began)) s"
}

# ---- Fill -----------------------------------------------------------------

began=$SECONDS
if ! $FILL_STREAM scripts/kit_fill.py -rd fill_dir="$FILL_DIR" -rd def_file="$final.def" "$final.gds" \
        > "$logs/kit_fill.log" 2>&1; then
    tail -20 "$logs/kit_fill.log" >&2
    exit 1
fi
grep -q "^kit_fill: done" "$logs/kit_fill.log" || { tail -20 "$logs/kit_fill.log" >&2; exit 1; }
echo "kit fill: $((SECONDS - began)) s"

session flow/kit_fill_read.tcl read

# ---- Parasitics and timing ------------------------------------------------

session flow/fill_timing.tcl base_extract FILL_CASE=base
session flow/fill_timing.tcl filled_extract FILL_CASE=filled
for case in base filled; do
    for corner in slow fast; do
        session flow/fill_timing.tcl ${case}_$corner FILL_CASE=$case FILL_CORNER=$corner
    done
done

# ---- Comparison -----------------------------------------------------------

${PYTHON:-python3} scripts/fill_compare.py "$FILL_DIR" "$FILL_DIR/fill_timing.rst"
cat "$FILL_DIR/kit_fill_report.txt" "$FILL_DIR/fill_read.txt" "$FILL_DIR/fill_timing.rst"
echo "total: $SECONDS s"
