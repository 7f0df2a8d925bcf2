// Sequencer and multiplier array beside a copy whose sequencer has mutant 2
module mutant2_miter (
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hit_valid,
  input  logic         hit_end,
  input  logic [4:0]   hit_offset,
  input  logic [8:0]   hit_voxel,
  input  logic         hit_last,
  input  logic         hit_zero,
  input  logic [127:0] feat0_read_data,
  input  logic [127:0] feat1_read_data,
  input  logic [255:0] wgt0_read_data,
  input  logic [255:0] wgt1_read_data,
  input  logic [255:0] wgt2_read_data,
  input  logic [255:0] wgt3_read_data,
  input  logic         row_space
);

  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // what the pair drives to the rest of the core
  localparam int WIDTH = 1 + 2 + 8 + 4 + 6 + 1 + 1 + 1 + 2 + 1 + 128;
  logic [WIDTH-1:0] seen [0:1];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic         hit_ready;
    logic [1:0]   feat_read_enable;
    logic [7:0]   feat_read_address;
    logic [3:0]   wgt_read_enable;
    logic [5:0]   wgt_read_address;
    logic         feature_load;
    logic         feature_macro;
    logic         feature_swap;
    logic         weight_load;
    logic [1:0]   weight_macro;
    logic         weight_swap;
    logic         step_valid;
    logic [1:0]   step_index;
    logic         step_clear;
    logic         step_bank;
    logic         voxel_end;
    logic         voxel_empty;
    logic         voxel_zero;
    logic         voxel_last;
    logic         row_start;
    logic         row_last;
    logic         drain_valid;
    logic [1:0]   drain_step;
    logic         drain_zero;
    logic [127:0] drain_accumulator;

    if (copy == 0) begin : g_sequencer
      lahore_sequencer u_sequencer (
        .clk (clk), .rst (rst),
        .hit_valid (hit_valid), .hit_ready (hit_ready), .hit_end (hit_end), .hit_offset (hit_offset),
        .hit_voxel (hit_voxel), .hit_last (hit_last), .hit_zero (hit_zero),
        .feat_read_enable (feat_read_enable), .feat_read_address (feat_read_address),
        .wgt_read_enable (wgt_read_enable), .wgt_read_address (wgt_read_address),
        .feature_load (feature_load), .feature_macro (feature_macro), .feature_swap (feature_swap),
        .weight_load (weight_load), .weight_macro (weight_macro), .weight_swap (weight_swap),
        .step_valid (step_valid), .step_index (step_index), .step_clear (step_clear), .step_bank (step_bank),
        .voxel_end (voxel_end), .voxel_empty (voxel_empty), .voxel_zero (voxel_zero), .voxel_last (voxel_last),
        .row_start (row_start)
      );
    end else begin : g_sequencer
      lahore_sequencer_mutant u_sequencer (
        .clk (clk), .rst (rst),
        .hit_valid (hit_valid), .hit_ready (hit_ready), .hit_end (hit_end), .hit_offset (hit_offset),
        .hit_voxel (hit_voxel), .hit_last (hit_last), .hit_zero (hit_zero),
        .feat_read_enable (feat_read_enable), .feat_read_address (feat_read_address),
        .wgt_read_enable (wgt_read_enable), .wgt_read_address (wgt_read_address),
        .feature_load (feature_load), .feature_macro (feature_macro), .feature_swap (feature_swap),
        .weight_load (weight_load), .weight_macro (weight_macro), .weight_swap (weight_swap),
        .step_valid (step_valid), .step_index (step_index), .step_clear (step_clear), .step_bank (step_bank),
        .voxel_end (voxel_end), .voxel_empty (voxel_empty), .voxel_zero (voxel_zero), .voxel_last (voxel_last),
        .row_start (row_start)
      );
    end

    lahore_array u_array (
      .clk (clk), .rst (rst), .scan_en (scan_en),
      .feat0_read_data (feat0_read_data), .feat1_read_data (feat1_read_data),
      .wgt0_read_data (wgt0_read_data), .wgt1_read_data (wgt1_read_data),
      .wgt2_read_data (wgt2_read_data), .wgt3_read_data (wgt3_read_data),
      .feature_load (feature_load), .feature_macro (feature_macro), .feature_swap (feature_swap),
      .weight_load (weight_load), .weight_macro (weight_macro), .weight_swap (weight_swap),
      .step_valid (step_valid), .step_index (step_index), .step_clear (step_clear), .step_bank (step_bank),
      .voxel_end (voxel_end), .voxel_empty (voxel_empty), .voxel_zero (voxel_zero), .voxel_last (voxel_last),
      .row_space (row_space), .row_start (row_start), .row_last (row_last),
      .drain_valid (drain_valid), .drain_step (drain_step), .drain_zero (drain_zero),
      .drain_accumulator (drain_accumulator)
    );

    assign seen[copy] = {hit_ready, feat_read_enable, feat_read_address, wgt_read_enable, wgt_read_address,
                         row_start, row_last, drain_valid, drain_step, drain_zero, drain_accumulator};
  end

  always @($global_clock) assert (seen[0] == seen[1]);

  // Hit stream as the issue unit sends it
  // An end token without hit_zero closes a voxel that has had a hit, since
  // the issue unit puts each voxel's own offset in its list when it opens
  // it. Only the stop token of a walk that met a parity error comes without
  // a hit, and it carries hit_zero. The mutant2_stream task proves this of
  // the issue unit with its inputs free. The flops take the inputs of the
  // step before a rising clk, which is where the rule applies.
  logic taken;
  logic voxel_hit = 1'b0;

  assign taken = hit_valid & g_copy[0].hit_ready;

  always @(posedge clk) begin
    if (rst) begin
      voxel_hit <= 1'b0;
    end else if (taken) begin
      voxel_hit <= !hit_end;
    end
  end

  always @($global_clock) begin
    if (!clk && taken && hit_end && !hit_zero) assume (voxel_hit);
  end

`ifdef FIXED_STORE_WORDS
  // Store words of ones in every byte
  // voxel_empty reaches the ports only through a drained sum that is not
  // zero. With every product at one, bmc need not search the multipliers for
  // such a sum, and a difference it finds is still a real one.
  always @($global_clock) begin
    assume (feat0_read_data == {16{8'h01}} && feat1_read_data == {16{8'h01}});
    assume (wgt0_read_data == {32{8'h01}} && wgt1_read_data == {32{8'h01}});
    assume (wgt2_read_data == {32{8'h01}} && wgt3_read_data == {32{8'h01}});
  end
`endif

endmodule
