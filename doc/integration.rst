Integration notes
=================

The macro ``sdfec`` is placed eight times in a row, west to east, with each copy's east edge abutting the next copy's west edge.
A row is built of one offered release: release 1.2 at 1.0 GHz or release 3.3 at 1.2 GHz in the slot of 321.408 x 66.420 um, or release 3.2 at 1.2 GHz in the outline of 285.12 x 62.64 um (sections Releases 1.2 and 3.3, and Release 3.2).
Releases 1.0, 1.1, 2.0, 2.1, 2.2, 3.0 and 3.1 are superseded and not for integration, because they keep the two RTL faults of ``doc/releases.rst``, section Superseded releases, and their sections below stand for a top that still holds one of them.
The chain pins of the two edges lie at identical offsets and on identical layers, so chain_e_* of one copy meets chain_w_* of the next with no routing.
The flow writes the GDS, the final netlist, the SPEF and the routed DEF of 1.0 under ``build/flow/final/``, ``make eco`` those of 1.1 under ``build/eco/final/`` and ``make grade`` those of the 1.2 GHz grade (release 2.0) under ``build/grade/final/``.
The SDC of each mode stands in ``constraints/``, and the grade's func constraints in ``grade/constraints/``.
``make handoff``, ``make eco-views`` and ``make grade-views`` write the abstract, the Liberty views at SS, TT and FF, the SPEF of each corner, the SDC of each mode and the pin order from those databases, and ``views/README.rst`` describes them.

Clocks
------

clk and axi_clk must come from the same source, with axi_clk rising on every second rising edge of clk.
The block budgets 50 ps of offset between its two clock pins in either direction, as inter-clock uncertainty in both modes.
The top must keep the divider's offset between the clk and axi_clk pins of every copy within that figure.

The block's port budgets count from the mean clock arrival at its port registers.
Each copy's chain entry registers and exit registers are clocked within 25 ps of each other, so copies abut with no clock tuning, provided that the top delivers clk to neighbouring copies within the offsets given under Two copies side by side.

Chain
-----

A chain transfer takes exactly 2 cycles through each copy, so eight copies take 16 cycles from the west end to the east end.
The chain inputs carry a minimum input delay of 0 in the block's own constraints, so every copy pads its own entry paths for hold against a twin that launches at the mean clock arrival.
The west end of the row must drive chain_w_depth and chain_w_iterations to 0 and chain_w_valid with the equalizer's transfer schedule.

Two copies side by side
-----------------------

``make check-abutment`` places a second copy at x = 321.408 um in the same orientation and compares the two copies in the abstract and in a GDS of both, which it writes to ``build/pair/sdfec_pair.gds``.
Each of the 21 chain_e pins meets its chain_w twin at the shared edge on M4 over the same y range, between y = 32.256 and 35.160 um, and the GDS pins agree with the abstract.
No other pin lies within 2.064 um of either edge, and no other shape of either copy reaches the shared edge.
The 238 rows at each end stand at y = 1.080 + 0.270k um with the same orientations, so the M1 and M2 rails of each net meet the neighbour's at the same y, with 3.456 um between their ends.

.. table:: Closest shapes of the two copies across the shared edge, other than a chain pin and its twin

   ====== ========= =========
   Layer  Distance  Spacing
   ====== ========= =========
   M2     0.080 um  0.018 um
   M3     0.090 um  0.018 um
   M4     0.120 um  0.024 um
   M5     2.040 um  0.024 um
   ====== ========= =========

The M7 supply straps lie at the same offsets in both copies, VSS at 3.728 + 5.400k um and VDD at 4.368 + 5.400k um (left edges), 59 of each.
The die width is no multiple of that pitch, so the last VDD strap of one copy ends at 317.840 um and the first VSS strap of the next begins 7.024 um further east, against a spacing of 0.072 um, and straps of one net stand 8.208 um apart across the edge.

