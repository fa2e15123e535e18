module walker_lane_scan_tb;

  localparam int CHAINS = 4;

  // shift at 100 MHz
  logic clk_core = 1'b0;
  always #5 clk_core = ~clk_core;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int measured_length [CHAINS];
  int errors [CHAINS];

  walker_lane u_dut (
    .clk_core          (clk_core),
    .rst_n             (1'b1),
    .task_valid        (1'b0),
    .task_ready        (),
    .task_root         ('0),
    .task_opcode       ('0),
    .task_depth        ('0),
    .task_opmask       ('0),
    .task_tag          ('0),
    .tuple_valid       (),
    .tuple_ready       (1'b0),
    .tuple_data        (),
    .seg_req_valid     (),
    .seg_req_ready     (1'b0),
    .seg_req_operand   (),
    .seg_req_level     (),
    .seg_req_pos       (),
    .seg_req_count     (),
    .seg_rsp_valid     (1'b0),
    .seg_rsp_operand   ('0),
    .seg_rsp_data      ('0),
    .seg_rsp_last      (1'b0),
    .ctl_walks         (),
    .ctl_task_done     (),
    .ctl_task_reserved (),
    .ctl_step          (),
    .ctl_counted       (),
    .ctl_lost_window   (),
    .ctl_lost_probe    (),
    .ctl_lost_emit     (),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(.INDEX(chain)) u_check (
      .clock           (clk_core),
      .scan_in         (scan_in[chain]),
      .scan_out        (scan_out[chain]),
      .done            (done[chain]),
      .measured_length (measured_length[chain]),
      .errors          (errors[chain])
    );
  end

  scan_summary #(.CHAINS(CHAINS), .LEVEL("walker_lane")) u_summary (
    .done            (done),
    .measured_length (measured_length),
    .errors          (errors)
  );

endmodule
