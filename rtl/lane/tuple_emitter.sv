module tuple_emitter
  import fw_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            core_enable,
  input  logic                            leaf_match,
  input  logic [COORD_W-1:0]              match_coordinate,
  input  logic [NUM_OPS-1:0][7:0]         head_index,
  input  logic                            end_push,
  input  logic [NUM_OPS-1:0]              walk_mask,
  input  logic [TAG_W-1:0]                walk_tag,
  input  logic [NUM_OPS-1:0][POS_W-1:0]   run_position,
  output logic                            space,
  output logic                            tuple_valid,
  input  logic                            tuple_ready,
  output logic [SLOT_W-1:0]               tuple_data,
  output logic                            task_done
);

  localparam int FIFO_DEPTH = 4;

  logic                          stage_clock;
  logic                          stage_valid;
  logic                          stage_end;
  logic [COORD_W-1:0]            stage_coordinate;
  logic [NUM_OPS-1:0][7:0]       stage_index;
  logic [NUM_OPS-1:0]            stage_mask;
  logic [TAG_W-1:0]              stage_tag;
  logic [NUM_OPS-1:0][POS_W-1:0] leaf_position;
  logic [FIFO_DEPTH-1:0]         entry_clock;
  logic [FIFO_DEPTH-1:0]         entry_write;
  logic [COORD_W-1:0]            entry_coordinate [FIFO_DEPTH];
  logic [NUM_OPS*POS_W-1:0]      entry_position [FIFO_DEPTH];
  logic                          entry_end [FIFO_DEPTH];
  logic [TAG_W-1:0]              entry_tag [FIFO_DEPTH];
  logic [1:0]                    write_pointer;
  logic [1:0]                    read_pointer;
  logic [2:0]                    count;
  logic                          pop;
  logic                          head_end;

  // capture stage
  clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (core_enable | end_push),
    .scan_en (scan_en),
    .gclk    (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_end <= end_push;
    stage_coordinate <= end_push ? '0 : match_coordinate;
    stage_index <= head_index;
    stage_mask <= end_push ? '0 : walk_mask;
    stage_tag <= walk_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= leaf_match | end_push;
    end
  end

  // leaf positions
  always_comb begin
    for (int k = 0; k < NUM_OPS; k++) begin
      if (stage_mask[k]) begin
        leaf_position[k] = run_position[k] + POS_W'(stage_index[k]);
      end else begin
        leaf_position[k] = '0;
      end
    end
  end

  // slot fifo
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    assign entry_write[i] = stage_valid & (write_pointer == 2'(i));

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_write[i]),
      .scan_en (scan_en),
      .gclk    (entry_clock[i])
    );

    logic [COORD_W-1:0]       coordinate;
    logic [NUM_OPS*POS_W-1:0] position;
    logic                     end_flag;
    logic [TAG_W-1:0]         tag;

    always_ff @(posedge entry_clock[i]) begin
      coordinate <= stage_coordinate;
      position <= leaf_position;
      end_flag <= stage_end;
      tag <= stage_tag;
    end

    assign entry_coordinate[i] = coordinate;
    assign entry_position[i] = position;
    assign entry_end[i] = end_flag;
    assign entry_tag[i] = tag;
  end

  assign pop = tuple_valid & tuple_ready;
  assign head_end = entry_end[read_pointer];
  assign task_done = pop & head_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (stage_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(stage_valid) - 3'(pop);
    end
  end

  // one capture may sit in the stage
  assign space = (count + 3'(stage_valid)) < 3'(FIFO_DEPTH);

  // slot out
  assign tuple_valid = rst_n & (count != 3'd0);

  always_comb begin
    tuple_data = '0;
    tuple_data[SLOT_COORD_LSB +: COORD_W] = entry_coordinate[read_pointer];
    tuple_data[SLOT_POS_LSB +: NUM_OPS*POS_W] = entry_position[read_pointer];
    tuple_data[SLOT_MASK_LSB +: NUM_OPS] = {NUM_OPS{~entry_end[read_pointer]}};
    tuple_data[SLOT_VALID_BIT] = 1'b1;
    tuple_data[SLOT_END_BIT] = entry_end[read_pointer];
    tuple_data[SLOT_TAG_LSB +: TAG_W] = entry_tag[read_pointer];
  end

endmodule
