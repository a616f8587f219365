# Spare cells for a metal-only fix, chosen on the released database
import math
import os
import random as random_module
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["SPARE_ASSIGN_DB"])
block = design.getBlock()
microns = block.getDbUnitsPerMicron()


# The database escapes the brackets of bus bits that the netlist keeps.
def find_net(name):
    return block.findNet(name.replace("[", "\\[").replace("]", "\\]"))


def find_inst(name):
    return block.findInst(name.replace("[", "\\[").replace("]", "\\]"))


def fail(message):
    print(f"SPARE ASSIGN FAIL: {message}")
    sys.exit(1)


# fix list
gates = []
moves = []
fixed = {}
with open(os.environ["SPARE_ASSIGN_FIX"]) as fix:
    for number, line in enumerate(fix, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "gate":
            pins = dict(word.split("=", 1) for word in words[3:])
            gates.append({"name": words[1], "cell": "sg13g2_" + words[2], "pins": pins, "line": number})
        elif words[0] == "move":
            moves.append((words[1], words[2], words[3]))
        elif words[0] == "place":
            fixed[words[1]] = words[2]
        elif words[0] not in ("tap", "counter"):
            fail(f"line {number}: unknown entry {words[0]}")

new_nets = {}
for gate in gates:
    master = design.getDb().findMaster(gate["cell"])
    if master is None:
        fail(f"no master {gate['cell']}")
    outputs = [term.getName() for term in master.getMTerms() if term.getIoType() == "OUTPUT"]
    for pin, net in gate["pins"].items():
        if master.findMTerm(pin) is None:
            fail(f"{gate['name']}: {gate['cell']} has no pin {pin}")
        if pin in outputs:
            if net in new_nets or find_net(net) is not None:
                fail(f"{gate['name']}: output net {net} exists already")
            new_nets[net] = gate
    if not any(pin in outputs for pin in gate["pins"]):
        fail(f"{gate['name']}: no output connected")
for gate in gates:
    for pin, net in gate["pins"].items():
        if net not in new_nets and find_net(net) is None:
            fail(f"{gate['name']}: no net {net}")
for instance, pin, net in moves:
    inst = find_inst(instance)
    if inst is None or inst.findITerm(pin) is None:
        fail(f"move: no pin {instance}/{pin}")
    if net not in new_nets and find_net(net) is None:
        fail(f"move: no net {net}")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / microns, (box.yMin() + box.yMax()) / 2 / microns)


# A NAND2 may also be an a21oi or o21ai whose third input stays on its
# low tie.
ALTERNATIVES = {
    "sg13g2_nand2_1": {"sg13g2_nand2_1": {"A": "A", "B": "B", "Y": "Y"},
                       "sg13g2_a21oi_1": {"A": "A1", "B": "A2", "Y": "Y"},
                       "sg13g2_o21ai_1": {"A": "A1", "B": "B1", "Y": "Y"}},
}
# A connection is charged four times its length beyond LONG_UM and 24 times
# beyond LIMIT_UM, since a long wire into a spare's small gate breaks the
# antenna rule sooner. Its length
# is scaled by the gate area of the pin that it ends on against a plain
# NAND input's, so that an inverted input (A_N, B_N: 0.18 um2) takes a
# shorter wire and an inv_2 or a mux select (0.48, 0.41 um2) a longer one.
# Trial 40t broke the rule on two such wires (attempts 1 and 6), into a nand2 B
# pin at about 280 um and into a nand2b A_N pin at about 160 um.
LONG_UM = 150.0
LIMIT_UM = 250.0
REFERENCE_GATE_UM2 = 0.2418


def gate_area(master_name, pin):
    master = design.getDb().findMaster(master_name)
    model = master.findMTerm(pin).getDefaultAntennaModel()
    areas = [area for area, layer in model.getGateArea()] if model is not None else []
    return max(areas) if areas else REFERENCE_GATE_UM2


def weight(master_name, pin):
    return REFERENCE_GATE_UM2 / gate_area(master_name, pin)


