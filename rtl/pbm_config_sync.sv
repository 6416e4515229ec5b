// ------------------------------------------------------------------
// pbm_config_sync.sv    Configuration commit and status snapshot crossing
// ------------------------------------------------------------------

module pbm_config_sync
  import pbm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 pclk,
  input  logic                 prst,
  input  logic                 apb_rst_n,

  input  logic                 commit_start,
  output logic                 commit_pending,
  input  logic                 snapshot_start,
  output logic                 snapshot_pending,
  output logic                 snapshot_load,

  input  logic                 cfg_enable,
  input  logic                 cfg_clear,
  input  logic [6:0]           cfg_pool_base,
  input  logic [UNIT_W:0]      cfg_watermark,
  input  logic [DESC_W:0]      cfg_desc_reserve,
  output logic [4:0]           snap_status,
  output logic [4:0]           snap_errors,
  output logic [UNIT_W:0]      snap_free_units,
  output logic [DESC_W:0]      snap_free_descs,

  input  logic                 init_done,
  input  logic                 pool_idle,
  input  logic                 eop_pending,
  input  logic [UNIT_W:0]      free_units,
  input  logic [DESC_W:0]      free_descs,
  input  logic                 err_command,
  input  logic                 err_box,
  input  logic                 err_tile,
  input  logic                 err_bresp,

  output logic                 enable,
  output logic [6:0]           pool_base,
  output logic [UNIT_W:0]      watermark,
  output logic [DESC_W:0]      desc_reserve
);

  localparam logic [UNIT_W:0] WATERMARK_RESET    = 15'd14336;
  localparam logic [DESC_W:0] DESC_RESERVE_RESET = 11'd64;

  // ------------------------------------------------------------------
  // APB side of the handshakes
  // ------------------------------------------------------------------
  logic commit_req;
  logic commit_ack;
  logic commit_ack_apb;
  logic snapshot_req;
  logic snapshot_ack;
  logic snapshot_ack_apb;
  logic snapshot_ack_late;
  logic snapshot_ack_seen;
  logic snapshot_redo;
  logic snapshot_reset;
  logic snapshot_reset_apb;
  logic snapshot_reset_echo;

  pbm_sync u_commit_ack_sync (
    .clk      (pclk),
    .rst      (prst),
    .data_in  (commit_ack),
    .data_out (commit_ack_apb)
  );

  pbm_sync u_snapshot_ack_sync (
    .clk      (pclk),
    .rst      (prst),
    .data_in  (snapshot_ack),
    .data_out (snapshot_ack_apb)
  );

  // The snapshot acknowledge takes two stages more than the core's reset
  // flag, so that the flag raised by a core reset arrives while an
  // acknowledge sent before the reset is still seen.
  pbm_sync u_snapshot_reset_sync (
    .clk      (pclk),
    .rst      (prst),
    .data_in  (snapshot_reset),
    .data_out (snapshot_reset_apb)
  );

  always_ff @(posedge pclk) begin
    if (prst) begin
      commit_req   <= 1'b0;
      snapshot_req <= 1'b0;
    end else begin
      if (commit_ack_apb) begin
        commit_req <= 1'b0;
      end else if (commit_start) begin
        commit_req <= 1'b1;
      end
      if (snapshot_load) begin
        snapshot_req <= 1'b0;
      end else if (snapshot_start || snapshot_redo) begin
        snapshot_req <= 1'b1;
      end
    end
  end

  // The reset flag is returned to the core only once every acknowledge
  // sent before the reset has left the APB side's stages, and the core
  // takes no capture until the returned flag has fallen again.
  always_ff @(posedge pclk) begin
    if (prst) begin
      snapshot_ack_late   <= 1'b0;
      snapshot_ack_seen   <= 1'b0;
      snapshot_reset_echo <= 1'b0;
    end else begin
      snapshot_ack_late   <= snapshot_ack_apb;
      snapshot_ack_seen   <= snapshot_ack_late;
      snapshot_reset_echo <= snapshot_reset_apb
                           & (snapshot_reset_echo | ~(snapshot_ack_apb | snapshot_ack_late | snapshot_ack_seen));
    end
  end

  // An acknowledge met by the core's reset flag may have been sent before
  // a core reset. It loads nothing, and a load already made while it is
  // still seen is taken again, so the snapshot completes with a capture
  // from after the reset.
  assign commit_pending   = commit_req | commit_ack_apb;
  assign snapshot_pending = snapshot_req | snapshot_ack_seen;
  assign snapshot_load    = snapshot_req & snapshot_ack_seen & ~snapshot_reset_apb;
  assign snapshot_redo    = ~snapshot_req & snapshot_ack_seen & snapshot_reset_apb;

  // ------------------------------------------------------------------
  // APB reset seen from the core
  // ------------------------------------------------------------------
  logic       apb_out_of_reset;
  logic [1:0] apb_quiet;
  logic       apb_hold;

  // A core reset alone must not look like an APB reset, or a request
  // rising just after it would be ignored and never acknowledged.
  pbm_sync #(
    .RESET_VALUE (1'b1)
  ) u_apb_reset_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (apb_rst_n),
    .data_out (apb_out_of_reset)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_quiet <= 2'd0;
    end else if (!apb_out_of_reset) begin
      apb_quiet <= 2'd2;
    end else if (apb_quiet != 2'd0) begin
      apb_quiet <= apb_quiet - 2'd1;
    end
  end

  assign apb_hold = ~apb_out_of_reset | (apb_quiet != 2'd0);

  // ------------------------------------------------------------------
  // Commit request in the core
  // ------------------------------------------------------------------
  // The synchronizer has no reset and the previous sample is loaded, not
  // reset, so a request already high during a core reset is acknowledged
  // after it but never seen as rising.
  logic commit_req_core;
  logic commit_req_last;
  logic commit_armed;
  logic commit_apply;

  pbm_sync u_commit_req_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (commit_req),
    .data_out (commit_req_core)
  );

  always_ff @(posedge clk) begin
    commit_req_last <= commit_req_core;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_armed <= 1'b0;
      commit_ack   <= 1'b0;
    end else begin
      commit_armed <= 1'b1;
      commit_ack   <= commit_req_core;
    end
  end

  assign commit_apply = commit_req_core & ~commit_req_last & commit_armed & ~apb_hold;

  // ------------------------------------------------------------------
  // Running configuration
  // ------------------------------------------------------------------
  // The commit holding register on the APB side is stable from the COMMIT
  // write until the acknowledge returns, so it is read here directly.
  logic pool_base_refused;

  assign pool_base_refused = commit_apply & (cfg_pool_base != pool_base) & (enable | ~pool_idle);

  always_ff @(posedge clk) begin
    if (rst) begin
      enable       <= 1'b0;
      pool_base    <= '0;
      watermark    <= WATERMARK_RESET;
      desc_reserve <= DESC_RESERVE_RESET;
    end else if (commit_apply) begin
      enable       <= cfg_enable;
      watermark    <= cfg_watermark;
      desc_reserve <= cfg_desc_reserve;
      if (!enable && pool_idle) begin
        pool_base <= cfg_pool_base;
      end
    end
  end

  // ------------------------------------------------------------------
  // Sticky status and errors
  // ------------------------------------------------------------------
  logic       reset_seen;
  logic [4:0] errors;
  logic [4:0] error_events;

  assign error_events = {pool_base_refused, err_bresp, err_tile, err_box, err_command};

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      errors     <= '0;
    end else begin
      if (commit_apply) begin
        reset_seen <= 1'b0;
      end
      if (commit_apply && cfg_clear) begin
        errors <= error_events;
      end else begin
        errors <= errors | error_events;
      end
    end
  end

  // ------------------------------------------------------------------
  // Snapshot request in the core
  // ------------------------------------------------------------------
  // A four-phase handshake. The core takes a capture only while it sees
  // the APB side's acknowledge low, so the holding registers never change
  // while the APB side may load them. A core reset drops the acknowledge
  // and raises snapshot_reset, which stays up until the APB side returns
  // it. The APB side loads nothing while it sees the flag, so an
  // acknowledge sent before the reset loads nothing, and a request still
  // raised is captured again once the returned flag has fallen.
  logic snapshot_req_core;
  logic snapshot_ack_core;
  logic snapshot_echo_core;
  logic snapshot_take;

  pbm_sync u_snapshot_req_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (snapshot_req),
    .data_out (snapshot_req_core)
  );

  pbm_sync #(
    .RESET_VALUE (1'b1)
  ) u_snapshot_seen_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (snapshot_ack_seen),
    .data_out (snapshot_ack_core)
  );

  pbm_sync u_snapshot_echo_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (snapshot_reset_echo),
    .data_out (snapshot_echo_core)
  );

  assign snapshot_take = snapshot_req_core & ~snapshot_ack & ~snapshot_ack_core
                       & ~snapshot_reset & ~snapshot_echo_core & ~apb_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_ack   <= 1'b0;
      snapshot_reset <= 1'b1;
    end else begin
      if (snapshot_take) begin
        snapshot_ack <= 1'b1;
      end else if (!snapshot_req_core) begin
        snapshot_ack <= 1'b0;
      end
      if (snapshot_echo_core) begin
        snapshot_reset <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      snap_status     <= {eop_pending, pool_idle, enable, reset_seen, init_done};
      snap_errors     <= errors;
      snap_free_units <= free_units;
      snap_free_descs <= free_descs;
    end
  end

endmodule
