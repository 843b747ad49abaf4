"""Strict reading of the tables that the layout checks' sessions write."""

import math
import sys


class Unreadable(Exception):
    pass


def number(text, where):
    """A float, or None for an unconstrained slack (INF)."""
    if text in ("INF", "-INF", "inf", "-inf"):
        return None
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number")
    if math.isnan(value):
        raise Unreadable(f"{where}: NaN")
    return value


def read_table(path, kinds):
    """Rows of a session table as (kind, fields). Every line must start with
    one of the kinds, and the table must end with 'end'."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} is cut short (no 'end' line)")
    rows = []
    for number_, line in enumerate(lines[:-1], 1):
        fields = line.split("\t") if "\t" in line else line.split()
        if not fields or fields[0] not in kinds:
            raise Unreadable(f"{path}:{number_}: cannot read '{line[:80]}'")
        rows.append((fields[0], fields[1:]))
    return rows


def verdict(check, failures, summary):
    for failure in failures:
        print(f"{check}: miss: {failure}")
    if failures:
        word = "miss" if len(failures) == 1 else "misses"
        print(f"{check}: FAIL, {len(failures)} {word}: " + "; ".join(failures[:5]))
        sys.exit(1)
    print(f"{check}: PASS, {summary}")
