#!/usr/bin/env python3
"""Draw a placed top from its DEF with the standard cells coloured by the unit that they belong to."""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# units by instance prefix, in the order of the legend
UNITS = [
    ("dispatch", "task dispatch", 0xE6194B, ["u_dispatch."]),
    ("merge", "tuple merge", 0xF58231, ["u_merge."]),
    ("registers", "core and cfg registers", 0xFFE119, ["u_registers.", "u_cfg."]),
    ("crossbar", "read crossbar", 0x3CB44B, ["u_cache.u_crossbar."]),
    ("refill", "cache refill", 0x42D4F4, ["u_cache.u_refill."]),
    ("tags", "cache tags", 0x4363D8, ["u_cache.u_tags."]),
    ("streams", "read streams", 0xB15CFF, ["u_cache.g_stream[", "u_cache.u_run_address."]),
    ("noc", "NoC stages", 0xAAFFC3, ["u_noc_stage0.", "u_noc_stage1."]),
]
HOLD = ("hold", "hold buffers", 0xFFFFFF)
CLOCK = ("clock", "clock buffers", 0xFF4FD8)
OTHER = ("other", "other cells", 0x6E6E6E)
CLOCK_NAME = re.compile(r"clk(buf|load|bal)_")
HOLD_NAME = re.compile(r"hold\d")
GLOBAL_PORTS = ["rst_core_n", "rst_cfg_n", "scan_en", "test_mode"]
GLOBAL_CELLS = ("u_reset_core.", "u_reset_cfg.")

