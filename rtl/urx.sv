// Jeanel-URX top: port registers, resets, the four pair slices, sample timing and the register ring

module urx #(
  parameter int CANCEL_MULTS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tx_sym,
  input  logic        tx_valid,
  input  logic [39:0] adc_sample,
  input  logic        adc_valid,
  output logic [15:0] dec_symbol,
  output logic        dec_valid,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Revision 2 is the final revision, with the DFE. Its extra nets and connections stand behind
  // URX_FINAL as well, because Yosys maps the base differently as soon as one more net exists, and the
  // base must synthesize to the same netlist as before.
`ifdef URX_FINAL
  localparam int REVISION = 2;
`else
  localparam int REVISION = 1;
`endif

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n;
  logic ring_domain_rst_n;

  urx_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_pin(rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n)
  );

  urx_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_pin(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n(ring_domain_rst_n)
  );

  // Core input registers
  logic [31:0] tx_sym_pin;
  logic        tx_valid_pin;
  logic        tx_taken;
  logic [39:0] adc_sample_pin;
  logic        adc_valid_pin;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_sym_pin <= '0;
      tx_valid_pin <= 1'b0;
      tx_taken <= 1'b0;
      adc_sample_pin <= '0;
      adc_valid_pin <= 1'b0;
    end else begin
      tx_sym_pin <= tx_sym;
      tx_valid_pin <= tx_valid;
      tx_taken <= 1'b1;
      adc_sample_pin <= adc_sample;
      adc_valid_pin <= adc_valid;
    end
  end

  // A cycle without tx_valid stores code 0 and marks a transmit gap.
  logic [31:0] tx_forced;
  logic        tx_gap;

  assign tx_forced = tx_valid_pin ? tx_sym_pin : 32'd0;
  assign tx_gap = tx_taken && !tx_valid_pin;

  // Ring input registers
  logic [7:0] ring_in_data_pin;
  logic       ring_in_valid_pin;

  always_ff @(posedge ring_clk or negedge ring_domain_rst_n) begin
    if (!ring_domain_rst_n) begin
      ring_in_data_pin <= '0;
      ring_in_valid_pin <= 1'b0;
    end else begin
      ring_in_data_pin <= ring_in_data;
      ring_in_valid_pin <= ring_in_valid;
    end
  end

  // Sample timing
  logic        sample_accept;
  logic        sample_overrun;
  logic        sample_predicted;
  logic [2:0]  sample_set;
  logic        locked;
  logic        lock_lost;
  logic        pass_issue;
  logic [2:0]  issue_set;
  logic [10:0] issue_base;
  logic        issue_full;
  logic [10:0] sym_count;

  urx_sample_timing u_timing (
    .clk(clk),
    .rst_n(core_rst_n),
    .adc_valid_pin(adc_valid_pin),
    .sample_accept(sample_accept),
    .sample_overrun(sample_overrun),
    .sample_predicted(sample_predicted),
    .sample_set(sample_set),
    .locked(locked),
    .lock_lost(lock_lost),
    .pass_issue(pass_issue),
    .issue_set(issue_set),
    .issue_base(issue_base),
    .issue_full(issue_full),
    .sym_count(sym_count),
    .sym_filled(),
    .sym_total()
  );

  // Core configuration copy
  logic [3:0][4:0]  active_control;
  logic [3:0][10:0] active_delay;
  logic [3:0][11:0] active_step;

  // Pair slices
  logic [3:0][13:0] est_value;
`ifdef URX_FINAL
  logic [3:0]       est_valid;
