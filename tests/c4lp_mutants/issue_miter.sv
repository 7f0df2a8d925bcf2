// Issue unit beside a copy with a mutant, every input free
module issue_miter (
  input  logic            rst,
  input  logic            scan_en,
  input  logic            voxel_valid,
  input  logic [4:0]      voxel_x,
  input  logic [4:0]      voxel_y,
  input  logic [4:0]      voxel_z,
  input  logic [8:0]      voxel_index,
  input  logic            voxel_last,
  input  logic            voxel_stop,
  input  logic [1:0]      lookup_ready,
  input  logic [1:0]      result_valid,
  input  logic [1:0]      result_hit,
  input  logic [1:0][4:0] result_offset,
  input  logic [1:0]      result_list,
  input  logic [1:0][8:0] result_voxel,
  input  logic [1:0]      parity_error,
  input  logic            hit_ready
);

  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // everything the issue unit drives
  localparam int WIDTH = 1 + 2 + 4 * 10 + 2 + 1 + 1 + 5 + 9 + 1 + 1 + 1;
  logic [WIDTH-1:0] seen [0:1];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic            voxel_ready;
    logic [1:0]      lookup_valid;
    logic [9:0]      lookup_x;
    logic [9:0]      lookup_y;
    logic [9:0]      lookup_z;
    logic [9:0]      lookup_offset;
    logic [1:0]      lookup_list;
    logic            hit_valid;
    logic            hit_end;
    logic [4:0]      hit_offset;
    logic [8:0]      hit_voxel;
    logic            hit_last;
    logic            hit_zero;
    logic            perr_event;

    if (copy == 0) begin : g_issue
      lahore_issue u_issue (
        .clk (clk), .rst (rst), .scan_en (scan_en),
        .voxel_valid (voxel_valid), .voxel_ready (voxel_ready), .voxel_x (voxel_x), .voxel_y (voxel_y),
        .voxel_z (voxel_z), .voxel_index (voxel_index), .voxel_last (voxel_last), .voxel_stop (voxel_stop),
        .lookup_valid (lookup_valid), .lookup_ready (lookup_ready), .lookup_x (lookup_x), .lookup_y (lookup_y),
        .lookup_z (lookup_z), .lookup_offset (lookup_offset), .lookup_list (lookup_list),
        .result_valid (result_valid), .result_hit (result_hit), .result_offset (result_offset),
        .result_list (result_list), .result_voxel (result_voxel), .parity_error (parity_error),
        .hit_valid (hit_valid), .hit_ready (hit_ready), .hit_end (hit_end), .hit_offset (hit_offset),
        .hit_voxel (hit_voxel), .hit_last (hit_last), .hit_zero (hit_zero), .perr_event (perr_event)
      );
    end else begin : g_issue
      lahore_issue_mutant u_issue (
        .clk (clk), .rst (rst), .scan_en (scan_en),
        .voxel_valid (voxel_valid), .voxel_ready (voxel_ready), .voxel_x (voxel_x), .voxel_y (voxel_y),
        .voxel_z (voxel_z), .voxel_index (voxel_index), .voxel_last (voxel_last), .voxel_stop (voxel_stop),
        .lookup_valid (lookup_valid), .lookup_ready (lookup_ready), .lookup_x (lookup_x), .lookup_y (lookup_y),
        .lookup_z (lookup_z), .lookup_offset (lookup_offset), .lookup_list (lookup_list),
        .result_valid (result_valid), .result_hit (result_hit), .result_offset (result_offset),
        .result_list (result_list), .result_voxel (result_voxel), .parity_error (parity_error),
        .hit_valid (hit_valid), .hit_ready (hit_ready), .hit_end (hit_end), .hit_offset (hit_offset),
        .hit_voxel (hit_voxel), .hit_last (hit_last), .hit_zero (hit_zero), .perr_event (perr_event)
      );
    end

`ifdef RESET_AND_HIT_RULES
    // The sequencer loads the hit fields only with hit_valid, and uses
    // hit_offset and hit_voxel only from a hit that is not an end token.
    assign seen[copy] = {voxel_ready, lookup_valid, lookup_x, lookup_y, lookup_z, lookup_offset, lookup_list,
                         hit_valid, hit_valid ? {hit_end, hit_last, hit_zero} : 3'd0,
                         (hit_valid & ~hit_end) ? {hit_offset, hit_voxel} : 14'd0, perr_event};
`else
    assign seen[copy] = {voxel_ready, lookup_valid, lookup_x, lookup_y, lookup_z, lookup_offset, lookup_list,
                         hit_valid, hit_end, hit_offset, hit_voxel, hit_last, hit_zero, perr_event};
`endif
  end

  always @($global_clock) assert (seen[0] == seen[1]);

`ifdef RESET_AND_HIT_RULES
  // Core reset held for two edges
  // Lahore-SCE interface, Resets: rst_n is held for four core cycles at
  // least, so rst is high at two rising edges of clk at least, which is all
  // the rule asks. The flops take the inputs of the step before a rising clk,
  // which is where the rule applies.
  logic rst_last = 1'b0;
  logic rst_before = 1'b0;

  always @(posedge clk) begin
    rst_last <= rst;
    rst_before <= rst_last;
  end

  always @($global_clock) begin
    if (!clk && rst_last && !rst_before) assume (rst);
  end
`endif

endmodule
