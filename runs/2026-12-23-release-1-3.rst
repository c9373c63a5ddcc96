===========
Release 1.3
===========

The build meant as release 1.3's: one ``make signoff`` in a new clone with an empty build folder, which built the base with its spare cells, the clock raise and metal stepping 1 to GDS, signed off all three and ran the own scripts with their bad inputs. The record, release and hand-off runs ran on the same build folder. It did not end clean, and the machine it ran on was replaced before its last steps were read, with the build folder on it. Release 1.3 is not marked from it; a new clean build followed (record "Release 1.3, clean build").

Build
=====

``make signoff`` began at 04:05 at commit 75cd08b, one job at a time. The clone was brought forward three times while it ran, each time before any stage that reads a changed file: at 05:05 to 11c7291 (``flow/eco_route_run.tcl``, first read by the base's ECO stage after 07:05; its change touches only the top-layer cap, which no stage of the release sets), at 08:24 to 1115610 (records, review, README and ``runs/signoff.csv``, which no stage reads; sign-off's ``record`` check reads the last), and at 09:03 to f3d886a (the hand-off read-back and its bad inputs, which ``make signoff`` does not run). So every stage ran as it would at f3d886a. After ``make signoff``'s ``targets-bad`` had failed on its own bad-input script (below), the clone was brought to ba80264, which changes only that script, and ``make targets-bad`` ran again. The first working session ended at about 08:30 during round 2 of the clock raise, which stopped every run. In the next session the build folder was still there. Round 1's database, constraints and parasitics were complete and round 2 had written nothing, so ``make signoff`` was started again in the same folder at 09:00 and went on from round 2. The second working session ended at about 13:50, after the flat timing had passed and with the proof on the surviving mutant next, and the machine was then replaced. Its exit status was never read, and the figures that had not been read by then are lost.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Outcome
   * - synthesis
     - 04:09
     - the base's netlist is release 1.2's: ``make netlist-check`` printed ``SAME`` against ``tests/cases/netlist/base_netlist.sha256``, and ``netlist-check-bad`` printed ``DIFFERENT`` for a netlist with one cell renamed
   * - floorplan, placement with spare cells
     - 04:35
     - 377 spare cells and 94 tie cells in 42 clusters (``flow/spares.tcl``)
   * - clock tree
     - 05:11
     - 36 min
   * - global route
     - 05:28
     - no overflow
   * - detailed route (14 threads)
     - 06:55
     - 1 h 27 min, 0 violations, 32.7 GB at the peak. ``5_route.odb`` and ``6_final.def`` are byte for byte those of the first build (record "Release 1.3, first build")
   * - routed base: final report, GDS
     - 07:08
     -
   * - base's ECO stage: repair
     - 07:18
     - 317 cells added (306 ``HB4xp67``, 7 ``HB1xp67``, 4 ``BUFx2``), none removed, resized or moved; 619 nets to route again
   * - base's ECO stage: route
     - 07:58
     - first session 1 violation (1,949 s); ``wire51688`` moved clear of it; second session 0 violations (149 s). Setup +47.1 ps, hold -2.2 ps at FF on the flow's extraction
   * - base's ECO stage: hold pass
     - 08:10
     - 20 cells added (``HB4xp67``), 40 nets routed again (0 violations, 310 s); setup +47.1 ps and hold +19.9 ps after its route
   * - wire check, delivered base: final report, GDS
     - 08:23
     - ``WIRES PASS``. The delivered base's DEF and netlist are byte for byte the first build's
   * - clock raise, round 1
     - 08:26
     - setup +11.2 ps at 888.9 ps and hold +19.9 ps on the delivered base; no cell swapped
   * - clock raise, round 2, wire check, final report, GDS
     - 09:21 (resumed at 09:00)
     - no cell added, resized or moved; route left out, since no net lacked a wire; ``WIRES PASS`` with 0 nets touched. The clock raise is the delivered base in content
   * - metal stepping 1: patch onto the spare cells
     - 09:23
     - 103 spare cells used, 9 functions; 263 nets to route, 160 of them stripped of their wires; 0 cells left without a load; 56 s
   * - metal stepping 1: route (14 threads)
     - 10:10
     - session 1: 263 nets without a wire, 82,665 held; 2 violations, 1,543 s; ``net38993`` given up, the clock net ``clknet_leaf_1_u_execute.clock_out`` kept. Session 2: 6 nets, 1 violation, 801 s, naming only the clock net, which was given up. Session 3: 5 nets, 0 violations, 155 s. Setup +3.3 ps at 888.9 ps and hold +9.0 ps at FF on the flow's extraction
   * - metal stepping 1: wire check, mask layers
     - 10:12
     - ``WIRES PASS``: 82,825 nets compared, 263 touched, 2 untouched nets released for new pins (the two above). 13 mask layers changed (M1 to M7, V1 to V6; on M7 110 shapes added and 6 removed, of 3,701), 7 kept (V0, V7, M8, V8, M9, V9, Pad)
   * - metal stepping 1: new RTL's synthesis and reference netlist, final report, GDS
     - 10:24
     -
   * - sign-off of the base (``-j 6``)
     - 10:57
     - ``SIGNOFF PASS mau: 29 passed``
   * - sign-off of the clock raise
     - 11:30
     - ``SIGNOFF PASS mau_eco: 30 passed``, ``frozen`` among them (6 items)
   * - sign-off of metal stepping 1
     - 12:09
     - ``SIGNOFF PASS mau_metal: 30 passed``, ``frozen`` among them (13 items, ``base_layers`` kept), ``equiv`` and ``rtl``
   * - netlist check, four-state reset check
     - 12:09
     - ``SAME``; ``XCHECK PASS``
   * - own targets
     - 12:42
     - ``PASS no target missed``. Base: 81,875 placed cells (at most 82,318), 471 spare cells (377 gates and flip-flops, none used, 94 ties), ``dead_cells`` 0 with the tree builder's 418 dummy loads apart, SLVT 0.78%, starting utilization 47.95%, port-register skew 25.9 ps at SS and 13.5 ps at FF over 1,050 registers, scan shift 16 of 16 chains (6,469 flip-flops). Clock raise: 0.00% of area added, no instance moved, SLVT 0.78%, skew 25.9 and 13.5 ps, scan shift passes. Metal stepping 1: skew 26.0 and 13.5 ps, scan shift passes
   * - own targets' bad inputs
     - 12:47
     - the clock raise's bad inputs and the metal patch's failed as they should. Then the cell targets' bad input could not be made: ``cells_bad.tcl`` stopped on ``ODB-0372`` (``Attempt to disconnect iterm spare_decode0_xnor2x1_0/A of dont_touch net spare_decode0_low2``), because it removes a spare gate whose tie net is ``dont_touch``. ``targets-bad`` failed, and ``make signoff`` went on with the next script
   * - own targets' bad inputs, again at ba80264
     - 13:22
     - commit ba80264 clears ``dont_touch`` on the spare's nets before the removal. ``make targets-bad`` ran again in the same folder, beside the flat timing: every script failed on its bad input as it should (the five cell targets, port-register skew 292.3 ps, both scan shift cases, both verdict cases, the clock raise's budget, skew and wire checks, and the patch mapping), ``exit 0``
   * - flat timing of two abutted stages and its bad inputs
     - about 13:46
     - ``FLAT PASS`` on the three revisions; ``flat-bad`` failed its bad input as it should. The slacks inside and across the boundary were not read before the build folder was lost
   * - proof on the surviving mutant and its bad inputs
     - not seen to end
     - next after the flat timing when the working session ended

