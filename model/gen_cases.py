#!/usr/bin/env python3
"""Write the testbench cases in tests/cases/ from the reference model."""

import argparse
import shutil
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mandrel_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

GAUSSIANS = 5
BACKGROUND = 20000
GAIN = 0.5
READ_NOISE = 20.0

DEFAULT_CFAR_SCALE = 64
DEFAULT_SCORE_FLOOR = 16
CLEAN_SCORE_FLOOR = 40


@dataclass
class Target:
    line: int
    column: float
    contrast: float
    sigma: float
    label: str = ""
    box: tuple = ()


@dataclass
class Case:
    name: str
    lines: list
    targets: list
    pad_value: int = 0
    cfar_scale: int = DEFAULT_CFAR_SCALE
    score_floor: int = DEFAULT_SCORE_FLOOR
    notes: tuple = ()


# Noise model and table

def pixel_sigma(mean):
    return np.sqrt(GAIN * np.asarray(mean, dtype=float) + READ_NOISE**2)


def reciprocal_table(gaussians=GAUSSIANS):
    # The table address counts the widest Gaussian in quarter counts, so
    # address A covers pixel means 128 * A to 128 * A + 127.
    n0 = model.noise_gains(gaussians)[0]
    means = (512 * np.arange(model.TABLE_ENTRIES) + 256) / 4.0
    values = np.floor(2.0**17 / (n0 * pixel_sigma(means)) + 0.5)
    return [int(v) for v in np.minimum(65535, values)]


# Scenes

def make_scene(lengths, targets, seed, background=BACKGROUND):
    rng = np.random.default_rng(seed)
    lines = []
    for line, length in enumerate(lengths):
        columns = np.arange(length, dtype=float)
        clean = np.full(length, float(background))
        for target in targets:
            if target.box:
                box_lines, box_columns = target.box
                if target.line <= line < target.line + box_lines:
                    first = int(target.column)
                    clean[first:first + box_columns] -= target.contrast
                continue
            dy = line - target.line
            if abs(dy) > 6 * target.sigma + 1:
                continue
            clean -= target.contrast * np.exp(-(dy**2 + (columns - target.column) ** 2) / (2 * target.sigma**2))
        noisy = clean + rng.standard_normal(length) * pixel_sigma(clean)
        lines.append(np.clip(np.round(noisy), 0, 65535).astype(np.int64))
    return lines


# Writers

def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{int(word):0{digits}x}\n")


def events_per_line(events, line_count):
    counts = [0] * line_count
    for event in events:
        counts[event.line] += 1
    return counts


def write_case(case, table):
    events = model.run(case.lines, table, case.pad_value, case.cfar_scale, case.score_floor, GAUSSIANS)
    assert all(event.line >= 4 for event in events)

    folder = CASES_DIR / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    lengths = [len(line) for line in case.lines]
    pixels = np.concatenate(case.lines)
    params = [len(case.lines), pixels.size, len(events), case.pad_value,
              case.cfar_scale, case.score_floor, GAUSSIANS, 0]

    write_words(folder / "params.hex", params, 8)
    write_words(folder / "lengths.hex", lengths, 4)
    write_words(folder / "pixels.hex", pixels, 4)
    write_words(folder / "table.hex", table, 4)
    write_words(folder / "events.hex", [event.word for event in events] or [0], 8)

    info = [
        f"Case {case.name}, written by model/gen_cases.py.",
        f"{len(case.lines)} lines, {pixels.size} pixels, {len(events)} events expected.",
        f"PAD_VALUE {case.pad_value}, CFAR_SCALE {case.cfar_scale}, SCORE_FLOOR {case.score_floor}, "
        f"GAUSSIANS {GAUSSIANS}.",
        f"Background {BACKGROUND} counts, noise sigma = sqrt({GAIN} * mean + {READ_NOISE:g}^2).",
        "",
        "Line lengths as sent:",
        "  " + " ".join(str(length) for length in lengths),
        "",
        "Targets (line, column, contrast, sigma or box size):",
    ]
    for target in case.targets:
        label = f"  {target.label}" if target.label else ""
        shape = f"box {target.box[0]} x {target.box[1]}" if target.box else f"{target.sigma:4.2f}"
        info.append(f"  {target.line:3d} {target.column:7.1f} {target.contrast:6.0f} {shape}{label}")
    if not case.targets:
        info.append("  none")
    lines_ended, short_lines, long_lines = model.line_counts(lengths)
    info += ["", f"Counters at the end: LINES {lines_ended}, SHORT_LINES {short_lines}, LONG_LINES {long_lines}, "
                 f"CUT_LINES {model.cut_lines(lengths)}, EVENTS {len(events) % 65536} when no event is lost."]
    info += ["", "Events per line:"]
    for line, count in enumerate(events_per_line(events, len(case.lines))):
        info.append(f"  line {line:2d}: {count}")
    if case.notes:
        info += [""] + list(case.notes)
    info += ["", "Events (line, column, scale, score):"]
    info += [f"  {e.line:4d} {e.column:5d} {e.scale} {e.score:3d}" for e in events]
    (folder / "info.txt").write_text("\n".join(info) + "\n")

    return events


