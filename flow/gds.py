# Streams one level's DEF to GDS with the kit's cell layouts and the hardened blocks merged in
import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) for the layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", action="append", default=[], help="cell library GDS")
parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
parser.add_argument("--empty", action="append", default=[], help="pattern of masters that may stay empty")
args = parser.parse_args()

misses = 0


def verdict(name, ok, text):
    global misses
    print(f"{'ok' if ok else 'MISS':<4} {name:<14} {text}")
    if not ok:
        misses += 1


def finish():
    print(f"gds merge: {misses} misses")
    sys.exit(1 if misses else 0)


# inputs
blocks = dict(item.split("=", 1) for item in args.block)
inputs = [args.def_file, args.tech, *args.lef, *args.gds, *blocks.values()]
missing = [path for path in inputs if not os.path.isfile(path)]
verdict("inputs", not missing and args.lef and args.gds, f"{len(inputs)} files, missing: {' '.join(missing) or 'none'}")
if misses:
    finish()

# What the DEF itself declares, to hold the stream against
with open(args.def_file) as file:
    def_text = file.read()
design = re.search(r"^DESIGN\s+(\S+)\s*;", def_text, re.M)
sections = {}
for match in re.finditer(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS)\s+(\d+)\s*;(.*?)^END \1", def_text, re.M | re.S):
    sections[match.group(1)] = (int(match.group(2)), match.group(3))
complete = design and {"COMPONENTS", "PINS", "NETS"} <= sections.keys() and re.search(r"^END DESIGN", def_text, re.M)
verdict("def_parsed", bool(complete), f"{args.def_file}: sections {' '.join(sections) or 'none'}")
if not complete:
    finish()
design = design.group(1)

# Vias by name wherever a wire's point is followed by one, known or not
via_names = set(re.findall(r"^\s*-\s+(\S+)", sections.get("VIAS", (0, ""))[1], re.M))
with open(args.lef[0]) as file:
    via_names |= set(re.findall(r"^VIA\s+(\S+)", file.read(), re.M))
via_uses = {}
for section in ("SPECIALNETS", "NETS"):
    body = sections.get(section, (0, ""))[1]
    for match in re.finditer(r"\)\s+(?:MASK\s+\S+\s+)?([A-Za-z_][^\s;()]*)(?:\s+F?[NSEW]\b)?(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", body):
        if match.group(1) not in ("NEW", "RECT", "VIRTUAL", "MASK"):
            count = int(match.group(2) or 1) * int(match.group(3) or 1)
            via_uses[match.group(1)] = via_uses.get(match.group(1), 0) + count
vias_in_def = sum(via_uses.values())

# DEF read: layer map from the kit's technology, our own LEF list. The
# technology's LEF paths count from the DEF's folder, and any LEF that sits
# beside the DEF would be read as well (the slice's abstract, under the
# slice's own name), so both are replaced. Every master comes in as an empty
# cell of its name, to be filled from GDS below.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
via_prefix = config.via_cellname_prefix
pin_suffix = config.pins_suffix
label_suffix = config.labels_suffix
options.lefdef_config = config
layout = db.Layout()
try:
    layout.read(args.def_file, options)
except RuntimeError as error:
    verdict("def_read", False, str(error).splitlines()[0])
    finish()
top = layout.cell(design)
verdict("def_read", top is not None, f"design {design}, dbu {layout.dbu} um")
if top is None:
    finish()

# A via that the reader can't resolve is dropped with a warning only.
streamed_vias = 0
placed = 0
for instance in top.each_inst():
    count = instance.na * instance.nb if instance.is_regular_array() else 1
    if instance.cell.name.startswith(via_prefix) and instance.cell.name[len(via_prefix):] in via_names:
        streamed_vias += count
    else:
        placed += count
unknown = sorted(set(via_uses) - via_names)
verdict("vias", streamed_vias == vias_in_def,
        f"{streamed_vias} streamed of {vias_in_def} in the DEF, unknown: {' '.join(unknown[:6]) or 'none'}")
verdict("components", placed == sections["COMPONENTS"][0], f"{placed} streamed of {sections['COMPONENTS'][0]} in the DEF")

layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
pin_names = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", sections["PINS"][1], re.M))
labels = set()
for name, index in layers.items():
    if name.endswith(label_suffix):
        labels |= {shape.text_string for shape in top.shapes(index).each() if shape.is_text()}
