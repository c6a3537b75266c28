Grid vias at the SRAM pins
==========================

The rule
--------

M4.S.2 asks 40 nm between two M4 shapes along the track, measured by
projection between the edges that run across it. The compact codebook of
revisions A, B and D broke it at 66 places, and every compact top with it.
Sign-off's drc passed with its default windows, and with ``--seed 1`` it
failed ``rule/M4.S.2`` at ``vqd_top_compact_eco`` (26 markers on the layout
of ``1517abe``, 34 on that of ``8b82e42``; run record "Gaps at the
partitions' edges").

The own gap check, extended by ``636de7e`` to measure M4 as the kit's rule
does over the whole GDS, was run on the routed levels of that ``make
signoff`` run of ``8b82e42`` (whose layouts ``1cbf4c9`` still built). It
failed the compact codebook and the compact top of revision A, and passed
the frozen codebook, the frozen top and the lane::

    FAIL  M4: 66 gaps below 40 nm along the track among 85185 merged shapes, narrowest 38.0 nm
          M4 38.0 nm at (63.151, 1.206) um, box (63.132, 1.200) (63.170, 1.212)
          M4 38.0 nm at (63.151, 3.510) um, box (63.132, 3.504) (63.170, 3.516)

Cause
-----

The places stand in one column, 2.304 um apart, at the east edge of bank
1's SRAMs 0 and 2 (``g_bank[1].u_bank.g_ram[0]`` and ``g_ram[2]``, at
x = 46.474 um, turned FN, so their pin edge is at x = 63.194 um). The
compact codebook's M5 straps stand at a 2.7 um pitch from the core's edge,
and one of them (x = 63.072 to 63.192 um) passes over that pin column. The
SRAM's M4 supply bars end 24 nm inside its pin edge (x = 63.146 um), so the
grid's VIA45s on them had their M4 landings at x = 63.086 to 63.132 um; the
signal pins, and the router's wires on them, start at x = 63.170 um, and
where a pin shares a bar's span across the track the gap is 38 nm. At no
other level does a grid via stand that near a macro's pin (the ``pdn``
stage's counts below).

Fix
---

``aebd129``: after ``pdngen``, the ``pdn`` stage takes out every grid via
whose landing stands less than 40 nm along the track and 96 nm across it
from a macro's signal pin on the same layer (M4.S.2 to M7.S.2, and
M4.S.3 to M7.S.3, which widen each shape by 48 nm across the track for the
tips on the tracks beside it). The stage's log counts them at each level:

.. list-table::
   :header-rows: 1

   * - Level
     - Grid vias taken out
   * - ``codebook_compact`` (revision A, and B by its ECO), ``codebook_compact_lp`` (revision D)
     - 200 VIA45s, all on the strap at x = 63.072 um over bank 1's SRAMs 0 and 2, 100 each; 66 of them overlapped a pin's span
   * - ``lane``, ``codebook``, ``codebook_lp``, ``top``, ``top_compact``
     - none ("no grid via near a macro's signal pin")

The strap is a VDD strap; each of the two SRAMs keeps 9 of its 109 vias
on it, its six other VDD straps and seven VSS straps. Run first on the
build of the ``make signoff`` run of ``8b82e42``, the ``pdn`` databases of
the lane, the frozen codebooks and both tops came out byte for byte as
before, so none of their later stages ran again. In the three compact
codebooks every stage from ``pdn`` on ran again, and the final DEF differs
from the one before (taken from the clean build of ``1517abe``, whose
compact codebooks of revisions A and D have the GDS of the run of
``8b82e42`` byte for byte)
only by the 200 ``VIA45`` lines taken out: the placement, clock tree and
signal routes came out the same, and so did the LEF and timing views. Every
compact top therefore kept its layout, and only its GDS, which merges the
codebook's, was written again.

``636de7e`` adds the M4 measurement to the gap check (``make metal-gaps``),
which ``make signoff`` runs on every routed level. Its self-test adds six
M4 cases: a 38 nm gap between two line ends and one between a wire's end
and an off-track landing that overlaps it by 12 nm must fail; 40 nm, ends
on the tracks beside each other, and long wires side by side must pass.

Results
-------

``signoff run signoff/vqd_top_compact_eco.toml --only drc --seed 1`` on
the new layout (built first from ``aebd129`` in the build of the run
before, then byte for byte the same in the clean build below) read 156 of
the die's 780 windows, drawn by the seed that had given 34 markers, and
passed; so did
``vqd_codebook_compact`` with ``--seed 1`` (69 of 342 windows)::

    PASS  drc          3 of 3 items passed, 514 s
            note: the deck ran on 156 of the die's 780 windows; --seed draws others
            note: 92363 markers lie in 13 rules that stock blocks break too, and are not judged

``make signoff`` with ``SIGNOFF_FLAGS=--record``, in a clean clone of
``a1b78f3`` on an empty build folder: 116 of 116 steps, SIGNOFF PASS at all
17 configurations, 2 h 59 min. Every level's final DEF and GDS came out byte
for byte as in the build above, and ``runs/signoff.csv`` as it was in every
row: the compact codebooks' timing, power, static IR drop (0.291% in
revisions A and B, 0.414% in D) and clock figures did not move. The gap
check passed at all 17 routed levels; on the compact codebook of revision
A::

    pass  M1: no gap below 18 nm among 374993 merged shapes
    pass  M2: no gap below 18 nm among 137346 merged shapes
    pass  M3: no gap below 18 nm among 98837 merged shapes
    pass  M4: no gap below 40 nm along the track among 84985 merged shapes
    metal gaps: 0 below the rule's spacing on M1, M2, M3, M4 of vqd_codebook

Excerpts of the whole runs at the compact codebooks and the compact top of
revision B::

    SIGNOFF PASS vqd_codebook_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vqd_codebook_compact_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vqd_top_compact_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Commit ``8615113`` then made the gap check read its GDS layer numbers from
the platform's layer map, as the view step does, in place of its own copy.
Run again on the 17 routed levels of this ``make signoff`` run it found no
gap at any of them, and on the compact codebook of the layout before the fix
the same 66 gaps of 38.0 nm. That commit has not been through ``make
signoff``.

No script or patch of an ECO or a metal change became unneeded: revision
B's codebook is still made by its ECO on revision A's routed codebook, and
takes the grid from it.

Left out
--------

The gap check measures M4.S.2 alone among the rules of M4 to M7; the
others, and the rules that the deck judges itself, stand on sign-off's
sampled windows. The via removal reads the macros' pins from their LEF
views; the kit's SRAMs have no layout.
