// Two-entry output buffer. An entry is taken when the array starts a drain
// and is filled over 16 / COLUMNS cycles as the requantizer results arrive,
// then it is offered on the output port in the order taken.
module lahore_outbuf #(
  parameter  int COLUMNS = 2,
  localparam int STEPS = 16 / COLUMNS,
  localparam int STEP_BITS = (COLUMNS == 4) ? 2 : 3
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 row_start,
  input  logic                 row_last,
  output logic                 row_space,

  input  logic [COLUMNS-1:0]   result_valid,
  input  logic [COLUMNS*8-1:0] result_data,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [127:0]         out_data,
  output logic                 out_last,

  output logic                 row_last_accepted
);

  logic [127:0]         entry_data [2];
  logic [1:0]           entry_full;
  logic [1:0]           entry_last;
  logic [1:0]           used;
  logic                 head;
  logic                 fill;
  logic [STEP_BITS-1:0] fill_step;

  logic tail;
  logic sent;
  logic arrive;
  logic complete;

  // All requantizers run in step, so the first one stands for them.
  assign arrive = result_valid[0];
  assign complete = arrive & (fill_step == STEP_BITS'(STEPS - 1));
  assign tail = head ^ used[0];
  assign row_space = ~used[1];

  // port
  assign out_valid = entry_full[head] & ~rst;
  assign out_data = entry_data[head];
  assign out_last = entry_last[head];
  assign sent = out_valid & out_ready;
  assign row_last_accepted = sent & out_last;

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_full <= 2'b00;
      entry_last <= 2'b00;
      used <= 2'd0;
      head <= 1'b0;
      fill <= 1'b0;
      fill_step <= '0;
    end else begin
      used <= used + {1'b0, row_start} - {1'b0, sent};
      if (sent) begin
        head <= ~head;
      end
      if (arrive) begin
        fill_step <= complete ? '0 : fill_step + 1'b1;
      end
      if (complete) begin
        fill <= ~fill;
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (complete & (fill == 1'(entry))) begin
          entry_full[entry] <= 1'b1;
        end else if (sent & (head == 1'(entry))) begin
          entry_full[entry] <= 1'b0;
        end
        if (row_start & (tail == 1'(entry))) begin
          entry_last[entry] <= row_last;
        end
      end
    end
  end

  // row assembly, channel STEPS * group + fill_step from requantizer group
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      for (int channel = 0; channel < 16; channel++) begin
        if (arrive & (fill == 1'(entry)) & (fill_step == STEP_BITS'(channel % STEPS))) begin
          entry_data[entry][channel*8 +: 8] <= result_data[(channel / STEPS)*8 +: 8];
        end
      end
    end
  end

  // flow checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(row_start && used == 2'd2));
      assert (result_valid == '0 || result_valid == '1);
      if (arrive) begin
        assert (used != 2'd0 && !entry_full[fill]);
      end
    end
  end

endmodule
