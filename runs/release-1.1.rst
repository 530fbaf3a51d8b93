release-1.1: the registered reset crossings, from synthesis to sign-off
=======================================================================

The reset crossing fix (DR-14) changed the RTL, so both levels were built
again from synthesis. A fresh clone of the repository, whose build folder
held only a link to the locked limits for the patched copy, ran at commit
bc53b2f from 22:05 UTC::

    make -k signoff-base NUM_CORES=11 SIGNOFF_FLAGS=--record

First build (bc53b2f)
---------------------

Synthesis gave 39,046 cells (38,658 before the fix). Detailed route took
2,111 s (11,976, 1,725, 1,264, 53, 6, 4, 4 and 0 markers by pass), and
every own check passed. Sign-off failed on slew alone::

    FAIL  electrical   9 of 13 items passed, 145 s
        fail slew/func/SS: 3 pins over; worst _68408_/A 0.3453 ns (at most 0.32), _68394_/A1 0.3453 ns (at most 0.32)
    SIGNOFF FAIL outrigger (not signed off): 27 passed; failed: electrical

The three pins are the loads of net3548, driven by the placement buffer
place3548 (BUFx3) over 223 um of wire. The routed-database stage had
swapped the driver to its SLVT twin, which took the slew from 359.5 to
345.3 ps, not under 320. The miss was already in the global route
stage's own report (groute_electrical.rpt) at 366.5 ps. repair_design
runs there before the setup and hold repairs, and their incremental
routes left this net longer than it had been at the repair.

A repeater inserted by the routed-database stage was tried first
(080797e). Its incremental detailed route stopped once on DRT-1231 and
then stood at 300 markers through 64 passes, as route-6's had::

    Viol/Layer          M1     M2
    Metal Spacing      106    194

So that change was reverted (235996e), and the global route stage now runs
repair_design once more after the timing repairs and their incremental
routes (2a2ee20). On the same placement and tree it found four nets and
added seven buffers::

    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 4 nets.

and groute_electrical.rpt listed no slew miss.

Base level (2a2ee20)
--------------------

The same clone, pulled to 2a2ee20, ran ``make -k signoff-base
NUM_CORES=11 SIGNOFF_FLAGS=--record`` from 00:12. It started at global
route, since the stages before it were unchanged. Detailed route took
2,358 s (12,350, 1,789, 1,302, 30, 5, 4, 4 and 0 markers), and the
routed-database stage found nothing to repair. Every own check passed::

    LATENCY PASS: at most 10 cycles, limit 14
    STATE EDGE PASS: 12 pages, state of all 7 banks changed only at rising clk edges
    XPROP PASS: control outputs known through reset and 2 pages, 1919 cycles
    check_vt: PASS SLVT 0.00% of standard cells, limit 35%
    SCAN PASS: 16 chains, 470 cycles a pattern
    TARGETS PASS
    clock_report: PASS (slow and fast)

and the make run's sign-off gave::

    SIGNOFF PASS outrigger: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========  =========  =========  =========  =========  =========  =========
mode        setup SS   hold SS    setup TT   hold TT    setup FF   hold FF
==========  =========  =========  =========  =========  =========  =========
func        +22.8 ps   +9.3 ps    +152.4 ps  +13.2 ps   +225.6 ps  +4.1 ps
shift       +2320 ps   +9.3 ps    +2505 ps   +13.2 ps   +2608 ps   +4.1 ps
==========  =========  =========  =========  =========  =========  =========

The worst setup path is still ``out_ready`` to a counter's clock gate,
now 22.8 ps at SS through three cells (32.6 ps in release-1.0). Hold at
FF is worst on a T2_2 index flop into its macro's read address. The path
report gave the 2-byte index slack at SS as 146.4, 160.8, 139.5 and
196.0 ps for T2_0 to T2_3, and the valid and pointer loop keeps at least
175.3 ps (18.6%, T2_2).

====================  ==============  ==============
figure                release-1.0     release-1.1
====================  ==============  ==============
synthesized cells     38,658          39,046
placed cells          43,893          44,744
utilization, routed   55.3%           55.5%
setup, func SS        +32.6 ps        +22.8 ps
hold, FF              +1.6 ps         +4.1 ps
clk port skew, SS     30.8 ps         35.8 ps
clock slew, TT        33.3 ps         35.1 ps
power, TT             150.4 mW        150.6 mW
drop VDD / VSS        1.38% / 1.44%   1.38% / 1.69%
SLVT cells            1               0
====================  ==============  ==============

