"""Static drop of both levels added up on each rail."""

import argparse
import json
import re

from sessions import verdict

CHECK = "ir_drop"


def drops(path, level):
    """{rail: drop in % of the supply} from the ir check of a sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise ValueError(f"no report of {level}: {path} ({error.strerror})")
    except json.JSONDecodeError as error:
        raise ValueError(f"cannot read {path}: {error}")
    checks = report.get("checks")
    if not isinstance(checks, dict) or "ir" not in checks:
        raise ValueError(f"{path} has no ir check (verdict {report.get('verdict')}, not run: {report.get('not_run')})")
    items = checks["ir"].get("items")
    if not isinstance(items, list) or not items:
        raise ValueError(f"the ir check of {path} has no items")
    found = {}
    for item in items:
        name, text = item.get("name", ""), item.get("text", "")
        if not name.startswith("drop/"):
            continue
        if item.get("status") not in ("pass", "fail"):
            raise ValueError(f"{path}: {name} could not be measured: '{text}'")
        match = re.match(r"\s*([-+0-9.eE]+) %", text)
        if not match:
            raise ValueError(f"{path}: no drop figure in {name}: '{text}'")
        found[name[len("drop/"):]] = float(match.group(1))
        print(f"{CHECK}: {level:10} {name[len('drop/'):]:4} {float(match.group(1)):6.3f} %  ({text})")
    if not found:
        raise ValueError(f"the ir check of {path} gives no drop of any rail")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, required=True, help="% of the supply on each rail")
    args = parser.parse_args()

    failures, levels = [], {}
    for level, path in (("rxe_engine", args.engine), ("rxe_top", args.top)):
        try:
            levels[level] = drops(path, level)
        except ValueError as error:
            failures.append(str(error))
    sums = {}
    if len(levels) == 2:
        rails = set(levels["rxe_engine"]) | set(levels["rxe_top"])
        for rail in sorted(rails):
            if rail not in levels["rxe_engine"] or rail not in levels["rxe_top"]:
                failures.append(f"{rail} has a drop at one level only")
                continue
            sums[rail] = levels["rxe_engine"][rail] + levels["rxe_top"][rail]
            print(f"{CHECK}: {rail}: {levels['rxe_top'][rail]:.3f} % at the top + {levels['rxe_engine'][rail]:.3f} % "
                  f"in the partition = {sums[rail]:.3f} %, at most {args.limit:g} %")
            if sums[rail] > args.limit:
                failures.append(f"{rail} drops {sums[rail]:.3f} % over both levels, over {args.limit:g} %")
    summary = ", ".join(f"{rail} {value:.3f} %" for rail, value in sums.items())
    verdict(CHECK, failures, f"both levels together drop {summary}")


if __name__ == "__main__":
    main()
