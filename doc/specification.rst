.. ============================================================================
.. specification.rst
.. Ernak-MGS block specification
.. ============================================================================

=========================
Ernak-MGS specification
=========================

1 Design
========

Ernak-MGS is the measurement-gap SSB synchronizer of an NR non-terrestrial
handset modem. The handset has a single receiver, which retunes to a target
satellite cell during scheduled measurement gaps. During a gap the block
captures four SSB windows of the target cell from the DFE stream at
ephemeris-predicted times. After the gap it searches them for PSS timing, PSS
identity and residual Doppler. Around the gap it parks the serving tracking
loops and restores them, advanced over the gap, before the first symbol after
retune.

The block is flat in ASAP7, closed at 1105.92 MHz, with about 50,000 cells
and 12 SRAM macros. Samples flow from west to east:

1. The front end (dfe_clk) decimates the two-antenna stream by 16 to 7.68
   Msps, scales it to 8-bit I/Q and packs the gated windows into 64-bit words.
2. The capture store holds four windows of 1,024 samples.
3. The correlator reads one window at a time, sums sample pairs to 3.84 Msps,
   derotates by four Doppler hypotheses and correlates ``LANES`` timing
   hypotheses at once against the three sign-quantized PSS.
4. The energy combiner adds the energies of both antennas, accumulates them
   per PSS, timing and Doppler bin across windows and gaps, and keeps a
   four-entry peak list.
5. Results leave over the register ring. The serving-state engine exchanges
   tracking state with the tracking block over the east port.

Ports, registers and the ring protocol are given in *Ernak-MGS interface*.
This document defines the behaviour behind them and derives the main sizes
and margins.

2 Parameters
============

The design has one parameter.

.. table:: Parameters

   ========  =======  =======  ===============================================
   Name      Range    Value    Effect
   ========  =======  =======  ===============================================
   LANES     12-20    12       timing hypotheses correlated at once
   ========  =======  =======  ===============================================

The passes per window are P = ceil(256 / LANES), 22 at LANES = 12.

The value was set at the first synthesis, which gave 89,363 cells at
LANES = 16, with the correlator at about 49,000 of them. A lane costs about
2,500 cells in ASAP7, against the 1,300 of the first estimate, because each
16-bit accumulate with its conditional negate maps to about 116 cells. Every
LANES in the range is above the planned 50,000 cells, so the smallest, 12,
comes nearest. At 12 lanes a window takes (1,024 + 48) x 22 = 23,584 cycles
of schedule, against a limit of 1.03 x 1,088 x 22 = 24,654.

3 Clocks
========

core_clk (904.2 ps) runs the capture store, the correlator, the energy
combiner, the serving-state engine, the gap sequencer and the core side of
the register shadow. dfe_clk (8137.8 ps, 9 x core_clk, edges aligned every
ninth core_clk edge) runs the front end. ring_clk (4000 ps, asynchronous)
runs the ring node. In scan shift one 100 MHz tester clock (scan_clk) drives
all three clock pins.

4 Crossings and resets
======================

4.1 Crossings
-------------

Four kinds of crossing exist.

.. table:: Crossings

   =====================  ==================================  =================
   Path                   Scheme                              Timing
   =====================  ==================================  =================
   dfe_clk to core_clk    64-bit word held 32 dfe_clk cycles  synchronous, one
                          with a toggle beside it, edge-      core_clk period
                          detected in core_clk; 24-bit stamp
                          held for the window
   core_clk to dfe_clk    levels: capture enable, gain        synchronous, one
                                                              core_clk period
   ring_clk to core_clk   four-phase request and acknowledge  set_max_delay of
   and back               over two-flop synchronizers, data   one destination
                          held while the request is up        period
   reset and status       two-flop synchronizer per bit       as above
   =====================  ==================================  =================

The dfe_clk and core_clk crossing is flop to flop with at most two gates,
because the word and the toggle come from registers and go into registers.
Its launch and capture registers are placed together on the east side of the
front end.

