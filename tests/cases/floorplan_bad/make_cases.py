#!/usr/bin/env python3
"""Bad layouts for the floorplan check"""

import re
import sys
from pathlib import Path


def component(text, pattern):
    match = re.search(r"^\s*- (\S*%s\S*) (\S+) .*$" % pattern, text, re.M)
    if not match:
        raise SystemExit(f"make_cases: no component matches {pattern}")
    return match


def replace_line(text, match, line):
    return text[: match.start()] + line + text[match.end():]


def flip_mask(text):
    match = component(text, r"g_memory\\\[0\\\]\.u_mask")
    return replace_line(text, match, re.sub(r"\) FN \+", ") N +", match.group(0)))


def drop_halo(text):
    match = component(text, r"u_snapshot\.u_macro")
    return replace_line(text, match, re.sub(r" \+ HALO -?\d+ -?\d+ -?\d+ -?\d+", "", match.group(0)))


def narrow_history_channel(text):
    match = component(text, r"u_history\.u_bank1")
    line = re.sub(r"\( (\d+) (\d+) \)", lambda m: f"( {int(m.group(1)) - 5000} {m.group(2)} )", match.group(0), count=1)
    return replace_line(text, match, line)


def add_cells(text):
    # Add unplaced flops, as a netlist that outgrew the outline would
    match = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    count = 3000
    extra = "".join(f"    - extra_flop_{index} DFFHQNx3_ASAP7_75t_R ;\n" for index in range(count))
    header = f"COMPONENTS {int(match.group(1)) + count} ;\n"
    return text[: match.start()] + header + extra + text[match.end() + 1:]


def lower_pin(text):
    match = re.search(r"(- in_valid \+ NET in_valid .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \))", text, re.S)
    if not match:
        raise SystemExit("make_cases: no pin in_valid")
    return text[: match.start()] + f"{match.group(1)}{match.group(2)} {int(match.group(3)) - 10000}{match.group(4)}" + text[match.end():]


def break_chain(text):
    match = re.search(r"^(\s*- \S+ .*?)( \( \S+ SI \))(.*;)$", text, re.M)
    if not match:
        raise SystemExit("make_cases: no net reaches a scan data pin")
    return replace_line(text, match, match.group(1) + match.group(3))


def mix_clocks(text):
    # Move one flop's clock pin from the core clock net to the ring clock net
    nets = text[text.index("\nNETS "):]
    core = re.search(r"^\s*- core_clk .*?;$", nets, re.M | re.S)
    ring = re.search(r"^\s*- ring_clk .*?;$", nets, re.M | re.S)
    if not core or not ring:
        raise SystemExit("make_cases: no core_clk or ring_clk net")
    pin = re.search(r" \( (\S+) CLK \)", core.group(0))
    if not pin:
        raise SystemExit("make_cases: core_clk reaches no flop directly")
    new_core = core.group(0).replace(pin.group(0), "", 1)
    new_ring = ring.group(0).replace(" ( PIN ring_clk )", " ( PIN ring_clk )" + pin.group(0), 1)
    nets = nets.replace(core.group(0), new_core, 1).replace(ring.group(0), new_ring, 1)
    return text[: text.index("\nNETS ")] + nets


def widen_channel(text):
    match = component(text, r"u_engine3")
    line = re.sub(r"\( (\d+) (\d+) \)", lambda m: f"( {int(m.group(1)) + 4000} {m.group(2)} )", match.group(0), count=1)
    return replace_line(text, match, line)


def turn_partition(text):
    match = component(text, r"u_engine1")
    return replace_line(text, match, re.sub(r"\) FS \+", ") N +", match.group(0)))


def strap_in_band(text):
    match = re.search(r"^(\s*- VDD .*?\+ ROUTED )", text, re.M | re.S)
    if not match:
        raise SystemExit("make_cases: no routed VDD net")
    shape = "M7 544 + SHAPE STRIPE ( 5000 20000 ) ( 5000 60000 )\n      NEW "
    return text[: match.end()] + shape + text[match.end():]


# Each case copies a good DEF of the flow and breaks one rule: name, level,
# source DEF, check stage, the check that must fail, and the corruption
CASES = [
    ("mask_orientation", "rxe_engine", "scan", "floorplan", "orientation", flip_mask),
    ("missing_halo", "rxe_engine", "scan", "floorplan", "keep-outs", drop_halo),
    ("narrow_history_channel", "rxe_engine", "scan", "floorplan", "channels", narrow_history_channel),
    ("over_utilized", "rxe_engine", "scan", "floorplan", "utilization", add_cells),
    ("pin_off_edge", "rxe_engine", "scan", "floorplan", "pin-sides", lower_pin),
    ("broken_chain", "rxe_engine", "placed", "placed", "scan-chains", break_chain),
    ("two_clock_chain", "rxe_engine", "placed", "placed", "scan-chains", mix_clocks),
    ("wide_channel", "rxe_top", "scan", "floorplan", "partitions", widen_channel),
    ("turned_partition", "rxe_top", "scan", "floorplan", "partitions", turn_partition),
    ("strap_in_band", "rxe_top", "scan", "floorplan", "m7-reservation", strap_in_band),
]


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: make_cases.py ENGINE_DIR TOP_DIR OUT_DIR")
    folders = {"rxe_engine": Path(sys.argv[1]), "rxe_top": Path(sys.argv[2])}
    out_dir = Path(sys.argv[3])
    out_dir.mkdir(parents=True, exist_ok=True)
    listing = []
    sources = {}
    for name, level, source, stage, check, corrupt in CASES:
        path = folders[level] / f"{source}.def"
        if path not in sources:
            sources[path] = path.read_text()
        text = corrupt(sources[path])
        if text == sources[path]:
            raise SystemExit(f"make_cases: {name} changed nothing")
        (out_dir / f"{name}.def").write_text(text)
        listing.append(f"{name} {level} {stage} {check}")
        print(f"make_cases: {name}: {level} {source}.def, {check} must fail")
    (out_dir / "cases.txt").write_text("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
