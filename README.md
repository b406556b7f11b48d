# Ernak-MGS

Ernak-MGS is the measurement-gap SSB synchronizer of an NR non-terrestrial
handset modem. During a measurement gap it captures four SSB windows of a
target satellite cell from the two-antenna DFE stream, searches them after
the gap for PSS timing, identity and residual Doppler, and parks and restores
the serving tracking loops around the gap. It is one flat ASAP7 block with
12 SRAM macros, clocked at 1105.92 MHz (core_clk) with a synchronous 1:9
dfe_clk and an asynchronous 250 MHz register ring.

![Routed design](runs/layout.png)

The picture shows the routed block of release 1.1 (run eco1c): the capture store's eight
macros on the south edge, the three energy macros and the serving-state
macro on the north edge, the PLL keep-out in the southwest corner, and the
standard cells shaded by density and coloured by unit. Synthesis flattens
the design, so only registers keep their unit's name, and the other cells
take the unit of most of their neighbours on small nets.

## Status

Release 1.1 is release 1.0 with ECO 1, which adds register PEAK_FLOOR
(0x16) and keeps candidates below its value out of the peak list
(*Ernak-MGS specification*, section 6.5). ECO 1 is a scripted change of the
routed database of release 1.0 (`eco/`): its RTL and bench change is a
patch that make applies to a copy, and its own sign-off configuration,
`signoff/ernak_mgs_eco1.toml`, holds the same limits, a frozen table
against release 1.0 and the ECO's own targets. The ECO run is recorded in
*Run eco1: peak-list floor on release 1.0*.

Release 1.1 is not signed off. Its latest full sign-off run (run eco1c, on
the database that the ECO stages of commit e4fc5a8 make, whose timing
stage works to a 30 ps setup margin) ended `SIGNOFF FAIL ernak_mgs_eco1
(not signed off): 28 passed; failed: routing, drc`. It passed the patched
bench with its two new runs, coverage, mutants, equivalence of the final
netlist with the resynthesized patched RTL, the RTL comparison, the
gate-level runs, crossings, setup and hold in both modes at SS, TT and FF
(setup +22.7 ps at SS, against +20.1 ps in release 1.0), slew, capacitance
and fanout, clocks, LVS, power, IR drop, the frozen table, the ECO's goals
(cells added 590, removed 0, moved 0, resized 266, nets rerouted 1,692)
and the record. The own checks passed on the same database: scan shift
through the new chain lengths, four-state reset, clock report, hold-buffer
table, shift-mode risk, cell report and floorplan rules, each with its
self-test, and `make eco1-wires`, which finds the wiring of all 90,418 nets
that the ECO did not route equal to release 1.0's, patches included.

The two misses stand in `signoff/pending` with their figures:

- Routing rules: 218 router markers (190 corner spacing, 33 end-of-line
  keep-out, 4 end-of-line spacing, 1 metal spacing on M2 to M4), and DRC:
  83 corner-spacing errors (34 M2.S.6, 49 M3.S.6), all around the patch and
  all between a net that the ECO routed and a held net of release 1.0. The
  route stage shows the held nets to the router as fixed special wires
  (*Run eco1*, section 4), and the router's checker does not apply the
  corner-spacing and end-of-line rules against special wires: with the 181
  held nets of these markers turned into such wires, its checker saw 1 of
  the 216 markers it had found between them and the routed nets. The route
  stage's own count therefore ended at 0. A cleanup stage that routed the
  nets of each marker again in the same way went from 250 to 202 markers
  in one round and was taken out again (*Run eco1*, section 12). The route
  stage now keeps the 12,793 held nets beside the nets to route as ordinary
  do-not-touch nets (commit 1d67fb9, set in `eco/eco.mk`). A trial of that
  route run by hand (trial eco1e, *Run eco1*, section 13) passed DRC, LVS
  and the frozen table in sign-off and left 4 router markers: one M4
  corner, and a held wire of release 1.0 that ends within the end-of-line
  keep-out of a new flop, which the stage's release test (held wires that
  cross a patch cell) does not catch. The committed stages then ran under
  `make eco1-final` and wrote the same routed database byte for byte; it
  has not been through a full sign-off run.
