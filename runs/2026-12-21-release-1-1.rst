===========
Release 1.1
===========

Release 1.0 shipped a clock raise whose database equalled the base's, since round 1 found nothing to swap. Commit 753b130 builds the clock raise from round 2 as well, with hold buffers aimed 18 ps above the hold uncertainty (record "Release 1.0", section Round 2 in the clock raise, after the tag). That revision had only been built in a scratch folder. This record covers its build from an empty build folder, the sign-off of both revisions, and a first complete run of the base's ECO stage.

Clean run at a49ed17
====================

``make signoff`` from an empty build folder in a worktree at commit a49ed17. The base's design, constraints and flow are those of commit 90141fd, so the base is release 1.0's. Stages ran at 8 threads and detailed routing at 14.

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Figures
   * - synthesis to detailed placement
     - 12 min
     -
   * - clock tree
     - 21 min
     - 26 leaf buffers, worst register clock slew 37.5 ps (SS, estimate)
   * - global route
     - 10 min
     - no overflow
   * - detailed route
     - 44 min
     - 0 violations, 32.5 GB peak
   * - final report, GDS
     - 5 min
     -
   * - clock raise: round 1, round 2, its route, final report and GDS
     - 1, 2, 9 and 8 min
     - round 1 swapped nothing; round 2 added 70 delay cells and moved no cell; 137 nets routed again, 0 violations, wire check PASS
   * - sign-off of the base, ``-j 6``
     - 22 min
     - ``SIGNOFF PASS``, 28 checks passed
   * - sign-off of the clock raise, ``-j 6``
     - killed at 7 min
     - see below

Each result that was compared is byte for byte the same as in the earlier builds: the base's ``1_synth.v``, ``3_place``, ``4_cts``, ``5_1_grt``, ``5_2_route``, ``5_route``, ``6_1_fill`` and ``6_final.odb`` equal those of d3e91f6 (release 1.0), and the clock raise's ``raise_1_vt``, ``raise_2_placed``, ``raise_2_size`` and ``6_final.odb`` equal those of the scratch trial of round 2. The GDS files differ only in 948 bytes each, the time stamps of their cells, at the same file size. The figures below are therefore the same as release 1.0's for the base and the same as the trial's for the clock raise.

The clock raise's sign-off inside ``make signoff`` was killed by the kernel's out-of-memory killer after 7 minutes, at lvs. At that time the machine also ran a trial of the base's ECO stage (20 GB, see below) and, by a fault in a launcher script, the two ``--record`` runs, so four large jobs shared 47 GB. The base's ``--record`` run died the same way. The clock raise's ``--record`` run, which ran through at the same time, and its ``--release`` run later are complete sign-offs of the same database and stand in for it. ``make signoff`` itself therefore ended with an error, and the rest of it ran: xcheck passed, the own targets passed with no target missed, and targets-bad showed every own script failing on its bad input.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base
     - Clock raise
   * - setup slack, SS
     - +49.3 ps (925.9 ps)
     - +13.4 ps (888.9 ps)
   * - hold slack, SS / TT / FF
     - +27.4 / +18.5 / +3.7 ps
     - +41.6 / +25.6 / +15.0 ps
   * - register clock slew, TT
     - 26.3 ps
     - 26.3 ps
   * - port-register skew, SS
     - 32.2 ps (at most 46.3)
     - 32.2 ps (at most 44.4)
   * - placed cells
     - 81,000
     - 81,070
   * - cell area
     - 9,490.6 um2
     - 9,497.7 um2
   * - worst IR drop, VDD / VSS
     - 0.81% / 1.28%
     - 0.84% / 1.33%
   * - power on the workload
     - 97.9 mW
     - 99.8 mW

