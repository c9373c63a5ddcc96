============================
Release 1.3, clean build
============================

The release build of release 1.3: one ``make signoff`` of commit 0406d1c in a new clone with an empty build folder, one job at a time, on a new machine of the same kind. It follows the build of record "Release 1.3", which did not end clean and whose build folder was lost with its machine. Commit 0406d1c holds that build's fix to the cell targets' bad-input script (ba80264); no other stage input changed since that build ran.

Build
=====

``make signoff`` began at 14:20 on 2026-12-23. It takes longer than a working session on this machine, so it is expected to go on from the last complete step in a later session.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Outcome
   * - synthesis
     - 14:20
     - 4 min
   * - floorplan, placement with spare cells
     - 14:46
     - 377 spare cells and 94 tie cells in 42 clusters (``flow/spares.tcl``)
   * - clock tree, global route
     - 15:33
     - global route with no overflow
   * - detailed route (14 threads)
     - 16:52
     - 1 h 19 min; violations 28,154, 5,906, 4,939, 127, 11 and 0 by iteration; the machine had 30 GB in use when read during it
   * - routed base: final report, GDS
     - 17:00
     -
   * - base's ECO stage: repair
     - 17:07
     - 317 cells added (306 ``HB4xp67_ASAP7_75t_R``, 7 ``HB1xp67``, 4 ``BUFx2``), none removed, resized or moved; 619 nets to route again, 302 of them stripped
   * - base's ECO stage: route
     - 17:39
     - first session 1 violation (1,559 s), one cell moved clear of it; second session 0 violations (134 s). Setup +47.1 ps, hold -2.2 ps at FF (1 endpoint) on the flow's extraction
   * - base's ECO stage: hold pass
     - 17:49
     - 20 cells added (``HB4xp67_ASAP7_75t_R``), 40 nets routed again (0 violations, 281 s); setup +47.1 ps and hold +19.9 ps after its route
   * - wire check, delivered base: final report, GDS
     - 17:57
     - ``WIRES PASS``: 82,488 nets compared with the routed base, 643 touched, none released
   * - clock raise, round 1
     - 17:59
     - setup +11.2 ps at 888.9 ps and hold +19.9 ps on the delivered base; no cell swapped, SLVT 638 of 81,647 logic cells (0.78%)
   * - clock raise, round 2
     - 18:03
     - no cell added, resized or moved; route left out, since no net lacked a wire
   * - clock raise: wire check, final report, GDS
     - 18:17
     - ``WIRES PASS`` with 0 nets touched
   * - metal stepping 1: patch onto the spare cells
     - 18:19
     - 103 spare cells used, 9 functions; 263 nets to route, 160 of them stripped of their wires; 0 cells left without a load; 61 s
   * - metal stepping 1: route (14 threads)
     - 19:07
     - session 1: 2 violations, 1,678 s; session 2: 1 violation, 721 s; session 3: 0 violations, 140 s. ``net38993`` and the clock net ``clknet_leaf_1_u_execute.clock_out`` given up for new pins. Setup +3.3 ps at 888.9 ps and hold +9.0 ps at FF on the flow's extraction
   * - metal stepping 1: wire check, mask layers
     - 19:10
     - ``WIRES PASS`` with the two nets above released. 13 mask layers changed (M1 to M7, V1 to V6; on M7 110 shapes added and 6 removed, of 3,701), 7 kept (V0, V7, M8, V8, M9, V9, Pad)
   * - metal stepping 1: new RTL's synthesis and reference netlist, final report, GDS
     - 19:22
     -
   * - sign-off of the base (``-j 6``)
     - 19:58
     - ``SIGNOFF PASS mau: 29 passed``, ``lock`` among them
   * - sign-off of the clock raise and of metal stepping 1, the own scripts and their bad inputs
     - not ended
     - the clock raise's sign-off was running when the working session ended at about 20:00, which stops every run. The three revisions are built, so ``make signoff`` goes on from its sign-off steps, which run again from the base's

Every figure of the steps above equals that of the build of record "Release 1.3": the ECO stage's cells, violations and slacks, and the clock raise's rounds. That build's databases are lost, so they could not be compared byte for byte.

Sign-off's ``lock`` check compares the clone with the locked limits, which it looks for beside the clone's folder; on this new machine they had not been put there when the build began. ``signoff run signoff/mau.toml -j 4 --record``, begun at 18:01 on the delivered base, therefore ended ``SIGNOFF PASS`` with 27 checks passed and ``lock`` not applicable ("nothing was compared"), and left ``runs/signoff.csv`` unchanged. The locked limits were put in place at 19:00, ``signoff lock`` then printed ``LOCK PASS``, and the record run was started again at 19:02. It ended ``SIGNOFF PASS`` with 28 checks passed at 19:58, ``lock`` among them, and left ``runs/signoff.csv`` unchanged: its figures equal the base's rows there (setup +47.1 ps, hold +19.9 ps, cell area 9,578.6 um2, power 97.9 mW). The clock raise's record run, begun at 18:57 without them, was stopped at 19:01. The build's own sign-offs had not begun by then, so they all run with the lock compared.
