"""Spoilt copies of a SPEF file and of the layer RC set-up."""

import argparse
import re
import sys


def spef(args):
    pattern = re.compile(args.nets)
    names, changed, current, section = {}, set(), None, None
    with open(args.source) as source, open(args.out, "w") as out:
        for line in source:
            fields = line.split()
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and len(fields) == 2 and fields[0].startswith("*") and not line.startswith("*D_NET"):
                names[fields[0]] = fields[1].replace("\\", "")
            elif line.startswith("*D_NET"):
                name = names.get(fields[1], fields[1]).replace("\\", "")
                current = name if pattern.fullmatch(name) else None
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                current, section = None, None
            elif current and section == "res" and len(fields) == 4:
                line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * args.factor:g}\n"
                changed.add(current)
            out.write(line)
    print(f"spoil_parasitics: resistance of {len(changed)} nets times {args.factor:g} in {args.out}")
    if not changed:
        sys.exit(f"spoil_parasitics: no net matches {args.nets}")


def rc(args):
    count = 0
    with open(args.source) as source, open(args.out, "w") as out:
        for line in source:
            match = re.match(r"(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)", line)
            if match and (args.layer is None or f"-layer {args.layer} " in line):
                line = f"{match.group(1)}{float(match.group(2)) * args.factor:g}{match.group(3)}\n"
                count += 1
            out.write(line)
    print(f"spoil_parasitics: {count} capacitances times {args.factor:g} in {args.out}")
    if not count:
        sys.exit("spoil_parasitics: no capacitance changed")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
spef_parser = commands.add_parser("spef")
spef_parser.add_argument("--nets", required=True, help="regular expression of the net names")
spef_parser.add_argument("--factor", type=float, required=True)
spef_parser.add_argument("source")
spef_parser.add_argument("out")
rc_parser = commands.add_parser("rc")
rc_parser.add_argument("--layer")
rc_parser.add_argument("--factor", type=float, required=True)
rc_parser.add_argument("source")
rc_parser.add_argument("out")
arguments = parser.parse_args()
{"spef": spef, "rc": rc}[arguments.command](arguments)
