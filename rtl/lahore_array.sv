// COLUMNS columns of eight signed INT8 multipliers with their adder trees and
// two banks of sixteen 32-bit accumulators. Column j at step s computes output
// channel COLUMNS * s + j. The pipeline is operand registers, products, column
// sums and the accumulate, and a voxel's first hit writes its sums over the
// old bank contents. When a voxel's end reaches the accumulate, its bank
// waits for the drain, which reads one channel per requantizer per cycle
// once the output buffer has a row free.
module lahore_array #(
  parameter  int COLUMNS = 2,
  localparam int STEPS = 16 / COLUMNS,
  localparam int STEP_BITS = (COLUMNS == 4) ? 2 : 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [127:0]           feat0_read_data,
  input  logic [127:0]           feat1_read_data,
  input  logic [255:0]           wgt0_read_data,
  input  logic [255:0]           wgt1_read_data,
  input  logic [255:0]           wgt2_read_data,
  input  logic [255:0]           wgt3_read_data,

  input  logic                   feature_load,
  input  logic                   feature_macro,
  input  logic                   feature_swap,
  input  logic                   weight_load,
  input  logic [1:0]             weight_macro,
  input  logic                   weight_swap,

  input  logic                   step_valid,
  input  logic [STEP_BITS-1:0]   step_index,
  input  logic                   step_clear,
  input  logic                   step_bank,
  input  logic                   voxel_end,
  input  logic                   voxel_empty,
  input  logic                   voxel_zero,
  input  logic                   voxel_last,

  input  logic                   row_space,
  output logic                   row_start,
  output logic                   row_last,

  output logic                   drain_valid,
  output logic [STEP_BITS-1:0]   drain_step,
  output logic                   drain_zero,
  output logic [COLUMNS*32-1:0]  drain_accumulator
);

  // operand registers
  logic         feature_clock;
  logic         weight_clock;
  logic [255:0] weight_word;
  logic [63:0]  feature_operand;
  logic [63:0]  feature_stash;
  logic [COLUMNS*64-1:0] weight_operand;

  lahore_clock_gate u_feature_gate (
    .clk(clk),
    .enable(feature_load | feature_swap | rst),
    .test_enable(scan_en),
    .gated_clock(feature_clock)
  );

  lahore_clock_gate u_weight_gate (
    .clk(clk),
    .enable(weight_load | weight_swap | rst),
    .test_enable(scan_en),
    .gated_clock(weight_clock)
  );

  always_comb begin
    case (weight_macro)
      2'd0: weight_word = wgt0_read_data;
      2'd1: weight_word = wgt1_read_data;
      2'd2: weight_word = wgt2_read_data;
      default: weight_word = wgt3_read_data;
    endcase
  end

  // The stash has no load enable of its own. Its gate opens only for a load
  // or for the swap that empties it, so the value it takes at the swap is
  // never used.
  always_ff @(posedge feature_clock) begin
    if (feature_load) begin
      feature_operand <= feature_macro ? feat1_read_data[63:0] : feat0_read_data[63:0];
    end else begin
      feature_operand <= feature_stash;
    end
    feature_stash <= feature_macro ? feat1_read_data[127:64] : feat0_read_data[127:64];
  end

  if (COLUMNS == 4) begin : g_weight_four
    always_ff @(posedge weight_clock) begin
      weight_operand <= weight_word;
    end
  end else begin : g_weight_two
    logic [127:0] weight_stash;

    always_ff @(posedge weight_clock) begin
      if (weight_load) begin
        weight_operand <= weight_word[127:0];
      end else begin
        weight_operand <= weight_stash;
      end
      weight_stash <= weight_word[255:128];
    end
  end

  // step token pipeline
  logic                 operand_valid;
  logic                 operand_end;
  logic [STEP_BITS-1:0] operand_step;
  logic                 operand_clear;
  logic                 operand_bank;
  logic                 operand_empty;
  logic                 operand_zero;
  logic                 operand_last;

  logic                 product_valid;
  logic                 product_end;
  logic [STEP_BITS-1:0] product_step;
  logic                 product_clear;
  logic                 product_bank;
  logic                 product_empty;
  logic                 product_zero;
  logic                 product_last;

  logic                 sum_valid;
  logic                 sum_end;
  logic [STEP_BITS-1:0] sum_step;
  logic                 sum_clear;
  logic                 sum_bank;
  logic                 sum_empty;
  logic                 sum_zero;
  logic                 sum_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_end <= 1'b0;
      product_valid <= 1'b0;
      product_end <= 1'b0;
      sum_valid <= 1'b0;
      sum_end <= 1'b0;
    end else begin
      operand_valid <= step_valid;
      operand_end <= voxel_end;
      product_valid <= operand_valid;
      product_end <= operand_end;
      sum_valid <= product_valid;
      sum_end <= product_end;
    end
  end

  always_ff @(posedge clk) begin
    operand_step <= step_index;
    operand_clear <= step_clear;
    operand_bank <= step_bank;
    operand_empty <= voxel_empty;
    operand_zero <= voxel_zero;
    operand_last <= voxel_last;
    product_step <= operand_step;
    product_clear <= operand_clear;
    product_bank <= operand_bank;
    product_empty <= operand_empty;
    product_zero <= operand_zero;
    product_last <= operand_last;
    sum_step <= product_step;
    sum_clear <= product_clear;
    sum_bank <= product_bank;
    sum_empty <= product_empty;
    sum_zero <= product_zero;
    sum_last <= product_last;
  end

  // multiply and column sum
  logic signed [18:0] column_sum [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    // Packed, so that synthesis names the product flops as the RTL does.
    logic [7:0][15:0] product;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 8; lane++) begin
        product[lane] <= $signed(weight_operand[column*64 + lane*8 +: 8]) * $signed(feature_operand[lane*8 +: 8]);
      end
    end

    always_ff @(posedge clk) begin
      column_sum[column] <= 19'($signed(product[0])) + 19'($signed(product[1]))
                          + 19'($signed(product[2])) + 19'($signed(product[3]))
                          + 19'($signed(product[4])) + 19'($signed(product[5]))
                          + 19'($signed(product[6])) + 19'($signed(product[7]));
    end
  end

  // accumulate
  logic [31:0] accumulator [2][16];
  logic [31:0] accumulated [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_accumulate
    logic [3:0]         channel;
    logic [31:0]        held;
    logic signed [31:0] addend;

    assign channel = 4'(COLUMNS * int'(sum_step) + column);
    assign held = accumulator[sum_bank][channel];
    assign addend = 32'(column_sum[column]);
    assign accumulated[column] = (sum_clear ? 32'd0 : held) + addend;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar step = 0; step < STEPS; step++) begin : g_step
      logic write;
      logic write_clock;

      assign write = sum_valid & (sum_bank == 1'(bank)) & (sum_step == STEP_BITS'(step));

      lahore_clock_gate u_gate (
        .clk(clk),
        .enable(write | rst),
        .test_enable(scan_en),
        .gated_clock(write_clock)
      );

      logic [31:0] stored [COLUMNS];

      always_ff @(posedge write_clock) begin
        for (int column = 0; column < COLUMNS; column++) begin
          stored[column] <= accumulated[column];
        end
      end

      for (genvar column = 0; column < COLUMNS; column++) begin : g_channel
        assign accumulator[bank][COLUMNS*step + column] = stored[column];
      end
    end
  end

  // bank state
  logic [1:0] bank_full;
  logic [1:0] bank_empty;
  logic [1:0] bank_zero;
  logic [1:0] bank_last;

  // drain control
  logic                 drain_bank;
  logic                 drain_from;
  logic                 drain_clear;
  logic                 drain_free;

  assign drain_free = ~drain_valid | (drain_step == STEP_BITS'(STEPS - 1));
  assign row_start = drain_free & bank_full[drain_bank] & row_space;
  assign row_last = bank_last[drain_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_full <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (sum_end & (sum_bank == 1'(bank))) begin
          bank_full[bank] <= 1'b1;
        end else if (row_start & (drain_bank == 1'(bank))) begin
          bank_full[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_end) begin
      bank_empty[sum_bank] <= sum_empty;
      bank_zero[sum_bank] <= sum_zero;
      bank_last[sum_bank] <= sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      drain_step <= '0;
      drain_bank <= 1'b0;
    end else if (row_start) begin
      drain_valid <= 1'b1;
      drain_step <= '0;
      drain_bank <= ~drain_bank;
    end else if (drain_valid) begin
      drain_valid <= ~drain_free;
      drain_step <= drain_step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      drain_from <= drain_bank;
      drain_clear <= bank_empty[drain_bank] | bank_zero[drain_bank];
      drain_zero <= bank_zero[drain_bank];
    end
  end

  // Requantizer j takes the contiguous channels 16 / COLUMNS * j and up.
  for (genvar group = 0; group < COLUMNS; group++) begin : g_drain
    logic [3:0]  channel;
    logic [31:0] drained;

    assign channel = 4'(STEPS * group + int'(drain_step));
    assign drained = accumulator[drain_from][channel];
    assign drain_accumulator[group*32 +: 32] = drain_clear ? 32'd0 : drained;
  end

  // A bank is written or closed only after its previous voxel began to drain.
  always_ff @(posedge clk) begin
    if (!rst && (sum_valid || sum_end)) begin
      assert (!bank_full[sum_bank]);
    end
  end

endmodule
