# Pad list, bond table and board timing of the final database (make pads, under openroad -python)

import os
import re
import subprocess
import sys
import textwrap

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
work = os.path.abspath(os.environ.get("PADS_WORK", os.path.join(root, "build/checks/pads")))
output = os.path.abspath(os.environ.get("PADS_OUT", os.path.join(root, "doc/pads.rst")))
threads = os.environ.get("PADS_THREADS", "2")
fault = os.environ.get("PADS_FAULT", "")


def fail(message):
    print(f"PADS FAIL: {message}")
    sys.exit(1)


for name in ("PADS_DB", "PADS_RUN", "PADS_COMMIT"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
database = os.path.abspath(os.environ["PADS_DB"])
spef = os.path.abspath(os.environ.get("PADS_SPEF", os.path.splitext(database)[0] + ".spef"))
run = os.environ["PADS_RUN"]
commit = os.environ["PADS_COMMIT"]
for path in (database, spef):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
if fault not in ("", "bondpad", "timing"):
    fail(f"unknown fault {fault}")

import odb  # noqa: E402  (only under openroad -python)

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
if block is None:
    fail(f"no design in {database}")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.xMax() / dbu
die_height = die.yMax() / dbu


def um(value):
    return value / dbu


# pad cells
# Corner and filler cells are PAD_SPACER and carry no bond pad.
DRIVES = {
    "sg13g2_IOPadIn": "input",
    "sg13g2_IOPadOut4mA": "4 mA",
    "sg13g2_IOPadOut16mA": "16 mA",
    "sg13g2_IOPadVdd": "supply",
    "sg13g2_IOPadVss": "supply",
    "sg13g2_IOPadIOVdd": "supply",
    "sg13g2_IOPadIOVss": "supply",
}
RAILS = {
    "sg13g2_IOPadVdd": ("VDD", "vdd"),
    "sg13g2_IOPadVss": ("VSS", "vss"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "iovdd"),
    "sg13g2_IOPadIOVss": ("IOVSS", "iovss"),
}
pads = {}
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if not kind.startswith("PAD") or kind == "PAD_SPACER":
        continue
    if master.getName() not in DRIVES:
        fail(f"{inst.getName()} is a {master.getName()}, a pad cell that the table does not know")
    pads[inst.getName()] = {"inst": inst, "cell": master.getName(), "drive": DRIVES[master.getName()]}
if not pads:
    fail(f"no pad cells in {database}")

# bond pads
# A bond pad is a cover cell with a pin on TopMetal2 that abuts the outer
# edge of exactly one pad cell.
bond_pads = [inst for inst in block.getInsts() if inst.getMaster().getType() == "COVER"]

# planted fault, the first bond pad moved 200 um inward
if fault == "bondpad":
    victim = sorted(bond_pads, key=lambda inst: inst.getName())[0]
    x, y = victim.getLocation()
    box = victim.getBBox()
    step = 200 * dbu
    inward = {(step, 0): box.xMin(), (-step, 0): die.xMax() - box.xMax(),
              (0, step): box.yMin(), (0, -step): die.yMax() - box.yMax()}
    dx, dy = min(inward, key=inward.get)
    victim.setPlacementStatus("PLACED")
    victim.setLocation(x + dx, y + dy)


def top_shape(inst):
    shapes = []
    for iterm in inst.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getName() == "TopMetal2":
                shapes.append((iterm, rect))
    return shapes


def touches(rect, box):
    apart_x = max(rect.xMin() - box.xMax(), box.xMin() - rect.xMax())
    apart_y = max(rect.yMin() - box.yMax(), box.yMin() - rect.yMax())
    return max(apart_x, apart_y) == 0 and min(apart_x, apart_y) < 0


for bond in bond_pads:
    shapes = top_shape(bond)
    if len(shapes) != 1:
        fail(f"bond pad {bond.getName()} has {len(shapes)} pin shapes on TopMetal2")
    iterm, rect = shapes[0]
    owners = [pad for pad in pads.values() if touches(rect, pad["inst"].getBBox())]
    if len(owners) != 1:
        fail(f"bond pad {bond.getName()} abuts {len(owners)} pad cells")
    pad = owners[0]
    if "bond" in pad:
        fail(f"{pad['inst'].getName()} has two bond pads")
    pad["bond"] = bond
    pad["x"] = um(rect.xMin() + rect.xMax()) / 2
    pad["y"] = um(rect.yMin() + rect.yMax()) / 2
    pad["size"] = (um(rect.dx()), um(rect.dy()))
    pad["net"] = iterm.getNet().getName() if iterm.getNet() else None
for name, pad in pads.items():
    if "bond" not in pad:
        fail(f"{name} has no bond pad")

# sides
# Each pad faces the die edge nearest to its bond pad.
for name, pad in pads.items():
    distance = {"west": pad["x"], "east": die_width - pad["x"], "south": pad["y"], "north": die_height - pad["y"]}
    pad["side"] = min(distance, key=distance.get)
    pad["edge"] = distance[pad["side"]] - pad["size"][0] / 2

# signals and directions
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
for name, pad in pads.items():
    inst = pad["inst"]
    if pad["drive"] == "supply":
        rail, pin = RAILS[pad["cell"]]
        pin_net = inst.findITerm(pin).getNet() if inst.findITerm(pin) else None
        if pad["net"] != rail or pin_net is None or pin_net.getName() != rail:
            fail(f"{name} ({pad['cell']}) is bonded to {pad['net']}, not to {rail}")
        pad["signal"] = rail
        pad["direction"] = "supply"
        continue
    pad_net = inst.findITerm("pad").getNet() if inst.findITerm("pad") else None
    if pad_net is None or pad_net.getName() != pad["net"]:
        fail(f"{name}: the bond pad is on {pad['net']}, the pad pin on {pad_net.getName() if pad_net else 'nothing'}")
    port = ports.get(pad["net"])
    if port is None or port.getNet().getName() != pad["net"]:
        fail(f"{name}: no port {pad['net']}")
    direction = {"INPUT": "in", "OUTPUT": "out"}.get(port.getIoType())
    expected = "in" if pad["drive"] == "input" else "out"
    if direction != expected:
        fail(f"{name}: port {port.getName()} is {port.getIoType()} on a {pad['cell']}")
    pad["signal"] = port.getName()
    pad["direction"] = direction
signals = {pad["signal"] for pad in pads.values() if pad["direction"] != "supply"}
for port in ports.values():
    if port.getSigType() == "SIGNAL" and port.getName() not in signals:
        fail(f"port {port.getName()} has no pad")

# leads
# Mandrel-MFD integration notes, section Pad list: leads are numbered
# counter-clockwise in top view from the north end of the west side, 20 a
# side. The pads of a side take consecutive leads in that order, and the
# leads that a side leaves free stand at the northeast corner.
LEADS_PER_SIDE = 20
SIDES = [
    ("west", lambda pad: -pad["y"], None),
    ("south", lambda pad: pad["x"], None),
    ("east", lambda pad: pad["y"], "end"),
    ("north", lambda pad: -pad["x"], "start"),
]
leads = {}
free = []
for index, (side, along, northeast) in enumerate(SIDES):
    members = sorted((pad for pad in pads.values() if pad["side"] == side), key=along)
    spare = LEADS_PER_SIDE - len(members)
    if spare < 0:
        fail(f"{len(members)} pads on the {side} side, more than {LEADS_PER_SIDE} leads")
    if spare and northeast is None:
        fail(f"{spare} free leads on the {side} side, which does not reach the northeast corner")
    first = index * LEADS_PER_SIDE + 1 + (spare if northeast == "start" else 0)
    for order, pad in enumerate(members):
        pad["order"] = order + 1
        pad["lead"] = first + order
        leads[pad["lead"]] = pad
    side_leads = range(index * LEADS_PER_SIDE + 1, (index + 1) * LEADS_PER_SIDE + 1)
    free.extend(lead for lead in side_leads if lead not in leads)

# board timing
# One openroad run for each corner, as sign-off times them.
os.makedirs(work, exist_ok=True)
corners = ("slow", "fast")
timing = {}
event_ports = sorted(name for name in signals if name.startswith("evt_") and name != "evt_clk")
for corner in corners:
    log = os.path.join(work, f"board_timing_{corner}.log")
    environment = dict(os.environ, BOARD_CORNER=corner, BOARD_DB=database, BOARD_SPEF=spef)
    with open(log, "w") as handle:
        try:
            status = subprocess.call(["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit",
                                      os.path.join(root, "scripts/board_timing.tcl")],
                                     stdout=handle, stderr=subprocess.STDOUT, env=environment)
        except OSError as error:
            fail(f"openroad did not start: {error}")
    lines = [line.split() for line in open(log) if line.startswith(f"BOARD {corner} ")]
    # planted fault, the slow corner's evt_valid line lost
    if fault == "timing" and corner == "slow":
        lines = [words for words in lines if words[3:4] != ["evt_valid"]]
    if status != 0 or ["BOARD", corner, "done"] not in lines:
        fail(f"board timing at the {corner} corner stopped, see {log}")
    figures = {"ports": {}}
    for words in lines:
        try:
            if words[2] == "evt_clk":
                figures["clock_high"] = float(words[8])
            elif words[2] == "port":
                figures["ports"][words[3]] = [float(words[index]) for index in (5, 6, 8, 10)]
            elif words[2] == "event":
                figures["skew"] = (float(words[4]), float(words[5]))
                figures["event"] = {key: float(words[words.index(key) + 1])
                                    for key in ("setup", "hold", "signoff_setup", "signoff_hold")}
            elif words[2] == "ring_dout":
                figures["ring_dout"] = (float(words[3]), float(words[4]))
            elif words[2] != "done":
                fail(f"unknown line in {log}: {' '.join(words)}")
        except (IndexError, ValueError):
            fail(f"unreadable line in {log}: {' '.join(words)}")
    for port in event_ports:
        if port not in figures["ports"]:
            fail(f"{corner} corner: no figures for {port}")
    for key in ("clock_high", "event", "ring_dout"):
        if key not in figures:
            fail(f"{corner} corner: no {key} line in {log}")
    timing[corner] = figures


# constraints
# The board figures are the ones that the constraints time, read from the
# same files that sign-off reads.
def read_sdc(path):
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    variables = {}
    commands = []
    target = re.compile(r"(?:\[get_ports \{([^}]*)\}\]|\[get_ports (\S+)\]|\$(\w+))\s*$")
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r"set (\w+) \[get_ports \{([^}]*)\}\]$", line)
        if match:
            variables[match.group(1)] = match.group(2).split()
            continue
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        match = target.search(line)
        if match is None:
            commands.append((words, []))
            continue
        if match.group(3):
            if match.group(3) not in variables:
                fail(f"{path}: ${match.group(3)} is not a port list")
            patterns = variables[match.group(3)]
        else:
            patterns = (match.group(1) or match.group(2)).split()
        commands.append((line[:match.start()].split(), patterns))
    return commands


