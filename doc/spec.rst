Geyserite-VQD specification
===========================

Geyserite-VQD is the vector-quantized latent entropy decoder of the 8K
television SoC. It takes range-coded codebook indices from the bitstream DMA
on the system fabric and returns the 128-bit codebook vectors that they select
to the NPU cluster. The design is built on ASAP7 at 960 MHz as a three-level
hierarchy: the top ``vqd_top``, four copies of the lane partition ``vqd_lane``
(``u_lane0`` to ``u_lane3``) and one codebook partition ``vqd_codebook``
(``u_codebook``).

This document is the reference for the RTL, the reference model in
``model/`` and the testbench. The ports and registers are given in the
interface manual (Geyserite-VQD interface manual), and the findings of the
plan review in the design review record.

RTL freeze
----------

The RTL under ``rtl/`` and the simulation models under ``models/`` were
frozen at commit ``a70deeb``, and the outlines in the table under
"Floorplan" are fixed with them. A later RTL change needs a reason from a
report, a design review finding or a failing test, named in its commit. The
one change since, at commit ``a5f3e75``, makes the assembler's port and the
error flags reset with the rest of the core (see "Core reset"). It is in the
top's RTL, which every revision shares, and every top is laid out again with
it. The
two late changes, the lanes' count-based adaptation rate and the codebook's
oldest-first arbitration, come as ECOs on the frozen routed databases, with
their RTL as patches applied to a copy.

Revisions
---------

Four revisions of the design are delivered. Revision A is the frozen design
with the top's reset change. Revision B is revision A with both late changes: each lane
adapts a CDF with a shift that steps on the context's use count instead of
the configured rate, and each codebook bank grants the request that has
waited longest instead of the lowest lane. Revision B keeps the floorplan,
pins, macros, power grid and clock tree of revision A. Its RTL is a set of
patches that the build applies to a copy of revision A's sources, so the
frozen sources still build revision A.

Revision C is revision B with the lanes' shift steps moved (see "Adaptation
shift in revision C"). It is a metal-only ECO on revision B's routed lane:
every cell and fill cell keeps its master and place, and only the
connections of spare cells and the wires and vias of the layers named under
"Spare cells" change. The codebook and the top are those of revision B, and
the tops take revision C's lane views with no edit.

Revision D is revision C with a clock-gated codebook, which saves power
and changes no function (see "Clock gating in revision D"). Its codebook is
synthesized and laid out again, in both outlines, in the outline, pins,
macro places and power grid of revision B's, and its tops are revision C's
tops on the revision D codebook's views, with the flow's hold repair where
those views ask for it.

Where the revisions differ, this document gives the rule of each under its
own label (revision A, revision B, revision C, revision D). Everything else holds for
all of them. The
reference model takes the revision as an argument, and the generated cases
of revision B stand in a folder of their own.

Data flow
---------

The bitstream arrives on a 64-bit AXI4-Stream port in the ``clk_fab``
domain and crosses into ``clk_core`` through an asynchronous FIFO of eight
words. Each word enters an input register and is written into the FIFO one
cycle later, and ``bs_tready`` counts that word, so the FIFO takes one word a
``clk_fab`` cycle while the read side keeps up. The parser
reads packets from the FIFO. Configuration packets start a frame and go to
every lane. Codebook-load packets go to the codebook partition. Data packets
carry the words of 16 substreams, one for each horizontal band of the frame,
and the splitter hands each word to the lane and substream that the header
names.

Band ``b`` (0 to 15) is decoded by lane ``b / 4`` as substream ``b mod 4``.
Each lane decodes one 16-ary symbol per cycle, its four substreams taking the
pipeline in turn, and forms a 12-bit index from three symbols. The lane sends
each index to the codebook with a tag that holds the substream number and a
band-last flag. The codebook reads the vector from one of four banks and
returns it to the lane's return queue. The assembler pairs two vectors of one
band into a 256-bit beat on the output port, with the band number on
``vec_tdest``.

Rates
-----

An 8K60 frame holds 960 x 540 positions with 40 indices each, so the decoder
must deliver 960 x 540 x 40 x 60 = 1.244e9 indices per second. Four lanes at
one symbol per cycle give 4/3 index per cycle, which is 1.280e9 per second at
960 MHz. The sustained rate with the workload's bank conflicts must stay at or
above 1.3 index per cycle (1.248e9 per second, 1300 per thousand cycles), so
holds and conflicts may cost at most 2.5% of the ideal rate.

The workload is the testbench's case of that name (``+test=workload``). It
loads all 4,096 codebook vectors and then decodes two frames of ``W`` = 16
and ``L`` = 6 (240 indices a band, 7,680 in all, at rate codes 0 and 1 in
revision A), with no input gaps and ``vec_tready`` high. Each band's indices
are drawn at random by the reference model. The leading symbol repeats that
of the same group at the band's previous position with probability 0.2.
Otherwise each of the first two symbols takes its band's favourite value for
that slot, or one next to it, with probability 0.4, and a uniform value
else. A favourite moves to a new uniform value with probability 0.05 at
every index. The last symbol is always uniform, so each index falls in a
bank drawn uniformly and independently of the others. The rate is counted in
each frame from the beat that completes its first eighth to the beat that
completes its seventh eighth (2,880 indices), and the cycles and indices of
both frames are summed. This leaves out the CDF initialization, the pipeline
fill and the drain, which a full-size frame amortizes.

A band is a run of 32,400 positions in raster order (1,296,000 indices), so
that every band takes the same number of cycles. A band may start in
mid-row, and a position has a left neighbour only inside its own band and
row.

The input carries 64 bits per ``clk_fab`` cycle at 800 MHz, which is 53.3
bits per ``clk_core`` cycle. A data header is followed by at most 12 data
words, so at least 12/13 of the input is data, and at the full rate of 4/3
index per cycle the input carries 53.3 x 12/13 x 3/4 = 36.9 bits of
substream data per index. Streams whose substreams need more than 36.9 bits
per index on average are input-bound and decode below the full rate.

The output needs 4/3 vector per cycle, which is 0.67 beat per cycle of the
256-bit port.

Bitstream format
----------------

The stream is a sequence of 64-bit words. Each packet starts with a header
word whose bits 63:60 hold the packet type.

.. list-table:: Packet types
   :header-rows: 1

   * - Type (bits 63:60)
     - Packet
     - Words after the header
   * - 1 to 12
     - data
     - as many data words as the type gives
   * - 13
     - configuration
     - none
   * - 14
     - codebook load
     - two for each vector
   * - 0, 15
     - illegal
     - none

The DMA marks the last word of each packet with ``bs_tlast``. A packet whose
``bs_tlast`` comes before its last word ends at that word, and the parser
flags it (``err_packet``). The words up to and including that word are
processed as words of the packet, and the parser then expects a header. A
codebook vector is written only when both of its words have arrived, and a
``bs_tlast`` on a header that announces payload ends the packet at the
header. A missing ``bs_tlast`` is not checked.

Data header
~~~~~~~~~~~

A data header of type ``N`` (1 to 12) is followed by ``N`` data words. Entry
``i`` (0 to ``N``-1) lies in bits ``5i+4:5i`` and names the i-th data word:

.. list-table:: Data header entry
   :header-rows: 1

   * - Bits
     - Field
   * - 4
     - band-last: this is the band's last word in the frame
   * - 3:0
     - band (lane is bits 3:2, substream bits 1:0)

Bits 59:``5N`` of the header are written as zero and ignored.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is one word and starts a frame.

.. list-table:: Configuration word
   :header-rows: 1

   * - Bits
     - Field
     - Legal values
   * - 59:58
     - revision A: adaptation rate code ``rate``, the shift is ``4 + rate``.
       Revisions B to D: reserved
     - 0, 1, 2. Revisions B to D: written as zero, and 1 and 2 are accepted
   * - 57:46
     - row width ``W`` in positions
     - 1 to 4095
   * - 45:30
     - band length ``L`` in positions
     - 1 to 65535
   * - 29:0
     - zero
     -

A configuration word with an illegal field (rate code 3, ``W`` = 0 or ``L``
= 0) is dropped and flagged (``err_packet``) in every revision. In revisions
B to D the encoder writes the rate field as zero, and codes 0, 1 and 2 have
no effect on decoding. Bits 29:0 of the configuration word and bits 35:0 of
the codebook-load header are written as zero and ignored. The full-size frame uses ``W`` = 960 and ``L`` = 32,400.

Codebook-load packet
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Codebook-load header
   :header-rows: 1

   * - Bits
     - Field
   * - 59:48
     - first index ``F``
   * - 47:36
     - vector count less one ``C``
   * - 35:0
     - zero

The header is followed by ``2(C+1)`` words. Vector ``F + k`` (modulo 4096)
takes words ``2k`` (bits 63:0 of the vector) and ``2k+1`` (bits 127:64).

Frames
~~~~~~

A frame is a configuration packet followed by the data packets that carry
every word of its 16 bands. The frame is open in the parser from its
configuration packet until the 16th band-last word has been passed to the
splitter. Codebook-load and configuration packets are legal only while no
frame is open. One found inside an open frame is dropped with its payload
words and flagged (``err_packet``). Data packets found while no frame is
open, and data words for a band whose band-last word has already passed,
are dropped and flagged the same way. Data words are checked one entry at a
time, so the other entries of such a packet are still processed. A stream
that ends inside an open frame stops that frame's output. The beats that come
are the frame's own, and the rest waits for the missing words until a reset.

Word order
~~~~~~~~~~

The data words of the 16 substreams are interleaved one word at a time in
the order in which the lanes' hold test first requires them (see "Hold
rule"). The reference encoder computes that order by running each lane's
hold test on the symbol counts of the lane and merging the four lanes'
requirements by the key (lane symbol count, lane, substream), smallest
first. Headers are then formed from runs of up to 12 consecutive words.

A substream's band-last word is the last word that the hold test requires.
Bits that the encoder's flush produces beyond it are never read, so they are
not sent. Where the hold test requires a word beyond the end of the flushed
bits, the encoder sends that word filled with zeros. Every band's first word
has the key (0, lane, substream), so a frame's data begins with the first
words of bands 0 to 15 in order.

A stream whose words break this order, or whose band-last word comes ahead
of the last word that the hold test requires, is not supported. Its output
is undefined, and it can stop the decoder until a core reset. Because the
substreams of a lane share their CDFs, a band that runs out of bits changes
the bits that its neighbours take, and the order no longer fits them.

Indices and contexts
--------------------

A band is decoded position by position in raster order, and each position
holds 40 indices in channel-group order (group 0 to 39). Index ``g`` of a
position is coded as three 4-bit symbols, most significant first: the
leading symbol ``s0`` in slot 0, then ``s1`` in slot 1 and ``s2`` in slot 2,
so that ``index = 256 s0 + 16 s1 + s2``.

Each symbol is decoded with one of 128 context CDFs of its lane. The context
is a 7-bit number formed from the slot, the leading symbol ``left`` of the
same channel group at the left position, and the leading symbol ``previous``
of channel group ``g - 1`` at the same position:

Slot 0 uses context ``8 left[3:1] + previous[3:1]`` (0 to 63), slot
1 uses ``64 + 8 left[3:2] + previous[3:1]`` and slot 2 uses ``96 + 8
left[3:2] + previous[3:1]``. ``left`` reads as 0 where the position has no
left neighbour (the first position of the band, or column 0 of a row), and
``previous`` reads as 0 for group 0.

Position ``p`` of band ``b`` (``p`` from 0) is at column ``(b L + p) mod W``
of the frame. Each substream keeps the 40 leading symbols of its last
position in registers, which supply ``left``.

Range decoding
--------------

Each substream has its own range coder. Its state is the range ``R`` (16
bits) and the window ``D`` (16 bits), with ``D < R``. Before each symbol ``R``
is normalized to 32768 to 65535.

A CDF holds fifteen 15-bit cumulative frequencies ``c[1]`` to ``c[15]``, with
``0 <= c[1] <= c[2] <= ... <= c[15] <= 32767``. Symbol ``s`` has the interval
from bound ``u[s]`` to bound ``u[s+1]`` of the range, where ``u[0] = 0``,
``u[16] = R`` and, for ``k`` = 1 to 15::

    u[k] = floor(((R >> 8) * (c[k] >> 6)) / 2) + 4 k

The product is the reduced 8 x 9-bit product. The term ``4 k`` keeps every
symbol's interval at least 4 wide, and ``u[15] <= R - 4``, so the bounds
strictly increase.

