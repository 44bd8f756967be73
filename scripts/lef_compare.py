# LEF abstract comparison

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal

TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;]+')
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
ONE_FILE = ("only in the first file", "only in the second file")
HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"}
MACRO_FIELDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "SOURCE", "FIXEDMASK", "PROPERTY"}
PIN_FIELDS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
              "GROUNDSENSITIVITY", "PROPERTY"}


class ParseError(Exception):
    pass


# Split a file into tokens, each with its line
def tokens(path):
    result = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            for token in TOKEN.findall(line):
                if token.startswith("#"):
                    break
                result.append((number, token))
    return result


# Compare numbers by value, so that 0.5 and 0.500 are the same
def value(token):
    return Decimal(token) if NUMBER.match(token) else token


def text(tokens):
    return " ".join(format(token.normalize(), "f") if isinstance(token, Decimal) else token for token in tokens)


# Keep one field statement, a property by its name
def field(fields, tokens):
    named = tokens[0] == "PROPERTY"
    key = " ".join(tokens[:2]) if named else tokens[0]
    fields[key] = text(value(token) for token in tokens[2 if named else 1:])


class Reader:
    def __init__(self, path):
        self.path = path
        self.items = tokens(path)
        self.position = 0

    def fail(self, line, message):
        raise ParseError(f"{self.path}:{line}: {message}")

    # Take the next statement
    # Blocks open and close without a semicolon: MACRO and PIN with a name, PORT, OBS, UNITS,
    # PROPERTYDEFINITIONS, and END with the name of its block, or alone where a PORT or OBS ends.
    # Property definitions begin with MACRO or PIN too, so they are read as plain statements.
    def next(self, bare_end=False, plain=False):
        if self.position >= len(self.items):
            self.fail("end", "the file ends inside a block")
        line, first = self.items[self.position]
        self.position += 1
        blocks = ("PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS") if not plain else ()
        if first in blocks or first == "END" and bare_end:
            return line, [first]
        if first == "END" or first in ("MACRO", "PIN") and not plain:
            if self.position >= len(self.items):
                self.fail(line, f"{first} without a name")
            self.position += 1
            return line, [first, self.items[self.position - 1][1]]
        statement = [first]
        while True:
            if self.position >= len(self.items):
                self.fail(line, f"statement {first} has no semicolon")
            token = self.items[self.position][1]
            self.position += 1
            if token == ";":
                return line, statement
            statement.append(token)

    # Read the whole library
    def library(self):
        header = {}
        macros = {}
        while self.position < len(self.items):
            line, tokens = self.next()
            keyword = tokens[0]
            if keyword in HEADER:
                header[keyword] = text(value(token) for token in tokens[1:])
            elif keyword == "UNITS":
                while True:
                    line, tokens = self.next(plain=True)
                    if tokens == ["END", "UNITS"]:
                        break
                    header["UNITS " + " ".join(tokens[:2])] = text(value(token) for token in tokens[2:])
            elif keyword == "PROPERTYDEFINITIONS":
                while True:
                    line, tokens = self.next(plain=True)
                    if tokens == ["END", "PROPERTYDEFINITIONS"]:
                        break
                    header["PROPERTYDEFINITIONS " + " ".join(tokens[:2])] = text(value(t) for t in tokens[2:])
            elif keyword == "MACRO" and len(tokens) == 2:
                if tokens[1] in macros:
                    self.fail(line, f"macro {tokens[1]} appears twice")
                macros[tokens[1]] = self.macro(tokens[1])
            elif tokens == ["END", "LIBRARY"]:
                break
            else:
                self.fail(line, f"unexpected statement {' '.join(tokens[:4])}")
        return header, macros

    # Read one macro up to its END
    def macro(self, name):
        fields = {}
        pins = {}
        obstructions = Counter()
        while True:
            line, tokens = self.next()
            keyword = tokens[0]
            if tokens == ["END", name]:
                return {"fields": fields, "pins": pins, "obstructions": obstructions}
            if keyword == "PIN" and len(tokens) == 2:
                if tokens[1] in pins:
                    self.fail(line, f"pin {tokens[1]} appears twice")
                pins[tokens[1]] = self.pin(tokens[1])
            elif tokens == ["OBS"]:
                obstructions.update(self.geometry(line)["shapes"])
            elif keyword in MACRO_FIELDS:
                field(fields, tokens)
            else:
                self.fail(line, f"unexpected statement in macro {name}: {' '.join(tokens[:4])}")

    # Read one pin up to its END
    def pin(self, name):
        fields = {}
        antenna = Counter()
        ports = []
        model = ""
        while True:
            line, tokens = self.next()
            keyword = tokens[0]
            if tokens == ["END", name]:
                shapes = Counter()
                for port in ports:
                    shapes.update(port["shapes"])
                return {"fields": fields, "antenna": antenna, "ports": ports, "shapes": shapes}
            if tokens == ["PORT"]:
                ports.append(self.geometry(line))
            elif keyword == "ANTENNAMODEL":
                model = tokens[1]
                antenna[text(tokens)] += 1
            elif keyword.startswith("ANTENNA"):
                prefix = [model] if model and ("GATE" in keyword or "CAR" in keyword) else []
                antenna[text(prefix + [value(token) for token in tokens])] += 1
            elif keyword in PIN_FIELDS:
                field(fields, tokens)
            else:
                self.fail(line, f"unexpected statement in pin {name}: {' '.join(tokens[:4])}")

    # Read the layers and shapes of a PORT or OBS up to its END
    def geometry(self, start):
        shapes = Counter()
        port_class = ""
        layer = None
        width = None
        while True:
            line, tokens = self.next(bare_end=True)
            keyword = tokens[0]
            if tokens == ["END"]:
                return {"class": port_class, "shapes": shapes}
            if keyword == "CLASS":
                port_class = text(tokens[1:])
            elif keyword == "LAYER":
                layer = text(value(token) for token in tokens[1:])
                width = None
            elif keyword == "WIDTH":
                width = value(tokens[1])
            elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
                if layer is None and keyword != "VIA":
                    self.fail(line, f"{keyword} before any LAYER")
                if "ITERATE" in tokens:
                    self.fail(line, f"ITERATE is not read: {' '.join(tokens)}")
                numbers = [value(token) for token in tokens[1:]]
                mask = ""
                if numbers[:1] == ["MASK"]:
                    mask = f"MASK {text(numbers[1:2])} "
                    numbers = numbers[2:]
                if keyword == "VIA":
                    shape_layer, coordinates = "VIA " + str(numbers[-1]), numbers[:-1]
                else:
                    shape_layer, coordinates = layer, numbers
                if not coordinates or not all(isinstance(number, Decimal) for number in coordinates) \
                        or len(coordinates) % 2:
                    self.fail(line, f"unparsed shape {' '.join(tokens)}")
                if keyword == "RECT":
                    if len(coordinates) != 4:
                        self.fail(line, f"unparsed shape {' '.join(tokens)}")
                    x0, y0, x1, y1 = coordinates
                    coordinates = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
                if keyword == "PATH":
                    if width is None:
                        self.fail(line, "PATH without WIDTH")
                    mask = f"WIDTH {text([width])} " + mask
                shapes[(shape_layer, f"{mask}{keyword} {text(coordinates)}")] += 1
            else:
                self.fail(line, f"unexpected statement in the block from line {start}: {' '.join(tokens[:4])}")


