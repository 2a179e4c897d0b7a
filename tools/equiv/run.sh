#!/bin/bash
# Equivalence of one level's netlist with the RTL: run.sh TOP NETLIST STAGES WORK
# Only a full proof exits 0.

set -euo pipefail

top=$1
netlist=$2
stages=$3
work=$4

here=$(cd "$(dirname "$0")" && pwd)
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-1800}

for input in "$netlist" "$stages" "$here/$top.yaml" "$here/$top.ref"; do
    if [ ! -e "$input" ]; then
        echo "equivalence: missing $input" >&2
        exit 5
    fi
done

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

# libraries, slow corner, macros last
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT; do
    libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
libraries+=("$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
for macro in fakeram_256x64 fakeram7_256x34 fakeregfile_128x64; do
    libraries+=("$lib_dir/$macro.lib")
done

# reference
# TOP.ref holds the level's own options: black boxes, and the scan outputs
# that the netlist is written without.
read -r -a ref_options < "$here/$top.ref"
sources=(rtl/isb_pkg.sv)
for file in rtl/*.sv; do
    [ "$file" = rtl/isb_pkg.sv ] || sources+=("$file")
done
lib_options=()
for library in "${libraries[@]}"; do lib_options+=(--lib "$library"); done
gatesyn ref --top "$top" "${lib_options[@]}" "${ref_options[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" "${sources[@]}" \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 4; }

# job
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files:"
    for library in "${libraries[@]}"; do echo "  - '$library'"; done
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
    cat "$here/$top.yaml"
} > "$work/job.yaml"

status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
grep -h "Verdict" "$work/run.log" || tail -5 "$work/run.log"
if [ $status -ne 0 ]; then
    echo "equivalence of $top: FAIL (exit $status), see $work/run.log"
    exit 1
fi
echo "equivalence of $top: PASS"
