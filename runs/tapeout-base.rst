Tapeout base and revision C
===========================

Every level of both outlines was rebuilt on a new base: spare modules at
about 1.5% of each level's logic cells and the kit's decap cells in the
fill (specification, "Spare cells" and "Decoupling capacitance").
Revision A was built on it, revision B by its ECOs on revision A's routed
partitions with the same patches, and revision C by a metal-only ECO on
revision B's routed lane (specification, "Adaptation shift in revision C").
Three open points of Release 2.0 were mended in the same rebuild: the ECO
hangs a new flip-flop on a clock leaf with room for it, repair leaves the
port buffers alone, and the fix and ECO stages repair hold in the shift mode
as well as in func (implementation flow notes, "Revision B").

Unless a run is named, the figures below come from ``make signoff`` on a
clean clone of ``50c8392`` with ``SIGNOFF_FLAGS=--record`` (called the
sign-off run below), and the figures before from Release 2.0's release runs
at ``35078b2``, which had neither spares nor decaps. Slack is the sign-off
command's extracted setup slack at SS and hold slack at FF.

The spare plan at placement and global route
--------------------------------------------

The spares stage runs after detailed placement and its setup repair, before
the clock tree, so the tree, repair and the router see the spares. At the
lane, the flow's timing at each stage of the sign-off run's build was:

.. list-table:: The lane's revision A by stage
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
     - Cells
     - Cell area
   * - detailed placement (ideal clocks, before the spares)
     - +55.1 ps
     - -7.7 ps (before the tree, indicative)
     - 12,173
     - 1,968.4 um2
   * - clock tree (spares placed)
     - +7.2 ps
     - +10.0 ps
     - 13,128
     - 2,078.7 um2
   * - global route
     - +2.0 ps
     - +10.1 ps
     - 13,165
     - 2,081.5 um2
   * - final, after the fix stage
     - +17.9 ps
     - +10.8 ps
     - 13,165
     - 2,081.5 um2

The worst setup path at global route runs from ``u_stage0.pick_current1`` to
``u_stage1.window2`` and holds no spare cell; no spare cell is on any path of
the stage's setup report. Global routing left 34 gcell edges over their
adjusted capacity by 34 tracks at the lane, every one with free tracks, and
no overflow. The codebooks read -10.2 ps (frozen) and -11.2 ps (compact) at
global route, as before the spares, and the fix stage closed them to +33.4 ps
and +18.1 ps.

.. image:: ../doc/images/vqd_lane_spares.png
   :width: 700
   :alt: The placed lane with its sixteen spare modules in yellow, spread over the rows and denser beside stage 2, and the seven cells that revision C used in red

The picture is the lane's placement with its spare cells in yellow and the
seven that revision C used in red, made by ``make picture-spares`` in the
clean clone of ``50c8392`` after its ``make signoff`` run.

Faults found by the clean runs
------------------------------

``make signoff`` on a clean clone of ``ea7335a`` ended with 41 of its 63
steps passed. Its faults, all mended in ``b3adfba``:

- The lane's ``SPARE_TARGETS`` reached the codebook's and the tops' sub-makes
  through the environment, since the flow set it with ``?=``. The codebooks
  then planned no module beside their arbiters, and the floorplan check
  failed at every codebook and top: ``the patterns u_stage2.rate3*
  u_stage2.base_from_update3* u_stage3.update* match no logic cell``.
- The even thinning of the uniform grid left holes: ``25 logic cells farther
  than 35.4 um from a module with unused cells, _19990_ at 39.5 um`` at the
  codebook, and ``49 logic cells farther than 66.6 um ... output5992 at
  69.7 um`` at the compact top. The uniform modules are now placed by a
  farthest-point choice over the logic cells, refined and snapped to tiles
  with free sites, and the dense ones at the target cell nearest each
  group's centroid.
