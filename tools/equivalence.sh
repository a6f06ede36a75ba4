#!/usr/bin/env bash
set -euo pipefail

top=$1
file_list=$2
netlist=$3
stages=$4
# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath -m "$5")
threads=${THREADS:-4}
wall=${EQUIVALENCE_WALL:-1800}
lib_dir=$PLATFORM_DIR/lib/NLDM

rm -rf "$work"
mkdir -p "$work/inputs"

libs=()
for vt in LVT SLVT RVT; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir"/fakeram*.lib "$lib_dir"/fakeregfile*.lib)

lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

sources=$(sed -e 's://.*::' -e 's:#.*::' -e '/^[[:space:]]*+/d' "$file_list")
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" $sources > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 1; }
python3 tools/drop_output_ports.py "$netlist" "$work/inputs/netlist.v" scan_out
cp -r "$stages" "$work/inputs/stages"

{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "ignored_cells: ['TAPCELL*']"
  echo "hints: ['inputs/stages']"
  echo "budget_wall_s: $wall"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"

# scan_en is held low, and the scan outputs are left out of both designs
cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
grep "Verdict" eqcheck.log
