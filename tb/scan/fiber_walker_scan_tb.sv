module fiber_walker_scan_tb;

  localparam int CHAINS = 18;
  localparam int CFG_CHAIN = 16;
  localparam int NOC_CHAIN = 17;

  // shift at 100 MHz, clk_cfg at half that with its rising edges on those of clk_core
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_noc = 1'b0;
  always #5 begin
    clk_core = ~clk_core;
    if (clk_core) begin
      clk_cfg = ~clk_cfg;
    end
  end

  // clk_noc runs apart from the other two
  initial begin
    #3.7;
    forever #6.5 clk_noc = ~clk_noc;
  end

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] chain_clock;
  int measured_length [CHAINS];
  int errors [CHAINS];

  fiber_walker u_dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .clk_noc      (clk_noc),
    .rst_core_n   (1'b1),
    .rst_cfg_n    (1'b1),
    .task_tvalid  (1'b0),
    .task_tready  (),
    .task_tdata   ('0),
    .task_tlast   (1'b0),
    .tuple_tvalid (),
    .tuple_tready (1'b0),
    .tuple_tdata  (),
    .mem_arvalid  (),
    .mem_arready  (1'b0),
    .mem_arid     (),
    .mem_araddr   (),
    .mem_arlen    (),
    .mem_arsize   (),
    .mem_arburst  (),
    .mem_rvalid   (1'b0),
    .mem_rready   (),
    .mem_rid      ('0),
    .mem_rdata    ('0),
    .mem_rresp    ('0),
    .mem_rlast    (1'b0),
    .cfg_awvalid  (1'b0),
    .cfg_awready  (),
    .cfg_awaddr   ('0),
    .cfg_wvalid   (1'b0),
    .cfg_wready   (),
    .cfg_wdata    ('0),
    .cfg_wstrb    ('0),
    .cfg_bvalid   (),
    .cfg_bready   (1'b0),
    .cfg_bresp    (),
    .cfg_arvalid  (1'b0),
    .cfg_arready  (),
    .cfg_araddr   ('0),
    .cfg_rvalid   (),
    .cfg_rready   (1'b0),
    .cfg_rdata    (),
    .cfg_rresp    (),
    .cfg_irq      (),
    .noc_in_valid (1'b0),
    .noc_in_data  ('0),
    .noc_out_valid(),
    .noc_out_data (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    assign chain_clock[chain] = chain == CFG_CHAIN ? clk_cfg : chain == NOC_CHAIN ? clk_noc : clk_core;

    scan_chain_check #(.INDEX(chain)) u_check (
      .clock           (chain_clock[chain]),
      .scan_in         (scan_in[chain]),
      .scan_out        (scan_out[chain]),
      .done            (done[chain]),
      .measured_length (measured_length[chain]),
      .errors          (errors[chain])
    );
  end

  scan_summary #(.CHAINS(CHAINS), .LEVEL("fiber_walker")) u_summary (
    .done            (done),
    .measured_length (measured_length),
    .errors          (errors)
  );

endmodule
