release-1.0: both levels from a clean checkout
===============================================

A fresh clone of the repository at commit 701de57, with an empty build
folder::

    make -k signoff NUM_CORES=11 SIGNOFF_FLAGS="--record --release"

It ran from 17:05 UTC, with the dev run eco-5 beside it at four threads.

Base level
----------

Every stage ran from synthesis to the views and the own checks in about
1 hour 56 minutes (17:05 to 19:01); the stage times were these:

====================  ==========  ==========
stage                 route-9     release
====================  ==========  ==========
synthesis             106 s       137 s
global placement      363 s       476 s
clock tree            285 s       459 s
global route          462 s       578 s
detailed route        3,538 s     4,520 s
routed-database       65 s        94 s
finishing             73 s        108 s
====================  ==========  ==========

Detailed route converged in route-9's passes (11,708, 1,843, 1,203 ...
0 markers), the routed-database stage swapped the same buffer to its SLVT
twin and routed nothing, and the final DEF and netlist are identical to
route-9's, apart from the DEF's date line. Every own check passed
(latency at most 10 cycles, state edge, four-state, SLVT 0.00%, scan
flush of all 16 chains, floorplan and chain targets, clock report).

The sign-off step of the make run stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since ``--record`` and ``--release`` cannot share a run. The base's
figures are route-9's, which runs/signoff.csv holds, so the release run
was made alone on the same build folder::

    signoff run signoff/outrigger.toml --release --out build/signoff/outrigger_release -j 3

It took 2,868 s at three threads, beside the ECO stage::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS outrigger: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals route-9's: setup in func +32.6 ps SS, +164.1 ps TT,
+238.3 ps FF, in shift +2437, +2586 and +2664 ps; hold +15.0 ps SS,
+15.1 ps TT, +1.6 ps FF in both modes; ``clk`` port-register skew 30.8 ps
at SS; clock slew 33.3 ps; power 150.4 mW at TT on the workload; drop
1.44% on the worse rail; 43,893 placed cells, 347,185 um of wire, 0 router
markers and 0 DRC violations. ``record`` passed against runs/signoff.csv.

A first start of this run beside the ECO stage had reported ``lock`` as
N/A, because the clone's folder had no locked limits beside it; it was
stopped, the limits were linked beside the clone, and the run above was
started again.

The seed ECO
------------

The ECO stage of this make run used the held route of commit 701de57.
eco-5, the same stage on the same database in the working tree, found
its wires shorted to held wires at sign-off, so the make run was stopped
in the ECO stage and the stage's default went back to eco-4's route
(commit 0f25611). In the same clone, after ``git pull``, whose change
touched eco/ and signoff/pending and none of the base's inputs::

    make -k -o eco-check signoff-eco NUM_CORES=11 SIGNOFF_FLAGS=--record

``eco-check`` had passed in the first make run at commit 701de57 (model
tests 66 passed, latency, state edge, four-state, and sign-off design,
bench 16 of 16, coverage and mutants), and the patch it checks did not
change, so it was not run again. The base stages were not rebuilt, since
their inputs' content had not changed.

A first start of this command, beside the base's release run and the
sign-off of eco-5, was ended by the kernel's out-of-memory killer in the
ECO stage (the router held 19 GB); eco-5's sign-off was stopped and the
command started again at 19:42. It took 4,762 s at 11 threads. The ECO
stage made eco-4's edits and route to the same result::

    seed_eco: _37249_ resized from INVx1_ASAP7_75t_L to INVx3_ASAP7_75t_L
    seed_eco: 300 cells added (145 by repair), wires of 163 nets removed
    seed_eco: 0 router violations

Its detailed route converged in eco-4's passes (2,331 markers in the
first, 0 in the eighth), and the flow's timing after fill was eco-4's
(slow setup +28.9 ps, fast hold +1.7 ps). Every own check passed on the
ECO's final database: zeros, ones and a mixed pattern through all 16
chains with 6,899 flops, SLVT 0.00%, floorplan and chain targets, and the
clock report at SS and FF. The path report gave eco-4's 2-byte figures
(index 132.5, 131.8, 100.5 and 39.9 ps; seed flops 129.9, 125.6, 90.9 and
28.9 ps; read address 503.4, 420.2, 439.3 and 328.3 ps for T2_0 to T2_3 at
SS) and 28.7 ps on ``out_ready``.

The sign-off inside the make run read the patched copy that the first
make run had made at commit 701de57, since ``-o eco-check`` also skipped
the copy's refresh, and that copy's pending list was empty. So it
reported FAIL where the list of 0f25611 makes the same miss open::

    SIGNOFF FAIL outrigger_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
            fail nets_rerouted: 790 (at most 500)

The release run, from the same copy with the locked limits linked beside
it, took 1,680 s at five threads::

    signoff run signoff/outrigger_eco.toml --release --out build/signoff/outrigger_eco_release -j 5
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 214 s
    FAIL  goals        14 of 15 items passed, 0 s
            fail nets_rerouted: 790 (at most 500)
    SIGNOFF FAIL outrigger_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

A release fails on any open item, so the ECO is not signed off in
release 1.0. After the copy was made again from 0f25611, ``signoff run
--only goals`` matched the pending row to the miss (``[open: 790 against
at most 500 ...]``). Every figure equals eco-4's:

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
