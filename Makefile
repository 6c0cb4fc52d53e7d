# Melitaea build

LANES ?= 4
DESIGN_JSON ?= design.json
# Clock structure: trunk for the planned trunk and branches (release 1.3), tree for the
# tree builder's tree of release 1.2
CLOCK ?= trunk
ifeq ($(CLOCK),trunk)
FLOW_VARIANT ?= lanes$(LANES)-compact
else
FLOW_VARIANT ?= lanes$(LANES)
endif
NUM_CORES ?= 4
# Thread counts of the flow's stages, pinned because the multithreaded stages repeat
# exactly at a fixed count: release 1.5 was built with synthesis to fill cells at 6 and
# the post-route ECO and finish at 12. NUM_CORES sets sign-off and the project's checks.
FLOW_CORES ?= 6
ECO_CORES ?= 12
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

WORK_HOME = build/flow
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/melitaea/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/melitaea/$(FLOW_VARIANT)
STAMPS = $(WORK_HOME)/stamps/$(FLOW_VARIANT)
RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# The flow's stage goals (do-yosys-canonicalize do-yosys do-1_synth and the like) have no
# order among themselves, so under a parent's -j they would run side by side: -j1 runs them
# in the order given.
ORFS = TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(CURDIR)/$(DESIGN_JSON) \
	WORK_HOME=$(CURDIR)/$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	LANES=$(LANES) \
	CLOCK_STRUCTURE=$(CLOCK)
ORFS_STAGE = $(ORFS) NUM_CORES=$(FLOW_CORES)
ORFS_ECO = $(ORFS) NUM_CORES=$(ECO_CORES)

SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_CORNERS = slow_1p08V_125C fast_1p32V_m55C
KIT_SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(foreach corner,$(SRAM_CORNERS),\
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(name)_$(corner).lib))
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(foreach corner,$(SRAM_CORNERS),$(WORK_HOME)/lib/$(name)_$(corner).lib))
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL) flow/synth.mk constraints/func.sdc $(KIT_SRAM_LIBS)
FLOORPLAN_INPUTS = flow/config.mk flow/pre_floorplan.tcl flow/outline.tcl flow/version_ties.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan.tcl \
	flow/floorplan.tcl flow/pins.tcl flow/pin_order.txt flow/rows.tcl flow/pdn.tcl flow/supply_check.tcl
PLACE_INPUTS = flow/anchors.tcl flow/post_place.tcl flow/clock_gates.tcl flow/sram_buffers.tcl flow/scan_chains.tcl \
	flow/spare_cells.tcl flow/spare_mix.txt
CTS_INPUTS = flow/cts_setup.tcl flow/fanout_trees.tcl flow/clock_tree.tcl flow/port_skew.tcl flow/product_skew.tcl \
	flow/clock_trunk.tcl flow/clock_trunk_repair.tcl flow/buffer_chains.tcl constraints/flow.sdc $(SRAM_LIBS)
ROUTE_INPUTS = flow/global_route.tcl flow/global_route_trunk.tcl flow/buffer_chains.tcl
ECO_INPUTS = flow/eco.tcl flow/eco_chains.tcl flow/empty_nets.tcl flow/port_skew.tcl flow/clock_balance.tcl

PLACED_ODB = $(RESULTS)/3_place.odb
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_GDS = $(RESULTS)/6_final.gds

# The release that sign-off, the project's checks and the views read
CHECK_RESULTS = $(RESULTS)
CHECK_ODB = $(FINAL_ODB)
CHECK_GDS = $(FINAL_GDS)
CHECK_DESIGN = $(DESIGN_JSON)
SIGNOFF_OUT = build/signoff/melitaea-compact
SIGNOFF = signoff run -j $(NUM_CORES) -D variant=$(FLOW_VARIANT) signoff/melitaea-compact.toml

.PHONY: all synth floorplan place cts grt route final gds cases model-test bench early \
	check-floorplan scan-sim clock-report mutant-checks selftest signoff function ci-layout ci FORCE
all: gds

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
$(STAMPS)/place.sum: $(PLACE_INPUTS) FORCE
	$(stamp)
$(STAMPS)/cts.sum: $(CTS_INPUTS) FORCE
	$(stamp)
$(STAMPS)/route.sum: $(ROUTE_INPUTS) FORCE
	$(stamp)
$(STAMPS)/eco.sum: $(ECO_INPUTS) FORCE
	$(stamp)

# SRAM Liberty for the flow
# A_DOUT's load limit is restated in pF. A_CLK gets a clock tree path, which only the
# tree builder reads: it then clocks each macro that much ahead of the flops, to cover
# the macros' hold time on their inputs.
$(WORK_HOME)/lib/%_slow_1p08V_125C.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%_slow_1p08V_125C.lib scripts/sram_liberty.sh
	@mkdir -p $(dir $@)
	sh scripts/sram_liberty.sh $< 0.80 > $@
