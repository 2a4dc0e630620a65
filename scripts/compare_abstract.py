#!/usr/bin/env python3
"""Footprint and pins of a block abstract against a reference abstract"""

import argparse
import collections
import sys
from decimal import Decimal, InvalidOperation

# Keywords that are read past, by where they stand
TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                  "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
NAMED_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "EEQ", "SOURCE", "FIXEDMASK", "PROPERTY"}
PIN_STATEMENTS = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "PROPERTY"}
PORT_STATEMENTS = {"CLASS", "WIDTH"}

# Differences printed for one pin before the rest are counted
SHOWN = 6


class LefError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract of the released block, such as release 1.1.4's scs.lef")
    parser.add_argument("candidate", help="abstract to compare with it")
    parser.add_argument("--macro", default="scs")
    return parser.parse_args()


class Tokens:
    """Words of a LEF file with their line numbers, comments removed."""

    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                for word in line.split("#", 1)[0].replace(";", " ; ").split():
                    self.words.append((word, number))
        self.index = 0
        self.line = 0

    def next(self, what):
        if self.index >= len(self.words):
            raise LefError(f"{self.path}: file ends inside {what}")
        word, number = self.words[self.index]
        self.index += 1
        self.line = number
        return word

    def done(self):
        return self.index >= len(self.words)

    def statement(self, what):
        """Read the words up to the next semicolon."""
        words = []
        while True:
            word = self.next(what)
            if word == ";":
                return words
            words.append(word)

    def block_word(self, kind, name):
        """Give the next word of a block, or None at its END name."""
        word = self.next(f"{kind} {name}")
        if word != "END":
            return word
        if self.next(f"{kind} {name}") != name:
            self.error(f"{kind} {name} does not end with END {name}")
        return None

    def skip_block(self, name, what):
        """Read past everything up to END name."""
        while True:
            if self.next(what) == "END" and self.next(what) == name:
                return

    def error(self, text):
        raise LefError(f"{self.path} line {self.line}: {text}")


