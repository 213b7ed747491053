Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it.
Each finding below was shown with a failing case, and the plan was changed where a fix is given.
Findings 11 to 13 come from a second reading of the plan and the requirements.
The last column names the testbench run (``+test=NAME`` of ``tb/sdfec_tb.sv``), model test, own check or sign-off run that covers each finding.

.. table:: Findings

   === ============================================ ======== ============================================== ==================================
   No. Failing case                                 Severity Fix or reason for none                         Covered by
   === ============================================ ======== ============================================== ==================================
   1   A row of 18 edges stores a first minimum at  high     5-bit position, 14 check bits packed in four   model search for a position of 16
       edge 16 or 17 as 0 or 1 in a 4-bit field, so          4-bit planes                                   or 17 that changes the output,
       two edges swap minima in the next pass                                                               bench run edge16
   2   Registering the stop decision after the zero medium   zero flags and a cap-reached bit registered    RTL assertion in every bench run,
       flags moves the next read address to the              with the flags, duplicated for each macro and  stop path slack in each timing run
       second cycle after the last flag update               lane group, each group decoding its own copies
   3   Beats arriving as a second pass starts find  medium   llr_ready also falls for cycles whose beat     bench run backpressure
       the write port busy for 18 cycles while a             would meet a decoder write
       slot is free, contrary to the stated ready
       rule
   4   A clock gate closed by an idle controller    high     the clock gate wrapper opens while its         own four-state check (control
       hides the synchronous reset from the egress           domain's reset is asserted                     outputs known after reset), bench
       registers                                                                                            run reset_core
   5   A core reset or a framing error in mid-load  high     framing by count, llr_last required on beat    bench runs framing and reset_core,
       joins two codewords or leaves stale columns,          23, discard up to and including the next       model framing test
       so the flags no longer match the hard                 llr_last, the slot stays free, the loading
       decisions                                             flags are rebuilt
   6   A port accepts a beat on the edge at which   high     ready and valid registers cleared from the     bench runs reset_core and
       its logic takes reset, and AXI writes reach           synchronizer's second stage ahead of the       reset_axi with handshake timing
       the core while it is in reset                         domain, core offsets withheld during a core    assertions
                                                             reset
   7   One copy's reset holds its chain outputs at  medium   chain registers take no reset and pass         bench run chain
       0 and cuts the estimate and the sums for the          through, the copy's own contribution is 0 in
       whole row                                             reset
   8   At FF the exit register of one copy feeding  high     minimum input delay of 0 on chain inputs, so   own check pair timing
       its twin's entry misses hold by about 26 ps           each copy pads its own entry paths             (make check-pair-timing) on the
                                                                                                            layout of run 5 (9de8e7c): hold at
                                                                                                            FF +96.0 ps on the views and flat,
                                                                                                            setup at SS +548.0 ps
   9   The divider offset between the clk and       medium   50 ps inter-clock uncertainty both ways in     sign-off timing in func and shift
       axi_clk pins is in no budget, so a clk to             both modes
       axi_clk path misses hold at FF in the top
   10  The block takes the whole 2% IR-drop limit   high     none, because 2% is this block's limit. The    sign-off ir check with sources at
       while the top's mesh adds its own drop in             drop is measured from the top's M8 strap       the M8 crossings
       series                                                crossings and reported for the top's budget
   11  A two-flop reset synchronizer clears the     high     three plain flip-flops without asynchronous    bench runs reset_core and
       port registers from its metastable first              clears, port clear from the second stage,      reset_axi, sign-off crossings,
       stage, or with asynchronous clears leaves no          domain reset from the last                     reset_sync unit test
       lead at all
   12  A core reset two clk edges after the port    high     the core's domain reset follows its port clear bench run reset_core with a held
       clear lets a half-rate AXI read of a counter          by two clk cycles, and core offsets are        read of a counter
       complete on the edge at which the core takes          answered from the AXI domain, so no accepted
       reset                                                 access waits on the core
   13  The sum that a copy adds to each chain       medium   each valid transfer adds the latest finished   bench run chain, model chain test
       transfer (latest codeword or all since the            codeword's iterations and depth, held until
       last transfer) is undefined, and a running            the next, zero before the first
       sum overflows 8 bits
   === ============================================ ======== ============================================== ==================================
