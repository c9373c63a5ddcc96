===========================
Jacana-MAU Design Review
===========================

The plan was reviewed before design work by reading it against the requirements and the ASAP7 kit's views, working concrete cases through it. Each row below is a fault that was shown with a failing case. The plan was then fixed as the row says, and the specification carries the fix. The last column names the bench run or flow run that covers the row and its status.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by, status
   * - R1
     - An entry that uses both 32-bit action words and both SALUs needs 80 bits of action word, which has 64.
     - high
     - The SALU enables and one shared 7-bit index use the 9 spare bits of the match entry (112 + 1 + 6 + 9 = 128). The immediate shares the operand B field.
     - Bench run ``alu``: an entry with both action words and both SALUs. Status: see `Status`_.
   * - R2
     - Vector A hits flow F (SALU 0, index 17), vector B misses. B counts against index 17 again from a stale action word, or the model's X output corrupts the regfile.
     - high
     - The hit bit travels with the vector, SALUs are enabled only by a hit entry, and a miss uses ``DEFAULT_ACTION`` from a register.
     - Bench run ``match``: a hit followed by a miss on the same flow, and a default instruction reading both action words.
   * - R3
     - ``INIT`` clears index 5 in a bubble while the next vector reads index 5 at the same edge, and the clear is lost. A ring read meeting the previous vector's write returns the old count.
     - high
     - The regfile write port (address, data, enable) is registered at every edge whatever drives it, and every read on the same index takes the registered data.
     - Bench run ``salu``: ``INIT``, ``WRITE_COUNTER`` and ``READ_COUNTER``, each with a same-index vector just before and just after.
   * - R4
     - With a table write in flight, ``rst_n`` alone resets the core's toggles, so the ring reports the write done with the core's reset data. With the other request parity the core runs the request twice. ``ring_rst_n`` alone resets the held request while the core reads it.
     - high
     - The core copies a request when it accepts it. Each domain's reset state crosses to the other. The core holds ``acknowledge`` through its reset, which it stretches to 16 cycles, and reloads it from the synchronized request at the end. The ring ends a request in flight with RESET and realigns. The core ignores the request line while the ring is in reset.
     - Bench runs ``core_reset`` and ``ring_reset``: each reset alone at several handshake phases, with odd and even request counts.
   * - R5
     - A cuckoo insert writes way 1's action word by one command and its match word by another, and vectors for key K hit way 1 with the new key's operands for a ring round trip.
     - medium
     - ``WRITE_ENTRY`` writes both words through one bubble, the match bank as the bubble passes cycle 1 and the action bank two cycles later.
     - Bench run ``table``: a cuckoo move under full traffic, each vector checked for the old pair or the new pair.
   * - R6
     - The key was registered only at the end of cycle 0, so the compare in cycle 2 saw the next vector's key. With ``ALU_SLOTS`` at 12, containers without a slot had no register at the end of cycle 5.
     - medium
     - Key copies per bank pair and the four indices are registered at the end of cycle 1. Pass-through containers are registered at the end of cycle 5.
     - Bench run ``table``: back-to-back vectors with different keys on the same index. The build has ``ALU_SLOTS`` = 12, so every run checks containers 12 to 15 passing through.
   * - R7
     - Configuration registers behind gates enabled only by their write enables never see an edge in reset and keep random contents, and an X SRAM address with ``ce_in`` high wipes a bank in the kit's model.
     - medium
     - The reset is ORed into the enable of every gate whose registers have a reset value. A register stage after each synchronizer distributes the reset on clock edges. SRAM enables come only from reset flops, or from the two entry-write stages of R13, which the reset flushes within two cycles.
     - The four-state reset simulation (``make xcheck``), which passes and was seen to fail on a copy of the RTL with one reset term removed, and sign-off's gatesim check, which runs the bench on the routed netlist from random register starts: 18 of 18 items passed on the first routed database (run record "First routed run and whole sign-off").
   * - R8
     - With ``phv_in_valid`` high in every cycle a table command waits forever, and the single-entry handshake answers every later request BUSY.
     - medium
     - Register accesses complete without a bubble. The command waits in the core with ``WAITING`` set and can be aborted. The stage before must deliver a bubble in every 1,024 cycles while a command is pending.
     - Bench runs ``starve`` and ``workload``: a command pending under full-rate traffic, its abort, and a command given one bubble in the sustained workload.
   * - R9
     - The first floorplan put the ALU array in about 7,000 um2 at 55 to 60% after repair, while the west third sat near 11%, and the south row did not fit its 14 um channels.
     - medium
     - The west strip is about 40 um, both macro rows start there and end near x = 175 um, pinless macro edges abut, and the ALU array takes the east 50 um and the band under the instruction bank.
     - Placement density and congestion maps at ``ALU_SLOTS`` = 16 (``make slots16-maps``, run record "Placement at 16 ALU slots") and at 12 (run record of the first placement). At 16 slots the ALU region sits at 50 to 60% density with nothing far above it, but the estimated congestion exceeds 100% in the band between the macro rows. The 16-slot placement was not routed; the 12-slot build routes globally with no overflow.
   * - R10
     - Sign-off holds port registers within 5% of the period of the mean clock arrival, 46.3 ps at 1.08 GHz and 44.4 ps at 1.125 GHz. A base tree at 45 ps signs off and then fails at the raised clock with the tree frozen.
     - low
     - The base tree is built to 44 ps at the port registers.
     - Sign-off's clocks check (port_skew) and the project's skew script (``scripts/targets/clocks.tcl``, in ``make signoff``), which now counts the same 1,047 port registers as sign-off, each chain's first and last flip-flops included. On the first routed database both give 75.0 ps at the slow corner (55.1 ps at TT in sign-off) for one register, ``u_control.u_table_engine.staging_action[11]``, the first flip-flop of scan chain 9, which sits on a late leaf behind its clock gate; every other port register is within 44 ps. The row fails on that database. The fix is for the chain stitching to end chains on flip-flops near the mean arrival. The earlier figure after global route (28.4 ps) came from the script before it counted the chain ends. The ECO revision has not been built yet.

