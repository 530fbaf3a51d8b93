# Detailed route of the ECO's open nets with every other net held
#
# The router rips up and reroutes neighbours of the nets that it routes,
# clock trunks included, whatever their wire type or dont_touch flag (in
# eco-4 it moved 328 base nets that the ECO had not changed). Here the
# routed ECO database is written as DEF, every net that keeps its wires is
# made a special net with the same shapes as special wires, and a scratch
# session routes the open nets alone in that DEF. Their wires are then
# copied into the ECO database, whose other wires stay as they were.
#
# seed_eco.py calls hold() and splice() in its own session; the scratch
# session runs this file:
#   HELD_WORK=<folder> openroad -threads N -python eco/held_route.py
# It reads <folder>/held.def and writes <folder>/routed.def and
# <folder>/drc.rpt.
import os
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
NET_START = re.compile(r"^\s*- (\S+)")


def fail(message):
    print(f"held_route: {message}")
    sys.exit(1)


def sections(text, name):
    """Text before the section, the section's entries, text after it"""
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if start is None or end is None:
        fail(f"no {name} section")
    body = text[start.end():end.start()]
    entries = []
    current = []
    for line in body.splitlines(keepends=True):
        if NET_START.match(line) and current:
            entries.append("".join(current))
            current = []
        current.append(line)
    if current:
        entries.append("".join(current))
    if len(entries) != int(start.group(1)):
        fail(f"{name} declares {start.group(1)} entries and holds {len(entries)}")
    return text[:start.start()], entries, text[end.end():]


def entry_name(entry):
    return NET_START.match(entry).group(1)


def split_entry(entry):
    """Header (name, connections, attributes) and the wiring statements"""
    routed = entry.find("+ ROUTED")
    if routed < 0:
        return entry, []
    header = entry[:routed]
    body = entry[routed + len("+ ROUTED"):]
    body = body.rstrip().rstrip(";").rstrip()
    statements = [part.strip() for part in re.split(r"\bNEW\b", body)]
    # Attributes that follow the wiring would be lost.
    if re.search(r"\+ (SOURCE|WEIGHT|PROPERTY|FIXEDBUMP)", body):
        fail(f"{entry_name(entry)} has attributes after its wiring")
    return header, statements


def parse_statement(statement):
    """Layer, taper flag, points (x, y, ext or None), via name, rect"""
    tokens = statement.split(None, 1)
    layer = tokens[0]
    rest = tokens[1] if len(tokens) > 1 else ""
    taper = False
    if rest.startswith("TAPER"):
        taper = True
        rest = rest[len("TAPER"):].strip()
    points = []
    position = 0
    while True:
        match = POINT.match(rest, position)
        if match is None:
            break
        points.append(match.groups())
        position = match.end()
        while position < len(rest) and rest[position] == " ":
            position += 1
    tail = rest[position:].strip()
    via = None
    rect = None
    if tail.startswith("RECT"):
        match = RECT.fullmatch(tail)
        if match is None:
            fail(f"cannot read '{statement}'")
        rect = tuple(int(value) for value in match.groups())
    elif tail:
        if not re.fullmatch(r"[A-Za-z0-9_]+", tail):
            fail(f"cannot read '{statement}'")
        via = tail
    if not points:
        fail(f"no point in '{statement}'")
    resolved = []
    last_x = last_y = None
    for x, y, ext in points:
        x = last_x if x == "*" else int(x)
        y = last_y if y == "*" else int(y)
        if x is None or y is None:
            fail(f"'*' without a previous point in '{statement}'")
        resolved.append((x, y, None if ext is None else int(ext)))
        last_x, last_y = x, y
    if len(resolved) > 2 or (len(resolved) == 2 and (via or rect)):
        fail(f"unexpected statement '{statement}'")
    return layer, taper, resolved, via, rect


