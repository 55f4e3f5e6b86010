import argparse
import os
import re
import shutil
import sys

import klayout.db as db

VIA_LAYERS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44)}
FILL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def technology(template, properties, lefs, folder):
    """A run-time copy of the platform's technology with absolute LEF paths and mapped fill."""
    with open(template) as handle:
        text = handle.read()
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{os.path.abspath(folder)}</base-path>", text)
    text = re.sub(r"<layer-properties_file>.*?</layer-properties_file>",
                  f"<layer-properties_file>{os.path.basename(properties)}</layer-properties_file>", text)

    # LEF paths in the platform's copy count from the DEF's folder, and a DEF
    # streamed from another folder silently loses its vias.
    files = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in lefs)
    text, count = re.subn(r"<lef-files>.*?</lef-files>", files, text, count=1)
    if count != 1:
        sys.exit(f"gds: no <lef-files> in {template}")

    # The DEF's soft placement blockages would come out on a layer that the
    # kit does not define.
    text, count = re.subn(r"<produce-placement-blockages>true</produce-placement-blockages>",
                          "<produce-placement-blockages>false</produce-placement-blockages>", text)
    if count != 1:
        sys.exit(f"gds: no <produce-placement-blockages> in {template}")

    # Fill shapes from the DEF come out as metN.FILL, which the platform's map
    # leaves out, so they would land on new layers.
    fill = ";".join(f"'{name}.FILL : {number}/28'" for name, number in FILL_LAYERS.items())
    start = text.index("<lefdef>")
    match = re.compile(r"<layer-map>layer_map\((.*?)\)</layer-map>", re.S).search(text, start)
    if not match:
        sys.exit(f"gds: no LEF/DEF layer map in {template}")
    entries = match.group(1)
    mapped = f"<layer-map>layer_map({entries + ';' if entries else ''}{fill})</layer-map>"
    text = text[:match.start()] + mapped + text[match.end():]

    path = os.path.join(folder, "klayout.lyt")
    with open(path, "w") as handle:
        handle.write(text)
    shutil.copy(properties, os.path.join(folder, os.path.basename(properties)))
    return path


def routing_cuts(layout, top, number, datatype):
    """Cuts in the top cell and in the via cells that it places."""
    # Layers read from DEF carry names as well, which find_layer would not match.
    indexes = [index for index in layout.layer_indexes()
               if layout.get_info(index).layer == number and layout.get_info(index).datatype == datatype]
    count = 0
    for index in indexes:
        count += top.shapes(index).size()
        for instance in top.each_inst():
            cell = layout.cell(instance.cell_index)
            if cell.name.startswith("VIA_"):
                count += cell.shapes(index).size() * instance.cell_inst.size()
    return count


def merge_npc(layout, top, number, datatype, space):
    """NPC in the top cell that closes every gap under the spacing between the placed cells' NPC."""
    indexes = [index for index in layout.layer_indexes()
               if layout.get_info(index).layer == number and layout.get_info(index).datatype == datatype]
    if not indexes:
        print(f"gds: FAIL no layer {number}/{datatype} in the streamed layout")
        sys.exit(1)
    shapes = db.Region()
    for index in indexes:
        shapes.insert(top.begin_shapes_rec(index))
    if shapes.is_empty():
        print(f"gds: FAIL no NPC shapes on {number}/{datatype}")
        sys.exit(1)
    shapes.merge()

    half = round(space / 2 / layout.dbu)
    gaps = shapes.sized(half).sized(-half) - shapes
    top.shapes(indexes[0]).insert(gaps)

    # Name the cells on both sides of each gap.
    pairs = {}
    for position, gap in enumerate(gaps.each()):
        box = gap.bbox()
        near = db.Region(box.enlarged(1, 1))
        touching = []
        for instance in top.each_overlapping_inst(near.bbox()):
            cell = layout.cell(instance.cell_index)
            own = db.Region()
            for index in indexes:
                own.insert(cell.begin_shapes_rec(index))
            if own.transformed(instance.cplx_trans).interacting(near).count():
                touching.append((cell.name, instance.property(1) or "unnamed"))
        touching.sort()
        pair = " and ".join(name for name, _ in touching)
        pairs[pair] = pairs.get(pair, 0) + 1
        if position < 20:
            cells = ", ".join(f"{instance} ({name})" for name, instance in touching)
            print(f"gds: NPC gap at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um, "
                  f"{box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um, filled between {cells}")
    for pair, count in sorted(pairs.items(), key=lambda item: -item[1]):
        print(f"gds: NPC gaps between {pair}: {count}")
    print(f"gds: NPC gaps under {space} um filled in {top.name}: {gaps.count()}")


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt")
    parser.add_argument("--properties", required=True, help="the platform's .lyp")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--npc-layer", default="95/20", help="NPC layer/datatype")
    parser.add_argument("--npc-space", type=float, default=0.27, help="NPC spacing in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(arguments.out))
    tech = db.Technology()
    tech.load(technology(arguments.tech, arguments.properties, arguments.lef, folder))

    # DEF WITH ABSTRACTS
    layout = db.Layout()
    layout.read(arguments.def_file, tech.load_layout_options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # CELL LAYOUTS
    for path in arguments.gds:
        layout.read(path)
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed_top = streamed.create_cell(arguments.top)
    streamed_top.copy_tree(top)

    failed = False
    empty = [cell.name for cell in streamed.each_cell() if cell.is_empty()]
    if empty:
        print(f"gds: FAIL {len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")
        failed = True
    orphans = [cell.name for cell in streamed.each_cell()
               if cell.cell_index() != streamed_top.cell_index() and cell.parent_cells() == 0]
    if orphans:
        print(f"gds: FAIL orphan cells: {', '.join(orphans[:10])}")
        failed = True

    # NPC MERGE
    # Some masters hold NPC a little inside a side edge, and their neighbour's
    # NPC can reach that edge. The kit's rule asks for such shapes to be
    # merged, so the gap is drawn in the top cell and placement stays as routed.
    number, datatype = (int(field) for field in arguments.npc_layer.split("/"))
    merge_npc(streamed, streamed_top, number, datatype, arguments.npc_space)

    # SIGNAL VIAS
    # The DEF is read once more with an empty NETS section, and the cuts of
    # the supply grid are subtracted. Vias inside the cells don't count.
    # (produce_routing off still reads the signal nets' vias.)
    with open(arguments.def_file) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        sys.exit(f"gds: no NETS section in {arguments.def_file}")
    grid_def = os.path.join(folder, "supplies_only.def")
    with open(grid_def, "w") as handle:
        handle.write(text[:start.start()] + "NETS 0 ;\n" + text[end.start():])
    grid = db.Layout()
    grid.read(grid_def, tech.load_layout_options)
    for name, (number, datatype) in VIA_LAYERS.items():
        count = routing_cuts(streamed, streamed_top, number, datatype) - \
            routing_cuts(grid, grid.cell(arguments.top), number, datatype)
        print(f"gds: {count} {name} cuts on signal nets")
        if name != "mcon" and count <= 0:
            failed = True
            print(f"gds: FAIL no {name} cuts on signal nets")

    streamed.write(arguments.out)
    print(f"gds: wrote {arguments.out}, {sum(1 for _ in streamed.each_cell())} cells")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
