Outrigger-MCE specification
===========================

Outrigger-MCE compresses 4 KB memory pages on the write path of a CXL
memory-expansion controller. A page arrives as 512 phrases of 8 bytes at
one phrase a cycle. Each phrase is matched against small per-page hash
tables, coded as one of 16 templates, and the codes are packed into 64-bit
words. A page that would not fit in 4 KB is sent raw. The controller
carries eight of these engines, each a flat block in ASAP7 with 15 SRAM
macros, clocked at 1.06 GHz.

Ports, registers and the behaviour seen at them are in the interface
specification (doc/interface.rst). This document describes how the block
works inside, and derives its main sizes and margins.

Function
--------

Pieces and banks
~~~~~~~~~~~~~~~~

A phrase ``P`` (64 bits, ``in_data`` as received) is split into seven
pieces. Each piece has a bank of its own.

===========  ==================  ========  =====================================
piece        bits of P           bank      organisation
===========  ==================  ========  =====================================
``E``        63:0                ``T8``    128 entries, direct-mapped
``H0``       31:0                ``T4_0``  ``SETS`` sets of two 32-bit ways
``H1``       63:32               ``T4_1``  ``SETS`` sets of two 32-bit ways
``Q0``       15:0                ``T2_0``  ``SETS`` sets of four 16-bit ways
``Q1``       31:16               ``T2_1``  ``SETS`` sets of four 16-bit ways
``Q2``       47:32               ``T2_2``  ``SETS`` sets of four 16-bit ways
``Q3``       63:48               ``T2_3``  ``SETS`` sets of four 16-bit ways
===========  ==================  ========  =====================================

``SETS`` is a design parameter, 64 or 128. We write ``S = log2(SETS)``.
The build uses ``SETS = 128`` (``S = 7``), the largest that the
specification allows. The size that this gives is worked out under Size.

Hashes
~~~~~~

Every hash is an XOR fold. ``fold(x, w, n)`` cuts the ``w``-bit value
``x`` into consecutive ``n``-bit chunks starting at bit 0, pads the last
chunk with zeros, and XORs the chunks together.

======  =====================
bank    set index
======  =====================
T8      ``fold(E, 64, 7)``
T4_k    ``fold(Hk, 32, S)``
T2_k    ``fold(Qk, 16, S)``
======  =====================

For example, with ``S = 6`` the set of ``Q0 = 0x1234`` is
``0x34 ^ 0x08 ^ 0x01 = 0x3d``.

Lookup and insert
~~~~~~~~~~~~~~~~~

Every bank starts empty at each page. For each phrase, in page order,
each bank does the following with the state left by the phrases before it
in the same page:

1. A zero piece is not looked up and not inserted. It can only be coded by
   a template that has zeros in its place.
2. A non-zero piece hits when a valid way of its set holds the same value.
   The hit reference is ``{set, way}``. A piece is never stored twice in
   a set, so at most one way hits.
3. A non-zero piece that misses is written into the way named by the set's
   round-robin pointer, that way becomes valid, and the pointer advances
   by one, wrapping from the last way to way 0. A hit changes nothing.
   T8 has one way and no pointer, so a miss simply replaces the entry.

All seven lookups of a phrase use the state before that phrase, and all
seven inserts land before the next phrase. The pieces of one phrase go to
seven different banks, so they never meet.

References are ``7`` bits for T8 (the entry), ``S + 1`` bits for T4
(``set * 2 + way``) and ``S + 2`` bits for T2 (``set * 4 + way``). We call
these widths ``R8``, ``R4`` and ``R2``. At ``SETS = 64`` they are 7, 7 and
8 bits, and at ``SETS = 128`` they are 7, 8 and 9 bits.

Templates
~~~~~~~~~

A template describes the phrase as a whole, or as its two halves, and a
half may be split into its two quarters. Each part is zero (``Z``, no
field), a reference (``R``) into the part's own bank, or a literal
(``L``). A template is valid for a phrase when every zero part is zero and
every reference part hits. Template 15 is valid for every phrase.

