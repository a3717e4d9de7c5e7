#!/usr/bin/env python3
import argparse
import pathlib
import sys

SLICES = 4
LANES = 16
ROWS = 4
ROW_WORDS = 239
FRAME_WORDS = ROWS * ROW_WORDS
COLUMNS = 16 * ROW_WORDS
UNSCRAMBLED = 6                       # row 1, columns 1 to 6
IDENTITY_MAP = list(range(LANES))

VECTOR_FRAMES = 6
VECTOR_BEFORE = 16                    # lane words kept ahead of each frame start
VECTOR_WINDOW = 64
VECTOR_ENTRIES = 8


# KEYSTREAM

def keystream_bits(count):
    bits = [1] * 16
    while len(bits) < count:
        n = len(bits)
        bits.append(bits[n - 1] ^ bits[n - 3] ^ bits[n - 12] ^ bits[n - 16])
    return bits[:count]


def frame_keystream():
    """One byte per (row, column) of a slice, 0 where the byte is not scrambled."""
    bits = keystream_bits(8 * (ROWS * COLUMNS - UNSCRAMBLED))
    stream = bytearray(UNSCRAMBLED)
    for start in range(0, len(bits), 8):
        value = 0
        for bit in bits[start:start + 8]:
            value = (value << 1) | bit
        stream.append(value)
    return bytes(stream)


KEYSTREAM = frame_keystream()


# INPUT SOURCE

class Xorshift32:
    """Marsaglia's xorshift32 with shifts 13, 17 and 5. A 512-bit word takes 16 draws, the first in bits 511:480."""

    def __init__(self, seed):
        if seed & 0xFFFFFFFF == 0:
            raise ValueError("xorshift32 needs a non-zero seed")
        self.state = seed & 0xFFFFFFFF

    def draw(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def word(self):
        value = 0
        for _ in range(16):
            value = (value << 32) | self.draw()
        return value


def slice_bytes(word, slice_index):
    shift = 384 - 128 * slice_index
    return ((word >> shift) & ((1 << 128) - 1)).to_bytes(16, "big")


# FRAMER

class Settings:
    def __init__(self, oh_enable=False, tables=None, lane_map=None):
        self.oh_enable = oh_enable
        self.tables = tables or {}                    # (slice, entry) -> 64-bit value
        self.lane_map = list(lane_map or IDENTITY_MAP)

    def table_bytes(self, slice_index, mfas):
        if not self.oh_enable:
            return bytes(8)
        return self.tables.get((slice_index, mfas), 0).to_bytes(8, "big")

    def map_word(self):
        return sum(lane << (4 * p) for p, lane in enumerate(self.lane_map))


class Framer:
    """Turns aligned mapper words into 16 logical lanes of 32-bit lane words."""

    def __init__(self, settings):
        self.settings = settings
        self.aligned = False
        self.position = 0
        self.frame = 0
        self.sof_errors = 0
        self.bip_running = [0] * SLICES
        self.bip_history = []                         # per frame, per slice
        self.lanes = [[] for _ in range(LANES)]

    def take(self, word, sof):
        if not self.aligned:
            if not sof:
                return
            self.aligned = True
        if sof != (self.position == 0):
            self.sof_errors += 1

        k = self.position
        mfas = self.frame % 256
        row, column_word = divmod(k, ROW_WORDS)
        for s in range(SLICES):
            data = bytearray(slice_bytes(word, s))

            # BIP-8 over columns 15 to 3824, before insertion
            first = 14 if column_word == 0 else 0
            for byte in data[first:]:
                self.bip_running[s] ^= byte

            if k == 0:
                data[0:14] = self.overhead(s, mfas)

            base = row * COLUMNS + 16 * column_word
            for j in range(16):
                data[j] ^= KEYSTREAM[base + j]

            lane = 4 * s + (k + mfas) % 4
            for j in range(0, 16, 4):
                self.lanes[lane].append(int.from_bytes(data[j:j + 4], "big"))

        self.position += 1
        if self.position == FRAME_WORDS:
            self.bip_history.append(list(self.bip_running))
            self.bip_running = [0] * SLICES
            self.position = 0
            self.frame += 1

    def overhead(self, slice_index, mfas):
        table = self.settings.table_bytes(slice_index, mfas)
        bip = self.bip_history[self.frame - 2][slice_index] if self.frame >= 2 else 0
        lane_marker = 4 * slice_index + mfas % 4
        return bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, lane_marker,
                      mfas ^ table[0], table[1], bip ^ table[2], *table[3:8]])

    def physical_lanes(self):
        return [self.lanes[logical] for logical in self.settings.lane_map]


