==============================
Jacana-MAU Integration Notes
==============================

Jacana-MAU is one match-action stage, placed 192 times on the chip, twelve ingress and twelve egress stages in each of eight pipes. The stages of a pipe abut west to east, so ``phv_out`` of one stage meets ``phv_in`` of the next without routing. Software reaches the stages over a register ring on ``ring_clk``, which the chip wires from stage to stage along their south edges. Two revisions are delivered. The base runs at 1.08 GHz. The clock raise runs at 1.125 GHz and keeps the outline, pins, power grid and clock tree of the base. Its ECO may change only cell sizes, Vt and buffers.

The figures on this page come from one ``make signoff`` from an empty build folder at commit a49ed17 (run record "Release 1.1"). That run built both revisions to GDS and ran sign-off on each. The design, constraints and flow of the base are those of commit 90141fd, so the base is the one that release 1.0 shipped. Where a figure comes from elsewhere, the text next to it says so. The SRAM and regfile timing views are typical only, and their power is the kit's Liberty with the specification's assumed figures, so the timing, power and IR figures that involve the macros are estimates.

Both revisions are signed off. ``signoff run --record`` and ``--release`` on each revision's databases from that build ended ``SIGNOFF PASS``, and release 1.1 (tag ``v1.1``) carries these figures. The project's own targets of both revisions (cell count, ECO budget, clock arrival and port-register skew, scan shift simulation) passed with no target missed.

The clock raise is the base after two ECO rounds. Round 1 (Vt swaps) found setup met at 888.9 ps and swapped no cell. Round 2 added 70 delay cells (``HB4xp67``) for a hold slack of 18 ps, and moved no cell of the base. Only the 137 nets on those buffers were routed again, and every other wire is the base's. The pins, power grid, clock tree and scan chains are therefore the base's. Where the two revisions share a figure, it is given once.

Outline and pins
================

The die is 226.422 x 174.960 um, and the core is inset by 1.08 um on all sides. Stages abut at a pitch of 226.422 um. Each signal pin is a 0.240 x 0.024 um shape that touches the die edge and sits on a routing track of 0.048 um pitch, so neighbouring pins are 0.288 um or 0.336 um apart. The positions below are pin centres in block coordinates, placed by ``flow/pins.tcl`` and read from the DEF of the routed database (``6_final.def``). They are the same as in the earlier runs, and a sample of them agrees with the delivered LEF, which gives the exact shapes.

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
     - 200 MHz, asynchronous to ``clk``, 10 ns in scan shift. ``clk`` must run at least about twice as fast as ``ring_clk``
   * - ``rst_n``, ``ring_rst_n``
     - Active low. Each may assert asynchronously and is released through a synchronizer inside the block. Either may be asserted alone
   * - ``scan_mode``, ``scan_en``
     - Both 0 in functional use and both 1 during shift

Clock insertion delay
---------------------

The block's tree is built to its clock pins. The table gives the mean clock arrival at the registers, counted from the clock pin on extracted wires, as sign-off measures it. The earliest and the latest clock pin come from the project's ``clocks.tcl`` (``make targets``) on the same database, which runs at SS and FF only. For ``clk`` that range takes in the clock pins of the 11 macros, and the earliest macro sets its lower end. The shift mode has the same arrivals. The clock raise has the base's tree, and its delay cells load no clock net, so the table holds for both revisions. Sign-off's means differ between them by 0.1 ps at most.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ps)
     - Earliest to latest (ps)
   * - ``clk``
     - SS
     - 338.6
     - 280.2 to 398.9
   * - ``clk``
     - TT
     - 247.0
     - not measured
   * - ``clk``
     - FF
     - 196.0
     - 156.9 to 222.8
   * - ``ring_clk``
     - SS
     - 186.3
     - 173.3 to 192.4
   * - ``ring_clk``
     - TT
     - 133.7
     - not measured
   * - ``ring_clk``
     - FF
     - 104.3
     - 96.5 to 108.4

