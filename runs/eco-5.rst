eco-5: the seed ECO with every other net held
=============================================

The second attempt on the ECO's rerouted-net goal (at most 500, missed at
790 by eco-4). ``make eco-layout NUM_CORES=4`` on route-9's final
database at commit 701de57, then ``signoff run signoff/outrigger_eco.toml``
from the patched copy with its own output folder. The edits, repairs and
legalization were eco-4's, to the same cells::

    seed_eco: 300 cells added (145 by repair), wires of 163 nets removed

The detailed route was eco/held_route.py (now selected by
``ECO_ROUTE=held``). The database was written as DEF, every net that kept
its wires was made a special net with the same shapes, and a scratch
session routed the open nets. Held nets named by a marker that remained
after five passes were released and routed again:

=======  =========  =========  ==================================  ========
attempt  open nets  held nets  markers by pass                     time
=======  =========  =========  ==================================  ========
1        464        44,846     1,296, 159, 113, 41, 37, 37         35.6 min
2        495        44,815     1,392, 134, 103, 11, 2, 2           28.0 min
3        496        44,814     1,397, 125, 99, 7, 7, 0             33.1 min
=======  =========  =========  ==================================  ========

The wires of the 496 nets were copied into the ECO database, and the
stage took 6,960 s at four threads. Before the first run, two tests on
route-9's database had checked the conversion: the special wiring of all
45,010 wired nets, read back from the DEF, held every wire and via shape
of the original, and 1,016 nets whose wires were removed and copied back
from the DEF had the same shapes and length.

The flow's own timing after fill met both corners::

    corner  setup wns  setup tns   hold wns   hold tns
    slow         29.3        0.0       12.6        0.0
    fast        237.6        0.0        1.9        0.0

Sign-off failed on the wiring::

    FAIL  lvs          6 of 7 items passed
            fail shorts: 64 shorts: _13213_ to net3844 to net4699, _13325_ to net4716, ...
    FAIL  routing      4 of 10 items passed
            fail rules/Short/M2: 120 ... _00667_ and inst:u_egress.page_seed[13]$_DFFE_PP_ ...

The scratch router had reported 0 markers, yet the copied wires run
through held wires there: in its routed DEF, net ``_06247_`` has a VIA23
at (98.181, 19.323) um on the M2 wire of held net ``net2820``, which the
scratch DEF carries as a special wire at the same place. The router kept
no distance from the wires of special nets of SIGNAL or CLOCK use, and
the few held nets that its markers named in the first two attempts had
clashed at pins. Held wires that crossed the new flops' M2 shapes went
unseen in the same way. So the held route as built does not serve, and
the stage's default went back to eco-4's route (commit 0f25611). The
next attempt would give the held shapes to the router as routing
blockages, or the held nets a supply use in the scratch DEF, and release
beforehand every held net whose wires cross a new cell.

The sign-off run was stopped after those two checks had failed and
while its DRC windows ran, because the machine's memory was needed for
the release's ECO stage (a first start of that stage had been ended by
the kernel's out-of-memory killer). The checks that had finished by then
passed: frozen (ports, pins, pin order, outline and placement kept),
placement, crossings, parasitics, electrical, corners, slack (42 of 42),
grid, equiv, exceptions, constrained, clocks, bench, sdc, coverage,
macros, rtl, power, ir and gatesim. So the figures above are the flow's
own, and sign-off's goals, with ``nets_rerouted``, were not reported.