def expand(patterns):
    found = set()
    for pattern in patterns:
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matched = {name for name in signals if expression.match(name)}
        if not matched:
            fail(f"port pattern {pattern} matches no pad")
        found |= matched
    return found


def value_after(words, flag):
    if flag not in words or words.index(flag) + 1 >= len(words):
        return None
    return words[words.index(flag) + 1]


def number_of(words):
    for index in range(1, len(words)):
        if re.fullmatch(r"-?[\d.]+", words[index]) and words[index - 1] not in ("-clock", "-name", "-lib_cell", "-pin"):
            return float(words[index])
    return None


def period(commands, clock):
    for words, _ in commands:
        if words[:1] == ["create_clock"] and value_after(words, "-name") == clock:
            return float(value_after(words, "-period"))
    fail(f"no period for {clock}")


def port_delay(commands, command, port, clock, bound, fall=False):
    values = {number_of(words) for words, patterns in commands
              if words[0] == command and value_after(words, "-clock") == clock and bound in words
              and ("-clock_fall" in words) == fall and port in expand(patterns)}
    if len(values) != 1 or None in values:
        fail(f"{command} {bound} on {port} against {clock}: found {sorted(values)}")
    return values.pop()


def ports_with(commands, command):
    found = {}
    for words, patterns in commands:
        if words[0] == command:
            found.setdefault(number_of(words) if command != "set_driving_cell" else value_after(words, "-lib_cell"),
                             set()).update(expand(patterns))
    if not found:
        fail(f"no {command}")
    return found


