eco-8: the default ECO stage after the held-route changes
=========================================================

seed_eco.py was restructured for the held route (eco-6, eco-7), so its
default path was run again to see that it still gives the released
layout. In the release checkout, at commit 053f9da, on the base built
there at commit 701de57::

    make -k signoff-eco NUM_CORES=14 SIGNOFF_FLAGS=--record

``eco-check`` passed (model tests 66 passed, latency, state edge,
four-state, and sign-off lock, design, bench, coverage and mutants). The
ECO stage took 2,520 s and repeated eco-4 line for line::

    seed_eco: seed_eco_after setup 33.5 ps through the new cells (30.8 ps overall), hold 15.0 ps
    seed_eco: _37249_ resized from INVx1_ASAP7_75t_L to INVx3_ASAP7_75t_L
    seed_eco: 300 cells added (145 by repair), wires of 163 nets removed
    seed_eco: 0 router violations

Its detailed route took eco-4's passes (2,331 markers in the first, then
609, 561, 67, 2, 1, 1 and 0). The flow's timing after fill was eco-4's
(slow setup +28.9 ps, fast hold +1.7 ps), and the path report gave the
same 2-byte figures (index 132.5, 131.8, 100.5 and 39.9 ps; seed flops
129.9, 125.6, 90.9 and 28.9 ps; read address 503.4, 420.2, 439.3 and
328.3 ps for T2_0 to T2_3 at SS) and 28.7 ps on ``out_ready``.

Sign-off from the patched copy took 1,142 s at 14 threads and gave
eco-4's verdict, with every check but the goal passing and runs/signoff.csv
unchanged by the recorded run::

    PASS  lvs          7 of 7 items passed, 785 s
    PASS  routing      6 of 6 items passed, 942 s
    PASS  drc          3 of 3 items passed, 1130 s
    OPEN  goals        14 of 15 items passed, 0 s
            fail nets_rerouted: 790 (at most 500) [open: ...]
    SIGNOFF OPEN outrigger_eco (not signed off): 28 passed; open: goals

Setup +28.7 ps in func at SS, hold +1.5 ps at FF, 300 cells added, 790
nets rerouted, 353,606 um of wire and 150.6 mW, as recorded. So the
released ECO layout is rebuilt by the committed default stage. The
release run itself was not repeated.
