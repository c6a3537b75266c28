Revision D: clock-gated codebook
================================

Revision D gates the codebook's clocks for power (specification, "Clock
gating in revision D"). Its codebook is synthesized and laid out again from
revision B's RTL with the gates added, in both outlines, and its tops start
from revision C's routed tops. This record covers the plan's review, the
placement and routing runs that judged it, the tops, the checks special to
the gating, the sign-off run and the release.

Plan and review
---------------

The plan went into the specification before the RTL, and a review that had
only the requirements and the plan worked the cases of the design review
record (rows DR-44 to DR-56) through it. It found the SRAM pins' hold behind
a late gated clock, a gate delay read at TT instead of SS, an enable margin
that revision B's ECO path would not have met, a flip-flop count that did
not add up, a power estimate that left out the entries' data pins and rests
on the kit's SRAM view, and a claim that an open gate changes no output,
which holds for the SRAM gates alone. The plan was corrected where the runs
below answer each row.

Placement and global routing
----------------------------

The first placement of both codebooks (flow at ``b299104``) put every gate
where it belongs, by the query step after global placement: each SRAM gate
beside its SRAM's clock pin, each entry gate among its 131 registers. Its
worst paths were the ``ret_`` outputs. Without the load multiplexers the
placer drew the entries toward the crossbar, and the queues' output
registers came with them, one 100 um from its pin::

    Startpoint: g_return[0].u_queue.out_data[105]$_DFFE_PP_
      319.5 ^ .../CLK (SDFHx2_ASAP7_75t_L)
      435.5 v .../QN  (16.0 fF, 102.6 ps slew)
      534.8 ^ ret_data[105] (out)
      -39.7   slack (VIOLATED)

The same step now puts each register that drives an output port beside its
pin (``5150ef8``). The enable paths had 107 ps or more at SS already at the
clock tree stage, since the grant is synthesized anew: the path that
revision B's ECO left at about 950 ps from ``u_arbiter.wait_count`` to
``ce_in`` comes to about 670 ps on the routed codebook (290.1 ps at the launching
wait count, 955.8 ps at the gate).

.. list-table:: Revision D's codebooks at global routing (flow, SS setup, FF hold)
   :header-rows: 1

   * - Run
     - Frozen: WNS, TNS, hold
     - Compact: WNS, TNS, hold
   * - first placement (``b299104``)
     - -39.7, -517.8, +10.4 ps
     - -19.2, -138.0, +10.3 ps
   * - output registers beside their pins (``5150ef8``)
     - -15.4, -74.9, +9.7 ps
     - -2.4, -4.3, +9.3 ps
   * - revision A's codebook at the same stage, for comparison
     - -10.2, -20.8, +8.8 ps
     - -11.2, -81.0, +9.1 ps

Global routing had no overflow, and both levels went on to detailed
routing.

Routed codebooks
----------------

Both codebooks met at the final stage with no miss for the fix stage to
mend: setup +35.8 ps (frozen) and +5.7 ps (compact) at SS, hold +5.5 and
+8.3 ps at FF. ``make -C flow lp_gate_timing-LEVEL`` gives the enables and
the paths around the gated branches:

.. list-table:: Paths of the gated branches on the routed codebooks (flow timing, func mode)
   :header-rows: 1

   * - Paths
     - Frozen
     - Compact
   * - SRAM gate enables, setup at SS
     - +181.7 ps (``g_bank[3].u_bank.g_ram[1]``)
     - +91.4 ps (``g_bank[2].u_bank.g_ram[1]``)
   * - held request gate enables, hold at FF
     - +27.7 ps
     - +29.5 ps
   * - SRAM inputs behind a gate, hold at FF
     - +5.5 ps (``wd_in[111]``)
     - +10.2 ps (``wd_in[117]``)
   * - SRAM inputs, setup at SS
     - +118.8 ps (``addr_in[3]``)
     - +118.7 ps (``addr_in[0]``)
   * - queue entries' inputs, hold at FF
     - +57.7 ps
     - +37.2 ps

The die, rows, 704 pins and the 16 SRAMs' places and orientations are
revision B's in both outlines (``make -C flow lp_layout-LEVEL``), and the
LEF views are revision B's byte for byte (``lp_views``). The floorplan and
scan check passed with 36% starting utilization, 10 chains of up to 563
flip-flops through the open gates, and 21 and 22 spare modules. The scan
shift check (revision D, frozen) shifted all 59 chains of the top, and the
four-state reset check (revision D, compact) passed.

In the compact codebook the output registers stand at the east end, x = 170
to 174 um, but the entries spread over the band's eastern two thirds (x
quartiles 66, 108 and 149 um, against 38, 95 and 139 um in revision B); the
specification's "Compact outline" plan for them is not met, and is corrected
with the reason.

