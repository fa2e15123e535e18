module task_dispatch
  import fw_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // task stream
  input  logic                     task_tvalid,
  output logic                     task_tready,
  input  logic [127:0]             task_tdata,
  input  logic                     task_tlast,

  // lanes
  output logic [NUM_LANES-1:0]     lane_valid,
  input  logic [NUM_LANES-1:0]     lane_ready,
  input  logic [4*NUM_LANES-1:0]   lane_walks,
  output logic [NUM_OPS*POS_W-1:0] task_root,
  output logic [OPCODE_W-1:0]      task_opcode,
  output logic [DEPTH_W-1:0]       task_depth,
  output logic [NUM_OPS-1:0]       task_opmask,
  output logic [TAG_W-1:0]         task_tag,

  // status
  output logic [4*NUM_LANES-1:0]   walks,
  output logic                     beat_dropped,
  output logic                     busy
);

  logic                   ready_q;
  logic                   accept;
  logic                   first_beat;
  logic                   second_beat;
  logic                   complete;
  logic                   dropped;
  logic                   pending_q;
  logic                   held_q;
  logic                   held_next;
  logic [NUM_LANES-1:0]   target_q;
  logic [NUM_LANES-1:0]   target_next;
  logic                   handoff;
  logic                   route;
  logic [1:0]             settle_q;
  logic [NUM_LANES-1:0]   free_q;
  logic [4*NUM_LANES-1:0] walks_q;
  logic                   root_clk;
  logic                   fields_clk;

  // framing
  assign task_tready = ready_q & rst_n;
  assign accept = task_tvalid & task_tready;
  assign first_beat = accept & ~task_tlast;
  assign second_beat = accept & task_tlast;
  assign complete = second_beat & pending_q;
  assign dropped = (first_beat & pending_q) | (second_beat & ~pending_q);

  assign handoff = |(lane_valid & lane_ready);
  assign held_next = complete | (held_q & ~handoff);

  // ready resets high, so the first cycle after reset accepts a beat
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      pending_q <= 1'b0;
      held_q <= 1'b0;
      beat_dropped <= 1'b0;
    end else begin
      ready_q <= ~held_next;
      held_q <= held_next;
      beat_dropped <= dropped;
      if (first_beat) begin
        pending_q <= 1'b1;
      end else if (second_beat) begin
        pending_q <= 1'b0;
      end
    end
  end

  // beat 0 is held until the task is handed off, because the port is closed while a task waits
  clock_gate u_root_gate (
    .clk     (clk_core),
    .enable  (first_beat),
    .scan_en (scan_en),
    .gclk    (root_clk)
  );

  always_ff @(posedge root_clk) begin
    task_root <= task_tdata;
  end

  clock_gate u_fields_gate (
    .clk     (clk_core),
    .enable  (complete),
    .scan_en (scan_en),
    .gclk    (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    task_opcode <= task_tdata[DESC_OPCODE_LSB +: OPCODE_W];
    task_depth <= task_tdata[DESC_DEPTH_LSB +: DEPTH_W];
    task_opmask <= task_tdata[DESC_OPMASK_LSB +: NUM_OPS];
    task_tag <= task_tdata[DESC_TAG_LSB +: TAG_W];
  end

  // lane figures
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      free_q <= '0;
      walks_q <= '0;
    end else begin
      free_q <= lane_ready;
      walks_q <= lane_walks;
    end
  end

  assign walks = walks_q;

  // lane choice
  always_comb begin
    target_next = '0;
    for (int i = 0; i < NUM_LANES; i++) begin
      target_next[i] = free_q[i];
      for (int j = 0; j < NUM_LANES; j++) begin
        if (j < i) begin
          if (free_q[j] && walks_q[4*j +: 4] <= walks_q[4*i +: 4]) begin
            target_next[i] = 1'b0;
          end
        end else if (j > i) begin
          if (free_q[j] && walks_q[4*j +: 4] < walks_q[4*i +: 4]) begin
            target_next[i] = 1'b0;
          end
        end
      end
    end
  end

  // A lane shows a task in ctl_walks and task_ready up to two cycles after taking it, and the
  // figures are registered once more here, so routing waits two cycles after every handoff.
  assign route = held_q & ~(|target_q) & (settle_q == 2'd0) & (|free_q);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      target_q <= '0;
      settle_q <= 2'd0;
    end else begin
      if (handoff) begin
        target_q <= '0;
      end else if (route) begin
        target_q <= target_next;
      end
      if (handoff) begin
        settle_q <= 2'd2;
      end else if (settle_q != 2'd0) begin
        settle_q <= settle_q - 2'd1;
      end
    end
  end

  assign lane_valid = target_q;

  // The status sees the lanes' figures through walks_q, one edge after ctl_walks counts a task that
  // a lane has taken, so a task stays in busy until its lane's figure has settled here.
  assign busy = held_q | (settle_q != 2'd0);

endmodule
