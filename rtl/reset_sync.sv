// Reset synchronizer with clocked assertion and release and a test bypass.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic port_reset,
  output logic logic_reset
);

  logic release_first;
  logic release_last;
  logic assert_first;
  logic assert_last;
  logic logic_delay;

  // RELEASE
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      release_first <= 1'b0;
      release_last <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_last <= release_first;
    end
  end

  // ASSERTION
  // The plain pair retimes the asynchronous clear, so that both outputs also assert on an edge.
  always_ff @(posedge clk) begin
    assert_first <= !release_last;
    assert_last <= assert_first;
    logic_delay <= assert_last;
  end

  // TEST BYPASS
  assign port_reset = test_mode ? !reset_in_n : assert_last;
  assign logic_reset = test_mode ? !reset_in_n : logic_delay;

endmodule
