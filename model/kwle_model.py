"""Bit-exact reference model of the Kairouan-WLE partition and top.

The model follows the specification's algorithms word for word but not its
timing: a partition takes link words and returns result words, and the top
takes 256-bit NoC beats and returns 128-bit result words. BANKS is a parameter
(10 to 14) of both.
"""

from decimal import Decimal, getcontext

BANKS = 14
PARTITIONS = 8
PREDICTORS = 14
CANDIDATES = 56
RED_CANDIDATES = 24
BLUE_CANDIDATES = 32
BANK_BINS = 512
GROUP_BINS = 1088
CHANNEL_COST = 131072
EMPTY_BIN_COST = 1280
COUNT_LIMIT = 65535
SEARCH_COUNT_LIMIT = 255
TOTAL_BITS = 25
MAX_LENGTH = 15

ALPHABET_OFFSETS = (0, 280, 536, 792, 1048)
ALPHABET_SIZES = (280, 256, 256, 256, 40)
LENGTH_PREFIX_OFFSET = 256
LENGTH_PREFIXES = 24
DISTANCE_PREFIXES = 40
LENGTH_WORDS = GROUP_BINS // 8

LINK_HEADER = 0
LINK_BORDER = 1
LINK_PIXEL = 2
LINK_LITERAL = 3
LINK_REFERENCE = 4
LINK_CONFIG = 5
LINK_PROBE = 6

COMMAND_SEARCH = 1
COMMAND_GROUP = 2
COMMAND_MOVE = 3
COMMAND_BUILD = 4
COMMAND_PROBE = 5

RESULT_SEARCH = 0
RESULT_COST = 1
RESULT_LENGTHS = 2
RESULT_PROBE = 3

OUT_SEARCH = 1
OUT_DECISION = 2
OUT_LENGTHS = 3
OUT_PROBE = 4

TARGET_ALL = 8
TARGET_ANY = 15
BORDER_PIXELS = 49
TILE_PIXELS = 256
SEARCH_WORDS = BORDER_PIXELS + TILE_PIXELS
MAX_SYMBOL_WORDS = 256

REGISTER_ID = 0x000
REGISTER_CONTROL = 0x004
REGISTER_TILES = 0x008
REGISTER_COMMIT = 0x00C
REGISTER_STATUS = 0x010
REGISTER_PARAMETERS = 0x014
ID_VALUE = 0x4B574C45


def groups_per_partition(banks=BANKS):
    return (BANK_BINS * (banks - 1)) // GROUP_BINS


def predictor_passes(banks=BANKS):
    return (PREDICTORS + banks - 1) // banks


def candidate_passes(banks=BANKS):
    return (CANDIDATES + 4 * banks - 1) // (4 * banks)


# fixed-point tables

getcontext().prec = 60
_LN2 = Decimal(2).ln()


def _log2(value):
    return Decimal(value).ln() / _LN2 if value > 0 else Decimal(0)


def _round_half_up(value):
    whole = int(value.to_integral_value(rounding="ROUND_FLOOR"))
    rest = value - whole
    if abs(rest - Decimal("0.5")) < Decimal("1e-40"):
        raise ArithmeticError("rounding tie too close to resolve")
    return whole + 1 if rest >= Decimal("0.5") else whole


def _fraction_table():
    return [_round_half_up(64 * _log2(Decimal(64 + m) / 64)) for m in range(64)]


def _entropy_delta_table():
    table = []
    for n in range(SEARCH_COUNT_LIMIT):
        value = (n + 1) * _log2(n + 1) - n * _log2(n)
        table.append(_round_half_up(64 * value))
    table.append(0)
    return table


LOG2_FRACTION = _fraction_table()
ENTROPY_DELTA = _entropy_delta_table()


