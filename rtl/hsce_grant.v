// Central all-or-nothing grant of edge-map banks in one rotating priority order.
module hsce_grant #(
  parameter N_LINKERS = 4
) (
  input  wire                         clk,
  input  wire                         core_reset,

  // engines ask for the banks of a window from its base, the upper row's centre word
  input  wire [N_LINKERS-1:0]         request_valid,
  input  wire [N_LINKERS-1:0][4:0]    request_base,
  input  wire [N_LINKERS-1:0][1:0]    request_far,      // far words west (1) or east (0)
  input  wire [N_LINKERS-1:0]         request_claim,

  // the dispatcher asks for one bank or three
  input  wire                         dispatch_valid,
  input  wire [31:0]                  dispatch_banks,
  input  wire [4:0]                   dispatch_base,

  // the writer's word in the access and in the write-back cycle of this cycle's grants
  input  wire                         writer_valid,
  input  wire [4:0]                   writer_bank,
  input  wire                         writer_ahead_valid,
  input  wire [4:0]                   writer_ahead_bank,

  output wire [N_LINKERS-1:0]         grant,
  output wire                         dispatch_grant,
  output reg  [31:0][N_LINKERS:0]     bank_select,
  output reg  [31:0]                  bank_claim,
  output reg  [31:0][2:0]             bank_place         // far word (2), row of the window (1:0)
);

  localparam REQUESTERS = N_LINKERS + 1;

  reg  [$clog2(REQUESTERS)-1:0] top;
  reg  [31:0]                   claim_access;     // claims at the bank pins
  reg  [31:0]                   blocked;
  reg  [REQUESTERS-1:0][31:0]   window_banks;
  reg  [REQUESTERS-1:0][4:0]    base;
  reg  [REQUESTERS-1:0][4:0]    centre;
  reg  [REQUESTERS-1:0]         claim;
  reg  [REQUESTERS-1:0]         valid;
  reg  [REQUESTERS-1:0]         free;
  reg  [REQUESTERS-1:0][REQUESTERS-1:0] conflict;
  reg  [REQUESTERS-1:0][REQUESTERS-1:0] centre_inside;  // a claim of the column whose centre bank lies in the row's window
  reg  [REQUESTERS-1:0][REQUESTERS-1:0] chain;          // grants for each position of the top
  wire [REQUESTERS-1:0]         granted;

  // WINDOW SHAPES
  // Rows of a window lie nine banks apart, and a far word sits one bank east or west of its row's centre.
  function automatic [31:0] window(input [4:0] upper, input east, input west);
    begin
      window = 32'd0;
      for (int r = 0; r < 3; r = r + 1) begin
        window[upper + 5'(9 * r)] = 1'b1;
        window[upper + 5'(9 * r + 1)] = east;
        window[upper + 5'(9 * r - 1)] = west;
      end
    end
  endfunction

  function automatic [2:0] place(input [4:0] offset);
    begin
      case (offset)
        5'd0:    place = 3'b000;
        5'd1:    place = 3'b100;
        5'd31:   place = 3'b100;
        5'd9:    place = 3'b001;
        5'd8:    place = 3'b101;
        5'd10:   place = 3'b101;
        5'd18:   place = 3'b010;
        5'd17:   place = 3'b110;
        5'd19:   place = 3'b110;
        default: place = 3'b000;
      endcase
    end
  endfunction

  // BANKS OF EACH REQUEST
  // A claim's write-back takes the bank's pins in the cycle after the claim's access, so the bank is held
  // back from the grant in the cycle after the claim's grant. A claim is also refused when the writer's
  // word takes its centre bank in that cycle, so that no write-back meets the writer.
  always @(*) begin
    blocked = claim_access;
    if (writer_valid)
      blocked[writer_bank] = 1'b1;
    for (int e = 0; e < N_LINKERS; e = e + 1) begin
      window_banks[e] = window(request_base[e], request_far[e][0], request_far[e][1]);
      base[e] = request_base[e];
      centre[e] = request_base[e] + 5'd9;
      claim[e] = request_claim[e];
      valid[e] = request_valid[e];
    end
    window_banks[N_LINKERS] = dispatch_banks;
    base[N_LINKERS] = dispatch_base;
    centre[N_LINKERS] = dispatch_base + 5'd9;
    claim[N_LINKERS] = 1'b0;
    valid[N_LINKERS] = dispatch_valid;
    for (int q = 0; q < REQUESTERS; q = q + 1)
      free[q] = ((window_banks[q] & blocked) == 32'd0)
              & !(claim[q] & writer_ahead_valid & (centre[q] == writer_ahead_bank));
  end

  // CONFLICTS
  always @(*) begin
    for (int p = 0; p < REQUESTERS; p = p + 1) begin
      for (int q = 0; q < REQUESTERS; q = q + 1) begin
        conflict[p][q] = (p != q) & ((window_banks[p] & window_banks[q]) != 32'd0);
        centre_inside[p][q] = (p != q) & claim[q] & window_banks[p][centre[q]];
      end
    end
  end

  // GRANT
  // Every position of the top has its own greedy pass in priority order, and the current top picks one.
  // A refused top keeps out of its pass the claims whose write-back would fall in its window, because
  // only they could refuse it again in the next cycle. Reads granted in its banks are over by then.
  always @(*) begin
    for (int r = 0; r < REQUESTERS; r = r + 1) begin
      chain[r] = {REQUESTERS{1'b0}};
      for (int k = 0; k < REQUESTERS; k = k + 1) begin
        reg ok;
        ok = valid[(r + k) % REQUESTERS] & free[(r + k) % REQUESTERS];
        if (k > 0) begin
          if (chain[r][r] & conflict[r][(r + k) % REQUESTERS])
            ok = 1'b0;
          if (valid[r] & !chain[r][r] & centre_inside[r][(r + k) % REQUESTERS])
            ok = 1'b0;
        end
        for (int m = 1; m < k; m = m + 1) begin
          if (chain[r][(r + m) % REQUESTERS] & conflict[(r + m) % REQUESTERS][(r + k) % REQUESTERS])
            ok = 1'b0;
        end
        chain[r][(r + k) % REQUESTERS] = ok;
      end
    end
  end

  // The top's pass is chosen by comparison, so that no value of the top register reads past the last one.
  reg                           top_valid;
  reg                           top_granted;
  reg [REQUESTERS-1:0]          top_chain;

  always @(*) begin
    top_valid = 1'b0;
    top_granted = 1'b0;
    top_chain = {REQUESTERS{1'b0}};
    for (int r = 0; r < REQUESTERS; r = r + 1) begin
      if (int'(top) == r) begin
        top_valid = valid[r];
        top_granted = chain[r][r];
        top_chain = chain[r];
      end
    end
  end

  assign granted = top_chain;
  assign grant = granted[N_LINKERS-1:0];
  assign dispatch_grant = granted[N_LINKERS];

  // BANK OWNERS
  always @(*) begin
    for (int b = 0; b < 32; b = b + 1) begin
      bank_claim[b] = 1'b0;
      bank_place[b] = 3'd0;
      for (int q = 0; q < REQUESTERS; q = q + 1) begin
        bank_select[b][q] = granted[q] & window_banks[q][b];
        if (bank_select[b][q])
          bank_place[b] = bank_place[b] | place(5'(b) - base[q]);
        if (granted[q] & claim[q] & (centre[q] == 5'(b)))
          bank_claim[b] = 1'b1;
      end
    end
  end

  // The top moves on once it is served or asks for nothing, so that it is refused only by a write-back
  // or the writer, each of which holds a bank for one cycle.
  always @(posedge clk) begin
    if (core_reset) begin
      top <= '0;
      claim_access <= 32'd0;
    end else begin
      if (!top_valid | top_granted)
        top <= (top == REQUESTERS - 1) ? '0 : top + 1'b1;
      claim_access <= bank_claim;
    end
  end

endmodule