The four-phase channels between ring_clk and core_clk are: the write channel
(ring to core: 8-bit address and 32-bit data), the report channel (core to
ring: the results report) and the energy channel (core to ring: one energy
word and its address). In each, the sender raises the request with its data
already stable and holds the data until the acknowledge has risen; the
receiver takes the data when it sees the request and raises the acknowledge;
the sender drops the request; the receiver drops the acknowledge. While
either domain is in reset, both ends of every channel are held idle.

4.2 Resets
----------

Each reset input passes only through a two-flop reset synchronizer
(``reset_sync``) in its own domain. Every other flop has a synchronous reset,
because the ASAP7 scan flops have no asynchronous reset. Each domain's
synchronized reset is also passed through a ``sync_2ff`` into the domains it
talks to: core reset into dfe_clk and ring_clk, dfe reset into core_clk, ring
reset into core_clk.

Every clock gate's enable is ORed with its domain's synchronized reset, so
that gated flops see clock edges during reset. Every macro chip enable resets
inactive. What each reset alone does at the ports is given in *Ernak-MGS
interface*, section 3.3.

4.3 Minimum reset lengths
-------------------------

A reset pulse on a pin is first sampled by its own synchronizer. Because the
pin is asynchronous, up to one cycle is lost before the first sample, then
two cycles pass through the synchronizer, and the logic needs one edge with
reset asserted. A clock gate adds one cycle for its latch. A reset that
another domain must see must stay asserted, after its own synchronizer, for
one cycle of the slow domain plus that domain's synchronizer and one edge.

.. table:: Reset length derivation

   ============  ==============================================  ================
   Reset         Sum                                             Minimum
   ============  ==============================================  ================
   dfe_rst_n     1 + 2 + 1 dfe_clk cycles, + 1 margin            5 dfe_clk
   core_rst_n    core: 1 + 2 + 1 + 1 (gate) = 5 core             40 core_clk
                 cycles; dfe: 1 + 2 + 1 dfe_clk = 4 x 9 =        (36.2 ns)
                 36 core cycles after the core synchronizer
                 (2 cycles); ring: 4 ring_clk = 16 ns
   ring_rst_n    ring: 1 + 2 + 1 = 4 ring_clk; core: 3 core      5 ring_clk
                 cycles (2.7 ns) inside the fifth ring cycle     (20 ns)
   ============  ==============================================  ================

5 Front end and capture
=======================

5.1 Decimation
--------------

The front end processes four real channels (I and Q of two antennas) alike.
Let x[n] be the n-th valid 16-bit sample of a channel, counted from 0 after
the front end leaves reset. All arithmetic below is two's complement.

The CIC decimator has four integrators and four combs of 28 bits (modulo
2^28), with a decimation of 8. For each valid sample, the integrators are
updated from their old values:

.. code-block:: text

   i1 <= i1 + x[n]
   i2 <= i2 + i1
   i3 <= i3 + i2
   i4 <= i4 + i3

After the update for every sample with n mod 8 = 7, the value v[j] = i4 (new
value, j = (n - 7) / 8) is taken. The combs give c[j] as the fourth
difference of v modulo 2^28, with v[j] = 0 for j < 0:

.. code-block:: text

   c1[j] = v[j]  - v[j-1]
   c2[j] = c1[j] - c1[j-1]
   c3[j] = c2[j] - c2[j-1]
   c[j]  = c3[j] - c3[j-1]

The CIC gain is 8^4 = 2^12, so u[j] = c[j] >>> 12 (arithmetic shift) is the
16-bit input of the half-band filter at 15.36 Msps.

The half-band filter decimates by 2 with the 23 coefficients h[k] below
(scale 2^15, h[k] = h[22 - k], odd k other than 11 are zero):

.. table:: Half-band coefficients

   ==========  ======  ======  ======  ======  ======  ======  ======
   k           0, 22   2, 20   4, 18   6, 16   8, 14   10, 12  11
   ==========  ======  ======  ======  ======  ======  ======  ======
   h[k]        -14     122     -434    1151    -2826   10193   16384
   ==========  ======  ======  ======  ======  ======  ======  ======

Output sample s (s = 0, 1, 2, ...) is

.. code-block:: text

   a[s] = sum over k = 0..22 of h[k] * u[2s + 1 - k]     (u[j] = 0 for j < 0)

