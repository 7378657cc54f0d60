#!/usr/bin/env python3
"""Timing model from derated check tables and nominal delay tables."""

import argparse
import re
import sys
from pathlib import Path

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "three_state_enable", "three_state_disable", "preset", "clear"}


def timing_groups(text):
    """Each timing group as (start, end, pin, related pin, type)."""
    groups = []
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[match.start():end + 1]
        pins = re.findall(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text[:match.start()])
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        groups.append((match.start(), end + 1, pins[-1] if pins else "",
                       related.group(1) if related else "", kind.group(1) if kind else "combinational"))
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks", type=Path, help="model from derated views")
    parser.add_argument("delays", type=Path, help="model from nominal views")
    parser.add_argument("target", type=Path)
    args = parser.parse_args()

    checks = args.checks.read_text()
    delays = args.delays.read_text()
    nominal = {(pin, related, kind): delays[start:end]
               for start, end, pin, related, kind in timing_groups(delays) if kind in DELAY_TYPES}

    # Swap each delay group for its nominal twin, from the end backwards
    merged = checks
    swapped = set()
    for start, end, pin, related, kind in reversed(timing_groups(checks)):
        if kind not in DELAY_TYPES:
            continue
        key = (pin, related, kind)
        if key not in nominal:
            sys.exit(f"views_liberty_merge: {args.delays} has no {kind} arc from {related} to {pin}")
        merged = merged[:start] + nominal[key] + merged[end:]
        swapped.add(key)
    left = set(nominal) - swapped
    if left:
        sys.exit(f"views_liberty_merge: {len(left)} arcs only in {args.delays}, for example {sorted(left)[0]}")
    args.target.write_text(merged)
    print(f"views_liberty_merge: {args.target}, {len(swapped)} delay arcs from {args.delays}")


if __name__ == "__main__":
    main()
