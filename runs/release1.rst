.. ============================================================================
.. release1.rst
.. Run record of release 1.0
.. ============================================================================

===============================================
Run release1: release 1.0 from a clean checkout
===============================================

1 Setting
=========

Release 1.0 was built by one command, ``make signoff`` with no arguments, in
a fresh clone of commit 0cbca75 whose ``build`` folder was a link to an empty
folder. That commit holds the RTL of commit 42cec44 and the flow of commit
6744a38, the flow of run close13, with the thread counts pinned: 8 threads
from synthesis to the shift-mode hold repair on the tree stage, 12 from
global routing to the GDS, 12 jobs for the full sign-off run, and the own
checks two at a time. Nothing else ran on the machine during the flow
stages but short report sessions of 2 threads. The run started at 07:05:07
UTC and was timed with ``/usr/bin/time -v``.

.. code-block:: text

   git clone <repository> release && cd release
   ln -s /var/cache/ernak_release build
   /usr/bin/time -v make signoff
   signoff run signoff/ernak_mgs.toml --release -j 9 --out build/signoff/release
   signoff run signoff/ernak_mgs.toml --only bench,size,placement,routing,power,timing \
     --record -j 4 --out build/signoff/record

The release and record runs were started on the same database once the full
sign-off run of ``make signoff`` had passed, beside its own checks. The
record run worked in a second clone of the same commit whose ``build`` link
named the same folder, so that the figure file that it writes could not
change what the release run compared against.

2 Stages
========

The wall time and peak memory of each stage are listed below. ORFS reports
both for its own steps. The project's own steps (shift-mode hold repair,
global-route shift repair and ECO) and the sign-off stages were sampled
every 15 s from the resident memory of the run's processes. The shift-hold
repair on the tree stage ended before sampling began.

.. table:: Stages of release 1.0

   ===========================  ========  ============  ===============
   Stage                        Threads   Wall time     Peak memory
   ===========================  ========  ============  ===============
   Synthesis                    8         4 min 15 s    1.2 GB
   Floorplan                    8         2 min 29 s    1.2 GB
   Placement                    8         12 min 42 s   2.0 GB
   Clock tree                   8         14 min 50 s   2.0 GB
   Shift-mode hold, tree stage  8         1 min 57 s    not sampled
   Global route                 12        12 min 55 s   2.8 GB
   Shift-mode hold, global      12        3 min 15 s    2.4 GB
   route
   Detailed route               12        58 min 23 s   30.5 GB
   Fill cells                   12        25 s          1.1 GB
   ECO on the routed database   12        70 min 7 s    34.2 GB
   Final (fill, report, GDS)    12        7 min 19 s    3.3 GB
   Full sign-off run            12 jobs   40 min        20.1 GB
   Own checks and self-tests    2 x 2     50 min 25 s   3.7 GB
   ===========================  ========  ============  ===============

The flow took 3 h 9 min from synthesis to GDS, of which detailed routing and
the ECO, most of it a second routing, took 2 h 8 min. ``make signoff`` ended after 4 h 39 min 57 s with exit
status 0, and its largest process held 34.3 GB (the ECO).

3 Repeatability
===============

Every database of the release run was compared with run close13's. The
placed, tree-stage, shift-hold, routed and ECO databases and the final
database, DEF, netlist, SDC and scan-chain file are equal byte for byte. The
SPEF differs only in its date line, and the GDS only in the time stamps of
its library and structure records. The global-route database differs in a
few bytes of one internal list, while its instances, masters, locations,
orientations, nets, connections and guide counts are equal, its log is equal
line for line, and the routed database that follows it is equal byte for
byte.

The full sign-off run of release 1.0 measured 95 figures. All equal those of
run close13's sign-off run except the RTL simulation time (35.3 s against
21.5 s, wall time). Its items differ only in the paths of their report
folders. The main figures are listed below.

.. table:: Release 1.0 against run close13

   ========================================  ==================  ==================
   Figure                                    close13             release 1.0
   ========================================  ==================  ==================
   Setup slack, mode func, SS                +20.1 ps            +20.1 ps
   Hold slack, mode func, SS / TT / FF       +30.1 / +16.9 /     +30.1 / +16.9 /
                                             +5.2 ps             +5.2 ps
   Hold slack, mode shift, SS / TT / FF      +5.1 / +5.0 /       +5.1 / +5.0 /
                                             +2.2 ps             +2.2 ps
   Cells, synthesis / routed                 87,928 / 91,801     87,928 / 91,801
   Standard-cell area                        12,253.7 um2        12,253.7 um2
   Wire length                               356,565 um          356,565 um
   Power at the workload, TT                 66.41 mW            66.41 mW
   Static IR drop, VDD / VSS                 2.06 / 2.80%        2.06 / 2.80%
   RTL registers proved                      11,851 of 11,857    11,851 of 11,857
   Mutants caught                            28 of 30, 19 of 20  28 of 30, 19 of 20
   Coverage, lines / branches                99.9 / 99.6%        99.9 / 99.6%
   Hold buffers                              1,635, 0.97%        1,635, 0.97%
   core_clk insertion / skew, SS             285.6 / 63.2 ps     285.6 / 63.2 ps
   Worst clock-tree slew, SS                 52.9 ps             52.9 ps
   SRAM lead at FF                           21.7 to 37.2 ps     21.7 to 37.2 ps
   SLVT share, routed utilization            20.5%, 55.7%        20.5%, 55.7%
   ========================================  ==================  ==================

