.. ============================================================================
.. release11.rst
.. Run record of release 1.1
.. ============================================================================

=========================================
Run release11: release 1.1 laid out anew
=========================================

1 Setting
=========

Release 1.1 is the RTL of release 1.0 with the peak-list floor (register
PEAK_FLOOR) and two repairs. A report that the channel does not take (busy,
or ring_clk in reset) now passes its ABORTED bit on to the next report that
is sent, through a held flag in the report sender, where the search control
had cleared it after every report, sent or not. Both mode SDCs now derate the
SRAM setup and hold checks by 10%, as the flow did, where they had derated
only the SRAM delays. The floor had been made as ECO 1 on the routed database
of release 1.0 (*Run eco1: peak-list floor on release 1.0*). The repairs
needed another RTL and constraint change, so the whole block was laid out
again from the RTL, with the floorplan, pin, grid, clock and repair scripts of
release 1.0 and the same pinned thread counts.

The flow ran in a fresh clone of commit 3d98ea5 whose ``build`` folder was a
link to an empty folder, timed with ``/usr/bin/time -v``. Bench, coverage and
mutant runs of up to 4 jobs ran beside it, which changes no result of a
flow whose thread counts are pinned. Its sign-off found one setup miss and
one net that the SPEF reader could not read in full (section 3). The closing
stage that repairs both was added at commit c6235cb, and ``make flow-final``
then ran it and the final stage alone, every earlier stage being reused by its
key. A sign-off run with ``--record`` then wrote the figure file, and
``make signoff`` ran at commit 84c9cd0 in the same clone, again reusing every
stage. It failed one own check, the SRAM clock lead, so the closing stage
gained a step for it at commit 3f38ca8, and ``make signoff`` ran again there,
rebuilding the closing and final stages only.

.. code-block:: text

   git clone <repository> r11 && cd r11 && ln -s /var/cache/ernak_r11 build
   /usr/bin/time -v make flow-final                      # commit 3d98ea5
   git pull && make flow-final                           # commit c6235cb, closing stage
   signoff run signoff/ernak_mgs.toml --only bench,size,placement,routing,power,timing \
     --record -j 8 --out build/signoff/record            # second clone, same build folder
   git pull && /usr/bin/time -v make signoff             # commit 84c9cd0
   git pull && make flow-final && /usr/bin/time -v make signoff    # commit 3f38ca8

2 Stages
========

The wall time and peak memory of each stage are listed below, from the logs
of ORFS and of the project's own steps.

.. table:: Stages of release 1.1

   ===========================  ========  ============  ===============
   Stage                        Threads   Wall time     Peak memory
   ===========================  ========  ============  ===============
   Synthesis                    8         2 min 23 s    1.2 GB
   Floorplan                    8         1 min 58 s    1.2 GB
   Placement                    8         8 min 31 s    2.0 GB
   Clock tree                   8         10 min 49 s   2.0 GB
   Shift-mode hold, tree stage  8         1 min 27 s    not read
   Global route                 12        9 min 59 s    2.9 GB
   Shift-mode hold, global      12        1 min 19 s    not read
   route
   Detailed route               12        34 min 20 s   30.1 GB
   Fill cells                   12        20 s          1.1 GB
   ECO on the routed database   12        42 min 57 s   not read
   Final (fill, report, GDS)    12        3 min 39 s    3.4 GB
   Closing stage and final      12        5 min 34 s    3.3 GB
   Record run                   8 jobs    12 min 54 s   10.3 GB
   make signoff, commit         12 jobs,  28 min 57 s   10.3 GB
   84c9cd0 (sign-off run and    2 x 2
   own checks)
   Closing stage with the lead  12        7 min 3 s     3.3 GB
   step, and final
   make signoff, commit         12 jobs,  25 min 48 s   10.3 GB
   3f38ca8                      2 x 2
   ===========================  ========  ============  ===============

The flow took 1 h 59 min 11 s from synthesis to GDS, against 3 h 9 min for
release 1.0, because detailed routing converged in 34 min (58 min in release
1.0) and the ECO's second routing in 43 min (70 min). Its largest process
held 33.2 GB.

3 Closing stage
===============

The record run of the flow's first final database failed two items:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 1 of 92620 loaded nets have no or partial parasitics (unrouted or open?): ring_clk_root_grt_2
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.062141 ns (at least 0), state_out_ready to
                u_serving_state.u_output_buffer.out_data[33]$_DFFE_PP_/D; 26 of 24614 endpoints miss, by 0.7842 ns in all

