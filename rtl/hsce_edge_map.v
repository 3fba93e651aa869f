// Edge map: 32 bank ports, the request crossbar into them, the writer's word and the row slots' frame tags.
module hsce_edge_map #(
  parameter N_LINKERS = 4
) (
  input  wire                         clk,
  input  wire                         core_reset,

  // granted requests
  input  wire [31:0][N_LINKERS:0]     bank_select,
  input  wire [31:0]                  bank_claim,
  input  wire [31:0][2:0]             bank_place,        // owner's row and far word in each bank
  input  wire [N_LINKERS-1:0][4:0]    request_slot,      // slot of the window's upper row
  input  wire [N_LINKERS-1:0][2:0]    request_high,      // centre word / 32
  input  wire [N_LINKERS-1:0][2:0]    request_far_high,  // far word / 32
  input  wire [N_LINKERS-1:0][2:0]    request_byte,
  input  wire [N_LINKERS-1:0]         request_run,
  input  wire [N_LINKERS-1:0]         request_west,
  input  wire [4:0]                   dispatch_slot,
  input  wire [2:0]                   dispatch_high,

  // writer
  input  wire                         wr_valid,
  input  wire [4:0]                   wr_bank,
  input  wire [7:0]                   wr_address,
  input  wire                         wr_row_start,
  input  wire [63:0]                  wr_data,
  input  wire                         wr_frame_bit,
  input  wire                         link_frame_bit,

  // the writer's bank as the grant sees it, in the access and in the write-back cycle of a request
  output reg                          writer_valid,
  output reg  [4:0]                   writer_bank,
  output reg                          writer_ahead_valid,
  output reg  [4:0]                   writer_ahead_bank,

  // data stage of every bank
  output wire [31:0][7:0]             bank_open,
  output wire [31:0][55:0]            bank_fields,
  output wire [31:0]                  bank_frame_bit,     // tag of the slot that each bank read
  output reg  [31:0]                  slot_tag            // frame whose row each slot holds
);

  reg  [7:0]  ahead_address;
  reg         ahead_row_start;
  reg  [63:0] ahead_data;
  reg         ahead_frame_bit;
  reg  [7:0]  writer_address;
  reg         writer_row_start;
  reg  [63:0] writer_data;
  reg         writer_frame_bit;
  reg  [31:0] write_valid;               // by bank
  reg  [7:0]  write_address;
  reg         write_row_start;
  reg  [63:0] write_data;
  reg         write_frame_bit;

  // WRITER'S WORD
  // The word is registered three times before the macro pins, so that the grant sees its bank from a
  // register both in the cycle before its write, where it refuses accesses, and two cycles before, where it
  // refuses claims whose write-back would fall on it.
  always @(posedge clk) begin
    if (core_reset) begin
      writer_ahead_valid <= 1'b0;
      writer_valid <= 1'b0;
      write_valid <= 32'd0;
      write_row_start <= 1'b0;
    end else begin
      writer_ahead_valid <= wr_valid;
      writer_valid <= writer_ahead_valid;
      write_valid <= writer_valid ? (32'd1 << writer_bank) : 32'd0;
      write_row_start <= writer_valid & writer_row_start;
    end
  end

  always @(posedge clk) begin
    if (wr_valid) begin
      writer_ahead_bank <= wr_bank;
      ahead_address <= wr_address;
      ahead_row_start <= wr_row_start;
      ahead_data <= wr_data;
      ahead_frame_bit <= wr_frame_bit;
    end
    if (writer_ahead_valid) begin
      writer_bank <= writer_ahead_bank;
      writer_address <= ahead_address;
      writer_row_start <= ahead_row_start;
      writer_data <= ahead_data;
      writer_frame_bit <= ahead_frame_bit;
    end
    if (writer_valid) begin
      write_address <= writer_address;
      write_data <= writer_data;
      write_frame_bit <= writer_frame_bit;
    end
  end

  // FRAME TAGS
  // A slot's tag turns with the macro write of its row's word 0. Every read of the slot after that edge is
  // of the new frame, in whichever bank, even where its own word is still the old one.
  always @(posedge clk) begin
    if (core_reset)
      slot_tag <= 32'd0;
    else if (write_row_start)
      slot_tag[write_address[7:3]] <= write_frame_bit;
  end

  // BANKS
  genvar b;
  generate
    for (b = 0; b < 32; b = b + 1) begin : bank_g
      reg [4:0] slot;
      reg [2:0] high;
      reg [2:0] far_high;
      reg [2:0] lane;
      reg       run;
      reg       west;

      always @(*) begin
        slot = bank_select[b][N_LINKERS] ? dispatch_slot : 5'd0;
        high = bank_select[b][N_LINKERS] ? dispatch_high : 3'd0;
        // The dispatcher's high word sits in the far places and shares its low word's word / 32.
        far_high = bank_select[b][N_LINKERS] ? dispatch_high : 3'd0;
        lane = 3'd0;
        run = 1'b0;
        west = 1'b0;
        for (int e = 0; e < N_LINKERS; e = e + 1) begin
          if (bank_select[b][e]) begin
            slot = slot | request_slot[e];
            high = high | request_high[e];
            far_high = far_high | request_far_high[e];
            lane = lane | request_byte[e];
            run = run | request_run[e];
            west = west | request_west[e];
          end
        end
      end

      hsce_bank_port u_port (
        .clk             (clk),
        .core_reset      (core_reset),
        .access_valid    (|bank_select[b]),
        .access_claim    (bank_claim[b]),
        .access_run      (run),
        .access_west     (west),
        .access_slot     (slot),
        .access_place    (bank_place[b]),
        .access_high     (high),
        .access_far_high (far_high),
        .access_byte     (lane),
        .write_valid     (write_valid[b]),
        .write_address   (write_address),
        .write_data      (write_data),
        .slot_tag        (slot_tag),
        .link_frame_bit  (link_frame_bit),
        .read_open       (bank_open[b]),
        .read_fields     (bank_fields[b]),
        .read_frame_bit  (bank_frame_bit[b])
      );
    end
  endgenerate

endmodule
