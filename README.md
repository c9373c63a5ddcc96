# Jacana-MAU

Jacana-MAU is one match-action stage of a 12.8 Tb/s switch pipeline, placed 192 times on the chip. Every cycle of its 1.08 GHz clock it takes a 512-bit packet header vector, looks it up in a four-way cuckoo exact-match table, runs the matched VLIW instruction over the vector's containers, counts in two stateful ALUs, and passes the vector on seven cycles later. Software reaches its tables over a 200 MHz register ring. It is a flat ASAP7 block with 11 SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and repair scripts.

![placed layout](runs/images/placed.png)

## Targets and results

Figures are from the placement with a 40 ps setup margin (RTL a0698e0, flow as committed with the record of that run) unless a row says otherwise; the run records are in `runs/`. The design is **not signed off**: no clock tree, routing or whole sign-off run has been made with the committed flow yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.08 GHz (925.9 ps), setup at SS 0.63 V 100 C | worst setup slack +41.6 ps after placement, ideal clocks | run "First placement" |
| Clock raise | 1.125 GHz by timing ECO | not started; placement holds the 40 ps margin it needs, before the clock tree | |
| Ring clock, scan shift | 200 MHz; 100 MHz in shift | constrained; `signoff --early` passes in both modes | CI run of this commit |
| Port budgets | vector in 40%, out 38%, ring 2.5 ns | in the SDC from the mean clock arrival; `--early` sdc check passes | CI run |
| Hold | SS and FF, 10 ps uncertainty | not yet: hold is repaired after the clock tree | |
| Latency | at most 10 cycles | 7 cycles | bench `workload`, `FIGURE latency_cycles 7` |
| Throughput | one vector per cycle | 100% | bench `workload`, `FIGURE vector_rate_pct 100` |
| Size | about 50,000 placed cells, `ALU_SLOTS` 12 to 16 | 69,662 placed cells at `ALU_SLOTS` = 12 (79,527 cells after synthesis at 16) | runs "First synthesis", "First placement" |
| Starting utilization | 48% | 48.05% at the floorplan, 50% after placement | run "First placement" |
| Macros | 11 | 11, 10,545 um2 | floorplan log |
| Vt mix | SLVT at most 28% | 0.5% after placement | run "First placement" |
| Layers | signals M1 to M7, power M8 and M9 | `MAX_ROUTING_LAYER` M7, grid to M9 | floorplan check in CI |
| Static IR drop | 2.5% per rail | not run (needs a routed database) | |
| Sign-off | `SIGNOFF PASS` | lock, design, bench, mutants and coverage pass; `--early` passes; the rest not run | CI |

## What is closed and what is open

Closed: the specification and interface, the design review table (every finding has its test; R7's gate-level part, R9's 16-slot maps and R10 wait for later runs), the full RTL at 12 slots, the reference model and bench (nine runs, all passing, 30 of 30 and 19 of 20 mutants caught, 100% line and branch coverage), the four-state reset check, constraints for both modes, and the flow through placement on the designed floorplan with scan chains stitched.

Open: the clock tree (the stock tree gave 330 ps of skew and -265 ps in a trial, see the run record), routing, GDS, the whole sign-off run and its pending list, the hand-off views, and the ECO revision at 1.125 GHz. One mutant survives in every draw: a regfile read enable stuck high, which changes only power, so no port can show it.

## Using it

The project needs the tools of an ASAP7 OpenROAD installation (`yosys`, `openroad`, `verilator`, `iverilog`, OpenROAD-flow-scripts in `$FLOW_HOME`) and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make test` | what CI runs: cases regenerated and compared, lint, four-state reset check, `signoff --only lock,design,bench,mutants`, the flow through global placement with its checks, `signoff --early` on that database, and the floorplan check's failure on a bad input |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | flow stages; each reads the database the stage before it saved |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `macros/` | simulation models of the two kit macros that ship without one |
| `model/` | Python reference model and the case generator |
| `tb/`, `tests/` | the self-checking testbench, generated cases, four-state reset check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | flow settings and hook scripts, floorplan check |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