unlabelled = sorted(pin_names - labels)
verdict("pins", len(pin_names) == sections["PINS"][0] and not unlabelled,
        f"{len(pin_names & labels)} labelled of {sections['PINS'][0]} in the DEF, unlabelled: {' '.join(unlabelled[:6]) or 'none'}")

# Port shapes come out on the pin datatype alone. A wire of the next level up
# that ends on the port would then meet no drawn metal, so each port shape is
# also drawn where no wire covers it.
drawn = 0
for name, index in layers.items():
    if not name.endswith(pin_suffix):
        continue
    metal = layers.get(name[:-len(pin_suffix)])
    if metal is None:
        verdict("port_metal", False, f"no drawn layer for {name}")
        continue
    uncovered = db.Region(top.shapes(index)) - db.Region(top.shapes(metal))
    drawn += uncovered.count()
    top.shapes(metal).insert(uncovered)
print(f"{'':<4} {'port_metal':<14} {drawn} pieces of port shapes drawn on the metal layers")


# hardened blocks
def is_library_cell(name):
    return name in library_cells or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.empty)


def graft(source_cell, target_cell, prefix, made):
    for index in source_cell.layout().layer_indexes():
        shapes = source_cell.shapes(index)
        if not shapes.is_empty():
            target_cell.shapes(layout.layer(source_cell.layout().get_info(index))).insert(shapes)
    for instance in source_cell.each_inst():
        child = instance.cell
        if child.cell_index() not in made:
            if is_library_cell(child.name):
                target = layout.cell(child.name) or layout.create_cell(child.name)
            else:
                target = layout.create_cell(prefix + child.name)
                graft(child, target, prefix, made)
            made[child.cell_index()] = target.cell_index()
        array = instance.cell_inst.dup()
        array.cell_index = made[child.cell_index()]
        target_cell.insert(array)


libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    if library.dbu != layout.dbu:
        verdict("dbu", False, f"{path} has {library.dbu} um against {layout.dbu}")
library_cells = {cell.name for library in libraries for cell in library.each_cell()}

# A block's die outline must match the abstract that the DEF was placed with.
lef_sizes = {}
for path in args.lef:
    with open(path) as file:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", file.read(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                lef_sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
for name, path in blocks.items():
    placeholder = layout.cell(name)
    block = db.Layout()
    block.read(path)
    source = block.cell(name)
    ok = placeholder is not None and source is not None and block.dbu == layout.dbu and "DIEAREA" in layers
    verdict("block", ok, f"{name} from {path}" if ok else f"{name}: not in the DEF, or no cell of that name in {path}")
    if not ok:
        continue
    outline = layout.get_info(layers["DIEAREA"])
    die = source.dbbox_per_layer(block.layer(outline.layer, outline.datatype))
    width, height = lef_sizes.get(name, (0.0, 0.0))
    verdict("block_outline", abs(die.width() - width) < 1e-3 and abs(die.height() - height) < 1e-3,
            f"{name} die {die.width():.3f} x {die.height():.3f} um, abstract {width:.3f} x {height:.3f} um")
    graft(source, placeholder, name + "_", {})

# standard cells, from the first library that has them
filled = 0
for cell in list(layout.each_cell()):
    if not cell.is_empty() or cell.name == design:
        continue
    for library in libraries:
        source = library.cell(cell.name)
        if source is not None:
            for index in library.layer_indexes():
                cell.shapes(layout.layer(library.get_info(index))).insert(source.shapes(index))
            filled += 1
            break
verdict("cells", filled > 0, f"{filled} masters filled from {len(libraries)} libraries")

# whatever is still empty must be allowed to be
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
allowed = [name for name in empty if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.empty)]
others = [name for name in empty if name not in allowed]
print(f"{'':<4} {'black_boxes':<14} no layout in the kit, left empty: {' '.join(allowed) or 'none'}")
verdict("empty_cells", not others, f"{len(others)} other masters without layout {' '.join(others[:8])}")

if misses:
    print(f"{'':<4} {'written':<14} nothing, because of the misses above")
    finish()
for cell in layout.each_cell():
    cell.ghost_cell = False
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
written = db.Layout()
written.read(args.out)
tops = [cell.name for cell in written.top_cells()]
verdict("written", tops == [design] and written.cells() == layout.cells(),
        f"{args.out}: {written.cells()} cells, top {' '.join(tops)}")
finish()
