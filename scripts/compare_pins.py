#!/usr/bin/env python3
"""Pins and outline of two abstracts"""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SUPPLY_USES = {"POWER", "GROUND"}
EDGES = ("bottom", "right", "top", "left")


class ParseError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                for token in re.findall(r'"[^"]*"|#|;|[^\s;"#]+', line):
                    if token == "#":
                        break
                    self.items.append((token, number))
        self.position = 0

    def line(self):
        if not self.items:
            return 0
        return self.items[max(0, min(self.position, len(self.items)) - 1)][1]

    def fail(self, message):
        raise ParseError(f"{self.path} line {self.line()}: {message}")

    def peek(self):
        if self.position >= len(self.items):
            return None
        return self.items[self.position][0]

    def take(self, expected=None):
        if self.position >= len(self.items):
            self.fail(f"file ends where {expected or 'a statement'} was expected")
        token = self.items[self.position][0]
        if expected is not None and token != expected:
            self.fail(f"'{expected}' expected, '{token}' found")
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def number(self, word):
        try:
            return Decimal(word)
        except InvalidOperation:
            self.fail(f"'{word}' is not a number")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shape = None
        self.ports = []

    @property
    def supply(self):
        return self.use in SUPPLY_USES

    def shapes(self):
        return sorted(shape for port in self.ports for shape in port)

    def layers(self):
        return sorted({shape[0] for shape in self.shapes()})

    def rectangles(self):
        return [shape for shape in self.shapes() if shape[1] == "RECT"]


class Macro:
    def __init__(self, name):
        self.name = name
        self.macro_class = None
        self.foreign = None
        self.origin = (Decimal(0), Decimal(0))
        self.origin_given = False
        self.size = None
        self.pins = {}
        self.obstruction_layers = []


def read_shape(tokens, words):
    kind = words[0]
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if kind == "RECT":
        if len(values) != 4:
            tokens.fail(f"RECT with {len(values)} values")
        x1, y1, x2, y2 = (tokens.number(value) for value in values)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if kind == "POLYGON":
        if len(values) < 6 or len(values) % 2:
            tokens.fail(f"POLYGON with {len(values)} values")
        return tuple(tokens.number(value) for value in values)
    if kind == "VIA":
        if len(values) != 3:
            tokens.fail(f"VIA with {len(values)} values")
        return (tokens.number(values[0]), tokens.number(values[1]), values[2])
    tokens.fail(f"unknown shape {kind}")


def read_port(tokens):
    shapes = []
    layer = None
    while True:
        if tokens.peek() == "END":
            tokens.take()
            return tuple(sorted(shapes))
        words = tokens.statement()
        if not words:
            tokens.fail("empty statement in PORT")
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "CLASS":
            continue
        elif words[0] in ("RECT", "POLYGON", "VIA"):
            if words[0] != "VIA" and layer is None:
                tokens.fail(f"{words[0]} before any LAYER")
            shape_layer = words[-1] if words[0] == "VIA" else layer
            shapes.append((shape_layer, words[0], read_shape(tokens, words)))
        else:
            tokens.fail(f"unknown statement {words[0]} in PORT")


def read_pin(tokens, name):
    pin = Pin(name)
    while True:
        token = tokens.peek()
        if token == "END":
            tokens.take()
            tokens.take(name)
            if pin.direction is None:
                tokens.fail(f"pin {name} has no DIRECTION")
            if not pin.ports:
                tokens.fail(f"pin {name} has no PORT")
            return pin
        if token == "PORT":
            tokens.take()
            pin.ports.append(read_port(tokens))
            continue
        words = tokens.statement()
        if words[:1] == ["DIRECTION"]:
            pin.direction = " ".join(words[1:])
        elif words[:1] == ["USE"]:
            pin.use = words[1]
        elif words[:1] == ["SHAPE"]:
            pin.shape = words[1]
        else:
            tokens.fail(f"unknown statement {' '.join(words[:1])} in pin {name}")


def read_obstructions(tokens, macro):
    while True:
        if tokens.peek() == "END":
            tokens.take()
            return
        words = tokens.statement()
        if words[:1] == ["LAYER"]:
            macro.obstruction_layers.append(words[1])
        elif words[:1] not in (["RECT"], ["POLYGON"], ["VIA"]):
            tokens.fail(f"unknown statement {' '.join(words[:1])} in OBS")


