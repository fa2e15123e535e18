module gallop_search
  import fw_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [COORD_W-1:0] start_target,
  input  logic [7:0]         start_index,
  input  logic [7:0]         limit,
  output logic               probe_request,
  output logic [6:0]         probe_index,
  input  logic               probe_grant,
  input  logic [COORD_W-1:0] probe_coordinate,
  output logic               busy,
  output logic               done,
  output logic [7:0]         result,
  output logic               result_read
);

  typedef enum logic [1:0] {
    GALLOP_IDLE,
    GALLOP_PROBE,
    GALLOP_VERDICT,
    GALLOP_FINISH
  } gallop_state_t;

  gallop_state_t      state;
  logic               halving;
  logic [COORD_W-1:0] target;
  logic [8:0]         low;
  logic [8:0]         high;
  logic [8:0]         distance;
  logic [8:0]         probe_point;
  logic [8:0]         end_point;
  logic [8:0]         next_low;
  logic [8:0]         double_point;
  logic               miss_halves;
  logic [8:0]         miss_high;
  logic               reach_done;
  logic [8:0]         reach_point;
  logic               miss_done;
  logic [8:0]         miss_point;
  logic               miss_halving;
  logic               reached;

  // search bounds
  // Entries below low are below the target, and the entry at high reaches it
  // unless high is the end of the run.
  assign end_point = {1'b0, limit};
  assign next_low = probe_point + 9'd1;
  assign double_point = probe_point + (distance << 1);
  assign miss_halves = halving | (double_point >= end_point);
  assign miss_high = halving ? high : end_point;
  assign reached = probe_coordinate >= target;

  // both outcomes of the probe in flight
  always_ff @(posedge clk) begin
    if (state == GALLOP_PROBE) begin
      reach_done <= low == probe_point;
      reach_point <= (low + probe_point) >> 1;
      miss_done <= miss_halves & (next_low == miss_high);
      miss_point <= miss_halves ? ((next_low + miss_high) >> 1) : double_point;
      miss_halving <= miss_halves;
    end
  end

  assign busy = state != GALLOP_IDLE;
  assign done = state == GALLOP_FINISH;
  // A search that ends on a probe that reached the target leaves that entry
  // on the buffer's read port, so the window takes it at once.
  assign result = low[7:0];
  assign probe_request = state == GALLOP_PROBE;
  assign probe_index = probe_point[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= GALLOP_IDLE;
    end else begin
      case (state)
        GALLOP_IDLE: begin
          if (start) begin
            state <= GALLOP_PROBE;
          end
        end
        GALLOP_PROBE: begin
          if (probe_grant) begin
            state <= GALLOP_VERDICT;
          end
        end
        GALLOP_VERDICT: begin
          if (reached ? reach_done : miss_done) begin
            state <= GALLOP_FINISH;
          end else begin
            state <= GALLOP_PROBE;
          end
        end
        default: begin
          state <= GALLOP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == GALLOP_IDLE && start) begin
      target <= start_target;
      low <= {1'b0, start_index};
      probe_point <= {1'b0, start_index};
      distance <= 9'd1;
      halving <= 1'b0;
    end else if (state == GALLOP_VERDICT && reached) begin
      result_read <= 1'b1;
      high <= probe_point;
      halving <= 1'b1;
      probe_point <= reach_point;
    end else if (state == GALLOP_VERDICT) begin
      result_read <= 1'b0;
      low <= next_low;
      high <= miss_high;
      distance <= distance << 1;
      halving <= miss_halving;
      probe_point <= miss_point;
    end
  end

  // probe verdict bound
  // The bound is five cycles. The verdict comes in the next one, so that is
  // what is checked.
  probe_verdict: assert property (@(posedge clk) disable iff (!rst_n) (probe_request && probe_grant) |=> (state == GALLOP_VERDICT));

endmodule
