release-1.2: both levels in one make run, with the ECO's chain links mended
============================================================================

release-1.1's ECO database had two broken scan chain links (chains 2 and
10). This record covers the mend in eco/seed_eco.py, its two trials on
release-1.1's build, and one make run of both levels from an empty build
folder at the mended commit.

Cause
-----

The script moves the functional loads of each 2-byte bank's ``s2_set``
flops behind an XNOR with the seed. A load counted as scan-only when
everything behind it was a scan input. On release-1.1's base database two
index flops drive a hold buffer that leads to the next flop's scan input
and also to logic (the probe walked the QN trees of all 28 flops; these
two are the only ones)::

    u_t2_3.s2_set[0]  hold8574 -> hold7147 -> valid_bits[72][0]/SI, _43593_ (INVx1)/A
    u_t2_0.s2_set[1]  hold11288 -> s3_set[1]/SI, hold7214 (logic only)

Those buffers moved whole, so the next flop's scan input took the salted
index, which is what scan_sim (chain 2, position 184) and check_targets'
``scan_chain_links`` (chains 2 and 10) reported.

Trials on release-1.1's build
-----------------------------

eco-9 (1853ee2) kept such a buffer on the flop's output and moved only the
logic behind it onto the XNOR's output. The chain links then stayed as
reported, but the logic lost the buffers' delay, and the ECO's hold repair
added two buffers more than in release-1.1 (46 against 44), for 307 cells
against the goal's 305. The run was stopped after the repair.

eco-10 (5fee7f4) lets the XNOR take the index from that buffer's output,
so the logic behind it keeps the delay. ``make NUM_CORES=7
SIGNOFF_FLAGS=--record signoff-eco`` on release-1.1's build gave 306
cells (45 hold buffers), scan_sim and check_targets passed, and sign-off
failed on its goals alone::

    FAIL  goals        13 of 15 items passed, 0 s
        fail cells_added: 306 (at most 305)
        fail nets_rerouted: 801 (at most 500) [open: ...]
    SIGNOFF FAIL outrigger_eco (not signed off): 27 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

The one buffer more is hold11670, on the link from ``u_t2_3.s2_set[0]``
into ``valid_bits[72][0]``. With the logic moved behind the XNOR that
flop's QN load fell from 1.8 to 0.6 fF and its clock-to-output at FF from
30.2 to 26.2 ps. OpenSTA on the extracted layouts, at FF with scan_en
free, gives that link 16.1 ps of hold in the base, under the ECO repair's
15 ps margin once the flop is faster, and 21.0 ps after the ECO with the
new buffer. The goal stays at 305, and signoff/pending lists the miss.

One make run (5fee7f4)
----------------------

A fresh clone, whose build folder held nothing but the link to the locked
limits beside it, ran from 04:18 UTC::

    make -k NUM_CORES=8 SIGNOFF_FLAGS=--record signoff

It took 168 minutes for both levels: synthesis to GDS and every own check
and sign-off of the base, then the ECO's copy, its checks, its database
stage (3,750 s, most of it the incremental route), finish, GDS, views,
own checks and sign-off.

The base came out as release-1.1's, whose stages have the same inputs.
Detailed route took 2,604 s at eight threads (2,358 s at eleven in
release-1.1) with the same markers by pass (12,350, 1,789, 1,302, 30, 5,
4, 4 and 0), the routed-database stage found nothing to repair, and every
figure that sign-off records equals release-1.1's (runs/signoff.csv is
unchanged). Every own check passed::

    LATENCY PASS: at most 10 cycles, limit 14
    STATE EDGE PASS: 12 pages, state of all 7 banks changed only at rising clk edges
    XPROP PASS: control outputs known through reset and 2 pages, 1919 cycles
    check_vt: PASS SLVT 0.00% of standard cells, limit 35%
    SCAN PASS: 16 chains, 470 cycles a pattern
    TARGETS PASS
    clock_report: PASS (slow and fast)
    SIGNOFF PASS outrigger: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/outrigger.toml --release`` on the same build, with
seven threads beside the ECO's stage::

    SIGNOFF PASS outrigger: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========  =========  =========  =========  =========  =========  =========
mode        setup SS   hold SS    setup TT   hold TT    setup FF   hold FF
==========  =========  =========  =========  =========  =========  =========
func        +22.8 ps   +9.3 ps    +152.4 ps  +13.2 ps   +225.6 ps  +4.1 ps
shift       +2320 ps   +9.3 ps    +2505 ps   +13.2 ps   +2608 ps   +4.1 ps
==========  =========  =========  =========  =========  =========  =========

