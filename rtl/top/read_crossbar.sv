module read_crossbar
  import fw_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_n,

  // refill writes, four banks at once
  input  logic                         fill_write,
  input  logic                         fill_upper,
  input  logic [7:0]                   fill_word,
  input  logic [MEM_DATA_W-1:0]        fill_data,

  // stream reads
  input  logic [NUM_LANES-1:0]         read_request,
  input  logic [NUM_LANES*3-1:0]       read_bank,
  input  logic [NUM_LANES*8-1:0]       read_word,
  output logic [NUM_LANES-1:0]         read_grant,
  output logic [NUM_BANKS*ENTRY_W-1:0] bank_rdata
);

  localparam int WORD_BITS = $clog2(BANK_WORDS);

  logic [NUM_LANES-1:0] grant_by_bank [NUM_BANKS];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic                 write;
    logic [NUM_LANES-1:0] wants;
    logic [1:0]           pointer_q;
    logic [1:0]           pick;
    logic                 found;
    logic [WORD_BITS-1:0] address;

    // a refill write takes the bank first, then one read in round-robin order
    assign write = fill_write & (fill_upper == b[2]);

    always_comb begin
      for (int s = 0; s < NUM_LANES; s++) begin
        wants[s] = read_request[s] & (read_bank[s*3 +: 3] == 3'(b));
      end
      pick = pointer_q;
      found = 1'b0;
      for (int k = 0; k < NUM_LANES; k++) begin
        if (!found && wants[2'(pointer_q + 2'(k))]) begin
          found = 1'b1;
          pick = 2'(pointer_q + 2'(k));
        end
      end
      found = found & ~write;
      grant_by_bank[b] = found ? (NUM_LANES'(1) << pick) : '0;
      address = write ? fill_word : read_word[pick*WORD_BITS +: WORD_BITS];
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        pointer_q <= 2'd0;
      end else if (found) begin
        pointer_q <= 2'(pick + 2'd1);
      end
    end

    cache_bank_ram u_ram (
      .clk   (clk_core),
      .ce    (write | found),
      .we    (write),
      .addr  (address),
      .wdata (fill_data[(b % 4)*ENTRY_W +: ENTRY_W]),
      .rdata (bank_rdata[b*ENTRY_W +: ENTRY_W])
    );
  end

  always_comb begin
    read_grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_grant = read_grant | grant_by_bank[b];
    end
  end

endmodule