$(WORK_HOME)/lib/%_fast_1p32V_m55C.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%_fast_1p32V_m55C.lib scripts/sram_liberty.sh
	@mkdir -p $(dir $@)
	sh scripts/sram_liberty.sh $< 0.35 > $@

# Flow stages
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum | $(SRAM_LIBS)
	$(ORFS_STAGE) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum $(RESULTS)/1_synth.odb
	$(ORFS_STAGE) do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum $(RESULTS)/2_floorplan.odb
	$(ORFS_STAGE) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum $(RESULTS)/3_place.odb
	$(ORFS_STAGE) do-cts

$(RESULTS)/5_1_grt.odb: $(STAMPS)/route.sum $(RESULTS)/4_cts.odb
	$(ORFS_STAGE) do-5_1_grt

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS_STAGE) do-5_2_route do-5_3_fillcell

# Repair the routed design on its own extracted parasitics and route the changes
# Post-route ECO in rounds, each in a session of its own, until a round meets setup, hold,
# slew and capacitance on its extraction, four rounds at most. Run r31's third round
# left -0.004 ns and two slew violations, each round nearer.
$(RESULTS)/5_route.odb: $(STAMPS)/eco.sum $(RESULTS)/5_3_fillcell.odb
	rm -f $(RESULTS)/5_4_eco_*
	@input=$(CURDIR)/$(RESULTS)/5_3_fillcell.odb; \
	for round in 1 2 3 4; do \
		output=$(CURDIR)/$(RESULTS)/5_4_eco_$$round; \
		ECO_ROUND=$$round ECO_INPUT=$$input ECO_OUTPUT=$$output.odb \
		ECO_OUTPUT_SDC=$$output.sdc ECO_STATUS=$$output.status \
		$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round || exit 1; \
		input=$$output.odb; \
		if grep -qx met $$output.status; then break; fi; \
		if [ $$round = 4 ]; then echo "eco: misses remain after four rounds"; fi; \
	done; \
	cp $${input%.odb}.sdc $(RESULTS)/5_route.sdc; \
	EMPTY_NETS_INPUT=$$input EMPTY_NETS_OUTPUT=$(CURDIR)/$@ \
		openroad -no_init -exit flow/empty_nets.tcl

$(FINAL_ODB): $(RESULTS)/5_route.odb
	$(ORFS_ECO) do-finish

$(FINAL_GDS): $(FINAL_ODB)
	$(ORFS_ECO) do-gds

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(PLACED_ODB)
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(FINAL_ODB)
gds: $(FINAL_GDS)

# Run one ORFS target on its own, for example make flow-do-5_2_route
flow-%:
	$(ORFS_STAGE) $*

# Model and vectors
cases:
	python3 model/make_cases.py --out tests/cases

model-test:
	python3 -m pytest -q tests/test_model.py

# Project checks
check-floorplan: $(PLACED_ODB)
	openroad -no_init -threads $(NUM_CORES) -exit -python scripts/check_floorplan.py \
		$(PLACED_ODB) flow/config.mk flow/pin_order.txt

scan-sim: $(CHECK_ODB)
	$(PYTHON) scripts/scan_shift_sim.py $(CHECK_RESULTS)/6_final.v

CLOCK_LIBS_slow = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach name,$(SRAM_NAMES),$(KIT_LIB)/$(name)_slow_1p08V_125C.lib)
CLOCK_LIBS_fast = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach name,$(SRAM_NAMES),$(KIT_LIB)/$(name)_fast_1p32V_m55C.lib)

clock-report: $(CHECK_ODB)
	@failed=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			if [ $$corner = slow ]; then libs="$(CLOCK_LIBS_slow)"; else libs="$(CLOCK_LIBS_fast)"; fi; \
			CLOCK_DB=$(CHECK_ODB) CLOCK_SPEF=$(CHECK_RESULTS)/6_final.spef CLOCK_SDC=constraints/$$mode.sdc \
			CLOCK_LIBS="$$libs" CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
			openroad -no_init -threads $(NUM_CORES) -exit scripts/clock_report.tcl || failed=1; \
		done; \
	done; \
	exit $$failed

# Recovery and removal of hresetn at every hclk register
.PHONY: reset-timing
reset-timing: $(CHECK_ODB)
	@failed=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			if [ $$corner = slow ]; then libs="$(CLOCK_LIBS_slow)"; else libs="$(CLOCK_LIBS_fast)"; fi; \
			RESET_DB=$(CHECK_ODB) RESET_SPEF=$(CHECK_RESULTS)/6_final.spef RESET_SDC=constraints/$$mode.sdc \
			RESET_LIBS="$$libs" RESET_CORNER=$$corner RESET_MODE=$$mode \
			openroad -no_init -threads $(NUM_CORES) -exit scripts/reset_timing.tcl || failed=1; \
		done; \
	done; \
	exit $$failed

# Spare groups, their ties and their distance to every cell
.PHONY: check-spares test-mode-slew
check-spares: $(CHECK_ODB)
	openroad -no_init -threads $(NUM_CORES) -exit -python scripts/check_spares.py \
		$(CHECK_ODB) flow/spare_mix.txt

