# Late kit update from the installed ASAP7 kit
"""Write the banned cells, the wire values and the extraction rules of the late kit update.

Usage: python3 flow/kit/make_kit.py [OUTPUT_DIR]   (default build/kit; FLOW_HOME from the environment)

A standard cell is named FUNCTION x DRIVE [VARIANT] _ASAP7_75t_ VT. The drive is the digits after
the last lowercase 'x', with 'p' as the decimal point (x1p5 is 1.5, xp33 is 0.33); letters after
it name a variant (BUFx12f, ICGx4DC). A cell is below x1 drive when the drive has no whole part.
Physical-only cells (fillers, taps, decaps) have no Liberty entry, no output and so no drive: the
rule does not reach them, and the 'xp5' of FILLERxp5 is its width of one site.
"""

import decimal
import gzip
import hashlib
import os
import pathlib
import re
import sys

SCALE = decimal.Decimal("1.10")
SCALED_METALS = range(1, 8)
VTS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"(?P<function>\w+)x(?P<whole>\d*)(?:p(?P<fraction>\d+))?(?P<variant>[A-Za-z]*)"
                       r"_ASAP7_75t_(?P<vt>R|L|SL|SRAM)")
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)', re.M)
XOR_FUNCTIONS = ("XOR2", "XNOR2")
GENERATOR = "flow/kit/make_kit.py"


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def fail(text):
    print(f"make_kit: ERROR {text}")
    sys.exit(1)


# Write an exact product in the style of the number it replaces: exponent form with the
# same letter and a two-digit exponent, or plain decimals.
def format_like(original, value):
    if value == 0:
        return original
    letter = next((c for c in original if c in "eE"), None)
    if letter is None:
        return format(value.normalize(), "f")
    sign, digits, _ = value.normalize().as_tuple()
    exponent = value.adjusted()
    mantissa = str(digits[0])
    if len(digits) > 1:
        mantissa += "." + "".join(str(d) for d in digits[1:])
    return f"{'-' if sign else ''}{mantissa}{letter}{exponent:+03d}"


def scaled(token):
    return format_like(token, decimal.Decimal(token) * SCALE)


# The use of each pin of each LEF macro; a pin without USE carries a signal
def lef_pins(path):
    pins = {}
    macro = None
    pin = None
    properties = False
    for line in path.read_text().splitlines():
        words = line.split()
        # PROPERTYDEFINITIONS declares properties of all macros, with lines that begin with MACRO
        if words[:1] == ["PROPERTYDEFINITIONS"]:
            properties = True
        elif words == ["END", "PROPERTYDEFINITIONS"]:
            properties = False
        elif properties:
            continue
        elif words[:1] == ["MACRO"]:
            macro = words[1]
            pins[macro] = {}
        elif words[:1] == ["PIN"] and macro:
            pin = words[1]
            pins[macro][pin] = "SIGNAL"
        elif words[:1] == ["USE"] and pin:
            pins[macro][pin] = words[1].rstrip(";")
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
    return {name: set(uses.values()) for name, uses in pins.items()}


def banned_reasons(match):
    reasons = []
    if match["vt"] == "SL" and match["function"] in XOR_FUNCTIONS:
        reasons.append("slvt_xor")
    if not match["whole"] or int(match["whole"]) < 1:
        reasons.append("below_x1")
    return reasons


