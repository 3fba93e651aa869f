// Edge-map bank port: registered access and the claim as a read-modify-write in two cycles.
module hsce_bank_port (
  input  wire        clk,
  input  wire        core_reset,

  input  wire        access_valid,
  input  wire        access_claim,
  input  wire        access_run,        // the claim runs on along the row
  input  wire        access_west,       // and runs west
  input  wire [4:0]  access_slot,       // slot of the owner's upper row
  input  wire [2:0]  access_place,      // far word (2), row of the window (1:0)
  input  wire [2:0]  access_high,       // centre word / 32
  input  wire [2:0]  access_far_high,   // far word / 32
  input  wire [2:0]  access_byte,
  input  wire        write_valid,       // decoded from the shared registers below
  input  wire [7:0]  write_address,     // already registered, shared by the banks
  input  wire [63:0] write_data,        // already registered, shared by the banks
  input  wire [31:0] slot_tag,          // frame whose row each slot holds
  input  wire        link_frame_bit,    // frame being linked

  output reg  [7:0]  read_open,         // edge pixels not yet visited
  output wire [55:0] read_fields,       // direction and offset of each pixel
  output reg         read_frame_bit     // frame whose row the slot held at the read
);

  // ACCESS STAGE
  reg         access_q;
  reg         claim_q;
  reg         run_q;
  reg         west_q;
  reg  [4:0]  slot_q;
  reg  [2:0]  place_q;
  reg  [2:0]  high_q;
  reg  [2:0]  far_high_q;
  reg  [2:0]  byte_q;

  // DATA STAGE
  reg         read_d;
  reg         claim_d;
  reg         run_d;
  reg         west_d;
  reg  [7:0]  address_d;
  reg  [2:0]  byte_d;

  wire        write_back;
  wire [7:0]  claimed;
  wire        ram_enable;
  wire        ram_write;
  wire [7:0]  ram_address;
  wire [63:0] ram_write_data;
  wire [63:0] ram_read_data;
  reg  [63:0] visited_bits;

  // ADDRESS
  // The owner's row in this bank is its upper slot plus its place in the window.
  wire [4:0]  read_slot = slot_q + {3'd0, place_q[1:0]};
  wire [7:0]  read_address = {read_slot, place_q[2] ? far_high_q : high_q};

  // MACRO
  // A claim writes its word back in its data stage, straight from the read data with the visited bits
  // set, while the grant keeps the bank free. This path runs from the macro's outputs to its own inputs
  // in one cycle. The grant keeps every write-back off the writer's cycles, and the writer would win.
  // A claim whose read found its slot's tag turned is lost and is not written back, or its visited bit
  // would land in the next frame's row.
  assign write_back = read_d & claim_d & !write_valid & (read_frame_bit == link_frame_bit);
  assign ram_enable = access_q | write_valid | write_back;
  assign ram_write = write_valid | write_back;
  assign ram_address = write_valid ? write_address : (write_back ? address_d : read_address);
  assign ram_write_data = write_valid ? write_data : (ram_read_data | visited_bits);

  hsce_sram_256x64 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // READ DATA
  always @(*) begin
    for (int p = 0; p < 8; p = p + 1)
      read_open[p] = !ram_read_data[8 * p + 7] & (ram_read_data[8 * p +: 5] != 5'b10000);
  end

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : field_g
      assign read_fields[7 * p +: 7] = ram_read_data[8 * p +: 7];
    end
  endgenerate

  // CLAIMED PIXELS
  hsce_run u_run (
    .open_pixels (read_open),
    .lane        (byte_d),
    .run         (run_d),
    .west        (west_d),
    .claimed     (claimed)
  );

  always @(*) begin
    for (int q = 0; q < 8; q = q + 1)
      visited_bits[8 * q +: 8] = {claimed[q], 7'd0};
  end

  // PIPELINE
  always @(posedge clk) begin
    if (core_reset) begin
      access_q <= 1'b0;
      claim_q <= 1'b0;
      read_d <= 1'b0;
      claim_d <= 1'b0;
    end else begin
      access_q <= access_valid;
      claim_q <= access_valid & access_claim;
      read_d <= access_q;
      claim_d <= claim_q;
    end
  end

  always @(posedge clk) begin
    run_q <= access_run;
    west_q <= access_west;
    slot_q <= access_slot;
    place_q <= access_place;
    high_q <= access_high;
    far_high_q <= access_far_high;
    byte_q <= access_byte;
    run_d <= run_q;
    west_d <= west_q;
    address_d <= read_address;
    byte_d <= byte_q;
    read_frame_bit <= slot_tag[read_slot];
  end

endmodule
