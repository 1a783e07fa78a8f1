# -----------------------------------------------------------------------------
# make_copy_cases.py
# Copy unit testbench cases from the reference model
# -----------------------------------------------------------------------------
"""Writes tests/cases/copy_NAME.hex for the copy unit testbench.

A case is one $readmemh image of 32-bit words:

  word 0              format 32'h5a5a0c01
  word 1              frame count
  word 16 + 16*k      frame k, fields below
  word 32'h1000 on    payload words, slot images and expected bytes

Frame fields: 0 payload base, 1 payload words, 2 disp_word, 3 disp_byte,
4 disp_length, 5 disp_position, 6 disp_depth, 7 flags, 8 slot image base,
9 expected base, 10 expected byte count, 11 expected decode error,
12 expected done_position, 13 expected done_depth, 14 cycles from the
accepting cycle to rst_n for an aborted frame, 15 idle cycles before the
dispatch.

Payload words are the ingress buffer words from disp_word on, with random
bytes in the lanes outside the payload. A slot image is the 512 slot words,
and expected bytes are packed four to a word, lowest byte first.

Flags: bit 0 disp_reset, bit 1 load the slot image before the dispatch,
bit 2 rst_n pulse before the dispatch, bit 3 rst_n pulse during the frame,
bit 4 rb_ready held high for this frame, bits 8 to 15 the ingress grant
percentage for this frame with the wait limit lifted to 1,000 cycles (0
keeps the run's). The expected outcome of an aborted frame is the one it
would have had, and only its leading part is compared.

copy_bad is copy_tokens with one expected byte flipped, so that the bench
must fail on it.
"""

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import lzs_compress as lzs  # noqa: E402
import lzs_model as model  # noqa: E402

ROOT        = HERE.parent
CASES       = ROOT / "tests" / "cases"
FORMAT      = 0x5A5A0C01
TABLE_BASE  = 16
FRAME_WORDS = 16
DATA_BASE   = 0x1000
CASE_WORDS  = 0x40000
SLOT_BYTES  = 2048
IB_WORDS    = 512

RESET   = 1 << 0
PRELOAD = 1 << 1
RST_PRE = 1 << 2
ABORT   = 1 << 3
READY   = 1 << 4
GRANT   = 8


# -----------------------------------------------------------------------------
# Case builder
# -----------------------------------------------------------------------------

def pack(data):
    padded = bytes(data) + bytes(-len(data) % 4)
    return [int.from_bytes(padded[index:index + 4], "little") for index in range(0, len(padded), 4)]


