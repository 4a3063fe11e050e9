.. ============================================================================
.. README.rst : run table of Goshenite-COR
.. ============================================================================

====
Runs
====

Every run that decided something has a record here. The runs are listed in
the following table. Slack is setup at SS with the 5% derates and ideal
clocks; hold, DRC and routed figures are given once the stage has run.

=== ================ ============== ========== ========== ======== ======== === =============================
Run Date             Design, stage  WNS (ps)   TNS (ps)   Hold     Overflow DRC Area
=== ================ ============== ========== ========== ======== ======== === =============================
R01 2026-12-19 23:25 cor_rx synth   n/a        n/a        n/a      n/a      n/a 72,679 cells, 9,120.9 um2
R02 2026-12-19 23:55 cor_rx gplace  stopped    stopped    n/a      not run  n/a 311 x 92 um, 86% of free area
R03 2026-12-20 00:30 cor_rx place   -512.3     -143,733.7 not run  2,993    n/a 74,829 cells, 47.7%
R04 2026-12-20 01:08 cor_rx place   +47.1      0.0        not run  not run  n/a 62,921 cells, 43.4%
R05 2026-12-20 01:10 RTL timing     +383 unpl. n/a        n/a      n/a      n/a 56,127 cells at synthesis
R06 2026-12-20 01:31 cor_rx place   +13.3      0.0        not run  0        n/a 56,417 cells, 46.0%
R07 2026-12-20 01:51 top place      +17.2      0.0        not run  not run  n/a 16,880 cells, 92.2% of die
R08 2026-12-20 03:00 cor_rx groute  -7.1       -7.1       +7.2 FF  0        n/a 63,477 cells, 47.9%
R08 2026-12-20 04:38 cor_rx droute  +58.2      0.0        -5.0 FF  0        0   17,423 um2, 48% routed
R09 2026-12-20 06:10 cor_rx final   +57.7      0.0        +13.2 FF 0        40  64,365 cells, sign-off FAIL
R10 2026-12-20 06:58 cor_rx place   +67.4      0.0        not run  not run  n/a 57,007 cells, 48.38%, scan
R10 2026-12-20 07:30 cor_rx groute  +0.7       0.0        +5.5 FF  0        n/a 63,626 cells, 50.68%
R10 2026-12-20 08:18 cor_rx droute  -3.0       -3.0       -4.3 FF  0        0   633,100 um of wire
R11 2026-12-20 09:58 cor_rx signoff -3.0       -3.0       -4.3 FF  0        0   63,626 cells, 50.68%
R11 2026-12-20 10:32 cor_rx signoff -3.0       -3.0       -4.3 FF  0        0   SIGNOFF OPEN, 27 checks pass
R12 2026-12-20 07:49 top cts        -0.8       -1.5       -29.3 FF not run  n/a 24,078 cells, 92.62%
R12 2026-12-20 08:53 top groute     -9.7       n/a        -36.2 FF 9        n/a repair stopped on overflow
R12 2026-12-20 10:10 top groute     -31.9      -232.4     -26.4 FF 0        n/a 24,767 cells, droute stopped DRT-0073
R13 2026-12-20 12:25 cor_rx droute  -3.0       -3.0       -4.3 FF  0        0   R10 repeated on a new machine
R13 2026-12-20 15:19 cor_rx eco     stopped    stopped    n/a      0        n/a 1,082 route violations, DRT-1231
R13 2026-12-20 15:36 cor_rx eco     +16.0      0.0        -3.2 FF  0        0   186 threshold swaps, no new wire
R14 2026-12-20 13:35 top cts        -202.1     -18,918.3  +11.5 FF not run  n/a 23,924 cells, early views
R14 2026-12-20 14:09 top groute     -55.5      -160.7     -14.1 FF 0        n/a 24,312 cells, 33.9 min
R14 2026-12-20 14:46 top droute     -141.1     -445.1     -36.0 FF 0        0   302,655 um of wire, 36.8 min
R15 2026-12-20 17:19 top cts        -134.3     -12,624.9  +13.2 FF not run  n/a 24,584 cells, 1,351 delay buffers
R15 2026-12-20 17:55 top groute     -175.2     -711.0     -3.3 FF  0        n/a 24,823 cells, final views
R15 2026-12-20 18:27 top droute     -216.2     -2,033.8   -31.7 FF 0        0   311,268 um of wire, 31.8 min
R16 2026-12-20 18:20 top cts        -192.7     -2,384.1   +12.6 FF not run  n/a 22,391 cells, 32 delay buffers
R16 2026-12-20 18:44 top groute     -125.3     -728.5     +13.1 FF 0        n/a 22,575 cells, resistance-aware
R16 2026-12-20 19:29 top droute     -144.8     -2,283.2   -0.3 FF  0        1   one short into u_rx3, 44.1 min
R16 2026-12-20 20:10 top droute     -144.2     -2,326.0   -0.9 FF  0        0   M7 edge strips, 311,207 um
R16 2026-12-20 21:56 top signoff    -190.4     n/a        -2.3 FF  0        n/a SIGNOFF FAIL, 23 pass, drc stopped
R17 2026-12-20 22:42 top place      +98.1      0.0        not run  not run  n/a 18,548 cells, RTL changes
R17 2026-12-20 22:50 top cts        +15.2      0.0        +13.8 FF not run  n/a 23,553 cells, 32 delay buffers
R17 2026-12-20 23:56 top groute     +2.4       0.0        -2.2 SS  0        n/a 23,641 cells, 58.5 min
R17 2026-12-21 00:00 top droute     stopped    stopped    n/a      n/a      n/a DRT-0222 on a dangling buffer
R18 2026-12-20 23:38 top place      +77.2      0.0        not run  not run  n/a 18,450 cells, new pins and grid
R18 2026-12-20 23:43 top cts        +14.2      0.0        +12.9 FF not run  n/a 23,472 cells, 33 delay buffers
R18 2026-12-21 00:58 top groute     +8.7       0.0        +8.9 FF  0        n/a 23,921 cells, 75.0 min
R18 2026-12-21 01:43 top droute     +14.4      0.0        n/a      0        0   305,408 um, 35.5 min, 8 threads
R18 2026-12-21 01:50 top final      -4.9       -9.2       -2.0 FF  0        0   extraction by corner, GDS
R18 2026-12-21 04:27 top signoff    -5.4       n/a        -2.0 FF  0        0   SIGNOFF OPEN, 25 pass
R19 2026-12-21 05:29 cor_rx place   +129.1     0.0        not run  not run  n/a 56,899 cells, 49.6%, 347.544 um
R19 2026-12-21 07:37 cor_rx cts     +17.2      0.0        +7.6 FF  not run  n/a 63,145 cells, spread 27.5 ps
R19 2026-12-21 07:42 cor_rx groute  +8.2       0.0        +6.1 FF  0        n/a 63,342 cells, 51.7%
R19 2026-12-21 08:28 cor_rx droute  +23.3      0.0        -0.1 FF  0        0   611,724 um, 46.8 min
R19 2026-12-21 09:40 cor_rx eco     +23.3      0.0        +5.2 FF  0        0   25 cells added, 50 nets rerouted
R19 2026-12-21 09:50 cor_rx final   +23.3      0.0        +5.2 FF  0        0   63,367 cells, 51.7%, GDS
R20 2026-12-21 05:57 top cts        +23.9      0.0        +12.8 FF not run  n/a 23,661 cells, trial on R13 views
R20 2026-12-21 07:17 top groute     +3.7       0.0        -8.6 FF  0        n/a 23,815 cells, 32.8 min
R20 2026-12-21 08:53 top groute     +17.6      0.0        +8.2 FF  0        n/a new grid offsets, 32.3 min
R20 2026-12-21 08:54 top droute     stopped    stopped    n/a      n/a      n/a DRT-0073, abstract from placement
R21 2026-12-21 07:27 top eco        -4.8       -8.9       +0.8 FF  0        0   R18 copy, 80 cells, 28 min
R22 2026-12-21 12:30 cor_rx eco     +23.0      0.0        +2.5 FF  0        0   43 cells, 3 clock leaf twins
R22 2026-12-21 12:37 cor_rx final   +23.0      0.0        +2.5 FF  0        0   63,385 cells, 51.67%, GDS
R22 2026-12-21 13:11 cor_rx signoff +23.0      n/a        +2.5 FF  0        0   SIGNOFF FAIL on the pending row
R23 2026-12-21 12:48 top place      +97.5      0.0        not run  not run  n/a 17,783 cells at synthesis
R23 2026-12-21 12:57 top cts        +20.7      0.0        +12.1 FF not run  n/a 23,864 cells, stopped at groute
R24 2026-12-21 15:16 cor_rx eco     +23.0      0.0        +2.5 FF  0        0   R22 repeated from synthesis
R24 2026-12-21 16:06 cor_rx signoff +23.0      n/a        +2.5 FF  0        0   SIGNOFF PASS, 28 checks pass
R25 2026-12-21 15:45 top place      +98.1      0.0        not run  not run  n/a 18,666 cells, 707.076 um wide
R25 2026-12-21 15:53 top cts        +20.7      0.0        +12.1 FF not run  n/a 23,864 cells, spread 100.0 ps
R25 2026-12-21 16:15 top groute     -6.3       -9.1       +4.3 FF  0        n/a 24,043 cells, 179 delay cells, 4.3 min
R25 2026-12-21 16:45 top droute     -13.9 ext. n/a        -20.7 FF 0        0   302,187 um, 31.0 min
R25 2026-12-21 18:57 top eco        +6.2       0.0        +3.7 FF  0        0   204 cells, 7 slew pins, 55.0 min
R25 2026-12-21 19:04 top final      +6.2       0.0        +3.7 FF  0        0   24,247 cells, GDS, flat timing pass
R25 2026-12-21 19:12 top signoff    +12.0      n/a        +3.7 FF  0        n/a slack, electrical alone; 9 slew pins
R26 2026-12-21 20:43 top slew       +5.5       0.0        +3.9 FF  0        0   2 rounds, 41 buffers, 0 slew pins
R26 2026-12-21 20:49 top final      +5.5       0.0        +3.9 FF  0        0   24,288 cells, GDS
R26 2026-12-21 20:52 top signoff    +11.9      n/a        +3.9 FF  0        n/a slack, electrical alone; both pass
R24 2026-12-21 21:27 cor_rx signoff +23.0      n/a        +2.5 FF  0        0   SIGNOFF PASS again, 28 checks
R26 2026-12-21 23:47 top signoff    +11.9      n/a        +3.9 FF  0        0   SIGNOFF OPEN, 28 pass, ir open
R27 2026-12-22 01:49 cor_rx final   +23.0      0.0        +2.5 FF  0        0   from empty; same database as R24
R27 2026-12-22 02:27 cor_rx signoff +23.0      n/a        +2.5 FF  0        0   SIGNOFF PASS, lock not compared
R27 2026-12-22 03:58 top final      +5.5       0.0        +3.9 FF  0        0   same database as R26
R27 2026-12-22 04:46 checks         n/a        n/a        n/a      n/a      n/a all pass but clock tree; scan flushes
R28 2026-12-22 04:11 cor_rx skew    +3.9       0.0        -6.1 FF  0        0   2 rounds, 30 cells; 37.5/24.4 ps skew
R28 2026-12-22 04:43 cor_rx final   +3.9       0.0        +5.8 FF  0        0   hold pass 96 cells; not released
R27 2026-12-22 06:46 cor_rx signoff +23.0      n/a        +2.5 FF  0        0   SIGNOFF PASS, 28 checks, lock compared
R27 2026-12-22 08:24 top ir map     n/a        n/a        n/a      n/a      n/a 0.97% / 1.43% spread; 9.02% at one node
R27 2026-12-22 09:35 top signoff    +11.9      n/a        +3.9 FF  0        n/a SIGNOFF OPEN, 28 pass, ir open; release 1.0
R29 2026-12-22 12:50 cor_rx final   +3.9       0.0        +5.8 FF  0        0   from empty; figures as R28
R29 2026-12-22 13:39 top final      +0.6       0.0        +5.5 FF  0        0   24,263 cells, on R28's partition views
R29 2026-12-22 14:27 top ir map     n/a        n/a        n/a      n/a      n/a 0.97% / 1.42% spread; 9.01% at one node
R29 2026-12-22 15:45 checks         n/a        n/a        n/a      n/a      n/a all pass, clock tree too; scan flushes
R29 2026-12-22 15:45 top signoff    +0.7       n/a        +5.6 FF  0        n/a SIGNOFF OPEN, 27 pass, ir open; release 1.1
R29 2026-12-22 15:50 cor_rx signoff +3.9       n/a        +5.8 FF  0        0   SIGNOFF PASS, 29 checks, lock compared
R30 2026-12-22 22:58 cor_rx final   +3.9       0.0        +5.8 FF  0        0   from empty at 510c978; as R29
R30 2026-12-22 23:58 top final      +0.6       0.0        +5.5 FF  0        0   as R29; worst paths read
R31 2026-12-22 22:45 cor_rx skew    +28.3      0.0        -4.5 FF  0        0   floor 20 ps; skew 45.3/31.8, over
R32 2026-12-22 23:19 cor_rx skew    +10.4      0.0        -4.5 FF  0        0   floor 10 ps; skew 36.3/24.8 ps
R32 2026-12-22 23:36 cor_rx final   +10.4      0.0        +6.0 FF  0        0   74 hold cells; clock tree PASS
R33 2026-12-22 23:56 top groute     +2.7       0.0        +13.6 FF 0        n/a second match; 567 hold cells, stopped
R34 2026-12-23 00:33 top groute     +4.6       0.0        +3.5 FF  0        n/a on R32's views; 164 hold cells
R34 2026-12-23 01:07 top eco        +5.5       0.0        +4.5 FF  0        0   3 input registers one buffer later
R34 2026-12-23 01:22 top final      +21.5      0.0        +4.2 FF  0        0   24,411 cells; flat +9.7 / +4.2 ps
R35 2026-12-23 02:30 top final      +11.9      0.0        -2.8 FF  0        0   committed flow; hold miss
R35 2026-12-23 03:19 top signoff    -0.6       n/a        -2.8 FF  0        n/a timing only: slack, clocks fail
R36 2026-12-23 03:02 top slew_r0    +11.9      0.0        +2.1 FF  0        0   hold in the rounds; 3 cells
R37 2026-12-23 03:37 top slew_r0    +25.3      0.0        +2.0 FF  0        0   clock slew TT, port paths
R37 2026-12-23 03:47 top signoff    +21.2      n/a        +2.0 FF  0        n/a timing only: PASS, clocks PASS
R37 2026-12-23 03:56 checks         +9.6       n/a        -4.3 SS  n/a      n/a flat check FAIL, partition-launched hold
R38 2026-12-23 04:08 top slew_r0    +25.1      0.0        +2.0 FF  0        0   partition-launched hold; 51 cells
R38 2026-12-23 04:19 top signoff    +21.2      n/a        +2.0 FF  0        n/a timing only: PASS; flat PASS
R39 2026-12-23 04:33 cor_rx final   +10.4      0.0        +6.0 FF  0        0   from empty; figures as R32
R39 2026-12-23 05:03 cor_rx signoff +10.4      n/a        +5.9 FF  0        0   SIGNOFF PASS, 28 checks, lock compared
R39 2026-12-23 05:31 top final      +25.1      0.0        +2.0 FF  0        0   24,433 cells; one slew round
R39 2026-12-23 05:57 handoff        +21.2      n/a        +2.0 FF  n/a      n/a SDC = sign-off, models PASS
R39 2026-12-23 06:52 top signoff    +21.2      n/a        +2.0 FF  0        n/a SIGNOFF FAIL: crossings config entry
R39 2026-12-23 07:41 top signoff    +21.2      n/a        +2.0 FF  0        n/a SIGNOFF OPEN, 28 pass; release 1.2
R40 2026-12-23 19:03 cor_rx final   +13.2      0.0        +6.0 FF  0        0   SRAM hold 55 ps; skew 45.3 ps
R40 2026-12-23 19:30 cor_rx signoff +13.2      n/a        +6.0 FF  0        0   SIGNOFF PASS, 28 checks, lock compared
R40 2026-12-23 20:05 top slew_r0    -4.6       -12.7      +4.3 FF  0        0   stopped: stream outputs' setup
R40 2026-12-23 20:45 top final      +10.7      0.0        +4.2 FF  0        0   24,413 cells; 24 SLVT swaps
R40 2026-12-23 21:20 handoff        +10.8      n/a        +4.2 FF  n/a      n/a models PASS
R40 2026-12-23 22:18 top signoff    +10.8      n/a        +4.2 FF  0        n/a SIGNOFF OPEN, 28 pass; release 1.3
R41 2026-12-24 01:54 cor_rx final   +14.6      0.0        +6.0 FF  0        0   skew 35.1 and 27.4 ps, check FAIL
R42 2026-12-24 02:22 cor_rx final   +14.6      0.0        +6.0 FF  0        0   skew 35.4 and 27.4 ps, check FAIL
R42 2026-12-24 03:29 top final      -4.2       -17.0      +5.0 FF  0        0   top not signed off (stopped)
R43 2026-12-24 03:18 cor_rx final   +14.5      0.0        +6.0 FF  0        0   skew 37.6 and 25.3 ps, check PASS
R43 2026-12-24 03:47 cor_rx signoff +14.5      n/a        +6.0 FF  0        0   SIGNOFF PASS, 28 checks, lock compared
R43 2026-12-24 04:26 top slew_r0    -25.3      -375.9     +1.4 FF  0        0   stopped: BUFx4 on the read select
R43 2026-12-24 04:48 top final      +33.7      0.0        +1.4 FF  0        0   flat check FAIL: -4.2 ps hold
R43 2026-12-24 05:12 top final      +33.7      0.0        +1.4 FF  0        0   24,618 cells; BUFx12, boundary hold
R43 2026-12-24 05:32 handoff        +29.9      n/a        +1.4 FF  n/a      n/a models PASS
R43 2026-12-24 06:12 top signoff    +29.9      n/a        +1.4 FF  0        n/a SIGNOFF OPEN, 28 pass; release 1.4
=== ================ ============== ========== ========== ======== ======== === =============================