def read_macro(tokens, name):
    macro = Macro(name)
    while True:
        token = tokens.peek()
        if token == "END":
            tokens.take()
            tokens.take(name)
            if macro.size is None:
                tokens.fail(f"macro {name} has no SIZE")
            return macro
        if token == "PIN":
            tokens.take()
            pin_name = tokens.take()
            if pin_name in macro.pins:
                tokens.fail(f"pin {pin_name} given twice")
            macro.pins[pin_name] = read_pin(tokens, pin_name)
            continue
        if token == "OBS":
            tokens.take()
            read_obstructions(tokens, macro)
            continue
        words = tokens.statement()
        keyword = words[0] if words else ""
        if keyword == "CLASS":
            macro.macro_class = " ".join(words[1:])
        elif keyword == "FOREIGN":
            macro.foreign = (words[1], tuple(tokens.number(word) for word in words[2:4]), " ".join(words[4:]))
        elif keyword == "ORIGIN":
            macro.origin = (tokens.number(words[1]), tokens.number(words[2]))
            macro.origin_given = True
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                tokens.fail("SIZE is not 'SIZE width BY height'")
            macro.size = (tokens.number(words[1]), tokens.number(words[3]))
        elif keyword in ("SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY"):
            continue
        else:
            tokens.fail(f"unknown statement {keyword} in macro {name}")


def read_lef(path):
    tokens = Tokens(path)
    try:
        return read_library(tokens)
    except IndexError:
        tokens.fail("statement cut short")


def read_library(tokens):
    path = tokens.path
    macros = {}
    while tokens.peek() is not None:
        token = tokens.peek()
        if token == "UNITS":
            tokens.take()
            while tokens.peek() != "END":
                tokens.statement()
            tokens.take()
            tokens.take("UNITS")
        elif token == "MACRO":
            tokens.take()
            name = tokens.take()
            macros[name] = read_macro(tokens, name)
        elif token == "END":
            tokens.take()
            tokens.take("LIBRARY")
            if tokens.peek() is not None:
                tokens.fail("text after END LIBRARY")
        elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        else:
            tokens.fail(f"unknown statement {token}")
    if not macros:
        raise ParseError(f"{path}: no MACRO")
    return macros


def text(value):
    if isinstance(value, Decimal):
        return format(value.normalize(), "f")
    if isinstance(value, tuple):
        return " ".join(text(item) for item in value)
    return str(value)


def size_text(size):
    return f"{text(size[0])} by {text(size[1])}" if size else "none"


def foreign_text(foreign):
    if foreign is None:
        return "none"
    name, point, orientation = foreign
    return " ".join(part for part in (name, "at " + text(point) if point else "", orientation) if part)


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {text(values)}"


def box(macro):
    width, height = macro.size
    left, bottom = -macro.origin[0], -macro.origin[1]
    return left, bottom, left + width, bottom + height


