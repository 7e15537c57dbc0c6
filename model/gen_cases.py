#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rockwood_model as model

CASE_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
ENGINES = 6
STIMULUS_LINES = 8192
EXPECT_LINES = 2048


def region(cells, rs, cs):
    return {"cells": list(cells), "rs": rs, "cs": cs}


def star(line, others, side):
    if side == model.ROW:
        return [(line, other) for other in others]
    return [(other, line) for other in others]


# The workload keeps one bank solving for as long as the limits allow while the
# other collects a full region. Each region has 1,024 fails at 8/8 spares.
# A word line of 912 fails turns must-repair at its ninth record, so eight of its
# fails are appended but do not survive, and Rm = 1 leaves Ra = 7 and Ca = 8.
# The largest group is a tree of 24 faults on 12 rows and 13 columns, so k = 12 and
# its search takes 4,096 subsets. Its hubs are two rows and two columns of at most
# seven fails each. Four lines is the smallest cover such a group can have with no
# line above eight fails, so it takes four of the 15 spares.
# Eleven stars of eight fails on one line each (five rows and six columns) take one
# spare each and bring the groups to 12, which loads every engine twice at six.
# That gives 120 appended faults and 112 survivors against the bound of 120, at
# most 15 parents against Ra + Ca = 15, and a repair with all 16 spares. No line
# but the word line has more than eight fails. Of 16 seeded orders of the records,
# the one with the longest solve by the model's count is kept.
def workload_region(number, rng):
    row_base = 0x0400 + 0x1000 * number + 0x40 * rng.randrange(16)
    column_base = 0x040 * rng.randrange(32)

    rows = [row_base + i for i in range(12)]
    columns = [column_base + i for i in range(13)]
    rng.shuffle(rows)
    rng.shuffle(columns)
    hub_rows, leaf_rows = rows[:2], rows[2:]
    hub_columns, leaf_columns = columns[:2], columns[2:]
    cells = [(hub_rows[0], hub_columns[0]), (hub_rows[0], hub_columns[1]), (hub_rows[1], hub_columns[0])]
    cells += star(hub_rows[0], leaf_columns[:5], model.ROW)
    cells += star(hub_rows[1], leaf_columns[5:], model.ROW)
    cells += star(hub_columns[0], leaf_rows[:5], model.COLUMN)
    cells += star(hub_columns[1], leaf_rows[5:], model.COLUMN)

    for s in range(5):
        cells += star(row_base + 12 + s, [column_base + 13 + 8 * s + i for i in range(8)], model.ROW)
    for s in range(6):
        cells += star(column_base + 53 + s, [row_base + 17 + 8 * s + i for i in range(8)], model.COLUMN)

    word_line = row_base + 65
    cells += [(word_line, column_base + 64 + i) for i in range(1024 - len(cells))]

    longest = None
    for _ in range(16):
        rng.shuffle(cells)
        records = [(row, column, 0, i == len(cells) - 1) for i, (row, column) in enumerate(cells)]
        cycles = model.solve_region(records, 8, 8).cycles
        if longest is None or cycles > longest[0]:
            longest = (cycles, list(cells))
    return region(longest[1], 8, 8)


def workload():
    rng = random.Random(1001)
    return [workload_region(n, rng) for n in range(6)]


def r1_a():
    cells = [(0, 10), (0, 11), (0, 12), (1, 20), (1, 21), (1, 22), (5, 5)]
    return [region(cells, 2, 2)]


# two must-repair columns and 112 survivors in 14 stars: eight rows and six
# columns of eight fails each, exactly the bound Ra*Cs + Ca*Rs at Ra = 8, Ca = 6
def r1_b():
    rng = random.Random(1002)
    cells = []
    for s in range(8):
        cells += star(0x100 + s, [0x200 + 8 * s + i for i in range(8)], model.ROW)
    for s in range(6):
        cells += star(0x280 + s, [0x300 + 8 * s + i for i in range(8)], model.COLUMN)
    for s, column in enumerate((0x7F0, 0x7F1)):
        cells += star(column, [0x1000 + 0x100 * s + i for i in range(20)], model.COLUMN)
    rng.shuffle(cells)
    return [region(cells, 8, 8)]


def r2():
    cells = [(row, 100) for row in range(300)]
    cells += [(150, column) for column in range(1000, 1300)]
    return [region(cells, 8, 8)]


