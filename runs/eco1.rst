.. ============================================================================
.. eco1.rst
.. Run record of ECO 1 (release 1.1)
.. ============================================================================

============================================
Run eco1: peak-list floor on release 1.0
============================================

1 Setting
=========

ECO 1 adds register PEAK_FLOOR (0x16) and the peak-list floor to the routed
database of release 1.0. The RTL and bench change is
``eco/peak_floor.patch``, which ``make eco1-src`` applies to a copy under
``build/eco1/src``. The copy is synthesized in a flow folder of its own and
is the ECO configuration's ``files.synth``. The database change is a netlist
patch (``eco/peak_floor_patch.sv`` and ``eco/peak_floor_entry_select.sv``),
mapped onto ASAP7 LVT cells by Yosys (``eco/patch_synth.tcl``) and placed
into the release 1.0 database by ``eco/eco1_patch.tcl``, which finds every
register that it taps by name. Repair in modes func and shift, the route of
the changed nets and the final files follow as stages of ``eco/eco.mk``,
each keyed on the content of its inputs.

The start database is the final database of release 1.0 in the build
folder of run release1. ``make release1-check`` compared it with the hash of
run release1 (sha256 28175d85...) and passed, and
``make release1-check-selftest`` showed the comparison failing on a hash
with its first digit changed. The release 1.0 stages were reused by their
stage keys and not rebuilt in this run.

2 Estimate
==========

