// ============================================================================
// dfc_tile.sv
// Four-lane tile with input registers and result chain
// ============================================================================

module dfc_tile #(
  parameter int LANES_PER_TILE = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        test_mode,
  input  logic [7:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                  scan_out,
  input  logic                        hold,
  input  logic                        op_valid,
  input  logic                        op_first,
  input  logic                        op_last,
  input  logic [15:0]                 operand,
  input  logic [16*LANES_PER_TILE-1:0] weight,
  input  logic                        chain_in_valid,
  input  logic [31:0]                 chain_in_data,
  output logic                        chain_out_valid,
  output logic [31:0]                 chain_out_data
);

  localparam int FLITS = (LANES_PER_TILE + 1) / 2;

  // scan chains are stitched by the flow
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------

  logic tile_rst;

  always_ff @(posedge clk) begin
    tile_rst <= rst;
  end

  // --------------------------------------------------------------------------
  // Input registers, stage 3
  // --------------------------------------------------------------------------

  logic control_clk;
  logic input_clk;

  dfc_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (!hold || tile_rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  dfc_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (op_valid && !hold),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  logic                        input_valid;
  logic                        input_first;
  logic                        input_last;
  logic [15:0]                 input_operand;
  logic [16*LANES_PER_TILE-1:0] input_weight;

  always_ff @(posedge control_clk) begin
    if (tile_rst) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_last  <= 1'b0;
    end else begin
      input_valid <= op_valid;
      input_first <= op_first;
      input_last  <= op_last;
    end
  end

  always_ff @(posedge input_clk) begin
    input_operand <= operand;
    input_weight  <= weight;
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES_PER_TILE-1:0] lane_valid;
  logic [16*2*FLITS-1:0]     lane_result;

  // an odd lane count leaves the upper half of the last flit at zero
  if (2 * FLITS > LANES_PER_TILE) begin : g_pad
    assign lane_result[16*2*FLITS-1:16*LANES_PER_TILE] = '0;
  end

  for (genvar k = 0; k < LANES_PER_TILE; k++) begin : g_lane
    dfc_lane u_lane (
      .clk          (clk),
      .rst          (tile_rst),
      .test_enable  (scan_en),
      .hold         (hold),
      .in_valid     (input_valid),
      .in_first     (input_first),
      .in_last      (input_last),
      .operand      (input_operand),
      .weight       (input_weight[16*k+15:16*k]),
      .result_valid (lane_valid[k]),
      .result       (lane_result[16*k+15:16*k])
    );
  end

  // --------------------------------------------------------------------------
  // Result chain
  // --------------------------------------------------------------------------

  // Stage 0 drives chain_out and the top stage takes chain_in. A result load
  // replaces every stage, flit f (lanes 2f and 2f+1) going to stage f.
  logic                load;
  logic [FLITS-1:0]    stage_valid;
  logic [31:0]         stage_data [FLITS];
  logic [FLITS-1:0]    above_valid;
  logic [31:0]         above_data [FLITS];

  // all lanes run in lockstep
  assign load = lane_valid[0];

  // Every tile of a column loads on the same edge, so the flits from above
  // arrive on consecutive cycles right after a load. The top stage is clocked
  // from the load until chain_in falls, which keeps chain_in_valid out of the
  // clock gate enable, where its port budget is shortest.
  logic chain_active;

  always_ff @(posedge clk) begin
    if (tile_rst) begin
      chain_active <= 1'b0;
    end else begin
      chain_active <= load || (chain_active && chain_in_valid);
    end
  end

  for (genvar f = 0; f < FLITS; f++) begin : g_stage
    logic        stage_clk;
    logic [31:0] data;

    logic stage_enable;

    if (f == FLITS - 1) begin : g_top
      assign above_valid[f] = chain_in_valid;
      assign above_data[f]  = chain_in_data;
      assign stage_enable   = load || chain_active;
    end else begin : g_inner
      assign above_valid[f] = stage_valid[f+1];
      assign above_data[f]  = stage_data[f+1];
      assign stage_enable   = load || stage_valid[f+1];
    end

    always_ff @(posedge clk) begin
      if (tile_rst) begin
        stage_valid[f] <= 1'b0;
      end else begin
        stage_valid[f] <= load || above_valid[f];
      end
    end

    dfc_clock_gate u_gate_stage (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= load ? lane_result[32*f+31:32*f] : above_data[f];
    end

    assign stage_data[f] = data;
  end

  assign chain_out_valid = stage_valid[0];
  assign chain_out_data  = stage_data[0];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks start once tile_rst has been high for four cycles, because
  // every flop, the reset pipe included, starts with any value.
  logic [1:0] checks_reset_cycles;
  logic       checks_armed;

  initial checks_reset_cycles = 2'd0;
  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (tile_rst) begin
      if (checks_reset_cycles == 2'd3) begin
        checks_armed <= 1'b1;
      end else begin
        checks_reset_cycles <= checks_reset_cycles + 2'd1;
      end
    end else begin
      checks_reset_cycles <= 2'd0;
    end
  end

  // lanes finish together
  lanes_in_lockstep : assert property (@(posedge clk) disable iff (tile_rst || !checks_armed)
    (lane_valid == '0) || (lane_valid == '1));

  // a result load never overwrites a flit still passing down the chain
  chain_free_at_load : assert property (@(posedge clk) disable iff (tile_rst || !checks_armed)
    !load || (above_valid == '0));

  // flits from above come only in the train that follows a load
  chain_in_after_load : assert property (@(posedge clk) disable iff (tile_rst || !checks_armed)
    !chain_in_valid || chain_active);

endmodule
