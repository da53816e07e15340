#!/usr/bin/env python3
"""Usage: check_base_cases.py BASE_CASES ECO_CASES

Each base case must come back unchanged in the ECO file, with a gain-drop
count of 0 added to its case line.
"""

import sys


def read_cases(path):
    cases = []
    for line in open(path):
        words = line.split()
        if not words or words[0] in ("#", "end"):
            continue
        if words[0] == "case":
            cases.append([words])
        elif cases:
            cases[-1].append(words)
    return cases


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base = read_cases(sys.argv[1])
    eco = read_cases(sys.argv[2])
    if not base:
        sys.exit("FAIL no cases in %s" % sys.argv[1])
    if len(eco) < len(base):
        sys.exit("FAIL %d ECO cases for %d base cases" % (len(eco), len(base)))

    failures = 0
    for index, (old, new) in enumerate(zip(base, eco)):
        if new[0] != old[0] + ["0"]:
            print("FAIL case %d: header %s, base %s" % (index, " ".join(new[0]), " ".join(old[0])))
            failures += 1
        elif new[1:] != old[1:]:
            line = next(i for i, (a, b) in enumerate(zip(old[1:] + [[]], new[1:] + [[]])) if a != b)
            print("FAIL case %d: line %d differs from the base revision" % (index, line + 1))
            failures += 1

    extra = eco[len(base):]
    counts = sorted({int(case[0][9]) for case in extra})
    print("%d base cases compared, %d differ; %d ECO cases with counts %s"
          % (len(base), failures, len(extra), " ".join(str(count) for count in counts)))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
