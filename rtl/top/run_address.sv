module run_address
  import fw_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // run requests held in the streams
  input  logic [NUM_LANES-1:0]         request,
  input  logic [NUM_LANES*2-1:0]       operand,
  input  logic [NUM_LANES*LEVEL_W-1:0] level,
  input  logic [NUM_LANES*POS_W-1:0]   pos,
  output logic [NUM_LANES-1:0]         grant,
  output logic [NUM_LANES-1:0]         done,
  output logic [ADDR_W-4:0]            entry,

  // level base lookup, shared with register reads
  output logic [1:0]                   base_operand,
  output logic [LEVEL_W-1:0]           base_level,
  input  logic [ADDR_W-4:0]            base_value,
  input  logic                         base_hold
);

  localparam int BASE_W = ADDR_W - 3;

  // stream pick
  logic [1:0] pointer_q;
  logic [1:0] pick;
  logic       found;
  logic       select_valid_q;
  logic       advance;

  assign advance = select_valid_q & ~base_hold;

  always_comb begin
    pick = pointer_q;
    found = 1'b0;
    for (int k = 0; k < NUM_LANES; k++) begin
      if (!found && request[2'(pointer_q + 2'(k))]) begin
        found = 1'b1;
        pick = 2'(pointer_q + 2'(k));
      end
    end
    found = found & (~select_valid_q | advance);
  end

  assign grant = found ? (NUM_LANES'(1) << pick) : '0;

  // stage 1
  logic [1:0]         select_stream_q;
  logic [POS_W-1:0]   select_pos_q;
  logic             select_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pointer_q <= 2'd0;
      select_valid_q <= 1'b0;
    end else begin
      if (found) begin
        select_valid_q <= 1'b1;
        pointer_q <= 2'(pick + 2'd1);
      end else if (advance) begin
        select_valid_q <= 1'b0;
      end
    end
  end

  clock_gate u_select_gate (
    .clk     (clk_core),
    .enable  (found),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_stream_q <= pick;
    base_operand <= operand[pick*2 +: 2];
    base_level <= level[pick*LEVEL_W +: LEVEL_W];
    select_pos_q <= pos[pick*POS_W +: POS_W];
  end

  // Stage 2 takes the base of the operand slot and level and adds the low half of the position,
  // waiting while a register read uses the lookup. Stage 3 adds the high half with the carry,
  // and its sum goes straight into the stream's request register.
  localparam int LOW_W = 16;

  logic                     sum_valid_q;
  logic [1:0]               sum_stream_q;
  logic [LOW_W:0]           low_sum_q;
  logic [BASE_W-LOW_W-1:0]  high_base_q;
  logic [POS_W-LOW_W-1:0]   high_pos_q;
  logic                     sum_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= advance;
    end
  end

  clock_gate u_sum_gate (
    .clk     (clk_core),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_stream_q <= select_stream_q;
    low_sum_q <= (LOW_W+1)'(base_value[LOW_W-1:0]) + (LOW_W+1)'(select_pos_q[LOW_W-1:0]);
    high_base_q <= base_value[BASE_W-1:LOW_W];
    high_pos_q <= select_pos_q[POS_W-1:LOW_W];
  end

  assign entry[LOW_W-1:0] = low_sum_q[LOW_W-1:0];
  assign entry[BASE_W-1:LOW_W] = high_base_q + (BASE_W-LOW_W)'(high_pos_q) + (BASE_W-LOW_W)'(low_sum_q[LOW_W]);
  assign done = sum_valid_q ? (NUM_LANES'(1) << sum_stream_q) : '0;

endmodule
