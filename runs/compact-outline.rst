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
   * - fix stage, func mode, flow margins
     - +22.9 ps
     - +8.3 ps
   * - port buffers restored after repair (built)
     - +39.4 ps
     - +7.4 ps

In the fix stage's repair, setup repair took the buffer off the data input
``rst_core_n`` and left the port driving its synchronizer's logic directly,
which the floorplan check's port-buffer target fails. The flow now gives such
a port its buffer back after the tree's and global routing's repairs and in
each repair round of the fix and ECO stages; the compact top then read
+39.4 ps at SS and +7.4 ps at FF.

Global routing of the compact top ends without overflow (284 gcell edges over
the adjusted capacity, all with free tracks; frozen top 101). The east strip
is 64.4 um wide.

Revision B
----------

The codebook's ECO on the compact codebook added 132 cells, removed 121 dead
ones, resized 140 and moved 23 (limits 150 added and 400 moved; frozen
codebook 110 added and 11 moved). After three repair rounds its setup is
+5.5 ps at SS and its hold +6.9 ps at FF. The compact top on the revision B
views met its hold aim without repair, but its ECO stage judged its start in
the flow mode, where ``scan_en`` is free and the scan ports' setup is timed at
the functional clock::

    eco: no edit; setup WNS -78.9 ps, hold WNS 10.1 ps, aims 0.0 and 7.4 ps
    Startpoint: scan_in[17] (input port clocked by clk_core)
    Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk_core)
                 11.1    1.4 1235.7 v u_lane0/scan_in[8] (vqd_lane)
                             -78.9   slack (VIOLATED)

Three repair rounds resized ``max_length6622`` (BUFx6f to BUFx12f) on that
wire and gained 0.9 ps, and the sign-off command's frozen netlist check
failed on the resized cell (``make signoff`` of ``d60da24``: 43 of 44 steps
passed; that run's build was not kept, so its figures are not given here). The func mode cuts that setup (specification, "Timing constraints")
and the shift mode times it at its own slow clock, so a level without an edit
now runs its ECO in the func mode, as the fix stage does::

    eco: no edit; setup WNS 30.2 ps, hold WNS 10.1 ps, aims 0.0 and 7.4 ps
    eco: timing meets its aims, and the database is kept

The routed top is kept, and the frozen check passes with 0 changes to ports,
netlist and clock tree. The frozen outline's levels and the partitions' ECOs
came out byte-identical to those of the run before the change; the frozen
top's start reads +89.2 ps in the func mode (+37.8 ps in the flow mode) and is
kept as before.

Sign-off
--------

``make signoff`` ran on a clean clone of ``daa7f16`` with
``SIGNOFF_FLAGS=--record`` and ``THREADS=8``: all 44 steps passed, with SIGNOFF PASS on
all ten configurations. Its flows built the same routed levels as the working
build of the same commit (equal DEFs, GDS, netlists and timing views at every
level), and the frozen outline's rows of ``runs/signoff.csv`` came out
unchanged. Items of the compact configurations' reports (configuration,
check, item, verdict and text, as ``report.json`` gives them), and the last
line of the compact top's revision B log::

    vqd_codebook_compact slack setup/func/SS pass 0.042209 ns (at least 0), g_bank[0].u_bank.read_lane[1]$_DFF_P_/QN to g_return[1].u_queue.out_data[18]$_DFFE_PP_/D
    vqd_codebook_compact slack output_setup/func/SS pass 0.020938 ns (at least 0), g_return[0].u_queue.out_data[0]$_DFFE_PP_/QN to ret_data[0]
    vqd_codebook_compact goals die_area_um2 pass 32822 (at most 33150)
    vqd_codebook_compact_eco slack setup/func/SS pass 0.005491 ns (at least 0), ret_ready[2] to g_lane[2].u_request.in_ready$_DFF_P_/D
    vqd_codebook_compact_eco goals cells_added pass 132 (at most 150)
    vqd_codebook_compact_eco goals cells_moved pass 23 (at most 400)
    vqd_codebook_compact_eco clocks slew/func/TT pass 54.65 ps (at most 60), u_arbiter.wait_count[0]$_DFF_P_/CLK; 0 of 5628 pins over
    vqd_top_compact slack setup/func/SS pass 0.039403 ns (at least 0), u_parser.state[3]$_DFFE_PP_/QN to u_parser.difference_held[12]$_DFF_P_/D
    vqd_top_compact slack hold/func/FF pass 0.007407 ns (at least 0), u_parser.cfg_valid[2]$_DFF_P_/QN to u_parser.ready_seen[11]$_DFF_P_/SI
    vqd_top_compact goals die_area_um2 pass 75583 (at most 76000)
    vqd_top_compact ir drop/VDD pass 0.37314 % (at most 2), 2.61 mV at u_lane0 (73.008, 172.347)
    vqd_top_compact_eco frozen ports pass 0 changes
    vqd_top_compact_eco frozen netlist pass 0 changes
    vqd_top_compact_eco frozen clock_tree pass 0 changes
    SIGNOFF PASS vqd_top_compact_eco: 28 passed; not applicable: lock, antenna, rebuilt, faults, record

