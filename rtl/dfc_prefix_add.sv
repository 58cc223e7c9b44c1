// ============================================================================
// dfc_prefix_add.sv
// Kogge-Stone adder with carry in
// ============================================================================

module dfc_prefix_add #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry;

  assign half_sum = left ^ right;

  // prefix tree over generate and propagate
  function automatic logic [WIDTH-1:0] carries(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic c);
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;
    generate_bits    = a & b;
    propagate_bits   = a ^ b;
    generate_bits[0] = generate_bits[0] || (propagate_bits[0] && c);
    for (int level = 0; level < $clog2(WIDTH); level++) begin
      for (int i = WIDTH - 1; i >= 0; i--) begin
        if (i >= (1 << level)) begin
          generate_bits[i]  = generate_bits[i] || (propagate_bits[i] && generate_bits[i-(1<<level)]);
          propagate_bits[i] = propagate_bits[i] && propagate_bits[i-(1<<level)];
        end
      end
    end
    return {generate_bits[WIDTH-2:0], c};
  endfunction

  assign carry = carries(left, right, carry_in);

  assign sum = half_sum ^ carry;

endmodule
