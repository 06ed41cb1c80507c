#!/usr/bin/env python3
# Macros and ports kept in place by an ECO

import argparse
import re
import sys

from pin_order import Unreadable, read_point, unescape

# LEF classes of masters that are placed as blocks rather than in the rows
MACRO_CLASSES = ("BLOCK", "PAD", "RING", "COVER")
ORIENTATIONS = ("N", "S", "W", "E", "FN", "FS", "FW", "FE")
COMMENT = re.compile(r"(^|\s)#.*")


def is_macro(kind):
    """Whether a master of this LEF CLASS is placed as a block."""
    return bool(kind) and kind.split()[0] in MACRO_CLASSES


def read_lefs(paths):
    """Class of every master in the LEF files: a dict of master name to its CLASS words."""
    classes = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        master = None
        with handle:
            for number, line in enumerate(handle, 1):
                words = COMMENT.sub("", line).split() if "#" in line else line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master = words[1]
                    classes[master] = None
                elif words[0] == "CLASS" and master is not None and classes[master] is None:
                    classes[master] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "END" and master is not None and words[1:2] == [master]:
                    if classes[master] is None:
                        raise Unreadable(f"{path}:{number}: MACRO {master} has no CLASS")
                    master = None
        if master is not None:
            raise Unreadable(f"{path}: MACRO {master} without its END")
    if not classes:
        raise Unreadable("the LEF files name no master")
    return classes


def read_place(tokens, index, context):
    """A placement after '+ FIXED|PLACED|COVER|UNPLACED': (status, x, y, orientation)."""
    status = tokens[index - 1]
    if status == "UNPLACED":
        return (status, None, None, None), index
    point, index = read_point(tokens, index, context)
    if index >= len(tokens) or tokens[index] not in ORIENTATIONS:
        raise Unreadable(f"{context}: {status} without an orientation")
    return (status, point[0], point[1], tokens[index]), index + 1


