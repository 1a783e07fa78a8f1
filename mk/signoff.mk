# -----------------------------------------------------------------------------
# signoff.mk
# Both levels and the ECO layout to GDS, their sign-off and the own checks
# -----------------------------------------------------------------------------

SIGNOFF_DIR   := $(BUILD)/signoff
SIGNOFF_STEPS := $(SIGNOFF_DIR)/steps.txt

# Every step runs whatever failed before it, so that one run lists every
# miss; the target fails at the end if any step did. A sign-off run with
# every failing item on the pending list (SIGNOFF OPEN) counts as passed
# here, and its report says what is open.
signoff_sh = if $(2); then echo "PASS  $(1)" >> $(SIGNOFF_STEPS); else echo "FAIL  $(1)" >> $(SIGNOFF_STEPS); fi

define signoff_step
	@echo "==== $(1)"; $(call signoff_sh,$(1),$(2))
endef

# Once both chip layouts are built, the two chip sign-off runs read only
# finished files and run side by side, each with its log in
# $(SIGNOFF_DIR), at half of THREADS each. The own checks follow them.
# With the own checks as a third branch beside them, the chip's rtl check
# (about 23 minutes with the two runs side by side) ran past 33 minutes in
# both runs, and the sign-off tool then read the RTL a second way,
# optimised, in which registers merge, so that 385 registers had no
# partner and rtl failed on a netlist that passes it on a quieter machine.
# The sensor check compares the chip's slack on the sensor's arcs with the
# ECO layout's sign-off tables, so it runs after that sign-off too.
SIGNOFF_SIDE_JOBS = $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))
SIGNOFF_SIDE_LOGS = sweetgale sweetgale_eco1

.PHONY: signoff signoff-sweetgale signoff-own

signoff-sweetgale:
	@$(MAKE) --no-print-directory signoff-level LEVEL=sweetgale

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_STEPS) $(foreach log,$(SIGNOFF_SIDE_LOGS),$(SIGNOFF_DIR)/$(log).log)
	$(call signoff_step,lzs_copy,$(MAKE) --no-print-directory signoff-level LEVEL=lzs_copy)
	$(call signoff_step,sweetgale_layout,$(MAKE) --no-print-directory gds LEVEL=sweetgale)
	$(call signoff_step,sweetgale_eco1_layout,$(MAKE) --no-print-directory eco-layout)
	@echo "==== sweetgale and sweetgale_eco1 side by side, -j $(SIGNOFF_SIDE_JOBS) each"; \
	( $(call signoff_sh,sweetgale,signoff run signoff/sweetgale.toml -j $(SIGNOFF_SIDE_JOBS) --out $(SIGNOFF_DIR)/sweetgale) ) \
	  > $(SIGNOFF_DIR)/sweetgale.log 2>&1 & \
	( $(call signoff_sh,sweetgale_eco1,signoff run signoff/$(ECO_LAYOUT).toml -j $(SIGNOFF_SIDE_JOBS) --out $(SIGNOFF_DIR)/$(ECO_LAYOUT)) ) \
	  > $(SIGNOFF_DIR)/sweetgale_eco1.log 2>&1 & \
	wait; \
	for log in $(SIGNOFF_SIDE_LOGS); do echo "==== $$log ($(SIGNOFF_DIR)/$$log.log)"; cat $(SIGNOFF_DIR)/$$log.log; done
	@$(MAKE) --no-print-directory signoff-own
	$(call signoff_step,sensor,$(MAKE) --no-print-directory sensor-check)
	@echo "==== summary"
	@cat $(SIGNOFF_STEPS)
	@! grep -q "^FAIL" $(SIGNOFF_STEPS)

# the own checks on the chip layout that CHIP_LAYOUT names, but for the
# sensor check, which needs that layout's sign-off
signoff-own:
	$(call signoff_step,floorplan,$(PYTHON) scripts/check_floorplan.py $(CHIP_BUILD)/6_final.odb)
	$(call signoff_step,views,$(MAKE) --no-print-directory views-check)
	$(call signoff_step,scan_flush,$(MAKE) --no-print-directory scan-flush)
	$(call signoff_step,scan_flush_bad,$(MAKE) --no-print-directory scan-flush-bad)
	$(call signoff_step,xcheck,$(MAKE) --no-print-directory xcheck xcheck-bad)
	$(call signoff_step,flat_timing,$(MAKE) --no-print-directory own-flat)
	$(call signoff_step,flat_timing_bad,$(MAKE) --no-print-directory own-flat-bad)
	$(call signoff_step,utilization,$(MAKE) --no-print-directory own-utilization own-utilization-bad)
	$(call signoff_step,gate_workload,$(MAKE) --no-print-directory gate-workload)
	$(call signoff_step,idle_power,$(MAKE) --no-print-directory own-power)
	$(call signoff_step,idle_power_bad,$(MAKE) --no-print-directory own-power-bad)
	$(call signoff_step,clock_skew,$(MAKE) --no-print-directory own-skew own-skew-bad)