so output s is complete once u[2s + 1] is known, that is after input sample
16s + 15. The sum is exact (at most 36 bits). The front end has one
time-shared multiplier per channel, which needs 7 cycles (6 coefficient pairs
and the centre tap) of the 16 dfe_clk cycles between outputs.

5.2 Gain and saturation
-----------------------

With the gain g (DFE_GAIN, 0 to 7), the 8-bit output is

.. code-block:: text

   y[s] = clamp(a[s] >>> (23 - g), -127, 127)

At g = 0 a full-scale input maps to full scale. The clamp is symmetric, so
-128 never occurs. The gain is taken at the dfe_clk edge that first samples
capture enable high and applies to the whole window.

5.3 Window gating and packing
-----------------------------

The output sample index s counts modulo 2^24 from reset. When the front end
sees capture enable rise (a level from core_clk), the next output sample is
the window's first sample s0, and s0 mod 2^24 is held as the window stamp.
The front end then packs samples s0 to s0 + 1023 into 512 words and stops
until capture enable falls and rises again. After its own reset the front end
takes a capture enable that is already high as old, so it waits for a new
rising edge.

Word k of a window (k = 0 to 511) holds samples t = s0 + 2k and t + 1:

.. table:: Packed word

   =======  =====================  =======  =====================
   Bits     Contents               Bits     Contents
   =======  =====================  =======  =====================
   7:0      antenna 0 I, t         39:32    antenna 0 I, t + 1
   15:8     antenna 0 Q, t         47:40    antenna 0 Q, t + 1
   23:16    antenna 1 I, t         55:48    antenna 1 I, t + 1
   31:24    antenna 1 Q, t         63:56    antenna 1 Q, t + 1
   =======  =====================  =======  =====================

Each word is held for 32 dfe_clk cycles with a toggle bit beside it that
changes when the word is loaded. A dfe_clk reset leaves the toggle as it is,
so that the core never takes a false word before it sees the reset. A window
ends at once, with no further word, when capture enable is sampled low or
either reset is seen.

5.4 Capture store
-----------------

The store holds window w in macros 2w and 2w + 1, word k in macro 2w + k / 256
at address k mod 256. The core side registers the word and toggle, detects
the toggle edge and writes the word. The first word of a window is written at
address 0. Reads serve the correlator, one word a cycle. Each macro pair has
its own clock gate.

6 Search
========

6.1 Pair sum
------------

For word k of the window and each antenna a, the 3.84 Msps sample is the sum
of the two sample times, in I and Q:

.. code-block:: text

   z_a[k] = x_a[2k] + x_a[2k + 1]        (9 bits, -254 to 254)

6.2 Doppler derotation
----------------------

Doppler bin d (0 to 3) has the phase increment inc_d = DOPPLER_BASE + d x
DOPPLER_STEP (modulo 2^32). In a slot that streams samples k = h0 to h0 + L -
1, the phase of sample k is

.. code-block:: text

   phi[k] = inc_d * (k - h0)   (modulo 2^32)

so the phase starts at zero in every slot. A constant phase does not change
an energy. The table index is i = phi[31:24], and

.. code-block:: text

   C[i] = round(127 * cos(2 pi i / 256))
   S[i] = round(127 * sin(2 pi i / 256))       (nearest, halves away from 0)

The derotated sample, rounded to 7 bits, is

.. code-block:: text

   rI = clamp((zI * C + zQ * S + 128) >>> 8, -63, 63)
   rQ = clamp((zQ * C - zI * S + 128) >>> 8, -63, 63)

and each lane uses the sum and difference

.. code-block:: text

   p = rI + rQ,   q = rI - rQ        (-126 to 126)

6.3 Correlation lanes
---------------------

The PSS of identity N_ID2 = n (0 to 2) is the NR sequence
d(m) = 1 - 2 x((m + 43 n) mod 127), m = 0 to 126, with x(i + 7) = (x(i + 4) +
x(i)) mod 2 and x(0) to x(6) = 0, 1, 1, 0, 1, 1, 1. On a 256-point grid at
3.84 Msps, d(m) sits on frequency index m - 64, so the time-domain reference
is

