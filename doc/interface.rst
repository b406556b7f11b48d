.. ============================================================================
.. interface.rst
.. Ports, ring frames and registers of Ernak-MGS
.. ============================================================================

=====================
Ernak-MGS interface
=====================

1 Overview
==========

Ernak-MGS is seen from outside through five interfaces: the DFE stream on the
west edge, the serving-state port on the east edge, the register ring and the
results interrupt on the north edge, the frame strobe, and the scan port. This
document gives everything that a testbench needs to drive and check the block
from its pins. Behaviour inside the datapath (decimation, correlation,
energies) is defined in the specification, sections 5 and 6.

Every data input is registered at the pin in its own clock domain, and every
output comes straight from a register.

2 Ports
=======

The ports are listed below by die edge. Budgets are external delays against
the named clock.

.. table:: Ports

   ==========  ===================  ====  =====  ==========  ============
   Edge        Port                 Dir   Width  Clock       Budget
   ==========  ===================  ====  =====  ==========  ============
   West        ``dfe_clk``          in    1
   West        ``dfe_rst_n``        in    1      async
   West        ``dfe_data``         in    64     dfe_clk     3.7 ns in
   West        ``dfe_valid``        in    1      dfe_clk     3.7 ns in
   East        ``state_in_data``    in    64     core_clk    360 ps in
   East        ``state_in_valid``   in    1      core_clk    360 ps in
   East        ``state_in_ready``   out   1      core_clk    360 ps out
   East        ``state_out_data``   out   64     core_clk    360 ps out
   East        ``state_out_valid``  out   1      core_clk    360 ps out
   East        ``state_out_ready``  in    1      core_clk    360 ps in
   North       ``ring_clk``         in    1
   North       ``ring_rst_n``       in    1      async
   North       ``ring_in_data``     in    8      ring_clk    2.0 ns in
   North       ``ring_in_valid``    in    1      ring_clk    2.0 ns in
   North       ``ring_out_data``    out   8      ring_clk    2.0 ns out
   North       ``ring_out_valid``   out   1      ring_clk    2.0 ns out
   North       ``results_irq``      out   1      ring_clk    2.0 ns out
   North       ``frame_strobe``     in    1      core_clk    400 ps in
   South       ``core_clk``         in    1
   South       ``core_rst_n``       in    1      async
   South       ``scan_en``          in    1      scan_clk
   South       ``scan_in``          in    16     scan_clk
   South       ``scan_out``         out   16     scan_clk
   ==========  ===================  ====  =====  ==========  ============

The scan ports are tied off in the RTL (``scan_out`` is driven low) and are
connected to the chains after placement. ``scan_en`` must be held low in
functional operation.

3 Clocks and resets
===================

3.1 Clocks
----------

The three clocks are given below.

.. table:: Clocks

   ===========  ==========  ==============================================
   Clock        Period      Relation
   ===========  ==========  ==============================================
   core_clk     904.2 ps    modem PLL, 1105.92 MHz
   dfe_clk      8137.8 ps   9 x core_clk, rising edges aligned every ninth
                            core_clk rising edge
   ring_clk     4000 ps     asynchronous to both
   ===========  ==========  ==============================================

3.2 Resets
----------

Each reset is active low and asynchronous at the pin. It passes through a
two-flop synchronizer in its own domain and acts synchronously. A reset must
be held low for at least the minimum length below, so that every domain that
sees it does so for at least one edge.

.. table:: Minimum reset lengths

   ============  =====================  =====================================
   Reset         Minimum low time       Slowest path that it must clear
   ============  =====================  =====================================
   dfe_rst_n     5 dfe_clk cycles       own synchronizer (2), one edge to act,
                                        and two for the asynchronous pin edge
   core_rst_n    40 core_clk cycles     core synchronizer and clock-gate
                                        latch, then the dfe_clk synchronizer
                                        (4 dfe_clk cycles = 36 core cycles)
   ring_rst_n    5 ring_clk cycles      own synchronizer, then the core_clk
                                        synchronizer (3 core cycles)
   ============  =====================  =====================================

