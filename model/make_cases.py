#!/usr/bin/env python3
"""Generate the test cases in tests/cases from the reference model.

Run from anywhere as python3 model/make_cases.py [output folder]. Every case
uses fixed seeds, so the output is the same on every run.
"""

import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kwle_model as model  # noqa: E402

CASE_BANKS = 14


# synthetic images

def _hash(value, salt):
    value = (value * 0x9E3779B1 + salt * 0x85EBCA77) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
    value ^= value >> 12
    return value


def _argb(alpha, red, green, blue):
    return ((alpha & 255) << 24) | ((red & 255) << 16) | ((green & 255) << 8) | (blue & 255)


def _style_pixel(style, x, y, rng):
    if style == "flat":
        return 0xFF5A7D33
    if style == "smooth":
        green = 2 * x + 3 * y + rng.choice((-1, 0, 0, 1))
        red = green + (green >> 1) + rng.choice((0, 0, 1))
        return _argb(255, red, green, green - 20 + (x >> 2))
    if style == "rows":
        value = _hash(y, 1)
        return _argb(255, value >> 8, value >> 16, value)
    if style == "columns":
        value = _hash(x, 2)
        return _argb(255, value >> 8, value >> 16, value)
    if style == "diagonal":
        value = _hash(x - y + 1000, 3)
        return _argb(255, value >> 8, value >> 16, value)
    if style == "antidiagonal":
        value = _hash(x + y, 4)
        green = value >> 16
        return _argb(255, green + 40, green, value)
    if style == "alpha":
        green = x + 2 * y
        return _argb(255 - 4 * (x & 15) - (y & 7), 3 * green, green + rng.choice((0, 1)), 200 - green)
    if style == "texture":
        level = ((x + 2 * y) & 3) * 50 + rng.choice((0, 0, 0, 2))
        return _argb(255, level - 30, level, level + 10)
    if style == "noise":
        return rng.getrandbits(32) | 0xC0000000
    raise ValueError(style)