def parse_component(tokens, macros):
    """One COMPONENTS statement: (name, master, place), place None for a master not in MACROS."""
    if len(tokens) < 3 or tokens[0] != "-":
        raise Unreadable(f"COMPONENTS statement is not '- NAME MASTER ...': '{' '.join(tokens[:6])}'")
    name, master = tokens[1], tokens[2]
    if master not in macros:
        return name, master, None
    context = f"component {unescape(name)}"
    place = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unreadable(f"{context}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("FIXED", "PLACED", "COVER", "UNPLACED"):
            place, index = read_place(tokens, index, context)
        else:
            # SOURCE, HALO, WEIGHT, REGION and the like: their values up to the next '+'
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    if place is None:
        place = ("UNPLACED", None, None, None)
    return name, master, place


def parse_pin(tokens):
    """One PINS statement: (name, ports), each port a placement and its sorted shapes."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"PINS statement does not begin with '- NAME': '{' '.join(tokens[:6])}'")
    name = tokens[1]
    context = f"pin {unescape(name)}"
    ports = []
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unreadable(f"{context}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        # Shapes and placements before any PORT belong to one port, as in DEF 5.6.
        if keyword == "PORT" or (port is None and keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
            port = {"place": None, "shapes": []}
            ports.append(port)
        if keyword in ("LAYER", "POLYGON"):
            layer = tokens[index] if index < len(tokens) else ""
            index += 1
            rules = []
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rules.extend(tokens[index:index + 2])
                index += 2
            points = []
            while index < len(tokens) and tokens[index] == "(":
                point, index = read_point(tokens, index, context)
                points.append(point)
            if len(points) < (2 if keyword == "LAYER" else 3):
                raise Unreadable(f"{context}: {keyword} {layer} without its points")
            port["shapes"].append((keyword, layer, tuple(rules), tuple(points)))
        elif keyword == "VIA":
            via = tokens[index] if index < len(tokens) else ""
            index += 1
            rules = []
            while index < len(tokens) and tokens[index] == "MASK":
                rules.extend(tokens[index:index + 2])
                index += 2
            point, index = read_point(tokens, index, context)
            port["shapes"].append((keyword, via, tuple(rules), (point,)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            port["place"], index = read_place(tokens, index, context)
        elif keyword == "PORT":
            pass
        else:
            # NET, DIRECTION, USE, SPECIAL, ANTENNA* and the like: their values up to the next '+'
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    for port in ports:
        port["shapes"].sort()
    return name, ports


def read_def(path, classes):
    """Units, outline, macro instances and pins of a DEF, read up to the end of both sections."""
    macros = {master for master, kind in classes.items() if is_macro(kind)}
    units = None
    die = None
    found = {"COMPONENTS": None, "PINS": None}
    components = {}
    pins = {}
    unknown = {}
    section = None
    expected = 0
    count = 0
    current = None

    def finish(tokens):
        nonlocal count
        count += 1
        if section == "COMPONENTS":
            name, master, place = parse_component(tokens, macros)
            if master not in classes:
                unknown.setdefault(master, unescape(name))
            if place is not None:
                if name in components:
                    raise Unreadable(f"{path}: component {unescape(name)} twice")
                components[name] = (master, place)
        else:
            name, ports = parse_pin(tokens)
            if name in pins:
                raise Unreadable(f"{path}: pin {unescape(name)} twice")
            pins[name] = ports

    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = COMMENT.sub("", line).split() if "#" in line else line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = " ".join(words[1:])
                elif words[0] in found and len(words) == 3 and words[2] == ";":
                    if found[words[0]] is not None:
                        raise Unreadable(f"{path}:{number}: a second {words[0]} section")
                    section = words[0]
                    try:
                        expected = int(words[1])
                    except ValueError:
                        raise Unreadable(f"{path}:{number}: {section} count not read: {line.strip()}")
                    count = 0
                elif words[0] in ("NETS", "SPECIALNETS") and all(found.values()):
                    break
                continue
            if words == ["END", section]:
                if current:
                    raise Unreadable(f"{path}:{number}: {section} statement without its ';': {' '.join(current[:6])}")
                if count != expected:
                    raise Unreadable(f"{path}: {section} {expected} but {count} statements read")
                found[section] = count
                section = None
                if all(found[name] is not None for name in found):
                    break
                continue
            for word in words:
                if word == "-" and current is None:
                    current = []
                if current is None:
                    raise Unreadable(f"{path}:{number}: text outside a {section} statement: {line.strip()}")
                if word == ";":
                    finish(current)
                    current = None
                elif word.endswith(";"):
                    current.append(word[:-1])
                    finish(current)
                    current = None
                else:
                    current.append(word)
    if section is not None:
        raise Unreadable(f"{path}: {section} section without its END")
    for name, value in found.items():
        if value is None:
            raise Unreadable(f"{path}: no {name} section")
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or no DIEAREA before the sections")
    if unknown:
        master, instance = sorted(unknown.items())[0]
        raise Unreadable(f"{path}: master {master} of {instance} is in none of the LEF files, so whether it "
                         f"is a macro is unknown ({len(unknown)} unknown master{'' if len(unknown) == 1 else 's'})")
    return units, die, components, pins


def describe_place(place, units):
    status, x, y, orientation = place
    if status == "UNPLACED":
        return "UNPLACED"
    return f"{status} ({x / units:.3f} {y / units:.3f}) {orientation}"


def compare_pin(signed, eco, units):
    """The first difference between the ports of a pin in two DEFs, or None."""

    def point(x, y):
        return f"({x / units:.3f} {y / units:.3f})"

    if len(signed) != len(eco):
        return f"{len(signed)} ports, now {len(eco)}"
    for number, (before, after) in enumerate(zip(signed, eco), 1):
        where = f"port {number}: " if len(signed) > 1 else ""
        if before["place"] != after["place"]:
            if before["place"] is None or after["place"] is None:
                return f"{where}placement {before['place']} now {after['place']}"
            (status0, x0, y0, orient0), (status1, x1, y1, orient1) = before["place"], after["place"]
            if (x0, y0) != (x1, y1):
                return f"{where}moved from {point(x0, y0)} to {point(x1, y1)} um"
            if orient0 != orient1:
                return f"{where}orientation {orient0} now {orient1}"
            return f"{where}placement status {status0} now {status1}"
        layers0 = sorted({shape[1] for shape in before["shapes"]})
        layers1 = sorted({shape[1] for shape in after["shapes"]})
        if layers0 != layers1:
            return f"{where}layer {', '.join(layers0) or 'none'} now {', '.join(layers1) or 'none'}"
        if before["shapes"] != after["shapes"]:
            changed = sorted(set(before["shapes"]) ^ set(after["shapes"]))[0]
            return f"{where}shape {changed[0]} {changed[1]} {' '.join(point(x, y) for x, y in changed[3])} um " \
                   f"{'gone' if changed in before['shapes'] else 'new'}"
    return None


def check(signed_path, eco_path, lef_paths):
    """Differences of macros, pins and outline between the two DEFs, and the counts compared."""
    classes = read_lefs(lef_paths)
    print(f"frozen_places: {len(classes)} masters in {len(lef_paths)} LEF files, "
          f"{sum(1 for kind in classes.values() if is_macro(kind))} of them placed as blocks "
          f"(CLASS {', '.join(MACRO_CLASSES[:-1])} or {MACRO_CLASSES[-1]})")
    print(f"frozen_places: reading {signed_path}")
    units, die, signed_macros, signed_pins = read_def(signed_path, classes)
    print(f"frozen_places: reading {eco_path}")
    eco_units, eco_die, eco_macros, eco_pins = read_def(eco_path, classes)
    if units != eco_units:
        raise Unreadable(f"units differ: {units} and {eco_units} per um")
    if not signed_macros:
        raise Unreadable(f"{signed_path}: no macro among its components, nothing to compare")
    if not signed_pins:
        raise Unreadable(f"{signed_path}: no pin, nothing to compare")
    faults = []
    if die != eco_die:
        faults.append(f"outline: DIEAREA {die} now {eco_die}")

    # every macro in both, with the same master, place, orientation and status
    for name in sorted(signed_macros.keys() | eco_macros.keys()):
        shown = unescape(name)
        if name not in eco_macros:
            master, place = signed_macros[name]
            faults.append(f"missing macro: {shown} ({master}, {describe_place(place, units)}) is not in the ECO")
            continue
        if name not in signed_macros:
            master, place = eco_macros[name]
            faults.append(f"new macro: {shown} ({master}, {describe_place(place, units)}) is only in the ECO")
            continue
        (master0, place0), (master1, place1) = signed_macros[name], eco_macros[name]
        if master0 != master1:
            faults.append(f"master: {shown} is {master0}, now {master1}")
        status0, x0, y0, orient0 = place0
        status1, x1, y1, orient1 = place1
        if (x0, y0) != (x1, y1):
            faults.append(f"moved macro: {shown} ({master0}) from {describe_place(place0, units)} to {describe_place(place1, units)}")
        elif orient0 != orient1:
            faults.append(f"flipped macro: {shown} ({master0}) orientation {orient0}, now {orient1}")
        if status0 != status1:
            faults.append(f"status: {shown} ({master0}) {status0}, now {status1}")

    # every port in both, with the same layers, shapes, place and orientation
    for name in sorted(signed_pins.keys() | eco_pins.keys()):
        shown = unescape(name)
        if name not in eco_pins:
            faults.append(f"missing pin: {shown} is not in the ECO")
        elif name not in signed_pins:
            faults.append(f"new pin: {shown} is only in the ECO")
        else:
            difference = compare_pin(signed_pins[name], eco_pins[name], units)
            if difference:
                faults.append(f"pin: {shown} {difference}")

    masters = {}
    for master, _ in signed_macros.values():
        masters[master] = masters.get(master, 0) + 1
    counts = (f"{len(signed_macros)} macros ({', '.join(f'{master} {number}' for master, number in sorted(masters.items()))}) "
              f"and {len(signed_pins)} pins, {sum(len(ports) for ports in signed_pins.values())} ports with "
              f"{sum(len(port['shapes']) for ports in signed_pins.values() for port in ports)} shapes")
    return faults, counts


def main():
    parser = argparse.ArgumentParser(description="Check that an ECO's DEF keeps every macro and pin of the signed-off DEF in place.")
    parser.add_argument("signed_def", help="the signed-off DEF")
    parser.add_argument("eco_def", help="the ECO's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the masters of both DEFs")
    arguments = parser.parse_args()
    try:
        faults, counts = check(arguments.signed_def, arguments.eco_def, arguments.lef)
    except Unreadable as error:
        print(f"frozen_places: ERROR {error}")
        print("frozen_places: cannot check, no verdict")
        return 2
    for fault in faults:
        print(f"frozen_places: FAIL {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"frozen_places: {verdict}: compared {counts}; {len(faults)} difference{'' if len(faults) == 1 else 's'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
