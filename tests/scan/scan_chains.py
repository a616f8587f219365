#!/usr/bin/env python3
"""Scan chains of a flat mandrel_chip netlist, traced from each scan_out pad back to scan_in."""

import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [item.strip() for item in expression[1:-1].split(",")]
    return [expression]


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    drivers = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, expression in CONNECTION.findall(pins):
            nets = split_nets(expression)
            connections[pin] = nets[0] if len(nets) == 1 else nets
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = (name, pin)
        instances[name] = (cell, connections)
    return instances, drivers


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
    netlist, report = sys.argv[1], sys.argv[2]
    instances, drivers = read_netlist(netlist)
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("sg13g2_sdf")}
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
    missing = len(scan_flops - on_chains)
    print(f"{len(scan_flops)} scan flops, {missing} on no chain")
    return 1 if broken or missing else 0


if __name__ == "__main__":
    sys.exit(main())
