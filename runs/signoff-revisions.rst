Both revisions signed off
=========================

After RTL freeze the flow's final timing was made to agree with sign-off's,
the top's port-register skew and hold padding were mended at their causes,
room was kept beside the cells that the late changes rewire, and both late
changes were made as ECOs on the routed partitions (run records "Final
timing against sign-off", "Port-register skew and hold padding at the top"
and "Revision B ECOs on the routed partitions"). ``make signoff`` then built
both revisions from a clean clone and signed off all six configurations.

The runs
--------

The first ``make signoff`` ran on a clean clone of ``dc74bef``. Every step
passed but the whole runs of the two tops, which failed ``crossings`` alone::

    FAIL  crossings    5 of 6 items passed, 131 s
            fail unlisted/func: 50 crossings with no [[crossing]] entry: scan_in[48]
            (asynchronous) to u_lane3.scan_in[9] (clk_core).

The setup cut on the scan ports in ``func`` makes sign-off take the top's
scan inputs as asynchronous there, and they pass straight to the partitions'
scan inputs, which reach only the scan input pins of flip-flops that
``scan_en = 0`` holds unselected. ``5809065`` lists them as a static crossing
in ``func``. The second ``make signoff`` ran on a clean clone of ``2ff8084``
with ``SIGNOFF_FLAGS=--record`` and ``THREADS=8``. Its routed DEFs, GDS and
netlists are byte-identical to the first run's at every level.

.. list-table:: Whole sign-off runs of ``2ff8084``
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, SS
     - Hold, FF
     - Clock slew, TT
     - Port skew
     - IR drop
     - Cell area
     - Power
   * - ``vqd_lane``
     - PASS
     - +22.0 ps
     - +11.2 ps
     - 27.3 ps
     - 8.1 ps
     - 0.30%
     - 2,055.8 um2
     - 39.9 mW
   * - ``vqd_codebook``
     - PASS
     - +29.4 ps
     - +7.4 ps
     - 33.9 ps
     - 12.0 ps
     - 0.28%
     - 4,025.8 um2
     - 138.8 mW
   * - ``vqd_top``
     - PASS
     - +95.8 ps
     - +2.6 ps
     - 27.0 ps
     - 9.4 ps
     - 1.10%
     - 2,613.0 um2
     - 303.3 mW
   * - ``vqd_lane_eco``
     - PASS
     - +10.6 ps
     - +11.8 ps
     - 30.5 ps
     - 7.9 ps
     - 0.30%
     - 2,065.5 um2
     - 40.1 mW
   * - ``vqd_codebook_eco``
     - PASS
     - +8.5 ps
     - +7.1 ps
     - 35.3 ps
     - 11.7 ps
     - 0.28%
     - 4,032.8 um2
     - 138.8 mW
   * - ``vqd_top_eco``
     - PASS
     - +95.8 ps
     - +2.6 ps
     - 27.0 ps
     - 9.4 ps
     - 1.10%
     - 2,613.0 um2
     - 303.8 mW

The own checks passed on both revisions: scan shift through every chain
(10 in each partition, 59 at the top, 250 to 570 flip-flops), the four-state
reset check, flat timing (revision A +21.96 ps setup and +2.61 ps hold,
revision B +8.54 and +2.61 ps), the IR split (worst 1.375% of 3%, VSS into
the codebook, both revisions), the floorplan and scan check of every routed
level, and the self-tests of the own checks on bad copies.

Closure since RTL freeze
------------------------

.. list-table:: Revision A before and after (whole runs of ``67e3576`` and ``2ff8084``)
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Cause and fix
   * - Codebook worst ``func`` setup, flow against sign-off
     - -11.9 against +12.6 ps
     - +29.4 against +29.4 ps
     - the flow's final timing now extracts with the kit's rules and times in
       OpenSTA, as sign-off does
   * - Top port-register skew, ``clk_core``, SS
     - 44.5 ps
     - 9.4 ps
     - a scan chain began on a parser register behind a late gate; chains at
       the top now begin and end on registers of the ports' paths
   * - Top hold buffers (placed)
     - 2,220
     - 257
     - the repairs after the tree estimate wires from the extraction rules,
       and hold repair pads only ends that miss the margin
   * - Top cell area
     - 2,761.2 um2
     - 2,613.0 um2
     - as above
   * - Setup, SS (lane, codebook, top)
     - +19.9, +12.6, +87.0 ps
     - +22.0, +29.4, +95.8 ps
     -
   * - Hold, FF (lane, codebook, top)
     - +11.8, +9.7, +9.8 ps
     - +11.2, +7.4, +2.6 ps
     - hold is no longer padded past the margin where it already meets it
   * - Scan ports in ``func``
     - timed at the functional period
     - setup cut, hold kept, timed in ``shift``
     - the scan ports carry no functional data (specification, "Port
       budgets")

The ten worst setup and hold endpoints of every level were compared between
the flow's final timing and sign-off on the levels rebuilt for that fix, and
agree within 0.1 ps (run record "Final timing against sign-off"). On the
levels of ``2ff8084`` only the worst figures were compared. The flow reads
setup at SS +22.0, +29.4 and +95.8 ps and hold at FF +11.2, +7.4 and +2.6 ps
(lane, codebook, top), and sign-off +21.96, +29.42 and +95.78 ps and +11.24,
+7.43 and +2.61 ps.

Thin margins and open points
----------------------------

- Hold at the top is +2.6 ps at FF, from ``bs_tvalid``, an input with a zero
  minimum delay, into ``u_bs_fifo.in_valid``. Hold repair now stops at ends
  that meet the 10 ps margin in the router's own estimate, which reads 1 to
  4 ps more than sign-off's. Hold is not negative at any level or in flat
  timing.
- Revision B's setup is +10.6 ps in the lane (the new count path into
  ``rate3``) and +8.5 ps in the codebook (``wait_count`` to the SRAM
  enables).
- Seven mutant survivors stay argued (testbench notes, "Mutant survivors").
  The equivalence proofs of the three that the ports can't show end without
  an answer, so ``make mutant-proofs`` fails.
- The codebook's wait bound is asserted by the codebook bench, which sign-off
  runs on the RTL in its coverage and mutant checks only. The routed
  netlists are proved equal to that RTL.

What the whole runs leave out
-----------------------------

- DRC runs the kit's deck on sampled windows (36 of 65 in the lane, 72 of
  357 in the codebook and 177 of 882 at the top, in both revisions), and
  markers of the rules that stock blocks also break are not judged. There is
  no LVS deck and there are no antenna rules in the kit.
- ``rtl`` rests on 20,000 random cycles for 47 of the lane's 8,386 compare
  points (45 of 8,437 in revision B).
- The top's scan inputs are a static crossing in ``func``, taken on its
  reason and not verified.
- Every figure that rests on the SRAMs uses their typical-only views with a
  10% derate and is an estimate.

Release runs
------------

``signoff run --release`` was then run on all six configurations from this
repository at ``d24d0aa``, with the figures of the run above in
``runs/signoff.csv``, on a build whose routed DEFs, GDS, netlists, views and
ECO netlists are byte-identical to those of the clean-clone run. All six gave
SIGNOFF PASS, with ``lock`` and ``record`` judged::

    SIGNOFF PASS vqd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_codebook: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_codebook_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vqd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vqd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

A first attempt at the two tops stopped when the disk filled, and was run
again.
