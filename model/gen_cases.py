#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

import pdcch_model as model
import transmitter

BANDWIDTH_CODES = {n_rb: code for code, n_rb in enumerate(model.BANDWIDTHS)}


def subframe(n_rb, cfi, ng, cell_id, rnti, sf, sizes=(27, 31), llr_shift=22, order="ascending",
             grants=(), others=0, decoys=0, extra=False, llr_level=4.5, noise=0.2, seed=0, lossy=False):
    return {
        "config": {"n_rb": n_rb, "ng": ng, "cell_id": cell_id, "rnti": rnti,
                   "size_a": sizes[0], "size_b": sizes[1], "llr_shift": llr_shift},
        "cfi": cfi, "sf": sf, "order": order, "grants": list(grants), "others": others,
        "decoys": decoys, "extra": extra, "llr_level": llr_level, "noise": noise, "seed": seed,
        "lossy": lossy,
    }


def grant(size, space, level, pick="random", alias=False, optional=False):
    return {"size": size, "space": space, "level": level, "pick": pick, "alias": alias, "optional": optional}


# SEARCH FOR THE WORST CASE

def worst_case_rnti(n_cce, sf, start):
    # All 44 candidates are scheduled, and no other candidate starts at the last one's CCE.
    for rnti in range(start, 0xFFF4):
        schedule = model.schedule_candidates(n_cce, model.hash_start(rnti, sf))
        if len(schedule) != 44:
            continue
        last = schedule[-1]
        clashes = [entry for entry in schedule
                   if entry["cce"] == last["cce"] and (entry["level"], entry["space"]) != (8, "ue")]
        if not clashes:
            return rnti
    raise RuntimeError("no RNTI schedules all 44 candidates")


def control_size(config, cfi):
    l_ctrl = model.control_symbols(cfi, config["n_rb"])
    m_quad = len(model.available_regs(config["cell_id"], config["n_rb"], config["ng"], l_ctrl))
    return m_quad, m_quad // 9


