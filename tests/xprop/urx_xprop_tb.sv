`timescale 1ns/1ps

// Four-state run of urx from power-up: no unknown control output after reset
module urx_xprop_tb;
  localparam real CLK_PERIOD = 7.142;
  localparam real RING_PERIOD = 40.0;
  localparam real RUN_TIME = 13600.0;
  localparam int MIN_DECISIONS = 50;
  localparam int MIN_RESPONSES = 8;
  localparam int MAX_REPORTS = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] tx_sym = '0;
  logic        tx_valid = 1'b0;
  logic [39:0] adc_sample = '0;
  logic        adc_valid = 1'b0;
  logic [15:0] dec_symbol;
  logic        dec_valid;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  urx dut (
    .clk(clk),
    .rst_n(rst_n),
    .tx_sym(tx_sym),
    .tx_valid(tx_valid),
    .adc_sample(adc_sample),
    .adc_valid(adc_valid),
    .dec_symbol(dec_symbol),
    .dec_valid(dec_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks, asynchronous to each other
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #13.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // SRAM port controls: MEN, WEN and ADDR of ports A and B of all twelve macros
  logic [23:0]  ram_men;
  logic [23:0]  ram_wen;
  logic [191:0] ram_addr;

  `define RAM_PORTS(index, path) \
    assign ram_men[2 * index +: 2] = {path .B_MEN, path .A_MEN}; \
    assign ram_wen[2 * index +: 2] = {path .B_WEN, path .A_WEN}; \
    assign ram_addr[16 * index +: 16] = {path .B_ADDR, path .A_ADDR};

`ifdef NETLIST
  `RAM_PORTS(0, dut.\u_history0.u_history_ram.u_macro )
  `RAM_PORTS(1, dut.\u_history1.u_history_ram.u_macro )
  `RAM_PORTS(2, dut.\u_history2.u_history_ram.u_macro )
  `RAM_PORTS(3, dut.\u_history3.u_history_ram.u_macro )
  `RAM_PORTS(4, dut.\u_cancel0.u_coef_ram0.u_macro )
  `RAM_PORTS(5, dut.\u_cancel0.u_coef_ram1.u_macro )
  `RAM_PORTS(6, dut.\u_cancel1.u_coef_ram0.u_macro )
  `RAM_PORTS(7, dut.\u_cancel1.u_coef_ram1.u_macro )
  `RAM_PORTS(8, dut.\u_cancel2.u_coef_ram0.u_macro )
  `RAM_PORTS(9, dut.\u_cancel2.u_coef_ram1.u_macro )
  `RAM_PORTS(10, dut.\u_cancel3.u_coef_ram0.u_macro )
  `RAM_PORTS(11, dut.\u_cancel3.u_coef_ram1.u_macro )
`else
  `RAM_PORTS(0, dut.u_history0.u_history_ram.u_macro)
  `RAM_PORTS(1, dut.u_history1.u_history_ram.u_macro)
  `RAM_PORTS(2, dut.u_history2.u_history_ram.u_macro)
  `RAM_PORTS(3, dut.u_history3.u_history_ram.u_macro)
  `RAM_PORTS(4, dut.u_cancel0.u_coef_ram0.u_macro)
  `RAM_PORTS(5, dut.u_cancel0.u_coef_ram1.u_macro)
  `RAM_PORTS(6, dut.u_cancel1.u_coef_ram0.u_macro)
  `RAM_PORTS(7, dut.u_cancel1.u_coef_ram1.u_macro)
  `RAM_PORTS(8, dut.u_cancel2.u_coef_ram0.u_macro)
  `RAM_PORTS(9, dut.u_cancel2.u_coef_ram1.u_macro)
  `RAM_PORTS(10, dut.u_cancel3.u_coef_ram0.u_macro)
  `RAM_PORTS(11, dut.u_cancel3.u_coef_ram1.u_macro)
