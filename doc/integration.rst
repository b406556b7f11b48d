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

Release 1.1 is release 1.0 with ECO 1, which adds register PEAK_FLOOR and
the peak-list floor (*Run eco1: peak-list floor on release 1.0*). Its pins,
outline and placement are those of release 1.0. The scan chains, hold
buffers and clock alignment below are those of release 1.1, from its final
database, views (``make views``) and alignment report (``make alignment``).
Release 1.1 is not signed off: its open items are listed in section 12.
Other figures come from release 1.0, the run that rebuilt the block from a
clean checkout with ``make signoff`` and signed it off (*Run release1:
release 1.0 from a clean checkout*).

2 Pins
======

The signal pins are placed as listed below, read from the LEF abstract of
release 1.0. Positions are pin centres along the edge, in um from the die origin
at the southwest corner. Each pin is 24 nm wide and reaches 84 nm into the
block (core_clk 400 nm).

.. table:: Signal pins

   =====  =====  ==========================  =====================
   Edge   Layer  Pins                        Position (um)
   =====  =====  ==========================  =====================
   West   M4     ``dfe_rst_n``               y 108.11
   West   M4     ``dfe_data[63:0]``          y 122.03 to 145.16
   West   M4     ``dfe_valid``               y 132.01
   West   M4     ``dfe_clk``                 y 144.88
   East   M4     ``state_out_data[63:0]``    y 133.26 to 145.84
   East   M4     ``state_out_valid``         y 133.36
   East   M4     ``state_out_ready``         y 133.45
   East   M4     ``state_in_data[63:0]``     y 136.43 to 145.55
   East   M4     ``state_in_valid``          y 137.39
   East   M4     ``state_in_ready``          y 138.06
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
in ps, from the routed database and SPEF of release 1.0 with one corner
loaded in each openroad session (``make views``). A register's latency is
taken midway between its early and late arrival under the 5% OCV derates of
the SDC. The clock pin is driven by an ideal edge, so the delay of the chip's
own clock driver comes on top.

.. table:: Clock latency at the registers, release 1.0

   ========  =========  ======  =====  =====  =====
   Clock     Registers  Corner  Min    Mean   Max
   ========  =========  ======  =====  =====  =====
   core_clk  8,430      SS      204.9  227.9  247.1
   core_clk  8,430      TT      165.6  183.0  199.6
   core_clk  8,430      FF      145.0  159.5  174.8
   dfe_clk   2,567      SS      235.5  241.1  247.8
   dfe_clk   2,567      TT      182.4  187.3  193.7
   dfe_clk   2,567      FF      153.5  157.9  164.0
   ring_clk  814        SS      227.7  232.4  244.3
   ring_clk  814        TT      175.1  179.3  190.2
   ring_clk  814        FF      146.3  150.2  160.4
   ========  =========  ======  =====  =====  =====

The twelve SRAM clock pins on core_clk lie between 189.9 and 218.8 ps at
SS, 150.9 and 174.0 ps at TT and 130.1 and 150.0 ps at FF. They lead the
registers that drive their inputs, so that the macro hold time is met by
skew. The Liberty views carry each tree as the early minimum and late
maximum over all its sinks, SRAM pins included, as listed below in ps.

.. table:: Clock tree paths in the Liberty views, rising edge

   ========  =============  =============  =============
   Clock     SS min / max   TT min / max   FF min / max
   ========  =============  =============  =============
   core_clk  186.5 / 252.8  148.3 / 204.0  128.1 / 178.4
   dfe_clk   230.2 / 252.8  178.7 / 197.2  150.7 / 166.8
   ring_clk  222.9 / 248.9  171.9 / 193.4  143.9 / 162.9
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
listed below, from the routed database and SPEF of release 1.1 (ECO 1, run
eco1c) with one corner loaded in each session (``make alignment``). A tree is named by its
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
   core_clk   dfe_clk    489.1     73.4      567.7     54.0      608.6     36.9
   core_clk   ring_clk   3542.2    -         3681.1    -         3755.2    -
   dfe_clk    core_clk   610.5     62.5      689.4     35.9      734.3     14.1
   ring_clk   core_clk   613.1     -         702.2     -         752.6     -
   =========  =========  ========  ========  ========  ========  ========  ========

The slacks of mode ``shift`` are listed below in ps.