- The ring_clk tree's mean latency is 11.9 ps ahead of core_clk's at FF,
  against the 10 ps match of *Ernak-MGS specification*, section 9 (15.7 ps
  in release 1.0). ECO 1 leaves the clock trees as they are.

The lost wiring of run eco1 came from the extraction in the timing stage,
which wrote the database in the same session; the stage now extracts in a
session of its own, and the DEF round trip of the route stage was shown to
keep every held net's wiring.

Release 1.0 stays signed off and buildable: `make signoff-release1`
rebuilds and signs it off alone, `make release1-check` compares its final
database with the hash of run release1, and its figures stay in *Run
release1: release 1.0 from a clean checkout*. The release 1.0 stages of the
ECO runs were reused from the build folder of run release1 by their stage
keys, after the hash check; `make signoff` has not yet been run from a clean
checkout for release 1.1.

Targets against measured results. Figures marked eco1c come from run
eco1c: the full sign-off run of ECO 1 on the database of the ECO stages of
commit e4fc5a8, the own checks on that database (`make own-checks
own-checks-selftest`, `make eco1-wires`) and the reports that `make views`
and `make alignment` wrote from it. Figures marked 1.0 come from run
release1 (`make signoff` from a clean checkout of commit 0cbca75).

| Target | Limit | Measured | Source | Verdict |
|---|---|---|---|---|
| Restore, gap end to last word | 140 core cycles | 134 | eco1c, bench `workload` | met |
| Window search at LANES = 12 | 24,654 cycles | 23,624 | eco1c, bench `workload` | met |
| Bench, coverage, mutants | pass, 90%, 85% / 70% | pass (10 runs, two for the floor); 99.9% lines, 99.6% branches; 28 of 30 / 19 of 20 | eco1c, `signoff` bench, coverage, mutants | met |
| Gate-level bench, synthesized and final netlist | pass | 20 of 20 | eco1c, `signoff` gatesim | met |
| Equivalence, resynthesized patched RTL to final netlist | equal | 6 of 6 | eco1c, `signoff` equiv | met |
| RTL against final netlist, register by register | all match | 7 of 7 items | eco1c, `signoff` rtl | met |
| Setup and hold, mode func, SS/TT/FF | no violation | setup +22.7 ps SS; hold +29.5 / +17.4 / +5.2 ps | eco1c, `signoff` slack | met |
| Setup and hold, mode shift, SS/TT/FF | no violation | hold +1.2 / +1.5 / +1.1 ps | eco1c, `signoff` slack | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over a limit (13 of 13 items) | eco1c, `signoff` electrical | met |
| Crossings | all listed and verified | 10 of 10 | eco1c, `signoff` crossings | met |
| Clock-tree slew at every tree pin | 80 ps (SDC) | 53.5 ps SS | eco1c, `make clock-report` | met |
| Insertion delay, core_clk / dfe_clk | 350 ps | 285.9 / 271.9 ps SS | eco1c, `make clock-report` | met |
| Skew, core_clk / dfe_clk / ring_clk | 80 ps | 63.4 / 13.1 / 21.1 ps SS | eco1c, `make clock-report` | met |
| SRAM clock lead at FF | 15 ps or more | all 12 | eco1c, `make clock-report` | met |
| dfe_clk and ring_clk mean latency against core_clk, FF | within 10 ps (*Ernak-MGS specification*, section 9) | dfe_clk 7.3 ps ahead; ring_clk 11.9 ps ahead | eco1c, `make clock-report` | ring_clk missed by 1.9 ps |
| Hold buffers | under 8% of cell area | 1,635 buffers, 119.2 um2, 0.97% | eco1c, `make hold-table` | met |
| Shift-mode hold on chain hops and SRAM inputs, FF | no violation | none negative | eco1c, `make shift-risk` | met |
| SLVT share | 35% of cells | 20.7% | eco1c, `make cell-report` | met |
| Utilization, own definition | 54% at floorplan | 54.2% floorplan, 55.8% routed | eco1c, floorplan check, cell report | met at floorplan |
| Floorplan and scan rules | pass | pass, 11,859 scan flops in 16 chains | eco1c, floorplan check | met |
| Scan shift through 16 chains | every chain, exact length | 11,859 flops, pass | eco1c, `make scan-shift` | met |
| No unknown control output after reset | four-state | pass (RTL and final netlist) | eco1c, `make xcheck-netlist` | met |
| Router violations, routing rules | 0 | 218 markers between routed and held nets around the patch | eco1c, `signoff` routing | missed |
| DRC | clean | 83 corner-spacing errors (M2.S.6, M3.S.6) around the patch | eco1c, `signoff` drc | missed |
| LVS, routing trace | clean | 7 of 7 items | eco1c, `signoff` lvs | met |
| ECO frozen table | ports, pins, pin order, outline, placement kept | 5 of 5 kept | eco1c, `signoff` frozen | met |
| ECO targets | cells moved 0, removed 0, added 1,300 or fewer, nets rerouted 1,830 or fewer | 0, 0, 590, 1,692 (266 resized) | eco1c, `signoff` goals | met |
| Wiring of nets the ECO did not route | as in release 1.0 | 90,418 of 90,418 equal | eco1c, `make eco1-wires` | met |
| Power at the workload, TT | reported | 66.5 mW (leakage 1.8 mW) | eco1c, `signoff` power | figure |
| Static IR drop | 3% per rail | 2.80% | eco1c, `signoff` ir | met |
| Hand-off views | built and read back | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC of both modes; read PASS | eco1c, `make views` | met |
| Cells | about 50,000 | 91,643 at synthesis, 92,391 routed | eco1c | over, see below |

