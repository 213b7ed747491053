Counter events and the governor lookup
======================================

The two tightest paths of the trial placement were both in the AXI-facing units at the west end.
The counter increment took the status beat's acceptance straight from the hd_ready pin, and the governor compared seven thresholds, counted the bin and selected one of 64 table entries in one cycle.

Commit 0e19781 registers the counter events before counting, so a counter counts at the clk edge after its event.
It also takes the bins at the end of cycle 153 and the table entry at the end of cycle 154, so the thresholds are sampled one edge before the table.
Both changes are in the specification.

.. table:: Placed timing at SS, func

   ========================= ===================== =====================
   Item                      6dec5ee               0e19781
   ========================= ===================== =====================
   setup WNS                 -7.3 ps               +28.4 ps
   setup TNS                 -7.3 ps               0
   worst endpoint            u_axi.codewords[31]   gen_lane[16].u_lane.posterior_new[1]
   stop path slack           383.8 ps              461.0 ps
   hold WNS (ideal clocks)   -40.5 ps              -48.9 ps
   global route overflow     0                     0
   placed cells              42,319                42,528
   ========================= ===================== =====================

The worst path is now the lanes' second stage (Q plus R_new, saturated to 8 bits).
The floorplan check failed at 0e19781 on lane placement: lanes 8 to 11 of the west wing centred inside the spine after the second, unfenced global placement, with 246 of 4,032 lane registers outside their wing.
The testbench's counter model had to follow the new counter timing, and its axi run failed until it did.
