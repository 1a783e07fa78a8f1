# -----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels, manifest and check
# -----------------------------------------------------------------------------

# make handoff RUN=name [HANDOFF_SOURCE=checkout] [CHIP_LAYOUT=folder]
#
# The hand-off is taken from the final files in build/, the chip's from
# the layout CHIP_LAYOUT, and never runs the flow. HANDOFF_SOURCE is the
# checkout that the build came from, which gives the constraints, the
# sensor views, the RTL for the port check and the commit in the manifest.

RUN              ?=
HANDOFF_SOURCE   ?= .
HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_BAD_DIR  := $(BUILD)/handoff_bad
HANDOFF_MANIFEST := doc/handoff_manifest.rst
HANDOFF_SUPPLIES := VDD VSS IOVDD IOVSS
HANDOFF_CORNERS  := slow typ fast
CHIP_FINAL       := $(CHIP_BUILD)
COPY_FINAL       := $(BUILD)/lzs_copy

# ---- Contents ---------------------------------------------------------------

# Each entry is the path in the hand-off folder and the file it is copied
# from. The SPEF by role is what the flow writes: slow at the highest
# capacitance, fast at the lowest.
HANDOFF_COPIES := \
  chip/sweetgale.gds=$(CHIP_FINAL)/6_final.gds \
  chip/sweetgale.v=$(CHIP_FINAL)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),chip/sweetgale_$(corner).spef=$(CHIP_FINAL)/6_final_$(corner).spef) \
  $(foreach mode,func shift,chip/sweetgale_$(mode).sdc=$(HANDOFF_SOURCE)/constraints/sweetgale_$(mode).sdc) \
  lzs_copy/lzs_copy.gds=$(COPY_FINAL)/6_final.gds \
  lzs_copy/lzs_copy.v=$(COPY_FINAL)/views/lzs_copy.v \
  lzs_copy/lzs_copy.lef=$(COPY_FINAL)/views/lzs_copy.lef \
  $(foreach corner,$(HANDOFF_CORNERS),lzs_copy/lzs_copy_$(corner).lib=$(COPY_FINAL)/views/lzs_copy_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),lzs_copy/lzs_copy_$(corner).spef=$(COPY_FINAL)/6_final_$(corner).spef) \
  $(foreach mode,func shift,lzs_copy/lzs_copy_$(mode).sdc=$(HANDOFF_SOURCE)/constraints/lzs_copy_$(mode).sdc) \
  lzs_sensor/lzs_sensor.lef=$(HANDOFF_SOURCE)/views/lzs_sensor.lef \
  $(foreach corner,$(HANDOFF_CORNERS),lzs_sensor/lzs_sensor_$(corner).lib=$(HANDOFF_SOURCE)/views/lzs_sensor_$(corner).lib) \
  lzs_sensor/lzs_sensor.v=$(HANDOFF_SOURCE)/views/lzs_sensor.v

HANDOFF_POWER_NETLIST := chip/sweetgale_power.v
HANDOFF_FILES := $(foreach entry,$(HANDOFF_COPIES),$(firstword $(subst =, ,$(entry)))) $(HANDOFF_POWER_NETLIST)

# An ECO build writes its own netlist with supply pins beside its final
# database, and the hand-off copies that one. Without it, handoff.tcl
# writes the netlist from the final database.
HANDOFF_LAYOUT_POWER = $(wildcard $(CHIP_FINAL)/6_final_power.v)
HANDOFF_POWER_FROM   = $(if $(HANDOFF_LAYOUT_POWER),layout,handoff)

HANDOFF_POWER_WRITE = LEVEL=sweetgale FLOW_DIR=$(CHIP_FINAL) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_POWER_NETLIST) \
  $(OPENROAD_RUN) -log $(HANDOFF_DIR)/logs/power_netlist.log flow/handoff.tcl > /dev/null \
  && $(LOG_CHECK) $(HANDOFF_DIR)/logs/power_netlist.log

# ---- Check ------------------------------------------------------------------

HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --dir $(1) \
  --rtl $(HANDOFF_SOURCE)/rtl/sweetgale.sv --top sweetgale \
  --netlist chip/sweetgale.v --power-netlist $(HANDOFF_POWER_NETLIST) \
  --supplies "$(HANDOFF_SUPPLIES)" $(HANDOFF_FILES)

