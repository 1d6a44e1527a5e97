// Reference model of the urx receive path, and the bench's signal generator
package urx_model_pkg;

  // Must equal the default of the design's CANCEL_MULTS, since the bench cannot override it.
  localparam int CANCEL_MULTS = 3;
  localparam int TAPS = 30 * CANCEL_MULTS;
  localparam int DELAY_MIN = 48;
  localparam int DELAY_MAX = 1400;
  localparam int PASS_LEAD = 36;
  localparam int MIN_SPACING = 24;
  localparam int SYMBOL_DEPTH = 8192;
  localparam int ECHO_SPAN = 80;

  // revision under test
`ifdef URX_FINAL
  localparam bit FINAL = 1;
`else
  localparam bit FINAL = 0;
`endif
  localparam logic [31:0] REVISION_VALUE = FINAL ? 32'h5552_0002 : 32'h5552_0001;
  localparam logic [31:0] CONTROL_BITS = FINAL ? 32'h0000_001f : 32'h0000_000f;
  localparam logic [31:0] STEP_BITS = FINAL ? 32'h000f_0f0f : 32'h0000_0f0f;
  localparam logic [31:0] STEP_RESET = FINAL ? 32'h0006_0606 : 32'h0000_0606;
  localparam int DFE_TAPS = 4;
  localparam int DFE_FRACTION = 12;
  localparam int DFE_TAP_MAX = 16383;
  localparam int DFE_TAP_MIN = -16384;

  typedef struct packed {
    logic        cancel_enable;
    logic        cancel_adapt;
    logic        ffe_adapt;
    logic        train;
    logic [10:0] delay;
    logic [3:0]  cancel_step;
    logic [3:0]  ffe_step;
    logic        dfe_adapt;
    logic [3:0]  dfe_step;
  } pair_config_t;

  function automatic pair_config_t default_config();
    pair_config_t c;
    c = '0;
    c.delay = 11'(DELAY_MIN);
    c.cancel_step = 4'd6;
    c.ffe_step = 4'd6;
    c.dfe_step = FINAL ? 4'd6 : 4'd0;
    return c;
  endfunction

  // ring register images of one pair
  function automatic pair_config_t config_from_registers(logic [31:0] control, logic [31:0] delay,
                                                          logic [31:0] step);
    pair_config_t c;
    c.cancel_enable = control[0];
    c.cancel_adapt = control[1];
    c.ffe_adapt = control[2];
    c.train = control[3];
    c.delay = delay[10:0];
    c.cancel_step = step[3:0];
    c.ffe_step = step[11:8];
    c.dfe_adapt = FINAL ? control[4] : 1'b0;
    c.dfe_step = FINAL ? step[19:16] : 4'd0;
    return c;
  endfunction

  function automatic logic [31:0] active_image(pair_config_t c);
    logic [31:0] value;
    value = '0;
    value[10:0] = c.delay;
    value[16] = c.cancel_enable;
    value[17] = c.cancel_adapt;
    value[18] = c.ffe_adapt;
    value[19] = c.train;
    value[20] = c.dfe_adapt;
    return value;
  endfunction

  function automatic int clamp_delay(logic [31:0] written);
    int value;
    value = int'(written[15:0]);
    if (value < DELAY_MIN) value = DELAY_MIN;
    if (value > DELAY_MAX) value = DELAY_MAX;
    return value;
  endfunction

  // arithmetic of the plan
  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int level(int code);
    return 2 * code + 1;
  endfunction

  function automatic longint rounded_shift(longint product, int shift);
    return (product + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int slice(int y);
    int d;
    d = y >>> 8;
    if (d < -8) d = -8;
    if (d > 7) d = 7;
    return d;
  endfunction

  // tap m of a set: SRAM bank, word within the set and half word
  function automatic void tap_place(int m, output int bank, output int word, output int half);
    if (CANCEL_MULTS == 4) begin
      word = m / 4;
      bank = (m % 4) / 2;
      half = m % 2;
    end else begin
      word = m / 3;
      bank = (m % 3 == 2) ? 1 : 0;
      half = (m % 3 == 1) ? 1 : 0;
    end
  endfunction

  // symbols as the history stores them, by absolute index 2E and 2E + 1
  class urx_symbols;
    byte code[4][SYMBOL_DEPTH];

    function new();
      foreach (code[p, i]) code[p][i] = 0;
    endfunction

    function void put(int pair, longint index, int value);
      code[pair][int'(index % SYMBOL_DEPTH)] = byte'(value);
    endfunction

    function int get(int pair, longint index);
      return int'(code[pair][int'(index % SYMBOL_DEPTH)]);
    endfunction
  endclass

  typedef struct {
    bit     accepted;
    bit     discarded;
    bit     locked_sample;
    bit     predicted;
    int     place;
    longint n;
    bit     lock_lost;
    bit     pass_start;
    int     pass_place;
    longint pass_n;
    longint pass_arrival;
    int     pass_losses;
    int     losses;
  } timing_event_t;

  // sample timing, shared by all pairs and all candidates
  class urx_timing;
    bit     in_reset;
    longint origin;
    bit     have_previous;
    longint last_accept;
    bit     locked;
    bit     missed;
    int     place;
    longint next_arrival;
    bit     pass_scheduled;
    longint pass_edge;
    int     pass_place;
    longint pass_arrival;
    bit     lock_lost_flag;
    bit     tx_gap_flag;
    bit     overrun_flag;
    longint changed[4];
    int     lock_count;
    int     loss_count;

    function new();
      in_reset = 1;
      origin = 0;
      clear_state(0);
      lock_count = 0;
      loss_count = 0;
    endfunction

    function void clear_state(longint cycle);
      have_previous = 0;
      last_accept = 0;
      locked = 0;
      missed = 0;
      place = 0;
      next_arrival = 0;
      pass_scheduled = 0;
      pass_edge = 0;
      pass_place = 0;
      pass_arrival = 0;
      lock_lost_flag = 0;
      tx_gap_flag = 0;
      overrun_flag = 0;
      foreach (changed[i]) changed[i] = cycle;
    endfunction

    function void reset_assert(longint cycle);
      in_reset = 1;
      clear_state(cycle);
    endfunction

    function void reset_release(longint origin_edge);
      in_reset = 0;
      origin = origin_edge;
    endfunction

    function int interval_after(int p);
      return (p == 15) ? 33 : 32;
    endfunction

    function longint symbol_base(int p, longint arrival);
      return 2 * arrival + ((p >= 8) ? 1 : 0);
    endfunction

    function void schedule(longint cycle);
      next_arrival = cycle + interval_after(place);
      pass_place = (place + 2) % 16;
      pass_arrival = next_arrival + interval_after((place + 1) % 16);
      pass_edge = pass_arrival - PASS_LEAD;
      pass_scheduled = 1;
    endfunction

    function void depart(longint cycle, ref timing_event_t ev);
      locked = 0;
      pass_scheduled = 0;
      ev.lock_lost = 1;
      loss_count++;
      changed[0] = cycle;
      if (!lock_lost_flag) changed[1] = cycle;
      lock_lost_flag = 1;
    endfunction

    function bit running(longint cycle);
      return !in_reset && cycle >= origin;
    endfunction

    function timing_event_t step(longint cycle, bit adc_valid, bit tx_valid);
      timing_event_t ev;
      bit pass_due;
      int losses_before;
      ev = '{default: 0};
      if (!running(cycle)) return ev;

      // A departure at the pass edge itself does not stop the pass.
      pass_due = locked && pass_scheduled && cycle == pass_edge;
      losses_before = loss_count;

      if (!tx_valid) begin
        if (!tx_gap_flag) changed[2] = cycle;
        tx_gap_flag = 1;
      end

      // missing sample
      if (locked && cycle == next_arrival && !adc_valid) begin
        depart(cycle, ev);
        missed = 1;
      end

      if (adc_valid) begin
        if (have_previous && cycle - last_accept < MIN_SPACING) begin
          ev.discarded = 1;
          if (!overrun_flag) changed[3] = cycle;
          overrun_flag = 1;
          if (locked) depart(cycle, ev);
        end else begin
          ev.accepted = 1;
          if (locked) begin
            if (cycle == next_arrival) begin
              place = (place + 1) % 16;
              ev.locked_sample = 1;
              ev.predicted = 1;
              ev.place = place;
              ev.n = symbol_base(place, cycle);
              schedule(cycle);
            end else begin
              depart(cycle, ev);
            end
          end else if (!ev.lock_lost && !missed && have_previous && cycle - last_accept == 33) begin
            locked = 1;
            lock_count++;
            changed[0] = cycle;
            place = 0;
            ev.locked_sample = 1;
            ev.place = 0;
            ev.n = symbol_base(0, cycle);
            schedule(cycle);
          end
          last_accept = cycle;
          have_previous = 1;
          missed = 0;
        end
      end

      // pass for the sample two places ahead
      if (pass_due) begin
        ev.pass_start = 1;
        ev.pass_place = pass_place;
        ev.pass_n = symbol_base(pass_place, pass_arrival);
        ev.pass_arrival = pass_arrival;
        ev.pass_losses = losses_before;
        pass_scheduled = 0;
      end
      ev.losses = loss_count;
      return ev;
    endfunction

    function logic [31:0] status_image();
      logic [31:0] value;
      value = '0;
      value[0] = locked;
      value[4] = lock_lost_flag;
      value[5] = tx_gap_flag;
      value[6] = overrun_flag;
      return value;
    endfunction

    // bits whose value has not changed since the given cycle
    function logic [31:0] status_stable_mask(longint since);
      logic [31:0] mask;
      mask = '0;
      mask[0] = changed[0] < since;
      mask[4] = changed[1] < since;
      mask[5] = changed[2] < since;
      mask[6] = changed[3] < since;
      return mask;
    endfunction

    function void clear_flags(logic [31:0] written, longint cycle);
      if (written[4] && lock_lost_flag) begin
        lock_lost_flag = 0;
        changed[1] = cycle;
      end
      if (written[5] && tx_gap_flag) begin
        tx_gap_flag = 0;
        changed[2] = cycle;
      end
      if (written[6] && overrun_flag) begin
        overrun_flag = 0;
        changed[3] = cycle;
      end
    endfunction
  endclass

  typedef struct {
    int           set;
    longint       n;
    longint       arrival;
    pair_config_t settings;
    bit           update;
    int           error;
    bit           has_estimate;
    int           estimate;
    int           losses;
  } pass_t;

  // An optional change lands within its window or never.
  typedef struct {
    pair_config_t settings;
    longint       first;
    longint       last;
    bit           optional;
  } pending_config_t;

  typedef struct {
    int     index;
    int     value;
    longint first;
    longint last;
  } pending_tap_t;

  // a DFE tap read, served at an unknown edge up to last
  typedef struct {
    int     index;
    int     value;
    longint last;
    bit     matched;
  } tap_watch_t;

  // One pair's core state. The bench keeps several copies of it where the crossings leave the
  // cycle of a change open, and drops the copies that disagree with the design.
  class urx_pair_model;
    int              pair;
    urx_symbols      symbols;
    pair_config_t    settings;
    logic [31:0]     coef[2][256];
    bit              err_valid[8];
    int              err_value[8];
    int              err_delay[8];
    int              ffe[8];
    int              residual[8];
    int              dfe[DFE_TAPS];
    int              dfe_history[DFE_TAPS];
    tap_watch_t      watches[$];
    longint          feedback;
    int              dfe_clipped_high;
    int              dfe_clipped_low;
    int              coef_clipped_low;
    int              coef_near_low;
    int              window_margins[$];
    bit              in_reset;
    longint          origin;
    bit              clearing;
    longint          clear_first;
    longint          clear_last;
    pending_config_t pending_config[$];
    pending_tap_t    pending_tap[$];
    pass_t           passes[$];
    bit              decision_due;
    longint          decision_edge;
    int              decision;
    int              base_decision;
    int              last_decision;
    string           label;

    // last sample
    longint          last_edge;
    int              last_x;
    int              last_estimate;
    bit              last_has_estimate;
    int              last_r;
    int              last_y;
    int              last_e;
    longint          last_base;
    int              model_faults;

    function new(int pair_index, urx_symbols store);
      pair = pair_index;
      symbols = store;
      label = "";
      model_faults = 0;
      dfe_clipped_high = 0;
      dfe_clipped_low = 0;
      coef_clipped_low = 0;
      coef_near_low = 0;
      foreach (coef[b, w]) coef[b][w] = '0;
      in_reset = 1;
      origin = 0;
      clear_core();
      last_decision = 0;
    endfunction

    function void clear_core();
      settings = default_config();
      foreach (err_valid[i]) begin
        err_valid[i] = 0;
        err_value[i] = 0;
        err_delay[i] = 0;
      end
      foreach (ffe[i]) ffe[i] = 0;
      ffe[0] = 16'h4000;
      foreach (residual[i]) residual[i] = 0;
      foreach (dfe[j]) begin
        dfe[j] = 0;
        dfe_history[j] = 0;
      end
      feedback = 0;
      watches.delete();
      clearing = 0;
      clear_first = 0;
      clear_last = 0;
      pending_config.delete();
      pending_tap.delete();
      passes.delete();
      decision_due = 0;
      decision_edge = 0;
      decision = 0;
      base_decision = 0;
      last_edge = 0;
      last_x = 0;
      last_estimate = 0;
      last_has_estimate = 0;
      last_r = 0;
      last_y = 0;
      last_e = 0;
      last_base = 0;
    endfunction

    function urx_pair_model copy();
      urx_pair_model c;
      c = new(pair, symbols);
      c.settings = settings;
      c.coef = coef;
      c.err_valid = err_valid;
      c.err_value = err_value;
      c.err_delay = err_delay;
      c.ffe = ffe;
      c.residual = residual;
      c.dfe = dfe;
      c.dfe_history = dfe_history;
      c.watches = watches;
      c.feedback = feedback;
      c.dfe_clipped_high = dfe_clipped_high;
      c.dfe_clipped_low = dfe_clipped_low;
      c.coef_clipped_low = coef_clipped_low;
      c.coef_near_low = coef_near_low;
      c.window_margins = window_margins;
      c.in_reset = in_reset;
      c.origin = origin;
      c.clearing = clearing;
      c.clear_first = clear_first;
      c.clear_last = clear_last;
      c.pending_config = pending_config;
      c.pending_tap = pending_tap;
      c.passes = passes;
      c.decision_due = decision_due;
      c.decision_edge = decision_edge;
      c.decision = decision;
      c.base_decision = base_decision;
      c.last_decision = last_decision;
      c.label = label;
      c.last_edge = last_edge;
      c.last_x = last_x;
      c.last_estimate = last_estimate;
      c.last_has_estimate = last_has_estimate;
      c.last_r = last_r;
      c.last_y = last_y;
      c.last_e = last_e;
      c.last_base = last_base;
      c.model_faults = model_faults;
      return c;
    endfunction

    // core reset
    function void reset_assert();
      in_reset = 1;
      clear_core();
      last_decision = 0;
    endfunction

    // The clear ends somewhere in [clear_from, clear_to], and the configuration copy from the ring
    // arrives somewhere in [copy_from, copy_to].
    function void reset_release(longint origin_edge, longint clear_from, longint clear_to,
                                pair_config_t ring_config, longint copy_from, longint copy_to);
      pending_config_t change;
      in_reset = 0;
      origin = origin_edge;
      foreach (coef[b, w]) coef[b][w] = '0;
      clearing = 1;
      clear_first = clear_from;
      clear_last = clear_to;
      if (ring_config != settings) begin
        change.settings = ring_config;
        change.first = copy_from;
        change.last = copy_to;
        change.optional = 0;
        pending_config.push_back(change);
      end
    endfunction

    function void post_config(pair_config_t next, longint first, longint last, bit optional = 0);
      pending_config_t change;
      pair_config_t latest;
      latest = (pending_config.size() > 0) ? pending_config[$].settings : settings;
      if (next == latest) return;
      change.settings = next;
      change.first = first;
      change.last = last;
      change.optional = optional;
      pending_config.push_back(change);
    endfunction

    function void post_tap(int index, int value, longint first, longint last);
      pending_tap_t write;
      write.index = index;
      write.value = value;
      write.first = first;
      write.last = last;
      pending_tap.push_back(write);
    endfunction

    // Indices 0 to 7 are FFE taps, 8 to 11 the DFE taps b1 to b4. A DFE tap write is saturated to
    // the tap's range and clears the accumulator's fraction bits.
    function void apply_tap(pending_tap_t write);
      if (write.index >= 8) dfe[write.index - 8] = int'(saturate(write.value, 15)) <<< DFE_FRACTION;
      else ffe[write.index] = write.value;
    endfunction

    function int dfe_tap(int j);
      return dfe[j] >>> DFE_FRACTION;
    endfunction

    // a DFE tap as a read sees it, with every write posted earlier already served
    function int dfe_read(int j);
      int value;
      value = dfe_tap(j);
      foreach (pending_tap[i])
        if (pending_tap[i].index == 8 + j) value = int'(saturate(pending_tap[i].value, 15));
      return value;
    endfunction

    // A read that may be served at any edge from now to last matches if the tap had the read
    // value at one of them. The tap changes only at sample events and by writes.
    function void watch_tap(int j, int value, longint last);
      tap_watch_t w;
      w.index = j;
      w.value = value;
      w.last = last;
      w.matched = dfe_read(j) == value;
      watches.push_back(w);
    endfunction

    function void observe_taps();
      foreach (watches[i])
        if (dfe_read(watches[i].index) == watches[i].value) watches[i].matched = 1;
    endfunction

    // 0 when a read that is due found no matching value
    function bit watches_hold(longint cycle);
      tap_watch_t open[$];
      bit ok;
      ok = 1;
      foreach (watches[i]) begin
        if (watches[i].last > cycle) open.push_back(watches[i]);
        else if (!watches[i].matched) ok = 0;
      end
      watches = open;
      return ok;
    endfunction

    function bit settled();
      return pending_config.size() == 0 && pending_tap.size() == 0 && !clearing;
    endfunction

    // taps
    function int tap(int set, int m);
      int bank;
      int word;
      int half;
      logic [31:0] value;
      tap_place(m, bank, word, half);
      value = coef[bank][30 * set + word];
      return half ? int'($signed(value[31:16])) : int'($signed(value[15:0]));
    endfunction

    function void set_tap(int set, int m, int value);
      int bank;
      int word;
      int half;
      tap_place(m, bank, word, half);
      if (half) coef[bank][30 * set + word][31:16] = 16'(value);
      else coef[bank][30 * set + word][15:0] = 16'(value);
    endfunction

    function bit history_holds(longint first_symbol);
      return first_symbol >= 2 * origin;
    endfunction

    function void finish_pass(ref pass_t p);
      longint base;
      longint acc;
      int u;
      base = p.n - longint'(p.settings.delay) - (TAPS - 1);
      acc = 0;
      for (int m = 0; m < TAPS; m++) acc += longint'(tap(p.set, m)) * level(symbols.get(pair, base + m));
      p.estimate = int'(saturate(acc >>> 7, 14));
      p.has_estimate = history_holds(base);
      if (base - 2 * origin >= -16 && base - 2 * origin < 16) window_margins.push_back(int'(base - 2 * origin));
      if (p.update) begin
        if (!history_holds(base - 513)) model_faults++;
        u = int'(p.settings.cancel_step) + 4;
        for (int m = 0; m < TAPS; m++) begin
          longint product;
          longint sum;
          product = longint'(p.error) * level(symbols.get(pair, base - 513 + m));
          sum = tap(p.set, m) + rounded_shift(product, u);
          if (sum < -32768) coef_clipped_low++;
          else if (sum < -32752) coef_near_low++;
          set_tap(p.set, m, int'(saturate(sum, 16)));
        end
      end
    endfunction

    // one clock cycle; x is the pair's ADC sample when one is accepted
    function void step(longint cycle, timing_event_t ev, int x);
      pass_t done;
      bit have_done;
      if (in_reset || cycle < origin) return;

      have_done = 0;
      while (passes.size() > 0 && passes[0].arrival <= cycle) begin
        pass_t p;
        p = passes.pop_front();
        finish_pass(p);
        if (p.arrival == cycle) begin
          done = p;
          have_done = 1;
        end
      end

      // a pass that starts at the edge of a departure takes the errors from before it
      if (ev.pass_start && settings.cancel_enable && !clearing) begin
        pass_t p;
        p = '{default: 0};
        p.set = ev.pass_place % 8;
        p.n = ev.pass_n;
        p.arrival = ev.pass_arrival;
        p.settings = settings;
        p.update = settings.cancel_adapt && err_valid[p.set] && err_delay[p.set] == int'(settings.delay);
        p.error = err_value[p.set];
        p.losses = ev.pass_losses;
        passes.push_back(p);
      end

      if (ev.lock_lost) foreach (err_valid[i]) err_valid[i] = 0;

      // any lock loss since the pass started voids its estimate, even after a new lock
      if (ev.accepted) sample(cycle, ev, x, have_done && ev.predicted && done.losses == ev.losses, done);
    endfunction

    function void sample(longint cycle, timing_event_t ev, int x, bit have_pass, pass_t p);
      bit has_estimate;
      int estimate;
      longint acc;
      int r;
      int y;
      int d;
      int e;
      has_estimate = have_pass && p.has_estimate;
      estimate = has_estimate ? p.estimate : 0;

      r = int'(saturate(4 * x - estimate, 13));
      acc = longint'(ffe[0]) * r;
      for (int i = 1; i < 8; i++) acc += longint'(ffe[i]) * residual[i - 1];
      base_decision = slice(int'(saturate(acc >>> 14, 16)));
      acc -= 64 * feedback;
      y = int'(saturate(acc >>> 14, 16));
      d = slice(y);
      e = int'(saturate(y - 128 * level(d), 13));

      decision_due = 1;
      decision_edge = cycle + 7;
      decision = d;

      // error for the set's next pass
      if (ev.locked_sample) begin
        int set;
        set = ev.place % 8;
        if (has_estimate) begin
          err_value[set] = p.settings.train ? r : e;
          err_valid[set] = 1;
          err_delay[set] = int'(p.settings.delay);
        end else begin
          err_valid[set] = 0;
        end
      end

      // FFE adaptation
      if (settings.ffe_adapt && !settings.train) begin
        int s;
        s = int'(settings.ffe_step) + 10;
        for (int i = 0; i < 8; i++) begin
          int past;
          past = (i == 0) ? r : residual[i - 1];
          // the final revision holds f1 to f4 while the DFE adapts
          if (!(FINAL && settings.dfe_adapt && i >= 1 && i <= 4))
            ffe[i] = int'(saturate(ffe[i] - rounded_shift(longint'(e) * past, s), 16));
        end
      end
      for (int i = 7; i > 0; i--) residual[i] = residual[i - 1];
      residual[0] = r;

      // Decision feedback, adapted only on samples that had an estimate. The update of sample k
      // is written after its edge 0, so the feedback of sample k + 1 uses the taps from before it.
      if (FINAL) begin
        int held_taps[DFE_TAPS];
        for (int j = 0; j < DFE_TAPS; j++) held_taps[j] = dfe_tap(j);
        if (settings.dfe_adapt && !settings.train && has_estimate) begin
          int t;
          t = int'(settings.dfe_step) + 4;
          for (int j = 0; j < DFE_TAPS; j++) begin
            longint sum;
            sum = dfe[j] + rounded_shift((longint'(e) * level(dfe_history[j])) <<< DFE_FRACTION, t);
            if (sum > (longint'(DFE_TAP_MAX + 1) <<< DFE_FRACTION) - 1) dfe_clipped_high++;
            if (sum < longint'(DFE_TAP_MIN) <<< DFE_FRACTION) dfe_clipped_low++;
            dfe[j] = int'(saturate(sum, 15 + DFE_FRACTION));
          end
        end
        for (int j = DFE_TAPS - 1; j > 0; j--) dfe_history[j] = dfe_history[j - 1];
        dfe_history[0] = d;
        feedback = 0;
        for (int j = 0; j < DFE_TAPS; j++) feedback += longint'(held_taps[j]) * level(dfe_history[j]);
      end

      last_edge = cycle;
      last_x = x;
      last_estimate = estimate;
      last_has_estimate = has_estimate;
      last_r = r;
      last_y = y;
      last_e = e;
      last_base = have_pass ? p.n - longint'(p.settings.delay) - (TAPS - 1) : -1;
    endfunction

    // fingerprint of the whole state, to merge copies that became equal
    function longint unsigned fingerprint();
      longint unsigned h;
      h = 64'hcbf29ce484222325;
      h = (h ^ longint'(settings)) * 64'h100000001b3;
      foreach (coef[b, w]) h = (h ^ longint'(coef[b][w])) * 64'h100000001b3;
      for (int i = 0; i < 8; i++) begin
        h = (h ^ longint'({err_valid[i], err_value[i]})) * 64'h100000001b3;
        h = (h ^ longint'(err_delay[i])) * 64'h100000001b3;
        h = (h ^ longint'({ffe[i], residual[i]})) * 64'h100000001b3;
      end
      for (int j = 0; j < DFE_TAPS; j++) h = (h ^ longint'({dfe[j], dfe_history[j]})) * 64'h100000001b3;
      h = (h ^ feedback) * 64'h100000001b3;
      h = (h ^ longint'({clearing, decision_due, 16'(decision), 16'(last_decision)})) * 64'h100000001b3;
      h = (h ^ longint'(pending_config.size() * 256 + pending_tap.size() * 16 + passes.size())) * 64'h100000001b3;
      foreach (passes[i]) h = (h ^ longint'({passes[i].update, passes[i].error, passes[i].settings})) * 64'h100000001b3;
      return h;
    endfunction

    function bit same(urx_pair_model o);
      if (settings != o.settings || clearing != o.clearing) return 0;
      if (coef != o.coef) return 0;
      if (err_valid != o.err_valid || err_value != o.err_value || err_delay != o.err_delay) return 0;
      if (ffe != o.ffe || residual != o.residual) return 0;
      if (dfe != o.dfe || dfe_history != o.dfe_history || feedback != o.feedback) return 0;
      if (watches.size() != o.watches.size()) return 0;
      foreach (watches[i])
        if (watches[i] != o.watches[i]) return 0;
      if (decision_due != o.decision_due || decision != o.decision || decision_edge != o.decision_edge) return 0;
      if (base_decision != o.base_decision) return 0;
      if (last_decision != o.last_decision) return 0;
      if (pending_config.size() != o.pending_config.size() || pending_tap.size() != o.pending_tap.size()) return 0;
      foreach (pending_config[i])
        if (pending_config[i] != o.pending_config[i]) return 0;
      foreach (pending_tap[i])
        if (pending_tap[i] != o.pending_tap[i]) return 0;
      if (passes.size() != o.passes.size()) return 0;
      foreach (passes[i])
        if (passes[i] != o.passes[i]) return 0;
      if (clearing && (clear_first != o.clear_first || clear_last != o.clear_last)) return 0;
      return 1;
    endfunction
  endclass

  // Copies for every order in which pending changes can fall among the events of this cycle. A change
  // posted for [first, last] has taken effect at an event on cycle E if E >= last, may have if
  // first <= E < last, and has not if E < first.
  function automatic void expand(ref urx_pair_model list[$], input longint cycle, input timing_event_t ev);
    urx_pair_model work[$];
    urx_pair_model result[$];
    bit config_event;
    bit sample_event;
    bit pass_event;
    config_event = ev.pass_start || ev.accepted;
    sample_event = ev.accepted;
    pass_event = ev.pass_start;
    if (!config_event) return;
    work = list;
    while (work.size() > 0) begin
      urx_pair_model m;
      bit split;
      m = work.pop_front();
      split = 0;
      if (!m.in_reset && m.pending_config.size() > 0 && cycle >= m.pending_config[0].first) begin
        if (cycle >= m.pending_config[0].last) begin
          if (m.pending_config[0].optional) begin
            urx_pair_model other;
            other = m.copy();
            void'(other.pending_config.pop_front());
            work.push_back(other);
          end
          m.settings = m.pending_config.pop_front().settings;
        end else begin
          urx_pair_model other;
          other = m.copy();
          other.settings = other.pending_config.pop_front().settings;
          work.push_back(other);
          m.pending_config[0].first = cycle + 1;
        end
        split = 1;
      end else if (!m.in_reset && sample_event && m.pending_tap.size() > 0 && cycle >= m.pending_tap[0].first) begin
        if (cycle >= m.pending_tap[0].last) begin
          pending_tap_t t;
          t = m.pending_tap.pop_front();
          m.apply_tap(t);
        end else begin
          urx_pair_model other;
          pending_tap_t t;
          other = m.copy();
          t = other.pending_tap.pop_front();
          other.apply_tap(t);
          work.push_back(other);
          m.pending_tap[0].first = cycle + 1;
        end
        split = 1;
      end else if (!m.in_reset && pass_event && m.clearing && cycle >= m.clear_first) begin
        if (cycle >= m.clear_last) begin
          m.clearing = 0;
        end else begin
          urx_pair_model other;
          other = m.copy();
          other.clearing = 0;
          work.push_back(other);
          m.clear_first = cycle + 1;
        end
        split = 1;
      end
      if (split) work.push_front(m);
      else result.push_back(m);
    end
    list = result;
  endfunction

  // drop copies that have become equal
  function automatic void merge(ref urx_pair_model list[$]);
    urx_pair_model kept[$];
    longint unsigned prints[$];
    if (list.size() < 2) return;
    foreach (list[i]) begin
      longint unsigned f;
      bit duplicate;
      f = list[i].fingerprint();
      duplicate = 0;
      foreach (kept[j])
        if (prints[j] == f && kept[j].same(list[i])) duplicate = 1;
      if (!duplicate) begin
        kept.push_back(list[i]);
        prints.push_back(f);
      end
    end
    list = kept;
  endfunction

  // Transmit symbols, echo channel, far-end signal and noise for the four pairs
  class urx_signal;
    int unsigned state;
    real         echo[4][8][ECHO_SPAN];
    int          bulk[4];
    byte         line[4][SYMBOL_DEPTH];
    real         far_gain;
    real         far_isi;
    real         noise_rms;
    bit          far_enable;
    int          far_code[4];
    int          far_previous[4];
    int          far_older[4][3];
    real         far_post[4][4];
    int          far_pattern[4];
    real         echo_scale[4];
    real         last_far[4];

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
      foreach (line[p, i]) line[p][i] = 0;
      foreach (echo[p, f, i]) echo[p][f][i] = 0.0;
      foreach (bulk[p]) begin
        bulk[p] = 100;
        far_code[p] = 0;
        far_previous[p] = 0;
        far_pattern[p] = 0;
        foreach (far_older[p][j]) far_older[p][j] = 0;
        foreach (far_post[p][j]) far_post[p][j] = 0.0;
        echo_scale[p] = 1.0;
        last_far[p] = 0.0;
      end
      far_gain = 17.0;
      far_isi = 0.02;
      noise_rms = 0.5;
      far_enable = 0;
    endfunction

    function int unsigned random32();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function real uniform();
      return real'(random32() >> 8) / 16777216.0;
    endfunction

    function real gaussian();
      return (uniform() + uniform() + uniform() + uniform() - 2.0) * 1.7320508;
    endfunction

    // hybrid leakage pulse, a slow tail and one reflection
    function real response(int pair, real t);
      real pulse;
      real tail;
      real reflection;
      real window;
      real r0;
      r0 = 28.0 + 7.0 * pair;
      if (t < 0.0 || t >= ECHO_SPAN - 1) return 0.0;
      pulse = (t / 1.6) * (t / 1.6) * $exp(-t / 1.6);
      tail = -0.12 * $exp(-t / 22.0) * (1.0 - $exp(-t / 3.0));
      reflection = (t > r0) ? 0.18 * ((t - r0) / 1.2) * $exp(1.0 - (t - r0) / 1.2) : 0.0;
      window = (t > ECHO_SPAN - 12) ? (ECHO_SPAN - 1 - t) / 11.0 : 1.0;
      return (pulse + tail + reflection) * window;
    endfunction

    // sum of |h| is amplitude ADC codes per level unit
    function void build_echo(int pair, int bulk_delay, real amplitude);
      real total;
      bulk[pair] = bulk_delay;
      total = 0.0;
      for (int i = 0; i < ECHO_SPAN; i++) begin
        real v;
        v = response(pair, real'(i));
        total += (v < 0.0) ? -v : v;
      end
      for (int f = 0; f < 8; f++)
        for (int i = 0; i < ECHO_SPAN; i++) echo[pair][f][i] = response(pair, real'(i) + f / 8.0) * amplitude / total;
    endfunction

    // two transmit codes of every pair for one cycle, packed as on tx_sym
    function logic [31:0] transmit(longint cycle);
      logic [31:0] word;
      word = random32();
      for (int p = 0; p < 4; p++) begin
        line[p][int'((2 * cycle) % SYMBOL_DEPTH)] = byte'(level(int'($signed(word[8 * p +: 4]))));
        line[p][int'((2 * cycle + 1) % SYMBOL_DEPTH)] = byte'(level(int'($signed(word[8 * p + 4 +: 4]))));
      end
      return word;
    endfunction

    // far-end codes: 0 random, 1 always code 7, 2 codes 7 and -8 in turn
    function void next_far_symbols();
      for (int p = 0; p < 4; p++) begin
        far_older[p][2] = far_older[p][1];
        far_older[p][1] = far_older[p][0];
        far_older[p][0] = far_previous[p];
        far_previous[p] = far_code[p];
        far_code[p] = int'(random32() % 16) - 8;
        if (far_pattern[p] == 1) far_code[p] = 7;
        if (far_pattern[p] == 2) far_code[p] = (far_previous[p] == 7) ? -8 : 7;
      end
    endfunction

    // postcursors h1 to h4 of the far-end channel, in units of the main cursor
    function real far_tail(int pair);
      real total;
      total = far_post[pair][0] * level(far_previous[pair]);
      for (int j = 1; j < 4; j++) total += far_post[pair][j] * level(far_older[pair][j - 1]);
      return total;
    endfunction

    function real echo_value(int pair, longint n, int phase);
      real total;
      total = 0.0;
      for (int i = 0; i < ECHO_SPAN; i++) begin
        longint index;
        index = n - bulk[pair] - i;
        if (index >= 0) total += echo[pair][phase][i] * line[pair][int'(index % SYMBOL_DEPTH)];
      end
      return total * echo_scale[pair];
    endfunction

    // ADC code of one pair for the sample whose symbol base is n and whose phase is 0 to 7
    function int adc(int pair, longint n, int phase);
      real value;
      int code;
      value = echo_value(pair, n, phase) + noise_rms * gaussian();
      last_far[pair] = 0.0;
      if (far_enable)
        last_far[pair] = far_gain * (level(far_code[pair]) + far_isi * level(far_previous[pair]) + far_tail(pair));
      value += last_far[pair];
      code = int'($floor(value + 0.5));
      if (code > 511) code = 511;
      if (code < -512) code = -512;
      return code;
    endfunction
  endclass

endpackage