func = read_sdc(os.path.join(root, "constraints/func.sdc"))
shift = read_sdc(os.path.join(root, "constraints/shift.sdc"))
core_period = period(func, "core_clk")
pix_period = period(func, "pix_clk")
ring_period = period(func, "ring_clk")
shift_period = period(shift, "core_clk")
divide = [value_after(words, "-divide_by") for words, _ in func
          if words[:1] == ["create_generated_clock"] and value_after(words, "-name") == "evt_clk"]
if len(divide) != 1 or divide[0] is None:
    fail("no divide_by for evt_clk")
evt_period = core_period * int(divide[0])
half_period = evt_period / 2

margins = {}
for words, _ in func:
    if words[0] == "set_clock_uncertainty" and ("-setup" in words or "-hold" in words):
        margins["-setup" if "-setup" in words else "-hold"] = number_of(words)
    if words[0] == "set_timing_derate" and "-late" in words:
        margins["derate"] = round(100.0 * (number_of(words) - 1.0), 3)
if set(margins) != {"-setup", "-hold", "derate"} or None in margins.values():
    fail(f"func.sdc gives no single uncertainty and late derate: {margins}")

pixel_max = port_delay(func, "set_input_delay", "pix_data[0]", "pix_clk", "-max")
pixel_min = port_delay(func, "set_input_delay", "pix_data[0]", "pix_clk", "-min")
for port in expand(["pix_data[*]", "pix_valid", "pix_line_start"]):
    for fall in (False, True):
        if (port_delay(func, "set_input_delay", port, "pix_clk", "-max", fall) != pixel_max
                or port_delay(func, "set_input_delay", port, "pix_clk", "-min", fall) != pixel_min):
            fail(f"{port} is timed apart from the other pixel inputs")
