"""Glenelg-SPMM reference model."""

import sys
from dataclasses import dataclass, field

BANDS = 4
BAND_COLUMNS = 4
A_ROWS = 16
K_ROWS = 256
SLOTS = 1024

KIND_HEADER = 0
KIND_POINTERS = 1
KIND_ENTRIES = 2
KIND_OPERAND = 3

POINTER_BEATS = 16
ENTRY_BEATS = 64
OPERAND_BEATS = 128


class StreamError(Exception):
    pass


@dataclass
class Beat:
    kind: int
    band: int
    last: bool
    data: int

    @property
    def tuser(self):
        return (self.kind << 2) | self.band


@dataclass
class JobResult:
    c: list
    rows: list
    groups: list
    beats: int = 0
    loads: dict = field(default_factory=dict)

    @property
    def total_rows(self):
        return sum(self.rows)

    @property
    def total_groups(self):
        return sum(self.groups)

    def output_beats(self):
        return result_beats(self.c)


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def result_beats(c):
    beats = []
    for row in range(A_ROWS):
        for half in range(2):
            word = 0
            for column in range(8):
                word |= (c[row][8 * half + column] & 0xFFFFFFFF) << (32 * column)
            beats.append(word)
    return beats


class SpmmModel:
    def __init__(self, pe_rows=4):
        if pe_rows < 1:
            raise ValueError("pe_rows must be at least 1")
        self.pe_rows = pe_rows
        self.reset()

    def reset(self):
        # Memory contents are unknown after a core reset
        self.operand = [[None] * A_ROWS for _ in range(K_ROWS)]
        self.ends = [[None] * K_ROWS for _ in range(BANDS)]
        self.slots = [[None] * SLOTS for _ in range(BANDS)]

    def write(self, beat, address):
        if beat.kind == KIND_POINTERS:
            for j in range(16):
                value = (beat.data >> (16 * j)) & 0xFFFF
                if value >> 11:
                    raise StreamError(f"pointer field {16 * address + j} has bits [15:11] set")
                self.ends[beat.band][16 * address + j] = value
        elif beat.kind == KIND_ENTRIES:
            for j in range(16):
                value = (beat.data >> (16 * j)) & 0xFFFF
                self.slots[beat.band][16 * address + j] = value
        elif beat.kind == KIND_OPERAND:
            for half in range(2):
                column = 2 * address + half
                for row in range(A_ROWS):
                    self.operand[column][row] = (beat.data >> (128 * half + 8 * row)) & 0xFF

    def job(self, beats):
        if not beats:
            raise StreamError("empty job")
        if beats[0].kind != KIND_HEADER:
            raise StreamError("job does not begin with a header")
        if beats[0].band != 0 or beats[0].data != 0:
            raise StreamError("header with nonzero band or data")
        if not beats[-1].last or any(beat.last for beat in beats[:-1]):
            raise StreamError("tlast is not on the last beat only")

        # Write the load beats in stream order
        addresses = {}
        for beat in beats[1:]:
            if beat.kind == KIND_HEADER:
                raise StreamError("second header inside a job")
            if beat.kind == KIND_OPERAND and beat.band != 0:
                raise StreamError("left-operand beat with nonzero band")
            key = (beat.kind, beat.band)
            address = addresses.get(key, 0)
            limit = {KIND_POINTERS: POINTER_BEATS, KIND_ENTRIES: ENTRY_BEATS,
                     KIND_OPERAND: OPERAND_BEATS}[beat.kind]
            if address >= limit:
                raise StreamError(f"too many beats of kind {beat.kind} band {beat.band}")
            self.write(beat, address)
            addresses[key] = address + 1
        for (kind, band), count in addresses.items():
            if kind == KIND_POINTERS and count != POINTER_BEATS:
                raise StreamError(f"band {band} loads {count} pointer beats")
            if kind == KIND_OPERAND and count != OPERAND_BEATS:
                raise StreamError(f"job loads {count} left-operand beats")

        result = self.compute()
        result.beats = len(beats)
        result.loads = addresses
        return result

    def band_rows(self, band):
        """Decode one band into its rows, each a list of (column, value)."""
        ends = self.ends[band]
        slots = self.slots[band]
        if any(end is None for end in ends):
            raise StreamError(f"band {band} has pointers that were never loaded")
        rows = []
        start = 0
        for k in range(K_ROWS):
            end = ends[k]
            if end < start:
                raise StreamError(f"band {band} pointer of row {k} decreases")
            if end > SLOTS:
                raise StreamError(f"band {band} pointer of row {k} exceeds {SLOTS}")
            if end - start > BAND_COLUMNS:
                raise StreamError(f"band {band} row {k} has more than four entries")
            entries = []
            for slot in range(start, end):
                value = slots[slot]
                if value is None:
                    raise StreamError(f"band {band} slot {slot} is covered but was never loaded")
                if value >> 10:
                    raise StreamError(f"band {band} slot {slot} has bits [15:10] set")
                entries.append(((value >> 8) & 3, signed8(value)))
            if len({column for column, _ in entries}) != len(entries):
                raise StreamError(f"band {band} row {k} repeats a column")
            rows.append(entries)
            start = end
        return rows

    def compute(self):
        c = [[0] * (BANDS * BAND_COLUMNS) for _ in range(A_ROWS)]
        rows = []
        groups = []
        for band in range(BANDS):
            nonempty = 0
            for k, entries in enumerate(self.band_rows(band)):
                if not entries:
                    continue
                nonempty += 1
                operand = self.operand[k]
                if any(value is None for value in operand):
                    raise StreamError(f"column {k} of A was never loaded")
                for column, value in entries:
                    for i in range(A_ROWS):
                        c[i][BAND_COLUMNS * band + column] += signed8(operand[i]) * value
            rows.append(nonempty)
            groups.append(-(-nonempty // self.pe_rows))
        return JobResult(c=c, rows=rows, groups=groups)


def split_jobs(beats):
    jobs = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.last:
            jobs.append(current)
            current = []
    if current:
        raise StreamError("stream ends inside a job")
    return jobs


def run_jobs(beats, pe_rows=4):
    model = SpmmModel(pe_rows)
    return [model.job(job) for job in split_jobs(beats)]


def read_stream(path):
    """Read a stream file of tests/cases: tdata in bits [255:0], tuser [259:256], tlast [260]."""
    beats = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            word = int(text, 16)
            tuser = (word >> 256) & 0xF
            beats.append(Beat(kind=tuser >> 2, band=tuser & 3, last=bool((word >> 260) & 1),
                              data=word & ((1 << 256) - 1)))
    return beats


def main(argv):
    if len(argv) < 2:
        print("usage: spmm_model.py STREAM_FILE [PE_ROWS]")
        return 2
    pe_rows = int(argv[2]) if len(argv) > 2 else 4
    results = run_jobs(read_stream(argv[1]), pe_rows)
    for number, result in enumerate(results):
        checksum = sum(result.output_beats()) & 0xFFFFFFFF
        print(f"job {number}: beats {result.beats} rows {result.rows} groups {result.groups} "
              f"checksum {checksum:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
