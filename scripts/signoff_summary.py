#!/usr/bin/env python3
"""Summary of a whole sign-off run and the project's own checks.

Reads the sign-off report, the list of steps that `make signoff` ran with
their outcome, and the clock and trunk reports, and writes the verdict, the
main figures, every failing check with its failing items, and every step.
A missing or unreadable input is written down as such and makes the summary
fail, so a run that left something out is never summarized as whole.
"""

import argparse
import json
import sys
from pathlib import Path

# Figures of the layout and the bench that the run record quotes
FIGURES = [
    "period_ns",
    "setup_slack_ns",
    "hold_slack_ns",
    "clock_latency_ns",
    "clock_skew_ns",
    "port_skew_ns",
    "clock_slew_ps",
    "bench_samples_per_clock",
    "bench_result_latency_clocks",
    "utilisation_pct",
    "placed_cells",
    "cell_area_um2",
    "macro_area_um2",
    "core_area_um2",
    "die_area_um2",
    "wire_length_um",
    "router_violations",
    "power_mw",
    "ir_drop_pct",
    "ir_drop_mv",
]


def read_report(path, lines):
    """Verdict, figures and failing checks of the sign-off report."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        lines.append(f"sign-off report {path}: cannot be read ({error})")
        return False
    lines.append(f"sign-off verdict: {report.get('verdict', 'missing')}")
    figures = report.get("figures", {})
    lines.append("figures:")
    for name in FIGURES:
        if name in figures:
            lines.append(f"  {name} = {figures[name]}")
    for name in sorted(figures):
        if name.startswith(("setup_slack_", "hold_slack_", "ir_", "core_", "die_", "drc_", "lvs_",
                            "antenna")) and name not in FIGURES:
            lines.append(f"  {name} = {figures[name]}")
    lines.append("checks:")
    for name, check in report.get("checks", {}).items():
        lines.append(f"  {check.get('status', 'missing'):8} {name}")
        if check.get("status") not in ("pass", "n/a"):
            for item in check.get("items", []):
                if item.get("status") not in ("pass", "n/a"):
                    lines.append(f"           {item.get('status')} {item.get('name')}: {item.get('text', '')}")
    not_run = report.get("not_run", [])
    if not_run:
        lines.append(f"not run: {', '.join(map(str, not_run))}")
    return True


def read_lines(path, label, keep, lines):
    """Lines of one of the project's reports that carry its result."""
    try:
        text = Path(path).read_text().splitlines()
    except OSError as error:
        lines.append(f"{label} {path}: cannot be read ({error})")
        return False
    picked = [line for line in text if line.startswith(keep)]
    if not picked:
        lines.append(f"{label} {path}: no result line")
        return False
    lines.append(f"{label}:")
    lines.extend(f"  {line}" for line in picked)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--steps", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--trunk", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--eco-failed", default="", help="file that the flow writes when the repair after routing stops")
    args = parser.parse_args()

    lines = []
    if args.eco_failed and Path(args.eco_failed).exists():
        lines.append("repair after routing: " + Path(args.eco_failed).read_text().strip())
    whole = read_report(args.report, lines)
    whole &= read_lines(args.clock, "clock report", ("PASS", "FAIL", "insertion", "skew", "mean", "earliest", "latest"),
                        lines)
    whole &= read_lines(args.trunk, "trunk report", ("PASS", "FAIL", "trunk nets", "segments"), lines)
    lines.append("steps:")
    try:
        lines.extend(f"  {line}" for line in Path(args.steps).read_text().splitlines())
    except OSError as error:
        lines.append(f"  steps {args.steps}: cannot be read ({error})")
        whole = False
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(f"signoff_summary: {line}" for line in lines))
    return 0 if whole else 1


if __name__ == "__main__":
    sys.exit(main())
