#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
SRAM_CORES = {
    "RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}
BENCH = ROOT / "tb" / "mte_scan_tb.sv"
CLOCK_GATE_MODEL = ROOT / "tb" / "sg13g2_slgcp_1.sv"
CHAIN_HEADER = "# chain order clock edge instance"
CHAIN_CLOCKS = ("clk", "ring_clk")
THREADS = 3

# Accept one warning of the kit's SRAM model and one of the clock tree
# The SRAM's behavioral core truncates a width. The tree builder's dummy loads
# (clkload*, inverters and buffers that balance a tree net) leave their output
# unconnected in the netlist after the tree, which the netlist writer leaves
# out. Each waiver is kept to its file and message, so that every other
# warning stops the build.
VERILATOR_WAIVERS = """`verilator_config
lint_off -rule WIDTHTRUNC -file "*/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
lint_off -rule PINMISSING -file "*/mte*.v" -match "Instance has missing pin: *"
"""

INSTANCE_PATTERN = re.compile(r"^ ([A-Za-z_]\w*) (\\\S+ |[A-Za-z_][\w$]*) \((.*?)\);$", re.M | re.S)
PIN_PATTERN = re.compile(r"\.(\w+)\(([^()]*)\)")
CHAIN_RESULT_PATTERN = re.compile(
    r"^chain (\d+) (clk|ring_clk) length (\d+) delay (\d+) compared (\d+) mismatches (\d+) "
    r"unknown (\d+) flop_errors (\d+)(?: first_wrong_flop (\d+))? (PASS|FAIL)$"
)


def say(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    print(f"scan_shift: error: {message}", flush=True)
    sys.exit(1)


def require_file(path, what):
    if not Path(path).is_file():
        fail(f"{what} {path} is missing")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def run_logged(command, log_path, what):
    say(f"{what} (log {log_path})")
    started = time.monotonic()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    elapsed = time.monotonic() - started
    if result.returncode != 0:
        tail = Path(log_path).read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail), flush=True)
        fail(f"{what} failed with exit code {result.returncode} after {elapsed:.1f} s")
    say(f"{what} took {elapsed:.1f} s")
    return elapsed


def read_chains(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].strip() != CHAIN_HEADER:
        fail(f"{path}:1: expected the header '{CHAIN_HEADER}'")
    chains = {}
    seen = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot parse '{line}'")
        chain = int(fields[0])
        order = int(fields[1])
        clock = fields[2]
        edge = fields[3]
        instance = unescape(fields[4])
        if clock not in CHAIN_CLOCKS:
            fail(f"{path}:{number}: unknown clock {clock}")
        if edge not in ("rise", "fall"):
            fail(f"{path}:{number}: unknown edge {edge}")
        entry = chains.setdefault(chain, {"clock": clock, "flops": []})
        if entry["clock"] != clock:
            fail(f"{path}:{number}: chain {chain} changes clock to {clock}")
        if order != len(entry["flops"]):
            fail(f"{path}:{number}: chain {chain} position {order} is out of order")
        if instance in seen:
            fail(f"{path}:{number}: {instance} is on chain {seen[instance]} already")
        seen[instance] = chain
        entry["flops"].append((edge, instance))
    if not chains:
        fail(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path} skips a chain number: {sorted(chains)}")
    return [chains[index] for index in range(len(chains))]


def flop_delays(flops):
    # Count half periods from the drive edge to each capture
    # The bench drives scan_in just after a rising edge and samples just
    # before the next one, so a falling-edge flop at the chain head saves a
    # cycle.
    half_periods = 0
    delays = []
    for edge, _ in flops:
        rising = edge == "rise"
        if (half_periods % 2 == 0) == rising:
            half_periods += 2
        else:
            half_periods += 1
        delays.append(half_periods // 2)
    return delays


def flop_cells(liberty_path):
    text = Path(liberty_path).read_text()
    headers = list(re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M))
    cells = set()
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        if re.search(r"^\s*ff\s*\(", text[header.end():end], re.M):
            cells.add(header.group(1))
    if not cells:
        fail(f"{liberty_path} defines no flip-flop")
    return cells


