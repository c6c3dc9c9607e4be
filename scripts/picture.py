# Layout picture by unit
#
# Usage: picture.py DEF PNG [WIDTH_PX]
# Draws the die, the macros and every standard cell coloured by the unit that
# holds it, from a placed or routed DEF, with KLayout's viewer.

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("lag unit", r"^u_lag\b|^u_lag\.", 0xE8731A),
    ("sample input", r"^u_sample\.", 0xF2C12E),
    ("accumulator slices", r"^g_acc", 0x2E8BC0),
    ("history", r"^g_hist", 0x7FB3D5),
    ("array pipeline", r"^u_array\.", 0x9B59B6),
    ("engine", r"^g_eng|^u_dconst\.", 0xC0392B),
    ("phase unit", r"^u_phase\.", 0x27AE60),
    ("formatter", r"^u_fmt\.", 0x16A085),
    ("register file", r"^u_regs\.", 0x8E44AD),
]
OTHER_COLOUR = 0x808080
MACRO_COLOUR = 0xD0D0D0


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


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    lefs = [os.path.join(platform, "lef/sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram, name) for name in os.listdir(sram) if name.endswith(".lef")]
    sizes = read_sizes(lefs)

    # read the die and the placed components
    print(f"reading {def_path}")
    dbu = 1000.0
    die = None
    cells = []
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(def_path) as handle:
        pending = ""
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / dbu, numbers[1] / dbu, numbers[2] / dbu, numbers[3] / dbu)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                pending += line.strip() + " "
                if pending.rstrip().endswith(";"):
                    match = pattern.match(pending)
                    if match and ("PLACED" in pending or "FIXED" in pending):
                        name = match.group(1).replace("\\", "")
                        cells.append((name, match.group(2), int(match.group(3)) / dbu,
                                      int(match.group(4)) / dbu, match.group(5)))
                    pending = ""
    print(f"{len(cells)} placed components")

    # build a layout with one layer per unit
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("picture")
    layers = {}
    for index, (unit, _, colour) in enumerate(UNITS):
        layers[unit] = (layout.layer(index + 1, 0), colour)
    layers["other"] = (layout.layer(50, 0), OTHER_COLOUR)
    layers["macro"] = (layout.layer(60, 0), MACRO_COLOUR)
    layers["die"] = (layout.layer(70, 0), 0x000000)
    compiled = [(unit, re.compile(regex)) for unit, regex, _ in UNITS]

    for name, master, x, y, orient in cells:
        width, height = sizes.get(master, (0.0, 0.0))
        if width == 0.0 or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("RM_IHPSG13"):
            unit = "macro"
        else:
            unit = next((unit for unit, regex in compiled if regex.search(name)), "other")
        box = db.DBox(x, y, x + width, y + height)
        top.shapes(layers[unit][0]).insert(box)
    top.shapes(layers["die"][0]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                                  db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                                  db.DPoint(die[0], die[1])], 4.0))

    # draw it
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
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
    view.zoom_box(db.DBox(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20))
    height_px = int(width_px * (die[3] - die[1] + 40) / (die[2] - die[0] + 40))
    view.save_image(png_path, width_px, height_px)
    print(f"wrote {png_path}")


if __name__ == "__main__":
    main()
