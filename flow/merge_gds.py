import argparse
import sys

import klayout.db as db

PIN_DATATYPE = 251
METALS = {19, 20, 30, 40, 50, 60, 70, 80, 90}

parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cells' own layouts")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
parser.add_argument("--empty", action="append", default=[], help="masters that may stay without a layout")
arguments = parser.parse_args()

# layer map and reader settings from the platform, with the LEF files given here,
# because the technology's own LEF path counts from the DEF's folder
technology = db.Technology()
technology.load(arguments.lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments.lef
config.read_lef_with_def = False

# cells come from their layouts, never from LEF geometry
libraries = []
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# masters with no layout, which only the allowed blocks may be
used = {instance.cell.name for instance in top.each_inst()}
empty = sorted(name for name in used if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
unexpected = [name for name in empty if not any(name.startswith(prefix) for prefix in arguments.empty)]
if unexpected:
    sys.exit(f"no layout for {len(unexpected)} masters, such as {', '.join(unexpected[:5])}")

# the DEF's pins come in on the pin datatype alone; drawn metal under them joins the top's wires
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == PIN_DATATYPE and info.layer in METALS:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

written = db.SaveLayoutOptions()
written.format = "GDS2"
layout.write(arguments.gds_file, written)
print(f"wrote {arguments.gds_file}: top {top.name}, {len(used)} masters, without a layout: {', '.join(empty) or 'none'}")