The derivation is given in the specification, section 4.3. The resets may be
applied in any order and overlap in any way. After the last reset ends, the
block is ready for a ring access after 8 ring_clk cycles and 8 core_clk
cycles, whichever ends later (section 3.4).

3.3 What each reset does
------------------------

A reset returns the logic of its own domain to the reset values below. The
other domains see it through their own synchronizers and act as the table
says. A reset that is still held low keeps these effects in force.

.. table:: Effect of one reset alone

   ============  ===================================  ================================
   Reset         Own domain                           Other domains
   ============  ===================================  ================================
   dfe_rst_n     decimators, gain, packing and        core_clk: a window that is being
                 the sample counter cleared; the      captured is marked invalidated
                 front end waits for a new rising     and its capture stops; every
                 edge of capture enable               other core activity goes on
   core_rst_n    gap schedule cancelled, capture,     ring_clk: the register file
                 search, snapshot and restore         returns to its reset values;
                 stopped, peak list emptied,          accesses are refused with BUSY
                 state ports idle, new-               while core_clk is in reset;
                 accumulation flag set                results_irq falls. dfe_clk:
                                                      capture enable falls
   ring_rst_n    register file, mirrors and           core_clk: configuration shadow
                 forwarding pipeline cleared,         returns to its reset values, an
                 results_irq low, frames in           armed gap that has not started
                 flight lost                          is cancelled, a pending report
                                                      is discarded. A gap that has
                                                      already started, its restore and
                                                      a running search continue with
                                                      the values latched at their start
   ============  ===================================  ================================

A ring_clk reset during a gap comes before the search after that gap has
latched its values. That search therefore takes DOPPLER_BASE, DOPPLER_STEP,
ENERGY_SHIFT and PEAK_FLOOR from the core_clk shadow as they stand at its
start. These are the reset values unless the host writes the registers again
after the reset and before the gap ends (section 8.1).

While a domain is in reset, no port behind it accepts a transfer:
``state_in_ready`` and ``state_out_valid`` are low while core_clk is in reset,
the ring node forwards nothing while ring_clk is in reset, and ring accesses
are refused while core_clk is in reset (section 4.3). The DFE stream has no
handshake, so samples presented while dfe_clk is in reset are dropped.

3.4 First access after reset
----------------------------

The ring node forwards and answers frames from the first ring_clk edge after
its synchronized reset falls. An access in the first cycles after
``core_rst_n`` rises is refused with BUSY until the ring side has seen the
core reset end, at most 4 ring_clk cycles after the core synchronizer
releases. ``state_in_ready`` can rise in the first core_clk cycle after the
core synchronizer releases, if a gap starts then. The front end counts samples
from the first ``dfe_valid`` sample registered after its synchronizer
releases, which is the third dfe_clk edge after ``dfe_rst_n`` rises.

4 Register ring
===============

4.1 Frames
----------

The ring carries bytes on ``ring_in_data`` qualified by ``ring_in_valid``. A
frame is a run of exactly seven bytes with valid high on consecutive ring_clk
cycles. Frames are separated by at least one cycle with valid low.

Every byte that the node receives is forwarded on ``ring_out_data`` and
``ring_out_valid`` exactly two ring_clk cycles later, whether or not the
frame is addressed to this node. A byte taken from the pins at edge *k*
appears at the pins after edge *k* + 2. The node changes only the bytes named
in section 4.2, and only in a frame addressed to it.

The byte order of a frame is given below.

.. table:: Ring frame

   ====  ========  ===========================================================
   Byte  Name      Contents
   ====  ========  ===========================================================
   0     header    [3:0] hop count, [4] write (1) or read (0), [7:5] reserved
   1     address   register address
   2     data 0    data bits 7:0
   3     data 1    data bits 15:8
   4     data 2    data bits 23:16
   5     data 3    data bits 31:24
   6     status    [0] ACK, [1] ERR, [2] BUSY, [7:3] reserved
   ====  ========  ===========================================================

