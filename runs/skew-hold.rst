Port-register skew and hold padding at the top
==============================================

The record "Closing before RTL freeze, and make signoff" left two thin points
at the top: the port-register skew on ``clk_core`` at SS, 44.5 ps against the
limit of 52.1 ps, and about 1,750 hold buffers added at global routing, most
of them on paths from the codebook into the assembler that already met the 10
ps hold margin. Revision A was first rebuilt unchanged with four threads
(every routed DEF came out byte-identical) and timed with ``signoff run --only
slack,clocks``; those figures are the "before" column below.

Port-register skew
------------------

The clocks check of revision A named one register far from the mean::

    port_skew/func/SS/clk_core 0.044489 ns (at most 0.05208), u_parser.entries[11]$_DFF_P_/CLK at 0.4499, mean 0.4054; 0 of 297 port registers over

``u_parser.entries[11]`` has no functional port path. It was the first
flip-flop of scan chain 2, and so sat on the ``scan_in[2]`` path, which the
constraints time against the mean arrival. It stands at the west edge behind
the parser's counter gate, whose 86 flip-flops the tree clocked 36 to 47 ps
after the mean; the parser, splitter and FIFO word gates hang on a west branch
whose gate inputs arrive 44 ps or more after those of the assembler's gates.
Every other port register lay between 19.4 ps before and 2.4 ps before the
mean. Since the gate-grouped chain order (``bdd7422``), each chain starts
wherever its run of the curve starts, and chain 2's run began on the parser's
counter-gate group. The move of far flip-flops to a nearer leaf (``8bcbdf5``)
touched two flip-flops at the top, neither a port register.

Each chain of a domain that has registers on the functional ports' paths now
begins on the one nearest its ``scan_in`` pin and ends on the one nearest its
``scan_out`` pin that may end a chain (``SCAN_END_PORTS`` in ``top.mk``:
``vec_*``, ``err_*``, ``bs_t*``). The chains then add no register to those
whose arrival the port budgets count from. The partitions name no ports and
come out byte-identical.

Hold padding
------------

Three possible sources were checked on revision A's databases.

* The partition views are written one corner to a session from constraints
  without ``set_driving_cell``, as the sign-off notes ask. The fast view's
  clock-to-output on ``ret_data[227]`` is 169.5 ps early and 178.4 ps late at
  the smallest load and no input slew (rising), against 282.5 and 301.7 ps in
  the slow view, and the codebook timed alone at FF reads 167.6 ps (derated)
  at 5 fF. A view written without the constraints' derates came out with the
  same tables, so the top does not derate the arcs twice.
* The estimate at global routing. On the platform's layer values, the top's
  registers read 22.3 ps later at FF than in sign-off's extraction (mean over
  3,756 ``clk_core`` registers, 18.6 to 26.5 ps) and the codebook's clock pin
  9 ps later (122.0 against 113.0 ps). On ``u_codebook/ret_data[227]`` into
  ``u_assembler.g_lane[1].data[99]`` the repair read 8.9 ps of hold where the
  extracted layout, less the buffers added at global routing, has 22.9 ps. It
  added four buffers there and left the path at 69.3 ps in sign-off. Estimated
  from the kit's extraction rules, the registers read 12.5 ps early instead,
  the codebook's clock pin 7 ps early, and the same path 27.0 ps.
* The margin's reference. The repair's slack includes the 8 ps uncertainty and
  the reconvergence credit, as sign-off's does. But it also pads ends that
  meet the margin narrowly, for coupling and variation, which sign-off does
  not time. With the rules-based estimate alone the top still took 1,453
  buffers at global routing, of which 4 remain once that padding is left out.
  In a trial of that estimate on revision A's clock-tree database, 760 of the
  819 buffers went on 511 ``ret_data`` paths into the assembler.

The repairs after the tree now estimate from the extraction rules (the tree
itself is built as before), and hold is repaired to the margin and no further,
at the tree and at global routing, at every level.

Results
-------

Sign-off figures of the top are from ``signoff run signoff/vqd_top.toml --only
slack,clocks`` on each rebuilt top. Hold buffers are those that the hold
repairs added, at the clock tree and at global routing. Cells and cell area
are the flow's, after global routing.

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - Revision A
     - Chain ends (``47a6831``)
     - Rules estimate (``26b0056``)
     - Hold to the margin
   * - Port-register skew, ``clk_core``, SS (limit 52.1 ps)
     - 44.5 ps
     - 7.8 ps
     - 22.3 ps
     - 9.9 ps
   * - Hold buffers, clock tree and global routing
     - 465 + 1,755
     - 750 + 1,757
     - 286 + 1,453
     - 242 + 4
   * - Cells
     - 16,297
     - 16,684
     - 15,929
     - 14,333
   * - Cell area
     - 2,761.2 um2
     - 2,797.0 um2
     - 2,727.5 um2
     - 2,564.9 um2
   * - Hold slack, FF
     - +9.8 ps
     - +8.9 ps
     - +7.9 ps
     - +6.2 ps
   * - Setup slack, SS
     - +87.0 ps
     - +64.9 ps
     - +53.6 ps
     - +8.6 ps
   * - Clock-pin slew, TT (limit 60 ps)
     - 29.5 ps
     - 27.2 ps
     - 26.6 ps
     - 28.9 ps
   * - Mean ``clk_core`` arrival and clock skew, SS
     - 405.4 ps, 72.8 ps
     - 451.0 ps, 42.6 ps
     - 445.7 ps, 52.2 ps
     - 452.7 ps, 23.6 ps

