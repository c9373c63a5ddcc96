==============================
Jacana-MAU Integration Notes
==============================

Jacana-MAU is one match-action stage, placed 192 times on the chip, twelve ingress and twelve egress stages in each of eight pipes. The stages of a pipe abut west to east, so ``phv_out`` of one stage meets ``phv_in`` of the next without routing. Software reaches the stages over a register ring on ``ring_clk``, which the chip wires from stage to stage along their south edges. Three revisions are delivered. The base runs at 1.08 GHz. The clock raise runs at 1.125 GHz and keeps the outline, pins, power grid and clock tree of the base. Its ECO may change only cell sizes, Vt and buffers. Metal stepping 1 adds the signed MIN and MAX opcodes (``SMIN``, ``SMAX``) to the clock raise through spare cells of the base, in wires and vias alone, and also runs at 1.125 GHz.

The base is delivered after its ECO stage, which repairs hold on the routed base against sign-off's budgets and extraction and keeps every wire that it does not touch. The figures on this page come from the build of run record "Release 1.3": ``make signoff`` in a new clone with an empty build folder at commit 75cd08b, which was brought forward to later commits while it ran, each time before any stage read a changed file. That build signed off all three revisions but did not end clean, and its flat timing slacks and part of its hand-off read-back were lost with its machine; where this page gives older figures for those, it says so. The sign-off figures are those of the sign-off runs inside that ``make signoff``. Where a figure comes from elsewhere, the text next to it says so. The SRAM and regfile timing views are typical only, and their power is the kit's Liberty with the specification's assumed figures, so the timing, power and IR figures that involve the macros are estimates.

All three revisions sign off on that build. The sign-off runs of ``make signoff`` ended ``SIGNOFF PASS`` with 29 checks for the base and 30 each for the clock raise and metal stepping 1, and the ``--record`` runs on the same databases ended ``SIGNOFF PASS`` with 28, 29 and 29 checks and the same figures. The project's own targets of the three revisions (cell count, spare cells, cells that drive nothing, the clock raise's ECO budget, clock arrival and port-register skew, scan shift simulation) passed with no target missed. Release 1.3 is not marked yet. *Jacana-MAU Releases* lists the releases by commit.

The base's ECO stage added 337 cells (326 delay cells and 11 buffers for slew) and moved no cell of the routed base. Its repair added 317 of them. The route of those left -2.2 ps of hold at FF on one SRAM write enable, so the stage's hold pass added the other 20 on the extraction of that route. Only the 643 nets on the new cells were routed again. The clock raise is the delivered base after two ECO rounds, which found nothing to change on this build. Round 1 (Vt swaps) found setup met at 888.9 ps (+11.2 ps) and swapped no cell. Round 2 found hold above its aim of 18 ps (+19.9 ps), added no cell and routed no net, so the clock raise is the delivered base in content. Metal stepping 1 is the clock raise with 103 spare cells put to use and 263 nets routed again (see `Spare cells and metal fixes`_). The pins, power grid, clock tree and scan chains are therefore the same in all three revisions. Where revisions share a figure, it is given once.

Outline and pins
================

The die is 226.422 x 174.960 um, and the core is inset by 1.08 um on all sides. Stages abut at a pitch of 226.422 um. Each signal pin is a 0.240 x 0.024 um shape that touches the die edge and sits on a routing track of 0.048 um pitch, so neighbouring pins are 0.288 um or 0.336 um apart. The positions below are pin centres in block coordinates, placed by ``flow/pins.tcl`` and read from the DEF of the routed database (``6_final.def``). They are the same in all three revisions and as in the earlier runs, and a sample of them agrees with the delivered LEF, which gives the exact shapes.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``phv_in_data``, ``phv_in_valid``
     - west
     - M4
     - y = 2.076 (bit 0) to 172.524 (bit 511), valid at 172.860
   * - ``phv_out_data``, ``phv_out_valid``
     - east
     - M4
     - the same heights as ``phv_in``
   * - ``ring_in_*``
     - south
     - M5
     - x = 2.220 to 19.836
   * - ``ring_rst_n``, ``ring_clk``, ``scan_in[15]``, ``scan_out[15]``
     - south
     - M5
     - x = 20.124, 20.412, 20.748 and 21.036
   * - ``ring_out_*``
     - south
     - M5
     - x = 21.372 to 38.940
   * - ``scan_mode``, ``rst_n``, ``clk``, ``scan_en``
     - south
     - M5
     - x = 116.988, 117.948, 118.956 and 119.964
   * - ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
     - south
     - M5
     - x = 61.164 to 223.020, see `Scan`_
   * - ``VDD``, ``VSS``
     - top
     - M9
     - straps over the whole core, see `Power`_

Vector bit order
----------------

Bit n of ``phv_in_data`` and bit n of ``phv_out_data`` are at the same height, so abutted stages meet bit for bit. Bit 0 is the lowest, each higher bit lies above the one before, and the valid bit is above bit 511. The average pitch is 0.3336 um (485 steps of 0.336 um and 26 of 0.288 um). For example, ``phv_in_data[255]`` and ``phv_out_data[255]`` are both at y = 87.132 um. Container k is bits 32k to 32k + 31.

