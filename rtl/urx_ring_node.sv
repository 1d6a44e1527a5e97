// Ring node: parses 8-byte frames from the previous node, forwards those for other nodes one cycle later
// and answers a request with hop count 0 in the response slot 16 to 23 cycles after its first byte.
// A response starts with 0xFF, so the first byte alone tells a request for this node from a response
// passing through, and forwarding needs nothing ahead of the pin register.

module urx_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [15:0] cmd_address,
  output logic [31:0] cmd_wdata,
  input  logic [1:0]  rsp_status,
  input  logic [31:0] rsp_rdata,
  output logic        frame_error,
  output logic        write_near
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [7:0] RESPONSE_MARK = 8'hFF;

  // Wait for a free cycle after reset
  logic sampled;
  logic started;
  logic byte_valid;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sampled <= 1'b0;
      started <= 1'b0;
    end else begin
      sampled <= 1'b1;
      if (sampled && !in_valid) begin
        started <= 1'b1;
      end
    end
  end

  assign byte_valid = in_valid && started;

  // Frame position
  logic       in_frame;
  logic [2:0] position;
  logic [2:0] byte_position;
  logic       frame_start;
  logic       frame_cut;

  assign byte_position = in_frame ? position : 3'd0;
  assign frame_start = byte_valid && !in_frame;
  assign frame_cut = in_frame && !byte_valid;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_frame <= 1'b0;
      position <= '0;
    end else begin
      if (byte_valid) begin
        in_frame <= byte_position != 3'd7;
        position <= byte_position + 3'd1;
      end else begin
        in_frame <= 1'b0;
        position <= '0;
      end
    end
  end

  // Addressed request: age counts ring cycles from the cycle that holds its first byte
  logic       addressed;
  logic [4:0] age;
  logic       window;

  assign window = addressed && age >= 5'd8;

  // Frame classification
  logic frame_discard;
  logic frame_addressed;
  logic discard_now;
  logic confirm;
  logic addressed_now;

  assign discard_now = frame_start ? window : frame_discard;
  assign confirm = frame_start && in_data == 8'd0 && !window;
  assign addressed_now = confirm || (in_frame && frame_addressed);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_discard <= 1'b0;
      frame_addressed <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_discard <= window;
        frame_addressed <= confirm;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      addressed <= 1'b0;
      age <= '0;
    end else begin
      if (confirm) begin
        addressed <= 1'b1;
        age <= 5'd1;
      end else if (frame_cut && frame_addressed) begin
        addressed <= 1'b0;
      end else if (addressed) begin
        addressed <= age != 5'd23;
        age <= age + 5'd1;
      end
    end
  end

  // Command fields, executed at the edge that samples byte 7
  logic [7:0] command_bytes [1:6];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      for (int i = 1; i <= 6; i++) begin
        command_bytes[i] <= '0;
      end
    end else begin
      if (byte_valid && frame_addressed && byte_position >= 3'd1 && byte_position <= 3'd6) begin
        command_bytes[byte_position] <= in_data;
      end
    end
  end

  assign cmd_valid = byte_valid && frame_addressed && byte_position == 3'd7;
  assign cmd_write = command_bytes[1][0];
  assign cmd_address = {command_bytes[2], command_bytes[3]};
  assign cmd_wdata = {command_bytes[4], command_bytes[5], command_bytes[6], in_data};

  // Response, status taken in the cycle before byte 1 leaves
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic [7:0]  response_byte;
  logic        slot;
  logic [1:0]  slot_status;
  logic        read_ok;

  assign slot = addressed && age >= 5'd15 && age <= 5'd22;
  assign slot_status = (age == 5'd16) ? rsp_status : response_status;
  assign read_ok = slot_status == STATUS_OK && !cmd_write;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      response_status <= STATUS_OK;
      response_data <= '0;
    end else begin
      if (addressed && age == 5'd16) begin
        response_status <= rsp_status;
        response_data <= rsp_rdata;
      end
    end
  end

  always_comb begin
    case (age)
      5'd15: response_byte = RESPONSE_MARK;
      5'd16: response_byte = {1'b1, 4'b0000, slot_status, cmd_write};
      5'd17: response_byte = command_bytes[2];
      5'd18: response_byte = command_bytes[3];
      5'd19: response_byte = read_ok ? response_data[31:24] : 8'h00;
      5'd20: response_byte = read_ok ? response_data[23:16] : 8'h00;
      5'd21: response_byte = read_ok ? response_data[15:8] : 8'h00;
      default: response_byte = read_ok ? response_data[7:0] : 8'h00;
    endcase
  end

  // Forwarding, one cycle after the byte is sampled
  logic       forward_now;
  logic [7:0] forward_byte;

  assign forward_now = byte_valid && !discard_now && !addressed_now;
  assign forward_byte = (byte_position == 3'd0 && in_data != RESPONSE_MARK) ? in_data - 8'd1 : in_data;

  // Output register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      if (slot) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= response_byte;
      end else if (forward_now) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= forward_byte;
      end else begin
        ring_out_valid <= 1'b0;
        ring_out_data <= '0;
      end
    end
  end

  // Errors and the quiet time for configuration updates
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= (frame_start && window) || frame_cut;
    end
  end

  assign write_near = confirm || (in_frame && frame_addressed) || (addressed && age <= 5'd8);

endmodule
