module fiber_cache
  import fw_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // lane runs
  input  logic [NUM_LANES-1:0]            seg_req_valid,
  output logic [NUM_LANES-1:0]            seg_req_ready,
  input  logic [NUM_LANES*2-1:0]          seg_req_operand,
  input  logic [NUM_LANES*LEVEL_W-1:0]    seg_req_level,
  input  logic [NUM_LANES*POS_W-1:0]      seg_req_pos,
  input  logic [NUM_LANES*COUNT_W-1:0]    seg_req_count,
  output logic [NUM_LANES-1:0]            seg_rsp_valid,
  output logic [NUM_LANES*2-1:0]          seg_rsp_operand,
  output logic [NUM_LANES*ENTRY_W-1:0]    seg_rsp_data,
  output logic [NUM_LANES-1:0]            seg_rsp_last,

  // AXI4 read manager
  output logic                            mem_arvalid,
  input  logic                            mem_arready,
  output logic [MEM_ID_W-1:0]             mem_arid,
  output logic [ADDR_W-1:0]               mem_araddr,
  output logic [7:0]                      mem_arlen,
  output logic [2:0]                      mem_arsize,
  output logic [1:0]                      mem_arburst,
  input  logic                            mem_rvalid,
  output logic                            mem_rready,
  input  logic [MEM_ID_W-1:0]             mem_rid,
  input  logic [MEM_DATA_W-1:0]           mem_rdata,
  input  logic [1:0]                      mem_rresp,
  input  logic                            mem_rlast,

  // registers
  output logic [1:0]                      base_operand,
  output logic [LEVEL_W-1:0]              base_level,
  input  logic [ADDR_W-4:0]               base_value,
  input  logic                            base_hold,
  input  logic                            invalidate,
  output logic                            invalidating,
  output logic                            invalidate_done,
  output logic                            lookup,
  output logic                            miss,
  output logic                            read_error
);

  localparam int LINE_TAG_W = ADDR_W - 9;

  logic [NUM_LANES-1:0]            address_request;
  logic [NUM_LANES*2-1:0]          address_operand;
  logic [NUM_LANES*LEVEL_W-1:0]    address_level;
  logic [NUM_LANES*POS_W-1:0]      address_pos;
  logic [NUM_LANES-1:0]            address_grant;
  logic [NUM_LANES-1:0]            address_done;
  logic [ADDR_W-4:0]               address_entry;
  logic [NUM_LANES-1:0]            tag_request;
  logic [NUM_LANES*LINE_TAG_W-1:0] tag_line;
  logic [NUM_LANES-1:0]            tag_grant;
  logic [NUM_LANES-1:0]            tag_done;
  logic [4:0]                      tag_result;
  logic                            tag_result_valid;
  logic                            tag_result_pending;
  logic                            clear;
  logic [NUM_LANES-1:0]            pinned;
  logic [NUM_LANES*5-1:0]          pin_line;
  logic [NUM_LANES-1:0]            fresh;
  logic [NUM_LANES-1:0]            read_request;
  logic [NUM_LANES*3-1:0]          read_bank;
  logic [NUM_LANES*8-1:0]          read_word;
  logic [NUM_LANES-1:0]            read_grant;
  logic [NUM_BANKS*ENTRY_W-1:0]    bank_rdata;
  logic                            allocate;
  logic [1:0]                      allocate_stream;
  logic [4:0]                      allocate_line;
  logic [LINE_TAG_W-1:0]           allocate_tag;
  logic                            fill_write;
  logic                            fill_upper;
  logic [7:0]                      fill_word;
  logic [MEM_DATA_W-1:0]           fill_data;
  logic                            fill_done;
  logic [4:0]                      fill_line;

  // one stream per lane
  for (genvar s = 0; s < NUM_LANES; s++) begin : g_stream
    read_stream u_stream (
      .clk_core        (clk_core),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .seg_req_valid   (seg_req_valid[s]),
      .seg_req_ready   (seg_req_ready[s]),
      .seg_req_operand (seg_req_operand[s*2 +: 2]),
      .seg_req_level   (seg_req_level[s*LEVEL_W +: LEVEL_W]),
      .seg_req_pos     (seg_req_pos[s*POS_W +: POS_W]),
      .seg_req_count   (seg_req_count[s*COUNT_W +: COUNT_W]),
      .seg_rsp_valid   (seg_rsp_valid[s]),
      .seg_rsp_operand (seg_rsp_operand[s*2 +: 2]),
      .seg_rsp_data    (seg_rsp_data[s*ENTRY_W +: ENTRY_W]),
      .seg_rsp_last    (seg_rsp_last[s]),
      .address_request (address_request[s]),
      .address_operand (address_operand[s*2 +: 2]),
      .address_level   (address_level[s*LEVEL_W +: LEVEL_W]),
      .address_pos     (address_pos[s*POS_W +: POS_W]),
      .address_grant   (address_grant[s]),
      .address_done    (address_done[s]),
      .address_entry   (address_entry),
      .tag_request     (tag_request[s]),
      .tag_line        (tag_line[s*LINE_TAG_W +: LINE_TAG_W]),
      .tag_grant       (tag_grant[s]),
      .tag_done        (tag_done[s]),
      .tag_result         (tag_result),
      .tag_result_valid   (tag_result_valid),
      .tag_result_pending (tag_result_pending),
      .fill_done          (fill_done),
      .fill_line          (fill_line),
      .clear              (clear),
      .pinned          (pinned[s]),
      .pin_line        (pin_line[s*5 +: 5]),
      .fresh           (fresh[s]),
      .read_request    (read_request[s]),
      .read_bank       (read_bank[s*3 +: 3]),
      .read_word       (read_word[s*8 +: 8]),
      .read_grant      (read_grant[s]),
      .bank_rdata      (bank_rdata)
    );
  end

  run_address u_run_address (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .request      (address_request),
    .operand      (address_operand),
    .level        (address_level),
    .pos          (address_pos),
    .grant        (address_grant),
    .done         (address_done),
    .entry        (address_entry),
    .base_operand (base_operand),
    .base_level   (base_level),
    .base_value   (base_value),
    .base_hold    (base_hold)
  );

  cache_tags u_tags (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request         (tag_request),
    .request_line    (tag_line),
    .grant           (tag_grant),
    .done            (tag_done),
    .result          (tag_result),
    .result_valid    (tag_result_valid),
    .result_pending  (tag_result_pending),
    .pinned          (pinned),
    .pin_line        (pin_line),
    .fresh           (fresh),
    .allocate        (allocate),
    .allocate_stream (allocate_stream),
    .allocate_line   (allocate_line),
    .allocate_tag    (allocate_tag),
    .fill_done       (fill_done),
    .fill_line       (fill_line),
    .invalidate      (invalidate),
    .clear           (clear),
    .invalidating    (invalidating),
    .invalidate_done (invalidate_done),
    .lookup          (lookup),
    .miss            (miss)
  );

  cache_refill u_refill (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .allocate        (allocate),
    .allocate_stream (allocate_stream),
    .allocate_line   (allocate_line),
    .allocate_tag    (allocate_tag),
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
    .fill_write      (fill_write),
    .fill_upper      (fill_upper),
    .fill_word       (fill_word),
    .fill_data       (fill_data),
    .fill_done       (fill_done),
    .fill_line       (fill_line),
    .read_error      (read_error)
  );

  read_crossbar u_crossbar (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .fill_write   (fill_write),
    .fill_upper   (fill_upper),
    .fill_word    (fill_word),
    .fill_data    (fill_data),
    .read_request (read_request),
    .read_bank    (read_bank),
    .read_word    (read_word),
    .read_grant   (read_grant),
    .bank_rdata   (bank_rdata)
  );

endmodule
