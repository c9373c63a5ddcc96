=====================
Jacana-MAU Interface
=====================

Jacana-MAU is one match-action stage. It takes a 512-bit packet header vector (PHV) in every cycle of ``clk``, looks up one exact-match table keyed on fields of the vector, runs the matched instruction over the sixteen 32-bit containers, counts in two stateful ALUs, and hands the vector on seven cycles later. Software reaches the tables and registers over a register ring on ``ring_clk``. This document gives everything that is visible at the ports and registers. A testbench can be written from it alone.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Core clock, 1.08 GHz (0.9259 ns)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 200 MHz, asynchronous to ``clk``. In functional use, ``clk`` runs at least twice and at most 16 times as fast as ``ring_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous assertion
   * - ``phv_in_valid``
     - in
     - 1
     - A vector is offered in this cycle
   * - ``phv_in_data``
     - in
     - 512
     - Container k is ``phv_in_data[32k+31:32k]``
   * - ``phv_out_valid``
     - out
     - 1
     - A vector leaves in this cycle
   * - ``phv_out_data``
     - out
     - 512
     - Same layout as ``phv_in_data``; holds its last value while ``phv_out_valid`` is low
   * - ``ring_in_*``
     - in
     - 58
     - Ring word from the previous node, see `Ring words`_
   * - ``ring_out_*``
     - out
     - 58
     - Ring word to the next node
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     - Test mode, 0 in functional use; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs, chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs, low until scan insertion

All ports are sampled or driven on the rising edge of their clock. There is no back-pressure on either interface.

Vector interface
================

A vector sampled with ``phv_in_valid`` high at rising edge *t* of ``clk`` leaves on ``phv_out_data`` after rising edge *t* + 7, with ``phv_out_valid`` high for that one cycle. The latency is exactly seven cycles for every vector, and one vector can be accepted in every cycle. A cycle in which ``phv_in_valid`` is low is a *bubble*. Bubbles carry table commands (see `Table commands`_) and leave as cycles with ``phv_out_valid`` low.

Processing of one vector
------------------------

1. **Key.** Half-container h (0 to 31) is ``phv_in_data[16h+15:16h]``. Key field f (0 to 6) is the half-container that ``KEY_SELECT_f`` names, and it sits at ``key[16f+15:16f]`` of the 112-bit key.
2. **Hash.** Way w (0 to 3) computes an 8-bit index as a CRC-8 of the key with polynomial P(w), no reflection and no final XOR, starting from ``HASH_SEED_w``, with ``key[111]`` shifted in first. P(0) = 0x07, P(1) = 0x1D, P(2) = 0x2F, P(3) = 0x9B. One step for key bit b is ``fb = crc[7] ^ b; crc = (crc << 1) & 0xFF; if fb: crc ^= P``.
3. **Match.** Way w reads its 128-bit entry at its index. The entry hits when its valid bit is set and its key equals the vector's key. When several ways hit, the lowest way wins.
4. **Hit.** The winning entry gives the instruction address, the two SALU enables and the SALU index. The action word is read from the winning way's action bank at the same index.
5. **Miss.** The instruction at ``DEFAULT_INSTR`` runs, the action word is ``DEFAULT_ACTION``, and no SALU updates.
6. **SALUs.** Each SALU k whose enable is set in the hit entry updates its counter pair at the entry's SALU index: counter 0 adds 1 and counter 1 adds the zero-extended half-container that ``SALU_FIELD`` names for k. Both wrap modulo 2^32. The SALU k result is the updated counter 1, or 0 when SALU k does not update.
7. **ALUs.** Slot i of the instruction (i below ``ALU_SLOTS``) computes container i of the outgoing vector from the incoming vector, the action word, the SALU results and its immediate. Containers at or above ``ALU_SLOTS`` leave unchanged. The build has ``ALU_SLOTS`` = 12, so containers 12 to 15 always pass unchanged; the value in use is readable in ``IDENT``.

Match entry
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 111:0
     - Key
   * - 112
     - Valid
   * - 118:113
     - Instruction address
   * - 119
     - SALU 0 enable
   * - 120
     - SALU 1 enable
   * - 127:121
     - SALU index

The action word is 64 bits. Action word 0 is bits 31:0 and action word 1 is bits 63:32.

Instruction word
----------------

The instruction word is 256 bits, one 16-bit slot per container. Slot i is bits 16i+15 to 16i.

.. list-table::
   :header-rows: 1

   * - Slot bits
     - Field
   * - 3:0
     - Opcode
   * - 8:4
     - Operand A select
   * - 15:9
     - Operand B field

