Rate on one bank
================

The specification said that a frame whose indices all fall in one bank
decodes at one index a cycle whatever the arbitration. The bench's
``one_bank`` case (one frame of W = 7 and L = 5, every index in bank 0) was
run with no input gaps and ``vec_tready`` high, as ``+test=workload
+cases=one_bank``, on the RTL of ``a5f3e75`` and of ``284469b``, with the
same figures::

    revision A          FIGURE indices_per_kcycle 900
    revisions B, C, D   FIGURE indices_per_kcycle 1000

Seeds 1 to 3 gave the same, since neither the input nor the sink is random
in this run. In revision A, lane 3 ended about 24 beats behind lanes 0 to
2 (a beat trace of the run); why the lanes fall apart was not traced
further. The specification ("Codebook") now gives both figures. Other
geometries were not run, so 900 is the figure of this case and not a bound
for every one-bank frame. The runs were made on a copy of the bench whose
latency bound had already moved to the specification's new row, which the
rate does not read.