def case_specs():
    cases = {}

    cases["ordinary"] = [
        subframe(6, 2, 0, 0, 0x003D, 0, llr_shift=19, order="ascending", seed=101,
                 grants=[grant(0, "ue", 1, "highest")]),
        subframe(15, 3, 1, 77, 0x1A2B, 3, llr_shift=21, order="shuffled", seed=102, others=2,
                 grants=[grant(1, "ue", 1)]),
        subframe(25, 1, 0, 301, 0x7F00, 5, sizes=(20, 40), llr_shift=20, order="natural", seed=103,
                 grants=[grant(0, "ue", 1)]),
        subframe(50, 2, 3, 503, 0xC0DE, 9, llr_shift=22, order="shuffled", seed=104, others=2,
                 grants=[grant(0, "ue", 1, "highest"), grant(1, "ue", 2, "highest")]),
        subframe(75, 3, 0, 152, 0x4E21, 2, sizes=(12, 64), llr_shift=22, order="natural", seed=105,
                 others=3, grants=[grant(1, "ue", 4, "highest"), grant(0, "ue", 1)]),
        subframe(100, 1, 1, 0, 0x0042, 8, llr_shift=18, order="ascending", seed=106, others=1,
                 grants=[grant(0, "common", 4, "highest")]),
        subframe(100, 2, 2, 417, 0xFFF3, 6, llr_shift=22, order="natural", seed=107, others=4,
                 grants=[grant(0, "ue", 2, "highest"), grant(1, "ue", 1), grant(1, "ue", 8, "highest")]),
        subframe(100, 3, 3, 244, 0x9A5C, 4, sizes=(45, 57), llr_shift=27, order="shuffled", seed=108,
                 others=3, llr_level=4.0, grants=[grant(0, "ue", 4, "highest"), grant(1, "ue", 8)]),
    ]

    worst = subframe(100, 3, 0, 1, 0, 7, sizes=(64, 64), llr_shift=22, order="shuffled", seed=201,
                     decoys=8, grants=[grant(1, "ue", 8, "last", alias=True)])
    worst["config"]["rnti"] = worst_case_rnti(control_size(worst["config"], 3)[1], 7, 0x3C00)
    cases["worst"] = [worst]

    cases["workload"] = [
        subframe(100, 3, 1, 88, 0x5A17, 4, order="natural", seed=301, others=4,
                 grants=[grant(0, "ue", 2), grant(1, "ue", 8)]),
        subframe(100, 3, 1, 88, 0x5A17, 5, order="shuffled", seed=302, others=4, decoys=2,
                 grants=[grant(1, "ue", 1)]),
        subframe(100, 2, 1, 88, 0x5A17, 6, order="ascending", seed=303, others=6, decoys=4),
        subframe(100, 3, 1, 88, 0x5A17, 7, order="natural", seed=304, others=3,
                 grants=[grant(0, "common", 4), grant(1, "ue", 2), grant(0, "ue", 8)]),
    ]

    cases["smallcce"] = [
        subframe(100, 1, 3, 36, 0x2468, 1, llr_shift=21, order="shuffled", seed=401,
                 grants=[grant(0, "common", 8, "first", alias=True)]),
        subframe(15, 1, 3, 5, 0x1357, 2, llr_shift=20, order="natural", seed=402,
                 grants=[grant(0, "ue", 1, "first")]),
    ]

    cases["rb6"] = [
        subframe(6, 1, 3, 13, 0x6001, 0, llr_shift=20, order="shuffled", seed=501,
                 grants=[grant(0, "ue", 1)]),
        subframe(6, 3, 2, 400, 0x6002, 9, llr_shift=19, order="natural", seed=502,
                 grants=[grant(0, "ue", 1), grant(1, "ue", 1, "highest")]),
    ]

    cases["sleep"] = [
        subframe(50, 2, 1, 222, 0x0B0B, 1, order="shuffled", seed=601, decoys=1),
        subframe(50, 2, 1, 222, 0x0B0B, 2, order="ascending", seed=602),
        subframe(100, 3, 2, 333, 0x0B0B, 3, order="natural", seed=603, others=8, decoys=4),
    ]

    cases["multi"] = [
        subframe(100, 2, 0, 140, 0x7777, 8, order="shuffled", seed=701, others=3,
                 grants=[grant(0, "ue", 1, "first")]),
        subframe(100, 3, 1, 141, 0x7778, 9, order="natural", seed=702, others=2,
                 grants=[grant(0, "common", 4), grant(1, "common", 4), grant(1, "ue", 1),
                         grant(0, "ue", 2), grant(1, "ue", 4)]),
        subframe(100, 3, 1, 142, 0x7779, 0, order="ascending", seed=703, others=2,
                 grants=[grant(0, "ue", 1, "first")] * 6),
    ]

    cases["extra"] = [
        subframe(50, 1, 2, 59, 0x3001, 0, order="ascending", seed=801, extra=True,
                 grants=[grant(0, "ue", 2)]),
        subframe(25, 2, 0, 100, 0x3002, 3, order="shuffled", seed=802, extra=True,
                 grants=[grant(1, "ue", 1)]),
        subframe(100, 3, 3, 467, 0x3003, 6, order="natural", seed=803, extra=True, others=2,
                 grants=[grant(0, "ue", 2)]),
        subframe(6, 3, 0, 11, 0x3004, 8, llr_shift=19, order="shuffled", seed=804, extra=True,
                 grants=[grant(0, "ue", 1)]),
    ]
    cases["marginal"] = marginal_specs()

    # The worst case's layout with grants at fixed schedule indices, and then the worst case. Both
    # sizes are 64 bits, so a grant passes on the candidates of both sizes that start at its CCE,
    # and 16 passes land on both units of the three-engine table, in pair rounds with one and two
    # passes and in rounds of the third engine.
    stalls = subframe(100, 3, 0, 1, worst["config"]["rnti"], 7, sizes=(64, 64), llr_shift=22, order="shuffled",
                      seed=901, decoys=4,
                      grants=[grant(0, "ue", 2, 7, alias=True), grant(0, "ue", 2, 11, alias=True),
                              grant(0, "common", 4, 13, alias=True), grant(0, "ue", 4, 18, alias=True),
                              grant(1, "ue", 8, 43, alias=True)])

    # The same layout with a short size B. At the size change the third engine's round (candidate
    # 22) then ends well before the pair's (candidate 21), and both pass.
    boundary = subframe(100, 3, 0, 1, worst["config"]["rnti"], 7, sizes=(64, 12), llr_shift=22, order="natural",
                        seed=902, decoys=2,
                        grants=[grant(0, "ue", 8, 20, alias=True), grant(0, "ue", 8, 21, alias=True),
                                grant(1, "ue", 1, 22, alias=True), grant(1, "ue", 1, 23, alias=True)])
    cases["stalls"] = [stalls, worst, boundary]
    cases["erasures"] = erasure_specs()
    return cases