def log2_fixed(x):
    """L(x) in 1/64 bit for 1 <= x < 2**25."""
    if x < 1 or x >= 1 << TOTAL_BITS:
        raise ValueError("log2_fixed argument out of range: %d" % x)
    exponent = x.bit_length() - 1
    mantissa = ((x << 6) >> exponent) & 63
    return 64 * exponent + LOG2_FRACTION[mantissa]


# pixels

def channels(pixel):
    return [(pixel >> (8 * c)) & 255 for c in range(4)]


def pack(values):
    return sum((v & 255) << (8 * c) for c, v in enumerate(values))


def int8(value):
    value &= 255
    return value - 256 if value >= 128 else value


def _average(a, b):
    return [(x + y) >> 1 for x, y in zip(a, b)]


def _clamp(value):
    return 0 if value < 0 else 255 if value > 255 else value


def _truncated_half(value):
    return value // 2 if value >= 0 else -((-value) // 2)


def _select(left, top, top_left):
    estimate_left = sum(abs(t - tl) for t, tl in zip(top, top_left))
    estimate_top = sum(abs(l - tl) for l, tl in zip(left, top_left))
    return left if estimate_left < estimate_top else top


def predict(mode, left, top, top_left, top_right):
    """WebP lossless predictor `mode` on channel lists (blue, green, red, alpha)."""
    if mode == 0:
        return [0, 0, 0, 255]
    if mode == 1:
        return list(left)
    if mode == 2:
        return list(top)
    if mode == 3:
        return list(top_right)
    if mode == 4:
        return list(top_left)
    if mode == 5:
        return _average(_average(left, top_right), top)
    if mode == 6:
        return _average(left, top_left)
    if mode == 7:
        return _average(left, top)
    if mode == 8:
        return _average(top_left, top)
    if mode == 9:
        return _average(top, top_right)
    if mode == 10:
        return _average(_average(left, top_left), _average(top, top_right))
    if mode == 11:
        return _select(left, top, top_left)
    if mode == 12:
        return [_clamp(l + t - tl) for l, t, tl in zip(left, top, top_left)]
    if mode == 13:
        half = _average(left, top)
        return [_clamp(a + _truncated_half(a - b)) for a, b in zip(half, top_left)]
    raise ValueError("no predictor %d" % mode)


class SearchTile:
    """A 16x16 tile with its 49 border pixels, in link order."""

    def __init__(self, index, top_edge, left_edge, border, pixels):
        if len(border) != BORDER_PIXELS or len(pixels) != TILE_PIXELS:
            raise ValueError("search tile needs 49 border pixels and 256 pixels")
        self.index = index
        self.top_edge = top_edge
        self.left_edge = left_edge
        self.border = list(border)
        self.pixels = list(pixels)

    def neighbour(self, x, y):
        if y == -1:
            return channels(self.border[16 + x + 1])
        if x == -1:
            return channels(self.border[y])
        if x == 16:
            return channels(self.border[34 + y])
        return channels(self.pixels[16 * y + x])

    def prediction(self, mode, x, y):
        if self.top_edge and self.left_edge and x == 0 and y == 0:
            return [0, 0, 0, 255]
        if self.top_edge and y == 0:
            return self.neighbour(x - 1, y)
        if self.left_edge and x == 0:
            return self.neighbour(x, y - 1)
        return predict(mode, self.neighbour(x - 1, y), self.neighbour(x, y - 1),
                       self.neighbour(x - 1, y - 1), self.neighbour(x + 1, y - 1))

    def residuals(self, mode):
        result = []
        for y in range(16):
            for x in range(16):
                pixel = channels(self.pixels[16 * y + x])
                guess = self.prediction(mode, x, y)
                result.append([(p - q) & 255 for p, q in zip(pixel, guess)])
        return result


def color_transform_delta(multiplier, value):
    return (int8(multiplier) * int8(value)) >> 5


def green_to_red(index):
    return (4 * index - 48) & 255


