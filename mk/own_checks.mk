# -----------------------------------------------------------------------------
# own_checks.mk
# Chip targets that sign-off does not measure
# -----------------------------------------------------------------------------

# make own-checks runs the four checks on the final results; each has an
# own-NAME target and an own-NAME-bad target that must see it fail.

OWN_DIR      ?= $(BUILD)/own
OWN_THREADS  ?= 3
STA          ?= sta
OWN_STA       = $(STA) -no_splash -no_init -exit -threads $(OWN_THREADS)

# ---- Inputs -----------------------------------------------------------------

# % in a SPEF name stands for the corner.
OWN_LEVEL    ?= sweetgale
OWN_NETLIST  ?= $(CHIP_BUILD)/6_final.v
OWN_SPEF     ?= $(CHIP_BUILD)/6_final_%.spef
OWN_BLOCKS   ?= lzs_copy $(BUILD)/lzs_copy/6_final.v $(BUILD)/lzs_copy/6_final_%.spef
OWN_ODB      ?= $(CHIP_BUILD)/6_final.odb
OWN_BLOCK_DB ?= lzs_copy=$(BUILD)/lzs_copy/6_final.odb
OWN_MODES    ?= func shift
OWN_CORNERS  ?= slow fast

# windows of the chip testbench's workload run on the final netlists
OWN_LOAD_VCD ?= $(BUILD)/gatesim/load.vcd
OWN_IDLE_VCD ?= $(BUILD)/gatesim/idle.vcd
OWN_SCOPE    ?= TOP/sweetgale_tb/dut

# ---- Limits and clocks ------------------------------------------------------

IDLE_LIMIT_PCT   := 15
ACTIVITY_PCT     := 95
SKEW_CLOCKS      := clk_core clk_bus ig_clk spi_sck clk_sens
SKEW_FAMILIES    := clk_core=clk_core,clk_bus,clk_sens ig_clk=ig_clk spi_sck=spi_sck
SKEW_MACRO_PINS  := A_CLK B_CLK

# ---- Sessions ---------------------------------------------------------------

# One sta session: $(1) script, $(2) mode, $(3) corner, $(4) log name,
# $(5) extra Tcl, $(6) block list
define own_session
FLAT_LEVEL=$(OWN_LEVEL) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_NETLIST=$(OWN_NETLIST) \
FLAT_SPEF="$(OWN_SPEF)" FLAT_BLOCKS="$(6)" FLAT_EXTRA="$(5)" FLAT_REPORTS=$(OWN_DIR)/$(4) \
  $(OWN_STA) scripts/$(1) > $(OWN_DIR)/$(4).log 2>&1
endef

# PASS and FAIL lines of a log, and its figures
OWN_LINES = grep -E '^(PASS|FAIL|      )' $(OWN_DIR)/$(1).log

.PHONY: own-checks own-flat own-flat-bad own-utilization own-utilization-bad
.PHONY: own-power own-power-bad own-skew own-skew-bad

own-checks: own-flat own-utilization own-power own-skew

# ---- Flat timing ------------------------------------------------------------

# Each mode and corner in a session of its own, since with several corners
# loaded a generated clock's latency mixes them.
own-flat:
	@mkdir -p $(OWN_DIR)/flat
	@failed=0; \
	for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	  $(call own_session,flat_timing.tcl,$$mode,$$corner,flat/$${mode}_$$corner,,$(OWN_BLOCKS)) || failed=1; \
	  $(call OWN_LINES,flat/$${mode}_$$corner); \
	done; done; \
	exit $$failed

