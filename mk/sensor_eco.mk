# -----------------------------------------------------------------------------
# sensor_eco.mk
# Metal-only ECO of the sensor supplies on the base layout
# -----------------------------------------------------------------------------

# make eco-layout builds the base layout to GDS, then runs the ECO stage on
# its final database and the flow's own finish and GDS stages after it, in
# build/sweetgale_eco1. The ECO stage writes its database under the name
# that the finish stage reads (5_5_fix.odb).

ECO_LAYOUT := sweetgale_eco1
ECO_BUILD  := $(BUILD)/$(ECO_LAYOUT)
ECO_START  := $(BUILD)/sweetgale/6_final.odb

.PHONY: eco-layout signoff-sweetgale_eco1

eco-layout:
	@$(MAKE) --no-print-directory gds LEVEL=sweetgale
	@$(MAKE) --no-print-directory gds $(ECO_BUILD)/6_final_power.v \
	  LEVEL=sweetgale LEVEL_BUILD=$(ECO_BUILD) LEVEL_START=$(ECO_START)

signoff-sweetgale_eco1: eco-layout
	signoff run signoff/$(ECO_LAYOUT).toml -j $(THREADS) --out $(BUILD)/signoff/$(ECO_LAYOUT)

# ---- ECO stage --------------------------------------------------------------

ifneq ($(LEVEL_START),)
$(STAMPS)/sensor_eco.hash: FORCE
	@mkdir -p $(LOGS)
	@$(STAMP) sensor_eco --start $(LEVEL_START)

$(LEVEL_BUILD)/5_5_fix.odb: $(STAMPS)/sensor_eco.hash
	ECO_START=$(LEVEL_START) $(OPENROAD_RUN) -log $(LOGS)/5_5_sensor_eco.log flow/sensor_eco.tcl
	$(LOG_CHECK) $(LOGS)/5_5_sensor_eco.log

# netlist with supply pins, beside the finish stage's netlist without them
$(LEVEL_BUILD)/6_final_power.v: $(LEVEL_BUILD)/6_final.odb
	HANDOFF_NETLIST=$@ $(OPENROAD_RUN) -log $(LOGS)/6_final_power.log flow/handoff.tcl
	$(LOG_CHECK) $(LOGS)/6_final_power.log
endif

# ---- ECO on the placed chip -------------------------------------------------

# CI has no routed chip, so it runs the ECO stage on the placed one, whose
# straps and joins the sensor check can judge without routes.
ECO_PLACED := $(BUILD)/ci/eco_placed

.PHONY: eco-placed

eco-placed:
	@mkdir -p $(ECO_PLACED)
	LEVEL=sweetgale FLOW_DIR=$(ECO_PLACED) ECO_START=$(BUILD)/sweetgale/4_place.odb ECO_UNROUTED=1 \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(ECO_PLACED)/sensor_eco.log flow/sensor_eco.tcl > /dev/null
	$(PYTHON) scripts/flow_log_check.py $(ECO_PLACED)/sensor_eco.log
	@grep "^eco:" $(ECO_PLACED)/sensor_eco.log

# ---- Pad node resistance ----------------------------------------------------

# The bond pad to core-side port resistance inside sg13g2_IOPadAnalog, from
# the kit's layout of the cell, and its solver on a wrong expectation.
PAD_RESISTANCE_DIR := $(BUILD)/sensor

.PHONY: pad-resistance pad-resistance-bad

pad-resistance:
	@mkdir -p $(PAD_RESISTANCE_DIR)
	@set -o pipefail; $(PYTHON) scripts/pad_resistance.py --self-test | tee $(PAD_RESISTANCE_DIR)/pad_solver.txt
	@set -o pipefail; $(PYTHON) scripts/pad_resistance.py | tee $(PAD_RESISTANCE_DIR)/pad_resistance.txt

pad-resistance-bad:
	@mkdir -p $(PAD_RESISTANCE_DIR)
	$(PYTHON) scripts/pad_resistance.py --self-test > $(PAD_RESISTANCE_DIR)/pad_solver.txt
	! $(PYTHON) scripts/pad_resistance.py --self-test --corner-squares 0.70 > $(PAD_RESISTANCE_DIR)/pad_solver_bad.txt
	@grep -q "^self-test: FAIL" $(PAD_RESISTANCE_DIR)/pad_solver_bad.txt
	@echo "pad resistance solver failed the wrong corner, as it must"
