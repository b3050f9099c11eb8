#!/usr/bin/env python3
# ============================================================================
# dei_schedule.py
# Bank schedule of every layer and its check
# ============================================================================

import argparse
import sys
from collections import namedtuple
from pathlib import Path

import numpy as np

import dei_model as model

Read = namedtuple("Read", "bank_set bank address half")
Step = namedtuple("Step", "read slot out pass_ first last")

INPUT_SETS  = {"E1": {"A"}, "DN": {"B"}, "H1": {"A"}, "D1": {"B", "S"}, "HEAD": {"A"}}
OUTPUT_SETS = {"E1": {"B", "S"}, "DN": {"A"}, "H1": {"B"}, "D1": {"A"}, "HEAD": {"S"}}

VARIANTS = ("spec", "h1-natural", "d1-plain")

# Pipeline and load figures used by the cycle estimate
DRAIN_CYCLES       = 14
F0_WORDS           = model.FULL_ROWS * model.FULL_COLS
F0_BANDS_PER_CYCLE = 4

# ============================================================================
# Rows held by each band
# ============================================================================

FULL_ROWS_OF = [[3 * k, 3 * k + 1, 3 * k + 2] for k in range(model.BANDS)]
HALF_ROWS_OF = [[0, 1], [2], [3, 4], [5], [6, 7], [8], [9, 10], [11]]
OUT_ROWS_OF  = [[2 * k, 2 * k + 1] for k in range(model.BANDS)]

FULL_HOME = {r: (k, j) for k, rows in enumerate(FULL_ROWS_OF) for j, r in enumerate(rows)}
HALF_HOME = {y: (k, j) for k, rows in enumerate(HALF_ROWS_OF) for j, y in enumerate(rows)}

# Output map rows of each layer, by band
OUTPUT_ROWS_OF = {"E1": FULL_ROWS_OF, "DN": HALF_ROWS_OF, "H1": HALF_ROWS_OF,
                  "D1": OUT_ROWS_OF, "HEAD": OUT_ROWS_OF}


def tap(dy, dx):
    return 3 * (dy + 1) + (dx + 1)


# ============================================================================
# Layer schedules: a list of cycles, each a list of eight Step or None (idle)
# ============================================================================

def schedule_e1(variant):
    cycles = []
    for j in range(3):
        for c in range(56):
            for t in range(9):
                dy, dx = t // 3 - 1, t % 3 - 1
                cycle = []
                for k in range(model.BANDS):
                    r = FULL_ROWS_OF[k][j]
                    rr, cc = r + dy, c + dx
                    read = None
                    if 0 <= rr < 24 and 0 <= cc < 56:
                        band, jj = FULL_HOME[rr]
                        read = Read("A", band, 56 * jj + cc, None)
                    cycle.append(Step(read, t, (r, c), 0, t == 0, t == 8))
                cycles.append(cycle)
    return cycles


def schedule_dn(variant):
    cycles = []
    for j in range(2):
        for x in range(28):
            for p in range(4):
                for t in range(2):
                    cycle = []
                    for k in range(model.BANDS):
                        rows = HALF_ROWS_OF[k]
                        if j >= len(rows):
                            cycle.append(None)
                            continue
                        y = rows[j]
                        band, jj = FULL_HOME[2 * y + t]
                        read = Read("B", band, 28 * jj + x, None)
                        cycle.append(Step(read, p * 2 + t, (y, x), p,
                                          t == 0, t == 1))
                    cycles.append(cycle)
    return cycles


def h1_row(k, step):
    if k % 2 == 0:
        return HALF_ROWS_OF[k][step]
    if k in (1, 5):
        return HALF_ROWS_OF[k][0] if step == 0 else None
    return HALF_ROWS_OF[k][0] if step == 1 else None


def h1_dy_order(k, step, variant):
    if variant != "h1-natural" and k in (2, 6):
        return (0, 1, -1) if step == 0 else (1, -1, 0)
    return (-1, 0, 1)


