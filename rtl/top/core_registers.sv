module core_registers
  import fw_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // access from the cfg side
  input  logic                           request,
  input  logic                           request_next,
  input  logic                           request_write,
  input  logic [CFG_ADDR_W-3:0]          request_word,
  input  logic [31:0]                    request_wdata,
  input  logic [3:0]                     request_wstrb,
  output logic [31:0]                    response_data,
  output logic                           response_error,
  output logic                           response_served,

  // lane status
  input  logic [NUM_LANES-1:0]           lane_step,
  input  logic [NUM_LANES-1:0]           lane_counted,
  input  logic [NUM_LANES-1:0]           lane_lost_window,
  input  logic [NUM_LANES-1:0]           lane_lost_probe,
  input  logic [NUM_LANES-1:0]           lane_lost_emit,
  input  logic [NUM_LANES-1:0]           lane_reserved,
  input  logic [4*NUM_LANES-1:0]         lane_walks,

  // unit status
  input  logic                           dispatch_dropped,
  input  logic                           dispatch_busy,
  input  logic [1:0]                     merge_tasks_done,
  input  logic [1:0]                     merge_tuples_out,
  input  logic                           merge_busy,
  input  logic                           cache_lookup,
  input  logic                           cache_miss,
  input  logic                           cache_read_error,
  input  logic                           cache_invalidate_done,
  input  logic                           cache_invalidating,

  // level base lookup for the cache, shared with register reads
  input  logic [1:0]                     base_operand,
  input  logic [LEVEL_W-1:0]             base_level,
  output logic [ADDR_W-4:0]              base_value,
  output logic                           base_hold,

  // commands
  output logic                           invalidate,
  output logic                           irq
);

  localparam int BASES = NUM_OPS * 9;
  localparam int BASE_W = ADDR_W - 3;
  localparam int WORD_W = CFG_ADDR_W - 2;
  localparam int MISC_WORDS = 6;
  localparam logic [31:0] ID_VALUE = 32'h4657_0100;

  // access pulse
  logic request_seen_q;
  logic pulse;
  logic write_pulse;
  logic read_pulse;

  // seen resets high, so a request raised before the reset ends never acts
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_seen_q <= 1'b1;
    end else begin
      request_seen_q <= request;
    end
  end

  assign pulse = request & ~request_seen_q & rst_n;
  assign write_pulse = pulse & request_write;
  assign read_pulse = pulse & ~request_write;

  // The decode is registered, because the word is set a cfg cycle ahead of the request. Every
  // counter sits in the counter bank and is read through its adder.
  localparam int BANK_COUNTERS = NUM_LANES * 5 + 6;

  logic [MISC_WORDS-1:0] misc_select;
  logic [BASES-1:0]      base_select;
  logic                  bank_select;
  logic [4:0]            bank_index;
  logic [NUM_LANES-1:0]  walks_select;
  logic [MISC_WORDS-1:0] misc_select_q;
  logic [BASES-1:0]      base_select_q;
  logic                  base_high_q;
  logic                  bank_select_q;
  logic [4:0]            bank_index_q;
  logic [NUM_LANES-1:0]  walks_select_q;
  logic                  mapped;

  always_comb begin
    for (int i = 0; i < MISC_WORDS; i++) begin
      misc_select[i] = (i != 1) && (request_word == WORD_W'(i));
    end
    for (int r = 0; r < BASES; r++) begin
      base_select[r] = (request_word[WORD_W-1:1] == (WORD_W-1)'(32 + r));
    end
    bank_select = 1'b0;
    bank_index = 5'd0;
    for (int n = 0; n < NUM_LANES; n++) begin
      walks_select[n] = (request_word == WORD_W'(256 + 8*n + 5));
      for (int k = 0; k < 5; k++) begin
        if (request_word == WORD_W'(256 + 8*n + k)) begin
          bank_select = 1'b1;
          bank_index = 5'(5*n + k);
        end
      end
    end
    for (int k = 0; k < 6; k++) begin
      if (request_word == WORD_W'(6 + k)) begin
        bank_select = 1'b1;
        bank_index = 5'(NUM_LANES*5 + k);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    misc_select_q <= misc_select;
    base_select_q <= base_select;
    base_high_q <= request_word[0];
    bank_select_q <= bank_select;
    bank_index_q <= bank_index;
    walks_select_q <= walks_select;
  end

  assign mapped = (|misc_select_q) | (|base_select_q) | (|walks_select_q) | bank_select_q;

  // lane status
  logic [NUM_LANES-1:0] step_q;
  logic [NUM_LANES-1:0] counted_q;
  logic [NUM_LANES-1:0] lost_window_q;
  logic [NUM_LANES-1:0] lost_probe_q;
  logic [NUM_LANES-1:0] lost_emit_q;
  logic [NUM_LANES-1:0] reserved_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      step_q <= '0;
      counted_q <= '0;
      lost_window_q <= '0;
      lost_probe_q <= '0;
      lost_emit_q <= '0;
      reserved_q <= '0;
    end else begin
      step_q <= lane_step & lane_counted;
      counted_q <= lane_counted;
      lost_window_q <= lane_lost_window;
      lost_probe_q <= lane_lost_probe;
      lost_emit_q <= lane_lost_emit;
      reserved_q <= lane_reserved;
    end
  end

  // commands
  logic command_write;
  logic clear_q;

  assign command_write = write_pulse & misc_select_q[2] & request_wstrb[0];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      invalidate <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      invalidate <= command_write & request_wdata[0];
      clear_q <= command_write & request_wdata[1];
    end
  end

  // interrupt status and enable
  logic [4:0] irq_status_q;
  logic [4:0] irq_enable_q;
  logic [4:0] irq_events;
  logic [4:0] irq_cleared;

  assign irq_events = {dispatch_dropped,
                       cache_invalidate_done,
                       cache_read_error,
                       |reserved_q,
                       merge_tasks_done != 2'd0};
  assign irq_cleared = {5{write_pulse & misc_select_q[4] & request_wstrb[0]}} & request_wdata[4:0];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_cleared) | irq_events;
      if (write_pulse && misc_select_q[5] && request_wstrb[0]) begin
        irq_enable_q <= request_wdata[4:0];
      end
      irq <= |(irq_status_q & irq_enable_q);
    end
  end

  // counter bank, lane n counter k at index 5n + k
  logic [2:0]                 reserved_count;
  logic [BANK_COUNTERS*3-1:0] bank_steps;
  logic [31:0]                bank_value;

  assign reserved_count = 3'(reserved_q[0]) + 3'(reserved_q[1]) + 3'(reserved_q[2]) + 3'(reserved_q[3]);

  always_comb begin
    for (int n = 0; n < NUM_LANES; n++) begin
      bank_steps[15*n +: 15] = {3'(lost_emit_q[n]),
                                3'(lost_probe_q[n]),
                                3'(lost_window_q[n]),
                                3'(counted_q[n]),
                                3'(step_q[n])};
    end
    bank_steps[NUM_LANES*15 +: 18] = {3'(dispatch_dropped),
                                      3'(cache_lookup),
                                      3'(cache_miss),
                                      3'(merge_tuples_out),
                                      reserved_count,
                                      3'(merge_tasks_done)};
  end

  counter_bank #(
    .COUNTERS (BANK_COUNTERS)
  ) u_counter_bank (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .steps       (bank_steps),
    .clear       (clear_q),
    .steer       (request_next & bank_select_q),
    .steer_index (bank_index_q),
    .value       (bank_value)
  );

  // level bases, one clock gate per byte written
  logic [BASES*BASE_W-1:0] base_q;
  logic [31:0]             wdata_or_reset;

  assign wdata_or_reset = request_wdata & {32{rst_n}};

  for (genvar r = 0; r < BASES; r++) begin : g_base
    logic [4:0]        byte_enable;
    logic [4:0]        byte_clk;
    logic [4:0]        low0_q;
    logic [7:0]        low1_q;
    logic [7:0]        low2_q;
    logic [7:0]        low3_q;
    logic [7:0]        high_q;

    assign byte_enable[0] = ~rst_n | (write_pulse & base_select_q[r] & ~base_high_q & request_wstrb[0]);
    assign byte_enable[1] = ~rst_n | (write_pulse & base_select_q[r] & ~base_high_q & request_wstrb[1]);
    assign byte_enable[2] = ~rst_n | (write_pulse & base_select_q[r] & ~base_high_q & request_wstrb[2]);
    assign byte_enable[3] = ~rst_n | (write_pulse & base_select_q[r] & ~base_high_q & request_wstrb[3]);
    assign byte_enable[4] = ~rst_n | (write_pulse & base_select_q[r] & base_high_q & request_wstrb[0]);

    for (genvar b = 0; b < 5; b++) begin : g_byte
      clock_gate u_gate (
        .clk     (clk_core),
        .enable  (byte_enable[b]),
        .scan_en (scan_en),
        .gclk    (byte_clk[b])
      );
    end

    always_ff @(posedge byte_clk[0]) begin
      low0_q <= wdata_or_reset[7:3];
    end

    always_ff @(posedge byte_clk[1]) begin
      low1_q <= wdata_or_reset[15:8];
    end

    always_ff @(posedge byte_clk[2]) begin
      low2_q <= wdata_or_reset[23:16];
    end

    always_ff @(posedge byte_clk[3]) begin
      low3_q <= wdata_or_reset[31:24];
    end

    always_ff @(posedge byte_clk[4]) begin
      high_q <= wdata_or_reset[7:0];
    end

    assign base_q[r*BASE_W +: BASE_W] = {high_q, low3_q, low2_q, low1_q, low0_q};
  end

  // One and-or tree serves register reads and the cache's run starts. A register read takes it,
  // decided a cycle ahead like the counter bank's fold, and the cache waits.
  logic base_read;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      base_read <= 1'b0;
    end else begin
      base_read <= request_next & ~request_write & (|base_select_q);
    end
  end

  assign base_hold = base_read;

  always_comb begin
    base_value = '0;
    for (int r = 0; r < BASES; r++) begin
      if (base_read ? base_select_q[r] : (base_operand == 2'(r / 9) && base_level == LEVEL_W'(r % 9))) begin
        base_value = base_value | base_q[r*BASE_W +: BASE_W];
      end
    end
  end

  // read mux
  logic [31:0] read_value;
  logic        busy;

  assign busy = dispatch_busy | merge_busy | (|lane_walks);

  always_comb begin
    read_value = '0;
    read_value = read_value | ({32{misc_select_q[0]}} & ID_VALUE);
    read_value = read_value | ({32{misc_select_q[3]}} & {30'd0, cache_invalidating, busy});
    read_value = read_value | ({32{misc_select_q[4]}} & {27'd0, irq_status_q});
    read_value = read_value | ({32{misc_select_q[5]}} & {27'd0, irq_enable_q});
    read_value = read_value | ({32{bank_select_q}} & bank_value);
    read_value = read_value | ({32{(|base_select_q) & ~base_high_q}} & {base_value[28:0], 3'd0});
    read_value = read_value | ({32{(|base_select_q) & base_high_q}} & {24'd0, base_value[36:29]});
    for (int n = 0; n < NUM_LANES; n++) begin
      read_value = read_value | ({32{walks_select_q[n]}} & {28'd0, lane_walks[4*n +: 4]});
    end
  end

  // response
  logic response_clk;

  clock_gate u_response_gate (
    .clk     (clk_core),
    .enable  (pulse),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_value & {32{read_pulse}};
    response_error <= ~mapped;
  end

  // served drops with every core reset, so an access that meets one completes with an error
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      response_served <= 1'b0;
    end else if (pulse) begin
      response_served <= 1'b1;
    end
  end

endmodule
