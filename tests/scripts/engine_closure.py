import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import rockwood_model as model
import gen_cases

ORIGINAL_SOLVE_GROUP = model.solve_group


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def mask_counts(faults):
    result = ORIGINAL_SOLVE_GROUP(0, faults)
    rows, columns = [], []
    for row, column in faults:
        if row not in rows:
            rows.append(row)
        if column not in columns:
            columns.append(column)
    if result.side == model.ROW:
        pairs = [(rows.index(r), columns.index(c)) for r, c in faults]
    else:
        pairs = [(columns.index(c), rows.index(r)) for r, c in faults]
    lines = len(result.lines)
    other_masks = [0] * lines
    for line, other in pairs:
        other_masks[line] |= 1 << other
    counts = []
    for mask in range(1 << lines):
        needed = 0
        for i in range(lines):
            if not mask >> i & 1:
                needed |= other_masks[i]
        used = model.popcount(mask)
        needed = model.popcount(needed)
        if result.side == model.ROW:
            counts.append((used, needed))
        else:
            counts.append((needed, used))
    return result, counts


# mutant is None for the rtl, "inherit3" for survivor 91, "copy_always" for the bad input
def engine_registers(counts, mutant, done_cycles):
    # cycle c holds mask c in stage 0, its compare and update come in cycle c + 3
    last = len(counts) - 1
    best = [15] * 9
    kept = [0] * 9
    finish = last + 1
    done = finish + 11
    for cycle in range(done + done_cycles):
        closure = finish + 3 <= cycle < done
        target = None
        if 0 <= cycle - 3 <= last:
            mask = cycle - 3
            rows_used, cols_used = counts[mask]
            if rows_used < 9 and cols_used <= 8:
                target = (rows_used, cols_used, mask)
        better = [target is not None and target[0] == r and target[1] < best[r] for r in range(9)]
        inherit = [False] * 9
        for r in range(1, 9):
            gate = closure
            if mutant == "inherit3" and r == 3:
                gate = not closure
            inherit[r] = gate and (best[r - 1] <= best[r] or mutant == "copy_always")
        new_best = list(best)
        new_kept = list(kept)
        for r in range(9):
            if better[r]:
                new_best[r] = target[1]
                new_kept[r] = target[2]
            elif inherit[r]:
                new_best[r] = best[r - 1]
                new_kept[r] = kept[r - 1]
        best, kept = new_best, new_kept
    return best, kept


def make_solve_group(mutant, mutant_groups, done_cycles):
    def solve_group(group, faults):
        result, counts = mask_counts(faults)
        best, kept = engine_registers(counts, None, done_cycles)
        if best != result.vector or kept != result.subsets:
            fail(f"engine registers {best} differ from the model's vector {result.vector} for faults {faults}")
        if mutant_groups is None or group in mutant_groups:
            best, kept = engine_registers(counts, mutant, done_cycles)
            result.vector = best
            result.subsets = kept
        return result
    return solve_group


def regions(count):
    for name in gen_cases.CASES:
        for item in gen_cases.CASES[name]():
            yield name, item
    rng = random.Random(91)
    for _ in range(count):
        yield "random", gen_cases.random_region(rng)

    # small dense clusters, several groups each, where closures and ties are common
    for _ in range(count):
        cells = set()
        for cluster in range(rng.randint(1, 6)):
            height = rng.randint(1, 5)
            width = rng.randint(1, 5)
            for _ in range(rng.randint(1, 9)):
                cells.add((100 * cluster + rng.randrange(height), 100 * cluster + rng.randrange(width)))
        cells = sorted(cells)
        rng.shuffle(cells)
        yield "clusters", {"cells": cells, "rs": rng.randint(1, 8), "cs": rng.randint(1, 8)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--regions", type=int, default=1500)
    parser.add_argument("--break", dest="broken", action="store_true")
    arguments = parser.parse_args()
    mutant = "copy_always" if arguments.broken else "inherit3"

    checked = 0
    vectors_differ = 0
    for number, (name, item) in enumerate(regions(arguments.regions)):
        records = [(row, column, 0, i == len(item["cells"]) - 1) for i, (row, column) in enumerate(item["cells"])]
        model.solve_group = ORIGINAL_SOLVE_GROUP
        reference = model.solve_region(records, item["rs"], item["cs"])
        for engine in reference.trace.engines if reference.trace else []:
            _, counts = mask_counts(engine.faults)
            if engine_registers(counts, mutant, 2)[0] != engine.vector:
                vectors_differ += 1

        # the mutant in every engine and in each one alone, with the result taken 1, 2 or 6 cycles after done
        for done_cycles in (1, 2, 6):
            for mutant_groups in [None] + [{g} for g in range(len(reference.groups))]:
                model.solve_group = make_solve_group(mutant, mutant_groups, done_cycles)
                result = model.solve_region(records, item["rs"], item["cs"])
                if result.words != reference.words:
                    fail(f"region {number} ({name}): result words change with mutant {mutant} in groups {mutant_groups}")
                checked += 1
    print(f"{checked} solves matched, {vectors_differ} group vectors differ under mutant {mutant}")


if __name__ == "__main__":
    main()
