# -----------------------------------------------------------------------------
# drc_extra.mk
# The kit's full main deck, its extra rules and the own TM2.bR deck on the
# chip's GDS
# -----------------------------------------------------------------------------

# make drc-extra runs scripts/drc_extra.py on the chip layout that
# CHIP_LAYOUT names; it takes about an hour. drc-extra-bad runs it on the
# shapes of tests/cases/drc_extra_bad.py, which must fail with markers of
# M4Fil.a2 (main deck), M4Fil.a1 (extra rules) and TM2.bR (own deck), and
# list the marker inside a cell named as a kit pad filler as not counted.

DRC_EXTRA_DIR     ?= $(BUILD)/drc_extra
DRC_EXTRA_THREADS ?= 4
# DRC_EXTRA_TILES=1 runs the main deck in its tiling mode on the threads
DRC_EXTRA_TILES   ?=

.PHONY: drc-extra drc-extra-bad

drc-extra:
	@mkdir -p $(DRC_EXTRA_DIR)/chip
	$(PYTHON) scripts/drc_extra.py --gds $(CHIP_BUILD)/6_final.gds \
	  --top $$($(PYTHON) scripts/flow_stamp.py --level sweetgale --build $(CHIP_BUILD) --print TOP) \
	  --out $(DRC_EXTRA_DIR)/chip --threads $(DRC_EXTRA_THREADS) $(if $(DRC_EXTRA_TILES),--tiles) | tee $(DRC_EXTRA_DIR)/chip/result.txt; \
	  exit $${PIPESTATUS[0]}

drc-extra-bad:
	@mkdir -p $(DRC_EXTRA_DIR)/bad
	$(PYTHON) tests/cases/drc_extra_bad.py $(DRC_EXTRA_DIR)/bad/drc_extra_bad.gds
	@! $(PYTHON) scripts/drc_extra.py --gds $(DRC_EXTRA_DIR)/bad/drc_extra_bad.gds --top drc_extra_bad \
	  --out $(DRC_EXTRA_DIR)/bad --threads 1 > $(DRC_EXTRA_DIR)/bad/result.txt 2>&1
	@cat $(DRC_EXTRA_DIR)/bad/result.txt
	@grep -q '^FAIL  main M4Fil.a2: 1 ' $(DRC_EXTRA_DIR)/bad/result.txt
	@grep -q '^FAIL  extra M4Fil.a1: 1 ' $(DRC_EXTRA_DIR)/bad/result.txt
	@grep -q '^FAIL  own TM2.bR: ' $(DRC_EXTRA_DIR)/bad/result.txt
	@grep -q "^NOTED  extra M4Fil.a1: 1 in the kit's cell sg13g2_Filler200, not counted" $(DRC_EXTRA_DIR)/bad/result.txt