``make check-pair-timing`` connects the west copy's chain_e outputs straight to the east copy's chain_w inputs and times every chain bit at SS, TT and FF, one corner a session.
It times the pair once with the Liberty views and once flat, from both copies' final netlists with each copy's SPEF read at its instance.
Both copies take clk and axi_clk from ports of their own on one source, with the block's uncertainty (30 ps setup, 8 ps hold) and its on-chip derate of 0.95 and 1.05 on cells and wires.
The views leave that derate out of their delay arcs and hold it in their setup and hold checks, so the same derate times both forms alike.
The chain nets need no driver, load or budget, since the pins abut.
Every other port of both copies goes to a port of the pair, and scan_en and test_mode are held at 0.
The hop from one copy's exit registers to the next copy's entry registers is the one-cycle path timed here, and it lies within the 2 cycles of each copy, so a row of eight keeps its 16 cycles.

.. table:: Worst chain slack between two copies, clocks in phase

   ====== =========== =========== =============== =========== =========== ==============
   Corner Setup, Lib  Setup, flat Worst setup bit Hold, Lib   Hold, flat  Worst hold bit
   ====== =========== =========== =============== =========== =========== ==============
   SS     +548.0 ps   +549.7 ps   depth[0]        +217.1 ps   +217.2 ps   estimate[4]
   TT     +692.3 ps   +693.6 ps   depth[0]        +138.9 ps   +138.9 ps   estimate[4]
   FF     +769.3 ps   +770.6 ps   depth[0]        +96.0 ps    +96.0 ps    estimate[1]
   ====== =========== =========== =============== =========== =========== ==============

On every chain bit the flat setup slack exceeds that of the views by 0.9 to 1.7 ps and the flat hold slack differs from it by at most 0.2 ps, the largest difference being +1.7 ps of setup on depth[0] at SS.
The timer joins the two copies' SPEF nets at the shared pin by their capacitance, so the flat figures leave out the resistance of the chain wires (0.6 fF and 150 to 190 ohm in each copy), which is worth well under 1 ps.

The offset that the top may leave between neighbouring copies is a source latency on the east copy's clock ports.
It adds to the uncertainty above and holds for every pair of neighbours in the row.

.. table:: Clock offset allowed between neighbouring copies

   ======================= ======== ======== ==========================
   East copy's clk         Liberty  Flat     Bound by
   ======================= ======== ======== ==========================
   after the west copy's   95.9 ps  95.9 ps  hold at FF, estimate[1]
   before the west copy's  547.9 ps 549.6 ps setup at SS, depth[0]
   ======================= ======== ======== ==========================

The top must therefore keep each copy's clk within 95.9 ps after and 547.9 ps before its west neighbour's.
Each limit was timed again at the limit, with a worst slack of +0.1 ps, and 1 ps past it, where the chain misses by 0.9 ps.

The figures come from ``make check-abutment check-pair-timing`` on the layout of run 5 in the run table (commit 9de8e7c), with the views that ``make handoff`` wrote from it and that ``views/`` holds.
The views match the flat timing of one copy within 1.2 ps on every arc at every corner (``make check-liberty``, see ``views/README.rst``).

Release 1.1
-----------

Release 1.1 keeps the outline, pins, pin order, supply straps and placement of 1.0, so its abstract and pin order equal those of 1.0, and a top built for 1.0 takes 1.1 without change.
Its Liberty views (``views/1.1/``) differ from those of 1.0 by the small timing changes of the ECO.
On the 1.1 layout ``make eco-checks`` gave the figures below, with the 1.0 ones in brackets.

.. table:: Two copies of release 1.1

   =================================== ===================================================
   Figure                              Release 1.1 (1.0)
   =================================== ===================================================
   chain setup at SS, Liberty          +548.1 ps, depth[0] (+548.0 ps)
   chain hold at FF, Liberty           +95.8 ps, estimate[1] (+96.0 ps)
   east clk after the west copy's      at most 95.8 ps (95.9 ps)
   east clk before the west copy's     at most 548.1 ps (547.9 ps)
   flat against Liberty                within 1.7 ps (1.7 ps)
   views against flat timing of a copy 0.9, 0.6 and 0.7 ps at SS, TT and FF (1.1, 0.7, 0.8)
   abutment                            21 of 21 chain pins, rows, rails and straps as in 1.0
   =================================== ===================================================

