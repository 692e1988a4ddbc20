# ============================================================================
# check_top_slack.py : the top's failing endpoints outside the link pins
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

LINK_INPUT = re.compile(r"^mem[0-3]_(rx_\w+|cmd_ready|wack_\w+)(\[\d+\])?$")
LINK_OUTPUT = re.compile(r"^mem[0-3]_(tx_\w+|cmd_valid|cmd_write|cmd_addr|rate)(\[\d+\])?$")


def fail(message):
    print(f"check-top-slack: FAIL ({message})")
    sys.exit(1)


# A path belongs to the link pins when it starts at a link input or ends at
# a link output of the block.
def is_link_path(endpoint, startpoint):
    return bool(LINK_OUTPUT.match(endpoint) or LINK_INPUT.match(startpoint))


def read_paths(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{path}:{number}: {len(fields)} fields, 7 expected")
        try:
            slack = float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: slack '{fields[4]}' is no number")
        rows.append((fields[2], slack * 1000.0, fields[5], fields[6]))
    if not rows:
        fail(f"{path}: no path rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="output folder of the sign-off run of the top")
    parser.add_argument("--modes", default="fast slow shift")
    parser.add_argument("--corners", default="SS TT FF")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    table = []
    others = []
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            path = out / "timing" / mode / corner / "sta.tsv"
            if not path.is_file():
                fail(f"missing {path}")
            rows = read_paths(path)
            link_failing = 0
            other_failing = 0
            worst_other = None
            for check, slack, endpoint, startpoint in rows:
                link = is_link_path(endpoint, startpoint)
                if not link and (worst_other is None or slack < worst_other):
                    worst_other = slack
                if slack >= 0:
                    continue
                if link:
                    link_failing += 1
                else:
                    other_failing += 1
                    others.append((slack, mode, corner, check, startpoint, endpoint))
            worst = "-" if worst_other is None else f"{worst_other:.1f}"
            table.append((mode, corner, str(len(rows)), str(link_failing), str(other_failing), worst))

    header = ("mode", "corner", "endpoints", "failing link", "failing other", "worst other (ps)")
    widths = [max(len(row[i]) for row in table + [header]) for i in range(len(header))]
    print("Sign-off slack of the top by endpoint, link pins apart")
    print()
    for row in [header] + table:
        print("  ".join(value.rjust(width) if i >= 2 else value.ljust(width) for i, (value, width) in enumerate(zip(row, widths))))

    if others:
        print()
        print("Failing endpoints outside the link pins, worst first")
        for slack, mode, corner, check, startpoint, endpoint in sorted(others)[:50]:
            print(f"  {slack:8.1f}  {mode:5s} {corner}  {check:13s}  {startpoint} -> {endpoint}")
        fail(f"{len(others)} failing endpoints outside the link pins")
    print("check-top-slack: PASS (no failing endpoint outside the link pins)")


if __name__ == "__main__":
    main()
