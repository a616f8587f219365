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

# Bench timing that places a SCALE_ENABLE write in traffic
CORE_PERIOD_NS = 8.5
SAMPLE_NS = 10.0
BLANKING_SAMPLES = 64
LAUNCH_LATEST_NS = 5.0
RING_PERIOD_NS = 80.0
FRAME_PERIODS = (32, 35)
DECISION_CYCLES = 64
COMMAND_CYCLES = 256
WRITE_MARGIN_NS = 2000.0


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
    scale_enable: int = model.ALL_SCALES_ENABLED
    writes: tuple = ()


@dataclass
class Write:
    line: int
    value: int
    column: int
    same_events: bool = True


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


def centre_masks(case, during_write="old"):
    """SCALE_ENABLE that decides each line, taking the old or the new value on a line during which a
    write completes."""
    masks = []
    for line in range(len(case.lines)):
        mask = case.scale_enable
        for write in case.writes:
            if write.line < line or (write.line == line and during_write == "new"):
                mask = write.value
        masks.append(mask)
    return masks


def write_case(case, table, root=CASES_DIR):
    events = model.run(case.lines, table, case.pad_value, case.cfar_scale, case.score_floor, GAUSSIANS,
                       centre_masks(case))
    assert all(event.line >= 4 for event in events)

    folder = root / case.name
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
    scheduled = case.writes or case.scale_enable != model.ALL_SCALES_ENABLED
    if scheduled:
        during = {write.line for write in case.writes}
        new_events = [event for event in model.run(case.lines, table, case.pad_value, case.cfar_scale,
                                                   case.score_floor, GAUSSIANS, centre_masks(case, "new"))
                      if event.line in during]
        schedule = [case.scale_enable, len(case.writes), len(new_events)]
        for write in case.writes:
            schedule += [write.line, write.value, write.column]
        write_words(folder / "scale_enable.hex", schedule, 8)
        write_words(folder / "events_new.hex", [event.word for event in new_events] or [0], 8)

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
    if scheduled:
        info += ["", "scale_enable.hex holds SCALE_ENABLE before the traffic, the number of writes in traffic, "
                     "the number of events in events_new.hex, and three words for each write: the centre line "
                     "during which it completes, the value, and the column of that line + 4 at whose launch "
                     "the ring frame starts. events_new.hex lists the events of those lines when the new value "
                     "decides them."]
        info += ["", f"SCALE_ENABLE {case.scale_enable:#x} before the traffic, then written in traffic:"]
        for write in case.writes:
            info.append(f"  {write.value:#x} from the start of column {write.column} of line {write.line + 4}, "
                        f"completing while line {write.line} is decided")
        old, new = centre_masks(case, "old"), centre_masks(case, "new")
        info += ["", "SCALE_ENABLE that decides each centre line:"]
        for line in range(4, len(case.lines) - 4):
            either = ""
            if new[line] != old[line]:
                same = [write.same_events for write in case.writes if write.line == line][0]
                either = f" or {new[line]:#x}, " + ("same events" if same else "events in events_new.hex")
            info.append(f"  line {line:2d}: {old[line]:#x}{either}")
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


# Scale enable

def write_column():
    """Column of line W + 4 at whose launch the bench starts the frame of a write that must complete
    while line W is decided."""
    line_period = (model.LINE_PIXELS + BLANKING_SAMPLES) * SAMPLE_NS

    # Line W has copied the register by the edge that registers its column 0 scores, which comes
    # before its decision reaches the encoder. Line W + 1 cannot copy it before line W + 5 starts.
    earliest = LAUNCH_LATEST_NS + DECISION_CYCLES * CORE_PERIOD_NS
    latest = line_period

    # The load edge comes 32 to 35 ring periods after the frame starts, and the write completes
    # within a command's time of it.
    first = FRAME_PERIODS[0] * RING_PERIOD_NS
    last = FRAME_PERIODS[1] * RING_PERIOD_NS + COMMAND_CYCLES * CORE_PERIOD_NS
    column = int(round(((earliest + latest) - (first + last)) / 2 / SAMPLE_NS))
    start = column * SAMPLE_NS
    if start + first - earliest < WRITE_MARGIN_NS or latest - (start + last) < WRITE_MARGIN_NS:
        raise RuntimeError("a write in traffic cannot be placed inside one decided line")
    return column


