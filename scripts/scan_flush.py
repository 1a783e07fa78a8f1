#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_flush.py
# Traces and flushes every scan chain of the chip
# -----------------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys

# ---- Inputs -----------------------------------------------------------------

TOP        = "sweetgale"
COPY       = "lzs_copy"
CHAINS     = 8
HEAD       = "ig_data[{}]"
TAIL       = "eg_data[{}]"
TESTBENCH  = "tb/scan_flush_tb.sv"
TB_TOP     = "scan_flush_tb"
MACRO      = "views/lzs_sensor.v"
LIBERTY    = "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
CELLS      = "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
KIT        = ["sg13g2_stdcell/verilog/sg13g2_udp.v",
              "sg13g2_io/verilog/sg13g2_io.v",
              "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# pad levels held by the testbench in shift mode
SHIFT_PORTS = {"test_mode": 1, "scan_en": 1, "rst_n": 1}

# The pattern starts 0011 and runs this many random bits past the longest
# chain.
PATTERN_HEAD  = [0, 0, 1, 1]
PATTERN_EXTRA = 64

# The bond pads are metal with no function and no model of their own.
STUBS = """\
module bondpad_70x70 (inout pad);
endmodule
"""

# Icarus notes on the kit's timing paths
NOISE = re.compile(r"ifnone with an edge-sensitive path")

# ---- Reporting --------------------------------------------------------------


def stop(message):
    print(f"FAIL  {message}")
    print("SCAN FAIL")
    sys.exit(2)


def run(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        stop(f"{os.path.basename(command[0])} ran past {timeout} s, log {log_path}")
    with open(log_path) as log:
        return result.returncode, log.read().splitlines()


# ---- Liberty ----------------------------------------------------------------

LIB_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*\(([^)]*)\)\s*;|'
                       r'(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\})', re.S)


class Cell:
    def __init__(self, name):
        self.name       = name
        self.inputs     = []
        self.outputs    = {}
        self.sequential = False
        self.flop       = False
        self.latch      = False
        self.gate       = False


