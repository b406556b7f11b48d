.. ============================================================================
.. runs.rst
.. Table of the Ernak-MGS runs
.. ============================================================================

==================
Ernak-MGS runs
==================

1 Run table
===========

Each run that decided something is listed below, with the stage it reached.
Timing is at SS with ideal clocks before the clock tree, in ps. TNS is in ns.
Area is the standard-cell area after scan replacement, without the macros.
Overflow and DRC count are given once a run reaches global and detailed
routing.

.. table:: Runs

   =============  =====  ======  ===========  ========  ========  =====  ====  =========
   Run            LANES  Stage   WNS (ps)     TNS (ns)  Hold      Ovfl   DRC   Area um2
   =============  =====  ======  ===========  ========  ========  =====  ====  =========
   synth16        16     synth   --           --        --        --     --    11,542
   place12        12     place   -220.5       -779      -17.1     --     --    12,194
   place12b       12     place   -58.2        -3.66     -17.4     --     --    11,684
   place12c       12     place   -40.8        -0.36     -17.0     --     --    12,004
   =============  =====  ======  ===========  ========  ========  =====  ====  =========

The records below give cause and fix for each.

2 Records
=========

- *synth16* (``first_synthesis.rst``): the first synthesis of the full
  design, which set LANES.
- *place12* (``place12.rst``): the first placement at LANES = 12, which set
  the outline and pointed at the derotator multiply.
- *place12b* (``place12b.rst``): the same RTL on the enlarged outline with
  scan_en timed without external delay in the flow, which set the final
  outline.
- *place12c* (``place12c.rst``): the split derotation multiply and lane flags
  on the final outline, which brought placed setup within 5% of the period.
