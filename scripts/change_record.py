#!/usr/bin/env python3
"""Copies a testbench case with the offset of its first expected match record moved by one byte."""

import argparse
import sys

OP_EXPECT = 0x05
EXPECT_RECORD = 0
RULE_LOST = 8191


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.case) as f:
        lines = f.read().splitlines()

    for number, line in enumerate(lines):
        if line.startswith("//"):
            continue
        word = int(line, 16)
        kind = (word >> 53) & 0x7
        rule = (word >> 24) & 0x1FFF
        if word >> 56 == OP_EXPECT and kind == EXPECT_RECORD and rule != RULE_LOST:
            lines[number] = f"{word ^ 1:016x}"
            break
    else:
        sys.exit(f"{args.case}: no expected match record")

    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")
    print(f"{args.out}: line {number + 1} changed from {line} to {lines[number]}")


if __name__ == "__main__":
    main()