def make_image(styles, seed):
    """Image of len(styles) x len(styles[0]) tiles, each tile drawn in its own style."""
    rng = random.Random(seed)
    height = 16 * len(styles)
    width = 16 * len(styles[0])
    return [[_style_pixel(styles[y // 16][x // 16], x, y, rng) for x in range(width)] for y in range(height)]


def image_tile(image, tile_x, tile_y):
    """The tile at (tile_x, tile_y) with its border pixels, the right-edge rule applied."""
    height = len(image)
    width = len(image[0])
    tiles_wide = width // 16
    left = 16 * tile_x
    top = 16 * tile_y

    def inside(x, y):
        return image[y][x] if 0 <= x < width and 0 <= y < height else 0

    def top_right(x, y):
        if y < 0:
            return 0
        if x == width:
            return image[y + 1][0]
        return inside(x, y)

    border = [inside(left - 1, top + y) for y in range(16)]
    border += [inside(left + x, top - 1) for x in range(-1, 16)]
    border.append(top_right(left + 16, top - 1))
    border += [top_right(left + 16, top + y) for y in range(15)]
    pixels = [image[top + y][left + x] for y in range(16) for x in range(16)]
    index = tile_y * tiles_wide + tile_x
    return model.SearchTile(index, int(tile_y == 0), int(tile_x == 0), border, pixels)


def search_header(tile):
    return (model.COMMAND_SEARCH << 28) | (tile.left_edge << 17) | (tile.top_edge << 16) | tile.index


# symbol streams

def literal(green, red, blue, alpha=255):
    return (0, _argb(alpha, red, green, blue))


def reference(length_prefix, distance_prefix):
    return (1, (distance_prefix << 8) | length_prefix)


PALETTES = [
    [(20, 200, 40), (22, 198, 41), (24, 201, 39), (21, 199, 40), (60, 180, 30)],
    [(128, 128, 128), (130, 126, 129), (127, 131, 125), (200, 10, 10)],
    [(250, 5, 100), (245, 8, 104), (240, 12, 98), (22, 198, 41), (5, 5, 5), (251, 6, 101)],
]


def symbol_tile(rng, palette, words, reference_share, alpha=255):
    result = []
    colors = PALETTES[palette]
    for _ in range(words):
        if rng.random() < reference_share:
            length_prefix = min(23, int(rng.expovariate(0.4)) + 2 * palette)
            distance_prefix = min(39, int(rng.expovariate(0.25)) + 6 * palette)
            result.append(reference(length_prefix, distance_prefix))
        else:
            green, red, blue = rng.choice(colors)
            result.append(literal(green + rng.choice((0, 0, 0, 1)), red, blue, alpha))
    return result


def group_header(tile, group, first_pass, image_start):
    return (model.COMMAND_GROUP << 28) | (image_start << 23) | (first_pass << 22) | (group << 16) | tile


def probe_command(bank, bin_index):
    return (model.COMMAND_PROBE << 28) | (bank << 24) | bin_index


# partition cases

class PartitionCase:
    def __init__(self, partition_index=0):
        self.partition = model.Partition(CASE_BANKS)
        self.link = []
        self.results = []
        self.word(model.LINK_CONFIG, 1, partition_index)

    def word(self, kind, last, data):
        self.link.append((kind, last, data))
        self.results.extend(self.partition.take(kind, last, data))

    def packet(self, words):
        for n, (kind, data) in enumerate(words):
            self.word(kind, int(n == len(words) - 1), data)

    def search(self, tile):
        words = [(model.LINK_HEADER, search_header(tile))]
        words += [(model.LINK_BORDER, d) for d in tile.border]
        words += [(model.LINK_PIXEL, d) for d in tile.pixels]
        self.packet(words)

    def group(self, header, symbols):
        words = [(model.LINK_HEADER, header)]
        words += [(model.LINK_REFERENCE if r else model.LINK_LITERAL, d) for r, d in symbols]
        self.packet(words)

    def move(self, tile, group):
        self.packet([(model.LINK_HEADER, (model.COMMAND_MOVE << 28) | (group << 16) | tile)])

    def build(self):
        self.packet([(model.LINK_HEADER, model.COMMAND_BUILD << 28)])

    def probe(self, bank, bin_index):
        self.word(model.LINK_PROBE, 1, probe_command(bank, bin_index))

    def later_pass(self, tile, group, symbols):
        """A later-pass tile, then the MOVE that the grouping controller would send to this partition.

        The groups of the other partitions are taken as empty, so their cost is the
        empty-bin cost of every symbol and a tie goes to this partition's lower group.
        """
        best = self.later_tile(tile, group, symbols)
        self.move(tile, best)
        return best

    def later_tile(self, tile, group, symbols):
        """A later-pass tile without its MOVE; returns the group that the MOVE must name."""
        start = len(self.results)
        self.group(group_header(tile, group, 0, 0), symbols)
        costs = {(w >> 24) & 63: w & 0xFFFFFF for _, _, w in self.results[start:]}
        return min(costs, key=lambda g: (costs[g], g))


def _case_lines(words):
    return ["%01x%01x%08x" % (kind, last, data) for kind, last, data in words]


def write_partition_case(folder, name, case):
    link = _case_lines(case.link)
    result = _case_lines(case.results)
    _write(os.path.join(folder, name + ".link.hex"), link)
    _write(os.path.join(folder, name + ".result.hex"), result)
    _write(os.path.join(folder, name + ".count.hex"), ["%08x" % len(link), "%08x" % len(result)])
    return len(link), len(result)


def search_case():
    styles = [
        ["noise", "rows", "columns", "smooth"],
        ["smooth", "diagonal", "flat", "antidiagonal"],
        ["alpha", "texture", "flat", "noise"],
    ]
    image = make_image(styles, 11)
    case = PartitionCase()
    for tile_x, tile_y in ((1, 1), (0, 0), (0, 1), (1, 0), (2, 1)):
        case.search(image_tile(image, tile_x, tile_y))
    return case


def group_case():
    rng = random.Random(21)
    tile_zero = symbol_tile(rng, 0, 20, 0.3)
    tile_one = symbol_tile(rng, 0, 24, 0.3)
    tile_nine = symbol_tile(rng, 2, 16, 0.25)
    case = PartitionCase()
    case.group(group_header(0, 0, 1, 1), tile_zero)
    case.group(group_header(1, 1, 1, 0), tile_one)
    case.group(group_header(9, 9, 1, 0), tile_nine)
    moves = [case.later_pass(0, 0, tile_zero), case.later_pass(9, 9, tile_nine)]
    case.build()
    return case, moves


def neighbours_case():
    case = PartitionCase()
    touched = set()

    def tile(index, group, symbols, start=0):
        case.group(group_header(index, group, 1, start), symbols)
        for r, d in symbols:
            for _, offset in model.word_symbols(d, r):
                touched.add(model.group_location(group, offset))

    # one word a tile: equal and neighbouring bins of one macro word
    tile(0, 0, [literal(0x10, 0x20, 0x30, 0x40)], start=1)
    tile(1, 0, [literal(0x11, 0x21, 0x31, 0x41)])
    tile(2, 0, [literal(0x11, 0x21, 0x31, 0x41)])
    tile(3, 0, [literal(0x13, 0x23, 0x33, 0x43)])
    tile(4, 0, [reference(0, 0)])
    tile(5, 0, [reference(1, 1)])
    tile(6, 0, [reference(1, 1)])
    tile(7, 0, [reference(3, 2)])
    tile(8, 0, [literal(0x10, 0x20, 0x30, 0x40)])
    tile(9, 0, [reference(0, 3)])

    # back to back within a tile
    tile(10, 0, [reference(0, 0), reference(1, 1), reference(1, 1), reference(2, 3), reference(2, 3), reference(0, 2)])
    tile(11, 0, [literal(0x10, 0x20, 0x30, 0x40), literal(0x11, 0x21, 0x31, 0x41), literal(0x11, 0x21, 0x31, 0x41),
                 literal(0x12, 0x22, 0x32, 0x42), literal(0x10, 0x20, 0x30, 0x40)])
    tile(12, 0, [reference(0, 0), literal(0x12, 0x22, 0x32, 0x42), reference(0, 1), reference(1, 1)])
    tile(13, 1, [literal(0x10, 0x20, 0x30, 0x40), literal(0x11, 0x21, 0x31, 0x41), reference(0, 0), reference(1, 1),
                 reference(1, 0), literal(0x11, 0x20, 0x31, 0x40)])

    for bank, bin_index in sorted(touched):
        case.probe(bank, bin_index)
    return case


def latency_case():
    case = PartitionCase()
    case.group(group_header(0, 0, 1, 1), [reference(5, 7)])
    bank, bin_index = model.group_location(0, model.LENGTH_PREFIX_OFFSET + 5)
    for _ in range(4):
        case.probe(bank, bin_index)
    return case


def reset_case():
    image = make_image([["smooth", "noise"], ["texture", "antidiagonal"]], 31)
    case = PartitionCase()
    case.search(image_tile(image, 1, 1))
    return case


def images_case():
    rng = random.Random(61)
    first = symbol_tile(rng, 0, 20, 0.3)
    second = symbol_tile(rng, 0, 24, 0.3)
    other = symbol_tile(rng, 1, 18, 0.25)
    case = PartitionCase()

    # first image
    case.group(group_header(0, 0, 1, 1), first)
    case.group(group_header(1, 1, 1, 0), second)
    if case.later_pass(1, 1, second) != 0:
        raise ValueError("images: the later-pass tile must join group 0")
    case.build()

    # second image, seeded into the group that the first image left full
    case.group(group_header(0, 0, 1, 1), other)
    case.build()
    return case


def saturation_case():
    tiles = 257
    green, red, blue, alpha = 0x5A, 0xA5, 0x3C, 0xC3
    symbols = [literal(green, red, blue, alpha)] * model.MAX_SYMBOL_WORDS
    offsets = [green] + [model.ALPHABET_OFFSETS[a] + v for a, v in ((1, red), (2, blue), (3, alpha))]
    case = PartitionCase()
    for tile in range(tiles):
        case.group(group_header(tile, 0, 1, int(tile == 0)), symbols)

    # the probe goes ahead of the MOVE, which would restore a wrongly decremented bin
    best = case.later_tile(0, 0, symbols)
    case.probe(*model.group_location(0, green))
    case.move(0, best)
    for offset in offsets:
        case.probe(*model.group_location(0, offset))
    case.build()

    probes = [d & 0xFFFF for k, _, d in case.results if k == model.RESULT_PROBE]
    costs = [d & 0xFFFFFF for k, _, d in case.results if k == model.RESULT_COST]
    if best != 0 or costs[0] != 0 or probes != [model.COUNT_LIMIT] * 5:
        raise ValueError("saturation: group 0 is not saturated as intended")
    return case


def ramp_image():
    """Planes that saturate at 255 inside the tile, so the full clamp of predictor 12 sets the residuals."""
    slopes = ((-4, 5, 136), (3, 5, 48), (6, 20, 241))

    def value(channel, x, y):
        slope_x, slope_y, offset = slopes[channel]
        return max(0, min(255, offset + slope_x * x + slope_y * y))

    return [[_argb(255, value(2, x, y), value(1, x, y), value(0, x, y)) for x in range(32)] for y in range(32)]


def hill_image(slopes, seed):
    """Noisy planes with a bend that run into 255, where predictor 13 wins with its clamp in use."""
    rng = random.Random(seed)

    def value(channel, x, y):
        slope_x, slope_y, bend, offset = slopes[channel]
        return max(0, min(255, offset + slope_x * x + slope_y * y + bend * (x * y // 4) + rng.randint(-4, 4)))

    return [[_argb(255, value(2, x, y), value(1, x, y), value(0, x, y)) for x in range(32)] for y in range(32)]


def banks_case():
    """Clamped search tiles, then a grouping tile in every group and a probe of every bank."""
    case = PartitionCase()
    case.search(image_tile(ramp_image(), 1, 1))
    case.search(image_tile(hill_image(((29, 16, 3, 0), (-4, 29, -3, 183), (2, -17, 3, 39)), 40), 1, 1))
    if [case.results[n][2] >> 16 for n in (0, 4)] != [12, 13]:
        raise ValueError("banks: predictors 12 and 13 must win the two search tiles")

    rng = random.Random(81)
    groups = model.groups_per_partition(CASE_BANKS)
    touched = {}
    for group in range(groups):
        symbols = symbol_tile(rng, group % len(PALETTES), 12, 0.3, alpha=40 + 30 * group)
        case.group(group_header(group, group, 1, int(group == 0)), symbols)
        for r, d in symbols:
            for _, offset in model.word_symbols(d, r):
                bank, bin_index = model.group_location(group, offset)
                touched.setdefault(bank, bin_index)
    for bank in range(CASE_BANKS):
        case.probe(bank, touched.get(bank, 0))
    return case


def repair_steps(partition, local):
    """Alphabets of a local group whose first code lengths are over and under the Kraft limit."""
    over, under = [], []
    for alphabet in range(5):
        total = partition.totals[local][alphabet]
        if total == 0:
            continue
        start = model.ALPHABET_OFFSETS[alphabet]
        counts = [partition.count(local, start + s) for s in range(model.ALPHABET_SIZES[alphabet])]
        top = model.log2_fixed(total)
        kraft = 0
        for h in counts:
            if h:
                length = min(model.MAX_LENGTH, max(1, (top - model.log2_fixed(h) + 63) >> 6))
                kraft += 1 << (model.MAX_LENGTH - length)
        if kraft > 1 << model.MAX_LENGTH:
            over.append(alphabet)
        elif kraft < 1 << model.MAX_LENGTH:
            under.append(alphabet)
    return over, under


def twin_tile(first, second):
    """128 words of each of two colours, interleaved."""
    return [literal(*first), literal(*second)] * 128


def switches_case():
    """Mode switches with clears behind probes, and code lengths that must be lengthened, as partition 7.

    The first grouping image puts two tiles into group 42, in which two symbols
    of each colour alphabet hold 128 counts each and two more one each. Rounded
    up, their lengths 1, 1, 8 and 8 overfill the code, so the builder's
    lengthening scan must run. Group 42 has no backward references and group 44
    nothing else, so the builder fills empty alphabets while results stall.
    """
    index = 7
    groups = model.groups_per_partition(CASE_BANKS)
    base = index * groups
    image = make_image([["noise", "diagonal"], ["smooth", "texture"]], 91)
    rng = random.Random(93)
    case = PartitionCase(index)

    # search, then a probe and BUILD right behind it, so the mode-switch clear waits for the probe
    case.search(image_tile(image, 1, 1))
    case.probe(3, 0x155)
    case.build()

    # first image, with lengthening in group 42, references alone in group 44 and a tile of another partition
    case.group(group_header(0, base, 1, 1), twin_tile((0x40, 0x80, 0x10, 0xFF), (0x42, 0x82, 0x12, 0xFF)))
    case.group(group_header(1, base, 1, 0), [literal(0x41, 0x81, 0x11, 0xFE), literal(0x43, 0x83, 0x13, 0xFD)])
    case.group(group_header(2, base + groups - 1, 1, 0), symbol_tile(rng, 2, 40, 0.4))
    case.group(group_header(3, 5, 1, 0), symbol_tile(rng, 1, 30, 0.3))
    case.group(group_header(4, base + 2, 1, 0), symbol_tile(rng, 2, 16, 1.0))
    over, under = repair_steps(case.partition, 0)
    if over != [0, 1, 2] or 3 not in under:
        raise ValueError("switches: group %d needs lengthening in green, red and blue, shortening in alpha" % base)
    case.build()

    # a probe of group 42, then a second image, whose clear waits for the probe
    bank, bin_index = model.group_location(0, 0x40)
    case.probe(bank, bin_index)
    second_image = [symbol_tile(rng, 0, 24, 0.3), symbol_tile(rng, 1, 12, 0.2)]
    case.group(group_header(0, base + 1, 1, 1), second_image[0])
    case.group(group_header(1, 3, 1, 0), second_image[1])

    # a search tile between the merge passes clears every group, so the owner removes from an empty group
    case.search(image_tile(image, 0, 1))
    if case.later_pass(0, base + 1, second_image[0]) != base:
        raise ValueError("switches: with every group empty the tile must join group %d" % base)
    case.later_pass(1, 3, second_image[1])
    case.probe(bank, bin_index)
    case.build()
    return case


# top cases

class TopCase:
    def __init__(self, registers):
        self.top = model.Top(CASE_BANKS)
        self.registers = list(registers)
        self.beats = []
        self.out = []
        for offset, value in self.registers:
            self.top.write_register(offset, value)
        self.top.write_register(model.REGISTER_COMMIT, 1)

    def packet(self, beats):
        for beat in beats:
            self.beats.append(beat)
            self.out.extend(self.top.take_beat(beat))

    def search(self, tile):
        self.packet(noc_packet(search_header(tile), model.TARGET_ANY, tile.border + tile.pixels))

    def group(self, header, symbols):
        self.packet(noc_packet(header, model.TARGET_ALL, [d for _, d in symbols], [r for r, _ in symbols]))

    def build(self):
        self.packet(noc_packet(model.COMMAND_BUILD << 28, model.TARGET_ALL, []))

    def probe(self, partition, bank, bin_index):
        self.packet(noc_packet(probe_command(bank, bin_index), partition, []))


def _beat(words):
    return sum((w & 0xFFFFFFFF) << (32 * i) for i, w in enumerate(words))


def noc_packet(command_word, target, data, references=None):
    beats = [_beat([command_word, target, len(data)])]
    if references is not None:
        beats.append(sum(r << j for j, r in enumerate(references)))
    for start in range(0, len(data), 8):
        beats.append(_beat(data[start:start + 8]))
    return beats


def write_top_case(folder, name, case):
    noc = ["%064x" % beat for beat in case.beats]
    regs = ["%04x%08x" % (offset, value) for offset, value in case.registers]
    out = ["%032x" % word for word in case.out]
    _write(os.path.join(folder, name + ".noc.hex"), noc)
    _write(os.path.join(folder, name + ".regs.hex"), regs)
    _write(os.path.join(folder, name + ".out.hex"), out)
    _write(os.path.join(folder, name + ".count.hex"), ["%08x" % len(noc), "%08x" % len(regs), "%08x" % len(out)])
    return len(noc), len(regs), len(out)


def workload_case():
    names = ["smooth", "rows", "columns", "diagonal", "antidiagonal", "alpha", "texture", "noise", "flat"]
    rng = random.Random(41)
    styles = [[rng.choice(names) for _ in range(8)] for _ in range(4)]
    image = make_image(styles, 42)
    case = TopCase([(model.REGISTER_CONTROL, 1)])
    for tile_y in range(4):
        for tile_x in range(8):
            case.search(image_tile(image, tile_x, tile_y))
    return case


def grouping_case():
    tiles = 12
    rng = random.Random(51)
    sizes = [40, 24, 256, 1, 32, 48, 16, 64, 8, 36, 20, 56]
    palettes = [0, 1, 2, 0, 1, 2, 0, 0, 2, 1, 2, 0]
    stream = [symbol_tile(rng, palettes[t], sizes[t], 0.3 if sizes[t] > 1 else 1.0) for t in range(tiles)]
    case = TopCase([(model.REGISTER_CONTROL, 1), (model.REGISTER_TILES, tiles)])
    groups = [0] * tiles
    passes = 3
    for merge_pass in range(passes):
        for t in range(tiles):
            first = int(merge_pass == 0)
            case.group(group_header(t, 0 if first else groups[t], first, int(first and t == 0)), stream[t])
        for word in case.out[-tiles:]:
            groups[(word >> 96) & 0xFFFF] = (word >> 64) & 63
    case.build()
    return case


def probe_case():
    tiles = 8
    case = TopCase([(model.REGISTER_CONTROL, 1), (model.REGISTER_TILES, tiles)])
    case.group(group_header(0, 0, 1, 1), [literal(0x10, 0x20, 0x30), reference(4, 9), literal(0x10, 0x21, 0x30)])
    case.group(group_header(1, 0, 1, 0), [literal(0x55, 0x66, 0x77), literal(0x55, 0x66, 0x78), reference(2, 3)])
    case.probe(0, *model.group_location(0, 0x10))
    case.probe(1, *model.group_location(0, model.ALPHABET_OFFSETS[1] + 0x66))
    return case


def poll_case():
    """Probes of partitions 7 down to 1 as the first packets after reset, so that the first
    result words come from partitions that the collector reaches only by polling past partition 0,
    which sends nothing in this case (specification, the collector serves one partition at a time
    and polls the next one for four cycles). The banks hold zero after their reset clear."""
    case = TopCase([(model.REGISTER_CONTROL, 1)])
    for partition in range(model.PARTITIONS - 1, 0, -1):
        case.probe(partition, partition % model.BANKS, 0x40 * partition + 3)
    if sorted((word >> 120) & 15 for word in case.out) != list(range(1, model.PARTITIONS)):
        raise ValueError("poll: one probe result from each of partitions 1 to 7")
    return case


def cluster_tile(rng, palette, words):
    result = []
    for _ in range(words):
        if rng.random() < 0.25:
            result.append(reference(*rng.choice(palette[1])))
        else:
            result.append(literal(*rng.choice(palette[0])))
    return result


def clusters_case():
    """Two tiles of one cluster seeded into each group of every partition.

    With TILES at 16G the seed group is half the tile index. A later pass moves
    every tile back to its partner, so the totals of every group are costed
    and every group of every partition is built from two tiles.
    """
    groups = 8 * model.groups_per_partition(CASE_BANKS)
    rng = random.Random(72)
    stream = {}
    for group in range(groups):
        colors = [tuple(rng.randrange(256) for _ in range(3)) + (rng.choice((255, rng.randrange(256))),)
                  for _ in range(3)]
        prefixes = [(rng.randrange(24), rng.randrange(40)) for _ in range(2)]
        for tile in (2 * group, 2 * group + 1):
            stream[tile] = cluster_tile(rng, (colors, prefixes), 6 + rng.randrange(4))
    case = TopCase([(model.REGISTER_CONTROL, 1), (model.REGISTER_TILES, 2 * groups)])
    for merge_pass in range(2):
        first = int(merge_pass == 0)
        for tile in sorted(stream):
            case.group(group_header(tile, tile // 2, first, int(first and tile == 0)), stream[tile])
            if (case.out[-1] >> 64) & 63 != tile // 2:
                raise ValueError("clusters: tile %d leaves its group" % tile)
    case.build()
    return case

def correlated_image(multiplier, seed):
    """Noisy green with blue following it through a green-to-blue multiplier, and red at zero."""
    rng = random.Random(seed)

    def pixel():
        green = rng.randrange(256)
        blue = 128 + ((model.int8(multiplier & 255) * model.int8(green)) >> 5) + rng.choice((0, 0, 1))
        return _argb(255, 0, green, blue)

    return [[pixel() for _ in range(32)] for _ in range(32)]


def spread_case():
    """Rounds of eight search tiles, one a partition, each round with its own green-to-blue multiplier."""
    case = TopCase([(model.REGISTER_CONTROL, 1)])
    for round_index, multiplier in enumerate((-32, -24, -16, -8, 8, 16, 24)):
        for partition in range(model.PARTITIONS):
            image = correlated_image(multiplier, 8 * round_index + partition)
            tile = image_tile(image, 1, 1)
            tile.index = 8 * round_index + partition
            case.search(tile)
            if (case.out[-1] >> 40) & 255 != multiplier & 255:
                raise ValueError("spread: tile %d does not take green-to-blue %d" % (tile.index, multiplier))
    return case


def dropped_packets():
    """Packets outside the accepted table, in their full framing. Each data beat reads as a BUILD header,
    so a beat taken as a header gives code lengths that the case does not expect."""
    fake = _beat([model.COMMAND_BUILD << 28, model.TARGET_ALL, 0])

    def packet(command, target, count, group_framing=False):
        beats = [_beat([command << 28, target, count])]
        if group_framing:
            beats.append(0)
        return beats + [fake] * ((count + 7) // 8)

    return [
        packet(0, model.TARGET_ALL, 0),
        packet(model.COMMAND_MOVE, 0, 0),
        packet(model.COMMAND_SEARCH, 3, model.SEARCH_WORDS),
        packet(model.COMMAND_SEARCH, model.TARGET_ANY, model.SEARCH_WORDS - 1),
        packet(model.COMMAND_GROUP, model.TARGET_ALL, 0, True),
        packet(model.COMMAND_GROUP, model.TARGET_ALL, model.MAX_SYMBOL_WORDS + 1, True),
        packet(model.COMMAND_GROUP, 0, 5, True),
        packet(model.COMMAND_BUILD, model.TARGET_ALL, 3),
        packet(model.COMMAND_BUILD, model.TARGET_ANY, 0),
        packet(model.COMMAND_PROBE, model.TARGET_ALL, 0),
        packet(model.COMMAND_PROBE, 1, 8),
        packet(9, model.TARGET_ANY, 511),
        packet(15, model.TARGET_ALL, 1),
    ]


def mixed_case():
    """Search, dropped packets, grouping and code lengths interleaved, for a run with the output stalled.

    TILES is 96, so tiles 2k and 2k+1 seed group k. Tiles 0 and 1 fill group 0
    so that its code lengths must be lengthened, tile 16 brings group 8 nothing
    but backward references, and tiles 24 and 30 of the second image seed two
    groups of partition 2, which then takes a search tile and so clears its
    groups between the merge passes.
    """
    tiles = 96
    image = make_image([["texture", "noise", "smooth"], ["rows", "alpha", "diagonal"]], 101)
    rng = random.Random(103)
    case = TopCase([(model.REGISTER_CONTROL, 1), (model.REGISTER_TILES, tiles)])
    dropped = dropped_packets()

    # search on partitions 0 and 1, dropped packets, then BUILD, which clears those two first
    case.search(image_tile(image, 0, 0))
    case.search(image_tile(image, 1, 0))
    for beats in dropped[:7]:
        case.packet(beats)
    case.build()

    # first image
    first_image = {
        0: twin_tile((0x40, 0x80, 0x10, 0xFF), (0x42, 0x82, 0x12, 0xFF)),
        1: [literal(0x41, 0x81, 0x11, 0xFE), literal(0x43, 0x83, 0x13, 0xFD)],
        16: symbol_tile(rng, 2, 24, 1.0),
        47: symbol_tile(rng, 2, 40, 0.3),
        95: symbol_tile(rng, 1, 30, 0.2),
    }
    for n, tile in enumerate(sorted(first_image)):
        case.group(group_header(tile, 0, 1, int(n == 0)), first_image[tile])
        if n == 2:
            for beats in dropped[7:]:
                case.packet(beats)
    over, _ = repair_steps(case.top.partitions[0], 0)
    if over != [0, 1, 2]:
        raise ValueError("mixed: group 0 needs lengthening in green, red and blue")
    case.build()

    # a probe of group 0 right ahead of the second image, whose one-word tiles come faster than
    # the stalled output takes their decisions
    case.probe(0, *model.group_location(0, 0x40))
    second_image = {24: symbol_tile(rng, 0, 20, 0.3), 30: symbol_tile(rng, 1, 28, 0.3)}
    for tile in range(70, 78):
        second_image[tile] = symbol_tile(rng, tile % 3, 1, 0.5)
    for n, tile in enumerate(sorted(second_image)):
        case.group(group_header(tile, 0, 1, int(n == 0)), second_image[tile])
    groups = {tile: (word >> 64) & 63 for tile, word in zip(sorted(second_image), case.out[-len(second_image):])}
    if (groups[24], groups[30]) != (12, 15):
        raise ValueError("mixed: the second image must seed groups 12 and 15 of partition 2")

    # partition 2 searches, then the later pass removes its tiles from cleared groups
    case.search(image_tile(image, 2, 1))
    if (case.out[-1] >> 120) & 15 != 2:
        raise ValueError("mixed: the third search tile must go to partition 2")
    for tile in sorted(second_image):
        case.group(group_header(tile, groups[tile], 0, 0), second_image[tile])
    case.build()
    if case.top.dropped != len(dropped):
        raise ValueError("mixed: %d of %d packets dropped" % (case.top.dropped, len(dropped)))
    return case


def _write(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def generate(root):
    partition_folder = os.path.join(root, "partition")
    top_folder = os.path.join(root, "top")
    os.makedirs(partition_folder, exist_ok=True)
    os.makedirs(top_folder, exist_ok=True)
    _write(os.path.join(root, "README.rst"), [
        "Every file below this folder is generated by model/make_cases.py, except the",
        "partition case ``totals``, which tests/cases/partition/make_totals_case.py",
        "generates from the same model.",
    ])
    summary = {}
    summary["partition/search"] = write_partition_case(partition_folder, "search", search_case())
    summary["partition/group"] = write_partition_case(partition_folder, "group", group_case()[0])
    summary["partition/neighbours"] = write_partition_case(partition_folder, "neighbours", neighbours_case())
    summary["partition/latency"] = write_partition_case(partition_folder, "latency", latency_case())
    summary["partition/reset"] = write_partition_case(partition_folder, "reset", reset_case())
    summary["partition/images"] = write_partition_case(partition_folder, "images", images_case())
    summary["partition/saturation"] = write_partition_case(partition_folder, "saturation", saturation_case())
    summary["partition/banks"] = write_partition_case(partition_folder, "banks", banks_case())
    summary["partition/switches"] = write_partition_case(partition_folder, "switches", switches_case())
    summary["top/workload"] = write_top_case(top_folder, "workload", workload_case())
    summary["top/grouping"] = write_top_case(top_folder, "grouping", grouping_case())
    summary["top/probe"] = write_top_case(top_folder, "probe", probe_case())
    summary["top/poll"] = write_top_case(top_folder, "poll", poll_case())
    summary["top/clusters"] = write_top_case(top_folder, "clusters", clusters_case())
    summary["top/spread"] = write_top_case(top_folder, "spread", spread_case())
    summary["top/mixed"] = write_top_case(top_folder, "mixed", mixed_case())
    return summary


def main():
    default = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    root = sys.argv[1] if len(sys.argv) > 1 else default
    for name, counts in generate(root).items():
        print("%-22s %s" % (name, " ".join(str(c) for c in counts)))


if __name__ == "__main__":
    main()
