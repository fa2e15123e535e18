module scan_chain_check #(
  parameter int INDEX = 0,
  parameter int MARGIN = 128
) (
  input  logic clock,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   measured_length,
  output int   errors
);

  int expected_length;
  int expected_inverts;
  int cycles;
  logic sent [];

  // Every flop starts unknown and shift never reads D, so scan_out stays unknown until the first bit
  // driven here has passed the whole chain. The first known bit therefore measures the chain's length.
  initial begin
    logic observed;
    logic wanted;

    scan_in = 1'bx;
    done = 1'b0;
    measured_length = -1;
    errors = 0;
    if (!$value$plusargs($sformatf("chain%0d_length=%%d", INDEX), expected_length) ||
        !$value$plusargs($sformatf("chain%0d_inverts=%%d", INDEX), expected_inverts)) begin
      $error("chain %0d: no length or polarity given", INDEX);
      errors = 1;
      done = 1'b1;
    end else begin
      cycles = expected_length + MARGIN;
      sent = new[cycles];

      // one bit per falling edge, taken in at the next rising edge
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge clock);
        observed = scan_out;
        if (measured_length < 0 && !$isunknown(observed)) begin
          measured_length = cycle;
        end
        if (cycle >= expected_length) begin
          wanted = sent[cycle - expected_length] ^ expected_inverts[0];
          if (observed !== wanted) begin
            if (errors < 4) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", INDEX, cycle, observed, wanted);
            end
            errors++;
          end
        end
        sent[cycle] = 1'($urandom());
        scan_in = sent[cycle];
      end

      // verdict
      if (measured_length < 0) begin
        $error("chain %0d: scan_out stayed unknown for %0d cycles, so the chain carries nothing", INDEX, cycles);
      end else if (measured_length != expected_length) begin
        $error("chain %0d: measured length %0d, the netlist has %0d", INDEX, measured_length, expected_length);
      end else if (errors == MARGIN) begin
        $error("chain %0d: every bit has the wrong polarity after %0d flops, which should %0s", INDEX, expected_length,
               expected_inverts ? "invert" : "keep polarity");
      end else if (errors != 0) begin
        $error("chain %0d: %0d of %0d bits wrong after %0d flops", INDEX, errors, MARGIN, expected_length);
      end else begin
        $display("chain %0d: length %0d, %0s, %0d bits shifted through", INDEX, measured_length,
                 expected_inverts ? "inverts" : "keeps polarity", MARGIN);
      end
      if (measured_length != expected_length) begin
        errors++;
      end
      done = 1'b1;
    end
  end

endmodule