The release run on the same build, with four threads beside the ECO::

    signoff run signoff/outrigger.toml --release --out build/signoff/outrigger_release -j 4
    SIGNOFF PASS outrigger: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO level
---------

``make -k signoff-eco NUM_CORES=11 SIGNOFF_FLAGS=--record`` ran in the
same clone from 01:05, beside the base's sign-off. Its function checks
on the patched copy failed first::

    FAIL  design       13 of 14 items passed, 6 s
        fail bench/runs: 13 runs (at most 12)

The patched bench had the base's new ``reset_crossing`` run and its own
``seeds`` run. Its ``axi_reset`` run now takes the reset crossings as
well (a8d2ba7), which leaves twelve runs. The base bench is unchanged.

The layout went on under ``-k``. The script added 305 cells (150 by
repair, at the goal's limit) and removed the wires of 174 nets. Its
detailed route stopped on DRT-1231 at a T4_1 pointer flop's SE pin,
removed that net's wires and ran again, and then stood at 561 markers
(2,815, 1,124, 1,091, 588, 562 and then 561 in every pass)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     V5
    CutSpcTbl            0      0      0      0      2      0      2      5
    EOL                  0      7      0      0      0      0      0      0
    Metal Spacing      104    189      0      4      0      0      0      0
    Recheck              1     19      0     12      0      1      0      0
    Short                0    138      1     16      0      0      0      0
    eolKeepOut           0     54      0      6      0      0      0      0

The M1 and M2 spacing markers match those of the routed-database stage's
trial above, so they come with any incremental route on this base and
are not from the change. Their cause was not found in this run.

A second ``make -k signoff-eco NUM_CORES=14 SIGNOFF_FLAGS=--record`` at
a8d2ba7 passed the function checks, synthesised the same netlist and so
kept the layout. Its own checks then stopped at the scan simulation::

    scan_sim: FAIL chain 2 position 184: net _07087_ feeds nothing, the report has u_matcher.u_t2_3.valid_bits[72][0]$_SDFFCE_PN0P_

and check_targets, run after it by hand, also failed ``scan_chain_links``
at that flop and at ``u_matcher.u_t2_0.s3_set[1]`` in chain 10. The
latency, state edge, four-state and SLVT checks passed, and the clock
report, which the rule runs after them, was not run. Sign-off was then
run by hand as the make rule runs it, first without ``--record``::

    OPEN  goals        14 of 15 items passed, 0 s
        fail nets_rerouted: 798 (at most 500)
    FAIL  record       15 of 16 items passed, 0 s
        fail wire_length_um: 3.6388e+05, recorded as 3.5361e+05 (within 7.07e+03)
    SIGNOFF FAIL outrigger_eco (not signed off): 27 passed; failed: record; open: goals

The record check compared the new layout with release 1.0's ECO figures.
Routing, DRC, LVS, frozen, slack and every other check passed. A second
run with ``--record`` wrote release-1.1's ECO figures::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN outrigger_eco (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

==========  =========  =========  =========  =========  =========  =========
mode        setup SS   hold SS    setup TT   hold TT    setup FF   hold FF
==========  =========  =========  =========  =========  =========  =========
func        +19.8 ps   +10.4 ps   +151.0 ps  +14.3 ps   +224.1 ps  +7.8 ps
shift       +2317 ps   +10.4 ps   +2502 ps   +14.3 ps   +2606 ps   +7.8 ps
==========  =========  =========  =========  =========  =========  =========

Frozen figures: 305 cells added (at most 305), 0 removed, 0 moved, 798
nets rerouted (at most 500). The path report gave the seeded index slack
at SS as 167.6, 129.4, 102.6 and 161.0 ps for T2_0 to T2_3, 158.3, 117.7,
95.0 and 143.8 ps from the seed flops, and 434.0, 512.6, 384.7 and
379.2 ps on the read address. clk port skew 34.1 ps at SS, clock slew
35.0 ps at TT, power 150.8 mW, drop 1.38% on VDD and 1.69% on VSS.

Not run: a ``--release`` run of the ECO, and a single ``make signoff``
of both levels at one commit from an empty build folder.
