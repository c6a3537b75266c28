Top placement at 960 MHz
========================

The top is placed with the lane and codebook as blocks, from their placed
LEF and Liberty views.

The first run stopped at scan stitching. The FIFO's write side holds 614
``clk_fab`` flip-flops (eight entries of 65 bits, the input register and the
pointers), and the interface gave ``clk_fab`` one chain of at most 600. A
second ``clk_fab`` chain was added, which takes the top's scan ports from 58
to 59 and moves the chain map by one.

Trial runs with the chain limit raised to 620 (not committed) showed the
rest. A serpentine stitch across the 419 um die made the top's chains hop
between the west and east strips, with 18 buffers on one scan-in net and
52 ps of slack on that hop. Ordering each clock's flip-flops along a Hilbert
curve kept the chains local, and placing each partition's scan pins on the
south edge below it removed the -33 ps of the lanes' ``scan_out``
pass-through paths.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Longest chain
   * - first run
     - stopped at stitching
     - 614
   * - serpentine stitch, limit 620 (trial)
     - +32.7
     - 614
   * - Hilbert-curve stitch, limit 620 (trial)
     - +94.5
     - 614
   * - two ``clk_fab`` chains
     - +88.7
     - 537

The floorplan check passes on the last run (``make -C flow check-top``)::

    pass  macros               5 placed, legal, halos clear
    pass  pin sides            471 pins on their edges
    pass  routing layers       up to M7, supply pins on M7
    pass  scan chains          9 chains, longest 537, one clock each; scan_en fanout at most 22
    pass  top outline          419.0 x 209.5 um, channels at most 10.80 um

The outline is 2:1 at 419.0 x 209.5 um, set by the codebook's height. The
lanes came out 128 um wide instead of 205, so the east strip is about 110 um
wide instead of 18 and mostly empty. The outline is fixed at RTL freeze, and
this strip is the first thing to revisit there.
