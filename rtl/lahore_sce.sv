// Lahore-SCE submanifold sparse 3-D convolution engine.
//
// The loader fills the occupancy, feature and weight stores from the load
// port while the engine is idle. A start walks the octree, the issue unit
// sends each voxel's neighbour lookups to the two lanes, and the sequencer
// streams every hit through the multiplier array, whose accumulators are
// requantized into one output row per voxel.
module lahore_sce #(
  parameter int COLUMNS = 2
) (
  input  logic         clk,
  input  logic         reg_phase,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [127:0] load_data,
  input  logic [1:0]   load_dest,
  input  logic         load_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int STEPS = 16 / COLUMNS;
  localparam int STEP_BITS = (COLUMNS == 4) ? 2 : 3;

  // Scan chains are stitched after placement, which rewires these outputs.
  assign scan_out = 8'h00;

  // clocks and resets
  logic reg_clk;
  logic reg_clk_rising;
  logic rst;
  logic reg_rst;

  lahore_clkgen u_clkgen (
    .clk            (clk),
    .reg_phase      (reg_phase),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .reg_clk        (reg_clk),
    .reg_clk_rising (reg_clk_rising),
    .rst            (rst),
    .reg_rst        (reg_rst)
  );

  // register file
  logic         start_request;
  logic         done_clear;
  logic         perr_clear;
  logic         regs_reset;
  logic         start_taken;
  logic         start_refused;
  logic         status_busy;
  logic         status_pending;
  logic         status_core_reset;
  logic         done_held;
  logic         perr_held;
  logic [31:0]  hits;
  logic [31:0]  cycles;
  logic [10:0]  tile_nodes;
  logic [10:0]  tile_voxels;
  logic [511:0] bias;
  logic [255:0] scale;
  logic [5:0]   shift;
  logic         relu;
  logic         perr_inject;

  lahore_regs #(
    .COLUMNS (COLUMNS)
  ) u_regs (
    .reg_clk           (reg_clk),
    .reg_rst           (reg_rst),
    .scan_en           (scan_en),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .irq               (irq),
    .start_request     (start_request),
    .done_clear        (done_clear),
    .perr_clear        (perr_clear),
    .regs_reset        (regs_reset),
    .start_taken       (start_taken),
    .start_refused     (start_refused),
    .status_busy       (status_busy),
    .status_pending    (status_pending),
    .status_core_reset (status_core_reset),
    .done_held         (done_held),
    .perr_held         (perr_held),
    .hits              (hits),
    .cycles            (cycles),
    .tile_nodes        (tile_nodes),
    .tile_voxels       (tile_voxels),
    .bias              (bias),
    .scale             (scale),
    .shift             (shift),
    .relu              (relu),
    .perr_inject       (perr_inject)
  );

  // run control
  logic load_hold;
  logic image_open;
  logic loader_idle;
  logic tile_start;
  logic busy;
  logic walk_empty;
  logic perr_event;
  logic row_last_accepted;
  logic hit_valid;
  logic hit_ready;
  logic hit_end;
  logic [4:0] hit_offset;
  logic [8:0] hit_voxel;
  logic hit_last;
  logic hit_zero;

  lahore_control u_control (
    .clk               (clk),
    .rst               (rst),
    .reg_clk_rising    (reg_clk_rising),
    .start_request     (start_request),
    .done_clear        (done_clear),
    .perr_clear        (perr_clear),
    .regs_reset        (regs_reset),
    .start_taken       (start_taken),
    .start_refused     (start_refused),
    .status_busy       (status_busy),
    .status_pending    (status_pending),
    .status_core_reset (status_core_reset),
    .done_held         (done_held),
    .perr_held         (perr_held),
    .hits              (hits),
    .cycles            (cycles),
    .load_hold         (load_hold),
    .image_open        (image_open),
    .loader_idle       (loader_idle),
    .tile_start        (tile_start),
    .busy              (busy),
    .walk_empty        (walk_empty),
    .perr_event        (perr_event),
    .row_last_accepted (row_last_accepted),
    .hit_valid         (hit_valid),
    .hit_ready         (hit_ready),
    .hit_end           (hit_end)
  );

  // loader
  logic         occ_write_enable;
  logic [7:0]   occ_write_address;
  logic [63:0]  occ_write_data;
  logic [1:0]   feat_write_enable;
  logic [7:0]   feat_write_address;
  logic [127:0] feat_write_data;
  logic [3:0]   wgt_write_enable;
  logic [5:0]   wgt_write_address;
  logic [255:0] wgt_write_data;

  lahore_loader u_loader (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .load_valid         (load_valid),
    .load_ready         (load_ready),
    .load_data          (load_data),
    .load_dest          (load_dest),
    .load_last          (load_last),
    .load_hold          (load_hold),
    .perr_inject        (perr_inject),
    .image_open         (image_open),
    .loader_idle        (loader_idle),
    .occ_write_enable   (occ_write_enable),
    .occ_write_address  (occ_write_address),
    .occ_write_data     (occ_write_data),
    .feat_write_enable  (feat_write_enable),
    .feat_write_address (feat_write_address),
    .feat_write_data    (feat_write_data),
    .wgt_write_enable   (wgt_write_enable),
    .wgt_write_address  (wgt_write_address),
    .wgt_write_data     (wgt_write_data),
    .tile_nodes         (tile_nodes),
    .tile_voxels        (tile_voxels)
  );

  // walker
  logic       walk_request;
  logic       walk_urgent;
  logic [9:0] walk_node;
  logic       walk_grant;
  logic       walk_valid;
  logic [7:0] walk_byte;
  logic [9:0] walk_child;
  logic       voxel_valid;
  logic       voxel_ready;
  logic [4:0] voxel_x;
  logic [4:0] voxel_y;
  logic [4:0] voxel_z;
  logic [8:0] voxel_index;
  logic       voxel_last;
  logic       voxel_stop;
  logic [1:0] parity_error;

  lahore_walker u_walker (
    .clk          (clk),
    .rst          (rst),
    .tile_start   (tile_start),
    .tile_voxels  (tile_voxels[8:0]),
    .walk_empty   (walk_empty),
    .walk_request (walk_request),
    .walk_urgent  (walk_urgent),
    .walk_node    (walk_node),
    .walk_grant   (walk_grant),
    .walk_valid   (walk_valid),
    .walk_byte    (walk_byte),
    .walk_child   (walk_child),
    .walk_error   (parity_error[0]),
    .voxel_valid  (voxel_valid),
    .voxel_ready  (voxel_ready),
    .voxel_x      (voxel_x),
    .voxel_y      (voxel_y),
    .voxel_z      (voxel_z),
    .voxel_index  (voxel_index),
    .voxel_last   (voxel_last),
    .voxel_stop   (voxel_stop)
  );

  // issue unit and hit lists
  logic [1:0]      lookup_valid;
  logic [1:0]      lookup_ready;
  logic [1:0][4:0] lookup_x;
  logic [1:0][4:0] lookup_y;
  logic [1:0][4:0] lookup_z;
  logic [1:0][4:0] lookup_offset;
  logic [1:0]      lookup_list;
  logic [1:0]      result_valid;
  logic [1:0]      result_hit;
  logic [1:0][4:0] result_offset;
  logic [1:0]      result_list;
  logic [1:0][8:0] result_voxel;

  lahore_issue u_issue (
    .clk           (clk),
    .rst           (rst),
    .voxel_valid   (voxel_valid),
    .voxel_ready   (voxel_ready),
    .voxel_x       (voxel_x),
    .voxel_y       (voxel_y),
    .voxel_z       (voxel_z),
    .voxel_index   (voxel_index),
    .voxel_last    (voxel_last),
    .voxel_stop    (voxel_stop),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup_x      (lookup_x),
    .lookup_y      (lookup_y),
    .lookup_z      (lookup_z),
    .lookup_offset (lookup_offset),
    .lookup_list   (lookup_list),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_offset (result_offset),
    .result_list   (result_list),
    .result_voxel  (result_voxel),
    .parity_error  (parity_error),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_end       (hit_end),
    .hit_offset    (hit_offset),
    .hit_voxel     (hit_voxel),
    .hit_last      (hit_last),
    .hit_zero      (hit_zero),
    .perr_event    (perr_event)
  );

  // descent lanes and their occupancy copies
  logic [1:0]       occ_read_enable;
  logic [1:0][7:0]  occ_read_address;
  logic [1:0][63:0] occ_read_data;

  lahore_lane u_lane0 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .tile_nodes    (tile_nodes[9:0]),
    .lookup_valid  (lookup_valid[0]),
    .lookup_ready  (lookup_ready[0]),
    .lookup_x      (lookup_x[0]),
    .lookup_y      (lookup_y[0]),
    .lookup_z      (lookup_z[0]),
    .lookup_offset (lookup_offset[0]),
    .lookup_list   (lookup_list[0]),
    .result_valid  (result_valid[0]),
    .result_hit    (result_hit[0]),
    .result_offset (result_offset[0]),
    .result_list   (result_list[0]),
    .result_voxel  (result_voxel[0]),
    .parity_error  (parity_error[0]),
    .walk_request  (walk_request),
    .walk_urgent   (walk_urgent),
    .walk_node     (walk_node),
    .walk_grant    (walk_grant),
    .walk_valid    (walk_valid),
    .walk_byte     (walk_byte),
    .walk_child    (walk_child),
    .read_enable   (occ_read_enable[0]),
    .read_address  (occ_read_address[0]),
    .read_data     (occ_read_data[0])
  );

  // Lane 1 serves lookups only, so its walker port is tied off.
  lahore_lane u_lane1 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .tile_nodes    (tile_nodes[9:0]),
    .lookup_valid  (lookup_valid[1]),
    .lookup_ready  (lookup_ready[1]),
    .lookup_x      (lookup_x[1]),
    .lookup_y      (lookup_y[1]),
    .lookup_z      (lookup_z[1]),
    .lookup_offset (lookup_offset[1]),
    .lookup_list   (lookup_list[1]),
    .result_valid  (result_valid[1]),
    .result_hit    (result_hit[1]),
    .result_offset (result_offset[1]),
    .result_list   (result_list[1]),
    .result_voxel  (result_voxel[1]),
    .parity_error  (parity_error[1]),
    .walk_request  (1'b0),
    .walk_urgent   (1'b0),
    .walk_node     (10'd0),
    .walk_grant    (),
    .walk_valid    (),
    .walk_byte     (),
    .walk_child    (),
    .read_enable   (occ_read_enable[1]),
    .read_address  (occ_read_address[1]),
    .read_data     (occ_read_data[1])
  );

  lahore_sram_occ u_occ0 (
    .clk           (clk),
    .read_enable   (occ_read_enable[0]),
    .read_address  (occ_read_address[0]),
    .write_enable  (occ_write_enable),
    .write_address (occ_write_address),
    .write_data    (occ_write_data),
    .read_data     (occ_read_data[0])
  );

  lahore_sram_occ u_occ1 (
    .clk           (clk),
    .read_enable   (occ_read_enable[1]),
    .read_address  (occ_read_address[1]),
    .write_enable  (occ_write_enable),
    .write_address (occ_write_address),
    .write_data    (occ_write_data),
    .read_data     (occ_read_data[1])
  );

  // sequencer
  logic [1:0]           feat_read_enable;
  logic [7:0]           feat_read_address;
  logic [3:0]           wgt_read_enable;
  logic [5:0]           wgt_read_address;
  logic                 feature_load;
  logic                 feature_macro;
  logic                 feature_swap;
  logic                 weight_load;
  logic [1:0]           weight_macro;
  logic                 weight_swap;
  logic                 step_valid;
  logic [STEP_BITS-1:0] step_index;
  logic                 step_clear;
  logic                 step_bank;
  logic                 voxel_end;
  logic                 voxel_empty;
  logic                 voxel_zero;
  logic                 voxel_final;
  logic                 row_start;
  logic                 row_last;
  logic                 row_space;

  lahore_sequencer #(
    .COLUMNS (COLUMNS)
  ) u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .hit_valid         (hit_valid),
    .hit_ready         (hit_ready),
    .hit_end           (hit_end),
    .hit_offset        (hit_offset),
    .hit_voxel         (hit_voxel),
    .hit_last          (hit_last),
    .hit_zero          (hit_zero),
    .feat_read_enable  (feat_read_enable),
    .feat_read_address (feat_read_address),
    .wgt_read_enable   (wgt_read_enable),
    .wgt_read_address  (wgt_read_address),
    .feature_load      (feature_load),
    .feature_macro     (feature_macro),
    .feature_swap      (feature_swap),
    .weight_load       (weight_load),
    .weight_macro      (weight_macro),
    .weight_swap       (weight_swap),
    .step_valid        (step_valid),
    .step_index        (step_index),
    .step_clear        (step_clear),
    .step_bank         (step_bank),
    .voxel_end         (voxel_end),
    .voxel_empty       (voxel_empty),
    .voxel_zero        (voxel_zero),
    .voxel_last        (voxel_final),
    .row_start         (row_start)
  );

  // feature and weight stores
  logic [1:0][127:0] feat_read_data;
  logic [3:0][255:0] wgt_read_data;

  lahore_sram_feat u_feat0 (
    .clk           (clk),
    .read_enable   (feat_read_enable[0]),
    .read_address  (feat_read_address),
    .write_enable  (feat_write_enable[0]),
    .write_address (feat_write_address),
    .write_data    (feat_write_data),
    .read_data     (feat_read_data[0])
  );

  lahore_sram_feat u_feat1 (
    .clk           (clk),
    .read_enable   (feat_read_enable[1]),
    .read_address  (feat_read_address),
    .write_enable  (feat_write_enable[1]),
    .write_address (feat_write_address),
    .write_data    (feat_write_data),
    .read_data     (feat_read_data[1])
  );

  lahore_sram_wgt u_wgt0 (
    .clk           (clk),
    .read_enable   (wgt_read_enable[0]),
    .read_address  (wgt_read_address),
    .write_enable  (wgt_write_enable[0]),
    .write_address (wgt_write_address),
    .write_data    (wgt_write_data),
    .read_data     (wgt_read_data[0])
  );

  lahore_sram_wgt u_wgt1 (
    .clk           (clk),
    .read_enable   (wgt_read_enable[1]),
    .read_address  (wgt_read_address),
    .write_enable  (wgt_write_enable[1]),
    .write_address (wgt_write_address),
    .write_data    (wgt_write_data),
    .read_data     (wgt_read_data[1])
  );

  lahore_sram_wgt u_wgt2 (
    .clk           (clk),
    .read_enable   (wgt_read_enable[2]),
    .read_address  (wgt_read_address),
    .write_enable  (wgt_write_enable[2]),
    .write_address (wgt_write_address),
    .write_data    (wgt_write_data),
    .read_data     (wgt_read_data[2])
  );

  lahore_sram_wgt u_wgt3 (
    .clk           (clk),
    .read_enable   (wgt_read_enable[3]),
    .read_address  (wgt_read_address),
    .write_enable  (wgt_write_enable[3]),
    .write_address (wgt_write_address),
    .write_data    (wgt_write_data),
    .read_data     (wgt_read_data[3])
  );

  // multiplier array and accumulators
  logic                   drain_valid;
  logic [STEP_BITS-1:0]   drain_step;
  logic                   drain_zero;
  logic [COLUMNS*32-1:0]  drain_accumulator;

  lahore_array #(
    .COLUMNS (COLUMNS)
  ) u_array (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .feat0_read_data   (feat_read_data[0]),
    .feat1_read_data   (feat_read_data[1]),
    .wgt0_read_data    (wgt_read_data[0]),
    .wgt1_read_data    (wgt_read_data[1]),
    .wgt2_read_data    (wgt_read_data[2]),
    .wgt3_read_data    (wgt_read_data[3]),
    .feature_load      (feature_load),
    .feature_macro     (feature_macro),
    .feature_swap      (feature_swap),
    .weight_load       (weight_load),
    .weight_macro      (weight_macro),
    .weight_swap       (weight_swap),
    .step_valid        (step_valid),
    .step_index        (step_index),
    .step_clear        (step_clear),
    .step_bank         (step_bank),
    .voxel_end         (voxel_end),
    .voxel_empty       (voxel_empty),
    .voxel_zero        (voxel_zero),
    .voxel_last        (voxel_final),
    .row_space         (row_space),
    .row_start         (row_start),
    .row_last          (row_last),
    .drain_valid       (drain_valid),
    .drain_step        (drain_step),
    .drain_zero        (drain_zero),
    .drain_accumulator (drain_accumulator)
  );

  // requantizers, one per column over contiguous channels
  logic [COLUMNS-1:0]   result_valid_column;
  logic [COLUMNS*8-1:0] result_data;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_requant
    lahore_requant #(
      .COLUMNS (COLUMNS)
    ) u_requant (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .in_valid       (drain_valid),
      .in_step        (drain_step),
      .in_zero        (drain_zero),
      .in_accumulator (drain_accumulator[column*32 +: 32]),
      .bias           (bias[column*STEPS*32 +: STEPS*32]),
      .scale          (scale[column*STEPS*16 +: STEPS*16]),
      .shift          (shift),
      .relu           (relu),
      .result_valid   (result_valid_column[column]),
      .result_data    (result_data[column*8 +: 8])
    );
  end

  // output row buffer
  lahore_outbuf #(
    .COLUMNS (COLUMNS)
  ) u_outbuf (
    .clk               (clk),
    .rst               (rst),
    .row_start         (row_start),
    .row_last          (row_last),
    .row_space         (row_space),
    .result_valid      (result_valid_column),
    .result_data       (result_data),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_last          (out_last),
    .row_last_accepted (row_last_accepted)
  );

endmodule
