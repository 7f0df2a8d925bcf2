// Control unit beside a copy with a mutant, every input free
module control_miter (
  input  logic rst,
  input  logic scan_en,
  input  logic reg_clk_rising,
  input  logic start_request,
  input  logic done_clear,
  input  logic perr_clear,
  input  logic regs_reset,
  input  logic image_open,
  input  logic loader_idle,
  input  logic walk_empty,
  input  logic perr_event,
  input  logic row_last_accepted,
  input  logic hit_valid,
  input  logic hit_ready,
  input  logic hit_end
);

  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // everything the control unit drives
  localparam int WIDTH = 7 + 32 + 32 + 1 + 1 + 1;
  logic [WIDTH-1:0] seen [0:1];
  logic [31:0] hits [0:1];
  logic [31:0] cycles [0:1];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic start_taken;
    logic start_refused;
    logic status_busy;
    logic status_pending;
    logic status_core_reset;
    logic done_held;
    logic perr_held;
    logic load_hold;
    logic tile_start;
    logic busy;

    if (copy == 0) begin : g_control
      lahore_control u_control (
        .clk (clk), .rst (rst), .scan_en (scan_en), .reg_clk_rising (reg_clk_rising),
        .start_request (start_request), .done_clear (done_clear), .perr_clear (perr_clear), .regs_reset (regs_reset),
        .start_taken (start_taken), .start_refused (start_refused), .status_busy (status_busy),
        .status_pending (status_pending), .status_core_reset (status_core_reset), .done_held (done_held),
        .perr_held (perr_held), .hits (hits[copy]), .cycles (cycles[copy]), .load_hold (load_hold),
        .image_open (image_open), .loader_idle (loader_idle), .tile_start (tile_start), .busy (busy),
        .walk_empty (walk_empty), .perr_event (perr_event), .row_last_accepted (row_last_accepted),
        .hit_valid (hit_valid), .hit_ready (hit_ready), .hit_end (hit_end)
      );
    end else begin : g_control
      lahore_control_mutant u_control (
        .clk (clk), .rst (rst), .scan_en (scan_en), .reg_clk_rising (reg_clk_rising),
        .start_request (start_request), .done_clear (done_clear), .perr_clear (perr_clear), .regs_reset (regs_reset),
        .start_taken (start_taken), .start_refused (start_refused), .status_busy (status_busy),
        .status_pending (status_pending), .status_core_reset (status_core_reset), .done_held (done_held),
        .perr_held (perr_held), .hits (hits[copy]), .cycles (cycles[copy]), .load_hold (load_hold),
        .image_open (image_open), .loader_idle (loader_idle), .tile_start (tile_start), .busy (busy),
        .walk_empty (walk_empty), .perr_event (perr_event), .row_last_accepted (row_last_accepted),
        .hit_valid (hit_valid), .hit_ready (hit_ready), .hit_end (hit_end)
      );
    end

`ifdef BUSY_UNREAD
    // lahore_sce leaves busy unconnected, so it is not compared.
    assign seen[copy] = {start_taken, start_refused, status_busy, status_pending, status_core_reset, done_held,
                         perr_held, hits[copy], cycles[copy], load_hold, tile_start, 1'b0};
`else
    assign seen[copy] = {start_taken, start_refused, status_busy, status_pending, status_core_reset, done_held,
                         perr_held, hits[copy], cycles[copy], load_hold, tile_start, busy};
`endif
  end

  always @($global_clock) assert (seen[0] == seen[1]);

`ifdef HITS_BOUND
  // At most 27 hits for each of at most 512 voxels
  // Lahore-SCE interface, Features: the block computes tiles of up to
  // 512 voxels, and HITS counts each voxel's occupied neighbours with the
  // voxel itself, so a tile gives at most 13,824 hits.
  always @($global_clock) assume (hits[0] < 32'd16384);
`endif

`ifdef CYCLES_BOUND
  // CYCLES within the bench's reach
  // The bench stops every run after 250,000 core cycles at most, so no run
  // of it sees CYCLES reach 2^18.
  always @($global_clock) assume (cycles[0] < 32'd262144);
`endif

endmodule
