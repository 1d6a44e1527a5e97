// Receive path of one pair: echo subtraction, 8-tap FFE, PAM16 slicer, error and FFE adaptation.
// One 16 by 13 multiplier in two stages serves the whole FFE. It forms f0 r(k) at edges 3 and 4, and in
// the gap after each sample first the eight update products e(k) r(k - i), then the seven products of the
// next sample's partial sum. A tap written over the ring while the unit is idle corrects the partial sum
// with two products before it takes effect, so the next sample always sees taps and sum that agree.

module urx_receive (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  sample,
  input  logic        sample_accept,
  input  logic [13:0] est_value,
  input  logic        ffe_adapt,
  input  logic        train,
  input  logic [3:0]  ffe_step,
`ifdef URX_FINAL
  input  logic        dfe_adapt,
`endif
  input  logic [31:0] dfe_sum,
  output logic [3:0]  decision,
  output logic        decision_valid,
  output logic [12:0] res_value,
  output logic        res_strobe,
  output logic [12:0] err_value,
  output logic        err_strobe,
  input  logic        tap_req,
  input  logic        tap_write,
  input  logic [2:0]  tap_index,
  input  logic [15:0] tap_wdata,
  output logic        tap_done,
  output logic [1:0]  tap_status,
  output logic [15:0] tap_rdata
);

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_SAMPLE = 3'd1;
  localparam logic [2:0] KIND_UPDATE = 3'd2;
  localparam logic [2:0] KIND_PARTIAL = 3'd3;
  localparam logic [2:0] KIND_ADJUST_SUB = 3'd4;
  localparam logic [2:0] KIND_ADJUST_ADD = 3'd5;

  localparam logic [1:0] ADJUST_IDLE = 2'd0;
  localparam logic [1:0] ADJUST_SUB = 2'd1;
  localparam logic [1:0] ADJUST_ADD = 2'd2;
  localparam logic [1:0] ADJUST_WAIT = 2'd3;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd2;

  function automatic logic signed [12:0] saturate13(input logic signed [17:0] value);
    if (value > 18'sd4095) begin
      return 13'sd4095;
    end
    if (value < -18'sd4096) begin
      return -13'sd4096;
    end
    return value[12:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sd32767;
    end
    if (value < -19'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // Sample and estimate in the spine, edge 1. Every clock gate here also opens in reset, so its registers
  // take their reset values even when the reset was low from the first instant and had no falling edge.
  logic              valid1;
  logic              sample_clock;
  logic signed [9:0] sample_q;
  logic signed [13:0] estimate_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= sample_accept;
    end
  end

  urx_clock_gate u_sample_gate (
    .clk(clk),
    .enable(sample_accept || !rst_n),
    .test_enable(scan_en),
    .clk_gated(sample_clock)
  );

  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
      estimate_q <= '0;
    end else begin
      sample_q <= sample;
      estimate_q <= est_value;
    end
  end

  // Residual r(k) and its history, edge 2
  logic               valid2;
  logic               residual_clock;
  logic signed [12:0] residual [8];
  logic signed [17:0] residual_wide;

  assign residual_wide = 18'(sample_q) * 18'sd4 - 18'(estimate_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  urx_clock_gate u_residual_gate (
    .clk(clk),
    .enable(valid1 || !rst_n),
    .test_enable(scan_en),
    .clk_gated(residual_clock)
  );

  always_ff @(posedge residual_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        residual[i] <= '0;
      end
    end else begin
      residual[0] <= saturate13(residual_wide);
      for (int i = 1; i < 8; i++) begin
        residual[i] <= residual[i - 1];
      end
    end
  end

  assign res_value = residual[0];
  assign res_strobe = valid2;

  // Taps, gap sequencer and pending tap write
  logic signed [15:0] tap [8];
  logic signed [12:0] error;
  logic               gap_busy;
  logic [3:0]         gap_count;
  logic               gap_adapt;
  logic [3:0]         gap_step;
  logic               pending;
  logic [2:0]         pending_index;
  logic signed [15:0] pending_data;
  logic [1:0]         adjust_state;

  // Multiplier operands, registered: f0 and r(k) at edge 2, the gap and correction products one cycle
  // ahead of the multiplier
  logic signed [15:0] operand_a;
  logic signed [12:0] operand_b;
  logic [2:0]         operand_kind;
  logic [2:0]         operand_index;
  logic [2:0]         partial_index;
  logic               abort;
  logic               adjust_start;

  assign partial_index = 3'(gap_count - 4'd7);

  // One tap and one residual read port serve the gap and the correction
  logic [2:0]         tap_pick_index;
  logic [2:0]         residual_pick_index;
  logic signed [15:0] tap_pick;
  logic signed [12:0] residual_pick;

  assign tap_pick_index = gap_busy ? partial_index : pending_index;
  assign residual_pick_index = (gap_busy && gap_count < 4'd8) ? gap_count[2:0] : tap_pick_index - 3'd1;
  assign tap_pick = tap[tap_pick_index];
  assign residual_pick = residual[residual_pick_index];

  // A sample arriving during a correction abandons it, and the write is then taken directly.
  assign abort = valid1 && adjust_state != ADJUST_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
      operand_kind <= KIND_NONE;
      operand_index <= '0;
    end else begin
      operand_kind <= KIND_NONE;
      if (valid1) begin
        operand_a <= tap[0];
        operand_b <= saturate13(residual_wide);
        operand_kind <= KIND_SAMPLE;
      end else if (gap_busy && gap_count < 4'd8) begin
        operand_a <= 16'(error);
        operand_b <= residual_pick;
        operand_kind <= KIND_UPDATE;
        operand_index <= gap_count[2:0];
      end else if (gap_busy) begin
        operand_a <= tap_pick;
        operand_b <= residual_pick;
        operand_kind <= KIND_PARTIAL;
        operand_index <= partial_index;
      end else if (adjust_start) begin
        operand_a <= tap_pick;
        operand_b <= residual_pick;
        operand_kind <= KIND_ADJUST_SUB;
        operand_index <= pending_index;
      end else if (adjust_state == ADJUST_SUB) begin
        operand_a <= pending_data;
        operand_kind <= KIND_ADJUST_ADD;
      end
    end
  end

  // Multiplier stage 1, edge 3 for the sample: the radix-4 Booth rows of A times the seven digits of B,
  // reduced to two rows by a carry-save tree. The low byte of the product is resolved here and its carry
  // is kept, so stage 2 only adds the upper 21 bits.
  localparam int PRODUCT_ROWS = 8;

  logic [2:0]         stage1_kind;
  logic [2:0]         stage1_index;
  logic [28:0]        rows_sum;
  logic [28:0]        rows_carry;
  logic [8:0]         low_total;
  logic [7:0]         low_byte;
  logic               low_carry;
  logic [20:0]        upper_sum;
  logic [20:0]        upper_carry;

  function automatic logic [57:0] compress(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    logic [28:0] sum;
    logic [28:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  always_comb begin
    logic [28:0] rows [PRODUCT_ROWS];
    logic [28:0] reduced [PRODUCT_ROWS];
    logic [57:0] pair;
    logic [28:0] multiplicand;
    logic [14:0] booth_bits;
    logic [28:0] ones;
    int          count;
    int          groups;
    multiplicand = 29'(operand_a);
    booth_bits = {operand_b[12], operand_b, 1'b0};
    ones = '0;
    for (int i = 0; i < 7; i++) begin
      logic [2:0]  group;
      logic        single;
      logic        double;
      logic        negative;
      logic [28:0] multiple;
      group = booth_bits[2*i +: 3];
      single = group[1] ^ group[0];
      double = group == 3'b011 || group == 3'b100;
      negative = group[2] & ~(group[1] & group[0]);
      multiple = ({29{single}} & multiplicand) | ({29{double}} & (multiplicand << 1));
      rows[i] = (multiple ^ {29{negative}}) << (2 * i);
      ones[2*i] = negative;
    end
    rows[7] = ones;

    count = PRODUCT_ROWS;
    for (int level = 0; level < PRODUCT_ROWS; level++) begin
      groups = count / 3;
      for (int i = 0; i < PRODUCT_ROWS; i++) begin
        reduced[i] = '0;
      end
      for (int i = 0; i < PRODUCT_ROWS / 3; i++) begin
        if (i < groups) begin
          pair = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
          reduced[2*i] = pair[28:0];
          reduced[2*i+1] = pair[57:29];
        end
      end
      for (int i = 0; i < PRODUCT_ROWS; i++) begin
        if (i >= 3 * groups && i < count) begin
          reduced[i - groups] = rows[i];
        end
      end
      count = count - groups;
      for (int i = 0; i < PRODUCT_ROWS; i++) begin
        rows[i] = reduced[i];
      end
    end
    rows_sum = rows[0];
    rows_carry = rows[1];
  end

  assign low_total = {1'b0, rows_sum[7:0]} + {1'b0, rows_carry[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_kind <= KIND_NONE;
      stage1_index <= '0;
      low_byte <= '0;
      low_carry <= 1'b0;
      upper_sum <= '0;
      upper_carry <= '0;
    end else begin
      if (abort && operand_kind >= KIND_ADJUST_SUB) begin
        stage1_kind <= KIND_NONE;
      end else begin
        stage1_kind <= operand_kind;
      end
      stage1_index <= operand_index;
      low_byte <= low_total[7:0];
      low_carry <= low_total[8];
      upper_sum <= rows_sum[28:8];
      upper_carry <= rows_carry[28:8];
    end
  end

  // Multiplier stage 2, edge 4 for the sample: the 29-bit product. The kind is also decoded here into the
  // selects of the accumulation adder, so that the adder and its clock gates start from registers.
  logic [2:0]         stage2_kind;
  logic [2:0]         stage2_index;
  logic               stage2_first;
  logic               stage2_last;
  logic               stage2_partial;
  logic               stage2_subtract;
  logic               stage2_restore;
  logic signed [28:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_kind <= KIND_NONE;
      stage2_index <= '0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      stage2_partial <= 1'b0;
      stage2_subtract <= 1'b0;
      stage2_restore <= 1'b0;
      product <= '0;
    end else begin
      if (abort && stage1_kind >= KIND_ADJUST_SUB) begin
        stage2_kind <= KIND_NONE;
      end else begin
        stage2_kind <= stage1_kind;
      end
      stage2_index <= stage1_index;
      stage2_first <= stage1_kind == KIND_PARTIAL && stage1_index == 3'd1;
      stage2_last <= stage1_kind == KIND_PARTIAL && stage1_index == 3'd7;
      stage2_partial <= stage1_kind == KIND_PARTIAL;
      stage2_subtract <= stage1_kind == KIND_ADJUST_SUB && !abort;
      stage2_restore <= stage1_kind == KIND_ADJUST_ADD && !abort;
      product <= {upper_sum + upper_carry + 21'(low_carry), low_byte};
    end
  end

  // FFE output y(k), edge 5. The register holds y before its saturation, which the slicer stage applies,
  // so that the long carry chain of the sum has the cycle to itself.
  logic signed [31:0] partial_sum;
  logic signed [31:0] accumulator;
  logic               valid5;
  logic signed [18:0] y_wide;
  logic signed [32:0] y_sum;

  assign y_sum = 33'(product) + 33'(partial_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      y_wide <= '0;
    end else begin
      valid5 <= stage2_kind == KIND_SAMPLE;
      if (stage2_kind == KIND_SAMPLE) begin
        y_wide <= 19'(y_sum >>> 14);
      end
    end
  end

  // Slicer and error, edge 6
  logic signed [15:0] y_value;
  logic signed [7:0]  y_high;
  logic signed [3:0]  slice;
  logic signed [4:0]  level;
  logic signed [17:0] error_wide;

  assign y_value = saturate16(y_wide);
  assign y_high = y_value[15:8];
  assign slice = (y_high > 8'sd7) ? 4'sd7 : (y_high < -8'sd8) ? -4'sd8 : y_high[3:0];
  assign level = 5'(slice) * 5'sd2 + 5'sd1;
  assign error_wide = 18'(y_value) - 18'(level) * 18'sd128;

  // The error register takes the error in three parts formed side by side, selected by the range of
  // y. Mapped through the slicer's level as above, its 22 gates were the deepest path, ending on a
  // sg13g2_nand3_1 that no larger cell can replace. Inside the slicer's range the error is the
  // low byte less 128, and beyond it y less or plus 1920, saturated. The form through the level
  // stays for the assertion below, which synthesis does not read.
  logic signed [12:0] error_inner;
  logic signed [12:0] error_upper;
  logic signed [12:0] error_lower;
  logic signed [12:0] error_next;

  assign error_inner = 13'(signed'({~y_wide[7], y_wide[6:0]}));
  assign error_upper = (y_wide > 19'sd6015) ? 13'sd4095 : 13'(y_wide - 19'sd1920);
  assign error_lower = (y_wide < -19'sd6016) ? -13'sd4096 : 13'(y_wide + 19'sd1920);
  assign error_next = (y_wide > 19'sd2047) ? error_upper : (y_wide < -19'sd2048) ? error_lower : error_inner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision <= '0;
      decision_valid <= 1'b0;
      error <= '0;
    end else begin
      decision_valid <= valid5;
      if (valid5) begin
        decision <= slice;
        error <= error_next;
      end
    end
  end

`ifndef SYNTHESIS
  // The three parts give y less the slicer's level, saturated
  always @(posedge clk) begin
    if (rst_n && valid5) begin
      assert (error_next == saturate13(error_wide));
    end
  end
`endif

  assign err_value = error;
  assign err_strobe = decision_valid;

`ifdef URX_FINAL
  // While the DFE adapts, FFE taps f1 to f4 are held. They act on the same four postcursors as the DFE
  // taps, and with both adapting the pair drifts along their difference until a tap saturates.
  logic gap_hold;
  logic update_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_hold <= 1'b0;
    end else begin
      if (valid5) begin
        gap_hold <= dfe_adapt;
      end
    end
  end

  assign update_held = gap_hold && stage2_index >= 3'd1 && stage2_index <= 3'd4;
`endif

  // Gap sequencer: 8 update products when adapting, then 7 partial-sum products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_busy <= 1'b0;
      gap_count <= '0;
      gap_adapt <= 1'b0;
      gap_step <= '0;
    end else begin
      if (valid5) begin
        gap_busy <= 1'b1;
        gap_adapt <= ffe_adapt && !train;
        gap_step <= ffe_step;
        gap_count <= (ffe_adapt && !train) ? 4'd0 : 4'd8;
      end else if (gap_busy) begin
        gap_busy <= gap_count != 4'd14;
        gap_count <= gap_count + 4'd1;
      end
    end
  end

  // Rounded update step, one stage after the product. Adding half an LSB after a shift by s - 1 and then
  // halving gives the same result as adding 2^(s - 1) before the shift by s, on a much shorter adder.
  logic [7:0]         delta_select;
  logic signed [15:0] delta;
  logic [4:0]         shift;
  logic signed [19:0] scaled;
  logic signed [20:0] rounded;

  assign shift = 5'(gap_step) + 5'd9;
  assign scaled = 20'(product >>> shift);
  assign rounded = 21'(scaled) + 21'sd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_select <= '0;
      delta <= '0;
    end else begin
`ifdef URX_FINAL
      delta_select <= (stage2_kind == KIND_UPDATE && gap_adapt && !update_held) ? 8'(1) << stage2_index : 8'd0;
`else
      delta_select <= (stage2_kind == KIND_UPDATE && gap_adapt) ? 8'(1) << stage2_index : 8'd0;
`endif
      if (stage2_kind == KIND_UPDATE) begin
        delta <= 16'(rounded >>> 1);
      end
    end
  end

  // Partial sum accumulation and correction, on one adder. The DFE sum enters with the first product.
  // The adder is split at bit 16 and the carry between the halves is registered beside the sum, so the
  // accumulator and the partial sum stand for their upper half plus that carry at bit 16. A partial sum
  // left with a carry is resolved in the next cycle, at least two cycles before a sample adds it.
  logic               commit_adjust;
  logic               accumulate;
  logic               negate;
  logic signed [31:0] addend;
  logic               addend_carry;
  logic [31:0]        operand;
  logic [16:0]        sum_low;
  logic [15:0]        sum_high;
  logic signed [31:0] sum;
  logic               accumulator_carry;
  logic               partial_carry;
  logic               partial_load;
  logic [15:0]        partial_resolved;

  assign commit_adjust = stage2_restore && !abort;
  assign accumulate = stage2_partial || (stage2_subtract && !abort);
  assign negate = stage2_subtract;

  always_comb begin
    if (stage2_first) begin
      addend = dfe_sum;
      addend_carry = 1'b0;
    end else if (stage2_subtract) begin
      addend = partial_sum;
      addend_carry = partial_carry;
    end else begin
      addend = accumulator;
      addend_carry = accumulator_carry;
    end
  end

  assign operand = negate ? ~32'(product) : 32'(product);
  assign sum_low = {1'b0, addend[15:0]} + {1'b0, operand[15:0]} + 17'(negate);
  assign sum_high = addend[31:16] + operand[31:16] + 16'(addend_carry);
  assign sum = {sum_high, sum_low[15:0]};

  assign partial_load = stage2_last || commit_adjust;
  assign partial_resolved = partial_sum[31:16] + 16'(partial_carry);

  logic accumulator_clock;
  logic partial_sum_clock;

  urx_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(accumulate || !rst_n),
    .test_enable(scan_en),
    .clk_gated(accumulator_clock)
  );

  urx_clock_gate u_partial_sum_gate (
    .clk(clk),
    .enable(partial_load || partial_carry || !rst_n),
    .test_enable(scan_en),
    .clk_gated(partial_sum_clock)
  );

  always_ff @(posedge accumulator_clock or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      accumulator_carry <= 1'b0;
    end else begin
      accumulator <= sum;
      accumulator_carry <= sum_low[16];
    end
  end

  always_ff @(posedge partial_sum_clock or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_carry <= 1'b0;
    end else if (partial_load) begin
      partial_sum <= sum;
      partial_carry <= sum_low[16];
    end else begin
      partial_sum[31:16] <= partial_resolved;
      partial_carry <= 1'b0;
    end
  end

  // The sample adds a resolved partial sum
  always @(posedge clk) begin
    if (rst_n && stage2_kind == KIND_SAMPLE) begin
      assert (!partial_carry);
    end
  end

  // Tap access from the ring. A write commits at once while a partial sum is still to be formed from the
  // new taps (a sample in flight or the update phase of a gap), else through a correction of the partial sum.
  // It waits while an adaptive update is being written, so the taps need only one write port.
  logic direct_window;
  logic commit_direct;
  logic commit;

  assign direct_window = valid1 || operand_kind == KIND_SAMPLE || stage1_kind == KIND_SAMPLE
                         || stage2_kind == KIND_SAMPLE || valid5 || (gap_busy && gap_count < 4'd8);
  assign commit_direct = pending && (pending_index == 3'd0 || direct_window) && !(|delta_select);
  assign commit = commit_direct || (pending && commit_adjust);
  assign adjust_start = pending && !commit_direct && !gap_busy && adjust_state == ADJUST_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adjust_state <= ADJUST_IDLE;
    end else begin
      if (abort || commit) begin
        adjust_state <= ADJUST_IDLE;
      end else if (adjust_start) begin
        adjust_state <= ADJUST_SUB;
      end else if (adjust_state == ADJUST_SUB) begin
        adjust_state <= ADJUST_ADD;
      end else if (adjust_state == ADJUST_ADD) begin
        adjust_state <= ADJUST_WAIT;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_index <= '0;
      pending_data <= '0;
      tap_done <= 1'b0;
      tap_status <= STATUS_OK;
      tap_rdata <= '0;
    end else begin
      tap_done <= 1'b0;
      if (tap_req && ffe_adapt) begin
        tap_done <= 1'b1;
        tap_status <= STATUS_BUSY;
        tap_rdata <= '0;
      end else if (tap_req && tap_write) begin
        pending <= 1'b1;
        pending_index <= tap_index;
        pending_data <= tap_wdata;
      end else if (tap_req) begin
        tap_done <= 1'b1;
        tap_status <= STATUS_OK;
        tap_rdata <= tap[tap_index];
      end
      if (commit) begin
        pending <= 1'b0;
        tap_done <= 1'b1;
        tap_status <= STATUS_OK;
        tap_rdata <= '0;
      end
    end
  end

  // Tap that an adaptive update adds to, read in the cycle of its product so that the update cycle starts
  // from a register. A ring write that commits to the same tap at that edge is taken instead, which keeps
  // the value equal to the tap register in the update cycle.
  logic signed [15:0] tap_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_base <= '0;
    end else if (stage2_kind == KIND_UPDATE) begin
      if (commit && pending_index == stage2_index) begin
        tap_base <= pending_data;
      end else begin
        tap_base <= tap[stage2_index];
      end
    end
  end

  // Tap registers, each clocked only when it changes
  logic               tap_write_enable [8];
  logic               tap_clock [8];
  logic signed [15:0] tap_updated;
  logic signed [15:0] tap_write_value;
  logic signed [15:0] tap0_q;
  logic signed [15:0] tap1_q;
  logic signed [15:0] tap2_q;
  logic signed [15:0] tap3_q;
  logic signed [15:0] tap4_q;
  logic signed [15:0] tap5_q;
  logic signed [15:0] tap6_q;
  logic signed [15:0] tap7_q;

  assign tap[0] = tap0_q;
  assign tap[1] = tap1_q;
  assign tap[2] = tap2_q;
  assign tap[3] = tap3_q;
  assign tap[4] = tap4_q;
  assign tap[5] = tap5_q;
  assign tap[6] = tap6_q;
  assign tap[7] = tap7_q;

  assign tap_updated = saturate16(19'(tap_base) - 19'(delta));
  assign tap_write_value = commit ? pending_data : tap_updated;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tap_write_enable[i] = (commit && pending_index == 3'(i)) || delta_select[i] || !rst_n;
    end
  end

  urx_clock_gate u_tap0_gate (
    .clk(clk),
    .enable(tap_write_enable[0]),
    .test_enable(scan_en),
    .clk_gated(tap_clock[0])
  );

  always_ff @(posedge tap_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      tap0_q <= 16'sh4000;
    end else begin
      tap0_q <= tap_write_value;
    end
  end

  urx_clock_gate u_tap1_gate (
    .clk(clk),
    .enable(tap_write_enable[1]),
    .test_enable(scan_en),
    .clk_gated(tap_clock[1])
  );

  always_ff @(posedge tap_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      tap1_q <= '0;
    end else begin
      tap1_q <= tap_write_value;
    end
  end

  urx_clock_gate u_tap2_gate (
    .clk(clk),
    .enable(tap_write_enable[2]),
    .test_enable(scan_en),
    .clk_gated(tap_clock[2])
  );

  always_ff @(posedge tap_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      tap2_q <= '0;
    end else begin
      tap2_q <= tap_write_value;
    end
  end

  urx_clock_gate u_tap3_gate (
    .clk(clk),
    .enable(tap_write_enable[3]),
    .test_enable(scan_en),
    .clk_gated(tap_clock[3])
  );

  always_ff @(posedge tap_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      tap3_q <= '0;
    end else begin
      tap3_q <= tap_write_value;
    end
  end

  urx_clock_gate u_tap4_gate (
    .clk(clk),
    .enable(tap_write_enable[4]),
    .test_enable(scan_en),
    .clk_gated(tap_clock[4])
  );

  always_ff @(posedge tap_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      tap4_q <= '0;
    end else begin
      tap4_q <= tap_write_value;
    end
  end

  urx_clock_gate u_tap5_gate (
    .clk(clk),
    .enable(tap_write_enable[5]),
    .test_enable(scan_en),
    .clk_gated(tap_clock[5])
  );

  always_ff @(posedge tap_clock[5] or negedge rst_n) begin
    if (!rst_n) begin
      tap5_q <= '0;
    end else begin
      tap5_q <= tap_write_value;
    end
  end

  urx_clock_gate u_tap6_gate (
    .clk(clk),
    .enable(tap_write_enable[6]),
    .test_enable(scan_en),
    .clk_gated(tap_clock[6])
  );

  always_ff @(posedge tap_clock[6] or negedge rst_n) begin
    if (!rst_n) begin
      tap6_q <= '0;
    end else begin
      tap6_q <= tap_write_value;
    end
  end

  urx_clock_gate u_tap7_gate (
    .clk(clk),
    .enable(tap_write_enable[7]),
    .test_enable(scan_en),
    .clk_gated(tap_clock[7])
  );

  always_ff @(posedge tap_clock[7] or negedge rst_n) begin
    if (!rst_n) begin
      tap7_q <= '0;
    end else begin
      tap7_q <= tap_write_value;
    end
  end

endmodule
