eco-6: the seed ECO with held nets of supply use
================================================

The third attempt on the ECO's rerouted-net goal (at most 500; 790 in
eco-4). ``make eco-layout`` on route-9's final database, with the changes
that commit 8587911 holds except its last one (below). It ran twice, at 7
and at 14 threads, and both runs gave the same figures at every step.

Two causes of eco-5's failure were mended. The scratch DEF now gives
every held net a supply use. The router blocks the shapes of supply
nets, while it only charges a cost for those of a special net of signal
use, which is how eco-5 came to run wires through them. And the new scan
flops no longer sit under base wires: ``SDFHx1`` has M2 shapes across
most of its width, and with eco-4's placement 92 base nets ran over them
on M2, so every one of those nets would have had to be rerouted. After
legalization each flop now moves to the nearest free site, within 30 um
and 16 rows, that no kept M2 wire comes within spacing of::

    seed_eco: no free site clear of M2 wires near u_egress.page_seed\[12\]$_DFFE_PP_
    seed_eco: no free site clear of M2 wires near u_egress.page_seed\[10\]$_DFFE_PP_
    seed_eco: 41 new cells moved clear of M2 wires, at most 30.35 um
    seed_eco: seed_eco_after setup 21.2 ps through the new cells (21.2 ps overall), hold 15.3 ps
    seed_eco: 282 cells added (127 by repair), wires of 163 nets removed

Repair then added 103 repeaters, as in eco-4, and 24 hold buffers
instead of 42, since the seed flops now stand further from their loads.
The worst setup path through the new cells, from ``u_t2_3``'s
``page_seed[1]`` to its valid bits, fell from 33.5 to 21.2 ps on the
placement estimate.

=======  =========  =========  =======================================  ========
attempt  open nets  held nets  markers by pass                          time
=======  =========  =========  =======================================  ========
1        446        44,846     1,188, 132, 89, 45, 45, 42               12.9 min
2        473        44,819     1,173, 77, 50, 9, 5, 4, then 4 to pass   9.1 min
                               19
=======  =========  =========  =======================================  ========

The times are those of the 14-thread run. The first attempt's markers
named 27 held nets, which were released. The second left four markers,
all on M2 at (190.445, 3.312) um, between two open nets
(``_00681_`` and ``u_egress.seed_selected_7``) at the pins of one new
AO21, and the further passes did not move them. The first run stopped
there, since the script failed when no held net was named. The second
run gave attempt 2 its 24 passes and was stopped when attempt 3 began,
because that attempt would have repeated attempt 2 exactly.

The fix, in commit 8587911: a marker between open nets alone that
outlasts 24 passes is taken to be boxed in by held wires, and every held
net within 0.25 um of it on its layer and the layers beside it is
released as well. On the second attempt's report that releases 9 nets
(two of them clock leaves of egress registers), which leaves 482 open
nets for the third attempt. The stage's result with it, and its sign-off, are in
runs/eco-7.rst.

Not checked in this run: nothing was routed to the end, so there was no
sign-off run.
