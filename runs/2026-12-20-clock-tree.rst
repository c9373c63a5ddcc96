=====================================
Clock tree and global route, 12 slots
=====================================

The committed flow at commit 2a059a3 (RTL da9a2b5, with the entry-write fix), run from synthesis to global route at 8 threads. The placement repeats the earlier one on the new netlist. The clock tree and the global route are new, and the trials that decided them were run on the previous placement at 4 threads.

Placement
=========

The core is 224.3 x 172.8 um (die 226.4 x 175.0 um), sized by the floorplan script at 47.93% from the netlist. The setup repair after placement reached +33.6 ps of its 40 ps aim, and detailed placement left +7.6 ps. SLVT is 1.4% of the cells.

Clock tree
==========

The first trial built the tree with the SRAM clock pins off the clock net and BUFx12 sized with M5's wire resistance, then hung each SRAM pin on the ungated tree through a buffer of its own. That alone took the tree builder's chain of delay buffers away (the exploratory run of the first placement had twelve of them between the root and the registers). The remaining problem is the clock gates::

    Clock clk
     420.67 source latency valid_s5$_SDFF_PP0_/CLK ^
    -191.78 target latency u_execute.u_gate_s6.u_icg/CLK ^
    --------------
     256.69 setup skew

Each stage's gate drives up to 944 registers over half the core, so the tree below the gate is about 230 ps deep and the gate's enable loses that much of the cycle. The second trial split every gate into copies of at most 48 registers, each placed at the centre of its part, so that the tree reached each copy about 75 ps before its registers. The enable paths did get that time back, but the tree as a whole got worse: the register arrivals spread from 378 to 495 ps, against 392 to 478 ps without the split, and the gates on the early side of that spread lost more than they gained. After repair the trial without the split ended at +24 ps and 4,201 hold buffers, the one with it at -28 ps and 2,878 hold buffers. The split was dropped. ``-balance_levels`` gave exactly the same tree as without it.

.. list-table::
   :header-rows: 1

   * - Trial (previous placement)
     - Setup before repair (ps)
     - After repair (ps)
     - Hold buffers
   * - SRAM pins off the tree, no gate split
     - -113 (TNS -3,905)
     - +24.4
     - 4,201
   * - The same with gates split to 48 registers
     - -180 (TNS -13,936)
     - -27.8
     - 2,878

Early SRAM clocks
-----------------

The plan places the SRAM clock pins early in the tree, so that the SRAM inputs need less hold repair. On the committed placement the tree was built twice, once with the SRAM clocks aimed 60 ps ahead of the register mean (``MACRO_CLOCK_ADVANCE = 60``) and once at the mean (0). The buffer outputs of the ungated tree come in steps, so the pins landed 20 to 61 ps ahead in the first case and between 27 ps late and 25 ps early in the second.

.. list-table::
   :header-rows: 1

   * - Figure
     - SRAM clocks at the mean
     - SRAM clocks 20 to 61 ps early
   * - Hold endpoints before repair
     - 3,789
     - 3,417
   * - Hold buffers inserted
     - 5,174
     - 4,309
   * - Setup after repair (ps)
     - +17.1
     - +17.1

The early clocks save 865 hold buffers and cost no setup. Most of the remaining hold buffers sat on scan paths (the worst endpoints before repair were ``SI`` pins, -50 ps), where the chain links neighbouring flip-flops from different branches of the tree, up to 110 ps apart.

Scan chains regrouped after the tree
------------------------------------

``scan_restitch.tcl`` keeps each chain's flip-flops and their order along the strip, but lets the flip-flops of one leaf clock net follow each other, so that a chain crosses between branches only once for each leaf net (about 50 times in a chain of 417, against almost every link before). On the same placement, with the committed script at 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains by location only
     - Regrouped by leaf net
   * - Hold endpoints before repair
     - 3,417
     - 1,800
   * - Hold buffers inserted
     - 4,309
     - 2,904
   * - Setup after repair (ps)
     - +17.1
     - +17.1

It moved 3,956 ``SI`` connections.

