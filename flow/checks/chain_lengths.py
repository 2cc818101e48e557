#!/usr/bin/env python3
import argparse
import re
import sys

PORT_CHAINS = 36
JOINED_CHAINS = 32
PARTITION_CHAINS = 8

def read_partition(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[1])
    if sorted(lengths) != list(range(PARTITION_CHAINS)):
        sys.exit(f"{path}: expected chains 0 to {PARTITION_CHAINS - 1}, found {sorted(lengths)}")
    return lengths


def read_top(path, partition):
    lengths = {}
    problems = []
    columns = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["chain"]:
                columns = fields
                continue
            if not fields or not fields[0].isdigit() or fields[1] == "chains":
                continue
            if columns is None or not {"south", "north", "trim", "flops"} <= set(columns):
                sys.exit(f"{path}: no header naming the south, north, trim and flops columns")
            row = dict(zip(columns, fields))
            if not all(re.fullmatch(r"\d+|-", row[name]) for name in ("south", "north", "trim", "flops")):
                sys.exit(f"{path}: cannot read '{line.rstrip()}'")
            chain = int(row["chain"])
            south, north, trim, flops = row["south"], row["north"], int(row["trim"]), int(row["flops"])
            if chain < JOINED_CHAINS:
                expected = partition[chain % PARTITION_CHAINS]
                if south == "-" or north == "-" or int(south) != expected or int(north) != expected:
                    problems.append(f"chain {chain}: partition segments {south} and {north}, "
                                    f"the partition's chain {chain % PARTITION_CHAINS} has {expected}")
                    continue
                length = int(south) + int(north) + trim
            else:
                if south != "-" or north != "-" or trim != flops:
                    problems.append(f"chain {chain}: a top chain must hold only its own {flops} flops")
                length = flops
            lengths[chain] = length
    if sorted(lengths) != list(range(PORT_CHAINS)):
        problems.append(f"expected port chains 0 to {PORT_CHAINS - 1}, found {len(lengths)}")
    if problems:
        sys.exit("\n".join(f"{path}: {problem}" for problem in problems))
    return lengths


def main():
    parser = argparse.ArgumentParser(description="expected length of every port chain, for the scan flush bench")
    parser.add_argument("--top", required=True, help="the top's stitch report")
    parser.add_argument("--partition", required=True, help="the partition's stitch report")
    parser.add_argument("--out", required=True, help="one hexadecimal length a line, chain 0 first")
    parser.add_argument("--adjust", default=[], action="append", metavar="CHAIN:DELTA",
                        help="changes a chain's expected length, to see the bench fail")
    args = parser.parse_args()

    lengths = read_top(args.top, read_partition(args.partition))
    for item in args.adjust:
        chain, delta = (int(value) for value in item.split(":"))
        lengths[chain] += delta

    with open(args.out, "w") as handle:
        for chain in range(PORT_CHAINS):
            handle.write(f"{lengths[chain]:x}\n")
    print(f"{PORT_CHAINS} chains of {min(lengths.values())} to {max(lengths.values())} flops, written to {args.out}")


if __name__ == "__main__":
    main()
