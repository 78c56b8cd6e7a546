# layout picture for the README: signal metal from the GDS, macros, keep-out
# and pin sides from the DEF beside it (PICTURE_DEF), no supply straps
import os
import re
import klayout.db as db
import klayout.lay as lay

gds = os.environ["PICTURE_GDS"]
png = os.environ["PICTURE_PNG"]
def_file = os.environ.get("PICTURE_DEF", os.path.splitext(gds)[0] + ".def")
width_px = int(os.environ.get("PICTURE_WIDTH", "800"))
project = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
lef_dir = os.path.join(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")), "lef")

# macro groups by instance name, in the order the floorplan tells them apart
uses = [
    ("record headers", "fakeram_256x128", r"hdr|header", "#e0c040"),
    ("write data", "fakeram_256x128", r"wdata|write_?data|wd[][_.]", "#60c0ff"),
    ("log buffer", "fakeram_256x128", r"log", "#ff8060"),
    ("epoch table", "fakeram7_256x34", r"", "#c080ff"),
    ("payload", "fakeregfile_128x64", r"", "#60e080"),
    ("flush queues", "fakeregfile_64x64", r"", "#60e0e0"),
]
interfaces = [
    ("fabric links", r"^fab_", "#60c0ff"),
    ("memory-controller channels", r"^mc_", "#ff8060"),
    ("clk_core", r"^(clk_core|rst_core_n)$", "#ffffff"),
    ("register port", r"^(reg_|clk_reg$|rst_reg_n$|scan_en$|test_mode$)", "#e0c040"),
    ("scan chains", r"^scan_(in|out)", "#60e080"),
]
signal_layers = {19: "#505050", 20: "#30407a", 30: "#306030", 40: "#6a5030", 50: "#6a3030", 60: "#553070", 70: "#306a6a"}


def macro_size(master):
    with open(os.path.join(lef_dir, master + ".lef")) as stream:
        for line in stream:
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise SystemExit(f"picture: no SIZE for {master} in {lef_dir}")


def read_def(path):
    macros, pins = [], []
    dbu, die, section, sizes, pin = 1000.0, None, "", {}, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
                die = db.DBox(values[0], values[1], values[2], values[3])
            elif line.startswith(("COMPONENTS", "PINS")):
                section = line.split()[0]
            elif line.startswith("END PINS"):
                break
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (fake\S+) .*\( (-?\d+) (-?\d+) \)", line)
                if match:
                    name, master, x, y = match.groups()
                    if master not in sizes:
                        sizes[master] = macro_size(master)
                    w, h = sizes[master]
                    x, y = float(x) / dbu, float(y) / dbu
                    macros.append((name.replace("\\", ""), master, db.DBox(x, y, x + w, y + h)))
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    pin = match.group(1)
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin:
                    pins.append((pin, float(match.group(1)) / dbu, float(match.group(2)) / dbu))
                    pin = None
    if die is None:
        raise SystemExit(f"picture: no DIEAREA in {path}")
    return die, macros, pins


def keepout_box():
    with open(os.path.join(project, "flow", "floorplan", "outline.mk")) as stream:
        for line in stream:
            match = re.match(r"export KEEPOUT_AREA\s*=\s*(.*)", line)
            if match:
                return db.DBox(*[float(value) for value in match.group(1).split()])
    raise SystemExit("picture: no KEEPOUT_AREA in outline.mk")


die, macros, pins = read_def(def_file)
keepout = keepout_box()

view = lay.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in signal_layers and info.datatype == 0:
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = props.frame_color = int(signal_layers[info.layer][1:], 16)
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)

# Overlay shapes go on layers of their own in the loaded copy, above the metal.
# Each colour is a layer, so a group's outline and its label share one.
overlay_number = [1000]
overlay_layers = {}


def overlay(kind, colour, pattern):
    key = (kind, colour)
    if key not in overlay_layers:
        overlay_number[0] += 1
        index = layout.layer(db.LayerInfo(overlay_number[0], 0))
        props = lay.LayerPropertiesNode()
        props.source = f"{overlay_number[0]}/0@1"
        props.fill_color = props.frame_color = int(colour[1:], 16)
        props.dither_pattern = pattern
        props.width = 2 if kind == "outline" else 1
        view.insert_layer(view.end_layers(), props)
        overlay_layers[key] = index
    return top.shapes(overlay_layers[key])


