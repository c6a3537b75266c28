Lane placement at 960 MHz
=========================

The first placement of the lane met the clock by 30.0 ps, but its worst path
started at a scan flip-flop. The scan swap had left every SDFH cell out of
sizing, so an SDFHx1 drove 14 fF with a 225 ps slew into the S2 compares.
The scan flip-flops were freed for sizing once swapped, and setup repair was
added to the detailed placement stage.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - SLVT share
   * - first placement
     - +30.0
     -
   * - scan flip-flops sized, setup repair
     - +74.6
     - 13.5%
   * - chains stitched along a Hilbert curve
     - +64.7
     - 10.0%

The die is 127.9 x 43.2 um at 45.9% starting utilization. The plan's slab of
205 x 43 um assumed 24,000 cells, and the RTL has about 12,300 after
placement. The worst path in the last run goes from ``u_stage0.window1[4]``
to ``scan_out[8]``, a chain end. 872 of the 1,221 SLVT cells feed the S3
registers at the end of the S2 cone, the rest lie on the bypass and history
paths where repair swapped thresholds. Hold is not judged before the clock
tree.

The floorplan and scan check passes (lines from ``make -C flow check-lane``)::

    pass  start utilization    45.9% against 46% +-1
    pass  SLVT share           1221 of 12265 cells, 10.0% (at most 28%)
    pass  macros               4 placed, legal, halos clear
    pass  scan chains          10 chains, longest 260, one clock each

The check was also run on nine bad copies of this placement (a macro in
R90, a row inside a halo, a pin on the wrong edge, a chain ending on a
synchronizer's first stage, a chain of 780, mixed clocks, 37.5% SLVT, a
routing setting of M7, 47.6% starting utilization), and failed each.
