Revision B ECOs on the routed partitions
========================================

Revision B's two late changes were made as ECOs on revision A's routed lane
and codebook by ``make signoff`` on a clean clone of ``dc74bef`` (the same
stages ran again on ``2ff8084`` with identical DEFs). The figures below are
that run's: the ECO stage's own count (``build/flow/LEVEL_eco/eco/summary.txt``),
the flow's extracted timing, and the whole sign-off runs. The top's RTL does
not change, and it met timing on the revision B views without repair, so its
database is revision A's.

The ECO
-------

The patched RTL is synthesized with revision A's script and settings. The
logic edit (``flow/eco_patch.py``) gives every net of revision A's routed
netlist and of the resynthesized netlist a signature from 16,384 random
vectors on the registers, ports and SRAM outputs, finds the register inputs,
clock-gate enables and SRAM inputs whose function changed, and brings in
only what revision A lacks. Before it copies a gate of the new netlist it
tries to rewire a gate of revision A that the change leaves dead, within
40 um, and a wider dead gate may stand in for a smaller one with two pins
on one net. Its own check compares every register input, clock-gate enable
and SRAM pin of the edited netlist with the new netlist, proves the points
too rare for the vectors, and traces every scan chain. The physical stage
(``flow/eco.tcl``) places the new cells with every other cell locked, hangs
each new flip-flop on the leaf of its own clock gate's tree next to a
flip-flop of the same gate and stitches it into that flip-flop's chain,
repairs setup to zero and hold to the margin without moving a cell, routes
the changed nets again and refills the rows.

The first version of the edit copied whole cones and added 280 cells to
the codebook. Rewiring revision A's own gates brought that to 183, and
reusing the dead fixed-priority muxes to 89 on the revision A database of
that time. On the final revision A the edit adds 95, and 110 after repair,
against the bound of 150.

.. list-table:: Changes against revision A
   :header-rows: 1

   * - Level
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets routed again
     - New flip-flops
   * - ``vqd_lane``
     - 77
     - 30
     - 3
     - 1
     - 124
     - 21 (use counts at S1, S2 and S3)
   * - ``vqd_codebook``
     - 110
     - 117
     - 81
     - 11
     - 528
     - 8 (wait counts)
   * - ``vqd_top``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The lane's edit added 75 cells and its repair 2. The codebook's edit added
95 and its repair 15 buffers, and repair resized 81 cells, most of them on
the new wait-count paths. Sign-off's ``frozen``
check holds ports, pins, pin order, outline, clock tree and placement to
revision A's routed level, with the ECO's own list of new flip-flops and of
removed and moved cells as its exceptions (``flow/eco_frozen.py``).

Slack
-----

.. list-table:: Whole sign-off runs (setup at SS, hold at FF)
   :header-rows: 1

   * - Level
     - Setup, revision A
     - Setup, revision B
     - Hold, revision A
     - Hold, revision B
   * - ``vqd_lane``
     - +22.0 ps
     - +10.6 ps
     - +11.2 ps
     - +11.8 ps
   * - ``vqd_codebook``
     - +29.4 ps
     - +8.5 ps
     - +7.4 ps
     - +7.1 ps
   * - ``vqd_top``
     - +95.8 ps
     - +95.8 ps
     - +2.6 ps
     - +2.6 ps

The lane's rate register ``u_stage2.rate3`` was loaded from the frame's
configured rate in revision A. In revision B it takes the rate class of the
use count in S2. The flow's extracted timing at SS in ``func``, which reads
the same as sign-off's (run record "Final timing against sign-off"), gives:

.. list-table:: The late change's endpoints in the lane
   :header-rows: 1

   * - Paths
     - Revision A
     - Revision B
   * - into ``u_stage2.rate3``
     - +674.7 ps
     - +10.6 ps
   * - S3's adaptation, from ``rate3`` to ``cdf2`` and the SRAM write data
     - +24.6 ps
     - +14.6 ps

The worst path into ``rate3`` runs from ``u_stage1.base_from_update2[3]``
through the new count select and increment. The codebook's worst path in
revision B runs from ``u_arbiter.wait_count`` to an SRAM address pin.

A partition's timing view takes its worst internal path as the clock's
minimum period. With setup repair aimed at revision A's worst flow slack,
the codebook's new paths stayed at -11 ps in the flow's own timing, the
view's minimum period came out at 1,052.7 ps and the revision B top failed
``slack`` by 11.1 ps. Repair now aims at zero.

What failed, and what was not checked
-------------------------------------

- Sign-off's ``equiv`` against the resynthesized lane left two registers of
  an unchanged cone undecided (``u_stage3.window0[14]`` and ``[15]``).
  Revision B's configurations now compare the routed netlist with the logic
  edit's netlist, which the edit's check holds to the resynthesized one, and
  ``rtl`` compares it with the patched RTL. The codebook's routed netlist was
  also proved equal to its resynthesized netlist (``--only equiv`` on
  ``dc74bef``).
- The first whole runs of the revision B top failed ``crossings``: the setup
  cut on the scan ports in ``func`` makes sign-off take the top's scan inputs
  as asynchronous, and they pass straight to the partitions' scan inputs.
  The top's configuration lists them as a static crossing in ``func``.
- The edit's check decides most points by random vectors and proves only the
  rare ones; the whole proof is sign-off's ``equiv`` and ``rtl``.
- About a quarter of the reused dead gates lie 17 to 38 um from the input
  that they feed and keep their old size and threshold. Repair covered the
  paths through them.
