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

The state of each covering test or run is given below. Release 1.1 is the
``make signoff`` run of run release11 (*Run release11: release 1.1 laid out
anew*), which ran the sign-off bench, the gate-level runs and every own check
on the routed database of release 1.1. Rows that cite another run or target
were not rerun by it.

.. table:: Results

   ====  =================================================================
   ID    Result
   ====  =================================================================
   R1    ``make model`` (part of ``make test``, run in CI) passes at every
         LANES from 12 to 20 and fails on a stream end shifted by one
         sample; sign-off bench run ``energy`` checks all 768 energy words
         and ``workload`` words 0 to LANES (release 1.1)
   R2    bench run ``energy`` passes from unknown memory contents; the
         gate-level runs of the synthesized and the routed netlist pass
         from three random starts and from all ones (release 1.1, gatesim)
   R3    every bench run checks idle control outputs after reset; the
         four-state check of the RTL (``make xcheck``, in CI) and of the
         routed netlist (``make xcheck-netlist``, release 1.1) pass, and
         each fails, as it must, on its faulty input
   R4    bench run ``resets`` passes (release 1.1)
   R5    bench run ``resets`` passes (release 1.1)
   R6    bench run ``workload`` passes, three cells over four windows
         (release 1.1)
   R7    window_cycles 23,624 at LANES = 12 against the locked 24,654
         (goal bench_window_cycles, release 1.1)
   R8    ``make model`` passes (in CI); SEARCH_CYCLES lies within the
         schedule plus the drain in every bench run that reports it
         (release 1.1)
   R9    constrained and exceptions pass in both modes on the routed
         design, and crossings passes (10 of 10) with the synchronizer,
         reset and held-data crossings listed (release 1.1)
   R10   the floorplan check passes the region rules on the routed
         database (release 1.1); the region table of the specification's
         floorplan section was read from the placed design of run final12
         and was not read again
   R11   utilization read 64.7% on the planned outline (run place12) and
         55.0% at the floorplan on the fixed outline of 227.52 x 170.64 um
         with the frozen netlist (run place12c); with the RTL of release
         1.1 the floorplan check reads 54.4% at the floorplan and the cell
         report 55.8% on the routed design (release 1.1)
   R12   met: the root chains put the dfe_clk tree 8.0 ps and the
         ring_clk tree 5.0 ps ahead of core_clk's mean latency at FF,
         inside the 10 ps match (release 1.1, own clock report); hold in
         mode shift passes at SS, TT and FF (+16.2, +10.9 and +6.6 ps,
         sign-off slack), the cross-tree hold from ring_clk to core_clk
         at FF is +24.0 ps (``make alignment``), and the hold-buffer table
         by clock pair in the integration notes holds 88 buffers on
         ring_clk to core_clk paths in mode shift
   R13   closed: every macro leads the registers that drive its inputs
         by 16.5 to 36.6 ps at FF, capture-store bank 0 only once the
         closing stage has delayed the clock of its input registers, and
         core_clk skew is 66.1, 54.9 and 49.0 ps at SS, TT and FF (release
         1.1, own clock report); the macro inputs keep +7.8 ps of hold or
         more at FF in mode shift against the derated 55 ps hold time
         (``make shift-risk``)
   R14   floorplan check: every row segment has a tap within 30 um
         (release 1.1)
   S1    bench run ``resets`` passes, restore within 140 cycles (release
         1.1)
   S2    bench run ``collisions`` passes, window INVALIDATED (release 1.1)
   S3    bench run ``energy`` passes, FRESH without NEW_ACCUM (release
         1.1)
   S4    ``signoff run`` passes hold in mode shift at SS, TT and FF on the
         routed design, and no scan hop joins two clock trees
         (release 1.1, sign-off slack and ``make shift-risk``)
   S5    floorplan check passes with taps in every channel row (release
         1.1)
   S6    bench run ``resets`` passes (release 1.1)
   ====  =================================================================

3 Review of ECO 1
=================

The change of release 1.1 (register PEAK_FLOOR at 0x16 and the peak-list
floor) was reviewed before its patch was written, against the requirements,
the specification, the interface and the release 1.0 RTL and testbench, by
working concrete cases through it. Nothing was simulated for the review.
Its findings are listed below.