def number(tokens, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        tokens.error(f"{word!r} is not a number")


def read_port(tokens, pin):
    """Give the shapes of one PORT as (layer, kind, coordinates) tuples."""
    shapes = []
    layer = None
    while True:
        word = tokens.next(f"a port of pin {pin}")
        if word == "END":
            return shapes
        words = tokens.statement(f"a port of pin {pin}")
        if word == "LAYER":
            if not words:
                tokens.error(f"LAYER without a name in pin {pin}")
            layer = words[0]
        elif word in ("RECT", "POLYGON", "VIA"):
            if layer is None and word != "VIA":
                tokens.error(f"{word} before any LAYER in pin {pin}")
            if words[:1] == ["MASK"]:
                words = words[2:]
            if "ITERATE" in words:
                tokens.error(f"ITERATE in pin {pin} is not read")
            if word == "VIA":
                shapes.append((words[-1], word, tuple(number(tokens, value) for value in words[:-1])))
                continue
            values = [number(tokens, value) for value in words]
            if word == "RECT":
                if len(values) != 4:
                    tokens.error(f"RECT of pin {pin} has {len(values)} numbers, not 4")
                x0, y0, x1, y1 = values
                values = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
            elif len(values) < 6 or len(values) % 2:
                tokens.error(f"POLYGON of pin {pin} has {len(values)} numbers")
            shapes.append((layer, word, tuple(values)))
        elif word not in PORT_STATEMENTS:
            tokens.error(f"{word} in a port of pin {pin} is not read")


def read_pin(tokens, name):
    pin = {"direction": None, "use": None, "shapes": []}
    while (word := tokens.block_word("pin", name)) is not None:
        if word == "PORT":
            pin["shapes"].extend(read_port(tokens, name))
            continue
        words = tokens.statement(f"pin {name}")
        if word == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif word == "USE":
            pin["use"] = " ".join(words)
        elif not (word in PIN_STATEMENTS or word.startswith("ANTENNA")):
            tokens.error(f"{word} in pin {name} is not read")
    return pin


def read_macro(tokens, name):
    macro = {"name": name, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    while (word := tokens.block_word("macro", name)) is not None:
        if word == "PIN":
            pin = tokens.next(f"macro {name}")
            if pin in macro["pins"]:
                tokens.error(f"pin {pin} is given twice")
            macro["pins"][pin] = read_pin(tokens, pin)
        elif word == "OBS":
            while tokens.next("the obstructions") != "END":
                tokens.statement("the obstructions")
        elif word == "SIZE":
            words = tokens.statement(f"macro {name}")
            if len(words) != 3 or words[1] != "BY":
                tokens.error(f"SIZE {' '.join(words)} is not read")
            macro["size"] = (number(tokens, words[0]), number(tokens, words[2]))
        elif word == "ORIGIN":
            words = tokens.statement(f"macro {name}")
            if len(words) != 2:
                tokens.error(f"ORIGIN {' '.join(words)} is not read")
            macro["origin"] = (number(tokens, words[0]), number(tokens, words[1]))
        elif word in MACRO_STATEMENTS:
            tokens.statement(f"macro {name}")
        else:
            tokens.error(f"{word} in macro {name} is not read")
    return macro


def read_lef(path, wanted):
    """Read one macro of a LEF file: its size and every pin."""
    tokens = Tokens(path)
    macros = {}
    while not tokens.done():
        word = tokens.next("the library")
        if word == "END":
            if tokens.next("the library") != "LIBRARY":
                tokens.error("END outside any block")
            break
        if word == "MACRO":
            name = tokens.next("the library")
            macros[name] = read_macro(tokens, name)
        elif word == "UNITS":
            tokens.skip_block("UNITS", "the units")
        elif word in ("PROPERTYDEFINITIONS", "SPACING"):
            tokens.skip_block(word, word)
        elif word in NAMED_BLOCKS:
            tokens.skip_block(tokens.next(word), word)
        elif word in TOP_STATEMENTS:
            tokens.statement(word)
        else:
            tokens.error(f"{word} is not read")
    if wanted not in macros:
        raise LefError(f"{path}: no macro {wanted}, macros {', '.join(macros) or 'none'}")
    macro = macros[wanted]
    if macro["size"] is None:
        raise LefError(f"{path}: macro {wanted} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: macro {wanted} has no pins")
    return macro


def shape_text(shape):
    layer, kind, values = shape
    return f"{kind} {layer} {' '.join(str(value) for value in values)}"


def compare_pin(name, reference, candidate):
    """List the differences of one pin."""
    faults = []
    for field in ("direction", "use"):
        if reference[field] != candidate[field]:
            faults.append(f"pin {name}: {field.upper()} is {reference[field]} in the reference, "
                          f"{candidate[field]} in the candidate")
    layers = " ".join(sorted({shape[0] for shape in reference["shapes"]}))
    candidate_layers = " ".join(sorted({shape[0] for shape in candidate["shapes"]}))
    if layers != candidate_layers:
        faults.append(f"pin {name}: on {layers} in the reference, on {candidate_layers or 'no layer'} in the candidate")
    reference_shapes = collections.Counter(reference["shapes"])
    candidate_shapes = collections.Counter(candidate["shapes"])
    shapes = [f"pin {name}: {shape_text(shape)} of the reference is missing"
              for shape in sorted((reference_shapes - candidate_shapes).elements())]
    shapes += [f"pin {name}: {shape_text(shape)} is not in the reference"
               for shape in sorted((candidate_shapes - reference_shapes).elements())]
    if len(shapes) > SHOWN:
        shapes = shapes[:SHOWN] + [f"pin {name}: {len(shapes) - SHOWN} more shape differences"]
    return faults + shapes


def main():
    arguments = parse_arguments()

    # Read both abstracts
    macros = []
    for path in (arguments.reference, arguments.candidate):
        print(f"compare_abstract: reading {path}", flush=True)
        try:
            macro = read_lef(path, arguments.macro)
        except (OSError, UnicodeDecodeError) as error:
            print(f"compare_abstract: FAIL, {path} cannot be read: {error}")
            return 1
        except LefError as error:
            print(f"compare_abstract: FAIL, {error}")
            return 1
        shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
        width, height = macro["size"]
        print(f"compare_abstract: {path}: macro {macro['name']}, {width} x {height} um, "
              f"{len(macro['pins'])} pins, {shapes} pin shapes")
        macros.append(macro)
    reference, candidate = macros

    # Compare the footprint
    faults = []
    if reference["size"] != candidate["size"]:
        faults.append("SIZE {} BY {} in the reference, {} BY {} in the candidate".format(
            *reference["size"], *candidate["size"]))
    if reference["origin"] != candidate["origin"]:
        faults.append("ORIGIN {} {} in the reference, {} {} in the candidate".format(
            *reference["origin"], *candidate["origin"]))

    # Compare the pins by name
    for name in sorted(reference["pins"]):
        if name not in candidate["pins"]:
            faults.append(f"pin {name} of the reference is missing")
        else:
            faults.extend(compare_pin(name, reference["pins"][name], candidate["pins"][name]))
    for name in sorted(set(candidate["pins"]) - set(reference["pins"])):
        faults.append(f"pin {name} is not in the reference")

    # Report
    for fault in faults:
        print(f"compare_abstract: FAIL {fault}")
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    print(f"compare_abstract: compared SIZE, ORIGIN and, for {len(reference['pins'])} pins of the reference, "
          f"direction, use, layers and {shapes} shapes; obstructions are not compared")
    if faults:
        print(f"compare_abstract: FAIL, {len(faults)} differences")
        return 1
    print("compare_abstract: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
