// One symbol stream of the history: read sequence, capture and alignment.
// A pass reads the first two words of its window and then one word each time the alignment moves past
// a word boundary, so that every word arrives in the capture register exactly when it is first needed.
// The capture register serves as the upper word and a second register keeps the word before it.
module urx_history_stream #(
    parameter int M = 4,
    parameter int BACK = 0
) (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,
    input  logic           launch,
    input  logic [10:0]    issue_base,
    input  logic [10:0]    issue_delay,
    output logic           read_request,
    output logic [7:0]     read_word,
    input  logic [31:0]    sram_rdata,
    output logic [4*M-1:0] symbols,
    input  logic [7:0]     write_next,
    input  logic [8:0]     words_written
);

    localparam int T = 30 * M;
    localparam logic [10:0] SPAN = 11'(T - 1 + BACK);

    logic [10:0] launch_base;
    logic [10:0] launch_delay;
    logic [10:0] first_symbol;
    logic [2:0]  first_offset;
    logic [7:0]  last_position;
    logic [4:0]  word_count;

    logic        second;
    logic        tracking;
    logic [4:0]  outputs_left;
    logic [4:0]  remaining;
    logic [7:0]  next_word;
    logic [2:0]  offset;
    logic        shift;
    logic        shift_read;

    logic        issue_lower;
    logic        access_capture;
    logic        access_lower;
    logic        arrive_capture;
    logic        arrive_lower;
    logic [2:0]  access_offset;
    logic [2:0]  select_offset;

    logic        capture_clk;
    logic        lower_clk;
    logic [31:0] capture;
    logic [31:0] lower;
    logic [63:0] pair;

    // Window start, formed in the cycle that the pass is issued, so that the launch a cycle later finds it
    // in a register. The canceller takes the same base and delay into its register stage in that cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch_base <= 11'd0;
            launch_delay <= 11'd0;
            first_symbol <= 11'd0;
        end else begin
            launch_base <= issue_base;
            launch_delay <= issue_delay;
            first_symbol <= issue_base - issue_delay - SPAN;
        end
    end

    assign first_offset = first_symbol[2:0];
    assign last_position = {5'd0, first_offset} + 8'(T - 1);
    assign word_count = {1'b0, last_position[6:3]} + 5'd1;

    // Read sequence
    assign shift = tracking & ({1'b0, offset} + 4'(M) >= 4'd8);
    assign shift_read = shift & (remaining != 5'd0);
    assign read_request = launch | second | shift_read;
    assign read_word = launch ? first_symbol[10:3] : next_word;
    assign issue_lower = second | shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second <= 1'b0;
            tracking <= 1'b0;
            outputs_left <= 5'd0;
            remaining <= 5'd0;
            next_word <= 8'd0;
            offset <= 3'd0;
        end else begin
            second <= launch;
            if (launch) begin
                next_word <= first_symbol[10:3] + 8'd1;
                remaining <= word_count - 5'd1;
                offset <= first_offset;
            end else if (second) begin
                next_word <= next_word + 8'd1;
                remaining <= remaining - 5'd1;
                tracking <= 1'b1;
                outputs_left <= 5'd28;
            end else if (tracking) begin
                if (shift_read) begin
                    next_word <= next_word + 8'd1;
                    remaining <= remaining - 5'd1;
                end
                offset <= offset + 3'(M);
                outputs_left <= outputs_left - 5'd1;
                if (outputs_left == 5'd0) begin
                    tracking <= 1'b0;
                end
            end
        end
    end

    // Arrival flags follow the read through the SRAM access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_capture <= 1'b0;
            access_lower <= 1'b0;
            arrive_capture <= 1'b0;
            arrive_lower <= 1'b0;
            access_offset <= 3'd0;
            select_offset <= 3'd0;
        end else begin
            access_capture <= read_request;
            access_lower <= issue_lower;
            arrive_capture <= access_capture;
            arrive_lower <= access_lower;
            access_offset <= offset;
            select_offset <= access_offset;
        end
    end

    // Capture and lower word
    urx_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (arrive_capture),
        .test_enable (scan_en),
        .clk_gated   (capture_clk)
    );

    urx_clock_gate u_lower_gate (
        .clk         (clk),
        .enable      (arrive_lower),
        .test_enable (scan_en),
        .clk_gated   (lower_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture <= sram_rdata;
    end

    always_ff @(posedge lower_clk) begin
        lower <= capture;
    end

    // Alignment
    assign pair = {capture, lower};

    always_comb begin
        for (int k = 0; k < M; k++) begin
            symbols[4*k +: 4] = pair[4*(32'(select_offset) + k) +: 4];
        end
    end

    // Every word read was written after the core reset and is not yet overwritten. The distance from
    // the next word to be written back to the word read, in symbols, is formed from small exact terms so
    // that it does not wrap modulo 2048.
    logic [10:0] check_base;
    logic [11:0] check_back;
    logic [10:0] read_base;
    logic [11:0] read_back;
    logic [10:0] read_lead;
    logic signed [13:0] read_distance;

    assign read_base = launch ? launch_base : check_base;
    assign read_back = launch ? (12'(SPAN) + {1'b0, launch_delay} + {9'd0, first_offset}) : check_back;
    assign read_lead = {write_next, 3'b000} - read_base;
    assign read_distance = 14'(signed'(read_lead)) + signed'({2'b00, read_back});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_base <= 11'd0;
            check_back <= 12'd0;
        end else if (read_request) begin
            check_base <= read_base;
            check_back <= read_back - 12'd8;
        end
    end

    always @(posedge clk) begin
        if (rst_n && read_request) begin
            assert (read_distance >= 14'sd8);
            assert (read_distance <= signed'({2'b00, words_written, 3'b000}));
        end
    end

endmodule