# A net inside the first copy unit made 9 ns slow and a clock pin there
# 2 ns late must fail setup and hold; without the copy units' SPEF, or
# without the top's, the parasitics must fail.
own-flat-bad:
	@mkdir -p $(OWN_DIR)/flat_bad
	@! $(call own_session,flat_timing.tcl,func,slow,flat_bad/delay,tests/cases/own_flat_bad.tcl,$(OWN_BLOCKS))
	@$(call OWN_LINES,flat_bad/delay)
	@log=$(OWN_DIR)/flat_bad/delay.log; \
	  grep '^FAIL  setup in block ' $$log | grep -qF " at $$(sed -n 's/^bad setup endpoint: //p' $$log) " && \
	  grep '^FAIL  hold in block ' $$log | grep -qF " at $$(sed -n 's/^bad hold register: //p' $$log)/"
	@! $(call own_session,flat_timing.tcl,func,slow,flat_bad/no_block_spef,,$(foreach word,$(OWN_BLOCKS),$(if $(findstring .spef,$(word)),{},$(word))))
	@$(call OWN_LINES,flat_bad/no_block_spef)
	@grep -q '^FAIL  parasitics .* 0 of [1-9]' $(OWN_DIR)/flat_bad/no_block_spef.log
	@! FLAT_LEVEL=$(OWN_LEVEL) FLAT_MODE=func FLAT_CORNER=slow FLAT_NETLIST=$(OWN_NETLIST) FLAT_SPEF= \
	  FLAT_BLOCKS="$(OWN_BLOCKS)" FLAT_EXTRA= FLAT_REPORTS=$(OWN_DIR)/flat_bad/no_top_spef \
	  $(OWN_STA) scripts/flat_timing.tcl > $(OWN_DIR)/flat_bad/no_top_spef.log 2>&1
	@$(call OWN_LINES,flat_bad/no_top_spef)
	@grep -q '^FAIL  parasitics  *no SPEF for the top, .* [1-9][0-9]* loaded drivers unannotated' $(OWN_DIR)/flat_bad/no_top_spef.log
	@echo "flat timing failed the slow inner paths and the missing parasitics, as it must"

# ---- Utilization ------------------------------------------------------------

own-utilization:
	@mkdir -p $(OWN_DIR)
	@set -o pipefail; $(PYTHON) scripts/check_utilization.py $(OWN_ODB) --level $(OWN_LEVEL) \
	  $(addprefix --block ,$(OWN_BLOCK_DB)) 2>&1 | tee $(OWN_DIR)/utilization.log

# Four SRAMs taken out of a copy of the chip must miss the band.
own-utilization-bad:
	@mkdir -p $(OWN_DIR)
	GOOD_DB=$(OWN_ODB) BAD_DB=$(OWN_DIR)/utilization_bad.odb \
	  $(OPENROAD) -exit -no_init -no_splash tests/cases/own_utilization_bad.tcl > $(OWN_DIR)/utilization_bad_db.log 2>&1
	! $(PYTHON) scripts/check_utilization.py $(OWN_DIR)/utilization_bad.odb --level $(OWN_LEVEL) \
	  $(addprefix --block ,$(OWN_BLOCK_DB)) > $(OWN_DIR)/utilization_bad.log 2>&1
	@cat $(OWN_DIR)/utilization_bad.log
	@grep -q '^FAIL  utilization ' $(OWN_DIR)/utilization_bad.log
	@echo "utilization check failed the chip without four SRAMs, as it must"

# ---- Idle power -------------------------------------------------------------

OWN_POWER = POWER_LIMIT_PCT=$(IDLE_LIMIT_PCT) POWER_ANNOTATED_PCT=$(ACTIVITY_PCT) POWER_SCOPE=$(OWN_SCOPE)

own-power:
	@mkdir -p $(OWN_DIR)/power
	@$(OWN_POWER) POWER_LOAD_VCD=$(OWN_LOAD_VCD) POWER_IDLE_VCD=$(OWN_IDLE_VCD) \
	  $(call own_session,idle_power.tcl,func,typ,power/typ,,$(OWN_BLOCKS)); \
	  status=$$?; $(call OWN_LINES,power/typ); exit $$status

