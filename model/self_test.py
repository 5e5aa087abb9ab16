#!/usr/bin/env python3
import random
import sys

import gen_cases
import pdcch_model as model
import transmitter

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# ROUNDING

def test_rounding():
    vectors = ((3, 1, 2), (-3, 1, -2), (1, 1, 1), (-1, 1, -1), (5, 2, 1), (6, 2, 2), (-6, 2, -2),
               (-5, 2, -1), (7, 0, 7), ((3 << 21) - (1 << 20), 21, 3), (-(5 << 21) - (1 << 20), 21, -6))
    for value, shift, expected in vectors:
        check(model.rnd(value, shift) == expected, "rnd(%d, %d) != %d" % (value, shift, expected))
    check(model.llr(100 << 22, 22) == 7 and model.llr(-(100 << 22), 22) == -7, "LLR saturation")


# CRC

def test_crc():
    bits = [(byte >> (7 - i)) & 1 for byte in b"123456789" for i in range(8)]
    check(model.crc16(bits) == 0x31C3, "CRC-16 of 123456789 is %04x, expected 31c3" % model.crc16(bits))

    rng = random.Random(1)
    for size in range(12, 65):
        payload = transmitter.random_payload(rng, size)
        rnti = rng.randrange(1 << 16)
        coded = transmitter.attach_crc(payload, rnti)
        check(model.crc_passes(coded, size, rnti), "CRC attach and check disagree at size %d" % size)
        check(not model.crc_passes(coded, size, rnti ^ 0x0100), "CRC passes under a wrong RNTI")


# GOLD SEQUENCE

def direct_gold(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(1600 + length):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(length)]


def test_gold():
    c_inits = (0, 1, 0x7FFFFFFF, model.crs_c_init(503, 9), model.pcfich_c_init(301, 4),
               model.pdcch_c_init(0, 0), model.pdcch_c_init(511, 9))
    for c_init in c_inits:
        for length in (1, 27, 28, 29, 440, 6400):
            check(model.gold_sequence(c_init, length) == direct_gold(c_init, length),
                  "Gold sequence differs at c_init %d, length %d" % (c_init, length))


# INTERLEAVERS

