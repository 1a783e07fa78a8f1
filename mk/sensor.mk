# -----------------------------------------------------------------------------
# sensor.mk
# Sensor integration checks on the final chip
# -----------------------------------------------------------------------------

# make sensor-check runs the layout, views and timing checks; sensor-bad
# must see each of them fail. SENSOR_RUN names the build folder of the run
# to be checked, so a finished run can be checked from another checkout.

SENSOR_RUN      ?= $(BUILD)
SENSOR_DIR      ?= $(BUILD)/sensor
SENSOR_THREADS  ?= 2
SENSOR_INSTANCE := u_core.u_sensor
SENSOR_MODES    := func shift
SENSOR_CORNERS  := slow typ fast
SENSOR_VIEWS    := $(foreach corner,$(SENSOR_CORNERS),views/lzs_sensor_$(corner).lib)

# ---- Inputs -----------------------------------------------------------------

SENSOR_ODB      ?= $(SENSOR_RUN)/sweetgale/6_final.odb
SENSOR_NETLIST  ?= $(SENSOR_RUN)/sweetgale/6_final.v
SENSOR_SPEF     ?= $(SENSOR_RUN)/sweetgale/6_final_%.spef
SENSOR_BLOCKS   ?= lzs_copy $(SENSOR_RUN)/lzs_copy/6_final.v $(SENSOR_RUN)/lzs_copy/6_final_%.spef
SENSOR_SIGNOFF  ?= $(SENSOR_RUN)/signoff/sweetgale/timing

# One sta session: $(1) mode, $(2) corner, $(3) report folder, $(4) extra Tcl
define sensor_session
FLAT_LEVEL=sweetgale FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_NETLIST=$(SENSOR_NETLIST) \
FLAT_SPEF="$(SENSOR_SPEF)" FLAT_BLOCKS="$(SENSOR_BLOCKS)" FLAT_EXTRA="$(4)" FLAT_REPORTS=$(3) \
SENSOR_INSTANCE=$(SENSOR_INSTANCE) \
  $(STA) -no_splash -no_init -exit -threads $(SENSOR_THREADS) scripts/sensor_timing.tcl > $(3)/$(1)_$(2).log 2>&1
endef

.PHONY: sensor-check sensor-bad sensor-layout sensor-layout-bad sensor-views sensor-views-bad
.PHONY: sensor-timing sensor-timing-bad

sensor-check: sensor-layout sensor-views sensor-timing

sensor-bad: sensor-layout-bad sensor-views-bad sensor-timing-bad

# ---- Layout and abstract ----------------------------------------------------

sensor-layout:
	@mkdir -p $(SENSOR_DIR)
	@set -o pipefail; $(PYTHON) scripts/check_sensor.py $(SENSOR_ODB) 2>&1 | grep -v ORD-0039 | tee $(SENSOR_DIR)/layout.txt

# The moved sensor must fail its place and orientation, the broken chip its
# ring, pads and joins while the place still passes, and the shrunk abstract
# its size, pins and the master it was built with.
SENSOR_MOVED_ITEMS  := sensor sensor_orient
SENSOR_BROKEN_ITEMS := sensor_ring sensor_pads avdd_joined aout_joined
SENSOR_BROKEN_GOOD  := sensor sensor_orient avss_joined
SENSOR_LEF_ITEMS    := lef_size lef_pins master

sensor-layout-bad:
	@mkdir -p $(SENSOR_DIR)/bad
	@rm -f $(SENSOR_DIR)/bad/*.odb $(SENSOR_DIR)/bad/*.lef
	FINAL_DB=$(SENSOR_ODB) MOVED_DB=$(SENSOR_DIR)/bad/moved.odb BROKEN_DB=$(SENSOR_DIR)/bad/broken.odb \
	  $(OPENROAD) -exit -no_init -no_splash tests/cases/sensor_bad.tcl > $(SENSOR_DIR)/bad/layout_db.log 2>&1
	sed -f tests/cases/sensor_bad_lef.sed views/lzs_sensor.lef > $(SENSOR_DIR)/bad/lzs_sensor.lef
	! $(PYTHON) scripts/check_sensor.py $(SENSOR_DIR)/bad/moved.odb > $(SENSOR_DIR)/bad/moved.txt 2>&1
	! $(PYTHON) scripts/check_sensor.py $(SENSOR_DIR)/bad/broken.odb > $(SENSOR_DIR)/bad/broken.txt 2>&1
	! $(PYTHON) scripts/check_sensor.py $(SENSOR_ODB) --lef $(SENSOR_DIR)/bad/lzs_sensor.lef > $(SENSOR_DIR)/bad/lef.txt 2>&1
	@grep -h '^FAIL' $(SENSOR_DIR)/bad/moved.txt $(SENSOR_DIR)/bad/broken.txt $(SENSOR_DIR)/bad/lef.txt
	@for item in $(SENSOR_MOVED_ITEMS); do \
	  grep -q "^FAIL  $$item " $(SENSOR_DIR)/bad/moved.txt || { echo "sensor check missed $$item on the moved sensor"; exit 1; }; \
	done
	@for item in $(SENSOR_BROKEN_ITEMS); do \
	  grep -q "^FAIL  $$item " $(SENSOR_DIR)/bad/broken.txt || { echo "sensor check missed $$item on the broken chip"; exit 1; }; \
	done
	@for item in $(SENSOR_BROKEN_GOOD); do \
	  grep -q "^PASS  $$item " $(SENSOR_DIR)/bad/broken.txt || { echo "sensor check failed $$item, which the broken chip keeps"; exit 1; }; \
	done
	@for item in $(SENSOR_LEF_ITEMS); do \
	  grep -q "^FAIL  $$item " $(SENSOR_DIR)/bad/lef.txt || { echo "sensor check missed $$item on the shrunk abstract"; exit 1; }; \
	done
	@echo "sensor check failed the moved sensor, the broken chip and the shrunk abstract, as it must"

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