The registers at the ports are close to the mean. Sign-off puts the 1,047 port registers on ``clk`` within 32.2 ps of it at SS, 28.2 ps at TT and 25.4 ps at FF, against the specification's 5% of the period (46.3 ps in the base, 44.4 ps in the clock raise). The farthest is ``valid_s0`` at every corner. The 118 port registers on ``ring_clk`` are within 6.1 ps at SS. The chip's tree should bring ``clk`` to neighbouring stages at the same time, because each stage's port budgets count from its mean arrival.

Slack and hold margin
---------------------

Sign-off times both modes at SS, TT and FF on extracted wires. Setup at SS has +49.3 ps of slack in the base and +13.4 ps in the clock raise, in both worst into the write data of SALU 0's counter regfile. The table gives the worst hold slack, which is the same in both modes.

.. list-table::
   :header-rows: 1

   * - Corner
     - Base (ps)
     - Clock raise (ps)
   * - SS
     - +27.4
     - +41.6
   * - TT
     - +18.5
     - +25.6
   * - FF
     - +3.7
     - +15.0

In the base the worst hold path is the scan hop from ``data_s2[47]`` into the scan input of ``valid_s0``. That margin is small. Flat timing at the chip level, with the chip's own clock tree, extraction and derating, can read hold inside a block a few ps worse than the block alone. The clock raise's round 2 gave a delay cell to every path that the flow's extraction put below 18 ps of hold slack, and its worst path at FF is now a scan hop inside ``data_s0``. The chip team should time hold across the block with its views and parasitics (the netlist and SPEF under `Hand-off views`_), and with the base in particular should not take the block's figure as a guarantee.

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

The base figures are in ``constraints/mau.sdc`` and ``signoff/mau.limits.toml``, those of the clock raise in ``eco/func.sdc`` and ``signoff/mau_eco.limits.toml``. In the shift mode both clocks run at 10 ns, and all ports take 40% in and 38% out (4,000 ps and 3,800 ps). ``scan_en`` and ``scan_mode`` are constants in each mode (see `Scan`_).

Note that the two vector budgets are not a split of one cycle between neighbouring stages. The outside of a stage's output is the next stage's input logic, which is allowed 60% of the period by its budget, while the output path itself may take 62%. The path between two stages must therefore be timed at the chip level with the Liberty views of both. The vector leaves a stage from a register, and in the next stage it passes the key crossbar before its first register. At SS the worst vector output (``phv_out_data[46]``) has 267.3 ps of slack against its budget in the base and 243.3 ps in the clock raise.

Traffic
=======

The stage accepts a vector in every cycle and never stalls. Table commands run in bubbles, cycles with ``phv_in_valid`` low, so the parser or the stage before must leave at least one bubble in every 1,024 cycles while software has a table command pending. Software runs ``INIT`` after power-up and writes every instruction it uses before traffic starts, because the memories start with random contents. The full rules are in *Jacana-MAU Interface*, section Table commands.

The register ring
=================

The ring is a daisy chain of stage nodes on ``ring_clk``. The chip joins ``ring_out_*`` of each stage to ``ring_in_*`` of the next, 58 bits, and closes the ring at its master, which sends requests into the first stage and takes the responses from the last. Each node registers the word at ``ring_in`` and again at ``ring_out``, so it adds exactly one ``ring_clk`` cycle. A request carries a 5-bit count of the nodes still to pass, so one master reaches at most 32 stages. The 24 stages of a pipe fit on one ring. The word format and the registers are in *Jacana-MAU Interface*, sections Ring words and Registers.

With the stages abutted west to east, one hop runs from ``ring_out`` at x = 21.4 to 38.9 um of a stage to ``ring_in`` at x = 2.2 to 19.8 um of the next. Each bit needs 207.3 um of chip wiring. The ring's budgets leave 2.5 ns on each side for it, and the chip's ``ring_clk`` tree must keep the skew between neighbouring nodes inside them.

