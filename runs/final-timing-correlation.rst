Final timing against sign-off, scan ports and room for the late changes
=======================================================================

The flow's own final timing read the codebook's worst functional path, a
return-queue register to ``scan_out[6]``, at -11.9 ps at SS, where ``signoff
run --only slack`` on the same routed layout read +12.6 ps. The flow now
extracts and times its routed levels as sign-off does and agrees with it to
0.1 ps on the ten worst setup and hold endpoints of every level. The scan
ports' setup is cut in the ``func`` mode, and placement keeps free sites
beside the cells that the two late changes rewire.

Cause of the 24 ps
------------------

The path was compared arrival by arrival on the rebuilt revision A codebook,
whose routed DEF is the one that the figures above come from. Four readings
separate the two parts of the difference: the router's own timer or OpenSTA,
each on the router's own extraction or on the kit's extractor
(``rcx_patterns.rules`` with the kit's via resistances).

.. list-table:: ``g_return[2].u_queue.store[830]`` to ``scan_out[6]``, func mode, SS
   :header-rows: 1

   * - Timer
     - Router's extraction
     - Kit's extractor
   * - Router's timer (the old final timing)
     - -11.9 ps
     - +4.8 ps
   * - OpenSTA
     - +9.8 ps
     - +12.6 ps (sign-off +12.6 ps)

Both parts are real. The router's extraction read the net capacitance 13%
lower to 53% higher than the kit's extractor (5th to 95th percentile over the
codebook's 25,861 nets, median +14%, total +6%), so the launch register's
``QN`` net carried 4.8 fF in place of 3.6 fF and the arrival at the port was
424.7 ps in place of 420.8 ps. The larger part was in the capture clock. The
output delay counts from a reference register near the mean clock arrival.
OpenSTA takes that register's late arrival and gives no reconvergence credit;
the router's timer took its early arrival, 189.1 ps, and gave 12.2 ps of
credit for the shared trunk, so the required time came out 21 ps earlier.

The derates were not a cause. Both timers read the same constraints, with 5%
early and late on cells and nets and 10% on the SRAM, which this path does not
touch. The clock port's driving cell gave 10.5 ps in both, and the 5 fF port
load was counted in both, since the wires are read again after the
constraints. Reading the constraints before the wires only, the reference
register differed and the slack moved by 0.5 ps.

Lines of the two reports (old flow, then sign-off)::

    227.3 ^ g_return[2].u_queue.store[830]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
    301.9 v g_return[2].u_queue.store[830]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
    424.7 v scan_out[6] (out)
   1230.7 ^ g_bank[1].u_bank.read_data[114]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
   1212.9   clock reconvergence pessimism (+12.2)
    -11.9   slack (VIOLATED)

   0.2258 ^ g_return[2].u_queue.store[830]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
   0.2996 v g_return[2].u_queue.store[830]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
   0.4208 v scan_out[6] (out)
   1.2634 ^ g_return[2].u_queue.store[686]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   1.2334   clock reconvergence pessimism (0.0000)
   0.0126   slack (MET)

Fix
---

The final stage now writes the routed DEF, extracts it in OpenROAD with the
kit's rules and the via resistances of the platform's RC settings, and times
it in OpenSTA for each mode (``func``, ``shift``) and corner (slow, fast), one
session each, reading the wires, then the constraints, then the wires again.
Its reports (``final/MODE/CORNER``) list the hundred worst endpoints of each
path group. The partitions' timing views, the hand-off constraints and the
hand-off SPEF are now made on the same extraction. The repair stages still
use the router's timer and extraction, which read port paths up to 26 ps
worse than sign-off: they over-repair those paths but miss nothing.

Scan ports in func mode
-----------------------

In the ``func`` mode the scan ports' setup is cut at every level by
``set_false_path -setup`` from the ``scan_in`` ports and to the ``scan_out``
ports; their hold stays, and the ``shift`` mode times them against the same
budgets. ``scan_en`` is held by case analysis in both modes. The reason stands
in the constraints and in the specification's "Port budgets". It rests on the
netlists: in the ``func`` mode without the cut, every path from a ``scan_in``
port ended at an ``SI`` pin (20 of 20 in the lane and the codebook; at the top
18 at top flip-flops and 100 at the partitions' ``scan_in`` pins), and every
path through the partitions' 50 ``scan_out`` pins ended at a top ``scan_out``
port (100 of 100). Beyond the top ports the chip's scan chain is the only
receiver; that is an integration rule, not checked here. ``signoff run --only
sdc,constrained,exceptions`` passed at every level with the cut: 4 exceptions
and 20 excepted endpoints in the lane and in the codebook, and 12 and 430 at
the top, where the crossings' cuts count too. The top's ``func`` hand-off
constraints carry the two cuts; its ``shift`` constraints do not.

Room for the late changes
-------------------------

Each register of the lane's rate and bypass path (``u_stage2.rate3``,
``u_stage2.base_from_update3``, ``u_stage3.update``) and of the codebook's
requests into the arbiter (``held_valid``, the bank bits of ``held_index``,
``credits``, ``in_ready``, ``bank_write``) keep one free site a side through
placement, and so do two levels of gates before each lane register and after
each codebook register (917 cells in the lane and 205 in the codebook at
detailed placement). Free sites were counted
on the routed levels, fillers counting as free, within 1 um and one row of
those cells. A trial in a scratch session then dropped 150 cells (20
flip-flops, 130 gates) on those cells and legalized them.

.. list-table:: Room beside the rewired cells, routed levels
   :header-rows: 1

   * - Figure
     - Lane before
     - Lane after
     - Codebook before
     - Codebook after
   * - Sites in the window
     - 48,754
     - 50,462
     - 7,579
     - 9,611
   * - Free sites
     - 17,293
     - 18,979
     - 1,674
     - 2,406
   * - Free sites in runs of 4 or more
     - 16,153
     - 17,222
     - 1,441
     - 1,982
   * - Placed cells moved by the 150 trial cells
     - 1
     - 1
     - 54
     - 50
   * - Trial cells from their aim, mean (largest)
     - 0.70 um (5.5)
     - 0.67 um (3.9)
     - 4.19 um (38.1)
     - 2.83 um (43.3)

Two free sites a side in the codebook gave 2,474 free sites in runs of 4 or
more and a trial mean of 2.36 um, but its placement changed the clock tree, and the final
timing read -4.0 ps at ``ret_data[434]``, so one site is kept. The lane's
cells grew by 192 (13,130 to 13,322) and its area by 1%.

Lane endpoints of the late change, sign-off at SS, func mode:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst setup slack
     - Median
   * - ``u_stage2.rate3`` (S2 to S3 rate)
     - 12
     - +645.9 ps (``rate3[10]``, from the frame's rate register)
     - +716.3 ps
   * - ``u_stage2.base_from_update3`` (S3 bypass selects)
     - 4
     - +822.5 ps
     - +845.6 ps
   * - ``u_stage1.cdf2`` (S2 input, behind the first and second bypass)
     - 225
     - +28.0 ps (``cdf2[118]``)
     - +194.0 ps
   * - ``u_stage3.update`` (adapted CDF, the third bypass's source)
     - 225
     - +72.5 ps (``update[118]``)
     - +260.7 ps
   * - CDF SRAM ``wdata_in`` (adapted CDF write data)
     - 225
     - +34.5 ps (``g_ram[2]``, bit 44)
     - +160.3 ps

In revision A ``rate3`` comes straight from the frame's rate register, so it
has time to spare; the change puts the use count in its cone, and the count
travels the bypasses beside ``cdf2`` and ``update``, whose worst paths have
28.0 and 72.5 ps.

Correlation
-----------

Each level was rebuilt from this branch and timed by ``signoff run
signoff/vqd_LEVEL.toml --only slack --out build/signoff-corr/LEVEL``. The
old figures are the previous final timing (the router's extraction and timer,
in the flow's mode) on the same routed levels. The difference is taken over
sign-off's ten worst endpoints and the flow's ten worst, setup at SS and hold
at FF in the ``func`` mode.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, sign-off
     - Setup, flow (old)
     - Largest difference (old)
     - Hold, sign-off
     - Hold, flow (old)
     - Largest difference (old)
   * - lane
     - +26.9 ps
     - +26.9 ps (+11.9)
     - 0.0 ps (26.4)
     - +11.8 ps
     - +11.8 ps (+11.8)
     - 0.0 ps (1.8)
   * - codebook
     - +35.8 ps
     - +35.8 ps (-11.8)
     - 0.1 ps (23.8)
     - +9.9 ps
     - +9.9 ps (+10.0)
     - 0.1 ps (0.7)
   * - top
     - +40.6 ps
     - +40.6 ps (+29.4)
     - 0.0 ps (12.9)
     - +12.3 ps
     - +12.3 ps (+12.4)
     - 0.0 ps (1.4)

The old setup differences were largest at output ports (``idx_index`` in the
lane, ``ret_data`` in the codebook, 22 to 26 ps) and 6 to 13 ps inside. The
``shift`` mode agrees wherever both time a path, but the flow's OpenSTA leaves
the flip-flops behind a clock gate untimed in that mode, since the gate's
test enable is held at 1 (in the lane ``u_stage2.cdf3``, at +11.8 ps hold in
sign-off). The same ``SI`` paths are timed in the ``func`` mode.

.. list-table:: Sign-off slack, before and after (func mode, setup SS, hold FF)
   :header-rows: 1

   * - Level
     - Revision A rebuilt, setup
     - This branch, setup
     - Revision A rebuilt, hold
     - This branch, hold
   * - lane
     - +19.9 ps
     - +26.9 ps
     - +11.8 ps
     - +11.8 ps
   * - codebook
     - +12.6 ps (``scan_out[6]``)
     - +35.8 ps (``ret_data[34]``)
     - +9.7 ps
     - +9.9 ps
   * - top
     - not rebuilt
     - +40.6 ps
     - not rebuilt
     - +12.3 ps

What was not checked
--------------------

* The top's worst setup path, ``u_parser.state`` to
  ``u_parser.difference_held[12]``, has +40.6 ps; in the whole run of revision
  A it had +213.3 ps, behind a scan port path at +108.0 ps. The top's
  synthesis and placement follow the partitions' views, which changed with
  the room and the extraction, and its netlist came out different (16,809
  cells at global routing in place of 16,297). Synthesis of the top from
  revision A's partition views gave revision A's netlist again, byte for
  byte, and from this branch's views this branch's, so the top moves with
  any change of the views; the views' clock insertion moved by -6 to +12 ps.
  Why the parser's adder path came out slower was not traced.
* Only ``slack``, ``sdc``, ``constrained`` and ``exceptions`` were run; no
  whole run was made, so nothing here is signed off. The TT corner was not
  compared.
* The room was measured and tried with dropped cells, not with the ECOs
  themselves, and the trial cells were not routed.
* The ``scan_out`` rule beyond the top rests on chip integration.
