.. ============================================================================
.. integration.rst
.. Integration notes for Ernak-MGS
.. ============================================================================

==============================
Ernak-MGS integration notes
==============================

1 Block
=======

Ernak-MGS is one flat hard block of 227.52 x 170.64 um in ASAP7, with its core
inset 2.16 um from each die edge. Its core_clk pin sits on the south edge,
just east of a keep-out at the southwest corner that is left for the baseband
PLL. The DFE stream enters on the west edge, the serving-state port leaves on
the east edge, and the register ring, the interrupt and the frame strobe are
on the north edge. The scan port is on the south edge.

Release 1.1 contains register PEAK_FLOOR with the peak-list floor
(section 6). Every layout and timing figure in these notes comes from its
routed database, hand-off views (``make views``) and reports, all from run
release11 (*Run release11: release 1.1 laid out anew*), in which release
1.1 signed off.

2 Pins
======

The signal pins are placed as listed below, read from the LEF abstract of
run release11. Positions are pin centres along the edge, in um from the die
origin at the southwest corner. Each pin is 24 nm wide and reaches 84 nm
into the block (core_clk 400 nm).

.. table:: Signal pins

   =====  =====  ==========================  =====================
   Edge   Layer  Pins                        Position (um)
   =====  =====  ==========================  =====================
   West   M4     ``dfe_rst_n``               y 105.32
   West   M4     ``dfe_data[63:0]``          y 133.36 to 153.90
   West   M4     ``dfe_valid``               y 139.12
   West   M4     ``dfe_clk``                 y 149.39
   East   M4     ``state_out_data[63:0]``    y 133.26 to 145.84
   East   M4     ``state_out_valid``         y 133.36
   East   M4     ``state_out_ready``         y 133.45
   East   M4     ``state_in_data[63:0]``     y 136.43 to 145.55
   East   M4     ``state_in_valid``          y 139.21
   East   M4     ``state_in_ready``          y 138.35
   North  M5     ``ring_clk``                x 100.14
   North  M5     ``frame_strobe``            x 100.24
   North  M5     ``ring_in_data[7:0]``       x 100.33 to 102.06
   North  M5     ``ring_out_data[7:0]``      x 100.43 to 102.16
   North  M5     ``results_irq``             x 100.62
   North  M5     ``ring_in_valid``           x 100.91
   North  M5     ``ring_out_valid``          x 101.29
   North  M5     ``ring_rst_n``              x 101.96
   South  M5     ``core_clk``                x 28.14
   South  M5     ``scan_en``                 x 29.20
   South  M5     ``core_rst_n``              x 39.08
   South  M5     ``scan_out[15:0]``          x 127.12 to 128.56
   South  M5     ``scan_in[15:0]``           x 128.65 to 130.09
   =====  =====  ==========================  =====================

VDD and VSS are pins on the M9 straps of the power mesh, which run from y =
2.151 to 168.489 um. Each rail has nine straps of 1.6 um at a 25.2 um pitch,
centred at x = 7.36 + 25.2k um for VDD and x = 4.16 + 25.2k um for VSS (k = 0
to 8).

3 Clocks
========

The clocks must be supplied as below.

.. table:: Clock supply

   ===========  ==========================================================
   Clock        Requirement
   ===========  ==========================================================
   core_clk     1105.92 MHz (904.2 ps) from the modem PLL
   dfe_clk      122.88 MHz from the same PLL, rising edges aligned with
                every ninth core_clk rising edge at the block pins
   ring_clk     250 MHz, any phase
   ===========  ==========================================================

The dfe_clk to core_clk crossing is timed as synchronous, so the phase
relation at the pins is part of the block's timing. In scan shift the tester
clock drives all three clock pins together.

The latency from each clock pin to the register clock pins is given below,
in ps, from the routed database and SPEF of run release11 with one corner
loaded in each openroad session (``make views``). A register's latency is
taken midway between its early and late arrival under the 5% OCV derates of
the SDC. The clock pin is driven by an ideal edge, so the delay of the chip's
own clock driver comes on top.

