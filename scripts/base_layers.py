# Base-layer digest of a GDS

import argparse
import hashlib
import os
import re
import sys
import time

import klayout.db as kdb

from check_gds_layers import layer_numbers

TECH_DIR = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")

# Metal and via layers of IHP SG13G2, whose numbers come from the kit's
# sg13g2.map. Every datatype of these numbers is left out, and every other
# layer of the GDS is a base layer.
METAL_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
                "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

LINE = re.compile(r"^layer (\d+)/(\d+) (\S+) ([0-9a-f]{64}) (\d+)$")


def layer_names(properties_file):
    """Map layer/datatype to the kit's layer name, for messages only."""
    names = {}
    if not os.path.exists(properties_file):
        return names
    with open(properties_file) as handle:
        text = handle.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)", block)
        name = re.search(r"<name>([^<]+)</name>", block)
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def shape_text(shape):
    """Canonical text of one shape, independent of its place in the shape list."""
    if shape.is_box():
        return "box " + str(shape.box)
    if shape.is_polygon():
        return "polygon " + str(shape.polygon)
    if shape.is_simple_polygon():
        return "polygon " + str(shape.simple_polygon.to_p())
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_text():
        return "text " + str(shape.text)
    if shape.is_edge():
        return "edge " + str(shape.edge)
    if shape.is_edge_pair():
        return "edge_pair " + str(shape.edge_pair)
    if shape.is_point():
        return "point " + str(shape.point)
    raise ValueError(f"unknown shape kind: {shape}")


def instance_placements(instance):
    """Yield the transformation of every member of an instance or array."""
    if instance.is_regular_array():
        for trans in instance.cell_inst.each_cplx_trans():
            yield str(trans)
    else:
        yield str(instance.cplx_trans)


def digest_layout(path):
    """Return the dbu and {(layer, datatype): (digest, shape count)} of the base layers."""
    if not os.path.isfile(path):
        raise RuntimeError(f"no such file: {path}")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells, expected one")
    print(f"read {path}: {layout.cells()} cells, top {tops[0].name} with "
          f"{tops[0].child_instances()} instances", flush=True)

    # Sort the layers into metal and via and base
    numbers = layer_numbers(os.path.join(TECH_DIR, "sg13g2.map"), METAL_LAYERS)
    metal = set(numbers.values())
    print(f"metal and via layers: {' '.join(f'{name} {number}' for name, number in numbers.items())}", flush=True)
    base = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in metal:
            base[index] = (info.layer, info.datatype)
    print(f"base layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in sorted(base.values()))}", flush=True)

    # Digest each cell bottom-up on each base layer. A cell's digest covers its
    # own shapes and its children's (digest, transformation) pairs, so that
    # cell names and cells without base-layer content never enter it.
    contents = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        lines = {key: [] for key in base.values()}
        counts = {key: 0 for key in base.values()}
        for index, key in base.items():
            for shape in cell.shapes(index).each():
                lines[key].append(shape_text(shape))
                counts[key] += 1
        for instance in cell.each_inst():
            child = contents[instance.cell_index]
            if not child:
                continue
            for placement in instance_placements(instance):
                for key, (digest, count) in child.items():
                    lines[key].append(f"{digest} {placement}")
                    counts[key] += count
        content = {}
        for key, entries in lines.items():
            if entries:
                entries.sort()
                digest = hashlib.sha256("\n".join(entries).encode()).hexdigest()
                content[key] = (digest, counts[key])
        contents[cell_index] = content

    return layout.dbu, contents[tops[0].cell_index()]


def whole_digest(dbu, layers):
    text = f"dbu {dbu}\n" + "".join(f"{layer}/{datatype} {digest} {count}\n"
                                     for (layer, datatype), (digest, count) in sorted(layers.items()))
    return hashlib.sha256(text.encode()).hexdigest()


def write_digest(path, source, dbu, layers):
    names = layer_names(os.path.join(TECH_DIR, "sg13g2.lyp"))
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/base_layers.py from {source}\n")
        handle.write(f"dbu {dbu}\n")
        for (layer, datatype), (digest, count) in sorted(layers.items()):
            name = names.get((layer, datatype), "unnamed")
            handle.write(f"layer {layer}/{datatype} {name} {digest} {count}\n")
        handle.write(f"whole {whole_digest(dbu, layers)} {len(layers)}\n")


def read_digest(path):
    """Read a digest file and check its whole line against its own layer lines."""
    if not os.path.isfile(path):
        raise RuntimeError(f"no such reference: {path}")
    dbu = None
    whole = None
    layers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            match = LINE.match(line)
            if match:
                layers[(int(match.group(1)), int(match.group(2)))] = (match.group(4), int(match.group(5)))
            elif fields[0] == "dbu" and len(fields) == 2:
                dbu = float(fields[1])
            elif fields[0] == "whole" and len(fields) == 3:
                whole = fields[1]
            else:
                raise RuntimeError(f"{path} line {number} not understood: {line}")
    if dbu is None or whole is None or not layers:
        raise RuntimeError(f"{path} lacks its dbu, whole or layer lines")
    if whole != whole_digest(dbu, layers):
        raise RuntimeError(f"{path} whole digest does not match its layer lines")
    return dbu, layers


def compare(gds, reference):
    reference_dbu, expected = read_digest(reference)
    print(f"reference {reference}: {len(expected)} base layers", flush=True)
    dbu, found = digest_layout(gds)
    names = layer_names(os.path.join(TECH_DIR, "sg13g2.lyp"))

    # Name every layer that differs
    failures = []
    if abs(dbu - reference_dbu) > 1e-12:
        failures.append(f"dbu {dbu} against {reference_dbu}")
    for key in sorted(set(expected) | set(found)):
        label = f"{key[0]}/{key[1]} {names.get(key, 'unnamed')}"
        if key not in found:
            failures.append(f"{label}: only in the reference ({expected[key][1]} shapes)")
        elif key not in expected:
            failures.append(f"{label}: only in the GDS ({found[key][1]} shapes)")
        elif found[key] != expected[key]:
            failures.append(f"{label}: digest {found[key][0][:16]} against {expected[key][0][:16]}, "
                            f"{found[key][1]} shapes against {expected[key][1]}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"base layer check of {gds}: {len(failures)} differences")
        return 1
    print(f"PASS {gds}: {len(found)} base layers equal to {reference}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Digest the base layers of a GDS, or compare them with a digest file.")
    commands = parser.add_subparsers(dest="command", required=True)
    digest = commands.add_parser("digest")
    digest.add_argument("gds")
    digest.add_argument("--output", required=True)
    digest.add_argument("--source", help="what the GDS is, for the file's first line")
    check = commands.add_parser("compare")
    check.add_argument("gds")
    check.add_argument("--reference", required=True)
    args = parser.parse_args()

    start = time.time()
    try:
        if args.command == "digest":
            dbu, layers = digest_layout(args.gds)
            if not layers:
                raise RuntimeError(f"{args.gds} holds no base-layer shape")
            write_digest(args.output, args.source or args.gds, dbu, layers)
            print(f"wrote {args.output}: {len(layers)} base layers, whole {whole_digest(dbu, layers)}")
            status = 0
        else:
            status = compare(args.gds, args.reference)
    except Exception as error:
        print(f"FAIL {error}")
        status = 1
    print(f"{args.command} took {time.time() - start:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