``ring_rst_n`` resets the ring side of one node. It may assert at any time, and each node releases it through its own two-stage synchronizer, so one reset net can serve every node of a ring. Its path inside the block is bounded to one ``ring_clk`` period. From the second ``ring_clk`` edge after ``ring_rst_n`` falls, a node drives ``ring_out_valid`` low and drops what arrives, so a reset of all nodes empties the ring. If E is the first edge at which a node samples ``ring_rst_n`` high, the node accepts words from edge E + 3. Nodes that see the release one edge apart come out one cycle apart, so the master should wait at least four ``ring_clk`` cycles after the release before it sends.

The core keeps processing vectors through a ring reset. A core reset (``rst_n``) leaves the ring running, and each node answers requests for its core registers with RESET until its core is back. Both cases are given in full in *Jacana-MAU Interface*, section Resets.

Scan
====

Every flip-flop is a scan flip-flop except the 12 stages of the block's six synchronizers. The flow stitches 16 chains and, after the clock tree, reorders each chain along the tree with both ends on flip-flops near the mean clock arrival. The table is the chain list that the flow wrote for the base (``scan_chains.txt`` in the flow's results), 6,469 flip-flops in all. The clock raise has the same chains, because round 2 changes no chain's order. Its delay cells only lengthen paths.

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

The shift constraints (``constraints/shift.sdc``) give both clocks 10 ns with 300 ps of setup uncertainty and 10 ps of hold, and the port budgets above. In sign-off the shift mode has 5,301.8 ps of setup slack at SS in the base (5,301.7 ps in the clock raise), and the same hold slack as the ``func`` mode, on the same scan hops. The project's scan shift simulation (``make targets``) drives both clocks from one 100 MHz clock. In this run it shifted all 16 chains of the base's netlist, 6,469 flip-flops, correctly, and ``make raise-targets`` on the same build did so on the clock raise's netlist.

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
     - 8.95 mV (1.28%)
     - clock buffer of the macro clocks (168.2, 32.9)
     - 8.55 mV (1.22%)
     - 48.8%
   * - VDD, clock raise
     - 5.85 mV (0.84%)
     - SALU 1 counter regfile (174.9, 18.0)
     - 11.65 mV (1.66%)
     - 66.6%
   * - VSS, clock raise
     - 9.32 mV (1.33%)
     - clock buffer of the macro clocks (168.2, 32.9)
     - 8.18 mV (1.17%)
     - 46.7%

The clock raise has the same grid and 70 more buffers, and its drop is larger mainly because it runs the workload at the higher clock (see `Power on the workload`_). The chip must feed all 42 straps, since the figure assumes all of them at the supply. The drop rests on the assumed macro power, so it is an estimate.

Power on the workload
---------------------

Sign-off takes the power of the routed netlist with its parasitics at TT in the ``func`` mode, on the testbench's workload run. That run sends 2,800 slots of mixed hits and misses with both SALUs active and one bubble for a waiting command, at full rate over a window of 2,048 cycles, with ``clk`` at 0.926 ns and ``ring_clk`` at 5 ns, 11,151.3 ns in all. Its activity comes from a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Group
     - Base (mW)
     - Clock raise (mW)
   * - Macros
     - 82.27
     - 83.89
   * - Combinational logic
     - 8.76
     - 8.94
   * - Sequential cells
     - 3.91
     - 4.00
   * - Clock tree
     - 2.94
     - 3.01
   * - Total
     - 97.88
     - 99.84

Leakage is 1.52 mW of the total in both revisions, since the clock raise adds only 70 small buffers. The base run uses 1,091.4 nJ. The clock raise runs the same workload with ``clk`` at 0.888 ns, because the testbench's 1 ps time precision rounds half of 0.8889 ns to 444 ps (10,996.3 ns, 1,097.9 nJ). The macro figure and the total rest on the assumed macro power, so they are estimates. At this activity the 192 stages draw about 18.8 W in the base and 19.2 W in the clock raise.

Hand-off views
==============