A first version, tried at 4 threads, gave 1,803 endpoints, 2,907 buffers and +20.9 ps, and its chains shifted correctly in the project's scan shift simulation. It was wrong all the same, and sign-off found it. It also moved the buffers in front of each ``scan_out`` to the chain's new last flip-flop, and where such a buffer fed functional logic as well, the function broke. On the committed flow's tree, sign-off's ``equiv`` check found 715 registers whose next state differed from the synthesized netlist (every register written through the core's register access, ``u_control.default_action`` and the staging registers among them), and ``gatesim`` failed every bench run at the first register write::

    FAIL  equiv        5 of 6 items passed, 154 s
            fail registers: 715 of 6481 registers' next states differ from the synthesised netlist
    FAIL  gatesim      9 of 18 items passed, 229 s
            BENCH FAIL match at 716.300 ns: write 10500243 to 011e ended ERROR, expected OK

The scan shift simulation cannot see this, since it only shifts. The script now keeps each chain's first and last flip-flops at the ends, so the scan ports' wiring is never touched, and it reads the chains from the netlist by tracing from ``scan_in`` through the ``SI`` and ``QN`` pins, so that a rerun starts from the placed chains and not from the list that the previous run rewrote. With it, sign-off's structure, crossings, equiv and gatesim checks pass on the netlist after the tree, and the scan shift simulation passes on it (16 of 16 chains, 6,469 flip-flops). The global route of this tree has not been run. 
Committed run
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree and its repair
     - After global route and its repair
   * - Worst setup slack, slow corner
     - +17.1 ps
     - +20.3 ps
   * - Worst hold slack
     - +6.0 ps
     - +9.9 ps
   * - Hold buffers
     - 4,309
     - 204 more
   * - Standard cells (with taps, flow's count)
     - 76,567
     - 81,440
   * - Standard-cell area (with taps, flow's figure)
     - 8,884 um2
     - 9,293 um2
   * - Standard cells and area without taps (own ``cells.tcl``)
     - not measured
     - 75,706 and 9,126 um2
   * - Utilization of the core
     - 50.1%
     - 51.2%

The report's skew figure stays near 260 ps, because it compares a register with the earliest clock gate. The worst setup path before repair at global route was the core's response data register (-107 ps), which the repair closed.

Global route
============

The platform reserves 25% of every layer for the detailed router. The earlier trial overflowed M2, M4 and M6 by a few tracks in the band between the macro rows at 33% average use. With the reserve cut to 10% above M2 (``grt_prepare.tcl``), global routing finished with no overflow after twelve of its thirty extra iterations, in 7 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              770055        311040           40.39%             0 /  0 /  0
    M3             1168836        408835           34.98%             0 /  0 /  0
    M4              865256        265798           30.72%             0 /  0 /  0
    M5              980926        210414           21.45%             0 /  0 /  0
    M6              896116        234191           26.13%             0 /  0 /  0
    M7              903166         54539            6.04%             0 /  0 /  0
    Total          5584355       1484817           26.59%             0 /  0 /  0

No antenna violation was found after global routing.

Detailed route, stopped
=======================

Detailed routing of that global route at 8 threads took 49 minutes for its first pass and left 53,028 violations, most of them on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   3906      0   1175      0    462      0     49      0     12      0      1
    Metal Spacing       64   1477      0   3707      0    753      0     88      0     23      0      2
    Short                0   5818    276   1571     39   1156     38    275      6     96      1      3
    eolKeepOut           0  17343      0   3687      0   2344      0    276      0     69      0      3

The second pass had done a fifth of the die after 11 minutes, so at that pace routing would not have finished within the working day. It was stopped. M2 and M3 hold the cell pins, and the global route had filled them to 40% and 35% while M5 to M7 stayed at 6 to 26%. The global route was therefore run again with more room kept on M2 (45%) and M3 (30%), and 10% above, so that wires move up and the detailed router has room for pin access. Detailed routing now takes 14 threads, since nothing else runs beside it.

Global route with room on M2 and M3
====================================

The run of commit b251f01 repeats the global route from the same tree. It again ends with no overflow, with the wires moved up::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              554892        239100           43.09%             0 /  0 /  0
    M3              920677        357932           38.88%             0 /  0 /  0
    M4              865256        302893           35.01%             0 /  0 /  0
    M5              980926        263319           26.84%             0 /  0 /  0
    M6              896116        265272           29.60%             0 /  0 /  0
    M7              903166         96926           10.73%             0 /  0 /  0
    Total          5121033       1525442           29.79%             0 /  0 /  0

Timing came out worse than in the first global route. After the stage's own repair the worst setup slack is -34.6 ps (TNS -90 ps), hold +9.9 ps with 483 more hold buffers, and 76,150 cells (9,187 um2, own ``cells.tcl``). The spread of register clock arrivals at the slow corner rose from 111 ps to 168 ps (own ``clocks.tcl``, parasitics from global routes), and the worst path is an operand select in the ALU array, from an instruction bit through a select decode that drives 35 fF at 386 ps of slew::

    Startpoint: u_action.instruction_s5[82]$_DFF_P_
    Endpoint: u_execute.gen_slot[5].gen_alu.operand_a_s6[6]$_DFF_P_
      _084661_/Y (AO21x1_ASAP7_75t_SL)   5 loads  34.69 fF  385.68 ps slew  145.78 ps
      _102540_/Y (NOR2x2_ASAP7_75t_L)   10 loads  18.63 fF  196.00 ps slew  126.04 ps
                                 -34.60   slack (VIOLATED)

Port-register skew stays within the 44 ps target (28.4 ps slow, 16.8 ps fast).

Detailed routing of this global route at 14 threads converged much better than the first, but not within the working day:

.. list-table::
   :header-rows: 1

   * - Pass
     - First global route, 8 threads
     - Second global route, 14 threads
   * - 0
     - 53,028 violations, 49 min
     - 37,035 violations, 24 min
   * - 1
     - stopped at a fifth after 11 min
     - 10,437 violations, 33 min
   * - 2
     -
     - about 9,800 at seven tenths after 15 min, then stopped

It was stopped so that the tree and global route of the committed flow, with the scan chains regrouped, could be rebuilt before the end of the day. With about 10,000 violations after two passes, and most of them on M2 (eolKeepOut and end-of-line spacing), a complete route is expected to take some two hours.

What was not run
================

Sign-off's logic and gate-level checks (size, structure, crossings, equiv, rtl, gatesim) were run on the netlist after the tree, with a configuration outside the repository that points at that database, and all passed: 66,484 cells synthesized, the bench passing on the netlist from random starts, and the netlist proved equal to the synthesized one and to the RTL. Nothing here was timed by sign-off itself; the slacks are the flow's own, with estimated parasitics.
