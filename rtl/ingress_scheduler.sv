// Ingress buffer with its random state, and the bank scheduler for updates and drains.
module ingress_scheduler #(
  parameter int INGRESS_DEPTH = 2
) (
  input  logic         clk,
  input  logic         port_reset,
  input  logic         logic_reset,
  input  logic         scan_en,

  input  logic         rx_upd_valid,
  output logic         rx_upd_ready,
  input  logic [255:0] rx_upd_grad,
  input  logic [7:0]   rx_upd_scale,
  input  logic [7:0]   rx_upd_line,
  input  logic         rx_upd_format,
  input  logic [22:0]  rx_upd_tag,

  input  logic         seed_load,
  input  logic [31:0]  seed_value,
  output logic [31:0]  random_state,
  output logic         update_accepted,

  input  logic         drain_head_valid,
  input  logic [7:0]   drain_head_line,
  input  logic [1:0]   drain_count,
  input  logic         drain_landing,
  output logic         drain_issue,

  input  logic         completion_pop,
  input  logic         response_pop,

  output logic [3:0]   read_enable,
  output logic [23:0]  read_row,

  output logic         issue_valid,
  output logic [1:0]   issue_bank,
  output logic [3:2]   issue_gap,

  output logic         stage2_valid,
  output logic [3:0]   stage2_gap,
  output logic [7:0]   stage2_line,
  output logic [22:0]  stage2_tag,
  output logic [7:0]   stage2_scale,
  output logic         stage2_format,
  output logic [255:0] stage2_grad,
  output logic [31:0]  stage2_random
);

  localparam int ENTRIES = INGRESS_DEPTH + 4;
  localparam int PAYLOAD = 328;
  localparam int LINE_LSB = 256;
  localparam int SCALE_LSB = 264;
  localparam int FORMAT_BIT = 272;
  localparam int TAG_LSB = 273;
  localparam int RANDOM_LSB = 296;
  localparam logic [31:0] RANDOM_RESET = 32'h2545F491;

  logic                            landing;
  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0]              write_select;     // one-hot free entry that takes the next beat
  logic [PAYLOAD-1:0]              entry_payload [ENTRIES];
  logic [ENTRIES-1:0]              entry_older [ENTRIES];  // [e][f] set when entry f is older than e
  logic [ENTRIES-1:0][1:0]         drains_ahead;     // queued drains accepted before the entry
  logic [ENTRIES-1:0]              issue;
  logic                            issue_any;

  assign landing = rx_upd_valid && rx_upd_ready;

  // RANDOM STATE
  // The register steps in the cycle after a landing, so that the update valid reaches a single
  // flop. The state seen by the next beat and by the register port is the register with that
  // pending step applied.
  logic        random_pending;
  logic [31:0] random_register;
  logic [31:0] random_register_step;
  logic [31:0] random_step;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] shifted13;
    logic [31:0] shifted17;
    shifted13 = state ^ (state << 13);
    shifted17 = shifted13 ^ (shifted13 >> 17);
    return shifted17 ^ (shifted17 << 5);
  endfunction

  assign random_register_step = xorshift(random_register);
  assign random_state = random_pending ? random_register_step : random_register;
  assign random_step = xorshift(random_state);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      random_register <= RANDOM_RESET;
      random_pending <= 1'b0;
    end else begin
      random_register <= seed_load ? seed_value : random_state;
      random_pending <= landing && !seed_load;
    end
  end

  // INGRESS ENTRIES
  logic [PAYLOAD-1:0] incoming;

  assign incoming = {random_step, rx_upd_tag, rx_upd_format, rx_upd_scale, rx_upd_line, rx_upd_grad};

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic               entry_clock;
    logic [PAYLOAD-1:0] payload;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (write_select[e])
        payload <= incoming;
    end

    assign entry_payload[e] = payload;
  end

  // IN-FLIGHT TABLE
  // Slot g holds the update issued g + 1 cycles ago.
  logic [3:0]      flight_valid;
  logic [3:0][7:0] flight_line;
  logic [7:0]      issued_line;
  logic [3:0]      port_free;

  always_ff @(posedge clk) begin
    if (logic_reset)
      flight_valid <= '0;
    else
      flight_valid <= {flight_valid[2:0], issue_any};
  end

  always_ff @(posedge clk) begin
    flight_line <= {flight_line[2:0], issued_line};
  end

  for (genvar b = 0; b < 4; b++) begin : g_port
    assign port_free[b] = !(flight_valid[3] && flight_line[3][1:0] == 2'(b));
  end

  // CREDITS
  logic [3:0] completion_used;    // completion entries held or owed, 0 to 8
  logic [1:0] response_used;      // response entries held or owed, 0 to 2
  logic       completion_credit;
  logic       response_credit;

  assign completion_credit = !completion_used[3];
  assign response_credit = !response_used[1];

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      completion_used <= '0;
      response_used <= '0;
    end else begin
      completion_used <= completion_used + 4'(issue_any) - 4'(completion_pop);
      response_used <= response_used + 2'(drain_issue) - 2'(response_pop);
    end
  end

  // ISSUE
  logic [ENTRIES-1:0]      candidate;
  logic [ENTRIES-1:0]      forwarded;
  logic [ENTRIES-1:0][3:0] entry_gap;
  logic [ENTRIES-1:0][1:0] entry_bank;
  logic [3:0][ENTRIES-1:0] bank_is;
  logic [ENTRIES-1:0]      first_in_bank;
  logic [ENTRIES-1:0]      issuable;
  logic [ENTRIES-1:0]      drain_behind;
  logic                    drain_candidate;
  logic [1:0]              drain_bank;
  logic [3:0]              drain_match;

  assign drain_candidate = drain_head_valid && response_credit;
  assign drain_bank = drain_head_line[1:0];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_issue
    logic [7:0]         line;
    logic [3:0]         match;
    logic [ENTRIES-1:0] older_in_bank;
    logic               drain_in_front;

    assign line = entry_payload[e][LINE_LSB +: 8];
    assign entry_bank[e] = line[1:0];

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign bank_is[b][e] = line[1:0] == 2'(b);
    end
    assign candidate[e] = entry_valid[e] && completion_credit;

    for (genvar g = 0; g < 4; g++) begin : g_match
      assign match[g] = flight_valid[g] && flight_line[g] == line;
    end

    assign forwarded[e] = |match;
    assign entry_gap[e][0] = match[0];
    assign entry_gap[e][1] = match[1] && !match[0];
    assign entry_gap[e][2] = match[2] && !match[1] && !match[0];
    assign entry_gap[e][3] = match[3] && !match[2] && !match[1] && !match[0];

    for (genvar f = 0; f < ENTRIES; f++) begin : g_older
      assign older_in_bank[f] = candidate[f] && entry_older[e][f] && entry_bank[f] == line[1:0];
    end

    assign drain_in_front = drain_candidate && drains_ahead[e] != 2'd0 && drain_bank == line[1:0];
    assign first_in_bank[e] = candidate[e] && !(|older_in_bank) && !drain_in_front;
    assign issuable[e] = first_in_bank[e] && (forwarded[e] || port_free[line[1:0]]);
    assign drain_behind[e] = candidate[e] && drains_ahead[e] == 2'd0 && line[1:0] == drain_bank;
  end

  // Oldest first among the entries that may issue.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_oldest
    assign issue[e] = issuable[e] && !(|(issuable & entry_older[e]));
  end

  assign issue_any = |issue;

  for (genvar g = 0; g < 4; g++) begin : g_drain_match
    assign drain_match[g] = flight_valid[g] && flight_line[g] == drain_head_line;
  end

  assign drain_issue = drain_candidate && !(|drain_behind) && port_free[drain_bank] && !(|drain_match);

  // ISSUED UPDATE
  logic [7:0]  issued_line_select;
  logic [3:0]  issued_gap;

  always_comb begin
    issued_line_select = '0;
    issued_gap = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      issued_line_select = issued_line_select | ({8{issue[e]}} & entry_payload[e][LINE_LSB +: 8]);
      issued_gap = issued_gap | ({4{issue[e]}} & entry_gap[e]);
    end
  end

  assign issued_line = issued_line_select;
  assign issue_valid = issue_any;
  assign issue_bank = issued_line[1:0];
  assign issue_gap = issued_gap[3:2];

  // BANK READS
  for (genvar b = 0; b < 4; b++) begin : g_read
    logic drain_here;

    assign drain_here = drain_issue && drain_bank == 2'(b);
    assign read_enable[b] = (|(issue & ~forwarded & bank_is[b])) || drain_here;
    assign read_row[6*b +: 6] = drain_here ? drain_head_line[7:2] : issued_line[7:2];
  end

  // STAGE 2 REGISTERS
  logic               stage2_clock;
  logic [ENTRIES-1:0] stage2_entry;
  logic [PAYLOAD-1:0] stage2_payload;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (issue_any),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge clk) begin
    if (logic_reset)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= issue_any;
  end

  always_ff @(posedge stage2_clock) begin
    stage2_entry <= issue;
    stage2_gap <= issued_gap;
    stage2_line <= issued_line;
  end

  // The payload is selected in S2 from the issued entry. A freed entry takes its next beat at the
  // end of S2 at the earliest, and the select keeps the 328-bit fanout out of the issue cycle.
  always_comb begin
    stage2_payload = '0;
    for (int e = 0; e < ENTRIES; e++)
      stage2_payload = stage2_payload | ({PAYLOAD{stage2_entry[e]}} & entry_payload[e]);
  end

  assign stage2_tag = stage2_payload[TAG_LSB +: 23];
  assign stage2_scale = stage2_payload[SCALE_LSB +: 8];
  assign stage2_format = stage2_payload[FORMAT_BIT];
  assign stage2_grad = stage2_payload[255:0];
  assign stage2_random = stage2_payload[RANDOM_LSB +: 32];

  // OCCUPANCY
  logic [ENTRIES-1:0] valid_idle;
  logic [ENTRIES-1:0] valid_taken;
  logic [ENTRIES-1:0] free_idle;
  logic [ENTRIES-1:0] free_taken;
  logic [ENTRIES-1:0] select_idle;
  logic [ENTRIES-1:0] select_taken;
  logic [1:0]         drain_count_next;

  assign valid_idle = entry_valid & ~issue;
  assign valid_taken = valid_idle | (write_select & {ENTRIES{rx_upd_ready}});
  assign free_idle = ~valid_idle;
  assign free_taken = ~valid_taken;
  assign select_idle = free_idle & (~free_idle + ENTRIES'(1));
  assign select_taken = free_taken & (~free_taken + ENTRIES'(1));
  assign drain_count_next = drain_count + 2'(drain_landing) - 2'(drain_issue);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      entry_valid <= '0;
      write_select <= ENTRIES'(1);
      update_accepted <= 1'b0;
    end else begin
      entry_valid <= rx_upd_valid ? valid_taken : valid_idle;
      write_select <= rx_upd_valid ? select_taken : select_idle;
      update_accepted <= landing;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset)
      rx_upd_ready <= 1'b0;
    else
      rx_upd_ready <= rx_upd_valid ? (|free_taken) : (|free_idle);
  end

  // AGE
  // The free entry under the write select takes its age row, its column and its drain count in
  // every cycle, so that they are right when the beat lands and need no input of the cycle.
  always_ff @(posedge clk) begin
    for (int x = 0; x < ENTRIES; x++) begin
      for (int f = 0; f < ENTRIES; f++) begin
        if (write_select[x])
          entry_older[x][f] <= entry_valid[f];
        else if (write_select[f])
          entry_older[x][f] <= 1'b0;
      end
      if (write_select[x])
        drains_ahead[x] <= drain_count_next;
      else if (drain_issue && drains_ahead[x] != 2'd0)
        drains_ahead[x] <= drains_ahead[x] - 2'd1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!logic_reset) begin
      assert ((issue & (issue - ENTRIES'(1))) == '0);
      assert (!(landing && (write_select & entry_valid) != '0));
      assert (!(landing && write_select == '0));
      assert (!(issue_any && drain_issue && issued_line[1:0] == drain_bank));
      assert (completion_used <= 4'd8);
    end
  end

endmodule
