// Upstream sample timing: acceptance, lock, prediction and pass start.
// We measure the interval from each accepted sample to the next and lock on the one 33-cycle interval
// in every 16 samples. Locked, each sample is predicted 32 cycles after the last (33 after place 15),
// and any other arrival or a missing one drops the lock. The place of a sample gives its coefficient set
// and its symbol base, and each pass is started 36 cycles before its predicted arrival edge. The pass is
// issued here one cycle before its start, and each canceller starts it from its own register stage.
module urx_sample_timing (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        adc_valid_pin,
    output logic        sample_accept,
    output logic        sample_overrun,
    output logic        sample_predicted,
    output logic [2:0]  sample_set,
    output logic        locked,
    output logic        lock_lost,
    output logic        pass_issue,
    output logic [2:0]  issue_set,
    output logic [10:0] issue_base,
    output logic        issue_full,
    output logic [10:0] sym_count,
    output logic        sym_filled,
    output logic [10:0] sym_total
);

    localparam logic [5:0] MIN_SPACING = 6'd24;
    localparam logic [5:0] LOCK_INTERVAL = 6'd33;
    localparam logic [5:0] PASS_POINT = 6'd26;

    logic [5:0]  since;
    logic [3:0]  place;
    logic        departed;
    logic [10:0] base;
    logic        base_full;

    logic        spacing_ok;
    logic [5:0]  expected;
    logic        due;
    logic        departure;
    logic        lock_now;
    logic [3:0]  next_place;
    logic [10:0] next_base;
    logic        next_base_carry;
    logic        issue_next;
    logic        issue_due;
    logic        pass_step_extra;
    logic [10:0] pass_base_next;
    logic        pass_base_carry;

    // Acceptance and prediction
    assign spacing_ok = since >= MIN_SPACING;
    assign sample_accept = adc_valid_pin & spacing_ok;
    assign sample_overrun = adc_valid_pin & ~spacing_ok;
    assign expected = (place == 4'd15) ? 6'd33 : 6'd32;
    assign due = locked & (since == expected);
    assign sample_predicted = adc_valid_pin & due;
    assign next_place = place + 4'd1;
    assign sample_set = due ? next_place[2:0] : 3'd0;

    // Any arrival off the predicted edge, or none on it, is a departure
    assign departure = locked & (adc_valid_pin ^ due);
    assign lock_lost = departure;
    assign lock_now = ~locked & sample_accept & (since == LOCK_INTERVAL) & ~departed;

    // Symbol base advances 64 per sample and 65 into places 0 and 8
    assign {next_base_carry, next_base} = {1'b0, base} + 12'd64 + {11'd0, (next_place[2:0] == 3'd0)};

    // The pass start for place j + 2 is high in the cycle that ends 36 cycles before its arrival edge. Each
    // canceller registers it from pass_issue, less a lock loss in that cycle, so pass_issue is registered
    // 25 cycles after place j, or 26 when either interval on the way is 33, and is high in the cycle before
    // the start. The set is issued a cycle earlier still, so that each canceller holds it when it looks up
    // the stored error of that set ahead of the start. No sample is due in the cycle of the issue, so with
    // no departure in it the timing is still locked in the next cycle, the start cycle, in which a departure
    // still stops the pass in each canceller.
    assign issue_next = locked & (since == PASS_POINT - 6'd2 + {5'd0, (place == 4'd14) | (place == 4'd15)});
    assign issue_due = locked & ~departure & (since == PASS_POINT - 6'd1 + {5'd0, (place == 4'd14) | (place == 4'd15)});
    assign pass_step_extra = (place[2:0] == 3'd6) | (place[2:0] == 3'd7);
    assign {pass_base_carry, pass_base_next} = {1'b0, base} + 12'd128 + {11'd0, pass_step_extra};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since <= 6'h3f;
        end else if (sample_accept) begin
            since <= 6'd1;
        end else if (since != 6'h3f) begin
            since <= since + 6'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
            place <= 4'd0;
            departed <= 1'b0;
            base <= 11'd0;
            base_full <= 1'b0;
        end else begin
            if (departure) begin
                locked <= 1'b0;
            end else if (lock_now) begin
                locked <= 1'b1;
            end

            // A sample after a missed prediction is off phase, so it may not lock the timing
            if (departure && !adc_valid_pin) begin
                departed <= 1'b1;
            end else if (sample_accept) begin
                departed <= 1'b0;
            end

            if (lock_now) begin
                place <= 4'd0;
                base <= sym_count;
                base_full <= sym_filled;
            end else if (sample_predicted) begin
                place <= next_place;
                base <= next_base;
                base_full <= base_full | next_base_carry;
            end
        end
    end

    // Pass issue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_issue <= 1'b0;
            issue_set <= 3'd0;
            issue_base <= 11'd0;
            issue_full <= 1'b0;
        end else begin
            pass_issue <= issue_due;
            if (issue_next) begin
                issue_set <= place[2:0] + 3'd2;
            end
            if (issue_due) begin
                issue_base <= pass_base_next;
                issue_full <= base_full | pass_base_carry;
            end
        end
    end

    // Shared symbol counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_count <= 11'd0;
            sym_filled <= 1'b0;
        end else begin
            sym_count <= sym_count + 11'd2;
            if (sym_count == 11'd2046) begin
                sym_filled <= 1'b1;
            end
        end
    end

    assign sym_total = sym_count;

endmodule
