#!/usr/bin/env python3
import argparse
import json
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import pdcch_model as model  # noqa: E402

FIRST_SEED = 6000
SEED_COUNT = 600
PICKED = 6
CELLS = 240
TARGET_CELL = 120
TARGET_SUBFRAMES = 2


# DRAW
# Each seed draws a weak subframe with the grants of the case.

def draw_spec(seed):
    rng = random.Random(seed)
    n_rb, cfi, ng = rng.choice([(25, 3, 0), (25, 3, 1), (15, 3, 0), (50, 2, 0), (25, 2, 0)])
    sizes = rng.choice([(64, 64), (64, 57), (52, 64)])
    llr_level = rng.choice([0.4, 0.5, 0.6, 0.8])
    noise = rng.choice([0.5, 0.6, 0.7])
    cell_id = rng.randrange(504)
    rnti = rng.randrange(0x3D, 0xFFF4)
    sf = rng.randrange(10)
    return {"n_rb": n_rb, "cfi": cfi, "ng": ng, "cell_id": cell_id, "rnti": rnti, "sf": sf, "sizes": sizes,
            "llr_level": llr_level, "noise": noise, "seed": seed}


def subframe_spec(draw):
    return gen_cases.subframe(draw["n_rb"], draw["cfi"], draw["ng"], draw["cell_id"], draw["rnti"], draw["sf"],
                              sizes=draw["sizes"], llr_shift=20, order="shuffled", seed=draw["seed"],
                              llr_level=draw["llr_level"], noise=draw["noise"], lossy=True,
                              grants=gen_cases.marginal_grants(gen_cases.ERASURE_GRANTS))


# ERASED DECODES
# Cell 80s + r holds entry r of stream s. LLR j of the candidate adds into entry j mod 3K.

