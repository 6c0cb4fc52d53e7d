#!/usr/bin/env bash
# Tap bank late-set checks
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
TAP_BANK="${TAP_BANK:-rtl/tap_bank.sv}"
OUT="${1:-build/tap_late}"
mkdir -p "$OUT"

# Check the tools and sources
for tool in iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "tap late: FAIL, $tool is not on PATH"
        exit 1
    fi
done
SOURCES=(
    "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    rtl/clock_gate.sv
    rtl/sram_64x64.sv
    "$TAP_BANK"
    tests/tap_late_tb.sv
)
for file in "${SOURCES[@]}"; do
    if [ ! -f "$file" ]; then
        echo "tap late: FAIL, $file is missing"
        exit 1
    fi
done

# Model the clock gate as a latch and an AND
cat > "$OUT/cells.sv" <<'EOF'
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
    logic enable;
    always_latch if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
EOF

# Build and run the bench at two and four lanes
echo "tap late: tap bank from $TAP_BANK, results in $OUT"
failed=0
for lanes in 2 4; do
    echo "tap late: LANES=$lanes, building"
    if ! iverilog -g2012 -DFUNCTIONAL -P "tap_late_tb.LANES=$lanes" -s tap_late_tb -o "$OUT/lanes$lanes.vvp" \
        "$OUT/cells.sv" "${SOURCES[@]}" > "$OUT/build$lanes.log" 2>&1; then
        tail -20 "$OUT/build$lanes.log"
        echo "tap late: LANES=$lanes FAILED, the bench did not build"
        failed=$((failed + 1))
        continue
    fi

    status=0
    vvp -n "$OUT/lanes$lanes.vvp" > "$OUT/lanes$lanes.log" 2>&1 || status=$?
    grep -E "^(case|ERROR)" "$OUT/lanes$lanes.log" | sed "s/^/tap late: LANES=$lanes: /" || true
    if [ "$status" -eq 0 ] && grep -q "^TAP LATE PASS, LANES $lanes$" "$OUT/lanes$lanes.log" \
        && ! grep -q -E "^ERROR|TAP LATE FAIL" "$OUT/lanes$lanes.log"; then
        echo "tap late: LANES=$lanes passed"
    else
        echo "tap late: LANES=$lanes FAILED (exit status $status, see $OUT/lanes$lanes.log)"
        failed=$((failed + 1))
    fi
done

if [ "$failed" -eq 0 ]; then
    echo "tap late: PASS"
else
    echo "tap late: FAIL, $failed of 2 lane counts failed"
    exit 1
fi
