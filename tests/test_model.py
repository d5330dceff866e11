import filecmp
import random
import tempfile
import unittest
from pathlib import Path

from model import gen_cases
from model.packer import Block, Packer, rotate
from model.spmm_model import (COLUMNS, DIR_BASE, ID_VALUE, PART_BASE, PART_SPAN, PREG_ACC, PREG_HDR,
                              PREG_STAGE, PREG_VAL, REG_COLORS, REG_DIR_HIGH, REG_ID, Tile,
                              UnknownContents, acc_address, column_of, dir_entry, dir_fields,
                              header_fields)


def loaded(packer):
    tile = Tile()
    for address, data in packer.loads():
        tile.write(address, data)
    return tile


def even_row(rng, length, start=0):
    owners = [(start + k) % 4 for k in range(length)]
    rng.shuffle(owners)
    blocks = []
    for owner in owners:
        bitmap = rng.randrange(1, 1 << 16)
        weights = [rng.randrange(256) for _ in range(bin(bitmap).count("1"))]
        blocks.append(Block(4 * rng.randrange(64) + owner, bitmap, weights))
    return blocks


class Rotation(unittest.TestCase):
    def held_owners(self, tile, part, rows):
        owners = []
        for row in rows:
            owner, hstart, hcount, _ = dir_fields(tile.directory[row])
            self.assertEqual(owner, part)
            for k in range(hcount):
                cblk, _ = header_fields(tile.parts[part].header_at(hstart + k))
                owners.append(cblk % 4)
        return owners

    def test_rotation_carries_across_rows(self):
        rng = random.Random(1)
        for length in (4, 5, 6, 7, 8):
            packer = Packer()
            for row in range(32):
                packer.add_row(row, row % 4, even_row(rng, length, packer.held[row % 4]))
            self.assertEqual(packer.misses, 0)
            tile = loaded(packer)
            for part in range(4):
                owners = self.held_owners(tile, part, range(part, 32, 4))
                self.assertEqual(owners, [j % 4 for j in range(len(owners))], f"rows of {length}")

    def test_rows_of_four_put_block_k_in_partition_k(self):
        rng = random.Random(2)
        packer = Packer()
        for row in range(16):
            packer.add_row(row, row % 4, even_row(rng, 4))
        tile = loaded(packer)
        for row in range(16):
            self.assertEqual([cblk % 4 for cblk, _, _ in tile.blocks_of(row)], [0, 1, 2, 3])

    def test_uneven_row_counts_misses(self):
        blocks = [Block(4 * k + 1, 1, [1]) for k in range(3)]
        ordered, misses = rotate(blocks, 0)
        self.assertEqual(misses, 2)
        self.assertEqual(len(ordered), 3)


class Layout(unittest.TestCase):
    def test_values_straddle_words_511_and_0(self):
        packer = Packer(value_base=(0, 0, 8184, 0))
        weights = list(range(1, 17))
        packer.add_row(2, 2, [Block(9, 0xFFFF, weights)])
        self.assertTrue(packer.straddles(2, 511, 0))
        tile = loaded(packer)
        self.assertEqual(dir_fields(tile.directory[2]), (2, 0, 1, 8184))
        self.assertEqual(tile.parts[2].values[8184:], weights[:8])
        self.assertEqual(tile.parts[2].values[:8], weights[8:])
        tile.activation(2, 3)
        self.assertEqual([tile.sum(16 * 9 + lane) for lane in range(16)], [3 * w for w in weights])

    def test_headers_wrap_from_511_to_0(self):
        packer = Packer(header_base=(510, 0, 0, 0))
        blocks = [Block(4 * k, 1 << k, [k + 1]) for k in range(4)]
        packer.add_row(0, 0, blocks, rotated=False)
        self.assertTrue(packer.wraps_headers(0))
        tile = loaded(packer)
        self.assertEqual([header_fields(tile.parts[0].headers[i])[0] for i in (510, 511, 0, 1)], [0, 4, 8, 12])
        tile.activation(0, 1)
        self.assertEqual([tile.sum(16 * 4 * k + k) for k in range(4)], [1, 2, 3, 4])

    def test_odd_header_alone_keeps_its_pair(self):
        packer = Packer(header_base=(0, 7, 0, 0))
        packer.add_row(1, 1, [Block(3, 0, [])])
        writes = packer.loads()
        self.assertIn((PART_BASE + PART_SPAN + PREG_HDR + 6, 0), writes)
        self.assertIn((PART_BASE + PART_SPAN + PREG_HDR + 7, 3), writes)


