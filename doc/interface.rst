Hiiumaa-SDFEC interface
=======================

The block has two clock domains.
The core domain (clk, rst_n) holds the LLR input, the hard-decision output, the chain and the counters.
The AXI domain (axi_clk, axi_rst_n) holds the AXI4-Lite slave and the configuration registers.
axi_clk rises on every second rising edge of clk, from the same source, and every path between the domains is timed as synchronous.
Every output is driven from a register, except scan_out, which is driven by the last flip-flop of its scan chain.

Ports
-----

.. table:: Ports

   ====================== ===== ===== ========= ===================================================
   Port                   Dir   Bits  Domain    Function
   ====================== ===== ===== ========= ===================================================
   clk                    in    1               core clock, 1.0 GHz
   axi_clk                in    1               AXI clock, 500 MHz
   rst_n                  in    1     async     core reset, active low
   axi_rst_n              in    1     async     AXI reset, active low
   llr_valid              in    1     core      LLR beat valid
   llr_last               in    1     core      last beat of a codeword
   llr_data               in    384   core      64 LLRs of 6 bits
   llr_ready              out   1     core      LLR beat accepted
   hd_valid               out   1     core      hard-decision or status beat valid
   hd_last                out   1     core      status beat
   hd_data                out   64    core      64 hard decisions, or the status
   hd_ready               in    1     core      beat accepted
   chain_w_valid          in    1     core      chain transfer from the west copy
   chain_w_estimate       in    8     core      equalizer's pre-FEC error estimate
   chain_w_depth          in    4     core      largest depth request so far
   chain_w_iterations     in    8     core      iterations used so far
   chain_e_valid          out   1     core      chain transfer to the east copy
   chain_e_estimate       out   8     core      estimate, passed on
   chain_e_depth          out   4     core      largest depth request including this copy
   chain_e_iterations     out   8     core      iterations including this copy
   s_axi_awaddr           in    12    AXI       write address (byte)
   s_axi_awvalid          in    1     AXI
   s_axi_awready          out   1     AXI
   s_axi_wdata            in    32    AXI
   s_axi_wstrb            in    4     AXI
   s_axi_wvalid           in    1     AXI
   s_axi_wready           out   1     AXI
   s_axi_bresp            out   2     AXI       OKAY (0) or SLVERR (2)
   s_axi_bvalid           out   1     AXI
   s_axi_bready           in    1     AXI
   s_axi_araddr           in    12    AXI       read address (byte)
   s_axi_arvalid          in    1     AXI
   s_axi_arready          out   1     AXI
   s_axi_rdata            out   32    AXI
   s_axi_rresp            out   2     AXI       OKAY (0) or SLVERR (2)
   s_axi_rvalid           out   1     AXI
   s_axi_rready           in    1     AXI
   scan_en                in    1     static    scan shift enable
   test_mode              in    1     static    test mode, holds internal resets inactive
   scan_in                in    16    shift     scan chain inputs
   scan_out               out   16    shift     scan chain outputs
   ====================== ===== ===== ========= ===================================================

A transfer on a valid and ready pair completes at a rising edge of the domain's clock at which both are high.
In func mode scan_en and test_mode are 0.

LLR input
---------

A codeword arrives as 24 beats.
Beat k carries block column k, and llr_data[6j+5:6j] is the LLR of bit 64k + j.
llr_last must be asserted on beat 23 and on no other beat.
llr_valid may fall before its beat is accepted, and only a beat presented at an edge with llr_valid and llr_ready high is taken.

The ingress frames by count.
It is either loading (counting beats 0 to 23 into the free slot) or discarding, and it starts loading at beat 0 after every core reset, power-up included.

- A beat with llr_last on beat 23 completes the codeword, which is decoded in its turn.
- A beat with llr_last on beat 0 to 22 (early last) drops the partial codeword and counts one framing error. The next beat is beat 0.
- Beat 23 without llr_last (late or missing last) drops the codeword, counts one framing error and starts discarding.
- While discarding, every beat is accepted and dropped, up to and including the next beat with llr_last. The beat after it is beat 0.
- A codeword that a core reset cuts in mid-load is lost. Its remaining beats, if they are sent after the reset, arrive as fewer than 24 beats ending with llr_last, so the early-last rule drops them and counts one framing error.

