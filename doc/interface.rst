Geyserite-VQD interface manual
==============================

Geyserite-VQD is seen by the chip through three interfaces: the bitstream
input from the DMA on ``clk_fab``, the vector output to the NPU on
``clk_core``, and the sticky error flags. Inside the top, the lane and
codebook partitions are joined by the interfaces below. The bitstream's
packets, which carry the configuration, are given in the specification
(Geyserite-VQD specification, "Bitstream format").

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

The error flags are sticky. ``err_packet`` and ``err_stream_reset`` are
cleared when the parser takes a legal configuration word outside a frame.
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
     - rate code, row width ``W``, band length ``L``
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