In the table the high half is written first, as ``H1 | H0``, and a split
half as its two quarters, high first (``R R`` is ``Q1`` and ``Q0`` as
references).

====  ===========  ==================================  ========  =========  =========
code  layout       fields, in stream order             bits      at S = 6   at S = 7
====  ===========  ==================================  ========  =========  =========
0     ``Z64``      none                                4         4          4
1     ``R64``      ref E                               4+R8      11         11
2     ``Z | R``    ref H0                              4+R4      11         12
3     ``R | Z``    ref H1                              4+R4      11         12
4     ``R | R``    ref H0, ref H1                      4+2 R4    18         20
5     ``Z | Z L``  lit Q0                              20        20         20
6     ``Z | R R``  ref Q0, ref Q1                      4+2 R2    20         22
7     ``R | R R``  ref Q0, ref Q1, ref H1              4+R4+2R2  27         30
8     ``Z | L``    lit H0                              36        36         36
9     ``L | Z``    lit H1                              36        36         36
10    ``RR | RR``  ref Q0, ref Q1, ref Q2, ref Q3      4+4 R2    36         40
11    ``R | L``    lit H0, ref H1                      36+R4     43         44
12    ``L | R``    ref H0, lit H1                      36+R4     43         44
13    ``RR | L``   lit H0, ref Q2, ref Q3              36+2 R2   52         54
14    ``L | RR``   ref Q0, ref Q1, lit H1              36+2 R2   52         54
15    ``L64``      lit E                               68        68         68
====  ===========  ==================================  ========  =========  =========

The cost unit picks the cheapest valid template, and the lower code on a
tie. The costs never fall as the code rises, at ``SETS = 64`` or 128, so
the pick is the lowest valid code. At ``SETS = 128`` templates 4 and 5 both cost 20, but
they never fit the same phrase, since 4 needs a non-zero high half and 5
a zero one.

Stream format
~~~~~~~~~~~~~

Each phrase becomes a record: the 4-bit code, then the fields in the order
of the table, each written least significant bit first. Records are
appended to a bit stream in phrase order with no gaps, and the stream is
cut into 64-bit words, stream bit ``i`` being bit ``i mod 64`` of word
``i div 64``. Unused bits of the last word are zero.

For example, a page whose first phrase is zero and whose second phrase is
``0x0000_0000_0000_1234`` starts with the records ``0x0`` (4 bits) and
``0x12345`` (template 5, 20 bits), so the low 24 bits of word 0 are
``0x123450``.

A page of ``B`` bits needs ``ceil(B / 64)`` words. If ``B`` exceeds 32,768
(512 words) the page is sent raw. A page of exactly 32,768 bits is sent
compressed, with length 4096. The compressed length is ``8 * ceil(B / 64)``
bytes. The smallest page, all zeros, is 2,048 bits, 32 words, 256 bytes.

A decompressor starts with empty banks, reads 512 records, rebuilds each
phrase from its fields and zeros, and then looks up and inserts that
phrase's pieces exactly as the compressor did. It never needs the data of
another page. The reference model (model/) holds both directions.

Raw pages
~~~~~~~~~

A raw page is sent as its 512 phrases, unchanged and in order, after a
descriptor with the raw flag set and length 4096.

Architecture
------------

Units
~~~~~

===================  ==================================================
unit                 work
===================  ==================================================
``mce_ingress``      accepts phrases, checks framing, gathers pairs
                     and writes the input page buffer
``mce_page_buffer``  four 256x64 single-port macros in two slots
``mce_matcher``      hash, seven table banks with forwarding, cost unit
                     and field assembly (S2 to S6)
