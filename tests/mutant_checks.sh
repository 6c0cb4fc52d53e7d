#!/usr/bin/env bash
# Mutant checks on the testbench runs
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
OUT="${1:-build/mutant_checks}"
JOBS="${JOBS:-2}"
mkdir -p "$OUT"

# Model the clock gate, enable register and tie cells
cat > "$OUT/cells.sv" <<'EOF'
module sg13g2_dfrbpq_1 (output logic Q, input wire CLK, input wire RESET_B, input wire D);
    always_ff @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= D;
endmodule
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
    logic enable;
    always_latch if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
module sg13g2_tiehi (output wire L_HI);
    assign L_HI = 1'b1;
endmodule
module sg13g2_tielo (output wire L_LO);
    assign L_LO = 1'b0;
endmodule
EOF

# Build the bench with the checks bound in
DESIGN_JSON="${DESIGN_JSON:-design.json}"
RTL=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN_JSON")
BENCH=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$DESIGN_JSON")
CHECKS="$(dirname "${BENCH%% *}")/mutant_checks.sv $(dirname "${BENCH%% *}")/handshake_checks.sv"
echo "mutant checks: building in $OUT"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --Mdir "$OUT/obj" --top-module melitaea_tb -o bench -j 1 \
    "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$OUT/cells.sv" $RTL $BENCH $CHECKS > "$OUT/build.log" 2>&1 \
    || { tail -20 "$OUT/build.log"; echo "mutant checks: FAIL, the bench did not build"; exit 1; }

# Run every bench run
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN_JSON" > "$OUT/runs.txt"
run_one() {
    local name
    name=$(echo "$1" | tr -d '+' | tr ' /' ',_')
    "$2/obj/bench" +verilator+seed+1 $1 +period_ns=8.0 > "$2/$name.log" 2>&1 || true
    if tail -n 40 "$2/$name.log" | grep -q "^BENCH PASS" && ! grep -q "%Error" "$2/$name.log"; then
        echo "mutant checks: $name passed"
    else
        echo "mutant checks: $name FAILED (see $2/$name.log)"
    fi
}
export -f run_one
xargs -P "$JOBS" -I{} bash -c 'run_one "$@"' _ {} "$OUT" < "$OUT/runs.txt" | tee "$OUT/summary.txt"

# Report what the checks saw
for check in walk taps sram synchronizer ready loop word slots; do
    count=$(grep -h "^MUTANT CHECK $check" "$OUT"/*.log | grep -o ": [0-9]* " | awk '{n += $2} END {print n + 0}')
    echo "mutant checks: $check checked $count times over all runs"
    if [ "$count" -eq 0 ]; then
        echo "mutant checks: FAIL, the $check check saw nothing"
        exit 1
    fi
done
runs=$(wc -l < "$OUT/runs.txt")
passed=$(grep -c " passed$" "$OUT/summary.txt" || true)
echo "$passed passed, $((runs - passed)) failed"
[ "$passed" -eq "$runs" ]
