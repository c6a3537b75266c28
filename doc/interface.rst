Geyserite-VQD interface manual
==============================

Geyserite-VQD is seen by the chip through three interfaces: the bitstream
input from the DMA on ``clk_fab``, the vector output to the NPU on
``clk_core``, and the sticky error flags. Inside the top, the lane and
codebook partitions are joined by the interfaces below. The bitstream's
packets, which carry the configuration, are given in the specification
(Geyserite-VQD specification, "Bitstream format").

The four revisions of the design, A to D (Geyserite-VQD specification,
"Revisions"), have the same ports. Revision A differs from the others at the
ports in the meaning of the configuration word's rate field and in the waits
of the codebook. Revision B differs from revisions C and D in the steps of
its adaptation shift, so that they decode different streams, and revisions C
and D behave alike at the ports. The sections below give the rule of each
revision where they differ.

Ports
-----

Scan ports stand in the RTL with their outputs tied low, and the flow
stitches the chains.

.. list-table:: ``vqd_top``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``, ``clk_fab``
     - in
     - 1
     -
     - clocks
   * - ``rst_core_n``, ``rst_fab_n``
     - in
     - 1
     -
     - asynchronous resets, active low
   * - ``bs_tdata``
     - in
     - 64
     - ``clk_fab``
     - bitstream word
   * - ``bs_tlast``, ``bs_tvalid``
     - in
     - 1
     - ``clk_fab``
     - last word of a packet, valid
   * - ``bs_tready``
     - out
     - 1
     - ``clk_fab``
     - ready
   * - ``vec_tdata``
     - out
     - 256
     - ``clk_core``
     - two vectors of one band
   * - ``vec_tdest``
     - out
     - 4
     - ``clk_core``
     - band
   * - ``vec_tlast``, ``vec_tvalid``
     - out
     - 1
     - ``clk_core``
     - band's last beat, valid
   * - ``vec_tready``
     - in
     - 1
     - ``clk_core``
     - ready
   * - ``err_underrun``
     - out
     - 16
     - ``clk_core``
     - sticky, per band: a substream read past its band-last word
   * - ``err_packet``
     - out
     - 1
     - ``clk_core``
     - sticky: a packet was illegal, misplaced or cut short, and dropped
   * - ``err_stream_reset``
     - out
     - 1
     - ``clk_core``
     - sticky: a fab reset ended open bands as short
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 59
     - both
     - scan chains: 0 and 1 for ``clk_fab``, 2 to 8 for the top's ``clk_core``
       registers, 9 + 10 l + j for chain j of lane l, 49 + j for chain j
       of the codebook

The error flags are sticky. A flag that a word sets or clears shows its new
value from the second ``clk_core`` cycle after the cycle in which the parser
takes that word, and a flag that one word sets and the next clears can show
for one cycle only. Software that must see every error latches the flags.
``err_packet`` and ``err_stream_reset`` are cleared when the parser takes a
legal configuration word outside a frame.
``err_underrun`` shows each lane's ``cfg_underrun`` one cycle later, and a lane
clears its bits when a configuration takes effect in it. A core reset clears
every flag. Codebook contents that were never loaded are undefined.

.. list-table:: ``vqd_lane``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - clock and registered synchronous reset from the top, active low
   * - ``sub_valid``, ``sub_data``
     - in
     - 1, 64
     - data word from the splitter
   * - ``sub_substream``, ``sub_last``
     - in
     - 2, 1
     - its substream and band-last flag
   * - ``sub_ready``
     - out
     - 4
     - one for each substream: its buffer can take a word
   * - ``cfg_valid``
     - in
     - 1
     - frame start (one cycle)
   * - ``cfg_rate``, ``cfg_width``, ``cfg_length``
     - in
     - 2, 12, 16
     - rate code (ignored in revisions B to D), row width ``W``, band length
       ``L``
   * - ``cfg_column``
     - in
     - 48
     - starting column of each substream's band, 12 bits each, substream 0 in
       bits 11:0
   * - ``cfg_done``, ``cfg_pending``
     - out
     - 1, 1
     - no frame in progress; pending register full
   * - ``cfg_underrun``
     - out
     - 4
     - sticky underrun flag of each substream
   * - ``idx_valid``, ``idx_index``, ``idx_tag``
     - out
     - 1, 12, 3
     - index request; tag is band-last flag (bit 2) and substream
   * - ``idx_ready``
     - in
     - 1
     - the codebook takes the request
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 10, 10
     - scan

