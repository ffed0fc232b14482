#!/usr/bin/env python3
# Layer XOR below M1

import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def only_file(pattern):
    files = glob.glob(pattern)
    if len(files) != 1:
        sys.exit(f"FAIL: expected one file for {pattern}, found {len(files)}")
    return files[0]


def metal_stack(tech_lef):
    """Routing and cut layers of the tech LEF from its first routing layer up."""
    layers = []
    name = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "TYPE":
                layers.append((name, words[1]))
                name = None
    routing = [index for index, (_, kind) in enumerate(layers) if kind == "ROUTING"]
    if not routing:
        sys.exit(f"FAIL: no routing layer in {tech_lef}")
    return [name for name, kind in layers[routing[0]:] if kind in ("ROUTING", "CUT")]


def kit_layers(lyt):
    """GDS numbers of the LEF/DEF layer names, and every layer the layer properties list."""
    tree = ElementTree.parse(lyt)
    layer_map = tree.find("reader-options/lefdef/layer-map").text
    numbers = {}
    for name, layer in re.findall(r"'([\w.]+)\s*:\s*(\d+)/\d+'", layer_map):
        numbers.setdefault(name.split(".")[0], set()).add(int(layer))

    properties = os.path.join(os.path.dirname(lyt), tree.find("layer-properties_file").text)
    listed = {}
    for entry in ElementTree.parse(properties).iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            label = " ".join((entry.findtext("name") or "").split()[3:]) or "unnamed"
            listed[(int(match.group(1)), int(match.group(2)))] = label
    return numbers, listed


def read_gds(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL: {path} has {len(tops)} top cells")
    return layout, tops[0]


def flat_shape_counts(layout, top):
    """Shapes on each layer with every cell counted as often as it is placed."""
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        times = placed.get(index, 0)
        if times:
            for instance in layout.cell(index).each_inst():
                child = instance.cell_index
                placed[child] = placed.get(child, 0) + times * instance.cell_inst.size()
    counts = {}
    for index, times in placed.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            pair = (info.layer, info.datatype)
            counts[pair] = counts.get(pair, 0) + times * cell.shapes(layer).size()
    return counts


def xor_regions(first, second, threads, tile_um):
    """Flat XOR in tiles, merged across tile borders."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = first[0].dbu
    processor.tile_size(tile_um, tile_um)
    processor.input("a", first[1].begin_shapes_rec(first[2]) if first[2] is not None else db.Region())
    processor.input("b", second[1].begin_shapes_rec(second[2]) if second[2] is not None else db.Region())
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, a ^ b, true)")
    processor.execute("layer xor")
    return difference.merged()


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files of one level on every layer below M1")
    parser.add_argument("reference", help="GDS of the earlier revision")
    parser.add_argument("candidate", help="GDS of the later revision")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="the kit's platform folder")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--tile-um", type=float, default=50.0)
    args = parser.parse_args()
    if not args.platform:
        sys.exit("FAIL: no platform folder (--platform or PLATFORM_DIR)")

    # Find the layers at and above M1 from the kit's own stack
    stack = metal_stack(only_file(os.path.join(args.platform, "lef", "*tech*.lef")))
    numbers, listed = kit_layers(only_file(os.path.join(args.platform, "KLayout", "*.lyt")))
    if stack[0] not in numbers:
        sys.exit(f"FAIL: the layer map gives no GDS layer for {stack[0]}")
    unmapped = [name for name in stack if name not in numbers]
    if unmapped:
        print(f"xor: the layer map gives no GDS layer for {' '.join(unmapped)}")
    above = set().union(*(numbers[name] for name in stack if name in numbers))
    print(f"xor: layers from {stack[0]} up ({' '.join(stack)}) on GDS layers {' '.join(map(str, sorted(above)))} are left out")

    # Read both levels
    reference, reference_top = read_gds(args.reference)
    candidate, candidate_top = read_gds(args.candidate)
    print(f"xor: {args.reference} ({reference_top.name}) against {args.candidate} ({candidate_top.name})")
    if reference.dbu != candidate.dbu:
        sys.exit(f"FAIL: database units differ ({reference.dbu} and {candidate.dbu})")
    if reference_top.name != candidate_top.name:
        print(f"FAIL: top cells differ ({reference_top.name} and {candidate_top.name})")

    # Take every listed layer below M1, and any other such layer either file holds
    present = {(info.layer, info.datatype) for layout in (reference, candidate)
               for info in (layout.get_info(index) for index in layout.layer_indexes())}
    pairs = sorted(pair for pair in set(listed) | present if pair[0] not in above)

    # Compare each layer flat from the top cell
    reference_counts = flat_shape_counts(reference, reference_top)
    candidate_counts = flat_shape_counts(candidate, candidate_top)
    failed = []
    compared = 0
    for pair in pairs:
        label = listed.get(pair, "not in the layer properties")
        first = (reference, reference_top, reference.find_layer(*pair))
        second = (candidate, candidate_top, candidate.find_layer(*pair))
        if first[2] is None and second[2] is None:
            print(f"layer {pair[0]}/{pair[1]} ({label}): empty in both")
            continue
        reference_shapes = reference_counts.get(pair, 0)
        candidate_shapes = candidate_counts.get(pair, 0)
        difference = xor_regions(first, second, args.threads, args.tile_um)
        compared += 1
        print(f"layer {pair[0]}/{pair[1]} ({label}): {reference_shapes} and {candidate_shapes} shapes, "
              f"{difference.count()} differing", flush=True)
        if not difference.is_empty():
            box = difference.bbox()
            failed.append(pair)
            print(f"FAIL: layer {pair[0]}/{pair[1]} ({label}): {difference.count()} differing regions "
                  f"within ({box.left * reference.dbu:.3f}, {box.bottom * reference.dbu:.3f}) to "
                  f"({box.right * reference.dbu:.3f}, {box.top * reference.dbu:.3f}) um", flush=True)

    # Report
    if compared == 0:
        sys.exit("FAIL: no layer below M1 was compared")
    if failed or reference_top.name != candidate_top.name:
        print(f"FAIL: xor: {len(failed)} of {compared} layers differ")
        sys.exit(1)
    print(f"xor: {compared} layers compared, none differs")


if __name__ == "__main__":
    main()
