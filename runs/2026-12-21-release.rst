===========
Release 1.0
===========

The run at a837046 missed one item at sign-off, clock slew at TT on ``u_control.salu_field[0]`` (63.6 ps against 60 ps), a register 49 um from its leaf buffer whose leaf wire routed long and low (record "Clock leaves and the scan-input hold margin"). Commit 90141fd makes the leaf script split registers by distance from their leaf buffer as well as by estimated slew. This record covers the clean build of both revisions with that change, their sign-off, and the incremental route of the clock raise's round 2 (review R19), which was tested on the routed base of a837046.

Clean run at d3e91f6
====================

``make signoff`` from an empty build folder in a worktree at commit d3e91f6, whose design, constraints and flow are those of 90141fd. Stages ran at 8 threads and detailed routing at 14. During detailed routing the machine also ran the round 2 route test below at 4 threads, which is why that stage took 59 minutes against 31 at a837046.

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Figures
   * - synthesis to detailed placement
     - 11 min
     -
   * - clock tree
     - 13 min
     - 26 leaf buffers, worst register clock slew 100.2 to 37.5 ps (SS, estimate), no pin over 45 ps or 40 um from its leaf buffer; 4,388 hold cells
   * - global route
     - 9 min
     - setup +12.8 ps on the estimate, no overflow
   * - detailed route
     - 59 min
     - 0 violations, 31.1 GB peak
   * - final report, GDS
     - 7 min
     -
   * - clock raise (round 1), its final report and GDS
     - 8 min
     - no cell swapped: setup +13.4 ps and hold +3.0 ps at 888.9 ps on the flow's estimate
   * - sign-off of each revision, ``-j 6``
     - 23 and 22 min
     -

Both revisions pass every check that applies except one item each. Clock slew now passes, 26.3 ps worst at TT (``u_control.default_action[45]``) against 63.6 ps at a837046, so the pending rows for it matched nothing, and sign-off failed them with "nothing fails under the pending row ... remove the row". Commit dfb7c1c removes them. The clock raise's database again equals the base's byte for byte, and its ``frozen`` check stops as before (see below).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base at a837046
     - Base at d3e91f6
     - Clock raise at d3e91f6
   * - setup slack, SS
     - +48.4 ps
     - +49.3 ps
     - +13.4 ps (888.9 ps)
   * - hold slack, FF
     - +0.6 ps
     - +3.7 ps
     - +3.7 ps
   * - register clock slew, TT
     - 63.6 ps (1 pin over 60)
     - 26.3 ps
     - 26.3 ps
   * - port-register skew, SS
     - 32.4 ps
     - 32.2 ps (at most 46.3)
     - 32.2 ps (at most 44.4)
   * - placed cells
     - 80,992
     - 81,000
     - 81,000
   * - cell area
     - 9,490 um2
     - 9,490.6 um2
     - 9,490.6 um2
   * - utilization (sign-off)
     - 51.7%
     - 52.1%
     - 52.1%
   * - worst IR drop, VDD / VSS
     - 0.81% / 1.28%
     - 0.81% / 1.28%
     - 0.84% / 1.33%
   * - power on the workload
     - 97.9 mW
     - 97.9 mW
     - 99.8 mW

The worst hold path at FF is the same scan hop as at a837046, ``data_s2[47]`` into ``valid_s0`` (SI), now at +3.7 ps in both modes. The margin is thin for a block that the chip times flat, where hold inside a block can read a few ps worse than alone, and the integration notes say so.

The 26 leaf buffers held their purpose through routing. The worst pin moved from the configuration gate's tree to the ``default_action`` registers, and no pin of the small trees came near the limit:

::

    clocks slew/func/TT : 26.275 ps (at most 60), u_control.default_action[45]$_SDFFE_PP0P_/CLK; 0 of 6481 pins over
    clocks port_skew/func/SS/clk : 0.032206 ns (at most 0.046295), valid_s0$_SDFF_PP0_/CLK at 0.3708, mean 0.3386; 0 of 1047 port registers over
    ir drop/VSS : 1.2791 % (at most 2.5), 8.95 mV at macro_clock_buffer_346869 (168.21, 32.94)

.. image:: images/release1_routed.png

