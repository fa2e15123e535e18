module tuple_merge
  import fw_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // slots from the lanes
  input  logic [NUM_LANES-1:0]      lane_valid,
  output logic [NUM_LANES-1:0]      lane_ready,
  input  logic [NUM_LANES*SLOT_W-1:0] lane_data,

  // tuple stream
  output logic                      tuple_tvalid,
  input  logic                      tuple_tready,
  output logic [2*SLOT_W-1:0]       tuple_tdata,

  // status
  output logic [1:0]                tasks_done,
  output logic [1:0]                tuples_out,
  output logic                      busy
);

  // a slot is kept without its valid bit and its zero field
  localparam int STORE_W = SLOT_TAG_LSB + TAG_W - 1;
  localparam int END_BIT = SLOT_END_BIT - 1;
  localparam int SPARE_W = SLOT_W - STORE_W;

  logic [NUM_LANES*STORE_W-1:0] store_in;
  logic [NUM_LANES*STORE_W-1:0] head_data;
  logic [NUM_LANES-1:0]         head_valid;
  logic [NUM_LANES-1:0]         pop;
  logic [NUM_LANES*SPARE_W-1:0] lane_spare_unused;

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    assign store_in[i*STORE_W +: STORE_W] = {lane_data[i*SLOT_W + SLOT_END_BIT +: TAG_W + 1],
                                             lane_data[i*SLOT_W +: SLOT_VALID_BIT]};
    assign lane_spare_unused[i*SPARE_W +: SPARE_W] = {lane_data[i*SLOT_W + STORE_W + 1 +: SPARE_W - 1],
                                                      lane_data[i*SLOT_W + SLOT_VALID_BIT]};

    slot_fifo #(
      .WIDTH (STORE_W)
    ) u_fifo (
      .clk_core     (clk_core),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .in_valid     (lane_valid[i]),
      .in_ready     (lane_ready[i]),
      .in_data      (store_in[i*STORE_W +: STORE_W]),
      .head_valid   (head_valid[i]),
      .head_data    (head_data[i*STORE_W +: STORE_W]),
      .pop          (pop[i])
    );
  end

  // packer choice
  logic [1:0]           pointer_q;
  logic [1:0]           pointer_next;
  logic [NUM_LANES-1:0] first_sel;
  logic [NUM_LANES-1:0] other_sel;
  logic                 found_first;
  logic                 found_other;

  function automatic logic [1:0] after(input logic [NUM_LANES-1:0] one_hot);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 0; i < NUM_LANES; i++) begin
      if (one_hot[i]) begin
        index = index | 2'(i + 1);
      end
    end
    return index;
  endfunction

  // The heads are rotated to the pointer, the first two are picked by fixed priority and rotated
  // back, which keeps the choice a few gates deep. Each slot of a beat comes from another lane.
  logic [NUM_LANES-1:0] rotated;
  logic [NUM_LANES-1:0] first_rotated;
  logic [NUM_LANES-1:0] other_rotated;

  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      rotated[k] = head_valid[2'(pointer_q + 2'(k))];
    end
    first_rotated[0] = rotated[0];
    first_rotated[1] = ~rotated[0] & rotated[1];
    first_rotated[2] = ~rotated[0] & ~rotated[1] & rotated[2];
    first_rotated[3] = ~rotated[0] & ~rotated[1] & ~rotated[2] & rotated[3];
    other_rotated[0] = 1'b0;
    other_rotated[1] = rotated[0] & rotated[1];
    other_rotated[2] = rotated[2] & (rotated[0] ^ rotated[1]);
    other_rotated[3] = rotated[3] & ((rotated[0] & ~rotated[1] & ~rotated[2]) |
                                     (~rotated[0] & rotated[1] & ~rotated[2]) |
                                     (~rotated[0] & ~rotated[1] & rotated[2]));
    for (int i = 0; i < NUM_LANES; i++) begin
      first_sel[i] = first_rotated[2'(2'(i) - pointer_q)];
      other_sel[i] = other_rotated[2'(2'(i) - pointer_q)];
    end
    found_first = |head_valid;
    found_other = |other_rotated;
    pointer_next = found_other ? after(other_sel) : after(first_sel);
  end

  // slot muxes, zero where nothing is selected
  logic [STORE_W-1:0] slot0_next;
  logic [STORE_W-1:0] slot1_next;

  always_comb begin
    slot0_next = '0;
    slot1_next = '0;
    for (int i = 0; i < NUM_LANES; i++) begin
      slot0_next = slot0_next | ({STORE_W{first_sel[i]}} & head_data[i*STORE_W +: STORE_W]);
      slot1_next = slot1_next | ({STORE_W{other_sel[i]}} & head_data[i*STORE_W +: STORE_W]);
    end
  end

  // output beat
  logic               tvalid_q;
  logic               slot1_valid_q;
  logic [STORE_W-1:0] slot0_n_q;
  logic [STORE_W-1:0] slot1_n_q;
  logic [STORE_W-1:0] slot0;
  logic [STORE_W-1:0] slot1;
  logic               load;
  logic               take;
  logic               sent;
  logic               beat_clk;

  assign load = ~tvalid_q | tuple_tready;
  assign take = load & found_first;
  assign pop = {NUM_LANES{take}} & (first_sel | other_sel);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tvalid_q <= 1'b0;
      slot1_valid_q <= 1'b0;
      pointer_q <= 2'd0;
    end else begin
      if (load) begin
        tvalid_q <= found_first;
      end
      if (take) begin
        slot1_valid_q <= found_other;
        pointer_q <= pointer_next;
      end
    end
  end

  clock_gate u_beat_gate (
    .clk     (clk_core),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  // The beat is held inverted, because the kit's flop has only an inverted output, so the port
  // needs no inverter and the mux in front of it inverts for free.
  always_ff @(posedge beat_clk) begin
    slot0_n_q <= ~slot0_next;
    slot1_n_q <= ~slot1_next;
  end

  assign slot0 = ~slot0_n_q;
  assign slot1 = ~slot1_n_q;

  assign tuple_tvalid = tvalid_q & rst_n;
  assign tuple_tdata[SLOT_W-1:0] = {{SPARE_W-1{1'b0}},
                                    slot0[STORE_W-1:SLOT_VALID_BIT],
                                    1'b1,
                                    slot0[SLOT_VALID_BIT-1:0]};
  assign tuple_tdata[2*SLOT_W-1:SLOT_W] = {{SPARE_W-1{1'b0}},
                                           slot1[STORE_W-1:SLOT_VALID_BIT],
                                           slot1_valid_q,
                                           slot1[SLOT_VALID_BIT-1:0]};

  // tuple port events
  assign sent = tuple_tvalid & tuple_tready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tasks_done <= 2'd0;
      tuples_out <= 2'd0;
    end else begin
      tasks_done <= {1'b0, sent & slot0[END_BIT]} + {1'b0, sent & slot1_valid_q & slot1[END_BIT]};
      tuples_out <= {1'b0, sent & (|slot0[SLOT_MASK_LSB +: NUM_OPS])} +
                    {1'b0, sent & slot1_valid_q & (|slot1[SLOT_MASK_LSB +: NUM_OPS])};
    end
  end

  assign busy = tvalid_q | (|head_valid);

endmodule
