import argparse
import functools
import random
import sys
import time

IDLE, LIVE, DRAINING = 0, 1, 2
SLOTS = 64
ROUNDS = 8
SRAM_COUNT = 22
MASK32 = 0xFFFFFFFF
BEAT_MASK = (1 << 128) - 1
ID_BASE = 0x52470000

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_ACTIVE = 0x00C
REG_LIVE0 = 0x010
REG_LIVE1 = 0x014
REG_STATE0 = 0x020
REG_STATE3 = 0x02C
REG_DROPPED = 0x030
REG_MALFORMED = 0x034
REG_WINDOWS = 0x038
REG_CUBE_LAT = 0x03C
REG_TEST_CTRL = 0x040
REG_TEST_STATUS = 0x044


class Geometry:
    def __init__(self, cube_edge):
        if cube_edge not in (6, 8):
            raise ValueError(f"CUBE_EDGE must be 6 or 8, not {cube_edge}")
        L = self.L = cube_edge
        W = self.W = 4 * L
        H = self.H = 2 * L
        self.LL = L * L
        self.half = L // 2
        self.checks = (1 << (W * H)) - 1
        self.site_mask = (1 << self.LL) - 1

        # cube masks, bit t*L*L + y*L + x
        def cube(keep):
            return sum(1 << (t * self.LL + y * L + x)
                       for t in range(ROUNDS) for y in range(L) for x in range(L) if keep(x, y, t))

        self.column = [cube(lambda x, y, t, p=p: x == p) for p in range(L)]
        self.row = [cube(lambda x, y, t, p=p: y == p) for p in range(L)]
        self.layer = [self.site_mask << (t * self.LL) for t in range(ROUNDS)]
        self.odd_x = cube(lambda x, y, t: x & 1)
        self.odd_y = cube(lambda x, y, t: y & 1)
        self.odd_t = cube(lambda x, y, t: t & 1)
        self.even_x = self.odd_x ^ cube(lambda x, y, t: True)
        self.even_y = self.odd_y ^ cube(lambda x, y, t: True)
        self.even_t = self.odd_t ^ cube(lambda x, y, t: True)

        # frame layout
        self.west_sites = sum(1 << (y * W) for y in range(H))
        self.edge_bits = ([y * W + x for y in range(H) for x in range(W)]
                          + [512 + y * W + x for y in range(1, H) for x in range(W)]
                          + [512 + y for y in range(H)])
        self.frame_mask = sum(1 << bit for bit in self.edge_bits)

        # per tile: (local shift, global shift, width) runs
        self.sites, self.spine, self.east = [], [], []
        for index in range(8):
            north, column = index >> 2, index & 3
            rows = [L + y if north else L - 1 - y for y in range(L)]
            self.sites.append([(y * L, rows[y] * W + column * L, L) for y in range(L)])
            if north:
                self.spine.append([(y * L, 512 + (L + y) * W + column * L, L) for y in range(L)])
            else:
                self.spine.append([(y * L, 512 + (L - y) * W + column * L, L) for y in range(1, L)])
            self.east.append([(y, 512 + rows[y], 1) for y in range(L)] if column == 3 else [])

    def boundary(self, frame):
        W = self.W
        x_edges = frame & self.checks
        y_edges = (frame >> 512) & self.checks & ~((1 << W) - 1)
        east = (frame >> 512) & ((1 << self.H) - 1)
        out = x_edges ^ ((x_edges & ~self.west_sites) >> 1) ^ y_edges ^ (y_edges >> W)
        for y in range(self.H):
            if east >> y & 1:
                out ^= 1 << (y * W + W - 1)
        return out


@functools.lru_cache(maxsize=None)
def geometry(cube_edge):
    return Geometry(cube_edge)


def gather(word, runs):
    out = 0
    for local, position, width in runs:
        out |= ((word >> position) & ((1 << width) - 1)) << local
    return out


def place(word, runs):
    out = 0
    for local, position, width in runs:
        out |= ((word >> local) & ((1 << width) - 1)) << position
    return out