.. list-table::
   :header-rows: 1

   * - Container
     - Lowest bit, y (um)
     - Highest bit, y (um)
   * - 0
     - 2.076
     - 12.444
   * - 1
     - 12.732
     - 23.100
   * - 2
     - 23.436
     - 33.756
   * - 3
     - 34.092
     - 44.460
   * - 4
     - 44.796
     - 55.116
   * - 5
     - 55.452
     - 65.820
   * - 6
     - 66.108
     - 76.476
   * - 7
     - 76.812
     - 87.132
   * - 8
     - 87.468
     - 97.836
   * - 9
     - 98.172
     - 108.492
   * - 10
     - 108.828
     - 119.148
   * - 11
     - 119.484
     - 129.852
   * - 12
     - 130.188
     - 140.508
   * - 13
     - 140.844
     - 151.212
   * - 14
     - 151.548
     - 161.868
   * - 15
     - 162.204
     - 172.524

Ring pins
---------

The 58 ring bits run west to east in the order ``valid``, ``kind``, ``hop``, ``addr``, ``data``, ``status``, first for ``ring_in`` and then for ``ring_out``. Inside each field the bits run from bit 0 upward, and ``flow/pins.tcl`` places them by sorted name. The floorplan check (``scripts/check_floorplan.tcl``) checks that every vector and ring bus runs from bit 0 upward along its edge. Because ``ring_out`` and ``ring_in`` share one order, the chip route from one stage's ``ring_out`` to the next stage's ``ring_in`` is a bus with no crossings. The fields lie as follows, from the routed database.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - ``ring_in``, x (um)
     - ``ring_out``, x (um)
   * - ``valid``
     - 1
     - 2.220
     - 21.372
   * - ``kind``
     - 2
     - 2.556 to 2.844
     - 21.660 to 21.996
   * - ``hop``
     - 5
     - 3.180 to 4.380
     - 22.284 to 23.532
   * - ``addr``
     - 16
     - 4.716 to 9.324
     - 23.820 to 28.476
   * - ``data``
     - 32
     - 9.660 to 19.212
     - 28.764 to 38.316
   * - ``status``
     - 2
     - 19.500 to 19.836
     - 38.652 to 38.940

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Requirement
   * - ``clk``
     - 1.08 GHz (925.9 ps) in the base, 1.125 GHz (888.9 ps) in the clock raise, 10 ns in scan shift
   * - ``ring_clk``
     - 200 MHz, asynchronous to ``clk``, 10 ns in scan shift. In functional use, ``clk`` runs at least twice and at most 16 times as fast as ``ring_clk``
   * - ``rst_n``, ``ring_rst_n``
     - Active low. Each may assert asynchronously and is released through a synchronizer inside the block. Either may be asserted alone
   * - ``scan_mode``, ``scan_en``
     - Both 0 in functional use and both 1 during shift

Clock insertion delay
---------------------

The block's tree is built to its clock pins. The table gives the mean clock arrival at the registers, counted from the clock pin on extracted wires, as sign-off measures it. The earliest and the latest clock pin come from the project's ``clocks.tcl`` (``make targets``) on the same database, which runs at SS and FF only. For ``clk`` that range takes in the clock pins of the 11 macros, and the earliest macro sets its lower end. The shift mode has the same arrivals. The clock raise is the delivered base in content, so the table holds for it as well. Metal stepping 1 keeps the tree. On ``clk`` its arrivals are within 0.1 ps of these. On ``ring_clk`` they are 0.7 to 1.3 ps later, with a mean of 188.0 ps at SS, 134.9 ps at TT and 105.3 ps at FF, and a range of 174.1 to 195.4 ps at SS and 97.0 to 110.0 ps at FF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ps)
     - Earliest to latest (ps)
   * - ``clk``
     - SS
     - 337.8
     - 275.5 to 382.6
   * - ``clk``
     - TT
     - 246.4
     - not measured
   * - ``clk``
     - FF
     - 195.5
     - 157.1 to 217.1
   * - ``ring_clk``
     - SS
     - 186.7
     - 173.4 to 193.5
   * - ``ring_clk``
     - TT
     - 134.0
     - not measured
   * - ``ring_clk``
     - FF
     - 104.6
     - 96.7 to 109.0

The registers at the ports are close to the mean. Sign-off puts the 1,050 port registers on ``clk`` within 26.0 ps of it at SS, 18.0 ps at TT and 13.5 ps at FF, against the specification's 5% of the period (46.3 ps in the base, 44.4 ps in the clock raise). The farthest is ``data_s0[230]`` at all three corners. The 118 port registers on ``ring_clk`` are within 6.9 ps at SS. Metal stepping 1 has the same port registers, within 26.1 ps on ``clk`` and 7.4 ps on ``ring_clk`` at SS. The chip's tree must bring ``clk`` to neighbouring stages within 40 ps of each other, because each stage's port budgets count from its mean arrival (see `Timing between abutted stages`_).

Slack and hold margin
---------------------

