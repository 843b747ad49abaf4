"""Flat timing of the top against its timing on the partition views."""

import argparse
import sys

from sessions import Unreadable, number, read_table, verdict

CHECK = "flat_timing"


def load(path):
    worst, pins, limits = {}, {}, {}
    for kind, fields in read_table(path, {"session", "worst", "pin", "clock", "limit"}):
        if kind == "limit":
            limits[fields[0]] = number(fields[1], path)
        elif kind == "worst":
            if len(fields) != 3 or fields[0] not in ("setup", "hold"):
                raise Unreadable(f"{path}: cannot read the worst {fields}")
            worst[fields[0]] = (number(fields[1], path), fields[2])
        elif kind == "pin":
            if len(fields) != 3:
                raise Unreadable(f"{path}: cannot read the pin {fields}")
            pins[fields[0]] = (number(fields[1], path), number(fields[2], path))
    if set(worst) != {"setup", "hold"} or None in (worst["setup"][0], worst["hold"][0]):
        raise Unreadable(f"{path} has no worst setup and hold slack")
    if not pins:
        raise Unreadable(f"{path} lists no pin")
    if limits.get("period") is None:
        raise Unreadable(f"{path} gives no core period")
    return worst, pins, limits["period"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    failures = []
    worst_flat = {}
    optimism = []
    print(f"{CHECK}: {'mode':6} {'corner':6} {'check':5} {'flat_ps':>9} {'views_ps':>9}  flat endpoint")
    for mode in args.modes:
        for corner in args.corners:
            try:
                flat_worst, flat_pins, period = load(f"{args.folder}/flat_{mode}_{corner}.tsv")
                view_worst, view_pins, _ = load(f"{args.folder}/views_{mode}_{corner}.tsv")
            except Unreadable as error:
                failures.append(str(error))
                print(f"{CHECK}: {error}")
                continue
            for check, side in (("setup", 0), ("hold", 1)):
                flat, endpoint = flat_worst[check]
                view = view_worst[check][0]
                worst_flat[(mode, corner, check)] = flat
                print(f"{CHECK}: {mode:6} {corner:6} {check:5} {flat:9.1f} {view:9.1f}  {endpoint}")
                if flat < 0:
                    failures.append(f"flat {check} slack {flat:.1f} ps in {mode} at {corner}, at {endpoint}")

                # Pins that both runs time: the partitions' pins and the top's own endpoints
                for pin, slacks in flat_pins.items():
                    if pin not in view_pins:
                        continue
                    flat_slack, view_slack = slacks[side], view_pins[pin][side]
                    if flat_slack is not None and view_slack is not None:
                        optimism.append((flat_slack - view_slack, mode, corner, check, pin, flat_slack, view_slack, period))
            missing = set(view_pins) ^ set(flat_pins)
            if missing:
                failures.append(f"{len(missing)} pins only in one run of {mode} at {corner}, such as {sorted(missing)[0]}")

    # The worst difference over all pins, then over the pins that come within
    # a tenth of the core period of failing, and misses that the views hide
    if optimism:
        optimism.sort()
        near = [entry for entry in optimism if entry[5] < entry[7] / 10]
        hidden = [entry for entry in optimism if entry[5] < 0 <= entry[6]]
        print(f"{CHECK}: {len(optimism)} pin slacks compared, {len(near)} of them flat within a tenth of the period")
        for title, entries in (("all pins", optimism), ("pins near failing", near), ("misses that the views pass", hidden)):
            print(f"{CHECK}: views most optimistic over {title}:" + ("" if entries else " none"))
            for difference, mode, corner, check, pin, flat, view, _ in entries[:5]:
                print(f"{CHECK}:   {difference:8.1f} ps  {mode} {corner} {check:5} {pin} (flat {flat:.1f}, views {view:.1f})")
        most = optimism[-1]
        print(f"{CHECK}: views most pessimistic: {most[0]:+.1f} ps, {most[1]} {most[2]} {most[3]} {most[4]}")
    else:
        failures.append("no pin slack to compare")

    summary = ""
    if optimism and worst_flat:
        near = [entry[0] for entry in optimism if entry[5] < entry[7] / 10]
        summary = (f"flat worst setup {min(v for k, v in worst_flat.items() if k[2] == 'setup'):.1f} ps and hold "
                   f"{min(v for k, v in worst_flat.items() if k[2] == 'hold'):.1f} ps; the views were up to "
                   f"{-min(0.0, optimism[0][0]):.1f} ps optimistic at a pin, {-min([0.0] + near):.1f} ps near failing")
    verdict(CHECK, failures, summary)


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        print(f"{CHECK}: FAIL, {error}")
        sys.exit(1)
