#!/usr/bin/env python3
# ============================================================================
# parent_report.py  Route, supply and timing summary of the trial parent
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

INTERFACES = ["in", "x2", "out", "cfg", "scan"]
DIRECTIONS = ["inputs", "outputs"]
SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CHECK = {"slow": "setup", "fast": "hold"}
CORNER_NAME = {"slow": "SS", "fast": "FF"}

# Groups that must have a timed pin in each mode. Shift models may leave
# the functional ports without arcs, which shows as "none" in the table.
REQUIRED = {
    "func": {(interface, direction) for interface in INTERFACES for direction in DIRECTIONS},
    "shift": {("scan", "inputs"), ("scan", "outputs")},
}


class Unparsed(Exception):
    pass


def shown(path):
    """A path under the working folder, relative to it."""
    path = os.path.abspath(path)
    here = os.getcwd()
    return os.path.relpath(path, here) if path.startswith(here + os.sep) else path


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Unparsed(f"{path} does not exist")
    return path.read_text(errors="replace")


# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

def route_violations(log_path, report_path):
    log = read(log_path)
    if "DRT-0198" not in log:
        raise Unparsed(f"{log_path}: detailed route did not complete (no DRT-0198)")
    counts = re.findall(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.", log)
    if not counts:
        raise Unparsed(f"{log_path}: no violation count (DRT-0199)")
    report = read(report_path)
    listed = len(re.findall(r"^\s*violation type:", report, re.M))
    if report.strip() and not listed:
        raise Unparsed(f"{report_path}: text without a violation entry")
    return int(counts[-1]), listed, len(counts)


# ----------------------------------------------------------------------------
# Run time
# ----------------------------------------------------------------------------

STAGES = ["1_2_yosys", "2_1_floorplan", "2_4_floorplan_pdn", "3_3_place_gp", "4_1_cts",
          "5_1_grt", "5_2_route", "6_report"]


def flow_seconds(log_dir):
    total = 0.0
    for stage in STAGES:
        if not (Path(log_dir) / f"{stage}.log").is_file():
            raise Unparsed(f"{log_dir}: no {stage}.log")
    for path in sorted(Path(log_dir).glob("*.log")):
        if path.name.endswith(".tmp.log"):
            continue
        times = re.findall(r"^Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec", read(path), re.M)
        if len(times) != 1:
            raise Unparsed(f"{path}: {len(times)} elapsed-time lines, one expected")
        hours, minutes, seconds = times[0]
        total += int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
    return total


# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

def supply(log_path):
    log = read(log_path)
    verdicts = {}
    for line in log.splitlines():
        match = re.match(r"parent_power: (PASS|FAIL) (\S+)", line)
        if match:
            verdicts.setdefault(match.group(2), []).append(match.group(1))
    results = {}
    for net in ("VDD", "VSS"):
        found = verdicts.get(net, [])
        if not found:
            raise Unparsed(f"{log_path}: no verdict for {net}")
        results[net] = "PASS" if found == ["PASS"] else "FAIL"
    if any(key not in ("VDD", "VSS") for key in verdicts):
        results["other"] = "FAIL"
    return results


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

SLACK = re.compile(r"parent_timing: slack (\w+) (\w+) (\w+) (\w+) (\w+) (\S+) (\S+) (\S+) (\S+)$")
CLOCK = re.compile(r"parent_timing: clock (\w+) (\w+) (\w+) pin ([-\d.]+) slew ([-\d.]+) flops (\d+) "
                   r"([-\d.]+) ([-\d.]+) ([-\d.]+)$")


def timing(log_path, mode, corner):
    log = read(log_path)
    if f"parent_timing: done {mode} {corner}" not in log:
        failure = re.search(r"^parent_timing: FAIL .*$", log, re.M)
        raise Unparsed(f"{log_path}: " + (failure.group(0) if failure else "session did not finish"))
    slacks, clocks, untimed = {}, {}, {}
    for line in log.splitlines():
        if not line.startswith("parent_timing: "):
            continue
        if match := SLACK.match(line):
            got_mode, got_corner, check, interface, direction, value, timed, total, pin = match.groups()
            if (got_mode, got_corner) != (mode, corner) or check != CHECK[corner]:
                raise Unparsed(f"{log_path}: line for another session: {line}")
            if not re.fullmatch(r"none|-?\d+(\.\d+)?", value):
                raise Unparsed(f"{log_path}: unparsed line: {line}")
            slacks[(interface, direction)] = (None if value == "none" else float(value), timed, total, pin)
        elif match := CLOCK.match(line):
            clock = match.group(3)
            pin, slew, flops, low, mean, high = match.group(4, 5, 6, 7, 8, 9)
            clocks[clock] = (float(pin), float(slew), int(flops), float(low), float(mean), float(high))
        elif match := re.match(r"parent_timing: untimed (\w+) (\w+) (\w+) (\w+) (.+)$", line):
            untimed[match.group(3, 4)] = match.group(5).split()
        elif not line.startswith("parent_timing: done"):
            raise Unparsed(f"{log_path}: unparsed line: {line}")
    for interface in INTERFACES:
        for direction in DIRECTIONS:
            if (interface, direction) not in slacks:
                raise Unparsed(f"{log_path}: no {interface} {direction} line")
            if (interface, direction) in REQUIRED[mode] and slacks[(interface, direction)][0] is None:
                raise Unparsed(f"{log_path}: {interface} {direction} has no timed path in {mode} mode")
    if ("all", "any") not in slacks:
        raise Unparsed(f"{log_path}: no line for all paths")
    for clock in ("clk", "cfg_clk"):
        if clock not in clocks:
            raise Unparsed(f"{log_path}: no clock line for {clock}")
    return slacks, clocks, untimed


def braced(text, start):
    """Text between the brace at or after start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise Unparsed("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text.strip()) if value]


def tree_arcs(lib_path, clock, slew):
    """Rise values of min_clock_tree_path and max_clock_tree_path on a clock
    pin, scalar or interpolated in a table over the clock slew."""
    text = read(lib_path)
    pin = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(clock), text)
    if not pin:
        raise Unparsed(f"{lib_path}: no pin {clock}")
    body = braced(text, pin.start())
    arcs = {}
    for timing_group in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        group = braced(body, timing_group.start())
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        rise = re.search(r"\bcell_rise\s*\(\s*\w*\s*\)\s*\{", group)
        if not rise:
            raise Unparsed(f"{lib_path}: {clock} {kind.group(1)} has no cell_rise")
        table = braced(group, rise.start())
        values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', table)
        index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', table)
        if not values:
            raise Unparsed(f"{lib_path}: {clock} {kind.group(1)} cell_rise has no values")
        values = numbers(values.group(1))
        if index:
            index = numbers(index.group(1))
            if len(index) != len(values) or len(index) < 2:
                raise Unparsed(f"{lib_path}: {clock} {kind.group(1)} table is not one-dimensional")
            # Linear between the two nearest indices, extended at the ends
            upper = next((position for position, point in enumerate(index) if point >= slew), len(index) - 1)
            upper = min(max(upper, 1), len(index) - 1)
            low, high = index[upper - 1], index[upper]
            share = (slew - low) / (high - low)
            arcs[kind.group(1)] = values[upper - 1] + share * (values[upper] - values[upper - 1])
        elif len(values) == 1:
            arcs[kind.group(1)] = values[0]
        else:
            raise Unparsed(f"{lib_path}: {clock} {kind.group(1)} has values without an index")
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if kind not in arcs:
            raise Unparsed(f"{lib_path}: {clock} has no {kind} arc")
    return arcs["min_clock_tree_path"], arcs["max_clock_tree_path"]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def slack_cell(entry):
    value, timed, total, _ = entry
    if value is None:
        return "none"
    mark = "" if timed == total or timed == "-" else "*"
    return f"{value:.1f}{mark}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--drc-report", required=True)
    parser.add_argument("--power-log", required=True)
    parser.add_argument("--timing-dir", required=True, help="MODE_CORNER.log of scripts/parent_timing.tcl")
    parser.add_argument("--model", action="append", default=[], metavar="NAME=PATH",
                        help="FUNC_SS_EARLY=lib and the other seven")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--logs", required=True, help="the flow's stage logs")
    parser.add_argument("--run", required=True, help="the run that made the figures")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    lines = []
    try:
        models = dict(item.split("=", 1) for item in args.model)
        for mode in ("FUNC", "SHIFT"):
            for corner in ("SS", "FF"):
                for side in ("EARLY", "LATE"):
                    if f"{mode}_{corner}_{side}" not in models:
                        raise Unparsed(f"no model {mode}_{corner}_{side}")

        violations, listed, passes = route_violations(args.route_log, args.drc_report)
        supplies = supply(args.power_log)
        sessions = {}
        for mode, corner in SESSIONS:
            sessions[(mode, corner)] = timing(Path(args.timing_dir) / f"{mode}_{corner}.log", mode, corner)
        seconds = flow_seconds(args.logs)
    except Unparsed as error:
        print(f"parent_report: FAIL {error}")
        return 1

    # Verdicts
    if violations or listed:
        failures.append(f"detailed route ended with {violations} violations ({listed} in the report)")
    for net, verdict in supplies.items():
        if verdict != "PASS":
            failures.append(f"supply {net} not connected")
    for (mode, corner), (slacks, _, _) in sessions.items():
        for (interface, direction), entry in slacks.items():
            if entry[0] is not None and entry[0] < 0:
                failures.append(f"{mode} {CHECK[corner]} {interface} {direction} slack {entry[0]:.1f} ps at {entry[3]}")

    lines.append("Generated by make parent (scripts/parent_report.py); do not edit")
    lines.append("")
    lines.append(f"Trial parent of lce, built with ORFS from the views below ({args.run})")
    lines.append(f"  {'LEF':<14} {shown(args.lef)}")
    for name in sorted(models):
        lines.append(f"  {name:<14} {shown(models[name])}")
    minutes, rest = divmod(round(seconds), 60)
    lines.append(f"  {'flow time':<14} {minutes} min {rest} s, the sum of the stage logs from synthesis to the final report")
    lines.append("")
    lines.append(f"Detailed route: {violations} violations after {passes} passes, "
                 f"{listed} entries in the DRC report")
    lines.append("Supply: " + ", ".join(f"{net} {verdict}" for net, verdict in supplies.items())
                 + " (check_power_grid, block pins included)")
    lines.append("")

    # Slack table
    lines.append("Worst slack (ps) by interface, setup at SS and hold at FF, models read early/late")
    header = f"{'Interface':<10}{'Block pins':<12}" + "".join(
        f"{mode + ' ' + CHECK[corner]:>13}" for mode, corner in SESSIONS)
    lines.append(header)
    lines.append("-" * len(header))
    partial = []
    for interface in INTERFACES:
        for direction in DIRECTIONS:
            cells = []
            for mode, corner in SESSIONS:
                entry = sessions[(mode, corner)][0][(interface, direction)]
                cells.append(f"{slack_cell(entry):>13}")
                if entry[0] is not None and entry[1] != entry[2]:
                    names = sessions[(mode, corner)][2].get((interface, direction))
                    partial.append(f"{interface} {direction} {mode} {CHECK[corner]}: {entry[1]} of {entry[2]} pins timed"
                                   + (f", none at {' '.join(names)}" if names else ""))
            lines.append(f"{interface:<10}{direction:<12}" + "".join(cells))
    cells = [f"{slack_cell(sessions[session][0][('all', 'any')]):>13}" for session in SESSIONS]
    lines.append(f"{'parent':<10}{'all paths':<12}" + "".join(cells))
    if partial:
        lines.append("* Only some pins of the group have timed paths:")
        lines.extend(f"  {text}" for text in partial)
    lines.append("")

    # Clock balance
    lines.append("Clock arrival (ps, late) at u_lce and at the parent flops, against the models' clock-tree arcs")
    header = (f"{'Mode':<7}{'Corner':<8}{'Clock':<9}{'u_lce pin':>10}{'pin+min':>9}{'pin+max':>9}"
              f"{'flops':>7}{'min':>8}{'mean':>8}{'max':>8}{'mean-(pin+max)':>16}")
    lines.append(header)
    lines.append("-" * len(header))
    for mode, corner in SESSIONS:
        clocks = sessions[(mode, corner)][1]
        for clock in ("clk", "cfg_clk"):
            pin, slew, flops, low, mean, high = clocks[clock]
            suffix = f"{mode.upper()}_{CORNER_NAME[corner]}"
            try:
                early_min, _ = tree_arcs(models[f"{suffix}_EARLY"], clock, slew)
                _, late_max = tree_arcs(models[f"{suffix}_LATE"], clock, slew)
            except Unparsed as error:
                print(f"parent_report: FAIL {error}")
                return 1
            lines.append(f"{mode:<7}{CORNER_NAME[corner]:<8}{clock:<9}{pin:>10.1f}{pin + early_min:>9.1f}"
                         f"{pin + late_max:>9.1f}{flops:>7}{low:>8.1f}{mean:>8.1f}{high:>8.1f}"
                         f"{mean - pin - late_max:>16.1f}")
    lines.append("")

    if failures:
        lines.append("FAILED")
        lines.extend(f"  {text}" for text in failures)
    else:
        lines.append("PASSED")

    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    if failures:
        print(f"parent_report: FAIL {len(failures)} findings, see {args.out}")
        return 1
    print(f"parent_report: PASS, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
