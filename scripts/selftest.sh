#!/usr/bin/env bash
# Self-test of the project checks

set -u
cd "$(dirname "$0")/.."

LANES=${LANES:-4}
FLOW_VARIANT=${FLOW_VARIANT:-lanes$LANES}
RESULTS=${RESULTS:-build/flow/results/ihp-sg13g2/melitaea/$FLOW_VARIANT}
FINAL_ODB=${FINAL_ODB:-$RESULTS/6_final.odb}
FINAL_NETLIST=${FINAL_NETLIST:-$RESULTS/6_final.v}
FINAL_SPEF=${FINAL_SPEF:-$RESULTS/6_final.spef}
FLOORPLAN_ODB=${FLOORPLAN_ODB:-$RESULTS/2_floorplan.odb}
FUNC_SDC=${FUNC_SDC:-constraints/func.sdc}
VIEWS_DIR=${VIEWS_DIR:-$RESULTS/views}
SIGNOFF_DIR=${SIGNOFF_DIR:-build/signoff/melitaea}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
NUM_CORES=${NUM_CORES:-4}
PYTHON=${PYTHON:-python3}
WORK=${WORK:-build/selftest}
TIME_LIMIT=${TIME_LIMIT:-1800}

KIT_LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib
SLOW_LIBS="$KIT_LIB/sg13g2_stdcell_slow_1p08V_125C.lib
  $KIT_LIB/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  $KIT_LIB/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
FINAL_SDC=${FINAL_ODB%.odb}.sdc
TECH_LEF=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SLOW_VIEW=$VIEWS_DIR/melitaea_func_slow_1p08V_125C.lib
SHIFT_VIEW=$VIEWS_DIR/melitaea_shift_slow_1p08V_125C.lib

# Check the inputs
echo "selftest: bad inputs from $RESULTS into $WORK"
missing=0
for path in "$FINAL_ODB" "$FINAL_SDC" "$FINAL_NETLIST" "$FINAL_SPEF" "$FLOORPLAN_ODB" "$FUNC_SDC" \
    design.json flow/config.mk flow/pin_order.txt flow/spare_mix.txt $SLOW_LIBS "$TECH_LEF" "$VIEWS_DIR/melitaea.lef" \
    "$SLOW_VIEW" "$SHIFT_VIEW" "$SIGNOFF_DIR/timing/func/slow_1p08V_125C/sta.tsv"; do
  if [ ! -f "$path" ]; then
    echo "selftest: $path does not exist"
    missing=1
  fi
done
for tool in openroad iverilog vvp timeout "$PYTHON"; do
  if ! command -v "$tool" > /dev/null; then
    echo "selftest: $tool not found"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "selftest: FAIL, inputs missing"
  exit 1
fi

rm -rf "$WORK"
mkdir -p "$WORK"

# Write the netlist fault helper
# It traces the chains with the shift simulation's own reader and picks the middle of
# chain 0, so the fault always lands inside a chain that the check walks.
cat > "$WORK/scan_fault.py" << 'EOF'
import contextlib
import io
import re
import sys

sys.path.insert(0, "scripts")
import scan_shift_sim

source, target, fault = sys.argv[1:]
text = open(source).read()
ports, aliases, instances = scan_shift_sim.read_netlist(source)
with contextlib.redirect_stdout(io.StringIO()):
    chains = scan_shift_sim.trace_chains(aliases, instances)
chain = chains[0]
middle = len(chain) // 2
pins = {name: connections for cell, name, connections in instances}


def rewire(text, name, pin, net):
    found = re.search(r"\bsg13g2_\w+\s+" + re.escape(name) + r"\s*\(", text)
    if not found:
        sys.exit(f"no instance {name}")
    end = text.index(";", found.end())
    statement, count = re.subn(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda match: f".{pin}({net} )",
                               text[found.start():end], count=1)
    if count != 1:
        sys.exit(f"no pin {pin} on {name}")
    return text[:found.start()] + statement + text[end:]


