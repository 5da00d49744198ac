# Metal and Activ fill of a level's final GDS, on the kit's fill datatype

import json
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

# Settings
# Given as name=value after the script, or as -rd name=value to klayout -b -r.
# blocks names cells placed in the top cell whose outline stays free on some
# layers ("CELL:Metal1,Metal2 OTHER:Metal1 CELL:Activ"), cells a GDS whose
# cells replace the input's cells of the same name.
settings = dict(argument.split("=", 1) for argument in sys.argv[1:] if "=" in argument)
for name in ("input", "output", "layers", "blocks", "cells", "tile_um", "threads"):
    if isinstance(globals().get(name), str):
        settings[name] = globals()[name]

# Rule values
# The density deck reads the kit's default table and lets the process table
# override it, and so do we. The fill's least width and space are written
# into the extra deck's rules alone, so those are read from its text.
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
rules = {}
for table in ("tech/drc/rule_decks/sg13g2_tech_default.json", "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
    with open(os.path.join(kit, table)) as file:
        rules.update(json.load(file)["drc_rules"])
with open(os.path.join(kit, "tech/drc/rule_decks/sg13g2_maximal.drc")) as file:
    extra = file.read()


def extra_rule(name):
    return float(re.search(rf'output\("{re.escape(name)}", "[^"]*= ([\d.]+)"\)', extra)[1])


# Fill boxes by layer
# Metal1 to Metal5 take the kit's own box (MFil_size_x by MFil_size_y,
# MFil_space apart) where the free area is wide, and then ever smaller boxes
# at the least space (MFil.b) into the gaps between wires, down to the least
# width (MFil.a1). A routing layer of a placed block keeps only a third to a
# half of its area free in gaps of one to five um, so the kit's box alone
# leaves it far below M2.j to M4.j. No box is wider than MFil.a2, and each
# keeps MFil.c from the layer's shapes and MFil.d from TRANS. TopMetal1 and
# TopMetal2 take the kit's box alone, under their TM1Fil and TM2Fil rules of
# the same letters (their greatest width is a1, their least a). The long side
# of a box runs along the layer's routing direction.
LAYERS = {"Metal1": (8, False, "M1Fil", "MFil"), "Metal2": (10, True, "M2Fil", "MFil"), "Metal3": (30, False, "M3Fil", "MFil"),
          "Metal4": (50, True, "M4Fil", "MFil"), "Metal5": (67, False, "M5Fil", "MFil"),
          "TopMetal1": (126, True, "TM1Fil", "TM1Fil"), "TopMetal2": (134, False, "TM2Fil", "TM2Fil")}
# A gap of k routing tracks of 0.48 um leaves 0.48 k - 1.04 um for fill, so
# the gap widths follow that series (k = 6 to 8, 10, 12).
GAP_WIDTHS, GAP_LENGTHS = (4.7, 3.8, 2.8, 2.3, 1.8, 1.4), (5.0, 3.0, 2.0)
FILL, NO_FILL = 22, 23
TRANS, NO_METAL_FILL = (26, 0), (160, 0)

# Activ fill
# Activ takes the kit's box (AFil_size_x by AFil_size_y, AFil_space apart)
# only where four rows and columns of it fit, and then boxes from the
# greatest width (AFil.a) down to the least (AFil.a1), in both directions,
# at the least space (AFil.b). The free ground of a block is mostly strips
# of a few um along the outline, the rows and the blocks, where the kit's
# box would cover less than half; open ground wider than that keeps near
# the kit's density and well below the 65% of AFil.g3. The kit's table
# also holds an AFil_b of 1.0 um, which no deck reads, and the boxes keep
# the 0.42 um the extra deck checks, as the metal boxes keep M1Fil.b.
# Each box keeps AFil.c1 from Activ, AFil.c from Cont and GatPoly, AFil.e
# from TRANS, and AFil.d from either side of NWell and nBuLay edges. None
# goes into PWell:block or within AFil.i of it, so AFil.j never applies.
# The outline keeps the widest of these, as the neighbours are not known.
# The rules ask for no GatPoly filler with it (GFil.j only bounds a GatPoly
# filler that covers Activ filler), and GatPoly meets GFil.g as it is.
ACTIV, GATPOLY, CONT = 1, 5, 6
NWELL, NBULAY, PWELL_BLOCK = (31, 0), (32, 0), (46, 21)
# Widths about an eighth apart, to follow strips of any width
ACTIV_WIDTHS, ACTIV_LENGTHS = (4.5, 4.0, 3.5, 3.0, 2.6, 2.2, 1.9, 1.6, 1.3), (4.0, 3.0, 2.0)


def fill_rules(name):
    """The boxes (length, width, space) in the order placed, and the keep-outs from the layer and from TRANS."""
    _, _, rule, key = LAYERS[name]
    top_metal = key != "MFil"
    least, space = extra_rule(f"{rule}.a" if top_metal else f"{rule}.a1"), extra_rule(f"{rule}.b")
    widest = rules[f"{key}_a1" if top_metal else f"{key}_a2"]
    sides = sorted((rules[f"{key}_size_x"], rules[f"{key}_size_y"]), reverse=True)
    boxes = [(*sides, rules[f"{key}_space"])]
    if not top_metal:
        sizes = {(length, width) for width in (*GAP_WIDTHS, least) for length in (*GAP_LENGTHS, least) if length >= width}
        boxes += [(length, width, space) for length, width in sorted(sizes, key=lambda size: (-size[0] * size[1], -size[0]))]
    for length, width, gap in boxes:
        assert least <= width <= length <= widest and gap >= space
    return boxes, rules[f"{key}_c"], rules[f"{key}_d"]


def activ_rules():
    """The boxes (x, y, space) in the order placed, and the keep-outs by rule letter."""
    least, widest = extra_rule("AFil.a1"), rules["AFil_a"]
    space = extra_rule("AFil.b")
    boxes = [(rules["AFil_size_x"], rules["AFil_size_y"], rules["AFil_space"])]
    sizes = {(length, width) for width in (widest, *ACTIV_WIDTHS, least) for length in (widest, *ACTIV_LENGTHS, width) if length >= width}
    for length, width in sorted(sizes, key=lambda size: (-size[0] * size[1], -size[0])):
        boxes += [(length, width, space), (width, length, space)] if length > width else [(length, width, space)]
    for x, y, gap in boxes:
        assert least <= min(x, y) and max(x, y) <= widest and gap >= space
    return boxes, {letter: rules[f"AFil_{letter}"] for letter in ("c", "c1", "d", "e", "i")}


# Layout
started = time.time()
layout = db.Layout()
layout.read(settings["input"])
top = layout.top_cell()
if settings.get("cells"):
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(settings["cells"], options)
    assert [cell.name for cell in layout.top_cells()] == [top.name], "the replacement cells are not all placed in the input"
dbu = layout.dbu
outline = top.bbox()
print(f"fill: {top.name}, {outline.width() * dbu:.2f} x {outline.height() * dbu:.2f} um, read in {time.time() - started:.0f} s")


def units(um):
    return int(round(um / dbu))


blocks = {}
for entry in settings.get("blocks", "").split():
    cell, names = entry.split(":")
    blocks.setdefault(cell, []).extend(names.split(","))
outlines = {name: db.Region() for name in (*LAYERS, "Activ")}
for instance in top.each_inst():
    for name in blocks.get(instance.cell.name, ()):
        outlines[name].insert(instance.bbox())

# Fill cells
# A box may sit wherever its footprint (the box and half its space around it)
# lies in the free area: the outline less every shape of the layer, grown by
# what the keep-out asks beyond half the space.
layers = settings["layers"].split(",")
passes, keepouts = {}, {}
for name in layers:
    if name == "Activ":
        number, upright = ACTIV, False
        boxes, keepouts[name] = activ_rules()
    else:
        number, upright = LAYERS[name][:2]
        boxes, *keepouts[name] = fill_rules(name)
    passes[name] = []
    for at, (length, width, space) in enumerate(boxes):
        box = db.Box(0, 0, units(width), units(length)) if upright else db.Box(0, 0, units(length), units(width))
        cell_name = f"{top.name}_fill_{name}_{box.width()}x{box.height()}"
        assert not layout.has_cell(cell_name), f"{settings['input']} is filled already"
        cell = layout.create_cell(cell_name)
        cell.shapes(layout.layer(number, FILL)).insert(box)
        half = (units(space) + 1) // 2
        opening = 0 if at else 2 if name == "Activ" else 1
        passes[name].append((cell.cell_index(), box, box.enlarged(half, half), half, opening))


def shapes(indexes, area):
    region = db.Region()
    for index in indexes:
        region.insert(db.RecursiveShapeIterator(layout, top, index, area, False))
    return region


def indexes(number, datatype=None):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number and datatype in (None, layout.get_info(index).datatype)]


