Geyserite-VQD design review record
==================================

The architecture plan was reviewed against the requirements before design
work began, by working concrete cases through it. The plan was fixed as each
row's fix says, and the specification follows the fixed plan. Rows DR-1 to
DR-13 come from the first review. Rows DR-14 to DR-18 come from a second
reading of the plan and the requirements, after the first fixes. Rows DR-19
to DR-33 come from a review of the compact outline's plan (specification,
"Compact outline") against the requirements, before its layout; a row whose
fix is "none" was found to hold, and its run shows it. Rows DR-34 to DR-43
come from a review of the spare-cell and decap plan and of revision C
(specification, "Spare cells", "Decoupling capacitance" and "Adaptation
shift in revision C"), made on the lane's first build with spares. Rows
DR-44 to DR-56 come from a review of the clock-gating plan of revision D
(specification, "Clock gating in revision D") against the requirements, made
on the plan before its RTL, by working concrete cases through it and
recomputing its figures from the kit's Liberty views. Bench runs
are named by their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - serious
     - Four substreams of a lane share one context. A bubble in one slot,
       from a late word or output back-pressure, lets a symbol see an update
       that the encoder did not apply, because visibility was counted in
       cycles.
     - Visibility is counted in symbols. The whole lane holds, decided a
       cycle ahead, through the stage clock gates and the SRAM enables.
     - Bench ``test=one_context`` with random ``vec_tready`` and input gaps.
       Murphi lane pipeline model with nondeterministic holds.
   * - DR-2
     - serious
     - A registered ``vec_tready`` halves the output rate to 0.5 beat per
       cycle against 0.67 needed.
     - Two-entry output slice whose load enables take ``vec_tready``
       through its clock gates.
     - Bench ``test=workload`` (rate figure with ``vec_tready`` high) and
       ``test=basic +ready=toggle``.
   * - DR-3
     - serious
     - A codebook load or the next frame's configuration reaches the lanes
       while bits of the current frame remain, so late indices use the new
       codebook or rate, or the drain deadlocks.
     - Loads and configuration only between frames, lane frame-done and
       codebook idle flags, a pending configuration register in each lane,
       mid-frame packets dropped and flagged.
     - Bench ``test=reload`` under back-pressure and ``test=errors`` (case
       ``malformed``).
   * - DR-4
     - serious
     - Two-word buffers behind one in-order splitter starve 15 substreams
       while a long packet for one band drains.
     - Words interleaved one at a time in the order of the hold test, typed
       headers for up to 12 words, three-word buffers, deadlock freedom
       derived in the specification.
     - Bench ``test=workload`` and ``test=one_bank`` (lanes held unevenly by
       conflicts). Model self-tests (flow simulation with stalls). Murphi lane
       model (two lanes, three-word buffers, every shift profile of its
       abstraction).
   * - DR-5
     - serious
     - 540 rows in 16 bands give bands of 34 and 33 rows, which lowers the
       rate ceiling below the conflict budget.
     - Bands of 32,400 positions that may start in mid-row, with the left
       neighbour only inside the band's row.
     - Cases ``workload`` and ``basic`` start bands in mid-row, ``edges``
       uses ``W`` = 1 and ``W`` = 4095. Model self-test of the left-neighbour
       rule.
   * - DR-6
     - serious
     - ``rst_fab_n`` in mid-packet lets the parser take data as a header
       after the DMA restarts, which can overwrite codebook vectors.
     - A fab reset returns the parser to its header state and ends open
       bands as short, with ``err_stream_reset``.
     - Bench ``test=fab_reset`` (reset at each word of a packet).
   * - DR-7
     - serious
     - Registers behind a clock gate that is closed during reset never take
       their synchronous reset.
     - The clock-gate wrapper ORs the domain's reset into its enable.
     - Bench ``test=core_reset`` (frame checked from its first vector after
       a mid-traffic reset).
   * - DR-8
     - serious
     - S2 and S3 exceed the 1,041.6 ps period at SS.
     - Renormalization and refill move into S0 and S1, products reduced to
       8 x 9 bits, S2 in fast cells, bypass-select flip-flops replicated.
     - Setup at SS in the whole sign-off run of ``vqd_lane`` (``make
       signoff``), and placed timing in the record of the first placement.
   * - DR-9
     - serious
     - The late rate change adds a decision ahead of the adaptation select
       in S3 that a frozen design can't absorb.
     - The shift comes from a per-symbol rate register at the S2 to S3
       boundary, and nine spare SRAM bits are reserved.
     - Setup at SS in the whole sign-off run of ``vqd_lane_eco`` (``make
       signoff``), and the slack of the rate register's cone before and after
       the ECO in the record of revision B's ECOs.
   * - DR-10
     - serious
     - A 410 x 205 um outline leaves the east strip too narrow for the
       assembler's flip-flops and the ``ret_`` and ``vec_`` nets.
     - Outline of about 420 x 210 um with an east strip of about 18 um.
     - Placement of the top and the floorplan check script.
   * - DR-11
     - minor
     - ``bs_tready`` stays high after a core reset asserts, so the DMA
       completes a transfer that the write side drops.
     - ``bs_tready`` closes from a ``clk_fab`` register before the core side
       resets (see DR-17).
     - Bench ``test=core_reset`` checks the port with ``bs_tvalid`` high.
   * - DR-12
     - minor
     - Oldest-first arbitration inside each bank arbiter exceeds the
       150-cell ECO limit.
     - One arbiter module sees every lane, so the older-than bits can be
       shared.
     - The goal on ``cells_added`` (at most 150) in the whole sign-off run of
       ``vqd_codebook_eco`` (``make signoff``).
   * - DR-13
     - minor
     - A lane slab of 205 x 41 um runs above its starting utilization.
     - Slabs of about 205 x 43 um.
     - Utilization from the floorplan check script.
   * - DR-14
     - serious
     - The hold test assumes the largest shift. With one substream needing
       no bits for many symbols and another needing 4 bits a symbol, a
       word order by consumption fills the busy substream's buffer and
       blocks the word that would release the lane.
     - A word's place in the stream is the symbol at which the lane's
       worst-case hold test first requires it, and the encoder uses the
       same test. The specification derives the buffer depth from it.
     - Bench ``test=skew`` (both frames). Model self-tests (a round-robin
       order sticks on ``skew``). Murphi lane model, whose uneven profiles
       pass and whose band-by-band order deadlocks.
   * - DR-15
     - serious
     - The plan turns the lane SRAMs by 90 degrees, which ASAP7's fixed fin
       and gate direction does not allow, and which turns their M4 pins
       and supply stripes against the layer's direction.
     - Macros only in R0, R180, MX and MY. The lane SRAMs stand upright in
       mirrored pairs in the 43 um slab.
     - Floorplan check script (macro orientation).
   * - DR-16
     - serious
     - A full-height codebook leaves no horizontal top-level route between
       the west side and the east strip, since the top has only the
       vertical M7 above the partitions.
     - The codebook is about 10 um shorter and wider, with a top-level
       channel of at most 12 um along its south edge for clock, reset,
       scan and status wires.
     - Floorplan of the top and the floorplan check script (channels).
   * - DR-17
     - serious
     - Asynchronous reset assertion reaches live logic: ``bs_tready`` can
       fall inside the DMA's setup window, and a fab reset near a
       ``clk_core`` edge leaves the parser in a mixed state.
     - Every reset is synchronized in each receiving domain on assertion
       and release. A core reset closes ``bs_tready`` from a ``clk_fab``
       register before the FIFO and core logic reset.
     - Bench ``test=reset_sweep`` (both resets at minimum length, swept over
       clock phases), ``test=core_reset`` and ``test=fab_reset``.
   * - DR-18
     - serious
     - With 16 substreams a data header's 16 four-bit entries fill the
       word, so no packet type or band-last mark fits and a short final
       group can't be expressed.
     - Typed headers: 4-bit type, data headers of 1 to 12 words with
       five-bit entries holding a band-last flag. The input limit becomes
       36.9 bits per index.
     - Every case stream uses the typed headers. Bench ``test=errors``
       (illegal types and early ``bs_tlast``).
   * - DR-19
     - none
     - The compact top (388.8 x 194.4 um) and codebook (176.688 x 185.76 um) must lie on the 2.16 um partition grid within 76,000 um2 and 33,150 um2.
     - None: 194.4 um is the highest grid height whose 2:1 outline fits, and the codebook's origin is on the grid.
     - Floorplan check on the routed compact top and codebook; whole sign-off runs of ``vqd_top_compact`` and ``vqd_codebook_compact`` (die area goals).
   * - DR-20
     - serious
     - The band holds 2,740 um2 of sites, less than the crossbar and return queues alone, and the east end could reach 100% local density if the queues gather there.
     - None in the plan. The built codebook spread the queues' entries over the whole band and places at a density of 0.68 (placed utilization 51.1%).
     - Run record "Compact outline" (group centres, timing of each attempt); floorplan check (placed utilization).
   * - DR-21
     - serious
     - About 530 wires must cross the band from west to east, 82% of its M4 and M6 tracks against 44% in the frozen band.
     - None.
     - Global routing of the compact codebook without overflow; routing with no fault; setup +20.9 ps at SS.
   * - DR-22
     - none
     - The 532 ``ret_`` wires from the codebook's east edge to the assembler run on M4 and M6, so the M7 bands kept for the NoC do not touch them.
     - None.
     - Global routing of the compact top without overflow; whole sign-off run of ``vqd_top_compact``.
   * - DR-23
     - minor
     - Most ``ret_`` pins face the backs of bank 3's east SRAMs, so their wires must reach them through the east half channel or over the SRAMs on M6.
     - None.
     - Global routing and routing of the compact codebook; its worst setup endpoints are the ``ret_data`` outputs, at +20.9 ps or more.
   * - DR-24
     - serious
     - The plan gave lane origins of 100.8 and 50.4 um, off the 2.16 um grid and with unequal channels.
     - The text was wrong. The flow places the lanes at 151.2, 101.52, 51.84 and 2.16 um with three 6.48 um channels, and the specification now says so.
     - Floorplan check on the routed compact top (channels at most 12 um); the top's macro placement log.
   * - DR-25
     - minor
     - The plan did not say where a lane's scan pins stand, so the route of the lanes' scan wires to the south pins was unclear.
     - The specification states that a lane's clock, reset and scan pins stand on its west edge, and how the wires reach the south pins.
     - Scan shift through every chain of the compact top (``make scan-shift OUTLINE=compact``).
   * - DR-26
     - minor
     - The 2.16 um gap below the south lane and the lane channels carry the clock trunk, resets, ``scan_en``, error flags and the south lane's scan wires.
     - None.
     - Global routing of the compact top without overflow; clock-pin slew in the whole sign-off run.
   * - DR-27
     - none
     - The 8.64 um south channel is the only horizontal path under the codebook to the east strip.
     - None.
     - Global routing of the compact top without overflow.
   * - DR-28
     - serious
     - The plan named no limit for port-register skew at the top.
     - The specification now gives sign-off's limit, 5% of the ``clk_core`` period (52.1 ps).
     - Whole sign-off runs of ``vqd_top_compact`` and ``vqd_top_compact_eco`` (port skew).
   * - DR-29
     - none
     - The top's 2% share of the IR budget on a 14% smaller die with the same straps reads about 1.1% to 1.25% by estimate.
     - None.
     - Whole sign-off runs (IR drop); ``make ir-split OUTLINE=compact`` on both revisions.
   * - DR-30
     - serious
     - The ECO room beside the revision B arbiter is single free sites, too small for a flip-flop, and the lower band leaves less spare room than the frozen band.
     - None. The ECO legalizes its cells by freeing neighbours up to its move limit.
     - The compact codebook's ECO: 132 cells added and 23 moved (limits 150 and 400); whole sign-off run of ``vqd_codebook_compact_eco`` (frozen, goals).
   * - DR-31
     - minor
     - Hold from the codebook into the assembler changes with the new positions and the codebook's new insertion delay.
     - None.
     - ``make flat-timing OUTLINE=compact`` on both revisions.
   * - DR-32
     - serious
     - The compact levels keep the module names ``vqd_codebook`` and ``vqd_top``, so their views share names with the frozen outline's.
     - The hand-off folders of the compact outline are named ``codebook_compact`` and ``top_compact``, and the integration notes say which outline each set is.
     - ``make handoff``; integration notes, "Compact outline".
   * - DR-33
     - minor
     - The outline table still described the compact outline with 38.9 um lanes and 7.6 um channels, and gave two areas for the crossbar and queues.
     - The table now points to the compact outline as built, and the specification gives the queues' measured register area once.
     - Specification, "Floorplan" and "Compact outline".
   * - DR-34
     - moderate
     - The spare flip-flops' ``CLK`` pins were left open in the first build, since only pins of signal type were tied, and the tie nets carried 16 and 11 pins; a floating clock input can draw crowbar current.
     - The spares stage ties clock pins too; the first tie carries 16 inputs and the second 12, as the specification now states. The floorplan check fails an open spare input.
     - Floorplan check (``spare ties``) and its self-test case "one spare input untied".
   * - DR-35
     - moderate
     - Revision C's class nets had no wire budget: at SS, NOR3 and NOR2 outputs driving four rate registers over 82 um kept margin only up to about 23 fF of wire (class 1 failed by 16.8 ps at 25 fF), against 15 fF on revision B's class nets.
     - Both NOR outputs drive the registers through a spare ``BUFx4`` each, the second from the next module (modelled: at least 29.8 ps of slack at 35 fF).
     - Revision C's lane, final stage timing at SS and the sign-off run of ``vqd_lane_metal``.
   * - DR-36
     - minor
     - The spare flip-flops came out as ``SDFHx1_ASAP7_75t_R`` after the spares stage, against the LVT module of the plan, because they were left free for the tree builder and a later repair swapped their threshold.
     - The spare flip-flops are ``dont_touch`` as well; their clock is tied, so the tree builder never reaches them.
     - Floorplan check (``spares``), which counts masters.
   * - DR-37
     - minor
     - The claim that M1 stays with the base layers was untested, and the router's V1 vias bring M1 enclosures, so a frozen check that holds M1 counts 12 changes in revision C.
     - The specification says that the M1 mask stays because each enclosure lies inside a cell pin; ``vqd_lane_metal`` holds V0, with placement and base layers, and an own check compares every GDS layer below M2 between revisions B and C after merging shapes.
     - ``signoff run signoff/vqd_lane_metal.toml`` (frozen); ``make -C flow metal_masks-lane`` (19 of 19 base layers unchanged).
   * - DR-38
     - none
     - Hold on a spare-fed path at FF: revision C modelled at FF keeps at least 144 ps of hold slack on the twelve rate registers.
     - None.
     - Revision C's lane, final stage timing at FF.
   * - DR-39
     - none
     - Tie fanout: the kit's ``TIELOx1`` has no load, fanout or timing limit, and the tie nets stay within a module; unused outputs have no net.
     - None.
     - Sign-off ``electrical`` at every level.
   * - DR-40
     - none
     - Spare flip-flops are in neither the RTL nor the synthesized netlist, feed nothing and are on no chain.
     - None; the floorplan check and the scan shift check leave spare flip-flops out of the chain count while every input is on a spare tie net.
     - Sign-off ``equiv``, ``rtl`` and ``structure``; floorplan check (``scan chains``); scan shift and its self-test case of a spare whose ``SE`` left its tie.
   * - DR-41
     - none
     - The decaps have no Liberty view, so the power figure counts none of their leakage. By SPICE on the kit's netlists the lane's 1,700 um2 of decaps leak about 0.1 uW, far below the figure's resolution.
     - None; the leakage is estimated beside the power figure.
     - ``make decap-leakage``.
   * - DR-42
     - none
     - Room for revision B's cells: the ECO removes the fill and puts it back around its cells, so decap sites are free to it; the lane's revision B added 75 cells and left 1,700 um2 of decap.
     - None.
     - Revision B's ECO stage at every partition.
   * - DR-43
     - none
     - The module counts (16 for the lane, 26 and 27 for the codebooks, 17 for the tops) and areas follow from the formula, and every module stays within 3.5 x 4.3 um.
     - None.
     - Floorplan check (``spares``) at every level.
   * - DR-44
     - serious
     - Hold at the SRAM pins behind a gate: the SRAM is clocked later than the registers that drive it by the gated branch's delay, so its 50 ps hold comes 40 to 60 ps after their edge at FF. A read granted in the first cycle after a write of the same SRAM changes ``we_in`` and ``addr_in`` about 55 to 80 ps after the write edge, which would corrupt the write.
     - The SRAM inputs are in the flow's hold repair at FF like every other endpoint; the plan names the race and the margins.
     - Routed codebooks at FF: ``wd_in`` +5.5 ps (frozen) and +10.2 ps (compact), from ``make -C flow lp_gate_timing-LEVEL``; sign-off ``slack``. Gating bench ``test=loads`` reads an SRAM in the cycle after its write.
   * - DR-45
     - none
     - Back-to-back reads of one SRAM: the gate's latch is open in each low phase and gives one full pulse for each cycle with ``ce_in``.
     - None.
     - Gating bench ``test=contention``; the SRAM model's edge check in every bench.
   * - DR-46
     - none
     - Two lanes meeting on one bank, on the same SRAM and on different SRAMs of it: one grant gives one edge at the granted SRAM, the loser's SRAM sees none and its held gate stays closed.
     - None.
     - Gating bench ``test=contention`` with two and four lanes on one bank.
   * - DR-47
     - none
     - A codebook load in mid-traffic, against the load rule: the halves' gates follow the beats as revision B loads them and the written SRAM's gate opens on its ``ce_in``, so revision D does what revision B does.
     - None.
     - Equivalence with revision B (``make lp-equivalence``); gating bench ``test=loads``.
   * - DR-48
     - minor
     - Core reset in mid-traffic: the ``cbw_`` port has no ready, so a beat during a reset still loads a half; it is the write flags, held clear by the synchronous reset, that keep it from the SRAMs, not the parser's reset, as the plan said.
     - The plan states the write-flag rule and that the codebook's resets are synchronous.
     - Gating bench ``test=core_reset`` (requests taken within three cycles after the reset, every return checked); four-state reset check on revision D's routed levels.
   * - DR-49
     - minor
     - Shift and the return to func: ``scan_en`` to the 38 register gates' test pins is timed in neither mode, and the control registers hold shifted data after test.
     - The plan states that ``scan_en`` is static like every SE pin's, and that a core reset follows test.
     - Scan shift check on revision D's routed levels (every chain shifts through the open gates).
   * - DR-50
     - moderate
     - The plan's gate delay (70 to 80 ps) is the TT value: ``ICGx2`` into an SRAM pin takes 108 to 128 ps at SS with a 181 to 217 ps slew, and can't drive an entry's 131 clock pins at all.
     - The tree builder puts a buffer behind every gate; the plan gives the built latencies in place of the estimate.
     - Clock tree stage report; sign-off ``clocks`` and ``electrical`` on both codebooks.
   * - DR-51
     - serious
     - The SRAM gates' enable, recomputed from revision B's +6.3 ps on ``ce_in``, has -17 to +12 ps at SS, and the held request registers, behind their own gates, might launch it late.
     - The enable is synthesized with the grant from the RTL, not taken from revision B's ECO netlist; the held gates stay, since their branch is balanced by the tree builder. Useful skew was held in reserve.
     - Routed codebooks at SS: SRAM gate enables +181.7 ps (frozen) and +91.4 ps (compact), paths from the request registers included (``lp_gate_timing``).
   * - DR-52
     - moderate
     - Hold into a gated queue entry: the crossbar's short paths from the ungated read registers may fall 20 to 30 ps short at FF if the gated branch is late.
     - Hold repair at FF.
     - Routed codebooks at FF: entries +57.7 ps (frozen) and +37.2 ps (compact) (``lp_gate_timing``); sign-off ``slack``.
   * - DR-53
     - moderate
     - Power recomputed: 94.35 mW as planned, but the entries come to 0.20 mW, not 0.25, the entries' data pins switch behind a closed gate (0.3 to 1.0 mW), and 37.9 mW of the saving rests on the kit's SRAM view charging clock energy whatever ``ce_in`` is.
     - The plan corrects the entry row, adds the data pins and states that the goal is met on the kit's view.
     - Sign-off ``power``: 95.1 mW (frozen) and 96.0 mW (compact); ``make gate-activity``.
   * - DR-54
     - moderate
     - "A gate left open changes no output" holds for the SRAM gates only; a register gate is the only hold condition of its registers, so its enable must be exact.
     - The plan restates the rule per gate class; the entry enable is revision B's write condition exactly.
     - ``make gating-bench-self-test`` (four of five gates tied open caught, the high half's gate a listed miss); ``make lp-equivalence``.
   * - DR-55
     - minor
     - The gated flip-flop count (4,850) does not match the table (4,390).
     - Corrected to 4,390.
     - Placed netlist: 4,390 flip-flops behind the 38 register gates.
   * - DR-56
     - moderate
     - The basis of revision D: the requirements' late changes are ECOs on a frozen tree with 150 added and 400 moved cells, and revision D rebuilds the codebook.
     - The plan states that revision D is a new hardening, signed off in configurations of its own with revision C's limits and the power goals of its locked limits.
     - The four revision D sign-off configurations.