.PHONY: handoff handoff-bad

# ---- Hand-off ---------------------------------------------------------------

# The manifest enters doc/ only once the check has passed.
handoff:
	@test -n "$(RUN)" || { echo "handoff: RUN must name the run that built $(BUILD)"; exit 1; }
	@missing=0; \
	for source in $(foreach entry,$(HANDOFF_COPIES),$(lastword $(subst =, ,$(entry)))) $(CHIP_FINAL)/6_final.odb; do \
	  test -s $$source || { echo "handoff: $$source is missing or empty"; missing=1; }; \
	done; \
	exit $$missing
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/chip $(HANDOFF_DIR)/lzs_copy $(HANDOFF_DIR)/lzs_sensor $(HANDOFF_DIR)/logs
	@for entry in $(HANDOFF_COPIES); do \
	  cp $${entry#*=} $(HANDOFF_DIR)/$${entry%%=*} || exit 1; \
	done
	$(if $(HANDOFF_LAYOUT_POWER),cp $(HANDOFF_LAYOUT_POWER) $(HANDOFF_DIR)/$(HANDOFF_POWER_NETLIST),$(HANDOFF_POWER_WRITE))
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run $(RUN) --source $(HANDOFF_SOURCE) \
	  --chip-layout $(CHIP_LAYOUT) --power-netlist-from $(HANDOFF_POWER_FROM) \
	  --out $(HANDOFF_DIR)/MANIFEST.rst $(HANDOFF_FILES)
	@set -o pipefail; $(call HANDOFF_CHECK,$(HANDOFF_DIR)) 2>&1 | tee $(HANDOFF_DIR)/logs/check.log
	cp $(HANDOFF_DIR)/MANIFEST.rst $(HANDOFF_MANIFEST)

# A copy of the hand-off with links to its files, in which the copy unit's
# shift SDC is taken out, its typical Liberty emptied, the chip netlist
# replaced by one with changed ports and a sensor pin renamed in the slow
# Liberty. The check must name each of the four.
handoff-bad:
	@test -s $(HANDOFF_DIR)/MANIFEST.rst || { echo "handoff-bad: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_BAD_DIR)
	@for name in $(HANDOFF_FILES); do \
	  mkdir -p $(HANDOFF_BAD_DIR)/$$(dirname $$name) && ln -s $(abspath $(HANDOFF_DIR))/$$name $(HANDOFF_BAD_DIR)/$$name || exit 1; \
	done
	rm $(HANDOFF_BAD_DIR)/lzs_copy/lzs_copy_shift.sdc $(HANDOFF_BAD_DIR)/lzs_copy/lzs_copy_typ.lib
	touch $(HANDOFF_BAD_DIR)/lzs_copy/lzs_copy_typ.lib
	cp -f --remove-destination tests/cases/handoff_bad_ports.v $(HANDOFF_BAD_DIR)/chip/sweetgale.v
	cp -f --remove-destination $(HANDOFF_DIR)/lzs_sensor/lzs_sensor_slow.lib $(HANDOFF_BAD_DIR)/lzs_sensor/
	patch -s $(HANDOFF_BAD_DIR)/lzs_sensor/lzs_sensor_slow.lib tests/cases/handoff_bad_sensor.patch
	! $(call HANDOFF_CHECK,$(HANDOFF_BAD_DIR)) > $(HANDOFF_BAD_DIR)/check.log 2>&1
	@grep '^FAIL' $(HANDOFF_BAD_DIR)/check.log
	@grep -q '^FAIL  view .*lzs_copy/lzs_copy_shift.sdc is missing' $(HANDOFF_BAD_DIR)/check.log
	@grep -q '^FAIL  view .*lzs_copy/lzs_copy_typ.lib is empty' $(HANDOFF_BAD_DIR)/check.log
	@grep -q '^FAIL  ports .*chip/sweetgale.v: missing irq; extra irq_n; hs_data is inout \[14:0\], not inout \[15:0\]' $(HANDOFF_BAD_DIR)/check.log
	@grep -q '^FAIL  pins .*lzs_sensor/lzs_sensor_slow.lib: missing done; extra ready' $(HANDOFF_BAD_DIR)/check.log
	@echo "hand-off check failed the missing, empty, port and pin cases, as it must"