def compile_function(text, inputs):
    """Liberty function to a Python expression on 0/1 values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            take()
            result = f"({inner})"
        elif token == "!":
            result = f"(1-{primary()})"
        elif token in ("0", "1"):
            result = token
        else:
            result = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            result = f"(1-{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result}^{primary()})"
        return result

    def both():
        result = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result}&{exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{both()})"
        return result

    return eval(f"lambda v: {either()}")


def read_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    cells = {}
    stack = []
    cell = None
    pin = None
    functions = {}
    for match in LIB_TOKEN.finditer(text):
        group, argument, _, _, attribute, value, close = match.groups()
        if group:
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = Cell(argument.strip().strip('"'))
                cells[cell.name] = cell
                functions = {}
            elif group == "pin" and cell is not None and len(stack) == 3:
                pin = argument.strip().strip('"')
            elif group in ("ff", "latch", "statetable") and cell is not None:
                cell.sequential = True
                cell.flop  |= group == "ff"
                cell.latch |= group == "latch"
        elif close:
            if stack and stack[-1] == "cell" and cell is not None:
                for name, function in functions.items():
                    cell.outputs[name] = function
                cell = None
            elif stack and stack[-1] == "pin":
                pin = None
            if stack:
                stack.pop()
        elif attribute and cell is not None:
            value = value.strip().strip('"')
            if attribute == "clock_gating_integrated_cell":
                cell.gate = True
                cell.sequential = True
            elif pin is not None and attribute == "direction":
                if value == "input":
                    cell.inputs.append(pin)
                elif value == "output":
                    functions.setdefault(pin, None)
            elif pin is not None and attribute == "function":
                functions[pin] = value
            elif pin is not None and attribute == "three_state":
                cell.sequential = True
    for cell in cells.values():
        for name, function in list(cell.outputs.items()):
            if function is None or cell.sequential:
                cell.outputs[name] = None
            else:
                cell.outputs[name] = compile_function(function, cell.inputs)
    return cells


# ---- Netlist ----------------------------------------------------------------

NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|"
                       r"[()\[\]{},.:;=]|\S")


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell  = cell
        self.name  = name
        self.start = start
        self.end   = end
        self.pins  = {}
        self.text  = {}


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = []
        self.direction = {}
        self.width     = {}
        self.instances = []
        self.alias     = {}
        self.loads     = {}
        self.drivers   = {}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def bits(self, name):
        if name not in self.width:
            return [name]
        msb, lsb = self.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    size, value = token.lower().split("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("s")[0]]
    digits = value.lstrip("s")[1:].replace("_", "")
    if re.search("[xz?]", digits):
        return ["1'bx"] * int(size)
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]


def expression_bits(module, tokens):
    """Bits of a connection, most significant first."""
    bits = []
    index = 0
    while index < len(tokens):
        value, _ = tokens[index]
        if value in ("{", "}", ","):
            index += 1
            continue
        if "'" in value:
            bits += constant_bits(value)
            index += 1
            continue
        name = value[1:] if value.startswith("\\") else value
        index += 1
        if index < len(tokens) and tokens[index][0] == "[":
            close = index
            while tokens[close][0] != "]":
                close += 1
            select = [token for token, _ in tokens[index + 1:close]]
            index = close + 1
            if ":" in select:
                msb, lsb = int(select[0]), int(select[2])
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                bits.append(f"{name}[{select[0]}]")
        else:
            bits += module.bits(name)
    return bits


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text_blank = re.sub(r"//[^\n]*|/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S)
    tokens = [(match.group(0), match.start()) for match in NET_TOKEN.finditer(text_blank)]

    modules = {}
    module = None
    statement = []
    for token in tokens:
        if token[0] == "endmodule":
            modules[module.name] = module
            module = None
            statement = []
            continue
        if token[0] != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0][0]
        if head == "module":
            module = Module(statement[1][0].lstrip("\\"))
        elif module is None:
            pass
        elif head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            rest = statement[1:]
            span = None
            if rest and rest[0][0] == "[":
                span = (int(rest[1][0]), int(rest[3][0]))
                rest = rest[5:]
            for name, _ in rest:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if span:
                    module.width[name] = span
                if head in ("input", "output", "inout"):
                    module.ports.append(name)
                    for bit in module.bits(name):
                        module.direction[bit] = head
        elif head == "assign":
            equal = [value for value, _ in statement].index("=")
            left = expression_bits(module, statement[1:equal])
            right = expression_bits(module, statement[equal + 1:])
            for target, source in zip(left, right):
                if target != source:
                    module.alias[target] = source
        elif len(statement) > 2 and statement[2][0] == "(":
            instance = Instance(head.lstrip("\\"), statement[1][0].lstrip("\\"),
                                statement[0][1], token[1] + 1)
            index = 3
            while index < len(statement):
                if statement[index][0] != ".":
                    index += 1
                    continue
                pin = statement[index + 1][0]
                depth = 0
                close = index + 2
                while True:
                    if statement[close][0] == "(":
                        depth += 1
                    elif statement[close][0] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                inner = statement[index + 3:close]
                instance.text[pin] = text[statement[index + 2][1]:statement[close][1] + 1]
                instance.pins[pin] = expression_bits(module, inner) if inner else []
                index = close + 1
            module.instances.append(instance)
        statement = []
    return modules


# ---- Cell roles -------------------------------------------------------------

class Library:
    """What each master does in a shift-mode trace."""

    def __init__(self, cells, modules):
        self.cells   = cells
        self.modules = modules
        self.cache   = {}

    def role(self, master):
        if master in self.cells:
            cell = self.cells[master]
            if cell.gate:
                return "gate"
            if cell.flop and "SCD" in cell.inputs:
                return "scan"
            if cell.flop:
                return "flop"
            if cell.latch:
                return "latch"
            if cell.sequential:
                return "other"
            return "logic"
        if master == "sg13g2_IOPadIn":
            return "pad_in"
        if master.startswith(("sg13g2_IOPadOut", "sg13g2_IOPadTriOut", "sg13g2_IOPadInOut")):
            return "pad_out"
        if master == COPY:
            return "copy"
        return "other"

    def outputs(self, master):
        role = self.role(master)
        if role == "pad_in":
            return ["p2c"]
        if role == "pad_out":
            return ["pad", "p2c"] if "InOut" in master else ["pad"]
        if role == "copy":
            copy = self.modules[COPY]
            return [bit for bit, way in copy.direction.items() if way == "output"]
        if master in self.cells:
            return list(self.cells[master].outputs)
        return []

    def evaluate(self, master, output, known):
        """Output values over every value of the unknown inputs."""
        role = self.role(master)
        if role == "pad_in":
            value = known.get("pad")
            return {value} if value is not None else {0, 1}
        if role == "pad_out":
            value = known.get("c2p")
            return {value} if value is not None else {0, 1}
        cell = self.cells[master]
        function = cell.outputs.get(output)
        if function is None:
            return {0, 1}
        free = [index for index, name in enumerate(cell.inputs) if name not in known]
        base = [known.get(name, 0) for name in cell.inputs]
        results = set()
        for choice in range(1 << len(free)):
            for bit, index in enumerate(free):
                base[index] = (choice >> bit) & 1
            results.add(function(base))
            if len(results) == 2:
                break
        return results

    def passes(self, master, output, pin, known):
        """None, or the parity with which output follows pin alone."""
        key = (master, output, pin, tuple(sorted(known.items())))
        if key in self.cache:
            return self.cache[key]
        role = self.role(master)
        result = None
        if role == "pad_in":
            result = 0 if (pin, output) == ("pad", "p2c") else None
        elif role == "pad_out":
            result = 0 if (pin, output) == ("c2p", "pad") else None
        elif role == "logic" and self.cells[master].outputs.get(output) is not None:
            low = self.evaluate(master, output, {**known, pin: 0})
            high = self.evaluate(master, output, {**known, pin: 1})
            if len(low) == 1 and len(high) == 1 and low != high:
                result = low.pop()
        self.cache[key] = result
        return result


# ---- Shift-mode view of one module ------------------------------------------

class View:
    """A module with its net values in shift mode; copy units get one each."""

    def __init__(self, module, library, seeds, tails, prefix="", parent=None, instance=None):
        self.module   = module
        self.tails    = {module.find(port) for port in tails}
        self.library  = library
        self.prefix   = prefix
        self.parent   = parent
        self.instance = instance
        self.value    = {}
        self.index()
        self.propagate(seeds)

    def index(self):
        module = self.module
        if module.loads:
            return
        for number, instance in enumerate(module.instances):
            outputs = set(self.library.outputs(instance.cell))
            for pin, bits in instance.pins.items():
                for offset, bit in enumerate(bits):
                    net = module.find(bit)
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    if name in outputs:
                        module.drivers[net] = (number, name)
                    else:
                        module.loads.setdefault(net, []).append((number, name))

    def known(self, instance):
        values = {}
        for pin, bits in instance.pins.items():
            if len(bits) == 1:
                value = self.value.get(self.module.find(bits[0]))
                if value is not None:
                    values[pin] = value
        return values

    def propagate(self, seeds):
        module = self.module
        queue = []

        def assign(net, value):
            if net not in self.value:
                self.value[net] = value
                queue.append(net)

        for net, value in seeds.items():
            assign(module.find(net), value)
        for net in list(module.loads) + list(module.drivers):
            if net in ("1'b0", "1'b1"):
                assign(net, int(net[-1]))
        for number, instance in enumerate(module.instances):
            if self.library.role(instance.cell) == "logic":
                self.settle(number, assign)
        while queue:
            net = queue.pop()
            for number, _ in module.loads.get(net, []):
                self.settle(number, assign)

    def settle(self, number, assign):
        instance = self.module.instances[number]
        if self.library.role(instance.cell) not in ("logic", "pad_in", "pad_out"):
            return
        known = self.known(instance)
        for output in self.library.outputs(instance.cell):
            bits = instance.pins.get(output, [])
            if len(bits) != 1:
                continue
            results = self.library.evaluate(instance.cell, output, known)
            if len(results) == 1:
                assign(self.module.find(bits[0]), results.pop())

    def net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        return self.module.find(bits[0]) if len(bits) == 1 else None

    def follow(self, start):
        """Scan inputs that a net reaches through logic that passes it on."""
        sinks = []
        seen = {start: 0}
        queue = [start]
        while queue:
            net = queue.pop(0)
            parity = seen[net]
            if net in self.tails:
                sinks.append(("port", net, None, parity))
            for number, pin in self.module.loads.get(net, []):
                instance = self.module.instances[number]
                role = self.library.role(instance.cell)
                if role == "scan" and pin == "SCD":
                    sinks.append(("scan", number, pin, parity))
                elif role == "latch" and pin == "D":
                    sinks.append(("latch", number, pin, parity))
                elif role == "copy" and pin == "scan_in":
                    sinks.append(("copy", number, pin, parity))
                elif role in ("logic", "pad_in", "pad_out"):
                    known = self.known(instance)
                    known.pop(pin, None)
                    for output in self.library.outputs(instance.cell):
                        out_net = self.net(instance, output)
                        if out_net is None or out_net in seen:
                            continue
                        flip = self.library.passes(instance.cell, output, pin, known)
                        if flip is not None:
                            seen[out_net] = parity ^ flip
                            queue.append(out_net)
        return sinks

    def clock(self, net):
        """Port that clocks a register in shift mode, and whether it arrives inverted."""
        inverted = 0
        for _ in range(200):
            if self.module.direction.get(net) == "input":
                if self.parent is None:
                    return net, inverted
                root, flip = self.parent.clock(self.parent.net(self.instance, net))
                return root, inverted ^ flip if flip is not None else None
            if net not in self.module.drivers:
                return "undriven", None
            number, pin = self.module.drivers[net]
            instance = self.module.instances[number]
            role = self.library.role(instance.cell)
            if role == "gate":
                net = self.net(instance, "CLK")
            elif role == "pad_in":
                net = self.net(instance, "pad")
            elif role == "logic":
                known = self.known(instance)
                paths = []
                for name in self.library.cells[instance.cell].inputs:
                    if name in known:
                        continue
                    flip = self.library.passes(instance.cell, pin, name, known)
                    if flip is not None:
                        paths.append((name, flip))
                if len(paths) != 1:
                    return f"logic at {self.prefix}{instance.name}", None
                net = self.net(instance, paths[0][0])
                inverted ^= paths[0][1]
            else:
                return f"{role} {self.prefix}{instance.name}", None
            if net is None:
                return "undriven", None
        return "a loop", None


# ---- Chains -----------------------------------------------------------------

class Chain:
    def __init__(self, number):
        self.number     = number
        self.flops      = []
        self.lockups    = 0
        self.parity     = 0
        self.clocks     = []
        self.error      = None
        self.seen       = set()
        self.steps      = []
        self.last_clock = None
        self.lockup     = False


def walk(view, start, chain, copies, top_level):
    """Follows a chain from a net to a port of the view's module."""
    net = start
    while True:
        sinks = view.follow(net)
        if not sinks:
            return None, f"open after {len(chain.flops)} flops, at net {view.prefix}{net}"
        if len(sinks) > 1:
            names = []
            for kind, where, _, _ in sinks[:3]:
                names.append(where if kind == "port" else view.prefix + view.module.instances[where].name)
            return None, f"net {view.prefix}{net} feeds {len(sinks)} scan inputs ({', '.join(names)})"
        kind, where, _, parity = sinks[0]
        chain.parity ^= parity
        if kind == "port":
            return where, None
        instance = view.module.instances[where]
        name = view.prefix + instance.name
        if name in chain.seen:
            return None, f"loops back to {name}"
        chain.seen.add(name)

        # the copy unit's own chain, scan_in to scan_out
        if kind == "copy":
            port, error = walk(copies[name], copies[name].module.find("scan_in"), chain, copies, False)
            if error:
                return None, error
            if port != "scan_out":
                return None, f"{name} chain leaves on {port}"
            net = view.net(instance, "scan_out")
            continue

        # flop or lockup latch, with the clock edge or level that moves it
        if kind == "scan":
            clock, inverted = view.clock(view.net(instance, "CLK"))
            if inverted is None:
                return None, f"no clock port found for {name} ({clock})"
            if chain.last_clock not in (None, clock) and not chain.lockup:
                return None, f"clock changes from {chain.last_clock} to {clock} at {name} without a lockup latch"
            chain.flops.append((name, top_level))
            chain.clocks.append(clock)
            chain.steps.append(("fall" if inverted else "rise", name))
            chain.last_clock = clock
            chain.lockup = False
        else:
            enable = "GATE_N" if view.net(instance, "GATE_N") is not None else "GATE"
            clock, inverted = view.clock(view.net(instance, enable))
            if inverted is None:
                return None, f"no clock port found for latch {name} ({clock})"
            open_high = (enable == "GATE") ^ inverted
            chain.steps.append(("high" if open_high else "low", name))
            chain.lockups += 1
            chain.lockup = True

        # Q carries the chain unless only Q_N reaches a scan input
        net = view.net(instance, "Q")
        inverted = view.net(instance, "Q_N")
        if inverted is not None and (net is None or not view.follow(net)) and view.follow(inverted):
            chain.parity ^= 1
            net = inverted
        if net is None:
            return None, f"{name} drives nothing"


