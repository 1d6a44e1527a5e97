// Transmit symbol history of one pair and the two symbol streams of the canceller.
// The packer collects four symbol pairs into one word and writes it on port A in the first cycle that
// the stream 513 symbols back leaves free, which is never more than three cycles late. Port B reads the
// current window. Both streams deliver CANCEL_MULTS symbols per pass cycle, the current one registered
// beside the taps and the previous one a cycle earlier, as the updaters need it. The streams take the
// base and delay of each pass in the cycle that the sample timing issues it, and the pass start from the
// canceller's register stage a cycle later.
module urx_history #(
    parameter int CANCEL_MULTS = 4
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic [7:0]                tx_pair,
    input  logic [10:0]               sym_count,
    input  logic                      pass_start,
    input  logic [10:0]               issue_base,
    input  logic [10:0]               issue_delay,
    input  logic                      read_current,
    input  logic                      read_previous,
    output logic [4*CANCEL_MULTS-1:0] current_symbols,
    output logic [4*CANCEL_MULTS-1:0] previous_symbols
);

    localparam int M = CANCEL_MULTS;

    logic [23:0] staging;
    logic        word_done;
    logic        packer_clk;
    logic [31:0] word;
    logic [7:0]  word_address;
    logic        write_pending;
    logic        write_now;

    logic        a_en;
    logic        a_write;
    logic [7:0]  a_addr;
    logic [31:0] a_rdata;
    logic        b_en;
    logic [7:0]  b_addr;
    logic [31:0] b_rdata;

    logic        previous_request;
    logic [7:0]  previous_word;
    logic        current_request;
    logic [7:0]  current_word;
    logic [4*M-1:0] current_aligned;

    logic [7:0]  write_next;
    logic [8:0]  words_written;

    // Packer
    assign word_done = sym_count[2:1] == 2'd3;

    always_ff @(posedge clk) begin
        staging <= {tx_pair, staging[23:8]};
    end

    urx_clock_gate u_packer_gate (
        .clk         (clk),
        .enable      (word_done),
        .test_enable (scan_en),
        .clk_gated   (packer_clk)
    );

    always_ff @(posedge packer_clk) begin
        word <= {tx_pair, staging};
        word_address <= sym_count[10:3];
    end

    // Port A, reads of the previous stream first
    assign write_now = (word_done | write_pending) & ~previous_request;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            a_en <= 1'b0;
            a_write <= 1'b0;
            a_addr <= 8'd0;
        end else begin
            write_pending <= (word_done | write_pending) & previous_request;
            a_en <= previous_request | write_now;
            a_write <= write_now;
            if (previous_request) begin
                a_addr <= previous_word;
            end else if (word_done) begin
                a_addr <= sym_count[10:3];
            end else if (write_pending) begin
                a_addr <= word_address;
            end
        end
    end

    // Port B, current stream
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_en <= 1'b0;
            b_addr <= 8'd0;
        end else begin
            b_en <= current_request;
            b_addr <= current_word;
        end
    end

    urx_sram_2p u_history_ram (
        .clk     (clk),
        .a_en    (a_en),
        .a_write (a_write),
        .a_addr  (a_addr),
        .a_wdata (word),
        .a_rdata (a_rdata),
        .b_en    (b_en),
        .b_write (1'b0),
        .b_addr  (b_addr),
        .b_wdata (32'd0),
        .b_rdata (b_rdata)
    );

    // Streams
    urx_history_stream #(
        .M    (M),
        .BACK (0)
    ) u_current (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .launch        (pass_start & read_current),
        .issue_base    (issue_base),
        .issue_delay   (issue_delay),
        .read_request  (current_request),
        .read_word     (current_word),
        .sram_rdata    (b_rdata),
        .symbols       (current_aligned),
        .write_next    (write_next),
        .words_written (words_written)
    );

    urx_history_stream #(
        .M    (M),
        .BACK (513)
    ) u_previous (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .launch        (pass_start & read_previous),
        .issue_base    (issue_base),
        .issue_delay   (issue_delay),
        .read_request  (previous_request),
        .read_word     (previous_word),
        .sram_rdata    (a_rdata),
        .symbols       (previous_symbols),
        .write_next    (write_next),
        .words_written (words_written)
    );

    always_ff @(posedge clk) begin
        current_symbols <= current_aligned;
    end

    // Write progress for the read checks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_next <= 8'd0;
            words_written <= 9'd0;
        end else if (write_now) begin
            write_next <= write_next + 8'd1;
            if (!words_written[8]) begin
                words_written <= words_written + 9'd1;
            end
        end
    end

    // A finished word is written before the next one replaces it
    always @(posedge clk) begin
        if (rst_n && word_done) begin
            assert (!write_pending);
        end
    end

endmodule