- The scan shift check counted the tied spare flip-flops as scan flip-flops
  on no chain (``FAIL 17 scan flip-flops on no chain, such as spare_0_0`` at
  the top), which failed all six of its runs. It now takes a spare flip-flop
  off the chains only while every input sits on a spare tie net, and its
  self-test has a case in which a spare's ``SE`` leaves its tie and the check
  fails.
- ``make signoff`` started the tops' whole runs before their partitions'
  runs, and all six tops failed ``levels``: ``vqd_lane: no run of its own has
  judged this GDS``. A top's run now waits for its partitions' runs.

The next clean clone, of ``b3adfba``, was stopped after its flows. Its
revision B compact codebook read -22.3 ps of setup at SS in the final
stage, from ``ret_ready[1]`` to ``g_lane[1].u_request.in_ready``. The ECO's
setup repair had stopped at -37 ps after three rounds with 38% of the core
free, each time on ``Room was not short ... further steps gained less than
they cost``: the layout tool weighs cell area against slack, while an ECO is
bounded by the cells it adds. ``50c8392`` has the ECO weigh a percent of the
period as worth 20 percent of area. On a working build of ``50c8392`` the
compact codebook's revision B then read +6.3 ps at SS in the final stage, the
codebook's +15.9 ps (+24.9 ps before) and the lane's unchanged +19.0 ps.

The sign-off run
----------------

``make signoff`` on a clean clone of ``50c8392`` ran 63 steps, of which 59
passed. Every flow stage, the floorplan and scan check on all 13 routed
levels, the mask comparisons of revision C, the own checks of all three
revisions in both outlines, their self-tests and the hand-off passed. Nine of
the 13 whole runs gave SIGNOFF PASS. The tops of revisions B and C failed
``frozen`` alone, and ``goals`` through the figures that ``frozen`` did not
give::

    ERROR frozen       0 of 1 items passed, 6 s
            error run: frozen.start is the final layout itself

On this base the top's ECO repaired nothing on revision B's views, so
``build/flow/top_eco/final.def`` is ``build/flow/top/final.def`` to the byte,
and revision C's tops copy revision B's. ``d86cfc7`` starts these four frozen
checks from the netlist (``ports``, ``logic`` or ``netlist``, and
``clock_tree``), as Release 2.0 did for revision B's top; ``signoff run
--only frozen,goals`` on the sign-off run's layouts then passed ``frozen``
(3 of 3 items) at ``vqd_top_eco`` and ``vqd_top_metal``. Revision C's tops
hold placement and base layers through the own mask comparison, which read
19 of 19 base layers unchanged at both tops, and ``signoff/pending`` lists the
item as a tool row. The four runs failed nothing else, and their figures
below are theirs.

