// Decision feedback of one pair, final revision. One 15 by 5 multiplier serves the whole unit in the gap
// after each decision: first b1 times the new decision, which completes the feedback for the next sample,
// then the four LMS update products, then the three products of taps 2 to 4 that the sample after next
// needs in advance. Its carry-save rows go straight into the feedback adder, while the update pipeline
// resolves, scales and adds them to a tap over three more cycles, so an update is first used one sample
// later than an FFE update. Ring accesses to the taps wait while a sample is in flight, and a written tap
// folds its products in again before the next decision.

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

  // Tap b_j is the upper TAP_BITS of its accumulator, limited to -0.5 to 0.5 of the main cursor. The
  // fraction bits below it let small steps add up.
  localparam int TAP_BITS = 15;
  localparam int FRACTION_BITS = 12;
  localparam int ACCUMULATOR_BITS = TAP_BITS + FRACTION_BITS;
  localparam logic signed [ACCUMULATOR_BITS-1:0] ACCUMULATOR_MAX = ACCUMULATOR_BITS'(2 ** (ACCUMULATOR_BITS - 1) - 1);
  localparam logic signed [ACCUMULATOR_BITS-1:0] ACCUMULATOR_MIN = ACCUMULATOR_BITS'(-(2 ** (ACCUMULATOR_BITS - 1)));
  localparam int FEEDBACK_BITS = 21;
  localparam int FEEDBACK_LOW_BITS = 11;
  localparam int ERROR_PRODUCT_BITS = 17;
  localparam int LOW_BITS = 10;
  localparam int MID_BITS = 9;
  localparam int HIGH_BITS = ACCUMULATOR_BITS + 1 - LOW_BITS - MID_BITS;
  localparam int STEP_BITS = ERROR_PRODUCT_BITS + 9;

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

  // First phase of each update stage. The error products are formed in phases 1 to 4, and each stage
  // runs a phase behind the one before.
  localparam logic [3:0] PHASE_RESOLVE = 4'd2;
  localparam logic [3:0] PHASE_SUM = 4'd3;
  localparam logic [3:0] PHASE_WRITE = 4'd4;

  function automatic logic signed [TAP_BITS-1:0] saturate_write(input logic signed [15:0] value);
    if (value > 16'sd16383) begin
      return 15'sd16383;
    end
    if (value < -16'sd16384) begin
      return -15'sd16384;
    end
    return value[TAP_BITS-1:0];
  endfunction

  function automatic logic [2*FEEDBACK_BITS-1:0] compress(input logic [FEEDBACK_BITS-1:0] a,
                                                          input logic [FEEDBACK_BITS-1:0] b,
                                                          input logic [FEEDBACK_BITS-1:0] c);
    logic [FEEDBACK_BITS-1:0] sum;
    logic [FEEDBACK_BITS-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Sample in flight, counted from its acceptance (age 1 at edge 1) to the decision. A sample without an
  // echo estimate does not adapt the taps.
  logic [2:0] age;
  logic [2:0] age_next;
  logic       settings_due;
  logic       estimated;

  always_comb begin
    age_next = age;
    if (sample_accept) begin
      age_next = 3'd1;
    end else if (decision_valid) begin
      age_next = '0;
    end else if (age != 3'd0 && age != 3'd6) begin
      age_next = age + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
      estimated <= 1'b0;
    end else begin
      age <= age_next;
      if (sample_accept) begin
        estimated <= est_valid;
      end
    end
  end

  assign settings_due = age == 3'd5;

  logic signed [ACCUMULATOR_BITS-1:0] accumulator [4];
  logic signed [TAP_BITS-1:0]         tap [4];
  logic [3:0]                         history [4];

  // Phase counter and the sample's settings, taken at edge 6 beside the FFE's. The multiplier's operand
  // selects and the stage enables are registered with the phase, so that every stage starts from
  // flip-flops.
  logic [3:0] phase;
  logic [3:0] phase_step;
  logic [3:0] phase_next;
  logic       adapt;
  logic [3:0] shift;
  logic       pending;
  logic       pending_write;
  logic [1:0] pending_index;
  logic       quiet;
  logic       serve;
  logic       commit;
  logic       select_first;
  logic       select_error;
  logic       select_fold;
  logic [1:0] select_tap;
  logic [1:0] index_step;
  logic [3:0] code_ahead;
  logic [3:0] code_next;
  logic       feedback_add;
  logic       feedback_first;
  logic       resolve_step;
  logic       sum_step;
  logic [1:0] sum_index;
  logic       update;
  logic [1:0] update_index;

  // A tap write is known only late in the cycle, since it waits for sample_accept. So the stage selects
  // are decoded from phase_step, the next phase without a write, and a write, which is taken only while
  // the phase is idle, overrides the three selects that it changes.
  always_comb begin
    phase_step = phase;
    if (decision_valid) begin
      phase_step = PHASE_FEEDBACK;
    end else if (phase == PHASE_LAST) begin
      phase_step = PHASE_IDLE;
    end else if (phase != PHASE_IDLE) begin
      phase_step = phase + 4'd1;
    end
  end

  assign phase_next = commit ? PHASE_FOLD : phase_step;

  // Level code of the next product, decoded from the present phase: d(k - 1 - phase) for the errors and
  // the negated d(k + 9 - phase) for the fold. A decision starts the errors at d(k - 1), and a write
  // starts the fold at the negated d(k). Both come late in the cycle, so they only select at the end.
  assign code_next = (phase < PHASE_UPDATED) ? history[phase[1:0]] : ~history[2'(phase[1:0] - 2'd1)];
  assign index_step = (phase_step < PHASE_UPDATED) ? 2'(phase_step - PHASE_FEEDBACK) : 2'(phase_step - PHASE_FOLD);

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
      feedback_add <= 1'b0;
      feedback_first <= 1'b0;
      resolve_step <= 1'b0;
      sum_step <= 1'b0;
      sum_index <= '0;
      update <= 1'b0;
      update_index <= '0;
    end else begin
      if (settings_due) begin
        adapt <= dfe_adapt && !train && estimated;
        shift <= dfe_step;
      end
      phase <= phase_next;
      select_first <= settings_due;
      select_error <= phase_step >= PHASE_FEEDBACK && phase_step < PHASE_UPDATED;
      if (commit) begin
        select_fold <= 1'b1;
        select_tap <= 2'd1;
        code_ahead <= ~history[0];
      end else begin
        select_fold <= phase_step >= PHASE_FOLD && phase_step < PHASE_LAST;
        select_tap <= (phase_step >= PHASE_FOLD) ? index_step + 2'd1 : 2'd0;
        code_ahead <= decision_valid ? history[0] : code_next;
      end
      feedback_add <= phase_step == PHASE_FEEDBACK || phase_step >= PHASE_FIRST;
      feedback_first <= phase_step == PHASE_FIRST;
      resolve_step <= adapt && phase_step >= PHASE_RESOLVE && phase_step < PHASE_RESOLVE + 4'd4;
      sum_step <= adapt && phase_step >= PHASE_SUM && phase_step < PHASE_SUM + 4'd4;
      sum_index <= 2'(phase_step - PHASE_SUM);
      update <= adapt && phase_step >= PHASE_WRITE && phase_step < PHASE_WRITE + 4'd4;
      update_index <= 2'(phase_step - PHASE_WRITE);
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
  logic signed [TAP_BITS-1:0] tap_read;
  logic signed [TAP_BITS-1:0] factor;
  logic [3:0]                 code;

  assign tap_read = tap[(select_first || select_fold) ? select_tap : pending_index];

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

  // Radix-4 Booth rows of the factor times the level 2c + 1, with the negation bits in a fourth row,
  // reduced to two rows by two carry-save levels. Note that ~c gives the negated level. The rows are as
  // wide as the feedback, so that their sum is the product sign-extended.
  logic [FEEDBACK_BITS-1:0] rows_sum;
  logic [FEEDBACK_BITS-1:0] rows_carry;

  always_comb begin
    logic [FEEDBACK_BITS-1:0]   rows [4];
    logic [FEEDBACK_BITS-1:0]   multiplicand;
    logic [6:0]                 booth_bits;
    logic [2*FEEDBACK_BITS-1:0] pair;
    multiplicand = FEEDBACK_BITS'(factor);
    booth_bits = {code[3], code, 1'b1, 1'b0};
    rows[3] = '0;
    for (int i = 0; i < 3; i++) begin
      logic [2:0]               group;
      logic                     single;
      logic                     double;
      logic                     negative;
      logic [FEEDBACK_BITS-1:0] multiple;
      group = booth_bits[2*i +: 3];
      single = group[1] ^ group[0];
      double = group == 3'b011 || group == 3'b100;
      negative = group[2] & ~(group[1] & group[0]);
      multiple = ({FEEDBACK_BITS{single}} & multiplicand) | ({FEEDBACK_BITS{double}} & (multiplicand << 1));
      rows[i] = (multiple ^ {FEEDBACK_BITS{negative}}) << (2 * i);
      rows[3][2*i] = negative;
    end
    pair = compress(rows[0], rows[1], rows[2]);
    pair = compress(pair[FEEDBACK_BITS-1:0], pair[2*FEEDBACK_BITS-1:FEEDBACK_BITS], rows[3]);
    rows_sum = pair[FEEDBACK_BITS-1:0];
    rows_carry = pair[2*FEEDBACK_BITS-1:FEEDBACK_BITS];
  end

  logic                     product_clock;
  logic [FEEDBACK_BITS-1:0] product_sum;
  logic [FEEDBACK_BITS-1:0] product_carry;

  urx_clock_gate u_product_gate (
    .clk(clk),
    .enable(select_first || select_error || select_fold || !rst_n),
    .test_enable(scan_en),
    .clk_gated(product_clock)
  );

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_sum <= '0;
      product_carry <= '0;
    end else begin
      product_sum <= rows_sum;
      product_carry <= rows_carry;
    end
  end

  // Feedback adder. The rows are added into the feedback register, which is split at bit 11 with the
  // carry between the halves registered beside it, so the register stands for its value plus that carry
  // at bit 11. A carry left over is resolved in the next cycle by adding nothing, which happens at edge 9
  // for -fb(k + 1), a cycle before the receive unit can take it.
  logic [FEEDBACK_BITS-1:0]     feedback_sum;
  logic                         feedback_carry;
  logic [FEEDBACK_BITS-1:0]     held;
  logic                         held_carry;
  logic [FEEDBACK_BITS-1:0]     term_sum;
  logic [FEEDBACK_BITS-1:0]     term_carry;
  logic [FEEDBACK_BITS-1:0]     collected_sum;
  logic [FEEDBACK_BITS-1:0]     collected_carry;
  logic [FEEDBACK_LOW_BITS:0]   feedback_low;
  logic [FEEDBACK_BITS-FEEDBACK_LOW_BITS-1:0] feedback_high;

  assign held = feedback_first ? '0 : feedback_sum;
  assign held_carry = !feedback_first && feedback_carry;
  assign term_sum = feedback_add ? product_sum : '0;
  assign term_carry = feedback_add ? product_carry : '0;
  assign {collected_carry, collected_sum} = compress(held, term_sum, term_carry);
  assign feedback_low = {1'b0, collected_sum[FEEDBACK_LOW_BITS-1:0]} + {1'b0, collected_carry[FEEDBACK_LOW_BITS-1:0]};
  assign feedback_high = collected_sum[FEEDBACK_BITS-1:FEEDBACK_LOW_BITS]
                       + collected_carry[FEEDBACK_BITS-1:FEEDBACK_LOW_BITS]
                       + (FEEDBACK_BITS - FEEDBACK_LOW_BITS)'(held_carry);

  logic feedback_clock;

  urx_clock_gate u_feedback_gate (
    .clk(clk),
    .enable(feedback_add || feedback_carry || !rst_n),
    .test_enable(scan_en),
    .clk_gated(feedback_clock)
  );

  always_ff @(posedge feedback_clock or negedge rst_n) begin
    if (!rst_n) begin
      feedback_sum <= '0;
      feedback_carry <= 1'b0;
    end else begin
      feedback_sum <= {feedback_high, feedback_low[FEEDBACK_LOW_BITS-1:0]};
      feedback_carry <= feedback_low[FEEDBACK_LOW_BITS];
    end
  end

  assign feedback = {{(26 - FEEDBACK_BITS){feedback_sum[FEEDBACK_BITS-1]}}, feedback_sum, 6'd0};

  // Resolved in the cycles before edges 10 and 18, where the receive unit may take it
  always @(posedge clk) begin
    if (rst_n && (phase == 4'd3 || phase == PHASE_FIRST)) begin
      assert (!feedback_carry);
    end
  end

  // Update pipeline. With s = (e L 2^9) >>> dfe_step the tap takes a + (s >>> 1) + s[0], which is
  // (2 a + s + 1) >>> 1 and so the plan's rounded step with t = dfe_step + 4. The first stage resolves e L
  // and shifts it by the two low bits of dfe_step, which loses nothing, and the second shifts by the rest
  // beside the tap read and adds the step in three parts. The third carries between the parts. The middle
  // part carries out from its own sum or from the low carry passing through all ones, never both, and the
  // all-ones flags let the overflow test skip the incrementers.
  logic                                 update_clock;
  logic signed [ERROR_PRODUCT_BITS-1:0] error_product;
  logic signed [ERROR_PRODUCT_BITS+2:0] error_scaled;
  logic signed [STEP_BITS-1:0]          scaled;
  logic signed [ACCUMULATOR_BITS-1:0]   accumulator_read;
  logic [LOW_BITS:0]                    low_total;
  logic [MID_BITS:0]                    mid_total;
  logic [LOW_BITS-1:0]                  low_sum;
  logic                                 low_carry;
  logic [MID_BITS-1:0]                  mid_sum;
  logic                                 mid_carry;
  logic [HIGH_BITS-1:0]                 high_total;
  logic [HIGH_BITS-1:0]                 high_sum;
  logic                                 mid_ones;
  logic                                 high_ones;
  logic [MID_BITS-1:0]                  mid_result;
  logic                                 high_carry;
  logic [HIGH_BITS-2:0]                 high_result;
  logic [1:0]                           high_top;
  logic                                 overflow;
  logic signed [ACCUMULATOR_BITS-1:0]   updated;

  urx_clock_gate u_update_gate (
    .clk(clk),
    .enable(resolve_step || sum_step || !rst_n),
    .test_enable(scan_en),
    .clk_gated(update_clock)
  );

  assign error_product = ERROR_PRODUCT_BITS'(product_sum + product_carry);
  assign scaled = $signed({error_scaled, 6'd0}) >>> {shift[3:2], 2'b00};
  assign accumulator_read = accumulator[sum_index];
  assign low_total = {1'b0, accumulator_read[LOW_BITS-1:0]} + {1'b0, scaled[LOW_BITS:1]} + (LOW_BITS + 1)'(scaled[0]);
  assign mid_total = {1'b0, accumulator_read[LOW_BITS+MID_BITS-1:LOW_BITS]}
                   + {1'b0, scaled[LOW_BITS+MID_BITS:LOW_BITS+1]};
  assign high_total = HIGH_BITS'($signed(accumulator_read[ACCUMULATOR_BITS-1:LOW_BITS+MID_BITS]))
                    + HIGH_BITS'($signed(scaled[STEP_BITS-1:LOW_BITS+MID_BITS+1]));

  always_ff @(posedge update_clock or negedge rst_n) begin
    if (!rst_n) begin
      error_scaled <= '0;
      low_sum <= '0;
      low_carry <= 1'b0;
      mid_sum <= '0;
      mid_carry <= 1'b0;
      high_sum <= '0;
      mid_ones <= 1'b0;
      high_ones <= 1'b0;
    end else begin
      error_scaled <= (ERROR_PRODUCT_BITS + 3)'(error_product) <<< (2'd3 - shift[1:0]);
      low_sum <= low_total[LOW_BITS-1:0];
      low_carry <= low_total[LOW_BITS];
      mid_sum <= mid_total[MID_BITS-1:0];
      mid_carry <= mid_total[MID_BITS];
      high_sum <= high_total;
      mid_ones <= &mid_total[MID_BITS-1:0];
      high_ones <= &high_total[HIGH_BITS-3:0];
    end
  end

  assign mid_result = mid_sum + MID_BITS'(low_carry);
  assign high_carry = mid_carry || (low_carry && mid_ones);
  assign high_result = high_sum[HIGH_BITS-2:0] + (HIGH_BITS - 1)'(high_carry);
  assign high_top = high_sum[HIGH_BITS-1:HIGH_BITS-2] + 2'(high_carry && high_ones);
  assign overflow = high_top[1] != high_top[0];
  assign updated = overflow ? (high_top[1] ? ACCUMULATOR_MIN : ACCUMULATOR_MAX) : {high_result, mid_result, low_sum};

  // Ring access, served only while no sample is in flight and no products are being formed. Reads are
  // answered while the taps adapt too, and only a write is refused. The core holds the access fields
  // until it has the answer, but direction and index are copied with the request anyway, because they
  // come from its address register, which fans out to every pair. Everything but the arriving sample and
  // the decision is registered a cycle ahead in quiet, which keeps the late sample_accept to one gate
  // before the tap clock gates.
  assign serve = quiet && !sample_accept && !decision_valid;
  assign commit = serve && pending_write && !dfe_adapt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_write <= 1'b0;
      pending_index <= '0;
      quiet <= 1'b0;
    end else begin
      quiet <= (access_req || (pending && !serve)) && age_next == 3'd0 && phase_next == PHASE_IDLE;
      if (access_req) begin
        pending <= 1'b1;
        pending_write <= access_write;
        pending_index <= access_index;
      end else if (serve) begin
        pending <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (quiet == (pending && age == 3'd0 && phase == PHASE_IDLE));
    end
  end

  assign access_done = serve;
  assign access_status = (pending_write && dfe_adapt) ? STATUS_BUSY : STATUS_OK;
  assign access_rdata = pending_write ? 16'd0 : 16'(tap_read);

  // Taps, each clocked only when it changes. A ring write clears the fraction bits. An update and a write
  // never fall in one cycle, so the update alone selects the data, and the write's serve stays off the
  // multiplexers.
  for (genvar j = 0; j < 4; j++) begin : g_tap
    logic                               tap_clock;
    logic                               tap_write;
    logic                               tap_update;
    logic signed [ACCUMULATOR_BITS-1:0] value;

    assign tap_write = commit && pending_index == 2'(j);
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
      end else if (tap_update) begin
        value <= updated;
      end else begin
        value <= {saturate_write(access_wdata), FRACTION_BITS'(0)};
      end
    end
  end

endmodule
