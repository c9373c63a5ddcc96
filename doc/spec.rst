==========================
Jacana-MAU Specification
==========================

Jacana-MAU is one match-action stage of a 12.8 Tb/s data-center switch. The chip has eight pipes of twelve ingress and twelve egress stages, so the block is placed 192 times, and its area is the cost that matters. It is a flat ASAP7 block with 11 SRAM macros and about 75,000 standard cells, running at 1.08 GHz in the base stepping and at 1.125 GHz after a timing ECO. The plan first estimated 50,000 cells. The first synthesis at the smallest slot count that the specification allows gave 66,484, and the first routed run (commit fdb660f) placed 69,625 and routed 74,835, without taps or fill. That routed count is now the planned size, and the block may grow by at most 10% over it. The stage follows the match-action unit described in *Programmable Forwarding Planes at Terabit/s Speeds* (Hot Chips 30, the match and action pages) and *Intel Tofino2, a 12.9 Tbps P4-Programmable Ethernet Switch*, cut down to one exact-match table.

What the stage does, as seen at its ports and registers, is given in *Jacana-MAU Interface*. This document explains how it is built.

The RTL is frozen at commit da9a2b5, and the outline with it. From there on an RTL change needs a reason from a report, a design review finding or a failing test, named in its commit message and in the run record or the review table.

The block has three steppings. The base stepping runs at 1.08 GHz. The clock raise is a timing ECO of the base's routed database, at 1.125 GHz, with the same function. Metal stepping 1 is a functional ECO of the clock raise's database that changes only wires and vias: it adds the signed compares SMIN and SMAX and reads version 0x11 in ``IDENT``. The RTL builds the base and the clock raise as it is, and metal stepping 1 with the define ``MAU_SIGNED_MINMAX``. Which stepping has which instruction set is given in *Jacana-MAU Interface*.

Pipeline
========

Cycle n is the logic between rising edge n and edge n + 1 of ``clk``, counted from the edge that samples ``phv_in``. Each vector advances one stage per cycle and leaves seven cycles after it was sampled, which is inside the bound of ten and leaves three cycles for retiming a stage that cannot close.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Cycle
     - Work
     - Registered at its end
   * - 0
     - Key crossbar: seven 32:1 multiplexers of 16 bits
     - key (112), valid, PHV
   * - 1
     - Four CRC-8 trees over key and seed; table address mux; match bank address and write port
     - match SRAM inputs, two key copies (one per bank pair), four indices, valid, PHV
   * - 2
     - Match read (SRAM), four 113-bit compares, way select with priority to the lowest way
     - hit, way, index, instruction address, SALU enables and index, valid, PHV
   * - 3
     - Instruction address (or the default) to the instruction bank; the hit way's index to its action bank; SALU index to both regfile read ports; SALU field select
     - SRAM and regfile read inputs, SALU field values, hit, way, valid, PHV
   * - 4
     - Instruction and action read; action way select or default; regfile read, forwarding, two 32-bit adds, regfile write
     - instruction (256), action (64), SALU results (2 x 32), regfile write port and its copy, valid, PHV
   * - 5
     - Operand select for every slot: 21 sources of 32 bits for A and B; a NOP becomes "pass A" with A the slot's own container
     - operands A and B, opcodes, pass-through containers, valid
   * - 6
     - ALU: add, subtract, logic, min, max, result select
     - ``phv_out_valid``, ``phv_out_data``

In metal stepping 1, cycle 4 registers SMIN and SMAX (opcodes 10 and 11) as MIN and MAX with a signed flag for the slot. Cycle 5 inverts the sign bits of both operands of a signed slot and registers the flag again, inverted, so that the unsigned compare of cycle 6 orders them as two's-complement numbers, and cycle 6 inverts the sign bit of the result back. The RTL holds the cycle 6 flag inverted because the stepping's spare flip-flop holds it so (its QN output is then the flag, into an XOR beside the result), and sign-off's equivalence checks match each register of the layout with one of the RTL that holds the same value. This costs one gate in each of the cycle 5 and cycle 6 paths of the sign bits, and two flip-flops for each slot, which the spare cells provide.