# MARGINAL DECODES
# Every grant of these subframes sits close to the decoding limit, so that a single wrong soft
# value, path metric or LLR turns a pass into a fail or the reverse. Grants may alias, which puts
# more decodes on grant data, and a grant that finds no free candidate is left out.

def marginal_grants(requests):
    return [grant(size, space, level, alias=True, optional=True) for size, space, level in requests]


NOISY_GRANTS = ((0, "ue", 1), (1, "ue", 1), (0, "ue", 1), (1, "ue", 1), (0, "ue", 1), (1, "ue", 1),
                (0, "ue", 2), (1, "ue", 2), (0, "ue", 2), (1, "ue", 2), (0, "common", 4), (1, "common", 4),
                (0, "ue", 4), (1, "ue", 4), (1, "common", 8), (0, "ue", 8))

NOISY_LAYOUTS = ((100, 1, 0), (50, 2, 1), (100, 1, 2), (25, 3, 0), (50, 1, 0), (15, 2, 1))

NOISY_SIZES = ((27, 43), (12, 31), (20, 52), (31, 27), (40, 16))

CORNER_LAYOUTS = ((50, 1, 0), (75, 1, 2), (25, 2, 1), (15, 3, 3), (75, 1, 3), (100, 1, 1), (25, 2, 3), (50, 1, 2))

# RNTI and subframe pairs at the ends of the hash range: Y(sf) = 65536 (at sf 0 and sf 9),
# Y(0) = 65536 on the way to Y(5), the largest RNTI and RNTI 1.
HASH_CORNERS = ((0x0EB5, 0), (0xC034, 9), (0x0EB5, 5), (0xFFFF, 3), (0x0001, 7))


def marginal_specs():
    specs = []

    # low SNR, about half of the grants lost
    for index in range(24):
        n_rb, cfi, ng = NOISY_LAYOUTS[index % len(NOISY_LAYOUTS)]
        if index < len(HASH_CORNERS):
            rnti, sf = HASH_CORNERS[index]
        else:
            rnti, sf = 0x1000 + 4099 * index % 0xE000, index % 10
        specs.append(subframe(n_rb, cfi, ng, (37 * index + 11) % 504, rnti, sf,
                              sizes=NOISY_SIZES[index % len(NOISY_SIZES)], llr_shift=18 + index % 4,
                              order=("ascending", "shuffled", "natural")[index % 3], seed=1000 + index,
                              llr_level=0.7, noise=0.5, lossy=True, grants=marginal_grants(NOISY_GRANTS)))

    # Level-1 grants of 52 and 53 bits at the usual SNR. At a code rate this close to 1, a
    # single erased or wrong soft value fails about half of the decodes.
    for index, (n_rb, cfi, ng) in enumerate(CORNER_LAYOUTS):
        specs.append(subframe(n_rb, cfi, ng, (53 * index + 7) % 504, 0x4321 + 977 * index, (3 * index) % 10,
                              sizes=(52, 53), llr_shift=20, order="shuffled", seed=1200 + index, lossy=True,
                              grants=marginal_grants([(index % 2, "ue", 1), (1 - index % 2, "ue", 1)] * 3)))

    # Weak input at 6 RB and CFI 3, where all four control symbols carry REGs. With LLR_SHIFT 8
    # the samples are about 25 LSB and the LLRs keep their usual scale, so a wrong low-order bit
    # of any FFT word part can turn a pass of these 52 and 53-bit grants into a fail.
    for index in range(4):
        specs.append(subframe(6, 3, index, (71 * index + 23) % 504, 0x5A00 + 613 * index, (7 * index + 1) % 10,
                              sizes=(52, 53), llr_shift=8, order=("shuffled", "natural", "ascending")[index % 3],
                              seed=1300 + index, lossy=True,
                              grants=marginal_grants([(index % 2, "ue", 1), (1 - index % 2, "ue", 1)] * 3)))
    return specs


