#!/usr/bin/env python3
import argparse
import re
import sys


def read_lines(path):
    try:
        return open(path, errors="replace").read().splitlines()
    except OSError as error:
        print(f"latency: cannot read {path}: {error}")
        return None


def verdict_cycles(path):
    lines = read_lines(path)
    if lines is None:
        return None
    if "BENCH PASS" not in [line.strip() for line in lines] or any("BENCH FAIL" in line for line in lines):
        print(f"latency: {path} is not a passing bench run")
        return None
    figures = [int(match.group(1)) for line in lines
               for match in [re.match(r"FIGURE verdict_cycles (\d+)$", line.strip())] if match]
    if not figures:
        print(f"latency: {path} prints no verdict_cycles figure")
        return None
    return max(figures)


def sleep_cycles(path):
    lines = read_lines(path)
    if lines is None:
        return None
    figures = [int(match.group(1)) for line in lines
               for match in [re.search(r"sleep_req rose at most (\d+) cycles after the last result \((\d+) sleeps\)",
                                       line)] if match and int(match.group(2)) > 0]
    if not figures:
        print(f"latency: {path} gives no measured sleep latency")
        return None
    return max(figures)


def decode_cycles(path):
    lines = read_lines(path)
    if lines is None:
        return None
    if not any(re.match(r"PASS:? decoder_tb\b", line) for line in lines):
        print(f"latency: {path} is not a passing decoder bench run")
        return None
    figures = [int(match.group(1)) for line in lines
               for match in [re.search(r"44 decodes took at most (\d+) cycles from fe_done", line)] if match]
    if not figures:
        print(f"latency: {path} gives no measured decode time")
        return None
    return max(figures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench-log", required=True)
    parser.add_argument("--unit-log", required=True)
    parser.add_argument("--verdict-limit", type=int, required=True)
    parser.add_argument("--sleep-limit", type=int, required=True)
    parser.add_argument("--decode-log", required=True)
    parser.add_argument("--decode-limit", type=int, required=True)
    arguments = parser.parse_args()

    failures = 0
    rows = [("verdict after the last control RE", verdict_cycles(arguments.bench_log), arguments.verdict_limit),
            ("sleep after the final CRC result", sleep_cycles(arguments.unit_log), arguments.sleep_limit),
            ("44 decodes after fe_done", decode_cycles(arguments.decode_log), arguments.decode_limit)]
    for name, figure, limit in rows:
        if figure is None:
            print(f"FAIL {name}: no figure")
            failures += 1
        elif figure > limit:
            print(f"FAIL {name}: {figure} cycles (limit {limit})")
            failures += 1
        else:
            print(f"PASS {name}: {figure} cycles (limit {limit})")

    if failures:
        print(f"FAIL latency ({failures} of {len(rows)} bounds)")
        sys.exit(1)
    print(f"PASS latency (verdict {rows[0][1]} cycles, sleep {rows[1][1]} cycles, 44 decodes {rows[2][1]} cycles)")


if __name__ == "__main__":
    main()
