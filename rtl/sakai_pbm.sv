// ------------------------------------------------------------------
// sakai_pbm.sv    Top level of the parameter-buffer manager
// ------------------------------------------------------------------

module sakai_pbm
  import pbm_pkg::*;
#(
  parameter int APPENDS_PER_CYCLE = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tiler_valid,
  output logic         tiler_ready,
  input  logic [63:0]  tiler_data,

  input  logic         rnd_head_req_valid,
  output logic         rnd_head_req_ready,
  input  logic [8:0]   rnd_head_req_bin,
  output logic         rnd_head_rsp_valid,
  input  logic         rnd_head_rsp_ready,
  output logic [8:0]   rnd_head_rsp_bin,
  output logic [1:0]   rnd_head_rsp_status,
  output logic [13:0]  rnd_head_rsp_handle,
  output logic [31:0]  rnd_head_rsp_addr,
  output logic [15:0]  rnd_head_rsp_mask,
  output logic         rnd_head_rsp_restore,

  input  logic         rnd_tile_done_valid,
  output logic         rnd_tile_done_ready,
  input  logic [13:0]  rnd_tile_done_handle,
  input  logic [3:0]   rnd_tile_done_tile,

  output logic         rnd_prender_valid,
  input  logic         rnd_prender_ready,
  output logic         rnd_prender_kind,
  output logic [8:0]   rnd_prender_bin,
  output logic [13:0]  rnd_prender_handle,
  output logic [31:0]  rnd_prender_addr,
  output logic [15:0]  rnd_prender_mask,
  output logic         rnd_prender_save,
  output logic         rnd_prender_restore,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  logic core_rst_n_sync;
  logic apb_rst_n_sync;
  logic rst;
  logic apb_rst;

  pbm_reset_sync u_core_reset_sync (
    .clk        (clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  pbm_reset_sync u_apb_reset_sync (
    .clk        (apb_pclk),
    .arst_n     (apb_presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst <= ~core_rst_n_sync;
  end

  always_ff @(posedge apb_pclk) begin
    apb_rst <= ~apb_rst_n_sync;
  end

  // ------------------------------------------------------------------
  // Internal nets
  // ------------------------------------------------------------------
  logic                          enable;
  logic [6:0]                    pool_base;
  logic [UNIT_W:0]               watermark;
  logic [DESC_W:0]               desc_reserve;
  logic                          init_done;
  logic [BANKS-1:0]              bank_init_done;
  logic                          alloc_init_done;
  logic                          tracker_init_done;

  logic                          tiler_ready_q;
  logic                          err_command;
  logic                          err_box;
  logic                          err_tile;
  logic                          err_bresp;

  logic [BANKS-1:0]              app_valid;
  logic [BANKS-1:0]              app_ready;
  logic [BANKS*INDEX_W-1:0]      app_index;
  logic [BANKS*MASK_W-1:0]       app_mask;
  logic [BANKS*ADDR_W-1:0]       app_addr;
  logic [BANKS-1:0]              app_eop;

  logic [CLASSES-1:0]            chunk_valid;
  logic [CLASSES-1:0]            chunk_ready;
  logic [CLASSES*UNIT_W-1:0]     chunk_unit;
  logic                          free_valid;
  logic                          free_ready;
  logic [UNIT_W-1:0]             free_unit;
  logic [ORDER_W-1:0]            free_order;
  logic [UNIT_W:0]               free_units;
  logic [CLASSES-1:0]            alloc_fail;
  logic [DESC_W:0]               free_descs;

  logic [BANKS*CLASSES-1:0]      pair_want;
  logic [BANKS-1:0]              pair_hold;
  logic [BANKS-1:0]              pair_valid;
  logic [BANKS-1:0]              pair_ready;
  logic [1:0]                    pair_class;
  logic [UNIT_W-1:0]             pair_unit;
  logic [DESC_W-1:0]             pair_desc;

  logic [BANKS-1:0]              link_valid;
  logic [BANKS-1:0]              link_ready;
  logic [BANKS*DESC_W-1:0]       link_desc;
  logic [BANKS*UNIT_W-1:0]       link_unit;
  logic [BANKS*ORDER_W-1:0]      link_order;
  logic [BANKS*DESC_W-1:0]       link_prev;

  logic [BANKS-1:0]              close_valid;
  logic [BANKS-1:0]              close_ready;
  logic [BANKS*DESC_W-1:0]       close_desc;
  logic [BANKS*MASK_W-1:0]       close_mask;
  logic [BANKS*INDEX_W-1:0]      close_index;
  logic [BANKS-1:0]              close_kind;
  logic [BANKS-1:0]              close_restore;

  logic [BANKS-1:0]              cc_valid;
  logic [BANKS-1:0]              cc_ready;
  logic [BANKS*INDEX_W-1:0]      cc_index;
  logic [BANKS-1:0]              cc_kind;
  logic [BANKS*HANDLE_W-1:0]     cc_handle;
  logic [BANKS*UNIT_W-1:0]       cc_head_unit;
  logic [BANKS*MASK_W-1:0]       cc_mask;
  logic [BANKS-1:0]              cc_restore;

  logic [BANKS-1:0]              hf_valid;
  logic [BANKS-1:0]              hf_ready;
  logic [INDEX_W-1:0]            hf_index;
  logic [BANKS-1:0]              hf_rsp_valid;
  logic [BANKS*2-1:0]            hf_rsp_status;
  logic [BANKS*HANDLE_W-1:0]     hf_rsp_handle;
  logic [BANKS*UNIT_W-1:0]       hf_rsp_head_unit;
  logic [BANKS*MASK_W-1:0]       hf_rsp_mask;
  logic [BANKS-1:0]              hf_rsp_restore;

  logic [BANKS-1:0]              flush_valid;
  logic [BANKS-1:0]              flush_ready;
  logic [INDEX_W-1:0]            flush_index;
  logic [BANKS-1:0]              ovf_done_valid;
  logic [BANKS-1:0]              ovf_done_ok;
  logic [BANKS*INDEX_W-1:0]      ovf_done_index;
  logic [BANKS*HANDLE_W-1:0]     ovf_done_handle;
  logic [BANKS*UNIT_W-1:0]       ovf_done_head_unit;
  logic [BANKS*MASK_W-1:0]       ovf_done_mask;
  logic [BANKS-1:0]              ovf_done_restore;
  logic [BANKS*8-1:0]            ovf_done_seq;

  logic [BANKS-1:0]              line_valid;
  logic [BANKS*(ADDR_W-5)-1:0]   line_addr;
  logic [BANKS*LINE_W-1:0]       line_data;
  logic [BANKS-1:0]              line_credit;
  logic [BANKS*8-1:0]            line_seq;
  logic [BANKS*8-1:0]            resp_count;
  logic [15:0]                   wq_valid;
  logic [16*UNIT_W-1:0]          wq_unit;
  logic                          wq_empty;

  logic [BANKS-1:0]              grow_valid;
  logic [BANKS*INDEX_W-1:0]      grow_index;
  logic [BANKS*ORDER_W-1:0]      grow_order;
  logic [BANKS-1:0]              closed_valid;
  logic [BANKS*INDEX_W-1:0]      closed_index;
  logic [BANKS-1:0]              parked;
  logic [BANKS*INDEX_W-1:0]      parked_index;
  logic [BANKS-1:0]              sweep_done;
  logic [BANKS*8-1:0]            sweep_seq;

  logic                          td_valid;
  logic                          td_ready;
  logic [HANDLE_W-1:0]           td_handle;
  logic [3:0]                    td_tile;
  logic                          list_freed_valid;
  logic [HANDLE_W-1:0]           list_freed_handle;

  logic                          pr_valid;
  logic                          pr_ready;
  logic                          pr_kind;
  logic [BIN_W-1:0]              pr_bin;
  logic [HANDLE_W-1:0]           pr_handle;
  logic [UNIT_W-1:0]             pr_head_unit;
  logic [MASK_W-1:0]             pr_mask;
  logic                          pr_restore;
  logic                          eop_pending;
  logic                          notice_accepted;
  logic                          notice_sent;
  logic                          eop_taken;
  logic                          lists_idle;
  logic [BANKS-1:0]              bins_idle;
  logic [BANKS*2-1:0]            parked_class;

  logic                          head_req_ready_q;
  logic                          head_rsp_valid_q;
  logic                          tile_done_ready_q;
  logic                          prender_valid_q;
  logic                          awvalid_q;
  logic                          wvalid_q;
  logic                          bready_q;
  logic                          pready_q;
  logic                          pslverr_q;

  // ------------------------------------------------------------------
  // Initialisation done
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
    end else begin
      init_done <= (&bank_init_done) & alloc_init_done & tracker_init_done;
    end
  end

  // ------------------------------------------------------------------
  // Expander
  // ------------------------------------------------------------------
  pbm_expander #(
    .APPENDS_PER_CYCLE (APPENDS_PER_CYCLE)
  ) u_expander (
    .clk         (clk),
    .rst         (rst),
    .enable      (enable),
    .init_done   (init_done),
    .tiler_valid (tiler_valid),
    .tiler_ready (tiler_ready_q),
    .tiler_data  (tiler_data),
    .app_valid   (app_valid),
    .app_ready   (app_ready),
    .app_index   (app_index),
    .app_mask    (app_mask),
    .app_addr    (app_addr),
    .app_eop     (app_eop),
    .err_command (err_command),
    .err_box     (err_box),
    .eop_taken   (eop_taken)
  );

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------
  pbm_bank #(
    .BANK (0)
  ) u_bank0 (
    .clk                (clk),
    .rst                (rst),
    .app_valid          (app_valid[0]),
    .app_ready          (app_ready[0]),
    .app_index          (app_index[0*INDEX_W +: INDEX_W]),
    .app_mask           (app_mask[0*MASK_W +: MASK_W]),
    .app_addr           (app_addr[0*ADDR_W +: ADDR_W]),
    .app_eop            (app_eop[0]),
    .pool_base          (pool_base),
    .pair_valid         (pair_valid[0]),
    .pair_ready         (pair_ready[0]),
    .pair_class         (pair_class),
    .pair_unit          (pair_unit),
    .pair_desc          (pair_desc),
    .pair_want          (pair_want[0*CLASSES +: CLASSES]),
    .link_valid         (link_valid[0]),
    .link_ready         (link_ready[0]),
    .link_desc          (link_desc[0*DESC_W +: DESC_W]),
    .link_unit          (link_unit[0*UNIT_W +: UNIT_W]),
    .link_order         (link_order[0*ORDER_W +: ORDER_W]),
    .link_prev          (link_prev[0*DESC_W +: DESC_W]),
    .close_valid        (close_valid[0]),
    .close_ready        (close_ready[0]),
    .close_desc         (close_desc[0*DESC_W +: DESC_W]),
    .close_mask         (close_mask[0*MASK_W +: MASK_W]),
    .close_index        (close_index[0*INDEX_W +: INDEX_W]),
    .close_kind         (close_kind[0]),
    .close_restore      (close_restore[0]),
    .cc_valid           (cc_valid[0]),
    .cc_ready           (cc_ready[0]),
    .cc_index           (cc_index[0*INDEX_W +: INDEX_W]),
    .cc_kind            (cc_kind[0]),
    .cc_handle          (cc_handle[0*HANDLE_W +: HANDLE_W]),
    .cc_head_unit       (cc_head_unit[0*UNIT_W +: UNIT_W]),
    .cc_mask            (cc_mask[0*MASK_W +: MASK_W]),
    .cc_restore         (cc_restore[0]),
    .hf_valid           (hf_valid[0]),
    .hf_ready           (hf_ready[0]),
    .hf_index           (hf_index),
    .hf_rsp_valid       (hf_rsp_valid[0]),
    .hf_rsp_status      (hf_rsp_status[0*2 +: 2]),
    .hf_rsp_handle      (hf_rsp_handle[0*HANDLE_W +: HANDLE_W]),
    .hf_rsp_head_unit   (hf_rsp_head_unit[0*UNIT_W +: UNIT_W]),
    .hf_rsp_mask        (hf_rsp_mask[0*MASK_W +: MASK_W]),
    .hf_rsp_restore     (hf_rsp_restore[0]),
    .flush_valid        (flush_valid[0]),
    .flush_ready        (flush_ready[0]),
    .flush_index        (flush_index),
    .ovf_done_valid     (ovf_done_valid[0]),
    .ovf_done_ok        (ovf_done_ok[0]),
    .ovf_done_index     (ovf_done_index[0*INDEX_W +: INDEX_W]),
    .ovf_done_handle    (ovf_done_handle[0*HANDLE_W +: HANDLE_W]),
    .ovf_done_head_unit (ovf_done_head_unit[0*UNIT_W +: UNIT_W]),
    .ovf_done_mask      (ovf_done_mask[0*MASK_W +: MASK_W]),
    .ovf_done_restore   (ovf_done_restore[0]),
    .ovf_done_seq       (ovf_done_seq[0*8 +: 8]),
    .line_valid         (line_valid[0]),
    .line_addr          (line_addr[0*(ADDR_W-5) +: ADDR_W-5]),
    .line_data          (line_data[0*LINE_W +: LINE_W]),
    .line_credit        (line_credit[0]),
    .line_seq           (line_seq[0*8 +: 8]),
    .grow_valid         (grow_valid[0]),
    .grow_index         (grow_index[0*INDEX_W +: INDEX_W]),
    .grow_order         (grow_order[0*ORDER_W +: ORDER_W]),
    .closed_valid       (closed_valid[0]),
    .closed_index       (closed_index[0*INDEX_W +: INDEX_W]),
    .parked             (parked[0]),
    .parked_index       (parked_index[0*INDEX_W +: INDEX_W]),
    .parked_class       (parked_class[0*2 +: 2]),
    .bins_idle          (bins_idle[0]),
    .sweep_done         (sweep_done[0]),
    .sweep_seq          (sweep_seq[0*8 +: 8]),
    .notice_sent        (notice_sent),
    .init_done          (bank_init_done[0])
  );

  pbm_bank #(
    .BANK (1)
  ) u_bank1 (
    .clk                (clk),
    .rst                (rst),
    .app_valid          (app_valid[1]),
    .app_ready          (app_ready[1]),
    .app_index          (app_index[1*INDEX_W +: INDEX_W]),
    .app_mask           (app_mask[1*MASK_W +: MASK_W]),
    .app_addr           (app_addr[1*ADDR_W +: ADDR_W]),
    .app_eop            (app_eop[1]),
    .pool_base          (pool_base),
    .pair_valid         (pair_valid[1]),
    .pair_ready         (pair_ready[1]),
    .pair_class         (pair_class),
    .pair_unit          (pair_unit),
    .pair_desc          (pair_desc),
    .pair_want          (pair_want[1*CLASSES +: CLASSES]),
    .link_valid         (link_valid[1]),
    .link_ready         (link_ready[1]),
    .link_desc          (link_desc[1*DESC_W +: DESC_W]),
    .link_unit          (link_unit[1*UNIT_W +: UNIT_W]),
    .link_order         (link_order[1*ORDER_W +: ORDER_W]),
    .link_prev          (link_prev[1*DESC_W +: DESC_W]),
    .close_valid        (close_valid[1]),
    .close_ready        (close_ready[1]),
    .close_desc         (close_desc[1*DESC_W +: DESC_W]),
    .close_mask         (close_mask[1*MASK_W +: MASK_W]),
    .close_index        (close_index[1*INDEX_W +: INDEX_W]),
    .close_kind         (close_kind[1]),
    .close_restore      (close_restore[1]),
    .cc_valid           (cc_valid[1]),
    .cc_ready           (cc_ready[1]),
    .cc_index           (cc_index[1*INDEX_W +: INDEX_W]),
    .cc_kind            (cc_kind[1]),
    .cc_handle          (cc_handle[1*HANDLE_W +: HANDLE_W]),
    .cc_head_unit       (cc_head_unit[1*UNIT_W +: UNIT_W]),
    .cc_mask            (cc_mask[1*MASK_W +: MASK_W]),
    .cc_restore         (cc_restore[1]),
    .hf_valid           (hf_valid[1]),
    .hf_ready           (hf_ready[1]),
    .hf_index           (hf_index),
    .hf_rsp_valid       (hf_rsp_valid[1]),
    .hf_rsp_status      (hf_rsp_status[1*2 +: 2]),
    .hf_rsp_handle      (hf_rsp_handle[1*HANDLE_W +: HANDLE_W]),
    .hf_rsp_head_unit   (hf_rsp_head_unit[1*UNIT_W +: UNIT_W]),
    .hf_rsp_mask        (hf_rsp_mask[1*MASK_W +: MASK_W]),
    .hf_rsp_restore     (hf_rsp_restore[1]),
    .flush_valid        (flush_valid[1]),
    .flush_ready        (flush_ready[1]),
    .flush_index        (flush_index),
    .ovf_done_valid     (ovf_done_valid[1]),
    .ovf_done_ok        (ovf_done_ok[1]),
    .ovf_done_index     (ovf_done_index[1*INDEX_W +: INDEX_W]),
    .ovf_done_handle    (ovf_done_handle[1*HANDLE_W +: HANDLE_W]),
    .ovf_done_head_unit (ovf_done_head_unit[1*UNIT_W +: UNIT_W]),
    .ovf_done_mask      (ovf_done_mask[1*MASK_W +: MASK_W]),
    .ovf_done_restore   (ovf_done_restore[1]),
    .ovf_done_seq       (ovf_done_seq[1*8 +: 8]),
    .line_valid         (line_valid[1]),
    .line_addr          (line_addr[1*(ADDR_W-5) +: ADDR_W-5]),
    .line_data          (line_data[1*LINE_W +: LINE_W]),
    .line_credit        (line_credit[1]),
    .line_seq           (line_seq[1*8 +: 8]),
    .grow_valid         (grow_valid[1]),
    .grow_index         (grow_index[1*INDEX_W +: INDEX_W]),
    .grow_order         (grow_order[1*ORDER_W +: ORDER_W]),
    .closed_valid       (closed_valid[1]),
    .closed_index       (closed_index[1*INDEX_W +: INDEX_W]),
    .parked             (parked[1]),
    .parked_index       (parked_index[1*INDEX_W +: INDEX_W]),
    .parked_class       (parked_class[1*2 +: 2]),
    .bins_idle          (bins_idle[1]),
    .sweep_done         (sweep_done[1]),
    .sweep_seq          (sweep_seq[1*8 +: 8]),
    .notice_sent        (notice_sent),
    .init_done          (bank_init_done[1])
  );

  pbm_bank #(
    .BANK (2)
  ) u_bank2 (
    .clk                (clk),
    .rst                (rst),
    .app_valid          (app_valid[2]),
    .app_ready          (app_ready[2]),
    .app_index          (app_index[2*INDEX_W +: INDEX_W]),
    .app_mask           (app_mask[2*MASK_W +: MASK_W]),
    .app_addr           (app_addr[2*ADDR_W +: ADDR_W]),
    .app_eop            (app_eop[2]),
    .pool_base          (pool_base),
    .pair_valid         (pair_valid[2]),
    .pair_ready         (pair_ready[2]),
    .pair_class         (pair_class),
    .pair_unit          (pair_unit),
    .pair_desc          (pair_desc),
    .pair_want          (pair_want[2*CLASSES +: CLASSES]),
    .link_valid         (link_valid[2]),
    .link_ready         (link_ready[2]),
    .link_desc          (link_desc[2*DESC_W +: DESC_W]),
    .link_unit          (link_unit[2*UNIT_W +: UNIT_W]),
    .link_order         (link_order[2*ORDER_W +: ORDER_W]),
    .link_prev          (link_prev[2*DESC_W +: DESC_W]),
    .close_valid        (close_valid[2]),
    .close_ready        (close_ready[2]),
    .close_desc         (close_desc[2*DESC_W +: DESC_W]),
    .close_mask         (close_mask[2*MASK_W +: MASK_W]),
    .close_index        (close_index[2*INDEX_W +: INDEX_W]),
    .close_kind         (close_kind[2]),
    .close_restore      (close_restore[2]),
    .cc_valid           (cc_valid[2]),
    .cc_ready           (cc_ready[2]),
    .cc_index           (cc_index[2*INDEX_W +: INDEX_W]),
    .cc_kind            (cc_kind[2]),
    .cc_handle          (cc_handle[2*HANDLE_W +: HANDLE_W]),
    .cc_head_unit       (cc_head_unit[2*UNIT_W +: UNIT_W]),
    .cc_mask            (cc_mask[2*MASK_W +: MASK_W]),
    .cc_restore         (cc_restore[2]),
    .hf_valid           (hf_valid[2]),
    .hf_ready           (hf_ready[2]),
    .hf_index           (hf_index),
    .hf_rsp_valid       (hf_rsp_valid[2]),
    .hf_rsp_status      (hf_rsp_status[2*2 +: 2]),
    .hf_rsp_handle      (hf_rsp_handle[2*HANDLE_W +: HANDLE_W]),
    .hf_rsp_head_unit   (hf_rsp_head_unit[2*UNIT_W +: UNIT_W]),
    .hf_rsp_mask        (hf_rsp_mask[2*MASK_W +: MASK_W]),
    .hf_rsp_restore     (hf_rsp_restore[2]),
    .flush_valid        (flush_valid[2]),
    .flush_ready        (flush_ready[2]),
    .flush_index        (flush_index),
    .ovf_done_valid     (ovf_done_valid[2]),
    .ovf_done_ok        (ovf_done_ok[2]),
    .ovf_done_index     (ovf_done_index[2*INDEX_W +: INDEX_W]),
    .ovf_done_handle    (ovf_done_handle[2*HANDLE_W +: HANDLE_W]),
    .ovf_done_head_unit (ovf_done_head_unit[2*UNIT_W +: UNIT_W]),
    .ovf_done_mask      (ovf_done_mask[2*MASK_W +: MASK_W]),
    .ovf_done_restore   (ovf_done_restore[2]),
    .ovf_done_seq       (ovf_done_seq[2*8 +: 8]),
    .line_valid         (line_valid[2]),
    .line_addr          (line_addr[2*(ADDR_W-5) +: ADDR_W-5]),
    .line_data          (line_data[2*LINE_W +: LINE_W]),
    .line_credit        (line_credit[2]),
    .line_seq           (line_seq[2*8 +: 8]),
    .grow_valid         (grow_valid[2]),
    .grow_index         (grow_index[2*INDEX_W +: INDEX_W]),
    .grow_order         (grow_order[2*ORDER_W +: ORDER_W]),
    .closed_valid       (closed_valid[2]),
    .closed_index       (closed_index[2*INDEX_W +: INDEX_W]),
    .parked             (parked[2]),
    .parked_index       (parked_index[2*INDEX_W +: INDEX_W]),
    .parked_class       (parked_class[2*2 +: 2]),
    .bins_idle          (bins_idle[2]),
    .sweep_done         (sweep_done[2]),
    .sweep_seq          (sweep_seq[2*8 +: 8]),
    .notice_sent        (notice_sent),
    .init_done          (bank_init_done[2])
  );

  pbm_bank #(
    .BANK (3)
  ) u_bank3 (
    .clk                (clk),
    .rst                (rst),
    .app_valid          (app_valid[3]),
    .app_ready          (app_ready[3]),
    .app_index          (app_index[3*INDEX_W +: INDEX_W]),
    .app_mask           (app_mask[3*MASK_W +: MASK_W]),
    .app_addr           (app_addr[3*ADDR_W +: ADDR_W]),
    .app_eop            (app_eop[3]),
    .pool_base          (pool_base),
    .pair_valid         (pair_valid[3]),
    .pair_ready         (pair_ready[3]),
    .pair_class         (pair_class),
    .pair_unit          (pair_unit),
    .pair_desc          (pair_desc),
    .pair_want          (pair_want[3*CLASSES +: CLASSES]),
    .link_valid         (link_valid[3]),
    .link_ready         (link_ready[3]),
    .link_desc          (link_desc[3*DESC_W +: DESC_W]),
    .link_unit          (link_unit[3*UNIT_W +: UNIT_W]),
    .link_order         (link_order[3*ORDER_W +: ORDER_W]),
    .link_prev          (link_prev[3*DESC_W +: DESC_W]),
    .close_valid        (close_valid[3]),
    .close_ready        (close_ready[3]),
    .close_desc         (close_desc[3*DESC_W +: DESC_W]),
    .close_mask         (close_mask[3*MASK_W +: MASK_W]),
    .close_index        (close_index[3*INDEX_W +: INDEX_W]),
    .close_kind         (close_kind[3]),
    .close_restore      (close_restore[3]),
    .cc_valid           (cc_valid[3]),
    .cc_ready           (cc_ready[3]),
    .cc_index           (cc_index[3*INDEX_W +: INDEX_W]),
    .cc_kind            (cc_kind[3]),
    .cc_handle          (cc_handle[3*HANDLE_W +: HANDLE_W]),
    .cc_head_unit       (cc_head_unit[3*UNIT_W +: UNIT_W]),
    .cc_mask            (cc_mask[3*MASK_W +: MASK_W]),
    .cc_restore         (cc_restore[3]),
    .hf_valid           (hf_valid[3]),
    .hf_ready           (hf_ready[3]),
    .hf_index           (hf_index),
    .hf_rsp_valid       (hf_rsp_valid[3]),
    .hf_rsp_status      (hf_rsp_status[3*2 +: 2]),
    .hf_rsp_handle      (hf_rsp_handle[3*HANDLE_W +: HANDLE_W]),
    .hf_rsp_head_unit   (hf_rsp_head_unit[3*UNIT_W +: UNIT_W]),
    .hf_rsp_mask        (hf_rsp_mask[3*MASK_W +: MASK_W]),
    .hf_rsp_restore     (hf_rsp_restore[3]),
    .flush_valid        (flush_valid[3]),
    .flush_ready        (flush_ready[3]),
    .flush_index        (flush_index),
    .ovf_done_valid     (ovf_done_valid[3]),
    .ovf_done_ok        (ovf_done_ok[3]),
    .ovf_done_index     (ovf_done_index[3*INDEX_W +: INDEX_W]),
    .ovf_done_handle    (ovf_done_handle[3*HANDLE_W +: HANDLE_W]),
    .ovf_done_head_unit (ovf_done_head_unit[3*UNIT_W +: UNIT_W]),
    .ovf_done_mask      (ovf_done_mask[3*MASK_W +: MASK_W]),
    .ovf_done_restore   (ovf_done_restore[3]),
    .ovf_done_seq       (ovf_done_seq[3*8 +: 8]),
    .line_valid         (line_valid[3]),
    .line_addr          (line_addr[3*(ADDR_W-5) +: ADDR_W-5]),
    .line_data          (line_data[3*LINE_W +: LINE_W]),
    .line_credit        (line_credit[3]),
    .line_seq           (line_seq[3*8 +: 8]),
    .grow_valid         (grow_valid[3]),
    .grow_index         (grow_index[3*INDEX_W +: INDEX_W]),
    .grow_order         (grow_order[3*ORDER_W +: ORDER_W]),
    .closed_valid       (closed_valid[3]),
    .closed_index       (closed_index[3*INDEX_W +: INDEX_W]),
    .parked             (parked[3]),
    .parked_index       (parked_index[3*INDEX_W +: INDEX_W]),
    .parked_class       (parked_class[3*2 +: 2]),
    .bins_idle          (bins_idle[3]),
    .sweep_done         (sweep_done[3]),
    .sweep_seq          (sweep_seq[3*8 +: 8]),
    .notice_sent        (notice_sent),
    .init_done          (bank_init_done[3])
  );

  // ------------------------------------------------------------------
  // Line path and AXI write master
  // ------------------------------------------------------------------
  pbm_line_path u_line_path (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .line_valid    (line_valid),
    .line_addr     (line_addr),
    .line_data     (line_data),
    .line_credit   (line_credit),
    .m_axi_awvalid (awvalid_q),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_wvalid  (wvalid_q),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (bready_q),
    .m_axi_bresp   (m_axi_bresp),
    .resp_count    (resp_count),
    .err_bresp     (err_bresp),
    .wq_valid      (wq_valid),
    .wq_unit       (wq_unit),
    .wq_empty      (wq_empty)
  );

  // ------------------------------------------------------------------
  // Allocator and tracker
  // ------------------------------------------------------------------
  pbm_alloc u_alloc (
    .clk         (clk),
    .rst         (rst),
    .chunk_valid (chunk_valid),
    .chunk_ready (chunk_ready),
    .chunk_unit  (chunk_unit),
    .free_valid  (free_valid),
    .free_ready  (free_ready),
    .free_unit   (free_unit),
    .free_order  (free_order),
    .free_units  (free_units),
    .alloc_fail  (alloc_fail),
    .init_done   (alloc_init_done)
  );

  pbm_tracker u_tracker (
    .clk               (clk),
    .rst               (rst),
    .chunk_valid       (chunk_valid),
    .chunk_ready       (chunk_ready),
    .chunk_unit        (chunk_unit),
    .free_valid        (free_valid),
    .free_ready        (free_ready),
    .free_unit         (free_unit),
    .free_order        (free_order),
    .pair_want         (pair_want),
    .pair_hold         (pair_hold),
    .pair_valid        (pair_valid),
    .pair_ready        (pair_ready),
    .pair_class        (pair_class),
    .pair_unit         (pair_unit),
    .pair_desc         (pair_desc),
    .link_valid        (link_valid),
    .link_ready        (link_ready),
    .link_desc         (link_desc),
    .link_unit         (link_unit),
    .link_order        (link_order),
    .link_prev         (link_prev),
    .close_valid       (close_valid),
    .close_ready       (close_ready),
    .close_desc        (close_desc),
    .close_mask        (close_mask),
    .close_index       (close_index),
    .close_kind        (close_kind),
    .close_restore     (close_restore),
    .cc_valid          (cc_valid),
    .cc_ready          (cc_ready),
    .cc_index          (cc_index),
    .cc_kind           (cc_kind),
    .cc_handle         (cc_handle),
    .cc_head_unit      (cc_head_unit),
    .cc_mask           (cc_mask),
    .cc_restore        (cc_restore),
    .td_valid          (td_valid),
    .td_ready          (td_ready),
    .td_handle         (td_handle),
    .td_tile           (td_tile),
    .err_tile          (err_tile),
    .list_freed_valid  (list_freed_valid),
    .list_freed_handle (list_freed_handle),
    .free_descs        (free_descs),
    .lists_idle        (lists_idle),
    .init_done         (tracker_init_done)
  );

  // ------------------------------------------------------------------
  // Overflow control
  // ------------------------------------------------------------------
  pbm_overflow u_overflow (
    .clk                (clk),
    .rst                (rst),
    .watermark          (watermark),
    .desc_reserve       (desc_reserve),
    .free_units         (free_units),
    .free_descs         (free_descs),
    .alloc_fail         (alloc_fail),
    .grow_valid         (grow_valid),
    .grow_index         (grow_index),
    .grow_order         (grow_order),
    .closed_valid       (closed_valid),
    .closed_index       (closed_index),
    .parked             (parked),
    .parked_index       (parked_index),
    .parked_class       (parked_class),
    .close_done         (cc_valid & cc_ready),
    .flush_valid        (flush_valid),
    .flush_ready        (flush_ready),
    .flush_index        (flush_index),
    .ovf_done_valid     (ovf_done_valid),
    .ovf_done_ok        (ovf_done_ok),
    .ovf_done_index     (ovf_done_index),
    .ovf_done_handle    (ovf_done_handle),
    .ovf_done_head_unit (ovf_done_head_unit),
    .ovf_done_mask      (ovf_done_mask),
    .ovf_done_restore   (ovf_done_restore),
    .ovf_done_seq       (ovf_done_seq),
    .sweep_done         (sweep_done),
    .sweep_seq          (sweep_seq),
    .resp_count         (resp_count),
    .list_freed_valid   (list_freed_valid),
    .list_freed_handle  (list_freed_handle),
    .eop_taken          (eop_taken),
    .notice_accepted    (notice_accepted),
    .notice_sent        (notice_sent),
    .pr_valid           (pr_valid),
    .pr_ready           (pr_ready),
    .pr_kind            (pr_kind),
    .pr_bin             (pr_bin),
    .pr_handle          (pr_handle),
    .pr_head_unit       (pr_head_unit),
    .pr_mask            (pr_mask),
    .pr_restore         (pr_restore),
    .pair_hold          (pair_hold),
    .eop_pending        (eop_pending)
  );

  // ------------------------------------------------------------------
  // Renderer interface
  // ------------------------------------------------------------------
  pbm_render_if u_render_if (
    .clk                  (clk),
    .rst                  (rst),
    .init_done            (init_done),
    .pool_base            (pool_base),
    .rnd_head_req_valid   (rnd_head_req_valid),
    .rnd_head_req_ready   (head_req_ready_q),
    .rnd_head_req_bin     (rnd_head_req_bin),
    .rnd_head_rsp_valid   (head_rsp_valid_q),
    .rnd_head_rsp_ready   (rnd_head_rsp_ready),
    .rnd_head_rsp_bin     (rnd_head_rsp_bin),
    .rnd_head_rsp_status  (rnd_head_rsp_status),
    .rnd_head_rsp_handle  (rnd_head_rsp_handle),
    .rnd_head_rsp_addr    (rnd_head_rsp_addr),
    .rnd_head_rsp_mask    (rnd_head_rsp_mask),
    .rnd_head_rsp_restore (rnd_head_rsp_restore),
    .rnd_tile_done_valid  (rnd_tile_done_valid),
    .rnd_tile_done_ready  (tile_done_ready_q),
    .rnd_tile_done_handle (rnd_tile_done_handle),
    .rnd_tile_done_tile   (rnd_tile_done_tile),
    .rnd_prender_valid    (prender_valid_q),
    .rnd_prender_ready    (rnd_prender_ready),
    .rnd_prender_kind     (rnd_prender_kind),
    .rnd_prender_bin      (rnd_prender_bin),
    .rnd_prender_handle   (rnd_prender_handle),
    .rnd_prender_addr     (rnd_prender_addr),
    .rnd_prender_mask     (rnd_prender_mask),
    .rnd_prender_save     (rnd_prender_save),
    .rnd_prender_restore  (rnd_prender_restore),
    .hf_valid             (hf_valid),
    .hf_ready             (hf_ready),
    .hf_index             (hf_index),
    .hf_rsp_valid         (hf_rsp_valid),
    .hf_rsp_status        (hf_rsp_status),
    .hf_rsp_handle        (hf_rsp_handle),
    .hf_rsp_head_unit     (hf_rsp_head_unit),
    .hf_rsp_mask          (hf_rsp_mask),
    .hf_rsp_restore       (hf_rsp_restore),
    .td_valid             (td_valid),
    .td_ready             (td_ready),
    .td_handle            (td_handle),
    .td_tile              (td_tile),
    .pr_valid             (pr_valid),
    .pr_ready             (pr_ready),
    .pr_kind              (pr_kind),
    .pr_bin               (pr_bin),
    .pr_handle            (pr_handle),
    .pr_head_unit         (pr_head_unit),
    .pr_mask              (pr_mask),
    .pr_restore           (pr_restore),
    .notice_accepted      (notice_accepted)
  );

  // ------------------------------------------------------------------
  // Pool idle
  // ------------------------------------------------------------------
  logic pool_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_idle <= 1'b1;
    end else begin
      pool_idle <= (&bins_idle) & lists_idle & wq_empty;
    end
  end

  // ------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------
  logic               cfg_enable;
  logic               cfg_clear;
  logic [6:0]         cfg_pool_base;
  logic [UNIT_W:0]    cfg_watermark;
  logic [DESC_W:0]    cfg_desc_reserve;
  logic               commit_start;
  logic               commit_pending;
  logic               snapshot_start;
  logic               snapshot_pending;
  logic               snapshot_load;
  logic [4:0]         snap_status;
  logic [4:0]         snap_errors;
  logic [UNIT_W:0]    snap_free_units;
  logic [DESC_W:0]    snap_free_descs;

  pbm_apb_regs u_apb_regs (
    .clk              (apb_pclk),
    .rst              (apb_rst),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (pready_q),
    .pslverr          (pslverr_q),
    .cfg_enable       (cfg_enable),
    .cfg_clear        (cfg_clear),
    .cfg_pool_base    (cfg_pool_base),
    .cfg_watermark    (cfg_watermark),
    .cfg_desc_reserve (cfg_desc_reserve),
    .commit_start     (commit_start),
    .commit_pending   (commit_pending),
    .snapshot_start   (snapshot_start),
    .snapshot_pending (snapshot_pending),
    .snapshot_load    (snapshot_load),
    .snap_status      (snap_status),
    .snap_errors      (snap_errors),
    .snap_free_units  (snap_free_units),
    .snap_free_descs  (snap_free_descs)
  );

  pbm_config_sync u_config_sync (
    .clk              (clk),
    .rst              (rst),
    .pclk             (apb_pclk),
    .prst             (apb_rst),
    .apb_rst_n        (apb_rst_n_sync),
    .commit_start     (commit_start),
    .commit_pending   (commit_pending),
    .snapshot_start   (snapshot_start),
    .snapshot_pending (snapshot_pending),
    .snapshot_load    (snapshot_load),
    .cfg_enable       (cfg_enable),
    .cfg_clear        (cfg_clear),
    .cfg_pool_base    (cfg_pool_base),
    .cfg_watermark    (cfg_watermark),
    .cfg_desc_reserve (cfg_desc_reserve),
    .snap_status      (snap_status),
    .snap_errors      (snap_errors),
    .snap_free_units  (snap_free_units),
    .snap_free_descs  (snap_free_descs),
    .init_done        (init_done),
    .pool_idle        (pool_idle),
    .eop_pending      (eop_pending),
    .free_units       (free_units),
    .free_descs       (free_descs),
    .err_command      (err_command),
    .err_box          (err_box),
    .err_tile         (err_tile),
    .err_bresp        (err_bresp),
    .enable           (enable),
    .pool_base        (pool_base),
    .watermark        (watermark),
    .desc_reserve     (desc_reserve)
  );

  // ------------------------------------------------------------------
  // Port handshakes gated by reset
  // ------------------------------------------------------------------
  assign tiler_ready         = tiler_ready_q     & core_rst_n_sync;
  assign rnd_head_req_ready  = head_req_ready_q  & core_rst_n_sync;
  assign rnd_head_rsp_valid  = head_rsp_valid_q  & core_rst_n_sync;
  assign rnd_tile_done_ready = tile_done_ready_q & core_rst_n_sync;
  assign rnd_prender_valid   = prender_valid_q   & core_rst_n_sync;
  assign m_axi_awvalid       = awvalid_q         & core_rst_n_sync;
  assign m_axi_wvalid        = wvalid_q          & core_rst_n_sync;
  assign m_axi_bready        = bready_q          & core_rst_n_sync;
  assign apb_pready          = pready_q          & apb_rst_n_sync;
  assign apb_pslverr         = pslverr_q         & apb_rst_n_sync;

  // ------------------------------------------------------------------
  // AXI constants
  // ------------------------------------------------------------------
  assign m_axi_awid    = 4'd0;
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awlock  = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot  = 3'd0;
  assign m_axi_awqos   = 4'd0;
  assign m_axi_wstrb   = '1;
  assign m_axi_wlast   = 1'b1;

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
