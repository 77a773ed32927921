// Release merge: decides, lane by lane, what happens to the items at the release FIFO heads
// and releases the crossings in order. Records of the open crossing go to the crossbar, and
// start, end and unwanted items are taken here, one a cycle. A lane that has finished the
// open crossing may already take the start of a later one and waits with it, so the close
// of one crossing and the opening of the next can fall in the same cycle.
module roi_release_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   lane_enable,
  input  logic [7:0]   merge_wait,
  input  logic [3:0]   live,
  input  logic [3:0]   full,
  // release FIFO heads, [2L+h]
  input  logic [7:0]   head_valid,
  input  logic [7:0]   head_start,
  input  logic [7:0]   head_record,
  input  logic [7:0]   head_end,
  input  logic [255:0] head_data,
  input  logic [7:0]   head_near,    // crossing field 1 to 16 after the last closed crossing
  input  logic [39:0]  head_offset,  // [10L+5h+4:10L+5h], valid when near
  output logic [7:0]   pop,          // [2L+1:2L] items taken from lane L
  output logic [11:0]  base,         // last closed crossing, or the crossing before the first
  output logic [7:0]   base_after,   // base[11:4] + 1
  output logic [11:0]  new_base,     // base of the next cycle when rebase is set
  output logic [7:0]   new_base_after,
  output logic         rebase,
  // crossbar
  output logic [7:0]   request,
  input  logic [7:0]   grant,
  output logic [11:0]  crossing,
  // crossings
  output logic         crossing_open,
  output logic         close,
  output logic [11:0]  close_bx,
  output logic [2:0]   close_skip,
  output logic [3:0]   close_error,
  output logic [3:0]   close_absent,
  output logic         reseed_now,
  output logic         closed_any,
  output logic [11:0]  closed_bx,
  // statistics
  output logic [3:0]   seq_error,
  output logic [3:0]   drop,
  output logic [3:0]   discard,
  output logic [3:0]   taking_part,
  output logic [3:0]   dropped,
  output logic         held_back     // a lane shows a later start while a crossing is open
);

  typedef enum logic [1:0] {
    LANE_JOIN,
    LANE_IDLE,
    LANE_FRAME,
    LANE_SKIP
  } lane_state_t;

  // lane state
  lane_state_t state [4];
  logic [3:0]  frame_offset [4];
  logic [11:0] frame_bx [4];
  logic [3:0]  active;
  logic [3:0]  done;
  logic [3:0]  sent;
  logic [3:0]  error;
  logic [3:0]  rejecting;
  logic [3:0]  rejected_twice;
  logic [7:0]  rejoin_count [4];
  logic [3:0]  passive;
  logic [3:0]  others_full;

  // head positions against the base of their cycle
  logic [3:0] first_near;
  logic [4:0] first_offset [4];
  logic [3:0] second_near;
  logic [4:0] second_offset [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      first_near[lane] = head_near[2*lane];
      first_offset[lane] = head_offset[10*lane +: 5];
      second_near[lane] = head_near[2*lane+1];
      second_offset[lane] = head_offset[10*lane+5 +: 5];
    end
  end

  // crossing state, crossing is base + current_offset
  logic        seeded;
  logic        open;
  logic [3:0]  current_offset;

  // Participation is registered, so that it does not add to the crossbar path.
  logic [3:0] part;
  logic [3:0] dropped_next;

  assign taking_part = part;

  // A joining lane needs its start anywhere after the last closed crossing. This full-width
  // test is registered from the head, and holds when neither the head nor the base moved. A
  // start waits one cycle for it, which only matters while joining.
  logic [3:0] head_after;
  logic [3:0] after_ok;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [11:0] ahead;
      ahead = head_data[64*lane +: 12] - base;
      head_after[lane] <= (ahead != 12'd0) & ~ahead[11];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_ok <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        after_ok[lane] <= head_valid[2*lane] & (pop[2*lane +: 2] == 2'd0) & ~rebase;
      end
    end
  end

  // head decisions, all from registers
  logic [3:0] take;
  logic [3:0] accept;
  logic [3:0] reject;
  logic [3:0] join_now;
  logic [3:0] behind_start;
  logic [3:0] skip_done;
  logic [3:0] end_taken;
  logic [3:0] end_start;
  logic [4:0] taken_offset [4];
  logic [3:0] frame_cut;
  logic [3:0] pending_cut;
  logic [3:0] finished;
  logic [3:0] ready;
  logic [4:0]  candidate [4];
  logic [11:0] candidate_bx [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic in_window;
      logic h0_valid;
      logic h0_start;
      h0_valid = head_valid[2*lane];
      h0_start = head_start[2*lane];
      in_window = first_near[lane] & (first_offset[lane] <= 5'd8);
      take[lane] = 1'b0;
      accept[lane] = 1'b0;
      reject[lane] = 1'b0;
      join_now[lane] = 1'b0;
      behind_start[lane] = 1'b0;
      skip_done[lane] = 1'b0;
      end_taken[lane] = 1'b0;
      end_start[lane] = 1'b0;
      taken_offset[lane] = first_offset[lane];
      frame_cut[lane] = 1'b0;
      pending_cut[lane] = 1'b0;
      discard[lane] = 1'b0;

      if (~part[lane]) begin
        take[lane] = h0_valid;
        discard[lane] = h0_valid;
      end else begin
        case (state[lane])
          LANE_JOIN: begin
            if (h0_start & (~seeded | after_ok[lane] & head_after[lane])) begin
              join_now[lane] = 1'b1;
            end else if (h0_valid & (~h0_start | after_ok[lane])) begin
              take[lane] = 1'b1;
              discard[lane] = 1'b1;
              behind_start[lane] = h0_start;
            end
          end
          LANE_SKIP: begin
            take[lane] = h0_valid;
            skip_done[lane] = head_end[2*lane];
          end
          LANE_FRAME: begin
            if (active[lane]) begin
              end_taken[lane] = head_end[2*lane];
              take[lane] = head_end[2*lane];
              frame_cut[lane] = h0_start;
              // the start behind the end is taken with it when it is in the window
              end_start[lane] = head_end[2*lane] & head_start[2*lane+1] & second_near[lane]
                                & (second_offset[lane] <= 5'd8) & (second_offset[lane] > 5'(current_offset));
              if (end_start[lane]) begin
                accept[lane] = 1'b1;
                taken_offset[lane] = second_offset[lane];
              end
            end else begin
              pending_cut[lane] = h0_start;
            end
          end
          default: begin
            if (h0_valid & ~h0_start) begin
              take[lane] = 1'b1;
            end else if (h0_start & seeded) begin
              if (in_window & (~open | first_offset[lane] > 5'(current_offset)
                               | first_offset[lane] == 5'(current_offset) & ~done[lane])) begin
                accept[lane] = 1'b1;
                take[lane] = 1'b1;
              end else if (~(open & first_near[lane] & first_offset[lane] > 5'(current_offset))) begin
                reject[lane] = 1'b1;
                take[lane] = 1'b1;
              end
            end
          end
        endcase
      end

      // done with the open crossing, or able to name the next one
      finished[lane] = ~part[lane] | seeded & passive[lane] | done[lane] | end_taken[lane]
                       | (state[lane] == LANE_FRAME) & ~active[lane] & (frame_offset[lane] > current_offset)
                       | (state[lane] == LANE_IDLE) & h0_start & first_near[lane]
                         & (first_offset[lane] > 5'(current_offset));
      candidate[lane] = 5'd31;
      candidate_bx[lane] = head_data[64*lane +: 12];
      ready[lane] = ~part[lane] | seeded & passive[lane];
      if (part[lane] & (state[lane] == LANE_FRAME) & ~active[lane]) begin
        candidate[lane] = 5'(frame_offset[lane]);
        candidate_bx[lane] = frame_bx[lane];
        ready[lane] = 1'b1;
      end
      if (part[lane] & (state[lane] == LANE_IDLE) & h0_start & first_near[lane]
          | part[lane] & end_start[lane]) begin
        candidate[lane] = taken_offset[lane];
        candidate_bx[lane] = end_start[lane] ? head_data[64*lane+32 +: 12] : head_data[64*lane +: 12];
        ready[lane] = 1'b1;
      end
    end
  end

  // A lane that has finished the open crossing and shows the start of a later one waits for
  // the others. The crossing holds it back when every other unfinished lane had a record
  // refused by the crossbar, so that records already here and not a late arrival keep the
  // crossing open. The banks use this to shed an overloaded crossing before any lane's buffer
  // reaches its drop level.
  logic [3:0] waiting_later;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      waiting_later[lane] = part[lane] & open
                            & ((state[lane] == LANE_FRAME) & ~active[lane] & (frame_offset[lane] > current_offset)
                               | (state[lane] == LANE_IDLE) & head_start[2*lane] & first_near[lane]
                                 & (first_offset[lane] > 5'(current_offset)));
    end
  end


  // Close and open. Every test against the base after a close is made both ways, and the
  // late close only selects.
  logic [3:0]  lowest;
  logic [11:0] next_crossing;
  logic [3:0]  lane_offset [4];
  logic [3:0]  open_offset;
  logic        open_now;
  logic        open_after_close;
  logic        open_alone;
  logic        seed_now;
  logic [11:0] seed_base;
  logic [4:0]  reach;
  logic [3:0]  reach_after_close;
  logic [3:0]  reach_alone;

  assign reach = 5'(current_offset) + 5'd8;

  always_comb begin
    close = open & (&finished) & ~reseed_now;
    next_crossing = '0;
    open_offset = '0;
    open_after_close = 1'b1;
    open_alone = ~open;
    for (int lane = 0; lane < 4; lane++) begin
      lowest[lane] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (candidate[other] < candidate[lane]) begin
          lowest[lane] = 1'b0;
        end
      end
      lane_offset[lane] = close ? 4'(candidate[lane] - 5'(current_offset)) : 4'(candidate[lane]);
      if (lowest[lane]) begin
        next_crossing = next_crossing | candidate_bx[lane];
        open_offset = open_offset | lane_offset[lane];
      end
      if (candidate[lane] != 5'd31 & candidate[lane] <= 5'(current_offset)) begin
        open_after_close = 1'b0;
      end
      if (candidate[lane] == 5'd0) begin
        open_alone = 1'b0;
      end
      reach_after_close[lane] = candidate[lane] <= reach;
      reach_alone[lane] = candidate[lane] <= 5'd8;
    end
    open_after_close = open_after_close & (|reach_after_close);
    open_alone = open_alone & (|reach_alone);
    open_now = seeded & ~reseed_now & (&ready) & (close ? open_after_close : open_alone);
  end

  assign crossing_open = open_now;
  assign rebase = seed_now | close;
  assign new_base = seed_now ? seed_base : crossing;
  assign base_after = base[11:4] + 8'd1;
  assign new_base_after = new_base[11:4] + 8'd1;
  assign close_bx = crossing;
  assign close_skip = 3'(current_offset - 4'd1);
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      close_error[lane] = error[lane] | end_taken[lane] & (|head_data[64*lane +: 2])
                          | ~part[lane] & sent[lane] & ~done[lane];
    end
  end
  assign close_absent = ~sent;

  // Re-seed once the last two starts of every participating lane were rejected. A joining
  // lane that has shown nothing the merge waits for does not hold it back, so a silent lane
  // cannot keep the others stuck.
  assign reseed_now = seeded & (|(part & rejected_twice)) & (&(rejected_twice | ~part | passive));

  // seeding: the oldest start over all lanes, compared one cycle and taken the next
  logic [3:0]  seed_lanes;
  logic        seed_ready;
  logic        seed_ready_q;
  logic [3:0]  seed_mask_q;
  logic [3:0]  older_q [4];
  logic [11:0] seed_bx_q [4];

  always_comb begin
    seed_ready = ~seeded & (|part);
    for (int lane = 0; lane < 4; lane++) begin
      seed_lanes[lane] = (state[lane] == LANE_IDLE) & head_start[2*lane];
      if (part[lane] & ~seed_lanes[lane]) begin
        seed_ready = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_ready_q <= 1'b0;
    end else begin
      seed_ready_q <= seed_ready;
    end
  end

  always_ff @(posedge clk) begin
    seed_mask_q <= part;
    for (int lane = 0; lane < 4; lane++) begin
      seed_bx_q[lane] <= head_data[64*lane +: 12] - 12'd1;
      for (int other = 0; other < 4; other++) begin
        logic [11:0] ahead;
        ahead = head_data[64*other +: 12] - head_data[64*lane +: 12];
        if (other != lane) begin
          older_q[lane][other] <= (ahead != 12'd0) & ~ahead[11];
        end
      end
    end
  end

  // The seed is taken on the lanes that showed their starts in the compare, even if one of
  // them has left or another has started to take part since. With merge_wait at 0 or 1 a lane
  // dropped for holding the seed rejoins and is dropped again every second cycle, so the
  // participation would never hold still over both cycles.
  always_comb begin
    seed_now = seed_ready_q & ~seeded;
    seed_base = '0;
    for (int lane = 3; lane >= 0; lane--) begin
      logic oldest;
      oldest = seed_mask_q[lane];
      for (int other = 0; other < 4; other++) begin
        if (other != lane && seed_mask_q[other] && older_q[other][lane]) begin
          oldest = 1'b0;
        end
      end
      if (oldest) begin
        seed_base = seed_bx_q[lane];
      end
    end
  end

  // crossing registers
  always_ff @(posedge clk) begin
    if (rst | reseed_now) begin
      seeded <= 1'b0;
      open <= 1'b0;
    end else begin
      if (seed_now) begin
        seeded <= 1'b1;
      end
      if (open_now) begin
        open <= 1'b1;
      end else if (close) begin
        open <= 1'b0;
      end
    end
  end

  // The last closed crossing outlives a re-seed, since the index and the age checks use it.
  always_ff @(posedge clk) begin
    if (rst) begin
      closed_any <= 1'b0;
    end else if (close) begin
      closed_any <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      base <= '0;
      crossing <= '0;
      current_offset <= '0;
      closed_bx <= '0;
    end else begin
      if (rebase) begin
        base <= new_base;
      end
      if (open_now) begin
        crossing <= next_crossing;
        current_offset <= open_offset;
      end
      if (close) begin
        closed_bx <= crossing;
      end
    end
  end

  // crossbar requests and pops
  logic [3:0] end_after;
  logic [3:0] frame_over;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      request[2*lane] = part[lane] & active[lane] & head_record[2*lane];
      request[2*lane+1] = part[lane] & active[lane] & head_record[2*lane] & head_record[2*lane+1];
      end_after[lane] = grant[2*lane] & head_end[2*lane+1];
      frame_over[lane] = end_taken[lane] | end_after[lane] | frame_cut[lane];
      if (end_start[lane]) begin
        pop[2*lane +: 2] = 2'd2;
      end else if (take[lane]) begin
        pop[2*lane +: 2] = 2'd1;
      end else begin
        pop[2*lane +: 2] = 2'(grant[2*lane]) + 2'(grant[2*lane+1]) + 2'(end_after[lane]);
      end
    end
  end

  // lane registers
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int lane = 0; lane < 4; lane++) begin
        state[lane] <= LANE_JOIN;
      end
      done <= '0;
      error <= '0;
      rejecting <= '0;
      rejected_twice <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [3:0] accepted_offset;
        accepted_offset = close ? 4'(taken_offset[lane]) - current_offset : 4'(taken_offset[lane]);

        // per crossing flags
        if (close) begin
          done[lane] <= 1'b0;
          error[lane] <= 1'b0;
        end

        if (~part[lane]) begin
          state[lane] <= LANE_JOIN;
          rejecting[lane] <= 1'b0;
          rejected_twice[lane] <= 1'b0;

          // A lane that leaves inside the open crossing keeps its error flag for it, even if it
          // takes part again before the close.
          if (sent[lane] & ~done[lane] & ~close) begin
            error[lane] <= 1'b1;
          end
        end else begin
          if (join_now[lane]) begin
            state[lane] <= LANE_IDLE;
          end
          if (skip_done[lane]) begin
            state[lane] <= LANE_IDLE;
          end
          if (reject[lane]) begin
            state[lane] <= LANE_SKIP;
          end
          if (pending_cut[lane] | frame_over[lane]) begin
            state[lane] <= LANE_IDLE;
          end
          if (accept[lane]) begin
            state[lane] <= LANE_FRAME;
            frame_offset[lane] <= accepted_offset;
            frame_bx[lane] <= candidate_bx[lane];
          end else if (state[lane] == LANE_FRAME) begin
            frame_offset[lane] <= close ? frame_offset[lane] - current_offset : frame_offset[lane];
          end

          if (frame_over[lane] & ~close) begin
            done[lane] <= 1'b1;
            if (end_taken[lane] & (|head_data[64*lane +: 2]) | end_after[lane] & (|head_data[64*lane+32 +: 2])
                | frame_cut[lane]) begin
              error[lane] <= 1'b1;
            end
          end

          // Rejections in a row for the re-seed. A joining lane's start at or before the last
          // closed crossing counts as one, so lanes that all come back behind it re-seed.
          if (reject[lane] | behind_start[lane]) begin
            rejecting[lane] <= 1'b1;
            rejected_twice[lane] <= rejecting[lane];
          end
          if (accept[lane] | join_now[lane]) begin
            rejecting[lane] <= 1'b0;
            rejected_twice[lane] <= 1'b0;
          end
        end

        if (reseed_now) begin
          done[lane] <= 1'b0;
          error[lane] <= 1'b0;
          rejecting[lane] <= 1'b0;
          rejected_twice[lane] <= 1'b0;
          if (state[lane] == LANE_FRAME) begin
            state[lane] <= LANE_IDLE;
          end
        end
      end
    end
  end

  // Joining lanes that the merge does not wait for. A start at or before the last closed
  // crossing shows that the lane is behind rather than absent, and from then on it is waited
  // for. The flop stands in for the decode of LANE_JOIN in the finished and ready terms.
  // The wait starts only while no other lane is full, because after a drop of this lane the
  // others may still be drawing on their reserve, which a second wait would overrun.
  always_ff @(posedge clk) begin
    if (rst) begin
      passive <= '1;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (~part[lane]) begin
          passive[lane] <= 1'b1;
        end else if (join_now[lane]) begin
          passive[lane] <= 1'b0;
        end else if (reseed_now) begin
          passive[lane] <= (state[lane] == LANE_JOIN);
        end else if (behind_start[lane] & ~others_full[lane]) begin
          passive[lane] <= 1'b0;
        end
      end
    end
  end

  // Active from the open, or from a late start of the open crossing. The late open and close
  // are the last selects here.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
      sent <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        logic opener;
        logic late_start;
        opener = part[lane] & (accept[lane] | (state[lane] == LANE_FRAME) & ~active[lane]);
        late_start = part[lane] & open & accept[lane] & (first_offset[lane] == 5'(current_offset));
        if (open_now & opener) begin
          active[lane] <= lowest[lane];
          sent[lane] <= lowest[lane];
        end else begin
          active[lane] <= part[lane] & ~reseed_now & ~frame_over[lane] & (active[lane] | late_start & ~close);
          sent[lane] <= ~reseed_now & ~close & (sent[lane] | late_start & ~frame_over[lane]);
        end
      end
    end
  end

  assign seq_error = reject;

  // drop and rejoin
  // A dropped lane rejoins merge_wait cycles after its drop, at the first cycle in which no
  // other lane is full, because its next wait would draw again on a reserve that may not have
  // been refilled since its drop.
  // A drop waits for at most WAIT_LIMIT full cycles, whatever merge_wait says, because the
  // reserve of the deskew buffers above their drop level only covers a wait that long. A lane
  // that is behind holds only what has just arrived, so it is dropped while it holds at most
  // one item and the crossbar refused none of its records in the cycle before. A lane whose
  // records wait for a bank holds a backlog or has one refused, and is kept. A joining lane
  // is dropped with items at its head, since a trailing lane discards about as fast as it
  // receives and its head may stay busy for a whole frame.
  localparam logic [8:0] WAIT_LIMIT = 9'd8;

  logic [3:0] waited;
  logic [7:0] wait_count [4];
  logic [3:0] refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      refused <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        refused[lane] <= |(request[2*lane +: 2] & ~grant[2*lane +: 2]);
      end
    end
  end

  assign held_back = (|waiting_later) & (&(~part | finished | refused));

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic satisfied;
      if (open) begin
        satisfied = finished[lane];
      end else if (seeded) begin
        satisfied = ready[lane];
      end else begin
        satisfied = seed_lanes[lane];
      end
      waited[lane] = part[lane] & ~satisfied;
      others_full[lane] = |(part & full & ~(4'b1 << lane));
      drop[lane] = waited[lane] & others_full[lane]
                   & (~head_valid[2*lane+1] & ~refused[lane] | (state[lane] == LANE_JOIN))
                   & (({1'b0, wait_count[lane]} + 9'd1 >= {1'b0, merge_wait})
                      | ({1'b0, wait_count[lane]} + 9'd1 >= WAIT_LIMIT));
    end
  end

  logic [3:0] rejoin;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rejoin[lane] = dropped[lane] & ~others_full[lane] & ({1'b0, rejoin_count[lane]} + 9'd1 >= {1'b0, merge_wait});
    end
    dropped_next = (dropped | drop) & ~rejoin;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= '0;
      part <= '0;
    end else begin
      dropped <= dropped_next;
      part <= lane_enable & live & ~dropped_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int lane = 0; lane < 4; lane++) begin
        wait_count[lane] <= '0;
        rejoin_count[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        // The waited full cycles add up over the lane's crossings, because a lane that trails
        // by a little more than the others hold keeps them at their drop level with short
        // waits. The count restarts only once the others are below their drop level between
        // waits, since a backlogged lane's full flag flickers while its elastic buffer fills.
        if (drop[lane] | ~waited[lane] & ~others_full[lane]) begin
          wait_count[lane] <= '0;
        end else if (waited[lane] & others_full[lane] & (wait_count[lane] != 8'hFF)) begin
          wait_count[lane] <= wait_count[lane] + 8'd1;
        end

        // Cycles from the drop, empty or not, because a lane at line rate may never be empty
        if (rejoin[lane] | ~dropped[lane]) begin
          rejoin_count[lane] <= '0;
        end else if (rejoin_count[lane] != 8'hFF) begin
          rejoin_count[lane] <= rejoin_count[lane] + 8'd1;
        end
      end
    end
  end

endmodule
