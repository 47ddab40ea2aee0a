#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# timing_correlation.py   flow timer against the sign-off timer, per endpoint
# -----------------------------------------------------------------------------
"""Sets the endpoint slacks of the flow's timer beside the sign-off command's
endpoint lists, for every level, mode and corner: as the ECO stage reads
them (the flow's SDC and extraction), under the mode's SDC on the flow's
extraction and on the sign-off command's, and at sign-off.  Fails on a
missing or unreadable list and on a list that is cut short."""

import argparse
import math
import sys
from pathlib import Path

LEVELS = ("acq_slice", "lindyhop_acq")
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
SOURCES = ("flow", "signoff")
CHECKS = (("setup", "max"), ("hold", "min"))
WORST_COUNT = 20


class ListError(Exception):
    pass


# -----------------------------------------------------------------------------
# Endpoint lists
# -----------------------------------------------------------------------------

def add_slack(table, key, slack, role):
    if key not in table or slack < table[key][0]:
        table[key] = (slack, role)


def read_lines(path):
    try:
        lines = path.read_text().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise ListError(f"missing list {path} ({error.__class__.__name__})")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        raise ListError(f"{path} has no end line, the run stopped early")
    return lines[:-1]


def read_flow(path, level, mode):
    """{(corner, delay, endpoint): (slack_ps, role)} of one session."""
    lines = read_lines(path)
    header = f"# timing_correlation level {'top' if level == 'lindyhop_acq' else 'slice'} mode {mode}"
    if not lines or lines[0] != header:
        raise ListError(f"{path}: first line is not '{header}'")
    table = {}
    counted = {}
    listed = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if fields[0] == "slack" and len(fields) == 7 and fields[1] in CORNERS and fields[2] in ("max", "min"):
                add_slack(table, (fields[1], fields[2], fields[5]), float(fields[4]), fields[3])
                listed[(fields[1], fields[2])] = listed.get((fields[1], fields[2]), 0) + 1
            elif fields[0] == "endpoints" and len(fields) == 4:
                counted[(fields[1], fields[2])] = int(fields[3])
            else:
                raise ValueError
        except ValueError:
            raise ListError(f"{path}:{number}: cannot parse {line!r}")
    for corner in CORNERS:
        for delay in ("max", "min"):
            if counted.get((corner, delay)) is None:
                raise ListError(f"{path}: no endpoint count for {corner} {delay}")
            if counted[(corner, delay)] != listed.get((corner, delay), 0) or not counted[(corner, delay)]:
                raise ListError(f"{path}: {corner} {delay} lists {listed.get((corner, delay), 0)} "
                                f"of {counted[(corner, delay)]} endpoints")
    return table


def read_signoff(path, corner):
    """{(corner, delay, endpoint): (slack_ps, role)} of one sign-off folder,
    and its worst slack by delay, in ps."""
    table = {}
    worst = {}
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise ValueError
                add_slack(table, (corner, fields[1], fields[5]), 1000.0 * float(fields[4]), fields[2])
            elif fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise ValueError
                worst[fields[1]] = 1000.0 * float(fields[2])
        except ValueError:
            raise ListError(f"{path}:{number}: cannot parse {line!r}")
    for delay in ("max", "min"):
        if delay not in worst:
            raise ListError(f"{path}: no worst {delay} slack")
        listed = [slack for (_, side, _), (slack, _) in table.items() if side == delay]
        if not listed:
            raise ListError(f"{path}: no {delay} endpoint")
        if abs(min(listed) - worst[delay]) > 0.001:
            raise ListError(f"{path}: worst {delay} slack {worst[delay]:.3f} ps is not that of its endpoints")
    return table


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def figure(value):
    return "-" if value is None else f"{value:.2f}"


def difference(later, earlier):
    return None if later is None or earlier is None else later - earlier


def worst(table, corner, delay):
    slacks = [slack for (side_corner, side, _), (slack, _) in table.items() if side_corner == corner and side == delay]
    return min(slacks) if slacks else None


def slack_of(table, key):
    return table[key][0] if key in table else None


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(f"{value:>{width}}" if header[index].endswith("_ps") else f"{value:<{width}}"
                         for index, (value, width) in enumerate(zip(row, widths))).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def columns(lists, level, mode, key):
    """Slack of one endpoint as the layout flow's ECO stage reads it, under
    the mode's SDC on both sets of parasitics, and at sign-off, with the
    differences that the SDC, the extraction and the timer make."""
    eco = slack_of(lists[(level, "flow", "flow")], key)
    flow = slack_of(lists[(level, mode, "flow")], key)
    spef = slack_of(lists[(level, mode, "signoff")], key)
    signoff = slack_of(lists[(level, mode, "command")], key)
    return [figure(eco), figure(flow), figure(spef), figure(signoff), figure(difference(flow, eco)),
            figure(difference(spef, flow)), figure(difference(signoff, spef)), figure(difference(signoff, eco))]


