#!/usr/bin/env python3
"""Writes doc/clock_report.rst from the CSV of scripts/clock_report.tcl."""

import csv
import os
import re
import subprocess
import sys
import textwrap
from collections import defaultdict

MODES = ["func", "shift", "mbist"]
CORNERS = ["slow", "typical", "fast"]
CLOCKS = ["core_clk", "pix_clk", "ring_clk", "evt_clk"]
HEADER = ["mode", "corner", "clock", "item", "figure", "value", "unit", "low", "high", "verdict", "note"]
SRAMS = 10

MODE_TITLES = {
    "func": "Functional mode",
    "shift": "Scan shift",
    "mbist": "Memory BIST",
}

FIGURE_NAMES = {
    "insertion": "insertion",
    "skew": "skew",
    "sram_ahead": "SRAM pins ahead",
    "slew": "clock-pin slew",
    "hold_share": "hold-buffer share",
}


class ReportError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


def grouped(value):
    return f"{int(value):,}"


def read_report(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != HEADER:
        raise ReportError(f"{path}: the header is not {','.join(HEADER)}")
    figures = {}
    pins = defaultdict(dict)
    for line, fields in enumerate(rows[1:], start=2):
        if len(fields) != len(HEADER):
            raise ReportError(f"{path} line {line}: {len(fields)} fields")
        row = dict(zip(HEADER, fields))
        if row["figure"] == "job":
            raise ReportError(f"the {row['mode']} {row['corner']} job failed: {row['note']}")
        if row["verdict"] not in ("", "PASS", "FAIL"):
            raise ReportError(f"{path} line {line}: verdict '{row['verdict']}'")
        if row["value"] != "":
            row["number"] = number(row["value"], f"{path} line {line}")
        key = (row["mode"], row["corner"], row["clock"], row["figure"])
        if row["item"]:
            pins[(row["mode"], row["corner"], row["clock"], row["item"])][row["figure"]] = row
        elif key in figures:
            raise ReportError(f"{path} line {line}: {' '.join(key)} appears twice")
        else:
            figures[key] = row
    return figures, pins


def need(figures, mode, corner, clock, figure):
    key = (mode, corner, clock, figure)
    if key not in figures:
        raise ReportError(f"no {figure} for {clock} in {mode} at {corner}")
    return figures[key]


def check_complete(figures, pins):
    for figure in ("hold_buffers", "hold_buffer_area", "planned_delay_cells", "planned_delay_area", "cell_area",
                   "spare_cells", "spare_cell_area", "hold_share_all_cells", "hold_share", "spare_flops",
                   "spare_flop_faults", "database", "parasitics"):
        need(figures, "all", "all", "all", figure)
    for mode in MODES:
        for corner in CORNERS:
            need(figures, mode, corner, "all", "clock_pins")
            need(figures, mode, corner, "all", "slew")
            for clock in CLOCKS:
                for figure in ("flops", "flop_insertion_min", "flop_insertion_mean", "flop_insertion_max",
                               "insertion", "skew", "slew"):
                    need(figures, mode, corner, clock, figure)
                if corner == "typical":
                    need(figures, mode, corner, clock, "slew_over")
            for figure in ("sram_insertion_min", "sram_insertion_max", "sram_ahead"):
                need(figures, mode, corner, "core_clk", figure)
            if corner == "typical":
                need(figures, mode, corner, "all", "slew_over")

        expected = ["A_CLK", "A_BIST_CLK"] if mode == "mbist" else ["A_CLK"]
        slow_pins = [item for (pin_mode, corner, _, item) in pins if pin_mode == mode and corner == "slow"]
        instances = defaultdict(list)
        for item in slow_pins:
            instance, _, pin = item.rpartition("/")
            instances[instance].append(pin)
        if len(instances) != SRAMS:
            raise ReportError(f"{mode}: {len(instances)} SRAM instances at the slow corner, not {SRAMS}")
        for instance, found in instances.items():
            if sorted(found) != sorted(expected):
                raise ReportError(f"{mode}: {instance} has pins {' '.join(found)}, not {' '.join(expected)}")
        for item in slow_pins:
            for figure in ("insertion", "ahead", "skew", "slew"):
                if figure not in pins[(mode, "slow", "core_clk", item)]:
                    raise ReportError(f"{mode}: no {figure} for {item} at the slow corner")


def show(row):
    digits = {"ns": 3, "%": 2}.get(row["unit"], 0)
    return f"{row['number']:.{digits}f}"


def limit_text(row):
    if row is None or row["verdict"] == "":
        return "-"
    low, high = row["low"], row["high"]
    if low and high:
        return f"{low} to {high}"
    return high or low


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def clock_rows(figures, mode):
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            def get(figure):
                return figures.get((mode, corner, clock, figure))

            insertion = " / ".join(show(get(f"flop_insertion_{name}")) for name in ("min", "mean", "max"))
            sram = ahead = ""
            if get("sram_insertion_min"):
                sram = f"{show(get('sram_insertion_min'))} / {show(get('sram_insertion_max'))}"
                ahead = show(get("sram_ahead"))
            slew = show(get("slew"))
            if corner == "typical":
                slew += f" ({grouped(get('slew_over')['number'])} over)"
            limits = " / ".join(limit_text(get(figure)) for figure in ("insertion", "skew", "sram_ahead", "slew"))
            misses = [FIGURE_NAMES[figure] for figure in ("insertion", "skew", "sram_ahead", "slew")
                      if get(figure) and get(figure)["verdict"] == "FAIL"]
            verdict = f"FAIL ({', '.join(misses)})" if misses else "pass"
            rows.append([f"``{clock}``", corner, insertion, sram, show(get("skew")), ahead, slew, limits, verdict])
    return rows


def pin_rows(pins, mode):
    rows = []
    items = sorted(item for (pin_mode, corner, _, item) in pins if pin_mode == mode and corner == "slow")
    for item in sorted(items, key=lambda item: (item.rpartition("/")[0], item.endswith("A_BIST_CLK"))):
        figures = pins[(mode, "slow", "core_clk", item)]
        instance, _, pin = item.rpartition("/")
        rows.append([f"``{instance}``", f"``{pin}``", show(figures["insertion"]), show(figures["ahead"]),
                     show(figures["skew"]), show(figures["slew"])])
    return rows


def misses_text(figures):
    failed = defaultdict(list)
    for (mode, corner, clock, figure), row in figures.items():
        if row["verdict"] == "FAIL":
            failed[(figure, clock, corner, row["value"], row["unit"], limit_text(row))].append(mode)
    if not failed:
        return [paragraph("Every figure is within its limit, in every mode and at every corner."), ""]
    lines = ["These figures miss their limits, so ``make clocks`` fails:", ""]
    for (figure, clock, corner, value, unit, limit), modes in sorted(failed.items()):
        if figure == "spare_flop_faults":
            spares = need(figures, "all", "all", "all", "spare_flops")["value"]
            note = need(figures, "all", "all", "all", figure)["note"]
            lines.append(paragraph(f"{value} faults on the {spares} spare flops, which must have every input tied"
                                   f" and no output used, the first ``{note}``.", "* ", "  "))
            continue
        unit_text = "%" if unit == "%" else f" {unit}"
        name = FIGURE_NAMES.get(figure, figure)
        text = name[0].upper() + name[1:]
        if clock != "all":
            text += f" of ``{clock}`` at the {corner} corner in {joined(f'``{mode}``' for mode in modes)}"
        text += f", {value}{unit_text} against {limit}{unit_text}"
        if figure == "slew":
            over = need(figures, modes[0], corner, clock, "slew_over")
            pins = need(figures, modes[0], corner, "all", "clock_pins")
            worst = need(figures, modes[0], corner, clock, "slew")
            text += (f". In ``{modes[0]}`` {grouped(over['number'])} of {grouped(pins['number'])} clock pins"
                     f" are over, and the worst is ``{worst['note']}``")
        lines.append(paragraph(text + ".", "* ", "  "))
    return lines + [""]


def joined(words):
    words = list(words)
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def paragraph(text, first="", rest=""):
    # keep literals on one line
    text = re.sub(r"``[^`]*``", lambda literal: literal.group(0).replace(" ", "\0"), text)
    return textwrap.fill(text, width=78, initial_indent=first, subsequent_indent=rest,
                         break_long_words=False, break_on_hyphens=False).replace("\0", " ")


def write_document(figures, pins, run, commit):
    database = need(figures, "all", "all", "all", "database")["note"]
    parasitics = need(figures, "all", "all", "all", "parasitics")["note"]
    parasitics = f"parasitics from ``{parasitics}``" if parasitics.endswith(".spef") else f"parasitics {parasitics}"
    insertion = need(figures, "func", "slow", "core_clk", "insertion")["high"]
    skew = need(figures, "func", "slow", "core_clk", "skew")["high"]
    slew = need(figures, "func", "typical", "core_clk", "slew")["high"]
    ahead = limit_text(need(figures, "func", "slow", "core_clk", "sram_ahead"))
    hold_limit = need(figures, "all", "all", "all", "hold_share")["high"]
    spare_flops = need(figures, "all", "all", "all", "spare_flops")

    lines = [
        ".. Written by scripts/clock_doc.py from the CSV of scripts/clock_report.tcl",
        ".. (make clocks). Do not edit by hand.",
        "",
        "Mandrel-MFD clock report",
        "========================",
        "",
        paragraph("Mandrel-MFD has three pad clocks and the forwarded ``evt_clk``. The flow builds a tree"
                  " for each pad clock, and the ten SRAM macros hang on ``core_clk``. The figures below are"
                  f" those of {run}, measured on ``{database}`` (commit {commit}) with {parasitics}."
                  " ``make clocks`` writes this file again from the next final database."),
        "",
        paragraph("Every mode is timed at the slow, typical and fast corners, in one OpenROAD run each,"
                  " with propagated clocks and without the constraints' OCV derates. Insertion runs from the"
                  " clock edge at the pad to the clock pin of every flop and SRAM macro, and skew is the"
                  " spread over the flops and SRAM clock pins of one clock together. The SRAM pins are"
                  " ahead by the register mean less their own mean, and the slew is the worst rise or fall"
                  " transition at a clock pin. Spare flops, whose clock pin and scan enable are tied, are on no"
                  f" clock and are left out ({grouped(spare_flops['number'])} in this database)."),
        "",
        paragraph(f"The requirements hold insertion under {insertion} ns, skew under {skew} ns and the hold"
                  f" buffers under {hold_limit}% of the standard-cell area. Clock-pin slew may reach {slew} ps"
                  " at the typical corner, the sign-off bar. *Mandrel-MFD specification*, section Clock tree,"
                  f" aims the SRAM clock pins {ahead} ns ahead of the register mean to give the 8.5 ns read"
                  " its time. The report judges that aim at the slow corner in ``func`` and ``mbist`` only, as the"
                  " distance shrinks with the delays at the faster corners and the 40 ns shift period does"
                  " not need it."),
        "",
    ]
    lines += misses_text(figures)

    hold = need(figures, "all", "all", "all", "hold_buffers")
    hold_area = need(figures, "all", "all", "all", "hold_buffer_area")
    planned = need(figures, "all", "all", "all", "planned_delay_cells")
    planned_area = need(figures, "all", "all", "all", "planned_delay_area")
    area = need(figures, "all", "all", "all", "cell_area")
    spares = need(figures, "all", "all", "all", "spare_cells")
    spare_area = need(figures, "all", "all", "all", "spare_cell_area")
    whole = need(figures, "all", "all", "all", "hold_share_all_cells")
    share = need(figures, "all", "all", "all", "hold_share")
    lines += [
        "Hold buffers",
        "------------",
        "",
        paragraph("The flow's hold repair adds cells named ``hold<N>``. The planned delay cells of the SRAM"
                  " wrappers serve hold as well, so the share counts both. Together they take"
                  f" {share['value']}% of the standard-cell area, against a limit of {share['high']}%. The spare"
                  " cells (every input tied, no output used) are left out of that area, since that gives the"
                  f" stricter figure, and with them the share is {whole['value']}%."),
        "",
    ]
    lines += list_table(
        f"Hold-buffer share ({run})",
        ["Cells", "Count", "Area (um²)"],
        [["Hold repair", grouped(hold["number"]), grouped(hold_area["number"])],
         ["Planned delay cells", grouped(planned["number"]), grouped(planned_area["number"])],
         ["Spare cells, left out of the area", grouped(spares["number"]), grouped(spare_area["number"])],
         ["All standard cells", "", grouped(area["number"])]],
        [50, 25, 25])

    notes = {
        "func": "The ``evt_clk`` rows hold the ten flops that launch ``evt_clk`` and its data at the south"
                " pads, timed from ``core_clk``.",
        "shift": "In ``shift`` every flop runs on ``core_clk``. The ``core_clk`` row holds all of them, and"
                 " the ``pix_clk``, ``ring_clk`` and ``evt_clk`` rows show those groups on the core tree.",
        "mbist": "``mbist`` is ``func`` with the BIST enable held at 1, and the ten ``A_BIST_CLK`` pins"
                 " join ``A_CLK`` on ``core_clk``.",
    }
    for mode in MODES:
        title = f"{MODE_TITLES[mode]} (``{mode}``)"
        flops = {clock: need(figures, mode, "slow", clock, "flops")["number"] for clock in CLOCKS}
        srams = need(figures, mode, "slow", "core_clk", "sram_pins")["number"]
        lines += [title, "-" * len(title), ""]
        lines += [
            paragraph(f"``core_clk`` reaches {grouped(flops['core_clk'])} flops and {grouped(srams)} SRAM"
                      f" clock pins, ``pix_clk`` {grouped(flops['pix_clk'])} flops and ``ring_clk``"
                      f" {grouped(flops['ring_clk'])}. {notes[mode]}"),
            "",
        ]
        lines += list_table(
            f"Clock tree in ``{mode}`` ({run})",
            ["Clock", "Corner", "Flop insertion min / mean / max (ns)", "SRAM insertion min / max (ns)",
             "Skew (ns)", "SRAM pins ahead (ns)", "Worst slew (ps)",
             "Limits (insertion, skew, ahead in ns / slew in ps)", "Verdict"],
            clock_rows(figures, mode),
            [10, 8, 16, 12, 7, 7, 9, 17, 14])
        lines += list_table(
            f"SRAM clock pins in ``{mode}`` at the slow corner ({run}, limits 3.5 ns insertion"
            f" and 0.6 ns skew)",
            ["Instance", "Pin", "Insertion (ns)", "Ahead of the register mean (ns)", "Skew (ns)", "Slew (ps)"],
            pin_rows(pins, mode),
            [44, 12, 11, 13, 10, 10])
    return "\n".join(lines).rstrip() + "\n"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_doc.py CLOCK_CSV OUTPUT_RST")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    commit = os.environ.get("CLOCK_COMMIT", "")
    if not commit:
        commit = subprocess.run(["git", "describe", "--always", "--dirty", "--exclude=*"], cwd=root, check=True,
                                capture_output=True, text=True).stdout.strip()
    run = os.environ.get("CLOCK_RUN", "") or "the latest build"
    if run.isdigit():
        run = f"run {run}"
    try:
        figures, pins = read_report(sys.argv[1])
        check_complete(figures, pins)
        document = write_document(figures, pins, run, commit)
    except (OSError, ReportError) as error:
        sys.exit(f"CLOCK DOC FAIL: {error}")
    with open(sys.argv[2], "w") as handle:
        handle.write(document)
    print(f"CLOCK DOC: wrote {sys.argv[2]} from {sys.argv[1]}")


if __name__ == "__main__":
    main()
