#!/usr/bin/env python3
"""Checks of the reference model, run by pytest or as a script."""

import filecmp
import importlib.util
import math
import os
import random
import sys
import tempfile

MODEL_FOLDER = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL_FOLDER)
sys.dont_write_bytecode = True
sys.path.insert(0, MODEL_FOLDER)

import kwle_model as model  # noqa: E402
import make_cases  # noqa: E402


def _raises(error, function, *arguments):
    try:
        function(*arguments)
    except error:
        return True
    return False


def test_bin_map_every_bank_count():
    for banks in range(10, 15):
        groups = model.groups_per_partition(banks)
        assert groups == {10: 4, 11: 4, 12: 5, 13: 5, 14: 6}[banks]
        owner = {}
        for local in range(groups):
            for offset in range(model.GROUP_BINS):
                bank, bin_index = model.group_location(local, offset)
                assert bank < banks - 1, "group bin in the work bank"
                assert (bank, bin_index) not in owner, "two group bins share one bank bin"
                owner[(bank, bin_index)] = (local, offset)
        assert len(owner) == groups * model.GROUP_BINS
        for offset in range(model.GROUP_BINS):
            reads = {model.group_location(local, offset)[0] for local in range(groups)}
            assert len(reads) == groups, "symbol reads of one offset share a bank"
        assert max(model.ALPHABET_SIZES[a] for a in range(5)) <= model.BANK_BINS


def test_search_result_does_not_depend_on_banks():
    image = make_cases.make_image([["smooth", "noise"], ["diagonal", "alpha"]], 3)
    tile = make_cases.image_tile(image, 1, 1)
    expected = None
    for banks in range(10, 15):
        partition = model.Partition(banks)
        results = []
        words = [(model.LINK_HEADER, make_cases.search_header(tile))]
        words += [(model.LINK_BORDER, d) for d in tile.border] + [(model.LINK_PIXEL, d) for d in tile.pixels]
        for n, (kind, data) in enumerate(words):
            results += partition.take(kind, int(n == len(words) - 1), data)
        assert len(results) == 4
        assert all(not any(bank.counts) for bank in partition.banks), "banks not cleared after pass 2"
        expected = expected or results
        assert results == expected


def _group_with_totals(partition, local, symbols, step=1):
    partition.update_symbols(local, symbols, step)


def test_per_alphabet_totals_keep_literal_tile():
    partition = model.Partition(14)
    partition.grouping = True
    tile = make_cases.literal(0, 0, 0, 0)
    zero_symbols = model.word_symbols(tile[1], 0)

    # group 0: few literals of the tile's colour, many references
    for _ in range(10):
        _group_with_totals(partition, 0, zero_symbols)
    reference_symbols = model.word_symbols(make_cases.reference(5, 7)[1], 1)
    for _ in range(20000):
        _group_with_totals(partition, 0, reference_symbols)

    # group 1: many literals spread over every value
    for value in range(256):
        for _ in range(10):
            _group_with_totals(partition, 1, model.word_symbols(make_cases.literal(value, value, value, value)[1], 0))
    assert sum(partition.totals[1][:4]) > 100 * sum(partition.totals[0][1:4])

    header = make_cases.group_header(7, 0, 0, 0)
    words = partition.group_tile(header, [(model.LINK_LITERAL, tile[1])])
    costs = {(w >> 24) & 63: w & 0xFFFFFF for _, _, w in words}
    decision = min(costs, key=lambda g: (costs[g], g))
    assert decision == 0, "per-alphabet totals must keep the tile in group 0"

    symbols = partition.tile_symbols()
    single = []
    for local in range(2):
        everything = sum(partition.totals[local])
        cost = 0
        for _, offset in symbols:
            h = partition.count(local, offset)
            cost += model.log2_fixed(everything) - model.log2_fixed(h) if h else model.EMPTY_BIN_COST
        single.append(cost)
    assert single[1] < single[0], "one total over all alphabets would move the tile to group 1"