SLACK_COLUMNS = ["eco_ps", "flow_ps", "spef_ps", "signoff_ps", "sdc_ps", "extraction_ps", "timer_ps", "total_ps"]


def worst_rows(lists, level, mode, corner):
    rows = []
    for check, delay in CHECKS:
        figures = []
        for source in ("flow", mode, "signoff", "command"):
            table = lists[(level, "flow", "flow")] if source == "flow" else \
                lists[(level, mode, "flow")] if source == mode else lists[(level, mode, source)]
            figures.append(worst(table, corner, delay))
        eco, flow, spef, signoff = figures
        rows.append([check] + [figure(value) for value in figures] +
                    [figure(difference(flow, eco)), figure(difference(spef, flow)),
                     figure(difference(signoff, spef)), figure(difference(signoff, eco))])
    return rows


def endpoint_rows(lists, level, mode, corner, delay):
    command = lists[(level, mode, "command")]
    ranked = sorted((slack, key[2]) for key, (slack, _) in command.items() if key[:2] == (corner, delay))
    rows = []
    for rank, (slack, endpoint) in enumerate(ranked[:WORST_COUNT], start=1):
        key = (corner, delay, endpoint)
        rows.append([str(rank), endpoint, command[key][1]] + columns(lists, level, mode, key))
    return rows


def thinning(lists, level, mode, corner, delay, window):
    """Endpoints that sign-off reads within the window, and the largest
    amount by which it reads one of them worse than the ECO stage's view."""
    eco = lists[(level, "flow", "flow")]
    command = lists[(level, mode, "command")]
    count = 0
    found = None
    for key, (slack, _) in command.items():
        if key[:2] != (corner, delay) or slack > window:
            continue
        count += 1
        if key not in eco:
            continue
        amount = eco[key][0] - slack
        if found is None or amount > found[0]:
            found = (amount, key[2], eco[key][0], slack)
    return count, found


def report(lists, window):
    lines = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                title = f"{level}, {mode}, {corner.upper()}"
                lines += [title, "-" * len(title), ""]
                lines += rst_table(["check"] + SLACK_COLUMNS, worst_rows(lists, level, mode, corner))
                for check, delay in CHECKS:
                    lines += rst_table(["rank", f"worst {check} endpoint", "check"] + SLACK_COLUMNS,
                                       endpoint_rows(lists, level, mode, corner, delay))
    title = f"Thinning against the ECO stage's view, sign-off slack under {window:g} ps"
    lines += [title, "-" * len(title), ""]
    rows = []
    for level in LEVELS:
        for check, delay in CHECKS:
            for mode in MODES:
                for corner in CORNERS:
                    count, found = thinning(lists, level, mode, corner, delay, window)
                    if found is None:
                        rows.append([level, check, mode, corner.upper(), str(count), "-", "-", "-", "-"])
                        continue
                    amount, endpoint, eco, slack = found
                    rows.append([level, check, mode, corner.upper(), str(count), figure(amount),
                                 figure(eco), figure(slack), endpoint])
    lines += rst_table(["level", "check", "mode", "corner", "endpoints", "thinning_ps", "eco_ps", "signoff_ps",
                        "endpoint"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, required=True, help="folder of LEVEL_MODE_SOURCE.tsv")
    parser.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off runs by level")
    parser.add_argument("--window", type=float, default=50.0, help="sign-off slack bound of the thinning search, ps")
    parser.add_argument("--out", type=Path, help="report to write")
    arguments = parser.parse_args()

    lists = {}
    failures = []
    for level in LEVELS:
        for mode in ("flow",) + MODES:
            for source in SOURCES:
                path = arguments.flow / f"{level}_{mode}_{source}.tsv"
                try:
                    lists[(level, mode, source)] = read_flow(path, level, mode)
                except ListError as error:
                    failures.append(str(error))
        for mode in MODES:
            table = {}
            for corner in CORNERS:
                path = arguments.signoff / level / "timing" / mode / corner.upper() / "sta.tsv"
                try:
                    table.update(read_signoff(path, corner))
                except ListError as error:
                    failures.append(str(error))
            lists[(level, mode, "command")] = table

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("timing correlation: FAIL")
        return 1

    text = "\n".join(report(lists, arguments.window))
    print(text)
    if arguments.out:
        arguments.out.write_text(text + "\n")
    print("timing correlation: written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
