#!/usr/bin/env bash
# Carrier processor due mark checks
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
CARRIER_PROCESSOR="${CARRIER_PROCESSOR:-rtl/carrier_processor.sv}"
OUT="${1:-build/due_mark}"
mkdir -p "$OUT"

# Check the tools and sources
for tool in iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "due mark: FAIL, $tool is not on PATH"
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
    tests/due_mark_tb.sv
)
for file in "${SOURCES[@]}"; do
    if [ ! -f "$file" ]; then
        echo "due mark: FAIL, $file is missing"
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
echo "due mark: carrier processor from $CARRIER_PROCESSOR, results in $OUT"
if ! iverilog -g2012 -DFUNCTIONAL -s due_mark_tb -o "$OUT/due_mark.vvp" \
    "$OUT/cells.sv" "${SOURCES[@]}" > "$OUT/build.log" 2>&1; then
    tail -20 "$OUT/build.log"
    echo "due mark: FAIL, the bench did not build"
    exit 1
fi

# Run it and show the cases as they pass
set +e
vvp -n "$OUT/due_mark.vvp" 2>&1 | tee "$OUT/due_mark.log" \
    | grep --line-buffered -E "^(case|ERROR)" | sed -u "s/^/due mark: /"
status=${PIPESTATUS[0]}
set -e

if [ "$status" -eq 0 ] && grep -q "^DUE MARK PASS$" "$OUT/due_mark.log" \
    && ! grep -q -E "^ERROR|DUE MARK FAIL" "$OUT/due_mark.log"; then
    echo "due mark: PASS"
else
    grep -E "^DUE MARK" "$OUT/due_mark.log" | sed "s/^/due mark: /" || true
    echo "due mark: FAIL (exit status $status, see $OUT/due_mark.log)"
    exit 1
fi
