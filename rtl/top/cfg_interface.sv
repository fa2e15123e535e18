module cfg_interface
  import fw_pkg::*;
(
  input  logic                  clk_cfg,
  input  logic                  rst_n,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // AXI4-Lite subordinate
  input  logic                  cfg_awvalid,
  output logic                  cfg_awready,
  input  logic [CFG_ADDR_W-1:0] cfg_awaddr,
  input  logic                  cfg_wvalid,
  output logic                  cfg_wready,
  input  logic [31:0]           cfg_wdata,
  input  logic [3:0]            cfg_wstrb,
  output logic                  cfg_bvalid,
  input  logic                  cfg_bready,
  output logic [1:0]            cfg_bresp,
  input  logic                  cfg_arvalid,
  output logic                  cfg_arready,
  input  logic [CFG_ADDR_W-1:0] cfg_araddr,
  output logic                  cfg_rvalid,
  input  logic                  cfg_rready,
  output logic [31:0]           cfg_rdata,
  output logic [1:0]            cfg_rresp,
  output logic                  cfg_irq,

  // access to the core registers
  output logic                  request,
  output logic                  request_next,
  output logic                  request_write,
  output logic [CFG_ADDR_W-3:0] request_word,
  output logic [31:0]           request_wdata,
  output logic [3:0]            request_wstrb,
  input  logic [31:0]           response_data,
  input  logic                  response_error,
  input  logic                  response_served,
  input  logic                  irq
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic                  aw_full_q;
  logic                  aw_refused_q;
  logic                  ar_refused_q;
  logic                  refused;
  logic                  request_q;
  logic                  request_next_q;
  logic                  w_full_q;
  logic                  ar_full_q;
  logic [CFG_ADDR_W-3:0] aw_word_q;
  logic [CFG_ADDR_W-3:0] ar_word_q;
  logic                  bvalid_q;
  logic                  rvalid_q;
  logic                  aw_take;
  logic                  w_take;
  logic                  ar_take;
  logic                  start_write;
  logic                  start_read;
  logic                  finish;
  logic                  failed;
  logic                  wdata_clk;
  logic                  rdata_clk;
  logic [3:0]            byte_offset_unused;

  // request channels
  assign cfg_awready = ~aw_full_q & rst_n;
  assign cfg_wready = ~w_full_q & rst_n;
  assign cfg_arready = ~ar_full_q & rst_n;
  assign aw_take = cfg_awvalid & cfg_awready;
  assign w_take = cfg_wvalid & cfg_wready;
  assign ar_take = cfg_arvalid & cfg_arready;
  assign byte_offset_unused = {cfg_awaddr[1:0], cfg_araddr[1:0]};

  always_ff @(posedge clk_cfg) begin
    if (aw_take) begin
      aw_word_q <= cfg_awaddr[CFG_ADDR_W-1:2];
    end
    if (ar_take) begin
      ar_word_q <= cfg_araddr[CFG_ADDR_W-1:2];
    end
  end

  clock_gate u_wdata_gate (
    .clk     (clk_cfg),
    .enable  (w_take),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    request_wdata <= cfg_wdata;
    request_wstrb <= cfg_wstrb;
  end

  // one access at a time
  assign start_write = ~request_next_q & ~request_q & aw_full_q & w_full_q & ~bvalid_q;
  assign start_read = ~request_next_q & ~request_q & ~start_write & ar_full_q & ~rvalid_q;
  assign finish = request_q;
  assign refused = request_write ? aw_refused_q : ar_refused_q;
  assign failed = ~response_served | response_error | refused;

  // An access taken while the core is in reset never reaches the core, even
  // when the reset ends before its turn, and completes with SLVERR.
  always_ff @(posedge clk_cfg) begin
    if (aw_take) begin
      aw_refused_q <= ~core_rst_n;
    end
    if (ar_take) begin
      ar_refused_q <= ~core_rst_n;
    end
  end

  assign request_next = request_next_q & ~refused;
  assign request = request_q & ~refused;

  // The word is selected a cfg cycle ahead of the request, so the core can register its decode.
  // The request is held for exactly one cfg cycle, which the core turns into a pulse of one core
  // cycle, and the response is ready at the end of that cfg cycle.
  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      request_next_q <= 1'b0;
      request_q <= 1'b0;
      request_write <= 1'b0;
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      ar_full_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      cfg_bresp <= RESP_OKAY;
      cfg_rresp <= RESP_OKAY;
    end else begin
      request_next_q <= start_write | start_read;
      request_q <= request_next_q;
      if (start_write || start_read) begin
        request_write <= start_write;
      end

      if (aw_take) begin
        aw_full_q <= 1'b1;
      end else if (finish && request_write) begin
        aw_full_q <= 1'b0;
      end
      if (w_take) begin
        w_full_q <= 1'b1;
      end else if (finish && request_write) begin
        w_full_q <= 1'b0;
      end
      if (ar_take) begin
        ar_full_q <= 1'b1;
      end else if (finish && !request_write) begin
        ar_full_q <= 1'b0;
      end

      if (finish && request_write) begin
        bvalid_q <= 1'b1;
        cfg_bresp <= failed ? RESP_SLVERR : RESP_OKAY;
      end else if (cfg_bvalid && cfg_bready) begin
        bvalid_q <= 1'b0;
      end
      if (finish && !request_write) begin
        rvalid_q <= 1'b1;
        cfg_rresp <= failed ? RESP_SLVERR : RESP_OKAY;
      end else if (cfg_rvalid && cfg_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign request_word = request_write ? aw_word_q : ar_word_q;

  clock_gate u_rdata_gate (
    .clk     (clk_cfg),
    .enable  (finish & ~request_write),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata <= response_data & {32{~failed}};
  end

  assign cfg_bvalid = bvalid_q & rst_n;
  assign cfg_rvalid = rvalid_q & rst_n;

  // the interrupt level comes from the core and is registered here for the port budget
  always_ff @(posedge clk_cfg) begin
    cfg_irq <= irq;
  end

endmodule
