#!/usr/bin/env python3
"""Static IR drop of the partition and the top added for each rail, from the ir reports of the sign-off
command's run of each level; exit 1 where a level is above its own limit, the sum above the block's, or a
report is missing or unread."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

from check_floorplan import Checks

DROP = re.compile(r"^Percentage drop\s*:\s*([0-9.eE+-]+)\s*%", re.M)


def level_drop(run, rail):
    """The percentage of the rail's report, or None with the reason."""
    path = Path(run) / "ir" / f"{rail}.log"
    if not path.is_file():
        return None, f"no report {path}"
    found = DROP.findall(path.read_text())
    if len(found) != 1:
        return None, f"{len(found)} lines 'Percentage drop' in {path}"
    return float(found[0]), str(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-run", required=True, help="output folder of the sign-off run of the partition")
    parser.add_argument("--top-run", required=True, help="output folder of the sign-off run of the top")
    parser.add_argument("--partition-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--block-limit", type=float, required=True, help="percent of the supply for each rail")
    parser.add_argument("--rails", nargs="+", required=True)
    arguments = parser.parse_args()

    checks = Checks()
    limits = {}
    for level, path in (("partition", arguments.partition_limits), ("top", arguments.top_limits)):
        limits[level] = tomllib.loads(Path(path).read_text()).get("limits", {}).get("ir_drop_pct")
        checks.check(f"{level} limit read", limits[level] is not None, f"ir_drop_pct {limits[level]} in {path}")
    for rail in arguments.rails:
        drops = {}
        for level, run in (("partition", arguments.partition_run), ("top", arguments.top_run)):
            drops[level], source = level_drop(run, rail)
            passed = drops[level] is not None and limits[level] is not None and drops[level] <= limits[level]
            shown = "not measured" if drops[level] is None else f"{drops[level]:.2f}%"
            checks.check(f"{rail} drop of the {level} at most {limits[level]}%", passed, f"{shown} ({source})")
        known = None not in drops.values()
        total = sum(drops.values()) if known else None
        checks.check(f"{rail} drop of both levels at most {arguments.block_limit:g}%", known and total <= arguments.block_limit,
                     f"{total:.2f}% ({drops['partition']:.2f}% + {drops['top']:.2f}%)" if known else "a level's drop is not measured")
    print(f"{checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
