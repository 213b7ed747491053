Hiiumaa-SDFEC design plan
=========================

Hiiumaa-SDFEC is one copy of the forward error correction stage of the modem DSP.
It decodes a fixed rate 5/6 quasi-cyclic LDPC code with a layered offset min-sum schedule, stops on a clean syndrome or at an iteration cap, and sets that cap for each codeword from a programmable governor table.
Eight copies are placed in a row between the equalizer and the deframer and are joined west to east by a registered chain.
The block is a hard macro in the ASAP7 PDK, closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C, 5% OCV).

This document is the specification of the block's function, schedule, floorplan and clocking.
The ports, the status beat, the register map and the behaviour under reset are specified in ``interface.rst``.
The arithmetic follows the reference dissertation, A. U. de Lucena, "Um estudo sobre a construção, desempenho e implementação em VHDL de códigos LDPC binários, irregulares e estruturados para aplicação em comunicações ópticas" (UNICAMP, 2015): section 2.1.2.1 for the circulant construction, section 2.1.4.3 for min-sum and step (e) of section 2.1.4.1 for the syndrome test.
Its fully parallel decoder (chapter 3) is not followed.

Code
----

The parity-check matrix H has 4 block rows and 24 block columns of 64 by 64 circulants, 72 of them nonzero (n = 1536, k = 1280, 256 checks).
Block columns 0 to 19 carry information and columns 20 to 23 carry parity.

A nonzero entry with shift s is the identity rotated right by s columns, so check i of the block row is connected to bit (i + s) mod 64 of the block column.
The base matrix is fixed as follows (a dash is a zero block).

.. table:: Base matrix shifts
   :name: base-matrix

   === == == == == == == == == == == == == == == == == == == == == == == == ==
   row 0  1  2  3  4  5  6  7  8  9  10 11 12 13 14 15 16 17 18 19 20 21 22 23
   === == == == == == == == == == == == == == == == == == == == == == == == ==
   0   2  3  5  7  11 \- 13 17 19 \- 23 29 31 \- 37 41 43 \- 47 53 1  0  \- \-
   1   59 61 3  9  15 19 \- 25 33 37 \- 39 43 45 \- 63 3  9  \- 21 \- 0  0  \-
   2   23 29 39 \- 53 63 1  \- 19 31 35 \- 41 47 59 \- 7  15 21 \- 0  \- 0  0
   3   25 37 51 55 \- 57 11 27 \- 29 39 47 \- 63 13 35 \- 37 49 1  1  \- \- 0
   === == == == == == == == == == == == == == == == == == == == == == == == ==

The table is built in three steps.

1. The parity part is placed first.
   Column 20 has weight three, with shift 1 in rows 0 and 3 and the identity in row 2.
   Columns 21 to 23 form a dual diagonal of identities (rows 0 and 1, 1 and 2, 2 and 3).
2. Information column c (3 to 19) has a zero block in row (c - 1) mod 4, and columns 0 to 2 have none.
   Every block row then has exactly 18 nonzero blocks, and the information columns have weight 4 (columns 0 to 2) or 3.
3. The 63 information entries are visited row by row and column by column, and each takes the next prime of the sequence 2, 3, 5, 7, 11 and so on, reduced modulo 64, as the prime construction of section 2.1.2.1 of the reference does.
   A prime whose residue would close a 4-cycle with the entries already placed is skipped.
   A 4-cycle exists where rows a and b and columns c and d are all nonzero and s(a,c) - s(a,d) + s(b,d) - s(b,c) = 0 modulo 64.
   The primes 2 to 449 are used, and 24 of them are skipped (71, 113, 139 and others).

The reference model rebuilds the table by these rules, compares it with the table above and rejects any base matrix that has a 4-cycle.

The edges of block row r are numbered 0 to 17 in ascending column order.
The edge index is the position that a check lane stores for its first minimum, so it needs 5 bits.

Encoding, used only to generate test vectors, solves the dual diagonal directly.
With lambda_r the sum over information columns of the rotated information words in row r, the parity words are p20 = lambda_0 + lambda_1 + lambda_2 + lambda_3, p21 = lambda_0 + rot(p20, 1), p22 = lambda_1 + p21 and p23 = lambda_2 + p20 + p22, where rot(v, s) has bit i equal to bit (i + s) mod 64 of v and the sums are bitwise exclusive OR.

Arithmetic
----------

All values are two's complement unless stated.

.. table:: Number formats

   ==================== ======= =============================================================
   Quantity             Bits    Range and rule
   ==================== ======= =============================================================
   input LLR            6       -32 to 31, positive for a likely 0
   posterior P          8       -128 to 127, the input LLR sign-extended before iteration 1
   variable message Q   8       Q = sat8(P - R_old)
   check message R      5       sign and magnitude, magnitude 0 to 15
   offset magnitude m   4       m = min(max(abs(Q) - 1, 0), 15)
   new posterior        8       P_new = sat8(Q + R_new)
   hard decision        1       the sign bit of P (1 when P is negative)
   ==================== ======= =============================================================

sat8 clamps to -128 and 127.
The sign of Q is 1 when Q is negative and 0 otherwise, so Q = 0 counts as positive.

Each check of the current layer is served by one check lane.
During the first pass over a layer, each lane visits the layer's edges in ascending edge order, starting from min1 = min2 = 15, pos = 0 and a sign product sp = 0.
For edge e with offset magnitude m and sign s of Q:

- if m < min1, then min2 takes min1, min1 takes m and pos takes e;
- otherwise, if m < min2, then min2 takes m;
- sp takes sp XOR s.

Ties keep the earlier edge.
The stored minima are already the outgoing magnitudes, because the offset of one is applied before the comparison.
The check message to edge e is R(e) = (-1)^(sp XOR s_e) * (e = pos ? min2 : min1), where s_e is the sign of Q on that edge in the same visit.
R_old is the message of the layer's previous visit, which is zero in iteration 1.
The four check values of a lane (min1, min2, pos and sp) take 14 bits.

Decoding schedule
-----------------

A codeword is held as 24 words of 512 bits, one for each block column.
Byte j of a word holds the posterior of bit j of the block column (memory lane j).
Memory lane j of block column c feeds check lane (j - s) mod 64 for a block with shift s, so the forward shifter rotates a word down by s lanes and the reverse shifter rotates it back up.

An iteration visits the layers (block rows) 0 to 3 in order.
For each layer, the controller reads the layer's 18 columns twice in ascending column order.
The first pass feeds the 64 check lanes, which form Q and find the new minima.
The second pass forms Q again from the same posteriors, adds the new message and writes the column back.
The pipeline from the read address at the macro pins to the write at the macro pins takes 6 cycles:

.. table:: Posterior pipeline

   ===== ===================================================================
   Cycle Stage
   ===== ===================================================================
   t     read address and enable at the posterior macros
   t+1   macro read, data registered beside the macros
   t+2   forward shift by the block's shift, registered
   t+3   lane stage 1: R_old, Q, registered
   t+4   lane stage 2: minimum update (pass 1) or R_new and P_new (pass 2)
   t+5   reverse shift, registered
   t+6   write address, data and enable at the posterior macros
   t+7   sign changes rotated into the syndrome flags, registered
   ===== ===================================================================

With the iteration's first read in cycle 0, layer r's first pass reads in cycles 36r to 36r + 17 and its second pass in cycles 36r + 18 to 36r + 35.
No bubble is needed between layers.
Layer r writes column c at 6 cycles after its second-pass read, and the next layer's first pass reads the same column at least 11 cycles after that write, for every column that two consecutive layers share (the base matrix above guarantees this margin with ascending order).
The second pass needs the final minima from the first pass's last edge, which reach lane stage 2 one cycle ahead of the first edge of the second pass.

The last read of an iteration is in cycle 143 and its write in cycle 149.
Its syndrome update, the zero flags and the cap-reached bit are registered at the edge that ends cycle 150, and the stop decision formed from them steers the next read (layer 0 of the next iteration, or the first readout read), which is presented in cycle 151 (see below).
An iteration therefore takes exactly 151 cycles, against the budget of 176.

