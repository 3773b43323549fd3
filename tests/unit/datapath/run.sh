#!/bin/sh
# ============================================================================
# run.sh : datapath unit testbench on every case
# ============================================================================
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
taps=${FILTER_TAPS:-18}
build=$root/build/datapath/unit_$taps
mkdir -p "$build"

cases=${*:-"full_load partial_load idle errors filter_timing negative_gain negative_gain_1 negative_gain_2 negative_gain_3"}

for name in $cases; do
  python3 "$root/tests/unit/datapath/make_vectors.py" "$name" --out "$build" --taps "$taps"
done

verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module tb_datapath -GFILTER_TAPS="$taps" -Mdir "$build/obj" -o tb_datapath \
  "$root/tests/unit/datapath/cells.sv" \
  "$root/rtl/clock_gate.sv" "$root/rtl/clock_mux.sv" "$root/rtl/clock_buffer.sv" \
  "$root/rtl/quiescent_tracker.sv" "$root/rtl/code_port.sv" \
  "$root/rtl/delay_lines.sv" "$root/rtl/filter_array.sv" \
  "$root/rtl/chip_timing.sv" "$root/rtl/symbol_decoder.sv" \
  "$root/rtl/frame_assembler.sv" \
  "$root/tests/unit/datapath/tb_datapath.sv" > "$build/verilator.log" 2>&1 \
  || { cat "$build/verilator.log"; exit 1; }

status=0
for name in $cases; do
  "$build/obj/tb_datapath" +case="$name" +vectors="$build" \
    > "$build/$name.log" 2>&1 || status=1
  grep -E "^(FAIL|RESULT)" "$build/$name.log" | head -20
  grep -q "RESULT .* PASS" "$build/$name.log" || status=1
done
exit $status
