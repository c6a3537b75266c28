Gaps at the partitions' edges
=============================

The flow's GDS of every routed level was built again from a clean clone of
``1517abe`` on an empty build folder, and measured by the own gap check
(``scripts/metal_gaps.py``, every space on M1 to M3 against every edge of
any length, over the whole layout). Each of the four compact tops had one M3
gap below the 18 nm of M3.S.1; the other 13 routed levels had none::

    FAIL  M3: 1 gaps below 18 nm among 304507 merged shapes, narrowest 14.0 nm
          M3 14.0 nm at (9.879, 144.744) um, box (9.864, 144.737) (9.893, 144.751)

The place is on the north edge of the second lane from the north
(144.720 um). The lane's M2 rail there runs from 144.711 to 144.729 um,
half outside its die, and the grid's via stack on it (VIA23 and VIA34)
reaches 144.737 um on M3. The top's router had put a VIA23 at x = 9.873 um
whose M3 landing starts at 144.751 um, 14 nm away, because the lane's view
blocked M3 only up to the die.

Every partition's layout reaches beyond its die on its north and south
edges, by the same figures in the lane and the codebooks of both outlines,
and every top's beyond its own by these figures and 9 nm on M7::

    layer               M1  V1  M2  V2  M3  V3  M4  V4  M5   (nm beyond the die)
    north, south edge    9   9   9   9  17  12  12  12  23

The rails run along the whole edge where no SRAM stands, and the via stacks
stand at the grid's M5 straps: 80 in the lane, 23 in the compact codebook.
The frozen tops happened to have no top wire that near these shapes.

Sign-off's drc on the same layout
---------------------------------

