===========
Release 1.2
===========

Release 1.1 signed off, but four things in its hand-off could not go to a chip team that places the block 192 times: the base kept only +3.7 ps of hold at FF for a chip that times the stages flat, eight clock-tree buffers drove nothing, every hand-off SDC sourced the sign-off installation's helper, and the base's ECO stage, which would have given the hold margin, timed against the flow's SDC and was not part of the base build. This record covers the flat analysis of release 1.1, the fixes, and the build of both revisions with them. The RTL (da9a2b5), the outline, the limits and the constraint budgets are unchanged.

Flat timing
===========

``make flat`` (``scripts/flat/``) times two abutted copies of a revision in OpenSTA on sign-off's netlist and SPEF, each corner and mode in a session of its own, alone and flat, over a sweep of clock skews between the stages. It reproduces sign-off's figures when a copy is timed alone (base: hold +3.70 ps at FF, setup +49.27 ps at SS). The model and its assumptions are in the integration notes, section Timing between abutted stages. On release 1.1 (sign-off folders of the build at a49ed17) it ended ``FLAT PASS`` at +-40 ps of skew, in 2,564 s:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Base
     - Clock raise
   * - hold inside a stage at FF, alone / flat
     - +3.70 / +2.46
     - +15.00 / +15.00
   * - setup inside a stage at SS, alone / flat
     - +49.27 / +49.22
     - +13.37 / +13.32
   * - hold across at FF, skew -40 / 0 / +40
     - +104.8 / +64.8 / +24.8
     - +104.8 / +64.8 / +24.8
   * - setup across at SS, skew -40 / 0 / +40
     - +62.6 / +102.6 / +142.6
     - +26.7 / +66.7 / +106.7

The base's loss inside a stage comes from the clock pin. The block has two clock roots that part at the ``clk`` pin, and the worst hold path (``data_s2[47]`` into ``valid_s0``, SI) launches on one and captures on the other, so no pessimism is removed. Flat, the SDC's ``BUFx4`` drives both stages' clock pins, the pin's slew at FF rises from 46.1 to 64.2 ps, and the launch moves 8.51 ps later while the capture moves 9.75 ps later. The clock raise's worst path stays under one root, and removal of pessimism cancels the change. Across the boundary, hold falls and setup rises one for one with stage B's clock delay, because every path launches in A and captures in B. Limits: +64.8 ps (vector hop hold at FF) and -66.7 ps (scan hop setup at SS in the clock raise). ``make flat-bad`` puts stage B's clocks 80 ps late and fails on the vector hop: ``FAIL base FF func skew +80 across_vector hold -15.18 ps at stage_b/data_s0[154]$_DFF_P_/D``.

The block must therefore keep 1.24 ps of hold alone for the flat loss. The floor set for the base's ECO stage, +10 ps of sign-off hold slack, is the larger and sets the aim (below).

Fixes
=====