def direct_matrix_order(count):
    rows = -(-count // 32)
    matrix = [[None] * 32 for _ in range(rows)]
    dummies = 32 * rows - count
    for position in range(32 * rows):
        matrix[position // 32][position % 32] = None if position < dummies else position - dummies
    order = []
    for column in model.PERMUTATION:
        for row in range(rows):
            if matrix[row][column] is not None:
                order.append(matrix[row][column])
    return order


def test_interleaver():
    for m_quad in range(1, 801):
        wbar = model.interleaver_order(m_quad)
        check(wbar == direct_matrix_order(m_quad), "REG interleaver differs at M_quad %d" % m_quad)
        for cell_id in (0, 7, 503):
            expected = [wbar[(m + cell_id) % m_quad] for m in range(m_quad)]
            if not check(transmitter.interleave_quads(m_quad, cell_id) == expected,
                         "cyclic shift differs at M_quad %d, cell %d" % (m_quad, cell_id)):
                return
    for k_bits in range(28, 81):
        labelled = [[(stream, i) for i in range(k_bits)] for stream in range(3)]
        check(list(model.circular_buffer(k_bits)) == transmitter.rate_match(labelled, 3 * k_bits),
              "circular buffer differs at K %d" % k_bits)


# VITERBI

def reference_viterbi(soft):
    # Written from the trellis forward, state by state, to check the model's shuffle form.
    k_bits = len(soft[0])
    taps = transmitter.GENERATOR_TAPS

    def outputs(state, u):
        history = [u] + [(state >> (5 - j)) & 1 for j in range(6)]
        return [sum(history[delay] for delay in tap) & 1 for tap in taps]

    def run(metrics, i):
        offers = {}
        for state in range(64):
            for u in range(2):
                branch = sum(-soft[s][i] if bit else soft[s][i] for s, bit in enumerate(outputs(state, u)))
                following = (u << 5) | (state >> 1)
                offers.setdefault(following, {})[state & 1] = (metrics[state] + branch) % 1024
        chosen, decisions = [0] * 64, [0] * 64
        for following, offer in offers.items():
            difference = (offer[1] - offer[0]) % 1024
            decisions[following] = 1 if 0 < difference < 512 else 0
            chosen[following] = offer[decisions[following]]
        return chosen, decisions

    metrics = [0] * 64
    for i in range(k_bits):
        metrics, _ = run(metrics, i)
    history = []
    for i in range(k_bits):
        metrics, decisions = run(metrics, i)
        history.append(decisions)
    best = 0
    for state in range(64):
        if 0 < (metrics[state] - metrics[best]) % 1024 < 512:
            best = state
    bits = []
    state = best
    for i in reversed(range(k_bits)):
        bits.insert(0, state >> 5)
        state = ((state % 32) << 1) | history[i][state]
    return bits


def test_viterbi():
    rng = random.Random(2)
    inputs = [[[0] * 28 for _ in range(3)], [[1] * 44 for _ in range(3)]]
    for k_bits, spread in ((28, 1), (43, 2), (47, 12), (80, 12), (80, 3), (60, 7)):
        inputs.append([[rng.randint(-spread, spread) for _ in range(k_bits)] for _ in range(3)])
    for soft in inputs:
        check(model.viterbi_decode(soft) == reference_viterbi(soft),
              "Viterbi differs from the reference at K %d" % len(soft[0]))


def test_cfi_tie():
    check(model.decode_cfi([0] * 32, 0, 0) == 1, "CFI tie does not take the smaller CFI")


# ROUND TRIP

def round_trip_expected(payload_bits, level):
    # Above 53 payload bits, 72 coded bits are too few for a unique tail-biting path,
    # and even noiseless level-1 decodes fail.
    return level > 1 or payload_bits <= 53


def test_round_trip():
    rng = random.Random(3)
    for payload_bits in range(12, 65):
        for level in model.LEVELS:
            rnti = rng.randrange(0x003D, 0xFFF4)
            payload = transmitter.random_payload(rng, payload_bits)
            coded = transmitter.encode_dci(payload, rnti, level)
            llrs = [-7 if bit else 7 for bit in coded]
            decoded = model.viterbi_decode(model.derate_match(llrs, payload_bits + 16))
            recovered = model.crc_passes(decoded, payload_bits, rnti) and decoded[:payload_bits] == payload
            if round_trip_expected(payload_bits, level):
                check(recovered, "round trip fails at size %d, level %d" % (payload_bits, level))


# CASES

def describe(entry):
    return "CCE %d L%d size %d %s" % (entry["cce"], entry["level"], entry["size"], entry["space"])


def is_alias(entry, intended, sizes):
    for grant in intended:
        if sizes[grant["size"]] != sizes[entry["size"]] or grant["payload"] != entry["payload"]:
            continue
        if gen_cases.overlaps(entry["cce"], entry["level"], grant["cce"], grant["level"]):
            return True
    return False


def test_candidate_table():
    # 22 candidates of each size
    schedule = [{"size": size} for size in (0, 1) for _ in range(22)]
    pair = model.candidate_table(schedule, 2)
    check(all(unit == "pair" and len(indices) == 2 for unit, indices in pair) and len(pair) == 22,
          "two engines: %d rounds, expected 22 pair rounds of two" % len(pair))
    rounds = model.candidate_table(schedule, 3)
    units = [unit for unit, _ in rounds]
    check(units == ["pair", "third"] * 15, "three engines: units %s, expected 15 pair and 15 third rounds in turn" % units)
    check(rounds[:3] == [("pair", [0, 1]), ("third", [2]), ("pair", [3, 4])], "three engines: first rounds %s" % rounds[:3])
    check(rounds[14:16] == [("pair", [21]), ("third", [22])], "three engines: the rounds at the size change are %s"
          % rounds[14:16])
    for engines in model.ENGINE_COUNTS:
        order = model.table_order(model.candidate_table(schedule, engines))
        check(order == list(range(len(schedule))), "%d engines: table order differs from schedule order" % engines)
    places = model.round_places(rounds)
    check(places[11] == (2, 3) and places[12] == (0, 4) and places[13] == (1, 4),
          "three engines: candidates 11 to 13 in %s, expected third round 4 and pair round 5" % places[11:14])

    # rounds with two passes, which only the pair has
    decodes = [{"size": size, "pass": True} for size in (0, 0, 0, 0, 0, 0, 1, 1)]
    counts = [gen_cases.double_pass_rounds(decodes, engines) for engines in model.ENGINE_COUNTS]
    check(counts == [4, 3], "rounds with two passes: %s, expected 4 with two engines and 3 with three" % counts)

    try:
        model.candidate_table(schedule, 4)
        check(False, "four engines accepted")
    except ValueError:
        pass


def test_double_pass_rounds():
    # The size A list has an odd length, so its last candidate runs alone and is not paired
    # with the first candidate of size B.
    decodes = [{"size": size, "pass": passed}
               for size, passed in ((0, True), (0, True), (0, False), (1, True), (1, True))]
    count = gen_cases.double_pass_rounds(decodes)
    check(count == 2, "%d rounds with two passes counted, expected 2" % count)


def test_abandoned_verdict():
    decodes = [{"payload": [1, 0, 1], "cce": cce, "level": 1, "size": 0, "space": "ue", "pass": passed}
               for cce, passed in ((0, True), (1, False), (2, True), (3, True))]
    full = model.verdict(decodes, 5)
    check([word & 1 for word in full] == [0, 0, 1], "full subframe: flags %s" % [word & 1 for word in full])
    cut = model.abandoned_verdict(decodes, 5, 3)
    check(len(cut) == 2 and cut[0] == full[0] and cut[1] == full[1] | 1,
          "abandoned after three results: %d words, or the held grant without its flag" % len(cut))
    check(model.abandoned_verdict(decodes, 5, 0) == [], "abandoned before any result: words sent")


def test_cases():
    totals = {"grants": 0, "aliases": 0, "subframes": 0, "lossy": 0, "lossy_recovered": 0}
    lossy = {}
    for name, subframes in gen_cases.build_cases().items():
        lossy[name] = [0, 0]
        for number, built in enumerate(subframes):
            where = "%s/%d" % (name, number)
            spec, result, intended = built["spec"], built["result"], built["grants"]
            config = spec["config"]
            sizes = (config["size_a"], config["size_b"])
            totals["subframes"] += 1

            check(result["cfi"] == spec["cfi"], "%s: CFI %d decoded, %d sent" % (where, result["cfi"], spec["cfi"]))
            passed = [entry for entry in result["decodes"] if entry["pass"]]
            for grant in intended:
                found = [entry for entry in passed if (entry["cce"], entry["level"], entry["size"], entry["space"],
                                                        entry["payload"]) == (grant["cce"], grant["level"], grant["size"],
                                                                              grant["space"], grant["payload"])]
                if spec.get("lossy"):
                    check(len(found) <= 1, "%s: grant at %s recovered %d times" % (where, describe(grant), len(found)))
                    lossy[name][0] += 1
                    lossy[name][1] += len(found)
                    continue
                check(len(found) == 1, "%s: grant at %s recovered %d times" % (where, describe(grant), len(found)))
                totals["grants"] += 1
            for entry in passed:
                if any(entry["cce"] == grant["cce"] and entry["level"] == grant["level"]
                       and entry["size"] == grant["size"] for grant in intended):
                    continue
                if check(is_alias(entry, intended, sizes), "%s: unexpected pass at %s" % (where, describe(entry))):
                    totals["aliases"] += 1
            check(result["sleep"] == (not passed), "%s: sleep flag" % where)
            check(len(result["dci"]) == len(passed), "%s: DCI word count" % where)
            if result["dci"]:
                check(result["dci"][-1] & 1 and not any(word & 1 for word in result["dci"][:-1]),
                      "%s: last-grant flag" % where)

            keys = [(entry["cce"], entry["level"], entry["size"]) for entry in result["decodes"]]
            check(len(keys) == len(set(keys)), "%s: a candidate is decoded twice" % where)

            # every engine count takes the results in schedule order, so the words agree
            for engines, other in built["results"].items():
                check(model.table_order(other["rounds"]) == list(range(len(other["decodes"]))),
                      "%s: %d engines take results out of schedule order" % (where, engines))
                check(other["dci"] == result["dci"] and other["sleep"] == result["sleep"],
                      "%s: %d engines give other DCI words or sleep flag" % (where, engines))

    # Subframes near the decoding limit must lose some of their grants and keep others.
    for name, (sent, recovered) in lossy.items():
        if sent:
            check(0 < recovered < sent, "%s: %d of %d grants near the decoding limit recovered" % (name, recovered, sent))
            totals["lossy"] += sent
            totals["lossy_recovered"] += recovered

    worst = gen_cases.build_cases(["worst"])["worst"][0]["result"]
    check(len(worst["decodes"]) == 44, "worst: %d decodes scheduled" % len(worst["decodes"]))
    check(worst["decodes"][-1]["pass"], "worst: the last candidate does not pass")

    # The backpressure run needs a subframe with a full queue while a second result waits.
    multi = gen_cases.build_cases(["multi"])["multi"]
    most = max(gen_cases.double_pass_rounds(built["result"]["decodes"]) for built in multi)
    check(most >= 2, "multi: at most %d rounds with two passes in a subframe" % most)

    # The derivative's stall phases need passes on both units next to each other, a pair round with
    # two, the last candidate, and more passes than the presented word, four queued and the held grant.
    built_stalls = gen_cases.build_cases(["stalls"])["stalls"]
    stalls = built_stalls[0]["results"][3]
    passes = [entry for entry in stalls["decodes"] if entry["pass"]]
    engines = [entry["engine"] for entry in passes]
    check(len(stalls["decodes"]) == 44, "stalls: %d decodes scheduled" % len(stalls["decodes"]))
    check(len(passes) > 6, "stalls: %d passes, at least 7 needed" % len(passes))
    check(any(pair == (2, 0) for pair in zip(engines, engines[1:])),
          "stalls: no pass of the third engine followed by one of the pair")
    check(gen_cases.double_pass_rounds(stalls["decodes"], 3) >= 1, "stalls: no pair round with two passes")
    check(stalls["decodes"][-1]["pass"], "stalls: the last candidate does not pass")

    # At the size change the pair decodes candidate 21 alone and the third engine candidate 22.
    # Both must pass, and size B must be the shorter.
    boundary = built_stalls[2]
    config, decodes = boundary["spec"]["config"], boundary["results"][3]["decodes"]
    check(decodes[21]["engine"] == 0 and decodes[22]["engine"] == 2 and decodes[21]["pass"] and decodes[22]["pass"]
          and config["size_a"] > config["size_b"],
          "stalls/2: candidates 21 and 22 are not passes of the pair and the third engine with a shorter size B")
    return totals


# SINGLE ERASURES
# Cell 80s + r of a de-rate-matcher's soft buffer holds entry r of stream s, and LLR j adds into
# entry j mod 3K. Cell 120 is group 15, slot 0.

def erase_cell(llrs, k_bits, cell):
    entry = (cell // 80) * k_bits + cell % 80
    return tuple(0 if j % (3 * k_bits) == entry else value for j, value in enumerate(llrs))


def test_erasures():
    turned_by_cell_120 = 0
    for number, built in enumerate(gen_cases.build_cases(["erasures"])["erasures"]):
        config, result = built["spec"]["config"], built["results"][3]
        sizes = (config["size_a"], config["size_b"])
        llrs = [model.signed((word >> (4 * nibble)) & 0xF, 4) for word in result["llr_descrambled"]
                for nibble in range(32)]
        turned = set()
        for entry in result["decodes"]:
            if entry["engine"] != 2 or not entry["pass"]:
                continue
            payload_bits = sizes[entry["size"]]
            k_bits = payload_bits + 16
            segment = llrs[72 * entry["cce"]:72 * (entry["cce"] + entry["level"])]
            for cell in [120] + list(range(240)):
                if cell % 80 >= k_bits or (cell // 80) * k_bits + cell % 80 >= len(segment):
                    continue
                _, decoded = model.decode_candidate(erase_cell(segment, k_bits, cell), k_bits)
                if not model.crc_passes(decoded, payload_bits, config["rnti"]):
                    turned.add(cell)
                    break
        check(turned, "erasures/%d: no pass of the third engine fails with one soft value erased" % number)
        turned_by_cell_120 += 120 in turned
    check(turned_by_cell_120 >= 2, "erasures: cell 120 turns a pass of the third engine in %d subframes, 2 needed"
          % turned_by_cell_120)


def main():
    test_rounding()
    test_crc()
    test_gold()
    test_interleaver()
    test_viterbi()
    test_abandoned_verdict()
    test_cfi_tie()
    test_round_trip()
    test_double_pass_rounds()
    test_candidate_table()
    test_erasures()
    totals = test_cases()
    for message in failures:
        print("FAIL " + message)
    print("%d subframes, %d grants recovered, %d of %d grants near the decoding limit recovered, "
          "%d alias decodes, %d failures"
          % (totals["subframes"], totals["grants"], totals["lossy_recovered"], totals["lossy"],
             totals["aliases"], len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