`endif
  logic [3:0]       clear_busy;
  logic [3:0][12:0] res_value;
  logic [3:0]       res_strobe;
  logic [3:0][12:0] err_value;
  logic [3:0]       err_strobe;
  logic [3:0][3:0]  decision;
  logic [3:0]       decision_valid;

  logic [3:0]       tap_req;
  logic             tap_write;
  logic [2:0]       tap_index;
  logic [15:0]      tap_wdata;
  logic [3:0]       tap_done;
  logic [3:0][1:0]  tap_status;
  logic [3:0][15:0] tap_rdata;

  logic [3:0]       acc_req;
  logic             acc_write;
  logic             acc_bank;
  logic [7:0]       acc_word;
  logic [31:0]      acc_wdata;
  logic [3:0]       acc_done;
  logic [3:0][1:0]  acc_status;
  logic [3:0][31:0] acc_rdata;

  logic [3:0]       pass_launch;
  logic [3:0]       read_current;
  logic [3:0]       read_previous;
  logic [3:0][4*CANCEL_MULTS-1:0] current_symbols;
  logic [3:0][4*CANCEL_MULTS-1:0] previous_symbols;

  // History and canceller of each pair
  urx_history #(
    .CANCEL_MULTS(CANCEL_MULTS)
  ) u_history0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tx_pair(tx_forced[7:0]),
    .sym_count(sym_count),
    .pass_start(pass_launch[0]),
    .issue_base(issue_base),
    .issue_delay(active_delay[0]),
    .read_current(read_current[0]),
    .read_previous(read_previous[0]),
    .current_symbols(current_symbols[0]),
    .previous_symbols(previous_symbols[0])
  );

  urx_canceller #(
    .CANCEL_MULTS(CANCEL_MULTS)
  ) u_cancel0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cancel_enable(active_control[0][0]),
    .cancel_adapt(active_control[0][1]),
    .train(active_control[0][3]),
    .delay(active_delay[0]),
    .cancel_step(active_step[0][3:0]),
    .sample_accept(sample_accept),
    .sample_arrival(adc_valid_pin),
    .sample_predicted(sample_predicted),
    .sample_set(sample_set),
    .locked(locked),
    .lock_lost(lock_lost),
    .pass_issue(pass_issue),
    .issue_set(issue_set),
    .issue_base(issue_base),
    .issue_full(issue_full),
    .pass_launch(pass_launch[0]),
    .res_value(res_value[0]),
    .res_strobe(res_strobe[0]),
    .err_value(err_value[0]),
    .err_strobe(err_strobe[0]),
    .read_current(read_current[0]),
    .read_previous(read_previous[0]),
    .current_symbols(current_symbols[0]),
    .previous_symbols(previous_symbols[0]),
    .est_value(est_value[0]),
`ifdef URX_FINAL
    .est_valid(est_valid[0]),
`else
    .est_valid(),
`endif
    .clear_busy(clear_busy[0]),
    .acc_req(acc_req[0]),
    .acc_write(acc_write),
    .acc_bank(acc_bank),
    .acc_word(acc_word),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done[0]),
    .acc_status(acc_status[0]),
    .acc_rdata(acc_rdata[0])
  );

  urx_history #(
    .CANCEL_MULTS(CANCEL_MULTS)
  ) u_history1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tx_pair(tx_forced[15:8]),
    .sym_count(sym_count),
    .pass_start(pass_launch[1]),
    .issue_base(issue_base),
    .issue_delay(active_delay[1]),
    .read_current(read_current[1]),
    .read_previous(read_previous[1]),
    .current_symbols(current_symbols[1]),
    .previous_symbols(previous_symbols[1])
  );

  urx_canceller #(
    .CANCEL_MULTS(CANCEL_MULTS)
  ) u_cancel1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cancel_enable(active_control[1][0]),
    .cancel_adapt(active_control[1][1]),
    .train(active_control[1][3]),
    .delay(active_delay[1]),
    .cancel_step(active_step[1][3:0]),
    .sample_accept(sample_accept),
    .sample_arrival(adc_valid_pin),
    .sample_predicted(sample_predicted),
    .sample_set(sample_set),
    .locked(locked),
    .lock_lost(lock_lost),
    .pass_issue(pass_issue),
    .issue_set(issue_set),
    .issue_base(issue_base),
    .issue_full(issue_full),
    .pass_launch(pass_launch[1]),
    .res_value(res_value[1]),
    .res_strobe(res_strobe[1]),
    .err_value(err_value[1]),
    .err_strobe(err_strobe[1]),
    .read_current(read_current[1]),
    .read_previous(read_previous[1]),
    .current_symbols(current_symbols[1]),
    .previous_symbols(previous_symbols[1]),
    .est_value(est_value[1]),
`ifdef URX_FINAL
    .est_valid(est_valid[1]),
`else
    .est_valid(),