LANES is 12. The first synthesis gave 89,363 cells at the planned 16 lanes,
and every value from 12 to 20 is above 50,000, so the smallest comes nearest.

Mutants: 28 of 30 and 19 of 20 are caught, in release 1.0 and on the
patched RTL of ECO 1 alike. Survivor 94 of release 1.0 (the WRITE_BUSY
refusal) is killed by a ring sequence that holds core_clk while a write is
in flight. Survivors 2 (the serving-state restore finish term) and 101 (the
reset of the ring node's energy acknowledge, drawn as 99 on the patched
RTL) change no register or output: SBY proves it (`make survivor-proofs`,
and `make survivor-proofs-eco1` on the patched RTL), each with a control
task that must fail, so they are unreachable at the ports. Survivor 19 (the group 2 lane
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
shift at FF, taken from the table of run eco1c (`make hold-table`), which
the integration notes give in full for both modes at SS, TT and FF (section
10). Each buffer is counted once, under the worst hold path through it.
ECO 1 added no hold buffer, so the 1,635 buffers are those of release 1.0,
fewer than half of the 3,471 of run close12, mainly because the SRAM clock
lead meets the macro input hold by skew.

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

Closed on release 1.0: every locked limit and every own check. Closed on
ECO 1 (run eco1c): the function (bench, coverage, mutants, equivalence, RTL
comparison, gate level), timing in both modes at every corner with setup
above release 1.0's, slew and loads, clocks, crossings, LVS, power, IR
drop, the frozen table, the ECO's goals, the record and every own check.
Open, and listed in `signoff/pending` or the integration notes (section
12):

- ECO 1 is not signed off: routing rules (218 markers) and DRC (83
  corner-spacing errors) failed in run eco1c, between nets that the ECO
  routed and held nets beside them, for the cause given above. The route
  that keeps those held nets as ordinary nets left 4 router markers and no
  DRC error in trial eco1e, whose routed database `make eco1-final` now
  reproduces; it has not had a full sign-off run.
- `make signoff` has not been run from a clean checkout for release 1.1;
  every run of ECO 1 reused release 1.0's stages from the build folder of
  run release1 after the hash check, and no `--release` run of the ECO
  configuration has been made.
- Survivor 19 of the mutant draw is still counted by the sign-off mutant
  check. It has its own test (`make lane-gates`) and no proof.
- The ring_clk tree leads core_clk by 11.9 ps at FF in release 1.1 (15.7
  ps in release 1.0), against the 10 ps match of *Ernak-MGS
  specification*, section 9.
- The thinnest hold margins are in mode shift at FF: +1.1 ps in run eco1c,
  from `scan_in[15]` to the head of chain 15, whose ring_clk leaf gained
  the ECO's new chain-15 flops (+4.0 ps there in release 1.0, whose
  thinnest was +2.2 ps from `scan_in[2]`), and +5.2 ps in mode func from
  `state_out_ready`. Both rest on the 0 ps minimum input delay.