# The two windows swapped: full load taken as idle must come out above
# 100% of the idle window taken as full load. A real value written halfway
# through the idle window, with the identifier #4! that read_vcd takes for
# a time stamp, must stop the session on the duty range. The sensor clock
# cut off at its source must fail the breakdown by part.
own-power-bad:
	@mkdir -p $(OWN_DIR)/power_bad
	@! $(OWN_POWER) POWER_LOAD_VCD=$(OWN_IDLE_VCD) POWER_IDLE_VCD=$(OWN_LOAD_VCD) \
	  $(call own_session,idle_power.tcl,func,typ,power_bad/typ,,$(OWN_BLOCKS))
	@$(call OWN_LINES,power_bad/typ)
	@grep -Eq '^FAIL  idle_power .* is [0-9]{3,}\.[0-9]% of full load' $(OWN_DIR)/power_bad/typ.log
	@grep -q '^PASS  activity idle ' $(OWN_DIR)/power_bad/typ.log
	@awk 'NR == FNR { if (/^#/) last = substr($$0, 2); next } \
	  /^#/ && !done && substr($$0, 2) + 0 >= last / 2 { print; print "r1.0 #4!"; done = 1; next } 1' \
	  $(OWN_IDLE_VCD) $(OWN_IDLE_VCD) > $(OWN_DIR)/power_bad/real_value.vcd
	@grep -q '^r1.0 #4!$$' $(OWN_DIR)/power_bad/real_value.vcd
	@! $(OWN_POWER) POWER_LOAD_VCD=$(OWN_DIR)/power_bad/real_value.vcd POWER_IDLE_VCD=$(OWN_IDLE_VCD) \
	  $(call own_session,idle_power.tcl,func,typ,power_bad/real_value,,$(OWN_BLOCKS))
	@$(call OWN_LINES,power_bad/real_value)
	@grep -q '^FAIL  activity load .* with a duty outside 0 to 1 ' $(OWN_DIR)/power_bad/real_value.log
	@! $(OWN_POWER) POWER_LOAD_VCD=$(OWN_LOAD_VCD) POWER_IDLE_VCD=$(OWN_IDLE_VCD) \
	  $(call own_session,idle_power.tcl,func,typ,power_bad/no_sensor_clock,tests/cases/own_power_bad.tcl,$(OWN_BLOCKS))
	@$(call OWN_LINES,power_bad/no_sensor_clock)
	@grep -q '^FAIL  breakdown .* none traced from clk_sens' $(OWN_DIR)/power_bad/no_sensor_clock.log
	@echo "idle power check failed the swapped windows, the misread time stamp and the cut sensor clock, as it must"

# ---- Clock skew -------------------------------------------------------------

OWN_SKEW = SKEW_CLOCKS="$(SKEW_CLOCKS)" SKEW_FAMILIES="$(SKEW_FAMILIES)" SKEW_MACRO_PINS="$(SKEW_MACRO_PINS)"

own-skew:
	@mkdir -p $(OWN_DIR)/skew
	@failed=0; \
	for corner in $(OWN_CORNERS); do \
	  $(OWN_SKEW) $(call own_session,clock_skew.tcl,func,$$corner,skew/$$corner,,$(OWN_BLOCKS)) || failed=1; \
	  grep -E '^(PASS|FAIL|      |clk|ig_|spi|clock )' $(OWN_DIR)/skew/$$corner.log; \
	done; \
	exit $$failed

# One SRAM clock pin made 20 ns late and another left open must
# fail the window and the unclocked count.
own-skew-bad:
	@mkdir -p $(OWN_DIR)/skew_bad
	@! $(OWN_SKEW) $(call own_session,clock_skew.tcl,func,slow,skew_bad/slow,tests/cases/own_skew_bad.tcl,$(OWN_BLOCKS))
	@grep -E '^(PASS|FAIL)' $(OWN_DIR)/skew_bad/slow.log
	@grep -q '^FAIL  unclocked ' $(OWN_DIR)/skew_bad/slow.log
	@grep -q '^FAIL  window clk_core .* sram ' $(OWN_DIR)/skew_bad/slow.log
	@echo "clock skew check failed the misconnected SRAM clock pins, as it must"