.. table:: Clock latency at the registers

   ========  =========  ======  =====  =====  =====
   Clock     Registers  Corner  Min    Mean   Max
   ========  =========  ======  =====  =====  =====
   core_clk  8,463      SS      219.2  229.0  253.1
   core_clk  8,463      TT      175.1  184.1  203.9
   core_clk  8,463      FF      152.2  160.6  177.1
   dfe_clk   2,567      SS      220.7  241.2  246.8
   dfe_clk   2,567      TT      172.7  187.6  192.9
   dfe_clk   2,567      FF      146.6  158.3  163.5
   ring_clk  830        SS      244.7  250.5  263.5
   ring_clk  830        TT      188.0  193.0  205.1
   ring_clk  830        FF      156.9  161.5  173.1
   ========  =========  ======  =====  =====  =====

The twelve SRAM clock pins on core_clk lie between 192.5 and 229.2 ps at
SS, 153.5 and 181.3 ps at TT and 132.7 and 155.9 ps at FF. Each macro leads
the registers that drive its inputs, so that the macro hold time is met by
skew. The Liberty views carry each tree as the early minimum and late
maximum over all its sinks, SRAM pins included, as listed below in ps.

.. table:: Clock tree paths in the Liberty views, rising edge

   ========  =============  =============  =============
   Clock     SS min / max   TT min / max   FF min / max
   ========  =============  =============  =============
   core_clk  189.9 / 257.8  151.4 / 207.7  131.0 / 181.0
   dfe_clk   215.8 / 252.2  169.2 / 196.5  143.9 / 166.2
   ring_clk  239.8 / 268.4  184.6 / 208.6  154.4 / 175.9
   ========  =============  =============  =============

3.1 Alignment of the clock pins
-------------------------------

The block times the paths between its clock trees against edges that reach
the three clock pins at the same time, so the chip's clock distribution must
hold the pins to that alignment. Let d be the time by which the edge at pin B
follows the edge at pin A. A path from A to B loses d of hold slack and gains
d of setup slack, and a path from B to A does the opposite, so every
cross-tree check holds while d lies between the minimum of the hold slack
from B to A and the setup slack from A to B, taken negative, and the minimum
of the hold slack from A to B and the setup slack from B to A.

The worst slacks of the register-to-register paths between the trees are
listed below, from the routed database and SPEF of run release11 with one
corner loaded in each session (``make alignment``). A tree is named by its
clock pin, so in mode ``shift`` the names stand for the three branches of the
tester clock. The slacks already include the specification's 10 ps hold
uncertainty and the 5% OCV derates. In mode ``func`` ring_clk is asynchronous,
and its crossings are bounded by delays that ignore clock latency, so it has
no window there. dfe_clk and ring_clk share no timed path in either mode.

The slacks of mode ``func`` are listed below in ps.

.. table:: Worst cross-tree slack in mode func (ps)

   =========  =========  ========  ========  ========  ========  ========  ========
   Launch     Capture    SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
   =========  =========  ========  ========  ========  ========  ========  ========
   core_clk   dfe_clk    345.1     84.0      452.5     55.6      508.6     36.5
   core_clk   ring_clk   3540.5    -         3678.8    -         3749.4    -
   dfe_clk    core_clk   625.1     66.7      705.3     36.0      749.6     13.5
   ring_clk   core_clk   640.9     -         730.1     -         778.3     -
   =========  =========  ========  ========  ========  ========  ========  ========

The slacks of mode ``shift`` are listed below in ps.

.. table:: Worst cross-tree slack in mode shift (ps)

   =========  =========  ========  ========  ========  ========  ========  ========
   Launch     Capture    SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
   =========  =========  ========  ========  ========  ========  ========  ========
   core_clk   dfe_clk    9440.9    84.0      9548.3    55.6      9604.4    36.5
   core_clk   ring_clk   9351.8    26.1      9493.2    16.4      9564.0    7.9
   dfe_clk    core_clk   9587.9    66.7      9668.1    36.0      9712.5    13.5
   ring_clk   core_clk   9543.4    78.1      9646.4    49.1      9704.0    24.0
   =========  =========  ========  ========  ========  ========  ========  ========

