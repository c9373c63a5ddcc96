======================================
Placement at 16 ALU slots (review R9)
======================================

Design review R9 asked for the placement density and congestion maps at the plan's 16 slots, since the build uses 12. ``make slots16-maps`` runs the committed flow (commit 2a059a3, RTL da9a2b5) with ``ALU_SLOTS`` = 16 in its own folder at 4 threads, through detailed placement, and draws the maps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 12 slots (committed run)
     - 16 slots
   * - Core (um)
     - 224.3 x 172.8
     - 232.1 x 178.7
   * - Start utilization
     - 47.93%
     - 47.97%
   * - Standard cells after placement (with taps)
     - 75,295
     - 89,683
   * - Standard-cell area
     - 8,659 um2
     - 10,303 um2
   * - Worst setup slack after detailed placement
     - +7.6 ps
     - +16.1 ps

.. image:: images/slots16_placement_density.png

.. image:: images/slots16_congestion_rudy.png

The density map shows the plan's fix holding: the east strip and the band under the instruction bank take the ALU array at 50 to 60% in most bins, and no region is packed far above the rest. The west strip stays near 20%, since the crossbar and hash are small. The estimated congestion, though, runs above 100% in the band between the macro rows from about x = 90 um to x = 200 um, as at 12 slots but wider. At 12 slots the same hot spot routed globally with no overflow once the router's reserve was cut to 10% above M2 (run "Clock tree and global route"). The 16-slot placement was not routed, so whether it routes is not known.