def r3_overflow():
    cells = [(0x2000 + i, 0x100 + (i + j) % 129) for i in range(129) for j in range(8)]
    return [region(cells, 8, 8)]


# rows (a << 6) | a share row set 0
def r3_fullset():
    cells = [((a << 6) | a, 0x010 + a) for a in range(9)]
    return [region(cells, 8, 8)]


# with Rs = 0 every column turns must-repair at its first fail, so no fault is
# appended and only the line counter can stop the region
def r3_lines257():
    cells = [(0x3000 + i, i) for i in range(300)]
    return [region(cells, 0, 8)]


# With Rs = 0 every column turns must-repair at its first fail, so no fault is appended and
# only the line counters can stop the region. Here 32 hub rows take eight fails each on 256
# columns, and eight of the hubs share a map set. At the 257th column a ninth row in that
# set makes the region host, because the row side is checked first. A 257th column on a row
# of another set makes it irreparable, and the ninth row that follows changes nothing. The
# column side with Cs = 0 mirrors the first: a 257th row whose column is a ninth in a full
# column set makes the region irreparable.
def lines_region(side, full_set, ninth_first):
    line_set = model.row_set if side == model.ROW else model.column_set
    base = 0x5000 if side == model.ROW else 0x400
    in_set = [a for a in range(base, base + 0x1000) if line_set(a) == full_set]
    elsewhere = [a for a in range(base, base + 0x1000) if line_set(a) != full_set]

    def cell(line, other):
        return (line, other) if side == model.ROW else (other, line)

    others = iter(range(0x100, 0x1000) if side == model.ROW else range(0x6000, 0x10000))
    hubs = in_set[:8] + elsewhere[:24]
    cells = [cell(line, next(others)) for line in hubs for _ in range(8)]
    if ninth_first:
        cells.append(cell(in_set[8], next(others)))
    else:
        cells.append(cell(elsewhere[24], next(others)))
        cells.append(cell(in_set[8], next(others)))
    return region(cells, 0, 8) if side == model.ROW else region(cells, 8, 0)


# The column side of the collect limits and the order of the sides: a ninth column in one
# set, and the 257th line of one side met together with a full set of the other. Each
# region comes twice, once for each bank.
def sides():
    columns = [(0x0200 + a, (a << 6) | (a ^ 5)) for a in range(9)]
    regions = [region(columns, 8, 8), region(columns[::-1], 8, 8)]
    for side, full_set, ninth_first in ((model.ROW, 0x15, True), (model.ROW, 0x2A, False), (model.COLUMN, 0x0C, True)):
        regions += [lines_region(side, full_set, ninth_first), lines_region(side, full_set ^ 0x3F, ninth_first)]
    return regions


def r4_groups9():
    cells = [(0x10, 0x10), (0x20, 0x21), (0x31, 0x30), (0x42, 0x40), (0x55, 0x57), (0x66, 0x61)]
    cells += [(0x70, 0x70), (0x70, 0x71), (0x70, 0x72), (0x70, 0x73)]
    cells += [(0x80, 0x80), (0x81, 0x80), (0x82, 0x80)]
    cells += [(0x90, 0x90), (0x90, 0x91), (0x91, 0x90)]
    return [region(cells, 8, 8)]


def r4_groups16():
    cells = [(0x100 + 0x11 * i, 0x40 + 0x9 * i) for i in range(10)]
    for s in range(3):
        cells += star(0x200 + s, [0x100 + 4 * s + i for i in range(2 + s)], model.ROW)
    for s in range(3):
        cells += star(0x180 + s, [0x300 + 4 * s + i for i in range(2 + s)], model.COLUMN)
    random.Random(1004).shuffle(cells)
    return [region(cells, 8, 8)]


def r6_cross():
    return [region([(1, 1), (1, 2), (1, 3), (2, 1), (3, 1)], 8, 8)]


def r6_tworow():
    return [region([(0x40, 0x12), (0x40, 0x345)], 8, 8),
            region([(0x51, 0x20), (0x1234, 0x20)], 8, 8)]


# union order that leaves a root of rank 3: two rank-2 trees joined by the last fault
def rank_three(row, column):
    r = [row + i for i in range(4)]
    c = [column + i for i in range(4)]
    return [(r[0], c[0]), (r[1], c[1]), (r[0], c[1]), (r[2], c[2]), (r[3], c[3]), (r[2], c[3]), (r[0], c[2])]