Second review
=============

A second reading of the plan against the requirements found four more cases. Each row says what the design does about it and which test shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by, status
   * - R11
     - Under full-rate traffic a ``WRITE_ENTRY`` waits for a bubble with its request still in flight, so the ``ABORT`` that would free it is answered BUSY, and so is every register access.
     - high
     - A ``COMMAND`` write is answered as soon as the command is accepted, and the command then waits in the core. Register accesses and ``ABORT`` pass it. A second ``COMMAND`` or a staging write while ``PENDING`` is set is refused with ERROR, so nothing overwrites the waiting command. ``COMMAND`` reads back whether it ran or was aborted.
     - Bench run ``starve``: with no bubble at all, a configuration write and read complete, a second ``COMMAND`` and the staging writes are refused, ``ABORT`` completes and ``COMMAND`` reads ``ABORTED``, and the table keeps its old entry. Passes; the design needed no change.
   * - R12
     - After an odd number of requests ``ring_rst_n`` alone clears the ring's request toggle to 0 while the core's copy is 1. When the core leaves the wait, it sees a change and runs the stale request registers under live traffic.
     - high
     - The core takes every change of the synchronized toggle as seen, run or not, and runs nothing while it sees the ring in reset. It reloads ``acknowledge`` from the toggle during the ring reset, and the ring side launches nothing until the two agree.
     - Bench run ``ring_reset``: the last request before the reset is a ``WRITE_COUNTER`` (odd and even counts), counters are then read back, and a command left waiting through the reset completes with each later request reporting its own result. Passes; the design needed no change.
   * - R13
     - A core reset lands between the match bank write and the action bank write of a ``WRITE_ENTRY``. The new key is valid with the old action data, and a vector in the first cycle after the reset runs the new instruction on it.
     - medium
     - The two stages that carry a started entry write from the match bank to the action bank have no reset, so the action write always follows the match write. The reset clears the first token stage, so those stages hold zero within two cycles of any reset.
     - Bench run ``core_reset``: the reset falls at 22 points around the bubble and vectors with the new key follow it from edge E + 3. Each must see the old pair or the new pair. This failed on the earlier RTL (a mix at four of the points) and passes now.
   * - R14
     - A ``rst_n`` pulse of 1 ns gives an internal reset of three or four core cycles, which the ring, sampling every 5 ns, can miss. The ring then reports a cut request done, or waits for ever.
     - medium
     - ``core_down`` holds the reset for at least 16 ``clk`` cycles after release, about 14 ns at 1.125 GHz and 15 ns at 1.08 GHz, so the ring sees it and ends the request with RESET. That is longer than two ring periods for a ``ring_clk`` above 141 MHz (135 MHz in the base), which covers the rated 200 MHz. Slower ring clocks are safe only while the stretch spans one ring period, which sets the interface's limit of 16 on the clock ratio.
     - Bench run ``core_reset``: pulses of 0.9 ns and 0.3 ns while a register write is in flight. ``CORE_IN_RESET`` is seen, the request ends with RESET and the next request runs. Passes; the design needed no change.

Closure review
==============

