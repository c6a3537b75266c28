Whole-core reset from a short rst_core_n
========================================

The top reset the assembler's port and the three error flags from the
synchronized ``rst_core_n`` itself (``core_request``), and every other core
register through ``core_reset``, which sets only when that request meets
``held`` or ``flush`` coming back from the FIFO's handshake. A ``rst_core_n``
pulse that the core's synchronizer caught and that ended before the
handshake came back, up to about 2d + 4 Tf + 3 Tc (10.1 ns), therefore reset
the port and the flags alone. ``vec_tvalid`` fell with its beat untaken and
later beats lost their vectors, and an ``err_packet`` set before the pulse
fell for a cycle or two and came back from the parser's own flag.

Cause and fix
-------------

``rtl/top/vqd_top.sv`` had::

    core_reset <= core_request & (core_reset | write_held | flush);
    assign flag_reset = parser_reset | core_request;
    assign assembler_port_reset = assembler_reset | core_request;

Commit ``a5f3e75`` drops ``core_request`` from the last two lines, so the
port and the flags reset with ``parser_reset`` and ``assembler_reset``, two
registers after ``core_reset``, with the top's other units. A short pulse now
does nothing, acts as a fab reset, or resets the whole core. The change moves
the latency of ``vec_tvalid`` and the flags after ``rst_core_n`` falls from
d + 4 Tc (5.2 ns) to 2d + 4 Tf + 7 Tc (14.3 ns), and to 3d + 4 Tf + 10 Tc
(18.4 ns) when the FIFO is still ending an earlier reset (specification,
"Latency"). The other choice, carrying a caught request on to a whole core
reset, would have kept the old latency but needed a request of its own
across to the write side, since the write side may not see a short pulse.

Test
----

``test=short_reset`` (``88c03c1``) pulses ``rst_core_n`` for 2 to 9 ns at
changing phases against both clocks: 48 times with a beat waiting on a low
``vec_tready`` behind a frame sent whole, and 24 times in each of two idle
states with the flags set (testbench notes, "Runs"). Each pulse must leave
the state as it was or reset the whole core. It runs in one entry with
``test=core_reset``, because sign-off's design check takes at most 12 runs.
On the top before ``a5f3e75`` it failed at its first pulse in Verilator and
in the four-state simulator, in every revision::

    BENCH FAIL rst_core_n low for 2.000 ns at 5155.390 ns (0.095 ns after
    clk_core rose, 0.078 ns after clk_fab): vec_tvalid fell at 5159.463 ns
    with band 2's beat untaken, and a beat was offered again at 5167.799 ns
    BENCH FAIL rst_core_n low for 2.000 ns at 2694.140 ns (0.049 ns after
    clk_core rose, 0.078 ns after clk_fab): flags fell from err_packet
    err_underrun 0200 at 2698.259 ns, and err_packet err_underrun 0200 rose
    again at 2699.301 ns

On the mended top it passes in all four revisions. Of the 48 pulses in the
frame, 11 (2.0 to about 3.6 ns) left the state as it was and 37 reset the
whole core. The bench's latency check of ``vec_tvalid`` and the flags follows
the new rows, and ``test=core_reset`` and ``test=errors`` failed the old
bound on the mended top (5.741 and 5.731 ns into a core reset) before it
was moved.

Layout
------

