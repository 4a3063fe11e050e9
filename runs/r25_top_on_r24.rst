.. ============================================================================
.. r25_top_on_r24.rst : top rebuilt at the 52% outline on the partition of R24
.. ============================================================================

=======================================================
R25 Top at the 52% outline on the partition of R24
=======================================================

The top was rebuilt through make from synthesis on R24's signed-off
partition views, at the outline of two 347.544 um columns and the 12 um
spine (707.076 x 453.87 um, 320,921 um2), with its stages at 4 threads and
its detailed route at 8. Its global route now has a script of its own
(``flow/route_global_top.tcl``, flow document, section 15), and its ECO
makes delay cells smaller on setup misses (section 16).

Global route: trials on early views
-----------------------------------

Before R24's views existed, the top was run to global route in a separate
worktree on views written from R24's placed partition with ideal clocks
(``ABSTRACT_SOURCE=5_place``). The trials mended the script, not the
design:

.. code-block:: text

   trial 1  stopped: endpoint_slack not defined (flow/vt_swap.tcl not sourced)
   trial 2  stopped after 6 minutes: each insert_buffer on global-route
            parasitics closed an incremental parasitics update that legalized
            the whole top and rerouted (3 of 202 delay cells placed)
   trial 3  cells inserted on placement estimates, one reroute a round:
            after global route  setup ss +22.9  hold ss -4.3  hold ff +0.3 ps
            round 0  202 endpoints, 202 delay cells  -> setup +7.2  hold ff -6.2 ps
            round 1  1 endpoint, 1 delay cell       -> hold ss +12.8  hold ff +3.8 ps
            stage 6.2 minutes

The stopped trial on R19's views in the previous session had spent over
90 minutes in the resizer's hold repair.

Stages
------

.. code-block:: text

   goshenite_cor synth      17,783 cells, 5,793 flops, 8 partitions
   goshenite_cor floorplan  wns +167.9 ps  util 92.4%  18,200 cells
   goshenite_cor gplace     wns +97.5 ps   9.2 min
   goshenite_cor place      wns +98.1 ps   18,666 cells
   goshenite_cor cts        wns +20.7 ps  hold ss +16.2  ff +12.1 ps  23,864 cells
                            latency 814.4 ps  spread 100.0 ps  35 delay buffers  7.8 min
   goshenite_cor groute     after global route: setup ss +8.2  hold ss -29.0  hold ff +4.4 ps
                            (first attempt stopped after 25 minutes in the design repair
                            on global-route parasitics, see below)
                            round 0: 178 delay cells  round 1: 1 delay cell
                            wns -6.3 ps (TNS -9.1)  hold ss +0.6  ff +4.3 ps  overflow 0
                            24,043 cells  354,054 um  4.3 min

The first global route on R24's views spent 25 minutes in the design
repair, which on global-route parasitics also rerouted after each
repeater it sized, and was stopped. The design repair now runs on
placement estimates, with one reroute after it, and the setup repair only
on a setup miss.

The setup miss after global route is ``m_axis_tready`` into the output
slots' read select (-6.3 ps at SS): the port's delays count from a
register at 901.7 ps (late derate), the read select is clocked at 788.4 ps
(early derate), and the input carries two ``HB4xp67`` cells from the tree
stage's hold repair (146 ps at SS) while its hold at FF keeps 33.0 ps.
The ECO now makes such cells smaller while the endpoints they drive keep
their hold margins.

Detailed route and ECO
----------------------

.. code-block:: text

   goshenite_cor droute     0 violations  302,187 um  31.0 min (8 threads)
   extracted, before the ECO: setup ss -13.9 ps  hold ss -7.2 ps  hold ff -20.7 ps
                              26 pins over the slew limit at SS

The routed tree clocked spine registers up to 131 ps after the loader's
registers at FF (clock spread 123.1 ps after detailed route against
100.0 ps at the tree stage), and 22 of the top's own endpoints missed hold
at FF, worst ``u_spine.cfg_data_line[11]_reg/D`` at -20.7 ps; 117 partition
inputs were under the 30 ps margin, worst -4.4 ps. Setup missed on
``m_axis_tready`` as at global route.

ECO attempts:

.. code-block:: text

   1  1 delay cell made smaller (hold3546, HB4 to HB3): setup ss +8.3 ps
      14 slew buffers, 121 delay cells on 117 partition inputs, 135 cells added,
      267 nets rerouted; one free site beside new cells
      stopped: DRT-1231 at u_out_fifo.g_entry[13].word[83]_reg/D
   2  as 1, and 69 delay cells on the 67 of the top's own endpoints under 5 ps,
      204 cells added, two free sites beside each (checked), 403 nets rerouted
      stopped: DRT-1231 at the same pin
   3  as 2, the route in sessions of its own, restarted with the named pin's
      net unrouted

