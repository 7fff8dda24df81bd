# DEF and LEF reading for the patch route

import re

SECTIONS = {
    "VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
    "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS", "COMPONENTMASKSHIFT",
}


class DefError(Exception):
    pass


def read_statements(path, wanted=None):
    """Read a DEF into its header lines and the statements of each section.

    Returns (lines, sections): lines is every line outside the sections, in order, and sections maps a section
    name to its count and its statements, each a (key, text) pair in file order. Only the sections in wanted are
    kept, if it is given. Any line that fits no statement raises DefError.
    """
    lines = []
    sections = {}
    section = None
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            words = text.split()
            if section is None:
                if len(words) == 3 and words[0] in SECTIONS and words[2] == ";":
                    section = words[0]
                    statements = []
                    count = int(words[1])
                    continue
                if words[:1] == ["PROPERTYDEFINITIONS"]:
                    section = "PROPERTYDEFINITIONS"
                    statements = []
                    count = None
                    continue
                lines.append(text)
                continue
            if words == ["END", section]:
                if statement:
                    raise DefError(f"{path}:{number}: {section} ends inside a statement")
                if wanted is None or section in wanted:
                    sections[section] = (count, statements)
                section = None
                continue
            if not statement:
                if section == "PROPERTYDEFINITIONS":
                    statements.append((" ".join(words[:2]), text))
                    continue
                if words[:1] != ["-"] or len(words) < 2:
                    raise DefError(f"{path}:{number}: no statement starts here: {text.strip()}")
            statement.append(text)
            if text.rstrip().endswith(";"):
                if wanted is None or section in wanted:
                    statements.append((statement[0].split()[1], "\n".join(statement)))
                statement = []
    if section is not None:
        raise DefError(f"{path}: section {section} has no END")
    return lines, sections


def net_parts(text):
    """Split a NETS statement into its name, connections, other attributes and wiring tokens."""
    tokens = text.replace(";", " ; ").split()
    name = tokens[1]
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append(tuple(word for word in tokens[index + 1:end] if word != "+"))
        index = end + 1
    attributes = []
    wiring = []
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise DefError(f"net {name}: unexpected {tokens[index]}")
        end = index + 1
        while end < len(tokens) and tokens[end] not in ("+", ";"):
            end += 1
        if tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring.extend(tokens[index + 1:end])
        else:
            attributes.append(" ".join(tokens[index + 1:end]))
        index = end
    return name, sorted(connections), attributes, wiring


def read_lef(paths, units):
    """Read routing widths, layer types and via rectangles from LEF files, in DEF units."""
    layers = {}
    vias = {}
    for path in paths:
        with open(path) as stream:
            source = re.sub(r"#.*", "", stream.read())
        tokens = re.findall(r'"[^"]*"|\S+', source)
        index = 0
        while index < len(tokens):
            keyword = tokens[index].upper()
            if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                name = tokens[index + 1]
                end = index + 2
                while not (tokens[end].upper() == "END" and tokens[end + 1] == name):
                    end += 1
                body = tokens[index + 2:end]
                if keyword == "LAYER":
                    layer = {"type": None, "width": None}
                    for position, word in enumerate(body):
                        if word == "TYPE" and layer["type"] is None:
                            layer["type"] = body[position + 1]
                        if word == "WIDTH" and layer["width"] is None and body[position + 2] == ";":
                            layer["width"] = round(float(body[position + 1]) * units)
                    layers[name] = layer
                elif keyword == "VIA":
                    rects = []
                    current = None
                    for position, word in enumerate(body):
                        if word == "LAYER":
                            current = body[position + 1]
                        elif word == "RECT":
                            values = [round(float(value) * units) for value in body[position + 1:position + 5]]
                            rects.append((current, values[0], values[1], values[2], values[3]))
                        elif word == "POLYGON":
                            raise DefError(f"{path}: via {name} has a polygon")
                    vias[name] = rects
                index = end + 2
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY", "BEGINEXT"):
                end = index + 1
                while not (tokens[end].upper() == "END" and tokens[end + 1].upper() == keyword):
                    end += 1
                index = end + 2
            elif keyword == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
                break
            else:
                while tokens[index] != ";":
                    index += 1
                index += 1
    return layers, vias


def def_vias(statements):
    """Give the layers of each via that a DEF defines in its VIAS section."""
    vias = {}
    for name, text in statements:
        tokens = text.split()
        if "LAYERS" in tokens:
            position = tokens.index("LAYERS")
            vias[name] = tokens[position + 1:position + 4]
        else:
            vias[name] = sorted({tokens[position + 1] for position, word in enumerate(tokens)
                                 if word in ("RECT", "POLYGON")})
    return vias


def wiring_shapes(wiring, layers, lef_vias, block_vias):
    """Turn the wiring tokens of a net into shapes, each (layer, key).

    A segment or a patch gives its rectangle and a LEF via gives each of its rectangles. A via of the DEF's own
    VIAS section is kept as its name and origin on each of its layers, since only power vias are defined there.
    """
    shapes = []
    index = 0
    layer = None
    point = None

    def rectangle(start, end, width, extensions):
        (x1, y1), (x2, y2) = sorted([start, end])
        if x1 != x2 and y1 != y2:
            raise DefError(f"diagonal segment {start} {end}")
        low, high = extensions if (x1, y1) == start else extensions[::-1]
        half = width // 2
        if y1 == y2 and x1 != x2:
            return (x1 - low, y1 - half, x2 + high, y2 + half)
        return (x1 - half, y1 - low, x2 + half, y2 + high)

    while index < len(wiring):
        word = wiring[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer = wiring[index + 1]
            point = None
            extension = None
            index += 2
            if layer not in layers:
                raise DefError(f"unknown layer {layer}")
            continue
        if word == "(":
            end = wiring.index(")", index)
            values = wiring[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            width = layers[layer]["width"]
            this_extension = int(values[2]) if len(values) > 2 else width // 2
            if point is not None:
                shapes.append((layer, rectangle(point, (x, y), width, (extension, this_extension))))
            point = (x, y)
            extension = this_extension
            index = end + 1
            continue
        if word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in wiring[index + 2:index + 6])
            shapes.append((layer, (point[0] + min(dx1, dx2), point[1] + min(dy1, dy2),
                                   point[0] + max(dx1, dx2), point[1] + max(dy1, dy2))))
            index += 7
            continue
        if word in lef_vias:
            via_layers = []
            for via_layer, x1, y1, x2, y2 in lef_vias[word]:
                shapes.append((via_layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))
                via_layers.append(via_layer)
        elif word in block_vias:
            via_layers = block_vias[word]
            for via_layer in via_layers:
                shapes.append((via_layer, (word, point)))
        else:
            raise DefError(f"unknown wiring word {word}")
        routing = [name for name in via_layers if layers.get(name, {}).get("type") == "ROUTING"]
        others = [name for name in routing if name != layer]
        if others:
            layer = others[0]
        extension = layers[layer]["width"] // 2
        index += 1
    return shapes
