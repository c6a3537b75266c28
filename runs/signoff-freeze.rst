Closing before RTL freeze, and make signoff
===========================================

The first whole runs (record "First whole sign-off runs") passed at every level with three
thin margins, a top flow check that failed, a floorplan check that could not
read routed levels, and some 3,400 hold buffers added at global route at the
top. Each was taken up
before the outlines were fixed, and every level was then rebuilt and signed
off from a clean clone by ``make signoff``.

Top flow check
--------------

``make -C flow ci-top`` counted 4,413 endpoints as unconstrained: the scan
enables, the partitions' ``scan_en`` pins and the reset synchronizers' first
stages. The flow-mode constraints bounded ``scan_en`` and both resets by
``set_max_delay`` only, and a bound from a port without an input delay starts
nowhere. A first fix gave them an input delay at the mean clock arrival, which
added 508.8 ps to a bound that ignores clock latency, and global route read
-254.4 ps on the ``scan_en`` tree into the codebook. With a zero input delay
at the clock edge the check passes, and the top reached global route at
+88.0 ps setup and +10.7 ps hold. CI now runs the codebook's and the top's
flow checks as well as the lane's.

Lane IR drop
------------

The lane's drop was 0.993% of its 1% share, at SRAM ``g_ram[2]``
(80.9, 16.9 um). At the kit's 5.4 um strap pitch only one or two M5 straps of
each net cross an 8.36 um wide SRAM. At 2.7 um, as in the codebook, ``signoff
run --only ir`` read 0.303% (VDD) and 0.295% (VSS) at the same SRAM, and the
lane has 16 supply pin shapes a net on M6 instead of 8.

Codebook clock slew
-------------------

The codebook's worst clock-pin slew at TT was 57.4 ps against 60 ps, at
``g_bank[2].u_bank.read_data[33]``, whose leaf net spanned 72 um from north to
south. Two settings of the tree were tried and measured with ``signoff run
--only clocks``:

.. list-table::
   :header-rows: 1

   * - Change
     - Worst slew, TT
     - Note
   * - none (first whole run)
     - 57.4 ps
     -
   * - leaf clustering diameter at most 30 um
     - 58.1 ps
     - the tree builder reported that the option changes nothing
   * - slew aim 35 ps in place of 45 ps
     - 62.3 ps, 2 pins over
     - 509 clock buffers in place of 329, 70 ps more insertion
   * - flip-flops more than 25 um from their leaf moved to the nearest leaf
     - 44.6 ps
     - 50 flip-flops moved

The leaf of the failing pin served twelve flip-flops at y = 2 to 5 um and two
at y = 86 um. Those two, ``read_data[5]`` and ``read_data[25]`` of bank 0,
stood at y = 4 um after the clock tree; setup repair at global route upsized
them to SDFHx4, and legalization found room for the larger cells only 80 um
away, outside the 4 um channel between the SRAM pair. The flow now legalizes
after setup repair, moves each flip-flop that stands more than 25 um from its
leaf buffer to the nearest leaf of the same ungated tree, and then repairs
hold. No clock pin is then more than 24.3 um from its leaf.

Hold buffers at the top
-----------------------

At global route, 503 top endpoints were under the 10 ps hold margin before
repair (26 under 0, worst -14.0 ps at ``u_parser.pending_seen[2]``), measured
at the fast corner on the stage's input.

* 358 were shift paths. The flip-flops of each such path stood 2.2 um apart on
  average, but the chain order along the Hilbert curve ignored clock gates:
  51% of the 4,370 shift hops ran from one gate's subtree to another's, where
  the capture clock came about 40 ps later and reconvergence credit gave back
  only 24 ps. 277 of them were in the assembler's 16 band hold gates, whose
  flip-flops stand interleaved, and 71 in the FIFO's eight entry gates.
