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

The figures below come from run close12, the closure run from the revised
RTL, and its full sign-off run (*Run close12: closure run from the revised
RTL*). That run is not signed off, so the figures will be taken again from
the run that is.

2 Pins
======

The signal pins are placed as listed below, read from the LEF abstract of run
close12. Positions are pin centres along the edge, in um from the die origin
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
in ps, from the routed database and SPEF of run close12 with one corner
loaded in each openroad session. A register's latency is taken midway between
its early and late arrival under the 5% OCV derates of the SDC. The clock pin
is driven by an ideal edge, so the delay of the chip's own clock driver comes
on top.

.. table:: Clock latency at the registers, run close12

   ========  =========  ======  =====  =====  =====
   Clock     Registers  Corner  Min    Mean   Max
   ========  =========  ======  =====  =====  =====
   core_clk  8,430      SS      200.5  232.9  309.1
   core_clk  8,430      TT      164.5  186.6  241.9
   core_clk  8,430      FF      145.8  162.1  206.6
   dfe_clk   2,567      SS      225.8  242.3  253.7
   dfe_clk   2,567      TT      177.7  188.4  199.5
   dfe_clk   2,567      FF      151.6  159.0  169.8
   ring_clk  814        SS      256.2  266.0  274.5
   ring_clk  814        TT      197.2  206.0  214.4
   ring_clk  814        FF      164.8  173.3  181.9
   ========  =========  ======  =====  =====  =====

The twelve SRAM clock pins on core_clk lie between 208.4 and 304.9 ps at SS,
175.1 and 236.7 ps at TT and 157.6 and 203.7 ps at FF. The core_clk tree of
run close12 misses the block's own skew and insertion targets, an open item,
so its spread is wider than that of the other two trees. The Liberty views
carry each tree as the early minimum and late maximum over all its sinks,
SRAM pins included, as listed below in ps.

.. table:: Clock tree paths in the Liberty views, rising edge

   ========  =============  =============  =============
   Clock     SS min / max   TT min / max   FF min / max
   ========  =============  =============  =============
   core_clk  195.8 / 317.2  160.7 / 247.8  142.5 / 211.5
   dfe_clk   220.8 / 258.9  174.0 / 203.2  148.6 / 172.7
   ring_clk  251.1 / 280.4  193.7 / 218.7  162.2 / 185.3
   ========  =============  =============  =============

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
   TIMING_ADV and PHASE_ADV.
3. Write GAP_START, GAP_LENGTH, WIN_START0 to 3 and WINDOW_MASK, then ARM.
4. On ``results_irq``, read REPORT_STATUS, PEAK0 to PEAK3, STAMP0 to STAMP3
   and SEARCH_CYCLES, then write IRQ_CLEAR.

The gap must last at least the last window's start plus 147,616 core_clk
cycles, or that window is reported as MISSED.

7 Scan
======

Every flop is in one of 16 chains, and chain n runs from ``scan_in[n]`` to
``scan_out[n]``. Each chain stays within one clock domain, so no lockup latch
is used. The flops are SDFH cells, whose only output is QN, so a chain of odd
length returns its data inverted. ``scan_en`` high shifts the chains and
opens every clock gate. The chains of run close12 are listed below.

.. table:: Scan chains, run close12

   =====  ============================  ========  =====
   Chain  Ports                         Domain    Flops
   =====  ============================  ========  =====
   0      scan_in[0], scan_out[0]       core_clk  766
   1      scan_in[1], scan_out[1]       core_clk  766
   2      scan_in[2], scan_out[2]       core_clk  767
   3      scan_in[3], scan_out[3]       core_clk  766
   4      scan_in[4], scan_out[4]       core_clk  766
   5      scan_in[5], scan_out[5]       core_clk  767
   6      scan_in[6], scan_out[6]       core_clk  766
   7      scan_in[7], scan_out[7]       core_clk  766
   8      scan_in[8], scan_out[8]       core_clk  767
   9      scan_in[9], scan_out[9]       core_clk  766
   10     scan_in[10], scan_out[10]     core_clk  767
   11     scan_in[11], scan_out[11]     dfe_clk   641
   12     scan_in[12], scan_out[12]     dfe_clk   642
   13     scan_in[13], scan_out[13]     dfe_clk   642
   14     scan_in[14], scan_out[14]     dfe_clk   642
   15     scan_in[15], scan_out[15]     ring_clk  814
   =====  ============================  ========  =====

The chains hold 11,811 flops, and a full load takes 814 shift cycles.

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
from the full sign-off run of close12 at TT, is split as below.

.. table:: Power at the workload, run close12

   ===================  ==========
   Part                 Power (mW)
   ===================  ==========
   SRAM macros          49.3
   Clock network        8.1
   Sequential cells     6.6
   Combinational cells  2.4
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

That is 32 VDD and 31 VSS bumps. With them, the block's own drop in run
close12 is 2.07% on VDD (14.5 mV) and 2.81% on VSS (19.7 mV), against its
limit of 3% per rail. The drops of the levels add, so the chip's share of
each rail's budget must leave room for these figures.

