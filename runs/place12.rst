.. ============================================================================
.. place12.rst
.. Run record of the first placement
.. ============================================================================

==================================
Run place12: first placement
==================================

1 Setting
=========

The 12-lane RTL was taken through synthesis, floorplan, scan swap, scan
stitching and detailed placement on the planned outline of 210.24 x 157.68
um, on 4 cores in 39 minutes, with the flow's own SDC (scan_en free, timed
against core_clk with 452 ps of input delay).

2 Results
=========

The flow's reports after detailed placement read as follows.

.. code-block:: text

   tns max -779186.25
   wns max -220.54
   core_clk period_min = 1124.74 fmax = 889.10
   -17.08   slack (VIOLATED)   crossing_data[1] to u_bank4 wd_in[1], fast

The floorplan check passed every rule except one: utilization was 64.7% on
the specification's definition, against 54%. There were 96,307 instances
and 12,194 um2 of standard cells, 11,543 scan flops (core 8,162, dfe 2,567,
ring 814) in 16 chains (11 core, 4 dfe, 1 ring).

3 Diagnosis
===========

- Utilization: the standard cells are 1.4 times the Liberty-based estimate
  of the plan, so the planned core is too small.
- Setup: the eight 9 x 8 derotation products share one register stage and
  miss by about 220 ps. The lane accumulators miss by up to 66 ps, on a path
  that starts at a group flag with about 576 loads. About 10,000 failing
  endpoints start at scan_en, whose 452 ps input delay left too little for
  its buffer tree to 11,500 scan-enable pins.
- Hold: the macro inputs miss their derated 55 ps hold by up to 17 ps with
  ideal clocks. The specification meets this with the SRAM clock lead of the clock
  tree, which this run does not reach.
- The placement gate counted the three reset inputs and the sixteen
  scan_in pins as unconstrained, although set_max_delay bounds them and
  sign-off counts them as constrained.

4 Fixes
=======

The fixes that followed are listed below.

.. table:: Fixes after place12

   ==========================  ============================================
   Finding                     Fix
   ==========================  ============================================
   utilization 64.7%           outline 230.40 x 172.80 um (53.5%)
   derotation products         multiply split over two register stages
   accumulator flags           a registered copy of the flags in every lane
   scan_en budget              no external delay in the flow's SDC, since
                               the tester sets scan_en long before capture
   gate and set_max_delay      the gate accepts an endpoint that a bounded
                               path reaches
   ==========================  ============================================

5 Not checked
=============

No clock tree, routing, IR drop or extraction was run. SLVT share was not
recounted on this run (15.5% on the run before it).
