==============================================
Clock leaves and the scan-input hold margin
==============================================

The routed base at 4140193 and its clock raise missed one item at sign-off: clock slew at TT, 104.6 ps against 60 ps on 7 of 6,481 register clock pins (record "Clock slew on the small trees, cell count, ring pins"). This record covers a fourth attempt on it, a split of the far leaves after the tree, the clean build and sign-off of both revisions at 5c41886 that met clock slew and missed hold on one scan input, the flow change for that miss, and the clean build at a837046 that followed.

Leaf buffers after the tree
===========================

The earlier attempts showed that the tree builder has no setting that reaches the small trees, that our own clusters ahead of it upset its latency balancing, and that the resizer's ``repair_clock_nets`` buffers the trunks as well and moves the port registers. The slow pins share one pattern: a leaf buffer of the H-tree drives a few registers 40 to 80 um away through one long wire. ``flow/clock_leaves.tcl`` therefore works on leaf nets alone, after the tree and the SRAM clock pins are in place and before the scan restitch and timing repair:

* every register clock pin (clock gates left out) over ``CLOCK_LEAF_SLEW`` = 45 ps at SS on the placement estimate marks its leaf net;
* on each marked leaf, farthest pin first, the pin and the leaf's other registers within ``CLOCK_LEAF_REACH`` = 15 um get a ``BUFx4_ASAP7_75t_L`` at their centre;
* that buffer's input is tried on the leaf net and on each tree net above it, up to three levels or the clock gate, and stays on the net that brings the group nearest its old arrival;
* the script stops the flow if a pin is still over the limit after three passes, or if a marked net drives anything but registers and the builder's dummy loads.

The 45 ps bar is well under the 60 ps limit because the placement estimate and the routed extraction disagree pin by pin: on the 4140193 base the estimate put ``u_control.default_action[34]`` at 58.5 ps and the extraction at 104.6 ps at TT, while it put ``valid_s0`` at 100.2 ps and the extraction at 65.6 ps.

Trial on the 4140193 placement
------------------------------

A scratch session at 4 threads ran the flow's tree and ``cts_repair.tcl`` up to the scan restitch on the placed database of the 4140193 build, then the script, and compared each register's slow-corner arrival before and after it (placement estimate).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Buffer fed from its own leaf
     - Buffer fed from the best net above
   * - buffers added
     - 0
     - 12
     - 12
   * - worst register clock slew (SS, estimate)
     - 100.2 ps
     - 48.8 ps (a clock gate; 44.3 ps at registers)
     - 44.5 ps at registers
   * - pins over 45 ps
     - 28
     - 0
     - 0
   * - arrival change of the 28 split registers
     -
     - +17.8 to +45.6 ps
     - -9.9 to +6.4 ps
   * - other registers moved by more than 2 ps
     -
     - none
     - 76, by +6 to +15 ps (the new load on the nets above)
   * - mean register arrival
     - 376.4 ps
     - 376.6 ps
     - 376.5 ps

Fed from its own leaf, each buffer adds its delay and the slow ramp at its input to the group's arrival, up to 45.6 ps at ``phv_out_valid``, a port register whose budget counts from the mean arrival. Fed from a net higher up, the groups keep their arrival within 10 ps, and 76 registers under those nets move by 6 to 15 ps; the timing repair that follows sees these arrivals, and sign-off's port-skew items judge the port registers among them. The flow uses the second form. The first run of the script stopped on the builder's dummy loads (``clkload*``), which hang on some leaves, and a second on a list of escaped register names given to ``get_pins`` at once; both are handled in the committed script.

Run from 5c41886
================

``make signoff`` from an empty build folder in a worktree at commit 5c41886, which adds ``clock_leaves.tcl`` to 4140193. Stages ran at 8 threads and detailed routing at 14. The own targets did not run: the make was stopped after both sign-offs, once they had shown the miss below, to free the machine for the next run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Figures
   * - synthesis, floorplan
     - 4 min
     - 66,484 cells
   * - placement
     - 14 min
     -
   * - clock tree
     - 16 min (10 of them in the leaf script's trials)
     - 12 leaf buffers, worst register clock slew 100.2 to 44.5 ps (SS, estimate); 4,385 hold cells
   * - global route
     - 11 min
     - 181 hold cells
   * - detailed route
     - 54 min
     - 0 violations
   * - final report, GDS
     - 6 min
     -
   * - clock raise (round 1), its final report and GDS
     - 16 min
     - 2 cells to SLVT; setup -6.7 to +6.9 ps at 888.9 ps (flow's estimate on the base's extraction)
   * - sign-off of each revision, ``-j 6``
     - 16 min each
     -

Both sign-offs ended ``SIGNOFF FAIL`` on the same two items, and every other check that applies passed (26 for the base, 27 for the clock raise, ``frozen`` among them):

* ``clocks``: clock slew now passes, 44.2 ps at TT against 60 ps, so the pending rows for it matched nothing and sign-off failed them (``nothing fails under the pending row``). They are removed at a837046.
* ``slack``: one hold path, ``scan_in[9]`` to its chain head ``u_action.action_s5[17]`` (SI), misses by 7.3 ps at FF and 3.3 ps at TT, in both modes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base, 925.9 ps
     - Clock raise, 888.9 ps
   * - setup slack, SS
     - +29.2 ps
     - +6.9 ps
   * - hold slack, FF
     - -7.3 ps (one path)
     - -7.3 ps (the same path)
   * - clock slew, TT
     - 44.2 ps
     - 44.2 ps
   * - port-register skew
     - 32.5 ps (at most 46.3)
     - 32.5 ps (at most 44.4)
   * - placed cells
     - 80,972
     - 80,972
   * - cell area
     - 9,488.6 um2
     -
   * - wire
     - 721,576 um
     -
   * - worst IR drop
     - 1.28%
     - 1.34%
   * - power on the workload
     - 97.9 mW
     - 99.8 mW

The hold miss
-------------

The flow read this path with margin at every stage. A scratch session on the same databases at FF, with the flow's constraints (which read this path 4.3 ps worse than sign-off's), gave:

.. list-table::
   :header-rows: 1

   * - Stage and wires
     - Port-to-head wire
     - Slew at SI
     - Input reference clock, head clock
     - Hold slack
   * - clock tree, placement estimate
     - 21.8 fF
     - 98 ps
     - 191.8, 219.6 ps
     - +25.2 ps
   * - global route, its estimate
     - 17.5 fF
     - 89 ps
     - 207.0, 225.6 ps
     - +26.7 ps
   * - routed, extracted
     - 9.3 fF
     - 50 ps
     - 178.0, 216.0 ps
     - -11.5 ps

Two gaps add up. The port-to-head wire was estimated at about twice its extracted capacitance, so its delay and the slew that sets the head's hold time read slow; and the head's clock, on the ``action_s5`` gate's tree, came out 19 ps later against the input budget's reference than either estimate had it. The flow's 20 ps hold margin covered neither. A Vt swap on the routed database would not reach it: the port buffer and the head flop both in RVT took the path from -11.5 to -4.0 ps at FF in the flow's constraints, about +0.3 ps in sign-off's, and no cell else lies on the path. A delay cell needs an incremental route, which is still open (review R19).

The fix is in the flow's constraints (a flow-only file; sign-off's constraints are unchanged): the 16 scan inputs may change 40 ps before the mean arrival in ``flow/flow.sdc``, so hold repair keeps these paths 40 ps above its margin. The vector and ring inputs keep the flow's usual margin: their registers sit at the pins and within 5% of the period of the mean arrival by the port-skew limit. On the 5c41886 placement, a scratch run of the tree and global-route stages with this constraint found 5,383 hold endpoints after the tree and added 4,396 hold cells, against 5,378 and 4,385 without it. At global route, on its estimate at FF, the 16 scan inputs then read +20.9 to +71.2 ps against the flow's constraint, so +60.9 to +111.2 ps against sign-off's; ``scan_in[9]`` read +69.4 ps there, against +26.7 ps before. The extracted figures come from the next run.

Run from a837046
================

``make signoff`` from an empty build folder in a worktree at commit a837046, which adds the scan-input margin and the emptied pending list to 5c41886. Nothing else ran beside it until its base GDS was written, and the stages took about half their earlier time: synthesis to placement 11 min, clock tree 9.5 min, global route 5.9 min, detailed route 30.8 min (14 threads, 0 violations), final report 2.9 min. The clock raise's round 1 found nothing to swap: the flow read +12.5 ps of setup at 888.9 ps on the base's extraction, so the raise is the base with its new constraints.

The base ended ``SIGNOFF FAIL`` with 27 checks passing and one failing, ``clocks``, on a single register clock pin:

* ``slew/func/TT`` and ``slew/shift/TT``: 63.6 ps against 60 ps at ``u_control.salu_field[0]``. It is the pin that was worst at 5c41886 too, at 44.2 ps. It sits 49 um from its leaf buffer on the configuration gate's tree, and its estimated slew, 41.0 ps at SS, was under the script's 45 ps bar, so it was not split. Its leaf net routed 108 um long here, 20 um on M3 and 38.5 um on M4, against 89 um at 5c41886, mostly on M4 to M6. The hold cells that the scan-input margin added changed the detailed route around it.
* The hold miss is gone: the worst hold path is now a scan hop into ``valid_s0`` (+0.6 ps at FF), and ``scan_in[9]`` to its head has 37.7 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, base)
     - 4140193
     - 5c41886
     - a837046
   * - setup slack, SS
     - +37.1 ps
     - +29.2 ps
     - +48.4 ps
   * - hold slack, FF
     - +8.5 ps
     - -7.3 ps
     - +0.6 ps
   * - clock slew, TT
     - 104.6 ps on 7 pins
     - 44.2 ps
     - 63.6 ps on 1 pin
   * - port-register skew, SS
     - 28.7 ps
     - 32.5 ps
     - 32.4 ps
   * - placed cells
     - 80,980 (own count)
     - 80,972
     - 80,992
   * - cell area
     - 9,488 um2
     - 9,489 um2
     - 9,490 um2
   * - wire
     - 721,345 um
     - 721,576 um
     - 721,731 um
   * - worst IR drop (VSS)
     - 1.28%
     - 1.28%
     - 1.28%
   * - power on the workload
     - 97.8 mW
     - 97.9 mW
     - 97.9 mW