.. table:: Cycle budgets

   ======================== ========= ============ ==============================================
   Item                     Budget    Planned      Derivation
   ======================== ========= ============ ==============================================
   iteration                176       151          144 reads, 6 cycles to the last write, 1 flag update
   read-to-write latency    6         6            pipeline table above
   swap                     24        20           20 readout reads, the next codeword's first read follows
   codeword at 3 iterations 614       473          20 + 3 x 151
   chain                    2         2            entry register, exit register
   ======================== ========= ============ ==============================================

The edge sign memory holds the sign of Q of every edge (72 words, one bit for each check lane, at address 18r + e).
Both passes read the previous visit's signs to form R_old, and the second pass writes the new signs.
The check memory holds the previous visit's check values of each layer as four words of 4-bit planes (min1, min2, the low four bits of pos, and the sign product with the fifth bit of pos), and the lanes load the next layer's values while the current layer's second pass runs.

Syndrome and stopping
---------------------

The syndrome unit holds two banks of 256 flags, one for each codeword slot.
A bank equals H times the hard decisions of its slot.
It is built while the slot loads, from the sign bits of the LLR beats, and kept up to date during decoding.
Every posterior write XORs the change of its 64 sign bits, rotated by each connected block's shift, into the flags of up to four block rows.
The ingress and the decoder never write in the same cycle, so they share the four 64-bit rotators.

Decoding stops at the end of an iteration when all 256 flags are zero, or when the number of iterations done equals the codeword's cap.
Each block row's zero flag is computed from the next flag values and registered with the flags, together with a cap-reached bit.
These registers are duplicated for each macro group and each lane group.
In the next cycle, each group ANDs its own copies and drives its own address multiplexer and lane controls, so the read address moves in the cycle after the iteration's last flag update.
A decision register in between would make this path two cycles.

Governor
--------

The governor maps the syndrome weight after iteration 1 and the equalizer's pre-FEC error estimate to the codeword's iteration cap and a depth request for the equalizer.

- The weight (0 to 256) is counted from the flags at the end of iteration 1 by a pipelined adder tree.
- The estimate (8 bits) is the value held from the last chain transfer with chain_w_valid asserted, and is 0 after a core reset.
- Each of the two values is put into a bin from 0 to 7, equal to the number of its seven thresholds that it reaches or exceeds (value >= threshold).
- Table entry (weight bin, estimate bin) gives the cap in bits 3:0 and the depth request in bits 7:4. A cap of 0 acts as 1.

Until the lookup, the cap in force is the default cap of CONTROL.
The lookup samples the thresholds and the held estimate at the end of cycle 153 of the codeword's decoding and the table at the end of cycle 154, and its cap is in force from cycle 155, which is cycle 4 of iteration 2.
The cap-reached bit samples the cap in force with the zero flags, at the edge that ends cycle 150 of each iteration, and the status beat reports the cap of that sample (``interface.rst``, section Requests that meet).
If the looked-up cap is 1, iteration 2 is abandoned in cycle 155, in which the first readout read is presented, so it writes nothing, and the result is exactly that of iteration 1, with one iteration reported.
A codeword that stops after iteration 1 still completes its lookup, so every status beat carries a depth request.

Ingress and egress
------------------

The posterior memory holds two codeword slots, at words 0 to 23 and 32 to 55.
The decoder works in one slot.
The ingress writes the next codeword's LLR beats, sign-extended to 8 bits, into the other slot in cycles in which the decoder does not write, so loading overlaps decoding.
During an iteration the decoder writes in 72 of 151 cycles, in four bursts of 18, so 79 write cycles are free against 24 beats.

A decoded slot is read out by the swap: 20 reads of the information columns, whose sign bits go through a small egress buffer to the hard-decision port as 20 beats, followed by one status beat.
The slot is free for loading once its last readout read is done.
If the egress buffer is full, the readout waits.
The next codeword's first read comes in the cycle after the last readout read if that codeword is fully loaded, and otherwise in the cycle after edge A + 1, where A is the edge that accepts its beat 23.
A read and a write never meet on one address in one cycle: the ingress writes only a free slot, and within a slot the schedule above keeps every read at least 6 cycles from a write of the same word.

Framing, llr_ready and the behaviour after errors and resets are specified in ``interface.rst``.

Chain
-----

The chain carries the equalizer's estimate from west to east and accumulates the largest depth request and the sum of the iterations used.
Its entry registers are at the west edge and its exit registers at the east edge, so a transfer takes exactly 2 cycles through each copy.
Each copy adds the iterations and depth request of its latest finished codeword.
The entry and exit registers take no reset, so one copy's reset does not cut the row.

Units
-----

.. table:: Units

   ================== =========================== =============================================== =============================
   Unit               Module                      Function                                        Place
   ================== =========================== =============================================== =============================
   ingress, egress    ``sdfec_io``                LLR beats into the free slot, readout, status   spine, between LLR and hard-decision pins
   controller         ``sdfec_ctrl``              layer and pass sequencing, H table, addresses   spine
   forward shifter    ``sdfec_shift``             64 by 8-bit rotation into check-lane order      spine
   reverse shifter    ``sdfec_shift``             the inverse rotation                            spine
   check lane         ``sdfec_lane`` (64)         Q, offset, minima, new message and posterior    wings, 32 lanes each side
   syndrome and stop  ``sdfec_syndrome``          two flag banks, four rotators, zero flags       spine
   governor           ``sdfec_governor``          weight count, bins, table lookup, cap, depth    west end
   chain              ``sdfec_chain``             entry and exit registers, maximum and sum       west and east edges
   register file      ``sdfec_axi``               AXI4-Lite slave, thresholds, table, counters    west end, north
   wrappers           ``ram_post``, ``ram_edge``, macros, clock gates, reset synchronizers        with their users
                      ``ram_check``,
                      ``clock_gate``,
                      ``reset_sync``
   ================== =========================== =============================================== =============================

The lane count is the parameter ``LANES`` of the top.
The first synthesis at 64 lanes sets it, as recorded in the run table.

Memories
--------

.. table:: Memories

   =================== ====================== ======== ================= ==============================================
   Instance            Macro                  Words    Ports             Contents
   =================== ====================== ======== ================= ==============================================
   ``u_post[0..7]``    fakeregfile_64x64      64 x 64  1 read, 1 write   posteriors of memory lanes 8m to 8m+7
   ``u_edge``          fakeregfile_128x64     128 x 64 1 read, 1 write   sign of Q of the 72 edges
   ``u_check``         fakeram7_64x256        64 x 256 1 read or write   check values, 4 words a layer
   =================== ====================== ======== ================= ==============================================

The macros have a typical Liberty view only, so their timing at SS and FF carries a 10% derate, and every figure that rests on it is an estimate.
The PDK ships no usable simulation model for these three macros, so the project's own models stand in ``sim/``.
All macro read data is registered beside the macro, because the macro's clock-to-output (218 ps, 240 ps with the derate) leaves too little of the cycle for a shifter.

Clocks, resets and modes
------------------------

.. table:: Clocks

   ========== =========== ======================================================= ===========
   Clock      Port        Functional                                              Scan shift
   ========== =========== ======================================================= ===========
   clk        clk         1.000 ns                                                10 ns
   axi_clk    axi_clk     2.000 ns, rising on every second clk edge, same source  10 ns
   ========== =========== ======================================================= ===========

The two clocks are related, so paths between them are timed as synchronous with no synchronizer.
The offset between the two clock pins, which the top's divider causes, is budgeted at 50 ps either way as inter-clock uncertainty in both modes.

The resets rst_n and axi_rst_n are asynchronous and active low.
Each enters its domain through a ``reset_sync`` of plain flip-flops without asynchronous clears: two synchronizer stages, then a chain of lead stages.
The second stage drives the port clear, which clears the domain's ready and valid output registers.
The last stage drives the domain reset, which every other flip-flop takes synchronously, so every flip-flop can be a scan cell.
The core's synchronizer has two lead stages, so its domain reset follows the port clear by one AXI cycle, and the AXI synchronizer has one.
The port clear therefore acts at least one cycle of the port's own clock before the logic behind the port takes reset, and no transfer completes on the edge at which that logic takes reset.