def test_log2_monotone_and_table():
    previous = -1
    for exponent in range(model.TOTAL_BITS):
        for mantissa in range(64):
            if exponent < 6 and mantissa & ((1 << (6 - exponent)) - 1):
                continue
            x = (64 + mantissa) << exponent >> 6
            value = model.log2_fixed(x)
            assert value >= previous
            previous = value
    previous = -1
    for x in range(1, 1 << 17):
        value = model.log2_fixed(x)
        assert value >= previous
        assert -2.0 <= value - 64 * math.log2(x) <= 0.5
        previous = value
    assert model.log2_fixed((1 << 25) - 1) == 64 * 24 + model.LOG2_FRACTION[63]
    assert _raises(ValueError, model.log2_fixed, 0)
    assert _raises(ValueError, model.log2_fixed, 1 << 25)

    spec = importlib.util.spec_from_file_location("make_log2_table", os.path.join(ROOT, "scripts", "make_log2_table.py"))
    script = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(script)
    assert script.table() == model.LOG2_FRACTION


def test_entropy_delta_table():
    assert model.ENTROPY_DELTA[0] == 0
    assert model.ENTROPY_DELTA[1] == 128
    assert model.ENTROPY_DELTA[255] == 0
    assert len(model.ENTROPY_DELTA) == 256
    for n in range(1, 255):
        exact = 64 * ((n + 1) * math.log2(n + 1) - n * math.log2(n))
        assert model.ENTROPY_DELTA[n] == math.floor(exact + 0.5)


def test_code_lengths_kraft():
    rng = random.Random(5)
    shapes = []
    for _ in range(300):
        size = rng.choice((40, 256, 280))
        used = rng.randint(1, size)
        counts = [0] * size
        for s in rng.sample(range(size), used):
            counts[s] = rng.choice((1, 1, 2, 3, rng.randint(1, 65535), 65535))
        shapes.append(counts)
    shapes.append([1 << min(s, 15) for s in range(40)])
    shapes.append([65535] + [1] * 279)
    shapes.append([0] * 255 + [7])
    shapes.append([65535] * 279 + [1])
    for counts in shapes:
        total = sum(counts)
        lengths = model.code_lengths(counts, total)
        used = sum(1 for h in counts if h)
        assert all((length > 0) == (h > 0) for length, h in zip(lengths, counts))
        assert max(lengths) <= 15
        kraft = model.kraft_check(lengths)
        if used >= 2:
            assert kraft == 1 << 15
        else:
            assert lengths[counts.index(max(counts))] == 1
    assert model.code_lengths([0] * 40, 0) == [0] * 40
    assert model.code_lengths([1, 263, 262], 526) == [2, 2, 1]
    geometric = [65535] + [1 << k for k in range(15, -1, -1)] + [1]
    assert max(model.code_lengths(geometric, sum(geometric))) == 15
    assert model.code_lengths([0, 9, 0], 9) == [0, 1, 0]


def test_kraft_check_rejects_broken_lengths():
    good = model.code_lengths([5, 3, 2, 1, 1, 0, 9], 21)
    model.kraft_check(good)
    broken = list(good)
    broken[0] += 1
    assert _raises(ValueError, model.kraft_check, broken)
    assert _raises(ValueError, model.kraft_check, [1, 1, 1])
    assert _raises(ValueError, model.kraft_check, [16, 1, 2, 2])


