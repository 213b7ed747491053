Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it.
Each finding below was shown with a failing case, and the plan was changed where a fix is given.
Findings 11 to 13 come from a second reading of the plan and the requirements.
Every finding is covered by a testbench run (``+test=NAME`` of ``tb/sdfec_tb.sv``), a model test or a sign-off run, as the last column says.

.. table:: Findings

   === ================================================== ======== ======================================================== ==========================================
   No. Failing case                                       Severity Fix or reason for none                                   Covered by
   === ================================================== ======== ======================================================== ==========================================
   1   A row of 18 edges stores a first minimum at edge   high     5-bit position, 14 check bits packed in four 4-bit       model search for a position of 16 or 17
       16 or 17 as 0 or 1 in a 4-bit field, so two               planes                                                   that changes the output, bench run edge16
       edges swap minima in the next pass
   2   Registering the stop decision after the zero       medium   zero flags and a cap-reached bit registered with the     RTL assertion in every bench run, stop
       flags moves the next read address to the second             flags, duplicated for each macro and lane group, each    path slack in each timing run
       cycle after the last flag update                            group decoding its own copies
   3   Beats arriving as a second pass starts find the    medium   llr_ready also falls for cycles whose beat would meet    bench run backpressure
       write port busy for 18 cycles while a slot is                a decoder write
       free, contrary to the stated ready rule
   4   A clock gate closed by an idle controller hides    high     the clock gate wrapper opens while its domain's reset    four-state simulation after reset, bench
       the synchronous reset from the egress registers             is asserted                                              reset runs with the units idle
   5   A core reset or a framing error in mid-load joins  high     framing by count, llr_last required on beat 23,          bench runs framing and reset, model
       two codewords or leaves stale columns, so the               discard up to and including the next llr_last, the      framing test
       flags no longer match the hard decisions                    slot stays free, the loading flags are rebuilt
   6   A port accepts a beat on the edge at which its     high     ready and valid registers cleared from the               bench reset runs with handshake timing
       logic takes reset, and AXI writes reach the core            synchronizer's second stage ahead of the domain, core    assertions
       while it is in reset                                        offsets withheld during a core reset
   7   One copy's reset holds its chain outputs at 0 and  medium   chain registers take no reset and pass through, the      bench run chain
       cuts the estimate and the sums for the whole row            copy's own contribution is 0 in reset
   8   At FF the exit register of one copy feeding its    high     minimum input delay of 0 on chain inputs, so each copy   two-copy timing from the Liberty views at
       twin's entry misses hold by about 26 ps                     pads its own entry paths                                 SS, TT and FF
   9   The divider offset between the clk and axi_clk     medium   50 ps inter-clock uncertainty both ways in both modes    sign-off timing in func and shift
       pins is in no budget, so a clk to axi_clk path
       misses hold at FF in the top
   10  The block takes the whole 2% IR-drop limit while   high     none: 2% is this block's limit. The drop is measured     sign-off ir check with sources at the
       the top's mesh adds its own drop in series                  from the top's M8 strap crossings and reported for the   M8 crossings
                                                                   top's budget
   11  A two-flop reset synchronizer clears the port      high     three plain flip-flops without asynchronous clears,      bench reset runs, sign-off crossings
       registers from its metastable first stage, or                port clear from the second stage, domain reset from the
       with asynchronous clears leaves no lead at all              last
   12  A core reset two clk edges after the port clear    high     the core's domain reset follows its port clear by two    bench run reset_core with a held read of a
       lets a half-rate AXI read of a counter complete             clk cycles, and core offsets are answered from the AXI   counter
       on the edge at which the core takes reset                   domain, so no accepted access waits on the core
   13  The sum that a copy adds to each chain transfer    medium   each valid transfer adds the latest finished             bench run chain, model chain test
       (latest codeword or all since the last transfer)            codeword's iterations and depth, held until the next,
       is undefined, and a running sum overflows 8 bits            zero before the first
   === ================================================== ======== ======================================================== ==========================================