# Keep-outs by layer
# Each gives the distance to keep from the outline, the shapes near the tile
# with the distance to keep from each (from both sides of their edges where
# so marked), and the layer's area in the tile before the fill.
def metal_keepouts(name, here):
    number = LAYERS[name][0]
    keepout, keepout_trans = (units(distance) for distance in keepouts[name])
    reach = here.enlarged(units(10), units(10))  # beyond the widest keep-out, TM1Fil.d
    metal = shapes(indexes(number), reach)
    avoid = shapes(indexes(number, NO_FILL) + [layout.layer(*NO_METAL_FILL)], reach)
    near = [(metal, keepout, False), (avoid, 0, False), (shapes([layout.layer(*TRANS)], reach), keepout_trans, False),
            (outlines[name] & db.Region(reach), keepout, False)]
    return keepout, near, (metal & db.Region(here)).area()


def activ_keepouts(name, here):
    distance = {letter: units(value) for letter, value in keepouts[name].items()}
    measured = (shapes(indexes(ACTIV), here) & db.Region(here)).area()
    blocked = outlines[name] & db.Region(here.enlarged(units(10), units(10)))
    inset = max(distance.values())
    ground = db.Region(outline.enlarged(-inset, -inset) & here) - blocked
    if ground.is_empty():
        return inset, [], measured

    # Shapes are read only near the free ground, which leaves out the inside
    # of the blocks, but well past the widest keep-out, since the NWell edges
    # come from merged shapes.
    search = ground.sized(inset + units(10))
    near = [(shapes(indexes(ACTIV), search), distance["c1"], False),
            (shapes(indexes(GATPOLY) + indexes(CONT), search), distance["c"], False),
            (shapes([layout.layer(*NWELL), layout.layer(*NBULAY)], search), distance["d"], True),
            (shapes([layout.layer(*TRANS)], search), distance["e"], False),
            (shapes([layout.layer(*PWELL_BLOCK)], search), distance["i"], False),
            (blocked, distance["c1"], False)]
    return inset, near, measured


