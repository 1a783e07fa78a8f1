# -----------------------------------------------------------------------------
# make_cases.py
# Testbench cases from the reference model
# -----------------------------------------------------------------------------
"""Writes tests/cases/NAME.hex for each run of the testbench.

A case is one $readmemh image of 32-bit words:

  word 0              format 32'h5a5a0001
  word 1              frame count
  word 16 + 8*k       frame k: ingress start, ingress length, egress start,
                      egress length, flags, context, trigger byte, victim
  word 32'h1000 on    ingress bytes, four to a word, lowest byte first
  word 32'h20000 on   expected egress bytes, packed the same way

Frame flags: bit 0 no ig_eof (the next ig_sof cuts the frame), bit 1 wait
until all earlier frames have left egress, bit 2 the run's action starts in
this frame, bit 3 first frame of the measured window, bit 4 a miss is
expected, bit 5 egress stalls while this frame is sent, bits 31:16 idle
ig_clk cycles before the frame. Bit 6 marks bytes sent without ig_sof,
which the chip discards, so they have no egress frame. Bit 7 holds egress
from this frame on until ig_ready has been low for 1,000 core cycles, and
bit 8 keeps the frame back for a later step of the run.

The victim word is one more than the context whose slot the frame's miss
spills, or 0 when the frame hits or takes an empty slot.
"""

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import lzs_compress as lzs  # noqa: E402
import lzs_model as model  # noqa: E402

ROOT       = HERE.parent
CASES      = ROOT / "tests" / "cases"
FORMAT     = 0x5A5A0001
TABLE_BASE = 16
IG_BASE    = 0x1000
EG_BASE    = 0x20000
CASE_WORDS = 0x40000

NO_EOF  = 1 << 0
DRAIN   = 1 << 1
TRIGGER = 1 << 2
MEASURE = 1 << 3
MISS    = 1 << 4
STALL   = 1 << 5
NO_SOF  = 1 << 6
HOLD    = 1 << 7
LATER   = 1 << 8


