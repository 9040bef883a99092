`timescale 1ns/1ps

module fourstate_tb;

  // CLOCKS AND RESETS

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;

  always #0.588 clk = ~clk;
  always #2.5 cfg_clk = ~cfg_clk;

  // DUT

  reg          rx_upd_valid = 1'b0;
  reg  [255:0] rx_upd_grad = 'x;
  reg  [7:0]   rx_upd_scale = 'x;
  reg  [7:0]   rx_upd_line = 'x;
  reg          rx_upd_format = 1'bx;
  reg  [22:0]  rx_upd_tag = 'x;
  reg          rx_cpl_ready = 1'b0;
  reg          drn_req_valid = 1'b0;
  reg  [7:0]   drn_req_line = 'x;
  reg          drn_req_clear = 1'bx;
  reg  [15:0]  drn_req_min_count = 'x;
  reg  [6:0]   drn_req_id = 'x;
  reg          drn_rsp_ready = 1'b0;
  reg          cfg_req = 1'b0;
  reg          cfg_write = 1'bx;
  reg  [31:0]  cfg_addr = 'x;
  reg  [31:0]  cfg_wdata = 'x;
  wire         rx_upd_ready;
  wire         rx_cpl_valid;
  wire [22:0]  rx_cpl_tag;
  wire [7:0]   rx_cpl_line;
  wire [15:0]  rx_cpl_count;
  wire         rx_cpl_flag;
  wire         drn_req_ready;
  wire         drn_rsp_valid;
  wire [511:0] drn_rsp_data;
  wire [7:0]   drn_rsp_scale;
  wire [15:0]  drn_rsp_count;
  wire [6:0]   drn_rsp_id;
  wire         drn_rsp_complete;
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;
  wire [7:0]   scan_out;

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
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  // CHECKS

  // Every control output is known from the fifth edge of its clock after its reset fell, which
  // is the latest at which the block clears them.
  integer clk_edges = 0;
  integer cfg_edges = 0;
  integer unknowns = 0;

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (clk_edges >= 5 && (^{rx_upd_ready, rx_cpl_valid, drn_req_ready, drn_rsp_valid,
                                     scan_out}) === 1'bx) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $display("unknown at clk edge %0d: rx_upd_ready %b rx_cpl_valid %b drn_req_ready %b drn_rsp_valid %b scan_out %b",
                 clk_edges, rx_upd_ready, rx_cpl_valid, drn_req_ready, drn_rsp_valid, scan_out);
    end
  end

  integer completions = 0;
  integer responses = 0;
  integer acks = 0;

  always @(posedge clk) begin
    if (rx_cpl_valid === 1'b1 && rx_cpl_ready === 1'b1) completions = completions + 1;
    if (drn_rsp_valid === 1'b1 && drn_rsp_ready === 1'b1) responses = responses + 1;
  end

  always @(posedge cfg_ack) acks = acks + 1;

  always @(posedge cfg_clk) begin
    cfg_edges = cfg_edges + 1;
    if (cfg_edges >= 5 && cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10) $display("unknown at cfg_clk edge %0d: cfg_ack %b", cfg_edges, cfg_ack);
    end
  end

  // STIMULUS

  // Inputs change at falling edges. Data inputs are unknown whenever their valid is low.
  task update(input [7:0] line);
    begin
      @(negedge clk);
      rx_upd_valid = 1'b1;
      rx_upd_grad = {32{8'h38}};
      rx_upd_scale = 8'd127;
      rx_upd_line = line;
      rx_upd_format = 1'b0;
      rx_upd_tag = {15'h0, line};
      @(posedge clk);
      while (rx_upd_ready !== 1'b1) @(posedge clk);
      @(negedge clk);
      rx_upd_valid = 1'b0;
      rx_upd_grad = 'x;
      rx_upd_scale = 'x;
      rx_upd_line = 'x;
      rx_upd_format = 1'bx;
      rx_upd_tag = 'x;
    end
  endtask

  task drain(input [7:0] line);
    begin
      @(negedge clk);
      drn_req_valid = 1'b1;
      drn_req_line = line;
      drn_req_clear = 1'b1;
      drn_req_min_count = 16'd1;
      drn_req_id = 7'd5;
      @(posedge clk);
      while (drn_req_ready !== 1'b1) @(posedge clk);
      @(negedge clk);
      drn_req_valid = 1'b0;
      drn_req_line = 'x;
      drn_req_clear = 1'bx;
      drn_req_min_count = 'x;
      drn_req_id = 'x;
    end
  endtask

  task register_read(input [31:0] address);
    integer waited;
    begin
      @(negedge cfg_clk);
      cfg_req = 1'b1;
      cfg_write = 1'b0;
      cfg_addr = address;
      waited = 0;
      while (cfg_ack !== 1'b1 && waited < 40) begin
        @(negedge cfg_clk);
        waited = waited + 1;
      end
      cfg_req = 1'b0;
      cfg_write = 1'bx;
      cfg_addr = 'x;
      waited = 0;
      while (cfg_ack !== 1'b0 && waited < 40) begin
        @(negedge cfg_clk);
        waited = waited + 1;
      end
    end
  endtask

  // The output readys stay low after the reset, so that a valid flop without a reset keeps
  // its unknown value instead of being cleared by a transfer.
  initial begin
    #(20 * 1.176);
    rst_n = 1'b1;
    #(45.0 - 20 * 1.176);
    cfg_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    update(8'd1);
    update(8'd2);
    drain(8'd1);
    repeat (40) @(posedge clk);
    @(negedge clk);
    rx_cpl_ready = 1'b1;
    drn_rsp_ready = 1'b1;
    register_read(32'h4);
    update(8'd1);
    update(8'd5);
    drain(8'd5);
    register_read(32'h8);
    repeat (60) @(posedge clk);
    if (completions != 4 || responses != 2 || acks != 2)
      $display("FOURSTATE FAIL: %0d completions, %0d responses and %0d acknowledges, not 4, 2 and 2",
               completions, responses, acks);
    else if (unknowns != 0)
      $display("FOURSTATE FAIL: %0d samples with an unknown control output", unknowns);
    else
      $display("FOURSTATE PASS after %0d clk edges", clk_edges);
    $finish;
  end

endmodule
