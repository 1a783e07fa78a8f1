# -----------------------------------------------------------------------------
# copytb.mk
# Copy unit testbench and its cases
# -----------------------------------------------------------------------------

COPYTB_DIR  := $(BUILD)/copybench
COPYTB_JSON := designs/lzs_copy.json
COPYTB_SRC  := rtl/lzs_pkg.sv rtl/lzs_copy.sv tests/copy/lzs_copy_tb.sv

.PHONY: copy-cases copytb-build copytb copytb-bad

copy-cases:
	$(PYTHON) model/make_copy_cases.py

copytb-build:
	mkdir -p $(COPYTB_DIR)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lzs_copy_tb --Mdir $(COPYTB_DIR)/obj -o copytb $(COPYTB_SRC) > $(COPYTB_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(COPYTB_DIR)/build.log; exit 1; }

# The runs of the copy unit's sign-off bench
copytb: copytb-build
	@$(PYTHON) -c 'import json; [print(run) for run in json.load(open("$(COPYTB_JSON)"))["bench"]["plusargs"]]' | \
	{ failed=0; while read -r args; do \
	    name=$$(echo $$args | tr -c 'a-z0-9_=\n' '_'); \
	    $(COPYTB_DIR)/obj/copytb $$args +period_ns=8.68 > $(COPYTB_DIR)/run.$$name.log 2>&1; \
	    verdict=$$(grep -v '^- \|^$$' $(COPYTB_DIR)/run.$$name.log | tail -n 1); \
	    printf '%-56s %s\n' "$$args" "$$verdict"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  done; exit $$failed; }

# copy_bad holds one wrong expected byte, so this target passes only when
# the bench reports the mismatch and fails
copytb-bad: copytb-build
	@$(COPYTB_DIR)/obj/copytb +case=bad +seed=1 +period_ns=8.68 > $(COPYTB_DIR)/run.bad.log 2>&1; \
	grep '^ERROR' $(COPYTB_DIR)/run.bad.log; \
	verdict=$$(grep -v '^- \|^$$' $(COPYTB_DIR)/run.bad.log | tail -n 1); \
	echo "case=bad: $$verdict"; \
	[ "$$verdict" = "BENCH FAIL" ]