Tops
----

Revision C's routed tops, timed on revision D's codebook views, gave no miss
in the frozen outline. The compact top missed hold at FF into the
codebook's pins::

    u_codebook/scan_in[4] (vqd_codebook)   318.1  282.3  -35.8 (VIOLATED)
    u_codebook/scan_in[5] (vqd_codebook)   311.2  285.4  -25.8 (VIOLATED)
    u_codebook/scan_in[0] (vqd_codebook)   296.4  288.2   -8.2 (VIOLATED)
    u_codebook/req_index[16] (vqd_codebook) 304.9 303.4   -1.5 (VIOLATED)

The gated tree is deeper than revision B's (eight levels, 291 to 309 ps at
SS against 217 to 234 ps), so the codebook's views ask more hold at its
inputs, and the top's clock reaches the codebook where revision B's tree
needed it. The fix stage's repair rounds, run on the copy of revision C's
top (``a0d0c23``), added 103 buffers and resized 4 cells, moved none and
routed 208 nets again; hold then read +4.8 ps at FF in the flow's timing.
The frozen top's fix stage read no miss and kept revision C's database.

Equivalence and the gating checks
---------------------------------

``make lp-equivalence`` proves revision D's codebook RTL equal to revision
B's, with the gates read as enables and the SRAMs compared at their pins
(EQUIVALENT, about 45 s). Its first run, with revision B's SRAMs clocked
ungated, found the SRAM clock pins different (NOT-EQUIVALENT), which is why the
reference takes revision D's SRAM gates. The second, with those gates in the
reference, ended undecided (exit 2, ``control-hazard``: an SRAM gate has no
partner of its own in the reference), and the third, with the control rule
off, passed. The proof leaves registers free, so it judges
outputs and SRAM pins, not each register, and it runs with the control rule
off. ``make lp-equivalence-self-test`` ties one entry gate open and requires
a difference.

``make gating-bench`` runs the extra bench's four runs from a zero start and
three random starts (16 of 16 BENCH PASS in 7.6 s). ``make
gating-bench-self-test`` ties each kind of gate open in a copy:

