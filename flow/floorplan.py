import re
import sys

import odb
from openroad import Design, Tech

HALO = 2.0
PIN_CHANNEL = 12.0
TABLE_GAP = 10.0

# Macro roles, found by master and instance path
ROLES = [
    ("IB", "fakeram_256x64", r"u_page_buffer\.", 4),
    ("OB", "fakeram_256x64", r"u_out_buffer\.", 4),
    ("T8", "fakeregfile_128x64", r"u_t8\.", 1),
    ("T4", "fakeregfile_", r"u_t4_\d", 2),
    ("T2", "fakeregfile_", r"u_t2_\d", 4),
]


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def tcl(design, command):
    # evalTclString hands back an error's message as its result instead of
    # raising, so the command runs under catch and a failure stops the flow.
    status = design.evalTclString(f"catch {{{command}}} ::flow_result")
    if status != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set ::flow_result')}")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def find_macros(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    found = {}
    for role, master, path, count in ROLES:
        members = [inst for inst in macros
                   if inst.getMaster().getName().startswith(master)
                   and re.search(path, inst.getName(), re.IGNORECASE)]
        if len(members) != count:
            fail(f"{role}: expected {count} macros, found {[inst.getName() for inst in members]}")
        found[role] = sorted(members, key=lambda inst: natural_key(inst.getName()))
    placed = {inst.getName() for members in found.values() for inst in members}
    strays = [inst.getName() for inst in macros if inst.getName() not in placed]
    if strays:
        fail(f"macros without a role: {strays}")
    return found


class Plan:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        core = block.getCoreArea()
        self.left = core.xMin() / self.dbu
        self.bottom = core.yMin() / self.dbu
        self.width = core.dx() / self.dbu
        self.height = core.dy() / self.dbu

    def size(self, inst):
        master = inst.getMaster()
        return master.getWidth() / self.dbu, master.getHeight() / self.dbu

    def place(self, inst, x, north, orient):
        # x counts from the core's west edge. Corners stay on the site grid,
        # and a macro on the north edge has its top on the core's top.
        site = self.block.getRows()[0].getSite().getWidth()
        core = self.block.getCoreArea()
        x_dbu = core.xMin() + site * int(round(x * self.dbu / site))
        y_dbu = core.yMax() - inst.getMaster().getHeight() if north else core.yMin()

        # The macros' M4 pins must lie on the M4 tracks (48 nm pitch), or
        # the router finds no access to them (DRT-0255), so a north macro
        # steps down onto the track grid.
        y_dbu -= y_dbu % 48
        inst.setOrient(orient)
        inst.setLocation(x_dbu, y_dbu)
        inst.setPlacementStatus("FIRM")
        halo = int(round(HALO * self.dbu))
        odb.dbBox_create(inst, halo, halo, halo, halo)

    def soft_blockage(self, x_min, y_min, x_max, y_max):
        to_dbu = lambda value, origin: int(round((origin + value) * self.dbu))
        blockage = odb.dbBlockage_create(
            self.block,
            to_dbu(x_min, self.left), to_dbu(y_min, self.bottom),
            to_dbu(x_max, self.left), to_dbu(y_max, self.bottom))
        blockage.setSoft()


def place_buffer_pairs(plan, members, start, north):
    # Each pair faces one pin channel: the west macro is mirrored so its
    # left-edge pins turn east, toward the channel.
    x = start
    ram_width, ram_height = plan.size(members[0])
    for pair in (members[0:2], members[2:4]):
        west, east = pair
        plan.place(west, x, north, "MY")
        channel = x + ram_width
        plan.place(east, channel + PIN_CHANNEL, north, "R0")
        y_min = plan.height - ram_height if north else 0.0
        plan.soft_blockage(channel + HALO, y_min, channel + PIN_CHANNEL - HALO, y_min + ram_height)
        x = channel + PIN_CHANNEL + ram_width + 2 * HALO
    return x - 2 * HALO


def place_macros(plan, macros):
    ram_width, _ = plan.size(macros["IB"][0])
    table_width, _ = plan.size(macros["T2"][0])
    pair_span = 4 * ram_width + 2 * PIN_CHANNEL + 2 * HALO

    # Input buffer, north-west, east of the register interface
    input_end = place_buffer_pairs(plan, macros["IB"], 0.05 * plan.width, True)

    # Tables face west into their own logic: the 2-byte banks on the north
    # edge, the 8-byte and 4-byte banks on the south edge below them.
    table_pitch = table_width + TABLE_GAP
    table_start = input_end + 2 * HALO + TABLE_GAP
    for index, inst in enumerate(macros["T2"]):
        plan.place(inst, table_start + index * table_pitch, True, "R0")
    for index, inst in enumerate(macros["T8"] + macros["T4"]):
        plan.place(inst, table_start + index * table_pitch, False, "R0")
    south_tables_end = table_start + 2 * table_pitch + table_width

    # Output buffer, south-east, ahead of egress and its pins
    output_start = 0.95 * plan.width - pair_span
    if output_start < south_tables_end + 2 * HALO + TABLE_GAP:
        fail(f"core of {plan.width:.1f} um is too narrow for the macro rows")
    place_buffer_pairs(plan, macros["OB"], output_start, False)

    for members in macros.values():
        for inst in members:
            print(f"floorplan: {inst.getName():48s} {inst.getMaster().getName():20s} "
                  f"{inst.getOrient():3s} at {inst.getLocation()[0] / plan.dbu:8.3f} "
                  f"{inst.getLocation()[1] / plan.dbu:7.3f}")


def place_ports(design, plan):
    ports = sorted((bterm.getName() for bterm in plan.block.getBTerms()), key=natural_key)
    if not ports:
        fail("no ports")
    groups = [
        ("top", 0.48, 0.52, r"^(clk|rst_n)$"),
        ("top", 0.02, 0.46, r"^in_"),
        ("bottom", 0.54, 0.98, r"^out_"),
        ("left", 0.05, 0.95, r"^(s_axi_|aclk$|aresetn$|scan_en$|scan_in)"),
        ("right", 0.30, 0.70, r"^scan_out"),
    ]
    placed = set()
    for edge, start, end, pattern in groups:
        names = [name for name in ports if re.search(pattern, name) and name not in placed]
        if not names:
            fail(f"no ports match {pattern}")
        placed.update(names)
        span = plan.width if edge in ("top", "bottom") else plan.height
        origin = plan.left if edge in ("top", "bottom") else plan.bottom
        low = origin + start * span
        high = origin + end * span
        tcl(design, f"set_io_pin_constraint -region {edge}:{low:.3f}-{high:.3f} "
                    f"-pin_names {{{' '.join(names)}}}")
    unplaced = [name for name in ports if name not in placed]
    if unplaced:
        fail(f"ports without an edge: {unplaced}")
    tcl(design, "place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks")


def main():
    source, target = sys.argv[1:3]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    plan = Plan(block)

    place_macros(plan, find_macros(block))

    # Taps, with the rows cut back to the macro halos
    tcl(design,
        f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L "
        f"-endcap_master TAPCELL_ASAP7_75t_L -halo_width_x {HALO} -halo_width_y {HALO}")

    place_ports(design, plan)

    design.writeDb(target)


main()
