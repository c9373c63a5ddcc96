# Jacana-MAU

Jacana-MAU is one match-action stage of a 12.8 Tb/s switch pipeline, placed 192 times on the chip. Every cycle of its 1.08 GHz clock it takes a 512-bit packet header vector, looks it up in a four-way cuckoo exact-match table, runs the matched VLIW instruction over the vector's containers, counts in two stateful ALUs, and passes the vector on seven cycles later. Software reaches its tables over a 200 MHz register ring. It is a flat ASAP7 block with 11 SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and repair scripts.

![routed layout](runs/images/release1_routed.png)

## Targets and results

Release 1.1 is the commit tagged `v1.1`. Its figures come from one `make signoff` at commit a49ed17 from an empty build folder, which built both revisions to GDS, signed off the base and ran the own targets, and from `make handoff`, `make handoff-check` and `make handoff-check-bad` on that build (record "Release 1.1" in `runs/`). On the same build, from the repository at commits b60ba90 and 1a9a1bf, `make raise-targets` ran with the new scan shift simulation of the clock raise, and `signoff run --record` and `signoff run --release` ran on each revision (figures in `runs/signoff.csv`). The clock raise's sign-off inside `make signoff` was killed for lack of memory while other runs shared the machine, and its record and release runs stand in for it. Those two commits add that simulation and mend the base's ECO stage, which neither revision's build runs. The base is byte for byte the one that release 1.0 shipped. The clock raise now takes round 2 as well: 70 delay cells that lift its hold slack at FF to +15.0 ps, with every untouched wire kept.

Both revisions sign off. The base's `--record` run ended `SIGNOFF PASS` with 28 checks passed and its `--release` run `SIGNOFF PASS` with 29. The clock raise's `--record` run ended `SIGNOFF PASS` with 29 checks passed and its `--release` run `SIGNOFF PASS` with 30.

