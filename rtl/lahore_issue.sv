// Neighbor lookup issue and hit lists.
//
// We hand each voxel's in-cube neighbor lookups to whichever lane has a free
// stage and collect the hits in two lists, one per voxel and used in turn,
// with a slot per neighbor offset. The sequencer reads a list while the lanes
// still fill it, and the end token follows once all 26 lookups of the voxel
// have returned and the list is empty. A hit that returns while the sequencer
// waits on an empty list goes straight to the output register.
module lahore_issue (
  input  logic            clk,
  input  logic            rst,

  input  logic            voxel_valid,
  output logic            voxel_ready,
  input  logic [4:0]      voxel_x,
  input  logic [4:0]      voxel_y,
  input  logic [4:0]      voxel_z,
  input  logic [8:0]      voxel_index,
  input  logic            voxel_last,
  input  logic            voxel_stop,

  output logic [1:0]      lookup_valid,
  input  logic [1:0]      lookup_ready,
  output logic [1:0][4:0] lookup_x,
  output logic [1:0][4:0] lookup_y,
  output logic [1:0][4:0] lookup_z,
  output logic [1:0][4:0] lookup_offset,
  output logic [1:0]      lookup_list,

  input  logic [1:0]      result_valid,
  input  logic [1:0]      result_hit,
  input  logic [1:0][4:0] result_offset,
  input  logic [1:0]      result_list,
  input  logic [1:0][8:0] result_voxel,
  input  logic [1:0]      parity_error,

  output logic            hit_valid,
  input  logic            hit_ready,
  output logic            hit_end,
  output logic [4:0]      hit_offset,
  output logic [8:0]      hit_voxel,
  output logic            hit_last,
  output logic            hit_zero,

  output logic            perr_event
);

  localparam int OFFSETS = 27;
  localparam int SELF = 13;
  localparam logic [4:0] ALL_LOOKUPS = 5'd26;

  // offset classes, k = 9(dz+1) + 3(dy+1) + (dx+1)
  function automatic logic [OFFSETS-1:0] offsets_where(input int axis, input int step);
    logic [OFFSETS-1:0] bits;
    int divisor;
    divisor = (axis == 0) ? 1 : (axis == 1) ? 3 : 9;
    for (int k = 0; k < OFFSETS; k++) begin
      bits[k] = ((k / divisor) % 3) == step + 1;
    end
    return bits;
  endfunction

  localparam logic [OFFSETS-1:0] X_MINUS = offsets_where(0, -1);
  localparam logic [OFFSETS-1:0] X_PLUS = offsets_where(0, 1);
  localparam logic [OFFSETS-1:0] Y_MINUS = offsets_where(1, -1);
  localparam logic [OFFSETS-1:0] Y_PLUS = offsets_where(1, 1);
  localparam logic [OFFSETS-1:0] Z_MINUS = offsets_where(2, -1);
  localparam logic [OFFSETS-1:0] Z_PLUS = offsets_where(2, 1);

  // Lowest and highest set bit, through a prefix OR of log depth so that
  // the 27-bit pick stays short.
  function automatic logic [OFFSETS-1:0] first_low(input logic [OFFSETS-1:0] bits);
    logic [OFFSETS-1:0] seen;
    seen = bits;
    for (int span = 1; span < OFFSETS; span = span * 2) begin
      seen = seen | (seen << span);
    end
    return bits & ~(seen << 1);
  endfunction

  function automatic logic [OFFSETS-1:0] first_high(input logic [OFFSETS-1:0] bits);
    logic [OFFSETS-1:0] seen;
    seen = bits;
    for (int span = 1; span < OFFSETS; span = span * 2) begin
      seen = seen | (seen >> span);
    end
    return bits & ~(seen >> 1);
  endfunction

  function automatic logic [4:0] offset_of(input logic [OFFSETS-1:0] one_hot);
    logic [4:0] offset;
    offset = 5'd0;
    for (int k = 0; k < OFFSETS; k++) begin
      if (one_hot[k]) begin
        offset = offset | 5'(k);
      end
    end
    return offset;
  endfunction

  // voxel allocation
  logic       read_list_q;
  logic       allocate_list_q;
  logic [1:0] busy_q;
  logic       allocate;

  logic [OFFSETS-1:0] pending_q;
  logic               pending_empty_q;
  logic [4:0]         current_x_q;
  logic [4:0]         current_y_q;
  logic [4:0]         current_z_q;
  logic               current_list_q;

  logic [OFFSETS-1:0] in_cube;
  logic [1:0]         edges;
  logic [4:0]         outside;
  logic               x_edge;
  logic               y_edge;
  logic               z_edge;

  assign allocate = voxel_valid & pending_empty_q & ~busy_q[allocate_list_q];
  assign voxel_ready = allocate;

  always_comb begin
    for (int k = 0; k < OFFSETS; k++) begin
      in_cube[k] = (k != SELF)
                 & ~(X_MINUS[k] & (voxel_x == 5'd0)) & ~(X_PLUS[k] & (voxel_x == 5'd31))
                 & ~(Y_MINUS[k] & (voxel_y == 5'd0)) & ~(Y_PLUS[k] & (voxel_y == 5'd31))
                 & ~(Z_MINUS[k] & (voxel_z == 5'd0)) & ~(Z_PLUS[k] & (voxel_z == 5'd31));
    end
  end

  // Each face the voxel touches puts a third of the remaining offsets
  // outside the cube. These count as returned lookups from the start.
  assign x_edge = (voxel_x == 5'd0) | (voxel_x == 5'd31);
  assign y_edge = (voxel_y == 5'd0) | (voxel_y == 5'd31);
  assign z_edge = (voxel_z == 5'd0) | (voxel_z == 5'd31);
  assign edges = {1'b0, x_edge} + {1'b0, y_edge} + {1'b0, z_edge};

  always_comb begin
    case (edges)
      2'd0: outside = 5'd0;
      2'd1: outside = 5'd9;
      2'd2: outside = 5'd15;
      default: outside = 5'd19;
    endcase
  end

  // lookup dispatch
  // Lane 0 takes the lowest pending offset and lane 1 the highest, so both
  // can be loaded in one cycle. A last single offset goes to lane 1, whose
  // stages the walker never takes.
  logic [1:0]              lookup_valid_q;
  logic [1:0][4:0]         lookup_x_q;
  logic [1:0][4:0]         lookup_y_q;
  logic [1:0][4:0]         lookup_z_q;
  logic [1:0][4:0]         lookup_offset_q;
  logic [1:0]              lookup_list_q;
  logic [1:0]              want;
  logic [OFFSETS-1:0]      pending_low;
  logic [OFFSETS-1:0]      pending_high;
  logic                    single;
  logic                    pair;
  logic [1:0][OFFSETS-1:0] pick;

  assign want = ~lookup_valid_q | lookup_ready;
  assign pending_low = first_low(pending_q);
  assign pending_high = first_high(pending_q);
  assign single = (pending_q & ~pending_low) == '0;
  assign pair = (pending_q & ~pending_low & ~pending_high) == '0;
  assign pick[1] = want[1] ? pending_high : '0;
  assign pick[0] = (want[0] & ~(want[1] & single)) ? pending_low : '0;

  // The empty flag is kept in a register and predicted from the picks,
  // because a 27-bit zero test in front of the allocation is too slow.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
      pending_empty_q <= 1'b1;
    end else if (allocate) begin
      pending_q <= voxel_stop ? '0 : in_cube;
      pending_empty_q <= voxel_stop;
    end else begin
      pending_q <= pending_q & ~pick[0] & ~pick[1];
      pending_empty_q <= pending_empty_q | (single & (want[0] | want[1])) | (pair & want[0] & want[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      current_x_q <= voxel_x;
      current_y_q <= voxel_y;
      current_z_q <= voxel_z;
      current_list_q <= allocate_list_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst) begin
        lookup_valid_q[i] <= 1'b0;
      end else if (want[i]) begin
        lookup_valid_q[i] <= |pick[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (want[i]) begin
        lookup_x_q[i] <= |(pick[i] & X_MINUS) ? current_x_q - 5'd1 : |(pick[i] & X_PLUS) ? current_x_q + 5'd1 : current_x_q;
        lookup_y_q[i] <= |(pick[i] & Y_MINUS) ? current_y_q - 5'd1 : |(pick[i] & Y_PLUS) ? current_y_q + 5'd1 : current_y_q;
        lookup_z_q[i] <= |(pick[i] & Z_MINUS) ? current_z_q - 5'd1 : |(pick[i] & Z_PLUS) ? current_z_q + 5'd1 : current_z_q;
        lookup_offset_q[i] <= offset_of(pick[i]);
        lookup_list_q[i] <= current_list_q;
      end
    end
  end

  assign lookup_valid = lookup_valid_q;
  assign lookup_x = lookup_x_q;
  assign lookup_y = lookup_y_q;
  assign lookup_z = lookup_z_q;
  assign lookup_offset = lookup_offset_q;
  assign lookup_list = lookup_list_q;

  // hit lists
  logic [1:0][1:0]         arrive;
  logic [1:0][1:0]         arrive_hit;
  logic [1:0][OFFSETS-1:0] list_first;
  logic [1:0]              list_empty;
  logic [1:0][8:0]         list_voxel;
  logic [1:0]              list_returned;
  logic [1:0]              list_last;
  logic [1:0]              list_zero;
  logic [OFFSETS-1:0]      read_first;
  logic                    read_empty;
  logic [8:0]              read_voxel;
  logic                    read_complete;
  logic [1:0]              read_arrive;
  logic                    load;
  logic                    take_stored;
  logic [1:0]              take_bypass;
  logic                    take_end;

  for (genvar l = 0; l < 2; l++) begin : list
    logic [OFFSETS-1:0]      stored_q;
    logic [4:0]              returned_q;
    logic                    last_q;
    logic                    zero_q;
    logic                    reading;
    logic                    filling;
    logic [8:0]              first_voxel;

    // Packed, so that synthesis names the voxel flops as the RTL does.
    logic [OFFSETS-1:0][8:0] voxel_q;

    assign reading = read_list_q == 1'(l);
    assign filling = allocate & (allocate_list_q == 1'(l));

    assign arrive[l] = result_valid & {result_list[1] == 1'(l), result_list[0] == 1'(l)};
    assign arrive_hit[l] = arrive[l] & result_hit;

    always_ff @(posedge clk) begin
      if (filling) begin
        returned_q <= voxel_stop ? ALL_LOOKUPS : outside;
        last_q <= voxel_last;
        zero_q <= voxel_stop;
      end else begin
        returned_q <= returned_q + {4'd0, arrive[l][0]} + {4'd0, arrive[l][1]};
      end
    end

    // A hit that goes straight to the output register is not stored.
    always_ff @(posedge clk) begin
      for (int k = 0; k < OFFSETS; k++) begin
        if (rst) begin
          stored_q[k] <= 1'b0;
        end else begin
          if (load && reading && list_first[l][k]) begin
            stored_q[k] <= 1'b0;
          end
          for (int i = 0; i < 2; i++) begin
            if (arrive_hit[l][i] && result_offset[i] == 5'(k) && !(take_bypass[i] && reading)) begin
              stored_q[k] <= 1'b1;
            end
          end
          if (k == SELF && filling && !voxel_stop) begin
            stored_q[k] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < OFFSETS; k++) begin
        for (int i = 0; i < 2; i++) begin
          if (arrive_hit[l][i] && result_offset[i] == 5'(k)) begin
            voxel_q[k] <= result_voxel[i];
          end
        end
        if (k == SELF && filling) begin
          voxel_q[k] <= voxel_index;
        end
      end
    end

    always_comb begin
      first_voxel = 9'd0;
      for (int k = 0; k < OFFSETS; k++) begin
        if (list_first[l][k]) begin
          first_voxel = first_voxel | voxel_q[k];
        end
      end
    end

    assign list_first[l] = first_low(stored_q);
    assign list_empty[l] = stored_q == '0;
    assign list_voxel[l] = first_voxel;
    assign list_returned[l] = returned_q == ALL_LOOKUPS;
    assign list_last[l] = last_q;
    assign list_zero[l] = zero_q;
  end

  assign read_first = list_first[read_list_q];
  assign read_empty = list_empty[read_list_q];
  assign read_voxel = list_voxel[read_list_q];
  assign read_complete = busy_q[read_list_q] & list_returned[read_list_q];

  // Once a voxel's lookups have all returned, no further hit can arrive for
  // its list, so an empty list then ends the row.
  assign load = ~hit_valid | hit_ready;
  assign take_stored = load & ~read_empty;
  assign read_arrive = arrive_hit[read_list_q];
  assign take_bypass[0] = load & read_empty & read_arrive[0];
  assign take_bypass[1] = load & read_empty & ~read_arrive[0] & read_arrive[1];
  assign take_end = load & read_empty & read_complete;

  // A list is freed when its end token enters the output register, not when
  // the sequencer takes it, because nothing more is read from it.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 2'b00;
      read_list_q <= 1'b0;
      allocate_list_q <= 1'b0;
    end else begin
      if (allocate) begin
        busy_q[allocate_list_q] <= 1'b1;
        allocate_list_q <= ~allocate_list_q;
      end
      if (take_end) begin
        busy_q[read_list_q] <= 1'b0;
        read_list_q <= ~read_list_q;
      end
    end
  end

  // hit output
  logic       hit_valid_q;
  logic       hit_end_q;
  logic [4:0] hit_offset_q;
  logic [8:0] hit_voxel_q;
  logic       hit_last_q;
  logic       hit_zero_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_valid_q <= 1'b0;
    end else if (load) begin
      hit_valid_q <= take_stored | (|take_bypass) | take_end;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      hit_end_q <= 1'b0;
      hit_last_q <= 1'b0;
      hit_zero_q <= 1'b0;
      if (take_stored) begin
        hit_offset_q <= offset_of(read_first);
        hit_voxel_q <= read_voxel;
      end else if (take_bypass[0]) begin
        hit_offset_q <= result_offset[0];
        hit_voxel_q <= result_voxel[0];
      end else if (take_bypass[1]) begin
        hit_offset_q <= result_offset[1];
        hit_voxel_q <= result_voxel[1];
      end else begin
        hit_end_q <= 1'b1;
        hit_last_q <= list_last[read_list_q];
        hit_zero_q <= list_zero[read_list_q];
      end
    end
  end

  assign hit_valid = hit_valid_q;
  assign hit_end = hit_end_q;
  assign hit_offset = hit_offset_q;
  assign hit_voxel = hit_voxel_q;
  assign hit_last = hit_last_q;
  assign hit_zero = hit_zero_q;

  // parity events
  logic perr_event_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      perr_event_q <= 1'b0;
    end else begin
      perr_event_q <= |parity_error;
    end
  end

  assign perr_event = perr_event_q;

  // Issue-to-array latency. A lookup that enters a lane and hits while the
  // sequencer waits on its empty list must be taken within 18 cycles. These
  // registers feed only the assertions.
  logic [4:0] cycle_q;
  logic [4:0] entered_q [2][OFFSETS];
  logic       out_list_q;
  logic       out_direct_q;
  logic       out_fresh_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_q <= 5'd0;
    end else begin
      cycle_q <= cycle_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (lookup_valid_q[i] && lookup_ready[i]) begin
        entered_q[lookup_list_q[i]][lookup_offset_q[i]] <= cycle_q;
      end
    end
    out_fresh_q <= load & (take_stored | (|take_bypass) | take_end);
    if (load) begin
      out_list_q <= read_list_q;
      out_direct_q <= |take_bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (hit_valid_q && hit_ready && !hit_end_q && out_direct_q && out_fresh_q) begin
        assert (5'(cycle_q - entered_q[out_list_q][hit_offset_q]) <= 5'd18);
      end
      for (int i = 0; i < 2; i++) begin
        assert (!(result_valid[i] && !busy_q[result_list[i]]));
      end
      assert (!(read_complete && arrive[read_list_q] != 2'b00));
      assert (pending_empty_q == (pending_q == '0));
    end
  end

endmodule