# Slew and fanout of the test-mode nets, released from their case analysis
test-mode-slew: $(CHECK_ODB)
	@failed=0; \
	for corner in slow fast; do \
		if [ $$corner = slow ]; then libs="$(CLOCK_LIBS_slow)"; else libs="$(CLOCK_LIBS_fast)"; fi; \
		TEST_MODE_DB=$(CHECK_ODB) TEST_MODE_SPEF=$(CHECK_RESULTS)/6_final.spef TEST_MODE_SDC=constraints/func.sdc \
		TEST_MODE_LIBS="$$libs" TEST_MODE_CORNER=$$corner \
		openroad -no_init -threads $(NUM_CORES) -exit scripts/test_mode_slew.tcl || failed=1; \
	done; \
	exit $$failed

# Worst slack by path class from sign-off's slow-corner timing, with the release tree's target
RELEASE_TARGET = reset release to the clock gates' test enables=0.5
.PHONY: path-classes
path-classes:
	$(PYTHON) scripts/path_classes.py --least "$(RELEASE_TARGET)" \
		release=$(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/sta.tsv

include flow/views.mk

# Sign-off
bench: $(CHECK_DESIGN)
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

early: $(PLACED_ODB)
	signoff run -j $(NUM_CORES) -D variant=$(FLOW_VARIANT) signoff/melitaea-compact.toml \
		--early $(PLACED_ODB) --out build/signoff/early

# Rebuild every stage to GDS, then run the command and the project's own checks. Each
# check runs even when one before it fails, and make fails at the end on any miss. The
# command exits 0 on SIGNOFF OPEN, so its verdict is read from report.json as well.
signoff: $(CHECK_GDS) $(CHECK_DESIGN)
	@failed=""; \
	$(SIGNOFF) --record || failed="$$failed signoff"; \
	verdict=$$($(PYTHON) scripts/signoff_verdict.py $(SIGNOFF_OUT)/report.json) \
		|| failed="$$failed signoff-verdict($$verdict)"; \
	$(MAKE) --no-print-directory scan-sim LANES=$(LANES) || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory clock-report LANES=$(LANES) || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory reset-timing LANES=$(LANES) || failed="$$failed reset-timing"; \
	$(PYTHON) scripts/check_reset_x.py --design $(CHECK_DESIGN) || failed="$$failed check_reset_x"; \
	openroad -no_init -threads $(NUM_CORES) -exit -python scripts/check_floorplan.py \
		$(CHECK_ODB) flow/config.mk flow/pin_order.txt || failed="$$failed check_floorplan"; \
	$(MAKE) --no-print-directory views-check LANES=$(LANES) || failed="$$failed views-check"; \
	$(MAKE) --no-print-directory check-spares LANES=$(LANES) || failed="$$failed check-spares"; \
	$(MAKE) --no-print-directory test-mode-slew LANES=$(LANES) || failed="$$failed test-mode-slew"; \
	$(MAKE) --no-print-directory path-classes LANES=$(LANES) || failed="$$failed path-classes"; \
	$(MAKE) --no-print-directory mutant-checks || failed="$$failed mutant-checks"; \
	$(MAKE) --no-print-directory tap-late || failed="$$failed tap-late"; \
	$(MAKE) --no-print-directory due-mark || failed="$$failed due-mark"; \
	$(MAKE) --no-print-directory carrier-slots || failed="$$failed carrier-slots"; \
	$(MAKE) --no-print-directory selftest LANES=$(LANES) || failed="$$failed selftest"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

# Bound checks for the mutants that no port can show, on every testbench run
mutant-checks: $(CHECK_DESIGN)
	JOBS=$(NUM_CORES) DESIGN_JSON=$(CHECK_DESIGN) bash tests/mutant_checks.sh build/mutant_checks

# Late tap sets at the tap bank's ports, at two and four lanes
.PHONY: tap-late
tap-late:
	bash tests/tap_late.sh build/tap_late

# Due marks through the carrier processor's holding points
.PHONY: due-mark
due-mark:
	bash tests/carrier_bench.sh due_mark build/due_mark

# carrier_tready against the estimate path's 10 slots
.PHONY: carrier-slots
carrier-slots:
	bash tests/carrier_bench.sh carrier_slots build/carrier_slots

# Show that each of the project's own checks fails on a bad input made from the results
selftest:
	RESULTS=$(CHECK_RESULTS) SIGNOFF_DIR=$(SIGNOFF_OUT) NUM_CORES=$(NUM_CORES) PYTHON=$(PYTHON) \
		FLOW_HOME=$(FLOW_HOME) bash scripts/selftest.sh

# What CI runs: the function checks beside the flow through placement
function: $(CHECK_DESIGN)
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

ci-layout: place early check-floorplan

ci:
	$(MAKE) --no-print-directory -j2 function ci-layout tap-late due-mark carrier-slots mutant-checks

FORCE:
