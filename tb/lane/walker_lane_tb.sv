module walker_lane_tb;
  import fw_pkg::*;

  localparam int IMAGE_WORDS = 65536;
  localparam int MAX_TASKS = 256;
  localparam int MAX_SLOTS = 16384;
  localparam int QUEUE_DEPTH = 8;
  localparam int RESET_CYCLES = 6;
  localparam int MAX_CYCLES = 400000;
  localparam int STALL_CYCLES = 6000;

  localparam int FLAG_RANDOM_MEMORY = 0;
  localparam int FLAG_RANDOM_TUPLE_READY = 1;
  localparam int FLAG_HOLD = 2;
  localparam int FLAG_RESET = 3;
  localparam int FLAG_CEILING = 4;
  localparam int FLAG_STEPS = 5;
  localparam int FLAG_PROBE = 6;
  localparam int FLAG_FLOOR = 7;
  localparam int FLAG_SERIAL = 8;
  localparam int FLAG_NO_PROBE = 9;

  // clock and reset
  logic clk_core = 1'b0;
  logic sample_clock = 1'b0;
  logic rst_port_n = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 1.176;

  // dut ports
  logic task_valid = 1'b0;
  logic task_ready;
  logic [NUM_OPS*POS_W-1:0] task_root = '0;
  logic [OPCODE_W-1:0] task_opcode = '0;
  logic [DEPTH_W-1:0] task_depth = '0;
  logic [NUM_OPS-1:0] task_opmask = '0;
  logic [TAG_W-1:0] task_tag = '0;
  logic tuple_valid;
  logic tuple_ready = 1'b0;
  logic [SLOT_W-1:0] tuple_data;
  logic seg_req_valid;
  logic seg_req_ready = 1'b0;
  logic [1:0] seg_req_operand;
  logic [LEVEL_W-1:0] seg_req_level;
  logic [POS_W-1:0] seg_req_pos;
  logic [COUNT_W-1:0] seg_req_count;
  logic seg_rsp_valid = 1'b0;
  logic [1:0] seg_rsp_operand = '0;
  logic [ENTRY_W-1:0] seg_rsp_data = '0;
  logic seg_rsp_last = 1'b0;
  logic [3:0] ctl_walks;
  logic ctl_task_done;
  logic ctl_task_reserved;
  logic ctl_step;
  logic ctl_counted;
  logic ctl_lost_window;
  logic ctl_lost_probe;
  logic ctl_lost_emit;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  walker_lane dut (
    .clk_core          (clk_core),
    .rst_n             (rst_port_n),
    .task_valid        (task_valid),
    .task_ready        (task_ready),
    .task_root         (task_root),
    .task_opcode       (task_opcode),
    .task_depth        (task_depth),
    .task_opmask       (task_opmask),
    .task_tag          (task_tag),
    .tuple_valid       (tuple_valid),
    .tuple_ready       (tuple_ready),
    .tuple_data        (tuple_data),
    .seg_req_valid     (seg_req_valid),
    .seg_req_ready     (seg_req_ready),
    .seg_req_operand   (seg_req_operand),
    .seg_req_level     (seg_req_level),
    .seg_req_pos       (seg_req_pos),
    .seg_req_count     (seg_req_count),
    .seg_rsp_valid     (seg_rsp_valid),
    .seg_rsp_operand   (seg_rsp_operand),
    .seg_rsp_data      (seg_rsp_data),
    .seg_rsp_last      (seg_rsp_last),
    .ctl_walks         (ctl_walks),
    .ctl_task_done     (ctl_task_done),
    .ctl_task_reserved (ctl_task_reserved),
    .ctl_step          (ctl_step),
    .ctl_counted       (ctl_counted),
    .ctl_lost_window   (ctl_lost_window),
    .ctl_lost_probe    (ctl_lost_probe),
    .ctl_lost_emit     (ctl_lost_emit),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Processes on the rising edge judge copies of the outputs taken 100 ps before it, and the inputs change
  // after it, because at a shared edge the simulator may run a bench process before or after the lane's
  // flops and gated clocks.
  logic task_ready_s;
  logic tuple_valid_s;
  logic [SLOT_W-1:0] tuple_data_s;
  logic seg_req_valid_s;
  logic [1:0] seg_req_operand_s;
  logic [LEVEL_W-1:0] seg_req_level_s;
  logic [POS_W-1:0] seg_req_pos_s;
  logic [COUNT_W-1:0] seg_req_count_s;
  logic [3:0] ctl_walks_s;
  logic ctl_task_done_s;
  logic ctl_task_reserved_s;
  logic ctl_step_s;
  logic ctl_counted_s;
  logic ctl_lost_window_s;
  logic ctl_lost_probe_s;
  logic ctl_lost_emit_s;

  always @(posedge sample_clock) begin
    task_ready_s = task_ready;
    tuple_valid_s = tuple_valid;
    tuple_data_s = tuple_data;
    seg_req_valid_s = seg_req_valid;
    seg_req_operand_s = seg_req_operand;
    seg_req_level_s = seg_req_level;
    seg_req_pos_s = seg_req_pos;
    seg_req_count_s = seg_req_count;
    ctl_walks_s = ctl_walks;
    ctl_task_done_s = ctl_task_done;
    ctl_task_reserved_s = ctl_task_reserved;
    ctl_step_s = ctl_step;
    ctl_counted_s = ctl_counted;
    ctl_lost_window_s = ctl_lost_window;
    ctl_lost_probe_s = ctl_lost_probe;
    ctl_lost_emit_s = ctl_lost_emit;
  end

  // case files
  string case_name = "";
  string case_dir = "";
  logic [63:0] meta [0:7];
  logic [39:0] level_base [0:35];
  logic [63:0] image [0:IMAGE_WORDS-1];
  logic [127:0] beats [0:2*MAX_TASKS-1];
  logic [SLOT_W-1:0] expected [0:MAX_SLOTS-1];

  int task_count = 0;
  int slot_count = 0;
  int image_words = 0;
  logic [39:0] image_base = '0;
  logic [63:0] flags = '0;
  int reset_after_tasks = 0;
  logic [3:0] read_mask = '0;
  int case_parameter = 0;
  int deepest = 0;
  longint steps_most = 0;
  longint steps_fewest = 0;
  logic union_enabled = 1'b0;
  logic trace = 1'b0;
  int error_limit = 20;
  logic workload = 1'b0;
  int unsigned seed = 1;

  int task_first [MAX_TASKS];
  int task_last [MAX_TASKS];
  int tag_task [256];
  logic [63:0] walk_expect [0:MAX_TASKS-1];

  // run state
  int errors = 0;
  int cycle = 0;
  int cycles_since_reset = 0;
  logic reset_acted = 1'b0;
  logic checking;
  logic release_all = 1'b0;
  logic finished = 1'b0;
  logic loaded = 1'b0;
  logic [31:0] task_random = 32'h1;
  logic [31:0] memory_random = 32'h1;
  logic [31:0] tuple_random = 32'h1;

  assign checking = reset_acted && rst_n;

  // the lane registers rst_n once, so the bench judges its ports against that copy
  always @(posedge clk_core) begin
    rst_n <= rst_port_n;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= error_limit) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic is_reserved(logic [3:0] opcode, logic [3:0] depth, logic [3:0] opmask);
    logic known;
    known = opcode == OP_INTERSECT || (union_enabled && opcode == OP_UNION);
    return !known || depth == 0 || int'(depth) > NUM_LEVELS || opmask == 0;
  endfunction

  function automatic string slot_text(logic [SLOT_W-1:0] slot);
    return $sformatf("tag %0d end %0d valid %0d mask %b coord %h pos %h %h %h %h top %h",
                     slot[SLOT_TAG_LSB +: TAG_W], slot[SLOT_END_BIT], slot[SLOT_VALID_BIT],
                     slot[SLOT_MASK_LSB +: 4], slot[31:0], slot[63:32], slot[95:64], slot[127:96],
                     slot[159:128], slot[191:174]);
  endfunction

  // case loading
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("test=%s", case_name)) begin
      workload = case_name == "workload";
    end else begin
      void'($value$plusargs("case=%s", case_name));
    end
    void'($value$plusargs("seed=%d", seed));
    union_enabled = $test$plusargs("union");
    trace = $test$plusargs("trace");
    void'($value$plusargs("error_limit=%d", error_limit));

    for (int i = 0; i < 8; i++) meta[i] = '0;
    for (int i = 0; i < 256; i++) tag_task[i] = -1;
    if (case_name == "") begin
      $display("ERROR no +case or +test given");
      $display("BENCH FAIL");
      $finish;
    end
    case_dir = {"tests/cases/", case_name};
    $readmemh({case_dir, "/meta.hex"}, meta);
    image_base = meta[0][39:0];
    image_words = int'(meta[1]);
    task_count = int'(meta[2]);
    slot_count = int'(meta[3]);
    flags = meta[4];
    steps_most = longint'(meta[5][31:0]);
    steps_fewest = longint'(meta[5][63:32]);
    read_mask = meta[6][3:0];
    case_parameter = int'(meta[7][31:0]);
    reset_after_tasks = int'(meta[7][47:32]);
    if (task_count < 1 || task_count > MAX_TASKS || slot_count < task_count || slot_count > MAX_SLOTS
        || image_words < 1 || image_words > IMAGE_WORDS) begin
      $display("ERROR case %s: meta.hex missing or out of range", case_name);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({case_dir, "/base.hex"}, level_base);
    $readmemh({case_dir, "/image.hex"}, image, 0, image_words - 1);
    $readmemh({case_dir, "/tasks.hex"}, beats, 0, 2 * task_count - 1);
    $readmemh({case_dir, "/expect.hex"}, expected, 0, slot_count - 1);
    // bits 47:34 of every line are zero, so a line that stays all ones was not read
    if (flags[FLAG_SERIAL]) begin
      for (int t = 0; t < task_count; t++) walk_expect[t] = '1;
      $readmemh({case_dir, "/walks.hex"}, walk_expect, 0, task_count - 1);
      for (int t = 0; t < task_count; t++) begin
        if (walk_expect[t][47:34] != '0) begin
          $display("ERROR case %s: walks.hex missing or short", case_name);
          $display("BENCH FAIL");
          $finish;
        end
      end
    end

    // split the expected slots by task
    begin
      int index;
      index = 0;
      for (int t = 0; t < task_count; t++) begin
        logic [7:0] tag;
        tag = beats[2*t+1][23:16];
        if (tag_task[tag] != -1) begin
          $display("ERROR case %s: tag %0d used twice", case_name, tag);
          $display("BENCH FAIL");
          $finish;
        end
        tag_task[tag] = t;
        if (!is_reserved(beats[2*t+1][3:0], beats[2*t+1][7:4], beats[2*t+1][11:8]) && int'(beats[2*t+1][7:4]) > deepest)
          deepest = int'(beats[2*t+1][7:4]);
        task_first[t] = index;
        while (index < slot_count && !expected[index][SLOT_END_BIT]) index++;
        if (index >= slot_count || expected[index][SLOT_TAG_LSB +: TAG_W] != tag) begin
          $display("ERROR case %s: expect.hex does not end task %0d", case_name, t);
          $display("BENCH FAIL");
          $finish;
        end
        task_last[t] = index;
        index++;
      end
      if (index != slot_count) begin
        $display("ERROR case %s: expect.hex holds slots after the last task", case_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
    task_random = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
    memory_random = 32'h8765_4321 ^ (seed * 32'h85eb_ca6b);
    tuple_random = 32'h0bad_cafe ^ (seed * 32'hc2b2_ae35);
    if (task_random == 0) task_random = 1;
    if (memory_random == 0) memory_random = 1;
    if (tuple_random == 0) tuple_random = 1;
    $display("case %s seed %0d: %0d tasks, %0d slots, %0d image words, flags %h", case_name, seed, task_count,
             slot_count, image_words, flags);
    loaded = 1'b1;
  end

  // clock, and the sample point 100 ps before each rising edge
  initial begin
    realtime half;
    #1ps;
    half = period_ns * 1ns / 2.0;
    forever begin
      #(half - 100ps);
      sample_clock = 1'b1;
      #100ps;
      clk_core = 1'b1;
      #(half);
      clk_core = 1'b0;
      sample_clock = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_acted <= 1'b1;
      cycles_since_reset <= 0;
    end else begin
      cycles_since_reset <= cycles_since_reset + 1;
    end
  end

  function automatic logic holding();
    return flags[FLAG_HOLD] && cycles_since_reset < case_parameter;
  endfunction

  // dispatch
  logic offer_valid = 1'b0;
  logic [NUM_OPS*POS_W-1:0] offer_root = '0;
  logic [OPCODE_W-1:0] offer_opcode = '0;
  logic [DEPTH_W-1:0] offer_depth = '0;
  logic [NUM_OPS-1:0] offer_opmask = '0;
  logic [TAG_W-1:0] offer_tag = '0;
  int send_index = 0;
  int send_limit = 0;
  int send_gap = 0;
  logic lane_idle = 1'b1;

  always @(posedge clk_core) begin
    if (loaded) begin
      logic fired;
      fired = task_valid && task_ready_s && rst_n && reset_acted;
      if (fired) begin
        send_index = send_index + 1;
        offer_valid <= 1'b0;
        send_gap = 0;
        if (flags[FLAG_RANDOM_MEMORY] && next_random(task_random) % 3 == 0) send_gap = next_random(task_random) % 24;
      end

      // idle task fields carry noise in the random cases, which the lane must ignore
      if (!task_valid && flags[FLAG_RANDOM_MEMORY]) begin
        offer_root <= {next_random(task_random), next_random(task_random), next_random(task_random), next_random(task_random)};
        offer_opcode <= 4'(next_random(task_random));
        offer_depth <= 4'(next_random(task_random));
        offer_opmask <= 4'(next_random(task_random));
        offer_tag <= 8'(next_random(task_random));
      end

      send_limit = flags[FLAG_RESET] && !release_all ? reset_after_tasks : task_count;
      if (!rst_n && release_all) send_gap = 0;
      if (!(task_valid && !(task_ready_s && rst_n && reset_acted))) begin
        if (send_gap > 0) begin
          send_gap = send_gap - 1;
        end else if (send_index < send_limit && (!flags[FLAG_SERIAL] || (lane_idle && !fired))) begin
          offer_valid <= 1'b1;
          offer_root <= beats[2*send_index];
          offer_opcode <= beats[2*send_index+1][3:0];
          offer_depth <= beats[2*send_index+1][7:4];
          offer_opmask <= beats[2*send_index+1][11:8];
          offer_tag <= beats[2*send_index+1][23:16];
        end
      end
    end
  end

  // crossbar: one entry per cycle, requests served in order
  typedef struct packed {
    logic [1:0] operand;
    logic [3:0] level;
    logic [31:0] pos;
    logic [8:0] count;
  } request_t;

  request_t queue [QUEUE_DEPTH];
  int queue_count = 0;
  logic serving = 1'b0;
  request_t current;
  int served = 0;
  int serve_delay = 0;
  logic [3:0] outstanding = '0;
  logic runs_pending = 1'b0;
  int memory_mode = 0;
  int requests = 0;
  int entries = 0;
  logic request_ready = 1'b0;
  logic entry_valid = 1'b0;
  logic [1:0] entry_operand = '0;
  logic [ENTRY_W-1:0] entry_data = '0;
  logic entry_last = 1'b0;

  function automatic logic [39:0] entry_address(request_t request, int offset);
    return level_base[9*request.operand + request.level] + 40'(8 * (64'(request.pos) + 64'(offset)));
  endfunction

  function automatic logic entry_in_image(logic [39:0] address);
    logic [39:0] offset;
    offset = address - image_base;
    return offset[2:0] == 0 && (offset >> 3) < 40'(image_words);
  endfunction

  always @(posedge clk_core) begin
    if (!rst_n) begin
      queue_count = 0;
      serving = 1'b0;
      outstanding = '0;
      runs_pending <= 1'b0;
      entry_valid <= 1'b0;
      entry_last <= 1'b0;
      request_ready <= 1'b1;
    end else if (loaded) begin
      if (seg_rsp_valid && seg_rsp_last) outstanding[seg_rsp_operand] = 1'b0;

      // requests
      if (seg_req_valid_s && seg_req_ready && reset_acted) begin
        request_t request;
        request.operand = seg_req_operand_s;
        request.level = seg_req_level_s;
        request.pos = seg_req_pos_s;
        request.count = {1'b0, seg_req_count_s};
        requests++;
        if (int'(seg_req_level_s) > deepest) fail($sformatf("run request at level %0d, below the deepest task", seg_req_level_s));
        if (seg_req_count_s == 0 || int'(seg_req_count_s) > RUN_MAX) fail($sformatf("run request of %0d entries", seg_req_count_s));
        // a run begins with the entry before the first entry that it walks, so one of a single entry past position 0
        // walks none: the run of an empty fiber
        if (seg_req_count_s == 1 && seg_req_pos_s != 0)
          fail($sformatf("run request of one entry at position %h, which walks no entry: operand %0d level %0d",
                         seg_req_pos_s, seg_req_operand_s, seg_req_level_s));
        if (!read_mask[seg_req_operand_s]) fail($sformatf("run request for operand %0d, which no task of this case reads", seg_req_operand_s));
        if (outstanding[seg_req_operand_s]) fail($sformatf("second outstanding run request for operand %0d", seg_req_operand_s));
        if (!entry_in_image(entry_address(request, 0)) || !entry_in_image(entry_address(request, int'(request.count) - 1)))
          fail($sformatf("run request outside the arrays: operand %0d level %0d position %h count %0d",
                         seg_req_operand_s, seg_req_level_s, seg_req_pos_s, seg_req_count_s));
        outstanding[seg_req_operand_s] = 1'b1;
        if (queue_count < QUEUE_DEPTH) begin
          queue[queue_count] = request;
          queue_count++;
        end else begin
          fail("more run requests queued than operands");
        end
      end

      // entries
      entry_valid <= 1'b0;
      entry_last <= 1'b0;
      if (flags[FLAG_RANDOM_MEMORY]) begin
        entry_operand <= 2'(next_random(memory_random));
        entry_data <= {next_random(memory_random), next_random(memory_random)};
        entry_last <= 1'(next_random(memory_random));
      end
      if (!serving && queue_count > 0) begin
        current = queue[0];
        for (int i = 1; i < QUEUE_DEPTH; i++) queue[i-1] = queue[i];
        queue_count--;
        serving = 1'b1;
        served = 0;
        serve_delay = flags[FLAG_RANDOM_MEMORY] ? int'(next_random(memory_random) % 8) : 2;
      end else if (serving) begin
        if (serve_delay > 0) begin
          serve_delay--;
        end else if (!flags[FLAG_RANDOM_MEMORY] || memory_mode == 0 || next_random(memory_random) % 4 != 0) begin
          logic [39:0] address;
          address = entry_address(current, served);
          entry_valid <= 1'b1;
          entry_operand <= current.operand;
          entry_data <= entry_in_image(address) ? image[int'((address - image_base) >> 3)] : 64'hdead_beef_dead_beef;
          entry_last <= served == int'(current.count) - 1;
          entries++;
          served++;
          if (served == int'(current.count)) serving = 1'b0;
        end
      end

      runs_pending <= outstanding != 0;
      if (cycle % 97 == 0) memory_mode = int'(next_random(memory_random) % 3);
      if (holding()) begin
        request_ready <= 1'b0;
      end else if (flags[FLAG_RANDOM_MEMORY]) begin
        request_ready <= memory_mode == 0 || next_random(memory_random) % 4 != 0;
      end else begin
        request_ready <= 1'b1;
      end
    end
  end

  // merge
  int tuple_mode = 0;
  logic merge_ready = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      merge_ready <= 1'b1;
    end else if (loaded) begin
      if (cycle % 64 == 0) tuple_mode = int'(next_random(tuple_random) % 4);
      if (holding()) begin
        merge_ready <= 1'b0;
      end else if (flags[FLAG_RANDOM_TUPLE_READY] && !finished) begin
        case (tuple_mode)
          0: merge_ready <= 1'b1;
          1: merge_ready <= next_random(tuple_random) % 2 == 0;
          2: merge_ready <= next_random(tuple_random) % 8 == 0;
          default: merge_ready <= next_random(tuple_random) % 8 != 0;
        endcase
      end else begin
        merge_ready <= 1'b1;
      end
    end
  end

  // input drive
  // The random cases change the task port three quarters into the cycle, after the falling edge, so that
  // a walk context that takes the task on the wrong edge loads the previous one.
  always @(posedge clk_core) begin
    #100ps;
    tuple_ready = merge_ready;
    seg_req_ready = request_ready;
    seg_rsp_valid = entry_valid;
    seg_rsp_operand = entry_operand;
    seg_rsp_data = entry_data;
    seg_rsp_last = entry_last;
    if (flags[FLAG_RANDOM_MEMORY]) #(period_ns * 0.75ns - 100ps);
    task_valid = offer_valid;
    task_root = offer_root;
    task_opcode = offer_opcode;
    task_depth = offer_depth;
    task_opmask = offer_opmask;
    task_tag = offer_tag;
  end

  // scoreboard and counters
  logic accepted [MAX_TASKS];
  logic completed [MAX_TASKS];
  logic aborted [MAX_TASKS];
  int next_slot [MAX_TASKS];
  int accepted_count = 0;
  int completed_count = 0;
  int aborted_count = 0;
  int slots_received = 0;
  int reserved_accepted = 0;
  int held = 0;
  int last_progress = 0;
  logic rst_n_before = 1'b0;
  logic ready_fell = 1'b0;

  longint counted = 0;
  longint steps = 0;
  longint uncounted_steps = 0;
  longint lost_window = 0;
  longint lost_probe = 0;
  longint lost_emit = 0;
  longint busy = 0;

  // per task, when tasks are sent one at a time
  int walk_task = 0;
  longint walk_steps [MAX_TASKS];
  longint walk_counted [MAX_TASKS];
  longint walk_lost_window [MAX_TASKS];
  longint walk_lost_probe [MAX_TASKS];

  initial begin
    for (int t = 0; t < MAX_TASKS; t++) begin
      accepted[t] = 1'b0;
      completed[t] = 1'b0;
      aborted[t] = 1'b0;
      next_slot[t] = 0;
      walk_steps[t] = 0;
      walk_counted[t] = 0;
      walk_lost_window[t] = 0;
      walk_lost_probe[t] = 0;
    end
  end

  always @(posedge clk_core) begin
    logic task_fire;
    logic tuple_fire;
    logic end_fire;
    task_fire = task_valid && task_ready_s;
    tuple_fire = tuple_valid_s && tuple_ready;
    end_fire = tuple_fire && tuple_data_s[SLOT_END_BIT];

    if (loaded && reset_acted && !rst_n) begin
      held = 0;
      lane_idle <= 1'b1;
      if (rst_n_before) begin
        for (int t = 0; t < task_count; t++) begin
          if (accepted[t] && !completed[t] && !aborted[t]) begin
            aborted[t] = 1'b1;
            aborted_count++;
          end
        end
      end
    end

    if (loaded && reset_acted && rst_n) begin
      // task port
      if (!rst_n_before && task_valid && task_ready_s !== 1'b1)
        fail("task offered in the first cycle after reset was not accepted");
      if (task_fire) begin
        int t;
        t = tag_task[task_tag];
        if (t < 0 || accepted[t]) begin
          fail($sformatf("task with tag %0d accepted twice or unknown", task_tag));
        end else begin
          accepted[t] = 1'b1;
          accepted_count++;
          walk_task = t;
        end
        if (ctl_walks_s >= 4'(NUM_CONTEXTS)) fail($sformatf("task accepted while %0d walks are held", ctl_walks_s));
        last_progress = cycle;
      end
      if (ctl_task_reserved_s !== (task_fire && is_reserved(task_opcode, task_depth, task_opmask)))
        fail($sformatf("ctl_task_reserved %b with task handshake %b", ctl_task_reserved_s, task_fire));
      if (task_fire && is_reserved(task_opcode, task_depth, task_opmask)) reserved_accepted++;
      if (task_valid && !task_ready_s && accepted_count < task_count) ready_fell = 1'b1;
      if (ctl_walks_s > 4'(NUM_CONTEXTS)) fail($sformatf("ctl_walks reads %0d", ctl_walks_s));
      if (int'(ctl_walks_s) != held) fail($sformatf("ctl_walks reads %0d with %0d tasks held", ctl_walks_s, held));
      if (task_ready_s !== (ctl_walks_s < 4'(NUM_CONTEXTS))) fail($sformatf("task_ready %b with %0d walks held", task_ready_s, ctl_walks_s));

      // tuple port
      if (tuple_fire) begin
        logic [7:0] tag;
        int t;
        tag = tuple_data_s[SLOT_TAG_LSB +: TAG_W];
        t = tag_task[tag];
        slots_received++;
        last_progress = cycle;
        if (t < 0) begin
          fail($sformatf("slot with unknown tag: %s", slot_text(tuple_data_s)));
        end else if (!accepted[t]) begin
          fail($sformatf("slot before its task was accepted: %s", slot_text(tuple_data_s)));
        end else if (aborted[t]) begin
          fail($sformatf("slot of a task cut by reset: %s", slot_text(tuple_data_s)));
        end else if (completed[t]) begin
          fail($sformatf("slot after the end of its task: %s", slot_text(tuple_data_s)));
        end else if (tuple_data_s !== expected[task_first[t] + next_slot[t]]) begin
          fail($sformatf("task %0d slot %0d\n  got      %s\n  expected %s", t, next_slot[t], slot_text(tuple_data_s),
                         slot_text(expected[task_first[t] + next_slot[t]])));
          next_slot[t]++;
        end else begin
          next_slot[t]++;
          if (tuple_data_s[SLOT_END_BIT]) begin
            completed[t] = 1'b1;
            completed_count++;
          end
        end
      end
      if (ctl_task_done_s !== end_fire) fail($sformatf("ctl_task_done %b with end-only slot handshake %b", ctl_task_done_s, end_fire));

      // throughput accounting
      if ((ctl_lost_window_s + ctl_lost_probe_s + ctl_lost_emit_s) > 1)
        fail("a lost cycle charged to more than one cause");
      if ((ctl_lost_window_s || ctl_lost_probe_s || ctl_lost_emit_s) && !ctl_counted_s) fail("a lost cycle that is not counted");
      if ((ctl_lost_window_s || ctl_lost_probe_s || ctl_lost_emit_s) && ctl_step_s) fail("a cycle both lost and stepping");
      if (ctl_counted_s && !ctl_step_s && !(ctl_lost_window_s || ctl_lost_probe_s || ctl_lost_emit_s))
        fail("a counted cycle with neither a step nor a cause");
      if (ctl_counted_s && runs_pending) fail("a cycle counted while a run is still arriving");
      if (ctl_counted_s) counted++;
      if (ctl_counted_s && ctl_step_s) steps++;
      if (!ctl_counted_s && ctl_step_s) uncounted_steps++;
      if (ctl_lost_window_s) lost_window++;
      if (ctl_lost_probe_s) lost_probe++;
      if (ctl_lost_emit_s) lost_emit++;
      if (ctl_walks_s != 0) busy++;
      if (ctl_step_s) walk_steps[walk_task]++;
      if (ctl_counted_s) walk_counted[walk_task]++;
      if (ctl_lost_window_s) walk_lost_window[walk_task]++;
      if (ctl_lost_probe_s) walk_lost_probe[walk_task]++;
      if (seg_rsp_valid || (seg_req_valid_s && seg_req_ready)) last_progress = cycle;

      held = held + int'(task_fire) - int'(end_fire);
      lane_idle <= held == 0;

      // contexts held back by the hold
      if (flags[FLAG_HOLD] && cycles_since_reset == case_parameter - 1) begin
        if (accepted_count != NUM_CONTEXTS || ctl_walks_s != 4'(NUM_CONTEXTS) || task_ready_s !== 1'b0)
          fail($sformatf("after the hold: %0d tasks accepted, ctl_walks %0d, task_ready %b; expected %0d, %0d, 0",
                         accepted_count, ctl_walks_s, task_ready_s, NUM_CONTEXTS, NUM_CONTEXTS));
      end
    end

    if (trace)
      $display("%0d rst %b task %b%b tag %0d tuple %b%b tag %0d end %b req %b%b op %0d pos %h count %0d rsp %b%b op %0d walks %0d done %b reserved %b step %b counted %b lost %b%b%b",
               cycle, rst_n, task_valid, task_ready_s, task_tag, tuple_valid_s, tuple_ready, tuple_data_s[SLOT_TAG_LSB +: TAG_W],
               tuple_data_s[SLOT_END_BIT], seg_req_valid_s, seg_req_ready, seg_req_operand_s, seg_req_pos_s, seg_req_count_s,
               seg_rsp_valid, seg_rsp_last, seg_rsp_operand, ctl_walks_s, ctl_task_done_s, ctl_task_reserved_s, ctl_step_s,
               ctl_counted_s, ctl_lost_window_s, ctl_lost_probe_s, ctl_lost_emit_s);
    if (loaded && reset_acted && !rst_n) last_progress = cycle;
    rst_n_before = rst_n;
  end

  // port rules
  // checked at the sample point, where the ports and the bench's own reset copy are settled
  assert property (@(posedge sample_clock) disable iff (!reset_acted) !rst_n |-> !(task_valid && task_ready))
    else fail("task handshake while rst_n is low");
  assert property (@(posedge sample_clock) disable iff (!reset_acted) !rst_n |-> !(tuple_valid && tuple_ready))
    else fail("tuple handshake while rst_n is low");
  assert property (@(posedge sample_clock) disable iff (!reset_acted) !rst_n |-> !(seg_req_valid && seg_req_ready))
    else fail("run request handshake while rst_n is low");
  assert property (@(posedge sample_clock) disable iff (!checking) tuple_valid && !tuple_ready |=> tuple_valid && $stable(tuple_data))
    else fail("tuple_data changed or tuple_valid fell before tuple_ready");
  assert property (@(posedge sample_clock) disable iff (!checking)
                   seg_req_valid && !seg_req_ready |=> seg_req_valid && $stable({seg_req_operand, seg_req_level, seg_req_pos, seg_req_count}))
    else fail("run request changed or withdrawn before seg_req_ready");
  assert property (@(posedge sample_clock) disable iff (!checking) !$isunknown({task_ready, tuple_valid, seg_req_valid}))
    else fail("task_ready, tuple_valid or seg_req_valid unknown after reset");
  assert property (@(posedge sample_clock) disable iff (!checking) tuple_valid |-> !$isunknown(tuple_data))
    else fail("tuple_data unknown while valid");

  // sequence
  // The reset port changes 100 ps after an edge like the other inputs. The run is followed at the sample
  // point, after every process of the rising edge has updated the counters.
  initial begin
    wait (loaded);
    repeat (RESET_CYCLES + 4) @(posedge clk_core);
    #100ps;
    rst_port_n = 1'b1;

    if (flags[FLAG_RESET]) begin
      wait (accepted_count >= reset_after_tasks && slots_received >= case_parameter);
      #100ps;
      if (completed_count >= reset_after_tasks) fail("the reset found no walk in flight");
      $display("reset at cycle %0d after %0d slots, %0d tasks done", cycle, slots_received, completed_count);
      rst_port_n = 1'b0;
      release_all = 1'b1;
      repeat (RESET_CYCLES) @(posedge clk_core);
      #100ps;
      rst_port_n = 1'b1;
    end

    while (completed_count + aborted_count < task_count || send_index < task_count) begin
      @(posedge sample_clock);
      if (cycle > MAX_CYCLES) begin
        fail($sformatf("watchdog: %0d cycles, %0d of %0d tasks done", cycle, completed_count, task_count));
        break;
      end
      if (cycle - last_progress > STALL_CYCLES) begin
        fail($sformatf("no progress for %0d cycles: %0d of %0d tasks accepted, %0d done, %0d slots, ctl_walks %0d",
                       STALL_CYCLES, accepted_count, task_count, completed_count, slots_received, ctl_walks));
        break;
      end
    end

    // drain
    finished = 1'b1;
    repeat (16) @(posedge sample_clock);
    if (tuple_valid !== 1'b0) fail("tuple_valid high after the last task ended");
    if (seg_req_valid !== 1'b0 || outstanding != 0 || queue_count != 0) fail("run requests left after the last task ended");
    if (ctl_walks !== 4'd0) fail($sformatf("ctl_walks reads %0d after the last task ended", ctl_walks));
    for (int t = 0; t < task_count; t++) begin
      if (!aborted[t] && (!completed[t] || next_slot[t] != task_last[t] - task_first[t] + 1))
        fail($sformatf("task %0d (tag %0d) received %0d of %0d slots", t, beats[2*t+1][23:16], next_slot[t],
                       task_last[t] - task_first[t] + 1));
    end
    if (flags[FLAG_HOLD] && !ready_fell) fail("task_ready never fell with tasks waiting");
    if (flags[FLAG_RESET] && aborted_count == 0) fail("no task was cut by the reset");

    $display("cycles %0d, run requests %0d, entries %0d, slots %0d, tasks done %0d, cut by reset %0d, reserved %0d",
             cycle, requests, entries, slots_received, completed_count, aborted_count, reserved_accepted);
    $display("counted cycles %0d, steps %0d, uncounted steps %0d, cycles with a walk %0d", counted, steps, uncounted_steps, busy);
    if (busy > 0) $display("all steps per cycle with a walk %0.4f", real'(steps + uncounted_steps) / real'(busy));
    $display("lost cycles: window %0d, probe %0d, emit %0d", lost_window, lost_probe, lost_emit);
    if (counted > 0) begin
      if (workload) $display("FIGURE lane_steps_per_cycle %0.6f", real'(steps) / real'(counted));
      else $display("steps per counted cycle %0.4f", real'(steps) / real'(counted));
      if (flags[FLAG_FLOOR] && 1000 * steps < longint'(case_parameter) * counted)
        fail($sformatf("%0.6f steps per counted cycle, below the target of %0.3f", real'(steps) / real'(counted),
                       real'(case_parameter) / 1000.0));
      if (flags[FLAG_CEILING] && 1000 * steps > longint'(case_parameter) * counted)
        fail($sformatf("%0.4f steps per counted cycle, above the bound of %0.3f", real'(steps) / real'(counted),
                       real'(case_parameter) / 1000.0));
    end else if (workload) begin
      fail("the workload counted no cycle");
    end
    if (flags[FLAG_STEPS] && (steps + uncounted_steps > steps_most || steps + uncounted_steps < steps_fewest))
      fail($sformatf("%0d steps, where the advance rule takes %0d to %0d", steps + uncounted_steps, steps_fewest, steps_most));
    if (flags[FLAG_PROBE] && lost_probe == 0) fail("no counted cycle was lost to a galloping probe");
    if (flags[FLAG_NO_PROBE] && lost_probe != 0)
      fail($sformatf("%0d counted cycles lost to a galloping probe, where no advance passes the smallest window", lost_probe));
    if (!flags[FLAG_RANDOM_TUPLE_READY] && !flags[FLAG_HOLD] && lost_emit != 0)
      fail($sformatf("%0d counted cycles lost to a full emitter while tuple_ready stayed high", lost_emit));

    // walks one at a time
    if (flags[FLAG_SERIAL]) begin
      for (int t = 0; t < task_count; t++) begin
        longint most;
        longint fewest;
        most = longint'(walk_expect[t][15:0]);
        fewest = longint'(walk_expect[t][31:16]);
        if (trace || walk_steps[t] < fewest || walk_steps[t] > most || walk_lost_window[t] > longint'(walk_expect[t][63:48]))
          $display("task %0d (tag %0d): steps %0d of %0d to %0d, counted %0d, lost to window %0d, to probe %0d", t,
                   beats[2*t+1][23:16], walk_steps[t], fewest, most, walk_counted[t], walk_lost_window[t], walk_lost_probe[t]);
        if (walk_steps[t] < fewest || walk_steps[t] > most)
          fail($sformatf("task %0d: %0d steps, where the advance rule takes %0d to %0d", t, walk_steps[t], fewest, most));
        if (walk_expect[t][32] && walk_lost_probe[t] == 0)
          fail($sformatf("task %0d: no counted cycle was lost to a galloping probe", t));
        if (walk_lost_window[t] > longint'(walk_expect[t][63:48]))
          fail($sformatf("task %0d: %0d counted cycles lost to the window, above the bound of %0d", t, walk_lost_window[t],
                         walk_expect[t][63:48]));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