def segment_box(points, width):
    """Box of a regular wire segment: ends extend by ext, by default half the width"""
    (x1, y1, e1), (x2, y2, e2) = points
    half = width // 2
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if y1 == y2:
        if x1 > x2:
            (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
        return (x1 - e1, y1 - half, x2 + e2, y1 + half)
    if x1 == x2:
        if y1 > y2:
            (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
        return (x1 - half, y1 - e1, x1 + half, y2 + e2)
    fail(f"diagonal segment {points}")


def special_paths(layer, box):
    """Special wiring paths, without extension, that cover a box exactly"""
    x1, y1, x2, y2 = box
    dx, dy = x2 - x1, y2 - y1
    if dx <= 0 or dy <= 0:
        fail(f"empty box {box} on {layer}")
    boxes = [box]
    if dx % 2 and dy % 2:
        # Two overlapping boxes of even width cover an odd one.
        boxes = [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
    paths = []
    for x1, y1, x2, y2 in boxes:
        dx, dy = x2 - x1, y2 - y1
        if dy % 2 == 0 and (dx % 2 or dy < dx):
            y = y1 + dy // 2
            paths.append(f"{layer} {dy} ( {x1} {y} ) ( {x2} {y} )")
        else:
            x = x1 + dx // 2
            paths.append(f"{layer} {dx} ( {x} {y1} ) ( {x} {y2} )")
    return paths


def ndr_widths(text):
    """Width by layer of each non-default rule in a DEF"""
    rules = {}
    block = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if block is None:
        return rules
    for rule in re.split(r"^\s*- ", block.group(1), flags=re.M)[1:]:
        name = rule.split()[0]
        rules[name] = {layer: int(width)
                       for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule)}
    return rules


def to_special(entry, widths, rules):
    """A regular net entry with wiring, as a special net with the same shapes"""
    header, statements = split_entry(entry)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
    rule_widths = rules[rule.group(1)] if rule else {}
    header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header).rstrip()
    # The router blocks the shapes of supply nets only. Those of a special
    # net of signal use merely cost more, and in eco-5 it routed through
    # them.
    header = re.sub(r"\s*\+ USE \S+", "", header).rstrip() + " + USE POWER"
    wiring = []
    for statement in statements:
        layer, taper, points, via, rect = parse_statement(statement)
        width = widths[layer] if taper or layer not in rule_widths else rule_widths[layer]
        if len(points) == 2:
            wiring.extend(special_paths(layer, segment_box(points, width)))
        elif via:
            x, y, _ = points[0]
            wiring.append(f"{layer} 0 ( {x} {y} ) {via}")
        elif rect:
            x, y, _ = points[0]
            dx1, dy1, dx2, dy2 = rect
            wiring.extend(special_paths(layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
        else:
            fail(f"cannot hold '{statement}'")
    text = header + "\n      + ROUTED " + "\n      NEW ".join(wiring) + " ;\n"
    return text


def hold(source, target, open_nets, widths):
    """Writes target: source's DEF with every wired net outside open_nets special"""
    with open(source) as file:
        text = file.read()
    rules = ndr_widths(text)
    before, nets, after = sections(text, "NETS")
    kept = []
    held = []
    for entry in nets:
        name = entry_name(entry)
        if name in open_nets or "+ ROUTED" not in entry:
            kept.append(entry)
        else:
            held.append(to_special(entry, widths, rules))
    middle = before + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + after
    before, special, after = sections(middle, "SPECIALNETS")
    special = special + held
    result = before + f"SPECIALNETS {len(special)} ;\n" + "".join(special) + "END SPECIALNETS\n" + after
    with open(target, "w") as file:
        file.write(result)
    return len(held), len(kept)


def wires(path, names):
    """Wiring statements of the named nets in a routed DEF"""
    with open(path) as file:
        text = file.read()
    _, nets, _ = sections(text, "NETS")
    found = {}
    for entry in nets:
        name = entry_name(entry)
        if name in names:
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", split_entry(entry)[0])
            found[name] = (rule.group(1) if rule else None, split_entry(entry)[1])
    return found


def splice(block, routed, names):
    """Writes the routed wiring of the named nets into block; returns their count"""
    import odb
    tech = block.getDb().getTech()
    found = wires(routed, names)
    copied = 0
    for name in sorted(names):
        net = block.findNet(name)
        if net is None:
            fail(f"net {name} is not in the database")
        if net.getWire() is not None:
            fail(f"net {name} already has wires")
        rule_name, statements = found.get(name, (None, []))
        if not statements:
            continue
        rule = None
        if rule_name:
            rule = net.getNonDefaultRule()
            if rule is None or rule.getName() != rule_name:
                fail(f"net {name} routed with rule {rule_name}")
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        for statement in statements:
            layer_name, taper, points, via, rect = parse_statement(statement)
            layer = tech.findLayer(layer_name)
            if layer is None:
                fail(f"unknown layer in '{statement}'")
            layer_rule = None if (taper or rule is None) else rule.getLayerRule(layer)
            if layer_rule is not None:
                encoder.newPath(layer, "ROUTED", layer_rule)
            else:
                encoder.newPath(layer, "ROUTED")
            for x, y, ext in points:
                if ext is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, ext)
            if via:
                tech_via = tech.findVia(via)
                if tech_via is None:
                    fail(f"via {via} is not a technology via")
                encoder.addTechVia(tech_via)
            if rect:
                encoder.addRect(*rect)
        encoder.end()
        copied += 1
    return copied


def route():
    """Scratch session: route the open nets of held.def"""
    from openroad import Design, Tech, thread_count
    work = os.environ["HELD_WORK"]
    tech = Tech()
    design = Design(tech)

    def tcl(command):
        status = design.evalTclString(f"catch {{{command}}} ::held_result")
        if status != "0":
            fail(f"{command.split()[0]}: {design.evalTclString('set ::held_result')}")

    tcl(f"set_thread_count {thread_count()}")
    tcl("source flow/kit.tcl")
    tcl("read_lef $tech_lef")
    tcl("foreach lef [concat $cell_lefs $macro_lefs] { read_lef -library $lef }")
    tcl(f"read_def {work}/held.def")
    tcl("set_routing_layers -signal M2-M7 -clock M4-M7")
    tcl("set_global_routing_layer_adjustment M2-M7 0.3")
    tcl(f"global_route -congestion_report_file {work}/congestion.rpt -verbose")
    drc = f"{work}/drc.rpt"
    if os.path.exists(drc):
        os.remove(drc)
    # Passes stop early: markers that stay then name held nets to release,
    # since no further pass can move a held net's wires.
    passes = os.environ["HELD_PASSES"]
    tcl(f"detailed_route -output_drc {drc} -verbose 1 -droute_end_iter {passes}")
    tcl(f"write_def {work}/routed.def")


if __name__ == "__main__":
    route()
