import argparse
import functools
import itertools
import os
import re
import sys

LIBRARY = "sky130_fd_sc_hd"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MAX_STACK = 3
LARGEST_DRIVE = 6

# Tree cells have matched rise and fall and are kept at every drive, so that
# the clock tree can use clkbuf_16 and clkinv_16. Integrated clock gates
# (Liberty's clock_gating_integrated_cell) count as clock cells too.
CLOCK_PREFIXES = ("clkbuf_", "clkinv_", "clkinvlp_", "clkdlybuf4s")

NAMED = {
    "xor3": "three-input XOR",
    "xnor3": "three-input XNOR",
    "mux4": "four-input multiplexer",
}


def default_libraries():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("cell_list: PDK_ROOT is not set")
    folder = os.path.join(root, "sky130A", "libs.ref", LIBRARY, "lib")
    return [os.path.join(folder, f"{LIBRARY}__{corner}.lib") for corner in CORNERS]


# LIBERTY READING

BRACES = re.compile(r"[{}]")


def groups(text, keyword):
    """Yield (name, body) for each top-level group 'keyword (name) { ... }' in text."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        for brace in BRACES.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if not depth:
                break
        else:
            raise ValueError(f"unbalanced group {match.group(1)}")
        yield match.group(1), text[match.end():brace.start()]
        position = brace.end()


def read_cells(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    for name, body in groups(text, "cell"):
        pins = {}
        gate_clock_pins = set()
        for pin, pin_body in groups(body, "pin"):
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"(?<![\w_])function\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin] = (direction.group(1) if direction else "", function.group(1) if function else None)
            if re.search(r"\bclock_gate_clock_pin\s*:\s*\"?true", pin_body):
                gate_clock_pins.add(pin)
        cells[name] = {
            "pins": pins,
            "gate_clock_pins": gate_clock_pins,
            "sequential": bool(re.search(r"\b(ff|ff_bank|statetable)\s*\(", body)),
            "latch": bool(re.search(r"\blatch\s*\(", body)),
            "clock_gate": "clock_gating_integrated_cell" in body,
        }
    return cells


# BOOLEAN FUNCTIONS

def tokenize(expression):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", expression)


class Parser:
    """Liberty function syntax: ! and ' for NOT, & * or a space for AND, | + for OR, ^ for XOR."""

    def __init__(self, expression):
        self.tokens = tokenize(expression)
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unexpected {self.peek()!r}")
        return tree

    def parse_or(self):
        tree = self.parse_xor()
        while self.peek() in ("|", "+"):
            self.take()
            tree = ("or", tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_and()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_not()
        while self.peek() in ("&", "*") or (self.peek() not in (None, "|", "+", "^", ")", "'")):
            if self.peek() in ("&", "*"):
                self.take()
            tree = ("and", tree, self.parse_not())
        return tree

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            tree = ("not", self.parse_not())
        else:
            tree = self.parse_atom()
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def parse_atom(self):
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise ValueError("missing )")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token!r}")
        return ("var", token)


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def cube_masks(count):
    """Each cube over count variables (0, 1 or None a variable) with the bit mask of its minterms."""
    minterms = list(itertools.product((0, 1), repeat=count))
    for cube in itertools.product((0, 1, None), repeat=count):
        mask = 0
        for index, minterm in enumerate(minterms):
            if all(c is None or c == v for c, v in zip(cube, minterm)):
                mask |= 1 << index
        yield sum(c is not None for c in cube), mask


def cover_depth(count, onset):
    """Fewest literals per product with which prime implicants still cover the onset mask."""
    implicants = [(size, mask) for size, mask in cube_masks(count) if mask & ~onset == 0]
    primes = [(size, mask) for size, mask in implicants
              if not any(other != mask and other & mask == mask for _, other in implicants)]
    for depth in range(count + 1):
        covered = 0
        for size, mask in primes:
            if size <= depth:
                covered |= mask
        if covered == onset:
            return depth
    return count