- The ECO's route of the changed nets keeps every other wire, but reaches
  the database through a DEF and a detailed router that has to be kept
  away from the held wires (*Run eco1*, section 4).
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
| `eco/` | ECO 1 on the routed database of release 1.0, outside the build and CI: the RTL and bench patch, the netlist patch and its Yosys mapping, the ECO stages (`eco.mk`: patch, repair, route, setup, final), its sign-off configuration and the hash of release 1.0's database. They run as they stand at commit 3f40bf4 |
| `scripts/` | table generator, floorplan check, scan shift, reset and lane clock-gate checks, clock, hold-buffer, clock-alignment and cell reports, layout picture |
| `signoff/` | sign-off configuration with its shared part, locked limits, pending items |
| `runs/` | run table, run records, sign-off record and the layout picture |

## Tools

The project needs the `signoff` command, Verilator, Icarus Verilog, Yosys
with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the asap7 platform
(at `$FLOW_HOME`), KLayout, and Python 3 with numpy. `.ci/run` installs the
Debian packages it uses and fails if one of the EDA tools is missing.

## Commands

The test command is `make ci`, which `.ci/run` calls. It checks the generated
tables and bench data, runs the lane schedule check (with the floor cases of
the model), the four-state reset check with its self-test, the lane
clock-gate check with its self-test, the SBY proofs of two surviving
mutants, the bench at LANES 12 and 20 with its self-test on the report
sender without its held ABORTED flag (`make bench-lanes`), and `signoff run
signoff/ernak_mgs.toml --only lock,design,bench,mutants,coverage`. Beside
these, it takes the flow through global placement with the scan chains
stitched, holds that database to its constraints and supplies
(`flow-gate`), runs `signoff run --early` on it, and runs the floorplan
check and its self-test on a deliberately faulty database.

The release command is `make signoff` with no arguments. It runs the flow
from synthesis to GDS (`flow-final`), the full sign-off run, and every own
check with its self-test on the final database. Its thread counts are
pinned in `flow/flow.mk` and the Makefile, so that a run repeats exactly on
a machine of this kind: 8 threads from synthesis to the shift-mode hold
repair on the tree stage (`FLOW_CORES_EARLY`), 12 from global routing to the
GDS (`FLOW_CORES_LATE`), 12 jobs for the full sign-off run
(`SIGNOFF_RUN_JOBS`), and beside it the own checks two at a time on 2
threads each.
Detailed routing and the routed-database ECO each need about 30 GB of
memory.

| Target | Effect |
|---|---|
| `make function` | lock, design, bench, mutants and coverage checks |
| `make bench-lanes`, `bench-lanes-selftest` | every bench run at LANES 12 and 20 in a copy of the RTL and bench; the report run on a report sender without its held ABORTED flag, which must fail at both sizes |
| `make lane-gates`, `lane-gates-selftest` | correlator lane clock-gate enables against the specification over all bench runs; the same check with the group 2 enable tied on, which must fail |
| `make survivor-proofs` | SBY proofs that two surviving mutants change no output, with controls that must fail |
| `make flow-final` | synthesis to GDS under `build/flow`, with the routed-database ECO; stages whose inputs are unchanged are reused |
| `make signoff` | `flow-final`, the full `signoff run`, and every own check with its self-test on the final database |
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
