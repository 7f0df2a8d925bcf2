// Issue unit, every input free: an end token without hit_zero closes a voxel
// that has had a hit
module hit_stream_check (
  input  logic            rst,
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

  logic            voxel_ready;
  logic [1:0]      lookup_valid;
  logic [1:0][4:0] lookup_x;
  logic [1:0][4:0] lookup_y;
  logic [1:0][4:0] lookup_z;
  logic [1:0][4:0] lookup_offset;
  logic [1:0]      lookup_list;
  logic            hit_valid;
  logic            hit_end;
  logic [4:0]      hit_offset;
  logic [8:0]      hit_voxel;
  logic            hit_last;
  logic            hit_zero;
  logic            perr_event;

  lahore_issue u_issue (
    .clk (clk), .rst (rst),
    .voxel_valid (voxel_valid), .voxel_ready (voxel_ready), .voxel_x (voxel_x), .voxel_y (voxel_y),
    .voxel_z (voxel_z), .voxel_index (voxel_index), .voxel_last (voxel_last), .voxel_stop (voxel_stop),
    .lookup_valid (lookup_valid), .lookup_ready (lookup_ready), .lookup_x (lookup_x), .lookup_y (lookup_y),
    .lookup_z (lookup_z), .lookup_offset (lookup_offset), .lookup_list (lookup_list),
    .result_valid (result_valid), .result_hit (result_hit), .result_offset (result_offset),
    .result_list (result_list), .result_voxel (result_voxel), .parity_error (parity_error),
    .hit_valid (hit_valid), .hit_ready (hit_ready), .hit_end (hit_end), .hit_offset (hit_offset),
    .hit_voxel (hit_voxel), .hit_last (hit_last), .hit_zero (hit_zero), .perr_event (perr_event)
  );

  // The sequencer takes nothing while rst is high, whatever hit_ready says.
  logic taken;
  logic voxel_hit = 1'b0;

  assign taken = hit_valid & hit_ready & !rst;

  always @(posedge clk) begin
    if (rst) begin
      voxel_hit <= 1'b0;
    end else if (taken) begin
      voxel_hit <= !hit_end;
    end
  end

  always @($global_clock) begin
    if (!clk && taken && hit_end && !hit_zero) assert (voxel_hit);
  end

endmodule
