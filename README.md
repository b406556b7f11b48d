# Ernak-MGS

Ernak-MGS is the measurement-gap SSB synchronizer of an NR non-terrestrial
handset modem. During a measurement gap it captures four SSB windows of a
target satellite cell from the two-antenna DFE stream, searches them after
the gap for PSS timing, identity and residual Doppler, and parks and restores
the serving tracking loops around the gap. It is one flat ASAP7 block with
12 SRAM macros, clocked at 1105.92 MHz (core_clk) with a synchronous 1:9
dfe_clk and an asynchronous 250 MHz register ring.

![Routed design](runs/layout.png)

The picture shows the routed block (run final12) on M5 to M7: the power
straps, the capture store's eight macros on the south edge, the three energy
macros and the serving-state macro on the north edge, and the PLL keep-out in
the southwest corner.

## Status

The design is **not signed off**. It is routed to GDS with no router
violation, and functional timing passes setup and hold at SS, TT and FF. The
full `signoff run` on the routed design fails on hold in mode shift (core_clk
to ring_clk paths and scan_in pins), on unbuffered scan ports and on 14
registers that synthesis removed or merged. The project's clock report fails
on core_clk insertion delay and skew, set by the capture-store SRAM clock
pins at the late end and the energy macros' lead at the early end. Each miss stands in
`signoff/pending` with its figure.

The RTL is frozen at commit eaef1e0; `rtl/` has not changed since. Later RTL
changes need a reason from a report, a review or a failing test. The outline
is fixed at 227.52 x 170.64 um (4:3), die_area_um2 = 38,824. It was derived
for 54% utilization on the specification's definition (54.1%, from the
placed area of run place12b); for the frozen netlist the floorplan check
measures 55.0% at the floorplan and 54.4% after placement, within its
one-point band.

Targets against measured results. The layout figures come from the routed
database built by the flow of commit 7edc748 (run final12); the sign-off
figures from `signoff run` on it with the configuration of this commit; the
bench figures from commit eaef1e0 (RTL unchanged since).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Restore, gap end to last word | 140 core cycles | 134 | bench `workload` | met |
| Window search at LANES = 12 | 24,654 cycles | 23,624 | bench `workload` | met |
| Window search, locked bound | 17,930 cycles (16-lane value) | 23,624 | bench `workload` | pending, see below |
| Bench, coverage, mutants | pass, 90%, 85% / 70% | pass; 99.7% / 99.6%; 28 of 30 / 18 of 20 | `signoff` bench, coverage, mutants | met |
| Gate-level bench, synthesized and final netlist | pass | 16 of 16 | `signoff` gatesim | met |
| Equivalence, synthesized to final netlist | equal | 6 of 6 | `signoff` equiv | met |
| RTL against final netlist, register by register | all match | outputs equal; 14 of 11,907 registers unmatched | `signoff` rtl | open |
| Setup and hold, mode func, SS/TT/FF | no violation | met at all three | final12, `signoff` slack | met |
| Setup, mode shift | no violation | met | final12 | met |
| Hold, mode shift | no violation | -61.7 ps SS, -33.6 ps FF (core_clk to ring_clk, scan_in) | final12 | open (ECO written) |
| Port buffers | every port buffered | 19 scan ports not | final12, `signoff` electrical | open (ECO written) |
| Crossings | all listed and verified | 10 of 10 | `signoff --only crossings` | met |
| Clock slew at TT | 60 ps | within | `signoff` clocks | met |
| Insertion delay, core_clk | 350 ps | 388.1 ps SS (capture-store SRAM pin), 231.1 ps FF | `make clock-report` | open |
| Insertion delay, dfe_clk | 350 ps | 304.9 ps SS | `make clock-report` | met |
| Skew, core_clk / dfe_clk / ring_clk | 80 ps | 155.3 / 14.2 / 32.2 ps SS; 74.1 / 11.1 / 20.2 ps FF | `make clock-report` | core_clk open |
| SRAM clock lead at FF | 15 ps or more | 3 of 12 macros | `make clock-report` | open |
| Hold buffers | under 8% of cell area | 2,082 buffers, 152 um2, 1.23% | `make hold-table` | met |
| SLVT share | 35% of cells | 19.6% | `make cell-report` | met |
| Utilization, own definition | 54% at floorplan | 55.0% floorplan, 56.1% routed | floorplan check, cell report | met at floorplan |
| Floorplan and scan rules (keep-out, pins, macros, layers, taps, chains) | pass | pass on the routed database | `make check-floorplan` | met |
| Scan shift through 16 chains | every chain, exact length | 11,811 flops, pass | `make scan-shift` | met |
| No unknown control output after reset | four-state | pass (RTL and final netlist) | `make xcheck`, `make xcheck-netlist` | met |
| Global route overflow, router violations | 0 | 0, 0 | final12 | met |
| LVS, routing trace | clean | pass | `signoff` lvs, routing | met |
| DRC | clean | pass | final12, `signoff` drc | met |
| Power at the workload, TT | reported | 66.3 mW | `signoff` power | figure |
| Static IR drop | 3% per rail | 2.05% VDD, 2.80% VSS (bump pads); 4.81% / 5.24% with single feed points | final12, `signoff --only ir` | met |
| Cells | about 50,000 | 91,567 at synthesis, 93,252 routed | final12 | over, see below |

