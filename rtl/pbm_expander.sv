// ------------------------------------------------------------------
// pbm_expander.sv    Tiler link and bin window expander
// ------------------------------------------------------------------

module pbm_expander
  import pbm_pkg::*;
#(
  parameter int APPENDS_PER_CYCLE = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     enable,
  input  logic                     init_done,

  input  logic                     tiler_valid,
  output logic                     tiler_ready,
  input  logic [63:0]              tiler_data,

  output logic [BANKS-1:0]         app_valid,
  input  logic [BANKS-1:0]         app_ready,
  output logic [BANKS*INDEX_W-1:0] app_index,
  output logic [BANKS*MASK_W-1:0]  app_mask,
  output logic [BANKS*ADDR_W-1:0]  app_addr,
  output logic [BANKS-1:0]         app_eop,

  output logic                     err_command,
  output logic                     err_box,
  output logic                     eop_taken
);

  localparam int TILE_X_W = 7;
  localparam int TILE_Y_W = 6;
  localparam int BIN_X_W  = 5;
  localparam int BIN_Y_W  = 4;

  // ----------------------------------------------------------------
  // Mask helpers
  // ----------------------------------------------------------------

  function automatic logic [3:0] tiles_from(input logic [1:0] first);
    tiles_from = 4'b1111 << first;
  endfunction

  function automatic logic [3:0] tiles_to(input logic [1:0] last);
    tiles_to = 4'b1111 >> (2'd3 - last);
  endfunction

  function automatic logic [MASK_W-1:0] tile_mask(input logic [3:0] columns,
                                                  input logic [3:0] rows);
    for (int row = 0; row < 4; row++) begin
      tile_mask[4*row +: 4] = rows[row] ? columns : 4'b0000;
    end
  endfunction

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------

  // Nothing but the accept gate sits between the tiler pins and these
  // flops, because the link leaves about half a period inside the block.
  logic        input_valid;
  logic [63:0] input_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= tiler_valid & tiler_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (tiler_valid) begin
      input_data <= tiler_data;
    end
  end

  // ----------------------------------------------------------------
  // Command decode
  // ----------------------------------------------------------------

  logic [5:0]          input_command;
  logic [TILE_Y_W-1:0] input_y_max;
  logic [TILE_Y_W-1:0] input_y_min;
  logic [TILE_X_W-1:0] input_x_max;
  logic [TILE_X_W-1:0] input_x_min;
  logic [ADDR_W-1:0]   input_addr;
  logic                input_is_prim;
  logic                input_is_eop;
  logic                input_box_bad;
  logic                input_take;

  assign input_command = input_data[63:58];
  assign input_y_max   = input_data[57:52];
  assign input_y_min   = input_data[51:46];
  assign input_x_max   = input_data[45:39];
  assign input_x_min   = input_data[38:32];
  assign input_addr    = input_data[31:0];

  assign input_is_prim = input_command == CMD_PRIM;
  assign input_is_eop  = input_command == CMD_EOP;
  assign input_box_bad = (input_x_min > input_x_max) | (input_y_min > input_y_max);
  assign input_take    = input_valid & (input_is_eop | (input_is_prim & ~input_box_bad));

  // An end-of-pass command counts as taken from the cycle after its
  // handshake, while it waits in the input register or the queue.
  assign eop_taken     = input_valid & input_is_eop;

  always_ff @(posedge clk) begin
    if (rst) begin
      err_command <= 1'b0;
      err_box     <= 1'b0;
    end else begin
      err_command <= input_valid & ~input_is_prim & ~input_is_eop;
      err_box     <= input_valid & input_is_prim & input_box_bad;
    end
  end

  // ----------------------------------------------------------------
  // Primitive queue
  // ----------------------------------------------------------------

  // Two decoded words behind the input register. The head bypasses the
  // queue when it is empty, so a stream of one-window primitives runs at
  // one a cycle without the queue filling.
  logic                queue_eop    [2];
  logic [ADDR_W-1:0]   queue_addr   [2];
  logic [TILE_X_W-1:0] queue_x_min  [2];
  logic [TILE_X_W-1:0] queue_x_max  [2];
  logic [TILE_Y_W-1:0] queue_y_min  [2];
  logic [TILE_Y_W-1:0] queue_y_max  [2];
  logic                queue_write;
  logic                queue_read;
  logic [1:0]          queue_count;
  logic [1:0]          queue_count_next;
  logic                queue_push;
  logic                queue_pop;

  logic                head_valid;
  logic                head_eop;
  logic [ADDR_W-1:0]   head_addr;
  logic [TILE_X_W-1:0] head_x_min;
  logic [TILE_X_W-1:0] head_x_max;
  logic [TILE_Y_W-1:0] head_y_min;
  logic [TILE_Y_W-1:0] head_y_max;

  logic                queue_any;
  logic                walk_load;

  assign queue_any  = queue_count != 2'd0;
  assign head_valid = queue_any | input_take;
  assign head_eop   = queue_any ? queue_eop[queue_read]   : input_is_eop;
  assign head_addr  = queue_any ? queue_addr[queue_read]  : input_addr;
  assign head_x_min = queue_any ? queue_x_min[queue_read] : input_x_min;
  assign head_x_max = queue_any ? queue_x_max[queue_read] : input_x_max;
  assign head_y_min = queue_any ? queue_y_min[queue_read] : input_y_min;
  assign head_y_max = queue_any ? queue_y_max[queue_read] : input_y_max;

  assign queue_pop  = walk_load & queue_any;
  assign queue_push = input_take & ~(walk_load & ~queue_any);

  assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_write <= queue_write ^ queue_push;
      queue_read  <= queue_read ^ queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_eop[queue_write]   <= input_is_eop;
      queue_addr[queue_write]  <= input_addr;
      queue_x_min[queue_write] <= input_x_min;
      queue_x_max[queue_write] <= input_x_max;
      queue_y_min[queue_write] <= input_y_min;
      queue_y_max[queue_write] <= input_y_max;
    end
  end

  // ----------------------------------------------------------------
  // Link ready
  // ----------------------------------------------------------------

  // Ready is decided a cycle ahead and cannot see whether the tiler sends
  // in this cycle. A word accepted now is counted as if it were already
  // queued, so the queue never needs a third entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      tiler_ready <= 1'b0;
    end else begin
      tiler_ready <= enable & init_done
                   & ((queue_count_next == 2'd0) | ((queue_count_next == 2'd1) & ~tiler_ready));
    end
  end

  // ----------------------------------------------------------------
  // Window walk
  // ----------------------------------------------------------------

  logic                walk_valid;
  logic                walk_eop;
  logic [ADDR_W-1:0]   walk_addr;
  logic [TILE_X_W-1:0] walk_x_min;
  logic [TILE_X_W-1:0] walk_x_max;
  logic [TILE_Y_W-1:0] walk_y_min;
  logic [TILE_Y_W-1:0] walk_y_max;
  logic [BIN_X_W-1:0]  window_x;
  logic [BIN_Y_W-1:0]  window_y;

  logic [BIN_X_W-1:0]  bin_x_min;
  logic [BIN_X_W-1:0]  bin_x_max;
  logic [BIN_Y_W-1:0]  bin_y_min;
  logic [BIN_Y_W-1:0]  bin_y_max;
  logic [BIN_X_W:0]    window_x_next;
  logic [BIN_Y_W:0]    window_y_next;
  logic                x_more;
  logic                y_more;
  logic                x_last;
  logic                y_last;

  logic                out_fire;
  logic                advance;
  logic                window_done;
  logic                walk_last;

  assign bin_x_min = walk_x_min[TILE_X_W-1:2];
  assign bin_x_max = walk_x_max[TILE_X_W-1:2];
  assign bin_y_min = walk_y_min[TILE_Y_W-1:2];
  assign bin_y_max = walk_y_max[TILE_Y_W-1:2];

  assign window_x_next = {1'b0, window_x} + 1'b1;
  assign window_y_next = {1'b0, window_y} + 1'b1;

  // Window has a second column or row inside the box
  assign x_more = window_x != bin_x_max;
  assign y_more = window_y != bin_y_max;

  // Window reaches the right or bottom edge of the box
  assign x_last = ~x_more | (window_x_next == {1'b0, bin_x_max});
  assign y_last = ~y_more | (window_y_next == {1'b0, bin_y_max});

  assign advance   = walk_valid & out_fire;
  assign walk_last = walk_eop | (window_done & x_last & y_last);
  assign walk_load = head_valid & (~walk_valid | (advance & walk_last));

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
    end else if (walk_load) begin
      walk_valid <= 1'b1;
    end else if (advance & walk_last) begin
      walk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_eop   <= head_eop;
      walk_addr  <= head_addr;
      walk_x_min <= head_x_min;
      walk_x_max <= head_x_max;
      walk_y_min <= head_y_min;
      walk_y_max <= head_y_max;
    end
  end

  // Windows step by two bins in x, then by two bins in y
  always_ff @(posedge clk) begin
    if (walk_load) begin
      window_x <= head_x_min[TILE_X_W-1:2];
      window_y <= head_y_min[TILE_Y_W-1:2];
    end else if (advance & window_done & ~x_last) begin
      window_x <= window_x + BIN_X_W'(2);
    end else if (advance & window_done) begin
      window_x <= bin_x_min;
      window_y <= window_y + BIN_Y_W'(2);
    end
  end

  // ----------------------------------------------------------------
  // Bins and masks of the window
  // ----------------------------------------------------------------

  logic [3:0]               columns_first;
  logic [3:0]               columns_second;
  logic [3:0]               rows_first;
  logic [3:0]               rows_second;
  logic [BIN_X_W-2:0]       index_x_plus;
  logic [BIN_Y_W-2:0]       index_y_plus;
  logic [BANKS-1:0]         window_valid;
  logic [BANKS*INDEX_W-1:0] window_index;
  logic [BANKS*MASK_W-1:0]  window_mask;

  // The first column can be both the first and the last of the box; the
  // second is always past the box's first column.
  assign columns_first  = ((window_x == bin_x_min) ? tiles_from(walk_x_min[1:0]) : 4'b1111)
                        & ((window_x == bin_x_max) ? tiles_to(walk_x_max[1:0]) : 4'b1111);
  assign columns_second = (window_x_next == {1'b0, bin_x_max}) ? tiles_to(walk_x_max[1:0]) : 4'b1111;
  assign rows_first     = ((window_y == bin_y_min) ? tiles_from(walk_y_min[1:0]) : 4'b1111)
                        & ((window_y == bin_y_max) ? tiles_to(walk_y_max[1:0]) : 4'b1111);
  assign rows_second    = (window_y_next == {1'b0, bin_y_max}) ? tiles_to(walk_y_max[1:0]) : 4'b1111;

  assign index_x_plus = window_x[BIN_X_W-1:1] + 1'b1;
  assign index_y_plus = window_y[BIN_Y_W-1:1] + 1'b1;

  // Bank {py, px} takes the window column px ^ x[0] and row py ^ y[0]
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam logic PX = bank[0];
    localparam logic PY = bank[1];

    logic               second_column;
    logic               second_row;
    logic [BIN_X_W-2:0] index_x;
    logic [BIN_Y_W-2:0] index_y;

    assign second_column = PX ^ window_x[0];
    assign second_row    = PY ^ window_y[0];

    assign index_x = (second_column & window_x[0]) ? index_x_plus : window_x[BIN_X_W-1:1];
    assign index_y = (second_row & window_y[0])    ? index_y_plus : window_y[BIN_Y_W-1:1];

    assign window_valid[bank] = (~second_column | x_more) & (~second_row | y_more);
    assign window_index[bank*INDEX_W +: INDEX_W] = {index_y, index_x};
    assign window_mask[bank*MASK_W +: MASK_W]    = tile_mask(second_column ? columns_second : columns_first,
                                                             second_row ? rows_second : rows_first);
  end

  // ----------------------------------------------------------------
  // Issue width
  // ----------------------------------------------------------------

  logic [BANKS-1:0] issue_valid;

  if (APPENDS_PER_CYCLE == 2) begin : g_half
    // Banks with py = 0 go first, then banks with py = 1. An empty half is
    // skipped, so a window of one row still takes one cycle.
    logic walk_upper;
    logic lower_any;
    logic upper_any;
    logic issue_upper;

    always_ff @(posedge clk) begin
      if (walk_load) begin
        walk_upper <= 1'b0;
      end else if (advance) begin
        walk_upper <= ~window_done;
      end
    end

    assign lower_any   = window_valid[0] | window_valid[1];
    assign upper_any   = window_valid[2] | window_valid[3];
    assign issue_upper = walk_upper | ~lower_any;
    assign window_done = walk_eop | issue_upper | ~upper_any;
    assign issue_valid = walk_eop    ? {BANKS{1'b1}}
                       : issue_upper ? {window_valid[3:2], 2'b00}
                       :               {2'b00, window_valid[1:0]};
  end else begin : g_full
    assign window_done = 1'b1;
    assign issue_valid = walk_eop ? {BANKS{1'b1}} : window_valid;
  end

  // ----------------------------------------------------------------
  // Append outputs
  // ----------------------------------------------------------------

  // A window leaves only when every bank it holds is ready, so app_valid
  // is raised in the issuing cycle alone and a ready bank never takes part
  // of a window.
  logic [BANKS-1:0]         out_valid;
  logic [BANKS*INDEX_W-1:0] out_index;
  logic [BANKS*MASK_W-1:0]  out_mask;
  logic [ADDR_W-1:0]        out_addr;
  logic                     out_eop;

  assign out_fire = &(~out_valid | app_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else if (out_fire) begin
      out_valid <= advance ? issue_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_index <= window_index;
      out_mask  <= window_mask;
      out_addr  <= walk_addr;
      out_eop   <= walk_eop;
    end
  end

  assign app_valid = out_valid & {BANKS{out_fire}};
  assign app_index = out_index;
  assign app_mask  = out_mask;
  assign app_addr  = {BANKS{out_addr}};
  assign app_eop   = {BANKS{out_eop}};

endmodule
