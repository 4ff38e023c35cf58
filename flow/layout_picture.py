import re
from collections import Counter, defaultdict

import pya

# inputs come from klayout -rd: def, lefs, out, width
options = {name: globals()[name] for name in ("def", "lefs", "out", "width")}

# units by instance prefix: legend text, fill colour, prefixes
UNITS = [
    ("input buffer read", 0xEDC948, ("u_ibuf_reader", "u_ibuf0", "u_ibuf1")),
    ("estimator", 0x9C755F, ("u_est_time", "u_est_sums", "u_div_x", "u_div_y")),
    ("match, history, bin index", 0x4E79A7, ("u_match_engine", "u_history", "u_history_ram",
                                             "u_bin_index", "u_bin_even", "u_bin_odd")),
    ("pair unit", 0xB07AA1, ("u_pair_unit", "u_pending_ram")),
    ("forwarding, flow control", 0xFF9DA7, ("u_ring_fwd", "u_flow_ctrl", "u_drain_ctrl", "u_rst_core")),
    ("registers", 0xA0CBE8, ("u_cfg_regs",)),
    ("sensor interface, clk_sns", 0xF28E2B, ("u_sns_if", "u_rst_sns")),
    ("receiver west, clk_rxu", 0x59A14F, ("u_ring_rxu", "u_rx_fifo_rxu", "u_rst_rxu")),
    ("receiver east, clk_rxd", 0x8CD17D, ("u_ring_rxd", "u_rx_fifo_rxd", "u_rst_rxd")),
    ("transmit, clk_tx", 0xE15759, ("u_ring_tx", "u_tx_fifo_coin", "u_tx_fifo_pair",
                                    "u_coin_fifo", "u_pair_fifo", "u_rst_tx")),
    ("clock and reset trees", 0x6F6F6F, ()),
]
TREES = len(UNITS) - 1
TREE_NAME = re.compile(r"clkbuf_|clk_core_|reset_(core|sns|rxu|rxd|tx)_")

# spare cell groups are drawn as frames of their own, not as part of a unit
SPARES = "spares"
SPARE_NAME = re.compile(r"(spare_\d+)_")

# legend columns: heading and units
LEGEND = [
    ("clk_core", (0, 1, 2)),
    ("", (3, 4, 5, TREES, SPARES)),
    ("other clocks", (6, 7, 8, 9)),
]

MACROS = {
    "u_ibuf0": "input buffer 0",
    "u_ibuf1": "input buffer 1",
    "u_history_ram": "history",
    "u_bin_even": "bin index\neven",
    "u_bin_odd": "bin index\nodd",
    "u_pending_ram": "pending pair",
    "u_coin_fifo": "coincidence FIFO",
    "u_pair_fifo": "pair FIFO",
}

# port groups: name prefix, label, unit
PORTS = [
    ("sns", "sensor in", 6),
    ("rxu", "rxu in", 7),
    ("txu", "txu out", 9),
    ("rxd", "rxd in", 8),
    ("txd", "txd out", 9),
    ("cfg", "cfg", 5),
    ("clk", "clk, rst", TREES),
    ("rst", "clk, rst", TREES),
    ("por", "clk, rst", TREES),
    ("scan", "scan, pm", TREES),
    ("pm", "scan, pm", TREES),
]

SKIPPED_MASTER = re.compile(r"sg13g2_(fill|decap)_\d+")

# placement, pins and the keep-out from the DEF; no routing
load = pya.LoadLayoutOptions()
config = load.lefdef_config
config.lef_files = options["lefs"].split()
config.read_lef_with_def = True
config.macro_resolution_mode = 1
config.instance_property_name = 1
config.pin_property_name = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
for produce in ("routing", "special_routing", "via_geometry", "fills", "obstructions",
                "lef_pins", "labels", "lef_labels", "regions"):
    setattr(config, f"produce_{produce}", False)
load.lefdef_config = config

design = pya.Layout()
design.read(options["def"], load)
top = design.top_cell()
die = top.bbox()
dbu = design.dbu
um = round(1 / dbu)

boxes = {}
macros = {}
spares = defaultdict(pya.Box)
for instance in top.each_inst():
    master = instance.cell.name
    if instance.property(1) is None or SKIPPED_MASTER.fullmatch(master):
        continue
    name = instance.property(1).replace("\\", "")
    spare = SPARE_NAME.match(name)
    if master.startswith("RM_IHPSG13_"):
        macros[name.split(".")[0]] = instance.bbox()
    elif spare:
        spares[spare.group(1)] += instance.bbox()
    else:
        boxes[name] = instance.bbox()

