// Reset synchronizer, asynchronous assert and two-flop release

module urx_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In scan mode the tester drives the reset straight from the pin.
  assign rst_n = scan_mode ? rst_n_pin : stage2;

endmodule
