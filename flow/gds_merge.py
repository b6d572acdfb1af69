# GDS merge

import os
import re

import pya

DESIGN = "cottbus_dpr"
# The kit ships no layout for the SRAMs, which stay empty black boxes.
EMPTY_ALLOWED = re.compile(r"^fakeram_")


def setting(name, default):
    value = os.environ.get(name, "")
    return os.path.abspath(value) if value else default


try:
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
except NameError:
    root = os.getcwd()
platform_dir = setting("PLATFORM_DIR", os.path.join(root, "build", "platform"))
layout_dir = setting("LAYOUT_DIR", os.path.join(root, "build", "layout"))
def_file = setting("GDS_DEF", os.path.join(layout_dir, "final.def"))
gds_file = setting("GDS_OUT", os.path.join(layout_dir, "final.gds"))


def platform_file(*names):
    folders = [platform_dir, os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")]
    for folder in folders:
        path = os.path.join(folder, *names)
        if os.path.isfile(path):
            return path
    raise RuntimeError(f"gds: {os.path.join(*names)} not found in {' or '.join(folders)}")


def platform_list(name):
    # Read a list of the platform set-up, which is written as Tcl
    with open(os.path.join(platform_dir, "platform.tcl")) as handle:
        for line in handle:
            match = re.match(r"set " + name + r" \[list (.*)\]\s*$", line)
            if match:
                return re.findall(r"\{([^}]*)\}", match.group(1))
    raise RuntimeError(f"gds: {name} not set in {platform_dir}/platform.tcl")


# Take the layer map and reader options of the kit's technology
# The LEF files are named by absolute path, since the technology's own list counts
# from the DEF's folder and a DEF read from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(platform_file("KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = platform_list("platform_tech_lef") + platform_list("platform_sc_lefs") + platform_list("platform_macro_lefs")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
cell_gds = platform_list("platform_gds")
for path in [def_file] + lef_files + cell_gds:
    if not os.path.isfile(path):
        raise RuntimeError(f"gds: no file {path}")

# Read the routed DEF
print(f"gds: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(DESIGN)
if top is None:
    raise RuntimeError(f"gds: the DEF holds no cell {DESIGN}")

# Empty the cells that the LEF views made, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Load the cells' layouts
for path in cell_gds:
    print(f"gds: reading {path}")
    layout.read(path)

# Stop on a cell without a layout
used = set(top.called_cells())
missing = []
black_boxes = []
for index in sorted(used):
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    if EMPTY_ALLOWED.match(cell.name):
        black_boxes.append(cell.name)
    else:
        missing.append(cell.name)
print(f"gds: {len(used)} cells below {DESIGN}, black boxes without a layout: {', '.join(black_boxes) or 'none'}")
if missing:
    raise RuntimeError(f"gds: {len(missing)} cells have no layout: {', '.join(missing[:20])}")

# Write the design as the only top cell
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(DESIGN)
result_top.copy_tree(top)
tops = [cell.name for cell in result.top_cells()]
if tops != [DESIGN]:
    raise RuntimeError(f"gds: top cells {tops}, expected {DESIGN} alone")

# Leave the time stamps out, so that the same DEF streams to the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)
print(f"gds: wrote {gds_file}, top cell {DESIGN}, {result.cells()} cells")
