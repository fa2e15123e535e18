module fiber_walker_xcheck_tb;

  localparam int RUN_CYCLES = 48;

  // clk_cfg is clk_core divided by two, rising with it
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_noc = 1'b0;
  always #0.588 begin
    clk_core = ~clk_core;
    if (clk_core) begin
      clk_cfg = ~clk_cfg;
    end
  end
  initial begin
    #0.23;
    forever #0.5 clk_noc = ~clk_noc;
  end

  logic rst_core_n;
  logic rst_cfg_n;
  logic task_tready;
  logic tuple_tvalid;
  logic [383:0] tuple_tdata;
  logic mem_arvalid;
  logic [1:0] mem_arid;
  logic [39:0] mem_araddr;
  logic [7:0] mem_arlen;
  logic [2:0] mem_arsize;
  logic [1:0] mem_arburst;
  logic mem_rready;
  logic cfg_awready;
  logic cfg_wready;
  logic cfg_bvalid;
  logic [1:0] cfg_bresp;
  logic cfg_arready;
  logic cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_irq;
  logic noc_out_valid;
  logic [511:0] noc_out_data;
  logic [17:0] scan_out;

  // idle inputs: nothing offered, every ready high
  fiber_walker u_dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .clk_noc      (clk_noc),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .task_tvalid  (1'b0),
    .task_tready  (task_tready),
    .task_tdata   ('0),
    .task_tlast   (1'b0),
    .tuple_tvalid (tuple_tvalid),
    .tuple_tready (1'b1),
    .tuple_tdata  (tuple_tdata),
    .mem_arvalid  (mem_arvalid),
    .mem_arready  (1'b1),
    .mem_arid     (mem_arid),
    .mem_araddr   (mem_araddr),
    .mem_arlen    (mem_arlen),
    .mem_arsize   (mem_arsize),
    .mem_arburst  (mem_arburst),
    .mem_rvalid   (1'b0),
    .mem_rready   (mem_rready),
    .mem_rid      ('0),
    .mem_rdata    ('0),
    .mem_rresp    ('0),
    .mem_rlast    (1'b0),
    .cfg_awvalid  (1'b0),
    .cfg_awready  (cfg_awready),
    .cfg_awaddr   ('0),
    .cfg_wvalid   (1'b0),
    .cfg_wready   (cfg_wready),
    .cfg_wdata    ('0),
    .cfg_wstrb    ('0),
    .cfg_bvalid   (cfg_bvalid),
    .cfg_bready   (1'b1),
    .cfg_bresp    (cfg_bresp),
    .cfg_arvalid  (1'b0),
    .cfg_arready  (cfg_arready),
    .cfg_araddr   ('0),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rready   (1'b1),
    .cfg_rdata    (cfg_rdata),
    .cfg_rresp    (cfg_rresp),
    .cfg_irq      (cfg_irq),
    .noc_in_valid (1'b0),
    .noc_in_data  ('0),
    .noc_out_valid(noc_out_valid),
    .noc_out_data (noc_out_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  x_monitor #(.LEVEL("fiber_walker")) u_monitor ();

  int reset_cycles;
  bit released = 1'b0;
  bit finished = 1'b0;

  // Both resets are held for the same number of clk_core cycles. A reset of 0 cycles leaves both ports high
  // from the start, which the self-test uses.
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 16;
    end
    rst_core_n = reset_cycles == 0;
    rst_cfg_n = reset_cycles == 0;
    repeat (reset_cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    released = 1'b1;

    repeat (RUN_CYCLES) @(negedge clk_core);
    finished = 1'b1;
    u_monitor.note("tuple_tdata", tuple_tdata, 384);
    u_monitor.note("mem_arid", mem_arid, 2);
    u_monitor.note("mem_araddr", mem_araddr, 40);
    u_monitor.note("cfg_rdata", cfg_rdata, 32);
    u_monitor.note("noc_out_data", noc_out_data, 512);
    u_monitor.note("scan_out", scan_out, 18);
    u_monitor.verdict(RUN_CYCLES);
    $finish;
  end

  // each port judged on the falling edge of its own clock
  int core_cycle = 0;
  always @(negedge clk_core) begin
    if (released && !finished) begin
      u_monitor.check("task_tready", task_tready, core_cycle);
      u_monitor.check("tuple_tvalid", tuple_tvalid, core_cycle);
      u_monitor.check("mem_arvalid", mem_arvalid, core_cycle);
      u_monitor.check("mem_rready", mem_rready, core_cycle);
      u_monitor.check("mem_arlen", mem_arlen, core_cycle);
      u_monitor.check("mem_arsize", mem_arsize, core_cycle);
      u_monitor.check("mem_arburst", mem_arburst, core_cycle);
      core_cycle++;
    end
  end

  int cfg_cycle = 0;
  always @(negedge clk_cfg) begin
    if (released && !finished) begin
      u_monitor.check("cfg_awready", cfg_awready, cfg_cycle);
      u_monitor.check("cfg_wready", cfg_wready, cfg_cycle);
      u_monitor.check("cfg_bvalid", cfg_bvalid, cfg_cycle);
      u_monitor.check("cfg_bresp", cfg_bresp, cfg_cycle);
      u_monitor.check("cfg_arready", cfg_arready, cfg_cycle);
      u_monitor.check("cfg_rvalid", cfg_rvalid, cfg_cycle);
      u_monitor.check("cfg_rresp", cfg_rresp, cfg_cycle);
      u_monitor.check("cfg_irq", cfg_irq, cfg_cycle);
      cfg_cycle++;
    end
  end

  int noc_cycle = 0;
  always @(negedge clk_noc) begin
    if (released && !finished) begin
      u_monitor.check("noc_out_valid", noc_out_valid, noc_cycle);
      noc_cycle++;
    end
  end

endmodule
