# Jacana-MAU

Jacana-MAU is one match-action stage of a 12.8 Tb/s switch pipeline, placed 192 times on the chip. Every cycle of its 1.08 GHz clock it takes a 512-bit packet header vector, looks it up in a four-way cuckoo exact-match table, runs the matched VLIW instruction over the vector's containers, counts in two stateful ALUs, and passes the vector on seven cycles later. Software reaches its tables over a 200 MHz register ring. It is a flat ASAP7 block with 11 SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and repair scripts.

![placed layout](runs/images/placed.png)

## Targets and results

Figures are from the run to global route of commit b251f01 (RTL da9a2b5), recorded in "Clock tree and global route" in `runs/`, unless a row names another run. That run has the scan chains by location; the regrouping by leaf clock net (commit 8102630) is not in it. The design is **not signed off**: detailed routing, GDS and the whole sign-off run have not been completed yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.08 GHz (925.9 ps), setup at SS 0.63 V 100 C | worst setup slack -34.6 ps (TNS -90 ps) after global route and its repair, parasitics from global routes, propagated clocks; +20.3 ps in the run before, whose global route used the lower layers more | run "Clock tree and global route" |
| Clock raise | 1.125 GHz by timing ECO | not started; setup repair aims 40 ps above zero at the tree and 20 ps at global route, and has not reached it | |
| Ring clock, scan shift | 200 MHz; 100 MHz in shift | constrained; `signoff --early` passes in both modes | CI |
| Port budgets | vector in 40%, out 38%, ring 2.5 ns | in the SDC from the mean clock arrival; `--early` sdc check passes | CI |
| Hold | SS and FF, 10 ps uncertainty | +9.9 ps after global route and its repair (flow's figure, both corners loaded), 3,417 hold endpoints repaired after the tree with 4,309 buffers | run "Clock tree and global route" |
| Port-register skew | within 44 ps of the mean arrival (plan, for the clock raise) | 28.4 ps slow, 16.8 ps fast (own script, parasitics from global routes) | `scripts/targets/clocks.tcl` on the global-route database |
| Latency | at most 10 cycles | 7 cycles | bench `workload` |
| Throughput | one vector per cycle | 100% | bench `workload` |
| Size | about 50,000 placed cells, `ALU_SLOTS` 12 to 16 | 66,484 cells and 7,336 um2 after synthesis, 69,561 cells and 8,492 um2 after placement (no taps or fill), at `ALU_SLOTS` = 12; 76,150 cells and 9,187 um2 after global route | synthesis report, own `cells.tcl` on the placed database |
| Starting utilization | 48% | 47.95% (cells and macros over a core of 224.262 x 172.800 um, die 226.422 x 174.960 um) | own `cells.tcl` |
| Macros | 11 | 11, 10,545 um2 | floorplan log |
| Vt mix | SLVT at most 28% | 1.5% after placement, 2.7% after global route | own `cells.tcl` |
| Layers | signals M1 to M7, power M8 and M9 | `MAX_ROUTING_LAYER` M7, grid to M9; global route with no overflow | floorplan check in CI, run record |
| Static IR drop | 2.5% per rail | not run (needs a routed database) | |
| Sign-off | `SIGNOFF PASS` | lock, design, bench, coverage (100% lines and branches) and mutants (100% and 95%) pass; `--early` passes; size, structure, crossings, equiv, rtl and gatesim pass on the netlist after the clock tree, and structure, crossings, equiv and gatesim again after the chain regrouping; the rest not run | CI, run "Clock tree and global route" |

The RTL is ready to freeze: every bench run passes, including the directed tests of the second review (R11 to R14), coverage is 100% of lines and branches, the netlist after the clock tree is proved equal to the RTL and passes the bench from random starts, and no run since the entry-write fix of review row R13 has called for an RTL change. Its one known miss is size: 69,561 placed cells at the smallest allowed slot count against the planned 50,000.

## What is closed and what is open

Closed: the specification and interface, the design review table (R1 to R14, each with its test or run; R9 now with the 16-slot maps), the RTL at 12 slots and its bench, the four-state reset check, constraints for both modes, the flow through global route with early SRAM clocks, the crossings listed for sign-off, and the project's own target scripts and scan shift simulation, each seen to fail on a bad input.

Open: detailed routing (the first attempt was stopped after a pass that left 53,028 violations; with more room kept on M2 and M3 the second reached 10,437 after two passes and was stopped while converging), GDS, the whole sign-off run in both modes and its pending list, the hand-off views, the ECO revision at 1.125 GHz, and review row R10 on the routed database. The scan chains regrouped by leaf clock net are committed and checked after the tree (equiv, gatesim and the scan shift simulation pass; hold buffers 2,904 against 4,309), but not yet routed. The placed cell count misses the planned 50,000 and stands in `signoff/pending`. One mutant survives in every draw: a regfile read enable stuck high, which changes only power, so no port can show it.

## Using it

The project needs the tools of an ASAP7 OpenROAD installation (`yosys`, `openroad`, `verilator`, `iverilog`, OpenROAD-flow-scripts in `$FLOW_HOME`) and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make test` | what CI runs: cases regenerated and compared, lint, four-state reset check, `signoff --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff --early` on that database, and the floorplan check's failure on a bad input |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | flow stages; each reads the database the stage before it saved |
| `make signoff` | builds to GDS, runs the whole sign-off, then the four-state reset check, the own target scripts and scan shift simulation, and their failures on bad inputs |
| `make handoff` | GDS, abstract LEF, Liberty for the slow and fast corners, netlist, parasitics and SDC in `build/handoff/` |
| `make slots16-maps` | placement at 16 slots with its density and congestion maps (review R9) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `macros/` | simulation models of the two kit macros that ship without one |
| `model/` | Python reference model and the case generator |
| `tb/`, `tests/` | the self-checking testbench, generated cases, four-state reset check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | flow settings and hook scripts, floorplan check, own target scripts and scan shift simulation |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