The ``clock_gate`` wrapper opens its gate while its domain's reset is asserted, so every gated flip-flop sees the reset, and takes scan_en as its test enable.
The chain's entry and exit registers take no reset.

The modes are ``func`` and ``shift``.
``shift`` holds scan_en and test_mode at 1, and ``func`` holds them at 0.
test_mode holds every domain reset and port clear inactive, so scan capture does not depend on the reset synchronizers.
Sixteen scan chains are stitched by location after the first global placement.

Floorplan
---------

The outline is a rectangle of about 5:1, its long side west to east, sized for 46% utilization of cells and macros at the first synthesis and fixed at RTL freeze.
The first estimate is 350 by 70 um.

The ten macros, the ingress and egress registers, both shifters, the syndrome unit and the controller form a spine at the centre.
The 32 check lanes of each side fill the west and east wings.
Only 256 bits of each direction of the column bus then leave the spine on each side, and the shifters' crossing wires stay inside the spine on the vertical layers, while the wing buses use the horizontal ones.
The LLR pins lie on the north edge above the spine and the hard-decision pins on the south edge below it.
The AXI pins are at the west end of the north edge, with the register file and governor beneath them.
The chain's entry registers stand at the west edge and its exit registers at the east edge, at equal distance from the clock pins at the centre of the south edge, so the tree reaches both within 25 ps.
The chain inputs carry a minimum input delay of 0, so each copy pads its own entry paths for hold against a twin that launches at the mean clock arrival.
Macros are placed R0 or MY with their pins facing the logic they serve, on the manufacturing grid, with a keep-out halo and taps within 30 um of every cell.

Placement runs at a target density of 0.62.
The second global placement of the frozen netlist has 6,527 um2 of cells in 15,526 um2 of free core, a minimum feasible density of 0.42, so the cells fill about 10,500 um2 and about 5,000 um2 stays free.
The column buses pull each wing's lanes towards the spine, so the free area gathers at the far ends of the wings, about 20 um of the west wing and 30 um of the east wing.
A lower density would spread the lanes over those ends and lengthen the column bus paths between the shifters and the lanes, which have 113 ps (forward shifter to lane) and 139 ps (lane to reverse shifter) of setup slack at SS in run 5, while global routing already uses only 24% of the tracks with no overflow.
The density therefore stays at 0.62, and the free ends are left for engineering changes.

Signals route on M1 to M7.
The grid uses M1 and M2 rails and M5, M6 and M7 straps, with straps over the macros to reach their M4 supply pins.
The block's supply pins are its M7 straps, and the top's M8 and M9 mesh feeds them.

The sizes derived from the first synthesis and placement are recorded in the run table and the README.

Engineering changes
-------------------

Release 1.1 is release 1.0 with one functional change, the LAST_STATUS register of the interface, made as an ECO on the routed 1.0 database.
The RTL, the constraints and the flow scripts of 1.0 stay as they are, so ``make`` still rebuilds the 1.0 database, and the ECO starts from it.
The RTL and testbench change is ``eco/last_status.patch``, which make applies to copies of ``rtl/``, ``tb/`` and ``tests/units/`` under ``build/eco/src``.

.. table:: ECO stages (``make eco``)

   ================ ===================================== =============================================================================================
   Stage            Script                                Result
   ================ ===================================== =============================================================================================
   synthesis        ``tools/synth.tcl``                   the patched RTL, synthesized whole as in 1.0
   patch            ``eco/cones.py``                      the fan-in cones of the registers that the change adds or alters
   reference        ``eco/netlist.tcl``                   the 1.0 synthesized netlist with the patch, which the layout is proved against
   layout           ``eco/layout.tcl``                    the patch in the routed 1.0 database, placed, stitched, clocked, repaired and globally routed
   detailed routing ``flow/route_detail.tcl``             as in 1.0, on the changed nets
   fill             ``flow/fill.tcl``                     as in 1.0
   final            ``flow/final.tcl``                    as in 1.0: database, DEF and parasitics
   netlist and GDS  ``flow/netlist.tcl``, ``flow/gds.py`` as in 1.0
   frozen list      ``eco/frozen.py``                     the 1.0 cells that the change removed, for the sign-off's frozen check
   ================ ===================================== =============================================================================================

The registers that the change adds or alters are listed in ``eco/eco.mk`` (ECO_REGISTERS), and ``eco/cones.py`` fails on a new register that the list does not name.
Each listed register takes its fan-in cone from the new synthesis.
A cone ends at registers, ports and macros, and also at any net whose structure the 1.0 synthesized netlist already holds under a name that the routed 1.0 netlist still drives from the same cell, so the patch reuses the frozen gates wherever the two syntheses agree.

Synthesis of the whole patched RTL changes the structure behind about 10,000 register inputs that the change does not touch, u_governor.group_count among them.
Proved against 1.0's structure, those points would rest on the equivalence proof of two different adder trees, which sign-off leaves undecided (see the design review, finding 14).
The reference netlist of 1.1 is therefore the 1.0 synthesized netlist with the patch applied, and ``make equiv-eco`` proves it equal to the patched RTL.
The layout is then proved against that reference, where every unchanged cone is the same gates as in 1.0.

The layout stage works on the routed 1.0 database as follows.

- Fill is removed and incremental global routing is opened, so the wires of unchanged nets stay.
- The patch is applied: new flops come in as the scan flop of the same drive and threshold, and gates that the change leaves without a load are removed.
- Each added cell starts at the mean of the pins on its nets, and global placement then moves the added cells alone, with every 1.0 cell locked, before legalization.
- Each new flop joins the clk leaf of the nearest flop on the ungated clk tree, at most four new flops to a leaf.
- The new flops enter the scan chains in runs of eight from west to east, each run after the nearest ungated clk flop of a chain that takes no other run and behind a buffer of its own, so that hold repair can act on the hop.
- Setup and hold are repaired on placement estimates and again on the global routes, with the flow's margins. 1.0 cells keep their size, and only nets that added cells drive take buffers, so the repair works on the new paths alone.
- The stage stops if any 1.0 cell has moved.

The configuration ``signoff/sdfec_eco.toml`` holds the sign-off of 1.1.
It includes the same limits and the same shared settings as 1.0 (``signoff/sdfec.common.toml``), and its [frozen] table, ``signoff/sdfec_eco_frozen.toml``, keeps the ports, pins, pin order, outline, placement and clock tree of the routed 1.0 DEF, with the removed cells and the added clock sinks named as exceptions.
Its goals bound the cells added and the cells moved.
The ceiling on cells added is taken from the patch before the layout stage runs: the synthesized patch, one hold buffer for each endpoint that the patch adds or rewires, and 5% of its gates for repair.

Speed grade 1.2 GHz
-------------------

Release 2.0 is a second speed grade of the same macro, signed off as ``sdfec_1200``.
It has the function of release 1.1 with clk at 0.833 ns (1.2 GHz) and axi_clk at 1.666 ns (600 MHz, still half of clk and from the same source), and shift stays at 10 ns.
At five symbols per cycle and 6 GBd a copy still receives a codeword every 614 cycles, so the cycle budgets of the schedule do not change, and neither do the 151-cycle iteration, the 20-cycle swap and the 2-cycle chain.
Every budget given in time also stays: 450 ps on the LLR and hard-decision ports, 350 ps on the chain ports, 1.0 ns on AXI, 30 ps and 8 ps of uncertainty, 5% OCV, insertion at most 350 ps, skew 80 ps and the chain registers within 25 ps.
Inside the block that leaves 803 ps between registers, 353 ps after an LLR or hard-decision port, 453 ps after a chain port and 636 ps after an AXI port, each before setup and OCV.

The grade takes the slot of release 1.0 in the row.
Its outline, pins, layers, pin order and chain pin offsets are those of 1.0, its abstract equals the 1.0 abstract, and the sign-off's frozen check compares its ports, pin shapes, pin order and outline with the routed 1.0 DEF.