# VECTOR SETTING

def vector_settings(seed):
    source = Xorshift32(seed ^ 0x5A5A5A5A)
    tables = {}
    for s in range(SLICES):
        for e in range(VECTOR_ENTRIES):
            value = (source.draw() << 32) | source.draw()
            if e != 3:
                value &= 0x00FF00FFFFFFFFFF           # bytes 0 and 2 inject errors only in entry 3
            tables[(s, e)] = value
    lane_map = [(5 * p + 3) % LANES for p in range(LANES)]
    return Settings(oh_enable=True, tables=tables, lane_map=lane_map)


def window_starts():
    return [max(0, FRAME_WORDS * f - VECTOR_BEFORE) for f in range(VECTOR_FRAMES)]


def write_vectors(folder, seed, command):
    folder.mkdir(parents=True, exist_ok=True)
    settings = vector_settings(seed)
    source = Xorshift32(seed)
    framer = Framer(settings)
    inputs = []
    words_needed = FRAME_WORDS * (VECTOR_FRAMES + 1)
    for index in range(words_needed):
        word = source.word()
        inputs.append(word)
        framer.take(word, index % FRAME_WORDS == 0)

    header = f"// Generated by {command}; do not edit.\n"

    setting_lines = [f"{seed:016x}", f"{int(settings.oh_enable):016x}", f"{settings.map_word():016x}",
                     f"{VECTOR_ENTRIES:016x}"]
    setting_lines += [f"{settings.tables[(s, e)]:016x}" for s in range(SLICES) for e in range(VECTOR_ENTRIES)]
    (folder / "setting.hex").write_text(
        header + "// seed, oh_enable, lane map, entries per slice, then the entries of slices 0 to 3\n"
        + "\n".join(setting_lines) + "\n")

    (folder / "input_head.hex").write_text(
        header + "// the first 32 mapper words of the source, word 0 carrying map_sof\n"
        + "\n".join(f"{word:0128x}" for word in inputs[:32]) + "\n")

    lane_lines = []
    for start in window_starts():
        for lane in range(LANES):
            lane_lines += [f"{value:08x}" for value in framer.lanes[lane][start:start + VECTOR_WINDOW]]
    (folder / "lanes.hex").write_text(
        header + f"// logical lanes: {VECTOR_WINDOW} lane words from index "
        + " ".join(str(start) for start in window_starts()) + ", lane 0 to 15 within each\n"
        + "\n".join(lane_lines) + "\n")


# SELF-TEST

def descramble(lane_words, row, column_word):
    data = bytearray(b"".join(value.to_bytes(4, "big") for value in lane_words))
    base = row * COLUMNS + 16 * column_word
    for j in range(16):
        data[j] ^= KEYSTREAM[base + j]
    return bytes(data)


