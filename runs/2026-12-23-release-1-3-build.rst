========================
Release 1.3, first build
========================

The first ``make signoff`` for release 1.3, from an empty build folder in a new clone. It is not the release build: the clock raise's route stopped it, and it was resumed at a later commit (below). Release 1.3 is not marked.

Build
=====

The repository was cloned at 59847ba into a new folder, with ``build`` a link to an empty folder. ``make signoff`` ran there from 20:53:32 and stopped with exit status 2 at 00:48:06 (3 h 55 min), in round 2 of the clock raise. Each step took about twice as long as in the build of record "Release 1.2, clean build" on this kind of machine (the base's detailed route 80 min against 31, the clock tree 32 min against 14); nothing else large ran beside it until the base was delivered.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Outcome
   * - synthesis
     - 20:56:45
     - the netlist is release 1.2's: ``scripts/netlist/same_netlist.sh`` printed ``SAME``, with the hash in ``tests/cases/netlist/base_netlist.sha256``
   * - floorplan, placement with spare cells
     - 21:17:57
     - 377 spare cells and 94 tie cells in 42 clusters (``flow/spares.tcl``)
   * - clock tree
     - 21:50:16
     - 32 min
   * - global route
     - 22:04:15
     - no overflow
   * - detailed route (14 threads)
     - 23:24:05
     - 80 min, 0 violations, 33.0 GB at the peak
   * - routed base: final report, GDS
     - 23:34:17
     -
   * - sign-off's extraction of the routed base (``--only parasitics``)
     - 23:35:46
     -
   * - base's ECO stage: repair
     - 23:43:01
     - before, on sign-off's extraction: setup +46.5 ps, hold +9.6 ps at FF. 317 cells added (306 ``HB4xp67``, 7 ``HB1xp67``, 4 ``BUFx2``), none removed, resized or moved; 619 nets to route again. The repair read +20.0 ps of hold with its new nets estimated
   * - base's ECO stage: route
     - 00:14:41
     - first session 1 violation (1,639 s); ``wire51688`` moved clear of it; second session 0 violations (153 s). On the flow's extraction: setup +47.1 ps, hold -2.2 ps at FF on ``u_control.u_table_engine.entry_write_s3[3]`` to ``u_action.gen_way[3].u_action_bank.u_ram/we_in``, as in the build of record "Metal stepping 1, first build"
   * - base's ECO stage: hold pass (design review R39)
     - 00:27:06
     - the repair, hold alone, on the flow's extraction of that route: 20 cells added (``HB4xp67``), 40 nets routed again (0 violations, 346 s); after its route setup +47.1 ps and hold +19.9 ps
   * - wire check, delivered base: final report, GDS
     - 00:39:57
     - ``WIRES PASS``: 643 nets touched of 82,488, every other wire the routed base's
   * - clock raise, round 1
     - 00:42:21
     - setup +11.2 ps at 888.9 ps and hold +19.9 ps on the delivered base; no cell swapped
   * - clock raise, round 2
     - 00:48:06
     - no cell added, resized or moved (hold already above the 18 ps aim). The route session then had no net to route, and the detailed router stopped on a database without guides (``DRT-0626``). ``make signoff`` ended with exit status 2

Commit 4661e7e leaves the route out when no net lacks a wire (``flow/eco_route_run.tcl``). The clone was brought to that commit, and the script's date set back to before the base's ECO stage, so that make would not redo a stage whose route had nets and so ran the same code; ``make signoff`` was started again in the same build folder at 01:30:12. A stray ``make -n signoff`` in the clone had run ``signoff run signoff/mau.toml`` into ``build/signoff/mau`` for 30 minutes before that (``-n`` runs recipe lines that call make); it was stopped, and the resumed build runs that sign-off again.

.. list-table::
   :header-rows: 1

   * - Step (resumed build)
     - Ended
     - Outcome
   * - clock raise, round 2 route, wire check, final report, GDS
     - 01:45
     - route left out; ``WIRES PASS`` with 0 nets touched; setup +11.2 ps at 888.9 ps and hold +19.9 ps on the flow's extraction. The clock raise is the delivered base as it is, in other bytes of the same content
   * - metal stepping 1: patch onto the spare cells
     - 01:46:35
     - 103 spare cells used, 9 functions; 263 nets to route, none left without a load (the same mapping as in the first build)
   * - metal stepping 1: route, sessions 1 and 2
     - 02:27
     - session 1: 2 violations (1,598 s); the held net ``net38993`` given up, the held clock net ``clknet_leaf_1_u_execute.clock_out`` kept. Session 2: 1 violation (744 s), which named only the clock net as held, so it was given up. Session 3 was running when this record was written

Sign-off runs on this build
===========================

``signoff run signoff/mau.toml --record -j 4`` ran from the clone, with the lock compared, from 00:40 to 01:34 beside the clock raise: ``SIGNOFF PASS mau: 28 passed``. Setup +47.1 ps at SS, hold +19.9 ps at FF, 9,578.6 um2 of cells, 723,510 um of wire, 97.9 mW on the workload. It wrote its figures to ``runs/signoff.csv`` (the base's rows change from release 1.2's: cell area, hold and setup slack, power, wire length).

``signoff run signoff/mau_eco.toml --only frozen`` on the clock raise: ``PASS frozen 6 of 6 items``, with a start equal in content to the final layout.

``scripts/targets/cells.tcl`` on the delivered base, by hand: 81,875 placed cells (at most 82,318), 471 spare cells (377 gates and flip-flops, 94 ties), ``dead_cells`` 0 with the tree builder's 418 dummy loads apart, SLVT 0.78%, starting utilization 47.95%.

The session ended at 02:31, during the extraction that follows the third route session of metal stepping 1, and every run stopped with it: the resumed ``make signoff`` and ``signoff run signoff/mau.toml --release`` (which had ended ``SIGNOFF PASS mau: 29 passed`` before the stop).

Metal stepping 1 on this build
==============================

In the next session the build folder was still there. The third route session had ended with 0 violations in 153 s and written ``metal_2_route.odb`` before its extraction, so the steps after the route were run by hand in the same folder at commit 4661e7e: the wire check and the mask count as ``flow/metal.mk`` runs them; the flow's constraints file of the route, which the stop had left unwritten, copied from the second session's (all three sessions' files were the same size, from the same start); then ``make`` for the final report and GDS, and ``make metal-signoff``. This is a probe of the stepping, not a release build.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - patch onto the spare cells (``metal_1_patch.log``)
     - 103 spare cells used, 9 functions; 263 nets to route, 160 of them stripped of their wires; 0 cells left without a load; 42 s
   * - route (``metal_2_route*.log``, 14 threads)
     - session 1: 263 nets without a wire, 82,665 held; 2 violations, 1,598 s; ``net38993`` given up, the clock net ``clknet_leaf_1_u_execute.clock_out`` kept. Session 2: 6 nets to route, 1 violation, 744 s; it named only the clock net as held, which was given up. Session 3: 5 nets, 0 violations, 153 s
   * - wire check (``metal_2_wires.log``)
     - ``WIRES PASS``: 82,825 nets compared, 263 touched, 2 untouched nets released for new pins (``net38993``, ``clknet_leaf_1_u_execute.clock_out``), no other untouched net with other wires
   * - mask layers (``metal_2_masks.log``)
     - 13 changed: M1 to M7 and V1 to V6 (on M7 110 shapes added and 6 removed, of 3,701); 7 kept: V0, V7, M8, V8, M9, V9, Pad
   * - final report, GDS
     - 03:10 to 03:20 (report 9 min)
   * - ``make metal-signoff`` (``-j 6``)
     - ``SIGNOFF FAIL mau_metal: 27 passed; failed: equiv, rtl, record``, in 40 min. ``frozen`` passed 13 of 13 items, with the released clock net. Setup +3.3 ps at SS at 888.9 ps, hold +9.0 ps at FF, 725,530 um of wire, 99.9 mW; drc, lvs, routing, clocks, electrical, ir and gatesim (20 of 20) passed. ``record`` failed because ``runs/signoff.csv`` has no row for ``mau_metal`` yet

The worst hold path at FF is new with the patch: from the cycle 5 spare flip-flop ``spare_decode10_dffhqnx1_0`` straight into the cycle 6 one ``spare_operand8_dffhqnx1_0``, +9.0 ps. Both hang on the same branch of ``clk`` up to the leaf clock gates of cycles 5 and 6. Sign-off's limit is met; the base's own margin of 10 ps (design review R24) is not held on this path, and a metal-only stepping can add delay there only through spare cells.

``equiv`` left the 12 spare flip-flops of cycle 6 and the 12 result sign bits behind them unmatched (``u_execute.vector_out[31]``, ``[63]`` and so on), and ``rtl`` the same 12 registers, with 32 SRAM address inputs of the match banks undecided behind them. The patch stores the cycle 6 flag inverted and the RTL stored the flag itself; the checks match no register that holds the opposite value of its partner (design review R40). Two fixes were tried on this layout, each with ``signoff run signoff/mau_metal.toml --only equiv``:

- a reference netlist that stores those 12 registers inverted, with an inverter at each one's data input and output: ``PASS equiv 6 of 6 items`` (78 s). This leaves ``rtl`` failing, since its reference is the RTL itself, so it was not kept;
- the stepping's RTL holding the flag inverted (commit 75cd08b), with the reference synthesized from it as before: ``PASS equiv 6 of 6 items`` (72 s) and ``PASS rtl 7 of 7 items`` (547 s), in one run of ``--only equiv,rtl``. The layout is unchanged by this, since the RTL now states what the patch already did. ``signoff run signoff/mau_metal.toml --only design,bench,mutants,coverage`` on that RTL passed all four, with the one known survivor (design review R29).

Fewer masks were tried on the same start, in a flow variant of its own (``METAL_VARIANT=metal_m5 METAL_TOP_LAYER=M5``, 6 route threads): the patch mapped as before (103 spares, 61 s), and the route stopped at once on ``DRT-0510``, since the router no longer takes ``-top_routing_layer``. With the cap set through ``set_routing_layers`` (commit 11c7291) it stopped after pin access on ``DRT-0155``: a guide of the stripped net ``_000001_`` on M6, from the patch's incremental global route. The cap was left there (design review R42).

``signoff run signoff/mau_metal.toml --record -j 3`` then ran on the same layout with the new RTL and its reference, from 07:05 to 08:20 (a first start at 05:31 was stopped after 25 minutes, because with the release build's detailed route beside it the machine had 4 GB of its 47 free): ``SIGNOFF PASS mau_metal: 29 passed``, ``frozen`` (13 items, ``base_layers`` kept), ``equiv`` and ``rtl`` among them; setup +3.3 ps at SS, hold +9.0 ps at FF, 725,530 um of wire, 99.9 mW. Its 17 figures are the ``mau_metal`` rows of ``runs/signoff.csv``, so that the release build's plain sign-off of the stepping has a row to compare with; the release build's own ``--record`` run renews them.

The spare map (``runs/images/metal1_spare_map.png``, ``make spare-map`` on this build's metal stepping) shows 274 free and 103 used spare cells: used ones green, free ones yellow, macros outlined, standard cells and wires left out.

Release build
=============

A new clean ``make signoff`` began at 03:01 at commit 7e72579 and was stopped at 04:05 in the base's clock tree, because the RTL change of commit 75cd08b reruns synthesis and so every stage. The release build then began at 04:05 at commit 75cd08b, in a new clone with an empty build folder. Its record is "Release 1.3".