# -----------------------------------------------------------------------------
# Case builder
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.chip = model.Chip()
        self.residency = model.Residency()
        self.frames = []
        self.ingress = bytearray()
        self.egress = bytearray()

    def history(self, context, reset=False):
        if reset:
            return b"", 0
        state = self.chip.context(context)
        return bytes(state.history), state.depth

    def add(self, context, payload, reset=False, flags=0, gap=0, trigger=0, extra=b"", cut=None, header=None):
        """One frame: header, payload and extra bytes driven; cut keeps only that many bytes."""
        header = bytes([context, 1 if reset else 0]) if header is None else header
        driven = header + bytes(payload) + bytes(extra)
        kept = driven if cut is None else driven[:cut]
        if flags & NO_SOF:
            self.frames.append([len(self.ingress), len(driven), len(self.egress), 0, flags | (gap << 16), context, trigger, 0])
            self.ingress += driven
            return b""
        length_error = bool(flags & NO_EOF) or len(kept) > model.MAX_FRAME_BYTES or len(kept) < 2
        kept = kept[:model.MAX_FRAME_BYTES]
        number, frame_flags, payload_kept = model.header_of(kept)
        victim = 0
        if not self.residency.lookup(context):
            victim = 0 if self.residency.evicted is None else self.residency.evicted + 1
            flags |= MISS
            if self.residency.filled(context) and not frame_flags & 1:
                self.chip.fill(context)
        expected = self.chip.frame(number, frame_flags, payload_kept, length_error)
        sent = kept if flags & NO_EOF else driven
        self.frames.append([len(self.ingress), len(sent), len(self.egress), len(expected),
                            flags | (gap << 16), context, trigger, victim])
        self.ingress += sent
        self.egress += expected
        return expected

    def synth(self, context, size, reset=False, head=(), **options):
        """A frame of size decoded bytes made by the token generator, after head tokens."""
        history, depth = self.history(context, reset)
        tokens = list(head)
        plain = model.decode(lzs.encode(tokens + [("end",)]), history, depth)[0] if head else b""
        more, _ = lzs.synthesize(self.rng, history + plain, min(2048, depth + len(plain)), max(0, size - len(plain)), **options)
        return lzs.encode(tokens + more)

    def frame(self, context, size, reset=False, flags=0, gap=0, trigger=0, head=(), **options):
        return self.add(context, self.synth(context, size, reset, head, **options), reset, flags, gap, trigger)

    def write(self):
        words = [0] * CASE_WORDS
        words[0] = FORMAT
        words[1] = len(self.frames)
        words[2] = len(self.ingress)
        words[3] = len(self.egress)
        for index, entry in enumerate(self.frames):
            words[TABLE_BASE + 8 * index:TABLE_BASE + 8 * index + 8] = entry
        if TABLE_BASE + 8 * len(self.frames) > IG_BASE or IG_BASE + len(self.ingress) // 4 >= EG_BASE:
            raise ValueError(f"case {self.name} does not fit")
        for base, data in ((IG_BASE, self.ingress), (EG_BASE, self.egress)):
            for index in range(0, len(data), 4):
                chunk = data[index:index + 4]
                words[base + index // 4] = int.from_bytes(bytes(chunk) + bytes(4 - len(chunk)), "little")
        last = max(EG_BASE + (len(self.egress) + 3) // 4, 16)
        lines = [f"// generated by model/make_cases.py from model/lzs_model.py; do not edit ({self.name})"]
        for start, stop in ((0, TABLE_BASE + 8 * len(self.frames)), (IG_BASE, IG_BASE + (len(self.ingress) + 3) // 4), (EG_BASE, last)):
            lines.append(f"@{start:x}")
            lines += [f"{word:08x}" for word in words[start:stop]]
        CASES.mkdir(parents=True, exist_ok=True)
        (CASES / f"{self.name}.hex").write_text("\n".join(lines) + "\n")
        misses = sum(1 for entry in self.frames if entry[4] & MISS)
        print(f"{self.name}: {len(self.frames)} frames, {len(self.ingress)} bytes in, {len(self.egress)} bytes out, "
              f"{misses} predicted misses")


# -----------------------------------------------------------------------------
# Sustained workload
# -----------------------------------------------------------------------------

def workload():
    case = Case("workload", 12)

    # warm-up, every context written once
    for context in range(64):
        case.frame(context, 512, reset=True, ratio=1.5)

    # measured frames, one miss in four
    last_use = {context: index for index, context in enumerate(range(64))}
    for index in range(40):
        resident = case.residency.resident()
        if index % 4 == 3:
            choices = [context for context in range(64) if context not in resident]
            context = min(choices, key=lambda number: last_use[number])
        else:
            context = case.rng.choice(resident[-4:])
        last_use[context] = 64 + index
        flags = (DRAIN | MEASURE) if index == 0 else 0
        case.frame(context, 1500, flags=flags, ratio=1.5)
    case.write()


# -----------------------------------------------------------------------------
# Resets in mid-traffic
# -----------------------------------------------------------------------------

def resets(name, seed, trigger_at=8):
    case = Case(name, seed)
    for index in range(18):
        near = trigger_at - 2 <= index <= trigger_at + 2
        if near:
            context = 100 + index
            reset = True
        elif index < trigger_at:
            context = index % 4
            reset = index < 4
        else:
            context = 200 + index
            reset = True
        size = 1400 if index == trigger_at else 1000 if index == trigger_at + 1 else case.rng.randint(200, 700)
        flags = TRIGGER if index == trigger_at else 0
        case.frame(context, size, reset=reset, flags=flags, trigger=120, ratio=case.rng.choice([1.2, 1.5, 2.0]))

    # one frame each side of a short rst_n on a slow ig_clk
    if name == "rst_chip":
        for context in (240, 241):
            case.frame(context, 200, reset=True, flags=LATER, ratio=1.5)

    # a short frame between two core resets on an idle chip
    if name == "rst_core":
        case.frame(242, 24, reset=True, flags=LATER, ratio=1.5)
    case.write()


# -----------------------------------------------------------------------------
# Frame errors and decode errors
# -----------------------------------------------------------------------------

def errors():
    case = Case("errors", 3)
    rng = case.rng

    # context 20: normal history first
    case.frame(20, 300, reset=True, ratio=1.5)

    # oversized: literal run cut at 2,040 bytes, more bytes dropped
    case.add(21, lzs.encode(lzs.literal_run(bytes(rng.randrange(256) for _ in range(1900)))), reset=True)

    # no ig_eof: complete payload, then a payload cut inside
    case.add(22, case.synth(22, 200, reset=True, ratio=1.5), reset=True, flags=NO_EOF)
    case.add(23, case.synth(23, 400, reset=True, ratio=1.5), reset=True, flags=NO_EOF, cut=150)
    case.frame(20, 200, ratio=1.5)

    # 11-bit offset of 0 after a few tokens
    history, depth = case.history(20)
    tokens, _ = lzs.synthesize(rng, history, depth, 100, ratio=1.5)
    case.add(20, lzs.encode(lzs.with_zero_offset(tokens, len(tokens) // 2)))

    # offset past the valid count, on a context with a short history
    case.frame(24, 40, reset=True, ratio=1.2)
    case.add(24, lzs.encode([("lit", 0x55), ("copy", 42, 5), ("end",)]))

    # payload without end marker
    history, depth = case.history(20)
    tokens, _ = lzs.synthesize(rng, history, depth, 120, ratio=1.5)
    case.add(20, lzs.encode(lzs.without_end(tokens)))

    # more than 2,048 decoded bytes
    case.add(25, lzs.encode(lzs.overflowing(rng)), reset=True)

    # out-of-range offsets on a fresh context and on a reset frame of a used one
    case.add(26, lzs.encode([("lit", 1), ("lit", 2), ("copy", 1500, 4), ("end",)]))
    case.add(20, lzs.encode([("lit", 3), ("copy", 1500, 4, True), ("end",)]), reset=True)
    case.add(27, lzs.encode([("copy", 1, 4), ("end",)]))

    # 2,048 decoded bytes on a reset context, then a copy at offset 100
    full = [("lit", rng.randrange(256)) for _ in range(100)] + [("copy", 100, 1948), ("end",)]
    case.add(28, lzs.encode(full), reset=True)
    case.add(28, lzs.encode([("copy", 100, 40), ("lit", 9), ("copy", 2046, 20), ("end",)]))

    # payloads that end inside a token, and an overflow by a literal; the
    # last two end among the extension nibbles of a long length code
    for partial in ("0101", "10000001", "1100000011", "110000001111", "1100000011111111", "11000000111111",
                    "11000001111111111", "1000000000111111111111111111"):
        tokens = [("lit", rng.randrange(256)) for _ in range(5)] + [("copy", 3, 4)]
        bits = sum(lzs.token_bits(token) for token in tokens)
        while (bits + len(partial)) % 8:
            tokens.append(("lit", rng.randrange(256)))
            bits += 9
        case.add(34, lzs.encode(tokens + [("bits", int(partial, 2), len(partial))]), reset=True)
    full = [("lit", index & 0xFF) for index in range(48)] + [("copy", 48, 2000), ("lit", 7), ("end",)]
    case.add(35, lzs.encode(full), reset=True)

    # an empty frame, a header alone, a one-byte frame, bytes outside a frame
    case.add(29, lzs.encode([("end",)]), reset=True)
    case.add(30, b"", reset=True)
    case.add(31, b"", header=bytes([31]))
    case.add(0xEE, bytes(rng.randrange(256) for _ in range(40)), flags=NO_SOF)
    case.add(32, b"", header=bytes([32]), flags=NO_EOF)
    case.frame(33, 100, reset=True, ratio=1.5)
    for context in (20, 24, 25, 21):
        case.frame(context, 150, ratio=1.5)
    case.write()


# -----------------------------------------------------------------------------
# Ordering: window load, reference counts, oldest frame, eviction
# -----------------------------------------------------------------------------

def window_head(first, shift):
    """Copies of length 2 whose offsets run through 1 to 15 over the first bytes."""
    head = [("lit", 0x30 + shift)] if shift else []
    for index in range(8):
        head.append(("copy", (first + index) % 15 + 1, 2))
    return head


def ordering():
    case = Case("ordering", 7)
    rng = case.rng

    # window load on another unit: six contexts in turn
    contexts = [40, 41, 42, 43, 44, 45]
    for context in contexts:
        case.frame(context, rng.randint(60, 400), reset=True, ratio=1.5)
    for index in range(30):
        context = contexts[index % 6]
        case.frame(context, rng.choice([30, 90, 250, 600]), head=window_head(index % 15, index >= 15), ratio=1.5)

    # reference counts: eight resident slots, the oldest one kept by a waiting hit
    order = [55, 50, 51, 52, 53, 54, 56, 57]
    for index, context in enumerate(order):
        case.frame(context, 300, reset=True, flags=DRAIN if index == 0 else 0, ratio=1.5)
    for index, context in enumerate([50, 51, 52, 53]):
        case.frame(context, 1800, flags=DRAIN if index == 0 else 0, ratio=1.3)
    case.frame(55, 200, mix={"far": 3, "near": 1, "lit": 1}, ratio=2.0)
    case.frame(54, 200, mix={"far": 3, "lit": 1}, ratio=2.0)
    case.frame(56, 200, mix={"far": 3, "lit": 1}, ratio=2.0)
    case.frame(59, 200, reset=True, ratio=1.5)
    case.frame(57, 200, mix={"far": 3, "lit": 1}, ratio=2.0)
    case.frame(55, 300, mix={"far": 3, "lit": 1}, ratio=2.0)

    # reference counts with egress held: three full frames take the pages,
    # so the next frame stays bound to the least recently looked-up slot
    for index, context in enumerate([62, 63, 64, 65, 66, 67, 68, 69]):
        case.frame(context, 300, reset=True, flags=DRAIN if index == 0 else 0, ratio=1.5)
    for index, context in enumerate([63, 64, 65]):
        full = [("lit", rng.randrange(256)), ("copy", 1, 2047), ("end",)]
        case.add(context, lzs.encode(full), flags=(DRAIN | STALL) if index == 0 else 0)
    case.frame(62, 600, mix={"far": 3, "near": 1, "lit": 1}, ratio=2.0)
    for context in (63, 64, 65, 66, 67, 68, 69):
        case.frame(context, 8, mix={"near": 1, "lit": 1})
    case.frame(71, 100, reset=True, ratio=1.5)
    case.frame(62, 300, mix={"far": 3, "lit": 1}, ratio=2.0)

    # short history kept across eviction
    case.frame(60, 50, reset=True, ratio=1.2)
    for context in range(70, 79):
        case.frame(context, 100, reset=True, ratio=1.5)
    case.add(60, lzs.encode([("copy", 50, 6), ("copy", 3, 10), ("lit", 1), ("copy", 60, 4), ("end",)]))
    for context in range(79, 88):
        case.frame(context, 100, reset=True, ratio=1.5)
    history, depth = case.history(60)
    case.add(60, lzs.encode([("copy", depth - 5, 3), ("copy", depth + 4, 2), ("end",)]))

    # full history across eviction
    case.frame(61, 2048, reset=True, ratio=1.5)
    for context in range(88, 97):
        case.frame(context, 100, reset=True, ratio=1.5)
    history, depth = case.history(61)
    tokens, _ = lzs.synthesize(rng, history[-2045:], min(depth, 2045), 300, mix={"far": 4, "lit": 1}, ratio=2.0)
    case.add(61, lzs.encode([("copy", 2047, 3)] + tokens))

    # a miss followed by long hits, with egress held
    case.frame(97, 300, flags=DRAIN, reset=True, ratio=1.5)
    for context in (90, 91, 92, 93, 94, 95, 96):
        case.frame(context, 100, ratio=1.5)
    case.frame(60, 600, flags=STALL, ratio=1.5)
    for context in (97, 90, 91, 92, 93, 94):
        case.frame(context, 2000, ratio=1.1)
    case.write()


# -----------------------------------------------------------------------------
# Slot protocol: the directed cases of the model check
# -----------------------------------------------------------------------------

def slots():
    case = Case("slots", 19)
    rng = case.rng
    resident = list(range(120, 128))
    spilled = 130
    a, b, c, d, e, f, g, h = resident

    # Z written and evicted, then A to H resident in that order
    def settle(first=True):
        case.frame(spilled, 60, reset=first, flags=DRAIN, ratio=1.5)
        for context in resident:
            case.frame(context, 40, reset=first, ratio=1.5)

    def long_frame(context, flags=0):
        tokens = [("lit", rng.randrange(256)), ("copy", 1, 2047), ("end",)]
        case.add(context, lzs.encode(tokens), flags=flags)

    # miss before long hits
    settle(first=True)
    case.frame(spilled, 300, flags=DRAIN, ratio=1.5)
    for context in (b, c, d, e, f, g):
        long_frame(context)

    # reserve after a short oldest; Z evicts B here, so the long frames
    # go to the next three slots
    settle(first=False)
    case.frame(a, 1500, flags=DRAIN, ratio=1.5)
    case.frame(spilled, 300, ratio=1.5)
    for context in (c, d, e):
        long_frame(context)

    # sequence reuse with egress held
    settle(first=False)
    for index in range(20):
        flags = (DRAIN | HOLD) if index == 0 else 0
        case.frame(resident[index % 5], 10, flags=flags, ratio=1.5)

    # full count across eviction
    settle(first=False)
    case.frame(a, 1100, flags=DRAIN, ratio=1.5)
    case.frame(a, 1000, ratio=1.5)
    for context in range(140, 148):
        case.frame(context, 100, reset=True, ratio=1.5)
    history, depth = case.history(a)
    tokens, _ = lzs.synthesize(rng, history, depth, 200, ratio=1.5)
    case.add(a, lzs.encode([("copy", 2047, 2)] + tokens))

    # same context back to back
    settle(first=False)
    case.frame(a, 2000, flags=DRAIN, ratio=1.5)
    case.frame(a, 400, head=window_head(0, 0), ratio=1.5)

    # passed-over busy slot; with a queue of eight, Z is looked up only once
    # A has left, so its victim is A, the least recently used slot
    settle(first=False)
    for context in (a, b, c, d):
        long_frame(context, flags=DRAIN if context == a else 0)
    for context in (e, f, g, h):
        case.frame(context, 30, ratio=1.5)
    case.frame(spilled, 200, ratio=1.5)

    # two frames ready together
    settle(first=False)
    case.add(a, lzs.encode([("lit", 0x41), ("end",)]), flags=DRAIN)
    case.add(b, lzs.encode([("lit", 0x42), ("end",)]))

    # two frames of one context wait for its fill, six queue entries apart;
    # every frame here has one header, so the frame number gives the entry
    settle(first=False)
    while len(case.frames) % 8 != 0:
        case.frame(h, 20, ratio=1.5)
    case.frame(spilled, 120, flags=DRAIN, ratio=1.5)
    for context in (b, c, d, e, f):
        case.frame(context, 30, ratio=1.5)
    case.frame(spilled, 120, ratio=1.5)
    case.frame(b, 50, ratio=1.5)
    case.write()


# -----------------------------------------------------------------------------
# Other runs
# -----------------------------------------------------------------------------

def testmode():
    case = Case("testmode", 9)
    for index in range(6):
        case.frame(10 + index % 3, 300, reset=index < 3, ratio=1.5)
    case.write()


def rate():
    case = Case("rate", 11)
    rng = case.rng
    for context in (30, 31):
        run = bytes(rng.randrange(256) for _ in range(1810))
        case.add(context, lzs.encode(lzs.literal_run(run)), reset=True, flags=TRIGGER if context == 30 else 0)
    for context in (32, 33, 34, 35):
        run = bytes(rng.randrange(256) for _ in range(400))
        case.add(context, lzs.encode(lzs.literal_run(run)), reset=True, flags=DRAIN if context == 32 else 0)

    # first-byte delay on an idle chip: the last eight frames hit the same
    # slot, in turn with a window load and with the reset flag and no load
    case.frame(36, 300, reset=True, flags=DRAIN, ratio=1.5)
    for index in range(8):
        run = bytes(rng.randrange(256) for _ in range(200 + 7 * index))
        case.add(36, lzs.encode(lzs.literal_run(run)), reset=index % 2 == 1, flags=DRAIN)
    case.write()


def registers():
    case = Case("regs", 13)
    case.frame(1, 200, reset=True, ratio=1.5)
    case.add(2, lzs.encode([("lit", 1), ("copy", 9, 2), ("end",)]), reset=True)
    case.frame(1, 200, ratio=1.5)
    case.add(3, case.synth(3, 300, reset=True, ratio=1.5), reset=True, flags=NO_EOF, cut=100)
    case.frame(1, 200, ratio=1.5)
    case.write()


def sleep():
    case = Case("sleep", 29)

    # before any reset: hits on eight contexts, and every sixth frame on one
    # of two more, so that some wakes spill and fill
    for index in range(33):
        context = (8 + index // 6 % 2) if index % 6 == 5 else index % 8
        case.frame(context, case.rng.choice([20, 60, 150, 300]), reset=index < 8, ratio=1.5)

    # a miss that fills, sent once every gate has closed
    spilled = [context for context in range(10) if case.residency.filled(context) and context not in case.residency.resident()]
    case.frame(spilled[0], 200, ratio=1.5)

    # around the resets every frame clears its history
    for index in range(30):
        case.frame(64 + index % 12, case.rng.choice([20, 60, 150]), reset=True, ratio=1.5)
    case.write()


def sleep_status():
    case = Case("sleep_status", 31)
    case.frame(40, 200, reset=True, ratio=1.5)
    case.frame(41, 300, reset=True, ratio=1.5)
    case.frame(40, 300, ratio=1.5)
    case.frame(42, 100, reset=True, ratio=1.5)
    case.write()


def mix():
    case = Case("mix", 17)
    rng = case.rng
    for index in range(70):
        context = rng.choice(range(150, 166))
        reset = rng.random() < 0.1
        size = rng.choice([0, 1, 2, 17, 100, 400, 900, 1500, 2000, 2048])
        mixture = rng.choice([None, {"lit": 1, "short": 4, "mid": 2}, {"lit": 1, "far": 3, "long": 2}])
        ratio = rng.choice([None, 1.2, 1.5, 3.0])
        gap = rng.choice([0, 0, 0, 3, 40])
        case.frame(context, size, reset=reset, gap=gap, mix=mixture, ratio=ratio)
    case.write()


# -----------------------------------------------------------------------------
# Fills and the context-written map
# -----------------------------------------------------------------------------

def spilled_image(case, first):
    """Context first with four literals, then eight more contexts, the last of which evicts it."""
    case.add(first, lzs.encode(lzs.literal_run(bytes([0x11, 0x22, 0x33, 0x44]))), reset=True)
    for context in range(first + 1, first + 9):
        case.add(context, lzs.encode([("lit", context), ("end",)]), reset=True)
    if first in case.residency.resident():
        raise ValueError(f"case {case.name}: context {first} still resident")


def fill_read():
    case = Case("fill_read", 41)
    spilled_image(case, 0x60)

    # the last two image words, newest first
    expected = case.add(0x60, lzs.encode([("copy", 2, 2), ("copy", 6, 2), ("end",)]))
    if expected != bytes([0x60, 0x33, 0x44, 0x11, 0x22, 0x00]):
        raise ValueError(f"fill_read: model gives {expected.hex()}")
    case.write()


def rst_core_map():
    case = Case("rst_core_map", 43)
    spilled_image(case, 0x64)

    # sent after the core reset, which empties the slots
    expected = case.add(0x64, lzs.encode([("copy", 4, 4), ("end",)]), flags=LATER)
    if expected != bytes([0x64, 0x11, 0x22, 0x33, 0x44, 0x00]):
        raise ValueError(f"rst_core_map: model gives {expected.hex()}")
    case.write()


# -----------------------------------------------------------------------------
# Egress reset around a frame's context byte
# -----------------------------------------------------------------------------

def rst_egress_unsent(steps=12):
    case = Case("rst_egress_unsent", 47)

    # held at the status byte of the first frame, then right after it
    for context in (0x70, 0x73):
        flags = DRAIN if context == 0x73 else 0
        case.frame(context, 300, reset=True, flags=flags, ratio=1.5)
        case.frame(context + 1, 200, reset=True, ratio=1.5)
        case.frame(context + 2, 100, reset=True, ratio=1.5)

    # the reset lands a little later after the second ingress byte each time
    for step in range(steps):
        case.frame(0x80, 60, reset=True, flags=DRAIN | TRIGGER, trigger=2, ratio=1.5)
        case.frame(0x81, 40, reset=True, ratio=1.5)
    case.write()


# -----------------------------------------------------------------------------
# Ingress reset with bytes taken but not yet stored
# -----------------------------------------------------------------------------

def rst_ingress_taken():
    case = Case("rst_ingress_taken", 53)
    rng = case.rng

    def literals(count):
        return lzs.encode(lzs.literal_run(bytes(rng.randrange(256) for _ in range(count))))

    # ninth frame behind a full frame queue: a header alone, then one with ig_eof
    for last in (dict(flags=NO_EOF, cut=2), dict()):
        for index in range(8):
            case.add(0x90, literals(16), reset=index == 0, flags=DRAIN if index == 0 else 0)
        header_only = case.add(0x91, literals(20) if last else b"", reset=True, flags=TRIGGER | last.get("flags", 0),
                               cut=last.get("cut"))
        if header_only != bytes([0x91, 0x03 if last else 0x01]):
            raise ValueError(f"rst_ingress_taken: ninth frame {header_only.hex()}")
        case.frame(0x93, 100, reset=True, ratio=1.5)

    # full rate, cut by the reset, so its egress is judged from the bytes taken
    case.add(0x94, literals(1500), reset=True, flags=DRAIN | TRIGGER, trigger=400)
    case.frame(0x95, 100, reset=True, ratio=1.5)

    # a 2,040-byte frame fills the buffer, and the next one waits in the port
    full = literals(1810)
    if len(full) + 2 != model.MAX_FRAME_BYTES:
        raise ValueError(f"rst_ingress_taken: full frame of {len(full) + 2} bytes")
    case.add(0x96, full, reset=True, flags=DRAIN)
    case.add(0x97, literals(40), reset=True, flags=NO_EOF | TRIGGER, cut=10)
    case.frame(0x98, 100, reset=True, ratio=1.5)
    case.write()


# -----------------------------------------------------------------------------
# Ingress reset at the edge where ig_ready falls
# -----------------------------------------------------------------------------

def rst_ingress_edge(steps=36, pairs=440):
    case = Case("rst_ingress_edge", 71)
    rng = case.rng

    # one literal run for each step of the reset sweep, cut near byte 115
    for step in range(steps):
        run = bytes(rng.randrange(256) for _ in range(200))
        case.add(0xE0, lzs.encode(lzs.literal_run(run)), reset=True, flags=TRIGGER, trigger=20)

    # Headers alone, 13 ig_clk cycles apart, each ending in a decode error.
    # One frame of each context comes first, then the resets start from the
    # first byte of a frame.
    for index in range(pairs):
        flags = DRAIN if index == 0 else 0 if index < 4 else TRIGGER
        expected = case.add(0xE4 + index % 4, b"", flags=flags, gap=9)
        if expected != bytes([0xE4 + index % 4, 0x01]):
            raise ValueError(f"rst_ingress_edge: two-byte frame {expected.hex()}")
    case.write()


# -----------------------------------------------------------------------------
# Reorder buffer pages
# -----------------------------------------------------------------------------

def pages(frames=3, tails=16):
    case = Case("pages", 59)
    rng = case.rng

    # Long frames under egress stalls, decoding side by side. No length here
    # ends one to three bytes short of a page, so the double releases below
    # stay at 16.
    for index in range(frames):
        size = rng.randint(1800, 2048)
        while size % 128 >= 125:
            size = rng.randint(1800, 2048)
        case.frame(0xA0 + index, size, reset=True, ratio=1.5)

    # Lengths one to three bytes short of a page, behind a full frame queue.
    # Sixteen pages released twice would leave the free page count at 64 on
    # an idle chip, which wraps to 0 and stalls the next frame.
    for index in range(tails):
        size = 128 * rng.randint(0, 3) + rng.choice([125, 126, 127])
        case.frame(0xB0 + index % 4, size, reset=index < 4, flags=HOLD if index == 0 else 0, ratio=1.5)
    case.frame(0xB4, 300, reset=True, flags=DRAIN, ratio=1.5)
    case.write()


def pages_reset(segments=6):
    case = Case("pages_reset", 67)
    rng = case.rng
    contexts = range(0xD0, 0xDC)

    # The testbench pulses rst_n at the trigger byte of the last frame of
    # each segment but the last. That frame is at least the twelfth, and
    # the frame queue holds eight, so at least four frames of the segment
    # have left egress before the pulse. The trigger byte is never the last
    # one, to avoid a pulse that catches the next frame's first byte, which
    # is decoded here after the reset.
    for segment in range(segments):
        count = rng.randint(12, 16)
        for index in range(count):
            pulse = index == count - 1 and segment < segments - 1
            context = rng.choice(contexts)
            reset = rng.random() < 0.2
            size = rng.choice([rng.randint(0, 400), rng.randint(400, 1500), rng.randint(1500, 2048),
                               128 * rng.randint(0, 15) + rng.choice([125, 126, 127])])
            if pulse:
                size = rng.randint(400, 2048)
            mixture = rng.choice([None, {"lit": 1, "short": 4, "mid": 2}, {"lit": 1, "far": 3, "long": 2}])
            ratio = rng.choice([1.2, 1.5, 2.0, 3.0])
            gap = rng.choice([0, 0, 0, 3, 40])
            payload = case.synth(context, size, reset, mix=mixture, ratio=ratio)
            if len(payload) + 2 > model.MAX_FRAME_BYTES:
                raise ValueError(f"pages_reset: frame of {len(payload) + 2} bytes")
            trigger = rng.randint(2, len(payload)) if pulse else 0
            case.add(context, payload, reset, flags=TRIGGER if pulse else 0, gap=gap, trigger=trigger)

        # rst_n leaves every context without history or image
        case.chip.reset()
        case.residency = model.Residency()
    case.write()


# -----------------------------------------------------------------------------
# Core clocks stopped in idle
# -----------------------------------------------------------------------------

def wake():
    case = Case("wake", 61)
    rng = case.rng

    # A decode error leaves IRQ_STATUS bit 0 set. The three long frames
    # arrive together, so that every copy unit decodes once.
    error = case.add(0xC0, lzs.encode([("lit", 0x11), ("copy", 5, 4), ("end",)]), reset=True)
    if error[-1] != 0x01:
        raise ValueError(f"wake: first frame has status {error[-1]:02x}")
    for context in (0xC1, 0xC2, 0xC3):
        case.add(context, lzs.encode([("lit", rng.randrange(256)), ("copy", 1, 2047), ("end",)]), reset=True)

    # held at the egress pins while the running core is timed
    case.frame(0xC4, 300, reset=True, flags=LATER, ratio=1.5)
    case.write()


def main():
    workload()
    resets("rst_ingress", 21)
    resets("rst_core", 22)
    resets("rst_egress", 23)
    resets("rst_chip", 24)
    errors()
    ordering()
    testmode()
    rate()
    registers()
    mix()
    slots()
    sleep()
    sleep_status()
    fill_read()
    rst_core_map()
    rst_egress_unsent()
    rst_ingress_taken()
    rst_ingress_edge()
    pages()
    pages_reset()
    wake()


if __name__ == "__main__":
    main()