event_max = port_delay(func, "set_output_delay", event_ports[0], "evt_clk", "-max")
event_min = port_delay(func, "set_output_delay", event_ports[0], "evt_clk", "-min")
ring_in_max = port_delay(func, "set_input_delay", "ring_din", "ring_clk", "-max")
ring_in_min = port_delay(func, "set_input_delay", "ring_din", "ring_clk", "-min")
ring_out_max = port_delay(func, "set_output_delay", "ring_dout", "ring_clk", "-max")
ring_out_min = port_delay(func, "set_output_delay", "ring_dout", "ring_clk", "-min")
status_bound = [value for value, found in ports_with(func, "set_max_delay").items() if {"ready", "overflow"} <= found]
if len(status_bound) != 1:
    fail("no single bound on ready and overflow")

loads = ports_with(func, "set_load")
outputs = {pad["signal"] for pad in pads.values() if pad["direction"] == "out"}
if len(loads) != 1 or set().union(*loads.values()) != outputs:
    fail(f"set_load does not give every output one load: {loads}")
load = next(iter(loads))
drivers = ports_with(func, "set_driving_cell")
inputs = {pad["signal"] for pad in pads.values() if pad["direction"] == "in"}
if len(drivers) != 1 or set().union(*drivers.values()) != inputs:
    fail(f"set_driving_cell does not give every input one driver: {drivers}")
driver = next(iter(drivers))

tester_inputs = {}
tester_outputs = {}
for words, patterns in shift:
    if words[0] in ("set_input_delay", "set_output_delay") and value_after(words, "-clock") == "core_clk":
        for port in expand(patterns):
            group = tester_inputs if words[0] == "set_input_delay" else tester_outputs
            group.setdefault(port, {})["-max" if "-max" in words else "-min"] = number_of(words)
for group in (tester_inputs, tester_outputs):
    for port, bounds in group.items():
        if set(bounds) != {"-max", "-min"}:
            fail(f"shift.sdc gives {port} only {sorted(bounds)}")


# text
def bus_names(names):
    buses = {}
    single = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            single.append(name)
    items = [(f"{bus}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{bus}[{bits[0]}]") for bus, bits in buses.items()]
    return ", ".join(f"``{item}``" for item in sorted(items + single))


def ns(value):
    return f"{value:.1f}"


