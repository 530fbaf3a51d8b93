release-1.0-r2: both levels from one make run
=============================================

Release 1.0 was first built by two make runs in one checkout
(release-1.0), so it was built again by one. A fresh clone of the
repository at commit ea7fa18, whose build folder held only a link to the
locked limits for the patched copy, ran from 03:22 UTC::

    make -k signoff NUM_CORES=11 SIGNOFF_FLAGS=--record

with nothing else on the machine until the base had been signed off.

Base level
----------

Synthesis to the final GDS and views took 1 hour 46 minutes (03:22 to
05:08). The stage times, against release-1.0's:

====================  ==========  ==========
stage                 release     r2
====================  ==========  ==========
synthesis             137 s       114 s
global placement      476 s       476 s
clock tree            459 s       355 s
global route          578 s       644 s
detailed route        4,520 s     4,175 s
routed-database       94 s        74 s
finishing             108 s       99 s
====================  ==========  ==========

Detailed route took route-9's passes (11,708, 1,843, 1,203, 50, 10, 9, 9
and 0 markers). The final database has the same SHA-256 as release-1.0's,
so the layout is the same to the last bit. Every own check passed::

    LATENCY PASS: at most 10 cycles, limit 14
    STATE EDGE PASS: 12 pages, state of all 7 banks changed only at rising clk edges
    XPROP PASS: control outputs known through reset and 2 pages, 1919 cycles
    check_vt: PASS SLVT 0.00% of standard cells, limit 35%
    SCAN PASS: 16 chains, 470 cycles a pattern
    TARGETS PASS
    clock_report: PASS (slow and fast)

The path report gave the base's 2-byte index slack at SS as 148.0,
160.0, 117.9 and 79.1 ps for T2_0 to T2_3, and 32.6 ps on ``out_ready``.
The sign-off step of the make run gave::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS outrigger: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and runs/signoff.csv was left unchanged. Of the 91 figures in its report,
90 equal release-1.0's. The one that differs is the bench's simulation
time (1.76 s against 1.71 s).

The release run was made on the same build folder once the make run had
moved on to the ECO, and took 1,738 s at four threads beside the ECO
stage::

    signoff run signoff/outrigger.toml --release --out build/signoff/outrigger_release -j 4
    PASS  slack        42 of 42 items passed, 280 s
    PASS  ir           2 of 2 items passed, 1177 s
    PASS  drc          3 of 3 items passed, 1668 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS outrigger: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal release-1.0's but for the bench's simulation time:

==========  =========  =========  =========  =========  =========  =========
mode        setup SS   hold SS    setup TT   hold TT    setup FF   hold FF
==========  =========  =========  =========  =========  =========  =========
func        +32.6 ps   +15.0 ps   +164.1 ps  +15.1 ps   +238.3 ps  +1.6 ps
shift       +2437 ps   +15.0 ps   +2586 ps   +15.1 ps   +2664 ps   +1.6 ps
==========  =========  =========  =========  =========  =========  =========

``clk`` port-register skew 30.8 ps at SS, clock slew 33.3 ps, power
150.4 mW at TT on the workload, drop 1.38% on VDD and 1.44% on VSS,
43,893 placed cells, 347,185 um of wire, 0 router markers and 0 DRC
violations.

The seed ECO
------------

The same make run then made the patched copy, synthesised and checked it
(``eco-check``: model tests, latency, state edge, four-state, and sign-off
lock, design, bench, coverage and mutants, all passing) and ran the ECO
stage on the base's final database. The stage took 3,078 s at 11 threads
(21 GB), with the base's release run beside it, and made eco-4's edits
and route::

    seed_eco: seed_eco_after setup 33.5 ps through the new cells (30.8 ps overall), hold 15.0 ps
    seed_eco: _37249_ resized from INVx1_ASAP7_75t_L to INVx3_ASAP7_75t_L
    seed_eco: 300 cells added (145 by repair), wires of 163 nets removed
    seed_eco: 0 router violations

Its detailed route took eco-4's passes (2,331 markers in the first, then
609, 561, 67, 2, 1, 1 and 0), and the ECO's final database and netlist
have the same SHA-256 as eco-8's. Every own check passed on it: scan
shift through all 16 chains with 6,899 flops (``SCAN PASS: 16 chains,
486 cycles a pattern``), SLVT 0.00%, floorplan and chain targets (longest
chain 470 flops), and the clock report at SS and FF. The path report
gave, at SS:

=====  =================  ===========  ===================
bank   index, base        index        seed flops
=====  =================  ===========  ===================
T2_0   148.0 ps           132.5 ps     129.9 ps
T2_1   160.0 ps           131.8 ps     125.6 ps
T2_2   117.9 ps           100.5 ps     90.9 ps
T2_3   79.1 ps            39.9 ps      28.9 ps
=====  =================  ===========  ===================

with the read address at 503.4, 420.2, 439.3 and 328.3 ps, and 28.7 ps
on ``out_ready``.

The make run's sign-off of the ECO, from the patched copy at 11 threads
beside the ECO's release run, ended at 07:00 with eco-4's verdict::

    PASS  frozen       5 of 5 items passed, 352 s
    PASS  lvs          7 of 7 items passed, 612 s
    PASS  drc          3 of 3 items passed, 1016 s
    OPEN  goals        14 of 15 items passed, 0 s
            fail nets_rerouted: 790 (at most 500) [open: 790 against at most 500 ...]
    SIGNOFF OPEN outrigger_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The make run ended there with status 0, 3 hours 38 minutes after it
started, and runs/signoff.csv was left unchanged. Of the 96 figures in
the ECO's report, 95 equal release-1.0's, the bench's simulation time
again being the one that differs.

The ECO's release run, from the same patched copy with the locked limits
linked beside it, took 1,956 s at four threads::

    cd build/outrigger_eco_src
    signoff run signoff/outrigger_eco.toml --release --out ../signoff/outrigger_eco_release -j 4
    PASS  lock         1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1837 s
    FAIL  goals        14 of 15 items passed, 0 s
            fail nets_rerouted: 790 (at most 500) [open: 790 against at most 500 ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL outrigger_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

A release fails on any open item, so the ECO is not signed off in
release 1.0, as in the first build. Its figures equal release-1.0's but
for the bench's simulation time:

==========  =========  =========  =========  =========  =========  =========
mode        setup SS   hold SS    setup TT   hold TT    setup FF   hold FF
==========  =========  =========  =========  =========  =========  =========
func        +28.7 ps   +12.1 ps   +163.7 ps  +15.2 ps   +237.3 ps  +1.5 ps
shift       +2437 ps   +12.1 ps   +2585 ps   +15.2 ps   +2664 ps   +1.5 ps
==========  =========  =========  =========  =========  =========  =========

Frozen figures: 300 cells added, 0 removed, 0 moved, 1 resized, 790 nets
rerouted. ``clk`` port-register skew 31.0 ps at SS, clock slew 33.2 ps,
power 150.6 mW, drop 1.38% on VDD and 1.44% on VSS, 44,193 placed cells,
353,606 um of wire, 0 router markers and 0 DRC violations.

The ECO's views were read back after the run: OpenROAD read the abstract
LEF (one cell) and the three Liberty views (325 pins each), and the
clock-to-output delay of ``out_valid`` at the smallest load and slew is
628, 452 and 352 ps at SS, TT and FF, so each view holds its own corner's
delays. The base's views were not read back. No chip-level flat timing
was run, since the design has one level.
