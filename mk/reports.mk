# -----------------------------------------------------------------------------
# reports.mk
# Timing and power reports of a signed-off run
# -----------------------------------------------------------------------------

# make reports RUN=name REPORTS_COMMIT=commit [REPORTS_FROM=build folder] [CHIP_LAYOUT=folder]
#
# The reports are taken from the sign-off and own-check outputs of the build
# folder that the run left, for the chip those of layout CHIP_LAYOUT, and
# never run the flow. The clock sessions run in a copy of the run's commit,
# so that they read its own SDC and scripts.

REPORTS_FROM     ?= $(BUILD)
REPORTS_COMMIT   ?= HEAD
REPORTS_DIR      := $(BUILD)/handoff/reports
REPORTS_BAD_DIR  := $(BUILD)/handoff/reports_bad
REPORTS_SOURCE   := $(REPORTS_DIR)/source
REPORTS_CORNERS  := slow typ fast
REPORTS_DOCS     := --timing-doc doc/timing_report.rst --power-doc doc/power_report.rst

# Enable pins of the gates at the clock root, before and after the gating
# unit took them over
REPORTS_GATES    := ^u_core\.(u_gate_[a-z]+|g_copy_gate\[[0-9]\]\.u_gate|u_clkrst\.u_gate_bus|u_root\.u_gate_[a-z]+[^.]*)\.u_cell/GATE$$

# The sensor's supplies are the nets AVDD and AVSS in the base layout and
# the bond-pad nets in the ECO layout.
REPORTS_RAILS    ?= VDD VSS $(if $(filter sweetgale,$(CHIP_LAYOUT)),AVDD AVSS,sens_avdd sens_avss)

REPORTS_FROM_ABS  = $(abspath $(REPORTS_FROM))

# The sign-off and own-check folders of the run, $(2) the chip's sign-off
# folder, and the copy of them that a bad case may edit
REPORTS_INPUTS = --signoff $(1)/signoff/$(2) --block-signoff $(1)/signoff/lzs_copy \
  --own $(1)/own --skew $(REPORTS_DIR)/skew

REPORTS = $(PYTHON) scripts/handoff_reports.py --run $(RUN) --commit $$(cat $(REPORTS_DIR)/commit.txt) \
  --gates '$(REPORTS_GATES)' --rails $(REPORTS_RAILS)

.PHONY: reports reports-skew reports-bad reports-idle-bad

# ---- Clock sessions ---------------------------------------------------------

reports-skew:
	@test -n "$(RUN)" || { echo "reports: RUN must name the run that built $(REPORTS_FROM)"; exit 1; }
	rm -rf $(REPORTS_SOURCE) $(REPORTS_DIR)/skew $(REPORTS_DIR)/commit.txt
	mkdir -p $(REPORTS_SOURCE) $(REPORTS_DIR)/skew
	git archive $(REPORTS_COMMIT) | tar -x -C $(REPORTS_SOURCE)
	git rev-parse --short $(REPORTS_COMMIT) > $(REPORTS_DIR)/commit.txt
	@failed=0; \
	for corner in $(REPORTS_CORNERS); do \
	  ( cd $(REPORTS_SOURCE) && \
	    $(OWN_SKEW) FLAT_LEVEL=sweetgale FLAT_MODE=func FLAT_CORNER=$$corner \
	    FLAT_NETLIST=$(REPORTS_FROM_ABS)/$(CHIP_LAYOUT)/6_final.v FLAT_SPEF=$(REPORTS_FROM_ABS)/$(CHIP_LAYOUT)/6_final_%.spef \
	    FLAT_BLOCKS="lzs_copy $(REPORTS_FROM_ABS)/lzs_copy/6_final.v $(REPORTS_FROM_ABS)/lzs_copy/6_final_%.spef" \
	    FLAT_EXTRA= FLAT_REPORTS=$(abspath $(REPORTS_DIR))/skew/$$corner \
	    $(STA) -no_splash -no_init -exit -threads $(THREADS) scripts/clock_skew.tcl \
	  ) > $(REPORTS_DIR)/skew/$$corner.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|clock skew)' $(REPORTS_DIR)/skew/$$corner.log; \
	done; \
	exit $$failed