The PHV is delayed in registers from cycle 0 to cycle 4. Each stage's data registers sit behind one clock gate enabled by that stage's valid bit, so they hold their value in bubbles and ``phv_out_data`` keeps its last vector.

Units
=====

Key crossbar and hash
---------------------

The crossbar is seven 16-bit 32:1 multiplexers whose selects come straight from ``KEY_SELECT``. Each CRC-8 over the 112-bit key and 8-bit seed is linear, so it reduces to one XOR tree per index bit of at most 120 inputs, about seven levels of XOR2. The trees are written as a loop over the serial definition and left to synthesis to flatten. At the end of cycle 1 the index goes both into the SRAM address and into a register, since the compare in cycle 2 and the action read in cycle 3 need it.

Match
-----

Each way has a 256 x 128 bank. In cycle 1 the address is the way's index, or the table command's index when a command's bubble is at that stage. The bank's output arrives in cycle 2 about 240 ps after the edge, with its 10% derate, and is compared with a key copy kept in the channel of the bank's pair. Only the 4-bit hit vector and the winning entry's 15 control bits leave the channels.

Action and instruction
----------------------

In cycle 3 the hit way's action bank is enabled at the hit index, and the instruction bank at the entry's instruction address, or at ``DEFAULT_INSTR`` on a miss. Only enabled banks are read, which keeps SRAM power to one action bank per vector. In cycle 4 the action word of the hit way, or ``DEFAULT_ACTION``, is registered with the instruction word.

Stateful ALUs
-------------

Each SALU is a 128 x 64 1R1W regfile holding counter 0 in bits 31:0 and counter 1 in bits 63:32. The read address is applied in cycle 3 and the data arrives in cycle 4, where each counter is incremented and written back at the end of the same cycle. This read-add-write loop is one cycle and cannot be pipelined, because consecutive vectors may hit the same index.

The regfile reads the old word when a read and a write meet on one index at one edge. So the write port's address, data and enable are captured in a register at every edge, whatever drove them (a vector, ``WRITE_COUNTER`` or ``INIT``), and a read in cycle 4 whose index equals that register's index takes the registered data instead of the regfile output. The SALU adder and ``READ_COUNTER`` share this path, which is why a counter read in a bubble returns every update before it. One register is enough, because the regfile holds each write one edge after it was made.

The loop is the block's tightest path: regfile output (about 240 ps with derate), the forwarding compare and 64-bit 2:1 mux (about 60 ps), a 32-bit add (about 170 ps), and 50 ps of regfile setup, which is about 520 ps of the 850 ps of nominal path left in the period. The counter 1 field is chosen in cycle 3 and registered, so the 32:1 field multiplexer is not in the loop.

Operand select and ALUs
-----------------------

Cycle 5 selects operands A and B for every slot from 16 containers, two action words, two SALU results, and zero or the immediate for B. Each PHV bit fans out to two multiplexer inputs per slot here, 24 with the twelve slots of this build, so the stage does nothing else. A NOP or reserved opcode is turned into "pass A" with A set to the slot's own container, so cycle 6 needs no copy of the incoming vector. Cycle 6 runs one 32-bit adder-subtractor, one comparator and the logic ops per slot, and a result multiplexer. With ``ALU_SLOTS`` below 16, containers without a slot are registered unchanged at the end of cycle 5. The slot count is the one figure that moves the block's size much, and the specification allows 12 to 16. The first synthesis gave 79,527 cells at 16 slots and 66,346 at 12, both above the planned 50,000, so the build uses 12 and containers 12 to 15 pass through.

Ring node and the core crossing
-------------------------------

The ring node runs on ``ring_clk`` at the south-west corner. Words are registered at ``ring_in`` and at ``ring_out``. The in-place answer is computed between the two registers from the word, the ring registers and the state of the crossing.