The decoded symbol is the largest ``s`` with ``u[s] <= D``. The coder then
sets ``D' = D - u[s]`` and ``R' = u[s+1] - u[s]``. Renormalization shifts
both left by ``n``, the number of leading zeros of ``R'`` as a 16-bit number
(0 to 13, since ``R' >= 4``), and fills the low ``n`` bits of ``D`` with the
next ``n`` bits of the substream, most significant first::

    R = R' << n
    D = (D' << n) | next_bits(n)

The encoder keeps the low end ``Lo`` as an unbounded integer, sets ``Lo = Lo
+ u[s]`` and ``R' = u[s+1] - u[s]`` for each symbol, and shifts both by the
same ``n``. At the end it writes ``Lo`` as a number of ``16 + K`` bits, most
significant bit first, where ``K`` is the total shift. At the start of a band
``R = 65535``, ``Lo = 0``, and the decoder loads ``D`` from the first 16 bits
of the substream.

CDF adaptation
--------------

After symbol ``s`` is decoded with context ``x``, the CDF of ``x`` is
updated with the adaptation shift ``r``, for ``k`` = 1 to 15::

    if k <= s:  c[k] = c[k] - (c[k] >> r)
    else:       c[k] = c[k] + ((32768 - c[k]) >> r)

The update keeps the CDF ordered and within 0 to 32767. At the start of each
frame every lane writes the uniform CDF ``c[k] = 2048 k`` into its 128
contexts.

Revision A. Each lane has a frame rate shift ``r = 4 + rate`` (4, 5 or 6),
taken from the frame's configuration word, and every symbol of the frame is
adapted with it.

Revision B. The shift of each update steps on the use count of its context,
and a legal rate code of the configuration word plays no part.

Use count in revision B
~~~~~~~~~~~~~~~~~~~~~~~

Each of the 128 contexts of a lane has a use
count ``U`` from 0 to 64. The frame-start write of the uniform CDF also
clears every ``U`` to 0, in the same 128 cycles. When symbol ``n`` is decoded
in context ``x``, its own use is counted first::

    u = min(U[x] + 1, 64)

``U[x]`` is the count left by the symbols before ``n`` in lane order, so it
includes the use by symbol ``n - 1`` when that symbol has the same context.
After symbol ``n``, ``U[x] = u``. Every decoded symbol counts once, whatever
its value, including the symbols that a substream decodes on zeros after an
underrun. The adaptation of symbol ``n`` uses the shift below.

.. list-table:: Adaptation shift in revision B
   :header-rows: 1

   * - ``u``
     - Shift ``r``
   * - 1 to 7
     - 4
   * - 8 to 63
     - 5
   * - 64
     - 6

The first seven uses of a context in a frame therefore adapt with shift 4,
the 8th to the 63rd with shift 5, and the 64th and every later use with
shift 6. The count stops at 64 and never wraps. The update formula above is
the same in both revisions.

Adaptation shift in revision C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision C keeps the use count of revision B, with its saturation at 64, its
bypasses and its clear at frame start, and steps the shift at 16 and 48 uses.

.. list-table:: Adaptation shift in revision C
   :header-rows: 1

   * - ``u``
     - Shift ``r``
   * - 1 to 15
     - 4
   * - 16 to 47
     - 5
   * - 48 to 64
     - 6

The RTL of revision C is one more patch, applied after revision B's, to the
rate class that S2 loads into the rate register. The SRAM word, the count
register and the bypass points are those of revision B.

CDF visibility
~~~~~~~~~~~~~~

Symbols are numbered in lane order: symbol ``n`` of a lane is the n-th symbol
to enter stage S0, and it belongs to substream ``n mod 4``. Symbol ``n`` is
decoded with the CDF that holds the updates of every symbol up to ``n - 2``,
because the update of symbol ``n - 1`` is made in the same cycle as the
compares of symbol ``n``. The update of symbol ``n`` is applied to the CDF
with every update up to ``n - 1``, so no update is lost. Only a context that
symbols ``n - 1`` and ``n`` share is affected: symbol ``n`` then sees the CDF
as it was before symbol ``n - 1``'s update. The reference encoder applies
exactly this rule.

The use count of revision B has no such lag. The count that symbol ``n``
sees includes the use by symbol ``n - 1``, because a use is known once the
context is, a stage before the update is made. Symbol ``n`` is therefore
compared against the CDF with the updates up to ``n - 2`` and adapted with
the shift that follows from every use up to and including its own. The
reference encoder applies both rules.

Hold rule
---------

Each substream has a bit buffer of three 64-bit words behind its window.
``A`` is the number of bits in the buffer that renormalization has not yet
taken. Symbol ``n`` of a lane enters S0 only when, for every substream ``t``
of the lane whose last symbol has not yet entered S0 (``n <= 4(120 L - 1) +
t``), either ``A(t) >= 13`` after
every renormalization of symbols before ``n``, or ``t``'s band-last word has
arrived. ``13`` is the largest shift, because the lane decides a cycle ahead,
before the new range is known. The lane also holds while its index FIFO would
be full after the current cycle and the symbol that reaches S3 in the next
cycle completes an index. The FIFO holds four indices, one of them in the
port register.
Every hold stops the whole lane: all stages and the SRAM enables keep their
state, so the lane never sends a bubble through one substream's slot.

A substream's first word loads ``D`` with its top 16 bits and leaves ``A =
48``. The reference encoder walks the lane's symbols in lane order, and
before symbol ``n`` appends the next word of each substream ``t`` (0 to 3)
that the rule above would hold for, with the key (``n``, lane, ``t``). The
renormalization of substream ``t``'s previous symbol is made in S0 of its
next symbol, so it takes bits at that symbol.

Deadlock freedom
~~~~~~~~~~~~~~~~

The splitter passes words in stream order and blocks on a substream whose
buffer is full. Take lane ``l`` held at its symbol ``n`` for a word ``w`` of
substream ``t``. Every word ahead of ``w`` in the stream has a key no later
than ``(n, l, t)``. A word of the same lane with such a key is one that its
substream has already required by symbol ``n``. Once a substream has every
word that it required by ``n``, ``A <= 12 + 64 = 76`` bits, which with the
word in the window's refill needs at most two of the three buffer words. The
reference model's flow simulation confirms this: with two-word buffers no
generated stream deadlocks, and one-word buffers do.
Words for the same lane ahead of ``w`` therefore always find room, and ``w``
arrives. A word for another lane ``m`` whose buffer is full waits only for
lane ``m`` to decode, and lane ``m`` does not wait for lane ``l``: its own
required words are in its buffer, its indices go to its own request register
and return queue, and the assembler serves every lane independently. The
third buffer word absorbs the drift between lanes that bank conflicts and
output back-pressure cause, so that such waits are short.

End of band
~~~~~~~~~~~

A substream ends its band when it has decoded ``120 L`` symbols. Bits left in
its buffer are then dropped, and words that arrive for it before its
band-last word are dropped too. A substream whose renormalization needs bits
beyond its band-last word takes zeros, sets its sticky underrun flag
(``err_underrun`` of its band) and goes on to its count. The renormalization
after a substream's last symbol is never made, so it takes no bits and cannot
underrun. The lane's frame ends
when its four substreams have ended and its index FIFO is empty.

Lane decode pipeline
--------------------

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - context select from the substream's history, CDF read address and
       enable, renormalization of the substream's range and window
   * - S1
     - SRAM read data, first and second bypass, CDF register, bit refill
   * - S2
     - fifteen scaled products and carry-save compares against the window,
       symbol select
   * - S3
     - third bypass, CDF adaptation and SRAM write, the symbol's two bounds,
       new range and window before renormalization, context history

Each substream has exactly one symbol in flight, so its loop is four cycles.
The three bypasses follow from the visibility rule. In S1 the update of
symbol ``n - 3``, written at the edge at which symbol ``n`` is read, and the
update of symbol ``n - 2``, made in S3 in the same cycle, replace the SRAM
data on its way into the CDF register. In S3 the update of symbol ``n - 1``
becomes the base of the adaptation. Each is selected by a context compare made
a cycle ahead, and the select flip-flops are kept once for each SRAM group to
split their fanout. The plan applied the update of ``n - 2`` in S2, to the CDF
register. Applying it in S1 gives the same CDF and keeps a 225-bit multiplexer
out of S2, the tightest stage.

Each of the fifteen compares in S2 is one sum whose sign answers whether
``u[k] <= D``: the product rows of ``(R >> 8) (c[k] >> 6)`` (with ``3 (R >>
8)`` formed in S1), plus ``8 k``, less ``2 D + 2``. S3 selects the symbol's two
bounds from the CDF that the compares saw, not the adapted one.

A CDF is 225 bits and is spread over the lane's four 128 x 64 SRAMs as four,
four, four and three frequencies (``c[1:4]``, ``c[5:8]``, ``c[9:12]``,
``c[13:15]``), 15 bits each from bit 0. The spare bits of every SRAM (4 in SRAMs 0 to 2, 19 in SRAM 3) are
written as zero. Nine of SRAM 3's spare bits are reserved for the late change
of the adaptation rate. The adaptation shift comes from a per-symbol rate register at the
S2 to S3 boundary. Revision A loads it from the frame's rate.

Use count in the lane pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision B the use count of a context is stored with its CDF, in seven of
the nine reserved bits of SRAM 3.

.. list-table:: SRAM 3 word in revision B
   :header-rows: 1

   * - Bits
     - Contents
   * - 44:0
     - ``c[13]`` to ``c[15]``, 15 bits each from bit 0
   * - 51:45
     - use count ``U`` (0 to 64)
   * - 63:52
     - zero

The frame-start write of the uniform CDF writes ``U = 0`` in the same word, so
the clear takes no cycle of its own. The count travels with the CDF word and
passes three bypass points, so that the count of symbol ``n`` includes the
use by ``n - 1``:

.. list-table:: Bypass points of the use count
   :header-rows: 1

   * - Stage of symbol ``n``
     - Count taken when the context matches
   * - S1
     - The first bypass replaces the SRAM word, count bits included, with the
       update of symbol ``n - 3`` (written at the edge at which ``n`` is read)
       or the newer update of ``n - 2`` (made in S3 in the same cycle). Without
       a match the SRAM's count holds every use up to ``n - 4``.
   * - S2
     - Symbol ``n - 1`` is in S3, and its count ``u`` replaces the count from
       S1. S2 forms ``u = min(U + 1, 64)`` for symbol ``n`` and its shift, which
       are loaded into the rate register and a count register at the S2 to S3
       boundary.
   * - S3
     - The update of symbol ``n`` writes its ``u`` into SRAM 3 with the adapted
       CDF, and passes it on to the S1 bypass of symbols ``n + 2`` and ``n +
       3`` and to the S2 bypass of ``n + 1``.

The S1 selects are those of the CDF bypass, and the S2 select compares the
contexts of ``n`` and ``n - 1`` a cycle ahead, as the S3 select of the CDF
does. The S3 bypass of the CDF, which makes the update of ``n - 1`` the base
of the adaptation of ``n``, needs no count of its own, since ``u`` is formed
a stage earlier. Holds stop the count registers with the stages. The lanes
ignore ``cfg_rate``.

Lane frame control
~~~~~~~~~~~~~~~~~~

The parser starts a configuration only when no lane reports
``cfg_pending``. It computes ``L mod W`` by restoring division and the start
column ``(b L) mod W`` of each band by modular addition, two cycles a step.
Lane 0 sees ``cfg_valid`` 42 cycles after the parser takes the configuration
word and each next lane 8 cycles later. ``cfg_column`` holds the lane's four
columns only in its ``cfg_valid`` cycle, and ``cfg_rate``, ``cfg_width`` and
``cfg_length`` hold until the next configuration. The parser reads no further
word until the last lane has its configuration.

A configuration from the parser waits in the lane's pending register and
takes effect at the lane's own frame end, or at once when the lane is idle.
The lane then writes the uniform CDF into its 128 contexts (128 cycles),
resets each substream's decoder, takes each substream's first word, and
clears its underrun flags. A lane takes no data word of the next frame
(``sub_ready`` low) until that frame's configuration has taken effect, so
the end-of-band dropping applies only to the current frame's words. A lane reports ``cfg_done`` while it has no frame
in progress and no configuration pending, and ``cfg_pending`` while its
pending register is full. It takes ``cfg_valid`` from the first cycle in which
``rst_core_n`` is high. A buffer word is free for a new word once the symbol
that takes its last bits has left S1, and a substream takes no word after its
band-last word until the next configuration takes effect.

Codebook
--------

The codebook holds 4,096 vectors of 128 bits in four banks of four 256 x
128 SRAMs. Bank ``k`` holds the indices with ``index[1:0] = k``. Within a
bank ``index[11:10]`` selects the SRAM and ``index[9:2]`` the row, so one
SRAM of a bank is enabled per read.

Each lane has a request register at the codebook's edge. Every cycle each
bank grants one of the lanes whose request targets it, and the losers retry
in the next cycle. In revision A the grant goes by fixed priority with lane
0 highest. In revision B it goes to the oldest request (see "Bank
arbitration in revision B"). The four bank
arbiters are one module (``vqd_bank_arbiter``). A lane's request is accepted
only while its return queue has a free entry, which is reserved at
acceptance. Bank latency is fixed, so returns reach each lane's queue in
issue order. The queue depth is ``RETURN_QUEUE_DEPTH``, set to 9 at the first synthesis
(see "Cell counts").

A request taken at edge ``t`` gives ``ret_valid`` in the cycle after edge
``t + 3`` when it is granted in its first cycle, three cycles after its
grant, and each cycle that it waits for its bank adds one. The request register frees at its grant, and ``req_ready`` is
registered, so a lane can place a request at most every second cycle, which
covers its rate of one index in three cycles.

In revision A, fixed priority does not bound the wait of lanes 2 and 3: two or three higher
lanes that keep one bank busy hold it in every cycle. The waits end when the
higher lanes run out of words or indices, so they cost rate but never
deadlock the decoder.

One bank serves at most one index per cycle. On a frame whose indices all
fall in one bank, revisions B to D decode one index a cycle and revision A
stays below it. The testbench's ``one_bank`` case holds one frame of
``W`` = 7 and ``L`` = 5 with every index in bank 0. Run with no input gaps and
``vec_tready`` high (``+test=workload +cases=one_bank``) on the RTL of commit
``a5f3e75``, it gave 900 indices per 1,000 cycles over the workload's steady
window (see "Rates") in revision A, and 1,000 in revisions B, C and D.

The parser starts the beats of a codebook-load packet only after its
registered status has shown, for two consecutive cycles, ``cfg_done`` and no
``cfg_pending`` from every lane, no ``idx_valid`` from any lane, ``cbw_idle``
and an idle assembler. It checks this once, at the header, and the beats then
follow at most one a cycle.

Codebook writes come from the parser on the ``cbw_`` port, two beats to a
vector, and only while the codebook is idle (no request held or in flight
and every return queue empty). The second beat is registered at the port,
and the write takes its bank's SRAM in the next cycle, with the index of the
second beat and the data of the latest half-0 beat. A request for that bank
is not granted in that cycle and retries in the next. A request taken at the
edge that takes the second beat, or later, reads the new vector. ``cbw_idle``
is high from the first edge of a core reset.

Bank arbitration in revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request waits from the first cycle in which its lane's request register is
valid and its return queue has a free entry, and only a waiting request can
be granted. Since the entry is reserved when the request is taken, a request
waits from its first cycle in the register, which is the cycle after the
edge that takes it. A waiting request stays eligible until its grant,
because the register holds it and its reserved entry can't be lost, as the
queue only drains.

Each bank grants, among the waiting requests that target it, the one that
began to wait earliest. Among requests that began to wait in the same cycle,
the lowest lane number wins.

The arbiter keeps a 2-bit wait count for each lane, which is 0 in the first
cycle of a request's wait and grows by one in each later cycle until the
grant. Six older-than bits, one for each pair of lanes, are formed from the
four counts: lane ``a`` goes before lane ``b`` when its count is higher, or
when the counts are equal and ``a < b``. Of two waiting requests, the one
that began to wait earlier has the higher count in every cycle, so these
bits give exactly the order above. They are formed once, beside the counts,
and shared by the four bank grants. The arbitration moves grants in time
only. Each request still reads the vector of its index, and each lane's
returns keep their issue order.

A request that begins to wait in cycle ``t`` is granted in cycle ``t + 3`` at
the latest. Take request ``R`` of lane ``l`` for bank ``k``, waiting from
cycle ``t``:

1. The requests that bank ``k`` can grant before ``R`` are those that are
   waiting in cycle ``t``, target ``k`` and are older than ``R``. There are at
   most three, one in the request register of each other lane. Call them the
   set ``P``.
2. Every other request is younger than ``R`` and never granted at bank ``k``
   while ``R`` waits. A request of cycle ``t`` with a higher lane number is
   younger by the tie rule. A request that begins to wait after ``t`` is
   younger by its age. This includes the next request of a lane in ``P``
   that is granted in cycle ``g``: its register frees at the grant and
   ``req_ready`` is registered, so the next request is taken at the end of
   cycle ``g + 1`` at the earliest and waits from ``g + 2``.
3. While ``R`` waits, bank ``k`` grants a request in every cycle. A bank
   withholds its grant only in the cycle of a codebook write, and under the
   load rule below no write meets a waiting request. The grant goes to the
   oldest waiting request for ``k``, which is ``R`` or a member of ``P``, and
   a granted member of ``P`` never waits again.
4. Each cycle from ``t`` on therefore grants either ``R`` or a member of
   ``P`` not granted before, so ``R`` is granted by cycle ``t + |P| <= t +
   3``.

The bound is reached when all four lanes begin to wait for one bank in the
same cycle: lane 3 is granted three cycles later. It holds when all four
lanes target one bank in every cycle, since the proof puts no condition on
the other requests. A wait count therefore never passes 3, and two bits hold
it. The counts and the age order agree in every cycle by induction: while
every count has stayed within 0 to 3 the older-than bits give the age order,
and the bound then keeps the next counts within 0 to 3.

The bound assumes the load rule of the ``cbw_`` port: beats come only while
``cbw_idle`` is high, and a load starts only after the parser's registered
status has shown the codebook and every lane idle for two consecutive cycles
(see "Codebook"). The parser starts a load only when no lane has an index
waiting or a frame in progress, and no lane can start one before the next
configuration, which follows the load in the stream, so no request is held
while a write is made. A write withholds its bank's grant for one cycle, so
one that met a waiting request would delay it by a cycle and could carry its
count past 3. At the codebook's own ports, a request that arrives in the
cycle of a load's second beat, against the load rule, makes lane 3 wait four
cycles when all four lanes present an index of the written bank.

Credit stalls are not part of the wait. A lane whose return queue has no
free entry gets no ``req_ready``, and its next index stays in its index FIFO
(``idx_valid`` high) without waiting in the sense above. The stall ends when
the assembler takes a vector from the queue, so its length is set by
``ret_ready`` and finally by ``vec_tready``. Once taken, a request is
granted within its bound whatever the other lanes' credits.

Clock gating in revision D
~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision D is revision C with a clock-gated codebook, for power alone. It is
a new hardening of the codebook, not an ECO: the late changes of revisions B
and C kept the frozen clock tree and an ECO's bounds of 150 added and 400
moved cells, while revision D builds the codebook again, clock tree included,
and is signed off in configurations of its own with revision C's limits and
a power goal of at most 105.0 mW for the codebook and 270.0 mW for the top
(the locked limits of the revision D configurations). Its
function is revision C's exactly: the lanes are revision C's, the codebook's
behaviour at its ports is revision B's (oldest-first arbitration), and the
top is revision A's RTL. The codebook is synthesized and laid out again from
its RTL, which is revision B's with the gates below, as a patch applied after
revision B's codebook patch (``eco/codebook_gating.patch``); revisions A, B
and C build from the same sources as before.

Revision C's codebook has no clock gate. Its sixteen SRAM clock pins and its
5,600 flip-flops take every edge of ``clk_core``. The kit's SRAM view charges
1.345 pJ on each clock edge, rising and falling, whatever ``ce_in`` is: 2.58
mW for each SRAM at 960 MHz, 41.3 mW of the codebook's 138.8 mW on the
workload (sign-off's ``power/instances.tsv``: 2.583 mW of internal power on
each ``fakeram_256x128``). On the workload the lanes send 1.33 requests a
cycle, so each SRAM is read in about 8.3% of the cycles and written in none.
The return queues' 4,192 entry registers are written on about 4% of the
cycles each and hold otherwise, by a multiplexer that recirculates their
output.

Gates
^^^^^

Each gate is a ``vqd_clock_gate`` (the kit's ``ICGx2``) on ``clk_core``, whose
enable is the condition under which revision B loads the cells that it
drives, so that each gated register takes the same value at every edge as in
revision B, and each SRAM sees an edge exactly in the cycles in which
revision B enables it.

.. list-table:: Clock gates of revision D
   :header-rows: 1

   * - Gate
     - Count
     - Enable
     - Drives
     - Test enable
   * - ``g_bank[k].u_bank.g_ram[r].u_ram.u_gate``
     - 16
     - the SRAM's ``ce_in``: on a write cycle of the bank the written SRAM,
       else the SRAM of the granted request's address
     - the clock pin of one SRAM
     - tied low
   * - ``g_return[l].u_queue.g_entry[e].u_gate``
     - 32
     - ``push`` and the write pointer at entry ``e``
     - one entry of a return queue, 131 flip-flops
     - ``scan_en``
   * - ``g_lane[l].u_request.u_held_gate``
     - 4
     - the request's ``accept`` (``req_valid`` and ``req_ready``)
     - ``held_index`` and ``held_tag`` of a lane, 15 flip-flops
     - ``scan_en``
   * - ``u_low_gate``
     - 1
     - ``cbw_valid`` and not ``cbw_half``
     - ``low_half``, 64 flip-flops
     - ``scan_en``
   * - ``u_high_gate``
     - 1
     - ``cbw_valid`` and ``cbw_half``
     - ``high_half`` and ``write_address``, 74 flip-flops
     - ``scan_en``

The gates drive 4,390 of the codebook's 5,628 flip-flops and all its SRAMs.
Each SRAM keeps ``ce_in`` as well, so an SRAM gate left open changes power
and not function. The gated registers have no load multiplexer of their own
in revision D, so a register gate left open reloads its registers on every
edge and does change function: their enables must be exact, never a
superset. The RTL reads the same as revision B's with each gate taken as the
enable of its registers. The entry enable is revision B's write condition
exactly, since revision B writes the slot of every vector, also one that
passes straight to an empty output register. The registers without a hold condition in revision B are not
gated: the bank read registers (``issue_*``, ``read_tag``, ``read_data``,
``read_lane``) load on every cycle, and a gate on a new condition such as
``issue_lane`` would change their values in cycles that nothing reads, so
that revision D would no longer equal revision B register for register. The
queues' output registers load on ``load_out``, which is high whenever the
output register is empty or is taken, that is on nearly every cycle of the
workload, and comes from ``ret_ready``, the partition's slowest input path;
a gate would save little there and add a gate's setup to that path. The
pointers, occupancy bits, credits, wait counts and the other control
registers have a reset and change on most cycles; they stay on the ungated
tree.

Enable timing at SS
^^^^^^^^^^^^^^^^^^^

A gate's clock pin is a sink of the tree, and the tree builder balances the
registers behind each gate against the ungated ones, so it puts the gates'
clock pins early: on the routed frozen codebook they see the clock at about
200 ps at SS, where the ungated registers see it at about 290 ps. Each gated
branch has a buffer behind the gate, since one ``ICGx2`` can't drive 131
clock pins (92 fF limit) and drives an SRAM pin's 25 fF with a slew of about
200 ps at SS. The tree builder puts that buffer behind the SRAM gates too,
which keeps the SRAM pin's slew within the clock limits.

The gate's enable therefore has less time than revision B's ``ce_in``, about
90 ps less with the gate's setup of 58 to 85 ps at SS against the SRAM's 50
ps. In revision B's compact codebook ``ce_in`` has +6.3 ps, from
``u_arbiter.wait_count[1]`` through the grant and the request crossbar, a
path that the ECO built from revision A's netlist and that was never
synthesized as a whole, so that path would miss at the gate. The enable
can't be registered a stage earlier: it is the grant of the cycle, which
depends on the request registers, wait counts and bank write flags of the
same cycle, and a stage earlier it would be a function of ``req_valid``,
``req_index`` and ``cbw_*`` at the ports and of the previous grant, through
the port budgets' 30% of the period. A superset enable (any valid request
for the SRAM) would be shallower, but the gating check holds the SRAM to an
edge only in a cycle that reads or writes it, so the enable stays exact.
Revision D meets it by synthesizing the grant and the enables together from
the RTL: the arbitration path that revision B's ECO left at about 950 ps
comes to about 670 ps. On the routed codebooks the SRAM gates' enables have
+181.7 ps (frozen) and +91.4 ps (compact) at SS. The useful skew that the
plan held in reserve, the gate's clock pin one buffer deeper, was not
needed.

Every other SRAM input, ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in``, gains
the branch's delay at setup, since the SRAM pin is now later than the
registers that drive it, and needs as much more at hold: the SRAM's 50 ps of
hold now comes about 50 ps after the launching registers' edge at FF. Hold
repair at FF pads those paths in the flow, and the routed codebooks keep
+5.5 ps (frozen) and +10.2 ps (compact) at the SRAMs' ``wd_in``. The read
data loses the branch's delay on its way to ``read_data``, which has about
500 ps of slack.

The register gates' enables are shallow. The queue entries' comes from the
bank read registers (``read_lane``) and the write pointer, two levels of
logic. The held registers' comes from ``req_valid`` and the ``req_ready``
register, and the halves' from ``cbw_valid`` and ``cbw_half``, behind the
port budget. None needs a stage earlier.

Hold at FF across a gated branch: the registers behind a gate are balanced
to the ungated ones only within the tree's skew, so a short path into a
gated group, such as the return crossbar from the bank read registers into a
queue entry, has less hold margin, and a path out of it more. Hold repair at
FF covers the first. On the routed codebooks the queue entries keep +57.7 ps
(frozen) and +37.2 ps (compact) at FF, and the held gates' enables, whose
clock pins are early, +27.7 and +29.5 ps. ``make -C flow
lp_gate_timing-LEVEL`` reports these paths from the routed level.

The gated tree is deeper than revision B's (eight levels, 291 to 309 ps at
SS against 217 to 234 ps), so the codebook's timing views ask more hold at
its inputs. In the compact top, revision C's top reads hold misses of up to
35.8 ps at FF into the codebook's ``scan_in`` and ``req_index`` pins on those
views, which the top's fix stage mends (see "Layout" below).

Placement of the gates
^^^^^^^^^^^^^^^^^^^^^^

After global placement a flow script (``flow/gate_places.tcl``) finds every
clock gate by query, its cell being a clock gate, and the cells on its
output net. A gate that drives an SRAM goes beside that SRAM's clock pin,
and a gate that drives registers goes to the centre of its registers.
Detailed placement then legalizes it, and the clock tree is built from those
places. The SRAM pin's clock net then has one short wire, and the entry
gates stand within their 131 registers.

The same step puts each register that drives an output port beside that
port's pin. Without the load multiplexers the placer draws the queue
entries toward the crossbar, and the output registers, which read the
entries, came with them: on the first placement of the frozen codebook a
queue's output register stood 100 um from its ``ret_`` pin, and the ``ret_``
outputs missed their 211.6 ps budget by 39.7 ps at global routing. Beside
their pins they miss by 15.4 ps there, as revision A's codebook did at the
same stage, and meet at the final stage.

The picture shows the placed compact codebook with its 54 gates in red
(``make picture-gates``). The SRAM gates stand at the SRAMs' clock pins, at
the band and at the die's north and south edges, and the entry gates among
their entries in the band and bank 2's channel.

.. image:: images/vqd_codebook_compact_lp_gates.png
   :width: 500
   :alt: The placed compact codebook of revision D with its clock gates marked in red

In the compact outline the output registers now stand at the east end as
planned (x = 170 to 174 um of 176.7 um), but the queue entries still spread
over the band's eastern two thirds (their quartiles at x = 66, 108 and 149
um, against 38, 95 and 139 um in revision B). Each entry takes the 131 bits
of the return crossbar from all four banks' read registers, which stand in
the bank channels along the whole band, and the entries need 1,760 um2, more
than half of the band's sites, so the placer keeps them between the
crossbar and the output registers. "Compact outline" planned them at the
east end; that plan is not met, and placement is not fenced to force it.

Scan
^^^^

The register gates take ``scan_en`` as their test enable, so every gated
flip-flop is clocked in every shift cycle and shifts as before; the chains
group each gate's registers together as the flow groups the top's. The SRAM
gates' test enable is tied low: the SRAMs are on no chain and need no clock
in shift. In shift an SRAM gate opens only where the shifting registers make
its ``ce_in`` high, exactly the edges that act on the SRAM in revision B,
where the SRAM took every edge and ignored those without ``ce_in``. As in
revision B, the codebook's contents are not kept through a shift, and the
codebook is loaded again after test. On the return to func the gates' latches
take their functional enables in the low phase after ``scan_en`` falls, so the
first functional edge is gated by the first functional enable. ``scan_en`` is
a static test signal, held at 1 in shift and at 0 in func by the constraints,
so its paths to the gates' test pins are timed in neither mode, as its paths
to the flip-flops' SE pins are not. It must settle before the first edge of
either mode, and the control registers hold shifted data after test, so a
core reset follows test before traffic.

Reset
^^^^^

No gate opens for reset: every gated register is a data register without
reset in revision B, and an SRAM has no reset. The codebook's resets are
synchronous, from its local reset register. During a core reset that
register clears the request registers, the bank issue and read registers and
the write flags one edge after ``rst_core_n`` falls, and from then each
SRAM's ``ce_in`` and each entry gate's enable stay low, so the gates stay
closed. The held gates follow ``req_valid`` and ``req_ready``, and
``req_ready`` is cleared by the reset. The halves' gates follow the ``cbw_``
port, which has no ready, so a beat that arrives during the reset still
loads a half, as in revision B; what keeps it from the SRAMs is the write
flags, which the reset holds clear. The first access after the reset is the first request taken once
``req_ready`` rises: its grant raises ``ce_in`` in its first cycle in the
request register, the gate's latch takes it in the low phase of that cycle,
and the SRAM sees the edge at the end of it, as revision B's SRAM would act.

Power before and after
^^^^^^^^^^^^^^^^^^^^^^

An estimate from the kit's views and the workload's activity, from the
sign-off run of revision B's frozen codebook (138.8 mW, of which 80.0 mW is
the fixed 5 mW of each SRAM that the limits add):

