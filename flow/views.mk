# Hand-off views

VIEWS_DIR ?= $(CHECK_RESULTS)/views
VIEW_CORNERS = slow_1p08V_125C fast_1p32V_m40C
VIEW_MODES = func shift
VIEW_LIBS_slow_1p08V_125C = $(CLOCK_LIBS_slow)
VIEW_LIBS_fast_1p32V_m40C = $(CLOCK_LIBS_fast)

# The kit's OpenRCX rules hold one nominal corner. The slow corner takes its
# capacitance 12% up (maximum RC) and the fast corner 12% down (minimum RC), the
# corners at which sign-off times the block.
VIEW_CAPACITANCE_slow_1p08V_125C = 1.12
VIEW_CAPACITANCE_fast_1p32V_m40C = 0.88

VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(VIEWS_DIR)/melitaea_$(mode)_$(corner).lib))
VIEW_FILES = $(VIEWS_DIR)/melitaea.lef $(VIEWS_DIR)/melitaea.v $(VIEWS_DIR)/melitaea.pg.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/melitaea_$(corner).spef) $(VIEW_LIBERTY) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(mode).sdc) $(VIEWS_DIR)/melitaea.gds $(VIEWS_DIR)/pin_order.txt
COMMITTED_VIEWS = $(VIEWS_DIR)/melitaea.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/melitaea_func_$(corner).lib)

.PHONY: views views-commit views-check

views: $(VIEW_FILES)

# Abstract and netlists
$(VIEWS_DIR)/melitaea.lef: $(CHECK_ODB) flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	@echo "views: abstract and netlists"
	@start=$$(date +%s); \
	VIEWS_DB=$(CHECK_ODB) VIEWS_OUT=$(VIEWS_DIR) VIEWS_CORNER= \
		openroad -no_init -no_splash -threads 1 -exit flow/views.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
		|| { tail -n 20 $(VIEWS_DIR)/abstract.log; exit 1; }; \
	echo "views: abstract and netlists done in $$(($$(date +%s) - start)) s"
$(VIEWS_DIR)/melitaea.v $(VIEWS_DIR)/melitaea.pg.v: $(VIEWS_DIR)/melitaea.lef ;

# Parasitics at each corner
$(VIEWS_DIR)/melitaea_%.spef: $(CHECK_ODB)
	@mkdir -p $(VIEWS_DIR)
	@echo "views: parasitics at $*, capacitance x $(VIEW_CAPACITANCE_$*)"
	@test -n "$(VIEW_CAPACITANCE_$*)" || { echo "views: no capacitance scale for $*"; exit 1; }
	@grep -q '^\*C_UNIT 1 PF' $(CHECK_RESULTS)/6_final.spef \
		|| { echo "views: $(CHECK_RESULTS)/6_final.spef has no C_UNIT of 1 PF"; exit 1; }
	awk -v scale=$(VIEW_CAPACITANCE_$*) '/^\*C_UNIT/ { $$2 = $$2 * scale } { print }' $(CHECK_RESULTS)/6_final.spef > $@

# Timing models, one session for each mode and corner
# With several corners loaded in one session, every model gets the slow corner's clock to
# output, which would hide hold misses at the top.
define view_liberty
$(VIEWS_DIR)/melitaea_$(1)_$(2).lib: $(CHECK_ODB) $(VIEWS_DIR)/melitaea_$(2).spef constraints/$(1).sdc flow/views.tcl
	@echo "views: $(1) timing model at $(2)"
	@start=$$$$(date +%s); \
	VIEWS_DB=$(CHECK_ODB) VIEWS_OUT=$(VIEWS_DIR) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
	VIEWS_SDC=constraints/$(1).sdc VIEWS_SPEF=$(VIEWS_DIR)/melitaea_$(2).spef VIEWS_LIBS="$(VIEW_LIBS_$(2))" \
		openroad -no_init -no_splash -threads 1 -exit flow/views.tcl > $(VIEWS_DIR)/melitaea_$(1)_$(2).log 2>&1 \
		|| { tail -n 20 $(VIEWS_DIR)/melitaea_$(1)_$(2).log; exit 1; }; \
	echo "views: $(1) timing model at $(2) done in $$$$(($$$$(date +%s) - start)) s"
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_liberty,$(mode),$(corner)))))

# Constraints, layout and pin order as sign-off and the floorplan read them
$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/melitaea.gds: $(CHECK_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/pin_order.txt: flow/pin_order.txt
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Copy the rebuilt abstract and functional models into views/
views-commit: $(COMMITTED_VIEWS)
	@mkdir -p views
	cp $^ views/

# Read the views back against the netlist, the routed design and sign-off's timing
views-check: views
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --db $(CHECK_ODB) --signoff $(SIGNOFF_OUT) \
		--pin-order flow/pin_order.txt --kit-lib $(KIT_LIB) \
		--tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --jobs $(NUM_CORES) --work $(VIEWS_DIR)/check

# Sign-off compares the committed abstract and models with the rebuilt ones
signoff: views
