#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

LANES = [f"rx_data[{bit}]" for bit in range(12)] + ["rx_frame"]
CORNERS = ["ss", "ff"]
BEGIN = ".. generated tables begin"
END = ".. generated tables end"

LANE_LINE = re.compile(
    r"final lane (\S+) at (\w+): rise (-?[\d.]+) to (-?[\d.]+) ps, "
    r"fall (-?[\d.]+) to (-?[\d.]+) ps, worst ([\d.]+) ps$")
SPREAD_LINE = re.compile(r"final lane_spread at (\w+): pass: widest spread ([\d.]+) ps, limit ([\d.]+) ps$")
OFFSET_LINE = re.compile(r"final lane_offset at (\w+): pass: largest offset ([\d.]+) ps, limit ([\d.]+) ps$")
FAILED_FINAL = re.compile(r"final \w+ at \w+: FAIL")
OTHER_FINAL = re.compile(r"final (clock_insertion|clock_skew|slvt_share|hold_cells) at \w+: pass|final checks at \w+: all passed")

WINDOW_LINE = re.compile(r"idle_ratio: (idle|workload)\s+([\d.]+) ns, (\d+) of (\d+) pins annotated")
CELLS_LINE = re.compile(
    r"idle_ratio: (idle|workload)\s+standard cells ([\d.]+) mW, total ([\d.]+) mW, macros ([\d.]+) mW left out")
GROUPS_LINE = re.compile(r"idle_ratio: (idle|workload)\s+sequential [\d.]+, combinational [\d.]+, clock [\d.]+ mW")
RATIO_LINE = re.compile(r"idle_ratio ([\d.]+)$")
VERDICT_LINE = re.compile(r"idle_ratio: PASS, at most ([\d.]+)%$")
FAIL_LINE = re.compile(r"idle_ratio: FAIL, ")
PARASITICS_LINE = re.compile(r"idle_ratio: parasitics for \d+ of \d+ drivers")
OPEN_OUTPUTS_LINE = re.compile(r"idle_ratio: \d+ unannotated drivers have no load and are counted apart$")
PERIOD_LINE = re.compile(r"idle_ratio: core_clk period ([\d.]+) ps in \S+, simulations at ([\d.]+) ps$")
LIBRARY_LINE = re.compile(r"asap7sc7p5t_\w+?_(SS|TT|FF)_nldm")


class LogError(Exception):
    pass