The top's RTL is shared by every revision, so every top was laid out again
from synthesis, in a clone of ``a5f3e75`` (flow unchanged). The partitions
were not touched and were rebuilt to the same results. Revisions B and C
take revision A's tops to the byte as before, and the frozen top of
revision D takes revision C's. The compact top of revision D read hold
misses of up to 41.0 ps at FF after its codebook views went in (worst at
the codebook's ``scan_in[4]``), against 35.8 ps before, and its fix stage
added 64 cells (63 hold buffers), resized 6 and moved 2, against 103 added
and 0 moved before. No ECO script or patch of the tops was set aside: the
tops had no scripted edit, and the fix stage is the flow's own.

Sign-off
--------

``make signoff`` ran with ``SIGNOFF_FLAGS=--record`` in a clone brought to
``88c03c1``. Its partition stages had been built there at ``284469b`` and
its tops at ``a5f3e75``, whose flow inputs equal ``88c03c1``'s, and a
picture run at the default thread count in between had rebuilt the
frozen outline's partitions, the compact codebook and both tops of revision
A, which the run's own flow steps rebuilt again at four threads.
It passed all 99 of its steps in 2 h 40 min on
15 cores, and every configuration gave SIGNOFF PASS. The tops' lines::

    SIGNOFF PASS vqd_top: 28 passed
    SIGNOFF PASS vqd_top_eco: 29 passed
    SIGNOFF PASS vqd_top_metal: 29 passed
    SIGNOFF PASS vqd_top_lp: 28 passed
    SIGNOFF PASS vqd_top_compact: 28 passed
    SIGNOFF PASS vqd_top_compact_eco: 29 passed
    SIGNOFF PASS vqd_top_compact_metal: 29 passed
    SIGNOFF PASS vqd_top_compact_lp: 28 passed

Every own check passed on the new tops: floorplan and scan, the DEF and
mask comparisons of revisions B to D (revision D's compact top 64 logic
cells added, 2 moved, 6 resized against revision C's, within 150 and 400),
scan shift, the four-state reset check, flat timing and the IR split in
every revision of both outlines, and the hand-off.

.. list-table:: Tops in the whole sign-off runs, before (``a0d0c23``) and after (``88c03c1``)
   :header-rows: 1

   * - Figure
     - Frozen, before
     - Frozen, after
     - Compact, before
     - Compact, after
   * - setup slack at SS, revisions A to C
     - +123.1, +123.0, +123.0 ps
     - +117.9 ps
     - +136.2 ps
     - +94.0 ps
   * - hold slack at FF, every revision
     - +3.7 ps
     - +2.6 ps
     - +4.8 ps
     - +2.3 ps
   * - worst hold path
     - ``scan_in[3]`` to ``err_underrun[2]``'s ``SI``
     - ``bs_tvalid`` to ``u_bs_fifo.in_valid``
     - 
     - ``scan_in[5]`` to ``u_assembler.vec_tdata[23]``'s ``SI``
   * - power on the workload, revisions A, B, C
     - 303.00, 303.56, 303.72 mW
     - 303.03, 303.59, 303.75 mW
     - 303.80, 304.39, 304.55 mW
     - 303.87, 304.47, 304.63 mW
   * - synthesized cells of the top
     - 9,179
     - 9,154
     - 9,143
     - 9,100
   * - wire length
     - 194,356 um
     - 196,064 um
     - 197,452 um
     - 195,239 um
   * - revision D: setup, hold, power on the workload
     - +123.0, +3.7 ps, 260.03 mW
     - +117.9, +2.6 ps, 260.06 mW
     - +136.2, +4.8 ps, 260.92 mW
     - +94.0, +2.1 ps, 260.99 mW
   * - flat timing, worst hold at FF, revision D
     - +3.67 ps
     - +2.63 ps
     - +4.80 ps
     - +1.30 ps (``scan_in[49]`` to a codebook entry's ``SI``)
   * - mutants caught at the top, all and control (A to C, D)
     - 30/30 and 19/20, 30/30 and 18/20
     - the same survivors
     - the same
     - the same

The partitions' rows of ``runs/signoff.csv`` came out unchanged, and every
partition configuration gave SIGNOFF PASS again.

Not run or not met
------------------

- ``test=short_reset`` shares its sign-off entry with ``test=core_reset``,
  so a failure of either is reported under the one entry.
- Only 11 of the 48 pulses in the frame take the path that keeps the state,
  since the lengths step evenly from 2 to 9 ns and pulses from about 3.6 ns
  on reset the core. The phases follow one fixed sweep, one phase pair for
  each length, and no pulse ends on a clock edge.
- The bench pulses only with the frame closed in the parser, so the
  outcome of a fab reset with bands ended short is not met by this run
  (``test=reset_sweep`` and ``test=fab_reset`` cover fab resets at their
  minimum length).
- Five of the new run's checks were not seen to fail: a flag still set
  after ``vec_tvalid`` fell, ``vec_tvalid`` high after the flags fell, a flag
  set with nothing sent, a beat that changed while stalled, and a beat or
  flag within 200 cycles after a whole reset.
- With the decoder idle, a pulse that cleared the flags alone could not be
  told from a whole reset at the ports, and "clear for good" is judged over
  200 cycles.
- Where the FIFO may still be ending a reset, the bench allows the longer
  latency for the whole window of ``bs_tready``'s opening bound.
