========================
Release 1.2, clean build
========================

The build of record "Release 1.2" signed off both revisions, but it resumed three times in the base's ECO stage while the route's retry was fixed, and its sign-offs ran from later commits. Release 1.2 needs one ``make signoff`` of one commit from an empty build folder. This record covers that build, of commit dbab2f5, and the runs made on it. Release 1.2 is commit dbab2f5.

Build
=====

The repository was cloned at dbab2f5 into a new folder, with ``build`` a link to an empty folder. ``make signoff`` ran there from 02:56:15 to 05:31:23 (2 h 35 min) with nothing else large beside it, and ended with exit status 0. Its largest step was the base's detailed route, at 32.5 GB.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Outcome
   * - synthesis, floorplan, placement
     - 03:06:08
     - ``3_place.odb``
   * - clock tree, with leaf buffers and scan chains in tree order
     - 03:20:03
     - 13 min 49 s
   * - global route
     - 03:25:51
     - no overflow
   * - detailed route (14 threads)
     - 03:57:06
     - 31 min 13 s, 0 violations
   * - routed base: final report, GDS
     - 04:00:49
     -
   * - sign-off's extraction of the routed base (``--only parasitics``)
     - 04:02:17
     - ``PASS``, 87 s
   * - base's ECO stage: repair
     - 04:03:37
     - before, on sign-off's extraction: setup +52.4 ps, hold +5.5 ps at FF. 290 cells added (281 ``HB4xp67``, 4 ``HB1xp67``, 5 ``BUFx2``), none removed, resized or moved; 569 nets to route again
   * - base's ECO stage: route, retry, wire check
     - 04:15:51
     - first session 2 violations (635 s); ``hold51792`` and ``hold51686`` moved clear of them, the wires of ``_001233_`` and ``net50308`` given back; second session 0 violations (53 s); after the route setup +52.4 ps and hold +14.6 ps on the flow's extraction; wire check ``PASS``
   * - delivered base: final report, GDS
     - 04:20:51
     -
   * - clock raise: rounds 1 and 2, route, wire check, GDS
     - 04:29:45
     - round 1 swapped nothing; round 2 added 3 delay cells; 6 nets routed again (69 s, 0 violations); setup +16.5 ps at 888.9 ps and hold +19.4 ps on the flow's extraction; wire check ``PASS``
   * - ``signoff run signoff/mau.toml``
     - 04:44:30
     - ``SIGNOFF PASS mau: 28 passed``
   * - ``signoff run signoff/mau_eco.toml``
     - 04:59:33
     - ``SIGNOFF PASS mau_eco: 29 passed``, ``frozen`` among them against the delivered base
   * - ``make xcheck``
     - 04:59:57
     - ``XCHECK PASS`` (core first and ring first)
   * - ``make targets``
     - 05:03:22
     - ``PASS no target missed``: 81,291 placed cells, ``dead_cells`` 0 (428 dummy loads apart), port-register skew on ``clk`` 24.4 ps at SS and 15.0 ps at FF over 1,047 registers, scan shift 16 of 16 chains (6,469 flip-flops) in both revisions, the clock raise's ECO budget
   * - ``make targets-bad``
     - 05:10:53
     - every script failed on its bad input
   * - ``make flat``, ``make flat-bad``
     - 05:29:15
     - ``FLAT PASS`` on both revisions; the bad input ``FLAT FAIL`` with ``FAIL base FF func skew +80 across_vector hold -14.81 ps at stage_b/data_s0[154]$_DFF_P_/D``
   * - ``make mutant-proof``, ``make mutant-proof-bad``
     - 05:31:23
     - both proofs ``PASS`` by k-induction; both bad inputs ``FAIL`` as expected

The plain sign-off runs inside ``make signoff`` found no lock to compare from the clone's folder, so ``lock`` was not applicable there; the ``--record`` and ``--release`` runs below compared it. Their ``record`` check compared every figure with ``runs/signoff.csv`` and passed (19 of 19).

