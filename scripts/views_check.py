#!/usr/bin/env python3
"""Read-back check of the hand-off views."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE = ["TopMetal2"]

# Rounding of the model's capacitance and the spread between a pin's rise and fall values, in pF
LOAD_TOLERANCE = 0.001

# Database facts, one line a pin shape
DATABASE_DUMP = """
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(CHECK_OUT) w]
puts $out "die\\t[$block getDbUnitsPerMicron]\\t[$die xMin]\\t[$die yMin]\\t[$die xMax]\\t[$die yMax]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin\\t[$bterm getName]\\t[$bterm getIoType]\\t[$bterm getSigType]\\t[[$box getTechLayer] getName]\\t[$box xMin]\\t[$box yMin]\\t[$box xMax]\\t[$box yMax]"
    }
  }
}
close $out
"""

# The abstract as OpenROAD reads it
LEF_READ = """
read_lef $::env(CHECK_TECH)
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster mte]
puts "abstract [$master getWidth] [$master getHeight] [llength [$master getMTerms]] [[$master getLib] getName]"
"""

# Worst slack at each port of the wrapper around the model
WRAPPER_TIMING = """
read_liberty $::env(CHECK_CELLS)
read_liberty $::env(CHECK_MODEL)
read_verilog $::env(CHECK_WRAPPER)
link_design mte_wrapper
set mte_corner $::env(CHECK_CORNER)
proc block_clock_pin {clock} {
  get_pins u_mte/[get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
}
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set out [open $::env(CHECK_OUT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach path $paths {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      puts $out "$side\\t$name\\t$direction\\t$worst"
    }
  }
}
close $out
puts "wrapper timing done"
"""


class Check:
    def __init__(self):
        self.failures = []

    def ok(self, condition, message):
        if condition:
            print(f"views_check: ok   {message}")
        else:
            print(f"views_check: FAIL {message}")
            self.failures.append(message)
        return condition


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def run_tool(command, env_extra, log, timeout):
    env = dict(os.environ, **env_extra)
    try:
        result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {timeout} s\n")
        return False
    log.write_text(result.stdout)
    return result.returncode == 0 and "Error" not in result.stdout


def read_database(check, database, work):
    script = work / "database_dump.tcl"
    script.write_text(DATABASE_DUMP)
    facts = work / "database.tsv"
    if not check.ok(run_tool(["openroad", "-no_splash", "-no_init", "-exit", "-threads", "1", str(script)],
                             {"CHECK_DB": str(database), "CHECK_OUT": str(facts)}, work / "database.log", 600),
                    f"read the pins of {database}"):
        return None
    die = None
    pins = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "die":
            units = int(fields[1])
            die = [int(value) / units for value in fields[2:6]]
        elif fields[0] == "pin":
            name, direction, use, layer = fields[1:5]
            box = tuple(round(int(value) / units, 3) for value in fields[5:9])
            entry = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
            entry["shapes"].append((layer, box))
        else:
            check.ok(False, f"database dump: unparsed line {line}")
    return die, pins


def read_lef(check, path):
    words = []
    for line in path.read_text().splitlines():
        line = line.split("#")[0]
        words += re.findall(r'"[^"]*"|[^\s;]+|;', line)
    macro = {"pins": {}, "obstructions": {}, "size": None}
    pin = None
    layer = None
    inside_obstruction = False
    index = 0
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else ""
        if word == "SIZE":
            macro["size"] = (float(words[index + 1]), float(words[index + 3]))
            index += 4
            continue
        if word == "PIN" and pin is None and not inside_obstruction:
            pin = {"name": following, "direction": None, "use": None, "shapes": [], "gate": 0.0, "diff": 0.0}
            index += 2
            continue
        if word == "OBS":
            inside_obstruction = True
        elif word == "END" and pin is not None and following == pin["name"]:
            macro["pins"][pin["name"]] = pin
            pin = None
            index += 2
            continue
        elif word == "END" and inside_obstruction:
            inside_obstruction = False
        elif word == "DIRECTION" and pin is not None:
            pin["direction"] = following
        elif word == "USE" and pin is not None:
            pin["use"] = following
        elif word == "ANTENNAGATEAREA" and pin is not None:
            pin["gate"] += float(following)
        elif word == "ANTENNADIFFAREA" and pin is not None:
            pin["diff"] += float(following)
        elif word == "LAYER":
            layer = following
        elif word == "RECT":
            box = tuple(round(float(value), 3) for value in words[index + 1:index + 5])
            if inside_obstruction:
                macro["obstructions"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
            index += 5
            continue
        index += 1
    check.ok(macro["size"] is not None, f"{path} has a SIZE")
    return macro


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    edges = [name for name, touches in [("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                        ("north", y1 == height)] if touches]
    return edges[0] if len(edges) == 1 else "+".join(edges) or "inside"


def read_netlist_ports(path):
    text = path.read_text()
    ports = {}
    for direction, bus, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);",
                                            text.split("endmodule")[0], flags=re.M):
        for name in [name.strip() for name in names.split(",")]:
            if bus:
                high, low = [int(value) for value in re.findall(r"\d+", bus)]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    return ports


def check_layout(check, views, database, work, tech_lef):
    print("views_check: abstract against the database")
    die, pins = database
    width, height = die[2] - die[0], die[3] - die[1]
    lef = read_lef(check, views / "mte.lef")
    check.ok(lef["size"] == (round(width, 3), round(height, 3)),
             f"LEF size {lef['size']} equals the die {width:.3f} x {height:.3f} um")
    missing = sorted(set(pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(pins))
    check.ok(not missing and not extra,
             f"LEF pins equal the database's ({len(pins)}); missing {missing[:5]}, extra {extra[:5]}")

    wrong = []
    for name, pin in pins.items():
        if name not in lef["pins"]:
            continue
        abstract = lef["pins"][name]
        if abstract["direction"] != pin["direction"]:
            wrong.append(f"{name} direction {abstract['direction']} against {pin['direction']}")
        if sorted(abstract["shapes"]) != sorted(pin["shapes"]):
            wrong.append(f"{name} shapes differ")
        if pin["use"] in ("POWER", "GROUND"):
            if abstract["use"] != pin["use"] or {layer for layer, _ in abstract["shapes"]} != {"TopMetal1"}:
                wrong.append(f"{name} is not a {pin['use']} pin on TopMetal1 alone")
            continue
        database_edges = {edge_of(box, width, height) for _, box in pin["shapes"]}
        abstract_edges = {edge_of(box, width, height) for _, box in abstract["shapes"]}
        if abstract_edges != database_edges or not abstract_edges <= {"west", "east", "south", "north"}:
            wrong.append(f"{name} on edge {abstract_edges} against {database_edges}")
        if pin["direction"] == "INPUT" and abstract["gate"] <= 0:
            wrong.append(f"{name} has no ANTENNAGATEAREA")
        if pin["direction"] == "OUTPUT" and abstract["diff"] <= 0:
            wrong.append(f"{name} has no ANTENNADIFFAREA")
    check.ok(not wrong, f"LEF pins keep direction, layer, shapes, edge and antenna areas; "
                        f"{len(wrong)} differ {wrong[:3]}")
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    check.ok(set(supplies) == {"VDD", "VSS"}, f"supply pins are VDD and VSS: {sorted(supplies)}")

    # Obstructions over every metal to TopMetal1, none above, none on a pin
    layers = set(lef["obstructions"])
    check.ok(set(OBSTRUCTED) <= layers and not layers & set(FREE),
             f"obstructions on {sorted(layers)}")
    area = width * height
    overlaps = []
    for layer in OBSTRUCTED:
        boxes = lef["obstructions"].get(layer, [])
        covered = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
        pin_boxes = [(name, box) for name, pin in lef["pins"].items() for shape_layer, box in pin["shapes"]
                     if shape_layer == layer]
        for name, (px0, py0, px1, py1) in pin_boxes:
            for x0, y0, x1, y1 in boxes:
                if x0 < px1 and px0 < x1 and y0 < py1 and py0 < y1:
                    overlaps.append(f"{name} on {layer}")
                    break
        # Allow each pin a keep-out of up to 2 um around it
        allowed = sum((min(width, x1 + 2) - max(0, x0 - 2)) * (min(height, y1 + 2) - max(0, y0 - 2))
                      for _, (x0, y0, x1, y1) in pin_boxes)
        print(f"views_check: {layer} obstruction covers {100 * covered / area:.2f}% of the outline "
              f"in {len(boxes)} rectangles, {len(pin_boxes)} pin shapes")
        if area - covered > allowed + 1e-3:
            overlaps.append(f"{layer} leaves {area - covered:.1f} um2 open, more than its pins' "
                            f"{allowed:.1f} um2 with keep-out")
    check.ok(not overlaps, f"obstructions cover each layer and leave every pin free; {overlaps[:3]}")

    script = work / "lef_read.tcl"
    script.write_text(LEF_READ)
    log = work / "lef_read.log"
    read = run_tool(["openroad", "-no_splash", "-no_init", "-exit", "-threads", "1", str(script)],
                    {"CHECK_TECH": tech_lef, "CHECK_LEF": str(views / "mte.lef")}, log, 300)
    found = re.search(r"^abstract (\d+) (\d+) (\d+)", log.read_text(), flags=re.M) if read else None
    check.ok(found and [int(value) for value in found.groups()] ==
             [round(width * 1000), round(height * 1000), len(lef["pins"])],
             f"OpenROAD reads {views / 'mte.lef'} with the same size and pins")

    print("views_check: netlists against the abstract")
    ports = read_netlist_ports(views / "mte.v")
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    check.ok(ports == signals, f"mte.v ports equal the signal pins ({len(ports)} against {len(signals)})")
    powered = read_netlist_ports(views / "mte_pg.v")
    check.ok(set(powered) == set(signals) | {"VDD", "VSS"},
             f"mte_pg.v ports are the signal pins with VDD and VSS ({len(powered)})")
    return ports


def corner_facts(corner):
    found = re.match(r"(\w+?)_(\d)p(\d+)V_(m?)(\d+)C$", corner)
    voltage = float(f"{found.group(2)}.{found.group(3)}")
    temperature = float(found.group(5)) * (-1 if found.group(4) else 1)
    return voltage, temperature


def check_liberty_headers(check, views):
    print("views_check: Liberty and SPEF headers against their corners")
    for corner in CORNERS:
        path = views / f"mte_{corner}.lib"
        if not check.ok(path.exists(), f"{path.name} exists"):
            continue
        text = path.read_text()
        name = re.search(r"^library \((\S+)\)", text, flags=re.M)
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([-0-9.]+)", text, flags=re.M)
        temperature = re.search(r"^\s*nom_temperature\s*:\s*([-0-9.]+)", text, flags=re.M)
        if not check.ok(name and voltage and temperature, f"{path.name} names its library and conditions"):
            continue
        want_voltage, want_temperature = corner_facts(corner)
        check.ok(name.group(1) == f"mte_{corner}" and float(voltage.group(1)) == want_voltage
                 and float(temperature.group(1)) == want_temperature,
                 f"{path.name}: library {name.group(1)}, {voltage.group(1)} V, {temperature.group(1)} C")
    scales = {"slow_1p08V_125C": "1.12", "typ_1p20V_25C": "1", "fast_1p32V_m40C": "0.88"}
    for corner, scale in scales.items():
        path = views / f"mte_{corner}.spef"
        if not check.ok(path.exists(), f"{path.name} exists"):
            continue
        with path.open() as spef:
            head = "".join(spef.readline() for _ in range(20))
        check.ok('*DESIGN "mte"' in head and f"*C_UNIT {scale} PF" in head,
                 f"{path.name} is mte's with capacitance unit {scale} pF")


def read_cell_inputs(path):
    """{(cell, pin): largest input capacitance} from a cell library."""
    capacitances = {}
    cell = None
    pin = None
    for line in path.read_text().splitlines():
        found = re.match(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
        if found:
            cell, pin = found.group(1), None
            continue
        found = re.match(r"^\s*pin\s*\(\s*\"?([\w\[\].]+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r"^\s*(?:rise_|fall_)?capacitance\s*:\s*([-0-9.eE]+)", line)
        if found and cell and pin:
            key = (cell, pin)
            capacitances[key] = max(float(found.group(1)), capacitances.get(key, 0.0))
    return capacitances


def read_port_loads(path, cell_inputs):
    """{input port: wire and pin capacitance in pF} from a SPEF, and the load pins of unknown cells."""
    names = {}
    loads = {}
    unknown = set()
    scale = None
    net = None
    in_map = False
    with path.open() as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                in_map = True
            elif in_map and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
            elif words[0] == "*D_NET":
                in_map = False
                net = {"total": float(words[2]), "port": None, "pins": 0.0, "unknown": set()}
            elif words[0] == "*P" and net is not None and words[2] == "I":
                net["port"] = names.get(words[1], words[1]).replace("\\", "")
            elif words[0] == "*I" and net is not None and words[2] == "I" and "*D" in words:
                cell = words[words.index("*D") + 1]
                pin = words[1].rsplit(":", 1)[1]
                if (cell, pin) in cell_inputs:
                    net["pins"] += cell_inputs[(cell, pin)]
                else:
                    net["unknown"].add(f"{cell}/{pin}")
            elif words[0] == "*END" and net is not None:
                if net["port"] and scale is not None:
                    loads[net["port"]] = net["total"] * scale + net["pins"]
                    unknown |= net["unknown"]
                net = None
    return loads, unknown


def read_model_inputs(path):
    """{input pin: capacitance in pF} of a timing model."""
    capacitances = {}
    pin = None
    direction = None
    for line in path.read_text().splitlines():
        found = re.match(r'^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin, direction = (found.group(2) if found.group(1) == "pin" else None), None
            continue
        found = re.match(r"^\s*direction\s*:\s*(\w+)", line)
        if found and pin:
            direction = found.group(1)
            continue
        found = re.match(r"^\s*capacitance\s*:\s*([-0-9.eE]+)", line)
        if found and pin and direction == "input":
            capacitances[pin] = float(found.group(1))
            pin = None
    return capacitances


def check_input_loads(check, views, ports, cells, tolerance):
    print("views_check: each model input's capacitance against its port net's load in the SPEF")
    inputs = {name for name, direction in ports.items() if direction == "INPUT"}
    for corner in CORNERS:
        model = views / f"mte_{corner}.lib"
        spef = views / f"mte_{corner}.spef"
        library = Path(cells.format(corner=corner))
        if not check.ok(model.exists() and spef.exists() and library.exists(),
                        f"input loads at {corner}: {model.name}, {spef.name} and {library.name} exist"):
            continue

        # Read the net loads and the model's pins
        # A load counts its wire and the largest of each pin's capacitance
        # values, as the model session's timer does.
        loads, unknown = read_port_loads(spef, read_cell_inputs(library))
        pins = read_model_inputs(model)
        check.ok(not unknown, f"{spef.name}: every load on an input port net is a known cell pin; "
                              f"unknown {sorted(unknown)[:3]}")
        missing = sorted((inputs - set(pins)) | (inputs - set(loads)))
        if not check.ok(not missing,
                        f"{corner}: the model and the SPEF have every input ({len(inputs & set(pins))} and "
                        f"{len(set(loads) & inputs)} of {len(inputs)}); missing {missing[:3]}"):
            continue

        # Compare each input
        differences = {name: pins[name] - loads[name] for name in inputs}
        worst = max(differences, key=lambda name: abs(differences[name]))
        largest = max(inputs, key=lambda name: loads[name])
        print(f"views_check:   {corner}: largest load {largest} {loads[largest]:.4f} pF, model "
              f"{pins[largest]:.4f} pF")
        over = sorted(name for name in inputs if abs(differences[name]) > tolerance)
        check.ok(not over, f"{corner}: every input pin's capacitance within {tolerance * 1000:.1f} fF of its "
                           f"net's load (worst {worst}, model {pins[worst]:.4f} against {loads[worst]:.4f} pF); "
                           f"{len(over)} over {over[:3]}")


def write_wrapper(ports, path):
    buses = {}
    for name, direction in ports.items():
        found = re.match(r"(.+)\[(\d+)\]$", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module mte_wrapper ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction.lower()} {width}{base};")
    lines.append("  mte u_mte (" + ", ".join(f".{base}({base})" for base in buses) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_wrapper_constraints(check, views, path):
    """The top's constraints with sign-off's drive on every input."""
    text = (views / "mte_func.sdc").read_text()

    # Drive the clock pins too
    # Flat timing drives every input, clocks included, and the model holds its
    # clock pins at that driver's slew without its delay.
    text, driven = re.subn(r"^(set_driving_cell [^\n]*)\[all_inputs -no_clocks\]$", r"\1[all_inputs]", text,
                           flags=re.M)

    # Count the budgets from the model's clock pins
    # Flat timing counts them from a register's clock pin, behind the clock
    # port's driver, so the clock driver's delay must come into launch and
    # capture alike.
    text, counted = re.subn(r"^(set_(?:input|output)_delay .* -clock \$(\w+))( .*)$",
                            r"\1 -reference_pin [block_clock_pin $\2]\3", text, flags=re.M)
    budgets = len(re.findall(r"^set_(?:input|output)_delay ", text, flags=re.M))
    path.write_text(text)
    return check.ok(driven == 1 and counted == budgets and budgets > 0,
                    f"wrapper constraints {path.name}: every input driven ({driven} driver line), "
                    f"{counted} of {budgets} port budgets counted from the model's clock pins")


def read_signoff(check, signoff, corner):
    path = signoff / "timing" / "func" / corner / "sta.tsv"
    if not check.ok(path.exists(), f"sign-off's figures {path}"):
        return None
    groups = {}
    ended = False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            check.ok(False, f"unparsed sign-off line: {line}")
            return None
        side, _, at_port, slack, end, start = fields[1], fields[2], fields[3], float(fields[4]), fields[5], fields[6]
        if at_port == "1":
            key = (side, group_of(end), "output")
        elif "/" not in start:
            key = (side, group_of(start), "input")
        else:
            continue
        groups[key] = min(slack, groups.get(key, slack))
    check.ok(ended, f"{path.name} of {corner} is complete")
    return groups


def check_timing(check, views, ports, signoff, work, tolerance, cells):
    print("views_check: wrapper timing on each model against sign-off's flat figures at the ports")
    wrapper = work / "mte_wrapper.v"
    write_wrapper(ports, wrapper)
    script = work / "wrapper_timing.tcl"
    script.write_text(WRAPPER_TIMING)
    constraints = work / "mte_wrapper.sdc"
    if not write_wrapper_constraints(check, views, constraints):
        return
    for corner in CORNERS:
        model = views / f"mte_{corner}.lib"
        flat = read_signoff(check, signoff, corner)
        if flat is None or not model.exists():
            check.ok(False, f"timing at {corner} can't run")
            continue
        figures = work / f"wrapper_{corner}.tsv"
        if not check.ok(run_tool(["sta", "-no_splash", "-no_init", "-exit", "-threads", "1", str(script)],
                                 {"CHECK_CELLS": cells.format(corner=corner), "CHECK_MODEL": str(model),
                                  "CHECK_WRAPPER": str(wrapper), "CHECK_CORNER": corner,
                                  "CHECK_SDC": str(constraints), "CHECK_OUT": str(figures)},
                                 work / f"wrapper_{corner}.log", 600),
                        f"timed the wrapper at {corner}"):
            continue
        model_groups = {}
        for line in figures.read_text().splitlines():
            side, name, direction, slack = line.split("\t")
            key = (side, group_of(name), direction)
            model_groups[key] = min(float(slack), model_groups.get(key, float(slack)))

        # Inputs are judged on one side only
        # Sign-off lists the worst path at each endpoint, so a port's own worst
        # path can hide behind a worse one from a register. Its figure for an
        # input is then an upper bound, and the model may lie below it.
        print(f"views_check: {corner}, worst slack by port group (ns)")
        print(f"views_check:   {'check':5s} {'group':14s} {'dir':6s} {'flat':>8s} {'model':>8s} {'diff':>7s}")
        worst = 0.0
        excess = 0.0
        misses = []
        for key in sorted(set(flat) | set(model_groups)):
            side, group, direction = key
            flat_slack = flat.get(key)
            model_slack = model_groups.get(key)
            if flat_slack is None and direction == "input":
                print(f"views_check:   {'setup' if side == 'max' else 'hold':5s} {group:14s} {direction:6s} "
                      f"{'-':>8s} {model_slack:8.3f}  hidden in sign-off's list")
                continue
            if flat_slack is None or model_slack is None:
                misses.append(f"{side} {group} only in {'the model' if flat_slack is None else 'flat timing'}")
                shown = f"{flat_slack if flat_slack is not None else '-':>8} {model_slack if model_slack is not None else '-':>8}"
                print(f"views_check:   {'setup' if side == 'max' else 'hold':5s} {group:14s} {direction:6s} {shown}")
                continue
            difference = model_slack - flat_slack
            within = difference <= tolerance if direction == "input" else abs(difference) <= tolerance
            if direction == "input":
                excess = max(excess, difference)
            else:
                worst = max(worst, abs(difference))
            mark = "" if within else "  over"
            if mark:
                misses.append(f"{side} {group} differs by {difference:+.3f} ns")
            print(f"views_check:   {'setup' if side == 'max' else 'hold':5s} {group:14s} {direction:6s} "
                  f"{flat_slack:8.3f} {model_slack:8.3f} {difference:+7.3f}{mark}")
        check.ok(not misses, f"{corner}: every port group within {tolerance:.3f} ns of flat timing "
                             f"(outputs differ by {worst:.3f} ns at most, inputs lie {excess:.3f} ns above "
                             f"at most); {misses[:4]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--db", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's output folder")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--cells", required=True, help="standard-cell Liberty, with {corner}")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    check = Check()

    needed = ["mte.gds", "mte.v", "mte_pg.v", "mte.lef", "mte_func.sdc", "mte_shift.sdc", "mte_clock.txt"]
    for name in needed:
        check.ok((args.views / name).exists(), f"{name} exists")

    database = read_database(check, args.db, args.work)
    ports = None
    if database and (args.views / "mte.lef").exists() and (args.views / "mte.v").exists():
        ports = check_layout(check, args.views, database, args.work, args.tech_lef)
    check_liberty_headers(check, args.views)
    if ports:
        check_input_loads(check, args.views, ports, args.cells, LOAD_TOLERANCE)
        check_timing(check, args.views, ports, args.signoff, args.work, args.tolerance, args.cells)
    else:
        check.ok(False, "timing can't run without the netlist's ports")

    if check.failures:
        print(f"views_check: {len(check.failures)} failed")
        print("VIEWS FAIL")
        sys.exit(1)
    print("VIEWS PASS")


if __name__ == "__main__":
    main()
