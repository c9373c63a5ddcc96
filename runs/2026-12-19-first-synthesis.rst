=====================================================
First synthesis: cell count, hash depth and ALU slots
=====================================================

Synthesis of the full RTL at commit 949a0b6 with the project's flow settings (Yosys with the slow-corner LVT, RVT and SLVT libraries, ``SYNTH_ARGS = -noabc``, no adder map, ABC at 925.9 ps), timed in OpenSTA at the slow corner with ideal clocks and no wires.

Timing
======

The worst path ran from the key register to a match bank's address pin through a chain of 30 XOR gates::

    Startpoint: key_s1[110]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_match.gen_way[2].u_match_bank.u_ram
       ...  _092286_/Y (OA21x2_ASAP7_75t_L)         1371.7   data arrival time
                                                     848.1   data required time
                                                    -523.6   slack (VIOLATED)

The hash was written as the serial CRC in a loop, and synthesis kept the chain that the loop unrolls into. Each index bit of a CRC is the XOR of a fixed set of key and seed bits, so ``mau_hash`` now computes those sets at elaboration with a constant function and writes each bit as a reduction XOR, which Yosys builds as a balanced tree of seven levels (commit 624cafa). A random comparison of 20,000 keys and seeds on all four polynomials found no difference from the serial form, and the bench passes.

After the change the same synthesis met the clock with 93 ps to spare at the slow corner, with ideal clocks and no wires.

Cell count and ``ALU_SLOTS``
============================

.. list-table::
   :header-rows: 1

   * - ``ALU_SLOTS``
     - Cells after synthesis
     - Area after synthesis (um2, with 10,545 of macros)
   * - 16
     - 79,527
     - 19,194
   * - 12
     - 66,346
     - 17,866

Both are above the plan's 50,000 placed cells, so the allowed value nearest the plan is 12, which the RTL now uses (commit a0698e0). About 10,500 of the cells at 16 slots are buffers that ABC leaves and the floorplan removes. The placed count at 12 slots is in the record of the first placement.
