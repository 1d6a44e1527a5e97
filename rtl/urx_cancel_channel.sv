// Canceller logic at the coefficient SRAM pins: address and enable registers, read capture, the
// saturation of the updated taps and the write-back registers.
module urx_cancel_channel (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              read_enable,
    input  logic [7:0]        read_address,
    input  logic              capture_load,
    input  logic              write_enable0,
    input  logic              write_enable1,
    input  logic [7:0]        write_address,
    input  logic              update_load,
    input  logic              access_load0,
    input  logic              access_load1,
    input  logic [31:0]       access_data,
    input  logic [67:0]       tap_sums,
    output logic              coef_a_en,
    output logic [7:0]        coef_a_addr,
    input  logic [31:0]       coef0_rdata,
    input  logic [31:0]       coef1_rdata,
    output logic              coef0_b_en,
    output logic              coef1_b_en,
    output logic [7:0]        coef_b_addr,
    output logic [31:0]       coef0_wdata,
    output logic [31:0]       coef1_wdata,
    output logic [63:0]       capture
);

    logic        capture_clk;
    logic        writeback0_clk;
    logic        writeback1_clk;
    logic [63:0] updated;

    // Address and enable registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_a_en <= 1'b0;
            coef_a_addr <= 8'd0;
            coef0_b_en <= 1'b0;
            coef1_b_en <= 1'b0;
            coef_b_addr <= 8'd0;
        end else begin
            coef_a_en <= read_enable;
            if (read_enable) begin
                coef_a_addr <= read_address;
            end
            coef0_b_en <= write_enable0;
            coef1_b_en <= write_enable1;
            if (write_enable0 || write_enable1) begin
                coef_b_addr <= write_address;
            end
        end
    end

    // Read capture
    urx_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_load),
        .test_enable (scan_en),
        .clk_gated   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture <= {coef1_rdata, coef0_rdata};
    end

    // Updaters, second half: saturation to 16 bits
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic signed [16:0] sum;
            sum = signed'(tap_sums[17*k +: 17]);
            if (sum > 17'sd32767) begin
                updated[16*k +: 16] = 16'h7fff;
            end else if (sum < -17'sd32768) begin
                updated[16*k +: 16] = 16'h8000;
            end else begin
                updated[16*k +: 16] = sum[15:0];
            end
        end
    end

    // Write-back registers, cleared by reset for the coefficient clear
    urx_clock_gate u_writeback0_gate (
        .clk         (clk),
        .enable      (update_load | access_load0),
        .test_enable (scan_en),
        .clk_gated   (writeback0_clk)
    );

    urx_clock_gate u_writeback1_gate (
        .clk         (clk),
        .enable      (update_load | access_load1),
        .test_enable (scan_en),
        .clk_gated   (writeback1_clk)
    );

    always_ff @(posedge writeback0_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef0_wdata <= 32'd0;
        end else if (access_load0) begin
            coef0_wdata <= access_data;
        end else begin
            coef0_wdata <= updated[31:0];
        end
    end

    always_ff @(posedge writeback1_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef1_wdata <= 32'd0;
        end else if (access_load1) begin
            coef1_wdata <= access_data;
        end else begin
            coef1_wdata <= updated[63:32];
        end
    end

endmodule
