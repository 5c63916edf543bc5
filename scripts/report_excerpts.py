#!/usr/bin/env python3
"""Worst path of a timing report, written out as a short excerpt for runs/."""
import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


def paths(text, path_type):
    block = []
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            block = [line]
            continue
        if block:
            block.append(line)
            match = SLACK.match(line)
            if match:
                if f"Path Type: {path_type}" in block:
                    yield float(match.group(1)), block
                block = []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--title", required=True)
    parser.add_argument("--type", choices=["max", "min"], required=True, help="setup (max) or hold (min)")
    parser.add_argument("--unit", default="ns", help="time unit of the report")
    args = parser.parse_args()

    if not args.report.is_file():
        sys.exit(f"{args.report} is missing")
    found = list(paths(args.report.read_text(), args.type))
    if not found:
        sys.exit(f"{args.report} holds no complete {args.type} path")
    slack, block = min(found, key=lambda item: item[0])

    header = [
        f"{args.title}",
        f"worst of {len(found)} {args.type} paths in {args.report}, slack {slack:g} {args.unit}",
        "written by scripts/report_excerpts.py",
        "",
    ]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(header + block) + "\n")
    print(f"{args.output}: slack {slack:g} {args.unit}")


if __name__ == "__main__":
    main()
