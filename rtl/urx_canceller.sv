// Echo canceller of one pair.
// Each pass reads the 30 words of one coefficient set on port A of both SRAMs, oldest taps first, and
// accumulates CANCEL_MULTS tap products per cycle into the estimate, which is ready in the cycle after
// the predicted arrival edge. In the same pass the updaters add the stored error of the set, times the
// symbols of its previous use 513 symbols back, to every tap and write the word back on port B five
// cycles after its read. After a core reset the canceller first clears both SRAMs on port B.
// The pass schedule comes from the sample timing in the spine one cycle ahead, and the canceller starts
// each pass from its own register stage, which also takes the pair's configuration, so that no path
// runs from the spine's registers to the channel's in one cycle.
module urx_canceller #(
    parameter int CANCEL_MULTS = 4
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic                      cancel_enable,
    input  logic                      cancel_adapt,
    input  logic                      train,
    input  logic [10:0]               delay,
    input  logic [3:0]                cancel_step,
    input  logic                      sample_accept,
    input  logic                      sample_arrival,
    input  logic                      sample_predicted,
    input  logic [2:0]                sample_set,
    input  logic                      locked,
    input  logic                      lock_lost,
    input  logic                      pass_issue,
    input  logic [2:0]                issue_set,
    input  logic [10:0]               issue_base,
    input  logic                      issue_full,
    output logic                      pass_launch,
    input  logic [12:0]               res_value,
    input  logic                      res_strobe,
    input  logic [12:0]               err_value,
    input  logic                      err_strobe,
    output logic                      read_current,
    output logic                      read_previous,
    input  logic [4*CANCEL_MULTS-1:0] current_symbols,
    input  logic [4*CANCEL_MULTS-1:0] previous_symbols,
    output logic [13:0]               est_value,
    output logic                      est_valid,
    output logic                      clear_busy,
    input  logic                      acc_req,
    input  logic                      acc_write,
    input  logic                      acc_bank,
    input  logic [7:0]                acc_word,
    input  logic [31:0]               acc_wdata,
    output logic                      acc_done,
    output logic [1:0]                acc_status,
    output logic [31:0]               acc_rdata
);

    localparam int M = CANCEL_MULTS;
    localparam int T = 30 * M;

    localparam logic [1:0] STATUS_OK = 2'd0;
    localparam logic [1:0] STATUS_NOT_READY = 2'd1;
    localparam logic [1:0] STATUS_BUSY = 2'd2;

    // Pass schedule and configuration, registered from the spine
    logic        pass_start;
    logic [2:0]  pass_set;
    logic [10:0] pass_base;
    logic        pass_full;
    logic        pass_enable;
    logic        pass_adapt;
    logic        pass_train;
    logic [10:0] pass_delay;
    logic [3:0]  pass_step;

    // Pass launch
    logic        next_valid;
    logic [10:0] next_delay;
    logic        window;
    logic        pass_run;
    logic [7:0]  pass_word0;

    // Pass context, held from the pass start edge until the next pass starts
    logic        context_run;
    logic        context_estimate;
    logic        context_update;
    logic [2:0]  context_set;
    logic [7:0]  context_word0;
    logic [10:0] context_delay;
    logic        context_train;
    logic [10:0] context_base;
    logic [12:0] context_error;
    logic [3:0]  context_step;

    // Coefficient read sequence and pass tokens
    logic        read_active;
    logic [4:0]  read_count;
    logic [7:0]  read_word;
    logic        request_first;
    logic        request_last;
    logic [4:0]  token_first;
    logic [4:0]  token_last;
    logic [4:0]  token_run;
    logic [4:0]  token_write;
    logic        sum_last;
    logic        busy;

    // Stage context
    logic [12:0] update_error;
    logic [13:0] update_negated;
    logic [3:0]  update_step;
    logic [7:0]  update_word0;
    logic        tail_estimate;
    logic [2:0]  tail_set;
    logic [10:0] tail_delay;
    logic        tail_train;
    logic [10:0] tail_base;

    // Estimate and error of the sample
`ifdef URX_FINAL
    logic [6:0]  estimate_low;
    logic [12:0] estimate_upper_sum;
    logic [12:0] estimate_upper_carry;
    logic        estimate_carry;
    logic [6:0]  est_low;
    logic [12:0] est_upper_sum;
    logic [12:0] est_upper_carry;
    logic        est_carry;
    logic [12:0] est_high;
`else
    logic [19:0] estimate_upper;
    logic        estimate_carry;
    logic [19:0] est_hold;
    logic        est_carry;
    logic signed [19:0] est_total;
