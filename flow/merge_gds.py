import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options

# the technology file names its LEF relative to the DEF's folder, so every LEF is given with its full path
config = options.lefdef_config
config.lef_files = lefs.split()
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
# cells come from their GDS, not from LEF abstracts
config.macro_resolution_mode = 2
# placement blockages and regions would land on layers that no mask has
config.produce_placement_blockages = False
config.produce_regions = False
config.via_cellname_prefix = "VIA_"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts, merged by name into the placeholders
for path in cells.split():
    layout.read(path)

allowed = re.compile(empty)
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if (cell.is_ghost_cell() or cell.is_empty()) and not allowed.fullmatch(cell.name):
        missing.append(cell.name)

# every via that the DEF routes with must have become a cell, since an unknown via is dropped with a warning only
used_vias = set()
routing = False
with open(def_file) as source:
    for line in source:
        if line.startswith(("NETS", "SPECIALNETS")):
            routing = True
        elif line.startswith(("END NETS", "END SPECIALNETS")):
            routing = False
        elif routing:
            used_vias.update(re.findall(r"\)\s+([A-Za-z_]\w*)", line))
used_vias.discard("RECT")
lost_vias = sorted(name for name in used_vias if not layout.has_cell("VIA_" + name))

# wires and vias of the top cell, counted per layer
counts = {}
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    shapes = top.shapes(layer).size()
    if shapes:
        counts[f"{info.layer}/{info.datatype}"] = shapes
instances = top.child_instances()

print(f"merge_gds: top {top.name}, {instances} instances, {len(used_vias)} vias used by the DEF")
print("merge_gds: top shapes by layer " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
if missing:
    print(f"merge_gds: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)
if lost_vias:
    print(f"merge_gds: {len(lost_vias)} vias of the DEF have no layout: {' '.join(lost_vias)}")
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"merge_gds: wrote {out}")
