# Layout picture by unit

import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("spare cells", r"^spare_", 0x7CFC00),
    ("lag unit", r"^u_lag\.", 0xE8731A),
    ("sample input", r"^u_sample\.", 0xF2C12E),
    ("accumulator slices", r"^g_acc", 0x2E8BC0),
    ("history", r"^g_hist", 0x7FB3D5),
    ("array pipeline", r"^u_array\.", 0x9B59B6),
    ("engine", r"^g_eng|^u_dconst\.", 0xC0392B),
    ("phase unit", r"^u_phase\.", 0x27AE60),
    ("formatter", r"^u_fmt\.", 0x16A085),
    ("register file", r"^u_regs\.", 0xD63384),
]
CLOCK_COLOUR = 0x303030
OTHER_COLOUR = 0x808080
MACRO_COLOUR = 0xD0D0D0
FILL_MASTERS = ("sg13g2_fill", "sg13g2_decap")

# Clock and scan pins join cells of different units, so they cast no vote.
# Nets wider than eco/eco.tcl's limit (resets, enables, scan enable) are
# passed over for the same reason.
SKIPPED_PINS = {"CLK", "SCD", "SCE"}
FANOUT_LIMIT = 16
BIN_MICRONS = 20.0


def fail(message):
    sys.exit(f"picture.py: {message}")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    dbu = 1000.0
    die = None
    cells = {}
    nets = []
    section = None
    text = None
    complete = False
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)"
                           r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    header_end = re.compile(r"\s\+\s|;")
    with open(path) as handle:
        for line in handle:
            stripped = line.lstrip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
                    die = tuple(numbers[:4])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    complete = True
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if stripped.startswith("- "):
                text = stripped
            elif text is not None:
                text += stripped
            else:
                continue

            # keep each component's master and place
            if section == "COMPONENTS":
                if ";" not in text:
                    continue
                match = placement.match(text)
                if match:
                    x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
                    cells[match.group(1)] = (match.group(2), x, y, match.group(5))
                text = None

            # keep each net's name and cells, up to the first property
            elif header_end.search(text):
                head = header_end.split(text)[0]
                members = [(cell, name) for cell, name in pin.findall(head) if cell != "PIN"]
                nets.append((head.split()[1], members))
                text = None
    absent = [part for part, seen in (("DIEAREA", die), ("placed components", cells), ("nets", nets),
                                      ("END DESIGN", complete)) if not seen]
    if absent:
        fail(f"{path} has no {', '.join(absent)}")
    return die, cells, nets


def unit_of(name, compiled):
    plain = name.replace("\\", "")
    return next((unit for unit, regex in compiled if regex.search(plain)), None)


