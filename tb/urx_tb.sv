`timescale 1ns/1ps

// Self-checking top-level testbench of urx
module urx_tb;
  import urx_model_pkg::*;

  // The model trails the design by LAG cycles, so that every ring access can post its change
  // earlier the model reaches the first edge at which the change may act.
  localparam int LAG = 320;
  localparam int DEPTH = 1024;
  localparam int BUCKETS = 64;
  localparam real RING_PERIOD = 40.0;
  // The copy after a ring reset lands within 8 ring cycles after the node leaves reset, two ring
  // edges after the release.
  localparam int RING_RESET_COPY = 72;

  localparam logic [15:0] REVISION_ADDRESS = 16'h0000;
  localparam logic [15:0] SCRATCH_ADDRESS = 16'h0001;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0002;
  localparam logic [15:0] RING_STATUS_ADDRESS = 16'h0003;
  localparam int CONTROL = 0;
  localparam int DELAY = 1;
  localparam int STEP = 2;
  localparam int ACTIVE = 3;
  localparam int FFE0 = 4;
  localparam int DFE1 = 12;
  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] NOT_READY = 2'd1;
  localparam logic [1:0] BUSY = 2'd2;
  localparam logic [1:0] ADDRESS = 2'd3;

  // control values
  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] ADAPT = 32'h2;
  localparam logic [31:0] FFE_ADAPT = 32'h4;
  localparam logic [31:0] TRAIN = 32'h8;
  localparam logic [31:0] DFE_ADAPT = 32'h10;

  typedef enum int {
    EV_RESET_ASSERT,
    EV_RESET_RELEASE,
    EV_CONFIG,
    EV_TAP,
    EV_COEF_WRITE,
    EV_STATUS_CLEAR,
    EV_STATUS_CHECK,
    EV_ACTIVE_CHECK,
    EV_COEF_CHECK,
    EV_FFE_CHECK,
    EV_DFE_CHECK,
    EV_BUCKET
  } event_kind_t;

  typedef struct {
    event_kind_t  kind;
    longint       stamp;
    int           pair;
    int           bank;
    int           word;
    logic [31:0]  value;
    longint       first;
    longint       last;
    pair_config_t settings;
  } model_event_t;

  // ports
  logic        clk = 0;
  logic        rst_n = 0;
  logic [31:0] tx_sym = '0;
  logic        tx_valid = 0;
  logic [39:0] adc_sample = '0;
  logic        adc_valid = 0;
  wire  [15:0] dec_symbol;
  wire         dec_valid;
  logic        ring_clk = 0;
  logic        ring_rst_n = 0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [7:0]  scan_out;

  urx dut (
    .clk(clk),
    .rst_n(rst_n),
    .tx_sym(tx_sym),
    .tx_valid(tx_valid),
    .adc_sample(adc_sample),
    .adc_valid(adc_valid),
    .dec_symbol(dec_symbol),
    .dec_valid(dec_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  string   test_name = "workload";
  real     period_ns = 7.142;
  int      errors = 0;
  bit      started = 0;
  longint  cycle = 0;
  realtime core_edge_time = 0;
  longint  ring_cycle = 0;
  realtime ring_edge_time = 0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #13.0;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    core_edge_time = $realtime;
  end

  int repeats[string];
  int printed = 0;

  function automatic void fail(input string message);
    errors++;
    if (!repeats.exists(message)) repeats[message] = 0;
    repeats[message]++;
    if (printed < 60 && repeats[message] <= 2) begin
      printed++;
      $display("ERROR at %0.1f ns (cycle %0d, model cycle %0d): %s", $realtime, cycle, model_cycle, message);
      if (printed == 60) $display("ERROR further errors not printed");
    end
  endfunction

  // ------------------------------------------------------------------
  // Reference model state
  // ------------------------------------------------------------------
  urx_symbols    symbols;
  urx_timing     timing;
  urx_signal     signal;
  urx_pair_model candidates[4][$];
  longint        model_cycle = 1;
  model_event_t  events[$];
  longint        decision_edges[$];
  longint        decision_sources[$];
  logic [15:0]   held_symbol = '0;
  pair_config_t  release_config[4];
  int            max_candidates = 1;

  // records of the design's pins, by cycle
  logic [31:0] record_tx[DEPTH];
  bit          record_tx_valid[DEPTH];
  bit          record_adc_valid[DEPTH];
  int          record_adc[DEPTH][4];
  int          record_far[DEPTH][4];
  real         record_far_level[DEPTH][4];
  bit          record_far_on[DEPTH];
  bit          record_dec_valid[DEPTH];
  logic [15:0] record_dec_symbol[DEPTH];

  // measurements
  int     bucket = -1;
  real    residual_power[4][BUCKETS];
  int     residual_samples[4][BUCKETS];
  real    estimate_power[4][BUCKETS];
  int     estimate_samples[4][BUCKETS];
  int     symbol_errors[4][BUCKETS];
  int     symbol_samples[4][BUCKETS];
  real    error_power[4][BUCKETS];
  int     error_samples[4][BUCKETS];
  int     base_mismatches[4][BUCKETS];
  int     base_decisions[4][BUCKETS];
  longint decision_count = 0;
  longint first_decision = -1;
  longint last_decision = -1;
  int     max_latency = 0;
  int     status_checks = 0;
  int     active_checks = 0;
  int     coefficient_checks = 0;
  int     ffe_checks = 0;
  int     dfe_checks = 0;
  int     alignment_seen[4][2][8];
  bit     had_pass[4];
  int     first_pass_place[4][$];
  int     pass_phase_seen[4][16];

  function automatic void post(model_event_t ev);
    int position;
    if (ev.stamp < 1) ev.stamp = 1;
    if (ev.first < 1) ev.first = 1;
    if (ev.stamp < model_cycle) begin
      fail($sformatf("bench posted event %s for cycle %0d after the model reached %0d", ev.kind.name(), ev.stamp,
                     model_cycle));
      ev.stamp = model_cycle;
    end
    position = events.size();
    while (position > 0 && events[position - 1].stamp > ev.stamp) position--;
    events.insert(position, ev);
  endfunction

  function automatic model_event_t new_event(event_kind_t kind, longint stamp);
    model_event_t ev;
    ev.kind = kind;
    ev.stamp = stamp;
    ev.pair = 0;
    ev.bank = 0;
    ev.word = 0;
    ev.value = '0;
    ev.first = stamp;
    ev.last = stamp;
    ev.settings = '0;
    return ev;
  endfunction

  function automatic void prune(int p, urx_pair_model kept[$], string what);
    if (kept.size() == 0) begin
      fail($sformatf("pair %0d: %s matches none of %0d model copies", p, what, candidates[p].size()));
    end else begin
      candidates[p] = kept;
    end
  endfunction

  function automatic void handle_event(model_event_t ev, longint e);
    case (ev.kind)
      EV_RESET_ASSERT: begin
        timing.reset_assert(e);
        for (int p = 0; p < 4; p++) begin
          foreach (candidates[p][i]) candidates[p][i].reset_assert();
          had_pass[p] = 0;
        end
        decision_edges.delete();
        decision_sources.delete();
        held_symbol = '0;
      end

      EV_RESET_RELEASE: begin
        longint origin;
        origin = ev.stamp + 2;
        timing.reset_release(origin);
        for (int p = 0; p < 4; p++) begin
          urx_pair_model list[$];
          list = candidates[p];
          foreach (list[i])
            list[i].reset_release(origin, origin + 240, origin + 320, release_config[p], origin - 2, origin + 400);
          merge(list);
          candidates[p] = list;
        end
      end

      EV_CONFIG: begin
        foreach (candidates[ev.pair][i])
          if (!candidates[ev.pair][i].in_reset)
            candidates[ev.pair][i].post_config(ev.settings, ev.first, ev.last, ev.word == 1);
      end

      EV_TAP: begin
        foreach (candidates[ev.pair][i])
          candidates[ev.pair][i].post_tap(ev.word, int'($signed(ev.value[15:0])), ev.first, ev.last);
      end

      EV_COEF_WRITE: begin
        foreach (candidates[ev.pair][i]) candidates[ev.pair][i].coef[ev.bank][ev.word] = ev.value;
      end

      EV_STATUS_CLEAR: timing.clear_flags(ev.value, e);

      EV_STATUS_CHECK: begin
        logic [31:0] expected;
        logic [31:0] stable;
        expected = timing.status_image();
        stable = timing.status_stable_mask(ev.first - 2);
        status_checks++;
        $display("STATUS read 0x%08x at cycle %0d, model 0x%08x, bits checked 0x%02x", ev.value, ev.last, expected,
                 stable & 32'h71);
        if (((ev.value ^ expected) & stable & 32'h71) != 0)
          fail($sformatf("STATUS read 0x%08x, model 0x%08x (bits checked 0x%02x)", ev.value, expected, stable & 32'h71));
      end

      EV_ACTIVE_CHECK: begin
        urx_pair_model kept[$];
        active_checks++;
        foreach (candidates[ev.pair][i])
          if (active_image(candidates[ev.pair][i].settings) == (ev.value & 32'h001f_07ff)) kept.push_back(candidates[ev.pair][i]);
        prune(ev.pair, kept, $sformatf("ACTIVE 0x%08x (model 0x%08x)", ev.value,
                                       active_image(candidates[ev.pair][0].settings)));
      end

      EV_COEF_CHECK: begin
        urx_pair_model kept[$];
        coefficient_checks++;
        foreach (candidates[ev.pair][i])
          if (candidates[ev.pair][i].coef[ev.bank][ev.word] == ev.value) kept.push_back(candidates[ev.pair][i]);
        prune(ev.pair, kept, $sformatf("coefficient bank %0d word %0d read 0x%08x (model 0x%08x)", ev.bank, ev.word,
                                       ev.value, candidates[ev.pair][0].coef[ev.bank][ev.word]));
      end

      EV_FFE_CHECK: begin
        urx_pair_model kept[$];
        ffe_checks++;
        foreach (candidates[ev.pair][i])
          if (32'(candidates[ev.pair][i].ffe[ev.word]) == ev.value) kept.push_back(candidates[ev.pair][i]);
        prune(ev.pair, kept, $sformatf("FFE%0d read 0x%08x (model 0x%08x)", ev.word, ev.value,
                                       32'(candidates[ev.pair][0].ffe[ev.word])));
      end

      EV_DFE_CHECK: begin
        dfe_checks++;
        foreach (candidates[ev.pair][i]) candidates[ev.pair][i].watch_tap(ev.word, int'($signed(ev.value)), ev.last);
      end

      EV_BUCKET: bucket = int'($signed(ev.value));

      default: ;
    endcase
  endfunction

  function automatic void check_decision(int p, int observed, longint e);
    urx_pair_model kept[$];
    foreach (candidates[p][i])
      if (candidates[p][i].decision_due && candidates[p][i].decision_edge == e && candidates[p][i].decision == observed)
        kept.push_back(candidates[p][i]);
    if (kept.size() == 0) begin
      urx_pair_model c;
      c = candidates[p][0];
      fail($sformatf("pair %0d decision for the sample at cycle %0d: design %0d, model %0d (%0d copies); x %0d estimate %0d (valid %0d) r %0d y %0d",
                     p, e - 7, observed, c.decision, candidates[p].size(), c.last_x, c.last_estimate,
                     c.last_has_estimate, c.last_r, c.last_y));
      kept = candidates[p];
    end
    if (bucket >= 0) begin
      base_decisions[p][bucket]++;
      if (observed != kept[0].base_decision) base_mismatches[p][bucket]++;
    end
    foreach (kept[i]) begin
      kept[i].decision_due = 0;
      kept[i].last_decision = observed;
    end
    candidates[p] = kept;
  endfunction

  // DFE tap reads whose last possible service edge has passed
  function automatic void check_tap_reads(int p, longint e);
    urx_pair_model kept[$];
    bit due;
    tap_watch_t open;
    due = 0;
    foreach (candidates[p][i])
      foreach (candidates[p][i].watches[j])
        if (candidates[p][i].watches[j].last <= e) begin
          due = 1;
          open = candidates[p][i].watches[j];
        end
    if (!due) return;
    foreach (candidates[p][i])
      if (candidates[p][i].watches_hold(e)) kept.push_back(candidates[p][i]);
    prune(p, kept, $sformatf("DFE%0d read 0x%08x (model 0x%08x)", open.index + 1, open.value,
                             32'(candidates[p][0].dfe_read(open.index))));
  endfunction

  function automatic void model_step(longint e);
    int slot;
    timing_event_t ev;
    bit expected_valid;
    longint source;
    slot = int'(e % DEPTH);

    while (events.size() > 0 && events[0].stamp <= e) handle_event(events.pop_front(), e);

    for (int p = 0; p < 4; p++) begin
      logic [31:0] word;
      word = record_tx_valid[slot] ? record_tx[slot] : 32'h0;
      symbols.put(p, 2 * e, int'($signed(word[8 * p +: 4])));
      symbols.put(p, 2 * e + 1, int'($signed(word[8 * p + 4 +: 4])));
    end

    ev = timing.step(e, record_adc_valid[slot], record_tx_valid[slot]);
    if (ev.accepted) begin
      decision_edges.push_back(e + 7);
      decision_sources.push_back(e);
    end

    for (int p = 0; p < 4; p++) begin
      urx_pair_model list[$];
      list = candidates[p];
      expand(list, e, ev);
      foreach (list[i]) list[i].step(e, ev, record_adc[slot][p]);
      if (ev.accepted) foreach (list[i]) list[i].observe_taps();
      if (ev.accepted || ev.pass_start) merge(list);
      candidates[p] = list;
      check_tap_reads(p, e);
      list = candidates[p];
      if (list.size() > max_candidates) max_candidates = list.size();
      if (list.size() > 400) begin
        fail($sformatf("pair %0d: more than 400 model copies", p));
        candidates[p] = '{list[0]};
      end
    end

    if (ev.accepted) measure_sample(e, ev, slot);

    // outputs registered at this edge
    expected_valid = decision_edges.size() > 0 && decision_edges[0] == e;
    source = 0;
    if (expected_valid) begin
      void'(decision_edges.pop_front());
      source = decision_sources.pop_front();
    end
    if (record_dec_valid[slot] != expected_valid) begin
      fail($sformatf("dec_valid %0d at cycle %0d, model %0d", record_dec_valid[slot], e, expected_valid));
    end else if (expected_valid) begin
      int source_slot;
      source_slot = int'(source % DEPTH);
      for (int p = 0; p < 4; p++) begin
        int observed;
        observed = int'($signed(record_dec_symbol[slot][4 * p +: 4]));
        check_decision(p, observed, e);
        if (bucket >= 0 && record_far_on[source_slot]) begin
          symbol_samples[p][bucket]++;
          if (observed != record_far[source_slot][p]) symbol_errors[p][bucket]++;
        end
      end
      if (e + 1 - source > max_latency) max_latency = int'(e + 1 - source);
      if (first_decision < 0) first_decision = e;
      last_decision = e;
      decision_count++;
    end
    if (!record_dec_valid[slot] && record_dec_symbol[slot] != held_symbol)
      fail($sformatf("dec_symbol changed to 0x%04x without dec_valid at cycle %0d", record_dec_symbol[slot], e));
    if (record_dec_valid[slot]) held_symbol = record_dec_symbol[slot];
  endfunction

  function automatic void measure_sample(longint e, timing_event_t ev, int slot);
    for (int p = 0; p < 4; p++) begin
      urx_pair_model c;
      real residual;
      c = candidates[p][0];
      residual = real'(c.last_r) - 4.0 * record_far_level[slot][p];
      if (bucket >= 0) begin
        residual_power[p][bucket] += residual * residual;
        residual_samples[p][bucket]++;
        if (c.last_has_estimate) begin
          estimate_power[p][bucket] += residual * residual;
          estimate_samples[p][bucket]++;
          error_power[p][bucket] += real'(c.last_e) * real'(c.last_e);
          error_samples[p][bucket]++;
        end
      end
      if (c.last_base >= 0) begin
        longint relative;
        relative = c.last_base - 2 * c.origin;
        alignment_seen[p][0][int'(relative % 8)]++;
        alignment_seen[p][1][int'((relative - 513 + 8 * 1024) % 8)]++;
        if (!had_pass[p]) begin
          first_pass_place[p].push_back(ev.place);
          pass_phase_seen[p][ev.place]++;
        end
      end
      had_pass[p] = c.last_base >= 0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Signal generator and upstream sample cadence
  // ------------------------------------------------------------------
  longint nominal_edge = 40;
  int     nominal_place = 3;
  longint last_nominal_edge = 8;
  int     last_nominal_place = 2;
  longint present_edge = 40;
  longint extra_edge = -1;
  longint last_present_edge = -100;
  longint tx_gap_cycle = -1;
  int     drop_place = -1;
  int     delay_place = -1;
  int     delay_amount = 0;
  int     early_place = -1;
  int     early_amount = 0;
  int     extra_place = -1;
  int     extra_offset = 0;
  int     slip_place = -1;
  int     slip_amount = 0;
  longint sample_count = 0;
  longint quiet_from = -1;
  longint quiet_to = -1;
  longint spot_edges[$];
  int     pending_value[4];
  real    pending_far_level[4];
  int     pending_far_code[4];
  bit     pending_far_on;
  int     presented_value[4];

  function automatic void advance_cadence();
    last_nominal_edge = nominal_edge;
    last_nominal_place = nominal_place;
    nominal_edge += (nominal_place == 15) ? 33 : 32;
    nominal_place = (nominal_place + 1) % 16;
    // an early sample that the cadence takes as a new place 15, so that the next one locks again
    if (slip_place == nominal_place) begin
      nominal_edge -= slip_amount;
      nominal_place = 15;
      slip_place = -1;
    end
    signal.next_far_symbols();
    present_edge = nominal_edge;
    if (drop_place == nominal_place) begin
      present_edge = -1;
      drop_place = -1;
    end
    if (delay_place == nominal_place) begin
      present_edge += delay_amount;
      delay_place = -1;
    end
    if (early_place == nominal_place) begin
      present_edge -= early_amount;
      early_place = -1;
    end
    if (extra_place == nominal_place) begin
      extra_edge = nominal_edge + extra_offset;
      extra_place = -1;
    end
    sample_count++;
  endfunction

  // drives the inputs that edge e samples
  function automatic void generate_inputs(longint e);
    logic [31:0] word;
    logic [39:0] samples;
    int slot;
    bit sample;
    slot = int'(e % DEPTH);
    word = signal.transmit(e);
    sample = 0;

    if (e == nominal_edge - 20) begin
      for (int p = 0; p < 4; p++) begin
        pending_value[p] = signal.adc(p, 2 * nominal_edge + ((nominal_place >= 8) ? 1 : 0), nominal_place % 8);
        pending_far_level[p] = signal.last_far[p];
        pending_far_code[p] = signal.far_code[p];
      end
      pending_far_on = signal.far_enable;
    end

    samples = {signal.random32(), signal.random32()};
    record_far_on[slot] = 0;
    for (int p = 0; p < 4; p++) begin
      record_adc[slot][p] = 0;
      record_far[slot][p] = 0;
      record_far_level[slot][p] = 0.0;
    end
    // samples held back in a quiet stretch, and single samples placed at chosen edges
    if (spot_edges.size() > 0 && spot_edges[0] == e) begin
      void'(spot_edges.pop_front());
      sample = 1;
      last_present_edge = e;
      for (int p = 0; p < 4; p++) begin
        samples[10 * p +: 10] = 10'(pending_value[p]);
        record_adc[slot][p] = pending_value[p];
      end
    end else if ((e == present_edge || e == extra_edge) && !(e >= quiet_from && e < quiet_to)) begin
      sample = 1;
      if (e == present_edge) begin
        foreach (presented_value[p]) presented_value[p] = pending_value[p];
        record_far_on[slot] = pending_far_on;
        for (int p = 0; p < 4; p++) begin
          record_far[slot][p] = pending_far_code[p];
          record_far_level[slot][p] = pending_far_level[p];
        end
        last_present_edge = e;
      end
      for (int p = 0; p < 4; p++) begin
        samples[10 * p +: 10] = 10'(presented_value[p]);
        record_adc[slot][p] = presented_value[p];
      end
    end
    if (e >= nominal_edge && e >= present_edge) advance_cadence();

    tx_sym = word;
    tx_valid = (e != tx_gap_cycle);
    adc_valid = sample;
    adc_sample = samples;
    record_tx[slot] = word;
    record_tx_valid[slot] = (e != tx_gap_cycle);
    record_adc_valid[slot] = sample;
  endfunction

  always @(negedge clk) begin
    if (started) begin
      int slot;
      slot = int'(cycle % DEPTH);
      record_dec_valid[slot] = dec_valid;
      record_dec_symbol[slot] = dec_symbol;
      generate_inputs(cycle + 1);
      while (model_cycle <= cycle - LAG) begin
        model_step(model_cycle);
        model_cycle++;
      end
    end
  end

  // nominal arrival at or earlier cycle c
  function automatic longint arrival_before(longint c, output int place);
    longint a;
    int pl;
    a = last_nominal_edge;
    pl = last_nominal_place;
    while (a + ((pl == 15) ? 33 : 32) <= c) begin
      a += (pl == 15) ? 33 : 32;
      pl = (pl + 1) % 16;
    end
    place = pl;
    return a;
  endfunction

  // first nominal arrival of place j after cycle c
  function automatic longint next_arrival_of(int j, longint c);
    longint a;
    int pl;
    a = last_nominal_edge;
    pl = last_nominal_place;
    while (a <= c || pl != j) begin
      a += (pl == 15) ? 33 : 32;
      pl = (pl + 1) % 16;
    end
    return a;
  endfunction

  task automatic wait_samples(input int n);
    longint target;
    target = sample_count + n;
    while (sample_count < target) @(negedge clk);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_model(input longint c);
    while (model_cycle <= c) @(negedge clk);
  endtask

  task automatic set_bucket(input int b);
    model_event_t ev;
    ev = new_event(EV_BUCKET, cycle + 1);
    ev.value = 32'(b);
    post(ev);
  endtask

  // ------------------------------------------------------------------
  // Ring master
  // ------------------------------------------------------------------
  logic [8:0]  ring_log[256];
  longint      ring_core_cycle[256];
  longint      last_frame_start = -100;
  longint      ring_accept_from = 0;
  longint      ring_bytes_seen = 0;
  longint      ring_bytes_expected = 0;
  bit          frame_error_flag = 0;
  logic [31:0] scratch = '0;
  logic [31:0] control[4];
  logic [31:0] delay_register[4];
  logic [31:0] step_register[4];
  longint      last_config_cycle = 0;
  longint      last_sent = 0;
  longint      last_answered = 0;
  logic [1:0]  last_status = OK;

  // The update flag as the interface's count gives it, -1 while a core reset leaves it open. The
  // copy after a core reset has landed by core_copy_cycle.
  int          update_flag = -1;
  longint      core_copy_cycle = 0;
  longint      ring_release_edge = 0;
  int          flag_resets[2] = '{0, 0};

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_edge_time = $realtime;
    ring_core_cycle[int'(ring_cycle % 256)] = cycle;
  end

  always @(negedge ring_clk) begin
    ring_log[int'(ring_cycle % 256)] = {ring_out_valid, ring_out_data};
    if (started) begin
      if (!ring_out_valid && ring_out_data != 8'h00) fail("ring_out_data not zero while ring_out_valid is low");
      if (!ring_rst_n && ring_out_valid) fail("ring_out_valid high during ring reset");
      if (ring_out_valid) ring_bytes_seen++;
    end
  end

  function automatic void ring_defaults();
    scratch = '0;
    frame_error_flag = 0;
    for (int p = 0; p < 4; p++) begin
      control[p] = '0;
      delay_register[p] = 32'(DELAY_MIN);
      step_register[p] = STEP_RESET;
    end
  endfunction

  function automatic pair_config_t ring_config(int p);
    return config_from_registers(control[p], delay_register[p], step_register[p]);
  endfunction

  // core cycle at a future ring edge
  function automatic longint core_cycle_at(longint ring_edge);
    realtime t;
    t = ring_edge_time + RING_PERIOD * (ring_edge - ring_cycle);
    return cycle + longint'($floor((t - core_edge_time) / period_ns));
  endfunction

  task automatic send_frame(input logic [7:0] bytes[8], input int length, input longint start, output longint c0);
    if (start < 0) begin
      @(negedge ring_clk);
      while (ring_cycle + 1 < last_frame_start + 24 || ring_cycle + 1 < ring_accept_from) @(negedge ring_clk);
    end else begin
      while (ring_cycle < start - 1) @(negedge ring_clk);
      if (ring_cycle != start - 1) fail($sformatf("frame start %0d missed", start));
    end
    c0 = ring_cycle + 1;
    last_frame_start = c0;
    for (int i = 0; i < length; i++) begin
      ring_in_valid = 1;
      ring_in_data = bytes[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = '0;
  endtask

  // two frames to this node, the second starting gap cycles after the first
  task automatic send_two_frames(input logic [7:0] first[8], input logic [7:0] second[8], input int gap, output longint c0);
    @(negedge ring_clk);
    while (ring_cycle + 1 < last_frame_start + 24) @(negedge ring_clk);
    c0 = ring_cycle + 1;
    for (int i = 0; i < gap + 8; i++) begin
      ring_in_valid = (i < 8) || (i >= gap);
      ring_in_data = (i < 8) ? first[i] : ((i >= gap) ? second[i - gap] : 8'h00);
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = '0;
    last_frame_start = c0 + gap;
  endtask

  // the response to a frame whose first byte was sampled at c0
  function automatic void check_response(longint c0, bit write, logic [15:0] address, output logic [1:0] status,
                                         output logic [31:0] read_data);
    logic [8:0] response[8];
    for (longint c = c0 + 1; c < c0 + 16; c++)
      if (ring_log[int'(c % 256)][8]) fail($sformatf("ring output at slot offset %0d of a frame to this node", c - c0));
    for (int i = 0; i < 8; i++) response[i] = ring_log[int'((c0 + 16 + i) % 256)];
    status = 2'bxx;
    read_data = '0;
    if (!response[0][8]) begin
      fail($sformatf("no response to %s 0x%04x in its slot", write ? "write" : "read", address));
      status = NOT_READY;
    end else begin
      ring_bytes_expected += 8;
      foreach (response[i])
        if (!response[i][8]) fail($sformatf("response byte %0d missing", i));
      if (response[0][7:0] != 8'hff) fail($sformatf("response byte 0 is 0x%02x", response[0][7:0]));
      if (response[1][7] != 1'b1 || response[1][6:3] != 4'h0 || response[1][0] != write)
        fail($sformatf("response byte 1 is 0x%02x for a %s", response[1][7:0], write ? "write" : "read"));
      if ({response[2][7:0], response[3][7:0]} != address)
        fail($sformatf("response address 0x%02x%02x for 0x%04x", response[2][7:0], response[3][7:0], address));
      status = response[1][2:1];
      read_data = {response[4][7:0], response[5][7:0], response[6][7:0], response[7][7:0]};
      if ((write || status != OK) && read_data != 0) fail($sformatf("response data 0x%08x not zero", read_data));
    end
  endfunction

  function automatic void frame_bytes(input bit write, input logic [15:0] address, input logic [31:0] data,
                                      output logic [7:0] bytes[8]);
    bytes[0] = 8'h00;
    bytes[1] = {7'h00, write};
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    bytes[4] = data[31:24];
    bytes[5] = data[23:16];
    bytes[6] = data[15:8];
    bytes[7] = data[7:0];
  endfunction

  // one request to this node and its response in the fixed slot
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data, input longint start,
                             output logic [1:0] status, output logic [31:0] read_data);
    logic [7:0] bytes[8];
    longint c0;
    frame_bytes(write, address, data, bytes);
    send_frame(bytes, 8, start, c0);
    while (ring_cycle < c0 + 24) @(negedge ring_clk);
    @(negedge ring_clk);
    check_response(c0, write, address, status, read_data);
    if (ring_log[int'((c0 + 24) % 256)][8]) fail("ring output after the response slot");
    last_sent = ring_core_cycle[int'((c0 + 7) % 256)];
    last_answered = ring_core_cycle[int'((c0 + 16) % 256)];
    last_status = status;
  endtask

  function automatic bit is_pair_register(logic [15:0] address);
    return address >= 16'h0010 && address < 16'h0050;
  endfunction

  function automatic bit is_coefficient(logic [15:0] address);
    return address >= 16'h1000 && address < 16'h1800;
  endfunction

  function automatic void post_config(int p, longint sent);
    model_event_t ev;
    ev = new_event(EV_CONFIG, sent - 27);
    ev.pair = p;
    ev.settings = ring_config(p);
    ev.first = sent - 27;
    ev.last = sent + 64;
    post(ev);
    last_config_cycle = sent + 64;
  endfunction

  // what an accepted write changes
  function automatic void apply_write(logic [15:0] address, logic [31:0] data, longint sent, longint answered);
    model_event_t ev;
    if (address == SCRATCH_ADDRESS) scratch = data;
    if (address == RING_STATUS_ADDRESS && data[4]) frame_error_flag = 0;
    if (address == STATUS_ADDRESS) begin
      ev = new_event(EV_STATUS_CLEAR, answered);
      ev.value = data;
      post(ev);
    end
    if (is_pair_register(address)) begin
      int p;
      int offset;
      p = int'(address[7:4]) - 1;
      offset = int'(address[3:0]);
      if (offset == CONTROL) control[p] = data & CONTROL_BITS;
      if (offset == DELAY) delay_register[p] = 32'(clamp_delay(data));
      if (offset == STEP) step_register[p] = data & STEP_BITS;
      if (offset <= STEP) begin
        post_config(p, sent);
        if (update_flag >= 0) update_flag = 1 - update_flag;
      end
      // Sample k uses an FFE tap write that takes effect by its edge 1. A write of f1 to f7 whose
      // correction is cut short by a sample takes effect at that sample's edge 2, which can come
      // after the answer, so the window reaches one sample interval past it.
      if (offset >= FFE0 && offset < FFE0 + 8) begin
        ev = new_event(EV_TAP, sent - 2);
        ev.pair = p;
        ev.word = offset - FFE0;
        ev.value = data;
        ev.first = sent - 2;
        ev.last = answered + 40;
        post(ev);
      end
      // A DFE tap write is never served at edges 1 to 20 of a sample, so one served by edge 0 of
      // sample k is in the model at k's event and one served later at the next.
      if (FINAL && offset >= DFE1) begin
        ev = new_event(EV_TAP, sent - 2);
        ev.pair = p;
        ev.word = 8 + offset - DFE1;
        ev.value = data;
        ev.first = sent - 2;
        ev.last = answered + 6;
        post(ev);
      end
    end
    if (is_coefficient(address)) begin
      ev = new_event(EV_COEF_WRITE, answered);
      ev.pair = int'(address[10:9]);
      ev.bank = int'(address[8]);
      ev.word = int'(address[7:0]);
      ev.value = data;
      post(ev);
    end
  endfunction

  // what a read shows, checked when the model reaches it
  function automatic void check_read(logic [15:0] address, logic [31:0] data, longint sent, longint answered);
    model_event_t ev;
    if (address == STATUS_ADDRESS) begin
      ev = new_event(EV_STATUS_CHECK, answered + 2);
      ev.value = data;
      ev.first = sent;
      ev.last = answered;
      post(ev);
    end
    if (is_pair_register(address)) begin
      int p;
      int offset;
      p = int'(address[7:4]) - 1;
      offset = int'(address[3:0]);
      case (offset)
        CONTROL: if ((data & 32'h1f) != control[p]) fail($sformatf("CONTROL%0d read 0x%08x, written 0x%0x", p, data, control[p]));
        DELAY: if (data != delay_register[p]) fail($sformatf("DELAY%0d read 0x%08x, stored %0d", p, data, delay_register[p]));
        STEP: if ((data & 32'h000f_0f0f) != step_register[p]) fail($sformatf("STEP%0d read 0x%08x, written 0x%08x", p, data, step_register[p]));
        ACTIVE: begin
          ev = new_event(EV_ACTIVE_CHECK, answered);
          ev.pair = p;
          ev.value = data;
          post(ev);
        end
        default: begin
          if (offset >= FFE0 && offset < FFE0 + 8) begin
            if (data[31:16] != {16{data[15]}}) fail($sformatf("FFE%0d of pair %0d read 0x%08x, not sign-extended", offset - FFE0, p, data));
            ev = new_event(EV_FFE_CHECK, answered);
            ev.pair = p;
            ev.word = offset - FFE0;
            ev.value = data;
            post(ev);
          end
          if (!FINAL && offset >= DFE1 && data != 0)
            fail($sformatf("DFE%0d of pair %0d read 0x%08x in the base revision", offset - DFE1 + 1, p, data));
          if (FINAL && offset >= DFE1) begin
            if (data[31:14] != {18{data[14]}})
              fail($sformatf("DFE%0d of pair %0d read 0x%08x, outside the tap range or not sign-extended", offset - DFE1 + 1,
                             p, data));
            ev = new_event(EV_DFE_CHECK, sent - 2);
            ev.pair = p;
            ev.word = offset - DFE1;
            ev.value = data;
            ev.first = sent - 2;
            ev.last = answered;
            post(ev);
          end
        end
      endcase
    end
    if (is_coefficient(address)) begin
      ev = new_event(EV_COEF_CHECK, answered);
      ev.pair = int'(address[10:9]);
      ev.bank = int'(address[8]);
      ev.word = int'(address[7:0]);
      ev.value = data;
      post(ev);
    end
    if (address == REVISION_ADDRESS && data != REVISION_VALUE) fail($sformatf("REVISION read 0x%08x", data));
    if (address == SCRATCH_ADDRESS && data != scratch) fail($sformatf("SCRATCH read 0x%08x, written 0x%08x", data, scratch));
    if (address == RING_STATUS_ADDRESS && data[4] != frame_error_flag)
      fail($sformatf("RING_STATUS frame_error %0d, expected %0d", data[4], frame_error_flag));
  endfunction

  // One process runs every ring access, so that the long access sequence exists once in the
  // simulation model rather than at each of the many call sites.
  bit          request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [1:0]  request_expected;
  longint      request_start;
  bit          request_raw;
  logic [1:0]  request_status;
  logic [31:0] request_result;
  bit          request_busy = 0;

  // A raw request leaves its status and data to the caller, and the model knows nothing of it.
  task automatic execute_request();
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(request_write, request_address, request_data, request_start, status, read_data);
    request_status = status;
    request_result = read_data;
    if (request_raw) return;
    if (status !== request_expected)
      fail($sformatf("%s 0x%04x gave status %0d, expected %0d", request_write ? "write" : "read", request_address,
                     status, request_expected));
    if (status === OK && request_write) apply_write(request_address, request_data, last_sent, last_answered);
    if (status === OK && !request_write) check_read(request_address, read_data, last_sent, last_answered);
  endtask

  initial begin
    forever begin
      wait (request_busy);
      execute_request();
      request_busy = 0;
    end
  end

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected,
                        output logic [31:0] read_data, input longint start = -1, input bit raw = 0);
    while (request_busy) @(negedge ring_clk);
    request_write = write;
    request_address = address;
    request_data = data;
    request_expected = expected;
    request_start = start;
    request_raw = raw;
    request_busy = 1;
    while (request_busy) @(negedge ring_clk);
    read_data = request_result;
  endtask

  task automatic raw_read(input logic [15:0] address, output logic [1:0] status, output logic [31:0] data,
                          input longint start = -1);
    access(0, address, 32'h0, OK, data, start, 1);
    status = request_status;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected = OK,
                                input longint start = -1);
    logic [31:0] unused;
    access(1, address, data, expected, unused, start);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = OK,
                               input longint start = -1);
    access(0, address, 32'h0, expected, data, start);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [1:0] expected = OK, input longint start = -1);
    logic [31:0] data;
    access(0, address, 32'h0, expected, data, start);
  endtask

  function automatic logic [15:0] pair_address(int p, int offset);
    return 16'(16 * (p + 1) + offset);
  endfunction

  function automatic logic [15:0] coef_address(int p, int bank, int word);
    return 16'(16'h1000 + 16'h200 * p + 16'h100 * bank + word);
  endfunction

  task automatic wait_config_settled();
    while (cycle <= last_config_cycle + 8) @(negedge clk);
  endtask

  task automatic check_core_ready(input bit expected);
    logic [31:0] data;
    read_register(RING_STATUS_ADDRESS, data);
    if (data[0] != expected) fail($sformatf("core_ready is %0d, expected %0d", data[0], expected));
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    for (int i = 0; i < 12; i++) begin
      read_register(RING_STATUS_ADDRESS, data);
      if (data[0]) return;
    end
    fail("core_ready did not rise within 12 reads after the core reset");
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  function automatic bit release_safe(longint origin);
    if (last_present_edge > origin - 8) return 0;
    if (present_edge >= 0 && present_edge < origin + 6) return 0;
    if (extra_edge >= origin - 8 && extra_edge < origin + 6) return 0;
    return 1;
  endfunction

  task automatic assert_core_reset();
    model_event_t ev;
    @(negedge clk);
    #0.5;
    rst_n = 0;
    update_flag = -1;
    ev = new_event(EV_RESET_ASSERT, cycle + 1);
    post(ev);
  endtask

  // anywhere in the cycle, away from the rising edge
  task automatic assert_core_reset_now();
    model_event_t ev;
    if ($realtime - core_edge_time < 0.5 || $realtime - core_edge_time > period_ns - 0.5) #1.0;
    rst_n = 0;
    update_flag = -1;
    ev = new_event(EV_RESET_ASSERT, cycle + 1);
    post(ev);
  endtask

  // releases the core reset so that the core first acts at the given edge
  task automatic release_core_reset_at(input longint origin);
    model_event_t ev;
    while (cycle < origin - 3) @(negedge clk);
    if (cycle != origin - 3 || !release_safe(origin)) fail($sformatf("core reset release for cycle %0d missed", origin));
    #0.5;
    rst_n = 1;
    core_copy_cycle = cycle + 400;
    for (int p = 0; p < 4; p++) release_config[p] = ring_config(p);
    ev = new_event(EV_RESET_RELEASE, cycle + 1);
    post(ev);
  endtask

  task automatic release_core_reset();
    model_event_t ev;
    @(negedge clk);
    while (!release_safe(cycle + 3)) @(negedge clk);
    #0.5;
    rst_n = 1;
    core_copy_cycle = cycle + 400;
    for (int p = 0; p < 4; p++) release_config[p] = ring_config(p);
    ev = new_event(EV_RESET_RELEASE, cycle + 1);
    post(ev);
  endtask

  // a core reset that starts just after a frame's last byte
  longint reset_ring_edge = -1;

  always @(posedge ring_clk) begin
    if (ring_cycle == reset_ring_edge) begin
      #5.0;
      assert_core_reset_now();
    end
  end

  // CONTROL, DELAY and STEP keep their values through a ring reset. If the update flag stood at 1,
  // the core copies them at the third or fourth clock edge after the fall, else it keeps its last
  // copy. The flag follows from the writes since the last ring reset, unless a core reset came
  // since, and then the copy may or may not happen. The window opens 7 cycles early, because the
  // FFE and the DFE take their bits in the cycle after edge 5 of a sample that the model handles at
  // its edge 0.
  function automatic void drop_ring_reset(input longint copy_from = -1);
    model_event_t ev;
    ring_rst_n = 0;
    if (copy_from < 0) copy_from = cycle - 5;
    if (update_flag >= 0) flag_resets[update_flag]++;
    for (int p = 0; p < 4 && update_flag != 0; p++) begin
      ev = new_event(EV_CONFIG, copy_from);
      ev.pair = p;
      ev.settings = ring_config(p);
      ev.first = copy_from;
      ev.last = cycle + 5;
      ev.word = update_flag < 0;
      post(ev);
    end
    ring_defaults();
    update_flag = -1;
  endfunction

  task automatic assert_ring_reset(input int parity = -1);
    @(negedge ring_clk);
    while (parity >= 0 && (ring_cycle - ring_release_edge) % 2 != parity) @(negedge ring_clk);
    #1.0;
    drop_ring_reset();
  endtask

  // Drops rst_n, or ring_rst_n, in the middle of the core cycle that begins offset core edges after
  // the ring edge that samples the last byte of a frame starting at c0, and returns the time from
  // that ring edge. A ring reset opens the model's copy window where a configuration write in the
  // frame opens it.
  task automatic reset_after_last_byte(input longint c0, input int offset, input bit ring, output realtime after);
    longint sent;
    realtime last_byte;
    while (ring_cycle < c0 + 6) @(negedge ring_clk);
    last_byte = ring_edge_time + RING_PERIOD;
    sent = core_cycle_at(c0 + 7);
    if (cycle > sent + offset) fail($sformatf("reset %0d cycles after the last byte missed", offset));
    while (cycle < sent + offset) @(negedge clk);
    after = $realtime - last_byte;
    if (ring) drop_ring_reset(sent - 27);
    else assert_core_reset_now();
  endtask

  // The node raises its core request, or toggles the update flag for a configuration write, at the
  // ring edge after the one that samples the last byte. The core's two-stage synchronizer has taken
  // that change by the second clock edge after it, and a reset from then on cannot stop it.
  function automatic bit change_seen(longint c0, int offset);
    return core_cycle_at(c0 + 7) + offset >= core_cycle_at(c0 + 8) + 2;
  endfunction

  // returns the first edge that accepts a frame
  task automatic release_ring_reset(output longint accept_from);
    longint released;
    @(negedge ring_clk);
    #1.0;
    ring_rst_n = 1;
    accept_from = ring_cycle + 4;
    ring_accept_from = accept_from;
    ring_release_edge = ring_cycle;
    released = cycle;
    update_flag = (rst_n && cycle > core_copy_cycle) ? 1 : -1;
    for (int p = 0; p < 4; p++) begin
      model_event_t ev;
      ev = new_event(EV_CONFIG, released - 27);
      ev.pair = p;
      ev.settings = ring_config(p);
      ev.first = released - 27;
      ev.last = released + RING_RESET_COPY;
      post(ev);
    end
    last_config_cycle = released + RING_RESET_COPY;
  endtask

  // ------------------------------------------------------------------
  // Common sequences
  // ------------------------------------------------------------------
  task automatic power_up();
    longint accept_from;
    rst_n = 0;
    ring_rst_n = 0;
    ring_defaults();
    started = 1;
    #95.0;
    release_ring_reset(accept_from);
    wait_cycles(6);
    release_core_reset();
    wait_core_ready();
  endtask

  task automatic configure_pair(input int p, input int delay_value, input logic [31:0] step, input logic [31:0] control_value);
    write_register(pair_address(p, DELAY), 32'(delay_value));
    write_register(pair_address(p, STEP), step);
    write_register(pair_address(p, CONTROL), control_value);
  endtask

  // compares the core's settings with the ring's for every pair
  task automatic compare_active();
    wait_config_settled();
    for (int p = 0; p < 4; p++) begin
      check_register(pair_address(p, CONTROL));
      check_register(pair_address(p, DELAY));
      check_register(pair_address(p, ACTIVE));
    end
  endtask

  // reads back words until the copies of the model agree on every word the design has
  task automatic resolve_coefficients(input int p, input int limit);
    for (int n = 0; n < limit; n++) begin
      int bank;
      int word;
      bit found;
      wait_model(cycle + 2);
      found = 0;
      for (int w = 0; w < 256 && !found; w++)
        for (int b = 0; b < 2 && !found; b++)
          foreach (candidates[p][i])
            if (!found && candidates[p][i].coef[b][w] != candidates[p][0].coef[b][w]) begin
              found = 1;
              bank = b;
              word = w;
            end
      if (!found) return;
      check_register(coef_address(p, bank, word));
    end
  endtask

  task automatic resolve_ffe(input int p, input int limit);
    for (int n = 0; n < limit; n++) begin
      int index;
      bit found;
      wait_model(cycle + 2);
      found = 0;
      for (int t = 0; t < 8 && !found; t++)
        foreach (candidates[p][i])
          if (!found && candidates[p][i].ffe[t] != candidates[p][0].ffe[t]) begin
            found = 1;
            index = t;
          end
      if (!found) return;
      check_register(pair_address(p, FFE0 + index));
    end
  endtask

  task automatic resolve_dfe(input int p, input int limit);
    for (int n = 0; n < limit && FINAL; n++) begin
      int index;
      bit found;
      wait_model(cycle + 2);
      found = 0;
      for (int j = 0; j < 4 && !found; j++)
        foreach (candidates[p][i])
          if (!found && candidates[p][i].dfe_tap(j) != candidates[p][0].dfe_tap(j)) begin
            found = 1;
            index = j;
          end
      if (!found) return;
      check_register(pair_address(p, DFE1 + index));
    end
  endtask

  // a few words of every set, newest and oldest taps, checked bit for bit
  task automatic sample_coefficients(input int p, input int words_per_set);
    for (int s = 0; s < 8; s++) begin
      check_register(coef_address(p, 1, 30 * s + 29));
      if (words_per_set > 1) check_register(coef_address(p, 0, 30 * s + 28 - 3 * s));
      if (words_per_set > 2) check_register(coef_address(p, 0, 30 * s + (7 * s) % 30));
    end
  endtask

  function automatic void clear_measurements();
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < BUCKETS; b++) begin
        residual_power[p][b] = 0.0;
        residual_samples[p][b] = 0;
        estimate_power[p][b] = 0.0;
        estimate_samples[p][b] = 0;
        symbol_errors[p][b] = 0;
        symbol_samples[p][b] = 0;
        error_power[p][b] = 0.0;
        error_samples[p][b] = 0;
        base_mismatches[p][b] = 0;
        base_decisions[p][b] = 0;
      end
  endfunction

  function automatic real mean_power(int p, int b);
    return (estimate_samples[p][b] > 0) ? estimate_power[p][b] / estimate_samples[p][b] : -1.0;
  endfunction

  // ring edge whose frame ends at the given offset after a nominal arrival
  function automatic longint start_for_offset(int offset);
    for (longint k = 1; k < 400; k++) begin
      longint c0;
      longint sent;
      int place;
      c0 = ring_cycle + k;
      if (c0 < last_frame_start + 24 || c0 < ring_accept_from) continue;
      sent = core_cycle_at(c0 + 7);
      if (sent - arrival_before(sent, place) == offset) return c0;
    end
    return -1;
  endfunction

  // ring edge whose frame ends 14 to 22 cycles earlier the pass of the given place would start
  function automatic longint start_before_pass(int place);
    longint pass_edge;
    pass_edge = next_arrival_of(place, cycle + 160) - PASS_LEAD;
    for (longint k = 1; k < 400; k++) begin
      longint c0;
      longint sent;
      c0 = ring_cycle + k;
      if (c0 < last_frame_start + 24 || c0 < ring_accept_from) continue;
      sent = core_cycle_at(c0 + 7);
      if (sent >= pass_edge - 22 && sent <= pass_edge - 14) return c0;
      if (sent > pass_edge - 14) begin
        pass_edge += 513;
        k = 0;
      end
    end
    return -1;
  endfunction

  task automatic write_at_offset(input logic [15:0] address, input logic [31:0] data, input int offset);
    longint start;
    @(negedge ring_clk);
    start = start_for_offset(offset);
    if (start < 0) fail($sformatf("no ring edge found for offset %0d", offset));
    write_register(address, data, OK, start);
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------
  task automatic training_echo(input int delays[4], input real amplitude);
    for (int p = 0; p < 4; p++) signal.build_echo(p, delays[p] + 2, amplitude);
  endtask

  // sustained traffic on all four pairs: training, then slicer-directed adaptation with the far end on
  task automatic test_workload();
    int delays[4] = '{48, 310, 777, 1234};
    int train_samples;
    if (!$value$plusargs("train=%d", train_samples)) train_samples = 2600;
    training_echo(delays, 10.0);
    power_up();
    for (int p = 0; p < 4; p++) write_register(pair_address(p, FFE0), 32'h7878);
    for (int p = 0; p < 4; p++) configure_pair(p, delays[p], 32'h0602, ENABLE | ADAPT | TRAIN);
    wait_samples(24);
    set_bucket(0);
    wait_samples(256);
    set_bucket(-1);
    wait_samples(train_samples - 512);
    set_bucket(1);
    wait_samples(256);
    set_bucket(-1);

    // freeze, let the far end in, then adapt on the slicer error (and the DFE in the final revision)
    for (int p = 0; p < 4; p++) begin
      write_register(pair_address(p, CONTROL), ENABLE);
      write_register(pair_address(p, STEP), FINAL ? 32'h0004_0606 : 32'h0606);
    end
    wait_config_settled();
    signal.far_enable = 1;
    wait_samples(8);
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE | ADAPT | FFE_ADAPT | (FINAL ? DFE_ADAPT : 0));
    wait_samples(600);
    set_bucket(2);
    wait_samples(512);
    set_bucket(-1);
    wait_samples(16);
    wait_model(cycle);

    for (int p = 0; p < 4; p++) begin
      real start;
      real trained;
      real tracking;
      start = mean_power(p, 0);
      trained = mean_power(p, 1);
      tracking = mean_power(p, 2);
      $display("pair %0d D %0d: residual echo power %0.1f at the start of training, %0.1f after %0d samples (%0.1f dB), %0.1f with the far end on; symbol errors %0d of %0d",
               p, delays[p], start, trained, train_samples, 10.0 * $log10(start / trained), tracking,
               symbol_errors[p][2], symbol_samples[p][2]);
      if (!(trained * 3.0 < start)) fail($sformatf("pair %0d: residual echo fell by less than a factor of 3 in training", p));
      if (!(tracking < trained * 2.0)) fail($sformatf("pair %0d: residual echo grew with slicer-directed adaptation", p));
      if (symbol_errors[p][2] * 10 > symbol_samples[p][2]) fail($sformatf("pair %0d: more than 10%% symbol errors", p));
    end

    ffe_convergence();
    $display("FIGURE decision_interval_cycles %0.4f", real'(last_decision - first_decision) / real'(decision_count - 1));
    $display("FIGURE adc_to_decision_cycles %0d", max_latency);
  endtask

  // far-end postcursors of the workload's last phase, in units of the main cursor
  real ffe_channel[4][4] = '{'{0.08, 0.03, 0.0, 0.0}, '{-0.06, 0.04, -0.02, 0.0}, '{0.05, -0.05, 0.0, 0.02},
                              '{0.03, 0.02, 0.02, 0.02}};
  localparam int FFE_SAMPLES = 1500;

  // Taps that take the postcursors out, at FFE0 = 0x7878. In the base the FFE inverts
  // 1 + h1 z^-1 + ... + h4 z^-4. In the final revision the DFE takes h1 to h4, f1 to f4 are held and
  // f5 to f7 have nothing left to do.
  function automatic void ideal_taps(input int p, output int ffe_taps[8], output int dfe_taps[4]);
    real g[8];
    for (int i = 0; i < 8; i++) begin
      g[i] = (i == 0) ? 1.0 : 0.0;
      if (!FINAL)
        for (int j = 1; j <= 4 && j <= i; j++) g[i] -= ffe_channel[p][j - 1] * g[i - j];
      ffe_taps[i] = int'(g[i] * 30840.0);
    end
    for (int j = 0; j < 4; j++) dfe_taps[j] = FINAL ? int'(ffe_channel[p][j] * 32768.0) : 0;
  endfunction

  task automatic read_ffe_taps(input int p, output int taps[8]);
    logic [31:0] data;
    for (int i = 0; i < 8; i++) begin
      read_register(pair_address(p, FFE0 + i), data);
      taps[i] = int'($signed(data[15:0]));
    end
  endtask

  task automatic read_dfe_taps(input int p, output int taps[4]);
    logic [31:0] data;
    for (int j = 0; j < 4; j++) begin
      read_register(pair_address(p, DFE1 + j), data);
      taps[j] = int'($signed(data[15:0]));
    end
  endtask

  function automatic real error_power_of(int p, int b);
    return (error_samples[p][b] > 0) ? error_power[p][b] / error_samples[p][b] : -1.0;
  endfunction

  // The far end gains postcursors, and the FFE (with the DFE in the final revision) adapts at step 2
  // long enough to settle. A wrong update sign passes the bit-exact comparison with a model that
  // shares it, so the error power and the taps are judged against the channel as well.
  task automatic ffe_convergence();
    int held[4][8];
    int ffe_taps[8];
    int dfe_taps[4];
    int ffe_ideal[8];
    int dfe_ideal[4];

    // a short halt, so that coefficient and FFE reads can settle the model's copies
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ADAPT);
    wait_config_settled();
    wait_samples(4);
    for (int p = 0; p < 4; p++) begin
      resolve_coefficients(p, 8);
      resolve_ffe(p, 8);
      read_ffe_taps(p, held[p]);
    end
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE | ADAPT);
    wait_config_settled();
    signal.far_isi = 0.0;
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++) signal.far_post[p][j] = ffe_channel[p][j];
    wait_samples(8);
    set_bucket(3);
    wait_samples(256);
    set_bucket(-1);
    for (int p = 0; p < 4; p++) begin
      write_register(pair_address(p, STEP), FINAL ? 32'h0002_0206 : 32'h0000_0206);
      write_register(pair_address(p, CONTROL), ENABLE | ADAPT | FFE_ADAPT | (FINAL ? DFE_ADAPT : 0));
    end
    wait_samples(FFE_SAMPLES);
    set_bucket(4);
    wait_samples(256);
    set_bucket(-1);
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE | ADAPT);
    wait_config_settled();
    wait_model(cycle);

    for (int p = 0; p < 4; p++) begin
      real unadapted;
      real adapted;
      unadapted = error_power_of(p, 3);
      adapted = error_power_of(p, 4);
      read_ffe_taps(p, ffe_taps);
      read_dfe_taps(p, dfe_taps);
      ideal_taps(p, ffe_ideal, dfe_ideal);
      $display("pair %0d on postcursors: error power %0.1f before adaptation, %0.1f after %0d samples (%0.1f dB); symbol errors %0d of %0d before, %0d of %0d after",
               p, unadapted, adapted, FFE_SAMPLES, 10.0 * $log10(unadapted / adapted), symbol_errors[p][3], symbol_samples[p][3],
               symbol_errors[p][4], symbol_samples[p][4]);
      $display("pair %0d FFE taps %0d %0d %0d %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d %0d %0d %0d", p,
               ffe_taps[0], ffe_taps[1], ffe_taps[2], ffe_taps[3], ffe_taps[4], ffe_taps[5], ffe_taps[6], ffe_taps[7],
               ffe_ideal[0], ffe_ideal[1], ffe_ideal[2], ffe_ideal[3], ffe_ideal[4], ffe_ideal[5], ffe_ideal[6], ffe_ideal[7]);
      if (FINAL)
        $display("pair %0d DFE taps %0d %0d %0d %0d, expected %0d %0d %0d %0d", p, dfe_taps[0], dfe_taps[1], dfe_taps[2],
                 dfe_taps[3], dfe_ideal[0], dfe_ideal[1], dfe_ideal[2], dfe_ideal[3]);
      if (!(adapted * 4.0 < unadapted)) fail($sformatf("pair %0d: error power fell by less than a factor of 4", p));
      for (int i = 0; i < 8; i++) begin
        if (FINAL && i >= 1 && i <= 4) begin
          if (ffe_taps[i] != held[p][i]) fail($sformatf("pair %0d: FFE%0d moved from %0d to %0d while the DFE adapted", p, i,
                                                         held[p][i], ffe_taps[i]));
        end else if (ffe_taps[i] - ffe_ideal[i] > 320 || ffe_ideal[i] - ffe_taps[i] > 320) begin
          fail($sformatf("pair %0d: FFE%0d is %0d, more than 320 from %0d", p, i, ffe_taps[i], ffe_ideal[i]));
        end
      end
      for (int j = 0; j < 4; j++)
        if (dfe_taps[j] - dfe_ideal[j] > 320 || dfe_ideal[j] - dfe_taps[j] > 320)
          fail($sformatf("pair %0d: DFE%0d is %0d, more than 320 from %0d", p, j + 1, dfe_taps[j], dfe_ideal[j]));
    end
  endtask

  // core reset alone, after one and after two ring writes, with a write during the reset
  task automatic test_core_reset();
    int delays[4] = '{48, 1400, 600, 200};
    logic [31:0] data;
    longint accept_from;
    longint start;
    training_echo(delays, 10.0);
    power_up();

    // one write since the ring reset, then a core reset with requests during it
    write_register(pair_address(0, CONTROL), ENABLE | ADAPT | TRAIN);
    wait_samples(64);
    @(negedge ring_clk);
    start = ring_cycle + 2;
    while (start < last_frame_start + 24) start++;
    reset_ring_edge = start + 7;
    write_register(pair_address(0, FFE0 + 1), 32'h1234, NOT_READY, start);
    if (rst_n) fail("the core reset was not asserted with the frame");
    check_register(STATUS_ADDRESS, NOT_READY);
    write_register(coef_address(0, 1, 29), 32'h1111_2222, NOT_READY);
    check_core_ready(0);
    write_register(pair_address(1, DELAY), 32'd1400);
    write_register(pair_address(0, FFE0), 32'h7878, NOT_READY);
    release_core_reset();
    // first ring cycle after the core leaves reset
    @(negedge clk);
    @(negedge clk);
    @(negedge ring_clk);
    check_register(STATUS_ADDRESS, NOT_READY, ring_cycle + 1);
    check_register(pair_address(2, DFE1 + 1), NOT_READY);
    wait_core_ready();
    check_register(pair_address(2, DFE1 + 1));
    check_register(STATUS_ADDRESS);
    check_register(pair_address(0, FFE0 + 1));
    check_register(pair_address(0, FFE0));
    compare_active();
    wait_samples(64);

    // two writes since a ring reset
    assert_ring_reset();
    wait_cycles(40);
    release_ring_reset(accept_from);
    wait_samples(4);
    write_register(pair_address(1, DELAY), 32'd1400);
    write_register(pair_address(1, CONTROL), ENABLE | ADAPT | TRAIN);
    wait_samples(48);
    assert_core_reset();
    write_register(pair_address(2, DELAY), 32'd600);
    release_core_reset();
    wait_core_ready();
    check_register(STATUS_ADDRESS);
    compare_active();

    // four writes, no write during the reset; pairs at D = 600 and 1400 run through it
    write_register(pair_address(2, STEP), 32'h0602);
    write_register(pair_address(2, CONTROL), ENABLE | ADAPT | TRAIN);
    write_register(pair_address(3, DELAY), 32'd200);
    wait_samples(200);
    assert_core_reset();
    wait_cycles(20);
    release_core_reset();
    wait_core_ready();
    compare_active();

    // taps preloaded after the core reset and earlier any enable are used by the first passes
    for (int s = 0; s < 8; s++) write_register(coef_address(3, 1, 30 * s + 29), {16'(16'h2000 + 16'h300 * s), 16'hf000});
    write_register(coef_address(3, 0, 0), 32'h0800_f800);
    write_register(coef_address(3, 1, 255), 32'hdead_beef);
    write_register(pair_address(3, STEP), 32'h0604);
    write_register(pair_address(3, CONTROL), ENABLE | ADAPT);
    wait_samples(300);

    for (int p = 1; p < 4; p++) write_register(pair_address(p, CONTROL), ADAPT | TRAIN);
    wait_config_settled();
    for (int p = 1; p < 4; p++) sample_coefficients(p, 2);
    check_register(coef_address(3, 0, 0));
    check_register(coef_address(3, 1, 255));
    compare_active();
    estimate_boundary();
    foreign_frames_at_reset();
    core_reset_at_answer();
  endtask

  // Ring reads of FFE0, ACTIVE, STATUS and a coefficient word, each with the core reset falling in
  // one core cycle from before the core's answer to past the ring's capture of it. A request still
  // pending at the reset is answered NOT_READY, and an answer that the core gave before it reaches
  // the ring as given. STATUS is read once the timing has locked, so that it holds 1 and not the 0
  // of a core just out of reset.
  task automatic core_reset_at_answer();
    logic [15:0] addresses[4];
    int first_offset[4] = '{8, 9, 9, 14};
    int last_offset[4] = '{27, 22, 22, 28};
    addresses[0] = pair_address(2, FFE0);
    addresses[1] = pair_address(2, ACTIVE);
    addresses[2] = STATUS_ADDRESS;
    addresses[3] = coef_address(2, 0, 240);
    write_register(pair_address(2, CONTROL), 32'h0);
    write_register(pair_address(2, DELAY), 32'd700);
    for (int r = 0; r < 4; r++) begin
      int outcomes[2] = '{0, 0};
      for (int k = first_offset[r]; k <= last_offset[r]; k++) begin
        logic [31:0] expected;
        logic [31:0] data;
        logic [1:0] status;
        longint c0;
        realtime after;
        case (r)
          0: expected = 32'h0000_4000;
          1: expected = active_image(ring_config(2));
          2: begin
            expected = '0;
            for (int n = 0; n < 8 && !expected[0]; n++) raw_read(addresses[r], status, expected);
            if (expected != 32'h1) fail($sformatf("STATUS reads 0x%08x before the core reset, not 0x00000001", expected));
          end
          default: begin
            expected = 32'h1234_5678 ^ 32'(k);
            write_register(addresses[r], expected);
          end
        endcase
        @(negedge ring_clk);
        c0 = ring_cycle + 2;
        while (c0 < last_frame_start + 24) c0++;
        fork
          raw_read(addresses[r], status, data, c0);
          reset_after_last_byte(c0, k, 0, after);
        join
        if (status == OK && data != expected)
          fail($sformatf("read of 0x%04x with the core reset %0d cycles after its last byte gave OK and 0x%08x, not 0x%08x",
                         addresses[r], k, data, expected));
        if (status != OK && status != NOT_READY)
          fail($sformatf("read of 0x%04x with the core reset %0d cycles after its last byte gave status %0d",
                         addresses[r], k, status));
        outcomes[status == OK]++;
        release_core_reset();
        wait_cycles(260);
        wait_core_ready();
      end
      $display("read of 0x%04x with the core reset %0d to %0d cycles after its last byte: NOT_READY %0d times, OK %0d times",
               addresses[r], first_offset[r], last_offset[r], outcomes[0], outcomes[1]);
      if (outcomes[0] == 0 || outcomes[1] == 0)
        fail($sformatf("the core resets around the read of 0x%04x did not meet both outcomes", addresses[r]));
    end
  endtask

  // Frames for other nodes, back to back, drive the ring while the core leaves reset. The node must
  // forward them, execute none of their writes, and the core must hold the ring's configuration
  // within 8 ring cycles after core_ready rises, which the first ACTIVE read after core_ready shows.
  task automatic foreign_frames_at_reset();
    logic [7:0] bytes[16][8];
    logic [31:0] data;
    longint starts[16];
    write_register(pair_address(0, CONTROL), ENABLE | TRAIN);
    write_register(pair_address(1, STEP), 32'h0000_0305);
    wait_samples(4);
    assert_core_reset();
    write_register(pair_address(0, DELAY), 32'd777);
    write_register(pair_address(2, CONTROL), ADAPT);
    for (int f = 0; f < 16; f++) begin
      frame_bytes(f % 2, pair_address(f % 4, f % 3), 32'h0000_0100 + 32'(f), bytes[f]);
      bytes[f][0] = 8'(1 + (17 * f) % 253);
    end
    @(negedge ring_clk);
    while (ring_cycle + 1 < last_frame_start + 24) @(negedge ring_clk);
    fork
      for (int f = 0; f < 16; f++) begin
        starts[f] = ring_cycle + 1;
        for (int i = 0; i < 8; i++) begin
          ring_in_valid = 1;
          ring_in_data = bytes[f][i];
          @(negedge ring_clk);
        end
      end
      begin
        wait_cycles(100);
        release_core_reset();
      end
    join
    ring_in_valid = 0;
    ring_in_data = '0;
    repeat (2) @(negedge ring_clk);
    for (int f = 0; f < 16; f++) begin
      ring_bytes_expected += 8;
      for (int i = 0; i < 8; i++)
        if (ring_log[int'((starts[f] + 1 + i) % 256)] != {1'b1, (i == 0) ? bytes[f][0] - 8'd1 : bytes[f][i]})
          fail($sformatf("frame %0d for another node, byte %0d: sent 0x%02x, left as 0x%03x", f, i, bytes[f][i],
                         ring_log[int'((starts[f] + 1 + i) % 256)]));
    end
    wait_core_ready();
    for (int p = 0; p < 4; p++) begin
      read_register(pair_address(p, ACTIVE), data);
      if ((data & 32'h001f_07ff) != active_image(ring_config(p)))
        fail($sformatf("pair %0d: ACTIVE 0x%08x after core_ready, ring holds 0x%08x", p, data, active_image(ring_config(p))));
    end
    for (int p = 0; p < 4; p++) begin
      check_register(pair_address(p, CONTROL));
      check_register(pair_address(p, DELAY));
      check_register(pair_address(p, STEP));
    end
  endtask

  // A sample has an estimate once n - D - (T - 1) >= 0, counting symbols from the end of the core
  // reset. The core leaves reset 10 or 18 cycles before a place 15, so the next place 0 locks the
  // timing, and each pair's delay starts the window of one pass in the round after 8 symbols before
  // the history's first symbol or 8 after it. The error stored for that sample, or its absence,
  // shows in the taps of the set after its next pass. The two symbols of the edge at which the core leaves reset are avoided,
  // because the interface does not say whether the history holds them.
  task automatic estimate_boundary();
    for (int round = 0; round < 2; round++) begin
      longint place15;
      longint origin;
      longint last_arrival;
      int margin[4];
      int target[4];
      for (int p = 0; p < 4; p++) begin
        write_register(pair_address(p, STEP), 32'h0602);
        write_register(pair_address(p, CONTROL), ENABLE | ADAPT | TRAIN);
      end
      wait_samples(8);
      assert_core_reset();
      place15 = next_arrival_of(15, cycle + 900);
      origin = place15 - ((round == 0) ? 10 : 18);
      for (int p = 0; p < 4; p++) begin
        longint n;
        target[p] = p + 1;
        margin[p] = ((p + round) % 2 == 0) ? -8 : 8;
        last_arrival = place15 + 33 + 513 + 32 * target[p];
        n = 2 * (last_arrival - origin);
        write_register(pair_address(p, DELAY), 32'(n - (TAPS - 1) - margin[p]));
      end
      release_core_reset_at(origin);
      wait_core_ready();
      wait_model(cycle);
      for (int p = 0; p < 4; p++)
        foreach (candidates[p][i]) candidates[p][i].window_margins.delete();
      while (cycle < last_arrival + 8 * 32 + 8) @(negedge clk);
      for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ADAPT | TRAIN);
      wait_config_settled();
      for (int p = 0; p < 4; p++) begin
        check_register(coef_address(p, 0, 30 * target[p]));
        check_register(coef_address(p, 0, 30 * target[p] + 29));
        check_register(coef_address(p, 1, 30 * target[p] + 14));
      end
      wait_model(cycle);
      for (int p = 0; p < 4; p++) begin
        bit seen;
        seen = 0;
        foreach (candidates[p][0].window_margins[i]) if (candidates[p][0].window_margins[i] == margin[p]) seen = 1;
        $display("pair %0d D %0d: a window starting %0d symbols from the history's first symbol after the core reset (%s)",
                 p, candidates[p][0].settings.delay, margin[p], seen ? "seen" : "missing");
        if (!seen) fail($sformatf("pair %0d: no window started %0d symbols from the history's first symbol", p, margin[p]));
      end
    end
    compare_active();
  endtask

  // ring reset alone, after one and after two ring writes, with a write during the reset
  task automatic test_ring_reset();
    int delays[4] = '{48, 300, 500, 700};
    logic [7:0] bytes[8];
    longint accept_from;
    longint c0;
    training_echo(delays, 10.0);
    power_up();

    write_register(pair_address(0, CONTROL), ENABLE | ADAPT | TRAIN);
    wait_samples(96);
    assert_ring_reset();
    wait_cycles(20);
    frame_bytes(1, pair_address(0, CONTROL), 32'h0, bytes);
    send_frame(bytes, 8, ring_cycle + 2, c0);
    wait_cycles(120);
    release_ring_reset(accept_from);
    check_register(REVISION_ADDRESS, OK, accept_from);
    compare_active();
    wait_samples(48);

    // two writes, then a frame that is still running when the node leaves reset
    write_register(pair_address(1, DELAY), 32'd300);
    write_register(pair_address(1, CONTROL), ENABLE | ADAPT | TRAIN);
    wait_samples(96);
    assert_ring_reset();
    frame_bytes(1, pair_address(1, DELAY), 32'd900, bytes);
    send_frame(bytes, 8, ring_cycle + 2, c0);
    wait_cycles(40);
    release_ring_reset(accept_from);
    frame_bytes(1, SCRATCH_ADDRESS, 32'h5555_aaaa, bytes);
    send_frame(bytes, 8, accept_from - 1, c0);
    ring_accept_from = c0 + 9;
    wait_cycles(10);
    write_register(RING_STATUS_ADDRESS, 32'h10);
    check_register(SCRATCH_ADDRESS);
    compare_active();
    wait_samples(48);

    // three writes, no write during the reset
    write_register(pair_address(2, DELAY), 32'd500);
    write_register(pair_address(2, CONTROL), ENABLE | ADAPT | TRAIN);
    write_register(pair_address(3, CONTROL), ENABLE);
    wait_samples(64);
    assert_ring_reset();
    wait_cycles(60);
    release_ring_reset(accept_from);
    check_register(pair_address(2, CONTROL), OK, accept_from);
    compare_active();
    wait_samples(48);

    // The update flag follows from the number of writes since the last ring reset. When it stands at
    // 1, the core copies the registers at the fall, which still hold their values, so its cancellers
    // run on through the reset and stop only at the copy of the reset values after the release, which
    // the decisions show. Each value meets a reset at an even and at an odd number of ring cycles
    // after the release. Large taps are preloaded, and they do not adapt here, so that the model's
    // copies for the crossing delay merge again.
    for (int p = 0; p < 4; p++) begin
      resolve_coefficients(p, 8);
      for (int s = 0; s < 8; s++) write_register(coef_address(p, 0, 30 * s + 29), 32'h2000_e000);
    end
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE);
      if (k % 2 == 1) write_register(pair_address(0, STEP), STEP_RESET);
      wait_samples(24);
      assert_ring_reset(k / 2);
      wait_samples(12);
      release_ring_reset(accept_from);
      compare_active();
    end
    $display("ring resets with the update flag known: %0d at 0, %0d at 1", flag_resets[0], flag_resets[1]);
    if (flag_resets[0] < 2 || flag_resets[1] < 2) fail("ring resets did not meet each value of the update flag twice");
    ring_reset_at_copy();
    ring_reset_at_request();
  endtask

  localparam int REQUEST_FIRST = -2;
  localparam int REQUEST_LAST = 12;
  localparam int COPY_FIRST = 0;
  localparam int COPY_LAST = 14;

  // Ring writes of FFE0 of pair 2 (0x0034) and of coefficient word 0x1434, each with ring_rst_n
  // falling in one core cycle from before the frame's last byte to past the core's capture of the
  // request. The frame gets no response. The core executes the write as launched or not at all, so
  // the word holds its old or the written value, and the words that the write would hit with an
  // address bit lost (FFE0 of pairs 0 and 1, word 0x1034) keep theirs. A write cut short is not
  // executed, and one whose request the core had seen is. Samples are held back, so that a write
  // the model does not know of changes no decision, and a landed write is undone.
  task automatic ring_reset_at_request();
    logic [15:0] targets[2];
    logic [15:0] neighbours[3];
    int owner[3] = '{0, 0, 1};
    logic [31:0] target_values[2];
    logic [31:0] neighbour_values[3];
    logic [31:0] data;
    logic [1:0] status;
    longint accept_from;
    int landed[2] = '{0, 0};
    int dropped[2] = '{0, 0};
    targets[0] = pair_address(2, FFE0);
    targets[1] = coef_address(2, 0, 52);
    neighbours[0] = pair_address(0, FFE0);
    neighbours[1] = pair_address(1, FFE0);
    neighbours[2] = coef_address(0, 0, 52);
    quiet_from = cycle;
    quiet_to = longint'(1) << 60;
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), 32'h0);
    wait_config_settled();
    write_register(targets[1], 32'h0000_0777);
    write_register(neighbours[2], 32'h0000_0999);
    foreach (targets[t]) raw_read(targets[t], status, target_values[t]);
    foreach (neighbours[n]) raw_read(neighbours[n], status, neighbour_values[n]);

    for (int k = REQUEST_FIRST; k <= REQUEST_LAST; k++)
      for (int t = 0; t < 2; t++) begin
        logic [7:0] bytes[8];
        longint c0;
        longint started;
        realtime after;
        bit seen;
        frame_bytes(1, targets[t], 32'h0000_1234, bytes);
        @(negedge ring_clk);
        c0 = ring_cycle + 2;
        while (c0 < last_frame_start + 24 || c0 < ring_accept_from) c0++;
        seen = change_seen(c0, k);
        fork
          send_frame(bytes, 8, c0, started);
          reset_after_last_byte(c0, k, 1, after);
        join
        wait_cycles(30);
        release_ring_reset(accept_from);

        raw_read(targets[t], status, data);
        if (status != OK || (data != target_values[t] && data != 32'h0000_1234))
          fail($sformatf("write of 0x%04x with ring_rst_n falling %0d cycles after its last byte: read back %0d 0x%08x, not 0x%08x or 0x00001234",
                         targets[t], k, status, data, target_values[t]));
        if (after < 0.0 && data == 32'h0000_1234)
          fail($sformatf("write of 0x%04x executed, though ring_rst_n fell %0.1f ns before its last byte was sampled", targets[t],
                         -after));
        if (seen && data != 32'h0000_1234)
          fail($sformatf("write of 0x%04x not executed, though ring_rst_n fell %0.1f ns after its last byte, when the core had seen its request",
                         targets[t], after));
        if (data == 32'h0000_1234) begin
          landed[t]++;
          write_register(targets[t], target_values[t]);
        end else begin
          dropped[t]++;
        end
        for (int n = 0; n < 3; n++) begin
          if (owner[n] != t) continue;
          raw_read(neighbours[n], status, data);
          if (status != OK || data != neighbour_values[n])
            fail($sformatf("write of 0x%04x with ring_rst_n falling %0d cycles after its last byte: 0x%04x reads %0d 0x%08x, not 0x%08x",
                           targets[t], k, neighbours[n], status, data, neighbour_values[n]));
        end
      end
    for (int t = 0; t < 2; t++) begin
      $display("write of 0x%04x with ring_rst_n falling %0d to %0d cycles after its last byte: executed %0d times, dropped %0d times",
               targets[t], REQUEST_FIRST, REQUEST_LAST, landed[t], dropped[t]);
      if (landed[t] == 0 || dropped[t] == 0)
        fail($sformatf("the ring resets around the write of 0x%04x did not meet both outcomes", targets[t]));
    end
    quiet_to = cycle + 2;
    wait_samples(40);
    compare_active();
  endtask

  // Configuration writes of pair 1, each with ring_rst_n falling in one core cycle from the frame's
  // last byte to past the core's copy. CONTROL, DELAY and STEP keep their values through the reset,
  // so the core runs on the whole old or the whole new set until it copies the reset values after
  // the release. The model keeps both until the core has seen the write's flag change, and only the
  // new set after that. A torn or cleared copy shows in the pair's decisions and taps during the
  // reset.
  task automatic ring_reset_at_copy();
    longint accept_from;
    for (int k = COPY_FIRST; k <= COPY_LAST; k++) begin
      logic [7:0] bytes[8];
      logic [31:0] value;
      longint c0;
      longint started;
      realtime after;
      int offset;
      configure_pair(1, 300, 32'h0602, ENABLE | ADAPT | TRAIN);
      wait_config_settled();
      wait_samples(2);
      offset = (k + 3) % 3;
      case (offset)
        CONTROL: begin
          value = ENABLE | TRAIN;
          control[1] = value;
        end
        DELAY: begin
          value = 32'd900;
          delay_register[1] = value;
        end
        default: begin
          value = 32'h0605;
          step_register[1] = value;
        end
      endcase
      frame_bytes(1, pair_address(1, offset), value, bytes);
      @(negedge ring_clk);
      c0 = ring_cycle + 2;
      while (c0 < last_frame_start + 24 || c0 < ring_accept_from) c0++;
      update_flag = change_seen(c0, k) ? 1 : -1;
      fork
        send_frame(bytes, 8, c0, started);
        reset_after_last_byte(c0, k, 1, after);
      join
      wait_samples(6);
      release_ring_reset(accept_from);
      wait_config_settled();
      check_register(pair_address(1, ACTIVE));
      resolve_coefficients(1, 8);
    end
  endtask

  // departures of the sample cadence at both delay limits, and all word alignments of both windows
  task automatic test_limits();
    int delays[4] = '{48, 1400, 300, 900};
    training_echo(delays, 10.0);
    power_up();
    for (int p = 0; p < 4; p++) write_register(pair_address(p, FFE0), 32'h7878);
    for (int p = 0; p < 4; p++) configure_pair(p, delays[p], 32'h0602, ENABLE | ADAPT | TRAIN);
    wait_samples(600);
    signal.far_enable = 1;

    for (int k = 0; k < 9; k++) begin
      logic [31:0] clear;
      case (k)
        0: drop_place = 5;
        1: begin extra_place = 7; extra_offset = 4; end
        2: begin extra_place = 9; extra_offset = 26; end
        3: begin delay_place = 11; delay_amount = 2; end
        4: begin delay_place = 0; delay_amount = 1; end
        5: begin early_place = 3; early_amount = 2; end
        6: tx_gap_cycle = cycle + 40;
        7: begin delay_place = 6; delay_amount = 1; end
        default: drop_place = 0;
      endcase
      wait_samples(40);
      check_register(STATUS_ADDRESS);
      write_register(STATUS_ADDRESS, 32'h70);
      check_register(STATUS_ADDRESS);
      wait_samples(8);
    end

    for (int k = 1; k <= 8; k++) begin
      write_register(pair_address(0, DELAY), 32'(48 + k % 8));
      write_register(pair_address(1, DELAY), 32'(1400 - k % 8));
      wait_samples(24);
    end

    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ADAPT | TRAIN);
    wait_config_settled();
    for (int p = 0; p < 4; p++) sample_coefficients(p, 2);
    wait_model(cycle);
    for (int p = 0; p < 2; p++)
      for (int w = 0; w < 2; w++)
        for (int a = 0; a < 8; a++)
          if (alignment_seen[p][w][a] == 0)
            fail($sformatf("pair %0d never used word alignment %0d of the %s window", p, a, w ? "update" : "estimate"));
    departure_at_pass_start();
    relock_after_early_sample();
  endtask

  // The pass of place j + 2 starts at P, 28 cycles after the sample of place j. A sample of place
  // j + 1 five cycles early departs at P - 1 and stops that pass, and one four cycles early departs
  // at P and lets it run with the errors stored before it. Pair 0 is halted well before the timing
  // locks again, and every word of the set in SRAM 0 is read back, since a pass rewrites them all.
  task automatic departure_at_pass_start();
    for (int k = 0; k < 2; k++) begin
      int set;
      longint departure;
      longint pass_edge;
      write_register(pair_address(0, CONTROL), ENABLE | ADAPT | TRAIN);
      wait_samples(28);
      while (nominal_place < 4 || nominal_place > 12) @(negedge clk);
      early_place = 2 + k;
      early_amount = 5 - k;
      set = 3 + k;
      while (early_place >= 0) @(negedge clk);
      departure = present_edge;
      pass_edge = nominal_edge + 32 - PASS_LEAD;
      while (cycle <= departure) @(negedge clk);
      write_register(pair_address(0, CONTROL), ADAPT | TRAIN);

      // the set must have had an error to update with, or the read-back shows nothing
      wait_model(pass_edge - 2);
      if (!candidates[0][0].err_valid[set] || !candidates[0][0].settings.cancel_adapt)
        fail($sformatf("pair 0: set %0d had no valid error before the departure at cycle %0d", set, departure));
      $display("pair 0: sample of place %0d at cycle %0d, %0d cycles before the pass of set %0d, which %s", 2 + k, departure,
               pass_edge - departure, set, string'((departure < pass_edge) ? "is stopped" : "runs"));
      wait_config_settled();
      for (int w = 0; w < 30; w++) check_register(coef_address(0, 0, 30 * set + w));
      for (int w = 0; w < 30; w += 14) check_register(coef_address(0, 1, 30 * set + w));
    end
    write_register(pair_address(0, CONTROL), ENABLE | ADAPT | TRAIN);
  endtask

  // A sample 2 to 5 cycles early drops the lock, and the next one, 33 cycles later, locks again as
  // place 0. Place 1 of the new lock must be decided without an estimate, even where the pass for
  // the old place j + 2 ran, and so stores no error for set 1 and does not adapt the DFE. The last
  // three cases are on place 15, whose pass start lies 3 cycles before its predicted arrival.
  task automatic relock_after_early_sample();
    int places[6] = '{5, 6, 7, 15, 15, 15};
    int amounts[6] = '{3, 4, 5, 2, 3, 4};
    for (int p = 0; p < 4; p++)
      write_register(pair_address(p, CONTROL), ENABLE | ADAPT | ((p % 2 == 0) ? TRAIN : (FINAL ? DFE_ADAPT : 0)));
    wait_samples(24);
    foreach (places[i]) begin
      slip_place = places[i];
      slip_amount = amounts[i];
      while (slip_place >= 0) @(negedge clk);
      wait_samples(14);
    end

    // Set 1 is updated with place 1's error at place 9, if one was stored.
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ADAPT | TRAIN);
    wait_config_settled();
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 2; b++) begin
        check_register(coef_address(p, b, 30));
        check_register(coef_address(p, b, 59));
      end
      resolve_coefficients(p, 4);
    end
    for (int p = 1; p < 4 && FINAL; p += 2)
      for (int j = 0; j < 4; j++) check_register(dfe_address(p, j));
  endtask

  // halt and re-enable with the same D at each of the 16 arrival phases
  int shift[4] = '{0, 0, 0, 0};

  task automatic test_phases();
    int delays[4] = '{200, 450, 800, 1100};
    training_echo(delays, 10.0);
    power_up();
    for (int p = 0; p < 4; p++) configure_pair(p, delays[p], 32'h0602, ENABLE | ADAPT | TRAIN);
    wait_samples(1600);
    clear_measurements();
    for (int p = 0; p < 4; p++) begin
      first_pass_place[p].delete();
      for (int j = 0; j < 16; j++) pass_phase_seen[p][j] = 0;
    end
    for (int j = 0; j < 16; j++) begin
      int q;
      q = j % 4;
      for (int attempt = 0; attempt < 6 && !phase_done(j); attempt++) begin
        int id;
        int seen_before;
        int target;
        longint start;
        id = 2 * j;
        clear_bucket(id);
        clear_bucket(id + 1);
        set_bucket(id);
        wait_samples(32);
        set_bucket(-1);
        write_register(pair_address(q, CONTROL), ADAPT | TRAIN);
        wait_samples(j % 4 + 2 * (j / 4));
        @(negedge ring_clk);
        target = (j - shift[q] + 16) % 16;
        start = start_before_pass(target);
        seen_before = first_pass_place[q].size();
        write_register(pair_address(q, CONTROL), ENABLE | ADAPT | TRAIN, OK, start);
        set_bucket(id + 1);
        wait_samples(34);
        set_bucket(-1);
        wait_model(cycle);
        if (first_pass_place[q].size() > seen_before) begin
          int got;
          got = first_pass_place[q][seen_before];
          $display("pair %0d re-enabled for phase %2d: first pass at place %2d; residual echo power %0.1f before the halt, %0.1f after the re-enable",
                   q, j, got, mean_power(q, id), mean_power(q, id + 1));
          if (!(mean_power(q, id + 1) < 2.5 * mean_power(q, id) + 50.0))
            fail($sformatf("pair %0d: residual echo after the re-enable is %0.1f, before %0.1f", q, mean_power(q, id + 1),
                           mean_power(q, id)));
          shift[q] = ((got - target + 24) % 16) - 8;
        end
      end
    end
    begin
      int covered;
      covered = 0;
      for (int j = 0; j < 16; j++) covered += phase_done(j);
      $display("re-enable phases covered: %0d of 16", covered);
      if (covered < 16) fail("not every arrival phase saw a re-enable");
    end
  endtask

  function automatic bit phase_done(int j);
    for (int p = 0; p < 4; p++)
      if (pass_phase_seen[p][j] > 0) return 1;
    return 0;
  endfunction

  function automatic void clear_bucket(int b);
    for (int p = 0; p < 4; p++) begin
      residual_power[p][b] = 0.0;
      residual_samples[p][b] = 0;
      estimate_power[p][b] = 0.0;
      estimate_samples[p][b] = 0;
      symbol_errors[p][b] = 0;
      symbol_samples[p][b] = 0;
      error_power[p][b] = 0.0;
      error_samples[p][b] = 0;
      base_mismatches[p][b] = 0;
      base_decisions[p][b] = 0;
    end
  endfunction

  // D and every enable written at every cycle offset within a sample interval
  task automatic test_offsets();
    int delays[4] = '{150, 400, 650, 900};
    logic [31:0] pair3_states[4] = '{ENABLE | TRAIN, ENABLE, ENABLE | ADAPT, ENABLE | ADAPT | TRAIN};
    logic [31:0] pair3;
    training_echo(delays, 10.0);
    power_up();
    for (int p = 0; p < 4; p++) write_register(pair_address(p, FFE0), 32'h7878);
    configure_pair(0, 150, 32'h0602, ENABLE | ADAPT | TRAIN);
    configure_pair(1, 400, 32'h0602, ENABLE | ADAPT | TRAIN);
    configure_pair(2, 650, 32'h0002, ENABLE);
    configure_pair(3, 900, 32'h0602, ENABLE | ADAPT | TRAIN);
    wait_samples(800);
    signal.far_enable = 1;
    pair3 = ENABLE | ADAPT | TRAIN;

    for (int offset = 0; offset < 32; offset++) begin
      write_at_offset(pair_address(0, CONTROL), (offset % 2 == 0) ? ADAPT | TRAIN : ENABLE | ADAPT | TRAIN, offset);
      write_at_offset(pair_address(1, DELAY), (offset % 2 == 0) ? 32'd440 : 32'd400, offset);
      write_at_offset(pair_address(1, FFE0 + offset % 8), (offset % 2 == 0) ? 32'h0000_0c00 : 32'h0000_0000, offset);
      write_at_offset(pair_address(2, CONTROL), (offset % 2 == 0) ? ENABLE | FFE_ADAPT | (FINAL ? DFE_ADAPT : 0) : ENABLE, offset);
      pair3 = pair3_states[(2 * offset) % 4];
      write_at_offset(pair_address(3, CONTROL), pair3, offset);
      pair3 = pair3_states[(2 * offset + 1) % 4];
      write_at_offset(pair_address(3, CONTROL), pair3, offset);
      wait_samples(6);

      write_register(pair_address(3, CONTROL), pair3 & ~ENABLE);
      wait_config_settled();
      wait_model(cycle);
      resolve_coefficients(3, 4);
      if (offset % 2 == 1) begin
        resolve_ffe(2, 4);
        resolve_dfe(2, 4);
      end
      write_register(pair_address(3, CONTROL), pair3);
      $display("offset %2d: model copies per pair %0d %0d %0d %0d", offset, candidates[0].size(), candidates[1].size(),
               candidates[2].size(), candidates[3].size());
    end

    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), 32'h0);
    wait_config_settled();
    for (int p = 0; p < 4; p++) begin
      sample_coefficients(p, 1);
      resolve_coefficients(p, 6);
      resolve_ffe(p, 4);
    end
    if (FINAL) begin
      int taps[4];
      read_dfe_taps(2, taps);
      $display("pair 2 DFE taps after the offsets: %0d %0d %0d %0d", taps[0], taps[1], taps[2], taps[3]);
    end

    // Taps f1 to f7 rewritten over nonzero values on every pair. A write that lands after the partial
    // sum is complete takes effect through a correction, so the next decision shows whether the old
    // tap's product was taken out of the sum.
    for (int p = 0; p < 4; p++)
      for (int i = 1; i < 8; i++) write_register(pair_address(p, FFE0 + i), (i % 2 == 0) ? 32'h0000_1a00 : 32'h0000_e800);
    for (int offset = 0; offset < 32; offset++)
      for (int h = 0; h < 2; h++) begin
        int p;
        int index;
        p = (offset % 4) ^ (2 * h);
        index = 1 + (offset / 2 + p) % 7;
        write_at_offset(pair_address(p, FFE0 + index), ((offset / 2 + index + h) % 2 == 0) ? 32'h0000_2000 : 32'h0000_e000,
                        offset);
      end
    wait_samples(2);
    for (int p = 0; p < 4; p++) resolve_ffe(p, 8);

    // Pair 1, halted, on a constant far end without echo, so r(k) stays near 1040 and y lies 9 to 23
    // below the boundary between codes 1 and 2. Each write ends 2 to 15 cycles after an arrival and
    // goes through a correction. Its old product is negative and below 2^19 in magnitude, so a
    // correction that lost bit 19 of it would lift y by 32, across the boundary.
    signal.echo_scale[1] = 0.0;
    signal.far_pattern[1] = 1;
    write_register(pair_address(1, FFE0), 32'd9645);
    for (int i = 1; i < 8; i++) write_register(pair_address(1, FFE0 + i), 32'h0000_ff00);
    wait_samples(10);
    for (int n = 0; n < 14; n++)
      write_at_offset(pair_address(1, FFE0 + 1 + n / 2), (n % 2 == 0) ? 32'h0000_fec0 : 32'h0000_ff00, 2 + n);
    wait_samples(2);
    resolve_ffe(1, 8);
  endtask

  // register map details that do not depend on CANCEL_MULTS
  task automatic test_registers();
    int delays[4] = '{100, 200, 300, 400};
    logic [31:0] data;
    logic [7:0] bytes[8];
    logic [16:0] delay_values[12] = '{17'd0, 17'd47, 17'd48, 17'd49, 17'd700, 17'd1399, 17'd1400, 17'd1401, 17'h7ff,
                                      17'hffff, 17'h10030, 17'h10100};
    logic [15:0] unmapped[8] = '{16'h0004, 16'h000f, 16'h0050, 16'h00ff, 16'h0800, 16'h0fff, 16'h1800, 16'hffff};
    longint c0;
    longint first;
    training_echo(delays, 10.0);
    power_up();

    // block registers
    check_register(REVISION_ADDRESS);
    write_register(REVISION_ADDRESS, 32'h1234_5678, ADDRESS);
    check_register(REVISION_ADDRESS);
    check_register(SCRATCH_ADDRESS);
    foreach (delay_values[i]) begin
      write_register(SCRATCH_ADDRESS, {delay_values[i][15:0], ~delay_values[i][15:0]});
      check_register(SCRATCH_ADDRESS);
    end
    check_register(RING_STATUS_ADDRESS);

    // reset values of the pair registers
    for (int p = 0; p < 4; p++) begin
      check_register(pair_address(p, CONTROL));
      check_register(pair_address(p, DELAY));
      check_register(pair_address(p, STEP));
      check_register(pair_address(p, ACTIVE));
      for (int t = 0; t < 8; t++) check_register(pair_address(p, FFE0 + t));
      for (int t = 0; t < 4; t++) check_register(pair_address(p, DFE1 + t));
    end

    // DELAY clamping
    foreach (delay_values[i]) begin
      write_register(pair_address(i % 4, DELAY), {15'h0, delay_values[i]});
      check_register(pair_address(i % 4, DELAY));
    end
    write_register(pair_address(0, STEP), 32'hffff_ffff);
    check_register(pair_address(0, STEP));
    write_register(pair_address(0, STEP), 32'h0000_0606);
    write_register(pair_address(1, CONTROL), 32'hffff_fff0);
    check_register(pair_address(1, CONTROL));
    write_register(pair_address(1, CONTROL), 32'h0);
    compare_active();

    // unmapped and read-only addresses
    foreach (unmapped[i]) begin
      check_register(unmapped[i], ADDRESS);
      write_register(unmapped[i], 32'hffff_ffff, ADDRESS);
    end
    write_register(pair_address(2, ACTIVE), 32'h0000_0123, ADDRESS);
    check_register(pair_address(2, ACTIVE));
    check_register(SCRATCH_ADDRESS);

    // DFE registers read zero and ignore writes in the base, and hold bits 15:0 in the final revision
    write_register(pair_address(3, DFE1 + 2), 32'h0000_1234);
    check_register(pair_address(3, DFE1 + 2));
    if (FINAL) begin
      write_register(pair_address(2, DFE1), 32'hab12_8001);
      check_register(pair_address(2, DFE1));
    end

    // coefficient memory, including the words the canceller does not use
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 2; b++) begin
        write_register(coef_address(p, b, 0), {8'(p), 8'(b), 16'h0a00});
        write_register(coef_address(p, b, 239), {8'(p), 8'(b), 16'h0aef});
        write_register(coef_address(p, b, 255), {8'(p), 8'(b), 16'h0aff});
      end
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 2; b++) begin
        check_register(coef_address(p, b, 0));
        check_register(coef_address(p, b, 239));
        check_register(coef_address(p, b, 255));
      end

    // FFE taps read sign-extended
    write_register(pair_address(2, FFE0 + 3), 32'h0000_8001);
    check_register(pair_address(2, FFE0 + 3));
    write_register(pair_address(2, FFE0 + 3), 32'h0000_0000);

    // BUSY while the canceller runs or the FFE adapts
    configure_pair(0, 100, 32'h0606, ENABLE | FFE_ADAPT);
    wait_config_settled();
    check_register(coef_address(0, 0, 0), BUSY);
    write_register(coef_address(0, 0, 0), 32'h5a5a_5a5a, BUSY);
    write_register(pair_address(0, FFE0 + 1), 32'h0000_0100, BUSY);
    check_register(pair_address(0, FFE0 + 1), BUSY);
    check_register(coef_address(1, 0, 0));
    write_register(pair_address(0, CONTROL), 32'h0);
    wait_config_settled();
    check_register(coef_address(0, 0, 0));
    check_register(pair_address(0, FFE0 + 1));

    // taps held at the negative limit keep adapting, with odd step sizes on every pair
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 8; s++)
        for (int w = 0; w < 30; w += 10) begin
          write_register(coef_address(p, 0, 30 * s + w), 32'h8000_8002);
          write_register(coef_address(p, 1, 30 * s + w), 32'h8009_8000);
        end
      write_register(pair_address(p, FFE0 + 2), 32'h0000_8000);
      write_register(pair_address(p, FFE0 + 6), 32'h0000_8005);
    end
    for (int p = 0; p < 4; p++)
      configure_pair(p, 300 + 40 * p, {20'h0, 4'(2 * p + 1), 4'h0, 4'(7 - 2 * p)}, ENABLE | ADAPT | FFE_ADAPT);
    wait_samples(160);
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), 32'h0);
    wait_config_settled();
    for (int p = 0; p < 4; p++) begin
      sample_coefficients(p, 3);
      check_register(pair_address(p, FFE0 + 2));
      check_register(pair_address(p, FFE0 + 6));
      write_register(pair_address(p, STEP), 32'h0606);
    end

    // Taps just above the negative limit, which updates of at most four units move across it. A sum
    // below -32768 must store exactly -32768, and one within 16 above the limit its own value. With
    // three multipliers the upper half of SRAM 1 holds no tap, and a pass must write it back as it was.
    wait_model(cycle);
    for (int p = 0; p < 4; p++) begin
      foreach (candidates[p][i]) begin
        candidates[p][i].coef_clipped_low = 0;
        candidates[p][i].coef_near_low = 0;
      end
      for (int s = 0; s < 8; s++) begin
        write_register(coef_address(p, 0, 30 * s + 4 + 3 * p), {16'(16'h8000 + 2 * s + p), 16'(16'h800f - s)});
        write_register(coef_address(p, 1, 30 * s + 17 - p), {16'(16'h8001 + (s + 3 * p) % 15), 16'(16'h8001 + s + 2 * p)});
      end
      configure_pair(p, 300 + 40 * p, 32'h0000_060a, ENABLE | ADAPT | TRAIN);
    end
    wait_samples(120);
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), 32'h0);
    wait_config_settled();
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 8; s++) begin
        check_register(coef_address(p, 0, 30 * s + 4 + 3 * p));
        check_register(coef_address(p, 1, 30 * s + 17 - p));
      end
    wait_model(cycle);
    for (int p = 0; p < 4; p++) begin
      $display("pair %0d near the negative tap limit: %0d updates clipped, %0d ended within 16 above it", p,
               candidates[p][0].coef_clipped_low, candidates[p][0].coef_near_low);
      if (candidates[p][0].coef_clipped_low == 0 || candidates[p][0].coef_near_low == 0)
        fail($sformatf("pair %0d: the updates did not reach both sides of the negative tap limit", p));
      write_register(pair_address(p, STEP), 32'h0606);
    end

    // STATUS sticky bits and write-one-to-clear
    wait_samples(24);
    tx_gap_cycle = cycle + 20;
    extra_place = (nominal_place + 2) % 16;
    extra_offset = 5;
    wait_samples(40);
    check_register(STATUS_ADDRESS);
    write_register(STATUS_ADDRESS, 32'h20);
    check_register(STATUS_ADDRESS);
    write_register(STATUS_ADDRESS, 32'h41);
    check_register(STATUS_ADDRESS);
    write_register(STATUS_ADDRESS, 32'h10);
    check_register(STATUS_ADDRESS);

    // forwarding of frames for other nodes and of responses
    frame_bytes(1, SCRATCH_ADDRESS, 32'h0bad_0bad, bytes);
    bytes[0] = 8'h03;
    send_frame(bytes, 8, -1, c0);
    repeat (10) @(negedge ring_clk);
    for (int i = 0; i < 8; i++) begin
      logic [8:0] seen;
      seen = ring_log[int'((c0 + 1 + i) % 256)];
      if (seen != {1'b1, (i == 0) ? 8'h02 : bytes[i]}) fail($sformatf("forwarded byte %0d is 0x%03x", i, seen));
    end
    ring_bytes_expected += 8;
    for (int k = 0; k < 2; k++) begin
      frame_bytes(0, SCRATCH_ADDRESS, 32'h0, bytes);
      bytes[0] = 8'hff;
      bytes[1] = (k == 0) ? 8'h80 : 8'h83;
      send_frame(bytes, 8, -1, c0);
      repeat (10) @(negedge ring_clk);
      for (int i = 0; i < 8; i++)
        if (ring_log[int'((c0 + 1 + i) % 256)] != {1'b1, bytes[i]})
          fail($sformatf("response frame from another node, byte %0d: sent 0x%02x, left as 0x%03x", i, bytes[i],
                         ring_log[int'((c0 + 1 + i) % 256)]));
      ring_bytes_expected += 8;
    end
    check_register(SCRATCH_ADDRESS);

    // frames inside the response slot and cut short
    for (int k = 0; k < 4; k++) begin
      int gap;
      logic [7:0] first_bytes[8];
      logic [7:0] second[8];
      logic [1:0] status;
      gap = (k == 0) ? 8 : ((k == 1) ? 15 : ((k == 2) ? 23 : 24));
      frame_bytes(0, REVISION_ADDRESS, 32'h0, first_bytes);
      frame_bytes(1, SCRATCH_ADDRESS, 32'h0000_0c00 + 32'(gap), second);
      send_two_frames(first_bytes, second, gap, c0);
      while (ring_cycle < c0 + gap + 34) @(negedge ring_clk);
      check_response(c0, 0, REVISION_ADDRESS, status, data);
      if (status != OK || data != REVISION_VALUE) fail($sformatf("read earlier a frame at gap %0d gave %0d 0x%08x", gap, status, data));
      if (gap < 24) begin
        frame_error_flag = 1;
        for (longint c = c0 + 24; c < c0 + gap + 34; c++)
          if (ring_log[int'(c % 256)][8]) fail($sformatf("a frame %0d cycles after one to this node was forwarded or answered", gap));
      end else begin
        check_response(c0 + gap, 1, SCRATCH_ADDRESS, status, data);
        if (status != OK) fail("write 24 cycles after a frame to this node was refused");
        scratch = 32'h0000_0c00 + 32'(gap);
      end
      check_register(RING_STATUS_ADDRESS);
      check_register(SCRATCH_ADDRESS);
      write_register(RING_STATUS_ADDRESS, 32'h10);
      check_register(RING_STATUS_ADDRESS);
    end
    // a request for this node cut short is neither forwarded nor executed
    frame_bytes(1, SCRATCH_ADDRESS, 32'h0000_0777, bytes);
    first = ring_bytes_seen;
    send_frame(bytes, 5, -1, c0);
    frame_error_flag = 1;
    repeat (30) @(negedge ring_clk);
    if (ring_bytes_seen - first != 0)
      fail($sformatf("a request for this node cut short after 5 bytes left %0d bytes", ring_bytes_seen - first));
    ring_bytes_expected += ring_bytes_seen - first;
    $display("frame cut short: %0d bytes forwarded", ring_bytes_seen - first);
    check_register(RING_STATUS_ADDRESS);
    check_register(SCRATCH_ADDRESS);
    write_register(RING_STATUS_ADDRESS, 32'h10);

    // NOT_READY while the core is in reset and while it clears
    assert_core_reset();
    check_register(STATUS_ADDRESS, NOT_READY);
    check_register(pair_address(1, ACTIVE), NOT_READY);
    check_register(pair_address(1, FFE0), NOT_READY);
    check_register(pair_address(1, DFE1), NOT_READY);
    write_register(pair_address(2, DFE1 + 3), 32'h0000_0400, NOT_READY);
    write_register(coef_address(1, 0, 5), 32'h1, NOT_READY);
    write_register(SCRATCH_ADDRESS, 32'h0000_abcd);
    check_core_ready(0);
    release_core_reset();
    @(negedge clk);
    @(negedge clk);
    @(negedge ring_clk);
    check_register(coef_address(1, 0, 5), NOT_READY, ring_cycle + 1);
    check_register(pair_address(1, FFE0), NOT_READY);
    wait_core_ready();
    check_register(pair_address(2, DFE1 + 3));
    check_register(coef_address(1, 0, 5));
    check_register(coef_address(1, 0, 0));
    check_register(pair_address(1, FFE0));
    compare_active();
    check_register(SCRATCH_ADDRESS);
  endtask

  // ------------------------------------------------------------------
  // Decision feedback runs (final revision)
  // ------------------------------------------------------------------
  function automatic logic [15:0] dfe_address(int p, int j);
    return pair_address(p, DFE1 + j);
  endfunction

  // far-end postcursors h1 to h4 of each pair, in units of the main cursor
  real postcursor[4][4] = '{'{0.05, -0.02, 0.01, -0.005}, '{-0.04, 0.02, 0.0, 0.01}, '{0.03, 0.03, -0.015, 0.0},
                            '{0.0, 0.01, 0.02, 0.04}};

  task automatic postcursor_channel(input int delays[4]);
    training_echo(delays, 0.0);
    signal.far_isi = 0.0;
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++) signal.far_post[p][j] = postcursor[p][j];
    signal.far_enable = 1;
  endtask

  // FFE0 = 1.882 makes one level unit 128 in y at 17 ADC codes per unit
  task automatic dfe_start(input int delays[4], input logic [31:0] control_value);
    postcursor_channel(delays);
    power_up();
    for (int p = 0; p < 4; p++) write_register(pair_address(p, FFE0), 32'h7878);
    for (int p = 0; p < 4; p++) configure_pair(p, delays[p], 32'h0000_0606 | (32'(p) << 16), control_value);
  endtask


  localparam int SLOW_SAMPLES = 2000;

  // Postcursor ISI that only the DFE can remove, with the FFE fixed: convergence at dfe_step 0 to 3,
  // then from zero taps at dfe_step 6, 7, 8 and 10, where steps of e L / 2^t are mostly far below
  // one tap unit and move the taps only through the fraction bits.
  task automatic test_dfe_isi();
    int delays[4] = '{100, 300, 600, 900};
    int slow_steps[4] = '{6, 7, 8, 10};
    int taps[4];
    dfe_start(delays, ENABLE);
    wait_samples(40);
    set_bucket(0);
    wait_samples(200);
    set_bucket(-1);
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE | DFE_ADAPT);
    wait_samples(1000);
    set_bucket(1);
    wait_samples(256);
    set_bucket(-1);
    wait_model(cycle);

    // read while the taps still adapt
    for (int p = 0; p < 4; p++) begin
      real unadapted;
      real adapted;
      unadapted = error_power_of(p, 0);
      adapted = error_power_of(p, 1);
      read_dfe_taps(p, taps);
      $display("pair %0d dfe_step %0d: error power %0.1f before adaptation, %0.1f after (%0.1f dB); symbol errors %0d of %0d before, %0d of %0d after",
               p, p, unadapted, adapted, 10.0 * $log10(unadapted / adapted), symbol_errors[p][0], symbol_samples[p][0],
               symbol_errors[p][1], symbol_samples[p][1]);
      $display("pair %0d taps b1 to b4: %0d %0d %0d %0d, channel %0d %0d %0d %0d", p, taps[0], taps[1], taps[2], taps[3],
               int'(postcursor[p][0] * 32768.0), int'(postcursor[p][1] * 32768.0), int'(postcursor[p][2] * 32768.0),
               int'(postcursor[p][3] * 32768.0));
      if (!(adapted * 10.0 < unadapted)) fail($sformatf("pair %0d: error power fell by less than a factor of 10", p));
      for (int j = 0; j < 4; j++)
        if (taps[j] - postcursor[p][j] * 32768.0 > 100.0 || postcursor[p][j] * 32768.0 - taps[j] > 100.0)
          fail($sformatf("pair %0d: tap b%0d is %0d, more than 100 from the channel's postcursor", p, j + 1, taps[j]));
    end

    // small steps from zero taps
    for (int p = 0; p < 4; p++) begin
      write_register(pair_address(p, CONTROL), ENABLE);
      write_register(pair_address(p, STEP), 32'h0000_0606 | (32'(slow_steps[p]) << 16));
    end
    wait_config_settled();
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++) write_register(dfe_address(p, j), 32'h0);
    wait_samples(2);
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE | DFE_ADAPT);
    wait_samples(SLOW_SAMPLES);
    for (int p = 0; p < 4; p++) begin
      real expected;
      expected = 1.0 - $exp(-SLOW_SAMPLES * 85.0 / real'(longint'(1) << (slow_steps[p] + 12)));
      read_dfe_taps(p, taps);
      $display("pair %0d dfe_step %0d after %0d samples: taps %0d %0d %0d %0d, fraction of the postcursor %0.3f %0.3f %0.3f %0.3f, expected %0.3f",
               p, slow_steps[p], SLOW_SAMPLES, taps[0], taps[1], taps[2], taps[3], taps[0] / (postcursor[p][0] * 32768.0),
               taps[1] / (postcursor[p][1] * 32768.0), taps[2] / (postcursor[p][2] * 32768.0),
               taps[3] / (postcursor[p][3] * 32768.0), expected);
      for (int j = 0; j < 4; j++) begin
        real target;
        real moved;
        target = postcursor[p][j] * 32768.0;
        if (target < 480.0 && target > -480.0) continue;
        moved = taps[j] / target;
        if (moved < 0.7 * expected || moved > 1.3 * expected)
          fail($sformatf("pair %0d: tap b%0d moved %0.3f of the way at dfe_step %0d, expected %0.3f", p, j + 1, moved,
                         slow_steps[p], expected));
      end
    end
  endtask

  // taps at zero, adaptation off, frozen by train and by a halted canceller: the base's decisions
  task automatic test_dfe_off();
    int delays[4] = '{150, 350, 550, 750};
    int compared;
    int mismatched;
    int differed;
    int wrong;
    dfe_start(delays, ENABLE);
    wait_samples(40);
    set_bucket(0);
    wait_samples(200);
    set_bucket(-1);

    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE | TRAIN | DFE_ADAPT);
    wait_config_settled();
    set_bucket(1);
    wait_samples(200);
    set_bucket(-1);

    // Train stays set until the passes that started before the halt have ended, because their
    // samples still have an estimate and would adapt under dfe_adapt alone.
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), TRAIN | DFE_ADAPT);
    wait_config_settled();
    wait_samples(4);
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), DFE_ADAPT);
    wait_config_settled();
    set_bucket(2);
    wait_samples(200);
    set_bucket(-1);

    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE);
    wait_config_settled();
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++) check_register(dfe_address(p, j));

    // nonzero taps must move the decisions away from the base's, and zero taps bring them back
    for (int p = 0; p < 4; p++) write_register(dfe_address(p, p), 32'h0000_1000);
    wait_samples(4);
    set_bucket(3);
    wait_samples(100);
    set_bucket(-1);
    for (int p = 0; p < 4; p++) write_register(dfe_address(p, p), 32'h0);
    wait_samples(4);
    set_bucket(4);
    wait_samples(150);
    set_bucket(-1);
    wait_model(cycle);

    compared = 0;
    mismatched = 0;
    for (int b = 0; b < 5; b++) begin
      if (b == 3) continue;
      for (int p = 0; p < 4; p++) begin
        compared += base_decisions[p][b];
        mismatched += base_mismatches[p][b];
      end
    end
    differed = 0;
    for (int p = 0; p < 4; p++) differed += base_mismatches[p][3];
    wrong = 0;
    for (int p = 0; p < 4; p++) wrong += symbol_errors[p][0];
    $display("decisions equal to the base's: %0d of %0d with the DFE off, %0d of %0d with taps written",
             compared - mismatched, compared, base_decisions[0][3] + base_decisions[1][3] + base_decisions[2][3] +
             base_decisions[3][3] - differed, base_decisions[0][3] + base_decisions[1][3] + base_decisions[2][3] +
             base_decisions[3][3]);
    $display("symbol errors with the DFE off: %0d of %0d", wrong,
             symbol_samples[0][0] + symbol_samples[1][0] + symbol_samples[2][0] + symbol_samples[3][0]);
    if (compared < 2500) fail($sformatf("only %0d decisions compared with the base", compared));
    if (mismatched != 0) fail($sformatf("%0d decisions differ from the base's with the DFE off", mismatched));
    if (differed == 0) fail("written DFE taps did not change any decision");
  endtask

  localparam int SILENT_SAMPLES = 1500;
  localparam int LIVE_SAMPLES = 1500;

  // taps driven into both limits at the largest step, moved by the smallest step, and written at
  // and beyond the limits
  task automatic test_dfe_limits();
    int delays[4] = '{120, 480, 840, 1200};
    logic [31:0] preset[4][4] = '{'{32'h0, 32'h0, 32'h0, 32'h0}, '{32'h0, 32'h0, 32'h0, 32'h0},
                                  '{32'h0000_7fff, 32'hffff_8000, 32'hab12_1234, 32'h0000_fa99},
                                  '{32'h0000_3ff0, 32'h0000_c010, 32'h0000_2000, 32'h0000_e000}};
    // reads of pair 2's presets: saturated to the tap range, bits 31:16 ignored
    logic [31:0] stored[4] = '{32'h0000_3fff, 32'hffff_c000, 32'h0000_1234, 32'hffff_fa99};
    int steps[4] = '{0, 0, 15, 0};
    int taps[4];
    int moved;
    logic [31:0] data;
    postcursor_channel(delays);
    signal.far_pattern[0] = 1;
    signal.far_pattern[1] = 2;
    power_up();

    // Pair 0 sees a constant and pair 1 an alternating far end, with every FFE tap at full scale
    // and signs that add up, so y stays far beyond the outer level and each update is the largest.
    for (int i = 0; i < 8; i++) begin
      write_register(pair_address(0, FFE0 + i), 32'h0000_7fff);
      write_register(pair_address(1, FFE0 + i), (i % 2 == 0) ? 32'h0000_7fff : 32'h0000_8001);
    end
    for (int p = 2; p < 4; p++) write_register(pair_address(p, FFE0), 32'h7878);
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 4; j++) begin
        write_register(dfe_address(p, j), preset[p][j]);
        read_register(dfe_address(p, j), data);
        if (p == 2 && data != stored[j])
          fail($sformatf("DFE%0d written 0x%08x reads 0x%08x, expected 0x%08x", j + 1, preset[p][j], data, stored[j]));
      end
      configure_pair(p, delays[p], 32'h0000_0606 | (32'(steps[p]) << 16), ENABLE | DFE_ADAPT);
    end
    wait_samples(120);
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE);
    wait_config_settled();
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++) check_register(dfe_address(p, j));
    wait_model(cycle);
    for (int p = 0; p < 4; p++)
      $display("pair %0d dfe_step %0d: taps %0d %0d %0d %0d, updates clipped %0d at the top and %0d at the bottom", p,
               steps[p], candidates[p][0].dfe_tap(0), candidates[p][0].dfe_tap(1), candidates[p][0].dfe_tap(2),
               candidates[p][0].dfe_tap(3), candidates[p][0].dfe_clipped_high, candidates[p][0].dfe_clipped_low);
    // dfe_step 15 moves a tap by e L / 2^19, at most 0.12 of a unit per sample
    moved = 0;
    for (int j = 0; j < 4; j++) begin
      int written;
      if (candidates[0][0].dfe_tap(j) != DFE_TAP_MAX) fail($sformatf("pair 0: tap b%0d did not reach the top limit", j + 1));
      if (candidates[1][0].dfe_tap(j) != ((j % 2 == 0) ? DFE_TAP_MIN : DFE_TAP_MAX))
        fail($sformatf("pair 1: tap b%0d did not reach its limit", j + 1));
      written = int'($signed(stored[j]));
      if (candidates[2][0].dfe_tap(j) != written) moved++;
      if (candidates[2][0].dfe_tap(j) > written + 15 || candidates[2][0].dfe_tap(j) < written - 15)
        fail($sformatf("pair 2: tap b%0d moved from %0d to %0d with dfe_step 15", j + 1, written, candidates[2][0].dfe_tap(j)));
    end
    if (moved == 0) fail("pair 2: no tap moved with dfe_step 15");
    if (candidates[0][0].dfe_clipped_high == 0 || candidates[1][0].dfe_clipped_low == 0)
      fail("pairs 0 and 1: no update was clipped at the limits");
    if (candidates[3][0].dfe_tap(0) > 15500 || candidates[3][0].dfe_tap(1) < -15500)
      fail("pair 3: taps preset near the limits did not move away with the largest step");

    // taps at the limits adapt back with ordinary traffic
    signal.far_pattern[0] = 0;
    signal.far_pattern[1] = 0;
    for (int p = 0; p < 2; p++) begin
      write_register(pair_address(p, FFE0), 32'h7878);
      for (int i = 1; i < 8; i++) write_register(pair_address(p, FFE0 + i), 32'h0);
      write_register(pair_address(p, CONTROL), ENABLE | DFE_ADAPT);
    end
    wait_samples(200);
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE);
    wait_config_settled();
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++) check_register(dfe_address(p, j));
    wait_model(cycle);
    for (int p = 0; p < 2; p++)
      for (int j = 0; j < 4; j++)
        if (candidates[p][0].dfe_tap(j) == DFE_TAP_MAX || candidates[p][0].dfe_tap(j) == DFE_TAP_MIN)
          fail($sformatf("pair %0d: tap b%0d stayed at its limit with ordinary traffic", p, j + 1));

    // Silence with the DFE adapting at dfe_step 0 and 8 ADC codes of noise, then live data again.
    // The taps run off while the far end is silent. Pairs 0 and 1 then take the software order
    // for a lost link (adaptation off, taps zeroed, adaptation on once the far end is up) and must
    // converge as from a start. Pairs 2 and 3 adapt on through the return of the data, where only
    // the tap bound is promised.
    for (int p = 0; p < 4; p++) begin
      write_register(pair_address(p, STEP), 32'h0000_0606);
      write_register(pair_address(p, CONTROL), ENABLE | DFE_ADAPT);
    end
    wait_config_settled();
    signal.far_enable = 0;
    signal.noise_rms = 8.0;
    wait_samples(SILENT_SAMPLES);
    for (int p = 0; p < 4; p++) begin
      read_dfe_taps(p, taps);
      $display("pair %0d after %0d silent samples: taps %0d %0d %0d %0d", p, SILENT_SAMPLES, taps[0], taps[1], taps[2], taps[3]);
      if (taps[0] < 4096 && taps[0] > -4096 && taps[1] < 4096 && taps[1] > -4096)
        fail($sformatf("pair %0d: b1 and b2 stayed below 4096 with the far end silent", p));
    end
    for (int p = 0; p < 2; p++) write_register(pair_address(p, CONTROL), ENABLE);
    wait_config_settled();
    for (int p = 0; p < 2; p++)
      for (int j = 0; j < 4; j++) write_register(dfe_address(p, j), 32'h0);
    clear_measurements();
    signal.far_enable = 1;
    signal.noise_rms = 0.5;
    wait_samples(8);
    for (int p = 0; p < 2; p++) write_register(pair_address(p, CONTROL), ENABLE | DFE_ADAPT);
    set_bucket(0);
    wait_samples(LIVE_SAMPLES - 256);
    set_bucket(1);
    wait_samples(256);
    set_bucket(-1);
    wait_model(cycle);
    for (int p = 0; p < 4; p++) begin
      read_dfe_taps(p, taps);
      $display("pair %0d with live data: taps %0d %0d %0d %0d; symbol errors %0d of %0d while recovering, %0d of the last %0d",
               p, taps[0], taps[1], taps[2], taps[3], symbol_errors[p][0], symbol_samples[p][0], symbol_errors[p][1],
               symbol_samples[p][1]);
      if (p >= 2) continue;
      if (symbol_errors[p][1] * 100 > symbol_samples[p][1])
        fail($sformatf("pair %0d: more than 1%% symbol errors after %0d samples of live data", p, LIVE_SAMPLES));
      for (int j = 0; j < 4; j++)
        if (taps[j] - postcursor[p][j] * 32768.0 > 100.0 || postcursor[p][j] * 32768.0 - taps[j] > 100.0)
          fail($sformatf("pair %0d: tap b%0d is %0d after live data, more than 100 from the channel's postcursor", p, j + 1,
                         taps[j]));
    end
  endtask

  // halt, lock loss, discarded sample, ring reset and core reset in mid-traffic
  task automatic test_dfe_resets();
    int delays[4] = '{200, 400, 700, 1000};
    logic [31:0] preset[4] = '{32'h0000_1800, 32'h0000_f000, 32'h0000_0c00, 32'h0000_f800};
    longint accept_from;
    int taps[4];
    dfe_start(delays, ENABLE | DFE_ADAPT);
    wait_samples(300);

    // Halt with train cleared in the same write. The samples whose passes started before the halt
    // still have an estimate and adapt, then the taps are frozen while the history shifts on.
    write_register(pair_address(0, CONTROL), ENABLE | TRAIN | DFE_ADAPT);
    wait_samples(8);
    write_register(pair_address(0, CONTROL), DFE_ADAPT);
    wait_config_settled();
    check_register(dfe_address(0, 0));
    write_register(dfe_address(0, 0), 32'h0000_0100, BUSY);
    wait_samples(48);
    write_register(pair_address(0, CONTROL), 32'h0);
    wait_config_settled();
    for (int j = 0; j < 4; j++) check_register(dfe_address(0, j));
    write_register(pair_address(0, CONTROL), ENABLE | DFE_ADAPT);

    // Lock loss, then a sample discarded 4 cycles after another. The sample before the stray one
    // keeps its DFE update, which the tap reads that follow see.
    drop_place = (nominal_place + 3) % 16;
    wait_samples(40);
    check_register(STATUS_ADDRESS);
    write_register(STATUS_ADDRESS, 32'h70);
    extra_place = (nominal_place + 3) % 16;
    extra_offset = 4;
    wait_samples(4);
    for (int p = 0; p < 4; p++) read_dfe_taps(p, taps);
    wait_samples(36);
    check_register(STATUS_ADDRESS);
    write_register(STATUS_ADDRESS, 32'h70);

    // large taps, so that the decision history shows in every decision
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE);
    wait_config_settled();
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++) check_register(dfe_address(p, j));
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++) write_register(dfe_address(p, j), preset[(p + j) % 4]);

    // Ring resets keep the taps and the history and end with adaptation off. The last two follow
    // four and five configuration writes after a reset, so the update flag stands at each of its
    // two values when one of them starts.
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE | DFE_ADAPT);
      if (k == 2) write_register(pair_address(0, CONTROL), ENABLE | DFE_ADAPT);
      wait_samples(24);
      assert_ring_reset();
      wait_samples(6);
      release_ring_reset(accept_from);
      wait_config_settled();
      for (int p = 0; p < 4; p++)
        for (int j = 0; j < 4; j++) check_register(dfe_address(p, j));
      compare_active();
    end

    // Core reset with the ADC stopping at the reset edge. Taps written before the samples resume
    // take no part in the first sample, whose feedback is zero, and meet a history of code 0 in the
    // second. On pairs 0 and 1 they add up to a whole level, so feedback in the first sample would
    // move its decision.
    for (int p = 0; p < 4; p++) configure_pair(p, delays[p], 32'h0001_0606, ENABLE | DFE_ADAPT);
    wait_samples(48);
    quiet_from = cycle;
    quiet_to = longint'(1) << 60;
    assert_core_reset();
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE);
    wait_cycles(200);
    release_core_reset();
    wait_core_ready();
    wait_config_settled();
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++) check_register(dfe_address(p, j));
    for (int j = 0; j < 4; j++) begin
      write_register(dfe_address(0, j), 32'h0000_3fff);
      write_register(dfe_address(1, j), 32'h0000_c000);
    end
    for (int p = 2; p < 4; p++)
      for (int j = 0; j < 4; j++) write_register(dfe_address(p, j), preset[(p + j + 1) % 4]);
    quiet_to = cycle + 2;
    wait_samples(64);
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++) check_register(dfe_address(p, j));
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE | DFE_ADAPT);
    wait_samples(100);
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE);
    wait_config_settled();
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++) check_register(dfe_address(p, j));
    compare_active();
  endtask

  // BUSY while adapting, writes at every offset within a sample interval, and accesses in the
  // first cycles after each reset ends
  task automatic test_dfe_access();
    int delays[4] = '{60, 500, 1000, 1400};
    longint accept_from;
    longint c;
    dfe_start(delays, ENABLE | DFE_ADAPT);
    wait_samples(100);

    // Reads are answered while the taps adapt, each against the model at every edge at which it
    // may have been served. Writes are refused, with train set as well.
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 4; j++) check_register(dfe_address(p, j));
      write_register(dfe_address(p, 3 - p), 32'h0000_1111, BUSY);
    end
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE | TRAIN | DFE_ADAPT);
    wait_config_settled();
    for (int p = 0; p < 4; p++) begin
      write_register(dfe_address(p, p), 32'h0000_2222, BUSY);
      check_register(dfe_address(p, p));
    end
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE | DFE_ADAPT);
    wait_samples(40);
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++) check_register(dfe_address(p, j));

    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE);
    wait_config_settled();
    for (int offset = 0; offset < 32; offset++) begin
      int p;
      p = offset % 4;
      write_at_offset(dfe_address(p, (offset / 4) % 4), (offset % 2 == 0) ? 32'h0000_1000 + 32'(offset) : 32'h0000_f000 - 32'(offset), offset);
      if (offset % 8 == 7) wait_samples(2);
    end
    wait_samples(4);
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++) check_register(dfe_address(p, j));

    // dfe_adapt set and cleared on pair 3 while its FFE adapts at ffe_step 0. The FFE takes dfe_adapt
    // with its other bits in the cycle after edge 5, so a copy that lands while f1 to f4 are being
    // updated must not change whether they are held. The writes end from 6 cycles before to 5 after an
    // arrival, which puts their copies among those updates, and the taps are read back.
    write_register(pair_address(3, STEP), 32'h0003_0006);
    write_register(pair_address(3, CONTROL), ENABLE | FFE_ADAPT);
    for (int k = 0; k < 6; k++) begin
      write_at_offset(pair_address(3, CONTROL), ENABLE | FFE_ADAPT | DFE_ADAPT, (26 + 2 * k) % 32);
      write_at_offset(pair_address(3, CONTROL), ENABLE | FFE_ADAPT, (27 + 2 * k) % 32);
      for (int j = 0; j < 4; j++) check_register(dfe_address(3, j));
    end
    write_register(pair_address(3, CONTROL), ENABLE);
    wait_config_settled();
    for (int i = 1; i <= 4; i++) check_register(pair_address(3, FFE0 + i));
    resolve_ffe(3, 8);

    // ring reset with the DFE adapting: a tap write at the first edge that accepts a frame is taken
    for (int p = 0; p < 4; p++) write_register(pair_address(p, CONTROL), ENABLE | DFE_ADAPT);
    wait_samples(16);
    assert_ring_reset();
    wait_cycles(60);
    release_ring_reset(accept_from);
    write_register(dfe_address(1, 0), 32'h0000_2345, OK, accept_from);
    check_register(dfe_address(1, 0));
    compare_active();
    wait_samples(16);

    // Core reset: samples one edge before and at the first edge at which the core acts, and a
    // tap read in the first ring cycle after the reset ends.
    quiet_from = cycle;
    quiet_to = longint'(1) << 60;
    assert_core_reset();
    wait_cycles(60);
    @(negedge clk);
    c = cycle;
    spot_edges.push_back(c + 3);
    spot_edges.push_back(c + 4);
    @(negedge clk);
    #0.5;
    rst_n = 1;
    core_copy_cycle = cycle + 400;
    for (int p = 0; p < 4; p++) release_config[p] = ring_config(p);
    begin
      model_event_t ev;
      ev = new_event(EV_RESET_RELEASE, cycle + 1);
      post(ev);
    end
    @(negedge clk);
    @(negedge ring_clk);
    check_register(dfe_address(2, 1), NOT_READY, ring_cycle + 1);
    wait_core_ready();
    wait_config_settled();
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++) write_register(dfe_address(p, j), (j % 2 == 0) ? 32'h0000_1400 : 32'h0000_ec00);
    quiet_to = cycle + 2;
    wait_samples(48);
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++) check_register(dfe_address(p, j));
    check_register(STATUS_ADDRESS);
    compare_active();
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------
  function automatic void finish_run();
    if (ring_bytes_seen != ring_bytes_expected)
      fail($sformatf("ring output bytes %0d, expected %0d", ring_bytes_seen, ring_bytes_expected));
    for (int p = 0; p < 4; p++)
      if (candidates[p][0].model_faults != 0) fail($sformatf("pair %0d: model used a window outside the history", p));
    $display("run %s: %0d cycles, %0d decisions, %0d STATUS, %0d ACTIVE, %0d coefficient and %0d FFE reads checked, at most %0d model copies per pair",
             test_name, cycle, decision_count, status_checks, active_checks, coefficient_checks, ffe_checks,
             max_candidates);
    foreach (repeats[message])
      if (repeats[message] > 2) $display("ERROR repeated %0d times: %s", repeats[message], message);
    if (FINAL) $display("DFE tap reads checked: %0d", dfe_checks);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  initial begin
    #(3_000_000.0);
    fail("watchdog: the run did not finish within 3 ms of simulated time");
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    symbols = new();
    timing = new();
    signal = new(32'h2468_ace1);
    for (int p = 0; p < 4; p++) begin
      urx_pair_model m;
      m = new(p, symbols);
      candidates[p].push_back(m);
      had_pass[p] = 0;
      for (int j = 0; j < 16; j++) pass_phase_seen[p][j] = 0;
      for (int w = 0; w < 2; w++)
        for (int a = 0; a < 8; a++) alignment_seen[p][w][a] = 0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      record_tx[i] = '0;
      record_tx_valid[i] = 0;
      record_adc_valid[i] = 0;
      record_far_on[i] = 0;
      record_dec_valid[i] = 0;
      record_dec_symbol[i] = '0;
      for (int p = 0; p < 4; p++) begin
        record_adc[i][p] = 0;
        record_far[i][p] = 0;
        record_far_level[i][p] = 0.0;
      end
    end
    for (int i = 0; i < 256; i++) begin
      ring_log[i] = '0;
      ring_core_cycle[i] = 0;
    end
    clear_measurements();
    ring_defaults();
    $display("urx_tb: test %s, clk period %0.3f ns, CANCEL_MULTS %0d", test_name, period_ns, CANCEL_MULTS);

    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "limits": test_limits();
      "phases": test_phases();
      "offsets": test_offsets();
      "registers": test_registers();
`ifdef URX_FINAL
      "dfe_isi": test_dfe_isi();
      "dfe_off": test_dfe_off();
      "dfe_limits": test_dfe_limits();
      "dfe_resets": test_dfe_resets();
      "dfe_access": test_dfe_access();
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(LAG + 40);
    finish_run();
  end

endmodule