def shift_cycles(steps):
    """Records from a bit's application to its arrival on the chain output.

    Time runs in half periods, rising edges at even and falling edges at odd
    values. The testbench applies a bit 10 ns after a rising edge and records
    the output 39 ns after it (0.5 and 1.95 half periods).
    """
    time = 0.5
    for kind, _ in steps:
        if kind == "rise":
            time = 2 * (int(time) // 2) + 2
        elif kind == "fall":
            time = 2 * ((int(time) + 1) // 2) + 1
        elif kind == "low" and time % 2 < 1:
            time = 2 * (int(time) // 2) + 1
        elif kind == "high" and time % 2 >= 1:
            time = 2 * (int(time) // 2) + 2
        time += 0.01
    return max(0, int(-(-(time - 1.95) // 2)))


def trace(chip, copies):
    chains = []
    for number in range(CHAINS):
        chain = Chain(number)
        start = chip.module.find(HEAD.format(number))
        port, error = walk(chip, start, chain, copies, True)
        if error is None and port != TAIL.format(number):
            error = f"leaves on {port}"
        chain.error = error
        chains.append(chain)
    return chains


def scan_flops(view, copies):
    names = set()
    for instance in view.module.instances:
        role = view.library.role(instance.cell)
        if role == "scan":
            names.add(view.prefix + instance.name)
        elif role == "copy":
            names |= scan_flops(copies[view.prefix + instance.name], copies)
    return names


def build_views(modules, library):
    chip_module = modules[TOP]
    seeds = {}
    for port, value in SHIFT_PORTS.items():
        seeds[port] = value
    chip = View(chip_module, library, seeds, [TAIL.format(number) for number in range(CHAINS)])
    copies = {}
    for instance in chip_module.instances:
        if library.role(instance.cell) != "copy":
            continue
        copy_module = modules[COPY]
        seeds = {}
        for pin, bits in instance.pins.items():
            names = copy_module.bits(pin)
            for name, bit in zip(names, bits):
                value = chip.value.get(chip_module.find(bit))
                if value is not None and copy_module.direction.get(name) == "input":
                    seeds[name] = value
        copies[instance.name] = View(copy_module, library, seeds, ["scan_out"], instance.name + "/", chip, instance)
    return chip, copies


# ---- Bad inputs -------------------------------------------------------------

def chip_flop(chains, chip, number, position):
    own = [name for name, top_level in chains[number].flops if top_level]
    if chains[number].error or position < 1 or position > len(own):
        stop(f"chain {number} has no traced flop {position} to edit")
    for instance in chip.module.instances:
        if instance.name == own[position - 1]:
            return instance
    stop(f"flop {own[position - 1]} not found")


def apply_edit(case, chains, chip, path, target):
    """Writes a copy of the chip netlist with the case's edit."""
    with open(path) as handle:
        text = handle.read()
    changes = []
    if "swap" in case:
        (first_chain, first_position), (second_chain, second_position) = case["swap"]
        first = chip_flop(chains, chip, first_chain, first_position)
        second = chip_flop(chains, chip, second_chain, second_position)
        changes.append((first, "SCD", second.text["SCD"]))
        changes.append((second, "SCD", first.text["SCD"]))
    if "hold" in case:
        number, position = case["hold"]
        changes.append((chip_flop(chains, chip, number, position), "SCE", "(1'b0)"))
    for instance, pin, new in sorted(changes, key=lambda change: -change[0].start):
        statement = text[instance.start:instance.end]
        old = "." + pin + instance.text[pin]
        if statement.count(old) != 1:
            stop(f"cannot edit pin {pin} of {instance.name}")
        text = text[:instance.start] + statement.replace(old, "." + pin + new) + text[instance.end:]
        print(f"- edit: {instance.name} {pin} {instance.text[pin]} to {new}")
    with open(target, "w") as handle:
        handle.write(text)


# ---- Flush ------------------------------------------------------------------

def patterns(length, seed):
    generator = random.Random(seed)
    result = []
    for number in range(CHAINS):
        bits = PATTERN_HEAD + [generator.randint(0, 1) for _ in range(length - len(PATTERN_HEAD))]
        result.append(bits)
    return result


def judge(chain, sent, received, checked):
    """One PASS or FAIL line for a chain from its simulated output."""
    length = shift_cycles(chain.steps)
    sent_text = "".join(str(bit ^ chain.parity) for bit in sent)
    total = len(received)
    window = received[length:length + checked] if chain.error is None else ""
    unknown = [cycle for cycle in range(length, min(total, length + checked))
               if received[cycle] not in "01"] if chain.error is None else []
    arrival = received.find(sent_text[:checked])
    if chain.error is None and not unknown and window == sent_text[:checked]:
        return True, f"returned after {length} cycles"
    if unknown:
        return False, f"eg_data[{chain.number}] is {received[unknown[0]]} in cycle {unknown[0]}"
    if arrival >= 0:
        measured = f"pattern returned after {arrival} cycles"
    else:
        measured = "pattern never returned"
    if chain.error is not None:
        return False, f"{chain.error}; {measured}"
    return False, f"{measured}, {length} expected from the trace"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chip", default="build/sweetgale/6_final.v")
    parser.add_argument("--copy", default="build/lzs_copy/6_final.v")
    parser.add_argument("--out", default="build/scan/flush")
    parser.add_argument("--edit", help="bad input: a case of tests/cases that breaks chains")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # tools and files
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"{tool} not found")
    if "PDK_ROOT" not in os.environ:
        stop("PDK_ROOT is not set")
    kit_root = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    models = [os.path.join(kit_root, path) for path in KIT]
    liberty = os.path.join(kit_root, LIBERTY)
    cells_model = os.path.join(kit_root, CELLS)
    for path in models + [liberty, cells_model, MACRO, TESTBENCH, args.chip, args.copy] + \
            ([args.edit] if args.edit else []):
        if not os.path.isfile(path):
            stop(f"missing file {path}")
    os.makedirs(args.out, exist_ok=True)

    # netlists and cells
    modules = read_netlist(args.chip)
    copy_modules = read_netlist(args.copy)
    if TOP not in modules:
        stop(f"{args.chip} holds no module {TOP}")
    if COPY not in copy_modules:
        stop(f"{args.copy} holds no module {COPY}")
    modules[COPY] = copy_modules[COPY]
    library = Library(read_liberty(liberty), modules)
    chip, copies = build_views(modules, library)
    chains = trace(chip, copies)
    chip_netlist = args.chip

    # bad input
    expected = None
    if args.edit:
        try:
            with open(args.edit) as handle:
                case = json.load(handle)
            expected = set(case["fail"])
        except (OSError, ValueError, KeyError) as error:
            stop(f"cannot read {args.edit}: {error}")
        chip_netlist = os.path.join(args.out, f"{TOP}.v")
        apply_edit(case, chains, chip, args.chip, chip_netlist)
        modules = read_netlist(chip_netlist)
        modules[COPY] = copy_modules[COPY]
        library = Library(library.cells, modules)
        chip, copies = build_views(modules, library)
        chains = trace(chip, copies)

    # flops on no chain
    covered = {name for chain in chains for name, _ in chain.flops}
    orphans = sorted(scan_flops(chip, copies) - covered)
    traced = [len(chain.flops) for chain in chains if chain.error is None]
    longest = max(traced + [len(scan_flops(chip, copies)) // CHAINS])

    # Icarus loses bits behind a clock tree when every flop switches in zero
    # time, so a run-time copy of the cell models gives Q 0.1 ns of delay.
    cells_copy = os.path.join(args.out, "sg13g2_stdcell_q.v")
    with open(cells_model) as handle:
        text = handle.read()
    text, count = re.subn(r"buf \((Q|Q_N), int_fwire_(IQ|IQN)\);", r"buf #0.1 (\1, int_fwire_\2);", text)
    if count == 0:
        stop(f"no flop outputs to delay in {cells_model}")
    with open(cells_copy, "w") as handle:
        handle.write(text)
    stubs = os.path.join(args.out, "stubs.v")
    with open(stubs, "w") as handle:
        handle.write(STUBS)

    # stimulus
    checked = longest + PATTERN_EXTRA
    cycles = checked + longest + 2
    sent = patterns(cycles, args.seed)
    stimulus = os.path.join(args.out, "stimulus.hex")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            word = sum(sent[number][cycle] << number for number in range(CHAINS))
            handle.write(f"{word:02x}\n")

    # compile and simulate
    image = os.path.join(args.out, "flush.vvp")
    status, lines = run(["iverilog", "-g2012", "-s", TB_TOP, "-o", image, cells_copy, stubs] + models
                        + [MACRO, args.copy, chip_netlist, TESTBENCH],
                        os.path.join(args.out, "compile.log"), args.timeout)
    notes = [line for line in lines if line.strip() and not NOISE.search(line)]
    if status != 0 or not os.path.isfile(image):
        for line in notes[:20]:
            print(f"- {line}")
        stop(f"iverilog exit {status}, log {args.out}/compile.log")
    response = os.path.join(args.out, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    status, lines = run(["vvp", "-n", image, f"+cycles={cycles}", f"+stimulus={stimulus}",
                         f"+response={response}"], os.path.join(args.out, "run.log"), args.timeout)
    if status != 0 or f"SCAN TB DONE {cycles} cycles" not in lines:
        stop(f"vvp exit {status} without finishing the flush, log {args.out}/run.log")
    with open(response) as handle:
        words = [line.strip() for line in handle if line.strip()]
    if len(words) != cycles or any(len(word) != CHAINS for word in words):
        stop(f"{response} holds {len(words)} of {cycles} records")

    # one line a chain
    results = {}
    for chain in chains:
        received = "".join(word[CHAINS - 1 - chain.number] for word in words)
        passed, detail = judge(chain, sent[chain.number], received, checked)
        results[chain.number] = passed
        clocks = sorted(set(chain.clocks)) or ["none"]
        inside = sum(1 for _, top_level in chain.flops if not top_level)
        falling = [name for kind, name in chain.steps if kind == "fall"]
        print(f"{'PASS' if passed else 'FAIL'}  chain {chain.number}  {'/'.join(clocks):<9}"
              f"{len(chain.flops):>6} flops{inside:>5} in copy unit{len(falling):>3} on falling edge"
              f"{chain.lockups:>3} lockups  {detail}")

    # A falling-edge flop right behind a rising-edge one takes that flop's
    # new value at the first unload edge, so the bit it captured is never seen.
    for chain in chains:
        for (kind, name), (next_kind, next_name) in zip(chain.steps, chain.steps[1:]):
            if kind == "rise" and next_kind == "fall":
                print(f"- chain {chain.number}: captured bit of {name} is lost to falling-edge flop {next_name}")
    if orphans:
        print(f"FAIL  {len(orphans)} scan flops on no chain, such as {', '.join(orphans[:3])}")
    print(f"- {cycles} shift cycles, pattern of {checked} bits, log {args.out}/run.log")

    # a bad input must fail on its named chains and only there
    if expected is not None:
        failed = {number for number, passed in results.items() if not passed}
        if failed == expected and not orphans:
            names = ", ".join(map(str, sorted(failed)))
            print(f"PASS  {args.edit}: chain{'s' if len(failed) > 1 else ''} {names} failed as expected")
            return 0
        print(f"FAIL  {args.edit}: chains {sorted(failed)} failed, {sorted(expected)} expected")
        return 1

    verdict = all(results.values()) and not orphans
    print("SCAN PASS" if verdict else "SCAN FAIL")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