* Hold margin (review R24, R25). The base's ECO stage (``make eco``) is now a stage of the base build, and its result is the delivered base that ``signoff/mau.toml`` signs off (variant ``eco``). It times against sign-off's budgets (``flow/eco.sdc``: ``func.sdc`` with the scan pins free, without the flow's 40 ps scan-input margin) on sign-off's own extraction of the routed base at SS and FF (``signoff run -D stage=base --only parasitics``). Hold cells keep all but 5 ps of the start's worst setup. A first trial on the 1.1 base, with its SDC read fresh, read the SRAM inputs 28 ps short of sign-off: the clocks were ideal, since ``::clock_tree_built`` was not set before the SDC. With it set, the stage read setup +49.3 ps and hold +3.0 ps at FF against sign-off's +49.3 and +3.7 ps. With a 15 ps aim that trial added 19 hold cells and 10 slew buffers and signed off at +10.7 ps of hold (``--only corners,parasitics,slack``). The worst path, ``entry_write_s3[1]`` into an action bank's ``we_in``, lost 9.6 ps because a hold cell on a sibling load cut the flip-flop's output load from 13.7 to 9.7 fF, which the estimate of the changed net did not show. The aim is therefore 20 ps.
* Dead clock cells (R26). ``flow/clock_leaves.tcl`` removes a leaf buffer that it empties, with its dummy loads and output net, and any buffer above left driving nothing, through the timing network (``delete_instance``, ``delete_net``) with the estimate refreshed after each removal. The first version deleted through the database alone, and the next buffer insertion stopped on ``EST-0104 inconsistent parasitics state``. ``scripts/targets/cells.tcl`` counts the cells that drive nothing (``dead_cells``).
* Standalone hand-off SDC (R27). ``flow/handoff_sdc.tcl`` writes each mode's SDC at each corner with every budget's reference register resolved to its clock arrival. ``make handoff-check`` times each revision with the written and the project's SDC, the written one in a session with a tmpfs over the sign-off installation, and compares every endpoint.
* Exceptions (R30). ``constraints/mau.sdc`` takes the raised period and output budget from ``eco/func.sdc``, which no longer restates the three ``set_max_delay`` bounds. ``write_sdc`` of both revisions' func mode on the 1.1 databases is line for line what it was.
* The surviving mutant (R29) has a proof, ``make mutant-proof``, and stays listed (see the design review).
* Releases are listed by commit in *Jacana-MAU Releases* (R28).

Build
=====

``make signoff`` started from an empty build folder in a worktree at commit 86aa7de at 22:03. Synthesis to GDS of the routed base took 1 h 44 min, with nothing else large beside it: the clock tree 16.6 min (26 leaf buffers, 14 emptied tree buffers removed, worst register clock slew 37.5 ps at SS on the estimate), global route 8.5 min (no overflow), detailed route 45.2 min (14 threads, 0 violations, 32.4 GB), final report 4.6 min. The results up to the clock tree are byte for byte those of release 1.1 (``3_place.odb``), and the clock tree equals a scratch run of the same scripts.

The base's ECO stage then stopped three times, each time in its route session, and ``make signoff`` resumed in the same folder at each fix. The commits between them add own scripts that no stage reads (flat timing, the mutant proof, the steps of ``make signoff`` after the sign-offs).

.. list-table::
   :header-rows: 1

   * - Commit
     - ECO route
     - Outcome
   * - 86aa7de
     - 569 nets, 2 violations after 64 iterations (949 s)
     - two M2 shorts, each between the input net of a new hold cell (``hold51792``, ``hold51686``) and a held net whose base wire crossed the cell's pin; stopped
   * - 9061ef3
     - the same, then the two cells moved about 2 um east and a second detailed route in the same session
     - ``DRT-0053 updateGCWorker cannot find frNet in DRWorker``; stopped
   * - 2ab8ad6
     - the same, the second route in a fresh session from a retry database
     - 0 violations, but the wire check failed on two untouched nets (``_001233_``, ``net50308``, on ``hold50319`` beside the moved cell) whose wires the incremental global route had dropped
   * - a318d53
     - the same, with those wires given back before the retry database is written
     - 0 violations (57 s for the 4 open nets), wire check ``PASS``: 569 nets touched, none other changed

A script stopped ``make signoff`` once the clock raise's GDS was written, before its sign-offs, so that the sign-offs could run as ``--record`` runs of the repository beside the flat timing and hand-off (the plain runs would have repeated them). ``make signoff`` therefore did not end on this build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Figures
   * - ECO stage: repair
     - 2 min
     - before, on sign-off's extraction: setup +52.4 ps, hold +5.5 ps at FF; after, new nets estimated: hold +20.0 ps at FF; 290 cells added (281 ``HB4xp67``, 4 ``HB1xp67``, 5 ``BUFx2``), none resized or moved; 569 nets to route again
   * - ECO stage: route, retry, wire check, final report, GDS
     - 24 min
     - flow extraction after the route: setup +52.4 ps, hold +14.6 ps
   * - clock raise: rounds 1 and 2, route, final report, GDS
     - 13 min
     - round 1 swapped nothing (setup +16.5 ps at 888.9 ps on the flow's extraction); round 2 added 3 delay cells and moved no cell; 6 nets routed again, wire check ``PASS``

Sign-off
========

``signoff run --record`` of each revision ran from the repository at commit a318d53 (working tree with this record's documents) on the build, one after the other, each beside the other's ECO work: the base from 01:25 to 01:44, the clock raise from 01:45 to 02:06. Both ended ``SIGNOFF PASS``, the base with 28 checks passed and the clock raise with 29, ``frozen`` among them against the delivered base (ports, logic, pins, pin order, outline and clock tree unchanged). ``runs/signoff.csv`` holds their figures. ``signoff run --release`` of both then ran side by side from commit 3131942 on the same build: ``SIGNOFF PASS`` with 29 checks for the base and 30 for the clock raise.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base, 1.1
     - Base, 1.2
     - Clock raise, 1.1
     - Clock raise, 1.2
   * - setup slack, SS
     - +49.3 ps
     - +52.4 ps
     - +13.4 ps
     - +16.4 ps
   * - hold slack, SS / TT / FF
     - +27.4 / +18.5 / +3.7 ps
     - +36.7 / +24.2 / +14.6 ps
     - +41.6 / +25.6 / +15.0 ps
     - +36.7 / +28.0 / +19.4 ps
   * - register clock slew, TT
     - 26.3 ps
     - 24.4 ps
     - 26.3 ps
     - 24.4 ps
   * - port-register skew, SS (sign-off) / FF (own)
     - 32.2 / 25.4 ps
     - 24.5 / 15.0 ps
     - 32.2 / 25.4 ps
     - 24.5 / 15.0 ps
   * - exceptions, excepted endpoints
     - 9, 372
     - 9, 372
     - 12, 462
     - 9, 372
   * - placed cells, cell area
     - 81,000, 9,490.6 um2
     - 81,291, 9,517.9 um2
     - 81,070, 9,497.7 um2
     - 81,294, 9,518.2 um2
   * - cells that drive nothing (own, dummy loads apart)
     - 8
     - 0
     - 8
     - 0
   * - power on the workload
     - 97.9 mW
     - 97.9 mW
     - 99.8 mW
     - 99.8 mW
   * - static IR drop, VDD / VSS
     - 0.81 / 1.28%
     - 0.81 / 1.28%
     - 0.84 / 1.33%
     - 0.84 / 1.34%

The base's worst hold path at FF is now a ``ring_clk`` scan hop, ``u_ring.ring_result[28]`` into ``ring_result[15]`` (SI), at +14.6 ps, short of the stage's 20 ps aim. The stage read it above 20 ps on its estimates, so the gap is the same kind of scatter as in the trial. After round 2 of the clock raise (three delay cells) the clock raise's worst is ``u_execute.vector_out[464]`` into ``vector_out[481]`` (SI). The mutants check kept its one survivor, 95, the SALU regfile's read enable stuck high (review R29).

Register clock arrivals from ``clocks.tcl`` (extracted, own targets): ``clk`` at SS 276.5 to 404.3 ps (280.2 to 398.9 ps in 1.1), spread 127.8 ps (118.7 ps); at FF 160.5 to 227.9 ps (156.9 to 222.8 ps), spread 67.4 ps (65.9 ps). ``make targets`` passed with no target missed (cell count, ``dead_cells`` 0, clocks at SS and FF, scan shift simulation of 16 chains in both revisions, ECO budget of the clock raise: 0.00% area, 0 moved, 0.39% SLVT against the delivered base, and 0.31% area, 0 moved over the routed base before the ECO stage). ``make targets-bad`` showed every own script failing on its bad input, ``dead_cells`` among them.

Flat timing of release 1.2
==========================

``make flat-base`` and ``make flat-raise`` ran on the record runs' folders (``FLAT_BASE=build/signoff/mau_record``, ``FLAT_RAISE=build/signoff/mau_eco_record``), side by side at 4 threads, 20 min each, and ``scripts/flat/verdict.tcl`` over both ended ``FLAT PASS``. No worst path loses hold inside a stage: the base's is +14.61 ps at FF alone and flat, the clock raise's +19.43 ps. The worst path of release 1.1, which lost 1.24 ps, is no longer the worst.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Base
     - Clock raise
   * - hold inside a stage at FF, alone / flat
     - +14.61 / +14.61
     - +19.43 / +19.43
   * - setup inside a stage at SS, alone / flat
     - +52.35 / +52.35
     - +16.45 / +16.45
   * - hold across at FF, skew -40 / 0 / +40
     - +105.2 / +65.2 / +25.2
     - +105.2 / +65.2 / +25.2
   * - setup across at SS, skew -40 / 0 / +40
     - +90.1 / +130.1 / +170.1
     - +54.2 / +94.2 / +134.2

``make flat-bad`` on the base failed as it should: ``FAIL base FF func skew +80 across_vector hold -14.81 ps at stage_b/data_s0[154]$_DFF_P_/D``.

Hand-off
========

``make handoff-base`` and ``make handoff-raise`` wrote the views of both revisions from the delivered databases with the record runs' extraction (``HANDOFF_SIGNOFF_base=mau_record``, ``HANDOFF_SIGNOFF_raise=mau_eco_record``), and ``make handoff-check`` read them back: 24 ``PASS`` lines and no ``FAIL`` in each revision's ``readback.txt``. The written SDC gives every endpoint and port the slack of the project's SDC to 0.001 ps at SS, TT and FF in both modes, read in a session with a tmpfs over the sign-off installation. The SPEF read-back now reports 428 unannotated drivers, the tree builder's dummy loads alone (442 in 1.1). ``make handoff-check-bad`` failed each bad input with one ``FAIL`` line, among them ``FAIL: func mode at SS, ports: 1 of 2360 setup and hold slacks differ, by up to 10.000 ps (scan_out[15] setup 2830.209/2820.209 ps)``.

``make mutant-proof`` and ``make mutant-proof-bad`` ran at commit 7d4b094 (they read the RTL only): both proofs ``PASS`` by k-induction, and both bad inputs ``FAIL`` as they should.

Not run or not checked
======================

* No single ``make signoff`` of one commit ran through on this build, so release 1.2 is not marked.
* The hand-off read-back ran on the views written from the record runs' extraction.
* ``make signoff`` was stopped before its own sign-offs, so its xcheck, targets, flat and proof steps did not run inside it. ``make xcheck`` (``XCHECK PASS``), ``targets``, ``targets-bad``, ``flat-base``, ``flat-raise``, ``flat-bad`` and the hand-off targets ran by hand on the build.
* The flat analysis is the project's own OpenSTA model, not a sign-off check. TT was not timed flat.
* The two port registers on ``ring_clk`` that sign-off and ``clocks.tcl`` no longer count (116 against 118) were looked at after this record, in the record "Release 1.2, clean build": the ``ring_clk`` scan chain now starts and ends on registers that face ring ports anyway.
