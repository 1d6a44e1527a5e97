// Core register and memory access from the ring by a four-phase request and acknowledge handshake.
// The ring side holds address, data and direction while its request is high, and the core side holds
// status and read data while its acknowledge is high. Neither reset touches the registers that the
// other domain captures: the request fields are kept out of the ring reset and the answer out of the
// core reset, so a reset of one side never changes them while the other side may take them. The core decodes the address and answers from its
// status bits, the configuration copy, the FFE tap ports and the coefficient ports. In the final revision
// the DFE taps share the FFE tap port's index, data and answer, with a request line of their own.

module urx_status_sync (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_start,
  input  logic             ring_write,
  input  logic [15:0]      ring_address,
  input  logic [31:0]      ring_wdata,
  output logic             ring_idle,
  output logic             ring_done,
  output logic [1:0]       ring_status,
  output logic [31:0]      ring_rdata,
  output logic             ring_core_ready,

  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       clear_busy,
  input  logic             locked,
  input  logic             lock_lost,
  input  logic             tx_gap,
  input  logic             sample_overrun,
  input  logic [3:0][4:0]  active_control,
  input  logic [3:0][10:0] active_delay,
  output logic [3:0]       tap_req,
`ifdef URX_FINAL
  output logic [3:0]       dfe_req,
`endif
  output logic             tap_write,
  output logic [2:0]       tap_index,
  output logic [15:0]      tap_wdata,
  input  logic [3:0]       tap_done,
  input  logic [3:0][1:0]  tap_status,
  input  logic [3:0][15:0] tap_rdata,
  output logic [3:0]       acc_req,
  output logic             acc_write,
  output logic             acc_bank,
  output logic [7:0]       acc_word,
  output logic [31:0]      acc_wdata,
  input  logic [3:0]       acc_done,
  input  logic [3:0][1:0]  acc_status,
  input  logic [3:0][31:0] acc_rdata
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_ADDRESS = 2'd3;

  logic request;
  logic acknowledge;
  logic request_sync;
  logic acknowledge_sync;
  logic core_ready;

  // Ring side
  localparam logic [1:0] RING_IDLE = 2'd0;
  localparam logic [1:0] RING_WAIT = 2'd1;
  localparam logic [1:0] RING_RELEASE = 2'd2;

  logic [1:0]  ring_state;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_wdata;

  urx_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  urx_sync u_ready_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_ready),
    .q(ring_core_ready)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (ring_start) begin
            ring_state <= RING_WAIT;
            request <= 1'b1;
          end
        end
        RING_WAIT: begin
          if (acknowledge_sync || !ring_core_ready) begin
            ring_state <= RING_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  assign ring_idle = ring_state == RING_IDLE && !acknowledge_sync;

  // Request fields, loaded with the request and kept out of the ring reset: a ring reset that clears the
  // request while the core takes the fields leaves the fields as launched
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_IDLE && ring_start) begin
      hold_write <= ring_write;
      hold_address <= ring_address;
      hold_wdata <= ring_wdata;
    end
  end

  // Answer taken while the acknowledge is seen high
  logic [1:0]  answer_status;
  logic [31:0] answer_rdata;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_done <= 1'b0;
      ring_status <= STATUS_OK;
      ring_rdata <= '0;
    end else begin
      ring_done <= ring_state == RING_WAIT && acknowledge_sync;
      if (ring_state == RING_WAIT && acknowledge_sync) begin
        ring_status <= answer_status;
        ring_rdata <= answer_rdata;
      end
    end
  end

  // Core side
  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_EXECUTE = 2'd1;
  localparam logic [1:0] CORE_WAIT = 2'd2;
  localparam logic [1:0] CORE_ACKNOWLEDGE = 2'd3;

  urx_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  // Ready once every pair has finished its coefficient clear
  logic clear_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_started <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (|clear_busy) begin
        clear_started <= 1'b1;
      end
      core_ready <= clear_started && !(|clear_busy);
    end
  end

  // Sticky status, write 1 to clear
  logic [1:0]  core_state;
  logic [1:0]  settle;
  logic        seen_low;
  logic        command_write;
  logic [15:0] command_address;
  logic [31:0] command_wdata;
  logic        lock_lost_sticky;
  logic        tx_gap_sticky;
  logic        overrun_sticky;
  logic        status_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_lost_sticky <= 1'b0;
      tx_gap_sticky <= 1'b0;
      overrun_sticky <= 1'b0;
    end else begin
      if (lock_lost) begin
        lock_lost_sticky <= 1'b1;
      end else if (status_clear && command_wdata[4]) begin
        lock_lost_sticky <= 1'b0;
      end
      if (tx_gap) begin
        tx_gap_sticky <= 1'b1;
      end else if (status_clear && command_wdata[5]) begin
        tx_gap_sticky <= 1'b0;
      end
      if (sample_overrun) begin
        overrun_sticky <= 1'b1;
      end else if (status_clear && command_wdata[6]) begin
        overrun_sticky <= 1'b0;
      end
    end
  end

  // Address decode
  logic       status_space;
  logic       pair_space;
  logic       memory_space;
  logic [1:0] pair;
  logic [3:0] offset;
  logic [1:0] memory_pair;

  assign status_space = command_address == 16'h0002;
  assign pair_space = command_address[15:7] == 9'd0 && command_address[6:4] != 3'd0 && command_address[6:4] <= 3'd4;
  assign memory_space = command_address[15:11] == 5'b00010;
  assign pair = 2'(command_address[6:4] - 3'd1);
  assign offset = command_address[3:0];
  assign memory_pair = command_address[10:9];
  assign status_clear = core_state == CORE_EXECUTE && status_space && command_write;

  logic [31:0] status_word;

  assign status_word = {25'd0, overrun_sticky, tx_gap_sticky, lock_lost_sticky, 3'd0, locked};

  // Requests to the pairs
  assign tap_write = command_write;
  assign tap_index = 3'(offset - 4'd4);
  assign tap_wdata = command_wdata[15:0];
  assign acc_write = command_write;
  assign acc_bank = command_address[8];
  assign acc_word = command_address[7:0];
  assign acc_wdata = command_wdata;

  logic tap_access;
  logic memory_access;