The window of each pair of pins follows from them as listed below, in ps.

.. table:: Window of the lag of pin B behind pin A (ps)

   ======  ======  =========  =========  ========  ========
   Mode    Corner  Pin A      Pin B      Earliest  Latest
   ======  ======  =========  =========  ========  ========
   func    SS      core_clk   dfe_clk    -66.7     84.0
   func    TT      core_clk   dfe_clk    -36.0     55.6
   func    FF      core_clk   dfe_clk    -13.5     36.5
   shift   SS      core_clk   dfe_clk    -66.7     84.0
   shift   SS      core_clk   ring_clk   -78.1     26.1
   shift   TT      core_clk   dfe_clk    -36.0     55.6
   shift   TT      core_clk   ring_clk   -49.1     16.4
   shift   FF      core_clk   dfe_clk    -13.5     36.5
   shift   FF      core_clk   ring_clk   -24.0     7.9
   ======  ======  =========  =========  ========  ========

The window is narrowest at FF. There dfe_clk may reach its pin at most
13.5 ps before and 36.5 ps after core_clk in both modes, and in mode
``shift`` the ring_clk pin at most 24.0 ps before and 7.9 ps after the
core_clk pin. The chip's skew between the pins, at the same edge of the PLL
or tester clock, must fit inside these windows at every corner.

4 Resets
========

The three resets are active low and may be asserted and released
asynchronously, in any order, with the clocks running. Each must be held low
for at least the length below (*Ernak-MGS specification*, section 4.3). A
reset of one domain alone leaves the others running, with the effects given in
*Ernak-MGS interface*, section 3.3.

.. table:: Minimum reset lengths

   ============  ==========  ====================  ===================
   Reset         Domain      Minimum low time      At the clock rates
   ============  ==========  ====================  ===================
   dfe_rst_n     dfe_clk     5 dfe_clk cycles      40.7 ns
   core_rst_n    core_clk    40 core_clk cycles    36.2 ns
   ring_rst_n    ring_clk    5 ring_clk cycles     20.0 ns
   ============  ==========  ====================  ===================

After the last reset ends, the block takes a ring access once 8 ring_clk and
8 core_clk cycles have passed, whichever ends later (*Ernak-MGS interface*,
section 3.4).

5 Port budgets
==============

A budget is an external delay counted from the clock edge as it reaches the
block's registers, at the mean latency of section 3, and not from the clock
pin. The hand-off SDC names a register near that mean as the reference of
each budget (section 11). An input must arrive no later than its maximum
after that edge and must not change before its minimum. For an output, the
maximum is what the chip may spend from the pin to its capturing register,
setup included, and a minimum of 0 means the chip's capture may need no hold
time beyond that edge.

The budgets of mode ``func`` are listed below.

.. table:: Port budgets, mode func

   ========  ===  ========  ========  ===============================================
   Clock     Dir  Max (ps)  Min (ps)  Ports
   ========  ===  ========  ========  ===============================================
   dfe_clk   in   3,700     0         ``dfe_data[63:0]``, ``dfe_valid``
   core_clk  in   360       0         ``state_in_data[63:0]``, ``state_in_valid``,
                                      ``state_out_ready``
   core_clk  in   400       0         ``frame_strobe``
   core_clk  out  360       0         ``state_out_data[63:0]``, ``state_out_valid``,
                                      ``state_in_ready``
   ring_clk  in   2,000     0         ``ring_in_data[7:0]``, ``ring_in_valid``
   ring_clk  out  2,000     0         ``ring_out_data[7:0]``, ``ring_out_valid``,
                                      ``results_irq``
   ========  ===  ========  ========  ===============================================

In mode ``shift`` one tester clock, scan_clk, runs at 100 MHz on all three
clock pins. Every other pin, functional and scan alike, then has a maximum of
2,000 ps and a minimum of 0 against it.

The resets are asynchronous. Each is bounded only by a maximum delay from the
pin to its synchronizer, clock latency ignored and with no hold check, of
904.2 ps in mode ``func`` and 2,000 ps in mode ``shift``. ``scan_en`` must be
held low in mode ``func``, and ``scan_in`` and ``scan_out`` are static there.
Both SDCs assume a BUFx4_ASAP7_75t_R driving every input and 4 fF on every
output.

