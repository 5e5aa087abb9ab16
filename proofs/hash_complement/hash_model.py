#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import pdcch_model as model  # noqa: E402

PRIME = 65537
FACTOR = 39827
MASK17 = (1 << 17) - 1
MASK18 = (1 << 18) - 1
RNTIS = 1 << 16


# Every RNTI at once. One doubling and one add cycle per factor bit, from bit 15 down, for sf + 1 rounds. Each
# register takes its next value from the values of the cycle before, as on a clock edge.
def hash_result(sf, complement_start, mutant):
    y = np.arange(RNTIS, dtype=np.int64)
    total = np.zeros(RNTIS, np.int64)
    complement = np.full(RNTIS, complement_start, np.int64)
    add = 0
    bit = 15
    rounds = sf + 1
    while True:
        added = (total + y) & MASK18
        wrapped = (total - complement) & MASK18
        if (FACTOR >> bit) & 1:
            product = np.where((wrapped >> 17) & 1, added, wrapped) & MASK17
        else:
            product = total
        load_complement = (add == 1) if mutant else (add == 0)
        complement_next = (PRIME - y) & MASK17 if load_complement else complement
        if add == 0:
            doubled = (total << 1) & MASK18
            total = np.where(doubled >= PRIME, doubled - PRIME, doubled) & MASK17
        else:
            if bit == 0:
                y = product
                total = np.zeros(RNTIS, np.int64)
                if rounds == 1:
                    return y
                rounds -= 1
            else:
                total = product
            bit = (bit - 1) & 15
        complement = complement_next
        add ^= 1


def main():
    parser = argparse.ArgumentParser(
        description="hash registers of candidate_scheduler, as designed and with the complement loaded in the add cycles")
    parser.add_argument("--starts", default="1,2,65536,65537,131071",
                        help="power-up complements from which the mutant must give Y for every RNTI")
    arguments = parser.parse_args()
    starts = [int(value, 0) for value in arguments.starts.split(",")]
    failures = 0

    # In the first add cycle of a round the sum is 0, so the product is Y for every nonzero
    # complement and 0 for a zero complement. Bit 15 of the factor is set.
    complements = np.arange(1 << 17, dtype=np.int64)
    first_product_is_y = ((-complements) & MASK18) >> 17 == 1
    nonzero_ok = bool(first_product_is_y[1:].all())
    zero_ok = not bool(first_product_is_y[0])
    print("first add of a round: product Y for all %d nonzero complements %s, 0 for complement 0 %s" % (
        (1 << 17) - 1, "yes" if nonzero_ok else "NO", "yes" if zero_ok else "NO"))
    failures += (not nonzero_ok) + (not zero_ok) + (not (FACTOR >> 15) & 1)

    # A written complement is 65537 - Y with Y at most 65536, so it is never 0.
    written_nonzero = bool(((PRIME - np.arange(PRIME, dtype=np.int64)) & MASK17).all())
    print("written complements 65537 - Y for Y = 0 .. 65536 all nonzero: %s" % ("yes" if written_nonzero else "NO"))
    failures += not written_nonzero

    for sf in range(10):
        expected = np.array([model.hash_start(rnti, sf) for rnti in range(RNTIS)], dtype=np.int64)
        design_ok = all((hash_result(sf, start, False) == expected).all() for start in [0] + starts)
        mutant_ok = all((hash_result(sf, start, True) == expected).all() for start in starts)
        wrong_from_zero = int((hash_result(sf, 0, True) != expected).sum())
        print("sf %d: design gives Y from complements 0 and %s: %s; mutant gives Y from %s: %s; "
              "mutant from complement 0 wrong for %d RNTIs" % (
                  sf, arguments.starts, "yes" if design_ok else "NO", arguments.starts,
                  "yes" if mutant_ok else "NO", wrong_from_zero))
        failures += (not design_ok) + (not mutant_ok) + (wrong_from_zero == 0)

    if failures:
        print("FAIL hash model: %d of the expected results differ" % failures)
        return 1
    print("PASS hash model: the mutant gives every RNTI's Y unless the complement powers up at 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
