module x_monitor #(
  parameter string LEVEL = ""
);

  string names [$];
  int first_cycle [string];
  int count [string];
  int checks = 0;

  function automatic void check(string name, logic [63:0] value, int cycle);
    checks++;
    if ($isunknown(value)) begin
      if (!count.exists(name)) begin
        first_cycle[name] = cycle;
        count[name] = 0;
        names.push_back(name);
      end
      count[name]++;
    end
  endfunction

  function automatic void note(string name, logic [511:0] value, int width);
    int unknown = 0;
    for (int index = 0; index < width; index++) begin
      unknown += $isunknown(value[index]);
    end
    $display("%0s: %0s, %0d of %0d bits unknown at the end (not judged)", LEVEL, name, unknown, width);
  endfunction

  function automatic void verdict(int cycles);
    if (checks == 0) begin
      $error("%0s: no output was sampled", LEVEL);
    end else if (names.size() != 0) begin
      foreach (names[index]) begin
        $error("%0s: %0s unknown in %0d samples, first at cycle %0d", LEVEL, names[index], count[names[index]],
               first_cycle[names[index]]);
      end
      $error("%0s: reset X check FAILED, %0d control outputs unknown", LEVEL, names.size());
    end else begin
      $display("%0s: reset X check passed, %0d samples over %0d cycles, no control output unknown", LEVEL, checks,
               cycles);
    end
  endfunction

endmodule
