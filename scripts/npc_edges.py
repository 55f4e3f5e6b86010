import argparse
import re
import sys

import klayout.db as db

MACRO = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
ORIGIN = re.compile(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", re.M)


def fail(message):
    print(f"npc_edges: FAIL {message}")
    sys.exit(1)


def boundaries(path, dbu):
    """Cell boundary of each LEF macro, in database units of the layout."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in MACRO.finditer(text):
        size = SIZE.search(match.group(2))
        if not size:
            continue
        origin = ORIGIN.search(match.group(2))
        left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
        width, height = float(size.group(1)), float(size.group(2))
        cells[match.group(1)] = db.Box(round(left / dbu), round(bottom / dbu),
                                       round((left + width) / dbu), round((bottom + height) / dbu))
    return cells


def side_edges(region, boundary, reach):
    """Vertical NPC edges that face the left or right boundary, with their setback."""
    found = {"left": [], "right": []}
    for edge in region.edges().each():
        if edge.dx() != 0:
            continue
        low, high = sorted((edge.y1, edge.y2))
        # Edges run with the shape on their right, so an upward edge faces left.
        if edge.dy() > 0 and edge.x1 - boundary.left < reach:
            found["left"].append((edge.x1 - boundary.left, low, high))
        if edge.dy() < 0 and boundary.right - edge.x1 < reach:
            found["right"].append((boundary.right - edge.x1, low, high))
    return found


def overlaps(span, spans):
    return any(min(span[1], other[1]) > max(span[0], other[0]) for other in spans)


def main():
    parser = argparse.ArgumentParser(
        description="List standard cells whose NPC stands back from a side edge by less than the NPC spacing.")
    parser.add_argument("--gds", required=True, help="the kit's standard-cell GDS")
    parser.add_argument("--lef", required=True, help="the kit's merged cell LEF")
    parser.add_argument("--layer", default="95/20", help="NPC layer/datatype")
    parser.add_argument("--space", type=float, default=0.27, help="NPC spacing in um")
    parser.add_argument("--out", required=True, help="table of set-back edges and their partners")
    arguments = parser.parse_args()

    number, datatype = (int(field) for field in arguments.layer.split("/"))
    layout = db.Layout()
    layout.read(arguments.gds)
    npc = layout.find_layer(number, datatype)
    if npc is None:
        fail(f"no layer {arguments.layer} in {arguments.gds}")

    cells = boundaries(arguments.lef, layout.dbu)
    if not cells:
        fail(f"no macro with a SIZE in {arguments.lef}")
    reach = round(arguments.space / layout.dbu)

    # NPC EDGES
    # An edge on the boundary merges with the neighbour's NPC. An edge set
    # back by less than the spacing leaves a gap to the neighbour's NPC
    # wherever that reaches the boundary over the same height.
    laid_out = 0
    with_npc = 0
    setbacks = []
    on_boundary = {}
    for name, boundary in sorted(cells.items()):
        cell = layout.cell(name)
        if cell is None:
            continue
        laid_out += 1
        region = db.Region(cell.begin_shapes_rec(npc)).merged()
        if region.is_empty():
            continue
        with_npc += 1
        if any(not polygon.is_rectilinear() for polygon in region.each()):
            fail(f"{name} has NPC edges that are neither vertical nor horizontal")
        for side, edges in side_edges(region, boundary, reach).items():
            on_boundary.setdefault(name, []).extend((low, high) for setback, low, high in edges if setback <= 0)
            setbacks.extend((name, side, setback, low, high) for setback, low, high in edges if setback > 0)

    if not laid_out:
        fail(f"no macro of {arguments.lef} has a layout in {arguments.gds}")
    if not with_npc:
        fail(f"no NPC shapes on {arguments.layer} in {arguments.gds}")

    # PARTNERS
    # Rows flip both neighbours alike, so a pair that meets in one
    # orientation meets in the mirrored one too.
    rows = []
    for name, side, setback, low, high in setbacks:
        partners = sorted(other for other, spans in on_boundary.items() if overlaps((low, high), spans))
        rows.append((name, side, setback, low, high, partners))

    with open(arguments.out, "w") as handle:
        handle.write("master\tside\tsetback_um\tfrom_um\tto_um\tpartners\n")
        for name, side, setback, low, high, partners in rows:
            handle.write(f"{name}\t{side}\t{setback * layout.dbu:.3f}\t{low * layout.dbu:.3f}\t"
                         f"{high * layout.dbu:.3f}\t{','.join(partners)}\n")

    print(f"npc_edges: {len(cells)} LEF macros, {laid_out} with a layout, {with_npc} with NPC on {arguments.layer}")
    for name, side, setback, low, high, partners in rows:
        print(f"npc_edges: {name} {side} edge, NPC set back {setback * layout.dbu:.3f} um "
              f"over y {low * layout.dbu:.3f} to {high * layout.dbu:.3f} um, {len(partners)} partner masters")
    masters = sorted({row[0] for row in rows})
    print(f"npc_edges: {len(masters)} masters with NPC less than {arguments.space} um from a side edge: "
          f"{', '.join(masters) if masters else 'none'}; table in {arguments.out}")


if __name__ == "__main__":
    main()
