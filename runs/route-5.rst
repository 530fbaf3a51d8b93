route-5: scripted fixes on route-4's routed database
====================================================

flow/route_eco.tcl read route-4's routed database with its own extraction
and made three changes before routing it again::

    route_eco: 9 sinks of clknet_3_6__leaf_u_ingress.odd_clk moved to a buffer of their own
    route_eco: clock repeater wire5141 from BUFx6f_ASAP7_75t_L to BUFx12_ASAP7_75t_L
    route_eco: clock repeater wire5142 from BUFx4f_ASAP7_75t_L to BUFx12_ASAP7_75t_L
    (five more repeaters on late branches)
    [INFO RSZ-0046] Found 16 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 18 hold buffers.

Hold was repaired with ``scan_en`` left free and its own paths false, so
that shift paths through clock gates are timed, at a margin of 10 ps.

The first attempt then removed only the wires of the 29 changed nets and
ran an incremental global route and a detailed route. That route stood at
925,102 violations at 60% of its first iteration and was stopped. A
later trial on route-4's database, with the extraction read from a file
instead of run in the session and with only the hold repair, stood at
161 violations at 70% of its first iteration when it was stopped. The
extraction in the session, which drops the router's patches from the
wires in memory, is the likely cause. This was not tested further. The
stage as run removes every signal wire and routes the block again from a
new global route, which took 74 minutes at 12 threads (7,883, 1,409, 919,
31, 7, 7 and 0 violations by iteration).

``signoff run --record`` on the new GDS::

    SIGNOFF FAIL outrigger (not signed off): 24 passed; failed: slack, clocks; open: power, ir

==========  =========  =========  =========  =========  =========  =========
mode        setup SS   hold SS    setup TT   hold TT    setup FF   hold FF
==========  =========  =========  =========  =========  =========  =========
func        +29.8 ps   +14.1 ps   +158.1 ps  +7.7 ps    +226.6 ps  -0.9 ps
shift       +2434 ps   +14.1 ps   +2579 ps   +7.7 ps    +2663 ps   -0.9 ps
==========  =========  =========  =========  =========  =========  =========

=========================  ==========  ==========
figure                     route-4     route-5
=========================  ==========  ==========
worst hold, shift FF       -2.6 ps     -0.9 ps
worst hold, func FF        +5.4 ps     -0.9 ps
clock slew at TT           62.4 ps     32.0 ps
clk port skew at SS        50.4 ps     69.1 ps
placed cells               43,977      43,996
wire length                354,578 um  354,091 um
=========================  ==========  ==========

The clock slew is fixed. The hold misses moved: the reroute lengthened the
even ingress gate's leaf (46.5 ps through its buffer at FF), and two scan
inputs behind it miss by up to 0.9 ps, in both modes. The port skew got
worse: the larger repeaters load the long wire to the west edge more than
they speed it, so ``u_ingress.odd_hold[40]`` now arrives 69 ps after the
mean. Both misses stand in signoff/pending with their causes. The next
changes are a hold repair on the rerouted wires with an incremental route
(extraction in a session of its own), and a shorter clock branch for the
five odd ingress registers at the west edge instead of larger repeaters.
A timing-only trial on this database, which moved the input of that
branch's repeater chain one level up the odd gate's tree, made the five
registers 42 ps earlier at SS (about 27 ps from the mean by sign-off's
figures) and left setup unchanged. It was not routed.

The flow's own static drop on this layout is VDD 1.66% and VSS 2.49%.

The own checks of ``make signoff`` on this layout: latency at most 10
cycles, no unknown control output after reset, SLVT 0%, floorplan and
chain targets met, static drop as above, and zeros, ones and a mixed
pattern through all 16 chains. scan_sim.py first failed on chain 7,
because hold repair had put a buffer between ``u_egress.out_valid``'s
scan multiplexer and its flop, and the script did not follow buffers
there. It now does, and passes. scripts/clock_report.tcl passes at SS
(port registers within 22.3 ps of the mean), although sign-off's port
skew fails. Its port registers are those with a port in their D cone or Q
cone, 265 of them, while sign-off counts 295 and includes
``u_ingress.odd_hold[40]``, so the script does not stand in for that item.