def attribute(cells, nets, compiled):
    unit = {}
    rule = {}
    waiting = set()
    for name, (master, _, _, _) in cells.items():
        if master.startswith(FILL_MASTERS):
            continue
        if name.startswith("clkbuf_"):
            rule[name] = "clock tree"
            continue
        found = unit_of(name, compiled)
        if found:
            unit[name] = found
            rule[name] = "macro" if master.startswith("RM_IHPSG13") else "instance name"
        else:
            waiting.add(name)
    if not unit:
        fail("no cell carries a unit name")

    # index the signal nets that can vote
    net_unit = []
    net_cells = []
    cell_nets = defaultdict(list)
    for net_name, members in nets:
        voters = [cell for cell, pin_name in members
                  if pin_name not in SKIPPED_PINS and (cell in unit or cell in waiting)]
        if len(members) > FANOUT_LIMIT or not voters:
            continue
        index = len(net_cells)
        net_unit.append(unit_of(net_name, compiled))
        net_cells.append(voters)
        for cell in voters:
            cell_nets[cell].append(index)

    # spread units over the nets, one cell deeper each round
    candidates = set(waiting)
    rounds = 0
    while candidates:
        found = {}
        for name in candidates:
            votes = Counter()
            for index in cell_nets[name]:
                if net_unit[index]:
                    votes[net_unit[index]] += 1
                votes.update(unit[other] for other in net_cells[index] if other in unit)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        rounds += 1
        unit.update(found)
        waiting -= found.keys()
        candidates = set()
        for name in found:
            rule[name] = "connectivity"
            for index in cell_nets[name]:
                candidates.update(other for other in net_cells[index] if other in waiting)
    print(f"connectivity took {rounds} rounds")

    # give the rest the majority unit of the nearest named cells
    bins = defaultdict(Counter)
    for name, found in unit.items():
        _, x, y, _ = cells[name]
        bins[int(x // BIN_MICRONS), int(y // BIN_MICRONS)][found] += 1
    reach = max(column for column, _ in bins) + max(row for _, row in bins) + 1
    for name in waiting:
        _, x, y, _ = cells[name]
        column, row = int(x // BIN_MICRONS), int(y // BIN_MICRONS)
        for radius in range(reach):
            votes = Counter()
            for step in range(-radius, radius + 1):
                for key in {(column + step, row - radius), (column + step, row + radius),
                            (column - radius, row + step), (column + radius, row + step)}:
                    votes.update(bins.get(key, {}))
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                rule[name] = "nearest cells"
                break
    for name in waiting - unit.keys():
        rule[name] = "left grey"
    return unit, rule


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: picture.py DEF PNG [WIDTH_PX]")
    def_path, png_path = sys.argv[1], sys.argv[2]
    width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    lefs = [os.path.join(platform, "lef/sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram, name) for name in os.listdir(sram) if name.endswith(".lef")]
    sizes = read_sizes(lefs)

    # read the die, the components and the nets
    print(f"reading {def_path}")
    try:
        die, cells, nets = read_def(def_path)
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read DEF {def_path}: {error}")
    print(f"{len(cells)} placed components, {len(nets)} nets")
    missing = sorted({master for master, _, _, _ in cells.values() if master not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")

    # attribute every standard cell to a unit
    compiled = [(unit, re.compile(regex)) for unit, regex, _ in UNITS]
    unit, rule = attribute(cells, nets, compiled)
    counts = Counter(rule.values())
    total = len(rule) - counts["macro"]
    for how in ("instance name", "connectivity", "nearest cells", "clock tree", "left grey"):
        print(f"{how:>14}: {counts[how]:6d} cells ({100.0 * counts[how] / total:.1f}%)")

    # build a layout with one layer per unit
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("picture")
    layers = {}
    for index, (name, _, colour) in enumerate(UNITS):
        layers[name] = (layout.layer(index + 1, 0), colour)
    layers["clock tree"] = (layout.layer(40, 0), CLOCK_COLOUR)
    layers["other"] = (layout.layer(50, 0), OTHER_COLOUR)
    layers["macro"] = (layout.layer(60, 0), MACRO_COLOUR)
    layers["die"] = (layout.layer(70, 0), 0x000000)

    for name, how in rule.items():
        master, x, y, orient = cells[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        key = how if how in ("macro", "clock tree") else unit.get(name, "other")
        top.shapes(layers[key][0]).insert(db.DBox(x, y, x + width, y + height))
    corners = [(die[0], die[1]), (die[2], die[1]), (die[2], die[3]), (die[0], die[3]), (die[0], die[1])]
    top.shapes(layers["die"][0]).insert(db.DPath([db.DPoint(x, y) for x, y in corners], 4.0))

    # add the legend in rows below the die
    labels = [(name, name) for name, _, _ in UNITS]
    labels += [("clock tree", "clock tree"), ("macro", "SRAM macro")]
    if counts["left grey"]:
        labels.append(("other", "unattributed"))
    pitch = (die[2] - die[0] + 40) / width_px * 20
    columns = 4
    for index, (key, label) in enumerate(labels):
        x = die[0] + (index % columns) * (die[2] - die[0]) / columns
        y = die[1] - 20 - (index // columns + 1) * pitch
        top.shapes(layers[key][0]).insert(db.DBox(x, y, x + pitch / 2, y + pitch / 2))
        top.shapes(layers[key][0]).insert(db.DText(label, x + pitch * 0.8, y))
    bottom = die[1] - 20 - ((len(labels) - 1) // columns + 2) * pitch

    # draw it
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "picture"
    for key, (layer, colour) in layers.items():
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour if key != "macro" else 0x404040
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 20, bottom, die[2] + 20, die[3] + 20))
    height_px = int(width_px * (die[3] + 20 - bottom) / (die[2] - die[0] + 40))
    view.save_image(png_path, width_px, height_px)
    print(f"wrote {png_path}")


if __name__ == "__main__":
    main()