# Compare two counted sets of shapes, layer by layer
def compare_shapes(where, before, after, differences):
    for key in sorted(set(before) | set(after)):
        layer, shape = key
        change = after[key] - before[key]
        for _ in range(abs(change)):
            differences.append(f"{where} LAYER {layer}: {'added' if change > 0 else 'removed'} {shape}")


# Compare two dictionaries of fields
def compare_fields(where, before, after, differences):
    for key in sorted(set(before) | set(after)):
        if before.get(key) != after.get(key):
            differences.append(f"{where} {key}: {before.get(key, '(none)')} -> {after.get(key, '(none)')}")


# Sort the ports of a pin into a form that compares
def grouping(ports):
    return sorted((port["class"], sorted(port["shapes"].items())) for port in ports)


# Compare two macros
def compare_macro(name, before, after, differences):
    where = f"MACRO {name}"
    compare_fields(where, before["fields"], after["fields"], differences)
    pins_before = before["pins"]
    pins_after = after["pins"]
    for pin in sorted(set(pins_before) | set(pins_after)):
        where = f"PIN {pin}"
        if pin not in pins_after:
            differences.append(f"{where}: {ONE_FILE[0]}")
            continue
        if pin not in pins_before:
            differences.append(f"{where}: {ONE_FILE[1]}")
            continue
        old = pins_before[pin]
        new = pins_after[pin]
        compare_fields(where, old["fields"], new["fields"], differences)
        for statement in sorted(set(old["antenna"]) | set(new["antenna"])):
            change = new["antenna"][statement] - old["antenna"][statement]
            for _ in range(abs(change)):
                differences.append(f"{where}: {'added' if change > 0 else 'removed'} {statement}")
        compare_shapes(where, old["shapes"], new["shapes"], differences)

        # Compare the grouping into ports where the shapes are the same
        if old["shapes"] == new["shapes"] and grouping(old["ports"]) != grouping(new["ports"]):
            differences.append(f"{where}: the same shapes in other ports, {len(old['ports'])} ports -> "
                               f"{len(new['ports'])} ports")
    compare_shapes("OBS", before["obstructions"], after["obstructions"], differences)


