.. ============================================================================
.. integration.rst
.. Integration notes for Ernak-MGS
.. ============================================================================

==============================
Ernak-MGS integration notes
==============================

1 Placement in the modem
========================

Ernak-MGS is one flat hard block. Its core_clk pin sits on the south edge,
just east of a 24 x 24 um keep-out at the southwest corner that is left for
the baseband PLL. Nothing of the block lies below M6 in that square, so the
PLL and its routing can use M1 to M5 there. The DFE stream enters on the west
edge, the serving-state port leaves on the east edge, and the register ring,
the interrupt and the frame strobe are on the north edge.

Signals are routed on M1 to M7. M8 and M9 carry power only, and the grid is
fed from the top level at M9 points on a 50 um pitch for each rail.

2 Clocks
========

The clocks must be supplied as below.

.. table:: Clock supply

   ===========  ==========================================================
   Clock        Requirement
   ===========  ==========================================================
   core_clk     1105.92 MHz from the modem PLL
   dfe_clk      122.88 MHz from the same PLL, rising edges aligned with
                every ninth core_clk rising edge at the block pins
   ring_clk     250 MHz, any phase
   ===========  ==========================================================

The dfe_clk to core_clk crossing is timed as synchronous, so the phase
relation at the pins is part of the block's timing. In scan shift the tester
clock drives all three clock pins together.

3 Resets
========

The three resets are active low and may be asserted and released
asynchronously, in any order. Each must be held low for its minimum length
(*Ernak-MGS interface*, section 3.2). A reset of one domain alone leaves the
others running, with the effects given in section 3.3 of that document.

4 Host software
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

5 Hand-off views
================

``make views`` writes the hand-off views of the routed block into
``build/views``, as listed below.

.. table:: Hand-off views

   ======================  ==================================================
   File                    Contents
   ======================  ==================================================
   6_final.gds             layout, with the kit's cells and the SRAM macros
   ernak_mgs.lef           abstract of the block, pins on M4 (east and west)
                           and M5 (north and south) at the die edges
   ernak_mgs_SS.lib,       timing model of mode ``func`` for each corner,
   ernak_mgs_TT.lib,       written from the extracted parasitics, one corner
   ernak_mgs_FF.lib        a session
   6_final.v               routed netlist, scan inserted
   6_final.spef            extracted parasitics
   func.sdc, shift.sdc     constraints of both modes
   ======================  ==================================================

The timing models see the clock pins with an ideal edge, so the integrator's
own clock driver is not counted into the arcs. The models describe mode
``func`` only. In mode ``shift`` the block is timed with ``shift.sdc`` against
one tester clock on all three clock pins.
