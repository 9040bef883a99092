package are_model;

  // CONSTANTS

  localparam int LANES = 32;
  localparam int LINES = 256;
  localparam logic [31:0] SEED_RESET = 32'h2545F491;
  localparam logic [31:0] ID_VALUE = 32'h4D41_0100;
  localparam int COUNT_MAX = 65535;

  localparam logic [31:0] ADDR_ID = 32'h00;
  localparam logic [31:0] ADDR_SEED = 32'h04;
  localparam logic [31:0] ADDR_UPDATES = 32'h08;
  localparam logic [31:0] ADDR_DRAINS = 32'h0C;
  localparam logic [31:0] ADDR_COMPLETIONS = 32'h10;
  localparam logic [31:0] ADDR_STATUS = 32'h14;

  localparam int LANE_SATURATED = 0;
  localparam int INVALID_INPUT = 1;
  localparam int COUNT_SATURATED = 2;
  localparam int SCALE_SATURATED = 3;

  // TYPES

  typedef struct packed {
    logic         live;
    logic [3:0]   status;
    logic [15:0]  count;
    logic [7:0]   scale;
    logic [511:0] data;
  } line_t;

  typedef struct packed {
    logic [255:0] grad;
    logic [7:0]   scale;
    logic         format;
    logic [7:0]   line;
    logic [22:0]  tag;
    logic [31:0]  w;
  } update_t;

  typedef struct packed {
    logic [15:0] count;
    logic        flag;
    logic [3:0]  events;
    logic [3:0]  status;
  } expect_t;

  typedef struct packed {
    longint unsigned index;
    logic [22:0]     tag;
    logic [15:0]     count;
    logic            flag;
  } completion_t;

  typedef struct packed {
    logic [7:0]      line;
    logic            clear;
    logic [15:0]     min_count;
    logic [6:0]      id;
    longint unsigned lower;
    longint          accept_cycle;
  } drain_t;

  // ARITHMETIC

  // Class methods keep the lane arithmetic out of line, as the simulator would otherwise
  // copy it into every caller.
  class are_math;

    static function logic [31:0] xorshift(logic [31:0] w);
      logic [31:0] x;
      x = w ^ (w << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      return x;
    endfunction

    static function logic [31:0] seed_value(logic [31:0] written);
      return (written == 32'h0) ? SEED_RESET : written;
    endfunction

    static function logic [7:0] lane_random(logic [31:0] w, int lane);
      logic [7:0] mask;
      mask = 8'((37 * (lane / 4)) % 256);
      return w[8 * (lane % 4) +: 8] ^ mask;
    endfunction

    // Decode one FP8 byte. The value is (-1)^sign x mantissa x 2^(exponent - bias).
    static function bit fp8_decode(logic [7:0] g, logic format, output int mantissa,
                                   output int exponent, output bit sign);
      int e;
      int m;
      sign = g[7];
      if (!format) begin
        e = int'(g[6:3]);
        m = int'(g[2:0]);
        if (e == 15 && m == 7) begin
          mantissa = 0;
          exponent = 0;
          return 0;
        end
        mantissa = (e > 0) ? 8 + m : m;
      end else begin
        e = int'(g[6:2]);
        m = int'(g[1:0]);
        if (e == 31) begin
          mantissa = 0;
          exponent = 0;
          return 0;
        end
        mantissa = (e > 0) ? 4 + m : m;
      end
      exponent = (e > 0) ? e : 1;
      return 1;
    endfunction

    // Signed addend of one lane aligned to scale target.
    static function int addend(logic [7:0] g, logic format, int scale, int target,
                               logic [7:0] random, output bit saturated, output bit invalid);
      int mantissa;
      int exponent;
      bit sign;
      int k;
      int d;
      int magnitude;
      saturated = 0;
      invalid = 0;
      if (scale == 255 || !fp8_decode(g, format, mantissa, exponent, sign)) begin
        invalid = 1;
        return 0;
      end
      k = exponent + scale - target - (format ? 11 : 4);
      if (k >= 0) begin
        if (mantissa == 0) begin
          magnitude = 0;
        end else if (k >= 15 || (mantissa << k) > 32767) begin
          magnitude = 32767;
          saturated = 1;
        end else begin
          magnitude = mantissa << k;
        end
      end else begin
        d = -k;
        if (d >= 12) magnitude = 0;
        else magnitude = (((mantissa * 256) >> d) + int'(random)) >> 8;
      end
      return sign ? -magnitude : magnitude;
    endfunction

    static function logic [7:0] empty_scale(logic [7:0] scale, logic format);
      int base;
      base = int'(scale) + (format ? 7 : 0);
      return (base > 254) ? 8'd254 : 8'(base);
    endfunction

    static function line_t apply_update(line_t line, update_t update, output logic [3:0] events);
      line_t next;
      int sums [LANES];
      int value;
      int lane_addend;
      bit overflow;
      bit saturated;
      bit invalid;
      events = 4'b0;
      next = line;
      if (!line.live) begin
        next.data = '0;
        next.count = '0;
        next.status = '0;
        next.scale = empty_scale(update.scale, update.format);
      end

      overflow = 0;
      for (int i = 0; i < LANES; i++) begin
        lane_addend = addend(update.grad[8 * i +: 8], update.format, int'(update.scale),
                             int'(next.scale), lane_random(update.w, i), saturated, invalid);
        if (saturated) events[LANE_SATURATED] = 1;
        if (invalid) events[INVALID_INPUT] = 1;
        sums[i] = int'($signed(next.data[16 * i +: 16])) + lane_addend;
        if (sums[i] > 32767 || sums[i] < -32768) overflow = 1;
      end

      for (int i = 0; i < LANES; i++) begin
        if (!overflow) value = sums[i];
        else if (next.scale < 8'd254) value = sums[i] >>> 1;
        else if (sums[i] > 32767) value = 32767;
        else if (sums[i] < -32768) value = -32768;
        else value = sums[i];
        next.data[16 * i +: 16] = 16'(value);
      end
      if (overflow) begin
        if (next.scale < 8'd254) next.scale = next.scale + 8'd1;
        else events[SCALE_SATURATED] = 1;
      end

      if (next.count == 16'hFFFF) events[COUNT_SATURATED] = 1;
      else next.count = next.count + 16'd1;
      next.status = next.status | events;
      next.live = 1;
      return next;
    endfunction
  endclass

  // LINE HISTORY

  // The updates of a line since its last known clear point, with the states after each of them.
  // A clearing drain whose response has not arrived yet leaves the split point open, so
  // completions of the line are held back until every such drain has answered.
  class line_history;
    longint unsigned base;
    longint unsigned accepted;
    longint unsigned next_completion;
    longint unsigned done;
    int pending_clears;
    update_t updates[$];
    line_t states[$];
    logic [3:0] events[$];
    completion_t deferred[$];
    expect_t settled[longint unsigned];

    function new();
      clear_all();
    endfunction

    function void clear_all();
      base = 0;
      accepted = 0;
      next_completion = 1;
      done = 0;
      pending_clears = 0;
      updates.delete();
      states.delete();
      events.delete();
      deferred.delete();
      settled.delete();
      states.push_back('0);
    endfunction

    // state after the first n updates of the current block
    function line_t state_after(int n);
      logic [3:0] update_events;
      while (states.size() <= n) begin
        states.push_back(are_math::apply_update(states[states.size() - 1],
                                                updates[states.size() - 1], update_events));
        events.push_back(update_events);
      end
      return states[n];
    endfunction

    function expect_t expectation(int n);
      expect_t result;
      line_t state;
      state = state_after(n);
      result.count = state.count;
      result.flag = (state.status != 4'b0);
      result.events = events[n - 1];
      result.status = state.status;
      return result;
    endfunction

    // Close the current block after n updates. Updates of the block whose completions
    // are still to come keep their expectations.
    function void split(int n);
      for (int j = 1; j <= n; j++) begin
        if (base + j >= next_completion) settled[base + j] = expectation(j);
      end
      for (int j = 0; j < n; j++) void'(updates.pop_front());
      states.delete();
      events.delete();
      states.push_back('0);
      base = base + n;
    endfunction
  endclass

  // REFERENCE

  class are_reference;
    line_history lines[LINES];
    logic [31:0] w;
    longint unsigned w_steps;
    logic [31:0] w_log[$];
    longint unsigned w_log_first;
    update_t by_tag[int];
    longint unsigned index_by_tag[int];
    drain_t drains[$];
    int discarded[int];
    int bank_order[4][$];
    longint unsigned updates_accepted;
    longint unsigned drains_accepted;
    longint unsigned completions_sent;
    longint unsigned responses_sent;
    logic [3:0] status_low;
    logic [3:0] status_high;
    logic [3:0] status_low_known;
    string message;

    function new();
      for (int i = 0; i < LINES; i++) lines[i] = new();
      core_reset();
    endfunction

    function void core_reset();
      foreach (by_tag[tag]) discarded[tag] = 1;
      by_tag.delete();
      index_by_tag.delete();
      drains.delete();
      for (int b = 0; b < 4; b++) bank_order[b].delete();
      for (int i = 0; i < LINES; i++) lines[i].clear_all();
      set_seed(SEED_RESET);
      updates_accepted = 0;
      drains_accepted = 0;
      completions_sent = 0;
      responses_sent = 0;
      status_low = 4'b0;
      status_high = 4'b0;
      status_low_known = 4'hF;
    endfunction

    function void set_seed(logic [31:0] value);
      w = are_math::seed_value(value);
      w_log.delete();
      w_log.push_back(w);
      w_log_first = w_steps;
    endfunction

    // true if the SEED value read is a state that W held between the two step counts
    function bit seed_seen(logic [31:0] value, longint unsigned first, longint unsigned last);
      for (longint unsigned step = first; step <= last; step++) begin
        if (step >= w_log_first && step - w_log_first < w_log.size()) begin
          if (w_log[step - w_log_first] == value) return 1;
        end
      end
      return 0;
    endfunction

    function int outstanding_updates();
      return by_tag.num();
    endfunction

    function string outstanding_text();
      string text;
      text = "";
      foreach (by_tag[tag]) text = {text, $sformatf(" tag %h line %0d", tag, by_tag[tag].line)};
      foreach (drains[i]) text = {text, $sformatf(" drain id %0d line %0d", drains[i].id, drains[i].line)};
      return text;
    endfunction

    function int outstanding_drains();
      return drains.size();
    endfunction

    // UPDATES

    function void accept_update(logic [255:0] grad, logic [7:0] scale, logic format,
                                logic [7:0] line, logic [22:0] tag);
      update_t update;
      line_history history;
      w = are_math::xorshift(w);
      w_steps++;
      w_log.push_back(w);
      if (w_log.size() > 4096) begin
        void'(w_log.pop_front());
        w_log_first++;
      end
      update.grad = grad;
      update.scale = scale;
      update.format = format;
      update.line = line;
      update.tag = tag;
      update.w = w;
      history = lines[line];
      history.accepted++;
      history.updates.push_back(update);
      by_tag[int'(tag)] = update;
      index_by_tag[int'(tag)] = history.accepted;
      bank_order[line[1:0]].push_back(int'(tag));
      updates_accepted++;
    endfunction

    function bit fail(string text);
      if (message == "") message = text;
      return 0;
    endfunction

    function bit check_completion(line_history history, completion_t completion, expect_t expected);
      status_low = status_low | (expected.events & status_low_known);
      status_high = status_high | expected.status;
      if (completion.count != expected.count)
        return fail($sformatf("completion tag %0h: count %0d, model %0d", completion.tag,
                              completion.count, expected.count));
      if (completion.flag != expected.flag)
        return fail($sformatf("completion tag %0h: flag %0d, model %0d (status %b)",
                              completion.tag, completion.flag, expected.flag, expected.status));
      return 1;
    endfunction

    function bit settle_completion(line_history history, completion_t completion);
      if (completion.index <= history.base) begin
        if (!history.settled.exists(completion.index))
          return fail($sformatf("completion tag %0h: no expectation kept", completion.tag));
        check_completion(history, completion, history.settled[completion.index]);
        history.settled.delete(completion.index);
        return message == "";
      end
      return check_completion(history, completion,
                              history.expectation(int'(completion.index - history.base)));
    endfunction

    function bit completion(logic [22:0] tag, logic [7:0] line, logic [15:0] count, logic flag);
      update_t update;
      line_history history;
      completion_t record;
      if (!by_tag.exists(int'(tag))) begin
        if (discarded.exists(int'(tag)))
          return fail($sformatf("completion tag %0h of an update discarded by a core reset", tag));
        return fail($sformatf("completion tag %0h is unknown or offered twice", tag));
      end
      update = by_tag[int'(tag)];
      record.index = index_by_tag[int'(tag)];
      record.tag = tag;
      record.count = count;
      record.flag = flag;
      by_tag.delete(int'(tag));
      index_by_tag.delete(int'(tag));
      completions_sent++;
      if (line != update.line)
        return fail($sformatf("completion tag %0h: line %0d, update went to line %0d", tag, line,
                              update.line));
      // updates to one bank issue oldest first, so their completions keep acceptance order
      if (bank_order[update.line[1:0]].size() == 0 || bank_order[update.line[1:0]][0] != int'(tag))
        return fail($sformatf("completion tag %0h of bank %0d left out of acceptance order", tag,
                              update.line[1:0]));
      void'(bank_order[update.line[1:0]].pop_front());
      history = lines[update.line];
      if (record.index != history.next_completion)
        return fail($sformatf("completion tag %0h of line %0d left out of acceptance order", tag,
                              line));
      history.next_completion++;
      history.done = record.index;
      if (history.pending_clears > 0) begin
        history.deferred.push_back(record);
        return 1;
      end
      return settle_completion(history, record);
    endfunction

    // DRAINS

    function void accept_drain(logic [7:0] line, logic clear, logic [15:0] min_count,
                               logic [6:0] id, longint cycle);
      drain_t drain;
      drain.line = line;
      drain.clear = clear;
      drain.min_count = min_count;
      drain.id = id;
      drain.lower = lines[line].done;
      drain.accept_cycle = cycle;
      drains.push_back(drain);
      if (clear) lines[line].pending_clears++;
      drains_accepted++;
    endfunction

    function bit drain_response(logic [511:0] data, logic [7:0] scale, logic [15:0] count,
                                logic [6:0] id, logic complete, output drain_t drain);
      line_history history;
      line_t state;
      int n;
      int first;
      int last;
      bit found;
      if (drains.size() == 0) return fail("drain response with no drain outstanding");
      drain = drains.pop_front();
      responses_sent++;
      history = lines[drain.line];
      if (id != drain.id)
        return fail($sformatf("drain response id %0d, oldest drain has id %0d", id, drain.id));

      last = int'(history.accepted - history.base);
      first = (drain.lower > history.base) ? int'(drain.lower - history.base) : 0;
      if (count < COUNT_MAX) begin
        n = int'(count);
        if (n < first)
          return fail($sformatf("drain id %0d of line %0d: count %0d leaves out a completed update (at least %0d)",
                                id, drain.line, n, first));
        if (n > last)
          return fail($sformatf("drain id %0d of line %0d: count %0d but only %0d updates accepted",
                                id, drain.line, n, last));
      end else begin
        found = 0;
        n = (first > COUNT_MAX) ? first : COUNT_MAX;
        while (!found && n <= last) begin
          state = history.state_after(n);
          if (state.data == data && state.scale == scale) found = 1;
          else n++;
        end
        if (!found)
          return fail($sformatf("drain id %0d of line %0d: saturated count, no state after %0d to %0d updates matches",
                                id, drain.line, first, last));
      end

      state = history.state_after(n);
      if (data != state.data) begin
        for (int i = 0; i < LANES; i++) begin
          if (data[16 * i +: 16] != state.data[16 * i +: 16])
            return fail($sformatf("drain id %0d of line %0d after %0d updates: accumulator %0d is %0d, model %0d",
                                  id, drain.line, n, i, $signed(data[16 * i +: 16]),
                                  $signed(state.data[16 * i +: 16])));
        end
      end
      if (scale != state.scale)
        return fail($sformatf("drain id %0d of line %0d after %0d updates: scale %0d, model %0d", id,
                              drain.line, n, scale, state.scale));
      if (complete != (n >= int'(drain.min_count)))
        return fail($sformatf("drain id %0d of line %0d: complete %0d with count %0d and min_count %0d",
                              id, drain.line, complete, n, drain.min_count));

      if (drain.clear) history.pending_clears--;
      if (drain.clear && complete && n > 0) begin
        for (int i = 0; i < history.deferred.size(); i++) begin
          if (history.deferred[i].index <= history.base + n) begin
            if (!settle_completion(history, history.deferred[i])) return 0;
            history.deferred.delete(i);
            i--;
          end
        end
        history.split(n);
      end
      if (history.pending_clears == 0) begin
        while (history.deferred.size() > 0) begin
          if (!settle_completion(history, history.deferred.pop_front())) return 0;
        end
      end
      return 1;
    endfunction

    // STATUS REGISTER

    // A clear while updates are in flight leaves the cleared bits unknown from below.
    function void status_clear(logic [3:0] bits, bit quiet);
      status_low = status_low & ~bits;
      if (quiet) begin
        status_high = status_high & ~bits;
        status_low_known = status_low_known | bits;
      end else begin
        status_low_known = status_low_known & ~bits;
      end
    endfunction

    function bit status_check(logic [31:0] value);
      if (value[31:4] != 28'h0) return fail($sformatf("STATUS upper bits set: %h", value));
      if ((value[3:0] & status_low) != status_low)
        return fail($sformatf("STATUS %b misses bits %b of completed updates", value[3:0],
                              status_low));
      if ((value[3:0] & ~status_high) != 4'b0)
        return fail($sformatf("STATUS %b has bits beyond %b", value[3:0], status_high));
      return 1;
    endfunction

    function line_t line_state(int line);
      line_history history;
      history = lines[line];
      return history.state_after(int'(history.accepted - history.base));
    endfunction
  endclass

endpackage
