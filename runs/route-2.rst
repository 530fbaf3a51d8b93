route-2: first routed GDS and the first full sign-off run
==========================================================

The floorplan of place-4 was changed in one respect: the north macros
step down onto the M4 track grid (48 nm), because route-1 found no
access to T2_1's M4 pins. The stages after placement were the commands of
flow/backend.mk as they stood at commit 4987beb, run on a copy of the tree
that had only this floorplan change. Detailed routing then finished in
about 90 minutes with no violation left, and the GDS was streamed with the
macros as empty cells.

``signoff run signoff/outrigger.toml`` ran in full on that GDS, in both
modes and at SS, TT and FF, in 24 minutes::

    SIGNOFF FAIL outrigger (not signed off): 23 passed; failed: structure, power, ir, clocks, electrical, record

==================  =========  =========  =========  =========
timing (sign-off)   setup SS   hold SS    setup FF   hold FF
==================  =========  =========  =========  =========
func                +31.0 ps   +19.4 ps   +241.4 ps  +4.8 ps
shift               +2453 ps   +19.4 ps   +2685 ps   +4.8 ps
==================  =========  =========  =========  =========

Routing, DRC (0 markers outside the classes that stock blocks also
raise), LVS, equivalence, the gate-level bench, crossings, constraints,
placement, grid and macros all passed. Port registers on ``clk`` sat
within 42.7 ps of the mean arrival at SS (limit 47.2 ps), and ``aclk``
arrived at 370 ps against ``clk``'s 349 ps mean, so the two trees are
balanced. Cells grew from 36,871 placed to 42,971, and utilization from
52.0% to 54.8%.

What failed, and the cause of each:

``electrical`` slew
    22 pins over 320 ps at SS (worst ``wire4356/A``, 422 ps), 2 at TT and
    FF. Repair at global route works on estimated wires, and the extracted
    slews came out up to a third higher. Repair now aims 30% under the
    slew limit and 20% under the capacitance limit.
``electrical`` port_buffers
    20 ports met logic directly. Every port now gets a buffer before the
    tree is built. ``scan_en`` is released from case analysis meanwhile,
    because the resizer skips inputs held by it.
``clocks`` slew
    16 clock pins over 60 ps at TT, worst ``u_ingress.odd_hold[40]`` at
    137 ps. One clock gate's registers spread along the strip, and its
    leaf net reached 120 um without a repeater. Clock nets now get
    repeaters every 50 um after the tree.
``structure``
    29 unread inputs and 2 constant outputs of the register interface.
    These are byte offsets, reserved bits of CTRL and the unused bit 0 of
    the response codes. They are listed under ``[[allow]]`` with reasons.
``power``, ``ir``
    Both stop with ``power.macro_mw: fakeregfile_64x64 must be a macro of
    the layout``. The specification's limits give a power for the 64x64
    register file, which the design does not use at SETS = 128. This is a
    fault of the command, listed in signoff/pending, and the flow's own
    static drop stands in.
``record``
    runs/signoff.csv had no row yet.

The three layout fixes went into route-3, which was stopped during
detailed routing, and then into route-4.
