First whole sign-off runs
=========================

Every level was taken from its placement through the clock tree, routing,
extraction and GDS, and run through the whole ``signoff run``: the lane, then
the codebook, then the top on the partitions' routed views.

The first lane run failed ``electrical`` on 83 ports that met logic without a
buffer, and ``gatesim`` on every run at 1.563 ns. Port buffers were added after
the clock tree. The gate-level failure was the bench judging a beat that the
random start state of the output slice offered before the core reset had
reached it, and the bench now allows the reset its specified latency.

The first codebook run failed ``clocks`` with a clock-pin slew of 67.9 ps at
TT on 10 of 5,620 pins (limit 60 ps), so the tree's slew aim went from 55 to
45 ps at every level. The second failed ``electrical`` with 414 ps of slew
(limit 320 ps) where a BUFx3 in the middle band drove a gate in the south
channel over 142 um. Global routing read that slew far lower, so slew and load
are now repaired at global route with a 30% slew margin, a 20% load margin and
a 60 um wire limit.

At the top, the partition views' obstructions covered the codebook's south M5
pins and reached 23 nm below the die, which gave 31 shorts. The views are now
clipped to the die and opened over the M5 pins with 100 nm of side room.
Opening the lanes' dense M4 pin rows as well drew 5,579 markers, so only the
M5 pins are opened.

.. list-table:: Last whole runs
   :header-rows: 1

   * - Figure
     - ``vqd_lane``
     - ``vqd_codebook``
     - ``vqd_top``
   * - Setup slack, SS
     - +29.9 ps
     - +11.8 ps
     - +108.0 ps
   * - Hold slack, FF
     - +10.2 ps
     - +10.3 ps
     - +10.8 ps
   * - Clock latency and skew
     - 190 ps, 8.2 ps
     - 205 ps, 30.2 ps
     - 443 ps, 41.6 ps
   * - Clock-pin slew, TT (limit 60 ps)
     - 29.4 ps
     - 57.4 ps
     - 23.5 ps
   * - Static IR drop (limit)
     - 0.993% (1%)
     - 0.30% (1%)
     - 1.10% (2%)
   * - Power on the workload
     - 39.9 mW
     - 138.8 mW
     - 303 mW
   * - Router markers, DRC rules broken
     - 0, 0
     - 0, 0
     - 0, 0

The lane and codebook runs with ``--record`` ended::

    SIGNOFF PASS vqd_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS vqd_codebook: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's run, after the lane and codebook had passed, ended::

    SIGNOFF PASS vqd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The margins that are thin are the lane's IR drop (0.993% against 1%), the
codebook's clock slew (57.4 ps against 60 ps) and its setup slack, which the
flow's own extraction reads up to 16 ps worse than sign-off. The top added
about 3,400 hold buffers at global route for 715 assembler endpoints. Figures
that rest on the SRAMs use their typical-only views with a 10% derate and are
estimates.

Flat timing over the whole hierarchy (``make flat-timing``, each level's final
netlist and extracted parasitics, one corner a session) gave +29.9 ps of
setup at SS, inside the lanes (``u_stage2.base_from_update3`` to
``u_stage1.cdf2``), and +10.25 ps of hold at FF, the same as the lane's own
run. The IR split (``make ir-split``) passes: the worst sum of the top's drop
at a partition's pins and the partition's own drop is 1.74% on VDD at the
lanes, against 3%. Both scripts failed, as they must, on bad copies of the
runs: a clock of 700 ps, a partition's parasitics left out, a missing netlist,
an unparsed report, a raised drop and a partition run on another layout.
