#!/usr/bin/env python3
"""Static IR drop summed over the levels of the hierarchy, per rail."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# A drop item of the sign-off report, such as
# "0.20414 % (at most 2), 1.43 mV at u_bank0.u_tag.u_macro (9.386, 179.568)"
ITEM = re.compile(r"^([0-9.eE+-]+) % \(at most ([0-9.]+)\), ([0-9.eE+-]+) mV at (.+)$")
LOG_DROP = re.compile(r"^Worstcase IR drop\s*:\s*([0-9.eE+-]+) V$", re.M)
LOG_SUPPLY = re.compile(r"^Supply voltage\s*:\s*([0-9.eE+-]+) V$", re.M)
LOG_PERCENT = re.compile(r"^Percentage drop\s*:\s*([0-9.eE+-]+) %$", re.M)


def level_drops(name, folder, rails, failures):
    """Worst drop of each rail of one level's run, as {rail: (percent, millivolts, where, run limit)}."""
    folder = Path(folder)
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        failures.append(f"{name}: no sign-off report in {folder} ({error})")
        return {}
    if report.get("top") != name:
        failures.append(f"{name}: {folder} holds a run of {report.get('top')}")
        return {}
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        failures.append(f"{name}: the run in {folder} has no IR check")
        return {}
    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}

    drops = {}
    for rail in rails:
        text = items.get(f"drop/{rail}")
        if text is None:
            failures.append(f"{name} {rail}: no drop figure in {folder / 'report.json'}")
            continue
        match = ITEM.match(text)
        if not match:
            failures.append(f"{name} {rail}: drop figure not understood: {text}")
            continue
        percent, limit, millivolts, where = float(match[1]), float(match[2]), float(match[3]), match[4]

        # The analysis log must tell the same drop.
        log = folder / "ir" / f"{rail}.log"
        try:
            log_text = log.read_text()
        except OSError:
            failures.append(f"{name} {rail}: no analysis log {log}")
            continue
        drop, supply, log_percent = (pattern.search(log_text) for pattern in (LOG_DROP, LOG_SUPPLY, LOG_PERCENT))
        if not (drop and supply and log_percent):
            failures.append(f"{name} {rail}: drop, supply or percentage missing from {log}")
            continue
        # The log rounds to three digits in volts and two decimals in percent.
        if not (math.isclose(float(drop[1]) * 1000, millivolts, rel_tol=0.01, abs_tol=0.01)
                and abs(float(log_percent[1]) - percent) <= 0.0051):
            failures.append(f"{name} {rail}: report ({percent} %, {millivolts} mV) and log "
                            f"({log_percent[1]} %, {float(drop[1]) * 1000:g} mV) disagree")
            continue
        drops[rail] = (percent, millivolts, where, limit)
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DIR",
                        help="a level's design name and the folder of its sign-off run")
    parser.add_argument("--top", required=True, help="design name of the top level")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, required=True, help="drop per rail over all levels, percent")
    parser.add_argument("--top-share", type=float, required=True, help="the top grid's part of the limit, percent")
    parser.add_argument("--partition-share", type=float, required=True,
                        help="each partition's part of the limit, percent")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    levels = {}
    for entry in args.level:
        name, _, folder = entry.partition("=")
        if not folder:
            parser.error(f"--level wants NAME=DIR, not {entry}")
        levels[name] = level_drops(name, folder, args.rails, failures)
    if args.top not in levels:
        failures.append(f"no run given for the top level {args.top}")
    partitions = [name for name in levels if name != args.top]
    if not partitions:
        failures.append("no partition runs given")

    # Each level against its own share
    # The sign-off run judges its level against the limit it was given, which may be an older share, so that
    # limit is only noted here.
    lines = []
    for rail in args.rails:
        for name, drops in levels.items():
            if rail in drops:
                percent, millivolts, where, run_limit = drops[rail]
                share = args.top_share if name == args.top else args.partition_share
                lines.append(f"{rail} {name}: {percent:.3f} % ({millivolts:.2f} mV) at {where}, share {share:g} %")
                if run_limit != share:
                    lines.append(f"note: {name}'s run judged {rail} against {run_limit:g} %, not {share:g} %")
                if percent > share:
                    failures.append(f"{name} {rail}: {percent:.3f} % over its {share:g} % share")

    # Sum over the levels
    # A partition's drop adds to the top's drop at its supply pins, and the worst partition sets the sum.
    for rail in args.rails:
        top = levels.get(args.top, {}).get(rail)
        worst = max((levels[name][rail] + (name,) for name in partitions if rail in levels[name]), default=None)
        if top is None or worst is None or any(rail not in levels[name] for name in partitions):
            failures.append(f"{rail}: a level's figure is missing, so no sum")
            continue
        total = top[0] + worst[0]
        lines.append(f"{rail} sum: {total:.3f} % ({top[1] + worst[1]:.2f} mV), top {top[0]:.3f} % and "
                     f"{worst[-1]} {worst[0]:.3f} %, limit {args.limit:g} %")
        if total > args.limit:
            failures.append(f"{rail}: {total:.3f} % over the levels, over {args.limit:g} %")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"{args.top}: {len(failures)} IR check failures over the levels")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
