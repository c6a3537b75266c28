Geyserite-VQD integration notes
===============================

These notes are for the chip team that places ``vqd_top`` in the SoC. The
ports, their timing and the outcome where requests meet are given in the
interface manual (Geyserite-VQD interface manual); the design itself in the
specification (Geyserite-VQD specification).

Views
-----

``make handoff`` writes the views of each level of the four revisions from
its routed database into ``build/handoff/revision_a/LEVEL/``,
``build/handoff/revision_b/LEVEL/`` (``lane``, ``codebook``, ``top``),
``build/handoff/revision_c/LEVEL/`` (``lane``, ``top``) and
``build/handoff/revision_d/LEVEL/`` (``codebook``, ``top``).
Revision A is the design as first signed off, and revision B is revision A
with both late changes, made as ECOs on revision A's routed partitions. The
top of revision B is revision A's routed top on the revision B partitions'
views. Each revision's folders hold:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.gds``
     - the level's layout, standard cells and partitions merged in. The
       SRAMs are the kit's abstract macros and have no layout of their own.
   * - ``NAME.lef``
     - the level's abstract: pins, supply pins and routing obstructions.
       The obstructions cover the die and every metal and via shape of the
       layout beyond it: the rails on the north and south edges stand 9 nm
       outside the outline, and the grid's via stacks on them up to 23 nm
       (M5), and the view gives them as drawn.
   * - ``NAME.v``
     - the routed netlist, without taps, fillers and decaps; spare cells
       are in it, tied
   * - ``NAME_slow.lib``, ``NAME_fast.lib``, ``NAME_typical.lib``
     - timing models at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT
   * - ``NAME_slow.spef``, ``NAME_fast.spef``, ``NAME_typical.spef``
     - extracted parasitics of the routed level. The kit has one set of
       extraction rules, so the three files hold the same extraction.
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - the level's constraints in each mode, written with every figure
       resolved on the extracted tree

The chip takes ``vqd_top``'s files of the revision it builds. The
partitions' files are those that the top of the same revision was built on.
The four revisions have the same outline, pins, LEF views, power grid and
clock ports, so any of their tops drops into the same place in the chip. Their
GDS, netlists, timing models and parasitics differ.

Revision C
~~~~~~~~~~

Revision C is revision B with the lanes' adaptation shift stepped at 16 and
48 uses instead of 8 and 64 (specification, "Adaptation shift in revision
C"). It was made as a metal-only change on revision B's routed lane: seven
spare cells of the lane's spare modules were rewired, and nets were
routed again on M2 to M6 (15 by the metal stage's count, 19 by sign-off's
frozen check). No cell or fill cell was added, removed, resized or
moved, so revision B's base layers serve revision C unchanged. The codebook
is revision B's, and each top is revision B's routed top on revision C's lane
views. ``make handoff`` writes revision C's views into
``build/handoff/revision_c/LEVEL/`` for ``lane``, ``top`` and
``top_compact``; a chip of revision C takes the codebook files of revision B.

Every level carries spare modules of twelve tied cells (a scan flip-flop,
NAND, NOR, AOI, OAI, XNOR, inverters and a buffer) at about 1.5% of its
cells, and decap cells in the fill (specification, "Spare cells" and
"Decoupling capacitance"). A later logic change is made on this base in the
same way as revision C: an edit script of the change's own maps it onto the
spare cells nearest the logic it alters, as revision C's does (implementation
flow notes, "Stages"), their inputs leave the tie nets, the nets whose pins
changed are routed again on M2 to M6 (M7 at the top), and sign-off's frozen
check holds placement and base layers to the revision that it starts from.
Where the level is the revision before to the byte, as a top that only
takes new partition views is, that check can't start from the layout, and
the project's own DEF and mask comparisons (``make -C flow metal_layout-LEVEL``
and ``metal_masks-LEVEL``) hold them instead. A spare flip-flop joins a clock
leaf with room for one more sink, the scan enable tree and the nearest scan
chain in metal, as the specification states. That join has been made only
in a probe at the lane (``make -C flow metal_probe-lane``), where the
spare's own scan hop kept +6.8 ps of hold at FF by the flow's timing; a
change that uses a spare flip-flop must check that hop, and can take a
spare buffer onto it.

Revision D
~~~~~~~~~~

Revision D is revision C with a clock-gated codebook, for power alone
(specification, "Clock gating in revision D"). Its function is revision C's,
and nothing changes for the chip at the pins: the codebook and the top keep
revision B's and revision C's outlines, pins, supply pins and LEF views, the
codebook's LEF view byte for byte, and the top's pin sides and clock ports.
What changes are the timing and power views. The codebook is synthesized and
laid out again, so its GDS, netlist, timing models and parasitics are new,
and its clock tree is deeper behind its gates (291 to 309 ps at SS against
217 to 234 ps), which its timing models carry into the top. The frozen top
is revision C's layout as it stands. The compact top adds 81 cells, 80 of
them hold buffers on paths into the codebook's pins, which the deeper tree
needed, and resizes one. ``make handoff`` writes revision D's views into
``build/handoff/revision_d/LEVEL/`` for ``codebook``, ``codebook_compact``,
``top`` and ``top_compact``; a chip of revision D takes revision C's lane
files.

On the workload the codebook draws 95.1 mW (compact 96.0 mW) against
revision C's 138.8 mW (139.6 mW), since its SRAMs now see a clock edge only in
a cycle that reads or writes them, and its return queues' entries only when
written. The saving rests on the kit's SRAM view, which charges clock energy
on every edge whatever ``ce_in`` is. The top's figures are in the
README's targets table.

Compact outline
~~~~~~~~~~~~~~~