Sign-off times both modes at SS, TT and FF on extracted wires. Setup at SS has +47.1 ps of slack in the base and +11.2 ps in the clock raise, in both worst from the instruction register (``u_action.instruction_s5[148]``) into an operand register of slot 9 (``u_execute.gen_slot[9].gen_alu.operand_a_s6[25]``). Metal stepping 1 has +3.3 ps, on a path of the same kind into slot 1 (``u_action.instruction_s5[16]`` to ``u_execute.gen_slot[1].gen_alu.operand_a_s6[31]``). The table gives the worst hold slack, which is the same in both modes.

.. list-table::
   :header-rows: 1

   * - Corner
     - Base (ps)
     - Clock raise (ps)
     - Metal stepping 1 (ps)
   * - SS
     - +46.9
     - +46.9
     - +26.3
   * - TT
     - +30.2
     - +30.2
     - +16.3
   * - FF
     - +19.9
     - +19.9
     - +9.0

The hold figures above are the block's alone. The chip times the stages flat, so the base keeps a margin for that. Its ECO stage repairs hold to 20 ps against sign-off's budgets on sign-off's own extraction, and where the extracted route falls under 10 ps it runs a hold pass on that route. This leaves +19.9 ps at FF, from ``u_control.u_table_engine.staging_action[18]`` into the write data of action bank 3 (``u_action.gen_way[3].u_action_bank.u_ram/wd_in[18]``). The clock raise's round 2 found no path under its aim of 18 ps and added nothing. Metal stepping 1 adds paths from flip-flop to flip-flop with no gate between them, since each slot's cycle 5 spare flip-flop drives its cycle 6 one directly. The worst of these sets the stepping's hold slack at every corner, +9.0 ps at FF (``spare_decode10_dffhqnx1_0`` to ``spare_operand8_dffhqnx1_0``). This meets sign-off's limit but not the base's own margin of 10 ps. A stepping can add delay there only through spare cells. The next section gives what flat timing costs.

Timing between abutted stages
-----------------------------

``make flat`` times two abutted copies of a revision in OpenSTA as the chip would see them: stage A's ``phv_out``, ``ring_out`` and ``scan_out`` drive stage B's inputs, each copy carries its sign-off netlist and SPEF, and ``clk`` and ``ring_clk`` come from one source each. It is the project's own analysis, not a sign-off check. The model makes these assumptions:

* The vector pins of abutted stages touch, so each bit is joined with no wire of its own. The pin metal is in each stage's extraction.
* The ring and scan hops are chip wiring along the south edge, taken as M6 at the flow's fitted values (0.0107 ohm and 0.224 fF per um) over the distance between the pins: 207.2 to 207.3 um for the ring bits and 186.3 to 226.1 um for the scan bits.
* Each mode's own SDC is read at the top, with its derates, case analysis and port budgets, and the driving cell of ``clk`` now drives both stages' clock pins.
* The chip's skew between neighbouring stages is a fixed extra delay on stage B's clock pins (or stage A's, for a negative skew), the same on both clocks.

On the build of record "Release 1.3" the analysis of all three revisions ended ``FLAT PASS``, but its slacks were not read before that build's machine was replaced. On the build of record "Release 1.2" it ended ``FLAT PASS`` too, and the table gives that build's worst slacks in ps, across the boundary at the allowed skew of 40 ps either way:

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - Hold inside, alone / flat
     - Hold across
     - Setup inside, alone / flat
     - Setup across
   * - Base, SS
     - +36.68 / +36.68
     - +99.4
     - +52.35 / +52.35
     - +90.1
   * - Base, FF
     - +14.61 / +14.61
     - +25.2
     - +304.91 / +304.91
     - +403.5
   * - Clock raise, SS
     - +36.68 / +36.68
     - +99.4
     - +16.45 / +16.45
     - +54.2
   * - Clock raise, FF
     - +19.43 / +19.43
     - +25.2
     - +269.01 / +269.01
     - +367.6

Both modes give the same figures inside a stage and for hold across. No worst path lost hold inside a stage. On release 1.1 the base lost 1.24 ps at FF (+3.70 alone, +2.46 flat). That worst path launched on one of the two clock roots that part at the ``clk`` pin and captured on the other, so no pessimism was removed, and the driver now shared by two stages slowed the pin's slew (64.2 ps in place of 46.1 ps at FF), which moved the capture 1.24 ps more than the launch. A chip driver that is weaker or more loaded than the SDC's ``BUFx4`` would cost such paths more, so the base keeps well over this figure.

Across the boundary every path launches in stage A and captures in stage B. Hold across therefore falls one for one with a later clock at stage B and setup across with an earlier one. The vector hop's hold at FF reaches zero at about +65 ps of skew, and the clock raise's scan hop setup at SS at about -94 ps. The chip's trees must bring ``clk`` and ``ring_clk`` to neighbouring stages within 40 ps of each other, which leaves about 25 ps of hold for what this model leaves out. The ring hops keep 145 ps of hold at +40 ps.

The scan hop is the sensitive one. With the hop on M4 in place of M6, the clock raise of release 1.1 read its scan hop setup at SS at -18.7 ps at zero skew in func mode. The chip should route the scan hops on M6 or above, or put a repeater in each.

Port budgets
============

Each budget is the part of the period that the block leaves to the outside, counted from the mean clock arrival at its registers. An input delay says how long after the clock edge the data may arrive at the pin, and an output delay how long before the next edge the outside needs it. All minimum delays are 0, so hold is checked with no delay outside the block. Sign-off holds these figures to the specification's in both modes.

.. list-table::
   :header-rows: 1
   :widths: 24 10 16 16 17 17

   * - Ports
     - Clock
     - Base, in
     - Base, out
     - Clock raise, in
     - Clock raise, out
   * - ``phv_in_*``, ``phv_out_*``
     - ``clk``
     - 370.4 ps (40%)
     - 351.8 ps (38%)
     - 355.6 ps (40%)
     - 340.0 ps (38.25%)
   * - ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
     - ``clk``
     - 370.4 ps (40%)
     - 351.8 ps (38%)
     - 355.6 ps (40%)
     - 340.0 ps (38.25%)
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2,500 ps (50%)
     - 2,500 ps (50%)
     - 2,500 ps (50%)
     - 2,500 ps (50%)
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 2,000 ps (40%)
     - 1,900 ps (38%)
     - 2,000 ps (40%)
     - 1,900 ps (38%)
   * - ``rst_n``
     - ``clk``
     - 370.4 ps (40%), path bounded to 925.9 ps
     - none
     - 355.6 ps (40%), path bounded to 888.9 ps
     - none
   * - ``ring_rst_n``
     - ``ring_clk``
     - 2,500 ps (50%), path bounded to 5,000 ps
     - none
     - 2,500 ps (50%), path bounded to 5,000 ps
     - none

The base figures are in ``constraints/mau.sdc`` and ``signoff/mau.limits.toml``, those of the clock raise in ``eco/func.sdc`` and ``signoff/mau_eco.limits.toml``. Metal stepping 1 reads the clock raise's constraints and limits, so its budgets are the clock raise's. In the shift mode both clocks run at 10 ns, and all ports take 40% in and 38% out (4,000 ps and 3,800 ps). ``scan_en`` and ``scan_mode`` are constants in each mode (see `Scan`_).

Note that the two vector budgets are not a split of one cycle between neighbouring stages. The outside of a stage's output is the next stage's input logic, which is allowed 60% of the period by its budget, while the output path itself may take 62%. The path between two stages must therefore be timed at the chip level with the Liberty views of both. The vector leaves a stage from a register, and in the next stage it passes the key crossbar before its first register. At SS the worst vector output (``phv_out_data[46]``) has 235.4 ps of slack against its budget in the base and 211.3 ps in the clock raise and in metal stepping 1.

Traffic
=======

The stage accepts a vector in every cycle and never stalls. Table commands run in bubbles, cycles with ``phv_in_valid`` low, so the parser or the stage before must leave at least one bubble in every 1,024 cycles while software has a table command pending. Software runs ``INIT`` after power-up and writes every instruction it uses before traffic starts, because the memories start with random contents. The full rules are in *Jacana-MAU Interface*, section Table commands.

The register ring
=================

The ring is a daisy chain of stage nodes on ``ring_clk``. The chip joins ``ring_out_*`` of each stage to ``ring_in_*`` of the next, 58 bits, and closes the ring at its master, which sends requests into the first stage and takes the responses from the last. Each node registers the word at ``ring_in`` and again at ``ring_out``, so it adds exactly one ``ring_clk`` cycle. A request carries a 5-bit count of the nodes still to pass, so one master reaches at most 32 stages. The 24 stages of a pipe fit on one ring. The word format and the registers are in *Jacana-MAU Interface*, sections Ring words and Registers.

With the stages abutted west to east, one hop runs from ``ring_out`` at x = 21.4 to 38.9 um of a stage to ``ring_in`` at x = 2.2 to 19.8 um of the next. Each bit needs 207.3 um of chip wiring. The ring's budgets leave 2.5 ns on each side for it, and the chip's ``ring_clk`` tree must keep neighbouring nodes within the same 40 ps as ``clk``.

``ring_rst_n`` resets the ring side of one node. It may assert at any time, and each node releases it through its own two-stage synchronizer, so one reset net can serve every node of a ring. Its path inside the block is bounded to one ``ring_clk`` period. From the second ``ring_clk`` edge after ``ring_rst_n`` falls, a node drives ``ring_out_valid`` low and drops what arrives, so a reset of all nodes empties the ring. If E is the first edge at which a node samples ``ring_rst_n`` high, the node accepts words from edge E + 3. Nodes that see the release one edge apart come out one cycle apart, so the master should wait at least four ``ring_clk`` cycles after the release before it sends.

The core keeps processing vectors through a ring reset. A core reset (``rst_n``) leaves the ring running, and each node answers requests for its core registers with RESET until its core is back. Both cases are given in full in *Jacana-MAU Interface*, section Resets.

Scan
====

Every flip-flop is a scan flip-flop except the 12 stages of the block's six synchronizers. The flow stitches 16 chains and, after the clock tree, reorders each chain along the tree with both ends on flip-flops near the mean clock arrival. The table is the chain list that the flow wrote for the base (``scan_chains.txt`` in the flow's results), 6,469 flip-flops in all. The clock raise and metal stepping 1 have the same chains. Neither changes a chain's order, and the spare flip-flops that the stepping uses are in no chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - Bit at ``scan_out``
   * - 0
     - ``clk``
     - 417
     - 61.164
     - 63.804
     - inverted
   * - 1
     - ``clk``
     - 418
     - 66.444
     - 69.084
     - true
   * - 2
     - ``clk``
     - 418
     - 71.772
     - 111.852
     - true
   * - 3
     - ``clk``
     - 417
     - 114.492
     - 123.180
     - inverted
   * - 4
     - ``clk``
     - 418
     - 154.908
     - 157.548
     - true
   * - 5
     - ``clk``
     - 418
     - 160.188
     - 162.876
     - true
   * - 6
     - ``clk``
     - 417
     - 165.516
     - 168.156
     - inverted
   * - 7
     - ``clk``
     - 418
     - 183.180
     - 185.868
     - true
   * - 8
     - ``clk``
     - 418
     - 188.508
     - 191.148
     - true
   * - 9
     - ``clk``
     - 417
     - 193.788
     - 196.476
     - inverted
   * - 10
     - ``clk``
     - 418
     - 199.116
     - 201.756
     - true
   * - 11
     - ``clk``
     - 418
     - 204.444
     - 207.084
     - true
   * - 12
     - ``clk``
     - 417
     - 209.724
     - 212.412
     - inverted
   * - 13
     - ``clk``
     - 418
     - 215.052
     - 217.692
     - true
   * - 14
     - ``clk``
     - 418
     - 220.380
     - 223.020
     - true
   * - 15
     - ``ring_clk``
     - 204
     - 20.748
     - 21.036
     - true