# SINGLE ERASURES
# Weak subframes whose decodes of the third engine sit so close to the limit that erasing one
# soft value in its de-rate-matcher turns a pass into a fail. They were picked from draws of these
# grants for the soft buffer cells that such erasures cover. In the first two, cell 120 (entry 40
# of stream 1) is one of them.

ERASURE_GRANTS = ((0, "ue", 2), (1, "ue", 2), (0, "ue", 4), (1, "ue", 4), (0, "common", 4), (1, "ue", 8),
                  (0, "common", 8), (1, "ue", 2))

# N_RB, CFI, Ng, cell ID, RNTI, subframe, sizes, LLR level, noise, seed
ERASURE_SUBFRAMES = (
    (50, 2, 0, 363, 0xB620, 4, (64, 64), 0.4, 0.5, 6458),
    (25, 3, 1, 90, 0x5436, 2, (64, 57), 0.5, 0.7, 6000),
    (25, 2, 0, 498, 0x16DA, 7, (52, 64), 0.5, 0.7, 6096),
    (25, 3, 1, 156, 0x68CA, 1, (64, 64), 0.4, 0.7, 6396),
    (25, 2, 0, 323, 0x46E7, 6, (52, 64), 0.5, 0.7, 6182),
    (15, 3, 0, 154, 0x8D07, 5, (64, 57), 0.6, 0.6, 6194),
)


def erasure_specs():
    return [subframe(n_rb, cfi, ng, cell_id, rnti, sf, sizes=sizes, llr_shift=20, order="shuffled", seed=seed,
                     llr_level=llr_level, noise=noise, lossy=True, grants=marginal_grants(ERASURE_GRANTS))
            for n_rb, cfi, ng, cell_id, rnti, sf, sizes, llr_level, noise, seed in ERASURE_SUBFRAMES]


# PLACEMENT

def overlaps(first, level, other_first, other_level):
    return first < other_first + other_level and other_first < first + level


def alias_prone(candidate, other, k_bits):
    # A candidate of the same code length decodes our grant too when its circular buffer
    # lines up with the grant's, which happens when the first CCEs differ by a multiple of 3K bits.
    if other is candidate:
        return False
    if not overlaps(candidate["cce"], candidate["level"], other["cce"], other["level"]):
        return False
    return (72 * (candidate["cce"] - other["cce"])) % (3 * k_bits) == 0


def pick_candidate(options, pick, rng):
    if pick == "first" or isinstance(pick, int):
        return options[0]
    if pick == "last":
        return options[-1]
    if pick == "highest":
        return max(options, key=lambda entry: entry["cce"])
    return options[rng.randrange(len(options))]


