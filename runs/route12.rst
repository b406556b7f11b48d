.. ============================================================================
.. route12.rst
.. Run record of the first global and detailed routing
.. ============================================================================

======================================
Run route12: first routing, stopped
======================================

1 Setting
=========

The tree-stage database of run cts12 (SRAM clock pins straight on the tree,
hooks of commit 8b6935d) was routed with the stock ORFS route stage on
10 threads: global routing, repair with global-route parasitics, then
detailed routing.

2 Results
=========

Global routing left no overflow, and the demand is low on every layer.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              768483        251514           32.73%             0 /  0 /  0
   M3             1037088        231902           22.36%             0 /  0 /  0
   M4              797121         87724           11.01%             0 /  0 /  0
   Total          4717725        622598           13.20%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 504484 um

Repair with global-route parasitics found 182 setup endpoints and left one
at -0.113 ps, then 85 hold endpoints, fixed with 98 buffers. The first pass
of the detailed router took 24 minutes and ended with 22,789 violations,
most of them end-of-line keep-out and rechecks on M2, at a peak of 27.9 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22789.
   [INFO DRT-0267] cpu time = 03:40:14, elapsed time = 00:24:07, memory = 25763.59 (MB), peak = 27922.77 (MB)

3 Decision
==========

The run was stopped in the router's second pass. Its tree had the SRAM clock
pins straight on the tree (378 ps of insertion and 105 ps of skew at SS, run
cts12), and the fixed tree was by then through global routing in a run of
its own. Two routers at 28 GB each do not fit in the 47 GB of the machine,
so only the fixed tree was routed on.