LANES is 12. The first synthesis gave 89,363 cells at the planned 16 lanes,
and every value from 12 to 20 is above 50,000, so the smallest comes nearest.
The specification's throughput limit follows LANES, while the locked limits
still carry its 16-lane value, which is listed in `signoff/pending`.

Four mutants of the second draw survive. Two change nothing at the ports
while the resets meet their minimum lengths (the serving-state restore
finish term and the reset of the ring node's energy acknowledge), one only
keeps a lane clock gate open (power), and one is a WRITE_BUSY refusal that
the ring's frame spacing never lets happen at these clock ratios.

Open work, in order: the routed-database ECO (`make flow-eco`: scan port
buffers and hold repair in mode shift on extracted wires), which was stopped
by the machine's memory limit in its first run; SRAM clock drivers placed
beside their source in the tree stage, so that the capture-store macros stop
arriving 50 to 106 ps after their registers; a hand-designed core_clk trunk,
which the tree builder does not accept (run cts12).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `pss_sign_table.sv` and `nco_table.sv` are generated by `scripts/gen_tables.py` |
| `model/` | bit-exact Python reference model and the lane schedule check |
| `tb/` | top-level testbench, four-state reset testbenches, scan shift testbench, SRAM models |
| `tests/cases/` | bench data, generated by `tests/cases/generate.py` from the model |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and Tcl hooks: floorplan, macros, pins, taps, grid, scan, clock tree, shift hold, ECO, views |
| `scripts/` | table generator, floorplan check, scan shift, reset checks, clock, hold-buffer and cell reports, layout picture |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, sign-off record and the layout picture |

## Tools

The project needs the `signoff` command, Verilator, Icarus Verilog, Yosys
with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the asap7 platform
(at `$FLOW_HOME`), KLayout, and Python 3 with numpy. `.ci/run` installs the
Debian packages it uses and fails if one of the EDA tools is missing.

## Commands

The test command is `make ci`, which `.ci/run` calls. It checks the generated
tables and bench data, runs the lane schedule check and the four-state reset
check with its self-test, runs `signoff run signoff/ernak_mgs.toml --only
lock,design,bench,mutants,coverage`, takes the flow through detailed
placement, holds the placed design to its constraints and supplies
(`flow-gate`), runs `signoff run --early` on it, and runs the floorplan check
and its self-test on a deliberately faulty database.

| Target | Effect |
|---|---|
| `make function` | lock, design, bench, mutants and coverage checks |
| `make flow-final` | synthesis to GDS under `build/flow`; stages whose inputs are unchanged are reused |
| `make flow-eco` | the routed-database ECO (not yet part of `flow-final`) |
| `make signoff` | `flow-final`, the full `signoff run`, and every own check with its self-test |
| `make views` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC in `build/views` |
| `make clock-report`, `hold-table`, `cell-report` | insertion delay and skew, hold-buffer table, utilization and SLVT share |
| `make scan-shift`, `xcheck-netlist` | scan shift and four-state reset simulation of the final netlist |
| `make picture` | `runs/layout.png` from the final DEF |

`build/` holds every generated result and is not committed.