.. table:: Review findings of ECO 1

   ====  ========  ====================================  ================================  ==================================
   ID    Severity  Failing case                          Fix                               Covered by
   ====  ========  ====================================  ================================  ==================================
   E1    serious   A write to 0x16 is answered ERR,      The read-only range is split      bench run ``ring_frames`` (0x16
                   because the read-only address range   into 0x13 to 0x15 and 0x20 to     written and read back, the map
                   0x13 to 0x29 covers 0x16 once it is   0x29                              loop over 256 addresses)
                   a known address
   E2    moderate  The documents left open which search  The interface's collision table   bench run ``peak_floor`` (write
                   uses a PEAK_FLOOR write made near     gives the rule: 12 ring_clk       during a search takes effect at
                   the search start                      cycles before the gap end, or     the next search)
                                                         WRITE_BUSY read as 0, and free
                                                         order in between
   E3    moderate  After a ring reset alone during a     The interface states that the     bench run ``peak_floor`` (floor
                   gap the next search runs with floor   next search uses the shadow       after each reset)
                   0, which the text did not say         values at its start
   E4    moderate  The specification said a searched     Specification section 6.5, the    ``make model`` (floor cases, in
                   list is always full, and the model    interface and the model carry     CI); bench run ``peak_floor``
                   had no floor                          the floor
   E5    moderate  An in-place RTL edit would change     The change is a patch in eco/     ``make release1-check``; ECO
                   the frozen database, and the new      applied to a copy; new flops are  sign-off (equiv, frozen); scan
                   flops had no scan chain               stitched into chains of their     shift of the ECO netlist
                                                         own clock
   E6    moderate  The entry registers of the peak list  The floor compare runs beside     ECO sign-off setup at SS, mode
                   had 43.0 ps of setup slack at SS, so  the entry compares and gates      func; entry slack before and after
                   a compare in series cannot fit        only the update                   in the run record
   E7    minor     "At PEAK_FLOOR = 0 the block behaves  Reworded: a search with floor 0   every release 1.0 bench run on the
                   exactly as release 1.0" is false for  gives release 1.0's report,       patched RTL
                   0x16 and for the write channel        energy words and SEARCH_CYCLES
   E8    minor     The bench used 0x16 as an unmapped    0x17 takes its place; 0x16 joins  bench runs ``ring_frames`` and
                   address and expected ERR              the bench's register tables       ``peak_floor``
   ====  ========  ====================================  ================================  ==================================

The state of each covering test or run of the change is given below. The
change was first laid out as ECO 1 on the routed database of release 1.0 and
then, with its patch folded into the RTL and bench, as part of the new layout
of release 1.1 (*Run release11: release 1.1 laid out anew*). The bench runs
are those of the sign-off bench (in CI), with the runs ``peak_floor`` and
``peak_floor_sweep`` beside the eight of release 1.0.

.. table:: Results of the ECO 1 review

   ====  =================================================================
   ID    Result
   ====  =================================================================
   E1    bench run ``ring_frames`` writes 0x16 with random data and all
         ones and reads back the low 16 bits (ACK); it fails on the
         release 1.0 RTL, where 0x16 answers ERR
   E2    bench run ``peak_floor`` writes the floor during the first and
         the last window of a search and checks that the report uses the
         old floor and the next search the new one
   E3    bench run ``peak_floor`` checks the floor after a ring reset in
         a gap (0, full list) and after a write that follows the reset
   E4    ``make model`` runs nine floor cases, each shown to fail on a
         faulty model; the specification's section 6.5 and the interface
         carry the rule
   E5    the ECO runs kept release 1.0's database, with their frozen
         figures in *Run eco1: peak-list floor on release 1.0*; release
         1.1 is a new layout, whose scan stitching places the new flops
         in the chains of their own clock, and the scan shift of run
         release11 runs through every chain
   E6    in the ECO the floor compare was first mapped for area and
         missed setup by 44.8 ps at SS on extracted wires, and then
         mapped for delay (*Run eco1*); in release 1.1 it is synthesized
         with the rest of the RTL, and every path of mode func meets
         setup at SS in run release11 (+21.1 ps worst)
   E7    the eight bench runs of release 1.0 pass on the RTL of release 1.1;
         with PEAK_FLOOR written to 0 before each gap (plusarg
         ``+peak_floor_zero``, run once with Verilator outside the
         sign-off configuration) they pass too
   E8    bench runs ``ring_frames`` and ``peak_floor`` pass; 0x17 is the
         unmapped example
   ====  =================================================================
