"""DEF sections, nets and wiring shapes, for the metal-only ECO scripts."""

import gzip
import re

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS",
            "GROUPS", "PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT", "PINPROPERTIES", "SCANCHAINS", "STYLES",
            "SLOTS")
SECTION_START = re.compile(r"^(%s)\s+(\d+)\s*;\s*$" % "|".join(SECTIONS))


class DefError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


class Def:
    """A DEF file as its lines, with the place of each section and the text of each entry."""

    def __init__(self, path):
        self.path = str(path)
        with open_text(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        name = None
        for number, line in enumerate(self.lines):
            if name is None:
                match = SECTION_START.match(line)
                if match:
                    name = match.group(1)
                    start = number
            elif line.strip() == "END " + name:
                if name in self.sections:
                    raise DefError(f"{self.path}: section {name} twice")
                self.sections[name] = (start, number)
                name = None
        if name is not None:
            raise DefError(f"{self.path}: section {name} has no END")
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(self.lines[:40]))
        self.units = int(units.group(1)) if units else 1000

    def header(self):
        """Statements outside the sections (DIEAREA, ROWS, TRACKS and the like), in order."""
        inside = set()
        for start, end in self.sections.values():
            inside.update(range(start, end + 1))
        return [line for number, line in enumerate(self.lines) if number not in inside and line.strip()]

    def entries(self, section):
        """Entries of a section, name to text with the whitespace between tokens made single."""
        result = {}
        if section not in self.sections:
            return result
        start, end = self.sections[section]
        text = " ".join(self.lines[start + 1:end])
        for chunk in text.split(" ;"):
            tokens = chunk.split()
            if not tokens:
                continue
            if tokens[0] != "-" or len(tokens) < 2:
                raise DefError(f"{self.path}: unparsed entry in {section}: {' '.join(tokens)[:120]}")
            name = tokens[1]
            if section == "FILLS" or section == "BLOCKAGES":
                name = f"{len(result)}"
            if name in result:
                raise DefError(f"{self.path}: {section} entry {name} twice")
            result[name] = " ".join(tokens)
        declared = int(self.lines[start].split()[1])
        if section not in ("FILLS", "BLOCKAGES") and declared != len(result):
            raise DefError(f"{self.path}: {section} declares {declared} entries and holds {len(result)}")
        return result

    def entry_lines(self, section):
        """Entries of a section as (name, first line, last line) in file order."""
        start, end = self.sections[section]
        result = []
        first = None
        for number in range(start + 1, end):
            line = self.lines[number]
            if first is None:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] != "-":
                    raise DefError(f"{self.path}: line {number + 1} does not start an entry of {section}")
                first = number
                name = tokens[1]
            if line.rstrip().endswith(";"):
                result.append((name, first, number))
                first = None
        if first is not None:
            raise DefError(f"{self.path}: {section} ends inside an entry")
        return result


def split_net(text):
    """Name, connections and the remaining options of a net entry's text."""
    tokens = text.split()
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(" ".join(tokens[index + 1:close]))
        index = close + 1
    return name, connections, tokens[index:]


def options(tokens):
    """A net's options as (keyword, words) in order; wiring keeps its whole statement."""
    result = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"unparsed net option at {' '.join(tokens[index:index + 8])}")
        keyword = tokens[index + 1]
        index += 2
        words = []
        # A special wire's + SHAPE, + STYLE and + MASK belong to its wiring statement
        while index < len(tokens) and not (tokens[index] == "+" and tokens[index + 1] not in ("SHAPE", "STYLE", "MASK")):
            words.append(tokens[index])
            index += 1
        result.append((keyword, words))
    return result


class Vias:
    """Layers of each via, from the technology LEF and the DEF's VIAS section."""

    def __init__(self, tech_lef, defs=()):
        self.layers = {}
        self.routing = []
        self.cuts = []
        text = open(tech_lef).read()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", match.group(2), re.M)
            if kind and kind.group(1) == "ROUTING" and match.group(1) not in self.routing:
                self.routing.append(match.group(1))
            if kind and kind.group(1) == "CUT" and match.group(1) not in self.cuts:
                self.cuts.append(match.group(1))
        self.widths = {}
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            if match.group(1) in self.routing and width and match.group(1) not in self.widths:
                self.widths[match.group(1)] = float(width.group(1))
        for match in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            names = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
            self.add(match.group(1), names)
        for definitions in defs:
            for name, entry in definitions.items():
                found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
                names = list(found.groups()) if found else re.findall(r"\+ RECT (\S+)", entry)
                self.add(name, names)

    def add(self, name, names):
        ordered = sorted(set(names), key=self.order)
        if len(ordered) != 3:
            raise DefError(f"via {name} has layers {ordered}")
        self.layers[name] = tuple(ordered)

    def order(self, layer):
        if layer in self.routing:
            return 2 * self.routing.index(layer)
        if layer in self.cuts:
            return 2 * self.cuts.index(layer) - 1
        return 100

    def other(self, via, layer):
        bottom, _, top = self.get(via)
        if layer == bottom:
            return top
        if layer == top:
            return bottom
        raise DefError(f"via {via} does not touch {layer}")

    def get(self, via):
        if via not in self.layers:
            raise DefError(f"unknown via {via}")
        return self.layers[via]


