#!/usr/bin/env python3
# ECO stage against its input
#
# Reads the stage timing of the routed database (route_timing.CORNER) and of
# the ECO stage's output (eco_timing.CORNER) at each corner, and fails where the
# output is slower, misses hold by more, or has more pins over a slew or a
# capacitance limit than its input. Slack counts as lost only where the
# output's is negative: a positive slack may shrink. A missing file, line or
# figure fails.

import argparse
import re
import sys

LINE = re.compile(
    r"^stage_timing: (?P<db>\S+) (?P<corner>\S+), "
    r"setup WNS (?P<setup>-?[0-9.]+) TNS (?P<setup_tns>-?[0-9.]+), "
    r"hold WNS (?P<hold>-?[0-9.]+) TNS (?P<hold_tns>-?[0-9.]+) ns, "
    r"(?P<parasitics>[^,]+), "
    r"slew misses (?P<slew>[0-9]+), capacitance misses (?P<cap>[0-9]+)$"
)


def read_figures(path, corner):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.startswith("stage_timing:")]
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    if len(lines) != 1:
        raise ValueError(f"{path}: {len(lines)} stage_timing lines, not one")
    match = LINE.match(lines[0])
    if not match:
        raise ValueError(f"{path}: line not understood: {lines[0]}")
    if match["corner"] != corner:
        raise ValueError(f"{path}: corner {match['corner']}, not {corner}")
    return {
        "db": match["db"],
        "parasitics": match["parasitics"],
        "setup": float(match["setup"]),
        "setup_tns": float(match["setup_tns"]),
        "hold": float(match["hold"]),
        "slew": int(match["slew"]),
        "cap": int(match["cap"]),
    }


def judge(before, after):
    faults = []
    for kind in ("setup", "hold"):
        if after[kind] < before[kind] and after[kind] < 0:
            faults.append(f"{kind} WNS {before[kind]:.3f} -> {after[kind]:.3f} ns")
    for kind, name in (("slew", "slew misses"), ("cap", "capacitance misses")):
        if after[kind] > before[kind]:
            faults.append(f"{name} {before[kind]} -> {after[kind]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dir", help="folder with route_timing.CORNER and eco_timing.CORNER")
    parser.add_argument("--corners", default="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95")
    parser.add_argument("--name", default="check-eco")
    args = parser.parse_args()

    failed = False
    for corner in args.corners.split():
        try:
            before = read_figures(f"{args.dir}/route_timing.{corner}", corner)
            after = read_figures(f"{args.dir}/eco_timing.{corner}", corner)
        except ValueError as error:
            print(f"{args.name}: {error}")
            failed = True
            continue
        if before["parasitics"] != after["parasitics"]:
            print(f"{args.name}: {corner}: parasitics differ: {before['parasitics']} and {after['parasitics']}")
            failed = True
            continue
        print(
            f"{args.name}: {corner}: setup WNS {before['setup']:.3f} -> {after['setup']:.3f} ns "
            f"(TNS {before['setup_tns']:.2f} -> {after['setup_tns']:.2f}), "
            f"hold WNS {before['hold']:.3f} -> {after['hold']:.3f} ns, "
            f"slew misses {before['slew']} -> {after['slew']}, "
            f"capacitance misses {before['cap']} -> {after['cap']}"
        )
        faults = judge(before, after)
        if faults:
            print(f"{args.name}: {corner}: the ECO output is worse than its input: {'; '.join(faults)}")
            failed = True
    if failed:
        print(f"{args.name}: failed")
    else:
        print(f"{args.name}: the ECO output is no worse than its input at any corner")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
