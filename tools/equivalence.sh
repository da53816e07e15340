#!/bin/sh
# Usage: tools/equivalence.sh WORK_FOLDER NETLIST STAGES_FOLDER SOURCES...
set -eu
work=$1
netlist=$2
stages=$3
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

# The reference drops the scan outputs, which the flow rewires, and the
# netlist copy drops them too. Memories are compared at their pins.
gatesyn ref --top asmrx --lib "$lib" \
  --blackbox RM_IHPSG13_1P_512x64_c2_bm_bist --blackbox RM_IHPSG13_1P_256x32_c2_bm_bist \
  --blackbox RM_IHPSG13_2P_256x16_c2_bm_bist --blackbox RM_IHPSG13_1P_64x64_c2_bm_bist \
  --ignore-assertions --findings "$work/in/findings.txt" \
  --remove-port 'scan_out' -o "$work/in/reference.v" "$@"
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*output\s+(\[[^]]*\]\s*)?scan_out\s*;", "\n", text)
text = re.sub(r"(module\s+asmrx\s*\()([^;]*)\);", lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2)) + ");", text, count=1)
text = re.sub(r"\n\s*assign\s+scan_out\s*\[[^;]*;", "\n", text)
text = re.sub(r"\.X\(scan_out\[(\d)\]\)", r".X(scan_out_gated_\1)", text)
open(sys.argv[2], "w").write(text)
PY
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'asmrx'
verilog_design2_top: 'asmrx'
liberty_files: ['$lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: 1200
JOB
cd "$work"
eqcheck --config job.yaml
