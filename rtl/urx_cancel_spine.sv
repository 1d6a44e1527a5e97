// Canceller logic in the spine: tap register, estimate multipliers, adder tree, accumulator and the
// first half of the updaters. Both multipliers take the symbol level 2c + 1 as three radix-4 Booth
// digits (1 - 2c0, c0 + c1 - 2c2 and c2 - c3), so each product is a sum of three rows. The accumulator
// is kept in carry-save form and resolved only for the estimate.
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
    input  logic [3:0]        update_step,
    output logic [67:0]       tap_sums,
    output logic [13:0]       estimate
);

    logic               pipe_clk;
    logic [63:0]        taps;
    logic [18*M-1:0]    increments;
    logic [21*M-1:0]    products;
    logic [26:0]        acc_sum;
    logic [26:0]        acc_carry;
    logic [26:0]        next_sum;
    logic [26:0]        next_carry;
    logic [26:0]        acc_total;
    logic signed [19:0] shifted;

    // Multiple of a level 2c + 1, with the negated rows completed by the fix-up bits
    function automatic logic [20:0] level_product(input logic [20:0] value, input logic [3:0] code);
        logic [20:0] row0;
        logic [20:0] row1;
        logic [20:0] row2;
        logic        negate1;
        logic        negate2;
        row0 = value ^ {21{code[0]}};
        case (code[2:0])
            3'b001, 3'b010: begin
                row1 = value;
                negate1 = 1'b0;
            end
            3'b011: begin
                row1 = value << 1;
                negate1 = 1'b0;
            end
            3'b100: begin
                row1 = ~(value << 1);
                negate1 = 1'b1;
            end
            3'b101, 3'b110: begin
                row1 = ~value;
                negate1 = 1'b1;
            end
            default: begin
                row1 = '0;
                negate1 = 1'b0;
            end
        endcase
        case (code[3:2])
            2'b01: begin
                row2 = value;
                negate2 = 1'b0;
            end
            2'b10: begin
                row2 = ~value;
                negate2 = 1'b1;
            end
            default: begin
                row2 = '0;
                negate2 = 1'b0;
            end
        endcase
        return row0 + (row1 << 2) + (row2 << 4) + {16'd0, negate2, 1'b0, negate1, 1'b0, code[0]};
    endfunction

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

    // Estimate products
    always_ff @(posedge pipe_clk) begin
        for (int k = 0; k < M; k++) begin
            products[21*k +: 21] <= level_product(21'(signed'(taps[16*k +: 16])), current_symbols[4*k +: 4]);
        end
    end

    // Adder tree and accumulator, a carry-save tree over the products and both accumulator rows
    function automatic logic [53:0] compress(input logic [26:0] a, input logic [26:0] b, input logic [26:0] c);
        logic [26:0] sum;
        logic [26:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    always_comb begin
        logic [26:0] rows [6];
        logic [53:0] level1a;
        logic [53:0] level1b;
        logic [53:0] level2;
        logic [53:0] level3;
        for (int k = 0; k < 4; k++) begin
            rows[k] = (k < M) ? 27'(signed'(products[21*k +: 21])) : 27'd0;
        end
        rows[4] = sum_first ? 27'd0 : acc_sum;
        rows[5] = sum_first ? 27'd0 : acc_carry;
        level1a = compress(rows[0], rows[1], rows[2]);
        level1b = compress(rows[3], rows[4], rows[5]);
        level2 = compress(level1a[26:0], level1a[53:27], level1b[26:0]);
        level3 = compress(level2[26:0], level2[53:27], level1b[53:27]);
        next_sum = level3[26:0];
        next_carry = level3[53:27];
    end

    always_ff @(posedge pipe_clk) begin
        acc_sum <= next_sum;
        acc_carry <= next_carry;
    end

    // Estimate, sat14(acc >>> 7)
    assign acc_total = acc_sum + acc_carry;
    assign shifted = acc_total[26:7];

    always_comb begin
        if (shifted > 20'sd8191) begin
            estimate = 14'h1fff;
        end else if (shifted < -20'sd8192) begin
            estimate = 14'h2000;
        end else begin
            estimate = shifted[13:0];
        end
    end

    // Update products of the error and the symbols 513 back
    always_ff @(posedge pipe_clk) begin
        for (int k = 0; k < M; k++) begin
            logic [20:0] product;
            product = level_product(21'(signed'(update_error)), previous_symbols[4*k +: 4]);
            increments[18*k +: 18] <= product[17:0];
        end
    end

    // Updated taps before saturation, c + ((e L + 2^(u-1)) >>> u) with u = cancel_step + 4. Adding the
    // rounding half before the shift is the same as adding bit u - 1 of the product after it, which we
    // add as a carry. Taps without a multiplier pass through.
    always_ff @(posedge pipe_clk) begin
        for (int k = 0; k < 4; k++) begin
            if (k < M) begin
                logic signed [17:0] delta;
                logic signed [17:0] below;
                delta = signed'(increments[18*k +: 18]) >>> (5'd4 + 5'(update_step));
                below = signed'(increments[18*k +: 18]) >>> (5'd3 + 5'(update_step));
                tap_sums[17*k +: 17] <= 17'(signed'(taps[16*k +: 16])) + 17'(delta) + {16'd0, below[0]};
            end else begin
                tap_sums[17*k +: 17] <= 17'(signed'(taps[16*k +: 16]));
            end
        end
    end

endmodule
