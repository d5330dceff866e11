from dataclasses import dataclass, field

from .spmm_model import (DIR_BASE, HEADERS, LANES, PART_BASE, PART_SPAN, PARTS, PREG_HDR, PREG_VAL,
                        REG_DIR_HIGH, VALUE_BYTES, dir_entry, header, popcount)


@dataclass
class Block:
    cblk: int
    bitmap: int
    weights: list = field(default_factory=list)  # one byte for each set bit, ascending lane

    def __post_init__(self):
        assert 0 <= self.cblk < 256 and 0 <= self.bitmap < 1 << LANES
        assert len(self.weights) == popcount(self.bitmap)

    @property
    def owner(self):
        return self.cblk % PARTS


def rotate(blocks, start):
    # block k goes to partition (start + k) mod 4 where the row allows, and each place where it can't is a miss
    waiting = list(blocks)
    ordered = []
    misses = 0
    for position in range(len(blocks)):
        due = (start + position) % PARTS
        distance = [(block.owner - due) % PARTS for block in waiting]
        pick = distance.index(min(distance))
        misses += distance[pick] != 0
        ordered.append(waiting.pop(pick))
    return ordered, misses


class Packer:
    def __init__(self, header_base=(0, 0, 0, 0), value_base=(0, 0, 0, 0)):
        self.next_header = list(header_base)
        self.next_byte = list(value_base)
        self.held = [0] * PARTS
        self.misses = 0
        self.entries = {}
        self.headers = [{} for _ in range(PARTS)]
        self.bytes = [{} for _ in range(PARTS)]
        self.spans = [[] for _ in range(PARTS)]

    def add_row(self, row, owner, blocks, rotated=True):
        assert row not in self.entries
        if rotated:
            blocks, misses = rotate(blocks, self.held[owner])
            self.misses += misses
        hstart = self.next_header[owner]
        voff = self.next_byte[owner]
        for block in blocks:
            index = self.next_header[owner]
            assert index not in self.headers[owner], f"partition {owner} is out of headers"
            self.headers[owner][index] = header(block.cblk, block.bitmap)
            self.next_header[owner] = (index + 1) % HEADERS
            self.spans[owner].append((self.next_byte[owner], len(block.weights)))
            for weight in block.weights:
                offset = self.next_byte[owner]
                assert offset not in self.bytes[owner], f"partition {owner} is out of value bytes"
                self.bytes[owner][offset] = weight & 0xFF
                self.next_byte[owner] = (offset + 1) % VALUE_BYTES
        self.held[owner] += len(blocks)
        self.entries[row] = dir_entry(owner, hstart, len(blocks), voff)
        return blocks

    def alias(self, row, like):
        assert row not in self.entries
        self.entries[row] = self.entries[like]

    def loads(self):
        # each wide word is written whole, in ascending order, because the memories have no write mask
        writes = []
        for part in range(PARTS):
            base = PART_BASE + PART_SPAN * part
            for word in sorted({index // 2 for index in self.headers[part]}):
                for index in (2 * word, 2 * word + 1):
                    writes.append((base + PREG_HDR + index, self.headers[part].get(index, 0)))
            for word in sorted({offset // 16 for offset in self.bytes[part]}):
                for quarter in range(4):
                    start = 16 * word + 4 * quarter
                    data = sum(self.bytes[part].get(start + i, 0) << 8 * i for i in range(4))
                    writes.append((base + PREG_VAL + 4 * word + quarter, data))

        # directory entries grouped by their bits 38:32, which DIR_HIGH supplies
        high = None
        for row, entry in sorted(self.entries.items(), key=lambda item: (item[1] >> 32, item[0])):
            if entry >> 32 != high:
                high = entry >> 32
                writes.append((REG_DIR_HIGH, high))
            writes.append((DIR_BASE + row, entry & 0xFFFF_FFFF))
        return writes

    def straddles(self, part, first_word, second_word):
        for start, length in self.spans[part]:
            words = {(start + i) % VALUE_BYTES // 16 for i in range(length)}
            if {first_word, second_word} <= words:
                return True
        return False

    def wraps_headers(self, part):
        for entry in self.entries.values():
            if entry & 3 == part and (entry >> 2 & 0x1FF) + (entry >> 11 & 0x1FF) > HEADERS:
                return True
        return False
