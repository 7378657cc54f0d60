#!/usr/bin/env python3
"""Block constraints and clock arrival for the top."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def fail(message):
    print(f"views_constraints: FAIL {message}")
    sys.exit(1)


def read_latencies(folder):
    arrivals = {}
    for corner in CORNERS:
        path = folder / f"mte_{corner}.latency"
        if not path.exists():
            fail(f"no latency file {path}")
        arrivals[corner] = {}
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 4:
                fail(f"unparsed line in {path}: {line}")
            clock, early, late, pin = fields
            arrivals[corner][clock] = (float(early), float(late), pin)
        if set(arrivals[corner]) != {"clk", "ring_clk"}:
            fail(f"{path} lacks a clock: {sorted(arrivals[corner])}")
    return arrivals


def budget(match, kind):
    """One delay line counted from the block's clk pin instead of its mean register arrival."""
    command, side, value, clock, rest = match.group(1, 2, 3, 4, 5)
    lines = []
    sides = [side] if side else ["-max", "-min"]
    for each in sides:
        # The reference register's late arrival serves setup and its early one hold,
        # for inputs and outputs alike, as the timer takes a reference pin.
        table = "mte_late" if each == "-max" else "mte_early"
        sign = "+" if kind == "input" else "-"
        expression = f"[expr {{{value} {sign} [dict get ${table} ${clock}]}}]"
        lines.append(f"{command} {each} {expression} -clock ${clock} {rest}")
    return "\n".join(lines)


def convert(source, mode, arrivals, derate_file):
    text = source.read_text()
    title, _, body = text.partition("\n")
    if not title.startswith("# "):
        fail(f"{source} does not begin with a title")

    # Replace the arrival helper by the measured arrivals
    table = "\n".join(
        f"  {corner} {{clk {{{a['clk'][0]:.4f} {a['clk'][1]:.4f}}} "
        f"ring_clk {{{a['ring_clk'][0]:.4f} {a['ring_clk'][1]:.4f}}}}}"
        for corner, a in arrivals.items())
    header = (
        "# Clock arrival at the block's registers\n"
        "# The budgets count from the mean clock arrival at the block's registers, which\n"
        "# lies behind its clock pins by the insertion delay below (early, late, in ns).\n"
        "# Set mte_corner, or SIGNOFF_CORNER in the environment, before reading this file.\n"
        "set mte_arrivals {\n" + table + "\n}\n"
        "if {![info exists mte_corner]} {\n"
        "  set mte_corner $::env(SIGNOFF_CORNER)\n"
        "}\n"
        "set mte_early [dict map {clock times} [dict get $mte_arrivals $mte_corner] {lindex $times 0}]\n"
        "set mte_late [dict map {clock times} [dict get $mte_arrivals $mte_corner] {lindex $times 1}]"
    )
    body, count = re.subn(r"^source /opt/signoff/sdc\.tcl$", lambda m: header, body, flags=re.M)
    if count != 1:
        fail(f"{source}: expected one source of the arrival helper, found {count}")

    # Keep the derates and drop the block's own limits
    derates = re.findall(r"^set_timing_derate [^\n]*$", Path(derate_file).read_text(), flags=re.M)
    if len(derates) != 4:
        fail(f"{derate_file}: expected four derates, found {len(derates)}")
    body, count = re.subn(
        r"^# Derates and transition limits\nsource constraints/long_life\.tcl$",
        lambda m: "# Derates\n# These act on the model's output delays. Its setup and hold tables carry\n"
                  "# the derates already, and the timer leaves such tables underated.\n" + "\n".join(derates),
        body, flags=re.M)
    if count != 1:
        fail(f"{source}: expected one source of the long-life constraints, found {count}")

    # Hold the test inputs as the model was written
    if mode == "func":
        body, count = re.subn(
            r"^# Test inputs\n(?:#[^\n]*\n)*if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\n\s*"
            r"(set_case_analysis 0 [^\n]*)\n\}$",
            "# Test inputs\n# The model was written with both held at 0, the functional state.\n\\1",
            body, flags=re.M)
        if count != 1:
            fail(f"{source}: expected one conditional case analysis of the test inputs, found {count}")

    # Leave the clock pins to your clock tree
    # The model holds them at the block driver's slew without its delay.
    body, count = re.subn(r"^(set_driving_cell [^\n]*)\[all_inputs\]$", r"\1[all_inputs -no_clocks]", body,
                          flags=re.M)
    if count != 1:
        fail(f"{source}: expected one set_driving_cell on all inputs, found {count}")

    # Name the clocks instead of the mean-arrival words
    body = re.sub(r"^set (\w+) \[at_mean_arrival (\w+)\]$", r"set \1 \2", body, flags=re.M)
    body = re.sub(r"^(set_input_delay)(?: (-max|-min))? ([0-9.]+) \{\*\}\$(\w+) (.*)$",
                  lambda m: budget(m, "input"), body, flags=re.M)
    body = re.sub(r"^(set_output_delay)(?: (-max|-min))? ([0-9.]+) \{\*\}\$(\w+) (.*)$",
                  lambda m: budget(m, "output"), body, flags=re.M)

    # Shorten the reset bounds by the early insertion delay
    # The model's reset checks count from the registers' clock, which the bound
    # ignores, so the bound must leave the insertion delay out itself.
    clocks = dict(re.findall(r"^set_input_delay [0-9.]+ \{\*\}\$(\w+) \[get_ports (\w+)\]$", text, flags=re.M))
    clocks = {port: clock for clock, port in clocks.items()}

    def bound(match):
        value, ports = match.group(1), match.group(2).split()
        if not all(port in clocks for port in ports):
            fail(f"{source}: no clock for the bounded ports {ports}")
        return "\n".join(f"set_max_delay [expr {{{value} - [dict get $mte_early ${clocks[port]}]}}] "
                         f"-ignore_clock_latency -from [get_ports {port}]" for port in ports)

    body, count = re.subn(r"^set_max_delay ([0-9.]+) -ignore_clock_latency -from \[get_ports \{([\w ]+)\}\]$",
                          bound, body, flags=re.M)
    if count != 1:
        fail(f"{source}: expected one delay bound on the reset ports, found {count}")

    leftover = [line for line in body.splitlines()
                if "at_mean_arrival" in line or "{*}$" in line or "SIGNOFF_MODE" in line]
    if leftover:
        fail(f"{source}: lines left unconverted: {leftover}")

    generated = (f"{title} at the top\n"
                 f"# Generated by scripts/views_constraints.py from {source} and the measured clock arrivals.\n")
    return generated + body