def rank_two(row, column):
    return [(row, column), (row + 1, column + 1), (row, column + 1)]


def stars(count, row, column, sizes):
    cells = []
    for s in range(count):
        size = sizes[s % len(sizes)]
        if s % 2 == 0:
            cells += star(row + s, [column + 16 * s + i for i in range(size)], model.ROW)
        else:
            cells += star(column + 16 * s, [row + 0x100 + 16 * s + i for i in range(size)], model.COLUMN)
    return cells


# the ranked groups come late in list order, so their roots are numbered after
# groups 1 to 3 already exist
def r11():
    mixed = stars(14, 0x400, 0x100, [1, 3, 8, 2, 5]) + rank_two(0x900, 0x900) + rank_three(0x980, 0x980)
    plain = stars(16, 0x1400, 0x400, [8, 1, 4, 6, 2, 7])
    ranked = stars(10, 0x2400, 0x600, [2, 5, 8]) + rank_three(0x2900, 0xA00) + rank_two(0x2980, 0xA80)
    return [region(mixed, 8, 8), region(plain, 8, 8), region(ranked, 8, 8)]


def basic():
    first = [(0x0123, 0x010 + i) for i in range(12)]
    first += [(0x0200, 0x020), (0x0200, 0x021), (0x0201, 0x020), (0x0300, 0x033), (0x0310, 0x044)]
    second = [(0x1000 + i, 0x0AB) for i in range(6)]
    second += [(0x1100, 0x0C0), (0x1100, 0x0C1), (0x1200, 0x0D0)]
    third = [(0x2222, 0x100 + i) for i in range(20)] + [(0x2300 + i, 0x155) for i in range(20)]
    third += [(0x2400, 0x180), (0x2401, 0x181), (0x2400, 0x181), (0x2402, 0x190)]
    fourth = [(0xFFFF, 0xFFF), (0xFFFF, 0x000), (0x0000, 0xFFF), (0x8001, 0x800), (0x8001, 0x801), (0x8001, 0x802)]
    return [region(first, 8, 8), region(second, 4, 4), region(third, 8, 8), region(fourth, 2, 3)]


def single():
    cells = [(0x0040, 0x004), (0x1234, 0x567), (0xFFFF, 0x000), (0x8000, 0xFFF)]
    return [region([cell], 8, 8) for cell in cells]


# Stars of survivors at the bound Ra*Cs + Ca*Rs and one fault above it. A must-repair row and
# a must-repair column that cross append Rs + Cs - 1 faults between them, one fewer than two
# separate lines, so a region one survivor above the bound stays within 2*Rs*Cs appends and
# the union pass, not the append count, makes it irreparable. Ra rows of Cs faults and Ca
# columns of Rs faults reach the bound exactly and are repaired with every spare.
def bound_region(rs, cs, above, must_repair, rng):
    rows = iter(range(0x5000 + 0x100 * rs + 0x10 * cs, 0x10000))
    columns = iter(range(0x200 + 0x40 * rs, 0x1000))
    head = []
    if must_repair:
        line_row, line_column = next(rows), next(columns)
        head = [(line_row, line_column)]
        head += [(line_row, next(columns)) for _ in range(cs - 1)]
        head += [(next(rows), line_column) for _ in range(rs - 1)]
        head += [(line_row, next(columns)), (next(rows), line_column)]
    ra = rs - must_repair
    ca = cs - must_repair
    row_stars = [(next(rows), [next(columns) for _ in range(cs)]) for _ in range(ra)]
    column_stars = [(next(columns), [next(rows) for _ in range(rs)]) for _ in range(ca)]
    cells = [cell for row, leaves in row_stars for cell in star(row, leaves, model.ROW)]
    cells += [cell for column, leaves in column_stars for cell in star(column, leaves, model.COLUMN)]
    if above:
        if must_repair:
            cells.append((column_stars[0][1][0], row_stars[0][1][0]))
        else:
            cells.append((next(rows), next(columns)))
    rng.shuffle(cells)
    return region(head + cells, rs, cs)


