import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
parser.add_argument("--empty", nargs="*", default=[], help="macros that have no layout in the kit")
parser.add_argument("--report", default=os.environ.get("REPORT"))
args = parser.parse_args()

lines = [f"layout read back: {args.gds} against {args.lef}"]
failures = 0


def result(ok, text):
    global failures
    failures += 0 if ok else 1
    lines.append(("pass " if ok else "FAIL ") + text)


def finish():
    lines.append(f"PASS gds: {args.top} layout matches its abstract" if failures == 0
                 else f"FAIL gds: {failures} items")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if failures == 0 else 1)


def layer_shapes(layout, cell, names, suffix):
    """{layer name: region of the cell's own shapes} for the map's layers named *suffix"""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), "")
        if name.endswith(suffix) and not cell.shapes(index).is_empty():
            found[name[: len(name) - len(suffix)]] = db.Region(cell.shapes(index))
    return found


def labels(layout, cell, names):
    """{(layer, text)} of the cell's own labels"""
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), "")
        if name.endswith(".LABEL"):
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    found.add((name[: -len(".LABEL")], shape.text_string))
    return found


technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False

# A GDS layer has only its numbers, so the names come from the map that
# also places the LEF's shapes.
names = {}
for entry in options.lefdef_config.layer_map.to_string().splitlines():
    name, _, numbers = entry.partition(" : ")
    layer, _, datatype = numbers.partition("/")
    names[(int(layer), int(datatype))] = name.strip()

# the layout: one top cell of the level's name, every cell drawn
layout = db.Layout()
layout.read(args.gds, options)
tops = layout.top_cells()
result(len(tops) == 1 and tops[0].name == args.top,
       f"top cells {[cell.name for cell in tops]}, expected {args.top}")
top = layout.cell(args.top)
if top is None:
    finish()
shapes = sum(cell.shapes(index).size() for cell in layout.each_cell() for index in layout.layer_indexes())
empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty()})
unexpected = [name for name in empty if name not in args.empty]
result(shapes > 0 and not unexpected,
       f"{layout.cells()} cells holding {shapes} shapes, empty cells {empty or 'none'}"
       + (" (no layout in the kit)" if empty and not unexpected else ""))

# The LEF is read through the same layer map, so its outline and pins land
# on the layers that the layout uses for the die and the pins.
abstract = db.Layout()
abstract.read(args.lef, options)
macro = abstract.cell(args.top)
if macro is None:
    result(False, f"{args.lef} holds no macro {args.top}")
    finish()

die = layer_shapes(layout, top, names, "").get("DIEAREA")
outline = layer_shapes(abstract, macro, names, "").get("DIEAREA")
if die is None or outline is None:
    result(False, "no die area in " + ("the layout" if die is None else "the abstract"))
else:
    die_box = die.bbox().to_dtype(layout.dbu)
    outline_box = outline.bbox().to_dtype(abstract.dbu)
    result(die.count() == 1 and die_box == outline_box,
           f"die {die_box.width():.3f} x {die_box.height():.3f} um, abstract {outline_box.width():.3f} x {outline_box.height():.3f} um")

# every pin shape of the abstract lies on the layout's pin shapes of its layer
layout_pins = layer_shapes(layout, top, names, ".PIN")
abstract_pins = layer_shapes(abstract, macro, names, ".PIN")
outside = []
for name, region in abstract_pins.items():
    wanted = region.transformed(db.ICplxTrans(abstract.dbu / layout.dbu))
    missing = wanted - layout_pins.get(name, db.Region())
    if not missing.is_empty():
        outside.append(f"{name}: {missing.count()} shapes")
count = sum(region.count() for region in abstract_pins.values())
result(count > 0 and not outside,
       f"{count} pin shapes of the abstract on {sorted(abstract_pins)}, {len(outside)} layers with shapes off the layout's pins")
for item in outside[:5]:
    lines.append(f"    {item}")

# the same pin names on the same layers
layout_labels = labels(layout, top, names)
abstract_labels = labels(abstract, macro, names)
only_layout = sorted(layout_labels - abstract_labels)
only_abstract = sorted(abstract_labels - layout_labels)
by_layer = {}
for layer, _ in layout_labels:
    by_layer[layer] = by_layer.get(layer, 0) + 1
result(layout_labels and not only_layout and not only_abstract,
       f"{len(layout_labels)} pin labels ({', '.join(f'{k} {v}' for k, v in sorted(by_layer.items()))}), "
       f"{len(only_layout)} only in the layout, {len(only_abstract)} only in the abstract")
for layer, text in (only_layout + only_abstract)[:5]:
    lines.append(f"    {text} on {layer}")

finish()