BACKGROUND = 0x000000
OUTLINE = 0xB4B4B4
MACRO_FILL = 0x202028


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """Size, class and pin directions of every macro."""
    macros = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "class": "", "inputs": set(), "outputs": set()}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] == "INPUT":
                        macro["inputs"].add(pin)
                    elif words[1] == "OUTPUT":
                        macro["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in macros and macros[words[1]] is macro:
                    macro = None
    return macros


def corners(text):
    """Lower left and upper right corners of the points in a DEF statement."""
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return [min(xs), min(ys), max(xs), max(ys)]


def def_statements(lines, section):
    """Statements of one DEF section, each joined up to its semicolon."""
    inside = False
    statement = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        statement.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    design = {"units": 1000, "die": None, "components": {}, "nets": [], "regions": {}, "inputs": set()}
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["units"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            design["die"] = corners(line)
        elif line.startswith("COMPONENTS"):
            break

    for statement in def_statements(lines, "REGIONS"):
        design["regions"][unescape(statement.split()[1])] = corners(statement)

    placement = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for statement in def_statements(lines, "COMPONENTS"):
        words = statement.split()
        found = placement.search(statement)
        if not found:
            continue
        x, y, orientation = found.groups()
        design["components"][unescape(words[1])] = (words[2], int(x), int(y), orientation)

    for statement in def_statements(lines, "PINS"):
        if re.search(r"\+\s+DIRECTION\s+INPUT", statement):
            design["inputs"].add(unescape(statement.split()[1]))

    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in def_statements(lines, "NETS"):
        head = statement.split(" + ")[0]
        design["nets"].append([(unescape(inst), unescape(pin)) for inst, pin in connection.findall(head)])
    return design


def named_class(name):
    if HOLD_NAME.match(name):
        return HOLD[0]
    if CLOCK_NAME.match(name):
        return CLOCK[0]
    for key, _, _, prefixes in UNITS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return key
    return None


def spread(start, free, neighbours):
    """Unit of each free cell from the nearest start cells among its neighbours, by majority at that depth."""
    reached = dict(start)
    frontier = set(start)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for neighbour in neighbours[name]:
                if neighbour in free and neighbour not in reached:
                    votes[neighbour][reached[name]] += 1
        frontier = set()
        for name, counter in votes.items():
            best = max(counter.values())
            reached[name] = min(key for key, count in counter.items() if count == best)
            frontier.add(name)
    return reached


def classify(design, macros):
    """Colour class of every placed cell, and the lanes and physical cells apart."""
    components = design["components"]
    cells = {}
    physical = set()
    lanes = set()
    for name, (master, _, _, _) in components.items():
        cell_class = macros[master]["class"]
        if cell_class == "BLOCK" and named_class(name) is None:
            lanes.add(name)
        elif any(word in cell_class for word in ("WELLTAP", "SPACER", "ENDCAP")):
            physical.add(name)
        else:
            cells[name] = named_class(name)

    # signal connections between cells, with the clock nets left out
    drivers = collections.defaultdict(set)
    loads = collections.defaultdict(set)
    from_ports = collections.defaultdict(set)
    for net in design["nets"]:
        driver = None
        port = None
        sinks = []
        for inst, pin in net:
            if inst == "PIN":
                if pin in design["inputs"]:
                    port = pin
                continue
            master = macros[components[inst][0]]
            if pin in master["outputs"]:
                driver = inst
            elif pin in master["inputs"]:
                sinks.append(inst)
        if cells.get(driver) == CLOCK[0]:
            continue
        if driver is None and port is not None:
            from_ports[port].update(sinks)
        for sink in sinks:
            if driver is not None:
                drivers[sink].add(driver)
                loads[driver].add(sink)

    # The resets and the scan enable reach every unit through buffer trees, which are drawn with the other cells.
    unnamed = {name for name, key in cells.items() if key is None}
    tree = set()
    pending = set()
    for port in GLOBAL_PORTS:
        pending |= from_ports[port]
    for name in unnamed:
        if name.startswith(GLOBAL_CELLS):
            pending |= loads[name]
    while pending:
        name = pending.pop()
        if name in unnamed and name not in tree and len(macros[components[name][0]]["inputs"]) == 1:
            tree.add(name)
            pending |= loads[name]

    # A cell that synthesis did not name, or that the layout added, belongs to the unit of the named cells that
    # it feeds, and a cell that feeds none of them (a driver of an output port or of a lane pin) to the unit of
    # the named cells that feed it. Hold buffers are passed through and keep their own colour.
    start = {name: key for name, key in cells.items() if key not in (None, HOLD[0], CLOCK[0])}
    free = {name for name, key in cells.items() if key in (None, HOLD[0]) and name not in tree}
    for key, _, _, prefixes in UNITS:
        if key not in start.values():
            sys.exit(f"no cell is named after {' or '.join(prefixes)}")
    by_loads = spread(start, free, drivers)
    by_drivers = spread(start, free, loads)
    colour = {}
    for name, key in cells.items():
        if macros[components[name][0]]["class"] == "BLOCK":
            continue
        if key is None:
            key = by_loads.get(name) or by_drivers.get(name) or OTHER[0]
        if name in tree:
            key = OTHER[0]
        colour[name] = key
    return colour, physical, lanes


def footprint(design, macros, name):
    master, x, y, orientation = design["components"][name]
    width, height = macros[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return db.Box(x, y, x + round(width * units), y + round(height * units))


def draw(design, macros, colour, lanes, width, output):
    layout = db.Layout()
    layout.dbu = 1.0 / design["units"]
    top = layout.create_cell("picture")
    styles = {}

    def layer(number, fill, frame, dither=0):
        styles[number] = (fill, frame, dither)
        return layout.layer(number, 0)

    # cells of each class, the neutral ones underneath
    classes = [OTHER] + [entry[:3] for entry in UNITS] + [HOLD, CLOCK]
    layers = {key: layer(number, rgb, rgb) for number, (key, _, rgb) in enumerate(classes, start=10)}
    for name, key in colour.items():
        top.shapes(layers[key]).insert(footprint(design, macros, name))

    # die, macros and fences in outline
    die = db.Box(*design["die"])
    top.shapes(layer(1, BACKGROUND, OUTLINE, dither=1)).insert(die)
    macro_layer = layer(2, MACRO_FILL, OUTLINE)
    text_layer = layer(3, BACKGROUND, BACKGROUND)
    text_size = round(die.height() * 0.03)
    for name, (master, _, _, _) in design["components"].items():
        if macros[master]["class"] == "BLOCK":
            box = footprint(design, macros, name)
            top.shapes(macro_layer).insert(box)
            if name in lanes:
                label = db.Text(name, db.Trans(box.center()), text_size, 0)
                label.halign = db.Text.HAlignCenter
                label.valign = db.Text.VAlignCenter
                top.shapes(text_layer).insert(label)
    fence_layer = layer(4, BACKGROUND, OUTLINE, dither=1)
    for box in design["regions"].values():
        top.shapes(fence_layer).insert(db.Box(*box))

    # legend below the die, four entries a row
    legend = [entry[:3] for entry in UNITS] + [HOLD, CLOCK, OTHER]
    column = die.width() // 4
    row = round(text_size * 1.8)
    swatch = text_size
    for index, (key, title, _) in enumerate(legend):
        x = die.left + (index % 4) * column + swatch
        y = die.bottom - (index // 4 + 1) * row - swatch
        top.shapes(layers[key]).insert(db.Box(x, y, x + swatch * 2, y + swatch))
        label = db.Text(title, db.Trans(db.Point(x + swatch * 3, y + swatch // 2)), text_size, 0)
        label.valign = db.Text.VAlignCenter
        top.shapes(text_layer).insert(label)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number in sorted(styles):
        fill, frame, dither = styles[number]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", f"#{OUTLINE:06x}")
    view.set_config("bitmap-oversampling", "3")

    # the view is the bounding box of die and legend with a small margin
    extent = top.bbox().enlarged(die.height() // 50, die.height() // 50)
    height = round(width * extent.height() / extent.width())
    view.zoom_box(extent.to_dtype(layout.dbu))
    view.save_image(output, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", default=[], help="LEF files of every cell and macro")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    if design["die"] is None or not design["components"] or not design["nets"]:
        sys.exit(f"{args.def_file} lacks a die area, placed components or nets")
    missing = sorted({master for master, _, _, _ in design["components"].values() if master not in macros})
    if missing:
        sys.exit(f"no LEF for {', '.join(missing)}")

    colour, physical, lanes = classify(design, macros)
    draw(design, macros, colour, lanes, args.width, args.output)
    counts = collections.Counter(colour.values())
    for key, title, _ in [entry[:3] for entry in UNITS] + [HOLD, CLOCK, OTHER]:
        print(f"{title:24} {counts[key]:6}")
    print(f"{'physical cells, not drawn':24} {len(physical):6}")
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