6 Host software
===============

Every ring access returns a status byte. The host must check it, repeat an
access refused with BUSY and treat ERR as a programming fault. The results
interrupt is a level that stays high until IRQ_CLEAR is written, and a report
must be acknowledged before the next search ends or it is lost (OVERRUN).
A report that is discarded passes its ABORTED bit on to the next report that
is sent (*Ernak-MGS interface*, section 8.3).

A typical gap is programmed as follows:

1. Write NEW_ACCUM to COMMAND when a new cell search begins.
2. Write DFE_GAIN, DOPPLER_BASE, DOPPLER_STEP, ENERGY_SHIFT, STATE_WORDS,
   TIMING_ADV, PHASE_ADV and PEAK_FLOOR.
3. Write GAP_START, GAP_LENGTH, WIN_START0 to 3 and WINDOW_MASK, then ARM.
4. On ``results_irq``, read REPORT_STATUS, PEAK0 to PEAK3, STAMP0 to STAMP3
   and SEARCH_CYCLES, then write IRQ_CLEAR.

The gap must last at least the last window's start plus 147,616 core_clk
cycles, or that window is reported as MISSED.

PEAK_FLOOR (0x16) keeps candidates below its value out of the peak list, so
a report can hold fewer than four valid entries. It is taken with the other
search parameters when the search starts, so a write during a search applies
from the next one. A ring reset clears it to 0.

7 Scan
======

Every flop is in one of 16 chains, and chain n runs from ``scan_in[n]`` to
``scan_out[n]``. Each chain stays within one clock domain, so no lockup latch
is used. The flops are SDFH cells, whose only output is QN, so a chain of odd
length returns its data inverted. ``scan_en`` high shifts the chains and
opens every clock gate. The chains are listed below, from the scan chain
file of run release11.

.. table:: Scan chains

   =====  ============================  ========  =====
   Chain  Ports                         Domain    Flops
   =====  ============================  ========  =====
   0      scan_in[0], scan_out[0]       core_clk  769
   1      scan_in[1], scan_out[1]       core_clk  769
   2      scan_in[2], scan_out[2]       core_clk  770
   3      scan_in[3], scan_out[3]       core_clk  769
   4      scan_in[4], scan_out[4]       core_clk  769
   5      scan_in[5], scan_out[5]       core_clk  770
   6      scan_in[6], scan_out[6]       core_clk  769
   7      scan_in[7], scan_out[7]       core_clk  769
   8      scan_in[8], scan_out[8]       core_clk  770
   9      scan_in[9], scan_out[9]       core_clk  769
   10     scan_in[10], scan_out[10]     core_clk  770
   11     scan_in[11], scan_out[11]     dfe_clk   641
   12     scan_in[12], scan_out[12]     dfe_clk   642
   13     scan_in[13], scan_out[13]     dfe_clk   642
   14     scan_in[14], scan_out[14]     dfe_clk   642
   15     scan_in[15], scan_out[15]     ring_clk  830
   =====  ============================  ========  =====

The chains hold 11,860 flops, and a full load takes 830 shift cycles.

8 Keep-out and layers
=====================

The PLL keep-out is a 24 x 24 um square at the core's southwest corner that
reaches out to the die corner, so the block holds no shape below M6 from
(0, 0) to (26.16, 26.16) um. The PLL and its wires may use M1 to M5 there.
Signals of the block use M1 to M7, with routing from M2 up, and M8 and M9
carry only the power mesh. The LEF abstract obstructs every layer
over the whole outline, except M1 to M5 and the implant layers inside the
keep-out, so the chip routes nothing else over the block.

9 Power and IR drop
===================

The power of the testbench's sustained workload (642.9 us of simulated time),
from the full sign-off in run release11, in mode ``func`` at TT, is split as
below.

