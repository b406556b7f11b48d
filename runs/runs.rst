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
Timing is at SS in ps, with ideal clocks before the clock tree, estimated
wires up to global routing and extracted wires after it. TNS is in ns. Hold
is the worst of mode func at FF and, for runs final12, close12, close13,
release1 and release11, the worst of mode shift (SS for final12, FF for the
others).
Area is the standard-cell area after scan replacement, without the macros.
Overflow and DRC count are given once a run reaches global and detailed
routing (DRC is the router's count).

.. table:: Runs

   =============  =====  ======  ===========  ========  ========  =====  ======  =========
   Run            LANES  Stage   WNS (ps)     TNS (ns)  Hold      Ovfl   DRC     Area um2
   =============  =====  ======  ===========  ========  ========  =====  ======  =========
   synth16        16     synth   --           --        --        --     --      11,542
   place12        12     place   -220.5       -779      -17.1     --     --      12,194
   place12b       12     place   -58.2        -3.66     -17.4     --     --      11,684
   place12c       12     place   -40.8        -0.36     -17.0     --     --      12,004
   cts12          12     cts     -0.67        -0.001    +3.7      --     --      --
   route12        12     droute  -0.113       -0.0001   --        0      22789   --
   final12        12     final   +14.8        0         -61.7     0      0       12,405
   close12        12     final   +21.4        0         +5.0      0      0       12,325
   close13        12     final   +20.1        0         +2.2      0      0       12,254
   release1       12     final   +20.1        0         +2.2      0      0       12,254
   eco1a          12     eco     -44.8        -2.23     +7.2      0      0       --
   eco1           12     eco     +20.1        0         +1.1      0      0       12,320
   eco1b          12     eco     +2.2         0         +1.1      --     --      12,320
   eco1c          12     eco     +22.7        0         +1.1      0      218     12,320
   eco1e          12     eco     --           --        --        0      4       --
   release11      12     final   +21.1        0         +6.6      0      0       12,312
   =============  =====  ======  ===========  ========  ========  =====  ======  =========

The records below give cause and fix for each. ``signoff.csv`` holds the
main figures of the last recorded sign-off run, written by ``signoff run
--record``.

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
- *cts12* (``cts12.rst``): the first clock trees, which dropped the placed
  trunk and gave each SRAM clock pin a driver of its own.
- *route12* (``route12.rst``): the first routing, stopped in detailed
  routing in favour of the fixed tree.
- *final12* (``final12.rst``): the first routed design and its full
  sign-off run, with the ECO that followed.
- *close12* (``close12.rst``): the closure run from the revised RTL, with
  scan port buffers at stitching, root delays and shift-mode hold repair on
  global-route wires, and the routed-database ECO in the flow.
- *close13* (``close13.rst``): the second closure pass, with clock gates at
  their sinks, a second gate for each capture-store pair, repeated SRAM
  clock wires, a buffer on the core_clk root segment, a fanout limit in
  design repair and design repair on extracted wires in the ECO.
- *release1* (``release1.rst``): release 1.0, ``make signoff`` from a clean
  checkout with the thread counts pinned, which repeated run close13 byte
  for byte, with the release run and the hand-off views.
- *eco1a*, *eco1* and *eco1b* (``eco1.rst``): ECO 1 on the release 1.0 database,
  whose first complete database missed setup by 44.8 ps at SS (own STA on
  its SPEF, TNS -2.23 ns) and whose second, after the compare was mapped for
  delay and the failing paths were swapped to SLVT, passed setup and hold
  and went to sign-off, which failed routing rules, DRC and LVS because
  the swap stage's extraction dropped the wiring patches; eco1b reran that
  stage with extraction in a session of its own and passed the frozen,
  goals, electrical and slack checks.
- *eco1c* (``eco1.rst``, sections 11 and 12): the timing stage at a 30 ps
  margin and a full sign-off run, which passed all but routing rules and
  DRC: 218 markers (the sign-off routing check's count, not the router's)
  and 83 corner-spacing errors between nets that the ECO routed and held
  nets, which the router could not see since it was shown the held nets as
  special wires. A cleanup stage that routed the marked nets again the same
  way moved the markers (250 to 202) and was taken out.
- *eco1e* (``eco1.rst``, section 13): a trial of the route with the held
  nets beside the routed ones kept as ordinary nets, checked for routing,
  DRC, LVS and the frozen table only: DRC clean, 4 router markers left
  (sign-off's count).
- *release11* (``release11.rst``): release 1.1 laid out anew from the RTL
  with the peak-list floor and the two repairs, whose first final database
  missed mode func setup by 62.1 ps on the state_out_ready paths and read
  one net's parasitics in part; a closing stage of threshold swaps and a
  net rename on the routed database repaired both, a lead step in the same
  stage then brought the SRAM clock lead of capture-store bank 0 from 14.2
  to 16.5 ps at FF, and ``make signoff`` signed the block off.
