module walker_lane
  import fw_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic                 clk_core,
  input  logic                 rst_n,

  // task from dispatch
  input  logic                 task_valid,
  output logic                 task_ready,
  input  logic [NUM_OPS*POS_W-1:0] task_root,
  input  logic [OPCODE_W-1:0]  task_opcode,
  input  logic [DEPTH_W-1:0]   task_depth,
  input  logic [NUM_OPS-1:0]   task_opmask,
  input  logic [TAG_W-1:0]     task_tag,

  // tuple slot to merge
  output logic                 tuple_valid,
  input  logic                 tuple_ready,
  output logic [SLOT_W-1:0]    tuple_data,

  // segment requests to the crossbar
  output logic                 seg_req_valid,
  input  logic                 seg_req_ready,
  output logic [1:0]           seg_req_operand,
  output logic [LEVEL_W-1:0]   seg_req_level,
  output logic [POS_W-1:0]     seg_req_pos,
  output logic [COUNT_W-1:0]   seg_req_count,

  // segment entries from the crossbar
  input  logic                 seg_rsp_valid,
  input  logic [1:0]           seg_rsp_operand,
  input  logic [ENTRY_W-1:0]   seg_rsp_data,
  input  logic                 seg_rsp_last,

  // status
  output logic [3:0]           ctl_walks,
  output logic                 ctl_task_done,
  output logic                 ctl_task_reserved,
  output logic                 ctl_step,
  output logic                 ctl_counted,
  output logic                 ctl_lost_window,
  output logic                 ctl_lost_probe,
  output logic                 ctl_lost_emit,

  // scan
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

endmodule
