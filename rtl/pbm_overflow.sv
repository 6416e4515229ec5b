// ------------------------------------------------------------------
// pbm_overflow.sv    Overflow control and partial-render queue
// ------------------------------------------------------------------

module pbm_overflow
  import pbm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic [UNIT_W:0]               watermark,
  input  logic [DESC_W:0]               desc_reserve,
  input  logic [UNIT_W:0]               free_units,
  input  logic [DESC_W:0]               free_descs,
  input  logic [CLASSES-1:0]            alloc_fail,

  input  logic [BANKS-1:0]              grow_valid,
  input  logic [BANKS*INDEX_W-1:0]      grow_index,
  input  logic [BANKS*ORDER_W-1:0]      grow_order,
  input  logic [BANKS-1:0]              closed_valid,
  input  logic [BANKS*INDEX_W-1:0]      closed_index,
  input  logic [BANKS-1:0]              parked,
  input  logic [BANKS*INDEX_W-1:0]      parked_index,
  input  logic [BANKS*2-1:0]            parked_class,
  input  logic [BANKS-1:0]              close_done,

  output logic [BANKS-1:0]              flush_valid,
  input  logic [BANKS-1:0]              flush_ready,
  output logic [INDEX_W-1:0]            flush_index,

  input  logic [BANKS-1:0]              ovf_done_valid,
  input  logic [BANKS-1:0]              ovf_done_ok,
  input  logic [BANKS*INDEX_W-1:0]      ovf_done_index,
  input  logic [BANKS*HANDLE_W-1:0]     ovf_done_handle,
  input  logic [BANKS*UNIT_W-1:0]       ovf_done_head_unit,
  input  logic [BANKS*MASK_W-1:0]       ovf_done_mask,
  input  logic [BANKS-1:0]              ovf_done_restore,
  input  logic [BANKS*8-1:0]            ovf_done_seq,

  input  logic [BANKS-1:0]              sweep_done,
  input  logic [BANKS*8-1:0]            sweep_seq,
  input  logic [BANKS*8-1:0]            resp_count,

  input  logic                          list_freed_valid,
  input  logic [HANDLE_W-1:0]           list_freed_handle,

  input  logic                          eop_taken,
  input  logic                          notice_accepted,
  output logic                          notice_sent,

  output logic                          pr_valid,
  input  logic                          pr_ready,
  output logic                          pr_kind,
  output logic [BIN_W-1:0]              pr_bin,
  output logic [HANDLE_W-1:0]           pr_handle,
  output logic [UNIT_W-1:0]             pr_head_unit,
  output logic [MASK_W-1:0]             pr_mask,
  output logic                          pr_restore,

  output logic [BANKS-1:0]              pair_hold,

  output logic                          eop_pending
);

  // ------------------------------------------------------------------
  // Sizes and slot states
  // ------------------------------------------------------------------
  localparam int ENTRIES = 8;
  localparam int SLOTS   = 4;
  localparam int UNITS_W = UNIT_W + 1;

  localparam logic [2:0] SLOT_FREE   = 3'd0;
  localparam logic [2:0] SLOT_SEND   = 3'd1;
  localparam logic [2:0] SLOT_FLUSH  = 3'd2;
  localparam logic [2:0] SLOT_WAIT   = 3'd3;
  localparam logic [2:0] SLOT_READY  = 3'd4;
  localparam logic [2:0] SLOT_RENDER = 3'd5;

  // Units held by a list whose newest chunk has this order
  function automatic logic [UNITS_W-1:0] list_units(input logic [ORDER_W-1:0] order);
    case (order)
      3'd2:    list_units = 15'd5;
      3'd4:    list_units = 15'd21;
      3'd5:    list_units = 15'd53;
      default: list_units = 15'd1;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Local reset
  // ------------------------------------------------------------------
  // The controller takes its reset from a local copy a cycle after the
  // rest of the block, because the block's reset tree is too deep to reach
  // every flop here within the cycle. Its inputs leave reset a cycle
  // earlier, so their first reports are still sampled.
  logic local_reset;

  always_ff @(posedge clk) begin
    local_reset <= rst;
  end

  // ------------------------------------------------------------------
  // Bank report registers
  // ------------------------------------------------------------------
  logic [BANKS-1:0]    grow_valid_q;
  logic [INDEX_W-1:0]  grow_index_q   [BANKS];
  logic [ORDER_W-1:0]  grow_order_q   [BANKS];
  logic [BANKS-1:0]    closed_valid_q;
  logic [INDEX_W-1:0]  closed_index_q [BANKS];
  logic [BANKS-1:0]    parked_q;
  logic [INDEX_W-1:0]  parked_index_q [BANKS];
  logic [1:0]          parked_class_q [BANKS];
  logic [BANKS-1:0]    sweep_done_q;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      grow_valid_q   <= '0;
      closed_valid_q <= '0;
      parked_q       <= '0;
      sweep_done_q   <= '0;
    end else begin
      grow_valid_q   <= grow_valid;
      closed_valid_q <= closed_valid;
      parked_q       <= parked;
      sweep_done_q   <= sweep_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      grow_index_q[b]   <= grow_index[b*INDEX_W +: INDEX_W];
      grow_order_q[b]   <= grow_order[b*ORDER_W +: ORDER_W];
      closed_index_q[b] <= closed_index[b*INDEX_W +: INDEX_W];
      parked_index_q[b] <= parked_index[b*INDEX_W +: INDEX_W];
      parked_class_q[b] <= parked_class[b*2 +: 2];
    end
  end

  // ------------------------------------------------------------------
  // Request level
  // ------------------------------------------------------------------
  // A parked append counts only once its pair cannot come, because one
  // that waits a few cycles for the tracker at a pass start is normal.
  logic [UNITS_W-1:0] used_units;
  logic [BANKS-1:0]   parked_starved;
  logic               level;

  assign used_units = 15'(UNITS) - free_units;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      parked_starved[b] = parked_q[b] & (alloc_fail[parked_class_q[b]] | (free_descs == '0));
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      level <= 1'b0;
    end else begin
      level <= (used_units > watermark) | (free_descs < desc_reserve) | (|parked_starved);
    end
  end

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------
  logic [ENTRIES-1:0]  entry_valid;
  logic [1:0]          entry_bank  [ENTRIES];
  logic [INDEX_W-1:0]  entry_index [ENTRIES];
  logic [UNITS_W-1:0]  entry_units [ENTRIES];

  logic [BANKS-1:0]    pend_valid;
  logic [INDEX_W-1:0]  pend_index [BANKS];
  logic [UNITS_W-1:0]  pend_units [BANKS];
  logic [1:0]          insert_bank;
  logic [1:0]          insert_holdoff;

  logic [2:0]          slot_state     [SLOTS];
  logic [1:0]          slot_bank      [SLOTS];
  logic [INDEX_W-1:0]  slot_index     [SLOTS];
  logic [1:0]          slot_tag       [SLOTS];
  logic [7:0]          slot_base      [SLOTS];
  logic [7:0]          slot_need      [SLOTS];
  logic                slot_far       [SLOTS];
  logic [HANDLE_W-1:0] slot_handle    [SLOTS];
  logic [UNIT_W-1:0]   slot_head_unit [SLOTS];
  logic [MASK_W-1:0]   slot_mask      [SLOTS];
  logic                slot_restore   [SLOTS];

  logic [1:0]          sweep_count   [BANKS];
  logic [7:0]          sweep_seq0    [BANKS];
  logic [7:0]          sweep_seq1    [BANKS];
  logic                sweep_reach0  [BANKS];
  logic                sweep_reach1  [BANKS];
  logic [BANKS-1:0]    sweep_rise;
  logic [BANKS-1:0]    bank_later;
  logic [BANKS-1:0]    bank_reserved;
  logic [SLOTS-1:0]    slot_later;
  logic                slot_free_one;

  logic [BANKS-1:0]    refused;
  logic [INDEX_W-1:0]  refused_index [BANKS];

  logic [2:0]          best_index;
  logic [ENTRIES-1:0]  best_select;
  logic [2:0]          least_index;

  logic [1:0]          scan_bank;
  logic [INDEX_W-1:0]  scan_index;

  // ------------------------------------------------------------------
  // Table lookups
  // ------------------------------------------------------------------
  logic [ENTRIES-1:0]  entry_grow_hit;
  logic [ENTRIES-1:0]  entry_closed_hit;
  logic [ENTRIES-1:0]  entry_busy;
  logic [ENTRIES-1:0]  entry_taken;
  logic [ENTRIES-1:0]  entry_eligible;
  logic [ENTRIES-1:0]  entry_reserved;
  logic [UNITS_W-1:0]  entry_add [ENTRIES];
  logic [BANKS-1:0]    grow_in_table;

  always_comb begin
    grow_in_table = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_grow_hit[e]   = 1'b0;
      entry_closed_hit[e] = 1'b0;
      entry_taken[e]      = 1'b0;
      entry_add[e]        = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_state[s] != SLOT_FREE && slot_bank[s] == entry_bank[e] && slot_index[s] == entry_index[e]) begin
          entry_taken[e] = 1'b1;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (entry_valid[e] && entry_bank[e] == 2'(b) && grow_valid_q[b] && entry_index[e] == grow_index_q[b]) begin
          entry_grow_hit[e] = 1'b1;
          entry_add[e]      = 15'd1 << grow_order_q[b];
          grow_in_table[b]  = 1'b1;
        end
        if (entry_valid[e] && entry_bank[e] == 2'(b) && closed_valid_q[b] && entry_index[e] == closed_index_q[b]) begin
          entry_closed_hit[e] = 1'b1;
        end
      end
    end
  end

  // Entries whose bin has a partial render in flight, a cycle late. A
  // slot leaves the free state only by a send, which holds every pick until
  // its flush has gone. The cycle after an insertion or a slot release
  // picks nothing, so that no pick sees a stale flag.
  logic               just_inserted;
  logic [SLOTS-1:0]   slot_was_free;
  logic [SLOTS-1:0]   slot_is_free;
  logic               table_settle;

  always_ff @(posedge clk) begin
    entry_busy <= entry_taken;
    if (local_reset) begin
      slot_was_free <= '1;
    end else begin
      slot_was_free <= slot_is_free;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_is_free[s] = slot_state[s] == SLOT_FREE;
    end
    table_settle = just_inserted | (|(slot_is_free & ~slot_was_free));
  end

  // ------------------------------------------------------------------
  // Largest and smallest entries
  // ------------------------------------------------------------------
  // Both searches take two cycles, so their results lag the table. A pick
  // checks that its entry is still eligible, and an insertion waits two
  // cycles after the previous one so that it never lands on a stale slot.
  // The largest-entry search reads the last-slot reserve a cycle late.
  logic [UNITS_W-1:0]  entry_key [ENTRIES];
  logic [UNITS_W-1:0]  entry_size [ENTRIES];
  logic [2:0]          max_pair_index [2];
  logic [UNITS_W-1:0]  max_pair_key   [2];
  logic [2:0]          min_pair_index [2];
  logic [UNITS_W-1:0]  min_pair_key   [2];
  logic [2:0]          max_quad_index [4];
  logic [UNITS_W-1:0]  max_quad_key   [4];
  logic [2:0]          min_quad_index [4];
  logic [UNITS_W-1:0]  min_quad_key   [4];
  logic [2:0]          max_half_index [2];
  logic [UNITS_W-1:0]  max_half_key   [2];
  logic [2:0]          min_half_index [2];
  logic [UNITS_W-1:0]  min_half_key   [2];
  logic [2:0]          best_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_eligible[e] = entry_valid[e] & ~entry_busy[e] & ~bank_reserved[entry_bank[e]];
      entry_key[e]  = entry_valid[e] & ~entry_busy[e] & ~entry_reserved[e] ? entry_units[e] : '0;
      entry_size[e] = entry_valid[e] ? entry_units[e] : '0;
    end
    for (int q = 0; q < 4; q++) begin
      if (entry_key[2*q+1] > entry_key[2*q]) begin
        max_quad_index[q] = 3'(2*q+1);
        max_quad_key[q]   = entry_key[2*q+1];
      end else begin
        max_quad_index[q] = 3'(2*q);
        max_quad_key[q]   = entry_key[2*q];
      end
      if (entry_size[2*q+1] < entry_size[2*q]) begin
        min_quad_index[q] = 3'(2*q+1);
        min_quad_key[q]   = entry_size[2*q+1];
      end else begin
        min_quad_index[q] = 3'(2*q);
        min_quad_key[q]   = entry_size[2*q];
      end
    end
    for (int h = 0; h < 2; h++) begin
      if (max_quad_key[2*h+1] > max_quad_key[2*h]) begin
        max_half_index[h] = max_quad_index[2*h+1];
        max_half_key[h]   = max_quad_key[2*h+1];
      end else begin
        max_half_index[h] = max_quad_index[2*h];
        max_half_key[h]   = max_quad_key[2*h];
      end
      if (min_quad_key[2*h+1] < min_quad_key[2*h]) begin
        min_half_index[h] = min_quad_index[2*h+1];
        min_half_key[h]   = min_quad_key[2*h+1];
      end else begin
        min_half_index[h] = min_quad_index[2*h];
        min_half_key[h]   = min_quad_key[2*h];
      end
    end
  end

  // The largest entry is also held one-hot, which keeps a decode off the
  // pick's check that the entry is still open.
  assign best_next = (max_pair_key[1] > max_pair_key[0]) ? max_pair_index[1] : max_pair_index[0];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_reserved[e] <= bank_reserved[entry_bank[e]];
    end
    for (int h = 0; h < 2; h++) begin
      max_pair_index[h] <= max_half_index[h];
      max_pair_key[h]   <= max_half_key[h];
      min_pair_index[h] <= min_half_index[h];
      min_pair_key[h]   <= min_half_key[h];
    end
    best_index  <= best_next;
    best_select <= ENTRIES'(1) << best_next;
    least_index <= (min_pair_key[1] < min_pair_key[0]) ? min_pair_index[1] : min_pair_index[0];
  end

  // ------------------------------------------------------------------
  // Slot summary
  // ------------------------------------------------------------------
  logic               slot_free_any;
  logic [1:0]         slot_free_index;
  logic               slot_send_any;
  logic [1:0]         slot_send_index;
  logic               ready_any;
  logic [1:0]         ready_index;
  logic               pass_open;
  logic [BANKS-1:0]   parked_busy;

  always_comb begin
    slot_free_any    = 1'b0;
    slot_free_index  = '0;
    slot_send_any   = 1'b0;
    slot_send_index = '0;
    ready_any        = 1'b0;
    ready_index      = '0;
    pass_open        = 1'b0;
    parked_busy      = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_state[s] == SLOT_FREE) begin
        slot_free_any   = 1'b1;
        slot_free_index = 2'(s);
      end
      if (slot_state[s] == SLOT_SEND) begin
        slot_send_any   = 1'b1;
        slot_send_index = 2'(s);
      end
      if (slot_state[s] == SLOT_READY && slot_tag[s] == 2'd0) begin
        ready_any   = 1'b1;
        ready_index = 2'(s);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if ((slot_state[s] == SLOT_FLUSH || slot_state[s] == SLOT_WAIT || slot_state[s] == SLOT_READY) && slot_tag[s] == 2'd0) begin
        pass_open = 1'b1;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (slot_state[s] != SLOT_FREE && slot_bank[s] == 2'(b) && slot_index[s] == parked_index_q[b]) begin
          parked_busy[b] = 1'b1;
        end
      end
    end
  end

  // Partial renders of a later pass wait for the current pass's notice,
  // which may itself wait for memory that only a flush of this pass can
  // free. Such renders may therefore never hold the last free slot, and a
  // flush to a bank whose sweep has ended is a later pass's.
  always_comb begin
    slot_free_one = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_later[s] = (slot_state[s] == SLOT_WAIT || slot_state[s] == SLOT_READY) && slot_tag[s] != 2'd0;
      if (slot_is_free == SLOTS'(1) << s) begin
        slot_free_one = 1'b1;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_later[b]    = (sweep_count[b] != 2'd0) | sweep_rise[b];
      bank_reserved[b] = slot_free_one & bank_later[b];
    end
  end

  // A parked append of the current pass waits for memory that its own
  // pass's flushes free, and the lists of a bank whose sweep has ended
  // free nothing before the current notice. While such an append is
  // parked, the tracker therefore offers pairs of every class only to the
  // banks still in the current pass.
  always_ff @(posedge clk) begin
    if (local_reset) begin
      pair_hold <= '0;
    end else begin
      pair_hold <= bank_later & {BANKS{|(parked_q & ~bank_later)}};
    end
  end

  // ------------------------------------------------------------------
  // Flush selection
  // ------------------------------------------------------------------
  // A flush goes to the largest table bin, else to a parked bin. A bank
  // may wait on a parked bin whose flush was refused while the table holds
  // no eligible bin and no partial render of the current pass is in flight
  // to free memory. The lists that hold the memory are then all outside the
  // table, so the bins of the banks still in the current pass are flushed
  // in turn, one at a time. A bin that is not OPEN refuses, and the scan
  // moves on. It also passes over a bin that a slot already holds.
  logic               pick_allowed;
  logic               table_any;
  logic               pick_table;
  logic [BANKS-1:0]   parked_candidate;
  logic [BANKS-1:0]   parked_refused;
  logic               pick_parked;
  logic [1:0]         parked_bank;
  logic               scan_busy;
  logic               scan_step;
  logic               pick_scan;
  logic               send;
  logic [1:0]         send_bank;
  logic [INDEX_W-1:0] send_index;

  always_comb begin
    pick_allowed = level & slot_free_any & ~slot_send_any & ~table_settle;
    table_any    = |entry_eligible;
    pick_table   = pick_allowed & ((entry_eligible & best_select) != '0);

    for (int b = 0; b < BANKS; b++) begin
      parked_refused[b]   = refused[b] & (refused_index[b] == parked_index_q[b]);
      parked_candidate[b] = parked_q[b] & ~parked_busy[b] & ~parked_refused[b] & ~bank_reserved[b];
    end
    pick_parked = pick_allowed & ~table_any & (|parked_candidate);
    parked_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (parked_candidate[b]) begin
        parked_bank = 2'(b);
      end
    end

    scan_busy = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_state[s] != SLOT_FREE && slot_bank[s] == scan_bank && slot_index[s] == scan_index) begin
        scan_busy = 1'b1;
      end
    end
    scan_step = pick_allowed & (&(slot_is_free | slot_later)) & ~table_any & ~(|parked_candidate)
              & (|(parked_q & parked_refused));
    pick_scan = scan_step & ~scan_busy & ~bank_later[scan_bank];

    send       = pick_table | pick_parked | pick_scan;
    send_bank  = pick_table ? entry_bank[best_index]  : pick_parked ? parked_bank : scan_bank;
    send_index = pick_table ? entry_index[best_index] : pick_parked ? parked_index_q[parked_bank] : scan_index;
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      scan_bank  <= '0;
      scan_index <= '0;
    end else if (scan_step) begin
      scan_bank  <= scan_bank + 2'd1;
      if (scan_bank == 2'd3) begin
        scan_index <= scan_index + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Table insertion
  // ------------------------------------------------------------------
  logic               insert;
  logic [BANKS-1:0]   pend_closed;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pend_closed[b] = closed_valid_q[b] & (closed_index_q[b] == pend_index[b]);
    end
    insert = pend_valid[insert_bank] & ~pend_closed[insert_bank] & (insert_holdoff == 2'd0) & ~pick_table
           & ~entry_grow_hit[least_index] & ~entry_closed_hit[least_index]
           & (~entry_valid[least_index] | (pend_units[insert_bank] > entry_units[least_index]));
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      entry_valid    <= '0;
      pend_valid     <= '0;
      insert_bank    <= '0;
      insert_holdoff <= '0;
      just_inserted  <= 1'b0;
    end else begin
      insert_bank   <= insert_bank + 2'd1;
      just_inserted <= insert;

      if (insert) begin
        insert_holdoff <= 2'd2;
      end else if (insert_holdoff != 2'd0) begin
        insert_holdoff <= insert_holdoff - 2'd1;
      end

      for (int e = 0; e < ENTRIES; e++) begin
        if (insert && least_index == 3'(e)) begin
          entry_valid[e] <= 1'b1;
          entry_bank[e]  <= insert_bank;
          entry_index[e] <= pend_index[insert_bank];
        end else if (pick_table && best_select[e]) begin
          entry_valid[e] <= 1'b0;
        end else if (entry_closed_hit[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end

      for (int b = 0; b < BANKS; b++) begin
        if (pend_closed[b] || (insert && insert_bank == 2'(b))) begin
          pend_valid[b] <= 1'b0;
        end
        if (grow_valid_q[b] && !grow_in_table[b] && !(closed_valid_q[b] && closed_index_q[b] == grow_index_q[b])) begin
          pend_valid[b] <= 1'b1;
          pend_index[b] <= grow_index_q[b];
          pend_units[b] <= list_units(grow_order_q[b]);
        end
      end
    end
  end

  // The units of an entry that a pick or a close empties are never read
  // again, so a grow in that cycle may still add to them. This leaves the
  // late insert decision as the last select ahead of the units.
  logic [UNITS_W-1:0] insert_units;
  logic [UNITS_W-1:0] grown_units [ENTRIES];

  always_comb begin
    insert_units = pend_units[insert_bank];
    for (int e = 0; e < ENTRIES; e++) begin
      grown_units[e] = entry_grow_hit[e] ? entry_units[e] + entry_add[e] : entry_units[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (insert && least_index == 3'(e)) begin
        entry_units[e] <= insert_units;
      end else begin
        entry_units[e] <= grown_units[e];
      end
    end
  end

  // ------------------------------------------------------------------
  // End-of-pass tracking
  // ------------------------------------------------------------------
  // A bank may finish the sweep of the next pass before the notice of the
  // current one goes out, so each bank keeps two finished sweeps. A bank
  // starts no sweep while it holds two finished sweeps without a notice
  // (notice_sent), so a third is never reported here.
  logic [BANKS-1:0]   sweep_ready;
  logic               notice;
  logic               pr_load;

  assign sweep_rise = sweep_done & ~sweep_done_q;
  assign pr_load    = ~pr_valid | pr_ready;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sweep_ready[b] = (sweep_count[b] != 2'd0) & sweep_reach0[b];
    end
    notice = pr_load & (&sweep_ready) & ~pass_open;
  end

  logic [1:0] sweep_count_next  [BANKS];
  logic [7:0] sweep_seq0_next   [BANKS];
  logic [7:0] sweep_seq1_next   [BANKS];
  logic       sweep_reach0_next [BANKS];
  logic       sweep_reach1_next [BANKS];
  logic [7:0] sweep_gap0        [BANKS];
  logic [7:0] sweep_gap1        [BANKS];
  logic [7:0] sweep_gap_new     [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sweep_gap0[b]    = resp_count[b*8 +: 8] - sweep_seq0[b];
      sweep_gap1[b]    = resp_count[b*8 +: 8] - sweep_seq1[b];
      sweep_gap_new[b] = resp_count[b*8 +: 8] - sweep_seq[b*8 +: 8];

      sweep_count_next[b]  = sweep_count[b];
      sweep_seq0_next[b]   = sweep_seq0[b];
      sweep_seq1_next[b]   = sweep_seq1[b];
      sweep_reach0_next[b] = sweep_reach0[b] | ~sweep_gap0[b][7];
      sweep_reach1_next[b] = sweep_reach1[b] | ~sweep_gap1[b][7];

      if (notice) begin
        sweep_count_next[b]  = sweep_count[b] - 2'd1;
        sweep_seq0_next[b]   = sweep_seq1[b];
        sweep_reach0_next[b] = sweep_reach1_next[b];
      end

      if (sweep_rise[b] && sweep_count_next[b] == 2'd0) begin
        sweep_count_next[b]  = 2'd1;
        sweep_seq0_next[b]   = sweep_seq[b*8 +: 8];
        sweep_reach0_next[b] = ~sweep_gap_new[b][7];
      end else if (sweep_rise[b] && sweep_count_next[b] == 2'd1) begin
        sweep_count_next[b]  = 2'd2;
        sweep_seq1_next[b]   = sweep_seq[b*8 +: 8];
        sweep_reach1_next[b] = ~sweep_gap_new[b][7];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (local_reset) begin
        sweep_count[b] <= '0;
      end else begin
        sweep_count[b] <= sweep_count_next[b];
      end
      sweep_seq0[b]   <= sweep_seq0_next[b];
      sweep_seq1[b]   <= sweep_seq1_next[b];
      sweep_reach0[b] <= sweep_reach0_next[b];
      sweep_reach1[b] <= sweep_reach1_next[b];
    end
  end

  // ------------------------------------------------------------------
  // Flush port
  // ------------------------------------------------------------------
  logic [BANKS-1:0] flush_fire;
  logic [1:0]       fire_tag;
  logic [7:0]       fire_base;
  logic [1:0]       fire_bank;
  logic             send_cancel;

  // A flush sent to the last free slot is withdrawn if its bank ends the
  // sweep before the flush is taken, because it would then hold that slot
  // for a later pass.
  always_comb begin
    flush_fire  = flush_valid & flush_ready;
    fire_bank   = slot_bank[slot_send_index];
    fire_base   = resp_count[fire_bank*8 +: 8];
    fire_tag    = sweep_count[fire_bank] + 2'(sweep_rise[fire_bank]) - 2'(notice);
    send_cancel = slot_send_any & ~slot_free_any & bank_later[fire_bank] & ~(|flush_fire);
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      flush_valid <= '0;
    end else if (send) begin
      flush_valid <= 4'b0001 << send_bank;
    end else if (send_cancel) begin
      flush_valid <= '0;
    end else begin
      flush_valid <= flush_valid & ~flush_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      flush_index <= send_index;
    end
  end

  // ------------------------------------------------------------------
  // Partial renders in flight
  // ------------------------------------------------------------------
  logic [7:0] slot_progress [SLOTS];
  logic       slot_reached  [SLOTS];
  logic       slot_near     [SLOTS];
  logic       slot_done     [SLOTS];
  logic       slot_done_ok  [SLOTS];
  logic [1:0] done_bank     [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      done_bank[s]     = slot_bank[s];
      slot_progress[s] = resp_count[done_bank[s]*8 +: 8] - slot_base[s];
      slot_near[s]     = slot_progress[s] >= slot_need[s];
      slot_done[s]     = ovf_done_valid[done_bank[s]] & (ovf_done_index[done_bank[s]*INDEX_W +: INDEX_W] == slot_index[s]);
      slot_done_ok[s]  = ovf_done_ok[done_bank[s]];
    end
  end

  // The response count is compared a cycle ahead of its use, so a wait
  // ends a cycle after the line's response has come back.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_reached[s] <= slot_state[s] == SLOT_WAIT && (slot_far[s] || slot_near[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (local_reset) begin
        slot_state[s] <= SLOT_FREE;
      end else begin
        case (slot_state[s])
          SLOT_FREE: begin
            if (send && slot_free_index == 2'(s)) begin
              slot_state[s] <= SLOT_SEND;
            end
          end
          SLOT_SEND: begin
            if (|flush_fire) begin
              slot_state[s] <= SLOT_FLUSH;
            end else if (send_cancel) begin
              slot_state[s] <= SLOT_FREE;
            end
          end
          SLOT_FLUSH: begin
            if (slot_done[s] && slot_done_ok[s]) begin
              slot_state[s] <= SLOT_WAIT;
            end else if (slot_done[s]) begin
              slot_state[s] <= SLOT_FREE;
            end
          end
          SLOT_WAIT: begin
            if (slot_reached[s]) begin
              slot_state[s] <= SLOT_READY;
            end
          end
          SLOT_READY: begin
            if (pr_load && !notice && ready_index == 2'(s) && slot_tag[s] == 2'd0) begin
              slot_state[s] <= SLOT_RENDER;
            end
          end
          SLOT_RENDER: begin
            if (list_freed_valid && list_freed_handle == slot_handle[s]) begin
              slot_state[s] <= SLOT_FREE;
            end
          end
          default: begin
            slot_state[s] <= SLOT_FREE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_state[s] == SLOT_FREE && send && slot_free_index == 2'(s)) begin
        slot_bank[s]  <= send_bank;
        slot_index[s] <= send_index;
      end

      if (slot_state[s] == SLOT_SEND && (|flush_fire)) begin
        slot_tag[s]  <= fire_tag;
        slot_base[s] <= fire_base;
        slot_far[s]  <= 1'b0;
      end else begin
        if (notice && slot_tag[s] != 2'd0) begin
          slot_tag[s] <= slot_tag[s] - 2'd1;
        end
        slot_far[s] <= slot_far[s] | slot_progress[s][7];
      end

      if (slot_state[s] == SLOT_FLUSH && slot_done[s]) begin
        slot_need[s]      <= ovf_done_seq[done_bank[s]*8 +: 8] - slot_base[s];
        slot_handle[s]    <= ovf_done_handle[done_bank[s]*HANDLE_W +: HANDLE_W];
        slot_head_unit[s] <= ovf_done_head_unit[done_bank[s]*UNIT_W +: UNIT_W];
        slot_mask[s]      <= ovf_done_mask[done_bank[s]*MASK_W +: MASK_W];
        slot_restore[s]   <= ovf_done_restore[done_bank[s]];
      end
    end
  end

  // ------------------------------------------------------------------
  // Refused parked bins
  // ------------------------------------------------------------------
  // A parked bin whose flush came back refused waits for a list-start
  // pair, which a flush of the same bin cannot supply. It is not picked
  // again until an append, a close completion or a list free, while table
  // bins stay eligible so that no refusal can stall the controller.
  logic unblock;

  assign unblock = (|close_done) | list_freed_valid;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (local_reset || !parked_q[b] || unblock) begin
        refused[b] <= 1'b0;
      end else if (ovf_done_valid[b] && !ovf_done_ok[b] && ovf_done_index[b*INDEX_W +: INDEX_W] == parked_index_q[b]) begin
        refused[b]       <= 1'b1;
        refused_index[b] <= parked_index_q[b];
      end
    end
  end

  // ------------------------------------------------------------------
  // Partial-render output
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (local_reset) begin
      pr_valid <= 1'b0;
    end else if (pr_load) begin
      pr_valid <= notice | ready_any;
    end
  end

  always_ff @(posedge clk) begin
    if (pr_load) begin
      pr_kind      <= notice;
      pr_bin       <= notice ? '0 : {slot_index[ready_index][6:4], slot_bank[ready_index][1], slot_index[ready_index][3:0], slot_bank[ready_index][0]};
      pr_handle    <= notice ? '0 : slot_handle[ready_index];
      pr_head_unit <= notice ? '0 : slot_head_unit[ready_index];
      pr_mask      <= notice ? '0 : slot_mask[ready_index];
      pr_restore   <= notice ? 1'b0 : slot_restore[ready_index];
    end
  end

  // ------------------------------------------------------------------
  // End of pass pending
  // ------------------------------------------------------------------
  logic [3:0] eop_count;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      eop_count <= '0;
    end else begin
      eop_count <= eop_count + 4'(eop_taken) - 4'(notice_accepted);
    end
  end

  assign eop_pending = eop_count != '0;

  // Each notice, a cycle late, for the banks' count of finished sweeps
  always_ff @(posedge clk) begin
    if (local_reset) begin
      notice_sent <= 1'b0;
    end else begin
      notice_sent <= notice;
    end
  end

endmodule
