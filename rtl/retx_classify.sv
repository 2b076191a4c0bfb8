// Victim choice, flow entry update and retransmission class.
module retx_classify
  import carbon_lrc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // COMPARE STAGE
  input  logic                lookup_valid,
  input  logic [31:2]         desc_hash,
  input  logic                desc_direction,
  input  logic [31:0]         desc_seq,
  input  logic [31:0]         desc_ack,
  input  logic [15:0]         desc_length,
  input  logic [TS_BITS-1:0]  desc_timestamp,
  input  logic [2:0]          desc_flags,           // RST, SYN, FIN
  input  logic [7:0]          desc_service,
  input  logic                lookup_hit,
  input  logic                lookup_way,
  input  flow_entry_t [1:0]   lookup_entry,
  input  logic [1:0]          lookup_bypass_entry,
  input  scoreboard_t         current_score,
  input  logic [31:0]         ack_distance,
  output logic                flow_acked,           // hit way after the bypass

  // WRITE STAGE
  output logic                compare_valid,        // write stage occupied
  output logic                forward_valid,
  output logic [7:0]          forward_set,
  output logic                forward_way,
  output logic [21:0]         forward_tag,
  output logic                forward_live,
  output logic                write_valid,
  output logic                write_way,
  output logic [7:0]          write_set,
  output flow_entry_t         write_entry,
  output logic [31:0]         write_cum_ack,
  output logic [31:0]         write_high_seq,
  output logic                event_valid,
  output part_event_t         event_data,
  output logic                credit_return         // descriptor ends without an event
);

  // SERIAL ORDER
  function automatic logic precedes(input logic [31:0] a, input logic [31:0] b);
    return (a - b) >= 32'h8000_0000;
  endfunction

  flow_entry_t writeback_entry;

  // BYPASS
  flow_entry_t [1:0] way_entry;
  flow_entry_t       entry;

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign way_entry[w] = lookup_bypass_entry[w] ? writeback_entry : lookup_entry[w];
  end

  assign entry = lookup_way ? way_entry[1] : way_entry[0];
  assign flow_acked = entry.acked;

  // VICTIM
  logic [TS_BITS-1:0] age_difference;
  logic               victim;

  assign age_difference = way_entry[1].last_ack_time - way_entry[0].last_ack_time;

  always_comb begin
    if (way_entry[0].state == FLOW_INVALID) begin
      victim = 1'b0;
    end else if (way_entry[1].state == FLOW_INVALID) begin
      victim = 1'b1;
    end else begin
      victim = age_difference[TS_BITS-1];
    end
  end

  // DESCRIPTOR KIND
  logic reset_flag;
  logic create;
  logic ack_hit;
  logic data_hit;
  logic zero_length;

  assign reset_flag = desc_flags[FLAG_RST];
  assign create = ~lookup_hit & ~reset_flag;
  assign ack_hit = lookup_hit & ~reset_flag & desc_direction;
  assign data_hit = lookup_hit & ~reset_flag & ~desc_direction;
  assign zero_length = (desc_length == '0);

  // ACKNOWLEDGMENT TESTS
  // The first acknowledgment of a flow that data created is progress at any
  // distance, because the cum_ack taken from the data segment is a guess.
  logic [31:0] cum_ack;
  logic [31:0] high_seq;
  logic        high_before_ack;
  logic        high_after_ack;
  logic        progress;
  logic        duplicate;
  logic        reopen;

  assign cum_ack = current_score.cum_ack;
  assign high_seq = current_score.high_seq;
  assign high_before_ack = precedes(high_seq, desc_ack);
  assign high_after_ack = precedes(desc_ack, high_seq);
  assign progress = ~entry.acked | (~ack_distance[31] & (ack_distance != '0));
  assign duplicate = entry.acked
                   & (ack_distance == '0)
                   & zero_length
                   & ~desc_flags[FLAG_FIN]
                   & ~desc_flags[FLAG_SYN]
                   & (high_seq != cum_ack);
  assign reopen = progress
                & ((entry.state == FLOW_RECOVERY) | (entry.state == FLOW_LOSS))
                & ~high_after_ack;

  // DATA TESTS
  logic [31:0]               segment_end;
  logic                      retransmit;
  logic                      end_after_high;
  logic                      end_after_cum;
  logic [31:0]               seq_offset;
  logic [31:0]               end_offset;
  logic [TS_BITS-1:0]        elapsed;
  logic [SACK_INTERVALS-1:0] holds;
  logic [SACK_INTERVALS-1:0] beyond;
  logic                      early;

  assign segment_end = desc_seq + 32'(desc_length);
  assign retransmit = precedes(desc_seq, high_seq);
  assign end_after_high = precedes(high_seq, segment_end);
  assign end_after_cum = precedes(cum_ack, segment_end);
  assign seq_offset = desc_seq - cum_ack;
  assign end_offset = segment_end - cum_ack;

  for (genvar k = 0; k < SACK_INTERVALS; k++) begin : g_interval
    logic [31:0] left;
    logic [31:0] right;
    logic        stored;

    assign left = 32'(current_score.interval[k].left);
    assign right = 32'(current_score.interval[k].right);
    assign stored = (right != '0);
    assign holds[k] = stored & (left <= seq_offset) & (end_offset <= right);
    assign beyond[k] = stored & (left >= end_offset);
  end

  assign elapsed = desc_timestamp - entry.last_ack_time;
  assign early = (entry.rto_est != '0) & (elapsed[TS_BITS-1:6] < {2'b0, entry.rto_est[14:1]});

  // SCOREBOARD HEAD
  logic [31:0] next_cum_ack;
  logic [31:0] next_high_seq;

  always_comb begin
    if (create & ~desc_direction) begin
      next_cum_ack = desc_seq;
    end else if ((create & desc_direction) | (ack_hit & progress)) begin
      next_cum_ack = desc_ack;
    end else begin
      next_cum_ack = cum_ack;
    end
  end

  always_comb begin
    if ((create & ~desc_direction) | (data_hit & ~zero_length & (~retransmit | end_after_high))) begin
      next_high_seq = segment_end;
    end else if ((create & desc_direction) | (ack_hit & progress & high_before_ack)) begin
      next_high_seq = desc_ack;
    end else begin
      next_high_seq = high_seq;
    end
  end

  // STAGE REGISTER
  logic               write_q;
  logic               way_q;
  logic               create_q;
  logic               direction_q;
  logic               reset_q;
  logic               progress_q;
  logic               duplicate_q;
  logic               reopen_q;
  logic               event_q;
  logic               end_after_cum_q;
  logic               seq_before_cum_q;
  logic               holds_q;
  logic               beyond_q;
  logic               early_q;
  logic [31:2]        hash_q;
  logic [7:0]         service_q;
  logic [TS_BITS-1:0] timestamp_q;
  logic [TS_BITS-1:0] elapsed_q;
  logic [31:0]        new_cum_ack_q;
  logic [31:0]        new_high_seq_q;
  flow_entry_t        entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= lookup_hit | ~reset_flag;
    way_q <= lookup_hit ? lookup_way : victim;
    create_q <= create;
    direction_q <= desc_direction;
    reset_q <= lookup_hit & reset_flag;
    progress_q <= ack_hit & progress;
    duplicate_q <= ack_hit & duplicate;
    reopen_q <= reopen;
    event_q <= data_hit & ~zero_length & retransmit;
    end_after_cum_q <= end_after_cum;
    seq_before_cum_q <= seq_offset[31];
    holds_q <= |holds;
    beyond_q <= |beyond;
    early_q <= early;
    hash_q <= desc_hash;
    service_q <= desc_service;
    timestamp_q <= desc_timestamp;
    elapsed_q <= elapsed;
    new_cum_ack_q <= next_cum_ack;
    new_high_seq_q <= next_high_seq;
    entry_q <= entry;
  end

  // CLASS
  logic           spurious;
  logic           in_loss;
  logic           fast;
  retx_class_t    kind;
  logic           sample;

  assign spurious = (entry_q.acked & ~end_after_cum_q) | (~seq_before_cum_q & holds_q);
  assign in_loss = (entry_q.state == FLOW_LOSS);
  assign fast = (entry_q.state == FLOW_RECOVERY) | (entry_q.dupack == 2'd3) | beyond_q | early_q;
  assign sample = ~spurious & ~in_loss & ~fast;

  always_comb begin
    if (spurious) begin
      kind = CLASS_SPURIOUS;
    end else if (in_loss) begin
      kind = CLASS_TIMEOUT;
    end else if (fast) begin
      kind = CLASS_FAST;
    end else begin
      kind = CLASS_TIMEOUT;
    end
  end

  // RTO ESTIMATE
  // A timeout sample, saturated to 15 bits, moves the estimate an eighth of
  // the way, rounding down.
  logic [14:0]        rto_sample;
  logic signed [15:0] rto_step;
  logic [14:0]        rto_eighth;
  logic [14:0]        rto_next;

  assign rto_sample = elapsed_q[TS_BITS-1] ? '1 : elapsed_q[TS_BITS-2:6];
  assign rto_step = signed'({1'b0, rto_sample}) - signed'({1'b0, entry_q.rto_est});
  assign rto_eighth = 15'(rto_step >>> 3);
  assign rto_next = (entry_q.rto_est == '0) ? rto_sample : entry_q.rto_est + rto_eighth;

  // ENTRY UPDATE
  always_comb begin
    write_entry = entry_q;
    if (create_q) begin
      write_entry.tag = hash_q[31:10];
      write_entry.state = FLOW_OPEN;
      write_entry.dupack = '0;
      write_entry.last_ack_time = timestamp_q;
      write_entry.acked = direction_q;
      write_entry.rto_est = '0;
    end else if (reset_q) begin
      write_entry.state = FLOW_INVALID;
    end else if (progress_q) begin
      write_entry.dupack = '0;
      write_entry.last_ack_time = timestamp_q;
      write_entry.acked = 1'b1;
      if (reopen_q) begin
        write_entry.state = FLOW_OPEN;
      end
    end else if (duplicate_q) begin
      if (entry_q.dupack != 2'd3) begin
        write_entry.dupack = entry_q.dupack + 2'd1;
      end
    end else if (event_q) begin
      if (kind == CLASS_FAST) begin
        write_entry.state = FLOW_RECOVERY;
      end else if (kind == CLASS_TIMEOUT) begin
        write_entry.state = FLOW_LOSS;
      end
      if (sample) begin
        write_entry.rto_est = rto_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    writeback_entry <= write_entry;
  end

  // SCOREBOARD HEAD
  assign write_cum_ack = new_cum_ack_q;
  assign write_high_seq = new_high_seq_q;

  // WRITE REQUEST
  assign write_valid = compare_valid & write_q;
  assign write_way = way_q;
  assign write_set = hash_q[9:2];

  // FORWARD TO LOOKUP
  assign forward_valid = compare_valid & write_q;
  assign forward_set = hash_q[9:2];
  assign forward_way = way_q;
  assign forward_tag = hash_q[31:10];
  assign forward_live = ~reset_q;

  // EVENT
  assign event_valid = compare_valid & event_q;
  assign credit_return = compare_valid & ~event_q;

  always_comb begin
    event_data.kind = kind;
    event_data.dupack = entry_q.dupack;
    event_data.service = service_q;
    event_data.hash = hash_q;
    event_data.elapsed = (elapsed_q[TS_BITS-1:20] != '0) ? '1 : elapsed_q[19:0];
  end

endmodule
