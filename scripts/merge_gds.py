#!/usr/bin/env python3
# ============================================================================
# merge_gds.py  Final DEF and cell layouts merged into one GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF with the kit's cell layouts into one GDS.")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS file of cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    arguments = parser.parse_args()

    # LEF paths are given in full, so that nothing counts from the DEF's folder.
    technology = kdb.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    design = kdb.Layout()
    design.read(arguments.def_file, options)
    top = design.cell(arguments.top)
    if top is None:
        sys.exit("merge_gds: no cell %s in %s" % (arguments.top, arguments.def_file))

    # The cells come from their GDS, so their LEF abstracts are emptied. Vias
    # stay as the DEF reader built them.
    vias = 0
    for cell in design.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or re.match(r"via\d", cell.name, re.I):
            vias += 1
            continue
        cell.clear()
    for path in arguments.gds:
        design.read(path)

    merged = kdb.Layout()
    merged.dbu = design.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)

    # Every cell that the design uses has a layout, unless it is allowed empty.
    errors = []
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty_allowed = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            empty_allowed.append(cell.name)
        else:
            errors.append("cell %s has no layout" % cell.name)
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            errors.append("cell %s is placed nowhere" % cell.name)

    # Signal vias must be there, since a DEF read with the wrong LEF paths
    # loses them with a warning only. V1 to V8 are GDS layers 21 to 85.
    via_layers = {21, 25, 35, 45, 55, 65, 75, 85}
    via_shapes = 0
    for layer_index in merged.layer_indexes():
        info = merged.get_info(layer_index)
        if info.layer in via_layers and info.datatype == 0:
            shapes = merged_top.begin_shapes_rec(layer_index)
            while not shapes.at_end():
                via_shapes += 1
                shapes.next()
    if via_shapes == 0:
        errors.append("no via shapes on V1 to V8")

    merged.write(arguments.out_file)
    print("merge_gds: %s, %d cells, %d via cells, %d via shapes, empty by permission: %s" %
          (arguments.out_file, merged.cells(), vias, via_shapes, " ".join(sorted(set(empty_allowed))) or "none"))
    for error in errors:
        print("merge_gds: ERROR %s" % error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