.. list-table:: ``vqd_codebook``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - clock and registered synchronous reset from the top, active low
   * - ``req_valid``, ``req_ready``
     - in, out
     - 4, 4
     - one slice for each lane
   * - ``req_index``, ``req_tag``
     - in
     - 48, 12
     - lane l in bits 12l+11:12l and 3l+2:3l
   * - ``cbw_valid``, ``cbw_index``, ``cbw_half``, ``cbw_data``
     - in
     - 1, 12, 1, 64
     - codebook write beat: half 0 is bits 63:0, half 1 bits 127:64 and the
       write
   * - ``cbw_idle``
     - out
     - 1
     - no request held or in flight and every return queue empty
   * - ``ret_valid``, ``ret_ready``
     - out, in
     - 4, 4
     - one slice for each lane
   * - ``ret_data``, ``ret_tag``
     - out
     - 512, 12
     - lane l in bits 128l+127:128l and 3l+2:3l
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 10, 10
     - scan

Every partition output comes straight from a register, and every partition
input reaches a register through a few gates at most. ``sub_ready``,
``idx_valid``, ``req_ready`` and ``ret_valid`` are registered as the state
after the edge, so a ready or valid flag is exact in the cycle in which it is
seen. ``ret_ready`` comes from a register of the assembler that is high when
the assembler's input register for that lane will be empty.

Timing at the ports
-------------------

The top's port budgets are given against the mean clock arrival at the
registers of each port's clock. Partition budgets split a path between two
partitions into 211.6 ps from the register to the output pin, 288.4 ps of
top-level wire and 511.6 ps from the input pin through its gates to the
register. Both are listed in the specification (Geyserite-VQD specification,
"Timing constraints").

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``bs_tdata``, ``bs_tlast``, ``bs_tvalid``
     - ``clk_fab``
     - 600 ps
     -
   * - ``bs_tready``
     - ``clk_fab``
     -
     - 550 ps
   * - ``vec_tdata``, ``vec_tdest``, ``vec_tlast``, ``vec_tvalid``
     - ``clk_core``
     -
     - 400 ps
   * - ``vec_tready``
     - ``clk_core``
     - 400 ps
     -
   * - ``err_`` flags, ``scan_in``, ``scan_out``
     - ``clk_core`` (scan chains 0 and 1 ``clk_fab``)
     - 400 ps
     - 400 ps

``bs_tready`` is a ``clk_fab`` register ANDed with one other ``clk_fab``
register. ``vec_tready`` is the one input that drives logic before a register,
the load enables of the output slice.

Configuration
-------------

The decoder has no register that software writes. Its configuration comes in
the bitstream: configuration packets carry the row width and the band length
of a frame, and codebook-load packets write vectors. Their formats are given
in the specification (Geyserite-VQD specification, "Bitstream format").

.. list-table:: Rate field of the configuration word (bits 59:58)
   :header-rows: 1

   * - Revision
     - Meaning
     - Values
   * - A
     - adaptation rate code: every update of the frame uses the shift ``4 +
       rate``
     - 0, 1 and 2. Code 3 drops the configuration word and sets
       ``err_packet``.
   * - B
     - reserved: each update's shift steps on its context's use count at 8
       and 64 uses (Geyserite-VQD specification, "Use count in revision B")
     - written as zero by the encoder. Codes 1 and 2 are accepted and have no
       effect. Code 3 drops the configuration word and sets ``err_packet``,
       as in revision A.
   * - C and D
     - reserved: the shift steps at 16 and 48 uses (Geyserite-VQD
       specification, "Adaptation shift in revision C")
     - as in revision B

The steps decide the CDFs and so the decoded indices. Revision B decodes
only streams encoded with its own steps, and revisions C and D only streams
encoded with revision C's steps. A stream encoded with the other steps
decodes to other indices and gives wrong vectors.

Codebook waits and latency
--------------------------