.. list-table:: Estimated power of the codebook on the workload
   :header-rows: 1

   * - Part
     - Revision B (mW)
     - Revision D (mW)
     - Reason
   * - SRAM clock pins
     - 41.33
     - 3.43
     - each SRAM takes edges on 8.3% of cycles
   * - Queue entry flip-flops (4,192)
     - 4.84
     - 0.20
     - 1.155 uW each on every cycle (``SDFHx1``, internal power), written on
       4.2% of cycles
   * - Other gated flip-flops (198)
     - 0.23
     - 0.03
     - the held registers on a third of the cycles, the halves on none
   * - Clock tree
     - 3.04
     - about 1.3
     - the leaves behind the gates switch with their gate; the gates' own
       pins (54 gates at about 1.5 uW) count here
   * - The rest
     - 89.39
     - 89.39
     - the fixed SRAM power, the ungated registers, logic and leakage
   * - Total
     - 138.8
     - about 94
     - goal 105.0

So the codebook should come to about 94 mW in both outlines, and each top
to about 259 mW against its goal of 270.0. The estimate leaves out the
recirculating multiplexers, which revision D drops, the hold buffers that
the gated branches add, and the entries' data pins: with the clock parked
low behind a closed gate, each entry's master latch is open and follows the
crossbar, about 0.5 fJ a toggle, some 0.3 to 1.0 mW over the 4,192 entries.

