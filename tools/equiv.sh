#!/usr/bin/env bash
# eqcheck of a synthesized or routed level against its RTL, with gatesyn's reference
# usage: equiv.sh [--scan | --chains-off] [--complement] [--changed CELL] TOP FILE_LIST NETLIST STAGES WORK_DIR THREADS "CLOCKS" ["BLACK_BOXES"]
# Exits as eqcheck does (0 equivalent, 1 not equivalent, 2 no answer ..), 6 when a step before it fails,
# or 7 with --changed when eqcheck gives no answer but names CELL as the cause of a difference.
set -Eeuo pipefail
trap 'exit 6' ERR

# --scan: a stitched netlist, with scan_en held at 0 and scan_out left out on both sides
# --chains-off: a stitched netlist whose scan flops have their scan enable tied to 0, with the
#   scan_en port free, so that what else scan_en drives (clock gates, SRAM enables) is proved
# --complement: register bits that reset to 1 paired with their complement, as the kit's flop
#   stores them, and a second job in mode settled against the reference as written
# --changed: a netlist with CELL changed on purpose
scan=0
chains_off=0
complement=0
changed=""
while [[ ${1:-} == --* ]]; do
    case $1 in
        --scan) scan=1 ;;
        --chains-off) chains_off=1 ;;
        --complement) complement=1 ;;
        --changed) changed=$2; shift ;;
        *) echo "equiv.sh: unknown option $1" >&2; exit 6 ;;
    esac
    shift
done

top=$1
file_list=$2
netlist=$3
stages=$4
work=$5
threads=$6
clocks=$7
boxes=${8:-}

tools=$(dirname "$(realpath "$0")")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
corner=slow_1p08V_125C
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib")
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_$corner.lib")
done

# Copies a netlist with the named outputs turned into plain wires, so the chain's last
# flops still drive a net but no port.
remove_outputs() {
    awk -v drop="$1" '
        BEGIN { count = split(drop, names, " "); for (i = 1; i <= count; i++) gone[names[i]] = 1 }
        state == 0 && /^module / { state = 1; header = "" }
        state == 1 {
            header = header $0 "\n"
            if (index($0, ");") == 0) next
            state = 2
            open_at = index(header, "(")
            ports = substr(header, open_at + 1)
            sub(/\);[ \t\n]*$/, "", ports)
            count = split(ports, port, ",")
            kept = ""
            for (i = 1; i <= count; i++) {
                name = port[i]
                gsub(/[ \t\n]/, "", name)
                if (!(name in gone)) kept = kept (kept == "" ? "" : ",\n    ") name
            }
            printf "%s%s);\n", substr(header, 1, open_at), kept
            next
        }
        state == 2 && $1 == "output" {
            name = $NF
            sub(/;$/, "", name)
            if (name in gone) { sub(/output/, "wire"); removed++ }
        }
        { print }
        END {
            if (removed == count_dropped) exit 0
            print "equiv.sh: " FILENAME " lacks an output among: " drop > "/dev/stderr"
            exit 1
        }
    ' count_dropped="$(wc -w <<< "$1")" "$2" > "$3"
}

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with the reference and the netlist one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work"/job*.yaml "$work"/report*.json "$work"/eqcheck*.log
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
port_words=()
if (( scan || chains_off )); then
    port_words+=(--remove-port scan_out)
fi
gatesyn ref --top "$top" "${lib_words[@]}" "${box_words[@]}" "${port_words[@]}" --threads "$threads" \
    -o "$work/ref/$top.v" --findings "$work/ref/findings.txt" "${sources[@]}"

# Undriven nets and case attributes point at open values in the RTL, so the run stops there.
# Plain x constants (the empty default of a case) are only listed: under golden_x: free the
# netlist has to agree whatever value they take.
if grep -Eq '^(undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
    echo "equiv.sh: the reference holds free values, see $work/ref/findings.txt" >&2
    exit 4
fi
grep -E '^x\b' "$work/ref/findings.txt" | sed 's/^/equiv.sh: reference finding: /' || true

# netlist and the stages that guide the search
if (( chains_off )); then
    remove_outputs scan_out "$netlist" "$work/net/with_chains.v"
    awk '
        /^ sg13g2_sdf/ { flop = 1 }
        flop && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)"); tied++ }
        /\);$/ { flop = 0 }
        { print }
        END { if (tied == 0) { print "equiv.sh: no scan flop found" > "/dev/stderr"; exit 1 } }
    ' "$work/net/with_chains.v" > "$work/net/$top.v"
    rm "$work/net/with_chains.v"
    echo "equiv.sh: $(grep -c "SCE(1'b0)" "$work/net/$top.v") scan flops with their scan enable tied to 0"
elif (( scan )); then
    remove_outputs scan_out "$netlist" "$work/net/with_spares.v"
    python3 "$tools/drop_spare_flops.py" "$work/net/with_spares.v" "$work/net/$top.v"
    rm "$work/net/with_spares.v"
else
    cp "$netlist" "$work/net/$top.v"
fi
hints=""
if [[ -n $stages ]]; then
    cp -r "$stages" "$work/net/stages"
    hints="hints: ['net/stages']"
fi

# The kit's flop has a clear pin alone, so synthesis stores each bit that resets to 1 as its
# complement. The paired job reads a copy of the reference that does the same.
golden=$top.v
if (( complement )); then
    golden=$top.complement.v
    python3 "$tools/ref_complement.py" "$work/ref/$top.v" "$work/ref/$golden" > "$work/ref/complemented.txt"
    echo "equiv.sh: $(wc -l < "$work/ref/complemented.txt") register bits paired with their complement," \
        "listed in $work/ref/complemented.txt"
fi

lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
write_job() {
    local job=$1 reference=$2 report=$3 log=$4 registers=$5
    cat > "$work/$job" <<EOF
input_paths:
  - ['ref/$reference', 'ref/$top.v.boxes']
  - ['net/$top.v', 'ref/$top.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
golden_x: free
# The reference is written in word-level cells, and the golden is read as such.
coarse_cells: true
clock: [${clock_list%, }]
threads: $threads
budget_wall_s: 3600
report_json: $report
log_file: $log
$registers
EOF
    {
        if [[ -n $hints ]]; then
            echo "$hints"
        fi

        # scan held off
        if (( scan )); then
            echo "constants: {scan_en: 0}"
        fi

        # Several clocks need the control rule off, so glitches and crossings go unchecked here.
        if (( $(wc -w <<< "$clocks") > 1 )); then
            echo "control_rule: off"
        fi
    } >> "$work/$job"
}

run_job() {
    local start
    start=$(date +%s)
    status=0
    eqcheck --config "$1" || status=$?
    echo "eqcheck $1 exit $status after $(( $(date +%s) - start )) s"
}

cd "$work"
write_job job.yaml "$golden" report.json eqcheck.log "registers: paired"
run_job job.yaml

# A difference deep in a pipeline can end without an answer when eqcheck finds no trace that
# shows it at a port; its diagnosis still names the changed cell.
if [[ -n $changed && $status -eq 2 ]] && grep -q "suspect: $changed (" eqcheck.log; then
    echo "equiv.sh: no trace, but eqcheck names $changed as the cause of the difference"
    exit 7
fi

# The settled job proves the netlist against the reference as written, with registers free,
# so that a fault of the copy can't hide one of the netlist.
if (( complement && status == 0 )); then
    write_job job_settled.yaml "$top.v" report_settled.json eqcheck_settled.log "mode: settled"
    run_job job_settled.yaml
fi
exit "$status"
