# Spare cell check

import argparse
import collections
import os
import re
import sys

import odb

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
CLOCK_TREE_CELL = re.compile(r"^sg13g2_(buf_|inv_|dlygate|s?lgcp_)")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
CLOCK_PORTS = ("clk", "hclk")

misses = []


def check(name, passed, detail):
    print(f"{'ok  ' if passed else 'MISS'} {name}: {detail}")
    if not passed:
        misses.append(name)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_mix(path):
    mix = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 3 or not words[2].isdigit():
            fail(f"{path}: cannot read '{line}'")
        mix[words[0]] = (words[1], int(words[2]))
    if not mix:
        fail(f"{path} names no spare cell")
    return mix


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# An antenna diode on a net is no load of its driver
def loads_of(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and not PHYSICAL_CELL.match(iterm.getInst().getMaster().getName())] \
        + list(net.getBTerms())


def clock_port(net):
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet() if source else None
    return None


parser = argparse.ArgumentParser(prog="check_spares.py")
parser.add_argument("database")
parser.add_argument("mix")
parser.add_argument("--limit", type=float, default=150.0,
                    help="largest distance from a cell to a group's centre, um")
parser.add_argument("--placed", action="store_true",
                    help="the clock tree is not built yet, so a spare flop may hang on the clock port")
arguments = parser.parse_args(sys.argv[1:])

for path in (arguments.database, arguments.mix):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
mix = read_mix(arguments.mix)
print(f"checking {arguments.database} against {arguments.mix}, distance limit {arguments.limit:.0f} um")
database = odb.read_db(odb.dbDatabase.create(), arguments.database)
if database is None or database.getChip() is None:
    fail(f"cannot read {arguments.database}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Sort the spares into groups
groups = collections.defaultdict(list)
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    found = SPARE_NAME.match(inst.getName())
    if found:
        groups[int(found.group(1))].append((found.group(2), inst))
    elif (not master.isBlock() and master.getType() == "CORE"
          and not PHYSICAL_CELL.match(master.getName())):
        cells.append(inst)
if not groups:
    print("MISS spare groups: no cell is named spare_<group>_<role>_<n>")
    fail("no spare cells")

# Count the spares by cell
by_master = collections.Counter(inst.getMaster().getName() for members in groups.values() for _, inst in members)
print(f"{'cell':<20} {'count':>6}")
for name, count in sorted(by_master.items()):
    print(f"{name:<20} {count:>6}")
print(f"{'total':<20} {sum(by_master.values()):>6}")

# Hold each group to the full mix
# A spare may stand at another drive strength of its cell, since the flow gives a flop
# whose chain net runs long the next size up.
def family(name):
    return re.sub(r"_\d+$", "", name)


incomplete = []
for group, members in sorted(groups.items()):
    roles = collections.Counter()
    wrong = []
    for role, inst in members:
        roles[role] += 1
        expected = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}.get(role, mix.get(role, ("", 0))[0])
        if family(inst.getMaster().getName()) != family(expected):
            wrong.append(f"{inst.getName()} is {inst.getMaster().getName()}")
    short = [f"{role} {roles[role]} of {count}" for role, (_, count) in mix.items() if roles[role] != count]
    short += [f"no {role}" for role in ("tielo", "tiehi") if roles[role] == 0]
    if short or wrong:
        incomplete.append(f"group {group}: {', '.join(short + wrong)}")
check("spare groups", not incomplete,
      f"{len(groups)} groups, {len(incomplete)} without the full mix" + (f", first {incomplete[0]}" if incomplete else ""))

# Follow a load through the hold buffers of a chain to the next scan input or the chain's end
def on_chain(load, depth):
    if load.getMTerm().getName() == "SCD" or load.getInst().getName().startswith("scan_out_gate_"):
        return True
    inst = load.getInst()
    if depth > 8 or not re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
        return False
    outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
    return bool(outputs) and all(on_chain(next_load, depth + 1)
                                 for term in outputs for next_load in loads_of(term.getNet()))