`endif

  function automatic string ram_name(int index);
    if (index < 4) return $sformatf("u_history%0d.u_history_ram", index);
    return $sformatf("u_cancel%0d.u_coef_ram%0d", (index - 4) / 2, index % 2);
  endfunction

  // Error reporting
  int errors = 0;
  int reports = 0;
  int dec_valid_unknown = 0;
  int dec_symbol_unknown = 0;
  int scan_out_unknown = 0;
  int ring_valid_unknown = 0;
  int ring_data_unknown = 0;

  function automatic void error(string message);
    errors++;
    if (reports < MAX_REPORTS) $display("ERROR %0t ns: %s", $realtime, message);
    reports++;
  endfunction

  // Core traffic: symbols every cycle with one gap, samples at the 32/33 cadence
  int interval = 0;
  int place = 0;

  always @(negedge clk) begin
    tx_sym <= $urandom;
    tx_valid <= ($realtime < 3000.0 || $realtime > 3010.0);
    adc_valid <= 1'b0;
    interval <= interval + 1;
    if (interval == (place == 15 ? 32 : 31)) begin
      interval <= 0;
      place <= (place + 1) % 16;
      adc_valid <= 1'b1;
      adc_sample <= {$urandom, $urandom};
    end
  end

  // Ring frames
  task automatic send_frame(input logic [63:0] bytes);
    for (int i = 7; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[8 * i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (16) @(negedge ring_clk);
  endtask

  task automatic request(input logic [7:0] hop, input bit write, input logic [15:0] address, input logic [31:0] data);
    send_frame({hop, 7'd0, write, address, data});
  endtask

  initial begin
    wait (ring_rst_n);
    repeat (4) @(negedge ring_clk);

    // configuration: pairs 0 to 2 run, pair 3 halted
    request(8'd0, 1'b1, 16'h0010, 32'h7);
    request(8'd0, 1'b1, 16'h0020, 32'hb);
    request(8'd0, 1'b1, 16'h0030, 32'h1);
    request(8'd0, 1'b1, 16'h0021, 32'd300);

    // frames for other nodes are forwarded
    request(8'd3, 1'b0, 16'h0000, 32'h0);
    send_frame(64'hff80_0000_5552_0001);

    // core accesses once the coefficient clear is over
    request(8'd0, 1'b0, 16'h0000, 32'h0);
    request(8'd0, 1'b1, 16'h1605, 32'h0001_fffe);
    request(8'd0, 1'b1, 16'h0045, 32'h0100);
    request(8'd0, 1'b0, 16'h0002, 32'h0);
    request(8'd0, 1'b0, 16'h1605, 32'h0);
    request(8'd0, 1'b0, 16'h0043, 32'h0);
  end

  // Resets: both asserted from time zero, released apart
  bit core_window = 1'b0;
  bit ring_window = 1'b0;

  initial begin
    #300.0 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    core_window = 1'b1;
  end

  initial begin
    #420.0 ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_window = 1'b1;
  end

  // Core outputs, checked mid-cycle from the third edge after the release
  int decisions = 0;

  always @(negedge clk) begin
    if (core_window) begin
      if ($isunknown(dec_valid)) begin
        dec_valid_unknown++;
        error($sformatf("dec_valid is %b", dec_valid));
      end
      if ($isunknown(dec_symbol)) begin
        dec_symbol_unknown++;
        error($sformatf("dec_symbol is %b", dec_symbol));
      end
      if ($isunknown(scan_out)) begin
        scan_out_unknown++;
        error($sformatf("scan_out is %b", scan_out));
      end
      if (dec_valid === 1'b1) decisions++;
    end
  end

  // Ring outputs
  int responses = 0;
  int forwarded = 0;
  int byte_index = 0;
  logic [63:0] frame;

  always @(negedge ring_clk) begin
    if (ring_window) begin
      if ($isunknown(ring_out_valid)) begin
        ring_valid_unknown++;
        error($sformatf("ring_out_valid is %b", ring_out_valid));
      end
      if ($isunknown(ring_out_data)) begin
        ring_data_unknown++;
        error($sformatf("ring_out_data is %b", ring_out_data));
      end
      if (ring_out_valid === 1'b1) begin
        if (byte_index == 0 && ring_out_data === 8'hff) responses++;
        if (byte_index == 0 && ring_out_data !== 8'hff) forwarded++;
        frame = {frame[55:0], ring_out_data};
        byte_index = (byte_index + 1) % 8;
        if (byte_index == 0) $display("%0t ns: ring frame out %h", $realtime, frame);
      end else begin
        byte_index = 0;
      end
    end
  end

  // SRAM controls in every cycle, resets included: an unknown enable could write a word
  int ram_errors = 0;

  always @(negedge clk) begin
    for (int i = 0; i < 24; i++) begin
      if ($isunknown(ram_men[i]) || $isunknown(ram_wen[i]) || (ram_men[i] !== 1'b0 && $isunknown(ram_addr[8 * i +: 8]))) begin
        ram_errors++;
        error($sformatf("%s port %s MEN %b WEN %b ADDR %b", ram_name(i / 2), i % 2 ? "B" : "A",
                        ram_men[i], ram_wen[i], ram_addr[8 * i +: 8]));
      end
    end
  end

  // Summary
  initial begin
    #(RUN_TIME);
    $display("decisions %0d, ring responses %0d, forwarded frames %0d", decisions, responses, forwarded);
    $display("unknown cycles: dec_valid %0d, dec_symbol %0d, scan_out %0d, ring_out_valid %0d, ring_out_data %0d",
             dec_valid_unknown, dec_symbol_unknown, scan_out_unknown, ring_valid_unknown, ring_data_unknown);
    $display("unknown SRAM controls: %0d", ram_errors);
    if (decisions < MIN_DECISIONS) error($sformatf("only %0d decisions, at least %0d expected", decisions, MIN_DECISIONS));
    if (responses < MIN_RESPONSES) error($sformatf("only %0d ring responses, at least %0d expected", responses, MIN_RESPONSES));
    if (forwarded < 1) error("no frame forwarded");
    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