To shift, set ``scan_mode`` and ``scan_en`` to 1, hold ``rst_n`` and ``ring_rst_n`` high, and run ``clk`` and ``ring_clk`` at 10 ns (100 MHz). ``scan_mode`` bypasses the reset synchronizers, so in test the reset pins act on the flip-flops directly. The clock gates take ``scan_en`` as their test enable, so the gated branches shift too. The scan flip-flop has only an inverting output, so each stage of a chain inverts. A bit at ``scan_in`` appears at ``scan_out`` after as many shifts as the chain has flip-flops, inverted when that number is odd, which the last column shows.

The shift constraints (``constraints/shift.sdc``) give both clocks 10 ns with 300 ps of setup uncertainty and 10 ps of hold, and the port budgets above. In sign-off the shift mode has 5,308.2 ps of setup slack at SS in the base and the clock raise and 5,308.1 ps in metal stepping 1, and the same hold slack as the ``func`` mode, on the same paths. The project's scan shift simulation (``make targets``) drives both clocks from one 100 MHz clock. In this build it shifted all 16 chains of the base's netlist, 6,469 flip-flops, correctly, and the own targets of the clock raise and metal stepping 1 did so on their netlists.

The flow sizes the tree of ``scan_en`` to some 6,500 pins by the design rules only, and sign-off holds ``scan_en`` and ``scan_mode`` constant in each mode. The tester must therefore leave at least one shift cycle between a change of either pin and the next clock edge. Capture is not a separate mode. Sign-off times ``func`` with both pins at 0 and ``shift`` with both at 1, so capture timing with ``scan_mode`` high has not been checked.

Power
=====

Supply pins
-----------

The supply pins are 42 straps on M9, each 1.6 um wide, running north to south from y = 1.071 to 173.889 um. VSS straps are centred at x = 3.08 + 10.8k um and VDD straps at x = 8.48 + 10.8k um, for k = 0 to 20. Each net thus has a 10.8 um pitch, and the two nets alternate 5.4 um apart. The positions come from ``flow/pdn.tcl`` and the routed database. The die width is not a multiple of 10.8 um, so the straps of abutted stages do not continue one grid. The last VDD strap of a stage and the first VSS strap of its eastern neighbour are 5.022 um apart. M8 also carries only power, and signals stay on M1 to M7.

IR drop
-------

Sign-off measures the block's static drop from its M9 pins, with all 21 straps of each net at the ideal supply, at the power of the workload below. The specification's limit of 2.5% per rail (17.5 mV at 0.7 V) covers the block and the chip together, because their drops add. The chip's bumps and grid may therefore drop only what the block leaves.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block drop
     - Worst point (x, y in um)
     - Left to the chip
     - Share of the budget left
   * - VDD, base
     - 5.69 mV (0.81%)
     - SALU 1 counter regfile (174.9, 18.0)
     - 11.81 mV (1.69%)
     - 67.5%
   * - VSS, base
     - 8.50 mV (1.21%)
     - clock buffer of the macro clocks (168.2, 32.9)
     - 9.00 mV (1.29%)
     - 51.4%
   * - VDD, clock raise
     - 5.85 mV (0.84%)
     - SALU 1 counter regfile (174.9, 18.0)
     - 11.65 mV (1.66%)
     - 66.6%
   * - VSS, clock raise
     - 8.85 mV (1.26%)
     - clock buffer of the macro clocks (168.2, 32.9)
     - 8.65 mV (1.24%)
     - 49.4%

