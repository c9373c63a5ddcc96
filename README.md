# Jacana-MAU

Jacana-MAU is one match-action stage of a 12.8 Tb/s switch pipeline, placed 192 times on the chip. Every cycle of its 1.08 GHz clock it takes a 512-bit packet header vector, looks it up in a four-way cuckoo exact-match table, runs the matched VLIW instruction over the vector's containers, counts in two stateful ALUs, and passes the vector on seven cycles later. Software reaches its tables over a 200 MHz register ring. It is a flat ASAP7 block with 11 SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and repair scripts.

![routed layout](runs/images/leaves_routed.png)

## Targets and results

The figures come from one `make signoff` at commit a837046 (RTL da9a2b5) from an empty build folder, which built both revisions to GDS, signed off each and ran the own targets (record "Clock leaves and the scan-input hold margin" in `runs/`), and from `signoff run --record` on each revision's databases from that build (figures in `runs/signoff.csv`). Neither revision is signed off. Both end `SIGNOFF FAIL` on clock slew at TT on one register clock pin, 63.6 ps against 60 ps, and the clock raise also on its frozen check, which stops when the revision's database equals the base's, as it does here (round 1 found nothing to swap). Every other check that applies passes on both. The pending list was empty at a837046; it now lists the clock slew pin and the frozen check, the latter as a `tool:` row, and the clock raise's `--record` run, which read it, ended `SIGNOFF OPEN`. Release 1.0 is not marked, since `signoff run --release` allows nothing open. The flow at the head of the repository adds a further clock-leaf change (commit 90141fd) that has not yet run through routing.