::

    TARGET raise_cell_area_added 0.08% <=2% PASS 9497.7 um2 against 9490.6 um2 of standard cells in the base, fill and taps left out
    TARGET raise_instances_moved 0.00% <=5% PASS 0 moved and 0 removed of 81011 base instances, fill and taps left out; 70 added
    TARGET raise_slvt_share 0.40% <=28% PASS 323 of 80936 cells end in _SL (fill, taps and 134 ties left out)
    WIRES 82311 nets compared with the base, 137 touched (67 of them with other wires)
    WIRES 0 untouched nets with other wires:
    PASS  frozen       6 of 6 items passed, 257 s

The layout picture of the base is that of release 1.0, since the database is the same.

.. image:: images/release1_routed.png

Record, release and hand-off
----------------------------

From the repository, with the build folder pointing at this build, ``signoff run --record`` and ``--release`` ran on each revision at ``-j 6``, at most two at a time after the failure above. The base's runs started with commit 1a9a1bf's ECO-stage change still in the working tree, and that change touches no file that sign-off reads.

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Clock raise
   * - ``--record``
     - ``SIGNOFF PASS``, 28 checks passed
     - ``SIGNOFF PASS``, 29 checks passed
   * - ``--release``
     - ``SIGNOFF PASS``, 29 checks passed
     - ``SIGNOFF PASS``, 30 checks passed

The record runs wrote their figures to ``runs/signoff.csv``, where they equal the rows already there (release 1.0's for the base, the trial's for the clock raise). ``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` ran on this build at a49ed17 and passed. ``make raise-targets`` at commit 1a9a1bf, with the scan shift simulation of the clock raise's netlist that b60ba90 adds, ran on this build and passed::

    TARGET raise_scan_shift 16/16 all PASS 6469 flops shifted at 10 ns with scan_mode and scan_en at 1 (build 126 s, run 0 s)

Base ECO stage
==============

``make eco`` repairs the routed base with sign-off's parasitics and routes the changed nets incrementally, into the flow variant ``eco``. It had not finished a run since its route was changed. Two trials on the d3e91f6 base (the same database as this build's) showed why.

The stage's port-buffer step took every input's hold delay cell (``HB4xp67``, placed right behind most inputs by the base's hold repair) for a missing port buffer and put a ``BUFx2`` in front of about 1,100 ports. The route of those nets then ran in the same session as the timing data, and reached the 21 GB memory cap that the trials ran under, both times in the router's first pass::

    Memory cgroup out of memory: Killed process 20279 (openroad.bin) total-vm:22895812kB, anon-rss:21972204kB

Commit 1a9a1bf finds buffers by their Liberty function, frees the delay cells for hold repair as round 2 of the clock raise does (``flow/hold_cells.tcl``), and routes in a session of its own (``flow/eco_route_run.tcl``). The third trial, at 6 threads with sign-off's parasitics, ran to GDS in 23 minutes.

.. list-table::
   :header-rows: 1

   * - Figure (flow's timing)
     - Base
     - After the ECO stage
   * - setup WNS
     - +49.3 ps
     - +26.5 ps (extracted after the route)
   * - hold WNS, FF
     - -2.4 ps (2 endpoints)
     - +12.2 ps (extracted after the route)
   * - cells added, moved
     -
     - 284 (274 ``HB4xp67``, 8 ``HB1xp67``, 2 ``BUFx2``), 0; cell area 9,490.6 to 9,519.2 um2 (+0.30%)
   * - nets routed again
     -
     - 558 in 13 minutes, 0 violations; wire check PASS, 0 untouched nets changed

The stage times hold with the flow's SDC, which lets the scan inputs change 40 ps before the mean clock arrival (the specification's budget allows 0 ps) to keep those paths clear of the estimate's error. There the base reads -2.4 ps at FF, on the paths from ``scan_in[9]`` and one other scan input to their chain heads, where sign-off reads +3.7 ps on another path. With the stage's hold margin of 20 ps, hold repair buffered 272 endpoints, four times what round 2 of the clock raise buffered at 18 ps with the specification's budgets. The flow's own extraction after the route counts 2 slew violations. The result was not signed off, since no sign-off configuration names the variant, and it is not a deliverable. The base ships as release 1.0 built it.