def schedule_h1(variant):
    cycles = []
    for p in range(2):
        for step in range(2):
            for x in range(28):
                for g in range(2):
                    for dx in (-1, 0, 1):
                        for n in range(3):
                            cycle = []
                            for k in range(model.BANDS):
                                y = h1_row(k, step)
                                if y is None:
                                    cycle.append(None)
                                    continue
                                dy = h1_dy_order(k, step, variant)[n]
                                yy, xx = y + dy, x + dx
                                read = None
                                if 0 <= yy < 12 and 0 <= xx < 28:
                                    band, jj = HALF_HOME[yy]
                                    read = Read("A", band, 2 * (28 * jj + xx) + g, None)
                                first = g == 0 and dx == -1 and n == 0
                                last = g == 1 and dx == 1 and n == 2
                                slot = (p * 2 + g) * 9 + tap(dy, dx)
                                cycle.append(Step(read, slot, (y, x), p, first, last))
                            cycles.append(cycle)
    return cycles


def schedule_d1(variant):
    cycles = []
    for j in range(2):
        for ox in range(48):
            for p in range(2):
                for n in range(2):
                    cycle = []
                    for k in range(model.BANDS):
                        oy = OUT_ROWS_OF[k][j]
                        g = n if (k % 2 == 1 or variant == "d1-plain") else 1 - n
                        if g == 0:
                            band, jj = HALF_HOME[(oy + 4) >> 1]
                            read = Read("B", band, 28 * jj + ((ox + 4) >> 1), None)
                        else:
                            band, jj = FULL_HOME[oy + 4]
                            read = Read("S", band, 28 * jj + ((ox + 4) >> 1),
                                        (ox + 4) & 1)
                        cycle.append(Step(read, p * 2 + g, (oy, ox), p,
                                          n == 0, n == 1))
                    cycles.append(cycle)
    return cycles


def schedule_head(variant):
    cycles = []
    for j in range(2):
        for ox in range(48):
            cycle = []
            for k in range(model.BANDS):
                oy = OUT_ROWS_OF[k][j]
                cycle.append(Step(Read("A", k, 48 * j + ox, None), 0, (oy, ox), 0,
                                  True, True))
            cycles.append(cycle)
    return cycles


SCHEDULES = {"E1": schedule_e1, "DN": schedule_dn, "H1": schedule_h1,
             "D1": schedule_d1, "HEAD": schedule_head}


def schedule(layer, variant="spec"):
    return SCHEDULES[layer](variant)


# ============================================================================
# Random layer inputs as bank images, and the direct sums
# ============================================================================

def random_inputs(layer, rng):
    def rand(*shape):
        return rng.integers(-128, 128, shape)

    if layer == "E1":
        f0 = rand(24, 56, 8)
        return {"A": model.pack_f0(f0)}, model.e1_operands(f0)
    if layer == "DN":
        e1 = rand(24, 56, 4)
        return {"B": model.pack_e1(e1, "B")}, model.dn_operands(e1)
    if layer == "H1":
        dn = rand(12, 28, 16)
        return {"A": model.pack_dn(dn)}, model.h1_operands(dn)
    if layer == "D1":
        h1 = rand(12, 28, 8)
        e1 = rand(24, 56, 4)
        images = {"B": model.pack_h1(h1), "S": model.pack_e1(e1, "S")}
        return images, model.d1_operands(h1, e1)
    d1 = rand(16, 48, 8)
    return {"A": model.pack_d1(d1)}, model.head_operands(d1)


# Slot m holds the weights of (pass, group, tap) for all columns
def slot_table(layer, weights):
    taps, groups, passes, _ = model.SHAPES[layer]
    table = np.zeros((taps * groups * passes, model.COLUMNS, model.LANES), np.int64)
    for p in range(passes):
        for g in range(groups):
            for t in range(taps):
                m = (p * groups + g) * taps + t
                table[m] = weights[p * model.COLUMNS:(p + 1) * model.COLUMNS, g, t]
    return table


# ============================================================================
# Checks
# ============================================================================

