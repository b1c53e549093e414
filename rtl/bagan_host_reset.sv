// Host reset and link state
module bagan_host_reset (
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_reset_n,
  output logic fab_reset_n,
  output logic fab_clear,
  output logic fab_settled,
  output logic core_down,
  output logic core_clear,
  output logic core_toggle_clear,
  output logic core_events_enabled
);

  // The core reports itself down for this many cycles after its reset ends.
  // That covers the fabric side seeing the reset, clearing its acknowledges
  // and those reaching the core again, about 15 core cycles in all.
  localparam int CORE_SETTLE = 16;

  // The fabric side trusts the synchronised toggles and acknowledges only
  // this many cycles after its clear ends, so that a core that saw a short
  // fabric reset late has cleared its toggles by then.
  localparam int FAB_SETTLE = 4;

  logic       fab_reset_stage1;
  logic       fab_reset_stage2;
  logic       fab_core_up;
  logic [2:0] fab_settle_count;
  logic       core_fab_up;
  logic       core_up;
  logic [4:0] core_settle_count;
  logic [3:0] toggle_clear_delay;

  // Fabric reset pipeline
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_reset_stage1 <= 1'b0;
      fab_reset_stage2 <= 1'b0;
    end else begin
      fab_reset_stage1 <= 1'b1;
      fab_reset_stage2 <= fab_reset_stage1;
    end
  end

  assign fab_reset_n = fab_reset_stage2;

  // Core state
  assign core_down = !core_rst_n || !core_reset_n;

  // See the fabric reset on the core side
  bagan_sync u_fab_up_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (fab_reset_stage1),
    .sync_out (core_fab_up)
  );

  assign core_clear = core_down || !core_fab_up;

  // Count the core settle time
  always_ff @(posedge core_clk) begin
    if (core_down) begin
      core_settle_count <= 5'(CORE_SETTLE);
      core_up <= 1'b0;
    end else begin
      if (core_settle_count != '0) begin
        core_settle_count <= core_settle_count - 5'd1;
      end
      core_up <= (core_settle_count == '0);
    end
  end

  // Clear the toggles four core cycles after core_up falls, more than one
  // fabric period later, so that the fabric side always sees the core go
  // down first and never takes a falling toggle for an event.
  always_ff @(posedge core_clk) begin
    toggle_clear_delay <= {toggle_clear_delay[2:0], core_clear};
  end

  assign core_toggle_clear = toggle_clear_delay[3];
  assign core_events_enabled = core_up && !core_clear && (toggle_clear_delay == '0);

  // See the core state on the fabric side
  bagan_sync u_core_up_sync (
    .clk      (fab_clk),
    .rst_n    (fab_rst_n),
    .async_in (core_up),
    .sync_out (fab_core_up)
  );

  assign fab_clear = !fab_rst_n || !fab_reset_n || !fab_core_up;

  // Count the fabric settle time
  always_ff @(posedge fab_clk) begin
    if (fab_clear) begin
      fab_settle_count <= 3'(FAB_SETTLE);
    end else if (fab_settle_count != '0) begin
      fab_settle_count <= fab_settle_count - 3'd1;
    end
  end

  assign fab_settled = !fab_clear && (fab_settle_count == '0);

endmodule