Every step repeated the first build's figures where both ran: the violation counts of every detailed route iteration of the base, the ECO stage's cells and sessions, the clock raise, and the metal stepping's mapping, route sessions (the first build took 1,598, 744 and 153 s for the same sessions) and masks.

Sign-off runs
=============

Beside ``make signoff``, each level ran ``signoff run --record -j 4`` and then ``signoff run --release -j 4`` from the clone, each with an ``--out`` of its own, the lock compared.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff`` (``-j 6``)
     - ``--record``
     - ``--release``
   * - ``mau``
     - ``SIGNOFF PASS``, 29 passed (10:24 to 10:57)
     - ``SIGNOFF PASS``, 28 passed (09:01 to 09:59). Its 17 figures equal the rows already in ``runs/signoff.csv`` from the first build, which it left unchanged
     - ``SIGNOFF PASS``, 29 passed (12:18 to 13:22), the release bars applied and the figures compared with the record
   * - ``mau_eco``
     - ``SIGNOFF PASS``, 30 passed (10:57 to 11:30)
     - ``SIGNOFF PASS``, 29 passed (10:04 to 10:51). It wrote the clock raise's rows for the first time since release 1.2: setup +11.2 ps, hold +19.9 ps, cell area 9,578.6 um2, wire 723,510 um, power 99.86 mW
     - ``SIGNOFF PASS``, 30 passed (12:51 to about 13:45)
   * - ``mau_metal``
     - ``SIGNOFF PASS``, 30 passed (11:30 to 12:09)
     - ``SIGNOFF PASS``, 29 passed (11:45 to 12:42). Its figures equal the first build's rows
     - began at 13:22 and had not ended when the working session ended

A record run has one check fewer than the sign-off in ``make signoff``, because ``record`` writes the figures there and compares nothing. The figures of the three levels in ``make signoff`` equal those of the record runs.

The first session's ``signoff run signoff/mau.toml --record``, started at 08:24 on this build, was stopped with everything else when that session ended; the one above is its rerun.

Hand-off
========

``make handoff`` began at 13:05 on this build, beside the release runs, and wrote the base's views first. ``make handoff-check-base`` then read them back with exit status 0 at 13:40, the new arc check among its parts (design review R37): no data input without its setup and hold check, no output without its clock-to-output arc, the two corners of each mode alike, and the shift views holding the ``func`` views' arcs. The views of the clock raise and metal stepping 1, their read-back and ``make handoff-check-bad`` had not been seen to end when the working session ended, and their results are lost with the build folder.