def bounds():
    rng = random.Random(1050)
    regions = []
    for rs, cs in [(4, 3), (8, 8)]:
        regions.append(bound_region(rs, cs, False, False, rng))
    regions.append(bound_region(4, 3, True, False, rng))
    for rs, cs in [(2, 2), (2, 3), (3, 3), (4, 3), (5, 4), (6, 5), (6, 6), (8, 5), (7, 6), (8, 7), (8, 8)]:
        regions.append(bound_region(rs, cs, False, True, rng))
        regions.append(bound_region(rs, cs, True, True, rng))
    return regions


# Hub lines in a chain. Neighbours on different sides share a fault, and neighbours on one
# side share a link line of two fails. Each hub gets leaves until two of its fails lie on no
# other hub, then leaves in turn up to size fails, so the hubs are the one smallest cover.
def hub_chain(hubs, rows, columns, size=0):
    lines = [next(rows) if side == model.ROW else next(columns) for side in hubs]
    cells = []
    fails = [0] * len(hubs)
    own = [0] * len(hubs)

    def add(i, other):
        cells.append((lines[i], other) if hubs[i] == model.ROW else (other, lines[i]))
        fails[i] += 1
        own[i] += 1

    def leaf(i):
        add(i, next(columns) if hubs[i] == model.ROW else next(rows))

    for i in range(len(hubs) - 1):
        if hubs[i] != hubs[i + 1]:
            row, column = (lines[i], lines[i + 1]) if hubs[i] == model.ROW else (lines[i + 1], lines[i])
            cells.append((row, column))
            fails[i] += 1
            fails[i + 1] += 1
        else:
            link = next(columns) if hubs[i] == model.ROW else next(rows)
            add(i, link)
            add(i + 1, link)
    for i in range(len(hubs)):
        while own[i] < 2:
            leaf(i)
    i = 0
    while len(cells) < size and min(fails) < 8:
        if fails[i % len(hubs)] < 8:
            leaf(i % len(hubs))
        i += 1
    return cells, lines


def lines_from(number):
    return iter(range(0x0800 + 0x0400 * (number % 56), 0x10000)), iter(range(0x020 + 0x011 * (number % 64), 0x1000))


# groups in rank order, each shuffled in place, with their hubs checked as the repair
def hub_region(groups, number, rng, rs=8, cs=8):
    cells = []
    hub_rows = set()
    hub_columns = set()
    for group, hubs, lines in groups:
        group = list(group)
        rng.shuffle(group)
        cells += group
        hub_rows |= {line for side, line in zip(hubs, lines) if side == model.ROW}
        hub_columns |= {line for side, line in zip(hubs, lines) if side == model.COLUMN}
    records = [(row, column, 0, i == len(cells) - 1) for i, (row, column) in enumerate(cells)]
    result = model.solve_region(records, rs, cs, engine_count=ENGINES)
    assert result.status == model.REPAIRED, number
    assert set(result.rows) == hub_rows and set(result.columns) == hub_columns, number
    return region(cells, rs, cs)


# the fewest lines for a filler of at least size fails, from the side with more spares left
def filler(size, rows_left, columns_left):
    sides = (model.ROW, model.COLUMN) if rows_left >= columns_left else (model.COLUMN, model.ROW)
    for capacity, shape in ((8, 1), (15, 0), (16, 2), (24, 3)):
        if capacity < size:
            continue
        if shape == 0:
            if rows_left >= 1 and columns_left >= 1:
                return [model.ROW, model.COLUMN]
            continue
        for side in sides:
            if (rows_left if side == model.ROW else columns_left) >= shape:
                return [side] * shape
    return None


# The group of rank position needs row_count rows and a few columns, and the others are
# stars, crosses and pairs of hub lines, no smaller before it and no larger after it, within
# eight spares a side, so that the repair uses that engine's vector at row_count.
def engine_region(position, row_count, number, rng):
    for variant in range(3):
        rows, columns = lines_from(number + 7 * variant)
        column_count = (position + variant) % 3
        heavy_hubs = [model.ROW] * row_count + [model.COLUMN] * column_count
        if row_count == 0:
            heavy_hubs = [model.COLUMN] * (2 + column_count)
        heavy, heavy_lines = hub_chain(heavy_hubs, rows, columns)
        rows_left = 8 - heavy_hubs.count(model.ROW)
        columns_left = 8 - heavy_hubs.count(model.COLUMN)
        groups = []
        for place in range(ENGINES):
            if place == position:
                groups.append((heavy, heavy_hubs, heavy_lines))
                continue
            size = len(heavy) if place < position else 2
            hubs = filler(size, rows_left, columns_left)
            if hubs is None:
                break
            rows_left -= hubs.count(model.ROW)
            columns_left -= hubs.count(model.COLUMN)
            cells, lines = hub_chain(hubs, rows, columns, size if place < position else min(len(heavy), 8))
            if (place < position and len(cells) < len(heavy)) or (place > position and len(cells) > len(heavy)):
                break
            groups.append((cells, hubs, lines))
        if len(groups) == ENGINES:
            return hub_region(groups, number, rng)
    return None