def main():
    parser = argparse.ArgumentParser(epilog="The exit status is 2 where a file cannot be read and 1 where a pin or "
                                            "macro is in one file only; other differences are listed only.")
    parser.add_argument("--macro", default="hsc", help="macro that both files must hold")
    parser.add_argument("first", help="LEF of the earlier release")
    parser.add_argument("second", help="LEF of the later release")
    arguments = parser.parse_args()

    # Read both files
    libraries = []
    for path in (arguments.first, arguments.second):
        print(f"lef compare: reading {path}", flush=True)
        try:
            header, macros = Reader(path).library()
        except (OSError, UnicodeDecodeError, ParseError) as error:
            print(f"lef compare: cannot parse {path}: {error}", flush=True)
            sys.exit(2)
        if arguments.macro not in macros:
            print(f"lef compare: cannot parse {path}: no MACRO {arguments.macro}", flush=True)
            sys.exit(2)
        macro = macros[arguments.macro]
        shapes = sum(pin["shapes"].total() for pin in macro["pins"].values())
        print(f"lef compare: {path} has {len(macros)} macros, {arguments.macro} with {len(macro['pins'])} pins, "
              f"{shapes} pin shapes and {macro['obstructions'].total()} obstruction shapes", flush=True)
        libraries.append((header, macros))

    # Compare the header and each macro
    differences = []
    (header_before, macros_before), (header_after, macros_after) = libraries
    compare_fields("LIBRARY", header_before, header_after, differences)
    for name in sorted(set(macros_before) | set(macros_after)):
        if name not in macros_after:
            differences.append(f"MACRO {name}: {ONE_FILE[0]}")
        elif name not in macros_before:
            differences.append(f"MACRO {name}: {ONE_FILE[1]}")
        else:
            compare_macro(name, macros_before[name], macros_after[name], differences)

    # Print the differences
    for difference in differences:
        print(difference)
    if differences:
        print(f"LEF DIFFERS: {len(differences)} differences")
    else:
        print("LEF IDENTICAL")

    # Fail where a pin or macro is in one file alone, since the top cannot use the abstracts interchangeably
    unmatched = [difference for difference in differences if difference.endswith(ONE_FILE)]
    if unmatched:
        print(f"lef compare: FAIL, {len(unmatched)} pins or macros are in one file only", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