def check_layer(layer, cycles, rng, limit=5):
    taps, groups, passes, out_channels = model.SHAPES[layer]
    length = taps * groups
    errors = []

    def error(text):
        errors.append(text)

    stats = {"cycles": len(cycles), "reads": 0, "padding": 0, "idle": 0,
             "max_per_bank": 0}

    # Locality, input sets and one read per bank
    for n, cycle in enumerate(cycles):
        seen = {}
        for k, step in enumerate(cycle):
            if step is None:
                stats["idle"] += 1
                continue
            if step.read is None:
                stats["padding"] += 1
                continue
            stats["reads"] += 1
            read = step.read
            if read.bank_set not in INPUT_SETS[layer]:
                error(f"{layer} cycle {n}: band {k} reads set {read.bank_set}")
            if abs(read.bank - k) > 1 or not 0 <= read.bank < model.BANDS:
                error(f"{layer} cycle {n}: band {k} reads bank {read.bank_set}{read.bank}")
            if not 0 <= read.address < model.BANK_DEPTH[read.bank_set]:
                error(f"{layer} cycle {n}: band {k} address {read.address} out of range")
            key = (read.bank_set, read.bank)
            seen.setdefault(key, []).append(k)
        for (bank_set, bank), readers in seen.items():
            stats["max_per_bank"] = max(stats["max_per_bank"], len(readers))
            if len(readers) > 1:
                error(f"{layer} cycle {n}: bank {bank_set}{bank} read by bands {readers}")

    # Output sets are never read while the layer runs
    if OUTPUT_SETS[layer] & INPUT_SETS[layer]:
        error(f"{layer}: output set is also an input set")

    # Accumulation runs: first to last, L reads, one pixel and pass, every slot
    done = {}
    for k in range(model.BANDS):
        run = []
        for n, cycle in enumerate(cycles):
            step = cycle[k]
            if step is None:
                if run:
                    error(f"{layer} band {k} cycle {n}: idle inside an accumulation")
                continue
            if step.first != (len(run) == 0):
                error(f"{layer} band {k} cycle {n}: first flag out of place")
                run = []
            run.append(step)
            if step.last:
                outs = {s.out for s in run}
                passes_seen = {s.pass_ for s in run}
                slots = sorted(s.slot for s in run)
                p = run[0].pass_
                expected = sorted((p * groups + g) * taps + t
                                  for g in range(groups) for t in range(taps))
                if len(run) != length or len(outs) != 1 or len(passes_seen) != 1:
                    error(f"{layer} band {k} cycle {n}: malformed accumulation")
                elif slots != expected:
                    error(f"{layer} band {k} cycle {n}: slots {slots}")
                out = run[0].out
                if out[0] not in OUTPUT_ROWS_OF[layer][k]:
                    error(f"{layer} band {k}: computes row {out[0]} of another band")
                done[(out, p)] = done.get((out, p), 0) + 1
                run = []
        if run:
            error(f"{layer} band {k}: accumulation left open")

    rows = sum(len(r) for r in OUTPUT_ROWS_OF[layer])
    cols = {"E1": 56, "DN": 28, "H1": 28, "D1": 48, "HEAD": 48}[layer]
    for y in range(rows):
        for x in range(cols):
            for p in range(passes):
                if done.get(((y, x), p), 0) != 1:
                    error(f"{layer}: pixel ({y}, {x}) pass {p} computed "
                          f"{done.get(((y, x), p), 0)} times")
                    break

    # Sums through the schedule against the direct formula
    images, operands = random_inputs(layer, rng)
    weights = rng.integers(-128, 128, (passes * model.COLUMNS, groups, taps, model.LANES))
    direct = model.accumulate(operands, weights[:out_channels])
    table = slot_table(layer, weights)

    entries = [(step, k) for cycle in cycles for k, step in enumerate(cycle)
               if step is not None]
    lanes = np.zeros((len(entries), model.LANES), np.int64)
    slots = np.zeros(len(entries), np.int64)
    keys = []
    for e, (step, k) in enumerate(entries):
        slots[e] = step.slot
        keys.append((step.out, step.pass_))
        read = step.read
        if read is None or read.bank_set not in images:
            continue
        word = model.unpack_words(images[read.bank_set][read.bank, read.address])
        if read.half is None:
            lanes[e] = word
        else:
            lanes[e, 0:4] = word[4 * read.half:4 * read.half + 4]
    index = {key: n for n, key in enumerate(sorted(set(keys)))}
    products = np.einsum("ni,nji->nj", lanes, table[slots])
    sums = np.zeros((len(index), model.COLUMNS), np.int64)
    np.add.at(sums, [index[key] for key in keys], products)

    mismatches = 0
    for (out, p), n in index.items():
        for j in range(model.COLUMNS):
            o = p * model.COLUMNS + j
            if o >= out_channels:
                continue
            if sums[n, j] != direct[out + (o,)]:
                mismatches += 1
                if mismatches <= limit:
                    error(f"{layer}: sum of pixel {out} channel {o} is {sums[n, j]}, "
                          f"formula gives {direct[out + (o,)]}")
    stats["mismatches"] = mismatches
    stats["violations"] = len(errors) + max(0, mismatches - limit)
    if mismatches > limit:
        error(f"{layer}: {mismatches - limit} more sums differ")
    return errors, stats


