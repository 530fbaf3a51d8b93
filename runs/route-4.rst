route-4: every stage under make, and the second full sign-off run
==================================================================

``make NUM_CORES=12 final`` rebuilt the layout from committed files (commit
fd82c40): the north macros on the M4 tracks, port buffers, clock repeaters
every 50 um and repair aiming under the slew limits. Its tree and global
route equal route-3's. Detailed routing took 80 minutes at 12 threads::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 1253 violations.
    ...
        Completing 100% with 0 violations.
    route: 0 router violations

``signoff run signoff/outrigger.toml --record`` on its GDS, in both modes
at SS, TT and FF::

    SIGNOFF FAIL outrigger (not signed off): 24 passed; failed: slack, clocks; open: power, ir

==========  =========  =========  =========  =========  =========  =========
mode        setup SS   hold SS    setup TT   hold TT    setup FF   hold FF
==========  =========  =========  =========  =========  =========  =========
func        +29.9 ps   +17.8 ps   +162.5 ps  +13.1 ps   +233.1 ps  +5.4 ps
shift       +2452 ps   +11.7 ps   +2605 ps   +3.2 ps    +2683 ps   -2.6 ps
==========  =========  =========  =========  =========  =========  =========

========================  ===============  ===============
figure                    route-2          route-4
========================  ===============  ===============
sign-off checks failed    6                2, and 2 open
electrical                22 slews and     pass
                          20 port buffers
clock slew at TT          137.4 ps         62.4 ps
clk port skew at SS       42.7 ps          50.4 ps
placed cells              42,971           43,977
utilization               54.8%            55.2%
========================  ===============  ===============

Electrical and structure now pass. The static drop from flow/ir.tcl on
the routed design, which stands in for sign-off's ``ir``, is VDD 1.66% and
VSS 2.49% (limit 3%), at 125 mW with 65 mW of macros.

What still failed:

``slack`` hold/shift/FF, -2.6 ps
    From ``u_matcher.u_t4_0.valid_bits[118][0]`` through the scan
    multiplexer of ``u_egress.out_valid``, one cell. The flow holds
    ``scan_en`` low, and with ``scan_en`` held high OpenSTA passes no clock
    through a clock gate, so no stage of the flow timed this path. With
    ``scan_en`` left free and its own paths false, the flow's timing gives
    the same -2.628 ps as sign-off, and 16 endpoints under 10 ps.
``clocks`` port_skew/func/SS/clk, 50.4 ps (limit 47.2 ps)
    ``u_ingress.odd_hold[40]`` and four more registers of the odd ingress
    gate sit at the west edge, 120 um from their leaf buffer, behind a
    BUFx4f and a BUFx6f repeater that together take 79 ps at SS.
``clocks`` slew/TT, 62.4 ps (limit 60 ps)
    Nine odd ingress registers, about 25 um from their leaf buffer, on one
    net.

These went to a scripted stage on the routed database (flow/route_eco.tcl,
route-5) instead of another pass from the tree, since each is a few cells.
