.. ============================================================================
.. r02_partition_outline.rst : global placement in the planned outline
.. ============================================================================

==========================================
R02 Global placement in the plan's outline
==========================================

The first global placement of ``cor_rx`` used the plan's outline of
311.04 x 92.34 um with the 72,507-cell netlist (LANES = 64). It was
stopped by hand after 16 minutes because it did not converge:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.60 is too low for the available
   free area. Automatically adjusting to 0.87.
   ... overflow 0.55 after 2,300 iterations

The movable area with padding was 12,316 um2 in 14,319 um2 of free area
(86%), because the cells are 9,110 um2 instead of the planned 4,000 um2.
The outline was grown to 370.008 x 109.62 um, which keeps the block at
1.6 to 1 (752.004 x 470.88 um).

======================= ============ ==============
Figure                  Plan         This run
======================= ============ ==============
Partition outline (um)  311 x 91     311.04 x 92.34
Cell area (um2)         4,000        9,110
Free area taken         about 45%    86%
Result                  n/a          stopped, no convergence
======================= ============ ==============