def main():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    platform = pathlib.Path(flow_home) / "platforms" / "asap7"
    output = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/kit")
    output.mkdir(parents=True, exist_ok=True)
    manifest = output / "manifest.txt"
    manifest.unlink(missing_ok=True)
    print(f"make_kit: kit {platform}, output {output}")

    # Liberty cell names
    libraries = sorted((platform / "lib" / "NLDM").glob("*.lib*"))
    if not libraries:
        fail(f"no Liberty files in {platform / 'lib' / 'NLDM'}")
    cells = set()
    macros = set()
    for library in libraries:
        names = LIBERTY_CELL.findall(read_text(library))
        if not names:
            fail(f"no cell in {library}")
        for name in names:
            (cells if "_ASAP7_75t_" in name else macros).add(name)
    print(f"make_kit: {len(libraries)} Liberty files, {len(cells)} standard cells, {len(macros)} macros")

    # LEF macros that Liberty lacks
    lefs = sorted((platform / "lef").glob("*.lef"))
    if not lefs:
        fail(f"no LEF files in {platform / 'lef'}")
    lef_only = {}
    for lef in lefs:
        for name, uses in lef_pins(lef).items():
            if name not in cells and name not in macros:
                lef_only[name] = uses
    physical = {name for name, uses in lef_only.items() if uses <= {"POWER", "GROUND"}}
    unlisted = sorted(set(lef_only) - physical)
    print(f"make_kit: {len(lefs)} LEF files, {len(physical)} physical-only cells: "
          + " ".join(sorted({re.sub(r"_ASAP7_75t_\w+$", "", name) for name in physical})))
    print(f"make_kit: {len(unlisted)} LEF-only cells with signal pins: "
          + " ".join(sorted({re.sub(r"_ASAP7_75t_\w+$", "", name) for name in unlisted})))

    # Banned cells by rule
    banned = {}
    for name in sorted(cells):
        match = CELL_NAME.fullmatch(name)
        if match is None or not (match["whole"] or match["fraction"]):
            fail(f"cannot read the drive of {name}")
        if reasons := banned_reasons(match):
            banned[name] = reasons

    # LEF-only cells with signal pins have no Liberty, so no tool can pick them; a kit in
    # which the rule would reach one needs a decision first.
    for name in unlisted:
        match = CELL_NAME.fullmatch(name)
        if match is None or banned_reasons(match):
            fail(f"the LEF-only cell {name} has signal pins and falls under the rule or cannot be read")
    for vt, label in VTS.items():
        listed = [name for name in banned if name.endswith("_ASAP7_75t_" + vt)]
        below = sum("below_x1" in banned[name] for name in listed)
        xor = sum("slvt_xor" in banned[name] for name in listed)
        print(f"make_kit: {label:5} {len(listed):3} banned ({below} below x1, {xor} XOR2/XNOR2)")
    lines = [f"# Generated by {GENERATOR} from the Liberty cell names of $FLOW_HOME/platforms/asap7/lib/NLDM; do not edit",
             "# Banned: SLVT XOR2 and XNOR2, and below x1 drive in every Vt (R, L, SL, SRAM)."
             " Physical-only cells (FILLER*, DECAP*, TAPCELL*) are not banned: they have no Liberty entry and no drive."]
    lines += list(banned)
    (output / "banned_cells.txt").write_text("\n".join(lines) + "\n")
    print(f"make_kit: wrote {output / 'banned_cells.txt'} with {len(banned)} cells")

    # Wire values of placement and routing
    rc_source = platform / "setRC.tcl"
    rc_lines = [f"# Generated by {GENERATOR} from $FLOW_HOME/platforms/asap7/setRC.tcl; do not edit",
                "# Capacitance of M1 to M7, and of the signal and clock wire estimates, times 1.10."]
    rc_scaled = 0
    for line in read_text(rc_source).splitlines():
        words = line.split()
        layer = words[words.index("-layer") + 1] if "-layer" in words else None
        in_range = layer is not None and re.fullmatch(r"M[1-7]", layer)
        # The wire estimates of set_wire_rc stand for routes on M2 to M7.
        wire = words[:1] == ["set_wire_rc"] and "-layer" not in words
        if (in_range or wire) and "-capacitance" in words:
            position = words.index("-capacitance") + 1
            words[position] = scaled(words[position])
            line = " ".join(words)
            rc_scaled += 1
        rc_lines.append(line)
    (output / "setRC.tcl").write_text("\n".join(rc_lines) + "\n")
    print(f"make_kit: wrote {output / 'setRC.tcl'} with {rc_scaled} capacitances scaled")

    # Extraction rules
    rules_source = platform / "rcx_patterns.rules"
    # OpenRCX skips the comment line, as openroad and laypnr extractions with and without it show.
    rules_lines = [f"# Generated by {GENERATOR} from $FLOW_HOME/platforms/asap7/rcx_patterns.rules:"
                   " ground and coupling capacitance of M1 to M7 times 1.10; do not edit"]
    metal = None
    capacitance_table = False
    entries = 0
    for number, line in enumerate(read_text(rules_source).splitlines(), 1):
        words = line.split()
        if words[:1] == ["Metal"]:
            metal = int(words[1])
            capacitance_table = words[2] in ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
        elif words and re.fullmatch(r"[-+0-9.eE]+", words[0]):
            # Rows of a capacitance table: distance, coupling, ground (fringe), resistance.
            if len(words) != 4:
                fail(f"{rules_source} line {number}: a table row needs 4 numbers: {line}")
            if capacitance_table and metal in SCALED_METALS:
                words[1] = scaled(words[1])
                words[2] = scaled(words[2])
                line = " ".join(words)
                entries += 2
        rules_lines.append(line)
    (output / "rcx_patterns.rules").write_text("\n".join(rules_lines) + "\n")
    print(f"make_kit: wrote {output / 'rcx_patterns.rules'} with {entries} entries of M1 to M7 scaled")

    # Inputs and outputs
    inputs = libraries + lefs + [rc_source, rules_source]
    outputs = [output / name for name in ("banned_cells.txt", "setRC.tcl", "rcx_patterns.rules")]
    text = [f"# Generated by {GENERATOR}; do not edit", f"flow_home {flow_home}", ""]
    text += [f"input {sha256(path)} {path}" for path in inputs]
    text += [""] + [f"output {sha256(path)} {path.name}" for path in outputs]
    text += ["", f"physical_only {' '.join(sorted(physical))}", f"lef_only_signal {' '.join(unlisted)}"]
    manifest.write_text("\n".join(text) + "\n")
    print(f"make_kit: wrote {manifest} with {len(inputs)} inputs")


if __name__ == "__main__":
    main()