4.2 Addressing and forwarding
-----------------------------

A frame whose hop count is zero is addressed to this node. The node forwards
every frame with the hop count decremented by one modulo 16, so a frame
addressed to this node leaves with hop count 15. Other header bits are
forwarded unchanged.

In a frame addressed to this node:

- a read replaces data bytes 0 to 3 with the register value (or zeros when the
  access is not performed) and replaces the status byte;
- a write forwards the data bytes unchanged and replaces the status byte.

In any other frame the data and status bytes are forwarded unchanged. The
status byte that the node writes has exactly one of ACK, ERR and BUSY set,
and bits 7:3 clear.

A frame shorter than seven bytes makes no access and carries no status byte.
It is forwarded with its hop count decremented. When it is addressed to this
node and is a read, its data bytes may already carry read data, because they
leave the node before the frame is seen to be short. Bytes after the
seventh, up to the next cycle with valid low, are forwarded unchanged and
ignored.

4.3 Access outcome
------------------

The outcome of an access addressed to this node is decided when its address
byte is received, in this order (for a write, the BUSY of step 3 is decided
again when the last data byte is received):

1. BUSY, when core_clk is in reset as seen by the ring side. No access is
   made.
2. ERR, when the address is not in the register map, or a write names a
   read-only register. No access is made.
3. BUSY, when a write names a register marked *core* in the map while the
   previous core write transfer is still in flight (``STATUS.WRITE_BUSY``).
   No access is made.
4. ACK otherwise. A read returns the value; a write takes effect.

A refused access has no effect, so the host repeats it. A write is taken only
when all seven bytes have been received. A write to a *core* register updates
the ring-side register file at once, so a read returns the new value at once,
and it is then transferred to the core_clk shadow with a four-phase handshake
that takes at most 12 ring_clk cycles from the status byte. A host that leaves
at least 12 ring_clk cycles between the end of a write frame and the start of
the next write to a *core* register never sees BUSY for that reason.

From release 1.1, address 0x16 (PEAK_FLOOR) is a *core* register, so step 2
no longer applies to it and a write to it can be refused with BUSY by step 3.
While core_clk is in reset, an access to 0x16 is answered BUSY by step 1, as
in release 1.0.

4.4 Register map
----------------

Registers are 32 bits wide. Fields not listed read as zero and ignore writes.
*core* registers have a core_clk shadow that the datapath uses. *ring*
registers live only in the ring_clk domain. Read-only registers are marked RO,
write-only registers WO (they read as zero).

