#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: scripts/bench_lanes.sh LANES RTL_DIR OUT_DIR PLUSARGS..." >&2
  exit 2
fi
lanes=$1
case "$lanes" in
  3|4|5) ;;
  *) echo "bench_lanes: LANES must be 3, 4 or 5, not $lanes" >&2; exit 2 ;;
esac
rtl_dir=$(cd "$2" && pwd)
mkdir -p "$3"
out_dir=$(cd "$3" && pwd)
shift 3
cd "$(dirname "$0")/.."

# RTL COPY
# The sign-off bench cannot override parameters, so the copy's default is edited instead.
rm -rf "$out_dir/rtl" "$out_dir/obj"
mkdir -p "$out_dir/rtl"
cp "$rtl_dir"/*.v "$out_dir/rtl/"
sed -i "s/^\(  parameter LANES = \)[0-9][0-9]*$/\1$lanes/" "$out_dir/rtl/ikaite_eq.v"
if ! grep -q "^  parameter LANES = $lanes\$" "$out_dir/rtl/ikaite_eq.v"; then
  echo "bench_lanes: no LANES default to set in $out_dir/rtl/ikaite_eq.v" >&2
  exit 1
fi

# CELL MODELS
cat > "$out_dir/cells.v" << 'EOF'
module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enabled;
  always_latch
    if (!CLK)
      enabled = GATE | SCE;
  assign GCLK = CLK & enabled;
endmodule
EOF

sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=()
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') \
    RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  models+=("$sram_dir/$macro.v")
done

# BUILD
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL \
  --timescale 1ns/1ps --x-initial unique --x-assign unique -CFLAGS -O2 --Mdir "$out_dir/obj" \
  --top-module ikaite_eq_tb -o bench tb/ikaite_eq_tb.sv "$out_dir"/rtl/*.v "$out_dir/cells.v" "${models[@]}" \
  > "$out_dir/build.log" 2>&1 || { tail -20 "$out_dir/build.log"; exit 1; }

# RUN
# The clock period goes last, as the sign-off bench adds it.
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
status=0
"$out_dir/obj/bench" +verilator+seed+1 "$@" +lanes="$lanes" +period_ns="$period" > "$out_dir/run.log" 2>&1 \
  || status=$?
grep -E '^(BENCH|FIGURE)' "$out_dir/run.log" | tail -12 || true

last=$(grep -v -e '^- ' -e '^ *$' "$out_dir/run.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e '^BENCH FAIL' -e '%Error' "$out_dir/run.log"; then
  echo "BENCH LANES FAIL $lanes lanes, $* (exit $status, last line: $last)"
  exit 1
fi
echo "BENCH LANES PASS $lanes lanes, $*"
