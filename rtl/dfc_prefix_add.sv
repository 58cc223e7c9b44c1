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
  always_comb begin
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;
    generate_bits    = left & right;
    propagate_bits   = half_sum;
    generate_bits[0] = generate_bits[0] || (propagate_bits[0] && carry_in);
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      for (int i = WIDTH - 1; i >= distance; i--) begin
        generate_bits[i]  = generate_bits[i] || (propagate_bits[i] && generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] && propagate_bits[i-distance];
      end
    end
    carry = {generate_bits[WIDTH-2:0], carry_in};
  end

  assign sum = half_sum ^ carry;

endmodule
