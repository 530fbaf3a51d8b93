# Outrigger-MCE

Outrigger-MCE is a template-based page compressor for the write path of a
CXL memory expander. It takes 4 KB pages as 512 phrases of 8 bytes, one a
cycle, codes each phrase as one of 16 templates of references into
per-page hash tables, zeros and literals, and packs the codes into 64-bit
words. A page that would not fit in 4 KB is sent raw. It is one flat block
in ASAP7 at 1.06 GHz, with 15 SRAM macros in a 4:1 strip between the CXL
controller to the north and the DRAM controller to the south.

![Routed layout](runs/route.png)

Release 1.0 was built by one `make signoff` in a clean checkout at
commit ea7fa18, whose build folder held only a link to the locked limits
(release-1.0-r2, runs/release-1.0-r2.rst). The base design is signed off
at its targets: `signoff run signoff/outrigger.toml --release` gave
SIGNOFF PASS, 29 checks passed, on that build. Every own check passed.
The make run's own sign-off steps record the figures (`--record`), and
the release runs were made after them on the same build, since signoff
takes the two flags only in runs of their own. A first build of release
1.0 took two make runs in one checkout, at commits 701de57 and 0f25611
(runs/release-1.0.rst). Both levels' final databases from the one make
run have the same SHA-256 as that build's, and the sign-off figures are
the same.

The late change (a per-page seed for the 2-byte table hashes) was taken
as an ECO on that database in the same make run. It meets every target
of the specification, and every own check passes on it, but it is not
signed off: `signoff run signoff/outrigger_eco.toml --release` gave
SIGNOFF FAIL, 29 checks passed, failed: goals, where the make run's own
sign-off lists the same miss as open. The ECO's own goal on rerouted nets
is missed (790 against at most 500). Three different attempts have not
closed it with a clean layout: eco-4 let the router move neighbours,
eco-5 held them as special wiring and shorted wires, and eco-7 held them
as supply shapes, which met the goal at 481 but failed LVS, DRC and hold.
The miss stays in signoff/pending with its best clean figure, and release
1.0 of the ECO stands on eco-4's route, marked as not signed off.

## Targets and results

Each figure comes from release-1.0-r2 (runs/release-1.0-r2.rst). The
base's layout is route-9's and the ECO's is eco-4's, rebuilt.
Sign-off figures come from `signoff run` with extracted parasitics, on
the routed GDS, in both modes at SS, TT and FF.

