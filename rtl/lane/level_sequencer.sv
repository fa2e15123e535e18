module level_sequencer
  import fw_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // tasks
  input  logic                            task_valid,
  output logic                            task_ready,
  input  logic [NUM_OPS*POS_W-1:0]        task_root,
  input  logic [OPCODE_W-1:0]             task_opcode,
  input  logic [DEPTH_W-1:0]              task_depth,
  input  logic [NUM_OPS-1:0]              task_opmask,
  input  logic [TAG_W-1:0]                task_tag,

  // run requests
  output logic                            request_valid,
  input  logic                            request_ready,
  output logic [1:0]                      request_operand,
  output logic [LEVEL_W-1:0]              request_level,
  output logic [POS_W-1:0]                request_position,
  output logic [COUNT_W-1:0]              request_count,

  // operand units
  output logic [NUM_OPS-1:0]              load,
  output logic [7:0]                      load_index,
  output logic [NUM_OPS-1:0][POS_W-1:0]   run_position,
  input  logic [NUM_OPS-1:0]              complete,
  input  logic [NUM_OPS-1:0]              run_done,
  input  logic [NUM_OPS-1:0]              gallop_busy,
  input  logic [NUM_OPS-1:0][7:0]         head_index,
  output logic                            buffer_read,
  output logic                            buffer_read_head,
  input  logic [NUM_OPS-1:0][POS_W-1:0]   buffer_child_end,

  // core and emitter
  output logic                            core_enable,
  output logic                            level_exit,
  output logic [NUM_OPS-1:0]              walk_mask,
  output logic                            leaf,
  output logic [TAG_W-1:0]                walk_tag,
  input  logic                            inner_match,
  input  logic                            emit_space,
  output logic                            end_push,
  input  logic                            task_done,

  // status
  output logic [3:0]                      walks,
  output logic                            task_reserved
);

  typedef enum logic [4:0] {
    WALK_IDLE,
    WALK_START,
    WALK_ROOT,
    WALK_SETTLE,
    WALK_CHECK,
    WALK_PREPARE,
    WALK_SPAN,
    WALK_REQUEST,
    WALK_RUN,
    WALK_NEXT,
    WALK_DRAIN,
    WALK_DESCEND,
    WALK_READ_BEGIN,
    WALK_READ_END,
    WALK_ASCEND,
    WALK_POP,
    WALK_END
  } walk_state_t;

  walk_state_t                    state;
  logic                           accept;
  logic                           reserved;
  logic                           ready_hold;
  logic [2:0]                     accept_pointer;
  logic [2:0]                     run_pointer;
  logic [3:0]                     held;
  logic [3:0]                     waiting;
  logic [NUM_CONTEXTS-1:0]        context_clock;
  logic [NUM_OPS*POS_W-1:0]       context_root [NUM_CONTEXTS];
  logic [DEPTH_W-1:0]             context_depth [NUM_CONTEXTS];
  logic [NUM_OPS-1:0]             context_mask [NUM_CONTEXTS];
  logic [TAG_W-1:0]               context_tag [NUM_CONTEXTS];
  logic                           context_reserved [NUM_CONTEXTS];
  logic [DEPTH_W-1:0]             walk_depth;
  logic                           walk_reserved;
  logic [LEVEL_W-1:0]             level;
  logic [NUM_OPS-1:0][POS_W-1:0]  fiber_begin;
  logic [NUM_OPS-1:0][POS_W-1:0]  fiber_end;
  logic [NUM_OPS-1:0][POS_W-1:0]  child_begin;
  logic [NUM_OPS-1:0][7:0]        run_count;
  logic [NUM_OPS-1:0]             last_run;
  logic [NUM_OPS-1:0]             pending;
  logic [1:0]                     operand;
  logic [1:0]                     next_operand;
  logic [1:0]                     refill_operand;
  logic                           data_clock;
  logic [NUM_OPS-1:0]             empty;
  logic                           any_empty;
  logic                           quiet;
  logic [NUM_OPS-1:0]             exhausted;
  logic [NUM_OPS-1:0]             refill;
  logic [POS_W-1:0]               prepare_begin;
  logic [POS_W-1:0]               span_position;
  logic [POS_W-1:0]               span_end;
  logic                           span_first;
  logic [POS_W-1:0]               span;
  logic                           span_last;
  logic                           stack_enable;
  logic                           stack_write;
  logic [5:0]                     stack_address;
  logic [NUM_OPS*2*POS_W-1:0]     stack_write_data;
  logic [NUM_OPS*2*POS_W-1:0]     stack_read_data;

  // task intake
  assign reserved = (task_opcode != OP_INTERSECT) | (task_depth == '0) | (task_depth > DEPTH_W'(NUM_LEVELS)) | (task_opmask == '0);
  assign task_ready = ready_hold & rst_n;
  assign accept = task_valid & task_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_pointer <= '0;
      held <= '0;
      ready_hold <= 1'b1;
    end else begin
      if (accept) begin
        accept_pointer <= accept_pointer + 3'd1;
      end
      held <= held + 4'(accept) - 4'(task_done);
      ready_hold <= (held + 4'(accept) - 4'(task_done)) < 4'(NUM_CONTEXTS);
    end
  end

  assign walks = held;
  assign task_reserved = accept & reserved;

  // walk contexts
  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    clock_gate u_context_gate (
      .clk     (clk),
      .enable  (accept & (accept_pointer == 3'(c))),
      .scan_en (scan_en),
      .gclk    (context_clock[c])
    );

    logic [NUM_OPS*POS_W-1:0] root;
    logic [DEPTH_W-1:0]       depth;
    logic [NUM_OPS-1:0]       mask;
    logic [TAG_W-1:0]         tag;
    logic                     reserved_task;

    always_ff @(posedge context_clock[c]) begin
      root <= task_root;
      depth <= task_depth;
      mask <= task_opmask;
      tag <= task_tag;
      reserved_task <= reserved;
    end

    assign context_root[c] = root;
    assign context_depth[c] = depth;
    assign context_mask[c] = mask;
    assign context_tag[c] = tag;
    assign context_reserved[c] = reserved_task;
  end

  // fiber state
  always_comb begin
    for (int k = 0; k < NUM_OPS; k++) begin
      empty[k] = walk_mask[k] & (fiber_begin[k] >= fiber_end[k]);
    end
  end

  always_ff @(posedge clk) begin
    any_empty <= |empty;
  end

  assign quiet = &(~walk_mask | (complete & ~gallop_busy));
  assign exhausted = walk_mask & run_done & last_run;
  assign refill = walk_mask & run_done & ~last_run;
  assign leaf = level == walk_depth;

  always_comb begin
    operand = '0;
    for (int k = NUM_OPS - 1; k >= 0; k--) begin
      if (pending[k]) begin
        operand = 2'(k);
      end
    end
    next_operand = '0;
    for (int k = NUM_OPS - 1; k >= 0; k--) begin
      if (refill[k]) begin
        next_operand = 2'(k);
      end
    end
  end

  // run of the pending operand
  // A run starts one entry early, so the child fiber of its first walked
  // entry is known.
  assign prepare_begin = fiber_begin[operand];
  assign span = span_end - span_position;
  assign span_last = span <= POS_W'(RUN_MAX);

  // stack access
  assign stack_write = (state == WALK_READ_END) & (level != '0);
  assign stack_enable = stack_write | ((state == WALK_ASCEND) & (level > LEVEL_W'(1)));
  assign stack_address = (state == WALK_ASCEND) ? {run_pointer, 3'(level - LEVEL_W'(2))} : {run_pointer, 3'(level - LEVEL_W'(1))};

  always_comb begin
    for (int k = 0; k < NUM_OPS; k++) begin
      stack_write_data[2*POS_W*k +: POS_W] = run_position[k] + POS_W'(head_index[k]) + POS_W'(1);
      stack_write_data[2*POS_W*k+POS_W +: POS_W] = fiber_end[k];
    end
  end

  pos_stack_ram u_stack (
    .clk   (clk),
    .ce    (stack_enable),
    .we    (stack_write),
    .addr  (stack_address),
    .wdata (stack_write_data),
    .rdata (stack_read_data)
  );

  // buffer reads for a descent
  assign buffer_read = ((state == WALK_DESCEND) & quiet) | (state == WALK_READ_BEGIN);
  assign buffer_read_head = state == WALK_READ_BEGIN;
  assign core_enable = state == WALK_RUN;
  assign level_exit = (state == WALK_IDLE) | (state == WALK_DRAIN) | (state == WALK_DESCEND);
  assign end_push = (state == WALK_END) & emit_space;

  // walk control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WALK_IDLE;
      run_pointer <= '0;
      waiting <= '0;
      request_valid <= 1'b0;
      load <= '0;
      walk_mask <= '0;
    end else begin
      load <= '0;
      waiting <= waiting + 4'(accept) - 4'(end_push);
      case (state)
        WALK_IDLE: begin
          if (waiting != '0) begin
            state <= WALK_START;
            walk_mask <= context_reserved[run_pointer] ? '0 : context_mask[run_pointer];
          end
        end
        WALK_START: begin
          if (walk_reserved) begin
            state <= WALK_END;
          end else begin
            state <= WALK_ROOT;
          end
        end
        WALK_ROOT: begin
          state <= WALK_SETTLE;
        end
        WALK_SETTLE: begin
          state <= WALK_CHECK;
        end
        WALK_CHECK: begin
          if (any_empty) begin
            state <= WALK_ASCEND;
          end else begin
            state <= WALK_PREPARE;
          end
        end
        WALK_PREPARE: begin
          state <= WALK_SPAN;
        end
        WALK_SPAN: begin
          request_valid <= 1'b1;
          load[operand] <= 1'b1;
          state <= WALK_REQUEST;
        end
        WALK_REQUEST: begin
          if (request_ready) begin
            request_valid <= 1'b0;
            if ((pending & ~(NUM_OPS'(1) << operand)) != '0) begin
              state <= WALK_PREPARE;
            end else if (level == '0) begin
              state <= WALK_DESCEND;
            end else begin
              state <= WALK_RUN;
            end
          end
        end
        WALK_RUN: begin
          if (inner_match) begin
            state <= WALK_DESCEND;
          end else if (|exhausted) begin
            state <= WALK_DRAIN;
          end else if (|refill) begin
            state <= WALK_NEXT;
          end
        end
        WALK_NEXT: begin
          state <= WALK_PREPARE;
        end
        WALK_DRAIN: begin
          if (quiet) begin
            state <= WALK_ASCEND;
          end
        end
        WALK_DESCEND: begin
          if (quiet) begin
            state <= WALK_READ_BEGIN;
          end
        end
        WALK_READ_BEGIN: begin
          state <= WALK_READ_END;
        end
        WALK_READ_END: begin
          state <= WALK_SETTLE;
        end
        WALK_ASCEND: begin
          if (level <= LEVEL_W'(1)) begin
            state <= WALK_END;
          end else begin
            state <= WALK_POP;
          end
        end
        WALK_POP: begin
          state <= WALK_SETTLE;
        end
        default: begin
          if (end_push) begin
            run_pointer <= run_pointer + 3'd1;
            walk_mask <= '0;
            state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  // pending operands
  always_ff @(posedge clk) begin
    if (state == WALK_CHECK) begin
      pending <= walk_mask;
    end else if (state == WALK_REQUEST && request_ready) begin
      pending[operand] <= 1'b0;
    end else if (state == WALK_RUN) begin
      refill_operand <= next_operand;
      pending <= NUM_OPS'(1) << next_operand;
    end
  end

  // walk data
  // These registers hold while the core runs, which is most of a walk.
  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (state != WALK_RUN),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    case (state)
      WALK_IDLE: begin
        walk_depth <= context_depth[run_pointer];
        walk_tag <= context_tag[run_pointer];
        walk_reserved <= context_reserved[run_pointer];
      end
      WALK_START: begin
        level <= '0;
        for (int k = 0; k < NUM_OPS; k++) begin
          fiber_begin[k] <= context_root[run_pointer][POS_W*k +: POS_W];
        end
      end
      WALK_ROOT: begin
        for (int k = 0; k < NUM_OPS; k++) begin
          fiber_end[k] <= fiber_begin[k] + POS_W'(1);
        end
      end
      WALK_PREPARE: begin
        span_first <= prepare_begin == '0;
        span_position <= (prepare_begin == '0) ? '0 : prepare_begin - POS_W'(1);
        span_end <= fiber_end[operand];
      end
      WALK_SPAN: begin
        request_operand <= operand;
        request_level <= level;
        request_position <= span_position;
        request_count <= span_last ? COUNT_W'(span) : COUNT_W'(RUN_MAX);
        load_index <= span_first ? 8'd0 : 8'd1;
        run_position[operand] <= span_position;
        run_count[operand] <= span_last ? 8'(span) : 8'(RUN_MAX);
        last_run[operand] <= span_last;
      end
      WALK_NEXT: begin
        fiber_begin[refill_operand] <= run_position[refill_operand] + POS_W'(run_count[refill_operand]);
      end
      WALK_READ_BEGIN: begin
        for (int k = 0; k < NUM_OPS; k++) begin
          child_begin[k] <= (head_index[k] == '0) ? '0 : buffer_child_end[k];
        end
      end
      WALK_READ_END: begin
        level <= level + LEVEL_W'(1);
        fiber_begin <= child_begin;
        fiber_end <= buffer_child_end;
      end
      WALK_POP: begin
        level <= level - LEVEL_W'(1);
        for (int k = 0; k < NUM_OPS; k++) begin
          fiber_begin[k] <= stack_read_data[2*POS_W*k +: POS_W];
          fiber_end[k] <= stack_read_data[2*POS_W*k+POS_W +: POS_W];
        end
      end
      default: begin
      end
    endcase
  end

endmodule
