# Chip layer check of the GDS

import argparse
import os
import sys

import klayout.db as kdb

# TopMetal2 and the vias up to it belong to the chip
CHIP_LAYERS = ["TopVia2", "TopMetal2"]


def layer_numbers(map_file, names):
    """Read the GDS layer number of each named layer from the kit's layer map."""
    numbers = {}
    with open(map_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0] in names:
                numbers[fields[0]] = int(fields[2])
    missing = [name for name in names if name not in numbers]
    if missing:
        sys.exit(f"FAIL layer_map: {', '.join(missing)} not in {map_file}")
    return numbers


def main():
    parser = argparse.ArgumentParser(description="Fail where a GDS holds a shape on a layer that the chip owns.")
    parser.add_argument("gds")
    parser.add_argument("--map", default=os.path.join(
        os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map"))
    args = parser.parse_args()

    numbers = layer_numbers(args.map, CHIP_LAYERS)
    print(f"checking {args.gds} for {', '.join(f'{name} ({number})' for name, number in numbers.items())}")
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    print(f"top cells: {', '.join(cell.name for cell in tops[:5])}{' and more' if len(tops) > 5 else ''}")

    # Count shapes of every datatype of these layers through the whole hierarchy
    failures = 0
    for name, number in numbers.items():
        shapes = 0
        places = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer != number:
                continue
            for top in tops:
                found = top.begin_shapes_rec(index)
                while not found.at_end():
                    shapes += 1
                    if len(places) < 5:
                        box = found.shape().bbox().transformed(found.trans())
                        places.append(f"{info.layer}/{info.datatype} in {layout.cell(found.cell_index()).name} at "
                                      f"{box.left * layout.dbu:.2f} {box.bottom * layout.dbu:.2f}")
                    found.next()
        if shapes:
            print(f"FAIL {name}: {shapes} shapes, first {'; '.join(places)}")
            failures += 1
        else:
            print(f"PASS {name}: no shape")

    if failures:
        print(f"chip layer check: {failures} failed")
        return 1
    print("chip layer check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