4 Verdicts
==========

The full sign-off run of ``make signoff`` passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 661 s
   PASS  ir           2 of 2 items passed, 1862 s
   PASS  drc          3 of 3 items passed, 2180 s
   PASS  rtl          7 of 7 items passed, 2407 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ernak_mgs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks and their self-tests passed. Their reports (clock, hold
buffers, shift-mode risk, cells) equal those of run close13 apart from the
database paths in their headers.

.. code-block:: text

   XCHECK PASS reset: no unknown control output after reset, 2684 core_clk cycles simulated
   SCAN PASS 16 chains, 11811 flops, 878 shift cycles, flop counts by clock and chain ends match
   CLOCK PASS modes func shift, corners SS TT FF
   RISK PASS no negative hold slack on scan hops or SRAM inputs at FF, corners SS TT FF
   CELL PASS SLVT 20.5% of 91801 standard cells, utilization 55.7%
   HOLD PASS 1635 hold buffers, 119.19 um2, 0.97% of the standard-cell area
   PASS: utilization at the floorplan 54.2% (cells 11710 um2, macros 8086 um2, core less keep-out 36544 um2), target 54% +/- 1 points
   PASS: 16 scan chains, each within one clock, none ending on a first stage
   SELFTEST PASS
   SCAN SELFTEST PASS the clean inputs pass and the cut hop, wrong lengths and swapped chains fail
   XCHECK SELFTEST PASS: the check fails with core_rst_n held high and with the ring reset cut

``signoff run --release`` on the same database passed under the release
bars in 51 min 30 s on 9 jobs, beside the own checks and the record run.
Its figures equal those of the full run except the RTL simulation time.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2789 s
   PASS  mutants      2 of 2 items passed, 2953 s
           note: not a full proof: 6 of 36518 compare points rest on 20000 random cycles (u_core_registers.taken_address[5], u_core_registers.taken_address[6], u_core_registers.taken_address[7] and 3 more)
   figures: bench_restore_cycles=134 bench_window_cycles=23624 synth_cells=87928 die_area_um2=38824 core_area_um2=37120 cell_area_um2=12254 wire_length_um=3.5657e+05 power_mw=66.414 period_ns=0.9042 setup_slack_ns=0.020149 hold_slack_ns=0.002176 timed_endpoints=61038 exceptions=13 excepted_endpoints=814 max_delays_ns=16.904
   SIGNOFF PASS ernak_mgs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record run wrote the release figures to ``runs/signoff.csv`` (15
figures, ``SIGNOFF PARTIAL``, as for any run with ``--only``). The file had
held run close12's figures, which the release figures met within the 2%
tolerance of the record check.

5 Hand-off
==========

``make views`` wrote the views from the release database and read each one
back, and ``make alignment`` wrote the cross-tree slacks and the windows of
the clock pins. Both ran from the project's scripts at commit 0cbca75 and
later, with VIEW_SOURCE and CHECK_DB naming the release results. The
integration notes give their figures. The layout picture rendered from the
release DEF equals the committed one byte for byte.

.. code-block:: text

   READ PASS outline GDS 227.520 x 170.640 um, LEF 227.520 x 170.640 um
   READ PASS PLL keep-out (0 to 26.16 um) empty below M6: 0 GDS shapes or cells, 0 LEF obstructions
   READ PASS SS, TT and FF have the same arcs
   READ PASS netlist 91813 instances, 12 SRAM macros
   READ PASS views in /var/cache/release_logs/views, records in /var/cache/release_logs/views/read
   ALIGN DONE 6 sessions, 9 windows, report /var/cache/release_logs/align/clock_alignment.txt

6 Open and unchecked
====================

- Survivor 19 of the mutant draw is still counted by the sign-off mutant
  check, with its own test (``make lane-gates``) and no proof.
- The ring_clk tree leads core_clk by 15.7 ps at FF, against the 5 ps aimed
  at and the 10 ps match of the specification. The flow was left as it is.
- The thinnest hold margins are on input ports at FF (+2.2 ps in mode
  shift, +5.2 ps in mode func).
- The ECO routed the whole design again (70 min) for 12 hold buffers and
  one slew repair.
- Six registers of the RTL comparison rest on random cycles, not proof.
- The region table of the specification's floorplan section and the placed
  density map were not read again from this run.
- The GDS was compared with run close13's record by record, without time
  stamps. The release GDS itself passed DRC and LVS in both sign-off runs.
