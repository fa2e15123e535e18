module fiber_walker
  import fw_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 clk_cfg,
  input  logic                 clk_noc,
  input  logic                 rst_core_n,
  input  logic                 rst_cfg_n,

  // task descriptors
  input  logic                 task_tvalid,
  output logic                 task_tready,
  input  logic [127:0]         task_tdata,
  input  logic                 task_tlast,

  // match tuples
  output logic                 tuple_tvalid,
  input  logic                 tuple_tready,
  output logic [383:0]         tuple_tdata,

  // fiber reads
  output logic                 mem_arvalid,
  input  logic                 mem_arready,
  output logic [MEM_ID_W-1:0]  mem_arid,
  output logic [ADDR_W-1:0]    mem_araddr,
  output logic [7:0]           mem_arlen,
  output logic [2:0]           mem_arsize,
  output logic [1:0]           mem_arburst,
  input  logic                 mem_rvalid,
  output logic                 mem_rready,
  input  logic [MEM_ID_W-1:0]  mem_rid,
  input  logic [MEM_DATA_W-1:0] mem_rdata,
  input  logic [1:0]           mem_rresp,
  input  logic                 mem_rlast,

  // registers
  input  logic                 cfg_awvalid,
  output logic                 cfg_awready,
  input  logic [CFG_ADDR_W-1:0] cfg_awaddr,
  input  logic                 cfg_wvalid,
  output logic                 cfg_wready,
  input  logic [31:0]          cfg_wdata,
  input  logic [3:0]           cfg_wstrb,
  output logic                 cfg_bvalid,
  input  logic                 cfg_bready,
  output logic [1:0]           cfg_bresp,
  input  logic                 cfg_arvalid,
  output logic                 cfg_arready,
  input  logic [CFG_ADDR_W-1:0] cfg_araddr,
  output logic                 cfg_rvalid,
  input  logic                 cfg_rready,
  output logic [31:0]          cfg_rdata,
  output logic [1:0]           cfg_rresp,
  output logic                 cfg_irq,

  // neighbour noc pass-through
  input  logic                 noc_in_valid,
  input  logic [511:0]         noc_in_data,
  output logic                 noc_out_valid,
  output logic [511:0]         noc_out_data,

  // scan
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [17:0]          scan_in,
  output logic [17:0]          scan_out
);

  logic rst_core_sync_n;
  logic rst_cfg_sync_n;

  // reset synchronizers
  reset_sync u_reset_core (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_n    (rst_core_sync_n)
  );

  reset_sync u_reset_cfg (
    .clk      (clk_cfg),
    .rst_in_n (rst_cfg_n),
    .rst_n    (rst_cfg_sync_n)
  );

  // lane connections
  logic [NUM_LANES-1:0]         lane_task_valid;
  logic [NUM_LANES-1:0]         lane_task_ready;
  logic [NUM_OPS*POS_W-1:0]     task_root;
  logic [OPCODE_W-1:0]          task_opcode;
  logic [DEPTH_W-1:0]           task_depth;
  logic [NUM_OPS-1:0]           task_opmask;
  logic [TAG_W-1:0]             task_tag;
  logic [NUM_LANES-1:0]         lane_tuple_valid;
  logic [NUM_LANES-1:0]         lane_tuple_ready;
  logic [NUM_LANES*SLOT_W-1:0]  lane_tuple_data;
  logic [NUM_LANES-1:0]         seg_req_valid;
  logic [NUM_LANES-1:0]         seg_req_ready;
  logic [NUM_LANES*2-1:0]       seg_req_operand;
  logic [NUM_LANES*LEVEL_W-1:0] seg_req_level;
  logic [NUM_LANES*POS_W-1:0]   seg_req_pos;
  logic [NUM_LANES*COUNT_W-1:0] seg_req_count;
  logic [NUM_LANES-1:0]         seg_rsp_valid;
  logic [NUM_LANES*2-1:0]       seg_rsp_operand;
  logic [NUM_LANES*ENTRY_W-1:0] seg_rsp_data;
  logic [NUM_LANES-1:0]         seg_rsp_last;
  logic [4*NUM_LANES-1:0]       lane_walks;
  logic [NUM_LANES-1:0]         lane_task_done_unused;
  logic [NUM_LANES-1:0]         lane_reserved;
  logic [NUM_LANES-1:0]         lane_step;
  logic [NUM_LANES-1:0]         lane_counted;
  logic [NUM_LANES-1:0]         lane_lost_window;
  logic [NUM_LANES-1:0]         lane_lost_probe;
  logic [NUM_LANES-1:0]         lane_lost_emit;

  walker_lane u_lane0 (
    .clk_core          (clk_core),
    .rst_n             (rst_core_sync_n),
    .task_valid        (lane_task_valid[0]),
    .task_ready        (lane_task_ready[0]),
    .task_root         (task_root),
    .task_opcode       (task_opcode),
    .task_depth        (task_depth),
    .task_opmask       (task_opmask),
    .task_tag          (task_tag),
    .tuple_valid       (lane_tuple_valid[0]),
    .tuple_ready       (lane_tuple_ready[0]),
    .tuple_data        (lane_tuple_data[0*SLOT_W +: SLOT_W]),
    .seg_req_valid     (seg_req_valid[0]),
    .seg_req_ready     (seg_req_ready[0]),
    .seg_req_operand   (seg_req_operand[0*2 +: 2]),
    .seg_req_level     (seg_req_level[0*LEVEL_W +: LEVEL_W]),
    .seg_req_pos       (seg_req_pos[0*POS_W +: POS_W]),
    .seg_req_count     (seg_req_count[0*COUNT_W +: COUNT_W]),
    .seg_rsp_valid     (seg_rsp_valid[0]),
    .seg_rsp_operand   (seg_rsp_operand[0*2 +: 2]),
    .seg_rsp_data      (seg_rsp_data[0*ENTRY_W +: ENTRY_W]),
    .seg_rsp_last      (seg_rsp_last[0]),
    .ctl_walks         (lane_walks[3:0]),
    .ctl_task_done     (lane_task_done_unused[0]),
    .ctl_task_reserved (lane_reserved[0]),
    .ctl_step          (lane_step[0]),
    .ctl_counted       (lane_counted[0]),
    .ctl_lost_window   (lane_lost_window[0]),
    .ctl_lost_probe    (lane_lost_probe[0]),
    .ctl_lost_emit     (lane_lost_emit[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  walker_lane u_lane1 (
    .clk_core          (clk_core),
    .rst_n             (rst_core_sync_n),
    .task_valid        (lane_task_valid[1]),
    .task_ready        (lane_task_ready[1]),
    .task_root         (task_root),
    .task_opcode       (task_opcode),
    .task_depth        (task_depth),
    .task_opmask       (task_opmask),
    .task_tag          (task_tag),
    .tuple_valid       (lane_tuple_valid[1]),
    .tuple_ready       (lane_tuple_ready[1]),
    .tuple_data        (lane_tuple_data[1*SLOT_W +: SLOT_W]),
    .seg_req_valid     (seg_req_valid[1]),
    .seg_req_ready     (seg_req_ready[1]),
    .seg_req_operand   (seg_req_operand[1*2 +: 2]),
    .seg_req_level     (seg_req_level[1*LEVEL_W +: LEVEL_W]),
    .seg_req_pos       (seg_req_pos[1*POS_W +: POS_W]),
    .seg_req_count     (seg_req_count[1*COUNT_W +: COUNT_W]),
    .seg_rsp_valid     (seg_rsp_valid[1]),
    .seg_rsp_operand   (seg_rsp_operand[1*2 +: 2]),
    .seg_rsp_data      (seg_rsp_data[1*ENTRY_W +: ENTRY_W]),
    .seg_rsp_last      (seg_rsp_last[1]),
    .ctl_walks         (lane_walks[7:4]),
    .ctl_task_done     (lane_task_done_unused[1]),
    .ctl_task_reserved (lane_reserved[1]),
    .ctl_step          (lane_step[1]),
    .ctl_counted       (lane_counted[1]),
    .ctl_lost_window   (lane_lost_window[1]),
    .ctl_lost_probe    (lane_lost_probe[1]),
    .ctl_lost_emit     (lane_lost_emit[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  walker_lane u_lane2 (
    .clk_core          (clk_core),
    .rst_n             (rst_core_sync_n),
    .task_valid        (lane_task_valid[2]),
    .task_ready        (lane_task_ready[2]),
    .task_root         (task_root),
    .task_opcode       (task_opcode),
    .task_depth        (task_depth),
    .task_opmask       (task_opmask),
    .task_tag          (task_tag),
    .tuple_valid       (lane_tuple_valid[2]),
    .tuple_ready       (lane_tuple_ready[2]),
    .tuple_data        (lane_tuple_data[2*SLOT_W +: SLOT_W]),
    .seg_req_valid     (seg_req_valid[2]),
    .seg_req_ready     (seg_req_ready[2]),
    .seg_req_operand   (seg_req_operand[2*2 +: 2]),
    .seg_req_level     (seg_req_level[2*LEVEL_W +: LEVEL_W]),
    .seg_req_pos       (seg_req_pos[2*POS_W +: POS_W]),
    .seg_req_count     (seg_req_count[2*COUNT_W +: COUNT_W]),
    .seg_rsp_valid     (seg_rsp_valid[2]),
    .seg_rsp_operand   (seg_rsp_operand[2*2 +: 2]),
    .seg_rsp_data      (seg_rsp_data[2*ENTRY_W +: ENTRY_W]),
    .seg_rsp_last      (seg_rsp_last[2]),
    .ctl_walks         (lane_walks[11:8]),
    .ctl_task_done     (lane_task_done_unused[2]),
    .ctl_task_reserved (lane_reserved[2]),
    .ctl_step          (lane_step[2]),
    .ctl_counted       (lane_counted[2]),
    .ctl_lost_window   (lane_lost_window[2]),
    .ctl_lost_probe    (lane_lost_probe[2]),
    .ctl_lost_emit     (lane_lost_emit[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  walker_lane u_lane3 (
    .clk_core          (clk_core),
    .rst_n             (rst_core_sync_n),
    .task_valid        (lane_task_valid[3]),
    .task_ready        (lane_task_ready[3]),
    .task_root         (task_root),
    .task_opcode       (task_opcode),
    .task_depth        (task_depth),
    .task_opmask       (task_opmask),
    .task_tag          (task_tag),
    .tuple_valid       (lane_tuple_valid[3]),
    .tuple_ready       (lane_tuple_ready[3]),
    .tuple_data        (lane_tuple_data[3*SLOT_W +: SLOT_W]),
    .seg_req_valid     (seg_req_valid[3]),
    .seg_req_ready     (seg_req_ready[3]),
    .seg_req_operand   (seg_req_operand[3*2 +: 2]),
    .seg_req_level     (seg_req_level[3*LEVEL_W +: LEVEL_W]),
    .seg_req_pos       (seg_req_pos[3*POS_W +: POS_W]),
    .seg_req_count     (seg_req_count[3*COUNT_W +: COUNT_W]),
    .seg_rsp_valid     (seg_rsp_valid[3]),
    .seg_rsp_operand   (seg_rsp_operand[3*2 +: 2]),
    .seg_rsp_data      (seg_rsp_data[3*ENTRY_W +: ENTRY_W]),
    .seg_rsp_last      (seg_rsp_last[3]),
    .ctl_walks         (lane_walks[15:12]),
    .ctl_task_done     (lane_task_done_unused[3]),
    .ctl_task_reserved (lane_reserved[3]),
    .ctl_step          (lane_step[3]),
    .ctl_counted       (lane_counted[3]),
    .ctl_lost_window   (lane_lost_window[3]),
    .ctl_lost_probe    (lane_lost_probe[3]),
    .ctl_lost_emit     (lane_lost_emit[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // scan, each top segment is stitched behind its lane chain after synthesis
  logic [1:0] scan_in_unused;
  logic       test_mode_unused;

  assign scan_out[17:16] = 2'b00;
  assign scan_in_unused = scan_in[17:16];
  assign test_mode_unused = test_mode;

  // task dispatch
  logic [4*NUM_LANES-1:0] walks;
  logic                   beat_dropped;
  logic                   dispatch_busy;

  task_dispatch u_dispatch (
    .clk_core     (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .task_tvalid  (task_tvalid),
    .task_tready  (task_tready),
    .task_tdata   (task_tdata),
    .task_tlast   (task_tlast),
    .lane_valid   (lane_task_valid),
    .lane_ready   (lane_task_ready),
    .lane_walks   (lane_walks),
    .task_root    (task_root),
    .task_opcode  (task_opcode),
    .task_depth   (task_depth),
    .task_opmask  (task_opmask),
    .task_tag     (task_tag),
    .walks        (walks),
    .beat_dropped (beat_dropped),
    .busy         (dispatch_busy)
  );

  // tuple merge
  logic [1:0] tasks_done;
  logic [1:0] tuples_out;
  logic       merge_busy;

  tuple_merge u_merge (
    .clk_core     (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .lane_valid   (lane_tuple_valid),
    .lane_ready   (lane_tuple_ready),
    .lane_data    (lane_tuple_data),
    .tuple_tvalid (tuple_tvalid),
    .tuple_tready (tuple_tready),
    .tuple_tdata  (tuple_tdata),
    .tasks_done   (tasks_done),
    .tuples_out   (tuples_out),
    .busy         (merge_busy)
  );

  // fiber cache
  logic [1:0]                      base_operand;
  logic [LEVEL_W-1:0]              base_level;
  logic [ADDR_W-4:0]               base_value;
  logic                            base_hold;
  logic                            invalidate;
  logic                            invalidating;
  logic                            invalidate_done;
  logic                            cache_lookup;
  logic                            cache_miss;
  logic                            read_error;

  fiber_cache u_cache (
    .clk_core        (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .seg_req_valid   (seg_req_valid),
    .seg_req_ready   (seg_req_ready),
    .seg_req_operand (seg_req_operand),
    .seg_req_level   (seg_req_level),
    .seg_req_pos     (seg_req_pos),
    .seg_req_count   (seg_req_count),
    .seg_rsp_valid   (seg_rsp_valid),
    .seg_rsp_operand (seg_rsp_operand),
    .seg_rsp_data    (seg_rsp_data),
    .seg_rsp_last    (seg_rsp_last),
    .mem_arvalid     (mem_arvalid),
    .mem_arready     (mem_arready),
    .mem_arid        (mem_arid),
    .mem_araddr      (mem_araddr),
    .mem_arlen       (mem_arlen),
    .mem_arsize      (mem_arsize),
    .mem_arburst     (mem_arburst),
    .mem_rvalid      (mem_rvalid),
    .mem_rready      (mem_rready),
    .mem_rid         (mem_rid),
    .mem_rdata       (mem_rdata),
    .mem_rresp       (mem_rresp),
    .mem_rlast       (mem_rlast),
    .base_operand    (base_operand),
    .base_level      (base_level),
    .base_value      (base_value),
    .base_hold       (base_hold),
    .invalidate      (invalidate),
    .invalidating    (invalidating),
    .invalidate_done (invalidate_done),
    .lookup          (cache_lookup),
    .miss            (cache_miss),
    .read_error      (read_error)
  );

  // registers
  logic                  request;
  logic                  request_next;
  logic                  request_write;
  logic [CFG_ADDR_W-3:0] request_word;
  logic [31:0]           request_wdata;
  logic [3:0]            request_wstrb;
  logic [31:0]           response_data;
  logic                  response_error;
  logic                  response_served;
  logic                  irq;

  core_registers u_registers (
    .clk_core              (clk_core),
    .rst_n                 (rst_core_sync_n),
    .scan_en               (scan_en),
    .request               (request),
    .request_next          (request_next),
    .request_write         (request_write),
    .request_word          (request_word),
    .request_wdata         (request_wdata),
    .request_wstrb         (request_wstrb),
    .response_data         (response_data),
    .response_error        (response_error),
    .response_served       (response_served),
    .lane_step             (lane_step),
    .lane_counted          (lane_counted),
    .lane_lost_window      (lane_lost_window),
    .lane_lost_probe       (lane_lost_probe),
    .lane_lost_emit        (lane_lost_emit),
    .lane_reserved         (lane_reserved),
    .lane_walks            (walks),
    .dispatch_dropped      (beat_dropped),
    .dispatch_busy         (dispatch_busy),
    .merge_tasks_done      (tasks_done),
    .merge_tuples_out      (tuples_out),
    .merge_busy            (merge_busy),
    .cache_lookup          (cache_lookup),
    .cache_miss            (cache_miss),
    .cache_read_error      (read_error),
    .cache_invalidate_done (invalidate_done),
    .cache_invalidating    (invalidating),
    .base_operand          (base_operand),
    .base_level            (base_level),
    .base_value            (base_value),
    .base_hold             (base_hold),
    .invalidate            (invalidate),
    .irq                   (irq)
  );

  cfg_interface u_cfg (
    .clk_cfg         (clk_cfg),
    .rst_n           (rst_cfg_sync_n),
    .core_rst_n      (rst_core_sync_n),
    .scan_en         (scan_en),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_bresp       (cfg_bresp),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_araddr      (cfg_araddr),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_irq         (cfg_irq),
    .request         (request),
    .request_next    (request_next),
    .request_write   (request_write),
    .request_word    (request_word),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response_data   (response_data),
    .response_error  (response_error),
    .response_served (response_served),
    .irq             (irq)
  );

  // neighbour noc stages
  logic         noc_mid_valid_n;
  logic [511:0] noc_mid_data_n;

  noc_stage u_noc_stage0 (
    .clk_noc   (clk_noc),
    .in_valid  (noc_in_valid),
    .in_data   (noc_in_data),
    .out_valid (noc_mid_valid_n),
    .out_data  (noc_mid_data_n)
  );

  noc_stage u_noc_stage1 (
    .clk_noc   (clk_noc),
    .in_valid  (noc_mid_valid_n),
    .in_data   (noc_mid_data_n),
    .out_valid (noc_out_valid),
    .out_data  (noc_out_data)
  );

endmodule
