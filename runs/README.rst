=====
Runs
=====

Each run that decided something has a record beside this table. Slacks are at the slow corner (SS, 0.63 V, 100 C) with scan flip-flops, clock gates, 5% OCV and 3% setup uncertainty in. Placement slacks use ideal clocks and estimated wires. Area is standard-cell area without taps, fill or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, 16 slots, serial CRC
     - 949a0b6
     - synthesis
     - -524 (no wires)
     - -249,544
     - not run
     - not run
     - not run
     - 8,541
     - `First synthesis <2026-12-19-first-synthesis.rst>`_
   * - synthesis after the hash change, 16 and 12 slots
     - 624cafa
     - synthesis
     - +93 (no wires, 16 slots)
     - 0
     - not run
     - not run
     - not run
     - 8,649 / 7,321
     - `First synthesis <2026-12-19-first-synthesis.rst>`_
   * - trial to global route, 12 slots, earlier flow scripts
     - a0698e0 with uncommitted flow scripts
     - global route
     - +5 placed, -265 after the tree, -190 at global route
     - -190,182 at global route
     - -7 placed
     - 0
     - not run
     - 7,916 placed
     - `First placement <2026-12-20-first-placement.rst>`_
   * - placement from the committed flow, 12 slots
     - 095bbcb
     - detailed placement, then a trial global route
     - -0.48
     - -0.53
     - -8 (not yet repaired)
     - 151 edges
     - not run
     - 8,542
     - `First placement <2026-12-20-first-placement.rst>`_
   * - placement with a 40 ps setup margin
     - a04e109
     - detailed placement
     - +41.64 (worst slack)
     - 0
     - -8.5 (not yet repaired)
     - not run
     - not run
     - 8,523
     - `First placement <2026-12-20-first-placement.rst>`_
   * - clock-tree trials on the previous placement (gate split or not)
     - 2a059a3 with trial settings
     - clock tree and its repair
     - +24.4 without the split, -27.8 with it
     - 0 / -32
     - +9.7 / +9.6
     - not run
     - not run
     - not measured
     - `Clock tree <2026-12-20-clock-tree.rst>`_
   * - committed flow to global route, 12 slots, entry-write fix
     - 2a059a3
     - detailed route, stopped in its second pass
     - +20.3 at global route
     - 0
     - +9.9
     - 0
     - 53,028 router violations after one pass
     - 9,126
     - `Clock tree <2026-12-20-clock-tree.rst>`_
   * - placement at 16 slots for review R9
     - 2a059a3
     - detailed placement
     - +16.1
     - 0
     - not repaired
     - not run
     - not run
     - 10,303
     - `Sixteen slots <2026-12-20-sixteen-slots.rst>`_
   * - global route with room on M2 and M3
     - b251f01
     - detailed route, stopped in its third pass
     - -34.6 at global route
     - -90
     - +9.9
     - 0
     - 10,437 router violations after two passes
     - 9,187
     - `Clock tree <2026-12-20-clock-tree.rst>`_
   * - first routed run, regrouped scan chains
     - fdb660f
     - GDS, whole sign-off (SIGNOFF OPEN with the pending list)
     - +10.3 at global route, -80.8 extracted
     - -6,549
     - -6.1 (sign-off, FF)
     - 0
     - 0 router violations; drc and lvs pass
     - 9,106
     - `First routed run <2026-12-20-routed.rst>`_
   * - timing repair on the routed block
     - f37641c
     - detailed route, stopped on three open nets (DRT-0206)
     - +15.2 in the repair's own view, not routed
     - not measured
     - not measured
     - 0
     - 1,219 router violations after three passes
     - not measured
     - `First routed run <2026-12-20-routed.rst>`_
   * - east-band strips for the ALU slots, wirelength driven
     - dba1496 settings, own script
     - detailed placement, failed (DPL-0036 on 2,904 cells)
     - +40.8 after placement repair (platform estimates)
     - 0
     - not run
     - not run
     - not run
     - not measured
     - `Placement attempts <2026-12-20-placement-attempts.rst>`_
   * - east-band strips, timing driven
     - dba1496 settings, own script
     - global placement, stopped
     - not measured
     - not measured
     - not run
     - not run
     - not run
     - not measured
     - `Placement attempts <2026-12-20-placement-attempts.rst>`_
   * - timing-driven placement at 0.55, no regions
     - dba1496 settings
     - placement, then a trial global route
     - -27.4 at global route (fitted estimates, ideal clocks, no repair)
     - not measured
     - not run
     - 0
     - not run
     - not measured
     - `Placement attempts <2026-12-20-placement-attempts.rst>`_
   * - macro grid, timing-driven placement, repair targets
     - dba1496
     - detailed route, stopped (platform estimates in every stage)
     - +30.2 at global route (platform estimates)
     - 0
     - +10.0 at global route
     - 0
     - not run
     - not measured
     - `Closure runs <2026-12-20-closure-runs.rst>`_
   * - fitted estimates, scan chains in tree order
     - da05b5b
     - GDS, whole sign-off (SIGNOFF FAIL: equiv)
     - +20.2 at global route, +49.5 extracted
     - 0
     - -5.5 (sign-off, FF)
     - 0
     - 0 router violations; drc and lvs pass
     - 9,202
     - `Closure runs <2026-12-20-closure-runs.rst>`_
   * - scan output walk stops at shared nets
     - e535deb
     - global route, stopped (equiv fails on the clock-tree database)
     - not measured
     - not measured
     - not measured
     - not measured
     - not run
     - not measured
     - `Closure runs <2026-12-20-closure-runs.rst>`_
   * - scan restitch renames port-named nets
     - c05c87d
     - GDS, whole sign-off with --record
     - +23.6 at global route, +51.9 extracted
     - 0
     - +2.6 (sign-off, FF)
     - 0
     - 0 router violations; drc and lvs pass
     - 9,561
     - `Closure runs <2026-12-20-closure-runs.rst>`_
   * - delay cells for hold, ring pins in bit order; make signoff from an empty build folder
     - 4140193
     - GDS, whole sign-off with --record (SIGNOFF OPEN: clock slew)
     - +7.8 at global route, +37.1 extracted
     - 0
     - +8.5 (sign-off, FF)
     - 0
     - 0 router violations; drc and lvs pass
     - 9,488
     - `Clock slew on the small trees, cell count, ring pins <2026-12-20-clock-slew-and-cell-count.rst>`_
   * - clock raise, rounds 1 and 2 on the run at 4140193
     - 4140193
     - GDS of round 2, whole sign-off of mau_eco (SIGNOFF FAIL: routing, drc, lvs after round 2's route)
     - +13.6 extracted at 888.9 ps (flow's view)
     - 0
     - +3.9 (flow's view)
     - not measured
     - 0 router violations in the round; sign-off's router check and drc fail
     - 9,488
     - `Clock raise by timing ECO <2026-12-21-clock-raise.rst>`_
   * - clock raise from round 1 alone
     - 1d996fb (4140193 with the raise built from round 1)
     - GDS, whole sign-off of mau_eco with --record (SIGNOFF OPEN: clock slew)
     - +14.0 at 888.9 ps (sign-off, SS)
     - 0
     - +8.5 (sign-off, FF)
     - 0 (wires of the base)
     - drc, lvs and routing pass
     - 9,488
     - `Clock raise by timing ECO <2026-12-21-clock-raise.rst>`_
   * - leaf buffers for the small clock trees; make signoff from an empty build folder, both revisions
     - 5c41886
     - GDS of both revisions, whole sign-off of each (SIGNOFF FAIL: hold on scan_in[9], and the clock slew rows that nothing failed under); own targets not run
     - +10.7 at global route, +29.2 extracted; +6.9 at 888.9 ps in the clock raise
     - 0
     - -7.3 (sign-off, FF)
     - 0
     - 0 router violations; drc, lvs and routing pass
     - 9,489
     - `Clock leaves and the scan-input hold margin <2026-12-21-clock-leaves.rst>`_
   * - scan inputs keep 40 ps more hold margin in the flow; make signoff from an empty build folder, both revisions
     - a837046
     - GDS of both revisions, whole sign-off of each (SIGNOFF FAIL: clock slew on one pin, 63.6 ps), then --record and --release runs
     - +10.7 at global route, +48.4 extracted; the clock raise needed no swap
     - 0
     - +0.6 (sign-off, FF)
     - 0
     - 0 router violations; drc, lvs and routing pass
     - 9,490
     - `Clock leaves and the scan-input hold margin <2026-12-21-clock-leaves.rst>`_
   * - leaf buffers also by distance; make signoff from an empty build folder, both revisions
     - d3e91f6 (flow of 90141fd)
     - GDS of both revisions, whole sign-off of each (SIGNOFF FAIL only on the clock slew rows that nothing failed under), own targets, hand-off views, then --record and --release runs
     - +12.8 at global route, +49.3 extracted; +13.4 at 888.9 ps in the clock raise, which needed no swap
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0 router violations; drc, lvs and routing pass
     - 9,491
     - `Release 1.0 <2026-12-21-release.rst>`_
   * - clock raise round 2 with the incremental route, wider margins, on the routed base of a837046
     - 1bffc63
     - round 2 routed and checked against the base, GDS, whole sign-off of a scratch copy of the mau_eco configuration
     - +14.4 at 888.9 ps (sign-off, SS)
     - 0
     - +13.8 (sign-off, FF)
     - not measured
     - 0 router violations; 0 untouched nets changed
     - 9,497
     - `Release 1.0 <2026-12-21-release.rst>`_
   * - clock raise from rounds 1 and 2, 18 ps hold margin, on the base of d3e91f6
     - 753b130 (round 2 run in a scratch build folder with the same scripts)
     - round 2 routed and checked against the base, GDS, scratch sign-off (SIGNOFF PASS), own raise targets, then --record and --release from the repository
     - +13.4 at 888.9 ps (sign-off, SS)
     - 0
     - +15.0 (sign-off, FF)
     - not measured
     - 0 router violations; 0 untouched nets changed; drc, lvs, routing and frozen pass
     - 9,498
     - `Release 1.0 <2026-12-21-release.rst>`_
   * - clean build of both revisions, clock raise from rounds 1 and 2 (base)
     - a49ed17
     - GDS of both revisions, sign-off, own targets, hand-off views with read-back; --record and --release from the repository
     - +49.3 (sign-off, SS)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0 router violations; drc, lvs and routing pass
     - 9,491
     - `Release 1.1 <2026-12-21-release-1-1.rst>`_
   * - the same build, clock raise
     - a49ed17
     - as above; the sign-off inside make signoff was killed for memory, and the --record and --release runs stand in for it
     - +13.4 at 888.9 ps (sign-off, SS)
     - 0
     - +15.0 (sign-off, FF)
     - 0
     - 0 router violations; 0 untouched nets changed; drc, lvs, routing and frozen pass
     - 9,498
     - `Release 1.1 <2026-12-21-release-1-1.rst>`_
   * - base ECO stage, hold margin 20 ps, sign-off's parasitics, route in its own session
     - 1a9a1bf
     - repair, incremental route, GDS (flow variant eco); not signed off
     - +26.5 (flow, extracted)
     - 0
     - +12.2 (flow, extracted)
     - 0
     - 0 router violations; 0 untouched nets changed
     - 9,519
     - `Release 1.1 <2026-12-21-release-1-1.rst>`_
   * - flat timing of two abutted stages, release 1.1's sign-off folders
     - 9b2fa8e
     - make flat (OpenSTA, not a sign-off check): FLAT PASS at +-40 ps of skew
     - +49.22 flat, +49.27 alone (base, SS)
     - 0
     - +2.46 flat, +3.70 alone (base, FF)
     - not measured
     - not applicable
     - 9,491
     - `Release 1.2 <2026-12-22-release-1-2.rst>`_
   * - base ECO stage on the 1.1 base, sign-off's budgets and parasitics, 15 ps aim
     - dd10b42 (scratch build folder)
     - repair, incremental route, GDS; sign-off --only corners,parasitics,slack
     - +49.2 (sign-off, SS)
     - 0
     - +10.7 (sign-off, FF)
     - 0
     - 0 router violations; 0 untouched nets changed
     - not measured
     - `Release 1.2 <2026-12-22-release-1-2.rst>`_
   * - routed base of the clean build, leaves without dead buffers
     - 86aa7de
     - make signoff from an empty build folder, to the routed base's GDS; ECO stage route stopped on 2 shorts
     - +52.4 (ECO stage's view of sign-off's extraction, SS)
     - 0
     - +5.5 (the same, FF)
     - 0
     - 0 router violations
     - 9,489
     - `Release 1.2 <2026-12-22-release-1-2.rst>`_
   * - delivered base: ECO stage with 20 ps hold aim and route retry
     - a318d53 (build resumed at 9061ef3, 2ab8ad6, a318d53)
     - ECO stage to GDS; signoff --record from a318d53; own targets
     - +52.4 (sign-off, SS)
     - 0
     - +14.6 (sign-off, FF)
     - 0
     - 0 router violations; 0 untouched nets changed; drc, lvs and routing pass
     - 9,518
     - `Release 1.2 <2026-12-22-release-1-2.rst>`_
   * - clock raise on the delivered base
     - a318d53
     - rounds 1 and 2 to GDS; signoff --record from a318d53; own raise targets
     - +16.4 at 888.9 ps (sign-off, SS)
     - 0
     - +19.4 (sign-off, FF)
     - 0
     - 0 router violations; 0 untouched nets changed; drc, lvs, routing and frozen pass
     - 9,518
     - `Release 1.2 <2026-12-22-release-1-2.rst>`_
   * - release 1.2: clean build of the delivered base
     - dbab2f5
     - make signoff from an empty build folder in a new clone, to GDS, sign-off and own scripts; signoff --record and --release
     - +52.4 (sign-off, SS)
     - 0
     - +14.6 (sign-off, FF)
     - 0
     - 0 router violations; 0 untouched nets changed; drc, lvs and routing pass
     - 9,518
     - `Release 1.2, clean build <2026-12-22-release-1-2-clean.rst>`_
   * - release 1.2: clean build of the clock raise
     - dbab2f5
     - the same make signoff; signoff --record and --release
     - +16.4 at 888.9 ps (sign-off, SS)
     - 0
     - +19.4 (sign-off, FF)
     - 0
     - 0 router violations; 0 untouched nets changed; drc, lvs, routing and frozen pass
     - 9,518
     - `Release 1.2, clean build <2026-12-22-release-1-2-clean.rst>`_
   * - base with spare cells, first build
     - 0b1884a (existing build folder, synthesis of release 1.2 kept)
     - placement to GDS with spares, ECO stage; signoff run
     - +47.1 (sign-off, SS)
     - 0
     - -2.2 (sign-off, FF)
     - 0
     - drc, lvs and routing pass (with the GDS rebuilt)
     - not read
     - `Metal stepping 1, first build <2026-12-22-metal-stepping-1.rst>`_
   * - metal stepping 1, first build
     - 0b1884a (existing build folder)
     - clock raise on that base (``SIGNOFF PASS``, 30 checks); patch through 103 spares and its route; sign-off not run
     - +3.3 at 888.9 ps (flow, extracted)
     - 0
     - +9.0 (flow, extracted)
     - 0
     - 0 router violations after the second route session; wire check passes with 2 held nets given up
     - not read
     - `Metal stepping 1, first build <2026-12-22-metal-stepping-1.rst>`_
   * - release 1.3, first build: delivered base with spare cells
     - 59847ba, resumed at 4661e7e in the same build folder
     - make signoff from an empty build folder to the delivered base, with the ECO stage's hold pass; signoff --record from 4661e7e
     - +47.1 (sign-off, SS)
     - 0
     - +19.9 (sign-off, FF)
     - 0
     - 0 router violations; 0 untouched nets changed; drc, lvs and routing pass
     - 9,578.6
     - `Release 1.3, first build <2026-12-23-release-1-3-build.rst>`_
   * - release 1.3, first build: clock raise
     - 4661e7e (resumed build)
     - rounds 1 and 2 changed nothing; route left out; frozen alone
     - +11.2 at 888.9 ps (flow, extracted)
     - 0
     - +19.9 (flow, extracted)
     - 0
     - no net routed; wire check passes; frozen passes
     - 9,578.6
     - `Release 1.3, first build <2026-12-23-release-1-3-build.rst>`_
   * - release 1.3, first build: metal stepping 1
     - 4661e7e (resumed build); equiv and rtl again with the RTL of 75cd08b
     - patch, route in three sessions, wire check, mask count, sign-off; equiv and rtl on the same layout with the new RTL
     - +3.3 at 888.9 ps (sign-off, SS)
     - 0
     - +9.0 (sign-off, FF)
     - 0
     - 0 router violations; 2 held nets released; 13 mask layers changed; drc, lvs, routing and frozen pass; equiv and rtl failed, then passed with the new RTL
     - 9,578.6
     - `Release 1.3, first build <2026-12-23-release-1-3-build.rst>`_
   * - release 1.3 build: delivered base
     - 75cd08b, brought to f3d886a before any stage that reads a changed file
     - make signoff from an empty build folder to GDS and sign-off (not clean, last steps lost with the machine); record and release runs
     - +47.1 (sign-off, SS)
     - 0
     - +19.9 (sign-off, FF)
     - 0
     - 0 router violations; drc, lvs and routing pass
     - 9,578.6
     - `Release 1.3 <2026-12-23-release-1-3.rst>`_
   * - release 1.3 build: clock raise
     - the same build
     - rounds 1 and 2 changed nothing; sign-off; record and release runs
     - +11.2 at 888.9 ps (sign-off, SS)
     - 0
     - +19.9 (sign-off, FF)
     - 0
     - no net routed; drc, lvs, routing and frozen pass
     - 9,578.6
     - `Release 1.3 <2026-12-23-release-1-3.rst>`_
   * - release 1.3 build: metal stepping 1
     - the same build
     - patch through 103 spares, route in three sessions, wire check, mask count, sign-off; record run (release run not seen to end)
     - +3.3 at 888.9 ps (sign-off, SS)
     - 0
     - +9.0 (sign-off, FF)
     - 0
     - 0 router violations; 2 held nets released; 13 mask layers changed; drc, lvs, routing, frozen, equiv and rtl pass
     - 9,578.6
     - `Release 1.3 <2026-12-23-release-1-3.rst>`_
