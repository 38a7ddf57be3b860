# Hoya-BFN reference model

TILES = 8
WORDS = 256
SWITCHES = 128
LANES = 16
GROUPS = WORDS // LANES
ROWS = 64
CTRL_BITS = 3 * SWITCHES
STAGE_BITS = 54
LATENCY = 18

# Staging request fields of one tile: name, lowest bit, width
STAGE_FIELDS = (
    ("wen", 0, 1),
    ("wrow", 1, 6),
    ("wgrp", 7, 4),
    ("wmask", 11, 16),
    ("ren", 27, 1),
    ("rrow", 28, 6),
    ("rgrp", 34, 4),
    ("rmask", 38, 16),
)

# Port vector widths and offsets in a stimulus line
DATA_BITS = 4 * WORDS
STIM_FIELDS = (
    ("west_data", 0, DATA_BITS),
    ("west_valid", DATA_BITS, WORDS),
    ("ctrl", DATA_BITS + WORDS, TILES * CTRL_BITS),
    ("ctrl_upd", DATA_BITS + WORDS + TILES * CTRL_BITS, TILES),
    ("stg_ctrl", DATA_BITS + WORDS + TILES * CTRL_BITS + TILES, TILES * STAGE_BITS),
)
STIM_BITS = DATA_BITS + WORDS + TILES * CTRL_BITS + TILES + TILES * STAGE_BITS

RING_BLOCK_ID = 0x42
RING_RESET_VALUE = (RING_BLOCK_ID << 24) | (0xFF << 1) | 1
ERR_MODE_FIRST = 0b000001

# The capture stays 0 for 14 edges after a clear or core reset, because the
# waves that align in that time lost their early reports to the clear.
ERR_HOLD_OFF = 14


def shuffle(output):
    return 255 if output == 255 else (2 * output) % 255


SHUFFLE = tuple(shuffle(o) for o in range(WORDS))


def pack_stage(**fields):
    value = 0
    for name, low, width in STAGE_FIELDS:
        field = fields.get(name, 0)
        if field >> width:
            raise ValueError("staging field %s out of range: %r" % (name, field))
        value |= field << low
    return value


def unpack_stage(value):
    return {name: (value >> low) & ((1 << width) - 1) for name, low, width in STAGE_FIELDS}


