import argparse
import re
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

# the DEF reader mirrors an FS block about the x axis without moving it up by its height, so
# every block (a master that is not a standard cell) is placed again from the DEF: its LEF box,
# turned as the DEF says, with its lower left corner at the DEF's location
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}
STANDARD = re.compile(r"_ASAP7_75t_[A-Z]+$")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["ORIGIN"] and (float(words[1]), float(words[2])) != (0.0, 0.0):
                    sys.exit(f"{path}: {macro} has an origin off 0 0, which the placement below does not handle")
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_blocks(path):
    units = None
    blocks = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match and not STANDARD.search(match.group(2)):
                    blocks.append((match.group(1), match.group(2), int(match.group(3)) / units,
                                   int(match.group(4)) / units, match.group(5)))
    return blocks


sizes = lef_sizes(arguments.lef)
blocks = def_blocks(arguments.def_file)
for master in sorted({block[1] for block in blocks}):
    cell = layout.cell(master)
    if cell is None:
        sys.exit(f"the layout has no cell {master}")
    if master not in sizes:
        sys.exit(f"no LEF gives the size of {master}")
    width, height = sizes[master]
    wanted = []
    for name, _, x, y, orientation in [block for block in blocks if block[1] == master]:
        rotation, mirror = ORIENTATIONS[orientation]
        turned = db.DBox(0, 0, width, height).transformed(db.DTrans(rotation, mirror, 0, 0))
        wanted.append(db.DCplxTrans(db.DTrans(rotation, mirror, x - turned.left, y - turned.bottom)))
    placed = [instance for instance in top.each_inst() if instance.cell.name == master]
    have = sorted(str(instance.dcplx_trans) for instance in placed)
    if have != sorted(str(trans) for trans in wanted):
        for instance in placed:
            instance.delete()
        for trans in wanted:
            top.insert(db.DCellInstArray(cell.cell_index(), trans))
        print(f"placed {len(wanted)} instance(s) of {master} again from the DEF: "
              f"{sum(1 for trans in have if trans not in {str(w) for w in wanted})} stood elsewhere")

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

# no time stamps, so that the same layout always gives the same file and the same checksum
written = db.SaveLayoutOptions()
written.format = "GDS2"
written.gds2_write_timestamps = False
layout.write(arguments.gds_file, written)
print(f"wrote {arguments.gds_file}: top {top.name}, {len(used)} masters, without a layout: {', '.join(empty) or 'none'}")