first = chain[middle]
second = chain[middle + 1]
if fault == "cut":
    text = rewire(text, first, "SCD", "1'b0")
elif fault == "swap":
    text = rewire(text, first, "SCD", pins[second]["SCD"])
    text = rewire(text, second, "SCD", pins[first]["SCD"])
elif fault == "enable":
    text = rewire(text, first, "SCE", "1'b0")
else:
    sys.exit(f"unknown fault {fault}")
print(f"{fault}: flop {middle} of {len(chain)} in chain 0, {first}")
open(target, "w").write(text)
EOF

# Write the database fault helper
cat > "$WORK/layout_fault.py" << 'EOF'
import re
import sys

import odb

source, target, fault = sys.argv[1:]
database = odb.read_db(odb.dbDatabase.create(), source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

if fault == "flip":
    macros = [inst for inst in block.getInsts()
              if inst.getMaster().isBlock() and ".symbol_q." in f".{inst.getName()}."]
    if len(macros) != 1 or macros[0].getOrient() != "MX":
        sys.exit("symbol_q is not one MX macro")
    # Release the macro for the flip, since ODB refuses to turn a FIRM instance, and
    # move it back onto its own footprint, which the turn about its origin leaves
    macro = macros[0]
    before = macro.getBBox()
    west, south = before.xMin(), before.yMin()
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R0")
    x, y = macro.getLocation()
    after = macro.getBBox()
    macro.setLocation(x + west - after.xMin(), y + south - after.yMin())
    macro.setPlacementStatus("FIRM")
    print(f"flip: {macro.getName()} MX to {macro.getOrient()}")
elif fault == "top_metal2":
    supply = [net for net in block.getNets() if net.getSigType() == "POWER"][0]
    layer = database.getTech().findLayer("TopMetal2")
    core = block.getCoreArea()
    x = (core.xMin() + core.xMax()) // 2
    y = (core.yMin() + core.yMax()) // 2
    wire = odb.dbSWire.create(supply, "ROUTED")
    odb.dbSBox.create(wire, layer, x, y, x + 10 * dbu, y + 10 * dbu, "STRIPE")
    print(f"top_metal2: 10 x 10 um on {supply.getName()} at the core centre")
elif fault in ("pin_shift", "pin_side"):
    # Replace the pin's one shape by a moved copy, one Metal4 track east or onto the
    # north edge beyond the last stream pin
    name = "tx_tdata[5]" if fault == "pin_shift" else "scan_enable"
    bterm = block.findBTerm(name)
    old_pin = bterm.getBPins()[0]
    box = old_pin.getBoxes()[0]
    layer = box.getTechLayer()
    width, height = box.xMax() - box.xMin(), box.yMax() - box.yMin()
    if fault == "pin_shift":
        x, y = box.xMin() + int(0.48 * dbu), box.yMin()
    else:
        die = block.getDieArea()
        x, y = die.xMax() - 20 * dbu, die.yMax() - height
    odb.dbBPin.destroy(old_pin)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, x, y, x + width, y + height)
    pin.setPlacementStatus("PLACED")
    print(f"{fault}: {name} moved to ({x / dbu:.2f}, {y / dbu:.2f})")
elif fault == "cells":
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()]
    for inst in cells[::2]:
        odb.dbInst.destroy(inst)
    print(f"cells: {len(cells[::2])} of {len(cells)} standard cells removed")
