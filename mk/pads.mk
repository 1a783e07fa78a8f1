# -----------------------------------------------------------------------------
# pads.mk
# Pad list, bonding diagram and their checks
# -----------------------------------------------------------------------------

# doc/pads.rst and doc/bonding.png are drawn from the final database of run
# PADS_RUN, which was built at PADS_COMMIT; both go into the list's heading.
PADS_ODB    ?= $(CHIP_BUILD)/6_final.odb
PADS_RUN    ?= chip-final-4
PADS_COMMIT ?= a23c054
PADS_DIR    ?= $(BUILD)/pads

PADS_LIST    = $(PYTHON) scripts/pad_list.py $(PADS_ODB) --run $(PADS_RUN) --commit $(PADS_COMMIT)

.PHONY: pads pads-check pads-bad pads-list-bad bonding-bad

pads:
	@mkdir -p $(PADS_DIR)
	@set -o pipefail; $(PADS_LIST) --rst doc/pads.rst --png doc/bonding.png --work $(PADS_DIR) 2>&1 \
	  | tee $(PADS_DIR)/pads.log

pads-check:
	@mkdir -p $(PADS_DIR)
	@set -o pipefail; $(PYTHON) scripts/check_pads.py doc/pads.rst 2>&1 | tee $(PADS_DIR)/check.log

# ---- Bad cases --------------------------------------------------------------

# The list with pads moved across sides, out of order and out of their
# pairs must fail those items. A lead frame with the tips far out must
# break the length and both angles, and two swapped pins must cross.
pads-bad: pads-list-bad bonding-bad

pads-list-bad:
	@mkdir -p $(PADS_DIR)/bad
	$(PYTHON) tests/cases/pads_bad.py doc/pads.rst $(PADS_DIR)/bad/pads.rst
	! $(PYTHON) scripts/check_pads.py $(PADS_DIR)/bad/pads.rst > $(PADS_DIR)/bad/check.log 2>&1
	@grep '^FAIL' $(PADS_DIR)/bad/check.log
	@for item in 'sides  *east: .*hs_data\[3\]' 'order  *west: pin 4 ' 'pairs  *south: '; do \
	  grep -q "^FAIL  $$item" $(PADS_DIR)/bad/check.log || { echo "pad check missed: $$item"; exit 1; }; \
	done

# the bonding cases redraw from the final database
bonding-bad:
	@mkdir -p $(PADS_DIR)/bad
	@for case in far swap; do \
	  ! $(PADS_LIST) --case tests/cases/bonding_$$case.json --rst $(PADS_DIR)/bad/$$case.rst \
	    --png $(PADS_DIR)/bad/$$case.png --work $(PADS_DIR)/bad/$$case > $(PADS_DIR)/bad/$$case.log 2>&1 || exit 1; \
	  grep '^FAIL' $(PADS_DIR)/bad/$$case.log; \
	done
	@for item in wire_length edge_angle lead_angle; do \
	  grep -q "^FAIL  $$item " $(PADS_DIR)/bad/far.log || { echo "bonding rules missed $$item"; exit 1; }; \
	done
	@grep -q '^FAIL  crossing .*wires of pins 12 and 13' $(PADS_DIR)/bad/swap.log || { echo "bonding rules missed the crossing"; exit 1; }
	@echo "pad check and bonding rules failed every bad case, as they must"
