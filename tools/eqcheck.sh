#!/bin/bash
set -euo pipefail
build=$(realpath "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
threads=$4
shift 4
sources=()
for source in "$@"; do sources+=("$(realpath "$source")"); done

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT SLVT RVT; do
  libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
              "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
              "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libraries+=("$lib_dir/fakeram_256x64.lib")

work=$build/eqcheck
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# reference from the RTL
lib_args=()
for library in "${libraries[@]}"; do lib_args+=(--lib "$library"); done
gatesyn ref --top pdec "${lib_args[@]}" --remove-port scan_out --threads "$threads" \
  --findings in/ref.findings -o in/ref.v "${sources[@]}"

# the netlist without its scan outputs, which the chains drive and the RTL ties low
python3 - "$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PY

cp -r "$stages" in/stages

# an x in the reference (a read past an array's end, say) may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then
  golden_x=dont_care
  echo "eqcheck.sh: the reference holds x, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' in/ref.findings
fi

quoted=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'pdec'
verilog_design2_top: 'pdec'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

eqcheck --config job.yaml