def estimate(cycles_by_layer):
    layers = sum(cycles_by_layer.values())
    loads = sum(model.slot_count(layer) for layer in model.LAYERS)
    drain = DRAIN_CYCLES * len(model.LAYERS)
    fill = -(-F0_WORDS // F0_BANDS_PER_CYCLE)
    return [("array cycles of the five layers", layers),
            ("weight loads, one slot word a cycle", loads),
            ("pipeline drain after each layer", drain),
            ("F0 fill, four bands a cycle", fill),
            ("total, nothing overlapped", layers + loads + drain + fill)]


# ============================================================================
# Main
# ============================================================================

def dump(layer, cycles, folder):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / f"{layer.lower()}.txt", "w") as out:
        out.write("cycle band set bank address half slot tile_slot pass row col first last\n")
        for n, cycle in enumerate(cycles):
            for k, step in enumerate(cycle):
                if step is None:
                    out.write(f"{n} {k} idle\n")
                    continue
                read = step.read
                where = "- - - -" if read is None else \
                    f"{read.bank_set} {read.bank} {read.address} " \
                    f"{'-' if read.half is None else read.half}"
                out.write(f"{n} {k} {where} {step.slot} {step.slot % model.SLOTS} "
                          f"{step.pass_} {step.out[0]} {step.out[1]} "
                          f"{int(step.first)} {int(step.last)}\n")


def run_checks(variant="spec", seed=1, quiet=False, dump_folder=None):
    rng = np.random.default_rng(seed)
    failures = 0
    cycles_by_layer = {}
    if not quiet:
        print(f"{'layer':6} {'cycles':>7} {'reads':>7} {'padding':>8} {'idle':>6} "
              f"{'max/bank':>8} {'sum errors':>10}  result")
    for layer in model.LAYERS:
        cycles = schedule(layer, variant)
        if dump_folder is not None:
            dump(layer, cycles, Path(dump_folder))
        errors, stats = check_layer(layer, cycles, rng)
        cycles_by_layer[layer] = stats["cycles"]
        failures += stats["violations"]
        if not quiet:
            print(f"{layer:6} {stats['cycles']:7d} {stats['reads']:7d} "
                  f"{stats['padding']:8d} {stats['idle']:6d} "
                  f"{stats['max_per_bank']:8d} {stats['mismatches']:10d}  "
                  f"{'pass' if not errors else 'FAIL'}")
            for text in errors[:8]:
                print(f"    {text}")
            if len(errors) > 8:
                print(f"    ... {len(errors) - 8} more")
    if not quiet:
        print()
        for name, value in estimate(cycles_by_layer):
            print(f"{name:40} {value:6d}")
    return failures, cycles_by_layer


def main():
    parser = argparse.ArgumentParser(description="Check the bank schedule of every layer.")
    parser.add_argument("--variant", choices=VARIANTS, default="spec",
                        help="schedule to check; the others break a stated exception")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--dump", metavar="FOLDER",
                        help="write each layer's schedule as text into FOLDER")
    args = parser.parse_args()
    failures, _ = run_checks(args.variant, args.seed, dump_folder=args.dump)
    print()
    if failures:
        print(f"schedule check FAILED: {failures} violations")
        return 1
    print("schedule check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
