// One bank of 64 lines: accumulator and metadata memories with a live flag per line.
module bank (
  input  logic         clk,
  input  logic         reset,

  input  logic         read_enable,
  input  logic [5:0]   read_row,
  input  logic         write_enable,
  input  logic [5:0]   write_row,
  input  logic [511:0] write_data,
  input  logic [27:0]  write_meta,
  input  logic         clear_enable,
  input  logic [5:0]   clear_row,

  output logic [511:0] read_data,
  output logic [27:0]  read_meta,
  output logic         read_live
);

  logic        chip_enable;
  logic [5:0]  address;
  logic [63:0] live;
  logic [5:0]  live_row;     // row of the last read

  // PORT CONTROL
  assign chip_enable = read_enable | write_enable;
  assign address = write_enable ? write_row : read_row;

  // MEMORIES
  sram_64x256 u_data_low (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[255:0]),
    .read_data    (read_data[255:0])
  );

  sram_64x256 u_data_high (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[511:256]),
    .read_data    (read_data[511:256])
  );

  sram_64x28 u_meta (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_meta),
    .read_data    (read_meta)
  );

  // LIVE FLAGS
  // A clear is written one cycle after the drain's read stage, off its compare path, and the
  // live read sees it as pending in that cycle.
  logic       clear_pending;
  logic [5:0] clear_pending_row;

  always_ff @(posedge clk) begin
    if (reset)
      clear_pending <= 1'b0;
    else
      clear_pending <= clear_enable;
  end

  always_ff @(posedge clk) begin
    clear_pending_row <= clear_row;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= '0;
    end else begin
      if (write_enable)
        live[write_row] <= 1'b1;
      if (clear_pending)
        live[clear_pending_row] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable)
      live_row <= read_row;
  end

  // The flag is looked up in the cycle after the read.
  assign read_live = live[live_row] && !(clear_pending && clear_pending_row == live_row);

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_enable && write_enable));
      assert (!(clear_pending && write_enable && clear_pending_row == write_row));
    end
  end

endmodule
