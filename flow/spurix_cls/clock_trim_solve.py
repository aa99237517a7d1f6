#!/usr/bin/env python3
# ==============================================================================
# clock_trim_solve.py        Threshold-voltage swaps that balance the top's clock
# ==============================================================================
# Usage: clock_trim_solve.py SS_TABLE FF_TABLE SWAPS [LIMIT_PS]
#
# Reads the tables of flow/spurix_cls/clock_trim_routed.tcl for both corners:
# each level's mean arrival at its port registers, and what each swap of a
# branch stage (one slice) or of a delay element (the top's registers) does
# to it. Swaps add. Every flavour of every branch stage is tried; the delay
# elements are equal, so only how many of them take each flavour matters.
# The choice with the smallest worst difference between a slice and the top,
# over both corners, is written to SWAPS as 'instance flavour' lines; among
# choices within 0.5 ps of it, the one with the fewest swaps. Fails when a
# table is short or unreadable. A best choice that leaves a difference over
# LIMIT_PS is written all the same and named on a line of its own: the
# clock balance check judges the result.

import itertools
import sys


def fail(message):
    print(f"FAIL clock trim solve: {message}")
    sys.exit(1)


def read_table(path):
    means = {}
    moves = {}  # (kind, level, position, inst) -> {flavour: delta}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "mean" and len(words) == 3:
                means[words[1]] = float(words[2])
                continue
            if words[0] == "move" and len(words) == 7:
                kind, level, position, inst, flavour, delta = words[1:]
                key = (kind, level, int(position), inst)
                moves.setdefault(key, {})[flavour] = float(delta)
                continue
        except ValueError:
            pass
        fail(f"{path} line {number} is not understood: {line}")
    if "top" not in means or len(means) < 2:
        fail(f"{path} gives no mean for the top and the slices")
    return means, moves


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: clock_trim_solve.py SS_TABLE FF_TABLE SWAPS [LIMIT_PS]")
    limit = float(sys.argv[4]) if len(sys.argv) == 5 else 30.0
    corners = ("ss", "ff")
    tables = [read_table(sys.argv[1]), read_table(sys.argv[2])]
    means = [table[0] for table in tables]
    if means[0].keys() != means[1].keys():
        fail("the two tables name different levels")
    if tables[0][1].keys() != tables[1][1].keys():
        fail("the two tables name different moves")
    moves = {key: {flavour: (tables[0][1][key][flavour], tables[1][1][key][flavour])
                   for flavour in tables[0][1][key]}
             for key in tables[0][1]}
    for key, options in moves.items():
        if set(options) != {"L", "R", "SL"}:
            fail(f"move {key} lacks a flavour: {sorted(options)}")
        # The present flavour is the one that changes nothing.
        if not any(abs(ss) < 1e-9 and abs(ff) < 1e-9 for ss, ff in options.values()):
            fail(f"move {key} has no flavour that leaves it unchanged")

    slices = sorted(level for level in means[0] if level != "top")
    base = {level: tuple(means[c][level] - means[c]["top"] for c in range(2)) for level in slices}

    def present(options):
        return next(f for f, (ss, ff) in options.items() if abs(ss) < 1e-9 and abs(ff) < 1e-9)

    # Each branch: every combination of its stages' flavours.
    branch_options = {}
    for level in slices:
        stages = sorted((key for key in moves if key[0] == "branch" and key[1] == level),
                        key=lambda key: key[2])
        if not stages:
            fail(f"no branch stage of {level} in the tables")
        combos = []
        for choice in itertools.product(*[sorted(moves[key]) for key in stages]):
            ss = sum(moves[key][flavour][0] for key, flavour in zip(stages, choice))
            ff = sum(moves[key][flavour][1] for key, flavour in zip(stages, choice))
            swaps = [(key[3], flavour) for key, flavour in zip(stages, choice)
                     if flavour != present(moves[key])]
            combos.append((ss, ff, swaps))
        branch_options[level] = combos

    # The delay elements, grouped by their present flavour.
    elements = sorted(key for key in moves if key[0] == "element")
    if not elements:
        fail("no delay element in the tables")
    groups = {}
    for key in elements:
        groups.setdefault(present(moves[key]), []).append(key)
    group_choices = []
    for flavour, keys in sorted(groups.items()):
        others = [f for f in ("L", "R", "SL") if f != flavour]
        choices = []
        for first in range(len(keys) + 1):
            for second in range(len(keys) + 1 - first):
                ss = sum(moves[key][others[0]][0] for key in keys[:first]) + \
                     sum(moves[key][others[1]][0] for key in keys[first:first + second])
                ff = sum(moves[key][others[0]][1] for key in keys[:first]) + \
                     sum(moves[key][others[1]][1] for key in keys[first:first + second])
                swaps = [(key[3], others[0]) for key in keys[:first]] + \
                        [(key[3], others[1]) for key in keys[first:first + second]]
                choices.append((ss, ff, swaps))
        group_choices.append(choices)

    best = None
    for combination in itertools.product(*group_choices):
        top_ss = sum(choice[0] for choice in combination)
        top_ff = sum(choice[1] for choice in combination)
        swaps = [swap for choice in combination for swap in choice[2]]
        worst = 0.0
        chosen = {}
        for level in slices:
            b_ss, b_ff = base[level]
            pick = None
            for ss, ff, branch_swaps in branch_options[level]:
                error = max(abs(b_ss + ss - top_ss), abs(b_ff + ff - top_ff))
                rank = (round(error * 2), len(branch_swaps))
                if pick is None or rank < pick[0]:
                    pick = (rank, error, ss, ff, branch_swaps)
            chosen[level] = pick
            worst = max(worst, pick[1])
        count = len(swaps) + sum(len(pick[4]) for pick in chosen.values())
        rank = (round(worst * 2), count)
        if best is None or rank < best[0]:
            best = (rank, worst, top_ss, top_ff, swaps, chosen)

    rank, worst, top_ss, top_ff, swaps, chosen = best
    print(f"trim solve: delay elements move the top by {top_ss:+.1f} ps at SS and {top_ff:+.1f} ps at FF")
    for level in slices:
        _, error, ss, ff, branch_swaps = chosen[level]
        b_ss, b_ff = base[level]
        print(f"trim solve: {level} {b_ss:+.1f} -> {b_ss + ss - top_ss:+.1f} ps at SS, "
              f"{b_ff:+.1f} -> {b_ff + ff - top_ff:+.1f} ps at FF, {len(branch_swaps)} swaps")
        swaps += branch_swaps
    with open(sys.argv[3], "w") as out:
        out.write("# threshold-voltage swaps of the top's clock, written by flow/spurix_cls/clock_trim_solve.py\n")
        for inst, flavour in swaps:
            out.write(f"{inst} {flavour}\n")
    print(f"trim solve: {len(swaps)} swaps, worst difference {worst:.1f} ps predicted, limit {limit:g} ps")
    if worst > limit:
        print(f"trim solve: OVER LIMIT, the best choice leaves {worst:.1f} ps against {limit:g} ps")


main()