def pack_ctrl(cross=(), park=()):
    value = 0
    for switch in cross:
        value |= 1 << (3 * switch)
    for output in park:
        value |= 1 << (3 * (output // 2) + 1 + (output % 2))
    return value


def decode_ctrl(value):
    bits = format(value, "0%db" % CTRL_BITS)[::-1]
    cross = [bits[3 * s] == "1" for s in range(SWITCHES)]
    park = [o for o in range(WORDS) if bits[3 * (o // 2) + 1 + (o % 2)] == "1"]
    return cross, park


def pack_words(words):
    # Pack (valid, data) pairs into the valid and data port vectors; None data packs as 0
    valid = 0
    data = 0
    for w, (bit, nibble) in enumerate(words):
        if bit:
            valid |= 1 << w
        if nibble is not None:
            data |= nibble << (4 * w)
    return valid, data


def pack_stim(west_data=0, west_valid=0, ctrl=0, ctrl_upd=0, stg_ctrl=0):
    values = {"west_data": west_data, "west_valid": west_valid, "ctrl": ctrl,
              "ctrl_upd": ctrl_upd, "stg_ctrl": stg_ctrl}
    line = 0
    for name, low, width in STIM_FIELDS:
        if values[name] >> width:
            raise ValueError("port %s wider than %d bits" % (name, width))
        line |= values[name] << low
    return line


def unpack_stim(line):
    return {name: (line >> low) & ((1 << width) - 1) for name, low, width in STIM_FIELDS}


def format_stim(line):
    return format(line, "0%dx" % (STIM_BITS // 4))


def format_exp(valid, data):
    nibbles = "".join("x" if d is None else format(d, "x") for d in reversed(data))
    return format(valid, "0%dx" % (WORDS // 4)) + nibbles


class Synchronizer:
    """Two-flop synchronizer, without metastability."""

    def __init__(self, value=0):
        self.first = value
        self.second = value

    def sample(self, level):
        seen = self.second
        self.second = self.first
        self.first = level
        return seen


class ConfigRing:
    """Configuration ring on ring_clk."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.shift_register = RING_RESET_VALUE
        self.net_en = 1
        self.stg_en = 0xFF
        self.err_clear = 0
        self.err_mode = 0

    @property
    def data_out(self):
        return self.shift_register & 1

    @property
    def config_bits(self):
        return self.net_en | (self.stg_en << 1) | (self.err_clear << 9) | (self.err_mode << 10)

    def step(self, shift=0, data_in=0, update=0, err_status=0, rst=False):
        # The caller passes err_status as the synchronizers deliver it. Each
        # bit of the block can take a change one ring edge later.
        if rst:
            self.reset()
            return

        # shift wins over update
        if shift:
            self.shift_register = ((data_in & 1) << 31) | (self.shift_register >> 1)
        elif update:
            self.net_en = self.shift_register & 1
            self.stg_en = (self.shift_register >> 1) & 0xFF
            self.err_clear = (self.shift_register >> 9) & 1
            self.err_mode = int((self.shift_register >> 10) & 0x3F == ERR_MODE_FIRST)
            self.shift_register = (RING_BLOCK_ID << 24) | ((err_status & 0xFF) << 16) | self.config_bits


def _idle_request():
    return dict(wen=0, wrow=0, wgrp=0, wmask=0, ren=0, rrow=0, rgrp=0, rmask=0)


class Tile:
    def __init__(self, depth):
        self.depth = depth
        self.west_valid = [0] * WORDS
        self.west_data = [None] * WORDS
        self.east_valid = [0] * WORDS
        self.east_data = [None] * WORDS
        self.chains = [[(0, None)] * depth for _ in range(WORDS)]
        self.read_mask = 0
        self.read_group = 0
        self.read_data = [None] * LANES
        self.write_data = [None] * LANES
        self.err = 0


class BfnModel:
    """Cycle model of hoya_bfn at its ports, one call of step() per core_clk edge."""

    def __init__(self, park_depth=2):
        if park_depth not in (1, 2, 3):
            raise ValueError("park depth must be 1 to 3, got %r" % park_depth)
        self.depth = park_depth
        self.sram = [[[None] * LANES for _ in range(ROWS)] for _ in range(TILES)]
        self.sram_rdata = [[None] * LANES for _ in range(TILES)]
        # Ring settings as the core sees them, set by the caller. The block can
        # take each change one core edge later than an ideal synchronizer would.
        self.net_en = 1
        self.stg_en = 0xFF
        self.err_clear = 0
        self.err_mode = 0
        self.edge = 0
        self.reset()

    def reset(self):
        self.in_valid = [0] * WORDS
        self.in_data = [None] * WORDS
        self.out_valid = [0] * WORDS
        self.out_data = [None] * WORDS
        self.tiles = [Tile(self.depth) for _ in range(TILES)]
        self.cross = [[False] * SWITCHES for _ in range(TILES)]
        self.park = [[] for _ in range(TILES)]
        self.stages = [[_idle_request() for _ in range(5)] for _ in range(TILES)]
        self.err_flag = 0
        self.err_delay = [[0] * (2 * (TILES - 1 - k)) for k in range(TILES)]
        self.first = 0
        self.err_hold = ERR_HOLD_OFF
        self.err_status = 0

    # Observation

    def east(self):
        valid = 0
        for w in range(WORDS):
            if self.out_valid[w]:
                valid |= 1 << w
        return valid, list(self.out_data)

    def err_out(self):
        return sum(tile.err << k for k, tile in enumerate(self.tiles))

    def aligned(self):
        # Tile 7 has no delay, so its bit is its err_o.
        vector = 0
        for k, line in enumerate(self.err_delay):
            vector |= (line[-1] if line else self.tiles[k].err) << k
        return vector

    def stg_wdata(self, k):
        return list(self.tiles[k].write_data)

    # Tile k, combinational cycle

    def _tile_cycle(self, k):
        tile = self.tiles[k]
        cross = self.cross[k]
        in_valid = tile.west_valid
        in_data = tile.west_data

        # switch
        valid = [0] * WORDS
        data = [None] * WORDS
        for s in range(SWITCHES):
            a = 2 * s
            b = a + 1
            if cross[s]:
                valid[a], data[a], valid[b], data[b] = in_valid[b], in_data[b], in_valid[a], in_data[a]
            else:
                valid[a], data[a], valid[b], data[b] = in_valid[a], in_data[a], in_valid[b], in_data[b]

        # park exchange
        for o in self.park[k]:
            chain = tile.chains[o]
            oldest = chain[-1]
            tile.chains[o] = [(valid[o], data[o])] + chain[:-1]
            valid[o], data[o] = oldest

        # staging removal
        error = 0
        write_stage = self.stages[k][3]
        write_lanes = None
        if write_stage["wmask"]:
            write_lanes = [None] * LANES
            base = LANES * write_stage["wgrp"]
            for i in range(LANES):
                if write_stage["wmask"] >> i & 1:
                    o = base + i
                    if valid[o]:
                        write_lanes[i] = data[o]
                    else:
                        # A staged bubble writes its lane with unspecified data.
                        error = 1
                    valid[o] = 0

        # insertion
        if tile.read_mask:
            base = LANES * tile.read_group
            for i in range(LANES):
                if tile.read_mask >> i & 1:
                    o = base + i
                    if valid[o]:
                        error = 1
                    valid[o] = 1
                    data[o] = tile.read_data[i]

        # shuffle into the east register
        east_valid = [0] * WORDS
        east_data = list(tile.east_data)
        for o in range(WORDS):
            p = SHUFFLE[o]
            if valid[o]:
                east_valid[p] = 1
                east_data[p] = data[o]
        return east_valid, east_data, write_lanes, error

    # One core_clk edge

    def step(self, west_valid=0, west_data=0, ctrl=0, ctrl_upd=0, stg_ctrl=0, rst=False):
        # tiles, from the registers before the edge
        results = [self._tile_cycle(k) for k in range(TILES)]

        # boundary registers
        feed_valid = [self.in_valid] + [self.tiles[k].east_valid for k in range(TILES - 1)]
        feed_data = [self.in_data] + [self.tiles[k].east_data for k in range(TILES - 1)]
        last = self.tiles[TILES - 1]
        out_data = list(self.out_data)
        for w in range(WORDS):
            if last.east_valid[w]:
                out_data[w] = last.east_data[w]
        out_valid = list(last.east_valid)
        west_next = []
        for k in range(TILES):
            loaded = list(self.tiles[k].west_data)
            for w in range(WORDS):
                if feed_valid[k][w]:
                    loaded[w] = feed_data[k][w]
            west_next.append((list(feed_valid[k]), loaded))

        # top west register
        accept = self.net_en and not rst
        in_valid = [0] * WORDS
        in_data = list(self.in_data)
        for w in range(WORDS):
            if accept and west_valid >> w & 1:
                in_valid[w] = 1
                in_data[w] = (west_data >> (4 * w)) & 0xF

        # control-bus registers
        for k in range(TILES):
            if ctrl_upd >> k & 1:
                self.cross[k], self.park[k] = decode_ctrl((ctrl >> (CTRL_BITS * k)) & ((1 << CTRL_BITS) - 1))
            else:
                self.park[k] = []

        # staging: SRAM read before write on one edge, then the stage registers
        err_out = self.err_out()
        aligned = self.aligned()
        for k in range(TILES):
            tile = self.tiles[k]
            stage1, stage2, stage3, stage4, stage5 = self.stages[k]
            rdata = self.sram_rdata[k]
            if stage2["ren"]:
                self.sram_rdata[k] = list(self.sram[k][stage2["rrow"]])
            if stage5["wen"]:
                row = self.sram[k][stage5["wrow"]]
                for i in range(LANES):
                    if stage5["wmask"] >> i & 1:
                        row[i] = tile.write_data[i]
            if stage3["rmask"]:
                tile.read_data = list(rdata)
            tile.read_mask = stage3["rmask"]
            tile.read_group = stage3["rgrp"]
            east_valid, east_data, write_lanes, error = results[k]
            if write_lanes is not None:
                tile.write_data = write_lanes
            tile.east_valid = east_valid
            tile.east_data = east_data
            tile.err = error

            request = unpack_stage((stg_ctrl >> (STAGE_BITS * k)) & ((1 << STAGE_BITS) - 1))
            staging = (self.stg_en >> k & 1) and not rst
            if not (staging and request["wen"] and request["wmask"]):
                request.update(wen=0, wrow=0, wgrp=0, wmask=0)
            if not (staging and request["ren"] and request["rmask"]):
                request.update(ren=0, rrow=0, rgrp=0, rmask=0)
            self.stages[k] = [request, stage1, stage2, stage3, stage4]

        for k in range(TILES):
            self.tiles[k].west_valid, self.tiles[k].west_data = west_next[k]
        self.in_valid, self.in_data = in_valid, in_data
        self.out_valid, self.out_data = out_valid, out_data

        # status register, from the records before the edge
        err_status = self.first if self.err_mode else self.err_flag

        # sticky flags, delay and capture, clear wins
        if self.err_clear:
            self.err_flag = 0
            self.err_delay = [[0] * len(line) for line in self.err_delay]
            self.first = 0
            self.err_hold = ERR_HOLD_OFF
        else:
            self.err_flag |= err_out
            self.err_delay = [[err_out >> k & 1] + line[:-1] if line else line
                              for k, line in enumerate(self.err_delay)]
            if self.err_hold:
                self.err_hold -= 1
            elif not self.first:
                self.first = aligned
        self.err_status = err_status

        # core reset clears valid bits and control, marks data unknown and keeps the SRAM
        if rst:
            self.reset()
        self.edge += 1
