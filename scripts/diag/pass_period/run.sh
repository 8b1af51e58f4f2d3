#!/usr/bin/env bash
# Window pass period at one RADIUS: the testbench with a passive line-interval probe, on a copy
# of the committed tree with RADIUS set and its vectors regenerated. Not part of CI.
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/scripts/diag/pass_period
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_VERILOG=$FLOW_HOME/platforms/asap7/verilog
RADIUS=${1:?usage: run.sh RADIUS [plusargs ...]}
shift
TESTS=("$@")
[ ${#TESTS[@]} -gt 0 ] || TESTS=("+test=workload" "+test=h540" "+test=sweep" "+test=backpressure +ready=stall" \
    "+test=workload +ready=stall" "+test=sweep +ready=stall")
WORK=$ROOT/build/diag/pass_period/radius$RADIUS

# COPY OF THE TREE
rm -rf "$WORK" && mkdir -p "$WORK/tree"
git -C "$ROOT" archive HEAD rtl tb model design.json | tar -x -C "$WORK/tree"
sed -i "s/^\(  parameter int RADIUS = \)[0-9]*/\1$RADIUS/" "$WORK/tree/rtl/dbf.sv"
grep -q "parameter int RADIUS = $RADIUS\b" "$WORK/tree/rtl/dbf.sv"
python3 "$WORK/tree/model/gen_cases.py" --radius "$RADIUS" --out "$WORK/tree/tests/cases" > "$WORK/cases.log"

# BENCH WITH THE PROBE
# The probe block goes in just ahead of the bench's endmodule.
bench=$WORK/dbf_tb_probe.sv
sed '$d' "$WORK/tree/tb/dbf_tb.sv" > "$bench"
tail -1 "$WORK/tree/tb/dbf_tb.sv" | grep -q '^endmodule'
cat "$HERE/probe.svh" >> "$bench"
echo endmodule >> "$bench"

# MODELS
# The kit's fakeram ORs every write into the old word, so the copies store the word.
models=$WORK/models.sv
: > "$models"
for macro in fakeram_256x128 fakeram_256x64; do
    sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
        -e '/^\s*specify/,/^\s*endspecify/d' "$KIT_VERILOG/$macro.v" >> "$models"
done
[ "$(grep -c 'mem\[addr_in\] <= wd_in;' "$models")" -eq 2 ]
cat >> "$models" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# BUILD AND RUN
cd "$WORK/tree"
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module dbf_tb -Mdir "$WORK/obj" -o Vdbf_tb "$models" "${files[@]}" "$bench" > "$WORK/build.log" 2>&1
for test in "${TESTS[@]}"; do
    name=$(echo "$test" | tr -d '+' | tr ' =' '_-')
    # shellcheck disable=SC2086
    "$WORK/obj/Vdbf_tb" $test +period_ns=1.176 > "$WORK/$name.log" 2>&1 || true
    echo "radius $RADIUS $test: $(grep -h '^BENCH' "$WORK/$name.log" | tail -1)"
    grep -h '^FIGURE line_pass_max\|^PROBE class' "$WORK/$name.log" | sed 's/^/  /'
done