missing = sorted(set(MACROS) - set(macros))
if missing:
    raise RuntimeError(f"picture: no macro for {', '.join(missing)}")
if not spares:
    raise RuntimeError("picture: no spare cells")

keepout = pya.Region()
port_spans = {}
for index in design.layer_indexes():
    layer_name = design.get_info(index).name
    if layer_name == "PLACEMENT_BLK":
        keepout.insert(top.begin_shapes_rec(index))
    elif layer_name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            prefix = str(shape.property(1)).split("_")[0]
            port_spans[prefix] = port_spans.get(prefix, pya.Box()) + shape.bbox()
if keepout.is_empty():
    raise RuntimeError("picture: no placement blockage for the keep-out")
missing = sorted({prefix for prefix, _, _ in PORTS} - set(port_spans))
if missing:
    raise RuntimeError(f"picture: no ports named {', '.join(prefix + '_*' for prefix in missing)}")

# connections of each net, without scan and clock pins; wide nets carry no unit
NETWORK_PINS = {"SCD", "SCE", "CLK", "RESET_B", "GATE"}
MAX_FANOUT = 24
nets = []
with open(options["def"]) as text:
    for line in text:
        if line.startswith("NETS "):
            break
    members = None
    for line in text:
        if line.startswith("END NETS"):
            break
        statement = line.strip()
        if statement.startswith("- "):
            members = []
            nets.append(members)
            statement = statement[2:].partition(" ")[2]
        if members is None:
            continue
        head, plus, _ = statement.partition("+")
        for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if cell != "PIN" and pin not in NETWORK_PINS:
                members.append(cell.replace("\\", ""))
        if plus or statement.endswith(";"):
            members = None
if not nets:
    raise RuntimeError(f"picture: no nets in {options['def']}")

# a cell takes the unit of its instance name, or else the unit that most of its
# neighbours took, one net further out each round
unit_of_prefix = {prefix: index for index, (_, _, prefixes) in enumerate(UNITS) for prefix in prefixes}
unit = {}
for name in boxes:
    if TREE_NAME.match(name):
        unit[name] = TREES
    elif name.split(".")[0] in unit_of_prefix:
        unit[name] = unit_of_prefix[name.split(".")[0]]
found = {name.split(".")[0] for name in boxes} | set(macros)
missing = sorted(set(unit_of_prefix) - found)
if missing:
    raise RuntimeError(f"picture: no cells named {', '.join(prefix + '.*' for prefix in missing)}")

cell_nets = defaultdict(list)
for members in nets:
    if 2 <= len(members) <= MAX_FANOUT:
        for member in members:
            if member in boxes:
                cell_nets[member].append(members)

while True:
    votes = defaultdict(Counter)
    for name, connected in cell_nets.items():
        if name in unit:
            continue
        for members in connected:
            for member in members:
                if member in unit and unit[member] != TREES:
                    votes[name][unit[member]] += 1
    if not votes:
        break
    for name, counts in votes.items():
        unit[name] = counts.most_common(1)[0][0]

# the picture is a layout of its own, drawn by a layout view
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
font = pya.TextGenerator.default_generator()
TEXT = 30 * um
GAP = 12 * um
# the built-in font has capitals only, 0.7 um high at magnification 1
FONT_HEIGHT = 0.7
DIE_LAYER, CELL_LAYER, MACRO_LAYER, KEEPOUT_LAYER, SPARE_LAYER, TEXT_LAYER = 1, 10, 40, 60, 65, 70


def draw(number, shapes):
    canvas.shapes(picture.layer(number, 0)).insert(shapes)