* 145 were functional paths at the partition pins: codebook ``ret_data`` into
  the assembler (70), lane ``cfg_`` and ``sub_ready`` into the parser (10, 9
  under 0) and ``bs_tdata`` into the FIFO (65, 16 under 0).
* The repair went on after every endpoint met the margin: it reached
  +11.9 ps after 1,491 buffers and stopped at 2,937. Most of the rest went on
  the 200 um codebook-to-assembler paths, 1,655 buffers on 524 endpoints of
  which 70 were under the margin. A setting that repairs only the missed
  endpoints exists in the router, but with it the codebook's extracted setup
  fell to -7.7 ps and its hold to +6.6 ps, so it is not used.

The chains now keep the flip-flops behind one clock gate together on the
curve, in the order of their groups' centres. The synchronizer first-stage
pattern ``*stage1*`` had also matched the lane's ``u_stage1`` pipeline
registers and is now ``*sync.stage1*``.

.. list-table::
   :header-rows: 1

   * - Top, flow figures
     - Flow-mode fix (``6db6311``)
     - Leaf move (``b7ed2f0``)
     - Gate groups (``bdd7422``)
   * - Hold buffers, clock tree and global route
     - 713 + 2,971
     - 476 + 2,133
     - 465 + 1,755
   * - Endpoints under the margin at global route
     - 503
     - 200
     - 94
   * - Cells
     - 17,810
     - 16,933
     - 16,297
   * - Setup after routing, SS (flow extraction)
     - not recorded
     - +125.3 ps
     - +84.0 ps

The shift wires grow with the grouping (11.4 to 20.4 mm in total at the top,
in a trial build of the grouping on ``6db6311``)
and the lanes' chains come out 250 to 261 flip-flops long in place of 176 to
336. The lane's setup after routing, as the flow reads it, moved from +25.9 to
+11.3 ps; with the pattern fix alone it was +14.7 ps, so the chain order alone
moves the lane's slack by about this much.

Whole runs by make signoff
--------------------------

``make signoff`` was run twice from a clean clone with an empty build folder,
with ``SIGNOFF_FLAGS=--record``. In the clone the lock check found no locked
copy to compare with and was not applicable; ``signoff lock`` in the working
tree printed ``LOCK PASS`` (0 of 3 locked files missing or changed).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``b7ed2f0``
     - ``bdd7422``
   * - Steps passed (of 12)
     - 12
     - 12
   * - Setup, SS (lane, codebook, top)
     - +34.8, +12.6, +121.2 ps
     - +19.9, +12.6, +87.0 ps
   * - Hold, FF (lane, codebook, top)
     - +8.2, +9.7, +9.4 ps
     - +11.8, +9.7, +9.8 ps
   * - Clock-pin slew, TT (lane, codebook, top)
     - 32.7, 44.6, 24.6 ps
     - 33.4, 44.6, 29.5 ps
   * - Port-register skew, ``clk_core``, SS (top)
     - 28.1 ps
     - 44.5 ps
   * - Static IR drop (lane, codebook, top)
     - 0.30%, 0.30%, 1.10%
     - 0.30%, 0.30%, 1.10%
   * - Flat timing (setup SS, hold FF)
     - +34.83, +8.19 ps
     - +19.89, +9.68 ps
   * - Wall time
     - 31 min
     - 30 min

The run of ``bdd7422`` ended::

    SIGNOFF PASS vqd_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS vqd_codebook: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS vqd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    make signoff: 12 steps, 12 passed, 0 failed

