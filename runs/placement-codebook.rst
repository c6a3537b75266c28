Codebook placement at 960 MHz
=============================

The first placement of the codebook missed the clock by 206.8 ps (TNS
-24,455 ps). Every failing path ended at a port. ``scan_out[9]`` was driven
from a chain end far from its pin, and the ``ret_data`` bits came from return
queue registers about 100 um from pins that were spread over the whole east
edge.

The stitching now ends each chain at the member nearest its ``scan_out``
pin, and the ``ret_`` pins are gathered over 80 um about the band between the
SRAM rows, beside the return queues. Setup repair runs at detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
   * - first placement
     - -206.8
     - -24,455
   * - ``ret_`` pins gathered, chain ends near their pins, setup repair
     - +36.6
     - 0
   * - macro groups counted in the outline sizing
     - +38.2
     - 0
   * - chains stitched along a Hilbert curve
     - +36.8
     - 0

The remaining worst paths are the ``ret_ready`` fanout to 131 load enables of
a return queue. The die is 161.1 x 200.9 um at 43.9% starting utilization,
and the longest scan chain holds 562 flip-flops, 38 under the limit. No SLVT
cell was needed.
