"""Correlation document from the correlation reports of two routed partitions."""

import argparse
import re
import sys
import textwrap

from sessions import Unreadable

LAYER = re.compile(r"correlation: (M\d)\s+(\d+)\s+(\S+)\s+(\S+)\+-(\S+)\s+(\S+)%\s+(\S+)\s+(\S+)\+-\S+\s+(\S+)%$")
VIA = re.compile(r"correlation: via (V\d): (\d+) cuts, (\S+) ohm estimated, (\S+) extracted, capacitance (.*)$")
CUTS = re.compile(r"correlation: cuts carry (\S+)% of the fitted capacitance")
FIT = re.compile(r"correlation: wire capacitance .* over (\d+) nets \(R2 (\S+) and (\S+)\)")
TOTAL = re.compile(r"correlation: (placed|groute) estimate of (\d+) (signal|clock) nets: wire capacitance (\S+)% off extraction \((\S+) pF\)")
PATHS = re.compile(r"correlation: (placed|cts|groute) estimate of (\d+) worst paths: (\S+)% to (\S+)%, mean (\S+)%, (\d+) beyond (\S+)%, worst (\S+) to (\S+)$")
MARGIN = re.compile(r"correlation: (placed|cts|groute)\s+WNS\s+(\S+) against\s+(\S+) extracted over (\d+) endpoints \((\S+)\); "
                    r"between registers (\S+) against (\S+) \((\S+)\)$")
ALLOWED = re.compile(r"correlation: stage margins, .* at most (\S+) ps more optimistic")
VERDICT = re.compile(r"correlation: (PASS|FAIL)")
MISS = re.compile(r"correlation: miss: (.*)$")
STAGE_NAMES = {"placed": "placement", "cts": "clock tree", "groute": "global routing"}


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    report = {"layers": {}, "vias": {}, "totals": {}, "paths": {}, "margins": {}, "misses": []}
    for line in lines:
        for name, pattern in (("layer", LAYER), ("via", VIA), ("cuts", CUTS), ("fit", FIT), ("total", TOTAL),
                              ("path", PATHS), ("margin", MARGIN), ("allowed", ALLOWED), ("verdict", VERDICT),
                              ("miss", MISS)):
            match = pattern.match(line)
            if not match:
                continue
            fields = match.groups()
            if name == "layer":
                report["layers"][fields[0]] = fields[1:]
            elif name == "via":
                report["vias"][fields[0]] = fields[1:]
            elif name == "total":
                report["totals"][fields[0], fields[2]] = (fields[1], fields[3], fields[4])
            elif name == "path":
                report["paths"][fields[0]] = fields[1:]
            elif name == "margin":
                report["margins"][fields[0]] = fields[1:]
            elif name == "miss":
                report["misses"].append(fields[0])
            else:
                report[name] = fields
            break
    for key in ("cuts", "fit", "allowed", "verdict"):
        if key not in report:
            raise Unreadable(f"{path} has no '{key}' line of the correlation report")
    if len(report["layers"]) < 5 or set(report["paths"]) != set(STAGE_NAMES) or set(report["margins"]) != set(STAGE_NAMES) \
            or len(report["totals"]) != 4:
        raise Unreadable(f"{path} lacks layers, paths, margins or estimate totals")
    return report