# hub lines of one side, each crossing the same lines of the other side
def block(side, hubs, others, rows, columns):
    lines = [next(rows) if side == model.ROW else next(columns) for _ in range(hubs)]
    crossed = [next(columns) if side == model.ROW else next(rows) for _ in range(others)]
    cells = [(line, other) if side == model.ROW else (other, line) for line in lines for other in crossed]
    return cells, [side] * hubs, lines


# Full groups on the later engines: trees of 24 faults on 12 and 13 lines in both
# orientations, three lines of eight fails and their 22 crossed lines, and blocks whose every
# line has two or more fails, so that every slot of an engine's line tables is found again.
# Some regions list their groups smallest first, so that the ranking reverses them, and a
# region of fewer and smaller groups follows, which must not be ranked with the groups
# before it.
def full_groups(number, rng):
    row, column = model.ROW, model.COLUMN
    wide = ("chain", [row, column, row, column], 24)
    tall = ("chain", [column, row, column, row], 24)
    plans = [
        [wide, tall, wide, tall],
        [tall, wide, tall, wide],
        [("chain", [column] * 3, 24), ("chain", [row] * 3, 24), ("chain", [column] * 3, 24),
         ("chain", [row] * 3, 24), tall],
        [("chain", [row] * 3, 24), ("chain", [column] * 3, 24), ("chain", [row] * 3, 24),
         ("chain", [column] * 3, 24), wide],
        [("block", row, 2, 12), ("block", column, 2, 12)] * 3,
        [("block", column, 2, 12), ("block", row, 2, 12)] * 3,
        [("block", row, 3, 8), ("block", column, 3, 8), ("block", column, 3, 8), ("block", row, 3, 8),
         ("chain", [row], 8), ("chain", [column], 8)],
        [("chain", [row], 3), ("chain", [column], 4), wide, tall],
        [("chain", [column], 5)],
        [("chain", [row], 2), ("chain", [column], 3), ("chain", [row] * 2, 16), ("chain", [column] * 2, 16),
         ("chain", [column] * 3, 24), ("chain", [row] * 3, 24)],
        [("chain", [column], 8), ("chain", [row], 7), ("chain", [column], 6), ("chain", [row], 5)],
        [("chain", [column], 3), ("chain", [row], 4), ("chain", [column] * 2, 10), ("chain", [row] * 2, 12),
         ("chain", [column] * 2, 14), ("chain", [row] * 2, 16)],
        [("chain", [row], 8), ("chain", [column], 7), ("chain", [row], 6), ("chain", [column], 5),
         ("chain", [row], 4)],
    ]
    regions = []
    for plan in plans:
        rows, columns = lines_from(number)
        groups = []
        for kind, shape, size, *more in plan:
            if kind == "block":
                groups.append(block(shape, size, more[0], rows, columns))
            else:
                cells, lines = hub_chain(shape, rows, columns, size)
                groups.append((cells, shape, lines))
        regions.append(hub_region(groups, number, rng))
        number += 1
    return regions


# A zigzag of k hub lines on one side and k + 1 on the other, so that every hub is a line of
# the repair and of the search, on each engine with the largest k that the spares allow.
def zigzag_regions(number, rng):
    regions = []
    for position in range(ENGINES):
        length = 8 if position <= 3 else (7 if position == 4 else 4)
        for side in (model.COLUMN, model.ROW):
            other = model.ROW if side == model.COLUMN else model.COLUMN
            rows, columns = lines_from(number)
            groups = []
            for place in range(position):
                hubs = [other] * (2 if length > 4 else 1)
                cells, lines = hub_chain(hubs, rows, columns, 2 * length)
                groups.append((cells, hubs, lines))
            cells, lines = hub_chain([side] * length, rows, columns)
            groups.append((cells, [side] * length, lines))
            spare = (8 - length, 8 - sum(len(hubs) for _, hubs, _ in groups[:position]))
            for place in range(position + 1, ENGINES):
                hubs = [side] if spare[0] > 0 else [other]
                spare = (spare[0] - 1, spare[1]) if spare[0] > 0 else (spare[0], spare[1] - 1)
                cells, lines = hub_chain(hubs, rows, columns, 3)
                groups.append((cells, hubs, lines))
            regions.append(hub_region(groups, number, rng))
            number += 1
    return regions