def mhz(period_ns):
    return f"{1000.0 / period_ns:.1f}"


def lead_list(numbers):
    numbers = sorted(numbers)
    runs = []
    for number in numbers:
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in runs)


def paragraph(text):
    return textwrap.fill(text, 100).split("\n") + [""]


def hold_text(value):
    return "no hold" if value == 0 else f"{ns(value)} ns of hold"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


signal_count = sum(1 for pad in pads.values() if pad["direction"] != "supply")
supply_count = len(pads) - signal_count
sizes = {pad["size"] for pad in pads.values()}
if len(sizes) != 1:
    fail(f"bond pads differ in size: {sorted(sizes)}")
bond_width, bond_height = sizes.pop()
edges = sorted({round(pad["edge"], 2) for pad in pads.values()})
inset = f"{edges[0]:g} um" if len(edges) == 1 else f"{edges[0]:g} to {edges[-1]:g} um"

doc = [
    ".. Generated by scripts/pad_table.py (make pads). Do not edit by hand.",
    "",
    "Mandrel-MFD pad list and board timing",
    "=====================================",
    "",
]
doc += paragraph(
    f"This list was generated by ``scripts/pad_table.py`` from the final database of {run} (commit {commit}), "
    "and ``make pads`` writes it again from a new database. The pad cells, sides, order and bond pad positions "
    "are read from that database, the board assumptions from the constraints that sign-off reads, and the "
    "event output figures from the routed chip's own timing.")
doc += paragraph(
    f"Mandrel-MFD has {len(pads)} pads, {signal_count} for signals and {supply_count} for supplies, on a die of "
    f"{die_width:,.2f} by {die_height:,.2f} um, and it is bonded into an 80-lead QFN. Each bond pad is a "
    f"{bond_width:g} by {bond_height:g} um square on TopMetal2, {inset} inside the die edge. The tables give "
    "its centre in um, in top view, from the lower-left corner of the die.")
doc += ["Sides", "-----", ""]
side_rows = []
for index, (side, along, _) in enumerate(SIDES):
    members = sorted((pad for pad in pads.values() if pad["side"] == side), key=along)
    gaps = [abs((a["x"] - b["x"]) + (a["y"] - b["y"])) for a, b in zip(members, members[1:])]
    side_leads = range(index * LEADS_PER_SIDE + 1, (index + 1) * LEADS_PER_SIDE + 1)
    side_rows.append([
        side.capitalize(),
        str(sum(1 for pad in members if pad["direction"] != "supply")),
        str(sum(1 for pad in members if pad["direction"] == "supply")),
        f"{side_leads[0]} to {side_leads[-1]}",
        lead_list([lead for lead in free if lead in side_leads]) or "none",
        f"{min(gaps):.2f}" if gaps else "-",
    ])
doc += list_table(["Side", "Signal pads", "Supply pads", "Leads", "Not connected", "Least bond pad pitch (um)"],
                  side_rows, [12, 14, 14, 16, 18, 26])
doc += ["", "Bond table", "----------", ""]
doc += paragraph(
    "Leads are numbered counter-clockwise in top view from the north end of the west side, 20 a side. The pads "
    "of each side take consecutive leads in that order, and the leads that a side leaves free stand at the "
    "northeast corner, as *Mandrel-MFD integration notes*, section Pad list, sets out. "
    + (f"Leads {lead_list(free)} are therefore not connected. " if free else "Every lead carries a pad. ")
    + "No lead carries a second bond, and every pad has one bond wire. Order counts the pads of a side in "
    "lead order.")