.. list-table:: Whole sign-off runs of ``50c8392``, with Release 2.0's figures before them
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, SS
     - Hold, FF
     - Clock slew, TT
     - Port skew
     - Cell area
     - Power
   * - ``vqd_lane``
     - PASS
     - +22.0 to +17.9 ps
     - +11.2 to +10.8 ps
     - 27.3 to 27.0 ps
     - 8.1 to 7.8 ps
     - 2,055.8 to 2,081.5 um2
     - 39.93 to 39.92 mW
   * - ``vqd_codebook``
     - PASS
     - +29.4 to +33.4 ps
     - +7.4 to +5.9 ps
     - 33.9 to 36.6 ps
     - 12.0 to 10.0 ps
     - 4,025.8 to 4,081.5 um2
     - 138.8 to 138.8 mW
   * - ``vqd_top``
     - PASS
     - +95.8 to +123.1 ps
     - +2.6 to +3.7 ps
     - 27.0 to 27.0 ps
     - 9.4 to 31.0 ps
     - 2,613.0 to 2,577.3 um2
     - 303.3 to 303.0 mW
   * - ``vqd_codebook_compact``
     - PASS
     - +20.9 to +18.1 ps
     - +6.9 to +5.4 ps
     - 33.0 to 32.5 ps
     - 15.2 to 12.7 ps
     - 4,101.5 to 4,133.8 um2
     - 139.6 to 139.6 mW
   * - ``vqd_top_compact``
     - PASS
     - +39.4 to +136.2 ps
     - +7.4 to +4.8 ps
     - 31.2 to 36.0 ps
     - 19.2 to 6.1 ps
     - 2,580.2 to 2,649.1 um2
     - 303.9 to 303.8 mW
   * - ``vqd_lane_eco``
     - PASS
     - +10.6 to +19.1 ps
     - +11.8 to +10.7 ps
     - 30.5 to 30.4 ps
     - 7.9 to 7.6 ps
     - 2,065.5 to 2,091.2 um2
     - 40.1 to 40.1 mW
   * - ``vqd_codebook_eco``
     - PASS
     - +8.5 to +15.9 ps
     - +7.1 to +6.0 ps
     - 35.3 to 36.6 ps
     - 11.7 to 9.6 ps
     - 4,032.8 to 4,088.0 um2
     - 138.8 to 138.8 mW
   * - ``vqd_top_eco``
     - FAIL (``frozen``)
     - +95.8 to +123.0 ps
     - +2.6 to +3.7 ps
     - 27.0 to 27.0 ps
     - 9.4 to 31.0 ps
     - 2,613.0 to 2,577.3 um2
     - 303.8 to 303.6 mW
   * - ``vqd_codebook_compact_eco``
     - PASS
     - +5.5 to +6.3 ps
     - +6.9 to +8.1 ps
     - 54.6 to 36.0 ps
     - 18.0 to 12.4 ps
     - 4,110.2 to 4,142.2 um2
     - 139.7 to 139.6 mW
   * - ``vqd_top_compact_eco``
     - FAIL (``frozen``)
     - +39.4 to +136.2 ps
     - +7.4 to +4.8 ps
     - 31.2 to 36.0 ps
     - 19.2 to 6.1 ps
     - 2,580.2 to 2,649.1 um2
     - 304.5 to 304.4 mW
   * - ``vqd_lane_metal``
     - PASS
     - +23.3 ps
     - +10.7 ps
     - 30.4 ps
     - 7.6 ps
     - 2,091.2 um2
     - 40.1 mW
   * - ``vqd_top_metal``
     - FAIL (``frozen``)
     - +123.0 ps
     - +3.7 ps
     - 27.0 ps
     - 31.0 ps
     - 2,577.3 um2
     - 303.7 mW
   * - ``vqd_top_compact_metal``
     - FAIL (``frozen``)
     - +136.2 ps
     - +4.8 ps
     - 36.0 ps
     - 6.1 ps
     - 2,649.1 um2
     - 304.5 mW

Hold at FF is the worse of the func and shift modes; both read the same at
every level. Against Release 2.0 the lane's revision A lost 4.1 ps of setup
on the new base; its spares are tied and on no path, so they act only
through the placement and routing around them. The frozen top's
port-register skew rose from 9.4 to 31.0 ps against a limit of 52.1 ps.
Revision B's compact codebook read 36.0 ps of clock-pin slew at TT against
54.6 ps in Release 2.0, since the ECO now hangs its eight new flip-flops on
the leaves with room for them. The port buffers were kept: the three
partition ECO stages, the only stages of this run that repaired, log ``port
buffers: every data port has its buffer`` after each round. Every fix stage
read ``fix: no miss, and the routed database is kept``, and both tops' ECO
stages ``eco: timing meets its aims, and the database is kept``.

Spares and decaps
-----------------