The clock raise has the same grid and cells, and its drop is larger because it runs the workload at the higher clock (see `Power on the workload`_). Metal stepping 1 gives the clock raise's figures at the same points, to 0.01 mV. The chip must feed all 42 straps, since the figure assumes all of them at the supply. The drop rests on the assumed macro power, so it is an estimate.

Power on the workload
---------------------

Sign-off takes the power of the routed netlist with its parasitics at TT in the ``func`` mode, on the testbench's workload run. That run sends 2,800 slots of mixed hits and misses with both SALUs active and one bubble for a waiting command, at full rate over a window of 2,048 cycles, with ``clk`` at 0.926 ns and ``ring_clk`` at 5 ns, 11,151.3 ns in all. Its activity comes from a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Group
     - Base (mW)
     - Clock raise (mW)
     - Metal stepping 1 (mW)
   * - Macros
     - 82.27
     - 83.89
     - 83.89
   * - Combinational logic
     - 8.78
     - 8.96
     - 8.96
   * - Sequential cells
     - 3.93
     - 4.01
     - 4.01
   * - Clock tree
     - 2.93
     - 3.00
     - 3.00
   * - Total
     - 97.90
     - 99.86
     - 99.87

Leakage is 1.52 mW of the total in all three revisions, since the clock raise has the base's cells and metal stepping 1 only puts spare cells to use. The base run uses 1,091.7 nJ. The clock raise runs the same workload with ``clk`` at 0.888 ns, because the testbench's 1 ps time precision rounds half of 0.8889 ns to 444 ps (10,996.3 ns, 1,098.1 nJ, and 1,098.2 nJ in metal stepping 1). The macro figure and the total rest on the assumed macro power, so they are estimates. At this activity the 192 stages draw about 18.8 W in the base and 19.2 W in the clock raise and in metal stepping 1.

Hand-off views
==============

``make handoff`` writes the views of each revision from its routed database into a folder of its own: the base into ``build/handoff/base``, the clock raise into ``build/handoff/raise`` and metal stepping 1 into ``build/handoff/metal``. Each revision's views need its sign-off's extraction, so they are written after its sign-off (``make metal-signoff`` for metal stepping 1). The target stops if the routed database or the extraction is missing, and it never builds the database again, because the views must pair the database that sign-off judged with that sign-off's SPEF. ``make handoff-check`` then reads every view back, the LEF, Liberty, netlist, SDC and SPEF with OpenROAD and the GDS with KLayout, and writes what it read to ``readback.txt`` beside the views. Any view that cannot be read fails the target.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - View
     - File
     - Use
   * - GDS
     - ``mau.gds``
     - Chip assembly and the chip's DRC and LVS. The kit's SRAM and regfile macros have no layout, so they are empty cells in it
   * - Abstract LEF
     - ``mau.lef``
     - Chip floorplan and routing: outline, pins and obstructions. It does not depend on the corner. ``clk`` and ``ring_clk`` are marked ``USE CLOCK``, and the read-back fails if a Liberty clock pin is not
   * - Liberty, SS
     - ``mau_SS.lib``
     - Chip setup timing in the ``func`` mode. Each corner is written in a session of its own, because with both corners loaded the fast view took the slow delays. The clock pins are left undriven, so the insertion delay in the arcs is counted from the pin and the chip does not count a driver twice
   * - Liberty, FF
     - ``mau_FF.lib``
     - Chip hold timing in the ``func`` mode, written the same way
   * - Liberty, shift
     - ``mau_shift_SS.lib``, ``mau_shift_FF.lib``
     - Chip setup and hold timing of scan shift, written the same way from the shift constraints
   * - Netlist
     - ``mau.v``
     - Chip simulation, equivalence and LVS
   * - SPEF
     - ``mau_SS.spef``, ``mau_TT.spef``, ``mau_FF.spef``
     - Flat chip timing with the block's wires, taken from sign-off's extraction of each corner. The kit has one set of extraction rules, so the three files carry the same extraction and differ at most in their date line
   * - SDC
     - ``mau_func_SS.sdc``, ``mau_func_TT.sdc``, ``mau_func_FF.sdc``, and the same for ``shift``
     - The block's constraints by mode and corner, which carry the budgets above. ``flow/handoff_sdc.tcl`` writes them from the project's SDC as sign-off reads it, with each budget's reference register resolved to its clock arrival at that corner, so each file reads on its own and names the SPEF it pairs with. Every exception keeps its written reason
   * - Sign-off configuration
     - ``signoff/mau.toml``, ``signoff/mau_eco.toml``, ``signoff/mau_metal.toml``
     - What judged each revision, with its limits. They are kept in the repository rather than copied into ``build/handoff``

The ``func`` views are written from each revision's implementation constraints (``flow/eco.sdc`` in the base, ``eco/flow.sdc`` in the clock raise and metal stepping 1), which leave ``scan_en`` and ``scan_mode`` free as the flow times them. The shift views are written from ``constraints/shift.sdc``, which holds ``scan_en`` and ``scan_mode`` at 1 and runs both clocks at 10 ns. They model the block as the tester shifts it, and the chip times the scan hops between stages in shift with them. Both pins carry no arc in the shift views, so the chip's shift constraints must hold them at 1 too.