elif fault == "spare_group":
    # Take out the group whose loss leaves a cell farthest from the others, from each
    # cell's nearest and second-nearest group
    groups = {}
    cells = []
    for inst in block.getInsts():
        found = re.match(r"spare_(\d+)_", inst.getName())
        if found:
            groups.setdefault(int(found.group(1)), []).append(inst)
        elif inst.getMaster().getType() == "CORE" and not re.match(r"sg13g2_(fill|decap|antenna|tap)",
                                                                    inst.getMaster().getName()):
            cells.append(inst)
    if len(groups) < 2:
        sys.exit("fewer than two spare groups")

    def centre(inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2

    centres = {}
    for group, members in groups.items():
        points = [centre(inst) for inst in members]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    kept = 0.0
    lost = {}
    for inst in cells:
        x, y = centre(inst)
        distances = sorted((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres.items())
        (first, nearest), (second, _) = distances[:2]
        lost[nearest] = max(lost.get(nearest, 0.0), second)
        kept = max(kept, first)
    group = max(lost, key=lost.get)
    for inst in groups[group]:
        inst.setDoNotTouch(False)
        odb.dbInst.destroy(inst)
    print(f"spare_group: group {group} of {len(groups)} removed, its farthest cell is then "
          f"{max(kept, lost[group]) / dbu:.1f} um from a group")
elif fault in ("spare_floating", "spare_load", "spare_clock"):
    numbers = sorted(int(found.group(1)) for found in (re.match(r"spare_(\d+)_tielo_0$", inst.getName())
                                                        for inst in block.getInsts()) if found)
    if not numbers:
        sys.exit("no spare group")
    prefix = f"spare_{numbers[0]}"
    names = {"spare_floating": ["nand2_0"], "spare_load": ["buf_0", "inv_0"], "spare_clock": ["flop_0", "tielo_0"]}
    insts = [block.findInst(f"{prefix}_{name}") for name in names[fault]]
    if None in insts:
        sys.exit(f"{prefix} lacks one of {names[fault]}")
    for inst in insts:
        inst.setDoNotTouch(False)
    if fault == "spare_floating":
        insts[0].findITerm("A").disconnect()
        print(f"spare_floating: {prefix}_nand2_0/A left floating")
    elif fault == "spare_load":
        net = odb.dbNet.create(block, f"{prefix}_fault")
        insts[0].findITerm("X").connect(net)
        insts[1].findITerm("A").disconnect()
        insts[1].findITerm("A").connect(net)
        print(f"spare_load: {prefix}_buf_0/X drives {prefix}_inv_0/A")
    else:
        clock = insts[0].findITerm("CLK")
        clock.disconnect()
        clock.connect(insts[1].findITerm("L_LO").getNet())
        print(f"spare_clock: {prefix}_flop_0/CLK on the tielo net")
else:
    sys.exit(f"unknown fault {fault}")
odb.write_db(database, target)
EOF

# Run one case and print its outcome
failures=0
cases=0
run_case() {
  local name=$1 expect=$2 pattern=$3
  shift 3
  local log=$WORK/$name.log
  printf '%-26s ' "$name"
  local start=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?
  local took="$((SECONDS - start)) s"
  local line
  line=$(grep -E -m1 -- "$pattern" "$log" | cut -c1-110)
  cases=$((cases + 1))
  if [ "$expect" = fail ] && [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "ok    fails as it should ($took): $line"
  elif [ "$expect" = pass ] && [ $status -eq 0 ] && [ -n "$line" ]; then
    echo "ok    passes ($took): $line"
  else
    failures=$((failures + 1))
    echo "WRONG exit $status ($took), expected to $expect with '$pattern': $(tail -n1 "$log" | cut -c1-90)"
  fi
}

floorplan_check() {
  timeout "$TIME_LIMIT" openroad -no_init -threads "$NUM_CORES" -exit -python scripts/check_floorplan.py \
    "$1" flow/config.mk flow/pin_order.txt
}

clock_check() {
  CLOCK_DB=$FINAL_ODB CLOCK_SPEF=$FINAL_SPEF CLOCK_SDC=$1 CLOCK_LIBS="$SLOW_LIBS" \
    CLOCK_CORNER=slow CLOCK_MODE=func \
    timeout "$TIME_LIMIT" openroad -no_init -threads "$NUM_CORES" -exit scripts/clock_report.tcl
}

reset_timing_check() {
  RESET_DB=$FINAL_ODB RESET_SPEF=$FINAL_SPEF RESET_SDC=$1 RESET_LIBS="$SLOW_LIBS" \
    RESET_CORNER=slow RESET_MODE=func \
    timeout "$TIME_LIMIT" openroad -no_init -threads "$NUM_CORES" -exit scripts/reset_timing.tcl
}

# Drop the removal of hresetn again, as the constraints of release 1.6 did
reset_timing_case() {
  mkdir -p "$WORK/reset_timing"
  cp "$FUNC_SDC" "$WORK/reset_timing/func.sdc"
  echo 'set_false_path -hold -from [get_ports hresetn]' >> "$WORK/reset_timing/func.sdc"
  reset_timing_check "$WORK/reset_timing/func.sdc"
}

# Build a netlist fault and shift through it
scan_case() {
  local fault=$1
  mkdir -p "$WORK/scan_$fault"
  "$PYTHON" "$WORK/scan_fault.py" "$FINAL_NETLIST" "$WORK/scan_$fault/6_final.v" "$fault" || return 1
  "$PYTHON" scripts/scan_shift_sim.py "$WORK/scan_$fault/6_final.v" --work "$WORK/scan_$fault" \
    --timeout "$TIME_LIMIT"
}

# Copy the RTL with an unknown reset value on tx_tvalid
reset_case() {
  local root=$WORK/reset_x/root
  mkdir -p "$root"
  "$PYTHON" -c 'import json, shutil, sys, pathlib
for name in ["design.json"] + json.load(open("design.json"))["files"]:
    pathlib.Path(sys.argv[1], name).parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(name, pathlib.Path(sys.argv[1], name))' "$root" || return 1
  sed -i "s/tx_tvalid <= 1'b0;/tx_tvalid <= 1'bx;/" "$root/rtl/sample_path.sv"
  if ! grep -q "tx_tvalid <= 1'bx;" "$root/rtl/sample_path.sv"; then
    echo "no reset value of tx_tvalid in rtl/sample_path.sv"
    return 1
  fi
  "$PYTHON" scripts/check_reset_x.py --root "$root" --work "$WORK/reset_x/work"
}

# Link the final database with the files that the floorplan check reads beside it
floorplan_folder() {
  mkdir -p "$1"
  ln -sf "$(realpath "$FINAL_ODB")" "$1/6_final.odb"
  ln -sf "$(realpath "$FLOORPLAN_ODB")" "$1/2_floorplan.odb"
  ln -sf "$(realpath "$FINAL_SDC")" "$1/6_final.sdc"
}

# Replace one of the linked databases by a faulty copy
floorplan_case() {
  local fault=$1 changed=$2
  local folder=$WORK/floorplan_$fault
  floorplan_folder "$folder"
  local source
  source=$(realpath "$folder/$changed")
  rm "$folder/$changed"
  timeout "$TIME_LIMIT" openroad -no_init -threads "$NUM_CORES" -exit -python "$WORK/layout_fault.py" \
    "$source" "$folder/$changed" "$fault" || return 1
  floorplan_check "$folder/6_final.odb"
}

views_check() {
  timeout "$TIME_LIMIT" "$PYTHON" scripts/check_views.py --views "$VIEWS_DIR" --db "$FINAL_ODB" \
    --signoff "$SIGNOFF_DIR" --pin-order flow/pin_order.txt --kit-lib "$KIT_LIB" --tech-lef "$TECH_LEF" \
    --jobs "$NUM_CORES" "$@"
}

# Copy a view with one line changed, and check the copy
view_case() {
  local name=$1 source=$2 script=$3
  shift 3
  local copy
  copy=$WORK/views_$name/$(basename "$source")
  mkdir -p "$WORK/views_$name"
  sed -e "$script" "$source" > "$copy"
  if cmp -s "$source" "$copy"; then
    echo "the fault changed nothing in $copy"
    return 1
  fi
  views_check --work "$WORK/views_$name" "$@" "$copy"
}

# Scale the slow model's clock to output of symbol_tdata[0] by 5 percent
arc_case() {
  mkdir -p "$WORK/views_arc"
  local copy
  copy=$WORK/views_arc/$(basename "$SLOW_VIEW")
  "$PYTHON" - "$SLOW_VIEW" "$copy" << 'EOF' || return 1
import re
import sys

text = open(sys.argv[1]).read()
start = text.index('pin("symbol_tdata[0]")')
found = re.compile(r'cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)').search(text, start)
scaled = ",".join(f"{float(value) * 1.05:.5f}" for value in found.group(1).split(","))
open(sys.argv[2], "w").write(text[:found.start(1)] + scaled + text[found.end(1):])
print(f"arc: symbol_tdata[0] cell_rise {found.group(1)} to {scaled}")
EOF
  views_check --work "$WORK/views_arc" --liberty "$copy"
}

# Copy the functional SDC with a clock-path slew limit far below the tree
slew_case() {
  mkdir -p "$WORK/clock_slew"
  cp "$FUNC_SDC" "$WORK/clock_slew/func.sdc"
  echo "set_max_transition 0.010 -clock_path [all_clocks]" >> "$WORK/clock_slew/func.sdc"
  clock_check "$WORK/clock_slew/func.sdc"
}

# Hold the port registers to a skew limit far below the tree's
skew_case() {
  CLOCK_SKEW_LIMIT=0.010 clock_check "$FUNC_SDC"
}

spares_check() {
  timeout "$TIME_LIMIT" openroad -no_init -threads "$NUM_CORES" -exit -python scripts/check_spares.py \
    "$1" flow/spare_mix.txt
}

# Check a copy of the final database with one spare fault
spares_case() {
  local fault=$1
  mkdir -p "$WORK/spares_$fault"
  timeout "$TIME_LIMIT" openroad -no_init -threads "$NUM_CORES" -exit -python "$WORK/layout_fault.py" \
    "$FINAL_ODB" "$WORK/spares_$fault/6_final.odb" "spare_$fault" || return 1
  spares_check "$WORK/spares_$fault/6_final.odb"
}

test_mode_check() {
  TEST_MODE_DB=$FINAL_ODB TEST_MODE_SPEF=$1 TEST_MODE_SDC=$FUNC_SDC TEST_MODE_LIBS="$SLOW_LIBS" \
    TEST_MODE_CORNER=slow timeout "$TIME_LIMIT" openroad -no_init -threads "$NUM_CORES" -exit \
    scripts/test_mode_slew.tcl
}

# Copy the SPEF without the net of the test_mode port
test_mode_spef_case() {
  mkdir -p "$WORK/test_mode_spef"
  local copy=$WORK/test_mode_spef/6_final.spef
  awk '/^\*[0-9]+ / && $2 == "test_mode" { name = $1 }
    $1 == "*D_NET" && ($2 == name || $2 == "test_mode") { skip = 1 }
    !skip { print }
    skip && $1 == "*END" { skip = 0 }' "$FINAL_SPEF" > "$copy"
  if [ "$(wc -l < "$copy")" -eq "$(wc -l < "$FINAL_SPEF")" ]; then
    echo "no net test_mode in $FINAL_SPEF"
    return 1
  fi
  test_mode_check "$copy"
}

# Hold the test-mode nets to a slew limit far below their slew
test_mode_limit_case() {
  TEST_MODE_SLEW_LIMIT=0.010 test_mode_check "$FINAL_SPEF"
}

# Confirm the checks pass on the good inputs
good_floorplan() {
  floorplan_folder "$WORK/floorplan_good"
  floorplan_check "$WORK/floorplan_good/6_final.odb"
}

run_case reset_x-good pass '^PASS' "$PYTHON" scripts/check_reset_x.py --work "$WORK/reset_x_good"
run_case floorplan-good pass '^0 missed' good_floorplan
run_case scan-sim-good pass '^PASS' "$PYTHON" scripts/scan_shift_sim.py "$FINAL_NETLIST" \
  --work "$WORK/scan_good" --timeout "$TIME_LIMIT"
run_case clock-report-good pass '^clock report func/slow: (the SDC sets no|[0-9]+ clock-tree pins)' clock_check "$FUNC_SDC"
run_case views-good pass '^0 missed' views_check --work "$WORK/views_good"
run_case spares-good pass '^PASS' spares_check "$FINAL_ODB"
run_case path-classes-good pass '^PASS' "$PYTHON" scripts/path_classes.py \
  --least "reset release to the clock gates' test enables=0.5" \
  release="$SIGNOFF_DIR/timing/func/slow_1p08V_125C/sta.tsv"
run_case reset-timing-good pass '^reset timing func/slow: PASS' reset_timing_check "$FUNC_SDC"
run_case test-mode-slew-good pass '^PASS' test_mode_check "$FINAL_SPEF"

# Run the bad inputs
run_case scan-sim-cut fail '^FAIL: chain 0 breaks' scan_case cut
run_case scan-sim-swap fail '^FAIL: the chains hold' scan_case swap
run_case scan-sim-enable fail '^MISS chain 0' scan_case enable
run_case reset_x-tx_tvalid fail '^X/Z on tx_tvalid' reset_case
run_case floorplan-flip fail '^MISS macro symbol_q' floorplan_case flip 6_final.odb
run_case floorplan-topmetal2 fail '^MISS TopMetal2' floorplan_case top_metal2 6_final.odb
run_case floorplan-utilization fail '^MISS utilization' floorplan_case cells 2_floorplan.odb
run_case floorplan-pitch fail '^MISS north pitch' floorplan_case pin_shift 6_final.odb
run_case floorplan-side fail '^MISS interface sides' floorplan_case pin_side 6_final.odb
run_case views-arc fail '^MISS clock to output symbol_tdata\[0\] rise' arc_case
run_case views-lef-layer fail '^MISS abstract pins' view_case lef_layer "$VIEWS_DIR/melitaea.lef" \
  '/^  PIN tx_tdata\[3\]$/,/^  END/s/LAYER Metal4/LAYER Metal3/' --liberty "$SHIFT_VIEW" --lef
run_case views-direction fail '^MISS model pins' view_case direction "$SHIFT_VIEW" \
  '/pin("rx_tready")/,/direction/s/direction : output/direction : input/' --liberty
run_case views-removal fail '^MISS reset arcs' view_case removal "$SHIFT_VIEW" \
  '/pin("hresetn")/,/^    }$/s/removal_rising/hold_rising/' --liberty
run_case clock-report-slew fail '^MISS .* slew' slew_case
run_case path-classes-target fail '^MISS .* test enables' "$PYTHON" scripts/path_classes.py \
  --least "reset release to the clock gates' test enables=20" \
  release="$SIGNOFF_DIR/timing/func/slow_1p08V_125C/sta.tsv"
run_case clock-report-skew fail "^MISS clk .* from the flops' mean" skew_case
run_case spares-group fail '^MISS spare distance' spares_case group
run_case spares-floating fail '^MISS spare inputs' spares_case floating
run_case spares-load fail '^MISS spare outputs' spares_case load
run_case spares-clock fail '^MISS spare clocks: .* first spare_[0-9]+_flop_0/CLK is driven by spare_[0-9]+_tielo_0' spares_case clock
run_case test-mode-slew-limit fail '^MISS .* slew' test_mode_limit_case
run_case test-mode-slew-spef fail '^FAIL: net test_mode has no parasitics' test_mode_spef_case
run_case reset-timing-removal fail '^FAIL: [0-9]+ of [0-9]+ reset pins have no removal check' reset_timing_case

# Summarize
if [ $failures -ne 0 ]; then
  echo "selftest: FAIL, $failures of $cases cases wrong, logs in $WORK"
  exit 1
fi
echo "selftest: PASS, $cases cases as expected"
