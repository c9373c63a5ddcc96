# Jacana-MAU

Jacana-MAU is one match-action stage of a 12.8 Tb/s switch pipeline, placed 192 times on the chip. Every cycle of its 1.08 GHz clock it takes a 512-bit packet header vector, looks it up in a four-way cuckoo exact-match table, runs the matched VLIW instruction over the vector's containers, counts in two stateful ALUs, and passes the vector on seven cycles later. Software reaches its tables over a 200 MHz register ring. It is a flat ASAP7 block with 11 SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and repair scripts.

![routed layout of metal stepping 1](runs/images/release13_metal1_routed.png)

## Targets and results

Release 1.2 is commit dbab2f5, release 1.1 is commit 87bd139 and release 1.0 is commit d915b98 (*Jacana-MAU Releases*; tagged `v1.2` to `v1.0` where the tags are kept). Release 1.3 is not marked yet. It delivers three revisions: the base at 1.08 GHz, now with 377 spare cells, the clock raise at 1.125 GHz, and metal stepping 1 at 1.125 GHz, which adds the signed SMIN and SMAX opcodes to the clock raise in wires and vias alone.

The figures below come from one `make signoff` in a new clone with an empty build folder (record "Release 1.3" in `runs/`). It began at commit 75cd08b and was brought forward to f3d886a before any stage that reads a changed file, so every stage ran as at f3d886a. It built the three revisions to GDS and signed off all three. Its own bad-input script for the cell targets failed on the base with spare cells, and was fixed at ba80264, which changes only that script; `make targets-bad` then passed in the same folder. A working session ended during the clock raise's round 2, and the build went on from that step in the same folder. The machine was then replaced after the flat timing had passed, before the build's last step (the proof on the surviving mutant) and some runs beside it had been seen to end, and the build folder went with it. So that build is not a clean one, its exit status was never read, and the figures that had not been read by then are lost; the table says where. A new `make signoff` of commit 0406d1c in a new clone with an empty build folder began at 14:20 on 2026-12-23 for the release; it takes longer than a working session on this machine.

All three revisions signed off on that build. In `make signoff` the base ended `SIGNOFF PASS` with 29 checks passed, the clock raise with 30 and metal stepping 1 with 30, `frozen` among the last two's (with `base_layers` and 7 unchanged mask layers kept in the stepping). The `--record` runs ended `SIGNOFF PASS` with 28, 29 and 29 checks, the lock compared; the `--release` runs of the base and the clock raise ended `SIGNOFF PASS` with 29 and 30, and that of metal stepping 1 had not ended when the machine was replaced.