Before and after
================

Release 1.2's figures come from its clean build (record "Release 1.2, clean build"), release 1.3's from this build. Slacks are sign-off's, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.2
     - Base 1.3
     - Clock raise 1.2
     - Clock raise 1.3
     - Metal stepping 1
   * - setup slack (ps)
     - +52.4
     - +47.1
     - +16.4
     - +11.2
     - +3.3
   * - hold slack at FF (ps)
     - +14.6
     - +19.9
     - +19.4
     - +19.9
     - +9.0
   * - cell area (um2)
     - 9,517.9
     - 9,578.6
     - 9,518.2
     - 9,578.6
     - 9,578.6
   * - spare cells (gates and flip-flops, ties)
     - none
     - 377, 94
     - none
     - 377, 94
     - 274 free, 103 used; 94 ties
   * - wire (um)
     - 721,385
     - 723,510
     - 721,392
     - 723,510
     - 725,530
   * - power on the workload (mW)
     - 97.9
     - 97.9
     - 99.8
     - 99.9
     - 99.9
   * - IR drop, VDD and VSS
     - 0.81%, 1.28%
     - 0.81%, 1.21%
     - 0.84%, 1.34%
     - 0.84%, 1.26%
     - 0.84%, 1.26%
   * - port-register skew of ``clk``, SS and FF (ps)
     - 24.5, 15.0 (1,047 registers)
     - 26.0, 13.5 (1,050)
     - 24.5, 15.0
     - 26.0, 13.5
     - 26.1, 13.5
   * - clock slew at TT (ps)
     - 24.4 (6,481 pins)
     - 29.2 (6,517)
     - 24.4
     - 29.2
     - 29.3
   * - ECO cells added
     - 290 in the ECO stage
     - 337 in the ECO stage with its hold pass
     - 3 in round 2
     - none
     - none; 103 spares wired in
   * - sign-off checks passed in ``make signoff``
     - 28
     - 29
     - 29
     - 30
     - 30

The base lost 5.3 ps of setup and gained 5.3 ps of hold. The spare cells take 377 sites in 42 clusters beside the logic, so placement moved around them, and the ECO stage's new hold pass brought the worst hold path from +9.6 ps up to the 20 ps aim (design review R39). The clock raise inherits the base's setup at 888.9 ps; at +11.2 ps its rounds had nothing to do. In 1.3 sign-off counts 1,050 port registers on ``clk`` and 118 on ``ring_clk``, against 1,047 and 116 in 1.2, since the chains were stitched again on the new tree and their ends count as port registers. The base's check count rises by one because ``record`` now compares the base with a recorded row.

Metal stepping 1
================

The stepping is the clock raise's delivered database with 103 spare cells wired in by 263 nets, and no cell placed, moved or removed. Sign-off's ``frozen`` check held the ports, base layers, pins, pin order, outline, clock tree and the 7 unchanged mask layers to the clock raise. ``equiv`` proved all 6,505 registers and 571 outputs against the reference netlist, and ``rtl`` proved 6,474 of 6,506 registers against the new RTL; the other 32 registers and the 32 SRAM address inputs behind them rest on 64 random runs of 20,000 cycles, as they do in the base (design review R43). The bench, the gate simulation of all 20 runs on the synthesized and final netlists, coverage and mutants passed with the stepping's instruction set.

The worst hold path at FF is the one that the first build showed, from the cycle 5 spare flip-flop ``spare_decode10_dffhqnx1_0`` into the cycle 6 one ``spare_operand8_dffhqnx1_0``, +9.0 ps (+26.3 ps at SS). The worst setup path runs from ``u_action.instruction_s5[16]`` into ``u_execute.gen_slot[1].gen_alu.operand_a_s6[31]``, the sign bit that the patch's compare drives, +3.3 ps at 888.9 ps.

Not run or not met
==================

- ``make signoff`` did not end clean: ``targets-bad`` stopped on its own bad-input script (above), and the build's exit status was never read (above). The fix changed only that test script, and ``make targets-bad`` passed when run again in the same folder. No other step was run again.
- The build ran over two working sessions. The clock raise's round 2 was stopped by the end of the first one and ran again from its start in the second.
- Metal stepping 1 changes 13 mask layers. A capped route was probed outside the flow and did not reach a clean route (design review R42).
- The stepping's hold at FF, +9.0 ps between two spare flip-flops, is under the base's own 10 ps margin (R41). Flat timing passed, but its slack on this path was not read.
- ``rtl`` leaves 32 registers of each revision to random simulation (R43).
- The spare map was drawn again from this build (``make spare-map``'s script on the stepping's database) and came out byte for byte the committed picture ``runs/images/metal1_spare_map.png``. The layout picture of the stepping, ``runs/images/release13_metal1_routed.png``, and its estimated congestion map beside it were drawn by ``flow/images.tcl`` on the stepping's database and scaled to 800 pixels.

