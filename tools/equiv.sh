#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of a netlist against the RTL
# ============================================================================
set -euo pipefail

work_dir=$1
netlist=$2
compare=${3:-ports}
tools_dir=$(dirname "$(realpath "$0")")
signoff_points=${EQUIV_SIGNOFF_POINTS:+$(realpath -m "$EQUIV_SIGNOFF_POINTS")}

# eqcheck refuses paths through a symbolic link and inputs in its own folder
mkdir -p "$work_dir/in"
work_dir=$(realpath "$work_dir")
inputs=$work_dir/in
rm -rf "$inputs"/* "$work_dir"/report.json "$work_dir"/eqcheck.log
hints=$(realpath "$RESULTS_DIR/1_synth_hints")
cp -r "$hints" "$inputs/hints"

libs=("$SC_LIB_SLOW" "$IO_LIB_SLOW" $MACRO_LIBS_SLOW)
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------

# The reference is the RTL at the synthesized filter length, without the scan
# outputs, which the RTL ties low and the layout drives from the chains
config=()
if [[ -f $RESULTS_DIR/1_synth_config.sv ]]; then
  config=(--config "${DESIGN_NAME}_taps" "$RESULTS_DIR/1_synth_config.sv")
fi
gatesyn ref --top "$DESIGN_NAME" "${lib_flags[@]}" --remove-port "$SCAN_OUT_PORT" \
  --all-boxes --findings "$inputs/findings.txt" -o "$inputs/ref.v" $RTL_FILES "${config[@]}"

# The copy of the netlist loses the scan output ports, and their pads get the
# constant that the RTL gives them, since the chains are not functional
python3 - "$netlist" "$inputs/net.v" "$DESIGN_NAME" "$SCAN_OUT_PORT" "$SCAN_OUT_PADS" <<'PYTHON'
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
    return re.sub(r"\.c2p\s*\([^)]*\)", ".c2p(1'b0)", match.group(0))
tied = 0
for pad in pads.split():
    body, count = re.subn(rf"\\?{re.escape(pad)}\.u_cell\s*\(.*?\);", tie, body, flags=re.S)
    tied += count
if tied != len(pads.split()):
    sys.exit(f"equivalence: found {tied} of the scan output pads")
open(target, "w").write(text[:start] + header + body + text[end:])
PYTHON

# With "registers", every register of the netlist is also an output of both
# designs, so that each is compared in every cycle and not only through the
# outputs and macro pins that it reaches
if [[ $compare == registers ]]; then
  python3 "$tools_dir/equiv_registers.py" observe --reference "$inputs/ref.v" --netlist "$inputs/net.v" \
    --top "$DESIGN_NAME" --registers "$inputs/registers.txt" ${EQUIV_SPARES:+--spares "$EQUIV_SPARES"}
elif [[ $compare != ports ]]; then
  echo "equivalence: unknown comparison $compare"
  exit 3
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$inputs/findings.txt"; then
  golden_x=dont_care
fi

# The checker reads the pads as buffers, so that the held scan enable passes
# its pad into the core. The tristate pad stays a box, compared at its pins.
cat > "$inputs/pads.lib" <<'LIBERTY'
library (equiv_pads) {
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

job_libs=("$SC_LIB_SLOW" "$inputs/pads.lib" $MACRO_LIBS_SLOW)
quoted_libs=$(printf "'%s', " "${job_libs[@]}")
quoted_clocks=$(printf "'%s', " $CLOCK_PORTS)
cat > "$work_dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${quoted_clocks%, }]
control_rule: off
constants: {$SCAN_ENABLE_PORT: 0}
hints: ['in/hints']
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: report.json
log_file: eqcheck.log
JOB

# Keys that the synthesis hints ask for
sed -n 's/^# the job needs //p' "$inputs/hints/hints.lec" >> "$work_dir/job.yaml"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Only exit 0 is a proof; 2 means no answer, which fails as well
cd "$work_dir"
set +e
eqcheck --config job.yaml
status=$?
set -e
echo "equivalence: eqcheck exit $status"

if [[ $compare == registers ]]; then
  python3 "$tools_dir/equiv_registers.py" verdict --report report.json --registers in/registers.txt \
    --status "$status" ${signoff_points:+--signoff-points "$signoff_points"}
fi
exit $status
