# Liberty cells and their functions

import glob
import gzip
import itertools
import os
import re

VT_SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
SUFFIX_VT = {suffix: vt for vt, suffix in VT_SUFFIX.items()}
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


class Cell:
    def __init__(self, name, area, pins, sequential, source):
        self.name = name
        self.area = area
        self.pins = pins
        self.sequential = sequential
        self.source = source

    @property
    def inputs(self):
        return sorted(pin for pin, (direction, _) in self.pins.items() if direction == "input")

    @property
    def outputs(self):
        return sorted(pin for pin, (direction, _) in self.pins.items() if direction == "output")

    @property
    def base(self):
        return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", self.name)

    @property
    def vt(self):
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", self.name)
        return SUFFIX_VT[match.group(1)] if match else None

    @property
    def family(self):
        """The name without drive strength, such as OAI22 for OAI22xp33."""
        return re.sub(r"x\d*(p\d+)?(f|DC)?$", "", self.base)

    @property
    def drive(self):
        return self.base[len(self.family):]


def library_files(root, corner):
    """The standard-cell Liberty files of one corner, every threshold."""
    files = []
    for vt in VT_SUFFIX:
        for group in GROUPS:
            found = sorted(glob.glob(os.path.join(root, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*")))
            # the fast corner has a second, equal copy of one library
            found = [path for path in found if "_250407" not in path]
            if not found:
                raise SystemExit(f"liberty: no {group} {vt} {corner} library in {root}")
            files.extend(found)
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, open_brace):
    """Index just past the brace that closes the group opened at open_brace."""
    depth = 0
    for index in range(open_brace, len(text)):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("liberty: unbalanced braces")


def top_level(body):
    """The body with nested groups cut out, so that only its own attributes remain."""
    kept = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
SEQUENTIAL = re.compile(r"^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", re.M)


def read_cells(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in CELL.finditer(text):
            end = group_end(text, match.end() - 1)
            body = text[match.end():end - 1]
            attributes = top_level(body)
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", attributes)
            if not area:
                raise SystemExit(f"liberty: cell {match.group(1)} in {path} has no area")
            pins = {}
            for pin in PIN.finditer(body):
                pin_body = body[pin.end():group_end(body, pin.end() - 1) - 1]
                own = top_level(pin_body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", own)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = Cell(match.group(1), float(area.group(1)), pins,
                                         bool(SEQUENTIAL.search(body)), os.path.basename(path))
    return cells


class Expression:
    """A Liberty function: ! and ' invert, ^ is xor, * & and a blank are and, + | are or."""

    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()^*&+|])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text):
            if text[position:].strip() == "":
                break
            match = self.TOKEN.match(text, position)
            if not match:
                raise ValueError(f"liberty: cannot read function '{text}' at {position}")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"liberty: trailing tokens in function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                factors.append(self.parse_xor())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                factors.append(self.parse_xor())
            else:
                break
        return ("and", factors) if len(factors) > 1 else factors[0]

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            node = ("not", self.parse_unary())
        else:
            node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"liberty: unbalanced parenthesis in '{self.text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"liberty: unexpected '{token}' in '{self.text}'")
        return ("pin", token)

    def names(self, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return {node[1]}
        if kind == "const":
            return set()
        if kind == "not":
            return self.names(node[1])
        return set().union(*(self.names(child) for child in node[1]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        results = [self.evaluate(values, child) for child in node[1]]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) % 2


def truth_table(cell):
    """Per output pin, the string of its values over all inputs in sorted order, or None
    for a cell whose outputs are not plain functions of its inputs."""
    if cell.sequential:
        return None
    inputs = cell.inputs
    table = []
    for output in cell.outputs:
        function = cell.pins[output][1]
        if function is None:
            return None
        expression = Expression(function)
        if not expression.names() <= set(inputs):
            return None
        bits = "".join(str(expression.evaluate(dict(zip(inputs, values))))
                       for values in itertools.product((0, 1), repeat=len(inputs)))
        table.append((output, bits))
    return tuple(table) if table else None


def signature(cell):
    """Pins and truth tables: two cells of equal signature have one function on the same pins."""
    table = truth_table(cell)
    if table is None:
        return None
    return (tuple(cell.inputs), table)
