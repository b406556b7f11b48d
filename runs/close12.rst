.. ============================================================================
.. close12.rst
.. Run record of the closure run from the revised RTL
.. ============================================================================

================================================
Run close12: closure run from the revised RTL
================================================

1 Setting
=========

The run rebuilt the design from synthesis with the RTL and flow of commit
0895cd1 (placement with the stitching of commit 2c75526), on 8 threads up to
the shift-hold stage and 12 threads from global routing on, to GDS with the
ECO. Run final12 is the reference for every before-and-after figure.

2 RTL
=====

The register-by-register comparison of run final12 left 14 of 11,907
registers without a partner. Two causes were traced in its synthesized
netlist.

- The PSS sign table was a case statement. Synthesis made it a ROM and
  folded the registers behind it into the ROM's read port, whose six
  flops were then named after the table (``u_pss_sign_table.entry[0]`` to
  ``[5]``). The correlator's nine negate and select registers had no
  partner. The table is now six 256-bit vectors indexed by time, proved
  equal to the old table by a Yosys miter.
- Bits 30 to 28 of each peak word are always zero. The core-side report
  register held them without a reset, so in the RTL they could take any
  value before the first report, while synthesis removed them as constant.
  The ring-side mirror and read register then differed from the RTL
  (``mirror_peak[k][28]``, ``read_value[28]``). Neither register holds
  those bits any longer.

The bench passed with the change (restore 134 cycles, window 23,624 cycles).

3 Flow
======

.. table:: Stages of run close12 against run final12

   ==============  ==================================  ==================================
   Stage           final12                             close12
   ==============  ==================================  ==================================
   Floorplan       55.0% utilization                   54.2% (11,710 um2 of cells)
   Clock tree      1,604 hold buffers, setup -0.67 ps  2,468 hold buffers, setup -0.66 ps
   Shift hold      194 endpoints at -17.2 ps worst,    33 endpoints at -30.9 ps worst,
                   300 hold buffers                    58 hold buffers
   Global route    no overflow, 178 hold buffers       no overflow, 13.0% of resources,
                                                       73 hold buffers, 86 setup buffers
   Shift hold on   not run                             626 endpoints at -15.7 ps worst,
   global route                                        721 hold buffers, +2.7 ps after
   Detailed route  65 min, 31.1 GB, 0 violations       54 min, 30.2 GB, 0 violations,
                   after 7 passes                      358,620 um of wire
   ECO             not in the run                      151 endpoints at -5.3 ps on extracted
                                                       wires, 94 hold buffers, detailed
                                                       routing again (57 min, 0 violations)
   ==============  ==================================  ==================================

Before detailed routing, a separate session read the repaired global-route
database with the functional constraints: setup -3.1 ps (TNS -8 ps, three
correlator accumulator bits), hold +10.9 ps.

3.1 Root delays
---------------

The tree stage set the dfe_clk and ring_clk chains on the placement
estimate, and global routing set them again on its own wires. The lines
below are the flow's own.

.. code-block:: text

   [INFO FLW-0922] core_clk mean latency: 174.5 ps fast, 305.5 ps slow.
   [INFO FLW-0923] dfe_clk: 8 root buffers, mean latency 166.9 ps fast (core_clk 174.5), 294.9 ps slow.
   [INFO FLW-0923] ring_clk: 10 root buffers, mean latency 168.0 ps fast (core_clk 174.5), 297.5 ps slow.
   [INFO FLW-0960] core_clk mean latency on global-route wires: 183.4 ps fast, 318.8 ps slow.
   [INFO FLW-0961] dfe_clk before: 175.4 ps fast (target 170.4), 310.3 ps slow.
   [INFO FLW-0962] dfe_clk after 1 changes: 166.6 ps fast (core_clk 183.4), 293.6 ps slow.
   [INFO FLW-0961] ring_clk before: 174.5 ps fast (target 170.4), 310.5 ps slow.
   [INFO FLW-0962] ring_clk after 0 changes: 174.5 ps fast (core_clk 183.4), 310.5 ps slow.

These are early arrivals (fast) and late arrivals (slow) with the 5% derates.
After extraction the mean latencies at the register clock pins sit as below
against core_clk's (late arrivals with derates, ps; negative is ahead).

.. table:: Tree offsets against core_clk after extraction

   ======  ===================  ===================
   Corner  final12 dfe / ring   close12 dfe / ring
   ======  ===================  ===================
   SS      +20.1 / +36.4        -5.0 / +19.4
   TT      +11.7 / +23.2        -6.7 / +11.5
   FF      +4.4 / +13.6         -9.1 / +5.7
   ======  ===================  ===================