def edge_positions(macro):
    left, bottom, right, top = box(macro)
    edges = {edge: [] for edge in EDGES + ("none",)}
    for pin in macro.pins.values():
        if pin.supply:
            continue
        rectangles = [shape[2] for shape in pin.rectangles()]
        placed = False
        for edge in EDGES:
            touching = [r for r in rectangles if
                        (edge == "bottom" and r[1] == bottom) or (edge == "top" and r[3] == top)
                        or (edge == "left" and r[0] == left) or (edge == "right" and r[2] == right)]
            if not touching:
                continue
            placed = True
            if edge in ("bottom", "top"):
                centre = (min(r[0] for r in touching) + max(r[2] for r in touching)) / 2
            else:
                centre = (min(r[1] for r in touching) + max(r[3] for r in touching)) / 2
            edges[edge].append((centre, pin.name))
        if not placed:
            edges["none"].append((0, pin.name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


class Report:
    def __init__(self):
        self.checked = 0
        self.failed = []

    def item(self, name, same, detail):
        self.checked += 1
        if same:
            print(f"PASS {name}: {detail}")
        else:
            self.failed.append(name)
            print(f"FAIL {name}: {detail}")


def compare_value(report, name, old, new, labels, show=text):
    if old == new:
        report.item(name, True, show(old))
    else:
        report.item(name, False, f"{show(old)} in {labels[0]}, {show(new)} in {labels[1]}")


def compare_shapes(old_shapes, new_shapes, labels):
    old_only = [shape for shape in old_shapes if shape not in new_shapes]
    new_only = [shape for shape in new_shapes if shape not in old_shapes]
    parts = []
    for label, shapes in ((labels[0], old_only), (labels[1], new_only)):
        if shapes:
            listed = "; ".join(shape_text(shape) for shape in shapes[:3])
            more = f" and {len(shapes) - 3} more" if len(shapes) > 3 else ""
            parts.append(f"only in {label}: {listed}{more}")
    return ", ".join(parts)


def compare_pin(report, old, new, labels):
    kind = "supply pin" if old.supply or new.supply else "pin"
    name = f"{kind} {old.name}"
    problems = []
    for field in ("direction", "use", "shape"):
        old_value, new_value = getattr(old, field), getattr(new, field)
        if old_value != new_value:
            problems.append(f"{field.upper()} {old_value} in {labels[0]}, {new_value} in {labels[1]}")
    if old.layers() != new.layers():
        problems.append(f"layers {' '.join(old.layers())} in {labels[0]}, {' '.join(new.layers())} in {labels[1]}")
    if old.shapes() != new.shapes():
        if len(old.ports) != len(new.ports):
            problems.append(f"{len(old.ports)} ports in {labels[0]}, {len(new.ports)} in {labels[1]}")
        problems.append(compare_shapes(old.shapes(), new.shapes(), labels) or "shapes grouped into other ports")
    elif sorted(old.ports) != sorted(new.ports):
        problems.append("shapes grouped into other ports")
    if problems:
        report.item(name, False, "; ".join(problems))
        return
    shapes = old.shapes()
    where = shape_text(shapes[0]) if len(shapes) == 1 else f"{len(shapes)} shapes on {' '.join(old.layers())}"
    report.item(name, True, f"{old.direction} {old.use}, {where}")


def compare_order(report, old_macro, new_macro, labels):
    old_edges, new_edges = edge_positions(old_macro), edge_positions(new_macro)
    for edge in EDGES + ("none",):
        old_order, new_order = old_edges[edge], new_edges[edge]
        name = f"order {edge}" if edge != "none" else "pins on no edge"
        if old_order == new_order:
            ends = f", {old_order[0]} to {old_order[-1]}" if old_order else ""
            report.item(name, True, f"{len(old_order)} pins{ends}")
            continue
        if len(old_order) != len(new_order) or set(old_order) != set(new_order):
            gone = sorted(set(old_order) - set(new_order))
            added = sorted(set(new_order) - set(old_order))
            detail = f"{len(old_order)} pins in {labels[0]}, {len(new_order)} in {labels[1]}"
            if gone:
                detail += f"; only in {labels[0]}: {' '.join(gone[:8])}{' ...' if len(gone) > 8 else ''}"
            if added:
                detail += f"; only in {labels[1]}: {' '.join(added[:8])}{' ...' if len(added) > 8 else ''}"
        else:
            moved = [old for old, new in zip(old_order, new_order) if old != new]
            first = next(index for index, (old, new) in enumerate(zip(old_order, new_order)) if old != new)
            detail = (f"{len(moved)} of {len(old_order)} pins out of place, first at position {first}: "
                      f"{old_order[first]} in {labels[0]}, {new_order[first]} in {labels[1]}")
        report.item(name, False, detail)


def pick_macro(macros, wanted, path):
    if wanted is not None:
        if wanted not in macros:
            raise ParseError(f"{path}: no macro {wanted}, only {' '.join(sorted(macros))}")
        return macros[wanted]
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} macros, name one with --macro")
    return next(iter(macros.values()))


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of a macro in two LEF files.")
    parser.add_argument("old", help="reference LEF")
    parser.add_argument("new", help="LEF to compare with it")
    parser.add_argument("--macro", help="macro to compare, needed when a file holds several")
    parser.add_argument("--labels", nargs=2, default=("old", "new"), metavar=("OLD", "NEW"),
                        help="names of the two files in the report")
    args = parser.parse_args()
    labels = args.labels

    # Read both abstracts
    print(f"compare pins: {labels[0]} {args.old}")
    print(f"compare pins: {labels[1]} {args.new}")
    try:
        old = pick_macro(read_lef(args.old), args.macro, args.old)
        new = pick_macro(read_lef(args.new), args.macro, args.new)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"FAIL read: {error}")
        print(f"FAIL {args.macro or 'macro'}: not compared")
        return 2

    # Compare the outline
    report = Report()
    compare_value(report, "macro", old.name, new.name, labels)
    compare_value(report, "class", old.macro_class, new.macro_class, labels)
    compare_value(report, "size", old.size, new.size, labels, size_text)
    compare_value(report, "origin", old.origin, new.origin, labels)
    compare_value(report, "foreign", old.foreign, new.foreign, labels, foreign_text)

    # Compare every pin, supply pins included
    old_names, new_names = set(old.pins), set(new.pins)
    old_supply = sorted(name for name in old_names if old.pins[name].supply)
    new_supply = sorted(name for name in new_names if new.pins[name].supply)
    compare_value(report, "pin count", len(old_names), len(new_names), labels)
    compare_value(report, "supply pins", " ".join(old_supply), " ".join(new_supply), labels)
    for name in sorted(old_names | new_names):
        if name not in new_names:
            report.item(f"pin {name}", False, f"missing in {labels[1]}")
        elif name not in old_names:
            report.item(f"pin {name}", False, f"missing in {labels[0]}")
        else:
            compare_pin(report, old.pins[name], new.pins[name], labels)

    # Compare the order along each edge
    compare_order(report, old, new, labels)

    # Give the verdict
    print(f"NOTE obstructions (OBS) are not compared: {len(old.obstruction_layers)} layers in {labels[0]}, "
          f"{len(new.obstruction_layers)} in {labels[1]}")
    if report.failed:
        print(f"FAIL {old.name}: {len(report.failed)} of {report.checked} items differ")
        return 1
    print(f"PASS {old.name}: {report.checked} items, outline and every pin the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