``mce_packer``       bit packer, output buffer writes, raw decision
``mce_out_buffer``   four 256x64 single-port macros in two slots
``mce_egress``       descriptor beat, compressed or raw page out
``mce_csr``          AXI4-Lite registers, in the ``aclk`` domain
``mce_counters``     page, byte and error counters, in the ``clk`` domain
===================  ==================================================

Pipeline
~~~~~~~~

The core runs a page at a time. A page starts when its input slot holds
all 512 phrases and an output slot is free. It then goes through at one
phrase a cycle with no stall, so the forwarding logic never sees a bubble.
Back-pressure from ``out_ready`` reaches ingress only through
``in_ready``.

=====  ==============================================================
stage  work
=====  ==============================================================
S0     read a pair of phrases from the input slot (every other cycle)
S1     phrase register beside the input buffer
S2     split into pieces, fold the hashes, zero flags. Set index and
                     piece registers sit beside each bank
S3     table read (read address into each macro), valid bits and
                     pointers read from flops
S4     compare, forwarding from the two previous phrases, hit and way
                     per bank, insert decision and table write request
S5     template validity and selection
S6     field assembly: record and its length
S7     packer shifts the record into the accumulator, counts bits
S8     output buffer writes: the current word, full or not, and any
                     word just completed
=====  ==============================================================

A phrase's bits are in the output buffer 8 cycles after its read, or 9
when two words complete in one cycle and the third shares a macro with
one of them. The odd phrase of a pair waits one cycle in S1, so its count
is one more. The requirement is at most 14 cycles, so a transport stage
each way along the strip still fits. A design that waited for full words
would fail it: a run of zero phrases costs 4 bits each and fills a word
only every 16 phrases, which would take 23 cycles.

Table banks and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~

Table data sits in the macros, and the valid bits and round-robin
pointers sit in flops beside each bank. Word layouts in the macros are:

======  ================================================
bank    macro word
======  ================================================
T8      the 64-bit piece
T4_k    ``{way1[31:0], way0[31:0]}``, written by way with wmask
T2_k    ``{way3, way2, way1, way0}`` of 16 bits, written by way
======  ================================================

Phrase ``t`` reads its set in S3 and writes its insert at the end of S4,
so the macro holds the insert two edges after phrase ``t``'s S4. Phrases
``t+1`` and ``t+2`` therefore read stale data and take the insert by
forwarding.

* Distance 2. The read of phrase ``t+2`` meets the write of phrase ``t``
  at the same edge. A 1R1W macro leaves the whole word undefined when the
  read and write addresses are equal, not just the written way. So when
  the sets match, phrase ``t``'s whole row with its insert merged is kept
  in flops and replaces the macro data for phrase ``t+2``.
* Distance 1. Phrase ``t+1``'s hit depends on phrase ``t``'s insert, which
  depends on phrase ``t``'s hit. This loop must close in one cycle. We
  compare phrase ``t+1``'s piece, in parallel, against its row without
  and with phrase ``t``'s insert, and work out its pointer with and
  without phrase ``t``'s advance. Phrase ``t``'s insert bit then picks
  between the two results through one 2:1 mux and an OR into phrase
  ``t+1``'s hit flop.

The valid bits and pointers of the 4-byte and 2-byte banks are read in
S3 and written at the end of S5, from registered values, at the same edge
as the macro write. They are forwarded at distances 1 and 2 like the row.
Writing them at the end of S4 would put the macro read, the compare, the
insert decision and a 64-way load enable in one stage, which placed at
883 ps against 745. The direct-mapped T8 bank needs no loop at all,
because after any lookup of a non-zero piece its entry holds that piece.
Its hit is a plain compare, or a same-piece flag worked out in S3 when
the previous phrase used the same entry.

