#!/usr/bin/env python3
"""Spare cells of a routed layout: their reach check and their list."""

import argparse
import math
import re
import sys

SPARE = re.compile(r"^spare_(?P<island>[A-Za-z0-9]+_[A-Za-z0-9]+)_(?P<kind>[a-z0-9_]+?)_(?P<index>\d+)$")
TIE_KINDS = {"tielo", "tiehi"}
NON_LOGIC = ("sg13g2_fill_", "sg13g2_decap_")
OUTPUT_PINS = ("X", "Y", "L_")


class Fault(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise Fault("no cell sizes in " + " ".join(paths))
    return sizes


def read_def(path):
    """Return the units, the components and the connections of every net."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise Fault(f"{path}: no UNITS line")
    units = int(units.group(1))

    section = re.search(r"\nCOMPONENTS\s+(\d+)\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise Fault(f"{path}: no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Fault(f"{path}: unread component statement: {statement.strip()[:80]}")
        name, master = words[1], words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            raise Fault(f"{path}: component {name} is not placed")
        components[name] = (master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
    if len(components) != int(section.group(1)):
        raise Fault(f"{path}: {len(components)} components read where the section gives {section.group(1)}")

    section = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise Fault(f"{path}: no NETS section")
    pins = {}
    for statement in section.group(1).split(";"):
        head = statement.split("+", 1)[0].split()
        if not head:
            continue
        if head[0] != "-":
            raise Fault(f"{path}: unread net statement: {statement.strip()[:80]}")
        net = head[1]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0]):
            pins[(inst.replace("\\", ""), pin)] = net
    return components, pins


def spares_of(components):
    found = {}
    for name, (master, x, y, orient) in components.items():
        plain = name.replace("\\", "")
        match = SPARE.match(plain)
        if match:
            found[plain] = (match.group("island"), match.group("kind"), master, x, y)
    return found


def center(master_sizes, master, x, y):
    width, height = master_sizes.get(master, (0.0, 0.0))
    return x + width / 2, y + height / 2


def check(args):
    sizes = read_lef_sizes(args.lef)
    components, pins = read_def(args.def_file)
    spares = spares_of(components)
    kinds = sorted({kind for _, kind, *_ in spares.values() if kind not in TIE_KINDS})
    print(f"spare cells: {sum(1 for s in spares.values() if s[1] not in TIE_KINDS)} of {len(kinds)} kinds "
          f"in {len({s[0] for s in spares.values()})} islands, {len(components)} components")
    if args.kinds:
        missing = sorted(set(args.kinds) - set(kinds))
        if missing:
            print("FAIL: no spare of kind " + ", ".join(missing if kinds else args.kinds))
            return 1

    # Cells to reach: every standard cell of the layout but the spares and their ties
    cells = []
    for name, (master, x, y, orient) in components.items():
        if master not in sizes or name.replace("\\", "") in spares:
            continue
        if args.logic_only and master.startswith(NON_LOGIC):
            continue
        cells.append(center(sizes, master, x, y))
    print(f"standard cells to reach: {len(cells)}")
    if not cells:
        print("FAIL: no standard cell read")
        return 1

    worst_of_all = 0.0
    failed = []
    bucket = args.bucket
    by_inst = spare_pins(pins, spares)
    for kind in kinds:
        grid = {}
        for name, (island, spare_kind, master, x, y) in spares.items():
            if spare_kind != kind:
                continue
            if args.free_only and not is_free(name, spares, by_inst):
                continue
            sx, sy = center(sizes, master, x, y)
            grid.setdefault((int(sx // bucket), int(sy // bucket)), []).append((sx, sy, island))
        if not grid:
            print(f"  {kind:12s} no free spare")
            failed.append(kind)
            continue
        worst = (-1.0, None, None)
        for cx, cy in cells:
            bx, by = int(cx // bucket), int(cy // bucket)
            best = math.inf
            best_island = None
            ring = 0
            while True:
                for gx in range(bx - ring, bx + ring + 1):
                    for gy in (range(by - ring, by + ring + 1) if abs(gx - bx) == ring else (by - ring, by + ring)):
                        for sx, sy, island in grid.get((gx, gy), ()):
                            distance = math.hypot(sx - cx, sy - cy)
                            if distance < best:
                                best, best_island = distance, island
                if best <= ring * bucket or ring > 200:
                    break
                ring += 1
            if best > worst[0]:
                worst = (best, (cx, cy), best_island)
        verdict = "" if args.no_limit else "ok" if worst[0] <= args.limit else "FAIL"
        print(f"  {kind:12s} {len(sum(grid.values(), [])):4d} spares, farthest cell {worst[0]:7.1f} um "
              f"at ({worst[1][0]:.1f}, {worst[1][1]:.1f}) from island {worst[2]}  {verdict}")
        worst_of_all = max(worst_of_all, worst[0])
        if worst[0] > args.limit and not args.no_limit:
            failed.append(kind)
    limit = "no limit" if args.no_limit else f"limit {args.limit:.1f} um"
    print(f"largest distance to a spare of each kind: {worst_of_all:.1f} um, {limit}")
    if failed:
        print("FAIL: beyond the limit: " + ", ".join(failed))
        return 1
    print("PASS")
    return 0


def spare_pins(pins, spares):
    by_inst = {}
    for (inst, pin), net in pins.items():
        if inst in spares:
            by_inst.setdefault(inst, []).append((pin, net.replace("\\", "")))
    return by_inst


def is_free(name, spares, by_inst):
    """A spare is free while every input that it has sits on its island's tie nets."""
    island = spares[name][0]
    inputs = [net for pin, net in by_inst.get(name, []) if not pin.startswith(OUTPUT_PINS)]
    return all(net.startswith(f"spare_{island}_tie_") for net in inputs)


def listing(args):
    sizes = read_lef_sizes(args.lef)
    components, pins = read_def(args.def_file)
    spares = spares_of(components)
    if not spares:
        print(f"FAIL: no spare cell in {args.def_file}")
        return 1
    by_inst = spare_pins(pins, spares)
    used = 0
    with open(args.output, "w") as out:
        out.write("# Spare cells of the layout, written by scripts/spare_cells.py\n")
        out.write("name,island,kind,master,x_um,y_um,state,input_nets,output_net\n")
        for name in sorted(spares, key=lambda n: (spares[n][0], spares[n][1], n)):
            island, kind, master, x, y = spares[name]
            if kind in TIE_KINDS:
                state = "tie"
            elif is_free(name, spares, by_inst):
                state = "free"
            else:
                state = "used"
                used += 1
            inputs = " ".join(net for pin, net in sorted(by_inst.get(name, [])) if not pin.startswith(OUTPUT_PINS))
            outputs = " ".join(net for pin, net in sorted(by_inst.get(name, [])) if pin.startswith(OUTPUT_PINS))
            out.write(f"{name},{island},{kind},{master},{x:.2f},{y:.2f},{state},{inputs},{outputs}\n")
    print(f"listed {len(spares)} spare and tie cells, {used} used, in {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    check_parser = sub.add_parser("check", help="fail where a cell lies beyond the limit from a spare of any kind")
    check_parser.add_argument("def_file")
    check_parser.add_argument("--lef", nargs="+", required=True)
    check_parser.add_argument("--limit", type=float, default=150.0)
    check_parser.add_argument("--no-limit", action="store_true", help="report the reach of each kind without a bar")
    check_parser.add_argument("--kinds", nargs="*", help="kinds that the layout must hold")
    check_parser.add_argument("--free-only", action="store_true", help="count only spares whose inputs are still tied")
    check_parser.add_argument("--logic-only", action="store_true", help="leave fill and decap cells out")
    check_parser.add_argument("--bucket", type=float, default=100.0)
    list_parser = sub.add_parser("list", help="write every spare cell with its kind, place and use")
    list_parser.add_argument("def_file")
    list_parser.add_argument("--lef", nargs="+", required=True)
    list_parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        return check(args) if args.command == "check" else listing(args)
    except (Fault, OSError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
