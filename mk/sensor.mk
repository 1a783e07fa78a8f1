# -----------------------------------------------------------------------------
# sensor.mk
# Sensor integration checks on the final chip
# -----------------------------------------------------------------------------

# make sensor-check runs the layout, views and timing checks; sensor-bad
# must see each of them fail. SENSOR_RUN names the build folder of the run
# to be checked, so a finished run can be checked from another checkout.
# The chip layout under check is the one that CHIP_LAYOUT names in it, the
# release's ECO layout unless CHIP_LAYOUT=sweetgale.

SENSOR_RUN      ?= $(BUILD)
SENSOR_CHIP     ?= $(SENSOR_RUN)/$(CHIP_LAYOUT)
SENSOR_DIR      ?= $(BUILD)/sensor
SENSOR_THREADS  ?= 2
SENSOR_INSTANCE := u_core.u_sensor
SENSOR_MODES    := func shift
SENSOR_CORNERS  := slow typ fast
SENSOR_VIEWS    := $(foreach corner,$(SENSOR_CORNERS),views/lzs_sensor_$(corner).lib)

# ---- Inputs -----------------------------------------------------------------

SENSOR_ODB      ?= $(SENSOR_CHIP)/6_final.odb
SENSOR_NETLIST  ?= $(SENSOR_CHIP)/6_final.v
SENSOR_SPEF     ?= $(SENSOR_CHIP)/6_final_%.spef
SENSOR_BLOCKS   ?= lzs_copy $(SENSOR_RUN)/lzs_copy/6_final.v $(SENSOR_RUN)/lzs_copy/6_final_%.spef
SENSOR_SIGNOFF  ?= $(SENSOR_RUN)/signoff/$(CHIP_LAYOUT)/timing

# release 1.1's layout, whose supplies still come from padres
SENSOR_BASE_ODB ?= $(SENSOR_RUN)/sweetgale/6_final.odb

# One sta session: $(1) mode, $(2) corner, $(3) report folder, $(4) extra Tcl
define sensor_session
FLAT_LEVEL=sweetgale FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_NETLIST=$(SENSOR_NETLIST) \
FLAT_SPEF="$(SENSOR_SPEF)" FLAT_BLOCKS="$(SENSOR_BLOCKS)" FLAT_EXTRA="$(4)" FLAT_REPORTS=$(3) \
SENSOR_INSTANCE=$(SENSOR_INSTANCE) \
  $(STA) -no_splash -no_init -exit -threads $(SENSOR_THREADS) scripts/sensor_timing.tcl > $(3)/$(1)_$(2).log 2>&1
endef

# Each item of $(2) must read $(1) in the report $(3), which holds $(4)
define sensor_expect
	@for item in $(2); do \
	  grep -q "^$(1)  $$item " $(3) || { echo "sensor check: $$item not $(1) on $(4)"; exit 1; }; \
	done
endef

.PHONY: sensor-check sensor-bad sensor-layout sensor-layout-bad sensor-base-bad sensor-views sensor-views-bad
.PHONY: sensor-timing sensor-timing-bad

sensor-check: sensor-layout sensor-views sensor-timing

sensor-bad: sensor-layout-bad sensor-base-bad sensor-views-bad sensor-timing-bad

# ---- Layout and abstract ----------------------------------------------------

# The resistor grid solves shapes of known resistance before the layout.
sensor-layout:
	@mkdir -p $(SENSOR_DIR)
	@set -o pipefail; $(PYTHON) scripts/check_sensor.py --self-test 2>&1 | grep -v ORD-0039 | tee $(SENSOR_DIR)/solver.txt
	@set -o pipefail; $(PYTHON) scripts/check_sensor.py $(SENSOR_ODB) 2>&1 | grep -v ORD-0039 | tee $(SENSOR_DIR)/layout.txt

# The moved sensor must fail its place and orientation, the broken chip its
# ring, pads and joins while the place still passes, and the shrunk abstract
# its size, pins and the master it was built with. The avdd strap narrowed
# to 1 um in the corridor must fail its resistance and width and keep its
# port, and the straps wired to padres must fail their port. A missing
# resistance table would fail the narrowed strap's items as well, so its
# report must also show a figure measured from the port.
SENSOR_MOVED_ITEMS  := sensor sensor_orient
SENSOR_BROKEN_ITEMS := sensor_ring sensor_pads avdd_port avdd_resistance aout_joined
SENSOR_BROKEN_GOOD  := sensor sensor_orient avss_port
SENSOR_LEF_ITEMS    := lef_size lef_pins master
SENSOR_NARROW_ITEMS := avdd_resistance avdd_width
SENSOR_NARROW_GOOD  := avdd_port sensor_corridors
SENSOR_PADRES_ITEMS := avdd_port avss_port

