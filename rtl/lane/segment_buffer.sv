module segment_buffer
  import fw_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic               fill_valid,
  input  logic               fill_last,
  input  logic [ENTRY_W-1:0] fill_entry,
  input  logic               sequencer_read,
  input  logic [6:0]         sequencer_index,
  input  logic               probe_request,
  input  logic [6:0]         probe_index,
  output logic               probe_grant,
  input  logic               ahead_request,
  input  logic [6:0]         ahead_index,
  output logic               ahead_grant,
  output logic [ENTRY_W-1:0] read_entry,
  output logic [7:0]         filled,
  output logic               complete
);

  logic       outstanding;
  logic       ram_enable;
  logic [6:0] ram_address;

  // port order: fill, sequencer, probe, read ahead
  // Returning entries have no ready, so a fill write always takes the port.
  assign probe_grant = probe_request & ~fill_valid & ~sequencer_read;
  assign ahead_grant = ahead_request & ~fill_valid & ~sequencer_read & ~probe_request;
  assign ram_enable = fill_valid | sequencer_read | probe_request | ahead_request;

  always_comb begin
    if (fill_valid) begin
      ram_address = filled[6:0];
    end else if (sequencer_read) begin
      ram_address = sequencer_index;
    end else if (probe_request) begin
      ram_address = probe_index;
    end else begin
      ram_address = ahead_index;
    end
  end

  seg_buffer_ram u_ram (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (fill_valid),
    .addr  (ram_address),
    .wdata (fill_entry),
    .rdata (read_entry)
  );

  // run fill state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      outstanding <= 1'b0;
    end else if (load) begin
      filled <= '0;
      outstanding <= 1'b1;
    end else if (fill_valid) begin
      filled <= filled + 8'd1;
      if (fill_last) begin
        outstanding <= 1'b0;
      end
    end
  end

  assign complete = ~outstanding;

endmodule