The decoder also comes in a compact outline, the same design in both
revisions at 388.800 x 194.400 um (75,583 um2) instead of 419.040 x
209.520 um (specification, "Compact outline"). Its views stand beside the
frozen outline's, in ``build/handoff/revision_a/LEVEL/`` and
``build/handoff/revision_b/LEVEL/`` with ``LEVEL`` as ``codebook_compact``
and ``top_compact``, and hold the same files. The module and cell names are
the same in both outlines (``vqd_top``, ``vqd_codebook``), so a chip takes
every file of one outline and never mixes them. The compact top is built on
the compact codebook's views and on the frozen outline's lanes, so its lane
files are those in ``lane/`` of the same revision.

The compact top keeps the pin sides, the clock ports, the supply straps on
M7 and the M7 bands left to the NoC, a third of the tracks over the whole
outline. Its south pins move off the south lane: the clocks, resets,
``scan_en`` and chains 0 and 1 sit in the west 9 um, the lanes' chains at
137.2 to 160.0 um, the codebook's at 200 to 272 um, the top's own chains at
330 to 360 um and the error flags at 365 to 386.8 um.

The top's timing model (``vqd_top_slow.lib`` and the other two corners) is an
extracted model of the routed top with its partitions, written from the
``func`` constraints. It holds each clock's minimum period, pulse width and
tree insertion delay, a setup and hold check from each input port to the
registers that take it, a clock-to-output arc to each output port, and each
port's capacitance. Every port is registered, so it has no combinational arc.
The scan ports carry hold checks only, because ``func`` cuts their setup. It
leaves out every path inside the decoder, its power, and shift mode, for
which the shift-mode constraints stand.

Each timing model was written in a session with its corner alone loaded, from
the constraints without ``set_driving_cell``: with several corners loaded the
fast model took the slow corner's clock-to-output, and a driving cell on the
clock port counted into every arc. The top's model leaves out path exceptions
given with ``-through`` or ``-to`` (the reset and FIFO crossings bounded by
``set_max_delay``), so it is tighter than the design there. Every figure that
rests on the SRAMs uses their typical-only views with a 10% derate and is an
estimate.

Sustained rate
--------------

The testbench's workload run (``test=workload``, a full codebook load and
two frames of W = 16 and L = 6, Geyserite-VQD specification, "Rates")
decodes 1,333 indices per 1,000 ``clk_core`` cycles in revisions A and B,
against the 1,300 required, in the whole sign-off runs of ``make signoff`` on
``2ff8084`` (``vqd_top`` and ``vqd_top_eco``). The arbitration of revisions B
to D bounds the wait at a bank to three cycles, which the interface manual
turns into the latency that the NPU's tile buffer must cover (Geyserite-VQD
interface manual).

Outline, pins and layers
------------------------

The top is 419.040 x 209.520 um in every revision. Its height is the
codebook's (two rows of 84 um SRAMs and a 32.9 um crossbar band) plus an
8.64 um south channel, and its width follows from the 2:1 aspect ratio. The
east strip, which holds the assembler, is therefore 108 um wide where about
26 um would do, and 8% of its core is used. A derivative can be smaller: about
340 x 209.5 um (19% less area) if the chip accepts an aspect ratio of about
1.6:1, with the hardened partitions reused and only the top laid out again,
or about 389 x 194 um (14% less) at 2:1, which needs a lower codebook and new
floorplans and sign-off at every level (Geyserite-VQD specification,
"Floorplan").

The bitstream ports (``bs_``) are on the west
edge and the vector ports (``vec_``) on the east edge, on M4. Clocks, resets,
scan and the error flags are on the south edge, on M5. The top uses M1 to M7
(signals on M2 to M7, clocks on M4 to M7) and has nothing above M7.

A third of the M7 tracks over the whole outline is left to the chip's NoC
links: the bands from x = 9.6k to 9.6k + 3.2 um (k = 0, 1, ...) over the full
height. The top places M7 blockages over them, and its LEF view leaves them
open while it blocks the rest of M7. M7 is vertical, so the links run north to
south across the decoder.

Power
-----

The supply pins are the top's M7 straps, VDD and VSS, 0.544 um wide at a
9.6 um pitch between the NoC bands. The static IR drop budget is 3% per rail:
2% for the top's grid from these pins to the partitions' M6 pins and 1% inside
each partition. The chip's grid is expected to feed every M7 strap.

Clocks and resets
-----------------

``clk_core`` runs at up to 960 MHz (1041.6 ps) and ``clk_fab`` at up to
800 MHz (1250 ps). They are asynchronous to each other, and either may stop
outside the reset window (Geyserite-VQD specification, "Clocks"). In shift
mode both run at 100 MHz with ``scan_en`` held at 1. The interface manual's
port budgets count from the mean clock arrival at each clock's registers
inside the decoder; the timing models' arcs count from the clock ports, with
the decoder's own clock insertion inside them.

``rst_core_n`` and ``rst_fab_n`` are asynchronous and active low. Each is
synchronized on assertion and on release in every domain that it reaches. A
core reset must stay low for at least 17.3 ns and a fab reset alone for at
least 2.5 ns (Geyserite-VQD specification, "Minimum lengths").

Scan
----

The top has 59 chains. Chains 0 and 1 are ``clk_fab`` chains of the bitstream
FIFO's write side, chains 2 to 8 the top's ``clk_core`` registers, and chains
9 to 58 pass through the partitions (10 chains each). ``scan_en`` is 0 in
functional mode. Every chain inverts at each stage, since the kit's scan
flip-flops have only an inverting output. The ``scan_in`` and ``scan_out``
ports join the chip's scan chain and nothing else: their setup is timed in
shift mode only, and ``vqd_top_func.sdc`` cuts it (Geyserite-VQD
specification, "Port budgets").
