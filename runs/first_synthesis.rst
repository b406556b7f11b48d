.. ============================================================================
.. first_synthesis.rst
.. Run record of the first synthesis
.. ============================================================================

==============================
Run synth16: first synthesis
==============================

1 Setting
=========

The whole RTL was synthesized by the flow (slang front end, no adder map,
LVT RVT SLVT, DFFHQx4 excluded) at the planned LANES = 16.

.. code-block:: text

   89363 1.96E+04 cells
   13120 3.83E+03   DFFHQNx1_ASAP7_75t_L
    8222 1.32E+03   XNOR2x2_ASAP7_75t_R
   Chip area for module '\ernak_mgs': 19627.425000

2 Diagnosis
===========

The count is 1.8 times the planned 48,000. The flops (13,120) are close to
the plan's 13,800, so the excess is logic. A lane costs about 2,500 cells,
not 1,300, because each 16-bit accumulate with its conditional negate maps
to about 116 ASAP7 cells. The front end is about 16,600 cells against 9,000,
mostly its four 17 x 14 half-band multipliers and the synchronous-reset
muxes of its 2,560 flops.

3 Decision
==========

LANES is set within 12 to 20 to come nearest 50,000 cells. Every value is
above 50,000, so the smallest, 12, is chosen. The window then takes 22
passes, and the specification's throughput limit becomes 1.03 x 1,088 x 22 =
24,654 cycles. The locked bound of 17,930 is the 16-lane value and stays
listed as pending.

.. table:: Before and after

   ==========  =======  =======  =========================
   Figure      16       12       Source
   ==========  =======  =======  =========================
   Cells       89,363   91,365   flow synthesis (the 12-lane
                                 run also switched ABC to an
                                 area map with a 600 ps target)
   Flops       13,120   11,542   flow synthesis
   Window      17,519   23,623   bench, FIGURE window_cycles
   ==========  =======  =======  =========================

4 Not checked
=============

The 12-lane count is not directly comparable with the 16-lane one, because
the synthesis script changed between the two runs (the ABC change traded
cells for 340 ps of slack at synthesis). A 12-lane synthesis with the first
script was not run.