The first routed run missed setup, slew, clock slew, port skew and IR drop at sign-off. Reading its reports and pictures against the flow gave five more faults, this time in the flow rather than the plan (R15 to R19). The closure runs that followed gave four more (R20 to R23).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by, status
   * - R15
     - The same routed block read +10.3 ps of setup slack at global route and -80.8 ps on extracted wires. The estimate read the worst 200 endpoints 81 ps optimistic on average, because OpenRCX finds 0.20 to 0.23 fF/um on long M4 to M7 nets, two thirds of it coupling, where the platform's values give 0.15 to 0.19. Every repair margin before routing was set against that error.
     - high
     - ``flow/set_rc.tcl`` holds per-layer values fitted to the extracted slack of those endpoints, and every stage reads it. ``scripts/rc_gap.tcl`` measures the gap on any routed run.
     - Record "Wire estimates and placement of the ALU array": the global-route gap on the worst 200 endpoints fell from +80.8 to -0.2 ps on average. Run from da05b5b: +20.2 ps at global route and +49.5 ps on extracted wires at SS, so the estimate is now on the safe side. Passes.
   * - R16
     - Repair drove the vector broadcast through chains of BUFx2 with ten loads each. Their extracted slews reached 340 to 360 ps at SS against the 320 ps limit, and 3,142 pins broke it.
     - high
     - repair_design aims 20% under the Liberty slew and capacitance limits (``SLEW_MARGIN``, ``CAP_MARGIN``), and the flow's SDC caps fanout at 8.
     - Run from da05b5b: sign-off finds no pin over its slew or capacitance limit in either mode (3,142 on the first run). Passes.
   * - R17
     - Wirelength-driven placement put the select cones of all twelve slots within 32 x 15 um of one another. The spot's estimated congestion was above 100% over a third of the core, with the corners at 20 to 40%, and its nets were the ones that came out slow.
     - high
     - Timing-driven placement at a density of 0.55. Strips of the east band for each slot were tried and failed to legalize, since the broadcast then spans the whole band.
     - Record "Wire estimates and placement of the ALU array": 290 ps better at global route than the first run's placement, 23% less wire. The run from da05b5b met setup at SS on extracted wires with 49.5 ps to spare, on 725,200 um of wire against 891,803. Passes.
   * - R18
     - The clock tree's arrivals spread from 309 to 453 ps at SS, register skew 143.8 ps, with 1,881 hold buffers. Gated branches are balanced by delay buffers sized for M5 wire, while two thirds of the clock wire routes on M2 to M4, so late branches drift later once extracted. One chain head sat on the latest branch (R10).
     - medium
     - Scan chains are stitched in tree order, with their ends on flip-flops near the mean arrival, and each scan input gets its port buffer at stitching. The new placement itself shortens the branches. Two tree changes (aligning branches, clock routing on M5 to M7 only) made skew worse on the new placement and were dropped.
     - Run from da05b5b: register arrivals 353.9 to 410.6 ps at the tree's estimate, the ends of 15 of 16 chains within 3 ps of the mean, and sign-off's port skew passes. Hold at FF still missed by 5.5 ps on four scan inputs with the 10 ps margin, which is now 20 ps. Clock slew at TT still misses on 9 pins (92.8 ps at ``valid_s0``). Open.
   * - R19
     - The ECO stage stripped every signal wire and routed the block again. Every untouched net's parasitics changed, and the clock raise's frozen check could not pass that way.
     - medium
     - ``flow/eco_route.tcl`` holds every routed signal net as special wiring of the same net while the detailed router runs, so the router routes only the nets without a wire and leaves the others' shapes as they are. Untouched nets whose wire the resizer dropped get it back from the input database. ``flow/eco_route_check.tcl`` then requires every untouched net's wire, patches included, to equal the base's. Round 2 of the clock raise and the ECO stage both use them.
     - Record "Release 1.0": round 2 on the routed base of a837046, run with wider margins to give it work, added 62 cells and resized 18; 174 nets were routed again in 24 minutes with no violation, and the wire check found no untouched net changed (138,090 patches in the base, 138,150 after). The earlier route had rewritten every net and left 1,185 patches. On the base of d3e91f6, round 2 with an 18 ps hold margin added 70 buffers, routed 137 nets in 8 minutes and changed no untouched wire, and the clock raise built from it passed sign-off, frozen included, also from an empty build folder (record "Release 1.1"). The base's ECO stage, now routing in a session of its own as round 2 does, added 284 delay cells to the same base, routed 558 nets in 13 minutes and changed no untouched wire (record "Release 1.1"). Passes.
   * - R20
     - The register part of ``clk`` (50 flip-flops without a clock gate, spread over the core) and the configuration gate's tree (147) missed the 60 ps clock slew limit at TT on long leaves, up to 110.3 ps at ``valid_s0``. The tree builder clusters sinks only from 200 sinks up, a constant that no option moves, and hangs smaller nets on H-tree leaves that follow the dense groups, so an outlying register can sit 78 um from its leaf buffer.
     - medium
     - ``flow/clock_leaves.tcl``, after the tree: each register clock pin over 45 ps at SS on the estimate gets a buffer beside it, shared with its leaf's registers within 15 um, and fed from the leaf or a tree net above it, whichever keeps the group's arrival. Three earlier attempts missed: the builder's clustering, capacitance, slew, level and fanout settings leave these leaves as they are; our own clusters ahead of the builder upset its latency balancing; the resizer's clock-net buffering moves the port registers by up to 88 ps.
     - Records "Clock slew on the small trees, cell count, ring pins" and "Clock leaves and the scan-input hold margin". Run from 5c41886: 12 leaf buffers, sign-off's worst register clock slew 44.2 ps at TT on both revisions (104.6 ps at 4140193). Run from a837046: 63.6 ps on one pin, 49 um from its leaf buffer and under the script's slew bar on the estimate, whose leaf wire routed longer and lower than at 5c41886. The script now also splits registers over 40 um from their leaf buffer, choosing each feed by every register's change. Run from d3e91f6 (record "Release 1.0"): 26 leaf buffers, sign-off's worst register clock slew 26.3 ps at TT on both revisions. Passes.
   * - R21
     - The 20 ps hold margin took the block 1.6% over its planned cell count, with 7,234 hold buffers. The platform's ``*xp*`` don't-use pattern also bars the kit's delay cells, so hold repair could only chain BUFx2 cells.
     - medium
     - ``flow/hold_cells.tcl`` lets HB1xp67 to HB4xp67 back in before the hold repair after the tree and in round 2 of the clock raise. The global-route stage sets the don't-use list again before its own repair, so the few hold cells added there are buffers.
     - Record "Clock slew on the small trees, cell count, ring pins": 81,478 cells against 83,672 on the same placement, with the same setup and hold margins. The run at 4140193 is in the runs table.
   * - R22
     - The ring fields were scrambled along the south edge (``ring_in_addr`` began with bits 0, 10, 14 and 11), and ``ring_in`` and ``ring_out`` differed, so the chip's ring wiring between abutted stages would cross. ``flow/pins.tcl`` sorted port handles instead of port names.
     - medium
     - ``flow/pins.tcl`` sorts the names. ``scripts/check_floorplan.tcl`` checks that every vector and ring bus runs from bit 0 upward along its edge.
     - The check finds five buses out of order on the c05c87d placement and none on the run at 4140193; ``make check-floorplan-bad`` shows it failing on two swapped ring bits. Passes.
   * - R23
     - Hold on a scan input missed at sign-off by 7.3 ps at FF, though the flow read it at +25 ps after the tree and +26.7 ps at global route. The port-to-head wire was estimated at about twice its extracted capacitance, and the head's clock came out 19 ps later against the input budget's reference than estimated. A Vt swap cannot reach it, and a delay cell needs the incremental route of R19.
     - medium
     - ``flow/flow.sdc`` lets the 16 scan inputs change 40 ps before the mean arrival, in the flow only, so hold repair keeps these paths 40 ps above its margin. Sign-off's constraints are unchanged.
     - Record "Clock leaves and the scan-input hold margin": the run from 5c41886 missed by 7.3 ps on ``scan_in[9]``; in the run from a837046 that path has 37.7 ps at FF, and hold passes in both revisions (worst +0.6 ps at FF, a scan hop into ``valid_s0``). Passes.

