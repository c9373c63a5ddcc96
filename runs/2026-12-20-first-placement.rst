=================================
First placement at 12 ALU slots
=================================

Three runs of the full design at 12 slots. The first used the flow scripts as they stood before they were committed, with timing-driven global placement and a mostly RVT netlist, and was carried on through clock tree synthesis and global routing to see what comes next. The second is the committed flow (commit 095bbcb on RTL a0698e0), which maps LVT first and places without timing-driven global placement. The third is the same flow with setup repair after placement aimed 40 ps above zero (``PLACE_SETUP_MARGIN = 40``), the margin that the clock raise needs. Both of the last two stop after detailed placement.

Committed flow, detailed placement
==================================

The core is 224.2 x 172.3 um (die 226.4 x 174.4 um), sized by the floorplan script at 48.05% from the netlist. After detailed placement the design area is 19,254 um2, 50% of the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (no taps, fill or macros)
     - 69,758, of them 6,505 flip-flops and 11,773 buffers
   * - Standard-cell area
     - 8,542 um2
   * - Threshold mix
     - 68,346 LVT, 1,175 RVT, 237 SLVT (0.3%)
   * - Worst setup slack, slow corner
     - -0.48 ps (TNS -0.53 ps)
   * - Worst hold slack, before any hold repair
     - -8.1 ps

The worst setup path runs from the core's register-access data to a staging register of the instruction word, across the die::

    Startpoint: u_control.access_data[0]$_DFF_P_
    Endpoint: u_control.u_table_engine.staging_instruction[61]$_DFFE_PP_
      ... five buffers on the way ...
                                 -0.48   slack (VIOLATED)

This is inside the bar of about 5% of the period (-46 ps), but it leaves none of the 40 ps of margin that the clock raise needs.

With a 40 ps setup margin
=========================

The repair after placement was then asked for 40 ps of setup slack everywhere. It reached it, for a few more SLVT cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 0
     - Margin 40 ps
   * - Worst setup slack, slow corner
     - -0.48 ps
     - +41.64 ps
   * - TNS
     - -0.53 ps
     - 0
   * - Placed cells
     - 69,758
     - 69,662
   * - Standard-cell area
     - 8,542 um2
     - 8,523 um2
   * - SLVT cells
     - 237 (0.3%)
     - 331 (0.5%)
   * - Design area after detailed placement
     - 19,254 um2 (50%)
     - 19,234 um2 (50%)

The worst setup path is now an ALU slot's opcode register into the output register (``u_execute.gen_slot[1].gen_alu.opcode_s6[3]`` to ``u_execute.vector_out[63]``, +41.64 ps). The hold misses before any hold repair are unchanged, -8.5 ps at worst, from the SALU read index into the regfile.

.. image:: images/placed.png

.. image:: images/placement_density.png

.. image:: images/congestion_rudy.png

The pictures are of the run with the 40 ps margin. The logic fills the band between the macro rows and the area under the instruction bank, and the east strip holds the ALU array. The estimated congestion peaks at the middle of the band, where the instruction bank's pin edge meets the operand select.

Trial to global route
=====================

The earlier scripts reached a placed worst slack of +5 ps with 63,708 cells, and global routing finished with no overflow (total usage 24%, M2 37% at most). Its placement is below. The clock tree was the stock one and did not hold::

    cts final report_wns           wns max -265.39
    cts final report_clock_skew    330.83 setup skew
    [INFO RSZ-0032] Inserted 7708 hold buffers.
    global route report_wns        wns max -190.09

The tree builder balanced the registers against the SRAM clock pins with a chain of twelve delay buffers, so the flip-flops were clocked about 550 ps after the source and the clock gates about 250 ps before them. Every enable path into a clock gate then lost the difference (-123 ps from ``token_s1`` into the staging clock gates), and the ``scan_en`` port, which the flow leaves free, failed by up to 190 ps into the ring's clock gates. A scan-chain end also drove its ``scan_out`` port with no buffer (300 ps slew). 
.. image:: images/flow12_placed.png

These are the next work: SRAM clock pins taken off the tree before it is built and hung on the register tree after, a tree that balances the clock gates' own pins against their registers, and ``scan_en`` timed as the shift-mode pin that it is.

What was not run
================

No run reached detailed routing, so there is no DRC, antenna, IR or sign-off figure yet, and hold was not repaired in the committed flow's runs. The committed flow's zero-margin placement was routed globally once, by a development script outside the flow, in 53 minutes: 151 overflowed edges (M2 28, M4 36, M6 87), at most 4 in one tile, and 33% of the routing resource used. The overflow sits where the estimated congestion is above 100%, in the band between the macro rows east of x = 100 um, under the operand select and the ALUs. A placement density of 0.5 in place of 0.6 did not move that hot spot and cost about 8 ps. The first routed run has to clear it, for example with blockages over the macro channels or a wider band, before detailed routing starts.