An operand select of 0 to 15 names that container of the incoming vector, 16 action word 0, 17 action word 1, 18 the SALU 0 result, 19 the SALU 1 result, and 20 to 31 the value zero. When bit 6 of the B field (slot bit 15) is set, operand B is the immediate, bits 5:0 of the field zero-extended. Otherwise operand B is the source that bits 4:0 of the field select, and bit 5 is ignored. Every slot reads the incoming containers, never another slot's result.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Result
   * - 0
     - NOP
     - container unchanged
   * - 1
     - SET
     - B
   * - 2
     - ADD
     - A + B modulo 2^32
   * - 3
     - SUB
     - A - B modulo 2^32
   * - 4
     - AND
     - A & B
   * - 5
     - OR
     - A | B
   * - 6
     - XOR
     - A ^ B
   * - 7
     - NOT
     - ~A
   * - 8
     - MIN
     - unsigned minimum of A and B
   * - 9
     - MAX
     - unsigned maximum of A and B
   * - 10
     - SMIN
     - signed minimum of A and B (metal stepping 1), else reserved
   * - 11
     - SMAX
     - signed maximum of A and B (metal stepping 1), else reserved
   * - 12 to 15
     - reserved
     - container unchanged, as NOP

SMIN and SMAX take A and B as two's-complement 32-bit numbers. They exist only in metal stepping 1. In the base stepping and the clock raise, opcodes 10 and 11 are reserved and leave the container unchanged, as NOP. Software tells the steppings apart by the version in ``IDENT``.

.. list-table::
   :header-rows: 1

   * - Stepping
     - Clock
     - Opcodes
     - ``IDENT`` version
   * - Base
     - 1.08 GHz
     - 0 to 9
     - 0x01
   * - Clock raise
     - 1.125 GHz
     - 0 to 9
     - 0x01
   * - Metal stepping 1
     - 1.125 GHz
     - 0 to 11
     - 0x11

Ring words
==========

The ring carries one word per ``ring_clk`` cycle. Each field exists as ``ring_in_NAME`` and ``ring_out_NAME``.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``valid``
     - 1
     - The slot carries a word
   * - ``kind``
     - 2
     - 0 read request, 1 write request, 2 read response, 3 write response
   * - ``hop``
     - 5
     - Nodes still to pass; a request with hop 0 is for this node
   * - ``addr``
     - 16
     - Register address, see `Registers`_
   * - ``data``
     - 32
     - Write data, or read data in a response
   * - ``status``
     - 2
     - In a response: 0 OK, 1 BUSY, 2 RESET, 3 ERROR; 0 in requests

A word sampled from ``ring_in_*`` at a rising edge of ``ring_clk`` leaves on ``ring_out_*`` after the next rising edge, so the node adds one cycle. A request with a nonzero hop count leaves with its hop count decremented and every other field unchanged. A response passes unchanged. A slot with ``valid`` low leaves with ``valid`` low, and its other fields are undefined.

A request with hop 0 is answered in place, in the same slot: it leaves with ``kind`` turned into the matching response, the hop count 0, the same address, and ``data`` and ``status`` as below. The ring never waits on the core.

.. list-table::
   :header-rows: 1

   * - Request
     - Answer
   * - Read of a ring register
     - OK with its value
   * - Read of any other address below 0x0100
     - ERROR, data 0
   * - Write below 0x0100
     - ERROR, data unchanged
   * - Read or write at 0x0100 or above, core idle
     - OK (the request is launched to the core), data unchanged for a write and 0 for a read
   * - The same, while a core request is in flight
     - BUSY with data as for OK, and the request is dropped
   * - The same, while the core is in reset, also with a request in flight
     - RESET with data as for OK, and the request is dropped

Core requests
-------------

A launched request crosses to the core, runs there, and comes back with a status and 32 bits of data, which land in ``RING_STATUS`` and ``RING_RESULT``. Software polls ``RING_STATUS`` until ``IN_FLIGHT`` is clear and then reads the outcome. The core returns OK for a read with the register's value in the data, OK for a write that took effect, and ERROR for an address that holds no register, a write to a read-only register, or a write that is refused (below). Only one core request is in flight at a time. A register access clears ``IN_FLIGHT`` at most 8 ``ring_clk`` cycles after the request slot (four or five at the rated clocks).

Registers
=========

Addresses count 32-bit words. Ring registers answer at once. Core registers go through a core request.

Ring registers
--------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
   * - 0x0000
     - ``IDENT``
     - 31:16 0x4A4D, 15:8 version (0x01, or 0x11 in metal stepping 1), 7:0 ``ALU_SLOTS``
     - constant
   * - 0x0001
     - ``RING_STATUS``
     - 0 ``IN_FLIGHT``, 1 ``CORE_IN_RESET``, 3:2 ``LAST_STATUS``
     - 0x1 or 0x3 (see `Resets`_)
   * - 0x0002
     - ``RING_RESULT``
     - 31:0 read data of the last completed core request, 0 after a write or an ERROR
     - 0