The grade's RTL is ``rtl/`` with ``eco/last_status.patch`` and then ``grade/speed_1200.patch``, which ``make grade-source`` applies to copies under ``build/grade/src``, since ``rtl/`` stays that of 1.0 for the releases that stand on it.
It is laid out in full from synthesis by the 1.0 flow, which ``make grade`` runs in the folder ``build/grade/root``.
That folder links to the project's files, with the grade's own files in place of those of the same name: ``grade/constraints/sdfec_func.sdc`` (the two periods), ``grade/flow/route_global.tcl``, ``grade/scripts/pair.sdc`` and the synthesis script ``tools/grade/synth.tcl``.
The flow's stages, scripts and settings are otherwise those of 1.0.

The RTL changes below were made after a trial of the 1.1 RTL at 0.833 ns with no timing change, synthesized and placed with the scan flops, clock gates, OCV and uncertainty in (``runs/13_grade_trial.rst``).
None of them moves a cycle, so every cycle figure of the testbench stays as in 1.0.

.. table:: Changes of the grade and the paths that they fix

   ==================================== ============================================================ ========================================
   Change                               Path                                                         Slack at SS, before and after
   ==================================== ============================================================ ========================================
   synthesis at the higher effort       lane position compare to posterior_new, built as a ripple    -41.0 ps to +16.1 ps at placement
   (``tools/grade/synth.tcl``)          carry of single-drive full adders
   AXI read address registered          s_axi_araddr through the register decode and the 64:1 read   -12.3 ps to +102.0 ps at placement (AXI
   (``sdfec_axi``)                      multiplexer to read_data, 24 cells deep                      unit)
   lane sums formed beside the select   the minimum select and the message sign ahead of the Q and   +26.8 ps at sign-off, the worst path
   (``sdfec_lane``)                     posterior adders, from u_ctrl.lane_edge_2 to 64 lanes        of the grade
   egress terms for both values of      hd_ready through the credit count, the buffer fill and the   +11.7 ps to +31.3 ps at sign-off
   hd_ready (``sdfec_io``)              entry clock-gate enables
   slew repaired with a tenth in hand   seven long nets 0.1 to 1.2 ps over the 320 ps slew limit at  7 pins over to none at sign-off
   (``grade/flow/route_global.tcl``)    SS after extraction
   ==================================== ============================================================ ========================================

The AXI slave takes the read address at every axi_clk edge at which arready is low, so it holds the address of the edge that raises arready.
AXI4-Lite holds araddr from the assertion of arvalid until the transfer, so that register equals the port at the transfer, one cycle later, and the read decode and the read multiplexer start from it with a full cycle.
arready is still decided from the port address, so no core-domain offset gets a ready while the core is in reset (design review, finding G3), and the read latency is that of 1.0.
The write channel is left as it is, since its decode has 104.6 ps of slack at SS.

In each lane, Q and the new posterior are formed for both stored minima and both signs of the message, and the position compare and the sign pick one of the four saturated sums at the end, so the compare with the controller's edge index runs beside the adders instead of ahead of them.
In the egress, every register and clock-gate enable that hd_ready reaches is formed for a free and for a held port register, and port_free, one gate after hd_ready, selects between them.

