#!/bin/sh
# Usage: tools/equivalence.sh WORK_FOLDER SYNTH_NETLIST STAGES_FOLDER LAYOUT_NETLIST SOURCES...
# Two proofs that chain: the RTL against the synthesized netlist, guided by
# the synthesis stages, then the synthesized netlist against the layout's,
# register by register, in functional mode (scan enable and test mode 0).
# The layout's unused spare flops hold a tied input and drive only the next
# scan data pin, so its copy passes the chain through in their place. Once
# an ECO has used spare flops, they keep their spare names, so the second
# proof then matches registers by behaviour and not by name.
set -eu
work=$1
synth=$2
stages=$3
layout=$4
shift 4

platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
lib=$platform/sg13g2_stdcell_slow_1p08V_125C.lib
memory_libs=""
liberty="'$lib'"
for master in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  memory_libs="$memory_libs --lib $memories/${master}_slow_1p08V_125C.lib"
  liberty="$liberty, '$memories/${master}_slow_1p08V_125C.lib'"
done

rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

# The scan outputs are rewired by the flow, so both sides drop them.
drop_scan_outputs() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*output\s+(\[[^]]*\]\s*)?scan_out\s*;", "\n", text)
text = re.sub(r"(module\s+asmrx\s*\()([^;]*)\);", lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2)) + ");", text, count=1)
text = re.sub(r"\n\s*assign\s+scan_out\s*\[[^;]*;", "\n", text)
text = re.sub(r"\.(\w+)\(scan_out\[(\d)\]\)", r".\1(scan_out_dropped_\2)", text)
dropped = sorted(set(re.findall(r"scan_out_dropped_\d", text)))
text = re.sub(r"(module\s+asmrx\s*\([^;]*\);)", lambda m: m.group(1) + "".join("\n  wire %s;" % name for name in dropped), text, count=1)
open(sys.argv[2], "w").write(text)
PY
}

gatesyn ref --top asmrx --lib "$lib" $memory_libs --ignore-assertions \
  --findings "$work/in/findings.txt" --remove-port scan_out -o "$work/in/reference.v" "$@"
drop_scan_outputs "$synth" "$work/in/synth.v"
drop_scan_outputs "$layout" "$work/in/layout.v"
python3 - "$work/in/layout.v" "$work/in/used_spares.txt" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
tied = set(net.strip() for net in re.findall(r"\bsg13g2_tielo\s+\S+\s*\(\s*\.L_LO\(([^()]*)\)", text))
used = []
def bypass(match):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(0)))
    if pins["D"].strip() not in tied:
        used.append(match.group(1))
        return match.group(0)
    name = lambda net: net.strip() + (" " if net.strip().startswith("\\") else "")
    return "\n assign %s= %s;" % (name(pins["Q"]), name(pins["SCD"]))
text = re.sub(r"\n\s*sg13g2_sdfrbpq_1\s+(spare_\w+_flop_\d+)\s*\([^;]*\);", bypass, text)
open(sys.argv[1], "w").write(text)
open(sys.argv[2], "w").write("".join(name + "\n" for name in used))
PY
registers="registers: paired"
if [ -s "$work/in/used_spares.txt" ]; then registers="mode: replace"; fi
cp -r "$stages" "$work/in/stages"

golden_x=free
if grep -q '^x ' "$work/in/findings.txt"; then golden_x=dont_care; fi

cat > "$work/rtl.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/synth.v', 'in/reference.v.boxes']
verilog_design1_top: 'asmrx'
verilog_design2_top: 'asmrx'
liberty_files: [$liberty]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 900
JOB

cat > "$work/layout.yaml" <<JOB
input_paths:
  - ['in/synth.v']
  - ['in/layout.v']
verilog_design1_top: 'asmrx'
verilog_design2_top: 'asmrx'
liberty_files: [$liberty]
$registers
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: 4
budget_wall_s: 900
JOB

cd "$work"
eqcheck --config rtl.yaml > rtl.log 2>&1 || { tail -12 rtl.log; echo "equivalence: RTL against synthesis FAILED"; exit 1; }
tail -2 rtl.log
eqcheck --config layout.yaml > layout.log 2>&1 || { tail -12 layout.log; echo "equivalence: synthesis against layout FAILED"; exit 1; }
tail -2 layout.log
echo "equivalence: RTL, synthesis and layout netlists proved equal"