The build repeats the build of record "Release 1.2" exactly. The synthesis netlist, ``3_place.odb``, ``4_cts.odb``, the routed base's ``6_final.odb``, the delivered base's ``6_final.odb`` and ``6_final.v``, and the clock raise's ``6_final.odb`` are byte for byte the same (the GDS files differ in the date in their header). Every sign-off figure of both revisions equals that of the record runs on that build, apart from the simulators' run times. The figures in the README and in *Jacana-MAU Releases* therefore stand as that record gives them, and this build is their source for release 1.2.

The layout pictures of the delivered base are those of the record "Release 1.2" (``runs/images/release12_routed.png`` and ``release12_routed_congestion_rudy.png``), since the layout is the same.

Flat timing
===========

``make flat`` timed both revisions in 16 min beside each other (4 threads each) and gave the figures of the record "Release 1.2": hold inside a stage at FF +14.61 ps (base) and +19.43 ps (clock raise), alone and flat alike; across the boundary at FF +25.19 ps at +40 ps of skew; setup across at SS +90.10 ps (base) and +54.20 ps (clock raise) at -40 ps of skew, both on the scan hop.

Record and release runs
=======================

After ``make signoff``, ``make final-images`` wrote the layout pictures, and ``signoff run --record`` of both revisions ran side by side from the clone at dbab2f5 on the same build (05:31 to 05:46), with the lock compared and passing: ``SIGNOFF PASS mau: 28 passed`` and ``SIGNOFF PASS mau_eco: 29 passed``. Both wrote their figures to ``runs/signoff.csv``, which came out unchanged. ``signoff run --release`` of the base then ran beside the hand-off (05:46 to 06:02) and ended ``SIGNOFF PASS mau: 29 passed``. The clock raise's ``--release`` run, started beside them, was killed for lack of memory at 05:53, after seven of its checks had passed (three large jobs side by side; the process killed held 12 GB). It ran again alone from 06:14 to 06:29 and ended ``SIGNOFF PASS mau_eco: 30 passed``, ``frozen`` among them, with the lock compared and passing.

Hand-off
========

``make handoff`` wrote both revisions' views from the delivered databases and this build's own sign-off extraction, and ``make handoff-check`` read them back (05:46 to 06:04): 24 ``PASS`` lines and no ``FAIL`` in each revision's ``readback.txt``, the written SDC read in a session with a tmpfs over the sign-off installation. The SPEF read-back reports 428 unannotated drivers in each corner, the tree builder's dummy loads alone. ``make handoff-check-bad`` failed its bad input with one ``FAIL`` line: ``FAIL: func mode at SS, ports: 1 of 2360 setup and hold slacks differ, by up to 10.000 ps (scan_out[15] setup 2830.209/2820.209 ps)``. The three targets ended with exit status 0 at 06:14.

Port registers on ``ring_clk``
==============================

Sign-off and ``clocks.tcl`` count 116 port registers on ``ring_clk`` in release 1.2, against 118 in release 1.1. The port registers were listed on both releases' routed bases (``base/6_final.odb`` of the release 1.1 build and of this release's record build) by tracing from the ports as ``clocks.tcl`` does, and the lists compared. They differ in scan chain ends alone. The count takes in each chain's first and last flip-flops, and ``flow/scan_restitch.tcl`` stitches the chains after the clock tree with their ends among the flip-flops within 3 ps of the mean arrival, so a changed tree can change the ends. In release 1.1 the ``ring_clk`` chain began at ``u_ring.request_address[11]`` and ended at ``u_ring.request_address[7]``, which face no other port. On the 1.2 tree it begins at ``u_ring.ring_out_valid`` and ends at ``u_ring.word_valid``, which face ``ring_out_valid`` and ``ring_in_valid`` anyway, so two fewer registers count. One ``clk`` chain begins at ``u_execute.vector_out[188]`` in place of ``[190]``, which leaves that count at 1,047. No register left the design.

Not run or not checked
======================

* The clean build ran in a clone on this machine, not on a new machine; the tools were those installed here.
* TT was not timed flat; the flat analysis is the project's own model, not a sign-off check.
* The surviving mutant stays listed (review R29).
