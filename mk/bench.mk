# -----------------------------------------------------------------------------
# bench.mk
# Reference model, test cases and chip testbench
# -----------------------------------------------------------------------------

BENCH_DIR   := $(BUILD)/tb
BENCH_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_JSON  := design.json

# Kit models that the pads, clock gate and SRAM wrappers need. The kit's pad
# models declare every pad pin inout, which Verilator reports as ASSIGNIN on
# the input pads, so that check is turned off.
BENCH_MODELS := $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

BENCH_RTL   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["files"]))')
BENCH_TB    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["bench"]["files"]))')
BENCH_MACRO = views/lzs_sensor.v

# -----------------------------------------------------------------------------
# Model and cases
# -----------------------------------------------------------------------------

.PHONY: model-test cases bench bench-build bench-signoff bench-gating bench-gating-bad bench-gating-open-bad bench-latency-bad

model-test:
	$(PYTHON) model/lzs_model.py selftest

cases: model-test
	$(PYTHON) model/make_cases.py

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

bench-build:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module sweetgale_tb --Mdir $(BENCH_DIR)/obj -o bench \
	  $(BENCH_MODELS) $(BENCH_MACRO) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# Every run of design.json, each with the core period added last; a run
# passes only when its last line is BENCH PASS.
bench: bench-build
	@$(PYTHON) -c 'import json; [print(run) for run in json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]]' | \
	{ failed=0; while read -r args; do \
	    name=$$(echo $$args | tr -c 'a-z0-9_=\n' '_'); \
	    $(BENCH_DIR)/obj/bench $$args +period_ns=8.68 > $(BENCH_DIR)/run.$$name.log 2>&1; \
	    verdict=$$(grep -v '^- \|^FIGURE\|^$$' $(BENCH_DIR)/run.$$name.log | tail -n 1); \
	    printf '%-28s %s\n' "$$args" "$$verdict"; \
	    grep '^FIGURE' $(BENCH_DIR)/run.$$name.log | sed 's/^/    /'; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  done; exit $$failed; }

# ---- Gating runs ------------------------------------------------------------

# The gating runs, the gate monitor and the history latency monitor watch
# units inside the design. The sign-off bench may not reach inside it and
# takes twelve runs at most, so they build apart, with GATING_PROBES, and
# run the bench's own runs again with both monitors on. A comma joins the
# arguments of one run.
GATING_DIR  := $(BENCH_DIR)/gating
GATING_RUNS := +test=sleep +test=sleep_status +test=sensor_start +test=workload,+ready_percent=50

define gating_build
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
	  -DFUNCTIONAL -DUNIT_DELAY= -DGATING_PROBES -Itb --top-module sweetgale_tb --Mdir $(1)/obj -o bench \
	  $(BENCH_MODELS) $(BENCH_MACRO) $(2) tb/gate_monitor.sv tb/history_latency_monitor.sv $(BENCH_TB) > $(1)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(1)/build.log; exit 1; }
endef

bench-gating:
	mkdir -p $(GATING_DIR)
	$(call gating_build,$(GATING_DIR),$(BENCH_RTL))
	@{ $(PYTHON) -c 'import json; [print(run) for run in json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]]'; \
	   for run in $(GATING_RUNS); do echo $$run | tr ',' ' '; done; } | \
	{ failed=0; while read -r args; do \
	    name=$$(echo $$args | tr -c 'a-z0-9_=\n' '_'); \
	    $(GATING_DIR)/obj/bench $$args +period_ns=8.68 > $(GATING_DIR)/run.$$name.log 2>&1; \
	    verdict=$$(grep -v '^- \|^FIGURE\|^$$' $(GATING_DIR)/run.$$name.log | tail -n 1); \
	    printf '%-28s %s\n' "$$args" "$$verdict"; \
	    grep '^FIGURE history_' $(GATING_DIR)/run.$$name.log | sed 's/^/    /'; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  done; exit $$failed; }

# The gate monitor must report a transfer lost behind a closed gate when the
# control gate no longer waits for busy units.
GATING_BAD_DIR := $(BENCH_DIR)/gating_bad