.. table:: Worst cross-tree slack in mode shift (ps)

   =========  =========  ========  ========  ========  ========  ========  ========
   Launch     Capture    SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
   =========  =========  ========  ========  ========  ========  ========  ========
   core_clk   dfe_clk    9584.9    73.4      9663.5    54.0      9704.4    36.9
   core_clk   ring_clk   9345.2    36.3      9489.7    23.9      9565.3    14.8
   dfe_clk    core_clk   9573.3    62.5      9652.2    35.9      9697.1    14.1
   ring_clk   core_clk   9518.8    93.5      9619.3    52.9      9677.5    25.8
   =========  =========  ========  ========  ========  ========  ========  ========

The window of each pair of pins follows from them as listed below, in ps.

.. table:: Window of the lag of pin B behind pin A (ps)

   ======  ======  =========  =========  ========  ========
   Mode    Corner  Pin A      Pin B      Earliest  Latest
   ======  ======  =========  =========  ========  ========
   func    SS      core_clk   dfe_clk    -62.5     73.4
   func    TT      core_clk   dfe_clk    -35.9     54.0
   func    FF      core_clk   dfe_clk    -14.1     36.9
   shift   SS      core_clk   dfe_clk    -62.5     73.4
   shift   SS      core_clk   ring_clk   -93.5     36.3
   shift   TT      core_clk   dfe_clk    -35.9     54.0
   shift   TT      core_clk   ring_clk   -52.9     23.9
   shift   FF      core_clk   dfe_clk    -14.1     36.9
   shift   FF      core_clk   ring_clk   -25.8     14.8
   ======  ======  =========  =========  ========  ========

The window is narrowest at FF. There dfe_clk may reach its pin at most
14.1 ps before and 36.9 ps after core_clk in both modes, and in mode
``shift`` the ring_clk pin at most 25.8 ps before and 14.8 ps after the
core_clk pin. In release 1.0 the same windows were -14.1 to +29.4 ps and
-20.5 to +17.1 ps. ECO 1 rerouted the leaf nets that took its new flops and
the nets around its cells, which moved the worst cross-tree paths by a few
ps. The chip's skew between the pins, at the same edge of the PLL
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

A typical gap is programmed as follows:

1. Write NEW_ACCUM to COMMAND when a new cell search begins.
2. Write DFE_GAIN, DOPPLER_BASE, DOPPLER_STEP, ENERGY_SHIFT, STATE_WORDS,
   TIMING_ADV and PHASE_ADV, and from release 1.1 PEAK_FLOOR.
3. Write GAP_START, GAP_LENGTH, WIN_START0 to 3 and WINDOW_MASK, then ARM.
4. On ``results_irq``, read REPORT_STATUS, PEAK0 to PEAK3, STAMP0 to STAMP3
   and SEARCH_CYCLES, then write IRQ_CLEAR.

The gap must last at least the last window's start plus 147,616 core_clk
cycles, or that window is reported as MISSED.

From release 1.1, PEAK_FLOOR (0x16) keeps candidates below its value out of
the peak list, so a report can hold fewer than four valid entries. It is
taken with the other search parameters when the search starts, so a write
during a search applies from the next one. A ring reset clears it to 0.

7 Scan
======

Every flop is in one of 16 chains, and chain n runs from ``scan_in[n]`` to
``scan_out[n]``. Each chain stays within one clock domain, so no lockup latch
is used. The flops are SDFH cells, whose only output is QN, so a chain of odd
length returns its data inverted. ``scan_en`` high shifts the chains and
opens every clock gate. The chains of release 1.0 are listed below, with
their lengths in release 1.1, where ECO 1 added 16 flops to each of chains
1, 3 and 15.

.. table:: Scan chains, release 1.0 and 1.1

   =====  ============================  ========  ===========  ===========
   Chain  Ports                         Domain    Flops, 1.0   Flops, 1.1
   =====  ============================  ========  ===========  ===========
   0      scan_in[0], scan_out[0]       core_clk  766          766
   1      scan_in[1], scan_out[1]       core_clk  766          782
   2      scan_in[2], scan_out[2]       core_clk  767          767
   3      scan_in[3], scan_out[3]       core_clk  766          782
   4      scan_in[4], scan_out[4]       core_clk  766          766
   5      scan_in[5], scan_out[5]       core_clk  767          767
   6      scan_in[6], scan_out[6]       core_clk  766          766
   7      scan_in[7], scan_out[7]       core_clk  766          766
   8      scan_in[8], scan_out[8]       core_clk  767          767
   9      scan_in[9], scan_out[9]       core_clk  766          766
   10     scan_in[10], scan_out[10]     core_clk  767          767
   11     scan_in[11], scan_out[11]     dfe_clk   641          641
   12     scan_in[12], scan_out[12]     dfe_clk   642          642
   13     scan_in[13], scan_out[13]     dfe_clk   642          642
   14     scan_in[14], scan_out[14]     dfe_clk   642          642
   15     scan_in[15], scan_out[15]     ring_clk  814          830
   =====  ============================  ========  ===========  ===========

