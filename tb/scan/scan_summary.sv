module scan_summary #(
  parameter int    CHAINS = 1,
  parameter string LEVEL = ""
) (
  input logic [CHAINS-1:0] done,
  input int                measured_length [CHAINS],
  input int                errors [CHAINS]
);

  initial begin
    int chains;
    int scan_flops;
    int total;
    int failed;

    if (!$value$plusargs("chains=%d", chains) || !$value$plusargs("scan_flops=%d", scan_flops)) begin
      $error("%0s: no chain count or scan flop count given", LEVEL);
    end else if (chains != CHAINS) begin
      $error("%0s: the netlist has %0d chains, the testbench drives %0d", LEVEL, chains, CHAINS);
    end
    wait (&done);

    total = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += measured_length[chain] > 0 ? measured_length[chain] : 0;
      failed += errors[chain] != 0;
    end
    if (total != scan_flops) begin
      $error("%0s: measured chain lengths add up to %0d, the netlist has %0d scan flops", LEVEL, total, scan_flops);
    end
    if (failed != 0 || total != scan_flops) begin
      $error("%0s: scan shift FAILED, %0d of %0d chains wrong", LEVEL, failed, CHAINS);
    end else begin
      $display("%0s: scan shift passed, %0d chains, %0d scan flops", LEVEL, CHAINS, total);
    end
    $finish;
  end

endmodule
