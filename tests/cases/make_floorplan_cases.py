#!/usr/bin/env python3
"""Write a small tile DEF that meets the floorplan targets and one that breaks them."""

import os

DBU = 1000
SITE_WIDTH = 54
ROW_HEIGHT = 270
FLOP = "SDFHx1_ASAP7_75t_R"
FLOP_WIDTH = 1350
CHAINS = 4

HERE = os.path.dirname(os.path.abspath(__file__))


def write_def(path, width_um, height_um, chain_lengths, pin_faults):
    sites = int(width_um * DBU) // SITE_WIDTH
    rows = int(height_um * DBU) // ROW_HEIGHT
    width = sites * SITE_WIDTH
    height = rows * ROW_HEIGHT
    per_row = width // FLOP_WIDTH
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN hxe_tile ;",
        f"UNITS DISTANCE MICRONS {DBU} ;",
        f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
    ]
    for row in range(rows):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW_HEIGHT} {orient} DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;")

    flops = [(chain, index) for chain in range(CHAINS) for index in range(chain_lengths[chain])]
    lines.append(f"COMPONENTS {len(flops)} ;")
    for number, (chain, index) in enumerate(flops):
        x = (number % per_row) * FLOP_WIDTH
        y = (number // per_row) * ROW_HEIGHT
        lines.append(f"    - chain{chain}_flop{index} {FLOP} + PLACED ( {x} {y} ) N ;")
    lines.append("END COMPONENTS")

    pins = []
    for chain in range(CHAINS):
        pins += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    lines.append(f"PINS {len(pins)} ;")
    for number, pin in enumerate(pins):
        direction = "INPUT" if pin.startswith("scan_in") else "OUTPUT"
        layer, y = pin_faults.get(pin, ("M5", 0))
        x = (number + 1) * width // (len(pins) + 1)
        lines += [
            f"    - {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL",
            "      + PORT",
            f"        + LAYER {layer} ( -36 0 ) ( 36 288 )",
            f"        + PLACED ( {x} {y} ) N ;",
        ]
    lines.append("END PINS")

    nets = []
    for chain in range(CHAINS):
        length = chain_lengths[chain]
        nets.append((f"scan_in[{chain}]", [("PIN", f"scan_in[{chain}]"), (f"chain{chain}_flop0", "SI")]))
        for index in range(length - 1):
            nets.append((f"chain{chain}_link{index}",
                         [(f"chain{chain}_flop{index}", "QN"), (f"chain{chain}_flop{index + 1}", "SI")]))
        nets.append((f"scan_out[{chain}]", [(f"chain{chain}_flop{length - 1}", "QN"), ("PIN", f"scan_out[{chain}]")]))
    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets:
        lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections) + " ;")
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def write_settings(path, utilization, layers):
    with open(path, "w") as out:
        out.write(f"TILE_UTILIZATION = {utilization}\n")
        out.write("TILE_ASPECT = 1.4\n")
        out.write(f"TILE_SIGNAL_LAYERS = {layers}\n")
        out.write("TILE_PIN_LAYER = M5\n")


def main():
    # 14 x 10 um holds 259 sites by 37 rows, and 236 flops fill about 62% of it
    write_def(os.path.join(HERE, "floorplan_good.def"), 14.0, 10.0, [59, 59, 59, 59], {})
    write_settings(os.path.join(HERE, "floorplan_good.mk"), 62, "M2-M6")

    # square outline, a chain over the limit, a pin on the north edge and one on M7
    height_um = 30.0
    write_def(os.path.join(HERE, "floorplan_bad.def"), 30.0, height_um, [801, 40, 40, 40],
              {"scan_in[1]": ("M5", int(height_um * 1000) - 288), "scan_out[2]": ("M7", 0)})
    write_settings(os.path.join(HERE, "floorplan_bad.mk"), 70, "M2-M7")


if __name__ == "__main__":
    main()
