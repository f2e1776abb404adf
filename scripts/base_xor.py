import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

# layers under Metal1 that the kit's layer map does not number below it
DEVICE_LAYERS = {"Activ", "GatPoly", "Cont", "nSD", "pSD", "NWell", "PWell", "nBuLay", "ThickGateOx", "SalBlock",
                 "Substrate", "EXTBlock", "PolyRes"}
SITE_UM = 0.48


def fail(message):
    print(f"FAIL base layers: {message}")
    sys.exit(1)


def base_layers():
    properties = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    if not properties.is_file():
        fail(f"{properties} is missing")
    numbers = {}
    for name, layer in re.findall(r"<name>(\w+)\.\w+</name>\s*<source>(\d+)/\d+", properties.read_text()):
        numbers.setdefault(name, int(layer))
    if "Metal1" not in numbers:
        fail("the layer properties give no Metal1")
    metal1 = numbers["Metal1"]
    chosen = {layer: name for name, layer in numbers.items() if layer < metal1 or name in DEVICE_LAYERS}
    return chosen, metal1


def read(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def move_one_cell(layout, top, sites):
    # the first standard cell of the top is moved east, as a placement change would
    for instance in top.each_inst():
        if instance.cell.name.startswith("sg13g2_") and "fill" not in instance.cell.name:
            shift = db.DTrans(db.DVector(sites * SITE_UM, 0))
            name = instance.cell.name
            before = instance.dtrans
            instance.dtrans = shift * before
            print(f"moved {name} from {before} by {sites} sites")
            return
    fail("no standard cell in the top to move")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--move-one-cell", type=int, metavar="SITES", default=0)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "3")))
    arguments = parser.parse_args()
    for path in (arguments.first, arguments.second):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    layers, metal1 = base_layers()
    first, first_top = read(arguments.first)
    second, second_top = read(arguments.second)
    if first_top.name != second_top.name:
        fail(f"top cells differ: {first_top.name} and {second_top.name}")
    if arguments.move_one_cell:
        move_one_cell(second, second_top, arguments.move_one_cell)

    # every layer and datatype of the chosen numbers that either layout holds
    pairs = set()
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in layers:
                pairs.add((info.layer, info.datatype))
    if not pairs:
        fail("neither layout has a layer below Metal1")

    print(f"layers below Metal1 ({metal1}/0) and device layers, by layer/datatype")
    total = 0
    for layer, datatype in sorted(pairs):
        regions = []
        for layout, top in ((first, first_top), (second, second_top)):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index)))
        processor = db.TilingProcessor()
        processor.input("a", regions[0])
        processor.input("b", regions[1])
        difference = db.Region()
        processor.output("o", difference)
        processor.tile_size(250.0, 250.0)
        processor.dbu = first.dbu
        processor.threads = arguments.threads
        processor.queue("_output(o, a ^ b)")
        processor.execute(f"xor {layer}/{datatype}")
        count = difference.merged().count()
        total += count
        print(f"  {layers[layer]:<12} {layer:>3}/{datatype:<3} {count:>8} differences")

    if total:
        fail(f"{total} differences below Metal1")
    print(f"PASS base layers: no difference on {len(pairs)} layers")


if __name__ == "__main__":
    main()