sensor-layout-bad:
	@mkdir -p $(SENSOR_DIR)/bad
	@rm -f $(SENSOR_DIR)/bad/*.odb $(SENSOR_DIR)/bad/*.lef
	FINAL_DB=$(SENSOR_ODB) MOVED_DB=$(SENSOR_DIR)/bad/moved.odb BROKEN_DB=$(SENSOR_DIR)/bad/broken.odb \
	  $(OPENROAD) -exit -no_init -no_splash tests/cases/sensor_bad.tcl > $(SENSOR_DIR)/bad/layout_db.log 2>&1
	for case in narrow padres; do \
	  FINAL_DB=$(SENSOR_ODB) SUPPLY_CASE=$$case SUPPLY_DB=$(SENSOR_DIR)/bad/$$case.odb \
	    $(OPENROAD) -exit -no_init -no_splash tests/cases/sensor_bad_supply.tcl > $(SENSOR_DIR)/bad/$${case}_db.log 2>&1 || exit 1; \
	done
	sed -f tests/cases/sensor_bad_lef.sed views/lzs_sensor.lef > $(SENSOR_DIR)/bad/lzs_sensor.lef
	! $(PYTHON) scripts/check_sensor.py $(SENSOR_DIR)/bad/moved.odb > $(SENSOR_DIR)/bad/moved.txt 2>&1
	! $(PYTHON) scripts/check_sensor.py $(SENSOR_DIR)/bad/broken.odb > $(SENSOR_DIR)/bad/broken.txt 2>&1
	! $(PYTHON) scripts/check_sensor.py $(SENSOR_ODB) --lef $(SENSOR_DIR)/bad/lzs_sensor.lef > $(SENSOR_DIR)/bad/lef.txt 2>&1
	! $(PYTHON) scripts/check_sensor.py $(SENSOR_DIR)/bad/narrow.odb > $(SENSOR_DIR)/bad/narrow.txt 2>&1
	! $(PYTHON) scripts/check_sensor.py $(SENSOR_DIR)/bad/padres.odb > $(SENSOR_DIR)/bad/padres.txt 2>&1
	@grep -h '^FAIL' $(SENSOR_DIR)/bad/{moved,broken,lef,narrow,padres}.txt
	$(call sensor_expect,FAIL,$(SENSOR_MOVED_ITEMS),$(SENSOR_DIR)/bad/moved.txt,the moved sensor)
	$(call sensor_expect,FAIL,$(SENSOR_BROKEN_ITEMS),$(SENSOR_DIR)/bad/broken.txt,the broken chip)
	$(call sensor_expect,PASS,$(SENSOR_BROKEN_GOOD),$(SENSOR_DIR)/bad/broken.txt,the broken chip)
	$(call sensor_expect,FAIL,$(SENSOR_LEF_ITEMS),$(SENSOR_DIR)/bad/lef.txt,the shrunk abstract)
	$(call sensor_expect,FAIL,$(SENSOR_NARROW_ITEMS),$(SENSOR_DIR)/bad/narrow.txt,the narrowed strap)
	$(call sensor_expect,PASS,$(SENSOR_NARROW_GOOD),$(SENSOR_DIR)/bad/narrow.txt,the narrowed strap)
	$(call sensor_expect,FAIL,$(SENSOR_PADRES_ITEMS),$(SENSOR_DIR)/bad/padres.txt,the straps wired to padres)
	@grep -Eq '^FAIL  avdd_resistance [0-9.]+ ohm from u_pad_sens_avdd.s core-side port' $(SENSOR_DIR)/bad/narrow.txt \
	  || { echo "sensor check measured no resistance on the narrowed strap"; exit 1; }
	@echo "sensor check failed the moved sensor, the broken chip, the shrunk abstract, the narrowed strap"
	@echo "and the straps on padres, as it must"

# Release 1.1 takes its supplies from padres, so its layout must fail every
# rail item, with figures measured from padres, and keep the rest.
SENSOR_BASE_ITEMS := $(foreach rail,avdd avss,$(rail)_port $(rail)_resistance $(rail)_width)
SENSOR_BASE_GOOD  := sensor sensor_orient sensor_ring sensor_wires sensor_corridors sensor_pads aout_joined

sensor-base-bad:
	@mkdir -p $(SENSOR_DIR)/bad
	! $(PYTHON) scripts/check_sensor.py $(SENSOR_BASE_ODB) > $(SENSOR_DIR)/bad/base.txt 2>&1
	@grep -h '^FAIL' $(SENSOR_DIR)/bad/base.txt
	$(call sensor_expect,FAIL,$(SENSOR_BASE_ITEMS),$(SENSOR_DIR)/bad/base.txt,release 1.1)
	$(call sensor_expect,PASS,$(SENSOR_BASE_GOOD),$(SENSOR_DIR)/bad/base.txt,release 1.1)
	@for rail in avdd avss; do \
	  grep -Eq "^FAIL  $${rail}_resistance [0-9.]+ ohm from u_pad_sens_$${rail}.s padres" $(SENSOR_DIR)/bad/base.txt \
	    || { echo "sensor check measured no resistance from padres on release 1.1's $$rail"; exit 1; }; \
	done
	@echo "sensor check failed the supplies of release 1.1's layout, as it must"

# ---- Timing views -----------------------------------------------------------

sensor-views:
	@mkdir -p $(SENSOR_DIR)
	@set -o pipefail; $(PYTHON) scripts/check_sensor_lib.py $(SENSOR_VIEWS) | tee $(SENSOR_DIR)/views.txt

SENSOR_VIEW_ITEMS := clock_period enable_setup output_valid

sensor-views-bad:
	@mkdir -p $(SENSOR_DIR)/bad
	sed -f tests/cases/sensor_bad_lib.sed views/lzs_sensor_slow.lib > $(SENSOR_DIR)/bad/lzs_sensor_slow.lib
	sed -f tests/cases/sensor_bad_model.sed views/lzs_sensor.v > $(SENSOR_DIR)/bad/lzs_sensor.v
	! $(PYTHON) scripts/check_sensor_lib.py $(SENSOR_DIR)/bad/lzs_sensor_slow.lib $(filter-out %_slow.lib,$(SENSOR_VIEWS)) \
	  --model $(SENSOR_DIR)/bad/lzs_sensor.v > $(SENSOR_DIR)/bad/views.txt 2>&1
	@grep '^FAIL' $(SENSOR_DIR)/bad/views.txt
	@for item in $(SENSOR_VIEW_ITEMS); do \
	  grep -q "^FAIL  slow  $$item " $(SENSOR_DIR)/bad/views.txt || { echo "view check missed $$item"; exit 1; }; \
	done
	@grep -q '^FAIL  all   model_ports ' $(SENSOR_DIR)/bad/views.txt || { echo "view check missed model_ports"; exit 1; }
	@echo "view check failed the slowed timing view and the short model, as it must"

# ---- Chip timing on the sensor arcs -----------------------------------------

sensor-timing:
	@rm -rf $(SENSOR_DIR)/timing
	@mkdir -p $(SENSOR_DIR)/timing
	@failed=0; \
	for mode in $(SENSOR_MODES); do for corner in $(SENSOR_CORNERS); do \
	  $(call sensor_session,$${mode},$${corner},$(SENSOR_DIR)/timing,) || failed=1; \
	  grep -E '^FAIL|^sensor timing' $(SENSOR_DIR)/timing/$${mode}_$$corner.log; \
	done; done; \
	$(PYTHON) scripts/sensor_slack.py $(SENSOR_DIR)/timing --signoff $(SENSOR_SIGNOFF) | tee $(SENSOR_DIR)/timing/slack.txt; \
	status=$${PIPESTATUS[0]}; \
	exit $$((failed || status))

# A late derate on the sensor must fail the setup of the enable and of
# every output.
sensor-timing-bad:
	@mkdir -p $(SENSOR_DIR)/bad
	@rm -f $(SENSOR_DIR)/bad/func_slow.*
	@! $(call sensor_session,func,slow,$(SENSOR_DIR)/bad,tests/cases/sensor_timing_bad.tcl)
	@log=$(SENSOR_DIR)/bad/func_slow.log; grep '^FAIL' $$log; \
	  for pin in en done 'result\[0\]' 'result\[9\]'; do \
	    grep -Eq "^FAIL  setup +func_slow +$$pin " $$log || { echo "sensor timing missed the setup of $$pin"; exit 1; }; \
	  done
	@echo "sensor timing failed the derated sensor, as it must"