class CopyCase:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.slot = bytearray(self.rng.randrange(256) for _ in range(SLOT_BYTES))
        self.position = 0
        self.depth = 0
        self.known = True
        self.next_word = self.rng.randrange(IB_WORDS)
        self.pending = None
        self.frames = []
        self.data = []

    def store(self, words):
        base = DATA_BASE + len(self.data)
        self.data += words
        return base

    def history(self):
        """The 2,048 slot bytes before the write position, oldest first."""
        return bytes(self.slot[(self.position - SLOT_BYTES + index) % SLOT_BYTES] for index in range(SLOT_BYTES))

    def load(self, position, depth, image=None):
        """A slot of another context: its image, write position and valid count."""
        if image is None:
            image = bytearray(self.rng.randrange(256) for _ in range(SLOT_BYTES))
        self.slot = bytearray(image)
        self.position = position
        self.depth = depth
        self.known = True
        self.pending = self.store(pack(self.slot))

    def synth(self, size, reset=False, head=(), **options):
        """A payload of size decoded bytes after head tokens, against the slot as it stands."""
        history = self.history()
        depth = 0 if reset else self.depth
        tokens = list(head)
        plain = model.decode(lzs.encode(tokens + [("end",)]), history, depth)[0] if head else b""
        more, _ = lzs.synthesize(self.rng, history + plain, min(SLOT_BYTES, depth + len(plain)),
                                 max(0, size - len(plain)), **options)
        return lzs.encode(tokens + more)

    def frame(self, payload, reset=False, flags=0, byte=2, word=None, gap=0, abort=0, tail=0, grant=0):
        """One dispatch of payload (plus tail random bytes past it) with its expected outcome."""
        if not self.known and not reset:
            raise ValueError(f"{self.name}: a frame after an aborted one must clear its history")
        stream = bytes(payload) + bytes(self.rng.randrange(256) for _ in range(tail))
        if len(stream) > 2038:
            raise ValueError(f"{self.name}: payload of {len(stream)} bytes")
        word = self.next_word if word is None else word
        depth = 0 if reset else self.depth
        decoded, error = model.decode(stream, self.history(), depth)
        lanes = bytearray(self.rng.randrange(256) for _ in range(byte)) + stream
        lanes += bytes(self.rng.randrange(256) for _ in range(-len(lanes) % 4))
        payload_base = self.store(pack(lanes))
        expected_base = self.store(pack(decoded))
        if reset:
            flags |= RESET
        if self.pending is not None:
            flags |= PRELOAD
        if abort:
            flags |= ABORT
        flags |= grant << GRANT
        start = self.position
        self.frames.append([payload_base, len(lanes) // 4, word, byte, len(stream), start,
                            self.depth if not reset else self.rng.choice([0, 7, 2048, self.depth]),
                            flags, self.pending or 0, expected_base, len(decoded), int(error),
                            (start + len(decoded)) % SLOT_BYTES, min(SLOT_BYTES, depth + len(decoded)),
                            abort, gap])
        self.pending = None
        for index, value in enumerate(decoded):
            self.slot[(start + index) % SLOT_BYTES] = value
        self.position = (start + len(decoded)) % SLOT_BYTES
        self.depth = min(SLOT_BYTES, depth + len(decoded))
        self.next_word = (word + len(lanes) // 4) % IB_WORDS
        if abort:
            # what the unit wrote before rst_n is unknown, so the next frame clears
            self.known = False
        return decoded, error

    def write(self, corrupt=False):
        words = {0: FORMAT, 1: len(self.frames)}
        if TABLE_BASE + FRAME_WORDS * len(self.frames) > DATA_BASE or DATA_BASE + len(self.data) > CASE_WORDS:
            raise ValueError(f"case {self.name} does not fit")
        for index, entry in enumerate(self.frames):
            for field, value in enumerate(entry):
                words[TABLE_BASE + FRAME_WORDS * index + field] = value
        data = list(self.data)
        if corrupt:
            # one expected byte of the first frame with output, flipped
            entry = next(entry for entry in self.frames if entry[10] > 4)
            data[entry[9] - DATA_BASE] ^= 0x00000100
        lines = [f"// generated by model/make_copy_cases.py from model/lzs_model.py ({self.name})"]
        lines.append(f"@{0:x}")
        lines += [f"{words.get(index, 0):08x}" for index in range(TABLE_BASE + FRAME_WORDS * len(self.frames))]
        lines.append(f"@{DATA_BASE:x}")
        lines += [f"{word:08x}" for word in data]
        CASES.mkdir(parents=True, exist_ok=True)
        (CASES / f"{self.name}.hex").write_text("\n".join(lines) + "\n")
        produced = sum(entry[10] for entry in self.frames)
        errors = sum(entry[11] for entry in self.frames)
        print(f"{self.name}: {len(self.frames)} frames, {produced} bytes out, {errors} decode errors")


# -----------------------------------------------------------------------------
# Tokens and lengths
# -----------------------------------------------------------------------------

def literals(rng, count):
    return [("lit", rng.randrange(256)) for _ in range(count)]


LENGTHS = [2, 3, 4, 5, 6, 7, 8, 9, 21, 22, 23, 24, 37, 38, 53, 100, 300]


def tokens():
    case = CopyCase("copy_tokens", 101)
    rng = case.rng
    case.load(rng.randrange(SLOT_BYTES), 2048)

    # literal runs
    for size in (1, 2, 3, 4, 5, 9, 64, 200):
        case.frame(lzs.encode(literals(rng, size) + [("end",)]), byte=rng.randrange(4))

    # short offsets, each length code
    for offset in (1, 2, 3):
        head = literals(rng, 3)
        body = [("copy", offset, length) for length in LENGTHS]
        case.frame(lzs.encode(head + body + [("end",)]))
    case.frame(case.synth(600, mix={"lit": 1, "short": 4}), tail=3)

    # offsets within the window
    body = []
    for offset in range(4, 16):
        body += literals(rng, 1) + [("copy", offset, rng.choice(LENGTHS[:9]))]
    case.frame(lzs.encode(literals(rng, 4) + body + [("end",)]))
    case.frame(case.synth(500, mix={"lit": 1, "mid": 4}))

    # slot offsets in both forms, 11-bit offsets below 128 included
    body = []
    for offset in (16, 17, 18, 19, 20, 31, 64, 127, 128, 129, 255, 256, 1000, 2000, 2046, 2047):
        body += [("copy", offset, rng.choice(LENGTHS))] + literals(rng, rng.randrange(3))
    for offset in (1, 2, 3, 5, 15, 16, 100, 127):
        body += [("copy", offset, rng.choice(LENGTHS[:9]), True)]
    case.frame(lzs.encode(body + [("end",)]), tail=17)
    case.frame(case.synth(1500, mix={"lit": 2, "near": 2, "far": 3, "long": 1}))

    # mixed frames at every payload lane, the buffer wrapping
    for index in range(8):
        word = 508 if index == 3 else None
        case.frame(case.synth(rng.randrange(20, 700)), byte=index % 4, word=word, tail=rng.randrange(12),
                   gap=rng.randrange(4))

    # write position wrapping past 2,047
    case.load(2040, 2048)
    case.frame(case.synth(300, mix={"lit": 2, "short": 1, "mid": 1, "far": 2}))
    case.load(2045, 60)
    case.frame(case.synth(100, mix={"lit": 2, "short": 1, "mid": 1, "near": 1}))
    return case


def errors():
    case = CopyCase("copy_errors", 102)
    rng = case.rng
    case.load(rng.randrange(SLOT_BYTES), 2048)

    # 11-bit offset of 0
    for at in (0, 5):
        case.frame(lzs.encode(lzs.with_zero_offset(literals(rng, 5) + [("copy", 2, 4), ("end",)], at)))

    # offset past the valid count, at the token and after some bytes
    for depth, head, offset, long_form in ((0, 0, 1, False), (5, 0, 6, False), (5, 0, 6, True), (20, 3, 24, False),
                                           (100, 10, 111, True), (1000, 0, 1001, True), (2, 4, 7, False)):
        case.load(rng.randrange(SLOT_BYTES), depth)
        case.frame(lzs.encode(literals(rng, head) + [("copy", offset, 5, long_form)] + literals(rng, 3) + [("end",)]))
    case.load(rng.randrange(SLOT_BYTES), 2048)
    case.frame(lzs.encode(literals(rng, 2) + [("copy", 2047, 9)] + [("end",)]))

    # more than 2,048 decoded bytes
    case.frame(lzs.encode(lzs.overflowing(rng, 2100)))
    case.frame(lzs.encode(literals(rng, 8) + [("copy", 8, 2040), ("end",)]))
    case.frame(lzs.encode(literals(rng, 8) + [("copy", 3, 2040)] + literals(rng, 1) + [("end",)]))
    case.frame(lzs.encode(literals(rng, 48) + [("copy", 1, 2000)] + [("copy", 100, 30)] + [("end",)]))

    # payload ending inside a long length code, after one and two further 1111 nibbles
    for more in (1, 2):
        head = literals(rng, 7 if more == 1 else 3)
        body = [("bits", 0b11, 2), ("bits", 3, 7), ("bits", 0b1111, 4)] + [("bits", 0b1111, 4)] * more
        case.frame(lzs.encode(head + body))

    # payload ending inside other tokens or the end marker
    for cut in ([("bits", 0, 1), ("bits", 0x5, 3)],
                [("bits", 0b11, 2), ("bits", 9, 5)],
                [("bits", 0b10, 2), ("bits", 300, 11)],
                [("bits", 0b11, 2), ("bits", 9, 7), ("bits", 0b11, 2)],
                [("bits", 0b11, 2), ("bits", 9, 7), ("bits", 0b1111, 4)],
                [("bits", 0b11, 2), ("bits", 0, 5)]):
        head = literals(rng, rng.randrange(1, 6))
        bits = 9 * len(head) + sum(token[2] for token in cut)
        payload = lzs.encode(head + cut)
        if bits % 8:
            payload = payload[:bits // 8]
        case.frame(payload)
    case.frame(lzs.encode(literals(rng, 30)))
    case.frame(b"")
    case.frame(b"", byte=3)

    # decode ending well before the payload does
    for tail in (40, 120, 400):
        case.frame(lzs.encode(literals(rng, 6) + [("end",)]), tail=tail)
        case.frame(lzs.encode(literals(rng, 6) + [("copy", 2048, 3, True)] + literals(rng, 3)), tail=tail)
    for head in range(4):
        for tail in (8, 13, 21, 30, 64):
            case.frame(lzs.encode(literals(rng, head) + [("end",)]), tail=tail, byte=(head + tail) % 4)
            case.frame(lzs.encode(lzs.with_zero_offset(literals(rng, head), head)), tail=tail)

    # end marker right after the 2,048th byte is no error
    case.frame(lzs.encode(literals(rng, 48) + [("copy", 48, 2000), ("end",)]))
    case.frame(lzs.encode(literals(rng, 4) + [("copy", 4, 2044), ("end",)]), tail=5)
    return case


def near():
    case = CopyCase("copy_near", 107)
    rng = case.rng
    case.load(rng.randrange(SLOT_BYTES), 2048)

    # slot reads a few words behind the emitter, where a read can meet a posted write
    for round_ in range(12):
        body = literals(rng, rng.randrange(1, 20))
        while sum(token[2] if token[0] == "copy" else 1 for token in body) < 600:
            if rng.randrange(3) == 0:
                body += literals(rng, rng.randrange(1, 4))
            else:
                body.append(("copy", rng.randint(16, 24), rng.choice([2, 3, 4, 5, 6, 8, 13, 20])))
        case.frame(lzs.encode(body + [("end",)]), byte=rng.randrange(4), gap=rng.randrange(3))
    return case


def full():
    case = CopyCase("copy_full", 103)
    rng = case.rng
    case.load(rng.randrange(SLOT_BYTES), 2048)

    # a full history read at the far edge, just ahead of the write position
    for round_ in range(6):
        body = []
        while sum(token[2] if token[0] == "copy" else 1 for token in body) < 1200:
            choice = rng.randrange(4)
            if choice == 0:
                body += literals(rng, rng.randrange(1, 6))
            else:
                body.append(("copy", rng.randint(2036, 2047), rng.choice([2, 3, 4, 5, 7, 9, 12])))
        case.frame(lzs.encode(body + [("end",)]), byte=round_ % 4)
    body = []
    for offset in range(2047, 2039, -1):
        for length in (2, 3, 4, 5, 8):
            body += [("copy", offset, length)] + literals(rng, rng.randrange(3))
    case.frame(lzs.encode(body + [("end",)]))

    # 2,048-byte frames, one from literals and copies and one near the payload limit
    case.frame(case.synth(2048, mix={"lit": 3, "short": 1, "mid": 1, "near": 1, "far": 2, "long": 2}))
    case.frame(case.synth(2048, mix={"lit": 1, "far": 1, "long": 3}))
    plain = literals(rng, 1700)
    case.frame(lzs.encode(plain + [("copy", 1000, 348), ("end",)]), byte=2)
    case.load(rng.randrange(SLOT_BYTES), 0)
    case.frame(case.synth(2048, reset=True, mix={"lit": 2, "short": 1, "near": 1, "far": 1, "long": 2}))

    # offset 2047 after the decoder has run dry
    # A grant of 10% starves the decoder for several cycles between tokens,
    # so the emitter catches up and has just posted the write of the word
    # that holds the copy's source.
    case.load(rng.randrange(SLOT_BYTES), 2048)
    for round_ in range(6):
        body = []
        while sum(token[2] if token[0] == "copy" else 1 for token in body) < 250:
            body += literals(rng, rng.randint(1, 3)) + [("copy", 2047, 2)]
        case.frame(lzs.encode(body + [("end",)]), byte=round_ % 4, grant=10)
    return case


def window():
    case = CopyCase("copy_window", 104)
    rng = case.rng

    # offsets of 1 to 15 at bytes 0 to 15 right after a frame of another context
    for offset in range(1, 16):
        case.load(rng.randrange(SLOT_BYTES), 2048)
        case.frame(case.synth(40, mix={"lit": 1, "short": 1, "mid": 1}))
        case.load(rng.randrange(SLOT_BYTES), rng.choice([15, 16, 300, 2048]))
        head = [("copy", offset, rng.choice([2, 3, 5, 16]))] + literals(rng, 1)
        case.frame(case.synth(60, head=head, mix={"lit": 2, "short": 1, "mid": 2}))

    # window load across the slot's wrap and from shallow histories
    for position, depth in ((0, 2048), (3, 2048), (9, 9), (14, 14), (2047, 2048), (1, 1)):
        case.load(position, depth)
        head = [("copy", min(depth, 15), 4), ("copy", 1, 3)] if depth else []
        case.frame(case.synth(50, head=head, mix={"lit": 2, "short": 1, "mid": 2}))
    case.load(6, 6)
    case.frame(lzs.encode([("copy", 7, 2), ("end",)]))
    return case


def resets():
    case = CopyCase("copy_resets", 105)
    rng = case.rng
    case.load(rng.randrange(SLOT_BYTES), 2048)
    case.frame(case.synth(200))

    # clear flag with a stale disp_depth, first copy past the cleared count
    case.frame(lzs.encode([("copy", 1, 4), ("end",)]), reset=True)
    case.frame(lzs.encode(literals(rng, 3) + [("copy", 3, 9), ("copy", 4, 2), ("end",)]), reset=True)
    case.frame(case.synth(300, mix={"lit": 2, "short": 1, "mid": 1, "near": 1}))

    # rst_n between frames, the dispatch in the first cycle after it
    case.frame(case.synth(100), flags=RST_PRE)

    # rst_n during a frame, then a cleared slot at position 0
    for abort in (3, 20, 60, 200):
        case.frame(case.synth(400, mix={"lit": 1, "short": 1, "near": 1, "far": 1}), abort=abort)
        case.load(0, 0, bytes(SLOT_BYTES))
        case.frame(case.synth(150, reset=True), reset=True)
        case.frame(case.synth(150))
    case.frame(case.synth(80), flags=RST_PRE, gap=3)
    return case


def mix():
    case = CopyCase("copy_mix", 106)
    rng = case.rng
    case.load(rng.randrange(SLOT_BYTES), rng.randrange(2049))
    for _ in range(40):
        if rng.random() < 0.15:
            case.load(rng.randrange(SLOT_BYTES), rng.choice([0, 20, 700, 2048]))
        reset = rng.random() < 0.08
        size = rng.choice([1, 5, 40, 300, 900, 1500, 2048])
        payload = case.synth(size, reset=reset)
        if rng.random() < 0.1:
            payload = payload[:rng.randrange(len(payload))]
        case.frame(payload, reset=reset, byte=rng.choice([2, 2, 0, 1, 3]), tail=rng.randrange(6),
                   gap=rng.randrange(3), flags=READY if rng.random() < 0.2 else 0)
    return case


def main():
    made = [tokens(), errors(), near(), full(), window(), resets(), mix()]
    for case in made:
        case.write()
    bad = tokens()
    bad.name = "copy_bad"
    bad.write(corrupt=True)


if __name__ == "__main__":
    main()
