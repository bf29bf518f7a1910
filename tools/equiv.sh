#!/usr/bin/env bash
# eqcheck of a synthesized level against its RTL, with gatesyn's reference and stages
# usage: equiv.sh TOP FILE_LIST NETLIST STAGES WORK_DIR THREADS "CLOCKS" ["BLACK_BOXES"]
set -euo pipefail

top=$1
file_list=$2
netlist=$3
stages=$4
work=$5
threads=$6
clocks=$7
boxes=${8:-}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
corner=slow_1p08V_125C
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib")
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_$corner.lib")
done

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with the reference and the netlist one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/job.yaml" "$work/report.json"
mkdir -p "$work/ref" "$work/net"

# reference
mapfile -t sources < <(grep -v '^[[:space:]]*$' "$file_list")
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done
box_words=()
for box in $boxes; do
    box_words+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_words[@]}" "${box_words[@]}" --threads "$threads" \
    -o "$work/ref/$top.v" --findings "$work/ref/findings.txt" "${sources[@]}"

# An x in the reference must not be matched silently: stop and read the findings instead.
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
    echo "equiv.sh: the reference holds free values, see $work/ref/findings.txt" >&2
    exit 4
fi

# netlist and the stages that guide the search
cp "$netlist" "$work/net/$top.v"
cp -r "$stages" "$work/net/stages"

lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['ref/$top.v', 'ref/$top.v.boxes']
  - ['net/$top.v', 'ref/$top.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
registers: paired
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
hints: ['net/stages']
threads: $threads
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status after $(( $(date +%s) - start )) s"
exit "$status"
