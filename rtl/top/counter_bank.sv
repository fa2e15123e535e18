module counter_bank #(
  parameter int COUNTERS = 26,
  parameter int STEP_W = 3,
  parameter int PENDING_W = 8
) (
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [COUNTERS*STEP_W-1:0] steps,
  input  logic                       clear,
  input  logic                       steer,
  input  logic [4:0]                 steer_index,
  output logic [31:0]                value
);

  // Each counter keeps its 32-bit total and a small count of recent events. One shared adder
  // folds the recent events into one total every cycle, in turn, or into the one that a register
  // access is about to read, so the read returns the exact count. The sum is written back a
  // cycle later and passed on to a fold of the same counter in that cycle.
  logic [COUNTERS-1:0]           pointer_q;
  logic [COUNTERS-1:0]           fold_q;
  logic [COUNTERS-1:0]           write_q;
  logic [31:0]                   sum_q;
  logic [COUNTERS*32-1:0]        totals;
  logic [COUNTERS*PENDING_W-1:0] pending;
  logic [31:0]                   total;
  logic [PENDING_W-1:0]          recent;
  logic                          sum_clk;

  // fold select
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pointer_q <= COUNTERS'(1);
      fold_q <= '0;
    end else if (steer) begin
      fold_q <= COUNTERS'(1) << steer_index;
    end else begin
      pointer_q <= {pointer_q[COUNTERS-2:0], pointer_q[COUNTERS-1]};
      fold_q <= pointer_q;
    end
  end

  always_comb begin
    total = '0;
    recent = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (fold_q[i]) begin
        total = total | totals[i*32 +: 32];
        recent = recent | pending[i*PENDING_W +: PENDING_W];
      end
    end
    if (|(fold_q & write_q)) begin
      total = sum_q;
    end
  end

  assign value = total + 32'(recent);

  // a clear drops the sum of its cycle
  always_ff @(posedge clk_core) begin
    if (!rst_n || clear) begin
      write_q <= '0;
    end else begin
      write_q <= fold_q;
    end
  end

  clock_gate u_sum_gate (
    .clk     (clk_core),
    .enable  (|fold_q),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= value;
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic                 total_clk;
    logic [31:0]          total_q;
    logic [PENDING_W-1:0] pending_q;
    logic [STEP_W-1:0]    step;

    assign step = steps[i*STEP_W +: STEP_W];

    clock_gate u_gate (
      .clk     (clk_core),
      .enable  (~rst_n | clear | write_q[i]),
      .scan_en (scan_en),
      .gclk    (total_clk)
    );

    always_ff @(posedge total_clk) begin
      total_q <= sum_q & {32{rst_n & ~clear}};
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n || clear) begin
        pending_q <= '0;
      end else if (fold_q[i]) begin
        pending_q <= PENDING_W'(step);
      end else begin
        pending_q <= pending_q + PENDING_W'(step);
      end
    end

    assign totals[i*32 +: 32] = total_q;
    assign pending[i*PENDING_W +: PENDING_W] = pending_q;
  end

endmodule
