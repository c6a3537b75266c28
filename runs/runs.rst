Runs
====

One row for each run that decided something, newest last. Slack is setup
slack at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% OCV, the
SRAMs' 10% derate and the uncertainties, as the flow reports it after
detailed placement (or at the stage named), and as the sign-off command reports it (extracted, SS
for setup and FF for hold) for the whole runs. Hold before the clock tree is
only indicative. Area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - GR overflow
     - DRC
     - Area
     - Record
   * - lane
     - detailed placement
     - +30.0
     - 0
     - -1.7
     - not run
     - not run
     - 1,914
     - Lane placement at 960 MHz
   * - codebook
     - detailed placement
     - -206.8
     - -24,455
     - +13.2
     - not run
     - not run
     - 3,825
     - Codebook placement at 960 MHz
   * - codebook
     - detailed placement
     - +36.6
     - 0
     - +19.0
     - 0
     - not run
     - 3,828
     - Codebook placement at 960 MHz
   * - lane
     - detailed placement
     - +74.6
     - 0
     - +5.6
     - 0
     - not run
     - 1,975
     - Lane placement at 960 MHz
   * - top
     - scan stitching (failed)
     - 
     - 
     - 
     - 
     - not run
     - 
     - Top placement at 960 MHz
   * - top
     - detailed placement (chain limit raised to 620, trial)
     - +32.7
     - 0
     - -7.2
     - 0
     - not run
     - 2,578
     - Top placement at 960 MHz
   * - top
     - detailed placement (Hilbert-curve stitch, trial)
     - +94.5
     - 0
     - -5.9
     - 0
     - not run
     - 2,465
     - Top placement at 960 MHz
   * - lane
     - detailed placement (Hilbert-curve stitch)
     - +64.7
     - 0
     - +3.7
     - 0
     - not run
     - 1,977
     - Lane placement at 960 MHz
   * - codebook
     - detailed placement (Hilbert-curve stitch)
     - +36.8
     - 0
     - +23.4
     - 0
     - not run
     - 3,786
     - Codebook placement at 960 MHz
   * - top
     - detailed placement (two ``clk_fab`` chains)
     - +88.7
     - 0
     - -5.6
     - 0
     - not run
     - 2,487
     - Top placement at 960 MHz
   * - codebook
     - whole sign-off #1 (clock slew aim 55 ps)
     - +27.2
     -
     - +10.0
     - 0
     - 0
     - 3,929
     - First whole sign-off runs
   * - codebook
     - whole sign-off #2 (clock slew aim 45 ps)
     - +21.9
     -
     - +9.4
     - 0
     - 0
     - 3,961
     - First whole sign-off runs
   * - lane
     - whole sign-off #6
     - +29.9
     - 0
     - +10.2
     - 0
     - 0
     - 2,090
     - First whole sign-off runs
   * - codebook
     - whole sign-off #3
     - +11.8
     - 0
     - +10.3
     - 0
     - 0
     - 4,057
     - First whole sign-off runs
   * - top
     - whole sign-off #3 (routed partition views)
     - +108.0
     - 0
     - +10.8
     - 0
     - 0
     - 2,858
     - First whole sign-off runs
   * - top
     - global route (flow-mode fix)
     - +88.0
     - 0
     - +10.7
     - 0
     - not run
     - 2,891
     - Closing before RTL freeze, and make signoff
   * - lane
     - sign-off IR drop only (straps at 2.7 um: 0.303%, was 0.993%)
     - +25.7 (flow, routed)
     - 0
     -
     - 0
     - not run
     -
     - Closing before RTL freeze, and make signoff
   * - codebook
     - sign-off clocks only (leaf diameter at most 30 um: 58.1 ps)
     -
     -
     -
     - 0
     - not run
     -
     - Closing before RTL freeze, and make signoff
   * - codebook
     - sign-off clocks and slack only (slew aim 35 ps; clocks failed, 62.3 ps)
     - +7.8
     - 0
     - +9.3
     - 0
     - not run
     - 4,056
     - Closing before RTL freeze, and make signoff
   * - codebook
     - sign-off clocks and slack only (far flip-flops moved to a nearer leaf: 44.6 ps)
     - +12.6
     - 0
     - +9.7
     - 0
     - not run
     - 4,056
     - Closing before RTL freeze, and make signoff
   * - lane
     - whole sign-off by ``make signoff`` (``b7ed2f0``)
     - +34.8
     - 0
     - +8.2
     - 0
     - 0
     - 2,092
     - Closing before RTL freeze, and make signoff
   * - codebook
     - whole sign-off by ``make signoff`` (``b7ed2f0``)
     - +12.6
     - 0
     - +9.7
     - 0
     - 0
     - 4,056
     - Closing before RTL freeze, and make signoff
   * - top
     - whole sign-off by ``make signoff`` (``b7ed2f0``)
     - +121.2
     - 0
     - +9.4
     - 0
     - 0
     - 2,780
     - Closing before RTL freeze, and make signoff
   * - lane
     - whole sign-off by ``make signoff`` (``bdd7422``)
     - +19.9
     - 0
     - +11.8
     - 0
     - 0
     - 2,082
     - Closing before RTL freeze, and make signoff
   * - codebook
     - whole sign-off by ``make signoff`` (``bdd7422``)
     - +12.6
     - 0
     - +9.7
     - 0
     - 0
     - 4,056
     - Closing before RTL freeze, and make signoff
   * - top
     - whole sign-off by ``make signoff`` (``bdd7422``)
     - +87.0
     - 0
     - +9.8
     - 0
     - 0
     - 2,761
     - Closing before RTL freeze, and make signoff
   * - all
     - whole sign-off by ``make signoff`` (``1ee018b`` and ``67e3576``, 14 of 14 steps; figures as ``bdd7422``)
     - +19.9, +12.6, +87.0
     - 0
     - +11.8, +9.7, +9.8
     - 0
     - 0
     - 2,082, 4,056, 2,761
     - Closing before RTL freeze, and make signoff
   * - lane
     - routed, ``signoff run --only slack``
     - +26.9
     - 0
     - +11.8
     - 0
     - not run
     - 2,102
     - Final timing against sign-off, scan ports and room for the late changes
   * - codebook
     - routed, ``signoff run --only slack``
     - +35.8
     - 0
     - +9.9
     - 0
     - not run
     - 4,051
     - Final timing against sign-off, scan ports and room for the late changes
   * - top
     - routed, ``signoff run --only slack``
     - +40.6
     - 0
     - +12.3
     - 0
     - not run
     - 2,794
     - Final timing against sign-off, scan ports and room for the late changes
   * - top
     - sign-off slack and clocks only (chain ends on port registers: port-register skew 7.8 ps)
     - +64.9
     - 0
     - +8.9
     - 0
     - not run
     - 2,797
     - Port-register skew and hold padding at the top
   * - top
     - sign-off slack and clocks only (repair estimates from the extraction rules)
     - +53.6
     - 0
     - +7.9
     - 0
     - not run
     - 2,728
     - Port-register skew and hold padding at the top
   * - lane
     - whole sign-off (hold repaired to the margin alone)
     - +24.5
     - 0
     - +8.6
     - 0
     - 0
     - 2,048
     - Port-register skew and hold padding at the top
   * - codebook
     - whole sign-off (hold repaired to the margin alone)
     - +17.0
     - 0
     - +5.7
     - 0
     - 0
     - 4,027
     - Port-register skew and hold padding at the top
   * - top
     - whole sign-off (hold repaired to the margin alone; fails only ``record``, cell area and setup having moved from the recorded figures)
     - +8.6
     - 0
     - +6.2
     - 0
     - 0
     - 2,565
     - Port-register skew and hold padding at the top
   * - lane, revision B
     - ECO and whole sign-off (``beb511b``; failed on the bench)
     - +12.8
     - 0
     - +11.8
     - 0
     - 0
     - 2,092
     - Revision B ECOs on the routed partitions
   * - codebook, revision B
     - ECO and whole sign-off (``beb511b``; failed on the bench)
     - +11.5
     - 0
     - +9.7
     - 0
     - 0
     - 4,063
     - Revision B ECOs on the routed partitions
   * - top, revision B
     - ECO and whole sign-off (``beb511b``; failed on the bench)
     - +87.4
     - 0
     - +9.8
     - 0
     - 0
     - 2,761
     - Revision B ECOs on the routed partitions
   * - top
     - whole sign-off, ``make signoff`` of ``dc74bef`` (failed ``crossings`` alone: the scan inputs' pass-through unlisted)
     - +95.8
     - 0
     - +2.6
     - 0
     - 0
     - 2,613
     - Both revisions signed off
   * - top, revision B
     - whole sign-off, ``make signoff`` of ``dc74bef`` (failed ``crossings`` alone: the scan inputs' pass-through unlisted)
     - +95.8
     - 0
     - +2.6
     - 0
     - 0
     - 2,613
     - Both revisions signed off
   * - lane
     - whole sign-off, ``make signoff`` of ``2ff8084``
     - +22.0
     - 0
     - +11.2
     - 0
     - 0
     - 2,056
     - Both revisions signed off
   * - codebook
     - whole sign-off, ``make signoff`` of ``2ff8084``
     - +29.4
     - 0
     - +7.4
     - 0
     - 0
     - 4,026
     - Both revisions signed off
   * - top
     - whole sign-off, ``make signoff`` of ``2ff8084``
     - +95.8
     - 0
     - +2.6
     - 0
     - 0
     - 2,613
     - Both revisions signed off
   * - lane, revision B
     - whole sign-off, ``make signoff`` of ``2ff8084``
     - +10.6
     - 0
     - +11.8
     - 0
     - 0
     - 2,066
     - Both revisions signed off
   * - codebook, revision B
     - whole sign-off, ``make signoff`` of ``2ff8084``
     - +8.5
     - 0
     - +7.1
     - 0
     - 0
     - 4,033
     - Both revisions signed off
   * - top, revision B
     - whole sign-off, ``make signoff`` of ``2ff8084``
     - +95.8
     - 0
     - +2.6
     - 0
     - 0
     - 2,613
     - Both revisions signed off
   * - codebook, compact outline
     - final stage, density 0.60
     - -32.3
     - -42.8
     - +7.5
     - 0
     - 1
     - not read
     - Compact outline
   * - codebook, compact outline
     - final stage, density 0.68
     - +39.5
     - 0
     - +7.4
     - 0
     - 1
     - not read
     - Compact outline
   * - codebook, compact outline
     - final stage, density 0.75
     - +19.1
     - 0
     - +6.6
     - 0
     - 1
     - not read
     - Compact outline
   * - codebook, compact outline
     - final stage, density 0.68, south pins moved
     - +20.9
     - 0
     - +6.9
     - 0
     - 0
     - 4,102
     - Compact outline
   * - top, compact outline
     - final stage, before the fix stage
     - -0.9
     - -0.9
     - -3.8
     - 0
     - 0
     - not read
     - Compact outline
   * - top, compact outline
     - final stage, fix stage in func at the flow's margins
     - +22.9
     - 0
     - +8.3
     - 0
     - 0
     - 2,577
     - Compact outline
   * - top, compact outline
     - final stage, rst_core_n buffered again
     - +39.4
     - 0
     - +7.4
     - 0
     - 0
     - not read
     - Compact outline
   * - top, compact outline, revision B
     - ECO stage in the flow mode, three repair rounds (``d60da24``)
     - -78.0
     - not read
     - +10.1
     - not run
     - not run
     - not read
     - Compact outline
   * - top, compact outline, revision B
     - whole sign-off, ``make signoff`` of ``d60da24``: frozen netlist check failed on the resized ``max_length6622``
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - Compact outline
   * - top, compact outline, revision B
     - ECO stage in the func mode, routed top kept (``daa7f16``)
     - +30.2
     - not read
     - +10.1
     - not run
     - not run
     - 2,580
     - Compact outline
   * - codebook, compact outline
     - whole sign-off, ``make signoff`` of ``daa7f16``
     - +20.9
     - 0
     - +6.9
     - 0
     - 0
     - 4,101
     - Compact outline
   * - codebook, compact outline, revision B
     - whole sign-off, ``make signoff`` of ``daa7f16``
     - +5.5
     - 0
     - +6.9
     - 0
     - 0
     - 4,110
     - Compact outline
   * - top, compact outline
     - whole sign-off, ``make signoff`` of ``daa7f16``
     - +39.4
     - 0
     - +7.4
     - 0
     - 0
     - 2,580
     - Compact outline
   * - top, compact outline, revision B
     - whole sign-off, ``make signoff`` of ``daa7f16``
     - +39.4
     - 0
     - +7.4
     - 0
     - 0
     - 2,580
     - Compact outline
   * - lane
     - spares and decap fill, global route (working build of ``50c8392``)
     - +2.0
     - 0
     - +10.1
     - 0
     - not run
     - 2,081.5
     - Tapeout base and revision C
   * - codebook, compact outline, revision B
     - ECO stage, final stage (clean clone of ``b3adfba``, stopped)
     - -22.3
     - -93.5
     - +7.3
     - 0
     - not run
     - not read
     - Tapeout base and revision C
   * - codebook, compact outline, revision B
     - ECO stage with the ECO's area weighing, final stage (working build of ``50c8392``)
     - +6.3
     - 0
     - +8.1
     - 0
     - not run
     - not read
     - Tapeout base and revision C
   * - lane, revision C
     - metal stage (``make signoff`` of ``50c8392``)
     - +8.2
     - not read
     - +10.1
     - not run
     - not run
     - 2,091.2
     - Tapeout base and revision C
   * - lane
     - whole sign-off, ``make signoff`` of ``50c8392``: PASS
     - +17.9
     - 0
     - +10.8
     - 0
     - 0
     - 2,081.5
     - Tapeout base and revision C
   * - codebook
     - whole sign-off, ``make signoff`` of ``50c8392``: PASS
     - +33.4
     - 0
     - +5.9
     - 0
     - 0
     - 4,081.5
     - Tapeout base and revision C
   * - top
     - whole sign-off, ``make signoff`` of ``50c8392``: PASS
     - +123.1
     - 0
     - +3.7
     - 0
     - 0
     - 2,577.3
     - Tapeout base and revision C
   * - codebook, compact outline
     - whole sign-off, ``make signoff`` of ``50c8392``: PASS
     - +18.1
     - 0
     - +5.4
     - 0
     - 0
     - 4,133.8
     - Tapeout base and revision C
   * - top, compact outline
     - whole sign-off, ``make signoff`` of ``50c8392``: PASS
     - +136.2
     - 0
     - +4.8
     - 0
     - 0
     - 2,649.1
     - Tapeout base and revision C
   * - lane, revision B
     - whole sign-off, ``make signoff`` of ``50c8392``: PASS
     - +19.1
     - 0
     - +10.7
     - 0
     - 0
     - 2,091.2
     - Tapeout base and revision C
   * - codebook, revision B
     - whole sign-off, ``make signoff`` of ``50c8392``: PASS
     - +15.9
     - 0
     - +6.0
     - 0
     - 0
     - 4,088.0
     - Tapeout base and revision C
   * - top, revision B
     - whole sign-off, ``make signoff`` of ``50c8392``: FAIL on ``frozen`` and the goals that it feeds
     - +123.0
     - 0
     - +3.7
     - 0
     - 0
     - 2,577.3
     - Tapeout base and revision C
   * - codebook, compact outline, revision B
     - whole sign-off, ``make signoff`` of ``50c8392``: PASS
     - +6.3
     - 0
     - +8.1
     - 0
     - 0
     - 4,142.2
     - Tapeout base and revision C
   * - top, compact outline, revision B
     - whole sign-off, ``make signoff`` of ``50c8392``: FAIL on ``frozen`` and the goals that it feeds
     - +136.2
     - 0
     - +4.8
     - 0
     - 0
     - 2,649.1
     - Tapeout base and revision C
   * - lane, revision C
     - whole sign-off, ``make signoff`` of ``50c8392``: PASS
     - +23.3
     - 0
     - +10.7
     - 0
     - 0
     - 2,091.2
     - Tapeout base and revision C
   * - top, revision C
     - whole sign-off, ``make signoff`` of ``50c8392``: FAIL on ``frozen`` and the goals that it feeds
     - +123.0
     - 0
     - +3.7
     - 0
     - 0
     - 2,577.3
     - Tapeout base and revision C
   * - top, compact outline, revision C
     - whole sign-off, ``make signoff`` of ``50c8392``: FAIL on ``frozen`` and the goals that it feeds
     - +136.2
     - 0
     - +4.8
     - 0
     - 0
     - 2,649.1
     - Tapeout base and revision C
   * - all levels, three revisions
     - whole ``make signoff`` of ``ea7335a``: 41 of 63 steps; floorplan checks at codebooks and tops (spare targets, spread), scan shift (tied spares), all six tops (``levels``) failed
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - Tapeout base and revision C
   * - all levels, three revisions
     - release runs of Release 3.0 (``e91144c`` partitions, ``ede85b2`` tops): SIGNOFF PASS at all 13
     - as the ``make signoff`` run of ``50c8392``
     - 0
     - as that run
     - 0
     - 0
     - as that run
     - Tapeout base and revision C
   * - all levels, three revisions
     - whole ``make signoff`` of ``c156040``: 71 of 71 steps, SIGNOFF PASS at all 13
     - as the ``make signoff`` run of ``50c8392``
     - 0
     - as that run
     - 0
     - 0
     - as that run
     - Tapeout base and revision C
   * - lane, revision C with a spare flip-flop (probe)
     - ``make -C flow metal_probe-lane``, flow timing on extracted wires
     - +23.2
     - 0
     - +6.8
     - not read
     - 0 (router)
     - not read
     - Tapeout base and revision C
   * - lane, revision C with a spare flip-flop (probe), first run
     - failed in the metal stage: the probe's script joined the clock leaf before the leaves' loads were set (mended in the probe's own script before ``55f3c81``)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - Tapeout base and revision C
   * - lane, revision A with the shift mode's hold uncertainty raised (probe), first runs
     - at 23 ps the probe's own precondition failed, since the session reads func hold at -0.8 ps; at 28 ps the fix stage's first repair round stopped on an unset variable (mended in ``1d34f71``)
     - +0.2 (session's own timing)
     - not read
     - -10.5 in shift mode (session's own timing)
     - not read
     - not read
     - not read
     - Tapeout base and revision C
   * - lane, revision A with the shift mode's hold uncertainty at 28 ps (probe)
     - ``make -C flow probe_shift_hold-lane``, the fix stage's own timing after three repair rounds
     - +11.5
     - 0
     - +10.1
     - not read
     - not read
     - not read
     - Tapeout base and revision C
   * - all levels, three revisions
     - release runs at ``21331da`` in the clean clone of ``c156040``, stopped after a few minutes with no verdict, since that clone has no locked limits beside it for ``lock`` to compare; run again in this repository (the next row)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - Tapeout base and revision C
   * - all levels, three revisions
     - release runs of Release 3.1 (``21331da``) on the build of the ``make signoff`` run of ``c156040``: SIGNOFF PASS at all 13
     - as that run
     - 0
     - as that run
     - 0
     - 0
     - as that run
     - Tapeout base and revision C
   * - codebook, revision D, both outlines
     - global routing at ``b299104``, the gates placed by query after global placement
     - -39.7 (frozen), -19.2 (compact)
     - -517.8, -138.0
     - +10.4, +10.3
     - 0
     - not run
     - 3,506, 3,640
     - Revision D: clock-gated codebook
   * - codebook, revision D, both outlines
     - global routing at ``5150ef8``, the output registers beside their pins
     - -15.4 (frozen), -2.4 (compact)
     - -74.9, -4.3
     - +9.7, +9.3
     - 0
     - not run
     - 3,523, 3,640
     - Revision D: clock-gated codebook
   * - codebook, revision D, both outlines
     - final stage at ``5150ef8`` (flow timing, extracted), no miss for the fix stage
     - +35.8 (frozen), +5.7 (compact)
     - 0
     - +5.5, +8.3
     - 0
     - not read
     - 3,523, 3,640
     - Revision D: clock-gated codebook
   * - top, revision D, both outlines
     - final stage at ``a0d0c23`` on revision C's tops: the frozen top with no miss, the compact top after the fix stage's 103 hold buffers (it read -35.8 ps at FF before)
     - +123.0 (frozen), +136.2 (compact)
     - 0
     - +3.7, +4.8
     - 0
     - not read
     - as revision C, +103 cells (compact)
     - Revision D: clock-gated codebook
   * - codebook, revision D (RTL)
     - ``make lp-equivalence``: NOT-EQUIVALENT with revision B's SRAMs clocked ungated, undecided (control-hazard) with revision D's SRAM gates in the reference, EQUIVALENT with the control rule off
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - Revision D: clock-gated codebook
   * - codebook (both outlines) and compact top, revision D
     - whole sign-off runs on the flow's working build ahead of the clean run: SIGNOFF FAIL on ``record`` alone (no rows yet), the top on ``levels`` too
     - +35.8, +5.7, +136.2
     - 0
     - +5.5, +8.3, +4.8
     - 0
     - 0
     - as the clean run
     - Revision D: clock-gated codebook
   * - all levels, four revisions
     - ``make signoff`` of ``a0d0c23`` from a clean clone, ``--record``: 99 of 99 steps, SIGNOFF PASS at all 17, 3 h 22 min
     - +5.7 (worst, revision D's compact codebook)
     - 0
     - +3.7 (frozen tops)
     - 0
     - 0
     - as the targets table
     - Revision D: clock-gated codebook
   * - all levels, four revisions
     - release runs of Release 4.0 (``cb5dc91``) on the build of the ``make signoff`` run of ``a0d0c23``: SIGNOFF PASS at all 17, lock and record judged
     - as that run
     - 0
     - as that run
     - 0
     - 0
     - as that run
     - Revision D: clock-gated codebook
   * - top, RTL of revisions A to D
     - bench ``+test=workload +cases=one_bank`` (one frame, every index in bank 0): 900 indices per 1,000 cycles in revision A, 1,000 in B to D
     - 
     - 
     - 
     - 
     - 
     - 
     - Rate on one bank
   * - every top, RTL of revisions A to D
     - bench ``+test=core_reset,short_reset`` on the top before ``a5f3e75``: BENCH FAIL at the first pulse (``vec_tvalid`` fell untaken, a beat offered again); on the mended top BENCH PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - Whole-core reset from a short rst_core_n
   * - lane, codebook, compact codebook, both tops of revision A
     - ``make picture`` at the flow's default thread count, which is part of each stage's inputs: their stages rebuilt at eight threads, stopped after 28 min; the ``make signoff`` run rebuilt them at four
     - not read
     - 
     - 
     - 
     - 
     - 
     - Whole-core reset from a short rst_core_n
   * - every top, four revisions, both outlines
     - laid out again from synthesis with the reset change of ``a5f3e75`` (flow, final stage, frozen and compact)
     - +117.9, +94.0
     - 0
     - +2.6, +2.3
     - 0
     - 0
     - as the targets table
     - Whole-core reset from a short rst_core_n
   * - ``vqd_top_metal``
     - ``signoff run --only frozen`` with revision B's routed DEF as its start, tried again on the new tops: error, "frozen.start is the final layout itself" (tool row stands)
     - 
     - 
     - 
     - 
     - 
     - 
     - Whole-core reset from a short rst_core_n
   * - all levels, four revisions
     - ``make signoff`` of ``88c03c1``, ``--record``: 99 of 99 steps, SIGNOFF PASS at all 17, 2 h 40 min, in a clone whose levels were built there at ``284469b`` and ``a5f3e75``
     - +5.7 (worst, revision D's compact codebook)
     - 0
     - +2.1 (revision D's compact top); flat +1.30
     - 0
     - 0
     - as the targets table
     - Whole-core reset from a short rst_core_n
   * - every routed level, four revisions, both outlines, of ``1517abe``
     - built again in a clean clone on an empty build folder; the own gap check on M1 to M3 over each whole GDS
     - 
     - 
     - 
     - 
     - one M3 gap of 14.0 nm in each compact top, at (9.879, 144.744) um; none at the other 13 levels
     - 
     - Gaps at the partitions' edges
   * - ``vqd_top_compact_eco`` of ``1517abe``
     - ``signoff run --only drc --seed 1``: SIGNOFF FAIL, 156 of 780 windows
     - 
     - 
     - 
     - 
     - ``rule/M4.S.2`` 26 markers, all in the compact codebook's column at x = 210.9 um; no M3 marker
     - 
     - Gaps at the partitions' edges
   * - ``vqd_codebook_compact`` of ``1517abe``
     - ``signoff run --only drc --seed 1``: passed, 69 of 342 windows
     - 
     - 
     - 
     - 
     - 0 in its windows; 66 M4 spaces below 40 nm across the track over the whole layout (own measurement), as in the other compact codebooks
     - 
     - Gaps at the partitions' edges
   * - compact top, revision A
     - laid out again from synthesis on views that block the partitions' shapes beyond their dies
     - not read
     - 
     - 
     - 0
     - 0 router markers; no gap below 18 nm on M1 to M3
     - 
     - Gaps at the partitions' edges
   * - all levels, four revisions
     - ``make signoff`` of ``8b82e42``, ``--record``: 116 of 116 steps, SIGNOFF PASS at all 17, 2 h 42 min, in a clean clone of ``fc74167`` on an empty build folder
     - +5.7 (worst, revision D's compact codebook); tops +117.4, +51.7
     - 0
     - +1.9 (frozen top); flat +1.95
     - 0
     - 0 in the default windows; no gap below 18 nm on M1 to M3 at any level
     - as the targets table
     - Gaps at the partitions' edges
   * - ``vqd_top_compact_eco`` of ``8b82e42``
     - ``signoff run --only drc --seed 1``: SIGNOFF FAIL, 156 of 780 windows
     - 
     - 
     - 
     - 
     - ``rule/M4.S.2`` 34 markers, all in the compact codebook's column; no M3 marker
     - 
     - Gaps at the partitions' edges
   * - lane, compact codebook, revision D's codebook, two tops, of ``8b82e42``
     - the view step of ``9a0de72`` (layer numbers from the platform's layer map) on their routed levels; then ``make -C flow abstract-lane abstract-codebook_compact gds-top_compact``
     - 
     - 
     - 
     - 
     - views byte for byte as before; every top stage kept; gap check as before on all 17 levels
     - 
     - Gaps at the partitions' edges
   * - CI, ``make test``
     - clean clones with an empty home folder: ``25c986f`` 33 of 33 in 46.6 min beside ``make signoff``; ``a43a0e1`` 33 of 33 in 17.3 min; ``9a0de72`` 33 of 33 in 15.6 min
     - 
     - 
     - 
     - 
     - 
     - 
     - Gaps at the partitions' edges
   * - compact codebook and compact top of revision A, frozen codebook, frozen top, lane, of ``1cbf4c9`` (the routed levels of the ``make signoff`` run of ``8b82e42``)
     - the gap check of ``636de7e`` with M4.S.2, over each whole GDS
     - 
     - 
     - 
     - 
     - 66 M4 gaps of 38.0 nm along the track in the compact codebook and the compact top, all at x = 63.151 um in the codebook; none at the other three
     - 
     - Grid vias at the SRAM pins
   * - every level, four revisions, both outlines
     - the grid of ``aebd129`` on the build of the run before: ``pdn`` again at every level
     - +18.1 (compact codebook at the final stage, as before)
     - 0
     - +5.4
     - not read
     - 200 grid VIA45s taken out in each compact codebook, none elsewhere; their final DEFs differ by those 200 lines alone; views and every top layout as before
     - 
     - Grid vias at the SRAM pins
   * - ``vqd_top_compact_eco`` and ``vqd_codebook_compact`` of ``aebd129``
     - ``signoff run --only drc --seed 1``: passed, 156 of 780 and 69 of 342 windows
     - 
     - 
     - 
     - 
     - 0 in their windows (34 ``rule/M4.S.2`` markers at the top before)
     - 
     - Grid vias at the SRAM pins
   * - all levels, four revisions
     - ``make signoff`` of ``a1b78f3``, ``--record``: 116 of 116 steps, SIGNOFF PASS at all 17, 2 h 59 min, in a clean clone on an empty build folder
     - +5.7 (worst, revision D's compact codebook); tops +117.4, +51.7
     - 0
     - +1.9 (frozen top); flat +1.95
     - 0
     - 0 in the default windows; gap check with M4.S.2 passed at all 17 levels
     - as the targets table
     - Grid vias at the SRAM pins
   * - every routed level of the ``make signoff`` run of ``a1b78f3``, and the compact codebook before the fix
     - the gap check of ``8615113`` (layer numbers from the platform's layer map)
     - 
     - 
     - 
     - 
     - no gap at any of the 17 levels; 66 gaps of 38.0 nm on M4 in the codebook before the fix, as before
     - 
     - Grid vias at the SRAM pins
   * - CI, ``make test``
     - clean clones with an empty home folder: ``a1b78f3`` 33 of 33 in 18.8 min, beside ``make signoff``; ``c5e7dc0`` 33 of 33 in 18.3 min, idle; ``8615113`` 33 of 33 in 18.7 min, idle
     - 
     - 
     - 
     - 
     - 
     - 
     - Grid vias at the SRAM pins
