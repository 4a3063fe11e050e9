.. ============================================================================
.. r16_top_tree_corners.rst : top tree by corner, routed on final views
.. ============================================================================

=====================================================
R16 Top tree matched by corner, routed on final views
=====================================================

R15 showed the old tree running away on the routed partition's views and
the scan port nets losing time on M2 and M3. This run rebuilt the top
from synthesis with the new tree procedure (section 15 of the flow
document) and a resistance-aware global route, in a build of its own
with 8 threads.

.. code-block:: text

   goshenite_cor place   wns -35.1 ps  tns -66.8 ps  util 92.4%  cells 17,514
   goshenite_cor cts     wns -192.7 ps  tns -2,384.1 ps  hold ss +14.9  ff +12.6 ps
                         latency 778.4 ps  spread 53.1 ps  32 delay buffers  cells 22,391
   goshenite_cor groute  wns -125.3 ps  tns -728.5 ps  hold ss +11.1  ff +13.1 ps
                         before repair -121.9 ps  overflow 0  363,339 um  24.0 min
   goshenite_cor droute  wns -144.8 ps  tns -2,283.2 ps  hold ss +19.2  ff -0.3 ps
                         1 violation  311,204 um of wire  44.1 min

Tree
----

The port registers now sit within -27 and +18 ps of their mean at every
corner before repair (R15: up to +35 ps at FF), with 32 delay buffers
instead of 1,351 and 4,104 hold buffers instead of 4,867. The registers'
mean sits 404 to 429 ps after the partition pins at SS, against the
views' 392 ps, and 206 to 239 ps at FF against 245 ps.

Scan ports
----------

Only scan ports of ``func`` miss setup after routing. With the
resistance-aware route the wire from ``scan_in[14]`` to ``u_rx3`` took
208 ps after global route (R15: up to 400 ps), but the top's registers
now sit further after the partition pins, so the inputs lost what the
outputs gained. The worst slack of the paths into and out of each
partition after detailed routing (flow, extracted, SS) is given in the
following table.

========= =============== =============== =============== ===============
Partition Out, setup (ps) In, setup (ps)  Out, hold FF    In, hold FF
========= =============== =============== =============== ===============
``u_rx0`` +113.1          +54.9           +61.6           -0.3
``u_rx1`` -69.3           +33.8           +57.8           +13.8
``u_rx2`` -128.4          -28.9           +59.9           +18.3
``u_rx3`` -85.9           -123.3          +58.1           +30.1
``u_rx4`` +67.1           +75.0           +62.9           +21.3
``u_rx5`` -69.9           +47.1           +58.9           +9.7
``u_rx6`` -108.8          -78.0           +60.2           +19.0
``u_rx7`` -103.2          -144.8          +59.3           +23.2
========= =============== =============== =============== ===============

For ``u_rx2``, ``u_rx3``, ``u_rx6`` and ``u_rx7`` both directions miss,
so no skew of their clock pins can close them: the wire from the south
pins to the upper rows, 500 ps of port budget each way and the 5%
derates on 780 ps of latency leave too little of the cycle. Every miss
is on a scan port (``scan_in`` into a chain's first flop, a chain's last
flop to ``scan_out``).

Detailed route
--------------

The first detailed route ended with one short after 64 passes:

.. code-block:: text

   violation type: Short
     srcs: net:net2830 inst:u_rx3
     bbox = (356.2770, 408.7680) - (356.5620, 408.8000) on Layer M6

``net2830`` carries ``scan_in[1]`` of ``u_rx3``. The router ran it on M7
at x = 356.304 um, 0.26 um inside the partition's spine edge, and jogged
on M6 at y = 408.784 um into the partition's blockage to reach the next
M7 track. A second detailed route of the same database made the same
short. The top's detailed route now blocks M7 on a 0.6 um strip along
each partition's spine edge while it runs (``partition_edge_strip``), so
that every via stack lands in the spine, and the stage was run again
from the global route.

.. code-block:: text

   goshenite_cor droute  wns -144.2 ps  tns -2,326.0 ps  hold ss +19.1  ff -0.9 ps
                         DRC 0  311,207 um of wire  26.9 min

The route with the strips ended clean after five passes. Its stamps were
renewed by hand, since the change reaches only the detailed router: the
earlier stages' databases are those a clean ``make`` writes, and the
route stage was run alone from the global route. The partition-pin table
above is from the first route.

Final stage
-----------

The ECO stage's threshold swaps (196 cells) took setup from -144.2 to
-167.3 ps and hold at FF from -0.9 to -1.7 ps, so the top's final stage
starts from its routed database (``goshenite_cor_FINAL_SOURCE`` in the
Makefile). The final database has 22,575 cells, 0.6% of them SLVT, and
its GDS was written in 3 minutes. The scan flush through all 34 chains
of the final top passes (80,443 flops, 9,874 cycles), and the channel
and SLVT checks pass.

