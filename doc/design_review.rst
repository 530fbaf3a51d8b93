Outrigger-MCE design review
===========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below was shown with a failing case. The plan was
then fixed, and each row names the test or run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Phrase 0 of page N+1 reads the valid and pointer flops in S3 while page N's last phrase is in S4, before the clear. It can hit on page N's piece, which a decoder starting empty cannot resolve.
     - high
     - First-of-page flags make S4 take every way as empty for the first phrases of a page, apart from the page's own inserts. The one-cycle clear of the valid and pointer flops wins over the old page's last insert at its edge.
     - bench run ``boundary``: pages sharing pieces across the boundary, each page decoded alone
   * - DR-2
     - An all-zero page costs 4 bits a phrase, so a word fills every 16 phrases and phrase 0's bits would reach the buffer 23 cycles after its read, over the limit of 14.
     - high
     - The packer writes the word it is filling in every cycle, full or not. Latency is 8 cycles, 9 when three words end in one cycle.
     - own latency check on all-zero, all-literal and mixed pages, failing above 14 cycles
   * - DR-3
     - Phrase t writes way 0 of a set at the edge that captures phrase t+2's read of that set. The macro leaves the whole word undefined, so a hit in another way is lost.
     - medium
     - Phrase t's whole row, with its insert merged, is forwarded to phrase t+2.
     - macro model returns X on a read of the word being written; bench run ``forwarding``
   * - DR-4
     - An incompressible page passes 512 words near phrase 481. Releasing its slot then puts three streams on one slot.
     - low
     - The slot goes to egress and ingress only after the compressor's last pair read.
     - bench run ``raw_after_zero``
   * - DR-5
     - 63 bits in the accumulator and a 68-bit literal for phrase 511 make three words, two in one macro, while the next page starts.
     - low
     - A tail register writes the third word to the old slot a cycle later, and the descriptor length counts it.
     - bench run ``tail``
   * - DR-6
     - With synchronous assertion, ``in_ready`` stays high three edges into a reset, and ``bvalid``, ``rvalid`` stay high up to 5.7 ns into ``aresetn``.
     - medium
     - Synchronisers assert asynchronously and release synchronously. The handshake registers take that reset asynchronously.
     - bench runs ``core_reset`` and ``axi_reset``
   * - DR-7
     - A CTRL write in mid-page would rehash the rest of the page with a new seed that the descriptor cannot describe.
     - medium
     - The late change samples the seed as phrase 0 enters S2 and carries it to descriptor bits 63:56.
     - the late change's bench patch
   * - DR-8
     - The size limit allows 150,000 cells in synthesis against a plan of 50,000.
     - medium
     - None. The count is an estimate and the limit a ceiling. SETS is chosen to come nearest 50,000.
     - first synthesis count and the SETS choice in runs/
   * - DR-9
     - Two bump rows at 40 um drop near 10% against 3%, with 68 mW of macros in the strip.
     - high
     - VDD and VSS each on 40 um or finer in three rows, each bump fed as the points under its pad, wider M8 and M9 straps.
     - static IR run at placement, then sign-off's ir check
   * - DR-10
     - An unbalanced trunk puts port registers at the strip's ends 45 to 80 ps from the mean arrival, against 47 ps.
     - medium
     - Taps are delay-matched to the farthest one so insertion is balanced over the strip.
     - sign-off's clocks check and our own skew report
   * - DR-11
     - Stage and port budgets left out uncertainty and the scan flop's delays.
     - low
     - The budgets are derived again: 745 ps a stage, 505 ps after ingress pins, 423 ps before egress pins.
     - the specification's derivation, and placed timing
   * - DR-12
     - A page of exactly 32,768 bits fills word 511 with its last record, and the empty current word 512 would then be written, wrapping onto word 0 of its own slot.
     - high
     - A word is written or counted only when it holds at least one bit.
     - bench run ``exact512``: 480 unmatched phrases and 32 zero phrases, length 4096, raw flag 0, word 0 intact
   * - DR-13
     - In shift mode the reset synchroniser's last flop holds scan data, and when it reads as reset it clears the handshake registers that sit on the chains, losing their scan bits.
     - medium
     - The synchroniser output is forced inactive while ``scan_en`` is high.
     - scan shift simulation with constant and mixed patterns through every chain
   * - DR-14
     - ``aresetn`` falls 300 ps after a ``clk`` edge that is not followed by an ``aclk`` edge, with ENABLE 0 and an input slot free. The synchroniser output reaches ``in_ready`` through the ENABLE term at the next ``clk`` edge, with no ``aclk`` edge between, so that register can go unresolved. The same untimed assertion reaches the CTRL and read data clock gates, and ``rst_n`` reaches the AXI read data multiplexer.
     - high
     - Each synchroniser gives a registered copy of its output. Only that copy reaches the other domain, CTRL, the read data and their clock gates.
     - bench run ``reset_crossing``, and the restated edges in ``axi_reset``