A Vt swap of the leaf buffer on the routed database does not reach the limit: in a scratch session at TT on the flow's extraction, ``BUFx12`` in SLVT read 62.5 ps at the pin, and only a ``BUFx24`` in SLVT, a larger cell, read 59.9 ps.

Next attempt: distance as well
------------------------------

The estimate cannot tell a 49 um leaf wire that routes at 44 ps from one that routes at 64 ps, so the leaf script now also splits by distance from the leaf buffer. On the 4140193 placement (the same as at 5c41886 and a837046), 158 register clock pins sit over 30 um from their leaf buffer, 68 over 40 um and 31 over 45 um, all on the small trees. Trials of the script in the scratch session above, on that placement:

.. list-table::
   :header-rows: 1

   * - Setting
     - Buffers
     - Worst register clock slew (SS, estimate)
     - Split registers' arrival change
     - Other registers moved by more than 2 ps
   * - 45 ps only, feed from up to 3 nets above, group's arrival alone (the flow at a837046)
     - 12
     - 44.5 ps
     - -9.9 to +6.4 ps
     - 76, by up to 15 ps
   * - 45 ps or 40 um, the same feed choice
     - 26
     - 37.5 ps
     - -9.9 to +38.8 ps
     - 121, by up to 55.2 ps
   * - 45 ps or 40 um, feed from the leaf or the net above it, weighing every register's change
     - 26
     - 37.5 ps
     - -9.9 to +10.1 ps
     - 119, by up to 15.0 ps

In the second trial one group's buffer was fed from the root net of the ``access_clk`` tree and moved 39 registers of that tree by up to 55 ps. The flow now uses the third setting (``CLOCK_LEAF_LENGTH`` = 40, ``CLOCK_LEAF_LEVELS`` = 2), which splits ``u_control.salu_field[0]`` too (13.4 ps on the estimate) and took 7 minutes in the trial. A scratch run of the flow's tree and global-route stages at 90141fd, 8 threads, on the same placement then added the 26 leaf buffers and 4,388 hold cells after the tree (11.8 min for the stage), and at global route reached +12.8 ps of setup on its estimate with 178 hold cells and no overflow, against +10.7 ps, 188 cells and no overflow at a837046. It has not yet run through detailed routing and sign-off.

The own targets of the same ``make signoff`` passed with no target missed: 80,992 placed cells against at most 82,318, 0.43% SLVT, 51.7% routed utilization, port-register skew 32.5 ps at SS against the own 44 ps, and all 16 scan chains (6,469 flip-flops) shifting correctly. xcheck passed, and targets-bad showed each own script failing on its bad input. The clock raise's own budget read 0.00% of area added, 0 of 81,003 base instances moved and 0.43% SLVT.

The clock raise ended ``SIGNOFF FAIL`` with 27 checks passing: ``clocks`` on the same pin, and ``frozen``, which stopped with "frozen.start is the final layout itself". Round 1 swapped nothing, so the revision's database is the base's byte for byte (``cmp`` of the two ``6_final.odb``). The check serves an ECO that changed something and cannot judge one that changed nothing, so it stands in the pending list as a ``tool:`` row, with the own ``eco_budget.tcl`` in its place. Its other figures at 888.9 ps: setup +12.5 ps at SS, hold +0.6 ps at FF, port-register skew 32.4 ps against 44.4 ps, IR drop 0.84% and 1.34%, power 99.8 mW on the workload.

``make handoff handoff-check handoff-check-bad`` then ran in the same worktree on these databases and passed, the abstracts with ``clk`` and ``ring_clk`` marked ``USE CLOCK``. ``signoff run --record`` followed for each revision from the repository (``runs/signoff.csv``), with the lock compared and passing. The base's run started before the clock slew row was back in the pending list and ended ``SIGNOFF FAIL`` on that pin alone; the clock raise's read the list with both rows and ended ``SIGNOFF OPEN``, 27 checks passing, open: frozen and clocks. ``signoff run --release`` then ended ``SIGNOFF FAIL`` on each revision, since a release allows nothing open: the base on the clock slew pin (28 checks passed), the clock raise on that pin and on the frozen check (28 passed).
