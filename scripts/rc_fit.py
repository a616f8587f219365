#!/usr/bin/env python3
"""Calibration of the flow's wire estimates against extraction.

Reads the dumps of rc_dump.tcl and, with --def, the routed DEF of the same
database. Prints the ratio of extracted to estimated wire capacitance by
estimate size, and a least-squares fit of each net's extracted wire
capacitance to its routed length per layer (one term per via), which
flow/scripts/set_rc.tcl takes its Metal5 figure from. Clock nets are left
out. Exits non-zero when an input is missing or empty, or the fit cannot
be made.

    rc_fit.py DIR [--def ROUTED.def]
"""
import argparse
import os
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
BINS = [(0, 20), (20, 50), (50, 150), (150, float("inf"))]


def load(path):
    nets = {}
    if not os.path.isfile(path):
        sys.exit(f"rc_fit.py: {path} is missing")
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"rc_fit.py: cannot read line in {path}: {line.strip()}")
            nets[fields[0].replace("\\", "")] = float(fields[2]) * 1e15
    if not nets:
        sys.exit(f"rc_fit.py: {path} is empty")
    return nets


def is_clock(name):
    return "clk" in name or "clock" in name


def ratios(estimate, extracted, label):
    print(f"{label}: extracted over estimated wire capacitance")
    for low, high in BINS:
        est = ext = 0.0
        count = 0
        for name, value in estimate.items():
            if name in extracted and low <= value < high and value > 0 and not is_clock(name):
                est += value
                ext += extracted[name]
                count += 1
        if count == 0:
            print(f"  {low}-{high} fF: no nets")
            continue
        print(f"  {low}-{high} fF: {count} nets, ratio {ext / est:.3f}")


SEGMENT = re.compile(r"(?:ROUTED|NEW) (Metal\d)\s+(?:\d+ )?\( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)")
VIA = re.compile(r"(?:ROUTED|NEW) Metal\d \( \S+ \S+ \) (?:Via|TopVia)\w+")


def routed_lengths(path):
    lengths, vias = {}, {}
    inside, net, units = False, None, None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = [0.0] * len(LAYERS)
                vias[net] = 0
                continue
            match = SEGMENT.search(text)
            if match and net:
                layer, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                lengths[net][LAYERS.index(layer)] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
            elif VIA.search(text) and net:
                vias[net] += 1
    if units is None or not lengths:
        sys.exit(f"rc_fit.py: no units or no routed nets in {path}")
    for net in lengths:
        lengths[net] = [value / units for value in lengths[net]]
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dir")
    parser.add_argument("--def", dest="def_file")
    args = parser.parse_args()
    extracted = load(f"{args.dir}/spef.txt")
    ratios(load(f"{args.dir}/est_place.txt"), extracted, "placement estimate")
    if os.path.isfile(f"{args.dir}/est_grt.txt"):
        ratios(load(f"{args.dir}/est_grt.txt"), extracted, "global-route estimate")
    else:
        print("global-route estimate: not dumped")
    if not args.def_file:
        return
    lengths, vias = routed_lengths(args.def_file)
    rows, values = [], []
    for net, per_layer in lengths.items():
        if net in extracted and sum(per_layer) > 0 and not is_clock(net):
            rows.append(per_layer + [vias[net]])
            values.append(extracted[net])
    if len(rows) < 100:
        sys.exit(f"rc_fit.py: only {len(rows)} nets to fit")
    matrix, target = np.array(rows), np.array(values)
    fit, _, rank, _ = np.linalg.lstsq(matrix, target, rcond=None)
    if rank < matrix.shape[1] - 1:
        sys.exit("rc_fit.py: the fit is under-determined")
    print(f"fit over {len(rows)} signal nets, fF/um by layer and fF per via:")
    for name, value in zip(LAYERS + ["via"], fit):
        print(f"  {name}: {value:.4f}")
    print("routed length by layer (mm): " + ", ".join(
        f"{name} {total / 1000:.0f}" for name, total in zip(LAYERS, matrix[:, :5].sum(axis=0))))


if __name__ == "__main__":
    main()
