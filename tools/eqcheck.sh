#!/usr/bin/env bash
# ==========================================================================
# eqcheck.sh  Equivalence of a layout netlist with the RTL
# ==========================================================================
#
# Words: NETLIST STAGES FOLDER THREADS RTL...

set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
threads=$4
mkdir -p "$3"
# eqcheck refuses paths through links and inputs in its own folder.
work=$(realpath "$3")
shift 4
rtl=()
for file in "$@"; do rtl+=("$(realpath "$file")"); done

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for size in ${SRAM_SIZES:-256x64 256x48 256x32}; do
    libs+=("$sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib")
done

rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"

# ---- Reference and candidate ----------------------------------------------

lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
TMPDIR=/tmp gatesyn ref --top hdc "${lib_words[@]}" --remove-port scan_out --threads "$threads" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}"

# The scan outputs exist only in the layout: the candidate loses them too.
python3 scripts/drop_port.py "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

# ---- Job ------------------------------------------------------------------

lib_list=$(printf "'%s', " "${libs[@]}")

# Hints of inferred clock gates name the keys that the job needs.
needs=$(sed -n 's/^# the job needs \(.*\)$/\1/p' "$work/in/stages/hints.lec" 2>/dev/null || true)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'hdc'
verilog_design2_top: 'hdc'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_axi']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
${needs}
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