A core request crosses by a toggle handshake. The ring side holds the request (kind, address, data) in registers that it does not change while a request is in flight, and toggles ``request``. The core synchronizes the toggle with two flip-flops, copies the request into its own registers when it sees a change, runs it in one cycle, loads its response registers, and toggles ``acknowledge``. The ring side synchronizes ``acknowledge`` and, on a change, copies the held response into ``LAST_STATUS`` and ``RING_RESULT``. Both data crossings are held data qualified by a synchronized toggle.

Each domain's reset state crosses too. The core sends ``core_down``, which is its reset stretched to at least 16 cycles. While it is set the core holds ``acknowledge`` and follows the request toggle without acting on it, and on the last cycle of the stretch it loads ``acknowledge`` from the synchronized request. As long as the stretch of 16 ``clk`` cycles spans a ``ring_clk`` period, some ``ring_clk`` edge samples ``core_down`` high no later than the first edge that samples such an ``acknowledge`` change. The ring side then ends a request in flight with RESET and marks the handshake as realigning until the toggles agree. A request in flight is therefore never run twice and never reported done without running. The ring sends ``ring_down``, its own reset. While the core sees it, it follows the request toggle and loads ``acknowledge`` from it, and the ring side comes out of reset realigning. The failing cases that led to these rules are in *Jacana-MAU Design Review*, finding R4.

The two reset rules bound the clock ratio. The ring reset rule needs ``clk`` to run at least twice as fast as ``ring_clk``, so that the core sees ``ring_down`` before the request toggle that the reset clears. At a ratio of 1.25 a request can run twice. The core reset rule holds only while ``clk`` runs at most 16 times as fast as ``ring_clk``. At higher ratios a short core reset can fall between two ``ring_clk`` edges, and a request in flight is then reported done without having run. The functional ratio is 5.4 (5.6 in the clock raise), and in scan shift both clocks run at 10 ns with no function to protect.

Table commands
--------------

The core side holds the staging registers, the configuration registers and one pending command. When the command finds a bubble in the input register, a token enters the pipeline with that bubble, and each memory port does the command's access when the token reaches its stage: the match banks in cycle 1, the action and instruction banks and the regfile read in cycle 3, and the regfile write in cycle 4. Read data is captured into the staging registers in the cycle after the read. Since the bubble carries no vector, the token never competes with a vector for a port. ``INIT`` sends one token per bubble with its own index, so its index travels with the token.