def place_grants(spec, n_cce, rng):
    config = spec["config"]
    sizes = (config["size_a"], config["size_b"])
    schedule = model.schedule_candidates(n_cce, model.hash_start(config["rnti"], spec["sf"]))
    used = set()
    placed = []
    for request in spec["grants"]:
        payload_bits = sizes[request["size"]]
        options = []
        for candidate in schedule:
            if (candidate["size"], candidate["space"], candidate["level"]) != (
                    request["size"], request["space"], request["level"]):
                continue
            span = set(range(candidate["cce"], candidate["cce"] + candidate["level"]))
            if span & used:
                continue
            if not request["alias"] and any(
                    alias_prone(candidate, other, payload_bits + 16) for other in schedule
                    if sizes[other["size"]] == payload_bits):
                continue
            options.append(candidate)
        if isinstance(request["pick"], int):
            options = [candidate for candidate in options if candidate is schedule[request["pick"]]]
        if not options and request["optional"]:
            continue
        if not options:
            raise RuntimeError("subframe seed %d: no free candidate for %s" % (spec["seed"], request))
        chosen = pick_candidate(options, request["pick"], rng)
        used |= set(range(chosen["cce"], chosen["cce"] + chosen["level"]))
        payload = transmitter.random_payload(rng, payload_bits)
        placed.append(dict(chosen, payload=payload))
    return placed, schedule, used


def other_rnti(rng, rnti):
    while True:
        value = rng.randrange(0x003D, 0xFFF4)
        if value != rnti:
            return value


