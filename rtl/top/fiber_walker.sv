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

endmodule