def self_test():
    failures, checked = [], []

    def expect(what, seen, wanted):
        checked.append(what)
        if seen != wanted:
            failures.append(f"{what}: {seen!r}, expected {wanted!r}")

    # keystream, worked by hand from the recurrence
    expect("keystream bytes 0 to 3", KEYSTREAM[UNSCRAMBLED:UNSCRAMBLED + 4], bytes([0xFF, 0xFF, 0x4E, 0x91]))
    expect("unscrambled FAS bytes", KEYSTREAM[:UNSCRAMBLED], bytes(6))

    # BIP-8 of a sparse payload: 0x5A in row 2 column 100, 0x0F in row 3 column 3824,
    # 0x80 in row 1 column 15, and 0xFF in row 1 column 14, which BIP-8 does not cover
    def frame_words(frame):
        words = []
        for k in range(FRAME_WORDS):
            row, column_word = divmod(k, ROW_WORDS)
            word = 0
            for s in range(SLICES):
                data = bytearray(16)
                if frame == 0 and row == 1 and column_word == 6:
                    data[3] = 0x5A                    # column 100
                if frame == 0 and row == 2 and column_word == 238:
                    data[15] = 0x0F                   # column 3824
                if frame == 0 and row == 0 and column_word == 0:
                    data[13] = 0xFF
                    data[14] = 0x80
                word |= int.from_bytes(data, "big") << (384 - 128 * s)
            words.append(word)
        return words

    tables = {(1, 0): 0x11_22_33_44_55_66_77_88, (1, 2): 0x01_00_04_00_00_00_00_00}
    framer = Framer(Settings(oh_enable=True, tables=tables))
    for frame in range(3):
        for k, word in enumerate(frame_words(frame)):
            framer.take(word, k == 0)
    expect("BIP-8 of frame 0", framer.bip_history[0], [0xD5] * SLICES)

    # frame f word 0 of slice s is on lane 4s + f mod 4, at lane word 956 f
    def overhead_of(frame, slice_index):
        lane = framer.lanes[4 * slice_index + frame % 4]
        start = ROW_WORDS * ROWS * frame
        return descramble(lane[start:start + 4], 0, 0)

    expect("FAS and LLM, frame 0 slice 0", overhead_of(0, 0)[:6], bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0]))
    expect("LLM, frame 1 slice 3", overhead_of(1, 3)[5], 13)
    expect("LLM, frame 2 slice 2", overhead_of(2, 2)[5], 10)
    expect("MFAS, frame 2 slice 0", overhead_of(2, 0)[6], 2)
    expect("BIP-8 in frames 0 and 1", [overhead_of(f, 0)[8] for f in (0, 1)], [0, 0])
    expect("BIP-8 in frame 2", overhead_of(2, 0)[8], 0xD5)
    expect("table bytes, frame 0 slice 1", overhead_of(0, 1)[6:14], bytes([0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88]))
    expect("MFAS and BIP-8 with injected errors, frame 2 slice 1", overhead_of(2, 1)[6:9], bytes([0x03, 0x00, 0xD1]))
    expect("columns 15 and 16 pass, frame 0 slice 2", overhead_of(0, 2)[14:16], bytes([0x80, 0x00]))

    # striping: word 1 of frame 0 goes to lane 4s + 1, word 955 of frame 1 to lane 4s + 0
    expect("lane words per lane after 3 frames", {len(lane) for lane in framer.lanes}, {3 * 239 * 4})

    # xorshift32 from seed 1, worked by hand
    source = Xorshift32(1)
    expect("xorshift32 from 1", [source.draw() for _ in range(2)], [0x00042021, 0x04080601])

    for line in failures:
        print("FAIL", line)
    print(f"model self-test: {len(checked) - len(failures)} passed, {len(failures)} failed")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Reference model of the Garmisch-FRM framer and lane distributor")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write the bench's vector files")
    vectors.add_argument("--out", default="tb/vectors", type=pathlib.Path)
    vectors.add_argument("--seed", default=0x1D2C3B4A, type=lambda text: int(text, 0))
    commands.add_parser("selftest", help="check the model against hand-worked bytes")
    args = parser.parse_args()

    if args.command == "selftest":
        return 0 if self_test() else 1
    command = f"python3 model/frm_model.py vectors --out {args.out} --seed 0x{args.seed:08x}"
    write_vectors(args.out, args.seed, command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
