#!/usr/bin/env python3
# Hand-off view check

import argparse
import concurrent.futures
import itertools
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNER_LIBS = {
    "slow_1p08V_125C": ["sg13g2_stdcell_slow_1p08V_125C.lib",
                        "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
                        "RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"],
    "fast_1p32V_m40C": ["sg13g2_stdcell_fast_1p32V_m40C.lib",
                        "RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib",
                        "RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib"],
}
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CLOCKS = {"clk": 8.0, "hclk": 20.0}

# Liberty tolerance of sign-off's rebuilt check: 1%, or 0.5 ps where that is more
TOLERANCE_PERCENT = 1.0
TOLERANCE_NS = 0.0005

misses = []


def check(name, passed, detail):
    print(f"{'ok  ' if passed else 'MISS'} {name}: {detail}")
    if not passed:
        misses.append(name)


def within(value, reference):
    allowed = max(TOLERANCE_NS, abs(reference) * TOLERANCE_PERCENT / 100)
    return abs(value - reference) <= allowed, allowed


def bits(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


# Readers
def read_ports(path):
    text = open(path).read()
    found = re.search(r"\bmodule\s+melitaea\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not found:
        return None
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", found.group(2), re.M):
        for name in names.replace(",", " ").split():
            for bit in bits(name, int(high), int(low)) if high else [name]:
                ports[bit] = direction
    return ports


def read_pin_order(path):
    layers = {}
    layer = None
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] in ("north", "south"):
            layer = words[1]
            continue
        for word in words:
            bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", word)
            for name in bits(bus.group(1), int(bus.group(2)), int(bus.group(3))) if bus else [word]:
                layers[name] = layer
    return layers


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO melitaea\b(.*?)^END melitaea", text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else None,
                      "layers": set(re.findall(r"LAYER (\S+) ;", pin)),
                      "shapes": len(re.findall(r"RECT ", pin))}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    return {"size": (float(size.group(1)), float(size.group(2))) if size else None, "pins": pins,
            "obstructed": re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else [],
            "layers": set(re.findall(r"LAYER (\S+) ;", body))}


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text.replace("\\\n", " "))
    position = 0

    def group():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                attributes[name] = value.strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                child = group()
                position += 1
                children.append((name, arguments, child))
            else:
                attributes[name] = arguments
                if tokens[position] == ";":
                    position += 1
        return {"attributes": attributes, "children": children}

    return group()


def liberty_cell(path):
    library = parse_liberty(open(path).read())
    for name, _, content in library["children"]:
        if name == "library":
            for child_name, arguments, child in content["children"]:
                if child_name == "cell" and arguments == ["melitaea"]:
                    return child
    return None


def liberty_pins(cell):
    pins = {}
    supplies = {}
    for kind, arguments, content in cell["children"]:
        if kind == "pg_pin":
            supplies[arguments[0]] = content["attributes"].get("pg_type")
        elif kind == "pin":
            pins[arguments[0]] = content
        elif kind == "bus":
            for member_kind, member_arguments, member in content["children"]:
                if member_kind == "pin":
                    member["attributes"].setdefault("direction", content["attributes"].get("direction"))
                    pins[member_arguments[0]] = member
    return pins, supplies


def arcs(pin, timing_type):
    return [content for kind, _, content in pin["children"]
            if kind == "timing" and content["attributes"].get("timing_type") == timing_type
            and content["attributes"].get("related_pin") == "clk"]


def table_value(arc, table, load):
    for kind, _, content in arc["children"]:
        if kind != table:
            continue
        values = [float(value) for value in content["attributes"]["values"][0].split(",")]
        if "index_1" not in content["attributes"]:
            return values[0]
        index = [float(value) for value in content["attributes"]["index_1"][0].split(",")]
        for step in range(len(index) - 1):
            if load <= index[step + 1] or step == len(index) - 2:
                share = (load - index[step]) / (index[step + 1] - index[step])
                return values[step] + share * (values[step + 1] - values[step])
    return None


