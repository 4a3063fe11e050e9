.. ============================================================================
.. r24_partition_rebuild.rst : partition rebuilt through make on a new machine
.. ============================================================================

===========================================================
R24 Partition rebuilt from synthesis on a new machine
===========================================================

The build folder of R22 was lost with its machine. R24 rebuilt the
partition from the committed files alone, through make from synthesis to
the GDS and the timing views (``make gds-cor_rx abstract-cor_rx``), at 8
threads, with no override. Every stage repeated R19 and R22 figure for
figure:

.. code-block:: text

   cor_rx synth      56,308 cells, 9,356 flops, 25 SRAM macros        13:28
   cor_rx gplace     wns +127.3 ps  util 49.6%                 13.2 min
   cor_rx place      wns +129.1 ps  56,899 cells                0.9 min
   cor_rx groute     wns +8.2 ps  hold ss +24.6  ff +6.1 ps  overflow 0   5.6 min
   cor_rx droute     wns +23.3 ps  hold ss +18.9  ff -0.1 ps  0 violations  611,724 um  49.7 min
   cor_rx eco        wns +23.0 ps  hold ss +20.9  ff +2.5 ps  43 cells added, 89 nets rerouted  27.2 min
   cor_rx final      63,385 cells  util 51.7%  latency ss 469.8 ps  spread 73.7 ps
   GDS and views     15:23 to 15:27

The whole partition took two hours from synthesis to its views
(13:26 to 15:27).

Own checks
----------

.. code-block:: text

   clock tree   FAIL  skew 76.0 ps at SS (budget 43), 45.7 ps at FF (budget 27),
                      insertion 480.3 to 556.3 ps, 3 of 25 SRAM leads outside 40 +- 20 ps
   utilization  PASS  51.7% (limit 52.0%)
   channels     PASS  25 macros, 0 misses of row SRAMs flush with the core edge
   scan flush   PASS  4 chains, 9,356 flops, 4,742 cycles

These are R22's figures; the clock tree miss and its cause stand in
``signoff/pending``.

Sign-off
--------

The full sign-off run on the rebuilt partition, with R22's pending row
removed (``signoff run signoff/cor_rx.toml -j 6 --record``, 15:28 to
16:06 in 38 minutes, run beside the top's stages):

.. code-block:: text

   PASS  lock, size, structure, bench, design, crossings, coverage, equiv,
         placement, grid, lvs, power, electrical, parasitics, slack, corners,
         exceptions, constrained, clocks, sdc, macros, routing, ir, gatesim,
         mutants, drc, rtl, goals
   N/A   frozen, rebuilt, antenna, levels, faults, record
   figures: setup_slack_ns=0.022957 hold_slack_ns=0.002532 power_mw=122.46
            die_area_um2=36596 wire_length_um=6.1183e+05 timed_endpoints=41440
   SIGNOFF PASS cor_rx: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record

This is the partition's first SIGNOFF PASS. The figures it recorded in
``runs/signoff.csv`` are R22's to the last digit. The own clock tree check
still fails (above), and the partition's hold at FF of +2.5 ps is under
the 6 ps by which the flat check at the top reads it worse.
