module noc_stage (
  input  logic         clk_noc,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         valid_q;
  logic [511:0] data_q;

  // No reset and no enable, so the stage repeats its input every cycle and never drops a flit.
  // It passes the bus on inverted, because the kit's flop has only an inverted output, so a
  // pair of stages needs no inverter.
  always_ff @(posedge clk_noc) begin
    valid_q <= in_valid;
    data_q <= in_data;
  end

  assign out_valid = ~valid_q;
  assign out_data = ~data_q;

endmodule