# Timing sessions
SESSION = r"""
proc show {output input} {
  foreach edge {rise fall} {
    set end [lindex [find_timing_paths -${edge}_to [get_ports $output] -path_delay max] 0]
    if {$end eq ""} {
      puts "OUTPUT $edge none"
    } else {
      puts [format "OUTPUT %s %.6f %.6f" $edge [expr {[$end data_arrival_time] * 1e9}] [expr {[$end slack] * 1e9}]]
    }
    set end [lindex [find_timing_paths -${edge}_from [get_ports $input] -path_delay max] 0]
    if {$end eq ""} {
      puts "INPUT $edge none"
    } else {
      puts [format "INPUT %s %.6f" $edge [expr {[$end slack] * 1e9}]]
    }
  }
}
"""

FLAT = r"""
# Read the routed design as sign-off does
foreach lib {%(libs)s} {
  read_liberty $lib
}
read_db %(db)s
read_spef %(spef)s
set ::clock_tree_built 1
source %(sdc)s
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef %(spef)s
set die [[ord::get_db_block] getDieArea]
puts [format "DIE %%.3f %%.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

# Time the routed design as the model writer does, with no derate or uncertainty and
# the input launched at the clock edge
if {%(bare)d} {
  unset_timing_derate
  unset_clock_uncertainty [all_clocks]
  unset_input_delay [get_ports {%(input)s}]
  set_input_delay 0 -clock clk [get_ports {%(input)s}]
  set_load %(load)s [get_ports {%(output)s}]
}
show {%(output)s} {%(input)s}
puts "SESSION DONE"
"""

MODEL = r"""
# Place the model alone in a wrapper
read_lef %(tech)s
read_lef %(lef)s
read_liberty %(liberty)s
read_verilog %(wrapper)s
link_design views_top
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

# Propagate the clocks, since with ideal clocks the timer takes the model's clock tree
# path off every arc, as for a tree that is yet to be balanced
set_propagated_clock [all_clocks]
set_load %(load)s [get_ports {%(output)s}]
set_output_delay 0 -clock clk [get_ports {%(output)s}]
set_input_delay 0 -clock clk [get_ports {%(input)s}]
show {%(output)s} {%(input)s}
puts "SESSION DONE"
"""


def run_session(name, text, work, timeout):
    script = os.path.join(work, f"{name}.tcl")
    log = os.path.join(work, f"{name}.log")
    open(script, "w").write(text)
    print(f"check_views: {name} session started")
    try:
        with open(log, "w") as output:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                    cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = "a time-out"
    lines = open(log).read().splitlines()
    if status != 0 or "SESSION DONE" not in lines:
        print(f"check_views: {name} session failed with {status}, log {log}")
        return None
    print(f"check_views: {name} session done")
    figures = {}
    for line in lines:
        words = line.split()
        if words and words[0] in ("OUTPUT", "INPUT", "DIE"):
            figures[(words[0], words[1] if words[0] != "DIE" else "")] = words[1:]
    return figures


def write_wrapper(ports, path):
    buses = {}
    for bit, direction in ports.items():
        found = re.match(r"^(\w+)\[(\d+)\]$", bit)
        name, index = (found.group(1), int(found.group(2))) if found else (bit, None)
        buses.setdefault(name, [direction, []])[1].append(index)
    lines = [f"module views_top ({', '.join(buses)});"]
    for name, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices[0] is not None else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  melitaea dut ({', '.join(f'.{name}({name})' for name in buses)});")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def signoff_slacks(path, output, input_port):
    found = {"output": None, "input": []}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if len(words) < 7 or words[0] != "slack" or words[1] != "max":
            continue
        if words[2] == "output setup" and words[5] == output:
            found["output"] = float(words[4])
        if words[6] == input_port:
            found["input"].append(float(words[4]))
    return found["output"], min(found["input"]) if found["input"] else None


def same_parasitics(first, second):
    with open(first) as one, open(second) as other:
        for left, right in itertools.zip_longest(one, other):
            if left is None or right is None:
                return "differ in length"
            if left != right and not left.startswith("*DATE"):
                return f"differ at '{left.strip()[:60]}'"
    return None