# Cases

def workload():
    # Every target sits in the same column, so the time from the first line's
    # event to the last line's is a whole number of line periods.
    targets = [Target(line, 1024, 800, 1.0) for line in range(20)]
    lines = make_scene([2048] * 20, targets, seed=101)
    return Case("workload", lines, targets, score_floor=CLEAN_SCORE_FLOOR)


def latency():
    targets = [Target(2, 1800, 800, 1.0), Target(4, 400, 800, 1.0), Target(6, 1600, 800, 1.0),
               Target(7, 900, 800, 1.0), Target(9, 1300, 800, 1.0)]
    lines = make_scene([2048] * 14, targets, seed=102)
    return Case("latency", lines, targets, score_floor=CLEAN_SCORE_FLOOR)


def scales():
    kinds = [
        (1500, 0.3, "point, scale 0 expected"),
        (1500, 0.5, "small, scale 1 expected"),
        (1200, 0.7, "medium, scale 2 expected"),
        (1000, 1.5, "wide, scale 3 expected"),
        (5000, 0.5, "saturated"),
    ]
    targets = []
    for line in range(4, 10):
        for k, (contrast, sigma, label) in enumerate(kinds):
            column = 120 + 380 * k + 50 * (line - 4)
            targets.append(Target(line, column, contrast, sigma, label))
    targets += [Target(1, 1000, 1000, 1.5, "line below 4"), Target(12, 600, 1000, 1.5, "line not decided")]
    lines = make_scene([2048] * 14, targets, seed=103)
    case = Case("scales", lines, targets, score_floor=CLEAN_SCORE_FLOOR)

    events = model.run(lines, reciprocal_table(), case.pad_value, case.cfar_scale, case.score_floor, GAUSSIANS)
    found = {(e.line, e.column): e for e in events}
    stored = model.stored_lines(lines)
    per_scale = {}
    for centre in range(4, len(lines) - 4):
        rows, _ = model.window_rows(stored, centre + 4, case.pad_value)
        per_scale[centre] = model.scale_scores(rows, reciprocal_table(), GAUSSIANS)
    wins = [0] * (GAUSSIANS - 1)
    notes = ["Scale at each target on a decided line (own line, column within 1), "
             "with the score of every scale, scale 0 first:"]
    for target in targets:
        if not 4 <= target.line <= len(lines) - 5:
            continue
        hits = [found[(target.line, column)] for column in range(int(target.column) - 1, int(target.column) + 2)
                if (target.line, column) in found]
        if hits:
            hit = max(hits, key=lambda e: e.score)
            wins[hit.scale] += 1
            each = " ".join(f"{value:3d}" for value in per_scale[target.line][:, hit.column])
            notes.append(f"  line {target.line} column {hit.column}: scale {hit.scale} score {hit.score}"
                         f"  [{each}]  ({target.label})")
        else:
            notes.append(f"  line {target.line} column {target.column:.0f}: no event  ({target.label})")
    notes.append("Targets won by each scale, scale 0 first: " + ", ".join(str(count) for count in wins))
    if min(wins) == 0:
        raise RuntimeError(f"scales case does not exercise every scale: {wins}")
    case.notes = tuple(notes)
    return case