``signoff run signoff/vqd_top_compact_eco.toml --only drc --seed 1`` on the
layout of ``1517abe`` read 156 of the die's 780 windows and gave SIGNOFF
FAIL. It gave no M3 marker; the deck's M3.S.1 rule sets aside a marker
that touches an edge of 36 nm or less, as a via's landing has, and which
windows it read was not looked into. It failed instead on ``rule/M4.S.2`` (26 markers in its
windows), at x = 210.876 and 210.914 um, inside the codebook. An own
measurement of M4 spaces below 40 nm between edges that run across the track
(the deck's M4.S.2) over the whole layout found 66 such places in each
compact codebook, of revisions A, B and D, and none in the frozen codebooks
or the lanes. They stand in one column 2.304 um apart at x = 63.151 um in
the codebook, where the grid's M5 strap at x = 63.109 um lands its VIA45 on
the M4 supply pins of bank 1's first SRAM, 38 nm from the ends of the
router's M4 wires on the signal pins at that SRAM's east edge. The compact
codebooks were not laid out again in this change, so these places stayed in
every compact level until the power grid was mended (run record "Grid vias
at the SRAM pins"). On ``vqd_codebook_compact`` of the
same layout, ``--only drc --seed 1`` passed (69 of 342 windows); the default
windows pass at every level.

Fix
---

Commit ``fc74167`` gives ``flow/abstract_lef.py`` the level's GDS: the view
blocks every metal and via shape of the layout beyond the die as drawn, on
top of the obstruction over the die, with gaps of up to 36 nm between such
shapes (the cuts of a via row) blocked with them. The openings over the M5
pins stay as they were, and revision D's codebook views still equal revision
B's byte for byte on both outlines. The partitions' layouts are unchanged;
every top was laid out again on the new views. The compact top of revision A,
laid out first, routed with no router violation, and the gap check found
nothing on it.

The own check stands in for what the deck leaves out, and ``make signoff``
runs it on all 17 routed levels (``make metal-gaps GAPS_LEVEL=DIR``). Its
self-test (``make layout-checks-self-test``) holds it to a small two-level
layout, where a gap of 17 nm between long edges, at a line end, at a stub
beside a wire, at a corner (15.6 nm) and between a top wire and a
partition's copies must fail and a gap of exactly 18 nm must pass. A
Euclidian measurement of M4 and M5 below 24 nm and M6 and M7 below 32 nm was
run once, on the new compact top, the lane, the compact codebook, and the
compact and frozen tops of revision B of ``1517abe``, and found no gap;
it is not part of the check, since the deck judges those layers' spacing
itself.

Results
-------

``make signoff`` with ``SIGNOFF_FLAGS=--record``, in a clean clone of
``fc74167`` on an empty build folder, brought to ``8b82e42`` (the gap check
alone) before its own checks began: 116 of 116 steps, SIGNOFF PASS at all
17 configurations, 2 h 42 min. The gap check found no gap below 18 nm on M1
to M3 at any of the 17 routed levels. Every partition's figures came out as
in the run before; the tops, laid out again on the new views, moved as
follows (the run of ``88c03c1`` before them, then this one):

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen top
     - Compact top
   * - Setup at SS
     - +117.9, +117.4 ps
     - +94.0, +51.7 ps (``u_parser.state[3]`` to ``u_parser.difference_held[12]``)
   * - Hold at FF
     - +2.6, +1.9 ps (``bs_tvalid`` to ``u_bs_fifo.in_valid``)
     - +2.3 (revision D +2.1), +2.9 ps in every revision (``u_splitter.skid_data[54]`` to ``sub_data[54]``)
   * - Flat timing, hold at FF
     - +2.63, +1.95 ps
     - +2.27 (revision D +1.30), +2.88 ps
   * - Static IR drop at the top
     - 1.10%, 1.10% (revision D 0.75%, 0.75%)
     - 0.37%, 0.83% (VSS, at ``clkbuf_0_clk_core``)
   * - Port-register skew, ``clk_core`` at SS
     - 10.9, 10.8 ps
     - 10.1, 18.2 ps
   * - Power on the workload, revisions A to D
     - 303.03 to 260.06 mW, unchanged
     - 303.87, 304.47, 304.63, 260.99 mW; 303.78, 304.37, 304.53, 260.90 mW
   * - Placed cells, whole design, revision A
     - 91,586, unchanged
     - 91,830, 91,791

In the compact top the clock tree's root buffer now stands in the die's
south-west corner, at (2.16, 0) um against (0.648, 28.35) um in the layout
of ``1517abe``, where the
grid's VSS drop reaches 0.83%, within the 2% limit. Why the compact top's
placement moved and the frozen top's cell count did not was not traced.
Revision D's compact top read hold misses of up to 43.2 ps at FF into the
codebook's pins, and its fix stage added 81 cells (80 hold buffers and one
repair buffer), resized one and moved none, against 64 added, 6 resized and
2 moved before. The frozen top of revision D read no miss.

``signoff run signoff/vqd_top_compact_eco.toml --only drc --seed 1`` on the
new layout failed again on ``rule/M4.S.2`` alone: 34 markers, all in the
compact codebook's column at x = 210.876 and 210.914 um, and no M3 marker.
Excerpts, the whole run's drc and then the one with ``--seed 1``::

    PASS  drc          3 of 3 items passed, 1590 s
            note: the deck ran on 156 of the die's 780 windows; --seed draws others
    SIGNOFF PASS vqd_top_compact_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

    FAIL  drc          3 of 4 items passed, 1074 s
            fail rule/M4.S.2: 34 of 'Min. horizontal spacing between M4 : 40nm' at
            (210.88, 183.03) in vqd_top, (210.91, 183.03) in vqd_top, (210.88, 180.73)
            in vqd_top and 31 more; stock blocks have none
            note: the deck ran on 156 of the die's 780 windows; --seed draws others

and the gap check of ``make signoff`` on the compact top of revision D::

    pass  M1: no gap below 18 nm among 1603220 merged shapes
    pass  M2: no gap below 18 nm among 459504 merged shapes
    pass  M3: no gap below 18 nm among 302691 merged shapes

Commit ``9a0de72`` then made the view step read the GDS layer numbers from
the platform's layer map in place of its own copy, and the gap check find
the GDS's top cell in place of a name per folder. On the routed levels of
this run the views it writes are byte for byte those before (lane, compact
codebook, revision D's frozen codebook, compact top of revision A and frozen
top of revision D), ``make -C flow abstract-lane abstract-codebook_compact
gds-top_compact`` kept every stage of the compact top, and the gap check
gave the same result on all 17 levels and the 14.0 nm gap on the old compact
top of revision B. That commit has not been through ``make signoff``.

Left out
--------

The own check does not measure the 25, 27 and 31 nm that the kit's rules ask
at edges of 36 nm or less (M1.S.2 to M3.S.5). The M4.S.2 places in the
compact codebook were left to a later change (run record "Grid vias at the
SRAM pins").