.. table:: Power at the workload

   ===================  ==========
   Part                 Power (mW)
   ===================  ==========
   SRAM macros          49.3
   Clock network        8.2
   Sequential cells     6.7
   Combinational cells  2.4
   Total                66.5
   ===================  ==========

The macro figure holds the IR allowance of 3 mW for each of the eleven
fakeram_256x64 and 2 mW for the fakeram7_128x64 (35 mW in all), which sign-off
adds to their typical Liberty power. The macro power, the total and the drops
below are therefore estimates. The activity comes from a simulation without
cell delays, so glitch power is left out.

The grid is fed from supply bumps over the block. Its static drop was taken at
that power with each rail held at 0.70 V at the bump positions below, as the
project's bump script (``scripts/bump_sources.py``) writes them into the
sign-off configuration. The chip must therefore place a bump at each of these
positions, each a 16 um pad over the M9 strap of its rail that feeds the strap
at its centre and 6 um above and below it, and hold the rail there. Bumps
stand in seven rows 25 um apart, VDD and VSS alternating along each row and
from row to row, which gives each rail a 50 um pitch. The bump centres are
listed below in die coordinates.

.. table:: Supply bumps

   ================================  ===================================  ===================================
   Rows, y (um)                      VDD bumps, x (um)                    VSS bumps, x (um)
   ================================  ===================================  ===================================
   10.32, 60.32, 110.32, 160.32      7.36, 57.76, 108.16, 158.56, 208.96  29.36, 79.76, 130.16, 180.56
   35.32, 85.32, 135.32              32.56, 82.96, 133.36, 183.76         4.16, 54.56, 104.96, 155.36, 205.76
   ================================  ===================================  ===================================

That is 32 VDD and 31 VSS bumps. With them, the block's own drop is 2.05% on
VDD (14.3 mV) and 2.78% on VSS (19.5 mV), against its limit of 3% per rail.
Both are worst at the serving-state macro in the northeast corner. The drops
of the levels add, so the chip's share of each rail's budget must leave room
for these figures.

10 Hold buffers
===============

The hold buffers are given for each mode by launch and capture clock and by
corner, as count (n), area (um2) and share of the standard-cell area (%),
from ``make hold-table`` on the database of run release11.

The hold buffers of mode ``func`` are listed below.

.. table:: Hold buffers in mode func

   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====
   Clocks                          SS                     TT                     FF
   ------------------------------  ---------------------  ---------------------  ---------------------
   Launch          Capture         n      um2      %      n      um2      %      n      um2      %
   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====
   core_clk        core_clk        699    50.96    0.41   699    50.96    0.41   699    50.96    0.41
   dfe_clk         core_clk        255    18.59    0.15   255    18.59    0.15   256    18.66    0.15
   dfe_clk         dfe_clk         63     4.59     0.04   63     4.59     0.04   62     4.52     0.04
   ring_clk        ring_clk        8      0.58     0.00   8      0.58     0.00   8      0.58     0.00
   input ports     core_clk        411    29.96    0.24   411    29.96    0.24   411    29.96    0.24
   input ports     dfe_clk         324    23.62    0.19   324    23.62    0.19   324    23.62    0.19
   input ports     ring_clk        18     1.31     0.01   18     1.31     0.01   18     1.31     0.01
   no hold path                    137    9.99     0.08   137    9.99     0.08   137    9.99     0.08
   Total                           1915   139.60   1.13   1915   139.60   1.13   1915   139.60   1.13
   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====

The hold buffers of mode ``shift`` are listed below.

.. table:: Hold buffers in mode shift

   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====
   Clocks                          SS                     TT                     FF
   ------------------------------  ---------------------  ---------------------  ---------------------
   Launch          Capture         n      um2      %      n      um2      %      n      um2      %
   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====
   core_clk        core_clk        698    50.88    0.41   698    50.88    0.41   698    50.88    0.41
   core_clk        ring_clk        1      0.07     0.00   1      0.07     0.00   1      0.07     0.00
   dfe_clk         core_clk        255    18.59    0.15   255    18.59    0.15   256    18.66    0.15
   dfe_clk         dfe_clk         63     4.59     0.04   63     4.59     0.04   62     4.52     0.04
   ring_clk        core_clk        88     6.42     0.05   88     6.42     0.05   88     6.42     0.05
   ring_clk        ring_clk        3      0.22     0.00   3      0.22     0.00   3      0.22     0.00
   input ports     core_clk        464    33.83    0.27   464    33.83    0.27   464    33.83    0.27
   input ports     dfe_clk         324    23.62    0.19   324    23.62    0.19   324    23.62    0.19
   input ports     ring_clk        19     1.39     0.01   19     1.39     0.01   19     1.39     0.01
   Total                           1915   139.60   1.13   1915   139.60   1.13   1915   139.60   1.13
   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====

