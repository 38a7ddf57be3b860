# Reference model tests

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bfn_model  # noqa: E402
from bfn_model import BfnModel, ConfigRing, Synchronizer  # noqa: E402

ALL_VALID = (1 << 256) - 1


def rotl(position, times=1):
    for _ in range(times):
        position = ((position << 1) | (position >> 7)) & 0xFF
    return position


def rotr(position, times=1):
    for _ in range(times):
        position = ((position >> 1) | ((position & 1) << 7)) & 0xFF
    return position


def entry(tile, output):
    """West position whose word reaches output of the tile with every switch straight."""
    return rotr(output, tile)


def final(tile, output):
    """East position of output of the tile with every later switch straight."""
    return rotl(output, 8 - tile)


def changes(trace):
    """Edges at which a recorded value changes, with the new value. The value before edge 0 is 0."""
    return [(n, value) for n, value in enumerate(trace) if value != (trace[n - 1] if n else 0)]


class Bench:
    """Port values by edge, in the field order of the specification's tables."""

    def __init__(self, cycles, depth=2):
        self.model = BfnModel(depth)
        self.ports = [dict(west_valid=0, west_data=0, ctrl=0, ctrl_upd=0, stg_ctrl=0, rst=False)
                      for _ in range(cycles)]
        self.config = {}
        self.seen = []
        self.errors = []
        self.flags = []
        self.aligned = []
        self.first = []
        self.status = []

    def word(self, edge, position, data):
        self.ports[edge]["west_valid"] |= 1 << position
        self.ports[edge]["west_data"] |= data << (4 * position)

    def control(self, edge, tile, cross=(), park=(), update=True):
        bits = 0
        for switch in cross:
            bits |= 1 << (3 * switch)
        for output in park:
            bits |= 1 << (3 * (output // 2) + 1 + output % 2)
        self.ports[edge]["ctrl"] |= bits << (384 * tile)
        if update:
            self.ports[edge]["ctrl_upd"] |= 1 << tile

    def stage(self, edge, tile, wen=0, wrow=0, wgrp=0, wmask=0, ren=0, rrow=0, rgrp=0, rmask=0):
        value = (wen | wrow << 1 | wgrp << 7 | wmask << 11
                 | ren << 27 | rrow << 28 | rgrp << 34 | rmask << 38)
        self.ports[edge]["stg_ctrl"] |= value << (54 * tile)

    def write(self, wave, tile, row, group, mask):
        self.stage(wave + 2 * tile - 2, tile, wen=1, wrow=row, wgrp=group, wmask=mask)

    def read(self, wave, tile, row, group, mask):
        self.stage(wave + 2 * tile - 2, tile, ren=1, rrow=row, rgrp=group, rmask=mask)

    def report(self, wave, tile):
        # Stage the bubble on output 0, which the tile reports as a schedule error.
        self.write(wave, tile, 0, 0, 1)

    def run(self, observe=None):
        for n, ports in enumerate(self.ports):
            for name, value in self.config.get(n, {}).items():
                setattr(self.model, name, value)
            self.seen.append(self.model.east())
            self.model.step(**ports)
            self.errors.append(self.model.err_out())
            self.flags.append(self.model.err_flag)
            self.aligned.append(self.model.aligned())
            self.first.append(self.model.first)
            self.status.append(self.model.err_status)
            if observe:
                observe(n, self.model)
        return self

    def valid(self, line, position):
        return self.seen[line][0] >> position & 1

    def data(self, line, position):
        return self.seen[line][1][position]

    def count(self, line):
        return bin(self.seen[line][0]).count("1")


class Link:
    """A bench with the configuration ring, one ring edge after every fifth core edge."""

    def __init__(self, bench, ratio=5):
        self.bench = bench
        self.ratio = ratio
        self.ring = ConfigRing()
        self.settings = {name: Synchronizer(getattr(self.ring, name))
                         for name in ("net_en", "stg_en", "err_clear", "err_mode")}
        self.status = Synchronizer(0)
        self.actions = []
        self.reads = []
        self.word = 0

    def write(self, value):
        self.actions += [(dict(shift=1, data_in=value >> bit & 1), None) for bit in range(32)]
        self.actions.append((dict(update=1), None))

    def read(self, keep):
        self.actions.append((dict(update=1), None))
        self.actions += [(dict(shift=1, data_in=keep >> bit & 1), bit) for bit in range(32)]

    def ring_reset(self, edges=4):
        self.actions += [(dict(rst=True), None)] * edges

    def idle(self, edges):
        self.actions += [({}, None)] * edges

    def observe(self, n, model):
        # ring edge between core edges n and n+1
        if n % self.ratio == self.ratio - 1:
            action, bit = self.actions.pop(0) if self.actions else ({}, None)
            if bit is not None:
                self.word |= self.ring.data_out << bit
                if bit == 31:
                    self.reads.append(self.word)
                    self.word = 0
            self.ring.step(err_status=self.status.sample(model.err_status), **action)

        # settings seen at core edge n+1
        self.bench.config[n + 1] = {name: sync.sample(getattr(self.ring, name))
                                    for name, sync in self.settings.items()}

    def run(self):
        self.bench.run(self.observe)
        return self


class Encoding(unittest.TestCase):
    def test_depth_parameter(self):
        for depth in (1, 2, 3):
            self.assertEqual(BfnModel(depth).depth, depth)
        for depth in (0, 4):
            with self.assertRaises(ValueError):
                BfnModel(depth)

    def test_shuffle_table(self):
        for output in range(256):
            self.assertEqual(bfn_model.shuffle(output), rotl(output))
        self.assertEqual([bfn_model.shuffle(o) for o in (0, 1, 127, 128, 254, 255)], [0, 2, 254, 1, 253, 255])

    def test_field_packing(self):
        self.assertEqual(bfn_model.pack_stage(wen=1), 1)
        self.assertEqual(bfn_model.pack_stage(wrow=63), 63 << 1)
        self.assertEqual(bfn_model.pack_stage(wgrp=15), 15 << 7)
        self.assertEqual(bfn_model.pack_stage(wmask=1 << 3), 1 << 14)
        self.assertEqual(bfn_model.pack_stage(ren=1), 1 << 27)
        self.assertEqual(bfn_model.pack_stage(rrow=1), 1 << 28)
        self.assertEqual(bfn_model.pack_stage(rgrp=1), 1 << 34)
        self.assertEqual(bfn_model.pack_stage(rmask=1 << 15), 1 << 53)
        self.assertEqual(bfn_model.pack_ctrl(cross=[5], park=[10, 11]), (1 << 15) | (1 << 16) | (1 << 17))
        self.assertEqual(bfn_model.decode_ctrl(1 << 383), ([False] * 128, [255]))
        line = bfn_model.pack_stim(west_data=1, west_valid=1, ctrl=1, ctrl_upd=1, stg_ctrl=1 << 431)
        self.assertEqual(line, 1 | 1 << 1024 | 1 << 1280 | 1 << 4352 | 1 << 4791)
        self.assertEqual(len(bfn_model.format_stim(line)), 1198)
        self.assertEqual(bfn_model.format_exp(1 << 255, [None] * 255 + [0xC]), "8" + "0" * 63 + "c" + "x" * 255)


class Datapath(unittest.TestCase):
    def test_latency_and_held_data(self):
        bench = Bench(30)
        bench.word(5, 37, 0xA)
        bench.run()
        self.assertEqual(bench.count(22), 0)
        self.assertEqual(bench.seen[23][0], 1 << 37)
        self.assertEqual(bench.data(23, 37), 0xA)
        self.assertEqual(bench.count(24), 0)
        self.assertEqual(bench.data(29, 37), 0xA)
        self.assertIsNone(bench.data(22, 37))
        self.assertIsNone(bench.data(29, 36))

    def test_full_rate(self):
        bench = Bench(50)
        for n in range(30):
            for w in range(256):
                bench.word(n, w, (n + w) % 16)
        bench.run()
        for line in range(18):
            self.assertEqual(bench.seen[line][0], 0)
        for line in range(18, 48):
            self.assertEqual(bench.seen[line][0], ALL_VALID)
            self.assertEqual(bench.seen[line][1], [(line - 18 + w) % 16 for w in range(256)])

    def test_held_east_data_during_bubbles(self):
        bench = Bench(40)
        bench.word(2, 12, 0x7)
        bench.word(10, 12, 0x3)
        bench.run()
        self.assertTrue(bench.valid(20, 12))
        for line in range(21, 28):
            self.assertFalse(bench.valid(line, 12))
            self.assertEqual(bench.data(line, 12), 0x7)
        self.assertTrue(bench.valid(28, 12))
        for line in range(29, 40):
            self.assertEqual(bench.data(line, 12), 0x3)

    def test_shuffle_positions(self):
        bench = Bench(260)
        for output in range(256):
            bench.word(output, output, output % 16)
        positions = {}

        def observe(n, model):
            if 2 <= n < 258:
                east = model.tiles[0].east_valid
                positions[n - 2] = [p for p in range(256) if east[p]]

        bench.run(observe)
        for output in range(256):
            self.assertEqual(positions[output], [rotl(output)])

    def test_cross_swaps_pair(self):
        bench = Bench(30)
        for wave in (2, 3):
            bench.word(wave, 10, 0x1)
            bench.word(wave, 11, 0x2)
        bench.control(2 + 1, 0, update=True)
        bench.control(3 + 1, 0, cross=[5])
        bench.control(4 + 1, 0)
        bench.run()
        self.assertEqual((bench.data(20, 10), bench.data(20, 11)), (0x1, 0x2))
        self.assertEqual((bench.data(21, 10), bench.data(21, 11)), (0x2, 0x1))

    def test_random_cross_end_to_end(self):
        rng = random.Random(7)
        waves = 24
        bench = Bench(waves + 20)
        settings = {}
        for wave in range(waves):
            for w in range(256):
                bench.word(wave, w, rng.randrange(16))
            for tile in range(8):
                cross = [s for s in range(128) if rng.random() < 0.5]
                settings[(wave, tile)] = set(cross)
                bench.control(wave + 2 * tile + 1, tile, cross=cross)
        bench.run()
        for wave in range(waves):
            expected = [None] * 256
            for w in range(256):
                position = w
                for tile in range(8):
                    if position // 2 in settings[(wave, tile)]:
                        position ^= 1
                    position = rotl(position)
                expected[position] = (bench.ports[wave]["west_data"] >> (4 * w)) & 0xF
            self.assertEqual(bench.seen[wave + 18][1], expected)

    def test_control_skew_one_edge_late(self):
        bench = Bench(40)
        tile, output = 3, 20
        position = entry(tile, output)
        for wave in (6, 7, 8):
            bench.word(wave, position, wave)
        bench.control(6 + 2 * tile + 2, tile, cross=[output // 2])
        bench.control(6 + 2 * tile + 3, tile)
        bench.run()
        self.assertTrue(bench.valid(24, final(tile, output)))
        self.assertTrue(bench.valid(25, final(tile, output + 1)))
        self.assertEqual(bench.data(25, final(tile, output + 1)), 7)
        self.assertTrue(bench.valid(26, final(tile, output)))


class Control(unittest.TestCase):
    def test_cross_holds_and_park_clears_without_update(self):
        bench = Bench(40)
        tile, output = 2, 40
        position = entry(tile, output)
        for wave in range(4, 8):
            bench.word(wave, position, wave)
        bench.control(4 + 2 * tile + 1, tile, cross=[output // 2], park=[output + 1])
        for wave in (5, 6, 7):
            bench.control(wave + 2 * tile + 1, tile, park=[output, output + 1], update=False)
        bench.run()
        crossed = final(tile, output + 1)
        self.assertFalse(bench.valid(22, crossed))
        for wave in (5, 6, 7):
            self.assertEqual(bench.seen[wave + 18][0], 1 << crossed)
            self.assertEqual(bench.data(wave + 18, crossed), wave)

    def test_updates_ignored_in_reset(self):
        bench = Bench(40)
        bench.ports[0]["rst"] = True
        bench.control(0, 0, cross=[0])
        bench.word(5, 0, 0x5)
        bench.run()
        self.assertEqual(bench.seen[23][0], 1)
        self.assertEqual(bench.data(23, 0), 0x5)


class Parking(unittest.TestCase):
    def run_chain(self, depth):
        tile, output = 3, 40
        position = entry(tile, output)
        exchanges = [2, 5, 8, 11, 14]
        bench = Bench(40, depth)
        for index, wave in enumerate(exchanges):
            bench.word(wave, position, index + 1)
            bench.control(wave + 2 * tile + 1, tile, park=[output])
            for held in (wave + 1, wave + 2):
                bench.control(held + 2 * tile + 1, tile, park=[output], update=False)
        bench.word(3, position, 0x9)
        bench.run()
        east = final(tile, output)
        for index, wave in enumerate(exchanges):
            if index < depth:
                self.assertFalse(bench.valid(wave + 18, east), "depth %d exchange %d" % (depth, index))
            else:
                self.assertTrue(bench.valid(wave + 18, east))
                self.assertEqual(bench.data(wave + 18, east), index - depth + 1)
        self.assertTrue(bench.valid(21, east))
        self.assertEqual(bench.data(21, east), 0x9)

    def test_park_waits_exactly_depth_exchanges(self):
        for depth in (1, 2, 3):
            with self.subTest(depth=depth):
                self.run_chain(depth)

    def test_bubble_parked_and_emitted(self):
        tile, output = 1, 77
        position = entry(tile, output)
        east = final(tile, output)
        bench = Bench(40)
        words = {1: 0x1, 3: 0x2, 7: 0xB, 9: 0xC}
        for wave, data in words.items():
            bench.word(wave, position, data)
        for wave in (1, 3, 5, 7, 9, 11):
            bench.control(wave + 2 * tile + 1, tile, park=[output])
        bench.run()
        self.assertEqual((bench.valid(23, east), bench.data(23, east)), (1, 0x1))
        self.assertEqual((bench.valid(25, east), bench.data(25, east)), (1, 0x2))
        self.assertEqual((bench.valid(27, east), bench.data(27, east)), (0, 0x2))
        self.assertEqual((bench.valid(29, east), bench.data(29, east)), (1, 0xB))
        self.assertEqual(sum(bench.errors), 0)


class Staging(unittest.TestCase):
    def test_earliest_read_back(self):
        tile, group, lane = 2, 3, 5
        output = 16 * group + lane
        bench = Bench(40)
        bench.word(10, entry(tile, output), 0xD)
        bench.write(10, tile, 7, group, 1 << lane)
        bench.read(13, tile, 7, 10, 1 << lane)
        bench.read(14, tile, 7, 9, 1 << lane)
        bench.run()
        self.assertEqual(bench.count(28), 0)
        self.assertEqual(bench.seen[31][0], 1 << final(tile, 16 * 10 + lane))
        self.assertIsNone(bench.data(31, final(tile, 16 * 10 + lane)))
        self.assertEqual(bench.seen[32][0], 1 << final(tile, 16 * 9 + lane))
        self.assertEqual(bench.data(32, final(tile, 16 * 9 + lane)), 0xD)
        self.assertEqual(bench.model.sram[tile][7][lane], 0xD)
        self.assertEqual(sum(bench.errors), 0)

    def test_same_row_read_and_write_on_one_edge(self):
        tile, row, lane = 4, 9, 2
        output = 16 * 1 + lane
        bench = Bench(50)
        bench.word(10, entry(tile, output), 0x6)
        bench.word(20, entry(tile, output), 0xE)
        bench.write(10, tile, row, 1, 1 << lane)
        bench.write(20, tile, row, 1, 1 << lane)
        bench.read(23, tile, row, 6, 1 << lane)
        bench.read(24, tile, row, 6, 1 << lane)
        writes = []

        def observe(n, model):
            writes.append(model.sram[tile][row][lane])

        bench.run(observe)
        east = final(tile, 16 * 6 + lane)
        self.assertEqual(writes[10 + 2 * tile + 2], None)
        self.assertEqual(writes[10 + 2 * tile + 3], 0x6)
        self.assertEqual(writes[20 + 2 * tile + 3], 0xE)
        self.assertEqual((bench.valid(41, east), bench.data(41, east)), (1, 0x6))
        self.assertEqual((bench.valid(42, east), bench.data(42, east)), (1, 0xE))
        self.assertEqual(sum(bench.errors), 0)

    def test_release_into_empty_tile(self):
        tile = 5
        bench = Bench(60)
        for lane in range(16):
            bench.word(4, entry(tile, 32 + lane), lane)
        bench.write(4, tile, 3, 2, 0xFFFF)
        bench.read(30, tile, 3, 12, 0xFFFF)
        bench.run()
        self.assertEqual(bench.count(22), 0)
        expected = 0
        for lane in range(16):
            east = final(tile, 192 + lane)
            expected |= 1 << east
            self.assertEqual(bench.data(48, east), lane)
        self.assertEqual(bench.seen[48][0], expected)
        self.assertEqual(sum(bench.errors), 0)

    def test_stage_and_insert_same_output(self):
        tile, group = 3, 2
        bench = Bench(60)
        for lane in range(16):
            bench.word(2, entry(tile, 16 * group + lane), 15 - lane)
            bench.word(8, entry(tile, 16 * group + lane), lane)
        bench.write(2, tile, 1, group, 0xFFFF)
        bench.write(8, tile, 4, group, 0xFFFF)
        bench.read(8, tile, 1, group, 0xFFFF)
        bench.read(14, tile, 4, group, 0xFFFF)
        bench.run()
        for lane in range(16):
            east = final(tile, 16 * group + lane)
            self.assertEqual((bench.valid(26, east), bench.data(26, east)), (1, 15 - lane))
            self.assertEqual((bench.valid(32, east), bench.data(32, east)), (1, lane))
        self.assertEqual(bench.count(20), 0)
        self.assertEqual(sum(bench.errors), 0)

    def test_park_and_stage_same_output(self):
        tile, output = 2, 70
        group, lane = divmod(output, 16)
        position = entry(tile, output)
        east = final(tile, output)
        bench = Bench(50)
        for wave, data in ((3, 0xA), (5, 0xB), (7, 0xC)):
            bench.word(wave, position, data)
        for wave in (3, 5, 7, 15, 17):
            bench.control(wave + 2 * tile + 1, tile, park=[output])
        bench.write(7, tile, 8, group, 1 << lane)
        bench.read(12, tile, 8, group, 1 << lane)
        bench.run()
        self.assertEqual(bench.model.sram[tile][8][lane], 0xA)
        self.assertFalse(bench.valid(25, east))
        self.assertEqual((bench.valid(30, east), bench.data(30, east)), (1, 0xA))
        self.assertEqual((bench.valid(33, east), bench.data(33, east)), (1, 0xB))
        self.assertEqual((bench.valid(35, east), bench.data(35, east)), (1, 0xC))
        self.assertEqual(sum(bench.errors), 0)

    def test_stage_skew(self):
        tile, output = 3, 16
        position = entry(tile, output)
        bench = Bench(40)
        bench.word(6, position, 0x1)
        bench.word(7, position, 0x2)
        bench.stage(7 + 2 * tile - 2, tile, wen=1, wrow=0, wgrp=1, wmask=1)
        bench.run()
        self.assertTrue(bench.valid(24, final(tile, output)))
        self.assertEqual(bench.data(24, final(tile, output)), 0x1)
        self.assertFalse(bench.valid(25, final(tile, output)))
        self.assertEqual(bench.model.sram[tile][0][0], 0x2)

    def test_write_lane_mask(self):
        tile, group = 0, 0
        bench = Bench(50)
        for lane in range(4):
            bench.word(4, entry(tile, lane), lane + 1)
        bench.word(8, entry(tile, 1), 0xF)
        bench.write(4, tile, 3, group, 0xF)
        bench.write(8, tile, 3, group, 0x2)
        bench.read(20, tile, 3, 5, 0xF)
        bench.run()
        self.assertEqual(bench.model.sram[tile][3][:5], [1, 0xF, 3, 4, None])
        self.assertEqual([bench.data(38, final(tile, 80 + lane)) for lane in range(4)], [1, 0xF, 3, 4])

    def test_request_qualification(self):
        tile, output = 1, 3
        position = entry(tile, output)
        bench = Bench(50)
        bench.word(5, position, 0x4)
        bench.stage(5 + 2 * tile - 2, tile, wen=0, wrow=2, wgrp=0, wmask=1 << output)
        bench.stage(6 + 2 * tile - 2, tile, wen=1, wrow=2, wgrp=0, wmask=0)
        bench.word(8, position, 0x5)
        bench.write(8, tile, 2, 0, 1 << output)
        bench.stage(20 + 2 * tile - 2, tile, ren=0, rrow=2, rgrp=0, rmask=1 << output)
        bench.stage(21 + 2 * tile - 2, tile, ren=1, rrow=2, rgrp=0, rmask=0)
        bench.run()
        east = final(tile, output)
        self.assertEqual((bench.valid(23, east), bench.data(23, east)), (1, 0x4))
        self.assertFalse(bench.valid(26, east))
        self.assertEqual(bench.model.sram[tile][2][output], 0x5)
        self.assertEqual(sum(bench.count(line) for line in range(27, 50)), 0)


class Errors(unittest.TestCase):
    def test_staged_bubble_is_error(self):
        tile = 1
        bench = Bench(40)
        bench.write(6, tile, 0, 0, 1)
        bench.read(12, tile, 0, 0, 1)
        bench.run()
        edge = 6 + 2 * tile + 2
        self.assertEqual([n for n, errors in enumerate(bench.errors) if errors], [edge])
        self.assertEqual(bench.errors[edge], 1 << tile)
        self.assertEqual(bench.flags[edge], 0)
        self.assertEqual(bench.flags[edge + 1], 1 << tile)
        self.assertEqual(bench.flags[-1], 1 << tile)
        east = final(tile, 0)
        self.assertTrue(bench.valid(30, east))
        self.assertIsNone(bench.data(30, east))

    def test_displacement_is_error(self):
        tile, output = 6, 100
        group, lane = divmod(output, 16)
        position = entry(tile, output)
        east = final(tile, output)
        bench = Bench(40)
        bench.word(1, position, 0x8)
        bench.write(1, tile, 2, group, 1 << lane)
        bench.word(6, position, 0x3)
        bench.read(6, tile, 2, group, 1 << lane)
        bench.run()
        self.assertEqual([n for n, errors in enumerate(bench.errors) if errors], [6 + 2 * tile + 2])
        self.assertEqual((bench.valid(24, east), bench.data(24, east)), (1, 0x8))
        self.assertEqual(sum(bench.valid(line, east) for line in range(40)), 1)

    def test_error_flags_sticky_and_clear(self):
        tile = 0
        bench = Bench(40)
        for wave in (3, 10, 21, 30):
            bench.write(wave, tile, 0, 0, 1)
        bench.config = {14: {"err_clear": 1}, 25: {"err_clear": 0}}
        bench.run()
        self.assertEqual([n for n, errors in enumerate(bench.errors) if errors], [5, 12, 23, 32])
        self.assertEqual(bench.flags[5], 0)
        self.assertEqual(bench.flags[6], 1)
        self.assertEqual(bench.flags[13], 1)
        self.assertEqual(bench.flags[14], 0)
        self.assertEqual(bench.flags[24], 0)
        self.assertEqual(bench.flags[32], 0)
        self.assertEqual(bench.flags[33], 1)
        self.assertEqual(bench.flags[39], 1)

    def test_net_en_drops_words(self):
        bench = Bench(40)
        for wave in range(10):
            bench.word(wave, 0, wave)
        bench.config = {3: {"net_en": 0}, 6: {"net_en": 1}}
        bench.run()
        self.assertEqual([bench.valid(wave + 18, 0) for wave in range(10)], [1, 1, 1, 0, 0, 0, 1, 1, 1, 1])
        self.assertEqual(bench.data(21, 0), 2)

    def test_stg_en_drops_requests(self):
        bench = Bench(40)
        bench.word(5, entry(2, 0), 0x1)
        bench.word(5, entry(3, 16), 0x2)
        bench.write(5, 2, 0, 0, 1)
        bench.write(5, 3, 0, 1, 1)
        bench.config = {0: {"stg_en": 0xFF & ~(1 << 2)}}
        bench.run()
        self.assertTrue(bench.valid(23, final(2, 0)))
        self.assertFalse(bench.valid(23, final(3, 16)))
        self.assertIsNone(bench.model.sram[2][0][0])
        self.assertEqual(bench.model.sram[3][0][0], 0x2)


class Capture(unittest.TestCase):
    def test_single_report_at_each_tile(self):
        wave = 20
        for tile in range(8):
            for mode in (0, 1):
                with self.subTest(tile=tile, err_mode=mode):
                    bench = Bench(60)
                    bench.report(wave, tile)
                    bench.config = {0: {"err_mode": mode}}
                    bench.run()
                    sampled = wave + 2 * tile + 3
                    self.assertEqual(changes(bench.errors), [(sampled - 1, 1 << tile), (sampled, 0)])
                    self.assertEqual(changes(bench.flags), [(sampled, 1 << tile)])
                    self.assertEqual(changes(bench.aligned), [(wave + 16, 1 << tile), (wave + 17, 0)])
                    self.assertEqual(changes(bench.first), [(wave + 17, 1 << tile)])
                    status = wave + 18 if mode else sampled + 1
                    self.assertEqual(changes(bench.status), [(status, 1 << tile)])

    def test_crossing_reports_take_the_earlier_wave(self):
        wave = 20
        bench = Bench(60)
        bench.report(wave, 5)
        bench.report(wave + 1, 0)
        bench.config = {0: {"err_mode": 1}}
        bench.run()
        self.assertEqual(changes(bench.flags), [(wave + 4, 0x01), (wave + 13, 0x21)])
        self.assertEqual(changes(bench.aligned), [(wave + 16, 0x20), (wave + 17, 0x01), (wave + 18, 0)])
        self.assertEqual(changes(bench.first), [(wave + 17, 0x20)])
        self.assertEqual(changes(bench.status), [(wave + 18, 0x20)])

    def test_one_wave_at_two_tiles(self):
        wave = 20
        bench = Bench(60)
        bench.report(wave, 2)
        bench.report(wave, 6)
        bench.report(wave + 1, 4)
        bench.run()
        self.assertEqual(changes(bench.flags), [(wave + 7, 0x04), (wave + 12, 0x14), (wave + 15, 0x54)])
        self.assertEqual(changes(bench.first), [(wave + 17, 0x44)])

    def test_clear_falling_in_each_phase(self):
        for phase in range(16):
            with self.subTest(phase=phase):
                bench = Bench(90)
                for wave in range(2, 70):
                    bench.report(wave, 0)
                    bench.report(wave, 3)
                fall = 30 + phase
                bench.config = {10: {"err_clear": 1}, fall: {"err_clear": 0}}
                bench.run()
                last = fall - 1
                self.assertEqual(changes(bench.first), [(last + 15, 0x09)])

                # keep only reports sampled after the last clear edge
                for n in range(10, 80):
                    kept = sum(1 << k for k in (0, 3) if n - 13 + 2 * k > last)
                    self.assertEqual(bench.aligned[n], kept, "edge %d" % n)
                    self.assertEqual(bench.first[n] & ~bench.flags[n], 0, "edge %d" % n)

    def test_mode_change_with_report_in_delay(self):
        wave = 20
        schedules = {
            "flags": {0: {"err_mode": 0}},
            "capture": {0: {"err_mode": 1}},
            "to capture": {0: {"err_mode": 0}, wave + 8: {"err_mode": 1}},
            "to flags": {0: {"err_mode": 1}, wave + 8: {"err_mode": 0}},
        }
        expected = {
            "flags": [(wave + 4, 0x01), (wave + 16, 0x21)],
            "capture": [(wave + 18, 0x01)],
            "to capture": [(wave + 4, 0x01), (wave + 8, 0), (wave + 18, 0x01)],
            "to flags": [(wave + 8, 0x01), (wave + 16, 0x21)],
        }
        traces = {}
        for name, config in schedules.items():
            with self.subTest(schedule=name):
                bench = Bench(60)
                bench.report(wave, 0)
                bench.report(wave + 2, 5)
                bench.config = config
                bench.run()
                traces[name] = (bench.aligned, bench.first)
                self.assertEqual(changes(bench.first), [(wave + 17, 0x01)])
                self.assertEqual(changes(bench.status), expected[name])

        # delay and capture ignore the mode
        for name in schedules:
            self.assertEqual(traces[name], traces["flags"], name)

    def test_core_reset_during_delay(self):
        # Wave 23 aligns inside the hold-off after the reset, so wave 30 is the first one taken.
        expected = {0: [(24, 0x01), (26, 0), (35, 0x10), (36, 0x12)], 1: [(48, 0x02)]}
        for mode in (0, 1):
            with self.subTest(err_mode=mode):
                bench = Bench(80)
                bench.report(20, 0)
                for edge in (26, 27, 28):
                    bench.ports[edge]["rst"] = True
                bench.report(23, 4)
                bench.report(30, 1)
                bench.config = {0: {"err_mode": mode}}
                bench.run()
                self.assertEqual(changes(bench.flags), [(23, 0x01), (26, 0), (34, 0x10), (35, 0x12)])
                self.assertEqual(changes(bench.aligned), [(39, 0x10), (40, 0), (46, 0x02), (47, 0)])
                self.assertEqual(changes(bench.first), [(47, 0x02)])
                self.assertEqual(changes(bench.status), expected[mode])


class Reset(unittest.TestCase):
    def test_core_reset_mid_traffic(self):
        bench = Bench(80)
        for wave in range(30):
            for w in range(256):
                bench.word(wave, w, (wave + w) % 16)
        bench.control(0 + 1, 0, cross=[0])
        bench.control(4 + 2 * 2 + 1, 2, park=range(64))
        bench.control(6 + 2 * 2 + 1, 2, park=range(64))
        bench.write(8, 4, 5, 0, 0xFFFF)
        for edge in range(20, 24):
            bench.ports[edge]["rst"] = True
        bench.control(22, 0, cross=[0])
        bench.read(22 - 8 + 2, 4, 5, 0, 0xFFFF)
        bench.control(29 + 2 * 2 + 1, 2, park=range(64))
        bench.read(40, 4, 5, 3, 0xFFFF)
        bench.run()
        for line in range(21, 42):
            self.assertEqual(bench.seen[line][0], 0, "line %d" % line)
        self.assertEqual(bench.seen[41][1], [None] * 256)
        for line in range(42, 47):
            self.assertEqual(bench.seen[line][0], ALL_VALID)
            self.assertEqual(bench.seen[line][1], [(line - 18 + w) % 16 for w in range(256)])

        # The exchange after the reset releases bubbles, because parked valid bits were cleared.
        emptied = sum(1 << final(2, o) for o in range(64))
        self.assertEqual(bench.seen[47][0], ALL_VALID & ~emptied)
        self.assertEqual(bench.count(48), 0)
        released = [final(4, 48 + lane) for lane in range(16)]
        self.assertEqual(bench.seen[58][0], sum(1 << p for p in released))
        # Lane 0 came through switch 0 of tile 0, which was crossed before the reset.
        sources = [1] + [entry(4, lane) for lane in range(1, 16)]
        self.assertEqual([bench.data(58, p) for p in released], [(8 + w) % 16 for w in sources])
        self.assertEqual(bench.flags[-1], 0)

    def test_accept_rule_after_reset(self):
        bench = Bench(40)
        sync = Synchronizer(0)
        pin = [0] * 6 + [1] * 34
        seen = [not sync.sample(level) for level in pin]
        rise = 6
        self.assertEqual([n for n in range(40) if seen[n]], list(range(rise + 2)))
        for edge in range(40):
            bench.ports[edge]["rst"] = seen[edge]
        for edge in (rise + 1, rise + 2, rise + 3):
            bench.word(edge, edge, 0x1)
        bench.run()
        self.assertEqual(bench.count(rise + 1 + 18), 0)
        self.assertTrue(bench.valid(rise + 2 + 18, rise + 2))
        self.assertTrue(bench.valid(rise + 3 + 18, rise + 3))


class Ring(unittest.TestCase):
    def shift_word(self, ring, value):
        out = 0
        for bit in range(32):
            out |= ring.data_out << bit
            ring.step(shift=1, data_in=value >> bit & 1)
        return out

    def test_reset_values(self):
        ring = ConfigRing()
        self.assertEqual(ring.shift_register, 0x420001FF)
        self.assertEqual((ring.net_en, ring.stg_en, ring.err_clear), (1, 0xFF, 0))
        self.assertEqual(self.shift_word(ring, 0), 0x420001FF)

    def test_load_and_capture(self):
        ring = ConfigRing()
        self.shift_word(ring, 0xFFFFFC00 | 1 << 9 | 0x5A << 1)
        self.assertEqual((ring.net_en, ring.stg_en, ring.err_clear), (1, 0xFF, 0))
        ring.step(update=1, err_status=0x81)
        self.assertEqual((ring.net_en, ring.stg_en, ring.err_clear), (0, 0x5A, 1))
        self.assertEqual(ring.shift_register, 0x42 << 24 | 0x81 << 16 | 1 << 9 | 0x5A << 1)
        self.assertEqual(self.shift_word(ring, 0), 0x428102B4)

    def test_shift_wins_over_update(self):
        ring = ConfigRing()
        ring.step(shift=1, data_in=0, update=1, err_status=0xFF)
        self.assertEqual(ring.shift_register, 0x420001FF >> 1)
        self.assertEqual((ring.net_en, ring.stg_en), (1, 0xFF))

    def test_ring_reset(self):
        ring = ConfigRing()
        self.shift_word(ring, 0)
        ring.step(update=1)
        self.assertEqual((ring.net_en, ring.stg_en), (0, 0))
        ring.step(rst=True)
        self.assertEqual(ring.shift_register, 0x420001FF)
        self.assertEqual((ring.net_en, ring.stg_en, ring.err_clear), (1, 0xFF, 0))

    def test_err_mode_decoding(self):
        for value in range(64):
            with self.subTest(err_mode=value):
                ring = ConfigRing()
                self.shift_word(ring, value << 10 | 0x1FF)
                ring.step(update=1, err_status=0x5A)
                first = int(value == 1)
                self.assertEqual(ring.err_mode, first)
                self.assertEqual(self.shift_word(ring, 0), 0x425A01FF | first << 10)

        # ring reset returns to the sticky flags
        ring = ConfigRing()
        self.shift_word(ring, 1 << 10 | 0x1FF)
        ring.step(update=1)
        ring.step(rst=True)
        self.assertEqual(ring.err_mode, 0)
        self.assertEqual(ring.shift_register, 0x420001FF)

    def test_err_mode_selects_record(self):
        for value, status in ((0x3F, 0x14), (0x21, 0x14), (0x00, 0x14), (0x01, 0x04)):
            with self.subTest(err_mode=value):
                ring = ConfigRing()
                self.shift_word(ring, value << 10 | 0x1FF)
                ring.step(update=1)
                bench = Bench(60)
                bench.report(20, 2)
                bench.report(30, 4)
                bench.config = {0: {"err_mode": ring.err_mode}}
                bench.run()
                self.assertEqual(bench.flags[-1], 0x14)
                self.assertEqual(bench.first[-1], 0x04)
                self.assertEqual(bench.status[-1], status)


class Reading(unittest.TestCase):
    def test_read_capture_until_two_reads_agree(self):
        link = Link(Bench(700))
        link.bench.report(40, 2)
        link.bench.report(50, 6)
        link.write(0x5FF)
        for _ in range(3):
            link.read(0x5FF)
        link.run()

        # The first read still carries the flags, because the mode change has not crossed yet.
        self.assertEqual([read >> 16 & 0xFF for read in link.reads], [0x44, 0x04, 0x04])
        for read in link.reads:
            self.assertEqual(read & 0xFF00FFFF, 0x420005FF)

    def test_ring_reset_ends_clear(self):
        link = Link(Bench(450))
        for wave in range(2, 430):
            link.bench.report(wave, 0)
            link.bench.report(wave, 3)
        link.write(0x7FF)
        link.idle(6)
        link.ring_reset()
        link.read(0x1FF)
        link.run()
        cleared = [n for n, config in sorted(link.bench.config.items()) if config["err_clear"]]
        self.assertEqual(changes(link.bench.first), [(19, 0x09), (cleared[0], 0), (cleared[-1] + 15, 0x09)])
        self.assertEqual(link.reads, [0x420901FF])


class Cases(unittest.TestCase):
    def test_cases_match_schedule_and_files(self):
        import make_cases
        for case_class in make_cases.CASES:
            with self.subTest(case=case_class.name):
                case, lines, seen, problems, _, _ = make_cases.render(case_class)
                self.assertEqual(problems, 0)
                for suffix, rows in ((".stim", [bfn_model.format_stim(line) for line in lines]),
                                     (".exp", [bfn_model.format_exp(*out) for out in seen])):
                    path = os.path.join(make_cases.CASE_DIR, case.name + suffix)
                    with open(path) as stored:
                        text = stored.read()
                    self.assertEqual(text, make_cases.HEADER % case.depth + "".join(row + "\n" for row in rows))


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
    failing = {getattr(test, "test_case", test).id() for test, _ in result.failures + result.errors}
    print("%d passed, %d failed" % (result.testsRun - len(failing), len(failing)))
    return 0 if result.wasSuccessful() else 1


if __name__ == "__main__":
    sys.exit(main())