10 Hold buffers
===============

The hold buffers of run close12 are listed below for each mode by launch and
capture clock and by corner, as count (n), area (um2) and share of the
standard-cell area (%).

.. table:: Hold buffers in mode func

   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====
   Clocks                          SS                     TT                     FF
   ------------------------------  ---------------------  ---------------------  ---------------------
   Launch          Capture         n      um2      %      n      um2      %      n      um2      %
   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====
   core_clk        core_clk        2195   160.38   1.30   2195   160.38   1.30   2195   160.38   1.30
   dfe_clk         core_clk        207    15.09    0.12   207    15.09    0.12   208    15.16    0.12
   dfe_clk         dfe_clk         67     4.88     0.04   67     4.88     0.04   66     4.81     0.04
   ring_clk        ring_clk        30     2.19     0.02   30     2.19     0.02   30     2.19     0.02
   input ports     core_clk        412    30.03    0.24   412    30.03    0.24   412    30.03    0.24
   input ports     dfe_clk         319    23.26    0.19   319    23.26    0.19   319    23.26    0.19
   input ports     ring_clk        25     1.82     0.01   25     1.82     0.01   25     1.82     0.01
   no hold path                    216    15.75    0.13   216    15.75    0.13   216    15.75    0.13
   Total                           3471   253.40   2.06   3471   253.40   2.06   3471   253.40   2.06
   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====

.. table:: Hold buffers in mode shift

   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====
   Clocks                          SS                     TT                     FF
   ------------------------------  ---------------------  ---------------------  ---------------------
   Launch          Capture         n      um2      %      n      um2      %      n      um2      %
   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====
   core_clk        core_clk        2157   157.61   1.28   2157   157.61   1.28   2157   157.61   1.28
   core_clk        ring_clk        157    11.45    0.09   157    11.45    0.09   157    11.45    0.09
   dfe_clk         core_clk        207    15.09    0.12   207    15.09    0.12   208    15.16    0.12
   dfe_clk         dfe_clk         67     4.88     0.04   67     4.88     0.04   66     4.81     0.04
   ring_clk        core_clk        42     3.06     0.02   46     3.35     0.03   46     3.35     0.03
   ring_clk        ring_clk        23     1.68     0.01   19     1.39     0.01   19     1.39     0.01
   input ports     core_clk        472    34.41    0.28   472    34.41    0.28   472    34.41    0.28
   input ports     dfe_clk         319    23.26    0.19   319    23.26    0.19   319    23.26    0.19
   input ports     ring_clk        27     1.97     0.02   27     1.97     0.02   27     1.97     0.02
   Total                           3471   253.40   2.06   3471   253.40   2.06   3471   253.40   2.06
   ==============  ==============  =====  =======  =====  =====  =======  =====  =====  =======  =====

A clock is named by the port whose tree clocks the register, so in mode
``shift`` the names stand for the three branches of scan_clk. Each buffer is
counted once in every column, under the worst hold path through it, and the
row *no hold path* holds the buffers that no hold check of mode ``func``
crosses. In every column the total is 3,471 buffers of 253.40 um2, which is
2.06% of the standard-cell area of 12,325.4 um2, against the limit of 8%
(986.0 um2).

11 Hand-off views
=================

``make views`` writes the hand-off views of the routed block and then reads
each one back in a fresh session. VIEW_SOURCE names the results folder that
they are taken from and VIEWS the folder that they are written to. By default
they come from the flow's own results, after the flow has run to GDS, and go
to ``build/views``. Another folder is taken as it is, without running the
flow:

.. code-block:: text

   make views VIEW_SOURCE=path/to/results VIEWS=build/views_close12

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
itself. Times are in ps and capacitances in fF. The reference registers of run
close12 are listed below.

.. table:: Reference registers, run close12

   =====  ========  =================================================================================
   Mode   Clock     Clock pin
   =====  ========  =================================================================================
   func   core_clk  ``u_correlator.u_nco_derotator.slot_first_low$_SDFF_PN0_/CLK``
   func   dfe_clk   ``u_dfe_frontend.g_channel[3].u_cic.comb_delay1[20]$_SDFFE_PN0P_/CLK``
   func   ring_clk  ``u_ring_node.ring_out_data[6]$_SDFF_PN0_/CLK``
   shift  scan_clk  ``u_correlator.g_group[1].u_group.g_lane[0].u_lane.shadow[1][17]$_DFF_P_/CLK``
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
views of run close12 every check passed, for example:

.. code-block:: text

   READ PASS outline GDS 227.520 x 170.640 um, LEF 227.520 x 170.640 um
   READ PASS 258 pin names and layers alike in LEF and GDS
   READ pins by layer M4 199, M5 57, M9 2
   READ PASS PLL keep-out (0 to 26.16 um) empty below M6: 0 GDS shapes or cells, 0 LEF obstructions
   READ PASS SS 255 of 256 ports with timing arcs, every data port to its own clock, clock ports with tree paths
   READ PASS func session: netlist linked with the kit's LEF, 256 ports as in the LEF
   READ PASS netlist 92510 instances, 12 SRAM macros