The chains hold 11,811 flops in release 1.0 and 11,859 in release 1.1, and
a full load takes 814 and 830 shift cycles.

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
from the full sign-off run of release 1.0 at TT, is split as below.

.. table:: Power at the workload, release 1.0

   ===================  ==========
   Part                 Power (mW)
   ===================  ==========
   SRAM macros          49.3
   Clock network        8.2
   Sequential cells     6.6
   Combinational cells  2.3
   Total                66.4
   ===================  ==========

The macro figure holds the IR allowance of 3 mW for each of the eleven
fakeram_256x64 and 2 mW for the fakeram7_128x64 (35 mW in all), which sign-off
adds to their typical Liberty power.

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

That is 32 VDD and 31 VSS bumps. With them, the block's own drop in release
1.0 is 2.06% on VDD (14.4 mV) and 2.80% on VSS (19.6 mV), against its
limit of 3% per rail. The drops of the levels add, so the chip's share of
each rail's budget must leave room for these figures.

10 Hold buffers
===============

The hold buffers of release 1.1 are given for each mode by launch and capture
clock and by corner, as count (n), area (um2) and share of the standard-cell
area (%), from ``make hold-table`` on the ECO 1 database (run eco1c). ECO 1
added no hold buffer, so they are the 1,635 buffers of release 1.0. In mode
shift at SS one buffer counted under ring_clk to core_clk in release 1.0
counts under core_clk to core_clk, because the worst hold path through it
changed.

The hold buffers of mode ``func`` are listed below.

.. table:: Hold buffers in mode func

   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====
   Clocks                          SS                     TT                     FF
   ------------------------------  ---------------------  ---------------------  ---------------------
   Launch          Capture         n      um2      %      n      um2      %      n      um2      %
   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====
   core_clk        core_clk        674    49.13    0.40   674    49.13    0.40   674    49.13    0.40
   dfe_clk         core_clk        194    14.14    0.11   194    14.14    0.11   196    14.29    0.12
   dfe_clk         dfe_clk         76     5.54     0.04   76     5.54     0.04   74     5.39     0.04
   ring_clk        ring_clk        26     1.90     0.02   26     1.90     0.02   26     1.90     0.02
   input ports     core_clk        271    19.76    0.16   271    19.76    0.16   271    19.76    0.16
   input ports     dfe_clk         259    18.88    0.15   259    18.88    0.15   259    18.88    0.15
   input ports     ring_clk        32     2.33     0.02   32     2.33     0.02   32     2.33     0.02
   no hold path                    103    7.51     0.06   103    7.51     0.06   103    7.51     0.06
   Total                           1635   119.19   0.97   1635   119.19   0.97   1635   119.19   0.97
   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====

The hold buffers of mode ``shift`` are listed below.

.. table:: Hold buffers in mode shift

   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====
   Clocks                          SS                     TT                     FF
   ------------------------------  ---------------------  ---------------------  ---------------------
   Launch          Capture         n      um2      %      n      um2      %      n      um2      %
   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====
   core_clk        core_clk        641    46.73    0.38   639    46.58    0.38   639    46.58    0.38
   core_clk        ring_clk        12     0.87     0.01   12     0.87     0.01   12     0.87     0.01
   dfe_clk         core_clk        194    14.14    0.11   194    14.14    0.11   196    14.29    0.12
   dfe_clk         dfe_clk         76     5.54     0.04   76     5.54     0.04   74     5.39     0.04
   ring_clk        core_clk        120    8.75     0.07   122    8.89     0.07   122    8.89     0.07
   ring_clk        ring_clk        3      0.22     0.00   3      0.22     0.00   3      0.22     0.00
   input ports     core_clk        298    21.72    0.18   298    21.72    0.18   298    21.72    0.18
   input ports     dfe_clk         259    18.88    0.15   259    18.88    0.15   259    18.88    0.15
   input ports     ring_clk        32     2.33     0.02   32     2.33     0.02   32     2.33     0.02
   Total                           1635   119.19   0.97   1635   119.19   0.97   1635   119.19   0.97
   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====