`ifdef URX_FINAL
  logic dfe_access;

  assign tap_access = pair_space && offset >= 4'd4;
  assign dfe_access = offset >= 4'd12;
`else
  assign tap_access = pair_space && offset >= 4'd4 && offset <= 4'd11;
`endif
  assign memory_access = memory_space;

`ifdef URX_FINAL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_req <= '0;
      dfe_req <= '0;
      acc_req <= '0;
    end else begin
      tap_req <= '0;
      dfe_req <= '0;
      acc_req <= '0;
      if (core_state == CORE_EXECUTE && tap_access && !dfe_access) begin
        tap_req[pair] <= 1'b1;
      end
      if (core_state == CORE_EXECUTE && tap_access && dfe_access) begin
        dfe_req[pair] <= 1'b1;
      end
      if (core_state == CORE_EXECUTE && memory_access) begin
        acc_req[memory_pair] <= 1'b1;
      end
    end
  end
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_req <= '0;
      acc_req <= '0;
    end else begin
      tap_req <= '0;
      acc_req <= '0;
      if (core_state == CORE_EXECUTE && tap_access) begin
        tap_req[pair] <= 1'b1;
      end
      if (core_state == CORE_EXECUTE && memory_access) begin
        acc_req[memory_pair] <= 1'b1;
      end
    end
  end
`endif

  // Handshake. The request synchronizer leaves reset at 0 whatever the ring drives, so a low request
  // counts only once the synchronizer has settled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      settle <= '0;
      seen_low <= 1'b0;
      acknowledge <= 1'b0;
      command_write <= 1'b0;
      command_address <= '0;
      command_wdata <= '0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      if (settle == 2'd3 && !request_sync) begin
        seen_low <= 1'b1;
      end
      case (core_state)
        CORE_IDLE: begin
          if (request_sync && seen_low) begin
            core_state <= core_ready ? CORE_EXECUTE : CORE_ACKNOWLEDGE;
            acknowledge <= !core_ready;
            command_write <= hold_write;
            command_address <= hold_address;
            command_wdata <= hold_wdata;
          end
        end
        CORE_EXECUTE: begin
          if (tap_access || memory_access) begin
            core_state <= CORE_WAIT;
          end else begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        CORE_WAIT: begin
          if ((tap_access && tap_done[pair]) || (memory_access && acc_done[memory_pair])) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Answer, loaded in the cycle that raises the acknowledge and kept out of the core reset: a core reset
  // that clears the acknowledge while the ring takes the answer leaves the answer as given. In reset the
  // state is idle with the synchronized request low, so nothing loads.
  always_ff @(posedge clk) begin
    case (core_state)
      CORE_IDLE: begin
        if (request_sync && seen_low) begin
          answer_status <= STATUS_NOT_READY;
          answer_rdata <= '0;
        end
      end
      CORE_EXECUTE: begin
        answer_status <= STATUS_OK;
        answer_rdata <= '0;
        if (!(tap_access || memory_access)) begin
          if (status_space) begin
            answer_rdata <= command_write ? 32'd0 : status_word;
          end else if (pair_space && offset == 4'd3 && !command_write) begin
            answer_rdata <= {11'd0, active_control[pair], 5'd0, active_delay[pair]};
          end else if (!(pair_space && offset >= 4'd12)) begin
            answer_status <= STATUS_ADDRESS;
          end
        end
      end
      CORE_WAIT: begin
        if (tap_access && tap_done[pair]) begin
          answer_status <= tap_status[pair];
          answer_rdata <= (tap_status[pair] == STATUS_OK && !command_write) ? 32'($signed(tap_rdata[pair])) : 32'd0;
        end else if (memory_access && acc_done[memory_pair]) begin
          answer_status <= acc_status[memory_pair];
          answer_rdata <= (acc_status[memory_pair] == STATUS_OK && !command_write) ? acc_rdata[memory_pair] : 32'd0;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
