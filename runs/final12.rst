.. ============================================================================
.. final12.rst
.. Run record of the first routed design and its sign-off
.. ============================================================================

==========================================
Run final12: first routed design, signoff
==========================================

1 Setting
=========

The placed database of run place12c was taken through the tree stage with
the SRAM clock drivers of commit 7edc748, the shift-mode hold stage, global
and detailed routing on 14 threads, fill, extraction and GDS. The full
``signoff run`` then ran on the routed database with the configuration of
the commit that carries this record, and the project's own checks ran on the
same database with its extracted parasitics.

2 Flow
======

.. table:: Stages of run final12

   ==============  ==========================================================
   Stage           Result
   ==============  ==========================================================
   Clock tree      setup -0.67 ps, hold +7.4 ps at the estimate; 1,604 hold
                   buffers
   Shift hold      194 endpoints at -17.2 ps worst, 300 hold buffers
   Global route    no overflow, 13.2% of the resources used; 188 setup
                   endpoints repaired to one at -0.113 ps; 178 hold buffers
   Detailed route  23,082 violations after the first pass, none after the
                   seventh; 65 minutes, 31.1 GB peak, 360,304 um of wire
   ==============  ==========================================================

3 Sign-off
==========

Every check group ran. The lines below are the tool's own, shortened.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  crossings    3 of 5 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 19 ports meet logic with no buffer or pad between
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        33 of 36 items passed
         fail hold/shift/SS: -0.061738 ns, scan_in[15] to u_ring_node.mirror_cycles[6]/SI; 16 of 36327 endpoints miss
         fail hold/shift/TT: -0.042831 ns, scan_in[15] to u_ring_node.mirror_cycles[6]/SI; 21 of 36327 endpoints miss
         fail hold/shift/FF: -0.033621 ns, scan_in[15] to u_ring_node.mirror_cycles[6]/SI; 72 of 36327 endpoints miss
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        13 of 13 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          22 of 22 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.8143 % (at most 3), 33.7 mV at clkbuf_5_4__f_core_clk_regs (103.086, 22.95)
         fail drop/VSS: 5.238 % (at most 3), 36.7 mV at u_serving_state.u_state_ram.u_macro (216.962, 157.296)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  rtl          5 of 6 items passed
         fail registers: 14 of 11907 registers' next states differ from the RTL: u_ring_node.mirror_peak[0][28], ...
   OPEN  goals        1 of 2 items passed
   SIGNOFF FAIL ernak_mgs (not signed off): 22 passed; failed: rtl, crossings, ir, slack, electrical; open: goals
   figures: synth_cells=91555 die_area_um2=38824 core_area_um2=37120 cell_area_um2=12405 wire_length_um=3.603e+05 power_mw=66.331

The worst slacks read from its reports are listed below, in ps.

.. table:: Worst slack by mode and corner

   =====  ======  =====  =====
   Mode   Corner  Setup  Hold
   =====  ======  =====  =====
   func   SS      +14.8  +14.6
   func   TT      +187   +10.9
   func   FF      +259   +3.1
   shift  SS      +1893  -61.7
   shift  TT      +1922  -42.8
   shift  FF      +1938  -33.6
   =====  ======  =====  =====

The run was recorded (``signoff run --record``), which wrote
``runs/signoff.csv``. The IR run fed each rail at single points on a 50 um
pitch (15 for VDD, 12 for VSS), and the worst drop lies between them. The
feed points now model each bump as a 16 um pad over its strap, in a
staggered array with a 50 um pitch for each rail. ``signoff run --only ir``
then passes on the same database.

.. code-block:: text

   PASS  ir           2 of 2 items passed
         drop/VDD: 2.0511 % (at most 3), 14.4 mV at u_serving_state.u_state_ram.u_macro (216.962, 157.68)
         drop/VSS: 2.7953 % (at most 3), 19.6 mV at u_serving_state.u_state_ram.u_macro (216.962, 157.296)
         note: static, with ideal supplies: VDD at the 96 points of power.sources; VSS at the 93 points of power.sources

