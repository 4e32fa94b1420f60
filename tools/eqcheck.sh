#!/bin/bash
set -euo pipefail
synth_netlist=$1
layout_netlist=$2
stages=$3
work=$4
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work"/*.yaml "$work"/*.log "$work"/*.json
mkdir -p "$work/in"

lib_args=()
lib_list=()
for vt in LVT SLVT RVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    lib=$(ls $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort | head -1)
    lib_args+=(--lib "$lib")
    lib_list+=("'$lib'")
  done
done
for macro in $MACROS; do
  lib_args+=(--lib "$libs/$macro.lib")
  lib_list+=("'$libs/$macro.lib'")
done

# REFERENCE
# The RTL ties scan_out low and the layout stitches it, so the reference goes without it.
gatesyn ref --top "$DESIGN_TOP" "${lib_args[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" $RTL_FILES > "$work/ref.log" 2>&1

# NETLISTS
# Copies of both netlists lose the same port, and the tap cells, which have no function.
strip_netlist() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
ports = [p.strip() for p in head[head.index("(") + 1:].split(",")]
head = head[:head.index("(") + 1] + ",\n    ".join(p for p in ports if p != "scan_out")
body = re.sub(r"^(\s*)output (\[\d+:\d+\] )?scan_out;", r"\1wire \2scan_out;", body, count=1, flags=re.M)
body = re.sub(r"^\s*TAPCELL_ASAP7_75t_\w+ \S+ \(\);\n", "", body, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
PY
}
strip_netlist "$synth_netlist" "$work/in/synth.v"
strip_netlist "$layout_netlist" "$work/in/layout.v"
cp -r "$stages" "$work/in/stages"

# JOBS
# The RTL is proved against the synthesized netlist with the stages of synthesis as hints, and that
# netlist against the layout netlist register by register, since layout keeps every register's name.
common="verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [$(IFS=,; echo "${lib_list[*]}")]
clock: [clk_core, clk_cxl, pclk]
control_rule: off
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: 1800"

# An x that the RTL leaves (a read past the end of an array) may take any value in the netlist, as
# the findings of the reference say. Without such findings every x must match.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/in/findings.txt"
fi

cat > "$work/synthesis.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
$common
mode: replace
reset: {rst_core_n: 0, rst_cxl_n: 0, presetn: 0}
reset_cycles: 4
golden_x: $golden_x
coarse_cells: true
hints: ['in/stages']
report_json: 'synthesis.json'
log_file: 'synthesis.log'
JOB

cat > "$work/layout.yaml" <<JOB
input_paths:
  - ['in/synth.v', 'in/ref.v.boxes']
  - ['in/layout.v', 'in/ref.v.boxes']
$common
report_json: 'layout.json'
log_file: 'layout.log'
JOB

cd "$work"
for job in synthesis layout; do
  status=0
  eqcheck --config $job.yaml > $job.run.log 2>&1 || status=$?
  grep -h "Verdict" $job.run.log | tail -1 | sed 's/^.*Verdict/Verdict/' || true
  case $status in
    0) echo "EQUIVALENT $job";;
    1) echo "NOT EQUIVALENT $job"; exit 1;;
    *) echo "NO ANSWER $job (exit $status)"; exit 1;;
  esac
done
