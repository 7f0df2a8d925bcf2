// Load port and store writes.
//
// Beats wait in a two-entry skid buffer of port flops with a registered
// ready, and the loader takes the head beat whenever it is free. Every store
// keeps its own beat position, so images for different stores can
// interleave. Feature and weight beats are written in the cycle after they
// are taken, weight halves paired into one 256-bit word. An occupancy beat is
// split into four store words over four cycles, each given the running count
// of set bits before it and byte parity, while NODES and VOXELS are tracked.
module lahore_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [127:0] load_data,
  input  logic [1:0]   load_dest,
  input  logic         load_last,

  input  logic         load_hold,
  input  logic         perr_inject,
  output logic         image_open,
  output logic         loader_idle,

  output logic         occ_write_enable,
  output logic [7:0]   occ_write_address,
  output logic [63:0]  occ_write_data,
  output logic [1:0]   feat_write_enable,
  output logic [7:0]   feat_write_address,
  output logic [127:0] feat_write_data,
  output logic [3:0]   wgt_write_enable,
  output logic [5:0]   wgt_write_address,
  output logic [255:0] wgt_write_data,

  output logic [10:0]  tile_nodes,
  output logic [10:0]  tile_voxels
);

  localparam logic [1:0] OCCUPANCY = 2'd0;
  localparam logic [1:0] WEIGHTS   = 2'd1;
  localparam logic [1:0] FEATURES  = 2'd2;

  localparam logic [6:0] OCCUPANCY_BEATS = 7'd64;
  localparam logic [8:0] WEIGHT_BEATS    = 9'd432;
  localparam logic [9:0] FEATURE_BEATS   = 10'd512;

  logic         gated_clock;
  logic         head_clock;
  logic         skid_clock;

  // port stage
  logic         ready_q;
  logic [2:0]   open_q;
  logic         head_valid_q;
  logic [127:0] head_data_q;
  logic [1:0]   head_dest_q;
  logic         head_last_q;
  logic         head_inject_q;
  logic         skid_valid_q;
  logic [127:0] skid_data_q;
  logic [1:0]   skid_dest_q;
  logic         skid_last_q;
  logic         skid_inject_q;

  logic         idle_q;

  logic [6:0]   occupancy_position_q;
  logic [8:0]   weight_position_q;
  logic [9:0]   feature_position_q;

  logic [127:0] beat_q;
  logic         beat_valid_q;
  logic         beat_inject_q;
  logic [127:0] weight_low_q;
  logic         weight_low_load_q;

  logic         occupancy_active_q;
  logic         occupancy_keep_q;
  logic         occupancy_first_q;
  logic [1:0]   occupancy_word_q;
  logic [5:0]   occupancy_beat_q;

  logic         split_valid_q;
  logic [31:0]  split_word_q;
  logic [5:0]   split_popcount_q;
  logic [3:0]   split_parity_q;
  logic [7:0]   split_address_q;
  logic         split_first_q;
  logic         split_inject_q;
  logic         split_nonzero_q;
  logic [9:0]   split_node_q;

  logic [15:0]  running_count_q;
  logic [10:0]  nodes_q;
  logic [10:0]  voxels_q;

  logic         accept;
  logic [2:0]   accept_store;
  logic [2:0]   open_next;
  logic         loader_free;
  logic         take;
  logic         head_free;
  logic         head_load;
  logic         skid_load;
  logic         head_valid_next;
  logic         skid_valid_next;

  logic         take_occupancy;
  logic         take_weights;
  logic         take_features;
  logic         occupancy_keep;
  logic         weight_keep;
  logic         feature_keep;
  logic         occupancy_open;
  logic         pending;
  logic         gate_enable;

  logic [31:0]  word;
  logic [1:0]   pair_count [16];
  logic [2:0]   quad_count [8];
  logic [3:0]   byte_count [4];
  logic [4:0]   half_count [2];
  logic [5:0]   word_popcount;
  logic [1:0]   last_byte;
  logic [15:0]  count;

  // port handshake
  assign load_ready = ready_q & ~rst;
  assign accept     = load_valid & load_ready;

  for (genvar store = 0; store < 3; store++) begin : g_open
    assign accept_store[store] = accept & (load_dest == 2'(store));
    assign open_next[store]    = accept_store[store] ? ~load_last : open_q[store];
  end

  // An occupancy beat holds the beat register for four cycles, so the loader
  // takes the next beat in the cycle that splits off the fourth word.
  assign loader_free = ~occupancy_active_q | (occupancy_word_q == 2'd3);
  assign take        = head_valid_q & loader_free;

  // skid buffer
  assign head_free       = ~head_valid_q | take;
  assign head_load       = head_free & (ready_q | skid_valid_q);
  assign skid_load       = ~head_free & ~skid_valid_q & ready_q;
  assign head_valid_next = head_free ? skid_valid_q | accept : 1'b1;
  assign skid_valid_next = ~head_free & (skid_valid_q | accept);

  // While a start is held, the port takes beats only until no image is open.
  always_ff @(posedge clk) begin
    ready_q <= ~rst & ~skid_valid_next & ~(load_hold & (open_next == '0));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q       <= '0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      open_q       <= open_next;
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  // Both entries load whether or not a beat is offered, so that load_valid
  // stays off their clock gates and reaches only the port control flops.
  lahore_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  lahore_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | rst),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge head_clock) begin
    if (skid_valid_q) begin
      head_data_q   <= skid_data_q;
      head_dest_q   <= skid_dest_q;
      head_last_q   <= skid_last_q;
      head_inject_q <= skid_inject_q;
    end else begin
      head_data_q   <= load_data;
      head_dest_q   <= load_dest;
      head_last_q   <= load_last;
      head_inject_q <= perr_inject;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data_q   <= load_data;
    skid_dest_q   <= load_dest;
    skid_last_q   <= load_last;
    skid_inject_q <= perr_inject;
  end

  // loader state
  assign take_occupancy = take & (head_dest_q == OCCUPANCY);
  assign take_weights   = take & (head_dest_q == WEIGHTS);
  assign take_features  = take & (head_dest_q == FEATURES);

  assign occupancy_keep = occupancy_position_q != OCCUPANCY_BEATS;
  assign weight_keep    = weight_position_q != WEIGHT_BEATS;
  assign feature_keep   = feature_position_q != FEATURE_BEATS;

  assign occupancy_open = occupancy_position_q != '0;

  assign pending = head_valid_q | skid_valid_q | beat_valid_q | occupancy_active_q | split_valid_q
                 | occ_write_enable;

  assign image_open = (open_q != '0) | pending;

  always_ff @(posedge clk) begin
    idle_q <= ~rst & load_hold & ~ready_q & ~image_open;
  end

  assign loader_idle = idle_q;

  // loader clock gate
  assign gate_enable = pending | rst;

  lahore_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // store positions
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      occupancy_position_q <= '0;
    end else if (take_occupancy) begin
      if (head_last_q) begin
        occupancy_position_q <= '0;
      end else if (occupancy_keep) begin
        occupancy_position_q <= occupancy_position_q + 7'd1;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      weight_position_q <= '0;
    end else if (take_weights) begin
      if (head_last_q) begin
        weight_position_q <= '0;
      end else if (weight_keep) begin
        weight_position_q <= weight_position_q + 9'd1;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      feature_position_q <= '0;
    end else if (take_features) begin
      if (head_last_q) begin
        feature_position_q <= '0;
      end else if (feature_keep) begin
        feature_position_q <= feature_position_q + 10'd1;
      end
    end
  end

  // beat register
  always_ff @(posedge gated_clock) begin
    if (take) begin
      beat_q        <= head_data_q;
      beat_inject_q <= head_inject_q;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= take;
    end
  end

  // feature writes
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      feat_write_enable <= '0;
    end else begin
      feat_write_enable[0] <= take_features & feature_keep & ~feature_position_q[8];
      feat_write_enable[1] <= take_features & feature_keep & feature_position_q[8];
    end
  end

  always_ff @(posedge gated_clock) begin
    if (take_features) begin
      feat_write_address <= feature_position_q[7:0];
    end
  end

  assign feat_write_data = beat_q;

  // weight pairing, bits 127:0 from the even beat
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      weight_low_load_q <= 1'b0;
      wgt_write_enable  <= '0;
    end else begin
      weight_low_load_q <= take_weights & weight_keep & ~weight_position_q[0];
      for (int m = 0; m < 4; m++) begin
        wgt_write_enable[m] <= take_weights & weight_keep & weight_position_q[0]
                             & (weight_position_q[8:7] == 2'(m));
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (take_weights) begin
      wgt_write_address <= weight_position_q[6:1];
    end
  end

  always_ff @(posedge gated_clock) begin
    if (weight_low_load_q) begin
      weight_low_q <= beat_q;
    end
  end

  assign wgt_write_data = {beat_q, weight_low_q};

  // occupancy word sequence
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      occupancy_active_q <= 1'b0;
      occupancy_word_q   <= '0;
    end else if (take_occupancy) begin
      occupancy_active_q <= 1'b1;
      occupancy_word_q   <= '0;
    end else if (occupancy_active_q) begin
      occupancy_active_q <= occupancy_word_q != 2'd3;
      occupancy_word_q   <= occupancy_word_q + 2'd1;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (take_occupancy) begin
      occupancy_keep_q  <= occupancy_keep;
      occupancy_first_q <= ~occupancy_open;
      occupancy_beat_q  <= occupancy_position_q[5:0];
    end
  end

  // split stage: word, popcount, node byte parity, last nonzero byte
  assign word = beat_q[32 * occupancy_word_q +: 32];

  // popcount as an adder tree
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pair_count[i] = {1'b0, word[2 * i]} + {1'b0, word[2 * i + 1]};
    end
    for (int i = 0; i < 8; i++) begin
      quad_count[i] = {1'b0, pair_count[2 * i]} + {1'b0, pair_count[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      byte_count[i] = {1'b0, quad_count[2 * i]} + {1'b0, quad_count[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      half_count[i] = {1'b0, byte_count[2 * i]} + {1'b0, byte_count[2 * i + 1]};
    end
    word_popcount = {1'b0, half_count[0]} + {1'b0, half_count[1]};
  end

  always_comb begin
    if (word[31:24] != '0) begin
      last_byte = 2'd3;
    end else if (word[23:16] != '0) begin
      last_byte = 2'd2;
    end else if (word[15:8] != '0) begin
      last_byte = 2'd1;
    end else begin
      last_byte = 2'd0;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      split_valid_q <= 1'b0;
    end else begin
      split_valid_q <= occupancy_active_q & occupancy_keep_q;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (occupancy_active_q) begin
      split_word_q     <= word;
      split_popcount_q <= word_popcount;
      split_address_q  <= {occupancy_beat_q, occupancy_word_q};
      split_first_q    <= occupancy_first_q & (occupancy_word_q == 2'd0);
      split_inject_q   <= beat_inject_q;
      split_nonzero_q  <= word != '0;
      split_node_q     <= {occupancy_beat_q, occupancy_word_q, last_byte};
      for (int b = 0; b < 4; b++) begin
        split_parity_q[b] <= ^word[8 * b +: 8];
      end
    end
  end

  // write stage: count field, parity and running totals
  assign count = split_first_q ? 16'd1 : running_count_q;

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      occ_write_enable <= 1'b0;
    end else begin
      occ_write_enable <= split_valid_q;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (split_valid_q) begin
      occ_write_address <= split_address_q;
      occ_write_data    <= {10'd0,
                            ^count[15:8],
                            ^count[7:0],
                            split_parity_q[3:1],
                            split_parity_q[0] ^ split_inject_q,
                            count,
                            split_word_q};
    end
  end

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      running_count_q <= 16'd1;
      nodes_q         <= '0;
    end else if (split_valid_q) begin
      running_count_q <= count + 16'(split_popcount_q);
      if (split_nonzero_q) begin
        nodes_q <= 11'(split_node_q) + 11'd1;
      end else if (split_first_q) begin
        nodes_q <= 11'd1;
      end
    end
  end

  // VOXELS follows one cycle behind, from the totals just written
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      voxels_q <= '0;
    end else if (occ_write_enable) begin
      voxels_q <= running_count_q[10:0] - nodes_q;
    end
  end

  assign tile_nodes  = nodes_q;
  assign tile_voxels = voxels_q;

endmodule
