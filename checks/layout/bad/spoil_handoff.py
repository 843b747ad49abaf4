"""Spoilt hand-off views, each in a folder of links to the good ones."""

import argparse
import os
import re
import sys


def own_copy(folder, name):
    """The path of a view in the spoilt folder, no longer a link to the good one."""
    path = os.path.join(folder, name)
    if not os.path.lexists(path):
        sys.exit(f"spoil_handoff: no {path}")
    target = os.path.realpath(path)
    os.remove(path)
    return target, path


def rewrite(folder, name, change):
    source, out = own_copy(folder, name)
    with open(source) as handle:
        text = handle.read()
    spoilt = change(text)
    if spoilt == text:
        sys.exit(f"spoil_handoff: {name} did not change")
    with open(out, "w") as handle:
        handle.write(spoilt)


def unmatched_port(text):
    """Misname the first port of the first input delay."""
    return re.sub(r"(set_input_delay .*?\[get_ports \{?)(\w+)", r"\1\2_spoilt", text, count=1)


def exception_reasons(text):
    """Drop the comments of the block that holds the first false path."""
    blocks = text.split("\n\n")
    for index, block in enumerate(blocks):
        if "set_false_path" in block:
            blocks[index] = "\n".join(line for line in block.split("\n") if not line.startswith("#"))
            break
    return "\n\n".join(blocks)


def not_alone(text):
    """Count the first input delay from a register again, as the sign-off command's port budget procedures do."""
    text = re.sub(r"(set_input_delay -clock \w+)", r"\1 -reference_pin [get_pins *]", text, count=1)
    return "source /opt/signoff/sdc.tcl\n" + text


def no_port_latency(text):
    """Drop the source latency of the core port clock, so that its budgets count from the clock port again."""
    return re.sub(r"^set_clock_latency -source .*\[get_clocks core_ports\]\n", "", text, flags=re.M)


def drop_net(text):
    """Leave out the first net of two or more connections."""
    for match in re.finditer(r"^\*D_NET .*?^\*END\n", text, re.S | re.M):
        body = match.group(0)
        conn = body.split("*CONN", 1)[1].split("*CAP", 1)[0]
        if len(re.findall(r"^\*[IP] ", conn, re.M)) >= 2:
            return text[:match.start()] + text[match.end():]
    sys.exit("spoil_handoff: no net of two connections")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the spoilt hand-off, holding a folder of links for each level")
    parser.add_argument("--engine", default="rxe_engine")
    parser.add_argument("--top", default="rxe_top")
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--middle", default="TT")
    parser.add_argument("--fast", default="FF")
    parser.add_argument("--m7-rect", nargs=4, type=float, required=True, help="an M7 obstruction in a band, in um")
    arguments = parser.parse_args()
    engine = os.path.join(arguments.folder, arguments.engine)
    top = os.path.join(arguments.folder, arguments.top)

    slow, fast = arguments.slow, arguments.fast
    rewrite(engine, f"{arguments.engine}.func.{slow}.sdc", unmatched_port)
    print(f"spoil_handoff: {arguments.engine}.func.{slow}.sdc names a port that the netlist lacks")
    rewrite(engine, f"{arguments.engine}.shift.{slow}.sdc", exception_reasons)
    print(f"spoil_handoff: {arguments.engine}.shift.{slow}.sdc gives a false path no reason")
    rewrite(top, f"{arguments.top}.func.{slow}.sdc", not_alone)
    print(f"spoil_handoff: {arguments.top}.func.{slow}.sdc sources the sign-off command's procedures and names a reference pin")
    rewrite(top, f"{arguments.top}.func.{fast}.sdc", no_port_latency)
    print(f"spoil_handoff: {arguments.top}.func.{fast}.sdc leaves the core port clock without its latency")
    rewrite(engine, f"{arguments.engine}_{arguments.middle}.spef", drop_net)
    print(f"spoil_handoff: {arguments.engine}_{arguments.middle}.spef leaves out one net")

    # The fast model with the slow delays, under the fast corner's name
    slow_path = os.path.realpath(os.path.join(engine, f"{arguments.engine}_{arguments.slow}.lib"))
    with open(slow_path) as handle:
        slow_text = handle.read()

    def slow_delays(text):
        spoilt = slow_text.replace(f"library ({arguments.engine}_{arguments.slow})",
                                   f"library ({arguments.engine}_{arguments.fast})")
        for key in ("nom_process", "nom_temperature", "nom_voltage"):
            fast = re.search(rf"{key}\s*:\s*([-0-9.]+)", text).group(1)
            spoilt = re.sub(rf"({key}\s*:\s*)[-0-9.]+", rf"\g<1>{fast}", spoilt, count=1)
        fast_vdd = re.search(r'voltage_map\("VDD",\s*([0-9.]+)\)', text).group(1)
        return re.sub(r'(voltage_map\("VDD",\s*)[0-9.]+', rf"\g<1>{fast_vdd}", spoilt, count=1)

    rewrite(engine, f"{arguments.engine}_{arguments.fast}.lib", slow_delays)
    print(f"spoil_handoff: {arguments.engine}_{arguments.fast}.lib holds the {arguments.slow} delays")

    x1, y1, x2, y2 = arguments.m7_rect
    rewrite(top, f"{arguments.top}.lef", lambda text: text.replace(
        "  OBS\n", f"  OBS\n    LAYER M7 ;\n     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n", 1))
    print(f"spoil_handoff: {arguments.top}.lef closes M7 from x {x1:.3f} to {x2:.3f} um")

    os.remove(os.path.join(top, f"{arguments.top}.shift.{slow}.sdc"))
    print(f"spoil_handoff: {arguments.top}.shift.{slow}.sdc left out")


if __name__ == "__main__":
    main()