def read_netlist(path):
    text = Path(path).read_text()
    if not re.search(r"^module mte \(", text, re.M):
        fail(f"{path} holds no module mte")
    width = re.search(r"^ input \[(\d+):0\] scan_in;$", text, re.M)
    if not width:
        fail(f"{path} has no scan_in bus")
    instances = {}
    for match in INSTANCE_PATTERN.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = dict(PIN_PATTERN.findall(match.group(3)))
        instances[name] = {"cell": match.group(1), "pins": pins, "span": match.span(3)}
    if not instances:
        fail(f"{path} holds no cell instance")
    return text, int(width.group(1)) + 1, instances


def check_netlist(chains, scan_width, instances, flops):
    if scan_width != len(chains):
        fail(f"the netlist has {scan_width} scan inputs for {len(chains)} chains")
    on_chain = set()
    for index, chain in enumerate(chains):
        for position, (_, name) in enumerate(chain["flops"]):
            instance = instances.get(name)
            if instance is None:
                fail(f"chain {index} flop {position} ({name}) is not in the netlist")
            if instance["cell"] not in flops or "SCD" not in instance["pins"]:
                fail(f"chain {index} flop {position} ({name}) is a {instance['cell']}, not a scan flop")
            on_chain.add(name)
    off_chain = sorted(name for name, instance in instances.items()
                       if instance["cell"] in flops and name not in on_chain)
    if off_chain:
        fail(f"{len(off_chain)} flops are on no chain, the first {off_chain[0]}")
    say(f"netlist: {len(instances)} cells, {len(on_chain)} flops, every one on a chain")


