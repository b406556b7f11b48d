# Ernak-MGS

Ernak-MGS is the measurement-gap SSB synchronizer of an NR non-terrestrial
handset modem. During a measurement gap it captures four SSB windows of a
target satellite cell from the two-antenna DFE stream, searches them after
the gap for PSS timing, identity and residual Doppler, and parks and restores
the serving tracking loops around the gap. It is one flat ASAP7 block with
12 SRAM macros, clocked at 1105.92 MHz (core_clk) with a synchronous 1:9
dfe_clk and an asynchronous 250 MHz register ring.

![Routed design](runs/layout.png)

The picture shows the routed block of release 1.0: the capture store's eight
macros on the south edge, the three energy macros and the serving-state
macro on the north edge, the PLL keep-out in the southwest corner, and the
standard cells shaded by density and coloured by unit. Synthesis flattens
the design, so only registers keep their unit's name, and the other cells
take the unit of most of their neighbours on small nets.

## Status

Release 1.0. `make signoff`, run as one command with no arguments from a
clean checkout of commit 0cbca75 into an empty build folder, rebuilt the
design from synthesis to GDS with the routed-database ECO and ended with
`SIGNOFF PASS ernak_mgs: 29 passed`, and every own check and self-test
passed: scan shift, four-state reset, the clock report, hold buffers,
shift-mode risk, cell report and floorplan rules. `signoff run --release`
on the same database then gave `SIGNOFF PASS ernak_mgs: 29 passed` under
the release bars. The run is recorded
in *Run release1: release 1.0 from a clean checkout*. Its databases equal
those of run close13 byte for byte, and its 95 sign-off figures equal
close13's. `signoff/pending` is empty.

The RTL changed once since its freeze at commit eaef1e0, at commit 42cec44,
because the register comparison of run final12 found 14 registers without a
partner (a ROM that synthesis folded its registers into, and three constant
bits of each peak word). The outline is fixed at 227.52 x 170.64 um (4:3),
die_area_um2 = 38,824. It was derived at 54.1% utilization, on the
specification's definition, from the netlist before the last two RTL changes
of the freeze. The frozen netlist gave 55.0% at the floorplan, the revised
RTL gives 54.2%, and the outline stays fixed.

Targets against measured results. Every figure comes from release 1.0:
`make signoff` from a clean checkout of commit 0cbca75 (RTL of commit
42cec44, flow of commit 6744a38 with the thread counts pinned), its full
sign-off run, its own checks, and the reports that `make views`, `make
alignment` and `make hold-table` wrote from the same database.

| Restore, gap end to last word | 140 core cycles | 134 | bench `workload` | met |
| Window search at LANES = 12 | 24,654 cycles | 23,624 | bench `workload` | met |
| Bench, coverage, mutants | pass, 90%, 85% / 70% | pass; 99.9% lines, 99.6% branches; 28 of 30 / 19 of 20 | release 1.0, `signoff` bench, coverage, mutants | met |
| Gate-level bench, synthesized and final netlist | pass | 16 of 16 | release 1.0, `signoff` gatesim | met |
| Equivalence, synthesized to final netlist | equal | 6 of 6 | release 1.0, `signoff` equiv | met |
| RTL against final netlist, register by register | all match | 11,851 of 11,857 registers proved, 6 by 64 random runs of 20,000 cycles; outputs, clocks, resets and macro inputs all proved | release 1.0, `signoff` rtl | met |
| Setup and hold, mode func, SS/TT/FF | no violation | setup +20.1 ps SS; hold +30.1 / +16.9 / +5.2 ps | release 1.0, `signoff` slack | met |
| Setup and hold, mode shift, SS/TT/FF | no violation | hold +5.1 / +5.0 / +2.2 ps | release 1.0, `signoff` slack | met |
| Port buffers | every port buffered | all | release 1.0, `signoff` electrical | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over; the worst data pin read 322.0 ps on extracted wires before the ECO repaired it | release 1.0, `signoff` electrical | met |
| Crossings | all listed and verified | 10 of 10 | release 1.0, `signoff` crossings | met |
| Clock-pin slew at TT | 60 ps | within | release 1.0, `signoff` clocks | met |
| Clock-tree slew at every tree pin | 80 ps (SDC) | 52.9 / 48.6 / 48.1 ps SS / TT / FF | release 1.0, `make clock-report` | met |
| Insertion delay, core_clk / dfe_clk | 350 ps | 285.6 / 271.9 ps SS | release 1.0, `make clock-report` | met |
| Skew, core_clk / dfe_clk / ring_clk | 80 ps | 63.2 / 13.1 / 17.8 ps SS; core_clk 53.5 ps TT and 48.8 ps FF | release 1.0, `make clock-report` | met |
| SRAM clock lead at FF | 15 ps or more | all 12, 21.7 to 37.2 ps | release 1.0, `make clock-report` | met |
| dfe_clk and ring_clk mean latency against core_clk, FF | within 10 ps (*Ernak-MGS specification*, section 9), aimed 5 ps ahead (section 11) | dfe_clk 7.2 ps ahead; ring_clk 15.7 ps ahead, so ring_clk to core_clk hold in mode shift at FF keeps +20.5 ps with 122 hold buffers on those paths | release 1.0, `make clock-report`, `make alignment`, `make hold-table` | dfe_clk met; ring_clk missed by 5.7 ps |
| Hold buffers | under 8% of cell area | 1,635 buffers, 119.2 um2, 0.97% | release 1.0, `make hold-table` | met |
| Shift-mode hold on chain hops and SRAM inputs, FF | no violation | every chain hop +7.2 ps or more, no hop between trees; every SRAM input +11.9 ps or more | release 1.0, `make shift-risk` | met |
| SLVT share | 35% of cells | 20.5% | release 1.0, `make cell-report` | met |
| Utilization, own definition | 54% at floorplan | 54.2% floorplan, 55.7% routed | release 1.0, floorplan check, cell report | met at floorplan |
| Floorplan and scan rules (keep-out, pins, macros, layers, taps, chains) | pass | pass on the routed database | release 1.0, `make check-floorplan` | met |
| Scan shift through 16 chains | every chain, exact length | 11,811 flops, pass | release 1.0, `make scan-shift` | met |
| No unknown control output after reset | four-state | pass (RTL and final netlist) | release 1.0, `make xcheck`, `make xcheck-netlist` | met |
| Global route overflow, router violations | 0 | 0, 0 | release 1.0 | met |
| LVS, routing trace | clean | pass | release 1.0, `signoff` lvs, routing | met |
| DRC | clean | pass (258 rules) | release 1.0, `signoff` drc | met |
| Power at the workload, TT | reported | 66.4 mW | release 1.0, `signoff` power | figure |
| Static IR drop | 3% per rail | 2.06% VDD, 2.80% VSS | release 1.0, `signoff` ir | met |
| Hand-off views | built and read back | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC of both modes; read PASS | release 1.0, `make views` | met |
| Cells | about 50,000 | 87,928 at synthesis, 91,801 routed | release 1.0 | over, see below |

