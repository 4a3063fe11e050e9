.. ============================================================================
.. r26_top_slew_rounds.rst : slew rounds on R25's routed ECO and the full sign-off
.. ============================================================================

=================================================================
R26 Top: slew rounds on R25's routed ECO, and the full sign-off
=================================================================

R26 continues R25 from its routed ECO database (``9_eco.odb``), which make
kept, with a new stage between the ECO and the final stage
(``flow/eco_top_slew.tcl``, flow document, section 16.6). The stages up to
the ECO were not run again: their stamps were unchanged. The partition is
R24's.

Cause
-----

On R25's final top, sign-off's electrical group read 7 pins over the slew
limit at SS and 2 at TT and FF. The ECO had split each net over the limit
once, with a ``BUFx4`` halfway between the driver and the far loads; on
two scan pipeline nets of 226 um (``scan_pipe_in[22]``, ``[23]``) the
driver is an ``INVx2``, and its half of the wire (113 um) still reached
478.4 ps at the new buffer's input. The others were nets that the ECO's
delay cells and reroutes had loaded (329 to 337 ps).

Counting the pins over 320 ps with the limit set on every pin
(``set_max_transition`` on the design) found 22 at R25's ECO, not 7: the
partition's timing view gives its input pins no slew limit, so the
partitions' ``scan_in`` and ``test_mode`` pins, at up to 503.8 ps
(``u_rx1/scan_in[1]``), were counted neither by the ECO nor by sign-off,
although each drives the partition's standard cells.

Rounds
------

``make slew-goshenite_cor`` at 8 threads, each round a session of its
own, each net over 300 ps split at half its driver's reach:

.. code-block:: text

   before       22 pins over 320 ps, worst 503.8 ps (u_rx1/scan_in[1]); 57 pins on 33 nets over 300 ps
   round 0      33 buffers, 33 cells added, 66 nets rerouted, 0 violations, 302,881 um, 14.1 min
                4 pins over 320 ps (the new buffers' inputs on scan_pipe_in[4], [5], [6], [21],
                328.6 to 398.2 ps: INVx2 drivers again, 120 um from their buffers)
                setup ss +6.4 ps  hold ss +21.4 ps  hold ff +4.4 ps
   round 1      8 buffers on 8 nets (the four above and four more over 300 ps), 16 nets rerouted,
                0 violations, 302,865 um, 13.4 min
                0 pins over 320 ps, 3 over 300 ps
                setup ss +5.5 ps  hold ss +20.5 ps  hold ff +3.9 ps

A first run of round 0 alone, before the stage had rounds, stopped on its
own check with the same 4 pins over the limit; the stage was then given
its rounds. The count before each round prints FAIL on the unrepaired
database, which is the check seen failing on a bad input.

Final stage
-----------

.. code-block:: text

   goshenite_cor final  wns +5.5 ps  hold ss +20.5  ff +3.9 ps  24,288 cells before fill
                        0 antenna nets  5.3 min; GDS written

Sign-off's slack and electrical groups alone on the final top
(``--only slack,electrical -j 8``, 3 minutes):

.. code-block:: text

   PASS  slack        30 of 30 items passed (setup +11.9 ps, hold +3.9 ps)
   FAIL  electrical   13 of 14 items passed; the one that failed is the pending
                      row for slew, under which nothing fails any more (removed)

Partition clock tree: a trial
-----------------------------

While the sign-off run went on, the partition's ECO was run once more on
a copy of R24's routed partition (``8_droute.odb``), in a separate
worktree, with each twin leaf buffer of R22 placed midway between its
original buffer and the centroid of the loads that it takes over, instead
of at that centroid. Nothing of it was landed; the flow is unchanged.

.. code-block:: text

   trial ECO    43 cells added, 89 nets rerouted, setup ss +23.3 ps, hold ff +5.1 ps
                clock slew at TT: worst 46.5 ps, 0 pins over 55 ps
   clock tree check on its 9_eco.odb and 9_eco.spef (360 SPEF warnings at each corner):
                register skew 53.3 ps at SS (R24: 76.0), 39.8 ps at FF (R24: 45.7),
                insertion 480.3 to 533.6 ps, 3 SRAM leads outside 40 +- 20 ps, FAIL

