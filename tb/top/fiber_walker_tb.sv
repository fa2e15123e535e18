`timescale 1ns / 1ps

module fiber_walker_tb;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_TASKS_DONE = 12'h018;
  localparam logic [11:0] REG_TASKS_RESERVED = 12'h01C;
  localparam logic [11:0] REG_TUPLES_OUT = 12'h020;
  localparam logic [11:0] REG_CACHE_MISSES = 12'h024;
  localparam logic [11:0] REG_CACHE_LOOKUPS = 12'h028;
  localparam logic [11:0] REG_BEATS_DROPPED = 12'h02C;
  localparam logic [11:0] REG_LEVEL_BASE = 12'h100;
  localparam logic [11:0] REG_LANE = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h4657_0100;

  localparam int IRQ_TASK_DONE = 0;
  localparam int IRQ_RESERVED_TASK = 1;
  localparam int IRQ_READ_ERROR = 2;
  localparam int IRQ_INVALIDATE_DONE = 3;
  localparam int IRQ_FRAMING = 4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int MAX_TASKS = 2048;
  localparam int MAX_SLOTS = 65536;
  localparam int LOG_DEPTH = 4096;

  localparam int IDLE = 0;
  localparam int SENT = 1;
  localparam int DONE = 2;
  localparam int LOST = 3;

  // clocks
  real period_ns = 1.176;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_noc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  // ports
  logic         task_tvalid = 1'b0;
  logic         task_tready;
  logic [127:0] task_tdata = '0;
  logic         task_tlast = 1'b0;
  logic         tuple_tvalid;
  logic         tuple_tready = 1'b0;
  logic [383:0] tuple_tdata;
  logic         mem_arvalid;
  logic         mem_arready;
  logic [1:0]   mem_arid;
  logic [39:0]  mem_araddr;
  logic [7:0]   mem_arlen;
  logic [2:0]   mem_arsize;
  logic [1:0]   mem_arburst;
  logic         mem_rvalid;
  logic         mem_rready;
  logic [1:0]   mem_rid;
  logic [255:0] mem_rdata;
  logic [1:0]   mem_rresp;
  logic         mem_rlast;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b0;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b0;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;
  logic         noc_in_valid;
  logic [511:0] noc_in_data;
  logic         noc_out_valid;
  logic [511:0] noc_out_data;
  logic [17:0]  scan_out;

  // test state
  string  test_name = "workload";
  int     errors = 0;
  int     seed = 1;
  int unsigned rng_state = 32'h2545_f491;
  bit     union_enabled = 0;
  longint core_cycle = 0;
  longint cfg_cycle = 0;
  int     tuple_ready_percent = 100;
  int     task_gap = 0;
  bit     trace = 0;

  // reset synchronizer models, two stages each
  logic   core_sync1 = 1'b0;
  logic   core_sync2 = 1'b0;
  int     core_sync_edges = 0;
  bit     core_in_reset = 1'b1;
  bit     core_judge = 1'b0;
  int     core_resets = 0;
  longint core_reset_end_cycle = -1;
  realtime core_reset_end_time = 0;
  realtime core_monitor_time = -1;
  logic   cfg_sync1 = 1'b0;
  logic   cfg_sync2 = 1'b0;
  int     cfg_sync_edges = 0;
  bit     cfg_in_reset = 1'b1;
  bit     cfg_judge = 1'b0;
  int     cfg_resets = 0;
  longint cfg_reset_end_cycle = -1;

  // task table
  logic [127:0] desc0 [MAX_TASKS];
  logic [127:0] desc1 [MAX_TASKS];
  int     exp_first [MAX_TASKS];
  int     exp_end [MAX_TASKS];
  int     exp_next [MAX_TASKS];
  int     task_state [MAX_TASKS];
  bit     task_reserved [MAX_TASKS];
  logic [31:0] last_position [MAX_TASKS][4];
  logic [31:0] last_coordinate [MAX_TASKS];
  bit     seen_tuple [MAX_TASKS];
  logic [191:0] exp_slot [MAX_SLOTS];
  int     task_count = 0;
  int     slot_count = 0;
  int     tag_owner [256];
  int     reserved_first = 0;
  int     reserved_total = 0;
  int     task_lane [MAX_TASKS];
  logic [63:0] task_walk [MAX_TASKS];

  // case in use
  logic [63:0] meta [8];
  logic [39:0] level_base [36];
  logic [127:0] case_beats [512];
  logic [191:0] case_slots [16384];
  logic [63:0] case_walks [256];

  // port-side models of the counters and interrupt status
  longint raw_done = 0;
  longint raw_tuples = 0;
  longint done_base = 0;
  longint tuples_base = 0;
  int     reserved_model = 0;
  int     dropped_model = 0;
  int     misses_base = 0;
  logic [4:0] irq_model = '0;
  logic [4:0] irq_enable_model = '0;
  longint log_done [LOG_DEPTH];
  longint log_tuples [LOG_DEPTH];
  bit     pending_valid = 0;
  logic [127:0] pending_beat = '0;

  // throughput of the tuple port
  longint beats_out = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  longint slots_in_window = 0;
  int     max_tuples_per_beat = 0;
  longint last_done_cycle = -10;
  longint last_tuple_cycle = -10;
  int     done_pairs = 0;
  int     done_same_cycle = 0;
  int     tuple_pairs = 0;
  int     two_tuple_beats = 0;

  // handshake records used by the reset tests
  longint task_beats_taken = 0;
  int     first_cycle_beats = 0;
  longint last_cfg_ar_handshake = -1;
  longint last_cfg_w_edge = -1;
  longint last_cfg_b_edge = -1;

  fiber_walker dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .clk_noc       (clk_noc),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .task_tvalid   (task_tvalid),
    .task_tready   (task_tready),
    .task_tdata    (task_tdata),
    .task_tlast    (task_tlast),
    .tuple_tvalid  (tuple_tvalid),
    .tuple_tready  (tuple_tready),
    .tuple_tdata   (tuple_tdata),
    .mem_arvalid   (mem_arvalid),
    .mem_arready   (mem_arready),
    .mem_arid      (mem_arid),
    .mem_araddr    (mem_araddr),
    .mem_arlen     (mem_arlen),
    .mem_arsize    (mem_arsize),
    .mem_arburst   (mem_arburst),
    .mem_rvalid    (mem_rvalid),
    .mem_rready    (mem_rready),
    .mem_rid       (mem_rid),
    .mem_rdata     (mem_rdata),
    .mem_rresp     (mem_rresp),
    .mem_rlast     (mem_rlast),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (cfg_araddr),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_irq       (cfg_irq),
    .noc_in_valid  (noc_in_valid),
    .noc_in_data   (noc_in_data),
    .noc_out_valid (noc_out_valid),
    .noc_out_data  (noc_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (18'd0),
    .scan_out      (scan_out)
  );

  axi_read_memory u_memory (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .arvalid (mem_arvalid),
    .arready (mem_arready),
    .arid    (mem_arid),
    .araddr  (mem_araddr),
    .arlen   (mem_arlen),
    .arsize  (mem_arsize),
    .arburst (mem_arburst),
    .rvalid  (mem_rvalid),
    .rready  (mem_rready),
    .rid     (mem_rid),
    .rdata   (mem_rdata),
    .rresp   (mem_rresp),
    .rlast   (mem_rlast)
  );

  noc_traffic u_noc (
    .clk       (clk_noc),
    .in_valid  (noc_in_valid),
    .in_data   (noc_in_data),
    .out_valid (noc_out_valid),
    .out_data  (noc_out_data)
  );

  // clk_cfg toggles on every rising edge of clk_core, so its rising edges fall on every second one
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #0.313;
    forever #0.5 clk_noc = ~clk_noc;
  end

  // common tasks
  function automatic int unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return limit <= 0 ? 0 : int'(next_random() % limit);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %0t %s", $realtime, message);
  endtask

  function automatic int total_errors();
    return errors + u_memory.errors + u_noc.errors;
  endfunction

  task automatic finish_run();
    int count;
    count = total_errors();
    $display("run %s: %0d core cycles, %0d reads (at most %0d outstanding), %0d noc flits, %0d errors", test_name, core_cycle,
             u_memory.reads_total, u_memory.max_outstanding, u_noc.flits_in, count);
    if (count != 0) $display("BENCH FAIL %0d errors", count);
    else $display("BENCH PASS");
    $finish;
  endtask

  function automatic bit slot_is_reserved(logic [127:0] beat);
    logic [3:0] opcode;
    logic [3:0] depth;
    opcode = beat[3:0];
    depth = beat[7:4];
    if (!(opcode == 4'd0 || (union_enabled && opcode == 4'd1))) return 1;
    return depth == 0 || depth > 8 || beat[11:8] == 4'd0;
  endfunction

  // Outputs are copied half a core cycle before each edge and the monitors judge the copies, because a
  // monitor that reads a port at the edge can see the value after the edge in Verilator.
  logic         task_tready_s = 1'b0;
  logic         tuple_tvalid_s = 1'b0;
  logic [383:0] tuple_tdata_s = '0;
  logic         mem_arvalid_s = 1'b0;
  logic         mem_rready_s = 1'b0;
  logic         mem_rvalid_s = 1'b0;
  logic [1:0]   mem_rresp_s = '0;
  logic         cfg_awready_s = 1'b0;
  logic         cfg_wready_s = 1'b0;
  logic         cfg_bvalid_s = 1'b0;
  logic [1:0]   cfg_bresp_s = '0;
  logic         cfg_arready_s = 1'b0;
  logic         cfg_rvalid_s = 1'b0;
  logic [31:0]  cfg_rdata_s = '0;
  logic [1:0]   cfg_rresp_s = '0;

  always @(negedge clk_core) begin
    task_tready_s = task_tready;
    tuple_tvalid_s = tuple_tvalid;
    tuple_tdata_s = tuple_tdata;
    mem_arvalid_s = mem_arvalid;
    mem_rready_s = mem_rready;
    mem_rvalid_s = mem_rvalid;
    mem_rresp_s = mem_rresp;
    cfg_awready_s = cfg_awready;
    cfg_wready_s = cfg_wready;
    cfg_bvalid_s = cfg_bvalid;
    cfg_bresp_s = cfg_bresp;
    cfg_arready_s = cfg_arready;
    cfg_rvalid_s = cfg_rvalid;
    cfg_rdata_s = cfg_rdata;
    cfg_rresp_s = cfg_rresp;
  end

  // core edge monitor: the reset model, task framing, the tuple scoreboard and the port rules
  logic         prev_tuple_tvalid = 1'b0;
  logic         prev_tuple_tready = 1'b0;
  logic [383:0] prev_tuple_tdata = '0;

  task automatic core_reset_acts();
    pending_valid = 0;
    for (int index = 0; index < task_count; index++) begin
      if (task_state[index] == SENT) task_state[index] = LOST;
    end
    raw_done = 0;
    raw_tuples = 0;
    done_base = 0;
    tuples_base = 0;
    reserved_model = 0;
    dropped_model = 0;
    misses_base = 0;
    irq_model = '0;
    irq_enable_model = '0;
  endtask

  task automatic descriptor_done(logic [127:0] beat0, logic [127:0] beat1);
    int owner;
    owner = tag_owner[beat1[23:16]];
    if (owner < 0 || desc0[owner] !== beat0 || desc1[owner] !== beat1) begin
      fail($sformatf("descriptor with tag %0d taken that the testbench did not send as one task", beat1[23:16]));
      return;
    end
    if (task_state[owner] == SENT) fail($sformatf("task with tag %0d taken while it is still in flight", beat1[23:16]));
    task_state[owner] = SENT;
    exp_next[owner] = exp_first[owner];
    seen_tuple[owner] = 0;
    if (task_reserved[owner]) begin
      reserved_model++;
      irq_model[IRQ_RESERVED_TASK] = 1'b1;
    end
  endtask

  task automatic take_task_beat(logic [127:0] data, logic last);
    if (!last) begin
      if (pending_valid) begin
        dropped_model++;
        irq_model[IRQ_FRAMING] = 1'b1;
      end
      pending_valid = 1;
      pending_beat = data;
    end else if (pending_valid) begin
      pending_valid = 0;
      descriptor_done(pending_beat, data);
    end else begin
      dropped_model++;
      irq_model[IRQ_FRAMING] = 1'b1;
    end
  endtask

  task automatic take_slot(logic [191:0] slot, int index);
    int owner;
    int position;
    logic [7:0] tag;
    logic [3:0] mask;
    tag = slot[173:166];
    mask = slot[163:160];
    owner = tag_owner[tag];
    if ($isunknown(slot)) begin
      fail($sformatf("slot %0d has unknown bits: %h", index, slot));
      return;
    end
    if (owner < 0 || task_state[owner] != SENT) begin
      fail($sformatf("slot for tag %0d, which has no task in flight: %h", tag, slot));
      return;
    end
    if (exp_next[owner] >= exp_end[owner]) begin
      fail($sformatf("tag %0d: extra slot after the end of the task: %h", tag, slot));
      return;
    end
    if (slot !== exp_slot[exp_next[owner]]) begin
      fail($sformatf("tag %0d slot %0d of the task: got %h, expected %h", tag, exp_next[owner] - exp_first[owner], slot,
                     exp_slot[exp_next[owner]]));
    end

    // order within the task
    if (mask != 4'd0) begin
      if (seen_tuple[owner]) begin
        for (int operand = 0; operand < 4; operand++) begin
          position = 32 + 32 * operand;
          if (mask[operand] && desc1[owner][8 + operand] && slot[position +: 32] <= last_position[owner][operand])
            fail($sformatf("tag %0d: leaf position of operand %0d does not ascend", tag, operand));
        end
        if (desc1[owner][7:4] == 4'd1 && slot[31:0] <= last_coordinate[owner])
          fail($sformatf("tag %0d: coordinate %0d does not ascend", tag, slot[31:0]));
      end
      for (int operand = 0; operand < 4; operand++) begin
        if (mask[operand]) last_position[owner][operand] = slot[32 + 32 * operand +: 32];
      end
      last_coordinate[owner] = slot[31:0];
      seen_tuple[owner] = 1;
      if (last_tuple_cycle == core_cycle - 1) tuple_pairs++;
      last_tuple_cycle = core_cycle;
      raw_tuples++;
    end
    exp_next[owner]++;
    if (slot[165]) begin
      if (mask != 4'd0) fail($sformatf("tag %0d: end slot with a nonzero mask", tag));
      if (exp_next[owner] != exp_end[owner]) fail($sformatf("tag %0d: task ended early", tag));
      task_state[owner] = DONE;
      if (last_done_cycle == core_cycle - 1) done_pairs++;
      if (last_done_cycle == core_cycle) done_same_cycle++;
      last_done_cycle = core_cycle;
      raw_done++;
      irq_model[IRQ_TASK_DONE] = 1'b1;
    end
  endtask

  always @(posedge clk_core) begin
    bit reset_now;
    int tuples;
    core_cycle++;
    core_monitor_time = $realtime;

    // the internal reset seen at this edge is the second stage before the edge
    reset_now = core_sync_edges >= 2 ? !core_sync2 : 1'b1;
    if (core_sync_edges >= 2 && !core_sync2) begin
      if (!core_in_reset || !core_judge) core_resets++;
      core_judge = 1'b1;
    end
    if (trace && core_judge && reset_now != core_in_reset) $display("%0t core reset %0s", $realtime, reset_now ? "active" : "ends");
    if (core_in_reset && !reset_now) begin
      core_reset_end_cycle = core_cycle;
      core_reset_end_time = $realtime;
    end
    core_in_reset = reset_now;
    core_sync2 = core_sync1;
    core_sync1 = rst_core_n;
    core_sync_edges++;

    if (core_judge && core_in_reset) begin
      if (task_tvalid && task_tready_s === 1'b1) begin
        task_beats_taken++;
        fail("task beat taken while the core reset is active");
      end
      if (tuple_tvalid_s !== 1'b0) fail("tuple_tvalid not low while the core reset is active");
      if (mem_arvalid_s !== 1'b0) fail("mem_arvalid not low while the core reset is active");
      if (mem_rready_s !== 1'b0) fail("mem_rready not low while the core reset is active");
      core_reset_acts();
    end

    if (core_judge && !core_in_reset) begin
      if (mem_rready_s !== 1'b1) fail("mem_rready not high out of reset");
      if (mem_rvalid_s && mem_rready_s === 1'b1 && mem_rresp_s != OKAY) irq_model[IRQ_READ_ERROR] = 1'b1;
      if (core_cycle == core_reset_end_cycle && task_tvalid) begin
        first_cycle_beats++;
        if (task_tready_s !== 1'b1) fail("task beat not taken in the first cycle after the core reset");
      end
      if ($isunknown(task_tready_s)) fail("task_tready unknown");
      if ($isunknown(tuple_tvalid_s)) fail("tuple_tvalid unknown");

      // task port
      if (task_tvalid && task_tready_s === 1'b1) begin
        task_beats_taken++;
        if (trace) $display("%0t task beat %h last %b", $realtime, task_tdata, task_tlast);
        take_task_beat(task_tdata, task_tlast);
      end

      // tuple stream rules
      if (prev_tuple_tvalid && !prev_tuple_tready) begin
        if (tuple_tvalid_s !== 1'b1) fail("tuple_tvalid withdrawn before tuple_tready");
        else if (tuple_tdata_s !== prev_tuple_tdata) fail("tuple_tdata changed while waiting for tuple_tready");
      end

      // tuple port
      if (tuple_tvalid_s === 1'b1 && tuple_tready) begin
        if (trace) $display("%0t tuple beat %h", $realtime, tuple_tdata_s);
        tuples = 0;
        if (tuple_tdata_s[164] !== 1'b1) fail($sformatf("beat without a valid slot 0: %h", tuple_tdata_s));
        if (tuple_tdata_s[192 + 164] === 1'b1 && tuple_tdata_s[164] !== 1'b1) fail("slot 1 valid while slot 0 is not");
        if (tuple_tdata_s[164] === 1'b1) begin
          take_slot(tuple_tdata_s[191:0], 0);
          tuples += tuple_tdata_s[163:160] != 4'd0;
        end
        if (tuple_tdata_s[192 + 164] === 1'b1) begin
          take_slot(tuple_tdata_s[383:192], 1);
          tuples += tuple_tdata_s[192 + 160 +: 4] != 4'd0;
        end
        if (tuples > 2) fail("a beat carries more than two tuples");
        if (tuples > max_tuples_per_beat) max_tuples_per_beat = tuples;
        if (tuples == 2) two_tuple_beats++;
        beats_out++;
        if (first_beat_cycle < 0) first_beat_cycle = core_cycle;
        last_beat_cycle = core_cycle;
        slots_in_window += tuples;
      end
    end
    prev_tuple_tvalid = core_judge && !core_in_reset && tuple_tvalid_s === 1'b1;
    prev_tuple_tready = tuple_tready;
    prev_tuple_tdata = tuple_tdata_s;
    log_done[core_cycle % LOG_DEPTH] = raw_done;
    log_tuples[core_cycle % LOG_DEPTH] = raw_tuples;

    tuple_ready_drive();
  end

  task automatic tuple_ready_drive();
    tuple_tready <= random_below(100) < tuple_ready_percent;
  endtask

  // cfg edge monitor: reset model, no handshake in reset, responses never withdrawn or unrequested
  logic       prev_bvalid = 1'b0;
  logic       prev_bready = 1'b0;
  logic [1:0] prev_bresp = '0;
  logic       prev_rvalid = 1'b0;
  logic       prev_rready = 1'b0;
  logic [1:0] prev_rresp = '0;
  logic [31:0] prev_rdata = '0;
  int         reads_open = 0;
  int         writes_addr_open = 0;
  int         writes_data_open = 0;
  longint     cfg_ar_taken = 0;
  realtime    cfg_ar_time = 0;
  bit         cfg_ar_in_core_reset = 0;
  int         first_cycle_reads = 0;
  longint     cfg_aw_taken = 0;
  bit         cfg_aw_in_core_reset = 0;
  int         cfg_aw_core_resets = 0;
  longint     cfg_w_taken = 0;
  int         reads_at_write [$];
  longint     cfg_r_taken = 0;
  longint     cfg_b_taken = 0;
  logic [31:0] cfg_r_data = '0;
  logic [1:0] cfg_r_resp = '0;
  logic [1:0] cfg_b_resp = '0;

  always @(posedge clk_cfg) begin
    bit reset_now;
    cfg_cycle++;
    reset_now = cfg_sync_edges >= 2 ? !cfg_sync2 : 1'b1;
    if (cfg_sync_edges >= 2 && !cfg_sync2) begin
      if (!cfg_in_reset || !cfg_judge) cfg_resets++;
      cfg_judge = 1'b1;
    end
    if (trace && cfg_judge && reset_now != cfg_in_reset) $display("%0t cfg reset %0s", $realtime, reset_now ? "active" : "ends");
    if (cfg_in_reset && !reset_now) cfg_reset_end_cycle = cfg_cycle;
    cfg_in_reset = reset_now;
    cfg_sync2 = cfg_sync1;
    cfg_sync1 = rst_cfg_n;
    cfg_sync_edges++;

    if (cfg_judge && cfg_in_reset) begin
      if (cfg_arvalid && cfg_arready_s === 1'b1) fail("cfg read address taken while the cfg reset is active");
      if (cfg_awvalid && cfg_awready_s === 1'b1) fail("cfg write address taken while the cfg reset is active");
      if (cfg_wvalid && cfg_wready_s === 1'b1) fail("cfg write data taken while the cfg reset is active");
      if (cfg_bvalid_s !== 1'b0) fail("cfg_bvalid not low while the cfg reset is active");
      if (cfg_rvalid_s !== 1'b0) fail("cfg_rvalid not low while the cfg reset is active");
      reads_open = 0;
      writes_addr_open = 0;
      writes_data_open = 0;
    end

    if (cfg_judge && !cfg_in_reset) begin
      if (cfg_cycle == cfg_reset_end_cycle && cfg_arvalid && !cfg_awvalid) begin
        first_cycle_reads++;
        if (cfg_arready_s !== 1'b1) fail("cfg read address not taken in the first cycle after the cfg reset");
      end
      if (cfg_cycle == cfg_reset_end_cycle && cfg_awvalid && cfg_wvalid && !(cfg_awready_s === 1'b1 && cfg_wready_s === 1'b1))
        fail("cfg write not taken in the first cycle after the cfg reset");
      if ($isunknown({cfg_arready_s, cfg_awready_s, cfg_wready_s, cfg_bvalid_s, cfg_rvalid_s})) fail("cfg handshake signal unknown");
      if (prev_bvalid && !prev_bready && (cfg_bvalid_s !== 1'b1 || cfg_bresp_s !== prev_bresp))
        fail("cfg write response withdrawn or changed before cfg_bready");
      if (prev_rvalid && !prev_rready && (cfg_rvalid_s !== 1'b1 || cfg_rresp_s !== prev_rresp || cfg_rdata_s !== prev_rdata))
        fail("cfg read response withdrawn or changed before cfg_rready");
      if (trace && cfg_arvalid && cfg_arready_s === 1'b1) $display("%0t cfg read address %h", $realtime, cfg_araddr);
      if (trace && cfg_rvalid_s === 1'b1 && cfg_rready) $display("%0t cfg read data %h response %b", $realtime, cfg_rdata_s, cfg_rresp_s);
      if (trace && cfg_awvalid && cfg_awready_s === 1'b1) $display("%0t cfg write address %h", $realtime, cfg_awaddr);
      if (trace && cfg_wvalid && cfg_wready_s === 1'b1) $display("%0t cfg write data %h", $realtime, cfg_wdata);
      if (trace && cfg_bvalid_s === 1'b1 && cfg_bready) $display("%0t cfg write response %b", $realtime, cfg_bresp_s);

      // the core monitor may or may not have run at this edge yet
      if (cfg_arvalid && cfg_arready_s === 1'b1) begin
        cfg_ar_taken++;
        reads_open++;
        last_cfg_ar_handshake = cfg_cycle;
        cfg_ar_time = $realtime;
        cfg_ar_in_core_reset = core_monitor_time == $realtime ? core_in_reset : core_sync_edges < 2 || !core_sync2;
      end
      if (cfg_awvalid && cfg_awready_s === 1'b1) begin
        cfg_aw_taken++;
        writes_addr_open++;
        cfg_aw_in_core_reset = core_monitor_time == $realtime ? core_in_reset : core_sync_edges < 2 || !core_sync2;
        cfg_aw_core_resets = core_resets;
      end
      if (cfg_wvalid && cfg_wready_s === 1'b1) begin
        cfg_w_taken++;
        writes_data_open++;
        last_cfg_w_edge = core_cycle;
        reads_at_write.delete();
        for (int id = 0; id < 4; id++) begin
          if (u_memory.busy[id]) reads_at_write.push_back(u_memory.read_number[id]);
        end
      end
      if (cfg_rvalid_s === 1'b1 && cfg_rready) begin
        cfg_r_taken++;
        cfg_r_data = cfg_rdata_s;
        cfg_r_resp = cfg_rresp_s;
        if (reads_open == 0) fail("cfg read response without an open read");
        else reads_open--;
      end
      if (cfg_bvalid_s === 1'b1 && cfg_bready) begin
        cfg_b_taken++;
        cfg_b_resp = cfg_bresp_s;
        last_cfg_b_edge = core_cycle;
        if (writes_addr_open == 0 || writes_data_open == 0) fail("cfg write response without an open write");
        else begin
          writes_addr_open--;
          writes_data_open--;
        end
      end
    end
    prev_bvalid = cfg_judge && !cfg_in_reset && cfg_bvalid_s === 1'b1;
    prev_bready = cfg_bready;
    prev_bresp = cfg_bresp_s;
    prev_rvalid = cfg_judge && !cfg_in_reset && cfg_rvalid_s === 1'b1;
    prev_rready = cfg_rready;
    prev_rresp = cfg_rresp_s;
    prev_rdata = cfg_rdata_s;
  end

  // AXI4-Lite manager
  int cfg_wait_limit = 4000;

  int cfg_address_wait = 0;

  task automatic cfg_read_bus(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                              output bit dropped, input bit hold_ready, input int hold_cycles);
    int waited;
    int start_resets;
    longint addresses;
    longint responses;
    dropped = 0;
    data = '0;
    response = 2'bxx;
    addresses = cfg_ar_taken;
    responses = cfg_r_taken;
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    cfg_rready = !hold_ready;
    waited = 0;
    do begin
      cfg_step();
      waited++;
      if (waited > cfg_wait_limit) begin
        fail($sformatf("cfg read of %h: no cfg_arready", address));
        cfg_arvalid = 1'b0;
        dropped = 1;
        return;
      end
    end while (cfg_ar_taken == addresses);
    cfg_address_wait = waited;
    start_resets = cfg_resets;
    cfg_arvalid = 1'b0;
    waited = 0;
    while (cfg_r_taken == responses) begin
      if (cfg_resets != start_resets) begin
        dropped = 1;
        cfg_rready = 1'b0;
        return;
      end
      if (hold_ready && waited == hold_cycles) cfg_rready = 1'b1;
      if (waited > cfg_wait_limit + hold_cycles) begin
        fail($sformatf("cfg read of %h: no response", address));
        dropped = 1;
        cfg_rready = 1'b0;
        return;
      end
      cfg_step();
      waited++;
    end
    data = cfg_r_data;
    response = cfg_r_resp;
    cfg_rready = 1'b0;
  endtask

  task automatic cfg_write_bus(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response, output bit dropped, input bit hold_ready, input int hold_cycles);
    int waited;
    int start_resets;
    longint addresses;
    longint beats;
    longint responses;
    start_resets = cfg_resets;
    dropped = 0;
    response = 2'bxx;
    addresses = cfg_aw_taken;
    beats = cfg_w_taken;
    responses = cfg_b_taken;
    cfg_awaddr = address;
    cfg_awvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    cfg_wvalid = 1'b1;
    cfg_bready = !hold_ready;
    waited = 0;
    while (cfg_awvalid || cfg_wvalid) begin
      cfg_step();
      waited++;
      if (cfg_resets != start_resets) begin
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        cfg_bready = 1'b0;
        dropped = 1;
        return;
      end
      if (cfg_aw_taken != addresses) cfg_awvalid = 1'b0;
      if (cfg_w_taken != beats) cfg_wvalid = 1'b0;
      if (waited > cfg_wait_limit) begin
        fail($sformatf("cfg write of %h: address or data not taken", address));
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        dropped = 1;
        return;
      end
    end
    waited = 0;
    while (cfg_b_taken == responses) begin
      if (hold_ready && waited == hold_cycles) cfg_bready = 1'b1;
      cfg_step();
      waited++;
      if (cfg_resets != start_resets) begin
        dropped = 1;
        cfg_bready = 1'b0;
        return;
      end
      if (waited > cfg_wait_limit + hold_cycles) begin
        fail($sformatf("cfg write of %h: no response", address));
        dropped = 1;
        cfg_bready = 1'b0;
        return;
      end
    end
    response = cfg_b_resp;
    cfg_bready = 1'b0;
  endtask

  // one process drives the bus, so that callers stay small and never overlap
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0]  request_strobe = '0;
  bit          request_write = 0;
  bit          request_hold = 0;
  int          request_hold_cycles = 0;
  logic [31:0] reply_data = '0;
  logic [1:0]  reply_response = '0;
  bit          reply_dropped = 0;
  int          requests_posted = 0;
  int          requests_served = 0;
  bit          cfg_owned = 0;

  initial forever begin
    wait (requests_posted != requests_served);
    if (request_write) cfg_write_bus(request_address, request_data, request_strobe, reply_response, reply_dropped, request_hold,
                                     request_hold_cycles);
    else cfg_read_bus(request_address, reply_data, reply_response, reply_dropped, request_hold, request_hold_cycles);
    requests_served++;
  end

  task automatic cfg_read_status(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                 output bit dropped, input bit hold_ready = 0, input int hold_cycles = 0);
    wait (!cfg_owned);
    cfg_owned = 1;
    request_write = 0;
    request_address = address;
    request_hold = hold_ready;
    request_hold_cycles = hold_cycles;
    requests_posted++;
    wait (requests_served == requests_posted);
    data = reply_data;
    response = reply_response;
    dropped = reply_dropped;
    cfg_owned = 0;
  endtask

  task automatic cfg_write_status(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output logic [1:0] response, output bit dropped, input bit hold_ready = 0,
                                  input int hold_cycles = 0);
    wait (!cfg_owned);
    cfg_owned = 1;
    request_write = 1;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_hold = hold_ready;
    request_hold_cycles = hold_cycles;
    requests_posted++;
    wait (requests_served == requests_posted);
    response = reply_response;
    dropped = reply_dropped;
    cfg_owned = 0;
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit dropped;
    cfg_read_status(address, data, response, dropped);
    if (!dropped && response !== OKAY) fail($sformatf("cfg read of %h: response %b", address, response));
  endtask

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit dropped;
    cfg_write_status(address, data, strobe, response, dropped);
    if (!dropped && response !== OKAY) fail($sformatf("cfg write of %h: response %b", address, response));
  endtask

  // both channels offered in one cycle, which the interface handles write first
  task automatic cfg_write_read_together(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                                         output logic [1:0] write_response, output logic [1:0] read_response);
    longint addresses;
    longint beats;
    longint reads;
    longint write_responses;
    longint read_responses;
    int waited;
    wait (!cfg_owned);
    cfg_owned = 1;
    addresses = cfg_aw_taken;
    beats = cfg_w_taken;
    reads = cfg_ar_taken;
    write_responses = cfg_b_taken;
    read_responses = cfg_r_taken;
    cfg_awaddr = address;
    cfg_awvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    waited = 0;
    while ((cfg_b_taken == write_responses || cfg_r_taken == read_responses) && waited < cfg_wait_limit) begin
      cfg_step();
      waited++;
      if (cfg_aw_taken != addresses) cfg_awvalid = 1'b0;
      if (cfg_w_taken != beats) cfg_wvalid = 1'b0;
      if (cfg_ar_taken != reads) cfg_arvalid = 1'b0;
      if (cfg_b_taken != write_responses) cfg_bready = 1'b0;
      if (cfg_r_taken != read_responses) cfg_rready = 1'b0;
    end
    if (waited >= cfg_wait_limit) fail("write and read offered together: no responses");
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
    read_data = cfg_r_data;
    read_response = cfg_r_resp;
    write_response = cfg_b_resp;
    cfg_owned = 0;
  endtask

  // AW and W offered apart, W first when skew is positive
  task automatic cfg_write_skewed(input logic [11:0] address, input logic [31:0] data, input int skew, output logic [1:0] response);
    longint addresses;
    longint beats;
    longint responses;
    int waited;
    wait (!cfg_owned);
    cfg_owned = 1;
    addresses = cfg_aw_taken;
    beats = cfg_w_taken;
    responses = cfg_b_taken;
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_bready = 1'b1;
    waited = 0;
    while ((cfg_aw_taken == addresses || cfg_w_taken == beats || cfg_b_taken == responses) && waited < cfg_wait_limit) begin
      if (waited == 0 && skew >= 0) cfg_wvalid = 1'b1;
      if (waited == 0 && skew <= 0) cfg_awvalid = 1'b1;
      if (waited == skew && skew > 0) cfg_awvalid = 1'b1;
      if (waited == -skew && skew < 0) cfg_wvalid = 1'b1;
      cfg_step();
      waited++;
      if (cfg_aw_taken != addresses) cfg_awvalid = 1'b0;
      if (cfg_w_taken != beats) cfg_wvalid = 1'b0;
    end
    if (waited >= cfg_wait_limit) fail($sformatf("write of %h with AW and W %0d cycles apart: no response", address, skew));
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    response = cfg_b_resp;
    cfg_owned = 0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %0d (%h), expected %0d (%h)", name, data, data, expected, expected));
  endtask

  // the testbench drives its inputs a little after each edge, and its monitors sample at the edge
  task automatic core_step();
    @(posedge clk_core);
    #0.1;
  endtask

  task automatic cfg_step();
    @(posedge clk_cfg);
    #0.1;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) core_step();
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) cfg_step();
  endtask

  // resets
  task automatic pulse_core_reset(real phase, int cycles);
    @(posedge clk_core);
    #(period_ns * phase);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(period_ns * phase);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(real phase, int cycles);
    @(posedge clk_cfg);
    #(2.0 * period_ns * phase);
    rst_cfg_n = 1'b0;
    repeat (cycles) @(posedge clk_cfg);
    #(2.0 * period_ns * phase);
    rst_cfg_n = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    while (!(core_judge && !core_in_reset && rst_core_n)) core_step();
    core_step();
  endtask

  task automatic wait_cfg_out_of_reset();
    while (!(cfg_judge && !cfg_in_reset && rst_cfg_n)) cfg_step();
    cfg_step();
  endtask

  // case files
  function automatic string case_path(string name, string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case_body(input string name, input bit load_image, output int first, output int count);
    int slot;
    int tasks;
    int slots;
    logic [7:0] tag;
    first = task_count;
    count = 0;
    foreach (meta[index]) meta[index] = '0;
    if (!file_exists(case_path(name, "meta.hex")) || !file_exists(case_path(name, "base.hex")) ||
        !file_exists(case_path(name, "image.hex")) || !file_exists(case_path(name, "tasks.hex")) ||
        !file_exists(case_path(name, "expect.hex"))) begin
      fail($sformatf("case %s is missing or incomplete in tests/cases", name));
      return;
    end
    $readmemh(case_path(name, "meta.hex"), meta);
    $readmemh(case_path(name, "base.hex"), level_base);
    tasks = int'(meta[2]);
    slots = int'(meta[3]);
    if (tasks < 1 || tasks > 256 || slots < tasks || slots > 16384 || meta[1] < 1 || meta[1] > 65536) begin
      fail($sformatf("case %s: meta.hex out of range", name));
      return;
    end
    if (task_count + tasks > MAX_TASKS || slot_count + slots > MAX_SLOTS) begin
      fail("task table full");
      return;
    end
    $readmemh(case_path(name, "tasks.hex"), case_beats, 0, 2 * tasks - 1);
    $readmemh(case_path(name, "expect.hex"), case_slots, 0, slots - 1);
    foreach (case_walks[index]) case_walks[index] = '1;
    if (file_exists(case_path(name, "walks.hex"))) $readmemh(case_path(name, "walks.hex"), case_walks, 0, tasks - 1);
    if (load_image) u_memory.load(case_path(name, "image.hex"), meta[0][39:0], int'(meta[1]));
    u_memory.random_mode = meta[4][0];

    // the slots of each task end with its end-only slot
    slot = 0;
    for (int index = 0; index < tasks; index++) begin
      int t;
      t = task_count + index;
      desc0[t] = case_beats[2 * index];
      desc1[t] = case_beats[2 * index + 1];
      task_reserved[t] = slot_is_reserved(desc1[t]);
      task_state[t] = IDLE;
      task_lane[t] = -1;
      task_walk[t] = case_walks[index];
      exp_first[t] = slot_count + slot;
      while (slot < slots && !case_slots[slot][165]) begin
        exp_slot[slot_count + slot] = case_slots[slot];
        slot++;
      end
      if (slot >= slots) begin
        fail($sformatf("case %s: expect.hex has fewer end slots than tasks", name));
        return;
      end
      exp_slot[slot_count + slot] = case_slots[slot];
      slot++;
      exp_end[t] = slot_count + slot;
      tag = desc1[t][23:16];
      if (case_slots[slot - 1][173:166] !== tag) fail($sformatf("case %s: task %0d ends with another tag", name, index));
      tag_owner[tag] = t;
    end
    if (slot != slots) fail($sformatf("case %s: expect.hex holds slots after the last task", name));
    task_count += tasks;
    slot_count += slots;
    first = task_count - tasks;
    count = tasks;
    $display("case %s: %0d tasks, %0d slots, %0d image words at %h, options %h", name, tasks, slots, meta[1], meta[0],
             meta[4]);
  endtask

  // a task made by the testbench: reserved or not, it emits only its end slot
  function automatic int add_end_only_task(logic [127:0] beat0, logic [127:0] beat1);
    int t;
    t = task_count;
    desc0[t] = beat0;
    desc1[t] = beat1;
    task_reserved[t] = slot_is_reserved(beat1);
    task_state[t] = IDLE;
    exp_first[t] = slot_count;
    exp_slot[slot_count] = '0;
    exp_slot[slot_count][164] = 1'b1;
    exp_slot[slot_count][165] = 1'b1;
    exp_slot[slot_count][173:166] = beat1[23:16];
    slot_count++;
    exp_end[t] = slot_count;
    tag_owner[beat1[23:16]] = t;
    task_count++;
    return t;
  endfunction

  function automatic logic [11:0] level_base_address(int index);
    return REG_LEVEL_BASE + 12'('h48 * (index / 9) + 8 * (index % 9));
  endfunction

  task automatic program_bases_body();
    logic [31:0] data;
    for (int index = 0; index < 36; index++) begin
      cfg_write(level_base_address(index), level_base[index][31:0]);
      cfg_write(level_base_address(index) + 12'd4, {24'd0, level_base[index][39:32]});
    end
    for (int index = 0; index < 36; index++) begin
      cfg_read(level_base_address(index), data);
      if (data !== {level_base[index][31:3], 3'b000})
        fail($sformatf("LEVEL_BASE_LO %0d reads %h, written %h", index, data, level_base[index][31:0]));
      cfg_read(level_base_address(index) + 12'd4, data);
      if (data[7:0] !== level_base[index][39:32])
        fail($sformatf("LEVEL_BASE_HI %0d reads %h, written %h", index, data, level_base[index][39:32]));
    end
  endtask

  // task stream driver
  task automatic send_beat(logic [127:0] data, logic last, int gap);
    longint taken;
    if (gap > 0) begin
      task_tvalid = 1'b0;
      repeat (gap) core_step();
    end
    taken = task_beats_taken;
    task_tdata = data;
    task_tlast = last;
    task_tvalid = 1'b1;
    do core_step(); while (task_beats_taken == taken);
    task_tvalid = 1'b0;
  endtask

  task automatic send_task(int t);
    send_beat(desc0[t], 1'b0, random_below(task_gap + 1));
    send_beat(desc1[t], 1'b1, random_below(task_gap + 1));
  endtask

  // the driver process sends queued tasks in order
  int send_queue [$];
  int sends_queued = 0;
  int sends_done = 0;

  initial forever begin
    wait (sends_queued != sends_done);
    send_task(send_queue[0]);
    void'(send_queue.pop_front());
    sends_done++;
  end

  task automatic send_tasks(int first, int count);
    for (int t = first; t < first + count; t++) begin
      send_queue.push_back(t);
      sends_queued++;
    end
    wait (sends_queued == sends_done);
  endtask

  function automatic int tasks_open(int first, int count);
    int open = 0;
    for (int t = first; t < first + count; t++) open += task_state[t] != DONE;
    return open;
  endfunction

  function automatic int tasks_in_state(int first, int count, int state);
    int total = 0;
    for (int t = first; t < first + count; t++) total += task_state[t] == state;
    return total;
  endfunction

  task automatic wait_tasks(int first, int count, int limit);
    int waited = 0;
    while (tasks_open(first, count) != 0) begin
      core_step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d of %0d tasks not finished after %0d cycles", tasks_open(first, count), count, limit));
        for (int t = first; t < first + count; t++) begin
          if (task_state[t] != DONE)
            $display("  tag %0d state %0d, %0d of %0d slots seen", desc1[t][23:16], task_state[t], exp_next[t] - exp_first[t],
                     exp_end[t] - exp_first[t]);
        end
        finish_run();
      end
    end
  endtask

  task automatic run_tasks(int first, int count, int limit);
    send_tasks(first, count);
    wait_tasks(first, count, limit);
  endtask

  // the tasks sent from another starting point, so that dispatch hands them to other lanes
  task automatic run_tasks_rotated(int first, int count, int rotation, int limit);
    for (int index = 0; index < count; index++) begin
      send_queue.push_back(first + (index + rotation) % count);
      sends_queued++;
    end
    wait (sends_queued == sends_done);
    wait_tasks(first, count, limit);
  endtask

  // register checks
  task automatic expect_irq_level();
    logic expected;
    wait_cfg(4);
    expected = |(irq_model & irq_enable_model);
    if (cfg_irq !== expected) fail($sformatf("cfg_irq %b, expected %b (status %b, enable %b)", cfg_irq, expected, irq_model,
                                             irq_enable_model));
  endtask

  task automatic set_irq_enable(logic [4:0] enable);
    cfg_write(REG_IRQ_ENABLE, {27'd0, enable});
    irq_enable_model = enable;
  endtask

  task automatic clear_irq(logic [4:0] bits);
    cfg_write(REG_IRQ_STATUS, {27'd0, bits});
    irq_model &= ~bits;
  endtask

  task automatic check_counters_body(string when);
    logic [31:0] data;
    expect_register(REG_TASKS_DONE, 32'(raw_done - done_base), {when, " TASKS_DONE"});
    expect_register(REG_TUPLES_OUT, 32'(raw_tuples - tuples_base), {when, " TUPLES_OUT"});
    expect_register(REG_TASKS_RESERVED, 32'(reserved_model), {when, " TASKS_RESERVED"});
    expect_register(REG_BEATS_DROPPED, 32'(dropped_model), {when, " BEATS_DROPPED"});
    expect_register(REG_CACHE_MISSES, 32'(u_memory.reads_since_reset - misses_base), {when, " CACHE_MISSES"});
    cfg_read(REG_CACHE_LOOKUPS, data);
    if (data < 32'(u_memory.reads_since_reset - misses_base)) fail($sformatf("%s CACHE_LOOKUPS %0d below CACHE_MISSES", when, data));
    cfg_read(REG_STATUS, data);
    if (data[1:0] !== 2'b00) fail($sformatf("%s STATUS %b, expected idle", when, data[1:0]));
    for (int lane = 0; lane < 4; lane++) expect_register(REG_LANE + 12'(32 * lane + 20), 0, $sformatf("%s LANE_WALKS %0d", when, lane));
    cfg_read(REG_IRQ_STATUS, data);
    if (data[4:0] !== irq_model) fail($sformatf("%s IRQ_STATUS %b, expected %b", when, data[4:0], irq_model));
    expect_irq_level();
  endtask

  task automatic invalidate_body();
    logic [31:0] data;
    int polls;
    cfg_write(REG_COMMAND, 32'h1);
    polls = 0;
    do begin
      cfg_read(REG_IRQ_STATUS, data);
      polls++;
      if (polls > 500) begin
        fail("INVALIDATE_DONE not set");
        return;
      end
    end while (!data[IRQ_INVALIDATE_DONE]);
    irq_model[IRQ_INVALIDATE_DONE] = 1'b1;
    cfg_read(REG_STATUS, data);
    if (data[1] !== 1'b0) fail("STATUS.INVALIDATING high after INVALIDATE_DONE");
  endtask

  task automatic lane_figures_body(output real block_rate, output real lowest_rate, input bit print_lanes);
    logic [31:0] steps;
    logic [31:0] counted;
    logic [31:0] lost_window;
    logic [31:0] lost_probe;
    logic [31:0] lost_emit;
    real rate;
    longint lost_total [3];
    longint steps_total;
    lost_total = '{0, 0, 0};
    steps_total = 0;
    block_rate = 0.0;
    lowest_rate = 1.0e9;
    for (int lane = 0; lane < 4; lane++) begin
      cfg_read(REG_LANE + 12'(32 * lane), steps);
      cfg_read(REG_LANE + 12'(32 * lane + 4), counted);
      cfg_read(REG_LANE + 12'(32 * lane + 8), lost_window);
      cfg_read(REG_LANE + 12'(32 * lane + 12), lost_probe);
      cfg_read(REG_LANE + 12'(32 * lane + 16), lost_emit);
      rate = counted == 0 ? 0.0 : real'(steps) / real'(counted);
      if (counted == 0 && figures_every_lane) fail($sformatf("lane %0d has no counted cycles", lane));
      if (steps > counted) fail($sformatf("lane %0d: %0d steps in %0d counted cycles", lane, steps, counted));
      if (steps + lost_window + lost_probe + lost_emit != counted)
        fail($sformatf("lane %0d: %0d steps and %0d lost cycles in %0d counted cycles", lane, steps, lost_window + lost_probe + lost_emit, counted));
      steps_total += steps;
      lost_total[0] += lost_window;
      lost_total[1] += lost_probe;
      lost_total[2] += lost_emit;
      block_rate += rate;
      if (rate < lowest_rate && counted != 0) lowest_rate = rate;

      // the case's own bounds on each lane
      if (meta[4][9] && lost_probe != 0) fail($sformatf("lane %0d: %0d cycles lost to a probe where no head skips", lane, lost_probe));
      if (figures_no_probe && lost_probe != 0) fail($sformatf("lane %0d: %0d cycles lost to a probe", lane, lost_probe));
      if (meta[4][4] && counted != 0 && 1000 * longint'(steps) > longint'(counted) * longint'(meta[7][31:0]))
        fail($sformatf("lane %0d: %0d steps in %0d counted cycles, above the ceiling of %0d thousandths", lane, steps, counted, meta[7][31:0]));
      if (meta[4][7] && 1000 * longint'(steps) < longint'(counted) * longint'(meta[7][31:0]))
        fail($sformatf("lane %0d: %0d steps in %0d counted cycles, below the floor of %0d thousandths", lane, steps, counted, meta[7][31:0]));
      if (print_lanes)
        $display("lane %0d: steps %0d counted %0d rate %0.3f lost window %0d probe %0d emit %0d", lane, steps, counted, rate,
                 lost_window, lost_probe, lost_emit);
    end
    if (print_lanes) $display("lost cycles over the lanes: window %0d probe %0d emit %0d", lost_total[0], lost_total[1], lost_total[2]);
    if (meta[4][5] && steps_total > longint'(meta[5][31:0]))
      fail($sformatf("%0d counted steps over the lanes, above the %0d steps of the reference model", steps_total, meta[5][31:0]));
    if (meta[4][6] && lost_total[1] == 0) fail("no cycle lost to a galloping probe");
    if (meta[4][4] && lost_total[0] == 0) fail("no cycle lost to the empty window under the single-port bound");
    if (figures_emit_bound && lost_total[2] == 0) fail("no cycle lost to a full emitter while every step emits");
  endtask

  // which lost-cycle rules apply beyond the case's flags
  bit figures_every_lane = 1;
  bit figures_no_probe = 0;
  bit figures_emit_bound = 0;

  // bring-up common to every run
  task automatic start_up();
    logic [31:0] data;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    wait_core(12);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    wait_core_out_of_reset();
    wait_cfg_out_of_reset();
    expect_register(REG_ID, ID_VALUE, "ID");
  endtask

  // the longer tasks run in one service process, so that each is compiled once and not at every call
  localparam int SERVICE_LOAD = 1;
  localparam int SERVICE_PROGRAM = 2;
  localparam int SERVICE_COUNTERS = 3;
  localparam int SERVICE_INVALIDATE = 4;
  localparam int SERVICE_FIGURES = 5;
  localparam int SERVICE_DISPATCH = 6;
  localparam int SERVICE_MERGE = 7;
  localparam int SERVICE_STORM = 8;
  localparam int SERVICE_LANE_WALKS = 9;
  int    service_op = 0;
  string service_text = "";
  bit    service_flag = 0;
  int    service_first = 0;
  int    service_count = 0;
  real   service_block = 0.0;
  real   service_lowest = 0.0;
  int    services_posted = 0;
  int    services_served = 0;
  bit    service_owned = 0;

  initial forever begin
    wait (services_posted != services_served);
    case (service_op)
      SERVICE_LOAD: load_case_body(service_text, service_flag, service_first, service_count);
      SERVICE_PROGRAM: program_bases_body();
      SERVICE_COUNTERS: check_counters_body(service_text);
      SERVICE_INVALIDATE: invalidate_body();
      SERVICE_FIGURES: lane_figures_body(service_block, service_lowest, service_flag);
      SERVICE_DISPATCH: dispatch_order_body();
      SERVICE_MERGE: invalidate_merge_body();
      SERVICE_STORM: invalidate_storm_body();
      SERVICE_LANE_WALKS: lane_walks_body();
      default: fail("unknown service");
    endcase
    services_served++;
  end

  task automatic call_service(int op, string text = "", bit flag = 0);
    wait (!service_owned);
    service_owned = 1;
    service_op = op;
    service_text = text;
    service_flag = flag;
    services_posted++;
    wait (services_served == services_posted);
    service_owned = 0;
  endtask

  task automatic call_task_service(int op, int first, int count);
    wait (!service_owned);
    service_owned = 1;
    service_op = op;
    service_first = first;
    service_count = count;
    services_posted++;
    wait (services_served == services_posted);
    service_owned = 0;
  endtask

  task automatic load_case(input string name, input bit load_image, output int first, output int count);
    call_service(SERVICE_LOAD, name, load_image);
    first = service_first;
    count = service_count;
  endtask

  task automatic program_bases();
    call_service(SERVICE_PROGRAM);
  endtask

  task automatic check_counters(string when);
    call_service(SERVICE_COUNTERS, when);
  endtask

  task automatic invalidate();
    call_service(SERVICE_INVALIDATE);
  endtask

  task automatic lane_figures(output real block_rate, output real lowest_rate, input bit print_lanes);
    call_service(SERVICE_FIGURES, "", print_lanes);
    block_rate = service_block;
    lowest_rate = service_lowest;
  endtask

  task automatic load_and_program(string name, output int first, output int count);
    load_case(name, 1, first, count);
    program_bases();
    tuple_ready_percent = meta[4][1] ? 60 : 100;
    task_gap = meta[4][1] ? 3 : 0;
  endtask

  task automatic finish_cases(string when);
    u_noc.enable = 0;
    wait_core(40);
    if (u_noc.flits_in != u_noc.flits_out) fail($sformatf("noc: %0d flits in, %0d out", u_noc.flits_in, u_noc.flits_out));
    check_counters(when);
  endtask

  // runs
  string case_name = "";
  int    first_task = 0;
  int    task_total = 0;

  task automatic case_arguments(string fallback);
    case_name = fallback;
    void'($value$plusargs("case=%s", case_name));
  endtask

  task automatic test_workload();
    real block_rate;
    real lowest_rate;
    longint start;
    case_arguments("workload");
    start_up();
    load_and_program(case_name, first_task, task_total);
    start = core_cycle;
    run_tasks(first_task, task_total, 150000);
    $display("FIGURE cycles %0d", core_cycle - start);
    finish_cases("workload");
    lane_figures(block_rate, lowest_rate, 1);
    $display("FIGURE steps_per_cycle %0.3f", block_rate);
    $display("FIGURE lane_steps_per_cycle %0.3f", lowest_rate);
  endtask

  // every step emits, so the tuple port bounds the block
  task automatic test_r2();
    real block_rate;
    real lowest_rate;
    real tuples_per_cycle;
    case_arguments("top_r2");
    start_up();
    load_and_program(case_name, first_task, task_total);
    tuple_ready_percent = 100;
    run_tasks(first_task, task_total, 100000);
    finish_cases("r2");
    figures_no_probe = 1;
    figures_emit_bound = 1;
    lane_figures(block_rate, lowest_rate, 1);
    tuples_per_cycle = real'(slots_in_window) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("r2: %0d tuples in %0d beats over %0d cycles, %0.3f tuples per cycle, %0.3f steps per cycle, at most %0d tuples in a beat",
             slots_in_window, beats_out, last_beat_cycle - first_beat_cycle + 1, tuples_per_cycle, block_rate, max_tuples_per_beat);
  endtask

  // four tasks in flight together, scoreboard per tag
  task automatic test_r3();
    string second;
    int most = 0;
    real block_rate;
    real lowest_rate;
    case_arguments("top_r3");
    start_up();
    load_and_program(case_name, first_task, task_total);
    tuple_ready_percent = 70;
    task_gap = 0;
    fork
      send_tasks(first_task, task_total);
      while (tasks_open(first_task, task_total) != 0) begin
        int sent = 0;
        core_step();
        for (int t = first_task; t < first_task + task_total; t++) sent += task_state[t] == SENT;
        if (sent > most) most = sent;
      end
    join
    if (most < 4) fail($sformatf("only %0d of the tasks were in flight together", most));

    // every walk context taken while the tuple port is held
    make_reserved_tasks(96, 8'h80);
    tuple_ready_percent = 0;
    fork
      send_tasks(reserved_first, reserved_total);
      begin
        logic [31:0] data;
        longint taken;
        do begin
          taken = task_beats_taken;
          wait_core(200);
        end while (task_beats_taken != taken && sends_done != sends_queued);
        if (sends_done == sends_queued) fail("the task port never stalled while the tuple port was held");
        $display("r3: %0d tasks taken before the task port stalled", reserved_total - tasks_open(reserved_first, reserved_total) +
                 tasks_in_state(reserved_first, reserved_total, SENT));
        for (int lane = 0; lane < 4; lane++) expect_register(REG_LANE + 12'(32 * lane + 20), 8, $sformatf("LANE_WALKS %0d with the tuple port held", lane));
        cfg_read(REG_STATUS, data);
        if (data[0] !== 1'b1) fail("STATUS.BUSY low with tasks held");
        tuple_ready_percent = 70;
      end
    join
    wait_tasks(reserved_first, reserved_total, 100000);
    finish_cases("r3");
    lane_figures(block_rate, lowest_rate, 1);

    // dispatch's choice of lane, one task at a time with every walk held on memory
    second = "top_r6";
    void'($value$plusargs("case2=%s", second));
    load_and_program(second, first_task, task_total);
    invalidate();
    tuple_ready_percent = 100;
    task_gap = 0;
    call_task_service(SERVICE_DISPATCH, first_task, task_total);
    wait_tasks(first_task, task_total, 100000);
    finish_cases("r3 dispatch");

    // one walk on each lane at a time, the first four and then the next four tasks of the case
    second = "top_lanes";
    void'($value$plusargs("case3=%s", second));
    load_and_program(second, first_task, task_total);
    invalidate();
    for (int round = 0; round + 4 <= task_total; round += 4) begin
      clear_counters_idle();
      call_task_service(SERVICE_DISPATCH, first_task + round, 4);
      wait_tasks(first_task + round, 4, 100000);
      finish_cases("r3 lanes");
      call_task_service(SERVICE_LANE_WALKS, first_task + round, 4);
    end
  endtask

  // background traffic for the reset runs
  bit traffic_run = 0;
  bit traffic_reserved_only = 0;
  bit traffic_in_reserved = 0;
  task automatic make_reserved_tasks(int count, int first_tag);
    reserved_first = task_count;
    reserved_total = count;
    for (int index = 0; index < count; index++) begin
      logic [3:0] opcode;
      logic [3:0] depth;
      logic [3:0] mask;
      opcode = 4'd0;
      depth = 4'd1 + 4'(next_random() % 8);
      mask = 4'd1 + 4'(next_random() % 15);
      case (index % 4)
        0: opcode = 4'd1 + 4'(index / 4 % 15);
        1: depth = (index / 4) % 2 == 0 ? 4'd0 : 4'd9 + 4'(next_random() % 7);
        2: mask = 4'd0;
        default: begin
          opcode = 4'd3 + 4'(index % 12);
          depth = 4'd0;
          mask = 4'b0011;
        end
      endcase
      void'(add_end_only_task({next_random() | 32'h8000_0000, next_random() | 32'h8000_0000, next_random() | 32'h8000_0000,
                               next_random() | 32'h8000_0000}, {104'd0, 8'(first_tag + index), 4'd0, mask, depth, opcode}));
    end
  endtask

  task automatic traffic();
    int next_case = first_task;
    int next_reserved = reserved_first;
    while (traffic_run) begin
      int t = -1;
      if (traffic_reserved_only) begin
        for (int tries = 0; tries < reserved_total && t < 0; tries++) begin
          if (task_state[next_reserved] != SENT) t = next_reserved;
          next_reserved = next_reserved + 1 == reserved_first + reserved_total ? reserved_first : next_reserved + 1;
        end
      end else begin
        for (int tries = 0; tries < task_total && t < 0; tries++) begin
          if (task_state[next_case] != SENT) t = next_case;
          next_case = next_case + 1 == first_task + task_total ? first_task : next_case + 1;
        end
      end
      if (t < 0) begin
        core_step();
        continue;
      end
      traffic_in_reserved = traffic_reserved_only;
      send_task(t);
    end
  endtask

  task automatic quiesce(string when);
    traffic_run = 0;
    wait_core(4);
    task_tvalid = 1'b0;
    for (int t = 0; t < task_count; t++) begin
      if (task_state[t] == SENT) wait_tasks(t, 1, 100000);
    end
  endtask

  task automatic cfg_traffic(ref bit run);
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    int count = 0;
    while (run) begin
      if (count % 3 == 2) begin
        cfg_write_status(REG_IRQ_ENABLE, 32'(count % 32), 4'hF, response, dropped);
        if (!dropped && response !== OKAY) fail($sformatf("IRQ_ENABLE write: response %b", response));
      end else begin
        cfg_read_status(REG_ID, data, response, dropped);
        if (!dropped && (response !== OKAY || data !== ID_VALUE))
          fail($sformatf("ID read during cfg resets: response %b data %h", response, data));
      end
      count++;
    end
  endtask

  // each reset at eight phases of its clock, valid held high, with NoC traffic throughout
  task automatic test_r4();
    bit cfg_run;
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    case_arguments("top_r3");
    start_up();
    load_and_program(case_name, first_task, task_total);
    make_reserved_tasks(48, 8'h80);
    tuple_ready_percent = 80;
    task_gap = 0;
    traffic_run = 1;
    fork
      traffic();
      begin
        for (int phase = 0; phase < 8; phase++) begin
          wait_core(100 + random_below(400));

          // only reserved tasks cross the reset, since it clears the level bases
          traffic_reserved_only = 1;
          while (!traffic_in_reserved) core_step();
          pulse_core_reset(real'(2 * phase + 1) / 16.0, 3 + phase % 4);
          wait_core_out_of_reset();
          wait_core(20);
          program_bases();
          traffic_reserved_only = 0;
        end

        // cfg resets under core traffic, each cutting a read in flight with the next one held through it
        cfg_run = 1;
        fork
          cfg_traffic(cfg_run);
          begin
            wait_cfg(200);
            cfg_run = 0;
          end
        join
        for (int phase = 0; phase < 8; phase++) begin
          fork
            begin
              cfg_read_status(REG_ID, data, response, dropped, 1, 40);
              if (!dropped) fail("a register read in flight was answered across the cfg reset");
              cfg_read_status(REG_ID, data, response, dropped);
              if (dropped || response !== OKAY || data !== ID_VALUE)
                fail($sformatf("read held through the cfg reset: response %b data %h", response, data));
            end
            begin
              longint start;
              start = cfg_ar_taken;
              while (cfg_ar_taken == start) cfg_step();
              wait_cfg(2 + phase % 3);
              pulse_cfg_reset(real'(2 * phase + 1) / 16.0, 2 + phase % 3);
            end
          join
          wait_cfg(10 + random_below(30));
        end
        if (first_cycle_reads < 8) fail($sformatf("a register read was offered in the first cycle after only %0d cfg resets", first_cycle_reads));
        quiesce("r4");
      end
    join
    if (core_resets < 9 || cfg_resets < 9) fail($sformatf("only %0d core and %0d cfg resets seen", core_resets, cfg_resets));
    if (first_cycle_beats < 8) fail($sformatf("a task beat was offered in the first cycle after only %0d core resets", first_cycle_beats));
    set_irq_enable(5'b00011);
    expect_register(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE after the cfg resets");

    // a clean pass over the case after the resets
    task_gap = 2;
    run_tasks(first_task, task_total, 100000);
    finish_cases("r4");
  endtask

  // core reset between the two beats of a descriptor
  task automatic test_r5();
    longint taken;
    case_arguments("top_r3");
    start_up();
    load_and_program(case_name, first_task, task_total);
    if (task_total < 4) fail("the case needs four tasks");
    send_beat(desc0[first_task], 1'b0, 0);
    #(period_ns * 0.4);
    rst_core_n = 1'b0;
    while (!core_in_reset) core_step();
    taken = task_beats_taken;
    task_tdata = desc1[first_task];
    task_tlast = 1'b1;
    task_tvalid = 1'b1;
    wait_core(5);
    #(period_ns * 0.4);
    rst_core_n = 1'b1;
    do core_step(); while (task_beats_taken == taken);
    task_tvalid = 1'b0;
    if (dropped_model != 1) fail("the second beat held across the reset was not taken");
    if (first_cycle_beats != 1) fail("the second beat was not offered in the first cycle after the reset");
    program_bases();
    run_tasks(first_task + 1, 3, 100000);
    if (task_state[first_task] != IDLE) fail("the task cut by the reset was run");
    check_counters("r5 after the reset");

    // a first beat discards an incomplete descriptor, and a lone second beat is dropped
    send_beat(desc0[first_task + 1], 1'b0, 0);
    send_beat(desc0[first_task], 1'b0, 2);
    send_beat(desc1[first_task], 1'b1, 1);
    send_beat(desc1[first_task + 2], 1'b1, 3);
    wait_tasks(first_task, 1, 100000);
    if (dropped_model != 3) fail($sformatf("framing model counts %0d dropped beats, expected 3", dropped_model));
    finish_cases("r5");
  endtask

  // register events on consecutive core cycles
  task automatic test_r6();
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    longint done_end;
    longint tuples_end;
    longint write_edge;
    longint response_edge;
    int misses_before;
    bit found;
    logic [31:0] done_read;
    logic [31:0] tuples_read;
    string second;
    case_arguments("top_r6");
    start_up();
    load_and_program(case_name, first_task, task_total);
    make_reserved_tasks(32, 8'hC0);
    tuple_ready_percent = 100;
    task_gap = 0;
    set_irq_enable(5'b00011);
    expect_irq_level();

    // case tasks and reserved tasks back to back
    fork
      send_tasks(first_task, task_total);
      send_tasks(reserved_first, reserved_total);
    join
    wait_tasks(first_task, task_total, 100000);
    wait_tasks(reserved_first, reserved_total, 100000);
    $display("r6: tasks ended in consecutive cycles %0d times and in one beat %0d times, tuples in consecutive cycles %0d times",
             done_pairs, done_same_cycle, tuple_pairs);
    if (done_pairs == 0 || done_same_cycle == 0 || tuple_pairs == 0) fail("the run did not give events on consecutive core cycles");
    check_counters("r6 first pass");

    // interrupt status and enable
    clear_irq(5'b00001);
    expect_irq_level();
    expect_register(REG_IRQ_STATUS, {27'd0, irq_model}, "IRQ_STATUS after clearing TASK_DONE");
    clear_irq(5'b11111);
    expect_irq_level();
    set_irq_enable(5'b00000);
    expect_irq_level();

    // CLEAR_COUNTERS while tasks finish on consecutive cycles
    set_irq_enable(5'b00001);
    misses_before = u_memory.reads_since_reset;
    fork
      send_tasks(first_task, task_total);
      begin
        while (raw_tuples - tuples_base < 8) core_step();
        cfg_write(REG_COMMAND, 32'h2);
        write_edge = last_cfg_w_edge;
        response_edge = last_cfg_b_edge;
      end
    join
    wait_tasks(first_task, task_total, 100000);
    done_end = raw_done;
    tuples_end = raw_tuples;
    cfg_read(REG_TASKS_DONE, done_read);
    cfg_read(REG_TUPLES_OUT, tuples_read);
    found = 0;
    for (longint cycle = write_edge - 1; cycle <= response_edge + 8 && !found; cycle++) begin
      if (done_end - log_done[cycle % LOG_DEPTH] == done_read && tuples_end - log_tuples[cycle % LOG_DEPTH] == tuples_read) begin
        found = 1;
        done_base = log_done[cycle % LOG_DEPTH];
        tuples_base = log_tuples[cycle % LOG_DEPTH];
      end
    end
    if (!found)
      fail($sformatf("after CLEAR_COUNTERS TASKS_DONE %0d and TUPLES_OUT %0d fit no single clear between core cycles %0d and %0d",
                     done_read, tuples_read, write_edge, response_edge));
    else $display("r6: CLEAR_COUNTERS acted between core cycles %0d and %0d", write_edge, response_edge);
    reserved_model = 0;
    dropped_model = 0;
    if (u_memory.reads_since_reset != misses_before) fail("the second pass missed in the cache, so CACHE_MISSES cannot be judged");
    misses_base = u_memory.reads_since_reset;

    // strobes, read-only and unmapped addresses
    cfg_write(level_base_address(35), 32'hFFFF_FFFF, 4'b0010);
    expect_register(level_base_address(35), {level_base[35][31:16], 8'hFF, level_base[35][7:3], 3'b000}, "LEVEL_BASE_LO after a byte write");
    cfg_write(level_base_address(35), level_base[35][31:0]);
    cfg_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    cfg_write(REG_TASKS_DONE, 32'h0);
    expect_register(REG_COMMAND, 32'h0, "COMMAND");
    for (int round = 0; round < 2; round++) begin
      logic [1:0] write_response;
      logic [31:0] value;
      value = (next_random() | 32'h100) & ~32'h7;
      cfg_write_read_together(level_base_address(34), value, data, write_response, response);
      if (write_response !== OKAY || response !== OKAY || data !== value)
        fail($sformatf("write and read together: responses %b %b, read %h, written %h", write_response, response, data, value));
    end
    cfg_write(level_base_address(34), level_base[34][31:0]);
    for (int skew = -3; skew <= 3; skew++) begin
      logic [1:0] write_response;
      logic [31:0] value;
      value = (next_random() | 32'h100) & ~32'h7;
      cfg_write_skewed(level_base_address(33), value, skew, write_response);
      if (write_response !== OKAY) fail($sformatf("write with AW and W %0d cycles apart: response %b", skew, write_response));
      expect_register(level_base_address(33), value, $sformatf("LEVEL_BASE_LO after a write with AW and W %0d cycles apart", skew));
    end
    cfg_write(level_base_address(33), level_base[33][31:0]);
    for (int index = 0; index < 6; index++) begin
      logic [11:0] address;
      address = index == 0 ? 12'h004 : index == 1 ? 12'h030 : index == 2 ? 12'h220 : index == 3 ? 12'h300 : index == 4 ? 12'h478 : 12'hFFC;
      cfg_read_status(address, data, response, dropped);
      if (response !== SLVERR || data !== 32'd0) fail($sformatf("unmapped read of %h: response %b data %h", address, response, data));
      cfg_write_status(address, 32'hFFFF_FFFF, 4'hF, response, dropped);
      if (response !== SLVERR) fail($sformatf("unmapped write of %h: response %b", address, response));
    end
    check_counters("r6 after CLEAR_COUNTERS");

    // two tuples in one beat, on consecutive cycles
    second = "top_r2";
    void'($value$plusargs("case2=%s", second));
    load_and_program(second, first_task, task_total);
    invalidate();
    tuple_ready_percent = 100;
    run_tasks(first_task, task_total, 100000);
    if (two_tuple_beats == 0) fail("no beat carried two tuples");
    finish_cases("r6");
  endtask

  // cfg reset alone in mid-walk
  task automatic test_r7();
    real block_rate;
    real lowest_rate;
    int rotation = 1;
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    case_arguments("workload");
    start_up();
    load_and_program(case_name, first_task, task_total);
    set_irq_enable(5'b00001);
    void'($value$plusargs("rotate=%d", rotation));
    fork
      run_tasks_rotated(first_task, task_total, rotation, 150000);
      begin
        for (int pulse = 0; pulse < 3; pulse++) begin
          wait_core(400 + random_below(800));
          if (tasks_open(first_task, task_total) != 0) begin
            cfg_read(REG_STATUS, data);
            if (tasks_open(first_task, task_total) != 0 && data[0] !== 1'b1) fail("STATUS.BUSY low while tasks are in flight");
            for (int lane = 0; lane < 4; lane++) begin
              cfg_read(REG_LANE + 12'(32 * lane + 20), data);
              if (data > 8) fail($sformatf("LANE_WALKS %0d reads %0d", lane, data));
            end
          end
          fork
            cfg_read_status(level_base_address(10), data, response, dropped);
            begin
              wait_cfg(1 + pulse);
              pulse_cfg_reset(0.3, 3);
            end
          join
          if (!dropped && (response !== OKAY || data !== {level_base[10][31:3], 3'b000}))
            fail($sformatf("read across the cfg reset: response %b data %h", response, data));
          wait_cfg_out_of_reset();
        end
      end
    join
    for (int index = 0; index < 36; index++) begin
      expect_register(level_base_address(index), {level_base[index][31:3], 3'b000}, $sformatf("LEVEL_BASE_LO %0d after the cfg resets", index));
      cfg_read(level_base_address(index) + 12'd4, data);
      if (data[7:0] !== level_base[index][39:32]) fail($sformatf("LEVEL_BASE_HI %0d after the cfg resets reads %h", index, data));
    end
    expect_register(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after the cfg resets");
    finish_cases("r7");
    lane_figures(block_rate, lowest_rate, 1);
  endtask

  // rewrite memory, invalidate and run again
  task automatic test_invalidate();
    string second = "top_inval_b";
    int second_first;
    int second_total;
    int misses;
    case_arguments("top_inval_a");
    void'($value$plusargs("case2=%s", second));
    start_up();
    load_and_program(case_name, first_task, task_total);
    set_irq_enable(5'b01000);
    run_tasks(first_task, task_total, 100000);
    check_counters("invalidate first pass");
    misses = u_memory.reads_since_reset;
    load_case(second, 1, second_first, second_total);
    invalidate();
    expect_irq_level();
    call_task_service(SERVICE_MERGE, second_first, second_total);
    wait_tasks(second_first, second_total, 100000);
    if (u_memory.reads_since_reset == misses) fail("no line was fetched again after INVALIDATE");
    finish_cases("invalidate");
  endtask

  // core reset during a register read whose cfg_rready is held low, and the first access after each reset
  task automatic test_cfg_core_reset();
    int slverr_reads = 0;
    int slverr_writes = 0;
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    logic [31:0] value;
    case_arguments("top_r3");
    start_up();
    load_and_program(case_name, first_task, task_total);

    // accesses while the core reset is active
    rst_core_n = 1'b0;
    while (!core_in_reset) core_step();
    cfg_read_status(level_base_address(0), data, response, dropped);
    if (response !== SLVERR || data !== 32'd0) fail($sformatf("read during the core reset: response %b data %h", response, data));
    cfg_write_status(level_base_address(1), 32'h1234_5678, 4'hF, response, dropped);
    if (response !== SLVERR) fail($sformatf("write during the core reset: response %b", response));
    #(period_ns * 0.2);
    rst_core_n = 1'b1;
    wait_core_out_of_reset();
    expect_register(level_base_address(0), 32'd0, "LEVEL_BASE_LO after the core reset");
    expect_register(level_base_address(1), 32'd0, "LEVEL_BASE_LO written during the core reset");

    // write address taken in the core reset, its data only after the reset has ended
    rst_core_n = 1'b0;
    while (!core_in_reset) core_step();
    fork
      cfg_write_skewed(level_base_address(1), 32'h1234_5678, -40, response);
      begin
        longint start;
        start = cfg_aw_taken;
        while (cfg_aw_taken == start) cfg_step();
        #(period_ns * 0.2);
        rst_core_n = 1'b1;
      end
    join
    if (!cfg_aw_in_core_reset) fail("the write address was not taken in the core reset");
    if (response !== SLVERR) fail($sformatf("write whose address was taken in the core reset: response %b", response));
    expect_register(level_base_address(1), 32'd0, "LEVEL_BASE_LO written with its address taken in the core reset");

    // a read held by cfg_rready low while the core resets
    for (int offset = -4; offset < 8; offset++) begin
      value = (next_random() | 32'h8) & ~32'h7;
      cfg_write(level_base_address(2), value);
      if (offset < 0) begin
        fork
          pulse_core_reset(real'(2 * (offset + 4) + 1) / 16.0, 6);
          begin
            wait_core(-offset);
            cfg_read_status(level_base_address(2), data, response, dropped, 1, 40);
          end
        join
      end else begin
        fork
          cfg_read_status(level_base_address(2), data, response, dropped, 1, 40);
          begin
            longint start;
            start = cfg_ar_taken;
            while (cfg_ar_taken == start) cfg_step();
            wait_cfg(offset);
            pulse_core_reset(real'(2 * offset + 1) / 16.0, 4);
          end
        join
      end
      if (dropped) fail("register read dropped by a core reset");
      else if (cfg_ar_in_core_reset && !(response === SLVERR && data === 32'd0))
        fail($sformatf("read taken during the core reset: response %b data %h, expected SLVERR 0", response, data));
      else if (!((response === OKAY && data === value) || (response === SLVERR && data === 32'd0)))
        fail($sformatf("read across a core reset: response %b data %h, expected OKAY %h or SLVERR 0", response, data, value));
      if (response === SLVERR) slverr_reads++;
      wait_cfg(20);
      if (reads_open != 0 || cfg_rvalid !== 1'b0) fail("a second response to one register read");
      wait_core_out_of_reset();
    end

    $display("cfg_core_reset: %0d of 12 reads held across a core reset ended with SLVERR", slverr_reads);
    if (slverr_reads == 0) fail("no register read was caught by a core reset");

    // a write held by cfg_bready low while the core resets
    slverr_writes = 0;
    for (int offset = -4; offset < 8; offset++) begin
      bit cleared;
      value = (next_random() | 32'h8) & ~32'h7;
      cfg_write(level_base_address(3), 32'h0);
      if (offset < 0) begin
        fork
          pulse_core_reset(real'(2 * (offset + 4) + 1) / 16.0, 6);
          begin
            wait_core(-offset);
            cfg_write_status(level_base_address(3), value, 4'hF, response, dropped, 1, 40);
          end
        join
      end else begin
        fork
          cfg_write_status(level_base_address(3), value, 4'hF, response, dropped, 1, 40);
          begin
            longint start;
            start = cfg_aw_taken;
            while (cfg_aw_taken == start) cfg_step();
            wait_cfg(offset);
            pulse_core_reset(real'(2 * offset + 1) / 16.0, 4);
          end
        join
      end
      wait_core_out_of_reset();
      cleared = cfg_aw_in_core_reset || core_resets != cfg_aw_core_resets;
      if (dropped) fail("register write dropped by a core reset");
      else if (cfg_aw_in_core_reset && response !== SLVERR)
        fail($sformatf("write taken during the core reset: response %b, expected SLVERR", response));
      else if (response !== OKAY && response !== SLVERR) fail($sformatf("write across a core reset: response %b", response));
      if (response === SLVERR) slverr_writes++;
      wait_cfg(20);
      if (writes_addr_open != 0 || writes_data_open != 0 || cfg_bvalid !== 1'b0) fail("a second response to one register write");
      expect_register(level_base_address(3), cleared ? 32'd0 : value,
                      $sformatf("LEVEL_BASE_LO written %0s a core reset", cleared ? "before or during" : "after"));
    end
    $display("cfg_core_reset: %0d of 12 writes held across a core reset ended with SLVERR", slverr_writes);
    if (slverr_writes == 0) fail("no register write was caught by a core reset");

    // first cycle after the core reset: the release is timed so that a cfg edge follows the second synchronizer edge
    for (int parity = 0; parity < 2; parity++) begin
      rst_core_n = 1'b0;
      wait_core(6 + parity);
      #(period_ns * 0.4);
      rst_core_n = 1'b1;
      wait_core(2);
      if (clk_cfg !== 1'b0) core_step();
      cfg_read_status(REG_ID, data, response, dropped);
      if (cfg_address_wait != 1) fail("register read not taken in the first cycle after the core reset");
      if (response !== OKAY || data !== ID_VALUE) fail($sformatf("first read after the core reset: response %b data %h", response, data));
      if (cfg_ar_time - core_reset_end_time > 1.01 * period_ns)
        fail($sformatf("first read after the core reset taken %0.3f ns after the reset ended", cfg_ar_time - core_reset_end_time));
    end

    // first cycle after the cfg reset
    for (int parity = 0; parity < 2; parity++) begin
      pulse_cfg_reset(0.25 + 0.5 * parity, 3);
      cfg_step();
      cfg_step();
      cfg_read_status(REG_ID, data, response, dropped);
      if (cfg_address_wait != 1) fail("register read not taken in the first cycle after the cfg reset");
      if (response !== OKAY || data !== ID_VALUE) fail($sformatf("first read after the cfg reset: response %b data %h", response, data));
      if (last_cfg_ar_handshake != cfg_reset_end_cycle)
        fail($sformatf("first read after the cfg reset taken %0d cfg cycles after the reset ended", last_cfg_ar_handshake - cfg_reset_end_cycle));
    end

    // the block still works
    program_bases();
    run_tasks(first_task, task_total, 100000);
    finish_cases("cfg_core_reset");
  endtask

  // every walk waits on memory, so each task must raise the walks of exactly the lane that dispatch chose
  task automatic dispatch_order_body();
    int walks_before [4];
    int walks_after [4];
    int expected;
    logic [31:0] data;
    u_memory.hold = 1;
    for (int t = service_first; t < service_first + service_count; t++) begin
      expected = -1;
      for (int lane = 0; lane < 4; lane++) begin
        cfg_read(REG_LANE + 12'(32 * lane + 20), data);
        walks_before[lane] = int'(data);
        if (walks_before[lane] < 8 && (expected < 0 || walks_before[lane] < walks_before[expected])) expected = lane;
      end
      task_lane[t] = expected;
      send_tasks(t, 1);
      wait_core(8);
      for (int lane = 0; lane < 4; lane++) begin
        cfg_read(REG_LANE + 12'(32 * lane + 20), data);
        walks_after[lane] = int'(data);
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (walks_after[lane] != walks_before[lane] + (lane == expected ? 1 : 0))
          fail($sformatf("task with tag %0d: LANE_WALKS %0d %0d %0d %0d before and %0d %0d %0d %0d after, expected lane %0d",
                         desc1[t][23:16], walks_before[0], walks_before[1], walks_before[2], walks_before[3], walks_after[0],
                         walks_after[1], walks_after[2], walks_after[3], expected));
      end
    end
    u_memory.hold = 0;
  endtask

  // Each lane holds walks of its own since the counters were cleared, so its counted steps can't pass the
  // steps of its walks in the reference model, and a walk that has to search loses cycles to a probe.
  task automatic lane_walks_body();
    logic [31:0] steps;
    logic [31:0] lost_probe;
    longint most [4];
    bit search [4];
    bit calm [4];
    most = '{0, 0, 0, 0};
    search = '{0, 0, 0, 0};
    calm = '{1, 1, 1, 1};
    for (int t = service_first; t < service_first + service_count; t++) begin
      if (task_lane[t] < 0 || task_walk[t][47:34] != '0) begin
        fail($sformatf("task with tag %0d has no lane or no walk expectation", desc1[t][23:16]));
        return;
      end
      most[task_lane[t]] += longint'(task_walk[t][15:0]);
      if (task_walk[t][32]) search[task_lane[t]] = 1;
      if (!task_walk[t][33]) calm[task_lane[t]] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      cfg_read(REG_LANE + 12'(32 * lane), steps);
      cfg_read(REG_LANE + 12'(32 * lane + 12), lost_probe);
      $display("lane %0d: %0d counted steps of at most %0d, %0d cycles lost to a probe", lane, steps, most[lane], lost_probe);
      if (longint'(steps) > most[lane])
        fail($sformatf("lane %0d: %0d counted steps, above the %0d steps of its walks in the reference model", lane, steps, most[lane]));
      if (search[lane] && lost_probe == 0) fail($sformatf("lane %0d: no cycle lost to a probe in a walk that has to search", lane));
      if (calm[lane] && lost_probe != 0)
        fail($sformatf("lane %0d: %0d cycles lost to a probe in walks that move no head by the smallest window", lane, lost_probe));
    end
  endtask

  task automatic poll_invalidate_done(string when);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      cfg_read(REG_IRQ_STATUS, data);
      polls++;
      if (polls > 2000) begin
        fail($sformatf("%s: INVALIDATE_DONE not set", when));
        return;
      end
    end while (!data[IRQ_INVALIDATE_DONE]);
  endtask

  // a second INVALIDATE while the first waits on a refill gives one clear and one INVALIDATE_DONE
  task automatic invalidate_merge_body();
    logic [31:0] data;
    longint reads;
    int waited;
    u_memory.hold = 1;
    reads = u_memory.reads_total;
    fork
      send_tasks(service_first, service_count);
    join_none
    waited = 0;
    while (u_memory.reads_total == reads && waited < 2000) begin
      core_step();
      waited++;
    end
    if (u_memory.reads_total == reads) fail("no refill to hold the invalidation back");
    clear_irq(5'b01000);
    cfg_write(REG_COMMAND, 32'h1);
    cfg_read(REG_STATUS, data);
    if (data[1] !== 1'b1) fail("STATUS.INVALIDATING low while a refill holds the invalidation back");
    cfg_write(REG_COMMAND, 32'h1);
    cfg_read(REG_STATUS, data);
    if (data[1] !== 1'b1) fail("STATUS.INVALIDATING low after the second INVALIDATE");
    cfg_read(REG_IRQ_STATUS, data);
    if (data[IRQ_INVALIDATE_DONE] !== 1'b0) fail("INVALIDATE_DONE set while a refill is outstanding");
    u_memory.hold = 0;
    poll_invalidate_done("merged INVALIDATE");
    clear_irq(5'b01000);
    wait_core(300);
    cfg_read(REG_STATUS, data);
    if (data[1] !== 1'b0) fail("STATUS.INVALIDATING high again after a merged INVALIDATE");
    cfg_read(REG_IRQ_STATUS, data);
    if (data[IRQ_INVALIDATE_DONE] !== 1'b0) fail("a second INVALIDATE_DONE after a merged INVALIDATE");
  endtask

  // INVALIDATE again at every INVALIDATE_DONE while the streams wait on slow refills
  task automatic invalidate_storm_body();
    logic [31:0] data;
    int storms;
    int held [$];
    storms = 0;
    while (tasks_open(service_first, service_count) != 0) begin
      cfg_write(REG_COMMAND, 32'h1);
      held = reads_at_write;
      poll_invalidate_done("INVALIDATE under traffic");
      foreach (held[index]) begin
        if (!u_memory.read_finished.exists(held[index]))
          fail($sformatf("INVALIDATE_DONE before the last beat of read %0d, outstanding when INVALIDATE was written", held[index]));
      end
      clear_irq(5'b01000);
      storms++;
    end
    $display("read_error: %0d invalidations during the run", storms);
    if (storms < 4) fail($sformatf("only %0d invalidations during the run", storms));
  endtask

  // CLEAR_COUNTERS with no event in flight, so the counters start again from 0
  task automatic clear_counters_idle();
    cfg_write(REG_COMMAND, 32'h2);
    done_base = raw_done;
    tuples_base = raw_tuples;
    reserved_model = 0;
    dropped_model = 0;
    misses_base = u_memory.reads_since_reset;
    for (int index = 0; index < 26; index++) begin
      logic [11:0] address;
      address = index < 20 ? REG_LANE + 12'(32 * (index / 5) + 4 * (index % 5)) : REG_TASKS_DONE + 12'(4 * (index - 20));
      expect_register(address, 32'd0, $sformatf("counter at %h after CLEAR_COUNTERS", address));
    end
  endtask

  // an error response on one read
  task automatic test_read_error();
    string second;
    int errors_before;
    case_arguments("operands");
    start_up();
    load_and_program(case_name, first_task, task_total);
    u_memory.error_read = 1;
    set_irq_enable(5'b00100);
    run_tasks(first_task, task_total, 100000);
    if (u_memory.error_beats == 0) fail("no error response was given");
    finish_cases("read_error");

    // INVALIDATE written again at every INVALIDATE_DONE while the lanes wait on slow refills, the first
    // of them answered with an error
    second = "starve_r1";
    void'($value$plusargs("case2=%s", second));
    load_and_program(second, first_task, task_total);
    invalidate();
    clear_irq(5'b01100);
    u_memory.random_mode = 1;
    u_memory.latency_low = 20;
    u_memory.latency_span = 21;
    errors_before = u_memory.error_beats;
    u_memory.error_read = u_memory.reads_total;
    fork
      run_tasks(first_task, task_total, 100000);
      call_task_service(SERVICE_STORM, first_task, task_total);
    join
    if (u_memory.error_beats == errors_before) fail("no error response was given under the invalidations");
    if (irq_model[IRQ_READ_ERROR] !== 1'b1) fail("the error response was not seen at the port");
    finish_cases("read_error storm");
  endtask

  // cases in sequence, with INVALIDATE between images
  task automatic test_cases();
    string names [4];
    int rotations [4];
    names[0] = "random_mixed";
    names[1] = "";
    names[2] = "";
    names[3] = "";
    rotations = '{0, 0, 0, 0};
    void'($value$plusargs("case=%s", names[0]));
    void'($value$plusargs("case2=%s", names[1]));
    void'($value$plusargs("case3=%s", names[2]));
    void'($value$plusargs("case4=%s", names[3]));
    void'($value$plusargs("rotate=%d", rotations[0]));
    void'($value$plusargs("rotate2=%d", rotations[1]));
    void'($value$plusargs("rotate3=%d", rotations[2]));
    void'($value$plusargs("rotate4=%d", rotations[3]));
    start_up();
    figures_every_lane = 0;
    for (int index = 0; index < 4; index++) begin
      real block_rate;
      real lowest_rate;
      if (names[index] == "") continue;
      load_and_program(names[index], first_task, task_total);
      if (index > 0) invalidate();
      run_tasks_rotated(first_task, task_total, rotations[index], 100000);
      check_counters(names[index]);
      lane_figures(block_rate, lowest_rate, 0);
      clear_counters_idle();
    end
    finish_cases("cases");
  endtask

  // BUSY read across the hand-off of a task to one lane while the last task of another lane leaves
  task automatic test_busy();
    int tasks [3];
    longint taken [3];
    longint done [3];
    longint read_first;
    longint read_last;
    longint reads_before;
    longint responses_before;
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    bit held;
    int overlaps = 0;
    int judged = 0;
    start_up();
    for (int index = 0; index < 3; index++)
      tasks[index] = add_end_only_task({4{32'h8000_0000}}, {104'd0, 8'(8'hc0 + index), 4'd0, 4'd1, 4'd1, 4'd15});
    tuple_ready_percent = 100;
    task_gap = 0;

    // with the leading task the second goes to lane 1 and the third to lane 0
    for (int lead = 0; lead < 2; lead++) begin
      for (int spacing = 0; spacing < 15; spacing++) begin
        for (int offset = 0; offset < 15; offset++) begin
          for (int index = 0; index < 3; index++) begin
            taken[index] = -1;
            done[index] = -1;
          end
          read_first = -1;
          read_last = -1;
          reads_before = cfg_ar_taken;
          responses_before = cfg_r_taken;
          fork
            begin
              if (lead) begin
                send_queue.push_back(tasks[0]);
                sends_queued++;
              end
              send_queue.push_back(tasks[1]);
              sends_queued++;
              wait_core(spacing + 2 * lead);
              send_queue.push_back(tasks[2]);
              sends_queued++;
            end
            begin
              wait_core(offset + 2 * lead);
              cfg_read_status(REG_STATUS, data, response, dropped);
            end
            begin
              int waited = 0;
              while (waited < 400 && !(read_last >= 0 && done[1] >= 0 && done[2] >= 0 && (!lead || done[0] >= 0))) begin
                core_step();
                waited++;
                for (int index = 0; index < 3; index++) begin
                  if (taken[index] < 0 && task_state[tasks[index]] == SENT) taken[index] = core_cycle;
                  if (taken[index] >= 0 && done[index] < 0 && task_state[tasks[index]] == DONE) done[index] = core_cycle;
                end
                if (read_first < 0 && cfg_ar_taken != reads_before) read_first = core_cycle;
                if (read_last < 0 && cfg_r_taken != responses_before) read_last = core_cycle;
              end
              if (waited >= 400) fail("busy: tasks or the STATUS read not finished");
            end
          join
          if (taken[2] < done[1]) overlaps++;

          // a task is surely held from the cycle after its handshake to the cycle before its end-only slot leaves
          held = 1;
          for (longint cycle = read_first; cycle <= read_last; cycle++) begin
            bit some = 0;
            for (int index = 0; index < 3; index++) some |= taken[index] >= 0 && taken[index] < cycle && cycle < done[index];
            held &= some;
          end
          if (held) begin
            judged++;
            if (response !== OKAY || data[0] !== 1'b1)
              fail($sformatf("busy: STATUS reads %h (response %b) with a task held in every cycle from %0d to %0d, tasks taken at %0d %0d %0d and done at %0d %0d %0d",
                             data, response, read_first, read_last, taken[0], taken[1], taken[2], done[0], done[1], done[2]));
          end
        end
      end
    end
    $display("busy: %0d reads judged, %0d rounds with the third task taken before the second ended", judged, overlaps);
    if (overlaps < 20 || judged < 20) fail("busy: too few hand-offs with a task held throughout a read");
    check_counters("busy");
  endtask

  // the runs are split over two processes, because one process holding them all compiles for minutes
  bit tests_start = 0;

  initial begin
    wait (tests_start);
    case (test_name)
      "workload": begin
        test_workload();
        finish_run();
      end
      "r2": begin
        test_r2();
        finish_run();
      end
      "r3": begin
        test_r3();
        finish_run();
      end
      "r4": begin
        test_r4();
        finish_run();
      end
      "r5": begin
        test_r5();
        finish_run();
      end
      default: ;
    endcase
  end

  initial begin
    wait (tests_start);
    case (test_name)
      "r6": begin
        test_r6();
        finish_run();
      end
      "r7": begin
        test_r7();
        finish_run();
      end
      "invalidate": begin
        test_invalidate();
        finish_run();
      end
      "cfg_core_reset": begin
        test_cfg_core_reset();
        finish_run();
      end
      "read_error": begin
        test_read_error();
        finish_run();
      end
      "cases": begin
        test_cases();
        finish_run();
      end
      "busy": begin
        test_busy();
        finish_run();
      end
      default: ;
    endcase
  end

  // watchdog
  longint watchdog_cycles = 150000;

  initial begin
    for (int index = 0; index < 256; index++) tag_owner[index] = -1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    $timeformat(-9, 3, " ns", 0);
    union_enabled = $test$plusargs("union");
    trace = $test$plusargs("trace");
    rng_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    u_memory.rng_state = 32'h6a09_e667 ^ seed;
    u_noc.rng_state = 32'hbb67_ae85 ^ seed;
    case (test_name)
      "workload", "r2", "r3", "r4", "r5", "r6", "r7", "invalidate", "cfg_core_reset", "read_error", "cases", "busy": tests_start = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    #1;
    wait_core(int'(watchdog_cycles));
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
    finish_run();
  end

endmodule
