module walker_lane_xcheck_tb;

  localparam int RUN_CYCLES = 40;

  logic clk_core = 1'b0;
  always #0.588 clk_core = ~clk_core;

  logic rst_n;
  logic task_ready;
  logic tuple_valid;
  logic [191:0] tuple_data;
  logic seg_req_valid;
  logic [1:0] seg_req_operand;
  logic [3:0] seg_req_level;
  logic [31:0] seg_req_pos;
  logic [7:0] seg_req_count;
  logic [3:0] ctl_walks;
  logic ctl_task_done;
  logic ctl_task_reserved;
  logic ctl_step;
  logic ctl_counted;
  logic ctl_lost_window;
  logic ctl_lost_probe;
  logic ctl_lost_emit;
  logic [3:0] scan_out;

  // idle inputs: nothing offered, every ready high
  walker_lane u_dut (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .task_valid        (1'b0),
    .task_ready        (task_ready),
    .task_root         ('0),
    .task_opcode       ('0),
    .task_depth        ('0),
    .task_opmask       ('0),
    .task_tag          ('0),
    .tuple_valid       (tuple_valid),
    .tuple_ready       (1'b1),
    .tuple_data        (tuple_data),
    .seg_req_valid     (seg_req_valid),
    .seg_req_ready     (1'b1),
    .seg_req_operand   (seg_req_operand),
    .seg_req_level     (seg_req_level),
    .seg_req_pos       (seg_req_pos),
    .seg_req_count     (seg_req_count),
    .seg_rsp_valid     (1'b0),
    .seg_rsp_operand   ('0),
    .seg_rsp_data      ('0),
    .seg_rsp_last      (1'b0),
    .ctl_walks         (ctl_walks),
    .ctl_task_done     (ctl_task_done),
    .ctl_task_reserved (ctl_task_reserved),
    .ctl_step          (ctl_step),
    .ctl_counted       (ctl_counted),
    .ctl_lost_window   (ctl_lost_window),
    .ctl_lost_probe    (ctl_lost_probe),
    .ctl_lost_emit     (ctl_lost_emit),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  x_monitor #(.LEVEL("walker_lane")) u_monitor ();

  // A reset of 0 cycles leaves rst_n high from the start, which the self-test uses.
  initial begin
    int reset_cycles;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 8;
    end
    rst_n = reset_cycles == 0;
    repeat (reset_cycles) @(negedge clk_core);
    rst_n = 1'b1;

    // the lane closes its ports one cycle after rst_n, so its outputs are judged from the release on
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk_core);
      u_monitor.check("task_ready", task_ready, cycle);
      u_monitor.check("tuple_valid", tuple_valid, cycle);
      u_monitor.check("seg_req_valid", seg_req_valid, cycle);
      u_monitor.check("ctl_walks", ctl_walks, cycle);
      u_monitor.check("ctl_task_done", ctl_task_done, cycle);
      u_monitor.check("ctl_task_reserved", ctl_task_reserved, cycle);
      u_monitor.check("ctl_step", ctl_step, cycle);
      u_monitor.check("ctl_counted", ctl_counted, cycle);
      u_monitor.check("ctl_lost_window", ctl_lost_window, cycle);
      u_monitor.check("ctl_lost_probe", ctl_lost_probe, cycle);
      u_monitor.check("ctl_lost_emit", ctl_lost_emit, cycle);
    end

    u_monitor.note("tuple_data", tuple_data, 192);
    u_monitor.note("seg_req_operand", seg_req_operand, 2);
    u_monitor.note("seg_req_level", seg_req_level, 4);
    u_monitor.note("seg_req_pos", seg_req_pos, 32);
    u_monitor.note("seg_req_count", seg_req_count, 8);
    u_monitor.note("scan_out", scan_out, 4);
    u_monitor.verdict(RUN_CYCLES);
    $finish;
  end

endmodule
