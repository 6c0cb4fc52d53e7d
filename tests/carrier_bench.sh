#!/usr/bin/env bash
# Carrier processor unit benches: tests/<bench>_tb.sv against rtl/carrier_processor.sv
# Usage: tests/carrier_bench.sh <bench> [out], with <bench> due_mark or carrier_slots
set -euo pipefail
cd "$(dirname "$0")/.."

BENCH="${1:?give the bench: due_mark or carrier_slots}"
LABEL="${BENCH//_/ }"
TOKEN="${LABEL^^}"

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
CARRIER_PROCESSOR="${CARRIER_PROCESSOR:-rtl/carrier_processor.sv}"
OUT="${2:-build/$BENCH}"
mkdir -p "$OUT"

# Check the tools and sources
for tool in iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "$LABEL: FAIL, $tool is not on PATH"
        exit 1
    fi
done
SOURCES=(
    "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    rtl/clock_gate.sv
    rtl/sram_512x64.sv
    rtl/phase_reference.sv
    "$CARRIER_PROCESSOR"
    "tests/${BENCH}_tb.sv"
)
for file in "${SOURCES[@]}"; do
    if [ ! -f "$file" ]; then
        echo "$LABEL: FAIL, $file is missing"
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

# Build the bench
echo "$LABEL: carrier processor from $CARRIER_PROCESSOR, results in $OUT"
if ! iverilog -g2012 -DFUNCTIONAL -s "${BENCH}_tb" -o "$OUT/$BENCH.vvp" \
    "$OUT/cells.sv" "${SOURCES[@]}" > "$OUT/build.log" 2>&1; then
    tail -20 "$OUT/build.log"
    echo "$LABEL: FAIL, the bench did not build"
    exit 1
fi

# Run it and show the cases as they pass
set +e
vvp -n "$OUT/$BENCH.vvp" 2>&1 | tee "$OUT/$BENCH.log" \
    | grep --line-buffered -E "^(case|ERROR)" | sed -u "s/^/$LABEL: /"
status=${PIPESTATUS[0]}
set -e

if [ "$status" -eq 0 ] && grep -q "^$TOKEN PASS$" "$OUT/$BENCH.log" \
    && ! grep -q -E "^ERROR|$TOKEN FAIL" "$OUT/$BENCH.log"; then
    echo "$LABEL: PASS"
else
    grep -E "^$TOKEN" "$OUT/$BENCH.log" | sed "s/^/$LABEL: /" || true
    echo "$LABEL: FAIL (exit status $status, see $OUT/$BENCH.log)"
    exit 1
fi