The pin's net (``u_out_fifo.push_data[83]``) was not touched by the ECO,
and no new cell stood within two sites of the flop in attempt 2, so the
stop came from the router's pin access beside existing wiring, which the
partition's ECO had met before and handles by unrouting the named net in
a new session.

Between attempts 1 and 2 a change to ``flow/hold_cells.tcl``, which the
global route stage also reads, made make run global and detailed route
again. Both repeated their figures exactly.

Attempt 3 routed: its first route session stopped on DRT-1231 at the same
pin, unrouted ``u_out_fifo.push_data[83]`` and saved the database, and
the second session routed to 0 violations.

.. code-block:: text

   goshenite_cor eco  1 delay cell made smaller, 14 slew buffers, 121 delay cells on
                      117 partition inputs, 69 on 67 of the top's own endpoints
                      204 cells added, 403 nets rerouted (and 1 freed), 0 violations,
                      302,427 um, 55.0 min at 3 threads (two route sessions)
                      extracted: setup ss +6.2 ps  hold ss +17.6 ps  hold ff +3.7 ps
                      partition inputs under 30 ps: 0; the top's own targets: least
                      16.4 ps after the repair
                      7 pins over the slew limit at SS (26 before)

The slew pins left are the inputs of three of the new slew buffers
(478.4, 417.4 and 335.2 ps), each halfway along a scan pipeline net of
140 to 226 um whose first half the port's driver still cannot drive
within 320 ps, and four pins of the spine's configuration lines (329 to
337 ps). A buffer at a third of the length, or a stronger driver at the
port, is the next step; they stand in ``signoff/pending``.

Final stage and checks
----------------------

.. code-block:: text

   goshenite_cor final  extraction by corner: wns +6.2 ps  hold ss +17.6  ff +3.7 ps
                        24,247 cells  0 antenna nets  6.3 min; GDS written

Sign-off's slack, electrical and goals groups were run alone on the final
top (``signoff run signoff/goshenite_cor.toml --only slack,electrical,goals
-j 8``, 3 minutes), with the pending rows of R18:

.. code-block:: text

   FAIL  slack       30 of 32 items passed: setup +12.0 ps, hold +3.7 ps; the two
                     items that failed are the pending rows of R18's setup and hold
                     misses, under which nothing fails any more (removed)
   FAIL  electrical  7 of 13 items passed: slew 7 pins over 320 ps at SS, 2 at TT
                     and FF, worst eco_slew_37792/A (478.4, 423.0, 396.8 ps), the
                     input of the ECO's slew buffer on scan_pipe_in[23]
   ERROR goals       die_area_um2 and bench_cycles_per_sample are measured by
                     groups that this run left out
   figures: setup_slack_ns=0.012003 hold_slack_ns=0.003705
   SIGNOFF FAIL goshenite_cor (not signed off), a partial run

The slew row of ``signoff/pending`` now covers every corner. No full
sign-off run of R25 was made: the top's takes about two hours and twenty
minutes (R18), and this session ended first.

Own checks on the final top:

.. code-block:: text

   channels       PASS  8 macros, channels 11.988 um and 4.140 um, at most 12.0 um
   SLVT share     PASS  12 of 24,247 cells
   withdrawn      PASS  no 256x64 SRAM
   scan flush     PASS  34 chains, 80,641 flops, 10,142 cycles
   flat timing    PASS  SS: setup +12.0 ps, hold +9.0 ps; FF: setup +187.4 ps,
                        hold +2.5 ps; all eight partitions flat with their R24
                        netlist and SPEF, port delays from the top's own reference
                        (make check-flat-timing-slow, check-flat-timing-fast)

The flat check, which had failed on every earlier top (R18: -19.7 ps
setup at SS, -25.9 ps hold at FF), passes at both corners, so its pending
row is removed. Its hold at FF of +2.5 ps is the partition's own, which
the partition's sign-off reads the same.

IR drop on the final top (``make ir-map-goshenite_cor IR_CHECKPOINT=10_final``):

.. code-block:: text

   analysis, each partition's load at one node per pin:  VDD 9.02%, VSS 7.38% (limit 2%)
   own solve, the load spread over the M6 pins:          VDD 6.8 mV (0.97%), VSS 10.0 mV (1.43%)
                                                          within the limit of 2.0%