The valid and pointer flops are not held beside their banks, because hard
groups for them overflowed placement (place-3), so the placer spreads
them. The insert loop still has ample slack. On route-6's extracted layout
at SS (scripts/path_report.tcl in ``make signoff``), the path from the S4
insert bit, set and way into the state flops has at least 176.5 ps
(18.7% of the period, T2_3), and the insert decision into S4 at least
195.7 ps (T2_0). The state flops lie 22 to 53 um apart within a bank and
41 to 118 um from their macro, measured from their centre. Since the loop
has more than 10% of the period in hand, no region or weight pulls them in.

=====  ==========  ==========  ===========  ==========
bank   loop slack  of period   flop spread  to macro
=====  ==========  ==========  ===========  ==========
T4_0   288.3 ps    30.6%       21.7 um      40.8 um
T4_1   279.9 ps    29.7%       33.2 um      72.4 um
T2_0   243.5 ps    25.8%       42.2 um      117.6 um
T2_1   222.0 ps    23.5%       52.5 um      96.9 um
T2_2   277.8 ps    29.5%       52.8 um      82.9 um
T2_3   176.5 ps    18.7%       42.2 um      107.9 um
=====  ==========  ==========  ===========  ==========

Page boundary
~~~~~~~~~~~~~

Valid bits and pointers clear in one cycle.
In the 4-byte and 2-byte banks the clear lands at the edge where phrase 0
of the next page enters S5, and it wins over the old page's last insert
at that edge. Phrases 0 and 1 read their state before the clear, so they
carry first-of-page flags, and S4 takes every way as empty for them apart
from what the page's own phrase 0 inserted, which phrase 1 takes by
forwarding. T8 clears its valid bits as phrase 0 enters S4, with the same
rule for phrase 0. Valid and pointer forwarding never crosses a page. The
row data is forwarded across the boundary, which is harmless because the
valid bits mark every such way empty.

Packer and output buffer
~~~~~~~~~~~~~~~~~~~~~~~~

The accumulator holds the word being filled and its fill (0 to 63 bits).
Each record (4 to 68 bits) is shifted in at S7. In S8 the current word is
written whether it is full or not, and a word completed in the same cycle
is written beside it. Even words go to one macro of the output slot and
odd words to the other, so two consecutive words never collide. When
fill plus record exceeds 128 bits, a third word has a few bits. It is
written the next cycle as the current word.

A word is written or counted only when it holds at least one bit. So a
page that ends exactly on a word boundary writes no empty word after it,
and a page of exactly 512 words does not wrap onto its own word 0.

The last record of a page can leave a third word behind, while the next
page starts at once in the other slot. A tail register writes that word
into the old slot in the next cycle, and the descriptor length counts it.

Raw decision
~~~~~~~~~~~~

The packer counts the page's bits. Once they pass 32,768 the page is raw
and writes stop, since no address past word 511 exists. An incompressible
page passes that mark near phrase 481, while the compressor still reads
its input slot. The slot is handed to egress, and to ingress for the
next-but-one page, only after the compressor's last pair read and the
page's end in S8.

Page buffer slots
~~~~~~~~~~~~~~~~~

Each input slot is a pair of 256x64 macros, phrase ``2k`` in one and
``2k+1`` in the other, both at address ``k``. Each macro is single-port,
so the slot shares its cycles between a read stream and a write stream
as in the Digital ASIC Manual, section 4.1. Ingress gathers a pair and
writes both macros in one cycle, and readers read a pair in one cycle, so
each stream takes every other cycle. This is needed because a raw page is
read out of its slot by egress while the next-but-one page is written into
the same slot. Ingress writes a pair only after egress has read that pair.
When a write and a read want the same cycle, the read goes first and the
write waits one cycle in its pair register.

An input slot moves through the states free, filling, full, compressing
and, for a raw page, draining. Filling and draining overlap: ingress
fills behind egress.

Each output slot is a pair of macros holding even and odd words. It is
written by the packer while its page is compressed and read by egress
after the page's descriptor is queued, and it is free again once egress
has sent the page's last word.

Throughput
~~~~~~~~~~

