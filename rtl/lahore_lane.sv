// Occupancy descent lane.
//
// We walk each neighbor lookup down the octree over the lane's own copy of
// the occupancy store, three cycles per level: the store read into the word
// register, the masked popcount and bit test into the count register, and the
// add that forms the next store address. Three lookups rotate through the
// stages so that the store is read every cycle, and a lookup that meets a
// clear bit or a parity mismatch frees its stage at once. Lane 0 also serves
// the walker's node reads in stages that no lookup holds.
module lahore_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [9:0]  tile_nodes,

  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [4:0]  lookup_x,
  input  logic [4:0]  lookup_y,
  input  logic [4:0]  lookup_z,
  input  logic [4:0]  lookup_offset,
  input  logic        lookup_list,

  output logic        result_valid,
  output logic        result_hit,
  output logic [4:0]  result_offset,
  output logic        result_list,
  output logic [8:0]  result_voxel,
  output logic        parity_error,

  input  logic        walk_request,
  input  logic        walk_urgent,
  input  logic [9:0]  walk_node,
  output logic        walk_grant,
  output logic        walk_valid,
  output logic [7:0]  walk_byte,
  output logic [9:0]  walk_child,

  output logic        read_enable,
  output logic [7:0]  read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic gated_clock;

  // read stage, the store holds the address
  logic       read_valid_q;
  logic       read_walk_q;
  logic [2:0] read_level_q;
  logic [1:0] read_byte_q;
  logic [4:0] read_x_q;
  logic [4:0] read_y_q;
  logic [4:0] read_z_q;
  logic [4:0] read_offset_q;
  logic       read_list_q;

  // word stage
  logic        word_valid_q;
  logic        word_walk_q;
  logic [53:0] word_q;
  logic [2:0]  word_level_q;
  logic [1:0]  word_byte_q;
  logic [4:0]  word_x_q;
  logic [4:0]  word_y_q;
  logic [4:0]  word_z_q;
  logic [4:0]  word_offset_q;
  logic        word_list_q;

  // count stage
  logic       count_valid_q;
  logic       count_walk_q;
  logic       count_continue_q;
  logic       count_hit_q;
  logic       count_error_q;
  logic [4:0] count_below_q;
  logic [9:0] count_base_q;
  logic [7:0] count_node_q;
  logic [2:0] count_level_q;
  logic [3:0] count_x_q;
  logic [3:0] count_y_q;
  logic [3:0] count_z_q;
  logic [4:0] count_offset_q;
  logic       count_list_q;

  // results
  logic       result_valid_q;
  logic       result_hit_q;
  logic [4:0] result_offset_q;
  logic       result_list_q;
  logic [9:0] result_child_q;
  logic       walk_valid_q;
  logic [7:0] walk_byte_q;
  logic       parity_error_q;

  // slot arbitration
  // The stage that finishes a lookup is free for one read. The walker takes
  // it when no lookup waits, or at once when it is urgent.
  logic       slot_free;
  logic       lookup_accept;
  logic [9:0] child;

  assign slot_free = ~count_continue_q;
  assign walk_grant = slot_free & walk_request & (walk_urgent | ~lookup_valid);
  assign lookup_ready = slot_free & ~(walk_request & walk_urgent);
  assign lookup_accept = lookup_valid & lookup_ready;

  // next address
  assign child = count_base_q + {5'd0, count_below_q};

  assign read_enable = count_continue_q | walk_grant | lookup_accept;

  always_comb begin
    if (count_continue_q) begin
      read_address = child[9:2];
    end else if (walk_grant) begin
      read_address = walk_node[9:2];
    end else begin
      read_address = 8'd0;
    end
  end

  // datapath clock gate
  lahore_clock_gate u_gate (
    .clk         (clk),
    .enable      (read_enable | read_valid_q | word_valid_q | count_valid_q | rst),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      read_walk_q <= 1'b0;
    end else begin
      read_valid_q <= read_enable;
      read_walk_q <= walk_grant;
    end
  end

  // A lookup starts at the root, and each level shifts the coordinates left
  // so that the octant is always their top bits. A walker read tests octant 0
  // of its node, which counts the children of the node bytes below it.
  always_ff @(posedge gated_clock) begin
    if (count_continue_q) begin
      read_level_q <= count_level_q + 3'd1;
      read_byte_q <= child[1:0];
      read_x_q <= {count_x_q, 1'b0};
      read_y_q <= {count_y_q, 1'b0};
      read_z_q <= {count_z_q, 1'b0};
      read_offset_q <= count_offset_q;
      read_list_q <= count_list_q;
    end else if (walk_grant) begin
      read_level_q <= 3'd0;
      read_byte_q <= walk_node[1:0];
      read_x_q <= 5'd0;
      read_y_q <= 5'd0;
      read_z_q <= 5'd0;
      read_offset_q <= lookup_offset;
      read_list_q <= lookup_list;
    end else begin
      read_level_q <= 3'd0;
      read_byte_q <= 2'd0;
      read_x_q <= lookup_x;
      read_y_q <= lookup_y;
      read_z_q <= lookup_z;
      read_offset_q <= lookup_offset;
      read_list_q <= lookup_list;
    end
  end

  // word stage
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
      word_walk_q <= 1'b0;
    end else begin
      word_valid_q <= read_valid_q;
      word_walk_q <= read_walk_q;
    end
  end

  always_ff @(posedge gated_clock) begin
    word_q <= read_data[53:0];
    word_level_q <= read_level_q;
    word_byte_q <= read_byte_q;
    word_x_q <= read_x_q;
    word_y_q <= read_y_q;
    word_z_q <= read_z_q;
    word_offset_q <= read_offset_q;
    word_list_q <= read_list_q;
  end

  // masked popcount, bit test and parity
  // The bytes below the node's own byte are counted whole and summed without
  // waiting for the octant, and only the node's byte is masked. This keeps
  // the mask decode off the long adder path.
  logic [4:0]  position;
  logic [31:0] node_bits;
  logic [3:0]  byte_count [3];
  logic [3:0]  three_sum;
  logic [3:0]  three_carry;
  logic [4:0]  bytes_below;
  logic [7:0]  node_byte;
  logic [6:0]  octant_mask;
  logic [2:0]  octant_count;
  logic [4:0]  below;
  logic        bit_set;
  logic [5:0]  byte_parity;
  logic        word_error;
  logic        last_level;
  logic [9:0]  word_count;
  logic [9:0]  base;

  // Counts are built from explicit full adders. Written with +, synthesis
  // merges them into one multi-operand adder that maps to a serial chain.
  function automatic logic majority(input logic a, input logic b, input logic c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic logic [3:0] ones_in_byte(input logic [7:0] bits);
    logic sum_low;
    logic carry_low;
    logic sum_middle;
    logic carry_middle;
    logic carry_high;
    logic carry_ones;
    logic sum_twos;
    logic carry_twos;
    logic fours;
    sum_low = bits[0] ^ bits[1] ^ bits[2];
    carry_low = majority(bits[0], bits[1], bits[2]);
    sum_middle = bits[3] ^ bits[4] ^ bits[5];
    carry_middle = majority(bits[3], bits[4], bits[5]);
    carry_high = bits[6] & bits[7];
    carry_ones = majority(sum_low, sum_middle, bits[6] ^ bits[7]);
    sum_twos = carry_low ^ carry_middle ^ carry_high;
    carry_twos = majority(carry_low, carry_middle, carry_high);
    fours = sum_twos & carry_ones;
    return {carry_twos & fours, carry_twos ^ fours, sum_twos ^ carry_ones, sum_low ^ sum_middle ^ bits[6] ^ bits[7]};
  endfunction

  assign position = {word_byte_q, word_z_q[4], word_y_q[4], word_x_q[4]};
  assign node_bits = word_q[31:0];
  assign node_byte = node_bits[8 * word_byte_q +: 8];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      byte_count[b] = ones_in_byte(node_bits[8 * b +: 8]);
    end
    for (int i = 0; i < 4; i++) begin
      three_sum[i] = byte_count[0][i] ^ byte_count[1][i] ^ byte_count[2][i];
      three_carry[i] = majority(byte_count[0][i], byte_count[1][i], byte_count[2][i]);
    end
    case (word_byte_q)
      2'd0: bytes_below = 5'd0;
      2'd1: bytes_below = {1'b0, byte_count[0]};
      2'd2: bytes_below = {1'b0, byte_count[0]} + {1'b0, byte_count[1]};
      default: bytes_below = {1'b0, three_sum} + {three_carry, 1'b0};
    endcase
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      octant_mask[i] = 3'(i) < position[2:0];
    end
  end

  assign octant_count = 3'(ones_in_byte({1'b0, node_byte[6:0] & octant_mask}));

  // at most 24 below the byte and 7 within it
  assign below = bytes_below + {2'd0, octant_count};

  assign bit_set = node_bits[position];

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      byte_parity[b] = ^word_q[8 * b +: 8];
    end
  end

  assign word_error = |(byte_parity ^ word_q[53:48]);

  // At the last level the child index minus the node count is the voxel.
  assign last_level = word_level_q[2];
  assign word_count = word_q[41:32];
  assign base = (last_level & ~word_walk_q) ? word_count - tile_nodes : word_count;

  // count stage
  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid_q <= 1'b0;
      count_walk_q <= 1'b0;
      count_continue_q <= 1'b0;
      count_hit_q <= 1'b0;
      count_error_q <= 1'b0;
    end else begin
      count_valid_q <= word_valid_q;
      count_walk_q <= word_walk_q;
      count_continue_q <= word_valid_q & ~word_walk_q & bit_set & ~word_error & ~last_level;
      count_hit_q <= word_valid_q & ~word_walk_q & bit_set & ~word_error & last_level;
      count_error_q <= word_valid_q & word_error;
    end
  end

  always_ff @(posedge gated_clock) begin
    count_below_q <= below;
    count_base_q <= base;
    count_node_q <= node_byte;
    count_level_q <= word_level_q;
    count_x_q <= word_x_q[3:0];
    count_y_q <= word_y_q[3:0];
    count_z_q <= word_z_q[3:0];
    count_offset_q <= word_offset_q;
    count_list_q <= word_list_q;
  end

  // results
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid_q <= 1'b0;
      result_hit_q <= 1'b0;
      walk_valid_q <= 1'b0;
      parity_error_q <= 1'b0;
    end else begin
      result_valid_q <= count_valid_q & ~count_walk_q & ~count_continue_q;
      result_hit_q <= count_hit_q;
      walk_valid_q <= count_valid_q & count_walk_q;
      parity_error_q <= count_error_q;
    end
  end

  always_ff @(posedge gated_clock) begin
    result_offset_q <= count_offset_q;
    result_list_q <= count_list_q;
    result_child_q <= child;
    walk_byte_q <= count_node_q;
  end

  assign result_valid = result_valid_q;
  assign result_hit = result_hit_q;
  assign result_offset = result_offset_q;
  assign result_list = result_list_q;
  assign result_voxel = result_child_q[8:0];
  assign parity_error = parity_error_q;
  assign walk_valid = walk_valid_q;
  assign walk_byte = walk_byte_q;
  assign walk_child = result_child_q;

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(walk_grant && lookup_accept));
      assert (!(count_continue_q && !count_valid_q));
    end
  end

endmodule
