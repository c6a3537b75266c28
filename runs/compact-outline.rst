Compact outline
===============

The compact outline puts the same design, both revisions, into a 2:1 outline
of 388.8 x 194.4 um (75,583 um2, limit 76,000 um2). The lanes are the frozen
outline's hardened lanes and their revision B. The codebook is 185.76 um high
and 176.688 um wide, with a 17.76 um band between its SRAM rows (specification,
"Compact outline"). Each attempt below was judged at placement, global routing
and the final stage's extracted timing before the next one was made. Figures
are the flow's, at SS for setup and FF for hold, from the final stage's
OpenSTA timing on the kit's extraction unless a stage is named.

Codebook
--------

The first compact codebook placed at the frozen codebook's density of 0.60.
Global routing read -17.6 ps at SS, on ``ret_data`` outputs, and the final
stage -32.3 ps on a path of the return crossbar::

    Startpoint: g_bank[0].u_bank.read_lane[2]$_DFF_P_
    Endpoint: g_return[2].u_queue.out_data[78]$_DFFE_PP_
         1   18.4  239.5  140.5 1083.7 ^ _22829_/Y (AO21x1_ASAP7_75t_L)
                                  -32.3   slack (VIOLATED)

The path's gates were strung along bank 1's channel over its whole height. A
select net ran from y = 5.5 to 86.8 um, the next gates went down to y = 3 and
up to the north edge at y = 185.4 um, and a two-pin net there was routed
90.9 um for a half-perimeter of 43.0 um before it turned east to the queue at
x = 175 um. At a density of 0.60 and 43.6% utilization the placer spreads the
crossbar into the far ends of the 84 um channels. Trials at 0.68 and 0.75
each kept the crossbar nearer the band: +39.5 and +19.1 ps at SS. The codebook
takes 0.68.

All three trials left one routing fault: ``clk_core`` on M5 against the
blockage that lies over an SRAM pin column from global routing until the nets
are routed, at (63.0, 0.05) um. The south pins stood at 0.35 to 0.65 of the
width, as in the frozen codebook, and the wider bank channels had moved the
pin column of bank 1's west SRAM to 0.36 of the width. The south pins now
stand over the backs of the two middle SRAMs (0.42 to 0.58 of the width), and
the route closed.

.. list-table:: Compact codebook, revision A
   :header-rows: 1

   * - Attempt
     - Global routing, SS
     - Setup, SS
     - Hold, FF
     - Routing faults
   * - density 0.60, south pins at 0.35 to 0.65
     - -17.6 ps
     - -32.3 ps
     - +7.5 ps
     - 1
   * - density 0.68, same pins
     - +3.3 ps
     - +39.5 ps
     - +7.4 ps
     - 1
   * - density 0.75, same pins
     - -1.9 ps
     - +19.1 ps
     - +6.6 ps
     - 1
   * - density 0.68, south pins at 0.42 to 0.58 (built)
     -
     - +20.9 ps
     - +6.9 ps
     - 0

The built codebook has 24,214 cells and a placed utilization of 51.1% (frozen
50.7%). Global routing ends without overflow; 1,050 gcell edges exceed the
capacity left by the 0.25 layer adjustment (frozen codebook 715), all with
free tracks. Its worst setup endpoints are ``ret_data`` outputs (+20.9 to
+28.7 ps for the first six). The fix stage found no miss.

The groups of the clustering study were measured on the global routing
database. The bank read registers stand in their banks' channels (3% to 32%
of their area in the band), as the plan put them, and the write-data
registers at the west edge beside the ``cbw_`` pins. The return queues did
not gather at the east end: the four queues' entry registers centre at
x = 23.9, 63.5, 111.0 and 155.3 um, with 37% to 63% of their area in the
band, and only their output registers stand east (x = 114 to 174 um), by the
``ret_`` pins. Entries have no timing path to the pins, so the placer uses
the band's free sites across the whole width. The specification's placement
of the queues at the east end did not hold, and the timing above is that of
the spread queues.

Top
---

The compact top built on the compact codebook's views with no change of
settings. The final stage read two misses::

    u_parser.difference_held[12]$_DFF_P_/D   -0.9 (VIOLATED)   setup, SS
    u_parser.ready_seen[10]$_DFF_P_/D        -3.8 (VIOLATED)   hold, FF, from u_lane2/sub_ready[2]

The new fix stage mends such misses on the routed database, the way the ECO
stage mends a change. At zero aims in the flow's own constraints it mended
nothing: those constraints time scan at the functional clock, where the lanes'
scan wires (up to 330 um from the south pins) read -129 ps, and the router's
timer read the worst hold at +2.9 ps, where OpenSTA read -3.8 ps. Repairing
in the func mode to the flow's margins (10 ps for setup and hold) added 30
cells, resized 46 and moved 17.

.. list-table:: Compact top, revision A
   :header-rows: 1

   * - Attempt
     - Setup, SS
     - Hold, FF
   * - routed
     - -0.9 ps
     - -3.8 ps
   * - fix stage, zero aims, flow constraints
     - -0.9 ps
     - -3.8 ps
   * - fix stage, func mode, flow margins (built)
     - +22.9 ps
     - +8.3 ps

Global routing of the compact top ends without overflow (284 gcell edges over
the adjusted capacity, all with free tracks; frozen top 101). The east strip
is 64.4 um wide.

Revision B
----------

The codebook's ECO on the compact codebook added 132 cells, removed 121 dead
ones, resized 140 and moved 23 (limits 150 added and 400 moved; frozen
codebook 110 added and 11 moved). After three repair rounds its setup is
+5.5 ps at SS and its hold +6.9 ps at FF. The compact top on the revision B
views met its hold aim without repair; the repair rounds, chasing the scan
paths that the flow's own constraints time at the functional clock, resized 2
cells and moved 1. Its setup is +22.9 ps at SS and its hold +8.4 ps at FF.

Unchecked and open
------------------

- Revision B's compact codebook has +5.5 ps of setup at SS, the thinnest
  margin of the ten configurations.
- The fix stage repairs in the func mode only, so a hold miss in the shift
  mode alone would stay for the final stage to report. None was seen.
- The ECO stage at a top with no edit still runs its repair rounds in the
  flow's own constraints, where the lanes' scan paths can't meet the
  functional clock.
