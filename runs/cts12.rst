.. ============================================================================
.. cts12.rst
.. Run record of the first clock trees
.. ============================================================================

==================================
Run cts12: first clock trees
==================================

1 Setting
=========

The placed database of run place12c (commit eaef1e0) was taken through the
tree stage with the hooks of commit 8b6935d: SRAM clock pins off the tree,
SLVT tree buffers, root delays on dfe_clk and ring_clk, scan chains regrouped
by clock leaf, and repair with the built tree. Figures are at the
placement-stage parasitic estimate, with late arrivals at SS unless noted.

2 Trunk
=======

A chain of seven BUFx16f from the core_clk pin to the centroid of the
core_clk sinks was placed before the tree builder ran. The builder then
skipped every net driven by one of those buffers, the last one with 3,245
sinks among them.

.. code-block:: text

   [WARNING CTS-0105] Net "core_clk_trunk_610077" already has clock buffer core_clk_trunk_510082. Skipping...
   [WARNING CTS-0105] Net "core_clk_trunk_010071" already has clock buffer core_clk_trunk_610083. Skipping...

Naming the nets with ``-clk_nets`` builds them, but the builder then no
longer balances the branches behind the clock gates against the register
tree. The hand-placed trunk was dropped, and the builder's own root segment
serves instead. The stock tree gave the arrivals below.

.. code-block:: text

   core_clk  capture store  245 sinks  272 to 313 ps
   core_clk  correlator    5148 sinks  307 to 326 ps
   core_clk  other         3037 sinks  289 to 319 ps
   dfe_clk                 2567 sinks  182 to 200 ps
   ring_clk                 814 sinks  146 to 174 ps

3 SRAM clock pins
=================

In this run each SRAM clock pin was connected straight to a net of the
register tree. The clock report on the tree-stage database failed.

.. code-block:: text

   CLOCK FAIL func SS: core_clk insertion delay 377.8 ps over 350 ps
   CLOCK FAIL func SS: core_clk skew 105.5 ps over 80 ps
   u_capture_store.u_bank1.u_macro  clk 373.7 ps  lead -65.4 ps

The pair's address and enable registers were placed at x = 104 um, beside
the read multiplexer, and u_bank1's clock pin at x = 65 um. The leaf net was
stretched 60 um to the pin, with 52.6 ps of wire delay and a slew of
120.7 ps. Two energy macros shared one overloaded leaf net (slew 143.5 ps).

Each macro now gets a BUFx8 of its own beside its clock pin, fed from the
tree. The leads from the same placed database, before repair, are compared
below (lead = mean arrival of the macro's input registers on the same tree
less the arrival at its clock pin).

.. table:: SRAM clock lead at SS, ps

   ================  =================  ==================
   Macro             Pin on the tree    Driver of its own
   ================  =================  ==================
   u_bank0           -45.7              -8.0
   u_bank1           -65.4              -29.4
   u_bank2           -2.7               -2.1
   u_bank3           -32.6              -2.0
   u_bank4           -24.3              -8.8
   u_bank5           -44.2              -8.6
   u_bank6           -3.8               -2.5
   u_bank7           -1.8               -2.4
   u_energy0         45.1               47.9
   u_energy1         -17.7              34.1
   u_energy2         -20.1              -4.8
   u_state_ram       42.5               50.8
   ================  =================  ==================

The capture-store macros sit under their pair's clock gate, whose registers
are only two buffer levels below the gate, so their lead stays near zero.
Hold buffers make up the rest at their inputs.

4 Root delays, chains and repair
================================

Eight BUFx2 at the dfe_clk root and ten at the ring_clk root brought the mean
latencies at FF to 174.5 ps and 178.5 ps against core_clk's 176.6 ps (320.6,
328.5 and 314.3 ps at SS). Regrouping the chains by clock leaf cut the hops
between leaves from 7,131 to 1,844.

Repair with the tree left setup at -0.67 ps and hold at +3.7 ps. It inserted
2,193 hold buffers, most on the write data of the macros (from the crossing
registers of the capture store, and in the energy combiner) and on the state
port registers. The shift-mode hold stage then found 272 endpoints, the worst
at -13.5 ps on ring_node registers fed from core_clk, and inserted 395 more.

5 Not checked
=============

Nothing here comes from extracted parasitics. In the lead table the first
column is read from the tree-stage database after repair, the second from a
run of the new hook on the same placed database, before repair and before
the root delays were added, so the two are not strictly alike.
