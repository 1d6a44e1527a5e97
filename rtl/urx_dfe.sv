// Decision feedback of one pair, final revision. One 15 by 5 multiplier and one adder serve the whole
// unit in the gap after each decision: first the product of tap 1 and the new decision, which completes
// the feedback for the next sample, then the four LMS update steps, then the three products of taps 2 to
// 4 that the sample after next needs in advance. An update is therefore first used one sample later than
// an FFE update. Each tap keeps 12 fraction bits below the 15 that the feedback uses, so that small
// steps add up. Ring accesses to the taps wait while a sample is in flight, and a written tap folds its
// products in again before the next decision.

module urx_dfe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_accept,
  input  logic        est_valid,
  input  logic        dfe_adapt,
  input  logic        train,
  input  logic [3:0]  dfe_step,
  input  logic        decision_valid,
  input  logic [3:0]  decision,
  input  logic [12:0] error,
  input  logic        access_req,
  input  logic        access_write,
  input  logic [1:0]  access_index,
  input  logic [15:0] access_wdata,
  output logic        access_done,
  output logic [1:0]  access_status,
  output logic [15:0] access_rdata,
  output logic [31:0] feedback
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd2;

  // Tap b_j is the upper TAP_BITS of its accumulator, limited to -0.5 to 0.5 of the main cursor
  localparam int TAP_BITS = 15;
  localparam int FRACTION_BITS = 12;
  localparam int ACCUMULATOR_BITS = TAP_BITS + FRACTION_BITS;
  localparam int PRODUCT_BITS = 19;
  localparam int FEEDBACK_BITS = 21;
  localparam int SUM_BITS = ACCUMULATOR_BITS + 2;

  // Phases of the gap, one a cycle from the cycle after the decision (edge 7). The feedback register
  // also collects the products of taps 2 to 4 between samples, so they start only at PHASE_FOLD: the
  // receive unit takes the feedback with its first partial product, at edge 10 or, while the FFE adapts,
  // at edge 18, and the register must hold until then. A written tap restarts at PHASE_FOLD.
  localparam logic [3:0] PHASE_IDLE = 4'd0;
  localparam logic [3:0] PHASE_FEEDBACK = 4'd1;
  localparam logic [3:0] PHASE_SHIFT = 4'd4;
  localparam logic [3:0] PHASE_UPDATED = 4'd5;
  localparam logic [3:0] PHASE_FOLD = 4'd10;
  localparam logic [3:0] PHASE_FIRST = 4'd11;
  localparam logic [3:0] PHASE_LAST = 4'd13;

  function automatic logic signed [ACCUMULATOR_BITS-1:0] saturate_accumulator(input logic signed [SUM_BITS-2:0] value);
    if (value > (SUM_BITS - 1)'(2 ** (ACCUMULATOR_BITS - 1) - 1)) begin
      return ACCUMULATOR_BITS'(2 ** (ACCUMULATOR_BITS - 1) - 1);
    end
    if (value < -(SUM_BITS - 1)'(2 ** (ACCUMULATOR_BITS - 1))) begin
      return ACCUMULATOR_BITS'(-(2 ** (ACCUMULATOR_BITS - 1)));
    end
    return value[ACCUMULATOR_BITS-1:0];
  endfunction

  function automatic logic signed [TAP_BITS-1:0] saturate_write(input logic signed [15:0] value);
    if (value > 16'sd16383) begin
      return 15'sd16383;
    end
    if (value < -16'sd16384) begin
      return -15'sd16384;
    end
    return value[TAP_BITS-1:0];
  endfunction

  // Level 2c + 1 of a code is the code with a 1 appended, and ~c gives the negated level
  function automatic logic signed [4:0] level(input logic [3:0] code);
    return {code, 1'b1};
  endfunction

  // Sample in flight, counted from its acceptance (age 1 at edge 1) to the decision. A sample without an
  // echo estimate does not adapt the taps.
  logic [2:0] age;
  logic       in_flight;
  logic       settings_due;
  logic       estimated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
      estimated <= 1'b0;
    end else begin
      if (sample_accept) begin
        age <= 3'd1;
        estimated <= est_valid;
      end else if (decision_valid) begin
        age <= '0;
      end else if (age != 3'd0 && age != 3'd6) begin
        age <= age + 3'd1;
      end
    end
  end

  assign in_flight = age != 3'd0;
  assign settings_due = age == 3'd5;

  logic signed [ACCUMULATOR_BITS-1:0] accumulator [4];
  logic signed [TAP_BITS-1:0]         tap [4];
  logic [3:0]                         history [4];

  // Phase counter and the sample's settings, taken at edge 6 beside the FFE's. The multiplier's operand
  // selects are registered with the phase, so that the multiplier starts from flip-flops.
  logic [3:0] phase;
  logic [3:0] phase_next;
  logic       adapt;
  logic [3:0] shift;
  logic       commit;
  logic       select_first;
  logic       select_error;
  logic       select_fold;
  logic [1:0] select_tap;
  logic [1:0] index_next;
  logic [3:0] code_ahead;
  logic       update;
  logic [1:0] update_index;
  logic       sum_first;

  always_comb begin
    phase_next = phase;
    if (decision_valid) begin
      phase_next = PHASE_FEEDBACK;
    end else if (commit) begin
      phase_next = PHASE_FOLD;
    end else if (phase == PHASE_LAST) begin
      phase_next = PHASE_IDLE;
    end else if (phase != PHASE_IDLE) begin
      phase_next = phase + 4'd1;
    end
  end

  assign index_next = (phase_next < PHASE_UPDATED) ? 2'(phase_next - PHASE_FEEDBACK) : 2'(phase_next - PHASE_FOLD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      adapt <= 1'b0;
      shift <= '0;
      select_first <= 1'b0;
      select_error <= 1'b0;
      select_fold <= 1'b0;
      select_tap <= '0;
      code_ahead <= '0;
      update <= 1'b0;
      update_index <= '0;
      sum_first <= 1'b0;
    end else begin
      if (settings_due) begin
        adapt <= dfe_adapt && !train && estimated;
        shift <= dfe_step;
      end
      phase <= phase_next;
      select_first <= settings_due;
      select_error <= phase_next >= PHASE_FEEDBACK && phase_next < PHASE_UPDATED;
      select_fold <= phase_next >= PHASE_FOLD && phase_next < PHASE_LAST;
      select_tap <= (phase_next >= PHASE_FOLD) ? index_next + 2'd1 : 2'd0;
      code_ahead <= (phase_next < PHASE_UPDATED) ? history[index_next] : ~history[index_next];
      update <= adapt && phase_next >= 4'd2 && phase_next <= PHASE_UPDATED;
      update_index <= 2'(phase_next - 4'd2);
      sum_first <= phase_next == PHASE_FIRST;
    end
  end

  always @(posedge clk) begin
    if (rst_n && decision_valid) begin
      assert (phase == PHASE_IDLE && select_first);
    end
  end

  // Decision history. Entry j - 1 holds d(k - j) until PHASE_SHIFT, and then takes d(k) in front.
  logic history_clock;

  urx_clock_gate u_history_gate (
    .clk(clk),
    .enable(phase == PHASE_SHIFT || !rst_n),
    .test_enable(scan_en),
    .clk_gated(history_clock)
  );

  always_ff @(posedge history_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        history[j] <= '0;
      end
    end else begin
      history[0] <= decision;
      for (int j = 1; j < 4; j++) begin
        history[j] <= history[j - 1];
      end
    end
  end

  // Multiplier operands: b1 with the new decision, the error with each past decision, then b2 to b4 with
  // the decisions that the sample after next sees behind it. The tap read port also answers ring reads,
  // which are served only while the multiplier is idle.
  logic signed [TAP_BITS-1:0]     tap_read;
  logic signed [TAP_BITS-1:0]     factor;
  logic [3:0]                     code;
  logic signed [PRODUCT_BITS-1:0] product;
  logic                           product_clock;

  assign tap_read = tap[(select_first || select_fold) ? select_tap : access_index];

  always_comb begin
    factor = '0;
    code = '0;
    if (select_first) begin
      factor = tap_read;
      code = ~decision;
    end else if (select_error) begin
      factor = TAP_BITS'($signed(error));
      code = code_ahead;
    end else if (select_fold) begin
      factor = tap_read;
      code = code_ahead;
    end
  end

  urx_clock_gate u_product_gate (
    .clk(clk),
    .enable(select_first || select_error || select_fold || !rst_n),
    .test_enable(scan_en),
    .clk_gated(product_clock)
  );

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= PRODUCT_BITS'(factor) * PRODUCT_BITS'(level(code));
    end
  end

  // One adder for the sums and the tap updates. An update step of e L (at most 17 bits) adds
  // 2 a + ((e L 2^9) >>> dfe_step) + 1 and halves the result, which is a plus e L 2^12 / 2^t rounded as in
  // the plan, with t = dfe_step + 4.
  logic signed [25:0]                 scaled;
  logic signed [SUM_BITS-1:0]         addend;
  logic signed [SUM_BITS-1:0]         operand;
  logic signed [SUM_BITS-1:0]         sum;
  logic signed [FEEDBACK_BITS-1:0]    feedback_sum;
  logic signed [ACCUMULATOR_BITS-1:0] updated;

  assign scaled = $signed({product[16:0], 9'd0}) >>> shift;

  always_comb begin
    if (update) begin
      addend = SUM_BITS'(accumulator[update_index]) <<< 1;
      operand = SUM_BITS'(scaled);
    end else if (sum_first) begin
      addend = '0;
      operand = SUM_BITS'(product);
    end else begin
      addend = SUM_BITS'(feedback_sum);
      operand = SUM_BITS'(product);
    end
  end

  assign sum = addend + operand + SUM_BITS'(update);
  assign updated = saturate_accumulator((SUM_BITS - 1)'(sum >>> 1));

  logic feedback_clock;

  urx_clock_gate u_feedback_gate (
    .clk(clk),
    .enable(phase == PHASE_FEEDBACK || phase >= PHASE_FIRST || !rst_n),
    .test_enable(scan_en),
    .clk_gated(feedback_clock)
  );

  always_ff @(posedge feedback_clock or negedge rst_n) begin
    if (!rst_n) begin
      feedback_sum <= '0;
    end else begin
      feedback_sum <= FEEDBACK_BITS'(sum);
    end
  end

  assign feedback = {{(26 - FEEDBACK_BITS){feedback_sum[FEEDBACK_BITS-1]}}, feedback_sum, 6'd0};

  // Ring access, served only while no sample is in flight and no products are being formed. The core
  // holds the access fields until it has the answer, so they need no copy here. Reads are answered while
  // the taps adapt too, and only a write is refused.
  logic pending;
  logic serve;

  assign serve = pending && !sample_accept && !in_flight && !decision_valid && phase == PHASE_IDLE;
  assign commit = serve && access_write && !dfe_adapt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      if (access_req) begin
        pending <= 1'b1;
      end else if (serve) begin
        pending <= 1'b0;
      end
    end
  end

  assign access_done = serve;
  assign access_status = (access_write && dfe_adapt) ? STATUS_BUSY : STATUS_OK;
  assign access_rdata = access_write ? 16'd0 : 16'(tap_read);

  // Taps, each clocked only when it changes. A ring write clears the fraction bits.
  for (genvar j = 0; j < 4; j++) begin : g_tap
    logic                               tap_clock;
    logic                               tap_write;
    logic                               tap_update;
    logic signed [ACCUMULATOR_BITS-1:0] value;

    assign tap_write = commit && access_index == 2'(j);
    assign tap_update = update && update_index == 2'(j);
    assign accumulator[j] = value;
    assign tap[j] = value[ACCUMULATOR_BITS-1:FRACTION_BITS];

    urx_clock_gate u_tap_gate (
      .clk(clk),
      .enable(tap_update || tap_write || !rst_n),
      .test_enable(scan_en),
      .clk_gated(tap_clock)
    );

    always_ff @(posedge tap_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (tap_write) begin
        value <= {saturate_write(access_wdata), FRACTION_BITS'(0)};
      end else begin
        value <= updated;
      end
    end
  end

endmodule
