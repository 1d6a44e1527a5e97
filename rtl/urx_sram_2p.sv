// Two-port 256x32 SRAM wrapper for the kit macro
module urx_sram_2p (
    input  logic        clk,
    input  logic        a_en,
    input  logic        a_write,
    input  logic [7:0]  a_addr,
    input  logic [31:0] a_wdata,
    output logic [31:0] a_rdata,
    input  logic        b_en,
    input  logic        b_write,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_wdata,
    output logic [31:0] b_rdata
);

    logic a_read;
    logic b_read;

    assign a_read = a_en & ~a_write;
    assign b_read = b_en & ~b_write;

    // BIST inputs are tied off and DLY is tied high, as the macro datasheet asks
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_en),
        .A_WEN       (a_write),
        .A_REN       (a_read),
        .A_ADDR      (a_addr),
        .A_DIN       (a_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (a_rdata),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_en),
        .B_WEN       (b_write),
        .B_REN       (b_read),
        .B_ADDR      (b_addr),
        .B_DIN       (b_wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (b_rdata),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // The macro has no collision logic, so the schedule keeps the ports apart
    always @(posedge clk) begin
        if (a_en && b_en && (a_write || b_write)) begin
            assert (a_addr != b_addr);
        end
    end

endmodule