A clock is named by the port whose tree clocks the register, so in mode
``shift`` the names stand for the three branches of scan_clk. Each buffer is
counted once in every column, under the worst hold path through it, and the
row *no hold path* holds the buffers that no hold check of mode ``func``
crosses. In every column the total is 1,915 buffers of 139.60 um2, which is
1.13% of the standard-cell area of 12,312.4 um2, against the limit of 8%
(985.0 um2).

11 Hand-off views
=================

``make views`` writes the hand-off views of the routed block and then reads
each one back in a fresh session. VIEW_SOURCE names the results folder that
they are taken from and VIEWS the folder that they are written to. By default
they come from the flow's own results, after the flow has run to GDS, and go
to ``build/views``. Another folder is taken as it is, without running the
flow:

.. code-block:: text

   make views VIEW_SOURCE=path/to/results VIEWS=build/views_release

The views are listed below.

.. table:: Hand-off views

   ============================  ===================================  ==================================
   File                          Contents                             Written by
   ============================  ===================================  ==================================
   ernak_mgs.gds                 layout with the kit's cells          copy of the flow's GDS
   ernak_mgs.lef                 abstract, pins and obstructions      ``write_abstract_lef``, with the
                                                                      keep-out opened below M6
   ernak_mgs_CORNER.lib          timing model of mode ``func``        ``write_timing_model``, one
                                                                      openroad session a corner
   ernak_mgs_CORNER_latency.txt  register clock latency of section 3  the same session
   ernak_mgs.v                   routed netlist, scan inserted        copy of the flow's netlist
   ernak_mgs.spef                extracted parasitics                 copy of the flow's SPEF
   ernak_mgs_MODE.sdc            constraints of one mode              ``write_sdc`` after reading the
                                                                      mode's SDC
   ============================  ===================================  ==================================

CORNER is SS, TT or FF, and MODE is func or shift.

The SRAM cells are empty in the GDS, because the kit's fakerams have no
layout, so the chip's merge must supply them. The flow extracts one SPEF, as
the kit has one set of extraction rules, and it serves all three corners.

The project's mode SDCs place each budget at the register nearest the mean
clock arrival through a procedure of the sign-off tool, which an integrator does
not have. The hand-off copies are therefore written by ``write_sdc`` in an
openroad session that holds the routed database, its SPEF and all three
corners, after the mode's SDC has been read. Each budget then names its
reference register as ``-reference_pin``, and the file needs nothing outside
itself. Times are in ps and capacitances in fF. The reference registers of
the views of run release11 are listed below.

.. table:: Reference registers

   =====  ========  =================================================================================
   Mode   Clock     Clock pin
   =====  ========  =================================================================================
   func   core_clk  ``u_correlator.u_nco_derotator.sum_is[20]$_DFF_P_/CLK``
   func   dfe_clk   ``u_dfe_frontend.g_channel[2].u_cic.comb_delay1[6]$_SDFFE_PN0P_/CLK``
   func   ring_clk  ``u_ring_node.energy_value[5]$_SDFFE_PN0P_/CLK``
   shift  scan_clk  ``u_energy_combiner.old_bin[7]$_SDFF_PP0_/CLK``
   =====  ========  =================================================================================

The timing models are written from the functional hand-off SDC with its
driving cells left out, so the clock pins see an ideal edge and the chip's
own driver is not counted into every arc. ``scan_en`` is held low there and
has no arc. In mode ``shift`` the block is timed with its netlist, SPEF and
``ernak_mgs_shift.sdc``.

