.. ============================================================================
.. close13.rst
.. Run record of the second closure pass
.. ============================================================================

============================================
Run close13: second closure pass on the tree
============================================

1 Setting
=========

The run rebuilt the design from synthesis with the RTL of run close12 and the
flow of commit 6744a38, on 8 threads up to the shift-hold stage and 12
threads from global routing on, to GDS with the ECO. Synthesis gave the same
netlist as run close12 (87,928 cells). Run close12 is the reference for
every before-and-after figure. The tree stage was run four times in this
session on the same placement (section 3.4); the figures below are those of
the last, which the later stages read.

2 Causes
========

Run close12 missed the core_clk insertion delay (353.0 ps at SS), skew
(118.2 ps SS, 84.0 ps TT), clock-tree slew (138.5 ps) and the SRAM lead, and
sign-off's data slew at 56 pins. Three causes were traced on its databases.

- Placement had left the ICGx1 of capture pair 0 beside its macros at
  x = 62 um, while the tree builder put the root buffer of its gated tree
  among the pair's 11 registers, 40 um east. The gate drove that wire with
  138.5 ps of slew, and the pair's registers were the latest sinks of the
  tree. The correlator gates had been moved by up to 110 um by the time
  the tree was built, with their root buffers beside them.
- A capture-store macro could take its clock no higher than its pair's
  gate output, which the builder balances to the leaf level of the register
  tree, so no capture macro could lead. The energy and state drivers that
  climbed the tree drove wires of up to 160 um to their macros (107 ps of
  slew at energy macro 2's pin at FF).
- Timing-driven placement had buffered control nets to 75 to 107 loads
  (place7478, BUFx10, 75 loads, from the inverter _117701_; place7862,
  107 loads, from _147127_; the lane_copy registers of every correlator
  lane, 84 to 99 loads). Their routed wires broke Liberty's 320 ps.

3 Changes
=========

3.1 Clock gates and tree
------------------------

Before the tree is built, every ICG (found by cell type) moves to the
centre of the register clock pins that it drives and becomes an ICGx4
(SLVT). Each capture pair then gets a second ICGx4 with the same enable and
test enable, whose output carries only the pair's two macro drivers, and
whose clock input climbs the core_clk tree from the first gate's clock net.
Every SRAM clock wire has a BUFx8 beside its source, a BUFx8 beside the
macro's clk pin and one every 45 um between them, rebuilt at each climb
step. A macro more than 50 ps ahead at SS steps back one level where that
level still gives 15 ps at FF. The core_clk root segment is followed from
the pin to its first fan-out net (108 um from a long-wire BUFx12f to the
builder's two root buffers), which gets one BUFx16f.

.. code-block:: text

   [INFO FLW-0912] u_capture_store.g_pair\[0\].u_gate.u_icg    11 sinks, moved   6.0 um to (100.6, 82.7)
   [INFO FLW-0912] u_correlator.g_group\[2\].u_group.u_clock_gate.u_icg  1716 sinks, moved 110.7 um to (179.2, 25.2)
   [INFO FLW-0925] core_clk root segment: net net12862, 108 um from its driver to 2 loads, 1 buffers added.
   [INFO FLW-0921] u_capture_store.u_bank1.u_macro    level 6 on clknet_0_core_clk   1 repeaters, lead 58.8 ps slow, 37.6 ps fast
   [INFO FLW-0921] u_capture_store.u_bank6.u_macro    level 4 on delaynet_1_core_clk 1 repeaters, lead 31.9 ps slow, 22.2 ps fast
   [INFO FLW-0921] u_serving_state.u_state_ram.u_macro level 6 on core_clk_regs      3 repeaters, lead 29.3 ps slow, 17.9 ps fast

3.2 Data slew
-------------

A fanout limit of 24 holds in design repair at placement, global routing
and the ECO (``set_max_fanout`` in the flow's hooks, not in the sign-off
constraints), and design repair works to 80% of the slew limit
(SLEW_MARGIN = 20). Timing-driven placement then found 341 fanout
violations beside 381 slew violations and left no signal net over 24 loads.
The ECO runs design repair on extracted wires, to 90% of the limit, when a
data pin is over it.

3.3 Smaller items
-----------------

Global routing allows each tree its own extraction shift when it sets the
root chains: 15 ps for ring_clk and 8 ps for dfe_clk, from the shifts that
run close12 measured (14.6 and 7.7 ps). The flow's final stage is a set of
file rules, so an up-to-date GDS is no longer merged again. A stage whose
key changed now has its saved results dated back, so that make rebuilds it.

3.4 Tree-stage attempts
-----------------------

The tree stage ran four times on the placement of this run. The first put
the repeater chains on after the climb, which took 10 to 60 ps of lead back
(bank 0 -10.5 ps, state RAM -43.5 ps at FF). The second stopped on EST-0104
when insert_buffer followed plain database edits, so the chains are built
with the database API. The third put two buffers on the root segment, which
brought its slew from 88.1 to 69 ps but added about 25 ps of insertion
delay to all three trees, and dfe_clk read 355.2 ps at SS. The fourth, with
one buffer, is the run recorded here.

4 Stages
========

The stages of run close13 against run close12 are given below.

.. table:: Stages of run close13 against run close12

   ==============  ==================================  ==================================
   Stage           close12                             close13
   ==============  ==================================  ==================================
   Placement       2,287 buffers in 381 nets by        2,302 buffers in 437 nets (341
                   timing-driven placement             fanout violations), no net over 24
   Clock tree      2,468 hold buffers, setup -0.66 ps  1,098 hold buffers, setup -0.76 ps
   Shift hold      33 endpoints at -30.9 ps worst,     62 endpoints at -20.0 ps worst,
                   58 hold buffers                     72 hold buffers
   Global route    no overflow, 13.0% of resources,    no overflow, 13.0% of resources,
                   73 hold buffers                     16 hold buffers, 12 design buffers
   Shift hold on   626 endpoints at -15.7 ps worst,    387 endpoints at -13.1 ps worst,
   global route    721 hold buffers                    437 hold buffers, +11.6 ps after
   Detailed route  54 min, 0 violations                59 min, 29.9 GB, 0 violations
   ECO             151 endpoints at -5.3 ps, 94 hold   16 endpoints at -1.0 ps, 12 hold
                   buffers, routing again (57 min)     buffers; 1 data pin over the slew
                                                       limit, 2 buffers; routing again
                                                       (61 min, 33.2 GB, 0 violations)
   ==============  ==================================  ==================================

5 Clock trees by stage
======================

The own clock report was read at the tree stage (placement estimate), on
global-route wires (``CHECK_ESTIMATE=global_route``) and on the final
database with its extracted wires. The table gives core_clk at SS, late
arrivals with the 5% derates, in ps.

.. table:: core_clk at SS by stage

   ==================  =====================  =====================
   Stage               close12 min/max/skew   close13 min/max/skew
   ==================  =====================  =====================
   Tree, estimate      271.4 / 406.8 / 135.4  247.9 / 316.7 / 68.7
   Global route        not read               254.0 / 328.7 / 74.7
   Extracted           234.8 / 353.0 / 118.2  222.4 / 285.6 / 63.2
   ==================  =====================  =====================

On global-route wires every tree figure passed at SS, TT and FF: core_clk
skew 74.7 / 62.6 / 56.6 ps, the worst clock-tree pin 73.2 ps at SS (the
long-wire buffer on the root segment), and every macro led its input
registers by 26.5 to 43.2 ps at FF. The earliest sinks of core_clk are the
macros that lead most (capture bank 1 at 254.0 ps), the latest the serving-
state registers (328.7 ps). A session on the same database read functional
setup at -1.5 ps (TNS -5.7 ps, a correlator accumulator bit) and found no
data pin over the slew limit at SS or FF.

On the final database with its extracted wires the own clock report
passes at SS, TT and FF in both modes. The table compares the misses of
run close12 with the same figures of run close13.

.. table:: Clock targets on extracted wires, run close12 against run close13

   ==================================  ==================  ==================
   Figure                              close12             close13
   ==================================  ==================  ==================
   core_clk insertion, SS              353.0 ps            285.6 ps
   dfe_clk insertion, SS               278.5 ps            271.9 ps
   core_clk skew, SS / TT / FF         118.2 / 84.0 /      63.2 / 53.5 /
                                       65.9 ps             48.8 ps
   worst clock-tree slew, SS           138.5 ps            52.9 ps
   SRAM lead at FF                     -41.7 to +9.3 ps    21.7 to 37.2 ps
   dfe_clk / ring_clk against          9.1 ahead /         7.2 ahead /
   core_clk mean at FF                 5.7 behind          15.7 ahead
   ==================================  ==================  ==================

Extraction lowered the core_clk figures against global-route wires (latest
sink 328.7 to 285.6 ps, skew 74.7 to 63.2 ps at SS), as it lowered them
against the tree-stage estimate in run close12. The ring_clk tree now leads
by 15.7 ps at FF, 10 ps more than the 5 ps aimed at, because the second of
its two global-route steps of about 9 ps overshot the target.

6 Data slew
===========

The slew misses of run close12 were on the loads of the nets named in
section 2. With the fanout limit, no signal net has more than 24 loads after
placement, global routing read no data pin over the limit at SS or FF, and
extraction in the ECO read one, the scan input of a synchronizer's first
flop, which design repair buffered.

.. code-block:: text

   [INFO FLW-0973] Extracted shift-mode hold slack -1.0 ps, 0 bare scan ports, 1 data pins over the slew limit.
   [INFO FLW-0975] Slew 322.02 ps at u_ring_node.u_energy_request_sync.meta$_DFF_P_/SI
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   [INFO FLW-0976] Data pins over the slew limit: 1 before, 0 after repair (estimate for new wires).

The worst data slew of run close13 was read in a session of its own on the
final database with its SPEF, mode func, with the data limit lowered to
150 ps so that the report lists the pins near it.

.. table:: Data pins over 320 ps

   ======  =======================  =======================
   Corner  close12 pins (worst)     close13 pins (worst)
   ======  =======================  =======================
   SS      56 (336.4 ps)            0 (worst 265.7 ps)
   FF      78 (360.6 ps)            0 (worst 205.9 ps)
   ======  =======================  =======================

7 Sign-off
==========

``make signoff-run`` ran the full sign-off on the final database with the
pending rows of run close12, beside ``make -k own-checks
own-checks-selftest``. The tool's lines, shortened:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row ernak_mgs:electrical:slew/*: remove the row
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF FAIL ernak_mgs (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=12254 wire_length_um=3.5657e+05 power_mw=66.414 period_ns=0.9042 setup_slack_ns=0.020149 hold_slack_ns=0.002176

Every group but electrical passed, and electrical failed only because its
pending row had nothing left to cover. Every row of ``signoff/pending`` is
removed, and ``signoff run --only lock,electrical`` then gave the line
below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 786 s
   SIGNOFF PARTIAL ernak_mgs (not signed off): 2 passed; not run: design, bench, ...

.. table:: Worst slack by mode and corner, ps

   =====  ======  ===================  ===================
   Mode   Corner  close12 setup/hold   close13 setup/hold
   =====  ======  ===================  ===================
   func   SS      +21.4 / +28.0        +20.1 / +30.1
   func   TT      +162 / +15.7         +223 / +16.9
   func   FF      +236 / +6.2          +290 / +5.2
   shift  SS      +1927 / +13.8        +1898 / +5.1
   shift  TT      +1951 / +8.9         +1927 / +5.0
   shift  FF      +1962 / +5.0         +1943 / +2.2
   =====  ======  ===================  ===================

The register comparison proved 11,851 of 11,857 registers (the four second
clock gates add one latch each) and the other six, as in run close12, showed
no difference in 64 random runs. IR drop read 2.06% on VDD and 2.80% on VSS,
power 66.4 mW.

8 Own checks
============

.. code-block:: text

   SCAN PASS 16 chains, 11811 flops, 878 shift cycles, flop counts by clock and chain ends match
   XCHECK PASS reset: no unknown control output after reset, 2684 core_clk cycles simulated
   CLOCK PASS modes func shift, corners SS TT FF
   HOLD PASS 1635 hold buffers, 119.19 um2, 0.97% of the standard-cell area
   RISK PASS no negative hold slack on scan hops or SRAM inputs at FF, corners SS TT FF
   CELL PASS SLVT 20.5% of 91801 standard cells, utilization 55.7%
   FLOORPLAN CHECK PASSED

The worst scan-chain hop at FF holds by +7.2 ps and the worst SRAM input by
+11.9 ps, against +3.1 and +14.8 ps in run close12. The SRAM inputs now
meet hold by the lead with fewer buffers, so their worst margin is smaller.

9 make signoff
=============

``make -j2 signoff FLOW_CORES=12`` then ran as one command on the same
build, with the empty pending list of commit de76987. Every stage was
reused and the GDS was not merged again. Its lines:

.. code-block:: text

   SIGNOFF PASS ernak_mgs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   XCHECK PASS reset: no unknown control output after reset, 2684 core_clk cycles simulated
   SCAN PASS 16 chains, 11811 flops, 878 shift cycles, flop counts by clock and chain ends match
   CLOCK PASS modes func shift, corners SS TT FF
   HOLD PASS 1635 hold buffers, 119.19 um2, 0.97% of the standard-cell area
   RISK PASS no negative hold slack on scan hops or SRAM inputs at FF, corners SS TT FF
   CELL PASS SLVT 20.5% of 91801 standard cells, utilization 55.7%
   FLOORPLAN CHECK PASSED

The self-tests of the own checks passed too (every injected fault failed
its check), and the command ended without error:

.. code-block:: text

   SELFTEST PASS
   SCAN SELFTEST PASS the clean inputs pass and the cut hop, wrong lengths and swapped chains fail
   XCHECK SELFTEST PASS: the check fails with core_rst_n held high and with the ring reset cut

10 Not run or not checked
=========================

- The build did not start from an empty build folder. Synthesis to
  placement ran once in this session, and the tree stage four times on that
  placement (section 3.4), so this is not the clean-checkout run that sign-off
  for release asks for.
- The hand-off views and the integration notes were not rebuilt from this
  run, and ``signoff run --release`` was not made.
- Survivor 19 has a test of its own (``make lane-gates``) and no proof.
