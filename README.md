# Jacana-MAU

Jacana-MAU is one match-action stage of a 12.8 Tb/s switch pipeline, placed 192 times on the chip. Every cycle of its 1.08 GHz clock it takes a 512-bit packet header vector, looks it up in a four-way cuckoo exact-match table, runs the matched VLIW instruction over the vector's containers, counts in two stateful ALUs, and passes the vector on seven cycles later. Software reaches its tables over a 200 MHz register ring. It is a flat ASAP7 block with 11 SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and repair scripts.

![routed layout](runs/images/release12_routed.png)

## Targets and results

Release 1.2 is commit dbab2f5, release 1.1 is commit 87bd139 and release 1.0 is commit d915b98 (*Jacana-MAU Releases*; tagged `v1.2`, `v1.1` and `v1.0` where the tags are kept).

The figures below come from one `make signoff` of commit dbab2f5 in a new clone with an empty build folder (record "Release 1.2, clean build" in `runs/`). It built both revisions to GDS, signed off both, and ran the own scripts, in 2 h 35 min, and ended with exit status 0. Its databases are byte for byte those of the earlier build of record "Release 1.2", and every sign-off figure equals that build's, so the figures that record gives stand. The `signoff run --record` and `--release` runs, `make handoff`, `make handoff-check` and `make handoff-check-bad` ran on the clean build from the same commit.

Both revisions sign off on that build. In `make signoff` the base ended `SIGNOFF PASS` with 28 checks passed and the clock raise with 29, `frozen` among them against the delivered base. The `--record` runs ended `SIGNOFF PASS` with 28 and 29 checks, the lock compared, and left `runs/signoff.csv` unchanged; the `--release` runs ended `SIGNOFF PASS` with 29 and 30.

