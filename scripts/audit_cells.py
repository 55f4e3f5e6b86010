import argparse
import collections
import os
import re
import sys

import cell_list

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "specify"}

INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
CONNECTION = re.compile(r"\.\s*(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(\\\S+|[^()]*?)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+|[\w$\[\]:]+)\s*=\s*(\\\S+|[\w$\[\]:]+)\s*$")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    """Every instantiation as (cell, instance, {pin: net}), and the net pairs that assign statements join."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    found = []
    joined = []
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            pins = {pin.lstrip("\\"): net_name(net) for pin, net in CONNECTION.findall(statement, match.end())}
            found.append((match.group(1), match.group(2), pins))
            continue
        match = ASSIGN.match(statement)
        if match:
            joined.append((net_name(match.group(1)), net_name(match.group(2))))
    return found, joined


# LIBERTY

def read_library(paths):
    library = {}
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"audit_cells: no Liberty file {path}")
        cells = cell_list.read_cells(path)
        if not cells:
            sys.exit(f"audit_cells: no cells in {path}")
        for name, cell in cells.items():
            library.setdefault(name, []).append(cell)
    return library


def clock_cells(library):
    """The cells that the cell list keeps as clock cells, by its own rule."""
    return {name for name, views in library.items()
            if any(cell_list.is_clock_cell(name.split("__", 1)[-1], cell) for cell in views)}


def clock_arcs(cell):
    """Input pin to output pins for the cells that carry a clock on: buffers, inverters and clock gates."""
    outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items() if direction == "output"]
    if cell["clock_gate"]:
        return {pin: [name for name, _ in outputs] for pin in cell["gate_clock_pins"]}
    inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
    if len(inputs) != 1 or len(outputs) != 1 or not outputs[0][1]:
        return {}
    tree = cell_list.Parser(outputs[0][1]).parse()
    if cell_list.variables(tree) != {inputs[0]}:
        return {}
    return {inputs[0]: [outputs[0][0]]}


# CLOCK NETWORK

def clock_network(found, joined, library, ports):
    """Indices of the instances reached forward from the clock ports through buffers, inverters and clock gates."""
    arcs = {name: clock_arcs(views[0]) for name, views in library.items()}
    loads = collections.defaultdict(list)
    for index, (cell, _, pins) in enumerate(found):
        cell_arcs = arcs.get(cell, {})
        for pin, net in pins.items():
            if pin in cell_arcs:
                loads[net].append((index, pin))
    aliases = collections.defaultdict(set)
    for left, right in joined:
        aliases[left].add(right)
        aliases[right].add(left)

    reached = set()
    visited = set()
    pending = list(ports)
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        pending.extend(aliases[net])
        for index, pin in loads[net]:
            reached.add(index)
            cell, _, pins = found[index]
            pending.extend(pins[output] for output in arcs[cell][pin] if output in pins)
    return reached


def connected_nets(found, joined):
    nets = {net for _, _, pins in found for net in pins.values()}
    return nets.union(*joined) if joined else nets


def main():
    parser = argparse.ArgumentParser(description="Fail on any excluded cell in a gate-level netlist, and count "
                                                 "the clock cells that sit on signal nets.")
    parser.add_argument("--list", required=True, help="excluded cells, one a line")
    parser.add_argument("--liberty", action="append", help="Liberty files of the cell list (default: the kit's ss, tt and ff)")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.list):
        sys.exit(f"audit_cells: no cell list {arguments.list}")
    with open(arguments.list) as handle:
        excluded = {line.strip() for line in handle if line.strip()}
    if not excluded:
        sys.exit(f"audit_cells: {arguments.list} is empty")
    library = read_library(arguments.liberty or cell_list.default_libraries())
    clock = clock_cells(library)
    if not clock:
        sys.exit("audit_cells: the Liberty gives no clock cells")

    failed = False
    for path in arguments.netlists:
        if not os.path.isfile(path):
            print(f"audit_cells: FAIL {path}: no such netlist")
            failed = True
            continue
        found, joined = read_netlist(path)
        cells = [cell for cell, _, _ in found if cell.startswith("sky130_fd_sc_hd__")]
        if not cells:
            print(f"audit_cells: FAIL {path}: no standard cells found")
            failed = True
            continue

        # A clock port that reaches no cell means the netlist was not read as expected.
        nets = connected_nets(found, joined)
        missing = [port for port in arguments.clock if port not in nets]
        network = clock_network(found, joined, library, arguments.clock)
        on_signals = [cell for index, (cell, _, _) in enumerate(found) if cell in clock and index not in network]
        strong = sum(1 for cell in on_signals if cell_list.drive(cell) > cell_list.LARGEST_DRIVE)
        clock_note = f"{len(on_signals)} clock cells on signal nets, {strong} of them above drive {cell_list.LARGEST_DRIVE}"
        if missing:
            clock_note = f"clock ports {', '.join(missing)} not connected"

        bad = [(cell, name) for cell, name, _ in found if cell in excluded]
        if bad:
            counts = collections.Counter(cell for cell, _ in bad)
            print(f"audit_cells: FAIL {path}: {len(bad)} excluded cells; {clock_note}")
            for cell, count in counts.most_common():
                names = [name for other, name in bad if other == cell][:3]
                print(f"  {count:6d}  {cell}  ({', '.join(names)}{', ...' if count > 3 else ''})")
        elif missing:
            print(f"audit_cells: FAIL {path}: {len(cells)} standard cells, none excluded; {clock_note}")
        else:
            print(f"audit_cells: PASS {path}: {len(cells)} standard cells, none excluded; {clock_note}")
        failed = failed or bool(bad) or bool(missing)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