A dropped codeword leaves its slot free, and nothing of it reaches the decoder or the output.

llr_ready is high in a cycle exactly when all of the following hold:

- the core's port clear and domain reset were inactive in the cycle before;
- the ingress is discarding, or a slot is free for loading;
- the decoder does not write the posterior memory in the next cycle, in which the beat would be written.

While the ingress is discarding, the last condition does not apply.
The decoder writes in bursts of 18 cycles, in the second pass of each layer, so llr_ready falls for at most 18 consecutive cycles while a slot is free.
A slot is free from the cycle after its last readout read until its beat 23 is accepted.
After reset, both slots are free.

Hard-decision output
--------------------

A decoded codeword leaves as 21 beats.
Beat k (0 to 19) carries the hard decisions of block column k, with hd_data[j] the decision for bit 64k + j (1 for a negative posterior).
Beat 20 is the status beat and carries hd_last.
Codewords leave in the order in which their beat 23 was accepted.
hd_ready can be held low for any time, and the readout then waits, and with it the decoder.
Once hd_valid is high, it stays high with hd_data and hd_last unchanged until the beat is accepted, except in a core reset.

.. table:: Status beat

   ============= ==================================================================
   hd_data bits  Field
   ============= ==================================================================
   3:0           iterations done (1 to 15)
   7:4           cap in force when decoding stopped (1 to 15)
   11:8          depth request from the governor table
   12            syndrome clean: all 256 checks pass on the output
   15:13         0
   24:16         syndrome weight after iteration 1 (0 to 256)
   31:25         0
   39:32         estimate used by the governor
   42:40         weight bin
   45:43         estimate bin
   63:46         0
   ============= ==================================================================

In steady state with hd_ready high and the next codeword loaded, the first beats of two consecutive codewords are 24 + 151 n cycles apart or less, where n is the second codeword's iterations, and exactly 151 cycles more for each further iteration.

Chain
-----

Inputs are registered at every clk edge into the entry registers, and the exit registers drive the outputs.
A transfer presented at the inputs before edge k appears at the outputs after edge k + 1.

.. table:: Chain outputs

   ==================== =======================================================================
   Output               Value (inputs from two edges earlier)
   ==================== =======================================================================
   chain_e_valid        chain_w_valid
   chain_e_estimate     chain_w_estimate
   chain_e_depth        max(chain_w_depth, own depth)
   chain_e_iterations   chain_w_iterations + own iterations, saturated at 255
   ==================== =======================================================================

The copy's own depth and iterations are those of its latest finished codeword.
They are loaded at the edge that ends the first cycle in which the status beat is presented (hd_valid and hd_last high), held until the next status beat, and taken by the exit registers at the edge after the load.
They are 0 after a core reset until the first status beat, and the exit registers take 0 for them from edge k + 2 of a core reset (section Resets) until the domain reset ends.
Every transfer with chain_e_valid high therefore carries the latest codeword's values, not a sum over codewords, so eight copies reach at most 120 iterations.
The outputs follow the inputs in every cycle, whatever chain_w_valid is.
The entry and exit registers take no reset, and pass the chain through while the core is in reset.

The estimate used by the governor is held from chain_w_estimate at each transfer with chain_w_valid high (in the cycle after the entry registers take it), and is 0 after a core reset.

AXI4-Lite slave
---------------

The slave accepts one write at a time, with address and data together.
When both s_axi_awvalid and s_axi_wvalid are high and no response is waiting, s_axi_awready and s_axi_wready rise together in the next cycle for exactly one cycle, so the transfer completes at the following edge.
s_axi_bvalid rises in the cycle after the transfer and stays high until s_axi_bready.
A read works alike: s_axi_arready rises for one cycle in the cycle after s_axi_arvalid is seen with no read data waiting, and s_axi_rvalid with s_axi_rdata and s_axi_rresp rises in the cycle after the transfer and stays until s_axi_rready.
Read data is sampled at the edge that completes the address transfer.
As AXI requires, the master must hold s_axi_araddr, s_axi_awaddr, s_axi_wdata and s_axi_wstrb from the assertion of their valid until the transfer.
Release 2.0 relies on that rule for the read address, which it samples at the edge that raises s_axi_arready, one cycle before the transfer (see Release 2.0 below).