| Target | Specification | Base, 1.08 GHz | Clock raise, 1.125 GHz | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 925.9 ps; 888.9 ps in the raise | met: +52.4 ps on extracted wires | met: +16.4 ps | sign-off slack |
| Hold, SS to FF | 10 ps uncertainty | met: +14.6 ps at FF | met: +19.4 ps at FF | sign-off slack |
| Hold in flat timing of two abutted stages | | met at +-40 ps of skew between stages: hold inside +14.61 ps at FF (the same as alone), across +25.2 ps | met at +-40 ps: hold inside +19.43 ps at FF (the same as alone), across +25.2 ps; setup across +54.2 ps at SS | own `make flat` (not a sign-off check) |
| Ring clock, scan shift | 200 MHz; 100 MHz in shift | met in both modes | met in both modes | sign-off slack |
| Port budgets | vector in 40%, out 38% (340 ps in the raise), ring 2.5 ns | in the SDC from the mean clock arrival; sdc, exceptions (9 exceptions, 372 endpoints) and constrained pass | the same, at 888.9 ps (9 exceptions, 372 endpoints, as in the base); sdc, exceptions and constrained pass | sign-off |
| Slew, capacitance, port buffers | Liberty limits | met | met | sign-off electrical |
| Port-register skew | 5% of the period from the mean arrival (46.3 and 44.4 ps); 44 ps own | met: 24.5 ps at SS, 15.0 ps at FF over 1,047 port registers | met: the same tree, 24.5 ps at SS and 15.0 ps at FF | sign-off clocks, own `clocks.tcl` |
| Clock slew | 60 ps at TT | met: 24.4 ps over 6,481 register clock pins | met: the same tree | sign-off clocks |
| Latency, throughput | at most 10 cycles, one vector a cycle | 7 cycles, 100% | 7 cycles, 100% | bench `workload` |
| Size | at most 82,318 cells (10% over the first routed run's 74,835) | met: 81,291 cells, 9,518 um2 without taps or fill, at `ALU_SLOTS` = 12 (81,001 before the ECO stage) | met: 81,294 cells, 9,518 um2 | own `cells.tcl`, sign-off |
| Cells that drive nothing | none but the tree builder's dummy loads | met: 0, with 428 dummy loads | met: 0 | own `cells.tcl` |
| ECO budget | at most 2% of cell area added, 5% of instances moved, 28% SLVT | | met: 0.00% of area added (3 cells), no instance moved, 0.39% SLVT | own `eco_budget.tcl` |
| Starting utilization | 48% | 47.95% (frozen outline: die 226.422 x 174.960 um); 52.2% routed | same outline | own `cells.tcl` |
| Macros | 11 | 11, 10,545 um2 | the same | floorplan log |
| Vt mix | SLVT at most 28% | 0.39% of cells | 0.39% of cells | own `cells.tcl`, `eco_budget.tcl` |
| Layers | signals M1 to M7, power M8 and M9 | met; no router violation, drc, lvs and routing pass; the ECO stage routed 569 nets again and kept every other wire | met; 6 nets routed again, every other wire the delivered base's; drc, lvs, routing and frozen pass | sign-off, own wire check |
| Static IR drop | 2.5% per rail | met: 0.81% on VDD, 1.28% on VSS | met: 0.84% on VDD, 1.34% on VSS | sign-off ir |
| Power on the workload | | 97.9 mW | 99.8 mW at 1.125 GHz | sign-off power |
| Function on the layout | | equiv, rtl, gatesim, crossings, structure and mutants pass; the scan shift simulation (16 of 16 chains, 6,469 flip-flops) passes | equiv, rtl, gatesim, mutants and frozen pass; the scan shift simulation passes | sign-off, own `scan_sim.sh` |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` (`make signoff` and record run, 28 checks; release run, 29). Own targets: `PASS`, no target missed; targets-bad, flat-bad, the hand-off read-back and its bad inputs, and the mutant proof pass | `SIGNOFF PASS` (`make signoff` and record run, 29 checks; release run, 30). Own targets pass, the scan shift simulation included | sign-off, `scripts/targets/verdict.sh` |

The RTL is frozen at commit da9a2b5, with the outline (written into `flow/config.mk`); no RTL change has been made since. The plan's estimate of 50,000 cells was corrected to the measured size of the first routed run (74,835 cells routed, at the smallest allowed slot count); the block may grow by 10% over it.

## What is closed and what is open

Closed: release 1.2, from one clean `make signoff` of its commit; the specification and interface, the design review table (R1 to R30, each with its test or run), the RTL at 12 slots and its bench, the four-state reset check, constraints for both modes, the flow from RTL to GDS with fitted wire estimates, timing-driven placement, a macro grid over every macro, scan chains stitched in tree order with their ends near the mean clock arrival, leaf buffers for the small clock trees with no emptied tree buffer left behind (reviews R20 and R26), the base's ECO stage timed on sign-off's budgets and extraction with 20 ps of hold aim, so that the base keeps its hold margin for flat chip timing (R24, R25), an incremental route for ECO rounds that keeps every untouched wire (R19), the clock raise to 1.125 GHz from the delivered base within its ECO budget, the ring pins in bit order, the flat timing of two abutted stages, a proof that the surviving mutant changes no port in functional use (R29), hand-off views of both revisions with a standalone SDC for each mode and corner and their read-back (R27), and the integration notes.

Open:
- Release 1.3 (spare cells in the base, metal stepping 1 with signed MIN and MAX, shift-mode Liberty) is not released yet. Its release build, one `make signoff` of commit 75cd08b in a new clone with an empty build folder, began at 04:05 on 2026-12-23; it takes longer than a working session on this machine, and its figures will come from it. By 08:24 it had delivered the base with its ECO stage, byte for byte in DEF and netlist the first build's below. The first build (record "Release 1.3, first build" in `runs/`) ran at 59847ba, stopped in the clock raise's round 2, and was resumed at 4661e7e in the same folder, so it is not the release build. On it:
  - The delivered base with spare cells signs off: `signoff run signoff/mau.toml --record` ended `SIGNOFF PASS` with 28 checks, setup +47.1 ps at SS and hold +19.9 ps at FF, after the ECO stage's new hold pass (design review R39); `--release` ended `SIGNOFF PASS` with 29. 81,875 placed cells (at most 82,318), 471 spare cells apart, `dead_cells` 0 (own `cells.tcl`, run by hand). The synthesized netlist is release 1.2's (`SAME`).
  - The clock raise found nothing to do at 888.9 ps (setup +11.2 ps, hold +19.9 ps on the flow's extraction), so it is the delivered base unchanged; its `frozen` check passes alone. Its whole sign-off has not run on that build.
  - Metal stepping 1 used 103 spare cells, routed its 263 nets in three sessions (two held nets given up for new pins, one of them a clock leaf net) and changed 13 mask layers (M1 to M7, V1 to V6). Its sign-off passed 27 checks, `frozen` with `base_layers` among them, setup +3.3 ps at SS and hold +9.0 ps at FF (design review R41), and failed `equiv` and `rtl`: the patch stores the cycle 6 signed flag inverted, which the RTL did not (R40). With the RTL holding it inverted (75cd08b), `equiv` and `rtl` both pass on that same layout, and `signoff run signoff/mau_metal.toml --record` there ended `SIGNOFF PASS` with 29 checks (its figures are the `mau_metal` rows of `runs/signoff.csv`). The spare map picture is `runs/images/metal1_spare_map.png`, from that build.
  - Not run on that build: the sign-off of the clock raise, flat timing, the own targets of the clock raise and the stepping, and the `--record` and `--release` runs of both.
- One mutant survives in every draw: the SALU counter regfile's read enable stuck high. `make mutant-proof` proves by k-induction that it changes no port while `scan_en` is low, and shows that it can reach the ports when `scan_en` rises with a counter read in flight. The bench may not drive scan in functional tests, so no test kills it, and it stays listed as a survivor.
- The flat timing (`make flat`) is the project's own model of two abutted stages, with a fixed clock skew and M6 chip wiring for the ring and scan hops. It does not replace the chip's flat timing with its own tree and extraction. On M4 the scan hops of release 1.1's clock raise missed setup at SS, so the integration notes ask for M6 or above.

## Using it

The project needs the tools of an ASAP7 OpenROAD installation (`yosys`, `openroad`, `verilator`, `iverilog`, OpenROAD-flow-scripts in `$FLOW_HOME`) and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make test` | what CI runs: cases regenerated and compared, lint, four-state reset check, `signoff --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff --early` on that database, and the floorplan check's failures on bad inputs |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | flow stages; each reads the database the stage before it saved |
| `make eco` | the base's ECO stage on the routed base: hold repair to 20 ps against sign-off's budgets on sign-off's extraction (`signoff run -D stage=base --only parasitics`), in the flow variant `eco`. Only new cells move, only their nets are routed again in a session of their own, and the wire check holds every other wire to the routed base's. Where the route's extracted hold slack is under 10 ps, the routed result goes through a hold pass (the same repair, hold alone, on the flow's extraction of that route) and its new cells are routed the same way. Its result is the delivered base, which `signoff/mau.toml` signs off |
| `make raise`, `make raise-signoff` | the clock-raise revision at 1.125 GHz: ECO rounds on a copy of the delivered base in the flow variant `raise` (round 1 swaps Vt; round 2 adds delay cells and sizes, then routes only the changed nets, and its wire check holds every other wire to the start's; `make raise-route-check-bad` shows the wire check failing on a bad input), and its sign-off with `signoff/mau_eco.toml` |
| `make metal`, `make metal-signoff`, `make metal-patch-bad`, `make spare-map` | metal stepping 1 (SMIN, SMAX): the new RTL's synthesis, the patch (`eco/metal/patch.v`) mapped onto the nearest free spare cells of the clock raise's delivered database, the route of the changed nets alone with every other wire held, the wire check and the count of changed mask layers, in the flow variant `metal`; its sign-off with `signoff/mau_metal.toml`; the mapping's failure on a patch gate with no spare; the picture of the spare map |
| `make signoff` | builds the three revisions to GDS, runs the whole sign-off of each, then the base's netlist check, the four-state reset check, the own target scripts (with the clock raise's budget and skew targets and the metal stepping's skew and scan targets) and scan shift simulation, the flat timing of two abutted stages and the proof on the surviving mutant, and their failures on bad inputs; an own target's miss counts as open, not failed, when `signoff/pending` lists it under its key |
| `make flat`, `make flat-bad` | the project's own flat timing of two abutted stages of each revision in OpenSTA, on sign-off's netlist and SPEF, inside each stage and across the boundary, at SS and FF in both modes, over clock skews between the stages (not a sign-off check) |
| `make mutant-proof`, `make mutant-proof-bad` | k-induction proofs (SymbiYosys) that the surviving mutant changes no port in functional use |
| `make handoff`, `make handoff-check`, `make handoff-check-bad` | for each revision in `build/handoff/base`, `build/handoff/raise` and `build/handoff/metal`: GDS, abstract LEF, Liberty of the `func` and `shift` modes at SS and FF (each written in a session of its own, with the clock ports undriven), netlist, sign-off's SPEF for each corner, and a standalone SDC for each mode and corner; then each view read back in OpenROAD and KLayout (`readback.txt`), the SDC timed against the project's in a session without the sign-off installation. Run after the sign-off of each revision |
| `make slots16-maps` | placement at 16 slots with its density and congestion maps (review R9) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `macros/` | simulation models of the two kit macros that ship without one |
| `model/` | Python reference model and the case generator |
| `tb/`, `tests/` | the self-checking testbench, generated cases, four-state reset check |
| `constraints/`, `eco/` | SDC for the `func` and `shift` modes, the clock raise's constraints and ECO rounds, and metal stepping 1's patch and its scripts (`eco/metal/`) |
| `flow/`, `scripts/` | flow settings and hook scripts, floorplan check, own target scripts, scan shift simulation, flat timing |
| `formal/` | the proof on the surviving mutant |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes, releases |
| `runs/` | table of runs and a record of each run that decided something |
