# Ernak-MGS

Ernak-MGS is the measurement-gap SSB synchronizer of an NR non-terrestrial
handset modem. During a measurement gap it captures four SSB windows of a
target satellite cell from the two-antenna DFE stream, searches them after
the gap for PSS timing, identity and residual Doppler, and parks and restores
the serving tracking loops around the gap. It is one flat ASAP7 block with
12 SRAM macros, clocked at 1105.92 MHz (core_clk) with a synchronous 1:9
dfe_clk and an asynchronous 250 MHz register ring.

![Routed design](runs/layout.png)

The picture shows the routed block of release 1.1 (run release11): the
capture store's eight macros on the south edge, the three energy macros and
the serving-state macro on the north edge, the PLL keep-out in the southwest
corner, and the standard cells shaded by density and coloured by unit.
Synthesis flattens the design, so only registers keep their unit's name, and
the other cells take the unit of most of their neighbours on small nets.

## Status

Release 1.1 adds register PEAK_FLOOR (0x16), which keeps candidates below
its value out of the peak list (*Ernak-MGS specification*, section 6.5). It
also passes the ABORTED bit of a report that is discarded on to the next
report that is sent (*Ernak-MGS interface*, section 8.3), and both mode SDCs
derate the SRAM setup and hold checks by 10%, so every macro input is timed
against 55 ps. The block was laid out anew from this RTL with the scripts of
release 1.0 and a closing stage on the routed database, which swaps cells to
SLVT twins of the same footprint where mode func misses setup (run
release11, *Run release11: release 1.1 laid out anew*). The same stage
delays the clock of the capture store's input registers where a macro's
clock lead falls short.

Release 1.1 is signed off. `make signoff` at commit 3f38ca8 (run
release11) ended with exit status 0: its full sign-off run gave `SIGNOFF
PASS ernak_mgs: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`, and every own check and self-test passed. The flow stages
up to the routed-database ECO were reused there, by their keys, from the
same build folder, where they had run from an empty folder at commit
3d98ea5 with the same inputs.

ECO 1, which first added PEAK_FLOOR as a change of release 1.0's routed
database, is no longer built. Its stages, patch and sign-off configuration
stay in `eco/` and run as they stand at commit 3f40bf4. Release 1.0 is
built by `make signoff` at commit 0cbca75 (*Run release1: release 1.0 from a
clean checkout*).

Targets against measured results. Every figure comes from run release11:
the full sign-off run of `make signoff` at commit 3f38ca8, the own checks of
the same run, and `make views`, `make alignment` and `make bench-lanes` on
the same database and RTL.

| Target | Limit | Measured | Source | Verdict |
|---|---|---|---|---|
| Restore, gap end to last word | 140 core cycles | 134 | bench `workload` | met |
| Window search at LANES = 12 | 24,654 cycles | 23,624 | bench `workload` | met |
| Bench, coverage, mutants | pass, 90%, 85% / 70% | pass (11 runs); 99.9% lines, 99.6% branches; 28 of 30 / 19 of 20 | `signoff` bench, coverage, mutants | met |
| Bench at LANES 12 and 20 | pass | 11 runs at each size; `report_abort` fails at both on the sender without its held flag | `make bench-lanes`, `bench-lanes-selftest` | met |
| Gate-level bench, synthesized and final netlist | pass | 22 of 22 (11 runs on each netlist, from three random starts and all ones) | `signoff` gatesim | met |
| Equivalence, RTL to final netlist | equal | 6 of 6 | `signoff` equiv | met |
| RTL against final netlist, register by register | all match | 7 of 7 items | `signoff` rtl | met |
| Setup and hold, mode func, SS/TT/FF | no violation | setup +21.1 ps SS; hold +30.2 / +15.2 / +7.0 ps | `signoff` slack | met |
| Setup and hold, mode shift, SS/TT/FF | no violation | hold +16.2 / +10.9 / +6.6 ps | `signoff` slack | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over a limit (13 of 13 items) | `signoff` electrical | met |
| Crossings | all listed and verified | 10 of 10 | `signoff` crossings | met |
| Clock-tree slew at every tree pin | 80 ps (SDC) | 53.9 ps SS | `make clock-report` | met |
| Insertion delay, core_clk / dfe_clk | 350 ps | 290.7 / 270.8 ps SS | `make clock-report` | met |
| Skew, core_clk / dfe_clk / ring_clk | 80 ps | 66.1 / 28.5 / 20.2 ps SS | `make clock-report` | met |
| SRAM clock lead at FF | 15 ps or more | all 12, 16.5 to 36.6 ps | `make clock-report` | met |
| dfe_clk and ring_clk mean latency against core_clk, FF | within 10 ps (*Ernak-MGS specification*, section 9) | dfe_clk 8.0 ps ahead; ring_clk 4.9 ps ahead | `make clock-report` | met |
| Hold buffers | under 8% of cell area | 1,915 buffers, 139.6 um2, 1.13% | `make hold-table` | met |
| Shift-mode hold on chain hops and SRAM inputs, FF | no violation | worst hop +7.0 ps, worst SRAM input +7.8 ps (55 ps hold time) | `make shift-risk` | met |
| SLVT share | 35% of cells | 17.8% | `make cell-report` | met |
| Utilization, own definition | 54% at floorplan | 54.4% floorplan, 55.8% routed | floorplan check, cell report | met at floorplan |
| Floorplan and scan rules | pass | pass, 11,860 scan flops in 16 chains | floorplan check | met |
| Scan shift through 16 chains | every chain, exact length | 11,860 flops, 894 shift cycles, pass | `make scan-shift` | met |
| No unknown control output after reset | four-state | pass (RTL and final netlist) | `make xcheck`, `xcheck-netlist` | met |
| Router violations, routing rules | 0 | 0 (6 of 6 items) | `signoff` routing | met |
| DRC | clean | 0 errors (258 rules) | `signoff` drc | met |
| LVS, routing trace | clean | 7 of 7 items | `signoff` lvs | met |
| Power at the workload, TT | reported | 66.5 mW (leakage 1.8 mW) | `signoff` power | figure |
| Static IR drop | 3% per rail | 2.05% VDD, 2.78% VSS | `signoff` ir | met |
| Hand-off views | built and read back | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC of both modes; read PASS | `make views` | met |
| Cells | about 50,000 | 89,572 at synthesis, 92,855 routed | `signoff` size, cell report | over, see below |

