// Configuration ring node with the register file, on the ring clock.
module hsce_ring_node #(
  parameter N_LINKERS = 4
) (
  input  wire        ring_clk,
  input  wire        ring_reset,
  input  wire        ring_reset_n,
  input  wire        scan_en,
  input  wire [7:0]  ring_in_data,
  input  wire        ring_in_valid,
  output reg  [7:0]  ring_out_data,
  output wire        ring_out_valid,
  output reg  [13:0] ring_t_low,
  output reg  [13:0] ring_t_high,
  output reg  [11:0] ring_tolerance,
  input  wire [15:0] ring_status_frames,
  input  wire [15:0] ring_status_contours,
  input  wire [15:0] ring_status_truncations,
  input  wire [15:0] ring_status_input_errors,
  input  wire [15:0] ring_status_gauge_errors
);

  localparam [1:0] OP_WRITE = 2'b00;
  localparam [1:0] OP_READ = 2'b01;
  localparam [1:0] OP_RESPONSE = 2'b10;
  localparam [15:0] IDENT = 16'h5CE0 + N_LINKERS;

  // PORT REGISTERS
  // A byte leaves one ring_clk cycle after it arrives, so the forwarding
  // logic sits between ring_in_ and the output registers. The 4 ns budgets on
  // each side leave it most of the 10 ns cycle.
  wire [7:0] in_data = ring_in_data;
  wire       in_valid = ring_in_valid;

  hsce_async_flop u_out_valid (
    .clk     (ring_clk),
    .clear_n (ring_reset_n),
    .d       (ring_in_valid),
    .q       (ring_out_valid)
  );

  // CLOCK GATE
  reg [1:0] byte_count;
  wire      gated_clk;

  hsce_clock_gate u_clock_gate (
    .clk         (ring_clk),
    .enable      (in_valid | (|byte_count) | ring_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // HEADER DECODE
  wire [1:0] operation = in_data[7:6];
  wire [5:0] hop_count = in_data[5:0];
  wire       request = operation == OP_WRITE || operation == OP_READ;

  reg        packet_mine;
  reg        packet_read;
  reg [7:0]  packet_address;
  reg [7:0]  write_low;
  reg [7:0]  read_high;

  // REGISTER READ
  reg [15:0] read_value;

  always @* begin
    case (packet_address)
      8'h00:   read_value = IDENT;
      8'h01:   read_value = {2'b00, ring_t_low};
      8'h02:   read_value = {2'b00, ring_t_high};
      8'h03:   read_value = {4'b0000, ring_tolerance};
      8'h08:   read_value = ring_status_frames;
      8'h09:   read_value = ring_status_contours;
      8'h0A:   read_value = ring_status_truncations;
      8'h0B:   read_value = ring_status_input_errors;
      8'h0C:   read_value = ring_status_gauge_errors;
      default: read_value = 16'h0000;
    endcase
  end

  // FORWARDED BYTE
  wire answer_read = packet_mine && packet_read;
  reg  [7:0] out_byte;

  always @* begin
    out_byte = in_data;
    case (byte_count)
      2'd0: begin
        if (request && hop_count == 6'd0)
          out_byte = {OP_RESPONSE, 6'd0};
        else if (request)
          out_byte = {operation, hop_count - 6'd1};
      end
      2'd2: begin
        if (answer_read)
          out_byte = read_value[7:0];
      end
      2'd3: begin
        if (answer_read)
          out_byte = read_high;
      end
      default: ;
    endcase
  end

  // FRAMING AND RESPONSE
  always @(posedge gated_clk) begin
    if (ring_reset) begin
      byte_count <= 2'd0;
      packet_mine <= 1'b0;
      packet_read <= 1'b0;
    end else if (!in_valid) begin
      byte_count <= 2'd0;
    end else begin
      byte_count <= byte_count + 2'd1;
      if (byte_count == 2'd0) begin
        packet_mine <= request && hop_count == 6'd0;
        packet_read <= operation == OP_READ;
      end
    end
  end

  // The high byte of a read is taken with the low byte, so that a status
  // snapshot landing between the two bytes cannot split the value.
  always @(posedge gated_clk) begin
    if (in_valid && byte_count == 2'd1)
      packet_address <= in_data;
    if (in_valid && byte_count == 2'd2) begin
      write_low <= in_data;
      read_high <= read_value[15:8];
    end
    if (in_valid)
      ring_out_data <= out_byte;
  end

  // REGISTER WRITE
  wire write_now = in_valid && byte_count == 2'd3 && packet_mine && !packet_read;

  always @(posedge gated_clk) begin
    if (ring_reset) begin
      ring_t_low <= 14'd200;
      ring_t_high <= 14'd600;
      ring_tolerance <= 12'd16;
    end else if (write_now) begin
      case (packet_address)
        8'h01:   ring_t_low <= {in_data[5:0], write_low};
        8'h02:   ring_t_high <= {in_data[5:0], write_low};
        8'h03:   ring_tolerance <= {in_data[3:0], write_low};
        default: ;
      endcase
    end
  end

endmodule
