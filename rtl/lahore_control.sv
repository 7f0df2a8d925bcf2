// Core run control.
//
// A start request from the register file is taken or refused at the first
// core edge after it rises. A taken start is held while the loader has an
// image open or a write in flight, then tile_start launches the walk and
// busy stays up until the last row is accepted or the walk finds the tile
// empty. Everything the register file reads as status or handshake comes
// from flops that change only at core edges where reg_clk does not rise, so
// the register side samples them one full core cycle after they settle.
module lahore_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_clk_rising,

  input  logic        start_request,
  input  logic        done_clear,
  input  logic        perr_clear,
  input  logic        regs_reset,
  output logic        start_taken,
  output logic        start_refused,
  output logic        status_busy,
  output logic        status_pending,
  output logic        status_core_reset,
  output logic        done_held,
  output logic        perr_held,
  output logic [31:0] hits,
  output logic [31:0] cycles,

  output logic        load_hold,
  input  logic        image_open,
  input  logic        loader_idle,

  output logic        tile_start,
  output logic        busy,
  input  logic        walk_empty,
  input  logic        perr_event,
  input  logic        row_last_accepted,
  input  logic        hit_valid,
  input  logic        hit_ready,
  input  logic        hit_end
);

  logic request_seen_q;
  logic held_q;
  logic tile_start_q;
  logic busy_q;
  logic done_pending_q;
  logic perr_pending_q;

  logic publish;
  logic request_fresh;
  logic idle;
  logic take;
  logic refuse;
  logic launch;
  logic finish;
  logic parity_error;
  logic held_next;
  logic tile_start_next;
  logic busy_next;
  logic events_clear;

  // start request
  assign publish       = ~reg_clk_rising;
  assign request_fresh = start_request & ~request_seen_q;
  assign idle          = ~held_q & ~tile_start_q & ~busy_q;
  assign take          = request_fresh & idle & ~rst;
  assign refuse        = request_fresh & ~idle & ~rst;

  // The seen flop follows the request through a core reset, so a request
  // raised during the reset is never taken after it.
  always_ff @(posedge clk) begin
    request_seen_q <= start_request;
  end

  // run state
  assign launch = held_q & loader_idle;
  assign finish = busy_q & ~rst & (row_last_accepted | walk_empty);

  assign held_next       = ~rst & (take | (held_q & ~launch));
  assign tile_start_next = ~rst & launch;
  assign busy_next       = ~rst & (tile_start_q | (busy_q & ~finish));

  always_ff @(posedge clk) begin
    held_q       <= held_next;
    tile_start_q <= tile_start_next;
    busy_q       <= busy_next;
  end

  assign tile_start = tile_start_q;
  assign busy       = busy_q;
  assign load_hold  = take | held_q | tile_start_q | busy_q;

  // hit and cycle counters
  always_ff @(posedge clk) begin
    if (rst) begin
      hits <= '0;
    end else if (tile_start_q) begin
      hits <= '0;
    end else if (busy_q & hit_valid & hit_ready & ~hit_end) begin
      hits <= hits + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cycles <= '0;
    end else if (tile_start_q) begin
      cycles <= '0;
    end else if (busy_q) begin
      cycles <= cycles + 32'd1;
    end
  end

  // Events survive a core reset alone, because a tile that completed
  // belongs to the registers. They are cleared only with both resets.
  assign events_clear = rst & regs_reset;
  assign parity_error = perr_event & ~rst;

  always_ff @(posedge clk) begin
    if (events_clear) begin
      done_pending_q <= 1'b0;
      perr_pending_q <= 1'b0;
    end else begin
      done_pending_q <= ~publish & (done_pending_q | finish);
      perr_pending_q <= ~publish & (perr_pending_q | parity_error);
    end
  end

  // status to the register file
  always_ff @(posedge clk) begin
    if (events_clear) begin
      done_held <= 1'b0;
      perr_held <= 1'b0;
    end else if (publish) begin
      done_held <= (done_held & ~done_clear) | done_pending_q | finish;
      perr_held <= (perr_held & ~perr_clear) | perr_pending_q | parity_error;
    end
  end

  always_ff @(posedge clk) begin
    if (publish) begin
      status_core_reset <= rst;
      start_taken       <= ~rst & start_request & (start_taken | take);
      start_refused     <= ~rst & start_request & (start_refused | refuse);
      status_busy       <= held_next | tile_start_next | busy_next;
      status_pending    <= held_next & image_open;
    end
  end

endmodule
