Revision B ECOs on the routed partitions
========================================

Revision B's two late changes were made as ECOs on revision A's routed lane
and codebook, with ``make -C flow eco_gds-top`` on ``8d13b77`` (the logic
edit's planner and edit script of ``dfd8c3a``, the patches of ``2e88592``).
Each partition was then checked with ``signoff run ... --only
frozen,goals,equiv,rtl,slack,placement,routing`` on ``beb511b``, and the
three levels with whole sign-off runs. The top's RTL does not change, and
it met timing on the revision B views without repair, so its database is
revision A's.

Changes against revision A
--------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets routed again
     - New flip-flops
   * - lane
     - 76
     - 31
     - 1
     - 0
     - 173
     - 21 (use counts at S1, S2 and S3)
   * - codebook
     - 187
     - 140
     - 16
     - 1
     - 625
     - 8 (wait counts)
   * - top
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The counts are sign-off's. The lane's edit added 76 cells and its repair
none (it resized three cells, two of them new). The codebook's edit added
183 cells, over the bound of 150 by itself, and repair 4 buffers for slew.
Setup repair resized an output port's buffer, which legalization then had
to move out of its padding, the one cell moved.
Every new flip-flop hangs on a leaf of its own clock gate's tree within
9 um of the leaf buffer and sits in an existing chain, the longest now 267
in the lane and 570 in the codebook. Legalization with the unchanged cells
locked found room for every new cell, though 46 of the lane's and 130 of
the codebook's went more than 12 rows from their seed places, and apart from
that buffer it freed no neighbour.

Slack
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS, revision A
     - Setup, SS, revision B
     - Hold, FF, revision A
     - Hold, FF, revision B
   * - lane
     - +19.9 ps
     - +12.8 ps
     - +11.8 ps
     - +11.8 ps
   * - codebook
     - +12.6 ps
     - +11.5 ps
     - +9.7 ps
     - +9.7 ps

Revision A's figures are those of ``runs/signoff.csv``, revision B's those
of the ``--only`` runs above. Right after the edit, before repair, the
flow's extracted timing read -83.9 ps in the lane and -300.5 ps in the
codebook. Sizing alone closed the lane in one round. The codebook's first
repair aimed at revision A's worst slack in the flow, -11.9 ps on the shift
path to ``scan_out[6]``, and stopped at -11.0 ps on the new paths from
``u_arbiter.wait_count`` to the SRAM addresses. Sign-off read +10.2 ps there,
but the partition's timing view takes its worst internal path as the
clock's minimum period: 1052.7 ps against revision A's 967.1 ps, and the
revision B top's ``slack`` failed on it by 11.1 ps. Repair now aims at zero;
three rounds of sizing and threshold swaps brought the new paths to
+2.4 ps in the flow and the view's minimum period to 1039.2 ps, and the top's
slack check passes. Only the shift path stays below zero in the flow, at
-12.3 ps, as in revision A.

The lane's rate register, ``u_stage2.rate3``, was loaded from the frame's
configured rate in revision A. In revision B it takes the rate class of the
use count in S2. The flow's extracted timing at SS (``final/slow``) gives:

.. list-table::
   :header-rows: 1

   * - Paths
     - Revision A
     - Revision B
   * - into ``rate3`` (its D pins)
     - +628.9 ps
     - +26.1 ps
   * - S3's adaptation, from ``rate3`` to the SRAM write data and ``cdf2``
     - +24.8 ps
     - +17.9 ps

The worst path into ``rate3`` runs from ``u_stage1.base_from_update2[3]``
through nine new gates of the count compare to ``rate3[9]``.

Whole runs and own checks
-------------------------

The whole sign-off runs of ``vqd_lane_eco``, ``vqd_codebook_eco`` (after the
repair change, on ``beb511b``) and ``vqd_top_eco`` passed every check of the
layout: placement, grid, macros, size, frozen, parasitics, electrical,
corners, slack, crossings, lvs, routing, drc, ir, power, clocks,
constrained, exceptions and sdc, and ``rtl`` and ``equiv`` but for the lane's
two registers below. On the same runs ``make flat-timing REVISION=b`` read
+12.8 ps setup at SS (inside each lane) and +9.7 ps hold at FF (inside the
codebook), and ``make ir-split REVISION=b`` passed with the codebook at
1.39% of 3% (VSS, top grid and its own). Scan shift through all 59 chains
and the four-state reset check passed on the routed revision B netlists
(``REVISION=b CHECKS_STAGE=final``), as did the floorplan and scan check of
each ECO level (``eco_check``, 7 of 7 at each).

What failed
-----------

- The lane's ``equiv`` left two registers undecided, ``u_stage3.window0[14]``
  and ``[15]``, in a cone that the ECO does not touch. ``rtl`` proves them
  against the patched RTL, and the flow's equivalence job proved the whole
  routed lane equal to the patched RTL (``make -C flow eco_equivalence-lane``,
  exit 0). It stands in ``signoff/pending``.
- The codebook adds 187 cells against the bound of 150. It stands in
  ``signoff/pending``.
- The revision B bench fails one run, ``test=reload`` on the case
  ``rate_field``, with no progress for 20,000 cycles, so ``bench``,
  ``coverage``, ``mutants`` and ``gatesim`` fail at every level, and the
  top's ``levels`` fails on the partitions' verdicts. The parser, at the
  top, still drops a configuration packet whose rate field is 3, which
  revision B's cases no longer expect; the top's RTL is not part of the
  ECOs.
- ``structure`` failed on the lane's unread ``cfg_rate`` port in the first
  whole run; the configuration now lists it.
- The top's first whole run failed ``frozen`` (the final DEF is revision A's
  file, which the check takes as nothing to judge; the table now holds the
  netlist) and ``slack`` on the codebook view's minimum period (above).
- ``record`` fails until ``runs/signoff.csv`` has rows for the revision B
  levels.
