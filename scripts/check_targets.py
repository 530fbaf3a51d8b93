# Floorplan and scan targets of the placed design and the flow settings
import argparse
import os
import re
import sys

import odb

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RATIO = 4.0
ASPECT_TOLERANCE = 0.01
HALO_UM = 2.0
MACRO_ORIENTATIONS = {"R0", "MY"}
# A north macro steps down onto the M4 tracks, so it may end short of the edge by less than a pitch.
M4_PITCH_DBU = 48
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_TOP_LAYER = "M9"
CHAIN_COUNT = 16
CHAIN_FLOPS = 780
CLOCK_PORTS = ("clk", "aclk")
FLOP_MASTER = re.compile(r"^(DFF|SDF)")
FIXED = {"FIRM", "LOCKED", "COVER"}
PLACED = FIXED | {"PLACED"}
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


class Results:
    def __init__(self):
        self.failed = 0

    def record(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed += 1


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    return db, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def logical_area(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_TYPES or master.isFiller():
            continue
        area += master.getWidth() * master.getHeight()
    return area


def utilization_pct(block):
    core = block.getCoreArea()
    return 100.0 * logical_area(block) / (core.dx() * core.dy())


def macros(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())


# Outline

def check_utilization(results, floorplan, placed):
    value = utilization_pct(floorplan)
    results.record(
        "utilization_floorplan",
        abs(value - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
        f"{value:.1f}% of the core, target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE_PCT:.0f}",
    )
    value = utilization_pct(placed)
    results.record("utilization_placed", True, f"{value:.1f}% of the core (reported, not bound)")


def check_aspect(results, block):
    core = block.getCoreArea()
    ratio = core.dx() / core.dy()
    results.record(
        "aspect_ratio",
        abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
        f"core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um, {ratio:.3f}:1",
    )


# Macros

def check_macros(results, block):
    found = macros(block)
    if not found:
        results.record("macros", False, "no macro in the database")
        return
    core = block.getCoreArea()
    halo = round(HALO_UM * block.getDbUnitsPerMicron())
    bad_halo = []
    bad_edge = []
    bad_orient = []
    for inst in found:
        box = inst.getHalo()
        if box is None or min(box.xMin(), box.yMin(), box.xMax(), box.yMax()) < halo:
            bad_halo.append(inst.getName())
        bbox = inst.getBBox()
        edges = (bbox.xMin() - core.xMin(), bbox.yMin() - core.yMin(), core.xMax() - bbox.xMax(), core.yMax() - bbox.yMax())
        if not 0 <= min(edges) < M4_PITCH_DBU or inst.getPlacementStatus() not in FIXED:
            bad_edge.append(inst.getName())
        if inst.getOrient() not in MACRO_ORIENTATIONS:
            bad_orient.append(f"{inst.getName()} {inst.getOrient()}")
    count = len(found)
    results.record("macro_halo", not bad_halo, f"{count - len(bad_halo)} of {count} with {HALO_UM:g} um on every side" + listing(bad_halo))
    results.record("macro_flush", not bad_edge, f"{count - len(bad_edge)} of {count} fixed within one M4 pitch of a core edge" + listing(bad_edge))
    results.record("macro_orientation", not bad_orient, f"{count - len(bad_orient)} of {count} in R0 or MY" + listing(bad_orient))


def check_keepout(results, block):
    # Taps and end caps count too, because the halo is there to keep the macro pin channels clear.
    halo = round(HALO_UM * block.getDbUnitsPerMicron())
    zones = []
    for inst in macros(block):
        bbox = inst.getBBox()
        zones.append((inst.getName(), bbox.xMin() - halo, bbox.yMin() - halo, bbox.xMax() + halo, bbox.yMax() + halo))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() not in PLACED:
            continue
        bbox = inst.getBBox()
        for name, x_min, y_min, x_max, y_max in zones:
            if bbox.xMin() < x_max and bbox.xMax() > x_min and bbox.yMin() < y_max and bbox.yMax() > y_min:
                intruders.append(f"{inst.getName()} near {name}")
    results.record("macro_keepout", not intruders, f"{len(intruders)} cells within {HALO_UM:g} um of a macro" + listing(intruders))


# Pins

def pin_rules(die):
    centre = (die.xMin() + die.xMax()) / 2
    band = die.dx() / 10

    def north_west(box):
        return box.yMax() == die.yMax() and box.xMax() <= centre

    def north_centre(box):
        return box.yMax() == die.yMax() and abs((box.xMin() + box.xMax()) / 2 - centre) <= band

    def south_east(box):
        return box.yMin() == die.yMin() and box.xMin() >= centre

    def west(box):
        return box.xMin() == die.xMin()

    def east(box):
        return box.xMax() == die.xMax()

    return [
        (re.compile(r"^(clk|rst_n)$"), "pins_north_centre", north_centre),
        (re.compile(r"^in_"), "pins_north_west", north_west),
        (re.compile(r"^out_"), "pins_south_east", south_east),
        (re.compile(r"^(s_axi_|aclk$|aresetn$|scan_en$|scan_in\b)"), "pins_west", west),
        (re.compile(r"^scan_out\b"), "pins_east", east),
    ]


def check_pins(results, block):
    rules = pin_rules(block.getDieArea())
    checked = {where: [0, []] for _, where, _ in rules}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        rule = next((rule for rule in rules if rule[0].search(name)), None)
        if rule is None:
            results.record("pins", False, f"{name} has no edge in the floorplan")
            continue
        _, where, test = rule
        boxes = [pin.getBBox() for pin in term.getBPins() if pin.getPlacementStatus() in PLACED]
        checked[where][0] += 1
        if not boxes or not all(test(box) for box in boxes):
            checked[where][1].append(name)
    for where, (count, bad) in checked.items():
        results.record(where, count > 0 and not bad, f"{count - len(bad)} of {count} ports on their edge" + listing(bad))


# Layers

def check_supply_grid(results, db, block):
    tech = db.getTech()
    top = tech.findLayer(SUPPLY_TOP_LAYER).getRoutingLevel()
    levels = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getRoutingLevel() > 0:
                    levels.add(layer.getRoutingLevel())
    highest = max(levels) if levels else 0
    name = tech.findRoutingLayer(highest).getName() if highest else "none"
    results.record("supply_grid", highest == top, f"grid reaches {name}, target {SUPPLY_TOP_LAYER}")


def tcl_commands(path):
    command = ""
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not command:
                start = number
            if line.rstrip("\n").endswith("\\"):
                command += line.rstrip("\n")[:-1] + " "
                continue
            command += line
            words = command.split()
            command = ""
            if words and not words[0].startswith("#"):
                yield start, words


def option(words, name):
    if name not in words:
        return None
    index = words.index(name) + 1
    return words[index] if index < len(words) else ""


def layer_range(text, db):
    parts = (text or "").split("-")
    tech = db.getTech()
    layers = [tech.findLayer(part) for part in parts]
    if len(parts) != 2 or None in layers:
        return None
    return tuple(layer.getRoutingLevel() for layer in layers)


def check_settings(results, db, paths):
    tech = db.getTech()
    signal = tuple(tech.findLayer(name).getRoutingLevel() for name in SIGNAL_LAYERS)
    supply_top = tech.findLayer(SUPPLY_TOP_LAYER).getRoutingLevel()
    routing = []
    stripes = []
    for path in paths:
        for number, words in tcl_commands(path):
            where = f"{path}:{number}"
            if words[0] == "set_routing_layers":
                signal_range = layer_range(option(words, "-signal"), db)
                clock_range = layer_range(option(words, "-clock"), db) if "-clock" in words else signal_range
                if signal_range is None or clock_range is None:
                    results.record("signal_layers", False, f"{where}: layers not read from '{' '.join(words)}'")
                    continue
                routing.append((where, signal_range, clock_range))
            elif words[0] == "add_pdn_stripe":
                layer = tech.findLayer(option(words, "-layer") or "")
                if layer is None:
                    results.record("supply_settings", False, f"{where}: layer not read from '{' '.join(words)}'")
                    continue
                stripes.append((where, layer.getRoutingLevel()))

    name = lambda level: tech.findRoutingLayer(level).getName()
    if not routing:
        results.record("signal_layers", False, "no set_routing_layers in the flow settings")
    for where, signal_range, clock_range in routing:
        inside = signal[0] <= clock_range[0] and clock_range[1] <= signal[1]
        results.record(
            "signal_layers",
            signal_range == signal and inside,
            f"{where}: signals {name(signal_range[0])}-{name(signal_range[1])}, "
            f"clocks {name(clock_range[0])}-{name(clock_range[1])}, target {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}",
        )
    if not stripes:
        results.record("supply_settings", False, "no add_pdn_stripe in the flow settings")
    else:
        highest = max(level for _, level in stripes)
        results.record("supply_settings", highest == supply_top, f"straps up to {name(highest)}, target {SUPPLY_TOP_LAYER}")


# Scan chains

HEADER = re.compile(r"^chain (\d+) clock (\S+) flops (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
MEMBER = re.compile(r"^  (\S+)$")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                index, clock, count, scan_in, scan_out = header.groups()
                if not index == scan_in == scan_out:
                    raise ValueError(f"{path}:{number}: chain {index} names scan_in[{scan_in}] and scan_out[{scan_out}]")
                chains.append({"index": int(index), "clock": clock, "count": int(count), "flops": []})
            elif member and chains:
                chains[-1]["flops"].append(member.group(1))
            else:
                raise ValueError(f"{path}:{number}: unparsed line '{line}'")
    return chains


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net):
    # Repair may buffer a chain link, so a link is followed back through plain buffers.
    for _ in range(32):
        source = net_driver(net) if net is not None else None
        if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
            return net
        net = source.getInst().findITerm("A").getNet()
    return net


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [term.getName() for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        source = net_driver(net)
        if source is None:
            return None
        cell = source.getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif re.match(r"^(BUF|INV|CKINV|HB)", master):
            net = cell.findITerm("A").getNet()
        else:
            return None
    return None


def scan_input(inst):
    if inst.getMaster().getName().startswith("SDF"):
        return inst.findITerm("SI")
    # A flop with an asynchronous reset takes its scan input through the mux in front of D.
    source = net_driver(through_buffers(inst.findITerm("D").getNet()))
    if source is None:
        return None
    return source.getInst().findITerm("A2")


def check_chains(results, block, path):
    chains = read_chains(path)
    indices = sorted(chain["index"] for chain in chains)
    results.record("scan_chain_count", indices == list(range(CHAIN_COUNT)), f"{len(chains)} chains, target {CHAIN_COUNT}")

    flops = {inst.getName(): inst for inst in block.getInsts() if FLOP_MASTER.match(inst.getMaster().getName())}
    long_chains = [f"chain {chain['index']} {len(chain['flops'])}" for chain in chains if len(chain["flops"]) > CHAIN_FLOPS]
    miscounted = [f"chain {chain['index']}" for chain in chains if len(chain["flops"]) != chain["count"]]
    longest = max((len(chain["flops"]) for chain in chains), default=0)
    results.record(
        "scan_chain_length",
        not long_chains and not miscounted,
        f"longest {longest} flops, limit {CHAIN_FLOPS}" + listing(long_chains + [f"{name} miscounted" for name in miscounted]),
    )

    seen = {}
    unknown = []
    for chain in chains:
        for name in chain["flops"]:
            if name not in flops:
                unknown.append(name)
            seen[name] = seen.get(name, 0) + 1
    twice = [name for name, times in seen.items() if times > 1]
    left_out = sorted(name for name in flops if name not in seen)
    results.record(
        "scan_coverage",
        not unknown and not twice and not left_out and flops,
        f"{len(flops) - len(left_out)} of {len(flops)} flops on a chain"
        + listing([f"{name} not a flop" for name in unknown] + [f"{name} twice" for name in twice] + [f"{name} left out" for name in left_out]),
    )

    mixed = []
    for chain in chains:
        clocks = {clock_port(flops[name]) for name in chain["flops"] if name in flops}
        if clocks != {chain["clock"]}:
            found = "/".join(sorted(str(clock) for clock in clocks)) or "no known flop"
            mixed.append(f"chain {chain['index']} on {found}, reported {chain['clock']}")
    results.record("scan_chain_domain", not mixed, f"each chain on one clock of {'/'.join(CLOCK_PORTS)}" + listing(mixed))

    broken = []
    for chain in chains:
        previous = block.findBTerm(f"scan_in[{chain['index']}]")
        previous_net = previous.getNet() if previous is not None else None
        for name in chain["flops"]:
            inst = flops.get(name)
            link = scan_input(inst) if inst is not None else None
            if link is None or previous_net is None or through_buffers(link.getNet()) != previous_net:
                broken.append(f"chain {chain['index']} at {name}")
                break
            previous_net = inst.findITerm("QN").getNet()
        else:
            output = block.findBTerm(f"scan_out[{chain['index']}]")
            if output is None or through_buffers(output.getNet()) != previous_net:
                broken.append(f"chain {chain['index']} at scan_out")
    results.record("scan_chain_links", not broken, "every link as reported, from scan_in to scan_out" + listing(broken))


def listing(names, limit=8):
    if not names:
        return ""
    shown = ", ".join(names[:limit])
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return f" (failing: {shown}{more})"


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="database after floorplan")
    parser.add_argument("--placed", required=True, help="database after placement")
    parser.add_argument("--settings", required=True, nargs="+", help="flow scripts that hold the layer settings")
    parser.add_argument("--chains", required=True, help="scan chain report")
    args = parser.parse_args()

    results = Results()
    missing = [path for path in [args.floorplan, args.placed, args.chains] + args.settings if not os.path.isfile(path)]
    for path in missing:
        results.record("inputs", False, f"{path} is missing")

    try:
        if missing:
            raise ValueError("checks not run")
        _, floorplan = read_block(args.floorplan)
        db, placed = read_block(args.placed)
        check_utilization(results, floorplan, placed)
        check_aspect(results, placed)
        check_macros(results, placed)
        check_keepout(results, placed)
        check_pins(results, placed)
        check_supply_grid(results, db, placed)
        check_settings(results, db, args.settings)
        check_chains(results, placed, args.chains)
    except (OSError, ValueError, RuntimeError) as error:
        results.record("inputs", False, str(error))

    print(f"TARGETS {'FAIL' if results.failed else 'PASS'}" + (f" ({results.failed} failed)" if results.failed else ""))
    sys.exit(1 if results.failed else 0)


main()
