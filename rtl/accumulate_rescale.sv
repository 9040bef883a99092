// Add-and-rescale datapath with same-line forwarding, write-back and the completion buffer.
module accumulate_rescale (
  input  logic          clk,
  input  logic          port_reset,
  input  logic          logic_reset,
  input  logic          scan_en,

  input  logic          issue_valid,
  input  logic [1:0]    issue_bank,
  input  logic [3:2]    issue_gap,         // gaps 3 and 4, forwarded from R4 and R5

  input  logic          stage2_valid,
  input  logic [3:0]    stage2_gap,        // one-hot, gaps 1 to 4
  input  logic [7:0]    stage2_line,
  input  logic [22:0]   stage2_tag,
  input  logic [7:0]    stage2_scale,
  input  logic          stage2_format,

  input  logic [2047:0] bank_read_data,
  input  logic [111:0]  bank_read_meta,
  input  logic [3:0]    bank_read_live,

  output logic          stage3_valid,
  output logic [7:0]    base_scale,
  input  logic [1087:0] lane_addend,

  output logic [3:0]    write_enable,
  output logic [5:0]    write_row,
  output logic [511:0]  write_data,
  output logic [27:0]   write_meta,

  output logic          rx_cpl_valid,
  input  logic          rx_cpl_ready,
  output logic [22:0]   rx_cpl_tag,
  output logic [7:0]    rx_cpl_line,
  output logic [15:0]   rx_cpl_count,
  output logic          rx_cpl_flag,

  output logic          completion_pop,
  output logic          completion_transferred,
  output logic [3:0]    status_set
);

  localparam int COMPLETION_ENTRIES = 8;

  // R4 and R5
  logic         result_valid;
  logic [511:0] result_data;
  logic [7:0]   result_scale;
  logic [15:0]  result_count;
  logic [3:0]   result_status;
  logic         result_incremented;   // the update raised the block scale
  logic         result_scale_max;     // scale is 254
  logic [7:0]   result_line;
  logic [22:0]  result_tag;
  logic [511:0] written_data;
  logic [7:0]   written_scale;
  logic [15:0]  written_count;
  logic [3:0]   written_status;

  // CAPTURE SELECTS
  // The capture mux is split into 32-bit slices, and each slice has its own copy of the one-hot
  // bank select and of the forwarding selects, loaded with stage2_line. A single select pair
  // from the scheduler reached the 540 mux bits through four buffer levels and missed setup.
  localparam int SLICES = 16;
  localparam int META_SLICE = SLICES;

  logic       select_clock;
  logic [3:0] slice_bank [SLICES + 1];
  logic [3:2] slice_gap [SLICES + 1];

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  // Synthesis merges registers with equal inputs, so each copy is kept.
  for (genvar s = 0; s <= SLICES; s++) begin : g_select
    logic [3:0] bank;
    logic [3:2] gap;

    (* keep *) always_ff @(posedge select_clock) begin
      bank <= 4'b0001 << issue_bank;
      gap <= issue_gap;
    end

    assign slice_bank[s] = bank;
    assign slice_gap[s] = gap;
  end

  // OPERAND CAPTURE
  logic [511:0] capture_data;
  logic [7:0]   capture_scale;
  logic [15:0]  capture_count;
  logic [3:0]   capture_status;
  logic [27:0]  read_meta;
  logic         read_live;
  logic [8:0]   empty_sum;
  logic [7:0]   empty_scale;

  logic [31:0]       slice_data [SLICES];
  logic [SLICES-1:0] slice_live;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_data[s] = '0;
      slice_live[s] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        slice_data[s] = slice_data[s] | ({32{slice_bank[s][b]}} & bank_read_data[512*b + 32*s +: 32]);
        slice_live[s] = slice_live[s] | (slice_bank[s][b] & bank_read_live[b]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (slice_gap[s][2])
        capture_data[32*s +: 32] = result_data[32*s +: 32];
      else if (slice_gap[s][3])
        capture_data[32*s +: 32] = written_data[32*s +: 32];
      else if (slice_live[s])
        capture_data[32*s +: 32] = slice_data[s];
      else
        capture_data[32*s +: 32] = '0;
    end
  end

  always_comb begin
    read_meta = '0;
    read_live = 1'b0;
    for (int b = 0; b < 4; b++) begin
      read_meta = read_meta | ({28{slice_bank[META_SLICE][b]}} & bank_read_meta[28*b +: 28]);
      read_live = read_live | (slice_bank[META_SLICE][b] & bank_read_live[b]);
    end
  end

  assign empty_sum = {1'b0, stage2_scale} + (stage2_format ? 9'd7 : 9'd0);
  assign empty_scale = (empty_sum > 9'd254) ? 8'd254 : empty_sum[7:0];

  always_comb begin
    if (slice_gap[META_SLICE][2]) begin
      capture_scale = result_scale;
      capture_count = result_count;
      capture_status = result_status;
    end else if (slice_gap[META_SLICE][3]) begin
      capture_scale = written_scale;
      capture_count = written_count;
      capture_status = written_status;
    end else if (read_live) begin
      capture_scale = read_meta[7:0];
      capture_count = read_meta[23:8];
      capture_status = read_meta[27:24];
    end else begin
      capture_scale = empty_scale;
      capture_count = '0;
      capture_status = '0;
    end
  end

  // STAGE 3 REGISTERS
  logic         stage3_clock;
  logic         stage3_gap1;
  logic         stage3_gap2;
  logic [7:0]   stage3_line;
  logic [22:0]  stage3_tag;
  logic [511:0] operand3_data;
  logic [7:0]   operand3_scale;
  logic [15:0]  operand3_count;
  logic [3:0]   operand3_status;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge clk) begin
    if (logic_reset)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always_ff @(posedge stage3_clock) begin
    stage3_gap1 <= stage2_gap[0];
    stage3_gap2 <= stage2_gap[1];
    stage3_line <= stage2_line;
    stage3_tag <= stage2_tag;
    operand3_data <= capture_data;
    operand3_scale <= capture_scale;
    operand3_count <= capture_count;
    operand3_status <= capture_status;
  end

  // BASE SCALE
  // At gap 1 the predecessor is still in S4, so the lanes align to the scale of its operand and
  // S4 picks the B + 1 alignment if the predecessor raised the scale.
  logic         stage4_valid;
  logic         stage4_gap1;
  logic [7:0]   stage4_line;
  logic [22:0]  stage4_tag;
  logic [7:0]   stage4_base;
  logic [511:0] operand4_data;
  logic [7:0]   operand4_scale;
  logic [15:0]  operand4_count;
  logic [3:0]   operand4_status;
  logic         operand4_scale_max;
  logic [511:0] operand4_next_data;
  logic [7:0]   operand4_next_scale;
  logic [15:0]  operand4_next_count;
  logic [3:0]   operand4_next_status;
  logic         operand4_next_scale_max;
  logic [511:0] sum_data;
  logic [7:0]   sum_scale;
  logic         sum_scale_max;
  logic [15:0]  sum_count;
  logic [3:0]   sum_status;

  always_comb begin
    if (stage3_gap1)
      base_scale = operand4_scale;
    else if (stage3_gap2)
      base_scale = result_scale;
    else
      base_scale = operand3_scale;
  end

  // OPERAND SELECT
  // A gap-1 successor takes the S4 sum into its operand register, so that the S4 loop runs from
  // that register alone and no select with a 512-bit fanout sits at its head.
  logic [511:0] operand4_held_data;

  assign operand4_held_data = stage3_gap2 ? result_data : operand3_data;

  always_comb begin
    if (stage3_gap1) begin
      operand4_next_scale = sum_scale;
      operand4_next_count = sum_count;
      operand4_next_status = sum_status;
      operand4_next_scale_max = sum_scale_max;
    end else if (stage3_gap2) begin
      operand4_next_scale = result_scale;
      operand4_next_count = result_count;
      operand4_next_status = result_status;
      operand4_next_scale_max = result_scale_max;
    end else begin
      operand4_next_scale = operand3_scale;
      operand4_next_count = operand3_count;
      operand4_next_status = operand3_status;
      operand4_next_scale_max = operand3_scale == 8'd254;
    end
  end

  // STAGE 4 REGISTERS
  logic stage4_clock;

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clock)
  );

  always_ff @(posedge clk) begin
    if (logic_reset)
      stage4_valid <= 1'b0;
    else
      stage4_valid <= stage3_valid;
  end

  always_ff @(posedge stage4_clock) begin
    stage4_gap1 <= stage3_gap1;
    stage4_line <= stage3_line;
    stage4_tag <= stage3_tag;
    stage4_base <= base_scale;
    operand4_data <= operand4_next_data;
    operand4_scale <= operand4_next_scale;
    operand4_count <= operand4_next_count;
    operand4_status <= operand4_next_status;
    operand4_scale_max <= operand4_next_scale_max;
  end

  // ADD AND RESCALE
  // Every lane adds both alignments, and each sum has its shifted and clamped forms ready, so
  // that the B + 1 choice and the block overflow only steer the last selects.
  logic        use_next_alignment;
  logic [31:0] overflow_base;
  logic [31:0] overflow_next;
  logic [31:0] lane_saturated_base;
  logic [31:0] lane_saturated_next;
  logic [31:0] lane_invalid;
  logic        block_overflow;

  assign use_next_alignment = stage4_gap1 & result_incremented;

  for (genvar i = 0; i < 32; i++) begin : g_sum
    logic [14:0] addend_base;
    logic [14:0] addend_next;
    logic        sign;
    logic [15:0] accumulator;
    logic [15:0] saturation;
    logic [16:0] sum_base;
    logic [16:0] sum_next;
    logic [15:0] rescaled_base;
    logic [15:0] rescaled_next;
    logic [15:0] plain;
    logic [15:0] rescaled;
    logic [15:0] forward_plain;
    logic [15:0] forward_rescaled;

    assign addend_base = lane_addend[34*i +: 15];
    assign addend_next = lane_addend[34*i+15 +: 15];
    assign sign = lane_addend[34*i+30];
    assign lane_saturated_base[i] = lane_addend[34*i+31];
    assign lane_saturated_next[i] = lane_addend[34*i+32];
    assign lane_invalid[i] = lane_addend[34*i+33];
    assign accumulator = operand4_data[16*i +: 16];
    assign saturation = {accumulator[15], {15{~accumulator[15]}}};

    assign sum_base = {accumulator[15], accumulator} + {sign, sign, addend_base} + {16'd0, sign};
    assign sum_next = {accumulator[15], accumulator} + {sign, sign, addend_next} + {16'd0, sign};
    assign overflow_base[i] = sum_base[16] ^ sum_base[15];
    assign overflow_next[i] = sum_next[16] ^ sum_next[15];

    // At scale 254 an overflowing lane clamps to the sign of its accumulator.
    assign rescaled_base = operand4_scale_max ? (overflow_base[i] ? saturation : sum_base[15:0]) : sum_base[16:1];
    assign rescaled_next = operand4_scale_max ? (overflow_next[i] ? saturation : sum_next[15:0]) : sum_next[16:1];

    assign plain = use_next_alignment ? sum_next[15:0] : sum_base[15:0];
    assign rescaled = use_next_alignment ? rescaled_next : rescaled_base;
    assign sum_data[16*i +: 16] = block_overflow ? rescaled : plain;

    // The block overflow arrives last, so it is also the last select into the operand register.
    assign forward_plain = stage3_gap1 ? plain : operand4_held_data[16*i +: 16];
    assign forward_rescaled = stage3_gap1 ? rescaled : operand4_held_data[16*i +: 16];
    assign operand4_next_data[16*i +: 16] = block_overflow ? forward_rescaled : forward_plain;
  end

  assign block_overflow = use_next_alignment ? (|overflow_next) : (|overflow_base);

  logic count_full;
  logic lane_saturated;
  logic scale_raised;

  assign count_full = operand4_count == 16'hFFFF;
  assign lane_saturated = use_next_alignment ? (|lane_saturated_next) : (|lane_saturated_base);
  assign scale_raised = block_overflow & ~operand4_scale_max;
  assign sum_scale = scale_raised ? operand4_scale + 8'd1 : operand4_scale;
  assign sum_scale_max = scale_raised ? (operand4_scale == 8'd253) : operand4_scale_max;
  assign sum_count = count_full ? operand4_count : operand4_count + 16'd1;
  assign sum_status[0] = operand4_status[0] | lane_saturated;
  assign sum_status[1] = operand4_status[1] | (|lane_invalid);
  assign sum_status[2] = operand4_status[2] | count_full;
  assign sum_status[3] = operand4_status[3] | (block_overflow & operand4_scale_max);

  // RESULT REGISTER R4
  logic result_clock;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge clk) begin
    if (logic_reset)
      result_valid <= 1'b0;
    else
      result_valid <= stage4_valid;
  end

  always_ff @(posedge result_clock) begin
    result_data <= sum_data;
    result_scale <= sum_scale;
    result_count <= sum_count;
    result_status <= sum_status;
    result_incremented <= scale_raised;
    result_scale_max <= sum_scale_max;
    result_line <= stage4_line;
    result_tag <= stage4_tag;
  end

  // WRITTEN LINE R5
  logic written_clock;

  clock_gate u_written_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (written_clock)
  );

  always_ff @(posedge written_clock) begin
    written_data <= result_data;
    written_scale <= result_scale;
    written_count <= result_count;
    written_status <= result_status;
  end

  // WRITE-BACK
  for (genvar b = 0; b < 4; b++) begin : g_write
    assign write_enable[b] = result_valid && result_line[1:0] == 2'(b);
  end

  assign write_row = result_line[7:2];
  assign write_data = result_data;
  assign write_meta = {result_status, result_count, result_scale};
  assign status_set = result_valid ? result_status : 4'd0;

  // COMPLETION BUFFER
  logic [2:0]  completion_write;
  logic [2:0]  completion_read;
  logic [3:0]  completion_count;
  logic        completion_load;
  logic [47:0] completion_word;
  logic [COMPLETION_ENTRIES-1:0][47:0] completion_entry;

  assign completion_word = {result_status != 4'd0, result_count, result_line, result_tag};

  for (genvar j = 0; j < COMPLETION_ENTRIES; j++) begin : g_completion
    logic        entry_clock;
    logic        entry_write;
    logic [47:0] entry;

    assign entry_write = result_valid && completion_write == 3'(j);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (entry_write)
        entry <= completion_word;
    end

    assign completion_entry[j] = entry;
  end

  assign completion_load = (completion_count != 4'd0) && (!rx_cpl_valid || rx_cpl_ready);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      completion_write <= '0;
      completion_read <= '0;
      completion_count <= '0;
      completion_pop <= 1'b0;
      completion_transferred <= 1'b0;
    end else begin
      if (result_valid)
        completion_write <= completion_write + 3'd1;
      if (completion_load)
        completion_read <= completion_read + 3'd1;
      completion_count <= completion_count + 4'(result_valid) - 4'(completion_load);
      completion_pop <= completion_load;
      completion_transferred <= rx_cpl_valid && rx_cpl_ready;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (port_reset)
      rx_cpl_valid <= 1'b0;
    else
      rx_cpl_valid <= completion_load || (rx_cpl_valid && !rx_cpl_ready);
  end

  always_ff @(posedge clk) begin
    if (completion_load)
      {rx_cpl_flag, rx_cpl_count, rx_cpl_line, rx_cpl_tag} <= completion_entry[completion_read];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!logic_reset) begin
      if (stage4_valid)
        assert (operand4_scale == stage4_base + 8'(use_next_alignment));
      assert (!(result_valid && completion_count == 4'd8 && !completion_load));
      assert (!stage2_valid || (stage2_gap & (stage2_gap - 4'd1)) == 4'd0);
    end
  end

endmodule
