// Mahseer-ARE block-scaled FP8 gradient reduction engine.
module mahseer_are #(
  parameter int INGRESS_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         rx_upd_valid,
  output logic         rx_upd_ready,
  input  logic [255:0] rx_upd_grad,
  input  logic [7:0]   rx_upd_scale,
  input  logic [7:0]   rx_upd_line,
  input  logic         rx_upd_format,
  input  logic [22:0]  rx_upd_tag,

  output logic         rx_cpl_valid,
  input  logic         rx_cpl_ready,
  output logic [22:0]  rx_cpl_tag,
  output logic [7:0]   rx_cpl_line,
  output logic [15:0]  rx_cpl_count,
  output logic         rx_cpl_flag,

  input  logic         drn_req_valid,
  output logic         drn_req_ready,
  input  logic [7:0]   drn_req_line,
  input  logic         drn_req_clear,
  input  logic [15:0]  drn_req_min_count,
  input  logic [6:0]   drn_req_id,

  output logic         drn_rsp_valid,
  input  logic         drn_rsp_ready,
  output logic [511:0] drn_rsp_data,
  output logic [7:0]   drn_rsp_scale,
  output logic [15:0]  drn_rsp_count,
  output logic [6:0]   drn_rsp_id,
  output logic         drn_rsp_complete,

  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [31:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic port_reset;
  logic logic_reset;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .port_reset  (port_reset),
    .logic_reset (logic_reset)
  );

  // REGISTER PORT
  logic        seed_load;
  logic [31:0] seed_value;
  logic [31:0] random_state;
  logic        update_accepted;
  logic        drain_accepted;
  logic        completion_transferred;
  logic [3:0]  status_set;

  register_port u_register_port (
    .cfg_clk                (cfg_clk),
    .cfg_rst_n              (cfg_rst_n),
    .cfg_req                (cfg_req),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_ack                (cfg_ack),
    .cfg_rdata              (cfg_rdata),
    .clk                    (clk),
    .core_reset             (logic_reset),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .seed_load              (seed_load),
    .seed_value             (seed_value),
    .random_state           (random_state),
    .update_accepted        (update_accepted),
    .drain_accepted         (drain_accepted),
    .completion_transferred (completion_transferred),
    .status_set             (status_set)
  );

  // SCHEDULER
  logic         drain_head_valid;
  logic [7:0]   drain_head_line;
  logic [1:0]   drain_count;
  logic         drain_landing;
  logic         drain_issue;
  logic         completion_pop;
  logic         response_pop;
  logic [3:0]   read_enable;
  logic [23:0]  read_row;
  logic         issue_valid;
  logic [1:0]   issue_bank;
  logic [3:2]   issue_gap;
  logic         stage2_valid;
  logic [3:0]   stage2_gap;
  logic [7:0]   stage2_line;
  logic [22:0]  stage2_tag;
  logic [7:0]   stage2_scale;
  logic         stage2_format;
  logic [255:0] stage2_grad;
  logic [31:0]  stage2_random;

  ingress_scheduler #(
    .INGRESS_DEPTH (INGRESS_DEPTH)
  ) u_ingress (
    .clk              (clk),
    .port_reset       (port_reset),
    .logic_reset      (logic_reset),
    .scan_en          (scan_en),
    .rx_upd_valid     (rx_upd_valid),
    .rx_upd_ready     (rx_upd_ready),
    .rx_upd_grad      (rx_upd_grad),
    .rx_upd_scale     (rx_upd_scale),
    .rx_upd_line      (rx_upd_line),
    .rx_upd_format    (rx_upd_format),
    .rx_upd_tag       (rx_upd_tag),
    .seed_load        (seed_load),
    .seed_value       (seed_value),
    .random_state     (random_state),
    .update_accepted  (update_accepted),
    .drain_head_valid (drain_head_valid),
    .drain_head_line  (drain_head_line),
    .drain_count      (drain_count),
    .drain_landing    (drain_landing),
    .drain_issue      (drain_issue),
    .completion_pop   (completion_pop),
    .response_pop     (response_pop),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .issue_valid      (issue_valid),
    .issue_bank       (issue_bank),
    .issue_gap        (issue_gap),
    .stage2_valid     (stage2_valid),
    .stage2_gap       (stage2_gap),
    .stage2_line      (stage2_line),
    .stage2_tag       (stage2_tag),
    .stage2_scale     (stage2_scale),
    .stage2_format    (stage2_format),
    .stage2_grad      (stage2_grad),
    .stage2_random    (stage2_random)
  );

  // LANES
  logic          stage3_valid;
  logic [7:0]    base_scale;
  logic [1087:0] lane_addend;

  for (genvar i = 0; i < 32; i++) begin : g_lane
    decode_align_lane #(
      .LANE (i)
    ) u_lane (
      .clk          (clk),
      .scan_en      (scan_en),
      .stage2_valid (stage2_valid),
      .gradient     (stage2_grad[8*i +: 8]),
      .format       (stage2_format),
      .scale        (stage2_scale),
      .random_byte  (stage2_random[8*(i%4) +: 8]),
      .stage3_valid (stage3_valid),
      .base_scale   (base_scale),
      .addend       (lane_addend[34*i +: 34])
    );
  end

  // ACCUMULATE
  logic [2047:0] bank_read_data;
  logic [111:0]  bank_read_meta;
  logic [3:0]    bank_read_live;
  logic [3:0]    write_enable;
  logic [5:0]    write_row;
  logic [511:0]  write_data;
  logic [27:0]   write_meta;

  accumulate_rescale u_accumulate (
    .clk                    (clk),
    .port_reset             (port_reset),
    .logic_reset            (logic_reset),
    .scan_en                (scan_en),
    .issue_valid            (issue_valid),
    .issue_bank             (issue_bank),
    .issue_gap              (issue_gap),
    .stage2_valid           (stage2_valid),
    .stage2_gap             (stage2_gap),
    .stage2_line            (stage2_line),
    .stage2_tag             (stage2_tag),
    .stage2_scale           (stage2_scale),
    .stage2_format          (stage2_format),
    .bank_read_data         (bank_read_data),
    .bank_read_meta         (bank_read_meta),
    .bank_read_live         (bank_read_live),
    .stage3_valid           (stage3_valid),
    .base_scale             (base_scale),
    .lane_addend            (lane_addend),
    .write_enable           (write_enable),
    .write_row              (write_row),
    .write_data             (write_data),
    .write_meta             (write_meta),
    .rx_cpl_valid           (rx_cpl_valid),
    .rx_cpl_ready           (rx_cpl_ready),
    .rx_cpl_tag             (rx_cpl_tag),
    .rx_cpl_line            (rx_cpl_line),
    .rx_cpl_count           (rx_cpl_count),
    .rx_cpl_flag            (rx_cpl_flag),
    .completion_pop         (completion_pop),
    .completion_transferred (completion_transferred),
    .status_set             (status_set)
  );

  // BANKS
  logic [3:0] clear_enable;
  logic [5:0] clear_row;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    bank u_bank (
      .clk          (clk),
      .reset        (logic_reset),
      .read_enable  (read_enable[b]),
      .read_row     (read_row[6*b +: 6]),
      .write_enable (write_enable[b]),
      .write_row    (write_row),
      .write_data   (write_data),
      .write_meta   (write_meta),
      .clear_enable (clear_enable[b]),
      .clear_row    (clear_row),
      .read_data    (bank_read_data[512*b +: 512]),
      .read_meta    (bank_read_meta[28*b +: 28]),
      .read_live    (bank_read_live[b])
    );
  end

  // DRAIN PORT
  drain_port u_drain (
    .clk               (clk),
    .port_reset        (port_reset),
    .logic_reset       (logic_reset),
    .scan_en           (scan_en),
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
    .head_valid        (drain_head_valid),
    .head_line         (drain_head_line),
    .request_count     (drain_count),
    .request_landing   (drain_landing),
    .drain_issue       (drain_issue),
    .bank_read_data    (bank_read_data),
    .bank_read_meta    (bank_read_meta),
    .bank_read_live    (bank_read_live),
    .clear_enable      (clear_enable),
    .clear_row         (clear_row),
    .response_pop      (response_pop),
    .drain_accepted    (drain_accepted)
  );

  // SCAN
  // The chains are stitched after synthesis; until then the outputs stay low.
  assign scan_out = 8'd0;

endmodule
