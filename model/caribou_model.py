#!/usr/bin/env python3
# Caribou-BIN reference model

import argparse
import sys

LANES = 4
BINS = 64
CLIP_MINZ = 0xFF800000

# Vector operations
OP_BEAT = 0
OP_IDLE = 1
OP_CORE_RESET = 2
OP_RASTER_RESET = 3
OP_BOTH_RESET = 4
OP_DRAIN = 5
OP_MARK = 6
OP_REFETCH = 7
OP_COUNT = 0xF

STIM_DATA_BITS = 1088
STIM_DIGITS = 273
EXPECT_DIGITS = 42

# Packet types and topologies
PKT_POSITIONS = 0
PKT_BATCH = 1
PKT_INDICES = 2
PKT_CONFIG = 3

TOPO_LIST = 0
TOPO_STRIP = 1
TOPO_INDEXED = 2

FLAG_DROPPABLE = 1


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


class Config:
    def __init__(self, scale_x=0x1000, scale_y=0xF000, offset_x=0x1000,
                 offset_y=0x1000, bin_shift=3, cull=0):
        self.scale_x = signed(scale_x, 16)
        self.scale_y = signed(scale_y, 16)
        self.offset_x = signed(offset_x, 16)
        self.offset_y = signed(offset_y, 16)
        self.bin_shift = bin_shift & 7
        self.cull = cull & 3

    @classmethod
    def from_payload(cls, payload):
        return cls(field(payload, 0, 16), field(payload, 16, 16),
                   field(payload, 32, 16), field(payload, 48, 16),
                   field(payload, 64, 3), field(payload, 67, 2))

    def payload(self):
        return ((self.scale_x & 0xFFFF)
                | (self.scale_y & 0xFFFF) << 16
                | (self.offset_x & 0xFFFF) << 32
                | (self.offset_y & 0xFFFF) << 48
                | self.bin_shift << 64
                | self.cull << 67)

    def copy(self):
        other = Config()
        other.__dict__.update(self.__dict__)
        return other


# Float components
def comp_sign(c):
    return (c >> 31) & 1


def comp_exp(c):
    return (c >> 23) & 0xFF


def comp_frac(c):
    return c & 0x7FFFFF


def comp_mant(c):
    return 0 if comp_exp(c) == 0 else (1 << 23) | comp_frac(c)


def comp_key(c):
    if comp_exp(c) == 0:
        return 0
    magnitude = c & 0x7FFFFFFF
    return -magnitude if comp_sign(c) else magnitude


def reciprocal(w):
    t = (comp_frac(w) >> 16) & 0x7F
    d = 257 + 2 * t
    r0 = ((1 << 21) + d) // (2 * d)
    e = (comp_mant(w) >> 8) * r0
    assert 0 <= e < (1 << 28), "reciprocal product out of range"
    big_d = (1 << 28) - e
    r = (r0 * big_d) >> 23
    assert 0 <= r < (1 << 16), "reciprocal out of range"
    return r


def scaled(value, shift):
    return value << shift if shift >= 0 else value >> -shift


class Vertex:
    def __init__(self, x=0, y=0, z=0, clip=0, bad=0, outcode=0, wle0=0):
        self.x = x
        self.y = y
        self.z = z
        self.clip = clip
        self.bad = bad
        self.outcode = outcode
        self.wle0 = wle0

    def record(self):
        return ((self.x & 0x1FFFF)
                | (self.y & 0x1FFFF) << 17
                | (self.z & 0xFFFFFFFF) << 34
                | self.clip << 66
                | self.bad << 67
                | self.outcode << 68)


def screen_coord(c, w, r, scale, offset):
    q = (comp_mant(c) >> 8) * r
    assert q < (1 << 32)
    d = comp_exp(c) - comp_exp(w)
    p = q * abs(scale)
    mag = scaled(p, d - 31)
    negative = comp_sign(c) ^ comp_sign(w) ^ (1 if scale < 0 else 0)
    value = offset - mag if negative else offset + mag
    return value, mag >= (1 << 15)


def depth(z, w, r):
    if comp_mant(z) == 0:
        return 0
    q = (comp_mant(z) >> 8) * r
    n = (q >> 31) & 1
    u = comp_exp(z) - comp_exp(w) + 126 + n
    fraction = field(q, 8, 23) if n else field(q, 7, 23)
    sign = comp_sign(z) ^ comp_sign(w)
    if u <= 0:
        return 0
    if u >= 255:
        return (sign << 31) | 0x7F7FFFFF
    return (sign << 31) | (u << 23) | fraction


