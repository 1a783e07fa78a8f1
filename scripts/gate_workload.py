#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_workload.py
# Workload on the chip netlist with load and idle activity
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

# ---- Inputs -----------------------------------------------------------------

BENCH_ARGS = ["+test=workload", "+period_ns=8.68"]
LIBERTY    = "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
KIT        = ["sg13g2_io/verilog/sg13g2_io.v",
              "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]
MACRO      = "views/lzs_sensor.v"
SCOPE      = "TOP.sweetgale_tb.dut"
FIGURES    = ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"]

# The SRAM core model keeps its last access times in reals. read_vcd skips a
# real value and takes the identifier after it for a time stamp, and with an
# identifier such as #4! the times of every later change go wrong. The core
# is therefore left out of the trace, since the macro's pins are traced in
# its wrapper.
UNTRACED   = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
UNREADABLE = ("real", "realtime", "shortreal", "string")

# The bond pads are metal with no function and no model of their own.
STUBS = """\
module bondpad_70x70 (inout pad);
endmodule
"""

# Yosys leaves the clock gates out of the models it builds from Liberty, so
# they are written here. The enable latch is open while CLK is low.
CLOCK_GATES = """\
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
  reg enable_latch;
  always @(CLK or GATE) if (!CLK) enable_latch = GATE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

# Each +window=FILE,START_PS,END_PS gets a VCD of its own, with times
# counted from the window's start, so that a reader which divides by the
# last time stamp sees the window's length.
MAIN = """\
#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>
#include "verilated.h"
#include "verilated_vcd_c.h"
#include "Vsweetgale_tb.h"

struct Window {
  std::string file;
  uint64_t    start;
  uint64_t    end;
};

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vsweetgale_tb>(context.get(), "TOP");

  std::vector<Window> windows;
  for (int index = 1; index < argc; ++index) {
    std::string arg = argv[index];
    if (arg.rfind("+window=", 0) != 0) continue;
    std::string rest  = arg.substr(8);
    size_t      first = rest.find(',');
    size_t      last  = rest.rfind(',');
    windows.push_back({rest.substr(0, first), std::stoull(rest.substr(first + 1, last - first - 1)),
                       std::stoull(rest.substr(last + 1))});
  }

  std::unique_ptr<VerilatedVcdC> trace;
  size_t                         current = 0;
  while (!context->gotFinish()) {
    top->eval();
    uint64_t now = context->time();
    if (trace) trace->dump(now - windows[current].start);
    if (!top->eventsPending()) break;
    uint64_t next = top->nextTimeSlot();

    // close at the window's end, with the values that hold up to it
    if (trace && next >= windows[current].end) {
      if (windows[current].end > now) trace->dump(windows[current].end - windows[current].start);
      trace->close();
      trace.reset();
      std::printf("WINDOW %s closed at %llu ps\\n", windows[current].file.c_str(),
                  static_cast<unsigned long long>(windows[current].end));
      std::fflush(stdout);
      ++current;
    }

    // open when the window starts before the next time slot
    if (!trace && current < windows.size() && next > windows[current].start) {
      trace = std::make_unique<VerilatedVcdC>();
      top->trace(trace.get(), 99);
      trace->dumpvars(99, "%SCOPE%");
      trace->open(windows[current].file.c_str());
      trace->dump(0);
      std::printf("WINDOW %s opened at %llu ps\\n", windows[current].file.c_str(),
                  static_cast<unsigned long long>(windows[current].start));
      std::fflush(stdout);
    }
    context->time(next);
  }
  if (trace) {
    trace->close();
    std::printf("WINDOW %s cut short by the end of the run\\n", windows[current].file.c_str());
  }
  top->final();
  return 0;
}
"""

# ---- Reporting --------------------------------------------------------------


def stop(message):
    print(f"FAIL  {message}")
    print("GATE WORKLOAD FAIL")
    sys.exit(2)


def run(command, log_path, timeout, cwd=None):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        stop(f"{os.path.basename(command[0])} ran past {timeout} s, log {log_path}")
    with open(log_path) as log:
        return result.returncode, log.read().splitlines()


def figures(lines):
    found = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE":
            try:
                found[fields[1]] = float(fields[2])
            except ValueError:
                stop(f"unparsed line: {line}")
    return found


def unreadable_variables(path):
    found = []
    with open(path, errors="replace") as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["$enddefinitions"]:
                break
            if len(fields) >= 5 and fields[0] == "$var" and fields[1] in UNREADABLE:
                found.append(f"{fields[1]} {fields[4]} ({fields[3]})")
    return found


def verdict(lines):
    results = [line for line in lines if line.strip() and not line.startswith(("- ", "FIGURE", "WINDOW"))]
    return results[-1] if results else ""


# ---- Main -------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chip", default="build/sweetgale/6_final.v")
    parser.add_argument("--copy", default="build/lzs_copy/6_final.v")
    parser.add_argument("--rtl-bench", default="build/tb/obj/bench",
                        help="the RTL bench binary, whose workload run sets the windows")
    parser.add_argument("--out", default="build/gatesim")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--load-us", type=float,
                        help="length of the load window from its start; the whole window if left out")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    began = time.time()

    # tools and files
    for tool in ("verilator", "yosys", "make"):
        if shutil.which(tool) is None:
            stop(f"{tool} not found")
    if "PDK_ROOT" not in os.environ:
        stop("PDK_ROOT is not set")
    kit_root = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    models = [os.path.join(kit_root, path) for path in KIT]
    liberty = os.path.join(kit_root, LIBERTY)
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        packages = [path for path in design["files"] if path.endswith("_pkg.sv")]
    except (OSError, ValueError, KeyError) as error:
        stop(f"cannot read the bench of {args.design}: {error}")
    for path in models + packages + [liberty, MACRO, args.chip, args.copy, args.rtl_bench] + bench["files"]:
        if not os.path.isfile(path):
            stop(f"missing file {path}")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # windows from the RTL run
    status, lines = run([os.path.abspath(args.rtl_bench)] + BENCH_ARGS, os.path.join(out, "rtl.log"), 600)
    rtl = figures(lines)
    if status != 0 or verdict(lines) != "BENCH PASS" or any(name not in rtl for name in FIGURES):
        stop(f"RTL workload run gave no windows, log {out}/rtl.log")
    load_end = rtl["load_end_ns"]
    if args.load_us is not None:
        load_end = min(load_end, rtl["load_start_ns"] + 1000.0 * args.load_us)
    windows = [("load.vcd", rtl["load_start_ns"], load_end),
               ("idle.vcd", rtl["idle_start_ns"], rtl["idle_end_ns"])]
    for name, start, end in windows:
        print(f"- window {name}: {start:.0f} to {end:.0f} ns ({(end - start) / 1000.0:.1f} us)")

    # cell models from Liberty
    cells = os.path.join(out, "cells.v")
    status, _ = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
                     f"write_verilog -noattr {cells}"], os.path.join(out, "cells.log"), 600)
    if status != 0 or not os.path.isfile(cells):
        stop(f"yosys could not write cell models, log {out}/cells.log")
    with open(cells, "a") as handle:
        handle.write("\n" + CLOCK_GATES + "\n" + STUBS)
    main_source = os.path.join(out, "workload_main.cpp")
    with open(main_source, "w") as handle:
        handle.write(MAIN.replace("%SCOPE%", SCOPE))
    trace_config = os.path.join(out, "trace.vlt")
    with open(trace_config, "w") as handle:
        handle.write(f"`verilator_config\ntracing_off -file \"*/{UNTRACED}\"\n")

    # compile
    objects = os.path.join(out, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    compile_begin = time.time()
    status, lines = run(["verilator", "--cc", "--exe", "--build", "--timing", "--trace", "--trace-underscore",
                         "-j", str(args.threads), "--timescale", "1ns/1ps",
                         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN",
                         "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", bench["top"],
                         "--Mdir", objects, "-o", "workload", trace_config, cells] + models
                        + packages + [MACRO, args.copy, args.chip] + bench["files"] + [main_source],
                        os.path.join(out, "build.log"), args.timeout)
    binary = os.path.join(objects, "workload")
    if status != 0 or not os.path.isfile(binary):
        for line in [line for line in lines if "%Error" in line][:20]:
            print(f"- {line}")
        stop(f"verilator exit {status}, log {out}/build.log")
    print(f"- compiled in {time.time() - compile_begin:.0f} s")

    # simulate
    for name, _, _ in windows:
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    window_args = [f"+window={os.path.join(out, name)},{round(start * 1000)},{round(end * 1000)}"
                   for name, start, end in windows]
    run_begin = time.time()
    status, lines = run([binary] + BENCH_ARGS + window_args, os.path.join(out, "run.log"), args.timeout)
    seconds = time.time() - run_begin
    gate = figures(lines)
    result = verdict(lines)
    for line in lines:
        if line.startswith(("FIGURE", "WINDOW")):
            print(f"- {line}")
    simulated_ms = gate.get("idle_end_ns", 0.0) / 1e6
    print(f"- simulated {simulated_ms:.3f} ms in {seconds:.0f} s"
          + (f", {seconds / simulated_ms:.0f} s per simulated ms" if simulated_ms else ""))

    # judged
    failures = []
    if status != 0 or result != "BENCH PASS":
        failures.append(f"gate-level bench ended with '{result}' (exit {status}), log {out}/run.log")
    for name in FIGURES:
        if name not in gate:
            failures.append(f"gate-level run printed no {name}")
        elif gate[name] != rtl[name]:
            failures.append(f"{name} is {gate[name]:.0f} at gate level and {rtl[name]:.0f} at RTL")
    for name, start, end in windows:
        path = os.path.join(out, name)
        closed = any(line.startswith(f"WINDOW {path} closed") for line in lines)
        if not os.path.isfile(path) or not closed:
            failures.append(f"{name} was not written over its whole window")
            continue
        unreadable = unreadable_variables(path)
        if unreadable:
            failures.append(f"{name} holds {len(unreadable)} variables that read_vcd misreads, "
                            f"such as {unreadable[0]}")
            continue
        print(f"- {name}: {os.path.getsize(path) / 1e6:.1f} MB, {(end - start) / 1000.0:.1f} us, "
              f"scope {SCOPE.replace('.', '/')}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"- total {time.time() - began:.0f} s")
    print("GATE WORKLOAD PASS" if not failures else "GATE WORKLOAD FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