def break_chain(text, chains, instances, chain):
    if chain >= len(chains):
        fail(f"there is no chain {chain} to break")
    flops = chains[chain]["flops"]
    if len(flops) < 3:
        fail(f"chain {chain} is too short to break")
    positions = [len(flops) // 3, 2 * len(flops) // 3]
    names = [flops[position][1] for position in positions]
    nets = [instances[name]["pins"]["SCD"] for name in names]
    if nets[0] == nets[1]:
        fail(f"chain {chain} flops {positions} share their SCD net")

    # Swap the two SCD nets from the back of the text forward
    edits = sorted(zip(names, reversed(nets)), key=lambda item: instances[item[0]]["span"][0], reverse=True)
    for name, net in edits:
        start, end = instances[name]["span"]
        pins = text[start:end]
        swapped = re.sub(r"\.SCD\([^()]*\)", lambda match: f".SCD({net})", pins, count=1)
        text = text[:start] + swapped + text[end:]
    say(f"broke chain {chain}: swapped the SCD nets of flops {positions[0]} ({names[0]}) "
        f"and {positions[1]} ({names[1]})")
    return text


def write_include(path, chains, shift_cycles):
    firsts = []
    total = 0
    for chain in chains:
        firsts.append(total)
        total += len(chain["flops"])
    lines = [
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int SHIFT_CYCLES = {shift_cycles};",
        f"localparam int FLOP_COUNT = {total};",
        "",
    ]

    # Describe each chain
    for function, kind, values in (
        ("chain_length", "int", [len(chain["flops"]) for chain in chains]),
        ("chain_first", "int", firsts),
        ("chain_delay", "int", [chain["delays"][-1] for chain in chains]),
        ("chain_on_ring", "bit", [int(chain["clock"] == "ring_clk") for chain in chains]),
    ):
        lines.append(f"function automatic {kind} {function}(input int chain);")
        lines.append("    case (chain)")
        for index, value in enumerate(values):
            lines.append(f"        {index}: return {value};")
        lines.append("        default: return 0;")
        lines.append("    endcase")
        lines.append("endfunction")
        lines.append("")

    # Tap every flop output in chain order
    lines.append("wire [FLOP_COUNT-1:0] flop_values;")
    lines.append("int flop_delay [FLOP_COUNT];")
    flop = 0
    for chain in chains:
        for _, name in chain["flops"]:
            lines.append(f"assign flop_values[{flop}] = dut.\\{name} .Q;")
            flop += 1
    lines.append("")
    lines.append("initial begin")
    flop = 0
    for chain in chains:
        for delay in chain["delays"]:
            lines.append(f"    flop_delay[{flop}] = {delay};")
            flop += 1
    lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")


def sram_files(instances):
    macros = sorted({instance["cell"] for instance in instances.values() if instance["cell"].startswith("RM_IHPSG13_")})
    files = []
    for macro in macros:
        files.append(SRAM_MODELS / f"{macro}.v")
        core = SRAM_CORES.get(macro[:13])
        if core is None:
            fail(f"no behavioral core is known for {macro}")
        if SRAM_MODELS / core not in files:
            files.append(SRAM_MODELS / core)
    for file in files:
        require_file(file, "SRAM model")
    return macros, files


def check_models(cells_path, instances, macros):
    defined = set(re.findall(r"^module (\w+)", Path(cells_path).read_text(), re.M))
    defined.add("sg13g2_slgcp_1")
    defined.update(macros)
    missing = sorted({instance["cell"] for instance in instances.values()} - defined)
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")


def check_results(log_path, chains, broken):
    lines = Path(log_path).read_text(errors="replace").splitlines()
    results = {}
    verdicts = []
    for line in lines:
        stopped = re.match(r"%Error: .*: Verilog \$stop$", line)
        if broken is not None and stopped and verdicts == ["SCAN SHIFT FAIL"]:
            continue
        if re.search(r"%Error|%Warning|ERROR|WARNING", line):
            fail(f"the simulation reported '{line}'")
        if line.startswith("chain "):
            match = CHAIN_RESULT_PATTERN.match(line)
            if not match:
                fail(f"cannot parse the result line '{line}'")
            results[int(match.group(1))] = match
        if line.startswith("SCAN SHIFT "):
            verdicts.append(line)
    if sorted(results) != list(range(len(chains))):
        fail(f"the simulation reported chains {sorted(results)}, not 0 to {len(chains) - 1}")
    for index, chain in enumerate(chains):
        match = results[index]
        if match.group(2) != chain["clock"] or int(match.group(3)) != len(chain["flops"]):
            fail(f"the simulation ran chain {index} as {match.group(2)} with {match.group(3)} flops")
    failed = sorted(index for index, match in results.items() if match.group(10) == "FAIL")
    if not verdicts:
        fail("the simulation gave no verdict")

    # Expect only the broken chain to fail
    if broken is None:
        if failed or verdicts[-1] != "SCAN SHIFT PASS":
            fail(f"chains {failed} failed to shift")
        say(f"all {len(chains)} chains shift with their listed lengths")
    else:
        if failed != [broken] or verdicts[-1] != "SCAN SHIFT FAIL":
            fail(f"chain {broken} was broken, but chains {failed} failed")
        say(f"chain {broken} failed and every other chain passed, as it must")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--database", required=True, help="placed or final OpenROAD database")
    parser.add_argument("--chains", help="chain list written by the stitch step (default beside the database)")
    parser.add_argument("--work", default=str(ROOT / "build" / "scan_sim" / "shift"), help="scratch folder")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--seed", type=int, default=1, help="pattern and initial-state seed")
    parser.add_argument("--break-chain", type=int, help="swap two SCD nets of this chain and expect it to fail")
    arguments = parser.parse_args()

    started = time.monotonic()
    database = Path(arguments.database).resolve()
    chain_path = Path(arguments.chains) if arguments.chains else database.parent / "scan_chains.txt"
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Check the inputs
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    require_file(database, "database")
    require_file(chain_path, "chain list")
    require_file(LIBERTY, "Liberty file")
    require_file(BENCH, "testbench")
    require_file(CLOCK_GATE_MODEL, "clock gate model")

    # Read the chain list
    chains = read_chains(chain_path)
    for chain in chains:
        chain["delays"] = flop_delays(chain["flops"])
    say(f"{chain_path}: {len(chains)} chains")
    for index, chain in enumerate(chains):
        falling = sum(1 for edge, _ in chain["flops"] if edge == "fall")
        say(f"  chain {index} on {chain['clock']}: {len(chain['flops'])} flops, {falling} on the falling edge, "
            f"delay {chain['delays'][-1]} cycles")

    # Write the netlist from the database
    netlist_path = work / "mte.v"
    script_path = work / "write_netlist.tcl"
    if netlist_path.exists():
        netlist_path.unlink()
    script_path.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist_path}}}\n")
    run_logged(["openroad", "-no_splash", "-no_init", "-exit", str(script_path)],
               work / "write_netlist.log", f"writing the netlist of {database.name}")
    require_file(netlist_path, "netlist")

    # Check the netlist against the chain list
    text, scan_width, instances = read_netlist(netlist_path)
    check_netlist(chains, scan_width, instances, flop_cells(LIBERTY))

    # Break one chain in a copy of the netlist
    if arguments.break_chain is not None:
        netlist_path = work / "mte_broken.v"
        netlist_path.write_text(break_chain(text, chains, instances, arguments.break_chain))

    # Build cell models from Liberty
    cells_path = work / "cells.v"
    run_logged(["yosys", "-q", "-l", str(work / "cells.log"), "-p",
                f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells_path}"],
               work / "cells_run.log", "building cell models from Liberty")
    macros, memories = sram_files(instances)
    check_models(cells_path, instances, macros)

    # Write the chain table for the bench
    max_delay = max(chain["delays"][-1] for chain in chains)
    shift_cycles = 2 * max_delay + 16
    write_include(work / "mte_scan_chains.svh", chains, shift_cycles)
    say(f"shifting {shift_cycles} cycles, so every flop sees at least {shift_cycles - max_delay} bits")

    # Compile the bench
    sources = [str(BENCH), str(CLOCK_GATE_MODEL), str(cells_path), str(netlist_path)] + [str(file) for file in memories]
    if arguments.simulator == "verilator":
        waiver_path = work / "waivers.vlt"
        waiver_path.write_text(VERILATOR_WAIVERS)
        binary = work / "obj" / "Vmte_scan_tb"
        compile_command = [
            "verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "mte_scan_tb",
            "--Mdir", str(work / "obj"), f"+incdir+{work}", "+define+FUNCTIONAL", "--timescale", "1ns/1ps",
            "--x-assign", "unique", "--x-initial", "unique",
            "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", str(waiver_path),
        ] + sources
        run_command = [str(binary), f"+seed={arguments.seed}", f"+verilator+seed+{arguments.seed}",
                       "+verilator+rand+reset+2"]
    else:
        binary = work / "sim.vvp"
        compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "mte_scan_tb", f"-I{work}",
                           "-DFUNCTIONAL"] + sources
        run_command = ["vvp", "-n", str(binary), f"+seed={arguments.seed}"]
    if binary.exists():
        binary.unlink()
    run_logged(compile_command, work / "compile.log", f"compiling with {arguments.simulator}")
    for line in (work / "compile.log").read_text(errors="replace").splitlines():
        if re.search(r"warning|sorry|%Warning", line, re.I):
            fail(f"the compiler reported '{line}'")

    # Run the shift
    log_path = work / "run.log"
    say(f"shifting (log {log_path})")
    shift_started = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(run_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=work)
        for line in process.stdout:
            log.write(line)
            print(line, end="", flush=True)
        process.wait()
    say(f"the shift took {time.monotonic() - shift_started:.1f} s and exited with {process.returncode}")
    if arguments.break_chain is None and process.returncode != 0:
        fail(f"the simulation exited with {process.returncode}")
    if arguments.break_chain is not None and process.returncode == 0:
        fail("the simulation passed a broken chain")
    check_results(log_path, chains, arguments.break_chain)
    say(f"done in {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()