.. list-table:: Gates tied open
   :header-rows: 1

   * - Gate
     - Caught by
     - Check that fired
   * - an SRAM gate
     - 5 of 5 runs
     - the SRAM model's clock edge without ``ce_in``
   * - the held request gate
     - 5 of 5 runs
     - returned data or tag
   * - the low half's gate
     - 5 of 5 runs
     - returned data
   * - an entry gate
     - 4 of 5 runs
     - returned data after stalls (the top bench's workload run passes)
   * - the high half's gate
     - none
     - a listed miss: its registers are read only in the cycle after their
       beat

Power
-----

The whole sign-off runs of the ``make signoff`` run below gave these figures
for revision D, the same as runs made ahead of it on the flow's working
build, and revision B's are those of the same run:

.. list-table:: Codebook power on the workload, by sign-off's groups (mW)
   :header-rows: 1

   * - Group
     - Revision B, frozen
     - Revision D, frozen
     - Revision B, compact
     - Revision D, compact
   * - ``clock_power_mw``
     - 3.04
     - 1.37
     - 3.13
     - 1.52
   * - ``sequential_power_mw``
     - 7.02
     - 3.19
     - 7.22
     - 3.24
   * - ``combinational_power_mw``
     - 5.27
     - 5.03
     - 5.84
     - 5.74
   * - ``macro_power_mw``
     - 123.47
     - 85.51
     - 123.45
     - 85.50
   * - ``leakage_power_mw``
     - 2.07
     - 2.07
     - 2.07
     - 2.08
   * - ``power_mw``
     - 138.80
     - 95.11
     - 139.64
     - 96.00

The macro group holds the fixed 5 mW of each SRAM that the limits add (80
mW) and the SRAMs' own internal power, whose lines in
``power/instances.tsv`` (instance, cell, internal, switching, leakage and
total power in W) fall from 2.583 mW to about 0.21 mW each::

    revision B, frozen:
    g_bank[0].u_bank.g_ram[0].u_ram.u_ram  fakeram_256x128  0.00258338893763721    1.3643e-06  0.0001289  0.0027136532589793205
    g_bank[3].u_bank.g_ram[1].u_ram.u_ram  fakeram_256x128  0.002583335852250457   9.5179e-07  0.0001289  0.002713187597692013
    revision D, frozen:
    g_bank[0].u_bank.g_ram[0].u_ram.u_ram  fakeram_256x128  0.00020476974896155298 1.2788e-06  0.0001289  0.00033494853414595127
    g_bank[3].u_bank.g_ram[1].u_ram.u_ram  fakeram_256x128  0.00020172545919194818 9.5240e-07  0.0001289  0.0003315778449177742

Summed over the 16 SRAMs, their internal power falls from 41.335 mW to 3.381
mW.

The gates open on the workload as planned (``make gate-activity`` on the
same runs, both outlines alike)::

    SRAM gates: 16, open on 8.11% of cycles on average, 7.38% to 9.29%
    queue entry gates: 32, open on 4.06% of cycles on average, 4.06% to 4.07%
    held request gates: 4, open on 32.45% of cycles on average, 32.45% to 32.46%
    write half gates: 2, open on 0.00% of cycles on average, 0.00% to 0.00%

Sign-off
--------

Whole sign-off runs of both revision D codebooks and the compact top, on the
flow's working build ahead of the clean run, failed only ``record``, since
``runs/signoff.csv`` had no rows for them yet, and the top ``levels`` with it,
since its codebook's run had failed; every other check passed, with the
power and slack figures that the clean run then gave again.

``make signoff`` ran from a clean clone of ``a0d0c23`` with
``SIGNOFF_FLAGS=--record`` and passed all 99 of its steps in 3 h 22 min on 15
cores, beside a CI run and a whole sign-off run for its first half hour.
Every one of the 17 configurations gave SIGNOFF PASS::

    SIGNOFF PASS vqd_codebook_lp            setup +35.8 ps, hold +5.5 ps, 95.11 mW, IR 0.34%
    SIGNOFF PASS vqd_codebook_compact_lp    setup +5.7 ps,  hold +8.3 ps, 96.00 mW, IR 0.41%
    SIGNOFF PASS vqd_top_lp                 setup +123.0 ps, hold +3.7 ps, 260.03 mW, IR 0.75%
    SIGNOFF PASS vqd_top_compact_lp         setup +136.2 ps, hold +4.8 ps, 260.92 mW, IR 0.37%

``runs/signoff.csv`` gained the rows of these four and kept every other row,
so revisions A to C reproduced every recorded figure. The own checks at
revision D passed in both outlines: the floorplan and scan check of both
codebooks and both tops, ``lp_layout`` and ``lp_views``, ``make
lp-equivalence``, scan shift through every chain, the four-state reset
check, flat timing (worst setup +23.34 ps in a lane, worst hold +3.67 and
+4.80 ps at the tops; inside the codebook +5.49 ps of hold at FF at an
SRAM's ``wd_in`` behind its gate) and the IR split (worst 1.088% on VSS at
the frozen codebook, against revision C's 1.363%). Coverage of both revision
D codebooks is 100% of lines and branches, with the gating bench among the
runs; mutants caught 29 of 30 and 20 of 20 at the codebooks and 30 of 30
and 18 of 20 at the tops, whose two control survivors sit in the SRAM enables: ``read_here`` stuck at
1 reads an SRAM whose data nothing selects, which changes power only and
which the top of revision C shows too, and ``write_here`` stuck at 1 writes a
second SRAM of the bank in a load, whose row the top bench does not read
back.

.. list-table:: Tops on the workload, by sign-off's groups (mW)
   :header-rows: 1

   * - Group
     - Revision C, frozen
     - Revision D, frozen
     - Revision C, compact
     - Revision D, compact
   * - ``clock_power_mw``
     - 1.09
     - 1.09
     - 1.12
     - 1.12
   * - ``sequential_power_mw``
     - 1.80
     - 1.80
     - 1.83
     - 1.83
   * - ``combinational_power_mw``
     - 1.66
     - 1.66
     - 1.59
     - 1.60
   * - ``macro_power_mw`` (lanes and codebook)
     - 299.17
     - 255.48
     - 300.01
     - 256.37
   * - ``power_mw``
     - 303.72
     - 260.03
     - 304.55
     - 260.92

Release 4.0
-----------

Release 4.0 is commit ``cb5dc91``, which differs from ``a0d0c23`` in
documents, CI, the own checks' targets and ``runs/signoff.csv`` only.
``signoff run --release`` ran on all 17 configurations from this repository
on the build of the ``make signoff`` run above, four side by side, in 2 h 03
min, and each gave SIGNOFF PASS with ``lock`` and ``record`` judged::

    SIGNOFF PASS vqd_codebook_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_codebook_compact_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vqd_top_compact_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         3 of 3 items passed
    PASS  record       19 of 19 items passed

The other 13 configurations passed as in Release 3.1.

Not run or not met
------------------

- The high half's gate tied open is caught by no bench and by no proof,
  since nothing reads those registers while the gate would reload them.
- The compact codebook's queue entries are not at the east end, as
  "Compact outline" planned; the specification is corrected.
- The saving rests on the kit's SRAM view, which charges clock energy on
  every edge; an SRAM that gates its own clock would leave about 6.6 mW to
  save.
- The ``scan_en`` paths to the gates' test pins are timed in neither mode,
  as for every SE pin.