.. table:: Register map

   =====  ================  ======  ==========  ===============================
   Addr   Name              Access  Reset       Fields
   =====  ================  ======  ==========  ===============================
   0x00   ID                RO      0x4D475331  identification
   0x01   COMMAND           WO      --          core: [0] ARM, [1] DISARM,
                                                [2] NEW_ACCUM
   0x02   STATUS            RO      see 4.5     live status
   0x03   WINDOW_MASK       RW      0x0000000F  core: [3:0] window enable
   0x04   GAP_START         RW      0           core: [23:0] frame time of the
                                                gap start, core_clk cycles
   0x05   GAP_LENGTH        RW      0           core: [23:0] core_clk cycles
   0x06   WIN_START0        RW      0           core: [23:0] window 0 start,
                                                cycles after the gap start
   0x07   WIN_START1        RW      0           core: as WIN_START0
   0x08   WIN_START2        RW      0           core: as WIN_START0
   0x09   WIN_START3        RW      0           core: as WIN_START0
   0x0A   DFE_GAIN          RW      0           core: [2:0] gain
   0x0B   DOPPLER_BASE      RW      0           core: [31:0] phase increment
                                                of Doppler bin 0
   0x0C   DOPPLER_STEP      RW      0           core: [31:0] increment step
                                                between bins
   0x0D   ENERGY_SHIFT      RW      0           core: [4:0] right shift of
                                                the antenna sum
   0x0E   STATE_WORDS       RW      0x00000080  core: [7:0] snapshot length,
                                                2 to 128 words
   0x0F   TIMING_ADV_LO     RW      0           core: timing advance [31:0]
   0x10   TIMING_ADV_HI     RW      0           core: timing advance [63:32]
   0x11   PHASE_ADV         RW      0           core: [23:0] gap duration in
                                                3.84 Msps samples
   0x12   ENERGY_ADDR       RW      0           core: [7:0] timing hypothesis,
                                                [9:8] PSS; a write requests a
                                                read of that energy word
   0x13   ENERGY_DATA_LO    RO      0           ring: bins 0 and 1 of the
                                                word read
   0x14   ENERGY_DATA_HI    RO      0           ring: bins 2 and 3
   0x15   ENERGY_STATUS     RO      0           ring: [0] VALID, [11:2] address
                                                of the data
   0x16   PEAK_FLOOR        RW      0           core: [15:0] smallest value
                                                that enters the peak list,
                                                from release 1.1
   0x20   REPORT_STATUS     RO      0           ring: results mirror, 4.6
   0x21   PEAK0             RO      0           ring: results mirror, 4.6
   0x22   PEAK1             RO      0           ring: as PEAK0
   0x23   PEAK2             RO      0           ring: as PEAK0
   0x24   PEAK3             RO      0           ring: as PEAK0
   0x25   STAMP0            RO      0           ring: [23:0] first sample of
                                                window 0
   0x26   STAMP1            RO      0           ring: as STAMP0
   0x27   STAMP2            RO      0           ring: as STAMP0
   0x28   STAMP3            RO      0           ring: as STAMP0
   0x29   SEARCH_CYCLES     RO      0           ring: [15:0] core_clk cycles
                                                of the last window searched
   0x2A   IRQ_CLEAR         WO      --          ring: [0] acknowledge the
                                                report
   =====  ================  ======  ==========  ===============================

The value of STATE_WORDS is used clamped to the range 2 to 128. A write of
ENERGY_ADDR clears ``ENERGY_STATUS.VALID`` at once.

PEAK_FLOOR is new in release 1.1, and a write to it occupies the write
channel like a write to any other *core* register. A search that latched a
floor of 0 gives the same report, energy words and SEARCH_CYCLES as release
1.0.

4.5 Live status
---------------

STATUS gives core_clk state bits, each passed through its own two-flop
synchronizer, so a bit can lag the core by up to three ring_clk cycles and
bits are not sampled together.

.. table:: STATUS

   =====  ===============  ==================================================
   Bit    Name             Meaning
   =====  ===============  ==================================================
   0      ARMED            a gap schedule is armed and has not started
   1      GAP_ACTIVE       a gap has started and its restore has not ended
   2      SEARCH_ACTIVE    a search is running
   3      --               reserved, reads 0 (an access while core_clk is in
                           reset is refused with BUSY, so no read can see it)
   4      WRITE_BUSY       a core write transfer is in flight
   5      ENERGY_PENDING   an energy read has been requested and not answered
   6      IRQ              the value of ``results_irq``
   =====  ===============  ==================================================

4.6 Results report and interrupt
--------------------------------

When a search ends, the core sends one report to the ring side with a
four-phase handshake. The report is copied into the results mirror
(REPORT_STATUS, PEAK0 to PEAK3, STAMP0 to STAMP3, SEARCH_CYCLES) and
``results_irq`` rises. It stays high until the host writes IRQ_CLEAR with bit
0 set, which completes the handshake. ``results_irq`` falls at the ring_clk
edge after the one that takes the status byte of the IRQ_CLEAR frame. The mirror keeps its values until the
next report.

.. table:: REPORT_STATUS

   =======  ==============  ===================================================
   Bits     Name            Meaning
   =======  ==============  ===================================================
   3:0      CAPTURED        window w was captured complete and searched
   7:4      INVALIDATED     window w was cut by a dfe_clk reset
   11:8     MISSED          window w was enabled but not captured complete
                            (start too early, too late or cut by the gap end)
   12       ABORTED         a search was aborted since the previous report
   13       OVERRUN         a report was discarded since the previous one
   14       FRESH           the first window of this search started a new
                            accumulation (0 when no window was searched)
   =======  ==============  ===================================================