# The group of the last rank is loaded last and searches longest, so the solve time shows
# which side its engine enumerates: taller than wide, wider than tall, square and a column
# of three.
def last_engine(position, number, rng):
    regions = []
    for hubs, size in (([model.COLUMN] * 3, 0), ([model.ROW] * 3, 0), ([model.ROW, model.COLUMN], 0),
                       ([model.COLUMN], 3)):
        rows, columns = lines_from(number)
        groups = []
        for place in range(position):
            side = model.ROW if place % 2 == 0 else model.COLUMN
            cells, lines = hub_chain([side], rows, columns, 8)
            groups.append((cells, [side], lines))
        cells, lines = hub_chain(hubs, rows, columns, size)
        groups.append((cells, hubs, lines))
        regions.append(hub_region(groups, number, rng))
        number += 1
    return regions


def engines():
    rng = random.Random(1070)
    regions = []
    for position in range(ENGINES):
        for row_count in range(9):
            item = engine_region(position, row_count, len(regions), rng)
            if item is not None:
                regions.append(item)
    regions += full_groups(len(regions), rng)
    regions += zigzag_regions(len(regions), rng)
    for position in range(1, ENGINES):
        regions += last_engine(position, len(regions), rng)
    return regions


# A rank-k tree made by unions alone: a second rank k-1 tree is linked under the first through
# a column right under its root. Its deepest column ends k steps from the new root, under a
# row k - 1 steps from it.
def ranked_tree(rank, rows, columns):
    if rank == 1:
        row, column = next(rows), next(columns)
        return [(row, column)], row, column, row, column
    cells, root, shallow, _, _ = ranked_tree(rank - 1, rows, columns)
    other, _, other_shallow, deep_row, deep_column = ranked_tree(rank - 1, rows, columns)
    return cells + other + [(root, other_shallow)], root, shallow, deep_row, deep_column


# Finds from a deep column and from a deep row, each walking the whole path and rewriting
# every node on it, in both banks. A second find from the same node then takes one step. A
# rank-5 tree has 31 faults, so that region is host.
def unions():
    regions = []
    for rank in (4, 4, 3, 3, 5, 5):
        rows = iter(range(0x0A00 + 0x40 * rank, 0x10000))
        columns = iter(range(0x300 + 0x20 * rank, 0x1000))
        cells, _, _, deep_row, deep_column = ranked_tree(rank, rows, columns)
        cells += [(next(rows), deep_column), (next(rows), deep_column), (deep_row, next(columns))]
        more, _, _, deep_row, deep_column = ranked_tree(min(rank, 4), rows, columns)
        more += [(deep_row, next(columns)), (deep_row, next(columns)), (next(rows), deep_column)]
        regions.append(region(cells + more, 8, 8))
    return regions


