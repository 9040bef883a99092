// Drain request entries, line read-out with optional clear, and the response buffer.
module drain_port (
  input  logic          clk,
  input  logic          port_reset,
  input  logic          logic_reset,
  input  logic          scan_en,

  input  logic          drn_req_valid,
  output logic          drn_req_ready,
  input  logic [7:0]    drn_req_line,
  input  logic          drn_req_clear,
  input  logic [15:0]   drn_req_min_count,
  input  logic [6:0]    drn_req_id,

  output logic          drn_rsp_valid,
  input  logic          drn_rsp_ready,
  output logic [511:0]  drn_rsp_data,
  output logic [7:0]    drn_rsp_scale,
  output logic [15:0]   drn_rsp_count,
  output logic [6:0]    drn_rsp_id,
  output logic          drn_rsp_complete,

  output logic          head_valid,
  output logic [7:0]    head_line,
  output logic [1:0]    request_count,
  output logic          request_landing,
  input  logic          drain_issue,

  input  logic [2047:0] bank_read_data,
  input  logic [111:0]  bank_read_meta,
  input  logic [3:0]    bank_read_live,
  output logic [3:0]    clear_enable,
  output logic [5:0]    clear_row,

  output logic          response_pop,
  output logic          drain_accepted
);

  // REQUEST ENTRIES
  // Request word: id [31:25], min_count [24:9], clear [8], line [7:0].
  logic [1:0]       request_valid;
  logic             request_write;
  logic             request_head;
  logic [1:0][31:0] request_entry;
  logic [1:0]       request_valid_next;
  logic [1:0]       request_count_next;
  logic [31:0]      request_word;
  logic [31:0]      head_word;

  assign request_landing = drn_req_valid && drn_req_ready;
  assign request_word = {drn_req_id, drn_req_min_count, drn_req_clear, drn_req_line};

  for (genvar j = 0; j < 2; j++) begin : g_request
    logic        entry_clock;
    logic        entry_select;
    logic [31:0] entry;

    assign entry_select = request_write == 1'(j) && !request_valid[j];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_select),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (entry_select)
        entry <= request_word;
    end

    assign request_entry[j] = entry;

    assign request_valid_next[j] = (request_valid[j] && !(drain_issue && request_head == 1'(j)))
                                   || (request_landing && request_write == 1'(j));
  end

  assign request_count_next = 2'(request_valid_next[0]) + 2'(request_valid_next[1]);
  assign request_count = 2'(request_valid[0]) + 2'(request_valid[1]);

  // HEAD REGISTER
  // The head request is kept in its own register, because its line starts the scheduler's
  // issue decision.
  logic        head_next;
  logic [31:0] head_word_next;

  assign head_next = request_head ^ drain_issue;
  assign head_word_next = (request_landing && request_write == head_next) ? request_word : request_entry[head_next];

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      request_valid <= '0;
      request_write <= 1'b0;
      request_head <= 1'b0;
      head_valid <= 1'b0;
      drain_accepted <= 1'b0;
    end else begin
      request_valid <= request_valid_next;
      if (request_landing)
        request_write <= !request_write;
      request_head <= head_next;
      head_valid <= request_valid_next[head_next];
      drain_accepted <= request_landing;
    end
  end

  always_ff @(posedge clk) begin
    head_word <= head_word_next;
  end

  assign head_line = head_word[7:0];

  always_ff @(posedge clk) begin
    if (port_reset)
      drn_req_ready <= 1'b0;
    else
      drn_req_ready <= request_count_next != 2'd2;
  end

  // READ STAGE
  logic        read_clock;
  logic        read_valid;
  logic [7:0]  read_line;
  logic        read_clear;
  logic [15:0] read_min_count;
  logic [6:0]  read_id;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (drain_issue),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge clk) begin
    if (logic_reset)
      read_valid <= 1'b0;
    else
      read_valid <= drain_issue;
  end

  always_ff @(posedge read_clock) begin
    read_line <= head_word[7:0];
    read_clear <= head_word[8];
    read_min_count <= head_word[24:9];
    read_id <= head_word[31:25];
  end

  logic [511:0] line_data;
  logic [23:0]  line_meta;     // count and scale
  logic         line_live;
  logic [15:0]  line_count;
  logic [7:0]   line_scale;
  logic         line_complete;
  logic [543:0] response_word;

  always_comb begin
    case (read_line[1:0])
      2'd0: begin
        line_data = bank_read_data[511:0];
        line_meta = bank_read_meta[23:0];
        line_live = bank_read_live[0];
      end
      2'd1: begin
        line_data = bank_read_data[1023:512];
        line_meta = bank_read_meta[51:28];
        line_live = bank_read_live[1];
      end
      2'd2: begin
        line_data = bank_read_data[1535:1024];
        line_meta = bank_read_meta[79:56];
        line_live = bank_read_live[2];
      end
      default: begin
        line_data = bank_read_data[2047:1536];
        line_meta = bank_read_meta[107:84];
        line_live = bank_read_live[3];
      end
    endcase
  end

  assign line_count = line_live ? line_meta[23:8] : 16'd0;
  assign line_scale = line_live ? line_meta[7:0] : 8'd0;
  assign line_complete = line_count >= read_min_count;
  assign response_word = {line_complete, read_id, line_count, line_scale, line_live ? line_data : 512'd0};

  for (genvar b = 0; b < 4; b++) begin : g_clear
    assign clear_enable[b] = read_valid && read_clear && line_complete && read_line[1:0] == 2'(b);
  end

  assign clear_row = read_line[7:2];

  // RESPONSE BUFFER
  logic              response_write;
  logic              response_read;
  logic [1:0]        response_count;
  logic              response_load;
  logic [1:0][543:0] response_entry;

  for (genvar j = 0; j < 2; j++) begin : g_response
    logic         entry_clock;
    logic         entry_write;
    logic [543:0] entry;

    assign entry_write = read_valid && response_write == 1'(j);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (entry_write)
        entry <= response_word;
    end

    assign response_entry[j] = entry;
  end

  assign response_load = (response_count != 2'd0) && (!drn_rsp_valid || drn_rsp_ready);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      response_write <= 1'b0;
      response_read <= 1'b0;
      response_count <= '0;
      response_pop <= 1'b0;
    end else begin
      if (read_valid)
        response_write <= !response_write;
      if (response_load)
        response_read <= !response_read;
      response_count <= response_count + 2'(read_valid) - 2'(response_load);
      response_pop <= response_load;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (port_reset)
      drn_rsp_valid <= 1'b0;
    else
      drn_rsp_valid <= response_load || (drn_rsp_valid && !drn_rsp_ready);
  end

  always_ff @(posedge clk) begin
    if (response_load)
      {drn_rsp_complete, drn_rsp_id, drn_rsp_count, drn_rsp_scale, drn_rsp_data} <= response_entry[response_read];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!logic_reset) begin
      assert (!(drain_issue && !head_valid));
      assert (head_valid == request_valid[request_head]);
      assert (!head_valid || head_word == request_entry[request_head]);
      assert (!(request_landing && request_valid[request_write]));
      assert (!(read_valid && response_count == 2'd2 && !response_load));
    end
  end

endmodule
