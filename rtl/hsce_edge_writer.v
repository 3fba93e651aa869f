// Edge-map writer: edge rows into their row slots, seed entries, and the no-edge rows that end a frame.
module hsce_edge_writer (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  // EDGE WORDS
  input  wire         edge_valid,
  input  wire [63:0]  edge_word,
  input  wire [7:0]   edge_strong,
  input  wire [11:0]  edge_row,
  input  wire [7:0]   edge_beat,
  input  wire         edge_frame_bit,
  input  wire         edge_frame_last,
  input  wire         edge_marker,
  output wire         edge_ready,

  // EDGE-MAP BANKS
  output reg          wr_valid,
  output reg  [4:0]   wr_bank,
  output reg  [7:0]   wr_address,
  output reg          wr_row_start,
  output reg  [63:0]  wr_data,
  output reg  [12:0]  written_rows,
  output reg  [7:0]   written_words,      // words written of the row being written
  output reg  [2:0]   written_frame,      // number of the last frame begun, modulo 8
  output reg          written_frame_done,
  output reg  [1:0][4:0] frame_offset,    // slot of row 0 of the last frame begun of each frame bit
  input  wire [31:0]  overwrite_ok,

  // SEEDS
  output reg          seed_valid,
  output reg  [31:0]  seed_entry,
  input  wire         seed_ready
);

  localparam ENTRY = 95;
  localparam [63:0] NO_EDGE_WORD = 64'h1010101010101010;

  // WORD QUEUE
  // edge_ready is decoded from the count register, so the lanes see a wait one
  // cycle late. The second slot takes the word that arrives in that cycle.
  reg  [1:0]       count;
  reg  [ENTRY-1:0] head;
  reg  [ENTRY-1:0] tail;

  assign edge_ready = ~count[1];

  wire             push = edge_valid & edge_ready;
  wire [ENTRY-1:0] incoming = {edge_marker, edge_frame_last, edge_frame_bit, edge_beat, edge_row, edge_strong, edge_word};

  wire [63:0] head_word = head[63:0];
  wire [7:0]  head_strong = head[71:64];
  wire [11:0] head_row = head[83:72];
  wire [7:0]  head_beat = head[91:84];
  wire        head_bit = head[92];
  wire        head_last = head[93];
  wire        head_marker = head[94];
  wire        head_valid = count != 2'd0;

  // CLOCK GATES
  reg  completing;
  reg  [2:0] frames_passed;              // frames of one to three rows taken during a completion
  reg  [4:0] write_slot;                 // slot of the row being written
  wire gated_clk;
  wire gate_enable = head_valid | push | completing | wr_valid | seed_valid | (frames_passed != 3'd0) | core_reset;

  hsce_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SEEDS
  // A row of strong bits is kept, 256 beats deep, so that the beat above the
  // head is the oldest entry and the beat after that the one before it. Odd
  // entries hold the complement, so each flop's inverted output feeds the next
  // one with no inverter between them.
  reg  [2047:0] strong_history;
  reg           above_previous;
  reg  [7:0]    seed_low;

  wire [7:0] above = ~strong_history[2047:2040];
  wire [7:0] above_left = {above[6:0], above_previous};
  wire [7:0] above_right = {strong_history[2032], above[7:1]};
  wire [7:0] seed_bits = head_strong & ~(above_left | above | above_right);
  wire [15:0] seed_mask = {seed_bits, seed_low};

  // A run of seeds along a row files entries for its first two groups only.
  // The trace from the run's start claims the rest of it, so an edge along a
  // row would otherwise fill the seed ring with groups already visited.
  reg  run_carry;                        // seed in the last pixel of the group before
  reg  run_long;                         // the group before continued a run from its west
  wire run_enters = run_carry & seed_mask[0];
  wire run_only = (seed_mask[15:1] & ~seed_mask[14:0]) == 15'd0;
  wire run_inside = run_long & run_enters & run_only;

  // The seed ring takes an entry only in its write cycles, so an entry may wait a
  // cycle or more in the seed register. A second register takes the next entry
  // meanwhile. A word waits only while both are taken, which keeps seed_ready out
  // of the pop.
  reg  seed_spare_valid;
  reg  [31:0] seed_spare;
  wire seed_due = ~head_marker & head_beat[0] & (seed_mask != 16'd0) & ~run_inside;
  wire seed_room = ~seed_spare_valid;

  // POP
  // The marker of a frame of one to three rows writes nothing, since no seed of such a frame can read its rows.
  // It goes at once, also while the frame before is completed, and the frames it stands for are counted
  // until the completion is done. A word waits for that count to be taken.
  wire row_start = ~head_marker & (head_beat == 8'd0);
  wire pop = head_valid & (head_marker
                           | (~completing & (frames_passed == 3'd0) & (~row_start | overwrite_ok[write_slot])
                              & (~seed_due | seed_room)));
  wire write_word = pop & ~head_marker;
  wire [2:0] frames_passing = frames_passed + {2'd0, pop & head_marker};
  wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

  always @(posedge gated_clk) begin
    if (core_reset)
      count <= 2'd0;
    else
      count <= count_next;
  end

  always @(posedge gated_clk) begin
    if (pop & (count == 2'd2))
      head <= tail;
    else if (push & (count_next == 2'd1))
      head <= incoming;
    if (push & (count_next == 2'd2))
      tail <= incoming;
  end

  // The history has a gate of its own, because it only moves with a word written.
  wire history_clk;

  hsce_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (write_word),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always @(posedge history_clk) begin
    strong_history <= {~strong_history[2039:0], head_strong};
    above_previous <= above[7];
  end

  always @(posedge gated_clk) begin
    if (write_word & ~head_beat[0])
      seed_low <= seed_bits;
  end

  always @(posedge gated_clk) begin
    if (core_reset) begin
      run_carry <= 1'b0;
      run_long <= 1'b0;
    end else if (write_word & head_beat[0]) begin
      run_carry <= seed_bits[7];
      run_long <= run_enters;
    end
  end

  // SEED REGISTERS
  // The spare holds an entry only behind a taken seed register, so the seed
  // register always holds the oldest entry.
  wire        seed_new = pop & seed_due;
  wire [31:0] seed_new_entry = {head_bit, head_row[7:0], head_beat[7:1], seed_mask};
  wire        seed_moves = ~seed_valid | seed_ready;

  always @(posedge gated_clk) begin
    if (core_reset) begin
      seed_valid <= 1'b0;
      seed_spare_valid <= 1'b0;
    end else if (seed_moves) begin
      seed_valid <= seed_spare_valid | seed_new;
      seed_spare_valid <= seed_spare_valid & seed_new;
    end else begin
      seed_spare_valid <= seed_spare_valid | seed_new;
    end
  end

  always @(posedge gated_clk) begin
    if (seed_moves)
      seed_entry <= seed_spare_valid ? seed_spare : seed_new_entry;
    if (seed_new)
      seed_spare <= seed_new_entry;
  end

  // FRAME COMPLETION
  // After the last computed row, the frame's remaining rows are written as no-edge rows, one word a cycle.
  // The last two words of the frame's last row are left out, and their cycles
  // pass without a word. No window takes in that row, and the gap keeps the
  // walking writer from refusing a request more than three cycles in a row where
  // the row's banks meet the next frame's word 0.
  reg  [11:0] complete_row;
  reg  [11:0] complete_end;
  reg  [7:0]  complete_word;

  wire complete_final = complete_row == complete_end;
  wire complete_step = completing & ((complete_word != 8'd0) | overwrite_ok[write_slot]);
  wire complete_write = complete_step & ~(complete_final & (complete_word[7:1] == 7'd127));
  wire complete_done = complete_step & (complete_word == 8'd255) & complete_final;

  always @(posedge gated_clk) begin
    if (core_reset)
      completing <= 1'b0;
    else if (write_word & head_last)
      completing <= 1'b1;
    else if (complete_done)
      completing <= 1'b0;
  end

  always @(posedge gated_clk) begin
    if (write_word & head_last) begin
      complete_row <= head_row + 12'd1;
      complete_end <= head_row + 12'd3;
      complete_word <= 8'd0;
    end else if (complete_step) begin
      complete_word <= complete_word + 8'd1;
      if (complete_word == 8'd255)
        complete_row <= complete_row + 12'd1;
    end
  end

  // BANK WRITES
  // Rows take the row slots in turn across frames, so that the next frame replaces the oldest rows first. Word
  // b of the row in slot s goes to bank (b + 9 s) mod 32 at address 8 s + b / 32.
  function automatic [4:0] word_bank(input [4:0] row_slot, input [4:0] word);
    begin
      word_bank = word + row_slot + {row_slot[1:0], 3'd0};
    end
  endfunction

  always @(posedge gated_clk) begin
    if (core_reset)
      wr_valid <= 1'b0;
    else
      wr_valid <= write_word | complete_write;
  end

  always @(posedge gated_clk) begin
    if (write_word) begin
      wr_bank <= word_bank(write_slot, head_beat[4:0]);
      wr_address <= {write_slot, head_beat[7:5]};
      wr_row_start <= head_beat == 8'd0;
      wr_data <= head_word;
    end else if (complete_write) begin
      wr_bank <= word_bank(write_slot, complete_word[4:0]);
      wr_address <= {write_slot, complete_word[7:5]};
      wr_row_start <= complete_word == 8'd0;
      wr_data <= NO_EDGE_WORD;
    end
  end

  // WRITTEN ROWS
  // A frame of one to three rows is begun and done at once, with no row. Frames that pass during a completion
  // are taken a cycle after it is done, so that the completed frame is seen done with all its rows.
  wire frame_first = write_word & (head_row == 12'd0) & (head_beat == 8'd0);
  wire row_last = (write_word & (head_beat == 8'd255)) | (complete_step & (complete_word == 8'd255));
  wire frames_taken = ~completing & (frames_passing != 3'd0);

  always @(posedge gated_clk) begin
    if (core_reset) begin
      written_rows <= 13'd0;
      written_words <= 8'd0;
      written_frame <= 3'd7;
      written_frame_done <= 1'b1;
      frames_passed <= 3'd0;
      write_slot <= 5'd0;
    end else begin
      if (frame_first) begin
        written_rows <= 13'd0;
        written_words <= 8'd1;
        written_frame <= written_frame + 3'd1;
        written_frame_done <= 1'b0;
      end else if (frames_taken) begin
        written_rows <= 13'd0;
        written_words <= 8'd0;
        written_frame <= written_frame + frames_passing;
        written_frame_done <= 1'b1;
      end else if (row_last) begin
        written_rows <= written_rows + 13'd1;
        written_words <= 8'd0;
      end else if (write_word | complete_write) begin
        written_words <= written_words + 8'd1;
      end
      if (complete_done)
        written_frame_done <= 1'b1;
      frames_passed <= completing ? frames_passing : 3'd0;
      if (row_last)
        write_slot <= write_slot + 5'd1;
    end
  end

  always @(posedge gated_clk) begin
    if (core_reset)
      frame_offset <= '0;
    else if (frame_first)
      frame_offset[head_bit] <= write_slot;
  end

endmodule