class HandSums(unittest.TestCase):
    def test_tiny_case(self):
        # row 5 in partition 1: block 6 lanes 1 and 3, then block 3 lanes 0 and 15
        packer = Packer()
        packer.add_row(5, 1, [Block(6, 0b1010, [2, 0xFD]), Block(3, 0x8001, [127, 0x80])], rotated=False)
        tile = loaded(packer)
        self.assertEqual(tile.directory[5], dir_entry(1, 0, 2, 0))
        tile.activation(5, 0xFE)
        tile.activation(5, 5)
        expected = {97: 6, 99: 0xFFFF_FFF7, 48: 381, 63: 0xFFFF_FE80}
        sums = tile.drain()
        self.assertEqual({n: s for n, s in enumerate(sums) if s}, expected)
        self.assertEqual(tile.drain(), [0] * COLUMNS)
        self.assertEqual(tile.vector_count, 2)
        self.assertEqual(tile.act_count, 2)

    def test_extreme_product_and_wrap(self):
        packer = Packer()
        packer.add_row(3, 3, [Block(0, 1, [0x80])])
        tile = loaded(packer)
        tile.write(acc_address(0), 0x7FFF_C000)
        tile.activation(3, 0x80)
        self.assertEqual(tile.sum(0), 0x8000_0000)

    def test_zero_bitmap_and_repeated_block(self):
        packer = Packer()
        blocks = [Block(1, 0, []), Block(5, 0x0003, [1, 2]), Block(5, 0x0002, [10])]
        packer.add_row(4, 0, blocks, rotated=False)
        tile = loaded(packer)
        tile.activation(4, 2)
        self.assertEqual((tile.sum(80), tile.sum(81)), (2, 24))


class Registers(unittest.TestCase):
    def test_tile_registers(self):
        tile = Tile()
        self.assertEqual(tile.read(REG_ID), ID_VALUE)
        self.assertEqual(tile.read(REG_COLORS), 0x0001_1F00)
        tile.write(REG_COLORS, 0xFFFF_FFFF)
        self.assertEqual(tile.read(REG_COLORS), 0x001F_1F1F)
        tile.write(REG_ID, 0)
        self.assertEqual(tile.read(REG_ID), ID_VALUE)
        self.assertEqual(tile.read(0x00007), 0)
        self.assertEqual(tile.read(0x3FFFF), 0)

    def test_directory_high_bits(self):
        tile = Tile()
        with self.assertRaises(UnknownContents):
            tile.write(DIR_BASE + 7, 1)
        tile.write(REG_DIR_HIGH, 0xFF)
        tile.write(DIR_BASE + 7, 0x1234_5678)
        self.assertEqual(tile.directory[7], 0x7F_1234_5678)
        tile.write(REG_DIR_HIGH, 0)
        self.assertEqual(tile.read(DIR_BASE + 7), 0x1234_5678)
        self.assertEqual(tile.read(REG_DIR_HIGH), 0x7F)

    def test_staging(self):
        tile = Tile()
        base = PART_BASE + 2 * PART_SPAN
        tile.write(base + PREG_HDR + 8, 0xAB_123456)
        self.assertIsNone(tile.parts[2].headers[8])
        tile.write(base + PREG_HDR + 9, 0xCD_654321)
        self.assertEqual(tile.read(base + PREG_HDR + 8), 0x123456)
        self.assertEqual(tile.read(base + PREG_HDR + 9), 0x654321)
        for i, word in enumerate((0x03020100, 0x07060504, 0x0B0A0908)):
            tile.write(base + PREG_STAGE + i, word)
        tile.write(base + PREG_VAL + 7, 0x0F0E0D0C)
        self.assertEqual(tile.parts[2].values[16:32], list(range(16)))
        self.assertEqual(tile.read(base + PREG_VAL + 5), 0x07060504)

    def test_accumulator_halves(self):
        tile = Tile()
        tile.write(acc_address(16 * 6 + 4), 11)
        tile.write(acc_address(16 * 6 + 5), 22)
        self.assertEqual((tile.sum(100), tile.sum(101)), (11, 22))
        self.assertEqual(acc_address(101), PART_BASE + 2 * PART_SPAN + PREG_ACC + 16 + 5)
        self.assertEqual(column_of(2, 16 + 5), 101)


class Cases(unittest.TestCase):
    def test_committed_cases_are_current(self):
        committed = Path(__file__).parent / "cases"
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.main(["--out", folder])
            names = sorted(path.name for path in Path(folder).iterdir())
            self.assertTrue(names)
            same, differ, missing = filecmp.cmpfiles(folder, committed, names, shallow=False)
            self.assertEqual((differ, missing), ([], []))

    def test_queue_phases_leave_only_the_long_row_to_wait_for(self):
        committed = Path(__file__).parent / "cases"
        loads = [int(line, 16) for line in (committed / "queue_load.hex").read_text().splitlines()[1:]][1:]
        stream = [int(line, 16) for line in (committed / "queue_stream.hex").read_text().splitlines()[1:]][1:]
        entries = {address - DIR_BASE: data for address, data in ((word >> 32, word & 0xFFFF_FFFF) for word in loads)
                   if DIR_BASE <= address < DIR_BASE + 4096}
        marks = {}
        rows = []
        for word in stream:
            if word >> 20 == gen_cases.MARK:
                marks[word & 7] = len(rows)
            elif word >> 20 == gen_cases.ACT:
                rows.append(word >> 8 & 0xFFF)
        self.assertEqual(sorted(marks), list(range(8)))
        owner = [entries[row] & 3 for row in rows]
        count = [entries[row] >> 11 & 0x1FF for row in rows]
        for part in range(4):
            first, last = marks[part], marks[part + 4]
            spacer = last
            while count[spacer] == 0:
                spacer += 1
            self.assertEqual((owner[first], count[first]), (part, 128))
            self.assertEqual(owner[first + 1:first + 5], [part] * 4)
            self.assertNotIn(part, owner[first + 5:last])
            self.assertLess(last - first, count[first])
            self.assertGreaterEqual(spacer - last, count[first])
            if part < 3:
                self.assertEqual(spacer, marks[part + 1])


if __name__ == "__main__":
    unittest.main()
