# -----------------------------------------------------------------------------
# ci.mk
# Checks run on every landing
# -----------------------------------------------------------------------------

CI_OUT  := $(BUILD)/ci
CI_JOBS ?= 6

.PHONY: ci ci-function ci-xcheck ci-docs ci-flow ci-copy ci-chip ci-chip-place

# The function checks and the flow steps share no files, so make -j runs
# them side by side; the flow steps build on each other and stay in order.
ci: ci-function ci-xcheck ci-docs ci-flow

ci-flow:
	$(MAKE) -j1 ci-copy
	$(MAKE) -j1 ci-chip
	$(MAKE) -j1 ci-chip-place

# ---- Function: bench, coverage and mutants on the RTL -----------------------

ci-function:
	signoff run signoff/sweetgale.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/function
	signoff run signoff/lzs_copy.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/function_lzs_copy
	$(MAKE) -j1 copytb-bad
	$(MAKE) -j1 bench-gating
	$(MAKE) -j1 bench-gating-bad
	$(MAKE) -j1 bench-gating-open-bad
	$(MAKE) -j1 bench-latency-bad

# ---- Four-state reset check, and its bad input ------------------------------

ci-xcheck:
	$(MAKE) -j1 xcheck
	$(MAKE) -j1 xcheck-bad

# ---- Pad list, sensor views, pad solver, view order and the extra deck ----
# ---- check, with bad inputs -------------------------------------------------

ci-docs:
	$(MAKE) -j1 drc-extra-bad
	$(MAKE) -j1 pads-check
	$(MAKE) -j1 pads-list-bad
	$(MAKE) -j1 sensor-views
	$(MAKE) -j1 sensor-views-bad
	$(MAKE) -j1 pad-resistance-bad
	$(MAKE) -j1 views-check-cases

# ---- Copy unit through placement --------------------------------------------

ci-copy:
	$(MAKE) place LEVEL=lzs_copy
	signoff run signoff/lzs_copy.toml --early $(BUILD)/lzs_copy/4_place.odb --out $(CI_OUT)/early_lzs_copy

# ---- Chip synthesis ---------------------------------------------------------

# The copy unit is a black box from its RTL ports here, so the chip's
# constraints are judged before the copy unit is routed.
ci-chip:
	$(MAKE) synth LEVEL=sweetgale
	signoff run signoff/sweetgale.toml --early $(BUILD)/sweetgale/1_synth.v --out $(CI_OUT)/early_sweetgale

# ---- Chip placement, floorplan and sensor supply targets --------------------

# The chip's floorplan needs the copy unit's views, which come from its
# routed database, so this step routes the copy unit first.
ci-chip-place:
	$(MAKE) place LEVEL=sweetgale
	signoff run signoff/sweetgale.toml --early $(BUILD)/sweetgale/4_place.odb --out $(CI_OUT)/early_sweetgale_place
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/sweetgale/4_place.odb
	$(MAKE) floorplan-bad
	$(MAKE) eco-placed
	$(MAKE) sensor-layout-bad SENSOR_ODB=$(BUILD)/ci/eco_placed/5_5_fix.odb SENSOR_DIR=$(CI_OUT)/sensor

# The floorplan check must fail each item that tests/cases/floorplan_bad.tcl
# breaks in a copy of the placed chip.
FLOORPLAN_BAD_ITEMS := sram_orient sensor_ring sensor_wires pad_sides signal_layers

.PHONY: floorplan-bad
floorplan-bad:
	PLACED_DB=$(BUILD)/sweetgale/4_place.odb BAD_DB=$(BUILD)/sweetgale/floorplan_bad.odb \
	  $(OPENROAD) -exit -no_init -no_splash tests/cases/floorplan_bad.tcl > $(BUILD)/sweetgale/logs/floorplan_bad.log 2>&1
	! $(PYTHON) scripts/check_floorplan.py $(BUILD)/sweetgale/floorplan_bad.odb > $(BUILD)/sweetgale/reports/floorplan_bad.txt 2>&1
	@for item in $(FLOORPLAN_BAD_ITEMS); do \
	  grep -q "^FAIL  $$item " $(BUILD)/sweetgale/reports/floorplan_bad.txt || { echo "floorplan check missed $$item"; exit 1; }; \
	done
	@echo "floorplan check failed each broken item, as it must"
