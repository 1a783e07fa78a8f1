# -----------------------------------------------------------------------------
# gatesim.mk
# Workload on the chip netlist for idle power
# -----------------------------------------------------------------------------

GATESIM_DIR          ?= $(BUILD)/gatesim
GATESIM_CHIP_NETLIST ?= $(CHIP_BUILD)/6_final.v
GATESIM_COPY_NETLIST ?= $(BUILD)/lzs_copy/6_final.v
GATESIM_LOAD_US      ?=

.PHONY: gate-workload

# The RTL bench's workload run sets the windows, and the gate-level run must
# repeat its figures and pass.
gate-workload: bench-build
	$(PYTHON) scripts/gate_workload.py --chip $(GATESIM_CHIP_NETLIST) --copy $(GATESIM_COPY_NETLIST) \
	  --rtl-bench $(BENCH_DIR)/obj/bench --out $(GATESIM_DIR) --threads $(THREADS) \
	  $(if $(GATESIM_LOAD_US),--load-us $(GATESIM_LOAD_US))