Midway twins take back most of what R22's twins added at SS, but the
tree of R19 without twins already read 46.9 and 39.8 ps, so the excess
over the budget of 43 and 27 ps lies in the tree stage itself. A fix has
to come from the partition's tree (leaf span and balancing on routed
estimates), which changes the partition's views and the whole top.

Hand-off views
--------------

``make handoff THREADS=2`` wrote both levels' views from R24's partition
and R26's top into ``build/handoff/`` (21:30 to 21:39 UTC), each with its manifest
of SHA-256 sums. The first lines of the top's:

.. code-block:: text

   # goshenite_cor hand-off views written by make handoff from /work/main/build/goshenite_cor
   94636b4d08dc...  goshenite_cor.gds
   1097c7bf3ce5...  goshenite_cor.lef
   65d53ce9137e...  goshenite_cor.v
   66cf17c9b776...  goshenite_cor_SS.lib

The hand-off SDC sessions read the registers' mean clock arrival in
``func`` as 843.0 ps at SS and 516.5 ps at FF for ``core_clk`` and 178.2
and 105.4 ps for ``fab_clk`` at the top, and 469.8 and 283.4 ps in the
partition. Each level's ``func`` SDC, read alone in OpenSTA at SS with its
netlist and SPEF, gave no message: the top reads setup +13.3 ps and hold
+20.5 ps, the partition setup +23.0 ps. The pin order document was written
again from the final DEFs of R26 and R24 (``make pin-order TOP_RUN=R26
RX_RUN=R24``); the order is unchanged.

Full sign-off and own checks
----------------------------

The parts of ``make signoff`` were run on this build: ``make -k
signoff-goshenite_cor SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` (the
partition's run, then the top's; make found every stage current by its
stamps and ran no flow stage) and, beside it, ``make -k checks
CHECK_JOBS=2`` followed by ``make scan-check-cor_rx`` and ``make
scan-check-goshenite_cor`` on the final databases. Two earlier starts of
``make -k -j2 signoff`` and ``-j3`` were stopped after a few minutes, since
make had started the own checks and left the sign-off chain waiting for a
free slot.

.. code-block:: text

   cor_rx         SIGNOFF PASS, 28 passed (20:59 to 21:27 UTC, 10 jobs)
                  setup +23.0 ps, hold +2.5 ps, 122.46 mW, die 36,596 um2
   goshenite_cor  SIGNOFF OPEN, 28 passed, open: ir (21:27 to 23:47 UTC)
                  slack 30 of 30: setup +11.9 ps at SS, hold +3.9 ps at FF
                  electrical 13 of 13, drc 0 violations (654 of 3,266 windows,
                  568,170 stock markers in 15 rules not judged, 8,406 s),
                  lvs traced, gatesim 20 of 20, mutants 2 of 2, power 987.1 mW,
                  die 320,921 um2 within the goal, levels 1 of 1
                  ir OPEN: 9.56% on VDD, 7.72% on VSS (tool: row)

The own checks on the final databases:

.. code-block:: text

   reset_x        PASS  cor_rx and goshenite_cor, 600 cycles after reset
   conditions     PASS  12 of 12 partition runs, 10 of 10 top runs
   mutant proofs  PASS  issue_range and merge mutants
   cancel latency PASS  10,752 and 1,536 token reads, each written back 3 cycles later
   clock tree     FAIL  skew 76.0 ps at SS, 45.7 ps at FF (budget 43, 27); 3 SRAM leads outside
   utilization    PASS  51.7% of the partition's core
   SLVT share     PASS  7 of 63,385 (partition), 12 of 24,288 (top)
   withdrawn      PASS  no 256x64 SRAM in the partition's database and either netlist
   channels       PASS  partition and top (11.988 um and 4.140 um)
   flat timing    PASS  SS: setup +11.9 ps, hold +11.6 ps; FF: setup +187.4 ps, hold +2.5 ps
   scan flush     PASS  partition 4 chains, 4,742 cycles; top 34 chains, 80,641 flops, 10,142 cycles

IR drop on the final top (``make ir-map-goshenite_cor IR_CHECKPOINT=10_final``):
the same figures as R25's, 9.02% and 7.38% with each partition's load at
one node per pin, 0.97% on VDD and 1.43% on VSS with the load spread over
the M6 pins, within 2%.

The top reads SIGNOFF OPEN only because of its ir check, whose ``tool:``
row stands; ``--record`` renewed the top's figures in ``runs/signoff.csv``
(the partition's were unchanged).
