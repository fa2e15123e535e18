module read_stream
  import fw_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // run requests from the lane
  input  logic                        seg_req_valid,
  output logic                        seg_req_ready,
  input  logic [1:0]                  seg_req_operand,
  input  logic [LEVEL_W-1:0]          seg_req_level,
  input  logic [POS_W-1:0]            seg_req_pos,
  input  logic [COUNT_W-1:0]          seg_req_count,

  // entries to the lane
  output logic                        seg_rsp_valid,
  output logic [1:0]                  seg_rsp_operand,
  output logic [ENTRY_W-1:0]          seg_rsp_data,
  output logic                        seg_rsp_last,

  // start address of the next run
  output logic                        address_request,
  output logic [1:0]                  address_operand,
  output logic [LEVEL_W-1:0]          address_level,
  output logic [POS_W-1:0]            address_pos,
  input  logic                        address_grant,
  input  logic                        address_done,
  input  logic [ADDR_W-4:0]           address_entry,

  // tag port
  output logic                        tag_request,
  output logic [ADDR_W-10:0]          tag_line,
  input  logic                        tag_grant,
  input  logic                        tag_done,
  input  logic [4:0]                  tag_result,
  input  logic                        tag_result_valid,
  input  logic                        tag_result_pending,
  input  logic                        fill_done,
  input  logic [4:0]                  fill_line,
  input  logic                        clear,
  output logic                        pinned,
  output logic [4:0]                  pin_line,
  output logic                        fresh,

  // bank reads
  output logic                        read_request,
  output logic [2:0]                  read_bank,
  output logic [7:0]                  read_word,
  input  logic                        read_grant,
  input  logic [NUM_BANKS*ENTRY_W-1:0] bank_rdata
);

  localparam int ENTRY_ADDR_W = ADDR_W - 3;
  localparam int LINE_BITS = $clog2(LINE_ENTRIES);

  // one-entry request register, whose start address is worked out while the run ahead goes on
  logic                    full_q;
  logic                    addressed_q;
  logic                    address_wait_q;
  logic [COUNT_W-1:0]      buffer_count_q;
  logic [ENTRY_ADDR_W-1:0] buffer_entry_q;
  logic                    accept;
  logic                    start;
  logic                    request_clk;
  logic                    entry_load_clk;

  assign seg_req_ready = ~full_q;
  assign accept = seg_req_valid & seg_req_ready;
  assign address_request = full_q & ~addressed_q & ~address_wait_q;

  clock_gate u_request_gate (
    .clk     (clk_core),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    address_operand <= seg_req_operand;
    address_level <= seg_req_level;
    address_pos <= seg_req_pos;
    buffer_count_q <= seg_req_count;
  end

  clock_gate u_entry_gate (
    .clk     (clk_core),
    .enable  (address_done),
    .scan_en (scan_en),
    .gclk    (entry_load_clk)
  );

  always_ff @(posedge entry_load_clk) begin
    buffer_entry_q <= address_entry;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      full_q <= 1'b0;
      addressed_q <= 1'b0;
      address_wait_q <= 1'b0;
    end else begin
      if (accept) begin
        full_q <= 1'b1;
      end else if (start) begin
        full_q <= 1'b0;
      end
      if (accept) begin
        addressed_q <= 1'b0;
      end else if (address_done) begin
        addressed_q <= 1'b1;
      end
      if (address_grant) begin
        address_wait_q <= 1'b1;
      end else if (address_done) begin
        address_wait_q <= 1'b0;
      end
    end
  end

  // run state
  logic                    active_q;
  logic [ENTRY_ADDR_W-1:0] entry_q;
  logic [COUNT_W-1:0]      remain_q;
  logic [1:0]              operand_q;
  logic                    current_q;
  logic                    tag_wait_q;
  logic                    pin_valid;
  logic                    pin_pending;
  logic                    pin_filled;
  logic                    final_entry;
  logic                    run_clk;

  assign start = ~active_q & full_q & addressed_q;
  assign final_entry = (remain_q == COUNT_W'(1));

  // A pinned line is never a victim, so its state only changes by a fill or an invalidation, and
  // the stream follows it in its own flops rather than reading it through a mux of every line.
  assign pin_filled = fill_done & (fill_line == pin_line);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_pending <= 1'b0;
    end else if (tag_done) begin
      pin_valid <= tag_result_valid;
      pin_pending <= tag_result_pending;
    end else begin
      pin_valid <= pin_filled | (pin_valid & ~clear);
      pin_pending <= pin_pending & ~pin_filled;
    end
  end

  // The line's valid bit is checked on every read, since an invalidation can clear it under a pin.
  assign read_request = active_q & current_q & pin_valid;
  assign read_bank = entry_q[2:0];
  assign read_word = {pin_line, entry_q[LINE_BITS-1:3]};
  assign tag_request = active_q & ~tag_wait_q & ~(current_q & (pin_valid | pin_pending));
  assign tag_line = entry_q[ENTRY_ADDR_W-1:LINE_BITS];

  clock_gate u_run_gate (
    .clk     (clk_core),
    .enable  (start | read_grant),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (start) begin
      entry_q <= buffer_entry_q;
      remain_q <= buffer_count_q;
      operand_q <= address_operand;
    end else begin
      entry_q <= entry_q + ENTRY_ADDR_W'(1);
      remain_q <= remain_q - COUNT_W'(1);
    end
  end

  // A stream pins one line at most and lets it go when it moves to another line or ends its run.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      current_q <= 1'b0;
      tag_wait_q <= 1'b0;
      pinned <= 1'b0;
      pin_line <= 5'd0;
      fresh <= 1'b0;
    end else begin
      if (start) begin
        active_q <= 1'b1;
      end else if (read_grant && final_entry) begin
        active_q <= 1'b0;
      end

      if (tag_grant) begin
        tag_wait_q <= 1'b1;
      end else if (tag_done) begin
        tag_wait_q <= 1'b0;
      end

      if (tag_done) begin
        pinned <= 1'b1;
        pin_line <= tag_result;
        current_q <= 1'b1;
        fresh <= 1'b1;
      end else if (read_grant) begin
        fresh <= 1'b0;
        if (final_entry) begin
          pinned <= 1'b0;
          current_q <= 1'b0;
        end else if (entry_q[LINE_BITS-1:0] == LINE_BITS'(LINE_ENTRIES - 1)) begin
          current_q <= 1'b0;
        end
      end else if (current_q && !pin_valid && !pin_pending) begin
        current_q <= 1'b0;
        fresh <= 1'b0;
      end
    end
  end

  // return path
  logic               back_valid_q;
  logic               back_last_q;
  logic [1:0]         back_operand_q;
  logic [2:0]         back_bank_q;
  logic               back_clk;
  logic [ENTRY_W-1:0] back_data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      back_valid_q <= 1'b0;
      seg_rsp_valid <= 1'b0;
    end else begin
      back_valid_q <= read_grant;
      seg_rsp_valid <= back_valid_q;
    end
  end

  always_ff @(posedge run_clk) begin
    back_last_q <= final_entry;
    back_operand_q <= operand_q;
    back_bank_q <= entry_q[2:0];
  end

  assign back_data = bank_rdata[back_bank_q*ENTRY_W +: ENTRY_W];

  clock_gate u_back_gate (
    .clk     (clk_core),
    .enable  (back_valid_q),
    .scan_en (scan_en),
    .gclk    (back_clk)
  );

  // the entry is held inverted, because the kit's flop has only an inverted output
  logic [ENTRY_W-1:0] rsp_data_n_q;

  always_ff @(posedge back_clk) begin
    rsp_data_n_q <= ~back_data;
    seg_rsp_last <= back_last_q;
    seg_rsp_operand <= back_operand_q;
  end

  assign seg_rsp_data = ~rsp_data_n_q;

endmodule
