.. ============================================================================
.. place12b.rst
.. Run record of the second placement
.. ============================================================================

=================================
Run place12b: second placement
=================================

1 Setting
=========

The RTL of run place12 (before the derotator and lane-flag changes) was
placed by a dry run of the CI script in a clean checkout, on 8 cores, with
the outline at 230.40 x 172.80 um and scan_en timed in the flow without
external delay.

2 Results
=========

The flow's reports and the floorplan check read as follows.

.. code-block:: text

   tns max -3655.03
   wns max -58.15
   core_clk period_min = 962.35 fmax = 1039.12
   Startpoint: u_correlator.u_nco_derotator.sine[3]$_DFF_P_
   Endpoint: u_correlator.u_nco_derotator.product_is[0][31]$_DFF_P_
   -58.15   slack (VIOLATED)
   PLACEMENT GATE PASSED
   FAIL: utilization at the floorplan 52.7% (cells 11684 um2, macros 8086 um2,
         core less keep-out 37508 um2), target 54% +/- 1 points

SLVT cells were 14,360 of 88,404 (16.2%). The early sign-off run passed
lock, placement (taps), exceptions, constrained and sdc in both modes.

3 Diagnosis and fix
===================

TNS fell from -779 ns to -3.7 ns, because the scan-enable endpoints no longer
fail. The worst path is still the derotation product, which the split
multiply of the next commit removes. Utilization is now 1.3 points under the
target, so the outline is set to 227.52 x 170.64 um (54.1% by the same
figures).

.. table:: Before and after

   ===========  ========  ========
   Figure       place12   place12b
   ===========  ========  ========
   WNS (ps)     -220.5    -58.2
   TNS (ns)     -779      -3.66
   Utilization  64.7%     52.7%
   ===========  ========  ========

4 Not checked
=============

No clock tree, routing or extraction. Hold at the macro inputs (-17.4 ps with
ideal clocks) waits for the SRAM clock lead of the clock tree.