def transform(position, config):
    x, y, z, w = position
    bad = int(any(comp_exp(c) == 255 for c in position))
    kx, ky, kz, kw = (comp_key(c) for c in position)
    wle0 = int(kw <= 0)
    outcode = (int(kx < -kw)
               | int(kx > kw) << 1
               | int(ky < -kw) << 2
               | int(ky > kw) << 3
               | int(kz < 0) << 4
               | int(kz > kw) << 5)
    vertex = Vertex(bad=bad, outcode=outcode, wle0=wle0)
    if bad or wle0:
        vertex.clip = wle0
        return vertex

    r = reciprocal(w)
    sx, guard_x = screen_coord(x, w, r, config.scale_x, config.offset_x)
    sy, guard_y = screen_coord(y, w, r, config.scale_y, config.offset_y)
    if guard_x or guard_y:
        vertex.clip = 1
        return vertex
    vertex.x = sx
    vertex.y = sy
    vertex.z = depth(z, w, r)
    return vertex


class Triangle:
    def __init__(self, number, vertices):
        self.number = number
        self.vertices = vertices
        self.culled = True
        self.reason = ""
        self.front = 0
        self.minz = 0
        self.columns = (0, 0)
        self.rows = (0, 0)
        self.clipped = False

    def bins(self):
        if self.culled:
            return []
        return [8 * row + col
                for row in range(self.rows[0], self.rows[1] + 1)
                for col in range(self.columns[0], self.columns[1] + 1)]


def clamp(value):
    return min(max(value, 0), 7)


def setup(triangle, records, vertex_count, config):
    if any(v >= vertex_count for v in triangle.vertices):
        triangle.reason = "index"
        return triangle
    v0, v1, v2 = (records[v] for v in triangle.vertices)

    # Reject
    if v0.bad or v1.bad or v2.bad:
        triangle.reason = "bad"
        return triangle
    if v0.outcode & v1.outcode & v2.outcode:
        triangle.reason = "outcode"
        return triangle

    # Clipped triangles cover every bin
    if v0.clip or v1.clip or v2.clip:
        triangle.culled = False
        triangle.clipped = True
        triangle.minz = CLIP_MINZ
        triangle.columns = (0, 7)
        triangle.rows = (0, 7)
        return triangle

    # Area and facing
    area = (v1.x - v0.x) * (v2.y - v0.y) - (v2.x - v0.x) * (v1.y - v0.y)
    if area == 0:
        triangle.reason = "area"
        return triangle
    front = int(area > 0)
    if (config.cull & 1 and not front) or (config.cull & 2 and front):
        triangle.reason = "facing"
        return triangle

    # Bin rectangle
    shift = 7 + config.bin_shift
    xs = [v.x for v in (v0, v1, v2)]
    ys = [v.y for v in (v0, v1, v2)]
    col_lo, col_hi = min(xs) >> shift, max(xs) >> shift
    row_lo, row_hi = min(ys) >> shift, max(ys) >> shift
    if col_hi < 0 or col_lo > 7 or row_hi < 0 or row_lo > 7:
        triangle.reason = "offscreen"
        return triangle

    triangle.culled = False
    triangle.front = front
    triangle.columns = (clamp(col_lo), clamp(col_hi))
    triangle.rows = (clamp(row_lo), clamp(row_hi))
    triangle.minz = min((v0.z, v1.z, v2.z), key=lambda z: comp_key(z))
    return triangle


