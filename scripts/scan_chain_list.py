#!/usr/bin/env python3
# ============================================================================
# scan_chain_list.py : chain lengths from the stitch reports
# ============================================================================

import re
import sys
from pathlib import Path

HEADER = re.compile(r"^chain\s+tree\s+flops\s+first \.\. last$")
ENTRY = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+) \.\. (\S+)$")


def read_report(path, offset, lengths):
    if not Path(path).is_file():
        sys.exit("scan_chain_list.py: missing %s" % path)
    lines = Path(path).read_text().splitlines()
    if not lines or not HEADER.match(lines[0].strip()):
        sys.exit("scan_chain_list.py: %s:1: not a chain report header" % path)
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = ENTRY.match(line.strip())
        if not match:
            sys.exit("scan_chain_list.py: %s:%d: unparsed line: %s" % (path, number, line.strip()))
        chain = int(match.group(1)) + offset
        flops = int(match.group(3))
        if chain in lengths:
            sys.exit("scan_chain_list.py: %s:%d: chain %d listed twice" % (path, number, chain))
        if flops == 0:
            sys.exit("scan_chain_list.py: %s:%d: chain %d is empty" % (path, number, chain))
        lengths[chain] = flops


def main():
    # Each report is given as FILE:OFFSET, the offset being added to its
    # chain numbers, which maps a partition's chains onto the top's pins.
    if len(sys.argv) < 4:
        sys.exit("usage: scan_chain_list.py CHAINS OUTPUT REPORT:OFFSET...")
    chains = int(sys.argv[1])
    output = sys.argv[2]

    lengths = {}
    for argument in sys.argv[3:]:
        path, _, offset = argument.rpartition(":")
        if not path or not offset.isdigit():
            sys.exit("scan_chain_list.py: %s is not REPORT:OFFSET" % argument)
        read_report(path, int(offset), lengths)

    if sorted(lengths) != list(range(chains)):
        listed = ",".join(str(chain) for chain in sorted(lengths))
        sys.exit("scan_chain_list.py: chains %s listed, 0 to %d expected" % (listed, chains - 1))

    with open(output, "w") as handle:
        for chain in range(chains):
            handle.write("%d %d\n" % (chain, lengths[chain]))
    print("scan_chain_list.py: %d chains, %d flops" % (chains, sum(lengths.values())))


if __name__ == "__main__":
    main()
