import re
import sys

import klayout.db as db
import klayout.lay as lay

USAGE = "usage: layout_picture.py [--spares STATES] DEF OUT.png LEF..."

# LAYERS
# One drawing layer a kind of object, each with its own colour.
KINDS = {
    "die": (1, 0xffffff, 0x404040, 1),
    "keepout": (2, 0x9a8aa0, 0x6a5a70, 2),
    "cell": (3, 0x2f5fd0, 0x2f5fd0, 0),
    "memory": (4, 0xc8dc6e, 0x5a6a20, 0),
    "pin": (5, 0xe03020, 0xe03020, 0),
    "spare_used": (7, 0xff8c00, 0x000000, 0),
    "spare_left": (8, 0x20b040, 0x000000, 0),
    "label_box": (9, 0xffffff, 0x000000, 0),
    "label": (6, 0x000000, 0x000000, 0),
}

# Spacers, well taps, antenna diodes and decaps carry no logic and would
# fill the channels with colour.
SKIPPED = re.compile(r"sg13g2_(fill|decap|antenna)")

MEMORY_NAMES = {
    "u_slot_buffer_0": "slot buffer 0",
    "u_slot_buffer_1": "slot buffer 1",
    "u_slot_buffer_2": "slot buffer 2",
    "u_slot_buffer_3": "slot buffer 3",
    "u_state_metric_0": "window 0",
    "u_state_metric_1": "window 1",
    "u_extrinsic": "extrinsic",
    "u_llr_buffer_0": "LLR buffer 0",
    "u_llr_buffer_1": "LLR buffer 1",
}


def read_sizes(lef_files):
    sizes = {}
    blocks = set()
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"] and words[1:2] == ["BLOCK"]:
                    blocks.add(macro)
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes, blocks


def read_def(path):
    units = 1000
    die = None
    components = []
    pins = []
    blockages = []
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                record, pending = pending, ""
                if section == "COMPONENTS":
                    match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name, master, int(x) / units, int(y) / units, orient))
                elif section == "PINS":
                    if "USE POWER" in record or "USE GROUND" in record:
                        continue
                    layer = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
                    place = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", record)
                    if layer and place:
                        pins.append((int(place.group(1)) / units, int(place.group(2)) / units))
                elif section == "BLOCKAGES" and "PLACEMENT" in record:
                    numbers = [int(value) for value in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)[0]]
                    blockages.append([value / units for value in numbers])
    if die is None:
        raise SystemExit(f"layout_picture: no DIEAREA in {path}")
    return die, components, pins, blockages


def main(argv):
    spare_states = {}
    if argv[1:2] == ["--spares"]:
        with open(argv[2]) as handle:
            for line in handle:
                name, group, _kind, state = line.split()
                spare_states[name] = (group, state)
        argv = argv[:1] + argv[3:]
    if len(argv) < 4:
        raise SystemExit(USAGE)
    def_path, png_path, lef_files = argv[1], argv[2], argv[3:]
    sizes, blocks = read_sizes(lef_files)
    die, components, pins, blockages = read_def(def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("asmrx")
    layers = {kind: layout.layer(number, 0) for kind, (number, *_rest) in KINDS.items()}

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    top.shapes(layers["die"]).insert(box(*die))

    # The keep-out is the placement blockage in the die's north-east corner.
    for x0, y0, x1, y1 in blockages:
        if abs(x1 - die[2]) < 0.01 and abs(y1 - die[3]) < 0.01:
            top.shapes(layers["keepout"]).insert(box(x0, y0, x1, y1))

    cells = memories = 0
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit(f"layout_picture: no size for {master}")
        if SKIPPED.match(master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master in blocks:
            top.shapes(layers["memory"]).insert(box(x, y, x + width, y + height))
            label = next((text for key, text in MEMORY_NAMES.items() if key + "." in name + "."), name)
            text = db.DText(label, db.DTrans(x + width / 2, y + height / 2))
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(layers["label"]).insert(text)
            memories += 1
        else:
            top.shapes(layers["cell"]).insert(box(x, y, x + width, y + height))
            cells += 1
    if memories != 9:
        raise SystemExit(f"layout_picture: {memories} memories drawn, 9 expected")

    # Spare cells are drawn 12 um square, orange where a change uses them
    # and green where they are left, with each group named in a box beside
    # its cells.
    groups = {}
    spares = 0
    for name, master, x, y, orient in components:
        if name not in spare_states:
            continue
        group, state = spare_states[name]
        top.shapes(layers["spare_" + state]).insert(box(x - 6, y - 6, x + 6, y + 6))
        groups.setdefault(group, []).append((x, y))
        spares += 1
    if len(spare_states) != spares:
        raise SystemExit(f"layout_picture: {len(spare_states) - spares} spares of the list are not in {def_path}")
    for group, places in groups.items():
        x = max(place[0] for place in places) + 20
        y = sum(place[1] for place in places) / len(places)
        label = f"{group} spares"
        top.shapes(layers["label_box"]).insert(box(x - 8, y - 24, x + 32 * len(label) + 8, y + 24))
        text = db.DText(label, db.DTrans(x, y))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["label"]).insert(text)

    # Pins are drawn 8 um square so that they show at the picture's scale.
    for x, y in pins:
        top.shapes(layers["pin"]).insert(box(x - 4, y - 4, x + 4, y + 4))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("default-text-size", "40")
    view.set_config("show-text-origins", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame, dither in KINDS.values():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(box(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20))
    width = 1600
    height = int(width * (die[3] - die[1] + 40) / (die[2] - die[0] + 40))
    view.save_image(png_path, width, height)
    print(f"layout_picture: {cells} cells, {memories} memories, {spares} spares and {len(pins)} pins drawn to {png_path}")


if __name__ == "__main__":
    main(sys.argv)
