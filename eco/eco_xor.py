#!/usr/bin/env python3
# ============================================================================
# eco_xor.py  Layer-by-layer XOR of two GDS files
# ============================================================================
"""List every GDS layer and datatype whose shapes differ between two layouts.

Each line gives the layer, its name from the technology's layer map where
it has one, and the number of separate areas of the XOR. A layer with no
difference is listed with 0. The layouts are compared hierarchically, so
cells placed alike in both cost nothing.
"""
import multiprocessing
import re
import sys

import klayout.db as db


def layer_names(tech_path):
    names = {}
    text = open(tech_path).read()
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


THREADS = 4
LAYOUTS = None


def is_via(layout, instance):
    return layout.cell(instance.cell_index).name.startswith("VIA")


def wiring(layout, top, index):
    """The top cell's own shapes and those of its via cells."""
    cells = [cell.cell_index() for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
    shapes = top.begin_shapes_rec(index)
    shapes.max_depth = 1
    shapes.unselect_cells(cells)
    return db.Region(shapes)


def compare_layer(layer_datatype):
    """Separate areas of one layer's XOR."""
    (base, base_top), (eco, eco_top), same_cells = LAYOUTS
    layer, datatype = layer_datatype
    regions = []
    for layout, top in ((base, base_top), (eco, eco_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        elif same_cells:
            regions.append(wiring(layout, top, index))
        else:
            regions.append(db.Region(top.begin_shapes_rec(index)))
    difference = regions[0] ^ regions[1]
    if same_cells and not difference.is_empty():
        # The cells are alike in both, so wiring that lies on a cell's own
        # shapes is no difference of the layer.
        index = base.find_layer(layer, datatype)
        if index is not None:
            cells = base_top.begin_shapes_rec_overlapping(index, difference.bbox())
            cells.unselect_all_cells()
            cells.select_cells([cell.cell_index() for cell in base.each_cell()
                                if cell.cell_index() != base_top.cell_index() and not cell.name.startswith("VIA")])
            difference -= db.Region(cells)
    return difference.merged().count()


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_xor.py BASE.gds ECO.gds TECH.lyt OUT.txt")
    base_path, eco_path, tech_path, out_path = sys.argv[1:]
    names = layer_names(tech_path)

    base = db.Layout()
    base.read(base_path)
    eco = db.Layout()
    eco.read(eco_path)
    if base.dbu != eco.dbu:
        sys.exit("eco_xor: the layouts have different database units")
    base_top, eco_top = base.top_cell(), eco.top_cell()
    if base_top is None or eco_top is None:
        sys.exit("eco_xor: a layout has no single top cell")

    # Placements of the cells, and the cells' own contents. Where both match,
    # only the top cell's wiring can differ: its own shapes and the via
    # cells that the DEF merge names VIA_*, which are compared flat.
    # Otherwise the whole hierarchy is compared.
    def placements(layout, top):
        return sorted((layout.cell(instance.cell_index).name, str(instance.dcplx_trans))
                      for instance in top.each_inst() if not is_via(layout, instance))

    def placements(layout, top):
        return sorted((layout.cell(instance.cell_index).name, str(instance.dcplx_trans))
                      for instance in top.each_inst() if not is_via(layout, instance))

    def wiring(layout, top, index):
        cells = [cell.cell_index() for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
        shapes = top.begin_shapes_rec(index)
        shapes.max_depth = 1
        shapes.unselect_cells(cells)
        return db.Region(shapes)

    def contents(layout, top):
        result = {}
        for cell in layout.each_cell():
            if cell.cell_index() == top.cell_index():
                continue
            shapes = []
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                shapes += ["%d/%d %s" % (info.layer, info.datatype, shape) for shape in cell.shapes(index).each()]
            shapes += ["%s %s" % (layout.cell(child.cell_index).name, child.dcplx_trans) for child in cell.each_inst()]
            result[cell.name] = sorted(shapes)
        return result

    same_cells = placements(base, base_top) == placements(eco, eco_top)
    if same_cells:
        base_contents, eco_contents = contents(base, base_top), contents(eco, eco_top)
        shared = set(base_contents) & set(eco_contents)
        same_cells = all(base_contents[name] == eco_contents[name] for name in shared)
    print("eco_xor: cell placements and contents %s" % ("match" if same_cells else "differ"), flush=True)

    layers = sorted({(info.layer, info.datatype) for info in base.layer_infos()} |
                    {(info.layer, info.datatype) for info in eco.layer_infos()})
    global LAYOUTS
    LAYOUTS = ((base, base_top), (eco, eco_top), same_cells)
    with multiprocessing.get_context("fork").Pool(THREADS) as pool:
        counts = pool.map(compare_layer, layers)
    lines = []
    for (layer, datatype), count in zip(layers, counts):
        name = names.get((layer, datatype), "")
        lines.append("%d/%d\t%s\t%d" % (layer, datatype, name, count))
        print("eco_xor: %d/%d %s: %d areas differ" % (layer, datatype, name, count), flush=True)

    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