The static drop of 1.1 is 1.35% on VDD and 1.08% on VSS, as in 1.0, and its power in the workload 110.9 mW.

Release 2.0
-----------

Release 2.0, the 1.2 GHz grade, takes the slot of release 1.0 in the row.
Its outline, pins, pin order and supply straps are those of 1.0, and its abstract and pin order (``views/2.0/``) equal those of 1.0 byte for byte, so the row's floorplan and its abutment take either grade.
Its Liberty views are written at the grade's clocks, clk at 0.833 ns and axi_clk at 1.666 ns, with the same 50 ps budget for the offset between the two clock pins, and scan shift stays at 10 ns.
On the grade's layout ``make grade-checks`` gave the figures below, with those of 1.1 in brackets.

.. table:: Two copies of release 2.0

   =================================== ===================================================
   Figure                              Release 2.0 (1.1)
   =================================== ===================================================
   chain setup at SS, Liberty          +366.5 ps, iterations[6] (+548.1 ps, depth[0])
   chain hold at FF, Liberty           +104.8 ps, estimate[0] (+95.8 ps, estimate[1])
   east clk after the west copy's      at most 104.8 ps (95.8 ps)
   east clk before the west copy's     at most 366.4 ps (548.1 ps)
   flat against Liberty                within 1.8 ps (1.7 ps)
   views against flat timing of a copy 2.0, 1.3 and 1.1 ps at SS, TT and FF (0.9, 0.6, 0.7)
   abutment                            21 of 21 chain pins, rows, rails and straps as in 1.0
   =================================== ===================================================

The grade draws more current than 1.0.
In the workload its power is 127.0 mW at the typical corner (0.7 V), against 110.9 mW for 1.1, which is about 181 mA on each of VDD and VSS against 158 mA.
Of that, 95.2 mW is the memories' (Liberty and the assumed 3 mW and 5 mW), and the standard cells take 31.8 mW, about a fifth more than in 1.1.
With the top's M8 straps of the Power section below, the grade's static drop is 1.52% on VDD and 1.21% on VSS, against 1.35% and 1.08% for 1.0.
A top whose mesh was sized for release 1.0 therefore sees about a seventh more current from each copy of the grade, and must check its own share of the drop limit again for a row of the grade.

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells in its base layers, and it is the base of the grade for a later fix in the metal and via layers alone.
Its abstract and pin order (``views/2.1/``) equal those of 2.0 byte for byte, so it drops into the slot of 2.0 or 1.0 in the row, and its Liberty views are written at the grade's clocks as 2.0's are.
``views/2.1/sdfec_spares.csv`` is the spare list, written from the final layout by ``spare/spare_list.py``: for each spare cell its cluster, instance, cell, lower-left corner in um, orientation, and for each spare flop its clock port and its scan chain and place in that chain (0 next to scan_in).

A cluster has two inverters, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2 and a buffer, all x1 or x2, a scan flop SDFHx1 and a TIELOx1; the lane clusters (``lane00`` to ``lane63``) are SLVT and the others RVT.
All gate inputs and the flop's D are on the cluster's tie net ``spare_CLUSTER_tie``, and the gate outputs are unconnected.
A metal fix picks the cluster nearest the logic that it changes, from the list; every functional register lies within 11 um of one.
For each gate that it uses it cuts that gate's inputs off the tie net and wires them to their signals, and wires the output to its loads; the inputs of a gate that it does not use stay on the tie net.
A fix that needs a register bit wires the spare flop's D to its data and loads its QN.
The flop is clocked by the clock named in the list, on the built tree, and stays in its scan chain, since QN already drives the next flop's SI: the fix adds loads to QN and leaves the chain wiring as it is, so scan keeps every bit. Hold repair put buffers between some spare flops' QN and the next SI, and those stay as they are.
In a lane path a fix may add one gate level of a lane cluster, except on the paths into the 3 lane endpoints that have less than 30 ps of setup slack at SS (``doc/plan.rst``, section Spare cells).

A metal-only fix may change the signal wiring on M2 to M7 and the vias V1 to V6 between them, where the design routes.
It leaves the base layers as they are: the wells, active, gates, the cells' local interconnect and V0, and M1, which carries the cells' pins and the supply rails, together with the M1 and M2 rails and the grid's straps on M5 to M7.
The fix is routed on the 2.1 database with the base layers held, and the changed block is timed, checked and signed off again before its masks are made.