generator = db.TextGenerator.default_generator()
labels = []


def text_region(text, height, rotated):
    region = db.Region()
    lines = text.split("\n")
    for number, line in enumerate(lines):
        part = generator.text(line, layout.dbu, height / generator.dheight())
        part.move(0, int(round((len(lines) - 1 - number) * 1.3 * height / layout.dbu)))
        region += part
    if rotated:
        region = region.transformed(db.Trans(db.Trans.R90))
    return region


def label(text, center, colour, room=None, height=7.0, rotated=None, above=False):
    """a label centred on a point (or starting there, above), turned or made smaller to fit room"""
    choices = [(height, False), (height, True), (0.75 * height, True), (0.6 * height, True)]
    if rotated is not None:
        choices = [(height, rotated)]
    for size, turn in choices:
        region = text_region(text, size, turn)
        box = region.bbox().to_dtype(layout.dbu)
        if room is None or (box.width() <= room.width() - 2 and box.height() <= room.height() - 2):
            break
    lift = box.height() / 2 if above else 0
    shift = db.DVector(center.x - box.center().x, center.y + lift - box.center().y)
    region.move(int(round(shift.x / layout.dbu)), int(round(shift.y / layout.dbu)))
    box = box.moved(shift)
    overlay("backdrop", "#000000", 0).insert(box.enlarged(1.2, 1.2))
    overlay("text", colour, 0).insert(region)
    labels.append(box.enlarged(1.2, 1.2))
    return box


# macros, outlined, one label for each group of neighbours
placed = set()
for use, master, pattern, colour in uses:
    members = [(name, box) for name, macro_master, box in macros
               if macro_master == master and name not in placed and (not pattern or re.search(pattern, name, re.I))]
    placed.update(name for name, _ in members)
    groups = []
    for name, box in sorted(members, key=lambda member: (member[1].bottom, member[1].left)):
        for group in groups:
            if any(box.enlarged(12, 12).overlaps(other) for other in group):
                group.append(box)
                break
        else:
            groups.append([box])
    for group in groups:
        extent = db.DBox()
        for box in group:
            overlay("outline", colour, 1).insert(box)
            extent += box
        label(use, extent.center(), colour, extent)

# keep-out
overlay("outline", "#ffffff", 1).insert(keepout)
overlay("hatch", "#808080", 5).insert(keepout)
label("keep-out\n(PLL)", keepout.center(), "#ffffff", keepout)

# pin sides: a bar outside the die over each interface's span, labelled in the margin
bar = 3.0
gap = 2.0
tier = {"register port": 1}
for name, pattern, colour in interfaces:
    points = [(x, y) for pin, x, y in pins if re.search(pattern, pin)]
    if not points:
        continue
    x, y = points[0]
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom}
    side = min(distances, key=distances.get)
    offset = gap + tier.get(name, 0) * (bar + gap)
    if side in ("west", "east"):
        low, high = min(y for _, y in points) - 1, max(y for _, y in points) + 1
        x0 = die.left - offset - bar if side == "west" else die.right + offset
        box = db.DBox(x0, low, x0 + bar, high)
        outside = x0 - gap - 4 if side == "west" else x0 + bar + gap + 4
        if high - low < 10:
            # the clock pins are too short a span, so their label runs up from them
            label(name, db.DPoint(outside, high + gap), colour, rotated=True, above=True)
        else:
            label(name, db.DPoint(outside, (low + high) / 2), colour, rotated=True)
    else:
        low, high = min(x for x, _ in points) - 1, max(x for x, _ in points) + 1
        y0 = die.bottom - offset - bar
        box = db.DBox(low, y0, high, y0 + bar)
        if name == "scan chains":
            label(name, db.DPoint(low + 0.15 * (high - low), y0 - 2 * bar - 2 * gap - 4), colour, rotated=False)
        else:
            label(name, db.DPoint((low + high) / 2, y0 - gap - 4), colour, rotated=False)
    overlay("bar", colour, 0).insert(box)
    labels.append(box)

# die edge
overlay("outline", "#c0c0c0", 1).insert(die)

# the view holds the die and every label with a margin, so nothing is cut off
frame = db.DBox(die)
for box in labels:
    frame += box
frame = frame.enlarged(4, 4)
height_px = int(round(width_px * frame.height() / frame.width()))
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.zoom_box(frame)
view.save_image_with_options(png, width_px, height_px, 0, 2, 0, frame, False)
