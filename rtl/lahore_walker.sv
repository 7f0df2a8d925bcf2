// Octree walker.
//
// The walker yields the tile's voxels in Morton order by a depth-first walk
// from the root. It reads each internal node once, through lane 0, when it
// first enters it, and keeps for every level the octants still to visit and
// the index of the next child. A node read with a parity mismatch stops the
// walk, and a stop marker then follows the voxels found before it.
module lahore_walker (
  input  logic       clk,
  input  logic       rst,
  input  logic       tile_start,
  input  logic [8:0] tile_voxels,
  output logic       walk_empty,

  output logic       walk_request,
  output logic       walk_urgent,
  output logic [9:0] walk_node,
  input  logic       walk_grant,
  input  logic       walk_valid,
  input  logic [7:0] walk_byte,
  input  logic [9:0] walk_child,
  input  logic       walk_error,

  output logic       voxel_valid,
  input  logic       voxel_ready,
  output logic [4:0] voxel_x,
  output logic [4:0] voxel_y,
  output logic [4:0] voxel_z,
  output logic [8:0] voxel_index,
  output logic       voxel_last,
  output logic       voxel_stop
);

  // Level 7 stands for the walk above the root, so that entering the root is
  // an ordinary push to level 0.
  localparam logic [2:0] ABOVE_ROOT = 3'd7;

  logic       active_q;
  logic       waiting_q;
  logic       request_q;
  logic [9:0] node_q;
  logic [2:0] level_q;
  logic [7:0] remaining_q [5];
  logic [9:0] next_child_q [4];
  logic [4:1] x_q;
  logic [4:1] y_q;
  logic [4:1] z_q;
  logic [8:0] count_q;
  logic       stop_q;
  logic       empty_q;

  logic       voxel_valid_q;
  logic [4:0] voxel_x_q;
  logic [4:0] voxel_y_q;
  logic [4:0] voxel_z_q;
  logic [8:0] voxel_index_q;
  logic       voxel_last_q;
  logic       voxel_stop_q;

  // stack top
  logic [7:0] top;
  logic [9:0] top_child;
  logic [7:0] top_first;
  logic [2:0] octant;

  always_comb begin
    top = 8'd0;
    top_child = 10'd0;
    for (int l = 0; l < 5; l++) begin
      if (level_q == 3'(l)) begin
        top = remaining_q[l];
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (level_q == 3'(l)) begin
        top_child = next_child_q[l];
      end
    end
  end

  assign top_first = top & (~top + 8'd1);

  always_comb begin
    octant = 3'd0;
    for (int n = 7; n >= 0; n--) begin
      if (top[n]) begin
        octant = 3'(n);
      end
    end
  end

  // walk steps
  logic step;
  logic leaf;
  logic out_free;
  logic last_voxel;
  logic emit;
  logic descend;
  logic pop;
  logic finish;
  logic entered;
  logic [2:0] push_level;

  assign step = active_q & ~waiting_q;
  assign leaf = level_q == 3'd4;
  assign out_free = ~voxel_valid_q | voxel_ready;
  assign last_voxel = count_q == tile_voxels - 9'd1;
  assign emit = step & (top != 8'd0) & leaf & out_free;
  assign descend = step & (top != 8'd0) & ~leaf;
  assign pop = step & (top == 8'd0) & (level_q != 3'd0);
  assign finish = step & (top == 8'd0) & (level_q == 3'd0);
  assign push_level = level_q + 3'd1;

  // An empty tile has a root byte of zero, which the walker reports instead
  // of entering it.
  assign entered = walk_valid & ~walk_error & ~(level_q == ABOVE_ROOT && walk_byte == 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      waiting_q <= 1'b0;
      request_q <= 1'b0;
      stop_q <= 1'b0;
      empty_q <= 1'b0;
    end else begin
      empty_q <= 1'b0;
      if (tile_start) begin
        active_q <= 1'b1;
        waiting_q <= 1'b1;
        request_q <= 1'b1;
        stop_q <= 1'b0;
      end else begin
        if (walk_grant) begin
          request_q <= 1'b0;
        end
        if (walk_valid) begin
          waiting_q <= 1'b0;
          if (walk_error) begin
            active_q <= 1'b0;
            stop_q <= 1'b1;
          end else if (!entered) begin
            active_q <= 1'b0;
            empty_q <= 1'b1;
          end
        end
        if (descend) begin
          waiting_q <= 1'b1;
          request_q <= 1'b1;
        end
        if (finish || (emit && last_voxel)) begin
          active_q <= 1'b0;
        end
        if (stop_q && out_free) begin
          stop_q <= 1'b0;
        end
      end
    end
  end

  // stack
  always_ff @(posedge clk) begin
    if (tile_start) begin
      level_q <= ABOVE_ROOT;
      node_q <= 10'd0;
      count_q <= 9'd0;
    end else begin
      if (entered) begin
        level_q <= push_level;
      end
      if (pop) begin
        level_q <= level_q - 3'd1;
      end
      if (descend) begin
        node_q <= top_child;
      end
      if (emit) begin
        count_q <= count_q + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 5; l++) begin
      if (entered && push_level == 3'(l)) begin
        remaining_q[l] <= walk_byte;
      end
      if ((descend || emit) && level_q == 3'(l)) begin
        remaining_q[l] <= top & ~top_first;
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (entered && push_level == 3'(l)) begin
        next_child_q[l] <= walk_child;
      end
      if (descend && level_q == 3'(l)) begin
        next_child_q[l] <= next_child_q[l] + 10'd1;
      end
    end
  end

  // Level l holds coordinate bit 4-l of the path.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (descend && level_q == 3'(l)) begin
        x_q[4 - l] <= octant[0];
        y_q[4 - l] <= octant[1];
        z_q[4 - l] <= octant[2];
      end
    end
  end

  // voxel output
  always_ff @(posedge clk) begin
    if (rst) begin
      voxel_valid_q <= 1'b0;
    end else if (emit || (stop_q && out_free)) begin
      voxel_valid_q <= 1'b1;
    end else if (voxel_ready) begin
      voxel_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      voxel_x_q <= {x_q[4:1], octant[0]};
      voxel_y_q <= {y_q[4:1], octant[1]};
      voxel_z_q <= {z_q[4:1], octant[2]};
      voxel_index_q <= count_q;
      voxel_last_q <= last_voxel;
      voxel_stop_q <= 1'b0;
    end else if (stop_q && out_free) begin
      voxel_last_q <= 1'b1;
      voxel_stop_q <= 1'b1;
    end
  end

  assign walk_request = request_q;
  assign walk_urgent = ~voxel_valid_q;
  assign walk_node = node_q;
  assign walk_empty = empty_q;
  assign voxel_valid = voxel_valid_q;
  assign voxel_x = voxel_x_q;
  assign voxel_y = voxel_y_q;
  assign voxel_z = voxel_z_q;
  assign voxel_index = voxel_index_q;
  assign voxel_last = voxel_last_q;
  assign voxel_stop = voxel_stop_q;

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(walk_valid && !waiting_q));
      assert (!(walk_grant && !request_q));
    end
  end

endmodule