def place_others(spec, n_cce, schedule, used, rng):
    config = spec["config"]
    sizes = (config["size_a"], config["size_b"])
    pdcchs = []

    # decoys sit on our own candidates with another RNTI, so the CRC must reject them
    free = [entry for entry in schedule
            if not set(range(entry["cce"], entry["cce"] + entry["level"])) & used]
    for _ in range(spec["decoys"]):
        if not free:
            break
        entry = free.pop(rng.randrange(len(free)))
        span = set(range(entry["cce"], entry["cce"] + entry["level"]))
        if span & used:
            continue
        used |= span
        payload = transmitter.random_payload(rng, sizes[entry["size"]])
        pdcchs.append({"cce": entry["cce"], "level": entry["level"],
                       "bits": transmitter.encode_dci(payload, other_rnti(rng, config["rnti"]), entry["level"])})

    for _ in range(spec["others"]):
        for _ in range(50):
            level = (1, 2, 2, 4, 8)[rng.randrange(5)]
            if n_cce < level:
                continue
            first = level * rng.randrange(n_cce // level)
            span = set(range(first, first + level))
            if span & used:
                continue
            used |= span
            size = (sizes[0], sizes[1], 44)[rng.randrange(3)]
            payload = transmitter.random_payload(rng, size)
            pdcchs.append({"cce": first, "level": level,
                           "bits": transmitter.encode_dci(payload, other_rnti(rng, config["rnti"]), level)})
            break
    return pdcchs


# SUBFRAME BUILD

def build_subframe(spec):
    rng = random.Random(spec["seed"])
    config = spec["config"]
    n_rb = config["n_rb"]
    _, n_cce = control_size(config, spec["cfi"])

    grants, schedule, used = place_grants(spec, n_cce, rng)
    pdcchs = [{"cce": entry["cce"], "level": entry["level"],
               "bits": transmitter.encode_dci(entry["payload"], config["rnti"], entry["level"])}
              for entry in grants]
    pdcchs += place_others(spec, n_cce, schedule, used, rng)

    gains = transmitter.random_channel(rng)
    power = transmitter.mean_channel_power(gains, 12 * n_rb)
    amplitude = round(math.sqrt(spec["llr_level"] * (1 << config["llr_shift"]) / power))
    channel = {"gains": gains, "amplitude": amplitude, "sigma": spec["noise"] * amplitude,
               "order": spec["order"], "extra": spec["extra"]}
    words = transmitter.transmit_subframe(config, spec["sf"], spec["cfi"], pdcchs, channel, rng)
    results = {engines: model.receive_subframe(config, spec["sf"], words, engines) for engines in model.ENGINE_COUNTS}
    return {"spec": spec, "grants": grants, "words": words, "result": results[2], "results": results,
            "amplitude": amplitude}


def build_cases(names=None):
    specs = case_specs()
    built = {}
    for name, subframes in specs.items():
        if names and name not in names:
            continue
        built[name] = [build_subframe(spec) for spec in subframes]
    return built


# CASE FILES

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


# Only the three-engine files carry this line, so that the two-engine files stay byte for byte
# those of release 1.0. The case erasures came later, so all of its files carry a line of their
# own, which also names the search that picked its subframes.
GENERATED = "// generated by model/gen_cases.py, do not edit"
CASE_HEADERS = {
    "erasures": "// generated by model/gen_cases.py from the subframes that model/erasure_search.py picked, "
                "do not edit",
}


def subframe_line(built, engines):
    spec = built["spec"]
    config = spec["config"]
    result = built["results"][engines]
    registers = (config["cell_id"] & 0xFF, config["cell_id"] >> 8, BANDWIDTH_CODES[config["n_rb"]],
                 config["ng"], config["rnti"] & 0xFF, config["rnti"] >> 8,
                 config["size_a"], config["size_b"], config["llr_shift"])
    value = 0
    for index, register in enumerate(registers):
        value |= register << (24 + 8 * index)
    value |= spec["sf"] << 20
    value |= len(built["words"]) << 8
    value |= len(result["dci"]) << 2
    value |= (1 if result["sleep"] else 0) << 1
    return "%024x" % value


# Pair rounds of the candidate table in which both candidates pass. Decodes are in table order,
# which is schedule order.
def double_pass_rounds(decodes, engines=2):
    return sum(1 for unit, indices in model.candidate_table(decodes, engines)
               if unit == "pair" and len(indices) == 2 and all(decodes[index]["pass"] for index in indices))


def info_line(result, engines):
    scheduled = len(result["decodes"])
    return "%08x" % ((result["cfi"] << 28) | (result["l_ctrl"] << 24) | (result["n_cce"] << 16) | (scheduled << 8)
                     | double_pass_rounds(result["decodes"], engines))


def table_lines(result):
    return ["%04x" % ((entry["pass"] << 12) | (entry["engine"] << 8) | entry["round"]) for entry in result["decodes"]]


# The stimulus is shared. The expected words of the three-engine derivative, and its candidate
# table, go into a folder of their own inside the case.
def write_case(directory, subframes, name=None):
    shared = [CASE_HEADERS[name]] if name in CASE_HEADERS else []
    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "count.hex"), shared + ["%08x" % len(subframes)])
    write_lines(os.path.join(directory, "fft.hex"),
                shared + ["%036x" % ((symbol << 138) | (index << 128) | data)
                          for built in subframes for symbol, index, data in built["words"]])
    for engines in model.ENGINE_COUNTS:
        folder = directory if engines == 2 else os.path.join(directory, "engines%d" % engines)
        os.makedirs(folder, exist_ok=True)
        header = shared if engines == 2 or shared else [GENERATED]
        write_lines(os.path.join(folder, "subframes.hex"),
                    header + [subframe_line(built, engines) for built in subframes])
        write_lines(os.path.join(folder, "info.hex"),
                    header + [info_line(built["results"][engines], engines) for built in subframes])
        write_lines(os.path.join(folder, "dci.hex"),
                    header + ["%020x" % word for built in subframes for word in built["results"][engines]["dci"]])
        if engines != 2:
            write_lines(os.path.join(folder, "table.hex"),
                        header + [line for built in subframes for line in table_lines(built["results"][engines])])


# DUMPS

