#!/usr/bin/env python3
# Bad floorplan case cut from a placed psc

import argparse
import random
import re
import sys

MACROS = ("fakeram_256x128", "fakeram_32x46", "fakeregfile_64x64")
KEPT_PINS = re.compile(r"(clk|rst_n|ring_clk|ring_rst_n|scan_.*|cmd_bind_valid|cmd_busy|axi_arvalid|axi_rdata\[0\]"
                       r"|unit_valid\[0\]|ring_in_valid)$")
BANK = "u_lookup.g_way\\[1\\].g_parity\\[0\\].u_bank.u_macro"


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"floorplan bad case: the DEF has no {name} section")
    return match.group(1)


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip()]


def name_of(statement):
    return statement.split()[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-netlist", required=True)
    arguments = parser.parse_args()
    text = open(arguments.def_file).read()

    # Header with the outline and rows, without tracks, grid and vias
    head = text[:text.index("\nCOMPONENTS ")]
    head = "\n".join(line for line in head.split("\n") if not line.startswith(("TRACKS", "GCELLGRID", "VIAS")))

    # Macros, the reset synchronizer flops, and a few scan flops of each domain
    components = statements(section(text, "COMPONENTS"))
    macros = [c for c in components if c.split()[2] in MACROS]
    plain = [c for c in components if c.split()[2].startswith("DFFHQN")]
    scan = [c for c in components if c.split()[2].startswith("SDFH")]
    ring = [c for c in scan if name_of(c).startswith("u_ring.")]
    core = [c for c in scan if not name_of(c).startswith("u_ring.")]
    first_stages = [c for c in core if "stage1_q" in name_of(c)]
    others = [c for c in core if "stage1_q" not in name_of(c)]
    if len(macros) != 22 or len(ring) < 6 or not first_stages or len(others) < 21:
        sys.exit("floorplan bad case: the DEF lacks the macros or scan flops that the case is cut from")
    random.seed(7)
    picked = sorted(random.sample(others, 21), key=name_of)
    chains = [picked[3 * index:3 * index + 3] for index in range(7)] + [ring[:3]]

    # Plant the scan faults: chain 3 ends on a synchronizer first stage, chain 2 holds a ring flop, and one core
    # flop stays plain
    chains[3][-1] = first_stages[0]
    chains[2][1] = ring[5]
    unscanned = picked[0].replace("SDFHx1", "DFFHQNx1").replace(name_of(picked[0]), "u_drain.unscanned_q$_DFF_P_")

    # Turn one bank to R0 and put an inverter inside its keep-out
    bank = next((c for c in macros if name_of(c) == BANK), None)
    if bank is None:
        sys.exit(f"floorplan bad case: no bank {BANK}")
    x, y = map(int, re.search(r"\( (-?\d+) (-?\d+) \)", bank).groups())
    turned = re.sub(r"\) \S+$", ") N", bank)
    macros = [turned if c == bank else c for c in macros]
    intruder = f"- halo_intruder INVx2_ASAP7_75t_L + PLACED ( {x - 1080} {y + 5400} ) N"

    # Odd chains get an inverter before their scan output, as the flow adds
    inverters = [f"- scan_out_invert_{index} INVx2_ASAP7_75t_L + PLACED ( {5000 + 600 * index} 3000 ) N"
                 for index in range(8)]
    cells = macros + plain + [unscanned, intruder] + [c for chain in chains for c in chain] + inverters
    out = [head.rstrip() + "\n"]
    out.append(f"COMPONENTS {len(cells)} ;\n" + "".join(f"    {c} ;\n" for c in cells) + "END COMPONENTS\n")

    # Pins of each interface, with cmd_bind_valid moved to the north edge
    die_top = int(re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", text).group(1))
    pins = []
    for pin in statements(section(text, "PINS")):
        name = name_of(pin)
        if name == "cmd_bind_valid":
            pin, moved = re.subn(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+", rf"+ \1 ( 60000 {die_top - 12} ) N", pin)
            if moved != 1:
                sys.exit("floorplan bad case: FAIL cmd_bind_valid has no placed location to move")
        if name in ("VDD", "VSS") or KEPT_PINS.match(name):
            pins.append(pin)
    out.append(f"PINS {len(pins)} ;\n" + "".join(f"    {p} ;\n" for p in pins) + "END PINS\n")

    blockages = section(text, "BLOCKAGES")
    out.append(f"BLOCKAGES {blockages.count(';')} ;\n{blockages}END BLOCKAGES\n")

    # One strap on each mesh layer of each supply
    special = section(text, "SPECIALNETS")
    supplies = []
    for net in ("VDD", "VSS"):
        body = re.search(rf"^    - {net} .*?;\n", special, re.S | re.M).group(0)
        straps = [next(line for line in body.split("\n") if re.search(rf"(ROUTED|NEW) {layer} ", line)) for layer in ("M8", "M9")]
        first = straps[0].replace("NEW", "ROUTED").strip()
        second = straps[1].replace("ROUTED", "NEW").strip()
        use = "POWER" if net == "VDD" else "GROUND"
        supplies.append(f"    - {net} ( * {net} ) + USE {use}\n      + {first}\n      {second}\n    ;\n")
    out.append("SPECIALNETS 2 ;\n" + "".join(supplies) + "END SPECIALNETS\n")

    # Chain nets, the scan enable, and a signal wire on M8
    nets = []
    for index, chain in enumerate(chains):
        previous = f"( PIN scan_in[{index}] )"
        for position, cell in enumerate(chain):
            nets.append(f"    - chain_{index}_{position} {previous} ( {name_of(cell)} SI ) + USE SIGNAL ;\n")
            previous = f"( {name_of(cell)} QN )"
        nets.append(f"    - chain_{index}_end {previous} ( scan_out_invert_{index} A ) + USE SIGNAL ;\n")
        nets.append(f"    - scan_out_{index} ( scan_out_invert_{index} Y ) ( PIN scan_out[{index}] ) + USE SIGNAL ;\n")
    enables = " ".join(f"( {name_of(cell)} SE )" for chain in chains for cell in chain)
    nets.append(f"    - scan_en ( PIN scan_en ) {enables} + USE SIGNAL ;\n")
    nets.append("    - stray_wire ( PIN cmd_busy ) + USE SIGNAL\n      + ROUTED M8 ( 10000 20000 ) ( 30000 * ) ;\n")
    out.append(f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\nEND DESIGN\n")
    open(arguments.out_def, "w").write("".join(out))

    # Netlist of the macros alone, far under the placed area
    lines = ["module psc ();\n"]
    for cell in macros:
        lines.append(f"  {cell.split()[2]} \\{name_of(cell).replace(chr(92), '')} ( );\n")
    lines.append("endmodule\n")
    open(arguments.out_netlist, "w").write("".join(lines))
    print(f"floorplan bad case: {len(cells)} cells and {len(pins)} pins in {arguments.out_def}")


if __name__ == "__main__":
    main()