.. code-block:: text

   ref_n[t] = sum over m of d(m) * exp(j 2 pi (m - 64) t / 256),  t = 0..255

Its sign pattern is sI_n[t] = +1 when Re ref_n[t] >= -1e-6, else -1, and sQ_n[t]
likewise from Im. (Two imaginary parts are zero in exact arithmetic; they
count as positive.)

Hypothesis tau (0 to 255) correlates samples tau to tau + 255 of the window.
For each PSS n and antenna a:

.. code-block:: text

   if sI[t] == sQ[t]:  re += sI[t] * p[tau + t];   im -= sI[t] * q[tau + t]
   else:               re += sI[t] * q[tau + t];   im += sI[t] * p[tau + t]

summed over t = 0 to 255. This equals the correlation with the conjugate of
sI + j sQ. Each accumulate is one cycle, a conditional negate and a 16-bit add.
Over 256 samples the sum stays within +/-32,256, so 16 bits never overflow.
Each lane holds 3 PSS x 2 antennas x 2 = 12 accumulators.

A pass p (0 to P - 1) serves hypotheses h0 = p x LANES to h0 + LANES - 1. For
each Doppler bin d = 0, 1, 2, 3 in turn, a slot of LANES + 256 cycles streams
samples h0 to h0 + LANES + 254 (LANES - 1 fill cycles and 256 accumulate
cycles) and spends one cycle copying the accumulators to a shadow bank. In the
last pass, lanes with h0 + lane > 255 are masked: they neither accumulate nor
produce an energy write or a peak-list entry. No read leaves the window
(sample 511 is the last, and hypothesis 255 needs samples up to 510), so
reads of samples above 511 are not made.

The lanes are clocked in groups of four, counted from lane 0, and each group
has its own clock gate. The correlator is busy from the cycle after a
window's search start to the cycle in which the last result of the window
leaves the shadow bank, or until an abort or a core reset ends the search.
The enable of every group's gate is high in exactly the core_clk cycles in
which the correlator is busy or the synchronized core reset is asserted. In
every other cycle it must be low, so the gates close between windows and
stay open through the passes and slots of one window. Masked lanes of a last
pass share their group's gate. In mode shift each gate passes its clock
through its test enable.

6.4 Energies
------------

During the next slot, two pipelined 16 x 16 squarers form, for each unmasked
lane and PSS, the energy summed over both antennas:

.. code-block:: text

   E = re_0^2 + im_0^2 + re_1^2 + im_1^2              (below 2^32)
   e = min(E >> ENERGY_SHIFT, 65535)

The energy store has one 256 x 64 macro per PSS. Address tau holds four
16-bit bins, bin d in bits 16d + 15:16d. Each energy is added into its bin
with saturation, new = min(old + e, 65535), by a read-modify-write of the
word. In the first window of a new accumulation, slot d = 0 of each pass
writes the word with its own bin e and zeros in the other three, without
reading. The ENERGY_SHIFT and DOPPLER registers are latched at the search
start.

6.5 Peak list
-------------

Each energy write offers a candidate (the new bin value, PSS, tau, d). The
candidates of a window are offered in the order of pass, then Doppler bin,
then tau, then PSS. The peak list keeps at most four entries in descending
order of value. A candidate enters when the list has fewer than four entries
or its value is above the smallest. It is placed after every entry of equal
or larger value, and the fifth entry is dropped. An entry in the list is
valid (PEAK VALID set) whatever its value. The list is emptied at each
window's search start, so each (PSS, tau, d) enters at most once per window,
with its latest accumulated value. The report carries the list after the last
window searched.

From release 1.1, each candidate is first compared with the peak floor F.
Only a candidate whose value is at least F is taken by the rule above, so a
candidate equal to F can enter. A candidate below F leaves every entry as it
is, as in a cycle without a candidate. The clear at each window's search
start and the core_clk reset take precedence over any candidate. F is
compared with the new accumulated bin value, not with the energy of the
window alone. The floor filters entry to the peak list only, so every energy
is still accumulated into the energy store and SEARCH_CYCLES does not depend
on F.

