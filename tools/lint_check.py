#!/usr/bin/env python3
"""Judges one level's poppy lint report against the accepted warnings in lint_waivers.txt."""

import argparse
import os
import re
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

MESSAGE = re.compile(r"^(?P<file>[^\s:]+):(?P<line>\d+): (?P<severity>error|warning): (?P<text>.*) \[(?P<kind>[^\]]+)\]$")
ELIDED = re.compile(r"^poppy: warning: (?P<count>\d+) more like \[(?P<kind>[^\]]+)\]$")


def read_waivers(path, levels):
    waivers = []
    problems = []
    shown = os.path.relpath(path, ROOT) if os.path.abspath(path).startswith(ROOT + os.sep) else path
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 3)
            where = f"{shown}:{number}"
            if len(fields) < 4:
                problems.append(f"{where}: a waiver needs levels, class, location and a reason")
                continue
            waiver_levels, kind, location, reason = fields
            unknown = [level for level in waiver_levels.split(",") if level not in levels]
            if unknown:
                problems.append(f"{where}: no such level: {', '.join(unknown)}")
            if not re.fullmatch(r"[^\s:]+:\d+", location):
                problems.append(f"{where}: the location must be FILE:LINE, not {location}")
            waivers.append({"where": where, "levels": waiver_levels.split(","), "kind": kind,
                            "location": location, "reason": reason, "hits": 0})
    return waivers, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--levels", required=True, help="every level that a waiver may name, comma-separated")
    parser.add_argument("--status", type=int, required=True, help="the lint's exit status")
    parser.add_argument("report")
    parser.add_argument("waivers")
    args = parser.parse_args()

    waivers, problems = read_waivers(args.waivers, args.levels.split(","))
    mine = [waiver for waiver in waivers if args.level in waiver["levels"]]

    # Messages
    messages = []
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        lines = []
        problems.append(f"no report: {error}")
    for line in lines:
        if not line.strip():
            continue
        match = MESSAGE.match(line)
        if match:
            kind = match["kind"].replace(" ", "-")
            messages.append({"text": line, "kind": kind, "location": f"{match['file']}:{match['line']}"})
            continue
        match = ELIDED.match(line)
        if match:
            problems.append(f"the report left out {match['count']} messages of [{match['kind']}], which no waiver can name")
            continue
        problems.append(f"not a lint message: {line}")

    if args.status not in (0, 1) or (args.status == 1 and not messages):
        problems.append(f"the lint did not run to its end (exit status {args.status})")

    # Waivers
    unwaived = []
    for message in messages:
        matches = [waiver for waiver in mine
                   if waiver["kind"] == message["kind"] and waiver["location"] == message["location"]]
        for waiver in matches:
            waiver["hits"] += 1
        if not matches:
            unwaived.append(message)
    for waiver in mine:
        if waiver["hits"] != 1:
            problems.append(f"{waiver['where']}: the waiver of {waiver['kind']} at {waiver['location']} "
                            f"matches {waiver['hits']} messages, not exactly one")

    counts = Counter(message["kind"] for message in messages)
    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) or "none"
    print(f"lint {args.level}: {len(messages)} messages ({summary}), "
          f"{len(messages) - len(unwaived)} waived, {len(unwaived)} not waived")
    for message in unwaived:
        print(f"not waived: {message['text']}")
    for problem in problems:
        print(problem)

    if unwaived or problems:
        print(f"FAIL lint {args.level}: {len(unwaived)} not waived, {len(problems)} other faults")
        sys.exit(1)
    print(f"PASS lint {args.level}")


if __name__ == "__main__":
    main()
