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
#
# The steps run one after the other. With the two chip sign-off runs side
# by side, each with the kit's extra DRC decks of a run without --release,
# the chip's rtl check ran past 33 minutes (16 minutes in this sequence at
# -j 12, 22 minutes side by side at the release bars), and the sign-off
# tool then read the RTL a second way, optimised, in which registers
# merge: rtl failed with 385 registers without a partner on netlists that
# pass it in 22 minutes. The sensor check compares the chip's slack on the sensor's arcs
# with the ECO layout's sign-off tables, so it follows that sign-off.
define signoff_step
	@echo "==== $(1)"; \
	if $(2); then echo "PASS  $(1)" >> $(SIGNOFF_STEPS); else echo "FAIL  $(1)" >> $(SIGNOFF_STEPS); fi
endef

.PHONY: signoff signoff-sweetgale signoff-own

signoff-sweetgale:
	@$(MAKE) --no-print-directory signoff-level LEVEL=sweetgale

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_STEPS)
	$(call signoff_step,lzs_copy,$(MAKE) --no-print-directory signoff-level LEVEL=lzs_copy)
	$(call signoff_step,sweetgale,$(MAKE) --no-print-directory signoff-level LEVEL=sweetgale)
	$(call signoff_step,sweetgale_eco1,$(MAKE) --no-print-directory signoff-sweetgale_eco1)
	$(call signoff_step,floorplan,$(PYTHON) scripts/check_floorplan.py $(CHIP_BUILD)/6_final.odb)
	$(call signoff_step,sensor,$(MAKE) --no-print-directory sensor-check)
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
	$(call signoff_step,antenna_strict,$(MAKE) --no-print-directory antenna-strict antenna-strict-bad)
	$(call signoff_step,drc_extra,$(MAKE) --no-print-directory drc-extra drc-extra-bad)
	@echo "==== summary"
	@cat $(SIGNOFF_STEPS)
	@! grep -q "^FAIL" $(SIGNOFF_STEPS)