A clock is named by the port whose tree clocks the register, so in mode
``shift`` the names stand for the three branches of scan_clk. Each buffer is
counted once in every column, under the worst hold path through it, and the
row *no hold path* holds the buffers that no hold check of mode ``func``
crosses. In every column the total is 1,635 buffers of 119.19 um2, which is
0.97% of the standard-cell area of 12,319.9 um2 in release 1.1, against the
limit of 8% (985.6 um2). In release 1.0 the area was 12,253.7 um2.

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
release 1.0 are listed below.

.. table:: Reference registers, release 1.0

   =====  ========  =================================================================================
   Mode   Clock     Clock pin
   =====  ========  =================================================================================
   func   core_clk  ``u_correlator.g_group[0].u_group.g_lane[2].u_lane.real_sum[4][1]$_DFF_P_/CLK``
   func   dfe_clk   ``u_dfe_frontend.g_channel[1].u_halfband.odd_line[7][3]$_SDFFCE_PN0P_/CLK``
   func   ring_clk  ``u_ring_node.phase_advance[0]$_SDFFE_PP0P_/CLK``
   shift  scan_clk  ``u_correlator.slot_cycle[6]$_SDFFE_PP0P_/CLK``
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
views of release 1.0 every check passed, for example:

.. code-block:: text

   READ PASS outline GDS 227.520 x 170.640 um, LEF 227.520 x 170.640 um
   READ PASS 258 pin names and layers alike in LEF and GDS
   READ pins by layer M4 199, M5 57, M9 2
   READ PASS PLL keep-out (0 to 26.16 um) empty below M6: 0 GDS shapes or cells, 0 LEF obstructions
   READ PASS SS 255 of 256 ports with timing arcs, every data port to its own clock, clock ports with tree paths
   READ PASS func session: netlist linked with the kit's LEF, 256 ports as in the LEF
   READ PASS netlist 91813 instances, 12 SRAM macros

The views of release 1.1 (run eco1c, ``make views`` on the ECO database)
passed the same read-back, with 92,403 netlist instances.

12 Known risks
==============

The thinnest margins of release 1.0 and the assumptions behind them are
listed below. Each figure comes from the release run. In release 1.1 (run
eco1c) the thinnest hold margin in mode shift at FF is +1.1 ps, from
``scan_in[15]`` to the scan input of the first flop of chain 15 (the ECO's
new chain-15 flops load that flop's ring_clk leaf buffer, which arrives
4.3 ps later than in release 1.0), and in mode func at FF +5.2 ps; the
ring_clk tree is 11.9 ps ahead of core_clk's mean latency at FF, and the
windows of section 3.1 are 51.0 (dfe_clk) and 40.6 (ring_clk, mode
``shift``) ps wide at FF. Setup at SS is +22.7 ps. Release 1.1 is not
signed off: routing rules and DRC fail around the patch, and its open
items stand in the project's pending list.

.. table:: Known risks

   ==================================  =============================================================
   Risk                                Figure and effect
   ==================================  =============================================================
   Shift-mode hold at FF               +2.2 ps, the thinnest margin of the block, from ``scan_in[2]``
                                       to the scan input of the first flop of chain 2
                                       (sign-off slack). Chain hops keep +7.2 ps or more and
                                       no hop joins two clock trees (``make shift-risk``).
   Functional hold at FF               +5.2 ps, from ``state_out_ready`` to the skid register of
                                       the serving-state output buffer (sign-off slack).
   ring_clk ahead of core_clk          The ring_clk tree is 15.7 ps ahead of core_clk's mean
                                       latency at FF, against the 5 ps aimed at and the 10 ps
                                       match of the specification. Hold from ring_clk to core_clk
                                       in mode ``shift`` at FF keeps +20.5 ps, with 122 hold
                                       buffers on those paths.
   Typical-only SRAM timing            The macros have one typical Liberty view, derated by 10% at
                                       every corner, so every path that touches a macro is an
                                       estimate. The macro inputs keep 11.9 ps of hold at
                                       FF in mode shift.
   Clock-pin alignment                 The windows of section 3.1 are 43.5 (dfe_clk) and 37.6 (ring_clk, mode
                                       ``shift``) ps wide at FF.
                                       The chip's own pin skew and any flat-timing difference
                                       between the block alone and the block in the chip must fit
                                       inside them.
   ==================================  =============================================================

The two thinnest hold margins are on input ports, whose minimum delay of 0
is counted from the clock edge at the reference register of section 11. An
input that the chip changes earlier than that edge eats directly into them.
