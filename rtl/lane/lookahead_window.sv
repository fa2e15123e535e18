module lookahead_window
  import fw_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 active,
  input  logic                                 advance_enable,
  input  logic                                 load,
  input  logic [7:0]                           load_index,
  input  logic [WINDOW_DEPTH:0]                shift,
  input  logic                                 gallop_busy,
  input  logic                                 gallop_done,
  input  logic [7:0]                           gallop_index,
  input  logic                                 gallop_read,
  input  logic [7:0]                           filled,
  input  logic                                 complete,
  input  logic                                 fill_valid,
  input  logic [COORD_W-1:0]                   fill_coordinate,
  input  logic [COORD_W-1:0]                   read_coordinate,
  input  logic                                 read_grant,
  output logic                                 read_request,
  output logic [6:0]                           read_index,
  output logic [WINDOW_DEPTH-1:0][COORD_W-1:0] window,
  output logic [WINDOW_DEPTH-1:0]              window_valid,
  output logic [7:0]                           head_index,
  output logic [7:0]                           tail_index,
  output logic                                 window_final,
  output logic                                 window_behind
);

  logic                                 window_clock;
  logic                                 window_enable;
  logic                                 in_flight;
  logic                                 room;
  logic                                 restart;
  logic                                 bypass;
  logic                                 append;
  logic [COORD_W-1:0]                   append_coordinate;
  logic [WINDOW_DEPTH-1:0]              first_free;
  logic [WINDOW_DEPTH-1:0][COORD_W-1:0] extended;
  logic [WINDOW_DEPTH-1:0]              extended_valid;
  logic [WINDOW_DEPTH-1:0][COORD_W-1:0] window_next;
  logic [WINDOW_DEPTH-1:0]              valid_next;
  logic [WINDOW_DEPTH:0][7:0]           head_shifted;
  logic [7:0]                           head_next;

  // room for one more entry
  // A read in flight lands next cycle, so it takes a place already.
  assign room = in_flight ? ~window_valid[WINDOW_DEPTH-2] : ~window_valid[WINDOW_DEPTH-1];
  assign restart = load | gallop_done;

  // read ahead and fill bypass
  assign read_request = active & ~gallop_busy & ~restart & room & (tail_index < filled);
  assign read_index = tail_index[6:0];
  assign bypass = active & fill_valid & ~in_flight & ~window_valid[WINDOW_DEPTH-1] & ~gallop_busy & ~restart & (filled == tail_index);
  assign append = in_flight | bypass | (gallop_done & gallop_read);
  assign window_final = complete & ~in_flight & (tail_index == filled);
  assign window_behind = ~complete & (tail_index < filled);
  assign append_coordinate = bypass ? fill_coordinate : read_coordinate;

  // first free place
  always_comb begin
    for (int p = 0; p < WINDOW_DEPTH; p++) begin
      if (p == 0) begin
        first_free[p] = ~window_valid[0];
      end else begin
        first_free[p] = window_valid[p-1] & ~window_valid[p];
      end
    end
  end

  // append, then shift
  // The new entry is placed behind the last valid one before the shift is
  // applied, so only the shift waits for the core.
  always_comb begin
    for (int p = 0; p < WINDOW_DEPTH; p++) begin
      extended[p] = (append && first_free[p]) ? append_coordinate : window[p];
      extended_valid[p] = window_valid[p] | (append & first_free[p]);
    end
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      window_next[i] = '0;
      valid_next[i] = 1'b0;
      for (int s = 0; i + s < WINDOW_DEPTH; s++) begin
        window_next[i] = window_next[i] | ({COORD_W{shift[s]}} & extended[i+s]);
        valid_next[i] = valid_next[i] | (shift[s] & extended_valid[i+s]);
      end
    end
  end

  // window registers
  assign window_enable = ~rst_n | advance_enable | restart | append;

  clock_gate u_window_gate (
    .clk     (clk),
    .enable  (window_enable),
    .scan_en (scan_en),
    .gclk    (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else if (load) begin
      window_valid <= '0;
    end else begin
      window_valid <= valid_next;
    end
  end

  always_ff @(posedge window_clock) begin
    window <= window_next;
  end

  // head index
  always_comb begin
    for (int s = 0; s <= WINDOW_DEPTH; s++) begin
      head_shifted[s] = head_index + 8'(s);
    end
    head_next = '0;
    for (int s = 0; s <= WINDOW_DEPTH; s++) begin
      head_next = head_next | ({8{shift[s]}} & head_shifted[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index <= '0;
      tail_index <= '0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= read_request & read_grant;
      if (load) begin
        head_index <= load_index;
        tail_index <= load_index;
      end else if (gallop_done) begin
        head_index <= gallop_index;
        tail_index <= gallop_index + 8'(gallop_read);
      end else begin
        head_index <= head_next;
        if ((read_request && read_grant) || bypass) begin
          tail_index <= tail_index + 8'd1;
        end
      end
    end
  end

endmodule
