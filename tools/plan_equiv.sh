#!/usr/bin/env bash
# ============================================================================
# plan_equiv.sh : eqcheck of a patched netlist against a synthesis
# ============================================================================
set -euo pipefail

work_dir=$1
golden=$2
candidate=$3

# eqcheck refuses paths through a symbolic link and inputs in its own folder
mkdir -p "$work_dir/in"
work_dir=$(realpath "$work_dir")
inputs=$work_dir/in
rm -rf "$inputs"/* "$work_dir"/report.json "$work_dir"/eqcheck.log

# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------

# Both copies lose the scan output ports, whose pads get a constant, since
# the frozen netlist drives them from its chains and the synthesis does not
for side in golden candidate; do
  netlist=$golden
  [[ $side == candidate ]] && netlist=$candidate
  python3 - "$netlist" "$inputs/$side.v" "$DESIGN_NAME" "$SCAN_OUT_PORT" "$SCAN_OUT_PADS" <<'PYTHON'
import re, sys
source, target, top, port, pads = sys.argv[1:]
text = open(source).read()
start = text.index(f"module {top}")
end = text.index("endmodule", start)
module = text[start:end]
header_end = module.index(");")
header = re.sub(rf"\s*\\?{port}\b\s*,?", " ", module[:header_end])
header = re.sub(r",\s*$", "", header.rstrip())
body = re.sub(rf"\boutput\s+(\[[^\]]*\]\s*)?{port}\s*;", lambda m: f"wire {m.group(1) or ''}{port};",
              module[header_end:])
def tie(match):
    return re.sub(r"\.c2p\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".c2p(1'b0)", match.group(0))
tied = 0
for pad in pads.split():
    body, count = re.subn(rf"\\?{re.escape(pad)}\.u_cell\s*\(.*?\);", tie, body, flags=re.S)
    tied += count
if tied != len(pads.split()):
    sys.exit(f"plan_equiv: FAIL: found {tied} of the scan output pads in {source}")
open(target, "w").write(text[:start] + header + body + text[end:])
PYTHON
done

# The pads are read as buffers, so that the held scan enable passes its pad
cat > "$inputs/pads.lib" <<'LIBERTY'
library (plan_pads) {
  cell (sg13g2_IOPadIn) {
    pin (pad) { direction : input; }
    pin (p2c) { direction : output; function : "pad"; }
  }
  cell (sg13g2_IOPadOut16mA) {
    pin (c2p) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; }
  }
  cell (sg13g2_IOPadTriOut16mA) {
    pin (c2p) { direction : input; }
    pin (c2p_en) { direction : input; }
    pin (pad) { direction : output; }
  }
  cell (sg13g2_IOPadVdd) { }
  cell (sg13g2_IOPadVss) { }
  cell (sg13g2_IOPadIOVdd) { }
  cell (sg13g2_IOPadIOVss) { }
}
LIBERTY

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# No mode is named, so registers are paired one to one by name
job_libs=("$SC_LIB_SLOW" "$inputs/pads.lib" $MACRO_LIBS_SLOW)
quoted_libs=$(printf "'%s', " "${job_libs[@]}")
quoted_clocks=$(printf "'%s', " $CLOCK_PORTS)
cat > "$work_dir/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${quoted_libs%, }]
clock: [${quoted_clocks%, }]
control_rule: off
constants: {$SCAN_ENABLE_PORT: 0}
threads: $THREADS
budget_wall_s: $PLAN_EQUIV_BUDGET
report_json: report.json
log_file: eqcheck.log
JOB

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

cd "$work_dir"
set +e
eqcheck --config job.yaml
status=$?
set -e
echo "plan_equiv: eqcheck exit $status"

# Only exit 0 with every point compared and every register paired passes
python3 - report.json "$status" <<'PYTHON'
import json, sys

def fail(message):
    print(f"plan_equiv: FAIL: {message}")
    sys.exit(1)

path, status = sys.argv[1], int(sys.argv[2])
try:
    report = json.load(open(path))
except (OSError, ValueError) as error:
    fail(f"no report ({error}), exit {status}")
comparison = report.get("comparison", {})
registers = report.get("registers", {})
if status == 1 and report.get("verdict") == "NOT-EQUIVALENT":
    points = [item.get("candidate") or item.get("golden") for item in comparison.get("differences", [])]
    fail(f"differs at {', '.join(points) or 'a point without a name'}")
if status != 0 or report.get("verdict") != "EQUIVALENT":
    fail(f"no proof, verdict {report.get('verdict')}, exit {status}")
compared = comparison.get("compare_points_compared")
comparable = comparison.get("compare_points_comparable")
if not compared or compared != comparable or registers.get("unpaired") != [0, 0]:
    fail(f"{compared} of {comparable} points compared, unpaired registers {registers.get('unpaired')}")
print(f"plan_equiv: PASS: {registers.get('paired')} registers paired, {compared} points equal")
PYTHON
