module cache_refill
  import fw_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // misses from the tag port
  input  logic                  allocate,
  input  logic [1:0]            allocate_stream,
  input  logic [4:0]            allocate_line,
  input  logic [ADDR_W-10:0]    allocate_tag,

  // AXI4 read manager
  output logic                  mem_arvalid,
  input  logic                  mem_arready,
  output logic [MEM_ID_W-1:0]   mem_arid,
  output logic [ADDR_W-1:0]     mem_araddr,
  output logic [7:0]            mem_arlen,
  output logic [2:0]            mem_arsize,
  output logic [1:0]            mem_arburst,
  input  logic                  mem_rvalid,
  output logic                  mem_rready,
  input  logic [MEM_ID_W-1:0]   mem_rid,
  input  logic [MEM_DATA_W-1:0] mem_rdata,
  input  logic [1:0]            mem_rresp,
  input  logic                  mem_rlast,

  // bank writes and line completion
  output logic                  fill_write,
  output logic                  fill_upper,
  output logic [7:0]            fill_word,
  output logic [MEM_DATA_W-1:0] fill_data,
  output logic                  fill_done,
  output logic [4:0]            fill_line,
  output logic                  read_error
);

  localparam int IDS = 1 << MEM_ID_W;
  localparam int LINE_TAG_W = ADDR_W - 9;

  // refill slots by read ID
  logic [IDS*LINE_TAG_W-1:0] queued_tags;
  logic [IDS*5-1:0]          refill_lines;
  logic [3:0]                beat_q [IDS];

  for (genvar i = 0; i < IDS; i++) begin : g_id
    logic                  id_clk;
    logic [LINE_TAG_W-1:0] queued_tag_q;
    logic [4:0]            refill_line_q;

    clock_gate u_id_gate (
      .clk     (clk_core),
      .enable  (allocate & (allocate_stream == 2'(i))),
      .scan_en (scan_en),
      .gclk    (id_clk)
    );

    always_ff @(posedge id_clk) begin
      queued_tag_q <= allocate_tag;
      refill_line_q <= allocate_line;
    end

    assign queued_tags[i*LINE_TAG_W +: LINE_TAG_W] = queued_tag_q;
    assign refill_lines[i*5 +: 5] = refill_line_q;
  end

  // AR queue of read IDs in the order of the misses, the oldest moving into the port register
  logic [IDS*MEM_ID_W-1:0] order_q;
  logic [1:0]              head_q;
  logic [1:0]              tail_q;
  logic [2:0]              queued_q;
  logic [MEM_ID_W-1:0]     oldest;
  logic                    arvalid_q;
  logic                    issue;
  logic [LINE_TAG_W-1:0]   araddr_line_q;
  logic                    ar_clk;

  assign oldest = order_q[head_q*MEM_ID_W +: MEM_ID_W];
  assign issue = (queued_q != 3'd0) & ~arvalid_q;

  // written entry by entry, as a variable part-select on the left becomes a
  // negative-offset select in the netlist that some simulators misread
  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < IDS; entry++) begin
      if (allocate && tail_q == 2'(entry)) begin
        order_q[entry*MEM_ID_W +: MEM_ID_W] <= allocate_stream;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
      head_q <= 2'd0;
      tail_q <= 2'd0;
      queued_q <= 3'd0;
    end else begin
      if (issue) begin
        arvalid_q <= 1'b1;
      end else if (mem_arready) begin
        arvalid_q <= 1'b0;
      end
      if (issue) begin
        head_q <= 2'(head_q + 2'd1);
      end
      if (allocate) begin
        tail_q <= 2'(tail_q + 2'd1);
      end
      queued_q <= queued_q + 3'(allocate) - 3'(issue);
    end
  end

  clock_gate u_ar_gate (
    .clk     (clk_core),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    mem_arid <= oldest;
    araddr_line_q <= queued_tags[oldest*LINE_TAG_W +: LINE_TAG_W];
  end

  assign mem_arvalid = arvalid_q & rst_n;
  assign mem_araddr = {araddr_line_q, 9'd0};
  assign mem_arlen = 8'd15;
  assign mem_arsize = 3'd5;
  assign mem_arburst = 2'b01;

  // read beats, registered at the port
  logic                beat_take;
  logic                rvalid_q;
  logic [MEM_ID_W-1:0] rid_q;
  logic [1:0]          rresp_q;
  logic                rlast_q;
  logic                rdata_clk;

  assign mem_rready = rst_n;
  assign beat_take = mem_rvalid & rst_n;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= beat_take;
    end
  end

  clock_gate u_rdata_gate (
    .clk     (clk_core),
    .enable  (beat_take),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rid_q <= mem_rid;
    rresp_q <= mem_rresp;
    rlast_q <= mem_rlast;
    fill_data <= mem_rdata;
  end

  // beat k of a line holds entries 4k to 4k+3, in the upper or lower four banks
  logic [3:0] beat;

  assign beat = beat_q[rid_q];
  assign fill_write = rvalid_q;
  assign fill_upper = beat[0];
  assign fill_word = {refill_lines[rid_q*5 +: 5], beat[3:1]};
  assign fill_done = rvalid_q & rlast_q;
  assign fill_line = refill_lines[rid_q*5 +: 5];
  assign read_error = rvalid_q & (rresp_q != 2'b00);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int i = 0; i < IDS; i++) begin
        beat_q[i] <= 4'd0;
      end
    end else if (rvalid_q) begin
      beat_q[rid_q] <= rlast_q ? 4'd0 : 4'(beat + 4'd1);
    end
  end

endmodule
