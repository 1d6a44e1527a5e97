// Configuration crossing: the core copies the whole ring register set in one cycle when the synchronized
// update flag changes. After its reset the core holds a copy request until the next copy arrives.

module urx_config_sync #(
  parameter int REVISION = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             update_flag,
  input  logic [3:0][4:0]  ring_control,
  input  logic [3:0][10:0] ring_delay,
  input  logic [3:0][11:0] ring_step,
  output logic             copy_request_ring,
  output logic [3:0][4:0]  control,
  output logic [3:0][10:0] delay,
  output logic [3:0][11:0] step
);

  localparam logic [11:0] STEP_RESET = REVISION >= 2 ? 12'h666 : 12'h066;

  // Update flag into the core
  logic flag_sync;
  logic flag_seen;
  logic [1:0] settle;
  logic copy_enable;

  urx_sync u_flag_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(update_flag),
    .q(flag_sync)
  );

  // The synchronizer leaves reset at 0 whatever the flag, so the edge it may show in the first cycles
  // after a core reset is not a ring update and is ignored. The copy request covers that time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_seen <= 1'b0;
      settle <= '0;
    end else begin
      flag_seen <= flag_sync;
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
    end
  end

  assign copy_enable = settle == 2'd3 && flag_sync != flag_seen;

  // Copy request level
  logic copy_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_request <= 1'b1;
    end else begin
      if (copy_enable) begin
        copy_request <= 1'b0;
      end
    end
  end

  urx_sync u_request_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(copy_request),
    .q(copy_request_ring)
  );

  // Core copy of the register set. The gate also opens in reset, so the copy takes its reset values even
  // when the reset was low from the first instant and never had a falling edge.
  logic copy_clock;

  urx_clock_gate u_copy_gate (
    .clk(clk),
    .enable(copy_enable || !rst_n),
    .test_enable(scan_en),
    .clk_gated(copy_clock)
  );

  always_ff @(posedge copy_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        control[p] <= '0;
        delay[p] <= 11'd48;
        step[p] <= STEP_RESET;
      end
    end else begin
      control <= ring_control;
      delay <= ring_delay;
      step <= ring_step;
    end
  end

endmodule