.. table:: Register map

   =========== ===================== ==== ====== =========== ===============================================
   Offset      Register              Kind Domain Reset       Fields
   =========== ===================== ==== ====== =========== ===============================================
   0x000       CONTROL               RW   AXI    0x0000_0008 3:0 default cap (0 acts as 1)
   0x004       FREEZE (2.2)          RW   AXI    0           0 statistics held while 1
   0x010-0x028 WEIGHT_THRESHOLD0-6   RW   AXI    see below   8:0 weight threshold
   0x030-0x048 ESTIMATE_THRESHOLD0-6 RW   AXI    see below   7:0 estimate threshold
   0x080       CODEWORDS             RC   core   0           31:0 status beats accepted
   0x084       FAILURES              RC   core   0           31:0 status beats with syndrome clean = 0
   0x088       ITERATIONS            RC   core   0           31:0 sum of iterations of accepted status beats
   0x08C       FRAMING_ERRORS        RC   core   0           31:0 framing errors
   0x090       LAST_STATUS (1.1)     RO   core   0           31:0 bits 31:0 of the latest status beat accepted
   0x100-0x13C TABLE0-15             RW   AXI    0x0808_0808 four 8-bit entries
   =========== ===================== ==== ====== =========== ===============================================

Registers are 4 bytes apart.
WEIGHT_THRESHOLD0 to 6 reset to 4, 8, 16, 24, 32, 48 and 64.
ESTIMATE_THRESHOLD0 to 6 reset to 16, 32, 48, 64, 96, 128 and 192.
Bits that no field names read 0 and ignore writes.
TABLE word 2w + h holds the entries (w, 4h) to (w, 4h + 3) in bytes 0 to 3, for weight bin w and estimate bin 4h + b.
An entry holds the cap in bits 3:0 and the depth request in bits 7:4.
Writes to RW registers honour s_axi_wstrb by byte.
The counters (kind RC) are read, and cleared by any write to their offset, whatever the strobes.
A read does not clear them.
They wrap at 2^32 and count at the clk edge after the event.
Every offset that the map does not list, those off the 4-byte grid included, is unmapped.
A write to an unmapped offset, or a read from one, is answered at once with SLVERR and read data 0, also during a core reset.