def mean(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def masters_for(gate):
    return ALTERNATIVES.get(gate["cell"], {gate["cell"]: None})


# free spares and their places
# Spares that an earlier fix took are listed in its list of used spares and
# are left out.
taken = set()
for path in os.environ.get("SPARE_ASSIGN_TAKEN", "").split():
    with open(path) as handle:
        taken.update(line.split()[1] for line in handle if line.startswith("use "))
spares = {}
for inst in block.getInsts():
    match = re.fullmatch(r"spare_(c\d+)_.*", inst.getName())
    if not match or inst.getMaster().getName().startswith("sg13g2_tie"):
        continue
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    if outputs:
        if inst.getName() in taken:
            continue
        fail(f"{inst.getName()} drives a net already")
    spares[inst.getName()] = (inst.getMaster().getName(), centre(inst), inst)

# Connections: a spare that reads a released net joins it at the net's
# nearest pin, and a new net joins its driver to each of its loads.
net_pins = {}
index = {gate["name"]: number for number, gate in enumerate(gates)}
taps = []
links = []
for gate in gates:
    for pin, net in gate["pins"].items():
        if net in new_nets:
            if new_nets[net] is not gate:
                links.append((index[new_nets[net]["name"]], index[gate["name"]], None, weight(gate["cell"], pin)))
        else:
            if net not in net_pins:
                net_pins[net] = [centre(iterm.getInst()) for iterm in find_net(net).getITerms()]
            taps.append((index[gate["name"]], net, weight(gate["cell"], pin)))
for instance, pin, net in moves:
    if net in new_nets:
        master = find_inst(instance).getMaster().getName()
        links.append((index[new_nets[net]["name"]], None, centre(find_inst(instance)), weight(master, pin)))


def charge(length):
    return length + 3 * max(0.0, length - LONG_UM) + 20 * max(0.0, length - LIMIT_UM)


def lengths(places):
    found = [min(math.dist(places[number], point) for point in net_pins[net]) for number, net, _ in taps]
    found += [math.dist(places[driver], places[load] if load is not None else point)
              for driver, load, point, _ in links]
    return found


scales = [scale for _, _, scale in taps] + [scale for _, _, _, scale in links]


def cost(places):
    return sum(charge(length * scale) for length, scale in zip(lengths(places), scales))


# The assignment is annealed from each gate's nearest spare, with a fixed
# seed so that a run repeats exactly.
random = random_module.Random(1)
choices = [[name for name, (master, place, inst) in spares.items() if master in masters_for(gate)] for gate in gates]
for gate, names in zip(gates, choices):
    if not names:
        fail(f"{gate['name']}: no spare of type {gate['cell']}")
owner = {}
chosen = []
for gate_name, spare_name in fixed.items():
    if gate_name not in index:
        fail(f"place: no gate {gate_name}")
    if spare_name not in choices[index[gate_name]]:
        fail(f"place: {spare_name} is not a free spare of {gate_name}'s type")
    owner[spare_name] = index[gate_name]
for number, gate in enumerate(gates):
    if gate["name"] in fixed:
        chosen.append(fixed[gate["name"]])
        continue
    aims = [mean(net_pins[net]) for tap, net, _ in taps if tap == number]
    aims += [point for driver, load, point, _ in links if driver == number and point is not None]
    target = mean(aims) if aims else mean([spare[1] for spare in spares.values()])
    name = min((name for name in choices[number] if name not in owner),
               key=lambda name: (math.dist(spares[name][1], target), name), default=None)
    if name is None:
        fail(f"{gate['name']}: no free {gate['cell']}")
    owner[name] = number
    chosen.append(name)
places = [spares[name][1] for name in chosen]
current = cost(places)
start = current
# A step moves one gate to one of the 30 spares of its types nearest to where
# it stands, or swaps it with the gate there.
nearby = {}


def near(number):
    key = (number, chosen[number])
    if key not in nearby:
        here = spares[chosen[number]][1]
        nearby[key] = sorted(choices[number], key=lambda name: (math.dist(spares[name][1], here), name))[:31]
    return nearby[key]


steps = 150000
for step in range(steps):
    temperature = 200.0 * (0.002 ** (step / steps))
    number = random.randrange(len(gates))
    if gates[number]["name"] in fixed:
        continue
    name = random.choice(near(number))
    if name == chosen[number]:
        continue
    other = owner.get(name)
    if other is not None and (chosen[number] not in choices[other] or gates[other]["name"] in fixed):
        continue
    old_places = list(places)
    places[number] = spares[name][1]
    if other is not None:
        places[other] = spares[chosen[number]][1]
    trial = cost(places)
    if trial <= current or random.random() < math.exp((current - trial) / temperature):
        if other is not None:
            owner[chosen[number]] = other
            chosen[other] = chosen[number]
        else:
            del owner[chosen[number]]
        owner[name] = number
        chosen[number] = name
        current = trial
    else:
        places = old_places
print(f"spare assign: wire estimate {start:.0f} um at the nearest spares, {current:.0f} um annealed")

for number, gate in enumerate(gates):
    master, place, inst = spares[chosen[number]]
    renames = masters_for(gate)[master]
    if renames:
        gate["pins"] = {renames[pin]: net for pin, net in gate["pins"].items()}
    gate["cell"] = master
    gate["spare"] = inst
found = lengths(places)
for number, gate in enumerate(gates):
    own = [length for (tap, net, _), length in zip(taps, found) if tap == number]
    own += [length for (driver, load, point, _), length in zip(links, found[len(taps):]) if number in (driver, load)]
    gate["reach"] = max(own) if own else 0.0
print(f"spare assign: {sum(found):.0f} um of connections, longest {max(found):.1f} um")

# spare list
with open(os.environ["SPARE_ASSIGN_LIST"], "w") as out:
    out.write("# use SPARE CLUSTER FUNCTION CELL DISTANCE_UM PIN=NET..., move INSTANCE PIN NET\n")
    for gate in gates:
        spare = gate["spare"]
        cluster = spare.getName().split("_")[1]
        pins = " ".join(f"{pin}={net}" for pin, net in gate["pins"].items())
        out.write(f"use {spare.getName()} {cluster} {gate['name']} {gate['cell']} {gate['reach']:.1f} {pins}\n")
    for instance, pin, net in moves:
        out.write(f"move {instance} {pin} {net}\n")

clusters = sorted({gate["spare"].getName().split("_")[1] for gate in gates})
print(f"spare assign: {len(gates)} gates in {len(clusters)} clusters ({' '.join(clusters)}), "
      f"{len(moves)} pins moved, longest reach {max(gate['reach'] for gate in gates):.1f} um")