Release 2.2
-----------

Release 2.2 is release 2.1 with the FREEZE register at 0x004, made in the metal and via layers alone on the routed 2.1 layout.
Its abstract and pin order (``views/2.2/``) equal those of 2.1 and 2.0 byte for byte, its Liberty views are written at the grade's clocks, and it takes the same slot in the row.
In its Liberty views each input check is the timer's own margin at the tables' first point (``eco/freeze/model_fix.py``), since the model writer reads the long beat net of the change about 28 ps slower than the timer; they match flat timing within 3.4 ps at SS, 3.2 ps at TT and 2.0 ps at FF.

Firmware that reads the statistics as one set writes 1 to FREEZE, reads CODEWORDS, FAILURES, ITERATIONS, FRAMING_ERRORS and LAST_STATUS in any order, and writes 0 to FREEZE.
Every status beat and framing error while FREEZE is 1 is lost, so a ratio such as mean iterations per codeword is that of the codewords counted, and no read ever mixes two codewords.
A read whose address transfer completes two clk edges or more after the edge of the FREEZE write returns the frozen set.
FREEZE is an AXI-domain register, cleared by an AXI reset alone, so a core reset leaves the counters at 0 and frozen until firmware writes 0.
Firmware for 1.x to 2.1 never writes 0x004, which answered SLVERR before, and CONTROL is unchanged (``doc/interface.rst``, Release 2.2).

The change re-spins the masks of V1 to V6 and M2 to M7.
M1, V0, the base layers, M8, M9 and the supply rails and straps are those of 2.1, and so are every cell, fill and tap cell and their places.
The sign-off's frozen check counts each new VIA12 as a change of M1, which the GDS comparison does not show, so that item stays open (``signoff/pending``).

``views/2.2/sdfec_spares.csv`` is 2.1's spare list with a column ``used`` that marks the 41 spare cells that 2.2 took: 2 flops and 39 gates in 13 clusters (channel0 to channel2, grid006, grid007, grid015, grid027, grid029, grid037, grid038, grid055, grid057 and lane22).
The other 1,591 spare cells, 134 of the 136 flops among them, are untouched and on their tie nets, so a further fix can use them as the list gives.
The clusters grid055 and grid057 by the AXI write ports have few gates left, and a fix there reaches farther.

Release 3.0
-----------

Release 3.0 is a new base layer of the grade, with the function of 2.2 and the memory clocks gated.
Its abstract and pin order (``views/3.0/``) equal those of 2.1 byte for byte, which equal those of 2.0 and 1.0, its Liberty views are written at the grade's clocks, and it drops into the slot of 1.0 to 2.2 in the row without change to the row's floorplan or abutment.
Firmware for 2.2 runs on it unchanged.
``views/3.0/sdfec_spares.csv`` is its spare list, in the format of 2.1's, with every spare unused; its 146 clusters stand in other places than 2.1's, so a fix drawn up for 2.1 must be placed again from this list.

.. table:: Two copies of release 3.0 (``make lp-checks``), with those of 2.1 in brackets

   =================================== ===================================================
   Figure                              Release 3.0 (2.1)
   =================================== ===================================================
   chain setup at SS, Liberty          +361.2 ps, iterations[4] (+307.3 ps)
   chain hold at FF, Liberty           +109.1 ps, depth[2] (+117.6 ps)
   east clk after the west copy's      at most 109.0 ps (117.6 ps)
   east clk before the west copy's     at most 361.2 ps (307.3 ps)
   flat against Liberty                within 1.8 ps
   views against flat timing of a copy 2.2, 2.8 and 2.6 ps at SS, TT and FF (2.2, 1.7, 1.9)
   abutment                            21 of 21 chain pins, rows, rails and straps as in 1.0
   =================================== ===================================================