# ---- Reports ----------------------------------------------------------------

# A failed skew window is a figure of the report, not a reason to stop it;
# a session that did not finish leaves no closing line, and the script fails.
reports:
	-@$(MAKE) --no-print-directory reports-skew
	$(REPORTS) $(call REPORTS_INPUTS,$(REPORTS_FROM),$(CHIP_LAYOUT)) --out $(REPORTS_DIR) $(REPORTS_DOCS)

# ---- Bad case ---------------------------------------------------------------

# A linked copy of the run's folders, from which the files in
# tests/cases/reports_bad_missing.txt are taken out and whose idle log is
# edited by tests/cases/reports_bad_power.sed. The script must name each.
# The chip's sign-off folder is linked in as signoff/sweetgale, the name
# that the list uses, whichever layout the run signed off.
reports-bad: reports-idle-bad
	@test -s $(REPORTS_DIR)/commit.txt || { echo "reports-bad: run make reports first"; exit 1; }
	rm -rf $(REPORTS_BAD_DIR)
	mkdir -p $(REPORTS_BAD_DIR)/signoff
	cp -rs $(REPORTS_FROM_ABS)/signoff/$(CHIP_LAYOUT) $(REPORTS_BAD_DIR)/signoff/sweetgale
	cp -rs $(REPORTS_FROM_ABS)/signoff/lzs_copy $(REPORTS_BAD_DIR)/signoff/
	cp -rs $(REPORTS_FROM_ABS)/own $(REPORTS_BAD_DIR)/
	@grep -v '^#' tests/cases/reports_bad_missing.txt | while read -r name; do \
	  rm $(REPORTS_BAD_DIR)/$$name || exit 1; \
	done
	rm $(REPORTS_BAD_DIR)/own/power/typ.log
	sed -f tests/cases/reports_bad_power.sed $(REPORTS_FROM_ABS)/own/power/typ.log > $(REPORTS_BAD_DIR)/own/power/typ.log
	! $(REPORTS) $(call REPORTS_INPUTS,$(REPORTS_BAD_DIR),sweetgale) --out $(REPORTS_BAD_DIR)/out > $(REPORTS_BAD_DIR)/reports.log 2>&1
	@cat $(REPORTS_BAD_DIR)/reports.log
	@test ! -e $(REPORTS_BAD_DIR)/out
	@grep -v '^#' tests/cases/reports_bad_missing.txt | while read -r name; do \
	  grep -q "^FAIL  reports .*$$name is missing" $(REPORTS_BAD_DIR)/reports.log || { echo "reports-bad: $$name not named"; exit 1; }; \
	done
	@grep -q '^FAIL  reports  idle power: .* no cell power line for the idle window' $(REPORTS_BAD_DIR)/reports.log
	@echo "reports failed the missing reports and the cut idle log, as they must"

# The idle check's log alone, without a run: the hand-written excerpt in
# tests/cases/reports_idle.txt must be read, and the same excerpt without
# its table by part must fail.
REPORTS_IDLE_BAD_DIR := $(BUILD)/handoff/reports_idle_bad

reports-idle-bad:
	@mkdir -p $(REPORTS_IDLE_BAD_DIR)
	$(PYTHON) scripts/handoff_reports.py --idle-log tests/cases/reports_idle.txt
	sed -f tests/cases/reports_bad_parts.sed tests/cases/reports_idle.txt > $(REPORTS_IDLE_BAD_DIR)/no_parts.txt
	! $(PYTHON) scripts/handoff_reports.py --idle-log $(REPORTS_IDLE_BAD_DIR)/no_parts.txt > $(REPORTS_IDLE_BAD_DIR)/no_parts.log 2>&1
	@cat $(REPORTS_IDLE_BAD_DIR)/no_parts.log
	@grep -q '^FAIL  reports  idle power: .* has no table of power by part' $(REPORTS_IDLE_BAD_DIR)/no_parts.log
	@echo "reports failed the idle log without its table by part, as they must"
