LANES = 16
PARTS = 4
ROWS = 4096
CBLKS = 256
COLUMNS = CBLKS * LANES
HEADERS = 512
VALUE_BYTES = 8192
LOCAL_SUMS = COLUMNS // PARTS
MASK32 = 0xFFFF_FFFF

# tile space
REG_ID = 0x00000
REG_COLORS = 0x00001
REG_STATUS = 0x00002
REG_DIR_HIGH = 0x00003
REG_ACT_COUNT = 0x00004
REG_DROP_COUNT = 0x00005
REG_VECTOR_COUNT = 0x00006
REG_STALL_COUNT = 0x00007
DIR_BASE = 0x01000
PART_BASE = 0x20000
PART_SPAN = 0x4000
ID_VALUE = 0x0002_0410

# partition space
PREG_STATUS = 0x0000
PREG_STAGE = 0x0001
PREG_ACC = 0x0400
PREG_HDR = 0x0800
PREG_VAL = 0x1000

COLORS_RESET = (0, 31, 1)


def popcount(value):
    return bin(value).count("1")


def signed8(byte):
    return byte - 256 if byte & 0x80 else byte


def dir_entry(owner, hstart, hcount, voff):
    assert 0 <= owner < PARTS and 0 <= hstart < HEADERS
    assert 0 <= hcount <= 256 and 0 <= voff < VALUE_BYTES
    return owner | hstart << 2 | hcount << 11 | voff << 20


def dir_fields(entry):
    return entry & 3, entry >> 2 & 0x1FF, entry >> 11 & 0x1FF, entry >> 20 & 0x1FFF


def header(cblk, bitmap):
    return cblk & 0xFF | (bitmap & 0xFFFF) << 8


def header_fields(word):
    return word & 0xFF, word >> 8 & 0xFFFF


