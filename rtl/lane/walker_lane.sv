module walker_lane
  import fw_pkg::*;
#(
  parameter int WINDOW_DEPTH = 10
) (
  input  logic                 clk_core,
  input  logic                 rst_n,

  // task from dispatch
  input  logic                 task_valid,
  output logic                 task_ready,
  input  logic [NUM_OPS*POS_W-1:0] task_root,
  input  logic [OPCODE_W-1:0]  task_opcode,
  input  logic [DEPTH_W-1:0]   task_depth,
  input  logic [NUM_OPS-1:0]   task_opmask,
  input  logic [TAG_W-1:0]     task_tag,

  // tuple slot to merge
  output logic                 tuple_valid,
  input  logic                 tuple_ready,
  output logic [SLOT_W-1:0]    tuple_data,

  // segment requests to the crossbar
  output logic                 seg_req_valid,
  input  logic                 seg_req_ready,
  output logic [1:0]           seg_req_operand,
  output logic [LEVEL_W-1:0]   seg_req_level,
  output logic [POS_W-1:0]     seg_req_pos,
  output logic [COUNT_W-1:0]   seg_req_count,

  // segment entries from the crossbar
  input  logic                 seg_rsp_valid,
  input  logic [1:0]           seg_rsp_operand,
  input  logic [ENTRY_W-1:0]   seg_rsp_data,
  input  logic                 seg_rsp_last,

  // status
  output logic [3:0]           ctl_walks,
  output logic                 ctl_task_done,
  output logic                 ctl_task_reserved,
  output logic                 ctl_step,
  output logic                 ctl_counted,
  output logic                 ctl_lost_window,
  output logic                 ctl_lost_probe,
  output logic                 ctl_lost_emit,

  // scan
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  logic                                              return_valid;
  logic [1:0]                                        return_operand;
  logic [ENTRY_W-1:0]                                return_entry;
  logic                                              return_last;
  logic                                              request_valid;
  logic [NUM_OPS-1:0]                                fill_valid;
  logic [NUM_OPS-1:0]                                load;
  logic [7:0]                                        load_index;
  logic [NUM_OPS-1:0][POS_W-1:0]                     run_position;
  logic [NUM_OPS-1:0]                                complete;
  logic [NUM_OPS-1:0]                                run_done;
  logic [NUM_OPS-1:0][7:0]                           filled;
  logic [NUM_OPS-1:0][7:0]                           head_index;
  logic [NUM_OPS-1:0][7:0]                           tail_index;
  logic [NUM_OPS-1:0]                                window_final;
  logic [NUM_OPS-1:0]                                window_behind;
  logic [NUM_OPS-1:0][ENTRY_W-1:0]                   read_entry;
  logic [NUM_OPS-1:0][POS_W-1:0]                     child_end;
  logic [NUM_OPS-1:0]                                probe_request;
  logic [NUM_OPS-1:0][6:0]                           probe_index;
  logic [NUM_OPS-1:0]                                probe_grant;
  logic [NUM_OPS-1:0]                                ahead_request;
  logic [NUM_OPS-1:0][6:0]                           ahead_index;
  logic [NUM_OPS-1:0]                                ahead_grant;
  logic [NUM_OPS-1:0]                                gallop_start;
  logic [NUM_OPS-1:0]                                gallop_busy;
  logic [NUM_OPS-1:0]                                gallop_done;
  logic [NUM_OPS-1:0][7:0]                           gallop_result;
  logic [NUM_OPS-1:0]                                gallop_read;
  logic [NUM_OPS-1:0][WINDOW_DEPTH-1:0][COORD_W-1:0] window;
  logic [NUM_OPS-1:0][WINDOW_DEPTH-1:0]              window_valid;
  logic [NUM_OPS-1:0][WINDOW_DEPTH:0]                shift;
  logic                                              buffer_read;
  logic                                              buffer_read_head;
  logic                                              core_enable;
  logic [NUM_OPS-1:0]                                walk_mask;
  logic                                              leaf;
  logic [TAG_W-1:0]                                  walk_tag;
  logic                                              step;
  logic                                              matched;
  logic                                              level_exit;
  logic                                              advance_open;
  logic [COORD_W-1:0]                                advance_target;
  logic                                              advance_new;
  logic                                              advance_moves;
  logic                                              heads_reached;
  logic                                              leaf_match;
  logic                                              inner_match;
  logic                                              emit_stall;
  logic [COORD_W-1:0]                                head_max;
  logic [COORD_W-1:0]                                match_coordinate;
  logic                                              emit_space;
  logic                                              end_push;
  logic                                              counted;
  logic                                              probing;
  logic                                              lane_rst_n;

  // lane reset
  // registered once at the port, so rst_n loads one flop and every handshake sees the same reset
  always_ff @(posedge clk_core) begin
    lane_rst_n <= rst_n;
  end

  // returning entries
  always_ff @(posedge clk_core) begin
    if (!lane_rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= seg_rsp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    return_operand <= seg_rsp_operand;
    return_entry <= seg_rsp_data;
    return_last <= seg_rsp_last;
  end

  // level sequencer
  level_sequencer u_sequencer (
    .clk              (clk_core),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .task_valid       (task_valid),
    .task_ready       (task_ready),
    .task_root        (task_root),
    .task_opcode      (task_opcode),
    .task_depth       (task_depth),
    .task_opmask      (task_opmask),
    .task_tag         (task_tag),
    .request_valid    (request_valid),
    .request_ready    (seg_req_ready),
    .request_operand  (seg_req_operand),
    .request_level    (seg_req_level),
    .request_position (seg_req_pos),
    .request_count    (seg_req_count),
    .load             (load),
    .load_index       (load_index),
    .run_position     (run_position),
    .complete         (complete),
    .run_done         (run_done),
    .gallop_busy      (gallop_busy),
    .head_index       (head_index),
    .buffer_read      (buffer_read),
    .buffer_read_head (buffer_read_head),
    .buffer_child_end (child_end),
    .core_enable      (core_enable),
    .level_exit       (level_exit),
    .walk_mask        (walk_mask),
    .leaf             (leaf),
    .walk_tag         (walk_tag),
    .inner_match      (inner_match),
    .emit_space       (emit_space),
    .end_push         (end_push),
    .task_done        (ctl_task_done),
    .walks            (ctl_walks),
    .task_reserved    (ctl_task_reserved)
  );

  assign seg_req_valid = request_valid & lane_rst_n;

  // operand units
  for (genvar k = 0; k < NUM_OPS; k++) begin : g_operand
    logic [6:0] sequencer_index;

    assign fill_valid[k] = return_valid & (return_operand == 2'(k));
    assign sequencer_index = buffer_read_head ? head_index[k][6:0] : 7'(head_index[k] - 8'd1);
    assign child_end[k] = read_entry[k][ENTRY_W-1:COORD_W];
    assign run_done[k] = complete[k] & ~gallop_busy[k] & (head_index[k] == filled[k]);

    segment_buffer u_buffer (
      .clk             (clk_core),
      .rst_n           (lane_rst_n),
      .load            (load[k]),
      .fill_valid      (fill_valid[k]),
      .fill_last       (return_last),
      .fill_entry      (return_entry),
      .sequencer_read  (buffer_read & walk_mask[k]),
      .sequencer_index (sequencer_index),
      .probe_request   (probe_request[k]),
      .probe_index     (probe_index[k]),
      .probe_grant     (probe_grant[k]),
      .ahead_request   (ahead_request[k]),
      .ahead_index     (ahead_index[k]),
      .ahead_grant     (ahead_grant[k]),
      .read_entry      (read_entry[k]),
      .filled          (filled[k]),
      .complete        (complete[k])
    );

    lookahead_window #(
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_window (
      .clk            (clk_core),
      .rst_n          (lane_rst_n),
      .scan_en        (scan_en),
      .active         (walk_mask[k]),
      .advance_enable (core_enable & walk_mask[k]),
      .load           (load[k]),
      .load_index     (load_index),
      .shift          (shift[k]),
      .gallop_busy    (gallop_busy[k]),
      .gallop_done    (gallop_done[k]),
      .gallop_index   (gallop_result[k]),
      .gallop_read    (gallop_read[k]),
      .filled         (filled[k]),
      .complete       (complete[k]),
      .fill_valid     (fill_valid[k]),
      .fill_coordinate     (return_entry[COORD_W-1:0]),
      .read_coordinate     (read_entry[k][COORD_W-1:0]),
      .read_grant     (ahead_grant[k]),
      .read_request   (ahead_request[k]),
      .read_index     (ahead_index[k]),
      .window         (window[k]),
      .window_valid   (window_valid[k]),
      .head_index     (head_index[k]),
      .tail_index     (tail_index[k]),
      .window_final   (window_final[k]),
      .window_behind  (window_behind[k])
    );

    gallop_search u_gallop (
      .clk           (clk_core),
      .rst_n         (lane_rst_n),
      .start         (gallop_start[k]),
      .start_target  (head_max),
      .start_index   (tail_index[k]),
      .limit         (filled[k]),
      .probe_request (probe_request[k]),
      .probe_index   (probe_index[k]),
      .probe_grant   (probe_grant[k]),
      .probe_coordinate   (read_entry[k][COORD_W-1:0]),
      .busy          (gallop_busy[k]),
      .done          (gallop_done[k]),
      .result        (gallop_result[k]),
      .result_read   (gallop_read[k])
    );
  end

  // intersect core
  intersect_core #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_core (
    .window       (window),
    .window_valid (window_valid),
    .active       (walk_mask),
    .complete     (complete),
    .window_final  (window_final),
    .window_behind (window_behind),
    .core_enable  (core_enable),
    .leaf         (leaf),
    .emit_space   (emit_space),
    .shift        (shift),
    .matched      (matched),
    .advance_moves (advance_moves),
    .leaf_match   (leaf_match),
    .inner_match  (inner_match),
    .emit_stall   (emit_stall),
    .gallop_start (gallop_start),
    .head_max     (head_max),
    .match_coordinate  (match_coordinate)
  );

  // tuple emitter
  tuple_emitter u_emitter (
    .clk          (clk_core),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .core_enable  (core_enable),
    .leaf_match   (leaf_match),
    .match_coordinate  (match_coordinate),
    .head_index   (head_index),
    .end_push     (end_push),
    .walk_mask    (walk_mask),
    .walk_tag     (walk_tag),
    .run_position (run_position),
    .space        (emit_space),
    .tuple_valid  (tuple_valid),
    .tuple_ready  (tuple_ready),
    .tuple_data   (tuple_data),
    .task_done    (ctl_task_done)
  );

  // step count
  // An advance may take several cycles while windows drop entries or a search
  // runs, and counts as one step in its first cycle that moves a head. It has
  // ended once every head has reached its target, and only then does the next
  // advance count.
  always_comb begin
    heads_reached = 1'b1;
    for (int k = 0; k < NUM_OPS; k++) begin
      if (walk_mask[k] && window[k][0] < advance_target) begin
        heads_reached = 1'b0;
      end
    end
  end

  assign advance_new = advance_moves & (~advance_open | heads_reached);
  assign step = matched | advance_new;

  always_ff @(posedge clk_core) begin
    if (!lane_rst_n) begin
      advance_open <= 1'b0;
    end else if (level_exit || matched) begin
      advance_open <= 1'b0;
    end else if (advance_moves) begin
      advance_open <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance_new) begin
      advance_target <= head_max;
    end
  end

  // throughput status
  // A head at the end of its run is not counted, as it waits for the next
  // run or ends the level.
  assign counted = core_enable & (&((complete & ~run_done) | ~walk_mask));
  assign probing = |(gallop_busy & walk_mask);

  always_ff @(posedge clk_core) begin
    if (!lane_rst_n) begin
      ctl_step <= 1'b0;
      ctl_counted <= 1'b0;
      ctl_lost_window <= 1'b0;
      ctl_lost_probe <= 1'b0;
      ctl_lost_emit <= 1'b0;
    end else begin
      ctl_step <= step;
      ctl_counted <= counted;
      ctl_lost_window <= counted & ~step & ~probing & ~emit_stall;
      ctl_lost_probe <= counted & ~step & probing;
      ctl_lost_emit <= counted & ~step & ~probing & emit_stall;
    end
  end

  // chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

endmodule