def main():
    # Arguments
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder that make views wrote")
    parser.add_argument("--lef", help="abstract, by default the one in --views")
    parser.add_argument("--liberty", nargs="*", help="timing models, by default every one in --views")
    parser.add_argument("--db", required=True, help="final routed database")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the same layout")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--output", default="symbol_tdata[0]", help="north output whose clock to output is compared")
    parser.add_argument("--input", default="rx_tdata[0]", help="north input whose setup is compared")
    parser.add_argument("--load", type=float, default=0.010, help="output load in pF, as in the functional SDC")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    views = arguments.views
    lef_path = arguments.lef or os.path.join(views, "melitaea.lef")
    liberty_paths = arguments.liberty if arguments.liberty is not None else sorted(
        os.path.join(views, name) for name in os.listdir(views) if re.match(r"melitaea_\w+\.lib$", name))
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    inputs = [lef_path, os.path.join(views, "melitaea.v"), os.path.join(views, "melitaea.pg.v"),
              os.path.join(views, "func.sdc"), arguments.db, arguments.pin_order, arguments.tech_lef] + liberty_paths
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing or not liberty_paths:
        print(f"MISS inputs: {missing[0] if missing else 'no timing model'} does not exist")
        sys.exit(1)

    # Netlists
    print(f"check_views: reading {views}")
    ports = read_ports(os.path.join(views, "melitaea.v"))
    supplied = read_ports(os.path.join(views, "melitaea.pg.v"))
    if not ports or not supplied:
        print("MISS netlist: no module melitaea")
        sys.exit(1)
    extra = {name: direction for name, direction in supplied.items() if name not in ports}
    check("netlists", extra == {"VDD": "inout", "VSS": "inout"}
          and all(supplied.get(name) == direction for name, direction in ports.items()),
          f"{len(ports)} signal ports, and {', '.join(sorted(extra)) or 'no supply'} in the netlist with supplies")

    # Abstract
    lef = read_lef(lef_path)
    if lef is None:
        print(f"MISS abstract: no MACRO melitaea in {lef_path}")
        sys.exit(1)
    layers = read_pin_order(arguments.pin_order)
    wrong = []
    for name, direction in sorted(ports.items()):
        pin = lef["pins"].get(name)
        if pin is None:
            wrong.append(f"{name} is missing")
        elif pin["direction"] != direction or pin["use"] != "SIGNAL" or pin["layers"] != {layers.get(name)}:
            wrong.append(f"{name} is {pin['direction']} {pin['use']} on {', '.join(sorted(pin['layers']))}")
    wrong += [f"{name} is no port" for name in lef["pins"] if name not in ports and name not in ("VDD", "VSS")]
    check("abstract pins", not wrong,
          f"{len(lef['pins']) - 2} signal pins against {len(ports)} ports, directions and the pin-order file's "
          f"layers ({', '.join(sorted(set(layers.values())))})" + (f", {wrong[0]}" if wrong else ""))
    supplies = [(name, lef["pins"].get(name)) for name in ("VDD", "VSS")]
    supply_text = [f"{name} {pin['use']} {pin['shapes']} shapes on {', '.join(sorted(pin['layers']))}"
                   if pin else f"{name} missing" for name, pin in supplies]
    check("abstract supplies", all(pin and pin["layers"] == {"TopMetal1"} and pin["direction"] == "inout"
                                   and pin["use"] == use for (_, pin), use in zip(supplies, ("POWER", "GROUND"))),
          ", ".join(supply_text))
    check("abstract obstructions", lef["obstructed"] == OBSTRUCTED and "TopMetal2" not in lef["layers"],
          f"on {', '.join(lef['obstructed']) or 'no layer'}, "
          f"{'with' if 'TopMetal2' in lef['layers'] else 'no'} TopMetal2 shape")

    # Timing models
    wrapper = os.path.join(work, "views_top.v")
    write_wrapper(ports, wrapper)
    compared = []
    for path in liberty_paths:
        label = os.path.basename(path)
        cell = liberty_cell(path)
        if cell is None:
            check(f"model pins {label}", False, "no cell melitaea")
            continue
        pins, supplies = liberty_pins(cell)
        wrong = [f"{name} is missing" for name in sorted(ports) if name not in pins]
        wrong += [f"{name} is {pins[name]['attributes'].get('direction')}" for name in sorted(ports)
                  if name in pins and pins[name]["attributes"].get("direction") != ports[name]]
        wrong += [f"{name} is no port" for name in pins if name not in ports]
        wrong += [f"{name} is no clock" for name in CLOCKS if name in pins
                  and pins[name]["attributes"].get("clock") != "true"]
        check(f"model pins {label}", not wrong and supplies == {"VDD": "primary_power", "VSS": "primary_ground"},
              f"{len(pins)} pins against {len(ports)} ports with directions, supply pins "
              f"{', '.join(f'{name} {kind}' for name, kind in sorted(supplies.items())) or 'none'}"
              + (f", {wrong[0]}" if wrong else ""))
        reset_types = sorted(content["attributes"].get("timing_type", "") for kind, _, content
                             in pins.get("hresetn", {"children": []})["children"]
                             if kind == "timing" and content["attributes"].get("related_pin") == "hclk")
        check(f"reset arcs {label}", reset_types == ["recovery_rising", "removal_rising"],
              f"hresetn to hclk: {', '.join(reset_types) or 'none'}")
        found = re.match(r"melitaea_(func|shift)_(\w+)\.lib$", label)
        if not found:
            check(f"model corner {label}", False, "the name gives no mode and corner")
        elif found.group(1) == "func":
            compared.append((path, found.group(2), pins))
        else:
            print(f"note {label}: pins only, arcs are compared in the functional mode")

    # Run the sessions
    sessions = {}
    for path, corner, pins in compared:
        if corner not in CORNER_LIBS:
            check(f"model corner {corner}", False, "no Liberty of the kit is known for it")
            continue
        spef = os.path.join(arguments.signoff, "parasitics", f"{corner}.spef")
        if not os.path.isfile(spef):
            check(f"timing {corner}", False, f"sign-off's parasitics {spef} do not exist")
            continue
        libs = " ".join(os.path.join(arguments.kit_lib, name) for name in CORNER_LIBS[corner])
        bare_sdc = os.path.join(work, f"func_{corner}.model.sdc")
        text = open(os.path.join(views, "func.sdc")).read().replace("\\\n", " ")
        open(bare_sdc, "w").write("\n".join(line for line in text.splitlines()
                                            if not re.match(r"\s*set_driving_cell\b", line)) + "\n")
        common = {"libs": libs, "db": os.path.abspath(arguments.db), "spef": os.path.abspath(spef),
                  "output": arguments.output, "input": arguments.input, "load": arguments.load}
        sessions[f"flat_{corner}"] = SESSION + FLAT % dict(common, sdc=bare_sdc, bare=1)
        signoff_sdc = os.path.abspath(os.path.join(views, "func.sdc"))
        sessions[f"signoff_{corner}"] = SESSION + FLAT % dict(common, sdc=signoff_sdc, bare=0)
        sessions[f"model_{corner}"] = SESSION + MODEL % dict(
            common, liberty=os.path.abspath(path), wrapper=wrapper, tech=os.path.abspath(arguments.tech_lef),
            lef=os.path.abspath(lef_path))
    print(f"check_views: {len(sessions)} timing sessions, {arguments.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        running = {name: pool.submit(run_session, name, text, work, arguments.timeout)
                   for name, text in sessions.items()}
        results = {name: future.result() for name, future in running.items()}

    # Compare the models with the routed design and sign-off
    for path, corner, pins in compared:
        if f"flat_{corner}" not in sessions:
            continue
        flat, signoff, model = (results.get(f"{kind}_{corner}") for kind in ("flat", "signoff", "model"))
        if flat is None or signoff is None or model is None:
            check(f"timing {corner}", False, "a session failed, see the logs in " + work)
            continue
        die = tuple(float(value) for value in signoff[("DIE", "")])
        check(f"abstract size {corner}", lef["size"] == die, f"{lef['size']} in the abstract, {die} in the layout")

        output, input_port = arguments.output, arguments.input
        pin = pins.get(output)
        found = arcs(pin, "rising_edge") if pin else []
        load = arguments.load + float(pin["attributes"].get("capacitance", 0)) if pin else 0
        for edge in ("rise", "fall"):
            table = table_value(found[0], f"cell_{edge}", load) if found else None
            timed = model.get(("OUTPUT", edge), ["", "none"])
            routed = flat.get(("OUTPUT", edge), ["", "none"])
            if table is None or "none" in timed or "none" in routed:
                check(f"clock to output {output} {edge} {corner}", False, "no arc or no path")
                continue
            delay, reference = float(timed[1]), float(routed[1])
            passed, allowed = within(delay, reference)
            check(f"clock to output {output} {edge} {corner}", passed and abs(table - delay) < 1e-4,
                  f"{delay:.4f} ns from the model at {arguments.load * 1000:.0f} fF (table {table:.4f}), "
                  f"{reference:.4f} ns on the routed design, {abs(delay - reference) * 1000:.2f} ps apart "
                  f"(at most {allowed * 1000:.1f})")

        pin = pins.get(input_port)
        found = arcs(pin, "setup_rising") if pin else []
        period = CLOCKS["clk"]
        for edge in ("rise", "fall"):
            table = table_value(found[0], f"{edge}_constraint", 0) if found else None
            timed = model.get(("INPUT", edge), ["", "none"])
            routed = flat.get(("INPUT", edge), ["", "none"])
            if table is None or "none" in timed or "none" in routed:
                check(f"setup {input_port} {edge} {corner}", False, "no arc or no path")
                continue
            setup, reference = period - float(timed[1]), period - float(routed[1])
            passed, allowed = within(setup, reference)
            check(f"setup {input_port} {edge} {corner}", passed and abs(table - setup) < 1e-4,
                  f"{setup:.4f} ns from the model (table {table:.4f}), {reference:.4f} ns on the routed design, "
                  f"{abs(setup - reference) * 1000:.2f} ps apart (at most {allowed * 1000:.1f})")

        # Compare the routed session with sign-off's own slack
        report = os.path.join(arguments.signoff, "timing", "func", corner, "sta.tsv")
        if not os.path.isfile(report):
            check(f"sign-off slack {corner}", False, f"{report} does not exist")
            continue
        output_slack, input_slack = signoff_slacks(report, output, input_port)
        for name, figure, key in ((output, output_slack, "OUTPUT"), (input_port, input_slack, "INPUT")):
            timed = [float(signoff[(key, edge)][-1]) for edge in ("rise", "fall")
                     if "none" not in signoff[(key, edge)]]
            if figure is None or not timed:
                check(f"sign-off slack {name} {corner}", False, "no figure in sign-off's report or no path")
                continue
            passed, allowed = within(min(timed), figure)
            check(f"sign-off slack {name} {corner}", passed,
                  f"{min(timed):.4f} ns in the session, {figure:.4f} ns in sign-off's report "
                  f"(at most {allowed * 1000:.1f} ps apart)")

        views_spef = os.path.join(views, f"melitaea_{corner}.spef")
        signoff_spef = os.path.join(arguments.signoff, "parasitics", f"{corner}.spef")
        if os.path.isfile(views_spef):
            difference = same_parasitics(views_spef, signoff_spef)
            check(f"parasitics {corner}", difference is None,
                  f"{os.path.basename(views_spef)} and sign-off's {corner}.spef " + (difference or "are equal"))
        else:
            check(f"parasitics {corner}", False, f"{views_spef} does not exist")

    print(f"{len(misses)} missed" + (f": {', '.join(misses)}" if misses else ""))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
