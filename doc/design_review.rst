.. ============================================================================
.. design_review.rst
.. Review findings on the Ernak-MGS plan
.. ============================================================================

============================
Ernak-MGS design review
============================

1 Findings
==========

The plan was reviewed against the requirements and the kit's LEF and Liberty
before design work, by working concrete cases through it. The findings and
their fixes are listed below. Each names the test or run that covers it, and
its result on the current design is given in section 2.

.. table:: Review findings

   ====  ========  ====================================  ================================  ==================================
   ID    Severity  Failing case                          Fix                               Covered by
   ====  ========  ====================================  ================================  ==================================
   R1    serious   At 18 lanes the last pass starts at   Lanes above hypothesis 255 are    ``make model`` at every LANES from
                   hypothesis 252, reads up to sample    masked in the last pass, and no   12 to 20; bench run ``energy``
                   524 and writes hypotheses 256 to 269  read goes past sample 511         (energy words 0 to LANES)
                   into energy words 0 to 13 by wrap
   R2    serious   Energy macros are never cleared, so   A new accumulation makes Doppler  bench run ``energy`` from unknown
                   power-up contents (all ones in gate   bin 0 of each pass write without  contents; gate-level runs from
                   simulation) saturate every bin        reading, zeros in the other bins  random and all-ones memories
   R3    serious   A clock-gate enable that resets to 0  Every gate enable is ORed with    four-state reset simulation; every
                   stops the clock of the flops it       the domain reset; macro chip      bench run starts from a random
                   gates, so they never see reset        enables reset inactive            state
   R4    moderate  A toggle interrupt rises after a      The interrupt is a four-phase     bench run ``resets`` (ring alone and
                   ring reset alone following an odd     request, idle at its reset value  core alone after one and two
                   number of completions                                                   completions)
   R5    moderate  After a reset of one domain the ring  A reset of either domain returns  bench run ``resets`` (program, reset
                   register file and the core shadow     both copies to reset values and   core, reset ring, read back, no gap
                   disagree                              cancels an armed schedule         starts)
   R6    moderate  A bin rewritten in several windows    The peak list is emptied at each  bench run ``workload`` (three cells
                   takes several peak entries            window's search start             over four windows)
   R7    moderate  The window_cycles limit holds only    The limit is 1.03 x 1,088 x       bench figure window_cycles against
                   at 16 lanes or more                   ceil(256 / LANES)                 the goal bench_window_cycles
   R8    minor     A slot was counted as 271 cycles      A slot is LANES + 256 cycles,     ``make model``; SEARCH_CYCLES in the
                                                         one for the shadow copy           workload run
   R9    minor     ``-datapath_only`` bounds read as no  ``-ignore_clock_latency`` bounds  ``signoff run --only crossings,
                   bound; the dfe and core crossing      with hold false paths; core_clk   constrained,exceptions`` in both
                   needs the clocks listed as related    and dfe_clk listed as related     modes
   R10   moderate  The energy region leaves about 500    The region starts at y = 96       floorplan check and placed density
                   um2 for a 524 um2 combiner                                              map
   R11   moderate  The area estimate assumed NAND2-size  Estimate rederived from Liberty,  utilization figure of the
                   logic and gave 55%, not 54%           outline set at RTL freeze         floorplan check
   R12   moderate  Hold between domains gets no common   dfe and ring roots matched to     hold-buffer table by clock pair;
                   path credit, leaving 15 ps for tree   core_clk latency within 10 ps     shift-mode hold at FF
                   offset on a direct hop                at FF
   R13   moderate  A 50 ps SRAM clock lead uses most of  Lead of about 25 ps at SS and at  skew script and macro-input hold
                   the skew limit                        least 15 ps at FF                 at FF
   R14   minor     An 8 um pocket beside the keep-out    The store starts at x = 38,       floorplan check (taps)
                   gets no taps                          leaving a 14 um column
   S1    serious   A ring reset during a gap cancelled   Gap length, window times and      bench run ``resets`` (ring reset
                   the schedule with the gap end time,   advance values are latched at     during a gap, restore within 140
                   so the restore never started          gap start into registers that     cycles)
                                                         only core reset clears
   S2    serious   A dfe reset during a capture left     The window is marked INVALIDATED  bench run ``collisions`` (dfe reset
                   the store address running, so         and never searched; the front     in mid-capture)
                   shifted or stale samples were         end waits for a new capture
                   searched                              enable
   S3    serious   The first search after reset          Core reset and an aborted search  bench run ``energy`` (no NEW_ACCUM
                   accumulated onto power-up contents    set the new-accumulation flag     after reset)
                   unless the host sent NEW_ACCUM
   S4    moderate  Ring to core paths in the scan        Mode shift leaves scan_en free,   ``signoff run`` timing, mode shift,
                   capture cycle were hold-checked in    so the capture paths between      hold at FF
                   no signed-off mode                    domains are timed
   S5    moderate  The 8 um macro pin channels hold      Channels are closed to cells or   floorplan check (every row segment
                   rows without well taps                get a tap in every row            that can hold cells has a tap)
   S6    moderate  A ring write while the core side is   The status byte tells the host    bench run ``resets`` (write in the
                   still in reset was dropped with no    whether the access was taken;     first cycles after core reset)
                   sign to the host                      a refused access is repeated
   ====  ========  ====================================  ================================  ==================================

2 Results
=========

The state of each covering test or run on the current design is given
below. A finding whose run needs the clock tree or the routed layout is open
until that run exists.

.. table:: Results

   ====  =================================================================
   ID    Result
   ====  =================================================================
   R1    ``make model`` passes at every LANES from 12 to 20 and fails on a
         stream end shifted by one sample; bench run ``energy`` checks all
         768 energy words, ``workload`` words 0 to LANES
   R2    bench run ``energy`` passes from unknown memory contents; the
         sign-off gate-level runs of the synthesized and the routed netlist
         pass from three random starts and from all ones (run final12)
   R3    every bench run checks idle control outputs after reset; the
         four-state Icarus checks of the RTL and of the routed netlist pass,
         and each fails, as it must, on its faulty input (run final12)
   R4    bench run ``resets`` passes
   R5    bench run ``resets`` passes
   R6    bench run ``workload`` passes (three cells over four windows)
   R7    window_cycles 23,624 at LANES = 12 against the locked 24,654
         (goal bench_window_cycles passes, run close12)
   R8    ``make model`` passes; SEARCH_CYCLES lies within the schedule plus
         the drain in every run that reports it
   R9    constrained and exceptions pass in both modes on the routed
         design; crossings passes (10 of 10) once the synchronizer, reset
         and held-data crossings are listed (run final12)
   R10   floorplan check passes the region rules; the region table of the
         specification's floorplan section, read from the placed design of
         run final12, puts the energy combiner's registers between y = 108
         and 143 um, below and between its macros
   R11   utilization read 64.7% on the planned outline (run place12); on
         the outline of 227.52 x 170.64 um it reads 55.0% at the floorplan
         (run place12c)
   R12   closed by run close12: the dfe_clk and ring_clk root chains are
         set again on global-route wires, and after extraction they sit
         9.1 ps ahead of and 5.7 ps behind core_clk's mean at FF (4.4 and
         13.6 ps behind in run final12); hold in mode shift passes at SS,
         TT and FF (+13.8, +8.9, +5.0 ps), with 157 hold buffers on
         core_clk to ring_clk paths and 46 the other way, 3,471 in all
         (2.06% of the standard-cell area); the table by clock pair, mode
         and corner is in the integration notes; in run close13, with an
         allowance for each tree, they lead it by 7.2 and 15.7 ps at FF
   R13   closed by run close13: each capture-store pair has a second
         clock gate fed high on the core_clk tree, and every macro leads
         the registers that drive its inputs by 21.7 to 37.2 ps at FF and
         25.5 to 49.4 ps at SS on extracted wires (own clock report), while
         core_clk skew is 63.2 ps at SS, 53.5 ps at TT and 48.8 ps at FF
   R14   floorplan check: every row segment has a tap within 30 um
   S1    bench run ``resets`` passes (restore within 140 cycles)
   S2    bench run ``collisions`` passes (INVALIDATED)
   S3    bench run ``energy`` passes (FRESH without NEW_ACCUM)
   S4    closed by run close12: ``signoff run`` passes hold in mode shift
         at SS, TT and FF on the routed design with the ECO, and no scan
         hop joins two clock trees
   S5    floorplan check passes with taps in every channel row
   S6    bench run ``resets`` passes
   ====  =================================================================