| Target | Specification | Base, 1.08 GHz | Clock raise, 1.125 GHz | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 925.9 ps; 888.9 ps in the raise | met: +48.4 ps on extracted wires | met: +12.5 ps | sign-off slack |
| Hold, SS to FF | 10 ps uncertainty | met: +0.6 ps at FF | met: +0.6 ps at FF | sign-off slack |
| Ring clock, scan shift | 200 MHz; 100 MHz in shift | met in both modes | met in both modes | sign-off slack |
| Port budgets | vector in 40%, out 38% (340 ps in the raise), ring 2.5 ns | in the SDC from the mean clock arrival; sdc, exceptions and constrained pass | the same, at 888.9 ps; sdc, exceptions and constrained pass | sign-off |
| Slew, capacitance, port buffers | Liberty limits | met | met | sign-off electrical |
| Port-register skew | 5% of the period from the mean arrival (46.3 and 44.4 ps); 44 ps own | met: 32.4 ps at SS, 24.9 ps at FF over 1,047 port registers | met: 32.4 ps at SS | sign-off clocks, own `clocks.tcl` |
| Clock slew | 60 ps at TT | **missed** on 1 of 6,481 register clock pins: 63.6 ps at `u_control.salu_field[0]`; 44.2 ps at 5c41886 | **missed**: the same pin, the tree being the base's | sign-off clocks |
| Latency, throughput | at most 10 cycles, one vector a cycle | 7 cycles, 100% | 7 cycles, 100% | bench `workload` |
| Size | at most 82,318 cells (10% over the first routed run's 74,835) | met: 80,992 cells, 9,490 um2 without taps or fill, at `ALU_SLOTS` = 12 | met: 80,992 cells, 9,490 um2, no area added | own `cells.tcl` |
| ECO budget | at most 2% of cell area added, 5% of instances moved, 28% SLVT | | met: no cell swapped, added or moved; round 1 found setup met at 888.9 ps | own `eco_budget.tcl` |
| Starting utilization | 48% | 47.95% (frozen outline: die 226.422 x 174.960 um); 51.7% routed | same outline | own `cells.tcl` |
| Macros | 11 | 11, 10,545 um2 | the same | floorplan log |
| Vt mix | SLVT at most 28% | 0.43% of cells | 0.43% of cells | own `cells.tcl`, `eco_budget.tcl` |
| Layers | signals M1 to M7, power M8 and M9 | met; no router violation, drc, lvs and routing pass | met; the base wires unchanged, drc, lvs and routing pass | sign-off |
| Static IR drop | 2.5% per rail | met: 0.81% on VDD, 1.28% on VSS | met: 0.84% on VDD, 1.34% on VSS | sign-off ir |
| Power on the workload | | 97.9 mW | 99.8 mW at 1.125 GHz | sign-off power |
| Function on the layout | | equiv, rtl, gatesim, crossings, structure and mutants pass; the scan shift simulation (16 of 16 chains, 6,469 flip-flops) passes | equiv, rtl, gatesim and mutants pass; frozen stops on a database equal to the base's | sign-off, own `scan_sim.sh` |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`: 27 checks pass, clocks fails (clock slew, one pin). Own targets: `PASS`, no target missed; xcheck, targets-bad and the hand-off read-back pass | `SIGNOFF FAIL`: 27 checks pass; clocks fails (the same pin) and frozen stops, since the database equals the base's byte for byte (a `tool:` row in `signoff/pending`) | sign-off, `scripts/targets/verdict.sh` |

The RTL is frozen at commit da9a2b5, with the outline (written into `flow/config.mk`); no RTL change has been made since. The plan's estimate of 50,000 cells was corrected to the measured size of the first routed run (74,835 cells routed, at the smallest allowed slot count); the block may grow by 10% over it.

## What is closed and what is open

Closed: the specification and interface, the design review table (R1 to R23, each with its test or run), the RTL at 12 slots and its bench, the four-state reset check, constraints for both modes, the flow from RTL to GDS with fitted wire estimates, timing-driven placement, a macro grid over every macro, scan chains stitched in tree order with their ends near the mean clock arrival, setup, hold (with the scan-input margin of review R23), slew, capacitance, port skew, IR drop and the cell count on the routed base, the clock raise to 1.125 GHz within its ECO budget (at a837046 the base itself met 888.9 ps, so round 1 changed nothing), the ring pins in bit order, hand-off views of both revisions with their read-back (`make handoff handoff-check`, the abstract's clock pins marked `USE CLOCK`), and the integration notes (figures from the run at 4140193).

Open:
- Clock slew at TT on one pin, in both revisions (review R20). Leaf buffers after the tree (`flow/clock_leaves.tcl`) took the 7 pins of 4140193 under the limit, 44.2 ps at 5c41886, but at a837046 one register 49 um from its leaf buffer, under the script's bar on the estimate, read 63.6 ps once its leaf wire routed longer and lower. The flow now also splits leaves by distance from the leaf buffer (40 um), tried on the placement (worst estimated slew 37.5 ps, other registers moved by up to 15 ps) but not yet routed and signed off.
- Release 1.0: not marked, since `signoff run --release` allows nothing open.
- The clock raise's frozen check stops with an error when the revision's database equals the base's, which it did at a837046. It stands in `signoff/pending` as a `tool:` row, with the own `eco_budget.tcl` (nothing moved, added or removed) in its place.
- Round 2 of the clock raise: its detailed route of the routed database rewrote every net's wire and dropped the minimum-area patches of the nets it did not touch (139,086 down to 1,185), which sign-off's router check found as some 30,000 markers. The revision is built from round 1 alone until that route keeps untouched nets out of the router's reach; at a837046 round 1 needed no swap.
- The ECO stage (`make eco`) routes the same way, so it has the same fault (review R19). A delay cell on the routed block therefore needs that route, and the hold miss of review R23 was mended in the flow's constraints instead.
- One mutant survives in every draw: a regfile read enable stuck high, which changes only power, so no port can show it.
- The integration notes still give the figures of the run at 4140193; the runs at 5c41886 and a837046 differ from them by a few ps (record "Clock leaves and the scan-input hold margin").

## Using it

The project needs the tools of an ASAP7 OpenROAD installation (`yosys`, `openroad`, `verilator`, `iverilog`, OpenROAD-flow-scripts in `$FLOW_HOME`) and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make test` | what CI runs: cases regenerated and compared, lint, four-state reset check, `signoff --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff --early` on that database, and the floorplan check's failures on bad inputs |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | flow stages; each reads the database the stage before it saved |
| `make eco` | incremental timing repair on the routed block (only changed cells move, only their nets are routed again), into the flow variant `eco`; its detailed route has not yet finished in any run |
| `make raise`, `make raise-signoff` | the clock-raise revision at 1.125 GHz: ECO rounds on a copy of the routed base in the flow variant `raise` (the build takes round 1; `make raise-round2` runs round 2), and its sign-off with `signoff/mau_eco.toml` |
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