def read_rc(path):
    values = {"layers": {}, "vias": {}, "wires": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    for line in lines:
        match = re.fullmatch(r"set_layer_rc -layer (\S+) -resistance (\S+)(?: -capacitance (\S+))?", line.strip())
        if match:
            values["layers"][match.group(1)] = (float(match.group(2)), match.group(3) and float(match.group(3)))
        match = re.fullmatch(r"set_layer_rc -via (\S+) -resistance (\S+)", line.strip())
        if match:
            values["vias"][match.group(1)] = float(match.group(2))
        match = re.fullmatch(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line.strip())
        if match:
            values["wires"][match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not values["layers"] or set(values["wires"]) != {"signal", "clock"}:
        raise Unreadable(f"{path} lacks layer or wire values")
    return values


def table(header, rows, widths=None):
    text = [".. list-table::", "   :header-rows: 1"]
    if widths:
        text.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    text.append("")
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(text) + "\n"


def paragraph(text):
    return textwrap.fill(text, width=76, break_on_hyphens=False) + "\n"


def signed(text):
    return f"{float(text):+.1f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="correlation log of the main layout")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--second-report", required=True, help="correlation log of the second layout")
    parser.add_argument("--second-run", required=True)
    parser.add_argument("--second-note", required=True, help="what the second layout differs in")
    parser.add_argument("--fitted", required=True, help="the runs whose fits gave the set-up's layer values")
    parser.add_argument("--rc", required=True, help="the set-up's rc.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"correlation_doc: reading {args.report} and {args.second_report}")
    main_report = read_report(args.report)
    second = read_report(args.second_report)
    rc = read_rc(args.rc)
    run, other = f"{args.run} (commit {args.commit})", args.second_run

    text = []
    text.append("Wire estimates against extraction\n=================================\n")
    text.append(f".. Generated by checks/layout/correlation_doc.py from the correlation reports of runs {args.run} "
                f"and {args.second_run}; do not edit.\n")
    text.append(paragraph(
        "The partition's layout stages estimate every wire before it is routed: placement and the clock tree "
        "stage from where the cells stand, and global routing from its routes. Timing repair works on these "
        "estimates, so they are held to extraction (OpenRCX with the kit's rules) on the routed partition. "
        f"Every figure below comes from ``make check-correlation`` on run {run}, the partition at placement "
        f"seed 1, unless it names run {other}, {args.second_note}. You rebuild this page with "
        "``make correlation-doc``."))

    text.append("Estimates by stage\n------------------\n")
    signal_r, signal_c = rc["wires"]["signal"]
    text.append(paragraph(
        "Placement and the clock tree stage take the layout program's estimate from the extraction rules, "
        "which prices each wire by the layers that its length takes and by its neighbours. A flow without it "
        f"falls back on the technology set-up's single values for signal wires, {signal_r * 1000:.2f} ohm and "
        f"{signal_c:.4f} fF per um. One value cannot price both the short wires, which stay on M2 and M3 with "
        "their cuts, and the long ones, which ride M4 to M6, and it made the paths from the port registers to "
        "the edge up to 21% slower than extracted on run E18. Global routing prices each layer of its routes by the "
        "set-up's values below and each cut by its resistance alone."))
    rows = []
    for layer in ("M2", "M3", "M4", "M5", "M6"):
        resistance, capacitance = rc["layers"][layer]
        rows.append([layer, f"{resistance * 1000:.2f}", f"{capacitance:.4f}"])
    text.append(table(["layer", "resistance (ohm/um)", "capacitance (fF/um)"], rows, [20, 40, 40]))
    vias = ", ".join(f"{name} {value * 1000:.1f}" for name, value in sorted(rc["vias"].items()) if name <= "V5")
    text.append(paragraph(f"\nThe cuts' resistances, in ohm, are {vias}."))

    text.append("Capacitance per layer\n---------------------\n")
    nets, r2_capacitance, _ = main_report["fit"]
    text.append(paragraph(
        f"Extraction keeps no place for its nodes, so each layer's capacitance comes out of a least squares fit "
        f"of every net's extracted total against its routed wire on each layer and its cuts on each via layer, "
        f"over {int(nets):,} nets of run {args.run} (R2 {r2_capacitance}). Each set-up value must lie within 5% "
        f"of its layer's fit. The set-up's values come from the fits of runs {args.fitted} (technology set-up, "
        f"section Wire RC), so {args.run}, a layout that they were not fitted on, holds them to extraction. "
        f"The columns of {args.second_run} hold the same values to that layout's fit."))
    rows = []
    for layer in ("M2", "M3", "M4", "M5", "M6"):
        length, estimate, fit, error, difference = main_report["layers"][layer][:5]
        other_fit = second["layers"][layer][2]
        other_difference = (float(estimate) / float(other_fit) - 1) * 100
        rows.append([layer, f"{int(length):,}", estimate, f"{fit} +- {error}", signed(difference),
                     other_fit, signed(other_difference)])
    text.append(table(["layer", "wire (um)", "set-up (fF/um)", f"fit {args.run}", "off",
                       f"fit {args.second_run}", "off"], rows))
    held = [name for name, fields in main_report["vias"].items() if fields[3].startswith("held")]
    carried = [f"{float(fields[3].split('+-')[0]):.3f} fF on {name}" for name, fields in main_report["vias"].items()
               if not fields[3].startswith("held")]
    text.append(paragraph(
        f"\nThe cuts of {', '.join(held)} fit below zero or to nothing and are held at zero, so M2's value is "
        f"that of its own wire, which carries the pin access close to its neighbours. The cuts that carry "
        f"capacitance ({' and '.join(carried)}, a cut) hold {main_report['cuts'][0]}% of the total "
        f"({second['cuts'][0]}% on {args.second_run}), which the layer values leave out. The estimates' totals "
        f"over the routed nets of {args.run} are:"))
    rows = []
    for stage in ("placed", "groute"):
        for kind in ("signal", "clock"):
            count, difference, total = main_report["totals"][stage, kind]
            rows.append([STAGE_NAMES[stage], kind, f"{int(count):,}", total, signed(difference),
                         signed(second["totals"][stage, kind][1])])
    text.append(table(["estimate", "nets", "count", "extracted (pF)", "off", f"off on {args.second_run}"], rows))
    text.append(paragraph(
        "\nThe clock tree stage estimates its clock nets as placement does. Global routing's estimate of the "
        "clock nets is not judged, because its layer values are those of signal wires, which run closer to "
        "their neighbours than the tree's."))

    text.append("Worst paths\n-----------\n")
    text.append(paragraph(
        "The 1,000 worst setup paths of the routed partition, one to an endpoint, are timed again on the routed "
        "netlist with each stage's estimate, so that only the wires differ. Each data delay must lie within 10% "
        "of its extracted delay. The paths between the ports and their registers differed most while a register "
        "stood 15 to 65 um from its pin (run E18), since the layers and neighbours of that one wire are known only "
        "once it is routed. The registers now stand by their pins (specification, section Floorplan)."))
    rows = []
    for stage in ("placed", "cts", "groute"):
        count, low, high, mean, beyond, _, start, end = main_report["paths"][stage]
        other_fields = second["paths"][stage]
        rows.append([STAGE_NAMES[stage], f"{low}% to {high}%", f"{mean}%", beyond, f"``{start}`` to ``{end}``",
                     other_fields[4]])
    text.append(table(["estimate", f"range on {args.run}", "mean", "beyond 10%", "farthest", f"beyond on {args.second_run}"],
                      rows))

    text.append("\nStage margins\n-------------\n")
    allowed = main_report["allowed"][0]
    text.append(paragraph(
        f"Each stage's worst setup slack at the slow corner, on the endpoints that it shares with the routed "
        f"partition, must be no more than {allowed} ps (3% of the period) more optimistic than extraction's. "
        f"A positive difference is optimism. Placement times its own netlist with ideal clocks, before the "
        f"tree and the repairs that follow, so its difference is mostly not the wires'."))
    rows = []
    for stage in ("placed", "cts", "groute"):
        wns, extracted, count, difference, registers, registers_extracted, registers_difference = main_report["margins"][stage]
        rows.append([STAGE_NAMES[stage], wns, extracted, difference, registers_difference,
                     second["margins"][stage][3]])
    text.append(table(["stage", "WNS (ps)", "extracted (ps)", "difference (ps)", "between registers (ps)",
                       f"difference on {args.second_run} (ps)"], rows))

    text.append("\nResult\n------\n")
    for name, report in ((args.run, main_report), (args.second_run, second)):
        verdict = report["verdict"][0]
        if verdict == "PASS":
            text.append(paragraph(f"The report passes on {name}."))
        else:
            text.append(paragraph(f"The report fails on {name} with these misses:"))
            text.extend(f"- {miss}" for miss in report["misses"])
            text.append("")
            for stage, fields in report["paths"].items():
                if stage != "cts" and int(fields[4]):
                    text.append(paragraph(
                        f"The farthest path with the {STAGE_NAMES[stage]} estimate runs from ``{fields[6]}`` to "
                        f"``{fields[7]}`` ({fields[1]}% to {fields[2]}% over all paths)."))
    with open(args.out, "w") as out:
        out.write("\n".join(text).rstrip() + "\n")
    print(f"correlation_doc: wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        print(f"correlation_doc: FAIL, {error}")
        sys.exit(1)