The setup miss is on the input ``state_out_ready``, which enables the 64
data flops of the serving-state output buffer. The routed-database ECO works
in mode shift only, and earlier hold repair had put three hold buffers and
an input buffer on the port's stem, ahead of its fanout, for the short path
to the skid register. The long branch to the data flops then runs through
two NOR2x1 and two BUFx2 that each drive 7 to 20 loads, and at SS it ends
62.1 ps late. The capture clock of those flops is also 24 ps earlier than
the budget's reference register.

The net is the output of the second ring_clk root buffer that global routing
adds (``grt_post.tcl``), which gives the net the buffer's name. The SPEF
writer names the net's internal nodes NAME:N, and the reader takes each for
a pin N of the instance of that name, so the net was annotated in part. The
read-back of the hand-off views failed on the same net.

The closing stage (``flow/close.tcl``, run from ``flow/finish.mk`` between
the ECO and the final stage) renames every net that shares a name with an
instance (one net), extracts the ECO's database in a session of its own, and
swaps LVT and RVT cells on every mode-func path below 10 ps of setup at SS to
their SLVT twins, which keep footprint and pins, so no cell moves and no
wire changes. Hold buffers are never swapped, and the stage fails if the
worst hold slack of the session falls. One pass swapped 63 cells.

.. table:: Closing stage on its own extraction

   ==============================  ===========  ===========
   Figure                          Before       After
   ==============================  ===========  ===========
   Setup, mode func, SS            -60.8 ps     +21.1 ps
   Endpoints below 10 ps           26           0
   Worst hold in the session       +2.9 ps      +2.9 ps
   Cells swapped                   --           63
   ==============================  ===========  ===========

The stage's extraction read the worst path 1.3 ps better than sign-off did
(-60.8 against -62.1 ps), hence the 10 ps aim. After the stage, the record
run passed every item that it ran, with setup +21.1 ps at SS and the net
annotated in full.

The full sign-off run of ``make signoff`` on that database then passed, and
every own check passed but the clock report, which read the clock of
capture-store bank 0 leading its input registers by 14.2 ps at FF, under
the 15 ps floor of the clock-tree plan. Bank 0 shares its 74 input
registers with the other seven banks, and its own clock, which runs from the
pair's second gate through three BUFx8 repeaters, arrives 11 to 18 ps after
theirs. Every cell on that clock path is already SLVT. The closing stage
therefore delays the input registers instead: a macro whose lead, read on
the session's early arrivals, is under 12 ps gets the leaf buffers of its
input registers swapped to their LVT twins. The early arrivals put the lead
23 to 38% under the clock report's figures, and the floor of 12 ps takes
bank 0 (8.8 ps there) and no other macro (the next is 14.2 ps). The stage
swapped 13 leaf buffers (eleven BUFx8 and the two BUFx16f of the pair's
register gate), and the second run of the stage (commit 3f38ca8) took
7 min 3 s with the final stage.

.. table:: SRAM lead step, own clock report of a trial on the same database

   ==============================  ===========  ===========
   Figure                          Before       After
   ==============================  ===========  ===========
   Bank 0 lead at FF               14.2 ps      16.5 ps
   Bank 1 lead at SS               39.7 ps      45.1 ps
   core_clk skew at SS             60.8 ps      66.1 ps
   core_clk insertion at SS        285.4 ps     290.7 ps
   Worst hold in the session       +2.9 ps      +3.2 ps
   ==============================  ===========  ===========

4 Verdicts
==========

``make signoff`` at commit 3f38ca8 ended with exit status 0. The last lines
of its full sign-off run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1232 s
   PASS  gatesim      22 of 22 items passed, 1297 s
   PASS  mutants      2 of 2 items passed, 1355 s
   PASS  rtl          7 of 7 items passed, 1524 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ernak_mgs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks and their self-tests of the same run:

.. code-block:: text

   XCHECK PASS reset: no unknown control output after reset, 2684 core_clk cycles simulated
   SCAN PASS 16 chains, 11860 flops, 894 shift cycles, flop counts by clock and chain ends match
   CLOCK PASS modes func shift, corners SS TT FF
   RISK PASS no negative hold slack on scan hops or SRAM inputs at FF, corners SS TT FF
   CELL PASS SLVT 17.8% of 92855 standard cells, utilization 55.8%
   HOLD PASS 1915 hold buffers, 139.60 um2, 1.13% of the standard-cell area
   FLOORPLAN CHECK PASSED
   SELFTEST PASS
   SCAN SELFTEST PASS the clean inputs pass and the cut hop, wrong lengths and swapped chains fail
   XCHECK SELFTEST PASS: the check fails with core_rst_n held high and with the ring reset cut

