module slot_fifo #(
  parameter int WIDTH = 173
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [1:0]       count_q;
  logic [1:0]       count_next;
  logic             write_q;
  logic             read_q;
  logic             push;
  logic [1:0]       entry_clk;
  logic [WIDTH-1:0] entry0_q;
  logic [WIDTH-1:0] entry1_q;

  // two entries used in turn
  assign push = in_valid & in_ready;
  assign count_next = count_q - {1'b0, pop} + {1'b0, push};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      in_ready <= 1'b1;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      count_q <= count_next;
      in_ready <= (count_next != 2'd2);
      write_q <= write_q ^ push;
      read_q <= read_q ^ pop;
    end
  end

  clock_gate u_entry0_gate (
    .clk     (clk_core),
    .enable  (push & ~write_q),
    .scan_en (scan_en),
    .gclk    (entry_clk[0])
  );

  clock_gate u_entry1_gate (
    .clk     (clk_core),
    .enable  (push & write_q),
    .scan_en (scan_en),
    .gclk    (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0_q <= in_data;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1_q <= in_data;
  end

  assign head_valid = (count_q != 2'd0);
  assign head_data = read_q ? entry1_q : entry0_q;

endmodule