The rtl failure is synthesis's own doing:
the peak words carry three constant bits whose core-side registers are
removed as constant, and nine correlator registers have no partner in the
netlist. Outputs, gate-level benches and equivalence to the synthesized
netlist agree.

The crossings failure was the missing list of the synchronizer, reset and
held-data crossings between ring_clk and core_clk. With the entries added,
``signoff run --only crossings`` passes 10 of 10 items.

The sign-off reports list only the worst paths. A run of the project's own
timing loader (mode shift, FF, same SPEF) listed 55 hold misses, 53 of them
from core_clk registers (the report, status and energy words and their
requests) into ring_node registers and two from scan_in pins. It reads the
scan_in misses smaller than sign-off does (-8.8 ps against -33.6 ps), since
it picks its own reference register for the tester budget. After extraction the ring_clk tree
sits 13.6 ps behind core_clk's mean at FF, against 2 ps at the placement
estimate that set its root delay, so the capture edge of these paths comes
late. The tester budget of the scan_in pins counts from the mean clock
arrival of all registers, which lies on the core_clk tree at 159 ps at FF,
while the ring_clk register fed from scan_in[15] sees its clock at 198 ps.
The scan ports also carry no buffer, because the chains are stitched after
the flow buffers its ports.

4 Own checks
============

.. code-block:: text

   SCAN PASS 16 chains, 11811 flops, 878 shift cycles, flop counts by clock and chain ends match
   XCHECK PASS reset: no unknown control output after reset
   CELL PASS SLVT 19.6% of 93252 standard cells, utilization 56.1%
   HOLD PASS 2082 hold buffers, 152.07 um2, 1.23% of the standard-cell area
   CLOCK FAIL func SS: core_clk insertion delay 388.1 ps over 350 ps
   CLOCK FAIL func SS: core_clk skew 155.3 ps over 80 ps
   CLOCK FAIL func FF: SRAM u_capture_store.u_bank1.u_macro leads its input registers by -45.7 ps, under 15 ps

.. table:: Clock trees, late arrivals with extracted wires, ps

   ========  ======  ====================  ====================  ==================
   Corner    Mode    core_clk min/max      dfe_clk min/max       ring_clk min/max
   ========  ======  ====================  ====================  ==================
   SS        both    232.9 / 388.1         290.7 / 304.9         289.7 / 321.9
   TT        both    182.6 / 284.4         219.5 / 231.8         219.6 / 244.1
   FF        both    157.0 / 231.1         180.7 / 191.8         181.9 / 202.2
   ========  ======  ====================  ====================  ==================

The core_clk extremes are SRAM pins. The early end is the energy and state
macros, which lead their registers by 35 to 56 ps at SS. The late end is the
capture-store macros. Their clock gate (ICGx1) drives the long wire to the
SRAM clock driver beside the macro, with 194 to 206 ps of slew and up to
110 ps of delay at SS.

.. code-block:: text

   2   13.21  206.09  110.35  297.92 ^ u_capture_store.g_pair[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   3   14.09   27.40   37.52  335.43 ^ clkbuf_0_u_capture_store.g_pair[0].u_gate.gated_clk/Y (BUFx16f_ASAP7_75t_SL)
   1   25.22   42.35   49.77  385.20 ^ u_capture_store_u_bank1_u_macro_clock_driver/Y (BUFx8_ASAP7_75t_SL)

The driver belongs beside the cell that feeds it, where its own output
carries the long wire. That change is for the tree stage of the next run.

5 ECO
=====

``flow/eco.tcl`` buffers the 19 scan ports and repairs hold in mode shift on
the routed database, judged on wires extracted in the same session. In its
first run it added the 19 buffers, found 441 endpoints short of the 8 ps
margin (worst -58.2 ps) and inserted 549 hold buffers, after which the worst
hold slack read +8.0 ps. Its detailed routing was killed by the machine's
memory limit while the sign-off run was using the rest. A second run reached
the same point and was still in the router's first pass, at 33 GB, when this
record was written. The ECO is therefore not in the routed database of this
run, and ``make flow-final`` does not yet run it.