bench-gating-bad:
	rm -rf $(GATING_BAD_DIR)
	mkdir -p $(GATING_BAD_DIR)
	cp -r rtl $(GATING_BAD_DIR)/rtl
	patch -s -d $(GATING_BAD_DIR) -p1 < tests/cases/gating_bad.patch
	$(call gating_build,$(GATING_BAD_DIR),$(addprefix $(GATING_BAD_DIR)/,$(BENCH_RTL)))
	$(GATING_BAD_DIR)/obj/bench +test=sleep_status +period_ns=8.68 > $(GATING_BAD_DIR)/run.log 2>&1 || true
	@grep -m 1 'ERROR gate monitor' $(GATING_BAD_DIR)/run.log \
	  || { echo "gate monitor reported nothing on tests/cases/gating_bad.patch"; exit 1; }
	@grep -q '^BENCH FAIL' $(GATING_BAD_DIR)/run.log \
	  || { echo "bench did not fail on tests/cases/gating_bad.patch"; exit 1; }
	@echo "bench-gating-bad: the gate monitor failed the patched design as it must"

# The gate monitor must also report a gated clock that runs with its enable
# low, which costs only power and loses no transfer.
GATING_OPEN_DIR := $(BENCH_DIR)/gating_open

bench-gating-open-bad:
	rm -rf $(GATING_OPEN_DIR)
	mkdir -p $(GATING_OPEN_DIR)
	cp -r rtl $(GATING_OPEN_DIR)/rtl
	patch -s -d $(GATING_OPEN_DIR) -p1 < tests/cases/gating_open.patch
	$(call gating_build,$(GATING_OPEN_DIR),$(addprefix $(GATING_OPEN_DIR)/,$(BENCH_RTL)))
	$(GATING_OPEN_DIR)/obj/bench +test=sleep +period_ns=8.68 > $(GATING_OPEN_DIR)/run.log 2>&1 || true
	@grep -m 1 'ERROR gate monitor: spill clock ran at an edge with its enable at 0' $(GATING_OPEN_DIR)/run.log \
	  || { echo "gate monitor reported nothing on tests/cases/gating_open.patch"; exit 1; }
	@grep -q '^BENCH FAIL' $(GATING_OPEN_DIR)/run.log \
	  || { echo "bench did not fail on tests/cases/gating_open.patch"; exit 1; }
	@echo "bench-gating-open-bad: the gate monitor failed the patched design as it must"

# The history latency monitor must report late reads when the crossbar's
# read return has one register more than HR_LATENCY allows.
LATENCY_BAD_DIR := $(BENCH_DIR)/latency_bad

bench-latency-bad:
	rm -rf $(LATENCY_BAD_DIR)
	mkdir -p $(LATENCY_BAD_DIR)
	cp -r rtl $(LATENCY_BAD_DIR)/rtl
	patch -s -d $(LATENCY_BAD_DIR) -p1 < tests/cases/latency_bad.patch
	$(call gating_build,$(LATENCY_BAD_DIR),$(addprefix $(LATENCY_BAD_DIR)/,$(BENCH_RTL)))
	$(LATENCY_BAD_DIR)/obj/bench +test=workload +period_ns=8.68 > $(LATENCY_BAD_DIR)/run.log 2>&1 || true
	@grep -m 1 'ERROR history latency monitor: .* cycles after its request, limit' $(LATENCY_BAD_DIR)/run.log \
	  || { echo "history latency monitor reported no late read on tests/cases/latency_bad.patch"; exit 1; }
	@grep '^FIGURE history_' $(LATENCY_BAD_DIR)/run.log
	@grep -q '^BENCH FAIL' $(LATENCY_BAD_DIR)/run.log \
	  || { echo "bench did not fail on tests/cases/latency_bad.patch"; exit 1; }
	@echo "bench-latency-bad: the history latency monitor failed the patched design as it must"

# The same runs as judged by sign-off, with its own models of kit cells.
bench-signoff:
	signoff run signoff/sweetgale.toml --only design,bench --out $(BENCH_DIR)/signoff
