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
    """Order a row's blocks so that its k-th block lies in partition (start + k) mod 4 where it can.

    Returns the ordered blocks and the number of places where no remaining block had the owner due.
    """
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
    """Lays rows out in the owners' header and value memories and writes the register loads."""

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
        """Store `row` in partition `owner`. With `rotated`, the row's blocks carry on the owner's rotation."""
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
        """Point `row` at the block list of `like`."""
        assert row not in self.entries
        self.entries[row] = self.entries[like]

    def loads(self):
        """Register writes (address, data) that load the image, each wide word written whole in ascending order.

        Parts of a touched word that hold no block are written as zero, since the memories have no write mask.
        """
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
        """Whether some block of `part` takes bytes of both 16-byte value words."""
        for start, length in self.spans[part]:
            words = {(start + i) % VALUE_BYTES // 16 for i in range(length)}
            if {first_word, second_word} <= words:
                return True
        return False

    def wraps_headers(self, part):
        """Whether some row of `part` runs from header 511 on to header 0."""
        for entry in self.entries.values():
            if entry & 3 == part and (entry >> 2 & 0x1FF) + (entry >> 11 & 0x1FF) > HEADERS:
                return True
        return False