`endif
    logic [13:0] est_saturated;
    logic        est_ready;
    logic [2:0]  est_set;
    logic [10:0] est_delay;
    logic        est_train;
    logic [10:0] est_base;
    logic        error_pending;
    logic        error_commit;
    logic [12:0] error_value;
    logic [7:0][12:0] error_store;
    logic [7:0]  error_valid;
    logic [7:0][10:0] error_delay;
    logic [7:0][10:0] error_base;

    logic        context_clk;
    logic        stage_clk;
    logic        tail_clk;
    logic        result_clk;

    // Clear and access
    logic [7:0]  clear_address;
    logic [1:0]  access_status;
    logic        access_grant;
    logic        access_read;
    logic        access_write0;
    logic        access_write1;
    logic [2:0]  access_valid;
    logic [2:0]  access_reading;
    logic [2:0][1:0] access_code;
    logic [2:0]  access_side;

    // Channel and SRAM signals
    logic        read_enable;
    logic [7:0]  read_address;
    logic        capture_load;
    logic        write_enable0;
    logic        write_enable1;
    logic [7:0]  write_address;
    logic        update_load;
    logic        pipe_enable;
    logic [63:0] capture;
    logic [67:0] tap_sums;
    logic        coef_a_en;
    logic [7:0]  coef_a_addr;
    logic [31:0] coef0_rdata;
    logic [31:0] coef1_rdata;
    logic        coef0_b_en;
    logic        coef1_b_en;
    logic [7:0]  coef_b_addr;
    logic [31:0] coef0_wdata;
    logic [31:0] coef1_wdata;
    logic [31:0] unused_b0;
    logic [31:0] unused_b1;

    // The register stage: the start follows the issue unless the lock is lost in the cycle between, as the
    // sample timing would have decided. The configuration is taken in the same cycle as the issued pass, so a
    // pass and the history windows that it launches use one set of values (a ring write that lands in that
    // cycle reaches the pass a cycle later, which the crossing's free delay allows).
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_start <= 1'b0;
            pass_set <= 3'd0;
            pass_base <= 11'd0;
            pass_full <= 1'b0;
            pass_enable <= 1'b0;
            pass_adapt <= 1'b0;
            pass_train <= 1'b0;
            pass_delay <= 11'd0;
            pass_step <= 4'd0;
        end else begin
            pass_start <= pass_issue & ~lock_lost;
            pass_set <= issue_set;
            pass_base <= issue_base;
            pass_full <= issue_full;
            pass_enable <= cancel_enable;
            pass_adapt <= cancel_adapt;
            pass_train <= train;
            pass_delay <= delay;
            pass_step <= cancel_step;
        end
    end

    assign pass_launch = pass_start;

    // Stored error state of the set of the next pass, registered in the cycle before the pass starts,
    // when the set is already given. No error of that set is written or cleared in that cycle, so this is
    // the state at the start, and the history launch does not wait for the set lookup.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
            next_delay <= 11'd0;
        end else begin
            next_valid <= error_valid[pass_set];
            next_delay <= error_delay[pass_set];
        end
    end

    // A pass runs while enabled, after the clear and unless the lock is lost in its start cycle. It
    // estimates if the history holds its whole window, and it updates if the stored error of its set was
    // formed under the same delay. In the start cycle the timing is locked and no sample is due, so the
    // lock loss there is any arrival. We take it from the input register, since the sample timing's
    // lock loss comes too late to reach the history launches across the die in the same cycle.
    assign window = pass_full | ({1'b0, pass_base} >= {1'b0, pass_delay} + 12'(T - 1));
    assign pass_run = pass_start & ~sample_arrival & pass_enable & ~clear_busy;
    assign read_current = pass_run & window;
    assign read_previous = pass_run & pass_adapt & next_valid & (next_delay == pass_delay);
    assign pass_word0 = {pass_set, 5'd0} - {4'd0, pass_set, 1'b0};

    // Register banks that load on pass events run on gated clocks
    urx_clock_gate u_context_gate (
        .clk         (clk),
        .enable      (pass_start),
        .test_enable (scan_en),
        .clk_gated   (context_clk)
    );

    urx_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (token_first[0]),
        .test_enable (scan_en),
        .clk_gated   (stage_clk)
    );

    urx_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (request_last),
        .test_enable (scan_en),
        .clk_gated   (tail_clk)
    );

    urx_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (sum_last),
        .test_enable (scan_en),
        .clk_gated   (result_clk)
    );

    always_ff @(posedge context_clk or negedge rst_n) begin
        if (!rst_n) begin
            context_run <= 1'b0;
            context_estimate <= 1'b0;
            context_update <= 1'b0;
            context_set <= 3'd0;
            context_word0 <= 8'd0;
            context_delay <= 11'd0;
            context_train <= 1'b0;
            context_base <= 11'd0;
            context_step <= 4'd0;
        end else begin
            context_run <= pass_run;
            context_estimate <= read_current;
            context_update <= read_previous;
            context_set <= pass_set;
            context_word0 <= pass_word0;
            context_delay <= pass_delay;
            context_train <= pass_train;
            context_base <= pass_base;
            context_step <= pass_step;
        end
    end

    always_ff @(posedge context_clk) begin
        context_error <= error_store[pass_set];
    end

    // Coefficient reads, one word of both SRAMs per cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_count <= 5'd0;
            read_word <= 8'd0;
        end else if (pass_start) begin
            read_active <= 1'b1;
            read_count <= 5'd0;
            read_word <= pass_word0;
        end else if (read_active) begin
            read_active <= read_count != 5'd29;
            read_count <= read_count + 5'd1;
            read_word <= read_word + 8'd1;
        end
    end

    assign request_first = read_active & (read_count == 5'd0);
    assign request_last = read_active & (read_count == 5'd29);

    // Tokens per stage: 0 SRAM address, 1 SRAM output, 2 capture, 3 taps, 4 products
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_first <= 5'd0;
            token_last <= 5'd0;
            token_run <= 5'd0;
            token_write <= 5'd0;
            sum_last <= 1'b0;
        end else begin
            token_first <= {token_first[3:0], request_first};
            token_last <= {token_last[3:0], request_last};
            token_run <= {token_run[3:0], read_active & context_run};
            token_write <= {token_write[3:0], read_active & context_run & context_update};
            sum_last <= token_last[4];
        end
    end

    assign busy = (read_active & context_run) | (|token_run);

    // Stage context, loaded when the first word of a pass reaches the updaters. The previous pass
    // uses it until the cycle before, and this pass from the cycle after.
    always_ff @(posedge stage_clk) begin
        update_error <= context_error;
        update_negated <= -14'(signed'(context_error));
    end

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_step <= 4'd0;
            update_word0 <= 8'd0;
        end else begin
            update_step <= context_step;
            update_word0 <= context_word0;
        end
    end

    // Context of the estimate, kept past the start of the next pass
    always_ff @(posedge tail_clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_estimate <= 1'b0;
            tail_set <= 3'd0;
            tail_delay <= 11'd0;
            tail_train <= 1'b0;
            tail_base <= 11'd0;
        end else begin
            tail_estimate <= context_estimate;
            tail_set <= context_set;
            tail_delay <= context_delay;
            tail_train <= context_train;
            tail_base <= context_base;
        end
    end

    // Lock of the pass: set when a pass starts under the lock and cleared by any lock loss until its sum
    // completes, so that an estimate is used only under the lock that predicted its pass
    logic context_lock;
    logic tail_lock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_lock <= 1'b0;
            tail_lock <= 1'b0;
        end else begin
            if (pass_start) begin
                context_lock <= ~lock_lost;
            end else if (lock_lost) begin
                context_lock <= 1'b0;
            end
            if (request_last) begin
                tail_lock <= context_lock & ~lock_lost;
            end else if (lock_lost) begin
                tail_lock <= 1'b0;
            end
        end
    end

    // Channel and spine
    assign read_enable = (read_active & context_run) | access_read;
    assign read_address = (read_active && context_run) ? read_word : acc_word;
    assign capture_load = token_run[1] | access_reading[1];
    assign update_load = token_write[4];
    assign write_enable0 = clear_busy | update_load | access_write0;
    assign write_enable1 = clear_busy | update_load | access_write1;
    assign pipe_enable = token_run[2] | token_run[3] | token_run[4];

    always_comb begin
        if (clear_busy) begin
            write_address = clear_address;
        end else if (update_load) begin
            write_address = token_first[4] ? update_word0 : coef_b_addr + 8'd1;
        end else begin
            write_address = acc_word;
        end
    end

    urx_cancel_channel u_channel (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .capture_load  (capture_load),
        .write_enable0 (write_enable0),
        .write_enable1 (write_enable1),
        .write_address (write_address),
        .update_load   (update_load),
        .access_load0  (access_write0),
        .access_load1  (access_write1),
        .access_data   (acc_wdata),
        .tap_sums      (tap_sums),
        .coef_a_en     (coef_a_en),
        .coef_a_addr   (coef_a_addr),
        .coef0_rdata   (coef0_rdata),
        .coef1_rdata   (coef1_rdata),
        .coef0_b_en    (coef0_b_en),
        .coef1_b_en    (coef1_b_en),
        .coef_b_addr   (coef_b_addr),
        .coef0_wdata   (coef0_wdata),
        .coef1_wdata   (coef1_wdata),
        .capture       (capture)
    );

    urx_cancel_spine #(
        .M (M)
    ) u_spine (
        .clk              (clk),
        .scan_en          (scan_en),
        .pipe_enable      (pipe_enable),
        .capture          (capture),
        .current_symbols  (current_symbols),
        .previous_symbols (previous_symbols),
        .sum_first        (token_first[4]),
        .update_error     (update_error),
        .update_negated   (update_negated),
        .update_step      (update_step),
        .tap_sums         (tap_sums),
`ifdef URX_FINAL
        .estimate_low         (estimate_low),
        .estimate_upper_sum   (estimate_upper_sum),
        .estimate_upper_carry (estimate_upper_carry),
