import re


import pya

# inputs come from klayout -rd: def, out, top, tech (.lyt), map, lefs, gds, allow_empty
options = {name: globals()[name] for name in ("def", "out", "top", "tech", "map", "lefs", "gds", "allow_empty")}

technology = pya.Technology()
technology.load(options["tech"])
load = technology.load_layout_options
config = load.lefdef_config

# every path given in full: the technology's own LEF paths count from the DEF's
# folder, and a DEF read from elsewhere would lose its vias
config.map_file = options["map"]
config.lef_files = options["lefs"].split()
config.macro_layout_files = options["gds"].split()
config.read_lef_with_def = True
config.macro_resolution_mode = 2
load.lefdef_config = config

layout = pya.Layout()
layout.read(options["def"], load)

top = layout.cell(options["top"])
if top is None:
    raise RuntimeError(f"stream: no cell {options['top']} in {options['def']}")

# failures raise: KLayout takes sys.exit in a script for success

# a cell that came without a layout would leave a hole in the chip. Cells that two
# SRAM layouts both hold are read twice and take a suffix such as $1
allowed = re.compile(options["allow_empty"])
empty = sorted(
    cell.name
    for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.is_empty()
    and not allowed.fullmatch(re.sub(r"\$\d+$", "", cell.name))
)
if empty:
    raise RuntimeError(f"stream: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        raise RuntimeError(f"stream: a second top cell {cell.name}")

write = pya.SaveLayoutOptions()
write.format = "GDS2"
write.gds2_write_timestamps = False
layout.write(options["out"], write)
print(f"stream: {options['out']}, {layout.cells()} cells, top {top.name}")