dfe_clk now leads core_clk at every corner. ring_clk is still 5.7 ps behind
at FF, so the 8 ps allowed for extraction was about 10 ps short on that
tree, and 157 hold buffers sit on core_clk to ring_clk paths of mode shift
(279 in run final12).

3.2 SRAM clock lead
-------------------

Each SRAM clock driver now stands beside the cell that drives its input net.
The lead over the input registers that the tree stage reached is given
below (placement estimate, ps).

.. code-block:: text

   u_capture_store.u_bank0 .. u_bank7   -25.5 to +6.0 slow, -20.9 to +5.0 fast
   u_energy_combiner.u_energy0 .. 2     -12.5 to -4.5 slow, -28.4 to -15.6 fast
   u_serving_state.u_state_ram          -17.5 slow, -12.7 fast

No macro reached the 15 ps floor. The capture-store drivers may climb no
higher than their clock gate's output. The clock gate's own clock input is
taken low on the core_clk tree, behind the delay buffers that the tree
builder adds to balance gated branches, so the gate output already arrives
with the ungated input registers, and the BUFx8 and its wire come on top.
The energy and state drivers, once beside a buffer three levels up, add a
BUFx8 and a long wire that take back most of what the climb gained. The
macros' input hold is met by hold buffers instead.

A lead for the capture store needs a second clock gate for the macro pair,
with the same enable, fed from higher up the core_clk tree. That is a
change for the tree stage of a later run.

4 ECO
=====

Extraction in the ECO read shift-mode hold at -5.3 ps worst, on 151
endpoints, with every scan port already buffered. The repair added 94 hold
buffers with the placed cells locked, and detailed routing ran again from
the guides with every signal wire removed (the router does not take up the
wires of a routed database: a first attempt in run final12 assigned tracks
to every guide again and read the old wires as 1.7 million violations).

.. code-block:: text

   [INFO FLW-0973] Extracted shift-mode hold slack -5.3 ps, 0 bare scan ports.
   [INFO RSZ-0046] Found 151 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 94 hold buffers.
   worst slack min 3.04
   [INFO FLW-0971] 302 nets with changed pins.

5 Sign-off
==========

