`timescale 1ns / 1ps

module axi_read_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [1:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [1:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int IMAGE_WORDS = 65536;

  // image of the case
  logic [63:0] image [0:IMAGE_WORDS-1];
  logic [39:0] image_base = '0;
  int          image_words = 0;

  // behaviour, set by the testbench
  bit          random_mode = 0;
  bit          hold = 0;
  int          latency_low = 2;
  int          latency_span = 40;
  int          error_read = -1;
  int unsigned rng_state = 32'h1234_5678;

  // results
  int          errors = 0;
  int          reads_total = 0;
  int          reads_since_reset = 0;
  int          error_beats = 0;
  int          max_outstanding = 0;
  longint      cycle = 0;

  // outstanding reads by id
  bit          busy [4];
  logic [39:0] line_addr [4];
  int          beats_sent [4];
  longint      ready_at [4];
  bit          inject [4];
  int          read_number [4];
  bit          read_finished [int];
  int          order [$];
  int          serving = -1;

  // the manager's reset as its two-stage synchronizer gives it
  logic        sync1 = 1'b0;
  logic        sync2 = 1'b0;
  int          sync_edges = 0;
  bit          judge = 0;
  bit          manager_in_reset = 1;

  logic        arready_q = 1'b0;
  logic        rvalid_q = 1'b0;
  logic        prev_arvalid = 1'b0;
  logic        prev_arready = 1'b0;
  logic [1:0]  prev_arid = '0;
  logic [39:0] prev_araddr = '0;
  logic [7:0]  prev_arlen = '0;

  initial begin
    for (int id = 0; id < 4; id++) begin
      busy[id] = 0;
      inject[id] = 0;
    end
  end

  assign arready = arready_q & rst_n;
  assign rvalid = rvalid_q & rst_n;

  function automatic int unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %0t mem: %s", $realtime, message);
  endtask

  task automatic load(string path, logic [39:0] base, int words);
    for (int index = 0; index < IMAGE_WORDS; index++) image[index] = '0;
    $readmemh(path, image, 0, words - 1);
    image_base = base;
    image_words = words;
  endtask

  function automatic logic [63:0] entry_at(logic [39:0] address);
    logic [39:0] offset;
    offset = address - image_base;
    if (address < image_base || offset[39:3] >= image_words) return '0;
    return image[offset[18:3]];
  endfunction

  function automatic bit line_in_image(logic [39:0] address);
    return address + 40'd512 > image_base && address < image_base + 40'(image_words) * 8;
  endfunction

  function automatic int outstanding();
    int count = 0;
    for (int id = 0; id < 4; id++) count += busy[id];
    return count;
  endfunction

  function automatic int pick_id();
    int eligible [$];
    if (hold) return -1;
    if (!random_mode) begin
      if (serving >= 0) return serving;
      if (order.size() != 0 && ready_at[order[0]] <= cycle) return order[0];
      return -1;
    end
    foreach (order[index]) begin
      if (ready_at[order[index]] <= cycle) eligible.push_back(order[index]);
    end
    if (eligible.size() == 0 || next_random() % 4 == 0) return -1;
    return eligible[next_random() % eligible.size()];
  endfunction

  // the manager's outputs as they stand half a cycle before each edge
  logic        arvalid_s = 1'b0;
  logic [1:0]  arid_s = '0;
  logic [39:0] araddr_s = '0;
  logic [7:0]  arlen_s = '0;
  logic [2:0]  arsize_s = '0;
  logic [1:0]  arburst_s = '0;
  logic        rready_s = 1'b0;

  always @(negedge clk) begin
    arvalid_s = arvalid;
    arid_s = arid;
    araddr_s = araddr;
    arlen_s = arlen;
    arsize_s = arsize;
    arburst_s = arburst;
    rready_s = rready;
  end

  always @(posedge clk) begin
    int id;
    int count;
    cycle++;
    manager_in_reset = sync_edges >= 2 ? !sync2 : 1'b1;
    if (sync_edges >= 2 && !sync2) judge = 1;
    sync2 = sync1;
    sync1 = rst_n;
    sync_edges++;

    // manager rules on the address channel
    if (judge && !manager_in_reset && prev_arvalid && !prev_arready) begin
      if (arvalid_s !== 1'b1) fail("mem_arvalid withdrawn before mem_arready");
      else if (arid_s !== prev_arid || araddr_s !== prev_araddr || arlen_s !== prev_arlen)
        fail("read address changed while waiting for mem_arready");
    end
    if (judge && !manager_in_reset && $isunknown(arvalid_s)) fail("mem_arvalid unknown");
    prev_arvalid = arvalid_s;
    prev_arready = arready;
    prev_arid = arid_s;
    prev_araddr = araddr_s;
    prev_arlen = arlen_s;

    if (!rst_n) begin
      for (int index = 0; index < 4; index++) busy[index] = 0;
      order.delete();
      serving = -1;
      reads_since_reset = 0;
      rvalid_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      // address handshake
      if (arvalid_s === 1'b1 && arready) begin
        count = outstanding();
        if (arlen_s !== 8'd15) fail($sformatf("mem_arlen %0d, expected 15", arlen_s));
        if (arsize_s !== 3'd5) fail($sformatf("mem_arsize %0d, expected 5", arsize_s));
        if (arburst_s !== 2'b01) fail($sformatf("mem_arburst %0d, expected INCR", arburst_s));
        if (araddr_s[8:0] !== 9'd0) fail($sformatf("mem_araddr %h not aligned to 512 bytes", araddr_s));
        if (!line_in_image(araddr_s)) fail($sformatf("read of line %h outside the image %h + %0d words", araddr_s, image_base, image_words));
        if (count >= 4) fail("a fifth read outstanding");
        if (busy[arid_s]) fail($sformatf("mem_arid %0d reused while outstanding", arid_s));
        for (int other = 0; other < 4; other++) begin
          if (busy[other] && line_addr[other] == {araddr_s[39:9], 9'd0}) fail($sformatf("line %h requested again while its read is outstanding", araddr_s));
        end
        busy[arid_s] = 1;
        line_addr[arid_s] = {araddr_s[39:9], 9'd0};
        beats_sent[arid_s] = 0;
        ready_at[arid_s] = cycle + (random_mode ? latency_low + next_random() % latency_span : 6);
        read_number[arid_s] = reads_total;
        inject[arid_s] = reads_total == error_read;
        order.push_back(int'(arid_s));
        reads_total++;
        reads_since_reset++;
        if (count + 1 > max_outstanding) max_outstanding = count + 1;
      end

      // data handshake
      if (rvalid_q && rready_s === 1'b1) begin
        id = int'(rid);
        beats_sent[id]++;
        if (rresp != 2'b00) error_beats++;
        if (beats_sent[id] == 16) begin
          busy[id] = 0;
          read_finished[read_number[id]] = 1;
          foreach (order[index]) begin
            if (order[index] == id) begin
              order.delete(index);
              break;
            end
          end
          serving = -1;
        end
        rvalid_q <= 1'b0;
      end

      // next beat
      if (!rvalid_q || rready_s === 1'b1) begin
        id = pick_id();
        if (id >= 0) begin
          logic [39:0] address;
          address = line_addr[id] + 40'(32 * beats_sent[id]);
          serving = random_mode ? -1 : id;
          rvalid_q <= 1'b1;
          rid <= 2'(id);
          for (int word = 0; word < 4; word++) rdata[64*word +: 64] <= entry_at(address + 40'(8 * word));
          rresp <= (inject[id] && beats_sent[id] == 3) ? 2'b10 : 2'b00;
          rlast <= beats_sent[id] == 15;
        end
      end

      arready_q <= random_mode ? (next_random() % 4 != 0) : 1'b1;
    end
  end

endmodule
