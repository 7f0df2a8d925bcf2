// The one sequencer for every multiplier lane. It takes hits and end tokens
// from the hit stream and turns each hit into 2 * 16 / COLUMNS steps, output
// group inner and input half outer, reading the feature row once and one
// weight word per step (per two steps at COLUMNS = 2). Store reads leave from
// flops, and the operand loads and step tokens for the array follow one cycle
// later, when the read data is there. A new voxel starts only while one of the
// two accumulator banks is free, which is how output back-pressure reaches the
// hit stream.
module lahore_sequencer #(
  parameter  int COLUMNS = 2,
  localparam int STEPS = 16 / COLUMNS,
  localparam int STEP_BITS = (COLUMNS == 4) ? 2 : 3
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 hit_valid,
  output logic                 hit_ready,
  input  logic                 hit_end,
  input  logic [4:0]           hit_offset,
  input  logic [8:0]           hit_voxel,
  input  logic                 hit_last,
  input  logic                 hit_zero,

  output logic [1:0]           feat_read_enable,
  output logic [7:0]           feat_read_address,
  output logic [3:0]           wgt_read_enable,
  output logic [5:0]           wgt_read_address,

  output logic                 feature_load,
  output logic                 feature_macro,
  output logic                 feature_swap,
  output logic                 weight_load,
  output logic [1:0]           weight_macro,
  output logic                 weight_swap,

  output logic                 step_valid,
  output logic [STEP_BITS-1:0] step_index,
  output logic                 step_clear,
  output logic                 step_bank,
  output logic                 voxel_end,
  output logic                 voxel_empty,
  output logic                 voxel_zero,
  output logic                 voxel_last,

  input  logic                 row_start
);

  localparam int HIT_STEPS = 2 * STEPS;

  // input register
  logic       next_valid;
  logic       next_end;
  logic [4:0] next_offset;
  logic [8:0] next_voxel;
  logic       next_last;
  logic       next_zero;

  // hit in the issue slot
  logic                 run;
  logic [STEP_BITS:0]   count;
  logic [4:0]           offset;
  logic                 voxel_high;
  logic                 first_hit;
  logic                 end_seen;
  logic                 end_last;
  logic                 end_zero;

  // end token in the issue slot without a hit
  logic solo;
  logic solo_empty;
  logic solo_last;
  logic solo_zero;

  // voxel bookkeeping
  logic       voxel_open;
  logic [1:0] voxels_held;
  logic       voxel_bank;

  // issue decisions
  logic last_step;
  logic slot_free;
  logic bank_free;
  logic start_hit;
  logic tag_end;
  logic start_solo;
  logic new_voxel;

  assign last_step = run & (count == (STEP_BITS + 1)'(HIT_STEPS - 1));
  assign slot_free = ~run | last_step;
  assign bank_free = ~voxels_held[1];

  // An end token taken while its voxel's hit is issuing marks that hit's last
  // step, so the next voxel follows without a gap. Otherwise it takes the
  // issue slot for one cycle as a step without a product.
  assign start_hit = next_valid & ~next_end & slot_free & (voxel_open | bank_free);
  assign tag_end = next_valid & next_end & run & voxel_open;
  assign start_solo = next_valid & next_end & ~(run & voxel_open) & slot_free & (voxel_open | bank_free);
  assign new_voxel = (start_hit | start_solo) & ~voxel_open;

  // A handshake output, so it falls with the reset itself.
  assign hit_ready = ~rst & (~next_valid | start_hit | tag_end | start_solo);

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (hit_ready) begin
      next_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid & hit_ready) begin
      next_end <= hit_end;
      next_offset <= hit_offset;
      next_voxel <= hit_voxel;
      next_last <= hit_last;
      next_zero <= hit_zero;
    end
  end

  // step counter
  logic [STEP_BITS:0] count_next;
  logic               run_next;
  logic [4:0]         offset_next;

  assign run_next = start_hit | (run & ~last_step);
  assign count_next = start_hit ? '0 : count + 1'b1;
  assign offset_next = start_hit ? next_offset : offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else begin
      run <= run_next;
    end
  end

  always_ff @(posedge clk) begin
    count <= count_next;
    offset <= offset_next;
  end

  always_ff @(posedge clk) begin
    if (start_hit) begin
      voxel_high <= next_voxel[8];
      first_hit <= ~voxel_open;
    end
  end

  // end token seen during the hit
  always_ff @(posedge clk) begin
    if (rst) begin
      end_seen <= 1'b0;
    end else if (start_hit) begin
      end_seen <= 1'b0;
    end else if (tag_end) begin
      end_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_end) begin
      end_last <= next_last;
      end_zero <= next_zero;
    end
  end

  // end token on its own
  always_ff @(posedge clk) begin
    if (rst) begin
      solo <= 1'b0;
    end else begin
      solo <= start_solo;
    end
  end

  always_ff @(posedge clk) begin
    if (start_solo) begin
      solo_empty <= ~voxel_open;
      solo_last <= next_last;
      solo_zero <= next_zero;
    end
  end

  // voxels between their first step and the start of their drain
  always_ff @(posedge clk) begin
    if (rst) begin
      voxel_open <= 1'b0;
      voxels_held <= 2'd0;
      voxel_bank <= 1'b1;
    end else begin
      if (start_hit) begin
        voxel_open <= 1'b1;
      end else if (tag_end | start_solo) begin
        voxel_open <= 1'b0;
      end
      voxels_held <= voxels_held + {1'b0, new_voxel} - {1'b0, row_start};
      if (new_voxel) begin
        voxel_bank <= ~voxel_bank;
      end
    end
  end

  // store reads
  logic [7:0] word_next;
  logic       weight_read_next;

  assign word_next = {offset_next, count_next[STEP_BITS], count_next[STEP_BITS-1 -: 2]};
  assign weight_read_next = run_next & ((COLUMNS == 4) | ~count_next[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      feat_read_enable <= 2'b00;
      wgt_read_enable <= 4'b0000;
    end else begin
      feat_read_enable <= {start_hit & next_voxel[8], start_hit & ~next_voxel[8]};
      for (int macro = 0; macro < 4; macro++) begin
        wgt_read_enable[macro] <= weight_read_next & (word_next[7:6] == 2'(macro));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_hit) begin
      feat_read_address <= next_voxel[7:0];
    end
    wgt_read_address <= word_next[5:0];
  end

  // operand loads and step token, one cycle after the reads
  always_ff @(posedge clk) begin
    if (rst) begin
      feature_load <= 1'b0;
      feature_swap <= 1'b0;
      weight_load <= 1'b0;
      weight_swap <= 1'b0;
      step_valid <= 1'b0;
      voxel_end <= 1'b0;
    end else begin
      feature_load <= run & (count == '0);
      feature_swap <= run & (count == (STEP_BITS + 1)'(STEPS));
      weight_load <= run & ((COLUMNS == 4) | ~count[0]);
      weight_swap <= run & (COLUMNS == 2) & count[0];
      step_valid <= run;
      voxel_end <= solo | (last_step & (end_seen | tag_end));
    end
  end

  always_ff @(posedge clk) begin
    feature_macro <= voxel_high;
    weight_macro <= offset[4:3];
    step_index <= count[STEP_BITS-1:0];
    step_clear <= first_hit & ~count[STEP_BITS];
    step_bank <= voxel_bank;
    voxel_empty <= solo & solo_empty;
    if (solo) begin
      voxel_last <= solo_last;
      voxel_zero <= solo_zero;
    end else if (end_seen) begin
      voxel_last <= end_last;
      voxel_zero <= end_zero;
    end else begin
      voxel_last <= next_last;
      voxel_zero <= next_zero;
    end
  end

  // hit stream and bank checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (hit_valid & hit_ready & ~hit_end) begin
        assert (hit_offset <= 5'd26);
      end
      assert (!(row_start && voxels_held == 2'd0));
      assert (!(new_voxel && voxels_held == 2'd2));
    end
  end

endmodule
