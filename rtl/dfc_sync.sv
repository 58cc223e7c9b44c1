// ============================================================================
// dfc_sync.sv
// Two-flop synchronizer for levels crossing clocks
// ============================================================================

// The flops carry no reset on purpose. Every signal passed through here is a
// level that its source keeps defined, and the handshakes rely on the receiver
// seeing the source level again even while its own domain is in reset.
module dfc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= d;
    q     <= stage;
  end

endmodule
