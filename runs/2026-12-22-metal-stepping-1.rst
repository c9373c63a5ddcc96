=====================================
Metal stepping 1, first build
=====================================

Build of the base with spare cells, its clock raise and metal stepping 1, from the working tree of the commit that adds this record, in an existing build folder (not a clean build). The base's synthesis was not rerun: the netlist is release 1.2's, and ``make netlist-check`` compares it with ``tests/cases/netlist/base_netlist.sha256``. Placement and everything after it were rebuilt with the spare cells.

Base and clock raise
====================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - This build
   * - Spare cells, tie cells
     - none
     - 377 and 94, in 42 clusters (``flow/spares.tcl``)
   * - Base sign-off (``signoff/mau.toml``)
     - ``SIGNOFF PASS``, 28 checks
     - ``SIGNOFF FAIL``: 28 passed, ``slack`` failed (the first run also failed ``drc`` and ``lvs`` on a GDS older than the database, which ``make eco`` had not rebuilt; with the GDS rebuilt both pass)
   * - Base hold at FF
     - +14.6 ps
     - -2.2 ps, one endpoint: ``u_control.u_table_engine.entry_write_s3[3]`` to ``u_action.gen_way[3].u_action_bank.u_ram/we_in`` (same in shift). The ECO stage reported +20.0 ps before its route and -2.2 ps on the extracted route.
   * - Base setup at SS
     - +52.4 ps
     - +47.1 ps
   * - Clock raise sign-off (``signoff/mau_eco.toml``)
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 30 checks

Metal stepping 1
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1
     - Attempt 2
   * - Patch
     - result sign bit through a XNOR; spares chosen by summed distance
     - cycle 6 flag stored inverted, result sign bit through the result cluster's XOR; spares chosen by summed squared distance
   * - Spares used
     - 115 (farthest 62.1 um, a flip-flop; result XNOR of slot 10 34.0 um)
     - 103 (every result XOR within 5.3 um)
   * - Route
     - 2 shorts on M2 at new spare pins after 865 s; 0 after a second session of 39 s
     - 2 shorts after 498 s; 0 after 49 s
   * - Nets touched, released
     - 275, 2 held nets released
     - 263, 2 held nets released (one a clock leaf net)
   * - Mask layers changed
     - 13: M1 to M7, V1 to V6
     - 13: M1 to M7, V1 to V6
   * - Flow timing, extracted
     - setup -28.0 ps (slot 10 result sign bit), -3.1 ps (slot 1); hold +13.7 ps
     - setup +3.3 ps, hold +9.0 ps
   * - Sign-off
     - not run
     - not run yet

Not run in this build: ``make metal-signoff``, the spare map picture, flat timing and hand-off of the metal stepping, and the own target scripts.