Hand-off review
===============

Release 1.1 was then read as the chip team that places the block 192 times would read its hand-off. That gave seven more items (R24 to R30). None changes the RTL, the outline, a limit or a constraint budget. Release 1.3 (spare cells and metal stepping 1) added R31 and R32, for what release 1.2 lacked, and R33 to R42, for weaknesses that its work found.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by, status
   * - R24
     - The base's worst hold slack at FF was +3.7 ps (the scan hop ``data_s2[47]`` into ``valid_s0``), and the chip times the stages flat. A block must keep the margin that flat timing costs it.
     - high
     - The flat analysis of two abutted stages (``make flat``) measures that cost, and the base's ECO stage aims its hold repair above it (R25).
     - Flat analysis of release 1.1: the base loses 1.24 ps of hold inside a stage at FF, because the shared clock driver slows the clock pin's slew and the worst path launches and captures on the two roots that part at the pin; the clock raise loses none. Record "Release 1.2": the delivered base signs off with +14.6 ps of hold at FF (+3.7 ps in release 1.1), above both the 1.24 ps that flat timing cost and the +10 ps floor. The flat analysis of the delivered base ends ``FLAT PASS`` with no hold lost inside a stage at FF (+14.61 ps alone and flat) and +25.2 ps of hold across the vector hop at +40 ps of skew. Passes.
   * - R25
     - The base's ECO stage timed hold with the flow's SDC, whose scan inputs have 40 ps less hold budget than the specification's, so on the 1.1 base it buffered 272 endpoints where round 2 of the clock raise needed 70. Read fresh, its own SDC would also have left the clocks ideal, and the repair then read the SRAM inputs 28 ps short.
     - medium
     - ``flow/eco.sdc`` holds sign-off's budgets with the scan pins free, read with the clocks propagated, on sign-off's own extraction of the routed base at SS and FF. Hold aims at 20 ps and hold cells keep all but 5 ps of the worst setup. The stage is part of the base build, and its result is the delivered base.
     - A trial on the 1.1 base read setup +49.3 ps and hold +3.0 ps at FF before the repair (sign-off: +49.3 and +3.7 ps), and with a 15 ps aim signed off at +10.7 ps of hold, short of the aim by a sibling path that a hold cell sped up. Record "Release 1.2": on the routed base of the clean build (setup +52.4 ps, hold +5.5 ps at FF in the stage's view) it added 290 cells (285 delay cells, 5 buffers for slew), moved no cell of the base, routed 569 nets again, and the wire check found no other wire changed. Its route first ended with two shorts, each a new hold cell under a held wire; the route session now moves such a cell to free sites and routes its nets again in a fresh session. Sign-off: setup +52.4 ps, hold +14.6 ps at FF. Passes.
   * - R26
     - Eight clock-tree buffers drove nothing in both revisions, because ``flow/clock_leaves.tcl`` moved every register of some leaves to new leaf buffers and kept the old ones. Six more drove only the tree builder's dummy loads.
     - medium
     - The leaf script removes a leaf buffer that it empties, with its dummy loads and its net, and any buffer above left driving nothing. ``scripts/targets/cells.tcl`` counts the cells that drive nothing (``dead_cells``).
     - Record "Release 1.2": the leaf script removed 14 tree buffers (8 that drove nothing, 6 that drove only dummy loads) and kept its 26 leaf buffers. ``dead_cells`` is 0 on the delivered base (8 on release 1.1's), with 428 dummy loads. Clock slew at TT 24.4 ps (26.3 ps), register arrivals at SS 276.5 to 404.3 ps (280.2 to 398.9 ps) and at FF 160.5 to 227.9 ps (156.9 to 222.8 ps), port-register skew 24.5 ps at SS and 15.0 ps at FF (32.2 and 25.4 ps), so R20 still holds. ``make targets-bad`` shows ``dead_cells`` failing on buffers that drive nothing. Passes.
   * - R27
     - Every hand-off SDC sourced the sign-off command's helper by its install path, so the constraints could not be read on another machine.
     - medium
     - ``flow/handoff_sdc.tcl`` writes each mode's SDC at each corner with the mean-arrival budgets resolved to numbers, from the signed-off database and its SPEF. The read-back times each revision with the written SDC, in a session that cannot reach the sign-off installation, and with the project's SDC.
     - On release 1.1's databases the 24 comparisons (two revisions, three corners, two modes) agree on every endpoint to 0.01 ps, and ``make handoff-check-bad`` fails on one output budget raised by 10 ps. On the build of record "Release 1.2" the 24 comparisons pass again for both delivered revisions, and the bad input fails on that port alone. Passes.
   * - R28
     - Releases were marked by tags alone, which do not reach every clone.
     - low
     - The README and *Jacana-MAU Releases* give each release's commit hash. Tags are kept too.
     - *Jacana-MAU Releases* lists 1.0, 1.1 and 1.2, release 1.2 at dbab2f5 after its clean build (record "Release 1.2, clean build"). Done.
   * - R29
     - One mutant survives every draw of sign-off's mutants check: the SALU counter regfile's read enable stuck high. It changes only how often the regfile is read.
     - low
     - With ``scan_en`` low no test can see it at the ports. It reaches them only when ``scan_en`` rises with a counter read in flight, which opens the clock gates in the RTL; sign-off runs every bench run on the netlist as well, where ``scan_en`` shifts the chains instead, and the interface holds ``scan_en`` at 0 in functional use, so no bench run can raise it. The design and the draw stay as they are. ``make mutant-proof`` proves by k-induction that the mutated SALU gives the same result and the same read data after every requested read, and that the control unit takes counter read data only after a read, with ``scan_en`` low.
     - Both proofs pass (3 min 50 s), and ``make mutant-proof-bad`` shows the read enable stuck low failing and the capture property failing once ``scan_en`` may rise. The mutant stays a listed survivor, since no test kills it. Open.
   * - R30
     - Sign-off counted 12 exceptions and 462 excepted endpoints in the clock raise against 9 and 372 in the base, because ``eco/func.sdc`` restated the base's three ``set_max_delay`` bounds at the raised period after reading them.
     - low
     - ``constraints/mau.sdc`` takes the raised period and output budget from the caller, so the clock raise reads every constraint once. ``write_sdc`` of both revisions' func mode is line for line what it was.
     - Sign-off of release 1.1's clock raise counted 12 and 462; on the build of record "Release 1.2" the clock raise counts 9 and 372, as the base does. Passes.
   * - R31
     - Release 1.2's layout holds no spare cells. A functional fix found after the base layers are taped out would need a full mask set for every copy of the stage.
     - high
     - The base places spare cells after global placement (*Jacana-MAU Specification*, "Spare cells"), and metal stepping 1 proves them with a real change made in wires and vias alone: signed MIN and MAX on the clock raise's delivered database (``make metal``, sign-off configuration ``signoff/mau_metal.toml`` with ``frozen`` keeping ``base_layers``).
     - Build of this commit's parent flow (run record "Metal stepping 1, first build"): the base placed 377 spares and 94 ties in 42 clusters. The clock raise on it signs off (``SIGNOFF PASS``, 30 checks). The base misses hold at FF by 2.2 ps on one SRAM write enable after its ECO stage, so it does not sign off yet. Record "Release 1.3, first build": the delivered base with the ECO stage's hold pass signs off (``SIGNOFF PASS``, 28 checks, hold +19.9 ps at FF), with 81,875 placed cells and 471 spares; the clock raise is that base unchanged. Record "Release 1.3": in one ``make signoff`` from an empty build folder the base, the clock raise and metal stepping 1 (103 spares used, 13 mask layers changed) end ``SIGNOFF PASS`` with 29, 30 and 30 checks, ``frozen`` with ``base_layers`` among the stepping's. Passes.
   * - R32
     - The hand-off of release 1.2 gives Liberty views of the ``func`` mode alone, so a chip that integrates from the abstract cannot time the scan hops between stages in shift.
     - medium
     - ``make handoff`` also writes ``mau_shift_SS.lib`` and ``mau_shift_FF.lib`` from the shift constraints, each corner in a session of its own, with sign-off's copies of the sequential Liberty files, and the read-back reads all four views.
     - The shift views of both revisions of release 1.2's clean build read back with no failure (1,767 arc sets each), and ``make handoff-check-bad`` fails on a slow shift view whose cell is renamed. On the first build of release 1.3 the stepping's views were written and passed the read-back with R37's arc check; on the build of record "Release 1.3" the base's did, and the other two revisions' read-back was not seen to end before that build's machine was replaced. Partly done until the release build's views of all three read back.
   * - R33
     - ``equiv`` of the metal stepping against a full synthesis of the new RTL left 28 match-index registers undecided: two independent ABC runs build their CRC trees differently, and the proof does not close on them.
     - medium
     - ``files.synth`` of the metal stepping is the base's synthesized netlist with the fan-in cone of every register that the stepping changes or adds taken from the new RTL's synthesis, and the old logic that then drives nothing swept (``eco/metal/hybrid_netlist.py``). ``rtl`` proves the layout against the new RTL itself, so the reference's hybrid build is checked once more.
     - On a trial patch of the clock raise's database, ``equiv`` against the hybrid reference passed in 24 s, where the full new synthesis left 28 registers undecided. Record "Release 1.3": ``equiv`` of the delivered stepping proves 6,505 of 6,505 registers and 571 outputs against the hybrid reference, and ``rtl`` proves 6,474 of 6,506 registers against the new RTL (the rest as in R43). Passes.
   * - R34
     - No tool computes the functional patch. ``eco/metal/patch.v`` is written by hand at the delivered netlist's own signals, so an error in it is found only by the proofs and the gate simulation, not prevented.
     - medium
     - ``equiv`` against the new RTL's synthesis and ``rtl`` against the new RTL, and sign-off's gate simulation of every bench run on the patched netlist. The runbook in *Jacana-MAU Integration Notes* asks for all three before a stepping is delivered.
     - Gate simulation passed 20 of 20 runs on the trial patch. Record "Release 1.3": on the delivered stepping ``equiv``, ``rtl`` and the gate simulation (20 of 20 runs, synthesized and final netlists) pass. A patch error that none of the three sees stays possible, so the row stays open as a weakness of the method.
   * - R35
     - The spare flip-flops are not in the scan chains, so the 24 registers that metal stepping 1 puts on them (the signed flags of cycles 5 and 6) are not scan tested.
     - low
     - None in this stepping: stitching the spare flip-flops into the chains would change the chains' order in the base, and a stepping cannot add scan wiring without moving chain ends. The specification says so under "Spare cells".
     - Open, listed as a weakness.
   * - R36
     - A spare's output is open in the base, so the base's wires run over it. When a patch uses the spare, the held wire blocks the new pin, and the metal stepping's first route left 2 shorts on M2 at two result XNORs.
     - medium
     - The metal route gives up the wires of the nets in each violation, the blocking held net among them, and routes them again in a new session; no cell moves. A held clock net is given up only when the violations name no other held net, so that the clock tree keeps its wires where another net can make room. The nets given up are listed (``metal_2_released.txt``), and the wire check (``flow/eco_route_check.tcl``) lets them, and no other untouched net, have new wires. ``make raise-route-check-bad`` shows the check failing on a list that names a touched net.
     - In both metal attempts the first route session left 2 shorts on M2 at new spare pins; the second session routed them with 0 violations (39 s and 49 s), and the wire check passed with 2 released nets. In the second attempt one released net is a clock leaf net (``clknet_leaf_1_u_execute.clock_out``), which sign-off's ``frozen`` clock-tree check may reject; not yet run. Record "Release 1.3, first build": with the clock net kept held in the second session, that session left one violation naming only the clock net, which was then given up for a third session, so keeping the clock's wire did not succeed there. ``make raise-route-check-bad`` fails as it should. Record "Release 1.3": the same three sessions (2, 1 and 0 violations) released the same two nets, and sign-off's ``frozen`` check of the clock tree passed with the released clock net, as did the port-register skew of the stepping (26.1 ps at SS, the clock raise's 26.0 ps). Passes, with the clock net's wire given up.
   * - R37
     - The hand-off read-back fails a Liberty view only if it has no pins or no timing arcs, so a view that lost most of its arcs (the shift view written with the kit's clock gate files kept 17 arc sets of 1,767) would read back without a failure.
     - low
     - The read-back (``scripts/handoff_readback.tcl``) now fails a view in which any data input lacks a setup or a hold check, or any output a clock-to-output arc, apart from the checks that the constraints leave out with a written reason (the resets' hold, ``scan_en``'s setup in ``func``, both test pins in shift). It also fails where the two corners of one mode differ in arcs, or where a shift view lacks a ``func`` arc on any pin but the two test pins.
     - On the views of metal stepping 1 from the first build of release 1.3 the check passes. ``make handoff-check-bad`` gains a slow shift view whose 512 vector inputs lost their 1,024 checks, which fails the arc check and both comparisons that take in that view. On the build of record "Release 1.3", ``make handoff-check`` passed on the base's views with the arc check; the other two revisions' read-back and ``make handoff-check-bad`` were not seen to end before that build's machine was replaced. Open until the release build's views of all three and the bad inputs are read back.
   * - R38
     - For the metal stepping's instruction set, the bench reads each run's ``*.metal.*`` case file where one exists and the base's file where none does. A run whose metal file is missing by mistake would check the base's expectations without saying so.
     - low
     - None yet. Every run whose expectations differ between the instruction sets (``alu``, ``signed``, ``workload``, and ``ring``'s script) has its metal files, and the case generator writes them.
     - Open, listed as a weakness.
   * - R39
     - On the base with spare cells, the ECO stage's hold repair reached its 20 ps aim on estimates and left -2.2 ps at FF on the extracted route, at one SRAM write enable (``u_control.u_table_engine.entry_write_s3[3]`` to ``u_action.gen_way[3].u_action_bank.u_ram/we_in``). The repair times each net that it changes on estimates, and where the routed wire differs from the estimate the figure moves after the route. Why this path moved by 22 ps was not traced.
     - high
     - A hold pass in the ECO stage (``flow/eco.mk``): where the route's extracted hold slack is under 10 ps, the routed result goes through the same repair once more, hold alone, on the flow's extraction of that route, and its new cells are routed in the same way. The wire check then holds every untouched net to the routed base.
     - Build of record "Release 1.3": the first route read -2.2 ps on the same endpoint; the hold pass added 20 cells, routed 40 nets again (0 violations, 346 s) and read +19.9 ps after its route. The base's ``--record`` sign-off on that build ended ``SIGNOFF PASS`` with hold +19.9 ps at FF. Record "Release 1.3": the release build repeated every figure (hold pass 20 cells, 40 nets, 310 s), and the base's sign-off in ``make signoff`` passed with hold +19.9 ps at FF. Passes.
   * - R40
     - Metal stepping 1 stores each slot's cycle 6 signed flag inverted in its spare flip-flop, so that the result's sign bit passes an XOR of the result cluster, while the RTL stored the flag itself. Sign-off's ``equiv`` and ``rtl`` match no register that holds the opposite value of its partner, so the 12 spare flip-flops stayed unmatched and the 12 result sign bits behind them (``u_execute.vector_out[31]``, ``[63]`` and so on) unproved: both checks failed on the first build of release 1.3.
     - high
     - The stepping's RTL holds the flag inverted (``signed_n_s6`` in ``rtl/mau_execute.v``, behind ``MAU_SIGNED_MINMAX``), so that the layout and the RTL hold the same value in every register. The base's RTL is unchanged, and its synthesized netlist stays release 1.2's.
     - Build of record "Release 1.3, first build": with the flag held as it was, ``equiv`` failed (5 of 6 items, 12 registers unmatched) and ``rtl`` failed (4 of 6 items). On the same layout with the RTL holding the flag inverted, ``equiv`` passed 6 of 6 items and ``rtl`` 7 of 7; the stepping's design, bench, mutants and coverage checks passed on that RTL, and the stepping's whole ``--record`` sign-off on that layout ended ``SIGNOFF PASS`` with 29 checks. Record "Release 1.3": ``equiv`` (6 of 6 items) and ``rtl`` (7 of 7) pass in the release build's sign-off of the stepping. Passes.
   * - R41
     - Metal stepping 1 adds flip-flop to flip-flop paths with no gate between them: each slot's cycle 5 spare flip-flop drives its cycle 6 one directly. On the first build of release 1.3 the worst, ``spare_decode10_dffhqnx1_0`` to ``spare_operand8_dffhqnx1_0``, had +9.0 ps of hold at FF, under the 10 ps that the base keeps for flat chip timing (R24).
     - low
     - None in this stepping. Both flip-flops hang on one branch of ``clk`` down to the leaf clock gates of cycles 5 and 6, so flat timing removes the same common path and should cost this path nothing; ``make flat`` on the stepping measures it. A later stepping can put the operand cluster's spare ``BUFx4`` between them.
     - Sign-off's hold limit is met (``slack`` passes). On the build of record "Release 1.3" ``make flat`` ended ``FLAT PASS`` on the stepping, but its slack on this path was not read before that build's machine was replaced. Open, listed as a weakness until the release build's ``make flat`` is read.
   * - R42
     - Metal stepping 1 changes 13 of the 20 mask layers (M1 to M7 and V1 to V6), because its route may use every signal layer. A stepping whose wires stayed under M5 would leave four more masks (V5, M6, V6, M7) as they are.
     - medium
     - ``METAL_TOP_LAYER`` (``flow/metal.mk``) caps the patch's global and detailed route. On the first build of release 1.3 the cap at M5 first stopped the router at once (``DRT-0510``: its ``-top_routing_layer`` option is gone), which ``flow/eco_route_run.tcl`` now sets through ``set_routing_layers``; the second try stopped on ``DRT-0155``: the incremental global route had left a stripped net (``_000001_``) a guide on M6. The path that remains is to route the patch's nets in a session of their own with every held net as fixed wiring, and splice their wires back, as the flow's notes on metal-only changes describe.
     - The release build routes without a cap (13 masks). A probe on the first build's patched database (scripts outside the repository) routed the 263 nets in a scratch session from the DEF, with every held net as fixed special wiring and the route capped at M5: 2 shorts on M2 after 1,479 s (11.2 GB), at the same held nets that the uncapped route gives up (R36), and no wire above M5. The second session, which gives those nets up, did not finish, so a clean capped route is not shown. The probe also found that the cap alone keeps no more masks: the patch strips 15 nets whose old wires reach V5 and above (36 V5, 60 M6, 4 V6 and 6 M7 shapes), so V5 to M7 change even with no new wire there. Only with that old wiring left in place, unconnected, did the wire check pass with 9 changed layers (M1 to M5), and sign-off's DRC and LVS of such floating metal were not run. A fix needs the patch to strip only the branches that change. Open.
   * - R43
     - Sign-off's ``rtl`` check proves 6,450 of the base's 6,482 registers equal to the RTL (6,474 of 6,506 in metal stepping 1). The other 32, the match index registers behind the CRC hash of way 3, and the 32 address inputs of that way's match SRAM that they drive, rest on 64 random runs of 20,000 cycles, because the proof does not close through the hash. The check passes with a note that it is not a full proof.
     - medium
     - ``equiv`` proves every register and macro input of the layout equal to the synthesized netlist, and the bench runs on the RTL and, in sign-off's gate simulation, on the synthesized and final netlists. The gap is between the RTL and the synthesized netlist for those 32 registers, where only simulation stands.
     - Record "Release 1.3": ``rtl`` on the base, the clock raise and metal stepping 1 ended with 0 differences in the random runs, and the gate simulation passed 20 of 20 runs on each. The same note stands in the first build of release 1.3. Open, listed as a weakness.

Status
======

The bench runs named above are in the top-level testbench. Their results against the RTL are in the README's table of results and in the run records.
