#!/usr/bin/env python3
"""Copy a top's GDS with one planted change, to show what the layer comparison passes and fails."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="the top's final GDS")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["polygon", "moved", "wire"], default="polygon",
                        help="polygon: a box on a base layer in the top cell; moved: one standard cell shifted east; "
                             "wire: a box on a routing layer, which the comparison must pass")
    parser.add_argument("--layer", default=None, help="layer/datatype of the box; 7/0 (gate) for polygon, 40/0 (M4) for wire")
    parser.add_argument("--cell", help="the cell that takes the box, the top if left out; a partition's shows the hierarchical comparison")
    parser.add_argument("--distance", type=float, default=0.054, help="shift of a moved cell, in um (one site)")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.layout)
    top = layout.top_cell()
    if options.fault == "moved":
        for inst in top.each_inst():
            name = inst.cell.name
            if name.endswith("_ASAP7_75t_R") and not name.startswith(("FILLER", "DECAP", "TAPCELL")) and not inst.is_regular_array():
                before = inst.dcplx_trans
                inst.transform(db.DTrans(options.distance, 0.0))
                print(f"gds_plant: {inst.cell.name} at {before} moved to {inst.dcplx_trans}")
                break
        else:
            sys.exit(f"gds_plant: no standard cell placed in {top.name}")
    else:
        layer, datatype = (int(value) for value in (options.layer or ("7/0" if options.fault == "polygon" else "40/0")).split("/"))
        cell = layout.cell(options.cell) if options.cell else top
        if cell is None:
            sys.exit(f"gds_plant: no cell {options.cell} in {options.layout}")
        centre = cell.dbbox().center()
        planted = db.DBox(centre.x, centre.y, centre.x + 0.1, centre.y + 0.1)
        cell.shapes(layout.layer(layer, datatype)).insert(planted)
        print(f"gds_plant: box {planted} on {layer}/{datatype} in {cell.name}")
    layout.write(options.output)


if __name__ == "__main__":
    main()
