// ------------------------------------------------------------------
// pbm_tracker.sv    Chunk tracker and descriptor free list
// ------------------------------------------------------------------

module pbm_tracker
  import pbm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic [CLASSES-1:0]          chunk_valid,
  output logic [CLASSES-1:0]          chunk_ready,
  input  logic [CLASSES*UNIT_W-1:0]   chunk_unit,

  output logic                        free_valid,
  input  logic                        free_ready,
  output logic [UNIT_W-1:0]           free_unit,
  output logic [ORDER_W-1:0]          free_order,

  input  logic [BANKS*CLASSES-1:0]    pair_want,
  input  logic [BANKS-1:0]            pair_hold,
  output logic [BANKS-1:0]            pair_valid,
  input  logic [BANKS-1:0]            pair_ready,
  output logic [1:0]                  pair_class,
  output logic [UNIT_W-1:0]           pair_unit,
  output logic [DESC_W-1:0]           pair_desc,

  input  logic [BANKS-1:0]            link_valid,
  output logic [BANKS-1:0]            link_ready,
  input  logic [BANKS*DESC_W-1:0]     link_desc,
  input  logic [BANKS*UNIT_W-1:0]     link_unit,
  input  logic [BANKS*ORDER_W-1:0]    link_order,
  input  logic [BANKS*DESC_W-1:0]     link_prev,

  input  logic [BANKS-1:0]            close_valid,
  output logic [BANKS-1:0]            close_ready,
  input  logic [BANKS*DESC_W-1:0]     close_desc,
  input  logic [BANKS*MASK_W-1:0]     close_mask,
  input  logic [BANKS*INDEX_W-1:0]    close_index,
  input  logic [BANKS-1:0]            close_kind,
  input  logic [BANKS-1:0]            close_restore,

  output logic [BANKS-1:0]            cc_valid,
  input  logic [BANKS-1:0]            cc_ready,
  output logic [BANKS*INDEX_W-1:0]    cc_index,
  output logic [BANKS-1:0]            cc_kind,
  output logic [BANKS*HANDLE_W-1:0]   cc_handle,
  output logic [BANKS*UNIT_W-1:0]     cc_head_unit,
  output logic [BANKS*MASK_W-1:0]     cc_mask,
  output logic [BANKS-1:0]            cc_restore,

  input  logic                        td_valid,
  output logic                        td_ready,
  input  logic [HANDLE_W-1:0]         td_handle,
  input  logic [3:0]                  td_tile,
  output logic                        err_tile,

  output logic                        list_freed_valid,
  output logic [HANDLE_W-1:0]         list_freed_handle,

  output logic [DESC_W:0]             free_descs,
  output logic                        lists_idle,
  output logic                        init_done
);

  // ----------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------

  typedef struct packed {
    logic               valid;
    logic               closed;
    logic [GEN_W-1:0]   generation;
    logic [UNIT_W-1:0]  unit;
    logic [ORDER_W-1:0] order;
    logic [DESC_W-1:0]  prev;
    logic               first;
    logic [UNIT_W-1:0]  head;
    logic [MASK_W-1:0]  mask;
  } descriptor_t;

  typedef enum logic [1:0] {
    STATE_INIT,
    STATE_ISSUE,
    STATE_LINK,
    STATE_WRITE
  } state_t;

  typedef enum logic [2:0] {
    OP_WALK,
    OP_CLOSE,
    OP_LINK,
    OP_TILE,
    OP_FORM
  } op_t;

  localparam int BUFFER = 4;
  localparam int STARTS = 8;

  state_t              state;
  logic [7:0]          init_row;

  op_t                 op;
  logic [DESC_W-1:0]   op_desc;
  logic [1:0]          op_bank;
  logic [MASK_W-1:0]   op_mask;
  logic [INDEX_W-1:0]  op_index;
  logic                op_kind;
  logic                op_restore;
  logic [3:0]          op_tile;
  logic [GEN_W-1:0]    op_generation;
  logic [UNIT_W-1:0]   op_unit;
  logic [ORDER_W-1:0]  op_order;
  logic [DESC_W-1:0]   op_prev;
  logic [UNIT_W-1:0]   op_head;
  logic [3:0]          op_take;
  logic [2:0]          op_count;
  logic [UNIT_W-1:0]   op_units   [4];

  logic                walk_active;
  logic [DESC_W-1:0]   walk_desc;
  logic [HANDLE_W-1:0] walk_handle;

  logic                local_reset;
  logic                issue;
  logic                free_open;
  logic                free_push;
  logic                free_pop;
  logic                spare_valid;
  logic [UNIT_W-1:0]   spare_unit;
  logic [ORDER_W-1:0]  spare_order;
  logic [BANKS-1:0]    close_request;
  logic [BANKS-1:0]    close_grant;
  logic [BANKS-1:0]    link_grant;
  logic [1:0]          close_bank;
  logic [1:0]          link_bank;
  logic [1:0]          close_pointer;
  logic [1:0]          link_pointer;
  logic                want_walk;
  logic                want_close;
  logic                want_link;
  logic                want_tile;
  logic                slot_wait;
  logic [CLASSES-1:0]  class_open;
  logic                form_ready;
  logic                form_urgent;
  logic                take_walk;
  logic                take_close;
  logic                take_link;
  logic                take_tile;
  logic                take_form;
  logic                pick_close;
  logic                pick_link;
  logic                pick_tile;
  logic                pick_form;
  logic                picked;
  logic [DESC_W-1:0]   close_pick_desc;
  logic [DESC_W-1:0]   link_pick_desc;
  logic [DESC_W-1:0]   link_pick_prev;
  logic [DESC_W-1:0]   pick_desc;
  logic [7:0]          pick_row;

  logic                desc_en;
  logic                desc_wr_en;
  logic [7:0]          desc_addr;
  logic [255:0]        desc_wr_data;
  logic [255:0]        desc_rd_data;

  descriptor_t [3:0]   old_desc;
  wire  [255:0]        new_row;
  logic [MASK_W-1:0]   tile_bit;
  descriptor_t         selected;
  logic                tile_accept;
  logic [3:0]          quarter_accept;
  logic [3:0]          quarter_retire;
  logic                write_back;
  logic                retire;
  logic [1:0]          rank       [4];
  logic [1:0]          rank_quarter [4];

  logic                list_found;
  logic [7:0]          list_row;
  logic [3:0]          list_row_free;
  logic [3:0]          list_take;
  logic [2:0]          list_take_count;
  logic                list_give;
  logic [DESC_W-1:0]   list_give_desc;

  logic [UNIT_W-1:0]   buffer_unit [BUFFER];
  logic [2:0]          buffer_count;
  logic [2:0]          buffer_kept;
  logic                buffer_fill;
  logic [2:0]          form_limit;
  logic [3:0]          form_take;
  logic [2:0]          form_taken;
  logic                form_write;
  logic [2:0]          form_push;

  logic [3:0]          start_count;
  logic                start_waiting;
  logic [DESC_W-1:0]   start_desc;
  logic [UNIT_W-1:0]   start_unit;
  logic                start_pop;
  logic [4*DESC_W-1:0] start_push_desc;
  logic [4*UNIT_W-1:0] start_push_unit;

  logic [3:1]          slot_valid;
  logic [DESC_W-1:0]   slot_desc  [1:CLASSES-1];
  logic [UNIT_W-1:0]   slot_unit  [1:CLASSES-1];
  logic [DESC_W-1:0]   offer_desc;
  logic [UNIT_W-1:0]   offer_unit;
  logic [3:1]          slot_fill;
  logic [3:0]          slot_take;

  logic                out_valid;
  logic [1:0]          out_bank;
  logic [1:0]          out_class;
  logic                out_done;
  logic                out_load;
  logic [CLASSES-1:0]  class_have;
  logic [BANKS-1:0]    bank_request;
  logic [BANKS-1:0]    bank_grant;
  logic [1:0]          bank_pointer;
  logic [1:0]          load_bank;
  logic [1:0]          load_class;
  logic [BANKS*CLASSES-1:0] want;
  logic [BANKS*CLASSES-1:0] offered;
  logic [CLASSES-1:0]  bank_classes [BANKS];
  logic [1:0]          bank_class   [BANKS];

  function automatic logic [3:0] rotate_pick(input logic [3:0] request, input logic [1:0] pointer);
    rotate_pick = '0;
    for (int step = 0; step < 4; step++) begin
      if (rotate_pick == '0 && request[2'(pointer + 2'(step))]) begin
        rotate_pick[2'(pointer + 2'(step))] = 1'b1;
      end
    end
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    encode = '0;
    for (int position = 0; position < 4; position++) begin
      encode = encode | ({2{one_hot[position]}} & 2'(position));
    end
  endfunction

  function automatic logic [DESC_W-1:0] select_desc(input logic [BANKS*DESC_W-1:0] descs, input logic [3:0] one_hot);
    select_desc = '0;
    for (int b = 0; b < BANKS; b++) begin
      select_desc = select_desc | ({DESC_W{one_hot[b]}} & descs[b*DESC_W +: DESC_W]);
    end
  endfunction

  function automatic descriptor_t retired(input logic [GEN_W-1:0] generation);
    retired            = '0;
    retired.generation = generation + 1'b1;
  endfunction

  // ----------------------------------------------------------------
  // Local reset
  // ----------------------------------------------------------------

  // The tracker takes its reset from a local copy a cycle after the rest
  // of the block, because the block's reset tree is too deep to reach
  // every flop here within the cycle. Every tracker input is a handshake,
  // so the extra cycle drops nothing.
  always_ff @(posedge clk) begin
    local_reset <= rst;
  end

  // ----------------------------------------------------------------
  // Descriptor macro
  // ----------------------------------------------------------------

  pbm_sram_1p_256x256 u_desc (
    .clk     (clk),
    .en      (desc_en),
    .wr_en   (desc_wr_en),
    .addr    (desc_addr),
    .wr_data (desc_wr_data),
    .rd_data (desc_rd_data)
  );

  always_comb begin
    desc_en      = 1'b0;
    desc_wr_en   = 1'b0;
    desc_addr    = op_desc[DESC_W-1:2];
    desc_wr_data = new_row;
    case (state)
      STATE_INIT: begin
        desc_en      = 1'b1;
        desc_wr_en   = 1'b1;
        desc_addr    = init_row;
        desc_wr_data = '0;
      end
      STATE_ISSUE: begin
        desc_en   = picked;
        desc_addr = pick_row;
      end
      STATE_LINK: begin
        desc_en = 1'b1;
      end
      default: begin
        desc_en    = write_back;
        desc_wr_en = 1'b1;
      end
    endcase
  end

  // ----------------------------------------------------------------
  // Issue
  // ----------------------------------------------------------------

  // Walk steps and closes come before links, tile-completes and list-start
  // formation. A close waits while its bank still has a link pending,
  // because the link writes the descriptor that the close updates. List
  // starts go ahead of tile-completes while fewer than half the start
  // queue is filled, because a renderer completing tiles at full rate
  // would otherwise starve the banks of list starts.
  assign issue         = state == STATE_ISSUE;
  assign free_open     = !spare_valid;
  assign close_request = close_valid & ~link_valid & ~cc_valid;
  assign close_grant   = rotate_pick(close_request, close_pointer);
  assign link_grant    = rotate_pick(link_valid, link_pointer);
  assign close_bank    = encode(close_grant);
  assign link_bank     = encode(link_grant);

  // A formation never issues beside a class 1 to 3 pair fill, which takes
  // from the same row in the same cycle. In the issue state the fill
  // reduces to a waiting chunk of a class whose pair slot is empty.
  assign slot_wait   = (~slot_valid & chunk_valid[CLASSES-1:1] & class_open[CLASSES-1:1]) != '0;
  assign form_ready  = list_found && buffer_count != '0 && start_count != 4'(STARTS) && !slot_wait
                       && class_open[0] && (pair_hold == '0 || start_count == '0);
  assign form_urgent = form_ready && start_count < 4'(STARTS / 2);

  assign want_walk  = walk_active && free_open;
  assign want_close = close_request != '0;
  assign want_link  = link_valid != '0;
  assign want_tile  = td_valid && !walk_active && free_open && !form_urgent;

  assign take_walk  = want_walk;
  assign take_close = !want_walk && want_close;
  assign take_link  = !want_walk && !want_close && want_link;
  assign take_tile  = !want_walk && !want_close && !want_link && want_tile;
  assign take_form  = !want_walk && !want_close && !want_link && !want_tile && form_ready;

  assign pick_close = issue && take_close;
  assign pick_link  = issue && take_link;
  assign pick_tile  = issue && take_tile;
  assign pick_form  = issue && take_form;
  assign picked     = issue && (want_walk || want_close || want_link || want_tile || form_ready);

  assign close_ready = close_grant & {BANKS{pick_close}};
  assign link_ready  = link_grant & {BANKS{pick_link}};
  assign td_ready    = pick_tile;

  // Each source is masked by its own request and the results are ORed, so
  // the late tile and formation decision stays at the end of the select.
  assign close_pick_desc = select_desc(close_desc, close_grant);
  assign link_pick_desc  = select_desc(link_desc, link_grant);
  assign link_pick_prev  = select_desc(link_prev, link_grant);

  assign pick_desc = ({DESC_W{take_walk}} & walk_desc)
                   | ({DESC_W{take_close}} & close_pick_desc)
                   | ({DESC_W{take_link}} & link_pick_desc)
                   | ({DESC_W{take_tile}} & td_handle[DESC_W-1:0])
                   | ({DESC_W{take_form}} & {list_row, 2'b00});

  assign pick_row = ({8{take_walk}} & walk_desc[DESC_W-1:2])
                  | ({8{take_close}} & close_pick_desc[DESC_W-1:2])
                  | ({8{take_link}} & link_pick_prev[DESC_W-1:2])
                  | ({8{take_tile}} & td_handle[DESC_W-1:2])
                  | ({8{take_form}} & list_row);

  // The operation loads in every issue cycle. Nothing reads it before the
  // cycle after a pick, so a load without a pick does no harm, and the
  // issue decision stays off the enables.
  always_ff @(posedge clk) begin
    if (issue) begin
      op_desc <= pick_desc;
      op      <= OP_FORM;
      if (take_walk) begin
        op <= OP_WALK;
      end else if (take_close) begin
        op <= OP_CLOSE;
      end else if (take_link) begin
        op <= OP_LINK;
      end else if (take_tile) begin
        op <= OP_TILE;
      end
    end
  end

  // Operands
  always_ff @(posedge clk) begin
    if (pick_close) begin
      op_bank    <= close_bank;
      op_mask    <= close_mask[close_bank*MASK_W +: MASK_W];
      op_index   <= close_index[close_bank*INDEX_W +: INDEX_W];
      op_kind    <= close_kind[close_bank];
      op_restore <= close_restore[close_bank];
    end
    if (pick_link) begin
      op_unit  <= link_unit[link_bank*UNIT_W +: UNIT_W];
      op_order <= link_order[link_bank*ORDER_W +: ORDER_W];
      op_prev  <= link_pick_prev;
    end
    if (pick_tile) begin
      op_tile       <= td_tile;
      op_generation <= td_handle[HANDLE_W-1:DESC_W];
    end
    if (issue) begin
      op_take  <= form_take;
      op_count <= form_taken;
      for (int k = 0; k < 4; k++) begin
        op_units[k] <= buffer_unit[k];
      end
    end
    if (state == STATE_LINK) begin
      op_head <= old_desc[op_prev[1:0]].head;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      close_pointer <= '0;
      link_pointer  <= '0;
    end else begin
      if (pick_close) begin
        close_pointer <= close_bank + 1'b1;
      end
      if (pick_link) begin
        link_pointer <= link_bank + 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Engine state
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (local_reset) begin
      state     <= STATE_INIT;
      init_row  <= '0;
      init_done <= 1'b0;
    end else begin
      case (state)
        STATE_INIT: begin
          init_row <= init_row + 1'b1;
          if (init_row == 8'd255) begin
            state     <= STATE_ISSUE;
            init_done <= 1'b1;
          end
        end
        STATE_ISSUE: begin
          if (pick_link) begin
            state <= STATE_LINK;
          end else if (picked) begin
            state <= STATE_WRITE;
          end
        end
        STATE_LINK: begin
          state <= STATE_WRITE;
        end
        default: begin
          state <= STATE_ISSUE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Row update
  // ----------------------------------------------------------------

  // Ranks of the quarters taken by a list-start formation
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      rank[quarter]         = '0;
      rank_quarter[quarter] = 2'(quarter);
      for (int lower = 0; lower < quarter; lower++) begin
        rank[quarter] = rank[quarter] + 2'(op_take[lower]);
      end
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (op_take[quarter]) begin
        rank_quarter[rank[quarter]] = 2'(quarter);
      end
    end
  end

  // The new row is formed straight from the macro's read data, so a row
  // update is one read and one write cycle. The tile-complete check is
  // made in every quarter, which keeps the quarter select off the path
  // from the read data to the write data.
  assign old_desc    = desc_rd_data;
  assign selected    = old_desc[op_desc[1:0]];
  assign tile_bit    = MASK_W'(1) << op_tile;
  assign tile_accept = quarter_accept[op_desc[1:0]];
  assign retire      = quarter_retire[op_desc[1:0]];
  assign write_back  = op != OP_TILE || tile_accept;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    descriptor_t old_word;
    descriptor_t new_word;

    assign old_word = desc_rd_data[64*quarter +: 64];

    assign quarter_accept[quarter] = old_word.valid && old_word.closed && old_word.generation == op_generation
                                     && (old_word.mask & tile_bit) != '0;
    assign quarter_retire[quarter] = op == OP_WALK
                                     || (op == OP_TILE && quarter_accept[quarter] && (old_word.mask & ~tile_bit) == '0);

    always_comb begin
      new_word = old_word;
      if (op == OP_FORM) begin
        if (op_take[quarter]) begin
          new_word.valid  = 1'b1;
          new_word.closed = 1'b0;
          new_word.unit   = op_units[rank[quarter]];
          new_word.order  = '0;
          new_word.prev   = '0;
          new_word.first  = 1'b1;
          new_word.head   = op_units[rank[quarter]];
          new_word.mask   = '0;
        end
      end else if (2'(quarter) == op_desc[1:0]) begin
        case (op)
          OP_CLOSE: begin
            new_word.closed = 1'b1;
            new_word.mask   = op_mask;
          end
          OP_LINK: begin
            new_word.valid  = 1'b1;
            new_word.closed = 1'b0;
            new_word.unit   = op_unit;
            new_word.order  = op_order;
            new_word.prev   = op_prev;
            new_word.first  = 1'b0;
            new_word.head   = op_head;
            new_word.mask   = '0;
          end
          OP_TILE: begin
            new_word.mask = old_word.mask & ~tile_bit;
          end
          default: begin
          end
        endcase
        if (quarter_retire[quarter]) begin
          new_word = retired(old_word.generation);
        end
      end
    end

    assign new_row[64*quarter +: 64] = new_word;
  end

  // ----------------------------------------------------------------
  // List walk
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (local_reset) begin
      walk_active      <= 1'b0;
      list_freed_valid <= 1'b0;
      err_tile         <= 1'b0;
    end else begin
      list_freed_valid <= 1'b0;
      err_tile         <= 1'b0;
      if (state == STATE_WRITE && op == OP_TILE && !tile_accept) begin
        err_tile <= 1'b1;
      end
      if (state == STATE_WRITE && retire) begin
        walk_active      <= !selected.first;
        list_freed_valid <= selected.first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_WRITE && retire) begin
      walk_desc <= selected.prev;
      if (op == OP_TILE) begin
        walk_handle       <= {op_generation, op_desc};
        list_freed_handle <= {op_generation, op_desc};
      end else begin
        list_freed_handle <= walk_handle;
      end
    end
  end

  // Chunk back to the allocator. A spare register behind the output lets
  // a walk step issue on a flop alone, keeping the allocator's ready off
  // the issue logic.
  assign free_push = state == STATE_WRITE && retire;
  assign free_pop  = !free_valid || free_ready;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      free_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (free_pop) begin
      free_valid  <= spare_valid || free_push;
      spare_valid <= spare_valid && free_push;
    end else if (free_push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (free_pop && spare_valid) begin
      free_unit  <= spare_unit;
      free_order <= spare_order;
    end else if (free_pop) begin
      free_unit  <= selected.unit;
      free_order <= selected.order;
    end
    if (free_push) begin
      spare_unit  <= selected.unit;
      spare_order <= selected.order;
    end
  end

  // ----------------------------------------------------------------
  // Closed lists
  // ----------------------------------------------------------------

  // A list counts from its close until its last tile-complete, then the
  // walk and the last chunk free keep the tracker busy.
  logic [DESC_W:0] closed_lists;
  logic            list_closing;
  logic            list_ending;

  // The end is counted a cycle late, which keeps the macro's read data
  // off the adder and only delays the idle report.
  assign list_closing = state == STATE_WRITE && op == OP_CLOSE;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      list_ending  <= 1'b0;
      closed_lists <= '0;
    end else begin
      list_ending  <= state == STATE_WRITE && op == OP_TILE && retire;
      closed_lists <= closed_lists + (DESC_W+1)'(list_closing) - (DESC_W+1)'(list_ending);
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      lists_idle <= 1'b1;
    end else begin
      lists_idle <= closed_lists == '0 && !walk_active && !free_valid;
    end
  end

  // ----------------------------------------------------------------
  // Close completions
  // ----------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_close
    logic done;

    assign done = state == STATE_WRITE && op == OP_CLOSE && op_bank == 2'(b);

    always_ff @(posedge clk) begin
      if (local_reset) begin
        cc_valid[b] <= 1'b0;
      end else if (done) begin
        cc_valid[b] <= 1'b1;
      end else if (cc_ready[b]) begin
        cc_valid[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (done) begin
        cc_index[b*INDEX_W +: INDEX_W]     <= op_index;
        cc_kind[b]                         <= op_kind;
        cc_handle[b*HANDLE_W +: HANDLE_W]  <= {selected.generation, op_desc};
        cc_head_unit[b*UNIT_W +: UNIT_W]   <= selected.head;
        cc_mask[b*MASK_W +: MASK_W]        <= op_mask;
        cc_restore[b]                      <= op_restore;
      end
    end
  end

  // ----------------------------------------------------------------
  // Descriptor free list
  // ----------------------------------------------------------------

  // A retired descriptor goes back a cycle late, which keeps the macro's
  // read data off the free list's row logic.
  always_ff @(posedge clk) begin
    if (local_reset) begin
      list_give <= 1'b0;
    end else begin
      list_give <= state == STATE_WRITE && retire;
    end
  end

  always_ff @(posedge clk) begin
    list_give_desc <= op_desc;
  end

  pbm_tracker_free_list u_free_list (
    .clk        (clk),
    .rst        (local_reset),
    .take       (list_take),
    .take_count (list_take_count),
    .give       (list_give),
    .give_desc  (list_give_desc),
    .found      (list_found),
    .row        (list_row),
    .row_free   (list_row_free),
    .free_count (free_descs)
  );

  // One taker a cycle. A class 1 to 3 pair takes the lowest free quarter.
  // A formation takes its quarters in its write cycle, from the flops of
  // the operation rather than from the issue decision.
  always_ff @(posedge clk) begin
    if (local_reset) begin
      form_write <= 1'b0;
    end else begin
      form_write <= pick_form;
    end
  end

  always_comb begin
    slot_fill = '0;
    for (int c = 1; c < CLASSES; c++) begin
      if (slot_fill == '0 && !slot_valid[c] && chunk_valid[c] && class_open[c] && init_done && list_found
          && !form_write) begin
        slot_fill[c] = 1'b1;
      end
    end
    slot_take = list_row_free & ~(list_row_free << 1) & ~(list_row_free << 2) & ~(list_row_free << 3);
  end

  // The take skips the fill's priority chain. A fill never runs in a
  // formation's write cycle and takes nothing from an empty row, so the
  // waiting chunk alone decides it.
  assign list_take       = form_write ? op_take : {4{init_done && slot_wait}} & slot_take;
  assign list_take_count = form_write ? op_count : 3'(init_done && slot_wait && list_found);

  // ----------------------------------------------------------------
  // List-start formation
  // ----------------------------------------------------------------

  // Class 0 chunks wait here so that one row update can form up to four
  // pairs, which keeps list starts near one a cycle.
  assign buffer_fill    = chunk_valid[0] && chunk_ready[0];
  assign chunk_ready[0] = init_done && buffer_count < 3'(BUFFER);
  assign chunk_ready[3:1] = slot_fill;

  // A want shows room for one pair only, so during the pair hold one
  // list start is formed at a time, and only with the start queue empty.
  always_comb begin
    form_limit = buffer_count;
    if (4'(STARTS) - start_count < 4'(form_limit)) begin
      form_limit = 3'(4'(STARTS) - start_count);
    end
    if (pair_hold != '0 && form_limit > 3'd1) begin
      form_limit = 3'd1;
    end
    form_take  = '0;
    form_taken = '0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (list_row_free[quarter] && form_taken < form_limit) begin
        form_take[quarter] = 1'b1;
        form_taken         = form_taken + 1'b1;
      end
    end
  end

  // The count taken by a formation is registered at its pick, so the
  // shift of the buffer and the start queue's push work from flops alone.
  assign form_push   = form_write ? op_count : 3'd0;
  assign buffer_kept = buffer_count - form_push;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_kept + 3'(buffer_fill);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BUFFER; slot++) begin
      if (buffer_fill && 3'(slot) == buffer_kept) begin
        buffer_unit[slot] <= chunk_unit[UNIT_W-1:0];
      end else if (form_write && 3'(slot) + op_count < 3'(BUFFER)) begin
        buffer_unit[slot] <= buffer_unit[2'(3'(slot) + op_count)];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      start_push_desc[k*DESC_W +: DESC_W] = {op_desc[DESC_W-1:2], rank_quarter[k]};
      start_push_unit[k*UNIT_W +: UNIT_W] = op_units[k];
    end
  end

  pbm_tracker_start_queue u_start_queue (
    .clk        (clk),
    .rst        (local_reset),
    .push_count (form_push),
    .push_desc  (start_push_desc),
    .push_unit  (start_push_unit),
    .pop        (start_pop),
    .count      (start_count),
    .waiting    (start_waiting),
    .head_desc  (start_desc),
    .head_unit  (start_unit)
  );

  // ----------------------------------------------------------------
  // Pairs of classes 1 to 3
  // ----------------------------------------------------------------

  for (genvar c = 1; c < CLASSES; c++) begin : g_slot
    always_ff @(posedge clk) begin
      if (local_reset) begin
        slot_valid[c] <= 1'b0;
      end else if (slot_fill[c]) begin
        slot_valid[c] <= 1'b1;
      end else if (out_load && load_class == 2'(c)) begin
        slot_valid[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_fill[c]) begin
        slot_desc[c] <= {list_row, encode(slot_take)};
        slot_unit[c] <= chunk_unit[c*UNIT_W +: UNIT_W];
      end
    end
  end

  assign offer_desc = load_class == 2'd0 ? start_desc : slot_desc[load_class];
  assign offer_unit = load_class == 2'd0 ? start_unit : slot_unit[load_class];

  // ----------------------------------------------------------------
  // Pair offer
  // ----------------------------------------------------------------

  // The bank's want is a level from its own flop, taken here through one
  // more flop. It can still show the pair being offered now and the pair
  // handed over in the previous cycle, so those two bank and class
  // combinations are skipped to avoid giving a bank a pair it has no room
  // for. Both are kept as one registered mask.
  always_ff @(posedge clk) begin
    if (local_reset) begin
      want    <= '0;
      offered <= '0;
    end else begin
      want    <= pair_want;
      offered <= '0;
      if (out_load) begin
        offered[{load_bank, load_class}] <= 1'b1;
      end
      if (out_valid) begin
        offered[{out_bank, out_class}] <= 1'b1;
      end
    end
  end

  // While a bank holds a parked append of the current pass, a freed
  // descriptor goes only into a pair of a class that a bank without the
  // hold wants, because a pair of any other class would sit unoffered
  // until the notice, which waits for the parked bank. The wants lag the
  // banks' pools by two cycles, so the pairs being offered and just handed
  // over are masked here as in the offer.
  always_comb begin
    class_open = {CLASSES{pair_hold == '0}};
    for (int b = 0; b < BANKS; b++) begin
      class_open = class_open | (want[b*CLASSES +: CLASSES] & ~offered[b*CLASSES +: CLASSES]
                                 & ~{CLASSES{pair_hold[b]}});
    end
  end

  assign out_done   = (pair_valid & pair_ready) != '0;
  assign class_have = {slot_valid, start_waiting};

  // Each bank's class is chosen beside the bank arbitration
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_classes[b] = want[b*CLASSES +: CLASSES] & class_have & ~offered[b*CLASSES +: CLASSES]
                      & ~{CLASSES{pair_hold[b]}};
      bank_request[b] = bank_classes[b] != '0;
      bank_class[b]   = 2'd0;
      for (int c = CLASSES - 1; c >= 1; c--) begin
        if (bank_classes[b][c]) begin
          bank_class[b] = 2'(c);
        end
      end
    end
    bank_grant = rotate_pick(bank_request, bank_pointer);
    load_bank  = encode(bank_grant);
    load_class = '0;
    for (int b = 0; b < BANKS; b++) begin
      load_class = load_class | ({2{bank_grant[b]}} & bank_class[b]);
    end
    out_load  = init_done && (!out_valid || out_done) && bank_request != '0;
    start_pop = out_load && load_class == 2'd0;
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      out_valid    <= 1'b0;
      bank_pointer <= '0;
    end else if (out_load) begin
      out_valid    <= 1'b1;
      bank_pointer <= load_bank + 1'b1;
    end else if (out_done) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_bank   <= load_bank;
      out_class  <= load_class;
      pair_class <= load_class;
      pair_desc  <= offer_desc;
      pair_unit  <= offer_unit;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pair_valid[b] = out_valid && out_bank == 2'(b);
    end
  end

endmodule
