// Register port, its crossing into the clk domain, and the registers and counters.
module register_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [31:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        seed_load,
  output logic [31:0] seed_value,
  input  logic [31:0] random_state,
  input  logic        update_accepted,
  input  logic        drain_accepted,
  input  logic        completion_transferred,
  input  logic [3:0]  status_set
);

  localparam logic [31:0] BLOCK_ID = 32'h4D41_0100;
  localparam logic [31:0] SEED_DEFAULT = 32'h2545_F491;

  localparam logic [5:0] INDEX_ID = 6'h00;
  localparam logic [5:0] INDEX_SEED = 6'h01;
  localparam logic [5:0] INDEX_UPDATES = 6'h02;
  localparam logic [5:0] INDEX_DRAINS = 6'h03;
  localparam logic [5:0] INDEX_COMPLETIONS = 6'h04;
  localparam logic [5:0] INDEX_STATUS = 6'h05;

  logic        cfg_port_reset;
  logic        cfg_logic_reset;
  logic        request_level;
  logic        request_write;
  logic [31:0] request_addr;
  logic [31:0] request_wdata;
  logic        ack_synced;

  logic        core_port_reset;
  logic        request_synced;
  logic        access_ack;
  logic        access;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic        address_mapped;
  logic [5:0]  register_index;
  logic        seed_write;
  logic        status_write;

  logic        updates_clk;
  logic        drains_clk;
  logic        completions_clk;
  logic [31:0] updates_count;
  logic [31:0] drains_count;
  logic [31:0] completions_count;
  logic [3:0]  status_bits;

  // CFG_CLK SIDE
  reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .reset_in_n(cfg_rst_n),
    .test_mode(test_mode),
    .port_reset(cfg_port_reset),
    .logic_reset(cfg_logic_reset)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_logic_reset) begin
      request_level <= 1'b0;
    end else begin
      request_level <= cfg_req;
    end
  end

  // The fields are taken once, at the start of an access, and held until the next one, so
  // that the clk side reads them stable.
  always_ff @(posedge cfg_clk) begin
    if (cfg_req && !request_level) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  sync_bit u_ack_sync (
    .clk(cfg_clk),
    .reset(cfg_logic_reset),
    .d(access_ack),
    .q(ack_synced)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_port_reset) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= ack_synced;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_logic_reset) begin
      cfg_rdata <= 32'b0;
    end else if (ack_synced) begin
      cfg_rdata <= read_data;
    end
  end

  // CLK SIDE OF THE HANDSHAKE
  // This side is reset from cfg_rst_n only. A core reset must neither drop the acknowledge nor
  // reload the request, or an access that was already done would be done again. Only the
  // port reset is used: the read data below has no reset.
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_cfg_reset_core (
    .clk(clk),
    .reset_in_n(cfg_rst_n),
    .test_mode(test_mode),
    .port_reset(core_port_reset),
    .logic_reset()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The request synchronizer and the acknowledge must leave and enter reset at the same edge.
  // With the acknowledge cleared a cycle before the synchronizer, a request still high in it
  // would be done a second time.
  sync_bit u_request_sync (
    .clk(clk),
    .reset(core_port_reset),
    .d(request_level),
    .q(request_synced)
  );

  // An access waits while the core is in reset and is then done on the reset registers.
  assign access = request_synced && !access_ack && !core_reset;

  always_ff @(posedge clk) begin
    if (core_port_reset) begin
      access_ack <= 1'b0;
    end else if (!request_synced) begin
      access_ack <= 1'b0;
    end else if (access) begin
      access_ack <= 1'b1;
    end
  end

  // The read data has no reset: only an access loads it. The cfg_clk side can still take it
  // after cfg_rst_n falls, while the acknowledge is in its synchronizer, so a clear here would
  // reach cfg_rdata with the acknowledge high.
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= request_write ? 32'b0 : read_value;
    end
  end

  // ADDRESS DECODE
  assign address_mapped = (request_addr[31:8] == 24'b0) && (request_addr[1:0] == 2'b0);
  assign register_index = request_addr[7:2];

  always_comb begin
    read_value = 32'b0;
    if (address_mapped) begin
      case (register_index)
        INDEX_ID: read_value = BLOCK_ID;
        INDEX_SEED: read_value = random_state;
        INDEX_UPDATES: read_value = updates_count;
        INDEX_DRAINS: read_value = drains_count;
        INDEX_COMPLETIONS: read_value = completions_count;
        INDEX_STATUS: read_value = {28'b0, status_bits};
        default: read_value = 32'b0;
      endcase
    end
  end

  assign seed_write = access && request_write && address_mapped && (register_index == INDEX_SEED);
  assign status_write = access && request_write && address_mapped && (register_index == INDEX_STATUS);

  // SEED
  // The write is handed to the scheduler, which holds W. Zero is replaced here because a zero
  // state would never leave zero.
  always_ff @(posedge clk) begin
    seed_load <= seed_write;
  end

  always_ff @(posedge clk) begin
    if (seed_write) begin
      seed_value <= (request_wdata == 32'b0) ? SEED_DEFAULT : request_wdata;
    end
  end

  // EVENT COUNTERS
  // Each gate also opens for the core reset, so that the synchronous clear reaches the counter.
  clock_gate u_updates_gate (
    .clk(clk),
    .enable(update_accepted || core_reset),
    .test_enable(scan_en),
    .gated_clk(updates_clk)
  );

  always_ff @(posedge updates_clk) begin
    if (core_reset) begin
      updates_count <= 32'b0;
    end else begin
      updates_count <= updates_count + 32'd1;
    end
  end

  clock_gate u_drains_gate (
    .clk(clk),
    .enable(drain_accepted || core_reset),
    .test_enable(scan_en),
    .gated_clk(drains_clk)
  );

  always_ff @(posedge drains_clk) begin
    if (core_reset) begin
      drains_count <= 32'b0;
    end else begin
      drains_count <= drains_count + 32'd1;
    end
  end

  clock_gate u_completions_gate (
    .clk(clk),
    .enable(completion_transferred || core_reset),
    .test_enable(scan_en),
    .gated_clk(completions_clk)
  );

  always_ff @(posedge completions_clk) begin
    if (core_reset) begin
      completions_count <= 32'b0;
    end else begin
      completions_count <= completions_count + 32'd1;
    end
  end

  // STATUS
  // A bit set in the same cycle as a clear of it stays set, so that no event is lost.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_bits <= 4'b0;
    end else if (status_write) begin
      status_bits <= (status_bits & ~request_wdata[3:0]) | status_set;
    end else begin
      status_bits <= status_bits | status_set;
    end
  end

endmodule