.. list-table:: Spare modules and decap fill on the routed levels (floorplan check and ``make fill-report``)
   :header-rows: 1

   * - Level
     - Logic cells at the spares stage
     - Modules and cells
     - Used by revision C, left
     - Farthest logic cell, pitch
     - Decap area, share of fill
     - Decap leakage, TT
   * - lane (revision A; B and C)
     - 12,173
     - 16, 192
     - 0, 192 (C: 7, 185)
     - 13.7 um, 22.3 um
     - 1,719.9 um2, 91.3% (B and C: 1,702.9 um2)
     - 87.5 nW (B and C: 86.6 nW)
   * - codebook (A; B)
     - 20,610
     - 26, 312
     - 0, 312
     - 31.1 um, 43.8 um
     - 1,450.7 um2, 84.9% (B: 1,432.9 um2)
     - 68.2 nW (B: 67.2 nW)
   * - codebook, compact (A; B)
     - 21,230
     - 27, 324
     - 0, 324
     - 31.4 um, 42.6 um
     - 1,437.2 um2, 84.6% (B: 1,415.0 um2)
     - 69.3 nW (B: 68.3 nW)
   * - top (all revisions)
     - 13,165
     - 17, 204
     - 0, 204
     - 51.8 um, 71.8 um
     - 25,813.4 um2, 99.2%
     - 1,324.8 nW
   * - top, compact (all revisions)
     - 13,157
     - 17, 204
     - 0, 204
     - 54.7 um, 66.6 um
     - 13,608.7 um2, 98.6%
     - 702.3 nW

The spare cells, ties left out, are 1.5% to 1.6% of each level's logic cells
at the spares stage. Revision B's ECOs took 121 to 154 runs of fill at the
codebooks and 56 at the lane for their cells, and gave back fillers around
them, so the decap area fell by 17 to 22 um2 there.

Power before and after the decaps: sign-off's power counts no decap leakage,
since the kit has no Liberty view of the decap cells. Adding the decaps'
leakage at TT raises the whole frozen chip (top, four lanes and codebook) by
1.74 uW in revision A and the compact chip by 1.12 uW, against 303.0 mW and
303.8 mW at the tops; no figure changes at the precision of the power row.
Against Release 2.0, without spares or decaps, the lane's power went from
39.93 to 39.92 mW and the top's from 303.3 to 303.0 mW; the spare cells'
leakage is in these figures, since their cells have Liberty views.

Revision C
----------

The metal stage starts from revision B's routed lane, maps revision C's
change onto seven spare cells of the two modules nearest the rate and count
registers (module 13 at 4.3 um and module 12 at 21.0 um from the registers'
centre), routes the nets whose pins changed and fails if any cell or fill
cell moved. Its own summary read::

    cells_added 0
    cells_removed 0
    cells_resized 0
    cells_moved 0
    nets_rerouted 15
    setup_wns_ps 8.2
    hold_wns_ps 10.1

The spares used are ``spare_12_11`` (``BUFx4``), ``spare_13_2``
(``NOR2x1``), ``spare_13_4``, ``spare_13_5``, ``spare_13_8`` (``XNOR2x1``),
``spare_13_9`` and ``spare_13_11`` (``BUFx4``). The stage's worst setup path
ends at ``u_stage2.rate3[10]`` through ``spare_13_8``, ``spare_13_2`` and
``spare_12_11``. Sign-off's whole run of ``vqd_lane_metal`` read +23.3 ps of
setup at SS on another path (``u_stage2.base_from_update3[2]`` to
``u_stage1.cdf2[134]``) and +10.7 ps of hold at FF, and its frozen check held
revision B's start::

    PASS  frozen       6 of 6 items passed, 89 s
    ports 0 changes; placement 0 changes; base_layers 0 changes;
    pins 0 changes; outline 0 changes; layer/V0 0 changes
    figures: cells_added 0, cells_removed 0, cells_resized 0,
             cells_moved 0, nets_rerouted 19