rows = []
for lead in range(1, 4 * LEADS_PER_SIDE + 1):
    pad = leads.get(lead)
    if pad is None:
        side = SIDES[(lead - 1) // LEADS_PER_SIDE][0]
        rows.append([str(lead), side, "-", "-", "(not connected)", "-", "-", "-", "-", "-"])
        continue
    rows.append([str(lead), pad["side"], str(pad["order"]), pad["inst"].getName(), pad["signal"], pad["direction"],
                 pad["cell"], pad["drive"], f"{pad['x']:,.2f}", f"{pad['y']:,.2f}"])
doc += simple_table(["Lead", "Side", "Order", "Instance", "Signal", "Dir", "Cell", "Drive", "Bond x", "Bond y"], rows)

# board assumptions
pixel_inputs = expand(["pix_data[*]", "pix_valid", "pix_line_start"])
ring_inputs = expand(["ring_din", "ring_load"])
strong = sorted({pad["signal"] for pad in pads.values() if pad["drive"] == "16 mA"})
weak = sorted({pad["signal"] for pad in pads.values() if pad["drive"] == "4 mA"})
ring_early = min(timing[corner]["ring_dout"][0] for corner in corners)
ring_late = max(timing[corner]["ring_dout"][1] for corner in corners)
board_rows = [
    ({"core_clk"}, None, "(clock)",
     f"117.5 MHz in use, and the chip is timed at {ns(core_period)} ns ({mhz(core_period)} MHz). "
     f"{mhz(shift_period)} MHz in scan shift."),
    ({"pix_clk"}, None, "(clock)",
     f"{mhz(pix_period)} MHz from the detector, running from before ``rst_n`` is released"),
    (pixel_inputs, None, "each edge of ``pix_clk`` at the chip",
     f"change {ns(pixel_min)} ns at least and {ns(pixel_max)} ns at most after the edge, board skew included"),
    ({"evt_clk"}, None, "(clock, output)",
     f"``core_clk`` divided by {divide[0]} ({ns(evt_period)} ns), on a 16 mA pad like its data"),
    (set(event_ports), None, "rising edge of ``evt_clk`` at the receiver",
     f"the receiver needs at most {ns(event_max)} ns of setup and {ns(-event_min)} ns of hold, board skew "
     f"included. The chip changes them on the ``core_clk`` edge at which ``evt_clk`` falls (figures below)."),
    ({"ring_clk"}, None, "(clock)", f"{mhz(ring_period)} MHz at most ({ns(ring_period)} ns), common to the four chips"),
    (ring_inputs, None, "rising edge of ``ring_clk`` at the chip",
     f"change {ns(ring_in_min)} ns at least and {ns(ring_in_max)} ns at most after the edge"),
    ({"ring_dout"}, None, "rising edge of ``ring_clk`` at the chip",
     f"the board and the next chip take {ns(ring_out_max)} ns of the period before the next edge and need "
     f"{hold_text(ring_out_min)} after it. The routed chip changes it {ring_early:.3f} to {ring_late:.3f} ns after "
     f"the edge ({corners[-1]} to {corners[0]} corner)."),
    ({"rst_n"}, None, "asynchronous",
     f"low for at least two ``ring_clk`` periods ({2 * ring_period:.0f} ns) with every clock running, as "
     "*Mandrel-MFD interface*, section Resets, defines"),
    ({"ready", "overflow"}, None, "levels",
     f"settle within {ns(status_bound[0])} ns of their core register and are read through a synchroniser"),
    ({"test_mode", "scan_en"}, None, "static", "tied low in use"),
    (set(), "Every output", "(load)", f"timed into {ns(load)} pF. {bus_names(strong)} drive 16 mA, and "
     f"{bus_names(weak)} drive 4 mA."),
    (set(), "Every input", "(driver)", f"timed as driven by the kit's ``{driver}``"),
]
for rail, text in (("VDD", "Core supply at 1.2 V"), ("VSS", "Core ground"), ("IOVDD", "Pad ring supply at 3.3 V"),
                   ("IOVSS", "Pad ring ground")):
    members = [pad for pad in pads.values() if pad["signal"] == rail]
    board_rows.append((set(), f"``{rail}``", "(supply)",
                       f"{text} on {len(members)} pads (leads {lead_list(pad['lead'] for pad in members)})"))
for group, direction in ((tester_inputs, "in"), (tester_outputs, "out")):
    by_bounds = {}
    for port, bounds in group.items():
        by_bounds.setdefault((bounds["-min"], bounds["-max"]), set()).add(port)
    for (low, high), members in sorted(by_bounds.items()):
        if direction == "in":
            text = (f"the tester changes them {ns(low)} ns at least and {ns(high)} ns at most after the edge, "
                    f"at {ns(shift_period)} ns ({mhz(shift_period)} MHz)")
        else:
            text = f"the tester strobes them {ns(high)} ns before the next edge and needs {hold_text(low)} after it"
        board_rows.append((members, None, "rising edge of ``core_clk`` at the chip, in test", text))
missing = sorted(signals - set().union(*(ports for ports, _, _, _ in board_rows)))
if missing:
    fail(f"the board timing table leaves out {missing}")
board_cells = [[label or bus_names(ports), reference, text] for ports, label, reference, text in board_rows]

doc += ["", "Board timing", "------------", ""]
doc += paragraph(
    "The chip is timed against these assumptions at its pins, in the ``func`` constraints and, in the rows "
    "marked test, in the ``shift`` constraints of scan test. A larger load or a slower board edge needs a new "
    "check.")
doc += list_table(["Signal", "Reference", "Assumption"], board_cells, [26, 24, 50])
doc += [""]
doc += paragraph(
    "The tester's ``rst_n`` protocol in test mode is given in *Mandrel-MFD integration notes*, section Scan test.")
doc += ["Event output at the pads", "------------------------", ""]
doc += paragraph(
    "The event data leave on the ``core_clk`` edge at which ``evt_clk`` falls, so at the pads they change about "
    f"half an ``evt_clk`` period ({ns(half_period)} ns) after one rising edge and as long before the next. Skew "
    "is the delay from a ``core_clk`` edge to a data pad less the delay from the same edge to the rising edge at "
    "the ``evt_clk`` pad, taken over every bit of ``evt_data`` and ``evt_valid`` and both transitions. The setup "
    f"margin at the receiver is then {ns(half_period)} - {ns(event_max)} ns less the largest skew, and the hold "
    f"margin {ns(half_period)} - {ns(-event_min)} ns plus the smallest.")
doc += paragraph(
    "These figures come from ``scripts/board_timing.tcl`` on the routed database and the SPEF that the flow "
    "extracted beside it, one corner at a time, at the corner's own delays without on-chip variation. The "
    f"slack of the same checks with the {margins['derate']:g}% derate and the clock uncertainty of the "
    "constraints is given below them.")
event_rows = []
for label, pick in (
        ("Skew, data against ``evt_clk`` (ns)", lambda f: f"{f['skew'][0]:+.3f} to {f['skew'][1]:+.3f}"),
        (f"Setup margin at the receiver, {ns(event_max)} ns needed (ns)", lambda f: f"{f['event']['setup']:.3f}"),
        (f"Hold margin at the receiver, {ns(-event_min)} ns needed (ns)", lambda f: f"{f['event']['hold']:.3f}"),
        ("``evt_clk`` high time at the pad (ns)", lambda f: f"{f['clock_high']:.3f}"),
        (f"Setup slack with {margins['derate']:g}% derate and {margins['-setup']:g} ns uncertainty (ns)",
         lambda f: f"{f['event']['signoff_setup']:.3f}"),
        (f"Hold slack with {margins['derate']:g}% derate and {margins['-hold']:g} ns uncertainty (ns)",
         lambda f: f"{f['event']['signoff_hold']:.3f}")):
    event_rows.append([label] + [pick(timing[corner]) for corner in corners])
doc += list_table(["Figure", "Slow, 1.08 V, 125 C", "Fast, 1.32 V, -40 C"], event_rows, [52, 24, 24])
doc += [""]
doc += paragraph("Per bit, in ns, the skew from and to, and the setup and hold margins:")
bit_rows = []
for port in event_ports:
    row = [port]
    for corner in corners:
        early, late, setup, hold = timing[corner]["ports"][port]
        row += [f"{early:+.3f}", f"{late:+.3f}", f"{setup:.3f}", f"{hold:.3f}"]
    bit_rows.append(row)
doc += simple_table(["Port", "Slow from", "to", "setup", "hold", "Fast from", "to", "setup", "hold"], bit_rows)
doc.append("")

temporary = output + ".part"
with open(temporary, "w") as handle:
    handle.write("\n".join(doc))
os.replace(temporary, output)
print(f"PADS PASS: {len(pads)} pads on {len(leads)} of {4 * LEADS_PER_SIDE} leads, "
      f"{len(event_ports)} event ports at {len(corners)} corners, {output}")
sys.exit(0)