The read-back fails on any mismatch and keeps its records and logs in the
``read`` folder beside the views. It compares the LEF with the GDS (outline,
pin names and layers, each GDS pin label on its pin shape and inside the LEF
pin, nothing below M6 in the keep-out), lists every port with timing arcs in
each Liberty view and holds each data port to its own clock, links the
netlist with the kit's LEF in openroad and compares its ports with the LEF,
reads each SDC on the netlist and the SPEF with the functional one. On the
views of run release11 every check passed, for example:

.. code-block:: text

   READ PASS outline GDS 227.520 x 170.640 um, LEF 227.520 x 170.640 um
   READ PASS 258 pin names and layers alike in LEF and GDS
   READ pins by layer M4 199, M5 57, M9 2
   READ PASS PLL keep-out (0 to 26.16 um) empty below M6: 0 GDS shapes or cells, 0 LEF obstructions
   READ PASS SS 255 of 256 ports with timing arcs, every data port to its own clock, clock ports with tree paths
   READ PASS func session: netlist linked with the kit's LEF, 256 ports as in the LEF
   READ PASS netlist 92867 instances, 12 SRAM macros

12 Known risks
==============

The thinnest margins of release 1.1 and the assumptions behind them are
listed below, from the full sign-off in run release11 (sign-off slack),
its shift-risk report (``make shift-risk``) and its clock report
(``make clock-report``). Setup in mode ``func`` at SS keeps +21.1 ps, from
``lane_select[0]`` to ``real_sum[1][15]`` in lane 3 of correlator group 2.

.. table:: Known risks

   ==================================  =============================================================
   Risk                                Figure and effect
   ==================================  =============================================================
   Shift-mode hold at FF               +6.6 ps, the thinnest margin of the block, from
                                       ``scan_in[15]`` to the scan input of
                                       ``u_ring_node.mirror_peak[3][6]``, the first flop of chain
                                       15 (sign-off slack). Chain hops keep +7.0 ps or more, and
                                       no hop joins two clock trees (``make shift-risk``).
   Functional hold at FF               +7.0 ps, from ``u_energy_combiner.u_peak_list.``
                                       ``entry_pss[0][1]`` to the scan input of
                                       ``entry_pss[2][0]`` (sign-off slack).
   SRAM clock lead                     Every macro leads the registers that drive its inputs by
                                       16.5 to 36.6 ps at FF, against the 15 ps floor of the
                                       specification. Capture-store bank 0 leads by 16.5 ps only
                                       because the closing stage delays the clock of the
                                       capture store's input registers (LVT leaf buffers). The
                                       macro inputs keep +7.8 ps of hold or more at FF in mode
                                       shift (``make shift-risk``).
   ring_clk ahead of core_clk          On the late arrivals of sign-off (``make shift-risk``), the
                                       ring_clk tree is 5.0 ps and the dfe_clk tree 8.0 ps ahead
                                       of core_clk's mean at FF, within the 10 ps match of the
                                       specification. In mode ``shift`` at FF, hold
                                       from ring_clk to core_clk keeps +24.0 ps with 88 hold
                                       buffers on those paths, and from core_clk to ring_clk
                                       +7.9 ps with one.
   Typical-only SRAM timing            The macros have one typical Liberty view. Its delays and
                                       its setup and hold checks are derated by 10% at every
                                       corner, so the 50 ps setup and hold are timed as 55 ps,
                                       and every path that touches a macro is an estimate.
   Clock-pin alignment                 The windows of section 3.1 are 50.0 (dfe_clk) and 31.9
                                       (ring_clk, mode ``shift``) ps wide at FF.
                                       The chip's own pin skew and any flat-timing difference
                                       between the block alone and the block in the chip must fit
                                       inside them.
   ==================================  =============================================================

The thinnest hold margin on an input port is that of ``scan_in[15]`` to
the scan input of the first flop of chain 15 (+6.6 ps in mode ``shift`` at
FF). Their minimum delay of
0 is counted from the clock edge at the reference register of section 11. An
input that the chip changes earlier than that edge eats directly into them.