.. list-table:: Partitions, whole sign-off runs
   :header-rows: 1

   * - Figure
     - Lane, revision A
     - Lane, now
     - Codebook, revision A
     - Codebook, now
   * - Hold buffers, clock tree and global routing
     - 446 + 107
     - 256 + 3
     - 178 + 268
     - 122 + 28
   * - Cell area
     - 2,082.1 um2
     - 2,047.8 um2
     - 4,055.8 um2
     - 4,027.5 um2
   * - Setup slack, SS
     - +19.9 ps
     - +24.5 ps
     - +12.6 ps
     - +17.0 ps
   * - Hold slack, FF
     - +11.8 ps
     - +8.6 ps
     - +9.7 ps
     - +5.7 ps
   * - Clock-pin slew, TT
     - 33.4 ps
     - 32.8 ps
     - 44.6 ps
     - 34.7 ps

The last column of the top and both "now" columns come from one build of this
branch with all three changes. The clocks check of that top reads::

    port_skew/func/SS/clk_core 0.009878 ns (at most 0.05208), err_packet$_DFF_P_/CLK at 0.4429, mean 0.4527; 0 of 285 port registers over
    slew/func/TT 28.869 ps (at most 60), u_assembler.g_lane[2].g_band[1].held_vector[90]$_DFF_P_/CLK; 0 of 4370 pins over

and its worst hold and setup at sign-off::

    slack  min  hold   0.006178  u_bs_fifo.in_word[64]$_DFF_P_/D   bs_tlast
    slack  max  setup  0.008564  u_lane0/scan_in[9]               scan_in[18]

The whole runs of the lane and the codebook end in ``SIGNOFF PASS``. The top's
ends in ``SIGNOFF FAIL`` on the check ``record`` alone, since two of its main
figures moved by more than 2% from ``runs/signoff.csv``::

    fail cell_area_um2: 2564.9, recorded as 2761.2 (within 55.2)
    fail setup_slack_ns: 0.008564, recorded as 0.087036 (within 0.0208)

The record was not renewed from these runs. Flat timing over the three runs
passes, with setup at SS +21.75 ps (``scan_in[18]`` into lane 0) and hold at
FF +6.18 ps (``bs_tlast`` into the FIFO); from the codebook into the top it
reads +7.42 ps of hold, inside the codebook +8.54 ps and inside the lanes
+8.57 ps.

Hold and setup margins
----------------------

Repaired to the margin alone, hold now sits below the 10 ps margin in sign-off
at every level: +6.2 ps at the top, +5.7 ps in the codebook and +8.6 ps in the
lane, against +9.8, +9.7 and +11.8 ps before. After the repair at global
routing the flow's estimate read the worst hold at 9.8 ps at the top, 8.8 ps
in the codebook and 9.8 ps in the lane, so sign-off reads 3.6, 3.1 and 1.2 ps
less. The worst ends are input ports with a minimum delay of 0 (``bs_tlast``,
``req_index``) and scan heads behind ``scan_in``. The padding that the repair
adds by default had been covering that difference.

The top's setup slack fell from +87.0 to +8.6 ps, on the ``scan_in`` paths
that pass through the top into the lanes. These count from the register
nearest the mean ``clk_core`` arrival (``u_assembler.skid_data[169]``, clocked
at 484.8 ps on the late side) and end at a lane's clock pin, which the tree
reaches at 219.1 ps, so they lose whatever the mean gains. The mean at SS was
405.4 ps in revision A and 451.0, 445.7 and 452.7 ps in the three rebuilt
tops, while the clock skew fell from 72.8 to 23.6 ps: the tree builder
balances the east branch to the late west one. The chain-end change alone,
with the partitions byte-identical, already moved the mean to 451.0 ps; a
trial build that repaired hold to the margin but estimated from the layer
values at the clock tree landed at 407.0 ps and +92.9 ps of setup. The top's
tree therefore lands in one of two places with small changes to its input, and
the setup of these pass-through paths follows it.

What was run and what was not
-----------------------------

Every level was rebuilt with ``make -C flow gds-top THREADS=4`` at each step.
The top's figures of each step come from ``signoff run --only slack,clocks``;
the partitions and the last top went through whole sign-off runs, and flat
timing (``make flat-timing``) read those three runs. On the last build the
floorplan check of each routed level, ``make scan-shift``, ``make reset-x``
and ``make -C flow ci-top`` pass as well. The estimate comparisons
come from sessions on revision A's databases: the global-route input with each
estimate, and the routed top with sign-off's SPEF. The figures of the middle
two top columns rest on one build each, and the tree's mean arrival moved by
46 ps between builds whose inputs differed only slightly, so a single build
does not show how much of each change is the fix and how much is that
movement.

Open points:

* Hold in sign-off is +5.7 to +8.6 ps at every level, under the 10 ps margin
  that the flow aims for, because the estimate at global routing still reads
  up to 3.6 ps more hold than sign-off's extraction.
* The top's setup slack of +8.6 ps on the ``scan_in`` paths into the lanes
  depends on where the tree builder puts the mean arrival.
* The codebook's flow extraction reads setup at -6.5 ps where sign-off reads
  +17.0 ps; that difference was not traced.
* The top's whole run fails ``record`` until the recorded figures are renewed
  by a run with ``--record``.

