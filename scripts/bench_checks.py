#!/usr/bin/env python3
"""Checks that a bench run executed, from its Verilator line-coverage file.

A check is an if statement of the bench whose branch calls fail() directly (the innermost
branch that holds the fail line), counted once for each time either arm runs.
"""
import re, sys, collections

def points(path):
    for raw in open(path, 'rb').read().decode('latin-1').splitlines():
        m = re.match(r"C '(.*)' (\d+)$", raw)
        if not m:
            continue
        fields = dict(f.split('\x02', 1) for f in m.group(1).split('\x01') if '\x02' in f)
        yield fields, int(m.group(2))

def lines_of(spec):
    out = set()
    for part in spec.split(','):
        if '-' in part:
            a, b = part.split('-')
            out.update(range(int(a), int(b) + 1))
        elif part:
            out.add(int(part))
    return out

def main(cov, sources):
    if not sources:
        sys.exit("usage: bench_checks.py COVERAGE.dat BENCH_FILES..")
    text = {}
    for s in sources:
        text[s.split('/')[-1]] = open(s).read().splitlines()
    branch = collections.defaultdict(dict)
    for f, n in points(cov):
        name = f.get('f', '').split('/')[-1]
        if name not in text or f.get('t') != 'branch':
            continue
        key = (name, f.get('h', ''), int(f['l']))
        arm = f.get('o')
        entry = branch[key].setdefault(arm, [0, set()])
        entry[0] += n
        entry[1] |= lines_of(f.get('S', ''))
    # innermost branch arm that holds each fail line
    owners = collections.defaultdict(set)
    by_file = collections.defaultdict(list)
    for key, arms in branch.items():
        for arm, (n, lines) in arms.items():
            by_file[(key[0], key[1])].append((key[2], lines))
    for (name, hier), arms in by_file.items():
        for number, line in enumerate(text[name], 1):
            if not re.search(r'\bfail\(', line) or re.search(r'function automatic void fail', line):
                continue
            holders = [l for l, lines in arms if number in lines and l <= number]
            if holders:
                owners[(name, hier)].add(max(holders))
    total = 0
    sites = 0
    for (name, hier), ifs in owners.items():
        for l in ifs:
            arms = branch[(name, hier, l)]
            executed = sum(v[0] for v in arms.values())
            total += executed
            sites += executed > 0
    if not sites:
        sys.exit(f"no check of the bench was reached in {cov}")
    print(f"checks {total} sites {sites}")

main(sys.argv[1], sys.argv[2:])
