# Final GDS

import os
import re
import sys

import pya

# Read the routed DEF over the kit's LEFs, with the platform's layer map
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_FILE"]
seal_file = os.environ.get("GDS_SEAL", "")
cell_gds = os.environ["GDS_CELLS"].split()

technology = pya.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.environ["GDS_MAP"]
lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()

# Empty the cells of the LEF macros, so that the kit's layouts take their place
macros = set()
for path in lefdef.lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
placed = {}
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name in macros:
        placed[name] = index
        layout.cell(index).clear()
print(f"gds: {len(placed)} cell masters placed")

# Read each cell library and keep the cells that the design uses
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for path in cell_gds:
    print(f"gds: merging {path}")
    layout.read(path, cell_options)

missing = [name for name, index in placed.items() if layout.cell(index).is_empty()]
if missing:
    print(f"gds: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

# Drop the library cells that nothing instantiates. Pruning keeps a subcell
# that a used cell shares with an unused one, as the pads do.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        layout.prune_cell(cell.cell_index(), -1)

used = {layout.cell(index).name for index in top.each_child_cell()}
lost = sorted(set(placed) - used)
if lost:
    print(f"gds: cells lost from the top: {', '.join(lost)}")
    sys.exit(1)

# Put the seal ring into the top cell at the origin
if seal_file:
    seal = pya.Layout()
    seal.read(seal_file)
    seal_top = seal.top_cell()
    seal_top.flatten(True)
    top.copy_tree(seal_top)
    print(f"gds: seal ring {seal_top.name} from {seal_file}")

# Fill each metal with the kit's fill shapes (datatype 22), kept off the
# metal of its own layer, the pads and the seal ring. The macros hold no
# Metal5, so only Metal5 fill runs over them. On Metal2 to Metal5 the shapes
# are 1 um strips along the layer's direction, laid from several origins,
# then shorter ones in the gaps, because a single grid of larger shapes left
# windows of the core centre under the 25% that the density rules ask.
fill_rules = {
    "Metal1": (8, [(2.0, 5.0), (2.0, 2.0)], 0.8, 0.6, False),
    "Metal2": (10, [(1.0, 5.0), (1.0, 2.0), (1.0, 1.0)], 0.5, 0.5, True),
    "Metal3": (30, [(5.0, 1.0), (2.0, 1.0), (1.0, 1.0)], 0.5, 0.5, True),
    "Metal4": (50, [(1.0, 5.0), (1.0, 2.0), (1.0, 1.0)], 0.5, 0.5, True),
    "Metal5": (67, [(5.0, 1.0), (2.0, 1.0), (1.0, 1.0)], 0.5, 0.5, True),
    "TopMetal1": (126, [(10.0, 5.0)], 3.0, 4.9, False),
    "TopMetal2": (134, [(5.0, 10.0)], 3.0, 4.9, False),
}
# Sizes go to database units by rounding, and a single grid is anchored at
# the origin. Truncated, 2.8 um became 2,799 nm, and a grid centred in its
# region put the Metal1 fill off the 5 nm drawing grid.
fill_inset = float(os.environ.get("GDS_FILL_INSET", "80"))
if fill_inset > 0:
    dbu = layout.dbu
    die = top.bbox()
    area = pya.Region(die.enlarged(-round(fill_inset / dbu), -round(fill_inset / dbu)))
    pads = pya.Region()
    macros = pya.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        box = instance.bbox().enlarged(round(1.0 / dbu), round(1.0 / dbu))
        if name.startswith("RM_IHPSG13"):
            macros.insert(box)
        elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            pads.insert(box)
    for name, (number, shapes, space, clearance, several_origins) in fill_rules.items():
        metal = pya.Region(top.begin_shapes_rec(layout.layer(number, 0)))
        region = area - pads - metal.sized(round(clearance / dbu))
        if name != "Metal5":
            region -= macros
        margin = pya.Vector(round(space / dbu), round(space / dbu))
        count = 0
        for width, height in shapes:
            fill_cell = layout.create_cell(f"fill_{name}_{width:g}x{height:g}")
            shape = pya.Box(0, 0, round(width / dbu), round(height / dbu))
            fill_cell.shapes(layout.layer(number, 22)).insert(shape)
            remaining = pya.Region()
            before = top.child_instances()
            if several_origins:
                top.fill_region_multi(region, fill_cell.cell_index(), shape,
                                      pya.Vector(round((width + space) / dbu), 0), pya.Vector(0, round((height + space) / dbu)),
                                      margin, remaining)
            else:
                box = pya.Box(0, 0, round((width + space) / dbu), round((height + space) / dbu))
                top.fill_region(region, fill_cell.cell_index(), box, pya.Point(0, 0), remaining, margin)
            count += top.child_instances() - before
            region = remaining

        # The fill of one origin can stand closer to that of another than the
        # margin, down to touching corners, which breaks the kit's filler
        # space (M1Fil.b to M5Fil.b, 0.42 um; TM1Fil.b and TM2Fil.b, 3 um).
        # Both shapes of each pair closer than the fill's own space go.
        fill_layer = layout.layer(number, 22)
        fills = pya.Region(top.begin_shapes_rec(fill_layer))
        close = [pair.bbox() for pair in fills.space_check(round(space / dbu)).polygons().each()]

        # Instances are looked up before any is changed, since each change
        # sorts the top cell's instances again at the next lookup
        def touching(box):
            return [instance for instance in top.each_touching_inst(box)
                    if instance.cell.name.startswith(f"fill_{name}_") and instance.bbox().touches(box)]
        arrays = [instance for box in close for instance in touching(box) if instance.is_regular_array()]
        for instance in arrays:
            if instance.is_regular_array():
                instance.explode()
        doomed = {}
        for box in close:
            for instance in touching(box):
                doomed[(instance.cell_index, str(instance.trans))] = instance
        for instance in doomed.values():
            instance.delete()
        removed = len(doomed)
        left = pya.Region(top.begin_shapes_rec(fill_layer)).space_check(round(space / dbu)).count()
        print(f"gds: {name} fill, {count} placements, {removed} shapes closer than {space:g} um removed, "
              f"{left} such pairs left", flush=True)

layout.write(out_file)
print(f"gds: wrote {out_file}, {layout.cells()} cells")
