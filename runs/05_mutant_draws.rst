Mutant draws with seeds 1, 2 and 3
==================================

The sign-off 1.6d drew mutants of the RTL at commit 678d743 (RTL frozen at 0e19781, bench at d253999) with its default seed 1 and with seeds 2 and 3.
Each draw has 30 mutants over all modules and 20 in control logic, and every draw passed its bars.
Seven mutants survived the bench across the three draws, and the three runs printed these lines, in the order of the seeds.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 328 s
           note: survivor 14 (all): rtl/sdfec_lane.sv:117: gen_lane[61].u_lane.magnitude[0] stuck at 0 in 'magnitude < base_values[3:0]', in the logic of gen_lane[61].u_lane.updated_values (Yosys's $lt, pin A, bit 0 of 4)

   PASS  mutants      2 of 2 items passed, 300 s
           note: survivor 7 (all): rtl/clock_gate.sv:10: u_syndrome.gen_bank[0].gen_row[0].u_gate_flags.clk inverted at pin CLK of gen_lane[58].u_lane.u_gate_staged.u_icg
           note: survivor 19 (all): rtl/sdfec_ctrl.sv:514: bit 4 of 'lane_valid[1]' stuck at 1, in the logic of u_ctrl.lane_valid (Yosys's $memrd_v2, pin DATA, bit 4 of 8)
           note: survivor 24 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_ctrl.group_address (Yosys's $memwr_v2, pin ADDR, bit 0 of 3)
           note: survivor 98 (control): rtl/sdfec_ctrl.sv:489: 'edge_index <= 5'd11' stuck at 1, in the logic of u_ctrl.check_enable

   PASS  mutants      2 of 2 items passed, 312 s
           note: survivor 95 (control): rtl/sdfec_ctrl.sv:410: u_ctrl.group_reading_out[2] stuck at 0 in 'group_reading_out[g] & group_last[g]', in the logic of u_ctrl.post_read_enable
           note: survivor 96 (control): rtl/sdfec_governor.sv:134: u_governor.step[3] inverted as the condition of 'if (step[3]) begin', in the logic of u_governor.estimate_used

.. table:: Draws, before and after

   ==== ========== ============== ================= ============= ===================================
   Seed All caught Control caught Proved equivalent Survivors     Survivors after
   ==== ========== ============== ================= ============= ===================================
   1    29 of 30   20 of 20       2 (control)       14            14, listed as equivalent
   2    27 of 30   19 of 20       0                 7, 19, 24, 98 7, 19, 24, 98, listed as equivalent
   3    30 of 30   18 of 20       1 (all)           95, 96        95, 96, listed as equivalent
   ==== ========== ============== ================= ============= ===================================

The sign-off replaces a mutant that it proves equivalent, so those are not counted among the 30 and 20.
Survivor 24 has no line in the sign-off's text.
The mutated netlist shows it in the reset write of ``group_address[4]`` (``sdfec_ctrl.sv`` line 391), whose constant index 4 becomes 5.

.. table:: Survivors and their outcome

   ==== ====== ========================== ============================================================= ==========
   Seed Mutant Place                      Change                                                        Outcome
   ==== ====== ========================== ============================================================= ==========
   1    14     sdfec_lane.sv:117, lane 61 magnitude[0] stuck at 0 in the first-minimum comparison       equivalent
   2    7      clock_gate.sv:10, lane 58  clk inverted at the staging register's clock gate             equivalent
   2    19     sdfec_ctrl.sv:514          lane_valid[1] bit 4 stuck at 1 into lane_valid[2]             equivalent
   2    24     sdfec_ctrl.sv:391          reset write of group_address[4] goes to group_address[5]      equivalent
   2    98     sdfec_ctrl.sv:489          edge_index <= 5'd11 stuck at 1 in check_enable                equivalent
   3    95     sdfec_ctrl.sv:410          group_reading_out[2] stuck at 0 in the read enable select     equivalent
   3    96     sdfec_governor.sv:134      step[3] inverted as the condition of the estimate_used update equivalent
   ==== ====== ========================== ============================================================= ==========

Cause
-----

Each survivor was traced from the RTL to the state it reaches.
None of them can change a port or a register of the register map in any cycle, so no test was added.
Mutant 14 changes only a position that no message depends on, 98 and 95 repeat memory accesses with the same data, and 7 takes the same data half a cycle early.
Mutants 19 and 96 change state only in cycles in which nothing uses it, and 24 changes a read address only while the read enable is low.
The argument for each is in the section "Mutants that no test can catch" of ``tb/README.rst``, added in commit 898f3a8.

The arguments were backed by a differential simulation in Verilator, in a harness that is not kept in the repository.
It ran the RTL beside a copy with one of the seven mutations, switched on by a plusarg, and compared every port of the two at every falling clk edge.
Mutations 14 and 7 were applied in every lane of the copy, not only in lanes 61 and 58.
The inputs were random: LLR beats from the vector sets in ``tests/cases`` with up to 8% of the LLRs replaced, early and missing llr_last, input gaps, hd_ready in spells of 1 to 2,000 cycles, random chain inputs, AXI writes to every register (caps of 0 and 1 often) and reads, and core and AXI resets.

.. table:: Differential simulation, 1,000,000 clk cycles for each mutation

   ====== ======================== ================== ============= =========== ========== ======================
   Mutant Internal signal compared Cycles it differed Codewords out Core resets AXI resets Cycles a port differed
   ====== ======================== ================== ============= =========== ========== ======================
   14     new_values of lane 61    165,550            2,686         35          20         0
   7      staged of lane 58        89,776             2,696         59          25         0
   19     lane_accumulate[4]       199,815            2,669         53          43         0
   24     group_address[4]         278                2,642         45          24         0
   98     check_enable             133,553            2,663         46          24         0
   95     post_read_enable[2]      7,400              2,716         49          25         0
   96     estimate_used            2,642              2,615         61          27         0
   ====== ======================== ================== ============= =========== ========== ======================

Two mutations that are not equivalent were run in the same harness as controls, for 30,000 cycles each.
With bit 0 of the first-minimum comparison stuck at 1 in every lane, the ports parted at cycle 1,487, and with the check memory enabled up to edge 12 they parted at cycle 1,482.

Bench and coverage
------------------

The bench, its plusargs and the vectors are unchanged.
The sign-off's lock, design, bench and coverage checks ran on a later tree with the same RTL, bench and vectors, and passed.
The ten runs took 7.5 s of simulation, line coverage is 100% (588 of 588) and branch coverage 99.1% (231 of 233), as before.

Commands
--------

.. code-block:: text

   signoff run signoff/sdfec.toml --only mutants -j 4 --out build/mut1
   signoff run signoff/sdfec.toml --only mutants --seed 2 -j 4 --out build/mut2
   signoff run signoff/sdfec.toml --only mutants --seed 3 -j 4 --out build/mut3
   signoff run signoff/sdfec.toml --only lock,design,bench,coverage -j 4 --out build/mut-bench
   python3 -m docutils tb/README.rst /dev/null

Not done
--------

The draws were not run again after this change, because it adds no test and leaves the RTL, the bench and design.json as they were.
The equivalence of the seven survivors rests on the written arguments and on the simulation above, not on a proof, since the sign-off's own proof left each of them undecided.
Mutant 7 moves a capture by half a clock cycle without changing the function, and the timing of such a path is judged by static timing, not by the bench.