def acc_address(column):
    cblk, lane = divmod(column, LANES)
    return PART_BASE + PART_SPAN * (cblk % PARTS) + PREG_ACC + LANES * (cblk // PARTS) + lane


def column_of(part, offset):
    word, lane = divmod(offset, LANES)
    return LANES * (PARTS * word + part) + lane


def colors_word(act, drain, out):
    return act & 31 | (drain & 31) << 8 | (out & 31) << 16


class UnknownContents(Exception):
    pass


class Partition:
    def __init__(self):
        # memories start unknown, as after power-up
        self.headers = [None] * HEADERS
        self.values = [None] * VALUE_BYTES
        self.stage = [None] * 3
        self.sums = [0] * LOCAL_SUMS

    def header_at(self, index):
        word = self.headers[index % HEADERS]
        if word is None:
            raise UnknownContents(f"header {index % HEADERS} was never written")
        return word

    def byte_at(self, offset):
        byte = self.values[offset % VALUE_BYTES]
        if byte is None:
            raise UnknownContents(f"value byte {offset % VALUE_BYTES} was never written")
        return byte

    def stage_part(self, index):
        if self.stage[index] is None:
            raise UnknownContents(f"STAGE[{index}] was never loaded")
        return self.stage[index]


class Tile:
    def __init__(self):
        self.directory = [None] * ROWS
        self.parts = [Partition() for _ in range(PARTS)]
        self.dir_high = None
        self.core_reset()

    # resets

    def core_reset(self):
        # memories and staging registers keep their contents
        self.act, self.drain_color, self.out = COLORS_RESET
        self.act_count = 0
        self.drop_count = 0
        self.vector_count = 0
        self.stall_count = 0
        for part in self.parts:
            part.sums = [0] * LOCAL_SUMS

    # function

    def blocks_of(self, row):
        entry = self.directory[row]
        if entry is None:
            raise UnknownContents(f"directory entry {row} was never written")
        owner, hstart, hcount, voff = dir_fields(entry)
        part = self.parts[owner]
        offset = voff
        blocks = []
        for k in range(hcount):
            cblk, bitmap = header_fields(part.header_at(hstart + k))
            weights = [0] * LANES
            for lane in range(LANES):
                if bitmap >> lane & 1:
                    position = popcount(bitmap & ((1 << lane) - 1))
                    weights[lane] = signed8(part.byte_at(offset + position))
            blocks.append((cblk, bitmap, weights))
            offset += popcount(bitmap)
        return blocks

    def activation(self, row, value):
        value = signed8(value & 0xFF)
        self.act_count = (self.act_count + 1) & MASK32
        for cblk, bitmap, weights in self.blocks_of(row):
            part = self.parts[cblk % PARTS]
            base = LANES * (cblk // PARTS)
            for lane in range(LANES):
                if bitmap >> lane & 1:
                    product = value * weights[lane]
                    assert -32768 <= product <= 32767
                    part.sums[base + lane] = (part.sums[base + lane] + product) & MASK32

    def sum(self, column):
        cblk, lane = divmod(column, LANES)
        return self.parts[cblk % PARTS].sums[LANES * (cblk // PARTS) + lane]

    def drain(self):
        sums = [self.sum(column) for column in range(COLUMNS)]
        for part in self.parts:
            part.sums = [0] * LOCAL_SUMS
        self.vector_count = (self.vector_count + 1) & MASK32
        return sums

    def wavelet(self, color, data):
        # returns the drained sums for a drain wavelet
        # a wavelet may wait, and the model has no cycles to count the stalls in
        self.stall_count = None
        if color == self.act:
            self.activation(data >> 8 & 0xFFF, data & 0xFF)
        elif color == self.drain_color:
            return self.drain()
        else:
            self.drop_count = (self.drop_count + 1) & MASK32
        return None

    # register port

    def read(self, address):
        if address < DIR_BASE:
            return self._read_tile(address)
        if address < DIR_BASE + ROWS:
            entry = self.directory[address - DIR_BASE]
            if entry is None:
                raise UnknownContents(f"directory entry {address - DIR_BASE} was never written")
            self.dir_high = entry >> 32 & 0x7F
            return entry & MASK32
        if PART_BASE <= address < PART_BASE + PARTS * PART_SPAN:
            index, offset = divmod(address - PART_BASE, PART_SPAN)
            return self._read_part(self.parts[index], offset)
        return 0

    def write(self, address, data):
        data &= MASK32
        if address < DIR_BASE:
            self._write_tile(address, data)
        elif address < DIR_BASE + ROWS:
            if self.dir_high is None:
                raise UnknownContents("DIR_HIGH was never written")
            self.directory[address - DIR_BASE] = self.dir_high << 32 | data
        elif PART_BASE <= address < PART_BASE + PARTS * PART_SPAN:
            index, offset = divmod(address - PART_BASE, PART_SPAN)
            self._write_part(self.parts[index], offset, data)

    def _read_tile(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_COLORS:
            return colors_word(self.act, self.drain_color, self.out)
        if address == REG_DIR_HIGH:
            if self.dir_high is None:
                raise UnknownContents("DIR_HIGH was never written")
            return self.dir_high
        if address == REG_ACT_COUNT:
            return self.act_count
        if address == REG_DROP_COUNT:
            return self.drop_count
        if address == REG_VECTOR_COUNT:
            return self.vector_count
        if address == REG_STALL_COUNT:
            if self.stall_count is None:
                raise UnknownContents("STALL_COUNT depends on the timing of the wavelets")
            return self.stall_count
        # STATUS reads 0 at rest, which is the only time the model is asked
        return 0

    def _write_tile(self, address, data):
        if address == REG_COLORS:
            self.act, self.drain_color, self.out = data & 31, data >> 8 & 31, data >> 16 & 31
        elif address == REG_DIR_HIGH:
            self.dir_high = data & 0x7F

    def _read_part(self, part, offset):
        if offset == PREG_STATUS:
            return 1
        if PREG_ACC <= offset < PREG_ACC + LOCAL_SUMS:
            return part.sums[offset - PREG_ACC]
        if PREG_HDR <= offset < PREG_HDR + HEADERS:
            return part.header_at(offset - PREG_HDR)
        if PREG_VAL <= offset < PREG_VAL + VALUE_BYTES // 4:
            start = 4 * (offset - PREG_VAL)
            return sum(part.byte_at(start + i) << 8 * i for i in range(4))
        return 0

    def _write_part(self, part, offset, data):
        if PREG_STAGE <= offset < PREG_STAGE + 3:
            part.stage[offset - PREG_STAGE] = data
        elif PREG_ACC <= offset < PREG_ACC + LOCAL_SUMS:
            part.sums[offset - PREG_ACC] = data
        elif PREG_HDR <= offset < PREG_HDR + HEADERS:
            index = offset - PREG_HDR
            if index % 2 == 0:
                part.stage[0] = data
            else:
                part.headers[index - 1] = part.stage_part(0) & 0xFF_FFFF
                part.headers[index] = data & 0xFF_FFFF
        elif PREG_VAL <= offset < PREG_VAL + VALUE_BYTES // 4:
            index = offset - PREG_VAL
            if index % 4 != 3:
                part.stage[index % 4] = data
            else:
                parts = [part.stage_part(0), part.stage_part(1), part.stage_part(2), data]
                start = 4 * (index - 3)
                for i, word in enumerate(parts):
                    for j in range(4):
                        part.values[start + 4 * i + j] = word >> 8 * j & 0xFF