Every Liberty view is written with sign-off's copies of the kit's sequential Liberty files. In the kit's own files the clock gate arcs carry a condition on ``SE``, and with ``scan_en`` held at 1 OpenSTA then passes no rising edge of ``clk`` through the gates. A slow shift view of the base written that way kept 17 arc sets, where the one written with sign-off's copies has 1,767. The ``func`` views come out byte for byte the same with either set of files.

Read-back
---------

``make handoff`` and ``make handoff-check`` ran on both revisions of the build of record "Release 1.2", with the parasitics of their ``--record`` runs, and every view read back with no failure. The shift views were added later. ``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` then ran again on the base and the clock raise of the clean build of release 1.2 (record "Release 1.2, clean build"), with the extraction of its ``make signoff``, and every view, the shift views among them, read back with no failure. The other views came out as before, the SDC files apart from the database's path in their header. ``make handoff-check-bad`` failed each of its bad inputs (a truncated LEF, a clock pin marked as a signal, a GDS without its top cell, a slow shift view whose cell is named ``mau_shift``, a written SDC with one output budget 10 ps higher) as it should, each with that failure alone. On the build of record "Release 1.3", ``make handoff-check`` read the base's views back with no failure, with the arc check of design review R37 (every data input with its setup and hold check, every output with its clock-to-output arc, both corners of a mode alike, the shift views holding the ``func`` views' arcs). The read-back of the clock raise's and metal stepping 1's views and ``make handoff-check-bad`` on that build were not seen to end before its machine was replaced. On the first build of release 1.3 the views of metal stepping 1 passed the same check. The table below is the read-back of release 1.2's clean build, base and clock raise, which found the following.

.. list-table::
   :header-rows: 1

   * - View
     - Read back
   * - LEF
     - block ``mau``, 226.422 x 174.960 um, 1,182 pins (2 clock, 1,178 signal, 1 power, 1 ground), 15 obstruction shapes
   * - Liberty, SS and FF
     - one cell, 1,182 pins, 591 setup and 591 hold arcs, ``clk`` and ``ring_clk`` as clock pins
   * - Liberty, shift, SS and FF
     - one cell, 1,182 pins, 589 setup and 587 hold arcs, ``clk`` and ``ring_clk`` as clock pins. Every arc equals the ``func`` view's at its corner to within 0.2 ps, and only ``scan_en`` and ``scan_mode`` have none. The largest insertion of ``clk`` is 354.5 ps (rise) at SS and 209.1 ps at FF, as in the ``func`` views
   * - Netlist
     - 81,302 instances and 82,608 nets in the base, 81,305 and 82,611 in the clock raise, 1,180 ports
   * - SDC
     - six files for each revision, ``func`` at 925.9 ps in the base and 888.9 ps in the clock raise, ``ring_clk`` at 5,000 ps, ``shift`` at 10,000 ps on both clocks. Each file, read in a session that cannot reach the sign-off installation, gives the same setup and hold slack as the project's SDC at every endpoint inside the block and at every port, to 0.001 ps, at its corner and in its mode
   * - SPEF
     - 428 drivers unannotated and none partly, at each corner, as OpenROAD reports it. They are the tree builder's 428 dummy loads, which drive nothing by design. Sign-off's own check of the same extraction found every loaded net annotated
   * - GDS
     - top cell ``mau`` of 163 cells, bounding box (0, 0) to (226.422, 174.960) um, 42 layers

The two revisions have the same abstract LEF. Their netlists, SPEF and GDS differ by the clock raise's 3 delay cells and the 6 nets on them.

Spare cells and metal fixes
===========================

The base holds 377 spare cells and 94 tie cells in 42 clusters, placed after global placement beside the logic that is likeliest to change (*Jacana-MAU Specification*, "Spare cells"). Every spare cell is named ``spare_<cluster>_<cell>_<n>``, its tie cells ``spare_<cluster>_tie<n>``. The spare map (``runs/images/metal1_spare_map.png``, from ``flow/spare_map.tcl``) shows them over the routed layout of metal stepping 1, the free ones apart from the ones that the stepping uses. It was drawn on the first build of release 1.3, whose patch put the same spares to use as the release build's. Free spares have their inputs tied low and their outputs open; the spare flip-flops are clocked from their cluster's clock gate, and are not in the scan chains.

Metal stepping 1 is made from the clock raise's delivered database by ``make metal``, and signed off by ``make metal-signoff`` with ``signoff/mau_metal.toml``. On the release build the patch used 103 spare cells of 9 functions, 8 in each of the 12 slots and 7 in the ring's cluster, and left 263 nets to route, 160 of them stripped of their wires (``metal_1_patch.log``). The route gave up two held nets for new pins, ``net38993`` and the clock leaf net ``clknet_leaf_1_u_execute.clock_out`` (``metal_2_released.txt``), and ended with no violation in its third session. The wire check found every other net's wires as in the clock raise. The wiring changed on 13 mask layers (M1 to M7 and V1 to V6), and V0, V7, M8, V8, M9, V9 and Pad were kept (``metal_2_masks.log``). The stepping's sign-off passed 30 checks, among them ``frozen`` with the base layers, pins, outline and clock tree unchanged, and ``equiv`` and ``rtl`` against the new RTL.

A metal fix
-----------

A functional fix that must reuse the base-layer masks is made on the delivered database of the stepping that it follows, as metal stepping 1 was made on the clock raise. The steps, with what to check after each:

#. Change the RTL behind a define, and give the new stepping its own design file (``design_metal.json`` sets ``MAU_SIGNED_MINMAX`` for the design and the bench). Add the new behaviour to the model and write the cases (``make cases``), with ``*.metal.*`` files for each run whose expectations differ. Run ``signoff run signoff/mau_metal.toml --only design,bench,mutants,coverage``, and the same with ``signoff/mau.toml``: both instruction sets must pass. The bench falls back to the base's case file where a run has no metal file, so check that every run that should differ has one.
#. Write the change as logic at the delivered netlist's own signals in ``eco/metal/patch.v``: pins of registers and macros that exist in the database, register QN where the register is a scan flip-flop. Bind each port of the patch to its pin in the table near the top of ``eco/metal/apply_patch.tcl`` (``net`` reads a pin's net, ``drive`` moves a pin onto the patch's output, ``clock`` names a register whose clock gate a spare flip-flop must share). Prefer structures that the nearest clusters hold twice (metal stepping 1 stores the cycle 6 flag inverted, so that the result's sign bit passes the result cluster's XOR and not a XNOR that a neighbouring slot also wants). A register that the patch stores inverted must be stored inverted in the RTL too: sign-off's ``equiv`` and ``rtl`` match no register that holds the opposite value of its partner, and on the first build of release 1.3 they left the 12 spare flip-flops and the 12 result sign bits behind them unproved until the RTL held the flag inverted.
#. ``make build/flow/results/asap7/mau/metal/metal_patch.v`` maps the patch onto the spare gates' functions. Its log beside it must show only spare functions, and DFFHQNx1 for the flip-flops.
#. Name the registers whose next state changes in ``METAL_CHANGED`` (``flow/metal.mk``). ``make metal-synth`` synthesizes the new RTL and builds the reference netlist for ``equiv`` from the base's netlist and those registers' cones (``eco/metal/hybrid_netlist.py``).
#. ``make metal`` runs the ECO: ``metal_1_patch.log`` lists each patch cell with its spare and its distance from its target, and must end with no cell left without a load; ``metal_2_route.log`` must end with no routing violation (nets of a violation lose their wires and are routed again in up to two more sessions, ``metal_2_route_2.log`` and ``_3``; ``metal_2_released.txt`` lists the held nets given up so; a held clock net is given up only when no other held net blocks, and any clock net in that list needs the stepping's clock skew checked again), then setup and hold on the extracted wires; ``metal_2_wires.log`` must say ``WIRES PASS``; ``metal_2_masks.log`` lists the layers whose wiring changed, which go into ``layers`` under ``[frozen]`` in the stepping's sign-off configuration.
#. ``make metal-signoff`` must end ``SIGNOFF PASS``, with ``frozen`` holding ``base_layers``, ports, pins, pin order, outline and clock tree to the start and every layer not listed, ``equiv`` against the reference netlist and ``rtl`` against the new RTL.
#. ``make flat``, ``make handoff``, ``make handoff-check`` for the stepping, as for the other revisions.

Known weaknesses
================

In release 1.2's flat timing, the base's worst hold path lost nothing at FF, with its margin alone +14.6 ps. On the build of record "Release 1.3" ``make flat`` passed on the three revisions, but its slacks were not read. Other paths that launch and capture on the two clock roots that part at the ``clk`` pin lose about 1.2 ps when the chip's driver slows the pin's slew, as the base's worst path of release 1.1 did. A chip driver weaker than the SDC's ``BUFx4`` costs those paths more.

The scan hops between stages are the tightest paths across the boundary in setup. On M4 in place of M6 the clock raise of release 1.1 missed on them at SS (see `Timing between abutted stages`_), and the delivered revisions have not been timed that way.

The port registers on ``ring_clk`` number 118 in release 1.3, where release 1.2 counted 116 and release 1.1 counted 118. The count takes in each scan chain's first and last flip-flops, and the chains are stitched after the clock tree with their ends among the flip-flops nearest the mean arrival, so a changed tree can change the ends. The spare cells changed the placement of the base and with it the tree. On the 1.2 tree the ``ring_clk`` chain began at ``u_ring.ring_out_valid`` and ended at ``u_ring.word_valid``, which already face ``ring_out_valid`` and ``ring_in_valid``. On the 1.3 tree it begins at ``u_ring.request_write`` and ends at ``u_ring.request_address[2]`` (``scan_chains.txt``), which face no other port, so two more registers count. On ``clk`` sign-off counts 1,050 port registers, 3 more than in release 1.2. The two releases' lists of ``clk`` port registers have not been compared.
