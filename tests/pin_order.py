#!/usr/bin/env python3
# Pin order of a DEF against a pin-order file

import argparse
import re
import sys

EDGES = ("west", "east", "north", "south")
FAULTS_SHOWN = 20

# port forms of the pin-order file: name[hi:lo] or name[lo:hi], name[7], name
BUS_RANGE = re.compile(r"^([A-Za-z_][\w$.]*)\[(\d+):(\d+)\]$")
BUS_BIT = re.compile(r"^([A-Za-z_][\w$.]*)\[(\d+)\]$")
SCALAR = re.compile(r"^[A-Za-z_][\w$.]*$")
LAYER = re.compile(r"^M\d+$")
COMMENT = re.compile(r"(^|\s)#.*")

# DEF orientations as maps of a shape's corner about the pin's placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.special = False
        self.ports = []

    def shapes(self):
        """Absolute rectangles (layer, x0, y0, x1, y1) of every port with a placement."""
        result = []
        for port in self.ports:
            if port["place"] is None:
                continue
            px, py, orient = port["place"]
            transform = ORIENTATIONS[orient]
            for layer, x0, y0, x1, y1 in port["shapes"]:
                ax, ay = transform(x0, y0)
                bx, by = transform(x1, y1)
                result.append((layer, px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by)))
            if not port["shapes"]:
                result.append((None, px, py, px, py))
        return result


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_point(tokens, index, context):
    """A point ( x y ) at tokens[index]; the point and the index after it."""
    try:
        if tokens[index] != "(" or tokens[index + 3] != ")":
            raise ValueError
        return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4
    except (IndexError, ValueError):
        raise Unreadable(f"{context}: expected a point ( x y ) at '{' '.join(tokens[index:index + 4])}'")


