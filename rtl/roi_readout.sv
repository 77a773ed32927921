// Trigger and readout side of the hub. An accepted trigger takes the slot at
// the tail of a ring of four request slots, and frames leave from the head
// slot in trigger order. The slots share one index read port and eight bank
// read ports, and matched records pass through the output queue to the framer.
module roi_readout (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         trg_valid,
  input  logic [11:0]  trg_bx,
  input  logic [31:0]  trg_mask,

  output logic         ro_valid,
  output logic [65:0]  ro_block,

  output logic         idx_req,
  output logic [11:0]  idx_bx,
  input  logic         idx_gnt,
  input  logic         idx_rsp_valid,
  input  logic [63:0]  idx_rsp_start,
  input  logic [55:0]  idx_rsp_count,
  input  logic [3:0]   idx_rsp_error,
  input  logic [3:0]   idx_rsp_absent,
  input  logic         idx_rsp_recorded,
  input  logic         idx_rsp_expired,
  input  logic         idx_rsp_lost,

  input  logic         readable_any,
  input  logic [11:0]  readable_bx,

  output logic [7:0]   bank_rd_req,
  output logic [63:0]  bank_rd_addr,
  output logic [95:0]  bank_rd_bx,
  output logic [255:0] bank_rd_mask,
  output logic [15:0]  bank_rd_tag,
  input  logic [7:0]   bank_rd_gnt,
  input  logic [7:0]   bank_rsp_valid,
  input  logic [15:0]  bank_rsp_tag,
  input  logic [7:0]   bank_rsp_match,
  input  logic [7:0]   bank_rsp_overwritten,
  input  logic [255:0] bank_rsp_record,
  input  logic [15:0]  bank_rsp_lane,

  output logic         stat_trigger,
  output logic         stat_refused
);

  // trigger input register
  logic        trigger_valid;
  logic [11:0] trigger_bx;
  logic [31:0] trigger_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_valid <= 1'b0;
    end else begin
      trigger_valid <= trg_valid;
    end
  end

  always_ff @(posedge clk) begin
    trigger_bx <= trg_bx;
    trigger_mask <= trg_mask;
  end

  // slot ring
  // Frames leave in trigger order, one for each accepted trigger. The count of
  // frames sent is therefore the trigger number of the head slot.
  logic [1:0] tail;
  logic [7:0] frame_number;
  logic [1:0] head;
  logic [3:0] busy;
  logic       accept;
  logic       refuse;
  logic       release_head;

  assign head = frame_number[1:0];
  assign accept = trigger_valid & ~busy[tail];
  assign refuse = trigger_valid & busy[tail];

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= 2'd0;
      frame_number <= 8'd0;
      stat_trigger <= 1'b0;
      stat_refused <= 1'b0;
    end else begin
      if (accept) begin
        tail <= tail + 2'd1;
      end
      if (release_head) begin
        frame_number <= frame_number + 8'd1;
      end
      stat_trigger <= accept;
      stat_refused <= refuse;
    end
  end

  // slot signals
  logic [3:0]       index_wanted;
  logic [3:0]       index_grant;
  logic [3:0]       index_response;
  logic [3:0]       header_ready;
  logic [3:0]       finished;
  logic [3:0][11:0] slot_bx;
  logic [3:0][31:0] slot_mask;
  logic [3:0][2:0]  slot_status;
  logic [3:0][3:0]  slot_error;
  logic [3:0][3:0]  slot_absent;
  logic [3:0]       read_wanted;
  logic [3:0][2:0]  read_bank;
  logic [3:0][7:0]  read_address;
  logic [3:0][9:0]  overwritten_count;
  logic [3:0]       issue;
  logic [3:0]       read_return;
  logic [3:0]       overwritten;
  logic [3:0]       drain;
  logic [3:0]       record_valid;
  logic [3:0][33:0] record;

  // index answer, decoded once for all slots
  // Lane flags and pending banks are cleared unless the entry is recorded and
  // not expired.
  logic       index_good;
  logic       index_saturated;
  logic [7:0] index_pending;
  logic [2:0] index_status;
  logic [3:0] index_error;
  logic [3:0] index_absent;

  assign index_good = idx_rsp_recorded & ~idx_rsp_expired;

  always_comb begin
    index_saturated = 1'b0;
    for (int b = 0; b < 8; b++) begin
      index_pending[b] = index_good && idx_rsp_count[7*b +: 7] != 7'd0;
      if (idx_rsp_count[7*b +: 7] == 7'd127) begin
        index_saturated = 1'b1;
      end
    end
  end

  assign index_status = {index_good & (index_saturated | idx_rsp_lost), ~idx_rsp_expired & ~idx_rsp_recorded,
                         idx_rsp_expired};
  assign index_error = index_good ? idx_rsp_error : 4'd0;
  assign index_absent = index_good ? idx_rsp_absent : 4'd0;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    roi_request_slot #(
      .FIRST_BANK(3'(2 * s))
    ) u_slot (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .allocate         (accept && tail == 2'(s)),
      .trigger_bx       (trigger_bx),
      .trigger_mask     (trigger_mask),
      .release_slot     (release_head && head == 2'(s)),
      .readable_any     (readable_any),
      .readable_bx      (readable_bx),
      .index_grant      (index_grant[s]),
      .index_response   (index_response[s]),
      .index_start      (idx_rsp_start),
      .index_count      (idx_rsp_count),
      .index_pending    (index_pending),
      .index_status     (index_status),
      .index_error      (index_error),
      .index_absent     (index_absent),
      .issue            (issue[s]),
      .read_return      (read_return[s]),
      .overwritten      (overwritten[s]),
      .drain            (drain[s]),
      .busy             (busy[s]),
      .index_wanted     (index_wanted[s]),
      .header_ready     (header_ready[s]),
      .finished         (finished[s]),
      .bx               (slot_bx[s]),
      .mask             (slot_mask[s]),
      .status           (slot_status[s]),
      .lane_error       (slot_error[s]),
      .lane_absent      (slot_absent[s]),
      .read_wanted      (read_wanted[s]),
      .read_bank        (read_bank[s]),
      .read_address     (read_address[s]),
      .overwritten_count(overwritten_count[s])
    );
  end

  // index read port
  logic [3:0] index_slot;
  logic [3:0] index_slot_granted;
  logic [3:0] index_slot_answered;
  logic       index_open;
  logic [3:0] index_candidate;
  logic [3:0] index_choice;
  logic [1:0] index_winner;

  // The slot being granted is still READY in this cycle, so it is masked out.
  assign index_open = ~idx_req | idx_gnt;
  assign index_candidate = index_wanted & ~(idx_req ? index_slot : 4'd0);

  roi_slot_arbiter u_index_arbiter (
    .request(index_candidate),
    .head   (head),
    .grant  (index_choice),
    .winner (index_winner)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      idx_req <= 1'b0;
    end else if (index_open) begin
      idx_req <= |index_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (index_open) begin
      idx_bx <= slot_bx[index_winner];
      index_slot <= index_choice;
    end
    index_slot_granted <= index_grant;
    index_slot_answered <= index_slot_granted;
  end

  assign index_grant = (idx_req && idx_gnt) ? index_slot : 4'd0;
  assign index_response = idx_rsp_valid ? index_slot_answered : 4'd0;

  // bank read ports
  logic [7:0]       port_request;
  logic [7:0][1:0]  port_tag;
  logic [7:0][3:0]  port_issue;
  logic [3:0]       ungranted;

  // A slot loads a new read only when none of its reads waits for a grant, so
  // its grants, and therefore its responses, fall in different cycles.
  always_comb begin
    ungranted = 4'd0;
    for (int b = 0; b < 8; b++) begin
      if (port_request[b] && !bank_rd_gnt[b]) begin
        ungranted[port_tag[b]] = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_port
    logic [3:0] want;

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        want[s] = read_wanted[s] && read_bank[s] == 3'(b) && !ungranted[s];
      end
    end

    roi_bank_port u_port (
      .clk         (clk),
      .rst         (rst),
      .want        (want),
      .head        (head),
      .slot_address(read_address),
      .slot_bx     (slot_bx),
      .slot_mask   (slot_mask),
      .grant       (bank_rd_gnt[b]),
      .request     (port_request[b]),
      .address     (bank_rd_addr[8*b +: 8]),
      .bx          (bank_rd_bx[12*b +: 12]),
      .mask        (bank_rd_mask[32*b +: 32]),
      .tag         (port_tag[b]),
      .issue       (port_issue[b])
    );

    assign bank_rd_tag[2*b +: 2] = port_tag[b];
  end

  assign bank_rd_req = port_request;

  always_comb begin
    issue = 4'd0;
    for (int b = 0; b < 8; b++) begin
      issue = issue | port_issue[b];
    end
  end

  // bank responses
  // A slot gets at most one response in a cycle. Its hits are encoded to a
  // bank number, and that number picks the response fields.
  logic [3:0][7:0]  response_hit;
  logic [3:0][2:0]  response_bank;
  logic [7:0][35:0] response_word;
  logic [3:0]       response;
  logic [3:0]       response_match;
  logic [3:0]       response_overwritten;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      response_word[b] = {bank_rsp_match[b], bank_rsp_overwritten[b], bank_rsp_lane[2*b +: 2], bank_rsp_record[32*b +: 32]};
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 8; b++) begin
        response_hit[s][b] = bank_rsp_valid[b] && bank_rsp_tag[2*b +: 2] == 2'(s);
      end
      response_bank[s][0] = response_hit[s][1] | response_hit[s][3] | response_hit[s][5] | response_hit[s][7];
      response_bank[s][1] = response_hit[s][2] | response_hit[s][3] | response_hit[s][6] | response_hit[s][7];
      response_bank[s][2] = response_hit[s][4] | response_hit[s][5] | response_hit[s][6] | response_hit[s][7];
      response[s] = |response_hit[s];
      {response_match[s], response_overwritten[s], record[s]} = response_word[response_bank[s]];
    end
  end

  assign record_valid = response & response_match;
  assign read_return = response & ~response_match;
  assign overwritten = response & response_overwritten;

  // output queue and framer
  logic        write_cycle;
  logic        queue_read;
  logic        head_empty;
  logic [33:0] queue_data;

  roi_output_queue u_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_cycle (write_cycle),
    .head        (head),
    .record_valid(record_valid),
    .record      (record),
    .read        (queue_read),
    .drain       (drain),
    .head_empty  (head_empty),
    .read_data   (queue_data)
  );

  roi_framer u_framer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .header_ready     (header_ready[head]),
    .finished         (finished[head]),
    .bx               (slot_bx[head]),
    .number           (frame_number),
    .status           (slot_status[head]),
    .lane_error       (slot_error[head]),
    .lane_absent      (slot_absent[head]),
    .overwritten_count(overwritten_count[head]),
    .refused          (refuse),
    .queue_empty      (head_empty),
    .queue_data       (queue_data),
    .queue_read       (queue_read),
    .write_cycle      (write_cycle),
    .release_head     (release_head),
    .ro_valid         (ro_valid),
    .ro_block         (ro_block)
  );

endmodule