def nondefault_widths(definitions):
    """Width of each layer under each non-default rule, in database units."""
    result = {}
    for name, entry in definitions.items():
        result[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", entry)}
    return result


def wiring_statements(words):
    """Statements of one wiring option, split at NEW."""
    statements = [[]]
    for word in words:
        if word == "NEW":
            statements.append([])
        else:
            statements[-1].append(word)
    return [statement for statement in statements if statement]


def statement_elements(statement, special):
    """Layer, width (special wiring), the elements of one statement (points, vias and patches) and whether it
    tapers to the default rule."""
    layer = statement[0]
    index = 1
    width = None
    if special:
        width = int(statement[1])
        index = 2
    taper = False
    if not special and index < len(statement) and statement[index] == "TAPER":
        taper = True
        index += 1
    elements = []
    previous = None
    while index < len(statement):
        word = statement[index]
        if word == "(":
            close = statement.index(")", index)
            values = statement[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            previous = (x, y)
            elements.append(("point", x, y, ext))
            index = close + 1
        elif word == "RECT":
            values = [int(value) for value in statement[index + 2:index + 6]]
            if statement[index + 1] != "(" or statement[index + 6] != ")":
                raise DefError(f"unparsed RECT in {' '.join(statement)[:120]}")
            elements.append(("rect", *values))
            index += 7
        elif word in ("+", "TAPER", "TAPERRULE", "STYLE", "MASK", "SHAPE", "VIRTUAL"):
            if word == "VIRTUAL":
                raise DefError(f"VIRTUAL wiring is not handled: {' '.join(statement)[:120]}")
            if word == "+" and statement[index + 1] in ("SHAPE", "STYLE"):
                index += 3
            elif word in ("STYLE", "MASK"):
                index += 2
            else:
                raise DefError(f"unhandled wiring word {word} in {' '.join(statement)[:120]}")
        else:
            orient = None
            if index + 1 < len(statement) and statement[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = statement[index + 1]
            if orient not in (None, "N"):
                raise DefError(f"rotated via {word} is not handled")
            elements.append(("via", word))
            index += 2 if orient else 1
    return layer, width, elements, taper


def net_shapes(option_list, vias, widths, special, default=None):
    """Shapes of a net's wiring: ('wire', layer, x1, y1, x2, y2) and ('via', name, x, y)."""
    shapes = []
    for keyword, words in option_list:
        if keyword not in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
            continue
        if keyword == "SHIELD":
            words = words[1:]
        for statement in wiring_statements(words):
            layer, width, elements, taper = statement_elements(statement, special)
            statement_widths = default if taper else widths
            if width is None:
                width = statement_widths(layer)
            last = None
            for element in elements:
                if element[0] == "point":
                    _, x, y, ext = element
                    if last is not None and (x, y) != (last[0], last[1]):
                        if x != last[0] and y != last[1]:
                            raise DefError(f"diagonal wire on {layer} at {x} {y}")
                        half = width // 2
                        end_first = (half if not special else 0) if last[2] is None else last[2]
                        end_second = (half if not special else 0) if ext is None else ext
                        if x == last[0]:
                            low, high = sorted(((last[1], end_first), (y, end_second)))
                            shapes.append(("wire", layer, x - half, low[0] - low[1], x + width - half, high[0] + high[1]))
                        else:
                            low, high = sorted(((last[0], end_first), (x, end_second)))
                            shapes.append(("wire", layer, low[0] - low[1], y - half, high[0] + high[1], y + width - half))
                    last = (x, y, ext)
                elif element[0] == "via":
                    if last is None:
                        raise DefError(f"via {element[1]} without a point")
                    shapes.append(("via", element[1], last[0], last[1]))
                    layer = vias.other(element[1], layer)
                    width = statement_widths(layer) if not special else width
                    last = (last[0], last[1], None)
                else:
                    if last is None:
                        raise DefError("RECT without a point")
                    _, dx1, dy1, dx2, dy2 = element
                    shapes.append(("wire", layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
    return shapes


def shape_layers(shape, vias):
    """Layers that a shape draws on."""
    if shape[0] == "wire":
        return (shape[1],)
    return vias.get(shape[1])


class Widths:
    """Default wire width of each layer in database units, and those of a net's non-default rule."""

    def __init__(self, vias, units, rules):
        self.default = {layer: round(width * units) for layer, width in vias.widths.items()}
        self.rules = rules

    def for_net(self, option_list=()):
        rule = None
        for keyword, words in option_list:
            if keyword == "NONDEFAULTRULE":
                rule = words[0]
        widths = dict(self.default)
        if rule is not None:
            if rule not in self.rules:
                raise DefError(f"unknown non-default rule {rule}")
            widths.update(self.rules[rule])

        def width(layer):
            if layer not in widths:
                raise DefError(f"no width for layer {layer}")
            return widths[layer]
        return width
