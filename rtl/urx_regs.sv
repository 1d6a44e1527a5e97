// Ring-domain register file: decodes each command from the ring node, answers ring registers at once and
// passes core addresses to the request and acknowledge handshake. It toggles the update flag after each
// configuration write, once at the second edge after the ring reset ends and, between frames, while the
// core asks for a copy.

module urx_regs #(
  parameter int REVISION = 1
) (
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic            scan_en,
  input  logic            cmd_valid,
  input  logic            cmd_write,
  input  logic [15:0]     cmd_address,
  input  logic [31:0]     cmd_wdata,
  output logic [1:0]      rsp_status,
  output logic [31:0]     rsp_rdata,
  input  logic            frame_error,
  input  logic            write_near,
  output logic            core_start,
  input  logic            core_idle,
  input  logic            core_done,
  input  logic [1:0]      core_status,
  input  logic [31:0]     core_rdata,
  input  logic            core_ready,
  input  logic            copy_request,
  output logic            update_flag,
  output logic [3:0][4:0] control,
  output logic [3:0][10:0] delay,
  output logic [3:0][11:0] step
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_ADDRESS = 2'd3;

  localparam logic [15:0] DELAY_MIN = 16'd48;
  localparam logic [15:0] DELAY_MAX = 16'd1400;
  localparam logic [31:0] REVISION_VALUE = {16'h5552, 8'h00, 8'(REVISION)};
  localparam bit FINAL = REVISION >= 2;
  localparam logic [11:0] STEP_RESET = FINAL ? 12'h666 : 12'h066;

  // Address decode
  logic       block_space;
  logic       pair_space;
  logic       memory_space;
  logic [1:0] pair;
  logic [3:0] offset;
  logic       ring_register;
  logic       core_register;
  logic       read_only;

  assign block_space = cmd_address[15:2] == 14'd0;
  assign pair_space = cmd_address[15:7] == 9'd0 && cmd_address[6:4] != 3'd0 && cmd_address[6:4] <= 3'd4;
  assign memory_space = cmd_address[15:11] == 5'b00010;
  assign pair = 2'(cmd_address[6:4] - 3'd1);
  assign offset = cmd_address[3:0];

  assign ring_register = (block_space && cmd_address[1:0] != 2'd2) || (pair_space && offset <= 4'd2);
  assign core_register = (block_space && cmd_address[1:0] == 2'd2) || (pair_space && offset >= 4'd3) || memory_space;
  assign read_only = (block_space && cmd_address[1:0] == 2'd0) || (pair_space && offset == 4'd3);

  // Configuration bank, clocked only on writes, in reset and at its load after reset (see the FFE taps in
  // the receive unit). CONTROL, DELAY and STEP are kept out of the ring reset, since the core may be copying
  // them when it falls: they hold their values through the reset and take their reset values at the second
  // edge after it, together with the update flag's change. SCRATCH, which the core never reads, is reset.
  logic        bank_clock;
  logic        bank_write;
  logic        bank_load;
  logic        started;
  logic [31:0] scratch;
  logic [15:0] delay_clamped;

  assign bank_write = cmd_valid && cmd_write && ring_register && !read_only;
  assign delay_clamped = (cmd_wdata[15:0] < DELAY_MIN) ? DELAY_MIN
                       : (cmd_wdata[15:0] > DELAY_MAX) ? DELAY_MAX
                       : cmd_wdata[15:0];

  // The load is one cycle from a register that the reset clears, so the reset can only end it.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      started <= 1'b0;
      bank_load <= 1'b0;
    end else begin
      started <= 1'b1;
      bank_load <= !started;
    end
  end

  urx_clock_gate u_bank_gate (
    .clk(ring_clk),
    .enable(bank_write || bank_load || !ring_rst_n),
    .test_enable(scan_en),
    .clk_gated(bank_clock)
  );

  always_ff @(posedge bank_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      scratch <= '0;
    end else if (bank_write && block_space && cmd_address[1:0] == 2'd1) begin
      scratch <= cmd_wdata;
    end
  end

  always_ff @(posedge bank_clock) begin
    for (int p = 0; p < 4; p++) begin
      if (bank_load) begin
        control[p] <= '0;
        delay[p] <= 11'd48;
        step[p] <= STEP_RESET;
      end else if (bank_write && pair_space && pair == 2'(p)) begin
        if (offset == 4'd0) begin
          control[p] <= {FINAL ? cmd_wdata[4] : 1'b0, cmd_wdata[3:0]};
        end
        if (offset == 4'd1) begin
          delay[p] <= delay_clamped[10:0];
        end
        if (offset == 4'd2) begin
          step[p] <= {FINAL ? cmd_wdata[19:16] : 4'd0, cmd_wdata[11:8], cmd_wdata[3:0]};
        end
      end
    end
  end

  // Frame error, sticky, write 1 to clear
  logic frame_error_sticky;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_error_sticky <= 1'b0;
    end else begin
      if (frame_error) begin
        frame_error_sticky <= 1'b1;
      end else if (cmd_valid && cmd_write && block_space && cmd_address[1:0] == 2'd3 && cmd_wdata[4]) begin
        frame_error_sticky <= 1'b0;
      end
    end
  end

  // Ring register read data
  logic [31:0] ring_rdata;
  logic [11:0] step_selected;

  assign step_selected = step[pair];

  always_comb begin
    ring_rdata = '0;
    if (block_space) begin
      case (cmd_address[1:0])
        2'd0: ring_rdata = REVISION_VALUE;
        2'd1: ring_rdata = scratch;
        default: ring_rdata = {27'd0, frame_error_sticky, 3'd0, core_ready};
      endcase
    end else begin
      case (offset)
        4'd0: ring_rdata = {27'd0, control[pair]};
        4'd1: ring_rdata = {21'd0, delay[pair]};
        default: ring_rdata = {12'd0, step_selected[11:8], 4'd0, step_selected[7:4], 4'd0, step_selected[3:0]};
      endcase
    end
  end

  // Result of the last command
  logic        result_pending;
  logic [1:0]  result_status;
  logic [31:0] result_rdata;

  assign core_start = cmd_valid && core_register && !(read_only && cmd_write) && core_ready && core_idle;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      result_pending <= 1'b0;
      result_status <= STATUS_OK;
      result_rdata <= '0;
    end else begin
      if (cmd_valid) begin
        result_pending <= core_start;
        result_rdata <= '0;
        if (read_only && cmd_write) begin
          result_status <= STATUS_ADDRESS;
        end else if (ring_register) begin
          result_status <= STATUS_OK;
          result_rdata <= cmd_write ? 32'd0 : ring_rdata;
        end else if (core_register) begin
          result_status <= STATUS_NOT_READY;
        end else begin
          result_status <= STATUS_ADDRESS;
        end
      end else if (core_done && result_pending) begin
        result_pending <= 1'b0;
        result_status <= core_status;
        result_rdata <= core_rdata;
      end
    end
  end

  // The core's answer is passed on in the cycle it arrives, a cycle ahead of the result register.
  always_comb begin
    rsp_status = result_status;
    rsp_rdata = result_rdata;
    if (result_pending && core_done) begin
      rsp_status = core_status;
      rsp_rdata = core_rdata;
    end else if (result_pending) begin
      rsp_status = STATUS_NOT_READY;
    end
  end

  // Update flag, changed with the bank's load after reset, after each configuration write and for a copy
  // request
  logic [3:0] holdoff;
  logic       config_write;
  logic       copy_answer;
  logic       toggle;

  assign config_write = bank_write && pair_space;
  assign copy_answer = copy_request && started && holdoff == 4'd0 && !write_near;
  assign toggle = config_write || bank_load || copy_answer;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      holdoff <= '0;
      update_flag <= 1'b0;
    end else begin
      if (toggle) begin
        update_flag <= !update_flag;
        holdoff <= 4'd15;
      end else if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end
    end
  end

endmodule