.. image:: images/release1_routed_congestion_rudy.png

Own targets and hand-off
------------------------

xcheck passed. The own targets passed with no target missed: 81,000 placed cells against at most 82,318, 0.40% SLVT, 51.7% routed utilization, and the clock raise's budget at 0.00% of area added, 0 of 81,011 base instances moved and 0.40% SLVT. targets-bad showed each own script failing on its bad input. ``make raise-route-check-bad``, which dfb7c1c adds to ``targets-bad``, ran on the same build and showed the wire check failing on its bad input (one untouched net's patches dropped, one touched net unrouted). ``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` ran on both revisions and passed.

The frozen check
----------------

Round 1 found setup and hold met at 888.9 ps and swapped no cell, so the clock raise's ``6_final.odb`` equals the base's byte for byte (``cmp``). Sign-off's ``frozen`` then stops with "frozen.start is the final layout itself", as it did at a837046 and again when run alone on that build with signoff 1.6d. Nothing can differ from the start when nothing changed, and the own ``eco_budget.tcl`` stands in. The item stays in the pending list as a ``tool:`` row.

Record and release runs
-----------------------

Commit dfb7c1c removes the two clock slew rows from ``signoff/pending``. At that commit, ``signoff run --record`` and ``signoff run --release`` ran on each revision's databases from the same build, from the repository, where the lock is compared.

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Clock raise
   * - ``--record``, ``-j 5``
     - ``SIGNOFF PASS``, 28 checks passed
     - ``SIGNOFF OPEN``, 28 checks passed, frozen open (the ``tool:`` row)
   * - ``--release``, ``-j 4``
     - ``SIGNOFF PASS``, 29 checks passed
     - ``SIGNOFF FAIL``, 29 checks passed, frozen failed (a release allows nothing open)

The record runs wrote their figures to ``runs/signoff.csv``.

Incremental route of round 2
============================

Round 2 of the clock raise (sizes and buffers) needs a detailed route on the routed database. Its earlier route rewrote every net's wire and dropped the minimum-area patches of the untouched nets (review R19). The probes on the round 2 database showed two causes. ``repair_timing`` destroys the wire of every net on a cell that it changes, also where it tries a move and then undoes it, so the script's own strip found nothing left to strip. And the detailed router has no incremental mode: on a routed block its first pass covers the whole core and writes every net back from its own model.

``flow/eco_route.tcl`` now holds every routed signal net as special wiring of the same net while the router runs. Its segments, vias and patches become special boxes, its guides are set aside and its wire is taken off the net. The router then sees those shapes as fixed and routes only the nets without a wire, and each held net gets its own wire and guides back afterwards. Untouched nets whose wire the resizer dropped get it back from the input database first. The access points that the base route stored are dropped before the route, because the router crashed on them (signal 11 in ``dbITerm::setAccessPoint``). ``flow/eco_route_check.tcl`` then compares every net with the base: each untouched net must have the same wire encoding, patches included, and each touched net must be routed. It fails on its bad input (``make raise-route-check-bad``, now part of ``targets-bad``), which drops one untouched net's patches and unroutes one resized buffer's output.

Test on the routed base of a837046
----------------------------------

At a837046 round 2 has nothing to do at its margins, so the test ran it with a hold margin of 18 ps and a setup margin of 30 ps, at 4 threads. Two attempts under a 14 GB memory cap, at 4 and 2 threads, were stopped by the cap half-way through the router's first pass. The third ran without a cap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - cells added, resized, Vt-swapped
     - 62 (``HB4xp67``), 18, 0
   * - base cells moved
     - 5
   * - nets routed again
     - 174 (and 3 one-pin nets); 8 untouched nets given back their wires
   * - nets held
     - 82,188
   * - detailed route
     - 24 min, 0 violations, 18.5 GB peak
   * - wire check
     - 82,303 nets compared; 0 untouched nets with other wires; patches 138,090 in the base, 138,150 after
   * - setup / hold at 888.9 ps, flow's estimate
     - +12.5 / +0.6 ps before, +14.4 / +13.8 ps after extraction

Sign-off of the result, with a scratch copy of the ``mau_eco`` configuration whose files name the test's databases, ended ``SIGNOFF OPEN`` with 28 checks passed. ``frozen`` passed (6 of 6 items), and so did ``routing``, ``drc``, ``lvs``, ``equiv``, ``rtl`` and ``slack``. The one open item was the a837046 base's clock slew pin, which that commit's pending list named. At sign-off the result had +14.4 ps of setup at SS and +13.8 ps of hold at FF, against +12.5 ps and +0.6 ps for round 1 alone, with 81,054 placed cells and 9,497.3 um2 of cell area (0.07% added).

::

    PASS  frozen       6 of 6 items passed, 251 s
    PASS  routing      6 of 6 items passed, 1046 s
    PASS  drc          3 of 3 items passed, 1898 s
    SIGNOFF OPEN mau_eco (not signed off): 28 passed; open: clocks; not applicable: lock, antenna, rebuilt, levels, faults

The route took as long as a full detailed route at 14 threads, because the router still reads the whole block and checks every region that holds a changed net. It is correct, not fast.

The clock raise is still built from round 1 alone, since round 2 finds nothing to repair within its margins at d3e91f6.

Round 2 in the clock raise, after the tag
========================================

The base leaves +3.7 ps of hold at FF, and the chip times the block flat, where hold inside a block can read a few ps worse than the block alone. Commit 753b130 therefore builds the clock raise from round 2 as well, with a hold margin of 18 ps over the SDC's 10 ps uncertainty. Round 1 is unchanged.

The trial ran ``make raise-round2`` with that margin at 8 threads on a copy of the d3e91f6 base and its round 1 result, then the raise's final report and GDS, in a scratch build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 1 alone (release 1.0)
     - Rounds 1 and 2
   * - cells added, resized, Vt-swapped, moved
     - none
     - 70 hold buffers, 0, 0, 0
   * - nets routed again
     - none
     - 137 (145 without a wire at the route, one-pin nets included); 10 untouched nets given back their wires
   * - detailed route
     -
     - 8 min at 8 threads, 0 violations, 15.0 GB peak
   * - wire check
     -
     - 82,311 nets compared, 0 untouched nets with other wires; patches 138,493 in the base, 138,555 after
   * - setup at SS, 888.9 ps (sign-off)
     - +13.4 ps
     - +13.4 ps
   * - hold at FF (sign-off)
     - +3.7 ps
     - +15.0 ps, now on ``data_s0[491]`` to ``data_s0[399]``
   * - placed cells, cell area
     - 81,000, 9,490.6 um2
     - 81,070, 9,497.7 um2 (0.08% added)
   * - own ECO budget
     - 0.00% area, 0 moved
     - 0.08% area, 0 of 81,011 moved, 70 added, 0.40% SLVT
   * - frozen
     - stops: the database equals the base's
     - passes, 6 of 6 items

A sign-off of the trial's database with a scratch copy of the ``mau_eco`` configuration ended ``SIGNOFF PASS`` with 29 checks. With the frozen row no longer needed, commit 753b130 empties ``signoff/pending``. On a build folder that holds the d3e91f6 base and the trial's clock raise, from the repository at 753b130, the raise's own targets passed, and the sign-off runs gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock raise with round 2
   * - ``--record``, ``-j 6``
     - ``SIGNOFF PASS``, 29 checks passed
   * - ``--release``, ``-j 6``
     - ``SIGNOFF PASS``, 30 checks passed

``make handoff-raise`` and ``make handoff-check-raise``, given the record run's parasitics, wrote and read back its views (81,081 instances in the netlist, 70 more than the base's). This revision has not been through ``make signoff`` from an empty build folder. Its round 2 ran in the trial's own worktree with the margin given on make's command line, from scripts that equal those of 753b130.

Not run or not checked
======================

* The base's own ECO stage (``make eco``, ``flow/eco_repair.tcl``) uses the same route and check. One trial on the d3e91f6 base with a 60 ps setup margin added 881 cells and left 1,778 nets to route, and was stopped in its detailed route at 23 GB, to keep memory for a sign-off run beside it. The stage has not finished since the change.
* The first attempt at the round 2 trial on the d3e91f6 base was killed by the kernel for lack of memory during its route, with two sign-off runs beside it. The second ran alone beside one.
* The route test shares the machine with other runs, so its time is a rough figure.
