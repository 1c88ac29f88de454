#!/usr/bin/env python3
"""Write small final netlists and chain reports that meet the scan, VT and hold targets, and ones that break them."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
PAIRS = 4
TILES = 8


def write_stagger_netlist(path, pair_of_tile):
    lines = ["module hxe_top (core_clk);", " input core_clk;"]
    for pair in range(PAIRS):
        lines += [
            f" wire gated_{pair};",
            f" wire clknet_{pair};",
            f" ICGx1_ASAP7_75t_R \\u_test_clock.u_gate_pair{pair}.u_icg  (.ENA(1'b1), .SE(1'b0), .CLK(core_clk), .GCLK(gated_{pair}));",
            f" BUFx4_ASAP7_75t_R clkbuf_{pair} (.A(gated_{pair}), .Y(clknet_{pair}));",
        ]
    for tile in range(TILES):
        lines.append(f" hxe_tile u_tile{tile} (.clk(clknet_{pair_of_tile[tile]}));")
    lines += ["endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def write_chain_report(path, lengths):
    lines = ["chain  in           out           flops    wire_um"]
    for chain, flops in enumerate(lengths):
        lines.append(f"{chain:<6} scan_in[{chain}]   scan_out[{chain}]  {flops:>6}      100.0")
    lines += ["", "left off: none", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def write_share_netlist(path, slvt_cells, rvt_cells, hold_buffers, hold_cell="BUFx2_ASAP7_75t_R"):
    lines = ["// written by tests/cases/make_final_cases.py", "module hxe_top (a, y);", " input a;", " output y;"]
    net = "a"
    cells = [("INVx1_ASAP7_75t_SL", f"slvt_{index}") for index in range(slvt_cells)]
    cells += [("INVx1_ASAP7_75t_R", f"rvt_{index}") for index in range(rvt_cells)]
    cells += [(hold_cell, f"hold{index + 1}") for index in range(hold_buffers)]
    for number, (cell, name) in enumerate(cells):
        output = "y" if number == len(cells) - 1 else f"n{number}"
        if output != "y":
            lines.append(f" wire {output};")
        lines.append(f" {cell} {name} (.A({net}), .Y({output}));")
        net = output
    lines += ["endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    # pair k clocks tiles k and k + 4
    write_stagger_netlist(os.path.join(HERE, "final_stagger_good.v"), [tile % PAIRS for tile in range(TILES)])
    # tile 1 moved onto pair 0, which then shifts three tiles at count 0
    write_stagger_netlist(os.path.join(HERE, "final_stagger_bad.v"), [0, 0, 2, 3, 0, 1, 2, 3])

    write_chain_report(os.path.join(HERE, "final_chains_good.rpt"), [800, 799, 624, 1])
    write_chain_report(os.path.join(HERE, "final_chains_bad.rpt"), [800, 801, 624, 1])

    # An INVx1 takes 0.04374 um2 and a BUFx2 0.0729 um2, so four hold buffers among 100 cells take 6.5% of
    # the area and five take 8.1%.
    write_share_netlist(os.path.join(HERE, "final_share_good.v"), 32, 64, 4)
    write_share_netlist(os.path.join(HERE, "final_share_bad.v"), 33, 62, 5)
    # the good figures, with the hold-named cells inverters: the name marks no hold buffer
    write_share_netlist(os.path.join(HERE, "final_share_named.v"), 32, 64, 4, "INVx1_ASAP7_75t_R")

if __name__ == "__main__":
    main()