def one_side_notes(lines, case):
    scores = model.centre_scores(lines, reciprocal_table(), case.pad_value, GAUSSIANS)
    notes = ["Cells with a one-sided CFAR reference that are events (line, column, score, reference):"]
    changed = []
    for centre, (score, _) in scores.items():
        reference, decided = model.cfar_reference(score)
        columns = np.arange(score.size)
        one_side = (columns < model.CFAR_REACH) | (columns + model.CFAR_REACH > score.size - 1)
        floor = decided & (score > case.score_floor)
        passing = floor & (512 * score > case.cfar_scale * reference)
        doubled = passing & ~model.neighbour_blocked(score, passing)
        passing = floor & (512 * score > case.cfar_scale * np.where(one_side, reference // 2, reference))
        single = passing & ~model.neighbour_blocked(score, passing)
        for column in np.flatnonzero(doubled & one_side):
            side = "2 * Rsum" if column < model.CFAR_REACH else "2 * Lsum"
            notes.append(f"  {centre:2d} {column:4d} {score[column]:3d}  {side} = {reference[column]}")
        for column in np.flatnonzero(single != doubled):
            changed.append(f"  {centre:2d} {column:4d} {score[column]:3d}  2 * sum = {reference[column]}")
    notes.append("Cells that would become events if the one existing side were not doubled "
                 "(line, column, score, reference):")
    notes += changed or ["  none"]
    return notes, scores


def edges():
    left = {4: 0, 5: 12, 6: 23, 7: 2, 8: 23, 9: 12, 10: 6, 11: 18, 12: 0, 13: 9}
    right = {4: 2047, 5: 2035, 6: 2046, 7: 2024, 8: 2041, 9: 2030, 10: 2047, 11: 2028, 12: 2038, 13: 2044}
    targets = [Target(1, 8, 800, 1.0, "line below 4"), Target(2, 2040, 800, 1.0, "line below 4")]
    for line in range(4, 14):
        if line == 7:
            targets.append(Target(line, left[line], 600, 1.0, "weak, after the strong right-edge target"))
        else:
            targets.append(Target(line, left[line], 800, 1.0))
        if line == 6:
            targets.append(Target(line, right[line], 3000, 1.0, "strong right-edge target"))
        else:
            targets.append(Target(line, right[line], 800, 1.0))

    # saturated plateau
    targets.append(Target(7, 1000, 4000, 0.0, "dark box, saturated plateau", box=(3, 12)))
    lines = make_scene([2048] * 14, targets, seed=104)
    case = Case("edges", lines, targets, score_floor=CLEAN_SCORE_FLOOR)

    notes, scores = one_side_notes(lines, case)
    strong, _ = scores[6]
    weak, _ = scores[7]
    column = left[7]
    reference, _ = model.cfar_reference(weak)
    left_cells = [strong[strong.size + j] if j < 0 else weak[j]
                  for j in range(column - model.CFAR_REACH, column - model.GUARD_CELLS)]
    right_cells = weak[column + model.GUARD_CELLS + 1:column + model.CFAR_REACH + 1]
    carried = int(sum(left_cells) + right_cells.sum())
    detected = 512 * int(weak[column]) > case.cfar_scale * int(reference[column])
    carried_detected = 512 * int(weak[column]) > case.cfar_scale * carried
    if not detected or carried_detected:
        raise RuntimeError("edges case no longer separates the two readings of the left edge")
    plateau = [event for event in model.run(lines, reciprocal_table(), case.pad_value, case.cfar_scale,
                                            case.score_floor, GAUSSIANS)
               if 7 <= event.line <= 9 and 990 <= event.column <= 1021]
    if not plateau:
        raise RuntimeError("edges case makes no event on the saturated plateau")
    notes += ["Events on the dark box (line, column, score): "
              + ", ".join(f"({e.line}, {e.column}, {e.score})" for e in plateau)]
    notes += [f"Weak target, line 7 column {column}: score {weak[column]}, reference {reference[column]} "
              f"(2 * Rsum), event {'made' if detected else 'not made'}.",
              f"Had line 6's right-edge scores been taken as its left cells, the reference would be {carried} "
              f"and the event would {'still be made' if carried_detected else 'be lost'}."]
    case.notes = tuple(notes)
    return case


def malformed():
    lengths = [2048, 2048, 1999, 2048, 2048, 1000, 2100, 2046, 2048, 1001, 2047, 2048, 2045, 2048, 700, 2048]
    targets = [
        Target(1, 700, 800, 1.0, "line below 4"),
        Target(2, 1990, 800, 1.0, "line below 4, near its own end"),
        Target(4, 1200, 800, 1.0),
        Target(5, 500, 800, 1.0, "short line"),
        Target(5, 992, 800, 1.0, "short line, near its end"),
        Target(6, 2044, 800, 1.0, "long line, kept part"),
        Target(6, 2075, 3000, 1.0, "long line, discarded part"),
        Target(7, 30, 800, 1.0, "line after the long line"),
        Target(7, 2036, 800, 1.0, "2046-pixel line, near its end"),
        Target(8, 1500, 800, 1.0),
        Target(9, 996, 800, 1.0, "1001-pixel line, near its end"),
        Target(10, 400, 800, 1.0, "centre line of a 700-pixel newest line"),
        Target(10, 1500, 800, 1.0, "beyond the 700-pixel newest line, not decided"),
    ]
    lines = make_scene(lengths, targets, seed=105)
    return Case("malformed", lines, targets, pad_value=24000)


def dense_row(line, first, last, steps, contrast, sigma):
    targets = []
    column = float(first)
    k = 0
    while column <= last:
        targets.append(Target(line, column, contrast, sigma))
        column += steps[k % len(steps)]
        k += 1
    return targets


def burst():
    targets = dense_row(7, 8, 2040, (4, 5), 2000, 0.5)
    targets += [Target(2, 1000, 800, 1.0, "line below 4"), Target(11, 1000, 800, 1.0)]
    lines = make_scene([2048] * 14, targets, seed=106)
    return Case("burst", lines, targets, cfar_scale=16, score_floor=CLEAN_SCORE_FLOOR,
                notes=("Dense row on line 7, one target every 4 or 5 columns from column 8.",))


def burst_small():
    targets = dense_row(7, 1000, 1095, (5,), 2000, 0.5)
    targets += [Target(2, 1000, 800, 1.0, "line below 4")]
    lines = make_scene([2048] * 14, targets, seed=107)
    return Case("burst_small", lines, targets, cfar_scale=16, score_floor=CLEAN_SCORE_FLOOR,
                notes=("Row of 20 targets on line 7, one every 5 columns from column 1000.",))


def reset_before():
    targets = [Target(2, 300, 800, 1.0), Target(5, 700, 800, 1.0), Target(8, 1100, 1500, 1.0),
               Target(9, 1500, 1500, 1.0), Target(10, 1900, 1500, 1.0), Target(11, 200, 1500, 1.0)]
    lines = make_scene([2048] * 12, targets, seed=108)
    return Case("reset_before", lines, targets)


def reset_after():
    targets = [Target(1, 450, 800, 1.0), Target(3, 850, 800, 1.0), Target(4, 1250, 800, 1.0),
               Target(5, 1650, 800, 1.0), Target(6, 50, 800, 1.0), Target(7, 1000, 800, 1.0)]
    lines = make_scene([2048] * 12, targets, seed=109)
    return Case("reset_after", lines, targets)


def bist_after():
    targets = [Target(0, 1024, 800, 1.0), Target(4, 250, 800, 1.0), Target(5, 1750, 1000, 1.5),
               Target(6, 900, 1600, 0.5), Target(7, 1400, 800, 1.0), Target(10, 600, 800, 1.0)]
    lines = make_scene([2048] * 12, targets, seed=110)
    return Case("bist_after", lines, targets)


BUILDERS = {
    "workload": workload,
    "latency": latency,
    "scales": scales,
    "edges": edges,
    "malformed": malformed,
    "burst": burst,
    "burst_small": burst_small,
    "reset_before": reset_before,
    "reset_after": reset_after,
    "bist_after": bist_after,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case names, all when none")
    args = parser.parse_args()

    table = reciprocal_table()
    for name in args.cases or list(BUILDERS):
        case = BUILDERS[name]()
        events = write_case(case, table)
        print(f"{name}: {len(case.lines)} lines, {len(events)} events")


if __name__ == "__main__":
    main()