The other candidates of the review were left out, because the paths did not ask for them.
After layout the governor's lookup has 32.1 ps of slack at SS on the flow's extraction, so its threshold comparison keeps its one cycle and the lookup keeps its schedule.
The LLR inputs are not registered on entry, since their paths into the reverse shifter and the controller hold at least 32.1 ps at sign-off (llr_last to a posterior write enable).
No stage was added inside a layer, so no change of the architecture needed a review of its own.
The two fixed latencies hold: the stop decision steers the next posterior read address in the cycle after the last flag update (108.3 ps of slack on the flow's extraction), and the chain takes exactly two cycles.

Macro placement, the grid and the clock tree are those of 1.0.
The worst paths at sign-off end in the lanes, the egress, the controller and the AXI write decode, none at a memory, so the macros stay where 1.0 put them.
The grid keeps its M7 pitch of 5.4 um, because the grade's static drop of 1.53% on VDD stays under the 2% limit with the top's feeds of 1.0.
The registers behind llr_ready and the hard-decision outputs need a clock insertion of at most about 260 ps at SS (finding G1), since an output path is that insertion, the clock-to-output delay and the pin drive.
The 1.0 tree reaches them on leaves near the mean register arrival of 229.7 ps (222.4 to 235.4 ps, the latest at u_io.llr_ready), so they need no branch of their own, and ``make grade-check-output-clock`` fails the layout if any of them is clocked later than 260 ps.
Synthesis and repair choose the threshold of each cell by its path, and 8.2% of the cells are SLVT against the limit of 28%.

Spare cells (release 2.1)
-------------------------

Release 2.1 is release 2.0 with spare cells in its base layers, so that a later fix can be made in the metal and via layers alone and the grade keeps its base masks.
Its RTL, function, clocks, constraints, budgets, outline, pins and pin order are those of 2.0, and it is signed off as ``sdfec_1200_spare`` with the locked limits of the grade.
``make spare`` lays it out in the folder ``build/spare`` from the grade's patched sources, by the grade's flow with the grade's own files and then ``spare/flow/`` in place of the flow's files of the same name.
``spare/flow/place_global.tcl`` is the flow's global placement with one added step, ``spare/flow/spare_cells.tcl``, between the first global placement and the timing-driven one.

A fix that a metal change can carry is small: an inverted condition, a term more or less in an enable, a changed compare bound or reset value, or a bit held one cycle longer.
A cluster is therefore chosen so that it can build a 2:1 multiplexer (AOI22 or OAI22 with an inverter), a small AND-OR term, an XOR and one register bit, with a buffer to drive a longer wire.

.. table:: Cells of a cluster

   ================== ===== =========== =====================================================
   Cell               Count Width       Use
   ================== ===== =========== =====================================================
   INVx2              2     0.216 um    select of a multiplexer, an inverted condition
   NAND2x1            2     0.324 um    AND and OR terms
   NOR2x1             2     0.324 um    AND and OR terms
   AOI22x1            1     0.540 um    2:1 multiplexer, AND-OR term
   OAI22x1            1     0.540 um    2:1 multiplexer, OR-AND term
   XOR2x1             1     0.648 um    an inverted bit or a compare
   BUFx2              1     0.270 um    a longer wire
   SDFHx1             1     1.350 um    one register bit, the design's scan flop
   TIELOx1            1     0.162 um    the low level on every other input of the cluster
   ================== ===== =========== =====================================================

A cluster has 12 cells and 1.414 um2, in two rows: the tie cell, the flop, the XOR, the buffer and an inverter in the lower row (2.646 um), the NANDs, NORs, the AOI, the OAI and the other inverter in the upper one (2.592 um).
The SDC sets no fanout limit, so one tie cell serves the 22 inputs of its cluster.
Every gate input and the flop's D are on the tie net ``spare_CLUSTER_tie``, the gate outputs have no net, and the flop's SI, SE and QN are left to the scan stitch that follows (design review, finding S1), so the chains grow by one flop a cluster and the flop stays scanned.
The flop's clock pin is on the root net of the clock of the register nearest the cluster, so that the tree builder balances it with the rest.

A metal fix cannot resize a cell or change its threshold voltage, so the sizes are x1 (the flow's don't-use list bars the xp sizes), and the clusters among the lanes, where the worst paths of the grade lie, are SLVT (finding S3).
At SS, with a 40 ps input slew and 1.4 to 2.9 fF of load, an SLVT NAND2x1 takes 22 to 30 ps to rise and an RVT one 32 to 42 ps (the kit's Liberty tables).
On the flow's extraction of the 2.1 layout of commit 22d3f95 (``build/spare/final``), 3 endpoints in the lanes have less than 30 ps of setup slack at SS and 267 less than 55 ps.
A fix in a lane path may therefore add one gate level of a lane cluster, except on paths into those 3 endpoints, and no more than one on the 267.
The other clusters are RVT, the design's main threshold (73% of its cells), since their paths hold more slack: the worst outside the lanes is 24.9 ps, from llr_valid into the egress.

The clusters follow the placement.
The first global placement spreads each wing's lanes over the whole wing, and the timing-driven one draws them towards the spine, so a lane's centre moves by up to 30 um between the two.
The step therefore takes the registers' places from a trial of the timing-driven placement, run by ``spare/flow/spare_trial.tcl`` with the flow's settings in a session of its own on a copy of the database, whose repairs are thrown away, so the flow's own timing-driven placement starts where it would without spares.
A first draft took the places of the first placement and left 319 registers beyond 11 um of a cluster after the timing-driven placement (the farthest 22.7 um), and a trial in the same session that kept none of its repairs left 6 beyond 11 um; both are recorded in ``runs/16_spare_layout.rst``.
From the trial's places:

- one cluster goes at the centre of each lane's registers and clock gates (64, finding S2). A lane's cells lie in clumps, its old, new and staged values and their clock gates, between which the mean can fall on none of them, so the centre is the medoid, the cell with the least summed distance to the others of its lane;
- one goes at mid-height in each channel between neighbouring posterior macros that is narrower than the grid pitch (six, finding S5). The channels keep 3.24 um of rows between the halos, which the cluster's 2.646 um fits, and no grid point falls in them;
- the rest take points of a square lattice of 15 um over the core, the point that reaches the most registers that no cluster reaches yet first, until every register is within the reach. A lattice point is at most 10.6 um from any place in its square, so the reach is 11 um.

Each cluster takes the free place nearest its point, on two rows, outside the macros, their 1.08 um halos and the taps, on the site grid, with each row's orientation.
The step finds the rows, the macros and their halos, the lanes (``gen_lane[N].``) and the clock behind each register by query, and takes the reach, the pitch and the prefix from ``spare/spare.mk``.
It sets the clusters' placement to FIRM before the timing-driven placement, so the placer and every later repair work round them, and sets dont_touch on the gates, the tie cell and the tie net, so no repair resizes, buffers or removes them.
The flops stay free of dont_touch, since the tree builder does not take a dont_touch sink; they are held in place, and the floorplan and scan check fails the layout if any spare was resized, moved, added or removed between the step and the final database.

On the layout of commit 22d3f95 this gives 136 clusters: 64 in the lanes, 6 in the channels and 66 on the lattice, of which 11 are on axi_clk (the governor table's registers lie between the posterior macros) and 125 on clk.
That is 1,632 cells, 3.4% of the 48,388 placed cells, and 192.3 um2, 0.9 point of the core's 20,432 um2.
It is more than the estimate of about 100 clusters and 1,200 cells, because the spine's logic fills the rows all round the macros and needs the lattice nearly everywhere in it (66 points against the estimate of about 30), and the lanes' clumps leave registers at the wings' edges that their own clusters do not reach.
All 8,856 functional registers of the final layout are within 10.6 um of a cluster, and each lane's centre is within 5.7 um of a cluster. The far ends of the wings hold only one cluster beside the chain registers at each edge and one beside the AXI registers at the west end of the north edge.
The 16 chains hold 562 flops each, 8,992 in all.
8.3% of the cells are SLVT (4,009, of which 768 are the lane clusters), against 8.2% in 2.0 and the estimate of about 11%, because synthesis and repair of this layout took 530 fewer SLVT cells than 2.0 (3,241 against 3,771).

The spare flops put 136 more scan enables on the scan_en tree, which the global placement stage buffers.
The func constraints hold scan_en and test_mode at 0, so the flow's timing sees no slew on that tree after global placement, and the first layout of 2.1 (run 14 in ``runs/16_spare_layout.rst``) failed the sign-off's electrical check on one of its nets, 11 pins up to 23 ps over the 320 ps limit at SS.
``spare/flow/route_global.tcl`` is therefore the grade's global-route stage with the case analysis of scan_en and test_mode lifted for the slew repair and put back after it, so that repair sees the tree as the sign-off does.
It is the only other change to the grade's flow, and the grade's own layout keeps its stage as it was.

The timing of 2.0 holds.
At placement, before the clock tree, the worst path into each unit was timed on 2.0's placed database and on 2.1's by the same script (finding S4): the lanes gained 8.6 ps and the syndrome 20.1 ps, and the chain's 60.6 ps loss came from the buffers that the placement's own repair chose on its cross-block wire, which it no longer shows after the tree (``runs/16_spare_layout.rst``).
At sign-off (run 15, commit 22d3f95) setup at SS has +28.6 ps (hd_ready into the egress fill count), hold at FF +12.1 ps, output setup +105.3 ps, and the static drop is 1.53% on VDD and 1.42% on VSS, with 127.2 mW in the workload against 127.0 mW for 2.0.

Metal-only ECO: counter freeze (release 2.2)
--------------------------------------------

Release 2.2 is release 2.1 with the FREEZE register at 0x004 (``doc/interface.rst``, Release 2.2), made in the metal and via layers of the routed 2.1 layout with 2.1's unused spare cells, so that 2.1's base masks are kept.
Its RTL is the grade's with ``eco/freeze/counter_freeze.patch``, which also patches the top bench and the AXI unit test, and it is signed off as ``sdfec_1200_eco`` against the routed 2.1 DEF with the locked limits of the grade.

The RTL adds the FREEZE flop on axi_clk, a clk-domain copy taken at every clk edge, an enable term after each event register that the copy gates, and a term on the load of LAST_STATUS that FREEZE itself gates, so that the five registers use the sample that FREEZE has at the edge that accepts a status beat (design review, finding E3).
Re-synthesized cones would hold the counters' incrementers, so the netlist change is a list of edits at named nets (finding E1), written by ``eco/freeze/edits.py``:

- each term that joins existing logic is placed at the input, of those that carry it, with the most setup slack in 2.1's sign-off timing, so the LAST_STATUS terms join the registered hd_last side of the load and hold terms and hd_ready passes through the same gates as in 2.1;
- the decodes of 0x004 on the write and the read address are ANDs of nets that already decode the address, found by evaluating every net of 2.1's synthesized netlist over the 12 address bits, and of single address bits, built from NAND2, NOR2 and INV; the write decode takes no net driven farther than 30 um from the write logic, since the write address has only 666 ps left of its cycle;
- the three event registers keep their nets and loads, and a gate takes their place as the driver (the register's scan hop moves with it), so the event registers themselves keep 2.1's next state; they take the ungated beat from a NAND2 and an inverter of their own beside the AND3 of hd_valid and hd_ready;
- every net of the edits is found in 2.1's final netlist by the same function under random register and port values, since the router's repair renamed, buffered and swapped pins of the synthesized netlist.

Each gate then takes the nearest unused spare of its type to the cells that its group serves, and a NOR2 or NAND2 may take an OAI22 or AOI22 of a nearer cluster with each input on two pins.
FREEZE bounds two paths, the write address from the ports at the north-west corner and the LAST_STATUS terms some 190 um away at the south edge, where the axi_clk to clk path has one clk cycle less 80 ps of inter-clock uncertainty.
It is therefore placed 40% of the way between them, and reaches the far terms through a buffer beside it and repeaters at 45% and 80% of the way; the copy branches off at the second repeater.
The script refuses any cell that is not an unused spare, and the edit procs (``eco/freeze/apply.tcl``) refuse a spare whose inputs have left its tie net, clear dont_touch on the spares and tie nets that they take and set it again (finding E5).
The same edits on 2.1's synthesized netlist give the reference of the sign-off's equivalence, which the equivalence checker proves equal to the patched RTL before layout (finding E2, ``make equiv-freeze``).

The change takes 2 flops and 39 gates in 13 clusters, against 20 to 35 gates estimated at the plan, because the 190 um of FREEZE's run needs four buffers, the ungated beat two gates, and the x1 spares' single polarity some inverters.

.. table:: Joins of release 2.2, setup slack at SS from the sign-off's parasitics of 2.1 (run 15) and 2.2 (run 16)

   ===================== ============== ======================= ================================ ========= =========
   Term                  Joins at       Candidates (2.1 slack)  Spares                           2.1       2.2
   ===================== ============== ======================= ================================ ========= =========
   LAST_STATUS load      ``_67510_/A``  A +511.6, B +65.5 ps    grid007 (INV), grid037 (FREEZE), +511.6 ps +69.5 ps
                                                                repeaters grid015, channel0,
                                                                grid029
   LAST_STATUS hold      ``_67507_/A1`` A1 +544.3, B +49.4 ps   grid007 (NAND2)                  +544.3 ps +119.8 ps
   write response (OKAY) ``_67114_/A2`` A2 +393.3, A3 +191.5 ps grid027, write decode in grid055 +393.3 ps +122.6 ps
                                                                and grid057
   read response (OKAY)  ``_67119_/A2`` A2 +959.6, A1 +387.4 ps grid027, read decode in grid027, +959.6 ps +820.3 ps
                                                                grid057 and lane22
   read data bit 0       ``_67142_/A1`` A1 +181.6 ps            grid006 (OAI22), grid037         +181.6 ps +58.1 ps
   ===================== ============== ======================= ================================ ========= =========

.. table:: Registers and event gates of release 2.2

   =============================== ========================== ============================================= =========
   Edit                            Net                        Spares                                        2.2 slack
   =============================== ========================== ============================================= =========
   FREEZE, next state and reset    D of ``spare_grid037_01``  SDFH grid037, write enable and mux in grid055 +50.5 ps
                                                              and grid057
   copy of FREEZE on clk           D of ``spare_channel2_01`` SDFH channel2, INV channel2                   +345.6 ps
   CODEWORDS and ITERATIONS enable ``_08837_``                INV and NAND2 in channel2                     +184.2 ps
   FAILURES enable                 ``_08838_``                INV channel1, NAND2 channel2                  +347.7 ps
   FRAMING_ERRORS enable           ``_08836_``                INV channel1, NAND2 channel2                  +285.3 ps
   ungated beat of the event regs  D of ``codeword_event``,   NAND2 and INV in grid038                      +46.3 ps,
                                   ``_68623_/B``                                                            +30.8 ps
   =============================== ========================== ============================================= =========

The complete list, with the cell of each gate, is ``build/freeze/edits/edits.tsv`` of ``make freeze-edits``, and the edit lists of the layout and of the reference netlist are ``edits.tcl`` and ``edits_netlist.tcl`` beside it.
The event slacks are those at the register's output in 2.2.

The layout stage (``eco/freeze/layout.mk``) applies the edit list to 2.1's routed database and refuses any cell added, removed, moved, resized or turned.
It takes the wiring off the changed nets alone and routes them on M2 to M7 in a scratch session in which every other net is special, with its shapes as special wires, so that the router keeps them exactly; the new wiring is then copied into the patched database, and the whole layout is checked for DRC and antennas.
Antennas are cured with metal only.
The tie nets of the clusters that give cells are routed anew as a whole.
Where the router could not close a spacing rule against held wires, two held nets over posterior macro 2 are routed again beside the changed ones (``FREEZE_RELEASED_NETS``), and clusters grid041 and grid022, where it could not close the M2 end-of-line spacing at the cluster, are left unused (``FREEZE_AVOID``).
The change re-spins V1 to V6 and M2 to M7; M1, V0, the base layers, M8, M9 and the supply wiring are unchanged (``runs/18_freeze_eco.rst``).
At sign-off (run 16) setup at SS has +25.3 ps and hold at FF +12.1 ps.

Gated memory clocks (release 3.0)
---------------------------------

Release 3.0 is the grade's next base layer.
Its RTL is the grade's with the FREEZE change of 2.2 and ``lp/memory_clocks.patch``, applied by make to copies in ``build/lp/src``, so the inputs of releases 1.0 to 2.2 stay as they were.
Ports, registers, clocks, constraints, budgets, outline, pins and pin order are those of 2.2 (``interface.rst``, Release 3.0), and the layout is built in full from synthesis by 2.1's flow, spare step included, with the files of ``lp/flow/`` in place of the flow's files of the same name (``make lp``, folder ``build/lp``).
It is signed off as ``sdfec_1200_lp`` with the grade's limits and a workload power of at most 112 mW.

Power
~~~~~

In 2.1 the ten macros take 95.2 mW of the 127.2 mW workload power.
Their Liberty views charge 1.345 pJ on each edge of each of the 19 clock pins whether or not the port is enabled, so each pin costs about 3.2 mW at 1.2 GHz, 61 mW in all, and 32 mW is the specification's analysis figure for the macros' arrays.
Each macro clock pin of 3.0 is therefore gated by its own port's enable.

.. table:: Workload power at TT by the sign-off's breakdown, 2.1 (``build/signoff-spare-power``, the layout of run 15) and 3.0 (run 19)

   ====================== ========= ========= =========
   Part                   2.1       3.0       Change
   ====================== ========= ========= =========
   macros                 95.17 mW  76.78 mW  -18.39 mW
   clock tree             5.62 mW   5.56 mW   -0.07 mW
   registers              12.81 mW  12.86 mW  +0.04 mW
   logic                  13.63 mW  14.61 mW  +0.98 mW
   total                  127.24 mW 109.80 mW -17.43 mW
   leakage (in the above) 1.34 mW   1.37 mW   +0.03 mW
   ====================== ========= ========= =========

In the workload the codewords follow each other 517 cycles apart with about 3.3 iterations each, and an iteration reads each column twice and writes it once.
The saving of each gate is its port's idle share of the clock-pin power.

.. table:: Port duty and the saving of each gate, estimated from the RTL's enables and taken from the sign-off's power of each macro (runs 15 and 19)

   ================ ========== ========================= ======== ========= =========
   Port             Clock pins Busy cycles per codeword  Busy     Estimated Measured
   ================ ========== ========================= ======== ========= =========
   posterior write  8 wclk     about 261                 50%      12.8 mW   13.73 mW
   check memory     1 clk      about 105                 20%      2.6 mW    2.58 mW
   edge-sign write  1 wclk     about 237                 46%      1.7 mW    2.08 mW
   edge-sign read   1 rclk     about 470                 91%      0.3 mW
   posterior read   8 rclk     open while decoding       100%     none      none
   ================ ========== ========================= ======== ========= =========

The measured figure of the edge-sign memory is that of both its ports.
The posterior read gates save nothing while codewords follow each other, because their term is the decoder's busy state, but with no traffic every gate is closed and the macros' clock-pin power falls from 61 mW to nearly nothing.
The logic rises by about 1 mW, for the gates, their buffers and the extra hold and repair buffers.

Gates
~~~~~

Each macro clock pin has its own gate, inside the memory's wrapper and behind the ``clock_gate`` wrapper, so the gate's enable is sampled at the same clk edge as the port's own enable and the gate opens exactly for the edge at which the macro samples an access.

.. table:: Terms of the memory clock gates

   ====================== ================= ====================================== ===================================================
   Pin                    Gate              Term                                   Reason
   ====================== ================= ====================================== ===================================================
   posterior wclk (8)     ``u_write_gate``  the port's write enable                registered in the controller
   posterior rclk (8)     ``u_read_gate``   ``post_read_open``, registered:        the read enables are selected in the cycle before
                                            decoding, reading out or a codeword    the read by the egress credit (the hd_ready path)
                                            waiting to start                       and the stop decision, the grade's worst paths
   edge-sign wclk         ``u_write_gate``  the write enable                       registered in the controller
   edge-sign rclk         ``u_read_gate``   the read enable                        from the controller's edge count
   check memory clk       ``u_gate``        the memory's enable                    from the controller's edge count
   ====================== ================= ====================================== ===================================================

A gate may open in a cycle with no access and never closes in a cycle with one.
Every gate also opens in a core reset, through the wrapper's reset input, because an access can still fall at the first edge of a core reset (design review, finding P4), and in scan shift, through scan_en.
Each wrapper asserts in every RTL bench run that an access implies its gate's term, the core reset or scan_en.
Only the eight posterior read assertions can fail, because their term is post_read_open, a register of its own.
At the other eleven pins the term is the port's own enable, so the assertion restates it, and no assertion sees the gate cell or the gated clock.
A closed gate is shown by the memory clock unit bench with its two faults (``make lp-units-test``), and in the top-level bench by a checker bound to the macro clock pins, which requires a rising edge at a pin in every cycle with an access at that pin (``make lp-gate-check-test``, Testbench, section Release 3.0).
A mutant that only holds a gate open changes power and no port, so it survives the bench and is listed with that reason (finding P3, ``tb/README.rst``).

Clock structure at the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro clock pin loads 25 fF, and the gate's ICGx1 cannot be resized, so each gate drives its pin through a BUFx12f, the class of buffer that 2.1 gives each macro (finding P1).
``lp/flow/macro_gates.tcl`` finds each gate from its macro's clock pin, inserts the buffer and places gate and buffer in one row beside the pin, outside the macro's halo, held there (FIRM, dont_touch).
It runs before the spare step, so the clusters and the spare step's trial placement work round the gates.

The clock step (``lp/flow/cts.tcl``) finds the gates through the macro pins, takes their clock pins off clk while the tree is built, and reports the count of gated macro pins (19), failing when it finds none (finding P2).
2.1 hangs each macro's buffer two levels above the nearest register leaf, so each macro clocks about one buffer ahead of the registers that drive it.
Gate and buffer take the place of that buffer, so the gates hang three levels above the leaf, on the tree's trunk nets.
The gates' wires on a trunk net put the registers below it up to 30 ps later, and the output registers then missed their clock limit, so the gates of each trunk net hang on a branch buffer of their own.
It is placed at the trunk net's driver and fed from that driver's input, and it is a BUFx4f, because a BUFx12f as in the trunk clocked the macros 20 to 35 ps before 2.1's at SS.

.. table:: Branch buffers of the memory clock gates (run 19)

   ============================= ==================================== =====
   Branch                        Gates                                Count
   ============================= ==================================== =====
   ``macro_gate_branch6427``     posterior macros 0 to 4              10
   ``macro_gate_branch6429``     posterior macros 5 to 7, edge-sign   8
   ``macro_gate_branch6431``     check memory                         1
   ============================= ==================================== =====

.. table:: Clock arrival at the macro pins against the mean register of clk, final layouts of 2.1 and 3.0 (``make lp-records``)

   ==================== ============ ============ ============ ============
   Macro                2.1 SS       3.0 SS       2.1 FF       3.0 FF
   ==================== ============ ============ ============ ============
   posterior 0          -13.8 ps     +18.1 ps     -3.3 ps      +5.6 ps     
   posterior 1          +6.3 ps      +16.3 ps     +3.2 ps      +3.8 ps     
   posterior 2          +5.0 ps      +13.6 ps     +1.8 ps      +0.9 ps     
   posterior 3          +5.7 ps      +9.9 ps      +2.5 ps      -3.0 ps     
   posterior 4          -8.1 ps      +11.5 ps     -6.0 ps      -1.1 ps     
   posterior 5          -7.0 ps      +7.4 ps      -3.0 ps      +3.9 ps     
   posterior 6          -8.5 ps      +6.0 ps      -4.5 ps      +2.4 ps     
   posterior 7          -11.4 ps     +2.8 ps      -7.5 ps      -1.1 ps     
   check memory         -33.6 ps     -37.7 ps     -14.3 ps     -23.4 ps    
   edge-sign            -10.5 ps     -3.5 ps      -6.7 ps      -8.1 ps
   ==================== ============ ============ ============ ============

At FF, where hold is judged, every macro is within 9 ps of its arrival in 2.1. At SS the posterior macros come 4 to 32 ps later than in 2.1 (14 ps on average), the edge-sign macro 7 ps later and the check memory 4 ps earlier.
The final layout has 447 hold buffers at the macros' inputs against 225 in 2.1, nearly all on the posterior write data, and the count hardly follows the macros' arrival: with the macros 20 to 35 ps earlier it was 415, and with them one trunk stage later 634. Part of the cause is that the branch buffers leave the tree at its root, so the timer credits less of the macro's clock path as common with the write-data registers' (``runs/19_lp_layout.rst``).

Placement and repair
~~~~~~~~~~~~~~~~~~~~

The spare step of 2.1 places its clusters from a trial of the timing-driven placement, and the clusters and gates then move some registers away from the places of the trial.
In 3.0 this left 12 registers beyond the 11 um reach, up to 14.8 um away, so ``lp/flow/spare_top_up.tcl`` adds clusters after the timing-driven placement, legalized, for every register beyond 10 um of a cluster.
The layout has 146 clusters (2.1 has 136), and the farthest register is 10.0 um from one.

The grade's flow repairs setup at global route, where 3.0's first routed layouts missed by 10 to 32 ps.
``lp/flow/fill.tcl`` therefore repairs setup once more on the routed layout, from a fresh extraction, with cell sizing, swaps and buffer removal only, to a target of 12 ps, then reroutes the changed nets and checks DRC and antennas before the fill.

The stop path and the hd_ready paths were judged against 2.1 on each layout by ``lp/named_paths.tcl`` (``make lp-records``).

.. table:: Named paths at SS, setup slack on the placed database (ideal clocks) and on the flow's final parasitics (run 19)

   ================= ============ ============ ============ ============
   Path              2.1 placed   3.0 placed   2.1 final    3.0 final
   ================= ============ ============ ============ ============
   hd_ready          74.1 ps      77.6 ps      28.6 ps      22.8 ps
   stop to reads     155.0 ps     85.6 ps      93.6 ps      66.1 ps
   edge-sign reads   468.5 ps     495.7 ps     336.0 ps     337.4 ps
   gate enables      none         257.7 ps     none         115.3 ps
   ================= ============ ============ ============ ============

The hd_ready paths keep 2.1's slack within 6 ps.
The stop path does not: in 3.0's netlist the read enable of the posterior macros has one logic level more (8 against 7) and about 100 ps more cell delay at placement, and the last inverter drives the long wire to the macro pin, so it keeps 85.6 ps at placement against 155.0 ps and 66.1 ps in the final layout against 93.6 ps.
It stays above the sign-off's worst path, but it is listed as open in the README.
The gate enables are the port enables' own registers or the registered read term, so they keep over 100 ps of slack after routing.

At sign-off (run 19) setup at SS has +11.0 ps, hold +7.3 ps at SS and +9.2 ps at FF, and the workload takes 109.80 mW against the goal of 112 mW.
The layout has 50,226 cells, 12.9% of them SLVT, against 48,388 and 8.3% in 2.1, because the routed repair of 3.0 and its extra hold buffers take more and faster cells.

Compact outline (release 3.1)
-----------------------------

Release 3.1 is release 3.0 in a smaller outline, for a top that wants its row of eight copies shorter.
Its RTL is 3.0's patched source with no patch of its own, copied by make to ``build/compact/src``, so ports, registers, clocks, modes, constraints, budgets, memory clock gates, pin names and pin order are those of 3.0 (``interface.rst``, Release 3.0).
It is laid out in full from synthesis by 3.0's flow with the files of ``compact/flow/`` in place of those of the same name (``make compact``, folder ``build/compact``), and signed off as ``sdfec_1200_compact``, with 3.0's limits, a die of 17,500 to 18,000 um2 and a workload power of at most 112 mW.

Sizes
~~~~~

3.0's final layout leaves the far ends of both wings nearly empty, because the column buses draw each wing's lanes towards the spine, while its cells and macros fill 55.5% of its core at the end.
3.1 keeps the slot a row, with its aspect between 4.5 and 5.0 and its long side west to east, and takes the die of about 17,900 um2 that routes (``runs/24_outline_trials_3_1.rst``).

.. table:: Outline and targets of 3.1 against 3.0

   =================================== ======================== ========================
   Figure                              Release 3.0              Release 3.1
   =================================== ======================== ========================
   die                                 321.408 x 66.42 um       285.12 x 62.64 um
   die area                            21,348 um2               17,860 um2 (-16.3%)
   aspect                              4.84                     4.55
   core                                317.952 x 64.26 um       281.664 x 60.48 um
   synthesized cells and macros        9,396 um2, 46.0%         9,396 um2, 55.2%
   starting utilization target         46%                      55%
   free core beside the macros' halos  15,783 um2               12,387 um2
   placed cells and taps, mean density 6,967 um2, 0.44          6,943 um2, 0.56
   placement density target            0.62                     0.70
   final cells, taps and macros        55.5%                    65.0%
   =================================== ======================== ========================

The width is 165 sites of 1.728 um and the height 2.16 um of margins and 112 pairs of rows.
The utilization target is the synthesized netlist's share of the core, which the floorplan and utilization checks hold within one point.
The density target stands 1.25 times above the placed cells' mean share of the free core, against 1.41 times in 3.0, because the timing-driven placement must still draw the lanes towards the spine and the denser rows give it less room.
Every other size is derived from the die by the floorplan scripts, which find each object by query: the macro columns and channels from the middle of the core, the pins from the posterior macros' spans and the die's edges, the chain strips and lane regions from the core and the macros, the grid from the core's origin and the spare lattice from the core.

The timing-driven placement drew one register of lane 16 across the middle of the block in the first layout, where the floorplan check keeps each wing's lanes on their own side of the column bus.
``compact/flow/place_detail.tcl`` therefore moves any lane cell beyond the middle back to 1 um short of it before legalization.

Hold repair at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before routing the tree's estimate clocks the gated branches of posterior macros 5 to 7 about 60 ps later than the extraction does, so a hold repair there pads their write data for delays that the routed layout does not need (``runs/21_hold_and_stop_path.rst``).
3.1 therefore repairs hold at the 1,544 data, address and enable inputs of the ten macros on the routed extraction alone.
The placement repair and the global-route stage report the worst hold at those inputs, then leave them out of their hold repair and of the gate before detailed routing, in their own session (``compact/flow/macro_inputs.tcl``).
The routed stage (``compact/flow/fill.tcl``) extracts the layout and repairs hold at both corners to a margin of 10 ps and setup to 12 ps, routing the changed nets again and extracting again after each round, then checks routing rules and antennas and stops unless setup and hold are met.
The margin covers the difference between the flow's extraction and the sign-off's, which was 6.4 ps at the worst macro input of run 20.

On 3.0's outline (run 20) this left 145 hold buffers at the macro inputs against 447 in 3.0 and 225 in 2.1, and the stop path 75.8 ps against 66.1 ps (``runs/23_hold_repair_3_1.rst``).

Grid and static drop
~~~~~~~~~~~~~~~~~~~~

The grid keeps 3.0's layers and pitches, with M7 straps every 5.4 um for each net as the block's supply pins.
The sign-off feeds the grid where the top's M8 straps cross the block's M7 straps.
3.0's plan of a strap of each net every 20 um leaves the rows above the top VSS strap at 43.21 um fed from one side on a die of 62.64 um, and raised the estimated VSS drop by about 0.3 points in the outline trials.
The top's plan for a row of 3.1 copies is therefore a strap of each net every 15 um, VSS at 1.32 + 15k um and VDD at 8.82 + 15k um, which is the same plan seen from the north or the south edge (``integration.rst``, Release 3.1).

Results
~~~~~~~

.. table:: Release 3.1 (run 23) against release 3.0 (run 19)

   ==================================== =================== ===================
   Figure                               Release 3.0         Release 3.1
   ==================================== =================== ===================
   setup at SS, sign-off                +11.0 ps            +26.1 ps
   hold at FF, sign-off                 +9.2 ps             +5.4 ps
   hold buffers at macro inputs         447                 82
   stop path, flow's extraction         66.1 ps             109.0 ps
   static drop, VDD and VSS             1.25%, 1.11%        0.87%, 0.92%
   clk insertion and skew at SS         247 ps, 55 ps       244 ps, 40 ps
   workload power                       109.8 mW            109.2 mW
   placed cells, SLVT share             50,226, 12.9%       47,565, 10.4%
   spare clusters                       146                 145
   ==================================== =================== ===================

The figures are those of ``runs/25_compact_layout.rst``, with the drop of 3.0 on its plan of 20 um and that of 3.1 on its plan of 15 um.
Hold at FF is the least margin, 5.4 ps at posterior 1's read enable, while the flow's extraction put the worst hold at 10.0 ps after the routed repair.
The stop path gains 43 ps, since the hold buffers that held it back in 3.0 are no longer put in before routing, and the lanes keep the grade's worst setup path at sign-off.
The spare plan of 2.1 is placed again with its 10 um reach and gives 145 clusters, and the clock structure is 3.0's, with the chain registers within 13 ps.

Mended ingress and status cap (releases 1.2, 3.2 and 3.3)
---------------------------------------------------------

Releases 1.2, 3.2 and 3.3 change the same two registers, by ``mend/framing_status.patch`` on the RTL of releases 1.1, 3.1 and 3.0 in that order (``interface.rst``, Releases 1.2, 3.2 and 3.3).
The ingress's framing register takes 0 (loading) at a core reset instead of 1 (discarding), so that the ingress counts beat 0 from the first beat after the reset.
The controller gains a 4-bit register that samples the cap in force at every edge, as the cap-reached copies do, and the status beat takes its cap from it in the stop cycle instead of from the cap in force.
Neither change reaches a timing path of the plan: the framing register keeps its cone, and the new register sits between the cap multiplexer and the status register, which had a whole cycle before it.

Each release is laid out anew from synthesis, not changed as an ECO on a routed database.
1.0's layout has no spare cells for a metal-only change.
On the spares of 3.0 or 3.1 such a change would meet the frozen check's reading of every new V1 cut as a change of M1, which keeps 2.2 open, and an ECO in every layer would leave a database that no make target rebuilds from the RTL.
Release 1.2 is laid out by 1.0's flow at 1.0 GHz (``make mend12``), release 3.2 by 3.1's flow (``make mend``) and release 3.3 by 3.0's flow at 1.2 GHz (``make mend33``), each with the settings and outline of that flow and the ports, pins and pin order of the release that it is built on.
3.1's flow took the new RTL from synthesis to GDS in 267 s of stage time (run 24), and its pin step keeps 3.0's order, so 3.2 keeps 3.1's ports, pin shapes, pin order and outline, which the sign-off's frozen table holds against 3.1's routed DEF.

3.3's flow differs from 3.0's in its fill stage alone (``mend/flow33/fill.tcl``), which repairs hold and setup on the routed extraction by 3.1's routed repair step (``tools/routed_repair.tcl``), to a hold margin of 10 ps and a setup target of 12 ps, where 3.0's fill stage repaired setup alone.
The first layout of 3.3 (run 25) kept 8.4 ps of hold at scan_in[0] into a spare flop on the flow's extraction, and the sign-off read the same path at -0.2 ps.
The routed repair added one cell, after which the flow read 11.0 ps of hold and 22.4 ps of setup (run 27).

.. table:: Release 3.2 (run 24) against release 3.1 (run 23)

   ==================================== =================== ===================
   Figure                               Release 3.1         Release 3.2
   ==================================== =================== ===================
   setup at SS, sign-off                +26.1 ps            +19.3 ps
   hold at FF, sign-off                 +5.4 ps             +7.6 ps
   hold buffers at macro inputs         82                  76
   stop path, flow's extraction         109.0 ps            129.9 ps
   static drop, VDD and VSS             0.87%, 0.92%        0.88%, 1.04%
   clk insertion and skew at SS         244 ps, 40 ps       234 ps, 45 ps
   workload power                       109.2 mW            108.8 mW
   placed cells, SLVT share             47,565, 10.4%       47,395, 9.7%
   spare clusters                       145                 148
   ==================================== =================== ===================

The figures are those of ``runs/27_mend_layout.rst``, and those of 1.2 and 3.3 are in ``runs/28_mend_1_2.rst`` and ``runs/29_mend_3_3.rst``.
The two layouts differ in placement throughout, since synthesis orders the netlist anew, and the differences in the table are of that order, not of the two registers.
