"""Read the hand-off GDS in KLayout and hold it against the abstract's outline and pins."""
import argparse
import os
import re
import sys

import klayout.db as db


def read_abstract(path, top):
    """SIZE in microns and {pin: (use, [(layer, x0, y0, x1, y1)])} of one macro in a LEF file."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.groups()
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    return (float(size.group(1)), float(size.group(2))), pins


def layer_map(tech_path):
    """{name.purpose: (layer, datatype)} from the LEF/DEF layer map of a KLayout technology."""
    with open(tech_path) as handle:
        text = handle.read()
    start = text.find("<lefdef>")
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text[start:text.find("</lefdef>", start)])
    if not entries:
        raise ValueError(f"no layer map in {tech_path}")
    return {name: (int(number), int(datatype)) for name, number, datatype in entries}


def main():
    parser = argparse.ArgumentParser(description="Hold a block's GDS against its LEF abstract.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt, for its layer map")
    parser.add_argument("--out", required=True, help="result file, one line appended")
    parser.add_argument("--case", help="Python applied to the layout after reading, to make a bad input")
    arguments = parser.parse_args()

    view = os.path.basename(arguments.gds)
    problems = []
    summary = ""
    try:
        (width, height), pins = read_abstract(arguments.lef, arguments.top)
        layers = layer_map(arguments.tech)
        layout = db.Layout()
        layout.read(arguments.gds)
        top = layout.cell(arguments.top)
        if top is None:
            raise ValueError(f"no cell {arguments.top}")
        if arguments.case:
            print(f"readback_gds: applying {arguments.case}")
            with open(arguments.case) as handle:
                exec(handle.read(), {"db": db, "layout": layout, "top": top, "layers": layers})
    except (OSError, RuntimeError, ValueError) as error:
        problems.append(str(error))

    if not problems:
        # OUTLINE
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [arguments.top]:
            problems.append(f"top cells {', '.join(tops)}, not {arguments.top} alone")
        outline = db.DBox(0, 0, width, height).to_itype(layout.dbu)
        if top.bbox() != outline:
            problems.append(f"top cell spans {top.dbbox()}, the abstract {width} x {height} um")

        # PINS
        # A pin must be named by a label on its layer inside one of its
        # rectangles, and every rectangle must be covered by pin shapes.
        drawn = {}
        texts = {}
        for key, numbers in layers.items():
            layer_name, _, purpose = key.rpartition(".")
            index = layout.find_layer(*numbers)
            if purpose not in ("pin", "label") or index is None:
                continue
            if purpose == "pin":
                drawn[layer_name] = db.Region(top.shapes(index))
            for shape in top.shapes(index).each(db.Shapes.STexts):
                texts.setdefault(layer_name, []).append(shape.text)
        labelled = 0
        for name, (_, shapes) in sorted(pins.items()):
            if not shapes:
                problems.append(f"pin {name} has no shape in the abstract")
                continue
            label_found = False
            for layer_name, x0, y0, x1, y1 in shapes:
                if f"{layer_name}.pin" not in layers or f"{layer_name}.label" not in layers:
                    problems.append(f"pin {name} is on {layer_name}, which has no pin or label layer")
                    continue
                box = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
                if not (db.Region(box) - drawn.get(layer_name, db.Region())).is_empty():
                    problems.append(f"pin {name} has no {layer_name}.pin shape over all of {db.DBox(x0, y0, x1, y1)}")
                for text in texts.get(layer_name, []):
                    if text.string == name and box.contains(db.Point(text.x, text.y)):
                        label_found = True
            if label_found:
                labelled += 1
            else:
                problems.append(f"pin {name} has no label on its layer inside its rectangles")

        # LAYERS
        known = set(layers.values())
        unknown = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            count = top.shapes(index).size()
            if count and (info.layer, info.datatype) not in known:
                unknown[f"{info.layer}/{info.datatype}"] = count
        note = "".join(f"; note: {count} shapes on {layer}, which the kit's layer map does not name"
                       for layer, count in sorted(unknown.items()))
        summary = (f"top cell {arguments.top} spans {width} x {height} um as the abstract's SIZE; "
                   f"{labelled} of {len(pins)} abstract pins labelled and drawn on their layers inside their rectangles{note}")

    line = f"{view}: FAIL {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else "") \
        if problems else f"{view}: PASS {summary}"
    for problem in problems:
        print(f"readback: FAIL {view}: {problem}")
    print(f"readback: {line}")
    with open(arguments.out, "a") as handle:
        handle.write(line + "\n")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
