#!/usr/bin/env python3
# ==============================================================================
# balance_choose.py      The clock swaps that most lower the worst balance
# ==============================================================================
# Usage: balance_choose.py SS_TABLE FF_TABLE SWAPS TARGET_PS
#
# Reads the tables of flow/spurix_cls/balance_swap.tcl for both corners. The
# balance of a slice copy is its port registers' mean arrival less the top's,
# at SS and at FF. Prints the present worst. If it is over TARGET_PS, writes
# to SWAPS the one to three swaps of different stages whose measured effects,
# added, give the smallest worst over both corners (ties: fewer swaps, then
# the smallest sum of squares), if that is lower than the present worst;
# otherwise SWAPS is left empty. Exit status 0 with a swap
# or with the target met, 3 when no swap lowers the worst, 4 when the tables
# hold no swap (a base measure) and the target is not met, 1 on an
# unreadable table.
import itertools
import sys


def fail(message):
    print(f"FAIL balance choose: {message}")
    sys.exit(1)


def read_table(path):
    base, moves, elements = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "base" and len(words) == 3:
                base[words[1]] = float(words[2])
                continue
            if words[0] == "move" and len(words) == 5:
                moves.setdefault((words[1], words[2]), {})[words[3]] = float(words[4])
                continue
            if words[0] == "elements" and len(words) >= 3:
                elements[words[1]] = words[2:]
                continue
        except ValueError:
            pass
        fail(f"{path} line {number} is not understood: {line}")
    if "top" not in base or len(base) < 2:
        fail(f"{path} gives no mean for the top and the slices")
    return base, moves, elements


def balance(base, deltas=None):
    deltas = deltas or {}
    top = base["top"] + deltas.get("top", 0.0)
    return {level: base[level] + deltas.get(level, 0.0) - top for level in base if level != "top"}


def score(per_corner):
    values = [value for corner in per_corner for value in corner.values()]
    return max(abs(value) for value in values), sum(value * value for value in values)


def main():
    if len(sys.argv) != 5:
        fail("usage: balance_choose.py SS_TABLE FF_TABLE SWAPS TARGET_PS")
    target = float(sys.argv[4])
    tables = [read_table(sys.argv[1]), read_table(sys.argv[2])]
    if tables[0][0].keys() != tables[1][0].keys():
        fail("the two tables name different levels")
    now = [balance(table[0]) for table in tables]
    worst, squares = score(now)
    print("balance choose: present " + ", ".join(
        f"{level} {now[0][level]:+.1f}/{now[1][level]:+.1f}" for level in sorted(now[0]))
          + f" ps at SS/FF, worst {worst:.2f} ps")
    open(sys.argv[3], "w").write("# clock balance swap, written by flow/spurix_cls/balance_choose.py\n")
    if worst <= target:
        print(f"balance choose: worst {worst:.2f} ps, within the target of {target} ps")
        return 0
    if tables[0][1].keys() != tables[1][1].keys():
        fail("the two tables name different moves")
    if not tables[0][1]:
        print("balance choose: the tables hold no move; measure the swaps")
        return 4
    # Up to three swaps of different stages, their measured effects added:
    # a swap on the trunk moves every slice, a delay element the top, and a
    # branch stage its own slice, so those add closely; the next round
    # measures the result.
    keys = sorted(tables[0][1])
    levels = sorted(tables[0][0])
    effect = {key: [[table[1][key].get(level, 0.0) for level in levels] for table in tables]
              for key in keys}
    bases = [[table[0][level] for level in levels] for table in tables]
    top = levels.index("top")

    def predict(chosen):
        values = []
        for corner in range(2):
            means = [bases[corner][i] + sum(effect[key][corner][i] for key in chosen)
                     for i in range(len(levels))]
            values.append({level: means[i] - means[top] for i, level in enumerate(levels) if i != top})
        return values

    best = None
    for count in (1, 2, 3):
        for chosen in itertools.combinations(keys, count):
            if len({key[0] for key in chosen}) < count:
                continue
            trial = predict(chosen)
            trial_worst, trial_squares = score(trial)
            rank = (round(trial_worst, 2), count, trial_squares)
            if best is None or rank < best[0]:
                best = (rank, chosen, trial)
    (best_worst, _, _), chosen, trial = best
    if best_worst >= worst - 0.05:
        print(f"balance choose: no swap lowers the worst of {worst:.2f} ps (best {best_worst:.2f} ps)")
        return 3
    # A delay element stands for all those of its flavour: the first of them
    # is the one swapped.
    with open(sys.argv[3], "a") as out:
        for inst, flavour in chosen:
            out.write(f"{inst} {flavour}\n")
    print("balance choose: " + ", ".join(f"{inst} to {flavour}" for inst, flavour in chosen) + ": " + ", ".join(
        f"{level} {trial[0][level]:+.1f}/{trial[1][level]:+.1f}" for level in sorted(trial[0]))
          + f" ps, worst {best_worst:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