A searched window can therefore end with fewer than four valid entries, and
with none when F is above every candidate. The valid entries come first in
the list, and the others read as zero. At F = 0 every candidate is taken, so
a zero energy enters a list that is not full and every searched window ends
with four valid entries, as in release 1.0.

F is the value of register PEAK_FLOOR. It is copied from the PEAK_FLOOR
shadow together with ENERGY_SHIFT, DOPPLER_BASE and DOPPLER_STEP when the
search starts its first window, and is held for every window of that search.
A core_clk reset clears F and the shadow to 0. A ring_clk reset clears the
shadow to 0 but leaves F of a running search as it is, so a search that
starts after a ring_clk reset uses a floor of 0 unless PEAK_FLOOR is written
again before then.

6.6 Cycle budget
----------------

A window takes P passes of 4 slots of LANES + 256 cycles, which is (1,024 +
4 x LANES) x P cycles (17,408 at LANES = 16). The energies of the last slot
are squared and written after it, which adds under 200 cycles. The limit on
the search of one window, from its start to its last energy write, is 1.03 x
1,088 x P, which is 17,930 cycles at LANES = 16. At 20 lanes the schedule
takes 14,352 cycles against a limit of 14,568. The search counts these cycles and reports them as
SEARCH_CYCLES.

7 Serving state
===============

At gap start the engine takes N words (STATE_WORDS, clamped to 2 to 128) from
``state_in`` into the 128 x 64 macro. It then advances word 0 by a 64-bit add
of TIMING_ADV, and word 1's phase by frequency x PHASE_ADV, a 32 x 24 multiply
done serially over 24 cycles. At gap end it streams the N words out on
``state_out`` through a two-entry output buffer. The restore must end within
140 core_clk cycles of the gap end edge, because the serving loops must be
running before the first symbol after retune. At N = 128 and one word a cycle,
this leaves 12 cycles for the gap-end event, the macro read and the output
buffer.

8 Memories
==========

The macros are the kit's fakerams, listed below.

.. table:: Memories

   ===============  ===============  =====  ============  ====================
   Use              Macro            Count  Size (um)     Access
   ===============  ===============  =====  ============  ====================
   Capture store    fakeram_256x64   8      16.72 x 42.0  write once per 288
                                                          core cycles, read
                                                          each cycle in search
   Energy           fakeram_256x64   3      16.72 x 42.0  read-modify-write
   Serving state    fakeram7_128x64  1      16.72 x 21.6  one word a cycle
   ===============  ===============  =====  ============  ====================

Each macro is single-port, with 218 ps clock to output and 50 ps setup and
hold. A read returns the old word. Its Liberty is typical only, so a 10%
derate applies at every corner, to the delays and to the setup and hold
checks alike, which are therefore timed as 55 ps. Every macro input is driven straight from a
register, and read data is registered before any logic other than the capture
store's read multiplexer. fakeram7_128x64 ships no model, so the project
provides one.

9 Timing budgets
================

A core_clk stage has 904.2 - 27 = 877 ps, less 5% OCV, which leaves about
700 ps of logic at SS after placement. A macro read has 218 x 1.1 = 240 ps of
clock to output and then about 560 ps to a register. The 360 ps budgets of
the state port leave about 500 ps inside the block. The dfe_clk and core_clk
crossing has one core_clk period with at most two gates.

The three clock ports share no cell, so hold between domains gets no common
path credit. At FF the trees are about 195 ps, and 5% OCV costs about 19 ps.
A direct hop between domains (about 45 ps of derated clock to QN against 1 ps
of hold and 10 ps of uncertainty) leaves about 15 ps for the offset and spread
of the two trees. The dfe_clk and ring_clk trees are therefore delayed at
their roots to within 10 ps of core_clk's mean latency at FF.

10 Floorplan
============

The die is a 4:3 rectangle of 227.52 x 170.64 um. A margin of 2.16 um on
every side leaves a core of 223.20 x 166.32 um, which holds 616 rows of 4,133
sites (223.18 um). The PLL keep-out takes 24 x 24 um at the southwest corner
of the core and reaches out to the die corner. Utilization is the standard-cell area after scan replacement plus
the macro area, over the core area less the keep-out. Taps, end caps, fillers
and decaps are not counted.