``make handoff`` writes the views of both revisions from their routed databases, the base into ``build/handoff/base`` and the clock raise into ``build/handoff/raise``. Each revision's views need its sign-off's extraction, so they are written after its sign-off. ``make handoff-check`` then reads every view back, the LEF, Liberty, netlist, SDC and SPEF with OpenROAD and the GDS with KLayout, and writes what it read to ``readback.txt`` beside the views. Any view that cannot be read fails the target.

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
     - Chip setup timing. Each corner is written in a session of its own, because with both corners loaded the fast view took the slow delays. The clock pins are left undriven, so the insertion delay in the arcs is counted from the pin and the chip does not count a driver twice
   * - Liberty, FF
     - ``mau_FF.lib``
     - Chip hold timing, written the same way
   * - Netlist
     - ``mau.v``
     - Chip simulation, equivalence and LVS
   * - SPEF
     - ``mau_SS.spef``, ``mau_TT.spef``, ``mau_FF.spef``
     - Flat chip timing with the block's wires, taken from sign-off's extraction of each corner. The kit has one set of extraction rules, so the three files carry the same extraction and differ at most in their date line
   * - SDC
     - ``constraints/mau.sdc``, ``constraints/func.sdc``, ``constraints/shift.sdc``, and ``eco/func.sdc`` for the clock raise
     - The block's constraints by mode, which carry the budgets above. They keep their repository folders, because the clock raise's ``func`` mode reads the base files from ``../constraints``. Its ``shift`` mode is the base's. They read the mean-arrival helper of the ``signoff`` installation
   * - Sign-off configuration
     - ``signoff/mau.toml``, ``signoff/mau_eco.toml``
     - What judged each revision, with its limits. Both are kept in the repository rather than copied into ``build/handoff``

The Liberty views are written from each revision's implementation constraints, which leave ``scan_en`` and ``scan_mode`` free as the flow times them. They do not model the shift mode.

Read-back
---------

``make handoff`` and ``make handoff-check`` ran on both revisions of the run at a49ed17, and every view read back with no failure. ``make handoff-check-bad`` also ran and failed each of its bad inputs (a truncated LEF, a clock pin marked as a signal, a GDS without its top cell) as it should. The read-back of each revision found the following.

.. list-table::
   :header-rows: 1

   * - View
     - Read back
   * - LEF
     - block ``mau``, 226.422 x 174.960 um, 1,182 pins (2 clock, 1,178 signal, 1 power, 1 ground), 15 obstruction shapes
   * - Liberty, SS and FF
     - one cell, 1,182 pins, 591 setup and 591 hold arcs, ``clk`` and ``ring_clk`` as clock pins
   * - Netlist
     - 81,011 instances and 82,311 nets in the base, 81,081 and 82,381 in the clock raise, 1,180 ports
   * - SDC
     - ``func`` at 925.9 ps in the base and 888.9 ps in the clock raise, ``ring_clk`` at 5,000 ps, ``shift`` at 10,000 ps on both clocks
   * - SPEF
     - 442 drivers unannotated and none partly, at each corner, as OpenROAD reports it. They are the tree builder's 434 dummy loads and eight clock-tree buffers, each with no load on its output (see `Known weaknesses`_). Sign-off's own check of the same extraction found every loaded net annotated (0 of 82,303 in the base)
   * - GDS
     - top cell ``mau`` of 161 cells, bounding box (0, 0) to (226.422, 174.960) um, 42 layers

The two revisions have the same abstract LEF, and their Liberty views give the same clock insertion delays to 0.1 ps. Their netlists, SPEF and GDS differ by the clock raise's 70 delay cells and the 137 nets on them.

Known weaknesses
================

Eight clock-tree buffers drive nothing, in both revisions. The flow's leaf script moved every register of eight small leaves (five of ``u_control.u_table_engine.token_clk``, two of ``u_control.config_clk`` and one of ``clk_regs``) to new leaf buffers and left the old leaf buffers in place. They load the tree like one more sink each and use a little clock power, and they do nothing else. The base's scripts are frozen and an ECO round may not remove cells, so they stay.

The base's worst hold slack at FF, +3.7 ps, is small for a block that the chip times flat (see `Slack and hold margin`_).