@functools.lru_cache(maxsize=None)
def stack_depth(expression):
    """Deepest series stack of a static CMOS gate for this function.

    The pull-down network is as deep as the longest product of the best sum
    of products of the function or of its complement, and the pull-up as the
    other one. Redundant consensus terms are left out, so a multiplexer
    counts by its select paths.
    """
    tree = Parser(expression).parse()
    names = sorted(variables(tree))
    onset = 0
    for index, minterm in enumerate(itertools.product((0, 1), repeat=len(names))):
        if evaluate(tree, dict(zip(names, minterm))):
            onset |= 1 << index
    everything = (1 << (1 << len(names))) - 1
    return max(cover_depth(len(names), onset), cover_depth(len(names), everything & ~onset))


# RULES

def drive(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else 0


def is_clock_cell(short, cell):
    return cell["clock_gate"] or short.startswith(CLOCK_PREFIXES)


def reasons(short, cell):
    found = []
    if short.startswith("lpflow_"):
        found.append("low-power flow cell")
    if short.startswith(("probe_", "probec_")):
        found.append("probe cell")
    if cell["latch"] and not cell["clock_gate"]:
        found.append("latch")
    base = re.sub(r"_\d+$", "", short)
    if base in NAMED:
        found.append(NAMED[base])
    outputs = [pin for pin in cell["pins"].values() if pin[0] == "output"]
    if outputs and drive(short) > LARGEST_DRIVE and not is_clock_cell(short, cell):
        found.append(f"drive {drive(short)}")
    if not cell["sequential"] and not cell["latch"]:
        depths = [stack_depth(function) for direction, function in cell["pins"].values()
                  if direction == "output" and function]
        if depths and max(depths) > MAX_STACK:
            found.append(f"stack of {max(depths)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Derive the excluded cells of the hd library from its Liberty files.")
    parser.add_argument("--out", required=True, help="list of excluded cells, one a line")
    parser.add_argument("--table", help="excluded cells with their reasons")
    parser.add_argument("libraries", nargs="*")
    arguments = parser.parse_args()

    libraries = arguments.libraries or default_libraries()
    excluded = {}
    seen = set()
    for path in libraries:
        if not os.path.isfile(path):
            sys.exit(f"cell_list: no Liberty file {path}")
        cells = read_cells(path)
        if not cells:
            sys.exit(f"cell_list: no cells in {path}")
        for name, cell in cells.items():
            seen.add(name)
            short = name.split("__", 1)[-1]
            found = reasons(short, cell)
            if found:
                excluded.setdefault(name, set()).update(found)

    # Every family that the rules name must have turned up, or the parsing went wrong.
    for family in ("nand4_1", "nor4b_1", "and4bb_1", "or4_1", "a41oi_1", "o41a_1", "a2111o_1",
                   "o2111ai_1", "xor3_1", "xnor3_1", "mux4_1", "buf_8", "dlxtp_1", "probe_p_8",
                   "lpflow_isobufsrc_1"):
        if f"{LIBRARY}__{family}" not in excluded:
            sys.exit(f"cell_list: {family} was not excluded; the Liberty was not read as expected")
    for kept in ("sdlclkp_2", "dlclkp_1", "clkbuf_16", "fa_1", "a222oi_1", "nand3_4", "sdfxtp_1"):
        if f"{LIBRARY}__{kept}" in excluded:
            sys.exit(f"cell_list: {kept} was excluded by mistake")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        for name in sorted(excluded):
            handle.write(name + "\n")
    if arguments.table:
        with open(arguments.table, "w") as handle:
            for name in sorted(excluded):
                handle.write(f"{name}\t{', '.join(sorted(excluded[name]))}\n")
    print(f"cell_list: {len(excluded)} of {len(seen)} cells excluded, written to {arguments.out}")


if __name__ == "__main__":
    main()