def words(text, x, y, anchor="left", rotation=pya.Trans.R0):
    glyphs = pya.Region()
    for row, line in enumerate(text.split("\n")):
        line_glyphs = font.text(line, dbu, TEXT / um / FONT_HEIGHT)
        box = line_glyphs.bbox()
        glyphs.insert(line_glyphs.moved(-box.width() // 2 if anchor == "centre" else 0, -row * TEXT * 3 // 2))
    box = glyphs.bbox()
    if anchor == "centre":
        glyphs.move(0, -box.center().y)
    return glyphs.transformed(pya.Trans(rotation, x, y))


# die, cells by unit, closed over the gaps between cells
draw(DIE_LAYER, die)
CLOSING = 5 * um
for index in range(len(UNITS)):
    cells = pya.Region([box for name, box in boxes.items() if unit.get(name, TREES) == index])
    draw(CELL_LAYER + index, cells.sized(CLOSING).sized(-CLOSING))

# macros and keep-out, labelled
labels = pya.Region()
for instance, box in macros.items():
    draw(MACRO_LAYER + unit_of_prefix[instance], box)
    labels.insert(words(MACROS.get(instance, instance), box.center().x, box.center().y, "centre"))
draw(KEEPOUT_LAYER, keepout)
labels.insert(words("keep-out", keepout.bbox().center().x, keepout.bbox().center().y, "centre"))

# spare groups, each drawn wider than its two rows so that it shows at README size
SPARE_MARGIN = 8 * um
for box in spares.values():
    draw(SPARE_LAYER, box.enlarged(SPARE_MARGIN, SPARE_MARGIN))

# port groups as bars outside the die edge, labelled beyond them
BAR = 12 * um
labelled = {}
for prefix, label, index in PORTS:
    span = port_spans[prefix]
    if span.left <= die.left:
        bar = pya.Box(die.left - GAP - BAR, span.bottom, die.left - GAP, span.top)
    elif span.right >= die.right:
        bar = pya.Box(die.right + GAP, span.bottom, die.right + GAP + BAR, span.top)
    elif span.bottom <= die.bottom:
        bar = pya.Box(span.left, die.bottom - GAP - BAR, span.right, die.bottom - GAP)
    else:
        bar = pya.Box(span.left, die.top + GAP, span.right, die.top + GAP + BAR)
    draw(CELL_LAYER + index, bar)
    labelled[label] = labelled.get(label, pya.Box()) + bar

# a label that would touch its neighbour moves one line further out
placed = pya.Region()
for label, bar in labelled.items():
    centre = bar.center()
    for line in range(3):
        out = GAP + TEXT // 2 + line * TEXT * 3 // 2
        if bar.right < die.left:
            glyphs = words(label, bar.left - out, centre.y, "centre", pya.Trans.R90)
        elif bar.left > die.right:
            glyphs = words(label, bar.right + out, centre.y, "centre", pya.Trans.R270)
        elif bar.top < die.bottom:
            glyphs = words(label, centre.x, bar.bottom - out, "centre")
        else:
            glyphs = words(label, centre.x, bar.top + out, "centre")
        if placed.interacting(pya.Region(glyphs.bbox().enlarged(GAP, GAP))).is_empty():
            break
    placed.insert(glyphs.bbox())
    labels.insert(glyphs)
draw(TEXT_LAYER, labels)

# legend under the die
legend = pya.Region()
ROW = TEXT * 5 // 3
column_width = die.width() // len(LEGEND)
legend_top = canvas.bbox().bottom - 2 * TEXT
for column, (heading, members) in enumerate(LEGEND):
    x = die.left + column * column_width
    legend.insert(words(heading, x, legend_top - TEXT))
    for row, index in enumerate(members):
        y = legend_top - (row + 2) * ROW
        if index == SPARES:
            draw(SPARE_LAYER, pya.Box(x, y, x + TEXT, y + TEXT))
            legend.insert(words(f"spare cells, {len(spares)} groups", x + TEXT * 3 // 2, y))
            continue
        draw(CELL_LAYER + index, pya.Box(x, y, x + TEXT, y + TEXT))
        legend.insert(words(UNITS[index][0], x + TEXT * 3 // 2, y))
draw(TEXT_LAYER, legend)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.clear_layers()


def show(number, fill, frame, dither=0, width=1):
    properties = pya.LayerProperties()
    properties.source = f"{number}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# macros take a pale shade of their unit's colour
def pale(colour):
    return sum(round(((colour >> shift) & 0xFF) * 0.4 + 0xFF * 0.6) << shift for shift in (16, 8, 0))


show(DIE_LAYER, 0xF4F4F4, 0x404040)
for index, (_, colour, _) in enumerate(UNITS):
    show(CELL_LAYER + index, colour, colour, 0, 0)
for index, (_, colour, _) in enumerate(UNITS):
    show(MACRO_LAYER + index, pale(colour), 0x202020, 0, 2)
show(KEEPOUT_LAYER, 0xC8C8C8, 0x202020, 5, 2)
show(SPARE_LAYER, 0x000000, 0x000000, 0, 1)
show(TEXT_LAYER, 0x000000, 0x000000, 0, 0)
view.max_hier()

frame = canvas.bbox().enlarged(GAP, GAP)
width = int(options["width"])
height = round(width * frame.height() / frame.width())
view.save_image_with_options(options["out"], width, height, 0, 3, 0, frame.to_dtype(dbu), False)
print(f"picture: {options['out']}, {width} by {height}, {len(boxes)} cells, "
      f"{sum(1 for name in boxes if name not in unit)} without a unit, {len(spares)} spare groups")