`endif
    .clear_busy(clear_busy[1]),
    .acc_req(acc_req[1]),
    .acc_write(acc_write),
    .acc_bank(acc_bank),
    .acc_word(acc_word),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done[1]),
    .acc_status(acc_status[1]),
    .acc_rdata(acc_rdata[1])
  );

  urx_history #(
    .CANCEL_MULTS(CANCEL_MULTS)
  ) u_history2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tx_pair(tx_forced[23:16]),
    .sym_count(sym_count),
    .pass_start(pass_launch[2]),
    .issue_base(issue_base),
    .issue_delay(active_delay[2]),
    .read_current(read_current[2]),
    .read_previous(read_previous[2]),
    .current_symbols(current_symbols[2]),
    .previous_symbols(previous_symbols[2])
  );

  urx_canceller #(
    .CANCEL_MULTS(CANCEL_MULTS)
  ) u_cancel2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cancel_enable(active_control[2][0]),
    .cancel_adapt(active_control[2][1]),
    .train(active_control[2][3]),
    .delay(active_delay[2]),
    .cancel_step(active_step[2][3:0]),
    .sample_accept(sample_accept),
    .sample_arrival(adc_valid_pin),
    .sample_predicted(sample_predicted),
    .sample_set(sample_set),
    .locked(locked),
    .lock_lost(lock_lost),
    .pass_issue(pass_issue),
    .issue_set(issue_set),
    .issue_base(issue_base),
    .issue_full(issue_full),
    .pass_launch(pass_launch[2]),
    .res_value(res_value[2]),
    .res_strobe(res_strobe[2]),
    .err_value(err_value[2]),
    .err_strobe(err_strobe[2]),
    .read_current(read_current[2]),
    .read_previous(read_previous[2]),
    .current_symbols(current_symbols[2]),
    .previous_symbols(previous_symbols[2]),
    .est_value(est_value[2]),
`ifdef URX_FINAL
    .est_valid(est_valid[2]),
`else
    .est_valid(),
`endif
    .clear_busy(clear_busy[2]),
    .acc_req(acc_req[2]),
    .acc_write(acc_write),
    .acc_bank(acc_bank),
    .acc_word(acc_word),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done[2]),
    .acc_status(acc_status[2]),
    .acc_rdata(acc_rdata[2])
  );

  urx_history #(
    .CANCEL_MULTS(CANCEL_MULTS)
  ) u_history3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tx_pair(tx_forced[31:24]),
    .sym_count(sym_count),
    .pass_start(pass_launch[3]),
    .issue_base(issue_base),
    .issue_delay(active_delay[3]),
    .read_current(read_current[3]),
    .read_previous(read_previous[3]),
    .current_symbols(current_symbols[3]),
    .previous_symbols(previous_symbols[3])
  );

  urx_canceller #(
    .CANCEL_MULTS(CANCEL_MULTS)
  ) u_cancel3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cancel_enable(active_control[3][0]),
    .cancel_adapt(active_control[3][1]),
    .train(active_control[3][3]),
    .delay(active_delay[3]),
    .cancel_step(active_step[3][3:0]),
    .sample_accept(sample_accept),
    .sample_arrival(adc_valid_pin),
    .sample_predicted(sample_predicted),
    .sample_set(sample_set),
    .locked(locked),
    .lock_lost(lock_lost),
    .pass_issue(pass_issue),
    .issue_set(issue_set),
    .issue_base(issue_base),
    .issue_full(issue_full),
    .pass_launch(pass_launch[3]),
    .res_value(res_value[3]),
    .res_strobe(res_strobe[3]),
    .err_value(err_value[3]),
    .err_strobe(err_strobe[3]),
    .read_current(read_current[3]),
    .read_previous(read_previous[3]),
    .current_symbols(current_symbols[3]),
    .previous_symbols(previous_symbols[3]),
    .est_value(est_value[3]),
`ifdef URX_FINAL
    .est_valid(est_valid[3]),
`else
    .est_valid(),