A ``WRITE_ENTRY`` writes the match bank in cycle 1 and the action bank in cycle 3. If a core reset cleared the token between the two, the entry would be left with the new key and the old action word, and a vector arriving just after the reset would hit it. So the two stages that carry a started entry write from the match bank to the action bank (the way bits, with the token's index and ``STAGE_ACTION``) have no reset, and the action write always follows the match write. The reset clears the token in cycle 1 at once, so these stages hold zero within two cycles of any reset and need no reset of their own.

Memories
========

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Words x bits
     - Use
     - Size (um)
   * - ``fakeram_256x128``
     - 4
     - 256 x 128
     - match ways 0 to 3
     - 16.72 x 84.0
   * - ``fakeram_256x64``
     - 4
     - 256 x 64
     - action data, one bank per way
     - 16.72 x 42.0
   * - ``fakeram7_64x256``
     - 1
     - 64 x 256
     - instructions
     - 33.25 x 46.8
   * - ``fakeregfile_128x64``
     - 2
     - 128 x 64, 1R1W
     - SALU counters
     - 8.36 x 33.6

The macros add up to 10,545 um2. Every macro sits behind a wrapper module. The kit has no usable simulation model for the last two, so the project keeps its own with the kit's pin names. All signal pins are on the macro's left edge on M4, and the macro timing views are typical only, so the constraints derate the macros by 10% at every corner.

Clocks, resets and test
=======================

``clk`` drives about 6,500 flip-flops, the 11 macros (13 clock pins) and the clock gates. ``ring_clk`` drives a few hundred flip-flops of the ring node and the ring half of the crossing. The two are asynchronous, and every path between them is one of the crossings above.

Each reset asserts asynchronously and releases through a two-stage synchronizer, followed by one register stage that distributes it. Every other flip-flop uses a synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous reset. The reset is ORed into the enable of every clock gate whose registers have a reset value. In ``scan_mode`` the synchronizer is bypassed, so the reset is controllable from its pin.

Clock gates are the kit's integrated clock gate cell with its test enable on ``scan_en``. Scan replaces every flip-flop except the synchronizers, in 15 chains on ``clk`` and one on ``ring_clk``, each at most about 500 flip-flops, so no lockup latches are needed.

Timing budget
=============

At the slow corner (0.63 V, 100 C) the period is 925.9 ps. Setup uncertainty takes 27.8 ps (3%) and the 5% derate about 45 ps, which leaves about 850 ps of nominal path. The vector ports leave 60% of the period on the way in (555 ps after the 370 ps input delay) and 62% on the way out.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Path
     - Estimate (ps)
   * - 1
     - key register, 7-level CRC tree, command mux, wire to SRAM, 55 ps setup
     - 500
   * - 2
     - SRAM read, 113-bit compare, 4-way priority select
     - 560
   * - 4
     - regfile read, forwarding mux, 32-bit adder, regfile setup
     - 520
   * - 5
     - 21:1 operand mux with fan-out 32 per PHV bit
     - 450
   * - 6
     - 32-bit add and compare, result mux, output register
     - 450

Hold at the fast corner needs about 50 ps at every SRAM input, about 1,300 pins. The SRAM clock pins are placed early in the tree instead of buffering each input, which also gives back setup on the SRAM output paths.

The clock raise to 1.125 GHz (888.9 ps) takes 37 ps from every path, and the ECO may add only 2% of cell area and move only 5% of instances. The base design is therefore closed with about 40 ps of setup margin wherever the floorplan allows, SLVT stays well under its 28% cap, and the rows keep room for resizing. Sign-off holds registers on port paths within 5% of the period of the mean clock arrival, 44.4 ps at 1.125 GHz against 46.3 ps at the base clock, and the tree is frozen at the raise, so the base tree is built to 44 ps there.

Floorplan
=========

The starting estimate was 8,000 um2 of standard cells and 10,545 um2 of macros. At 48% utilization that gives a core of about 38,600 um2, about 224 um wide and 172 um tall at 1.3:1, with the long side along the data flow. The outline was sized from the netlist of the frozen RTL (commit da9a2b5), which holds 7,557 um2 of standard cells at 12 slots, 8,029 um2 once the scan flip-flops replace the plain ones. That gives a core of 224.262 x 172.800 um (47.93% at the start) and, with four rows of margin all round, a die of 226.422 x 174.960 um (39,615 um2). The outline is frozen with the RTL and written into the flow settings, so a change of synthesis settings can't move it.

.. code-block:: text

    north +--------------------------------------------------------------+
          |      |M0 ch M1 M2 ch M3|  IB   |                             |
   west   | in   |  match, 84 um   |       |   operand select            | east
   phv_in | key  +-----------------+-------+   ALU slots 0..11           | phv_out
          | xbar   PHV delay band, compare    SALU     output register   |
          | hash +-----------------+-----+                               |
          | ring |A0 ch A1 A2 ch A3|S0 S1|                               |
    south +--------------------------------------------------------------+
            ring, clk, rst_n, scan pins

The west strip, about 40 um wide, holds the input register, the crossbar and the hash trees, with the ring node at the south-west corner. The match banks form the north row in two mirrored pairs, the left bank of each pair flipped (MY), so that each pair's 267-pin edges face a shared channel with the pair's key copy and compares. The pinless edges of the middle two banks abut. The instruction bank follows on the north edge, its pin edge facing the ALU array. The action banks form the south row in the same way, and the two regfiles follow as a pair around the SALU logic. Channels between facing pin edges are at least 14 um, since shorter rows beside a macro get no tap. Both rows end near x = 175 um, which leaves the east 50 um and the band under the instruction bank to the ALU array, the largest logic. The PHV delay band runs between the two macro rows.

``phv_in`` is on the west edge and ``phv_out`` on the east edge, bit n of each at the same height, so that stages abut. Clocks, resets, the ring and the scan ports are on the south edge.

Signals use M1 to M7. M8 and M9 carry only power, as wide straps, with the block's supply pins on M9. M5 straps over each macro join its M4 supply pins. The static IR-drop budget is 2.5% of each rail, 17.5 mV at 0.7 V, with 5 mW for each 256x128 or 64x256 macro and 3 mW for each 256x64 or 128x64 macro. The block's drop is measured from its own M9 pins. The drop of the chip's bumps and top grid adds to it, so chip integration must budget that part above the block.

Spare cells
===========

The base holds spare cells, so that a late functional fix can be made in metal alone, without new base-layer masks. They are put in after global placement by the flow, in clusters beside the logic that is likeliest to change. Each cluster is placed at the centre of its reference cells and legalized with the rest. The ALU slots have three clusters each, because a change of an opcode touches the instruction register, the operand registers and the output register, which are up to 80 um apart.

.. list-table::
   :header-rows: 1
   :widths: 14 26 44 16

   * - Cluster
     - Placed beside
     - Contents
     - Cells
   * - decode, one per slot
     - the slot's opcode field in the instruction register (cycle 4)
     - INVx2 (2), NAND2x1, NOR2x1 (2), AND2x2 (2), OR2x2, AO21x2, OA21x2, XNOR2x1, one flip-flop
     - 12 + 3 ties
   * - operand, one per slot
     - the slot's opcode register and the sign bits of its operand registers (cycle 5)
     - XNOR2x2 (2), XOR2x2, INVx2, NAND2x1, NOR2x1, AO21x2, BUFx4, one flip-flop
     - 9 + 2 ties
   * - result, one per slot
     - the top byte of the slot's result in the output register (cycle 6)
     - XOR2x2, XNOR2x2, INVx2, NAND2x1
     - 4 + 1 tie
   * - control, table, salu0, salu1, match
     - the register ring's core side, the table engine, each SALU, the match unit
     - XOR2x1, XNOR2x1, INVx2 (2), NAND2x1, NOR2x1, AND2x2, OR2x2, AO21x2, OA21x2, two flip-flops
     - 12 + 3 ties
   * - ring
     - the ring node
     - AND5x1 (4), AND4x1 (3), OR2x2 (2), INVx2 (2), NAND2x1, NOR2x1, XOR2x1, AO21x2, two flip-flops
     - 17 + 7 ties

That is 42 clusters with 377 spare cells, 36 of them flip-flops, and 94 tie cells, 471 cells in all. The ring's cluster holds wide ANDs because its register decode reads 23 bits (kind, hop and address). The plan was sized from metal stepping 1, which takes 6 gates and 2 flip-flops in each of the 12 slots and 7 gates in the ring, 103 cells, and leaves about two thirds of every kind of cluster for the next fix. With the spares the block stays under its ceiling of 82,318 cells.

The gates are SLVT, because a patch lands on paths that were closed without it, and the flip-flops are LVT (DFFHQNx1) like the design's. Every gate input and flip-flop data input is tied low through a tie cell (TIELOx1) that drives at most eight of them, and every output is left open. The gates and tie cells are ``dont_touch``, so that the flow's repair leaves them alone. The flip-flops are not, since a ``dont_touch`` flip-flop stops the tree builder. Each is clocked from the clock net of a reference register of its cluster (the slot's instruction register bit 1, or opcode register bit 0, or the first register of the unit), so the tree is built with it as a sink, and a fix that uses it changes no clock wire. They cost a clock pin each on trees of some thousand sinks. They are not in the scan chains, so logic that a fix hangs on a spare flip-flop is not scan tested.

Spare cells are named ``spare_<cluster>_<cell>_<n>``, for example ``spare_operand3_xnor2x2_1``, their tie cells ``spare_<cluster>_tie<n>`` and the tie nets ``spare_<cluster>_low<n>``. The own cell count counts them apart from cells that drive nothing.

