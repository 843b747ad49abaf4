"""Length of the top's signal wires over its partitions, by layer."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def block_size(lef, name):
    text = open(lef).read()
    found = re.search(r"MACRO %s\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;" % re.escape(name), text, re.S)
    if not found:
        raise SystemExit(f"over_partitions: FAIL, {lef} has no size for {name}")
    return float(found.group(1)), float(found.group(2))


def inside(low, high, box_low, box_high):
    return max(0.0, min(high, box_high) - max(low, box_low))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--master", default="rxe_engine")
    args = parser.parse_args()

    width, height = block_size(args.lef, args.master)
    units = None
    boxes = []
    lengths = {}
    section = None
    layer = None
    last = None
    with open(args.def_file) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                found = COMPONENT.match(line)
                if found and found.group(2) == args.master:
                    x, y = int(found.group(3)) / units, int(found.group(4)) / units
                    rotated = found.group(5) in ("E", "W", "FE", "FW")
                    dx, dy = (height, width) if rotated else (width, height)
                    boxes.append((found.group(1), x, y, x + dx, y + dy))
            elif section == "NETS":
                words = line.split()
                if "ROUTED" in words or "NEW" in words:
                    key = "ROUTED" if "ROUTED" in words else "NEW"
                    layer = words[words.index(key) + 1]
                    last = None
                if layer is None:
                    continue
                for x_text, y_text in POINT.findall(line):
                    x = last[0] if x_text == "*" else int(x_text) / units
                    y = last[1] if y_text == "*" else int(y_text) / units
                    if last is not None:
                        for name, x1, y1, x2, y2 in boxes:
                            if last[1] == y and y1 < y < y2:
                                length = inside(min(last[0], x), max(last[0], x), x1, x2)
                            elif last[0] == x and x1 < x < x2:
                                length = inside(min(last[1], y), max(last[1], y), y1, y2)
                            else:
                                length = 0.0
                            if length > 0:
                                lengths[layer] = lengths.get(layer, 0.0) + length
                    last = (x, y)
                if line.rstrip().endswith(";"):
                    layer = None
    if units is None or not boxes:
        print("over_partitions: FAIL, no units or no partition in the DEF")
        return 1
    total = sum(lengths.values())
    for name in sorted(lengths):
        print(f"over_partitions: {name} {lengths[name]:.1f} um")
    print(f"over_partitions: {total:.1f} um of signal wire over {len(boxes)} partitions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