`endif
    .clear_busy(clear_busy[3]),
    .acc_req(acc_req[3]),
    .acc_write(acc_write),
    .acc_bank(acc_bank),
    .acc_word(acc_word),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done[3]),
    .acc_status(acc_status[3]),
    .acc_rdata(acc_rdata[3])
  );

`ifdef URX_FINAL
  // Decision feedback of each pair. Its tap accesses share the FFE tap port's index and data, and its
  // answers join those of the receive units.
  logic [3:0][31:0] dfe_feedback;
  logic [3:0]       dfe_req;
  logic [3:0]       answer_done;
  logic [3:0][1:0]  answer_status;
  logic [3:0][15:0] answer_rdata;

  for (genvar p = 0; p < 4; p++) begin : g_dfe
    logic        dfe_done;
    logic [1:0]  dfe_status;
    logic [15:0] dfe_rdata;

    urx_dfe u_dfe (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .sample_accept(sample_accept),
      .est_valid(est_valid[p]),
      .dfe_adapt(active_control[p][4]),
      .train(active_control[p][3]),
      .dfe_step(active_step[p][11:8]),
      .decision_valid(decision_valid[p]),
      .decision(decision[p]),
      .error(err_value[p]),
      .access_req(dfe_req[p]),
      .access_write(tap_write),
      .access_index(tap_index[1:0]),
      .access_wdata(tap_wdata),
      .access_done(dfe_done),
      .access_status(dfe_status),
      .access_rdata(dfe_rdata),
      .feedback(dfe_feedback[p])
    );

    assign answer_done[p] = tap_done[p] || dfe_done;
    assign answer_status[p] = dfe_done ? dfe_status : tap_status[p];
    assign answer_rdata[p] = dfe_done ? dfe_rdata : tap_rdata[p];
  end
`endif

  // Receive units
  urx_receive u_receive0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sample(adc_sample_pin[9:0]),
    .sample_accept(sample_accept),
    .est_value(est_value[0]),
    .ffe_adapt(active_control[0][2]),
    .train(active_control[0][3]),
    .ffe_step(active_step[0][7:4]),
`ifdef URX_FINAL
    .dfe_adapt(active_control[0][4]),
    .dfe_sum(dfe_feedback[0]),
`else
    .dfe_sum(32'd0),
`endif
    .decision(decision[0]),
    .decision_valid(decision_valid[0]),
    .res_value(res_value[0]),
    .res_strobe(res_strobe[0]),
    .err_value(err_value[0]),
    .err_strobe(err_strobe[0]),
    .tap_req(tap_req[0]),
    .tap_write(tap_write),
    .tap_index(tap_index),
    .tap_wdata(tap_wdata),
    .tap_done(tap_done[0]),
    .tap_status(tap_status[0]),
    .tap_rdata(tap_rdata[0])
  );

  urx_receive u_receive1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sample(adc_sample_pin[19:10]),
    .sample_accept(sample_accept),
    .est_value(est_value[1]),
    .ffe_adapt(active_control[1][2]),
    .train(active_control[1][3]),
    .ffe_step(active_step[1][7:4]),
`ifdef URX_FINAL
    .dfe_adapt(active_control[1][4]),
    .dfe_sum(dfe_feedback[1]),
`else
    .dfe_sum(32'd0),
`endif
    .decision(decision[1]),
    .decision_valid(decision_valid[1]),
    .res_value(res_value[1]),
    .res_strobe(res_strobe[1]),
    .err_value(err_value[1]),
    .err_strobe(err_strobe[1]),
    .tap_req(tap_req[1]),
    .tap_write(tap_write),
    .tap_index(tap_index),
    .tap_wdata(tap_wdata),
    .tap_done(tap_done[1]),
    .tap_status(tap_status[1]),
    .tap_rdata(tap_rdata[1])
  );

  urx_receive u_receive2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sample(adc_sample_pin[29:20]),
    .sample_accept(sample_accept),
    .est_value(est_value[2]),
    .ffe_adapt(active_control[2][2]),
    .train(active_control[2][3]),
    .ffe_step(active_step[2][7:4]),
`ifdef URX_FINAL
    .dfe_adapt(active_control[2][4]),
    .dfe_sum(dfe_feedback[2]),
`else
    .dfe_sum(32'd0),
`endif
    .decision(decision[2]),
    .decision_valid(decision_valid[2]),
    .res_value(res_value[2]),
    .res_strobe(res_strobe[2]),
    .err_value(err_value[2]),
    .err_strobe(err_strobe[2]),
    .tap_req(tap_req[2]),
    .tap_write(tap_write),
    .tap_index(tap_index),
    .tap_wdata(tap_wdata),
    .tap_done(tap_done[2]),
    .tap_status(tap_status[2]),
    .tap_rdata(tap_rdata[2])
  );

  urx_receive u_receive3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sample(adc_sample_pin[39:30]),
    .sample_accept(sample_accept),
    .est_value(est_value[3]),
    .ffe_adapt(active_control[3][2]),
    .train(active_control[3][3]),
    .ffe_step(active_step[3][7:4]),