The estimate was made from the mapped patch netlist before the first ECO
stage ran: 577 patch cells (48 scan flops for the three 16-bit registers,
116 AO22 selects for the peak-list entries with their inverters, the 16-bit
floor compare and the ring node's decode) and about 70 buffers for the
fanout of the entry select and for hold, so 650 cells in all. The
configuration's goal on cells_added is twice that, 1,300 cells.

3 Stages
========

The ECO stages of the run that made the signed-off database are listed
below. Thread counts are those that ``flow/flow.mk`` pins for the late
stages. Wall times are read from the stage logs, and the router's peak
memory from its own report. Release 1.0's ECO stage routed the whole design
again in 70 min with 34 GB.

.. table:: ECO 1 stages

   =============================  =======  =========  ====================================
   Stage                          Threads  Wall time  Result
   =============================  =======  =========  ====================================
   Synthesis of the patched RTL   8        4 min      ``files.synth``, register names
   Patch netlist (Yosys)          1        5 s        574 cells, 48 of them flops
   Patch (placement, scan)        12       1.5 min    430 nets of release 1.0 rewired,
                                                      574 new nets
   Repair, mode func              12       5.7 min    16 buffers on 3 nets, 75 patch
                                                      cells resized (71 by Vt)
   Repair, mode shift             12       2.5 min    nothing to repair
   Route of the changed nets      12       18.5 min   1,710 nets, router peak 11.7 GB
   Setup by Vt swap               12       3.5 min    104 cells to SLVT
   Final files                    12       6 min      fill, extraction, GDS
   =============================  =======  =========  ====================================

4 Route
=======

The router of this installation keeps the wire of a net that it is not
asked to route only while the net stays an ordinary routed net, and then
it sweeps that wire in every worker of every iteration. In a first try
with the 1,019 changed or new nets given guides and every other net left
routed without guides, one iteration took 17 min on 12 threads and the
first left 2,883 violations (908 after the second). The stage now routes a
scratch copy in which the held nets have no wires and a pinless special net
beside each holds a copy of its shapes as fixed obstacles. Marking the held
nets special with their pins, the first way tried, stopped the router with
a segmentation fault while it wrote access points
(``dbITerm::setAccessPoint``), and a special net's own wire did not
survive the router. The routed database is then read from the incoming DEF
with the wiring of the routed nets spliced in (``eco/splice_routes.py``). A
DEF round trip of the release 1.0 database alone showed no change of cell,
net or wire in the sign-off frozen check.

The patch's cells stand in sites that were filler, under the M1 and M2
wiring of other nets, and the first route of only the changed nets stalled
at 204 violations, mostly M2 shorts at the new cells' pins. Nets whose M1
or M2 shapes, or vias between them, cross a patch cell are routed again
with the changed nets (690 of them). The route then ended clean:

.. code-block:: text

   [INFO FLW-8140] 1710 nets to route (690 of them cross a patch cell on M1 or M2), 90418 nets keep their wires.
   [INFO GRT-0018] Total wirelength: 26911 um
   [INFO DRT-0199]   Number of violations = 1697.
   [INFO DRT-0199]   Number of violations = 275.
   [INFO DRT-0199]   Number of violations = 237.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

5 Setup of the changed paths
============================

The first complete ECO database missed setup by 44.8 ps at SS on extracted
wires (own STA on the final SPEF, mode func), through an area-mapped floor
compare of 12 gates and the buffer tree of the entry select, which feeds
116 AO22 cells. The compare is now mapped for delay. The second database
then missed by 42.1 ps on the entry paths of release 1.0's own compare
logic, where each AO22 adds about 90 ps (43 ps of its own, and the load on
the old driver) to paths that kept 43 ps. Repair on the patch's own cells
could not win this back. The timing stage swaps the LVT and RVT cells of
the failing paths to their SLVT twins, which keeps every footprint and
every wire:

.. code-block:: text

   worst slack max -42.11
   [INFO FLW-8162] Pass 1: 48 endpoints below the margin, 104 cells swapped.
   worst slack max 20.15

repair_timing's own Vt swap stopped with a segmentation fault in the
global router's callback (``GlobalRouter::addDirtyNet``) on this database,
which holds no global routes, so the stage swaps the cells itself.

6 What changed
==============

The frozen table of the ECO configuration compares the final database with
the release 1.0 database. The figures below are the sign-off frozen check's
(run eco1) against the ECO's own targets.

.. table:: Frozen figures of ECO 1

   ==============  ==========  =========================================
   Figure          Run eco1    Target
   ==============  ==========  =========================================
   cells_added     590         at most 1,300 (twice the estimate of 650)
   cells_removed   0           0, the change replaces no cell
   cells_resized   103         not bounded
   cells_moved     0           0
   nets_rerouted   65,243      at most 1,830 (2% of 91,538 signal nets)
   ==============  ==========  =========================================

The figure cells_resized counts the cells of release 1.0 whose master
changed, all by the threshold-voltage swaps of the timing stage. The figure
nets_rerouted misses its target because the timing stage extracted
parasitics and wrote the database in one session, and extraction rewrote
the wires of every net (section 9). Before that stage the ECO had routed
1,710 nets again, 1,019 of them changed or new. The ports, pins, pin order, outline and
placement of release 1.0 are unchanged (5 of 5 kept items passed). Fillers
and decaps are not counted by the check: the patch stage takes them out and
the route stage places them again in the sites left free.

7 Timing before and after
=========================

The worst setup and hold slack of release 1.0 and of ECO 1 are listed below
by mode and corner, in ps, from the sign-off slack check of each run.

.. table:: Worst slack, release 1.0 and ECO 1 (ps)

   =====  ======  ===============  =============  ===============  =============
   Mode   Corner  Setup, 1.0       Setup, eco1    Hold, 1.0        Hold, eco1
   =====  ======  ===============  =============  ===============  =============
   func   SS                +20.1          +20.1            +30.1          +29.5
   func   TT               +222.8         +224.1            +16.9          +17.4
   func   FF               +290.3         +290.3             +5.2           +5.2
   shift  SS              +1897.5        +1897.5             +5.1           +1.2
   shift  TT              +1926.9        +1926.9             +5.0           +1.5
   shift  FF              +1942.9        +1942.9             +2.2           +1.1
   =====  ======  ===============  =============  ===============  =============

8 Verdict
=========

The sign-off run of the ECO configuration
(``signoff run signoff/ernak_mgs_eco1.toml -j 10 --out build/signoff/eco1``)
gave the lines below.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 148 s
   PASS  structure    6 of 6 items passed, 164 s
   PASS  placement    4 of 4 items passed, 181 s
   PASS  design       14 of 14 items passed, 184 s
   PASS  parasitics   3 of 3 items passed, 371 s
   FAIL  electrical   11 of 13 items passed, 371 s
   PASS  slack        36 of 36 items passed, 388 s
   PASS  corners      11 of 11 items passed, 394 s
   PASS  grid         7 of 7 items passed, 411 s
   PASS  frozen       5 of 5 items passed, 462 s
   FAIL  lvs          6 of 7 items passed, 683 s
   PASS  crossings    10 of 10 items passed, 908 s
   PASS  exceptions   3 of 3 items passed, 1064 s
   PASS  clocks       16 of 16 items passed, 1065 s
   PASS  constrained  19 of 19 items passed, 1065 s
   PASS  sdc          22 of 22 items passed, 1065 s
   PASS  bench        15 of 15 items passed, 1364 s
   PASS  macros       11 of 11 items passed, 1596 s
   PASS  equiv        6 of 6 items passed, 1803 s
   PASS  coverage     3 of 3 items passed, 1900 s
   PASS  power        5 of 5 items passed, 2058 s
   PASS  ir           2 of 2 items passed, 2944 s
   FAIL  routing      5 of 19 items passed, 3358 s
   FAIL  drc          2 of 8 items passed, 3380 s
   PASS  rtl          7 of 7 items passed, 3585 s
   PASS  gatesim      20 of 20 items passed, 3637 s
   PASS  mutants      2 of 2 items passed, 3703 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        7 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_restore_cycles=134 bench_window_cycles=23624 synth_cells=91643 die_area_um2=38824 core_area_um2=37120 cell_area_um2=12320 wire_length_um=3.6494e+05 power_mw=66.484 period_ns=0.9042 setup_slack_ns=0.020149 hold_slack_ns=0.001139 timed_endpoints=61278 exceptions=13 excepted_endpoints=814 max_delays_ns=16.904
   SIGNOFF FAIL ernak_mgs_eco1 (not signed off): 24 passed; failed: routing, drc, lvs, electrical, goals, record; not applicable: antenna, rebuilt, levels, faults

The own checks on the ECO database (``make own-checks own-checks-selftest
CHECK_RELEASE=1.1``) passed, with these lines among others:

.. code-block:: text

   SCAN PASS 16 chains, 11859 flops, 894 shift cycles, flop counts by clock and chain ends match
   XCHECK PASS reset: no unknown control output after reset, 2684 core_clk cycles simulated
   CLOCK PASS modes func shift, corners SS TT FF
   HOLD PASS 1635 hold buffers, 119.19 um2, 0.97% of the standard-cell area
   RISK PASS no negative hold slack on scan hops or SRAM inputs at FF, corners SS TT FF
   CELL PASS SLVT 20.5% of 92391 standard cells, utilization 55.8%
   PASS: 11859 flops are scan flops
   PASS: 16 scan chains, each within one clock, none ending on a first stage

``make views CHECK_RELEASE=1.1`` wrote the GDS, LEF, Liberty for SS, TT and
FF, netlist, SPEF and both SDC files of the ECO database and read each back
(READ PASS). ``make bench-eco1`` passed lock, design and bench (15 of 15)
on the patched RTL and bench, ``make survivor-proofs-eco1`` proved the two
survivors of release 1.0 again on the patched RTL with both controls
failing as expected, and ``make release1-check-selftest`` failed the hash
check on a wrong hash, as it must.

9 Failed or unchecked
=====================

- Slew at SS on core_reset, the reset synchronizer's QN net, which the
  patch loaded from 6 to 23 pins (worst 362.2 ps against 320 ps). An own
  STA session on the final wires found no pin over the limit, and setup and
  hold met at SS, with that flop swapped to SLVT. The swap is not in the
  timing stage yet, so the database of this run keeps the miss.
- LVS trace: 9 short M2 wire ends of held nets are in the database but not
  in the GDS. This section first gave the merge as the cause: that reading
  the spliced DEF into a new database moves the end extension of a segment
  written with an extension of 0 and drops the 146,000 RECT patches of the
  wiring. That was wrong. The wiring comparison of ``make eco1-wires``
  (``eco/compare_wires.py``, section 11) finds the routing statement of
  every one of the 90,418 nets that the ECO did not route equal to release
  1.0's final DEF, patches included, in the DEF written from the shift
  repair's database ahead of the route, in the spliced DEF, and in the
  final DEF of the corrected database that the merged database leads to.
  The cause was the extraction in the timing stage (section 10), and the
  full run of section 11 found no wire end missing.
- The ring_clk tree is 11.9 ps ahead of core_clk's mean latency at FF,
  against the 10 ps match, and was not retuned.
- The release 1.0 stages were reused from the build folder of run release1
  after the hash check. A ``make signoff`` from a clean checkout that builds
  release 1.0 and ECO 1 in one command was not run in this session.
- The route stage's detailed routing ran under ``make``; a fault in the
  splice script's own check stopped the stage after the router, and the
  splice and merge were then run by hand with the corrected script and the
  stage key written to match, before the timing stage and the final files
  ran under ``make`` again.
- The ECO's peak memory was read for the router only (11.7 GB); the other
  stages were not sampled.
- ``+peak_floor_zero`` (every release 1.0 bench run with PEAK_FLOOR written
  to 0) was run once outside the sign-off configuration.

10 Run eco1b: corrected timing stage
====================================

The timing stage was split after run eco1: ``eco/eco1_extract.tcl``
extracts the merged database in a session that writes only the SPEF, and
``eco/eco1_timing.tcl`` reads that SPEF onto a fresh copy of the merged
database, swaps cells and writes it. The stage also swaps the driver of
each net with a pin over the slew limit to its SLVT twin. It and the final
files ran again (77 cells swapped, among them the core reset
synchronizer's flop), and the final DEF holds all 148,554 wiring patches
of the merged database. A sign-off run of the checks that these changes
touch gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 226 s
   FAIL  electrical   13 of 14 items passed, 264 s
           fail pending/slew/*: nothing fails under the pending row ernak_mgs_eco1:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 266 s
   figures: period_ns=0.9042 setup_slack_ns=0.002212 hold_slack_ns=0.001139

The goals of the ECO passed in that run: cells moved 0, cells removed 0,
cells added 590 (at most 1,300) and nets rerouted 1,692 (at most 1,830);
cells resized is 77. The other goals errored there only because that run
measured no bench or outline figure, and the slew row was then taken off
the pending list. Setup at SS is +2.2 ps, against +20.1 ps in run eco1,
because the stage now stops swapping once its own extraction reads 5 ps of
margin. Routing rules, DRC, LVS, power, IR, the bench and the function
checks were not run on the database of run eco1b, so release 1.1 needs a
full sign-off run of it.

11 Run eco1c: full sign-off of the 30 ps timing stage
=====================================================

The timing stage then worked to a setup margin of 30 ps on its own
extraction (commit e4fc5a8). Its extraction reads setup about 5 ps better
than sign-off (run eco1b: +7.3 ps there, +2.2 ps at sign-off), and release
1.0's worst path, which the ECO does not touch, reads +26.6 ps there
(+20.1 ps at sign-off), so 30 ps brings every ECO path past release 1.0's
worst setup with that difference to spare. The stage swapped 275 cells on
83 endpoints and the core reset synchronizer's flop for slew (276 in all),
and its worst setup on its own extraction rose from -38.5 ps to +30.5 ps;
the worst hold of its session (both corners loaded) stayed at -1.57 ps, as
before the swaps, and the stage now fails if the swaps lower it. Stage
times (``build/eco1/keys/stage_times.txt``): timing 3.2 min with a peak of
2.18 GB, final files 7.4 min with 3.12 GB; the earlier stages were reused.

``make eco1-wires`` compares the routing statement of each net that the
ECO did not route (90,418 nets) with release 1.0's final DEF, patches
included. It found all of them equal in the DEF written ahead of the
route, in the spliced DEF and in the final DEF; ``make
eco1-wires-selftest`` moves one coordinate of one such net and sees the
comparison fail. So the DEF round trip of the route stage keeps release
1.0's wiring, and the lost patches of run eco1 came from the extraction in
the timing stage alone (section 9 is corrected).

The full sign-off run (``signoff run signoff/ernak_mgs_eco1.toml -j 9
--out build/signoff/eco1``, 62 min, beside the record run below on 6
jobs) gave:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 120 s
   PASS  grid         7 of 7 items passed, 148 s
   PASS  size         2 of 2 items passed, 148 s
   PASS  structure    6 of 6 items passed, 166 s
   PASS  design       14 of 14 items passed, 343 s
   PASS  parasitics   3 of 3 items passed, 351 s
   PASS  electrical   13 of 13 items passed, 353 s
   PASS  corners      11 of 11 items passed, 360 s
   PASS  slack        36 of 36 items passed, 362 s
   PASS  crossings    10 of 10 items passed, 438 s
   PASS  frozen       5 of 5 items passed, 476 s
   PASS  lvs          7 of 7 items passed, 663 s
   PASS  bench        15 of 15 items passed, 1639 s
   PASS  macros       11 of 11 items passed, 1706 s
   PASS  exceptions   3 of 3 items passed, 1717 s
   PASS  constrained  19 of 19 items passed, 1719 s
   PASS  clocks       16 of 16 items passed, 1719 s
   PASS  sdc          22 of 22 items passed, 1720 s
   PASS  coverage     3 of 3 items passed, 1745 s
   PASS  equiv        6 of 6 items passed, 2126 s
   PASS  power        5 of 5 items passed, 2694 s
   FAIL  routing      5 of 14 items passed, 2820 s
   PASS  ir           2 of 2 items passed, 3216 s
   FAIL  drc          3 of 5 items passed, 3346 s
   PASS  gatesim      20 of 20 items passed, 3428 s
   PASS  mutants      2 of 2 items passed, 3603 s
   PASS  rtl          7 of 7 items passed, 3673 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL ernak_mgs_eco1 (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults

Setup at SS is +22.7 ps (release 1.0 +20.1 ps); the worst path is now a
correlator lane path of release 1.0 (``lane_select[2]`` to
``real_sum[5][15]`` of group 2, lane 1), whose cells the stage also swapped
since it read under 30 ps. Hold is +29.5, +17.4 and +5.2 ps in mode func and
+1.2, +1.5 and +1.1 ps in mode shift at SS, TT and FF, as in runs eco1 and
eco1b. The ECO's goals: cells added 590, removed 0, moved 0, resized 266,
nets rerouted 1,692. LVS passed with no wire end missing. Leakage is
1.81 mW of 66.49 mW, and ``make cell-report`` reads 20.7% SLVT.

The thinnest hold path of mode shift at FF (+1.1 ps) runs from input port
``scan_in[15]`` through its port buffer to the scan input of
``u_ring_node.mirror_cycles[9]``, the first flop of chain 15. It is not one
of the new chain hops: that flop heads chain 15 in release 1.0 too, and the
same path read +4.0 ps there. The ECO stitched 16 new ring_clk flops into
chain 15, which loads the ring_clk leaf buffer of that flop
(``clkbuf_leaf_96_ring_clk``) so that its clock pin arrives 4.3 ps later at
FF, while the data, launched against the core_clk reference pin of the
input delay, arrives 1.4 ps later. (Release 1.0's thinnest shift path at FF,
+2.2 ps, was ``scan_in[2]`` to chain 2's head.)

The routing check found 218 router markers and DRC 83 corner-spacing
errors (34 M2.S.6, 49 M3.S.6), all around the patch. Every router marker
lies between a net that the ECO routed (156 nets) and a held net (182
nets) or a new cell: 190 corner spacing, 33 end-of-line keep-out, 4 end-of-
line spacing and 1 metal spacing. In 143 of the 190 corner-spacing markers
the routed net's side is a patch that the router added at a via landing.
The route stage shows the held nets to the router as fixed special wires
(section 4), and the router holds its new wires to the plain spacing rule
against them but not to the corner-spacing and end-of-line rules of M2 to
M4; its own count ended at 0. These markers were hidden in run eco1 behind
the 30,000 markers of the lost patches. An attempt to route the 156 nets
again in the full database with every other net kept as an ordinary,
do-not-touch net took 22 min for the router's first pass and left 1,581
violations, shorts among them, so it was stopped.

12 Cleanup rounds (taken out) and the router's checker
======================================================

A cleanup stage was tried after run eco1c (commit cf32a06): the router's
own checker (``drt::check_drc``) on the merged database, in the box of the
patch cells grown by 30 um, then the nets of every marker that involves a
routed net routed again in the scratch copy of the route stage, with the
held nets of those markers routed too while the ECO's routed nets stayed
within 1,800, and a keep-out obstruction at each other marker. The checker
on the merged database counted 643 markers in the box, 250 of them with a
routed net (the others lie between held nets of release 1.0 only, where
sign-off finds none). One round routed 258 nets again, 90 of them held
until then, with 115 keep-out boxes; the router left 9 to 11 violations
against the keep-out boxes and held them for ten passes at about a minute
each. The check of the merged result then counted 202 markers with a
routed net, every one on a net routed in that round: the round moved the
markers rather than removing them. The stage was stopped in its second
round and taken out again (the ECO stages are those of commit e4fc5a8).
The route stage, run again meanwhile under ``make`` (18.1 min, peak
11.3 GB), wrote a merged database equal byte for byte to the one before.

The cause was then checked directly. In the merged database of run eco1c
the router's checker found 216 markers between a routed net and one of
181 held nets (191 corner spacing, 21 end-of-line keep-out, 3 end-of-line
spacing, 1 metal spacing). With those 181 held nets turned into pinless
special nets carrying copies of their shapes, as the route stage shows
them to the router, the same check found 1 of them. The router's checker
does not apply the corner-spacing and end-of-line rules of M2 to M4
between a routed wire and a special wire, so a route against held nets
shown that way cannot see these rules. The route stage needs the held
nets beside the routed ones as ordinary nets; the first try of that, in
the full database with every held net kept as an ordinary do-not-touch
net, took 22 min for the router's first pass (section 11).

13 Trial eco1e: held nets beside the route kept as ordinary nets
================================================================

The route stage was then tried with the held nets beside the nets to route
kept as ordinary do-not-touch nets with their own wires: every held net
with a shape in a 2 um bin that a global-route guide of the nets to route
touches (12,793 nets) keeps its wire and loses its special holder, and
the other 77,625 held nets stay holders. The trial ran a copy of the route
script with that change on the shift repair's database outside ``make``,
then the splice, the merge, the timing stage's two scripts and the ORFS
final steps by hand in a folder of its own; the code is now the route
stage's option ``ECO_ROUTE_NEAR=1`` (commit 1d67fb9), which ``eco/eco.mk``
sets (commit 7543007). The committed stages then ran under ``make
eco1-final`` (route stage 30.0 min with a peak of 20.36 GB, timing stage
2.1 min with 2.18 GB) and wrote a merged database and a routed database
(``5_route.odb``) equal byte for byte to the trial's, so the figures below
hold for the database of the committed stages.

The router's first pass took 6 min 50 s on 12 threads (2 min 44 s with
holders only) and left 3,873 violations, then 331, 199, 118 and 114, where
it stayed; it is stopped after 10 passes, as the remaining ones lie between
held nets that it may not change. The detailed route took 20 min 40 s and
peaked at 21.4 GB (the whole route script 32 min). The router's checker on
the merged database found 7 markers between a routed and a held net (216
with holders only), 75 among routed nets and 393 among held nets (393
before: markers that sign-off's routing check does not find in release
1.0). The timing stage swapped 288 cells and read +30.5 ps.

Sign-off on that database, ``--only routing,drc,lvs,frozen,goals`` (in a
second checkout whose build link named the trial's folder):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 282 s
   PASS  lvs          7 of 7 items passed, 458 s
   FAIL  drc          3 of 4 items passed, 1125 s
           fail pending/rule/*: nothing fails under the pending row ernak_mgs_eco1:drc:rule/*: remove the row
   OPEN  routing      5 of 7 items passed, 1332 s
           fail rules/Corner_Spacing/M4: 1 ... _051658_ and net10002 at 179.288 135.588 um
           fail rules/Lef58EolKeepOut/M2: 3 ... _082419_ and inst:u_gap_sequencer.search_peak_floor[11]$_SDFFE_PN0P_ at 124.850 120.798 um ...

DRC is clean, and 4 router markers are left: one corner on M4 between held
net ``_051658_`` and routed net ``net10002``, and one end-of-line keep-out
(three markers) between held net ``_082419_``, whose M2 wire of release 1.0
ends beside the new flop ``u_gap_sequencer.search_peak_floor[11]``, and that
flop. The second is not a routing fault: the stage releases only held nets
whose M1 or M2 shapes cross a patch cell, and this wire ends within the
keep-out of one without crossing it, so the release test needs the patch
cells grown by the end-of-line keep-out (25 nm). The goals read cells added
590, removed 0, moved 0, resized 275 and nets rerouted 1,700 (at most
1,830); the goals that need bench and outline figures errored, as that run
measured none.

Not done on this database: the full sign-off run and the own checks. The
final files of the ``make`` run were still being written when this record
was closed.

14 End of the ECO
=================

Release 1.1 was not finished as an ECO. Two defects found later (a
discarded report lost its ABORTED bit, and the SRAM setup and hold checks
were not derated in the mode SDCs) needed another RTL and constraint change,
and both went into a new layout of the whole block from the RTL with the
peak-floor patch folded in (*Run release11: release 1.1 laid out anew*).
The ECO stages, the patch and the ECO's sign-off configuration stay in
``eco/`` as they ran at commit 3f40bf4. They are no longer part of the
build or of CI, and the routed database of the committed route with the
held nets kept beside it (section 13) never had a full sign-off run.
