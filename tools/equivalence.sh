#!/bin/sh
set -eu
usage="usage: tools/equivalence.sh WORK SYNTH_NETLIST STAGES LAYOUT_NETLIST SOURCES...
       tools/equivalence.sh --netlists WORK SYNTH_NETLIST LAYOUT_NETLIST"
[ $# -ge 4 ] || { echo "$usage"; exit 1; }

# ARGUMENTS
# With --netlists only the last proof runs, for a netlist that another
# chain has already proved against its RTL.
netlists=
if [ "$1" = --netlists ]; then
  netlists=yes
  shift
  set -- "$1" "$2" "" "$3"
fi
work=$1
synth=$2
stages=$3
layout=$4
shift 4
# An ECO layout is proved through a middle netlist, the other synthesis
# with the same patch: the synthesized netlist against the middle, guided
# by both syntheses' stages, then the middle against the layout.
middle=${EQUIVALENCE_MIDDLE:-}
middle_stages=${EQUIVALENCE_MIDDLE_STAGES:-}
if [ -n "$netlists" ] && [ -n "$middle" ]; then
  echo "equivalence: --netlists takes no EQUIVALENCE_MIDDLE"
  exit 1
fi
if [ -n "$middle" ] && [ ! -d "$middle_stages" ]; then
  echo "equivalence: EQUIVALENCE_MIDDLE needs the stages of its synthesis in EQUIVALENCE_MIDDLE_STAGES"
  exit 1
fi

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

if [ -z "$netlists" ]; then
  gatesyn ref --top asmrx --lib "$lib" $memory_libs --ignore-assertions \
    --findings "$work/in/findings.txt" --remove-port scan_out -o "$work/in/reference.v" "$@"
fi
drop_scan_outputs "$synth" "$work/in/synth.v"
drop_scan_outputs "$layout" "$work/in/layout.v"
paired=$work/in/synth.v
if [ -n "$middle" ]; then
  drop_scan_outputs "$middle" "$work/in/middle.v"
  paired=$work/in/middle.v
fi
# An unused spare flop holds a tied input and drives only the next scan
# data pin, so the layout's copy passes the chain through in its place. A
# used spare flop keeps its spare name, so its copy takes the name of the
# paired netlist's flop on the same output net and registers still pair by
# name.
python3 - "$work/in/layout.v" "$paired" "$work/in/used_spares.txt" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
owner = {}
for cell, pins in re.findall(r"\n\s*sg13g2_\w+\s+(\\\S+\s|\S+)\s*\(([^;]*)\);", open(sys.argv[2]).read()):
    q = re.search(r"\.Q\(([^()]*)\)", pins)
    if q:
        owner[q.group(1).strip()] = cell.strip()
tied = set(net.strip() for net in re.findall(r"\bsg13g2_tielo\s+\S+\s*\(\s*\.L_LO\(([^()]*)\)", text))
used = []
name = lambda net: net.strip() + (" " if net.strip().startswith("\\") else "")
def bypass(match):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(0)))
    if pins["D"].strip() in tied:
        return "\n assign %s= %s;" % (name(pins["Q"]), name(pins["SCD"]))
    register = owner.get(pins["Q"].strip())
    if register is None:
        sys.exit("equivalence: used spare %s drives %s, which no flop of the paired netlist drives" % (match.group(1), pins["Q"].strip()))
    used.append("%s %s" % (match.group(1), register))
    return match.group(0).replace(match.group(1), name(register), 1)
text = re.sub(r"\n\s*sg13g2_sdfrbpq_1\s+(spare_\w+_flop_\d+)\s*\([^;]*\);", bypass, text)
open(sys.argv[1], "w").write(text)
open(sys.argv[3], "w").write("".join(line + "\n" for line in used))
PY
if [ -z "$netlists" ]; then cp -r "$stages" "$work/in/stages"; fi
if [ -n "$middle" ]; then cp -r "$middle_stages" "$work/in/middle_stages"; fi

golden_x=free
if [ -z "$netlists" ] && grep -q '^x ' "$work/in/findings.txt"; then golden_x=dont_care; fi

# PROOFS
# All in functional mode, with scan enable and test mode at 0.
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

# The two syntheses may gate different banks of registers, so the middle
# proof takes each bank gate for the enable of its flops.
cat > "$work/middle.yaml" <<JOB
input_paths:
  - ['in/synth.v']
  - ['in/middle.v']
verilog_design1_top: 'asmrx'
verilog_design2_top: 'asmrx'
liberty_files: [$liberty]
mode: replace
clock_gates: as_enables
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages', 'in/middle_stages']
threads: 4
budget_wall_s: 900
JOB

cat > "$work/layout.yaml" <<JOB
input_paths:
  - ['in/$(basename "$paired")']
  - ['in/layout.v']
verilog_design1_top: 'asmrx'
verilog_design2_top: 'asmrx'
liberty_files: [$liberty]
registers: paired
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: 4
budget_wall_s: 900
JOB

cd "$work"
if [ -n "$netlists" ]; then
  eqcheck --config layout.yaml > layout.log 2>&1 || { tail -12 layout.log; echo "equivalence: netlist against layout FAILED"; exit 1; }
  tail -2 layout.log
  echo "equivalence: netlist and layout netlist proved equal"
  exit 0
fi
eqcheck --config rtl.yaml > rtl.log 2>&1 || { tail -12 rtl.log; echo "equivalence: RTL against synthesis FAILED"; exit 1; }
tail -2 rtl.log
if [ -n "$middle" ]; then
  eqcheck --config middle.yaml > middle.log 2>&1 || { tail -12 middle.log; echo "equivalence: synthesis against the patched synthesis FAILED"; exit 1; }
  tail -2 middle.log
  eqcheck --config layout.yaml > layout.log 2>&1 || { tail -12 layout.log; echo "equivalence: patched synthesis against layout FAILED"; exit 1; }
  tail -2 layout.log
  echo "equivalence: RTL, synthesis, patched synthesis and layout netlists proved equal"
else
  eqcheck --config layout.yaml > layout.log 2>&1 || { tail -12 layout.log; echo "equivalence: synthesis against layout FAILED"; exit 1; }
  tail -2 layout.log
  echo "equivalence: RTL, synthesis and layout netlists proved equal"
fi