Each run has a record of its own, titled by its run number:

- R01 First synthesis and the choice of LANES
- R02 Global placement in the plan's outline
- R03 First placed partition (64 lanes)
- R04 Partition placed at 48 lanes
- R05 RTL pipelining for the paths of R03
- R06 Partition placed on the pipelined RTL
- R07 Top placed with partition views
- R08 Partition clock tree and global route
- R09 First full sign-off run of the partition
- R10 Partition with scan chains, placed to route
- R11 Partition ECO, final database and sign-off run
- R12 Top with scan, clock tree and global route
- R13 Partition rebuilt, threshold swaps and routed ECO
- R14 Top pin access, clock tree and routing on early views
- R15 Top on the routed partition's views, first tree
- R16 Top tree matched by corner, routed on final views
- R17 Top with three RTL changes, placed and globally routed
- R18 Top with three RTL changes, south pins and denser M8 and M9, to GDS
- R19 Partition at the 52% outline with planned trees
- R20 Top at the 52% outline, a trial on R13's views
- R21 Top routed ECO and flat timing on R18
- R22 Partition ECO for the register clock slew at TT
- R23 Top on R22's views, stopped by a restart of the machine in global
  route (no record of its own: its figures are in this table)
- R24 Partition rebuilt from synthesis on a new machine
- R25 Top at the 52% outline on the partition of R24
- R26 Top: slew rounds on R25's routed ECO, and the full sign-off
- R27 Release run for release 1.0, from an empty build folder
- R28 Partition: register skew rounds on the routed database
- R29 Release run for release 1.1, from an empty build folder
- R30 Release 1.1's flow rebuilt as a reference, and its worst paths read
- R31 and R32 Partition skew rounds with a setup floor (one record)
- R33 to R38 Top on R32's partition, with its input registers at the mean,
  and hold, clock slew and port paths in the slew rounds (one record)
- R39 Release run for release 1.2, from an empty build folder
- R40 Release run for release 1.3, from an empty build folder
- R43 Release run for release 1.4, with the skew round attempts R41 and
  R42 (one record)
- Latency and throughput on the rebanked RTL and netlists, a bench run on
  the netlists of R13 and R18 without a run number of its own

RTL freeze
==========

The RTL was frozen at the commit that records R11. Its last changes
answered the second design review and reset ``m_axis_tlast``. R16 then
called for three changes to the top's RTL after the freeze (a registered
``TABLE_LOCK``, two output slots behind ``m_axis_tready``, a scan pipeline
flop at each end of every partition chain), which R17 and R18 carry. They
are RTL changes that make rebuilds from synthesis on, not ECOs, and the
RTL is frozen again at commit 3efa301. Release 1.3 changes the top's RTL
for three faults against the interface specification (R40), and the RTL
is frozen at commit ed16593. The partition's RTL is unchanged.