Ingress of page ``N+2`` uses the slot of page ``N`` and has to wait for
page ``N``'s raw decision, about 522 cycles after page ``N`` started. The
compressor then needs page ``N+2``'s 512 phrases. So pages follow each
other every 512 cycles plus the page's pipeline tail, about 522 cycles,
inside the requirement of 530 cycles (8.5 GB/s at 8 bytes a cycle).
Egress sends at most 513 beats a page, so with ``out_ready`` high it keeps
up.

Clocks, resets and test
-----------------------

``clk`` runs the core at 0.943 ns. ``aclk`` runs the register interface at
1.886 ns. It is divided from ``clk`` outside the block and arrives in phase
with it, so the two are related and every crossing between them is a
timed path, with no synchroniser. The ``aclk`` tree is balanced to the
``clk`` tree's insertion delay.

Each reset passes a two-flop synchroniser in its own domain
(``mce_reset_sync``) that asserts asynchronously and releases on the
second edge. The registers behind the handshakes (``in_ready``,
``out_valid``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid``, ``s_axi_rvalid``) take that reset asynchronously too, so
no port accepts a transfer or holds a response valid from the moment the
pin asserts. Every other register takes the synchronised reset
synchronously. The synchroniser also gives a registered copy of its output,
which changes only at edges of its own clock. That copy is the only form in
which a reset reaches the other domain (the core reset into the read data
multiplexer) or a register that the other domain reads (CTRL, the read
data and their clock gates). So each reset crosses as a timed path between
related clocks, and a reset that falls close to an edge of the other clock
cannot leave a register of that domain unresolved. The synchroniser output is forced inactive while
``scan_en`` is high, because its flops hold scan data during shift.

Every flop is scanned. Plain flops become scan flops (``SDFH``) and the
asynchronous-reset flops (``DFFASRHQNx1``, which has no scan twin) get a
scan mux in front. There are 16 chains of at most 780 flops, leaving 20
flops per chain for later changes under the limit of 800. A chain keeps
to one clock domain, so no lockup latch is needed. Clock gates are
integrated cells behind ``mce_clock_gate`` with their test enable on
``scan_en``, one per register group that shares an enable. Shift runs
both clocks at 5.0 ns with ``scan_en`` high and both resets inactive.

Size
----

The block was first planned at about 50,000 standard cells. At
``SETS = 128`` synthesis gives 38,713 cells, and the routed design has
43,996 once the tap cells, the clock tree and the repair buffers are in.
We plan on these two figures from here on.

Most of the cells follow from the valid and pointer state. The two bank
sizes that the specification allows show where they go.

==========================  ===========  ============
figure                      SETS = 64    SETS = 128
==========================  ===========  ============
valid and pointer bits      2,048        3,968
flops                       4,843        6,788
cells after synthesis       26,869       38,713
==========================  ===========  ============

T8 keeps 128 valid bits at both sizes. Going to 128 sets adds 1,920
state bits and 11,844 cells. Each bit therefore costs about six cells:
its flop, its share of the set decode and the page clear, and the read
multiplexer into S3. The rest of the pipeline (ingress, hashes,
compares, cost unit, field assembly, packer, egress and registers) takes
about 14,200 cells at either size.

The estimate of 50,000 was made for about 2,000 state bits, the 64-set
case. That state takes about 12,600 cells, which leaves some 37,000 for
the rest of the pipeline, against the 14,200 that it needs. The estimate
assumed far more logic around the tables than the pipeline has, while
every unit listed under Architecture is in the netlist. The state is the
only part that grows with the tables, and 128 sets is the largest
setting allowed.

Floorplan
---------

The core is a 4:1 strip, sized by the first synthesis at 52% utilization
(cells and macros over the core area). It lies between the CXL controller
to the north and the DRAM controller to the south, and data flows from
north-west to south-east.