.. table:: PEAK0 to PEAK3

   =======  ==========  ======================================================
   Bits     Name        Meaning
   =======  ==========  ======================================================
   15:0     ENERGY      accumulated energy of the entry
   23:16    TIMING      timing hypothesis, 0 to 255 (3.84 Msps samples from
                        the window start)
   25:24    PSS         PSS identity (N_ID2), 0 to 2
   27:26    DOPPLER     Doppler bin, 0 to 3
   31       VALID       the entry holds a candidate
   =======  ==========  ======================================================

PEAK0 holds the largest entry. An entry that is not valid reads as zero.
STAMP\ *w* of a window that was not captured is undefined. The peak list is
defined in the specification, section 6.5. With a floor of 0, a report with
windows captured (CAPTURED not zero) holds four valid entries. From release
1.1, when its search latched a PEAK_FLOOR above 0, such a report can hold
zero to three valid entries, because only the candidates of the last window
searched that reach the floor enter the list. The valid entries fill PEAK0
upward. A core_clk reset alone leaves the results mirror as it was. Only a
ring_clk reset clears it.

A report that cannot be sent because the previous one is not yet
acknowledged is discarded, and the next report that is sent has OVERRUN set.
The host must therefore acknowledge a report before the next search ends.

``results_irq`` is low after any reset. A reset of either domain during a
pending report drops the interrupt and the report, and raises no new
interrupt. A report already on its way when a core_clk reset starts can still raise
the interrupt before the ring side sees that reset, and the interrupt then
falls in the cycle in which it does.

4.7 Energy read
---------------

A write of ENERGY_ADDR asks the core for one word of the energy store. The
core answers when no search is running (a request made during a search is
answered when the search ends or is aborted), by a four-phase handshake that
fills ENERGY_DATA_LO, ENERGY_DATA_HI and the address in ENERGY_STATUS and sets
``ENERGY_STATUS.VALID``. Bin *d* of the word is bits 16d+15:16d of the 64-bit
value ENERGY_DATA_HI:ENERGY_DATA_LO. A request with PSS 3 is answered with
zeros. With no search running, VALID is set within 10 ring_clk cycles of the
status byte of the ENERGY_ADDR write. A new request before the answer replaces the old one. A reset of
either domain cancels a request. A core_clk reset alone leaves ENERGY_DATA_LO,
ENERGY_DATA_HI and ENERGY_STATUS as they were, VALID included. A ring_clk
reset clears them.

5 DFE stream
============

``dfe_data`` holds antenna 0 I in bits 15:0, antenna 0 Q in 31:16, antenna 1
I in 47:32 and antenna 1 Q in 63:48, each a signed 16-bit sample at 122.88
Msps. A sample is taken at each dfe_clk edge at which ``dfe_valid`` is high.
There is no backpressure. The decimators advance by valid samples only, so
the output sample index of the front end counts valid input samples (the
specification, section 5.1).

6 Serving-state port
====================

The port carries 64-bit words with valid and ready in each direction. A
transfer happens at a core_clk edge at which valid and ready are both high.
Once valid is high it stays high, with the data unchanged, until the
transfer.

6.1 Snapshot
------------

At gap start the block raises ``state_in_ready`` and takes exactly N words,
N being STATE_WORDS clamped to 2 to 128 and latched at gap start. The tracking
block must freeze its loops and send its state in order, word 0 first.
``state_in_ready`` rises at the third core_clk edge after the nominal gap
start edge, so the first word can be taken at the fourth. Before the last word
it can be low for one cycle after an edge at which ``state_in_valid`` was low.
``state_in_ready`` is low at every other time. Word 0 is the timing counter
(64 bits). Word 1 holds the NCO phase in bits 31:0 and the NCO frequency
(phase increment per 3.84 Msps sample) in bits 63:32. Words 2 to N-1 hold loop
integrators, AGC and channel-estimator history, and are returned unchanged.

