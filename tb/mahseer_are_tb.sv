`timescale 1ns/1ps

module mahseer_are_tb;
  import are_model::*;

  // CLOCKS

  real clk_period = 1.176;
  real cfg_period = 5.0;
  real cfg_stretch = 0.0;
  real clk_rise = 0.0;
  real cfg_rise = 0.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
      if (clk) clk_rise = $realtime;
    end
  end

  // A stretch of the low phase moves cfg_clk against clk by that much.
  initial begin
    #(0.37);
    forever begin
      #(cfg_period / 2.0);
      cfg_clk = ~cfg_clk;
      if (cfg_clk) cfg_rise = $realtime;
      if (!cfg_clk && cfg_stretch > 0.0) begin
        #(cfg_stretch);
        cfg_stretch = 0.0;
      end
    end
  end

  // DUT

  logic         rst_n;
  logic         cfg_rst_n;
  logic         rx_upd_valid;
  logic         rx_upd_ready;
  logic [255:0] rx_upd_grad;
  logic [7:0]   rx_upd_scale;
  logic [7:0]   rx_upd_line;
  logic         rx_upd_format;
  logic [22:0]  rx_upd_tag;
  logic         rx_cpl_valid;
  logic         rx_cpl_ready;
  logic [22:0]  rx_cpl_tag;
  logic [7:0]   rx_cpl_line;
  logic [15:0]  rx_cpl_count;
  logic         rx_cpl_flag;
  logic         drn_req_valid;
  logic         drn_req_ready;
  logic [7:0]   drn_req_line;
  logic         drn_req_clear;
  logic [15:0]  drn_req_min_count;
  logic [6:0]   drn_req_id;
  logic         drn_rsp_valid;
  logic         drn_rsp_ready;
  logic [511:0] drn_rsp_data;
  logic [7:0]   drn_rsp_scale;
  logic [15:0]  drn_rsp_count;
  logic [6:0]   drn_rsp_id;
  logic         drn_rsp_complete;
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_write;
  logic [31:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  mahseer_are dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .rx_upd_valid      (rx_upd_valid),
    .rx_upd_ready      (rx_upd_ready),
    .rx_upd_grad       (rx_upd_grad),
    .rx_upd_scale      (rx_upd_scale),
    .rx_upd_line       (rx_upd_line),
    .rx_upd_format     (rx_upd_format),
    .rx_upd_tag        (rx_upd_tag),
    .rx_cpl_valid      (rx_cpl_valid),
    .rx_cpl_ready      (rx_cpl_ready),
    .rx_cpl_tag        (rx_cpl_tag),
    .rx_cpl_line       (rx_cpl_line),
    .rx_cpl_count      (rx_cpl_count),
    .rx_cpl_flag       (rx_cpl_flag),
    .drn_req_valid     (drn_req_valid),
    .drn_req_ready     (drn_req_ready),
    .drn_req_line      (drn_req_line),
    .drn_req_clear     (drn_req_clear),
    .drn_req_min_count (drn_req_min_count),
    .drn_req_id        (drn_req_id),
    .drn_rsp_valid     (drn_rsp_valid),
    .drn_rsp_ready     (drn_rsp_ready),
    .drn_rsp_data      (drn_rsp_data),
    .drn_rsp_scale     (drn_rsp_scale),
    .drn_rsp_count     (drn_rsp_count),
    .drn_rsp_id        (drn_rsp_id),
    .drn_rsp_complete  (drn_rsp_complete),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // BENCH STATE

  are_reference model;
  string test_name;
  bit failed = 1'b0;
  bit depth_sweep = 1'b0;
  bit trace = 1'b0;
  longint cycle = 0;

  function void bench_fail(string text);
    if (!failed) $display("BENCH FAIL %0s (clk edge %0d, %0t)", text, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function void check_model(bit ok);
    if (!ok) bench_fail(model.message);
  endfunction

  // RESET TRACKING

  // A reset edge is kept 0.1 ns away from every rising clock edge, to avoid a race with the
  // clocked processes and to keep recovery and removal.
  function automatic bit near_edge();
    if ($realtime - clk_rise < 0.1 || clk_rise + clk_period - $realtime < 0.1) return 1'b1;
    if ($realtime - cfg_rise < 0.1 || cfg_rise + cfg_period - $realtime < 0.1) return 1'b1;
    return 1'b0;
  endfunction

  task automatic off_edges();
    while (near_edge()) #(0.05);
  endtask

  task automatic set_core_reset(logic value);
    off_edges();
    rst_n = value;
  endtask

  task automatic set_cfg_reset(logic value);
    off_edges();
    cfg_rst_n = value;
  endtask

  int  reset_edges = 0;
  int  release_edges = 1000;
  bit  update_ready_seen = 1'b1;
  bit  drain_ready_seen = 1'b1;
  int  core_resets = 0;
  real core_reset_fall = -1.0e9;
  real core_reset_rise = -1.0e9;
  real cfg_reset_fall = -1.0e9;
  real cfg_reset_rise = -1.0e9;
  int  cfg_reset_edges = 0;
  int  cfg_resets = 0;

  always @(negedge rst_n) begin
    model.core_reset();
    core_resets++;
    core_reset_fall = $realtime;
    reset_edges = 0;
  end

  always @(posedge rst_n) begin
    core_reset_rise = $realtime;
    release_edges = 0;
    update_ready_seen = 1'b0;
    drain_ready_seen = 1'b0;
  end

  always @(negedge cfg_rst_n) begin
    cfg_resets++;
    cfg_reset_fall = $realtime;
    cfg_reset_edges = 0;
  end

  always @(posedge cfg_rst_n) cfg_reset_rise = $realtime;

  function bit reset_near(real since, real margin);
    if (!rst_n || !cfg_rst_n) return 1'b1;
    if (core_reset_rise > since - margin || cfg_reset_rise > since - margin) return 1'b1;
    return 1'b0;
  endfunction

  // MONITOR

  bit     latency_armed = 1'b0;
  logic [22:0] latency_tag = '0;
  longint latency_start = 0;
  longint completion_latency_max = 0;
  int     latency_samples = 0;
  bit     drain_armed = 1'b0;
  longint drain_start = 0;
  longint drain_latency_max = 0;
  int     drain_samples = 0;
  longint updates_taken = 0;
  longint drains_taken = 0;
  longint responses_taken = 0;
  longint completions_taken = 0;
  logic   previous_cpl_hold = 1'b0;
  logic [47:0] previous_cpl = '0;
  logic   previous_rsp_hold = 1'b0;
  logic [543:0] previous_rsp = '0;
  drain_t answered;
  longint update_accept_edge [int];  // by tag, until the completion is offered
  longint ready_low_edge = 0;
  int     bound_expired [$];

  // Outcomes of a directed trace, kept for the checks at its end.
  typedef struct packed {
    logic [7:0]  line;
    logic [22:0] tag;
    longint      taken;
  } kept_update_t;

  typedef struct packed {
    logic [7:0] line;
    logic       clear;
    logic [6:0] id;
    longint     taken;
  } kept_drain_t;

  bit           outcome_keep = 1'b0;
  kept_update_t kept_updates [$];
  kept_drain_t  kept_drains [$];
  int           kept_cpl_count [int];   // by tag
  longint       kept_cpl_edge [int];
  int           kept_rsp_count [int];   // by id
  bit           kept_rsp_complete [int];
  longint       kept_rsp_edge [int];

  always @(posedge clk) begin
    cycle++;
    if (trace && (!rst_n || release_edges < 12))
      $display("%0d reset edge %0d release %0d: readys %0d %0d valids %0d %0d", cycle, reset_edges,
               release_edges, rx_upd_ready, drn_req_ready, rx_cpl_valid, drn_rsp_valid);
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 5 && (rx_upd_ready || drn_req_ready))
        bench_fail("a ready is high 4 edges after rst_n fell");
      if (reset_edges >= 5 && (rx_cpl_valid || drn_rsp_valid))
        bench_fail("a valid is high 4 edges after rst_n fell");
      previous_cpl_hold = 1'b0;
      previous_rsp_hold = 1'b0;
      latency_armed = 1'b0;
      drain_armed = 1'b0;
      update_accept_edge.delete();
    end else begin
      if (release_edges < 1000) release_edges++;
      if (rx_upd_ready) update_ready_seen = 1'b1;
      if (drn_req_ready) drain_ready_seen = 1'b1;
      if (release_edges == 11 && !(update_ready_seen && drain_ready_seen))
        bench_fail("a ready did not rise within 10 edges of rst_n rising");

      // output handshakes hold until taken
      if (previous_cpl_hold && !(rx_cpl_valid && {rx_cpl_tag, rx_cpl_line, rx_cpl_count,
                                                rx_cpl_flag} == previous_cpl))
        bench_fail("completion withdrawn or changed before its transfer");
      if (previous_rsp_hold && !(drn_rsp_valid && {drn_rsp_data, drn_rsp_scale, drn_rsp_count,
                                                 drn_rsp_id, drn_rsp_complete} == previous_rsp))
        bench_fail("drain response withdrawn or changed before its transfer");
      previous_cpl_hold = rx_cpl_valid && !rx_cpl_ready;
      previous_cpl = {rx_cpl_tag, rx_cpl_line, rx_cpl_count, rx_cpl_flag};
      previous_rsp_hold = drn_rsp_valid && !drn_rsp_ready;
      previous_rsp = {drn_rsp_data, drn_rsp_scale, drn_rsp_count, drn_rsp_id, drn_rsp_complete};

      // Latency bounds, for an update with nothing else in flight and a drain with no other
      // drain waiting, both with the output readys high throughout.
      if (latency_armed && (!rx_cpl_ready || (drn_req_valid && drn_req_ready) ||
                            (rx_upd_valid && rx_upd_ready)))
        latency_armed = 1'b0;
      if (latency_armed && rx_cpl_valid && rx_cpl_tag == latency_tag) begin
        latency_armed = 1'b0;
        latency_samples++;
        if (cycle - latency_start > completion_latency_max)
          completion_latency_max = cycle - latency_start;
        if (cycle - latency_start > 10)
          bench_fail($sformatf("completion offered %0d cycles after its update, above 10",
                               cycle - latency_start));
      end
      // A younger drain waits behind the armed one, so it does not end the measurement.
      if (drain_armed && (!rx_cpl_ready || !drn_rsp_ready))
        drain_armed = 1'b0;
      if (drain_armed && drn_rsp_valid) begin
        drain_armed = 1'b0;
        drain_samples++;
        if (cycle - drain_start > drain_latency_max) drain_latency_max = cycle - drain_start;
        if (cycle - drain_start > 48)
          bench_fail($sformatf("drain response offered %0d cycles after acceptance, above 48",
                               cycle - drain_start));
      end
      if (rx_upd_valid && rx_upd_ready && rx_cpl_ready && !(drn_req_valid && drn_req_ready) &&
          model.outstanding_updates() == 0 && model.outstanding_drains() == 0) begin
        latency_armed = 1'b1;
        latency_tag = rx_upd_tag;
        latency_start = cycle;
      end
      if (drn_req_valid && drn_req_ready && rx_cpl_ready && drn_rsp_ready &&
          model.outstanding_drains() == 0) begin
        drain_armed = 1'b1;
        drain_start = cycle;
      end

      // A drain is taken ahead of a completion at the same edge, so that the
      // completion does not count as one that left before the drain.
      if (trace && drn_req_valid && drn_req_ready)
        $display("%0d drain in line %0d clear %0d min %0d id %0d", cycle, drn_req_line,
                 drn_req_clear, drn_req_min_count, drn_req_id);
      if (trace && rx_upd_valid && rx_upd_ready)
        $display("%0d update in line %0d tag %h scale %0d format %0d", cycle, rx_upd_line,
                 rx_upd_tag, rx_upd_scale, rx_upd_format);
      if (trace && rx_cpl_valid && rx_cpl_ready)
        $display("%0d completion line %0d tag %h count %0d flag %0d", cycle, rx_cpl_line,
                 rx_cpl_tag, rx_cpl_count, rx_cpl_flag);
      if (trace && drn_rsp_valid && drn_rsp_ready)
        $display("%0d response id %0d count %0d scale %0d complete %0d", cycle, drn_rsp_id,
                 drn_rsp_count, drn_rsp_scale, drn_rsp_complete);
      if (drn_req_valid && drn_req_ready) begin
        model.accept_drain(drn_req_line, drn_req_clear, drn_req_min_count, drn_req_id, cycle);
        drains_taken++;
      end
      if (rx_upd_valid && rx_upd_ready) begin
        model.accept_update(rx_upd_grad, rx_upd_scale, rx_upd_format, rx_upd_line, rx_upd_tag);
        updates_taken++;
      end
      if (rx_cpl_valid && rx_cpl_ready) begin
        check_model(model.completion(rx_cpl_tag, rx_cpl_line, rx_cpl_count, rx_cpl_flag));
        completions_taken++;
      end
      if (drn_rsp_valid && drn_rsp_ready) begin
        check_model(model.drain_response(drn_rsp_data, drn_rsp_scale, drn_rsp_count, drn_rsp_id,
                                         drn_rsp_complete, answered));
        responses_taken++;
      end

      // completion bound with both readys high
      if (!rx_cpl_ready || !drn_rsp_ready) ready_low_edge = cycle;
      if (rx_upd_valid && rx_upd_ready) update_accept_edge[int'(rx_upd_tag)] = cycle;
      if (rx_cpl_valid) update_accept_edge.delete(int'(rx_cpl_tag));
      bound_expired.delete();
      foreach (update_accept_edge[tag]) begin
        if (ready_low_edge >= update_accept_edge[tag]) bound_expired.push_back(tag);
        else if (cycle - update_accept_edge[tag] > 64)
          bench_fail($sformatf("completion of tag %h not offered within 64 cycles with both readys high",
                               23'(tag)));
      end
      foreach (bound_expired[i]) update_accept_edge.delete(bound_expired[i]);

      if (outcome_keep) begin
        if (rx_upd_valid && rx_upd_ready)
          kept_updates.push_back('{line: rx_upd_line, tag: rx_upd_tag, taken: cycle});
        if (drn_req_valid && drn_req_ready)
          kept_drains.push_back('{line: drn_req_line, clear: drn_req_clear, id: drn_req_id,
                                  taken: cycle});
        if (rx_cpl_valid && rx_cpl_ready) begin
          kept_cpl_count[int'(rx_cpl_tag)] = int'(rx_cpl_count);
          kept_cpl_edge[int'(rx_cpl_tag)] = cycle;
        end
        if (drn_rsp_valid && drn_rsp_ready) begin
          kept_rsp_count[int'(drn_rsp_id)] = int'(drn_rsp_count);
          kept_rsp_complete[int'(drn_rsp_id)] = drn_rsp_complete;
          kept_rsp_edge[int'(drn_rsp_id)] = cycle;
        end
      end
    end
  end

  // Outputs leave flip-flops, so none may move between two edges, even when an input does.
  logic [3:0] control_early;
  always @(posedge clk) begin
    #(0.3 * clk_period);
    control_early = {rx_upd_ready, drn_req_ready, rx_cpl_valid, drn_rsp_valid};
    #(0.45 * clk_period);
    if (rst_n && core_reset_fall < $realtime - clk_period &&
        control_early != {rx_upd_ready, drn_req_ready, rx_cpl_valid, drn_rsp_valid})
      bench_fail("a valid or ready output changed between clock edges");
  end

  // UPDATE DRIVER

  typedef struct packed {
    logic [255:0] grad;
    logic [7:0]   scale;
    logic         format;
    logic [7:0]   line;
    logic [15:0]  idle;
  } beat_t;

  typedef struct packed {
    logic [7:0]  line;
    logic        clear;
    logic [15:0] min_count;
    logic [15:0] idle;
  } drain_beat_t;

  beat_t update_queue[$];
  drain_beat_t drain_queue[$];
  bit update_late = 1'b0;
  int unsigned tag_counter = 0;
  int unsigned id_counter = 0;

  function automatic logic [22:0] next_tag();
    tag_counter++;
    return 23'(tag_counter * 32'd2753321);
  endfunction

  // The drivers are always blocks, as the monitor is, so that both see the values from
  // before the edge. A process resumed by an event control can see them after it.
  bit    update_late_pending = 1'b0;
  beat_t update_late_beat;
  logic [22:0] update_late_tag;

  always @(posedge clk) begin : update_driver
    beat_t beat;
    bit busy;
    busy = rx_upd_valid && !rx_upd_ready;
    if (rx_upd_valid && rx_upd_ready) rx_upd_valid <= 1'b0;
    if (!busy && update_queue.size() > 0) begin
      if (update_queue[0].idle > 0) begin
        update_queue[0].idle = update_queue[0].idle - 16'd1;
      end else begin
        beat = update_queue.pop_front();
        if (update_late && $urandom_range(3, 0) == 0) begin
          rx_upd_valid <= 1'b0;
          update_late_beat = beat;
          update_late_tag = next_tag();
          update_late_pending = 1'b1;
        end else begin
          rx_upd_valid <= 1'b1;
          rx_upd_grad <= beat.grad;
          rx_upd_scale <= beat.scale;
          rx_upd_format <= beat.format;
          rx_upd_line <= beat.line;
          rx_upd_tag <= next_tag();
        end
      end
    end
  end

  // a beat offered in the middle of a cycle
  initial begin
    forever begin
      @(posedge clk);
      #(0.45 * clk_period);
      if (update_late_pending) begin
        update_late_pending = 1'b0;
        rx_upd_valid = 1'b1;
        rx_upd_grad = update_late_beat.grad;
        rx_upd_scale = update_late_beat.scale;
        rx_upd_format = update_late_beat.format;
        rx_upd_line = update_late_beat.line;
        rx_upd_tag = update_late_tag;
      end
    end
  end

  always @(posedge clk) begin : drain_driver
    drain_beat_t beat;
    bit busy;
    busy = drn_req_valid && !drn_req_ready;
    if (drn_req_valid && drn_req_ready) drn_req_valid <= 1'b0;
    if (!busy && drain_queue.size() > 0) begin
      if (drain_queue[0].idle > 0) begin
        drain_queue[0].idle = drain_queue[0].idle - 16'd1;
      end else begin
        beat = drain_queue.pop_front();
        id_counter++;
        drn_req_valid <= 1'b1;
        drn_req_line <= beat.line;
        drn_req_clear <= beat.clear;
        drn_req_min_count <= beat.min_count;
        drn_req_id <= 7'(id_counter);
      end
    end
  end

  // OUTPUT READY DRIVERS

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURST = 3;
  localparam int READY_TOGGLE = 4;

  int  cpl_ready_mode = READY_HIGH;
  int  rsp_ready_mode = READY_HIGH;
  int  ready_percent = 50;
  bit  ready_late = 1'b0;
  int  cpl_burst = 0;
  int  rsp_burst = 0;

  function automatic logic ready_next(int mode, logic now, int burst_left, output int burst);
    burst = burst_left;
    case (mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return ($urandom_range(99, 0) < ready_percent);
      READY_TOGGLE: return ~now;
      default: begin
        if (burst_left > 0) begin
          burst = burst_left - 1;
          return now;
        end
        burst = $urandom_range(40, 1);
        return ~now;
      end
    endcase
  endfunction

  bit   ready_late_pending = 1'b0;
  logic cpl_ready_late;
  logic rsp_ready_late;

  always @(posedge clk) begin : ready_driver
    logic cpl_next;
    logic rsp_next;
    cpl_next = ready_next(cpl_ready_mode, rx_cpl_ready, cpl_burst, cpl_burst);
    rsp_next = ready_next(rsp_ready_mode, drn_rsp_ready, rsp_burst, rsp_burst);
    if (ready_late && $urandom_range(1, 0) == 1) begin
      cpl_ready_late = cpl_next;
      rsp_ready_late = rsp_next;
      ready_late_pending = 1'b1;
    end else begin
      rx_cpl_ready <= cpl_next;
      drn_rsp_ready <= rsp_next;
    end
  end

  // readys that change in the middle of a cycle
  initial begin
    forever begin
      @(posedge clk);
      #(0.4 * clk_period);
      if (ready_late_pending) begin
        ready_late_pending = 1'b0;
        rx_cpl_ready = cpl_ready_late;
        drn_rsp_ready = rsp_ready_late;
      end
    end
  end

  // GRADIENT VALUES

  class stimulus;
    static function logic [7:0] fp8_typical(logic format, int large_percent);
      logic sign;
      int exponent;
      int pick;
      sign = 1'($urandom_range(1, 0));
      pick = $urandom_range(99, 0);
      if (pick < 6) return {sign, 7'h0};
      if (!format) begin
        if (pick < 10) exponent = 0;
        else if (pick < 10 + large_percent) exponent = $urandom_range(14, 11);
        else exponent = $urandom_range(10, 2);
        return {sign, 4'(exponent), 3'($urandom_range(7, 0))};
      end
      if (pick < 10) exponent = 0;
      else if (pick < 10 + large_percent) exponent = $urandom_range(30, 26);
      else exponent = $urandom_range(25, 14);
      return {sign, 5'(exponent), 2'($urandom_range(3, 0))};
    endfunction

    static function logic [255:0] grad_typical(logic format, int large_percent);
      logic [255:0] grad;
      for (int i = 0; i < LANES; i++) grad[8 * i +: 8] = fp8_typical(format, large_percent);
      return grad;
    endfunction

    static function logic [7:0] scale_typical();
      return 8'($urandom_range(133, 121));
    endfunction

    // An update to a line that rescales its block (want set) or not, found by trial
    // against the line's shadow state and the next W.
    static function bit choose(line_t now, logic [31:0] w, logic [7:0] line, bit want,
                               logic format, output logic [255:0] grad, output logic [7:0] scale);
      update_t update;
      line_t next;
      logic [3:0] events;
      int target;
      int exponent;
      logic sign;
      bit hit;
      hit = 0;
      for (int attempt = 0; attempt < 64 && !hit; attempt++) begin
        target = now.live ? int'(now.scale) - (format ? 7 : 0) + $urandom_range(2, 0) - 1
                          : $urandom_range(200, 60);
        if (target < 0) target = 0;
        if (target > 254) target = 254;
        for (int i = 0; i < LANES; i++) begin
          sign = now.live ? now.data[16 * i + 15] ^ !want : 1'($urandom_range(1, 0));
          if ($urandom_range(7, 0) == 0) sign = ~sign;
          if (want) exponent = format ? $urandom_range(30, 27) : $urandom_range(14, 12);
          else exponent = format ? $urandom_range(18, 0) : $urandom_range(6, 0);
          if (!format) grad[8 * i +: 8] = {sign, 4'(exponent), 3'($urandom_range(7, 0))};
          else grad[8 * i +: 8] = {sign, 5'(exponent), 2'($urandom_range(3, 0))};
        end
        scale = 8'(target);
        update.grad = grad;
        update.scale = scale;
        update.format = format;
        update.line = line;
        update.tag = '0;
        update.w = w;
        next = are_math::apply_update(now, update, events);
        hit = (((now.live && next.scale != now.scale) || events[SCALE_SATURATED]) == want);
      end
      return hit;
    endfunction
  endclass

  function automatic logic [255:0] grad_typical(logic format, int large_percent);
    return stimulus::grad_typical(format, large_percent);
  endfunction

  function automatic logic [7:0] scale_typical();
    return stimulus::scale_typical();
  endfunction

  function automatic beat_t make_beat(logic [7:0] line, logic [255:0] grad, logic [7:0] scale,
                                      logic format, int idle);
    beat_t beat;
    beat.grad = grad;
    beat.scale = scale;
    beat.format = format;
    beat.line = line;
    beat.idle = 16'(idle);
    return beat;
  endfunction

  // invalid gradients and scales, per thousand updates
  int invalid_rate = 0;

  function automatic beat_t typical_beat(logic [7:0] line, int large_percent);
    logic format;
    beat_t beat;
    int lane;
    format = 1'($urandom_range(3, 0) == 0);
    beat = make_beat(line, grad_typical(format, large_percent), scale_typical(), format, 0);
    if (invalid_rate > 0 && $urandom_range(999, 0) < invalid_rate) begin
      lane = $urandom_range(31, 0);
      case ($urandom_range(2, 0))
        0: beat.scale = 8'd255;
        1: beat.grad[8 * lane +: 8] = format ? {1'($urandom_range(1, 0)), 5'h1F, 2'($urandom_range(3, 0))}
                                             : {1'($urandom_range(1, 0)), 7'h7F};
        default: beat.scale = 8'($urandom_range(254, 0));
      endcase
    end
    return beat;
  endfunction

  function automatic drain_beat_t make_drain(logic [7:0] line, logic clear, int min_count, int idle);
    drain_beat_t beat;
    beat.line = line;
    beat.clear = clear;
    beat.min_count = 16'(min_count);
    beat.idle = 16'(idle);
    return beat;
  endfunction

  // STREAM GENERATORS

  localparam int STREAM_OFF = 0;
  localparam int STREAM_RANDOM = 1;
  localparam int STREAM_SEQUENCE = 2;
  localparam int STREAM_HOT = 3;
  localparam int STREAM_BANK = 4;
  localparam int STREAM_LINE = 5;
  localparam int STREAM_MIXED = 6;

  int     stream_mode = STREAM_OFF;
  int     stream_large = 3;
  int     stream_idle_percent = 0;
  logic [7:0] stream_line = 8'd0;
  logic [7:0] sequence_line = 8'd0;
  logic [7:0] hot_lines [6];
  int     drain_every = 0;
  int     drain_clear_percent = 50;
  int     drain_min_range = 4;
  longint drain_next = 0;
  logic [7:0] recent_lines [8];

  function automatic logic [7:0] stream_pick(int mode);
    logic [7:0] line;
    case (mode)
      STREAM_RANDOM: line = 8'($urandom_range(255, 0));
      STREAM_SEQUENCE: begin
        line = sequence_line;
        sequence_line = sequence_line + 8'd1;
      end
      STREAM_HOT: line = hot_lines[$urandom_range(5, 0)];
      STREAM_BANK: begin
        line = {sequence_line[5:0], stream_line[1:0]};
        sequence_line = sequence_line + 8'd1;
      end
      STREAM_LINE: line = stream_line;
      default: begin
        case ($urandom_range(3, 0))
          0: line = 8'($urandom_range(255, 0));
          1: line = hot_lines[$urandom_range(5, 0)];
          2: begin
            line = sequence_line;
            sequence_line = sequence_line + 8'd1;
          end
          default: line = recent_lines[$urandom_range(7, 0)];
        endcase
      end
    endcase
    for (int i = 7; i > 0; i--) recent_lines[i] = recent_lines[i - 1];
    recent_lines[0] = line;
    return line;
  endfunction

  always @(negedge clk) begin
    beat_t beat;
    if (stream_mode != STREAM_OFF) begin
      while (update_queue.size() < 4) begin
        beat = typical_beat(stream_pick(stream_mode), stream_large);
        if (stream_idle_percent > 0 && $urandom_range(99, 0) < stream_idle_percent)
          beat.idle = 16'($urandom_range(3, 1));
        update_queue.push_back(beat);
      end
    end
    if (drain_every > 0 && updates_taken >= drain_next) begin
      drain_next = updates_taken + longint'(drain_every);
      drain_queue.push_back(make_drain(recent_lines[$urandom_range(7, 0)],
                                       $urandom_range(99, 0) < drain_clear_percent,
                                       $urandom_range(drain_min_range, 0), 0));
    end
  end

  task automatic stream_stop();
    stream_mode = STREAM_OFF;
    drain_every = 0;
  endtask

  // PLANNED UPDATES

  // A shadow of the lines and of W lets a directed test pick values that will or will not
  // rescale a block, given that every planned update is accepted in queue order.
  line_t shadow [LINES];
  logic [31:0] shadow_w;

  task automatic plan_sync();
    shadow_w = model.w;
    for (int i = 0; i < LINES; i++) shadow[i] = model.line_state(i);
  endtask

  task automatic plan_push(beat_t beat);
    update_t update;
    logic [3:0] events;
    shadow_w = are_math::xorshift(shadow_w);
    update.grad = beat.grad;
    update.scale = beat.scale;
    update.format = beat.format;
    update.line = beat.line;
    update.tag = '0;
    update.w = shadow_w;
    shadow[beat.line] = are_math::apply_update(shadow[beat.line], update, events);
    update_queue.push_back(beat);
  endtask

  task automatic plan_choose(logic [7:0] line, bit want, logic format, int idle,
                             output beat_t beat, output bit hit);
    logic [255:0] grad;
    logic [7:0] scale;
    hit = stimulus::choose(shadow[line], are_math::xorshift(shadow_w), line, want, format, grad,
                           scale);
    beat = make_beat(line, grad, scale, format, idle);
  endtask

  // WAITS

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit traffic_idle();
    return update_queue.size() == 0 && drain_queue.size() == 0 && !rx_upd_valid &&
           !drn_req_valid && model.outstanding_updates() == 0 && model.outstanding_drains() == 0;
  endfunction

  task automatic wait_quiet(int limit = 4000);
    int waited;
    waited = 0;
    while (!traffic_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("no quiet after %0d cycles, outstanding:%0s", limit,
                             model.outstanding_text()));
      end
    end
    @(negedge clk);
  endtask

  task automatic readys_high();
    cpl_ready_mode = READY_HIGH;
    rsp_ready_mode = READY_HIGH;
    ready_late = 1'b0;
  endtask

  // Push at a falling edge so that both drivers see a pair of offers in the same cycle.
  task automatic offer_pair(beat_t update, drain_beat_t drain);
    @(negedge clk);
    update_queue.push_back(update);
    drain_queue.push_back(drain);
  endtask

  // DIRECTED TRACES

  // A trace gives its beats by cycle, cycle 0 being the cycle after trace_begin returns. Each
  // queue keeps its own spacing, so a beat that a low ready holds back delays the later beats
  // of its kind by as much.
  longint trace_origin = 0;
  int     trace_update_last = -1;
  int     trace_drain_last = -1;
  int     trace_preload = 0;

  task automatic empty_trace_lines();
    drain_queue.push_back(make_drain(8'h00, 1'b1, 0, 0));
    drain_queue.push_back(make_drain(8'h01, 1'b1, 0, 0));
    drain_queue.push_back(make_drain(8'h04, 1'b1, 0, 0));
    wait_quiet();
  endtask

  // Preloaded updates make the lines live, so that a drain that reads a line too early
  // returns a count that no order of the updates explains.
  task automatic trace_begin(int preload = 0);
    stream_stop();
    update_late = 1'b0;
    readys_high();
    wait_quiet();
    empty_trace_lines();
    for (int i = 0; i < preload; i++) begin
      update_queue.push_back(typical_beat(8'h00, 10));
      update_queue.push_back(typical_beat(8'h01, 10));
      update_queue.push_back(typical_beat(8'h04, 10));
    end
    wait_quiet();
    trace_preload = preload;
    plan_sync();
    kept_updates.delete();
    kept_drains.delete();
    kept_cpl_count.delete();
    kept_cpl_edge.delete();
    kept_rsp_count.delete();
    kept_rsp_complete.delete();
    kept_rsp_edge.delete();
    outcome_keep = 1'b1;
    trace_update_last = -1;
    trace_drain_last = -1;
    trace_origin = cycle + 1;
  endtask

  // Values are picked to rescale the block or not at random, so that forwarded operands
  // carry both kinds of result.
  task automatic trace_update(int at, logic [7:0] line);
    beat_t beat;
    bit hit;
    bit want;
    want = shadow[line].live && $urandom_range(1, 0) == 1;
    plan_choose(line, want, 1'($urandom_range(3, 0) == 0), at - trace_update_last - 1, beat, hit);
    plan_push(beat);
    trace_update_last = at;
  endtask

  task automatic trace_drain(int at, logic [7:0] line, logic clear, int min_count);
    drain_queue.push_back(make_drain(line, clear, min_count, at - trace_drain_last - 1));
    trace_drain_last = at;
  endtask

  // Returns at the falling edge before trace cycle at, so that ready modes set then hold
  // from that cycle.
  task automatic before_cycle(int at);
    while (cycle + 1 < trace_origin + longint'(at)) @(negedge clk);
  endtask

  task automatic trace_end();
    readys_high();
    wait_quiet();
    outcome_keep = 1'b0;
    empty_trace_lines();
  endtask

  function automatic int trace_cycle(longint taken);
    return int'(taken - trace_origin - 1);
  endfunction

  // Completion counts of a line around one clearing drain that returned split updates: the
  // first split updates count on from the preload, and the later ones from 1 in the new block.
  task automatic check_split(string name, logic [7:0] line, int split);
    int index;
    int expected;
    logic [22:0] tag;
    index = trace_preload;
    foreach (kept_updates[i]) begin
      if (kept_updates[i].line == line) begin
        index++;
        tag = kept_updates[i].tag;
        expected = (split == 0 || index <= split) ? index : index - split;
        if (!kept_cpl_count.exists(int'(tag)))
          bench_fail($sformatf("%0s: update %0d of line %0d has no completion", name, index, line));
        else if (kept_cpl_count[int'(tag)] != expected)
          bench_fail($sformatf("%0s: update %0d of line %0d completes with count %0d, expected %0d after a clearing drain of %0d",
                               name, index, line, kept_cpl_count[int'(tag)], expected, split));
      end
    end
  endtask

  // updates of the line that a complete clearing drain took away, else 0
  function automatic int drain_split(kept_drain_t drain);
    if (!drain.clear || !kept_rsp_complete.exists(int'(drain.id))) return 0;
    return kept_rsp_complete[int'(drain.id)] ? kept_rsp_count[int'(drain.id)] : 0;
  endfunction

  task automatic check_answered(string name, string when);
    foreach (kept_drains[i]) begin
      if (!kept_rsp_count.exists(int'(kept_drains[i].id)))
        bench_fail($sformatf("%0s: drain of line %0d from cycle %0d not answered %0s", name,
                             kept_drains[i].line, trace_cycle(kept_drains[i].taken), when));
    end
  endtask

  task automatic check_completed(string name, string when);
    foreach (kept_updates[i]) begin
      if (!kept_cpl_count.exists(int'(kept_updates[i].tag)))
        bench_fail($sformatf("%0s: update of line %0d from cycle %0d not completed %0s", name,
                             kept_updates[i].line, trace_cycle(kept_updates[i].taken), when));
    end
  endtask

  // REGISTER PORT

  bit          cfg_hold_active = 1'b0;
  logic [31:0] cfg_hold_value = '0;
  bit          cfg_access_open = 1'b0;
  int          cfg_accesses = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_edges++;
      cfg_hold_active = 1'b0;
      if (cfg_ack && cfg_reset_edges > 3)
        bench_fail($sformatf("cfg_ack is high at cfg_clk edge %0d after cfg_rst_n fell", cfg_reset_edges));
    end else if (cfg_hold_active && cfg_rdata != cfg_hold_value) begin
      bench_fail($sformatf("cfg_rdata moved from %h to %h before the next access", cfg_hold_value,
                           cfg_rdata));
    end
    if (cfg_rst_n && cfg_ack && !cfg_access_open && cfg_reset_rise < $realtime - 10.0 * cfg_period)
      bench_fail("cfg_ack high with no access open");
  end

  localparam int CFG_DONE = 0;
  localparam int CFG_ABORTED = 1;

  // A four-phase access. It gives up at a register-port reset, as a master in reset does.
  // The master drives and samples the port at the falling edge of cfg_clk, half a cycle away
  // from the edges at which the block samples and drives it.
  logic        cfg_ack_seen = 1'b0;
  logic [31:0] cfg_rdata_seen = '0;
  logic        cfg_rst_seen = 1'b0;

  task automatic cfg_edge();
    @(negedge cfg_clk);
    cfg_ack_seen = cfg_ack;
    cfg_rdata_seen = cfg_rdata;
    cfg_rst_seen = cfg_rst_n;
  endtask

  task automatic cfg_handshake(input bit write, input logic [31:0] address, input logic [31:0] data,
                               output logic [31:0] rdata, output int result, input int hold,
                               output real ack_time);
    int edges;
    real start;
    bit timed;
    result = CFG_DONE;
    rdata = '0;
    ack_time = 0.0;
    cfg_edge();
    while (!cfg_rst_seen || cfg_ack_seen) cfg_edge();
    cfg_hold_active = 1'b0;
    cfg_access_open = 1'b1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    start = $realtime;
    edges = 0;
    forever begin
      cfg_edge();
      edges++;
      if (!cfg_rst_seen) begin
        cfg_req = 1'b0;
        cfg_access_open = 1'b0;
        result = CFG_ABORTED;
        return;
      end
      if (cfg_ack_seen) break;
      timed = !reset_near(start, 20.0 * cfg_period);
      if (timed && edges >= 8)
        bench_fail($sformatf("cfg_ack did not rise within 8 cfg_clk cycles (address %h)", address));
      if (edges > 400) bench_fail($sformatf("cfg_ack never rose (address %h)", address));
    end
    ack_time = $realtime;
    rdata = cfg_rdata_seen;
    if (write && rdata != 32'h0) bench_fail($sformatf("cfg_rdata %h after a write", rdata));
    cfg_hold_value = rdata;
    cfg_hold_active = 1'b1;
    cfg_accesses++;
    repeat (hold) begin
      cfg_edge();
      if (!cfg_rst_seen) begin
        cfg_req = 1'b0;
        cfg_access_open = 1'b0;
        result = CFG_ABORTED;
        return;
      end
      if (!cfg_ack_seen) bench_fail("cfg_ack fell while cfg_req was high");
    end
    cfg_req = 1'b0;
    start = $realtime;
    edges = 0;
    forever begin
      cfg_edge();
      edges++;
      if (!cfg_rst_seen) break;
      if (!cfg_ack_seen) break;
      timed = !reset_near(start, 20.0 * cfg_period);
      if (timed && edges >= 8) bench_fail("cfg_ack did not fall within 8 cfg_clk cycles");
      if (edges > 400) bench_fail("cfg_ack never fell");
    end
    cfg_access_open = 1'b0;
  endtask

  // One master process makes every access, so that callers only queue a job and wait.
  typedef struct packed {
    logic        write;
    logic [31:0] address;
    logic [31:0] data;
    logic [7:0]  hold;
  } cfg_job_t;

  cfg_job_t    cfg_jobs[$];
  int          cfg_tickets = 0;
  int          cfg_finished = 0;
  logic [31:0] cfg_job_rdata[int];
  int          cfg_job_result[int];
  real         cfg_job_ack[int];

  initial begin : cfg_master
    cfg_job_t job;
    logic [31:0] rdata;
    int result;
    real ack_time;
    forever begin
      while (cfg_jobs.size() == 0) @(posedge cfg_clk);
      job = cfg_jobs[0];
      cfg_handshake(job.write, job.address, job.data, rdata, result, int'(job.hold), ack_time);
      void'(cfg_jobs.pop_front());
      cfg_job_rdata[cfg_finished] = rdata;
      cfg_job_result[cfg_finished] = result;
      cfg_job_ack[cfg_finished] = ack_time;
      cfg_finished++;
    end
  end

  task automatic cfg_access(input bit write, input logic [31:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output int result, input int hold = 0,
                            output real ack_time);
    cfg_job_t job;
    int ticket;
    job.write = write;
    job.address = address;
    job.data = data;
    job.hold = 8'(hold);
    ticket = cfg_tickets;
    cfg_tickets++;
    cfg_jobs.push_back(job);
    while (cfg_finished <= ticket) @(posedge cfg_clk or cfg_finished);
    rdata = cfg_job_rdata[ticket];
    result = cfg_job_result[ticket];
    ack_time = cfg_job_ack[ticket];
    cfg_job_rdata.delete(ticket);
    cfg_job_result.delete(ticket);
    cfg_job_ack.delete(ticket);
  endtask

  // Counters, SEED and STATUS are checked against the model. Reads during traffic are held
  // to the range of values that the bench saw while the access was open.
  task automatic cfg_read_check(input logic [31:0] address, output logic [31:0] value,
                                input int hold = 0);
    longint unsigned updates_before;
    longint unsigned drains_before;
    longint unsigned completions_before;
    longint unsigned steps_before;
    int resets_before;
    bit quiet_before;
    int result;
    real ack_time;
    updates_before = model.updates_accepted;
    drains_before = model.drains_accepted;
    completions_before = model.completions_sent;
    steps_before = model.w_steps;
    resets_before = core_resets;
    quiet_before = traffic_idle() && stream_mode == STREAM_OFF;
    cfg_access(1'b0, address, 32'h0, value, result, hold, ack_time);
    if (result != CFG_DONE || core_resets != resets_before || !rst_n) return;
    if (address[31:8] != 24'h0 || address[1:0] != 2'b0) begin
      if (value != 32'h0) bench_fail($sformatf("address %h reads %h, not 0", address, value));
      return;
    end
    case (address[7:0])
      ADDR_ID[7:0]:
        if (value != ID_VALUE) bench_fail($sformatf("ID reads %h", value));
      ADDR_SEED[7:0]:
        if (!model.seed_seen(value, steps_before, model.w_steps))
          bench_fail($sformatf("SEED reads %h, model %h", value, model.w));
      ADDR_UPDATES[7:0]:
        if (value < 32'(updates_before) || value > 32'(model.updates_accepted))
          bench_fail($sformatf("UPDATES reads %0d, bench counted %0d to %0d", value,
                               updates_before, model.updates_accepted));
      ADDR_DRAINS[7:0]:
        if (value < 32'(drains_before) || value > 32'(model.drains_accepted))
          bench_fail($sformatf("DRAINS reads %0d, bench counted %0d to %0d", value, drains_before,
                               model.drains_accepted));
      ADDR_COMPLETIONS[7:0]:
        if (value < 32'(completions_before) || value > 32'(model.completions_sent))
          bench_fail($sformatf("COMPLETIONS reads %0d, bench counted %0d to %0d", value,
                               completions_before, model.completions_sent));
      ADDR_STATUS[7:0]: begin
        if (value[31:4] != 28'h0) bench_fail($sformatf("STATUS upper bits set: %h", value));
        if (quiet_before && traffic_idle()) check_model(model.status_check(value));
      end
      default:
        if (value != 32'h0) bench_fail($sformatf("unmapped address %h reads %h", address, value));
    endcase
  endtask

  task automatic cfg_write_check(input logic [31:0] address, input logic [31:0] data,
                                 input int hold = 0);
    logic [31:0] ignored;
    int result;
    real ack_time;
    bit quiet;
    int resets_before;
    quiet = traffic_idle() && stream_mode == STREAM_OFF;
    resets_before = core_resets;
    cfg_access(1'b1, address, data, ignored, result, hold, ack_time);
    if (result != CFG_DONE || core_resets != resets_before) return;
    if (address == ADDR_SEED) begin
      if (!quiet) bench_fail("bench error: SEED written during traffic");
      model.set_seed(data);
    end
    if (address == ADDR_STATUS) model.status_clear(data[3:0], quiet && traffic_idle());
  endtask

  task automatic check_all_registers();
    logic [31:0] value;
    cfg_read_check(ADDR_ID, value);
    cfg_read_check(ADDR_SEED, value);
    cfg_read_check(ADDR_UPDATES, value);
    cfg_read_check(ADDR_DRAINS, value);
    cfg_read_check(ADDR_COMPLETIONS, value);
    cfg_read_check(ADDR_STATUS, value);
  endtask

  task automatic check_reset_registers();
    logic [31:0] value;
    int result;
    real ack_time;
    logic [31:0] expected [6];
    expected = '{ID_VALUE, SEED_RESET, 32'h0, 32'h0, 32'h0, 32'h0};
    for (int i = 0; i < 6; i++) begin
      cfg_access(1'b0, 32'(4 * i), 32'h0, value, result, 0, ack_time);
      if (result == CFG_DONE && value != expected[i])
        bench_fail($sformatf("register %h reads %h after reset, expected %h", 4 * i, value,
                             expected[i]));
    end
  endtask

  // RESETS

  task automatic core_reset_pulse(real phase = 0.3, int length = 16);
    @(posedge clk);
    #(phase * clk_period);
    set_core_reset(1'b0);
    #(real'(length) * clk_period);
    set_core_reset(1'b1);
  endtask

  // The minimum is 8 cfg_clk cycles and 16 clk cycles.
  function automatic real cfg_reset_minimum();
    real core_part;
    core_part = 16.0 * clk_period;
    return (8.0 * cfg_period > core_part) ? 8.0 * cfg_period : core_part;
  endfunction

  task automatic cfg_reset_pulse(real length = 0.0);
    set_cfg_reset(1'b0);
    #((length > 0.0) ? length : cfg_reset_minimum());
    set_cfg_reset(1'b1);
  endtask

  // LINE CHECKS

  task automatic drain_lines_touched();
    for (int i = 0; i < LINES; i++) begin
      if (model.lines[i].accepted > model.lines[i].base)
        drain_queue.push_back(make_drain(8'(i), 1'b0, 0, 0));
    end
    wait_quiet(8000);
  endtask

  task automatic finish_run();
    stream_stop();
    update_late = 1'b0;
    readys_high();
    wait_quiet(8000);
    drain_lines_touched();
    check_all_registers();
    wait_quiet();
    if (model.outstanding_updates() != 0 || model.outstanding_drains() != 0)
      bench_fail("completions or responses lost at the end of the run");
    $display("run %0s: %0d updates, %0d completions, %0d drains, %0d register accesses, %0d clk edges",
             test_name, updates_taken, completions_taken, drains_taken, cfg_accesses, cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // TEST: WORKLOAD

  // Fraction of cycles in a window in which an update was taken, in percent.
  task automatic measure_rate(int mode, int every, int fill, int window, output real rate);
    longint start;
    longint taken;
    stream_mode = mode;
    stream_large = 3;
    sequence_line = 8'($urandom_range(255, 0));
    drain_every = every;
    drain_next = updates_taken + longint'(every);
    clocks(fill);
    start = updates_taken;
    clocks(window);
    taken = updates_taken - start;
    rate = 100.0 * real'(taken) / real'(window);
    stream_stop();
    wait_quiet();
  endtask

  task automatic test_workload();
    real random_rate;
    real sequence_rate;
    real random_drain_rate;
    real sequence_drain_rate;
    real low;
    real low_drains;
    drain_clear_percent = 50;
    drain_min_range = 3;
    $display("FIGURE power_from_ns %0.1f", $realtime);
    measure_rate(STREAM_RANDOM, 0, 200, 4000, random_rate);
    measure_rate(STREAM_SEQUENCE, 0, 200, 4000, sequence_rate);
    measure_rate(STREAM_RANDOM, 8, 200, 4000, random_drain_rate);
    measure_rate(STREAM_SEQUENCE, 8, 200, 4000, sequence_drain_rate);
    $display("FIGURE power_to_ns %0.1f", $realtime);
    $display("rates: random %0.2f, sequence %0.2f, random with drains %0.2f, sequence with drains %0.2f",
             random_rate, sequence_rate, random_drain_rate, sequence_drain_rate);
    low = (random_rate < sequence_rate) ? random_rate : sequence_rate;
    low_drains = (random_drain_rate < sequence_drain_rate) ? random_drain_rate : sequence_drain_rate;
    $display("FIGURE update_rate_pct %0.2f", low);
    $display("FIGURE update_rate_with_drains_pct %0.2f", low_drains);
    if (!depth_sweep && low < 99.0) bench_fail($sformatf("update rate %0.2f below 99", low));
    if (low_drains < 92.0) bench_fail($sformatf("update rate with drains %0.2f below 92", low_drains));
  endtask

  // TEST: LATENCY

  task automatic test_latency();
    for (int i = 0; i < 32; i++) begin
      update_queue.push_back(typical_beat(8'($urandom_range(255, 0)), 10));
      wait_quiet();
      clocks(i % 5);
    end
    // same line again at once, and after a drain
    for (int i = 0; i < 8; i++) begin
      update_queue.push_back(typical_beat(8'(7), 10));
      wait_quiet();
      drain_queue.push_back(make_drain(8'(7), 1'(i % 2), 0, 0));
      wait_quiet();
      clocks(2);
    end
    // a drain inside a same-line stream
    stream_line = 8'd33;
    stream_mode = STREAM_LINE;
    for (int i = 0; i < 8; i++) begin
      clocks(20 + i);
      drain_queue.push_back(make_drain(8'd33, 1'(i % 2), 1, 0));
    end
    stream_stop();
    wait_quiet();
    $display("FIGURE completion_latency_cycles %0d", completion_latency_max);
    $display("FIGURE drain_latency_cycles %0d", drain_latency_max);
    if (latency_samples < 40 || drain_samples < 16) bench_fail("bench error: latency samples missing");
  endtask

  // TEST: DATAPATH

  int rescale_hits [7];
  int rescale_after_rescale [7];

  // Every FP8 byte of both formats in lanes that rotate from probe to probe, at a block scale
  // equal to, below and above the update's scale, with invalid and top scales.
  task automatic test_every_value();
    int base_scale [8];
    int update_scale [8];
    logic [7:0] line;
    int probe;
    logic [255:0] grad;
    base_scale = '{127, 110, 135, 127, 254, 0, 140, 100};
    update_scale = '{127, 127, 127, 255, 254, 3, 133, 95};
    probe = 0;
    for (int format = 0; format < 2; format++) begin
      for (int combo = 0; combo < 8; combo++) begin
        for (int part = 0; part < 8; part++) begin
          line = 8'((probe * 5) % 256);
          for (int i = 0; i < LANES; i++) grad[8 * i +: 8] = 8'(32 * part + ((i + 3 * combo + format) % 32));
          update_queue.push_back(make_beat(line, 256'h0, 8'(base_scale[combo]),
                                           1'((format + part) % 2), 0));
          update_queue.push_back(make_beat(line, grad, 8'(update_scale[combo]), 1'(format),
                                           part % 3));
          probe++;
        end
        wait_quiet();
        for (int p = probe - 8; p < probe; p++)
          drain_queue.push_back(make_drain(8'((p * 5) % 256), 1'b1, 2, 0));
        wait_quiet();
      end
    end
    // every value again on lines that already carry sums
    for (int format = 0; format < 2; format++) begin
      for (int part = 0; part < 8; part++) begin
        line = 8'(200 + part);
        update_queue.push_back(typical_beat(line, 20));
        update_queue.push_back(typical_beat(line, 20));
        for (int i = 0; i < LANES; i++) grad[8 * i +: 8] = 8'(32 * part + ((31 - i + 7 * part) % 32));
        update_queue.push_back(make_beat(line, grad, scale_typical(), 1'(format), 0));
      end
      wait_quiet();
      for (int part = 0; part < 8; part++) drain_queue.push_back(make_drain(8'(200 + part), 1'b1, 0, 0));
      wait_quiet();
    end
  endtask

  // Updates to one line at a fixed gap, each chosen to rescale or not. Fillers to the
  // other banks or idle cycles keep the gap.
  task automatic gap_sequence(int gap, bit fillers, logic format, int length, logic [7:0] line);
    bit want;
    bit hit;
    bit last_rescaled;
    beat_t beat;
    logic [7:0] filler;
    line_t previous;
    wait_quiet();
    plan_sync();
    last_rescaled = 0;
    for (int j = 0; j < length; j++) begin
      case (j % 6)
        0: want = 0;
        1: want = 1;
        2: want = 1;
        3: want = 0;
        4: want = 1;
        default: want = $urandom_range(1, 0);
      endcase
      if (j < 1) want = 0;
      previous = shadow[line];
      plan_choose(line, want, format, (fillers || j == 0) ? 0 : gap - 1, beat, hit);
      plan_push(beat);
      if (hit && want && j > 0) begin
        rescale_hits[gap]++;
        if (last_rescaled) rescale_after_rescale[gap]++;
      end
      last_rescaled = hit && want;
      if (fillers) begin
        for (int f = 1; f < gap; f++) begin
          filler = {6'($urandom_range(63, 0)), 2'(line[1:0] + 2'($urandom_range(3, 1)))};
          plan_push(typical_beat(filler, 10));
        end
      end
    end
    wait_quiet();
    drain_queue.push_back(make_drain(line, 1'b1, 0, 0));
    wait_quiet();
  endtask

  // Traffic that reaches the top scale through rescales, then clamps there.
  task automatic top_scale_sequence(logic format, int gap);
    bit hit;
    logic [7:0] line;
    beat_t beat;
    line = 8'(64 + gap);
    wait_quiet();
    plan_sync();
    plan_push(make_beat(line, grad_typical(format, 50), 8'(format ? 245 : 251), format, 0));
    for (int j = 0; j < 14; j++) begin
      plan_choose(line, 1'b1, format, gap - 1, beat, hit);
      plan_push(beat);
    end
    // scale 254 and E5M2 at 250 land on 254 at once
    plan_push(make_beat(8'(line + 8'd8), grad_typical(format, 60), 8'd254, format, 0));
    plan_push(make_beat(8'(line + 8'd8), grad_typical(format, 60), 8'd250, 1'b1, gap - 1));
    for (int j = 0; j < 6; j++) begin
      plan_choose(8'(line + 8'd8), 1'b1, format, gap - 1, beat, hit);
      plan_push(beat);
    end
    wait_quiet();
    drain_queue.push_back(make_drain(line, 1'b1, 0, 0));
    drain_queue.push_back(make_drain(8'(line + 8'd8), 1'b1, 0, 0));
    wait_quiet();
  endtask

  // At B = 254 only some lanes overflow, so the others must keep their own sums.
  task automatic top_scale_mixed(logic [7:0] line, int first_large);
    logic [255:0] grad;
    grad = '0;
    for (int lane = 0; lane < 32; lane++)
      grad[8 * lane +: 8] = (lane % 4 == first_large) ? 8'h7E : 8'(8'h20 + lane);
    wait_quiet();
    plan_sync();
    for (int j = 0; j < 4; j++)
      plan_push(make_beat(line, grad, 8'd254, 1'b0, j % 2));
    wait_quiet();
    drain_queue.push_back(make_drain(line, 1'b1, 0, 0));
    wait_quiet();

    // from 253 at gap 1: the second update raises the block to 254, and the third uses the
    // B + 1 alignment while its large lanes clamp
    plan_sync();
    for (int j = 0; j < 4; j++)
      plan_push(make_beat(line, grad, 8'd253, 1'b0, 0));
    wait_quiet();
    drain_queue.push_back(make_drain(line, 1'b1, 0, 0));
    wait_quiet();
  endtask

  task automatic rate_check(string name, int count, int mode, logic [7:0] line, real low);
    longint start_taken;
    longint start_cycle;
    real rate;
    wait_quiet();
    stream_line = line;
    sequence_line = 8'd0;
    for (int i = 0; i < count; i++) begin
      update_queue.push_back(typical_beat(stream_pick(mode), 5));
    end
    clocks(20);
    start_taken = updates_taken;
    start_cycle = cycle;
    clocks(count / 2);
    rate = real'(updates_taken - start_taken) / real'(cycle - start_cycle);
    $display("rate %0s %0.3f", name, rate);
    if (rate < low) bench_fail($sformatf("%0s runs at %0.3f updates a cycle, below %0.2f", name, rate, low));
    wait_quiet(20000);
  endtask

  // D2 gap-3 forwarding past R5
  task automatic forward_past_other_line(int preload);
    trace_begin(preload);
    trace_update(0, 8'h00);
    trace_drain(0, 8'h00, 1'b0, 0);
    trace_update(1, 8'h01);
    trace_update(2, 8'h00);
    trace_update(3, 8'h00);
    trace_update(4, 8'h01);
    trace_end();
  endtask

  task automatic test_datapath();
    for (int i = 0; i < 4; i++) forward_past_other_line(i % 2);
    test_every_value();
    for (int gap = 1; gap <= 6; gap++) begin
      gap_sequence(gap, 1'b0, 1'b0, 18, 8'(gap * 4 + 1));
      gap_sequence(gap, 1'b1, 1'b1, 18, 8'(gap * 4 + 2));
      gap_sequence(gap, 1'b1, 1'b0, 18, 8'(gap * 4 + 3));
    end
    for (int first = 0; first < 4; first++)
      top_scale_mixed(8'(120 + first), first);
    gap_sequence(1, 1'b0, 1'b0, 60, 8'd100);
    gap_sequence(1, 1'b0, 1'b1, 60, 8'd101);
    for (int gap = 1; gap <= 6; gap++) begin
      if (rescale_hits[gap] == 0) bench_fail($sformatf("bench error: no rescale at gap %0d", gap));
      $display("gap %0d: %0d rescales, %0d right after a rescale", gap, rescale_hits[gap],
               rescale_after_rescale[gap]);
    end
    if (rescale_after_rescale[1] == 0) bench_fail("bench error: no rescale after a rescale at gap 1");
    top_scale_sequence(1'b0, 1);
    top_scale_sequence(1'b1, 2);
    top_scale_sequence(1'b0, 5);
    rate_check("one line", 400, STREAM_LINE, 8'd77, 0.99);
    rate_check("one bank", 900, STREAM_BANK, 8'd2, 0.48);
  endtask

  // TEST: COUNT SATURATION

  task automatic test_count();
    logic [7:0] line;
    logic [31:0] value;
    line = 8'd150;
    stream_line = line;
    stream_large = 0;
    stream_mode = STREAM_LINE;
    while (model.lines[line].accepted < 65540) @(posedge clk);
    stream_stop();
    wait_quiet();
    drain_queue.push_back(make_drain(line, 1'b0, 65535, 0));
    wait_quiet();
    cfg_read_check(ADDR_STATUS, value);
    if (!value[COUNT_SATURATED]) bench_fail("STATUS lacks count_saturated after 65540 updates");
    // a complete clearing drain at the saturated count starts a new block
    drain_queue.push_back(make_drain(line, 1'b1, 65535, 0));
    wait_quiet();
    update_queue.push_back(typical_beat(line, 5));
    update_queue.push_back(typical_beat(line, 5));
    wait_quiet();
    drain_queue.push_back(make_drain(line, 1'b0, 3, 0));
    wait_quiet();
  endtask

  // TEST: BACKPRESSURE

  // D1 drain passes a held update
  task automatic drain_passes_held_update(int preload);
    string name;
    int split;
    name = "drain past a held update";
    trace_begin(preload);
    trace_update(0, 8'h00);
    for (int t = 1; t <= 8; t++) trace_update(t, 8'h01);
    trace_update(9, 8'h00);
    trace_drain(10, 8'h00, 1'b1, 1);
    cpl_ready_mode = READY_LOW;
    before_cycle(31);
    check_answered(name, "while completions were held");
    readys_high();
    trace_end();
    split = drain_split(kept_drains[0]);
    check_split(name, 8'h00, split);
    check_split(name, 8'h01, 0);
    $display("%0s: response count %0d at cycle %0d", name, kept_rsp_count[int'(kept_drains[0].id)],
             trace_cycle(kept_rsp_edge[int'(kept_drains[0].id)]));
  endtask

  // D8 updates pass held responses
  task automatic updates_pass_held_responses(int preload);
    string name;
    name = "updates past held responses";
    trace_begin(preload);
    trace_drain(0, 8'h00, 1'b0, 0);
    trace_update(2, 8'h00);
    trace_drain(2, 8'h01, 1'b0, 0);
    trace_update(4, 8'h01);
    trace_drain(4, 8'h04, 1'b0, 0);
    trace_update(5, 8'h04);
    trace_update(6, 8'h04);
    trace_drain(6, 8'h00, 1'b0, 0);
    trace_update(7, 8'h00);
    trace_update(10, 8'h00);
    cpl_ready_mode = READY_LOW;
    rsp_ready_mode = READY_LOW;
    before_cycle(8);
    cpl_ready_mode = READY_HIGH;
    before_cycle(80);
    if (kept_updates.size() != 6 || kept_drains.size() != 4)
      bench_fail($sformatf("%0s: %0d updates and %0d drains taken, not 6 and 4", name,
                           kept_updates.size(), kept_drains.size()));
    check_completed(name, "while responses were held");
    trace_end();
    for (int line = 0; line < 5; line += 4) check_split(name, 8'(line), 0);
  endtask

  // D9 drains past waiting updates
  task automatic drains_past_waiting_updates(int preload);
    string name;
    longint taken;
    int held;
    name = "drains past waiting updates";

    // the block's own sizes: nine completions held and the ingress buffer full
    trace_begin(preload);
    for (int t = 0; t < 24; t++) trace_update(t, 8'(4 * (t % 2)));
    cpl_ready_mode = READY_LOW;
    taken = -1;
    while (rx_upd_ready || updates_taken != taken) begin
      taken = updates_taken;
      clocks(4);
      if (cycle - trace_origin > 200) bench_fail($sformatf("%0s: rx_upd_ready still high", name));
    end
    taken = updates_taken;
    held = kept_updates.size();
    @(negedge clk);
    drain_queue.push_back(make_drain(8'h00, 1'b1, 1, 0));
    drain_queue.push_back(make_drain(8'h04, 1'b0, 0, 0));
    drain_queue.push_back(make_drain(8'h04, 1'b1, 2, 3));
    clocks(60);
    check_answered(name, "while the updates waited");
    if (updates_taken != taken) bench_fail($sformatf("%0s: updates taken while completions were held", name));
    readys_high();
    wait_quiet();
    outcome_keep = 1'b0;
    $display("%0s: %0d updates held, responses %0d %0d %0d", name, held,
             kept_rsp_count[int'(kept_drains[0].id)], kept_rsp_count[int'(kept_drains[1].id)],
             kept_rsp_count[int'(kept_drains[2].id)]);
    check_split(name, 8'h00, drain_split(kept_drains[0]));
    check_split(name, 8'h04, drain_split(kept_drains[2]));
    empty_trace_lines();

    // the same case as the model has it with three completion entries
    trace_begin(preload);
    trace_update(0, 8'h00);
    trace_drain(0, 8'h00, 1'b0, 0);
    trace_update(1, 8'h04);
    trace_update(2, 8'h01);
    trace_update(4, 8'h01);
    trace_update(6, 8'h04);
    trace_update(8, 8'h00);
    trace_drain(8, 8'h00, 1'b0, 0);
    trace_update(10, 8'h01);
    trace_update(12, 8'h01);
    trace_update(14, 8'h00);
    cpl_ready_mode = READY_LOW;
    rsp_ready_mode = READY_LOW;
    for (int t = 8; t <= 13; t++) begin
      before_cycle(t);
      cpl_ready_mode = (t % 2 == 0 && t <= 12) ? READY_HIGH : READY_LOW;
      if (t == 9) rsp_ready_mode = READY_HIGH;
    end
    before_cycle(60);
    check_answered(name, "while completions were held");
    trace_end();
  endtask

  task automatic test_backpressure();
    longint start_taken;
    longint start_responses;
    longint start_completions;
    for (int preload = 0; preload < 2; preload++) begin
      drain_passes_held_update(preload);
      updates_pass_held_responses(preload);
      drains_past_waiting_updates(preload);
    end

    // both readys high under heavy traffic
    stream_mode = STREAM_MIXED;
    for (int i = 0; i < 6; i++) hot_lines[i] = 8'($urandom_range(255, 0));
    drain_every = 4;
    drain_next = updates_taken + 4;
    clocks(1500);

    // completions held: updates stop, drains go on
    cpl_ready_mode = READY_LOW;
    clocks(64);
    if (rx_upd_ready) bench_fail("rx_upd_ready still high 64 cycles after rx_cpl_ready fell");
    start_taken = updates_taken;
    start_responses = responses_taken;
    for (int i = 0; i < 30; i++) drain_queue.push_back(make_drain(8'($urandom_range(255, 0)), 1'(i % 2), 1, 8));
    clocks(300);
    if (updates_taken != start_taken) bench_fail("updates taken while every completion entry is held");
    if (responses_taken - start_responses < 5) bench_fail("drains stopped while completions were held");
    cpl_ready_mode = READY_HIGH;
    clocks(300);

    // responses held: drains stop, updates go on
    rsp_ready_mode = READY_LOW;
    clocks(64);
    if (drn_req_ready) bench_fail("drn_req_ready still high 64 cycles after drn_rsp_ready fell");
    start_responses = responses_taken;
    start_completions = completions_taken;
    clocks(300);
    if (responses_taken != start_responses) bench_fail("drain response taken with drn_rsp_ready low");
    if (completions_taken - start_completions < 100) bench_fail("updates stopped while responses were held");
    rsp_ready_mode = READY_HIGH;
    clocks(200);

    // both held, then released together
    cpl_ready_mode = READY_LOW;
    rsp_ready_mode = READY_LOW;
    for (int i = 0; i < 10; i++) drain_queue.push_back(make_drain(8'($urandom_range(255, 0)), 1'b0, 0, 4));
    clocks(400);
    if (rx_upd_ready || drn_req_ready) bench_fail("a ready high after both outputs were held for 400 cycles");
    readys_high();
    clocks(300);

    // ready patterns
    update_late = 1'b1;
    ready_late = 1'b1;
    cpl_ready_mode = READY_TOGGLE;
    rsp_ready_mode = READY_TOGGLE;
    clocks(600);
    cpl_ready_mode = READY_RANDOM;
    rsp_ready_mode = READY_RANDOM;
    for (int percent = 10; percent <= 90; percent += 40) begin
      ready_percent = percent;
      clocks(600);
    end
    cpl_ready_mode = READY_BURST;
    rsp_ready_mode = READY_BURST;
    clocks(1500);
    cpl_ready_mode = READY_HIGH;
    rsp_ready_mode = READY_BURST;
    stream_mode = STREAM_HOT;
    clocks(600);

    // a full ingress buffer of few lines in two banks, released by bursts of ready
    hot_lines = '{8'd2, 8'd6, 8'd3, 8'd7, 8'd10, 8'd2};
    invalid_rate = 20;
    cpl_ready_mode = READY_BURST;
    rsp_ready_mode = READY_RANDOM;
    ready_percent = 50;
    drain_every = 9;
    drain_next = updates_taken + 9;
    clocks(2000);
    invalid_rate = 0;
    stream_stop();
  endtask

  // TEST: DRAINS

  // A drain of line at a cycle offset from a chain of updates to it. Both offers are lined
  // up at one falling edge.
  task automatic drain_race(logic [7:0] line, int offset, int gap, bit clear, int min_count);
    beat_t beat;
    wait_quiet();
    update_queue.push_back(typical_beat(line, 10));
    update_queue.push_back(typical_beat(line, 10));
    wait_quiet();
    @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      beat = typical_beat(line, 10);
      beat.idle = 16'((i == 0) ? ((offset > 0) ? offset : 0) : gap - 1);
      update_queue.push_back(beat);
    end
    drain_queue.push_back(make_drain(line, clear, min_count, (offset < 0) ? -offset : 0));
    wait_quiet();
    drain_queue.push_back(make_drain(line, 1'b0, 0, 0));
    wait_quiet();
  endtask

  task automatic stream_with_other(logic [7:0] line, logic [7:0] other);
    wait_quiet();
    stream_line = line;
    stream_large = 2;
    stream_mode = STREAM_LINE;
    clocks(30);
    stream_mode = STREAM_OFF;
    @(negedge clk);
    update_queue.push_back(typical_beat(other, 5));
    stream_mode = STREAM_LINE;
    clocks(64);
    if (model.lines[other].next_completion <= model.lines[other].accepted)
      bench_fail($sformatf("update to line %0d waits over 64 cycles behind a stream to line %0d",
                           other, line));
    stream_stop();
    wait_quiet();
  endtask

  // D3 clear behind update in flight
  task automatic clear_behind_update(int preload);
    trace_begin(preload);
    trace_drain(0, 8'h04, 1'b0, 0);
    trace_update(1, 8'h00);
    trace_update(2, 8'h01);
    trace_drain(2, 8'h00, 1'b1, 0);
    trace_update(3, 8'h00);
    trace_end();
    check_split("clear behind an update", 8'h00, drain_split(kept_drains[1]));
  endtask

  // D4 update right after clear
  task automatic update_after_clear(int preload);
    trace_begin(preload);
    trace_update(0, 8'h00);
    trace_drain(0, 8'h00, 1'b1, 0);
    for (int t = 1; t <= 3; t++) trace_update(t, 8'h00);
    trace_drain(7, 8'h00, 1'b0, 0);
    trace_update(8, 8'h00);
    trace_update(9, 8'h00);
    trace_end();
    check_split("update after a clear", 8'h00, drain_split(kept_drains[0]));
  endtask

  // The monitor holds the waits of these traces to the 64-cycle completion bound and the
  // 48-cycle bound of a lone drain.

  // D5 update behind an update and a drain of another line of its bank
  task automatic longest_update_wait(int preload);
    trace_begin(preload);
    trace_update(0, 8'h00);
    trace_drain(0, 8'h00, 1'b0, 0);
    for (int t = 1; t <= 3; t++) trace_update(t, 8'h00);
    trace_drain(7, 8'h01, 1'b0, 0);
    trace_update(8, 8'h00);
    trace_update(9, 8'h04);
    trace_drain(9, 8'h04, 1'b0, 0);
    trace_update(10, 8'h00);
    trace_update(11, 8'h00);
    trace_update(16, 8'h00);
    trace_end();
    $display("D5: update of cycle 10 completes at cycle %0d",
             trace_cycle(kept_cpl_edge[int'(kept_updates[6].tag)]));
  endtask

  // D6 drain behind older updates of both lines of its bank
  task automatic longest_drain_wait(int preload);
    trace_begin(preload);
    trace_update(0, 8'h00);
    trace_drain(0, 8'h00, 1'b0, 0);
    trace_update(1, 8'h00);
    trace_update(2, 8'h04);
    trace_update(3, 8'h04);
    trace_drain(7, 8'h01, 1'b0, 0);
    trace_update(8, 8'h00);
    trace_update(9, 8'h00);
    trace_drain(9, 8'h01, 1'b0, 0);
    trace_update(10, 8'h00);
    trace_update(11, 8'h00);
    trace_drain(11, 8'h01, 1'b0, 0);
    trace_update(12, 8'h04);
    trace_update(13, 8'h00);
    trace_drain(13, 8'h00, 1'b0, 0);
    trace_update(14, 8'h04);
    trace_update(19, 8'h00);
    trace_update(20, 8'h00);
    trace_end();
    $display("D6: drain of cycle 13 answered at cycle %0d",
             trace_cycle(kept_rsp_edge[int'(kept_drains[4].id)]));
  endtask

  // D7 drain in a bank stream
  task automatic drain_in_bank_stream(int preload);
    int tail_cycle [10];
    logic [7:0] tail_line [10];
    tail_cycle = '{9, 10, 11, 12, 13, 14, 15, 17, 18, 19};
    tail_line = '{8'h00, 8'h00, 8'h01, 8'h00, 8'h04, 8'h04, 8'h00, 8'h04, 8'h00, 8'h00};
    trace_begin(preload);
    trace_update(0, 8'h00);
    trace_drain(0, 8'h00, 1'b0, 0);
    trace_update(1, 8'h04);
    trace_update(2, 8'h01);
    trace_update(3, 8'h01);
    trace_update(5, 8'h04);
    trace_update(7, 8'h01);
    trace_update(8, 8'h04);
    trace_drain(8, 8'h04, 1'b0, 0);
    foreach (tail_cycle[i]) trace_update(tail_cycle[i], tail_line[i]);
    trace_end();
    $display("drain in a bank stream: drain of cycle 8 answered at cycle %0d",
             trace_cycle(kept_rsp_edge[int'(kept_drains[1].id)]));
  endtask

  task automatic test_drain();
    logic [7:0] other;
    longint other_taken;
    for (int preload = 0; preload < 3; preload++) begin
      clear_behind_update(preload);
      update_after_clear(preload);
      longest_update_wait(preload);
      longest_drain_wait(preload);
      drain_in_bank_stream(preload);
    end

    // clear then updates at gaps 1 and 2, and races at every offset
    for (int offset = -6; offset <= 8; offset++) begin
      drain_race(8'd9, offset, 1, 1'b1, 1);
      drain_race(8'd9, offset, 2, 1'b1, 2);
      drain_race(8'd10, offset, 1, 1'b0, 0);
      drain_race(8'd11, offset, 3, 1'b1, 6);
    end

    // a drain inside a same-line stream, with another line of the bank (R5)
    wait_quiet();
    stream_line = 8'd5;
    stream_large = 2;
    stream_mode = STREAM_LINE;
    clocks(50);
    drain_queue.push_back(make_drain(8'd5, 1'b0, 0, 0));
    clocks(10);
    other_taken = model.completions_sent;
    stream_mode = STREAM_OFF;
    @(negedge clk);
    update_queue.push_back(typical_beat(8'd9, 5));
    stream_mode = STREAM_LINE;
    clocks(100);
    drain_queue.push_back(make_drain(8'd5, 1'b1, 1, 0));
    clocks(100);
    drain_queue.push_back(make_drain(8'd5, 1'b1, 1, 0));
    update_queue.push_back(typical_beat(8'd13, 5));
    clocks(200);
    if (model.lines[9].next_completion <= model.lines[9].accepted ||
        model.lines[13].next_completion <= model.lines[13].accepted)
      bench_fail("an update to another line of the bank waits behind a same-line stream");
    stream_stop();
    wait_quiet();

    // each bank: another line's update behind a same-line stream completes in bounded time
    for (int bank = 0; bank < 4; bank++)
      stream_with_other(8'(bank + 28), 8'(bank + 48));

    // drains in a row: order, empty lines, incomplete drains keep the line
    for (int i = 0; i < 12; i++) drain_queue.push_back(make_drain(8'($urandom_range(255, 0)), 1'(i % 2), i % 3, 0));
    wait_quiet();
    update_queue.push_back(typical_beat(8'd40, 5));
    update_queue.push_back(typical_beat(8'd40, 5));
    wait_quiet();
    drain_queue.push_back(make_drain(8'd40, 1'b1, 3, 0));
    drain_queue.push_back(make_drain(8'd40, 1'b1, 2, 0));
    drain_queue.push_back(make_drain(8'd40, 1'b1, 0, 0));
    drain_queue.push_back(make_drain(8'd40, 1'b1, 1, 0));
    wait_quiet();

    // random drain and update races on a few hot lines
    for (int i = 0; i < 6; i++) hot_lines[i] = 8'(i < 3 ? i * 4 : 1 + i * 4);
    stream_mode = STREAM_HOT;
    stream_idle_percent = 30;
    drain_every = 3;
    drain_next = updates_taken + 3;
    drain_min_range = 6;
    drain_clear_percent = 70;
    clocks(3000);
    stream_stop();
    stream_idle_percent = 0;
  endtask

  // TEST: REGISTERS

  task automatic register_walk();
    logic [31:0] value;
    logic [255:0] grad;
    logic [31:0] addresses [12];
    check_reset_registers();
    for (int a = 6; a < 64; a++) cfg_read_check(32'(4 * a), value);
    addresses = '{32'h1, 32'h2, 32'h3, 32'h5, 32'h106, 32'h100, 32'h104, 32'h8000_0004,
                  32'h0001_0014, 32'hFFFF_FF04, 32'h0000_0207, 32'h0000_0F08};
    foreach (addresses[i]) cfg_read_check(addresses[i], value);

    // writes that must be ignored, with STATUS bits to lose
    grad = grad_typical(1'b0, 0);
    grad[8 * 9 +: 8] = 8'hFF;
    update_queue.push_back(make_beat(8'd3, grad, 8'd20, 1'b0, 0));
    update_queue.push_back(make_beat(8'd3, {32{8'h7E}}, 8'd200, 1'b0, 0));
    wait_quiet();
    foreach (addresses[i]) cfg_write_check(addresses[i], 32'hFFFF_FFFF);
    for (int a = 0; a < 64; a++) if (a != 1 && a != 5) cfg_write_check(32'(4 * a), 32'hFFFF_FFFF);
    check_all_registers();
  endtask

  task automatic seed_round(logic [31:0] seed, int updates);
    logic [31:0] value;
    wait_quiet();
    cfg_write_check(ADDR_SEED, seed);
    cfg_read_check(ADDR_SEED, value);
    if (value != are_math::seed_value(seed)) bench_fail($sformatf("SEED reads %h after writing %h", value, seed));
    for (int i = 0; i < updates; i++) begin
      update_queue.push_back(make_beat(8'($urandom_range(255, 0)), grad_typical(1'b0, 0),
                                       8'($urandom_range(140, 110)), 1'b0, $urandom_range(1, 0)));
    end
    wait_quiet();
    cfg_read_check(ADDR_SEED, value);
    drain_lines_touched();
  endtask

  task automatic status_round();
    logic [31:0] value;
    logic [255:0] grad;
    wait_quiet();
    cfg_read_check(ADDR_STATUS, value);
    cfg_write_check(ADDR_STATUS, 32'hF);
    cfg_read_check(ADDR_STATUS, value);
    if (value != 32'h0) bench_fail($sformatf("STATUS reads %h after clearing every bit", value));
    // invalid gradient
    grad = grad_typical(1'b0, 0);
    grad[8 * 5 +: 8] = 8'h7F;
    update_queue.push_back(make_beat(8'd20, grad, 8'd120, 1'b0, 0));
    wait_quiet();
    cfg_read_check(ADDR_STATUS, value);
    // clamped addend: a low block scale takes a large update
    update_queue.push_back(make_beat(8'd21, 256'h0, 8'd10, 1'b0, 0));
    update_queue.push_back(make_beat(8'd21, grad_typical(1'b0, 50), 8'd40, 1'b0, 0));
    wait_quiet();
    cfg_read_check(ADDR_STATUS, value);
    cfg_write_check(ADDR_STATUS, 32'h2);
    cfg_read_check(ADDR_STATUS, value);
    // sums clamped at the top scale
    for (int i = 0; i < 4; i++) update_queue.push_back(make_beat(8'd22, {32{8'h76}}, 8'd254, 1'b0, 0));
    wait_quiet();
    cfg_read_check(ADDR_STATUS, value);
    cfg_write_check(ADDR_STATUS, 32'h1);
    cfg_read_check(ADDR_STATUS, value);
    cfg_write_check(ADDR_STATUS, 32'hFFFF_FFF0);
    cfg_read_check(ADDR_STATUS, value);
    // an update to a saturated line sets its bits again only through its own events
    update_queue.push_back(make_beat(8'd22, grad_typical(1'b0, 0), 8'd120, 1'b0, 0));
    wait_quiet();
    cfg_read_check(ADDR_STATUS, value);
    cfg_write_check(ADDR_STATUS, 32'hF);
    drain_lines_touched();
  endtask

  task automatic register_traffic();
    logic [31:0] value;
    stream_mode = STREAM_RANDOM;
    drain_every = 6;
    drain_next = updates_taken + 6;
    cpl_ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int i = 0; i < 40; i++) begin
      cfg_read_check(32'(4 * $urandom_range(5, 0)), value, $urandom_range(2, 0));
      if (i % 10 == 9) cfg_write_check(ADDR_STATUS, 32'($urandom_range(15, 0)), 0);
    end
    stream_stop();
    readys_high();
    wait_quiet();
    check_all_registers();
  endtask

  task automatic test_registers();
    real offsets [5];
    register_walk();
    seed_round(32'h0, 20);
    seed_round(32'h1, 20);
    seed_round(32'hFFFF_FFFF, 20);
    seed_round(32'h8000_0000, 5);
    seed_round($urandom(), 40);
    status_round();
    register_traffic();
    // cfg_clk against clk at other phases
    offsets = '{0.29, 0.588, 1.0, 2.2, 3.9};
    foreach (offsets[i]) begin
      @(posedge cfg_clk);
      cfg_stretch = offsets[i];
      seed_round($urandom(), 8);
      register_traffic();
      for (int hold = 0; hold < 4; hold++) begin
        logic [31:0] value;
        cfg_read_check(ADDR_UPDATES, value, hold);
        cfg_read_check(ADDR_ID, value, hold);
      end
    end
  endtask

  // TEST: CORE RESET

  // rst_n in each cycle of a window of streaming traffic, with beats held at the ports
  // through the reset, so that they go in at the first cycle of ready.
  task automatic core_reset_in_traffic(int offset, real phase, bit with_read);
    logic [31:0] value;
    int result;
    real ack_time;
    real fall_time;
    longint unsigned steps;
    bit read_done;
    stream_mode = STREAM_MIXED;
    for (int i = 0; i < 6; i++) hot_lines[i] = 8'($urandom_range(255, 0));
    drain_every = 5;
    drain_next = updates_taken + 5;
    clocks(30 + offset);
    #(phase * clk_period);
    set_core_reset(1'b0);
    fall_time = $realtime;
    steps = model.w_steps;
    stream_stop();
    @(negedge clk);
    update_queue.delete();
    drain_queue.delete();
    update_queue.push_back(typical_beat(8'($urandom_range(255, 0)), 10));
    drain_queue.push_back(make_drain(8'($urandom_range(255, 0)), 1'b1, 0, 0));
    #(fall_time + 6.0 * clk_period - $realtime);
    read_done = 1'b0;
    if (with_read) begin
      fork
        begin
          cfg_access(1'b0, ADDR_SEED, 32'h0, value, result, 0, ack_time);
          read_done = 1'b1;
        end
      join_none
    end
    #(fall_time + 16.0 * clk_period - $realtime);
    set_core_reset(1'b1);
    readys_high();
    if (with_read) begin
      while (!read_done) @(posedge clk);
      if (ack_time < core_reset_rise)
        bench_fail("cfg_ack rose for an access made while the core was in reset");
      if (!model.seed_seen(value, steps, model.w_steps))
        bench_fail($sformatf("SEED reads %h after a core reset", value));
    end
    wait_quiet();
    drain_lines_touched();
  endtask

  // A SEED write with rst_n alone at a clk cycle offset from its request.
  task automatic seed_write_with_reset(logic [31:0] data, int offset, int hold, output real request_time,
                                       output real fall_time, output real ack_time);
    logic [31:0] value;
    int result;
    @(posedge cfg_clk);
    request_time = $realtime + cfg_period;
    fork
      begin
        if (offset < 0) #(real'(-offset) * clk_period);
        request_time = $realtime + cfg_period;
        cfg_access(1'b1, ADDR_SEED, data, value, result, hold, ack_time);
        if (result != CFG_DONE) bench_fail("SEED write lost across a core reset");
      end
      begin
        if (offset > 0) #(real'(offset) * clk_period);
        #(0.21);
        set_core_reset(1'b0);
        fall_time = $realtime;
        #(16.0 * clk_period);
        set_core_reset(1'b1);
      end
    join
  endtask

  // rst_n alone at each clk cycle of a SEED write, which is done exactly once, and a following
  // write that a replay of the first must not overtake.
  task automatic core_reset_in_access(int offset, int hold);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] value;
    int result;
    real ack_time;
    real request_time;
    real fall_time;
    first = $urandom() | 32'h1;
    second = $urandom() | 32'h2;
    wait_quiet();
    seed_write_with_reset(first, offset, hold, request_time, fall_time, ack_time);
    cfg_access(1'b1, ADDR_SEED, second, value, result, 0, ack_time);
    clocks(40);
    cfg_access(1'b0, ADDR_SEED, 32'h0, value, result, 0, ack_time);
    if (value != second)
      bench_fail($sformatf("SEED reads %h after writes of %h and %h around a core reset (offset %0d)",
                           value, first, second, offset));
    model.set_seed(second);

    seed_write_with_reset(first, offset, hold, request_time, fall_time, ack_time);
    clocks(40);
    cfg_access(1'b0, ADDR_SEED, 32'h0, value, result, 0, ack_time);
    if (value != first && value != SEED_RESET)
      bench_fail($sformatf("SEED reads %h after a write of %h across a core reset", value, first));
    if (fall_time > ack_time && value != SEED_RESET)
      bench_fail($sformatf("SEED write repeated after a core reset that followed its cfg_ack (offset %0d)",
                           offset));
    if (fall_time + 8.0 * clk_period < request_time && value != first)
      bench_fail($sformatf("SEED write made during a core reset was lost (offset %0d)", offset));
    model.set_seed(value);
    update_queue.push_back(typical_beat(8'($urandom_range(255, 0)), 10));
    wait_quiet();
    drain_lines_touched();
  endtask

  task automatic test_reset_core();
    for (int offset = 0; offset < 16; offset++) core_reset_in_traffic(offset, 0.1 + 0.05 * offset, 1'b0);
    for (int offset = 0; offset < 6; offset++) core_reset_in_traffic(offset, 0.6, 1'b1);
    for (int offset = -12; offset < 48; offset++) core_reset_in_access(offset, (offset + 12) % 4);
    // reset while completions and responses are held
    for (int offset = 0; offset < 4; offset++) begin
      cpl_ready_mode = READY_LOW;
      rsp_ready_mode = (offset % 2 == 0) ? READY_LOW : READY_BURST;
      core_reset_in_traffic(40 + 30 * offset, 0.5, 1'b0);
    end
  endtask

  // TEST: REGISTER-PORT RESET

  task automatic cfg_reset_in_access(int step, bit write_seed, int hold);
    logic [31:0] old_seed;
    logic [31:0] new_seed;
    logic [31:0] value;
    int result;
    real ack_time;
    real fall_time;
    wait_quiet();
    old_seed = model.w;
    new_seed = $urandom() | 32'h4;
    ack_time = 0.0;
    @(posedge cfg_clk);
    fork
      begin
        if (step < 0) #(real'(-step) * clk_period);
        if (write_seed) cfg_access(1'b1, ADDR_SEED, new_seed, value, result, hold, ack_time);
        else cfg_access(1'b0, ADDR_COMPLETIONS, 32'h0, value, result, hold, ack_time);
      end
      begin
        if (step > 0) #(real'(step) * clk_period);
        #(0.13);
        cfg_reset_pulse();
      end
    join
    fall_time = cfg_reset_fall;
    // a request in the first cfg_clk cycle after the release
    cfg_access(1'b0, ADDR_SEED, 32'h0, value, result, 0, ack_time);
    if (result != CFG_DONE) bench_fail("access after a register-port reset not done");
    if (write_seed) begin
      if (value != old_seed && value != are_math::seed_value(new_seed))
        bench_fail($sformatf("SEED reads %h after a write of %h cut by a register-port reset", value,
                             new_seed));
      if (ack_time > 0.0 && ack_time < fall_time && value != are_math::seed_value(new_seed))
        bench_fail("a write acknowledged before a register-port reset did not take effect");
      model.set_seed(value);
    end else if (value != old_seed) begin
      bench_fail($sformatf("SEED reads %h after a register-port reset during a read", value));
    end
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    for (int step = -2; step < 60; step++) cfg_reset_in_access(step, 1'b1, (step + 3) % 3);
    for (int step = 0; step < 30; step += 3) cfg_reset_in_access(step, 1'b0, 1);
    // in mid-traffic, the core does not see it
    stream_mode = STREAM_MIXED;
    for (int i = 0; i < 6; i++) hot_lines[i] = 8'($urandom_range(255, 0));
    drain_every = 7;
    drain_next = updates_taken + 7;
    cpl_ready_mode = READY_BURST;
    for (int i = 0; i < 8; i++) begin
      cfg_read_check(ADDR_UPDATES, value);
      #(real'($urandom_range(30, 0)) * 0.7);
      fork
        cfg_read_check(ADDR_DRAINS, value);
        begin
          #(real'($urandom_range(40, 0)) * 1.1);
          cfg_reset_pulse();
        end
      join
      clocks(50);
    end
    stream_stop();
    readys_high();
    wait_quiet();
    check_all_registers();
  endtask

  // TEST: REGISTER-PORT RESET AT A READ

  // An acknowledge can still rise after cfg_rst_n falls, for a read that the clk side has
  // already done. Every edge with cfg_ack high must then show the register's value.
  int cut_reads = 0;
  int cut_reads_rising = 0;
  int cut_reads_holding = 0;

  // Unlike the master, this raises the request just after a rising edge of cfg_clk.
  task automatic cfg_raise_read(logic [31:0] address, output real request_time);
    @(posedge cfg_clk);
    #(0.2);
    cfg_hold_active = 1'b0;
    cfg_access_open = 1'b1;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    cfg_wdata = 32'h0;
    request_time = $realtime;
  endtask

  task automatic cfg_read_rise(logic [31:0] address, output real rise);
    real request_time;
    cfg_raise_read(address, request_time);
    do begin
      @(posedge cfg_clk);
      #(0.05);
    end while (!cfg_ack && cfg_rise - request_time < 20.0 * cfg_period);
    if (!cfg_ack) bench_fail("cfg_ack did not rise for a read with no reset");
    rise = cfg_rise - request_time;
    cfg_req = 1'b0;
    while (cfg_ack) @(negedge cfg_clk);
    cfg_access_open = 1'b0;
  endtask

  task automatic cfg_reset_at_read(logic [31:0] address, logic [31:0] expected, string name,
                                   real offset);
    real request_time;
    real fall_time;
    bit fallen;
    bit released;
    bit acked_before;
    bit acked_after;
    logic [31:0] value;
    int result;
    real ack_time;
    fallen = 1'b0;
    released = 1'b0;
    acked_before = 1'b0;
    acked_after = 1'b0;
    fall_time = 0.0;
    cfg_raise_read(address, request_time);

    // The master lowers cfg_req at the fall.
    fork
      begin
        #(offset);
        set_cfg_reset(1'b0);
        cfg_req = 1'b0;
        cfg_access_open = 1'b0;
        fall_time = $realtime - request_time;
        fallen = 1'b1;
        #(cfg_reset_minimum());
        set_cfg_reset(1'b1);
        released = 1'b1;
      end
      begin
        int after;
        after = 0;
        while (!released) begin
          @(posedge cfg_clk);
          #(0.05);
          if (fallen) after++;
          if (cfg_ack && after == 0) acked_before = 1'b1;
          if (cfg_ack && after > 0) acked_after = 1'b1;
          if (cfg_ack && cfg_rdata != expected)
            bench_fail({$sformatf("%0s read, cfg_rst_n fell %0.2f ns after cfg_req: ", name,
                                  fall_time),
                        $sformatf("cfg_rdata %h, not %h, with cfg_ack high at the cfg_clk edge ",
                                  cfg_rdata, expected),
                        $sformatf("%0.2f ns after cfg_req (edge %0d after the fall)",
                                  cfg_rise - request_time, after)});
        end
      end
    join
    cut_reads++;
    if (acked_after && !acked_before) cut_reads_rising++;
    if (acked_after && acked_before) cut_reads_holding++;

    // a normal read at once after the release
    cfg_access(1'b0, address, 32'h0, value, result, 0, ack_time);
    if (result != CFG_DONE)
      bench_fail($sformatf("%0s read not done after a register-port reset %0.2f ns into a read",
                           name, fall_time));
    if (value != expected)
      bench_fail($sformatf("%0s reads %h after a register-port reset %0.2f ns into a read, not %h",
                           name, value, fall_time, expected));
  endtask

  task automatic test_cfg_reset_read();
    logic [31:0] addresses [3];
    logic [31:0] expected [3];
    string names [3];
    real rise;
    int steps;

    // UPDATES and SEED at known values
    for (int i = 0; i < 5; i++) update_queue.push_back(typical_beat(8'(37 * i + 2), 5));
    wait_quiet();
    cfg_write_check(ADDR_SEED, 32'h6C07_8E3B);
    addresses = '{ADDR_ID, ADDR_SEED, ADDR_UPDATES};
    expected = '{ID_VALUE, model.w, 32'(model.updates_accepted)};
    names = '{"ID", "SEED", "UPDATES"};

    // The falls run from the request to two cycles past the edge at which cfg_ack of an uncut
    // read rises, 0.2 ns apart. Each register is offset by a third of the step.
    cfg_read_rise(ADDR_ID, rise);
    steps = int'((rise + 2.0 * cfg_period) / 0.2);
    for (int step = 1; step <= steps; step++) begin
      for (int r = 0; r < 3; r++)
        cfg_reset_at_read(addresses[r], expected[r], names[r],
                          0.2 * real'(step) + 0.067 * real'(r));
    end
    $display("cfg_reset_read: uncut read acknowledged %0.2f ns after the request", rise);
    $display("cfg_reset_read: %0d reads cut, cfg_ack rising after the fall in %0d, high across it in %0d",
             cut_reads, cut_reads_rising, cut_reads_holding);
  endtask

  // TEST: BOTH RESETS

  task automatic random_start_state();
    logic [31:0] value;
    wait_quiet();
    cfg_write_check(ADDR_SEED, $urandom());
    for (int i = 0; i < 4; i++) update_queue.push_back(make_beat(8'($urandom_range(255, 0)),
                                                                 {32{8'h7F}}, 8'd250, 1'b0, 0));
    stream_mode = STREAM_MIXED;
    for (int i = 0; i < 6; i++) hot_lines[i] = 8'($urandom_range(255, 0));
    drain_every = 4;
    drain_next = updates_taken + 4;
    cpl_ready_mode = READY_RANDOM;
    rsp_ready_mode = READY_BURST;
    ready_percent = 60;
    clocks($urandom_range(300, 100));
  endtask

  task automatic both_resets(int order);
    real core_length;
    real cfg_length;
    real skew;
    logic [31:0] value;
    int result;
    real ack_time;
    random_start_state();
    core_length = 16.0 * clk_period + real'($urandom_range(3, 0)) * 3.0;
    cfg_length = cfg_reset_minimum() + real'($urandom_range(3, 0)) * 4.0;
    skew = real'($urandom_range(60, 0)) * 0.5;
    fork
      begin
        if (order == 0) cfg_read_check(ADDR_UPDATES, value);
      end
      begin
        case (order)
          0: begin
            set_core_reset(1'b0);
            #(skew);
            set_cfg_reset(1'b0);
            #(cfg_length);
            set_cfg_reset(1'b1);
            #(core_length > skew + cfg_length ? core_length - skew - cfg_length : 0.3);
            set_core_reset(1'b1);
          end
          1: begin
            set_cfg_reset(1'b0);
            #(skew);
            set_core_reset(1'b0);
            #(core_length);
            set_core_reset(1'b1);
            #(cfg_length > skew + core_length ? cfg_length - skew - core_length : 0.3);
            set_cfg_reset(1'b1);
          end
          default: begin
            set_core_reset(1'b0);
            set_cfg_reset(1'b0);
            #(core_length > cfg_length ? core_length : cfg_length);
            if (skew > 15.0) begin
              set_core_reset(1'b1);
              #(skew);
              set_cfg_reset(1'b1);
            end else begin
              set_cfg_reset(1'b1);
              #(skew);
              set_core_reset(1'b1);
            end
          end
        endcase
      end
    join
    stream_stop();
    update_queue.delete();
    drain_queue.delete();
    @(negedge clk);
    // an access at once after both are released
    update_queue.push_back(typical_beat(8'($urandom_range(255, 0)), 5));
    drain_queue.push_back(make_drain(8'($urandom_range(255, 0)), 1'b0, 0, 0));
    readys_high();
    wait_quiet();
    drain_queue.push_back(make_drain(8'($urandom_range(255, 0)), 1'b0, 0, 0));
    drain_queue.push_back(make_drain(8'($urandom_range(255, 0)), 1'b0, 1, 0));
    wait_quiet();
    cfg_access(1'b0, ADDR_ID, 32'h0, value, result, 0, ack_time);
    if (value != ID_VALUE) bench_fail("ID wrong after both resets");
    cfg_read_check(ADDR_SEED, value);
    cfg_read_check(ADDR_UPDATES, value);
    cfg_read_check(ADDR_DRAINS, value);
    cfg_read_check(ADDR_COMPLETIONS, value);
    cfg_read_check(ADDR_STATUS, value);
    drain_lines_touched();
  endtask

  task automatic test_reset_both();
    for (int i = 0; i < 12; i++) both_resets(i % 3);
    // both at the minimum with a register access in progress and no traffic
    for (int i = 0; i < 6; i++) begin
      logic [31:0] value;
      wait_quiet();
      fork
        cfg_read_check(ADDR_SEED, value);
        begin
          #(real'(i) * 3.1);
          set_core_reset(1'b0);
          set_cfg_reset(1'b0);
          #(cfg_reset_minimum());
          set_core_reset(1'b1);
          set_cfg_reset(1'b1);
        end
      join
      check_reset_registers();
    end

    // In scan test the resets bypass the synchronizers. The block must come out of such a
    // reset as from any other.
    for (int i = 0; i < 3; i++) begin
      random_start_state();
      stream_stop();
      readys_high();
      wait_quiet();
      off_edges();
      test_mode = 1'b1;
      set_core_reset(1'b0);
      #(real'(i) * 2.3);
      set_cfg_reset(1'b0);
      #(cfg_reset_minimum());
      set_core_reset(1'b1);
      #(real'(i) * 1.7);
      set_cfg_reset(1'b1);
      clocks(30);
      off_edges();
      test_mode = 1'b0;
      check_reset_registers();
      update_queue.push_back(typical_beat(8'($urandom_range(255, 0)), 5));
      wait_quiet();
      drain_lines_touched();
    end
  endtask

  // TEST: RANDOM

  task automatic random_phase();
    int pick;
    logic [31:0] value;
    pick = $urandom_range(9, 0);
    stream_mode = $urandom_range(6, 1);
    stream_line = 8'($urandom_range(255, 0));
    stream_large = $urandom_range(12, 0);
    stream_idle_percent = $urandom_range(3, 0) == 0 ? $urandom_range(60, 0) : 0;
    for (int i = 0; i < 6; i++) hot_lines[i] = 8'($urandom_range(255, 0));
    drain_every = $urandom_range(12, 0);
    drain_next = updates_taken + longint'(drain_every);
    drain_clear_percent = $urandom_range(100, 0);
    drain_min_range = $urandom_range(8, 0);
    cpl_ready_mode = $urandom_range(4, 0);
    rsp_ready_mode = $urandom_range(4, 0);
    if (cpl_ready_mode == READY_LOW) cpl_ready_mode = READY_BURST;
    if (rsp_ready_mode == READY_LOW) rsp_ready_mode = READY_RANDOM;
    ready_percent = $urandom_range(95, 5);
    invalid_rate = ($urandom_range(3, 0) == 0) ? $urandom_range(50, 1) : 0;
    update_late = $urandom_range(1, 0);
    ready_late = $urandom_range(1, 0);
    fork
      clocks($urandom_range(900, 200));
      begin
        repeat ($urandom_range(4, 0)) begin
          cfg_read_check(32'(4 * $urandom_range(7, 0)), value, $urandom_range(2, 0));
          if ($urandom_range(3, 0) == 0) cfg_write_check(ADDR_STATUS, 32'($urandom_range(15, 0)));
        end
      end
    join
    case (pick)
      0: core_reset_pulse(0.1 * real'($urandom_range(9, 0)), 16 + $urandom_range(4, 0));
      1: cfg_reset_pulse();
      2: begin
        stream_stop();
        readys_high();
        wait_quiet();
        cfg_write_check(ADDR_SEED, $urandom());
        check_all_registers();
      end
      3: begin
        stream_stop();
        readys_high();
        wait_quiet();
        drain_lines_touched();
      end
      default: begin
      end
    endcase
  endtask

  task automatic test_random();
    int phases;
    phases = 60;
    for (int i = 0; i < phases; i++) random_phase();
  endtask

  // MAIN

  int seed = 1;

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_upd_valid = 1'b0;
    rx_upd_grad = '0;
    rx_upd_scale = '0;
    rx_upd_line = '0;
    rx_upd_format = 1'b0;
    rx_upd_tag = '0;
    rx_cpl_ready = 1'b1;
    drn_req_valid = 1'b0;
    drn_req_line = '0;
    drn_req_clear = 1'b0;
    drn_req_min_count = '0;
    drn_req_id = '0;
    drn_rsp_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int i = 0; i < 8; i++) recent_lines[i] = 8'(i);
    for (int i = 0; i < 6; i++) hot_lines[i] = 8'(i);
    for (int i = 0; i < 7; i++) begin
      rescale_hits[i] = 0;
      rescale_after_rescale[i] = 0;
    end
    model = new();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    depth_sweep = $test$plusargs("depth_sweep");
    trace = $test$plusargs("trace");

    #(20.0 * clk_period);
    set_core_reset(1'b1);
    #(cfg_reset_minimum() - 20.0 * clk_period + 3.0);
    set_cfg_reset(1'b1);
    clocks(20);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "datapath": test_datapath();
      "count": test_count();
      "backpressure": test_backpressure();
      "drain": test_drain();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_cfg": begin
        test_reset_cfg();
        test_cfg_reset_read();
      end
      "reset_both": test_reset_both();
      "cfg_reset_read": test_cfg_reset_read();
      "random": test_random();
      default: bench_fail($sformatf("unknown test %0s", test_name));
    endcase
    finish_run();
  end

  // Each run ends well inside its time, so a hang ends here.
  initial begin
    real limit_ns;
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    case (name)
      "count": limit_ns = 150000.0;
      "random": limit_ns = 200000.0;
      "registers": limit_ns = 120000.0;
      "reset_cfg": limit_ns = 180000.0;
      "cfg_reset_read": limit_ns = 120000.0;
      default: limit_ns = 60000.0;
    endcase
    #(limit_ns);
    bench_fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
  end

endmodule