| Target | Specification | Base, 1.08 GHz | Clock raise, 1.125 GHz | Metal stepping 1, 1.125 GHz | Source |
|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 925.9 ps; 888.9 ps in the raise | met: +47.1 ps on extracted wires | met: +11.2 ps | met: +3.3 ps | sign-off slack |
| Hold, SS to FF | 10 ps uncertainty | met: +19.9 ps at FF | met: +19.9 ps at FF | met: +9.0 ps at FF, on a new spare flip-flop pair (review R41) | sign-off slack |
| Hold in flat timing of two abutted stages | | `make flat` and `make flat-bad` passed on the three revisions together (`FLAT PASS`); the slacks were not read before the build folder was lost. Release 1.2: hold inside +14.61 ps at FF, across +25.2 ps at +-40 ps of skew | see the base | see the base | own `make flat` (not a sign-off check) |
| Ring clock, scan shift | 200 MHz; 100 MHz in shift | met in both modes | met in both modes | met in both modes | sign-off slack |
| Port budgets | vector in 40%, out 38% (340 ps in the raise), ring 2.5 ns | in the SDC from the mean clock arrival; sdc, exceptions (9 exceptions, 372 endpoints) and constrained pass | the same, at 888.9 ps | the same, at 888.9 ps | sign-off |
| Slew, capacitance, port buffers | Liberty limits | met | met | met | sign-off electrical |
| Port-register skew | 5% of the period from the mean arrival (46.3 and 44.4 ps); 44 ps own | met: 26.0 ps at SS, 13.5 ps at FF over 1,050 port registers | met: the same tree, 25.9 ps at SS and 13.5 ps at FF (own) | met: 26.1 ps at SS, 13.5 ps at FF | sign-off clocks, own `clocks.tcl` |
| Clock slew | 60 ps at TT | met: 29.2 ps over 6,517 register clock pins | met: the same tree | met: 29.3 ps | sign-off clocks |
| Latency, throughput | at most 10 cycles, one vector a cycle | 7 cycles, 100% | 7 cycles, 100% | 7 cycles, 100% | bench `workload` |
| Size | at most 82,318 cells (10% over the first routed run's 74,835) | met: 81,875 placed cells with the spares, 9,579 um2 without taps or fill, at `ALU_SLOTS` = 12 | met: the same cells | met: the same cells, none added | own `cells.tcl`, sign-off |
| Spare cells | a reserve for metal fixes | 377 gates and flip-flops and 94 ties in 42 clusters, all free | the same | 103 used, 274 free | own `cells.tcl`, patch log |
| Cells that drive nothing | none but the tree builder's dummy loads | met: 0, spares counted apart, with 418 dummy loads | met: 0 | met: 0 cells left without a load by the patch | own `cells.tcl`, patch log |
| ECO budget | at most 2% of cell area added, 5% of instances moved, 28% SLVT | | met: 0.00% of area added, no instance moved, 0.78% SLVT | no cell added, moved or removed (sign-off frozen) | own `eco_budget.tcl`, sign-off |
| Starting utilization | 48% | 47.95% (frozen outline: die 226.422 x 174.960 um); 51.9% routed | same outline | same outline | own `cells.tcl` |
| Macros | 11 | 11, 10,545 um2 | the same | the same | floorplan log |
| Vt mix | SLVT at most 28% | 0.78% of cells | 0.78% of cells | the same cells | own `cells.tcl`, `eco_budget.tcl` |
| Layers | signals M1 to M7, power M8 and M9 | met; no router violation, drc, lvs and routing pass; the ECO stage routed 659 nets again and kept every other wire | met; no net routed again | met; 263 nets routed, 2 held nets given up for new pins; 13 mask layers changed (M1 to M7, V1 to V6), 7 kept (V0, V7, M8, V8, M9, V9, Pad) | sign-off, own wire check and mask count |
| Static IR drop | 2.5% per rail | met: 0.81% on VDD, 1.21% on VSS | met: 0.84% on VDD, 1.26% on VSS | met: 0.84%, 1.26% | sign-off ir |
| Power on the workload | | 97.9 mW | 99.9 mW at 1.125 GHz | 99.9 mW | sign-off power |
| Function on the layout | | equiv, rtl, gatesim, crossings, structure and mutants pass; the scan shift simulation (16 of 16 chains, 6,469 flip-flops) passes | equiv, rtl, gatesim, mutants and frozen pass; the scan shift simulation passes | equiv against the new RTL's reference netlist, rtl against the new RTL, gatesim (20 of 20 runs), mutants and frozen pass; the scan shift simulation passes | sign-off, own `scan_sim.sh` |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` (`make signoff`, 29 checks; record run, 28; release run, 29). Own targets: `PASS`, no target missed; targets-bad passed at ba80264 after failing on its own script; flat-bad passed; the mutant proof not seen to end | `SIGNOFF PASS` (`make signoff`, 30 checks; record run, 29; release run, 30). Own targets pass, the scan shift simulation included | `SIGNOFF PASS` (`make signoff`, 30 checks; record run, 29); release run not seen to end. Own targets pass | sign-off, `scripts/targets/verdict.sh` |

The base's RTL has been frozen since commit da9a2b5, with the outline (written into `flow/config.mk`). Metal stepping 1's change sits in `rtl/mau_execute.v` behind the define `MAU_SIGNED_MINMAX`, so the base builds from the same files, and its synthesized netlist is release 1.2's with only Yosys's source attributes moved (`make netlist-check` prints `SAME`). The plan's estimate of 50,000 cells was corrected to the measured size of the first routed run (74,835 cells routed, at the smallest allowed slot count); the block may grow by 10% over it.

## What is closed and what is open

Closed: release 1.2, from one clean `make signoff` of its commit; the specification and interface, the design review table (R1 to R43, each with its test or run), the RTL at 12 slots and its bench on both instruction sets, the four-state reset check, constraints for both modes, the flow from RTL to GDS with fitted wire estimates, timing-driven placement, a macro grid over every macro, spare cells in clusters beside the logic likeliest to change, scan chains stitched in tree order with their ends near the mean clock arrival, leaf buffers for the small clock trees (reviews R20 and R26), the base's ECO stage timed on sign-off's budgets and extraction with 20 ps of hold aim and a hold pass on its own route (R24, R25, R39), an incremental route for ECO rounds that keeps every untouched wire (R19), the clock raise to 1.125 GHz from the delivered base within its ECO budget, metal stepping 1 through the spare cells with its mask count, the ring pins in bit order, the flat timing of two abutted stages, a proof that the surviving mutant changes no port in functional use (R29), hand-off views of all three revisions with Liberty of both modes, a standalone SDC for each mode and corner and their read-back (R27, R32, R37), and the integration notes with the spare map and the metal fix runbook.

Open:
- Release 1.3 is not marked. Its build of record "Release 1.3" signed off all three revisions but did not end clean (`targets-bad` failed on its own script, fixed at ba80264), and the machine was replaced before its last steps were read. Of that build's hand-off, `make handoff-check` passed on the base's views with the new arc check (review R37); the read-back of the clock raise's and metal stepping 1's views and `make handoff-check-bad` were not seen to end. The clean build of commit 0406d1c that began at 14:20 on 2026-12-23 (record "Release 1.3, clean build") has built the three revisions with the figures of the build before, and its base signs off (`SIGNOFF PASS`, 29 checks in `make signoff`, 28 in the record run); the rest of its sign-off steps, the release runs and the hand-off are still to run.
- Metal stepping 1 changes 13 of the 20 mask layers (M1 to M7, V1 to V6). A route capped at M5 would keep four more, and the cap on the routed database stopped the router (review R42). The route of the patch's nets in a session of their own, with every held net as fixed wiring, is not in the flow.
- Metal stepping 1's worst hold path at FF is +9.0 ps, between two spare flip-flops, under the 10 ps that the base keeps for flat chip timing (review R41). Flat timing on that build passed, but its slack on this path was not read before the build folder was lost.
- The 24 registers that metal stepping 1 puts on spare flip-flops are not in the scan chains (review R35).
- Sign-off's `rtl` check proves all but 32 registers (the match index of way 3 behind its CRC hash) against the RTL; those rest on random simulation (review R43).
- One mutant survives in every draw: the SALU counter regfile's read enable stuck high. `make mutant-proof` proves by k-induction that it changes no port while `scan_en` is low, and shows that it can reach the ports when `scan_en` rises with a counter read in flight. The bench may not drive scan in functional tests, so no test kills it, and it stays listed as a survivor.
- For the stepping's instruction set the bench falls back to the base's case file where a run has none of its own (review R38), and a patch error that `equiv`, `rtl` and the gate simulation all miss stays possible (R34).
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