DUMP_README = """\
Intermediate results of the reference model
===========================================

Each folder <case>/<n>/ holds subframe n (from 0) of the case of the same name in
tests/cases. Hex files are $readmemh text, one word per line, lower-case, fixed width.

========================  =====================================================================
File                      Contents
========================  =====================================================================
summary.txt               cfi, l_ctrl, m_quad, n_cce, y (the hash Y of the subframe),
                          decodes, dci_words and sleep, one "name value" pair per line
pilots.hex                pilot table words 0 .. 2*N_RB-1, 32 digits
llr_combined.hex          LLR store words 0 .. ceil(M_quad/4)-1 before the descrambling pass
llr_descrambled.hex       the same words after the descrambling pass
schedule.txt              one line per decode in schedule order: index, first CCE, level,
                          size (0 = A, 1 = B), space (0 = common, 1 = UE), all decimal
soft_NN.hex               soft values x_s(i) of decode NN, one line per i = 0 .. K-1, 4 digits:
                          [14:10] x_2, [9:5] x_1, [4:0] x_0, 5-bit two's complement
decoded.txt               one line per decode: index, pass or fail, and the decoded bits
                          c(0 .. K-1) as 20 hex digits with c(0) at bit 79 and zeros below
dci.hex                   the expected DCI words of the subframe, 20 digits
========================  =====================================================================

LLR nibbles of bits n >= 8*M_quad in the last LLR store word are never written by the
block. They read 0 here and must be masked in a comparison.
"""


def write_dumps(directory, built_cases):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(DUMP_README)
    for name, subframes in built_cases.items():
        for number, built in enumerate(subframes):
            folder = os.path.join(directory, name, str(number))
            os.makedirs(folder, exist_ok=True)
            result = built["result"]
            decodes = result["decodes"]
            write_lines(os.path.join(folder, "summary.txt"), [
                "cfi %d" % result["cfi"], "l_ctrl %d" % result["l_ctrl"],
                "m_quad %d" % result["m_quad"], "n_cce %d" % result["n_cce"], "y %d" % result["y"],
                "decodes %d" % len(decodes), "dci_words %d" % len(result["dci"]),
                "sleep %d" % (1 if result["sleep"] else 0)])
            write_lines(os.path.join(folder, "pilots.hex"), ["%032x" % word for word in result["pilots"]])
            write_lines(os.path.join(folder, "llr_combined.hex"),
                        ["%032x" % word for word in result["llr_combined"]])
            write_lines(os.path.join(folder, "llr_descrambled.hex"),
                        ["%032x" % word for word in result["llr_descrambled"]])
            write_lines(os.path.join(folder, "schedule.txt"), [
                "%d %d %d %d %d" % (index, entry["cce"], entry["level"], entry["size"],
                                    1 if entry["space"] == "ue" else 0)
                for index, entry in enumerate(decodes)])
            results = []
            for index, entry in enumerate(decodes):
                x0, x1, x2 = entry["soft"]
                write_lines(os.path.join(folder, "soft_%02d.hex" % index), [
                    "%04x" % (((c & 0x1F) << 10) | ((b & 0x1F) << 5) | (a & 0x1F))
                    for a, b, c in zip(x0, x1, x2)])
                bits = 0
                for i, bit in enumerate(entry["decoded"]):
                    bits |= bit << (79 - i)
                results.append("%d %s %020x" % (index, "pass" if entry["pass"] else "fail", bits))
            write_lines(os.path.join(folder, "decoded.txt"), results)
            write_lines(os.path.join(folder, "dci.hex"), ["%020x" % word for word in result["dci"]])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="folder for the case files")
    parser.add_argument("--dumps", help="folder for the intermediate dumps")
    parser.add_argument("--case", action="append", help="build only this case (repeatable)")
    arguments = parser.parse_args()
    if not arguments.out and not arguments.dumps:
        parser.error("give --out, --dumps or both")

    built_cases = build_cases(arguments.case)
    for name, subframes in built_cases.items():
        if arguments.out:
            write_case(os.path.join(arguments.out, name), subframes, name)
        decodes = sum(len(built["result"]["decodes"]) for built in subframes)
        words = [sum(len(built["results"][engines]["dci"]) for built in subframes) for engines in model.ENGINE_COUNTS]
        print("%-10s %2d subframes %4d decodes %s" % (name, len(subframes), decodes, ", ".join(
            "%3d DCI words with %d engines" % (count, engines) for count, engines in zip(words, model.ENGINE_COUNTS))))
    if arguments.dumps:
        write_dumps(arguments.dumps, built_cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
