// Descent lane beside a copy with mutant 9, every input free
module mutant9_miter (
  input  logic        rst,
  input  logic        scan_en,
  input  logic [9:0]  tile_nodes,
  input  logic        lookup_valid,
  input  logic [4:0]  lookup_x,
  input  logic [4:0]  lookup_y,
  input  logic [4:0]  lookup_z,
  input  logic [4:0]  lookup_offset,
  input  logic        lookup_list,
  input  logic        walk_request,
  input  logic        walk_urgent,
  input  logic [9:0]  walk_node,
  input  logic [63:0] read_data
);

  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // everything the lane drives
  localparam int WIDTH = 1 + 1 + 1 + 5 + 1 + 9 + 1 + 1 + 1 + 8 + 10 + 1 + 8;
  logic [WIDTH-1:0] seen [0:1];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic       lookup_ready;
    logic       result_valid;
    logic       result_hit;
    logic [4:0] result_offset;
    logic       result_list;
    logic [8:0] result_voxel;
    logic       parity_error;
    logic       walk_grant;
    logic       walk_valid;
    logic [7:0] walk_byte;
    logic [9:0] walk_child;
    logic       read_enable;
    logic [7:0] read_address;

    if (copy == 0) begin : g_lane
      lahore_lane u_lane (
        .clk (clk), .rst (rst), .scan_en (scan_en), .tile_nodes (tile_nodes),
        .lookup_valid (lookup_valid), .lookup_ready (lookup_ready), .lookup_x (lookup_x), .lookup_y (lookup_y),
        .lookup_z (lookup_z), .lookup_offset (lookup_offset), .lookup_list (lookup_list),
        .result_valid (result_valid), .result_hit (result_hit), .result_offset (result_offset),
        .result_list (result_list), .result_voxel (result_voxel), .parity_error (parity_error),
        .walk_request (walk_request), .walk_urgent (walk_urgent), .walk_node (walk_node), .walk_grant (walk_grant),
        .walk_valid (walk_valid), .walk_byte (walk_byte), .walk_child (walk_child),
        .read_enable (read_enable), .read_address (read_address), .read_data (read_data)
      );
    end else begin : g_lane
      lahore_lane_mutant u_lane (
        .clk (clk), .rst (rst), .scan_en (scan_en), .tile_nodes (tile_nodes),
        .lookup_valid (lookup_valid), .lookup_ready (lookup_ready), .lookup_x (lookup_x), .lookup_y (lookup_y),
        .lookup_z (lookup_z), .lookup_offset (lookup_offset), .lookup_list (lookup_list),
        .result_valid (result_valid), .result_hit (result_hit), .result_offset (result_offset),
        .result_list (result_list), .result_voxel (result_voxel), .parity_error (parity_error),
        .walk_request (walk_request), .walk_urgent (walk_urgent), .walk_node (walk_node), .walk_grant (walk_grant),
        .walk_valid (walk_valid), .walk_byte (walk_byte), .walk_child (walk_child),
        .read_enable (read_enable), .read_address (read_address), .read_data (read_data)
      );
    end

    assign seen[copy] = {lookup_ready, result_valid, result_hit, result_offset, result_list, result_voxel, parity_error,
                         walk_grant, walk_valid, walk_byte, walk_child, read_enable, read_address};
  end

  always @($global_clock) assert (seen[0] == seen[1]);

endmodule