def green_to_blue(pair):
    return (8 * (pair // 4) - 32) & 255


def red_to_blue(pair):
    return (8 * (pair % 4) - 16) & 255


def candidate_value(candidate, residual):
    blue, green, red = residual[0], residual[1], residual[2]
    if candidate < RED_CANDIDATES:
        return (red - color_transform_delta(green_to_red(candidate), green)) & 255
    pair = candidate - RED_CANDIDATES
    value = blue - color_transform_delta(green_to_blue(pair), green)
    value -= color_transform_delta(red_to_blue(pair), red)
    return value & 255


# histogram bank

class Bank:
    """One bank: 1,024 bins of 8 bits in search, 512 bins of 16 bits in grouping."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.counts = [0] * 1024
        self.accumulators = [0] * 4

    def search_update(self, bin_index):
        before = self.counts[bin_index]
        self.accumulators[bin_index >> 8] += ENTROPY_DELTA[before]
        if before < SEARCH_COUNT_LIMIT:
            self.counts[bin_index] = before + 1

    def group_update(self, bin_index, step):
        before = self.counts[bin_index]
        if step > 0:
            after = before + 1 if before < COUNT_LIMIT else before
        else:
            after = before - 1 if 0 < before < COUNT_LIMIT else before
        self.counts[bin_index] = after
        return after - before

    def probe(self, bin_index, grouping):
        return self.counts[bin_index & (BANK_BINS - 1)] if grouping else self.counts[bin_index]


# code builder

def kraft_check(lengths):
    """Raise ValueError unless the lengths form a complete prefix code of at most 15 bits."""
    used = [length for length in lengths if length]
    if any(length < 0 or length > MAX_LENGTH for length in lengths):
        raise ValueError("code length outside 0..15")
    total = sum(1 << (MAX_LENGTH - length) for length in used)
    if len(used) >= 2 and total != 1 << MAX_LENGTH:
        raise ValueError("Kraft sum %d/32768 is not one" % total)
    if len(used) == 1 and used[0] != 1:
        raise ValueError("a single used symbol needs length 1")
    return total


def code_lengths(counts, total):
    """Length-limited code lengths of one alphabet, from its counts and stored total."""
    lengths = [0] * len(counts)
    if total == 0:
        return lengths
    used = [s for s, h in enumerate(counts) if h > 0]
    top = log2_fixed(total)
    for s in used:
        distance = top - log2_fixed(counts[s])
        lengths[s] = min(MAX_LENGTH, max(1, (distance + 63) >> 6))
    limit = 1 << MAX_LENGTH
    kraft = sum(1 << (MAX_LENGTH - lengths[s]) for s in used)

    # lengthen while over
    while kraft > limit:
        for s in used:
            if lengths[s] < MAX_LENGTH:
                kraft -= 1 << (MAX_LENGTH - 1 - lengths[s])
                lengths[s] += 1
                if kraft <= limit:
                    break

    # shorten while under
    while kraft < limit:
        changed = False
        for s in used:
            step = 1 << (MAX_LENGTH - lengths[s])
            if lengths[s] > 1 and kraft + step <= limit:
                kraft += step
                lengths[s] -= 1
                changed = True
                if kraft == limit:
                    break
        if not changed:
            break
    return lengths


def pack_lengths(lengths):
    words = []
    for k in range(len(lengths) // 8):
        words.append(sum(lengths[8 * k + i] << (4 * i) for i in range(8)))
    return words


# grouping symbols

def word_symbols(word, reference):
    """(alphabet, offset) of each symbol of a symbol word, in bank order."""
    if reference:
        length_prefix = word & 255
        distance_prefix = (word >> 8) & 255
        if length_prefix >= LENGTH_PREFIXES or distance_prefix >= DISTANCE_PREFIXES or word >> 16:
            raise ValueError("bad backward-reference word %08x" % word)
        return [(0, LENGTH_PREFIX_OFFSET + length_prefix), (4, ALPHABET_OFFSETS[4] + distance_prefix)]
    blue, green, red, alpha = channels(word)
    return [(0, green), (1, ALPHABET_OFFSETS[1] + red), (2, ALPHABET_OFFSETS[2] + blue),
            (3, ALPHABET_OFFSETS[3] + alpha)]


def group_location(local_group, offset):
    """Bank and bin of a group bin in the partition-local grouping space."""
    index = local_group * GROUP_BINS + offset
    return index // BANK_BINS, index % BANK_BINS


def seed_group(tile, tiles, banks=BANKS):
    all_groups = PARTITIONS * groups_per_partition(banks)
    if tiles == 0:
        return 0
    return min(all_groups - 1, (all_groups * tile) // tiles)


# partition

class Partition:
    """kwle_partition from its link words to its result words."""

    def __init__(self, banks=BANKS):
        if not 10 <= banks <= 14:
            raise ValueError("BANKS must be 10 to 14")
        self.bank_count = banks
        self.groups = groups_per_partition(banks)
        self.index = 0
        self.reset()

    def reset(self):
        self.banks = [Bank() for _ in range(self.bank_count)]
        self.totals = [[0] * 5 for _ in range(self.groups)]
        self.grouping = False
        self.header = None
        self.words = []
        self.tile_words = []
        self.tile_kinds = []

    def clear(self):
        for bank in self.banks:
            bank.clear()
        self.totals = [[0] * 5 for _ in range(self.groups)]

    def owns(self, group):
        return self.index * self.groups <= group < (self.index + 1) * self.groups

    def take(self, kind, last, data):
        """Take one link word and return the result words (kind, last, data) that it completes."""
        if kind == LINK_CONFIG:
            self.index = data & 7
            return []
        if kind == LINK_PROBE:
            return [self.probe(data)]
        if kind == LINK_HEADER:
            self.header = data
            self.words = []
        elif kind in (LINK_BORDER, LINK_PIXEL, LINK_LITERAL, LINK_REFERENCE):
            if self.header is None:
                raise ValueError("data word outside a packet")
            self.words.append((kind, data))
        else:
            return []
        if not last:
            return []
        header, words = self.header, self.words
        self.header, self.words = None, []
        return self.packet(header, words)

    def set_mode(self, grouping):
        if grouping != self.grouping:
            self.clear()
            self.grouping = grouping

    def packet(self, header, words):
        command = header >> 28
        if command == COMMAND_SEARCH:
            self.set_mode(False)
            return self.search(header, words)
        if command == COMMAND_GROUP:
            self.set_mode(True)
            return self.group_tile(header, words)
        if command == COMMAND_MOVE:
            self.set_mode(True)
            group = (header >> 16) & 63
            if not self.owns(group):
                raise ValueError("MOVE to group %d not owned by partition %d" % (group, self.index))
            self.add_tile(group - self.index * self.groups, 1)
            return []
        if command == COMMAND_BUILD:
            self.set_mode(True)
            return self.build()
        return []

    # search mode

    def search(self, header, words):
        kinds = [k for k, _ in words]
        if kinds != [LINK_BORDER] * BORDER_PIXELS + [LINK_PIXEL] * TILE_PIXELS:
            raise ValueError("search tile needs 49 border words then 256 pixel words")
        values = [d for _, d in words]
        tile = SearchTile(header & 0xFFFF, (header >> 16) & 1, (header >> 17) & 1,
                          values[:BORDER_PIXELS], values[BORDER_PIXELS:])
        self.tile_words = values[BORDER_PIXELS:]
        self.tile_kinds = [0] * TILE_PIXELS
        predictor, predictor_cost = self.first_pass(tile)
        residuals = tile.residuals(predictor)
        red_best, pair_best, color_cost = self.second_pass(residuals)
        color_word = (red_to_blue(pair_best) << 16) | (green_to_blue(pair_best) << 8) | green_to_red(red_best)
        return [
            (RESULT_SEARCH, 0, (predictor << 16) | tile.index),
            (RESULT_SEARCH, 0, predictor_cost & 0xFFFFFFFF),
            (RESULT_SEARCH, 0, color_word),
            (RESULT_SEARCH, 1, color_cost & 0xFFFFFFFF),
        ]

    def first_pass(self, tile):
        costs = [None] * PREDICTORS
        for sub_pass in range(predictor_passes(self.bank_count)):
            for bank in self.banks:
                bank.clear()
            active = []
            for k, bank in enumerate(self.banks):
                mode = sub_pass * self.bank_count + k
                if mode < PREDICTORS:
                    active.append((mode, bank))
            for mode, bank in active:
                for residual in tile.residuals(mode):
                    for c in range(4):
                        bank.search_update(c * 256 + residual[c])
            for mode, bank in active:
                costs[mode] = 4 * CHANNEL_COST - sum(bank.accumulators)
        for bank in self.banks:
            bank.clear()
        best = min(range(PREDICTORS), key=lambda mode: (costs[mode], mode))
        return best, costs[best]

    def second_pass(self, residuals):
        costs = [None] * CANDIDATES
        for sub_pass in range(candidate_passes(self.bank_count)):
            for bank in self.banks:
                bank.clear()
            for b, bank in enumerate(self.banks):
                first = 4 * (sub_pass * self.bank_count + b)
                if first >= CANDIDATES:
                    continue
                for residual in residuals:
                    for k in range(4):
                        bank.search_update(k * 256 + candidate_value(first + k, residual))
                for k in range(4):
                    costs[first + k] = CHANNEL_COST - bank.accumulators[k]
        for bank in self.banks:
            bank.clear()
        red_best = min(range(RED_CANDIDATES), key=lambda i: (costs[i], i))
        pair_best = min(range(BLUE_CANDIDATES), key=lambda j: (costs[RED_CANDIDATES + j], j))
        return red_best, pair_best, costs[red_best] + costs[RED_CANDIDATES + pair_best]

    # grouping mode

    def count(self, local_group, offset):
        bank, bin_index = group_location(local_group, offset)
        return self.banks[bank].counts[bin_index]

    def tile_symbols(self):
        symbols = []
        for word, reference in zip(self.tile_words, self.tile_kinds):
            symbols.extend(word_symbols(word, reference))
        return symbols

    def update_symbols(self, local_group, symbols, step):
        for alphabet, offset in symbols:
            bank, bin_index = group_location(local_group, offset)
            change = self.banks[bank].group_update(bin_index, step)
            self.totals[local_group][alphabet] += change

    def add_tile(self, local_group, step):
        self.update_symbols(local_group, self.tile_symbols(), step)

    def group_tile(self, header, words):
        kinds = [k for k, _ in words]
        if not 1 <= len(words) <= MAX_SYMBOL_WORDS or any(k not in (LINK_LITERAL, LINK_REFERENCE) for k in kinds):
            raise ValueError("group tile needs 1 to 256 symbol words")
        if (header >> 23) & 1:
            self.clear()
        self.tile_words = [d for _, d in words]
        self.tile_kinds = [int(k == LINK_REFERENCE) for k in kinds]
        group = (header >> 16) & 63
        local = group - self.index * self.groups
        if (header >> 22) & 1:
            if self.owns(group):
                self.add_tile(local, 1)
            return []
        if self.owns(group):
            self.add_tile(local, -1)
        return self.cost_words()

    def tile_costs(self, symbols=None):
        if symbols is None:
            symbols = self.tile_symbols()
        costs = []
        for local in range(self.groups):
            cost = 0
            for alphabet, offset in symbols:
                h = self.count(local, offset)
                if h > 0:
                    cost += log2_fixed(self.totals[local][alphabet]) - log2_fixed(h)
                else:
                    cost += EMPTY_BIN_COST
            costs.append(cost)
        return costs

    def cost_words(self):
        result = []
        for local, cost in enumerate(self.tile_costs()):
            if cost >> 24:
                raise ValueError("group cost overflows 24 bits")
            group = self.index * self.groups + local
            result.append((RESULT_COST, int(local == self.groups - 1), (group << 24) | cost))
        return result

    def group_lengths(self, local):
        lengths = []
        for alphabet in range(5):
            start = ALPHABET_OFFSETS[alphabet]
            counts = [self.count(local, start + s) for s in range(ALPHABET_SIZES[alphabet])]
            lengths.extend(code_lengths(counts, self.totals[local][alphabet]))
        return lengths

    def build(self):
        result = []
        for local in range(self.groups):
            group = self.index * self.groups + local
            if not any(self.totals[local]):
                result.append((RESULT_LENGTHS, 0, (1 << 8) | group))
                continue
            result.append((RESULT_LENGTHS, 0, group))
            for word in pack_lengths(self.group_lengths(local)):
                result.append((RESULT_LENGTHS, 0, word))
        kind, _, data = result[-1]
        result[-1] = (kind, 1, data)
        return result

    def probe(self, command):
        bank = (command >> 24) & 15
        bin_index = command & 1023
        count = self.banks[bank].probe(bin_index, self.grouping) if bank < self.bank_count else 0
        return (RESULT_PROBE, 1, (bank << 26) | (bin_index << 16) | count)


# top

def out_word(kind, partition, tag, payload):
    return (kind << 124) | (partition << 120) | (tag << 96) | payload


class Top:
    """kwle from NoC beats and register writes to 128-bit result words."""

    def __init__(self, banks=BANKS):
        self.bank_count = banks
        self.groups = groups_per_partition(banks)
        self.partitions = [Partition(banks) for _ in range(PARTITIONS)]
        for index, partition in enumerate(self.partitions):
            partition.take(LINK_CONFIG, 1, index)
        self.registers = {REGISTER_CONTROL: 0, REGISTER_TILES: 0}
        self.control = 0
        self.tiles = 0
        self.next_partition = 0
        self.dropped = 0
        self.search_results = 0
        self.beats = []
        self.pending_lengths = [[] for _ in range(PARTITIONS)]

    def write_register(self, offset, value):
        offset &= 0xFFF
        if offset in (REGISTER_CONTROL, REGISTER_TILES):
            mask = 1 if offset == REGISTER_CONTROL else 0xFFFF
            self.registers[offset] = value & mask
        elif offset == REGISTER_COMMIT and value & 1:
            self.control = self.registers[REGISTER_CONTROL]
            self.tiles = self.registers[REGISTER_TILES]

    def take_beat(self, beat):
        """Take one 256-bit beat and return the result words of every packet that it completes."""
        if not self.control & 1:
            raise ValueError("NoC input is closed while CONTROL.enable is clear")
        self.beats.append(beat)
        header = self.beats[0]
        command_word = header & 0xFFFFFFFF
        command = command_word >> 28
        target = (header >> 32) & 15
        count = (header >> 64) & 511
        length = 1 + (count + 7) // 8 + (1 if command == COMMAND_GROUP else 0)
        if len(self.beats) < length:
            return []
        beats, self.beats = self.beats, []
        data = []
        for beat_index in range(1 + (command == COMMAND_GROUP), length):
            data.extend((beats[beat_index] >> (32 * i)) & 0xFFFFFFFF for i in range(8))
        data = data[:count]
        if command == COMMAND_SEARCH and target == TARGET_ANY and count == SEARCH_WORDS:
            return self.search(command_word, data)
        if command == COMMAND_GROUP and target == TARGET_ALL and 1 <= count <= MAX_SYMBOL_WORDS:
            flags = beats[1]
            references = [(flags >> j) & 1 for j in range(count)]
            return self.group(command_word, data, references)
        if command == COMMAND_BUILD and target == TARGET_ALL and count == 0:
            return self.build()
        if command == COMMAND_PROBE and target < PARTITIONS and count == 0:
            return self.collect(target, self.partitions[target].take(LINK_PROBE, 1, command_word))
        self.dropped += 1
        return []

    def send(self, partition, words):
        results = []
        for n, (kind, data) in enumerate(words):
            results.extend(self.partitions[partition].take(kind, int(n == len(words) - 1), data))
        return results

    def collect(self, partition, results):
        out = []
        words = [data for _, _, data in results]
        kinds = {kind for kind, _, _ in results}
        if kinds == {RESULT_SEARCH}:
            for n in range(0, len(words), 4):
                first, predictor_cost, color_word, color_cost = words[n:n + 4]
                payload = (predictor_cost << 64) | (color_word << 32) | color_cost
                out.append(out_word(OUT_SEARCH, partition, first & 0xFFFFF, payload))
                self.search_results += 1
        elif kinds == {RESULT_PROBE}:
            for word in words:
                tag = (((word >> 26) & 15) << 10) | ((word >> 16) & 1023)
                out.append(out_word(OUT_PROBE, partition, tag, word & 0xFFFF))
        elif kinds == {RESULT_LENGTHS}:
            out.extend(self.lengths(partition, words))
        elif results:
            raise ValueError("unexpected partition result kinds %s" % sorted(kinds))
        return out

    def lengths(self, partition, words):
        out = []
        n = 0
        while n < len(words):
            group_word = words[n]
            group = group_word & 63
            n += 1
            if (group_word >> 8) & 1:
                out.append(out_word(OUT_LENGTHS, partition, (1 << 23) | (group << 16), 0))
                continue
            lengths = words[n:n + LENGTH_WORDS] + [0, 0]
            n += LENGTH_WORDS
            for index in range((LENGTH_WORDS + 2) // 3):
                first, second, third = lengths[3 * index:3 * index + 3]
                payload = (first << 64) | (second << 32) | third
                out.append(out_word(OUT_LENGTHS, partition, (group << 16) | index, payload))
        return out

    def search(self, command_word, data):
        partition = self.next_partition
        self.next_partition = (self.next_partition + 1) % PARTITIONS
        words = [(LINK_HEADER, command_word)]
        words += [(LINK_BORDER, d) for d in data[:BORDER_PIXELS]]
        words += [(LINK_PIXEL, d) for d in data[BORDER_PIXELS:]]
        return self.collect(partition, self.send(partition, words))

    def group(self, command_word, data, references):
        tile = command_word & 0xFFFF
        first_pass = (command_word >> 22) & 1
        if first_pass:
            seed = seed_group(tile, self.tiles, self.bank_count)
            command_word = (command_word & ~(63 << 16)) | (seed << 16)
        words = [(LINK_HEADER, command_word)]
        words += [(LINK_REFERENCE if r else LINK_LITERAL, d) for d, r in zip(data, references)]
        costs = {}
        for partition in range(PARTITIONS):
            for kind, _, word in self.send(partition, words):
                if kind != RESULT_COST:
                    raise ValueError("unexpected result kind %d during grouping" % kind)
                costs[(word >> 24) & 63] = word & 0xFFFFFF
        if first_pass:
            return [self.decision(tile, seed, 0)]
        group = min(costs, key=lambda g: (costs[g], g))
        owner = group // self.groups
        move = (COMMAND_MOVE << 28) | (group << 16) | tile
        self.send(owner, [(LINK_HEADER, move)])
        return [self.decision(tile, group, costs[group])]

    def decision(self, tile, group, cost):
        return out_word(OUT_DECISION, group // self.groups, tile, (group << 64) | (cost << 32))

    def build(self):
        out = []
        header = COMMAND_BUILD << 28
        for partition in range(PARTITIONS):
            out.extend(self.collect(partition, self.send(partition, [(LINK_HEADER, header)])))
        return out