``IN_FLIGHT`` is set from the slot that launches a core request until its result has landed. ``CORE_IN_RESET`` follows the core's reset, seen through a synchronizer and held for at least 16 core cycles. ``LAST_STATUS`` is the status of the last core request that ended: its own status, or RESET when a core reset cut it.

Core registers
--------------

All core registers are 32 bits wide on the ring. Bits not listed read as 0 and are ignored on writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0100 + f, f = 0..6
     - ``KEY_SELECT_f``
     - RW
     - 4:0 half-container of key field f
     - 0
   * - 0x0108 + w, w = 0..3
     - ``HASH_SEED_w``
     - RW
     - 7:0 CRC start value of way w
     - 0
   * - 0x010C
     - ``SALU_FIELD``
     - RW
     - 4:0 half-container for SALU 0, 12:8 for SALU 1
     - 0
   * - 0x010D
     - ``DEFAULT_INSTR``
     - RW
     - 5:0 instruction address used on a miss
     - 0
   * - 0x010E, 0x010F
     - ``DEFAULT_ACTION_0``, ``_1``
     - RW
     - action words 0 and 1 used on a miss
     - 0
   * - 0x0110 + n, n = 0..3
     - ``STAGE_MATCH_n``
     - RW
     - bits 32n+31:32n of a match entry
     - undefined
   * - 0x0114, 0x0115
     - ``STAGE_ACTION_0``, ``_1``
     - RW
     - action words 0 and 1
     - undefined
   * - 0x0118 + n, n = 0..7
     - ``STAGE_INSTR_n``
     - RW
     - bits 32n+31:32n of an instruction word
     - undefined
   * - 0x0120, 0x0121
     - ``STAGE_COUNTER_0``, ``_1``
     - RW
     - counter 0 and counter 1
     - undefined
   * - 0x0130
     - ``COMMAND``
     - RW
     - write: starts a table command; read: 0 ``PENDING``, 1 ``WAITING``, 2 ``ABORTED``
     - 0
   * - 0x0131
     - ``ABORT``
     - WO
     - any write aborts a waiting command
     -

A write to a staging register (``STAGE_*``) while ``PENDING`` is set is refused with ERROR and changes nothing, so a command always moves the words that were staged when it was written. A read while ``PENDING`` is set returns the old or the new word. Reads of ``ABORT`` and of addresses not listed answer ERROR.

Table commands
==============

A table command moves whole words between the staging registers and the memories. Writing ``COMMAND`` with bits 3:0 the opcode, bits 5:4 the way (entry commands) or bit 4 the SALU (counter commands), and bits 15:8 the index starts it. Instruction commands use index bits 13:8 and counter commands bits 14:8.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Effect
   * - 1
     - ``WRITE_ENTRY``
     - match bank of the way at the index gets ``STAGE_MATCH``; the way's action bank at the index gets ``STAGE_ACTION``
   * - 2
     - ``READ_ENTRY``
     - ``STAGE_MATCH`` and ``STAGE_ACTION`` get the way's words at the index
   * - 3
     - ``WRITE_INSTR``
     - instruction bank at the index gets ``STAGE_INSTR``
   * - 4
     - ``READ_INSTR``
     - ``STAGE_INSTR`` gets the instruction word at the index
   * - 5
     - ``WRITE_COUNTER``
     - the SALU's counter pair at the index gets ``STAGE_COUNTER``
   * - 6
     - ``READ_COUNTER``
     - ``STAGE_COUNTER`` gets the SALU's counter pair at the index
   * - 7
     - ``INIT``
     - every match entry of every way becomes all zeros (valid clear), and every counter of both SALUs becomes 0

Other opcodes, and any ``COMMAND`` write while ``PENDING`` is set, are refused with ERROR and change nothing, ``ABORTED`` included. An accepted command sets ``PENDING`` and ``WAITING`` and clears ``ABORTED``.

A command runs in a bubble. It takes the first bubble sampled at least two ``clk`` cycles after the ``COMMAND`` write was accepted, which clears ``WAITING``, and it does each memory's access as that bubble passes the memory, so ``PENDING`` clears at most eight cycles after the bubble. ``INIT`` takes 256 bubbles, one index each (indices 0 to 127 also clear both SALUs' counters), and clears ``WAITING`` at its last one. Because the command works at each memory as the bubble passes it, every vector sampled before the bubble sees all the old words, and every vector sampled after it sees all the new ones. An entry written by ``WRITE_ENTRY`` is never seen with a new match word and an old action word, or the reverse.