# Tiles
# Each tile is filled on its own, with the pattern aligned to each free piece,
# so footprints of neighbouring tiles never overlap. The kit's box goes only
# where two rows and columns of it fit (four for Activ), to keep open ground
# near the kit's density; each later pass fills what the earlier ones left.
def fill_tile(task):
    name, left, bottom = task
    here = db.Box(left, bottom, min(left + tile, outline.right), min(bottom + tile, outline.top))
    inset, near, measured = (activ_keepouts if name == "Activ" else metal_keepouts)(name, here)
    scratch = layout.create_cell("fill_scratch")
    covered, grounds = db.Region(), {}
    for index, box, footprint, half, opening in passes[name] if near else ():
        if half not in grounds:
            grow = max(inset - half, 0)
            taken = db.Region()
            for region, distance, edges in near:
                grown = max(distance - half, 0)
                taken += region.sized(grown) - region.sized(-grown) if edges else region.sized(grown)
            grounds[half] = db.Region(outline.enlarged(-grow, -grow) & here) - taken
        free = grounds[half] - covered
        if opening:
            across, up = opening * footprint.width(), opening * footprint.height()
            free = free.sized(-across, -up, 2).sized(across, up, 2)
        parts, unfilled = db.Region(), db.Region()
        rows, columns = db.Vector(footprint.width(), 0), db.Vector(0, footprint.height())
        scratch.fill_region(free, index, footprint, rows, columns, None, parts, db.Vector(), unfilled)
        covered += free - parts - unfilled
    placed = []
    for instance in scratch.each_inst():
        array = instance.cell_inst
        step = (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb) if array.is_regular_array() else ()
        placed.append((array.cell_index, array.trans.disp.x, array.trans.disp.y, *step))
    layout.delete_cell(scratch.cell_index())
    return name, measured, placed


tile = units(float(settings.get("tile_um", 200)))
tasks = [(name, left, bottom) for name in layers for left in range(outline.left, outline.right, tile)
         for bottom in range(outline.bottom, outline.top, tile)]
threads = int(settings.get("threads", 4))
before, boxes = dict.fromkeys(layers, 0.0), dict.fromkeys(layers, 0)
areas = {index: box.area() for name in layers for index, box, *_ in passes[name]}
pool = multiprocessing.get_context("fork").Pool(threads) if threads > 1 else None
for name, metal, placed in pool.imap_unordered(fill_tile, tasks) if pool else map(fill_tile, tasks):
    before[name] += metal
    for index, x, y, *step in placed:
        if step:
            ax, ay, bx, by, na, nb = step
            top.insert(db.CellInstArray(index, db.Trans(x, y), db.Vector(ax, ay), db.Vector(bx, by), na, nb))
        else:
            top.insert(db.CellInstArray(index, db.Trans(x, y)))
        boxes[name] += areas[index] * (step[4] * step[5] if step else 1)
if pool:
    pool.close()

for index in areas:
    if layout.cell(index).is_top():
        layout.delete_cell(index)
for name in layers:
    print(f"fill: {name:<9} {before[name] / outline.area():6.2%} to {(before[name] + boxes[name]) / outline.area():6.2%}")
layout.write(settings["output"])
print(f"fill: wrote {settings['output']} in {time.time() - started:.0f} s")