The record check compared the run with the figure file that the record run
wrote on the database of the first closing stage. The lead step moved none
of its figures by more than 2%: hold 6.6 against 7.0 ps (the tolerance of a
slack is 2% of the period, 18 ps) and power 66.55 against 66.57 mW.

The bench runs at LANES 12 and 20 (``make bench-lanes``) passed on the same
RTL, 11 runs at each size, and the self-test saw ``report_abort`` fail at
both sizes on the report sender without its held flag:

.. code-block:: text

   BENCH LANES PASS 11 runs at 12 20 lanes
   BENCH LANES SELFTEST PASS 12: BENCH FAIL at 145417.240 ns, core cycle 160824: gap C: gap D: REPORT_STATUS 00002000, expected 00003000
   BENCH LANES SELFTEST PASS 20: BENCH FAIL at 145417.240 ns, core cycle 160824: gap C: gap D: REPORT_STATUS 00002000, expected 00003000

A release run on the same database at commit 0bdfb23 (``signoff run
signoff/ernak_mgs.toml --release -j 8``, 33 min, beside a CI dry run) ended
``SIGNOFF PASS ernak_mgs: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``. An earlier release run, on the database of the
first closing stage, was stopped when the lead step changed it.

The hand-off views of the final database were written and read back
(``make views``, READ PASS). Before the closing stage the same read-back had
failed on the net whose parasitics were read in part.

5 Figures against release 1.0
=============================

The main figures of release 1.1 are listed below beside those of run
release1.

.. table:: Release 1.1 against release 1.0

   ========================================  ==================  ==================
   Figure                                    release1            release11
   ========================================  ==================  ==================
   Setup slack, mode func, SS                +20.1 ps            +21.1 ps
   Hold slack, mode func, SS / TT / FF       +30.1 / +16.9 /     +30.2 / +15.2 /
                                             +5.2 ps             +7.0 ps
   Hold slack, mode shift, SS / TT / FF      +5.1 / +5.0 /       +16.2 / +10.9 /
                                             +2.2 ps             +6.6 ps
   Cells, synthesis / routed                 87,928 / 91,801     89,572 / 92,855
   Standard-cell area                        12,253.7 um2        12,312.4 um2
   Wire length                               356,565 um          360,408 um
   Power at the workload, TT                 66.41 mW            66.55 mW
   Static IR drop, VDD / VSS                 2.06 / 2.80%        2.05 / 2.78%
   RTL registers proved                      11,851 of 11,857    12,261 of 12,267
   Mutants caught                            28 of 30, 19 of 20  28 of 30, 19 of 20
   Coverage, lines / branches                99.9 / 99.6%        99.9 / 99.6%
   Hold buffers                              1,635, 0.97%        1,915, 1.13%
   core_clk insertion / skew, SS             285.6 / 63.2 ps     290.7 / 66.1 ps
   Worst clock-tree slew, SS                 52.9 ps             53.9 ps
   SRAM lead at FF                           21.7 to 37.2 ps     16.5 to 36.6 ps
   ring_clk ahead of core_clk, FF            15.7 ps             5.0 ps
   SLVT share, routed utilization            20.5%, 55.7%        17.8%, 55.8%
   ========================================  ==================  ==================

Mode shift gained most on hold. Its thinnest paths in release 1.0 ran from
the scan inputs to the chain heads, and the hold buffers behind the input
ports in mode shift number 807 now against 589 then. The ring_clk root chain
set on global-route wires landed 5.0 ps ahead of core_clk instead of
15.7 ps. The macro input hold is timed against 55 ps now and still keeps
+7.8 ps or more at FF in mode shift (``make shift-risk``).

6 Failed or unchecked
=====================

- ``make signoff`` did not run end to end from an empty folder at one
  commit. The flow ran from an empty folder at commit 3d98ea5, and the runs
  at commits c6235cb, 84c9cd0 and 3f38ca8 reused its stages up to the ECO
  by their keys (their inputs did not change between the commits).
- No second run was made, so the repeatability of this flow with the
  closing stage was not shown.
- Several pins of the west edge and two of the east edge moved along their
  edges against release 1.0 (by up to 11.3 um), because the pin placer
  sets their places from the placed cells.
- The lead step reads the lead from the early arrivals of a session that
  holds both corners, which differ from the clock report's single-corner
  late arrivals by 23 to 38%. Its floor is therefore set from this run's
  figures and must be checked against the clock report again after any
  change of the clock tree.
- The wall times of the flow were taken beside bench, coverage and mutant
  runs of up to 4 jobs, so they are not those of an idle machine.