Most of the saving rests on the kit's SRAM view, which charges its clock
energy on every edge whatever ``ce_in`` is. An SRAM that gated its own clock
internally would leave about 6.6 mW to save, and the codebook would stay near
132 mW. The power goals are met on the kit's view.

The sign-off runs measure 95.1 mW (frozen) and 96.0 mW (compact), with the
SRAMs' clock pins at 3.38 mW and the gates open on the workload as planned:
the SRAM gates on 8.1% of cycles (7.4% to 9.3%), the entry gates on 4.1%,
the held gates on 32.5% and the halves' gates on none (``make
gate-activity``).

Layout
^^^^^^

Kept from revision B's codebook in both outlines: the outline, the pins and
the LEF view (the flow's floorplan, macro and pin steps place them from the
same scripts, and the build compares revision D's DEF and LEF view with
revision B's), the macro places and orientations, the power grid, the spare
plan (the same module, share and third beside the arbitration's registers)
and the decap fill. Everything between is built again: synthesis,
placement, scan stitching, the clock tree, routing and repair. Without the
4,192 load multiplexers revision D's netlist starts at 36% utilization in
the outline where revision B's started at 44%, and the floorplan check holds
it to 36%.

The tops of revision D start from revision C's routed tops. Their RTL is
revision A's, and the codebook's LEF view, pins and outline are revision
B's, so no pin or wire of the top has to move, and the tops are not laid out
again. They are timed on revision D's codebook views and revision C's lane
views, and the flow's fix stage mends what misses. The frozen top reads no
miss and stays revision C's to the byte. The compact top reads hold misses
of up to 43.2 ps at FF into the codebook's pins (the worst at
``scan_in[4]``), whose hold needs rose with the codebook's deeper tree, and
the fix stage adds 81 cells (80 of them hold buffers), resizes one and moves
none. Its die, rows, pins
and every other cell stay revision C's, which the own DEF comparison holds
to an ECO's bounds (at most 150 added and 400 moved).

Checks
^^^^^^

The locked bench sees function only, and an SRAM gate left open changes no
output. In the revision D configurations the SRAM's simulation model
(``tb/fakeram_256x128_edges.sv``) fails on a clock edge without ``ce_in``, so
every bench, the locked one included, sees an SRAM clocked in a cycle that
neither reads nor writes it; a missing edge loses a read or a write, which
the benches see as wrong data. A register gate left open overwrites its
registers, which the extra bench of the codebook (``tb/vqd_gating_tb.sv``)
sees at the ports: it keeps a copy of the codebook's contents and of each
lane's returns and holds requests, queue entries and write halves for long
while others are written. ``make gating-bench-self-test`` ties each kind of
gate open in turn. Four of the five are caught. The high half's gate is not:
``high_half`` and ``write_address`` are read only in the write cycle right
after their own beat, so reloading them later changes nothing at any port or
SRAM pin, and that gate is a listed miss.

Equivalence of revision D's codebook RTL with revision B's, with the gates
taken as enables, is proved by the equivalence checker (``make
lp-equivalence``), beside sign-off's ``equiv`` and ``rtl`` on the routed
codebook. An SRAM is a box compared at its pins, and its clock pin can't be
read as an enable, so the reference takes revision D's SRAM gates on
``ce_in``; the SRAM does nothing on an edge without ``ce_in``, so that gate
changes no state of it. The checker's rule against clock pulses that the
reference lacks is off in that proof, since it finds no partner for the SRAM
gates; the gates are the kit's latch-based cells.

Assembler
---------

The assembler keeps one vector for each band. The first vector of a pair
waits there, and the second forms a beat with it: bits 127:0 hold the first,
bits 255:128 the second, ``vec_tdest`` the band and ``vec_tlast`` the
band-last flag of the second. Beats of one band leave in order, and beats of
different bands may interleave in any order. A two-entry output slice drives
the port, and ``vec_tready`` reaches its load enables through the slice's
clock gates.

``ret_ready`` is a register of the assembler. It is high when the lane's input
register will be free at the next edge, that is when the register is empty or
holds the first vector of a pair, which moves to its holding register in that
cycle. A lane returns at most two vectors in three cycles, and the assembler
sends one beat a cycle while pairs wait and ``vec_tready`` stays high.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup and hold uncertainty
     - Domain
   * - ``clk_core``
     - 1.0416 ns (960 MHz)
     - 30 ps and 8 ps
     - everything but the FIFO's write side
   * - ``clk_fab``
     - 1.25 ns (800 MHz)
     - 25 ps and 8 ps
     - FIFO write side and ``bs_tready``

The clocks are asynchronous. The only crossings are the FIFO's Gray
pointers, its data words (qualified by the synchronized write pointer), the
reset handshake flags and the resets. Each is bounded by a maximum delay of
1.0 ns. In the ``shift`` mode both clock ports run at 100 MHz with
``scan_en`` held at 1.

Either clock may run at any period at or above its period in the table, at
any ratio and phase to the other. The rates under "Rates" are those at 960
and 800 MHz. Outside the window in which both clocks must run (see
"Resets"), either clock may stop low and start again.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are asynchronous and active low. Each enters
logic only through a ``vqd_reset_sync`` of two flip-flops in the receiving
domain, which synchronizes assertion as well as release. There are three:
``u_rst_core_sync`` (``rst_core_n`` in clk_core), ``u_rst_fab_sync``
(``rst_fab_n`` in clk_fab) and ``u_rst_core_fab_sync`` (``rst_core_n`` in
clk_fab). All other registers use synchronous reset. Both clocks must run
while either reset is asserted and until ``bs_tready`` opens again. At
power-up both resets are asserted together. ``rst_core_n`` alone resets the
decoder only from a known state. From an unknown one, ``held``, ``waiting``
and ``flush`` keep each other unknown in a four-state simulation, and
``bs_tready`` and the error flags stay unknown.

The FIFO's two sides run a four-phase handshake. The write side raises
``held`` when either reset reaches it, and ``bs_tready`` closes at the same
clk_fab edge. The read side, seeing ``held``, drops every word by copying the
synchronized write pointer, and raises ``flush``. Seeing ``flush``, the write
side sets its pointer to zero. It lowers ``held`` once its reset has ended,
and the read side ends its flush two cycles after it sees ``held`` low, so
that it has copied the zeroed pointer. ``bs_tready`` opens at the clk_fab
edge after the write side sees ``flush`` low. A new request of the write side
waits for that last phase, so that every fall of ``held`` reaches the read
side. When both resets reach the write side together, it raises ``held`` at
once, which also settles an unknown start state. A pointer therefore changes
only while the other side is not sampling it.

The parser takes ``flush`` as its stream reset. It never sees a raw reset.

.. list-table:: Reset registers of the top
   :header-rows: 1

   * - Register
     - Domain
     - Function
   * - ``core_reset``
     - clk_core
     - set while the synchronized ``rst_core_n`` is low and ``held`` or
       ``flush`` is seen, cleared when it is high
   * - ``lane_rst_n[l]``, ``codebook_rst_n``
     - clk_core
     - ``rst_core_n`` of each partition, one register after ``core_reset``
   * - ``parser_reset``, ``splitter_reset``, ``assembler_reset``
     - clk_core
     - two registers after ``core_reset``, so that the top's units and the
       partitions (whose own input register is the second stage) take and
       leave reset at the same edge; ``assembler_reset`` also resets the
       assembler's port, ``vec_tvalid`` with it, and ``parser_reset`` the
       ``err_`` flags
   * - ``held``, ``waiting``, ``zeroed``, ``open``
     - clk_fab
     - write side of the handshake
   * - ``flush``
     - clk_core
     - read side of the handshake, high from the first cycle of a hold or a
       core reset until two cycles after both have ended

Core reset
~~~~~~~~~~

A core reset first closes ``bs_tready``: ``u_rst_core_fab_sync`` raises
``held`` at a clk_fab edge. The core logic enters reset only when the
synchronized core reset meets ``held`` or ``flush`` in clk_core, so the read
side drops the FIFO's words and the core logic resets after ``bs_tready`` has
closed. ``vec_tvalid`` and the ``err_`` flags take their reset with the
top's other units, two registers after ``core_reset``, and no core register
takes a reset from any other path, so the whole core resets or none of it
does. Every core register, the partitions' included, takes one reset edge.
The codebook SRAMs are not cleared.

Fab reset
~~~~~~~~~

A fab reset alone closes ``bs_tready`` and makes the read side flush the
FIFO. The parser drops the packet that it was reading, without setting
``err_packet``, and returns to its header state. If a frame is open, the
parser waits until the splitter has delivered the words that it holds and
then passes each band without its
band-last word a zero word marked band-last, one a cycle, each to a band whose
substream shows ``sub_ready``, lowest band first. It sets
``err_stream_reset`` with the first such word. Choosing only ready substreams
keeps the lanes free of deadlock, since a lane that is held for bits has a
substream with room. Codebook contents, lane configuration and vectors in
flight are kept. A configuration word that the parser has read when the fab
reset arrives is passed to the lanes whole, and all 16 bands of that frame are
then ended short.

Minimum lengths
~~~~~~~~~~~~~~~

In the bounds below ``d`` is the 1.0 ns bound on every
crossing and on the wire from a reset port to its synchronizer, ``Tf`` the
clk_fab period and ``Tc`` the clk_core period. A two-flop synchronizer changes
its output more than one and at most three periods of its own clock after its
input changes (the third period covers a first stage that resolves to the old
value).

A core reset takes effect in the core only if the synchronized ``rst_core_n``
is still low when ``held`` or ``flush`` reaches clk_core. That output falls no
earlier than one ``Tc`` after ``rst_core_n`` rises.

.. list-table:: Worst case from the fall of rst_core_n
   :header-rows: 1

   * - Step
     - Write side idle
     - Write side ending an earlier reset
   * - synchronizer in clk_fab asserted
     - d + 3 Tf
     - d + 3 Tf
   * - ``held`` high, ``bs_tready`` low
     - d + 4 Tf
     - after the read side's flush has ended and been seen, at most
       2d + 4 Tf + 3 Tc
   * - ``held`` seen in clk_core
     - 2d + 4 Tf + 3 Tc
     - 3d + 4 Tf + 6 Tc
   * - ``core_reset`` set
     - 2d + 4 Tf + 4 Tc
     - 3d + 4 Tf + 7 Tc
   * - required length of ``rst_core_n``
     - 2d + 4 Tf + 3 Tc (10.1 ns)
     - 3d + 4 Tf + 6 Tc (14.3 ns)

When both resets are asserted while the FIFO is still ending an earlier
reset, the write side raises ``held`` at once. A flush that the read side had
just ended then starts again, and its end must have passed the clk_fab
synchronizer before the write side lowers ``held``. This needs the later of
the two assertions to precede the later release by 3d + 6 Tf + 4 Tc (14.7 ns).

After ``core_reset`` is set, the reset reaches the partition logic through
the partition reset register and the partition's own input register, and the
top's units through two matching registers. These stages add latency but no
length, because one cycle of ``core_reset`` gives every register one reset
edge, and each clock gate opens during its domain's reset.

A fab reset alone needs only to be taken by ``u_rst_fab_sync`` at one clean
edge. The handshake then completes by itself, and a fab reset that arrives
while the FIFO is ending an earlier reset is remembered and run after it.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Length
     - At 800 MHz and 960 MHz
   * - ``rst_core_n``, alone or with ``rst_fab_n``
     - 8 clk_fab cycles plus 7 clk_core cycles
     - 17.3 ns
   * - ``rst_fab_n`` alone
     - 2 clk_fab cycles
     - 2.5 ns
   * - both together
     - the later assertion precedes the later release by 8 clk_fab cycles
       plus 7 clk_core cycles
     - 17.3 ns

The cycle counts cover the bounds above for any clocks whose periods are at
least ``d``. A ``rst_core_n`` shorter than its minimum may be ignored, may
act as a fab reset, or may act as a core reset, and never resets part of the
core alone. A ``rst_fab_n`` shorter than its minimum may be ignored or may
act as a fab reset. Both resets together below their minimum can corrupt the
FIFO.

Latency
~~~~~~~

.. list-table:: Worst case at the ports
   :header-rows: 1

   * - Event
     - Bound
     - At 800 MHz and 960 MHz
   * - ``bs_tready`` low after either reset falls
     - d + 4 Tf
     - 6.0 ns
   * - ``vec_tvalid`` and ``err_`` flags low after an isolated
       ``rst_core_n`` falls
     - 2d + 4 Tf + 7 Tc
     - 14.3 ns
   * - ``bs_tready`` high after an isolated reset rises
     - 3d + 8 Tf + 5 Tc
     - 18.2 ns

When a reset arrives while the FIFO is still ending an earlier one,
``bs_tready`` opens later, and ``vec_tvalid`` and the flags fall within
3d + 4 Tf + 10 Tc (18.4 ns). The DMA waits for ``bs_tready``, and a word offered in its
first cycle is taken.

Recovery of the stream
~~~~~~~~~~~~~~~~~~~~~~

A reset of the decoder ends the transfer on ``bs_`` as a reset of the
stream (``ARESETn``) would. The DMA abandons the word that it offered and
may drop ``bs_tvalid``, and it restarts at a packet boundary once
``bs_tready`` opens. It sends again every codebook-load packet that had a
word among the last ten words that ``bs_tready`` took before it closed,
since the reset can drop that many:

- up to eight in the input register and the FIFO together, the most that
  ``bs_tready`` lets in,
- one in the read side's word register,
- a codebook-load header that the parser holds while it waits for the
  decoder to be idle.

A vector is written whole at its second beat, so a codebook-load packet cut
by a reset leaves each of its vectors either old or new.

After a core reset the decoder holds no frame, configuration or vector in
flight, and the error flags are clear. The codebook SRAMs keep their
contents. After the codebook-load packets, the DMA sends a configuration
packet and the frame from its first data packet. The NPU discards the
vectors that it received of the cut frame.

After a fab reset alone the core keeps its configuration, its codebook and the
vectors already decoded. The lanes decode the ended bands to their full
length, taking zeros past the last word, so the rest of the cut frame still
arrives on ``vec_``, with ``err_underrun`` set for each band that ran out of
bits and ``err_stream_reset`` set. The cut frame cannot be resumed. After
the codebook-load packets, the DMA sends the configuration of the next frame
and its data. That configuration waits in the lanes' pending registers until
the cut frame ends. A fab reset between frames ends no band and leaves
``err_stream_reset`` clear.

Ports
-----

The ports of every level are given in the interface manual
(Geyserite-VQD interface manual, "Ports"). Every partition output comes
straight from a register, and every partition input reaches a register
through a few gates at most, so paths across the top are register to
register.

Floorplan
---------

The outline follows the data flow from west to east. The lanes are stacked
from north to south behind a west strip that holds the bitstream pins, the
FIFO, the parser and the splitter. The codebook stands east of the lanes with
``req_`` on its west edge and ``ret_`` on its east edge, and the east strip
holds the assembler and the ``vec_`` pins. Clocks, resets, scan and the error
flags are on the south edge, each partition's scan pins below it. Channels
between partitions are at most 12 um wide.

.. list-table:: Outlines, fixed at RTL freeze (utilization from the floorplan check)
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Starting utilization
     - Macros
   * - ``vqd_lane``
     - 127.872 x 43.200
     - (0.540, 0) to (127.332, 43.200)
     - 45.8% (target 46%)
     - four 128 x 64 SRAMs upright on the south edge in two mirrored pairs
       (R0 and MY), back to back, at a third and two thirds of the width
   * - ``vqd_codebook``
     - 163.296 x 200.880
     - (0.540, 0) to (162.756, 200.880)
     - 43.8% (target 44%)
     - sixteen 256 x 128 SRAMs in a north and a south row, flush with the
       edges, mirrored in pairs (MY and R0) so that pins face the channels
   * - ``vqd_top``
     - 419.040 x 209.520 (2:1)
     - (0.540, 0) to (418.500, 209.520)
     - 
     - four lanes and the codebook

Utilization is the standard-cell area over the core less the macros and their
1.08 um halos. Partition heights are multiples of 2.16 um, and the partitions
sit on a 0.432 by 2.16 um grid in the top, where site, row, M4 and M5 tracks
repeat.

ASAP7 fixes the direction of fins and gates, so a macro may be placed only in
R0, R180, MX or MY. The plan turned the lane SRAMs by 90 degrees to lie along
the slab's south edge, which would also have turned their M4 pins and supply
stripes against M4's direction. They stand upright instead, 33.6 um high in
the 43.2 um slab.

The codebook is 200.9 um high, about 9 um less than the top, so that a channel
of 8.64 um runs along its south edge. The top has only the vertical M7 above
the partitions, and this channel carries the clock, reset, scan and status
wires between the west side and the east strip.

Each partition's width comes from its frozen netlist: the cell area, with
every flip-flop at its scan twin's size, at the starting utilization, plus the
macros and their halos, over the fixed height, rounded up to the partition
grid. The heights are the plan's: 43.2 um for a lane, which holds the 33.6 um
SRAMs and a band of logic above them, and 200.88 um for the codebook, whose
two rows of 84 um SRAMs leave a 32.9 um band for the crossbar and return
queues. The top is 8.64 um higher than the codebook, for the south channel,
and twice as wide as high. The four lanes and their three 10.8 um channels
take 205.2 um of that height.

The plan sized the lane slab for 24,000 cells as 205 x 43 um. The frozen lane
has 11,439 cells at synthesis, so at 46% it is 127.9 um wide (see "Cell
counts" for why the lane is half its estimate).

The top's outline is set by its height and the 2:1 aspect ratio. The height is
the codebook's 200.88 um, two rows of 84 um SRAMs and the 32.9 um crossbar
band between them, plus the 8.64 um south channel, so the top is 209.52 um
high and therefore 419.04 um wide. The west strip (9.07 um), the lanes
(127.87 um), one 10.8 um channel and the codebook (163.30 um) take 311.0 um of
that width, and the east strip takes the remaining 108.0 um, where the plan
had 18 um. It holds the assembler's 3,100 flip-flops and the ``vec_`` pins in
1,830 um2 of cells, 8% of its core (design review DR-10 feared 84%), in the
routed top of commit ``67e3576``.

.. list-table:: Smaller outlines for a derivative (the first an estimate, not laid out)
   :header-rows: 1

   * - Outline
     - Size (um)
     - Area
     - What it costs
   * - Frozen
     - 419.04 x 209.52
     - 87,797 um2
     -
   * - Aspect ratio relaxed, partitions reused
     - about 340 x 209.52
     - about 71,200 um2 (19% less)
     - the chip accepts an outline of about 1.6:1. The hardened partitions,
       their views and the west side are reused as they are, and only the
       east strip (about 15 um for the assembler at 60% and a 10.8 um channel)
       and the top's floorplan, grid and routing are redone
   * - 2:1 kept, lower codebook
     - 388.8 x 194.4
     - 75,583 um2 (14% less)
     - built as the compact outline (below): the crossbar band shrinks from
       32.9 to 17.8 um, so the crossbar and return queues spread into the
       channels between the SRAM pairs, and the hardened lanes keep their
       43.2 um with 6.48 um channels. The codebook and the top get a new
       floorplan and a new sign-off

Every revision keeps the frozen outline, because the partitions are hardened
and signed off on it and the ECOs must not move it. A derivative with a
smaller outline is a new floorplan; the second row is built beside the frozen
outline as the compact outline.

Since RTL freeze the widths stand in the flow's floorplan settings instead of
being derived at each run, so that an ECO's cells don't move an outline. The
floorplan step still derives the width and reports it beside the fixed one,
and the floorplan check holds the starting utilization to its target within
one point.

Compact outline
~~~~~~~~~~~~~~~

The compact outline is a derivative of the same design, every revision, in a
2:1 outline of at most 76,000 um2. The RTL, the function and every target are
those of the frozen outline, which stays buildable beside it. It reuses the
hardened lanes as they are (outline, views and revision B's ECO) and lowers
the codebook; the top's floorplan is redone around them. The flow builds it
with the outline setting ``OUTLINE=compact``, in folders of its own.

.. list-table:: Compact outline
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
     - Derivation
   * - ``vqd_lane``
     - 127.872 x 43.200
     - 5,524
     - the frozen lane, its views and its revision B, unchanged
   * - ``vqd_codebook`` (compact)
     - 176.688 x 185.760
     - 32,822 (at most 33,150)
     - two rows of 84 um SRAMs and a 17.76 um band between them; the width
       is the derivation's at 44% (43.6% by the floorplan step)
   * - ``vqd_top`` (compact)
     - 388.800 x 194.400 (2:1)
     - 75,583 (at most 76,000; frozen 87,797)
     - the codebook over the 8.64 um south channel

The height comes first. The top's outline must lie on the 2.16 um partition
grid, and 194.4 um is the highest such height whose 2:1 outline stays within
76,000 um2 (90 steps of the grid); 196.56 um would give 77,271 um2. Less the 8.64 um
south channel, the codebook is 185.76 um high, and its two SRAM rows of 84 um
leave a band of 17.76 um between them, against 32.88 um in the frozen
codebook.

The codebook's width follows from the frozen netlist as in the frozen
outline: 3,502 um2 of cells with every flip-flop at its scan twin's size, at
44%, plus the sixteen SRAMs and their halos, over the lower height, rounded up
to the partition grid. The lower band costs sites that the wider channels
between the SRAM pairs give back, so the area stays within 1% of the frozen
codebook's (32,803 um2) and within the limit. Each of the four channels where a
bank's SRAM pins face each other is 8.316 um wide, against 5.67 um, and each
end keeps half a channel.

.. list-table:: Where the compact codebook's free sites lie (core less SRAMs
   and halos, estimate)
   :header-rows: 1

   * - Region
     - Compact (um2)
     - Frozen (um2)
   * - band between the SRAM rows
     - about 2,740 (35%)
     - about 4,980 (63%)
   * - four bank channels, both rows
     - about 4,080 (52%)
     - about 2,330 (29%)
   * - half channels at the west and east ends
     - about 1,020 (13%)
     - about 580 (7%)

The groups of the netlist clustering study (see "Netlist clustering") are
placed from their ties before the outline is fixed:

* The request registers and the arbitration (1,391 cells) tie to ``req_`` on
  the west edge and to the address pins of all sixteen SRAMs: the west end
  of the band, spreading into bank 0's channel. The arbiter of revision B
  replaces logic of this group, so the ECO room of each request register
  and bank write flag stands here.
* The write-data registers (``low_half`` and ``high_half``) tie to ``cbw_``,
  which faces the middle lane channel, and to the data pins of all sixteen
  SRAMs: the band, west of its middle.
* Each bank's read registers and its part of the return crossbar (two
  clusters, 1,100 and 2,260 cells) tie to the read data of that bank's four
  SRAMs, whose pins face the bank's channel: that channel, north and south
  of the band. This is the spread into the channels that the lower band
  asks for.
* The return queues (fourteen clusters, about 4,300 cells) tie only to
  ``ret_``, 532 pins over 80 um in the middle of the east edge: the east
  part of the band and the east half channel, and, for what does not fit,
  bank 3's channel. Their output registers, which drive the ports, belong
  nearest the pins.

The return queues' registers alone take about 1,760 um2 of the 3,502 um2 of
cells at synthesis (four queues of 1,073 entry and control flip-flops and 131
output registers), more than half of the band's sites, so the queues must
reach into the channels whatever the crossbar does. Placement is not fenced:
the placer's density sets how far the groups spread. On the built codebook
the bank registers and the write-data registers stand where the list puts
them, but the return queues' entries spread over the whole band and only
their output registers stand at the east end (run record "Compact outline").
Revision D's codebook, laid out again, puts its output registers beside the
``ret_`` pins, and its entries still spread (see "Clock gating in revision
D").
The codebook places at a density of 0.68 where the frozen one takes 0.60,
which keeps the crossbar out of the far ends of the bank channels.

In the top, from west to east: the west strip (9.072 um) with the ``bs_``
pins, the FIFO, the parser and the splitter; the four lanes stacked from the
north edge at y = 151.2, 101.52, 51.84 and 2.16 um with 6.48 um channels,
the south lane 2.16 um above the south edge; a 10.8 um channel; the codebook at
(147.744, 8.64); and the east strip, 64.368 um wide, with the assembler and
the ``vec_`` pins. Each lane's index port faces its request slice on the
codebook's west edge across the 10.8 um channel, as in the frozen outline, and
the write port faces the channel between lanes 1 and 2.

The south lane blocks its part of the south edge up to M6, so the south pins
move off it: the clocks, resets, ``scan_en`` and the FIFO's two chains in the
west strip (0.3 to 8.8 um), the lanes' 40 chains in the channel between the
lanes and the codebook and just east of it (137.2 to 160.0 um), the
codebook's ten chains below it (200 to 272 um), the top's own seven chains
(330 to 360 um) and the error flags (365 to 386.8 um) below the east strip.
A lane's clock, reset, ``scan_en`` and scan pins stand on its west edge, with
the ``sub_`` and ``cfg_`` pins, so the lanes' scan wires run from the west
strip through the lane channels and the 2.16 um gap east to that group. In the
flow's own constraints, which time scan at the functional clock, these wires
of up to 330 um read about 140 ps short at global routing and take repeaters;
sign-off cuts scan setup in ``func`` and times it in ``shift``. A third of the M7 tracks is left to the chip's
NoC over the whole outline, as before, and the IR budget is split as in the
frozen outline (the top's grid 2%, each partition 1%). Port-register skew is
held to sign-off's limit, 5% of the ``clk_core`` period (52.1 ps), as in the
frozen outline.

The plan was reviewed before layout; the findings are rows of the design
review record (DR-19 on). The run record "Compact outline" gives the
attempts at placement and global routing and what each changed.

Layers and power
~~~~~~~~~~~~~~~~

Partitions use M1 to M6: M1 and M2 carry the rails and M1 the cell pins,
signals route on M2 to M6 and clocks on M4 to M6, and the supply pins come
out on M6. The top uses M1 to M7 in the same way, and a third of the M7 tracks over the whole outline (50 of
every 150) is blocked for the chip's NoC links. The top's M7 straps run in the
remaining tracks. The SRAMs get M5 and M6 straps joined to their M4 supply
pins. The M5 and M6 straps of both partitions stand at a 2.7 um pitch, half
the kit's: the codebook's sixteen SRAMs draw 80 mW, and at 5.4 um only one or
two straps of each net crossed a lane SRAM, where the lane's drop reached
0.99% of its 1% share. The grid sets none of its vias where a landing would
stand closer to a macro's signal pin than the kit's line-end spacing of
40 nm along the track (M4.S.2 to M7.S.2, and M4.S.3 to M7.S.3 for tips on
the tracks beside it): the pin is fixed, and the router's wire on it starts
at the pin's edge. An SRAM's M4 supply bars end 24 nm inside its pin edge,
so this takes out the VIA45s of a strap that passes over a pin column; in
the compact codebook one M5 strap passes over the east pin column of bank
1's SRAMs 0 and 2 and keeps none of its 200 vias there, and the frozen
codebook, the lane and the tops lose none.

Scan
~~~~

Synthesis maps every flip-flop to a DFFHQN cell, and the flow swaps each for
the SDFH cell of the same drive and threshold after the floorplan. After
global placement the flip-flops of each clock are ordered along a Hilbert
curve and cut into equal chains of at most 600, one for each scan port that
the level gives that clock. The flip-flops behind one clock gate stay
together on the curve, in the order of their groups' centres: a shift path
from one gate's subtree to another's carries about 15 ps more skew than one
within a subtree, with no logic to cover it, and at the top 358 of the 503
endpoints that needed hold repair at global routing were such paths. A chain
runs toward its ``scan_out`` pin and ends at the member nearest that pin that
is not a synchronizer's first stage. At the top each chain begins and ends on
registers that the functional ports already reach (``vec_*``, ``err_*`` and
``bs_t*``), the nearest to its scan pins: a chain's ends are port registers,
and with the gate-grouped order chain 2 began on ``u_parser.entries[11]``,
behind the parser's counter gate, which the tree clocks 45 ps after the mean
arrival at SS. The ``scan_en`` port drives at most 24
pins, and the buffer tree behind it is built by slew; the floorplan check
holds every ``scan_en`` net to 64 pins (the codebook's widest has 64). The SDFH cells have an inverting output, so each chain inverts
at every stage. The top's ``clk_fab`` registers (614 flip-flops) take two
chains.

Spare cells
~~~~~~~~~~~

Every level carries spare cells, so that a late logic change can be made
in metal alone once the base layers are fixed. They come in modules of
twelve LVT cells with two tie cells, from which a small fix of this design
can be built:

.. list-table:: Spare module
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``SDFHx1``
     - 1
     - a register, also on a scan chain
   * - ``NAND2x1``, ``NOR2x1``, ``NOR3x1``
     - 1, 2, 1
     - decodes and compares
   * - ``AOI21x1``, ``OAI21x1``
     - 1, 1
     - compares and enables
   * - ``AOI22x1``
     - 1
     - a 2:1 multiplexer with an inverter, since the kit has no multiplexer cell
   * - ``XNOR2x1``
     - 1
     - equality, or XOR with an inverter
   * - ``INVx2``, ``BUFx4``
     - 2, 1
     - polarity and a load of up to four registers
   * - ``TIELOx1``
     - 2
     - ties

Every input of a spare cell, the flip-flop's ``CLK``, ``D``, ``SI`` and ``SE``
included, is tied low, and every output is left open. The module has 28
inputs, and a tie cell drives at most 16 of them, so the first tie carries 16
and the second 12. The kit's tie cells have no load or fanout limit, and the
tie nets are a few microns long. A module is 6.10 um of row (1.65 um2).

A level gets ``ceil(0.015 * N / 12)`` modules, where ``N`` is its number of
logic cells after detailed placement, so the spares are about 1.5% of its
cells. About a third of them (rounded) stand beside the logic that revision B
changed, where a later change of the same kind is most likely, and the rest on
a square grid over the free sites of the standard-cell area.

.. list-table:: Spare modules by level
   :header-rows: 1

   * - Level
     - Logic cells
     - Modules (cells)
     - Beside revision B's logic
   * - Lane
     - 12,173
     - 16 (192)
     - 5, at ``u_stage2.rate3``, ``base_from_update3`` and ``u_stage3.update``
   * - Codebook (frozen, compact)
     - 20,610 and 21,230
     - 26 and 27 (312 and 324)
     - 9, at the request registers and bank write selects around the arbiters
   * - Top (frozen, compact)
     - 13,165 and 13,157
     - 17 (204)
     - none, since revision B changes no top logic

The lane's modules add 26.4 um2, half a point of utilization. The targets
are cut into equal groups along x, and each dense module stands at the
target cell nearest its group's centroid, so that a group that spans two
clusters still puts its module beside a target. The uniform modules are
placed so that the logic cell farthest from any module is as near as their
count allows. The first place is the core's centre, and each next one the
logic cell farthest from all places so far (with the dense modules counted
as places). Twenty rounds then move each place to the middle of the box of
the logic cells that it serves. After each round the places are snapped to
distinct tiles of a grid of an eighth of the pitch ``sqrt(A / M)``, for a
core area ``A`` and ``M`` uniform modules, which have three module widths
of free sites in the tile and its eight neighbours. The best snapped round
is kept. The floorplan check holds every logic cell to one pitch from a
module with unused cells. On the routed levels of ``make signoff`` at
``50c8392``, the farthest logic cell was 13.7 um from a module at the lane
(pitch 22.3 um), 31.1 um at the codebook (43.8 um), 31.4 um at the compact
codebook (42.6 um), 51.8 um at the top (71.8 um) and 54.7 um at the compact
top (66.6 um). The plan before, which thinned an evenly spaced grid to
``M`` tiles, left logic cells up to 39.5 um from a module at the codebook
against a pitch of 35.4 um (where a fault since mended had planned all 26
modules on the grid), and 69.7 um at the compact top against 66.6 um.

The spares are placed by a stage of their own after detailed placement and
its setup repair, before the clock tree. A script reads the rows and the
placed cells, finds the free runs of sites and puts each cell in the run
nearest its module's place, with the row's orientation. The ECO room beside
the registers that revision B rewires stays free. Placing them there, and not
into the free sites after routing, lets the tree, repair and the router see
them: no placed cell moves, the tie nets are routed with the rest, and the
fill can't take their sites. Later legalization may move a spare like any
other cell. The gates, ties and tie nets are marked ``dont_touch``, so that
repair neither sizes nor buffers them. The flip-flop is not, because the tree
builder stops on a ``dont_touch`` register.

A metal-only change may rewire M2 to M6 and the vias V1 to V5 in a
partition, and M7 and V6 as well at the top. The router draws no M1 wire, and
a V1 via's M1 enclosure lies inside the cell pin that it lands on, so the M1
and V0 masks and everything below stay those of the cells, with the base
layers. A spare gate is used by
moving its inputs from the tie net onto logic nets and giving its output a
net. A spare flip-flop joins a clock by moving ``CLK`` from the tie net onto
the nearest leaf net of its clock's tree whose driver has room for one more
sink, and ``SE`` onto the nearest net of the ``scan_en`` tree of the right
polarity. It joins a chain after the member nearest to it: it takes the net
that fed the next member's ``SI``, and its ``QN`` drives that ``SI``. The
flow's ECO stage makes these joins for new flip-flops, and a metal-only
change makes the same ones on a spare.

Revision C uses seven spare cells of the two lane modules nearest the rate
and count registers. ``NOR3x1``, ``XNOR2x1``, ``NOR2x1``, ``AOI21x1`` and
``INVx2`` form the three rate classes from bits 6 to 4 of the next use count,
and the twelve rate registers move onto them. The four copies of each rate
bit span 82 um of the lane, so the two NOR outputs drive them through a
``BUFx4`` each, the second from the next module. Unbuffered, those classes
kept their setup margin at SS only up to about 23 fF of wire, against the
15 fF that revision B's class nets carry.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The fill of every level places the kit's decap cells (``DECAPx10``, ``x6``,
``x4``, ``x2`` and ``x1``, of the threshold voltage of their neighbours)
ahead of detailed routing, widest first, so that they take every gap that
holds one. Fillers close the gaps that are left. The router then sees the
decaps' M1 and keeps clear of it. Where an ECO's new cell takes a fill site,
the start's fill goes back around it and fillers close the rest, since decap
cells added after routing could break spacing to the wires. The kit has no
timing or power view of the decap cells, so the power figure of sign-off
counts none of their leakage. Their leakage was estimated from the kit's cell
netlists and models at each corner, and each level's decap area and the
leakage that it adds are given with the sign-off results.

Clock trees and routing
~~~~~~~~~~~~~~~~~~~~~~~

Each partition's tree is built from LVT buffers, with a slew aim of 45 ps at
SS and a skew limit of 20 ps. The tree builder prices the clock wires by the
layers that they will be routed on (M4 to M6); the flow's request to price
them on M5 is not taken. The SRAM clock pins are taken off before the tree is
built, since the tree builder would put them on a tree of their own, and each
SRAM then gets its own BUFx8 on the register tree's leaf level. Hanging the
SRAM pins directly on a leaf made that leaf 90 ps late. The top's tree is
built on the partitions' routed views, so their insertion delays count in its
balance. Port buffers follow the tree, and setup and hold are repaired with a
hold margin of 10 ps, which leaves room for hold that flat timing may read
lower than a block timed alone (in the last whole runs it read the same). Hold
is repaired to the margin and no further. The repairs after the tree estimate
wires from the kit's extraction rules. On the platform's layer values alone,
hold from the codebook into the assembler read about 15 ps short at global
routing.
After setup repair at global routing, a flip-flop that legalization has left
more than 25 um from its leaf buffer moves to the nearest leaf of the same
ungated tree, before hold repair. In the codebook, upsized bank registers
packed between the SRAMs were moved up to 80 um, and the slew at their clock
pins reached 57.4 ps at TT, close to the limit of 60 ps (62.3 ps when the tree
aimed at 35 ps).

Global routing must end without overflow, and slew and load are repaired there
with margins before timing. From global routing until the nets are routed an
M5 blockage lies over each SRAM pin column, because vias from M5 onto the
narrow M4 pins broke the end-of-line rule against the macros' M4 obstruction. Each partition's LEF
view is cut to the die and opened over its south M5 pins, so that the top's
wires reach them. Every metal and via shape of the partition's layout that
reaches beyond the die is blocked in the view as drawn: the M1 and M2 rails
on the north and south edges stand 9 nm outside, and the grid's via stacks
on them reach 17 nm on M3 and 23 nm on M5, so the top's wires keep their
spacing to them. The top's own view blocks its shapes beyond its die in the
same way. Timing views are written one corner to a session from the
constraints without ``set_driving_cell``.

Model checking
--------------

Two Murphi models run with ``make model``, outside CI. The codebook model has
two lanes, two banks, return queues of two entries and a bank latency of
three cycles, the smallest at which one lane has two reads in the banks at
once. It checks ownership of queue entries and credits, the vector that each
request returns, per-lane order and deadlock. The lane model checks, cycle by
cycle with free holds, that symbol ``n``'s compares see exactly the updates up
to ``n - 2`` and its adaptation base exactly those up to ``n - 1``, and, with
two lanes of four substreams and three-word buffers fed in the stream order
of the hold test, that no renormalization reads past its buffer and no state
deadlocks. Each model fails, as it should, on variants with a fault removed:
no credit check, uneven bank latency, a write that leaves its bank free, a
dropped losing request, each of the three bypasses removed, bypass selects or
the SRAM write not held during a hold, one-word buffers, and band-by-band word
order. The models leave out the arithmetic of the range coder and the CDF,
the context function, shifts between none and the largest, resets, the
pending configuration and the index FIFO, whose holds are drawn at random.

Writing the models settled these points:

* The S1 bypass covers a read at the edge of the write to the same context,
  so the result does not depend on what the SRAM returns then. The bypass
  selects and the update register hold with the stages.
* A buffer word is freed by the refill in S1, which a hold stops. One buffer
  word for each substream deadlocks, two are enough to avoid deadlock, and
  the third absorbs the drift between lanes.
* Under fixed priority lane 0 waits at most one cycle (for a write) and, with
  two lanes, lane 1 at most two. With three lanes, lanes 0 and 1 alternating on
  one bank hold lane 2 off for as long as they have credits.
* A hold register loaded from the bit counts after the edge, which tests the
  substream in S0 one symbol later than the hold rule, is also free of
  overrun and deadlock, because that substream's next symbol comes three
  symbols later. The RTL applies the hold rule exactly.

Revision B
~~~~~~~~~~

Both models take a revision switch, and the revision A runs above are
unchanged by it.

In the lane model each CDF word carries its context's use count beside the
version. The count takes the S1 bypass (symbol ``n - 3``'s write at the read
edge) and the S2 bypass (symbol ``n - 2``'s registered update) with the
frequencies. In S2 symbol ``n``'s own use is added to symbol ``n - 1``'s
count, taken from the count register at the S2 to S3 boundary, when the two
symbols share the context, and to the bypassed count otherwise. A fourth
context compare, of S1 against S2, is made a cycle ahead for that choice and
held with the stages. The sum loads the count register and its class the
rate register. S3 writes the count with the CDF, and the update register
passes it on to the later bypasses. A shadow count of every context's uses is
kept beside the pipeline. In every cycle in which symbol ``n`` is in S3 and
the lane is not held, the rate register must hold the class of the uses up to
and including ``n`` and the count register that number. At the end of the
band every SRAM count must equal its shadow count. The holds are free, as in
revision A.

The counts use the design's steps at 8 and 64 uses and saturate at 64, so no
scaling argument is needed. A band has 17 symbols per substream (68 in lane
order) on three contexts, so that one context can pass both steps and stay
saturated. Three contexts are enough because every combination of the four
compares made in one cycle (S0, S1 and S2 against S3, and S1 against S2) can
occur with three. The bit buffers do not change in revision B, and the word
part is not run again.

In the codebook model the arbiter keeps a 2-bit wait count for each lane,
which counts the cycles that the lane's request has waited and is cleared
when no request waits. The lanes are ordered by count and then by lane
number, once for all banks, and each bank grants the first of the lanes that
target it. The request register takes a request only with a return-queue
entry reserved, so a request's wait starts in the first cycle in which its
register is valid. The model also keeps every request's true wait. At each
grant no other request for that bank may have begun to wait earlier, or in
the same cycle from a lower lane, and no request may ever wait more than three
cycles.

Four lanes share one bank, which is the worst case of the bound. With two
banks even three lanes ran past five minutes, so the model has one bank. The
drain check of deadlock runs on one thread and takes the four-lane model past
five minutes. It therefore runs with three lanes, and the four-lane run keeps
the verifier's check for a state without a successor together with the
three-cycle bound, which empties every request register. The lanes present no
index from a vector's first beat until its second beat has been taken, which
the parser's load rule gives, and the model checks that no request then meets
a write.

.. list-table:: Revision B runs
   :header-rows: 1

   * - Run
     - Size
     - Result
     - States
     - Time
   * - ``codebook_b``
     - four lanes on one bank, return queues of two, no drain check
     - pass
     - 322,198
     - 99 s
   * - ``codebook_b_drains``
     - three lanes on one bank, with the drain check
     - pass
     - 16,886
     - 6 s
   * - ``lane_b``
     - three contexts, 17 symbols per substream
     - pass
     - 3,792,741
     - 29 s

Figures are from one ``make model`` run of the models at commit ``83fbee3``
on four threads, with other work on the machine. Every variant below failed
within 4 s.

The models found the following:

* With four lanes on one bank no request waits more than three cycles, and
  three is reached: when the four lanes' requests begin to wait in one cycle,
  lane 3 is granted in the third cycle after. Lane 0, which waited at most
  one cycle under fixed priority, can now wait three.
* The bound holds only while no request meets a write. A request taken at the
  edge that takes a vector's second beat waits a cycle for the write. When
  all four lanes present an index of the written bank in the cycle of that
  beat, lane 3 waits four cycles (``codebook_b_read_meets_write``). At the
  top the parser's load rule prevents this, but the codebook partition alone
  does not. The counterexample lies outside the interface's rules, and no
  test reproduces it: the codebook bench keeps to the load rule and fails a
  beat that breaks it.
* Under fixed priority, lanes 0 and 1, each sending its next index as soon as
  ``req_ready`` returns, hold lane 2 off for four cycles. Oldest-first grants
  lane 2 in the second cycle of its wait.
* A 1-bit wait count can't tell a request that has waited two cycles from one
  that has waited one. It grants out of age order and, with lane 0 sending
  again, leaves lane 3 waiting four cycles. Two bits are exactly enough,
  because no request waits more than three cycles.
* In the lane every symbol's rate class equals the class of its uses, for
  every pattern of holds and contexts. Each count fault first shows as a
  wrong shift at the eighth use of a context.

.. list-table:: Revision B variants that must fail
   :header-rows: 1

   * - Variant
     - Verifier report
     - Scenario
   * - ``codebook_b_fixed_priority``: fixed lane priority
     - wait bound
     - Lanes 0 and 2 send in one cycle, lane 1 in the next, then lanes 0
       and 1 again as soon as they can. Lane 2's request waits four cycles.
   * - ``codebook_b_ties_to_higher_lane``
     - grant out of age order
     - Lanes 0 and 1 send in one cycle, and lane 1 is granted first.
   * - ``codebook_b_one_bit_wait_count``
     - grant out of age order
     - Lanes 0, 1 and 3 send in one cycle and lane 2 in the next. In the
       third cycle of lane 3's wait lanes 2 and 3 both count 1, and lane 2 is
       granted ahead of the older lane 3.
   * - ``codebook_b_one_bit_wait_count_bound``: as above, without the order
       check
     - wait bound
     - As above, with lane 0 sending again as soon as it can. Lane 0's new
       request ties with lane 3 and wins, and lane 3 waits four cycles.
   * - ``codebook_b_wait_from_offer``: the wait count runs while the lane
       presents an index that its register has not taken
     - grant out of age order
     - Lane 0 sends, then sends again in the cycle of its grant, while lanes
       1 and 2 send. Lane 0's second request counts the cycle that it waited
       for its register and is granted ahead of lane 2.
   * - ``codebook_b_read_meets_write``: lanes may send during a load
     - wait bound
     - The parser sends two beats for an index of bank 0 back to back, and
       all four lanes send indices of bank 0 with the second beat. The write
       takes the bank in the next cycle, and lane 3 waits four cycles.
   * - ``lane_b_no_s1_count_bypass``
     - rate class
     - Seven symbols on context A, two on B, then one on A. That symbol's
       read misses symbol 6's write, so its eighth use is classed as the
       seventh.
   * - ``lane_b_no_s2_count_bypass``
     - rate class
     - Seven symbols on A, one on B, then one on A, which misses symbol 6's
       registered update at its eighth use.
   * - ``lane_b_previous_use_missed``: class from the bypassed count alone
     - rate class
     - Eight symbols on A. The eighth misses the use of the seventh.
   * - ``lane_b_own_use_missed``: class from the uses before the symbol
     - rate class
     - Eight symbols on A. The eighth is classed on seven uses.
   * - ``lane_b_count_select_not_held``: the S1 against S2 compare is loaded
       during a hold
     - read of an empty count register
     - Three symbols on A and a one-cycle hold as symbol 0 reaches S2. The
       compare, loaded again in the held cycle, makes symbol 0 add its use
       to the count of an empty S3.
   * - ``lane_b_count_check``: as ``lane_b_previous_use_missed``, with the
       count check
     - use count
     - Two symbols on A. The second is given a count of one.

The rate-class variants of the lane run with the count check removed, so that
each fault is seen as a wrong shift rather than as a wrong count one or more
uses earlier.

Each counterexample is a test, except ``codebook_b_read_meets_write``. The
codebook's bench (``vqd_codebook_tb``) starts every run with a directed
sequence for each codebook variant and for the bound: ``bound``,
``fixed_priority``, ``ties``, ``one_bit_count`` (both of its variants) and
``wait_from_offer``. Each checks the exact grant order through the cycles of
``ret_valid``, and each failed on revision A's arbiter or on a copy of
revision B's with the variant's fault, as its variant predicts. The lane
variants are 8th uses of a context by substream 3 that share it with symbol
``n - 3`` alone (``lane_b_no_s1_count_bypass``), ``n - 2`` alone
(``lane_b_no_s2_count_bypass`` and, with a hold, ``lane_b_count_select_not_held``),
``n - 1`` alone (``lane_b_previous_use_missed``) or all three
(``lane_b_own_use_missed``). The case generator checks that every lane of
the revision-B case ``rate_bypass`` holds all four, and the top's bench runs
it without holds (``skew``) and with them (``hold_sweep``). The hold of
``lane_b_count_select_not_held`` falls there only where the random holds
place it, which the bench can't observe.

Writing the revision B models settled these points:

* Symbol ``n - 1``'s count comes from the count register at the S2 to S3
  boundary and is chosen by a compare of S1 against S2 made a cycle ahead.
  That select must hold with the stages like the three bypass selects. The
  count needs no bypass in S3, since the choice in S2 already counts symbol
  ``n - 1``.
* A variant that ignores the credit in the wait start is the design itself,
  since every valid request already holds its queue entry. A wait counted
  from the lane's offer instead breaks the order.

The revision B models leave out, beyond what revision A leaves out, a second
bank under oldest-first arbitration and so the order that the banks share,
the drain check with four lanes, the adapted CDF values (the class is
checked, not the shift's effect), the frame-start sweep that clears the counts
(they are cleared at once), the copies of the rate register for each SRAM
group, and more than three contexts.

Revision C
~~~~~~~~~~

The lane model runs revision C as a third setting of its revision switch.
The use count, its saturation at 64, its bypasses and its clear at frame
start are those of revision B, and the class steps at 16 and 48 uses
("Adaptation shift in revision C"). The class is taken from the count after
the symbol's own use, compared against both steps as in the rate select of
revision C's S2, so uses 48 to 64 are class 2 and the upper step lies below
the saturation. The band and the contexts are those of the revision B run,
in which one context can take 65 of the 68 symbols. The run must reach each
class step through each source of the count (the S1 bypass, the SRAM read,
the S2 bypass and the count of symbol ``n - 1``) and a use after the count
has saturated. The revision B run must now reach the same covers at 8 and
64 uses, and its result and state count are unchanged. The codebook model
does not change in revision C and is not run again.

.. list-table:: Revision C run
   :header-rows: 1

   * - Run
     - Size
     - Result
     - States
     - Time
   * - ``lane_c``
     - three contexts, 17 symbols per substream
     - pass
     - 3,792,741
     - 70 s

Figures are from one run of the lane model's three revisions on two
threads, with other work on the machine, in which the revision A and B runs
kept their state counts. Every variant below failed within 50 s,
and the variants at the upper step took 24 s to 27 s.

In revision C too every symbol's rate class equals the class of its uses,
for every pattern of holds and contexts. Each count fault first shows as a
wrong shift at the 16th use of a context, and class compares at revision B's
upper step first at the 48th.

.. list-table:: Revision C variants that must fail
   :header-rows: 1

   * - Variant
     - Verifier report
     - Scenario
   * - ``lane_c_upper_step_at_saturation``: class 2 only at the saturation,
       as in revision B
     - rate class
     - 48 symbols on A. The 48th use is classed 1.
   * - ``lane_c_lower_step_of_revision_b``: class 1 from 8 uses, as in
       revision B
     - rate class
     - Eight symbols on A. The eighth use is classed 1.
   * - ``lane_c_upper_step_late``: class 2 from 49 uses
     - rate class
     - 48 symbols on A. The 48th use is classed 1.
   * - ``lane_c_upper_step_early``: class 2 from 47 uses
     - rate class
     - 47 symbols on A. The 47th use is classed 2.
   * - ``lane_c_lower_step_late``: class 1 from 17 uses
     - rate class
     - 16 symbols on A. The 16th use is classed 0.
   * - ``lane_c_lower_step_early``: class 1 from 15 uses
     - rate class
     - 15 symbols on A. The 15th use is classed 1.
   * - ``lane_c_no_s1_count_bypass``
     - rate class
     - 15 symbols on A, two on B, then one on A. That symbol's read misses
       symbol 14's write, so its 16th use is classed as the 15th.
   * - ``lane_c_no_s2_count_bypass``
     - rate class
     - 15 symbols on A, one on B, then one on A, which misses symbol 14's
       registered update at its 16th use.
   * - ``lane_c_previous_use_missed``: class from the bypassed count alone
     - rate class
     - 16 symbols on A. Each misses the use of the one before, and the 16th
       is classed on a count of 8.
   * - ``lane_c_own_use_missed``: class from the uses before the symbol
     - rate class
     - 16 symbols on A. The 16th is classed on 15 uses.
   * - ``lane_c_count_select_not_held``: the S1 against S2 compare is loaded
       during a hold
     - read of an empty count register
     - Three symbols on A and a one-cycle hold as symbol 0 reaches S2, as
       in revision B.
   * - ``lane_c_short_band``: 12 symbols per substream, without faults
     - cover not reached
     - A context reaches 48 uses only with all 48 symbols on it, so no step
       at 48 uses comes through the S1 bypass.

The step variants run with the count check, since their counts are right.
The revision C model leaves out what the revision B model leaves out. It
checks the class loaded into the rate register, not the shift that each SRAM
group takes from it, and its class function is written to the compares of
revision C's patch rather than read from it. The reference model takes
revision C as the switch value ``c``, and the generated cases of revision C
are in ``tests/cases/revision_c``.

Timing constraints
------------------

Each level has one constraints file (``constraints/vqd_top.sdc``,
``constraints/vqd_lane.sdc`` and ``constraints/vqd_codebook.sdc``) in
picoseconds and femtofarads. Sign-off reads it once for each mode, with
``SIGNOFF_MODE`` set to ``func`` or ``shift``. Without that variable the file
gives the flow's setting, which times the functional periods and leaves
``scan_en`` free, so that the shift paths are repaired for hold along with the
functional ones. At the top the flow bounds ``scan_en`` and both resets by
``set_max_delay`` from a zero input delay at the clock edge; without an
arrival the bound would start nowhere, and the flow's check counted the
scan enables and the reset synchronizers' first stages as unconstrained.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_fab``
     - ``scan_en``
   * - ``func``
     - 1041.6 ps
     - 1250 ps
     - 0 by case analysis
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1 by case analysis
   * - flow
     - 1041.6 ps
     - 1250 ps
     - free

The setup uncertainty is 30 ps on ``clk_core`` and 25 ps on ``clk_fab``. In
the ``shift`` mode both clocks take 30 ps, the least that the sign-off limits
allow there for any clock. The hold uncertainty is 8 ps on both. Cell and net
delays are derated by 5% early and late. The SRAMs (``fakeregfile_128x64`` and
``fakeram_256x128``) have a typical view only and are derated by 10% both
ways, so every figure that rests on them is an estimate.

Port budgets
~~~~~~~~~~~~

Every port delay is given against the mean clock arrival at the registers of
its clock, as sign-off measures it once the clock tree is built. Every input,
the clock ports included, is driven by a ``BUFx2_ASAP7_75t_R``, and every
output drives 5 fF. The budgets are the same in both modes, except that the
scan ports are held to theirs for setup in the ``shift`` mode only.

.. list-table:: ``vqd_top`` ports
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
   * - ``bs_tdata``, ``bs_tlast``, ``bs_tvalid``
     - ``clk_fab``
     - 600 ps, 0
     -
   * - ``bs_tready``
     - ``clk_fab``
     -
     - 550 ps, 0
   * - ``vec_tdata``, ``vec_tdest``, ``vec_tlast``, ``vec_tvalid``
     - ``clk_core``
     -
     - 400 ps, 0
   * - ``vec_tready``
     - ``clk_core``
     - 400 ps, 0
     -
   * - ``err_underrun``, ``err_packet``, ``err_stream_reset``
     - ``clk_core``
     -
     - 400 ps, 0
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - ``clk_fab``
     - 400 ps, 0
     - 400 ps, 0
   * - ``scan_in[58:2]``, ``scan_out[58:2]``
     - ``clk_core``
     - 400 ps, 0
     - 400 ps, 0

``rst_core_n`` and ``rst_fab_n`` have no input delay. They are bounded by a
maximum delay of 1000 ps to the first stages of their synchronizers, and
their hold is not checked.

The partition budgets follow from the rule that every partition output comes
straight from a register and every partition input reaches a register through
a few gates. The ``clk_core`` cycle, 1011.6 ps after the setup uncertainty, is
split along a path from a register in one partition to a register in the next.

.. list-table:: Split of a path between partitions
   :header-rows: 1

   * - Segment
     - Budget
   * - Register to output pin in the sending partition
     - 211.6 ps
   * - Wire and buffers at the top
     - 288.4 ps
   * - Input pin through its gates to the register, with setup, in the receiving partition
     - 511.6 ps

Each partition's output delay is the part that lies beyond its pin, the top's
wire and the far side's input logic (800 ps). Its input delay is the part that
lies before its pin, the far side's register and the wire (500 ps). The minimum
delays are 0, so each partition keeps its own hold margin at its ports. These
budgets apply to every port of ``vqd_lane`` and ``vqd_codebook``, the
registered ``rst_core_n`` and the scan ports included.

The scan ports (``scan_in`` and ``scan_out``) carry data only in the
``shift`` mode, at every level. In the ``func`` mode ``scan_en`` is held at 0,
so every scan flip-flop takes its functional input. Nothing that enters at a
``scan_in`` port is captured, and a ``scan_out`` port feeds only the scan
input of the next chain segment (a partition's chain leaves through a top
``scan_out`` port, and the top's join the chip's chain), which is not selected
either. Their setup is therefore cut in the ``func`` mode, by a false path
from the ``scan_in`` ports and one to the ``scan_out`` ports, and timed in the
``shift`` mode against the budgets above. Their hold is checked in both modes,
since the same paths shift. ``scan_en`` is a constant in both modes and has
no timed path; only the flow's setting times it. Chip integration joins the
top's scan ports to the chip's scan chain alone, shifted at 100 MHz with
``scan_en`` at 1, so the top's ``func`` hand-off constraints carry the cut and
its ``shift`` constraints the 400 ps budgets. Before the cut, the codebook's
worst ``func`` setup path ran to ``scan_out[6]``.

At the first synthesis, timed at the slow corner without wires or repair, a
register reached an output pin in 78 ps in the lane and 92 ps in the codebook.
The slowest input paths took 416 ps in the lane (``idx_ready`` to the index
FIFO) and 443 ps in the codebook (``ret_ready`` to a return queue's read
pointer), against 511.6 ps less setup.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Only the top has two clocks. Every crossing and asynchronous input is bounded
by a maximum delay of 1000 ps that ignores clock latency, and its hold check is
cut. No clock group or full false path is used, so no crossing loses its bound.

.. list-table:: Crossings
   :header-rows: 1

   * - Crossing
     - Endpoint
     - Why the bound suffices
   * - FIFO write and read pointers (Gray)
     - first stages of ``u_bs_fifo.g_pointer_sync``
     - The bound is below both periods, so the far side never sees two Gray
       steps at once.
   * - FIFO words
     - ``u_bs_fifo.word_data``, ``u_bs_fifo.word_last``
     - An entry is loaded only after the synchronized write pointer shows it,
       at least two ``clk_core`` edges after the write.
   * - Reset handshake flags ``held`` and ``flush``
     - first stages of ``u_bs_fifo.u_held_sync`` and ``u_flush_sync``
     - The flags are levels that last many cycles, and the bound keeps each
       step of the handshake within one cycle of the other clock.
   * - ``rst_core_n``, ``rst_fab_n``
     - first stages of ``u_rst_core_sync``, ``u_rst_core_fab_sync`` and
       ``u_rst_fab_sync``
     - The minimum reset length counts on the port reaching its synchronizers
       within one cycle.

The lane and codebook partitions have no crossing. Inside each clock there is
no multicycle path, and the only false paths are the ``func`` mode's setup
cuts at the scan ports (see "Port budgets").

Netlist clustering
------------------

The first synthesis of each level was clustered by logic contraction to check
the planned partition shapes and to find long nets before the outline is fixed.
``scripts/cluster_netlist.py`` follows the Seed-Growth method of "Pre-layout
Physical Connectivity Prediction with Applications in Clustering, Placement and
Logic Synthesis" (sections 2.1, 3.2, 3.3 and 4.2). Cells are the nodes and nets
the hyperedges, and each pair of cells on a net of ``n`` pins is joined with a
weight of ``1 / (n - 1)``. A cluster grows from the unclustered cell of highest
degree by the neighbour most strongly joined to it, up to three times the
expected cluster area, and is then cut back to the prefix of least local Rent
exponent found beyond half that area. The ratio reported for a cluster is its
logic contraction, the weight of its connections to the outside over the
weight inside it.

Ports, SRAMs and, at the top, the hardened partitions stand where the
floorplan puts them, so they are fixed terminals that belong to no cluster.
Clock nets are left out, since they become trees. A net is reported as long
when its pins lie in many clusters or on many terminals.

.. list-table:: Runs
   :header-rows: 1

   * - Level
     - Cells
     - Terminals
     - Target clusters
     - Clusters of 50 cells or more
   * - ``vqd_lane``
     - 11,312
     - 4 SRAMs, 197 port bits
     - 24
     - 12
   * - ``vqd_codebook``
     - 17,361
     - 16 SRAMs, 702 port bits
     - 24
     - 17
   * - ``vqd_top``
     - 9,272
     - 5 partitions, 469 port bits
     - 16
     - 9

Lane
~~~~

.. list-table:: Main clusters of ``vqd_lane``
   :header-rows: 1

   * - Clusters
     - Cells
     - Ratio
     - Registers
     - Ties
   * - four
     - 1,045 to 1,493 each
     - 0.28 to 0.33
     - ``u_stage1``, ``u_stage3`` and part of ``u_stage2``
     - one CDF SRAM each (90 to 120 nets)
   * - one
     - 1,416
     - 0.21
     - ``u_stage2`` (81%)
     - none
   * - two
     - 647 and 827
     - 0.31 and 0.26
     - bit buffers
     - ``sub_`` (768 pins)
   * - one
     - 1,192
     - 0.05
     - history of substreams 1 to 3, index FIFO
     - ``idx_``
   * - one
     - 1,560
     - 0.11
     - history of substream 0, frame control
     - read addresses and enables of all four SRAMs
   * - one
     - 235
     - 0.58
     - frame control
     - ``cfg_``

The lane falls into four columns, one for each CDF SRAM, each holding the
bypass, adaptation and part of the compare logic of that SRAM's frequencies.
The S2 compare and select logic forms a cluster of its own that ties to no
port or SRAM and exchanges 82 to 196 nets with each column. The bit buffers
tie only to ``sub_`` and the history and index FIFO to ``idx_``, so the order
from the west edge to the east edge is buffers, columns with S2 among them,
then history. This fits the planned slab with the SRAMs along its south edge.

The longest nets are the S1 registers that start the S2 stage, the window
(``window2``), the range (``range2``) and the scaled terms (``triple2``).
Each bit reaches all four columns and the S2 cluster, and S2 is the tightest
stage of the lane. These registers belong at the middle of the slab, or in one
copy per column. The frame-start initialization select reaches seven clusters.

Codebook
~~~~~~~~

.. list-table:: Main clusters of ``vqd_codebook``
   :header-rows: 1

   * - Clusters
     - Cells
     - Ratio
     - Registers
     - Ties
   * - fourteen
     - 27 to 1,050 each
     - 0.58 to 1.04
     - one return queue each (three or four for each queue)
     - ``ret_`` only
   * - one
     - 1,391
     - 0.27
     - request registers and arbitration
     - ``req_``, ``cbw_``, and the address pins of all 16 SRAMs
   * - two
     - 1,100 and 2,260
     - 1.33 and 0.82
     - bank read registers and the return crossbar
     - read data of the SRAMs
   * - one
     - 262
     - 1.08
     - codebook write data
     - data pins of all 16 SRAMs, ``cbw_``

Each return queue forms clusters of its own, split by bit slices, and ties
only to ``ret_``, which fits the queues at the east end of the band between the
SRAM rows. The request registers and the arbitration tie to ``req_`` and
``cbw_``, which fits the west end. The bank read registers and the crossbar have
the highest ratios of the partition, as the return data of every bank reaches
every queue.

The longest nets are the 128 write-data bits (``low_half`` and ``high_half``),
each of which reaches all 16 SRAMs in both rows. Their registers belong at the
middle of the band, or in one copy for each row. The load selects of each
return queue, driven from ``ret_ready`` and the queue's occupancy, have about
130 pins each and lie on the slowest input path of the partition.

Top
~~~

.. list-table:: Main clusters of ``vqd_top``
   :header-rows: 1

   * - Clusters
     - Cells
     - Ratio
     - Registers
     - Ties
   * - one
     - 767
     - 0.25
     - FIFO entries, input and output words of 45 bits
     - ``bs_``
   * - one
     - 1,657
     - 0.18
     - FIFO entries of the other 20 bits, pointers and synchronizers, parser
     - ``bs_``, ``cfg_`` of the lanes, ``cbw_``
   * - one
     - 895
     - 0.36
     - parser and splitter
     - 257 nets to each lane, 53 to the codebook
   * - six
     - 774 to 1,813 each
     - 0.47 to 0.54
     - assembler
     - ``ret_`` of the codebook and ``vec_``
   * - one
     - 48
     - 0.90
     - error flags
     - ``err_``

The FIFO splits by bit slices, and with the parser and splitter it clusters by
the bitstream pins and the assembler by the codebook's ``ret_`` pins and the
vector pins, as the west and east strips of the outline assume. The longest
nets are the buses that the parser and splitter send to all four lanes
(``sub_data``, ``sub_substream``, ``sub_last``, ``cfg_column``, ``cfg_width``,
``cfg_length`` and ``cfg_rate``, about 145 nets), which must run north and
south through the west strip past every lane, and ``scan_en``, which reaches
all five partitions. In the assembler the output-slice selects (114 to 130 pins
each) reach seven or eight of its clusters and lie on the path from
``vec_tready``.

Limits of the study
~~~~~~~~~~~~~~~~~~~

The netlists are the first syntheses, before buffering and repair, and the
lane has 11,312 cells against the 24,000 of the plan, so its clusters may
change as its RTL grows. The top was synthesized with the partitions as black
boxes. Compared with the flow's first trial placement of the lane and the
codebook, each cluster sat where its ties put it (the four SRAM columns side by
side, the bit buffers at the west edge, the write-data registers beside the
``cbw_`` pins), and the nets named above were long. The ratio itself did not
rank the spread of these clusters well. With the half-perimeter of each
cluster divided by the square root of its cell count, the share of cluster
pairs in the expected order (the c-ratio of section 3.2) was 0.52 in the lane
and 0.67 in the codebook. The reference reports 0.90 and more, but for clusters
of equal size, where ours differ by a factor of 20.

Cell counts
-----------

Cells were counted at the first synthesis of each level at the slow corner,
with registers kept by name, and are set beside the plan's estimates. The
SRAM macros are included.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Frozen netlist
   * - ``vqd_lane``
     - 24,000
     - 11,606 (2,592 registers, 20 clock gates)
     - 11,439
   * - ``vqd_top`` (own cells, partitions as black boxes)
     - 9,000
     - 9,300 (4,362 registers)
     - 9,063
   * - ``vqd_codebook``, ``RETURN_QUEUE_DEPTH`` = 7
     - 21,000
     - 14,059 (4,543 registers)
     -
   * - ``vqd_codebook``, ``RETURN_QUEUE_DEPTH`` = 8
     - 21,000
     - 15,716 (5,083 registers)
     -
   * - ``vqd_codebook``, ``RETURN_QUEUE_DEPTH`` = 9
     - 21,000
     - 16,861 (5,619 registers)
     - 17,266

The frozen netlist's counts are sign-off's, from the synthesized netlists of
the whole runs of commit ``bdd7422``; the RTL changed after the first
synthesis (the lane's reset fix among them). The netlist clustering
study counted the cells of its own synthesis run (11,312 in the lane).

``RETURN_QUEUE_DEPTH`` is 9, the depth that brings the codebook nearest to its
estimate. The codebook stays 20% under it and the lane 52% under its
estimate, and no logic was added to close either gap. The lane's slab is sized
from its measured cells at the starting utilization, not from the estimate.

Placed cells
~~~~~~~~~~~~

The routed levels hold more cells than their netlists, because the layout adds
repair buffers, hold buffers and the clock trees. The table counts the placed
standard cells of each routed level by origin, from the routed DEFs of
``make signoff`` on commit ``dc74bef``, with ``scripts/cell_counts.py``. A
cell's origin is the name that the tree builder, the repair or the ECO gives
it, and the ECO's new flip-flops keep their register names, so they count as
synthesis. Taps, fill and decaps are given apart and are not counted as
placed cells, and the SRAMs and partitions are macros.

.. list-table:: Placed standard cells of the routed levels
   :header-rows: 1

   * - Level
     - Placed
     - From synthesis
     - Repair buffers
     - Hold buffers
     - Clock tree
     - Resized or remapped
     - ECO
     - Taps
     - Fill
   * - ``vqd_lane`` (each of four), revision A
     - 12,895
     - 11,572
     - 744
     - 330
     - 189
     - 60
     - 0
     - 1,055
     - 67,766
   * - ``vqd_lane``, revision B
     - 12,942
     - 11,572
     - 739
     - 328
     - 189
     - 60
     - 54
     - 1,055
     - 67,449
   * - ``vqd_codebook``, revision A
     - 23,647
     - 17,002
     - 6,090
     - 194
     - 233
     - 128
     - 0
     - 8,192
     - 64,784
   * - ``vqd_codebook``, revision B
     - 23,640
     - 16,981
     - 6,018
     - 194
     - 233
     - 127
     - 87
     - 8,192
     - 64,594
   * - ``vqd_top`` (own cells), both revisions
     - 14,824
     - 9,016
     - 5,100
     - 257
     - 401
     - 50
     - 0
     - 6,323
     - 894,211
   * - Whole design, four lanes, revision A
     - 90,051
     - 72,306
     - 14,166
     - 1,771
     - 1,390
     - 418
     - 0
     - 18,735
     - 1,230,059
   * - Whole design, four lanes, revision B
     - 90,232
     - 72,285
     - 14,074
     - 1,763
     - 1,390
     - 417
     - 303
     - 18,735
     - 1,228,601

There are no decap cells. The plan's 126,000 placed cells were four lanes of
24,000, a codebook of 21,000 and a top of 9,000. The corrected planned size is
the measured one, about 90,000 placed cells, of which each lane is 12,900.
The codebook's repair buffers (6,090, of which 1,977 are on long nets and
most of the rest on timing paths) come from its 200 um height, across which
the crossbar and the return queues reach the SRAM rows.

The lane is half its estimate because its logic is smaller, not because
anything was left out. The plan took 3,100 um2 of lane cells at 0.13 um2 a
cell. The routed lane of commit ``67e3576`` had 2,082 um2 in 13,130 cells
(0.159 um2 a cell). Its 2,592 flip-flops took 953 um2, and its combinational
logic 1,130 um2 in 10,538 cells, about half of the 2,150 um2 that the plan's
total leaves once those flip-flops are counted. Synthesis maps the adaptation, bypass and
compare datapath of the fifteen frequencies into 4,379 complex cells
(full adders and AND-OR and OR-AND cells of three or more inputs), each of
which replaces several of the simple cells that the estimate assumed. The S2
cone, planned at about 3,000 cells in SLVT, met its timing with 5.8% SLVT
cells in the whole lane. No logic was added to reach the planned size and no
function was cut.