The outline was derived at LANES = 12 from the netlist before the last two
RTL changes. That netlist held 11,684 um2 of standard cells at the floorplan,
with 8,086 um2 of macros, so 54% needed 19,770 / 0.54 + 576 = 37,187 um2 of
core. A core of 616 rows by 223.20 um has 37,122 um2 and gives 54.1%, and
with the margins the die is 4:3. The frozen netlist gives 55.0% at the
floorplan. The outline was fixed at RTL freeze and stays fixed.

The size of run final12 at each stage is given below, from its synthesized
netlist and its floorplan and placement databases. The areas use the width of
the rows.

.. table:: Size at LANES = 12

   ========================  ==========  ==========  ==========
   Figure                    Synthesis   Floorplan   Placement
   ========================  ==========  ==========  ==========
   Standard cells            91,555      91,574      88,299
   Scan flops                11,811      11,811      11,811
   Standard-cell area (um2)              12,004      11,801
   Macro area (um2)                      8,086       8,086
   Core less keep-out (um2)              36,544      36,544
   Utilization (%)                       55.0        54.4
   ========================  ==========  ==========  ==========

The macros are placed as below (origin at the southwest corner of the core).
The capture store stands in two rows of two facing pairs, flush with the south
edge, and the energy macros and the serving-state macro are flush with the
north edge.

.. table:: Macros

   ======================  ======  =============  ===========================
   Macros                  Orient  x (um)         y (um)
   ======================  ======  =============  ===========================
   Capture banks 0 and 4   MY      38.0-54.7      0.0-42.0 and 44.2-86.2
   Capture banks 1 and 5   R0      62.7-79.5      0.0-42.0 and 44.2-86.2
   Capture banks 2 and 6   MY      81.5-98.2      0.0-42.0 and 44.2-86.2
   Capture banks 3 and 7   R0      106.2-122.9    0.0-42.0 and 44.2-86.2
   Energy 0                R0      100.0-116.7    124.3-166.3
   Energy 1                MY      118.7-135.5    124.3-166.3
   Energy 2                R0      143.5-160.2    124.3-166.3
   Serving state           R0      206.4-223.2    144.7-166.3
   ======================  ======  =============  ===========================

A facing pair is one macro mirrored (MY) and one in R0, with an 8 um pin
channel between them. Pairs stand 2 um apart back to back, and the two rows
of the capture store are 2.16 um apart. Energy 0 faces west, towards the ring
and sequencer logic, and energy 1 and 2 form a facing pair. The serving-state
macro faces west into the core.

The regions of the placement of run final12 are given below, in the same
coordinates. Synthesis flattens the design, and only the registers keep the
name of their unit, so each unit is located by its registers. The span given
holds the middle 80% of their cell area along each axis.

.. table:: Regions

   ==================  =========  =========  ====================================
   Region              x (um)     y (um)     Contents
   ==================  =========  =========  ====================================
   PLL keep-out        0-24       0-24       no cells, macros or pins
   Clock and reset     24-38      0-24       core_clk, scan_en and core_rst_n
                                             pins, between the keep-out and the
                                             capture store
   Front end           14-64      91-150     dfe_frontend, 2,560 registers,
                                             all west of x = 103 and north of
                                             y = 66
   Capture store       59-103     24-95      249 registers in the pin channels
                                             and above the macros
   Correlator          135-205    15-105     5,674 registers, all east of
                                             x = 102 and south of y = 133
   Energy              97-169     108-143    energy_combiner, 685 registers,
                                             below and between its macros
   Ring node           102-152    97-117     810 registers
   Core registers      104-190    100-141    775 registers
   Gap sequencer       103-192    94-137     421 registers
   Serving state       184-213    136-159    631 registers, west of its macro
   ==================  =========  =========  ====================================

The correlator fills the southeast of the core and the front end the
northwest. The ring node, the core registers, the gap sequencer and the
energy combiner share the middle of the core, between the capture store and
the energy macros.

The pins are placed by edge as below. The span is measured along the edge,
in the same coordinates.

