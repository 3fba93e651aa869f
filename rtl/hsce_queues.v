// Seed, branch and park rings in two single-port queue macros.
module hsce_queues #(
  parameter N_LINKERS = 4
) (
  input  wire                          clk,
  input  wire                          core_reset,
  input  wire                          scan_en,

  // seed ring
  input  wire                          seed_valid,
  input  wire [31:0]                   seed_entry,
  output wire                          seed_ready,
  output wire                          seed_head_valid,
  output wire [31:0]                   seed_head,
  input  wire                          seed_take,
  output wire                          seed_nearly_full,
  output wire [1:0]                    seed_pending,      // entries held, by frame bit
  input  wire [7:0]                    writer_rows,       // rows of the writer's frame written, low bits
  input  wire                          writer_frame_bit,
  input  wire                          writer_done,       // the writer's frame is complete
  input  wire [1:0][4:0]               frame_offset,      // slot of row 0, by frame bit

  // branch ring
  input  wire [N_LINKERS-1:0]          branch_push_valid,
  input  wire [N_LINKERS-1:0][31:0]    branch_push_entry,
  output reg  [N_LINKERS-1:0]          branch_push_ready,
  output wire                          branch_head_valid,
  output wire [31:0]                   branch_head,
  input  wire                          branch_take,
  input  wire [N_LINKERS-1:0]          branch_reserve,
  input  wire [N_LINKERS-1:0]          branch_release,
  output wire [N_LINKERS-1:0]          branch_room,
  output wire                          branch_empty,
  output wire                          branch_crowded,    // half the branch ring or more is taken
  output wire                          branch_taken,      // a quarter of the branch ring or more is taken

  // park ring
  input  wire [N_LINKERS-1:0]          park_push_valid,
  input  wire [N_LINKERS-1:0][11:0]    park_push_row,
  input  wire [N_LINKERS-1:0][30:0]    park_push_data,
  output reg  [N_LINKERS-1:0]          park_push_ready,
  output wire                          park_head_valid,
  output wire [11:0]                   park_head_row,
  output wire [30:0]                   park_head_data,
  input  wire                          park_take,
  output wire                          park_full,         // no room for the next push
  output wire                          park_empty,
  output wire                          park_crowded,      // three quarters of the park ring or more is taken
  output wire                          park_late,         // a re-read waits behind rows 16 or more later

  output reg  [31:0]                   seed_protect,      // slots that a waiting seed entry holds
  output reg  [31:0]                   branch_protect     // rows of a waiting branch entry, by row modulo 32
);

  localparam SEED_DEPTH = 160;            // seed ring at addresses 0 to 159
  localparam BRANCH_DEPTH = 96;           // branch ring at 160 to 255
  localparam PARK_DEPTH = 256;
  localparam SEED_NEARLY_FULL = 120;

  wire       gated_clk;
  wire       busy;

  reg        phase;                  // 0: the next access may write, 1: it may read

  // seed queue macro pins and read tracking
  reg        seed_ram_enable;
  reg        seed_ram_write;
  reg [7:0]  seed_ram_address;
  reg [31:0] seed_ram_data;
  wire [31:0] seed_ram_read;
  reg        seed_read_access;       // read of the seed ring at the pins
  reg        branch_read_access;     // read of the branch ring at the pins
  reg        seed_read_data;
  reg        branch_read_data;

  // park queue macro pins and read tracking
  reg        park_ram_enable;
  reg        park_ram_write;
  reg [7:0]  park_ram_address;
  reg [31:0] park_ram_data;
  wire [31:0] park_ram_read;
  reg        park_read_access;
  reg        park_read_data;

  // holding registers
  reg        seed_hold_valid;
  reg [31:0] seed_hold;
  reg        branch_hold_valid;
  reg [31:0] branch_hold;
  reg        park_hold_valid;
  reg [11:0] park_hold_row;
  reg [30:0] park_hold_data;
  reg        park_hold_marked;       // its row marker is already in the ring
  reg        park_hold_late;         // a re-read filed behind rows 16 or more later
  reg [8:0]  park_late_count;        // such re-reads in the ring
  reg [11:0] park_last_row;          // row of the last entry written

  // ring pointers and counts
  reg [7:0]  seed_write_pointer;
  reg [7:0]  seed_read_pointer;
  reg [7:0]  seed_count;
  reg [6:0]  branch_write_pointer;
  reg [6:0]  branch_read_pointer;
  reg [6:0]  branch_count;
  reg [7:0]  park_write_pointer;
  reg [7:0]  park_read_pointer;
  reg [8:0]  park_count;

  // output stages, two entries each
  reg [1:0]  seed_out_count;
  reg [31:0] seed_out [0:1];
  reg [1:0]  branch_out_count;
  reg [31:0] branch_out [0:1];
  reg [1:0]  park_out_count;
  reg [31:0] park_out [0:1];
  reg [11:0] park_head_row_q;

  // credits
  // Branch reservations and releases from the engines are registered before they reach the credits, and a
  // reservation still in that register already counts against the room.
  reg [6:0]  branch_credits;
  reg [8:0]  park_credits;
  reg [N_LINKERS-1:0] branch_reserve_q;
  reg [N_LINKERS-1:0] branch_release_q;
  reg [3:0]  branch_reserved;
  reg [3:0]  branch_released;
  reg        seed_priority;          // 1: seeds write first
  reg [$clog2(N_LINKERS+1)-1:0] branch_pointer;
  reg [$clog2(N_LINKERS+1)-1:0] park_pointer;

  // protection
  reg [8:0]  seed_frame_count [0:1];
  reg [7:0]  seed_floor [0:1];           // row tag of the oldest entry
  reg [7:0]  seed_top [0:1];             // row tag of the newest entry
  reg [6:0]  branch_row_count [0:31];

  // CLOCK GATE
  // The clock runs until the registered seed protection has cleared, or a stale mask would hold the writer.
  // Reservations and releases come late from the engines' choose logic, so they are caught on the free clock
  // and reach the enable only through busy. The push valids leave registers and wake the clock at once.
  assign busy = seed_hold_valid | branch_hold_valid | park_hold_valid
              | (seed_count != 8'd0) | (branch_count != 7'd0) | (park_count != 9'd0)
              | (seed_out_count != 2'd0) | (branch_out_count != 2'd0) | (park_out_count != 2'd0)
              | seed_ram_enable | park_ram_enable | seed_read_data | branch_read_data | park_read_data
              | (branch_credits != BRANCH_DEPTH[6:0]) | (park_credits != PARK_DEPTH[8:0])
              | (|branch_reserve_q) | (|branch_release_q) | (seed_protect != 32'd0);

  always @(posedge clk) begin
    if (core_reset) begin
      branch_reserve_q <= '0;
      branch_release_q <= '0;
    end else begin
      branch_reserve_q <= branch_reserve;
      branch_release_q <= branch_release;
    end
  end

  hsce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | seed_valid | (|branch_push_valid) | (|park_push_valid) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // MACROS
  hsce_sram_256x32 u_seed_queue (
    .clk        (gated_clk),
    .enable     (seed_ram_enable),
    .write      (seed_ram_write),
    .address    (seed_ram_address),
    .write_data (seed_ram_data),
    .read_data  (seed_ram_read)
  );

  hsce_sram_256x32 u_park_queue (
    .clk        (gated_clk),
    .enable     (park_ram_enable),
    .write      (park_ram_write),
    .address    (park_ram_address),
    .write_data (park_ram_data),
    .read_data  (park_ram_read)
  );

  // ACCESS CHOICE
  wire seed_write_wanted = seed_hold_valid & (seed_count < SEED_DEPTH[7:0]);
  wire branch_write_wanted = branch_hold_valid & (branch_count < BRANCH_DEPTH[6:0]);
  wire seed_out_room = ({1'b0, seed_out_count} + {2'd0, seed_read_data} + {2'd0, seed_read_access}) < 3'd2;
  wire branch_out_room = ({1'b0, branch_out_count} + {2'd0, branch_read_data} + {2'd0, branch_read_access}) < 3'd2;
  wire park_out_room = ({1'b0, park_out_count} + {2'd0, park_read_data} + {2'd0, park_read_access}) < 3'd2;
  wire seed_read_wanted = (seed_count != 8'd0) & seed_out_room;
  wire branch_read_wanted = (branch_count != 7'd0) & branch_out_room;
  wire park_read_wanted = (park_count != 9'd0) & park_out_room;

  // Writes take turns between the seed and branch rings, and branch reads come before seed reads, which
  // wait for an empty branch ring anyway.
  wire seed_write_now = !phase & seed_write_wanted & (seed_priority | !branch_write_wanted);
  wire branch_write_now = !phase & branch_write_wanted & !seed_write_now;
  wire seed_read_now = phase & seed_read_wanted & !branch_read_wanted;
  wire branch_read_now = phase & branch_read_wanted & !seed_read_now;

  // The park macro is read in read phases only when the output stage has room, and written in every other
  // cycle, so that a marker and its entry can go in two cycles in a row.
  wire park_read_now = phase & park_read_wanted;
  wire park_marker_now = !park_read_now & park_hold_valid & !park_hold_marked & (park_hold_row != park_last_row);
  wire park_data_now = !park_read_now & park_hold_valid & !park_marker_now;

  // PUSH ARBITRATION
  // Pushers are compared with the rotated index rather than indexed by it, so that no pointer value can
  // read past the last pusher.
  reg        branch_accept;
  reg [31:0] branch_accept_entry;
  reg        park_accept;
  reg [11:0] park_accept_row;
  reg [30:0] park_accept_data;

  always @(*) begin
    int index;
    branch_push_ready = {N_LINKERS{1'b0}};
    branch_accept = 1'b0;
    branch_accept_entry = branch_push_entry[0];
    for (int k = N_LINKERS - 1; k >= 0; k = k - 1) begin
      index = int'(branch_pointer) + k;
      if (index >= N_LINKERS)
        index = index - N_LINKERS;
      for (int e = 0; e < N_LINKERS; e = e + 1) begin
        if ((index == e) & branch_push_valid[e] & !branch_hold_valid) begin
          branch_push_ready = {N_LINKERS{1'b0}};
          branch_push_ready[e] = 1'b1;
          branch_accept = 1'b1;
          branch_accept_entry = branch_push_entry[e];
        end
      end
    end
  end

  // A parked trace waits in its engine's push register until the ring has room for it and a row marker, so
  // the push registers hold traces beyond the ring's own words.
  wire park_open = park_credits >= 9'd2;
  assign park_full = !park_open;

  always @(*) begin
    int index;
    park_push_ready = {N_LINKERS{1'b0}};
    park_accept = 1'b0;
    park_accept_row = park_push_row[0];
    park_accept_data = park_push_data[0];
    for (int k = N_LINKERS - 1; k >= 0; k = k - 1) begin
      index = int'(park_pointer) + k;
      if (index >= N_LINKERS)
        index = index - N_LINKERS;
      for (int e = 0; e < N_LINKERS; e = e + 1) begin
        if ((index == e) & park_push_valid[e] & (!park_hold_valid | park_data_now) & park_open) begin
          park_push_ready = {N_LINKERS{1'b0}};
          park_push_ready[e] = 1'b1;
          park_accept = 1'b1;
          park_accept_row = park_push_row[e];
          park_accept_data = park_push_data[e];
        end
      end
    end
  end

  // The seed hold takes the next entry in the cycle its own one is written, so that an entry every other
  // cycle passes whatever the phase.
  assign seed_ready = !seed_hold_valid | seed_write_now;

  // OUTPUT STAGES
  wire seed_arrives = seed_read_data;
  wire branch_arrives = branch_read_data;
  wire park_arrives = park_read_data;
  wire park_marker_head = (park_out_count != 2'd0) & park_out[0][31];
  wire park_pop = park_take | park_marker_head;

  assign seed_head_valid = seed_out_count != 2'd0;
  assign seed_head = seed_out[0];
  assign branch_head_valid = branch_out_count != 2'd0;
  assign branch_head = branch_out[0];
  assign park_head_valid = (park_out_count != 2'd0) & !park_out[0][31];
  assign park_head_row = park_head_row_q;
  assign park_head_data = park_out[0][30:0];

  // STATUS
  assign seed_nearly_full = seed_count >= SEED_NEARLY_FULL[7:0];
  assign seed_pending[0] = seed_frame_count[0] != 9'd0;
  assign seed_pending[1] = seed_frame_count[1] != 9'd0;
  assign branch_empty = (branch_credits == BRANCH_DEPTH[6:0]) & !(|branch_reserve_q) & !(|branch_release_q);
  assign branch_crowded = branch_credits <= BRANCH_DEPTH[6:0] / 2;
  assign branch_taken = branch_credits <= BRANCH_DEPTH[6:0] - BRANCH_DEPTH[6:0] / 4;
  // A park word's credit comes back when it is read, so the entries on their way out and in the output
  // stage count as well.
  assign park_empty = (park_credits == PARK_DEPTH[8:0]) & (park_out_count == 2'd0)
                    & !park_read_access & !park_read_data;
  assign park_crowded = park_credits <= PARK_DEPTH[8:0] / 4;

  // A re-read of an old row that is filed behind much later rows would reach the head only after its own
  // rows are replaced. Its turn bit, which re-reads do not use, marks it, and while such an entry is in the
  // ring the head wakes early, as in a crowded ring.
  wire park_head_late = (park_out_count != 2'd0) & !park_out[0][31] & (park_out[0][30:29] == 2'd3)
                      & park_out[0][28];
  assign park_late = park_late_count != 9'd0;

  wire [6:0] branch_space = branch_credits - {3'd0, branch_reserved};

  genvar e;
  generate
    for (e = 0; e < N_LINKERS; e = e + 1) begin : room_g
      assign branch_room[e] = branch_space >= (e + 1);
    end
  endgenerate

  // SEQUENCING
  always @(*) begin
    branch_reserved = 4'd0;
    branch_released = 4'd0;
    for (int k = 0; k < N_LINKERS; k = k + 1)
      branch_reserved = branch_reserved + {3'd0, branch_reserve_q[k]};
    for (int k = 0; k < N_LINKERS; k = k + 1)
      branch_released = branch_released + {3'd0, branch_release_q[k]};
  end

  always @(posedge gated_clk) begin
    if (core_reset) begin
      phase <= 1'b0;
      seed_ram_enable <= 1'b0;
      seed_ram_write <= 1'b0;
      seed_read_access <= 1'b0;
      branch_read_access <= 1'b0;
      seed_read_data <= 1'b0;
      branch_read_data <= 1'b0;
      park_ram_enable <= 1'b0;
      park_ram_write <= 1'b0;
      park_read_access <= 1'b0;
      park_read_data <= 1'b0;
      seed_hold_valid <= 1'b0;
      branch_hold_valid <= 1'b0;
      park_hold_valid <= 1'b0;
      park_hold_marked <= 1'b0;
      park_hold_late <= 1'b0;
      park_late_count <= 9'd0;
      park_last_row <= 12'd0;
      park_head_row_q <= 12'd0;
      seed_write_pointer <= 8'd0;
      seed_read_pointer <= 8'd0;
      seed_count <= 8'd0;
      branch_write_pointer <= 7'd0;
      branch_read_pointer <= 7'd0;
      branch_count <= 7'd0;
      park_write_pointer <= 8'd0;
      park_read_pointer <= 8'd0;
      park_count <= 9'd0;
      seed_out_count <= 2'd0;
      branch_out_count <= 2'd0;
      park_out_count <= 2'd0;
      branch_credits <= BRANCH_DEPTH[6:0];
      park_credits <= PARK_DEPTH[8:0];
      seed_priority <= 1'b0;
      branch_pointer <= '0;
      park_pointer <= '0;
      seed_frame_count[0] <= 9'd0;
      seed_frame_count[1] <= 9'd0;
    end else begin
      phase <= !phase;

      // seed queue macro
      seed_ram_enable <= seed_write_now | branch_write_now | seed_read_now | branch_read_now;
      seed_ram_write <= seed_write_now | branch_write_now;
      seed_read_access <= seed_read_now;
      branch_read_access <= branch_read_now;
      seed_read_data <= seed_read_access;
      branch_read_data <= branch_read_access;
      if (seed_write_now) begin
        seed_ram_address <= seed_write_pointer;
        seed_ram_data <= seed_hold;
        seed_write_pointer <= (seed_write_pointer == SEED_DEPTH - 1) ? 8'd0 : seed_write_pointer + 8'd1;
        seed_priority <= 1'b0;
      end else if (branch_write_now) begin
        seed_ram_address <= SEED_DEPTH[7:0] + {1'b0, branch_write_pointer};
        seed_ram_data <= branch_hold;
        branch_write_pointer <= (branch_write_pointer == BRANCH_DEPTH - 1) ? 7'd0 : branch_write_pointer + 7'd1;
        seed_priority <= 1'b1;
      end else if (seed_read_now) begin
        seed_ram_address <= seed_read_pointer;
        seed_read_pointer <= (seed_read_pointer == SEED_DEPTH - 1) ? 8'd0 : seed_read_pointer + 8'd1;
        end else if (branch_read_now) begin
        seed_ram_address <= SEED_DEPTH[7:0] + {1'b0, branch_read_pointer};
        branch_read_pointer <= (branch_read_pointer == BRANCH_DEPTH - 1) ? 7'd0 : branch_read_pointer + 7'd1;
      end
      seed_count <= seed_count + {7'd0, seed_write_now} - {7'd0, seed_read_now};
      branch_count <= branch_count + {6'd0, branch_write_now} - {6'd0, branch_read_now};

      // park queue macro
      park_ram_enable <= park_marker_now | park_data_now | park_read_now;
      park_ram_write <= park_marker_now | park_data_now;
      park_read_access <= park_read_now;
      park_read_data <= park_read_access;
      if (park_marker_now) begin
        park_ram_address <= park_write_pointer;
        park_ram_data <= {1'b1, 19'd0, park_hold_row};
        park_write_pointer <= park_write_pointer + 8'd1;
        park_last_row <= park_hold_row;
      end else if (park_data_now) begin
        park_ram_address <= park_write_pointer;
        park_ram_data <= {1'b0, park_hold_data[30:29], park_hold_data[28] | park_hold_late, park_hold_data[27:0]};
        park_write_pointer <= park_write_pointer + 8'd1;
      end else if (park_read_now) begin
        park_ram_address <= park_read_pointer;
        park_read_pointer <= park_read_pointer + 8'd1;
      end
      park_count <= park_count + {8'd0, park_marker_now | park_data_now} - {8'd0, park_read_now};
      park_late_count <= park_late_count + {8'd0, park_data_now & park_hold_late} - {8'd0, park_take & park_head_late};

      // holding registers
      if (seed_valid & seed_ready) begin
        seed_hold_valid <= 1'b1;
        seed_hold <= seed_entry;
      end else if (seed_write_now) begin
        seed_hold_valid <= 1'b0;
      end
      if (branch_accept) begin
        branch_hold_valid <= 1'b1;
        branch_hold <= branch_accept_entry;
        branch_pointer <= (branch_pointer == N_LINKERS - 1) ? '0 : branch_pointer + 1'b1;
      end else if (branch_write_now) begin
        branch_hold_valid <= 1'b0;
      end
      if (park_accept) begin
        park_hold_valid <= 1'b1;
        park_hold_row <= park_accept_row;
        park_hold_data <= park_accept_data;
        park_hold_marked <= 1'b0;
        park_hold_late <= 1'b0;
        park_pointer <= (park_pointer == N_LINKERS - 1) ? '0 : park_pointer + 1'b1;
      end else if (park_data_now) begin
        park_hold_valid <= 1'b0;
      end else if (park_marker_now) begin
        park_hold_marked <= 1'b1;
        park_hold_late <= (park_hold_data[30:29] == 2'd3) & ({1'b0, park_hold_row} + 13'd16 <= {1'b0, park_last_row});
      end

      // output stages
      if (seed_take)
        seed_out[0] <= seed_out[1];
      if (seed_arrives & (seed_out_count == {1'b0, seed_take}))
        seed_out[0] <= seed_ram_read;
      else if (seed_arrives)
        seed_out[1] <= seed_ram_read;
      seed_out_count <= seed_out_count + {1'b0, seed_arrives} - {1'b0, seed_take};

      if (branch_take)
        branch_out[0] <= branch_out[1];
      if (branch_arrives & (branch_out_count == {1'b0, branch_take}))
        branch_out[0] <= seed_ram_read;
      else if (branch_arrives)
        branch_out[1] <= seed_ram_read;
      branch_out_count <= branch_out_count + {1'b0, branch_arrives} - {1'b0, branch_take};

      if (park_pop)
        park_out[0] <= park_out[1];
      if (park_arrives & (park_out_count == {1'b0, park_pop}))
        park_out[0] <= park_ram_read;
      else if (park_arrives)
        park_out[1] <= park_ram_read;
      park_out_count <= park_out_count + {1'b0, park_arrives} - {1'b0, park_pop};
      if (park_marker_head)
        park_head_row_q <= park_out[0][11:0];

      // A parked entry takes two words as it is accepted, for itself and a row marker. The marker's word comes
      // back when no marker was needed, and every word comes back when it is read.
      branch_credits <= branch_credits - {3'd0, branch_reserved} + {3'd0, branch_released};
      park_credits <= park_credits - {7'd0, park_accept, 1'b0}
                    + {8'd0, park_data_now & !park_hold_marked} + {8'd0, park_read_now};

      // seed entries by frame bit
      for (int k = 0; k < 2; k = k + 1) begin
        seed_frame_count[k] <= seed_frame_count[k]
                             + {8'd0, seed_valid & seed_ready & (seed_entry[31] == k[0])}
                             - {8'd0, seed_take & (seed_out[0][31] == k[0])};
      end
    end
  end

  // PROTECTION
  // A frame's seed entries need every row from the fourth above the oldest entry to the one below the
  // newest, since a trace may climb three rows above its window. The row below the newest entry is left out
  // while it is not yet written, or the writer could never write it. The rows are marked in the slots of
  // their own frame.
  always @(posedge gated_clk) begin
    for (int k = 0; k < 2; k = k + 1) begin
      if (core_reset) begin
        seed_floor[k] <= 8'd0;
        seed_top[k] <= 8'd0;
      end else begin
        if ((seed_out_count != 2'd0) & (seed_out[0][31] == k[0]))
          seed_floor[k] <= seed_out[0][30:23];
        else if (seed_valid & seed_ready & (seed_entry[31] == k[0]) & (seed_frame_count[k] == 9'd0))
          seed_floor[k] <= seed_entry[30:23];
        if (seed_valid & seed_ready & (seed_entry[31] == k[0]))
          seed_top[k] <= seed_entry[30:23];
      end
    end
  end

  always @(posedge gated_clk) begin
    reg [31:0] mask;
    reg [7:0]  span;
    reg [4:0]  distance;
    reg        below_written;
    mask = 32'd0;
    for (int k = 0; k < 2; k = k + 1) begin
      below_written = (writer_frame_bit != k[0]) | writer_done | ((writer_rows - seed_top[k]) >= 8'd2);
      span = seed_top[k] - seed_floor[k] + (below_written ? 8'd6 : 8'd5);
      for (int b = 0; b < 32; b = b + 1) begin
        distance = b[4:0] - (seed_floor[k][4:0] + frame_offset[k] - 5'd4);
        if ((seed_frame_count[k] != 9'd0) & ((span >= 8'd32) | ({3'd0, distance} < span)))
          mask[b] = 1'b1;
      end
    end
    if (core_reset)
      seed_protect <= 32'd0;
    else
      seed_protect <= mask;
  end

  // Waiting branch entries are counted by their pixel's row modulo 32, and each guards its window's three
  // rows and the three above them.
  always @(posedge gated_clk) begin
    for (int b = 0; b < 32; b = b + 1) begin
      if (core_reset)
        branch_row_count[b] <= 7'd0;
      else
        branch_row_count[b] <= branch_row_count[b]
                              + {6'd0, branch_accept & (branch_accept_entry[31:27] == b[4:0])}
                              - {6'd0, branch_take & (branch_out[0][31:27] == b[4:0])};
    end
  end

  always @(*) begin
    branch_protect = 32'd0;
    for (int b = 0; b < 32; b = b + 1) begin
      for (int k = -1; k <= 4; k = k + 1) begin
        if (branch_row_count[(b + k + 32) % 32] != 7'd0)
          branch_protect[b] = 1'b1;
      end
    end
  end

endmodule