def parse_pin(tokens):
    """One PINS statement, its tokens from '-' to before ';'."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"PINS statement does not begin with '- NAME': '{' '.join(tokens[:6])}'")
    pin = Pin(unescape(tokens[1]))
    context = f"pin {pin.name}"
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise Unreadable(f"{context}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        # Shapes and placements before any PORT belong to one port, as in DEF 5.6.
        if keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER") and port is None:
            port = {"shapes": [], "place": None}
            pin.ports.append(port)
        if keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin.ports.append(port)
        elif keyword == "USE":
            pin.use = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin.special = True
        elif keyword in ("LAYER", "POLYGON"):
            layer = tokens[index]
            index += 1
            # MASK, SPACING and DESIGNRULEWIDTH take one value each
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = []
            while index < len(tokens) and tokens[index] == "(":
                point, index = read_point(tokens, index, context)
                points.append(point)
            if len(points) < 2:
                raise Unreadable(f"{context}: {keyword} {layer} without its points")
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword == "VIA":
            index += 1
            while index < len(tokens) and tokens[index] == "MASK":
                index += 2
            _, index = read_point(tokens, index, context)
        elif keyword in ("PLACED", "FIXED", "COVER"):
            point, index = read_point(tokens, index, context)
            if index >= len(tokens) or tokens[index] not in ORIENTATIONS:
                raise Unreadable(f"{context}: {keyword} without an orientation")
            port["place"] = (point[0], point[1], tokens[index])
            index += 1
        else:
            # NET, DIRECTION, ANTENNA* and the like: their values up to the next '+'
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    return pin


def read_def(path):
    """Units, die box and pins of a DEF, read up to END PINS."""
    units = None
    die = None
    expected = None
    statements = []
    current = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            # '#' at the start of a word begins a comment
            words = COMMENT.sub("", line).split()
            if expected is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [int(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
                    if len(points) < 4 or len(points) % 2:
                        raise Unreadable(f"{path}: DIEAREA not read: {line.strip()}")
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["PINS"]:
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            for word in words:
                if word == "-" and current is None:
                    current = []
                if current is None:
                    raise Unreadable(f"{path}: text outside a pin statement: {line.strip()}")
                if word == ";":
                    statements.append(current)
                    current = None
                elif word.endswith(";"):
                    current.append(word[:-1])
                    statements.append(current)
                    current = None
                else:
                    current.append(word)
        else:
            raise Unreadable(f"{path}: no PINS section" if expected is None else f"{path}: PINS section without its END")
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or no DIEAREA before PINS")
    if current:
        raise Unreadable(f"{path}: pin statement without its ';': {' '.join(current[:6])}")
    pins = [parse_pin(tokens) for tokens in statements]
    if len(pins) != expected:
        raise Unreadable(f"{path}: PINS {expected} but {len(pins)} pin statements read")
    return units, die, pins


def expand(word):
    """The bit names of one PORT of the pin-order file, in the listed order, or None."""
    match = BUS_RANGE.match(word)
    if match:
        name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
    match = BUS_BIT.match(word)
    if match:
        return [word]
    if SCALAR.match(word):
        return [word]
    return None


def read_order(path):
    """Lines of a pin-order file: (line number, edge, layer, interface, ports)."""
    lines = []
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, text in enumerate(handle, 1):
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 4:
                raise Unreadable(f"{path}:{number}: expected EDGE LAYER INTERFACE PORT..., got '{text.strip()}'")
            edge, layer, interface = words[:3]
            if edge not in EDGES:
                raise Unreadable(f"{path}:{number}: edge '{edge}' is none of {', '.join(EDGES)}")
            if not LAYER.match(layer):
                raise Unreadable(f"{path}:{number}: layer '{layer}' is not a metal layer such as M4")
            ports = []
            for word in words[3:]:
                bits = expand(word)
                if bits is None:
                    raise Unreadable(f"{path}:{number}: port '{word}' is not NAME, NAME[HI:LO], NAME[LO:HI] or NAME[BIT]")
                ports.extend(bits)
            lines.append((number, edge, layer, interface, ports))
    if not lines:
        raise Unreadable(f"{path}: no pin lines")
    return lines


def check(def_path, order_path):
    """Faults of the DEF's pins against the pin-order file, and the figures for the summary."""
    print(f"pin_order: reading pins of {def_path}")
    units, die, pins = read_def(def_path)
    print(f"pin_order: reading {order_path}")
    lines = read_order(order_path)
    signal = {}
    supplies = 0
    for pin in pins:
        if pin.use in ("POWER", "GROUND") or (pin.special and pin.name in ("VDD", "VSS")):
            supplies += 1
            continue
        signal[pin.name] = pin
    print(f"pin_order: {len(pins)} pins, {len(signal)} signal pins and {supplies} supply pins; "
          f"die ({die[0]} {die[1]}) ({die[2]} {die[3]}) at {units} per um")
    faults = []

    def um(value):
        return f"{value / units:.3f}"

    # each port listed once and present in the DEF
    listed = {}
    for number, edge, layer, interface, ports in lines:
        for port in ports:
            if port in listed:
                faults.append(f"twice: {port} is listed on line {listed[port][0]} and again on line {number}")
                continue
            listed[port] = (number, edge, layer, interface)
            if port not in signal:
                faults.append(f"missing: {port} of line {number} ({interface}) is not a signal pin of the DEF")
    for name in sorted(signal):
        if name not in listed:
            faults.append(f"unlisted: signal pin {name} of the DEF is not in the pin-order file")

    # edge and layer of each listed pin; its position along the edge in reading order
    position = {}
    for name, (number, edge, layer, interface) in listed.items():
        pin = signal.get(name)
        if pin is None:
            continue
        shapes = pin.shapes()
        if not shapes:
            faults.append(f"unplaced: {name} of line {number} has no placement")
            continue
        x0 = min(shape[1] for shape in shapes)
        y0 = min(shape[2] for shape in shapes)
        x1 = max(shape[3] for shape in shapes)
        y1 = max(shape[4] for shape in shapes)
        on_edge = {"west": x0 == die[0], "east": x1 == die[2], "south": y0 == die[1], "north": y1 == die[3]}[edge]
        if not on_edge:
            faults.append(f"edge: {name} of line {number} ({interface}) lies at ({um(x0)} {um(y0)}) ({um(x1)} {um(y1)}) um, "
                          f"not on the {edge} edge of the die")
            continue
        layers = sorted({shape[0] or "none" for shape in shapes})
        if layers != [layer]:
            faults.append(f"layer: {name} of line {number} ({interface}) is on {', '.join(layers)}, not {layer}")
        # North to south on the west and east edges, west to east on the others.
        if edge in ("west", "east"):
            position[name] = -(y0 + y1) / 2
        else:
            position[name] = (x0 + x1) / 2

    # Within an edge every pin lies after the one listed before it, so a line's pins
    # follow its listed order and the lines follow the file without interleaving.
    for edge in EDGES:
        sequence = [(number, interface, port) for number, line_edge, _, interface, ports in lines
                    if line_edge == edge for port in ports if port in position and listed[port][0] == number]
        for (number_a, interface_a, a), (number_b, interface_b, b) in zip(sequence, sequence[1:]):
            if position[a] < position[b]:
                continue
            where = "at the same place as" if position[a] == position[b] else "before"
            if number_a == number_b:
                faults.append(f"order: on the {edge} edge {b} lies {where} {a}, which line {number_a} ({interface_a}) lists first")
            else:
                faults.append(f"order: on the {edge} edge {b} of line {number_b} ({interface_b}) lies {where} {a} "
                              f"of line {number_a} ({interface_a}), so the lines interleave")
    return faults, len(signal), len(listed)


def main():
    parser = argparse.ArgumentParser(description="Check the pins of a DEF against a pin-order file.")
    parser.add_argument("def_file", help="DEF with the pins")
    parser.add_argument("order_file", help="pin-order file: EDGE LAYER INTERFACE PORT... a line")
    arguments = parser.parse_args()
    try:
        faults, pin_count, listed_count = check(arguments.def_file, arguments.order_file)
    except Unreadable as error:
        print(f"pin_order: ERROR {error}")
        print("pin_order: cannot check, no verdict")
        return 2
    for fault in faults[:FAULTS_SHOWN]:
        print(f"pin_order: FAIL {fault}")
    if len(faults) > FAULTS_SHOWN:
        print(f"pin_order: ... and {len(faults) - FAULTS_SHOWN} more faults")
    verdict = "FAIL" if faults else "PASS"
    print(f"pin_order: {verdict}: {pin_count} signal pins in {arguments.def_file}, {listed_count} ports in "
          f"{arguments.order_file}, {len(faults)} fault{'' if len(faults) == 1 else 's'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