def split_columns(column):
    """Columns of line W that the normalizer may hold when a write started at column `column` of line
    W + 4 completes."""
    first = column * SAMPLE_NS + FRAME_PERIODS[0] * RING_PERIOD_NS
    last = column * SAMPLE_NS + FRAME_PERIODS[1] * RING_PERIOD_NS + COMMAND_CYCLES * CORE_PERIOD_NS

    # Column c is normalized after column c + 4 of line W + 4 arrives and before its decision is due.
    due = LAUNCH_LATEST_NS + DECISION_CYCLES * CORE_PERIOD_NS
    return int((first - due) // SAMPLE_NS), int(last // SAMPLE_NS) - 4


def reading_scores(scores, mask, previous, reading):
    """score[c] and scale[c] of one centre line as the chip computes them, or as a faulty design would."""
    if reading == "ignored":
        enabled = scores
    elif reading == "after":
        best, scale = scores.max(axis=0), scores.argmax(axis=0)
        return best * ((mask >> scale) & 1), scale
    else:
        enabled = model.enabled_scores(scores, mask)
        if reading == "late":
            enabled[:, 0] = model.enabled_scores(scores[:, :1], previous)[:, 0]
    return enabled.max(axis=0), enabled.argmax(axis=0)


def reading_events(case, scores, masks, reading="before"):
    events = []
    for centre in sorted(scores):
        score, scale = reading_scores(scores[centre], masks[centre], masks[centre - 1], reading)
        for column in model.detections(score, case.cfar_scale, case.score_floor):
            events.append(model.Event(centre, int(column), int(scale[column]), int(score[column])))
    return events


def scale_enable():
    column = write_column()
    writes = (Write(7, 0xE, column), Write(13, 0x7, column), Write(19, 0x0, column),
              Write(23, 0xF, column, same_events=False))
    point, small, medium, wide, saturated = (1500, 0.3), (1500, 0.5), (1200, 0.7), (1000, 1.5), (5000, 0.5)

    # A dark pixel at column 0 alone scores almost alike at every scale, because the edge extension
    # repeats it to the left. A bright pixel beside it holds the wider scales down, so column 0 follows
    # the mask, and the line above, decided with either value, stays below the floor.
    bright = (-2500, 0.3)
    kinds = ((point, "point"), (small, "small"), (medium, "medium"), (wide, "wide"), (saturated, "saturated"))
    every = [(150 + 400 * k, kind, label) for k, (kind, label) in enumerate(kinds)]
    edge = "column 0, first line after the write"
    placed = {
        4: [(600, medium), (1400, wide)],
        5: every,
        6: [(300, point), (900, medium)],
        7: [(500, medium), (1300, wide)],
        8: [(0, point, edge), (1, bright, "bright pixel beside it"), (1000, point)],
        9: [(400, small), (1200, saturated)],
        10: every,
        11: [(700, small)],
        12: [(1500, point)],
        13: [(500, medium)],
        14: [(0, point, edge), (1, bright, "bright pixel beside it")],
        15: [(300, point), (1100, small)],
        16: every,
        17: [(900, medium)],
        18: [(1300, point)],
        20: [(0, point, edge), (1, bright, "bright pixel beside it")],
        21: every,
        22: [(700, wide), (1500, saturated)],
        23: [(300, point, "before the write completes"), (600, medium, "before the write completes"),
             (1500, point, "after the write completes"), (1800, medium, "after the write completes")],
        24: [(0, point, edge), (1, bright, "bright pixel beside it"), (1000, small)],
    }
    targets = [Target(1, 1000, 1000, 1.5, "line below 4"), Target(26, 800, 1000, 1.5, "line not decided")]
    for line, row in placed.items():
        for entry in row:
            (contrast, sigma), label = entry[1], entry[2] if len(entry) > 2 else ""
            targets.append(Target(line, entry[0], contrast, sigma, label))
    lines = make_scene([2048] * 29, targets, seed=111)
    case = Case("scale_enable", lines, targets, score_floor=CLEAN_SCORE_FLOOR, writes=writes)

    table = reciprocal_table()
    stored = model.stored_lines(lines)
    scores = {}
    for newest in range(model.FIRST_EVENT_LINE, len(stored)):
        rows, _ = model.window_rows(stored, newest, case.pad_value)
        scores[newest - model.CENTRE_ROW] = model.scale_scores(rows, table, GAUSSIANS)
    old, new = centre_masks(case, "old"), centre_masks(case, "new")
    events = reading_events(case, scores, old)
    if events != model.run(lines, table, case.pad_value, case.cfar_scale, case.score_floor, GAUSSIANS, old):
        raise RuntimeError("scale_enable case: own reading differs from the model")
    either = reading_events(case, scores, new)
    split_notes = []
    for write in writes:
        old_line = [e for e in events if e.line == write.line]
        new_line = [e for e in either if e.line == write.line]
        if write.same_events and new_line != old_line:
            raise RuntimeError(f"scale_enable case: line {write.line} depends on the value written during it")
        if not write.same_events:
            # A design that applied the write at once would decide the line's first part with the old
            # value and the rest with the new one, which must match neither list.
            low, high = split_columns(write.column)
            reach = model.CFAR_REACH + 2
            for part in (range(0, low - reach), range(high + reach, model.LINE_PIXELS)):
                old_part = {e for e in old_line if e.column in part}
                new_part = {e for e in new_line if e.column in part}
                if old_part == new_part:
                    raise RuntimeError(f"scale_enable case: line {write.line} would not show a split line")
            split_notes.append(f"A design that applied the write of {write.value:#x} at once would decide "
                               f"line {write.line} with the old value up to a column from {low} to {high} and "
                               f"with the new one after it, which matches neither list.")

    # Readings of a faulty design
    unmasked = reading_events(case, scores, old, "ignored")
    after = reading_events(case, scores, old, "after")
    late = reading_events(case, scores, old, "late")
    for write in writes:
        following = write.line + 1
        if [e for e in late if e.line == following] == [e for e in events if e.line == following]:
            raise RuntimeError(f"scale_enable case: line {following} does not show a copy loaded one edge late")

    during = {write.line for write in writes}
    for bit in range(GAUSSIANS - 1):
        for stuck in (0, 1 << bit):
            masks = [(mask & ~(1 << bit)) | stuck for mask in old]
            stuck_events = reading_events(case, scores, masks)
            if {e for e in stuck_events if e.line not in during} == {e for e in events if e.line not in during}:
                raise RuntimeError(f"scale_enable case does not show enable bit {bit} stuck at {stuck >> bit}")

    notes = ["Lines whose events differ from the case's in a design that ignores the mask, applies it after "
             "the maximum, or loads its copy one edge late:"]
    for reading, other in (("ignored", unmasked), ("after the maximum", after), ("one edge late", late)):
        changed = sorted(set(events) ^ set(other))
        if not changed:
            raise RuntimeError(f"scale_enable case does not separate the mask {reading}")
        lines_changed = " ".join(str(line) for line in sorted({e.line for e in changed}))
        notes.append(f"  {reading}: lines {lines_changed}, {len(changed)} events differ")

    # Events that the mask moves to another scale or makes
    notes.append("Events whose scale or presence depends on the mask (line, column, scale, score, "
                 "with every scale enabled):")
    reference = {(e.line, e.column): e for e in unmasked}
    for mask in sorted({old[line] for line in scores} - {model.ALL_SCALES_ENABLED}, reverse=True):
        masked_lines = [line for line in scores if old[line] == mask and new[line] == mask]
        moved = [e for e in events if e.line in masked_lines and reference.get((e.line, e.column)) != e]
        lost = [e for e in unmasked if e.line in masked_lines and e not in events]
        if (mask and not moved) or not lost:
            raise RuntimeError(f"scale_enable case: mask {mask:#x} moves or removes no event")
        notes.append(f"  mask {mask:#x}, lines {masked_lines[0]} to {masked_lines[-1]}: {len(moved)} events "
                     f"changed or added, {len(lost)} events of the unmasked reading not made")
        for e in moved:
            was = reference.get((e.line, e.column))
            unmasked_text = f"scale {was.scale} score {was.score}" if was else "no event"
            notes.append(f"    {e.line:2d} {e.column:4d} {e.scale} {e.score:3d}  ({unmasked_text})  "
                         f"[{' '.join(f'{v:3d}' for v in scores[e.line][:, e.column])}]")
    case.notes = tuple(notes + split_notes)
    return case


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
    "scale_enable": scale_enable,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case names, all when none")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder that receives the case folders")
    args = parser.parse_args()

    table = reciprocal_table()
    for name in args.cases or list(BUILDERS):
        case = BUILDERS[name]()
        events = write_case(case, table, args.out)
        print(f"{name}: {len(case.lines)} lines, {len(events)} events")


if __name__ == "__main__":
    main()