def derate_erased(llrs, k_bits, cells):
    entries = model.circular_buffer(k_bits)
    skipped = {(cell // 80) * k_bits + cell % 80 for cell in cells if cell % 80 < k_bits}
    soft = [[0] * k_bits for _ in range(3)]
    for index, value in enumerate(llrs):
        if index % len(entries) in skipped:
            continue
        stream, entry = entries[index % len(entries)]
        soft[stream][entry] = model.saturate(soft[stream][entry] + value, 31)
    return [[model.saturate(value, 12) for value in row] for row in soft]


def subframe_llrs(built):
    config = built["spec"]["config"]
    sf = built["spec"]["sf"]
    grid = model.unpack_words(built["words"], config["n_rb"])
    table = model.estimate_pilots(grid[0], config["cell_id"], sf, config["n_rb"])
    regs = model.available_regs(config["cell_id"], config["n_rb"], config["ng"], built["results"][3]["l_ctrl"])
    reg_values = [model.reg_llrs(grid, table, symbol, group, config) for symbol, group in regs]
    return model.descramble(model.deinterleave(reg_values, config["cell_id"], len(regs)), config["cell_id"], sf)


def critical_cells(built, engine=2):
    config = built["spec"]["config"]
    sizes = (config["size_a"], config["size_b"])
    llrs = subframe_llrs(built)
    critical = {}
    for index, decode in enumerate(built["results"][3]["decodes"]):
        if decode["engine"] != engine or not decode["pass"]:
            continue
        k_bits = sizes[decode["size"]] + 16
        length = 72 * decode["level"]
        segment = llrs[72 * decode["cce"]:72 * decode["cce"] + length]
        cells = []
        for cell in range(CELLS):
            if cell % 80 >= k_bits or (cell // 80) * k_bits + cell % 80 >= length:
                continue
            decoded = model.viterbi_decode(derate_erased(segment, k_bits, [cell]))
            if model.crc_passes(decoded, sizes[decode["size"]], config["rnti"]) != decode["pass"]:
                cells.append(cell)
        if cells:
            critical[index] = cells
    return critical


# A draw whose control region reads with another CFI is dropped.
def examine(seed):
    draw = draw_spec(seed)
    try:
        built = gen_cases.build_subframe(subframe_spec(draw))
    except RuntimeError:
        return seed, None
    if built["results"][3]["cfi"] != draw["cfi"]:
        return seed, None
    return seed, critical_cells(built)


# PICK
# The two draws that cover cell 120 with the most cells come first, then draws are added by the
# number of cells that they add.

def pick(covered):
    with_target = sorted((seed for seed in covered if TARGET_CELL in covered[seed]),
                         key=lambda seed: (-len(covered[seed]), seed))
    if len(with_target) < TARGET_SUBFRAMES:
        raise RuntimeError("only %d draws cover cell %d" % (len(with_target), TARGET_CELL))
    chosen = with_target[:TARGET_SUBFRAMES]
    union = set().union(*(covered[seed] for seed in chosen))
    while len(chosen) < PICKED:
        best = max(sorted(covered), key=lambda seed: len(covered[seed] - union))
        chosen.append(best)
        union |= covered[best]
    return chosen, union


def table_row(draw):
    return (draw["n_rb"], draw["cfi"], draw["ng"], draw["cell_id"], draw["rnti"], draw["sf"], draw["sizes"],
            draw["llr_level"], draw["noise"], draw["seed"])


def format_row(row):
    n_rb, cfi, ng, cell_id, rnti, sf, sizes, llr_level, noise, seed = row
    return "    (%d, %d, %d, %d, 0x%04X, %d, (%d, %d), %s, %s, %d)," % (
        n_rb, cfi, ng, cell_id, rnti, sf, sizes[0], sizes[1], llr_level, noise, seed)


def main():
    parser = argparse.ArgumentParser(description="search that picks the subframes of the case erasures")
    parser.add_argument("--first", type=int, default=FIRST_SEED, help="first seed")
    parser.add_argument("--count", type=int, default=SEED_COUNT, help="number of seeds")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    parser.add_argument("--log", help="write the critical cells of every draw here, one JSON line each")
    parser.add_argument("--check", action="store_true",
                        help="fail unless the pick equals ERASURE_SUBFRAMES of gen_cases.py")
    arguments = parser.parse_args()

    covered = {}
    dropped = []
    log = open(arguments.log, "w") if arguments.log else None
    with multiprocessing.Pool(arguments.jobs) as pool:
        for seed, critical in pool.imap_unordered(examine, range(arguments.first, arguments.first + arguments.count)):
            if critical is None:
                dropped.append(seed)
                continue
            covered[seed] = {cell for cells in critical.values() for cell in cells}
            if log:
                log.write(json.dumps({"seed": seed, "critical": critical}, sort_keys=True) + "\n")
    if log:
        log.close()

    chosen, union = pick(covered)
    rows = [table_row(draw_spec(seed)) for seed in chosen]
    print("%d draws from seed %d, %d dropped (%s), %d cover cell %d" % (
        arguments.count, arguments.first, len(dropped), " ".join(str(seed) for seed in sorted(dropped)) or "none",
        sum(TARGET_CELL in cells for cells in covered.values()), TARGET_CELL))
    for seed in chosen:
        print("seed %d: %d cells%s" % (seed, len(covered[seed]), ", cell %d" % TARGET_CELL
                                       if TARGET_CELL in covered[seed] else ""))
    print("picked subframes cover %d of %d cells" % (len(union), CELLS))
    print("ERASURE_SUBFRAMES = (")
    for row in rows:
        print(format_row(row))
    print(")")

    if arguments.check:
        committed = [tuple(row) for row in gen_cases.ERASURE_SUBFRAMES]
        if rows != committed:
            for number, (found, expected) in enumerate(zip(rows, committed)):
                if found != expected:
                    print("subframe %d: search gives %s, gen_cases.py holds %s" % (number, found, expected))
            print("FAIL erasure search: the pick differs from ERASURE_SUBFRAMES")
            return 1
        print("PASS erasure search: the pick equals ERASURE_SUBFRAMES")
    return 0


if __name__ == "__main__":
    sys.exit(main())
