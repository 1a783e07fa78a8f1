# -----------------------------------------------------------------------------
# antenna.mk
# Antenna ratios of the chip's GDS without the kit deck's diode credit
# -----------------------------------------------------------------------------

# make antenna-strict runs scripts/antenna_strict.py on the chip layout that
# CHIP_LAYOUT names (it takes about half an hour and more). antenna-strict-bad
# runs it on an inverter whose input carries 108 um2 of Metal1 alone, which
# must fail at a ratio of 447, and on one with 51 um2, which must pass with
# its ratio of about 210 listed as accepted.

ANTENNA_DIR     ?= $(BUILD)/antenna
ANTENNA_THREADS ?= 4
ANTENNA_CELLS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

.PHONY: antenna-strict antenna-strict-bad

antenna-strict:
	@mkdir -p $(ANTENNA_DIR)/chip
	$(PYTHON) scripts/antenna_strict.py --gds $(CHIP_BUILD)/6_final.gds \
	  --top $$($(PYTHON) scripts/flow_stamp.py --level sweetgale --build $(CHIP_BUILD) --print TOP) \
	  --out $(ANTENNA_DIR)/chip --threads $(ANTENNA_THREADS) | tee $(ANTENNA_DIR)/chip/result.txt; \
	  exit $${PIPESTATUS[0]}

antenna-strict-bad:
	@mkdir -p $(ANTENNA_DIR)/bad $(ANTENNA_DIR)/near
	$(PYTHON) tests/cases/antenna_bad.py $(ANTENNA_CELLS) $(ANTENNA_DIR)/bad/antenna_bad.gds
	@! $(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_DIR)/bad/antenna_bad.gds --top antenna_bad \
	  --out $(ANTENNA_DIR)/bad --threads 1 > $(ANTENNA_DIR)/bad/result.txt 2>&1
	@cat $(ANTENNA_DIR)/bad/result.txt
	@grep -q '^FAIL  Ant.b_Metal1 .*ratio 447' $(ANTENNA_DIR)/bad/result.txt
	$(PYTHON) tests/cases/antenna_bad.py $(ANTENNA_CELLS) $(ANTENNA_DIR)/bad/antenna_near.gds 188
	@$(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_DIR)/bad/antenna_near.gds --top antenna_bad \
	  --out $(ANTENNA_DIR)/near --threads 1 > $(ANTENNA_DIR)/near/result.txt 2>&1 || \
	  { cat $(ANTENNA_DIR)/near/result.txt; exit 1; }
	@cat $(ANTENNA_DIR)/near/result.txt
	@grep -q '^ACCEPTED  Ant.b_Metal1 .*ratio 2[01][0-9]' $(ANTENNA_DIR)/near/result.txt