def random_region(rng):
    rs = rng.randint(0, 8)
    cs = rng.randint(0, 8)
    count = rng.randint(1, 200)
    span = rng.choice([16, 64, 256, 4096])
    row_base = rng.randrange(0x10000 - span)
    column_span = min(span, 0x400)
    column_base = rng.randrange(0x1000 - column_span)
    same_set = rng.random() < 0.1
    cells = set()
    order = []

    def row_at(i):
        if same_set:
            a = (row_base >> 6) + i % 64
            return ((a & 0x3FF) << 6) | (a & 0x3F) ^ ((a >> 6) & 0xF)
        return row_base + i % span

    def add(row, column):
        if (row, column) not in cells and len(order) < count:
            cells.add((row, column))
            order.append((row, column))

    # small structures first, about as many as the spares left after the long lines
    long_rows = rng.randint(0, rs) + (rng.random() < 0.15)
    long_columns = rng.randint(0, cs) + (rng.random() < 0.15)
    for _ in range(rng.randint(0, max(1, rs + cs - long_rows - long_columns + 3))):
        row = row_at(rng.randrange(span))
        column = column_base + rng.randrange(column_span)
        kind = rng.random()
        if kind < 0.4:
            add(row, column)
        elif kind < 0.8:
            for _ in range(rng.randint(2, 5)):
                add(row_at(rng.randrange(span)) if rng.random() < 0.5 else row, column + rng.randrange(3))
        else:
            for i in range(rng.randint(3, 6)):
                for j in range(rng.randint(3, 6)):
                    add(row + i, column + j)

    lines = [(model.ROW, row_at(rng.randrange(span))) for _ in range(long_rows)]
    lines += [(model.COLUMN, column_base + rng.randrange(column_span)) for _ in range(long_columns)]
    for _ in range(4 * count if lines else 0):
        side, line = rng.choice(lines)
        if side == model.ROW:
            add(line, rng.randrange(0x1000))
        else:
            add(rng.randrange(0x10000), line)
    # without long lines most regions end with their structures, the rest fill up with singles
    if not lines and order and rng.random() < 0.7:
        count = len(order)
    while len(order) < count:
        add(row_at(rng.randrange(span)), column_base + rng.randrange(column_span))
    rng.shuffle(order)
    return region(order, rs, cs)


def random_case():
    rng = random.Random(1040)
    return [random_region(rng) for _ in range(40)]


CASES = {
    "workload": workload,
    "r1_a": r1_a,
    "r1_b": r1_b,
    "r2": r2,
    "r3_overflow": r3_overflow,
    "r3_fullset": r3_fullset,
    "r3_lines257": r3_lines257,
    "r4_groups9": r4_groups9,
    "r4_groups16": r4_groups16,
    "r6_cross": r6_cross,
    "r6_tworow": r6_tworow,
    "r11": r11,
    "bounds": bounds,
    "sides": sides,
    "engines": engines,
    "unions": unions,
    "basic": basic,
    "single": single,
    "random": random_case,
}


def records_of(regions):
    for number, item in enumerate(regions):
        tag = number % 32
        cells = item["cells"]
        yield [(row, column, tag, i == len(cells) - 1) for i, (row, column) in enumerate(cells)], item["rs"], item["cs"]


def solve_case(name):
    results = []
    for number, (records, rs, cs) in enumerate(records_of(CASES[name]())):
        results.append((records, rs, cs, model.solve_region(records, rs, cs, first=number == 0,
                                                             engine_count=ENGINES)))
    return results


def write_case(name, folder=CASE_FOLDER):
    results = solve_case(name)
    stimulus = ["// generated by model/gen_cases.py"]
    expect = ["// generated by model/gen_cases.py"]
    spares = None
    for records, rs, cs, result in results:
        if (rs, cs) != spares:
            stimulus.append(f"{2 << 36 | cs << 4 | rs:010x}")
            spares = (rs, cs)
        for row, column, tag, last in records:
            stimulus.append(f"{1 << 36 | model.record_word(row, column, tag, last):010x}")
        for word in result.words:
            expect.append(f"1{word:016x}")
        if result.cycles is not None:
            expect.append(f"2{result.cycles:016x}")
    stimulus.append(f"{0:010x}")
    expect.append(f"{0:017x}")
    assert len(stimulus) - 1 <= STIMULUS_LINES, name
    assert len(expect) - 1 <= EXPECT_LINES, name

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, name + ".stim"), "w") as output:
        output.write("\n".join(stimulus) + "\n")
    with open(os.path.join(folder, name + ".expect"), "w") as output:
        output.write("\n".join(expect) + "\n")
    return results


def main():
    global ENGINES
    parser = argparse.ArgumentParser()
    parser.add_argument("--engines", type=int, default=ENGINES, help="NUM_ENGINES for the cycle counts")
    parser.add_argument("--folder", default=CASE_FOLDER)
    arguments = parser.parse_args()
    ENGINES = arguments.engines
    for name in CASES:
        results = write_case(name, arguments.folder)
        outcomes = [model.STATUS_NAMES[r.status] for *_, r in results]
        cycles = [r.cycles for *_, r in results]
        summary = ", ".join(sorted({f"{outcomes.count(o)} {o}" for o in outcomes}))
        print(f"{name}: {len(results)} regions, {summary}, cycles {cycles}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
