// Successor choice of one link step among the open neighbours of the claimed pixel.
module hsce_choose (
  input  wire [7:0] open_neighbours,   // by travel direction, 0 east to 7 north-east
  input  wire [2:0] direction,         // travel direction into the centre
  input  wire       first_step,        // seed or branch entry: no travel direction
  input  wire       early_east,        // the word east of the centre was read before the claim
  input  wire       early_west,        // the word west of the centre was read before the claim
  input  wire [7:0] covered,           // neighbours that an earlier branch entry of the trace holds
  input  wire       reread,            // a branch entry's pixel, read again without a claim
  // verilator lint_off UNUSEDSIGNAL
  input  wire [1:0] turn,              // turn record of the previous step
  // verilator lint_on UNUSEDSIGNAL
  output reg        found,
  output reg  [2:0] next_direction,
  output wire       others,            // an open neighbour is left for a branch entry
  output wire [1:0] next_turn
);

  wire [2:0] left_direction;
  wire [2:0] right_direction;
  wire       straight_open;
  wire       left_open;
  wire       right_open;
  reg  [2:0] first_direction;
  reg  [7:0] taken;

  // CANDIDATES
  assign left_direction = direction - 3'd1;
  assign right_direction = direction + 3'd1;
  assign straight_open = open_neighbours[direction];
  assign left_open = open_neighbours[left_direction];
  assign right_open = open_neighbours[right_direction];

  // FIRST OPEN NEIGHBOUR
  always @(*) begin
    first_direction = 3'd0;
    for (int d = 7; d >= 0; d = d - 1) begin
      if (open_neighbours[d])
        first_direction = d[2:0];
    end
  end

  // CHOICE
  always @(*) begin
    if (first_step) begin
      found = |open_neighbours;
      next_direction = first_direction;
    end else if (straight_open) begin
      found = 1'b1;
      next_direction = direction;
    end else if (left_open) begin
      found = 1'b1;
      next_direction = left_direction;
    end else begin
      found = right_open;
      next_direction = right_direction;
    end
  end

  // The turn record is carried for the later tie-break and stays straight here.
  assign next_turn = 2'b00;

  // BRANCH
  // A neighbour that touches the successor is left out, since the successor's claim, by whichever context
  // makes it, reads that neighbour's window as well. This holds only where the successor was seen open in
  // the claim's own access. Two contexts that each read the other's centre across a word boundary before
  // claiming their own would otherwise leave a shared neighbour to each other. A re-read leaves nothing
  // to its successor, because that successor's claim may have left the same neighbour to this entry.
  wire       successor_east = (next_direction == 3'd7) | (next_direction == 3'd0) | (next_direction == 3'd1);
  wire       successor_west = (next_direction == 3'd3) | (next_direction == 3'd4) | (next_direction == 3'd5);
  wire       successor_early = (early_east & successor_east) | (early_west & successor_west) | reread;

  always @(*) begin
    taken = 8'd0;
    if (found)
      taken[next_direction] = 1'b1;
    if (found & !successor_early) begin
      taken[next_direction - 3'd1] = 1'b1;
      taken[next_direction + 3'd1] = 1'b1;
      if (!next_direction[0]) begin
        taken[next_direction - 3'd2] = 1'b1;
        taken[next_direction + 3'd2] = 1'b1;
      end
    end
  end

  assign others = |(open_neighbours & ~taken & ~covered);

endmodule
