#!/usr/bin/env python3
"""Worst paths of a timing report"""

import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and slack:
            yield start.group(1), end.group(1), float(slack.group(1))
        elif start or end:
            sys.exit(f"worst_paths: a path without start, end or slack:\n{block[:400]}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: worst_paths.py REPORT COUNT")
    report, count = sys.argv[1], int(sys.argv[2])
    found = list(paths(open(report).read()))
    if len(found) < count:
        sys.exit(f"worst_paths: {report} holds {len(found)} paths, fewer than {count}")

    # Print in ps, the reports being in ns
    print("start,end,slack_ps")
    for start, end, slack in sorted(found, key=lambda path: path[2])[:count]:
        print(f"{start},{end},{slack * 1000:.1f}")


if __name__ == "__main__":
    main()
