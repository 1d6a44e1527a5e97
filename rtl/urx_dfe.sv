// Decision feedback of one pair, final revision. One 15 by 5 multiplier serves the whole unit in the gap
// after each decision and adds straight into its destination: b1 times the new decision into the feedback
// register, then the four LMS update products into a step register, then the products of taps 2 to 4 that
// the sample after next needs in advance, again into the feedback register. We scale each update product
// by dfe_step in the cycle after it is formed, add it to its tap in thirds on the next two cycles, and let
// ring accesses to the taps wait while a sample is in flight.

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
  localparam int SUM_BITS = 21;
  localparam int PART_BITS = 7;
  localparam int PRODUCT_BITS = 17;
  localparam int STEP_BITS = PRODUCT_BITS + 9;
  localparam int THIRD_BITS = ACCUMULATOR_BITS / 3;

  // Phases of the gap, one a cycle from the cycle after the decision (edge 7). The update products of
  // b2, b3, b4 and b1 are formed in the decision cycle and in phases 3, 6 and 9. In the three phases after
  // each, the product is scaled, the step is added to the low two thirds and then the high third of the
  // tap, and the tap saturates if it overflowed. b1 comes last, because the products for the next
  // feedback do not need it. Those start at PHASE_FIRST, since the receive unit takes the feedback with
  // its first partial product, at edge 10 or, while the FFE adapts, at edge 18, and the register must hold
  // until then. The feedback carries are resolved at PHASE_RESOLVE. A written tap restarts the phase at
  // PHASE_FOLD.
  localparam logic [3:0] PHASE_IDLE = 4'd0;
  localparam logic [3:0] PHASE_FEEDBACK = 4'd1;
  localparam logic [3:0] PHASE_RESOLVE = 4'd2;
  localparam logic [3:0] PHASE_SHIFT = 4'd9;
  localparam logic [3:0] PHASE_FOLD = 4'd10;
  localparam logic [3:0] PHASE_FIRST = 4'd11;
  localparam logic [3:0] PHASE_LAST = 4'd13;

  function automatic logic signed [TAP_BITS-1:0] saturate_write(input logic signed [15:0] value);
    if (value > 16'sd16383) begin
      return 15'sd16383;
    end
    if (value < -16'sd16384) begin
      return -15'sd16384;
    end
    return value[TAP_BITS-1:0];
  endfunction

  function automatic logic [2*SUM_BITS-1:0] compress(input logic [SUM_BITS-1:0] a,
                                                     input logic [SUM_BITS-1:0] b,
                                                     input logic [SUM_BITS-1:0] c);
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Sample in flight, counted from its acceptance (age 1 at edge 1) to the decision at age 6, and the
  // sample's settings, taken at edge 6 beside the FFE's. A sample without an echo estimate does not adapt
  // the taps. adapt is cleared at the end of the gap, because the last update steps share their phases
  // with the products collected after a tap write.
  logic [2:0] age;
  logic [2:0] age_next;
  logic       settings_due;
  logic       decided;
  logic       estimated;
  logic       adapt;
  logic [3:0] shift;
  logic [3:0] phase;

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

  assign settings_due = age == 3'd5;
  assign decided = age == 3'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
      estimated <= 1'b0;
      adapt <= 1'b0;
      shift <= '0;
    end else begin
      age <= age_next;
      if (sample_accept) begin
        estimated <= est_valid;
      end
      if (settings_due) begin
        adapt <= dfe_adapt && !train && estimated;
        shift <= dfe_step;
      end else if (phase == PHASE_LAST) begin
        adapt <= 1'b0;
      end
    end
  end

  // Phase counter and ring access state
  logic [3:0] phase_step;
  logic [3:0] phase_next;
  logic       pending;
  logic       quiet;
  logic       serve;
  logic       commit;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (decision_valid == decided);
      assert (!decision_valid || phase == PHASE_IDLE);
      assert (!commit || !adapt);
    end
  end

  // Work of each phase
  logic product_step;
  logic scale_step;
  logic low_step;
  logic high_step;
  logic saturate_step;
  logic feedback_step;
  logic resolve_step;

  assign product_step = decided || phase == 4'd3 || phase == 4'd6 || phase == 4'd9;
  assign scale_step = phase == 4'd1 || phase == 4'd4 || phase == 4'd7 || phase == 4'd10;
  assign low_step = phase == 4'd2 || phase == 4'd5 || phase == 4'd8 || phase == 4'd11;
  assign high_step = phase == 4'd3 || phase == 4'd6 || phase == 4'd9 || phase == 4'd12;
  assign saturate_step = phase == 4'd4 || phase == 4'd7 || phase == 4'd10 || phase == PHASE_LAST;
  assign feedback_step = phase == PHASE_FEEDBACK || phase >= PHASE_FIRST;
  assign resolve_step = phase == PHASE_RESOLVE;

  // Decision history. Entry j - 1 holds d(k - j) until the last update product has taken its code, and
  // then takes d(k) in front.
  logic [3:0] history [4];
  logic       history_clock;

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

  // Operand selects and level code, registered a cycle ahead so that the multiplier and the step adders
  // start from flip-flops. The one-hot tap select serves the multiplier and ring reads, and the step
  // select the update steps. The tap select is zero while the multiplier takes the error and in the
  // resolve cycle, and it follows the ring's index in the cycles that need no tap. The code is d(k - j)
  // for the update product of b_j, the negated d(k) for b1 and the negated d(k + 1 - j) for the later
  // product of b_j. Otherwise it is zero. Note that ~c gives the negated level.
  logic       select_error;
  logic       select_error_next;
  logic [3:0] tap_select;
  logic [1:0] tap_index_next;
  logic [3:0] step_select;
  logic [1:0] step_index_next;
  logic [3:0] code;
  logic [3:0] code_next;

  assign select_error_next = age_next == 3'd6 || phase_next == 4'd3 || phase_next == 4'd6 || phase_next == 4'd9;

  always_comb begin
    tap_index_next = access_index;
    if (phase_next == PHASE_FEEDBACK) begin
      tap_index_next = 2'd0;
    end else if (phase_next >= PHASE_FIRST) begin
      tap_index_next = {~phase_next[1], phase_next[0]};
    end

    case (phase_next)
      4'd2, 4'd3, 4'd4: step_index_next = 2'd1;
      4'd5, 4'd6, 4'd7: step_index_next = 2'd2;
      4'd8, 4'd9, 4'd10: step_index_next = 2'd3;
      default: step_index_next = 2'd0;
    endcase

    case (phase)
      4'd2: code_next = history[2];
      4'd5: code_next = history[3];
      4'd8: code_next = history[0];
      4'd10: code_next = ~history[0];
      4'd11: code_next = ~history[1];
      4'd12: code_next = ~history[2];
      default: code_next = '0;
    endcase
    if (settings_due) begin
      code_next = history[1];
    end
    if (decided) begin
      code_next = ~decision;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_error <= 1'b0;
      tap_select <= '0;
      step_select <= '0;
      code <= '0;
    end else begin
      select_error <= select_error_next;
      tap_select <= (select_error_next || phase_next == PHASE_RESOLVE) ? 4'd0 : 4'(1) << tap_index_next;
      step_select <= 4'(1) << step_index_next;
      code <= code_next;
    end
  end

  // Read ports
  logic signed [ACCUMULATOR_BITS-1:0] accumulator [4];
  logic [TAP_BITS-1:0]                tap_read;
  logic signed [ACCUMULATOR_BITS-1:0] accumulator_read;

  always_comb begin
    tap_read = '0;
    accumulator_read = '0;
    for (int j = 0; j < 4; j++) begin
      tap_read |= accumulator[j][ACCUMULATOR_BITS-1:FRACTION_BITS] & {TAP_BITS{tap_select[j]}};
      accumulator_read |= accumulator[j] & {ACCUMULATOR_BITS{step_select[j]}};
    end
  end

  // Multiplier. The level 2c + 1, with c = -8 c3 + 4 c2 + 2 c1 + c0, is 1 + 2 (c1c0 digit) + 8 (c3c2c1
  // digit) in radix-4 Booth digits, so the rows are the factor itself and two Booth rows. A negative row
  // is the one's complement with its empty low bits set, which leaves a one to add at bit 0 for each, and
  // the carry rows of the two compressors have bit 0 free for them. The final adder is cut into three
  // parts of seven bits with the carries between them registered, so that no carry runs through more than
  // seven bits.
  logic [TAP_BITS-1:0]  factor;
  logic [1:0]           single;
  logic [1:0]           double;
  logic [1:0]           negative;
  logic [SUM_BITS-1:0]  held;
  logic [1:0]           held_carry;
  logic                 lookahead;
  logic [SUM_BITS-1:0]  total;
  logic [1:0]           total_carry;

  assign factor = (TAP_BITS'($signed(error)) & {TAP_BITS{select_error}}) | tap_read;
  assign single = {code[2] ^ code[1], code[0]};
  assign double = {code[3:1] == 3'b011 || code[3:1] == 3'b100, code[1] && !code[0]};
  assign negative = {code[3] && !(code[2] && code[1]), code[1]};

  always_comb begin
    logic [SUM_BITS-1:0]   multiplicand;
    logic [SUM_BITS-1:0]   rows [3];
    logic [2*SUM_BITS-1:0] pair;
    logic [SUM_BITS-1:0]   carry;
    logic [PART_BITS:0]    part_low;
    logic [PART_BITS:0]    part_middle;
    logic [PART_BITS-1:0]  part_high;
    multiplicand = SUM_BITS'($signed(factor));
    rows[0] = multiplicand;
    for (int i = 0; i < 2; i++) begin
      logic [SUM_BITS-1:0] multiple;
      multiple = ({SUM_BITS{single[i]}} & multiplicand) | ({SUM_BITS{double[i]}} & (multiplicand << 1));
      rows[i + 1] = multiple ^ {SUM_BITS{negative[i]}};
    end
    rows[1] = {rows[1][SUM_BITS-2:0], negative[0]};
    rows[2] = {rows[2][SUM_BITS-4:0], {3{negative[1]}}};

    pair = compress(rows[0], rows[1], rows[2]);
    carry = pair[2*SUM_BITS-1:SUM_BITS] | SUM_BITS'(negative[0]);
    pair = compress(pair[SUM_BITS-1:0], carry, held);
    carry = pair[2*SUM_BITS-1:SUM_BITS] | SUM_BITS'(negative[1]);
    carry[2*PART_BITS] |= lookahead;

    part_low = {1'b0, pair[PART_BITS-1:0]} + {1'b0, carry[PART_BITS-1:0]};
    part_middle = {1'b0, pair[2*PART_BITS-1:PART_BITS]} + {1'b0, carry[2*PART_BITS-1:PART_BITS]}
                + (PART_BITS + 1)'(held_carry[0]);
    part_high = pair[SUM_BITS-1:2*PART_BITS] + carry[SUM_BITS-1:2*PART_BITS] + PART_BITS'(held_carry[1]);
    total = {part_high, part_middle[PART_BITS-1:0], part_low[PART_BITS-1:0]};
    total_carry = {part_middle[PART_BITS], part_low[PART_BITS]};
  end

  // Feedback register, which stands for its value plus the carries at bits 7 and 14. It takes b1 L(~d(k))
  // on top of the products collected before, resolves the carries in the next cycle by adding nothing,
  // holds -fb(k + 1) from edge 9 until the receive unit has taken it, and then collects the next three
  // products, the first of them in place of its contents. The carries of the last product stay until the
  // next decision adds them.
  logic                feedback_clock;
  logic [SUM_BITS-1:0] feedback_sum;
  logic [1:0]          feedback_carry;
  logic                feedback_held;

  // In the resolve cycle the carry row is zero, so the middle part's carry out, known ahead from its
  // all-ones bits, can take bit 14 of that row and is not kept.
  assign lookahead = resolve_step && feedback_carry[0] && &feedback_sum[2*PART_BITS-1:PART_BITS];
  assign feedback_held = (feedback_step && phase != PHASE_FIRST) || resolve_step;
  assign held = feedback_held ? feedback_sum : '0;
  assign held_carry = feedback_held ? feedback_carry : '0;

  urx_clock_gate u_feedback_gate (
    .clk(clk),
    .enable(feedback_step || resolve_step || !rst_n),
    .test_enable(scan_en),
    .clk_gated(feedback_clock)
  );

  always_ff @(posedge feedback_clock or negedge rst_n) begin
    if (!rst_n) begin
      feedback_sum <= '0;
      feedback_carry <= '0;
    end else begin
      feedback_sum <= total;
      feedback_carry <= total_carry & {2{feedback_step}};
    end
  end

  assign feedback = {{(26 - SUM_BITS){feedback_sum[SUM_BITS-1]}}, feedback_sum, 6'd0};

  // Resolved from edge 9 until the collection, and nothing from the multiplier in the resolve cycle
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(phase >= 4'd3 && phase <= 4'd9 && feedback_carry != 2'd0));
      assert (!resolve_step || (factor == '0 && code == '0));
    end
  end

  // Step register. It takes the update product e L with its two part carries, and in the next cycle the
  // resolved product shifted, s = (e L 2^9) >>> dfe_step. The low two thirds of the tap take their part of
  // it in the cycle after that, which leaves the bits below the high part free, so they keep the two
  // carries and whether the middle third came out all ones. The top bit, free while a product waits,
  // keeps the overflow. It is clocked only while the taps adapt.
  logic                           step_clock;
  logic [STEP_BITS-1:0]           step;
  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [STEP_BITS-1:0]    scaled;
  logic [THIRD_BITS:0]            low_total;
  logic [THIRD_BITS:0]            middle_total;
  logic [THIRD_BITS-1:0]          middle_carried;
  logic                           high_carry;
  logic [THIRD_BITS:0]            high_total;
  logic                           overflow;

  assign product = step[PRODUCT_BITS-1:0] + (PRODUCT_BITS'(step[PRODUCT_BITS]) << PART_BITS)
                 + (PRODUCT_BITS'(step[PRODUCT_BITS+1]) << (2 * PART_BITS));
  assign scaled = $signed({product, 9'd0}) >>> shift;

  urx_clock_gate u_step_gate (
    .clk(clk),
    .enable((adapt && (product_step || scale_step)) || !rst_n),
    .test_enable(scan_en),
    .clk_gated(step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      step[STEP_BITS-2:3] <= '0;
    end else if (product_step) begin
      step[STEP_BITS-2:3] <= (STEP_BITS - 4)'({total_carry, total[PRODUCT_BITS-1:3]});
    end else begin
      step[STEP_BITS-2:3] <= scaled[STEP_BITS-2:3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step[2:0] <= '0;
      step[STEP_BITS-1] <= 1'b0;
    end else if (adapt) begin
      if (product_step) begin
        step[2:0] <= total[2:0];
      end else if (scale_step) begin
        step[2:0] <= scaled[2:0];
      end else if (low_step) begin
        step[2:0] <= {&middle_total[THIRD_BITS-1:0], middle_total[THIRD_BITS], low_total[THIRD_BITS]};
      end
      if (high_step) begin
        step[STEP_BITS-1] <= high_total[THIRD_BITS] != high_total[THIRD_BITS-1];
      end else if (scale_step) begin
        step[STEP_BITS-1] <= scaled[STEP_BITS-1];
      end
    end
  end

  // Update step. The tap takes a + (s >>> 1) + s[0], which is (2 a + s + 1) >>> 1 and so the plan's
  // rounded step with t = dfe_step + 4. The middle third carries out from its own sum or from the low
  // carry passing through all ones, never both. An overflow of the high third is noted, and in the next
  // cycle the tap takes the limit opposite to the sign of the wrapped sum.
  logic [ACCUMULATOR_BITS-1:0] tap_data;

  assign low_total = {1'b0, accumulator_read[THIRD_BITS-1:0]} + {1'b0, step[THIRD_BITS:1]}
                   + (THIRD_BITS + 1)'(step[0]);
  assign middle_total = {1'b0, accumulator_read[2*THIRD_BITS-1:THIRD_BITS]} + {1'b0, step[2*THIRD_BITS:THIRD_BITS+1]};
  assign middle_carried = accumulator_read[2*THIRD_BITS-1:THIRD_BITS] + THIRD_BITS'(step[0]);
  assign high_carry = step[1] || (step[0] && step[2]);
  assign high_total = (THIRD_BITS + 1)'($signed(accumulator_read[ACCUMULATOR_BITS-1:2*THIRD_BITS]))
                    + (THIRD_BITS + 1)'($signed(step[STEP_BITS-1:2*THIRD_BITS+1])) + (THIRD_BITS + 1)'(high_carry);
  assign overflow = step[STEP_BITS-1];

  // An update and a write never fall in one cycle, so the phase alone selects the tap data, and the
  // write's serve stays off the multiplexer.
  always_comb begin
    if (low_step) begin
      tap_data = {accumulator_read[ACCUMULATOR_BITS-1:2*THIRD_BITS], middle_total[THIRD_BITS-1:0],
                  low_total[THIRD_BITS-1:0]};
    end else if (saturate_step) begin
      tap_data = accumulator_read[ACCUMULATOR_BITS-1] ? ACCUMULATOR_MAX : ACCUMULATOR_MIN;
    end else if (high_step) begin
      tap_data = {high_total[THIRD_BITS-1:0], middle_carried, accumulator_read[THIRD_BITS-1:0]};
    end else begin
      tap_data = {saturate_write(access_wdata), FRACTION_BITS'(0)};
    end
  end

  // Ring access, served only while no sample is in flight and no products are being formed. Reads are
  // answered while the taps adapt too, and only a write is refused. The core holds direction, index and
  // data from the request until it has the answer, so they are taken straight from the ports.
  assign quiet = pending && age == 3'd0 && phase == PHASE_IDLE;
  assign serve = quiet && !sample_accept && !decision_valid;
  assign commit = serve && access_write && !dfe_adapt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (access_req) begin
      pending <= 1'b1;
    end else if (serve) begin
      pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && quiet) begin
      assert (tap_select == 4'(1) << access_index);
    end
  end

  assign access_done = serve;
  assign access_status = (access_write && dfe_adapt) ? STATUS_BUSY : STATUS_OK;
  assign access_rdata = access_write ? 16'd0 : 16'($signed(tap_read));

  // Taps, each clocked only when it changes. A ring write clears the fraction bits.
  for (genvar j = 0; j < 4; j++) begin : g_tap
    logic                               tap_clock;
    logic signed [ACCUMULATOR_BITS-1:0] value;

    assign accumulator[j] = value;

    urx_clock_gate u_tap_gate (
      .clk(clk),
      .enable((adapt && (low_step || high_step || (saturate_step && overflow)) && step_select[j])
              || (commit && access_index == 2'(j)) || !rst_n),
      .test_enable(scan_en),
      .clk_gated(tap_clock)
    );

    always_ff @(posedge tap_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= tap_data;
      end
    end
  end

endmodule