.. table:: Pins

   ===========================================  ======  ===============
   Ports                                        Edge    Span (um)
   ===========================================  ======  ===============
   dfe_clk, dfe_rst_n, dfe_data, dfe_valid      West    y = 111-142
   state_in_*, state_out_*                      East    y = 131-144
   ring_*, results_irq, frame_strobe            North   x = 57-100
   core_clk                                     South   x = 26.0
   scan_en, core_rst_n                          South   x = 27-37
   scan_in, scan_out                            South   x = 125-128
   ===========================================  ======  ===============

The state pins sit just below the serving-state macro and the scan pins just
east of the capture store.

The keep-out is a hard placement blockage and a routing blockage on M1 to
M5. Signals use M1 to M7, and M8 and M9 carry power. The grid has M1 and M2
rails, M5 and M6 straps and an M7 to M9 mesh, and is fed at M9 points on a
50 um pitch for each rail. For IR analysis the macros draw 3 mW per 256x64
and 2 mW for the 128x64, and the static drop is at most 3% per rail.

11 Clock trees
==============

The trees are built by the tree builder with SLVT buffers (BUFx4, BUFx8 and
BUFx12, BUFx16f at the roots), and clock wires are estimated on M5. The
builder also puts delay buffers at the root so that the branches behind the
clock gates arrive with the register tree.

Before the tree is built, every clock gate is moved to the centre of the
register clock pins that it drives and becomes an ICGx4 (SLVT). The tree
builder puts a gated tree's root buffer among its sinks, so the gate then
drives a short net. In run close12 placement had left the ICGx1 of capture
pair 0 beside its macros, 40 um from its gated root, which read 138.5 ps of
slew at SS and made that pair's registers the latest sinks of core_clk.

The core_clk tree starts at the southwest pin. Its root segment runs from
the pin through a long-wire buffer (BUFx12f) that repair places on the way,
and then about 110 um to the builder's two root buffers near the middle of
the block. That last net gave the two root buffers 84 to 88 ps of slew at SS
on the tree-stage estimate, so the tree stage adds a BUFx16f on it every
60 um, one in this block. Two (every 50 um) brought the slew to 69 ps but
added about 25 ps of insertion delay to all three trees, since the dfe_clk
and ring_clk chains follow core_clk, and put dfe_clk at 355 ps on the same
estimate. With the builder's root segment and that buffer, run close13 has
core_clk sinks from 222.4 to 285.6 ps at SS on extracted wires (skew
63.2 ps), and no clock-tree pin reads more than 52.9 ps of slew at SS, so
the root segment meets both targets. A hand-placed trunk on M6 and M7 was
tried and dropped, because the builder then leaves every net driven by a
buffer without a tree, and none is needed.

Each SRAM clock pin is taken off the tree before it is built and is then
driven by a BUFx8 of its own, placed beside the cell that drives the tree net
it joins, with a second BUFx8 beside the macro's clk pin and one more every
45 um between them, so that no SRAM clock net is long. The driver of an
ungated macro (energy, serving state) joins the register tree on the branch
of the nearest register that drives one of the macro's inputs and climbs that
branch one level at a time until the macro leads the mean arrival of those
registers by 22 ps at FF on the estimate, 7 ps over the 15 ps floor for the
later change on routed wires. The repeater chain is rebuilt at each step, so
the lead is judged with it. A macro over 50 ps ahead at SS steps back one
level where that level still gives 15 ps at FF, so that the macros do not
become the tree's earliest sinks by much. The port net is never taken.

The capture-store macros sit behind their pair's clock gate, whose output the
builder balances to the leaf level of the register tree, so a driver on that
branch cannot lead. Each pair therefore has a second ICGx4 with the same
enable and test enable, whose output carries only the pair's two macro
drivers. Its clock input climbs the core_clk tree from the first gate's
clock net in the same way. The lead meets the macro hold time by skew. Where
a branch gives less, hold buffers make up the rest.

