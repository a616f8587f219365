#!/usr/bin/env python3
"""Scan chains of a flat mandrel_chip netlist, traced from each scan_out pad back to scan_in."""

import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT"}
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule", re.S | re.M)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]*);", re.M)


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [item.strip() for item in expression[1:-1].split(",")]
    return [expression]


def read_cells(path):
    """Input and output pins of each kit cell, from its Verilog model."""
    cells = {}
    for name, body in MODULE.findall(open(path).read()):
        pins = {"input": set(), "output": set()}
        for direction, names in DIRECTION.findall(body):
            pins[direction].update(item.strip() for item in names.split(","))
        cells[name] = (pins["input"], pins["output"])
    return cells


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    drivers = {}
    loads = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, expression in CONNECTION.findall(pins):
            nets = split_nets(expression)
            connections[pin] = nets[0] if len(nets) == 1 else nets
            for net in nets:
                loads.setdefault(net, []).append((name, pin))
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = (name, pin)
        instances[name] = (cell, connections)
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    for left, right in ASSIGN.findall(body):
        for net in (left, right):
            loads.setdefault(net, []).append(("assign", ""))
    return instances, drivers, loads, ports


def spare_faults(instances, loads, ports, cells, name):
    """Faults of a scan flop whose clock pin and scan enable are tied, or None if it is no spare."""
    def output_pins(cell):
        return cells[cell][1] if cell in cells else OUTPUT_PINS

    def net_drivers(net):
        found = [(other, pin) for other, pin in loads.get(net, []) if other in instances
                 and pin in output_pins(instances[other][0])]
        if ports.get(net) in ("input", "inout"):
            found.append((f"port {net}", ""))
        return found

    def tied(net):
        found = net_drivers(net) if isinstance(net, str) else []
        return len(found) == 1 and found[0][0] in instances and instances[found[0][0]][0] in TIE_CELLS

    cell, pins = instances[name]
    if cell not in cells or not all(tied(pins.get(pin)) for pin in ("CLK", "SCE")):
        return None
    inputs, outputs = cells[cell]
    faults = []
    for pin in sorted(inputs):
        net = pins.get(pin)
        if net is None:
            faults.append(f"spare flop {name}: input {pin} open")
        elif not tied(net):
            found = net_drivers(net) if isinstance(net, str) else []
            source = ", ".join(other if other not in instances else f"{other} ({instances[other][0]})"
                               for other, _ in found) or "nothing"
            faults.append(f"spare flop {name}: input {pin} driven by {source} on net {net}")
    for pin in sorted(outputs):
        net = pins.get(pin)
        if net is not None and (len(loads.get(net, [])) > 1 or net in ports):
            faults.append(f"spare flop {name}: output {pin} drives net {net}")
    return faults


def trace(instances, drivers, chain):
    """Returns (flops, inversions, latches, problem) from scan_in to scan_out."""
    out_pads = [name for name, (cell, pins) in instances.items()
                if cell.startswith("sg13g2_IOPadOut") and pins.get("pad") == f"scan_out[{chain}]"]
    if len(out_pads) != 1:
        return [], 0, 0, f"no single pad drives scan_out[{chain}]"
    net = instances[out_pads[0]][1].get("c2p")
    flops = []
    inversions = 0
    latches = 0
    seen = set()
    while True:
        if net not in drivers:
            return flops[::-1], inversions, latches, f"net {net} has no driver"
        name, pin = drivers[net]
        if name in seen:
            return flops[::-1], inversions, latches, f"loop at {name}"
        seen.add(name)
        cell, pins = instances[name]
        if cell.startswith("sg13g2_sdf") and pin == "Q":
            flops.append(name)
            net = pins.get("SCD")
        elif cell.startswith(("sg13g2_dll", "sg13g2_dlh")) and pin == "Q":
            latches += 1
            net = pins.get("D")
        elif cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = pins.get("A")
        elif cell.startswith("sg13g2_inv_"):
            inversions += 1
            net = pins.get("A")
        elif cell == "sg13g2_IOPadIn":
            if pins.get("pad") == f"scan_in[{chain}]":
                return flops[::-1], inversions, latches, None
            return flops[::-1], inversions, latches, f"chain starts at pad {name} ({pins.get('pad')})"
        else:
            return flops[::-1], inversions, latches, f"link cut at {cell} {name}.{pin}"


def main():
    netlist, report, models = sys.argv[1], sys.argv[2], sys.argv[3]
    cells = read_cells(models)
    instances, drivers, loads, ports = read_netlist(netlist)
    scan_flops = set()
    spares = 0
    faults = []
    for name, (cell, _) in instances.items():
        if not cell.startswith("sg13g2_sdf"):
            continue
        found = spare_faults(instances, loads, ports, cells, name)
        if found is None:
            scan_flops.add(name)
        else:
            spares += 1
            faults += found
    on_chains = set()
    broken = 0
    with open(report, "w") as out:
        out.write("chain length inversions latches first last status\n")
        for chain in range(4):
            flops, inversions, latches, problem = trace(instances, drivers, chain)
            on_chains.update(flops)
            if problem:
                broken += 1
            first = flops[0] if flops else "-"
            last = flops[-1] if flops else "-"
            out.write(f"{chain} {len(flops)} {inversions} {latches} {first} {last} {problem or 'traced'}\n")
            print(f"chain {chain}: {len(flops)} flops, {latches} lockup latches, {inversions} inversions"
                  + (f", {problem}" if problem else ""))
    missing = sorted(scan_flops - on_chains)
    print(f"{len(scan_flops)} scan flops, {len(missing)} on no chain" + (f", first {missing[0]}" if missing else ""))
    print(f"spare flops left out: {spares} (clock pin and scan enable tied), {len(faults)} with an untied input"
          " or a driven output")
    for fault in faults:
        print(fault)
    return 1 if broken or missing or faults else 0


if __name__ == "__main__":
    sys.exit(main())