# Check the ties and the open outputs
# RESET_B goes to the group's tiehi and every other input to a tielo, so that the flop
# holds 0. A flop's scan pins are on its chain instead, and its output may drive the next
# flop's scan input or the chain's end gate.
tie_faults = []
output_faults = []
chain_faults = []
spare_flops = []
stitched = 0
for group, members in sorted(groups.items()):
    for role, inst in members:
        if role in ("tielo", "tiehi"):
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            where = f"{inst.getName()}/{pin}"
            if iterm.isOutputSignal():
                loads = loads_of(net) if net is not None else []
                other = [load for load in loads if not on_chain(load, 0)]
                if other:
                    output_faults.append(f"{where} drives {len(other)} loads besides the chain on {net.getName()}")
                continue
            if not iterm.isInputSignal():
                continue
            if pin == "CLK":
                spare_flops.append((inst, iterm))
                continue
            if pin in ("SCD", "SCE"):
                driver = driver_of(net) if net is not None else None
                if net is None or (driver is None and not net.getBTerms()):
                    chain_faults.append(f"{where} is on no driven net")
                elif driver is not None and SPARE_NAME.match(driver.getInst().getName()) \
                        and SPARE_NAME.match(driver.getInst().getName()).group(2) in ("tielo", "tiehi"):
                    chain_faults.append(f"{where} is tied by {driver.getInst().getName()}")
                else:
                    stitched += pin == "SCD"
                continue
            tie_role, supply = ("tiehi", "POWER") if pin == "RESET_B" else ("tielo", "GROUND")
            if net is None:
                tie_faults.append(f"{where} is floating")
                continue
            if net.getSigType() == supply:
                continue
            driver = driver_of(net)
            found = SPARE_NAME.match(driver.getInst().getName()) if driver else None
            if not found or int(found.group(1)) != group or found.group(2) != tie_role:
                source = driver.getInst().getName() if driver else "nothing"
                tie_faults.append(f"{where} is on {net.getName()}, driven by {source}, not a {tie_role} of group {group}")
check("spare inputs", not tie_faults,
      f"{len(tie_faults)} inputs not on their group's tie" + (f", first {tie_faults[0]}" if tie_faults else ""))
check("spare scan pins", not chain_faults,
      f"{stitched} spare flops with a driven scan input, {len(chain_faults)} faults"
      + (f", first {chain_faults[0]}" if chain_faults else ""))
check("spare outputs", not output_faults,
      f"{len(output_faults)} outputs with a load" + (f", first {output_faults[0]}" if output_faults else ""))

# Trace each spare flop's clock to its port
clock_faults = []
ports = collections.Counter()
for inst, iterm in spare_flops:
    net = iterm.getNet()
    where = f"{inst.getName()}/CLK"
    if net is None:
        clock_faults.append(f"{where} is floating")
        continue
    driver = driver_of(net)
    if driver is None:
        on_port = [bterm.getName() for bterm in net.getBTerms()]
        if not (arguments.placed and set(on_port) & set(CLOCK_PORTS)):
            clock_faults.append(f"{where} on {net.getName()} has no driving cell")
            continue
    elif not CLOCK_TREE_CELL.match(driver.getInst().getMaster().getName()):
        clock_faults.append(f"{where} is driven by {driver.getInst().getName()} "
                            f"({driver.getInst().getMaster().getName()})")
        continue
    port = clock_port(net)
    if port not in CLOCK_PORTS:
        clock_faults.append(f"{where} traces back to {port or 'no port'}")
        continue
    ports[port] += 1
check("spare clocks", spare_flops and not clock_faults,
      ", ".join([f"{len(spare_flops)} spare flops"] + [f"{count} on {port}" for port, count in sorted(ports.items())]
                + [f"{len(clock_faults)} faults, first {clock_faults[0]}" for _ in clock_faults[:1]]))

# Measure each cell's distance to the nearest group
centres = []
for group, members in sorted(groups.items()):
    points = [centre(inst) for _, inst in members]
    centres.append((group, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
if not cells:
    fail("no standard cells besides the spares")
worst = -1.0
worst_cell = None
total = 0.0
over = 0
for inst in cells:
    x, y = centre(inst)
    distance = min(abs(x - group_x) + abs(y - group_y) for _, group_x, group_y in centres) / dbu
    total += distance
    if distance > arguments.limit:
        over += 1
    if distance > worst:
        worst = distance
        worst_cell = inst
mean = total / len(cells)
x, y = centre(worst_cell)
check("spare distance", worst <= arguments.limit,
      f"{len(cells)} cells, mean {mean:.1f} um, worst {worst:.1f} um at {worst_cell.getName()} "
      f"({x / dbu:.1f}, {y / dbu:.1f}), {over} over {arguments.limit:.0f} um")

print(f"spares: {len(groups)} groups, {sum(by_master.values())} cells, {len(spare_flops)} flops, "
      f"worst distance {worst:.1f} um, mean {mean:.1f} um, {len(misses)} missed"
      + (f": {', '.join(misses)}" if misses else ""))
if misses:
    print("FAIL")
    sys.exit(1)
print("PASS")
