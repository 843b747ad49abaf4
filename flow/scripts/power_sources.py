#!/usr/bin/env python3
"""Bump feed points of the top's floorplan in the sign-off configuration."""

import argparse
import re
import sys

BEGIN = "# begin generated feed points"
END = "# end generated feed points"


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    given = parser.add_mutually_exclusive_group(required=True)
    given.add_argument("--sources", help="feed points that the power stage wrote")
    given.add_argument("--layout", help="the top's routed DEF, to read a partition column's feed points from")
    parser.add_argument("--abstract", help="the partition's abstract LEF, with --layout")
    parser.add_argument("--column", type=int, help="partition column to take with --layout, 0 at the west")
    parser.add_argument("--supply-layer", default="M6", help="layer of the partition's supply pins (default M6)")
    parser.add_argument("--config", required=True, help="sign-off configuration whose [power] table takes them")
    parser.add_argument("--check", action="store_true", help="only compare, and fail where they differ")
    arguments = parser.parse_args()
    if arguments.layout and (arguments.abstract is None or arguments.column is None):
        parser.error("--layout needs --abstract and --column")
    return arguments


def read_abstract(path, layer):
    """Name, size and the supply pins' rows across the block, as {net: [(low, high)]}, in um."""
    name = size = pin = current_layer = None
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                rows.setdefault(pin, set())
            elif words[0] == "LAYER":
                current_layer = words[1]
            elif words[0] == "RECT" and pin in rows and current_layer == layer:
                x_low, y_low, x_high, y_high = map(float, words[1:5])
                if x_high - x_low > size[0] / 2.0:
                    rows[pin].add((y_low, y_high))
    if name is None or size is None:
        sys.exit(f"power_sources: {path} holds no macro with a size")
    return name, size, {net: sorted(found) for net, found in rows.items()}


def read_layout(path, master, layer):
    """Placements of the partitions, and the vias of each supply net that stand on the given layer."""
    placements = {}
    via_bottom = {}
    vias = {}
    supply_order = []
    scale = None
    section = None
    net = None
    point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+([^\s()+;]+)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS" and words[0] == "-" and "LAYERS" in words:
                via_bottom[words[1]] = words[words.index("LAYERS") + 1]
            elif section == "COMPONENTS" and words[0] == "-" and words[2] == master:
                at = words.index("(")
                if words[at + 4] not in ("N", "S", "FN", "FS"):
                    sys.exit(f"power_sources: {words[1]} stands turned ({words[at + 4]}), which this reader does not map")
                placements[words[1]] = (int(words[at + 1]) / scale, int(words[at + 2]) / scale, words[at + 4])
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                    supply_order.append(net)
                for x, y, via in point.findall(line):
                    if via_bottom.get(via) == layer:
                        vias.setdefault(net, []).append((int(x) / scale, int(y) / scale))
    if scale is None:
        sys.exit(f"power_sources: {path} has no UNITS line")
    return placements, vias, supply_order


def to_partition(x, y, placement, size):
    """A point of the top in the partition's own coordinates."""
    left, bottom, orientation = placement
    local_x, local_y = x - left, y - bottom
    if orientation in ("S", "FN"):
        local_x = size[0] - local_x
    if orientation in ("S", "FS"):
        local_y = size[1] - local_y
    return local_x, local_y


def feed_reach(feeds, width):
    """Longest stretch of a pin from the nearest feed."""
    reach = max(feeds[0], width - feeds[-1])
    for low, high in zip(feeds, feeds[1:]):
        reach = max(reach, (high - low) / 2.0)
    return reach


def column_sources(arguments):
    master, size, rows = read_abstract(arguments.abstract, arguments.supply_layer)
    placements, vias, supply_order = read_layout(arguments.layout, master, arguments.supply_layer)
    columns = sorted({placement[0] for placement in placements.values()})
    if not placements or not 0 <= arguments.column < len(columns):
        sys.exit(f"power_sources: {arguments.layout} has {len(columns)} columns of {master}, no column {arguments.column}")

    # Collect each partition's feeds, where a via meets one of its supply rows
    feeds = {}
    for net in supply_order:
        if not rows.get(net):
            sys.exit(f"power_sources: {master} has no {arguments.supply_layer} pin of {net} across it")
        for instance, placement in placements.items():
            points = set()
            for x, y in vias.get(net, []):
                local_x, local_y = to_partition(x, y, placement, size)
                if not (0.0 <= local_x <= size[0] and 0.0 <= local_y <= size[1]):
                    continue
                for low, high in rows[net]:
                    if low <= local_y <= high:
                        points.add((round(local_x, 3), round((low + high) / 2.0, 3)))
            feeds[net, instance] = points

    # Report every column, and require its partitions to agree
    lines = []
    for index, column in enumerate(columns):
        members = sorted(name for name, placement in placements.items() if placement[0] == column)
        for net in supply_order:
            points = feeds[net, members[0]]
            for other in members[1:]:
                if feeds[net, other] != points:
                    sys.exit(f"power_sources: {other} and {members[0]} in column {index} differ in their {net} feeds")
            strap_x = sorted({x for x, _ in points})
            if not strap_x:
                sys.exit(f"power_sources: no {net} feed reaches column {index} at x = {column:.3f} um")
            missing = len(strap_x) * len(rows[net]) - len(points)
            print(f"power_sources: column {index} at {column:.3f} um ({', '.join(members)}): {len(strap_x)} {net} feeds,"
                  f" reach {feed_reach(strap_x, size[0]):.2f} um, {len(points)} points"
                  + (f", {missing} crossings without a via" if missing else ""))
            if index == arguments.column:
                ordered = sorted(points, key=lambda point: (point[1], point[0]))
                text = ", ".join(f'["{arguments.supply_layer}", {x:.3f}, {y:.3f}]' for x, y in ordered)
                lines.append(f"sources.{net} = [{text}]")
    print(f"power_sources: took column {arguments.column}")
    return lines


def main():
    arguments = parse_arguments()

    # Take the source lines of the power stage's file, or of one column of the routed top
    if arguments.layout:
        lines = column_sources(arguments)
    else:
        with open(arguments.sources) as handle:
            lines = [line.rstrip("\n") for line in handle if line.startswith("sources.")]
    if len(lines) < 2:
        sys.exit(f"power_sources: {arguments.sources or arguments.layout} holds {len(lines)} rails, not both")
    for line in lines:
        print(f"power_sources: {line.split('=')[0].strip()}, {line.count('[') - 1} points")

    # Find the generated block in the configuration
    with open(arguments.config) as handle:
        text = handle.read()
    start = text.find(BEGIN)
    end = text.find(END)
    if start < 0 or end < start:
        sys.exit(f"power_sources: {arguments.config} has no '{BEGIN}' ... '{END}' block")
    block = BEGIN + "\n" + "\n".join(lines) + "\n"
    current = text[start:end]

    if arguments.check:
        if current != block:
            sys.exit(f"power_sources: the feed points in {arguments.config} differ from the floorplan's;"
                     " run make power-sources and commit the file")
        print(f"power_sources: {arguments.config} holds the floorplan's feed points")
        return

    with open(arguments.config, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    print(f"power_sources: wrote the feed points into {arguments.config}")


if __name__ == "__main__":
    main()