The ECO's database stage added 306 cells (155 of the change, 106
repeaters and 45 hold buffers) and resized one base inverter, and tapped
net11286 for ``u_t2_0.s2_set[1]`` and net7145 for ``u_t2_3.s2_set[0]``.
Its incremental route stopped once on DRT-1231 at a T4_1 pointer flop's
SE pin, removed that net's wires and ran again, and then stood at 559
markers (2,790, 1,122, 1,096, 586, 560 and then 559 in every pass). The
router's last report::

    Viol/Layer          M1     M2     M3     V3     M4     V4     V5
    CutSpcTbl            0      0      0      3      0      2      5
    EOL                  0      9      0      0      0      0      0
    Metal Spacing      103    189      4      0      0      0      0
    Recheck              1     19     12      0      1      0      0
    Short                0    142     14      0      0      0      0
    eolKeepOut           0     54      1      0      0      0      0

Sign-off's routing check, which runs the router's checker afresh on the
final database and traces every wire for opens and shorts, found no
marker, and DRC and LVS passed, as in release-1.1, whose router report
had the same rows. Why the
incremental route's own markers differ from a fresh check is not found.

The ECO's own checks passed, the scan chains among them::

    LATENCY PASS, STATE EDGE PASS and XPROP PASS on the patched RTL
    check_vt: PASS SLVT 0.00% of standard cells, limit 35%
    scan_sim: 16 chains, 6901 flops, order and ends as reported
    SCAN PASS: 16 chains, 484 cycles a pattern
    PASS  scan_chain_links: every link as reported, from scan_in to scan_out
    TARGETS PASS
    clock_report: PASS (slow and fast)

and its sign-off failed on its goals alone, since the tree of this commit
had no pending row for cells_added yet::

    FAIL  goals        13 of 15 items passed, 0 s
        fail cells_added: 306 (at most 305)
        fail nets_rerouted: 801 (at most 500) [open: ...]
    SIGNOFF FAIL outrigger_eco (not signed off): 27 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

==========  =========  =========  =========  =========  =========  =========
mode        setup SS   hold SS    setup TT   hold TT    setup FF   hold FF
==========  =========  =========  =========  =========  =========  =========
func        +19.2 ps   +9.9 ps    +150.3 ps  +13.7 ps   +223.6 ps  +7.9 ps
shift       +2317 ps   +9.9 ps    +2502 ps   +13.7 ps   +2606 ps   +7.9 ps
==========  =========  =========  =========  =========  =========  =========

The worst setup path is ``out_ready`` to a counter's clock gate, 19.2 ps at
SS. The path report gave the seeded index slack at SS as 165.9, 129.3,
102.4 and 102.7 ps for T2_0 to T2_3, 160.0, 117.9, 94.8 and 145.0 ps from
the seed flops, and 435.7, 512.6, 384.6 and 379.2 ps on the read address.
T2_3's index path lost 58 ps against release-1.1 (161.0 ps), since its
bit 0 now reaches the XNOR behind the link's three hold buffers. The
valid and pointer loop keeps 167.9 ps (17.8%, T2_2). Frozen figures: 306
cells added (at most 305), 0 removed, 0 moved, 801 nets rerouted (at most
500). clk port skew 34.1 ps at SS, clock slew 35.0 ps at TT, power
150.8 mW, drop 1.38% on VDD and 1.69% on VSS. eco-10's sign-off on
release-1.1's build gave the same figures.

ECO sign-off with the pending rows (ca27e61)
--------------------------------------------

The pending row for cells_added landed at ca27e61, and the same clone,
pulled to it, ran ``make NUM_CORES=8 SIGNOFF_FLAGS=--record signoff-eco``
from 07:10. No layout stage ran again, since their inputs were unchanged:
the copy's function checks passed (design, bench 16 of 16, coverage 608
of 608 lines and 266 of 266 branches, mutants 29 of 30 and 20 of 20), the
own checks passed as before, and sign-off gave::

    OPEN  goals        13 of 15 items passed, 0 s
        fail cells_added: 306 (at most 305) [open: ...]
        fail nets_rerouted: 801 (at most 500) [open: ...]
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN outrigger_eco (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Its figures are those of the make run above. ``signoff run
signoff/outrigger_eco.toml --release`` from the copy, with six threads
beside it, counted the pending goals as failures::

    FAIL  goals        13 of 15 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL outrigger_eco (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults

In both, ``lock`` found no locked limits beside the copy (N/A); the
base's runs compared them and passed.