6.2 Advance
-----------

After the snapshot the block advances the saved state over the gap:

- word 0 becomes word 0 + TIMING_ADV (64 bits, modulo 2^64);
- bits 31:0 of word 1 become phase + frequency x PHASE_ADV (modulo 2^32,
  unsigned), bits 63:32 are unchanged.

TIMING_ADV and PHASE_ADV are latched at gap start.

6.3 Restore
-----------

At gap end, or when the advance has finished if that is later, the block
raises ``state_out_valid`` and sends the N words in order, word 0 first. The
restore ends with the transfer of word N-1. With ``state_out_ready`` held high
and the snapshot finished before gap end, the last transfer happens at most
140 core_clk cycles after the gap end edge (section 7).

``state_out_ready`` drives only a two-entry output buffer, so it may be low
for any number of cycles. ``state_out_valid`` falls after the last word.

7 Frame strobe and gap timing
=============================

``frame_strobe`` is registered at the pin. The frame time of a core_clk edge
is the number of edges since the last edge at which the pin register took a
1 (that edge has frame time 0). Before the first strobe after core reset the
frame time is undefined and no gap starts.

The gap sequencer uses these nominal edges:

- gap start: the first edge with frame time equal to GAP_START while a
  schedule is armed;
- window w start: gap start + WIN_START\ *w* cycles, for each window enabled
  in WINDOW_MASK;
- gap end: gap start + GAP_LENGTH cycles.

A strobe during a gap changes the frame time but not the running gap. ARM
arms the schedule once: it is disarmed at gap start, by DISARM, and by a reset
of either core_clk or ring_clk. The values of GAP_LENGTH, WIN_START0 to 3,
WINDOW_MASK, STATE_WORDS, TIMING_ADV and PHASE_ADV are latched at gap start.
DFE_GAIN is latched by the front end at each window start.

A window captures 1,024 samples at 7.68 Msps, which take 147,456 core_clk
cycles. The first sample s0 is the first front-end output sample completed at
or after the dfe_clk edge that follows the one at which the front end first
samples capture enable high. Output sample s is completed at the tenth dfe_clk
edge after the one at which the pin register takes input sample 16s + 15.
Capture enable rises 2 core_clk cycles after the window start edge, so a
window needs at most 147,616 cycles from
its start to its last word. s0 is reported in STAMP\ *w*. The gain is taken
at the dfe_clk edge that first samples capture enable high and scales every
sample of the window. A window ends at once, with no further word, when the
front end samples capture enable low or sees either reset.

The search of the captured windows starts at gap end (section 8.1). When it
starts its first window, it latches DOPPLER_BASE, DOPPLER_STEP, ENERGY_SHIFT
and, from release 1.1, PEAK_FLOOR, and holds them for every window of that
search.

8 Collisions and special cases
==============================

8.1 Order of events
-------------------

The outcome where two requests meet on one resource is given below.