def test_saturated_bins_and_totals():
    rng = random.Random(9)
    partition = model.Partition(14)
    partition.grouping = True
    heavy = model.word_symbols(make_cases.literal(0x10, 0x20, 0x30, 0x40)[1], 0)
    for _ in range(256 * 256):
        partition.update_symbols(2, heavy, 1)
    assert partition.count(2, 0x10) == 65535
    assert partition.totals[2][0] == 65535

    tiles = []
    for _ in range(12):
        words = [make_cases.literal(rng.choice((0x10, 0x11, rng.randint(0, 255))), 0x20, rng.randint(0, 255))
                 for _ in range(rng.randint(1, 40))]
        words += [make_cases.reference(rng.randint(0, 23), rng.randint(0, 39)) for _ in range(rng.randint(0, 10))]
        tiles.append([s for r, d in words for s in model.word_symbols(d, r)])
    for _ in range(400):
        local = rng.choice((1, 2))
        partition.update_symbols(local, rng.choice(tiles + [heavy]), rng.choice((1, -1)))
        assert partition.count(2, 0x10) == 65535
        for group in range(partition.groups):
            for alphabet in range(5):
                start = model.ALPHABET_OFFSETS[alphabet]
                stored = sum(partition.count(group, start + s) for s in range(model.ALPHABET_SIZES[alphabet]))
                assert partition.totals[group][alphabet] == stored
                assert 0 <= stored < 1 << model.TOTAL_BITS

    partition.update_symbols(4, heavy, -1)
    assert partition.count(4, 0x10) == 0 and partition.totals[4] == [0] * 5


def _replay(link):
    partition = model.Partition(make_cases.CASE_BANKS)
    results = []
    for kind, last, data in link:
        results += partition.take(kind, last, data)
    return results


def test_second_image_differs_without_clear():
    case = make_cases.images_case()
    starts = [n for n, (kind, _, data) in enumerate(case.link)
              if kind == model.LINK_HEADER and data >> 28 == model.COMMAND_GROUP and (data >> 23) & 1]
    assert len(starts) == 2
    assert _replay(case.link) == case.results
    first_image = len(_replay(case.link[:starts[1]]))

    # second image taken with the first image's counts and totals kept
    kept = list(case.link)
    kind, last, data = kept[starts[1]]
    kept[starts[1]] = (kind, last, data & ~(1 << 23))
    stale = _replay(kept)
    assert stale[:first_image] == case.results[:first_image]
    group_words = 1 + model.LENGTH_WORDS
    expected = case.results[first_image:first_image + group_words]
    assert stale[first_image:first_image + group_words] != expected, "group 0 lengths do not depend on the clear"


def test_top_framing_and_drop():
    case = make_cases.TopCase([(model.REGISTER_CONTROL, 1)])
    image = make_cases.make_image([["smooth"]], 1)
    tile = make_cases.image_tile(image, 0, 0)
    case.search(tile)
    partition = model.Partition(14)
    partition.take(model.LINK_CONFIG, 1, 0)
    words = [(model.LINK_HEADER, make_cases.search_header(tile))]
    words += [(model.LINK_BORDER, d) for d in tile.border] + [(model.LINK_PIXEL, d) for d in tile.pixels]
    results = []
    for n, (kind, data) in enumerate(words):
        results += partition.take(kind, int(n == len(words) - 1), data)
    first, predictor_cost, color_word, color_cost = [d for _, _, d in results]
    assert case.out == [(1 << 124) | (first << 96) | (predictor_cost << 64) | (color_word << 32) | color_cost]

    bad = make_cases.noc_packet(model.COMMAND_SEARCH << 28, model.TARGET_ALL, tile.border + tile.pixels)
    case.packet(bad)
    assert case.top.dropped == 1 and len(case.out) == 1
    case.search(tile)
    assert (case.out[-1] >> 120) & 15 == 1


def test_cases_are_current():
    folder = os.path.join(ROOT, "tests", "cases")
    assert os.path.isdir(folder), "tests/cases is missing, run model/make_cases.py"
    with tempfile.TemporaryDirectory() as scratch:
        make_cases.generate(scratch)
        for path, _, files in os.walk(scratch):
            for name in files:
                fresh = os.path.join(path, name)
                kept = os.path.join(folder, os.path.relpath(fresh, scratch))
                assert os.path.exists(kept), "%s is missing" % kept
                assert filecmp.cmp(fresh, kept, shallow=False), "%s differs from the generator" % kept


def main():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
        else:
            passed += 1
            print("pass %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
