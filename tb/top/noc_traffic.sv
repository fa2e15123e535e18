`timescale 1ns / 1ps

module noc_traffic (
  input  logic         clk,
  output logic         in_valid,
  output logic [511:0] in_data,
  input  logic         out_valid,
  input  logic [511:0] out_data
);

  bit          enable = 1;
  int unsigned rng_state = 32'h9e37_79b9;
  int          errors = 0;
  longint      cycle = 0;
  longint      flits_in = 0;
  longint      flits_out = 0;

  // inputs sampled at the last two edges
  logic         valid_1 = 1'b0;
  logic         valid_2 = 1'b0;
  logic [511:0] data_1 = '0;
  logic [511:0] data_2 = '0;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
  end

  function automatic int unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %0t noc: %s", $realtime, message);
  endtask

  // the outputs as they stand half a cycle before each edge
  logic         out_valid_s = 1'b0;
  logic [511:0] out_data_s = '0;

  always @(negedge clk) begin
    out_valid_s = out_valid;
    out_data_s = out_data;
  end

  always @(posedge clk) begin
    cycle++;

    // output repeats the input two edges later
    if (cycle > 2) begin
      if (out_valid_s !== valid_2) fail($sformatf("noc_out_valid %b, expected %b", out_valid_s, valid_2));
      else if (out_data_s !== data_2) fail($sformatf("noc_out_data differs from noc_in_data two cycles earlier, valid %b", valid_2));
      if (out_valid_s === 1'b1) flits_out++;
    end
    if (in_valid) flits_in++;
    valid_2 = valid_1;
    data_2 = data_1;
    valid_1 = in_valid;
    data_1 = in_data;

    // next flit, with the data bus changing in idle cycles as well
    in_valid <= enable && next_random() % 4 != 0;
    for (int word = 0; word < 16; word++) in_data[32*word +: 32] <= next_random();
  end

endmodule
