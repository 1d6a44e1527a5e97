`timescale 1ns/1ps

// Scan shift through all eight chains of a stitched urx netlist
module urx_scan_tb;
  localparam real PERIOD = 40.0;
  localparam real RING_OFFSET = 10.0;
  localparam int MAX_SHIFTS = 8192;
  localparam int FLUSH_BITS = 64;
  localparam int MAX_REPORTS = 5;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [31:0] tx_sym = '0;
  logic [39:0] adc_sample = '0;
  logic [7:0]  ring_in_data = '0;
  logic        functional_valid = 1'b0;
  wire  [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire  [15:0] dec_symbol;
  wire         dec_valid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;

  // Shift mode throughout, resets inactive, functional inputs toggling
  urx dut (
    .clk(clk),
    .rst_n(1'b1),
    .tx_sym(tx_sym),
    .tx_valid(functional_valid),
    .adc_sample(adc_sample),
    .adc_valid(functional_valid),
    .dec_symbol(dec_symbol),
    .dec_valid(dec_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_data(ring_in_data),
    .ring_in_valid(functional_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the shift period. ring_clk lags by a quarter period, so that a chain that
  // crosses between the domains shifts by a wrong number of stages.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  always @(negedge clk) begin
    tx_sym <= $urandom;
    adc_sample <= {$urandom, $urandom};
    ring_in_data <= $urandom;
    functional_valid <= $urandom;
  end

  // Chain lengths and inversions from the netlist trace
  int length [8];
  int invert [8];
  int shifts = 0;
  int errors = 0;

  initial begin
    int value;
    for (int c = 0; c < 8; c++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value) || value < 1) begin
        $display("ERROR no length for chain %0d", c);
        errors++;
      end
      length[c] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", c), value));
      invert[c] = value;
      if (length[c] + FLUSH_BITS > shifts) shifts = length[c] + FLUSH_BITS;
    end
    if (shifts > MAX_SHIFTS) begin
      $display("ERROR chains longer than the bench's %0d shifts", MAX_SHIFTS - FLUSH_BITS);
      errors++;
      shifts = 0;
    end
  end

  // Each chain shifts 0011 0101 and then a pseudo-random sequence of its own, driven after the
  // falling edge of its clock, until the longest chain has passed FLUSH_BITS bits. Bit n reaches
  // scan_out after length rising edges, so it is checked at falling edge n + length.
  for (genvar c = 0; c < 8; c++) begin : chain
    wire clock = (c < 7) ? clk : ring_clk;
    logic drive = 1'b0;
    logic [15:0] lfsr = 16'hace1 ^ (16'(c) << 4);
    logic [MAX_SHIFTS-1:0] sent;
    int n = 0;
    int compared = 0;
    int mismatches = 0;
    logic expected;

    assign scan_in[c] = drive;

    always @(negedge clock) begin
      if (n < shifts) begin
        if (n >= length[c]) begin
          expected = sent[n - length[c]] ^ (invert[c] != 0);
          compared++;
          if (scan_out[c] !== expected) begin
            if (mismatches < MAX_REPORTS) begin
              $display("ERROR chain %0d shift %0d: scan_out %b, expected %b", c, n, scan_out[c], expected);
            end
            mismatches++;
          end
        end
        sent[n] = (n < 8) ? 8'b0011_0101 >> (7 - n) : lfsr[0];
        drive <= sent[n];
        if (n >= 8) lfsr <= {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        n++;
      end
    end
  end

  // Summary
  task automatic summary(input int c, input int compared, input int mismatches);
    $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", c, length[c], compared, mismatches);
    if (mismatches > 0 || compared != shifts - length[c] || compared < FLUSH_BITS) errors++;
  endtask

  initial begin
    #1;
    #((shifts + 2) * PERIOD + RING_OFFSET);
    summary(0, chain[0].compared, chain[0].mismatches);
    summary(1, chain[1].compared, chain[1].mismatches);
    summary(2, chain[2].compared, chain[2].mismatches);
    summary(3, chain[3].compared, chain[3].mismatches);
    summary(4, chain[4].compared, chain[4].mismatches);
    summary(5, chain[5].compared, chain[5].mismatches);
    summary(6, chain[6].compared, chain[6].mismatches);
    summary(7, chain[7].compared, chain[7].mismatches);
    if (errors == 0 && shifts > 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