| target | requirement | base, release-1.0-r2 | after the ECO, release-1.0-r2 |
|---|---|---|---|
| core clock, setup | 0.943 ns at SS, 0.63 V, 100 C | +32.6 ps (func), +2437 ps (shift) | +28.7 ps (func), +2437 ps (shift) |
| AXI clock | 1.886 ns, from `clk` | met in the same run | met in the same run |
| hold at SS, TT and FF | met in both modes | +15.0 ps SS, +15.1 ps TT, +1.6 ps FF | +12.1 ps SS, +15.2 ps TT, +1.5 ps FF |
| throughput | at most 530 cycles a page | 517.6 cycles (bench) | 517.6 cycles (bench) |
| latency, read to output buffer | at most 14 cycles | 10 cycles (own check) | 10 cycles (own check) |
| sets per 4- and 2-byte bank | 64 to 128 | 128 (38,658 cells; 26,869 at 64, synth-64) | 128 |
| cells | about 50,000 (estimate) | 38,658 synthesized, 43,893 placed; the plan's size section gives the reason | 38,726 synthesized, 44,193 placed |
| utilization | 52% starting | 52.0% at floorplan, 55.3% routed | 55.4% routed |
| outline | fixed at RTL freeze | die 319.68 x 83.16 um (26,585 um2), core 315.36 x 78.84 um | unchanged, with ports, pins and placement (frozen check) |
| port-register skew | within 5% of the period (47.2 ps) | clk 30.8 ps SS, 27.7 ps TT, 26.7 ps FF; aclk 3.3 ps | clk 31.0 ps SS, 27.8 ps TT, 26.7 ps FF; aclk 3.3 ps |
| clock slew | at most 60 ps at TT | 33.3 ps | 33.2 ps |
| `aclk` against `clk` insertion | balanced | 417 ps against 414 ps mean at SS | 417 ps against 415 ps |
| SLVT share | at most 35% of cells | 1 cell (0.00%) | 1 cell (0.00%) |
| scan chains | 16, at most 800 flops (780 planned) | 16, longest 454, 6,855 flops | 16, longest 470, 6,899 flops |
| static IR drop | 3% per rail | VDD 1.38%, VSS 1.44% (sign-off, at the bumps) | VDD 1.38%, VSS 1.44% |
| power | reported | 150.4 mW at TT on the workload: macros 133.2, clock 5.3, sequential 5.6, combinational 6.3 mW | 150.6 mW: macros 133.2, clock 5.4, sequential 5.6, combinational 6.3 mW |
| routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass |
| electrical | slew, capacitance, port buffers | pass | pass |
| bench, coverage, mutants | sign-off bars | pass: coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20; the survivor is caught by the state edge check | pass: coverage 100% (606 lines, 266 branches), mutants 29 of 30 and 20 of 20 |
| ECO goals | set before the first ECO run |  | cells added 300 (at most 305), removed 0, moved 0; nets rerouted 790 (at most 500), open |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release run | not signed off: release run SIGNOFF FAIL, 29 checks passed, failed: goals (open in the make run's own sign-off) |

The macros have typical-only timing views, so every figure that involves
them is an estimate. Sign-off counts each macro at its Liberty power plus
the specification's 5 or 4 mW, so the power and drop figures are
conservative for the macros.

## RTL freeze

The RTL was frozen at commit f977c12 with the outline above (die
26,585 um2, core 24,863 um2). Two changes followed, each with its
reason. The egress skid entry (commit c5ba092) came because `out_ready`
reached the egress word count through eight gates with 30.6 ps of slack
at SS on route-5. The registered reset crossings (commit bc53b2f) came
because each reset's asynchronous assertion reached registers of the
other clock domain with no edge of their clock between (DR-14). The
outline did not change.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | simulation models of the three SRAM macros |
| model/ | Python reference model, its tests and the vector generator |
| tb/ | the self-checking top-level testbench |
| tests/ | own checks' benches and tests, generated cases in tests/cases/ |
| constraints/ | SDC by mode: func.sdc, shift.sdc |
| flow/ | OpenROAD and Yosys stages, Python on OpenDB |
| scripts/ | own checks |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| eco/ | the late change: its patch, database script, make rules and notes |
| doc/ | specification, interface, integration notes, review, verification |
| runs/ | run table, run records, pictures and recorded sign-off figures |

## Building and testing

The tools are the ones installed on the machine: Yosys, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off and is required.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests and the own checks' failure cases, then
`signoff run signoff/outrigger.toml --only lock,design,bench,mutants,coverage`,
the flow through detailed placement with its checks, `signoff run --early`
on the placed database, and the floorplan and scan target check.

`make signoff` rebuilds everything from a clean checkout: synthesis, scan,
floorplan, grid, placement, clock tree, global and detailed route, the
residual fixes on the routed database (routed incrementally), fill, GDS
and the hand-off views (`make base-views`: abstract LEF, Liberty at SS,
TT and FF, the resolved SDC of both modes, netlist and SPEF). It then runs
the own checks (latency,
state flops on the rising edge, four-state reset, SLVT share, scan shift
through every chain, floorplan and chain targets, clock insertion and skew
per domain, tap and gate, and a report of the plan's risk paths) and the
full `signoff run`. The flow's own static drop analysis (flow/ir.tcl) is a
report that sizes the grid and writes the bump feed points, with no limit
of its own, since sign-off's `ir` judges the drop.

`make signoff` then takes the late change (a per-page seed for the
2-byte table hashes) as an ECO on the base's final database. The patch in
eco/ is applied to a copy of the tree (`make eco-src`), whose RTL is
synthesised (`eco-synth`) and checked (`eco-check`: model tests, own RTL
checks and the function part of sign-off). eco/seed_eco.py then makes the
change on the database and routes it incrementally, and the ECO is
finished, streamed and given its views (`make eco-views`) as the base
is. `make views` builds both sets, the ECO's being the block that chip
integration takes. The own checks run again on the ECO's final database,
and
`signoff run signoff/outrigger_eco.toml` signs it off from the patched
copy. eco/README.rst describes the change and the script.

Stages build into build/, which should be a link to a folder outside the
checkout. A stage reruns when the content of its inputs changes.

## Open items

- The ECO is not signed off. Its own goal on rerouted nets was set
  before the first ECO run at 500, for base nets alone, and the figure
  also counts the new nets. With the router free to move neighbours
  (eco-4, and the release) it is 790: 300 new nets and 491 base nets, of
  which 163 had their pins changed and 328 were moved by the router. The
  goal stays as it was set, and the miss is listed in signoff/pending.
  eco-5 routed the open nets with every other net held as special wiring
  of signal use in a scratch session, and the router ran through it (64
  shorts, runs/eco-5.rst). eco-7 held them as supply nets, which the
  router blocks, moved the new flops clear of base M2 wires and released
  held nets by the router's markers. It rerouted 481 nets, within the
  goal, but sign-off found 3 shorts at two flops that had found no clear
  site, 82 corner-spacing errors between new and held wires, which the
  scratch router does not check against supply shapes, and hold at FF
  missed by 1.4 ps on a clock leaf stretched to a moved flop
  (runs/eco-7.rst). The first and last causes have fixes behind
  `ECO_ROUTE=held`; the corner spacing needs the open nets routed against
  ordinary neighbours that the router may not move, which has not been
  tried to the end.
- `out_ready` still feeds the counter events for accepted descriptors and
  pages, and that path to the counters' clock gates is the block's worst
  setup path: 32.6 ps at SS (3.5% of the period) in the base and 28.7 ps
  after the ECO, whose descriptor logic adds load on `take_desc`.
  Registering the two events would give `out_ready` the margin that the
  plan asks for.
- Hold at FF is met by 1.6 ps in the base and 1.5 ps after the ECO, on
  `in_valid` to its capture register, which leaves little for a top-level
  flat timing run.
- The seeded set index of bank T2_3 keeps 28.9 ps at SS after the ECO
  (from its seed flops through the XNOR into the valid bits' read
  multiplexer), against 79.1 ps on the index path in the base.
- The valid and pointer flops are not held beside their banks. Their loop
  keeps at least 18.5% of the period after the ECO (18.7% in the base,
  doc/plan.rst), so nothing pulls them in.
- `lock` compares the locked limits beside the checkout's folder. The
  patched copy lies under build/, so it finds them only where they are
  linked there; in the release run they were, and `lock` passed for both
  configurations. Elsewhere it reports N/A for the copy, and the base's
  run, which includes the same limits file, compares them.
- The design has one flat level, so no flat-timing script across levels
  is needed.
