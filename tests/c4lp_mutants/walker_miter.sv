// Walker beside a copy with a mutant, every input free
module walker_miter (
  input  logic       rst,
  input  logic       scan_en,
  input  logic       tile_start,
  input  logic [8:0] tile_voxels,
  input  logic       walk_grant,
  input  logic       walk_valid,
  input  logic [7:0] walk_byte,
  input  logic [9:0] walk_child,
  input  logic       walk_error,
  input  logic       voxel_ready
);

  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // everything the walker drives
  localparam int WIDTH = 1 + 1 + 1 + 10 + 1 + 5 + 5 + 5 + 9 + 1 + 1;
  logic [WIDTH-1:0] seen [0:1];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic       walk_empty;
    logic       walk_request;
    logic       walk_urgent;
    logic [9:0] walk_node;
    logic       voxel_valid;
    logic [4:0] voxel_x;
    logic [4:0] voxel_y;
    logic [4:0] voxel_z;
    logic [8:0] voxel_index;
    logic       voxel_last;
    logic       voxel_stop;

    if (copy == 0) begin : g_walker
      lahore_walker u_walker (
        .clk (clk), .rst (rst), .scan_en (scan_en), .tile_start (tile_start), .tile_voxels (tile_voxels),
        .walk_empty (walk_empty), .walk_request (walk_request), .walk_urgent (walk_urgent), .walk_node (walk_node),
        .walk_grant (walk_grant), .walk_valid (walk_valid), .walk_byte (walk_byte), .walk_child (walk_child),
        .walk_error (walk_error), .voxel_valid (voxel_valid), .voxel_ready (voxel_ready), .voxel_x (voxel_x),
        .voxel_y (voxel_y), .voxel_z (voxel_z), .voxel_index (voxel_index), .voxel_last (voxel_last),
        .voxel_stop (voxel_stop)
      );
    end else begin : g_walker
      lahore_walker_mutant u_walker (
        .clk (clk), .rst (rst), .scan_en (scan_en), .tile_start (tile_start), .tile_voxels (tile_voxels),
        .walk_empty (walk_empty), .walk_request (walk_request), .walk_urgent (walk_urgent), .walk_node (walk_node),
        .walk_grant (walk_grant), .walk_valid (walk_valid), .walk_byte (walk_byte), .walk_child (walk_child),
        .walk_error (walk_error), .voxel_valid (voxel_valid), .voxel_ready (voxel_ready), .voxel_x (voxel_x),
        .voxel_y (voxel_y), .voxel_z (voxel_z), .voxel_index (voxel_index), .voxel_last (voxel_last),
        .voxel_stop (voxel_stop)
      );
    end

    assign seen[copy] = {walk_empty, walk_request, walk_urgent, walk_node, voxel_valid, voxel_x, voxel_y, voxel_z,
                         voxel_index, voxel_last, voxel_stop};
  end

  always @($global_clock) assert (seen[0] == seen[1]);

endmodule
