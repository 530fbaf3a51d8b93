Outrigger-MCE verification
==========================

The block is verified against the specification (doc/plan.rst and
doc/interface.rst) at three levels. A Python reference model holds the
compressor and the decompressor. A self-checking top-level testbench
drives the RTL through its ports. A few short checks of our own cover what
the sign-off command does not measure.

Reference model
---------------

model/mce_model.py is the golden model of the stream format. Its unit
tests (model/test_model.py, run by ``python3 -m pytest -q model``) round
trip random, zero-heavy, pointer-like, small-integer and incompressible
pages at ``SETS`` of 64 and 128, check the worked examples of the
specification, the page of exactly 32,768 bits and a page that leaves a
third word. model/gen_vectors.py writes the bench's vectors into
tests/cases/ and refuses to write a case that does not exercise what it is
for (for example a boundary page that would code the same if the banks were
not cleared).

Testbench
---------

tb/outrigger_tb.sv is written from the specification, not from the RTL.
Every page that leaves egress is decoded by the bench's own decompressor
and compared with the page sent in. Its length, raw flag and words are
compared with the bench's own encoder, and with the model's vectors where
the page came from a case. The bench also checks the handshake rules, the
descriptor layout, page order, and every counter over AXI.

====================  ===========================================================
run                   what it covers
====================  ===========================================================
``workload``          12 back-to-back pages at full rate, prints the page rate
``boundary``          pages sharing pieces across the boundary (DR-1), and the
                      sweep case over every set of the four T2 banks
``forwarding``        same-set pieces at distance 1 and 2 in every bank (DR-3)
``raw_after_zero``    a raw page after a zero page, with egress idle (DR-4)
``exact512``          a page of exactly 512 words (DR-12)
``tail``              a last record that leaves a third word (DR-5)
``backpressure``      random ``in_valid`` and ``out_ready``
``framing``           every row of the framing table, with FRAME_ERRORS
``axi``               the register map, SLVERR, byte strobes, read and write of
                      one register in one cycle, ENABLE
``core_reset``        ``rst_n`` alone in mid-page and mid-egress (DR-6)
``axi_reset``         ``aresetn`` alone in mid-write (DR-6)
``reset_crossing``    ``aresetn`` falling between two ``clk`` edges with ENABLE 0,
                      and ``rst_n`` falling 20 ps before the ``aclk`` edge that
                      accepts a counter read
====================  ===========================================================

The runs take under 2 s of simulation together. The ``workload`` run
prints ``FIGURE page_cycles``, the mean distance between the first phrases
of successive pages over pages 2 to 11. Pages 0 and 1 are left out because
both input slots are empty at the start.

Mutants and coverage
--------------------

The sign-off command draws 30 mutants over the whole RTL and 20 in its
control logic. The first draw left eight survivors. Seven were answered
with new tests: the sweep case, which fills, hits and wraps every set of
every T2 bank and then looks up the stale pieces on the next page, and two
ingress pauses at phrase 511 in the ``framing`` run.

The eighth, an inverted clock on the clock gate of T4_0's valid and
pointer flops, changes no output. Those flops update half a cycle early
and pass through the same states, and the phrase that reads a set in the
same cycle takes the update by forwarding or ignores it as the page clear.
The testbench cannot catch it, because sign-off holds the bench to the
ports. Our state edge check catches it instead. Its own testbench
(tests/state_edge_tb.sv) streams the ``workload`` pages and fails when the
valid or pointer flops of any bank change away from a rising ``clk`` edge.
On the mutant, all 3,613 changes of T4_0's state come at falling edges.

Own checks
----------

===============================  ==========================================
script                           check
===============================  ==========================================
scripts/latency_check.py         phrase read to its bits in the output
                                 buffer, at most 14 cycles, on zero,
                                 literal and mixed pages (DR-2)
scripts/state_edge_check.py      valid and pointer flops of every table
                                 bank change only at rising ``clk`` edges
scripts/xprop_check.py           four-state simulation in Icarus: no control
                                 output unknown after reset
scripts/scan_sim.py              zeros, ones and a mixed pattern through every
                                 chain of the stitched netlist (DR-13)
scripts/check_vt.py              SLVT share of the standard cells
scripts/check_targets.py         floorplan, pins, layers and chains
scripts/clock_report.tcl         insertion delay and skew per domain and at the
                                 port registers, and the arrival spread under
                                 each tap and clock gate
scripts/path_report.tcl          slack of the insert forwarding loop of each
                                 bank and of ``out_ready`` at SS, and the
                                 state flops' distance to their bank (a
                                 report with no limit of its own)
===============================  ==========================================

scripts/clock_report.tcl counts a register as a port register when a
port lies in its D or Q cone, the scan ports included, since the first
and last register of each chain are on timed port paths in both modes.
It then counts the same 295 registers as sign-off.

Each of them fails on a missing input or an unparsed line, and each was
seen to fail on a bad input kept in tests/cases/checks/ or
tests/cases/targets/. tests/test_checks.py and tests/check_targets.sh run
those failures again.
