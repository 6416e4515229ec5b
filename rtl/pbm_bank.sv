// ------------------------------------------------------------------
// pbm_bank.sv    Bin bank pipeline of the parameter-buffer manager
// ------------------------------------------------------------------

module pbm_bank
  import pbm_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         app_valid,
  output logic         app_ready,
  input  logic [6:0]   app_index,
  input  logic [15:0]  app_mask,
  input  logic [31:0]  app_addr,
  input  logic         app_eop,

  input  logic [31:25] pool_base,

  input  logic         pair_valid,
  output logic         pair_ready,
  input  logic [1:0]   pair_class,
  input  logic [13:0]  pair_unit,
  input  logic [9:0]   pair_desc,
  output logic [3:0]   pair_want,

  output logic         link_valid,
  input  logic         link_ready,
  output logic [9:0]   link_desc,
  output logic [13:0]  link_unit,
  output logic [2:0]   link_order,
  output logic [9:0]   link_prev,

  output logic         close_valid,
  input  logic         close_ready,
  output logic [9:0]   close_desc,
  output logic [15:0]  close_mask,
  output logic [6:0]   close_index,
  output logic         close_kind,
  output logic         close_restore,

  input  logic         cc_valid,
  output logic         cc_ready,
  input  logic [6:0]   cc_index,
  input  logic         cc_kind,
  input  logic [13:0]  cc_handle,
  input  logic [13:0]  cc_head_unit,
  input  logic [15:0]  cc_mask,
  input  logic         cc_restore,

  input  logic         hf_valid,
  output logic         hf_ready,
  input  logic [6:0]   hf_index,
  output logic         hf_rsp_valid,
  output logic [1:0]   hf_rsp_status,
  output logic [13:0]  hf_rsp_handle,
  output logic [13:0]  hf_rsp_head_unit,
  output logic [15:0]  hf_rsp_mask,
  output logic         hf_rsp_restore,

  input  logic         flush_valid,
  output logic         flush_ready,
  input  logic [6:0]   flush_index,
  output logic         ovf_done_valid,
  output logic         ovf_done_ok,
  output logic [6:0]   ovf_done_index,
  output logic [13:0]  ovf_done_handle,
  output logic [13:0]  ovf_done_head_unit,
  output logic [15:0]  ovf_done_mask,
  output logic         ovf_done_restore,
  output logic [7:0]   ovf_done_seq,

  output logic         line_valid,
  output logic [31:5]  line_addr,
  output logic [255:0] line_data,
  input  logic         line_credit,
  output logic [7:0]   line_seq,

  output logic         grow_valid,
  output logic [6:0]   grow_index,
  output logic [2:0]   grow_order,
  output logic         closed_valid,
  output logic [6:0]   closed_index,
  output logic         parked,
  output logic [6:0]   parked_index,
  output logic [1:0]   parked_class,
  output logic         bins_idle,

  output logic         sweep_done,
  output logic [7:0]   sweep_seq,
  input  logic         notice_sent,

  output logic         init_done
);

  // ----------------------------------------------------------------
  // Stream state word
  // ----------------------------------------------------------------
  //
  //   Bits    Open          Closing          Closed            Empty
  //   63:62   code 1        code 2           code 3            code 0
  //   61      0             0                no chunks         0
  //   60      restore       restore          restore           restore
  //   59:44   list mask     list mask        list mask         0
  //   43:30   chunk unit    chunk unit       head chunk unit   0
  //   29:27   order         order            0                 0
  //   26:14   tail          flush line seq   0                 0
  //   13:10   0             0                generation        0
  //   9:0     descriptor    descriptor       descriptor        0
  //
  // A closed word holds the list handle as {generation, descriptor}.
  // The flush line's sequence number rides in the tail field of a
  // closing word until its close completion reports it.

  localparam logic [1:0] CODE_EMPTY   = 2'd0;
  localparam logic [1:0] CODE_OPEN    = 2'd1;
  localparam logic [1:0] CODE_CLOSING = 2'd2;
  localparam logic [1:0] CODE_CLOSED  = 2'd3;

  localparam int F_CODE     = 62;
  localparam int F_NO_CHUNK = 61;
  localparam int F_RESTORE  = 60;
  localparam int F_MASK     = 44;
  localparam int F_UNIT     = 30;
  localparam int F_ORDER    = 27;
  localparam int F_TAIL     = 14;
  localparam int F_GEN      = 10;
  localparam int F_DESC     = 0;

  // ----------------------------------------------------------------
  // Operations and line lanes
  // ----------------------------------------------------------------

  localparam logic [2:0] OP_INIT   = 3'd0;
  localparam logic [2:0] OP_APPEND = 3'd1;
  localparam logic [2:0] OP_FLUSH  = 3'd2;
  localparam logic [2:0] OP_SWEEP  = 3'd3;
  localparam logic [2:0] OP_CC     = 3'd4;
  localparam logic [2:0] OP_HF     = 3'd5;

  localparam logic [1:0] LANE_ZERO = 2'd0;
  localparam logic [1:0] LANE_READ = 2'd1;
  localparam logic [1:0] LANE_END  = 2'd2;

  localparam logic [63:0] END_ENTRY = {ENTRY_END, 62'd0};

  // ----------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------

  // Append queue
  logic         queue_push;
  logic         queue_ready;
  logic         queue_pop;
  logic         head_valid;
  logic         head_eop;
  logic [6:0]   head_index;
  logic [15:0]  head_mask;
  logic [31:0]  head_addr;
  logic         second_valid;
  logic         second_eop;
  logic [6:0]   second_index;
  logic [15:0]  second_mask;
  logic [31:0]  second_addr;

  // Pair pools
  logic         pool_ready;
  logic [3:0]   pool_want;
  logic         pair_take;
  logic [1:0]   pair_take_class;
  logic [3:0]   pair_available;
  logic [55:0]  pair_head_unit;
  logic [39:0]  pair_head_desc;

  // Init
  logic         init_active;
  logic [6:0]   init_count;

  // Pass and sweep
  logic         sweep_walk;
  logic         sweep_drain;
  logic         sweep_hold;
  logic [6:0]   sweep_index;
  logic [7:0]   sweep_closes;
  logic         pass_run;
  logic         eop_start;

  // Append control
  logic         app_hold;
  logic         wake;
  logic         sweep_wake;
  logic [1:0]   sweeps_ahead;

  // Credits and sequence numbers
  logic [2:0]   credits;
  logic [2:0]   credits_free;
  logic [7:0]   taken_seq;
  logic [7:0]   taken_count;

  // Bins in use
  logic         bin_opened;
  logic         bin_emptied;
  logic         a2_bin_opened;
  logic         a2_bin_emptied;
  logic [7:0]   busy_bins;

  // A0
  logic         a1_holds_append;
  logic         app_entry_valid;
  logic         app_entry_eop;
  logic [6:0]   app_entry_index;
  logic [15:0]  app_entry_mask;
  logic [31:0]  app_entry_addr;
  logic         app_can_start;
  logic         a1_may_close;
  logic         a1_may_take;
  logic         close_ok;
  logic         credit_ok;
  logic         sweep_can_start;
  logic         flush_can_start;
  logic         a0_valid;
  logic [2:0]   a0_op;
  logic [6:0]   a0_index;
  logic         a0_squash;
  logic         app_same_a1;
  logic         app_same_a2;
  logic         a0_same_a1;
  logic         a0_same_a2;

  // A1 registers
  logic         a1_valid;
  logic [2:0]   a1_op;
  logic [6:0]   a1_index;
  logic         a1_hit_a2;
  logic         a1_hit_a3;
  logic [15:0]  a1_mask;
  logic [31:0]  a1_addr;
  logic         a1_kind;
  logic [13:0]  a1_handle;
  logic [13:0]  a1_head_unit;
  logic         a1_restore;

  // A1 state fields
  logic [63:0]  state_rd_data;
  logic         a1_forward_a2;
  logic         use_forward;
  logic [63:0]  forward_state;
  logic [63:0]  state_in;
  logic [1:0]   s_code;
  logic         s_no_chunk;
  logic         s_restore;
  logic [15:0]  s_mask;
  logic [13:0]  s_unit;
  logic [2:0]   s_order;
  logic [12:0]  s_tail;
  logic [3:0]   s_gen;
  logic [9:0]   s_desc;

  // A1 derived values
  logic [1:0]   list_start;
  logic         first_line;
  logic [1:0]   line_low;
  logic [4:0]   order_span;
  logic [4:0]   macro_span;
  logic         macro_reserved;
  logic         forward_reserved;
  logic         at_reserved;
  logic         near_reserved;
  logic [1:0]   link_class;
  logic [2:0]   link_order_new;
  logic [13:0]  open_unit;
  logic [9:0]   open_desc;
  logic [13:0]  next_unit;
  logic [9:0]   next_desc;
  logic [12:0]  tail_next;
  logic [63:0]  prim_entry;
  logic [63:0]  link_entry;
  logic [7:0]   flush_seq;

  // A1 state decode and gates
  logic         code_empty;
  logic         code_open;
  logic         code_closed;
  logic         code_held;
  logic         credit_any;
  logic         open_ok;
  logic         line_ok;
  logic         relink_ok;

  // A1 candidate words
  logic [63:0]  open_word;
  logic [63:0]  commit_word;
  logic [63:0]  relink_word;
  logic [63:0]  closing_word;
  logic [63:0]  no_chunk_word;
  logic [63:0]  cc_word;

  // A1 results
  logic [63:0]  next_state;
  logic         state_write;
  logic [3:0]   slot_write;
  logic         entry_is_link;
  logic         line_take;
  logic         line_reach;
  logic [1:0]   line_first;
  logic [1:0]   line_stop;
  logic         line_padded;
  logic [13:0]  line_unit;
  logic [10:0]  line_row;
  logic [5:0]   lane_select;
  logic [3:0]   slot_read;
  logic         app_open;
  logic         app_next;
  logic         app_commit;
  logic         app_relink;
  logic         app_park;
  logic         app_wait;
  logic         app_fail;
  logic         flush_open;
  logic         sweep_empty;
  logic         step_done;
  logic         step_wait;
  logic         close_load;
  logic         closed_report;
  logic         hf_report;
  logic         ovf_report;
  logic         ovf_ok;

  // A2 registers
  logic         a2_write;
  logic [6:0]   a2_index;
  logic [63:0]  a2_state;
  logic         a2_reserved;
  logic [63:0]  a2_entry;
  logic [3:0]   a2_slot_write;
  logic [3:0]   a2_slot_read;
  logic         a2_line_valid;
  logic [31:5]  a2_line_addr;
  logic [5:0]   a2_lane_select;
  logic         a2_init_last;

  // A3 registers
  logic [63:0]  a3_state;
  logic         a3_reserved;
  logic [6:0]   a3_index;
  logic         a3_slot_read;
  logic         a3_line_valid;
  logic [31:5]  a3_line_addr;
  logic [5:0]   a3_lane_select;

  // A4 lanes
  logic [191:0] lanes_next;
  logic [191:0] a4_lanes;
  logic         a4_slot_read;

  // Macros
  logic [63:0]  slot_rd_data [4];

  // ----------------------------------------------------------------
  // Append queue
  // ----------------------------------------------------------------

  assign app_ready  = init_done && queue_ready;
  assign queue_push = app_valid && app_ready;

  pbm_bank_queue u_queue (
    .clk          (clk),
    .rst          (rst),
    .push         (queue_push),
    .push_ready   (queue_ready),
    .push_eop     (app_eop),
    .push_index   (app_index),
    .push_mask    (app_mask),
    .push_addr    (app_addr),
    .pop          (queue_pop),
    .head_valid   (head_valid),
    .head_eop     (head_eop),
    .head_index   (head_index),
    .head_mask    (head_mask),
    .head_addr    (head_addr),
    .second_valid (second_valid),
    .second_eop   (second_eop),
    .second_index (second_index),
    .second_mask  (second_mask),
    .second_addr  (second_addr)
  );

  // ----------------------------------------------------------------
  // Pair pools
  // ----------------------------------------------------------------

  assign pair_ready = init_done && pool_ready;
  assign pair_want  = init_done ? pool_want : 4'd0;

  pbm_bank_pairs u_pairs (
    .clk        (clk),
    .rst        (rst),
    .pair_valid (pair_valid && init_done),
    .pair_ready (pool_ready),
    .pair_class (pair_class),
    .pair_unit  (pair_unit),
    .pair_desc  (pair_desc),
    .pair_want  (pool_want),
    .take       (pair_take),
    .take_class (pair_take_class),
    .available  (pair_available),
    .head_unit  (pair_head_unit),
    .head_desc  (pair_head_desc)
  );

  // ----------------------------------------------------------------
  // A0: choose one operation and read its state word
  // ----------------------------------------------------------------

  // The append in A1 is always the queue head, so the next append
  // comes from the second entry while it is there.
  assign a1_holds_append = a1_valid && a1_op == OP_APPEND;
  assign app_entry_valid = a1_holds_append ? second_valid : head_valid;
  assign app_entry_eop   = a1_holds_append ? second_eop   : head_eop;
  assign app_entry_index = a1_holds_append ? second_index : head_index;
  assign app_entry_mask  = a1_holds_append ? second_mask  : head_mask;
  assign app_entry_addr  = a1_holds_append ? second_addr  : head_addr;

  assign pass_run      = !sweep_walk && !sweep_drain;
  assign app_can_start = init_done && pass_run && !app_hold && app_entry_valid && !app_entry_eop;
  assign eop_start     = init_done && pass_run && !a1_holds_append && head_valid && head_eop && !sweeps_ahead[1];

  // A flush cannot be refused in A1, so its close slot and line credit
  // are reserved here, from registered values only.
  assign a1_may_close    = a1_valid && (a1_op == OP_FLUSH || a1_op == OP_SWEEP);
  assign a1_may_take     = a1_may_close || a1_holds_append;
  assign close_ok        = !close_valid && !a1_may_close;
  assign credit_ok       = credits_free > {2'd0, a1_may_take};
  assign flush_can_start = close_ok && credit_ok;
  assign sweep_can_start = sweep_walk && !sweep_hold && close_ok && credit_ok;

  // Priority
  assign cc_ready    = init_done;
  assign hf_ready    = init_done && !cc_valid;
  assign flush_ready = init_done && !cc_valid && !hf_valid && flush_can_start;

  // Each source is compared with the bins in A1 and A2 ahead of the
  // choice, so the same-bin flags follow the choice by one multiplexer.
  assign app_same_a1 = a1_holds_append ? second_index == a1_index : head_index == a1_index;
  assign app_same_a2 = a1_holds_append ? second_index == a2_index : head_index == a2_index;

  always_comb begin
    a0_valid   = 1'b0;
    a0_op      = OP_APPEND;
    a0_index   = app_entry_index;
    a0_same_a1 = app_same_a1;
    a0_same_a2 = app_same_a2;
    if (!init_done) begin
      a0_valid   = init_active;
      a0_op      = OP_INIT;
      a0_index   = init_count;
      a0_same_a1 = init_count == a1_index;
      a0_same_a2 = init_count == a2_index;
    end else if (cc_valid) begin
      a0_valid   = 1'b1;
      a0_op      = OP_CC;
      a0_index   = cc_index;
      a0_same_a1 = cc_index == a1_index;
      a0_same_a2 = cc_index == a2_index;
    end else if (hf_valid) begin
      a0_valid   = 1'b1;
      a0_op      = OP_HF;
      a0_index   = hf_index;
      a0_same_a1 = hf_index == a1_index;
      a0_same_a2 = hf_index == a2_index;
    end else if (flush_valid && flush_can_start) begin
      a0_valid   = 1'b1;
      a0_op      = OP_FLUSH;
      a0_index   = flush_index;
      a0_same_a1 = flush_index == a1_index;
      a0_same_a2 = flush_index == a2_index;
    end else if (sweep_can_start) begin
      a0_valid   = 1'b1;
      a0_op      = OP_SWEEP;
      a0_index   = sweep_index;
      a0_same_a1 = sweep_index == a1_index;
      a0_same_a2 = sweep_index == a2_index;
    end else if (app_can_start) begin
      a0_valid   = 1'b1;
    end
  end

  // An append started behind an append that does not complete in A1
  // is dropped and started again, which keeps appends in queue order.
  assign a0_squash = a0_op == OP_APPEND && app_fail;

  // ----------------------------------------------------------------
  // A0 to A1 registers
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      a1_valid <= 1'b0;
    else
      a1_valid <= a0_valid && !a0_squash;
  end

  // Same-bin flags for forwarding, taken against the ops that will
  // sit in A2 and A3 when this one reaches A1.
  always_ff @(posedge clk) begin
    a1_op        <= a0_op;
    a1_index     <= a0_index;
    a1_hit_a2    <= a1_valid && a0_same_a1;
    a1_hit_a3    <= a2_write && a0_same_a2;
    a1_kind      <= cc_kind;
    a1_mask      <= a0_op == OP_CC ? cc_mask : app_entry_mask;
    a1_addr      <= app_entry_addr;
    a1_handle    <= cc_handle;
    a1_head_unit <= cc_head_unit;
    a1_restore   <= cc_restore;
  end

  // ----------------------------------------------------------------
  // A1: take the newest state of the bin
  // ----------------------------------------------------------------

  // The source is chosen from registers alone, so the late macro data
  // pass a single two-way multiplexer.
  assign a1_forward_a2 = a1_hit_a2 && a2_write;
  assign use_forward   = a1_forward_a2 || a1_hit_a3;
  assign forward_state = a1_forward_a2 ? a2_state : a3_state;
  assign state_in      = use_forward ? forward_state : state_rd_data;

  assign s_code     = state_in[F_CODE+:2];
  assign s_no_chunk = state_in[F_NO_CHUNK];
  assign s_restore  = state_in[F_RESTORE];
  assign s_mask     = state_in[F_MASK+:16];
  assign s_unit     = state_in[F_UNIT+:14];
  assign s_order    = state_in[F_ORDER+:3];
  assign s_tail     = state_in[F_TAIL+:13];
  assign s_gen      = state_in[F_GEN+:4];
  assign s_desc     = state_in[F_DESC+:10];

  assign code_empty  = s_code == CODE_EMPTY;
  assign code_open   = s_code == CODE_OPEN;
  assign code_closed = s_code == CODE_CLOSED;
  assign code_held   = s_code[1];

  // ----------------------------------------------------------------
  // A1: positions, capacity and next chunk
  // ----------------------------------------------------------------

  // The reserved entry is capacity - 1 = 256 * 2^order - 1.
  function automatic logic [4:0] reserved_span(input logic [2:0] order);
    case (order)
      3'd0:    reserved_span = 5'b00000;
      3'd2:    reserved_span = 5'b00011;
      3'd4:    reserved_span = 5'b01111;
      default: reserved_span = 5'b11111;
    endcase
  endfunction

  // List start entry (bx[2:1] + 2 by[1]) mod 4, with bx[2:1] = index[1:0]
  // and by[1] = index[4] in every bank.
  assign list_start = {a1_index[1] ^ a1_index[4], a1_index[0]};

  // Only a list's first chunk has order 0.
  assign first_line = s_order == 3'd0 && s_tail[12:2] == 11'd0;
  assign line_low   = first_line ? list_start : 2'd0;

  // Reserved entry test
  // A forwarded word brings its test result from the cycle that wrote
  // it, so only the macro word is compared here and the result is
  // selected last.
  assign order_span       = reserved_span(s_order);
  assign macro_span       = reserved_span(state_rd_data[F_ORDER+:3]);
  assign macro_reserved   = state_rd_data[F_TAIL+:8] == 8'hFF && state_rd_data[F_TAIL+8+:5] == macro_span;
  assign forward_reserved = a1_forward_a2 ? a2_reserved : a3_reserved;
  assign at_reserved      = use_forward ? forward_reserved : macro_reserved;
  assign near_reserved    = s_tail[7:0] == 8'hFE && s_tail[12:8] == order_span;

  assign tail_next      = s_tail + 13'd1;
  assign link_class     = next_class(s_order);
  assign link_order_new = class_order(link_class);

  assign open_unit = pair_head_unit[13:0];
  assign open_desc = pair_head_desc[9:0];
  assign next_unit = pair_head_unit[14*link_class +: 14];
  assign next_desc = pair_head_desc[10*link_class +: 10];

  assign prim_entry = {ENTRY_PRIM, 14'd0, a1_mask, a1_addr};
  assign link_entry = {ENTRY_LINK, 27'd0, link_order_new, pool_base, next_unit, 11'd0};
  assign flush_seq  = taken_count + 8'd1;

  // ----------------------------------------------------------------
  // A1: operation outcome
  // ----------------------------------------------------------------

  // Resources
  assign credit_any = credits_free != 3'd0;
  assign open_ok    = pair_available[0] && (list_start != 2'd3 || credit_any);
  assign line_ok    = s_tail[1:0] != 2'd3 || credit_any;
  assign relink_ok  = pair_available[link_class] && !link_valid && credit_any;

  // Appends
  assign app_open   = a1_holds_append && code_empty && open_ok;
  assign app_next   = a1_holds_append && code_open && !at_reserved && line_ok;
  assign app_relink = a1_holds_append && code_open && at_reserved && relink_ok;
  assign app_commit = app_open || app_next;
  assign app_wait   = a1_holds_append && code_held;
  assign app_fail   = a1_holds_append && !app_commit;

  assign app_park = a1_holds_append && (code_empty ? !pair_available[0]
                                                   : code_open && at_reserved && !pair_available[link_class]);

  // Flushes, sweep steps and reports
  assign flush_open    = a1_may_close && code_open;
  assign sweep_empty   = a1_valid && a1_op == OP_SWEEP && code_empty;
  assign step_done     = a1_valid && a1_op == OP_SWEEP && !code_held;
  assign step_wait     = a1_valid && a1_op == OP_SWEEP && code_held;
  assign close_load    = flush_open;
  assign closed_report = flush_open || sweep_empty;
  assign hf_report     = a1_valid && a1_op == OP_HF;
  assign ovf_ok        = a1_op == OP_CC;

  assign ovf_report = a1_valid && (a1_op == OP_FLUSH && !code_open
                                || a1_op == OP_CC && a1_kind != CLOSE_PASS);

  assign state_write = app_commit || app_relink || flush_open || sweep_empty
                    || a1_valid && (a1_op == OP_INIT || a1_op == OP_CC || a1_op == OP_HF && code_closed);

  // Pairs
  assign pair_take       = app_open || app_relink;
  assign pair_take_class = s_code[0] ? link_class : 2'd0;

  // Slots and line
  // A relink always sits at an entry with tail[1:0] = 3.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_write[k] = app_open && list_start == 2'(k) || (app_next || app_relink) && s_tail[1:0] == 2'(k);
    end
  end

  assign line_take = app_open && list_start == 2'd3 || (app_next || app_relink) && s_tail[1:0] == 2'd3 || flush_open;

  // Slots 0 to 2 are read whenever the operation reaches the end of a
  // line, taken or not, which keeps the credit and pair checks off the
  // read enables. A read has no side effect and its lanes are sent only
  // with the line.
  assign line_reach = a1_holds_append && code_open && s_tail[1:0] == 2'd3 || flush_open;

  assign line_first  = code_empty ? list_start : line_low;
  assign line_stop   = a1_may_close ? s_tail[1:0] : 2'd3;
  assign line_padded = a1_may_close;
  assign line_unit   = code_empty ? open_unit : s_unit;
  assign line_row    = code_empty ? 11'd0 : s_tail[12:2];

  assign entry_is_link = code_open && at_reserved;

  // Lanes of a completed line
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (2'(k) < line_first)
        lane_select[2*k +: 2] = LANE_ZERO;
      else if (2'(k) < line_stop)
        lane_select[2*k +: 2] = LANE_READ;
      else
        lane_select[2*k +: 2] = LANE_END;
      slot_read[k] = line_reach && 2'(k) >= line_first && 2'(k) < line_stop;
    end
    slot_read[3] = line_take && !line_padded;
  end

  // ----------------------------------------------------------------
  // A1: next state word
  // ----------------------------------------------------------------

  // Candidate words
  always_comb begin
    open_word = '0;
    open_word[F_CODE+:2]  = CODE_OPEN;
    open_word[F_RESTORE]  = s_restore;
    open_word[F_MASK+:16] = a1_mask;
    open_word[F_UNIT+:14] = open_unit;
    open_word[F_TAIL+:13] = {11'd0, list_start} + 13'd1;
    open_word[F_DESC+:10] = open_desc;

    commit_word = state_in;
    commit_word[F_TAIL+:13] = tail_next;
    commit_word[F_MASK+:16] = s_mask | a1_mask;

    relink_word = state_in;
    relink_word[F_UNIT+:14] = next_unit;
    relink_word[F_ORDER+:3] = link_order_new;
    relink_word[F_TAIL+:13] = 13'd0;
    relink_word[F_DESC+:10] = next_desc;

    closing_word = state_in;
    closing_word[F_CODE+:2]  = CODE_CLOSING;
    closing_word[F_TAIL+:13] = {5'd0, flush_seq};

    no_chunk_word = '0;
    no_chunk_word[F_CODE+:2]  = CODE_CLOSED;
    no_chunk_word[F_NO_CHUNK] = 1'b1;
    no_chunk_word[F_RESTORE]  = s_restore;

    cc_word = '0;
    if (a1_kind == CLOSE_PASS) begin
      cc_word[F_CODE+:2]  = CODE_CLOSED;
      cc_word[F_RESTORE]  = a1_restore;
      cc_word[F_MASK+:16] = a1_mask;
      cc_word[F_UNIT+:14] = a1_head_unit;
      cc_word[F_GEN+:4]   = a1_handle[13:10];
      cc_word[F_DESC+:10] = a1_handle[9:0];
    end else begin
      cc_word[F_RESTORE] = 1'b1;
    end
  end

  // The word is used only when it is written, so no case holds the old
  // word, and the reserved test is the last select.
  always_comb begin
    case (a1_op)
      OP_APPEND: begin
        if (!s_code[0])
          next_state = open_word;
        else if (at_reserved)
          next_state = relink_word;
        else
          next_state = commit_word;
      end
      OP_FLUSH, OP_SWEEP: begin
        next_state = s_code[0] ? closing_word : no_chunk_word;
      end
      OP_CC: begin
        next_state = cc_word;
      end
      default: begin
        next_state = '0;
      end
    endcase
  end

  // ----------------------------------------------------------------
  // A1 to A2 registers
  // ----------------------------------------------------------------

  // The reset reaches the bank late, so it is kept out of the A1
  // decisions and clears these flags at their inputs instead.
  always_ff @(posedge clk) begin
    if (rst) begin
      a2_write      <= 1'b0;
      a2_slot_write <= '0;
      a2_slot_read  <= '0;
      a2_line_valid <= 1'b0;
      a2_init_last  <= 1'b0;
    end else begin
      a2_write      <= state_write;
      a2_slot_write <= slot_write;
      a2_slot_read  <= slot_read;
      a2_line_valid <= line_take;
      a2_init_last  <= a1_valid && a1_op == OP_INIT && a1_index == 7'd127;
    end
  end

  // Only an append leaves an open word, and its new tail is at the
  // reserved entry when the old tail was one short of it. Chunks are
  // aligned to their size, so the row offset only fills unit bits that
  // are zero and can be ORed in.
  always_ff @(posedge clk) begin
    a2_index       <= a1_index;
    a2_state       <= next_state;
    a2_reserved    <= a1_op == OP_APPEND && s_code[0] && near_reserved;
    a2_lane_select <= lane_select;
    a2_line_addr   <= {pool_base, {line_unit, 6'd0} | {9'd0, line_row}};
    if (a1_holds_append)
      a2_entry <= entry_is_link ? link_entry : prim_entry;
  end

  // ----------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------

  // Slot 3 holds the entry that completes a line and is read one edge
  // after its write, because a read at the write edge returns undefined
  // data. Slots 0 to 2 are read at the write edge and held for a cycle,
  // because the next line of the bin can write slot 0 at the next edge.

  pbm_sram_2p_128x64 u_state (
    .clk     (clk),
    .wr_en   (a2_write),
    .wr_addr (a2_index),
    .wr_data (a2_state),
    .rd_en   (a0_valid && a0_op != OP_INIT),
    .rd_addr (a0_index),
    .rd_data (state_rd_data)
  );

  pbm_sram_2p_128x64 u_slot0 (
    .clk     (clk),
    .wr_en   (a2_slot_write[0]),
    .wr_addr (a2_index),
    .wr_data (a2_entry),
    .rd_en   (a2_slot_read[0]),
    .rd_addr (a2_index),
    .rd_data (slot_rd_data[0])
  );

  pbm_sram_2p_128x64 u_slot1 (
    .clk     (clk),
    .wr_en   (a2_slot_write[1]),
    .wr_addr (a2_index),
    .wr_data (a2_entry),
    .rd_en   (a2_slot_read[1]),
    .rd_addr (a2_index),
    .rd_data (slot_rd_data[1])
  );

  pbm_sram_2p_128x64 u_slot2 (
    .clk     (clk),
    .wr_en   (a2_slot_write[2]),
    .wr_addr (a2_index),
    .wr_data (a2_entry),
    .rd_en   (a2_slot_read[2]),
    .rd_addr (a2_index),
    .rd_data (slot_rd_data[2])
  );

  pbm_sram_2p_128x64 u_slot3 (
    .clk     (clk),
    .wr_en   (a2_slot_write[3]),
    .wr_addr (a2_index),
    .wr_data (a2_entry),
    .rd_en   (a3_slot_read),
    .rd_addr (a3_index),
    .rd_data (slot_rd_data[3])
  );

  // ----------------------------------------------------------------
  // A2 to A3 registers
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      a3_slot_read  <= 1'b0;
      a3_line_valid <= 1'b0;
    end else begin
      a3_slot_read  <= a2_slot_read[3];
      a3_line_valid <= a2_line_valid;
    end
  end

  always_ff @(posedge clk) begin
    a3_state       <= a2_state;
    a3_reserved    <= a2_reserved;
    a3_index       <= a2_index;
    a3_line_addr   <= a2_line_addr;
    a3_lane_select <= a2_lane_select;
  end

  // ----------------------------------------------------------------
  // A3: slot 3 read and lanes 0 to 2 held
  // ----------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      case (a3_lane_select[2*k +: 2])
        LANE_READ: lanes_next[64*k +: 64] = slot_rd_data[k];
        LANE_END:  lanes_next[64*k +: 64] = END_ENTRY;
        default:   lanes_next[64*k +: 64] = '0;
      endcase
    end
  end

  // ----------------------------------------------------------------
  // A3 to A4 registers
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      line_valid <= 1'b0;
    else
      line_valid <= a3_line_valid;
  end

  always_ff @(posedge clk) begin
    a4_lanes     <= lanes_next;
    a4_slot_read <= a3_slot_read;
    line_addr    <= a3_line_addr;
  end

  // ----------------------------------------------------------------
  // A4: line to the line path
  // ----------------------------------------------------------------

  // Lane 3 from slot 3 or an end entry
  assign line_data[191:0]   = a4_lanes;
  assign line_data[255:192] = a4_slot_read ? slot_rd_data[3] : END_ENTRY;

  // ----------------------------------------------------------------
  // Queue pop, hold and parked append
  // ----------------------------------------------------------------

  assign queue_pop = app_commit || eop_start;

  assign sweep_wake = a1_valid && (a1_op == OP_CC || a1_op == OP_HF);
  assign wake       = sweep_wake || (pair_valid && pair_ready) || (a1_valid && a1_op == OP_FLUSH);

  // An append that waits for a pair or for its bin to be fetched is not
  // started again until something that could unblock it happens.
  always_ff @(posedge clk) begin
    if (rst)
      app_hold <= 1'b0;
    else if (wake)
      app_hold <= 1'b0;
    else if (app_park || app_wait)
      app_hold <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      parked <= 1'b0;
    else if (a1_holds_append)
      parked <= app_park;
  end

  always_ff @(posedge clk) begin
    if (app_park) begin
      parked_index <= a1_index;
      parked_class <= code_empty ? 2'd0 : link_class;
    end
  end

  // ----------------------------------------------------------------
  // Credits and line sequence
  // ----------------------------------------------------------------

  // A line taken in A1 is counted one cycle later, from its A2 flag, to
  // keep the state read out of these counters. Until then the flag is
  // applied on the way out of the registers.
  assign credits_free = credits - {2'd0, a2_line_valid};
  assign taken_count  = taken_seq + {7'd0, a2_line_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits   <= 3'd4;
      taken_seq <= '0;
      line_seq  <= '0;
    end else begin
      credits   <= credits_free + {2'd0, line_credit};
      taken_seq <= taken_count;
      line_seq  <= line_seq + {7'd0, line_valid};
    end
  end

  // ----------------------------------------------------------------
  // Bins in use
  // ----------------------------------------------------------------

  // Taken from the operation and the old code alone, ahead of the
  // outcome: a bin leaves EMPTY by an open, a sweep step or a close
  // completion, and returns to it by a head fetch or an overflow close.
  assign bin_opened = code_empty && (app_open || a1_valid && (a1_op == OP_SWEEP
                                                           || a1_op == OP_CC && a1_kind == CLOSE_PASS));

  assign bin_emptied = a1_valid && (a1_op == OP_HF && code_closed
                                 || a1_op == OP_CC && a1_kind != CLOSE_PASS && !code_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      a2_bin_opened  <= 1'b0;
      a2_bin_emptied <= 1'b0;
      busy_bins      <= '0;
    end else begin
      a2_bin_opened  <= bin_opened;
      a2_bin_emptied <= bin_emptied;
      busy_bins      <= busy_bins + {7'd0, a2_bin_opened} - {7'd0, a2_bin_emptied};
    end
  end

  assign bins_idle = busy_bins == 8'd0;

  // ----------------------------------------------------------------
  // Init
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_count <= '0;
      init_done  <= 1'b0;
    end else begin
      if (init_active) begin
        init_count <= init_count + 7'd1;
        init_active <= init_count != 7'd127;
      end
      if (a2_init_last)
        init_done <= 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // End-of-pass sweep
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_walk   <= 1'b0;
      sweep_drain  <= 1'b0;
      sweep_hold   <= 1'b0;
      sweep_index  <= '0;
      sweep_closes <= '0;
      sweep_done   <= 1'b0;
    end else begin
      if (eop_start) begin
        sweep_walk  <= 1'b1;
        sweep_index <= '0;
        sweep_done  <= 1'b0;
      end else if (step_done) begin
        sweep_index <= sweep_index + 7'd1;
        if (sweep_index == 7'd127) begin
          sweep_walk  <= 1'b0;
          sweep_drain <= 1'b1;
        end
      end else if (sweep_drain && sweep_closes == 8'd0) begin
        sweep_drain <= 1'b0;
        sweep_done  <= 1'b1;
      end

      if (sweep_wake)
        sweep_hold <= 1'b0;
      else if (step_wait)
        sweep_hold <= 1'b1;

      if (close_load && a1_op == OP_SWEEP)
        sweep_closes <= sweep_closes + 8'd1;
      else if (a1_valid && a1_op == OP_CC && a1_kind == CLOSE_PASS)
        sweep_closes <= sweep_closes - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_drain && sweep_closes == 8'd0)
      sweep_seq <= taken_count;
  end

  // Finished sweeps whose notice has not gone. The overflow controller
  // counts two for each bank, so a sweep starts only while fewer than two
  // are held. This count rises a cycle before the controller's and falls
  // a cycle after it, so it is never the lower of the two.
  always_ff @(posedge clk) begin
    if (rst)
      sweeps_ahead <= 2'd0;
    else
      sweeps_ahead <= sweeps_ahead + {1'b0, sweep_drain && sweep_closes == 8'd0} - {1'b0, notice_sent};
  end

  // ----------------------------------------------------------------
  // Link and close requests to the tracker
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      link_valid <= 1'b0;
    else if (app_relink)
      link_valid <= 1'b1;
    else if (link_ready)
      link_valid <= 1'b0;
  end

  // The request fields are loaded by every append while no request is
  // pending and are read only with link_valid.
  always_ff @(posedge clk) begin
    if (a1_holds_append && !link_valid) begin
      link_desc  <= next_desc;
      link_unit  <= next_unit;
      link_order <= link_order_new;
      link_prev  <= s_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      close_valid <= 1'b0;
    else if (close_load)
      close_valid <= 1'b1;
    else if (close_ready)
      close_valid <= 1'b0;
  end

  // A flush or sweep step starts only while no close is pending, so its
  // fields can be loaded whatever it finds.
  always_ff @(posedge clk) begin
    if (a1_may_close) begin
      close_desc    <= s_desc;
      close_mask    <= s_mask;
      close_index   <= a1_index;
      close_kind    <= a1_op == OP_FLUSH;
      close_restore <= s_restore;
    end
  end

  // ----------------------------------------------------------------
  // Reports
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      grow_valid     <= 1'b0;
      closed_valid   <= 1'b0;
      hf_rsp_valid   <= 1'b0;
      ovf_done_valid <= 1'b0;
    end else begin
      grow_valid     <= app_relink;
      closed_valid   <= closed_report;
      hf_rsp_valid   <= hf_report;
      ovf_done_valid <= ovf_report;
    end
  end

  always_ff @(posedge clk) begin
    if (a1_holds_append) begin
      grow_index <= a1_index;
      grow_order <= link_order_new;
    end
    if (a1_may_close)
      closed_index <= a1_index;
  end

  always_ff @(posedge clk) begin
    if (hf_report) begin
      if (code_closed) begin
        hf_rsp_status    <= s_no_chunk ? HEAD_NO_CHUNK : HEAD_LIST;
        hf_rsp_handle    <= {s_gen, s_desc};
        hf_rsp_head_unit <= s_unit;
        hf_rsp_mask      <= s_mask;
        hf_rsp_restore   <= s_restore;
      end else begin
        hf_rsp_status    <= HEAD_NONE;
        hf_rsp_handle    <= '0;
        hf_rsp_head_unit <= '0;
        hf_rsp_mask      <= '0;
        hf_rsp_restore   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ovf_report) begin
      ovf_done_ok        <= ovf_ok;
      ovf_done_index     <= a1_index;
      ovf_done_handle    <= ovf_ok ? a1_handle : 14'd0;
      ovf_done_head_unit <= ovf_ok ? a1_head_unit : 14'd0;
      ovf_done_mask      <= ovf_ok ? a1_mask : 16'd0;
      ovf_done_restore   <= ovf_ok && a1_restore;
      ovf_done_seq       <= ovf_ok ? s_tail[7:0] : 8'd0;
    end
  end

endmodule
