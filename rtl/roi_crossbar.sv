// Record crossbar from the four release FIFO heads into the eight bank write queues.
// Up to four records a cycle are granted, two per lane at most (the second head only behind
// the first) and two per bank at most, within the free queue entries, with the lane order
// rotating every cycle. Grants are registered together with a copy of the head records, and
// the bank slots are filled from those registers in the next cycle. A record granted to an
// overloaded bank is popped like any other but fills no slot, so it is dropped.
module roi_crossbar (
  input  logic          clk,
  input  logic          rst,
  input  logic [7:0]    request,      // candidate 2L+h is head h of lane L
  input  logic [255:0]  record,       // [32c+31:32c]
  input  logic [63:0]   bank_onehot,  // [8c+7:8c]
  input  logic [7:0]    space_one,    // bank can take one more record
  input  logic [7:0]    space_two,    // bank can take two more records
  input  logic [7:0]    overloaded,   // bank drops what it is granted
  input  logic [11:0]   crossing,
  output logic [7:0]    grant,
  output logic [15:0]   bank_grants,  // [2b+1:2b] records granted to bank b in this cycle
  output logic [15:0]   push_valid,   // [2b+1:2b] slots of bank b filled in this cycle
  output logic [735:0]  push_entry    // [92b+45:92b] slot 0, [92b+91:92b+46] slot 1
);

  // thresholds over a few request bits
  function automatic logic at_least_two(input logic [6:0] bits);
    logic seen;
    logic two;
    seen = 1'b0;
    two = 1'b0;
    for (int i = 0; i < 7; i++) begin
      two = two | (seen & bits[i]);
      seen = seen | bits[i];
    end
    return two;
  endfunction

  function automatic logic at_least_four(input logic [6:0] bits);
    logic [2:0] total;
    total = '0;
    for (int i = 0; i < 7; i++) begin
      total = total + 3'(bits[i]);
    end
    return total >= 3'd4;
  endfunction

  logic [1:0] rotate;

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate <= 2'd0;
    end else begin
      rotate <= rotate + 2'd1;
    end
  end

  // lanes into priority positions
  logic [7:0] position_request;
  logic [2:0] position_bank [8];
  logic [7:0] position_onehot [8];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int h = 0; h < 2; h++) begin
        logic [1:0] lane;
        lane = rotate + 2'(k);
        position_request[2*k+h] = request[2*lane+h];
        position_bank[2*k+h] = record[32*(2*lane+h) +: 3];
        position_onehot[2*k+h] = bank_onehot[8*(2*lane+h) +: 8];
      end
    end
  end

  // greedy allocation on requests, so that no grant waits for another grant
  logic [7:0] position_allow;
  logic [7:0] position_grant;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [6:0] same_bank;
      logic [6:0] earlier;
      logic       room;
      same_bank = '0;
      earlier = '0;
      for (int q = 0; q < p; q++) begin
        same_bank[q] = position_request[q] & (position_bank[q] == position_bank[p]);
        earlier[q] = position_request[q];
      end
      if (|same_bank) begin
        room = |(position_onehot[p] & space_two);
      end else begin
        room = |(position_onehot[p] & space_one);
      end
      position_allow[p] = position_request[p] & room & ~at_least_two(same_bank) & ~at_least_four(earlier);
    end
    for (int k = 0; k < 4; k++) begin
      position_grant[2*k] = position_allow[2*k];
      position_grant[2*k+1] = position_allow[2*k+1] & position_allow[2*k];
    end
  end

  // positions back to lanes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int h = 0; h < 2; h++) begin
        logic [1:0] k;
        k = 2'(lane) - rotate;
        grant[2*lane+h] = position_grant[2*k+h];
      end
    end
  end

  // grants per bank, counted in priority positions to keep the unrotate off this path
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] match;
      for (int p = 0; p < 8; p++) begin
        match[p] = position_grant[p] & position_onehot[p][b];
      end
      if (at_least_two(match[6:0]) | (|match[6:0]) & match[7]) begin
        bank_grants[2*b +: 2] = 2'd2;
      end else begin
        bank_grants[2*b +: 2] = {1'b0, |match};
      end
    end
  end

  // granted records, registered
  logic [7:0]  granted;
  logic [7:0]  granted_drop;
  logic [31:0] granted_record [8];
  logic [11:0] granted_crossing;

  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= '0;
      granted_drop <= '0;
    end else begin
      granted <= grant;
      granted_drop <= overloaded;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      granted_record[c] <= record[32*c +: 32];
    end
    granted_crossing <= crossing;
  end

  // Granted records are first packed into four slots in candidate order, and each bank then
  // picks from those four, which needs half the muxes of a full 8-to-16 crossbar. The first
  // granted record is always a head 0, so slot 0 picks among even candidates only.
  logic [2:0]  granted_before [8];
  logic [3:0]  packed_valid;
  logic [33:0] packed_item [4];

  always_comb begin
    granted_before[0] = '0;
    for (int c = 1; c < 8; c++) begin
      granted_before[c] = granted_before[c-1] + 3'(granted[c-1]);
    end
    for (int g = 0; g < 4; g++) begin
      logic [2:0]  offset;
      logic [33:0] choice [8];
      offset = '0;
      for (int k = 1; k < 8 - g; k++) begin
        if (granted[g+k] & (granted_before[g+k] == 3'(g))) begin
          offset = offset | 3'(k);
        end
      end
      for (int k = 0; k < 8; k++) begin
        int c;
        c = (g == 0) ? (k & 6) : (g + k > 7) ? 7 : g + k;
        choice[k] = {2'(c / 2), granted_record[c]};
      end
      packed_valid[g] = granted_before[7] + 3'(granted[7]) > 3'(g);
      packed_item[g] = choice[offset];
    end
  end

  // Bank slots, candidate order within a bank. The drop flag is a register beside the bank
  // compare, so that it adds no level to the slot enables.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [3:0] match;
      for (int g = 0; g < 4; g++) begin
        match[g] = packed_valid[g] & (packed_item[g][2:0] == 3'(b)) & ~granted_drop[b];
      end
      push_valid[2*b] = |match;
      push_valid[2*b+1] = match[0] & (|match[3:1]) | match[1] & (|match[3:2]) | match[2] & match[3];
      if (match[0]) begin
        push_entry[92*b +: 46] = {granted_crossing, packed_item[0]};
      end else if (match[1]) begin
        push_entry[92*b +: 46] = {granted_crossing, packed_item[1]};
      end else if (match[2]) begin
        push_entry[92*b +: 46] = {granted_crossing, packed_item[2]};
      end else begin
        push_entry[92*b +: 46] = {granted_crossing, packed_item[3]};
      end
      if (match[0] & match[1]) begin
        push_entry[92*b+46 +: 46] = {granted_crossing, packed_item[1]};
      end else if (match[2] & (match[0] | match[1])) begin
        push_entry[92*b+46 +: 46] = {granted_crossing, packed_item[2]};
      end else begin
        push_entry[92*b+46 +: 46] = {granted_crossing, packed_item[3]};
      end
    end
  end

endmodule
