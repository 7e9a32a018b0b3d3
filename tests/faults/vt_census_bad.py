#!/usr/bin/env python3

import pathlib
import sys


def netlist(cells):
    lines = ["module bad (input a, output y);"]
    for index, cell in enumerate(cells):
        lines.append(f"  {cell} u_{index} (.A(a), .Y(y));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# one netlist with an SLVT cell, one with too few RVT cells
folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
(folder / "slvt.v").write_text(netlist(["INVx1_ASAP7_75t_R"] * 3 + ["INVx1_ASAP7_75t_SL"]))
(folder / "low_rvt.v").write_text(netlist(["INVx1_ASAP7_75t_R"] + ["INVx1_ASAP7_75t_L"] * 3))
