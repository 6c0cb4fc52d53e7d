# Melitaea build

LANES ?= 3
DESIGN_JSON ?= design.json
FLOW_VARIANT ?= lanes$(LANES)
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

WORK_HOME = build/flow
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/melitaea/$(FLOW_VARIANT)
STAMPS = $(WORK_HOME)/stamps/$(FLOW_VARIANT)
RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(CURDIR)/$(DESIGN_JSON) \
	WORK_HOME=$(CURDIR)/$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	LANES=$(LANES) \
	NUM_CORES=$(NUM_CORES)

SRAM_LIBS = $(foreach name,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
	$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(WORK_HOME)/lib/$(name)_$(corner).lib))
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL) flow/config.mk constraints/func.sdc $(SRAM_LIBS)
FLOORPLAN_INPUTS = flow/outline.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan.tcl \
	flow/floorplan.tcl flow/pins.tcl flow/pin_order.txt flow/rows.tcl flow/pdn.tcl flow/supply_check.tcl

SIGNOFF = signoff run -j $(NUM_CORES) -D variant=$(FLOW_VARIANT) signoff/melitaea.toml
PLACED_ODB = $(RESULTS)/3_place.odb

.PHONY: all synth floorplan place cases model-test bench early check-floorplan ci FORCE
all: place

# Content stamps, rewritten only when the hash of a stage's inputs changes. Each stage
# depends on its stamp and on the result before it, which is remade only on a change.
define stamp
	@mkdir -p $(dir $@)
	@{ echo "LANES=$(LANES)"; sha256sum $(filter-out FORCE,$^); } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(STAMPS)/synth.sum: $(SYNTH_INPUTS) FORCE
	$(stamp)
$(STAMPS)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(stamp)

# SRAM Liberty with A_DOUT's load limit in pF
$(WORK_HOME)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(dir $@)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

# Flow stages
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# Model and vectors
cases:
	python3 model/make_cases.py --out tests/cases

model-test:
	python3 -m pytest -q tests/test_model.py

# Sign-off
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

early: $(PLACED_ODB)
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: $(PLACED_ODB)
	openroad -no_init -threads $(NUM_CORES) -exit -python scripts/check_floorplan.py \
		$(PLACED_ODB) flow/config.mk flow/pin_order.txt

ci: bench place early check-floorplan

FORCE:
