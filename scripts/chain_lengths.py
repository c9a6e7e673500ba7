#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chain_lengths.py : scan chain lengths of two chain files compared
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CHAIN = re.compile(r"chain (\S+) (\S+) (\S+) (\d+) (\d+)")
ELEMENT = re.compile(r"  (flop|partition) \S.*")


def fail(level, message):
    print(f"FAIL chain_lengths {level}: {message}")
    sys.exit(1)


def read_chains(level, path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(level, f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        match = CHAIN.fullmatch(line)
        if match:
            if match.group(1) in chains:
                fail(level, f"{path}:{number}: chain {match.group(1)} a second time")
            chains[match.group(1)] = (int(match.group(4)), int(match.group(5)))
        elif not ELEMENT.fullmatch(line) or not chains:
            fail(level, f"{path}:{number}: unparsed line '{line}'")
    if not chains:
        fail(level, f"{path} holds no chains")
    return chains


parser = argparse.ArgumentParser(description="Compare the scan chain lengths of two chain files.")
parser.add_argument("--level", required=True)
parser.add_argument("--start", required=True, help="chains.txt of the start database")
parser.add_argument("--spared", required=True, help="chains.txt of the spared database")
arguments = parser.parse_args()

start = read_chains(arguments.level, arguments.start)
spared = read_chains(arguments.level, arguments.spared)

problems = []
for name in sorted(set(start) | set(spared), key=lambda name: (len(name), name)):
    if name not in spared:
        problems.append(f"chain {name} is missing from the spared database")
        continue
    if name not in start:
        problems.append(f"chain {name} is new in the spared database")
        continue
    (start_length, start_inversions), (length, inversions) = start[name], spared[name]
    print(f"chain_lengths: chain {name}, {start_length} flops at the start, {length} spared")
    if length != start_length:
        problems.append(f"chain {name} has {length} flops, {start_length} at the start")
    if inversions != start_inversions:
        problems.append(f"chain {name} has {inversions} inversions, {start_inversions} at the start")

if problems:
    for problem in problems:
        print(f"chain_lengths: {problem}")
    fail(arguments.level, f"{len(problems)} problems, {problems[0]}")
print(f"PASS chain_lengths {arguments.level}: {len(start)} chains of the same length and inversions as at the start")
