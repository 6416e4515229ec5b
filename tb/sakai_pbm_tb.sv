// ------------------------------------------------------------------
// sakai_pbm_tb.sv    Self-checking top-level testbench of Sakai-PBM
// ------------------------------------------------------------------

`timescale 1ns/1ps

module sakai_pbm_tb;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam int          BINS            = 512;
  localparam int          STIM_WORDS      = 32768;
  localparam int          MAX_PASSES      = 8;
  localparam int          PASS_WORDS      = 1 + 2 * BINS;
  localparam int          EXPECT_WORDS    = 1 + MAX_PASSES * PASS_WORDS;
  localparam int          UNITS           = 16384;
  localparam int          DESCRIPTORS     = 1024;
  localparam int          QUEUE_LINES     = 16;
  localparam real         APB_PERIOD      = 10.0;
  localparam logic [31:0] POOL_BASE       = 32'h4000_0000;
  localparam logic [31:0] OTHER_BASE      = 32'h6000_0000;
  localparam int          WATERMARK_RESET = 14336;
  localparam int          RESERVE_RESET   = 64;
  localparam logic [31:0] ID_VALUE        = 32'h5042_4D01;

  // Registers
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_POOL_BASE    = 12'h008;
  localparam logic [11:0] REG_WATERMARK    = 12'h00C;
  localparam logic [11:0] REG_DESC_RESERVE = 12'h010;
  localparam logic [11:0] REG_COMMIT       = 12'h014;
  localparam logic [11:0] REG_SNAPSHOT     = 12'h018;
  localparam logic [11:0] REG_STATUS       = 12'h01C;
  localparam logic [11:0] REG_ERRORS       = 12'h020;
  localparam logic [11:0] REG_USAGE        = 12'h024;
  localparam logic [11:0] REG_UNMAPPED     = 12'h0FC;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_CLEAR  = 32'h3;

  // Error bits
  localparam int ERR_COMMAND   = 0;
  localparam int ERR_BOX       = 1;
  localparam int ERR_TILE      = 2;
  localparam int ERR_BRESP     = 3;
  localparam int ERR_POOL_BASE = 4;

  // Tiler commands and bench directives
  localparam logic [5:0] CMD_EOP     = 6'h01;
  localparam logic [5:0] DIR_IDLE    = 6'h30;
  localparam logic [5:0] DIR_SYNC    = 6'h31;
  localparam logic [5:0] DIR_MARK    = 6'h32;
  localparam logic [5:0] DIR_RESET   = 6'h33;
  localparam logic [5:0] DIR_FETCHED = 6'h34;
  localparam logic [5:0] DIR_END     = 6'h3F;

  // Entry types and head status
  localparam logic [1:0] ENTRY_PRIM    = 2'b01;
  localparam logic [1:0] ENTRY_LINK    = 2'b10;
  localparam logic [1:0] ENTRY_END     = 2'b11;
  localparam logic [1:0] HEAD_NONE     = 2'd0;
  localparam logic [1:0] HEAD_LIST     = 2'd1;
  localparam logic [1:0] HEAD_NO_CHUNK = 2'd2;

  localparam logic [63:0] FNV_OFFSET = 64'hCBF2_9CE4_8422_2325;
  localparam logic [63:0] FNV_PRIME  = 64'h0000_0100_0000_01B3;

  // ------------------------------------------------------------------
  // Types
  // ------------------------------------------------------------------

  typedef struct packed {
    logic        kind;
    logic [8:0]  bin;
    logic [13:0] handle;
    logic [31:0] addr;
    logic [15:0] mask;
    logic        save;
    logic        restore;
  } render_msg_t;

  typedef struct packed {
    logic [1:0]  status;
    logic [8:0]  bin;
    logic [13:0] handle;
    logic [31:0] addr;
    logic [15:0] mask;
    logic        restore;
  } head_rsp_t;

  typedef struct {
    longint      release_cycle;
    logic [13:0] handle;
    logic [3:0]  tile;
    int          list_id;
    bit          last;
  } tile_job_t;

  typedef struct {
    int list_id;
    int unit;
    int order;
  } chunk_t;

  typedef struct {
    logic [14:0] free_units;
    logic [10:0] free_descs;
    logic [31:0] status;
    logic [31:0] errors;
  } snapshot_t;

  // ------------------------------------------------------------------
  // Design ports
  // ------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         tiler_valid;
  logic         tiler_ready;
  logic [63:0]  tiler_data;
  logic         rnd_head_req_valid;
  logic         rnd_head_req_ready;
  logic [8:0]   rnd_head_req_bin;
  logic         rnd_head_rsp_valid;
  logic         rnd_head_rsp_ready;
  logic [8:0]   rnd_head_rsp_bin;
  logic [1:0]   rnd_head_rsp_status;
  logic [13:0]  rnd_head_rsp_handle;
  logic [31:0]  rnd_head_rsp_addr;
  logic [15:0]  rnd_head_rsp_mask;
  logic         rnd_head_rsp_restore;
  logic         rnd_tile_done_valid;
  logic         rnd_tile_done_ready;
  logic [13:0]  rnd_tile_done_handle;
  logic [3:0]   rnd_tile_done_tile;
  logic         rnd_prender_valid;
  logic         rnd_prender_ready;
  logic         rnd_prender_kind;
  logic [8:0]   rnd_prender_bin;
  logic [13:0]  rnd_prender_handle;
  logic [31:0]  rnd_prender_addr;
  logic [15:0]  rnd_prender_mask;
  logic         rnd_prender_save;
  logic         rnd_prender_restore;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  sakai_pbm dut (.*);

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  string       test_name;
  string       cases_dir  = "tests/cases";
  real         clk_period = 1.0667;
  longint      cycle      = 0;
  int          error_count = 0;
  int          max_errors  = 20;
  int unsigned rng_state  = 32'h2545_F491;
  int          epoch      = 0;

  logic [63:0] stim     [STIM_WORDS];
  logic [63:0] expected [EXPECT_WORDS];
  int          expected_passes;

  logic [31:0] pool_base_active = POOL_BASE;
  int          show_bin = -1;
  bit          verbose  = 0;
  snapshot_t   baseline;

  // Input overrides for the reset runs
  bit force_core = 0;
  bit force_apb  = 0;

  // Drivers behind the overrides
  logic         tiler_valid_drive;
  logic [63:0]  tiler_data_drive;
  logic         head_req_valid_drive;
  logic [8:0]   head_req_bin_drive;
  logic         head_rsp_ready_drive;
  logic         tile_done_valid_drive;
  logic [13:0]  tile_done_handle_drive;
  logic [3:0]   tile_done_tile_drive;
  logic         prender_ready_drive;
  logic         awready_drive;
  logic         wready_drive;
  logic         bvalid_drive;
  logic         psel_drive;
  logic         penable_drive;
  logic         pwrite_drive;
  logic [11:0]  paddr_drive;
  logic [31:0]  pwdata_drive;

  // Clocked inputs reach the design DRIVE_DELAY after the bench sets them.
  // Drivers set them at a clock edge, so the design and the monitors both
  // see the value at the next edge, whatever order the simulator runs the
  // processes of one edge in.
  localparam real DRIVE_DELAY = 0.25;

  assign #(DRIVE_DELAY) tiler_valid          = tiler_valid_drive     | force_core;
  assign #(DRIVE_DELAY) tiler_data           = tiler_data_drive;
  assign #(DRIVE_DELAY) rnd_head_req_valid   = head_req_valid_drive  | force_core;
  assign #(DRIVE_DELAY) rnd_head_req_bin     = head_req_bin_drive;
  assign #(DRIVE_DELAY) rnd_head_rsp_ready   = head_rsp_ready_drive  | force_core;
  assign #(DRIVE_DELAY) rnd_tile_done_valid  = tile_done_valid_drive | force_core;
  assign #(DRIVE_DELAY) rnd_tile_done_handle = tile_done_handle_drive;
  assign #(DRIVE_DELAY) rnd_tile_done_tile   = tile_done_tile_drive;
  assign #(DRIVE_DELAY) rnd_prender_ready    = prender_ready_drive   | force_core;
  assign #(DRIVE_DELAY) m_axi_awready        = awready_drive         | force_core;
  assign #(DRIVE_DELAY) m_axi_wready         = wready_drive          | force_core;
  assign #(DRIVE_DELAY) m_axi_bvalid         = bvalid_drive          | force_core;
  assign #(DRIVE_DELAY) apb_psel             = psel_drive            | force_apb;
  assign #(DRIVE_DELAY) apb_penable          = penable_drive         | force_apb;
  assign #(DRIVE_DELAY) apb_pwrite           = pwrite_drive;
  assign #(DRIVE_DELAY) apb_paddr            = paddr_drive;
  assign #(DRIVE_DELAY) apb_pwdata           = pwdata_drive;

  // Input changes at a clock edge
  realtime clk_edge_time    = -1.0;
  realtime pclk_edge_time   = -1.0;
  realtime core_change_time = -1.0;
  realtime apb_change_time  = -1.0;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    if (core_change_time == $realtime) fail("a clk-domain input changed at a clk edge");
  end

  always @(posedge apb_pclk) begin
    pclk_edge_time = $realtime;
    if (apb_change_time == $realtime) fail("an APB input changed at an apb_pclk edge");
  end

  always @(rst_n or tiler_valid or tiler_data or rnd_head_req_valid or rnd_head_req_bin or
           rnd_head_rsp_ready or rnd_tile_done_valid or rnd_tile_done_handle or rnd_tile_done_tile or
           rnd_prender_ready or m_axi_awready or m_axi_wready or m_axi_bvalid or m_axi_bid or
           m_axi_bresp or scan_en or test_mode or scan_in) begin
    core_change_time = $realtime;
    if (clk_edge_time == $realtime) fail("a clk-domain input changed at a clk edge");
  end

  always @(apb_presetn or apb_psel or apb_penable or apb_pwrite or apb_paddr or apb_pwdata or
           scan_en or test_mode or scan_in) begin
    apb_change_time = $realtime;
    if (pclk_edge_time == $realtime) fail("an APB input changed at an apb_pclk edge");
  end

  // ------------------------------------------------------------------
  // Clocks and watchdog
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #3.71;
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  longint watchdog_cycles = 150000;
  longint last_progress   = 0;
  localparam int STALL_CYCLES = 20000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: run still going after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle - last_progress > STALL_CYCLES) begin
      $display("ERROR watchdog: no transfer on any port for %0d cycles at cycle %0d", STALL_CYCLES, cycle);
      $display("- valid and ready: tiler %b%b, head request %b%b, head response %b%b, tile done %b%b, prender %b%b, aw %b%b, w %b%b, b %b%b",
               tiler_valid, tiler_ready, rnd_head_req_valid, rnd_head_req_ready, rnd_head_rsp_valid,
               rnd_head_rsp_ready, rnd_tile_done_valid, rnd_tile_done_ready, rnd_prender_valid,
               rnd_prender_ready, m_axi_awvalid, m_axi_awready, m_axi_wvalid, m_axi_wready,
               m_axi_bvalid, m_axi_bready);
      $display("- bench: %0d tile-completes queued, %0d held, %0d renderer messages queued, %0d partial renders, %0d lines",
               tile_jobs.size(), held_jobs.size(), render_queue.size(), prenders_total, w_count);
      $display("BENCH FAIL");
      $finish;
    end
    if (error_count > max_errors) begin
      $display("ERROR too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Common functions
  // ------------------------------------------------------------------

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic int unsigned random_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random_next() % 100) < percent;
  endfunction

  function automatic logic [63:0] fnv_fold(input logic [63:0] value, input logic [63:0] entry);
    for (int i = 0; i < 8; i++) begin
      value = value ^ {56'b0, entry[8*i +: 8]};
      value = value * FNV_PRIME;
    end
    return value;
  endfunction

  function automatic int start_offset(input logic [8:0] bin);
    logic [4:0] bx;
    logic [3:0] by;
    bx = bin[4:0];
    by = bin[8:5];
    return (int'(bx[2:1]) + 2 * int'(by[1])) % 4;
  endfunction

  function automatic int next_order(input int order);
    case (order)
      0:       return 2;
      2:       return 4;
      default: return 5;
    endcase
  endfunction

  function automatic int box_appends(input logic [63:0] word);
    int bxmin, bxmax, bymin, bymax;
    if (word[63:58] != 6'd0) return 0;
    if (word[38:32] > word[45:39] || word[51:46] > word[57:52]) return 0;
    bxmin = int'(word[38:32]) / 4;
    bxmax = int'(word[45:39]) / 4;
    bymin = int'(word[51:46]) / 4;
    bymax = int'(word[57:52]) / 4;
    return (bxmax - bxmin + 1) * (bymax - bymin + 1);
  endfunction

  function automatic int bin_of(input int bx, input int by);
    return by * 32 + bx;
  endfunction

  // Expected summary of one bin in one pass
  function automatic logic [63:0] expected_summary(input int pass_index, input int bin);
    return expected[1 + pass_index * PASS_WORDS + 1 + 2 * bin];
  endfunction

  function automatic logic [63:0] expected_digest(input int pass_index, input int bin);
    return expected[1 + pass_index * PASS_WORDS + 2 + 2 * bin];
  endfunction

  function automatic bit expected_abandoned(input int pass_index);
    return expected[1 + pass_index * PASS_WORDS][56];
  endfunction

  // ------------------------------------------------------------------
  // Handshake checks while a reset is asserted
  // ------------------------------------------------------------------

  int reset_release_edges = 99;

  function automatic void check_core_outputs_idle(input string when);
    if (tiler_ready || rnd_head_req_ready || rnd_head_rsp_valid || rnd_tile_done_ready ||
        rnd_prender_valid || m_axi_awvalid || m_axi_wvalid || m_axi_bready)
      fail($sformatf("a core ready or valid output is high %s", when));
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_release_edges <= 0;
    end else if (reset_release_edges < 99) begin
      reset_release_edges <= reset_release_edges + 1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) check_core_outputs_idle("while rst_n is asserted");
    else if (reset_release_edges < 2) check_core_outputs_idle("in the synchronizer cycles after rst_n is released");
  end

  always @(posedge apb_pclk) begin
    if (!apb_presetn && apb_pready) fail("apb_pready is high while apb_presetn is asserted");
  end

  // Any transfer counts as progress for the stall watchdog
  always @(posedge clk) begin
    if ((tiler_valid && tiler_ready) || (m_axi_wvalid && m_axi_wready) ||
        (rnd_head_req_valid && rnd_head_req_ready) || (rnd_tile_done_valid && rnd_tile_done_ready) ||
        (rnd_prender_valid && rnd_prender_ready) || (m_axi_bvalid && m_axi_bready) ||
        (m_axi_awvalid && m_axi_awready))
      last_progress <= cycle;
  end

  // ------------------------------------------------------------------
  // AXI write slave
  // ------------------------------------------------------------------

  logic [255:0] memory [longint];
  logic [31:0]  aw_queue [$];
  logic [255:0] w_queue  [$];
  longint       b_queue  [$];
  longint       aw_count = 0;
  longint       w_count  = 0;
  longint       b_count  = 0;
  int           aw_ready_percent = 100;
  int           w_ready_percent  = 100;
  int           b_delay_max      = 3;
  bit           hold_aw          = 0;
  bit           hold_w           = 0;
  logic         awvalid_last     = 0;
  logic [31:0]  awaddr_last;
  logic         wvalid_last      = 0;
  logic [255:0] wdata_last;

  // First write of watched entries
  logic [63:0]  watch_entry [$];
  longint       watch_cycle [$];

  assign m_axi_bid   = 4'd0;
  assign m_axi_bresp = 2'd0;

  function automatic int watch(input logic [63:0] entry);
    watch_entry.push_back(entry);
    watch_cycle.push_back(-1);
    return watch_entry.size() - 1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      awready_drive <= 1'b0;
      wready_drive  <= 1'b0;
      bvalid_drive  <= 1'b0;
      awvalid_last  <= 1'b0;
      wvalid_last   <= 1'b0;
    end else begin
      // Protocol of the master
      if (awvalid_last && !m_axi_awvalid)
        fail("m_axi_awvalid fell before its handshake");
      if (awvalid_last && m_axi_awaddr != awaddr_last)
        fail("m_axi_awaddr changed before its handshake");
      if (wvalid_last && !m_axi_wvalid)
        fail("m_axi_wvalid fell before its handshake");
      if (wvalid_last && m_axi_wdata != wdata_last)
        fail("m_axi_wdata changed before its handshake");
      awvalid_last <= m_axi_awvalid && !m_axi_awready;
      awaddr_last  <= m_axi_awaddr;
      wvalid_last  <= m_axi_wvalid && !m_axi_wready;
      wdata_last   <= m_axi_wdata;

      // Address channel
      if (m_axi_awvalid && m_axi_awready) begin
        if (m_axi_awid != 0 || m_axi_awlen != 0 || m_axi_awsize != 3'd5 || m_axi_awburst != 2'd1 ||
            m_axi_awlock != 0 || m_axi_awcache != 4'b0011 || m_axi_awprot != 0 || m_axi_awqos != 0)
          fail($sformatf("AW attributes id %0d len %0d size %0d burst %0d lock %0d cache %0d prot %0d qos %0d",
                         m_axi_awid, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock,
                         m_axi_awcache, m_axi_awprot, m_axi_awqos));
        if (m_axi_awaddr[4:0] != 0)
          fail($sformatf("AW address %h is not line aligned", m_axi_awaddr));
        if (m_axi_awaddr[31:25] != pool_base_active[31:25])
          fail($sformatf("AW address %h is outside the pool at %h", m_axi_awaddr, pool_base_active));
        aw_queue.push_back(m_axi_awaddr);
        aw_count++;
      end

      // Data channel
      if (m_axi_wvalid && m_axi_wready) begin
        if (m_axi_wstrb != '1 || m_axi_wlast != 1'b1)
          fail($sformatf("W strobe %h last %0d", m_axi_wstrb, m_axi_wlast));
        w_queue.push_back(m_axi_wdata);
        w_count++;
      end
      if (aw_count - w_count > QUEUE_LINES || w_count - aw_count > QUEUE_LINES)
        fail($sformatf("%0d AW and %0d W handshakes: more apart than the %0d-line write queue",
                       aw_count, w_count, QUEUE_LINES));

      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        memory[longint'(aw_queue[0][31:5])] = w_queue[0];
        foreach (watch_entry[i])
          for (int slot = 0; slot < 4; slot++)
            if (watch_cycle[i] < 0 && w_queue[0][64 * slot +: 64] == watch_entry[i]) watch_cycle[i] = cycle;
        b_queue.push_back(cycle + longint'(random_next() % (b_delay_max + 1)));
        aw_queue.pop_front();
        w_queue.pop_front();
      end

      // Response channel
      if (m_axi_bvalid && m_axi_bready) begin
        if (b_queue.size() == 0) fail("B handshake with no write outstanding");
        else b_queue.pop_front();
        b_count++;
      end

      awready_drive <= !hold_aw && chance(aw_ready_percent);
      wready_drive  <= !hold_w && chance(w_ready_percent);
      if (bvalid_drive && !m_axi_bready) bvalid_drive <= 1'b1;
      else bvalid_drive <= b_queue.size() > 0 && b_queue[0] <= cycle;
    end
  end

  // Handshake cycles of a directed phase
  bit          phase_capture = 0;
  longint      phase_accepts [$];
  longint      phase_fetches [$];
  longint      phase_aw      [$];
  logic [31:0] phase_aw_addr [$];

  always @(posedge clk) begin
    if (phase_capture && rst_n) begin
      if (tiler_valid && tiler_ready) phase_accepts.push_back(cycle);
      if (rnd_head_req_valid && rnd_head_req_ready) phase_fetches.push_back(cycle);
      if (m_axi_awvalid && m_axi_awready) begin
        phase_aw.push_back(cycle);
        phase_aw_addr.push_back(m_axi_awaddr);
      end
    end
  end

  function automatic void phase_start();
    phase_accepts.delete();
    phase_fetches.delete();
    phase_aw.delete();
    phase_aw_addr.delete();
    phase_capture = 1;
  endfunction

  // Entry of a primitive that covers its whole bin
  function automatic logic [63:0] whole_bin_entry(input int index);
    return {ENTRY_PRIM, 14'd0, 16'hFFFF, stim[index][31:0]};
  endfunction

  // Entry of a primitive whose box lies inside one bin
  function automatic logic [63:0] single_bin_entry(input int index);
    logic [63:0] word;
    logic [15:0] mask;
    int          tx;
    int          ty;
    word = stim[index];
    mask = 16'd0;
    for (int ly = 0; ly < 4; ly++) begin
      for (int lx = 0; lx < 4; lx++) begin
        tx = 4 * (int'(word[38:32]) / 4) + lx;
        ty = 4 * (int'(word[51:46]) / 4) + ly;
        if (tx >= int'(word[38:32]) && tx <= int'(word[45:39]) && ty >= int'(word[51:46]) && ty <= int'(word[57:52]))
          mask[4 * ly + lx] = 1'b1;
      end
    end
    return {ENTRY_PRIM, 14'd0, mask, word[31:0]};
  endfunction

  // ------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data, output logic slave_error);
    int waits;
    @(posedge apb_pclk);
    psel_drive    = 1'b1;
    penable_drive = 1'b0;
    pwrite_drive  = write;
    paddr_drive   = addr;
    pwdata_drive  = data;
    @(posedge apb_pclk);
    penable_drive = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 50);
    if (waits >= 50) fail($sformatf("APB access to %h got no pready", addr));
    read_data     = apb_prdata;
    slave_error   = apb_pslverr;
    psel_drive    = 1'b0;
    penable_drive = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic        slave_error;
    apb_access(1'b1, addr, data, unused, slave_error);
    if (slave_error) fail($sformatf("APB write to %h answered with pslverr", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic slave_error;
    apb_access(1'b0, addr, 32'd0, data, slave_error);
    if (slave_error) fail($sformatf("APB read of %h answered with pslverr", addr));
  endtask

  int commit_count = 0;

  // Every register at its reset value, before any snapshot has completed
  task automatic check_register_resets(input string where);
    logic [11:0] addresses [9] = '{REG_CTRL, REG_POOL_BASE, REG_WATERMARK, REG_DESC_RESERVE, REG_COMMIT,
                                   REG_SNAPSHOT, REG_STATUS, REG_ERRORS, REG_USAGE};
    logic [31:0] values    [9] = '{32'd0, 32'd0, 32'(WATERMARK_RESET), 32'(RESERVE_RESET), 32'd0,
                                   32'd0, 32'd0, 32'd0, 32'd0};
    logic [31:0] value;
    foreach (addresses[i]) begin
      apb_read(addresses[i], value);
      if (value != values[i])
        fail($sformatf("%s: register %h reads %h, its reset value is %h", where, addresses[i], value, values[i]));
    end
  endtask

  task automatic commit(input logic [31:0] ctrl, input int watermark = WATERMARK_RESET,
                        input int reserve = RESERVE_RESET, input logic [31:0] base = POOL_BASE);
    logic [31:0] value;
    int polls;
    apb_write(REG_CTRL, ctrl);
    apb_write(REG_POOL_BASE, base);
    apb_write(REG_WATERMARK, watermark);
    apb_write(REG_DESC_RESERVE, reserve);
    apb_write(REG_COMMIT, 32'h1);
    polls = 0;
    do begin
      apb_read(REG_COMMIT, value);
      polls++;
    end while (value[0] && polls < 100);
    if (value[0]) fail("configuration commit still pending after 100 reads");
    commit_count++;
  endtask

  task automatic snapshot(output snapshot_t result);
    logic [31:0] value;
    int polls;
    apb_write(REG_SNAPSHOT, 32'h1);
    polls = 0;
    do begin
      apb_read(REG_COMMIT, value);
      polls++;
    end while (value[1] && polls < 100);
    if (value[1]) fail("status snapshot still pending after 100 reads");
    apb_read(REG_STATUS, result.status);
    apb_read(REG_ERRORS, result.errors);
    apb_read(REG_USAGE, value);
    result.free_units = value[14:0];
    result.free_descs = value[26:16];
  endtask

  // ------------------------------------------------------------------
  // Scoreboard of lists
  // ------------------------------------------------------------------

  int          render_pass     = 0;
  int          notices_seen    = 0;
  longint      notice_cycle [int];
  int          partial_list [int];
  int          fetched_passes  = 0;
  int          prenders_total  = 0;
  int          prenders  [int];
  int          run_count [int];
  logic [63:0] run_hash  [int];
  int          live      [int];
  chunk_t      chunks    [$];
  int          list_units [int];
  int          list_chunks [int];
  logic [13:0] freed_handle [int];
  int          next_list_id   = 1;
  int          held_units     = 0;
  int          held_chunks    = 0;
  logic [13:0] last_freed_handle;
  logic [15:0] last_freed_mask;
  bit          freed_any      = 0;

  function automatic int pass_key(input int pass_index, input int bin);
    return pass_index * BINS + bin;
  endfunction

  function automatic void fold_entry(input int key, input logic [63:0] entry);
    if (!run_hash.exists(key)) begin
      run_hash[key]  = FNV_OFFSET;
      run_count[key] = 0;
    end
    run_hash[key] = fnv_fold(run_hash[key], entry);
    run_count[key]++;
  endfunction

  function automatic bit claim_chunk(input int list_id, input logic [31:0] addr, input int order,
                                     input string where);
    int unit;
    unit = int'((addr - pool_base_active) >> 11);
    if (addr[31:25] != pool_base_active[31:25] || addr[10:0] != 0 || unit % (1 << order) != 0) begin
      fail($sformatf("%s: chunk address %h of order %0d is not an aligned chunk of the pool", where, addr, order));
      return 0;
    end
    for (int u = unit; u < unit + (1 << order); u++) begin
      if (live.exists(u)) begin
        fail($sformatf("%s: chunk unit %0d already belongs to a live list", where, u));
        return 0;
      end
      live[u] = list_id;
    end
    chunks.push_back('{list_id: list_id, unit: unit, order: order});
    list_units[list_id] += 1 << order;
    list_chunks[list_id] += 1;
    held_units  += 1 << order;
    held_chunks += 1;
    return 1;
  endfunction

  // Units that a run's pool image marks in use belong to no list, and no
  // chunk may be handed out over them.
  localparam int IMAGE_LIST = -1;

  logic [127:0] pool_image [128];

  task automatic claim_pool_image();
    int used;
    foreach (pool_image[row]) pool_image[row] = '1;
    $readmemh({cases_dir, "/", test_name, ".pool.hex"}, pool_image);
    used = 0;
    foreach (pool_image[row]) begin
      for (int position = 0; position < 128; position++) begin
        if (!pool_image[row][position]) begin
          live[128 * row + position] = IMAGE_LIST;
          used++;
        end
      end
    end
    if (used == 0) fail("pool image marks no unit in use");
    $display("pool image: %0d units in use at initialization", used);
  endtask

  function automatic void release_list(input int list_id);
    for (int i = chunks.size() - 1; i >= 0; i--) begin
      if (chunks[i].list_id == list_id) begin
        for (int u = chunks[i].unit; u < chunks[i].unit + (1 << chunks[i].order); u++) live.delete(u);
        held_units  -= 1 << chunks[i].order;
        held_chunks -= 1;
        chunks.delete(i);
      end
    end
  endfunction

  // Walk one list in the captured memory and fold its primitive entries
  // into the running digest of its bin and pass.
  function automatic bit walk_list(input int pass_index, input logic [8:0] bin, input logic [31:0] head,
                                   input int list_id, input string where,
                                   output int count, output logic [15:0] mask);
    int          position;
    int          order;
    int          capacity;
    int          key;
    logic [31:0] chunk_addr;
    logic [63:0] entry;
    logic [63:0] pad;
    longint      line;

    count = 0;
    mask  = 16'd0;
    key   = pass_key(pass_index, bin);
    list_units[list_id]  = 0;
    list_chunks[list_id] = 0;
    if (head[10:0] != 11'(8 * start_offset(bin))) begin
      fail($sformatf("%s: head %h of bin %0d does not start at entry %0d", where, head, bin, start_offset(bin)));
      return 0;
    end
    chunk_addr = {head[31:11], 11'd0};
    order      = 0;
    position   = start_offset(bin);
    if (!claim_chunk(list_id, chunk_addr, order, where)) return 0;

    for (int steps = 0; steps < 200000; steps++) begin
      capacity = 256 << order;
      line     = longint'((chunk_addr + 32'(position * 8)) >> 5);
      if (!memory.exists(line)) begin
        fail($sformatf("%s: bin %0d entry at %h was never written", where, bin, chunk_addr + 32'(position * 8)));
        return 0;
      end
      entry = memory[line][64 * (position % 4) +: 64];
      if (int'(bin) == show_bin) $display("%s: chunk %h entry %0d holds %h", where, chunk_addr, position, entry);

      if (position == capacity - 1) begin
        if (entry[63:62] == ENTRY_LINK) begin
          if (entry[61:35] != 0 || int'(entry[34:32]) != next_order(order)) begin
            fail($sformatf("%s: bin %0d link entry %h after a chunk of order %0d", where, bin, entry, order));
            return 0;
          end
          order      = int'(entry[34:32]);
          chunk_addr = entry[31:0];
          position   = 0;
          if (!claim_chunk(list_id, chunk_addr, order, where)) return 0;
          continue;
        end
        if (entry[63:62] != ENTRY_END || entry[61:0] != 0) begin
          fail($sformatf("%s: bin %0d reserved last entry holds %h", where, bin, entry));
          return 0;
        end
        return 1;
      end

      case (entry[63:62])
        ENTRY_PRIM: begin
          if (entry[61:48] != 0) fail($sformatf("%s: bin %0d primitive entry %h has reserved bits set", where, bin, entry));
          fold_entry(key, entry);
          mask |= entry[47:32];
          count++;
          position++;
        end
        ENTRY_END: begin
          if (entry[61:0] != 0) fail($sformatf("%s: bin %0d end entry %h has other bits set", where, bin, entry));
          for (int p = position + 1; p <= (position | 3); p++) begin
            pad = memory[line][64 * (p % 4) +: 64];
            if (pad != {ENTRY_END, 62'd0})
              fail($sformatf("%s: bin %0d entry %0d after the end entry holds %h", where, bin, p, pad));
          end
          return 1;
        end
        default: begin
          fail($sformatf("%s: bin %0d entry %0d of a chunk of order %0d holds %h", where, bin, position, order, entry));
          return 0;
        end
      endcase
    end
    fail($sformatf("%s: bin %0d list does not end", where, bin));
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Tile-complete sender
  // ------------------------------------------------------------------

  tile_job_t tile_jobs [$];
  tile_job_t held_jobs [$];
  int        complete_delay  = 0;
  int        tile_gap_percent = 0;
  bit        hold_completes  = 0;
  int        hold_limit      = DESCRIPTORS;
  int        held_lists      = 0;
  bit        tile_sender_busy = 0;

  int delivered [logic [13:0]];

  function automatic void schedule_completes(input logic [13:0] handle, input logic [15:0] mask,
                                             input int list_id, input bit may_hold = 1);
    int last_tile;
    bit hold;
    if (delivered.exists(handle))
      fail($sformatf("handle %h handed to the renderer again before its list was freed", handle));
    delivered[handle] = list_id;
    hold = may_hold && hold_completes && held_lists < hold_limit;
    if (hold) held_lists++;
    last_tile = -1;
    for (int t = 0; t < 16; t++) if (mask[t]) last_tile = t;
    for (int t = 0; t < 16; t++) begin
      if (mask[t]) begin
        tile_job_t job;
        job.release_cycle = cycle + complete_delay;
        job.handle  = handle;
        job.tile    = 4'(t);
        job.list_id = list_id;
        job.last    = (t == last_tile);
        if (hold) held_jobs.push_back(job);
        else tile_jobs.push_back(job);
      end
    end
  endfunction

  // Release of one held list
  function automatic void release_held_list(input int list_id);
    bit found;
    found = 0;
    for (int i = 0; i < held_jobs.size(); i++) begin
      if (held_jobs[i].list_id == list_id) begin
        tile_job_t job;
        job = held_jobs[i];
        job.release_cycle = cycle;
        tile_jobs.push_back(job);
        held_jobs.delete(i);
        i--;
        found = 1;
      end
    end
    if (found) held_lists--;
    else fail($sformatf("no held list %0d to release", list_id));
  endfunction

  function automatic void release_oldest_held_list();
    if (held_jobs.size() == 0) fail("no held list left to release");
    else release_held_list(held_jobs[0].list_id);
  endfunction

  function automatic void release_held_completes();
    held_lists = 0;
    while (held_jobs.size() > 0) begin
      tile_job_t job;
      job = held_jobs.pop_front();
      job.release_cycle = cycle;
      tile_jobs.push_back(job);
    end
  endfunction

  initial begin
    tile_done_valid_drive = 1'b0;
    tile_done_handle_drive = 14'd0;
    tile_done_tile_drive   = 4'd0;
    forever begin
      tile_job_t job;
      int        job_epoch;
      if (tile_jobs.size() == 0 || tile_jobs[0].release_cycle > cycle || chance(tile_gap_percent)) begin
        tile_done_valid_drive = 1'b0;
        @(posedge clk);
        continue;
      end
      job       = tile_jobs[0];
      job_epoch = epoch;
      tile_sender_busy = 1;
      tile_done_handle_drive = job.handle;
      tile_done_tile_drive   = job.tile;
      tile_done_valid_drive = 1'b1;
      do @(posedge clk); while (rnd_tile_done_ready !== 1'b1 && epoch == job_epoch);
      if (epoch == job_epoch) begin
        void'(tile_jobs.pop_front());
        if (job.last && job.list_id > 0) begin
          release_list(job.list_id);
          delivered.delete(job.handle);
          freed_handle[int'(job.handle[9:0])] = job.handle;
          last_freed_handle = job.handle;
          last_freed_mask   = 16'(1) << job.tile;
          freed_any = 1;
        end
      end
      tile_sender_busy = 0;
    end
  end

  // ------------------------------------------------------------------
  // Head fetch
  // ------------------------------------------------------------------

  bit     head_busy       = 0;
  int     head_latency_max = 0;

  task automatic head_fetch(input logic [8:0] bin, output head_rsp_t response, output bit aborted);
    int     fetch_epoch;
    longint accepted;
    do @(posedge clk); while (head_busy);
    head_busy        = 1;
    fetch_epoch      = epoch;
    aborted          = 0;
    head_req_bin_drive   = bin;
    head_req_valid_drive = 1'b1;
    do @(posedge clk); while (rnd_head_req_ready !== 1'b1 && epoch == fetch_epoch);
    head_req_valid_drive = 1'b0;
    accepted         = cycle;
    if (epoch == fetch_epoch) begin
      do @(posedge clk); while (!(rnd_head_rsp_valid === 1'b1 && rnd_head_rsp_ready) && epoch == fetch_epoch);
    end
    if (epoch != fetch_epoch) begin
      aborted   = 1;
      head_busy = 0;
      return;
    end
    response.status  = rnd_head_rsp_status;
    response.bin     = rnd_head_rsp_bin;
    response.handle  = rnd_head_rsp_handle;
    response.addr    = rnd_head_rsp_addr;
    response.mask    = rnd_head_rsp_mask;
    response.restore = rnd_head_rsp_restore;
    if (int'(cycle - accepted) > head_latency_max) head_latency_max = int'(cycle - accepted);
    if (response.bin != bin)
      fail($sformatf("head response for bin %0d to a fetch of bin %0d", response.bin, bin));
    head_busy = 0;
  endtask

  // Requests go back to back while the first response is held, so the
  // request queue of the renderer interface fills.
  localparam int BURST_HOLD = 8;

  bit fetch_burst = 0;

  task automatic head_fetch_burst(input logic [8:0] batch [$], output head_rsp_t responses [$],
                                  output bit aborted);
    int fetch_epoch;
    do @(posedge clk); while (head_busy);
    head_busy   = 1;
    fetch_epoch = epoch;
    aborted     = 0;
    responses.delete();
    head_rsp_ready_drive = 1'b0;
    fork
      begin
        foreach (batch[i]) begin
          head_req_bin_drive   = batch[i];
          head_req_valid_drive = 1'b1;
          do @(posedge clk); while (rnd_head_req_ready !== 1'b1 && epoch == fetch_epoch);
          if (epoch != fetch_epoch) break;
        end
        head_req_valid_drive = 1'b0;
      end
      begin
        head_rsp_t response;
        wait_cycles(BURST_HOLD);
        head_rsp_ready_drive = 1'b1;
        while (responses.size() < batch.size() && epoch == fetch_epoch) begin
          @(posedge clk);
          if (rnd_head_rsp_valid === 1'b1 && rnd_head_rsp_ready) begin
            response.status  = rnd_head_rsp_status;
            response.bin     = rnd_head_rsp_bin;
            response.handle  = rnd_head_rsp_handle;
            response.addr    = rnd_head_rsp_addr;
            response.mask    = rnd_head_rsp_mask;
            response.restore = rnd_head_rsp_restore;
            responses.push_back(response);
          end
        end
      end
    join
    head_rsp_ready_drive = 1'b1;
    aborted = epoch != fetch_epoch;
    if (!aborted) begin
      foreach (batch[i])
        if (responses[i].bin != batch[i])
          fail($sformatf("head response %0d of a burst is for bin %0d, bin %0d was fetched", i, responses[i].bin, batch[i]));
    end
    head_busy = 0;
  endtask

  initial head_rsp_ready_drive = 1'b1;

  int head_requests_open = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_requests_open = 0;
    end else begin
      if (rnd_head_rsp_valid && rnd_head_rsp_ready) begin
        if (head_requests_open == 0) fail("head response with no fetch outstanding");
        else head_requests_open--;
      end
      if (rnd_head_req_valid && rnd_head_req_ready) head_requests_open++;
    end
  end

  // Final list of a bin for its pass, after the end-of-pass notice
  function automatic void check_head(input int pass_index, input logic [8:0] bin, input head_rsp_t response);
    int          key;
    int          list_id;
    int          count;
    int          partials;
    logic [15:0] mask;
    logic [63:0] summary;
    string       where;

    key      = pass_key(pass_index, bin);
    partials = prenders.exists(key) ? prenders[key] : 0;
    summary  = expected_summary(pass_index, bin);
    where    = $sformatf("pass %0d head of bin %0d", pass_index, bin);

    if (response.restore != (partials > 0))
      fail($sformatf("%s: restore %0d after %0d partial renders", where, response.restore, partials));

    case (response.status)
      HEAD_LIST: begin
        list_id = next_list_id++;
        if (response.addr[31:25] != pool_base_active[31:25])
          fail($sformatf("%s: head address %h outside the pool", where, response.addr));
        else if (walk_list(pass_index, bin, response.addr, list_id, where, count, mask)) begin
          if (mask != response.mask)
            fail($sformatf("%s: mask %h, list holds %h", where, response.mask, mask));
          if (count == 0)
            fail($sformatf("%s: list with chunks holds no primitive", where));
          if (partials == 0 && (mask != summary[63:48] || list_chunks[list_id] != int'(summary[31:24]) ||
                                list_units[list_id] != int'(summary[47:32])))
            fail($sformatf("%s: mask %h, %0d chunks, %0d units; model gives %h, %0d, %0d",
                           where, mask, list_chunks[list_id], list_units[list_id],
                           summary[63:48], summary[31:24], summary[47:32]));
        end
        schedule_completes(response.handle, response.mask, list_id);
      end
      HEAD_NO_CHUNK: begin
        if (response.mask != 0) fail($sformatf("%s: list with no chunks has mask %h", where, response.mask));
      end
      default: begin
        fail($sformatf("%s: status %0d after the end-of-pass notice", where, response.status));
      end
    endcase

    if (!run_hash.exists(key)) begin
      run_hash[key]  = FNV_OFFSET;
      run_count[key] = 0;
    end
    if (run_count[key] != int'(summary[23:0]) || run_hash[key] != expected_digest(pass_index, bin))
      fail($sformatf("%s: %0d primitives with digest %h, model gives %0d with digest %h",
                     where, run_count[key], run_hash[key], summary[23:0], expected_digest(pass_index, bin)));
  endfunction

  // ------------------------------------------------------------------
  // Renderer
  // ------------------------------------------------------------------

  render_msg_t render_queue [$];
  bit          renderer_busy    = 0;
  int          prender_ready_percent = 100;
  bit          hold_prender     = 0;
  bit          skip_fetch [int];
  int          partial_delay    = 0;
  int          partial_hold_key = -1;
  bit          check_drained    = 0;
  int          sweep_latency_max [int];

  always @(posedge clk) begin
    if (!rst_n) begin
      prender_ready_drive <= 1'b0;
    end else begin
      if (rnd_prender_valid && rnd_prender_ready) begin
        render_msg_t message;
        message.kind    = rnd_prender_kind;
        message.bin     = rnd_prender_bin;
        message.handle  = rnd_prender_handle;
        message.addr    = rnd_prender_addr;
        message.mask    = rnd_prender_mask;
        message.save    = rnd_prender_save;
        message.restore = rnd_prender_restore;
        render_queue.push_back(message);
        if (verbose)
          $display("cycle %0d: %s bin %0d handle %h addr %h mask %h restore %0d", cycle,
                   rnd_prender_kind ? "end-of-pass notice" : "partial render", rnd_prender_bin,
                   rnd_prender_handle, rnd_prender_addr, rnd_prender_mask, rnd_prender_restore);
        if (rnd_prender_kind) begin
          notice_cycle[notices_seen] = cycle;
          notices_seen++;
          if (check_drained && (aw_count != b_count || w_count != aw_count))
            fail($sformatf("end-of-pass notice with %0d AW, %0d W and %0d B handshakes",
                           aw_count, w_count, b_count));
        end
      end
      prender_ready_drive <= !hold_prender && chance(prender_ready_percent);
    end
  end

  task automatic render_partial(input render_msg_t message);
    int          key;
    int          list_id;
    int          count;
    int          partials;
    logic [15:0] mask;
    logic [63:0] summary;
    string       where;

    key      = pass_key(render_pass, message.bin);
    partials = prenders.exists(key) ? prenders[key] : 0;
    summary  = expected_summary(render_pass, message.bin);
    where    = $sformatf("pass %0d partial render %0d of bin %0d", render_pass, partials + 1, message.bin);

    if (summary[23:0] == 0)
      fail($sformatf("%s: the bin has no primitive in this pass", where));
    if (message.save != 1'b1)
      fail($sformatf("%s: save is 0", where));
    if (message.restore != (partials > 0))
      fail($sformatf("%s: restore %0d after %0d partial renders", where, message.restore, partials));

    list_id = next_list_id++;
    if (walk_list(render_pass, message.bin, message.addr, list_id, where, count, mask)) begin
      if (mask != message.mask)
        fail($sformatf("%s: mask %h, list holds %h", where, message.mask, mask));
      if (count == 0)
        fail($sformatf("%s: list holds no primitive", where));
      if (run_count[key] > int'(summary[23:0]))
        fail($sformatf("%s: %0d primitives so far, model gives %0d in the pass", where, run_count[key], summary[23:0]));
    end
    prenders[key] = partials + 1;
    partial_list[key] = list_id;
    prenders_total++;
    if (partial_delay > 0) repeat (partial_delay) @(posedge clk);
    schedule_completes(message.handle, message.mask, list_id, partial_hold_key < 0 || key == partial_hold_key);
  endtask

  task automatic render_notice();
    head_rsp_t  response;
    bit         aborted;
    logic [8:0] burst [$];
    int         pass_index;
    int         notice_epoch;
    pass_index   = render_pass;
    notice_epoch = epoch;
    render_pass++;
    head_latency_max = 0;
    if (pass_index >= expected_passes) begin
      fail($sformatf("end-of-pass notice %0d, the model has %0d passes", pass_index, expected_passes));
      return;
    end
    for (int bin = 0; bin < BINS; bin++) begin
      if (skip_fetch.exists(pass_key(pass_index, bin))) continue;
      if (fetch_burst) begin
        burst.push_back(9'(bin));
        continue;
      end
      head_fetch(9'(bin), response, aborted);
      if (aborted || epoch != notice_epoch) return;
      check_head(pass_index, 9'(bin), response);
    end
    while (burst.size() > 0) begin
      logic [8:0] batch [$];
      head_rsp_t  responses [$];
      while (batch.size() < 4 && burst.size() > 0) batch.push_back(burst.pop_front());
      head_fetch_burst(batch, responses, aborted);
      if (aborted || epoch != notice_epoch) return;
      foreach (batch[i]) check_head(pass_index, batch[i], responses[i]);
    end
    sweep_latency_max[pass_index] = head_latency_max;
    fetched_passes = pass_index + 1;
    if (verbose) $display("cycle %0d: heads of pass %0d fetched", cycle, pass_index);
  endtask

  initial begin
    forever begin
      render_msg_t message;
      @(posedge clk);
      if (render_queue.size() == 0) continue;
      message = render_queue.pop_front();
      renderer_busy = 1;
      if (message.kind) render_notice();
      else render_partial(message);
      renderer_busy = 0;
    end
  end

  // ------------------------------------------------------------------
  // Tiler driver
  // ------------------------------------------------------------------

  int     stim_index     = 0;
  int     tiler_pass     = 0;
  longint tiler_accepted = 0;
  longint appends_sent   = 0;
  longint appends_recent [2] = '{0, 0};
  bit     tiler_done     = 0;
  int     sync_reached   = 0;
  int     sync_released  = 0;
  bit     tiler_skip     = 0;
  longint mark_cycle   [int];
  longint mark_appends [int];
  longint mark_lines   [int];
  longint mark_accepted [int];
  longint tiler_hold_cycles = 0;
  longint tiler_accept_cycle = 0;

  always @(posedge clk) begin
    if (tiler_valid && !tiler_ready && rst_n) tiler_hold_cycles <= tiler_hold_cycles + 1;
  end

  function automatic int find_reset_directive(input int from);
    for (int i = from; i < STIM_WORDS; i++) if (stim[i][63:58] == DIR_RESET) return i;
    return -1;
  endfunction

  // A core reset moves the tiler to the word after the next reset directive.
  function automatic void tiler_skip_to_reset();
    int index;
    index = find_reset_directive(stim_index);
    if (index < 0) begin
      fail("core reset with no reset directive left in the stimulus");
      return;
    end
    stim_index = index + 1;
    tiler_pass++;
  endfunction

  task automatic tiler_directive(output bit finished);
    logic [63:0] word;
    int          argument;
    word     = stim[stim_index];
    argument = int'(word[31:0]);
    finished = 0;
    case (word[63:58])
      DIR_IDLE: begin
        tiler_valid_drive = 1'b0;
        repeat (argument) @(posedge clk);
        appends_recent = '{0, 0};
      end
      DIR_SYNC: begin
        tiler_valid_drive = 1'b0;
        sync_reached = argument;
        while (sync_released != argument) @(posedge clk);
      end
      // Up to two primitives taken last may still wait in the skid buffer,
      // so their appends are left out of the count at a mark.
      DIR_MARK: begin
        mark_cycle[argument]    = cycle;
        mark_appends[argument]  = appends_sent - appends_recent[0] - appends_recent[1];
        mark_lines[argument]    = w_count;
        mark_accepted[argument] = tiler_accepted;
      end
      DIR_RESET: begin
        tiler_valid_drive = 1'b0;
        while (!tiler_skip) @(posedge clk);
        return;
      end
      DIR_FETCHED: begin
        tiler_valid_drive = 1'b0;
        while (fetched_passes < tiler_pass) @(posedge clk);
        appends_recent = '{0, 0};
      end
      DIR_END: begin
        tiler_valid_drive = 1'b0;
        finished = 1;
        return;
      end
      default: fail($sformatf("unknown directive %h in the stimulus", word));
    endcase
    stim_index++;
  endtask

  task automatic tiler_run();
    bit finished;
    @(posedge clk);
    forever begin
      if (tiler_skip) begin
        tiler_skip = 0;
        tiler_skip_to_reset();
      end
      if (stim[stim_index][63:58] >= DIR_IDLE) begin
        tiler_directive(finished);
        if (finished) begin
          tiler_done = 1;
          return;
        end
        continue;
      end
      tiler_data_drive  = stim[stim_index];
      tiler_valid_drive = 1'b1;
      do @(posedge clk); while (!(tiler_ready === 1'b1 && tiler_valid) && !tiler_skip);
      if (tiler_skip) continue;
      tiler_accepted++;
      tiler_accept_cycle = cycle;
      appends_sent += box_appends(stim[stim_index]);
      appends_recent[1] = appends_recent[0];
      appends_recent[0] = box_appends(stim[stim_index]);
      if (stim[stim_index][63:58] == CMD_EOP) begin
        if (verbose) $display("cycle %0d: tiler end of pass %0d accepted", cycle, tiler_pass);
        tiler_pass++;
      end
      stim_index++;
      if (stim[stim_index][63:58] >= DIR_IDLE) tiler_valid_drive = 1'b0;
    end
  endtask

  task automatic wait_sync(input int id);
    int waited;
    waited = 0;
    while (sync_reached != id && waited < 300000) begin
      @(posedge clk);
      waited++;
    end
    if (sync_reached != id) fail($sformatf("tiler never reached sync point %0d", id));
  endtask

  task automatic release_sync(input int id);
    wait_sync(id);
    sync_released = id;
  endtask

  // ------------------------------------------------------------------
  // Waits
  // ------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_renderer_idle(input int limit = 200000);
    int waited;
    waited = 0;
    while ((render_queue.size() != 0 || renderer_busy || tile_jobs.size() != 0 || tile_sender_busy) &&
           waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail("renderer still busy");
  endtask

  task automatic wait_writes_done(input int limit = 50000);
    int waited;
    waited = 0;
    while ((aw_count != b_count || w_count != aw_count || m_axi_awvalid || m_axi_wvalid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail("AXI writes still outstanding");
  endtask

  task automatic wait_notices(input int count, input int limit = 300000);
    int waited;
    waited = 0;
    while (fetched_passes < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (fetched_passes < count)
      fail($sformatf("%0d end-of-pass sweeps done, %0d expected", fetched_passes, count));
  endtask

  task automatic quiet(input int settle = 400);
    wait_renderer_idle();
    wait_writes_done();
    wait_cycles(settle);
  endtask

  task automatic wait_prenders(input int count, input int limit = 100000);
    int waited;
    waited = 0;
    while ((prenders_total < count || renderer_busy || tile_jobs.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (prenders_total < count)
      fail($sformatf("%0d partial renders seen, %0d expected", prenders_total, count));
  endtask

  // Tiler word offered and not taken
  task automatic wait_tiler_stall(input int stall, input int limit = 30000);
    longint since;
    int     waited;
    since  = cycle;
    waited = 0;
    while (!(tiler_valid_drive && cycle - (tiler_accept_cycle > since ? tiler_accept_cycle : since) >= stall) &&
           waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("tiler link never held for %0d cycles", stall));
  endtask

  function automatic int find_sync(input int id);
    for (int i = 0; i < STIM_WORDS; i++)
      if (stim[i][63:58] == DIR_SYNC && int'(stim[i][31:0]) == id) return i;
    fail($sformatf("no sync point %0d in the stimulus", id));
    return 0;
  endfunction

  task automatic wait_tiler_accepted(input longint count);
    int waited;
    waited = 0;
    while (tiler_accepted < count && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    if (tiler_accepted < count) fail($sformatf("tiler stuck at %0d words", tiler_accepted));
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Bench state that a core reset discards, as the renderer and the
  // fabric lose their transfers with the design.
  function automatic void drop_core_state();
    epoch++;
    render_queue.delete();
    tile_jobs.delete();
    held_jobs.delete();
    held_lists = 0;
    delivered.delete();
    chunks.delete();
    live.delete();
    memory.delete();
    held_units  = 0;
    held_chunks = 0;
    aw_count = 0;
    w_count  = 0;
    b_count  = 0;
    tiler_skip = 1;
  endfunction

  task automatic assert_core_reset_between_edges(input bit all_valid);
    @(posedge clk);
    #(clk_period * 0.37);
    force_core = all_valid;
    rst_n      = 1'b0;
    drop_core_state();
    #(clk_period * 0.05);
    check_core_outputs_idle("just after rst_n is asserted between edges");
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    force_core = 1'b0;
    #(DRIVE_DELAY + clk_period * 0.1);
    rst_n = 1'b1;
    render_pass = tiler_pass;
  endtask

  task automatic bring_up();
    logic [31:0] value;
    snapshot_t   second;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    tiler_valid_drive    = 1'b0;
    tiler_data_drive     = 64'd0;
    head_req_valid_drive = 1'b0;
    head_req_bin_drive   = 9'd0;
    psel_drive    = 1'b0;
    penable_drive = 1'b0;
    pwrite_drive  = 1'b0;
    paddr_drive   = 12'd0;
    pwdata_drive  = 32'd0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 8'd0;
    repeat (3) @(posedge apb_pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;

    apb_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID register reads %h", value));
    check_register_resets("after the first APB reset");
    wait_cycles(1500);
    snapshot(second);
    if (second.status[0] != 1'b1 || second.status[2] != 1'b0 || second.status[3] != 1'b1)
      fail($sformatf("STATUS %h before the first commit: init done, not running and no chunk held expected",
                     second.status));
    commit(CTRL_ENABLE);
    wait_cycles(1500);
    snapshot(baseline);
    if (baseline.status[2:0] != 3'b101)
      fail($sformatf("STATUS %h after bring-up: init done, no core reset seen and running expected", baseline.status));
    if (baseline.errors != 0) fail($sformatf("ERRORS %h after bring-up", baseline.errors));
    if (baseline.free_units > UNITS || baseline.free_descs > DESCRIPTORS || baseline.free_units < UNITS - 1024 ||
        baseline.free_descs < DESCRIPTORS - 128)
      fail($sformatf("USAGE after bring-up: %0d free units, %0d free descriptors",
                     baseline.free_units, baseline.free_descs));
    wait_cycles(300);
    snapshot(second);
    if (second.free_units != baseline.free_units || second.free_descs != baseline.free_descs)
      fail("USAGE moves while the block is idle");
    $display("baseline: %0d free units, %0d free descriptors", baseline.free_units, baseline.free_descs);
  endtask

  // Pool use must come back to the idle level once every list is freed
  task automatic check_pool_returned(input string where);
    snapshot_t now;
    snapshot(now);
    if (now.status[4:3] != 2'b01)
      fail($sformatf("%s: STATUS %h, no chunk held and no end of pass pending expected", where, now.status));
    if (now.free_units != baseline.free_units || now.free_descs != baseline.free_descs)
      fail($sformatf("%s: %0d free units and %0d free descriptors, %0d and %0d when idle",
                     where, now.free_units, now.free_descs, baseline.free_units, baseline.free_descs));
  endtask

  task automatic check_errors(input logic [31:0] expected_errors, input string where);
    snapshot_t now;
    snapshot(now);
    if (now.errors[4:0] != expected_errors[4:0])
      fail($sformatf("%s: ERRORS %h, %h expected", where, now.errors, expected_errors));
  endtask

  task automatic clear_errors();
    commit(CTRL_CLEAR);
    commit(CTRL_ENABLE);
  endtask

  // ------------------------------------------------------------------
  // Run: sustained workload
  // ------------------------------------------------------------------

  task automatic run_workload();
    real       appends_per_cycle;
    real       lines_per_cycle;
    real       cycles_per_box;
    longint    window;
    snapshot_t now;
    head_rsp_t response;
    bit        aborted;

    b_delay_max = 3;
    fork tiler_run(); join_none

    wait_notices(expected_passes - 1);
    hold_completes = 1;
    wait_notices(expected_passes);
    while (tiler_done == 0) @(posedge clk);
    quiet();

    // Pool use of the held last pass
    snapshot(now);
    if (int'(now.free_units) != int'(baseline.free_units) - held_units ||
        int'(now.free_descs) != int'(baseline.free_descs) - held_chunks)
      fail($sformatf("pool use with the last pass held: %0d free units and %0d free descriptors, %0d and %0d expected",
                     now.free_units, now.free_descs, int'(baseline.free_units) - held_units,
                     int'(baseline.free_descs) - held_chunks));
    $display("last pass holds %0d units in %0d chunks", held_units, held_chunks);
    if (now.status[3] != 1'b0) fail($sformatf("STATUS %h shows no chunk held while the last pass is held", now.status));

    // Head fetch latency without contention
    $display("head fetch latency in the last sweep: at most %0d cycles", sweep_latency_max[expected_passes - 1]);
    if (sweep_latency_max[expected_passes - 1] > 5)
      fail($sformatf("head fetch took %0d cycles without contention", sweep_latency_max[expected_passes - 1]));

    // One fetch per bin and pass
    head_fetch(9'd0, response, aborted);
    if (response.status != HEAD_NONE)
      fail($sformatf("second fetch of bin 0 in one pass returned status %0d", response.status));

    hold_completes = 0;
    release_held_completes();
    quiet();
    check_pool_returned("after the workload");

    // Throughput over the window at peak
    window            = mark_cycle[2] - mark_cycle[1];
    appends_per_cycle = real'(mark_appends[2] - mark_appends[1]) / real'(window);
    lines_per_cycle   = real'(mark_lines[2] - mark_lines[1]) / real'(window);
    $display("peak window: %0d cycles, %0d appends, %0d lines", window,
             mark_appends[2] - mark_appends[1], mark_lines[2] - mark_lines[1]);
    $display("FIGURE appends_per_cycle %0.3f", appends_per_cycle);
    $display("FIGURE lines_per_cycle %0.3f", lines_per_cycle);
    if (appends_per_cycle < 1.8) fail($sformatf("%0.3f appends a cycle, below 1.8", appends_per_cycle));
    if (lines_per_cycle < 0.45) fail($sformatf("%0.3f lines a cycle, below 0.45", lines_per_cycle));

    // Two-by-two boxes at odd origins
    cycles_per_box = real'(mark_cycle[4] - mark_cycle[3]) / real'(mark_accepted[4] - mark_accepted[3]);
    $display("odd-origin 2x2 boxes: %0d in %0d cycles, %0.3f cycles each",
             mark_accepted[4] - mark_accepted[3], mark_cycle[4] - mark_cycle[3], cycles_per_box);
    if (cycles_per_box > 1.5)
      fail($sformatf("a 2x2-bin box at an odd origin holds the tiler for %0.3f cycles", cycles_per_box));
  endtask

  // ------------------------------------------------------------------
  // Run: core reset alone
  // ------------------------------------------------------------------

  task automatic run_core_reset();
    snapshot_t   now;
    head_rsp_t   response;
    bit          aborted;
    tile_job_t   stale;
    logic [13:0] old_handle;
    logic [3:0]  old_tile;
    longint      accepted_before;
    bit          found;

    aw_ready_percent = 70;
    w_ready_percent  = 70;
    b_delay_max      = 8;
    hold_completes   = 1;
    fork tiler_run(); join_none

    wait_notices(1);
    wait_tiler_accepted(tiler_accepted + 12);

    // A held list of the first pass gives a handle from before the reset
    found = 0;
    foreach (held_jobs[i]) begin
      if (!found) begin
        old_handle = held_jobs[i].handle;
        old_tile   = held_jobs[i].tile;
        found      = 1;
      end
    end
    if (!found) fail("no list of the first pass to take a handle from");
    hold_completes = 0;

    assert_core_reset_between_edges(1'b0);
    stale.release_cycle = 0;
    stale.handle  = old_handle;
    stale.tile    = old_tile;
    stale.list_id = 0;
    stale.last    = 0;
    tile_jobs.push_back(stale);
    fork
      begin
        head_rsp_t first_response;
        bit        first_aborted;
        head_fetch(9'd77, first_response, first_aborted);
        if (first_aborted || first_response.status != HEAD_NONE)
          fail($sformatf("head fetch after the core reset returned status %0d", first_response.status));
      end
    join_none
    wait_cycles(10);
    release_core_reset();
    accepted_before = tiler_accepted;

    // Disabled until the next commit
    wait_cycles(1500);
    if (tiler_accepted != accepted_before) fail("tiler word accepted before the commit that follows a core reset");
    snapshot(now);
    if (now.status[2:0] != 3'b011)
      fail($sformatf("STATUS %h after a core reset alone: init done, core reset seen, not running expected", now.status));

    commit(CTRL_ENABLE);
    snapshot(now);
    if (now.status[2:0] != 3'b101)
      fail($sformatf("STATUS %h after the commit that follows a core reset", now.status));
    wait_renderer_idle();
    check_errors(32'h1 << ERR_TILE, "after a tile-complete with a handle from before the core reset");
    clear_errors();

    while (tiler_done == 0) @(posedge clk);
    wait_notices(expected_passes);
    quiet();
    check_errors(0, "after the passes that follow the core reset");
    check_pool_returned("after the core reset run");
  endtask

  // ------------------------------------------------------------------
  // Run: APB reset alone
  // ------------------------------------------------------------------

  task automatic apb_reset_mid_traffic(input string where);
    logic [31:0] value;
    logic        slave_error;
    longint      accepted_before;
    int          waits;
    snapshot_t   now;

    @(posedge apb_pclk);
    #(APB_PERIOD * 0.3);
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    #(APB_PERIOD * 0.6);
    apb_presetn = 1'b1;

    // Access in the first cycle after the release
    psel_drive    = 1'b1;
    penable_drive = 1'b0;
    pwrite_drive  = 1'b0;
    paddr_drive   = REG_ID;
    @(posedge apb_pclk);
    penable_drive = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 50);
    value       = apb_prdata;
    slave_error = apb_pslverr;
    psel_drive    = 1'b0;
    penable_drive = 1'b0;
    if (waits >= 50) fail($sformatf("%s: first APB access after the reset got no pready", where));
    else if (value != ID_VALUE || slave_error)
      fail($sformatf("%s: first APB access after the reset read %h, pslverr %0d", where, value, slave_error));
    check_register_resets(where);

    accepted_before = tiler_accepted;
    waits = 0;
    while (tiler_accepted == accepted_before && !tiler_done && waits < 20000) begin
      @(posedge clk);
      waits++;
    end
    if (tiler_accepted == accepted_before && !tiler_done)
      fail($sformatf("%s: tiler stopped after an APB reset alone", where));
    snapshot(now);
    if (now.status[2:0] != 3'b101)
      fail($sformatf("%s: STATUS %h after an APB reset alone", where, now.status));
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    logic        slave_error;
    snapshot_t   now;
    int          delays [5] = '{1, 2, 3, 4, 6};

    aw_ready_percent = 80;
    w_ready_percent  = 80;
    b_delay_max      = 6;
    fork tiler_run(); join_none

    // Odd, then even commit count
    wait_tiler_accepted(20);
    apb_reset_mid_traffic("after one commit");
    commit(CTRL_ENABLE);
    wait_tiler_accepted(tiler_accepted + 30);
    apb_reset_mid_traffic("after two commits");

    // Reset while a commit is in flight
    foreach (delays[i]) begin
      apb_write(REG_CTRL, CTRL_ENABLE);
      apb_write(REG_POOL_BASE, POOL_BASE);
      apb_write(REG_WATERMARK, 14000);
      apb_write(REG_DESC_RESERVE, RESERVE_RESET);
      apb_write(REG_COMMIT, 32'h1);
      repeat (delays[i]) @(posedge apb_pclk);
      #(APB_PERIOD * 0.45);
      apb_presetn = 1'b0;
      repeat (3) @(posedge apb_pclk);
      #(APB_PERIOD * 0.5);
      apb_presetn = 1'b1;
      wait_cycles(200);
      snapshot(now);
      if (now.status[2:0] != 3'b101)
        fail($sformatf("STATUS %h after an APB reset %0d cycles into a commit", now.status, delays[i]));
      commit(CTRL_ENABLE);
    end

    // A COMMIT write cut off by the reset in its access phase. Its request
    // reaches the core after the core has seen the reset, so it is ignored.
    apb_write(REG_CTRL, 32'd0);
    @(posedge apb_pclk);
    psel_drive    = 1'b1;
    penable_drive = 1'b0;
    pwrite_drive  = 1'b1;
    paddr_drive   = REG_COMMIT;
    pwdata_drive  = 32'h1;
    @(posedge apb_pclk);
    penable_drive = 1'b1;
    #(APB_PERIOD * 0.5);
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    psel_drive    = 1'b0;
    penable_drive = 1'b0;
    #(APB_PERIOD * 0.5);
    apb_presetn = 1'b1;
    wait_cycles(200);
    apb_read(REG_CTRL, value);
    if (value != 0) fail($sformatf("CTRL reads %h after an APB reset", value));
    snapshot(now);
    if (now.status[2:0] != 3'b101)
      fail($sformatf("STATUS %h after a COMMIT write cut off by an APB reset", now.status));
    commit(CTRL_ENABLE);

    // Pool base refused while running
    commit(CTRL_ENABLE, WATERMARK_RESET, RESERVE_RESET, OTHER_BASE);
    wait_cycles(50);
    check_errors(32'h1 << ERR_POOL_BASE, "pool base written while running");
    commit(CTRL_CLEAR);
    commit(CTRL_ENABLE);

    // Unmapped address
    apb_access(1'b0, REG_UNMAPPED, 32'd0, value, slave_error);
    if (!slave_error) fail("read of an unmapped address without pslverr");
    apb_access(1'b0, REG_ID, 32'd0, value, slave_error);
    if (slave_error || value != ID_VALUE) fail("ID read after an unmapped access");

    while (tiler_done == 0) @(posedge clk);
    wait_notices(expected_passes);
    quiet();
    check_errors(0, "after the APB reset run");
    check_pool_returned("after the APB reset run");
  endtask

  // ------------------------------------------------------------------
  // Run: resets between edges with every input valid
  // ------------------------------------------------------------------

  task automatic run_reset_edges();
    snapshot_t now;

    aw_ready_percent = 80;
    w_ready_percent  = 80;
    b_delay_max      = 6;
    fork tiler_run(); join_none

    // Core
    wait_tiler_accepted(8);
    assert_core_reset_between_edges(1'b1);
    repeat (8) @(posedge clk);
    release_core_reset();
    wait_cycles(600);
    commit(CTRL_ENABLE);
    release_sync(1);

    // APB
    wait_cycles(300);
    @(posedge apb_pclk);
    #(APB_PERIOD * 0.23);
    pwrite_drive = 1'b0;
    paddr_drive  = REG_ID;
    force_apb    = 1'b1;
    apb_presetn  = 1'b0;
    #(APB_PERIOD * 0.05);
    if (apb_pready) fail("apb_pready high just after apb_presetn is asserted between edges");
    repeat (4) @(posedge apb_pclk);
    #(APB_PERIOD * 0.5);
    force_apb   = 1'b0;
    #(APB_PERIOD * 0.1);
    apb_presetn = 1'b1;
    wait_cycles(100);
    snapshot(now);
    if (now.status[2:0] != 3'b101) fail($sformatf("STATUS %h after an APB reset alone", now.status));

    while (tiler_done == 0) @(posedge clk);
    wait_notices(expected_passes);
    quiet();
    check_pool_returned("after the reset-edge run");
  endtask

  // ------------------------------------------------------------------
  // Run: even full-screen load past descriptor exhaustion
  // ------------------------------------------------------------------

  task automatic run_descriptor_load();
    snapshot_t now;
    int        lowest;

    lowest = DESCRIPTORS;
    fork tiler_run(); join_none
    while (tiler_done == 0) begin
      snapshot(now);
      if (int'(now.free_descs) < lowest) lowest = int'(now.free_descs);
      if (verbose)
        $display("cycle %0d: %0d words taken, %0d free units, %0d free descriptors, %0d partial renders",
                 cycle, tiler_accepted, now.free_units, now.free_descs, prenders_total);
      wait_cycles(1000);
    end
    wait_notices(expected_passes);
    quiet();
    $display("descriptor load: %0d partial renders, fewest free descriptors seen %0d", prenders_total, lowest);
    if (prenders_total == 0) fail("no partial render under the even full-screen load");
    check_errors(0, "after the descriptor load");
    check_pool_returned("after the descriptor load");
  endtask

  // ------------------------------------------------------------------
  // Run: renderer slower than the tiler
  // ------------------------------------------------------------------

  task automatic run_slow_renderer();
    aw_ready_percent      = 85;
    w_ready_percent       = 85;
    b_delay_max           = 10;
    complete_delay        = 3000;
    partial_delay         = 200;
    prender_ready_percent = 50;
    tile_gap_percent      = 30;
    fork tiler_run(); join_none

    // Partial renders wait on the port across the end of the pass
    wait_sync(1);
    hold_prender  = 1;
    sync_released = 1;
    wait_cycles(2500);
    hold_prender = 0;

    while (tiler_done == 0) @(posedge clk);
    wait_notices(expected_passes);
    quiet();
    $display("slow renderer: %0d partial renders", prenders_total);
    if (prenders_total == 0) fail("no partial render with the renderer behind the tiler");
    check_errors(0, "after the slow renderer run");
    check_pool_returned("after the slow renderer run");
  endtask

  // ------------------------------------------------------------------
  // Run: end of pass under backpressure, and fetch order
  // ------------------------------------------------------------------

  localparam int EMPTY_BIN = 10 * 32 + 21;

  task automatic run_end_of_pass();
    head_rsp_t response;
    bit        aborted;

    // Held lists and the second pass's 511 lists must fit in the
    // descriptors with room above the reserve, or nothing is ever freed.
    hold_completes = 1;
    hold_limit     = 256;
    skip_fetch[pass_key(1, EMPTY_BIN)] = 1;
    fork tiler_run(); join_none

    // End of pass with the fabric slow and the tracker freeing held lists
    wait_sync(1);
    if (held_lists != hold_limit)
      fail($sformatf("%0d lists of the first pass held at the end of the second, %0d expected", held_lists, hold_limit));
    aw_ready_percent = 25;
    w_ready_percent  = 25;
    b_delay_max      = 40;
    check_drained    = 1;
    hold_completes   = 0;
    release_held_completes();
    sync_released    = 1;
    wait_notices(2);
    check_drained    = 0;
    aw_ready_percent = 90;
    w_ready_percent  = 90;
    b_delay_max      = 4;

    // The next pass waits for the bin that is still closed
    release_sync(2);
    wait_cycles(3000);
    if (notices_seen != 2)
      fail("end-of-pass notice of the third pass before its bin of the second pass was fetched");
    head_fetch(9'(EMPTY_BIN), response, aborted);
    check_head(1, 9'(EMPTY_BIN), response);
    if (response.status != HEAD_NO_CHUNK)
      fail($sformatf("late fetch of the empty bin returned status %0d", response.status));
    head_fetch(9'(EMPTY_BIN), response, aborted);
    if (response.status != HEAD_NONE)
      fail($sformatf("second fetch of a bin in one pass returned status %0d", response.status));

    parked_at_end_of_pass();

    while (tiler_done == 0) @(posedge clk);
    wait_notices(expected_passes);
    quiet();
    check_errors(0, "after the end-of-pass run");
    check_pool_returned("after the end-of-pass run");
  endtask

  localparam int PARKED_PASS  = 4;
  localparam int PARKED_BIN   = 15 * 32 + 27;

  // parked_at_end_of_pass: with a whole pass of lists held, bank 3 runs
  // out of descriptors in the bulk, and held lists go back one at a time
  // until its last bulk append is written. The last append of the pass then
  // parks with the end-of-pass command and the next pass behind it. Its bin
  // starts at entry 3, so its list writes a line as soon as it opens.
  task automatic parked_at_end_of_pass();
    snapshot_t now;
    int        tail;
    int        last_bulk;
    int        parked;
    int        releases;
    int        waited;
    int        notices_before;
    longint    taken;

    wait_sync(3);
    wait_notices(3);
    quiet(100);
    check_pool_returned("before parked_at_end_of_pass");
    commit(CTRL_ENABLE, WATERMARK_RESET, 0);
    fetch_burst    = 1;
    hold_completes = 1;
    hold_limit     = DESCRIPTORS;
    tail           = find_sync(4);
    last_bulk      = watch(single_bin_entry(tail - 1));
    parked         = watch(single_bin_entry(tail + 1));
    sync_released  = 3;

    // Bank 3 run out
    wait_notices(PARKED_PASS);
    taken = tiler_accepted;
    wait_tiler_accepted(taken + 1);
    release_until_written(last_bulk, "parked_at_end_of_pass", releases);
    wait_sync(4);
    wait_cycles(200);
    snapshot(now);
    if (now.free_descs != 0)
      fail($sformatf("parked_at_end_of_pass: %0d free descriptors ahead of the last append", now.free_descs));

    // Parked at the end of pass
    notices_before = notices_seen;
    sync_released  = 4;
    waited         = 0;
    while (tiler_pass <= PARKED_PASS && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (tiler_pass <= PARKED_PASS) fail("parked_at_end_of_pass: end-of-pass command not taken behind the parked append");
    wait_cycles(600);
    snapshot(now);
    if (watch_cycle[parked] >= 0)
      fail("parked_at_end_of_pass: the last append was written with no descriptor free");
    if (notices_seen != notices_before)
      fail("parked_at_end_of_pass: end-of-pass notice with the last append of the pass parked");
    if (now.status[4] != 1'b1)
      fail($sformatf("parked_at_end_of_pass: STATUS %h with the end of pass waiting, end of pass pending expected", now.status));

    // Renderer catches up
    hold_completes = 0;
    release_held_completes();
    commit(CTRL_ENABLE);
    wait_notices(PARKED_PASS + 1);
    if (watch_cycle[parked] < 0 || !notice_cycle.exists(PARKED_PASS) || watch_cycle[parked] > notice_cycle[PARKED_PASS])
      fail("parked_at_end_of_pass: the parked append was not written ahead of its pass's notice");
    else if (run_count[pass_key(PARKED_PASS, PARKED_BIN)] != 1)
      fail($sformatf("parked_at_end_of_pass: bin %0d holds %0d entries in its pass, the parked append alone expected",
                     PARKED_BIN, run_count[pass_key(PARKED_PASS, PARKED_BIN)]));
    else
      $display("parked_at_end_of_pass: %0d lists released one at a time, last append written %0d cycles ahead of the notice, in its pass's list of bin %0d",
               releases, notice_cycle[PARKED_PASS] - watch_cycle[parked], PARKED_BIN);
  endtask

  // ------------------------------------------------------------------
  // Run: restore flag over partial renders, from a fragmented pool
  // ------------------------------------------------------------------

  localparam int ONCE_BIN  = 3 * 32 + 5;
  localparam int TWICE_BIN = 6 * 32 + 10;

  task automatic run_restore();
    int used;
    claim_pool_image();
    used = UNITS - int'(baseline.free_units);
    commit(CTRL_ENABLE, used + 3);
    fork tiler_run(); join_none

    for (int step = 1; step <= 3; step++) begin
      wait_prenders(step);
      quiet(200);
      check_errors(0, $sformatf("after partial render %0d", step));
      release_sync(step);
    end

    while (tiler_done == 0) @(posedge clk);
    wait_notices(expected_passes);
    quiet();
    commit(CTRL_ENABLE);
    if (!prenders.exists(ONCE_BIN) || prenders[ONCE_BIN] != 1)
      fail("bin to be rendered once did not get exactly one partial render");
    if (!prenders.exists(TWICE_BIN) || prenders[TWICE_BIN] != 2)
      fail("bin to be rendered twice did not get exactly two partial renders");
    if (prenders_total != 3) fail($sformatf("%0d partial renders, 3 expected", prenders_total));
    check_errors(0, "after the restore run");
    check_pool_returned("after the restore run");
  endtask

  // ------------------------------------------------------------------
  // Run: watermark crossed before the previous pass is fetched
  // ------------------------------------------------------------------

  task automatic run_watermark();
    snapshot_t now;
    head_rsp_t response;
    bit        aborted;
    int        held_bins [4] = '{0, 1, 32, 33};
    int        used;

    foreach (held_bins[i]) skip_fetch[pass_key(0, held_bins[i])] = 1;
    fork tiler_run(); join_none

    wait_notices(1);
    quiet();
    snapshot(now);
    used = UNITS - int'(now.free_units);
    commit(CTRL_ENABLE, used + 6);
    release_sync(1);

    wait_prenders(1, 20000);
    foreach (held_bins[i]) begin
      head_fetch(9'(held_bins[i]), response, aborted);
      check_head(0, 9'(held_bins[i]), response);
      if (response.status != HEAD_LIST)
        fail($sformatf("held bin %0d of the first pass returned status %0d", held_bins[i], response.status));
    end
    commit(CTRL_ENABLE);
    release_sync(2);
    wait_notices(2);
    $display("watermark: %0d partial renders in the second pass", prenders_total);

    parked_below_watermark();
    overflow_reject_then_table();

    while (tiler_done == 0) @(posedge clk);
    wait_notices(expected_passes);
    quiet();
    check_errors(0, "after the watermark run");
    check_pool_returned("after the watermark run");
  endtask

  // A held list goes back only after the tiler has been held for a whole
  // gap, so that the descriptor it frees has reached the parked append and
  // none is left over when the watched entry is written.
  localparam int RELEASE_GAP = 80;

  task automatic release_until_written(input int watched, input string where, output int releases);
    int waited;
    releases = 0;
    waited   = 0;
    while (watch_cycle[watched] < 0 && waited < 80000) begin
      wait_cycles(RELEASE_GAP);
      waited += RELEASE_GAP;
      if (watch_cycle[watched] < 0 && cycle - tiler_accept_cycle >= RELEASE_GAP && tile_jobs.size() == 0) begin
        release_oldest_held_list();
        releases++;
      end
    end
    if (watch_cycle[watched] < 0) fail($sformatf("%s: last bulk append of bank 3 never written", where));
    if (releases == 0) fail($sformatf("%s: bank 3 never ran out of list starts in the bulk", where));
  endtask

  // Bins of the starved passes
  localparam int STARVED_PASS    = 3;
  localparam int STARVED_BINS [4] = '{4 * 32 + 20, 4 * 32 + 21, 5 * 32 + 20, 5 * 32 + 21};
  localparam int TABLE_PASS      = 4;
  localparam int TABLE_BIN       = 6 * 32 + 6;

  // parked_below_watermark: with a whole pass of lists held, the next pass
  // runs out of descriptors far below the watermark, with the reserve at
  // 0. Only the parked append raises the request, and it must hold it until
  // all four grown lists of the group are in flight. The lists of this pass
  // are held in turn for the next phase.
  task automatic parked_below_watermark();
    snapshot_t now;
    int        first;
    longint    accepted;
    longint    stall_cycle;
    longint    released;

    wait_sync(3);
    quiet(100);
    check_pool_returned("before parked_below_watermark");
    commit(CTRL_ENABLE, WATERMARK_RESET, 0);
    fetch_burst    = 1;
    hold_completes = 1;
    hold_limit     = DESCRIPTORS;
    first          = prenders_total;
    sync_released  = 3;

    // Nothing parked
    wait_sync(4);
    quiet(100);
    if (prenders_total != first)
      fail($sformatf("parked_below_watermark: %0d partial renders with nothing parked", prenders_total - first));
    sync_released = 4;

    // Append parked
    wait_tiler_stall(400);
    accepted    = tiler_accepted;
    stall_cycle = tiler_accept_cycle;
    wait_prenders(first + 4, 10000);
    wait_cycles(600);
    snapshot(now);
    if (tiler_accepted != accepted)
      fail("parked_below_watermark: tiler words taken while the partial renders were held");
    if (prenders_total != first + 4)
      fail($sformatf("parked_below_watermark: %0d partial renders, the four grown lists expected", prenders_total - first));
    foreach (STARVED_BINS[i])
      if (!prenders.exists(pass_key(STARVED_PASS, STARVED_BINS[i])) || prenders[pass_key(STARVED_PASS, STARVED_BINS[i])] != 1)
        fail($sformatf("parked_below_watermark: grown bin %0d was not flushed once", STARVED_BINS[i]));
    if (now.free_descs != 0)
      fail($sformatf("parked_below_watermark: %0d free descriptors with an append parked", now.free_descs));
    if (UNITS - int'(now.free_units) > WATERMARK_RESET)
      fail($sformatf("parked_below_watermark: %0d units in use, above the watermark", UNITS - int'(now.free_units)));

    // Renderer catches up
    released = cycle;
    release_held_completes();
    wait_tiler_accepted(accepted + 1);
    $display("parked_below_watermark: %0d units and %0d descriptors free, %0d partial renders, tiler held %0d cycles, until %0d cycles after the renderer caught up",
             now.free_units, now.free_descs, prenders_total - first, tiler_accept_cycle - stall_cycle, tiler_accept_cycle - released);
    wait_notices(STARVED_PASS + 1);
    quiet(100);
    commit(CTRL_ENABLE);
    check_errors(0, "after parked_below_watermark");
  endtask

  // overflow_reject_then_table: no descriptor free, an append parked in an
  // empty bin, and the only table bin with its earlier partial render in
  // flight, so nothing can be flushed. Partial renders of other bins are
  // rendered at once to leave a slot free for the refused flush. Once the
  // earlier render frees, the table bin must be flushed.
  task automatic overflow_reject_then_table();
    snapshot_t now;
    int        first;
    int        key;
    int        held_list;
    int        tail;
    int        last_bulk;
    int        tail_watch [4];
    int        releases;
    int        parked;
    int        waited;
    longint    released;

    // Earlier partial render, held
    wait_sync(5);
    quiet(100);
    key   = pass_key(TABLE_PASS, TABLE_BIN);
    first = prenders_total;
    snapshot(now);
    commit(CTRL_ENABLE, UNITS - int'(now.free_units) - 1, 0);
    wait_prenders(first + 1, 10000);
    commit(CTRL_ENABLE, WATERMARK_RESET, 0);
    wait_cycles(200);
    if (prenders_total != first + 1 || !prenders.exists(key)) begin
      fail($sformatf("overflow_reject_then_table: %0d partial renders, one of bin %0d expected", prenders_total - first, TABLE_BIN));
      return;
    end
    held_list        = partial_list[key];
    partial_hold_key = key;
    tail             = find_sync(6);
    last_bulk        = watch(single_bin_entry(tail - 1));
    foreach (tail_watch[i]) tail_watch[i] = watch(single_bin_entry(tail + 1 + i));
    sync_released    = 5;

    // Table bin grown again, bank 3 run out
    wait_tiler_accepted(tiler_accepted + 1);
    release_until_written(last_bulk, "overflow_reject_then_table", releases);
    wait_sync(6);
    quiet(100);
    snapshot(now);
    if (now.free_descs != 0)
      fail($sformatf("overflow_reject_then_table: %0d free descriptors after the bulk", now.free_descs));

    // Append parked in an empty bin
    commit(CTRL_ENABLE);
    first         = prenders_total;
    sync_released = 6;
    wait_cycles(600);
    parked = -1;
    foreach (tail_watch[i]) if (parked < 0 && watch_cycle[tail_watch[i]] < 0) parked = i;
    if (parked < 0)
      fail("overflow_reject_then_table: every append of the tail written with no descriptor free");
    if (prenders_total != first)
      fail($sformatf("overflow_reject_then_table: %0d partial renders with the table bin in flight and the parked bin empty",
                     prenders_total - first));

    // Earlier render freed
    release_held_list(held_list);
    released = cycle;
    waited   = 0;
    while (prenders[key] < 2 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (prenders[key] < 2)
      fail($sformatf("overflow_reject_then_table: bin %0d not flushed again after its earlier render freed", TABLE_BIN));
    else
      $display("overflow_reject_then_table: %0d lists released one at a time, tail append %0d parked, bin %0d flushed again %0d cycles after its earlier render was released",
               releases, parked, TABLE_BIN, cycle - released);

    // Binning goes on
    partial_hold_key = -1;
    hold_completes   = 0;
    release_held_completes();
    foreach (tail_watch[i]) begin
      waited = 0;
      while (watch_cycle[tail_watch[i]] < 0 && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (watch_cycle[tail_watch[i]] < 0)
        fail($sformatf("overflow_reject_then_table: tail append %0d never written", i));
    end
    sync_released = 7;
  endtask

  // ------------------------------------------------------------------
  // Run: stale and repeated tile-completes, command errors
  // ------------------------------------------------------------------

  task automatic send_stale(input logic [13:0] handle, input logic [3:0] tile);
    tile_job_t job;
    job.release_cycle = 0;
    job.handle  = handle;
    job.tile    = tile;
    job.list_id = 0;
    job.last    = 0;
    tile_jobs.push_back(job);
    wait_renderer_idle();
  endtask

  task automatic run_errors();
    snapshot_t   prior;
    snapshot_t   later;
    logic [13:0] old_handle;
    logic [13:0] new_handle;
    logic [3:0]  tile;
    bit          found;

    fork tiler_run(); join_none

    // Command and box errors, then a repeated tile-complete
    wait_notices(1);
    quiet();
    check_errors((32'h1 << ERR_COMMAND) | (32'h1 << ERR_BOX), "after a bad command and bad boxes");
    clear_errors();
    check_errors(0, "after clearing errors");
    if (!freed_any) fail("no list freed to repeat a tile-complete of");
    tile = 0;
    for (int t = 15; t >= 0; t--) if (last_freed_mask[t]) tile = 4'(t);
    send_stale(last_freed_handle, tile);
    quiet(100);
    snapshot(later);
    if (later.errors[ERR_TILE] != 1'b1) fail("repeated tile-complete did not set the error bit");
    if (later.free_units != baseline.free_units || later.free_descs != baseline.free_descs)
      fail("repeated tile-complete changed the pool use");
    clear_errors();

    // A handle whose descriptor has been reused
    hold_completes = 1;
    release_sync(1);
    while (tiler_done == 0) @(posedge clk);
    wait_notices(expected_passes);
    quiet();
    found = 0;
    foreach (held_jobs[i]) begin
      new_handle = held_jobs[i].handle;
      if (!found && freed_handle.exists(int'(new_handle[9:0])) &&
          freed_handle[int'(new_handle[9:0])] != new_handle) begin
        old_handle = freed_handle[int'(new_handle[9:0])];
        tile       = held_jobs[i].tile;
        found      = 1;
      end
    end
    if (!found) fail("no descriptor of the first pass was reused by a closed list of the second");
    else begin
      snapshot(prior);
      send_stale(old_handle, tile);
      quiet(100);
      snapshot(later);
      if (later.errors[ERR_TILE] != 1'b1) fail("tile-complete with a reused descriptor's old handle did not set the error bit");
      if (later.free_units != prior.free_units || later.free_descs != prior.free_descs)
        fail("tile-complete with an old handle changed the pool use");
      clear_errors();
    end
    hold_completes = 0;
    release_held_completes();
    quiet();
    check_errors(0, "after completing the lists of the second pass");
    check_pool_returned("after the error run");
  endtask

  // ------------------------------------------------------------------
  // Run: write queue and the frozen free path
  // ------------------------------------------------------------------

  localparam int FROZEN_BIN = 5 * 32 + 7;

  task automatic run_write_queue();
    snapshot_t   prior;
    snapshot_t   later;
    head_rsp_t   response;
    bit          aborted;
    longint      accepted_mid;
    longint      w_before;
    longint      aw_before;
    int          list_id;

    skip_fetch[pass_key(1, FROZEN_BIN)] = 1;
    fork tiler_run(); join_none

    // Data held back while addresses are taken
    wait_sync(1);
    hold_w        = 1;
    sync_released = 1;
    wait_cycles(2000);
    accepted_mid = tiler_accepted;
    aw_before    = aw_count;
    wait_cycles(1000);
    $display("write queue: %0d addresses taken ahead of their data", aw_count - w_count);
    if (tiler_accepted != accepted_mid) fail("tiler words still taken 2000 cycles into a hold of W");
    if (aw_count != aw_before) fail("AW handshakes still going 2000 cycles into a hold of W");
    hold_w = 0;

    // eco_early_fetch_free: the frozen free path returns the list's chunk
    // while its only line waits with neither AW nor W taken
    wait_sync(2);
    quiet();
    hold_aw       = 1;
    hold_w        = 1;
    aw_before     = aw_count;
    w_before      = w_count;
    sync_released = 2;
    wait_sync(3);
    wait_cycles(400);
    if (notices_seen != 1) fail("end-of-pass notice before the last line's write response");
    head_fetch(9'(FROZEN_BIN), response, aborted);
    if (response.status != HEAD_LIST)
      fail($sformatf("fetch of a closed bin before the notice returned status %0d", response.status));
    snapshot(prior);
    list_id = next_list_id++;
    schedule_completes(response.handle, response.mask, list_id);
    wait_cycles(100);
    wait_renderer_idle();
    wait_cycles(100);
    snapshot(later);
    if (w_count != w_before || aw_count != aw_before || !m_axi_wvalid || !m_axi_awvalid)
      fail("eco_early_fetch_free: the list's line left the write queue while AW and W were held");
    if (m_axi_awaddr[31:11] != response.addr[31:11])
      fail($sformatf("eco_early_fetch_free: queued line at %h is not in the fetched chunk at %h",
                     m_axi_awaddr, response.addr));
    if (int'(later.free_units) != int'(prior.free_units) + 1 || int'(later.free_descs) != int'(prior.free_descs) + 1)
      fail($sformatf("eco_early_fetch_free, frozen behaviour: %0d free units and %0d free descriptors after the last tile-complete, %0d and %0d before",
                     later.free_units, later.free_descs, prior.free_units, prior.free_descs));
    else
      $display("eco_early_fetch_free, frozen behaviour: the chunk of bin %0d returned to the pool with its line at %h still queued",
               FROZEN_BIN, m_axi_awaddr);
    hold_aw       = 0;
    hold_w        = 0;
    sync_released = 3;

    while (tiler_done == 0) @(posedge clk);
    wait_notices(expected_passes);
    quiet();
    check_errors(0, "after the write queue run");
    check_pool_returned("after the write queue run");
  endtask

  // ------------------------------------------------------------------
  // Run: long lists, ranked partial renders and a pool base change
  // ------------------------------------------------------------------

  localparam int RANKED_ROUNDS    = 2;
  localparam int RANKED_BINS [4]  = '{8 * 32 + 20, 8 * 32 + 21, 9 * 32 + 20, 9 * 32 + 21};
  localparam int SMALL_BIN        = 6 * 32 + 9;
  localparam int SINGLE_BINS [4]  = '{13 * 32 + 27, 12 * 32 + 27, 13 * 32 + 26, 12 * 32 + 26};

  // With the ranked lists gone, the table holds only two-chunk lists: the
  // small bin, whose index no other open bin shares, and the singles.
  task automatic flush_small_lists();
    snapshot_t now;
    int        first;
    int        single_renders;

    snapshot(now);
    first          = prenders_total;
    hold_completes = 1;
    commit(CTRL_ENABLE, UNITS - int'(now.free_units) - 1);
    wait_prenders(first + 4);
    wait_cycles(500);
    if (prenders_total != first + 4)
      fail($sformatf("small lists: %0d partial renders with four in flight", prenders_total - first));
    if (!prenders.exists(pass_key(1, SMALL_BIN)) || prenders[pass_key(1, SMALL_BIN)] != 1)
      fail($sformatf("small lists: bin %0d, in the table, was not flushed", SMALL_BIN));
    foreach (RANKED_BINS[i])
      if (prenders[pass_key(1, RANKED_BINS[i])] != RANKED_ROUNDS)
        fail($sformatf("small lists: bin %0d, with no open list, was flushed", RANKED_BINS[i]));
    single_renders = 0;
    foreach (SINGLE_BINS[i])
      if (prenders.exists(pass_key(1, SINGLE_BINS[i]))) single_renders += prenders[pass_key(1, SINGLE_BINS[i])];
    if (single_renders != 3)
      fail($sformatf("small lists: %0d partial renders of the singles, 3 expected", single_renders));
    commit(CTRL_ENABLE);
    hold_completes = 0;
    release_held_completes();
    quiet();
  endtask

  task automatic run_growth();
    snapshot_t now;
    int        used;
    int        first;

    fetch_burst = 1;
    fork tiler_run(); join_none

    // End-of-pass sweep with the data channel held, so every bank runs
    // out of line credits while it flushes
    wait_sync(1);
    wait_writes_done();
    hold_w        = 1;
    sync_released = 1;
    wait_cycles(1500);
    if (notices_seen != 0) fail("end-of-pass notice while W was held");
    hold_w = 0;

    // The table's four largest lists, one in each bank, are flushed and
    // held in flight, so nothing else may be picked
    for (int round = 0; round < RANKED_ROUNDS; round++) begin
      wait_sync(2 + round);
      quiet();
      snapshot(now);
      used           = UNITS - int'(now.free_units);
      first          = prenders_total;
      hold_completes = 1;
      commit(CTRL_ENABLE, used - 1);
      wait_prenders(first + 4);
      wait_cycles(500);
      if (prenders_total != first + 4)
        fail($sformatf("round %0d: %0d partial renders with four in flight", round, prenders_total - first));
      foreach (RANKED_BINS[i])
        if (!prenders.exists(pass_key(1, RANKED_BINS[i])) || prenders[pass_key(1, RANKED_BINS[i])] != round + 1)
          fail($sformatf("round %0d: bin %0d, one of the four largest lists, was not flushed", round, RANKED_BINS[i]));
      if (prenders.exists(pass_key(1, SMALL_BIN)))
        fail($sformatf("round %0d: bin %0d, smaller than the four largest lists, was flushed", round, SMALL_BIN));
      snapshot(now);
      if (now.status[3] != 1'b0)
        fail($sformatf("STATUS %h shows no chunk held with four partial renders in flight", now.status));
      commit(CTRL_ENABLE);
      hold_completes = 0;
      release_held_completes();
      quiet();
      if (round == RANKED_ROUNDS - 1) flush_small_lists();
      sync_released = 2 + round;
    end

    // A new pool base is taken once the block is disabled and idle
    wait_sync(2 + RANKED_ROUNDS);
    quiet();
    snapshot(now);
    if (now.status[4:2] != 3'b011)
      fail($sformatf("STATUS %h before the pool base change: idle and running expected", now.status));
    commit(32'd0);
    commit(CTRL_ENABLE, WATERMARK_RESET, RESERVE_RESET, OTHER_BASE);
    check_errors(0, "after a pool base change while idle");
    pool_base_active = OTHER_BASE;
    sync_released    = 2 + RANKED_ROUNDS;

    // Overflow flushes wait while the banks' appends have used up their
    // line credits behind the held data channel
    wait_sync(3 + RANKED_ROUNDS);
    quiet();
    first         = prenders_total;
    hold_w        = 1;
    sync_released = 3 + RANKED_ROUNDS;
    wait_cycles(300);
    snapshot(now);
    commit(CTRL_ENABLE, UNITS - int'(now.free_units) - 1, RESERVE_RESET, OTHER_BASE);
    wait_cycles(500);
    hold_w = 0;
    wait_prenders(first + 1);
    commit(CTRL_ENABLE, WATERMARK_RESET, RESERVE_RESET, OTHER_BASE);

    close_after_link();
    same_bin_gap_one();
    line_full_then_append();
    table_full_then_grown();

    while (tiler_done == 0) @(posedge clk);
    wait_notices(expected_passes);
    quiet();
    check_errors(0, "after the growth run");
    check_pool_returned("after the growth run");
  endtask

  localparam int LINK_SYNC    = 6;
  localparam int LINK_BIN     = 4 * 32 + 17;
  localparam int LINK_APPENDS = 256;

  // close_after_link: with the watermark at zero and no table bin, the
  // chunk switch of the link bin enters it in the table, and the first
  // flush the controller sends is of that bin. The partial render must
  // hold every append of both chunks.
  task automatic close_after_link();
    int first;
    int key;
    int last_line;

    wait_sync(LINK_SYNC);
    quiet(50);
    first = prenders_total;
    commit(CTRL_ENABLE, 0, RESERVE_RESET, OTHER_BASE);
    wait_cycles(200);
    if (prenders_total != first) fail("close_after_link: a flush with no bin in the table");
    phase_start();
    sync_released = LINK_SYNC;
    wait_prenders(first + 1);
    quiet(50);
    phase_capture = 0;
    commit(CTRL_ENABLE, WATERMARK_RESET, RESERVE_RESET, OTHER_BASE);
    key = pass_key(render_pass, LINK_BIN);
    if (prenders_total != first + 1 || !prenders.exists(key))
      fail($sformatf("close_after_link: %0d partial renders, one of bin %0d expected", prenders_total - first, LINK_BIN));
    else if (run_count[key] != LINK_APPENDS)
      fail($sformatf("close_after_link: partial render holds %0d entries, %0d appended over both chunks",
                     run_count[key], LINK_APPENDS));
    last_line = -1;
    foreach (phase_aw_addr[i]) if (phase_aw_addr[i][10:0] == 11'h7E0) last_line = i;
    if (last_line < 0 || last_line + 1 >= phase_aw.size())
      fail("close_after_link: no link line followed by a flush line");
    else
      $display("close_after_link: flush line %0d cycles after the link line, %0d entries in the partial render",
               phase_aw[last_line + 1] - phase_aw[last_line], run_count[key]);
  endtask

  // Two appends to one bin enter A0 two cycles apart with a head fetch of
  // the open bin between them. Trial 0 has no fetch and times the line.
  // A fetch that takes the A0 slot of any of the four appends makes the
  // line one cycle late; the last of those four offsets puts the fetch
  // between the last two appends.
  localparam int GAP_SYNC   = LINK_SYNC + 1;
  localparam int GAP_TRIALS = 13;
  localparam int GAP_BIN    = 4 * 32 + 1;
  localparam int LINE_SYNC  = GAP_SYNC + GAP_TRIALS;
  localparam int LINE_BIN   = 4 * 32 + 9;

  task automatic same_bin_gap_one();
    head_rsp_t   response;
    bit          aborted;
    int          first;
    int          line_delay [GAP_TRIALS];
    int          offset     [GAP_TRIALS];
    int          late;
    int          between;
    logic [255:0] line;

    late    = 0;
    between = -1;
    for (int trial = 0; trial < GAP_TRIALS; trial++) begin
      wait_sync(GAP_SYNC + trial);
      quiet(50);
      first = stim_index + 1;
      phase_start();
      sync_released = GAP_SYNC + trial;
      if (trial > 0) begin
        wait_cycles(trial - 1);
        head_fetch(9'(GAP_BIN), response, aborted);
        if (response.status != HEAD_NONE)
          fail($sformatf("same_bin_gap_one trial %0d: fetch of the open bin returned status %0d",
                         trial, response.status));
      end
      wait_tiler_accepted(tiler_accepted + 4 - phase_accepts.size());
      quiet(50);
      phase_capture = 0;
      if (phase_accepts.size() != 4 || phase_aw.size() != 1 || (trial > 0 && phase_fetches.size() != 1)) begin
        fail($sformatf("same_bin_gap_one trial %0d: %0d appends, %0d lines, %0d fetches",
                       trial, phase_accepts.size(), phase_aw.size(), phase_fetches.size()));
        continue;
      end
      if (phase_accepts[3] - phase_accepts[2] != 1)
        fail($sformatf("same_bin_gap_one trial %0d: last two appends taken %0d cycles apart",
                       trial, phase_accepts[3] - phase_accepts[2]));
      line_delay[trial] = int'(phase_aw[0] - phase_accepts[3]);
      offset[trial]     = trial > 0 ? int'(phase_fetches[0] - phase_accepts[2]) : 0;
      line = memory[longint'(phase_aw_addr[0][31:5])];
      for (int slot = 0; slot < 4; slot++)
        if (line[64 * slot +: 64] != whole_bin_entry(first + slot))
          fail($sformatf("same_bin_gap_one trial %0d: slot %0d holds %h, append %0d is %h", trial, slot,
                         line[64 * slot +: 64], slot, whole_bin_entry(first + slot)));
      if (trial > 0) begin
        $display("same_bin_gap_one trial %0d: fetch %0d cycles after the third append, line %0d cycles late",
                 trial, offset[trial], line_delay[trial] - line_delay[0]);
        if (line_delay[trial] == line_delay[0] + 1) begin
          late++;
          between = trial;
        end
      end
    end
    if (between < 0 || between == GAP_TRIALS - 1 || late != 4 || offset[between] - offset[between - 3] != 3)
      fail($sformatf("same_bin_gap_one: %0d trials with the line one cycle late, one for each of the four appends expected",
                     late));
    else
      $display("same_bin_gap_one: fetch %0d cycles after the third append enters A0 between the last two, which enter two cycles apart",
               offset[between]);
  endtask

  // An append fills slot 3 of a line and the next one follows a cycle later
  task automatic line_full_then_append();
    int          first;
    logic [255:0] line;
    logic [255:0] next;

    wait_sync(LINE_SYNC);
    quiet(50);
    first = stim_index + 1;
    phase_start();
    sync_released = LINE_SYNC;
    wait_tiler_accepted(tiler_accepted + 8);
    quiet(50);
    phase_capture = 0;
    if (phase_accepts.size() != 8 || phase_aw.size() != 2) begin
      fail($sformatf("line_full_then_append: %0d appends and %0d lines", phase_accepts.size(), phase_aw.size()));
      return;
    end
    $display("line_full_then_append: slot-3 append at cycle %0d, next append %0d cycle later",
             phase_accepts[3], phase_accepts[4] - phase_accepts[3]);
    if (phase_accepts[4] - phase_accepts[3] != 1 || phase_accepts[3] - phase_accepts[1] != 2)
      fail("line_full_then_append: the appends were not taken in consecutive cycles");
    if (phase_aw_addr[1] != phase_aw_addr[0] + 32)
      fail($sformatf("line_full_then_append: lines at %h and %h", phase_aw_addr[0], phase_aw_addr[1]));
    line = memory[longint'(phase_aw_addr[0][31:5])];
    next = memory[longint'(phase_aw_addr[1][31:5])];
    for (int slot = 0; slot < 4; slot++) begin
      if (line[64 * slot +: 64] != whole_bin_entry(first + slot))
        fail($sformatf("line_full_then_append: slot %0d of the full line holds %h, append %0d is %h",
                       slot, line[64 * slot +: 64], slot, whole_bin_entry(first + slot)));
      if (next[64 * slot +: 64] != whole_bin_entry(first + 4 + slot))
        fail($sformatf("line_full_then_append: slot %0d of the next line holds %h, append %0d is %h",
                       slot, next[64 * slot +: 64], 4 + slot, whole_bin_entry(first + 4 + slot)));
    end
    sync_released = LINE_SYNC + 1;
  endtask

  localparam int TABLE_SYNC     = LINE_SYNC + 2;
  localparam int TABLE_GROWN    = 12 * 32 + 24;
  localparam int TABLE_BINS [8] = '{13 * 32 + 25, TABLE_GROWN, 12 * 32 + 28, 12 * 32 + 29, 13 * 32 + 28,
                                    13 * 32 + 29, 12 * 32 + 26, 13 * 32 + 26};

  // table_full_then_grown: in the last pass, eight lists fill the
  // largest-bin table, and one of them has since grown into its third
  // chunk. With the watermark at zero the grown list, the largest, must be
  // among the four flushed first and held in flight. No bin has left the
  // table, so once those are freed the other four must be flushed as well.
  task automatic table_full_then_grown();
    int first;
    int flushed;
    int key;

    wait_sync(TABLE_SYNC);
    quiet(50);
    first          = prenders_total;
    hold_completes = 1;
    commit(CTRL_ENABLE, 0, RESERVE_RESET, OTHER_BASE);

    // Four held, the grown list among them
    wait_prenders(first + 4, 5000);
    wait_cycles(500);
    if (prenders_total != first + 4)
      fail($sformatf("table_full_then_grown: %0d partial renders with four in flight", prenders_total - first));
    key = pass_key(render_pass, TABLE_GROWN);
    if (!prenders.exists(key) || prenders[key] != 1)
      fail($sformatf("table_full_then_grown: bin %0d, the largest list, was not among the first four flushed",
                     TABLE_GROWN));

    // Held lists freed
    hold_completes = 0;
    release_held_completes();
    wait_prenders(first + 8, 5000);
    wait_cycles(500);
    flushed = 0;
    foreach (TABLE_BINS[i]) begin
      key = pass_key(render_pass, TABLE_BINS[i]);
      if (!prenders.exists(key) || prenders[key] != 1)
        fail($sformatf("table_full_then_grown: bin %0d, in the table, was not flushed once", TABLE_BINS[i]));
      else
        flushed++;
    end
    if (prenders_total != first + 8)
      fail($sformatf("table_full_then_grown: %0d partial renders, one for each of the eight table bins expected",
                     prenders_total - first));
    else if (flushed == 8)
      $display("table_full_then_grown: bin %0d among the first four flushed, all eight table bins flushed once",
               TABLE_GROWN);

    commit(CTRL_ENABLE, WATERMARK_RESET, RESERVE_RESET, OTHER_BASE);
    quiet(50);
    sync_released = TABLE_SYNC;
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    string stim_file;
    string expect_file;
    bit    has_end;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("show_bin=%d", show_bin));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    rng_state = rng_state ^ 32'(test_name.len() * 32'h9E37_79B1);

    stim_file   = {cases_dir, "/", test_name, ".stim.hex"};
    expect_file = {cases_dir, "/", test_name, ".expect.hex"};
    foreach (stim[i]) stim[i] = {DIR_END, 58'd0};
    foreach (expected[i]) expected[i] = 64'd0;
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);
    expected_passes = int'(expected[0]);
    has_end = 0;
    foreach (stim[i]) if (stim[i][63:58] == DIR_END && stim[i][57:0] == 0) has_end = 1;
    if (expected_passes < 1 || expected_passes > MAX_PASSES || !has_end || stim[0][63:58] == DIR_END) begin
      $display("ERROR cannot use %s and %s", stim_file, expect_file);
      $display("BENCH FAIL");
      $finish;
    end
    $display("run %s: %0d passes, clock period %0.4f ns", test_name, expected_passes, clk_period);

    bring_up();
    case (test_name)
      "workload":        run_workload();
      "core_reset":      run_core_reset();
      "apb_reset":       run_apb_reset();
      "reset_edges":     run_reset_edges();
      "descriptor_load": run_descriptor_load();
      "slow_renderer":   run_slow_renderer();
      "end_of_pass":     run_end_of_pass();
      "restore":         run_restore();
      "watermark":       run_watermark();
      "errors":          run_errors();
      "write_queue":     run_write_queue();
      "growth":          run_growth();
      default:           fail($sformatf("unknown run %s", test_name));
    endcase

    if (render_pass != expected_passes)
      fail($sformatf("%0d passes rendered, the model has %0d", render_pass, expected_passes));
    $display("run %s: %0d cycles, %0d tiler words, %0d lines, %0d partial renders, %0d errors",
             test_name, cycle, tiler_accepted, w_count, prenders_total, error_count);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