Sign-off
--------

The partition's sign-off run was repeated first, since the top's
``levels`` check reads it: SIGNOFF OPEN with 27 checks passing, slack
and electrical open on their pending rows, every figure as in R13.

The top's full sign-off run (``--record``, 10 cores) read:

.. code-block:: text

   FAIL  crossings    2 crossings with no [[crossing]] entry: u_sequencer.start_unseen_reg
                      (core_clk) to u_status_sync.u_sync_table_lock.meta_reg (fab_clk), ...
   FAIL  electrical   slew/func/SS: 60 pins over; worst u_spine.g_rx[7].sample_line[30]_reg/D
                      0.407 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.19039 ns, scan_in[31] to u_rx7/scan_in[3];
                      142 of 11776 endpoints miss
                      output_setup/func/SS: -0.083953 ns, u_rx2/scan_out[2] to scan_out[10]
                      hold/func/FF: -0.002251 ns, u_sequencer.phase[1]_reg/QN to
                      u_sequencer.smp_valid_reg/D; 1 of 11776 endpoints miss
   FAIL  ir           drop/VDD: 13.645 % (at most 2), 95.5 mV at u_rx3 (177.741, 400.137)
   PASS  lvs, clocks, macros, routing, placement, grid, gatesim, equiv, rtl,
         structure, mutants, coverage, bench, power, sdc, constrained, exceptions,
         parasitics, corners, size, goals
   ERROR drc          klayout exited with 1: ERROR: SignalException: SIGTERM
   OPEN  levels       build/signoff/cor_rx/report.json says OPEN
   SIGNOFF FAIL goshenite_cor (not signed off): 23 passed; failed: crossings, ir,
         drc, slack, electrical; open: levels

The drc check cuts the top into 672 windows. After 66 minutes at 10
cores, 150 of them had finished, so the whole deck would have needed
about three hours more than the session had; its remaining windows were
stopped, and sign-off reads the check as an error. The windows that
finished were not judged, and a top sign-off run must start early in a
session. The pending rows of this run's misses were written while it
ran, after it had read the list, so its verdict lists them as failed; a
run of slack, electrical and crossings alone on the new list is given
below. LVS passes: the top's wires no longer enter the partitions.

Of the 142 setup endpoints at SS, 121 are ``m_axis_tdata`` registers
behind ``m_axis_tready`` (worst -30.2 ps), 15 are ``scan_out`` and the
rest scan inputs and output FIFO control. The port registers now pass
the clock check at every corner (R14: 98.7 ps at FF against 50), every
switching port has its buffer, the reset pins' direct resets are listed
with their reason, and ``gatesim`` passes on the final netlist since the
bench moves ``rst_n`` a quarter period after the clock edge (R14: a race
between the bench and the netlist's flops at that edge).

The drop of 13.6% sits at the nodes where each partition's current enters
(the voltage report lists ``u_rx0`` to ``u_rx7`` at their centres on M1).
Each partition now counts with the 122.5 mW of its own sign-off run,
987 mW in all; R14 read 0.42% on the top's own 8 mW. Whether the top's
M7 straps feed the partitions' M6 pins widely enough was not traced.

Flat timing
-----------

The project's flat timing check (``make checks-flat``) linked the final
netlists of the top and all eight partitions with their SPEFs:

.. code-block:: text

   flat_timing slow: setup WNS -342.5 TNS -9069.9 ps, hold WNS 15.0 TNS 0.0 ps,
                     crossing setup -342.5 hold 15.0 ps FAIL
   flat_timing fast: setup WNS -141.2 TNS -341.7 ps, hold WNS -16.2 TNS -277.2 ps,
                     crossing setup -141.2 hold 18.9 ps FAIL

Flat, the scan inputs reach the chains' first flops 342.5 ps late at SS.
The hold misses at FF are ``m_axis_tdata`` outputs: the SDC counts port
delays from the mean clock arrival of all registers, which flat includes
the partitions' own, about 68 ps later than the top's at FF. Timed through
the partitions' functional pins only (scan pins left out, in a one-off
``sta`` session on the same netlists and SPEFs), the worst
setup path at SS flat is ``u_rx2/ro_valid_reg`` to
``u_spine.chain_data[375]_reg`` at +182.7 ps.

With the new pending list, a run of the three checks alone
(``--only slack,electrical,crossings``) reads:

.. code-block:: text

   SIGNOFF PARTIAL goshenite_cor (not signed off): 0 passed; open: crossings, slack, electrical

The ir and drc rows were not checked by a second run.