A third run, of ``1ee018b``, in which ``make signoff`` also runs the own
checks' self-tests (the scan shift and four-state checks on 5 and 3 bad
copies of the routed netlists, flat timing and the IR split on 4 bad copies
each of the whole runs), passed 14 of 14 steps in 42 minutes, with the
machine shared with other runs, and recorded the same figures:
``runs/signoff.csv`` came out unchanged. A fourth run, of ``67e3576``, after
the scan stitch regained its chain-length bound (every routed DEF
byte-identical), passed 14 of 14 steps in 44 minutes, again with the same
figures. Its summary::

    flow_partitions          pass (162 s)
    flow_top                 pass (79 s)
    floorplan_lane           pass (9 s)
    floorplan_codebook       pass (11 s)
    floorplan_top            pass (38 s)
    signoff_vqd_lane         pass (538 s)
    signoff_vqd_codebook     pass (626 s)
    signoff_vqd_top          pass (680 s)
    scan_shift               pass (4 s)
    reset_x                  pass (3 s)
    flat_timing              pass (146 s)
    ir_split                 pass (6 s)
    checks_self_test         pass (16 s)
    signoff_checks_self_test pass (172 s)
    make signoff: 14 steps, 14 passed, 0 failed

Flat timing's worst setup lies inside the lanes
(``u_stage2.cdf3[140]`` to the CDF SRAM's ``wdata_in[26]``) and its worst hold
inside the codebook (a return queue's shift path). The IR split's worst sum is
1.39% on VSS at the codebook, against 3%.

Thin margins and open points
----------------------------

* The top's port-register skew on ``clk_core`` is 44.5 ps against 52.1 ps
  (``u_parser.entries[11]`` at 450 ps against a mean of 405 ps at SS). It was
  28.1 ps in the run of ``b7ed2f0`` and 18.6 ps in the first whole runs, so
  the grouped chains moved the parser's registers or their leaves; the cause
  is not yet found.
* The codebook's setup slack is +12.6 ps, on the func-mode path from a return
  queue register to ``scan_out[6]``. The flow's own extraction at the slow
  corner reads the same path at -11.9 ps (-14.5 ps at global route); the
  difference was not traced. Its worst path into a register, from the
  ``ret_ready[1]`` port, has +68.1 ps, and flat timing, where the codebook's
  ports meet the top's paths, reads +93.7 ps inside it.
* Hold at FF is +9.7 to +11.8 ps at every level, against the 10 ps margin
  that the flow repairs to.
* At the top the router still adds about 1,750 hold buffers at global route,
  most of them on codebook-to-assembler paths that already met the margin
  (see above).
* The east strip is 108 um wide in place of the plan's 18 um (specification,
  "Floorplan").
* Every figure that rests on the SRAMs uses their typical-only views with a
  10% derate and is an estimate.

What the whole runs leave out
-----------------------------

The reports of the ``bdd7422`` run note what each check did not cover:

* ``drc`` runs the kit's rule deck on a sample of 10 um windows: 36 of the
  lane's 65, 72 of the codebook's 357 and 177 of the top's 882. Markers in the
  rules that stock blocks break too (20,788, 46,679 and 100,559) are counted
  and not judged. The SRAMs have no layout and are taken as their LEF pins.
  Other draws of the windows, ``signoff run --only drc --seed N`` on the same
  layouts with seeds 1 and 2 at the lane and the top and 1 to 3 at the
  codebook, found no rule broken either; which windows the draws shared was
  not counted.
* ``lvs``: the kit has no LVS deck. The GDS's metal and vias are traced to
  the cells' pins and no device is extracted; at the top the partitions are
  traced to their pins and not checked inside.
* ``antenna`` is not applicable: the kit has no antenna rules.
* ``rtl``: in the lane, 44 of 8,386 compare points between the RTL and the
  synthesized netlist rest on 64 random runs of 20,000 cycles rather than a
  proof (``u_stage2.below3`` and others). The flow's equivalence job proves
  the lane's stitched netlist equal to its RTL in CI.
* ``equiv`` compares with ``scan_en`` at 0 and leaves the ``scan_out`` ports
  out; the scan shift check covers the chains.
* ``mutants``: in the codebook, 25 drawn mutants were set aside by rule,
  without proof, and redrawn, each changing only a RAM's idle pins, unused
  reads, the order of words or scan mode.