.. table:: Collisions

   ====================================  ====================================
   Case                                  Outcome
   ====================================  ====================================
   register write during a search        the shadow changes at once; the
                                         running search uses DOPPLER_BASE,
                                         DOPPLER_STEP, ENERGY_SHIFT and
                                         PEAK_FLOOR as latched at its start,
                                         and the next search uses the new
                                         values
   register write during a gap           the running gap uses the values
                                         latched at gap start
   core register write near the gap end  a write whose status byte comes at
                                         least 12 ring_clk cycles before the
                                         nominal gap end, or after which
                                         STATUS.WRITE_BUSY was read as 0
                                         before the nominal gap end, is used
                                         by the search after the gap; a write
                                         whose status byte comes after that
                                         search has started is used from the
                                         next search; between the two the
                                         order is free
   gap starts while a search runs        the search is aborted at once, the
                                         new-accumulation flag is set, no
                                         report is sent for it, and the next
                                         report sent has ABORTED set
   armed start time while a gap or its   the start is skipped, the schedule
   restore is still running              stays armed for the next match
   window start before the previous      the later window is MISSED
   window has its last word
   window not complete at gap end        MISSED; its partial words are
                                         never searched
   window start at or after gap end      MISSED
   two windows with the same start       the lower-numbered one is captured,
                                         the other is MISSED
   NEW_ACCUM during a search             applies to the next window searched
                                         after the running search ends
   ENERGY_ADDR write during a search     answered after the search
   snapshot not finished at gap end      the restore starts once snapshot and
                                         advance are done
   state_out_ready low during restore    the restore waits; no word is lost
   dfe_clk reset during a capture        window INVALIDATED, the front end
                                         waits for a new capture enable
   core_clk reset during a search        search stopped, no report, energy
                                         words may be partly updated; the next
                                         window searched starts a new
                                         accumulation
   ring_clk reset during a gap           the gap, its restore and the search
                                         after it continue; the search uses
                                         DOPPLER_BASE, DOPPLER_STEP,
                                         ENERGY_SHIFT and PEAK_FLOOR as they
                                         stand in the shadow at its start
                                         (section 3.3)
   ring_clk reset near the gap end       a ring_rst_n asserted at least 5
                                         ring_clk cycles before the nominal
                                         gap end clears the values that the
                                         search after the gap uses; one
                                         asserted later, but before that
                                         search has started, gives it either
                                         the old values or the reset values
   ====================================  ====================================

A search starts at the gap end edge (plus at most 4 cycles of latency) and
searches the captured windows in order 0 to 3. A window whose capture is
complete is searched. The search ends after the last window, and the report
is sent. When no window is captured, the report is sent at once with an
empty peak list.

8.2 New accumulation
--------------------

The energy store keeps its sums across windows and gaps. A new accumulation
starts with the first window searched after any of these: NEW_ACCUM, a
core_clk reset, an aborted search. In that window, Doppler bin 0 of each pass
writes each energy word with its own bin and zeros in the other three, without
reading, so earlier contents never enter a result.

8.3 Detailed rules
------------------

The rules below settle cases that the tables leave open.

- The frame time counts modulo 2^24. A GAP_LENGTH of 0 acts as 1.
- Gap start, window starts and gap end are acted on 2 core_clk cycles after
  their nominal edges. The first search, or a report with no window searched,
  starts 3 cycles after the nominal gap end.
- A window whose start is acted on less than 9 core_clk cycles after capture
  enable fell, or after the core side saw a dfe_clk reset end, is MISSED,
  because the front end would see no new rising edge. A window that starts
  while the core side sees a dfe_clk reset is INVALIDATED.
- In one cycle, the last word of a window (CAPTURED) takes precedence over a
  dfe_clk reset (INVALIDATED), which takes precedence over gap end (MISSED).
- STAMP\ *w* is cleared at gap start. SEARCH_CYCLES counts from a window's
  search start to its last energy write, and is 0 in a report with no window
  searched.
- A search of n windows raises ``results_irq`` at most n x SEARCH_CYCLES + 40
  core_clk cycles after it starts, and a report with no window searched at
  most 40 core_clk cycles after the nominal gap end.
- ARM and DISARM in one write leave the schedule disarmed. An ARM in the
  cycle of a gap start arms the schedule for the next match.
- ABORTED is cleared when a report is sent and by a core_clk reset. A report
  that is discarded, because the channel is busy or ring_clk is in reset,
  passes its ABORTED on to the next report that is sent. A reset of either
  domain clears a pending OVERRUN, and a report that ends while ring_clk is in
  reset is discarded without OVERRUN.
- ENERGY_STATUS holds the address of the request that its data answers.
  ENERGY_PENDING falls only after VALID has been set.
- SEARCH_ACTIVE rises when the gap end is acted on, if a window was
  captured, and falls with the report or an abort.
- Write-only registers read as 0 with ACK. An IRQ_CLEAR with no pending
  report is taken with no effect.
- STATE_WORDS reads back as written. The clamp to 2 to 128 applies where the
  value is used.