`ifdef URX_FINAL
    .dfe_adapt(active_control[3][4]),
    .dfe_sum(dfe_feedback[3]),
`else
    .dfe_sum(32'd0),
`endif
    .decision(decision[3]),
    .decision_valid(decision_valid[3]),
    .res_value(res_value[3]),
    .res_strobe(res_strobe[3]),
    .err_value(err_value[3]),
    .err_strobe(err_strobe[3]),
    .tap_req(tap_req[3]),
    .tap_write(tap_write),
    .tap_index(tap_index),
    .tap_wdata(tap_wdata),
    .tap_done(tap_done[3]),
    .tap_status(tap_status[3]),
    .tap_rdata(tap_rdata[3])
  );

  // Decision output registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dec_symbol <= '0;
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= decision_valid[0];
      if (decision_valid[0]) begin
        dec_symbol <= {decision[3], decision[2], decision[1], decision[0]};
      end
    end
  end

  // Ring node and registers
  logic        cmd_valid;
  logic        cmd_write;
  logic [15:0] cmd_address;
  logic [31:0] cmd_wdata;
  logic [1:0]  rsp_status;
  logic [31:0] rsp_rdata;
  logic        frame_error;
  logic        write_near;
  logic        core_start;
  logic        core_idle;
  logic        core_done;
  logic [1:0]  core_status;
  logic [31:0] core_rdata;
  logic        core_ready;
  logic        copy_request;
  logic        update_flag;

  logic [3:0][4:0]  ring_control;
  logic [3:0][10:0] ring_delay;
  logic [3:0][11:0] ring_step;

  urx_ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .in_data(ring_in_data_pin),
    .in_valid(ring_in_valid_pin),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_address(cmd_address),
    .cmd_wdata(cmd_wdata),
    .rsp_status(rsp_status),
    .rsp_rdata(rsp_rdata),
    .frame_error(frame_error),
    .write_near(write_near)
  );

  urx_regs #(
    .REVISION(REVISION)
  ) u_regs (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_address(cmd_address),
    .cmd_wdata(cmd_wdata),
    .rsp_status(rsp_status),
    .rsp_rdata(rsp_rdata),
    .frame_error(frame_error),
    .write_near(write_near),
    .core_start(core_start),
    .core_idle(core_idle),
    .core_done(core_done),
    .core_status(core_status),
    .core_rdata(core_rdata),
    .core_ready(core_ready),
    .copy_request(copy_request),
    .update_flag(update_flag),
    .control(ring_control),
    .delay(ring_delay),
    .step(ring_step)
  );

  urx_config_sync #(
    .REVISION(REVISION)
  ) u_config_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .update_flag(update_flag),
    .ring_control(ring_control),
    .ring_delay(ring_delay),
    .ring_step(ring_step),
    .copy_request_ring(copy_request),
    .control(active_control),
    .delay(active_delay),
    .step(active_step)
  );

  urx_status_sync u_status_sync (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .ring_start(core_start),
    .ring_write(cmd_write),
    .ring_address(cmd_address),
    .ring_wdata(cmd_wdata),
    .ring_idle(core_idle),
    .ring_done(core_done),
    .ring_status(core_status),
    .ring_rdata(core_rdata),
    .ring_core_ready(core_ready),
    .clk(clk),
    .rst_n(core_rst_n),
    .clear_busy(clear_busy),
    .locked(locked),
    .lock_lost(lock_lost),
    .tx_gap(tx_gap),
    .sample_overrun(sample_overrun),
    .active_control(active_control),
    .active_delay(active_delay),
    .tap_req(tap_req),
`ifdef URX_FINAL
    .dfe_req(dfe_req),
`endif
    .tap_write(tap_write),
    .tap_index(tap_index),
    .tap_wdata(tap_wdata),
`ifdef URX_FINAL
    .tap_done(answer_done),
    .tap_status(answer_status),
    .tap_rdata(answer_rdata),
`else
    .tap_done(tap_done),
    .tap_status(tap_status),
    .tap_rdata(tap_rdata),
`endif
    .acc_req(acc_req),
    .acc_write(acc_write),
    .acc_bank(acc_bank),
    .acc_word(acc_word),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_status(acc_status),
    .acc_rdata(acc_rdata)
  );

endmodule