The dfe_clk and ring_clk trees are shallower than core_clk's, and the three
clock ports share no cell. A buffer chain at each of the dfe_clk and ring_clk
roots sets the tree's mean latency at FF a few ps ahead of core_clk's, so
that the many core_clk to dfe_clk and core_clk to ring_clk paths of mode
shift meet hold without buffers. The chain is a BUFx12f next to the tree,
which drives the wire from the pin, and BUFx2 cells at the pin. The tree
stage sets it on the placement estimate, and global routing sets it again on
its own wires, aiming 5 ps ahead plus an allowance for the further shift
that extraction showed against global-route wires in run close12: 15 ps for
ring_clk (8.9 ps ahead on global-route wires, 5.7 ps behind once extracted)
and 8 ps for dfe_clk (16.8 ps ahead, then 9.1 ps ahead).

Insertion delay is at most 350 ps on core_clk and dfe_clk, and skew at most
80 ps within each domain, at every corner and in both modes. Both are
measured from the late arrivals at the register and SRAM clock pins, with the
5% OCV derates, by the project's clock report.

The slew at every clock-tree pin is at most 80 ps at SS. Sign-off allows
60 ps at TT. The SS output transition of the SLVT tree buffers is 1.23 to
1.48 times their TT value across the Liberty tables, 1.44 at most for the
BUFx8, which gives 86 ps. The tree is built at SS, where one limit must serve
every buffer, so 80 ps is set: it keeps a pin driven by a BUFx12, whose mean
ratio is 1.35, at 59 ps at TT. Both constraint files set it with
``set_max_transition -clock_path``, and the clock report reads the slew at
every pin of the trees at each corner and mode.

12 Test
=======

Every flop is a scan flop. Synthesis maps to DFFHQN (DFFHQx4 is excluded), and
the flow swaps each for SDFH after the floorplan. SDFH has only a QN output,
so every hop inverts. There are 16 chains, each in one clock domain: 11 on
core_clk, 4 on dfe_clk and 1 on ring_clk, split by flop count. They are
stitched by location after placement. After the clock tree is built the flops
of each chain are regrouped by the clock net at their clock pin, so that
nearly every hop stays within one leaf. No chain ends on a synchronizer's
first stage, and no chain crosses a domain, so no lockup latch is used. Clock
gates are ICG cells with SE on ``scan_en``.

In mode ``func`` scan_en is 0. In mode ``shift`` scan_clk drives all three
clock pins and scan_en is left free, so that the capture cycle is timed too.
The flow repairs hold with the functional constraints after the tree and then
again with the shift constraints, because ORFS reads one SDC a session. Hold
in mode shift is repaired once more on global-route wires with a 12 ps
margin, and the routed-database ECO repairs what extraction still shows,
with a 3 ps margin. The same ECO repairs any data pin that extraction reads
over Liberty's 320 ps input slew, to 90% of it. Design repair in placement
and global routing works to 80% of that limit and splits every net over 24
loads, because timing-driven placement had buffered control nets to 75 to
107 loads whose routed wires broke it. Each scan port has a buffer of its own, which the
stitching script adds, because port buffering runs before the chains exist.

13 Units
========

13.1 Module list
----------------

Each unit is one or more modules, one module per file in ``rtl/``.

.. table:: Modules

   ===================  =========  ==========================================
   Module               Clock      Function
   ===================  =========  ==========================================
   ernak_mgs            all        top, reset synchronizers, scan ports
   dfe_frontend         dfe        pin registers, decimation, gain, gating,
                                   packing, sample counter
   capture_store        core       crossing registers, write and read of the
                                   eight store macros, read multiplexer
   correlator           core       pair sum, derotation, lanes, shadow bank
   energy_combiner      core       squarers, energy store, peak list
   serving_state        core       state ports, snapshot, advance, restore
   gap_sequencer        core       frame strobe, frame timer, gap and window
                                   events, search control, report assembly
   core_registers       core       core ends of the ring channels, shadow
                                   registers, commands
   ring_node            ring       ring pins, forwarding, register file,
                                   mirrors, results_irq, ring ends of the
                                   channels, status synchronizers
   sram_256x64          core       wrapper of fakeram_256x64
   sram_128x64          core       wrapper of fakeram7_128x64
   clock_gate           any        wrapper of the ICG cell
   sync_2ff             any        two-flop synchronizer
   reset_sync           any        reset synchronizer
   ===================  =========  ==========================================

Submodules (for example a correlator lane or a squarer) may be added, each in
its own file.