def read_log(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise LogError(f"{path}: missing or empty")
    return path.read_text().splitlines()


def lane_figures(logs, corner):
    path = logs / f"check_final_{corner}.log"
    lanes = {}
    spread = None
    spread_limit = None
    offset_limit = None
    for number, line in enumerate(read_log(path), 1):
        if not line.startswith("final"):
            continue
        match = LANE_LINE.match(line)
        if match:
            lane, line_corner = match.group(1), match.group(2)
            if line_corner != corner:
                raise LogError(f"{path}:{number}: corner {line_corner}, {corner} expected")
            if lane in lanes:
                raise LogError(f"{path}:{number}: {lane} given twice")
            rise_low, rise_high, fall_low, fall_high, worst = (float(value) for value in match.groups()[2:])
            lanes[lane] = (rise_low, rise_high, fall_low, fall_high, worst)
            continue
        match = SPREAD_LINE.match(line)
        if match:
            spread = float(match.group(2))
            spread_limit = float(match.group(3))
            continue
        match = OFFSET_LINE.match(line)
        if match:
            offset_limit = float(match.group(3))
            continue
        if FAILED_FINAL.match(line):
            raise LogError(f"{path}:{number}: the check failed: {line}")
        if OTHER_FINAL.match(line):
            continue
        raise LogError(f"{path}:{number}: unparsed line: {line}")
    missing = [lane for lane in LANES if lane not in lanes]
    if missing:
        raise LogError(f"{path}: no figures for {', '.join(missing)}")
    extra = sorted(set(lanes) - set(LANES))
    if extra:
        raise LogError(f"{path}: unknown lanes {', '.join(extra)}")
    if spread is None or offset_limit is None:
        raise LogError(f"{path}: no lane_spread or lane_offset line")
    return lanes, spread, offset_limit, spread_limit


def idle_figures(logs):
    path = logs / "idle_ratio.log"
    windows = {}
    cells = {}
    ratio = None
    limit = None
    period = None
    corners = set()
    for number, line in enumerate(read_log(path), 1):
        if line.startswith("read ") and "/lib/NLDM/" in line:
            match = LIBRARY_LINE.search(line)
            if match:
                corners.add(match.group(1))
            continue
        if not line.startswith("idle_ratio"):
            continue
        match = WINDOW_LINE.match(line)
        if match:
            windows[match.group(1)] = float(match.group(2))
            continue
        match = CELLS_LINE.match(line)
        if match:
            cells[match.group(1)] = float(match.group(2))
            continue
        match = RATIO_LINE.match(line)
        if match:
            ratio = float(match.group(1))
            continue
        match = PERIOD_LINE.match(line)
        if match:
            if match.group(1) != match.group(2):
                raise LogError(f"{path}:{number}: the SDC and the simulations differ in period: {line}")
            period = float(match.group(1))
            continue
        match = VERDICT_LINE.match(line)
        if match:
            limit = float(match.group(1))
            continue
        if FAIL_LINE.match(line):
            raise LogError(f"{path}:{number}: the check failed: {line}")
        if GROUPS_LINE.match(line) or PARASITICS_LINE.match(line) or OPEN_OUTPUTS_LINE.match(line):
            continue
        raise LogError(f"{path}:{number}: unparsed line: {line}")
    for window in ("idle", "workload"):
        if window not in windows or window not in cells:
            raise LogError(f"{path}: no figures for the {window} window")
    if ratio is None or limit is None:
        raise LogError(f"{path}: no ratio or no verdict")
    if period is None:
        raise LogError(f"{path}: no core_clk period")
    if len(corners) != 1:
        raise LogError(f"{path}: standard-cell libraries of corners {sorted(corners) or 'none'}, one expected")
    return windows, cells, ratio, limit, corners.pop(), period


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False, break_long_words=False) + [""]


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def tables(logs, run, commit, window_starts):
    lines = [f"Figures of run {run}, commit {commit}.", ""]

    figures = {corner: lane_figures(logs, corner) for corner in CORNERS}
    limits = {figures[corner][2:] for corner in CORNERS}
    if len(limits) != 1:
        raise LogError(f"the lane limits differ between corners: {sorted(limits)}")
    lane_limit, spread_limit = limits.pop()
    lines += ["Receive lanes", "~~~~~~~~~~~~~", ""]
    lines += paragraph("Data arrival minus ``rx_clk`` arrival at each lane's capture flops, in ps, over late "
                       "and early arrivals and both data transitions, from ``make check-final``.")
    rows = []
    for lane in LANES:
        row = [f"``{lane}``"]
        for corner in CORNERS:
            rise_low, rise_high, fall_low, fall_high, worst = figures[corner][0][lane]
            row += [f"{rise_low:.1f} to {rise_high:.1f}", f"{fall_low:.1f} to {fall_high:.1f}", f"{worst:.1f}"]
        rows.append(row)
    verdicts = ["worst against the limit"]
    spreads = ["spread between lanes"]
    for corner in CORNERS:
        worst = max(values[4] for values in figures[corner][0].values())
        spread = figures[corner][1]
        if worst > lane_limit or spread > spread_limit:
            raise LogError(f"{corner}: lane figures over their limits, though the check passed")
        verdicts += ["", "", f"{worst:.1f} within +-{lane_limit:g}, pass"]
        spreads += ["", "", f"{spread:.1f} within {spread_limit:g}, pass"]
    header = ["lane"]
    for corner in CORNERS:
        name = corner.upper()
        header += [f"{name} rising-edge flop", f"{name} falling-edge flop", f"{name} worst"]
    lines += list_table(header, rows + [verdicts, spreads])
    lines.append("")

    windows, cells, ratio, idle_limit, corner, period = idle_figures(logs)
    lines += ["Idle ratio", "~~~~~~~~~~", ""]
    lines += paragraph(f"Standard-cell power on the final netlist at {corner} with extracted parasitics, "
                       f"macros left out, with ``core_clk`` at {period:g} ps in the simulations and the SDC, "
                       "from ``make idle-ratio``. The figures are estimates, since the cells around the SRAM "
                       "macros are timed on the macros' typical-only views.")
    rows = []
    for window, name in (("idle", "idle"), ("workload", "full load")):
        start = window_starts[window]
        rows.append([name, f"``{window}`` test from {start:g} ns to its end, {windows[window]:.1f} ns",
                     f"{cells[window]:.4f}"])
    rows.append(["ratio", f"limit {idle_limit:g}%", f"{ratio:.2f}%, pass, estimate"])
    lines += list_table(["case", "window", "power (mW)"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Lane and idle-ratio tables of the hand-off note")
    parser.add_argument("note", type=Path)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--idle-from", type=float, required=True, help="ns")
    parser.add_argument("--workload-from", type=float, required=True, help="ns")
    arguments = parser.parse_args()

    try:
        generated = tables(arguments.logs, arguments.run, arguments.commit,
                           {"idle": arguments.idle_from, "workload": arguments.workload_from})
        text = arguments.note.read_text()
        if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
            raise LogError(f"{arguments.note}: needs one '{BEGIN}' line before one '{END}' line")
    except (LogError, OSError) as error:
        print(f"handoff: FAIL, {error}", file=sys.stderr)
        return 1

    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    arguments.note.write_text(head + BEGIN + "\n\n" + "\n".join(generated) + "\n\n" + END + tail)
    print(f"handoff: tables written into {arguments.note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
