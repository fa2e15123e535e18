module cache_tags
  import fw_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // tag port
  input  logic [NUM_LANES-1:0]            request,
  input  logic [NUM_LANES*(ADDR_W-9)-1:0] request_line,
  output logic [NUM_LANES-1:0]            grant,
  output logic [NUM_LANES-1:0]            done,
  output logic [4:0]                      result,
  output logic                            result_valid,
  output logic                            result_pending,

  // stream pins
  input  logic [NUM_LANES-1:0]            pinned,
  input  logic [NUM_LANES*5-1:0]          pin_line,
  input  logic [NUM_LANES-1:0]            fresh,

  // refills
  output logic                            allocate,
  output logic [1:0]                      allocate_stream,
  output logic [4:0]                      allocate_line,
  output logic [ADDR_W-10:0]              allocate_tag,
  input  logic                            fill_done,
  input  logic [4:0]                      fill_line,

  // invalidation and events
  input  logic                            invalidate,
  output logic                            clear,
  output logic                            invalidating,
  output logic                            invalidate_done,
  output logic                            lookup,
  output logic                            miss
);

  localparam int LINE_TAG_W = ADDR_W - 9;
  localparam int REQUESTERS = NUM_LANES + 1;

  logic [NUM_LINES-1:0] line_valid;
  logic [NUM_LINES-1:0] line_pending;
  logic [NUM_LINES-1:0] line_filled;

  // Round robin over the streams and the invalidate engine, which holds the port from its grant
  // to its clear.
  logic [2:0]            pointer_q;
  logic [2:0]            pick;
  logic                  found;
  logic                  want_q;
  logic                  hold_q;
  logic                  engine_grant;
  logic                  stream_grant;
  logic [7:0]            asking;

  assign asking = 8'({want_q, request});

  always_comb begin
    pick = pointer_q;
    found = 1'b0;
    for (int k = 0; k < REQUESTERS; k++) begin
      logic [3:0] turn;
      turn = 4'(pointer_q) + 4'(k);
      if (turn >= 4'(REQUESTERS)) begin
        turn = turn - 4'(REQUESTERS);
      end
      if (!found && asking[turn[2:0]]) begin
        found = 1'b1;
        pick = turn[2:0];
      end
    end
    found = found & ~hold_q;
  end

  assign engine_grant = found & (pick == 3'(NUM_LANES));
  assign stream_grant = found & (pick != 3'(NUM_LANES));
  assign grant = stream_grant ? (NUM_LANES'(1) << pick[1:0]) : '0;

  logic                  lookup_q;
  logic [1:0]            lookup_stream_q;
  logic [LINE_TAG_W-1:0] lookup_tag_q;
  logic                  lookup_clk;

  clock_gate u_lookup_gate (
    .clk     (clk_core),
    .enable  (stream_grant),
    .scan_en (scan_en),
    .gclk    (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_stream_q <= pick[1:0];
    lookup_tag_q <= request_line[pick[1:0]*LINE_TAG_W +: LINE_TAG_W];
  end

  // An operation compares in the cycle after its grant and updates in the next, one operation a
  // cycle. The compare runs beside the update of the operation ahead and is corrected for the
  // line that this update allocates, so every operation sees the tags as they stand at its own
  // update, as if it read and wrote them in one cycle.
  logic [NUM_LINES*LINE_TAG_W-1:0] tags;
  logic [NUM_LINES-1:0]            match;
  logic [NUM_LINES-1:0]            match_q;
  logic                            hit_q;
  logic [4:0]                      hit_line;
  logic                            update_q;
  logic [1:0]                      update_stream_q;
  logic [LINE_TAG_W-1:0]           update_tag_q;
  logic                            update_clk;
  logic [NUM_LINES-1:0]            victim_select;

  always_comb begin
    for (int l = 0; l < NUM_LINES; l++) begin
      match[l] = (line_valid[l] | line_pending[l]) & (tags[l*LINE_TAG_W +: LINE_TAG_W] == lookup_tag_q);
    end
    if (allocate) begin
      match = (match & ~victim_select) | (victim_select & {NUM_LINES{lookup_tag_q == update_tag_q}});
    end
  end

  clock_gate u_update_gate (
    .clk     (clk_core),
    .enable  (lookup_q),
    .scan_en (scan_en),
    .gclk    (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_stream_q <= lookup_stream_q;
    update_tag_q <= lookup_tag_q;
  end

  always_ff @(posedge clk_core) begin
    match_q <= match;
    hit_q <= |match;
  end

  always_comb begin
    hit_line = 5'd0;
    for (int l = 0; l < NUM_LINES; l++) begin
      if (match_q[l]) begin
        hit_line = hit_line | 5'(l);
      end
    end
  end

  // victim choice
  logic [NUM_LINES-1:0] pin_mask;
  logic [NUM_LINES-1:0] candidate;
  logic [NUM_LINES-1:0] upper;
  logic [4:0]           victim_q;
  logic [4:0]           victim;

  always_comb begin
    pin_mask = '0;
    for (int s = 0; s < NUM_LANES; s++) begin
      if (pinned[s]) begin
        pin_mask[pin_line[s*5 +: 5]] = 1'b1;
      end
    end
    candidate = ~line_pending & ~pin_mask;
    for (int l = 0; l < NUM_LINES; l++) begin
      upper[l] = candidate[l] & (5'(l) >= victim_q);
    end
    if (|upper) begin
      victim_select = upper & (~upper + NUM_LINES'(1));
    end else begin
      victim_select = candidate & (~candidate + NUM_LINES'(1));
    end
    victim = 5'd0;
    for (int l = 0; l < NUM_LINES; l++) begin
      if (victim_select[l]) begin
        victim = victim | 5'(l);
      end
    end
  end

  assign allocate = update_q & ~hit_q;
  assign allocate_stream = update_stream_q;
  assign allocate_line = victim;
  assign allocate_tag = update_tag_q;

  // The stream pins the line it hit or allocated and keeps a copy of its state from then on,
  // so the state goes along with a fill that completes in the same cycle.
  assign result = hit_q ? hit_line : victim;
  assign result_valid = hit_q & (|(match_q & (line_valid | line_filled)));
  assign result_pending = ~hit_q | (|(match_q & line_pending & ~line_filled));
  assign done = update_q ? (NUM_LANES'(1) << update_stream_q) : '0;

  // Invalidation waits until no line is pending and every stream has read once from the line
  // that it pinned last, so that invalidations back to back cannot starve a stream.
  assign clear = hold_q & ~lookup_q & ~update_q & ~(|line_pending) & ~(|fresh);
  assign invalidating = want_q | hold_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pointer_q <= 3'd0;
      lookup_q <= 1'b0;
      update_q <= 1'b0;
      want_q <= 1'b0;
      hold_q <= 1'b0;
      invalidate_done <= 1'b0;
      lookup <= 1'b0;
      miss <= 1'b0;
      victim_q <= 5'd0;
    end else begin
      lookup_q <= stream_grant;
      update_q <= lookup_q;
      if (found) begin
        pointer_q <= (pick == 3'(REQUESTERS - 1)) ? 3'd0 : 3'(pick + 3'd1);
      end
      if (engine_grant) begin
        want_q <= 1'b0;
      end else if (invalidate && !hold_q) begin
        want_q <= 1'b1;
      end
      if (engine_grant) begin
        hold_q <= 1'b1;
      end else if (clear) begin
        hold_q <= 1'b0;
      end
      invalidate_done <= clear;
      lookup <= update_q;
      miss <= allocate;
      if (allocate) begin
        victim_q <= 5'(victim + 5'd1);
      end
    end
  end

  // line state and tags
  for (genvar l = 0; l < NUM_LINES; l++) begin : g_line
    logic                  taken;
    logic                  filled;
    logic                  tag_clk;
    logic [LINE_TAG_W-1:0] tag_q;

    assign taken = allocate & victim_select[l];
    assign filled = fill_done & (fill_line == 5'(l));
    assign line_filled[l] = filled;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        line_valid[l] <= 1'b0;
        line_pending[l] <= 1'b0;
      end else begin
        if (taken) begin
          line_valid[l] <= 1'b0;
          line_pending[l] <= 1'b1;
        end else if (filled) begin
          line_valid[l] <= 1'b1;
          line_pending[l] <= 1'b0;
        end else if (clear) begin
          line_valid[l] <= 1'b0;
        end
      end
    end

    clock_gate u_tag_gate (
      .clk     (clk_core),
      .enable  (taken),
      .scan_en (scan_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= update_tag_q;
    end

    assign tags[l*LINE_TAG_W +: LINE_TAG_W] = tag_q;
  end

endmodule