LANES is 12. The first synthesis gave 89,363 cells at the planned 16 lanes,
and every value from 12 to 20 is above 50,000, so the smallest comes nearest.

Mutants: 28 of 30 and 19 of 20 are caught. Survivor 94 (the WRITE_BUSY
refusal) is killed by a ring sequence that holds core_clk while a write is
in flight. Survivors 2 (the serving-state restore finish term) and 101 (the
reset of the ring node's energy acknowledge) change no register or output:
SBY proves it (`make survivor-proofs`), each with a control task that must
fail, so they are unreachable at the ports. Survivor 19 (the group 2 lane
clock-gate enable held on) only keeps a lane clock running while the lanes
are idle, so no output changes. *Ernak-MGS specification*, section 6.3, states when
each lane-group gate must be closed, and `make lane-gates` checks that rule
on every group's enable in every core_clk cycle of all eight bench runs. It
runs the top-level testbench inside a wrapper that reaches the enables and
the search events, because the sign-off bench may not reach inside the
design. All eight runs pass on the RTL. With the group 2 enable tied on in
a copy of the RTL, every run fails at the first idle cycle after reset, and
`make lane-gates-selftest` repeats this on the workload run. The sign-off
mutant check runs only the sign-off bench, so it still counts 19 as a
survivor, and no proof of it has been finished.

Hold buffers by launch and capture clock are summarized below for mode
shift at FF, taken from the table of release 1.0 (`make hold-table`), which
the integration notes give in full for both modes at SS, TT and FF (section
10). Each buffer is counted once, under the worst hold path through it.
Release 1.0 needs fewer than half of the 3,471 buffers of run close12,
mainly because the SRAM clock lead now meets the macro input hold by skew.

| Launch -> capture | Buffers | um2 | Share of cell area |
|---|---|---|---|
| core_clk -> core_clk | 639 | 46.6 | 0.38% |
| core_clk -> ring_clk | 12 | 0.9 | 0.01% |
| dfe_clk -> core_clk | 196 | 14.3 | 0.12% |
| dfe_clk -> dfe_clk | 74 | 5.4 | 0.04% |
| ring_clk -> core_clk | 122 | 8.9 | 0.07% |
| ring_clk -> ring_clk | 3 | 0.2 | 0.00% |
| input ports -> core_clk, dfe_clk, ring_clk | 298, 259, 32 | 42.9 | 0.35% |
| total | 1,635 | 119.2 | 0.97% (limit 8%) |

Closed: every locked limit and every own check, on the release database.
Open, and listed in the integration notes (section 12) where they concern
the chip:

- Survivor 19 of the mutant draw is still counted by the sign-off mutant
  check. It has its own test (`make lane-gates`) and no proof.
- The ring_clk tree leads core_clk by 15.7 ps at FF, against the 5 ps aimed
  at and the 10 ps match of *Ernak-MGS specification*, section 9. The flow
  is left as it is for this release, and hold from ring_clk to core_clk in
  mode shift keeps +20.5 ps at FF with 122 hold buffers.
- The thinnest hold margins are on input ports at FF: +2.2 ps from
  `scan_in[2]` in mode shift and +5.2 ps from `state_out_ready` in mode
  func. Both rest on the 0 ps minimum input delay.
- The ECO routes the whole design again (70 min in the release run) even
  for the few buffers that it adds.
- The SRAM timing views are typical only, so every path that touches a
  macro is an estimate.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `pss_sign_table.sv` and `nco_table.sv` are generated by `scripts/gen_tables.py` |
| `model/` | bit-exact Python reference model and the lane schedule check |
| `tb/` | top-level testbench and its lane clock-gate wrapper, four-state reset testbenches, scan shift testbench, SRAM models |
| `tests/cases/` | bench data, generated by `tests/cases/generate.py` from the model |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and Tcl hooks: floorplan, macros, pins, taps, grid, scan, clock tree, shift hold, ECO, views |
| `scripts/` | table generator, floorplan check, scan shift, reset and lane clock-gate checks, clock, hold-buffer, clock-alignment and cell reports, layout picture |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, sign-off record and the layout picture |

## Tools

The project needs the `signoff` command, Verilator, Icarus Verilog, Yosys
with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the asap7 platform
(at `$FLOW_HOME`), KLayout, and Python 3 with numpy. `.ci/run` installs the
Debian packages it uses and fails if one of the EDA tools is missing.

## Commands

The test command is `make ci`, which `.ci/run` calls. It checks the generated
tables and bench data, runs the lane schedule check, the four-state reset
check with its self-test, the lane clock-gate check with its self-test and
the SBY proofs of two surviving mutants, and
runs `signoff run signoff/ernak_mgs.toml --only
lock,design,bench,mutants,coverage`. Beside these, it takes the flow through
global placement with the scan chains stitched, holds that database to its
constraints and supplies (`flow-gate`), runs `signoff run --early` on it, and
runs the floorplan check and its self-test on a deliberately faulty
database. A dry run of `.ci/run` from a clean clone in a bare environment
(`env -i`, empty HOME) took 18 min 29 s on commit 585fea5, alone on the
machine, and the CI run of commit 07d8744 took 987 s.

The release command is `make signoff` with no arguments. Its thread counts
are pinned in `flow/flow.mk` and the Makefile, so that a run repeats exactly
on a machine of this kind: 8 threads from synthesis to the shift-mode hold
repair on the tree stage (`FLOW_CORES_EARLY`), 12 from global routing to the
GDS (`FLOW_CORES_LATE`), 12 jobs for the full sign-off run
(`SIGNOFF_RUN_JOBS`), and the own checks two at a time on 2 threads each.
Detailed routing and the ECO each need about 30 GB of memory.

| Target | Effect |
|---|---|
| `make function` | lock, design, bench, mutants and coverage checks |
| `make lane-gates`, `lane-gates-selftest` | correlator lane clock-gate enables against the specification over all bench runs; the same check with the group 2 enable tied on, which must fail |
| `make survivor-proofs` | SBY proofs that surviving mutants 2 and 101 change no output, with controls that must fail |
| `make flow-final` | synthesis to GDS under `build/flow`, with the routed-database ECO; stages whose inputs are unchanged are reused |
| `make signoff` | `flow-final`, the full `signoff run`, and every own check with its self-test |
| `make views` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and the SDC of each mode in `build/views`, each read back once |
| `make alignment`, `alignment-selftest` | worst setup and hold slack between the clock trees in each mode and corner, and the window for each pair of clock pins; the same report with core_clk 500 ps late, which must fail |
| `make clock-report`, `hold-table`, `shift-risk`, `cell-report` | insertion delay, skew, clock-tree slew and SRAM lead; hold-buffer table; shift-mode hold on chain hops and SRAM inputs; utilization and SLVT share |
| `make scan-shift`, `xcheck-netlist` | scan shift and four-state reset simulation of the final netlist |
| `make picture` | `runs/layout.png` from the final DEF |

`build/` holds every generated result and is not committed.

Each flow stage stores a hash of the files that it and the stages before it
read (`flow/stage_key.sh`). A stage whose hash still matches, and whose
database is not older than the one it reads, is reused. Its saved results are
given newer dates only where they are older than its input files. The saved
results of the first stage that fails either test, and of every later stage,
are dated back to the epoch, because ORFS takes no hook script as a
prerequisite and would otherwise find an edited stage up to date. The final
stage (fill, final report, GDS merge) is a set of file rules in
`flow/finish.mk`. The GDS is therefore merged again only when the routed
database, the flow configuration or a stage key has changed, and not on every
call of `flow-final` or of a target that depends on it.
