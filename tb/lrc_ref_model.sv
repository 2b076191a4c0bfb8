package lrc_ref_model;

  import carbon_lrc_pkg::*;

  typedef struct packed {
    bit [21:0] tag;
    bit [1:0]  state;
    bit [1:0]  dupack;
    bit [21:0] last_ack_time;
    bit        acked;                   // an acknowledgment has been seen
    bit [14:0] rto_est;
    bit [31:0] cum_ack;
    bit [31:0] high_seq;
    bit [SACK_INTERVALS-1:0][23:0] left;
    bit [SACK_INTERVALS-1:0][23:0] right;
  } flow_t;

  // What became of a descriptor, for the run statistics
  typedef enum int {
    PATH_MISS_RST,
    PATH_CREATE,
    PATH_CREATE_EVICT,
    PATH_HIT_RST,
    PATH_OLD_ACK,
    PATH_DUP_ACK,
    PATH_SAME_ACK,
    PATH_ACK_PROGRESS,
    PATH_EMPTY_DATA,
    PATH_NEW_DATA,
    PATH_FAST,
    PATH_TIMEOUT,
    PATH_SPURIOUS,
    PATH_SPURIOUS_COVERED,             // inside a stored interval
    PATH_FAST_DUPACK,                  // the reasons for a fast retransmit
    PATH_FAST_ABOVE,
    PATH_FAST_RTO,
    PATH_FAST_RECOVERY,
    PATH_TIMEOUT_LOSS,
    PATH_RTO_UPDATE,                   // an estimate that was not 0
    PATH_ELAPSED_SATURATED,
    PATH_VICTIM_TIE,
    PATH_REBASE_ALL,                   // ACK progress of 2^24 or more
    PATH_MERGE_TRUNCATED,              // union longer than the list
    PATH_FIRST_ACK,                    // first acknowledgment of a flow made by data
    PATH_UNACKED_RETX,                 // retransmission before any acknowledgment
    PATH_COUNT
  } path_t;

  class lrc_model;

    flow_t flows [PARTITIONS][SETS][2];
    bit [20:0] counts [3][256];          // fast, timeout, spurious by service
    bit [31:0] discards;
    int unsigned path_seen [PATH_COUNT];

    function new();
      clear_tables();
      clear_counters();
      discards = 0;
      foreach (path_seen[i])
        path_seen[i] = 0;
    endfunction

    function void clear_tables();
      foreach (flows[p, s, w])
        flows[p][s][w] = '0;
    endfunction

    function void clear_counters();
      foreach (counts[c, s])
        counts[c][s] = '0;
    endfunction

    function void discard();
      if (discards != 32'hFFFF_FFFF)
        discards++;
    endfunction

    function bit [20:0] count(int kind, int service);
      return counts[kind][service];
    endfunction

    // SERIAL ARITHMETIC
    static function bit before32(bit [31:0] a, bit [31:0] b);
      bit [31:0] diff;
      diff = a - b;
      return diff[31];
    endfunction

    static function bit after32(bit [31:0] a, bit [31:0] b);
      return before32(b, a);
    endfunction

    // MERGE
    // Joins the stored intervals and the descriptor's usable blocks into a
    // sorted union and keeps the lowest SACK_INTERVALS of it.
    static int unsigned truncated = 0;

    static function void merge_blocks(ref flow_t f, input bit [DESC_BITS-1:0] d,
                                      output bit [23:0] highest, output bit any);
      int unsigned lo [$];
      int unsigned hi [$];
      int unsigned ulo [$];
      int unsigned uhi [$];
      int blocks;
      bit [23:0] bl;
      bit [23:0] br;

      for (int k = 0; k < SACK_INTERVALS; k++) begin
        if (f.left[k] != 0 || f.right[k] != 0) begin
          lo.push_back(f.left[k]);
          hi.push_back(f.right[k]);
        end
      end

      highest = 0;
      any = 0;
      blocks = d[D_SACK_COUNT +: 3];
      if (blocks > 4)
        blocks = 4;
      for (int i = 0; i < blocks; i++) begin
        bl = d[D_SACK + 48 * i +: 24];
        br = d[D_SACK + 48 * i + 24 +: 24];
        if (!d[D_SACK_SKIP + i] && bl < br) begin
          lo.push_back(bl);
          hi.push_back(br);
          if (!any || br > highest)
            highest = br;
          any = 1;
        end
      end

      // insertion sort by left edge
      for (int i = 1; i < lo.size(); i++) begin
        for (int j = i; j > 0 && lo[j] < lo[j - 1]; j--) begin
          int unsigned tl;
          int unsigned th;
          tl = lo[j];
          th = hi[j];
          lo[j] = lo[j - 1];
          hi[j] = hi[j - 1];
          lo[j - 1] = tl;
          hi[j - 1] = th;
        end
      end

      // union, joining overlapping or touching intervals
      for (int i = 0; i < lo.size(); i++) begin
        if (ulo.size() > 0 && lo[i] <= uhi[uhi.size() - 1]) begin
          if (hi[i] > uhi[uhi.size() - 1])
            uhi[uhi.size() - 1] = hi[i];
        end else begin
          ulo.push_back(lo[i]);
          uhi.push_back(hi[i]);
        end
      end

      if (ulo.size() > SACK_INTERVALS)
        truncated++;
      for (int k = 0; k < SACK_INTERVALS; k++) begin
        if (k < ulo.size()) begin
          f.left[k] = ulo[k][23:0];
          f.right[k] = uhi[k][23:0];
        end else begin
          f.left[k] = '0;
          f.right[k] = '0;
        end
      end
    endfunction

    // Merges the blocks and raises high_seq to the highest byte that the
    // receiver says it holds.
    static function void take_blocks(ref flow_t f, input bit [DESC_BITS-1:0] d, input bit [31:0] ack);
      bit [23:0] highest;
      bit        any;
      bit [31:0] reach;
      merge_blocks(f, d, highest, any);
      reach = ack + {8'd0, highest};
      if (any && after32(reach, f.high_seq))
        f.high_seq = reach;
    endfunction

    // Drops what the new cumulative ACK covers and moves the rest down by d.
    static function void rebase(ref flow_t f, input bit [31:0] d);
      bit [SACK_INTERVALS-1:0][23:0] nl;
      bit [SACK_INTERVALS-1:0][23:0] nr;
      int n;

      nl = '0;
      nr = '0;
      n = 0;
      if (d < 32'h0100_0000) begin
        for (int k = 0; k < SACK_INTERVALS; k++) begin
          bit empty;
          empty = f.left[k] == 0 && f.right[k] == 0;
          if (!empty && {8'd0, f.right[k]} > d) begin
            nr[n] = f.right[k] - d[23:0];
            nl[n] = ({8'd0, f.left[k]} < d) ? 24'd0 : f.left[k] - d[23:0];
            n++;
          end
        end
      end
      f.left = nl;
      f.right = nr;
    endfunction

    // DESCRIPTOR PROCESSING
    // Returns 1 with the event record when the descriptor makes an event.
    function bit process(bit [DESC_BITS-1:0] d, output bit [63:0] evt);
      bit [31:0] hash;
      bit        direction;
      bit [31:0] seq;
      bit [31:0] ack;
      bit [15:0] length;
      bit [21:0] timestamp;
      bit [8:0]  flags;
      bit [7:0]  service;
      bit        rst;
      int        part;
      int        set;
      bit [21:0] tag;
      int        way;
      bit        hit;

      hash = d[D_HASH +: 32];
      direction = d[D_DIR];
      seq = d[D_SEQ +: 32];
      ack = d[D_ACK +: 32];
      length = d[D_LEN +: 16];
      timestamp = d[D_TS +: 22];
      flags = d[D_FLAGS +: 9];
      service = d[D_SERVICE +: 8];
      rst = flags[FLAG_RST];
      part = hash[1:0];
      set = hash[9:2];
      tag = hash[31:10];
      evt = '0;

      // lookup
      hit = 0;
      way = 0;
      for (int w = 0; w < 2; w++) begin
        if (flows[part][set][w].state != FLOW_INVALID && flows[part][set][w].tag == tag) begin
          hit = 1;
          way = w;
        end
      end

      // miss
      if (!hit) begin
        flow_t f;
        bit [21:0] t0;
        bit [21:0] t1;
        bit [21:0] age;
        bit        evict;

        if (rst) begin
          path_seen[PATH_MISS_RST]++;
          return 0;
        end

        evict = 0;
        if (flows[part][set][0].state == FLOW_INVALID)
          way = 0;
        else if (flows[part][set][1].state == FLOW_INVALID)
          way = 1;
        else begin
          t0 = flows[part][set][0].last_ack_time;
          t1 = flows[part][set][1].last_ack_time;
          age = t1 - t0;
          way = age[21] ? 1 : 0;
          evict = 1;
          if (age == 0)
            path_seen[PATH_VICTIM_TIE]++;
        end

        f = '0;
        f.tag = tag;
        f.state = FLOW_OPEN;
        f.dupack = 0;
        f.last_ack_time = timestamp;
        f.rto_est = 0;
        if (direction == 0) begin
          f.cum_ack = seq;
          f.high_seq = seq + {16'd0, length};
          f.acked = 0;
        end else begin
          f.cum_ack = ack;
          f.high_seq = ack;
          f.acked = 1;
          take_blocks(f, d, ack);
        end
        flows[part][set][way] = f;
        path_seen[evict ? PATH_CREATE_EVICT : PATH_CREATE]++;
        return 0;
      end

      // hit with RST
      if (rst) begin
        flows[part][set][way].state = FLOW_INVALID;
        path_seen[PATH_HIT_RST]++;
        return 0;
      end

      // hit, acknowledgment
      if (direction == 1) begin
        flow_t f;
        bit [31:0] delta;

        f = flows[part][set][way];
        delta = ack - f.cum_ack;
        if (!f.acked) begin
          // the first acknowledgment of a flow made by data is progress
          path_seen[PATH_FIRST_ACK]++;
          f.acked = 1;
          f.cum_ack = ack;
          f.dupack = 0;
          f.last_ack_time = timestamp;
          if (before32(f.high_seq, ack))
            f.high_seq = ack;
          rebase(f, delta);
          if ((f.state == FLOW_RECOVERY || f.state == FLOW_LOSS) && !after32(f.high_seq, ack))
            f.state = FLOW_OPEN;
        end else if (delta[31]) begin
          path_seen[PATH_OLD_ACK]++;
          return 0;
        end else if (delta == 0) begin
          if (length == 0 && flags[2:0] == 3'b000 && f.high_seq != f.cum_ack) begin
            if (f.dupack != 3)
              f.dupack++;
            path_seen[PATH_DUP_ACK]++;
          end else
            path_seen[PATH_SAME_ACK]++;
        end else begin
          f.cum_ack = ack;
          f.dupack = 0;
          f.last_ack_time = timestamp;
          if (before32(f.high_seq, ack))
            f.high_seq = ack;
          if (delta >= 32'h0100_0000)
            path_seen[PATH_REBASE_ALL]++;
          rebase(f, delta);
          if ((f.state == FLOW_RECOVERY || f.state == FLOW_LOSS) && !after32(f.high_seq, ack))
            f.state = FLOW_OPEN;
          path_seen[PATH_ACK_PROGRESS]++;
        end
        take_blocks(f, d, ack);
        flows[part][set][way] = f;
        return 0;
      end

      // hit, data
      begin
        flow_t f;
        bit [31:0] seg_end;
        bit [31:0] start_offset;
        bit [31:0] end_offset;
        bit [21:0] elapsed;
        bit [15:0] sample;
        bit        covered;
        bit        above;
        bit [1:0]  kind;

        f = flows[part][set][way];
        if (length == 0) begin
          path_seen[PATH_EMPTY_DATA]++;
          return 0;
        end
        seg_end = seq + {16'd0, length};
        if (!before32(seq, f.high_seq)) begin
          f.high_seq = seg_end;
          flows[part][set][way] = f;
          path_seen[PATH_NEW_DATA]++;
          return 0;
        end

        if (!f.acked)
          path_seen[PATH_UNACKED_RETX]++;
        start_offset = seq - f.cum_ack;
        end_offset = seg_end - f.cum_ack;
        elapsed = timestamp - f.last_ack_time;
        covered = 0;
        above = 0;
        for (int k = 0; k < SACK_INTERVALS; k++) begin
          if (f.left[k] != 0 || f.right[k] != 0) begin
            if ({8'd0, f.left[k]} <= start_offset && end_offset <= {8'd0, f.right[k]})
              covered = 1;
            if ({8'd0, f.left[k]} >= end_offset)
              above = 1;
          end
        end

        if ((f.acked && !after32(seg_end, f.cum_ack)) || (!before32(seq, f.cum_ack) && covered)) begin
          kind = CLASS_SPURIOUS;
          if (after32(seg_end, f.cum_ack) || !f.acked)
            path_seen[PATH_SPURIOUS_COVERED]++;
        end else if (f.state == FLOW_LOSS) begin
          kind = CLASS_TIMEOUT;
          path_seen[PATH_TIMEOUT_LOSS]++;
        end else if (f.state == FLOW_RECOVERY || f.dupack == 3 || above
                     || (f.rto_est != 0 && (elapsed / 64) < (f.rto_est / 2))) begin
          kind = CLASS_FAST;
          if (f.state == FLOW_RECOVERY)
            path_seen[PATH_FAST_RECOVERY]++;
          else if (f.dupack == 3)
            path_seen[PATH_FAST_DUPACK]++;
          else if (above)
            path_seen[PATH_FAST_ABOVE]++;
          else
            path_seen[PATH_FAST_RTO]++;
        end else
          kind = CLASS_TIMEOUT;

        evt[1:0] = kind;
        evt[3:2] = f.dupack;
        evt[11:4] = service;
        evt[43:12] = hash;
        evt[63:44] = (elapsed > 22'h0F_FFFF) ? 20'hF_FFFF : elapsed[19:0];
        if (elapsed > 22'h0F_FFFF)
          path_seen[PATH_ELAPSED_SATURATED]++;

        // RTO sample from a timeout outside LOSS
        if (kind == CLASS_TIMEOUT && f.state != FLOW_LOSS) begin
          sample = elapsed / 64;
          if (sample > 16'h7FFF)
            sample = 16'h7FFF;
          if (f.rto_est == 0)
            f.rto_est = sample[14:0];
          else begin
            path_seen[PATH_RTO_UPDATE]++;
            f.rto_est = 15'(int'(f.rto_est) + ((int'(sample) - int'(f.rto_est)) >>> 3));
          end
        end

        if (after32(seg_end, f.high_seq))
          f.high_seq = seg_end;
        if (kind == CLASS_FAST)
          f.state = FLOW_RECOVERY;
        else if (kind == CLASS_TIMEOUT)
          f.state = FLOW_LOSS;
        flows[part][set][way] = f;

        case (kind)
          CLASS_FAST: path_seen[PATH_FAST]++;
          CLASS_TIMEOUT: path_seen[PATH_TIMEOUT]++;
          default: path_seen[PATH_SPURIOUS]++;
        endcase
        counts[kind - 1][service] = counts[kind - 1][service] + 21'd1;
        return 1;
      end
    endfunction

    // A flow as the model holds it, for the generator and for messages
    function bit lookup(bit [31:0] hash, output flow_t f);
      int part;
      int set;

      part = hash[1:0];
      set = hash[9:2];
      f = '0;
      for (int w = 0; w < 2; w++) begin
        if (flows[part][set][w].state != FLOW_INVALID && flows[part][set][w].tag == hash[31:10]) begin
          f = flows[part][set][w];
          return 1;
        end
      end
      return 0;
    endfunction

  endclass

endpackage
