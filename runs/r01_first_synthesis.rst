.. ============================================================================
.. r01_first_synthesis.rst : first synthesis count and the choice of LANES
.. ============================================================================

===========================================
R01 First synthesis and the choice of LANES
===========================================

The first synthesis of ``cor_rx`` (``make synth-cor_rx``, RTL of
2026-12-19, ABC mapped for delay at 1,000 ps, LVT) was run at all three
legal lane counts, with the same script and the count written by
``flow/synth.tcl`` to ``reports/synth_count.txt``:

.. code-block:: text

   design           cor_rx
   parameters       RTL defaults
   cells            72679
   flops            9671
   clock_gates      93
   cell_area_um2    9120.9
   sram_macros      25

The counts are compared in the following table.

======= ======== ====== ================ =======================
LANES   Cells    Flops  Cell area (um2)  Distance from 25,000
======= ======== ====== ================ =======================
64      72,679   9,671  9,120.9          47,679
56      69,284   8,992  8,649.3          44,284
48      65,583   8,311  8,132.4          40,583
======= ======== ====== ================ =======================

Every count lies far above the planned 25,000 cells. The specification
sets ``LANES`` to the legal value whose count comes nearest 25,000, so
``LANES`` is 48 (96 range bins per transmitter, 777-word packets). The
lanes are not the main cost: 16 lanes are about 3,500 cells, while the
Doppler multiplier, the power squares and the canceller, with about 9,600
inverters on the QN outputs of the scan-ready flops, make up the rest. The
top's own logic came to 18,371 cells in the same run (``cor_rx`` as a
black box), against the planned 12,000.

All 25 macros per partition are present, and no ``fakeram_256x64`` instance
exists (the synthesis script asserts it).