The project's own checks passed on the compact outline's routed levels of
both revisions (``make_signoff`` steps ``scan_shift_compact_a`` to
``ir_split_compact_b``): every chain shifts, the control outputs are known
after reset, flat timing across the hierarchy reads +21.96 ps setup at SS and
+6.89 ps hold at FF in revision A and +10.56 ps and +6.91 ps in revision B
(the worst hold at the codebook's return queue ``store[778]`` to
``store[235]/SI``), and the IR split's worst sum of the top grid and a
partition's own is 0.677% and 0.678% on VDD at each lane, against 3%. Hand-off
wrote ``codebook_compact`` and ``top_compact`` for both revisions, each with
GDS, LEF, a netlist, Liberty and SPEF for three corners and SDC for the
``func`` and ``shift`` modes.

.. list-table:: Compact outline, whole sign-off runs of ``daa7f16``
   :header-rows: 1

   * - Configuration
     - Setup, SS
     - Hold, FF
     - Clock-pin slew, TT
     - Port skew, SS
     - Static IR
     - Power
   * - ``vqd_codebook_compact``
     - +20.9 ps
     - +6.9 ps
     - 33.0 ps
     - 15.2 ps
     - 0.30%
     - 139.6 mW
   * - ``vqd_codebook_compact_eco``
     - +5.5 ps
     - +6.9 ps
     - 54.7 ps
     - 18.0 ps
     - 0.30%
     - 139.7 mW
   * - ``vqd_top_compact``
     - +39.4 ps
     - +7.4 ps
     - 31.2 ps
     - 19.2 ps
     - 0.37%
     - 303.9 mW
   * - ``vqd_top_compact_eco``
     - +39.4 ps
     - +7.4 ps
     - 31.2 ps
     - 19.2 ps
     - 0.37%
     - 304.5 mW

The compact top's worst static drop is 0.37% on VDD at ``u_lane0``; the
frozen top's is 1.10% on VSS at ``u_codebook`` (the ``ir`` items of the two
runs). Why the compact codebook's supply pins see so much less drop at the top
was not looked into. Revision B's compact codebook reads its worst clock-pin slew at the
revision B arbiter's ``wait_count[0]``, a flip-flop that the ECO joined to an
existing clock leaf, 54.7 ps against a limit of 60 ps (revision A 33.0 ps).

Release 2.0
-----------

The records of that run were committed as ``35078b2``. ``signoff run
--release`` then ran on all ten configurations from the repository at that
commit, on the working build of ``daa7f16``'s flow; every input file that the
clean-clone runs list in their reports hashed equal there. All ten gave SIGNOFF
PASS with ``lock`` and ``record`` judged::

    SIGNOFF PASS vqd_codebook_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_codebook_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vqd_top_compact_eco: 31 passed; not applicable: antenna, rebuilt, faults

and the same verdict at ``vqd_lane``, ``vqd_codebook``, ``vqd_top`` and their
revision B configurations.

Unchecked and open
------------------

- Revision B's compact codebook has +5.5 ps of setup at SS, the thinnest
  margin of the ten configurations, and 54.7 ps of clock-pin slew at TT
  against 60 ps.
- Why the compact top's static IR drop at the codebook is so much lower than
  the frozen top's (0.37% at a lane against 1.10% at the codebook) was not
  looked into.
- The fix stage repairs in the func mode only, so a hold miss in the shift
  mode alone would stay for the final stage to report. None was seen.
- The ECO stage at a top with no edit, like the fix stage, times the func
  mode only, so a hold miss in the shift mode alone would stay for sign-off
  to report. None was seen.
- The port-buffer guard puts back what repair removes, rather than keeping
  repair from removing it.
- When the fix stage finds no miss, the final stage extracts and times the
  same database again.