Every check group ran on the final database, with the pending rows of run
final12 still in place. The lines below are the tool's own, shortened.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        13 of 13 items passed
   PASS  crossings    10 of 10 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   7 of 14 items passed
         fail slew/func/SS: 56 pins over; worst _156415_/B1 0.3364 ns (at most 0.32)
         fail slew/func/TT: 34 pins over; worst _156415_/B1 0.3381 ns (at most 0.32)
         fail slew/func/FF: 78 pins over; worst _156415_/B1 0.3606 ns (at most 0.32)
         (the same three in mode shift)
         fail pending/port_buffers: nothing fails under the pending row ernak_mgs:electrical:port_buffers: remove the row
   PASS  lvs          7 of 7 items passed
   FAIL  slack        36 of 37 items passed
         fail pending/hold/shift/*: nothing fails under the pending row ernak_mgs:slack:hold/shift/*: remove the row
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  rtl          7 of 8 items passed
         fail pending/registers: nothing fails under the pending row ernak_mgs:rtl:registers: remove the row
   FAIL  goals        4 of 5 items passed
         fail pending/bench_window_cycles: nothing fails under the pending row ernak_mgs:goals:bench_window_cycles: remove the row
   SIGNOFF FAIL ernak_mgs (not signed off): 24 passed; failed: rtl, slack, electrical, goals
   figures: bench_restore_cycles=134 bench_window_cycles=23624 synth_cells=87928 die_area_um2=38824 core_area_um2=37120 cell_area_um2=12325 wire_length_um=3.587e+05 power_mw=66.383 period_ns=0.9042 setup_slack_ns=0.021386 hold_slack_ns=0.005044

The four rows that the tool asks to remove are removed, so the one miss of
the tool left is the data slew. Its worst pins are loads of placement buffer
place7478 (BUFx10, 75 loads) and of similar nets. Design repair at global
route found three slew misses and mended them, while a session on the routed
database before the ECO, with its extracted wires, read 39 pins over, so the
routed wires of those nets are longer than the global-route estimate. The
ECO repairs hold only, and a design repair on extracted wires belongs in it.
The slew comes from the wire: swapping place7478 to its SLVT twin, in a
session on the final database, moved its worst load only from 336.4 to
327.6 ps at SS and from 360.6 to 357.8 ps at FF, so those nets need
buffering, not a stronger driver.

A run of ``signoff run --only lock,electrical,slack,goals`` with the pending
rows of this record showed slack passing and electrical open under its
pending row (goals cannot be judged without the bench in the same run).

.. table:: Worst slack by mode and corner, ps

   =====  ======  ===================  ===================
   Mode   Corner  final12 setup/hold   close12 setup/hold
   =====  ======  ===================  ===================
   func   SS      +14.8 / +14.6        +21.4 / +28.0
   func   TT      +187 / +10.9         +162 / +15.7
   func   FF      +259 / +3.1          +236 / +6.2
   shift  SS      +1893 / -61.7        +1927 / +13.8
   shift  TT      +1922 / -42.8        +1951 / +8.9
   shift  FF      +1938 / -33.6        +1962 / +5.0
   =====  ======  ===================  ===================

IR drop read 2.07% on VDD and 2.81% on VSS, power 66.4 mW at the workload.
The register comparison proved 11,847 of 11,853 registers, and the other
six (core-side write address bits) showed no difference in 64 random runs
of 20,000 cycles.

6 Own checks
============

.. code-block:: text

   SCAN PASS 16 chains, 11811 flops, 878 shift cycles, flop counts by clock and chain ends match
   XCHECK PASS reset: no unknown control output after reset, 2684 core_clk cycles simulated
   HOLD PASS 3471 hold buffers, 253.40 um2, 2.06% of the standard-cell area
   RISK PASS no negative hold slack on scan hops or SRAM inputs at FF, corners SS TT FF
   CELL PASS SLVT 20.2% of 92498 standard cells, utilization 55.9%
   FLOORPLAN CHECK PASSED
   CLOCK FAIL func SS: core_clk insertion delay 353.0 ps over 350 ps
   CLOCK FAIL func SS: core_clk skew 118.2 ps over 80 ps
   CLOCK FAIL func SS: 7 pins of the core_clk tree over the core_clk clock slew limit of 80 ps, worst 138.5 ps at clkbuf_0_u_capture_store.g_pair[0].u_gate.gated_clk/A
   CLOCK FAIL func TT: core_clk skew 84.0 ps over 80 ps
   CLOCK FAIL func FF: SRAM u_capture_store.u_bank2.u_macro leads its input registers by -41.7 ps, under 15 ps
   (and the other eleven macros, and the same lines in mode shift)

.. table:: Clock trees, late arrivals with extracted wires, ps

   ======  ======================  ======================  ======================
   Corner  core_clk min/mean/max   dfe_clk min/mean/max    ring_clk min/mean/max
   ======  ======================  ======================  ======================
   SS      234.8 / 271.6 / 353.0   248.6 / 266.5 / 278.5   280.1 / 291.0 / 300.5
   TT      187.5 / 212.5 / 271.5   194.2 / 205.7 / 217.5   214.1 / 224.0 / 233.4
   FF      163.4 / 181.8 / 229.3   164.7 / 172.6 / 184.2   178.0 / 187.5 / 197.1
   ======  ======================  ======================  ======================

Against run final12, the core_clk maximum at SS fell from 388.1 to 353.0 ps
and the skew from 155.3 to 118.2 ps. The latest sinks are now the bank
address and enable registers and the two macros below the capture-store gate
of pair 0. Its ICGx1 stands at x = 62 um beside the two SRAM clock drivers,
while the root buffer of its gated tree stands 40 um east, so the gate drives
that wire with 138.5 ps of slew at SS. The earliest sink is a derotator
register on the ungated tree at 234.8 ps. A hand-designed trunk would not
move either end.

7 Known risk in mode shift
==========================

The requirements name hold in mode shift at FF on every cross-domain chain
hop and every SRAM input as the known risk. The shift-risk report of the
final database reads as follows.

- No chain hop joins two clock trees, and no lockup latch is used. The
  worst hop of each chain lies between +3.1 ps (scan_in[15] into the ring_clk
  chain) and +11.2 ps.
- Every SRAM input meets hold at FF, the worst per macro between +14.8 ps
  (capture-store macros 6 and 7) and +50.0 ps (energy macro 1).
- The hold buffers take 2.06% of the standard-cell area at the fixed
  outline, against the 8% limit. The table by clock pair, mode and corner
  is in the integration notes.

8 Sign-off with the pending rows of this run
============================================

``make signoff`` then ran as one command on the same routed database, with
the pending rows of this record (only the GDS merge of the final stage ran
again). Its sign-off run gave the verdict below.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   OPEN  electrical   7 of 13 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF OPEN ernak_mgs (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

9 Not run or not checked
========================

- The figures of sections 5 and 6 come from ``make signoff-run`` (with
  ``--record``), ``make -k own-checks own-checks-selftest`` and the
  floorplan check, run as separate commands on the same database. Concurrent
  make calls each merged the GDS again (16 s each, before the DRC step read
  it).
- The build did not start from an empty build folder: the floorplan stage of
  the new RTL was reused within the same session, and every later stage was
  built in this run.
- The release run (``signoff run --release``) was not made.
