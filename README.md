# Ernak-MGS

Ernak-MGS is the measurement-gap SSB synchronizer of an NR non-terrestrial
handset modem. During a measurement gap it captures four SSB windows of a
target satellite cell from the two-antenna DFE stream, searches them after
the gap for PSS timing, identity and residual Doppler, and parks and restores
the serving tracking loops around the gap. It is one flat ASAP7 block with
12 SRAM macros, clocked at 1105.92 MHz (core_clk) with a synchronous 1:9
dfe_clk and an asynchronous 250 MHz register ring.

![Routed design](runs/layout.png)

The picture shows the routed block of run close12: the capture store's eight
macros on the south edge, the three energy macros and the serving-state
macro on the north edge, the PLL keep-out in the southwest corner, and the
standard cells shaded by density and coloured by unit. Synthesis flattens
the design, so only registers keep their unit's name, and the other cells
take the unit of most of their neighbours on small nets.

## Status

The design is **not signed off**. Run close12 rebuilt it from synthesis with
the revised RTL to GDS, with the routed-database ECO, and the full
`signoff run` on it fails only where listed below. Functional and shift-mode
timing, the port buffers, the register-by-register comparison with the RTL,
crossings, LVS, DRC and IR drop pass. Open are the slew at 56 data pins
(Liberty's 320 ps limit) and four of the project's own clock targets:
core_clk insertion delay, skew, clock-tree slew on the capture-store and
energy branches, and the SRAM clock lead. Each miss stands in
`signoff/pending` with its figure and cause. With those rows, `make signoff`
on run close12 ends with `SIGNOFF OPEN ernak_mgs (not signed off): 28
passed; open: electrical`.

The RTL changed once since its freeze at commit eaef1e0, at commit 42cec44,
because the register comparison of run final12 found 14 registers without a
partner (a ROM that synthesis folded its registers into, and three constant
bits of each peak word). The outline is fixed at 227.52 x 170.64 um (4:3),
die_area_um2 = 38,824. It was derived at 54.1% utilization, on the
specification's definition, from the netlist before the last two RTL changes
of the freeze. The frozen netlist gave 55.0% at the floorplan, the revised
RTL gives 54.2%, and the outline stays fixed.

Targets against measured results. The layout and sign-off figures come from
run close12, built from synthesis to GDS by the RTL and flow of commit
0895cd1, and from `signoff run --record` on it with the sign-off
configuration of commit 42cec44, whose pending rows still carried the misses
of run final12. The bench figures come from the same run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Restore, gap end to last word | 140 core cycles | 134 | bench `workload` | met |
| Window search at LANES = 12 | 24,654 cycles | 23,624 | bench `workload` | met |
| Bench, coverage, mutants | pass, 90%, 85% / 70% | pass; 99.9% lines, 99.6% branches; 28 of 30 / 19 of 20 | `signoff` bench, coverage, mutants | met |
| Gate-level bench, synthesized and final netlist | pass | 16 of 16 | `signoff` gatesim | met |
| Equivalence, synthesized to final netlist | equal | 6 of 6 | `signoff` equiv | met |
| RTL against final netlist, register by register | all match | 11,847 of 11,853 registers proved, 6 by 64 random runs of 20,000 cycles; outputs, clocks, resets and macro inputs all proved | `signoff` rtl | met |
| Setup and hold, mode func, SS/TT/FF | no violation | setup +21.4 ps SS; hold +28.0 / +15.7 / +6.2 ps | close12, `signoff` slack | met |
| Setup and hold, mode shift, SS/TT/FF | no violation | hold +13.8 / +8.9 / +5.0 ps | close12, `signoff` slack | met |
| Port buffers | every port buffered | all | close12, `signoff` electrical | met |
| Slew, capacitance, fanout | Liberty and SDC limits | slew: 56 data pins over 320 ps at SS (worst 336 ps), 78 at FF; capacitance met | close12, `signoff` electrical | open |
| Crossings | all listed and verified | 10 of 10 | `signoff` crossings | met |
| Clock-pin slew at TT | 60 ps | within | `signoff` clocks | met |
| Clock-tree slew at every tree pin | 80 ps (SDC) | 138.5 ps SS at the capture-store gate's root buffer; 7 pins over at SS | `make clock-report` | open |
| Insertion delay, core_clk / dfe_clk | 350 ps | 353.0 / 278.5 ps SS | `make clock-report` | core_clk open |
| Skew, core_clk / dfe_clk / ring_clk | 80 ps | 118.2 / 29.9 / 20.5 ps SS; 84.0 ps TT and 65.9 ps FF on core_clk | `make clock-report` | core_clk open |
| SRAM clock lead at FF | 15 ps or more | none of 12 (-41.7 to +9.3 ps) | `make clock-report` | open |
| dfe_clk and ring_clk mean latency against core_clk, FF | a few ps ahead | dfe_clk 9.2 ps ahead, ring_clk 5.7 ps behind | `make clock-report` | ring_clk short |
| Hold buffers | under 8% of cell area | 3,471 buffers, 253.4 um2, 2.06% | `make hold-table` | met |
| Shift-mode hold on chain hops and SRAM inputs, FF | no violation | every chain hop +3.1 ps or more, no hop between trees; every SRAM input +14.8 ps or more | `make shift-risk` | met |
| SLVT share | 35% of cells | 20.2% | `make cell-report` | met |
| Utilization, own definition | 54% at floorplan | 54.2% floorplan, 55.9% routed | floorplan check, cell report | met at floorplan |
| Floorplan and scan rules (keep-out, pins, macros, layers, taps, chains) | pass | pass on the routed database | `make check-floorplan` | met |
| Scan shift through 16 chains | every chain, exact length | 11,811 flops, pass | `make scan-shift` | met |
| No unknown control output after reset | four-state | pass (RTL and final netlist) | `make xcheck`, `make xcheck-netlist` | met |
| Global route overflow, router violations | 0 | 0, 0 | close12 | met |
| LVS, routing trace | clean | pass | `signoff` lvs, routing | met |
| DRC | clean | pass (258 rules) | `signoff` drc | met |
| Power at the workload, TT | reported | 66.4 mW | `signoff` power | figure |
| Static IR drop | 3% per rail | 2.07% VDD, 2.81% VSS | `signoff` ir | met |
| Hand-off views | built and read back | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC of both modes; read PASS | `make views` | met |
| Cells | about 50,000 | 87,928 at synthesis, 92,498 routed | close12 | over, see below |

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
shift at FF (run close12, `make hold-table`). Each buffer is counted once,
under the worst hold path through it. The whole table, for both modes at SS,
TT and FF, is in the integration notes, section 10.

| Launch -> capture | Buffers | um2 | Share of cell area |
|---|---|---|---|
| core_clk -> core_clk | 2,157 | 157.6 | 1.28% |
| core_clk -> ring_clk | 157 | 11.5 | 0.09% |
| dfe_clk -> core_clk | 208 | 15.2 | 0.12% |
| dfe_clk -> dfe_clk | 66 | 4.8 | 0.04% |
| ring_clk -> core_clk | 46 | 3.4 | 0.03% |
| ring_clk -> ring_clk | 19 | 1.4 | 0.01% |
| input ports -> core_clk, dfe_clk, ring_clk | 472, 319, 27 | 59.6 | 0.48% |
| total | 3,471 | 253.4 | 2.06% (limit 8%) |

Open work, in order: a second clock gate for each capture-store macro pair,
fed from higher up the core_clk tree, so that those macros lead their input
registers and the gate no longer drives a 40 um wire to its gated tree (the
slew, insertion-delay and skew misses all sit on that branch and on the
energy macros' drivers); repair of data slew on extracted wires in the ECO,
since detailed routing lengthened nets of fanout 75 past what global routing
estimated; and the ring_clk root delay, still 5.7 ps behind core_clk at FF
after extraction. A hand-designed core_clk trunk would not help these: the
latest sinks at SS (353.0 ps) are the bank address and enable registers and
the two macros below the capture-store gate of pair 0, and the earliest
(234.8 ps) is a derotator register on the ungated tree.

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
| `scripts/` | table generator, floorplan check, scan shift, reset and lane clock-gate checks, clock, hold-buffer and cell reports, layout picture |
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
database. A clean run of `.ci/run` with an empty HOME took 19 minutes on
this machine (commit 3a1b322), with a full sign-off run on 8 threads beside
it. The lane clock-gate check and its self-test were added to `make test`
after that run, and each builds the bench once (about three minutes on four
threads), so the CI time has not been measured with them.

| Target | Effect |
|---|---|
| `make function` | lock, design, bench, mutants and coverage checks |
| `make lane-gates`, `lane-gates-selftest` | correlator lane clock-gate enables against the specification over all bench runs; the same check with the group 2 enable tied on, which must fail |
| `make survivor-proofs` | SBY proofs that surviving mutants 2 and 101 change no output, with controls that must fail |
| `make flow-final` | synthesis to GDS under `build/flow`, with the routed-database ECO; stages whose inputs are unchanged are reused |
| `make signoff` | `flow-final`, the full `signoff run`, and every own check with its self-test |
| `make views` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and the SDC of each mode in `build/views`, each read back once |
| `make clock-report`, `hold-table`, `shift-risk`, `cell-report` | insertion delay, skew, clock-tree slew and SRAM lead; hold-buffer table; shift-mode hold on chain hops and SRAM inputs; utilization and SLVT share |
| `make scan-shift`, `xcheck-netlist` | scan shift and four-state reset simulation of the final netlist |
| `make picture` | `runs/layout.png` from the final DEF |

`build/` holds every generated result and is not committed.

Each flow stage stores a hash of the files that it and the stages before it
read (`flow/stage_key.sh`). A stage whose hash still matches, and whose
database is not older than the one it reads, is reused. Its saved results are
given newer dates only where they are older than its input files. The final
stage (fill, final report, GDS merge) is a set of file rules in
`flow/finish.mk`. The GDS is therefore merged again only when the routed
database, the flow configuration or a stage key has changed, and not on every
call of `flow-final` or of a target that depends on it.
