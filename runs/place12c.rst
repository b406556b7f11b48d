.. ============================================================================
.. place12c.rst
.. Run record of the third placement
.. ============================================================================

================================
Run place12c: third placement
================================

1 Setting
=========

Commit eaef1e0 (split derotation multiply, a flag copy in every lane,
outline 227.52 x 170.64 um) was taken through the whole CI script in a clean
checkout with an empty HOME, on 8 cores, in about 46 minutes. The script
exited 0.

2 Results
=========

The flow's reports, the gate, the early sign-off run and the floorplan check
read as follows.

.. code-block:: text

   tns max -360.27
   wns max -40.81
   core_clk period_min = 945.01 fmax = 1058.19
   Startpoint: u_correlator.g_group[1].u_group.g_lane[2].u_lane.lane_select[2]
   Endpoint: u_correlator.g_group[1].u_group.g_lane[2].u_lane.imaginary_sum[5][15]
   -16.99   slack (VIOLATED)   (hold, fast corner, ideal clocks)
   PLACEMENT GATE PASSED
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   PASS: utilization at the floorplan 55.0% (cells 12004 um2, macros 8086 um2,
         core less keep-out 36544 um2), target 54% +/- 1 points
   NOTE: utilization after placement 54.4%
   FLOORPLAN CHECK PASSED

Synthesis gave 91,567 cells. SLVT cells were 15,514 of 88,299 placed cells
(17.6%). The scan flops number 11,811 in 16 chains.

3 Diagnosis
===========

The derotation product is no longer among the worst paths. The worst path
is now the lane accumulate, from the lane's own select flag through the
conditional negate and the 16-bit add, 40.8 ps short with ideal clocks and
no repair, within 5% of the period. The cell area grew by 320 um2 with the
two changes, which moved utilization from the 54.1% of the derivation to
55.0%.

.. table:: Before and after

   ===========  ========  =========
   Figure       place12b  place12c
   ===========  ========  =========
   WNS (ps)     -58.2     -40.8
   TNS (ns)     -3.66     -0.36
   Utilization  52.7%     55.0%
   SLVT share   16.2%     17.6%
   ===========  ========  =========

4 Not checked
=============

No clock tree, timing repair, routing, extraction or IR drop. Hold at the
macro inputs (-17.0 ps with ideal clocks) waits for the SRAM clock lead.
