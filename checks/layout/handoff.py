#!/usr/bin/env python3
"""Hand-off views of both levels: the files, the read-back sessions and the GDS."""

import argparse
import os
import re
import sys

CHECK = "handoff"
misses = []


def say(text):
    print(f"{CHECK}: {text}", flush=True)


def miss(text):
    misses.append(text)
    say(f"miss: {text}")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--results", required=True, help="folder of the sessions' tables and logs")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="from slowest to fastest")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--sessions", nargs="+", required=True, help="as KIND-LEVEL-CORNER-MODE")
    parser.add_argument("--overhang", type=float, default=0.1,
                        help="how far in um the cells' wells and rails may reach beyond the outline")
    parser.add_argument("--banded", nargs="*", default=[], help="levels whose abstract leaves the M7 bands open")
    return parser.parse_args()


def expected_views(level, corners, modes):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.physical.v"]
    names += [f"{level}_{corner}.lib" for corner in corners]
    names += [f"{level}_{corner}.spef" for corner in corners]
    names += [f"{level}.{mode}.{corner}.sdc" for mode in modes for corner in corners]
    return names


def read_table(path):
    """Rows of a session's table as {key: [values]}, or None where it can't be read."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or not fields[0]:
                miss(f"{os.path.basename(path)} line {number} can't be read: {line.strip()!r}")
                return None
            rows.setdefault(fields[0], []).append(fields[1:])
    return rows


def number(rows, key, session):
    try:
        return float(rows[key][0][0])
    except (KeyError, IndexError, ValueError):
        miss(f"{session} gives no {key}")
        return None


def check_gds(path, level, size, overhang):
    """The GDS holds the level as its one top cell, within the abstract's outline."""
    try:
        import klayout.db as db
    except ImportError:
        miss("the klayout module is missing, so the GDS can't be read (run with PYTHON_EXE)")
        return
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        miss(f"{os.path.basename(path)} does not read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        miss(f"{os.path.basename(path)} has the top cells {tops}, not {level} alone")
        return
    box = layout.top_cell().dbbox()
    say(f"{os.path.basename(path)}: top cell {level}, {layout.cells()} cells,"
        f" {box.width():.3f} x {box.height():.3f} um")
    if size is None:
        return
    width, height = size
    if box.left < -overhang or box.bottom < -overhang or box.right > width + overhang or box.top > height + overhang:
        miss(f"{os.path.basename(path)} reaches beyond the abstract's {width:.3f} x {height:.3f} um: {box}")
    elif box.width() < 0.99 * width or box.height() < 0.99 * height:
        miss(f"{os.path.basename(path)} spans {box.width():.3f} x {box.height():.3f} um of the"
             f" abstract's {width:.3f} x {height:.3f} um")


def main():
    arguments = parse_arguments()

    # Every view is there and holds something
    for level in arguments.levels:
        missing = []
        for name in expected_views(level, arguments.corners, arguments.modes):
            path = os.path.join(arguments.handoff, level, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                missing.append(name)
        if missing:
            miss(f"{level} has no {', '.join(missing)} in {arguments.handoff}")
        else:
            say(f"{level}: all {len(expected_views(level, arguments.corners, arguments.modes))} views present")

    # Every session passed and wrote its table
    tables = {}
    for session in arguments.sessions:
        log = os.path.join(arguments.results, f"{session}.log")
        table = os.path.join(arguments.results, f"{session}.tsv")
        verdict = None
        if os.path.isfile(log):
            with open(log) as handle:
                for line in handle:
                    if line.startswith(f"{CHECK}: PASS") or line.startswith(f"{CHECK}: FAIL"):
                        verdict = line.strip()
        if verdict is None:
            miss(f"session {session} gave no verdict (read {log})")
            continue
        if not verdict.startswith(f"{CHECK}: PASS"):
            miss(f"session {session}: {verdict[len(CHECK) + 2:]}")
            continue
        if not os.path.isfile(table):
            miss(f"session {session} passed but wrote no {table}")
            continue
        rows = read_table(table)
        if rows is None:
            continue
        if number(rows, "misses", session) != 0:
            miss(f"session {session} passed with misses in its table")
            continue
        tables[session] = rows
        say(f"session {session}: PASS")

    # Worst slacks of each level, corner and mode on its own netlist, SPEF
    # and constraints, which the sessions judged
    columns = ["setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold"]
    timed = [session for session in arguments.sessions if session.startswith("netlist-") and session in tables]
    if timed:
        say("worst slack in ps: level corner mode " + " ".join(columns))
    for session in timed:
        values = [number(tables[session], column, session) for column in columns]
        if None in values:
            continue
        kind, level, corner, mode = session.split("-")
        say(f"slack {level} {corner} {mode} " + " ".join(f"{value:+.1f}" for value in values))

    # The port slacks on the hand-off files less those on the project's own
    # constraints, with the same netlist and SPEF, for the reader alone
    ports = columns[2:]
    for session in arguments.sessions:
        if not session.startswith("reference-") or session not in tables:
            continue
        own = "netlist-" + session.split("-", 1)[1]
        if own not in tables:
            miss(f"{session} has no hand-off session {own} to compare with")
            continue
        kind, level, corner, mode = session.split("-")
        pairs = [(number(tables[own], column, own), number(tables[session], column, session)) for column in ports]
        if any(None in pair for pair in pairs):
            continue
        say(f"hand-off against own constraints {level} {corner} {mode}, not judged: "
            + ", ".join(f"{column.replace('_', ' ')} {handoff:+.1f} against {reference:+.1f} ps"
                        for column, (handoff, reference) in zip(ports, pairs)))

    # A faster corner's model gives earlier outputs, so no corner's model
    # holds another's delays
    for level in arguments.levels:
        arrivals = []
        for corner in arguments.corners:
            session = f"views-{level}-{corner}-func"
            if session in tables:
                arrivals.append((corner, number(tables[session], "output_arrival", session)))
        if len(arrivals) != len(arguments.corners) or None in [value for corner, value in arrivals]:
            miss(f"{level} has no latest output at every corner to order")
            continue
        say(f"{level}: latest model output " + ", ".join(f"{value:.1f} ps at {corner}" for corner, value in arrivals))
        for (slow, slow_value), (fast, fast_value) in zip(arrivals, arrivals[1:]):
            if not fast_value < slow_value:
                miss(f"{level} {fast} model's latest output {fast_value:.1f} ps is no earlier than {slow}'s"
                     f" {slow_value:.1f} ps, so it holds another corner's delays")

    # The abstract of a banded level leaves every band open
    for level in arguments.banded:
        session = f"views-{level}-{arguments.corners[0]}-func"
        if session not in tables:
            continue
        try:
            bands, inside = (int(value) for value in tables[session]["bands"][0][:2])
        except (KeyError, IndexError, ValueError):
            miss(f"{session} gives no count of M7 bands")
            continue
        say(f"{level}: {bands} M7 bands open in the abstract, {inside} shapes in them")
        if not bands or inside:
            miss(f"{level}'s abstract leaves {bands} M7 bands with {inside} shapes in them")

    # The GDS of each level
    for level in arguments.levels:
        path = os.path.join(arguments.handoff, level, f"{level}.gds")
        if not os.path.isfile(path):
            continue
        session = f"views-{level}-{arguments.corners[0]}-func"
        size = None
        if session in tables and "size" in tables[session]:
            try:
                size = tuple(float(value) for value in tables[session]["size"][0][:2])
            except ValueError:
                miss(f"{session} gives a size that can't be read")
        check_gds(path, level, size, arguments.overhang)

    if misses:
        count = len(misses)
        print(f"{CHECK}: FAIL, {count} {'miss' if count == 1 else 'misses'}: {'; '.join(misses[:5])}")
        sys.exit(1)
    print(f"{CHECK}: PASS, {len(arguments.levels)} levels, {len(arguments.sessions)} sessions,"
          f" every view read back, {len(timed)} netlists timed on their own constraints without a negative slack")


if __name__ == "__main__":
    main()
