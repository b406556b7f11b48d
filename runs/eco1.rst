.. ============================================================================
.. eco1.rst
.. Run record of ECO 1 (release 1.1)
.. ============================================================================

============================================
Run eco1: peak-list floor on release 1.0
============================================

1 Setting
=========

ECO 1 adds register PEAK_FLOOR (0x16) and the peak-list floor to the routed
database of release 1.0. The RTL and bench change is
``eco/peak_floor.patch``, which ``make eco1-src`` applies to a copy under
``build/eco1/src``. The copy is synthesized in a flow folder of its own and
is the ECO configuration's ``files.synth``. The database change is a netlist
patch (``eco/peak_floor_patch.sv`` and ``eco/peak_floor_entry_select.sv``),
mapped onto ASAP7 LVT cells by Yosys (``eco/patch_synth.tcl``) and placed
into the release 1.0 database by ``eco/eco1_patch.tcl``, which finds every
register that it taps by name. Repair in modes func and shift, the route of
the changed nets and the final files follow as stages of ``eco/eco.mk``,
each keyed on the content of its inputs.

The start database is the final database of release 1.0 in the build
folder of run release1. ``make release1-check`` compared it with the hash of
run release1 (sha256 28175d85...) and passed, and
``make release1-check-selftest`` showed the comparison failing on a hash
with its first digit changed. The release 1.0 stages were reused by their
stage keys and not rebuilt in this run.

2 Estimate
==========

The estimate was made from the mapped patch netlist before the first ECO
stage ran: 577 patch cells (48 scan flops for the three 16-bit registers,
116 AO22 selects for the peak-list entries with their inverters, the 16-bit
floor compare and the ring node's decode) and about 70 buffers for the
fanout of the entry select and for hold, so 650 cells in all. The
configuration's goal on cells_added is twice that, 1,300 cells.