.. table:: Workload power and supply current at TT (0.7 V), sign-off of run 19 and of 2.1's layout

   ======================= ============== ==============
   Figure                  Release 3.0    Release 2.1
   ======================= ============== ==============
   power in the workload   109.8 mW       127.2 mW
   current on VDD and VSS  about 157 mA   about 182 mA
   static drop, VDD        1.25%          1.53%
   static drop, VSS        1.11%          1.42%
   ======================= ============== ==============

A top whose mesh serves 2.1 or 2.0 therefore serves 3.0 with margin, and one sized for 1.0 (about 158 mA a copy) sees about the same current.
With no traffic every memory gate is closed, so the clock-pin power of the 19 macro pins, about 61 mW in 2.1 at any load, falls to nearly nothing; the idle power was not simulated, and like every macro figure it rests on the macros' typical-only Liberty views.

Scan shift across copies
~~~~~~~~~~~~~~~~~~~~~~~~

A top times the scan shift of release 3.0 from the shift models ``views/3.0/sdfec_shift_SS.lib``, ``_TT.lib`` and ``_FF.lib``, loaded for its shift mode in place of the func models, with scan_en and test_mode held at 1 as in the block's own shift mode.
Each scan_in and scan_out port carries its setup, hold or clock-to-output arcs against the clock of its chain end (scan_in[0] to scan_in[7] against axi_clk, the others against clk), and clk and axi_clk carry the latency to the port registers, so a chain from one copy's scan_out to the next copy's scan_in is timed like any path between two instances.
Both clocks run at the shift period of 10 ns in that mode.
Outside the models stay scan_en and test_mode, whose budgets follow, the reset bound, which has no form in Liberty in either mode, and the capture cycle, which the func models time.
The views of releases 1.0 to 2.2 model the func mode alone, so a top times their scan shift flat from each copy's netlist and SPEF.