::

                     north  [ in_* pins, west half ]          [clk]
                     +--------------------------------------------------------------------+
                     |AXI | IB0 IB1  IB2 IB3 | T2_0 T2_1  T2_2 T2_3 |  packer  | field     |
                     |CSR |  (north edge)    |   (north edge)       |  S6-S7   | assembly  |
                     |cnt |  ingress, S0-S2  |   hash, match, S3-S5 |          |           |
                     |    |  hash S2         |   T8  T4_0  T4_1     | OB0 OB1  OB2 OB3     |
                     |    |                  |   (south edge)       |   (south edge) egress|
                     +--------------------------------------------------------------------+
                     south                                  [ out_* pins, east half ]

Macros sit flush with a core edge, in R0 or MY only, since their pins are
on M4, which runs horizontally. A page-buffer pair faces one pin channel
of about 12 um. Table macros face open logic, because the 2-byte banks'
256-bit compare and the packer's shifter would crowd a shared channel.
Each bank's set-index registers sit at its pin edge, macros keep a 2 um
halo, and channels get soft placement blockages. The floorplan and the
areas that it gives are recorded in runs/.

Power and clock structure
-------------------------

Signals route on M2 to M7. The grid has M1 and M2 rails, via stacks to
M8 and M9 straps, and M5 straps over each macro to reach its M4 supply
pins. It is fed at bump points on M9.

The IR budget is 3% of 0.7 V, 21 mV, on each rail at the typical corner.
The macros alone draw 4 x 5 + 4 x 5 + 7 x 4 = 68 mW, near 2.5 W/mm2 over a
core of about 27,600 um2. Scaled from a measured case of 2.7% at 1.6 W/mm2
with each rail's bumps 50 um apart, two rows of bumps at 40 um would drop
near 10%. We place VDD and VSS bumps each on a 40 um pitch or finer, in
three rows, offset by half a pitch, and feed each bump as the points under
its pad.

Sign-off's drop on route-5's layout, with the first grid (M8 straps of
1.6 um every 12.8 um for each rail) and one feed point for each strap
under a pad, was 4.19% on VDD and 2.71% on VSS, worst at the T4 and T8
table macros in the middle of the strip. Sign-off counts each macro at
its Liberty power plus the figure above, 133 mW for the 15 macros. The
grid then got M8 straps every 6.4 um for each rail, which doubles the
crossings with M9 and halves the M7 run from an M8 strap down to a macro,
and each pad feeds its straps at a point every 1.6 um over the middle
12.8 um, as the pad touches them. On the same layout that gave 1.38% on
VDD and 1.47% on VSS (run ir-1).

The ``clk`` port is at the centre of the north edge. A buffered trunk runs
east and west along the strip's centre line, its taps delay-matched to the
farthest one, and the tree builder makes the leaves from the taps. Port
registers must sit within 5% of the period (47 ps) of the mean arrival. An
unbalanced trunk would put the strip's ends 90 ps or more after its
centre. SRAM clock pins are joined to the register tree after it is
built, so they are not clocked early.

Timing budget
-------------

At 0.943 ns a register-to-register stage has

==========================================  ========
item                                        ps
==========================================  ========
period                                      943
setup uncertainty                           -30
scan flop clock-to-output at SS             -90
scan flop setup at SS                       -28
5% OCV on launch and capture clock paths    -50
logic and wire                              745
==========================================  ========

A table read takes 240 ps of that, the macro's 218 ps plus 10% derate for
its typical-only view. From the ingress pins, 943 - 380 - 30 - 28 = 505 ps
remain, and toward the egress pins 943 - 400 - 30 - 90 = 423 ps, so every
port goes straight to or from a register beside its pins. The AXI side
has 1886 - 940 - 30 - 28 = 888 ps inside.

The late change XORs a per-page seed into the 2-byte banks' set index.
Those address paths keep at least 60 ps of slack in the base design, and
the area beside the four 2-byte banks stays below 70% placement density.
The seed comes from CTRL bits 15:8, a scratch field read back as written.

