"""LEF and DEF readers for the spare and base checks."""

import re
from collections import namedtuple

Macro = namedtuple("Macro", "width height kind pins")
Component = namedtuple("Component", "master status x y orient")
Row = namedtuple("Row", "name site x y orient count step")

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Return {macro: Macro} with each pin's direction and use, and {site: (width, height)}."""
    macros = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) > 1 and macro is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END":
                    site = None
                elif words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    macros[macro] = Macro(0.0, 0.0, "", {})
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
                elif words[0] == "CLASS" and pin is None:
                    macros[macro] = macros[macro]._replace(kind=" ".join(w for w in words[1:] if w != ";"))
                elif words[0] == "SIZE" and pin is None:
                    macros[macro] = macros[macro]._replace(width=float(words[1]), height=float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macros[macro].pins[pin] = ["INPUT", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    macros[macro].pins[pin][0] = words[1]
                elif pin and words[0] == "USE":
                    macros[macro].pins[pin][1] = words[1]
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros, sites


def sections(text, names):
    """Return {name: section body} for the DEF sections named."""
    found = {}
    for name in names:
        start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
        if not start:
            continue
        end = text.find("\nEND %s" % name, start.end())
        if end < 0:
            raise LayoutError("section %s has no END" % name)
        found[name] = text[start.end():end]
    return found


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


class Layout:
    """Placement and connections of one DEF."""

    def __init__(self, path, connections=True):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        header_end = text.find("\nCOMPONENTS ")
        if header_end < 0:
            raise LayoutError("%s has no COMPONENTS section" % path)
        header = text[:header_end]

        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", header, re.M)
        if not units:
            raise LayoutError("%s gives no UNITS DISTANCE MICRONS" % path)
        self.units = int(units.group(1))
        design = re.search(r"^\s*DESIGN\s+(\S+)", header, re.M)
        self.design = design.group(1) if design else None
        die = re.search(r"^\s*DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", header, re.M)
        if not die:
            raise LayoutError("%s gives no DIEAREA" % path)
        corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        self.die = (min(x for x, _ in corners), min(y for _, y in corners),
                    max(x for x, _ in corners), max(y for _, y in corners))

        # Rows
        self.rows = []
        for line in header.splitlines():
            if line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    raise LayoutError("%s: unread row %r" % (path, line))
                name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
                if int(count_y) != 1:
                    raise LayoutError("%s: row %s is %s sites high" % (path, name, count_y))
                self.rows.append(Row(name, site, int(x), int(y), orient, int(count_x), int(step_x)))
        if not self.rows:
            raise LayoutError("%s has no rows" % path)

        wanted = ["COMPONENTS", "PINS"] + (["NETS"] if connections else [])
        bodies = sections(text[header_end:], wanted)
        for name in wanted:
            if name not in bodies:
                raise LayoutError("%s has no %s section" % (path, name))

        # Instances
        self.components = {}
        for statement in statements(bodies["COMPONENTS"]):
            words = statement.split()
            place = PLACEMENT.search(statement)
            if len(words) < 2 or (place and place.group(1) != "UNPLACED" and place.group(2) is None):
                raise LayoutError("%s: unread component %r" % (path, statement[:80]))
            if place and place.group(2) is not None:
                self.components[unescape(words[0])] = Component(
                    words[1], place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
            else:
                self.components[unescape(words[0])] = Component(words[1], "UNPLACED", None, None, None)

        # Ports
        self.ports = {}
        for statement in statements(bodies["PINS"]):
            name = unescape(statement.split()[0])
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            self.ports[name] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")

        # Connections, without the wiring
        self.net_of = {}
        self.members = {}
        if connections:
            for statement in statements(bodies["NETS"]):
                cut = statement.find("+")
                head = statement if cut < 0 else statement[:cut]
                name, _, rest = head.partition(" ")
                name = unescape(name.strip())
                pairs = [(unescape(instance), unescape(pin)) for instance, pin in CONNECTION.findall(rest)]
                self.members[name] = pairs
                for instance, pin in pairs:
                    self.net_of[(instance, pin)] = name

    def um(self, value):
        return value / self.units
