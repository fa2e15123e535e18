module intersect_core
  import fw_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic [NUM_OPS-1:0][WINDOW_DEPTH-1:0][COORD_W-1:0] window,
  input  logic [NUM_OPS-1:0][WINDOW_DEPTH-1:0]              window_valid,
  input  logic [NUM_OPS-1:0]                                active,
  input  logic [NUM_OPS-1:0]                                complete,
  input  logic [NUM_OPS-1:0]                                window_final,
  input  logic [NUM_OPS-1:0]                                window_behind,
  input  logic                                              core_enable,
  input  logic                                              leaf,
  input  logic                                              emit_space,
  output logic [NUM_OPS-1:0][WINDOW_DEPTH:0]                shift,
  output logic                                              matched,
  output logic                                              advance_moves,
  output logic                                              leaf_match,
  output logic                                              inner_match,
  output logic                                              emit_stall,
  output logic [NUM_OPS-1:0]                                gallop_start,
  output logic [COORD_W-1:0]                                head_max,
  output logic [COORD_W-1:0]                                match_coordinate
);

  logic [NUM_OPS-1:0][WINDOW_DEPTH-1:0] hit;
  logic [NUM_OPS-1:0][WINDOW_DEPTH-1:0] first_hit;
  logic [NUM_OPS-1:0]                   no_hit;
  logic [NUM_OPS-1:0]                   head_ready;
  logic [NUM_OPS-1:0][WINDOW_DEPTH:0]   drop_shift;
  logic [NUM_OPS-1:0][WINDOW_DEPTH:0]   intersect_shift;
  logic [WINDOW_DEPTH:0]                match_shift;
  logic [WINDOW_DEPTH:0]                hold_shift;
  logic                                 all_ready;
  logic                                 match;
  logic                                 take_match;
  logic                                 take_advance;
  logic [NUM_OPS-1:0][COORD_W-1:0]      head_candidate;
  logic [1:0][COORD_W-1:0]              pair_max;

  // entry against every other head
  // An entry not below any other active head reaches the largest head, so no
  // maximum is formed before the compares.
  always_comb begin
    for (int k = 0; k < NUM_OPS; k++) begin
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        hit[k][j] = window_valid[k][j];
        for (int m = 0; m < NUM_OPS; m++) begin
          if (m != k && active[m] && window[k][j] < window[m][0]) begin
            hit[k][j] = 1'b0;
          end
        end
      end
    end
  end

  // first candidate per operand
  always_comb begin
    for (int k = 0; k < NUM_OPS; k++) begin
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        first_hit[k][j] = hit[k][j];
        for (int i = 0; i < j; i++) begin
          if (hit[k][i]) begin
            first_hit[k][j] = 1'b0;
          end
        end
      end
      no_hit[k] = ~|hit[k];
    end
  end

  // match and advance
  // A window behind a run still arriving holds the core, because it can't
  // refill while the fill takes the buffer port.
  always_comb begin
    match = |active;
    for (int k = 0; k < NUM_OPS; k++) begin
      head_ready[k] = (window_valid[k][0] & ~window_behind[k]) | ~active[k];
      if (active[k] && !hit[k][0]) begin
        match = 1'b0;
      end
    end
  end

  assign all_ready = core_enable & (&head_ready);
  assign emit_stall = all_ready & match & leaf & ~emit_space;
  assign take_match = all_ready & match & ~(leaf & ~emit_space);
  assign take_advance = all_ready & ~match;
  assign leaf_match = take_match & leaf;
  assign inner_match = take_match & ~leaf;
  assign matched = take_match;

  // heads that move
  // A lagging window without a candidate only waits until it is full or holds
  // the end of its run, and such a cycle moves nothing.
  always_comb begin
    advance_moves = 1'b0;
    for (int k = 0; k < NUM_OPS; k++) begin
      if (active[k] && !hit[k][0] && (!no_hit[k] || window_valid[k][WINDOW_DEPTH-1] || window_final[k])) begin
        advance_moves = take_advance;
      end
    end
  end

  // shift per rule
  // A window without a candidate waits, and drops its entries only once it is
  // full or holds the end of its run.
  always_comb begin
    for (int k = 0; k < NUM_OPS; k++) begin
      for (int s = 0; s <= WINDOW_DEPTH; s++) begin
        if (s == 0) begin
          drop_shift[k][s] = ~window_valid[k][0];
        end else if (s == WINDOW_DEPTH) begin
          drop_shift[k][s] = window_valid[k][WINDOW_DEPTH-1];
        end else begin
          drop_shift[k][s] = window_valid[k][s-1] & ~window_valid[k][s];
        end
      end
      if (no_hit[k] && (window_valid[k][WINDOW_DEPTH-1] || window_final[k])) begin
        intersect_shift[k] = drop_shift[k];
      end else if (no_hit[k]) begin
        intersect_shift[k] = hold_shift;
      end else begin
        intersect_shift[k] = {1'b0, first_hit[k]};
      end
    end
  end

  assign hold_shift = (WINDOW_DEPTH+1)'(1);
  assign match_shift = leaf ? (WINDOW_DEPTH+1)'(2) : (WINDOW_DEPTH+1)'(1);

  // final select between rules
  always_comb begin
    for (int k = 0; k < NUM_OPS; k++) begin
      if (active[k] && take_match) begin
        shift[k] = match_shift;
      end else if (active[k] && take_advance) begin
        shift[k] = intersect_shift[k];
      end else begin
        shift[k] = hold_shift;
      end
      gallop_start[k] = active[k] & take_advance & no_hit[k] & window_valid[k][WINDOW_DEPTH-1] & complete[k] & ~window_final[k];
    end
  end

  // gallop target
  // Without a candidate an operand's head is below the largest other head, so
  // the largest active head is the target.
  always_comb begin
    for (int k = 0; k < NUM_OPS; k++) begin
      head_candidate[k] = active[k] ? window[k][0] : '0;
    end
    pair_max[0] = (head_candidate[0] > head_candidate[1]) ? head_candidate[0] : head_candidate[1];
    pair_max[1] = (head_candidate[2] > head_candidate[3]) ? head_candidate[2] : head_candidate[3];
    head_max = (pair_max[0] > pair_max[1]) ? pair_max[0] : pair_max[1];
  end

  // tuple coordinate
  always_comb begin
    match_coordinate = '0;
    for (int k = NUM_OPS - 1; k >= 0; k--) begin
      if (active[k]) begin
        match_coordinate = window[k][0];
      end
    end
  end

endmodule
