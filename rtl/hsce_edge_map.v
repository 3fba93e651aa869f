// Edge map: 32 bank ports, the request crossbar into them and the writer's shared word.
module hsce_edge_map #(
  parameter N_LINKERS = 4
) (
  input  wire                         clk,
  input  wire                         core_reset,

  // granted requests
  input  wire [31:0][N_LINKERS:0]     bank_select,
  input  wire [31:0]                  bank_claim,
  input  wire [N_LINKERS-1:0][7:0]    request_word,
  input  wire [N_LINKERS-1:0][2:0]    request_byte,
  input  wire [N_LINKERS-1:0]         request_run,
  input  wire [N_LINKERS-1:0]         request_west,
  input  wire [7:0]                   dispatch_word,

  // writer
  input  wire                         wr_valid,
  input  wire [4:0]                   wr_bank,     // registered here before it reaches the grant
  input  wire [7:0]                   wr_word,
  input  wire [63:0]                  wr_data,
  input  wire                         wr_frame_bit,
  input  wire                         link_frame_bit,

  // the writer's bank as the grant sees it
  output reg                          writer_valid,
  output reg  [4:0]                   writer_bank,

  // data stage of every bank
  output wire [31:0][7:0]             bank_open,
  output wire [31:0][55:0]            bank_fields,
  output wire [31:0]                  bank_frame_bit,
  output wire [31:0]                  bank_tag           // frame whose row each bank holds
);

  reg  [7:0]  writer_word;
  reg  [63:0] writer_data;
  reg         writer_frame_bit;
  reg  [31:0] write_valid;               // by bank
  reg  [7:0]  write_address;
  reg  [63:0] write_data;
  reg         write_frame_bit;

  // WRITER'S WORD
  // The word is registered twice, once for the grant and once at the macro pins, so that the grant's
  // request stage starts from a register.
  always @(posedge clk) begin
    if (core_reset) begin
      writer_valid <= 1'b0;
      write_valid <= 32'd0;
    end else begin
      writer_valid <= wr_valid;
      write_valid <= writer_valid ? (32'd1 << writer_bank) : 32'd0;
    end
  end

  always @(posedge clk) begin
    if (wr_valid) begin
      writer_bank <= wr_bank;
      writer_word <= wr_word;
      writer_data <= wr_data;
      writer_frame_bit <= wr_frame_bit;
    end
    if (writer_valid) begin
      write_address <= writer_word;
      write_data <= writer_data;
      write_frame_bit <= writer_frame_bit;
    end
  end

  // BANKS
  genvar b;
  generate
    for (b = 0; b < 32; b = b + 1) begin : bank_g
      reg [7:0] address;
      reg [2:0] lane;
      reg       run;
      reg       west;

      always @(*) begin
        address = bank_select[b][N_LINKERS] ? dispatch_word : 8'd0;
        lane = 3'd0;
        run = 1'b0;
        west = 1'b0;
        for (int e = 0; e < N_LINKERS; e = e + 1) begin
          if (bank_select[b][e]) begin
            address = address | request_word[e];
            lane = lane | request_byte[e];
            run = run | request_run[e];
            west = west | request_west[e];
          end
        end
      end

      hsce_bank_port u_port (
        .clk            (clk),
        .core_reset     (core_reset),
        .access_valid   (|bank_select[b]),
        .access_claim   (bank_claim[b]),
        .access_run     (run),
        .access_west    (west),
        .access_address (address),
        .access_byte    (lane),
        .write_valid    (write_valid[b]),
        .write_address  (write_address),
        .write_data     (write_data),
        .write_frame_bit(write_frame_bit),
        .link_frame_bit (link_frame_bit),
        .read_open      (bank_open[b]),
        .read_fields    (bank_fields[b]),
        .read_frame_bit (bank_frame_bit[b]),
        .frame_bit      (bank_tag[b])
      );
    end
  endgenerate

endmodule