A lane's index reaches the codebook's request register and waits there for
its bank. In revision A each bank grants the lowest waiting lane, and the
wait of lanes 2 and 3 has no bound. In revisions B to D each bank grants
the request that began to wait earliest, the lowest lane among those of one
cycle, and no request waits more than 3 cycles, even with all four lanes on
one bank in every cycle (Geyserite-VQD specification, "Bank arbitration in
revision B"). The bound assumes the load rule of the ``cbw_``
port: beats only while ``cbw_idle`` is high, after two consecutive idle
cycles of the registered status. A request that meets the write of a beat
sent against that rule can wait four cycles. A lane whose return queue is full gets no
``idx_ready`` until the assembler takes a vector from that queue, and this
stall comes before the wait.

The latency from an index to its vector follows from the specification's
figures. The index is taken in cycle ``e`` (``idx_valid`` and ``idx_ready``
high). The table gives the cycles of each step when ``vec_tready`` stays
high, no earlier vector of the lane waits in its return queue or in the
assembler's input register, and the vector completes a pair of its band.

.. list-table:: Latency from ``idx_`` to ``vec_``
   :header-rows: 1

   * - Step
     - Cycles
   * - request register, valid from cycle ``e + 1``
     - 1
   * - wait for the bank
     - revision A: no bound for lanes 2 and 3. Revisions B to D: 0 to 3
   * - bank read and return queue, from the grant to ``ret_valid``
     - 3
   * - assembler input register, beat grant and output slice, from the
       ``ret_`` transfer to ``vec_tvalid``
     - 2, and up to 3 more while the pairs of the other three lanes go first
       in the round robin
   * - total, from cycle ``e`` to the first cycle of ``vec_tvalid``
     - revisions B to D: 6 to 12

The first vector of a pair waits in its band's holding register and leaves
with the second, which is the band's next index. A vector behind others of
its lane leaves after them, at the rate at which the NPU takes beats.

For the NPU's tile buffer, revisions B to D bound the delay that bank
conflicts add to any one vector at 3 cycles. In those cycles the port
carries at most three beats, so a tile buffer that waits for a delayed
vector holds at most three beats (six vectors) more than in a run without
conflicts. When all four lanes keep one bank busy, revisions B to D give the
bank's grants to the four lanes in turn, so the four lanes' bands advance at
the same rate. Revision A gives no such figure: lanes 0 and 1 can take one bank in every cycle, and
lanes 2 and 3 then wait until those lanes run out of words or indices.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two substreams of a lane on one context within the bypass window
     - Fixed by the visibility rule: symbol ``n`` sees every update up to
       ``n - 2``, and its own update is applied on top of ``n - 1``'s. The
       result does not depend on holds or timing.
   * - Two or more lanes on one bank in one cycle
     - Revision A: the lowest-numbered lane is granted and the others retry in
       the next cycle. Fixed priority does not bound the wait of lanes 2 and
       3. Revisions B to D: the request that began to wait earliest is
       granted, the lowest lane among requests that began in the same cycle,
       and no request waits more than 3 cycles. In every revision, each
       lane's returns stay in its issue order and every request reads the
       vector of its index.
   * - A codebook write against reads
     - Writes come only while the codebook is idle, so they meet no read in
       a legal stream. A read that meets one anyway is delayed a cycle, and in
       revisions B to D it can then wait four cycles. The write takes its
       bank in the cycle after its second beat, and a request for that bank
       in that cycle waits one cycle. A request taken at the edge of the
       second beat, or later, reads the new vector.
   * - Two beats of one codebook write
     - Half 0 is held until half 1 arrives. A vector is written whole at its
       second beat and never in part.
   * - A configuration against a frame in flight
     - A configuration packet inside an open frame is dropped and flagged. One
       between frames waits in each lane's pending register until that lane's
       frame ends, and the parser sends no further configuration while any
       lane's pending register is full.
   * - A codebook load against a frame in flight
     - A load inside an open frame is dropped with its payload and flagged.
       One between frames waits until every lane is done, the codebook and the
       assembler are idle.
   * - Data words of the next frame against the current one
     - A lane takes no word of the next frame until that frame's
       configuration has taken effect in it.
   * - Vectors of different bands at the output
     - Beats of one band leave in order. Beats of different bands may
       interleave in any order.
   * - ``rst_core_n`` and ``rst_fab_n`` together
     - Either order of assertion and release is allowed. Each must meet its
       minimum length, and the later assertion must precede the later release
       by 8 ``clk_fab`` cycles plus 7 ``clk_core`` cycles (17.3 ns). The core
       reset then acts as described for it alone, and the FIFO's pointers
       return to zero.
   * - A reset against a transfer on ``bs_``
     - A word taken by ``bs_tready`` shortly before a reset closes it may be
       dropped with the FIFO's contents. No word is taken while either side of
       the FIFO is in reset. The reset sequences, minimum lengths and the
       recovery of the stream, with the packets that the DMA sends again, are
       given in the specification (Geyserite-VQD specification, "Resets").
