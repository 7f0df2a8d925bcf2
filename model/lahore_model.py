"""Bit-exact reference model of Lahore-SCE, driven by the same load beats and register values as the block."""

from dataclasses import dataclass, field

SIDE = 32
LEVELS = 5
CHANNELS = 16
OFFSETS = 27
SELF_OFFSET = 13
BEAT_BYTES = 16
OCC_BEATS = 64
WEIGHT_BEATS = 432
FEATURE_BEATS = 512
COLUMN_OPTIONS = (2, 4)

MASK32 = (1 << 32) - 1
MASK128 = (1 << 128) - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def popcount(value):
    return bin(value).count("1")


# Octree geometry

def octant(x, y, z, level):
    bit = LEVELS - 1 - level
    return (((z >> bit) & 1) << 2) | (((y >> bit) & 1) << 1) | ((x >> bit) & 1)


def morton(x, y, z):
    key = 0
    for level in range(LEVELS):
        key = (key << 3) | octant(x, y, z, level)
    return key


def offset_delta(k):
    return (k % 3 - 1, (k // 3) % 3 - 1, k // 9 - 1)


def inside(x, y, z):
    return 0 <= x < SIDE and 0 <= y < SIDE and 0 <= z < SIDE


def build_image(voxels):
    """Node bytes of the breadth-first octree, internal nodes only."""
    voxels = sorted(set(voxels), key=lambda v: morton(*v))
    for v in voxels:
        if not inside(*v):
            raise ValueError(f"voxel {v} outside the tile")

    image = []
    level_nodes = [(0, 0, 0)]
    for level in range(LEVELS):
        shift = LEVELS - level
        children = {}
        for x, y, z in voxels:
            parent = (x >> shift, y >> shift, z >> shift)
            children.setdefault(parent, set()).add(octant(x, y, z, level))

        next_nodes = []
        for prefix in level_nodes:
            byte = 0
            for n in sorted(children.get(prefix, ())):
                byte |= 1 << n
                next_nodes.append(((prefix[0] << 1) | (n & 1),
                                   (prefix[1] << 1) | ((n >> 1) & 1),
                                   (prefix[2] << 1) | (n >> 2)))
            image.append(byte)
        level_nodes = next_nodes
        if not level_nodes:
            break
    return image


def image_beats(image):
    padded = list(image) + [0] * (-len(image) % BEAT_BYTES)
    beats = []
    for start in range(0, len(padded), BEAT_BYTES):
        beat = 0
        for j, byte in enumerate(padded[start:start + BEAT_BYTES]):
            beat |= byte << (8 * j)
        beats.append(beat)
    return beats


# Loader

def word_parity(word):
    parity = 0
    for b in range(6):
        parity |= (popcount((word >> (8 * b)) & 0xFF) & 1) << b
    return parity


def parity_ok(word):
    return (word >> 48) & 0x3F == word_parity(word)


def word_count(word):
    return (word >> 32) & 0xFFFF


def parity_flip(perr_lane):
    """The parity bit that PERR_INJECT flips for a PERR_LANE value. Lanes 6 and 7 flip none."""
    return 1 << (48 + perr_lane) if perr_lane < 6 else 0


def store_words(beats, inject_beat=None, perr_lane=0):
    """Occupancy store words as the loader writes them, with bit 48 + PERR_LANE flipped on the beat sent under PERR_INJECT."""
    words = []
    count = 1
    for index, beat in enumerate(beats[:OCC_BEATS]):
        for j in range(4):
            nodes = (beat >> (32 * j)) & MASK32
            word = nodes | (count << 32)
            word |= word_parity(word) << 48
            if index == inject_beat:
                word ^= parity_flip(perr_lane)
            words.append(word)
            count += popcount(nodes)
    return words


def loader_counts(beats):
    """NODES and VOXELS as the loader records them."""
    data = bytearray()
    for beat in beats[:OCC_BEATS]:
        data += beat.to_bytes(BEAT_BYTES, "little")
    last = max((i for i, byte in enumerate(data) if byte), default=None)
    nodes = 1 if last is None else last + 1
    voxels = sum(popcount(byte) for byte in data) - nodes + 1
    return nodes, voxels


# Store reads

@dataclass
class Lookup:
    index: int = None
    parity_miss: bool = False
    reads: int = 0


def lookup(words, nodes, x, y, z):
    """Five-level descent to voxel (x, y, z). A clear bit or a bad word ends it as a miss."""
    result = Lookup()
    node = 0
    for level in range(LEVELS):
        word = words[node // 4]
        result.reads += 1
        if not parity_ok(word):
            result.parity_miss = True
            return result
        bit = 8 * (node % 4) + octant(x, y, z, level)
        if not (word >> bit) & 1:
            return result
        node = word_count(word) + popcount(word & ((1 << bit) - 1) & MASK32)
    result.index = node - nodes
    return result


@dataclass
class Walk:
    voxels: list = field(default_factory=list)
    stopped: bool = False
    reads: int = 0


def walk(words, nodes):
    """Depth-first walk over the internal nodes, stopping at the first bad word it enters."""
    result = Walk()

    def enter(node, level, corner):
        word = words[node // 4]
        result.reads += 1
        if not parity_ok(word):
            result.stopped = True
            return False
        size = 1 << (LEVELS - 1 - level)
        for n in range(8):
            bit = 8 * (node % 4) + n
            if not (word >> bit) & 1:
                continue
            child = word_count(word) + popcount(word & ((1 << bit) - 1) & MASK32)
            position = (corner[0] + (n & 1) * size,
                        corner[1] + ((n >> 1) & 1) * size,
                        corner[2] + (n >> 2) * size)
            if level == LEVELS - 1:
                result.voxels.append((position, child - nodes))
            elif not enter(child, level + 1, position):
                return False
        return True

    enter(0, 0, (0, 0, 0))
    return result


# Weights, features and registers

def unpack_weights(beats):
    """W[k][o][i] from the 432 weight beats."""
    weights = [[[0] * CHANNELS for _ in range(CHANNELS)] for _ in range(OFFSETS)]
    for address in range(WEIGHT_BEATS // 2):
        word = beats[2 * address] | (beats[2 * address + 1] << 128)
        k, half, group = address // 8, (address // 4) % 2, address % 4
        for o in range(4):
            for i in range(8):
                byte = (word >> (8 * (8 * o + i))) & 0xFF
                weights[k][4 * group + o][8 * half + i] = to_signed(byte, 8)
    return weights


def pack_weights(weights):
    beats = []
    for address in range(WEIGHT_BEATS // 2):
        k, half, group = address // 8, (address // 4) % 2, address % 4
        word = 0
        for o in range(4):
            for i in range(8):
                word |= (weights[k][4 * group + o][8 * half + i] & 0xFF) << (8 * (8 * o + i))
        beats += [word & MASK128, word >> 128]
    return beats


def unpack_feature(beat):
    return [to_signed(beat >> (8 * c), 8) for c in range(CHANNELS)]


def pack_row(values):
    beat = 0
    for c, value in enumerate(values):
        beat |= (value & 0xFF) << (8 * c)
    return beat


@dataclass
class Registers:
    shift: int = 0
    relu: bool = False
    bias: list = field(default_factory=lambda: [0] * CHANNELS)
    scale: list = field(default_factory=lambda: [1] * CHANNELS)
    irq_enable: int = 0

    @property
    def layer(self):
        return self.shift | (int(self.relu) << 8)

    def scale_words(self):
        return [self.scale[2 * j] | (self.scale[2 * j + 1] << 16) for j in range(CHANNELS // 2)]


# Requantizer

def round_shift(value, shift):
    """value / 2^shift rounded to nearest, ties to even."""
    if shift == 0:
        return value
    floor = value >> shift
    remainder = value - (floor << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and floor & 1):
        return floor + 1
    return floor


def requantize(acc, bias, scale, shift, relu):
    total = acc + bias
    assert -(1 << 32) <= total < (1 << 32) and 0 <= scale < (1 << 16) and 0 <= shift < 64
    q = round_shift(total * scale, shift)
    if relu:
        q = max(q, 0)
    return min(max(q, -128), 127)


def requantize_events(acc, bias, scale, shift, relu):
    """Corner conditions that one requantization reaches, for case coverage."""
    total = acc + bias
    product = total * scale
    events = set()
    if not -(1 << 31) <= total < (1 << 31):
        events.add("sum_33bit")
    if shift and product % (1 << shift) == 1 << (shift - 1):
        events.add("tie_up" if (product >> shift) & 1 else "tie_down")
    q = round_shift(product, shift)
    if relu and q < 0:
        events.add("relu")
        q = 0
    if q > 127:
        events.add("sat_high")
    if q < -128:
        events.add("sat_low")
    if scale == 0:
        events.add("scale_zero")
    if scale == 0xFFFF:
        events.add("scale_max")
    if bias in (-(1 << 31), (1 << 31) - 1):
        events.add("bias_limit")
    return events


# Tile

@dataclass
class Tile:
    nodes: int = 0
    voxels: int = 0
    rows: list = field(default_factory=list)
    accs: list = field(default_factory=list)
    found: list = field(default_factory=list)
    hits: int = 0
    perr: bool = False
    stopped: bool = False
    parity_misses: int = 0
    events: dict = field(default_factory=dict)

    def array_cycles(self, columns):
        return 32 * self.hits // columns


def run_tile(occ_beats, weight_beats, feature_beats, registers, inject_beat=None, perr_lane=0):
    """Rows, HITS and STATUS.PERR of one tile. The last row in rows carries out_last."""
    tile = Tile()
    words = store_words(occ_beats, inject_beat, perr_lane)
    tile.nodes, tile.voxels = loader_counts(occ_beats)
    weights = unpack_weights(weight_beats)

    walked = walk(words, tile.nodes)
    tile.stopped = walked.stopped
    tile.perr = walked.stopped
    if not walked.voxels and not walked.stopped:
        return tile

    for rank, (position, index) in enumerate(walked.voxels):
        assert index == rank, "walk index differs from Morton rank"
        x, y, z = position
        hits = []
        for k in range(OFFSETS):
            if k == SELF_OFFSET:
                hits.append((k, index))
                continue
            dx, dy, dz = offset_delta(k)
            if not inside(x + dx, y + dy, z + dz):
                continue
            found = lookup(words, tile.nodes, x + dx, y + dy, z + dz)
            if found.parity_miss:
                tile.perr = True
                tile.parity_misses += 1
            elif found.index is not None:
                hits.append((k, found.index))

        acc = [0] * CHANNELS
        for k, neighbor in hits:
            assert neighbor < tile.voxels and neighbor < len(feature_beats)
            feature = unpack_feature(feature_beats[neighbor])
            for o in range(CHANNELS):
                acc[o] += sum(weights[k][o][i] * feature[i] for i in range(CHANNELS))
        assert all(-(1 << 31) <= a < (1 << 31) for a in acc)

        out = []
        for o in range(CHANNELS):
            args = (acc[o], registers.bias[o], registers.scale[o], registers.shift, registers.relu)
            out.append(requantize(*args))
            for event in requantize_events(*args):
                tile.events[event] = tile.events.get(event, 0) + 1
        tile.rows.append(pack_row(out))
        tile.accs.append(acc)
        tile.found.append(position)
        tile.hits += len(hits)

    if walked.stopped:
        tile.rows.append(0)
    return tile