Sign-off counts 19 nets routed again against the stage's 15; which four
nets the two counts differ on was not read. ``equiv`` proved
all 26 outputs, 2,625 registers' next states, clocks and resets and 584 macro
inputs equal to the reference netlist (revision B's routed netlist with
revision C's changed cones, which the flow checks against revision C's own
synthesis), and ``rtl`` compared the routed lane with revision C's RTL: 26
outputs and 2,564 of 2,609 registers' next states proved, the other 45
compare points on 64 random runs of 20,000 cycles, as at every lane revision
before. The own mask comparison read ``19 of 19 base layers unchanged`` at the
lane and at both tops. The lane's revision C bench runs, including the cases
``shift_steps``, ``shift_bypass`` and ``shift_frames``, passed in the whole
runs of ``vqd_lane_metal`` and the revision C tops.

Release 3.0
-----------

``signoff run --release`` ran on each configuration in this repository, on a
build whose flow outputs are copies of the clean clone's, the partitions at
``e91144c`` and the tops at ``ede85b2`` (the same configurations and RTL,
and the same rows of ``runs/signoff.csv`` for each run's own
configuration). The last lines of the 13 runs::

    SIGNOFF PASS vqd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_codebook: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vqd_codebook_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vqd_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_codebook_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vqd_codebook_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_top_compact_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vqd_lane_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vqd_top_compact_metal: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` and ``record`` passed in every run (``record`` 18 or 19 items), and
``frozen`` passed at the revision B and C tops from their netlist starts.

After Release 3.0
-----------------

``make signoff`` ran again on a clean clone of ``c156040`` with
``SIGNOFF_FLAGS=--record``. All 71 steps passed in 2 h 07 min, SIGNOFF PASS
came at all 13 configurations, and ``runs/signoff.csv`` was left as it was,
so every recorded figure of the run of ``50c8392`` came out again::

    make signoff: 71 steps, 71 passed, 0 failed
    SIGNOFF PASS vqd_top_metal: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS vqd_top_compact_metal: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The run's eight new steps are the own DEF comparison of each ECO revision
with the revision before (``eco_layout`` at all five levels of revision B,
``metal_layout`` at the lane and both tops of revision C). Sign-off's frozen
check still ends in an error on a start DEF equal to the final layout with
``signoff`` 1.6d (``--only frozen`` on ``vqd_top_metal`` started from
revision B's DEF), so the revision B and C tops keep their netlist starts,
and the comparison judges their die, rows, pins and cell places instead.
It read at the revision B lane and compact codebook::

    logic cells: 14224 at the start, 14271 now; 77 added, 30 removed, 0 moved, 5 resized
    logic cells: 32619 at the start, 32610 now; 126 added, 135 removed, 50 moved, 162 resized

and nothing changed at the tops, where both revisions B and C are the
revision before to the byte. ``make layout-checks-self-test`` runs the DEF
comparison and the mask comparison on a small layout and 16 copies of it,
of which 12 must fail (a moved cell, a moved tap, a resized cell, a removed
decap, an added cell, a moved pin, a changed die or row, a wrong count, an
unread line, an M1 shape, a new layer) and four must pass.

Two probes exercise flow paths that no level takes on this base.
``make -C flow metal_probe-lane`` makes revision C's edit and then joins the
spare flip-flop of the free module nearest ``count3[0]`` to that register's
next state, a clock leaf, the scan enable tree and a chain, by the ECO
stage's own procedures, and routes it as a metal-only change::

    eco: spare_6_0 clocked from clknet_leaf_5__02849_, 5.9 um from its buffer, load 17.4 fF before and 18.7 fF after, bound 19.4 fF
    eco: spare_6_0 joins chain 3 after u_stage1.triple2\[1\]$_DFF_P_
    eco: cells_added 0
    eco: cells_moved 0
    eco: nets_rerouted 21

The DEF comparison and the masks below M2 held revision B's base (19 of 19
layers unchanged), the scan shift passed all ten chains with chain 3 one
longer (268), and the flow's timing in both modes read:

.. list-table:: Spare flip-flop probe against revision C, flow timing on extracted wires
   :header-rows: 1

   * - Mode and corner
     - Revision C, setup and hold
     - Probe, setup and hold
   * - func, SS
     - +23.3 ps, +30.2 ps
     - +23.2 ps, +29.3 ps
   * - func, FF
     - +134.7 ps, +10.7 ps
     - +134.8 ps, +6.8 ps
   * - shift, FF
     - +9,095.2 ps, +11.5 ps
     - +9,095.2 ps, +11.5 ps

The probe's worst hold is the spare's own scan hop, from ``spare_6_0`` to
the ``SI`` of ``u_stage1.cdf2[114]``. A metal-only change can't add a hold
buffer, but a spare ``BUFx4`` or the two inverters of a module could take
one. Sign-off and equivalence were not run on the probe.

``make -C flow probe_shift_hold-lane`` runs the fix stage's own session on
the routed lane with a miss given, and a hook of the session raises the
shift mode's hold uncertainty from 8 to 28 ps ahead of the repair rounds,
so that the shift mode misses by more than the session's own reading of
func. (The probe's first form copied the session's set-up and rounds into
a script of its own; it now runs the fix stage itself, and gave the same
lines.) Its first run stopped in the first round on
an unset variable: the rounds hang the ECO's new flip-flops on their clock
leaves, and the fix stage, unlike the ECO stage, never set the empty list.
Every level's fix stage in every run of this base read no miss and kept
its routed database, so the defect had never shown. ``1d34f71`` sets the
list in the fix stage, and the probe then read::

    probe: shift mode hold uncertainty 28 ps, hold WNS func -0.8 ps, shift -10.5 ps, setup WNS 0.2 ps
    eco: round 1, setup WNS 0.4 ps, hold WNS -10.5 ps, shift mode hold WNS -10.5 ps
    eco: round 2, setup WNS 2.6 ps, hold WNS 9.4 ps, shift mode hold WNS 9.4 ps
    eco: round 3, setup WNS 11.5 ps, hold WNS 10.1 ps, shift mode hold WNS 10.1 ps
    eco: cells_added 2638
    eco: nets_rerouted 5186
    probe: the fix stage ends with hold WNS 10.1 ps over both modes

Both probes and the tops' pictures were run again in the clean clone of
``c156040`` after its ``make signoff``, brought to ``50d63a6``, and gave the
lines above to the digit. There the changed fix stage ran again at all five
levels, read no miss each time, and every final stage was kept with its
inputs unchanged; after the hook was added to the fix stage
(``FIX_PROBE``), the lane's fix stage ran again, read no miss, and its final
stage was again kept. The session's own timer reads func hold 11 ps under the final stage's
OpenSTA figure for the same lane (+10.7 ps), as the ECO stage's first round
at the lane does. 2,638 hold cells for a 20 ps shift of one mode's
uncertainty show that the repair takes the shift scene, not that such a
repair would be the right fix. The Murphi lane model now runs revision C
as well (specification, "Model checking").

Release 3.1
-----------

``signoff run --release`` ran on each configuration at ``21331da``, in this
repository on the build of the ``make signoff`` run of ``c156040`` (moved
into the build folder, no stage rebuilt), four runs side by side, the
partitions first. The last lines of the 13 runs::

    SIGNOFF PASS vqd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_codebook: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vqd_codebook_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vqd_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_codebook_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vqd_codebook_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_top_compact_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vqd_lane_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vqd_top_compact_metal: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` and ``record`` passed in every run, and ``frozen`` passed at the
revision B and C tops from their netlist starts.

Not run or not met
------------------

- No spare flip-flop is used by a revision; its metal join ran only in the
  probe above, whose layout went through neither sign-off nor equivalence.
- The two-mode hold repair ran only in the probe above; no level has met a
  real miss in its fix stage on this base.
- CI passed all 27 steps on a clean clone of ``50d63a6`` with an empty home
  folder in 19.6 minutes, beside the probes and a picture run (19.8 minutes
  alone for ``5b09206``).
