#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
SHOWN = 6


class Unreadable(Exception):
    pass


class Reader:
    """Walks the statements of a LEF file and stops at anything it does not know."""

    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                for token in TOKEN.findall(line):
                    if token.startswith("#"):
                        break
                    self.tokens.append((token, number))
        self.position = 0

    def fail(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise Unreadable(f"{self.path} line {line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token, _ = self.next()
            if token == ";":
                return words
            words.append(token)

    def expect_end(self, name):
        token, line = self.next()
        if token != name:
            self.fail(f"END {name} expected, found END {token}", line)

    def number(self, text, line):
        try:
            value = Decimal(text)
        except InvalidOperation:
            self.fail(f"'{text}' is not a number", line)
        return value.normalize() + 0


def read_shapes(reader, block):
    """Reads the LAYER, RECT and POLYGON statements of a PORT or OBS up to its END."""
    shapes = []
    layer = None
    while True:
        keyword, line = reader.next()
        if keyword == "END":
            return shapes
        words = reader.statement()
        if keyword == "LAYER":
            if len(words) != 1:
                reader.fail(f"unparsed LAYER statement '{' '.join(words)}' in {block}", line)
            layer = words[0]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                reader.fail(f"{keyword} before any LAYER in {block}", line)
            values = [reader.number(word, line) for word in words]
            if keyword == "RECT":
                if len(values) != 4:
                    reader.fail(f"RECT with {len(values)} numbers in {block}", line)
                x1, y1, x2, y2 = values
                shapes.append((layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                if len(values) < 6 or len(values) % 2:
                    reader.fail(f"POLYGON with {len(values)} numbers in {block}", line)
                points = list(zip(values[0::2], values[1::2]))
                start = points.index(min(points))
                shapes.append((layer, "POLYGON", tuple(points[start:] + points[:start])))
        else:
            reader.fail(f"unparsed statement {keyword} in {block}", line)


def read_pin(reader, name):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
    while True:
        keyword, line = reader.next()
        if keyword == "END":
            reader.expect_end(name)
            return pin
        if keyword == "PORT":
            pin["ports"].append(tuple(sorted(read_shapes(reader, f"PIN {name}"))))
        elif keyword in ("DIRECTION", "USE", "SHAPE"):
            words = reader.statement()
            if len(words) != 1 or pin[keyword] is not None:
                reader.fail(f"unparsed {keyword} statement in PIN {name}", line)
            pin[keyword] = words[0]
        else:
            reader.fail(f"unparsed statement {keyword} in PIN {name}", line)


def read_macro(reader, name):
    macro = {"name": name, "CLASS": None, "FOREIGN": None, "ORIGIN": None, "SIZE": None,
             "SYMMETRY": None, "SITE": None, "pins": {}, "obstructions": []}
    while True:
        keyword, line = reader.next()
        if keyword == "END":
            reader.expect_end(name)
            return macro
        if keyword == "PIN":
            pin_name, _ = reader.next()
            if pin_name in macro["pins"]:
                reader.fail(f"PIN {pin_name} twice", line)
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif keyword == "OBS":
            macro["obstructions"] += read_shapes(reader, "OBS")
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            words = reader.statement()
            if macro[keyword] is not None:
                reader.fail(f"{keyword} twice in MACRO {name}", line)
            if keyword == "ORIGIN":
                if len(words) != 2:
                    reader.fail("unparsed ORIGIN statement", line)
                words = tuple(reader.number(word, line) for word in words)
            elif keyword == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    reader.fail("unparsed SIZE statement", line)
                words = (reader.number(words[0], line), reader.number(words[2], line))
            elif keyword == "FOREIGN":
                words = tuple(words[:1]) + tuple(reader.number(word, line) for word in words[1:3]) + tuple(words[3:])
            macro[keyword] = tuple(words)
        else:
            reader.fail(f"unparsed statement {keyword} in MACRO {name}", line)


def read_lef(path):
    reader = Reader(path)
    macros = []
    while reader.position < len(reader.tokens):
        keyword, line = reader.next()
        if keyword in HEADER:
            reader.statement()
        elif keyword == "UNITS":
            while True:
                unit, unit_line = reader.next()
                if unit == "END":
                    reader.expect_end("UNITS")
                    break
                words = reader.statement()
                if unit != "DATABASE" or len(words) != 2 or words[0] != "MICRONS":
                    reader.fail(f"unparsed statement {unit} in UNITS", unit_line)
        elif keyword == "MACRO":
            name, _ = reader.next()
            macros.append(read_macro(reader, name))
        elif keyword == "END":
            reader.expect_end("LIBRARY")
            if reader.position != len(reader.tokens):
                reader.fail("text after END LIBRARY")
        else:
            reader.fail(f"unparsed statement {keyword}", line)
    if len(macros) != 1:
        reader.fail(f"{len(macros)} macros, the abstract of a top holds exactly one")
    macro = macros[0]
    if macro["SIZE"] is None:
        reader.fail(f"MACRO {macro['name']} has no SIZE")
    if macro["ORIGIN"] is None:
        macro["ORIGIN"] = (Decimal(0), Decimal(0))
    return macro


def text(value):
    if value is None:
        return "none"
    return " ".join(str(item) for item in value) if isinstance(value, tuple) else str(value)


def shape_text(shape):
    layer, kind, values = shape
    if kind == "RECT":
        return f"{layer} RECT {text(values)}"
    return f"{layer} POLYGON {' '.join(f'{x} {y}' for x, y in values)}"


def split_inner(ports, size):
    """Takes off each pin shape that lies inside the outline and continues a
    shape on the outline along its own track: the macro's own wire, which
    the abstract joins to the pin. Returns the ports left and those wires."""
    width, height = size
    kept, inner = [], []
    for port in ports:
        edge = [shape for shape in port if shape[1] == "RECT" and
                (shape[2][0] == 0 or shape[2][1] == 0 or shape[2][2] == width or shape[2][3] == height)]
        rest = []
        for shape in port:
            if shape in edge:
                rest.append(shape)
                continue
            layer, kind, box = shape
            joined = kind == "RECT" and any(
                other[0] == layer and (
                    (other[2][1] == box[1] and other[2][3] == box[3] and (other[2][2] == box[0] or other[2][0] == box[2])) or
                    (other[2][0] == box[0] and other[2][2] == box[2] and (other[2][3] == box[1] or other[2][1] == box[3])))
                for other in edge)
            (inner if joined else rest).append(shape)
        kept.append(tuple(sorted(rest)))
    return kept, inner


def subtract(box, cuts):
    """The parts of a rectangle that none of the cutting rectangles covers."""
    pieces = [box]
    for cut in cuts:
        left = []
        for x0, y0, x1, y1 in pieces:
            if cut[0] >= x1 or cut[2] <= x0 or cut[1] >= y1 or cut[3] <= y0:
                left.append((x0, y0, x1, y1))
                continue
            if x0 < cut[0]:
                left.append((x0, y0, cut[0], y1))
            if cut[2] < x1:
                left.append((cut[2], y0, x1, y1))
            middle = (max(x0, cut[0]), min(x1, cut[2]))
            if y0 < cut[1]:
                left.append((middle[0], y0, middle[1], cut[1]))
            if cut[3] < y1:
                left.append((middle[0], cut[3], middle[1], y1))
        pieces = left
    return pieces


def subtract_shapes(shapes, others):
    """The parts of one abstract's inner wires that the other's do not cover, layer by layer."""
    return [(layer, piece) for layer, _, box in shapes
            for piece in subtract(box, [other[2] for other in others if other[0] == layer])]


def uncovered(box, rectangles):
    return bool(subtract(box, [rectangle for rectangle in rectangles
                               if rectangle[0] < box[2] and rectangle[2] > box[0] and
                               rectangle[1] < box[3] and rectangle[3] > box[1]]))


def compare_ports(name, reference, candidate):
    """Returns the differences of two pins' ports, naming the pin."""
    differences = []
    if len(reference) != len(candidate):
        differences.append(f"pin {name}: {len(reference)} ports in the reference, {len(candidate)} in the candidate")
    reference_layers = sorted({shape[0] for port in reference for shape in port})
    candidate_layers = sorted({shape[0] for port in candidate for shape in port})
    if reference_layers != candidate_layers:
        differences.append(f"pin {name}: layers differ, {' '.join(reference_layers)} in the reference, "
                           f"{' '.join(candidate_layers)} in the candidate")
        return differences
    if sorted(reference) != sorted(candidate):
        reference_shapes = Counter(shape for port in reference for shape in port)
        candidate_shapes = Counter(shape for port in candidate for shape in port)
        only_reference = sorted((reference_shapes - candidate_shapes).elements())
        only_candidate = sorted((candidate_shapes - reference_shapes).elements())
        if not only_reference and not only_candidate:
            differences.append(f"pin {name}: the same shapes are grouped into other ports")
        else:
            line = f"pin {name}: shapes differ"
            if only_reference:
                line += f", only in the reference: {'; '.join(shape_text(shape) for shape in only_reference[:SHOWN])}"
            if only_candidate:
                line += f", only in the candidate: {'; '.join(shape_text(shape) for shape in only_candidate[:SHOWN])}"
            if len(only_reference) > SHOWN or len(only_candidate) > SHOWN:
                line += f" ({len(only_reference)} and {len(only_candidate)} shapes in all)"
            differences.append(line)
    return differences


def compare(reference, candidate):
    differences = []
    if reference["name"] != candidate["name"]:
        differences.append(f"MACRO differs: {reference['name']} in the reference, {candidate['name']} in the candidate")
    for keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        if reference[keyword] != candidate[keyword]:
            shown = [text(macro[keyword]).replace(" ", " BY ", 1) if keyword == "SIZE" else text(macro[keyword])
                     for macro in (reference, candidate)]
            differences.append(f"{keyword} differs: {shown[0]} in the reference, {shown[1]} in the candidate")

    obstructions = {}
    for layer, kind, values in reference["obstructions"]:
        if kind == "RECT":
            obstructions.setdefault(layer, []).append(values)
    equal = 0
    inner = []
    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        if name not in candidate["pins"]:
            differences.append(f"pin {name}: missing from the candidate")
            continue
        if name not in reference["pins"]:
            differences.append(f"pin {name}: not in the reference")
            continue
        ours, theirs = reference["pins"][name], candidate["pins"][name]
        found = []
        for keyword in ("DIRECTION", "USE", "SHAPE"):
            if ours[keyword] != theirs[keyword]:
                found.append(f"pin {name}: {keyword} {text(ours[keyword])} in the reference, "
                             f"{text(theirs[keyword])} in the candidate")
        our_ports, our_inner = split_inner(ours["ports"], reference["SIZE"])
        their_ports, their_inner = split_inner(theirs["ports"], candidate["SIZE"])
        found += compare_ports(name, our_ports, their_ports)
        if sorted(our_inner) != sorted(their_inner):
            parts = [("candidate", part) for part in subtract_shapes(their_inner, our_inner)] + \
                    [("reference", part) for part in subtract_shapes(our_inner, their_inner)]
            open_parts = [(side, layer, box) for side, (layer, box) in parts
                          if uncovered(box, obstructions.get(layer, []))]
            inner.append((name, len(parts), len(open_parts)))
            for side, layer, box in open_parts:
                found.append(f"pin {name}: inner wire {layer} RECT {text(box)}, only in the {side}, "
                             f"lies outside the reference's {layer} obstruction")
        differences += found
        equal += not found
    return equal, differences, inner


def main():
    parser = argparse.ArgumentParser(
        description="Compares the LEF abstracts of two tops, so that the candidate can take the reference's place. "
                    "Exit 0 when they agree, 1 on a difference, 2 when a file cannot be read.")
    parser.add_argument("reference", help="LEF of the macro in place")
    parser.add_argument("candidate", help="LEF of the macro that must drop into its place")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        candidate = read_lef(args.candidate)
    except (Unreadable, OSError) as error:
        print(f"check_dropin: cannot read {error}")
        sys.exit(2)

    print(f"check_dropin: reference {args.reference}, candidate {args.candidate}")
    equal, differences, inner = compare(reference, candidate)
    for line in differences:
        print(line)
    if inner:
        covered = [name for name, _, open_parts in inner if not open_parts]
        print(f"check_dropin: {len(inner)} pins carry another length of the macro's own wire, joined to the pin "
              f"inside the outline along the pin's track. Every part of such a wire that only one abstract has "
              f"must lie under the reference's obstruction on its layer. The parent was laid out against the "
              f"reference, which kept the parent's other nets off that part and the pin's own net from joining "
              f"the pin there.")
        print(f"check_dropin: {len(covered)} of them covered: {' '.join(covered) or 'none'}")
        print(f"check_dropin: {len(inner) - len(covered)} of them not covered: "
              f"{' '.join(name for name, _, open_parts in inner if open_parts) or 'none'}")
    for label, macro in (("reference", reference), ("candidate", candidate)):
        layers = " ".join(sorted({shape[0] for shape in macro["obstructions"]}))
        polygons = sum(shape[1] == "POLYGON" for shape in macro["obstructions"])
        print(f"check_dropin: {label} obstructions read: {len(macro['obstructions'])} shapes on {layers}"
              + (f", {polygons} polygons not used as cover" if polygons and label == "reference" else ""))
    print("check_dropin: the reference's obstructions serve as cover for the inner wires and are not compared "
          "with the candidate's")
    print(f"check_dropin: {equal} pins equal, {len(differences)} differences")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
