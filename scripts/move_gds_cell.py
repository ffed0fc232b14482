#!/usr/bin/env python3
# Move one standard cell in a GDS

import argparse
import glob
import os
import sys

import klayout.db as db


def core_site(lef_folder):
    """Name and width (um) of the core site that the kit's LEF files define."""
    for path in sorted(glob.glob(os.path.join(lef_folder, "*.lef"))):
        site = None
        core = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["SITE"] and len(words) == 2:
                    site, core = words[1], False
                elif site and words[:2] == ["CLASS", "CORE"]:
                    core = True
                elif site and words[:1] == ["SIZE"] and core:
                    return site, float(words[1])
                elif site and words[:1] == ["END"]:
                    site = None
    sys.exit(f"FAIL: no core site in {lef_folder}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one standard cell of its top cell moved east")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--sites", type=int, default=3)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    args = parser.parse_args()

    # Read the site width and the kit's cell names
    site, width = core_site(os.path.join(args.platform, "lef"))
    kit = db.Layout()
    for library in glob.glob(os.path.join(args.platform, "gds", "*.gds")):
        kit.read(library)
    kit_cells = {cell.name for cell in kit.each_cell()}

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cells()[0]

    # Pick the logic cell placed nearest the middle of the die, leaving out taps, fill and decaps
    middle = top.bbox().center()
    candidates = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name in kit_cells and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
            candidates.append((instance.bbox().center().distance(middle), name, instance))
    if not candidates:
        sys.exit(f"FAIL: no standard cell placed in {top.name}")
    _, name, instance = min(candidates, key=lambda candidate: candidate[:2])

    # Move it east by whole sites and write the copy
    shift = round(args.sites * width / layout.dbu)
    before = instance.bbox()
    instance.transform(db.Trans(shift, 0))
    os.makedirs(os.path.dirname(os.path.abspath(args.copy)), exist_ok=True)
    layout.write(args.copy)
    print(f"moved {name} at ({before.left * layout.dbu:.3f}, {before.bottom * layout.dbu:.3f}) um "
          f"east by {args.sites} {site} sites ({args.sites * width:.3f} um) into {args.copy}")


if __name__ == "__main__":
    main()