def triangle_vertices(topology, vertex_count, indices):
    if topology == TOPO_STRIP:
        for n in range(max(vertex_count - 2, 0)):
            yield (n, n + 1, n + 2) if n % 2 == 0 else (n + 1, n, n + 2)
    elif topology == TOPO_INDEXED:
        for n in range(len(indices) // 3):
            yield tuple(indices[3 * n:3 * n + 3])
    else:
        for n in range(vertex_count // 3):
            yield (3 * n, 3 * n + 1, 3 * n + 2)


def refetch_slot(triangle, bin_number, base):
    slot = 1 | triangle.front << 1 | bin_number << 2 | triangle.minz << 8
    for i, v in enumerate(triangle.vertices):
        slot |= ((base + v) & 0xFFFFFFFF) << (40 + 32 * i)
    return slot


class Batch:
    def __init__(self, epoch, number, lane, payload, config):
        self.epoch = epoch
        self.number = number
        self.lane = lane
        topology = field(payload, 0, 2)
        self.topology = TOPO_LIST if topology == 3 else topology
        self.vertex_count = field(payload, 2, 9)
        self.index_count = field(payload, 11, 9)
        self.base = field(payload, 20, 32)
        self.config = config.copy()
        self.positions = []
        self.indices = []
        self.flags = 0
        self.triangles = []
        self.records = []

    def complete(self):
        return (len(self.positions) >= self.vertex_count
                and len(self.indices) >= self.index_count)

    def assemble(self):
        self.records = [transform(p, self.config) for p in self.positions]
        for number, vertices in enumerate(
                triangle_vertices(self.topology, self.vertex_count, self.indices)):
            self.triangles.append(setup(Triangle(number, vertices), self.records,
                                        self.vertex_count, self.config))

    def survivors(self):
        return [t for t in self.triangles if not t.culled]

    def slots(self):
        for triangle in self.survivors():
            for bin_number in triangle.bins():
                yield refetch_slot(triangle, bin_number, self.base)


class Lane:
    def __init__(self, number):
        self.number = number
        self.reset()

    def reset(self):
        self.config = Config()
        self.count = 0
        self.batch = None

    def packet(self, slot, block):
        if not slot & 1:
            return
        kind = field(slot, 1, 2)
        count = field(slot, 3, 6)
        payload = slot >> 16
        if kind == PKT_CONFIG:
            self.config = Config.from_payload(payload)
        elif kind == PKT_BATCH:
            number = 4 * self.count + self.number
            self.count += 1
            self.batch = Batch(block.epoch, number, self.number, payload, self.config)
            block.open_batch(self.batch)
            self.finish_if_complete()
        elif kind == PKT_POSITIONS:
            if self.batch is None:
                raise ValueError("lane %d: positions outside a batch" % self.number)
            for i in range(min(count, 2)):
                word = field(payload, 128 * i, 128)
                self.batch.positions.append(tuple(field(word, 32 * c, 32) for c in range(4)))
            self.finish_if_complete()
        else:
            if self.batch is None:
                raise ValueError("lane %d: indices outside a batch" % self.number)
            for j in range(count):
                self.batch.indices.append(field(payload, 8 * j, 8))
            self.finish_if_complete()

    def finish_if_complete(self):
        if self.batch is not None and self.batch.complete():
            self.batch.assemble()
            self.batch = None


class Block:
    def __init__(self):
        self.lanes = [Lane(l) for l in range(LANES)]
        self.epoch = 0
        self.batches = []
        self.undrained = []

    def open_batch(self, batch):
        self.batches.append(batch)
        self.undrained.append(batch)

    def beat(self, data):
        for lane in self.lanes:
            lane.packet(field(data, 272 * lane.number, 272), self)

    # A reset cuts every batch that no drain has covered
    def cut(self):
        for batch in self.undrained:
            batch.flags |= FLAG_DROPPABLE
        self.undrained = []

    def core_reset(self):
        self.cut()
        for lane in self.lanes:
            lane.reset()
        self.epoch += 1

    def raster_reset(self):
        self.cut()

    def drain(self):
        pending = [l.number for l in self.lanes if l.batch is not None]
        if pending:
            raise ValueError("drain while lanes %s are inside a batch" % pending)
        self.undrained = []

    def operation(self, op, data):
        if op == OP_BEAT:
            self.beat(data)
        elif op in (OP_CORE_RESET, OP_BOTH_RESET):
            self.core_reset()
        elif op == OP_RASTER_RESET:
            self.raster_reset()
        elif op == OP_DRAIN:
            self.drain()

    def run(self, operations):
        for op, data in operations:
            self.operation(op, data)
        return self.expected()

    def expected(self):
        lines = []
        for batch in sorted(self.batches, key=lambda b: (b.epoch, b.number)):
            for slot in batch.slots():
                lines.append((batch.flags, batch.epoch, batch.number, slot))
        return lines


# Vector files
def expect_word(flags, epoch, number, slot):
    return flags << 160 | (epoch & 0xFF) << 152 | (number & 0xFFFF) << 136 | slot


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_stim(path):
    words = read_hex(path)
    count = words[0] & 0xFFFFFFFF
    if words[0] >> STIM_DATA_BITS != OP_COUNT or count != len(words) - 1:
        raise ValueError("%s: bad count line" % path)
    return [(w >> STIM_DATA_BITS, w & ((1 << STIM_DATA_BITS) - 1)) for w in words[1:]]


def slot_text(slot):
    vertices = [field(slot, 40 + 32 * i, 32) for i in range(3)]
    return "bin %2d front %d minz %08x vertices %08x %08x %08x" % (
        field(slot, 2, 6), field(slot, 1, 1), field(slot, 8, 32), *vertices)


def self_test():
    def f32(value):
        import struct
        return struct.unpack("<I", struct.pack("<f", value))[0]

    def position(*values):
        return tuple(f32(v) for v in values)

    failures = 0

    def check(name, got, want):
        nonlocal failures
        status = "ok" if got == want else "FAIL"
        failures += got != want
        print("%-40s %-12s %-12s %s" % (name, hex(got), hex(want), status))

    # Reciprocal of 1.0 by hand: r0 = floor(2097409 / 514) = 4080, D = 134742016
    check("reciprocal(1.0)", reciprocal(f32(1.0)), 65535)
    # w = 3.0: t = 64, d = 385, r0 = 2724, E = 133890048, R = floor(43690.67)
    check("reciprocal(3.0)", reciprocal(f32(3.0)), 43690)
    config = Config()
    v = transform(position(0.0, 0.0, 0.5, 1.0), config)
    check("centre X", v.x, 0x1000)
    check("centre Y", v.y, 0x1000)
    check("centre Z", v.z, 0x3EFFFF00)
    check("centre record", v.record(), 0x1000 | 0x1000 << 17 | 0x3EFFFF00 << 34)
    v = transform(position(0.5, -0.5, 0.25, 1.0), config)
    check("x 0.5 X", v.x, 4096 + 2047)
    check("y -0.5 Y", v.y, 4096 + 2047)
    check("z 0.25 Z", v.z, 0x3E7FFF00)
    v = transform(position(1.5, 0.0, 0.5, 3.0), config)
    check("x 1.5 w 3 X", v.x, 4096 + 2047)
    v = transform(position(0.0, 0.0, 1e30, 1e-20), config)
    check("z / w above range", v.z, 0x7F7FFFFF)
    v = transform(position(0.0, 0.0, -1e-30, 1e20), config)
    check("z / w below range", v.z, 0)
    v = transform(position(0.0, 0.0, 0.5, -1.0), config)
    check("w -1 clip", v.clip, 1)
    check("w -1 record", v.record(), 1 << 66 | 0b101111 << 68)
    v = transform(position(float("nan"), 0.0, 0.5, 1.0), config)
    check("NaN bad", v.bad, 1)
    v = transform(position(200.0, 0.0, 0.5, 1.0), config)
    check("guard band clip", v.clip, 1)

    # Triangle that crosses w = 0
    records = [transform(position(-0.5, -0.5, 0.5, 1.0), config),
               transform(position(0.5, -0.5, 0.5, 1.0), config),
               transform(position(0.0, 1.0, 0.5, -1.0), config)]
    t = setup(Triangle(0, (0, 1, 2)), records, 3, config)
    check("w=0 triangle bins", len(t.bins()), 64)
    check("w=0 triangle minz", t.minz, CLIP_MINZ)
    check("w=0 triangle front", t.front, 0)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Caribou-BIN reference model")
    parser.add_argument("stim", nargs="?", help="stimulus file (.stim.hex)")
    parser.add_argument("--compare", help="expect file to compare against")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        failures = self_test()
        print("%d failed" % failures)
        return 1 if failures else 0
    if not args.stim:
        parser.error("give a stimulus file or --self-test")

    lines = Block().run(read_stim(args.stim))
    if args.compare:
        words = read_hex(args.compare)
        want = [expect_word(*line) for line in lines]
        if words[0] != len(want) or words[1:] != want:
            print("MISMATCH against %s" % args.compare)
            return 1
        print("%d lines match %s" % (len(want), args.compare))
        return 0
    for flags, epoch, number, slot in lines:
        print("flags %d epoch %d batch %5d  %s" % (flags, epoch, number, slot_text(slot)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
