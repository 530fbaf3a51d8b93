eco-7: the held route to sign-off
=================================

The third attempt on the ECO's rerouted-net goal, run to sign-off. In
the release checkout (base built there at commit 701de57, whose inputs
are unchanged since), after ``git pull`` to commit 8587911::

    make -j2 -k signoff-eco NUM_CORES=8 SIGNOFF_FLAGS=--record

It took 95 minutes. ``eco-check`` passed again beside the ECO stage
(model tests 66 passed; sign-off lock, design, bench 16 of 16, coverage
and mutants). The ECO stage repeated eco-6 up to the second route, and
the new release rule then freed the pin pair that had stuck there::

    seed_eco: 41 new cells moved clear of M2 wires, at most 30.35 um
    seed_eco: 282 cells added (127 by repair), wires of 163 nets removed
    seed_eco: route attempt 1: 446 open nets, 44846 nets held
    seed_eco: markers name 57 nets, 0 between open nets alone, 27 held nets released
    seed_eco: route attempt 2: 473 open nets, 44819 nets held
    seed_eco: markers name 2 nets, 4 between open nets alone, 9 held nets released
    seed_eco: route attempt 3: 482 open nets, 44810 nets held
    seed_eco: wires of 482 nets copied from the held route
    seed_eco: 0 router violations

The third route converged in four passes (1,125, 77, 41, 0 markers).
The flow's timing after fill::

    corner  setup wns  setup tns   hold wns   hold tns
    slow         15.1        0.0       11.8        0.0
    fast        235.5        0.0       -1.4       -1.4

Sign-off met the goal and failed elsewhere::

    PASS  frozen       5 of 5 items passed, 242 s
    PASS  goals        15 of 15 items passed, 0 s
    FAIL  slack        40 of 42 items passed, 164 s
            fail hold/func/FF: -0.001409 ns (at least 0), u_egress.skid_data[46]$_DFF_P_/QN to u_egress.page_seed[14]$_DFFE_PP_/SI; 1 of 15363 endpoints miss
    FAIL  lvs          6 of 7 items passed, 520 s
            fail shorts: 3 shorts: _13213_ to net4699, the inside of u_egress.page_seed[12]$_DFFE_PP_ to u_egress.out_data[57], _00671_ to net9416 to u_egress.seed_next_1_2
    FAIL  routing      4 of 8 items passed, 745 s
            fail rules/Corner_Spacing/M2: 21 ...
            fail rules/Corner_Spacing/M3: 61 ...
    FAIL  drc          3 of 5 items passed, 1101 s
            fail rule/M2.S.6: 8 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 20 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    SIGNOFF FAIL outrigger_eco (not signed off): 25 passed; failed: routing, drc, lvs, slack

The frozen figures: 282 cells added (at most 305), 0 removed, 0 moved,
481 nets rerouted (at most 500). So holding the base nets brings the
rerouted nets within the goal, but the layout fails in three ways, each
with its own cause:

- Shorts. The two egress seed flops that found no clear site (page_seed
  bits 10 and 12) kept base M2 wires across their M2 shapes. Those nets
  were held, and the scratch router reports no marker between a held
  shape and a cell's obstruction, so nothing released them.
- Corner spacing. Every one of the 82 routing errors pairs a new or
  rerouted net with a held one. The scratch router does not check corner
  spacing against the shapes of supply nets, which the held nets are
  there, so it reported 0 markers.
- Hold. Each new flop had joined the clock leaf nearest to where it was
  first placed, before it moved up to 30 um clear of M2 wires. The leaf
  to egress page_seed bit 14 was stretched that far (38.4 ps of clock
  slew at TT, the block's worst) and its scan input missed hold at FF by
  1.4 ps, where the placement estimate had given 15.3 ps.

Other figures: setup +15.1 ps in func at SS (``u_t2_3``'s seed flop to
its valid bits, against 28.7 ps in eco-4), ``clk`` port-register skew
30.5 ps at SS, drop 1.38% on VDD and 1.44% on VSS, power 150.6 mW. The
path report gave the seeded index of T2_3 33.9 ps and its seed flops
15.1 ps at SS.

Since the held route's layout fails LVS and DRC, the stage's default
went back to eco-4's route, which gives a clean layout at 790 rerouted
nets. The held route keeps fixes of two of the causes behind
``ECO_ROUTE=held``: the flops join their leaf and chain after they move,
and base wires still across a new flop are rerouted. Neither fix has
been run yet. The corner-spacing
errors have no fix in it yet, so a fourth attempt would have to route or
check the open nets against ordinary, not special, neighbours.

A trial of that on eco-7's routed database was started: every held net
lost its global-route guides, so that the router in the stage's own
session checks their wires but may not rip them up, and the 482 open
nets kept theirs. Its first pass rerouted every open net and left 388
markers. It was stopped in the second pass, to free memory for the
release checkout's ECO stage, so it decided nothing.
