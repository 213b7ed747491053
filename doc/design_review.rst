Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it.
Each finding below was shown with a failing case, and the plan was changed where a fix is given.
Findings 11 to 13 come from a second reading of the plan and the requirements, findings 14 to 16 from a reading of release 1.0, findings 17 and 18 from the LAST_STATUS change of release 1.1, findings 19 and 20 from a reading of release 1.1, findings G1 to G3 from the review of the plan of the 1.2 GHz grade (release 2.0), findings S1 to S5 from the review of the spare-cell plan (release 2.1), findings E1 to E5 from the review of the plan of the metal-only change (release 2.2), findings P1 to P4 from the review of the plan of the gated memory clocks (release 3.0), findings C1 to C5 from the review of the plan of the compact outline (release 3.1), and findings R1 and R2 from a reading of release 3.1, mended in releases 1.2, 3.2 and 3.3.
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
   5   A core reset or a framing error in mid-load  high     framing by count from beat 0 after a reset,    bench runs framing and reset_core,
       joins two codewords or leaves stale columns,          llr_last required on beat 23, a codeword cut   model framing test
       so the flags no longer match the hard                 by a reset dropped by the early-last rule,
       decisions                                             discard after a late last up to and including
                                                             the next llr_last, the slot stays free, the
                                                             loading flags are rebuilt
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
   14  The sign-off's RTL check leaves 9 of 28,128  medium   none for the RTL check. Each group count sums  sign-off equiv of 1.1 with every
       compare points (u_governor.group_count) to            16 zero flags, which the RTL adds as a tree of point proved, make equiv-eco
       random cycles, and a netlist check of the             pairs and synthesis builds from full adders in
       ECO fails on any undecided point                      an order of its own, and the check's SAT
                                                             proof, bounded at 3,000 conflicts
                                                             (rtl/abc.log.cmd and points.txt in its
                                                             folder), does not match the two trees. The
                                                             ECO's reference netlist keeps the 1.0 gates of
                                                             every unchanged cone, so the netlist check
                                                             compares equal structures
   15  The cells figure of the limits (100,000)     low      none, because it is the specification's        sign-off size and placement
       reads as a miss of the planned 50,000                 ceiling, set at twice the planned count since
                                                             synthesis settings alone move the count by
                                                             half. 46,748 cells are placed in 1.0 and
                                                             47,011 in 1.1
   16  The hand-off views time the func mode alone, medium   none in 1.0 to 2.2. Shift runs at 100 MHz with make lp-check-liberty-shift on the
       so a top cannot time the block's scan shift           445 ps of setup slack at SS inside the block,  shift models of run 19, within 2.2,
       from them                                             and a top times their scan ports flat from the 2.8 and 2.6 ps at SS, TT and FF
                                                             netlist and SPEF. Release 3.0 hands over       (runs/22_shift_views_3_0.rst),
                                                             shift models at SS, TT and FF, with the scan   tests/scripts/run.sh liberty_shift
                                                             enable's reach given in doc/integration.rst
   17  A LAST_STATUS read whose address transfer    medium   the read returns the value before the edge of  bench run last_status (status beat
       meets the acceptance of a status beat could           its address transfer, so the previous status   at a read)
       return either status
   18  A LAST_STATUS read during a core reset could medium   0x090 is a core-domain offset, so no ready is  bench run last_status (core
       return the cleared value or hang                      given while the core's port clear or domain    reset), register-file unit test
                                                             reset is asserted, and the read returns 0
                                                             after the reset
   19  The README names tags v1.0 and v1.1 that the low      the README names the commit of each release    README
       repository does not hold, so a reader cannot
       find a release by them
   20  The ECO of 1.1 takes the whole cone of the   medium   none in 1.1, which is signed off as built. A   ``runs/11_eco_last_status.rst``,
       AXI read path, adding 779 gates and removing          change that keeps the 1.0 read multiplexer     open item in the README
       631 for one 32-bit register, which a                  and adds a last select stage would need far
       metal-only change could not fit in spare              fewer cells
       cells
   G1  At 0.833 ns an output path is the clock      medium   the registers behind llr_ready and the hard    sign-off output timing at SS
       insertion at its register, clock-to-output            decisions need an insertion of at most about   (+114.3 ps at llr_ready), make
       and the pin drive, so an insertion of 350 ps          260 ps at SS, which an own check holds on the  grade-check-output-clock (latest
       (the limit) at llr_ready, hd_valid, hd_last           grade's layout. No new limit, since the        of 67 registers 235.4 ps at SS)
       and hd_data misses the 450 ps budget by               sign-off times every output against its
       about 88 ps                                           budget
   G2  The grade draws about a fifth more current   low      none to the block's 2% per rail (finding 10).  sign-off ir on the grade (1.53%
       than 1.0, so a top whose mesh was sized for           The integration notes give the grade's         VDD, 1.22% VSS), integration
       1.0 drops more under eight copies                     current on each rail and say that a top        notes, section Release 2.0
                                                             sized for 1.0 must check its share again
   G3  A register slice on the AXI inputs raises    medium   only the read address is registered, at the    bench run reset_core on the
       awready and wready before the address is              edge that raises arready, and awready, wready  grade's RTL (sign-off bench) and
       decoded, so a write to a core-domain offset           and arready stay registered outputs decided    on its synthesized and routed
       completes while the core is in reset, and a           from the port address                          netlists (sign-off gatesim)
       read by arvalid alike
   S1  The scan stitch takes every SDFH instance,   high     spare flops are stitched like every flop, with the scan shift through all 16 chains
       so spare flops placed before it join the              D alone tied low; a fix rewires D and loads    of 562 flops on the 2.1 layout
       chains, and kept out they would fail the              QN, and the bit stays scanned                  (make spare-checks), chain cover
       chain cover and scan enable items on about                                                           and spare flops items of the
       100 flops                                                                                            floorplan and scan check
   S2  A 15 um grid gives the wings about 37        medium   one cluster at the centre of each lane's cells spare reach and spare lanes items
       clusters for 64 lanes, so a fix held in               after the first global placement, and the grid of the floorplan and scan check
       every lane finds too few flops                        only over the registers that no lane or        (farthest register 10.6 um, each
                                                             channel cluster reaches                        lane centre within 5.7 um)
   S3  At SS a NAND2xp5 takes 41 ps and a NOR2xp33  medium   x1 gates, SLVT in the lane clusters; a lane    spare clusters item (cells and
       68 ps, so one gate added to a lane path with          fix may add one gate level                     thresholds of every cluster), SLVT
       +31 ps fails, and a metal fix cannot resize                                                          share on the 2.1 layout (8.2%),
       a cell or change its threshold                                                                       doc/plan.rst, section Spare cells
   S4  The unit table of 2.0 is after routing, so   medium   the unit table is timed on 2.0's placed        the before-and-after unit table in
       a 2.1 placement on estimates would seem to            database, rebuilt, and on 2.1's, by the same   ``runs/16_spare_layout.rst``
       lose slack that the spares did not cost, and          script
       a real loss would hide in that offset
   S5  The free rows between neighbouring posterior low      one cluster at mid-height in each channel      spare reach item (every register
       macros are 3.25 um wide, so no 15 um grid             between neighbouring posterior macros where    within 11 um), spare clusters item
       point falls there, and a read-data register           rows are free                                  (6 channel clusters)
       at mid-height lies about 17 um from a
       cluster
   E1  Re-synthesized cones of the changed          high     the change is a list of edits at named nets of make equiv-freeze (reference equal
       registers hold 32-bit incrementers and a              2.1's netlists, mapped onto unused spares by   to the RTL), frozen goals cells
       36-bit adder, hundreds of cells of types              eco/freeze/edits.py, which refuses any other   added, removed, moved and resized
       that no spare cluster holds                           cell                                           0 (runs/18_freeze_eco.rst)
   E2  A fresh synthesis of the patched RTL orders  high     the reference is 2.1's synthesized netlist     make equiv-freeze, sign-off equiv
       the governor's adder trees anew, and sign-            with the same edits, proved equal to the       and rtl on sdfec_1200_eco
       off's equivalence fails on an undecided               patched RTL before layout
       point
   E3  LAST_STATUS loads at the acceptance edge and medium   the counters are gated by a clk-domain copy of bench run freeze (beat at c - 1, c
       the counters one edge later, so a freeze              FREEZE taken at the acceptance edge, and the   and c + 1), AXI unit test, sign-
       written at that edge mixes codewords N and N          LAST_STATUS term joins the early input of the  off setup on the hd_ready paths
       - 1                                                   load, chosen by 2.1's sign-off slack
   E4  A freeze bit in CONTROL breaks the rule that medium   FREEZE is a register of its own at 0x004,      bench runs axi and freeze, AXI
       unnamed bits ignore writes, and firmware of           which 1.0 to 2.1 answered with SLVERR, and     unit test, on the 2.2 RTL and
       1.x that writes ones there would freeze the           CONTROL is unchanged                           netlists
       counters
   E5  dont_touch on every spare gate, tie cell and low      the edit procs clear dont_touch on the cells   make freeze-layout, spare use item
       tie net stops the first disconnect of a tie           and tie nets that they take and set it again   of the floorplan and scan check
       net                                                   at the end
   P1  An ICGx1 cannot drive a macro clock pin of   high     each gate drives its pin through a BUFx12f,    sign-off electrical and clocks on
       25 fF, so its 370 ps transition at SS breaks          placed beside the pin with the gate; the gate  sdfec_1200_lp (run 19), the clock
       the slew limit and the macros clock about             enables are judged after the clock tree        tree check (insertion 247 ps, skew
       190 ps late                                                                                          55 ps at SS)
   P2  Behind gates the clock step finds no macro   medium   the clock step finds the gates through the     the clock step's count (19 gated
       pin on clk, so the macros lose their early            macro pins, takes them off clk and hangs them  pins), the arrival and hold-buffer
       clock and need more hold buffers                      three levels up on branch buffers              tables of runs/19_lp_layout.rst,
                                                                                                            sign-off hold at FF
   P3  A mutant that holds a gate open changes no   medium   listed as a power-only survivor; a gate that   mutant check of sdfec_1200_lp,
       port, and the sign-off's mutant runs do not           closes on an access is reported at its pin by  tb/README.rst, unit bench
       execute the wrappers' assertions                      a checker bound to the top-level bench,        tb_memory_clocks with its two
                                                             because the wrappers' assertions can fail      faults (make lp-units-test), the
                                                             only at the eight posterior read gates         bench with the checker and its
                                                                                                            three faults (make
                                                                                                            lp-gate-check-test)
   P4  An access can fall at the first edge of a    low      the memory gates open on the core reset        bench run reset_core on the 3.0
       core reset, so a gate closed in reset drops           through the wrapper's reset input              RTL and its synthesized and final
       it                                                                                                   netlists (run 19), and on the RTL
                                                                                                            with the macro clock checker
                                                                                                            (make lp-gate-check-test)
   C1  Leaving the macro inputs to the global-route high     placement and global route leave the 1,544     run 20 against run 19 (145 hold
       repair pads them for clock arrivals that the          macro inputs out of their hold repair and      buffers at macro inputs against
       extraction does not show, while limiting              gate, and the routed stage repairs hold on the 447, stop path 75.8 ps against
       that repair to what the extraction asks               extraction at both corners with a 10 ps margin 66.1 ps), sign-off hold of
       leaves endpoints near -40 ps, below the gate          in every run, then checks rules, antennas,     sdfec_1200_compact (run 23)
       of -5 ps, so the flow stops before detailed           setup and hold
       routing
   C2  Outline trials on 3.0's flow keep its 447    medium   the hold repair is changed and proved on 3.0's runs/23_hold_repair_3_1.rst, then
       macro-input hold buffers in the channels              outline first (run 20), and both outline       runs/24_outline_trials_3_1.rst
       between the posterior macros, so they                 trials run with it                             (runs 21 and 22)
       measure the clock estimate rather than the
       outline
   C3  The final cells and macros fill about 66% of medium   3.1 starts at 55% of its core, 3.0's           floorplan and utilization checks
       a 3.1 core, not 55%, so the 46% targets and           synthesized netlist, with a placement density  of 3.1 in CI and make signoff,
       a density of 0.62 fail every 3.1 layout               of 0.70 and its own check targets, while 1.0   each seen to fail once on a bad
                                                             to 3.0 keep 46% and 0.62                       input (make test-checks)
   C4  With the top's M8 straps every 20 um the     medium   the top's M8 plan for 3.1 has a strap of each  drop estimates of runs 21 and 22
       rows above 43.21 um are fed from one side,            net every 15 um (VSS at 1.32 + 15k um, VDD at  with both plans, sign-off ir check
       and a fit of 3.0's figures forecast 1.8 to            8.82 + 15k um), given in the integration notes of sdfec_1200_compact (run 23)
       2.2% on VSS                                           and fed to the sign-off
   C5  A die-area goal alone pins neither side,     medium   a locked band of 17,500 to 18,000 um2, width   frozen, goals and rebuilt checks
       admits any smaller die, and 3.0's frozen              and height goals of 285.12 x 62.64 um, a       of sdfec_1200_compact in make
       outline against 1.0's DEF no longer applies           frozen table that keeps 3.0's ports and pin    signoff, the floorplan check's
                                                             order against 3.0's routed DEF, a pin step     outline item seen to fail at 4.49
                                                             that keeps that order, the committed LEF under to 1 (make test-checks)
                                                             the rebuilt check, and an aspect window of 4.5
                                                             to 5.0 in the floorplan check
   R1  After a core reset, power-up included, the   high     the ingress loads from beat 0 after every core bench runs framing and governor of
       ingress discards up to the next llr_last, so          reset, and a codeword cut by a reset is        releases 1.2, 3.2 and 3.3, which
       a source that starts or goes on at beat 0             dropped by the early-last rule and counted as  fail on the RTL of 1.1, 3.0 and
       loses its first framed codeword and no error          one framing error (releases 1.2, 3.2 and 3.3)  3.1, in the sign-off of runs 26,
       is counted                                                                                           24 and 27, model framing test
   R2  The status beat resamples the cap in force   medium   the status takes the cap sampled with the      bench run governor of releases
       in the stop cycle, so a CONTROL write or AXI          cap-reached copies, which the stop decision    1.2, 3.2 and 3.3, CONTROL written
       reset that completes at the edge that ends            uses (releases 1.2, 3.2 and 3.3)               at A + 150, A + 152 and A + 154
       cycle 150 reports cap 8 for a codeword that                                                          and an AXI reset at A + 152, in
       cap 1 stopped                                                                                        the sign-off of runs 26, 24 and 27
   === ============================================ ======== ============================================== ==================================
