// AXI4-Lite slave and register file on reg_clk.
//
// The slave raises its ready signals one cycle after it sees a request and
// holds one write and one read response at a time. A CTRL write with START
// raises start_request and gets its response once the core has taken or
// refused the start, or at once with SLVERR while the core is in reset.
// Core events arrive as held levels and are cleared with a one-cycle pulse.
module lahore_regs #(
  parameter int COLUMNS = 2
) (
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         scan_en,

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

  output logic         start_request,
  output logic         done_clear,
  output logic         perr_clear,
  output logic         regs_reset,
  input  logic         start_taken,
  input  logic         start_refused,
  input  logic         status_busy,
  input  logic         status_pending,
  input  logic         status_core_reset,
  input  logic         done_held,
  input  logic         perr_held,
  input  logic [31:0]  hits,
  input  logic [31:0]  cycles,
  input  logic [10:0]  tile_nodes,
  input  logic [10:0]  tile_voxels,

  output logic [511:0] bias,
  output logic [255:0] scale,
  output logic [5:0]   shift,
  output logic         relu,
  output logic         perr_inject
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // word addresses
  localparam logic [5:0] CTRL       = 6'h00;
  localparam logic [5:0] STATUS     = 6'h01;
  localparam logic [5:0] IRQ_ENABLE = 6'h02;
  localparam logic [5:0] LAYER      = 6'h03;
  localparam logic [5:0] HWCFG      = 6'h04;
  localparam logic [5:0] NODES      = 6'h05;
  localparam logic [5:0] VOXELS     = 6'h06;
  localparam logic [5:0] HITS       = 6'h07;
  localparam logic [5:0] CYCLES     = 6'h08;

  logic        write_ready_q;
  logic        write_valid_q;
  logic [1:0]  write_response_q;
  logic        read_ready_q;
  logic        read_valid_q;
  logic [1:0]  read_response_q;
  logic [31:0] read_data_q;

  logic        status_done_q;
  logic        status_perr_q;
  logic [2:1]  irq_enable_q;
  logic [31:0] bias_q [16];
  logic [15:0] scale_q [16];

  logic        bias_clock;
  logic        scale_clock;

  logic        write_fire;
  logic [5:0]  write_index;
  logic        write_bias;
  logic        write_scale;
  logic        write_read_only;
  logic        write_setup;
  logic        write_defined;
  logic        write_start;
  logic        write_refused;
  logic        write_applied;
  logic        start_answer;
  logic        status_clear;
  logic        done_new;
  logic        perr_new;

  logic        read_fire;
  logic [5:0]  read_index;
  logic        read_defined;
  logic [31:0] read_value;

  // port handshakes, closed from the assertion of the register reset on
  assign axi_awready = write_ready_q & ~reg_rst;
  assign axi_wready  = write_ready_q & ~reg_rst;
  assign axi_bvalid  = write_valid_q & ~reg_rst;
  assign axi_bresp   = write_response_q;
  assign axi_arready = read_ready_q & ~reg_rst;
  assign axi_rvalid  = read_valid_q & ~reg_rst;
  assign axi_rdata   = read_data_q;
  assign axi_rresp   = read_response_q;

  // write decode
  assign write_fire      = axi_awvalid & axi_awready & axi_wvalid & axi_wready;
  assign write_index     = axi_awaddr[7:2];
  assign write_bias      = write_index[5:4] == 2'b01;
  assign write_scale     = write_index[5:3] == 3'b100;
  assign write_read_only = (write_index >= HWCFG) & (write_index <= CYCLES);
  assign write_setup     = (write_index == LAYER) | write_bias | write_scale;
  assign write_defined   = (write_index <= IRQ_ENABLE) | write_setup | write_read_only;
  assign write_start     = (write_index == CTRL) & axi_wstrb[0] & axi_wdata[0];
  assign write_refused   = write_setup & status_busy;
  assign write_applied   = write_fire & ~write_refused;

  // A new write waits until the core has dropped its last start answer.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      write_ready_q <= 1'b0;
    end else begin
      write_ready_q <= ~write_ready_q & axi_awvalid & axi_wvalid & ~write_valid_q
                     & ~start_request & ~start_taken & ~start_refused;
    end
  end

  // start handshake and write response
  assign start_answer = start_request & (start_taken | start_refused | status_core_reset);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      start_request <= 1'b0;
    end else if (write_fire & write_start & ~status_core_reset) begin
      start_request <= 1'b1;
    end else if (start_answer) begin
      start_request <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      write_valid_q    <= 1'b0;
      write_response_q <= OKAY;
    end else if (write_fire & ~(write_start & ~status_core_reset)) begin
      write_valid_q    <= 1'b1;
      write_response_q <= (write_defined & ~write_refused & ~write_start) ? OKAY : SLVERR;
    end else if (start_answer) begin
      write_valid_q    <= 1'b1;
      write_response_q <= start_taken ? OKAY : SLVERR;
    end else if (axi_bready) begin
      write_valid_q    <= 1'b0;
    end
  end

  // A new event wins over a W1C in the same cycle.
  assign status_clear = write_fire & (write_index == STATUS) & axi_wstrb[0];
  assign done_new     = done_held & ~done_clear;
  assign perr_new     = perr_held & ~perr_clear;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      done_clear    <= 1'b0;
      perr_clear    <= 1'b0;
      status_done_q <= 1'b0;
      status_perr_q <= 1'b0;
    end else begin
      done_clear    <= done_new;
      perr_clear    <= perr_new;
      status_done_q <= done_new | (status_done_q & ~(status_clear & axi_wdata[1]));
      status_perr_q <= perr_new | (status_perr_q & ~(status_clear & axi_wdata[2]));
    end
  end

  // The core sees the register reset through this flop, which changes
  // only at reg_clk edges.
  always_ff @(posedge reg_clk) begin
    regs_reset <= reg_rst;
  end

  // interrupt
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      irq_enable_q <= '0;
    end else if (write_fire & (write_index == IRQ_ENABLE) & axi_wstrb[0]) begin
      irq_enable_q <= axi_wdata[2:1];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |({status_perr_q, status_done_q} & irq_enable_q);
    end
  end

  // layer setup
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      shift       <= '0;
      relu        <= 1'b0;
      perr_inject <= 1'b0;
    end else if (write_applied & (write_index == LAYER)) begin
      if (axi_wstrb[0]) begin
        shift <= axi_wdata[5:0];
      end
      if (axi_wstrb[1]) begin
        relu <= axi_wdata[8];
      end
      if (axi_wstrb[2]) begin
        perr_inject <= axi_wdata[16];
      end
    end
  end

  // bias group
  lahore_clock_gate u_bias_gate (
    .clk         (reg_clk),
    .enable      ((write_applied & write_bias) | reg_rst),
    .test_enable (scan_en),
    .gated_clock (bias_clock)
  );

  always_ff @(posedge bias_clock) begin
    for (int c = 0; c < 16; c++) begin
      if (reg_rst) begin
        bias_q[c] <= '0;
      end else if (write_applied & write_bias & (write_index[3:0] == 4'(c))) begin
        for (int b = 0; b < 4; b++) begin
          if (axi_wstrb[b]) begin
            bias_q[c][8 * b +: 8] <= axi_wdata[8 * b +: 8];
          end
        end
      end
    end
  end

  // scale group, two channels per word
  lahore_clock_gate u_scale_gate (
    .clk         (reg_clk),
    .enable      ((write_applied & write_scale) | reg_rst),
    .test_enable (scan_en),
    .gated_clock (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    for (int c = 0; c < 16; c++) begin
      if (reg_rst) begin
        scale_q[c] <= 16'd1;
      end else if (write_applied & write_scale & (write_index[2:0] == 3'(c / 2))) begin
        for (int b = 0; b < 2; b++) begin
          if (axi_wstrb[2 * (c % 2) + b]) begin
            scale_q[c][8 * b +: 8] <= axi_wdata[16 * (c % 2) + 8 * b +: 8];
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      bias[32 * c +: 32]  = bias_q[c];
      scale[16 * c +: 16] = scale_q[c];
    end
  end

  // read side
  assign read_fire  = axi_arvalid & axi_arready;
  assign read_index = axi_araddr[7:2];

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      read_ready_q <= 1'b0;
    end else begin
      read_ready_q <= ~read_ready_q & axi_arvalid & ~read_valid_q;
    end
  end

  always_comb begin
    read_value   = '0;
    read_defined = 1'b1;
    if (read_index[5:4] == 2'b01) begin
      read_value = bias_q[read_index[3:0]];
    end else if (read_index[5:3] == 3'b100) begin
      read_value = {scale_q[{read_index[2:0], 1'b1}], scale_q[{read_index[2:0], 1'b0}]};
    end else begin
      case (read_index)
        CTRL:       read_value = '0;
        STATUS:     read_value = {27'd0, status_pending, status_core_reset,
                                  status_perr_q, status_done_q, status_busy};
        IRQ_ENABLE: read_value = {29'd0, irq_enable_q, 1'b0};
        LAYER:      read_value = {15'd0, perr_inject, 7'd0, relu, 2'd0, shift};
        HWCFG:      read_value = 32'(COLUMNS);
        NODES:      read_value = {21'd0, tile_nodes};
        VOXELS:     read_value = {21'd0, tile_voxels};
        HITS:       read_value = hits;
        CYCLES:     read_value = cycles;
        default:    read_defined = 1'b0;
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      read_valid_q    <= 1'b0;
      read_response_q <= OKAY;
      read_data_q     <= '0;
    end else if (read_fire) begin
      read_valid_q    <= 1'b1;
      read_response_q <= read_defined ? OKAY : SLVERR;
      read_data_q     <= read_value;
    end else if (axi_rready) begin
      read_valid_q    <= 1'b0;
    end
  end

endmodule
