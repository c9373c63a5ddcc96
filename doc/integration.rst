==============================
Jacana-MAU Integration Notes
==============================

Jacana-MAU is placed 192 times, twelve ingress and twelve egress stages in each of eight pipes. The stages of a pipe abut east to west, so ``phv_out`` of one stage meets ``phv_in`` of the next without routing, and the ring passes through the stages in a daisy chain along their south edges. This page lists what the chip must provide around the block and what the block delivers.

Abutment and pins
=================

``phv_in_data[n]`` on the west edge and ``phv_out_data[n]`` on the east edge are at the same height and on the same layer, and so are the two valid bits. Clocks, resets, ring and scan pins are on the south edge, with the ring toward the south-west corner. The exact pin shapes are in the delivered LEF.

The vector ports are budgeted for a flop-to-flop connection between neighbouring stages: the block takes 40% of the period as input delay and 38% as output delay, counted from its mean clock arrival. The chip's clock tree must deliver ``clk`` to neighbouring stages within the remaining 22%, less wire and the receiving register's setup. The ring ports assume 2.5 ns on each side of the 5 ns ring cycle.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Signal
     - Requirement
   * - ``clk``
     - 1.08 GHz in the base stepping, 1.125 GHz in the ECO stepping; 10 ns in scan shift
   * - ``ring_clk``
     - 200 MHz, asynchronous to ``clk``; 10 ns in scan shift. ``clk`` must be at least about twice as fast as ``ring_clk``
   * - ``rst_n``, ``ring_rst_n``
     - active low, may assert asynchronously, and are synchronized inside the block. Either may be asserted alone
   * - ``scan_mode``, ``scan_en``
     - 0 in functional use; both 1 during shift

The block's tree is built to its own clock pin. Its insertion delay at each corner is in the sign-off report of the delivered database and must be balanced at the chip level against the neighbouring stages.

Traffic
=======

The stage accepts a vector in every cycle and never stalls. Table commands run in bubbles, cycles with ``phv_in_valid`` low, so the parser or the stage before must leave at least one bubble in every 1,024 cycles while software has a table command pending. Software runs ``INIT`` after power-up and writes every instruction it uses before traffic starts, because the memories start with random contents.

Power
=====

Supply pins are on M9. The block's static IR drop is measured from those pins, with the specification's limit of 2.5% per rail, so the drop in the chip's bumps and top grid must be budgeted on top of it. Signals stay on M1 to M7.

Deliverables
============

For each stepping (base at 1.08 GHz and ECO at 1.125 GHz) the block is to deliver GDS, LEF, Liberty at the slow and fast corners, the netlist, SPEF and the SDC of each mode, and the sign-off configuration that judged it. The flow does not build these views yet.