LAST_STATUS (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds LAST_STATUS, so that the equalizer's control loop can read the status of the latest codeword without tapping the output stream.
The register takes hd_data[31:0] at the clk edge at which a status beat is accepted (hd_valid, hd_last and hd_ready high), and holds it until the next one.
A core reset clears it.
A write to 0x090 completes with OKAY and changes nothing.
In release 1.0 the offset 0x090 is unmapped.

LAST_STATUS is a core-domain offset like the counters, so neither ready is asserted for it while the core's port clear or domain reset is asserted.
A read returns the value before the edge that completes its address transfer.
So a read whose address transfer completes at the edge that accepts a status beat returns the previous status, and the new one is read from the next access on.
A read that completes its address transfer at the last edge before a core reset takes hold returns the status held then.
A read that meets the reset waits until the reset ends, and then returns 0 unless a status beat has been accepted since.

Resets
------

Each reset is synchronized into its own domain.
The port clear of a domain acts from the second synchronizer stage and the domain reset from the last stage.
The AXI domain reset follows its port clear by one axi_clk cycle, and the core domain reset follows its port clear by two clk cycles, which is one axi_clk cycle.
The port clear stays asserted until the domain reset ends.
A reset of one domain leaves the other domain running.
Each reset must be held low across at least three rising edges of its own clock, with that clock running.
The synchronizers sample the resets at those edges alone, so a pulse between two edges, or one that ends before the clock runs, is not seen, and a short pulse on both resets can reset the core and not the AXI domain.

.. table:: Reset timing, with the reset first sampled low at edge k of the domain's clock

   ================================ =============================== ===============================
   Event                            Core (clk edges)                AXI (axi_clk edges)
   ================================ =============================== ===============================
   port clear asserted              after k + 1                     after k + 1
   ready and valid outputs low      after k + 2                     after k + 2
   last edge a handshake completes  k + 2                           k + 2
   domain registers take reset      from k + 4                      from k + 3
   ================================ =============================== ===============================

With the reset first sampled high at edge m, the port clear and the domain reset end after edge m + 3 in the core and after edge m + 2 in the AXI domain, and the domain runs from the next edge.

.. table:: Core reset (rst_n) alone

   ====================== =========================================================================
   Item                   Effect
   ====================== =========================================================================
   llr_ready              low after edge k + 2 until edge m + 4
   LLR beats              beats in the slots are lost, and the ingress starts loading at beat 0
   decoding               stops, both slots become free, flag banks are cleared
   hd_valid, hd_last      low after edge k + 2, and a codeword in progress is not completed. The codeword of a status beat is the 20 data beats before it, so data beats before those belong to a cut codeword
   chain outputs          keep following the inputs, with the own depth and iterations at 0
   estimate held          0
   counters               0
   LAST_STATUS (1.1)      0
   AXI registers          unchanged, FREEZE (2.2) included
   AXI to core addresses  neither ready is asserted for a core-domain offset (0x080 to 0x08C, and 0x090 from release 1.1) while the core's port clear or domain reset is asserted
   ====================== =========================================================================

The AXI slave sees the core's port clear one AXI cycle before the core's domain reset acts.
So an access to a core-domain offset that completes its address transfer at the last edge before the reset takes hold still completes with OKAY: a read returns the counter value sampled at that edge, and a clear lands in the reset.
No access to a core-domain offset is left waiting for a response.

.. table:: AXI reset (axi_rst_n) alone

   ====================== =========================================================================
   Item                   Effect
   ====================== =========================================================================
   AXI ready outputs      low after edge k + 2 until the domain reset ends
   bvalid, rvalid         low after edge k + 2, and not at once, because the reset is synchronized. With axi_rst_n held low as required above, they are low before it ends. An access in progress gets no response
   write at edge k + 2    acts (a counter clear there clears) and gets no response
   rdata, rresp           0 after edge k + 2 until the first read response after the reset
   bresp                  0 after edge k + 2 until the first write response after the reset
   AXI registers          take their reset values, so FREEZE (2.2) is 0 and counting resumes
   decoding               continues with the reset values of CONTROL, the thresholds and the table
   counters               unchanged
   LAST_STATUS (1.1)      unchanged
   ====================== =========================================================================

axi_rst_n is the AXI reset of the slave port, and the AXI master that drives the port must be reset with it, because an access in progress at an AXI reset gets no response.
An access can start in the first cycle after either reset ends: the first ready rises in the cycle after the valid is seen.

Requests that meet
------------------

.. table:: Collisions and their outcome

   ============================================ ===================================================================
   Requests                                     Outcome
   ============================================ ===================================================================
   ingress write and decoder write              the decoder has priority. llr_ready is low for a cycle whose beat would meet a decoder write, so they never meet
   ingress write and readout read on a slot     a slot is free for loading only after its last readout read
   posterior read and write of one word         never in one cycle, by the schedule in the plan
   CONTROL write and stop decision              before the lookup, the stop decision takes CONTROL at the edge that ends cycle 150 of the iteration, with the zero flags, and the status beat reports that cap. A write that completes at that edge or later is not seen by that iteration, an earlier one is, and the same holds for an AXI reset whose domain reset sets CONTROL back to 8
   table or threshold write and lookup          the lookup samples the thresholds at one clk edge and the table at the next. A write that completes at its edge or later is not seen, an earlier one is
   counter read while counting                  the read returns the value before the edge that completes the address transfer, which holds the events up to two clk edges earlier
   LAST_STATUS read and status beat at one edge the read returns the previous status (release 1.1)
   counter clear while counting                 the clear wins in the clk cycles of the AXI cycle after the write transfer, so events there are lost
   read and write of one register at one edge   the read returns the value before the write
   write address and read address at one edge   both complete, independently
   ============================================ ===================================================================

Scan
----

There are 16 scan chains, from scan_in[i] to scan_out[i], stitched by location after placement and balanced in length.
In shift mode (scan_en and test_mode at 1) the chains shift at 100 MHz on both clocks.
The chains are not part of the RTL, where scan_out is tied low.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz speed grade of release 1.1.
Its ports, register map, reset rules and every cycle figure above are those of release 1.1, and only the clocks change.

.. table:: Clocks of release 2.0

   ========== =========== ========================================================== ===========
   Clock      Port        Functional                                                 Scan shift
   ========== =========== ========================================================== ===========
   clk        clk         0.833 ns (1.2 GHz)                                         10 ns
   axi_clk    axi_clk     1.666 ns (600 MHz), rising on every second clk edge, same  10 ns
                          source
   ========== =========== ========================================================== ===========

The AXI slave of 2.0 takes the read address into a register at every axi_clk edge at which s_axi_arready is low, and decodes the register map and selects the read data from that register.
s_axi_arready still rises in the cycle after s_axi_arvalid is seen, decided from the port address, so the read latency and the rules for core-domain offsets during a core reset are those of 1.1.
A master that changes s_axi_araddr while s_axi_arvalid waits for s_axi_arready breaks the AXI rule above, and release 2.0 then reads the offset presented at the edge before the transfer, where 1.1 reads the one presented at the transfer.
The write channel decodes the port address at the transfer, as in 1.1.


Release 2.2
-----------

Release 2.2 is release 2.1 with the FREEZE register at 0x004, so that firmware can read CODEWORDS, FAILURES, ITERATIONS, FRAMING_ERRORS and LAST_STATUS as one coherent set while traffic runs.
Ports, clocks, reset rules and every other register are those of release 2.1, which has the function of release 2.0 and spare cells in its layout.
CONTROL is unchanged, and its bits 31:4 still read 0 and ignore writes.

.. table:: FREEZE (0x004)

   ===== ====== ===== =====================================================================
   Bits  Kind   Reset Meaning
   ===== ====== ===== =====================================================================
   0     RW     0     1 holds the five statistics registers, 0 lets them follow the traffic
   31:1  RO     0     read 0, writes ignored
   ===== ====== ===== =====================================================================

Reads and writes of 0x004 complete with OKAY.
Bit 0 is written when s_axi_wstrb[0] is high, and a write with s_axi_wstrb[0] low completes with OKAY and changes nothing.
FREEZE is an AXI-domain offset, so it is answered at once during a core reset.
In releases 1.0 to 2.1 the offset 0x004 is unmapped and answered with SLVERR.

Events and the freeze sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each event has an edge, the clk edge before the one at which its counter counts it.
For a status beat this is the edge that accepts it (hd_valid, hd_last and hd_ready high), at which LAST_STATUS loads, and the beat's failure and iterations share it.
For a framing error it is the edge that accepts the LLR beat that shows the error.

An event is recorded when FREEZE is 0 at its edge, and lost when FREEZE is 1.
FREEZE at an edge means the value that the register holds just before that edge.
A recorded status beat loads LAST_STATUS at its edge and is counted in CODEWORDS, FAILURES (when it failed) and ITERATIONS at the next edge.
A lost status beat changes none of the four, so a codeword is either in all of them or in none.
A recorded framing error is counted in FRAMING_ERRORS at the next edge, and a lost one is not counted.

A write transfer to 0x004 completes at an axi_clk edge, which is also a clk edge c.
FREEZE takes the new value at edge c.
Events whose edge is c or earlier see the old value, and events whose edge is c + 1 or later see the new one.

.. table:: Edges relative to the write transfer that completes at clk edge c

   ====================================== ============================================= =============================================
   Write                                  Recorded                                      Lost
   ====================================== ============================================= =============================================
   1 to bit 0 (freeze)                    events with edge c or earlier                 events with edge c + 1 until FREEZE is cleared
   0 to bit 0 (unfreeze)                  events with edge c + 1 or later               events with edge c or earlier while frozen
   ====================================== ============================================= =============================================

So with a freeze written at edge c, LAST_STATUS loads for the last time at edge c and the counters change for the last time at edge c + 1.
A read whose address transfer completes at edge c + 2 or later returns the frozen set, until FREEZE is cleared.
A read of FREEZE returns the value before the edge that completes its address transfer, like every other register.

Clears and resets while frozen
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A counter clear acts while FREEZE is 1, in the clk cycles of the AXI cycle after its write transfer as before, and the counter then holds 0 until FREEZE is cleared.
At every clk edge a clear or a core reset wins over a count, whatever FREEZE is.
Successive write transfers complete at least three axi_clk cycles apart, because the ready of the next write rises only after the response of the last one has been taken.
So a clear written at edge c acts at c + 1 and c + 2, and a FREEZE write completes at c + 6 or later, or at c - 6 or earlier.
A clear and a change of FREEZE by writes therefore never act at one clk edge, and the outcome of each follows from the rules above without regard to the other.
The nearest case is a FREEZE write at edge c followed by a clear of one counter at c + 6.
With the freeze set, the counters hold from edge c + 2, and the cleared counter falls to 0 at c + 7 and holds 0.
With the freeze cleared at c, events from edge c + 1 are counted from c + 2, and the clear at c + 7 and c + 8 takes the cleared counter to 0, so its counts up to edge c + 7 are gone.

.. table:: Resets with FREEZE set

   ====================== =========================================================================
   Reset                  Effect
   ====================== =========================================================================
   core (rst_n) alone     the counters and LAST_STATUS take 0 and FREEZE stays 1, so they hold 0 after the reset until FREEZE is cleared
   AXI (axi_rst_n) alone  FREEZE takes 0 with the other AXI registers, at the first axi_clk edge at which the domain reset acts, so events from the next clk edge on are recorded. The counters and LAST_STATUS keep their values
   ====================== =========================================================================

An access to 0x004 can start in the first cycle after either reset ends, as for every AXI-domain offset.
An access to a counter can start in the first AXI cycle after either reset ends, and its ready rises in the cycle after the valid is seen.
After a core reset the counters read 0, and with FREEZE set they stay 0 through traffic.

.. table:: Requests that meet in release 2.2

   ============================================ ===================================================================
   Requests                                     Outcome
   ============================================ ===================================================================
   FREEZE write and status beat at one edge c   the beat sees the value of FREEZE before the write
   FREEZE write and framing error at one edge   as for a status beat
   counter clear while frozen                   the counter takes 0 and holds it
   FREEZE read and write at one edge            the read returns the value before the write
   counter or LAST_STATUS read while frozen     the frozen value, stable from edge c + 2 after the freeze write at c
   ============================================ ===================================================================

Release 3.0
-----------

Release 3.0 has the ports, clocks, reset rules, register map and cycle figures of release 2.2, FREEZE at 0x004 included, and the pins, pin order and outline of 2.1 and 2.2.
It is a new base layer, in which FREEZE is part of the RTL and every spare cell is unused, and the clock pin of each memory port is gated by that port's own enable (``plan.rst``, section Gated memory clocks).
The gates change no port, no register and no cycle count, so firmware written for 2.2 runs on 3.0 unchanged.

Releases 1.2, 3.2 and 3.3
-------------------------

Releases 1.2, 3.2 and 3.3 frame after a core reset and take the cap of the status beat as the sections above describe.
Each has the ports, pins, outline, clocks, register map and cycle figures of the release that it is built on:

- Release 1.2 is built on release 1.1, at 1.0 GHz in the outline, pins and pin order of release 1.0.
- Release 3.2 is built on release 3.1, which has the function of release 3.0 at 1.2 GHz in a smaller outline (``plan.rst``, section Compact outline (release 3.1)).
- Release 3.3 is built on release 3.0, FREEZE at 0x004 included, at 1.2 GHz in the outline, pins and pin order of releases 1.0 to 3.0.

The mends add no port or register and change no cycle count.
Releases 1.0 to 3.1, which these three supersede, differ from them in two points.

- After a core reset, power-up included, the ingress of releases 1.0 to 3.1 starts discarding and counts no error, so it drops every beat up to and including the next beat with llr_last. When no codeword was cut by the reset, the first correctly framed codeword after it is dropped.
- Releases 1.0 to 3.1 take the cap of the status beat at the edge after the stop decision's sample, in the stop cycle. A CONTROL write that completes exactly at the edge that ends cycle 150 of the last iteration, or an AXI reset whose domain reset sets CONTROL back at that edge, can then report a cap in the status beat, and so in LAST_STATUS, that did not stop the codeword.