LANES is 12. The first synthesis gave 89,363 cells at the planned 16 lanes,
and every value from 12 to 20 is above 50,000, so the smallest comes nearest.

Mutants: 28 of 30 and 19 of 20 are caught. Survivors 2 (the serving-state
restore finish term) and 99 (the reset of the ring node's energy
acknowledge) change no register or output. SBY proves it (`make
survivor-proofs`), each with a control task that must fail, so they are
unreachable at the ports. Survivor 19 (the group 2 lane clock-gate enable
held on) only keeps a lane clock running while the lanes are idle, so no
output changes. *Ernak-MGS specification*, section 6.3, states when each
lane-group gate must be closed, and `make lane-gates` checks that rule on
every group's enable in every core_clk cycle of every bench run. It runs the
top-level testbench inside a wrapper that reaches the enables and the search
events, because the sign-off bench may not reach inside the design. With the
group 2 enable tied on in a copy of the RTL, every run fails at the first
idle cycle after reset, and `make lane-gates-selftest` repeats this on the
workload run. The sign-off mutant check runs only the sign-off bench, so it
still counts 19 as a survivor, and no proof of it has been finished.

Hold buffers by launch and capture clock are summarized below for mode
shift at FF, from `make hold-table`, which the integration notes give in
full for both modes at SS, TT and FF (section 10). Each buffer is counted
once, under the worst hold path through it.

| Launch -> capture | Buffers | um2 | Share of cell area |
|---|---|---|---|
| core_clk -> core_clk | 698 | 50.9 | 0.41% |
| core_clk -> ring_clk | 1 | 0.1 | 0.00% |
| dfe_clk -> core_clk | 256 | 18.7 | 0.15% |
| dfe_clk -> dfe_clk | 62 | 4.5 | 0.04% |
| ring_clk -> core_clk | 88 | 6.4 | 0.05% |
| ring_clk -> ring_clk | 3 | 0.2 | 0.00% |
| input ports -> core_clk, dfe_clk, ring_clk | 464, 324, 19 | 58.8 | 0.48% |
| total | 1,915 | 139.6 | 1.13% (limit 8%) |

Closed on release 1.1 (run release11): every check of the sign-off
command and every own check with its self-test. Open, and listed in the
integration notes (section 12):

- `make signoff` at commit 3f38ca8 reused the flow stages up to the
  routed-database ECO, which had run from an empty folder at commit
  3d98ea5, by their keys. It has not run end to end from an empty folder at
  one commit. A `--release` run on the same database at commit 0bdfb23
  also ended `SIGNOFF PASS ernak_mgs: 29 passed`.
- Survivor 19 of the mutant draw is still counted by the sign-off mutant
  check. It has its own test (`make lane-gates`) and no proof.
- The thinnest hold margins are +6.6 ps in mode shift at FF, from
  `scan_in[15]` to the head of chain 15, and +7.0 ps in mode func at FF on
  a scan hop of the peak list. The first rests on the 0 ps minimum input
  delay. Setup at SS keeps +21.1 ps.
- The pins of the DFE stream, `dfe_rst_n` and the state input handshake
  moved along their edges by up to 11.3 um against release 1.0, because
  the pin placer sets each pin's place on its edge from the placed cells.
  The edges, layers and outline are unchanged (integration notes, section
  2).
- The SRAM timing views are typical only, so every path that touches a
  macro is an estimate.
- The sign-off bench check took 356 s in the CI dry run and 393 s in the
  final sign-off run (728 s in an earlier one beside other jobs), most of
  it the compile of the bench's main process, which each new bench run
  makes longer.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `pss_sign_table.sv` and `nco_table.sv` are generated by `scripts/gen_tables.py` |
| `model/` | bit-exact Python reference model and the lane schedule check |
| `tb/` | top-level testbench and its lane clock-gate wrapper, four-state reset testbenches, scan shift testbench, SRAM models |
| `tests/cases/` | bench data, generated by `tests/cases/generate.py` from the model |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and Tcl hooks: floorplan, macros, pins, taps, grid, scan, clock tree, shift hold, ECO, closing swaps, views |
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
check and its self-test on a deliberately faulty database. A dry run of
`.ci/run` from a clean clone of commit 0bdfb23 in a bare environment
(`env -i`, empty HOME) passed in 9 min 37 s, beside an 8-job sign-off run.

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
| `make flow-final` | synthesis to GDS under `build/flow`, with the routed-database ECO and the closing stage of mode func setup; stages whose inputs are unchanged are reused |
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
stage (closing swaps, fill, final report, GDS merge) is a set of file rules
in `flow/finish.mk`. The GDS is therefore merged again only when the routed
database, the flow configuration or a stage key has changed, and not on every
call of `flow-final` or of a target that depends on it.
