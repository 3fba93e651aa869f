// Central all-or-nothing grant of edge-map banks in one rotating priority order.
module hsce_grant #(
  parameter N_LINKERS = 4
) (
  input  wire                         clk,
  input  wire                         core_reset,

  // engines ask for the three banks of a window from its upper row on
  input  wire [N_LINKERS-1:0]         request_valid,
  input  wire [N_LINKERS-1:0][4:0]    request_base,
  input  wire [N_LINKERS-1:0]         request_claim,

  // the dispatcher asks for one bank or three
  input  wire                         dispatch_valid,
  input  wire [31:0]                  dispatch_banks,
  input  wire [31:0]                  dispatch_bases,   // engine window bases that meet dispatch_banks

  // the writer holds its bank in every cycle it writes
  input  wire                         wr_valid,
  input  wire [4:0]                   wr_bank,

  output wire [N_LINKERS-1:0]         grant,
  output wire                         dispatch_grant,
  output reg  [31:0][N_LINKERS:0]     bank_select,
  output reg  [31:0]                  bank_claim
);

  localparam REQUESTERS = N_LINKERS + 1;

  reg  [$clog2(REQUESTERS)-1:0] top;
  reg  [31:0]                   claim_access;     // claims at the bank pins
  reg  [31:0]                   blocked;
  reg  [REQUESTERS-1:0][31:0]   window_banks;
  reg  [REQUESTERS-1:0]         valid;
  reg  [REQUESTERS-1:0]         free;
  reg  [REQUESTERS-1:0][REQUESTERS-1:0] conflict;
  reg  [REQUESTERS-1:0][REQUESTERS-1:0] chain;     // grants for each position of the top
  wire [REQUESTERS-1:0]         granted;

  // BANKS OF EACH REQUEST
  // A claim's write-back takes the bank's pins in the cycle after the claim's access, so the bank is held
  // back from the grant in the cycle after the claim's grant.
  always @(*) begin
    blocked = claim_access;
    if (wr_valid)
      blocked[wr_bank] = 1'b1;
    for (int e = 0; e < N_LINKERS; e = e + 1) begin
      window_banks[e] = 32'd0;
      window_banks[e][request_base[e]] = 1'b1;
      window_banks[e][request_base[e] + 5'd1] = 1'b1;
      window_banks[e][request_base[e] + 5'd2] = 1'b1;
      valid[e] = request_valid[e];
    end
    window_banks[N_LINKERS] = dispatch_banks;
    valid[N_LINKERS] = dispatch_valid;
    for (int q = 0; q < REQUESTERS; q = q + 1)
      free[q] = (window_banks[q] & blocked) == 32'd0;
  end

  // CONFLICTS
  always @(*) begin
    reg [4:0] distance;
    for (int p = 0; p < REQUESTERS; p = p + 1) begin
      for (int q = 0; q < REQUESTERS; q = q + 1) begin
        if (p == q) begin
          conflict[p][q] = 1'b0;
        end else if (p < N_LINKERS & q < N_LINKERS) begin
          distance = request_base[p] - request_base[q];
          conflict[p][q] = (distance <= 5'd2) | (distance >= 5'd30);
        end else begin
          conflict[p][q] = dispatch_bases[request_base[(p < N_LINKERS) ? p : q]];
        end
      end
    end
  end

  // GRANT
  // Every position of the top has its own greedy pass in priority order, and the current top picks one.
  // The top keeps its window's banks out of its pass even when it is refused, so that the requesters
  // below cannot take them from it cycle after cycle.
  always @(*) begin
    for (int r = 0; r < REQUESTERS; r = r + 1) begin
      chain[r] = {REQUESTERS{1'b0}};
      for (int k = 0; k < REQUESTERS; k = k + 1) begin
        reg ok;
        reg holder;
        ok = valid[(r + k) % REQUESTERS] & free[(r + k) % REQUESTERS];
        for (int m = 0; m < k; m = m + 1) begin
          holder = (m == 0) ? valid[r] : chain[r][(r + m) % REQUESTERS];
          if (holder & conflict[(r + m) % REQUESTERS][(r + k) % REQUESTERS])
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
      for (int q = 0; q < REQUESTERS; q = q + 1)
        bank_select[b][q] = granted[q] & window_banks[q][b];
      for (int e = 0; e < N_LINKERS; e = e + 1) begin
        if (granted[e] & request_claim[e] & (request_base[e] + 5'd1 == b[4:0]))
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
