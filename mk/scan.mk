# -----------------------------------------------------------------------------
# scan.mk
# Scan shift simulation through every chain
# -----------------------------------------------------------------------------

SCAN_DIR          := $(BUILD)/scan
SCAN_CHIP_NETLIST ?= $(CHIP_BUILD)/6_final.v
SCAN_COPY_NETLIST ?= $(BUILD)/lzs_copy/6_final.v
SCAN_STAGE        ?= 4_place
SCAN_FLUSH         = $(PYTHON) scripts/scan_flush.py --chip $(SCAN_CHIP_NETLIST) --copy $(SCAN_COPY_NETLIST)

.PHONY: scan-flush scan-flush-bad scan-netlists scan-flush-placed

# Every chain flushed on the final netlists
scan-flush:
	$(SCAN_FLUSH) --out $(SCAN_DIR)/flush

# The flush must fail on chains 3 and 4 when their links are swapped, and
# on chain 5 when one of its flops loads its functional input.
scan-flush-bad:
	$(SCAN_FLUSH) --out $(SCAN_DIR)/swap --edit tests/cases/scan_swap.json
	$(SCAN_FLUSH) --out $(SCAN_DIR)/hold --edit tests/cases/scan_hold.json

# ---- Ahead of routing -------------------------------------------------------

# Netlists of an earlier stage (SCAN_STAGE) of both levels
scan-netlists:
	@mkdir -p $(SCAN_DIR)/netlist
	@for level in lzs_copy sweetgale; do \
	  SCAN_DB=$(BUILD)/$$level/$(SCAN_STAGE).odb SCAN_NETLIST=$(SCAN_DIR)/netlist/$$level.v \
	    $(OPENROAD) -exit -no_init -no_splash -threads 1 -log $(SCAN_DIR)/netlist/$$level.log \
	    scripts/scan_netlist.tcl > /dev/null || { tail -5 $(SCAN_DIR)/netlist/$$level.log; exit 1; }; \
	done

scan-flush-placed: scan-netlists
	$(MAKE) --no-print-directory scan-flush scan-flush-bad \
	  SCAN_CHIP_NETLIST=$(SCAN_DIR)/netlist/sweetgale.v SCAN_COPY_NETLIST=$(SCAN_DIR)/netlist/lzs_copy.v
