# Run inside KLayout: klayout -zz -rd NAME=VALUE ... -r scripts/merge_gds.py
# Variables: tech_file, lef_files, def_file, gds_files, design, allow_empty, out_file

import re
import sys

import pya


def merge():
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    # absolute LEF paths, because the technology file counts its own from the DEF's folder
    options.lefdef_config.lef_files = lef_files.split()

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        print(f"merge_gds: {def_file} has no cell {design}")
        return 1

    # cells keep only what their own GDS brings; vias of the DEF stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    # a block's GDS repeats the kit's cells: take its copy in place of adding to it
    reading = pya.LoadLayoutOptions()
    reading.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in gds_files.split():
        layout.read(path, reading)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(top)

    errors = 0
    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in merged.each_cell():
        if cell.name == design:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout and stays empty")
            else:
                print(f"merge_gds: error: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"merge_gds: error: {cell.name} is not placed")
            errors += 1

    # no time stamps, so that the same layout always gives the same file
    writing = pya.SaveLayoutOptions()
    writing.gds2_write_timestamps = False
    merged.write(out_file, writing)
    cells = sum(1 for _ in merged.each_cell())
    print(f"merge_gds: {out_file} with {cells} cells, {errors} errors")
    return 1 if errors else 0


sys.exit(merge())