`else
        .estimate_upper   (estimate_upper),
`endif
        .estimate_carry   (estimate_carry)
    );

    // Coefficient SRAMs, port A reads and port B writes
    urx_sram_2p u_coef_ram0 (
        .clk     (clk),
        .a_en    (coef_a_en),
        .a_write (1'b0),
        .a_addr  (coef_a_addr),
        .a_wdata (32'd0),
        .a_rdata (coef0_rdata),
        .b_en    (coef0_b_en),
        .b_write (1'b1),
        .b_addr  (coef_b_addr),
        .b_wdata (coef0_wdata),
        .b_rdata (unused_b0)
    );

    urx_sram_2p u_coef_ram1 (
        .clk     (clk),
        .a_en    (coef_a_en),
        .a_write (1'b0),
        .a_addr  (coef_a_addr),
        .a_wdata (32'd0),
        .a_rdata (coef1_rdata),
        .b_en    (coef1_b_en),
        .b_write (1'b1),
        .b_addr  (coef_b_addr),
        .b_wdata (coef1_wdata),
        .b_rdata (unused_b1)
    );

    // Estimate of the sample, taken at the predicted arrival edge
`ifdef URX_FINAL
    always_ff @(posedge result_clk) begin
        est_low <= estimate_low;
        est_carry <= estimate_carry;
        est_upper_sum <= estimate_upper_sum;
        est_upper_carry <= estimate_upper_carry;
    end

    // sat14(acc >>> 7), completed in the cycle after the estimate register. est_high is acc[26:14], so
    // acc >>> 7 is {est_high, est_low} and lies within 14 bits when acc[26:20], est_high[12:6], are all
    // equal.
    assign est_high = est_upper_sum + est_upper_carry + 13'(est_carry);

    always_comb begin
        if (!est_high[12] && est_high[11:6] != 6'h00) begin
            est_saturated = 14'h1fff;
        end else if (est_high[12] && est_high[11:6] != 6'h3f) begin
            est_saturated = 14'h2000;
        end else begin
            est_saturated = {est_high[6:0], est_low};
        end
    end
`else
    always_ff @(posedge result_clk) begin
        est_hold <= estimate_upper;
        est_carry <= estimate_carry;
    end

    // sat14(acc >>> 7), completed in the cycle after the estimate register
    assign est_total = signed'(est_hold + 20'(est_carry));

    always_comb begin
        if (est_total > 20'sd8191) begin
            est_saturated = 14'h1fff;
        end else if (est_total < -20'sd8192) begin
            est_saturated = 14'h2000;
        end else begin
            est_saturated = est_total[13:0];
        end
    end
`endif

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            est_set <= 3'd0;
            est_delay <= 11'd0;
            est_train <= 1'b0;
            est_base <= 11'd0;
        end else begin
            est_set <= tail_set;
            est_delay <= tail_delay;
            est_train <= tail_train;
            est_base <= tail_base;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_ready <= 1'b0;
        end else if (!locked) begin
            est_ready <= 1'b0;
        end else if (sum_last) begin
            est_ready <= tail_estimate & tail_lock & ~lock_lost;
        end
    end

    // An early or late sample gets no estimate
    assign est_valid = est_ready & locked & ~(sample_accept & ~sample_predicted);
    assign est_value = est_valid ? est_saturated : 14'd0;

    // Errors per set
    assign error_commit = error_pending & (est_train ? res_strobe : err_strobe);
    assign error_value = est_train ? res_value : err_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_pending <= 1'b0;
            error_valid <= 8'd0;
        end else if (lock_lost) begin
            error_pending <= 1'b0;
            error_valid <= 8'd0;
        end else begin
            if (sample_accept && sample_predicted) begin
                if (est_valid) begin
                    error_pending <= 1'b1;
                end else begin
                    error_valid[sample_set] <= 1'b0;
                end
            end else if (error_commit) begin
                error_pending <= 1'b0;
                error_valid[est_set] <= 1'b1;
            end
        end
    end

    for (genvar p = 0; p < 8; p++) begin : g_error
        logic        error_clk;
        logic [12:0] stored_error;
        logic [10:0] stored_delay;
        logic [10:0] stored_base;

        urx_clock_gate u_error_gate (
            .clk         (clk),
            .enable      (error_commit && (est_set == 3'(p))),
            .test_enable (scan_en),
            .clk_gated   (error_clk)
        );

        always_ff @(posedge error_clk) begin
            stored_error <= error_value;
        end

        always_ff @(posedge error_clk or negedge rst_n) begin
            if (!rst_n) begin
                stored_delay <= 11'd0;
                stored_base <= 11'd0;
            end else begin
                stored_delay <= est_delay;
                stored_base <= est_base;
            end
        end

        assign error_store[p] = stored_error;
        assign error_delay[p] = stored_delay;
        assign error_base[p] = stored_base;
    end

    // Post-reset coefficient clear, one word of both SRAMs per cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_busy <= 1'b1;
            clear_address <= 8'd0;
        end else if (clear_busy) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'd255) begin
                clear_busy <= 1'b0;
            end
        end
    end

    // Coefficient access from the ring, taken only while the pair is halted and no pass is in flight
    always_comb begin
        if (clear_busy) begin
            access_status = STATUS_NOT_READY;
        end else if (pass_enable || busy) begin
            access_status = STATUS_BUSY;
        end else begin
            access_status = STATUS_OK;
        end
    end

    assign access_grant = acc_req & (access_status == STATUS_OK);
    assign access_read = access_grant & ~acc_write;
    assign access_write0 = access_grant & acc_write & ~acc_bank;
    assign access_write1 = access_grant & acc_write & acc_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 3'd0;
            access_reading <= 3'd0;
            access_side <= 3'd0;
            access_code <= '0;
        end else begin
            access_valid <= {access_valid[1:0], acc_req};
            access_reading <= {access_reading[1:0], access_read};
            access_side <= {access_side[1:0], acc_bank};
            access_code[0] <= access_status;
            access_code[1] <= access_code[0];
            access_code[2] <= access_code[1];
        end
    end

    assign acc_done = access_valid[2];
    assign acc_status = access_code[2];
    always_comb begin
        if (!access_reading[2]) begin
            acc_rdata = 32'd0;
        end else if (access_side[2]) begin
            acc_rdata = capture[63:32];
        end else begin
            acc_rdata = capture[31:0];
        end
    end

    // Every update pairs the error with the window that formed it, the error state looked up ahead
    // of a pass is the state at its start, and a pass starts only while the timing is locked
    always @(posedge clk) begin
        if (rst_n && pass_start) begin
            assert (next_valid == error_valid[pass_set] && next_delay == error_delay[pass_set]);
            assert (locked);
            assert (lock_lost == sample_arrival);
        end
        if (rst_n && read_previous) begin
            assert (error_base[pass_set] == pass_base - 11'd513);
        end
        if (rst_n && sample_accept && sample_predicted && est_valid) begin
            assert (sample_set == est_set);
        end
    end

endmodule