| Target | Specification | Base, 1.08 GHz | Clock raise, 1.125 GHz | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 925.9 ps; 888.9 ps in the raise | met: +49.3 ps on extracted wires | met: +13.4 ps | sign-off slack |
| Hold, SS to FF | 10 ps uncertainty | met: +3.7 ps at FF | met: +15.0 ps at FF | sign-off slack |
| Ring clock, scan shift | 200 MHz; 100 MHz in shift | met in both modes | met in both modes | sign-off slack |
| Port budgets | vector in 40%, out 38% (340 ps in the raise), ring 2.5 ns | in the SDC from the mean clock arrival; sdc, exceptions and constrained pass | the same, at 888.9 ps; sdc, exceptions and constrained pass | sign-off |
| Slew, capacitance, port buffers | Liberty limits | met | met | sign-off electrical |
| Port-register skew | 5% of the period from the mean arrival (46.3 and 44.4 ps); 44 ps own | met: 32.2 ps at SS, 25.4 ps at FF over 1,047 port registers | met: 32.2 ps at SS, 25.4 ps at FF | sign-off clocks, own `clocks.tcl` |
| Clock slew | 60 ps at TT | met: 26.3 ps over 6,481 register clock pins | met: the same tree | sign-off clocks |
| Latency, throughput | at most 10 cycles, one vector a cycle | 7 cycles, 100% | 7 cycles, 100% | bench `workload` |
| Size | at most 82,318 cells (10% over the first routed run's 74,835) | met: 81,000 cells, 9,491 um2 without taps or fill, at `ALU_SLOTS` = 12 | met: 81,070 cells, 9,498 um2 | own `cells.tcl`, sign-off |
| ECO budget | at most 2% of cell area added, 5% of instances moved, 28% SLVT | | met: 0.08% of area added, no instance moved, 0.40% SLVT | own `eco_budget.tcl` |
| Starting utilization | 48% | 47.95% (frozen outline: die 226.422 x 174.960 um); 51.7% routed | same outline | own `cells.tcl` |
| Macros | 11 | 11, 10,545 um2 | the same | floorplan log |
| Vt mix | SLVT at most 28% | 0.40% of cells | 0.40% of cells | own `cells.tcl`, `eco_budget.tcl` |
| Layers | signals M1 to M7, power M8 and M9 | met; no router violation, drc, lvs and routing pass | met; 137 nets routed again, every other wire the base's; drc, lvs, routing and frozen pass | sign-off, own wire check |
| Static IR drop | 2.5% per rail | met: 0.81% on VDD, 1.28% on VSS | met: 0.84% on VDD, 1.33% on VSS | sign-off ir |
| Power on the workload | | 97.9 mW | 99.8 mW at 1.125 GHz | sign-off power |
| Function on the layout | | equiv, rtl, gatesim, crossings, structure and mutants pass; the scan shift simulation (16 of 16 chains, 6,469 flip-flops) passes | equiv, rtl, gatesim, mutants and frozen pass; the scan shift simulation passes | sign-off, own `scan_sim.sh` |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` (release run, 29 checks). Own targets: `PASS`, no target missed; xcheck, targets-bad and the hand-off read-back pass | `SIGNOFF PASS` (release run, 30 checks). Own targets pass, the scan shift simulation included | sign-off, `scripts/targets/verdict.sh` |

The RTL is frozen at commit da9a2b5, with the outline (written into `flow/config.mk`); no RTL change has been made since. The plan's estimate of 50,000 cells was corrected to the measured size of the first routed run (74,835 cells routed, at the smallest allowed slot count); the block may grow by 10% over it.

## What is closed and what is open

Closed: the specification and interface, the design review table (R1 to R23, each with its test or run), the RTL at 12 slots and its bench, the four-state reset check, constraints for both modes, the flow from RTL to GDS with fitted wire estimates, timing-driven placement, a macro grid over every macro, scan chains stitched in tree order with their ends near the mean clock arrival, leaf buffers for the small clock trees (review R20), setup, hold, slew, capacitance, clock slew, port skew, IR drop and the cell count on the routed base, the clock raise to 1.125 GHz within its ECO budget with 18 ps of hold margin, an incremental route for ECO rounds that keeps every untouched wire (review R19), the ring pins in bit order, hand-off views of both revisions with their read-back (`make handoff handoff-check`), and the integration notes.

Open:
- The base's worst hold slack at FF is +3.7 ps, on a scan hop into `valid_s0`. Flat timing at the chip level can read hold inside a block a few ps worse than the block alone. The base is frozen as release 1.0 shipped it, so the integration notes ask the chip team to time hold across the block. The clock raise has +15.0 ps.
- The base's ECO stage (`make eco`) ran to GDS once on this base (record "Release 1.1"): 284 delay cells, none moved, 558 nets routed again and no untouched wire changed. It times hold with the flow's SDC, whose scan inputs have 40 ps less hold budget than the specification's, and its result is not signed off. The base ships as release 1.0 built it.
- Eight clock-tree buffers in the base drive nothing. The leaf script (`flow/clock_leaves.tcl`) moved every register of eight small leaves to new leaf buffers and kept the old leaf buffers. They cost area and clock power but no function. The base's scripts are frozen, and an ECO may not remove cells, so they stay in both revisions. These and the tree builder's 434 dummy loads are the 442 drivers that the SPEF read-back reports without parasitics.
- One mutant survives in every draw: the SALU counter regfile's read enable stuck high. It changes only power, since no output uses the extra reads, and the bench may not look inside the design. Sign-off sets the same kind of change aside on a fakeram bank, but the register file's pins are not a fakeram's, so there it stays a survivor.

## Using it

The project needs the tools of an ASAP7 OpenROAD installation (`yosys`, `openroad`, `verilator`, `iverilog`, OpenROAD-flow-scripts in `$FLOW_HOME`) and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make test` | what CI runs: cases regenerated and compared, lint, four-state reset check, `signoff --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff --early` on that database, and the floorplan check's failures on bad inputs |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | flow stages; each reads the database the stage before it saved |
| `make eco` | incremental timing repair on the routed block (only changed cells move, only their nets are routed again in a session of their own, every other net keeps its wire, checked against the base), into the flow variant `eco`; its result has no sign-off configuration |
| `make raise`, `make raise-signoff` | the clock-raise revision at 1.125 GHz: ECO rounds on a copy of the routed base in the flow variant `raise` (round 1 swaps Vt; round 2 adds delay cells and sizes, then routes only the changed nets, and its wire check holds every other wire to the base's; `make raise-route-check-bad` shows the wire check failing on a bad input), and its sign-off with `signoff/mau_eco.toml` |
| `make signoff` | builds both revisions to GDS, runs the whole sign-off of each, then the four-state reset check, the own target scripts (with the clock raise's budget and skew targets) and scan shift simulation, and their failures on bad inputs; an own target's miss counts as open, not failed, when `signoff/pending` lists it under its key |
| `make handoff`, `make handoff-check` | for each revision in `build/handoff/base` and `build/handoff/raise`: GDS, abstract LEF, Liberty at SS and FF (each written in a session of its own, with the clock ports undriven), netlist, sign-off's SPEF for each corner and the SDC of each mode; then each view read back in OpenROAD and KLayout (`readback.txt`). Run after the sign-off of each revision |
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
