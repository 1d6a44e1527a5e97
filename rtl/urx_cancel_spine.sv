// Canceller logic in the spine: tap register, estimate multipliers, adder tree, accumulator and the
// first half of the updaters. Both multipliers take the symbol level 2c + 1 as three radix-4 Booth
// digits (1 - 2c0, c0 + c1 - 2c2 and c2 - c3), so each product is a sum of three rows. The product
// stage registers only the operands and the decoded digits. The estimate rows go straight into the
// carry-save tree of the accumulator, which is resolved only for the estimate, and the update rows are
// summed and scaled in the next stage, so the tap itself is added on the way to the write-back register.
module urx_cancel_spine #(
    parameter int M = 4
) (
    input  logic              clk,
    input  logic              scan_en,
    input  logic              pipe_enable,
    input  logic [63:0]       capture,
    input  logic [4*M-1:0]    current_symbols,
    input  logic [4*M-1:0]    previous_symbols,
    input  logic              sum_first,
    input  logic [12:0]       update_error,
    input  logic [13:0]       update_negated,
    input  logic [3:0]        update_step,
    output logic [67:0]       tap_sums,
`ifdef URX_FINAL
    output logic [6:0]        estimate_low,
    output logic [12:0]       estimate_upper_sum,
    output logic [12:0]       estimate_upper_carry,
`else
    output logic [19:0]       estimate_upper,
`endif
    output logic              estimate_carry
);

    localparam int ROWS = 3 * M + 3;

    logic               pipe_clk;
    logic [63:0]        taps;
    logic [M-1:0]       update_invert0;
    logic [M-1:0]       update_plus1;
    logic [M-1:0]       update_plus2;
    logic [M-1:0]       update_minus1;
    logic [M-1:0]       update_minus2;
    logic [M-1:0]       update_plus4;
    logic [M-1:0]       update_minus4;
    logic [15*M-1:0]    scaled;
    logic [63:0]        passed;
    logic [16*M-1:0]    multiplicands;
    logic [M-1:0]       invert0;
    logic [M-1:0]       single1;
    logic [M-1:0]       double1;
    logic [M-1:0]       invert1;
    logic [M-1:0]       single2;
    logic [M-1:0]       invert2;
    logic [6:0]         fixup;
    logic [26:0]        acc_sum;
    logic [26:0]        acc_carry;
    logic [26:0]        next_sum;
    logic [26:0]        next_carry;
`ifdef URX_FINAL
    logic [14:0]        total_low;
`else
    logic [7:0]         total_low;
`endif

    urx_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_en),
        .clk_gated   (pipe_clk)
    );

    // Tap register
    always_ff @(posedge pipe_clk) begin
        taps <= capture;
    end

    // Estimate products, registered as the tap and its Booth digits. The row of a negative digit is the
    // inverted multiple, and the ones that complete the negations are gathered into one fix-up word.
    always_ff @(posedge pipe_clk) begin
        logic [6:0] ones;
        ones = '0;
        for (int k = 0; k < M; k++) begin
            logic [3:0] code;
            logic       negate1;
            logic       negate2;
            code = current_symbols[4*k +: 4];
            negate1 = code[2] & ~(code[1] & code[0]);
            negate2 = code[3] & ~code[2];
            multiplicands[16*k +: 16] <= taps[16*k +: 16];
            invert0[k] <= code[0];
            single1[k] <= code[1] ^ code[0];
            double1[k] <= code[2:0] == 3'b011 || code[2:0] == 3'b100;
            invert1[k] <= negate1;
            single2[k] <= code[3] ^ code[2];
            invert2[k] <= negate2;
            ones = ones + {2'd0, negate2, 1'b0, negate1, 1'b0, code[0]};
        end
        fixup <= ones;
    end

    // Adder tree and accumulator, a carry-save tree over the product rows, the fix-up word and both
    // accumulator rows. Each level compresses the rows in groups of three, and rows left over pass on.
    function automatic logic [53:0] compress(input logic [26:0] a, input logic [26:0] b, input logic [26:0] c);
        logic [26:0] sum;
        logic [26:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    always_comb begin
        logic [26:0] rows [ROWS];
        logic [26:0] reduced [ROWS];
        logic [53:0] pair;
        int          count;
        int          groups;
        for (int k = 0; k < M; k++) begin
            logic [26:0] value;
            logic [26:0] multiple1;
            value = 27'(signed'(multiplicands[16*k +: 16]));
            multiple1 = ({27{single1[k]}} & value) | ({27{double1[k]}} & (value << 1));
            rows[3*k] = value ^ {27{invert0[k]}};
            rows[3*k+1] = (multiple1 ^ {27{invert1[k]}}) << 2;
            rows[3*k+2] = (({27{single2[k]}} & value) ^ {27{invert2[k]}}) << 4;
        end
        rows[3*M] = 27'(fixup);
        rows[3*M+1] = sum_first ? 27'd0 : acc_sum;
        rows[3*M+2] = sum_first ? 27'd0 : acc_carry;

        count = ROWS;
        for (int level = 0; level < ROWS; level++) begin
            groups = count / 3;
            for (int i = 0; i < ROWS; i++) begin
                reduced[i] = '0;
            end
            for (int i = 0; i < ROWS / 3; i++) begin
                if (i < groups) begin
                    pair = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
                    reduced[2*i] = pair[26:0];
                    reduced[2*i+1] = pair[53:27];
                end
            end
            for (int i = 0; i < ROWS; i++) begin
                if (i >= 3 * groups && i < count) begin
                    reduced[i - groups] = rows[i];
                end
            end
            count = count - groups;
            for (int i = 0; i < ROWS; i++) begin
              rows[i] = reduced[i];
            end
        end
        next_sum = rows[0];
        next_carry = rows[1];
    end

    always_ff @(posedge pipe_clk) begin
        acc_sum <= next_sum;
        acc_carry <= next_carry;
    end

`ifdef URX_FINAL
    // Estimate, acc >>> 7, split at bit 14: the lower 14 bits are added here, and the canceller takes
    // their bits 13 to 7 and the carry out of bit 13, with both rows of bits 26 to 14 still in carry-save
    // form. It adds those and saturates after its estimate register, so neither side of the register
    // carries more than 14 bits of carry chain (in the base, 20 before and 20 after).
    assign total_low = {1'b0, acc_sum[13:0]} + {1'b0, acc_carry[13:0]};
    assign estimate_low = total_low[13:7];
    assign estimate_carry = total_low[14];
    assign estimate_upper_sum = acc_sum[26:14];
    assign estimate_upper_carry = acc_carry[26:14];
`else
    // Estimate, acc >>> 7, as the sum of the upper bits and the carry out of the seven bits below. The
    // canceller adds the carry and saturates after its estimate register, because the whole carry chain
    // and the saturation do not fit one cycle.
    assign total_low = {1'b0, acc_sum[6:0]} + {1'b0, acc_carry[6:0]};
    assign estimate_upper = acc_sum[26:7] + acc_carry[26:7];
    assign estimate_carry = total_low[7];
`endif

    // Update products of the error and the symbols 513 back, registered as decoded digits. The error
    // and its negation are held for the whole pass, so each row is a plain selection.
    always_ff @(posedge pipe_clk) begin
        for (int k = 0; k < M; k++) begin
            logic [3:0] code;
            code = previous_symbols[4*k +: 4];
            update_invert0[k] <= code[0];
            update_plus1[k] <= code[2:0] == 3'b001 || code[2:0] == 3'b010;
            update_plus2[k] <= code[2:0] == 3'b011;
            update_minus2[k] <= code[2:0] == 3'b100;
            update_minus1[k] <= code[2:0] == 3'b101 || code[2:0] == 3'b110;
            update_plus4[k] <= code[3:2] == 2'b01;
            update_minus4[k] <= code[3:2] == 2'b10;
        end
    end

    // Update products e L, scaled by 2^-(u-1) with u = cancel_step + 4
    always_ff @(posedge pipe_clk) begin
        logic [17:0] plus;
        logic [17:0] minus;
        plus = 18'(signed'(update_error));
        minus = 18'(signed'(update_negated));
        for (int k = 0; k < M; k++) begin
            logic [17:0]        row0;
            logic [17:0]        row1;
            logic [17:0]        row2;
            logic signed [17:0] product;
            row0 = update_invert0[k] ? minus : plus;
            row1 = ({18{update_plus1[k]}} & plus) | ({18{update_plus2[k]}} & (plus << 1))
                   | ({18{update_minus1[k]}} & minus) | ({18{update_minus2[k]}} & (minus << 1));
            row2 = ({18{update_plus4[k]}} & plus) | ({18{update_minus4[k]}} & minus);
            product = signed'(row0 + (row1 << 2) + (row2 << 4));
            scaled[15*k +: 15] <= 15'(product >>> (5'd3 + 5'(update_step)));
        end
        for (int k = M; k < 4; k++) begin
            passed[16*k +: 16] <= taps[16*k +: 16];
        end
    end

    // Updated taps before saturation, c + ((e L + 2^(u-1)) >>> u). Adding the rounding half before the
    // shift by u is the same as adding bit u - 1 of the product after it, the low bit of the scaled
    // product. Taps without a multiplier pass through.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            if (k < M) begin
                logic signed [14:0] scaled_product;
                scaled_product = signed'(scaled[15*k +: 15]);
                tap_sums[17*k +: 17] = 17'(signed'(multiplicands[16*k +: 16])) + 17'(scaled_product >>> 1)
                                       + {16'd0, scaled_product[0]};
            end else begin
                tap_sums[17*k +: 17] = 17'(signed'(passed[16*k +: 16]));
            end
        end
    end

endmodule
