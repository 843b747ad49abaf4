"""Clock arrival at the partitions' registers against the top's own."""

import argparse
import sys

from sessions import Unreadable, number, read_table, verdict

CHECK = "clock_skew"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    failures = []
    offsets = []
    for corner in args.corners:
        path = f"{args.folder}/flat_{args.mode}_{corner}.tsv"
        groups, limit = {}, None
        for kind, fields in read_table(path, {"session", "worst", "pin", "clock", "limit"}):
            if kind == "limit" and fields[0] == "clock_max_skew":
                limit = number(fields[1], path)
            elif kind == "clock":
                if len(fields) != 6:
                    raise Unreadable(f"{path}: cannot read the clock row {fields}")
                clock, group = fields[0], fields[1]
                count = int(fields[2])
                low, mean, high = (number(value, path) for value in fields[3:])
                if None in (low, mean, high) or count <= 0:
                    raise Unreadable(f"{path}: no arrival for {clock} {group}")
                groups.setdefault(clock, {})[group] = (count, low, mean, high)
        if limit is None:
            raise Unreadable(f"{path} gives no skew limit")
        if not groups:
            raise Unreadable(f"{path} gives no clock arrival")

        # Late arrivals: each partition's mean against the top's own registers
        print(f"{CHECK}: {corner}, late arrivals in ps, limit {limit:g} ps from the top's mean")
        print(f"{CHECK}: {'clock':6} {'registers of':12} {'count':>6} {'first':>8} {'mean':>8} {'last':>8} {'offset':>8}")
        for clock, found in sorted(groups.items()):
            if "top" not in found:
                failures.append(f"{clock} reaches no register of the top's own at {corner}")
                continue
            top_mean = found["top"][2]
            partitions = sorted(group for group in found if group != "top")
            if not partitions:
                failures.append(f"{clock} reaches no partition's register at {corner}")
            for group in ["top"] + partitions:
                count, low, mean, high = found[group]
                offset = mean - top_mean
                print(f"{CHECK}: {clock:6} {group:12} {count:6d} {low:8.1f} {mean:8.1f} {high:8.1f} {offset:+8.1f}")
                if group != "top":
                    offsets.append((abs(offset), offset, clock, corner, group))
                    if abs(offset) > limit:
                        failures.append(f"{group} {clock} registers {offset:+.1f} ps from the top's at {corner}")
            first = min(entry[1] for entry in found.values())
            last = max(entry[3] for entry in found.values())
            print(f"{CHECK}: {clock} at {corner}: insertion {first:.1f} to {last:.1f} ps, {last - first:.1f} ps over all registers")

    worst = max(offsets) if offsets else None
    summary = (f"every partition's registers within {worst[0]:.1f} ps of the top's "
               f"(worst {worst[4]} {worst[2]} at {worst[3]})") if worst else ""
    if not offsets:
        failures.append("no partition register compared")
    verdict(CHECK, failures, summary)


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        print(f"{CHECK}: FAIL, {error}")
        sys.exit(1)
