`timescale 1ns / 1ps

// the delays follow +period_ns, so they are not constants
/* verilator lint_off ZERODLY */

module sdfec_tb;

  // vector sets
  localparam int SETS = 9;
  localparam int WORKLOAD = 0;
  localparam int CLEAN = 1;
  localparam int CAP1 = 2;
  localparam int CAP15 = 3;
  localparam int EDGE16 = 4;
  localparam int GOVERNOR = 5;
  localparam int TABLE_B = 6;
  localparam int CAP0 = 7;
  localparam int CLAMP = 8;
  localparam int SET_CODEWORDS = 32;
  localparam int LLR_BEATS = 24;
  localparam int HD_BEATS = 21;
  localparam int CFG_LINES = 64;
  localparam int MAX_SENT = 512;
  localparam int HISTORY = 8;
  localparam int PRINT_LIMIT = 40;
  localparam int STOP_LIMIT = 200;

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] WEIGHT_THRESHOLD = 12'h010;
  localparam logic [11:0] ESTIMATE_THRESHOLD = 12'h030;
  localparam logic [11:0] CODEWORDS = 12'h080;
  localparam logic [11:0] FRAMING_ERRORS = 12'h08C;
  localparam logic [11:0] TABLE = 12'h100;
  localparam logic [11:0] CHAIN_ESTIMATE = 12'hFFF;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // cycle budgets
  localparam int ITERATION_SPEC = 151;
  localparam int SWAP_SPEC = 24;
  localparam int ITERATION_GOAL = 176;
  localparam int SWAP_GOAL = 24;
  localparam int CODEWORD_GOAL = 614;
  localparam int READY_LOW_LIMIT = 18;

  // driver modes
  localparam int OFFER_ALWAYS = 0;
  localparam int OFFER_RANDOM = 1;
  localparam int HD_FORCED = 0;
  localparam int HD_RANDOM = 1;
  localparam int CHAIN_HOLD = 0;
  localparam int CHAIN_RANDOM = 1;
  localparam int CHAIN_SILENT = 2;

  // codeword outcomes
  localparam int SENT = 0;
  localparam int FRAMED = 1;
  localparam int DONE = 2;
  localparam int LOST = 3;

  string set_names [SETS] = '{"workload", "clean", "cap1", "cap15", "edge16", "governor", "table_b", "cap0", "clamp"};

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic llr_valid = 1'b0;
  logic llr_last = 1'b0;
  logic [383:0] llr_data = '0;
  wire llr_ready;
  wire hd_valid;
  wire hd_last;
  wire [63:0] hd_data;
  logic hd_ready = 1'b1;

  logic chain_w_valid = 1'b1;
  logic [7:0] chain_w_estimate = 8'd0;
  logic [3:0] chain_w_depth = 4'd0;
  logic [7:0] chain_w_iterations = 8'd0;
  wire chain_e_valid;
  wire [7:0] chain_e_estimate;
  wire [3:0] chain_e_depth;
  wire [7:0] chain_e_iterations;

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  sdfec dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .llr_valid(llr_valid),
    .llr_last(llr_last),
    .llr_data(llr_data),
    .llr_ready(llr_ready),
    .hd_valid(hd_valid),
    .hd_last(hd_last),
    .hd_data(hd_data),
    .hd_ready(hd_ready),
    .chain_w_valid(chain_w_valid),
    .chain_w_estimate(chain_w_estimate),
    .chain_w_depth(chain_w_depth),
    .chain_w_iterations(chain_w_iterations),
    .chain_e_valid(chain_e_valid),
    .chain_e_estimate(chain_e_estimate),
    .chain_e_depth(chain_e_depth),
    .chain_e_iterations(chain_e_iterations),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 1.0;
  real drive_delay = 0.25;
  real reset_delay = 0.4;
  int cycle = 0;
  int axi_cycle = 0;
  int watchdog_cycles = 0;
  int failures = 0;
  bit ending = 1'b0;

  function automatic void fail(string what);
    failures++;
    if (failures <= PRINT_LIMIT)
      $display("[%0.1f ns, cycle %0d] FAIL %s", $realtime, cycle, what);
    else if (failures == PRINT_LIMIT + 1)
      $display("[%0.1f ns, cycle %0d] further failures are counted only", $realtime, cycle);
  endfunction

  function automatic void note(string what);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, what);
  endfunction

  // one random stream for each process
  int unsigned sequence_random = 32'h1;
  int unsigned llr_random = 32'h2;
  int unsigned hd_random = 32'h3;
  int unsigned chain_random = 32'h4;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(inout int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return int'(next_random(state) % 100) < percent;
  endfunction

  // vectors
  logic [383:0] llr_memory [SETS * SET_CODEWORDS * LLR_BEATS];
  logic [63:0] hd_memory [SETS * SET_CODEWORDS * HD_BEATS];
  logic [43:0] configuration_memory [SETS * CFG_LINES];
  int set_size [SETS];
  int configuration_size [SETS];

  logic [383:0] llr_file [SET_CODEWORDS * LLR_BEATS];
  logic [63:0] hd_file [SET_CODEWORDS * HD_BEATS];
  logic [43:0] configuration_file [CFG_LINES];

  function automatic logic [383:0] llr_beat(int set, int index, int beat);
    return llr_memory[(set * SET_CODEWORDS + index) * LLR_BEATS + beat];
  endfunction

  function automatic logic [63:0] hd_beat(int set, int index, int beat);
    return hd_memory[(set * SET_CODEWORDS + index) * HD_BEATS + beat];
  endfunction

  function automatic int status_iterations(int set, int index);
    logic [63:0] status = hd_beat(set, index, HD_BEATS - 1);
    return int'(status[3:0]);
  endfunction

  function automatic bit readable(string path);
    int descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_vectors();
    for (int set = 0; set < SETS; set++) begin
      string base = {"tests/cases/", set_names[set]};
      int count = 0;

      if (!readable({base, ".llr"}) || !readable({base, ".hd"}) || !readable({base, ".cfg"})) begin
        fail({"cannot read the vector files ", base, ".llr, .hd and .cfg"});
        continue;
      end
      for (int line = 0; line < SET_CODEWORDS * LLR_BEATS; line++)
        llr_file[line] = '1;
      for (int line = 0; line < SET_CODEWORDS * HD_BEATS; line++)
        hd_file[line] = '1;
      for (int line = 0; line < CFG_LINES; line++)
        configuration_file[line] = '1;
      $readmemh({base, ".llr"}, llr_file);
      $readmemh({base, ".hd"}, hd_file);
      $readmemh({base, ".cfg"}, configuration_file);

      // the status beat never has its upper bits set, so an untouched line marks the end
      while (count < SET_CODEWORDS && hd_file[count * HD_BEATS + HD_BEATS - 1] !== '1)
        count++;
      if (count == 0 || count == SET_CODEWORDS)
        fail($sformatf("%s.hd holds %0d codewords", base, count));
      else if (llr_file[count * LLR_BEATS - 1] === '1 || llr_file[count * LLR_BEATS] !== '1)
        fail($sformatf("%s.llr does not hold %0d codewords", base, count));
      set_size[set] = count;
      for (int line = 0; line < SET_CODEWORDS * LLR_BEATS; line++)
        llr_memory[set * SET_CODEWORDS * LLR_BEATS + line] = llr_file[line];
      for (int line = 0; line < SET_CODEWORDS * HD_BEATS; line++)
        hd_memory[set * SET_CODEWORDS * HD_BEATS + line] = hd_file[line];

      configuration_size[set] = int'(configuration_file[0]);
      if (configuration_file[0] === '1 || configuration_size[set] >= CFG_LINES || configuration_file[configuration_size[set]] === '1)
        fail({base, ".cfg has no valid count line"});
      for (int line = 0; line < CFG_LINES; line++)
        configuration_memory[set * CFG_LINES + line] = configuration_file[line];
    end
  endtask

  // both clocks from one process, so their rising edges share a time step
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    drive_delay = period_ns * 0.25;
    reset_delay = period_ns * 0.4;
    forever begin
      #(period_ns / 2.0);
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // drive a quarter period after the edge
  task automatic step();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  task automatic axi_align();
    do
      step();
    while (axi_clk !== 1'b1);
  endtask

  // sent codewords
  int sent_count = 0;
  int sent_set [MAX_SENT];
  int sent_index [MAX_SENT];
  int sent_expect [MAX_SENT];
  int sent_outcome [MAX_SENT];
  int sent_burst [MAX_SENT];
  int sent_last_edge [MAX_SENT];
  int sent_first_edge [MAX_SENT];
  int sent_iterations [MAX_SENT];
  bit sent_own_status [MAX_SENT];
  logic [63:0] sent_status [MAX_SENT];
  int burst = 0;

  // frames for the LLR driver
  typedef struct {
    int id;
    int set;
    int index;
    int beats;
    int last_at;
  } frame_t;

  frame_t frame_queue [$];
  int frame_beat = 0;
  int llr_tag = -1;

  function automatic int register_codeword(int set, int index, int expect_set);
    int id = sent_count;
    if (sent_count == MAX_SENT - 1)
      fail("bench: too many codewords in one run");
    else
      sent_count++;
    sent_set[id] = set;
    sent_index[id] = index;
    sent_expect[id] = expect_set;
    sent_outcome[id] = SENT;
    sent_burst[id] = burst;
    sent_last_edge[id] = -1;
    sent_first_edge[id] = -1;
    sent_iterations[id] = 0;
    sent_own_status[id] = 1'b0;
    return id;
  endfunction

  function automatic void push_frame(int id, int set, int index, int beats, int last_at);
    frame_t frame;
    frame.id = id;
    frame.set = set;
    frame.index = index;
    frame.beats = beats;
    frame.last_at = last_at;
    frame_queue.push_back(frame);
  endfunction

  // beats 0 to last_beat, with llr_last where asked
  function automatic int send_beats(int set, int index, int expect_set, int last_beat, int last_at);
    int id = register_codeword(set, index, expect_set);
    push_frame(id, set, index, last_beat + 1, last_at);
    return id;
  endfunction

  function automatic int send(int set, int index);
    return send_beats(set, index, set, LLR_BEATS - 1, LLR_BEATS - 1);
  endfunction

  function automatic void send_set(int set);
    for (int index = 0; index < set_size[set]; index++)
      void'(send(set, index));
  endfunction

  // scoreboard and ingress model
  bit ingress_discarding = 1'b1;
  int ingress_count = 0;
  int ingress_tags [LLR_BEATS];
  int expect_queue [$];
  int expect_beat = 0;
  bit status_presented = 1'b0;
  bit beat19_presented = 1'b0;
  bit first_presented = 1'b0;
  int done_count = 0;
  int lost_count = 0;
  int discarded_beats = 0;
  int framing_count = 0;
  int dropped_codewords = 0;
  int llr_accept_cycle = -1;
  int first_beat_cycle = -1;
  int status_accept_cycle = -1;

  // counter bounds, the low one losing the events in a clear's window
  int counter_low [4];
  int counter_high [4];
  int clear_window_end [4];
  bit clear_pending [4];
  int counter_events [4];

  // chain
  int estimate_hold = 0;
  logic [3:0] own_depth = 4'd0;
  logic [3:0] own_iterations = 4'd0;
  logic chain_valid_history [HISTORY];
  logic [7:0] chain_estimate_history [HISTORY];
  logic [3:0] chain_depth_history [HISTORY];
  logic [7:0] chain_iterations_history [HISTORY];
  logic [3:0] own_depth_history [HISTORY];
  logic [3:0] own_iterations_history [HISTORY];
  int chain_latency_misses [1:4];
  int chain_checks = 0;
  int chain_saturations = 0;
  int chain_own_wins = 0;

  // core reset edges k (first low sample) and m (first high sample)
  bit core_in_reset = 1'b0;
  int core_low_edge = -100;
  int core_high_edge = -100;
  bit core_excuse = 1'b1;
  bit core_armed = 1'b0;
  int core_resets = 0;

  // AXI reset edges, in axi_clk edges
  bit axi_in_reset = 1'b0;
  int axi_low_edge = -100;
  int axi_high_edge = -100;
  bit axi_excuse = 1'b1;
  bit axi_armed = 1'b0;
  int axi_reset_epoch = 0;

  // llr_ready rule
  int ready_low_run = 0;
  int ready_low_longest = 0;
  bit discard_history [2];

  // register shadow, one entry per word offset
  logic [31:0] shadow [1024];
  logic [31:0] field_mask [1024];
  logic [31:0] reset_value [1024];
  bit writable [1024];

  // an offset off the 4-byte grid is unmapped, but one inside the counter range may still wait out a core reset
  function automatic bit core_range(logic [11:0] address);
    return address >= 12'h080 && address <= 12'h08F;
  endfunction

  function automatic bit core_offset(logic [11:0] address);
    return core_range(address) && address[1:0] == 2'b00;
  endfunction

  function automatic int counter_index(logic [11:0] address);
    return int'(address[3:2]);
  endfunction

  function automatic bit mapped(logic [11:0] address);
    return address[1:0] == 2'b00 && (writable[address[11:2]] || core_offset(address));
  endfunction

  function automatic void shadow_reset();
    for (int word = 0; word < 1024; word++)
      shadow[word] = reset_value[word];
  endfunction

  task automatic shadow_setup();
    for (int word = 0; word < 1024; word++) begin
      writable[word] = 1'b0;
      field_mask[word] = '0;
      reset_value[word] = '0;
    end
    writable[0] = 1'b1;
    field_mask[0] = 32'hF;
    reset_value[0] = 32'h8;
    for (int index = 0; index < 7; index++) begin
      int weight_word = int'(WEIGHT_THRESHOLD[11:2]) + index;
      int estimate_word = int'(ESTIMATE_THRESHOLD[11:2]) + index;
      int weights [7] = '{4, 8, 16, 24, 32, 48, 64};
      int estimates [7] = '{16, 32, 48, 64, 96, 128, 192};
      writable[weight_word] = 1'b1;
      field_mask[weight_word] = 32'h1FF;
      reset_value[weight_word] = weights[index];
      writable[estimate_word] = 1'b1;
      field_mask[estimate_word] = 32'hFF;
      reset_value[estimate_word] = estimates[index];
    end
    for (int index = 0; index < 16; index++) begin
      writable[int'(TABLE[11:2]) + index] = 1'b1;
      field_mask[int'(TABLE[11:2]) + index] = 32'hFFFF_FFFF;
      reset_value[int'(TABLE[11:2]) + index] = 32'h0808_0808;
    end
    shadow_reset();
    for (int index = 0; index < 4; index++) begin
      counter_low[index] = 0;
      counter_high[index] = 0;
      clear_window_end[index] = -1;
      clear_pending[index] = 1'b0;
      counter_events[index] = 0;
    end
  endtask

  // AXI monitor state
  logic [1:0] bresp_queue [$];
  logic [31:0] rdata_low_queue [$];
  logic [31:0] rdata_high_queue [$];
  logic [1:0] rresp_queue [$];
  int aw_fire_axi = -1;
  int ar_fire_axi = -1;
  int aw_fire_cycle = -1;
  int ar_fire_cycle = -1;
  int b_fire_axi = -1;
  int r_fire_axi = -1;
  logic [1:0] b_fire_response = '0;
  logic [1:0] r_fire_response = '0;
  logic [31:0] r_fire_data = '0;
  int aw_wait_start = -1;
  int ar_wait_start = -1;
  bit aw_excused = 1'b0;
  bit ar_excused = 1'b0;
  int b_due = -1;
  int r_due = -1;
  int axi_accesses = 0;

  function automatic bit core_hold_window();
    return core_in_reset || cycle <= core_high_edge + 8;
  endfunction

  function automatic void check_unknown(string what, logic value);
    if ($isunknown(value))
      fail({what, " is unknown"});
  endfunction

  // monitor
  always @(posedge clk) begin : monitor
    int slot;
    int id;
    logic [63:0] expected;
    bit axi_edge;
    bit status_accepted;
    bit failed_status;
    int status_count;
    int framing_events;

    cycle++;
    axi_edge = axi_clk === 1'b1;
    slot = int'(cycle % HISTORY);
    status_accepted = 1'b0;
    failed_status = 1'b0;
    status_count = 0;
    framing_events = 0;

    // core reset edges
    if (rst_n === 1'b0 && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_low_edge = cycle;
      core_high_edge = -100;
      core_resets++;
    end
    if (core_in_reset && rst_n === 1'b1 && core_high_edge < 0)
      core_high_edge = cycle;

    // AXI part, at axi_clk edges only
    if (axi_edge) begin
      axi_cycle++;
      if (axi_rst_n === 1'b0 && !axi_in_reset) begin
        axi_in_reset = 1'b1;
        axi_low_edge = axi_cycle;
        axi_high_edge = -100;
      end
      if (axi_in_reset && axi_rst_n === 1'b1 && axi_high_edge < 0)
        axi_high_edge = axi_cycle;
      axi_monitor();
      if (axi_in_reset && axi_cycle == axi_low_edge + 3) begin
        bresp_queue.delete();
        rdata_low_queue.delete();
        rdata_high_queue.delete();
        rresp_queue.delete();
        b_due = -1;
        r_due = -1;
        shadow_reset();
      end
      if (axi_in_reset && axi_high_edge > 0 && axi_cycle == axi_high_edge + 2) begin
        axi_in_reset = 1'b0;
        axi_armed = 1'b1;
        axi_excuse = 1'b0;
      end
    end

    // core quiet window, from k + 3 until the reset ends after m + 3
    if (core_in_reset && cycle >= core_low_edge + 3 && (core_high_edge < 0 || cycle <= core_high_edge + 3)) begin
      if (llr_ready !== 1'b0)
        fail("llr_ready is not low while the core is in reset");
      if (hd_valid !== 1'b0)
        fail("hd_valid is not low while the core is in reset");
    end

    // LLR beats
    if (llr_valid && llr_ready === 1'b1) begin
      llr_accept_cycle = cycle;
      framing_events += ingress_accept(llr_tag, llr_last);
    end

    // hard decisions, once a reset has acted
    if (hd_valid === 1'b1 && (core_armed || core_in_reset && cycle >= core_low_edge + 3)) begin
      if (expect_queue.size() == 0) begin
        if (hd_ready === 1'b1 || !first_presented)
          fail($sformatf("hard-decision beat (last %0b, data %016h) with no codeword expected", hd_last, hd_data));
        first_presented = 1'b1;
      end else begin
        id = expect_queue[0];
        expected = hd_beat(sent_expect[id], sent_index[id], expect_beat);
        if (sent_own_status[id] && expect_beat == HD_BEATS - 1)
          expected = sent_status[id];
        if (expect_beat == 0 && !first_presented) begin
          first_presented = 1'b1;
          first_beat_cycle = cycle;
          sent_first_edge[id] = cycle;
        end
        if (expect_beat >= 19)
          beat19_presented = 1'b1;
        if (hd_last === 1'b1 && !status_presented) begin
          status_presented = 1'b1;
          own_depth = hd_data[11:8];
          own_iterations = hd_data[3:0];
        end
        check_unknown("hd_last", hd_last);
        if (hd_ready === 1'b1) begin
          if (hd_data !== expected || hd_last !== (expect_beat == HD_BEATS - 1)) begin
            fail($sformatf("%s codeword %0d beat %0d: hd_data %016h hd_last %0b, expected %016h hd_last %0b",
                           set_names[sent_set[id]], sent_index[id], expect_beat, hd_data, hd_last,
                           expected, expect_beat == HD_BEATS - 1));
          end
          if (expect_beat == HD_BEATS - 1) begin
            status_accepted = 1'b1;
            status_count = int'(hd_data[3:0]);
            failed_status = !hd_data[12];
            status_accept_cycle = cycle;
            sent_iterations[id] = int'(hd_data[3:0]);
            sent_outcome[id] = DONE;
            done_count++;
            void'(expect_queue.pop_front());
            expect_beat = 0;
            status_presented = 1'b0;
            beat19_presented = 1'b0;
            first_presented = 1'b0;
          end else begin
            expect_beat++;
          end
        end
      end
    end else if (expect_queue.size() == 0) begin
      first_presented = 1'b0;
    end

    // counters take the events of the previous edge, then the clears of this edge
    for (int index = 0; index < 4; index++)
      count_event(index, counter_events[index]);
    counter_events[0] = status_accepted ? 1 : 0;
    counter_events[1] = status_accepted && failed_status ? 1 : 0;
    counter_events[2] = status_accepted ? status_count : 0;
    counter_events[3] = framing_events;
    for (int index = 0; index < 4; index++)
      if (clear_pending[index]) begin
        counter_low[index] = 0;
        counter_high[index] = 0;
        clear_window_end[index] = cycle + 2;
        clear_pending[index] = 1'b0;
      end

    // core reset after its last allowed handshake
    if (core_in_reset && cycle == core_low_edge + 3)
      core_reset_model();
    if (core_in_reset && core_high_edge > 0 && cycle == core_high_edge + 4) begin
      core_in_reset = 1'b0;
      core_armed = 1'b1;
      core_excuse = 1'b0;
    end

    check_ready_rule();
    check_chain();

    // histories
    chain_valid_history[slot] = chain_w_valid;
    chain_estimate_history[slot] = chain_w_estimate;
    chain_depth_history[slot] = chain_w_depth;
    chain_iterations_history[slot] = chain_w_iterations;
    if (core_in_reset && cycle >= core_low_edge + 1) begin
      own_depth_history[slot] = 4'd0;
      own_iterations_history[slot] = 4'd0;
    end else begin
      own_depth_history[slot] = own_depth;
      own_iterations_history[slot] = own_iterations;
    end
    discard_history[1] = discard_history[0];
    discard_history[0] = ingress_discarding;

    // known outputs after reset
    if (core_armed && !core_in_reset) begin
      check_unknown("llr_ready", llr_ready);
      check_unknown("hd_valid", hd_valid);
    end
    if (axi_armed && !axi_in_reset && axi_edge) begin
      check_unknown("s_axi_awready", s_axi_awready);
      check_unknown("s_axi_wready", s_axi_wready);
      check_unknown("s_axi_arready", s_axi_arready);
      check_unknown("s_axi_bvalid", s_axi_bvalid);
      check_unknown("s_axi_rvalid", s_axi_rvalid);
    end

    if (failures >= STOP_LIMIT && !ending) begin
      ending = 1'b1;
      note("too many failures, the run stops");
      finish_run();
    end
  end

  function automatic int ingress_accept(int tag, bit last);
    int errors = 0;
    if (ingress_discarding) begin
      discarded_beats++;
      if (last) begin
        ingress_discarding = 1'b0;
        ingress_count = 0;
      end
      return 0;
    end
    ingress_tags[ingress_count] = tag;
    if (last && ingress_count == LLR_BEATS - 1) begin
      int id = ingress_tags[0] / 32;
      bit whole = ingress_tags[0] >= 0;
      for (int beat = 0; beat < LLR_BEATS; beat++)
        if (ingress_tags[beat] != id * 32 + beat)
          whole = 1'b0;
      if (whole) begin
        expect_queue.push_back(id);
        sent_outcome[id] = FRAMED;
        sent_last_edge[id] = cycle;
      end else begin
        fail("bench: the framed beats do not come from one codeword");
      end
      ingress_count = 0;
    end else if (last) begin
      errors = 1;
      dropped_codewords++;
      ingress_count = 0;
    end else if (ingress_count == LLR_BEATS - 1) begin
      errors = 1;
      dropped_codewords++;
      ingress_count = 0;
      ingress_discarding = 1'b1;
    end else begin
      ingress_count++;
    end
    framing_count += errors;
    return errors;
  endfunction

  function automatic void count_event(int index, int amount);
    counter_high[index] += amount;
    if (cycle > clear_window_end[index])
      counter_low[index] += amount;
  endfunction

  function automatic void core_reset_model();
    while (expect_queue.size() > 0) begin
      sent_outcome[expect_queue[0]] = LOST;
      lost_count++;
      void'(expect_queue.pop_front());
    end
    expect_beat = 0;
    status_presented = 1'b0;
    beat19_presented = 1'b0;
    first_presented = 1'b0;
    ingress_discarding = 1'b1;
    ingress_count = 0;
    own_depth = 4'd0;
    own_iterations = 4'd0;
    for (int index = 0; index < 4; index++) begin
      counter_low[index] = 0;
      counter_high[index] = 0;
      clear_window_end[index] = -1;
      counter_events[index] = 0;
    end
  endfunction

  // llr_ready rule
  function automatic void check_ready_rule();
    int busy = expect_queue.size() - (beat19_presented ? 1 : 0);
    bit quiet = core_in_reset || cycle <= core_high_edge + 4 || !core_armed;
    if (quiet) begin
      ready_low_run = 0;
      return;
    end
    if (ingress_discarding && discard_history[0] && discard_history[1] && llr_ready !== 1'b1)
      fail("llr_ready is low while the ingress discards");
    if (llr_ready === 1'b1 || ingress_discarding || busy > 1) begin
      ready_low_run = 0;
      return;
    end
    ready_low_run++;
    if (ready_low_run > ready_low_longest)
      ready_low_longest = ready_low_run;
    if (ready_low_run == READY_LOW_LIMIT + 1)
      fail($sformatf("llr_ready low for more than %0d cycles while a slot is free", READY_LOW_LIMIT));
  endfunction

  // the own values may be taken or cleared up to two edges after the status beat or the port clear,
  // so the own values of any of the three edges before are accepted
  function automatic void check_chain();
    int source = int'((cycle - 2) % HISTORY);
    bit depth_ok = 1'b0;
    bit iterations_ok = 1'b0;
    if (cycle < 6)
      return;
    for (int latency = 1; latency <= 4; latency++) begin
      int earlier = int'((cycle - latency) % HISTORY);
      if (chain_e_valid !== chain_valid_history[earlier] || chain_e_estimate !== chain_estimate_history[earlier])
        chain_latency_misses[latency]++;
    end
    chain_checks++;
    if (chain_e_valid !== chain_valid_history[source] || chain_e_estimate !== chain_estimate_history[source])
      fail($sformatf("chain_e valid %0b estimate %0d, expected %0b %0d from two edges earlier",
                     chain_e_valid, chain_e_estimate, chain_valid_history[source], chain_estimate_history[source]));
    for (int back = 1; back <= 3; back++) begin
      int earlier = int'((cycle - back) % HISTORY);
      int depth = chain_depth_history[source] > own_depth_history[earlier] ?
                  int'(chain_depth_history[source]) : int'(own_depth_history[earlier]);
      int sum = int'(chain_iterations_history[source]) + int'(own_iterations_history[earlier]);
      if (sum > 255)
        sum = 255;
      if (chain_e_depth === 4'(depth))
        depth_ok = 1'b1;
      if (chain_e_iterations === 8'(sum))
        iterations_ok = 1'b1;
    end
    if (!depth_ok || !iterations_ok)
      fail($sformatf("chain_e depth %0d iterations %0d from inputs %0d and %0d, own %0d and %0d",
                     chain_e_depth, chain_e_iterations, chain_depth_history[source],
                     chain_iterations_history[source], own_depth_history[int'((cycle - 2) % HISTORY)],
                     own_iterations_history[int'((cycle - 2) % HISTORY)]));
    if (int'(chain_iterations_history[source]) + int'(own_iterations_history[int'((cycle - 2) % HISTORY)]) > 255)
      chain_saturations++;
    if (own_depth_history[int'((cycle - 2) % HISTORY)] > chain_depth_history[source])
      chain_own_wins++;
  endfunction

  // AXI transfers and responses
  function automatic void axi_monitor();
    bit quiet = axi_in_reset && axi_cycle >= axi_low_edge + 3;
    bit write_fire = s_axi_awvalid && s_axi_awready === 1'b1;
    bit read_fire = s_axi_arvalid && s_axi_arready === 1'b1;
    bit core_quiet = core_in_reset && cycle >= core_low_edge + 4 && (core_high_edge < 0 || cycle <= core_high_edge + 3);

    if (quiet) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("an AXI ready is not low while the AXI domain is in reset");
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("s_axi_bvalid or s_axi_rvalid is not low while the AXI domain is in reset");
    end

    // responses
    if (b_due == axi_cycle && !axi_in_reset && s_axi_bvalid !== 1'b1)
      fail("s_axi_bvalid did not rise in the cycle after the write transfer");
    if (r_due == axi_cycle && !axi_in_reset && s_axi_rvalid !== 1'b1)
      fail("s_axi_rvalid did not rise in the cycle after the read transfer");
    if (s_axi_bvalid === 1'b1 && s_axi_bready && (axi_armed || quiet)) begin
      if (bresp_queue.size() == 0) begin
        fail("write response without a write");
      end else begin
        logic [1:0] expected = bresp_queue.pop_front();
        if (s_axi_bresp !== expected)
          fail($sformatf("s_axi_bresp %0d, expected %0d", s_axi_bresp, expected));
      end
      b_fire_axi = axi_cycle;
      b_fire_response = s_axi_bresp;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready && (axi_armed || quiet)) begin
      if (rresp_queue.size() == 0) begin
        fail("read response without a read");
      end else begin
        logic [1:0] expected = rresp_queue.pop_front();
        logic [31:0] low = rdata_low_queue.pop_front();
        logic [31:0] high = rdata_high_queue.pop_front();
        if (s_axi_rresp !== expected)
          fail($sformatf("s_axi_rresp %0d, expected %0d", s_axi_rresp, expected));
        if (low == high && s_axi_rdata !== low)
          fail($sformatf("s_axi_rdata %08h, expected %08h", s_axi_rdata, low));
        else if (low != high && (s_axi_rdata < low || s_axi_rdata > high || $isunknown(s_axi_rdata)))
          fail($sformatf("s_axi_rdata %0d, expected %0d to %0d", s_axi_rdata, low, high));
      end
      r_fire_axi = axi_cycle;
      r_fire_response = s_axi_rresp;
      r_fire_data = s_axi_rdata;
    end

    // readies only after a request
    if (!axi_excuse && axi_armed) begin
      if (s_axi_awready !== s_axi_wready)
        fail("s_axi_awready and s_axi_wready differ");
      if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid && aw_wait_start >= 0))
        fail("s_axi_awready without a write request seen in the cycle before");
      if (s_axi_arready === 1'b1 && !(s_axi_arvalid && ar_wait_start >= 0))
        fail("s_axi_arready without a read request seen in the cycle before");
    end

    // request to transfer latency
    if (s_axi_awvalid && s_axi_wvalid) begin
      if (aw_wait_start < 0) begin
        aw_wait_start = axi_cycle;
        aw_excused = 1'b0;
      end
      if (s_axi_bvalid === 1'b1 || axi_excuse || (core_range(s_axi_awaddr) && core_hold_window()))
        aw_excused = 1'b1;
    end
    if (s_axi_arvalid) begin
      if (ar_wait_start < 0) begin
        ar_wait_start = axi_cycle;
        ar_excused = 1'b0;
      end
      if (s_axi_rvalid === 1'b1 || axi_excuse || (core_range(s_axi_araddr) && core_hold_window()))
        ar_excused = 1'b1;
    end

    // reads before writes of the same edge
    if (read_fire) begin
      logic [11:0] address = s_axi_araddr;
      if (quiet)
        fail("AXI read accepted while the AXI domain is in reset");
      if (core_offset(address) && core_quiet)
        fail($sformatf("read of core offset %03h accepted while the core is in reset", address));
      if (!ar_excused && axi_cycle - ar_wait_start != 1)
        fail($sformatf("s_axi_arready came %0d cycles after the request, not 1", axi_cycle - ar_wait_start));
      if (core_offset(address)) begin
        rdata_low_queue.push_back(32'(counter_low[counter_index(address)]));
        rdata_high_queue.push_back(32'(counter_high[counter_index(address)]));
        rresp_queue.push_back(OKAY);
      end else if (mapped(address)) begin
        rdata_low_queue.push_back(shadow[address[11:2]]);
        rdata_high_queue.push_back(shadow[address[11:2]]);
        rresp_queue.push_back(OKAY);
      end else begin
        rdata_low_queue.push_back('0);
        rdata_high_queue.push_back('0);
        rresp_queue.push_back(SLVERR);
      end
      ar_fire_axi = axi_cycle;
      ar_fire_cycle = cycle;
      ar_wait_start = -1;
      r_due = axi_cycle + 1;
      axi_accesses++;
    end
    if (write_fire) begin
      logic [11:0] address = s_axi_awaddr;
      if (!(s_axi_wvalid && s_axi_wready === 1'b1))
        fail("write address accepted without its data");
      if (quiet)
        fail("AXI write accepted while the AXI domain is in reset");
      if (core_offset(address) && core_quiet)
        fail($sformatf("write to core offset %03h accepted while the core is in reset", address));
      if (!aw_excused && axi_cycle - aw_wait_start != 1)
        fail($sformatf("s_axi_awready came %0d cycles after the request, not 1", axi_cycle - aw_wait_start));
      if (core_offset(address)) begin
        clear_pending[counter_index(address)] = 1'b1;
        bresp_queue.push_back(OKAY);
      end else if (mapped(address)) begin
        logic [31:0] mask = field_mask[address[11:2]];
        for (int byte_index = 0; byte_index < 4; byte_index++)
          if (!s_axi_wstrb[byte_index])
            mask[byte_index * 8 +: 8] = 8'h00;
        shadow[address[11:2]] = (shadow[address[11:2]] & ~mask) | (s_axi_wdata & mask);
        bresp_queue.push_back(OKAY);
      end else begin
        bresp_queue.push_back(SLVERR);
      end
      aw_fire_axi = axi_cycle;
      aw_fire_cycle = cycle;
      aw_wait_start = -1;
      b_due = axi_cycle + 1;
      axi_accesses++;
    end
    if (!(s_axi_awvalid && s_axi_wvalid))
      aw_wait_start = -1;
    if (!s_axi_arvalid)
      ar_wait_start = -1;
    if (bresp_queue.size() > 1 || rresp_queue.size() > 1)
      fail("more than one AXI access of a kind outstanding");
  endfunction

  // handshake rules
  hd_held: assert property (@(posedge clk)
      hd_valid && !hd_ready && !core_excuse |=> core_excuse || (hd_valid && $stable(hd_data) && $stable(hd_last)))
    else fail("hd_valid fell or hd_data or hd_last changed before hd_ready");

  b_held: assert property (@(posedge axi_clk)
      s_axi_bvalid && !s_axi_bready && !axi_excuse |=> axi_excuse || (s_axi_bvalid && $stable(s_axi_bresp)))
    else fail("s_axi_bvalid fell or s_axi_bresp changed before s_axi_bready");

  r_held: assert property (@(posedge axi_clk)
      s_axi_rvalid && !s_axi_rready && !axi_excuse |=>
        axi_excuse || (s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp)))
    else fail("s_axi_rvalid fell or s_axi_rdata or s_axi_rresp changed before s_axi_rready");

  aw_single: assert property (@(posedge axi_clk) s_axi_awready && !axi_excuse |=> !s_axi_awready || axi_excuse)
    else fail("s_axi_awready high for more than one cycle");

  ar_single: assert property (@(posedge axi_clk) s_axi_arready && !axi_excuse |=> !s_axi_arready || axi_excuse)
    else fail("s_axi_arready high for more than one cycle");

  write_alone: assert property (@(posedge axi_clk) axi_excuse || !(s_axi_awready && s_axi_bvalid))
    else fail("s_axi_awready while a write response waits");

  read_alone: assert property (@(posedge axi_clk) axi_excuse || !(s_axi_arready && s_axi_rvalid))
    else fail("s_axi_arready while read data waits");

  // drivers
  int llr_mode = OFFER_ALWAYS;
  int llr_gap = 0;
  int hd_mode = HD_FORCED;
  int hd_left = 0;
  int hd_kind = 0;
  bit hd_level = 1'b1;
  bit hd_flicker = 1'b0;
  int chain_mode = CHAIN_HOLD;

  initial begin : llr_driver
    forever begin
      step();
      if (llr_valid && llr_accept_cycle == cycle) begin
        llr_valid = 1'b0;
        llr_tag = -1;
        frame_beat++;
        if (frame_beat == frame_queue[0].beats) begin
          void'(frame_queue.pop_front());
          frame_beat = 0;
        end
      end
      if (!llr_valid && llr_mode == OFFER_RANDOM) begin
        if (llr_gap > 0)
          llr_gap--;
        else if (chance(llr_random, 12))
          llr_gap = chance(llr_random, 10) ? pick(llr_random, 100, 400) : pick(llr_random, 1, 30);
      end
      if (!llr_valid && frame_queue.size() > 0 && (llr_mode == OFFER_ALWAYS || llr_gap == 0)) begin
        llr_data = llr_beat(frame_queue[0].set, frame_queue[0].index, frame_beat);
        llr_last = frame_beat == frame_queue[0].last_at;
        llr_tag = frame_queue[0].id < 0 ? -1 : frame_queue[0].id * 32 + frame_beat;
        llr_valid = 1'b1;
      end else if (!llr_valid) begin
        llr_last = chance(llr_random, 50);
        llr_data[31:0] = next_random(llr_random);
      end
    end
  end

  initial begin : hd_driver
    forever begin
      step();
      if (hd_mode == HD_RANDOM) begin
        if (first_beat_cycle == cycle && chance(hd_random, 50)) begin
          hd_level = 1'b0;
          hd_left = pick(hd_random, 1, 40);
          hd_flicker = 1'b0;
        end else if (hd_left > 0) begin
          hd_left--;
        end else begin
          hd_kind = pick(hd_random, 0, 99);
          hd_level = hd_kind < 40;
          hd_flicker = hd_kind >= 40 && hd_kind < 80;
          hd_left = hd_kind < 40 ? pick(hd_random, 1, 200) : hd_kind < 80 ? pick(hd_random, 20, 300) :
                    hd_kind < 88 ? pick(hd_random, 1, 30) : pick(hd_random, 200, 1500);
        end

        // stalls of a cycle or two fill the egress buffer at every occupancy
        if (hd_flicker)
          hd_level = chance(hd_random, 50);
        hd_ready = hd_level;
      end
    end
  end

  initial begin : chain_driver
    forever begin
      step();
      if (chain_mode == CHAIN_HOLD) begin
        chain_w_valid = 1'b1;
        chain_w_estimate = 8'(estimate_hold);
        chain_w_depth = 4'd0;
        chain_w_iterations = 8'd0;
      end else begin
        chain_w_valid = chain_mode == CHAIN_RANDOM && chance(chain_random, 50);
        chain_w_estimate = chain_w_valid ? 8'(estimate_hold) : 8'(next_random(chain_random));
        chain_w_depth = 4'(next_random(chain_random));
        chain_w_iterations = chance(chain_random, 50) ? 8'(pick(chain_random, 240, 255)) : 8'(next_random(chain_random));
      end
    end
  end

  // AXI master, one process for each channel so that the protocol code is generated once
  localparam int REQUESTS = 64;
  localparam int WRITE = 0;
  localparam int READ = 1;
  int response_timeout = 200;
  logic [11:0] request_address [2][REQUESTS];
  logic [31:0] request_data [REQUESTS];
  logic [3:0] request_strobe [REQUESTS];
  int request_delay [2][REQUESTS];
  int posted [2] = '{0, 0};
  int served [2] = '{0, 0};
  bit result_done [2][REQUESTS];
  logic [1:0] result_response [2][REQUESTS];
  logic [31:0] result_data [REQUESTS];

  initial begin : write_server
    forever begin
      int slot;
      wait (served[WRITE] < posted[WRITE]);
      slot = served[WRITE] % REQUESTS;
      serve_write(request_address[WRITE][slot], request_data[slot], request_strobe[slot], request_delay[WRITE][slot],
                  result_response[WRITE][slot], result_done[WRITE][slot]);
      served[WRITE]++;
    end
  end

  initial begin : read_server
    forever begin
      int slot;
      wait (served[READ] < posted[READ]);
      slot = served[READ] % REQUESTS;
      serve_read(request_address[READ][slot], request_delay[READ][slot], result_data[slot],
                 result_response[READ][slot], result_done[READ][slot]);
      served[READ]++;
    end
  end

  task automatic serve_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int response_delay, output logic [1:0] response, output bit done);
    int epoch = axi_reset_epoch;
    int start = axi_cycle;
    int transfer;
    int waited = 0;
    done = 1'b0;
    response = 2'bxx;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = response_delay == 0;
    do begin
      step();
      if (axi_clk === 1'b1)
        waited++;
    end while (!(aw_fire_axi > start && axi_clk === 1'b1) && epoch == axi_reset_epoch && waited < response_timeout);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = next_random(sequence_random);
    s_axi_awaddr = 12'(next_random(sequence_random));
    if (epoch != axi_reset_epoch)
      return;
    if (waited >= response_timeout) begin
      fail($sformatf("write to %03h not accepted", address));
      return;
    end
    transfer = aw_fire_axi;
    waited = 0;
    while (b_fire_axi <= transfer && epoch == axi_reset_epoch && waited < response_timeout) begin
      step();
      if (axi_clk === 1'b1) begin
        waited++;
        if (waited >= response_delay)
          s_axi_bready = 1'b1;
      end
    end
    s_axi_bready = 1'b1;
    if (epoch != axi_reset_epoch)
      return;
    if (waited >= response_timeout) begin
      fail($sformatf("no response to the write to %03h", address));
      return;
    end
    response = b_fire_response;
    done = 1'b1;
  endtask

  task automatic serve_read(input logic [11:0] address, input int response_delay, output logic [31:0] data,
                            output logic [1:0] response, output bit done);
    int epoch = axi_reset_epoch;
    int start = axi_cycle;
    int transfer;
    int waited = 0;
    done = 1'b0;
    data = 'x;
    response = 2'bxx;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = response_delay == 0;
    do begin
      step();
      if (axi_clk === 1'b1)
        waited++;
    end while (!(ar_fire_axi > start && axi_clk === 1'b1) && epoch == axi_reset_epoch && waited < response_timeout);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(next_random(sequence_random));
    if (epoch != axi_reset_epoch)
      return;
    if (waited >= response_timeout) begin
      fail($sformatf("read of %03h not accepted", address));
      return;
    end
    transfer = ar_fire_axi;
    waited = 0;
    while (r_fire_axi <= transfer && epoch == axi_reset_epoch && waited < response_timeout) begin
      step();
      if (axi_clk === 1'b1) begin
        waited++;
        if (waited >= response_delay)
          s_axi_rready = 1'b1;
      end
    end
    s_axi_rready = 1'b1;
    if (epoch != axi_reset_epoch)
      return;
    if (waited >= response_timeout) begin
      fail($sformatf("no response to the read of %03h", address));
      return;
    end
    data = r_fire_data;
    response = r_fire_response;
    done = 1'b1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done, input int response_delay = 0);
    int id = posted[WRITE];
    request_address[WRITE][id % REQUESTS] = address;
    request_data[id % REQUESTS] = data;
    request_strobe[id % REQUESTS] = strobe;
    request_delay[WRITE][id % REQUESTS] = response_delay;
    posted[WRITE]++;
    wait (served[WRITE] > id);
    response = result_response[WRITE][id % REQUESTS];
    done = result_done[WRITE][id % REQUESTS];
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done, input int response_delay = 0);
    int id = posted[READ];
    request_address[READ][id % REQUESTS] = address;
    request_delay[READ][id % REQUESTS] = response_delay;
    posted[READ]++;
    wait (served[READ] > id);
    data = result_data[id % REQUESTS];
    response = result_response[READ][id % REQUESTS];
    done = result_done[READ][id % REQUESTS];
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit done;
    axi_write(address, data, strobe, response, done);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
  endtask

  task automatic check_register(logic [11:0] address);
    logic [31:0] data;
    read_register(address, data);
  endtask

  task automatic apply_configuration(int set);
    for (int line = 1; line <= configuration_size[set]; line++) begin
      logic [43:0] entry = configuration_memory[set * CFG_LINES + line];
      if (entry[43:32] == CHAIN_ESTIMATE)
        estimate_hold = int'(entry[7:0]);
      else
        write_register(entry[43:32], entry[31:0]);
    end
    steps(4);
  endtask

  task automatic check_all_registers();
    for (int word = 0; word < 1024; word++)
      if (writable[word] || core_offset(12'(word * 4)))
        check_register(12'(word * 4));
  endtask

  // resets, applied away from the clock edges
  task automatic core_reset_assert();
    @(posedge clk);
    #(reset_delay);
    core_excuse = 1'b1;
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(reset_delay);
    rst_n = 1'b1;
  endtask

  // back at the first cycle after the core reset ends
  task automatic wait_core_running();
    int waited = 0;
    do begin
      step();
      waited++;
    end while (!(core_high_edge > 0 && cycle >= core_high_edge + 3) && waited < 100);
    if (waited >= 100)
      fail("bench: the core reset did not end");
  endtask

  // a codeword of the configured set is queued during the reset, so a beat is offered in the first cycle after it
  task automatic core_reset(int low_cycles, int offer_set = -1, int offer_index = 0);
    core_reset_assert();
    if (offer_set >= 0)
      void'(send(offer_set, offer_index));
    steps(low_cycles);
    core_reset_release();
    wait_core_running();
  endtask

  task automatic axi_reset_assert();
    do
      @(posedge clk);
    while (axi_clk !== 1'b1);
    #(reset_delay);
    axi_excuse = 1'b1;
    axi_reset_epoch++;
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  task automatic axi_reset_release();
    do
      @(posedge clk);
    while (axi_clk !== 1'b1);
    #(reset_delay);
    axi_rst_n = 1'b1;
  endtask

  task automatic wait_axi_running();
    int waited = 0;
    do begin
      step();
      waited++;
    end while (!(axi_high_edge > 0 && axi_cycle >= axi_high_edge + 2 && axi_clk === 1'b1) && waited < 100);
    if (waited >= 100)
      fail("bench: the AXI reset did not end");
  endtask

  task automatic power_on_reset();
    steps(3);
    #(reset_delay - drive_delay);
    axi_rst_n = 1'b1;
    steps(2);
    #(reset_delay - drive_delay);
    rst_n = 1'b1;

    // the ingress discards up to the first llr_last after a reset, so a lone last beat opens the run
    push_frame(-1, WORKLOAD, 0, 1, 0);
    wait_core_running();
    steps(4);
    if (!axi_armed)
      fail("the AXI domain did not leave reset");
  endtask

  // waits
  task automatic wait_until_drained(int limit);
    int start = cycle;
    while ((frame_queue.size() > 0 || llr_valid || expect_queue.size() > 0) && cycle - start < limit)
      step();
    if (cycle - start >= limit)
      fail($sformatf("%0d codewords still expected and %0d frames unsent after %0d cycles",
                     expect_queue.size(), frame_queue.size(), limit));
    steps(8);
  endtask

  function automatic int drain_limit();
    return 3000 * (expect_queue.size() + frame_queue.size() + 2);
  endfunction

  task automatic drain();
    wait_until_drained(drain_limit());
  endtask

  task automatic wait_beats_accepted(int count);
    int target = count;
    int start = cycle;
    int seen = 0;
    int last_seen = llr_accept_cycle;
    while (seen < target && cycle - start < 5000) begin
      step();
      if (llr_accept_cycle == cycle) begin
        seen++;
      end
    end
    if (seen < target)
      fail("bench: beats were not accepted in time");
  endtask

  task automatic wait_status(int id, int limit);
    int start = cycle;
    while (sent_outcome[id] != DONE && sent_outcome[id] != LOST && cycle - start < limit)
      step();
    if (cycle - start >= limit)
      fail($sformatf("codeword %0d of %s not output in time", sent_index[id], set_names[sent_set[id]]));
  endtask

  task automatic wait_framed(int id, int limit);
    int start = cycle;
    while (sent_last_edge[id] < 0 && cycle - start < limit)
      step();
    if (sent_last_edge[id] < 0)
      fail("bench: a codeword was not accepted in time");
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (done && (data !== expected || response !== expected_response))
      fail($sformatf("read of %03h gave %08h response %0d, expected %08h response %0d",
                     address, data, response, expected, expected_response));
  endtask

  task automatic expect_write_response(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                       logic [1:0] expected_response);
    logic [1:0] response;
    bit done;
    axi_write(address, data, strobe, response, done);
    if (!done || response !== expected_response)
      fail($sformatf("write to %03h gave response %0d, expected %0d", address, response, expected_response));
  endtask

  // figures from port timing
  int pair_delta [$];
  int pair_iterations [$];

  // first hard-decision beats of consecutive codewords, where the second was loaded before the first left
  task automatic collect_pairs(int first_id, int last_id);
    for (int id = first_id + 1; id <= last_id; id++) begin
      int previous = id - 1;
      if (sent_outcome[id] != DONE || sent_outcome[previous] != DONE || sent_burst[id] != sent_burst[previous])
        continue;
      if (sent_last_edge[id] < 0 || sent_last_edge[id] + 2 >= sent_first_edge[previous])
        continue;
      pair_delta.push_back(sent_first_edge[id] - sent_first_edge[previous]);
      pair_iterations.push_back(sent_iterations[id]);
      if (sent_first_edge[id] - sent_first_edge[previous] > SWAP_SPEC + ITERATION_SPEC * sent_iterations[id])
        fail($sformatf("first beats %0d cycles apart for %0d iterations, more than %0d + %0d n",
                       sent_first_edge[id] - sent_first_edge[previous], sent_iterations[id], SWAP_SPEC, ITERATION_SPEC));
    end
  endtask

  task automatic timing_figures(output int iteration, output int swap);
    int shortest [16];
    iteration = -1;
    swap = -1;
    for (int n = 0; n < 16; n++)
      shortest[n] = -1;
    foreach (pair_delta[index])
      if (shortest[pair_iterations[index]] < 0 || pair_delta[index] < shortest[pair_iterations[index]])
        shortest[pair_iterations[index]] = pair_delta[index];
    for (int low = 1; low < 16; low++)
      for (int high = low + 1; high < 16; high++)
        if (shortest[low] >= 0 && shortest[high] >= 0) begin
          int difference = shortest[high] - shortest[low];
          int each = (difference + (high - low) - 1) / (high - low);
          if (difference != ITERATION_SPEC * (high - low))
            fail($sformatf("%0d and %0d iterations take %0d cycles apart, not %0d for each further iteration",
                           low, high, difference, ITERATION_SPEC));
          if (each > iteration)
            iteration = each;
        end
    if (iteration < 0) begin
      fail("no two steady codewords with different iteration counts, so the iteration is not measured");
      return;
    end
    foreach (pair_delta[index])
      if (pair_delta[index] - iteration * pair_iterations[index] > swap)
        swap = pair_delta[index] - iteration * pair_iterations[index];
    for (int n = 1; n < 16; n++)
      if (shortest[n] >= 0)
        note($sformatf("steady pairs: %0d iterations, first beats %0d cycles apart at least", n, shortest[n]));
    if (iteration > ITERATION_GOAL)
      fail($sformatf("iteration takes %0d cycles, above the goal of %0d", iteration, ITERATION_GOAL));
    if (swap > SWAP_GOAL)
      fail($sformatf("swap takes %0d cycles, above the goal of %0d", swap, SWAP_GOAL));
    if (swap + 3 * iteration > CODEWORD_GOAL)
      fail($sformatf("a codeword of 3 iterations takes %0d cycles, above the goal of %0d", swap + 3 * iteration, CODEWORD_GOAL));
  endtask

  // runs
  int workload_from_ns = 0;
  int workload_to_ns = 0;

  task automatic run_workload();
    int first;
    int last;
    int iterations = 0;
    int iteration;
    int swap;
    real mean_cycles;

    apply_configuration(WORKLOAD);
    burst++;
    first = sent_count;
    workload_from_ns = int'($realtime);
    send_set(WORKLOAD);
    last = sent_count - 1;
    send_set(CLEAN);
    drain();
    workload_to_ns = int'($realtime);
    collect_pairs(first, sent_count - 1);

    for (int id = first; id <= last; id++)
      iterations += sent_iterations[id];
    note($sformatf("workload mean iterations %0.3f over %0d codewords", real'(iterations) / (last - first + 1),
                   last - first + 1));
    if (iterations < 3 * (last - first + 1))
      fail("the workload set has a mean of fewer than 3 iterations");
    if (sent_last_edge[last] < 0 || sent_last_edge[first + 2] < 0) begin
      fail("workload codewords were not accepted");
    end else begin
      mean_cycles = real'(sent_last_edge[last] - sent_last_edge[first + 2]) / (last - first - 2);
      $display("FIGURE codeword_cycles %0d", int'(mean_cycles + 0.5));
      if (mean_cycles > CODEWORD_GOAL)
        fail($sformatf("a codeword every %0.1f cycles, above the goal of %0d", mean_cycles, CODEWORD_GOAL));
    end

    apply_configuration(CAP15);
    burst++;
    first = sent_count;
    send_set(CAP15);
    drain();
    collect_pairs(first, sent_count - 1);

    timing_figures(iteration, swap);
    if (iteration >= 0) begin
      $display("FIGURE iteration_cycles %0d", iteration);
      $display("FIGURE swap_cycles %0d", swap);
    end
    $display("FIGURE workload_from_ns %0d", workload_from_ns);
    $display("FIGURE workload_to_ns %0d", workload_to_ns);
    if (done_count != sent_count)
      fail($sformatf("%0d of %0d codewords decoded", done_count, sent_count));
  endtask

  task automatic run_governor();
    int id;
    int long_id;
    int rewrite_at;
    int rewrite_done;

    // every entry cap 1
    apply_configuration(CAP1);
    burst++;
    send_set(CAP1);
    drain();

    // every entry cap 15, back to back
    apply_configuration(CAP15);
    burst++;
    id = sent_count;
    send_set(CAP15);
    drain();
    collect_pairs(id, sent_count - 1);

    // governor table, thresholds and estimate
    apply_configuration(GOVERNOR);
    burst++;
    long_id = 0;
    for (int index = 0; index < set_size[GOVERNOR]; index++)
      if (status_iterations(GOVERNOR, index) > status_iterations(GOVERNOR, long_id))
        long_id = index;
    if (status_iterations(GOVERNOR, long_id) < 4)
      fail("bench: no governor codeword decodes long enough for the table rewrite");
    for (int index = 0; index < set_size[GOVERNOR]; index++)
      if (index != long_id)
        void'(send(GOVERNOR, index));
    drain();

    // rewrite the table well after the lookup of a long codeword, which keeps the old table, while the
    // next codeword waits loaded and takes the new one
    id = send(GOVERNOR, long_id);
    void'(send(TABLE_B, 1));
    wait_framed(id, 2000);
    rewrite_at = sent_last_edge[id] + 600;
    while (cycle < rewrite_at)
      step();
    apply_configuration(TABLE_B);
    rewrite_done = cycle;
    if (sent_outcome[id] == DONE || sent_first_edge[id] >= 0 && sent_first_edge[id] <= rewrite_done
        || sent_last_edge[id + 1] < 0)
      fail("bench: the table rewrite did not land while one codeword decoded and the next waited");
    for (int index = 0; index < set_size[TABLE_B]; index++)
      void'(send(TABLE_B, index));
    drain();

    lookup_rounds(16);
    if (done_count != sent_count)
      fail($sformatf("%0d of %0d codewords decoded", done_count, sent_count));
  endtask

  // seven thresholds, exactly reached of them at or below the value, in random register order
  task automatic draw_thresholds(int value, int reached, int highest, output int thresholds [7]);
    int order [7];
    for (int index = 0; index < 7; index++)
      order[index] = index;
    for (int index = 6; index > 0; index--) begin
      int other = pick(sequence_random, 0, index);
      int keep = order[index];
      order[index] = order[other];
      order[other] = keep;
    end
    for (int index = 0; index < 7; index++)
      if (index < reached)
        thresholds[order[index]] = index == 0 || chance(sequence_random, 30) ? value : pick(sequence_random, 0, value);
      else
        thresholds[order[index]] = index == reached && chance(sequence_random, 50) ? value + 1 : pick(sequence_random, value + 1, highest);
  endtask

  function automatic int bin_of(int value, logic [11:0] base);
    int reached = 0;
    for (int index = 0; index < 7; index++)
      if (value >= int'(shadow[int'(base[11:2]) + index]))
        reached++;
    return reached;
  endfunction

  // the cap0 codewords stop after iteration 1 whatever the lookup gives, so the bench can expect the status
  // under any thresholds, table and estimate from the register map
  task automatic lookup_rounds(int rounds);
    int weight_thresholds [7];
    int estimate_thresholds [7];
    int bins_seen [8];
    int weight;
    int estimate;
    int weight_bin;
    int estimate_bin;
    int id;
    logic [63:0] status;
    logic [31:0] word;

    apply_configuration(CAP0);
    burst++;
    send_set(CAP0);
    drain();
    for (int index = 0; index < 8; index++)
      bins_seen[index] = 0;

    for (int round = 0; round < rounds; round++) begin
      int index = round % set_size[CAP0];
      status = hd_beat(CAP0, index, HD_BEATS - 1);
      weight = int'(status[24:16]);
      estimate_bin = round % 8;
      estimate = estimate_bin == 7 ? pick(sequence_random, 0, 255) : pick(sequence_random, 0, 254);
      draw_thresholds(estimate, estimate_bin, 255, estimate_thresholds);
      draw_thresholds(weight, pick(sequence_random, 0, 7), 511, weight_thresholds);
      for (int threshold = 0; threshold < 7; threshold++) begin
        write_register(WEIGHT_THRESHOLD + 12'(4 * threshold), 32'(weight_thresholds[threshold]));
        write_register(ESTIMATE_THRESHOLD + 12'(4 * threshold), 32'(estimate_thresholds[threshold]));
      end
      for (int table_word = 0; table_word < 16; table_word++)
        write_register(TABLE + 12'(4 * table_word), next_random(sequence_random));
      estimate_hold = estimate;
      steps(4);

      weight_bin = bin_of(weight, WEIGHT_THRESHOLD);
      estimate_bin = bin_of(estimate, ESTIMATE_THRESHOLD);
      word = shadow[int'(TABLE[11:2]) + 2 * weight_bin + estimate_bin / 4];
      status[11:8] = word[8 * (estimate_bin % 4) + 4 +: 4];
      status[39:32] = 8'(estimate);
      status[42:40] = 3'(weight_bin);
      status[45:43] = 3'(estimate_bin);
      bins_seen[estimate_bin]++;

      id = send(CAP0, index);
      sent_own_status[id] = 1'b1;
      sent_status[id] = status;
      drain();
    end
    for (int index = 0; index < 8; index++)
      if (bins_seen[index] == 0)
        fail($sformatf("bench: estimate bin %0d never looked up", index));
  endtask

  task automatic run_edge16();
    apply_configuration(EDGE16);
    burst++;
    send_set(EDGE16);
    send_set(CLAMP);
    drain();
    apply_configuration(WORKLOAD);
    void'(send(WORKLOAD, 4));
    send_set(EDGE16);
    drain();
    if (done_count != sent_count)
      fail($sformatf("%0d of %0d codewords decoded", done_count, sent_count));
  endtask

  task automatic run_chain();
    int latency = -1;

    apply_configuration(GOVERNOR);
    chain_mode = CHAIN_RANDOM;
    burst++;
    for (int index = 0; index < 7; index++)
      void'(send(GOVERNOR, index));
    wait_status(3, 20000);

    // core reset while the chain carries values and a codeword is decoding
    steps(100);
    core_reset(6, GOVERNOR, 4);
    access_after_core_reset();
    for (int index = 0; index < 7; index++)
      void'(send(GOVERNOR, index));
    drain();

    // a second reset between codewords, with the own values of the last one held
    core_reset(3, GOVERNOR, 4);
    access_after_core_reset();
    for (int index = 0; index < 4; index++)
      void'(send(GOVERNOR, index));
    drain();

    // with no transfer since, the held estimate of 100 must return to 0 with a core reset
    chain_mode = CHAIN_SILENT;
    apply_configuration(WORKLOAD);
    core_reset(3, WORKLOAD, 13);
    access_after_core_reset();
    void'(send(WORKLOAD, 0));
    void'(send(WORKLOAD, 1));
    drain();

    for (int back = 1; back <= 4; back++)
      if (chain_latency_misses[back] == 0)
        latency = back;
    $display("FIGURE chain_cycles %0d", latency);
    if (latency != 2)
      fail($sformatf("chain latency %0d cycles, not 2", latency));
    note($sformatf("chain checked at %0d edges, %0d saturated sums, %0d own depths above the input",
                   chain_checks, chain_saturations, chain_own_wins));
    if (chain_saturations == 0 || chain_own_wins == 0)
      fail("bench: the chain run did not reach saturation and an own depth above the input");
  endtask

  task automatic run_framing();
    int id;
    int expected_errors = 0;

    apply_configuration(WORKLOAD);
    burst++;

    // early, late and missing llr_last, some while the decoder is busy
    void'(send(CLEAN, 0));
    void'(send_beats(CLEAN, 1, CLEAN, 10, 10));
    expected_errors++;
    void'(send(CLEAN, 2));
    void'(send_beats(WORKLOAD, 0, WORKLOAD, LLR_BEATS - 1, -1));
    push_frame(-1, WORKLOAD, 0, 1, 0);
    expected_errors++;
    void'(send(WORKLOAD, 1));
    void'(send_beats(CLEAN, 3, CLEAN, LLR_BEATS - 1, -1));
    expected_errors++;
    void'(send(WORKLOAD, 2));
    void'(send(WORKLOAD, 3));
    void'(send_beats(WORKLOAD, 5, WORKLOAD, 0, 0));
    expected_errors++;
    void'(send(WORKLOAD, 6));
    void'(send_beats(WORKLOAD, 7, WORKLOAD, 22, 22));
    expected_errors++;
    void'(send(CLEAN, 1));
    drain();
    if (framing_count != expected_errors || done_count != 6)
      fail($sformatf("bench: %0d framing errors and %0d codewords modelled, %0d and 6 planned",
                     framing_count, done_count, expected_errors));
    expect_read(FRAMING_ERRORS, 32'(expected_errors));
    expect_read(CODEWORDS, 32'(done_count));

    // clear with no strobe, then a missing llr_last whose next codeword is discarded
    write_register(FRAMING_ERRORS, 32'hFFFF_FFFF, 4'h0);
    steps(6);
    expect_read(FRAMING_ERRORS, 32'h0);
    void'(send_beats(CLEAN, 0, CLEAN, LLR_BEATS - 1, -1));
    void'(send(CLEAN, 1));
    void'(send(CLEAN, 2));
    drain();
    expect_read(FRAMING_ERRORS, 32'h1);

    // core reset in mid-load, while the equalizer keeps sending
    void'(send(WORKLOAD, 8));
    id = send(WORKLOAD, 10);
    void'(send(CLEAN, 3));
    void'(send(WORKLOAD, 11));
    wait_framed(id - 1, 3000);
    wait_beats_accepted(9);
    core_reset(5, WORKLOAD, 13);
    access_after_core_reset();
    drain();
    expect_read(FRAMING_ERRORS, 32'h0);
    if (sent_outcome[id - 1] != LOST || sent_outcome[id] != SENT || sent_outcome[id + 1] != DONE
        || sent_outcome[id + 2] != DONE)
      fail("bench: the mid-load reset did not discard exactly the codeword in load");
    note($sformatf("framing: %0d codewords decoded, %0d dropped by framing, %0d lost to the reset, %0d beats discarded",
                   done_count, dropped_codewords, lost_count, discarded_beats));
  endtask

  task automatic run_backpressure();
    llr_mode = OFFER_RANDOM;
    hd_mode = HD_RANDOM;
    apply_configuration(WORKLOAD);
    burst++;
    for (int round = 0; round < 2; round++) begin
      for (int index = round; index < set_size[WORKLOAD]; index += 3 + round)
        void'(send(WORKLOAD, index));
      void'(send(CLEAN, round));
      void'(send(CLEAN, round + 2));
    end
    wait_until_drained(200000);
    hd_mode = HD_FORCED;
    hd_ready = 1'b1;
    note($sformatf("longest llr_ready low stretch with a slot free: %0d cycles", ready_low_longest));
    if (done_count != sent_count)
      fail($sformatf("%0d of %0d codewords decoded", done_count, sent_count));
  endtask

  // core reset scenarios
  task automatic run_reset_core();
    int id;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int lost_before;

    // table words of estimate bins 4 to 7, which no codeword here reaches, must survive every core reset
    apply_configuration(WORKLOAD);
    for (int word = 0; word < 8; word++)
      write_register(TABLE + 12'(8 * word + 4), 32'h5A00_0000 | 32'(word * 32'h0101_0101));
    burst++;

    // mid-load, with one codeword decoding and the next loading
    void'(send(WORKLOAD, 0));
    id = send(WORKLOAD, 1);
    void'(send(WORKLOAD, 2));
    wait_framed(id, 3000);
    wait_beats_accepted(9);
    lost_before = lost_count;
    core_reset(5, WORKLOAD, 13);
    access_after_core_reset();
    expect_lost(lost_before, "mid-load");
    void'(send(CLEAN, 0));
    void'(send(WORKLOAD, 3));
    drain();

    // mid-decode, nothing loading
    id = send(WORKLOAD, 4);
    wait_framed(id, 3000);
    steps(200);
    lost_before = lost_count;
    core_reset(4, WORKLOAD, 13);
    access_after_core_reset();
    expect_lost(lost_before, "mid-decode");
    void'(send(CLEAN, 1));
    void'(send(WORKLOAD, 5));
    drain();

    // mid-readout, flowing and then stalled by hd_ready with the decoder waiting
    id = send(WORKLOAD, 6);
    void'(send(WORKLOAD, 7));
    wait_readout(id, 10);
    lost_before = lost_count;
    core_reset(4, WORKLOAD, 13);
    access_after_core_reset();
    expect_lost(lost_before, "mid-readout");
    void'(send(CLEAN, 2));
    id = send(WORKLOAD, 8);
    wait_readout(id, 5);
    hd_ready = 1'b0;
    steps(60);
    lost_before = lost_count;
    core_reset(4, WORKLOAD, 13);
    hd_ready = 1'b1;
    access_after_core_reset();
    expect_lost(lost_before, "stalled readout");
    void'(send(CLEAN, 3));
    void'(send(WORKLOAD, 9));
    drain();

    // every unit idle, with AXI-domain accesses going on during the reset
    steps(50);
    fork
      core_reset(20, WORKLOAD, 13);
      begin
        steps(4);
        check_register(TABLE + 12'h3C);
        write_register(TABLE + 12'h1C, 32'h1357_9BDF);
      end
    join
    access_after_core_reset();
    void'(send(CLEAN, 0));
    void'(send(CLEAN, 1));
    void'(send(WORKLOAD, 10));
    drain();

    // egress and ingress idle while the decoder works
    id = send(WORKLOAD, 11);
    void'(send(WORKLOAD, 12));
    wait_status(id, 5000);
    steps(5);
    lost_before = lost_count;
    core_reset(3, WORKLOAD, 13);
    access_after_core_reset();
    expect_lost(lost_before, "decoder-only");
    void'(send(CLEAN, 2));
    void'(send(CLEAN, 3));
    drain();

    // a counter read held across the reset, with AXI-domain writes going on
    void'(send(WORKLOAD, 13));
    void'(send(WORKLOAD, 14));
    drain();
    fork
      begin
        core_reset_assert();
        steps(5);
        core_reset_release();
      end
      begin
        steps(3);
        axi_read(CODEWORDS, data, response, done);
        if (!done || response !== OKAY)
          fail("the counter read held across the core reset did not complete with OKAY");
        note($sformatf("counter read held across a core reset: address transfer at k + %0d, m + %0d",
                       ar_fire_cycle - core_low_edge, ar_fire_cycle - core_high_edge));
      end
      begin
        steps(2);
        for (int index = 0; index < 4; index++)
          write_register(TABLE + 12'(8 * index + 4), 32'hC300_0000 | 32'(index));
      end
    join
    wait_core_running();
    void'(send(CLEAN, 0));
    void'(send(CLEAN, 1));
    drain();

    // a counter clear held across the reset, with AXI-domain reads going on
    fork
      begin
        core_reset_assert();
        steps(5);
        core_reset_release();
      end
      begin
        steps(3);
        axi_write(FRAMING_ERRORS, 32'h0, 4'hF, response, done);
        if (!done || response !== OKAY)
          fail("the counter clear held across the core reset did not complete with OKAY");
        note($sformatf("counter clear held across a core reset: address transfer at k + %0d, m + %0d",
                       aw_fire_cycle - core_low_edge, aw_fire_cycle - core_high_edge));
      end
      begin
        steps(2);
        for (int index = 0; index < 4; index++)
          check_register(TABLE + 12'(8 * index + 4));
      end
    join
    wait_core_running();
    void'(send(WORKLOAD, 15));
    void'(send(WORKLOAD, 17));
    drain();
    check_all_registers();
    note($sformatf("core resets %0d, codewords decoded %0d, lost %0d", core_resets - 1, done_count, lost_count));
  endtask

  task automatic expect_lost(int earlier, string scenario);
    if (lost_count == earlier)
      fail({"bench: the ", scenario, " reset lost no codeword"});
  endtask

  task automatic wait_readout(int id, int beat);
    int start = cycle;
    while (!(sent_first_edge[id] >= 0 && expect_queue.size() > 0 && expect_queue[0] == id && expect_beat >= beat)
           && cycle - start < 10000)
      step();
    if (cycle - start >= 10000)
      fail("bench: the readout did not reach the planned beat");
  endtask

  // accesses in the first cycle after a core reset
  task automatic access_after_core_reset();
    int end_edge = core_high_edge + 3;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    fork
      begin
        int first = 0;
        step();
        if (llr_accept_cycle == end_edge + 1)
          first = 1;
        step();
        if (first == 0 && llr_accept_cycle == end_edge + 2)
          first = 2;
        if (first == 0)
          fail("the LLR beat offered in the first cycle after the core reset was not accepted within a cycle");
        else
          note($sformatf("first LLR beat after the core reset accepted at m + %0d", 3 + first));
      end
      begin
        axi_read(CODEWORDS, data, response, done);
        if (!done || response !== OKAY || ar_fire_cycle > end_edge + 6)
          fail("the counter read offered in the first cycle after the core reset was late or failed");
      end
      begin
        axi_write(TABLE + 12'h3C, 32'h0808_0808, 4'hF, response, done);
        if (!done || response !== OKAY || aw_fire_cycle > end_edge + 6)
          fail("the write offered in the first cycle after the core reset was late or failed");
      end
    join
  endtask

  task automatic run_reset_axi();
    int id;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int count_before;

    // a loaded cap-1 configuration must give way to the reset values
    apply_configuration(CAP1);
    burst++;
    void'(send(CAP1, 0));
    void'(send(CAP1, 1));
    drain();

    // write transfer done, response held back by s_axi_bready
    fork
      axi_write(TABLE + 12'h4, 32'h1234_5678, 4'hF, response, done, 50);
      begin
        wait (aw_fire_axi > 0 && b_fire_axi < aw_fire_axi);
        steps(6);
        axi_reset_assert();
        steps(4);
        axi_reset_release();
      end
    join
    if (done)
      fail("the write in progress got a response across the AXI reset");
    wait_axi_running();
    check_responses_cleared();
    access_after_axi_reset();
    check_all_registers();

    // decoding goes on with the reset values, through a reset with a read request pending
    for (int index = 0; index < 8; index++)
      write_register(TABLE + 12'(8 * index + 4), 32'hA5C3_0000 | 32'(index));
    for (int index = 0; index < 12; index++)
      void'(send(WORKLOAD, index));
    id = sent_count - 6;
    wait_framed(id, 8000);
    fork
      axi_read(TABLE + 12'h4, data, response, done);
      begin
        axi_reset_assert();
        steps(8);
        axi_reset_release();
      end
    join
    wait_axi_running();
    access_after_axi_reset();
    for (int index = 0; index < 16; index++)
      expect_read(TABLE + 12'(4 * index), 32'h0808_0808);
    for (int index = 0; index < 12; index++)
      void'(send(WORKLOAD, 12 + index));
    drain();

    // counters survive an AXI reset
    count_before = counter_low[0];
    axi_reset_assert();
    steps(3);
    axi_reset_release();
    wait_axi_running();
    expect_read(CODEWORDS, 32'(count_before));
    void'(send(CLEAN, 0));
    drain();
    expect_read(CODEWORDS, 32'(count_before + 1));
    if (done_count != sent_count)
      fail($sformatf("%0d of %0d codewords decoded", done_count, sent_count));
  endtask

  // response fields read 0 from an AXI reset until the first response
  task automatic check_responses_cleared();
    if (s_axi_rdata !== 32'd0 || s_axi_rresp !== 2'b00 || s_axi_bresp !== 2'b00)
      fail($sformatf("response fields after the AXI reset: rdata %h rresp %0d bresp %0d", s_axi_rdata, s_axi_rresp, s_axi_bresp));
  endtask

  // accesses in the first cycle after an AXI reset
  task automatic access_after_axi_reset();
    int end_edge = axi_high_edge + 2;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    fork
      begin
        axi_write(WEIGHT_THRESHOLD + 12'h8, 32'h0000_0010, 4'hF, response, done);
        if (!done || aw_fire_axi != end_edge + 2)
          fail("the write offered in the first cycle after the AXI reset was not accepted in the next");
      end
      begin
        axi_read(ESTIMATE_THRESHOLD, data, response, done);
        if (!done || ar_fire_axi != end_edge + 2)
          fail("the read offered in the first cycle after the AXI reset was not accepted in the next");
      end
    join
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    logic [11:0] unmapped [20] = '{12'h004, 12'h008, 12'h00C, 12'h02C, 12'h04C, 12'h050, 12'h07C,
                                   12'h090, 12'h0FC, 12'h140, 12'h200, 12'h800, 12'hFF0, 12'hFFC,
                                   12'h001, 12'h002, 12'h003, 12'h013, 12'h032, 12'h13F};

    // reset values
    check_all_registers();

    // unmapped offsets
    foreach (unmapped[index]) begin
      expect_read(unmapped[index], 32'h0, SLVERR);
      expect_write_response(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    check_all_registers();

    // read-back and byte strobes
    for (int word = 0; word < 1024; word++)
      if (writable[word]) begin
        write_register(12'(word * 4), next_random(sequence_random));
        check_register(12'(word * 4));
        write_register(12'(word * 4), next_random(sequence_random), 4'(pick(sequence_random, 0, 15)));
        check_register(12'(word * 4));
      end
    for (int strobe = 0; strobe < 16; strobe++) begin
      write_register(TABLE + 12'h8, next_random(sequence_random), 4'(strobe));
      check_register(TABLE + 12'h8);
    end

    // responses held back by the master
    axi_write(TABLE, 32'hC0DE_0001, 4'hF, response, done, 5);
    axi_read(TABLE, data, response, done, 7);

    // address and data apart: neither ready may rise until both are offered
    s_axi_awaddr = TABLE + 12'h10;
    s_axi_awvalid = 1'b1;
    steps(8);
    if (aw_fire_axi > axi_cycle - 4)
      fail("write accepted with its address alone");
    axi_write(TABLE + 12'h10, 32'h0102_0304, 4'hF, response, done);
    s_axi_wdata = 32'hDEAD_BEEF;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    steps(8);
    if (aw_fire_axi > axi_cycle - 4)
      fail("write accepted with its data alone");
    axi_write(TABLE + 12'h14, 32'h0506_0708, 4'hF, response, done);
    check_register(TABLE + 12'h10);
    check_register(TABLE + 12'h14);

    // address and data parked on each register with both valids low write nothing
    for (int word = 0; word < 1024; word++)
      if (writable[word]) begin
        s_axi_awaddr = 12'(word * 4 + pick(sequence_random, 0, 3));
        s_axi_wdata = ~shadow[word];
        s_axi_wstrb = 4'hF;
        steps(4);
      end
    check_all_registers();

    // read and write of one register at one edge, then of two registers
    same_edge_access(TABLE + 12'h18, TABLE + 12'h18, 32'h1111_2222);
    check_register(TABLE + 12'h18);
    same_edge_access(TABLE + 12'h1C, CONTROL, 32'h3333_4444);
    same_edge_access(CONTROL, CONTROL, 32'h0000_0003);
    check_register(CONTROL);

    // restore, then count
    apply_configuration(WORKLOAD);
    axi_counters();
  endtask

  task automatic same_edge_access(logic [11:0] write_address, logic [11:0] read_address, logic [31:0] data);
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_done;
    bit read_done;
    axi_align();
    fork
      axi_write(write_address, data, 4'hF, write_response, write_done);
      axi_read(read_address, read_data, read_response, read_done);
    join
    if (!write_done || !read_done || aw_fire_axi != ar_fire_axi)
      fail($sformatf("write of %03h and read of %03h offered together did not complete at one edge",
                     write_address, read_address));
  endtask

  // counters under traffic
  task automatic axi_counters();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int id;
    bit reading = 1'b1;

    for (int index = 0; index < 4; index++)
      expect_read(CODEWORDS + 12'(4 * index), 32'h0);
    fork
      begin
        for (int index = 0; index < 12; index++)
          void'(send(WORKLOAD, index));
        void'(send_beats(CLEAN, 0, CLEAN, 5, 5));
        void'(send(CLEAN, 1));
        drain();
        reading = 1'b0;
      end
      begin
        int round = 0;
        while (reading) begin
          axi_read(CODEWORDS + 12'(4 * (round % 4)), data, response, done);
          if (round % 37 == 36)
            write_register(CODEWORDS + 12'(4 * ((round / 37) % 4)), 32'h0, 4'(round));
          round++;
        end
      end
    join

    // exact counts after a quiet spell
    for (int index = 0; index < 4; index++)
      if (counter_low[index] != counter_high[index])
        note($sformatf("counter %0d within %0d to %0d", index, counter_low[index], counter_high[index]));
    for (int index = 0; index < 4; index++)
      write_register(CODEWORDS + 12'(4 * index), 32'h0, 4'hF);
    steps(8);
    for (int index = 0; index < 4; index++)
      expect_read(CODEWORDS + 12'(4 * index), 32'h0);

    // status beats around counter reads and clears
    for (int offset = -2; offset <= 3; offset++) begin
      counter_edge(offset, 1'b0);
      counter_edge(offset, 1'b1);
    end
    for (int index = 0; index < 4; index++)
      check_register(CODEWORDS + 12'(4 * index));

    // offsets off the grid in the counter range neither read nor clear
    for (int offset = 12'h081; offset <= 12'h08F; offset++)
      if (offset % 4 != 0) begin
        expect_read(12'(offset), 32'h0, SLVERR);
        expect_write_response(12'(offset), 32'h0, 4'hF, SLVERR);
      end
    for (int index = 0; index < 4; index++)
      check_register(CODEWORDS + 12'(4 * index));
    if (counter_low[0] == 0 || counter_high[2] == 0)
      fail("bench: the counters did not count");
  endtask

  // status beat at a chosen offset from a counter access
  task automatic counter_edge(int offset, bit clear);
    int id;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int target;
    int start;

    // single beats until the status beat waits
    hd_ready = 1'b0;
    id = send(WORKLOAD, 13);
    wait_framed(id, 3000);
    start = cycle;
    while (cycle - start < 5000) begin
      hd_ready = hd_valid === 1'b1 && expect_beat < HD_BEATS - 1;
      if (hd_valid === 1'b1 && expect_beat == HD_BEATS - 1)
        break;
      step();
    end

    axi_align();
    target = cycle + 4;
    fork
      if (clear)
        axi_write(CODEWORDS + 12'(4 * pick(sequence_random, 0, 3)), 32'h0, 4'hF, response, done);
      else
        axi_read(CODEWORDS + 12'(4 * pick(sequence_random, 0, 3)), data, response, done);
      begin
        while (cycle < target + offset - 1)
          step();
        hd_ready = 1'b1;
      end
    join
    steps(4);
    if ((clear ? aw_fire_cycle : ar_fire_cycle) != target)
      fail("bench: the counter access did not land at the planned edge");
    if (status_accept_cycle != target + offset)
      fail("bench: the status beat did not land at the planned edge");
    for (int index = 0; index < 4; index++)
      check_register(CODEWORDS + 12'(4 * index));
  endtask

  // end of run
  function automatic void finish_run();
    $display("%s: %0d cycles, %0d codewords sent, %0d decoded and checked, %0d lost to resets, %0d dropped by framing, %0d AXI accesses",
             test_name, cycle, sent_count, done_count, lost_count, dropped_codewords, axi_accesses);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d codewords expected but not output", expect_queue.size()));
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", failures);
    end
  endfunction

  // one process for each run, which keeps each generated function small
  bit started = 1'b0;
  bit run_over = 1'b0;

  initial begin : workload_run
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      run_over = 1'b1;
    end
  end

  initial begin : governor_run
    wait (started);
    if (test_name == "governor") begin
      run_governor();
      run_over = 1'b1;
    end
  end

  initial begin : edge16_run
    wait (started);
    if (test_name == "edge16") begin
      run_edge16();
      run_over = 1'b1;
    end
  end

  initial begin : chain_run
    wait (started);
    if (test_name == "chain") begin
      run_chain();
      run_over = 1'b1;
    end
  end

  initial begin : framing_run
    wait (started);
    if (test_name == "framing") begin
      run_framing();
      run_over = 1'b1;
    end
  end

  initial begin : backpressure_run
    wait (started);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_over = 1'b1;
    end
  end

  initial begin : reset_core_run
    wait (started);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_over = 1'b1;
    end
  end

  initial begin : reset_axi_run
    wait (started);
    if (test_name == "reset_axi") begin
      run_reset_axi();
      run_over = 1'b1;
    end
  end

  initial begin : axi_run
    wait (started);
    if (test_name == "axi") begin
      run_axi();
      run_over = 1'b1;
    end
  end

  initial begin : watchdog
    wait (watchdog_cycles > 0);
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
    ending = 1'b1;
    finish_run();
  end

  initial begin : sequencer
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    sequence_random = 32'h9E37_79B9 ^ (seed * 32'h0001_0001);
    llr_random = 32'h85EB_CA6B ^ (seed * 32'h0100_0193);
    hd_random = 32'hC2B2_AE35 ^ (seed * 32'h0001_0193);
    chain_random = 32'h27D4_EB2F ^ (seed * 32'h0101_0101);
    for (int index = 1; index <= 4; index++)
      chain_latency_misses[index] = 0;
    for (int index = 0; index < HISTORY; index++) begin
      chain_valid_history[index] = 1'b0;
      chain_estimate_history[index] = '0;
      chain_depth_history[index] = '0;
      chain_iterations_history[index] = '0;
      own_depth_history[index] = '0;
      own_iterations_history[index] = '0;
    end
    discard_history[0] = 1'b1;
    discard_history[1] = 1'b1;

    case (test_name)
      "workload": watchdog_cycles = 60000;
      "governor": watchdog_cycles = 40000;
      "edge16": watchdog_cycles = 10000;
      "chain": watchdog_cycles = 20000;
      "framing": watchdog_cycles = 30000;
      "backpressure": watchdog_cycles = 120000;
      "reset_core": watchdog_cycles = 40000;
      "reset_axi": watchdog_cycles = 40000;
      "axi": watchdog_cycles = 30000;
      default: begin
        watchdog_cycles = 1000;
        fail({"unknown test ", test_name});
      end
    endcase

    shadow_setup();
    load_vectors();
    power_on_reset();
    started = failures == 0;
    if (started)
      wait (run_over);
    steps(20);
    ending = 1'b1;
    finish_run();
  end

endmodule
