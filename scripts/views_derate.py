#!/usr/bin/env python3
"""Derated copy of a Liberty file."""

import argparse
import re
from pathlib import Path

DELAY_VALUES = re.compile(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)(\))")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--suffix", required=True, help="appended to the library's name")
    args = parser.parse_args()

    text = args.source.read_text()
    text, named = re.subn(r"^(\s*library\s*\(\s*\"?)([\w.]+)", rf"\g<1>\g<2>_{args.suffix}", text, count=1,
                          flags=re.M)
    if named != 1:
        raise SystemExit(f"views_derate: no library name in {args.source}")

    # Scale the delay tables only
    # Timing derates act on cell delays, never on slews or on setup and hold.
    def scale(match):
        values = NUMBER.sub(lambda number: f"{float(number.group()) * args.factor:.6g}", match.group(2))
        return match.group(1) + values + match.group(3)

    text, tables = DELAY_VALUES.subn(scale, text)
    if tables == 0:
        raise SystemExit(f"views_derate: no delay table in {args.source}")
    args.target.write_text(text)
    print(f"views_derate: {args.target}, {tables} delay tables times {args.factor}")


if __name__ == "__main__":
    main()
