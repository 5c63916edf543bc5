#!/usr/bin/env python3
"""Compares two LEF abstracts of one block for what the top's routing reads: the size, every pin
with its shapes, and the obstructions on routing and cut layers. Implant layers (the threshold
voltage markers) are left out, since the router never reads them. Prints COMPARE_ABSTRACTS PASS or
FAIL; a missing or unreadable file fails."""
import re
import sys

IMPLANT = re.compile(r"^(S?LVT|RVT)[NP]$")


def routing_view(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    lines = []
    layer = None
    for raw in text.splitlines():
        line = " ".join(raw.split())
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^LAYER (\S+) ;$", line)
        if match:
            layer = match.group(1)
        elif not line.startswith(("RECT", "POLYGON", "VIA")):
            layer = None
        if layer is not None and IMPLANT.match(layer):
            continue
        lines.append(line)
    if not any(line.startswith("MACRO ") for line in lines):
        fail(f"{path} holds no MACRO")
    return lines


def fail(message):
    print("COMPARE_ABSTRACTS " + message)
    print("COMPARE_ABSTRACTS FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_abstracts.py EARLY.lef FINAL.lef")
    early = routing_view(sys.argv[1])
    final = routing_view(sys.argv[2])
    if early != final:
        for index, (a, b) in enumerate(zip(early, final)):
            if a != b:
                fail(f"first difference at line {index + 1} of the routing view: '{a}' against '{b}'")
        fail(f"the routing views differ in length ({len(early)} and {len(final)} lines)")
    print(f"COMPARE_ABSTRACTS {len(early)} lines alike")
    print("COMPARE_ABSTRACTS PASS")


if __name__ == "__main__":
    main()