def clock_summary(report, arrivals):
    if not report.exists():
        fail(f"no clock report {report}")
    text = report.read_text()
    figures = {}
    for name, pattern in [
        ("sinks", r"^sinks (\d+), macro pins (\d+)"),
        ("earliest", r"^earliest\s+([0-9.]+) ns at (\S+)"),
        ("mean", r"^mean\s+([0-9.]+) ns, 1% and 99% of sinks by ([0-9.]+) and ([0-9.]+) ns"),
        ("latest", r"^latest\s+([0-9.]+) ns at (\S+)"),
        ("insertion", r"^insertion delay ([0-9.]+) ns, limit ([0-9.]+) ns"),
        ("skew", r"^skew\s+([0-9.]+) ns, limit ([0-9.]+) ns"),
    ]:
        found = re.search(pattern, text, flags=re.M)
        if not found:
            fail(f"{report} has no '{name}' line")
        figures[name] = found.groups()
    macros = re.findall(r"^macro pin (\S+)\s+([0-9.]+) ns$", text, flags=re.M)

    lines = [
        "Clock arrival of the mask-test engine",
        "Generated by scripts/views_constraints.py from the clock report and the model sessions.",
        "",
        "The acquisition memory's clock should reach its SRAMs and registers at the block's mean",
        "arrival, so that the port budgets hold on both sides of the boundary.",
        "",
        "clk at slow_1p08V_125C with derates, late arrival of the rising edge (clock report):",
        f"  sinks                     {figures['sinks'][0]} ({figures['sinks'][1]} SRAM clock pins)",
        f"  insertion delay (latest)  {figures['insertion'][0]} ns at {figures['latest'][1]}",
        f"  earliest                  {figures['earliest'][0]} ns at {figures['earliest'][1]}",
        f"  mean                      {figures['mean'][0]} ns",
        f"  1% to 99% of sinks        {figures['mean'][1]} to {figures['mean'][2]} ns",
        f"  skew (latest - earliest)  {figures['skew'][0]} ns",
    ]
    if macros:
        times = [float(time) for _, time in macros]
        lines.append(f"  SRAM clock pins           {min(times):.3f} to {max(times):.3f} ns")
    lines += ["", "The clock report extracts the routed wires as sign-off does, with the slow corner's",
              "capacitance. The arrivals below come from the model sessions, which read the views' SPEF",
              "at each corner.",
              "", "Reference register of the port budgets, early and late arrival from each clock pin:",
              f"  {'corner':18s} {'clock':9s} {'early':>8s} {'late':>8s}  register"]
    for corner, clocks in arrivals.items():
        for clock, (early, late, pin) in clocks.items():
            lines.append(f"  {corner:18s} {clock:9s} {early:8.3f} {late:8.3f}  {pin}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--func", type=Path, required=True)
    parser.add_argument("--shift", type=Path, required=True)
    parser.add_argument("--derates", type=Path, required=True)
    parser.add_argument("--clock-report", type=Path, required=True)
    parser.add_argument("--views", type=Path, required=True)
    args = parser.parse_args()

    arrivals = read_latencies(args.views)
    for mode, source in [("func", args.func), ("shift", args.shift)]:
        target = args.views / f"mte_{mode}.sdc"
        target.write_text(convert(source, mode, arrivals, args.derates))
        print(f"views_constraints: wrote {target}")
    target = args.views / "mte_clock.txt"
    target.write_text(clock_summary(args.clock_report, arrivals))
    print(f"views_constraints: wrote {target}")


if __name__ == "__main__":
    main()