.. table:: Scan ports in flat shift timing of one copy (``make lp-check-liberty-shift`` on the layout of run 19, zero input delay, the budgets' drivers and loads)

   ====================================== ========= ========= =========
   Figure                                 SS        TT        FF
   ====================================== ========= ========= =========
   largest scan_in setup requirement      222.8 ps  155.5 ps  121.1 ps
   largest scan_in hold requirement       116.9 ps  94.4 ps   83.5 ps
   scan_out clock-to-output, earliest     305.7 ps  219.9 ps  172.8 ps
   scan_out clock-to-output, latest       545.5 ps  369.8 ps  271.6 ps
   ====================================== ========= ========= =========

A direct connection from scan_out of one copy to scan_in of the next therefore holds by 189 ps at SS and 89 ps at FF before the top's own wire and clock offset, and uses under 0.8 ns of the 10 ns period.

The scan enable is left out of the models and given here as a figure instead, and test_mode is static in both modes.
The shift mode holds scan_en at 1, so a model written in it has no arc for the pin, and a model written with scan_en free would time every functional path at the shift period as well and mix the two modes' arcs.
scan_en changes only between the last shift edge and the capture edge and back, which the tester spaces by at least one shift period, so the top needs the delay from the pin to the pins that it reaches rather than a cycle check.
``make lp-views`` times it on the layout of run 19 with the case analysis taken off and a zero input delay against clk (``build/lp/handoff/scan_enable_CORNER.txt``):

.. table:: scan_en from the block's pin to the 9,238 pins that it reaches, layout of run 19

   ============================================ ========= ========= =========
   Figure (ps)                                  SS        TT        FF
   ============================================ ========= ========= =========
   delay to the farthest pin                    1,697.9   1,126.6   814.3
   setup slack at 10 ns, zero input delay       8,275.4   8,855.5   9,176.3
   hold slack, zero input delay                 -304.9    -240.7    -206.5
   ============================================ ========= ========= =========

The farthest pin is the scan enable of u_ctrl.edge_read_address[0] at every corner, the nearest that of the first axi_clk reset synchronizer stage (0.1 ps).
A change of scan_en must therefore reach the block's pin at least 1,725 ps before the next clk edge at SS (10 ns less the setup slack), and no earlier than 305 ps after the clk edge at the block's clk pin at SS, which the clock latency of a top register that drives it usually provides.

Release 3.1
-----------

Release 3.1 is release 3.0 in an outline of 285.12 x 62.64 um, 36.288 um shorter and 3.78 um lower than 3.0's, so a row of eight copies is 2,280.96 um long against 2,571.26 um.
Its function, ports, registers and firmware interface are those of 3.0, and its pins stand on 3.0's edges in 3.0's order (``views/3.1/sdfec_pins.csv``), while their offsets follow the new outline.
A 3.1 copy does not abut a 3.0 copy: its chain pins stand at y = 30.348 to 33.228 um, 1.92 um below 3.0's, and its height differs, so a row is built of one release only.
The views are 3.0's set for the new outline (``views/README.rst``, Release 3.1), with the netlist and the SDC of each mode committed beside the abstract and the Liberty views, and the GDS and the SPEF of each corner given by their digests.
``views/3.1/sdfec_spares.csv`` is its spare list, with 145 clusters in other places than 3.0's.

.. table:: Two copies of release 3.1 (``make compact-checks``), with those of 3.0 in brackets

   =================================== ===================================================
   Figure                              Release 3.1 (3.0)
   =================================== ===================================================
   chain setup at SS, Liberty          +429.2 ps, depth[0] (+361.2 ps)
   chain hold at FF, Liberty           +93.3 ps, estimate[4] (+109.1 ps)
   east clk after the west copy's      at most 93.2 ps (109.0 ps)
   east clk before the west copy's     at most 429.2 ps (361.2 ps)
   flat against Liberty                within 1.7 ps (1.8 ps)
   views against flat timing of a copy 1.8, 1.1 and 1.0 ps at SS, TT and FF (2.2, 2.8, 2.6)
   abutment                            21 of 21 chain pins, rows, rails and straps
   =================================== ===================================================

The top's M8 plan for a row of 3.1 copies is a horizontal strap of each net every 15 um, VSS at y = 1.32 + 15k um and VDD at y = 8.82 + 15k um from the copies' south edge, each dropping onto the block's M7 straps where it crosses them.
The plan is the same read from the north edge, VSS 1.32 um inside it and VDD 8.82 um inside it, so it does not depend on the copies' orientation.
3.0's plan of a strap every 20 um leaves the rows above the VSS strap at 43.21 um fed from one side on this die.

.. table:: Workload power and static drop at TT (0.7 V), sign-off of run 23 with the 15 um plan and of run 19 with the 20 um plan

   ======================= ============== ==============
   Figure                  Release 3.1    Release 3.0
   ======================= ============== ==============
   power in the workload   109.2 mW       109.8 mW
   current on VDD and VSS  about 156 mA   about 157 mA
   static drop, VDD        0.87%          1.25%
   static drop, VSS        0.92%          1.11%
   ======================= ============== ==============

The block draws the current of 3.0 from 16.3% less area, so a top's mesh carries about a fifth more current per um2 over a row of 3.1 copies.
With the 15 um plan the block takes at most 0.92% of the 2% limit, which leaves 1.08% to the top's own mesh, more than 3.0 left with its plan.
Like every macro figure, these rest on the macros' typical-only Liberty views.

Release 3.2
-----------

Release 3.2 is release 3.1 with the two RTL mends, and it supersedes 3.1.
Its LEF and pin list equal 3.1's byte for byte, and its sign-off holds its ports, pin shapes, pin order and outline to 3.1's routed layout, so a row of 3.2 copies takes 3.1's pin positions and M8 plan.
Two 3.2 copies were checked as a pair, and a row that mixes 3.1 and 3.2 copies was not.
Its timing models, netlist, SPEF and spare list are its own (``views/3.2/``), because it is laid out anew.
Firmware and the equalizer need no change, and an equalizer that sent a lone llr_last beat after each reset to open the ingress of 1.0 to 3.1 should no longer send it, since 1.2, 3.2 and 3.3 count that beat as a framing error.

.. table:: Two copies of release 3.2 (``make mend-checks``), with those of 3.1 in brackets

   =================================== ===================================================
   Figure                              Release 3.2 (3.1)
   =================================== ===================================================
   chain setup at SS, Liberty          +298.2 ps, iterations[6] (+429.2 ps)
   chain hold at FF, Liberty           +134.8 ps, valid (+93.3 ps)
   east clk after the west copy's      at most 134.7 ps (93.2 ps)
   east clk before the west copy's     at most 298.1 ps (429.2 ps)
   flat against Liberty                within 1.6 ps (1.7 ps)
   views against flat timing of a copy 0.6, 0.5 and 0.4 ps at SS, TT and FF (1.8, 1.1, 1.0)
   abutment                            21 of 21 chain pins, rows, rails and straps
   =================================== ===================================================

With 3.1's M8 plan the block takes 0.88% of the drop on VDD and 1.04% on VSS (run 24), which leaves 0.96% of the 2% limit to the top's own mesh.

Releases 1.2 and 3.3
--------------------

Release 1.2 supersedes 1.0 and 1.1 at 1.0 GHz, and release 3.3 supersedes 2.0 to 3.0 at 1.2 GHz, each with the two RTL mends of 3.2.
Their LEF and pin list equal those of 1.0 to 3.0 byte for byte, and their sign-off holds ports, pin shapes, pin order and outline to 1.0's and 3.0's routed layouts, so a copy of either takes the place of a copy of the release it supersedes, with the M8 plan of section Power.
Their timing models, netlist, SPEF and SDC are their own (``views/1.2/`` and ``views/3.3/``), because each is laid out anew, and 3.3 also has its own spare list.
Release 1.2 has no spare cells, as 1.0 and 1.1 have none.
Both have shift-mode timing models beside the func ones, so a top times scan shift across copies from the views.
A row that mixes releases was not checked as a pair.

.. table:: Two copies of release 1.2 and of release 3.3 (``make mend12-checks``, ``make mend33-checks``)

   =================================== ======================== ========================
   Figure                              Release 1.2              Release 3.3
   =================================== ======================== ========================
   chain setup at SS, Liberty          +590.7 ps, depth[0]      +382.3 ps, iterations[0]
   chain hold at FF, Liberty           +92.5 ps, estimate[1]    +91.5 ps, estimate[4]
   east clk after the west copy's      at most 92.5 ps          at most 91.4 ps
   east clk before the west copy's     at most 590.7 ps         at most 382.3 ps
   flat against Liberty                within 1.3 ps            within 1.8 ps
   views against flat timing of a copy 1.1, 1.4 and 1.4 ps      1.2, 1.3 and 1.5 ps
   abutment                            21 of 21 chain pins      21 of 21 chain pins
   =================================== ======================== ========================

With 1.0's M8 plan the block takes 1.55% of the drop on VDD and 1.08% on VSS in 1.2 (run 26), and 1.32% and 1.00% in 3.3 (run 27).

Resets
------

rst_n and axi_rst_n are asynchronous and may be driven by the top's reset controller without synchronization, provided that each is held low for the minimum given in ``doc/interface.rst``, section Resets.
At power-up rst_n must stay low for at least two clk cycles per copy of the row after the clocks start, 16 cycles for eight copies.
The chain registers take no reset and are flushed from the west end at two cycles per copy, so a copy that leaves reset sooner can load its held estimate from their power-up content.
The AXI master that drives the port must be reset with axi_rst_n, as the same section requires.

After a core reset, including power-up, the ingress loads from beat 0, so the equalizer may start a stream at beat 0 at any time after the reset.
A codeword in flight when rst_n falls is lost, and if the equalizer goes on sending its remaining beats, they count one framing error.

Power
-----

The block's supply pins are its vertical M7 straps, 0.544 um wide at a pitch of 5.4 um for each net, for the top's M8 and M9 mesh to drop onto.
The drop was measured with the top's horizontal M8 straps every 20 um for each net (VDD at y = 13.21 + 20k um, VSS 10 um off it), fed at every crossing with a block strap.
At that pitch the block's static drop is 1.35% on VDD and 1.08% on VSS (run 5 in the run table, and the release run), so a top with M8 straps no sparser leaves 0.65% of the 2% limit to its own mesh.
A row of release 3.1 copies takes the plan of section Release 3.1, with straps every 15 um.
The memory macros' power rests on their typical-only views, so these figures are estimates.
M8 and M9 are free over the block.