A command waits as long as no bubble arrives. The stage before must deliver at least one bubble in every 1,024 cycles while software has a command pending. A write to ``ABORT`` drops a command that is still waiting for its bubble and sets ``ABORTED``. For ``INIT`` it stops further indices, lets those in progress finish and sets ``ABORTED``. It has no effect on a command whose bubble is already taken, nor when nothing is pending.

Memory contents are not reset and are random after power-up. Software runs ``INIT`` and writes every instruction it uses, including the one at ``DEFAULT_INSTR``, before sending traffic.

Resets
======

Each reset asserts at once and is released through a synchronizer in its own clock domain. Let *E* be the first rising edge of the domain's clock at which the reset input is sampled high. The domain leaves reset after edge *E* + 2, and edge *E* + 3 is the first edge at which its port accepts a transfer. In ``scan_mode`` the synchronizers are bypassed.

The shortest low time of ``rst_n`` or ``ring_rst_n`` that resets its domain in full is the minimum pulse width of the reset pin of the synchronizer flip-flops (DFFASRHQNx1). At SS the kit's Liberty gives at most 43 ps for an edge of 20 ps or faster, rising to about the transition time for edges of 80 ps or slower. The pulse need not span a clock edge.

Core reset (``rst_n``)
----------------------

- From the second rising edge of ``clk`` after ``rst_n`` falls, ``phv_out_valid`` is low and no vector is accepted. The vector due to leave after the first edge still leaves. The other vectors in flight are lost. ``phv_out_data`` keeps its last value.
- The first vector accepted after release is the one sampled at edge *E* + 3. It leaves after edge *E* + 10.
- Core registers return to their reset values, and a pending table command is dropped. The memories keep their contents. A ``WRITE_ENTRY`` whose bubble has reached the match banks still writes the action bank two cycles later, so every vector after the reset sees the entry's old pair of words or its new pair, never a mix.
- The ring keeps running. While ``CORE_IN_RESET`` is set, requests for core registers are answered RESET. A request in flight when the core reset asserts ends with ``LAST_STATUS`` = RESET. It may or may not have taken effect in the core, but it never runs after the reset. ``IN_FLIGHT`` stays set until ``CORE_IN_RESET`` has cleared and the two sides agree again, at most 8 ``ring_clk`` cycles after ``CORE_IN_RESET`` clears.
- ``CORE_IN_RESET`` is set at most 5 ``ring_clk`` cycles after ``rst_n`` falls, and clears at most 24 ``clk`` cycles plus 6 ``ring_clk`` cycles after *E*. Once it clears and ``IN_FLIGHT`` is clear, the next core request runs normally.

Ring reset (``ring_rst_n``)
---------------------------

- From the second rising edge of ``ring_clk`` after ``ring_rst_n`` falls, ``ring_out_valid`` is low and incoming words are dropped. The word due to leave after the first edge still leaves. The first word accepted after release is the one sampled at edge *E* + 3.
- ``RING_RESULT`` and ``LAST_STATUS`` are cleared. ``IN_FLIGHT`` reads set in the slot sampled at *E* + 3 and clears at most 8 ``ring_clk`` cycles later, once the core has seen the reset and the two sides agree again. If ``CORE_IN_RESET`` is set meanwhile, it clears as after a core reset (see `Core reset (rst_n)`_).
- The core keeps processing vectors and running table commands. A core request that the core had already taken completes in the core, and its result is discarded. A request that the core had not taken is dropped.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Vector and table write on the same memory and word
     - Vectors sampled before the command's bubble see the old word, those after it the new word, for every memory
   * - SALU update and a counter read or write on the same index (vector, ``READ_COUNTER``, ``WRITE_COUNTER``, ``INIT``)
     - In bubble order. A read returns every update of vectors sampled before its bubble and none after. A write is seen by every vector sampled after its bubble, and the updates of vectors before it are overwritten
   * - Two vectors back to back on the same counter index
     - The second sees the first's update; every vector counts
   * - Ring request while a core request is in flight
     - BUSY, not executed
   * - Two or more ways hit
     - Lowest way wins
   * - Cuckoo move of a key from way a to way b
     - Software writes way b first, then clears way a. Each vector sees the old pair of words or the new pair, never a mix
   * - Table command at full-rate traffic
     - Waits with ``WAITING`` set until a bubble comes; ``ABORT`` drops it
   * - Config register write (``KEY_SELECT``, ``HASH_SEED``, ``SALU_FIELD``, ``DEFAULT_*``) under traffic
     - Takes effect at one ``clk`` edge. A vector in flight across that edge may see the old value at one pipeline stage and the new at a later one. The order is free, so software changes them between bursts
   * - Core reset with traffic and a ring request in flight
     - See `Core reset (rst_n)`_
   * - Ring reset with traffic and a ring request in flight
     - See `Ring reset (ring_rst_n)`_
