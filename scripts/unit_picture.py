#==============================================================================
# unit_picture.py
# Placement picture with standard cells coloured by unit
#==============================================================================

# Runs in OpenROAD's Python (openroad -python), which has odb and KLayout:
#   unit_picture.py DATABASE PICTURE [UNIT ...]

import os
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb


def fail(message):
    print("unit_picture: " + message, file=sys.stderr, flush=True)
    # A plain exit inside OpenROAD's interpreter prints a traceback
    os._exit(1)


if len(sys.argv) < 3:
    fail("usage: unit_picture.py DATABASE PICTURE [UNIT ...]")
database_path, picture_path = sys.argv[1:3]
units = sys.argv[3:] or ["ingress", "fir", "tap_bank", "sample_delay", "rotators", "window", "select",
                         "symbol_delay", "derotator", "egress", "reset_sync"]

#------------------------------------------------------------------------------
# Colours
#------------------------------------------------------------------------------

palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2",
           "#17becf", "#bcbd22", "#393b79", "#ad494a", "#637939"]
if len(units) > len(palette):
    fail("%d units for %d colours" % (len(units), len(palette)))
colours = dict(zip(units, palette))
colours["top level"] = "#a0a0a0"
colours["clock tree"] = "#000000"
colours["hold buffers"] = "#e7ba52"

#------------------------------------------------------------------------------
# Cells by unit
#------------------------------------------------------------------------------

if not os.path.isfile(database_path):
    fail("no database " + database_path)
database = odb.read_db(odb.dbDatabase.create(), database_path)
block = database.getChip().getBlock() if database and database.getChip() else None
if block is None:
    fail("no block in " + database_path)
scale = 1.0 / block.getDbUnitsPerMicron()
clock_prefixes = ("clkbuf", "clkload", "delaybuf", "sram_clock_buffer")


def unit_of(name):
    if name.startswith(clock_prefixes) or "/clkbuf" in name:
        return "clock tree"
    if name.split("/")[-1].startswith("hold"):
        return "hold buffers"
    if "/" not in name:
        return "top level"
    first = name.split("/")[0]
    if first.startswith(("phase[", "pair[")) and first.endswith("].rotator"):
        return "rotators"
    return first


# An ECO's record of edits, where given, marks its new cells on top
highlight = {}
edits_path = os.environ.get("UNIT_EDITS", "")
if edits_path:
    if not os.path.isfile(edits_path):
        fail("no edit record " + edits_path)
    with open(edits_path) as record:
        for number, line in enumerate(record, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail("%s line %d: not four fields" % (edits_path, number))
            kind, kind_object, name, detail = fields
            if kind == "cone_cell":
                highlight[name.replace("\\", "")] = "cells of the change"
            elif kind == "repair_cell" and detail.startswith("- ->"):
                highlight[name.replace("\\", "")] = "cells added by repair"
    if not highlight:
        fail("no added cells in " + edits_path)
marks = {"cells of the change": "#ff00ff", "cells added by repair": "#00c8c8"}
marked = {kind: kdb.Region() for kind in marks}
marked_counts = dict.fromkeys(marks, 0)

boxes = {unit: kdb.Region() for unit in colours}
counts = dict.fromkeys(colours, 0)
srams = []
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms()):
        continue
    if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
        unplaced += 1
        continue
    name = inst.getName().replace("\\", "")
    unit = unit_of(name)
    if unit not in colours:
        fail("cell %s belongs to unit %s, which is not listed" % (name, unit))
    box = inst.getBBox()
    shape = kdb.DBox(box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale)
    if master.isBlock():
        srams.append((unit, shape))
    else:
        boxes[unit].insert(kdb.Box.from_dbox(shape * 1000))
        counts[unit] += 1
        if name in highlight:
            kind = highlight.pop(name)
            marked[kind].insert(kdb.Box.from_dbox(shape.enlarged(0.5, 0.5) * 1000))
            marked_counts[kind] += 1

if highlight:
    fail("%d cells of the edit record are not placed, %s first" % (len(highlight), next(iter(highlight))))
for kind in marks:
    if marked_counts[kind]:
        colours[kind] = marks[kind]
        counts[kind] = marked_counts[kind]
        boxes[kind] = marked[kind]

if not sum(counts.values()):
    fail("no placed standard cells in %s (%d unplaced)" % (database_path, unplaced))
empty = [unit for unit in units if not counts[unit]]
if empty:
    fail("no cells in unit " + ", ".join(empty))

# Before the clock tree there are no tree or hold buffers to show
for kind in ("clock tree", "hold buffers"):
    if not counts[kind]:
        del colours[kind]

#------------------------------------------------------------------------------
# Layout of the picture
#------------------------------------------------------------------------------

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
die = block.getDieArea()
die_box = kdb.DBox(die.xMin() * scale, die.yMin() * scale, die.xMax() * scale, die.yMax() * scale)
layers = []


def add_layer(colour):
    index = len(layers) + 1
    layer = layout.layer(index, 0)
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % index
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    layers.append(properties)
    return top.shapes(layer)


# Outlines are drawn as filled rings, which render the same at any zoom
def ring(shape, width):
    outer = kdb.Box.from_dbox(shape * 1000)
    return kdb.Region(outer) - kdb.Region(outer.enlarged(-int(width * 1000)))


add_layer("#000000").insert(ring(die_box, 0.4))
for unit, colour in colours.items():
    add_layer(colour).insert(boxes[unit].merged())
sram_frames = {unit: add_layer(colours[unit]) for unit in sorted({unit for unit, shape in srams})}
for unit, shape in srams:
    sram_frames[unit].insert(ring(shape, 0.8))

# Legend in three columns under the die
text = add_layer("#000000")
title = "%s  %s, cells by unit (scripts/unit_picture.py)" % (block.getName(), database_path)
text.insert(kdb.Text(title, kdb.Trans(kdb.Point(0, int(die_box.top * 1000) + 3000))))
column_width = die_box.width() / 3
for position, unit in enumerate(colours):
    x = die_box.left + column_width * (position % 3)
    y = die_box.bottom - 8 - 7 * (position // 3)
    swatch = add_layer(colours[unit])
    swatch.insert(kdb.Box.from_dbox(kdb.DBox(x, y, x + 4, y + 4) * 1000))
    label = "%s  %d cells" % (unit, counts[unit])
    sram_count = sum(1 for owner, shape in srams if owner == unit)
    if sram_count:
        label += ", %d SRAMs" % sram_count
    text.insert(kdb.Text(label, kdb.Trans(kdb.Point(int((x + 6) * 1000), int((y + 2) * 1000)))))

#------------------------------------------------------------------------------
# Picture
#------------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for properties in layers:
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
rows = (len(colours) + 2) // 3
frame = kdb.DBox(die_box.left - 2, die_box.bottom - 10 - 7 * rows, die_box.right + 2, die_box.top + 8)
width = 1000
height = int(width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image(picture_path, width, height)
placed = sum(count for unit, count in counts.items() if unit not in marks)
print("%s: %d standard cells in %d units, %d of them marked as added, %d SRAMs, %d cells unplaced, %d x %d px" %
      (picture_path, placed, len([unit for unit in colours if unit not in marks]), sum(marked_counts.values()), len(srams), unplaced, width, height))