class Tile:
    def __init__(self, geo, index, events):
        self.geo = geo
        self.north = index >> 2
        self.column = index & 3
        self.loaded = 0
        for t, event in enumerate(events):
            self.loaded |= gather(event, geo.sites[index]) << (t * geo.LL)
        self.free = self.loaded
        self.reserved = 0
        self.x_edges = 0
        self.spine_edges = 0
        self.east_edges = 0
        self.t_edges = 0
        self.carry = 0
        self.leftover = 0

    def reserve(self, east, west, spine):
        g = self.geo
        last = g.L - 1
        if east is not None:
            self.reserved |= self.loaded & g.column[last] & ((east.loaded & g.column[0]) << last)
        if west is not None:
            self.reserved |= self.loaded & g.column[0] & ((west.loaded & g.column[last]) >> last)
        self.reserved |= self.loaded & g.row[0] & spine.loaded

    def grow(self, radius):
        g = self.geo
        L, LL = g.L, g.LL
        active = self.free & ~self.reserved
        for r in range(1, radius + 1):
            if not active:
                break

            # along t
            for p in range(ROUNDS - r):
                m = active & g.layer[p] & (active >> (r * LL))
                if not m:
                    continue
                active &= ~(m | m << (r * LL))
                for k in range(1, r + 1):
                    self.t_edges ^= m << (k * LL)

            # along x
            for p in range(L - r):
                m = active & g.column[p] & (active >> r)
                if not m:
                    continue
                active &= ~(m | m << r)
                for k in range(1, r + 1):
                    self.x_edges ^= m << k

            # along y
            for p in range(L - r):
                m = active & g.row[p] & (active >> (r * L))
                if not m:
                    continue
                active &= ~(m | m << (r * L))
                for k in range(1, r + 1):
                    self.spine_edges ^= m << (k * L)

            # boundaries last, so that a pair at the same distance wins: late, west, east
            m = active & g.layer[ROUNDS - r]
            active &= ~m
            self.carry ^= m >> ((ROUNDS - r) * LL)
            for k in range(1, r):
                self.t_edges ^= m << (k * LL)
            if self.column == 0:
                m = active & g.column[r - 1]
                active &= ~m
                for k in range(r):
                    self.x_edges ^= m >> k
            if self.column == 3:
                m = active & g.column[L - r]
                active &= ~m
                self.east_edges ^= m << (r - 1)
                for k in range(1, r):
                    self.x_edges ^= m << k

        self.free = (self.free & self.reserved) | active

    def coarsen(self):
        g = self.geo
        L, LL, h = g.L, g.LL, g.half
        left = self.free
        self.free = 0

        # to the anchor column, then row, then layer
        self.x_edges ^= left & g.odd_x
        v = (left & g.even_x) ^ ((left & g.odd_x) >> 1)
        if self.north:
            self.spine_edges ^= v & g.odd_y
            v = (v & g.even_y) ^ ((v & g.odd_y) >> L)
        else:
            self.spine_edges ^= (v & g.even_y) << L
            v = (v & g.odd_y) ^ ((v & g.even_y) << L)
        self.t_edges ^= v & g.odd_t
        v = (v & g.even_t) ^ ((v & g.odd_t) >> LL)

        for bt in range(ROUNDS // 2):
            for by in range(h):
                anchor_y = 2 * by + (0 if self.north else 1)
                for bx in range(h):
                    if v >> (2 * bt * LL + anchor_y * L + 2 * bx) & 1:
                        self.leftover |= 1 << (bt * h * h + by * h + bx)

    def fold(self, cube):
        g = self.geo
        out = 0
        for t in range(ROUNDS):
            out ^= cube >> (t * g.LL)
        return out & g.site_mask

    def east_word(self, cube):
        L = self.geo.L
        return sum(((cube >> (y * L + L - 1)) & 1) << y for y in range(L))

    def words(self):
        return [self.fold(self.x_edges), self.fold(self.spine_edges),
                self.east_word(self.fold(self.east_edges)), self.carry, self.leftover]


def _check_inputs(cube_edge, radius, events):
    geo = geometry(cube_edge)
    if not 1 <= radius <= geo.half:
        raise ValueError(f"radius {radius} outside 1 to {geo.half}")
    if len(events) != ROUNDS:
        raise ValueError("a window has eight rounds of events")
    return geo, [event & geo.checks for event in events]


def _decode_tiles(geo, radius, events):
    tiles = [Tile(geo, index, events) for index in range(8)]

    # halo and reservation
    for index, tile in enumerate(tiles):
        east = tiles[index + 1] if tile.column < 3 else None
        west = tiles[index - 1] if tile.column > 0 else None
        tile.reserve(east, west, tiles[index ^ 4])

    for tile in tiles:
        tile.grow(radius)

    # wall A, decided by the east tile
    last = geo.L - 1
    for index, tile in enumerate(tiles):
        if tile.column == 3:
            continue
        east = tiles[index + 1]
        offer = tile.free & geo.column[last]
        pairs = east.free & geo.column[0] & (offer >> last)
        east.free &= ~pairs
        east.x_edges ^= pairs
        tile.free &= ~(pairs << last)

    # wall B, decided by the north tile
    for column in range(4):
        south, north = tiles[column], tiles[4 + column]
        pairs = north.free & geo.row[0] & south.free
        north.free &= ~pairs
        south.free &= ~pairs
        north.spine_edges ^= pairs

    for tile in tiles:
        tile.coarsen()
    return tiles


def tile_results(cube_edge, radius, events):
    geo, events = _check_inputs(cube_edge, radius, events)
    return [tile.words() for tile in _decode_tiles(geo, radius, events)]


class Paths:
    def __init__(self, geo):
        self.geo = geo
        self.space = [0] * ROUNDS
        self.time = [0] * (ROUNDS + 1)
        self.frame = 0

    def _spatial(self, bit, t):
        self.space[t] ^= 1 << bit
        self.frame ^= 1 << bit

    def along_x(self, y, x0, x1, t):
        for x in range(min(x0, x1) + 1, max(x0, x1) + 1):
            self._spatial(y * self.geo.W + x, t)

    def along_y(self, x, y0, y1, t):
        for y in range(min(y0, y1) + 1, max(y0, y1) + 1):
            self._spatial(512 + y * self.geo.W + x, t)

    def east(self, y, t):
        self._spatial(512 + y, t)

    def along_t(self, x, y, t0, t1):
        for t in range(t0 + 1, t1 + 1):
            self.time[t] ^= 1 << (y * self.geo.W + x)


def _coarse_levels(geo, tiles, paths, counts=None):
    h = geo.half
    defects = set()
    for tile in tiles:
        for bt in range(ROUNDS // 2):
            for by in range(h):
                for bx in range(h):
                    if tile.leftover >> (bt * h * h + by * h + bx) & 1:
                        y = h + by if tile.north else h - 1 - by
                        defects.add((tile.column * h + bx, y, bt))

    size = (2 * geo.L, geo.L, ROUNDS // 2)
    for level in (1, 2):
        s = 1 << level
        if counts is not None:
            counts.append(len(defects))

        # passes x even, x odd, y even, y odd, t even, t odd
        for axis in range(3):
            for parity in (0, 1):
                for site in sorted(defects):
                    if site[axis] & 1 != parity or site not in defects:
                        continue
                    other = tuple(v + (1 if a == axis else 0) for a, v in enumerate(site))
                    if other not in defects:
                        continue
                    defects -= {site, other}
                    X, Y, T = site
                    if axis == 0:
                        paths.along_x(Y * s, X * s, (X + 1) * s, T * s)
                    elif axis == 1:
                        paths.along_y(X * s, Y * s, (Y + 1) * s, T * s)
                    else:
                        paths.along_t(X * s, Y * s, T * s, (T + 1) * s)

        # coarse-graining to level + 1
        coarse = set()
        for X, Y, T in defects:
            if X & 1:
                paths.along_x(Y * s, (X - 1) * s, X * s, T * s)
            if Y & 1:
                paths.along_y((X & ~1) * s, (Y - 1) * s, Y * s, T * s)
            if T & 1:
                paths.along_t((X & ~1) * s, (Y & ~1) * s, (T - 1) * s, T * s)
            coarse ^= {(X >> 1, Y >> 1, T >> 1)}
        defects = coarse
        size = tuple((n + 1) // 2 for n in size)

    # level 3
    if counts is not None:
        counts.append(len(defects))
    columns, rows = size[0], size[1]
    order = sorted(defects, key=lambda site: (site[2] * rows + site[1]) * columns + site[0])
    for first, second in zip(order[0::2], order[1::2]):
        x1, y1, x2, y2 = first[0] * 8, first[1] * 8, second[0] * 8, second[1] * 8
        paths.along_x(y1, x1, x2, 0)
        paths.along_y(x2, y1, y2, 0)
    if len(order) & 1:
        x, y = order[-1][0] * 8, order[-1][1] * 8
        if x + 1 <= geo.W - x:
            paths.along_x(y, -1, x, 0)
        else:
            paths.along_x(y, x, geo.W - 1, 0)
            paths.east(y, 0)


def coarse_defects(cube_edge, radius, events):
    """Defects that enter coarse levels 1, 2 and 3 in a window."""
    geo, events = _check_inputs(cube_edge, radius, events)
    counts = []
    _coarse_levels(geo, _decode_tiles(geo, radius, events), Paths(geo), counts)
    return counts


def decode_window(cube_edge, radius, events):
    geo, events = _check_inputs(cube_edge, radius, events)
    tiles = _decode_tiles(geo, radius, events)
    paths = Paths(geo)

    # tile words by position
    edge_frame = 0
    carry = 0
    for index, tile in enumerate(tiles):
        words = tile.words()
        edge_frame ^= place(words[0], geo.sites[index])
        edge_frame ^= place(words[1], geo.spine[index])
        edge_frame ^= place(words[2], geo.east[index])
        carry ^= place(words[3], geo.sites[index])
        for t in range(ROUNDS):
            shift = t * geo.LL
            paths.space[t] ^= place(tile.x_edges >> shift & geo.site_mask, geo.sites[index])
            paths.space[t] ^= place(tile.spine_edges >> shift & geo.site_mask, geo.spine[index])
            paths.space[t] ^= place(tile.east_word(tile.east_edges >> shift), geo.east[index])
            paths.time[t] ^= place(tile.t_edges >> shift & geo.site_mask, geo.sites[index])
        paths.time[ROUNDS] ^= place(tile.carry, geo.sites[index])

    _coarse_levels(geo, tiles, paths)
    edge_frame ^= paths.frame

    # explanation check
    folded = 0
    for t in range(ROUNDS):
        folded ^= paths.space[t]
        ends = geo.boundary(paths.space[t]) ^ paths.time[t] ^ paths.time[t + 1]
        if ends != events[t]:
            raise AssertionError(f"edges at t = {t} do not explain the events: "
                                 f"difference {ends ^ events[t]:#x}")
    if folded != edge_frame or edge_frame & ~geo.frame_mask:
        raise AssertionError("edge frame does not match the space-time edges")
    if paths.time[ROUNDS] != carry:
        raise AssertionError("carry mask does not match the late-boundary matches")
    return edge_frame, carry


class Block:
    def __init__(self, cube_edge=8):
        self.geo = geometry(cube_edge)
        self.cube_edge = cube_edge
        self._fault = None
        self.core_reset()

    def core_reset(self):
        self.radius = self.geo.half
        self.state = [IDLE] * SLOTS
        self.dropped = 0
        self.malformed = 0
        self.windows = 0
        self.test_status = 0
        self.cube_seen = False
        self.frames = []
        self.store = [[[0] * ROUNDS for _ in range(2)] for _ in range(SLOTS)]
        self.frame = [0] * SLOTS
        self.half = [0] * SLOTS
        self.count = [0] * SLOTS
        self.first = [True] * SLOTS
        self.beat_count = 0
        self.skipping = False
        self.round_slot = None
        self.round_live = False
        self.round_data = 0

    def apb_reset(self):
        # the core and the streams keep running
        return None

    @property
    def idle_pipeline(self):
        return not self.frames

    def take_frames(self):
        frames, self.frames = self.frames, []
        return frames

    def register_state(self):
        return self.radius, tuple(self.state), self.test_status

    # syndrome rounds
    def beat(self, slot, last, data):
        slot &= SLOTS - 1
        data &= BEAT_MASK
        if self.skipping:
            if last:
                self._end_round()
            return
        if self.beat_count == 0:
            self.round_slot = slot
            self.round_live = self.state[slot] == LIVE
            self.round_data = 0
        self.round_data |= data << (128 * self.beat_count)
        self.beat_count += 1

        if last and self.beat_count < 4:
            self.malformed = (self.malformed + 1) & MASK32
            self._end_round()
        elif not last and self.beat_count == 4:
            # the round stays open until the next syn_last, which ends the drop
            self.malformed = (self.malformed + 1) & MASK32
            self.skipping = True
        elif last:
            slot, data = self.round_slot, self.round_data & self.geo.checks
            accepted = self.round_live and self.state[slot] == LIVE
            self._end_round()
            if accepted:
                self._accept(slot, data)
            else:
                self.dropped = (self.dropped + 1) & MASK32

    def _end_round(self):
        slot = self.round_slot
        self.beat_count = 0
        self.skipping = False
        self.round_slot = None
        if slot is not None and self.state[slot] == DRAINING:
            self.state[slot] = IDLE

    def _accept(self, slot, data):
        half = self.half[slot]
        rounds = self.store[slot][half]
        rounds[self.count[slot]] = data
        if self.count[slot] < ROUNDS - 1:
            self.count[slot] += 1
            return
        self.count[slot] = 0
        self.half[slot] = half ^ 1

        before = 0 if self.first[slot] else self.store[slot][half ^ 1][ROUNDS - 1]
        events = [rounds[t] ^ (rounds[t - 1] if t else before) for t in range(ROUNDS)]
        edges, carry = decode_window(self.cube_edge, self.radius, events)
        rounds[ROUNDS - 1] ^= carry
        self.frame[slot] = (0 if self.first[slot] else self.frame[slot]) ^ edges
        self.first[slot] = False
        self.frames.append((slot, self.frame[slot]))
        self.windows = (self.windows + 1) & MASK32
        self.cube_seen = True

    # configuration
    def apb_read(self, addr):
        addr &= 0xFFC
        if addr == REG_ID:
            return ID_BASE + self.cube_edge, 0
        if addr == REG_CTRL:
            return self.radius, 0
        if addr == REG_STATUS:
            # decoding is immediate, so the pipeline is empty and no test runs between calls
            return 1, 0
        if addr == REG_ACTIVE:
            return int(any(s != IDLE for s in self.state)), 0
        if addr in (REG_LIVE0, REG_LIVE1):
            base = 0 if addr == REG_LIVE0 else 32
            return sum(1 << i for i in range(32) if self.state[base + i] == LIVE), 0
        if REG_STATE0 <= addr <= REG_STATE3:
            base = 16 * ((addr - REG_STATE0) >> 2)
            return sum(self.state[base + i] << (2 * i) for i in range(16)), 0
        if addr == REG_DROPPED:
            return self.dropped, 0
        if addr == REG_MALFORMED:
            return self.malformed, 0
        if addr == REG_WINDOWS:
            return self.windows, 0
        if addr == REG_CUBE_LAT:
            # the model has no timing, see known_bits
            return 0, 0
        if addr == REG_TEST_CTRL:
            return 0, 0
        if addr == REG_TEST_STATUS:
            return self.test_status, 0
        return 0, 1

    def known_bits(self, addr):
        addr &= 0xFFC
        if addr == REG_CUBE_LAT and self.cube_seen:
            return 0
        return MASK32

    def apb_write(self, addr, data, cube_ending=False):
        # cube_ending: a cube's last result word is taken in the cycle in
        # which the core performs this write to CUBE_LAT
        addr &= 0xFFC
        data &= MASK32
        if cube_ending and addr != REG_CUBE_LAT:
            raise ValueError("only a CUBE_LAT write can meet a cube's last word")
        if addr == REG_CTRL:
            radius = data & 7
            if not 1 <= radius <= self.geo.half or any(s != IDLE for s in self.state):
                return 1
            self.radius = radius
            return 0
        if addr in (REG_LIVE0, REG_LIVE1):
            return self._write_live(0 if addr == REG_LIVE0 else 32, data)
        if addr == REG_TEST_CTRL:
            if data & 1:
                if any(s != IDLE for s in self.state):
                    return 1
                self._memory_test()
            return 0
        if addr == REG_CUBE_LAT:
            # any data clears it, and a cube that ends in the same cycle is kept
            if cube_ending and not self.cube_seen:
                raise ValueError("no decoded cube can end with the CUBE_LAT write")
            self.cube_seen = cube_ending
            return 0
        return 1

    def _write_live(self, base, data):
        slots = range(base, base + 32)
        setting = [s for s in slots if data >> (s - base) & 1 and self.state[s] != LIVE]
        if any(self.state[s] != IDLE for s in setting):
            return 1
        for s in setting:
            self.state[s] = LIVE
            self.half[s] = 0
            self.count[s] = 0
            self.first[s] = True
        for s in slots:
            if not data >> (s - base) & 1 and self.state[s] == LIVE:
                self.state[s] = IDLE if self.round_slot != s else DRAINING
        return 0

    def _memory_test(self):
        # every SRAM is left undefined, and no later window reads it before a first window
        self.store = [[[0] * ROUNDS for _ in range(2)] for _ in range(SLOTS)]
        self.frame = [0] * SLOTS
        if self._fault is None:
            self.test_status = 0x2
        else:
            self.test_status = 0x6 | self._fault << 8

    def memory_test(self, fault_sram=None):
        if fault_sram is not None and not 0 <= fault_sram < SRAM_COUNT:
            raise ValueError(f"no SRAM number {fault_sram}")
        self._fault = fault_sram
        try:
            refused = self.apb_write(REG_TEST_CTRL, 1)
        finally:
            self._fault = None
        if refused:
            raise RuntimeError("memory test start refused: a slot is not idle")
        return self.test_status


# self-test
def _beats(block, slot, data):
    for b in range(4):
        block.beat(slot, b == 3, data >> (128 * b) & BEAT_MASK)


def _slot_frames(cube_edge, radius, windows):
    block = Block(cube_edge)
    if block.apb_write(REG_CTRL, radius) or block.apb_write(REG_LIVE0, 1):
        raise AssertionError("setup write refused")
    for rounds in windows:
        for data in rounds:
            _beats(block, 0, data)
    return [frame for _, frame in block.take_frames()]


class _Tally:
    def __init__(self):
        self.counts = {}
        self.failures = []

    def check(self, kind, detail, test):
        self.counts[kind] = self.counts.get(kind, 0) + 1
        try:
            ok = test()
        except AssertionError as error:
            ok, detail = False, f"{detail}: {error}"
        if not ok:
            self.failures.append(f"{kind}: {detail}")


def _random_windows(tally, rng, count):
    for cube_edge in (6, 8):
        geo = geometry(cube_edge)
        for radius in range(1, geo.half + 1):
            for density in (0.10, 0.02):
                for _ in range(count):
                    events = [sum(1 << i for i in range(geo.W * geo.H) if rng.random() < density)
                              for _ in range(ROUNDS)]
                    tally.check("random window", f"L {cube_edge} R {radius} density {density}",
                                lambda: decode_window(cube_edge, radius, events) is not None)


def _boundary_edge(geo, edge):
    if edge < 512:
        return edge % geo.W == 0
    return edge - 512 < geo.H


def _data_error(geo, radius, edge, t):
    syndrome = geo.boundary(1 << edge)
    first = [syndrome if k >= t else 0 for k in range(ROUNDS)]
    frames = _slot_frames(geo.L, radius, [first, [syndrome] * ROUNDS])

    # a lone defect in round 7 goes to the late boundary first and is joined in window n+1
    late = _boundary_edge(geo, edge) and t == ROUNDS - 1
    return frames[1] == 1 << edge and (late or frames[0] == 1 << edge)


def _measurement_error(geo, radius, check, t):
    first = [1 << check if k == t else 0 for k in range(ROUNDS)]
    return _slot_frames(geo.L, radius, [first, [0] * ROUNDS]) == [0, 0]


def _window_boundary(geo, radius, edge, misread):
    syndrome = geo.boundary(1 << edge)
    first = [0] * (ROUNDS - 1) + [syndrome ^ 1 << misread]
    frames = _slot_frames(geo.L, radius, [first, [syndrome] * ROUNDS])
    return frames[1] == 1 << edge


def _directed(tally, cube_edge):
    geo = geometry(cube_edge)
    for radius in sorted({1, geo.half}):
        where = f"L {cube_edge} R {radius}"
        for edge in geo.edge_bits:
            kind = "data error"
            for t in range(ROUNDS):
                tally.check(kind, f"{where} edge bit {edge} t {t}",
                            lambda: _data_error(geo, radius, edge, t))

        for check in range(geo.W * geo.H):
            for t in range(ROUNDS):
                tally.check("measurement error", f"{where} check {check} t {t}",
                            lambda: _measurement_error(geo, radius, check, t))

        # data qubit flips before round 7 of window n and one end is misread in that round
        for edge in geo.edge_bits:
            kind = "window boundary"
            syndrome = geo.boundary(1 << edge)
            for misread in range(geo.W * geo.H):
                if syndrome >> misread & 1:
                    tally.check(kind, f"{where} edge bit {edge} misread check {misread}",
                                lambda: _window_boundary(geo, radius, edge, misread))


def _streams(tally, rng, windows):
    from .syndrome import Patch

    slots = [3, 17, 40, 63]
    for cube_edge in (6, 8):
        geo = geometry(cube_edge)
        for radius in range(1, geo.half + 1):
            block = Block(cube_edge)
            block.apb_write(REG_CTRL, radius)
            block.apb_write(REG_LIVE0, 1 << 3 | 1 << 17)
            block.apb_write(REG_LIVE1, 1 << 8 | 1 << 31)
            patches = {slot: Patch(cube_edge, seed=rng.randrange(1 << 30)) for slot in slots}
            for _ in range(windows * ROUNDS):
                for slot in slots:
                    data = patches[slot].next_round()
                    if block.count[slot] < ROUNDS - 1:
                        _beats(block, slot, data)
                    else:
                        tally.check("stream window", f"L {cube_edge} R {radius} slot {slot}",
                                    lambda: _stream_window(block, slot, data))


def _stream_window(block, slot, data):
    # the new frame explains the stored round 7 of the window just decoded
    _beats(block, slot, data)
    frames = block.take_frames()
    stored = block.store[slot][block.half[slot] ^ 1][ROUNDS - 1]
    return len(frames) == 1 and frames[0][0] == slot and block.geo.boundary(frames[0][1]) == stored


def _registers(tally):
    block = Block(8)

    def expect(detail, ok):
        tally.check("register", detail, lambda: ok)

    expect("ID", block.apb_read(REG_ID) == (0x52470008, 0))
    expect("CTRL reset", block.apb_read(REG_CTRL) == (4, 0))
    expect("CTRL above L/2", block.apb_write(REG_CTRL, 5) == 1)
    expect("CTRL zero", block.apb_write(REG_CTRL, 0) == 1)
    expect("write to ID", block.apb_write(REG_ID, 0) == 1)
    expect("hole at 0x018", block.apb_read(0x018)[1] == 1)
    expect("ACTIVE reset", block.apb_read(REG_ACTIVE) == (0, 0))
    expect("slot 36 live", block.apb_write(REG_LIVE1, 1 << 4) == 0)
    expect("ACTIVE with slot 36 live", block.apb_read(REG_ACTIVE) == (1, 0))
    expect("write to ACTIVE", block.apb_write(REG_ACTIVE, 0) == 1 and block.apb_read(REG_ACTIVE) == (1, 0))
    expect("CTRL while live", block.apb_write(REG_CTRL, 2) == 1)
    expect("STATE2 slot 36", block.apb_read(REG_STATE0 + 8) == (1 << 8, 0))

    # short round, round without syn_last on beat 3, round for an idle slot
    for slot, last in [(36, 1), (36, 0), (36, 0), (36, 0), (36, 0), (36, 0), (36, 1)]:
        block.beat(slot, last, 0)
    _beats(block, 5, 0)
    expect("MALFORMED", block.apb_read(REG_MALFORMED) == (2, 0))
    expect("DROPPED", block.apb_read(REG_DROPPED) == (1, 0))

    # clearing in the middle of a round drains the slot until its last beat
    block.beat(36, 0, 0)
    expect("clear slot 36", block.apb_write(REG_LIVE1, 0) == 0)
    expect("slot 36 draining", block.apb_read(REG_STATE0 + 8) == (2 << 8, 0))
    expect("ACTIVE while draining", block.apb_read(REG_ACTIVE) == (1, 0))
    expect("set while draining", block.apb_write(REG_LIVE1, 1 << 4) == 1)
    for b in range(1, 4):
        block.beat(36, b == 3, 0)
    expect("slot 36 idle", block.apb_read(REG_STATE0 + 8) == (0, 0))
    expect("ACTIVE idle again", block.apb_read(REG_ACTIVE) == (0, 0))
    expect("write to ACTIVE while idle", block.apb_write(REG_ACTIVE, MASK32) == 1
           and block.apb_read(REG_ACTIVE) == (0, 0))
    expect("DROPPED after the clear", block.apb_read(REG_DROPPED) == (2, 0))
    expect("memory test with a fault", block.memory_test(21) == 0x1506)
    expect("memory test", block.memory_test() == 0x2)

    # CUBE_LAT is unknown after a window and reads 0 after a clear
    expect("CUBE_LAT reset", block.known_bits(REG_CUBE_LAT) == MASK32)
    expect("slot 0 live", block.apb_write(REG_LIVE0, 1) == 0)
    for _ in range(ROUNDS):
        _beats(block, 0, 0)
    expect("CUBE_LAT after a window", block.known_bits(REG_CUBE_LAT) == 0)
    expect("CUBE_LAT clear", block.apb_write(REG_CUBE_LAT, 0x5A) == 0)
    expect("CUBE_LAT after the clear", block.known_bits(REG_CUBE_LAT) == MASK32
           and block.apb_read(REG_CUBE_LAT) == (0, 0))

    # a clear in the cycle of a cube's last result word keeps that cube
    for _ in range(ROUNDS):
        _beats(block, 0, 0)
    expect("CUBE_LAT clear that meets a cube", block.apb_write(REG_CUBE_LAT, 0, cube_ending=True) == 0)
    expect("CUBE_LAT keeps the cube", block.known_bits(REG_CUBE_LAT) == 0)
    expect("CUBE_LAT clear after it", block.apb_write(REG_CUBE_LAT, 0) == 0
           and block.known_bits(REG_CUBE_LAT) == MASK32)


def selftest(seed, count):
    rng = random.Random(seed)
    tally = _Tally()
    start = time.time()
    _registers(tally)
    _random_windows(tally, rng, count)
    for cube_edge in (6, 8):
        _directed(tally, cube_edge)
    _streams(tally, rng, 6)
    for kind, number in tally.counts.items():
        print(f"{kind}: {number} checked")
    for failure in tally.failures[:20]:
        print(f"FAIL {failure}")
    print(f"{len(tally.failures)} failures in {time.time() - start:.0f} s")
    return 1 if tally.failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--windows", type=int, default=150, help="random windows per L, R and density")
    args = parser.parse_args()
    if not args.selftest:
        parser.error("nothing to do without --selftest")
    return selftest(args.seed, args.windows)


if __name__ == "__main__":
    sys.exit(main())
