// ------------------------------------------------------------------
// sakai_pbm_directed_tb.sv    Directed self-checking runs of Sakai-PBM
// ------------------------------------------------------------------

`timescale 1ns/1ps

module sakai_pbm_directed_tb;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam int          BINS            = 512;
  localparam int          QUEUE_LINES     = 16;
  localparam real         APB_PERIOD      = 10.0;
  localparam logic [31:0] POOL_BASE       = 32'h4000_0000;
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

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_CLEAR  = 32'h2;

  localparam logic [5:0] CMD_EOP = 6'h01;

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
  real         clk_period  = 1.0667;
  longint      cycle       = 0;
  int          error_count = 0;
  int          max_errors  = 20;
  int unsigned rng_state   = 32'h2545_F491;
  int          epoch       = 0;

  logic [31:0] pool_base_active = POOL_BASE;
  bit          verbose = 0;
  snapshot_t   baseline;

  // Input drivers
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
  logic         b_due = 1'b1;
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

  assign #(DRIVE_DELAY) tiler_valid          = tiler_valid_drive;
  assign #(DRIVE_DELAY) tiler_data           = tiler_data_drive;
  assign #(DRIVE_DELAY) rnd_head_req_valid   = head_req_valid_drive;
  assign #(DRIVE_DELAY) rnd_head_req_bin     = head_req_bin_drive;
  assign #(DRIVE_DELAY) rnd_head_rsp_ready   = head_rsp_ready_drive;
  assign #(DRIVE_DELAY) rnd_tile_done_valid  = tile_done_valid_drive;
  assign #(DRIVE_DELAY) rnd_tile_done_handle = tile_done_handle_drive;
  assign #(DRIVE_DELAY) rnd_tile_done_tile   = tile_done_tile_drive;
  assign #(DRIVE_DELAY) rnd_prender_ready    = prender_ready_drive;
  assign #(DRIVE_DELAY) m_axi_awready        = awready_drive;
  assign #(DRIVE_DELAY) m_axi_wready         = wready_drive;
  assign #(DRIVE_DELAY) m_axi_bvalid         = bvalid_drive & b_due;
  assign #(DRIVE_DELAY) apb_psel             = psel_drive;
  assign #(DRIVE_DELAY) apb_penable          = penable_drive;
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
      $display("- bench: %0d tile-completes queued, %0d renderer messages queued, %0d partial renders, %0d lines",
               tile_jobs.size(), render_queue.size(), directed_renders, w_count);
      $display("BENCH FAIL");
      $finish;
    end
    if (error_count > max_errors) begin
      $display("ERROR too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void extend_watchdog(input int budget);
    if (cycle + budget > watchdog_cycles) watchdog_cycles = cycle + budget;
  endfunction

  // ------------------------------------------------------------------
  // Common functions
  // ------------------------------------------------------------------

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  // Every draw comes from one sequence, shared by the slave, the renderer
  // and the phases. Each block draws even at 0 or 100 percent, as the
  // phases' seeds were chosen with those draws in the sequence.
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
  logic         awvalid_last     = 0;
  logic [31:0]  awaddr_last;
  logic         wvalid_last      = 0;
  logic [255:0] wdata_last;

  assign m_axi_bid   = 4'd0;
  assign m_axi_bresp = 2'd0;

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

      awready_drive <= chance(aw_ready_percent);
      wready_drive  <= chance(w_ready_percent);
      if (bvalid_drive && !m_axi_bready) bvalid_drive <= 1'b1;
      else bvalid_drive <= b_queue.size() > 0 && b_queue[0] <= cycle;
    end
  end

  // A B response waits at least b_delay_min cycles after its line's later
  // handshake. The lines are paired here from the ports, apart from the
  // slave's queues, so both blocks see the same head whichever runs first.
  int     b_delay_min = 0;
  longint b_paired [$];
  int     aw_unpaired = 0;
  int     w_unpaired  = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      b_paired.delete();
      aw_unpaired = 0;
      w_unpaired  = 0;
      b_due       = 1'b1;
    end else begin
      if (m_axi_awvalid && m_axi_awready) aw_unpaired++;
      if (m_axi_wvalid && m_axi_wready) w_unpaired++;
      while (aw_unpaired > 0 && w_unpaired > 0) begin
        b_paired.push_back(cycle);
        aw_unpaired--;
        w_unpaired--;
      end
      if (m_axi_bvalid && m_axi_bready && b_paired.size() > 0) void'(b_paired.pop_front());
      b_due = b_delay_min == 0 || (b_paired.size() > 0 && b_paired[0] + b_delay_min <= cycle);
    end
  end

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

  int          run_count [int];
  logic [63:0] run_hash  [int];
  int          live      [int];
  chunk_t      chunks    [$];
  int          next_list_id = 1;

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
    return 1;
  endfunction

  function automatic void release_list(input int list_id);
    for (int i = chunks.size() - 1; i >= 0; i--) begin
      if (chunks[i].list_id == list_id) begin
        for (int u = chunks[i].unit; u < chunks[i].unit + (1 << chunks[i].order); u++) live.delete(u);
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
  int        tile_gap_percent = 0;
  bit        tile_sender_busy = 0;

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
        if (job.last && job.list_id > 0) release_list(job.list_id);
      end
      tile_sender_busy = 0;
    end
  end

  // ------------------------------------------------------------------
  // Head fetch
  // ------------------------------------------------------------------

  bit head_busy = 0;

  task automatic head_fetch(input logic [8:0] bin, output head_rsp_t response, output bit aborted);
    int fetch_epoch;
    do @(posedge clk); while (head_busy);
    head_busy        = 1;
    fetch_epoch      = epoch;
    aborted          = 0;
    head_req_bin_drive   = bin;
    head_req_valid_drive = 1'b1;
    do @(posedge clk); while (rnd_head_req_ready !== 1'b1 && epoch == fetch_epoch);
    head_req_valid_drive = 1'b0;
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
    if (response.bin != bin)
      fail($sformatf("head response for bin %0d to a fetch of bin %0d", response.bin, bin));
    head_busy = 0;
  endtask

  // Requests go back to back while the first response is held, so the
  // request queue of the renderer interface fills.
  localparam int BURST_HOLD = 8;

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

  // ------------------------------------------------------------------
  // Renderer
  // ------------------------------------------------------------------

  render_msg_t render_queue [$];
  bit          renderer_busy         = 0;
  int          prender_ready_percent = 100;

  // Renderer messages are expected only inside a phase
  bit          directed = 0;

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
      end
      prender_ready_drive <= chance(prender_ready_percent);
    end
  end

  initial begin
    forever begin
      render_msg_t message;
      @(posedge clk);
      if (render_queue.size() == 0) continue;
      message = render_queue.pop_front();
      renderer_busy = 1;
      if (directed) directed_message(message);
      else fail($sformatf("%s of bin %0d with no pass open", message.kind ? "end-of-pass notice" : "partial render",
                          message.bin));
      renderer_busy = 0;
    end
  end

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

  task automatic quiet(input int settle = 400);
    wait_renderer_idle();
    wait_writes_done();
    wait_cycles(settle);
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
    chunks.delete();
    live.delete();
    memory.delete();
    aw_count = 0;
    w_count  = 0;
    b_count  = 0;
  endfunction

  task automatic assert_core_reset_between_edges();
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    drop_core_state();
    #(clk_period * 0.05);
    check_core_outputs_idle("just after rst_n is asserted between edges");
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    #(DRIVE_DELAY + clk_period * 0.1);
    rst_n = 1'b1;
  endtask

  task automatic bring_up();
    logic [31:0] value;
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
    wait_cycles(1500);
    commit(CTRL_ENABLE);
    wait_cycles(1500);
    snapshot(baseline);
    if (baseline.status[2:0] != 3'b101)
      fail($sformatf("STATUS %h after bring-up: init done, no core reset seen and running expected", baseline.status));
    if (baseline.errors != 0) fail($sformatf("ERRORS %h after bring-up", baseline.errors));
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

  // ------------------------------------------------------------------
  // Passes and lists
  // ------------------------------------------------------------------

  // The tiler words are the only reference, so the lists of each pass are
  // checked against the entries the words make.
  localparam int EARLY_WALK = 100;
  localparam int SWEEP_WAIT = 5000;

  int          directed_tiler_pass = 0;
  int          directed_notices    = 0;
  int          directed_renders    = 0;
  int          render_delay_max    = 0;
  longint      directed_notice_cycle [int];
  int          directed_partials [int];
  int          directed_count    [int];
  logic [63:0] directed_hash     [int];

  function automatic logic [63:0] primitive_word(input int xmin, input int xmax, input int ymin, input int ymax,
                                                 input logic [31:0] address);
    return {6'd0, 6'(ymax), 6'(ymin), 7'(xmax), 7'(xmin), address};
  endfunction

  function automatic logic [63:0] end_of_pass_word();
    return {CMD_EOP, 58'd0};
  endfunction

  // Bin at an index of a bank
  function automatic int bank_bin(input int bank, input int index);
    return bin_of((index % 16) * 2 + bank % 2, (index / 16) * 2 + bank / 2);
  endfunction

  // A random box inside one bin
  function automatic logic [63:0] bin_primitive(input int bin, input logic [31:0] address);
    int x [2];
    int y [2];
    foreach (x[i]) x[i] = 4 * (bin % 32) + int'(random_next() % 4);
    foreach (y[i]) y[i] = 4 * (bin / 32) + int'(random_next() % 4);
    return primitive_word(x[0] < x[1] ? x[0] : x[1], x[0] < x[1] ? x[1] : x[0],
                          y[0] < y[1] ? y[0] : y[1], y[0] < y[1] ? y[1] : y[0], address);
  endfunction

  // A random box of one to three bins across and one or two down, clear
  // of the bin given
  function automatic logic [63:0] random_primitive(input int avoid, input logic [31:0] address);
    int bx;
    int by;
    int xmin;
    int xmax;
    int ymin;
    int ymax;
    do begin
      bx   = int'(random_next() % 32);
      by   = int'(random_next() % 16);
      xmin = 4 * bx + int'(random_next() % 4);
      ymin = 4 * by + int'(random_next() % 4);
      xmax = 4 * (bx + int'(random_next() % 3)) + int'(random_next() % 4);
      ymax = 4 * (by + int'(random_next() % 2)) + int'(random_next() % 4);
      if (xmax > 127) xmax = 127;
      if (ymax > 63) ymax = 63;
      if (xmax < xmin) xmax = xmin;
      if (ymax < ymin) ymax = ymin;
    end while (xmin / 4 <= avoid % 32 && xmax / 4 >= avoid % 32 && ymin / 4 <= avoid / 32 && ymax / 4 >= avoid / 32);
    return primitive_word(xmin, xmax, ymin, ymax, address);
  endfunction

  // Expected entries of a word the link has taken
  function automatic void directed_expect(input logic [63:0] word);
    int          key;
    logic [15:0] mask;
    if (word[63:58] == CMD_EOP) begin
      directed_tiler_pass++;
      return;
    end
    if (box_appends(word) == 0) return;
    for (int by = int'(word[51:46]) / 4; by <= int'(word[57:52]) / 4; by++) begin
      for (int bx = int'(word[38:32]) / 4; bx <= int'(word[45:39]) / 4; bx++) begin
        mask = 16'd0;
        for (int ly = 0; ly < 4; ly++)
          for (int lx = 0; lx < 4; lx++)
            if (4 * bx + lx >= int'(word[38:32]) && 4 * bx + lx <= int'(word[45:39]) &&
                4 * by + ly >= int'(word[51:46]) && 4 * by + ly <= int'(word[57:52]))
              mask[4 * ly + lx] = 1'b1;
        key = pass_key(directed_tiler_pass, bin_of(bx, by));
        if (!directed_hash.exists(key)) begin
          directed_hash[key]  = FNV_OFFSET;
          directed_count[key] = 0;
        end
        directed_hash[key] = fnv_fold(directed_hash[key], {ENTRY_PRIM, 14'd0, mask, word[31:0]});
        directed_count[key]++;
      end
    end
  endfunction

  // Words offered back to back, each held until it is taken or until
  // limit cycles have passed
  task automatic directed_send(input logic [63:0] words [$], input int limit, output int taken);
    int waited;
    taken = 0;
    foreach (words[i]) begin
      tiler_data_drive  = words[i];
      tiler_valid_drive = 1'b1;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (!(tiler_ready === 1'b1 && tiler_valid) && waited < limit);
      if (!(tiler_ready === 1'b1 && tiler_valid)) break;
      directed_expect(words[i]);
      taken++;
    end
    tiler_valid_drive = 1'b0;
  endtask

  // Tile-completes of one list after a delay, in a random order and zero
  // to two cycles apart
  function automatic void directed_completes(input logic [13:0] handle, input logic [15:0] mask,
                                             input int list_id, input int delay);
    int     tiles [$];
    int     other;
    int     swap;
    longint due;
    for (int t = 0; t < 16; t++) if (mask[t]) tiles.push_back(t);
    for (int i = tiles.size() - 1; i > 0; i--) begin
      other        = int'(random_next() % (i + 1));
      swap         = tiles[i];
      tiles[i]     = tiles[other];
      tiles[other] = swap;
    end
    due = cycle + delay;
    foreach (tiles[i]) begin
      tile_job_t job;
      due += random_next() % 3;
      job.release_cycle = due;
      job.handle  = handle;
      job.tile    = 4'(tiles[i]);
      job.list_id = list_id;
      job.last    = (i == tiles.size() - 1);
      tile_jobs.push_back(job);
    end
  endfunction

  // A partial render belongs to the pass after the last notice
  function automatic void directed_partial(input render_msg_t message);
    int          key;
    int          partials;
    int          list_id;
    int          count;
    logic [15:0] mask;
    string       where;
    key      = pass_key(directed_notices, message.bin);
    partials = directed_partials.exists(key) ? directed_partials[key] : 0;
    where    = $sformatf("pass %0d partial render %0d of bin %0d", directed_notices, partials + 1, message.bin);
    if (message.save != 1'b1) fail($sformatf("%s: save is 0", where));
    if (message.restore != (partials > 0))
      fail($sformatf("%s: restore %0d after %0d partial renders", where, message.restore, partials));
    list_id = next_list_id++;
    if (walk_list(directed_notices, message.bin, message.addr, list_id, where, count, mask)) begin
      if (mask != message.mask) fail($sformatf("%s: mask %h, list holds %h", where, message.mask, mask));
      if (count == 0) fail($sformatf("%s: list holds no primitive", where));
    end
    directed_partials[key] = partials + 1;
    directed_renders++;
    directed_completes(message.handle, message.mask, list_id, int'(random_next() % (render_delay_max + 1)));
  endfunction

  function automatic void directed_message(input render_msg_t message);
    if (message.kind) begin
      directed_notice_cycle[directed_notices] = cycle;
      directed_notices++;
    end else begin
      directed_partial(message);
    end
  endfunction

  task automatic wait_directed_notices(input int count, input int limit, output bit arrived);
    int waited;
    waited = 0;
    while (directed_notices < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    arrived = directed_notices >= count;
  endtask

  // Final list of a bin in a pass. The primitives of its partial renders
  // and of this list together must be the pass's words in order.
  function automatic void directed_check(input int pass_index, input logic [8:0] bin, input head_rsp_t response,
                                         input string where);
    int          key;
    int          partials;
    int          list_id;
    int          count;
    int          got_count;
    int          want_count;
    logic [63:0] got_hash;
    logic [63:0] want_hash;
    logic [15:0] mask;
    key      = pass_key(pass_index, bin);
    partials = directed_partials.exists(key) ? directed_partials[key] : 0;
    where    = $sformatf("%s, pass %0d head of bin %0d", where, pass_index, bin);
    if (response.status != HEAD_LIST && response.status != HEAD_NO_CHUNK) begin
      fail($sformatf("%s: status %0d, a closed list expected", where, response.status));
      return;
    end
    if (response.restore != (partials > 0))
      fail($sformatf("%s: restore %0d after %0d partial renders", where, response.restore, partials));
    if (response.status == HEAD_LIST) begin
      list_id = next_list_id++;
      if (walk_list(pass_index, bin, response.addr, list_id, where, count, mask)) begin
        if (mask != response.mask) fail($sformatf("%s: mask %h, list holds %h", where, response.mask, mask));
        if (count == 0) fail($sformatf("%s: list with chunks holds no primitive", where));
      end
      directed_completes(response.handle, response.mask, list_id, 0);
    end else if (response.mask != 0) begin
      fail($sformatf("%s: list with no chunks has mask %h", where, response.mask));
    end
    got_count  = run_count.exists(key) ? run_count[key] : 0;
    got_hash   = run_hash.exists(key) ? run_hash[key] : FNV_OFFSET;
    want_count = directed_count.exists(key) ? directed_count[key] : 0;
    want_hash  = directed_hash.exists(key) ? directed_hash[key] : FNV_OFFSET;
    if (got_count != want_count || got_hash != want_hash)
      fail($sformatf("%s: %0d primitives with digest %h over %0d partial renders and this list, the tiler sent %0d with digest %h",
                     where, got_count, got_hash, partials, want_count, want_hash));
  endfunction

  // Bins fetched four at a time. A list fetched ahead of its notice may
  // still have its close line in the write queue, so it is walked later.
  task automatic directed_fetch(input int pass_index, input logic [8:0] bin_list [$], input bit early,
                                input string where);
    head_rsp_t  responses [$];
    head_rsp_t  batch_responses [$];
    logic [8:0] batch [$];
    bit         aborted;
    int         next;
    next = 0;
    while (next < bin_list.size()) begin
      batch.delete();
      while (batch.size() < 4 && next < bin_list.size()) batch.push_back(bin_list[next++]);
      head_fetch_burst(batch, batch_responses, aborted);
      if (aborted) begin
        fail($sformatf("%s: head fetch aborted", where));
        return;
      end
      foreach (batch_responses[i]) responses.push_back(batch_responses[i]);
    end
    if (early) wait_cycles(EARLY_WALK);
    foreach (bin_list[i]) directed_check(pass_index, bin_list[i], responses[i], where);
  endtask

  // Every bin of one bank ahead of its notice, each fetched again until
  // the bank's sweep has closed it
  task automatic directed_fetch_bank(input int pass_index, input int bank, input string where);
    head_rsp_t responses [$];
    head_rsp_t response;
    bit        aborted;
    int        waited;
    for (int index = 0; index < 128; index++) begin
      waited = 0;
      forever begin
        head_fetch(9'(bank_bin(bank, index)), response, aborted);
        if (aborted || response.status != HEAD_NONE || waited >= SWEEP_WAIT) break;
        wait_cycles(16);
        waited += 16;
      end
      responses.push_back(response);
    end
    wait_cycles(EARLY_WALK);
    foreach (responses[index]) directed_check(pass_index, 9'(bank_bin(bank, index)), responses[index], where);
  endtask

  // ------------------------------------------------------------------
  // Phase: descriptors run out with the table empty
  // ------------------------------------------------------------------

  localparam int FULL_SCREEN_WORDS = 339;
  localparam int FULL_SCREEN_STALL = 8000;

  // descriptors_out_table_empty: from a core reset and reset values, full-
  // screen primitives back to back run the descriptors out once every bin
  // has moved into its second chunk. Each flushed bin leaves the
  // largest-bin table, so the table empties while the lists that hold the
  // descriptors stay open outside it. Binning may wait only on partial
  // renders in flight, so every primitive must be taken.
  task automatic descriptors_out_table_empty();
    logic [63:0] words [$];
    logic [8:0]  bin_list [$];
    snapshot_t   now;
    int          taken;
    bit          arrived;
    longint      start;

    // The renderer's delays decide whether the table is empty when the
    // last descriptor goes. With this seed it is.
    start = cycle;
    extend_watchdog(120000);
    rng_state        = 32'hF1BB_CD88;
    b_delay_min      = 5;
    b_delay_max      = 25;
    render_delay_max = 400;
    directed         = 1;

    // Fresh core
    assert_core_reset_between_edges();
    wait_cycles(10);
    release_core_reset();
    pool_base_active = 32'd0;
    commit(CTRL_ENABLE, WATERMARK_RESET, RESERVE_RESET, 32'd0);

    // Full-screen load
    for (int i = 0; i < FULL_SCREEN_WORDS; i++) words.push_back(primitive_word(0, 127, 0, 63, 32'h0100_0000 + 32'(64 * i)));
    directed_send(words, FULL_SCREEN_STALL, taken);
    if (taken != FULL_SCREEN_WORDS) begin
      snapshot(now);
      fail($sformatf("descriptors_out_table_empty: %0d of %0d full-screen primitives taken, then the tiler link held %0d cycles after %0d partial renders, STATUS %h, %0d free descriptors",
                     taken, FULL_SCREEN_WORDS, FULL_SCREEN_STALL, directed_renders, now.status, now.free_descs));
      return;
    end
    if (directed_renders == 0) fail("descriptors_out_table_empty: no partial render under the full-screen load");

    // End of pass
    words.delete();
    words.push_back(end_of_pass_word());
    directed_send(words, FULL_SCREEN_STALL, taken);
    wait_directed_notices(directed_tiler_pass, 20000, arrived);
    if (taken != 1 || !arrived) begin
      fail($sformatf("descriptors_out_table_empty: end-of-pass command %0s, notice %0s",
                     taken == 1 ? "taken" : "not taken", arrived ? "sent" : "not sent"));
      return;
    end
    for (int bin = 0; bin < BINS; bin++) bin_list.push_back(9'(bin));
    directed_fetch(directed_tiler_pass - 1, bin_list, 0, "descriptors_out_table_empty");
    quiet();
    directed = 0;
    check_errors(0, "after descriptors_out_table_empty");
    check_pool_returned("after descriptors_out_table_empty");
    $display("descriptors_out_table_empty: %0d full-screen primitives taken with %0d partial renders, lists fetched and freed, %0d cycles",
             FULL_SCREEN_WORDS, directed_renders, cycle - start);
  endtask

  // ------------------------------------------------------------------
  // Phase: descriptors run out with bank 1 parked on an EMPTY bin
  // ------------------------------------------------------------------

  // Bank 1 holds lists in its first PARKED_BUILT bins, three chunks long in
  // the first PARKED_THREE of them, and its other bins stay EMPTY until the
  // last words of the pass. Lists in banks 0, 2 and 3 alone hold 784
  // descriptors, and a list start in each bin of bank 1 would not run the
  // rest out, so bank 1 carries lists of its own. With these counts the
  // lists take every free descriptor before the list starts.
  localparam int PARKED_BUILT        = 77;
  localparam int PARKED_THREE        = 45;

  // A bin enters its second chunk at append 256 less its start offset, its
  // third at 1,279 less it and its fourth at 5,374 less it, so these counts
  // reach each chunk from any offset.
  localparam int PARKED_TWO_ROUNDS   = 256;
  localparam int PARKED_THREE_ROUNDS = 1280;
  localparam int PARKED_FOUR_ROUNDS  = 5376;
  localparam int PARKED_STALL        = 8000;

  // Pairs of bins that grow into their fourth chunk, as bin x and y ranges
  localparam int FOUR_CHUNK_BOXES [4][4] = '{'{0, 1, 1, 1}, '{2, 2, 0, 1}, '{4, 5, 3, 3}, '{6, 6, 2, 3}};

  // A random box over a rectangle of bins that reaches into each of them
  function automatic logic [63:0] bins_primitive(input int bx0, input int bx1, input int by0, input int by1,
                                                 input logic [31:0] address);
    int x [2];
    int y [2];
    x[0] = 4 * bx0 + int'(random_next() % 4);
    x[1] = 4 * bx1 + int'(random_next() % 4);
    y[0] = 4 * by0 + int'(random_next() % 4);
    y[1] = 4 * by1 + int'(random_next() % 4);
    return primitive_word(x[0] < x[1] ? x[0] : x[1], x[0] < x[1] ? x[1] : x[0],
                          y[0] < y[1] ? y[0] : y[1], y[0] < y[1] ? y[1] : y[0], address);
  endfunction

  // descriptors_out_parked_on_empty: from a core reset, WATERMARK 0x7FFF
  // and no descriptor reserve, every bin of banks 0, 2 and 3 holds an OPEN
  // two-chunk list, eight of them four-chunk lists that fill the
  // largest-bin table, and bank 1 holds lists in most of its bins. One
  // primitive to each EMPTY bin of bank 1 and an end of pass then run the
  // descriptors out, first with the table full and then with it empty, so
  // bank 1 parks on an EMPTY bin whose flush is refused. The controller
  // must free descriptors from the OPEN lists outside the table, and every
  // word must be taken.
  task automatic descriptors_out_parked_on_empty();
    logic [63:0] words [$];
    logic [8:0]  bin_list [$];
    logic [31:0] address;
    snapshot_t   now;
    int          taken;
    int          full_pairs;
    int          rest;
    int          built_free;
    bit          arrived;
    longint      start;

    start = cycle;
    extend_watchdog(250000);
    rng_state        = 32'h5A17_C3E9;
    b_delay_min      = 5;
    b_delay_max      = 25;
    render_delay_max = 200;
    directed         = 1;
    address          = 32'h0200_0000;

    // Fresh core
    assert_core_reset_between_edges();
    wait_cycles(10);
    release_core_reset();
    pool_base_active = 32'd0;
    commit(CTRL_ENABLE, 32'h7FFF, 0, 32'd0);

    // Two-chunk lists
    full_pairs = PARKED_BUILT / 16;
    rest       = PARKED_BUILT % 16;
    for (int round = 0; round < PARKED_TWO_ROUNDS; round++) begin
      if (full_pairs > 0) begin
        words.push_back(bins_primitive(0, 31, 0, 2 * full_pairs - 1, address));
        address += 64;
      end
      if (rest > 0) begin
        words.push_back(bins_primitive(0, 2 * rest - 1, 2 * full_pairs, 2 * full_pairs + 1, address));
        address += 64;
      end
      for (int pair = full_pairs; pair < 8; pair++) begin
        words.push_back(bins_primitive(pair == full_pairs ? 2 * rest : 0, 31, 2 * pair + 1, 2 * pair + 1, address));
        address += 64;
      end
      for (int index = PARKED_BUILT; index < 128; index++) begin
        words.push_back(bin_primitive(bank_bin(0, index), address));
        address += 64;
      end
    end

    // Four-chunk lists, one pair at a time
    foreach (FOUR_CHUNK_BOXES[pair]) begin
      for (int round = PARKED_TWO_ROUNDS; round < PARKED_FOUR_ROUNDS; round++) begin
        words.push_back(bins_primitive(FOUR_CHUNK_BOXES[pair][0], FOUR_CHUNK_BOXES[pair][1],
                                       FOUR_CHUNK_BOXES[pair][2], FOUR_CHUNK_BOXES[pair][3], address));
        address += 64;
      end
    end

    // Three-chunk lists of bank 1
    for (int round = PARKED_TWO_ROUNDS; round < PARKED_THREE_ROUNDS; round++) begin
      for (int index = 0; index < PARKED_THREE; index++) begin
        words.push_back(bin_primitive(bank_bin(1, index), address));
        address += 64;
      end
    end

    directed_send(words, PARKED_STALL, taken);
    snapshot(now);
    built_free = int'(now.free_descs);
    $display("descriptors_out_parked_on_empty: lists built in %0d cycles with %0d partial renders, %0d free descriptors",
             cycle - start, directed_renders, built_free);
    if (taken != words.size()) begin
      fail($sformatf("descriptors_out_parked_on_empty: %0d of %0d words building the lists taken, then the tiler link held %0d cycles after %0d partial renders, STATUS %h, %0d free descriptors",
                     taken, words.size(), PARKED_STALL, directed_renders, now.status, now.free_descs));
      return;
    end

    // List starts in bank 1 and the end of pass
    words.delete();
    for (int index = PARKED_BUILT; index < 128; index++) begin
      words.push_back(bin_primitive(bank_bin(1, index), address));
      address += 64;
    end
    words.push_back(end_of_pass_word());
    directed_send(words, PARKED_STALL, taken);
    wait_directed_notices(directed_tiler_pass, 20000, arrived);
    if (taken != words.size() || !arrived) begin
      snapshot(now);
      fail($sformatf("descriptors_out_parked_on_empty: %0d of %0d list starts and end of pass taken, notice %0s, %0d partial renders, STATUS %h, %0d free descriptors",
                     taken, words.size(), arrived ? "sent" : "not sent", directed_renders, now.status, now.free_descs));
      return;
    end
    for (int bin = 0; bin < BINS; bin++) bin_list.push_back(9'(bin));
    directed_fetch(directed_tiler_pass - 1, bin_list, 0, "descriptors_out_parked_on_empty");
    quiet();
    directed = 0;
    check_errors(0, "after descriptors_out_parked_on_empty");
    check_pool_returned("after descriptors_out_parked_on_empty");
    $display("descriptors_out_parked_on_empty: %0d list starts and the end of pass taken from %0d free descriptors, %0d partial renders in all, lists fetched and freed, %0d cycles",
             128 - PARKED_BUILT, built_free, directed_renders, cycle - start);
  endtask

  // ------------------------------------------------------------------
  // Phase: descriptors out while flushes of the next pass hold slots
  // ------------------------------------------------------------------

  // A bin enters its second chunk at append 256 less its start offset and
  // its third at 1,279 less it, so the rows of banks 2 and 3 reach their
  // third chunk in the last rounds.
  localparam int SLOTS_TWO_ROUNDS   = 256;
  localparam int SLOTS_THREE_ROUNDS = 1024;
  localparam int SLOTS_BANK1_WORDS  = 400;
  localparam int SLOTS_STALL        = 8000;
  localparam int SLOTS_SWEEP_WAIT   = 10000;

  // The stall watchdog ends a run after 20,000 cycles with no transfer, so
  // (0, 0) is fetched 15,000 cycles after the last write rather than later.
  // The wait for notice 1 stays below it too, so that a hang ends on this
  // run's own message.
  localparam int SLOTS_LATE_FETCH   = 15000;
  localparam int SLOTS_NOTICE_WAIT  = 15000;

  function automatic int bin_bank(input int bin);
    return 2 * ((bin / 32) % 2) + bin % 2;
  endfunction

  // descriptors_out_next_pass_slots: from WATERMARK 0x7FFF and no
  // descriptor reserve, bin (0, 0) is left CLOSED after pass 0. Banks 0, 2
  // and 3 take every descriptor in pass 1. Bank 0's appends of pass 1 to
  // (0, 0), (0, 2) and (0, 4) wait at (0, 0), with the end of pass behind
  // them, while the other banks sweep. Bank 1 is fetched ahead of notice 1
  // and runs out in pass 2, so its flushes hold partial-render slots until
  // notice 1. Once (0, 0) is fetched, bank 0 parks with no descriptor free,
  // and the controller must flush bank 0's OPEN lists of pass 1 so that
  // bank 0 can sweep and notice 1 can follow.
  task automatic descriptors_out_next_pass_slots();
    logic [63:0] words [$];
    logic [8:0]  bin_list [$];
    logic [31:0] address;
    snapshot_t   now;
    snapshot_t   held;
    int          emptied [$];
    int          taken;
    int          starts;
    int          built_renders;
    int          held_renders;
    int          held_bank0;
    int          bank0_renders;
    int          key;
    bit          arrived;
    longint      start;
    longint      fetch_cycle;
    string       where;

    // The renderer starts a list's tile-completes at once and sends them 0
    // to 2 cycles apart, so a full mask takes 16 to 32 cycles rather than
    // at most 20. B responses come 1 to 8 cycles after a line's later
    // handshake, in AW order, so one can also wait behind an earlier one.
    start = cycle;
    extend_watchdog(400000);
    rng_state        = 32'h7D2E_46B1;
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    b_delay_min      = 0;
    b_delay_max      = 7;
    render_delay_max = 0;
    directed         = 1;
    address          = 32'h0600_0000;
    where            = "descriptors_out_next_pass_slots";

    commit(CTRL_ENABLE, 32'h7FFF, 0);

    // Pass 0, (0, 0) left CLOSED
    words.push_back(end_of_pass_word());
    directed_send(words, SLOTS_STALL, taken);
    wait_directed_notices(1, SLOTS_SWEEP_WAIT, arrived);
    if (taken != 1 || !arrived) begin
      fail($sformatf("%s: end-of-pass command of pass 0 %0s, notice 0 %0s", where, taken == 1 ? "taken" : "not taken",
                     arrived ? "sent" : "not sent"));
      return;
    end
    for (int bin = 1; bin < BINS; bin++) bin_list.push_back(9'(bin));
    directed_fetch(0, bin_list, 0, where);

    // Pass 1, rows and columns
    words.delete();
    for (int round = 0; round < SLOTS_TWO_ROUNDS; round++) begin
      for (int by = 1; by < 16; by += 2) begin
        words.push_back(bins_primitive(0, 31, by, by, address));
        address += 64;
      end
      for (int bx = 0; bx < 32; bx += 2) begin
        words.push_back(bins_primitive(bx, bx, bx == 0 ? 5 : 0, 15, address));
        address += 64;
      end
    end

    // Third chunks in banks 2 and 3
    for (int round = 0; round < SLOTS_THREE_ROUNDS; round++) begin
      for (int by = 1; by < 16; by += 2) begin
        words.push_back(bins_primitive(0, 31, by, by, address));
        address += 64;
      end
    end

    directed_send(words, SLOTS_STALL, taken);
    if (taken != words.size()) begin
      snapshot(now);
      fail($sformatf("%s: %0d of %0d words of pass 1 taken, then the tiler link held %0d cycles after %0d partial renders, STATUS %h, %0d free descriptors",
                     where, taken, words.size(), SLOTS_STALL, directed_renders, now.status, now.free_descs));
      return;
    end
    quiet();
    built_renders = directed_renders;
    if (built_renders == 0) fail($sformatf("%s: no partial render while pass 1 was built", where));

    // List starts in emptied bins of banks 2 and 3. A flushed bin is EMPTY
    // when its partial renders hold every append sent to it.
    for (int bin = 0; bin < BINS; bin++) begin
      key = pass_key(1, bin);
      if (bin_bank(bin) >= 2 && directed_partials.exists(key) && run_count[key] == directed_count[key])
        emptied.push_back(bin);
    end
    snapshot(now);
    starts = 0;
    while (now.free_descs != 0 && starts < emptied.size()) begin
      words.delete();
      words.push_back(bin_primitive(emptied[starts++], address));
      address += 64;
      directed_send(words, SLOTS_STALL, taken);
      if (taken != 1) begin
        fail($sformatf("%s: list start %0d not taken", where, starts));
        return;
      end
      wait_cycles(50);
      snapshot(now);
    end
    if (now.free_descs != 0 || directed_renders != built_renders) begin
      fail($sformatf("%s: %0d free descriptors and %0d partial renders after list starts in %0d of %0d emptied bins, 0 free and %0d renders expected",
                     where, now.free_descs, directed_renders, starts, emptied.size(), built_renders));
      return;
    end

    // Bank 0 held at (0, 0) ahead of the end of pass
    words.delete();
    for (int by = 0; by <= 4; by += 2) begin
      words.push_back(bin_primitive(bin_of(0, by), address));
      address += 64;
    end
    words.push_back(end_of_pass_word());
    directed_send(words, SLOTS_STALL, taken);
    if (taken != words.size()) begin
      fail($sformatf("%s: %0d of %0d words of bank 0 and the end of pass 1 taken", where, taken, words.size()));
      return;
    end

    // Bank 1 fetched ahead of notice 1
    directed_fetch_bank(1, 1, {where, ", ahead of notice 1"});

    // Pass 2 in bank 1
    words.delete();
    for (int i = 0; i < SLOTS_BANK1_WORDS; i++) begin
      words.push_back(bin_primitive(bin_of(1, 0), address));
      words.push_back(bin_primitive(bin_of(3, 0), address + 64));
      address += 128;
    end
    for (int bx = 5; bx < 16; bx += 2) begin
      words.push_back(bin_primitive(bin_of(bx, 0), address));
      address += 64;
    end
    directed_send(words, SLOTS_STALL, taken);
    if (taken != words.size()) begin
      snapshot(now);
      fail($sformatf("%s: %0d of %0d words of pass 2 taken, STATUS %h, %0d free descriptors", where, taken, words.size(),
                     now.status, now.free_descs));
      return;
    end

    // Late fetch of (0, 0)
    wait_writes_done();
    wait_cycles(SLOTS_LATE_FETCH);
    snapshot(held);
    held_renders = directed_renders;
    held_bank0   = 0;
    for (int index = 0; index < 128; index++) begin
      key = pass_key(1, bank_bin(0, index));
      if (directed_partials.exists(key)) held_bank0 += directed_partials[key];
    end
    if (directed_notices != 1) begin
      fail($sformatf("%s: %0d notices with (0, 0) unfetched, 1 expected", where, directed_notices));
      return;
    end
    bin_list.delete();
    bin_list.push_back(9'(bin_of(0, 0)));
    directed_fetch(0, bin_list, 0, where);
    fetch_cycle = cycle;

    // Notice 1
    wait_directed_notices(2, SLOTS_NOTICE_WAIT, arrived);
    if (!arrived) begin
      snapshot(now);
      fail($sformatf("%s: no notice 1 within %0d cycles of the fetch of (0, 0), %0d partial renders since, STATUS %h, %0d free descriptors",
                     where, SLOTS_NOTICE_WAIT, directed_renders - held_renders, now.status, now.free_descs));
      return;
    end

    // Pass-1 lists of banks 0, 2 and 3
    bin_list.delete();
    for (int bin = 0; bin < BINS; bin++) if (bin_bank(bin) != 1) bin_list.push_back(9'(bin));
    directed_fetch(1, bin_list, 0, where);

    // Pass 2 ends
    words.delete();
    words.push_back(end_of_pass_word());
    directed_send(words, SLOTS_STALL, taken);
    wait_directed_notices(3, SLOTS_SWEEP_WAIT, arrived);
    if (taken != 1 || !arrived) begin
      fail($sformatf("%s: end-of-pass command of pass 2 %0s, notice 2 %0s", where, taken == 1 ? "taken" : "not taken",
                     arrived ? "sent" : "not sent"));
      return;
    end
    bin_list.delete();
    for (int bin = 0; bin < BINS; bin++) bin_list.push_back(9'(bin));
    directed_fetch(2, bin_list, 0, where);

    // Flushes of each pass
    bank0_renders = 0;
    for (int index = 0; index < 128; index++) begin
      key = pass_key(1, bank_bin(0, index));
      if (directed_partials.exists(key)) bank0_renders += directed_partials[key];
      if (directed_partials.exists(pass_key(1, bank_bin(1, index))))
        fail($sformatf("%s: bin %0d of bank 1 partially rendered ahead of notice 1", where, bank_bin(1, index)));
    end
    if (bank0_renders == held_bank0)
      fail($sformatf("%s: no OPEN list of bank 0 flushed in pass 1 between the fetch of (0, 0) and notice 1", where));
    for (int bx = 1; bx <= 3; bx += 2)
      if (!directed_partials.exists(pass_key(2, bin_of(bx, 0))))
        fail($sformatf("%s: (%0d, 0) not partially rendered in pass 2", where, bx));

    quiet();
    directed = 0;
    check_errors(0, {"after ", where});
    check_pool_returned({"after ", where});
    $display("%s: %0d partial renders building pass 1, %0d list starts to 0 free descriptors, STATUS %h, %0d free descriptors and %0d partial renders at the fetch of (0, 0), notice 1 %0d cycles after it with %0d of bank 0's %0d flushes of pass 1 between, %0d cycles",
             where, built_renders, starts, held.status, held.free_descs, held_renders,
             directed_notice_cycle[1] - fetch_cycle, bank0_renders - held_bank0, bank0_renders, cycle - start);
  endtask

  // ------------------------------------------------------------------
  // Phase: descriptors out while three slots hold flushes of the next pass
  // ------------------------------------------------------------------

  localparam int SLOTS_HELD_EARLY_BINS = 4;
  localparam int SLOTS_HELD_ROUNDS     = 300;
  localparam int SLOTS_HELD_STARTS     = 32;
  localparam int SLOTS_HELD_HOLD       = 200;
  localparam int SLOTS_HELD_LATE_FETCH = 2000;

  // Bank 1 holds the link from its park until notice 1. The word it holds
  // waits through the late fetch and the wait for the notice, and gives up
  // before the stall watchdog would end the run.
  localparam int SLOTS_HELD_SEND_WAIT  = 18000;

  // Bins fetched ahead of their notice, each fetched again until its
  // bank's sweep has closed it
  task automatic directed_fetch_swept(input int pass_index, input logic [8:0] bin_list [$], input string where);
    head_rsp_t responses [$];
    head_rsp_t response;
    bit        aborted;
    int        waited;
    foreach (bin_list[i]) begin
      waited = 0;
      forever begin
        head_fetch(bin_list[i], response, aborted);
        if (aborted || response.status != HEAD_NONE || waited >= SWEEP_WAIT) break;
        wait_cycles(16);
        waited += 16;
      end
      responses.push_back(response);
    end
    wait_cycles(EARLY_WALK);
    foreach (bin_list[i]) directed_check(pass_index, bin_list[i], responses[i], where);
  endtask

  // descriptors_out_slots_held: pass 1 is built as in
  // descriptors_out_next_pass_slots, with bank 0 held at (0, 0) and the
  // other banks swept. Bank 1 and the first bins of row 1 are fetched ahead
  // of notice 1, so that pass 2 can open lists there. Two-chunk lists of
  // pass 2 in banks 1, 2 and 3 enter the largest-bin table, and list starts
  // in bank 1 then run the descriptors out, so bank 1 parks and holds the
  // link. The flushes of those lists wait for notice 1. At most three may
  // hold slots, because the fourth is needed for bank 0's OPEN lists of pass
  // 1 once (0, 0) is fetched and bank 0 parks with no descriptor free.
  task automatic descriptors_out_slots_held();
    logic [63:0] words [$];
    logic [8:0]  bin_list [$];
    logic [8:0]  early [$];
    logic [31:0] address;
    snapshot_t   now;
    snapshot_t   held;
    int          emptied [$];
    int          taken;
    int          starts;
    int          freed;
    int          held_for;
    int          held_notices;
    int          held_taken;
    int          pass2_words;
    int          built_renders;
    int          held_renders;
    int          held_bank0;
    int          bank0_renders;
    int          later_bins;
    int          key;
    bit          arrived;
    bit          sent;
    bit          stalled;
    longint      start;
    longint      fetch_cycle;
    string       where;

    start = cycle;
    extend_watchdog(400000);
    rng_state        = 32'h7D2E_46B1;
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    b_delay_min      = 0;
    b_delay_max      = 7;
    render_delay_max = 0;
    directed         = 1;
    address          = 32'h0700_0000;
    where            = "descriptors_out_slots_held";

    commit(CTRL_ENABLE, 32'h7FFF, 0);

    // Pass 0, (0, 0) left CLOSED
    words.push_back(end_of_pass_word());
    directed_send(words, SLOTS_STALL, taken);
    wait_directed_notices(1, SLOTS_SWEEP_WAIT, arrived);
    if (taken != 1 || !arrived) begin
      fail($sformatf("%s: end-of-pass command of pass 0 %0s, notice 0 %0s", where, taken == 1 ? "taken" : "not taken",
                     arrived ? "sent" : "not sent"));
      return;
    end
    for (int bin = 1; bin < BINS; bin++) bin_list.push_back(9'(bin));
    directed_fetch(0, bin_list, 0, where);

    // Pass 1, rows and columns
    words.delete();
    for (int round = 0; round < SLOTS_TWO_ROUNDS; round++) begin
      for (int by = 1; by < 16; by += 2) begin
        words.push_back(bins_primitive(0, 31, by, by, address));
        address += 64;
      end
      for (int bx = 0; bx < 32; bx += 2) begin
        words.push_back(bins_primitive(bx, bx, bx == 0 ? 5 : 0, 15, address));
        address += 64;
      end
    end

    // Third chunks in banks 2 and 3
    for (int round = 0; round < SLOTS_THREE_ROUNDS; round++) begin
      for (int by = 1; by < 16; by += 2) begin
        words.push_back(bins_primitive(0, 31, by, by, address));
        address += 64;
      end
    end

    directed_send(words, SLOTS_STALL, taken);
    if (taken != words.size()) begin
      snapshot(now);
      fail($sformatf("%s: %0d of %0d words of pass 1 taken, then the tiler link held %0d cycles after %0d partial renders, STATUS %h, %0d free descriptors",
                     where, taken, words.size(), SLOTS_STALL, directed_renders, now.status, now.free_descs));
      return;
    end
    quiet();
    built_renders = directed_renders;
    if (built_renders == 0) fail($sformatf("%s: no partial render while pass 1 was built", where));

    // List starts in emptied bins of banks 2 and 3
    for (int bin = 0; bin < BINS; bin++) begin
      key = pass_key(1, bin);
      if (bin_bank(bin) >= 2 && directed_partials.exists(key) && run_count[key] == directed_count[key])
        emptied.push_back(bin);
    end
    snapshot(now);
    starts = 0;
    while (now.free_descs != 0 && starts < emptied.size()) begin
      words.delete();
      words.push_back(bin_primitive(emptied[starts++], address));
      address += 64;
      directed_send(words, SLOTS_STALL, taken);
      if (taken != 1) begin
        fail($sformatf("%s: list start %0d not taken", where, starts));
        return;
      end
      wait_cycles(50);
      snapshot(now);
    end
    if (now.free_descs != 0 || directed_renders != built_renders) begin
      fail($sformatf("%s: %0d free descriptors and %0d partial renders after list starts in %0d of %0d emptied bins, 0 free and %0d renders expected",
                     where, now.free_descs, directed_renders, starts, emptied.size(), built_renders));
      return;
    end

    // Bank 0 held at (0, 0) ahead of the end of pass
    words.delete();
    for (int by = 0; by <= 4; by += 2) begin
      words.push_back(bin_primitive(bin_of(0, by), address));
      address += 64;
    end
    words.push_back(end_of_pass_word());
    directed_send(words, SLOTS_STALL, taken);
    if (taken != words.size()) begin
      fail($sformatf("%s: %0d of %0d words of bank 0 and the end of pass 1 taken", where, taken, words.size()));
      return;
    end

    // Bank 1 and the start of row 1 fetched ahead of notice 1
    directed_fetch_bank(1, 1, {where, ", ahead of notice 1"});
    for (int bx = 0; bx < SLOTS_HELD_EARLY_BINS; bx++) early.push_back(9'(bin_of(bx, 1)));
    directed_fetch_swept(1, early, {where, ", ahead of notice 1"});
    quiet();
    snapshot(now);
    freed = int'(now.free_descs);

    // Pass 2, two-chunk lists in banks 1, 2 and 3, then list starts in
    // bank 1 until it parks and holds the link
    words.delete();
    for (int round = 0; round < SLOTS_HELD_ROUNDS; round++) begin
      words.push_back(bins_primitive(0, SLOTS_HELD_EARLY_BINS - 1, 1, 1, address));
      words.push_back(bin_primitive(bin_of(1, 0), address + 64));
      words.push_back(bin_primitive(bin_of(3, 0), address + 128));
      address += 192;
    end
    for (int index = 2; index < 2 + SLOTS_HELD_STARTS; index++) begin
      words.push_back(bin_primitive(bank_bin(1, index), address));
      address += 64;
    end
    pass2_words = words.size();
    sent        = 0;
    stalled     = 0;
    arrived     = 0;

    // Words offered while the link is watched, (0, 0) fetched once it has
    // been held a while
    fork
      begin
        directed_send(words, SLOTS_HELD_SEND_WAIT, taken);
        sent = 1;
      end
      begin
        held_for   = 0;
        held_taken = 0;
        while (!sent && held_for < SLOTS_HELD_HOLD) begin
          @(posedge clk);
          if (tiler_valid === 1'b1 && tiler_ready === 1'b1) held_taken++;
          held_for = tiler_valid === 1'b1 && tiler_ready !== 1'b1 ? held_for + 1 : 0;
        end
        stalled = !sent;
        if (stalled) begin

          // Late fetch of (0, 0)
          wait_cycles(SLOTS_HELD_LATE_FETCH);
          snapshot(held);
          held_renders = directed_renders;
          held_bank0   = 0;
          for (int i = 0; i < 128; i++) begin
            key = pass_key(1, bank_bin(0, i));
            if (directed_partials.exists(key)) held_bank0 += directed_partials[key];
          end
          held_notices = directed_notices;
          bin_list.delete();
          bin_list.push_back(9'(bin_of(0, 0)));
          directed_fetch(0, bin_list, 0, where);
          fetch_cycle = cycle;

          // Notice 1
          wait_directed_notices(2, SLOTS_NOTICE_WAIT, arrived);
        end
      end
    join
    if (!stalled) begin
      fail($sformatf("%s: all %0d words of pass 2 taken, so bank 1 never parked with its queue full", where, words.size()));
      return;
    end
    if (held_notices != 1 || held.free_descs != 0) begin
      fail($sformatf("%s: %0d notices and %0d free descriptors with the link held and (0, 0) unfetched, 1 and 0 expected",
                     where, held_notices, held.free_descs));
      return;
    end
    if (!arrived) begin
      snapshot(now);
      fail($sformatf("%s: no notice 1 within %0d cycles of the fetch of (0, 0), %0d partial renders since, %0d of %0d words of pass 2 taken, STATUS %h, %0d free descriptors",
                     where, SLOTS_NOTICE_WAIT, directed_renders - held_renders, taken, words.size(), now.status,
                     now.free_descs));
      return;
    end
    if (taken != words.size()) begin
      fail($sformatf("%s: %0d of %0d words of pass 2 taken after notice 1", where, taken, words.size()));
      return;
    end

    // Pass-1 lists of banks 0, 2 and 3 not fetched yet
    bin_list.delete();
    for (int bin = 0; bin < BINS; bin++)
      if (bin_bank(bin) != 1 && !(bin / 32 == 1 && bin % 32 < SLOTS_HELD_EARLY_BINS)) bin_list.push_back(9'(bin));
    directed_fetch(1, bin_list, 0, where);

    // Pass 2 ends
    words.delete();
    words.push_back(end_of_pass_word());
    directed_send(words, SLOTS_STALL, taken);
    wait_directed_notices(3, SLOTS_SWEEP_WAIT, arrived);
    if (taken != 1 || !arrived) begin
      fail($sformatf("%s: end-of-pass command of pass 2 %0s, notice 2 %0s", where, taken == 1 ? "taken" : "not taken",
                     arrived ? "sent" : "not sent"));
      return;
    end
    bin_list.delete();
    for (int bin = 0; bin < BINS; bin++) bin_list.push_back(9'(bin));
    directed_fetch(2, bin_list, 0, where);

    // Flushes of each pass
    bank0_renders = 0;
    for (int i = 0; i < 128; i++) begin
      key = pass_key(1, bank_bin(0, i));
      if (directed_partials.exists(key)) bank0_renders += directed_partials[key];
      if (directed_partials.exists(pass_key(1, bank_bin(1, i))))
        fail($sformatf("%s: bin %0d of bank 1 partially rendered ahead of notice 1", where, bank_bin(1, i)));
    end
    if (bank0_renders == held_bank0)
      fail($sformatf("%s: no OPEN list of bank 0 flushed in pass 1 between the fetch of (0, 0) and notice 1", where));
    later_bins = 0;
    for (int bin = 0; bin < BINS; bin++)
      if (bin_bank(bin) != 0 && directed_partials.exists(pass_key(2, bin))) later_bins++;
    if (later_bins < 3) fail($sformatf("%s: %0d bins of banks 1, 2 and 3 partially rendered in pass 2, at least 3 expected", where, later_bins));

    quiet();
    directed = 0;
    check_errors(0, {"after ", where});
    check_pool_returned({"after ", where});
    $display("%s: %0d free descriptors after the fetches ahead of notice 1, link held with %0d of %0d words of pass 2 taken, STATUS %h, %0d free descriptors and %0d partial renders at the fetch of (0, 0), notice 1 %0d cycles after it with %0d of bank 0's %0d flushes of pass 1 between, %0d bins of banks 1 to 3 partially rendered in pass 2, %0d cycles",
             where, freed, held_taken, pass2_words, held.status, held.free_descs, held_renders,
             directed_notice_cycle[1] - fetch_cycle, bank0_renders - held_bank0, bank0_renders, later_bins, cycle - start);
  endtask

  // ------------------------------------------------------------------
  // Phase: descriptors out with ended banks waiting for pairs
  // ------------------------------------------------------------------

  localparam int ENDED_TWO_ROUNDS   = 256;
  localparam int ENDED_THREE_ROUNDS = 1024;
  localparam int ENDED_FOUR_ROUNDS  = 4096;
  localparam int ENDED_FREE_MOST    = 17;
  localparam int ENDED_LAST_COLUMN  = 27;
  localparam int ENDED_LAST_ROW     = 9;
  localparam int ENDED_STALL        = 8000;
  localparam int ENDED_SWEEP_WAIT   = 20000;

  // Bank 3 opens as many list starts as there are free descriptors, its
  // own two pairs and the tracker's eight prepared ones, then parks on the
  // next.
  localparam int ENDED_HELD_PAIRS   = 11;
  localparam int ENDED_SIDE_STARTS  = 3;

  // The stall watchdog ends a run after 20,000 cycles with no transfer, so
  // (0, 1) is fetched 15,000 cycles after the last write, and the wait for
  // notice 1 stays below the watchdog so that a hang ends on this run's
  // own message.
  localparam int ENDED_LATE_FETCH   = 15000;
  localparam int ENDED_NOTICE_WAIT  = 15000;

  // Append at which a list enters each chunk class when it starts at entry
  // 0 of its first chunk. Each later start entry brings the switches one
  // append earlier.
  localparam int CLASS_ENTRY_APPENDS [4] = '{1, 256, 1279, 5374};

  // Pass-2 lists that switch chunk class with no descriptor free, as bin x,
  // bin y and the class entered. (29, 10) is untouched, (29, 2) holds a
  // two-chunk list and (8, 12) a three-chunk list, outside the rows that
  // reach their fourth chunk.
  localparam int ENDED_SWITCHES [3][3] = '{'{29, 10, 1}, '{29, 2, 2}, '{8, 12, 3}};

  // descriptors_out_ended_banks_pairs: bin (0, 1) is left CLOSED after pass
  // 0, so bank 2's appends of pass 1 to (0, 1), (2, 1) and (4, 1) wait
  // while banks 0, 1 and 3 sweep pass 1 and are fetched. Pass 2 in those
  // banks then takes every descriptor, with list starts parked in bank 3.
  // Lists of banks 0 and 1 then switch into chunk classes 1, 2 and 3, so
  // the tracker's pairs of those classes go to refill the banks' pools and
  // none is prepared again. List starts then park in banks 0 and 1. Once
  // (0, 1) is fetched, bank 2 parks at (4, 1) with no descriptor free, and
  // the pairs that the flushes of its pass-1 lists free must reach it
  // rather than the banks of pass 2. Notice 1 must then follow, with every
  // list of passes 1 and 2 as the tiler sent it.
  task automatic descriptors_out_ended_banks_pairs();
    logic [63:0] words [$];
    logic [8:0]  bin_list [$];
    logic [31:0] address;
    snapshot_t   now;
    snapshot_t   loaded;
    snapshot_t   held;
    snapshot_t   switched;
    int          taken;
    int          four_rows;
    int          bank3_starts;
    int          switch_bin;
    int          switch_class;
    int          switch_append;
    int          appends;
    int          first;
    int          last;
    int          key;
    int          held_renders;
    int          pass1_renders;
    int          pass2_bins;
    bit          arrived;
    longint      start;
    longint      fetch_cycle;
    string       where;

    // Renderer and slave as in descriptors_out_next_pass_slots
    start = cycle;
    extend_watchdog(800000);
    rng_state        = 32'h3C6E_F372;
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    b_delay_min      = 0;
    b_delay_max      = 7;
    render_delay_max = 0;
    directed         = 1;
    address          = 32'h0800_0000;
    where            = "descriptors_out_ended_banks_pairs";

    commit(CTRL_ENABLE, 32'h7FFF, 0);

    // Pass 0, (0, 1) left CLOSED
    words.push_back(end_of_pass_word());
    directed_send(words, ENDED_STALL, taken);
    wait_directed_notices(1, SLOTS_SWEEP_WAIT, arrived);
    if (taken != 1 || !arrived) begin
      fail($sformatf("%s: end-of-pass command of pass 0 %0s, notice 0 %0s", where, taken == 1 ? "taken" : "not taken",
                     arrived ? "sent" : "not sent"));
      return;
    end
    for (int bin = 0; bin < BINS; bin++) if (bin != bin_of(0, 1)) bin_list.push_back(9'(bin));
    directed_fetch(0, bin_list, 0, where);

    // Pass 1, bank 2 held at (0, 1)
    words.delete();
    for (int bx = 0; bx <= 4; bx += 2) begin
      words.push_back(bin_primitive(bin_of(bx, 1), address));
      address += 64;
    end
    words.push_back(end_of_pass_word());
    directed_send(words, ENDED_STALL, taken);
    if (taken != words.size()) begin
      fail($sformatf("%s: %0d of %0d words of bank 2 and the end of pass 1 taken", where, taken, words.size()));
      return;
    end

    // Banks 0, 1 and 3 fetched ahead of notice 1
    for (int bank = 0; bank < 4; bank++)
      if (bank != 2) directed_fetch_bank(1, bank, {where, ", ahead of notice 1"});
    quiet();

    // Pass 2, two-chunk lists in banks 0, 1 and 3
    words.delete();
    for (int round = 0; round < ENDED_TWO_ROUNDS; round++) begin
      for (int by = 0; by < 16; by += 2) begin
        words.push_back(bins_primitive(0, ENDED_LAST_COLUMN, by, by, address));
        address += 64;
      end
      for (int bx = 1; bx < 32; bx += 2) begin
        words.push_back(bins_primitive(bx, bx, 0, ENDED_LAST_ROW, address));
        address += 64;
      end
    end

    // Third chunks along the even rows
    for (int by = 0; by < 16; by += 2) begin
      for (int round = 0; round < ENDED_THREE_ROUNDS; round++) begin
        words.push_back(bins_primitive(0, ENDED_LAST_COLUMN, by, by, address));
        address += 64;
      end
    end
    directed_send(words, ENDED_STALL, taken);
    if (taken != words.size()) begin
      snapshot(now);
      fail($sformatf("%s: %0d of %0d words of pass 2 taken, then the tiler link held %0d cycles after %0d partial renders, STATUS %h, %0d free descriptors",
                     where, taken, words.size(), ENDED_STALL, directed_renders, now.status, now.free_descs));
      return;
    end
    quiet();
    snapshot(now);

    // Fourth chunks, one even row at a time, until few descriptors are free
    four_rows = 0;
    while (now.free_descs > ENDED_FREE_MOST && four_rows < 8) begin
      words.delete();
      for (int round = 0; round < ENDED_FOUR_ROUNDS; round++) begin
        words.push_back(bins_primitive(0, ENDED_LAST_COLUMN, 2 * four_rows, 2 * four_rows, address));
        address += 64;
      end
      directed_send(words, ENDED_STALL, taken);
      if (taken != words.size()) begin
        snapshot(now);
        fail($sformatf("%s: %0d of %0d words of fourth chunks in row %0d taken, STATUS %h, %0d free descriptors",
                       where, taken, words.size(), 2 * four_rows, now.status, now.free_descs));
        return;
      end
      four_rows++;
      quiet();
      snapshot(now);
    end
    loaded = now;
    if (loaded.free_descs > ENDED_FREE_MOST || directed_renders != 0) begin
      fail($sformatf("%s: %0d free descriptors and %0d partial renders after fourth chunks in %0d rows, at most %0d and none expected",
                     where, loaded.free_descs, directed_renders, four_rows, ENDED_FREE_MOST));
      return;
    end

    // List starts in bank 3 until it parks
    bank3_starts = int'(loaded.free_descs) + ENDED_HELD_PAIRS;
    for (int i = 0; i < bank3_starts; i++) begin
      words.delete();
      words.push_back(bin_primitive(bank_bin(3, 128 - bank3_starts + i), address));
      address += 64;
      directed_send(words, ENDED_STALL, taken);
      if (taken != 1) begin
        fail($sformatf("%s: list start %0d of bank 3 not taken", where, i + 1));
        return;
      end
      wait_cycles(50);
    end

    // Chunk switches in banks 0 and 1
    foreach (ENDED_SWITCHES[i]) begin
      switch_bin    = bin_of(ENDED_SWITCHES[i][0], ENDED_SWITCHES[i][1]);
      switch_class  = ENDED_SWITCHES[i][2];
      switch_append = CLASS_ENTRY_APPENDS[switch_class] - start_offset(9'(switch_bin));
      key           = pass_key(2, switch_bin);
      appends       = directed_count.exists(key) ? directed_count[key] : 0;
      first         = switch_class == 1 ? 0 : CLASS_ENTRY_APPENDS[switch_class - 1] - start_offset(9'(switch_bin));
      last          = switch_class == 1 ? 0 : switch_append - 1;
      if (appends < first || appends > last) begin
        fail($sformatf("%s: bin %0d of bank %0d holds %0d appends of pass 2 ahead of its switch into class %0d, %0d to %0d expected",
                       where, switch_bin, bin_bank(switch_bin), appends, switch_class, first, last));
        return;
      end
      words.delete();
      for (int append = appends; append < switch_append; append++) begin
        words.push_back(bin_primitive(switch_bin, address));
        address += 64;
      end
      directed_send(words, ENDED_STALL, taken);
      if (taken != words.size()) begin
        snapshot(now);
        fail($sformatf("%s: %0d of %0d appends to bin %0d of bank %0d taken on its way into class %0d, STATUS %h, %0d free descriptors",
                       where, taken, words.size(), switch_bin, bin_bank(switch_bin), switch_class, now.status,
                       now.free_descs));
        return;
      end
    end

    // Descriptors still out
    wait_writes_done();
    snapshot(switched);
    $display("- %s: after the switches into classes 1 to 3, %0d free descriptors, %0d free units, STATUS %h, %0d partial renders",
             where, switched.free_descs, switched.free_units, switched.status, directed_renders);
    if (switched.free_descs != 0 || directed_renders != 0) begin
      fail($sformatf("%s: %0d free descriptors and %0d partial renders after the switches into classes 1 to 3, 0 and none expected",
                     where, switched.free_descs, directed_renders));
      return;
    end

    // List starts in banks 0 and 1, interleaved
    words.delete();
    for (int i = 0; i < ENDED_SIDE_STARTS; i++) begin
      words.push_back(bin_primitive(bank_bin(0, 16 * i + 15), address));
      words.push_back(bin_primitive(bank_bin(1, 16 * (5 + i) + 15), address + 64));
      address += 128;
    end
    directed_send(words, ENDED_STALL, taken);
    if (taken != words.size()) begin
      fail($sformatf("%s: %0d of %0d list starts of banks 0 and 1 taken", where, taken, words.size()));
      return;
    end

    // Stall reached
    wait_writes_done();
    wait_cycles(ENDED_LATE_FETCH);
    snapshot(held);
    held_renders = directed_renders;
    if (held.free_descs != 0 || directed_notices != 1 || held_renders != 0) begin
      fail($sformatf("%s: %0d free descriptors, %0d notices and %0d partial renders after %0d list starts in bank 3 and %0d in banks 0 and 1, 0, 1 and none expected",
                     where, held.free_descs, directed_notices, held_renders, bank3_starts, 2 * ENDED_SIDE_STARTS));
      return;
    end
    $display("%s: fourth chunks in %0d rows left %0d free descriptors, then %0d list starts in bank 3 and %0d in banks 0 and 1 left %0d, STATUS %h, %0d free units, %0d cycles",
             where, four_rows, loaded.free_descs, bank3_starts, 2 * ENDED_SIDE_STARTS, held.free_descs, held.status,
             held.free_units, cycle - start);

    // Late fetch of (0, 1)
    bin_list.delete();
    bin_list.push_back(9'(bin_of(0, 1)));
    directed_fetch(0, bin_list, 0, where);
    fetch_cycle = cycle;

    // Notice 1
    wait_directed_notices(2, ENDED_NOTICE_WAIT, arrived);
    if (!arrived) begin
      snapshot(now);
      fail($sformatf("%s: no notice 1 within %0d cycles of the fetch of (0, 1), %0d partial renders since, STATUS %h, %0d free descriptors, %0d free units",
                     where, ENDED_NOTICE_WAIT, directed_renders - held_renders, now.status, now.free_descs,
                     now.free_units));
      return;
    end
    pass1_renders = directed_renders - held_renders;

    // Pass-1 lists of bank 2
    bin_list.delete();
    for (int index = 0; index < 128; index++) bin_list.push_back(9'(bank_bin(2, index)));
    directed_fetch(1, bin_list, 0, where);

    // Pass 2 ends
    words.delete();
    words.push_back(end_of_pass_word());
    directed_send(words, ENDED_STALL, taken);
    wait_directed_notices(3, ENDED_SWEEP_WAIT, arrived);
    if (taken != 1 || !arrived) begin
      snapshot(now);
      fail($sformatf("%s: end-of-pass command of pass 2 %0s, notice 2 %0s, STATUS %h, %0d free descriptors", where,
                     taken == 1 ? "taken" : "not taken", arrived ? "sent" : "not sent", now.status, now.free_descs));
      return;
    end
    bin_list.delete();
    for (int bin = 0; bin < BINS; bin++) bin_list.push_back(9'(bin));
    directed_fetch(2, bin_list, 0, where);

    // Flushes of each pass
    pass2_bins = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      if (bin_bank(bin) != 2 && directed_partials.exists(pass_key(1, bin)))
        fail($sformatf("%s: bin %0d of bank %0d partially rendered in pass 1 after its sweep", where, bin, bin_bank(bin)));
      if (directed_partials.exists(pass_key(2, bin))) pass2_bins++;
    end
    if (pass2_bins == 0) fail($sformatf("%s: no bin partially rendered in pass 2 after notice 1", where));

    quiet();
    directed = 0;
    check_errors(0, {"after ", where});
    check_pool_returned({"after ", where});
    $display("%s: %0d free descriptors at the fetch of (0, 1), notice 1 %0d cycles after it with %0d partial renders of pass 1 between, %0d bins partially rendered in pass 2, lists fetched and freed, %0d cycles",
             where, held.free_descs, directed_notice_cycle[1] - fetch_cycle, pass1_renders, pass2_bins, cycle - start);
  endtask

  // ------------------------------------------------------------------
  // Phase: a parked bank refilled from its own flushes
  // ------------------------------------------------------------------

  localparam int REFILL_TWO_ROUNDS   = 256;
  localparam int REFILL_THREE_ROUNDS = 1024;
  localparam int REFILL_FOUR_ROUNDS  = 4096;
  localparam int REFILL_FREE_MOST    = 17;
  localparam int REFILL_LAST_COLUMN  = 27;
  localparam int REFILL_LAST_ROW     = 9;
  localparam int REFILL_STALL        = 8000;
  localparam int REFILL_SWEEP_WAIT   = 20000;

  // Bins of bank 2
  localparam int REFILL_HELD_BIN     = 1 * 32 + 0;
  localparam int REFILL_GROWN_BIN    = 1 * 32 + 2;
  localparam int REFILL_SINGLE_BIN   = 1 * 32 + 4;

  // Bank 3's list starts take every free descriptor, the tracker's eight
  // list-start pairs and one of bank 3's own two, so bank 3 does not park.
  localparam int REFILL_START_PAIRS  = 9;

  // As in descriptors_out_ended_banks_pairs, (0, 1) is fetched 15,000
  // cycles after the last write and the wait for notice 1 stays below the
  // stall watchdog, so that a hang ends on this run's own message.
  localparam int REFILL_LATE_FETCH   = 15000;
  localparam int REFILL_NOTICE_WAIT  = 15000;

  // Pass-1 lists of banks 0 and 1 that switch chunk class with no
  // descriptor free, as bin x, bin y and the class entered. (29, 10) is
  // untouched, (29, 2) holds a two-chunk list and (8, 12) a three-chunk
  // list, outside the rows that reach their fourth chunk.
  localparam int REFILL_SWITCHES [3][3] = '{'{29, 10, 1}, '{29, 2, 2}, '{8, 12, 3}};

  // descriptors_out_parked_refill: bin (0, 1) is left CLOSED after pass 0.
  // Pass 1 in banks 0, 1 and 3 takes every descriptor, with list starts in
  // bank 3 and then one chunk switch each into classes 1, 2 and 3 in banks
  // 0 and 1, so the tracker holds no pair. Bank 2 then grows (2, 1) into
  // class 3 and opens (4, 1) from its own pools, which leaves it one pair
  // short in each of classes 1 to 3 and with no list-start pair. Its append
  // to (0, 1) waits through the end of pass while the other banks sweep.
  // Once (0, 1) is fetched, bank 2 parks with no descriptor free. The five
  // descriptors that the flushes of (2, 1) and (4, 1) free must refill its
  // three pools and form its list-start pair, so that notice 1 follows with
  // every list of pass 1 as the tiler sent it.
  //
  // With row_swap set, bin rows 0 and 1, 2 and 3 and so on trade places,
  // so banks 0 and 2 and banks 1 and 3 trade roles and bank 0 parks at
  // (0, 0). Bit 1 of the row, and with it each bin's start offset, stays
  // the same, and the columns' rows 0 to 9 map onto themselves.
  task automatic descriptors_out_parked_refill(input bit row_swap);
    logic [63:0] words [$];
    logic [8:0]  bin_list [$];
    logic [31:0] address;
    snapshot_t   now;
    snapshot_t   loaded;
    snapshot_t   started;
    snapshot_t   switched;
    snapshot_t   held;
    int          taken;
    int          steps;
    int          row;
    int          column;
    int          rounds;
    int          list_starts;
    int          switch_bin;
    int          switch_class;
    int          switch_append;
    int          appends;
    int          first;
    int          last;
    int          key;
    int          held_renders;
    int          pass1_renders;
    int          held_row;
    int          held_bin;
    int          grown_bin;
    int          single_bin;
    int          parked_bank;
    int          start_bank;
    bit          arrived;
    longint      start;
    longint      fetch_cycle;
    string       where;

    // Bank roles
    held_row    = 1 ^ row_swap;
    held_bin    = REFILL_HELD_BIN ^ 32 * row_swap;
    grown_bin   = REFILL_GROWN_BIN ^ 32 * row_swap;
    single_bin  = REFILL_SINGLE_BIN ^ 32 * row_swap;
    parked_bank = 2 ^ 2 * row_swap;
    start_bank  = 3 ^ 2 * row_swap;

    // Renderer and slave as in descriptors_out_ended_banks_pairs
    start = cycle;
    extend_watchdog(800000);
    rng_state        = 32'h6A09_E667;
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    b_delay_min      = 0;
    b_delay_max      = 7;
    render_delay_max = 0;
    directed         = 1;
    address          = 32'h0A00_0000;
    where            = row_swap ? "descriptors_out_parked_refill_bank0" : "descriptors_out_parked_refill";

    commit(CTRL_ENABLE, 32'h7FFF, 0);

    // Pass 0, held bin left CLOSED
    words.push_back(end_of_pass_word());
    directed_send(words, REFILL_STALL, taken);
    wait_directed_notices(1, REFILL_SWEEP_WAIT, arrived);
    if (taken != 1 || !arrived) begin
      fail($sformatf("%s: end-of-pass command of pass 0 %0s, notice 0 %0s", where, taken == 1 ? "taken" : "not taken",
                     arrived ? "sent" : "not sent"));
      return;
    end
    for (int bin = 0; bin < BINS; bin++) if (bin != held_bin) bin_list.push_back(9'(bin));
    directed_fetch(0, bin_list, 0, where);
    quiet();

    // Pass 1, two-chunk lists outside the parked bank
    words.delete();
    for (int round = 0; round < REFILL_TWO_ROUNDS; round++) begin
      for (int by = row_swap; by < 16; by += 2) begin
        words.push_back(bins_primitive(0, REFILL_LAST_COLUMN, by, by, address));
        address += 64;
      end
      for (int bx = 1; bx < 32; bx += 2) begin
        words.push_back(bins_primitive(bx, bx, 0, REFILL_LAST_ROW, address));
        address += 64;
      end
    end
    directed_send(words, REFILL_STALL, taken);
    if (taken != words.size()) begin
      snapshot(now);
      fail($sformatf("%s: %0d of %0d words of two-chunk lists taken, then the tiler link held %0d cycles after %0d partial renders, STATUS %h, %0d free descriptors",
                     where, taken, words.size(), REFILL_STALL, directed_renders, now.status, now.free_descs));
      return;
    end
    quiet();
    snapshot(now);

    // Later chunks, one row or column at a time
    steps = 0;
    while (now.free_descs > REFILL_FREE_MOST && steps < 32) begin
      row    = steps < 16 ? 2 * (steps % 8) + row_swap : -1;
      column = steps < 16 ? -1 : 2 * (steps - 16) + 1;
      rounds = steps >= 8 && steps < 16 ? REFILL_FOUR_ROUNDS : REFILL_THREE_ROUNDS;
      words.delete();
      for (int round = 0; round < rounds; round++) begin
        if (row >= 0) words.push_back(bins_primitive(0, REFILL_LAST_COLUMN, row, row, address));
        else words.push_back(bins_primitive(column, column, 0, REFILL_LAST_ROW, address));
        address += 64;
      end
      directed_send(words, REFILL_STALL, taken);
      if (taken != words.size()) begin
        snapshot(now);
        fail($sformatf("%s: %0d of %0d words of %0d more rounds in %0s %0d taken, STATUS %h, %0d free descriptors",
                       where, taken, words.size(), rounds, row >= 0 ? "row" : "column", row >= 0 ? row : column,
                       now.status, now.free_descs));
        return;
      end
      steps++;
      quiet();
      snapshot(now);
    end
    loaded = now;
    if (loaded.free_descs > REFILL_FREE_MOST || directed_renders != 0) begin
      fail($sformatf("%s: %0d free descriptors and %0d partial renders after %0d rows and columns of later chunks, at most %0d and none expected",
                     where, loaded.free_descs, directed_renders, steps, REFILL_FREE_MOST));
      return;
    end

    // List starts in bins no word has reached
    list_starts = int'(loaded.free_descs) + REFILL_START_PAIRS;
    for (int i = 0; i < list_starts; i++) begin
      words.delete();
      words.push_back(bin_primitive(bank_bin(start_bank, 128 - list_starts + i), address));
      address += 64;
      directed_send(words, REFILL_STALL, taken);
      if (taken != 1) begin
        fail($sformatf("%s: list start %0d of bank %0d not taken", where, i + 1, start_bank));
        return;
      end
      wait_cycles(50);
    end
    wait_writes_done();
    snapshot(started);
    if (started.free_descs != 0 || directed_renders != 0) begin
      fail($sformatf("%s: %0d free descriptors and %0d partial renders after %0d list starts in bank %0d, 0 and none expected",
                     where, started.free_descs, directed_renders, list_starts, start_bank));
      return;
    end

    // Chunk switches
    foreach (REFILL_SWITCHES[i]) begin
      switch_bin    = bin_of(REFILL_SWITCHES[i][0], REFILL_SWITCHES[i][1] + row_swap);
      switch_class  = REFILL_SWITCHES[i][2];
      switch_append = CLASS_ENTRY_APPENDS[switch_class] - start_offset(9'(switch_bin));
      key           = pass_key(1, switch_bin);
      appends       = directed_count.exists(key) ? directed_count[key] : 0;
      first         = switch_class == 1 ? 0 : CLASS_ENTRY_APPENDS[switch_class - 1] - start_offset(9'(switch_bin));
      last          = switch_class == 1 ? 0 : switch_append - 1;
      if (appends < first || appends > last) begin
        fail($sformatf("%s: bin %0d of bank %0d holds %0d appends of pass 1 ahead of its switch into class %0d, %0d to %0d expected",
                       where, switch_bin, bin_bank(switch_bin), appends, switch_class, first, last));
        return;
      end
      words.delete();
      for (int append = appends; append < switch_append; append++) begin
        words.push_back(bin_primitive(switch_bin, address));
        address += 64;
      end
      directed_send(words, REFILL_STALL, taken);
      if (taken != words.size()) begin
        snapshot(now);
        fail($sformatf("%s: %0d of %0d appends to bin %0d of bank %0d taken on its way into class %0d, STATUS %h, %0d free descriptors",
                       where, taken, words.size(), switch_bin, bin_bank(switch_bin), switch_class, now.status,
                       now.free_descs));
        return;
      end
    end
    wait_writes_done();
    snapshot(switched);
    $display("- %s: later chunks in %0d rows and columns left %0d free descriptors, %0d list starts in bank %0d and the switches into classes 1 to 3 left %0d, %0d free units, STATUS %h",
             where, steps, loaded.free_descs, list_starts, start_bank, switched.free_descs, switched.free_units,
             switched.status);
    if (switched.free_descs != 0 || directed_renders != 0) begin
      fail($sformatf("%s: %0d free descriptors and %0d partial renders after the switches into classes 1 to 3, 0 and none expected",
                     where, switched.free_descs, directed_renders));
      return;
    end

    // Parked bank's appends and the end of pass 1
    words.delete();
    for (int append = 0; append < CLASS_ENTRY_APPENDS[3]; append++) begin
      words.push_back(bin_primitive(grown_bin, address));
      address += 64;
    end
    words.push_back(bin_primitive(single_bin, address));
    words.push_back(bin_primitive(held_bin, address + 64));
    words.push_back(end_of_pass_word());
    address += 128;
    directed_send(words, REFILL_STALL, taken);
    if (taken != words.size()) begin
      snapshot(now);
      fail($sformatf("%s: %0d of %0d words of bank %0d and the end of pass 1 taken, STATUS %h, %0d free descriptors",
                     where, taken, words.size(), parked_bank, now.status, now.free_descs));
      return;
    end

    // Other banks swept, parked bank held
    wait_writes_done();
    wait_cycles(REFILL_LATE_FETCH);
    snapshot(held);
    held_renders = directed_renders;
    if (held.free_descs != 0 || directed_notices != 1 || held_renders != 0) begin
      fail($sformatf("%s: %0d free descriptors, %0d notices and %0d partial renders ahead of the fetch of (0, %0d), 0, 1 and none expected",
                     where, held.free_descs, directed_notices, held_renders, held_row));
      return;
    end

    // Late fetch of the held bin
    bin_list.delete();
    bin_list.push_back(9'(held_bin));
    directed_fetch(0, bin_list, 0, where);
    fetch_cycle = cycle;

    // Notice 1
    wait_directed_notices(2, REFILL_NOTICE_WAIT, arrived);
    if (!arrived) begin
      snapshot(now);
      fail($sformatf("%s: no notice 1 within %0d cycles of the fetch of (0, %0d), %0d partial renders since, STATUS %h, %0d free descriptors, %0d free units",
                     where, REFILL_NOTICE_WAIT, held_row, directed_renders - held_renders, now.status,
                     now.free_descs, now.free_units));
      return;
    end
    pass1_renders = directed_renders - held_renders;

    // Pass-1 lists
    bin_list.delete();
    for (int bin = 0; bin < BINS; bin++) bin_list.push_back(9'(bin));
    directed_fetch(1, bin_list, 0, where);

    // Flushes of pass 1
    for (int bin = 0; bin < BINS; bin++)
      if (bin_bank(bin) != parked_bank && directed_partials.exists(pass_key(1, bin)))
        fail($sformatf("%s: bin %0d of bank %0d partially rendered in pass 1", where, bin, bin_bank(bin)));
    if (pass1_renders == 0)
      fail($sformatf("%s: no partial render between the fetch of (0, %0d) and notice 1", where, held_row));

    quiet();
    directed = 0;
    check_errors(0, {"after ", where});
    check_pool_returned({"after ", where});
    $display("%s: %0d free descriptors at the fetch of (0, %0d), notice 1 %0d cycles after it with %0d partial renders between, lists fetched and freed, %0d cycles",
             where, held.free_descs, held_row, directed_notice_cycle[1] - fetch_cycle, pass1_renders, cycle - start);
  endtask

  // ------------------------------------------------------------------
  // Phase: sweeps ahead of the notices
  // ------------------------------------------------------------------

  localparam int HELD_BANK    = 0;
  localparam int AHEAD_BANK   = 3;
  localparam int AHEAD_BIN    = 3 * 32 + 5;
  localparam int AHEAD_WORDS  = 300;
  localparam int RANDOM_WORDS = 120;
  localparam int NOTICE_WAIT  = 10000;

  // third_sweep_ahead: the first bin of one bank is left unfetched after
  // the notice of pass 0, so that bank's sweep of pass 1 waits there and
  // holds the notices back. Another bank finishes its sweeps of passes 1
  // and 2 meanwhile, and every list of those is fetched as soon as it
  // closes. Pass 3 is one long list in that bank, flushed once under a
  // zero watermark. Once the held bin is fetched, all four notices must
  // come in order.
  task automatic third_sweep_ahead();
    logic [63:0] words [$];
    logic [8:0]  bin_list [$];
    bit          fetched [int];
    int          held_bin;
    int          taken;
    bit          arrived;
    bit          tiler_finished;
    longint      start;
    longint      held_fetch;

    start = cycle;
    extend_watchdog(80000);
    rng_state        = 32'h6B43_A1D9;
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    b_delay_max      = 4;
    render_delay_max = 200;
    directed         = 1;
    held_bin         = bank_bin(HELD_BANK, 0);

    // Pass 0, the held bin left unfetched
    for (int i = 0; i < RANDOM_WORDS; i++) words.push_back(random_primitive(held_bin, 32'h0200_0000 + 32'(64 * i)));
    words.push_back(bin_primitive(held_bin, 32'h02FF_0000));
    words.push_back(end_of_pass_word());
    directed_send(words, 5000, taken);
    wait_directed_notices(1, NOTICE_WAIT, arrived);
    if (taken != words.size() || !arrived) begin
      fail($sformatf("third_sweep_ahead: %0d of %0d words of pass 0 taken, notice %0s", taken, words.size(),
                     arrived ? "sent" : "not sent"));
      return;
    end
    for (int bin = 0; bin < BINS; bin++) if (bin != held_bin) bin_list.push_back(9'(bin));
    directed_fetch(0, bin_list, 0, "third_sweep_ahead");

    // Pass 1, one bank fetched ahead of its notice
    words.delete();
    for (int i = 0; i < RANDOM_WORDS; i++) words.push_back(random_primitive(held_bin, 32'h0300_0000 + 32'(64 * i)));
    words.push_back(end_of_pass_word());
    directed_send(words, 5000, taken);
    if (taken != words.size()) fail($sformatf("third_sweep_ahead: %0d of %0d words of pass 1 taken", taken, words.size()));
    directed_fetch_bank(1, AHEAD_BANK, "third_sweep_ahead, ahead of the notice");
    for (int index = 0; index < 128; index++) fetched[pass_key(1, bank_bin(AHEAD_BANK, index))] = 1;

    // Pass 2, an end of pass alone
    words.delete();
    words.push_back(end_of_pass_word());
    directed_send(words, 5000, taken);
    if (taken != 1) fail("third_sweep_ahead: end-of-pass command of pass 2 not taken");
    directed_fetch_bank(2, AHEAD_BANK, "third_sweep_ahead, ahead of the notice");
    for (int index = 0; index < 128; index++) fetched[pass_key(2, bank_bin(AHEAD_BANK, index))] = 1;
    if (directed_notices != 1)
      fail($sformatf("third_sweep_ahead: %0d notices with the held bin of pass 0 unfetched, 1 expected",
                     directed_notices));

    // Binning may wait for the notices here, so the tiler and the renderer
    // go on side by side.
    tiler_finished = 0;
    fork
      begin
        int sent;
        words.delete();
        for (int i = 0; i < AHEAD_WORDS; i++) words.push_back(bin_primitive(AHEAD_BIN, 32'h0400_0000 + 32'(64 * i)));
        directed_send(words, 4 * NOTICE_WAIT, sent);
        if (sent != AHEAD_WORDS) fail($sformatf("third_sweep_ahead: %0d of %0d words of pass 3 taken", sent, AHEAD_WORDS));
        commit(CTRL_ENABLE, 0);
        wait_cycles(3000);
        commit(CTRL_ENABLE);
        words.delete();
        words.push_back(end_of_pass_word());
        directed_send(words, 4 * NOTICE_WAIT, sent);
        if (sent != 1) fail("third_sweep_ahead: end-of-pass command of pass 3 not taken");
        tiler_finished = 1;
      end
      begin
        int waited;
        waited = 0;
        while (!tiler_finished && waited < 8000) begin
          @(posedge clk);
          waited++;
        end
        wait_cycles(1000);

        // Held bin fetched, then each pass as its notice comes
        bin_list.delete();
        bin_list.push_back(9'(held_bin));
        held_fetch = cycle;
        directed_fetch(0, bin_list, 0, "third_sweep_ahead");
        for (int pass_index = 1; pass_index <= 3; pass_index++) begin
          wait_directed_notices(pass_index + 1, NOTICE_WAIT, arrived);
          if (!arrived) begin
            fail($sformatf("third_sweep_ahead: %0d of 4 notices, the notice of pass %0d did not follow within %0d cycles of the held bin's fetch or the notice before",
                           directed_notices, pass_index, NOTICE_WAIT));
            break;
          end
          bin_list.delete();
          for (int bin = 0; bin < BINS; bin++) if (!fetched.exists(pass_key(pass_index, bin))) bin_list.push_back(9'(bin));
          directed_fetch(pass_index, bin_list, 0, "third_sweep_ahead");
        end
      end
    join
    if (directed_notices != 4) return;

    if (!directed_partials.exists(pass_key(3, AHEAD_BIN)) || directed_partials[pass_key(3, AHEAD_BIN)] != 1)
      fail($sformatf("third_sweep_ahead: bin %0d not flushed once in pass 3", AHEAD_BIN));
    if (directed_renders != 1)
      fail($sformatf("third_sweep_ahead: %0d partial renders, the one flush of pass 3 expected", directed_renders));
    quiet();
    directed = 0;
    check_errors(0, "after third_sweep_ahead");
    check_pool_returned("after third_sweep_ahead");
    $display("third_sweep_ahead: held bin fetched at cycle %0d, notices of passes 1 to 3 at cycles %0d, %0d and %0d, %0d cycles",
             held_fetch, directed_notice_cycle[1], directed_notice_cycle[2], directed_notice_cycle[3], cycle - start);
  endtask

  // ------------------------------------------------------------------
  // Phase: end of pass waiting in the tiler link
  // ------------------------------------------------------------------

  localparam int LINK_HELD_BIN = 4 * 32 + 10;

  // end_of_pass_in_link: primitives for a bin still CLOSED from the pass
  // before wait at the head of its bank's queue and back up into the
  // tiler link. An end-of-pass command taken behind them waits in the
  // link, and STATUS[4] must show it from its handshake on.
  task automatic end_of_pass_in_link();
    logic [63:0] words [$];
    logic [8:0]  bin_list [$];
    snapshot_t   now;
    int          taken;
    int          pass_index;
    bit          arrived;
    longint      start;
    string       where;

    start = cycle;
    extend_watchdog(60000);
    rng_state        = 32'h3C9E_58B2;
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    directed         = 1;
    for (int bin = 0; bin < BINS; bin++) if (bin != LINK_HELD_BIN) bin_list.push_back(9'(bin));

    // One primitive in the held bin
    words.push_back(bin_primitive(LINK_HELD_BIN, 32'h0500_0000));
    words.push_back(end_of_pass_word());
    directed_send(words, 5000, taken);
    wait_directed_notices(directed_tiler_pass, NOTICE_WAIT, arrived);
    if (taken != 2 || !arrived) begin
      fail("end_of_pass_in_link: first pass not ended");
      return;
    end
    directed_fetch(directed_tiler_pass - 1, bin_list, 0, "end_of_pass_in_link");

    for (int count = 4; count <= 7; count++) begin
      where      = $sformatf("end_of_pass_in_link, %0d primitives waiting", count);
      pass_index = directed_tiler_pass;

      // Primitives held behind the closed bin
      words.delete();
      for (int i = 0; i < count; i++) words.push_back(bin_primitive(LINK_HELD_BIN, 32'h0500_0000 + 32'(64 * (8 * count + i))));
      directed_send(words, 2000, taken);
      if (taken != count) fail($sformatf("%s: %0d of them taken by the link", where, taken));
      words.delete();
      words.push_back(end_of_pass_word());
      directed_send(words, 2000, taken);
      if (taken != 1) fail($sformatf("%s: end-of-pass command not taken by the link", where));

      // Snapshot with the command in the link
      wait_cycles(500);
      snapshot(now);
      if (now.status != 32'h15)
        fail($sformatf("%s: STATUS %h 500 cycles after the end-of-pass handshake, 15 expected", where, now.status));

      // Held bin fetched, then the pass ends
      bin_list.delete();
      bin_list.push_back(9'(LINK_HELD_BIN));
      directed_fetch(pass_index - 1, bin_list, 0, where);
      wait_directed_notices(pass_index + 1, NOTICE_WAIT, arrived);
      if (!arrived) begin
        fail($sformatf("%s: no notice once the held bin was fetched", where));
        return;
      end
      bin_list.delete();
      for (int bin = 0; bin < BINS; bin++) if (bin != LINK_HELD_BIN || count == 7) bin_list.push_back(9'(bin));
      directed_fetch(pass_index, bin_list, 0, where);
    end
    quiet();
    directed = 0;
    check_errors(0, "after end_of_pass_in_link");
    check_pool_returned("after end_of_pass_in_link");
    $display("end_of_pass_in_link: STATUS checked with 4 to 7 primitives ahead of the end-of-pass command, %0d cycles",
             cycle - start);
  endtask

  // ------------------------------------------------------------------
  // Phase: snapshot cut by a core reset
  // ------------------------------------------------------------------

  localparam real CUT_RESET_AT     = 18.2;
  localparam real CUT_RESET_LENGTH = 8.7;
  localparam real CUT_SWEEP_STEP   = 1.3;
  localparam int  CUT_SWEEP_TRIALS = 47;

  longint clk_grid_ps   = 0;
  longint clk_period_ps = 0;

  function automatic longint picoseconds(input realtime value);
    return longint'(value * 1000.0 + 0.5);
  endfunction

  // A reset edge that would fall on a rising clk edge moves 50 ps later
  function automatic real off_clock_edge(input realtime now, input real delay);
    if ((picoseconds(now) + picoseconds(delay) - clk_grid_ps) % clk_period_ps == 0) return delay + 0.05;
    return delay;
  endfunction

  // One trial from a fresh commit. A command error is set in the core, a
  // snapshot is written at apb_pclk edge W, and rst_n is low from W +
  // offset for CUT_RESET_LENGTH. The pending bit is then polled back to
  // back. A trial is judged when a poll at or after the reset's end still
  // shows the snapshot pending, and its completed snapshot must then be a
  // capture taken after the reset, with STATUS[1] set, STATUS[2] clear and
  // no error. With reads_first, ERRORS is read twice ahead of the polls,
  // and the trial is always judged. Its reset ends before the third
  // apb_pclk edge after W, and a capture crosses two synchronizers each
  // way, so the snapshot cannot have completed by then.
  task automatic snapshot_cut_trial(input real offset, input bit reads_first, output bit judged,
                                    output string failure);
    logic [63:0] words [$];
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] errors;
    snapshot_t   now;
    realtime     write_edge;
    realtime     reset_end;
    int          taken;
    int          polls;
    int          waited;

    judged  = 0;
    failure = "";

    // Fresh commit, errors clear
    apb_write(REG_COMMIT, 32'h1);
    polls = 0;
    do begin
      apb_read(REG_COMMIT, value);
      polls++;
    end while (value[0] && polls < 100);
    waited = 0;
    while (tiler_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    snapshot(now);
    if (value[0] || now.status[2:0] != 3'b101 || now.errors != 0) begin
      failure = $sformatf("before the trial, commit pending %0d, STATUS %h, ERRORS %h", value[0], now.status, now.errors);
      return;
    end

    // Command error
    words.push_back({6'd2, 58'd0});
    directed_send(words, 1000, taken);
    if (taken != 1) begin
      failure = "word with an unknown command not taken";
      return;
    end

    // Snapshot cut by the reset
    apb_write(REG_SNAPSHOT, 32'h1);
    write_edge = $realtime;
    reset_end  = 0.0;
    fork
      begin
        real delay;
        delay = off_clock_edge($realtime, offset);
        #(delay);
        rst_n = 1'b0;
        drop_core_state();
        delay = off_clock_edge($realtime, CUT_RESET_LENGTH);
        #(delay);
        rst_n     = 1'b1;
        reset_end = $realtime;
      end
      begin
        if (reads_first) begin
          for (int i = 0; i < 2; i++) begin
            apb_read(REG_ERRORS, value);
            if (reset_end > 0.0 && value != 0 && failure == "")
              failure = $sformatf("ERRORS read at W + %0.1f ns, after the reset, returns %h", $realtime - write_edge, value);
          end
          judged = 1;
        end
        polls = 0;
        do begin
          apb_read(REG_COMMIT, value);
          polls++;
          if (value[1] && reset_end > 0.0) judged = 1;
        end while ((value[1] || reset_end == 0.0) && polls < 200);
      end
    join
    if (value[1]) begin
      failure = $sformatf("snapshot still pending after %0d reads", polls);
      judged  = 1;
      return;
    end
    apb_read(REG_STATUS, status);
    apb_read(REG_ERRORS, errors);
    if (judged && failure == "" && (status[1] != 1'b1 || status[2] != 1'b0 || errors != 0))
      failure = $sformatf("completed snapshot shows STATUS %h and ERRORS %h, a capture from before the reset", status, errors);
  endtask

  // snapshot_cut_by_reset: a snapshot written just before a short core
  // reset. A reset inside the acknowledge is tried first, with ERRORS read
  // back to back, then the reset is swept across the snapshot's handshake.
  task automatic snapshot_cut_by_reset();
    string     failure;
    string     first_failure;
    bit        judged;
    int        judged_count;
    int        failed_count;
    real       first_offset;
    real       offset;
    realtime   first_edge;
    longint    start;
    snapshot_t now;

    start = cycle;
    extend_watchdog(80000);
    @(posedge clk);
    first_edge = $realtime;
    @(posedge clk);
    clk_grid_ps   = picoseconds($realtime);
    clk_period_ps = picoseconds($realtime - first_edge);

    // Reset inside the acknowledge
    snapshot_cut_trial(CUT_RESET_AT, 1, judged, failure);
    if (failure != "")
      fail($sformatf("snapshot_cut_by_reset: reset from W + %0.1f ns for %0.1f ns: %s", CUT_RESET_AT, CUT_RESET_LENGTH,
                     failure));

    // Sweep
    judged_count = 0;
    failed_count = 0;
    first_failure = "";
    for (int trial = 0; trial < CUT_SWEEP_TRIALS; trial++) begin
      offset = trial * CUT_SWEEP_STEP;
      snapshot_cut_trial(offset, 0, judged, failure);
      if (verbose)
        $display("snapshot_cut_by_reset: reset at W + %0.1f ns, %0s%0s", offset, judged ? "judged" : "not judged",
                 failure == "" ? "" : {", ", failure});
      if (judged) judged_count++;
      if (failure != "") begin
        failed_count++;
        if (first_failure == "") begin
          first_failure = failure;
          first_offset  = offset;
        end
      end
    end
    if (failed_count > 0)
      fail($sformatf("snapshot_cut_by_reset: %0d of %0d trials failed, %0d of them judged, first with the reset at W + %0.1f ns: %s",
                     failed_count, CUT_SWEEP_TRIALS, judged_count, first_offset, first_failure));
    if (judged_count == 0) fail("snapshot_cut_by_reset: no trial had its reset end while the snapshot was pending");

    // Enabled again
    commit(CTRL_ENABLE);
    snapshot(now);
    if (now.status[2:0] != 3'b101 || now.errors != 0)
      fail($sformatf("after snapshot_cut_by_reset: STATUS %h, ERRORS %h", now.status, now.errors));
    check_pool_returned("after snapshot_cut_by_reset");
    $display("snapshot_cut_by_reset: %0d trials with the reset from W + 0 to W + %0.1f ns, %0d with the reset ending while the snapshot was pending, %0d cycles",
             CUT_SWEEP_TRIALS, (CUT_SWEEP_TRIALS - 1) * CUT_SWEEP_STEP, judged_count, cycle - start);
  endtask

  // ------------------------------------------------------------------
  // Phase: snapshot written again after a short core reset
  // ------------------------------------------------------------------

  localparam real REWRITE_START_FIRST  = 12.0;
  localparam real REWRITE_START_STEP   = 0.9;
  localparam int  REWRITE_STARTS       = 11;
  localparam real REWRITE_LENGTH_FIRST = 4.4;
  localparam real REWRITE_LENGTH_STEP  = 0.46;
  localparam int  REWRITE_LENGTHS      = 11;
  localparam int  REWRITE_READ_PHASES  = 2;
  localparam int  REWRITE_POLLS        = 100;
  localparam int  REWRITE_QUIET_READS  = 8;

  // The acknowledge of a capture taken after the write must cross to the
  // APB side and fall again, through a two-flop synchronizer each time,
  // before COMMIT[1] can fall. The two reads after the write are sampled
  // sooner than that, so both must show the snapshot pending.
  localparam int  REWRITE_PENDING_READS = 2;

  realtime rewrite_reset_end;

  // Accesses back to back, two apb_pclk cycles each. Each one starts at
  // the apb_pclk edge that ended the one before, and psel stays high
  // until the caller drops it.
  task automatic apb_back_to_back(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                  output logic [31:0] read_data);
    int waits;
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
    if (apb_pslverr) fail($sformatf("APB access to %h answered with pslverr", addr));
    read_data = apb_prdata;
  endtask

  // COMMIT polled from W, or from one apb_pclk cycle later with
  // read_phase 1, SNAPSHOT written again at the first read of COMMIT[1] =
  // 0, then COMMIT polled until that snapshot completes and for a few reads
  // more. A read takes two cycles, so the two phases between them sample
  // COMMIT[1] in every cycle.
  task automatic rewrite_reads(input realtime write_edge, input int read_phase, output bit judged,
                               output string failure, output string trace);
    logic [31:0] value;
    realtime     zero_read;
    realtime     rewrite_edge;
    realtime     fall_read;
    int          polls;

    judged  = 0;
    failure = "";
    trace   = "";
    if (read_phase > 0) begin
      psel_drive    = 1'b0;
      penable_drive = 1'b0;
      repeat (read_phase) @(posedge apb_pclk);
    end

    // First snapshot
    polls = 0;
    do begin
      apb_back_to_back(1'b0, REG_COMMIT, 32'd0, value);
      polls++;
      trace = {trace, $sformatf(" %0.0f:%0d", $realtime - write_edge, value[1])};
      if (value[1] && rewrite_reset_end > 0.0) judged = 1;
    end while (value[1] && polls < REWRITE_POLLS);
    if (value[1]) begin
      failure = $sformatf("first snapshot still pending after %0d reads", polls);
      return;
    end
    zero_read = $realtime;

    // Written again at once
    apb_back_to_back(1'b1, REG_SNAPSHOT, 32'h1, value);
    rewrite_edge = $realtime;
    trace = {trace, $sformatf(" %0.0f:write", rewrite_edge - write_edge)};

    // Second snapshot
    polls = 0;
    do begin
      apb_back_to_back(1'b0, REG_COMMIT, 32'd0, value);
      polls++;
      trace = {trace, $sformatf(" %0.0f:%0d", $realtime - write_edge, value[1])};
      if (!value[1] && polls == 1) begin
        failure = $sformatf("SNAPSHOT write completing at W + %0.1f ns, right after COMMIT[1] read 0 at W + %0.1f ns, was lost: COMMIT[1] reads 0 at the read right after it (W + %0.1f ns)",
                            rewrite_edge - write_edge, zero_read - write_edge, $realtime - write_edge);
        return;
      end
      if (!value[1] && polls <= REWRITE_PENDING_READS) begin
        failure = $sformatf("SNAPSHOT write completing at W + %0.1f ns, right after COMMIT[1] read 0 at W + %0.1f ns, completed at read %0d after it (W + %0.1f ns), too soon for a capture of its own",
                            rewrite_edge - write_edge, zero_read - write_edge, polls, $realtime - write_edge);
        return;
      end
    end while (value[1] && polls < REWRITE_POLLS);
    if (value[1]) begin
      failure = $sformatf("snapshot written again at W + %0.1f ns still pending after %0d reads", rewrite_edge - write_edge, polls);
      return;
    end
    fall_read = $realtime;

    // No rise without a write
    for (int i = 0; i < REWRITE_QUIET_READS; i++) begin
      apb_back_to_back(1'b0, REG_COMMIT, 32'd0, value);
      trace = {trace, $sformatf(" %0.0f:%0d", $realtime - write_edge, value[1])};
      if (value[1]) begin
        failure = $sformatf("COMMIT[1] reads 1 at W + %0.1f ns with no SNAPSHOT write since it read 0 at W + %0.1f ns",
                            $realtime - write_edge, fall_read - write_edge);
        return;
      end
    end
  endtask

  // One trial from a fresh commit, with a command error set in the core.
  // A snapshot is written at apb_pclk edge W and rst_n is low from W +
  // reset_start for reset_length, while COMMIT is read back to back. The
  // trial is judged when COMMIT[1] still reads 1 after the reset has ended.
  // The snapshot written again must then complete with a capture from
  // after the reset, so STATUS[1] set, STATUS[2] clear and no error.
  // The core is still initializing then, with every port held, so its
  // captures after the reset all hold the same values. A lost write is
  // therefore caught by the reads of COMMIT, not by the values.
  task automatic rewrite_trial(input real reset_start, input real reset_length, input int read_phase,
                               output bit judged, output string failure, output string trace);
    logic [63:0] words [$];
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] usage;
    snapshot_t   now;
    realtime     write_edge;
    int          taken;
    int          polls;
    int          waited;

    judged  = 0;
    failure = "";
    trace   = "";

    // Fresh commit, errors clear
    apb_write(REG_COMMIT, 32'h1);
    polls = 0;
    do begin
      apb_read(REG_COMMIT, value);
      polls++;
    end while (value[0] && polls < 100);
    waited = 0;
    while (tiler_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    snapshot(now);
    if (value[0] || now.status[2:0] != 3'b101 || now.errors != 0) begin
      failure = $sformatf("before the trial, commit pending %0d, STATUS %h, ERRORS %h", value[0], now.status, now.errors);
      return;
    end

    // Command error
    words.push_back({6'd2, 58'd0});
    directed_send(words, 1000, taken);
    if (taken != 1) begin
      failure = "word with an unknown command not taken";
      return;
    end

    // Snapshot cut by the reset, then written again
    @(posedge apb_pclk);
    apb_back_to_back(1'b1, REG_SNAPSHOT, 32'h1, value);
    write_edge        = $realtime;
    rewrite_reset_end = 0.0;
    fork
      begin
        real delay;
        delay = off_clock_edge($realtime, reset_start);
        #(delay);
        rst_n = 1'b0;
        drop_core_state();
        delay = off_clock_edge($realtime, reset_length);
        #(delay);
        rst_n             = 1'b1;
        rewrite_reset_end = $realtime;
      end
      rewrite_reads(write_edge, read_phase, judged, failure, trace);
    join
    psel_drive    = 1'b0;
    penable_drive = 1'b0;
    if (failure != "") return;

    // Judged once COMMIT[1] has read 0
    apb_read(REG_STATUS, status);
    apb_read(REG_ERRORS, errors);
    apb_read(REG_USAGE, usage);
    trace = {trace, $sformatf(", then STATUS %h, ERRORS %h, USAGE %h", status, errors, usage)};
    if (judged && (status[1] != 1'b1 || status[2] != 1'b0 || errors != 0))
      failure = $sformatf("snapshot written again completed with STATUS %h, ERRORS %h and USAGE %h, a capture from before the reset",
                          status, errors, usage);
  endtask

  // snapshot_reset_rewrite: a snapshot cut by a short core reset, with
  // COMMIT read back to back and SNAPSHOT written again as soon as COMMIT[1]
  // reads 0. The reset start and length are swept over a grid.
  task automatic snapshot_reset_rewrite();
    string     failure;
    string     first_failure;
    string     trace;
    bit        judged;
    int        trials;
    int        judged_count;
    int        failed_count;
    real       reset_start;
    real       reset_length;
    real       first_start;
    real       first_length;
    int        first_phase;
    realtime   first_edge;
    longint    start;
    snapshot_t now;

    start = cycle;
    extend_watchdog(REWRITE_READ_PHASES * REWRITE_STARTS * REWRITE_LENGTHS * 4000);
    @(posedge clk);
    first_edge = $realtime;
    @(posedge clk);
    clk_grid_ps   = picoseconds($realtime);
    clk_period_ps = picoseconds($realtime - first_edge);

    // Sweep
    trials        = 0;
    judged_count  = 0;
    failed_count  = 0;
    first_failure = "";
    for (int phase = 0; phase < REWRITE_READ_PHASES; phase++) begin
      for (int step = 0; step < REWRITE_STARTS; step++) begin
        for (int stretch = 0; stretch < REWRITE_LENGTHS; stretch++) begin
          reset_start  = REWRITE_START_FIRST + step * REWRITE_START_STEP;
          reset_length = REWRITE_LENGTH_FIRST + stretch * REWRITE_LENGTH_STEP;
          rewrite_trial(reset_start, reset_length, phase, judged, failure, trace);
          trials++;
          if (verbose)
            $display("snapshot_reset_rewrite: reset from W + %0.2f ns for %0.2f ns, reads from W + %0d ns, %0s, COMMIT[1] reads%0s%0s",
                     reset_start, reset_length, 10 * phase, judged ? "judged" : "not judged", trace,
                     failure == "" ? "" : {", ", failure});
          if (judged) judged_count++;
          if (failure != "") begin
            failed_count++;
            if (first_failure == "") begin
              first_failure = failure;
              first_start   = reset_start;
              first_length  = reset_length;
              first_phase   = phase;
            end
          end
        end
      end
    end
    if (failed_count > 0)
      fail($sformatf("snapshot_reset_rewrite: %0d of %0d trials failed, %0d of them judged, first with the reset from W + %0.2f ns for %0.2f ns and reads from W + %0d ns: %s",
                     failed_count, trials, judged_count, first_start, first_length, 10 * first_phase, first_failure));
    if (judged_count == 0) fail("snapshot_reset_rewrite: no trial had COMMIT[1] read 1 after its reset ended");

    // Enabled again
    commit(CTRL_ENABLE);
    snapshot(now);
    if (now.status[2:0] != 3'b101 || now.errors != 0)
      fail($sformatf("after snapshot_reset_rewrite: STATUS %h, ERRORS %h", now.status, now.errors));
    check_pool_returned("after snapshot_reset_rewrite");
    $display("snapshot_reset_rewrite: %0d trials with the reset from W + %0.2f to W + %0.2f ns for %0.2f to %0.2f ns and reads from W or W + 10 ns, %0d judged, %0d cycles",
             trials, REWRITE_START_FIRST, REWRITE_START_FIRST + (REWRITE_STARTS - 1) * REWRITE_START_STEP,
             REWRITE_LENGTH_FIRST, REWRITE_LENGTH_FIRST + (REWRITE_LENGTHS - 1) * REWRITE_LENGTH_STEP, judged_count,
             cycle - start);
  endtask

  // ------------------------------------------------------------------
  // Run: error words taken just before a core reset
  // ------------------------------------------------------------------

  // Handshakes on the tiler link, counted at each clk edge from the values
  // that the edge samples
  longint tiler_takes = 0;

  always @(posedge clk) begin
    if (tiler_valid === 1'b1 && tiler_ready === 1'b1) tiler_takes <= tiler_takes + 1;
  end

  // The word is offered until the link takes it, and rst_n falls 0.37 of a
  // period after the edge that takes it. The expander's error flag rises
  // at the next edge, the one that raises the core's reset, so the flag
  // holds the word's error when the reset first acts on it.
  task automatic reset_after_take(input logic [63:0] word, input string where);
    longint takes_before;
    int     waited;
    takes_before = tiler_takes;
    tiler_data_drive  = word;
    tiler_valid_drive = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      #(clk_period * 0.37);
      waited++;
    end while (tiler_takes == takes_before && waited < 2000);
    tiler_valid_drive = 1'b0;
    if (tiler_takes != takes_before + 1) begin
      fail($sformatf("%s: %0d handshakes in %0d cycles, one expected", where, tiler_takes - takes_before, waited));
      return;
    end
    rst_n = 1'b0;
    drop_core_state();
    #(clk_period * 0.05);
    check_core_outputs_idle($sformatf("%s, just after rst_n is asserted", where));
    repeat (8) @(posedge clk);
    release_core_reset();
  endtask

  // errors_at_core_reset: the error bits stay set until a commit with
  // CTRL[1] set or a core reset (interface specification, section 4). A
  // primitive with an empty box and a word with an unknown command are
  // each sent once with no reset, where its error bit must be read, and
  // once as the last word taken before a core reset, after which ERRORS
  // must read 0 and STATUS[1] 1.
  task automatic errors_at_core_reset();
    logic [63:0] words [$];
    logic [63:0] error_word [2];
    int          error_bit  [2];
    string       error_name [2];
    snapshot_t   now;
    int          taken;
    int          waited;
    longint      start;
    string       where;

    start = cycle;
    extend_watchdog(40000);
    error_word[0] = primitive_word(40, 20, 8, 12, 32'h0600_0000);
    error_bit[0]  = 1;
    error_name[0] = "a primitive with an empty box";
    error_word[1] = {6'd2, 58'd0};
    error_bit[1]  = 0;
    error_name[1] = "a word with an unknown command";

    for (int i = 0; i < 2; i++) begin
      // With no reset, the word sets its bit
      where = $sformatf("errors_at_core_reset, %s with no reset", error_name[i]);
      words.delete();
      words.push_back(error_word[i]);
      directed_send(words, 2000, taken);
      if (taken != 1) fail($sformatf("%s: word not taken", where));
      wait_cycles(20);
      check_errors(32'h1 << error_bit[i], where);
      commit(CTRL_ENABLE | CTRL_CLEAR);
      commit(CTRL_ENABLE);
      check_errors(0, $sformatf("%s, after the clear", where));

      // Taken at the edge before rst_n falls
      where = $sformatf("errors_at_core_reset, %s taken just before a core reset", error_name[i]);
      reset_after_take(error_word[i], where);
      wait_cycles(1500);
      snapshot(now);
      if (now.status[2:0] != 3'b011 || now.errors != 0)
        fail($sformatf("%s: STATUS %h and ERRORS %h after the reset, 011 in STATUS[2:0] and no error expected",
                       where, now.status, now.errors));

      // Enabled again
      commit(CTRL_ENABLE);
      waited = 0;
      while (tiler_ready !== 1'b1 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      snapshot(now);
      if (now.status[2:0] != 3'b101 || now.errors != 0)
        fail($sformatf("%s: STATUS %h and ERRORS %h after the commit that follows the reset",
                       where, now.status, now.errors));
    end
    check_pool_returned("after errors_at_core_reset");
    $display("errors_at_core_reset: two error words, each with no reset and then taken 0.37 of a period before rst_n falls, %0d cycles",
             cycle - start);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    $display("run %s: clock period %0.4f ns", test_name, clk_period);

    bring_up();
    case (test_name)
      "descriptors_out_table_empty":     descriptors_out_table_empty();
      "descriptors_out_parked_on_empty": descriptors_out_parked_on_empty();
      "descriptors_out_next_pass_slots": descriptors_out_next_pass_slots();
      "descriptors_out_slots_held":      descriptors_out_slots_held();
      "descriptors_out_ended_banks_pairs": descriptors_out_ended_banks_pairs();
      "descriptors_out_parked_refill":   descriptors_out_parked_refill(0);
      "descriptors_out_parked_refill_bank0": descriptors_out_parked_refill(1);
      "third_sweep_ahead":               third_sweep_ahead();
      "end_of_pass_in_link":             end_of_pass_in_link();
      "snapshot_cut_by_reset":           snapshot_cut_by_reset();
      "snapshot_reset_rewrite":          snapshot_reset_rewrite();
      "errors_at_core_reset":            errors_at_core_reset();
      default:                           fail($sformatf("unknown run %s", test_name));
    endcase

    $display("run %s: %0d cycles, %0d lines, %0d partial renders, %0d errors",
             test_name, cycle, w_count, directed_renders, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
