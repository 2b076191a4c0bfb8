package lrc_traffic;

  import carbon_lrc_pkg::*;

  // RANDOM NUMBERS
  // The bench draws from its own generator, so that a run gives the same
  // stimulus in every simulator and from every start state.
  bit [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed(int unsigned value);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {value, ~value};
    if (rng_state == 0)
      rng_state = 64'd1;
    repeat (8)
      void'(random32());
  endfunction

  function automatic bit [31:0] random32();
    bit [63:0] x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state = x;
    return x[63:32] ^ x[31:0];
  endfunction

  function automatic int unsigned below(int unsigned n);
    if (n == 0)
      return 0;
    return random32() % n;
  endfunction

  function automatic bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  // DESCRIPTOR FIELDS
  typedef struct {
    bit [31:0] hash;
    bit        direction;
    bit [31:0] seq;
    bit [31:0] ack;
    bit [15:0] length;
    bit [31:0] timestamp;
    bit [8:0]  flags;
    bit [2:0]  sack_count;
    bit [7:0]  service;
    bit [3:0][23:0] left;
    bit [3:0][23:0] right;
    bit [3:0]  skip;
  } fields_t;

  function automatic bit [DESC_BITS-1:0] pack(fields_t f);
    bit [DESC_BITS-1:0] d;
    d = '0;
    d[D_HASH +: 32] = f.hash;
    d[D_DIR] = f.direction;
    d[D_SEQ +: 32] = f.seq;
    d[D_ACK +: 32] = f.ack;
    d[D_LEN +: 16] = f.length;
    d[D_TS +: 32] = f.timestamp;
    d[D_FLAGS +: 9] = f.flags;
    d[D_SACK_COUNT +: 3] = f.sack_count;
    d[D_SERVICE +: 8] = f.service;
    for (int i = 0; i < 4; i++) begin
      d[D_SACK + 48 * i +: 24] = f.left[i];
      d[D_SACK + 48 * i + 24 +: 24] = f.right[i];
    end
    d[D_SACK_SKIP +: 4] = f.skip;
    return d;
  endfunction

  parameter bit [8:0] TCP_ACK = 9'h010;
  parameter bit [8:0] TCP_PSH = 9'h008;

  typedef enum int {
    ACT_DATA,          // next new segment
    ACT_ACK,           // cumulative ACK progress with SACK
    ACT_DUPACK,        // same ACK, new SACK information
    ACT_RETX_HEAD,     // retransmit the first unacknowledged segment
    ACT_RETX_ACKED,    // retransmit what was already acknowledged
    ACT_RETX_SACKED,   // retransmit a selectively acknowledged range
    ACT_RETX_MIDDLE,   // retransmit from inside the window
    ACT_RST,           // reset the connection
    ACT_OLD_ACK,       // ACK below the cumulative ACK
    ACT_JUMP_ACK,      // ACK 2^24 or more ahead
    ACT_EMPTY_DATA,    // data descriptor without payload
    ACT_FLAGGED_ACK,   // same ACK with a flag or payload
    ACT_RANDOM,        // any field values
    ACT_FAST_EPISODE,  // duplicate ACKs, then the lost segment again
    ACT_ACK_ALL,       // everything sent is acknowledged
    ACT_FAR_SACK,      // a range received 8 MB or more above the ACK
    ACT_COUNT
  } action_t;

  // ONE FLOW
  // Keeps the sender's and receiver's view of one data direction and makes
  // descriptors for it. The reference model alone decides what they do.
  class flow_source;

    bit [31:0] hash;
    bit [7:0]  service;
    bit [31:0] una;                      // receiver's cumulative ACK
    bit [31:0] nxt;                      // next new sequence number
    bit [31:0] held_lo [$];              // ranges received above una
    bit [31:0] held_hi [$];
    bit        four_blocks;              // every descriptor carries four blocks
    int        jumble;                   // percent of odd field values
    action_t   script [$];               // steps of an episode under way
    flow_source peer;                    // the other direction of the connection

    function new(bit [31:0] flow_hash, bit [7:0] flow_service);
      hash = flow_hash;
      service = flow_service;
      four_blocks = 0;
      jumble = 0;
      peer = null;
      restart();
    endfunction

    function void restart();
      // some connections start just below the 32-bit wrap
      if (chance(20))
        una = 32'hFFFF_FFFF - below(20000);
      else
        una = random32();
      nxt = una;
      held_lo.delete();
      held_hi.delete();
      script.delete();
    endfunction

    static function bit [15:0] segment_length();
      int unsigned r;
      r = below(100);
      if (r < 70)
        return 16'd1448;
      if (r < 80)
        return 16'd536;
      if (r < 85)
        return 16'd9000;
      return 16'(1 + below(1460));
    endfunction

    function fields_t blank(bit [31:0] now);
      fields_t f;
      f.hash = hash;
      f.direction = 0;
      f.seq = nxt;
      f.ack = una;
      f.length = 0;
      f.timestamp = now;
      f.flags = TCP_ACK;
      f.sack_count = 0;
      f.service = service;
      for (int i = 0; i < 4; i++) begin
        f.left[i] = random32();
        f.right[i] = random32();
      end
      f.skip = 4'(random32());
      return f;
    endfunction

    // Records a range as received, joining it with what is held.
    function void receive(bit [31:0] lo, bit [31:0] hi);
      int i;
      if (hi - una > nxt - una)
        hi = nxt;
      if (!(lo - una < hi - una))
        return;
      i = 0;
      while (i < held_lo.size()) begin
        if (!(hi - una < held_lo[i] - una) && !(held_hi[i] - una < lo - una)) begin
          if (held_lo[i] - una < lo - una)
            lo = held_lo[i];
          if (held_hi[i] - una > hi - una)
            hi = held_hi[i];
          held_lo.delete(i);
          held_hi.delete(i);
        end else
          i++;
      end
      held_lo.push_back(lo);
      held_hi.push_back(hi);
      if (held_lo.size() > 6) begin
        held_lo.delete(0);
        held_hi.delete(0);
      end
    endfunction

    function void advance(bit [31:0] ack);
      int i;
      // a receiver acknowledges a held range that the ACK reaches
      if (jumble == 0 || !chance(jumble)) begin
        for (int k = 0; k < held_lo.size(); k++)
          if (held_lo[k] - una <= ack - una && held_hi[k] - una > ack - una)
            ack = held_hi[k];
      end
      i = 0;
      while (i < held_lo.size()) begin
        if (held_hi[i] - una <= ack - una) begin
          held_lo.delete(i);
          held_hi.delete(i);
        end else begin
          if (held_lo[i] - una < ack - una)
            held_lo[i] = ack;
          i++;
        end
      end
      una = ack;
    endfunction

    // Fills the SACK blocks from the held ranges in a shuffled order, with
    // D-SACK and far blocks marked to skip.
    function void fill_blocks(ref fields_t f);
      int n;
      int order [$];
      int pick;

      for (int i = 0; i < held_lo.size(); i++)
        order.push_back(i);
      for (int i = order.size() - 1; i > 0; i--) begin
        int j;
        int t;
        j = below(i + 1);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end

      f.skip = 0;
      n = 0;
      while (n < 4 && order.size() > 0) begin
        bit [31:0] lo;
        bit [31:0] hi;
        pick = order.pop_front();
        lo = held_lo[pick] - f.ack;
        hi = held_hi[pick] - f.ack;
        f.left[n] = lo[23:0];
        f.right[n] = hi[23:0];
        f.skip[n] = hi > 32'h00FF_FFFF;
        n++;
      end

      // a D-SACK now and then
      if (n < 4 && chance(15)) begin
        bit [31:0] lo;
        lo = 32'd0 - 32'(segment_length());
        f.left[n] = lo[23:0];
        f.right[n] = 24'd0;
        f.skip[n] = 1;
        n++;
      end

      // Padding on an acknowledgment is data received inside the window, or
      // else a marked D-SACK block, since a receiver holds only what was
      // sent. On a data descriptor the blocks are not read.
      if (four_blocks) begin
        while (n < 4) begin
          bit [31:0] span;
          bit [31:0] lo;
          bit [15:0] size;
          span = nxt - f.ack;
          size = segment_length();
          f.skip[n] = 0;
          if (!f.direction) begin
            lo = below(60000);
          end else if (span > 32'd3000 + size && span < 32'h00FF_0000) begin
            lo = 3000 + below(span - 3000 - size + 1);
            receive(f.ack + lo, f.ack + lo + size);
          end else begin
            lo = 32'd0 - 32'(size) - below(20000);
            f.skip[n] = 1;
          end
          f.left[n] = lo[23:0];
          f.right[n] = lo[23:0] + 24'(size);
          n++;
        end
      end
      f.sack_count = 3'(n);

      // edges a few bytes off the held ranges
      if (jumble > 0 && chance(jumble)) begin
        for (int i = 0; i < n; i++) begin
          if (!f.skip[i] && chance(50)) begin
            f.left[i] = f.left[i] + 24'(below(15)) - 24'd7;
            f.right[i] = f.right[i] + 24'(below(15)) - 24'd7;
          end
        end
      end

      // a block that repeats the one before it, a few bytes off
      if (jumble > 0 && chance(jumble)) begin
        for (int i = 1; i < n; i++) begin
          if (!f.skip[i - 1] && chance(40)) begin
            f.left[i] = f.left[i - 1] + 24'(below(9)) - 24'd4;
            f.right[i] = f.right[i - 1] + 24'(below(9)) - 24'd4;
            f.skip[i] = 0;
          end
        end
      end

      // a count above 4, or blocks beyond the count that must be ignored
      if (jumble > 0 && chance(jumble)) begin
        if (chance(50))
          f.sack_count = 3'(5 + below(3));
        else if (n > 0)
          f.sack_count = 3'(below(n));
      end
    endfunction

    function bit [DESC_BITS-1:0] make(action_t action, bit [31:0] now);
      fields_t f;
      bit [31:0] window;

      f = blank(now);
      window = nxt - una;

      // an episode under way takes precedence
      if (script.size() > 0)
        action = script.pop_front();
      if (action == ACT_FAST_EPISODE) begin
        script = '{ACT_DUPACK, ACT_DUPACK, ACT_RETX_HEAD, ACT_ACK_ALL};
        if (chance(30))
          script.push_front(ACT_DATA);
        action = ACT_DUPACK;
      end

      // acknowledgments and retransmissions need something outstanding
      if (window == 0 && (action == ACT_ACK || action == ACT_DUPACK || action == ACT_RETX_HEAD
                          || action == ACT_RETX_MIDDLE || action == ACT_RETX_SACKED
                          || action == ACT_ACK_ALL))
        action = ACT_DATA;
      if (action == ACT_RETX_SACKED && held_lo.size() == 0)
        action = ACT_RETX_HEAD;

      case (action)
        ACT_DATA: begin
          f.seq = nxt;
          f.length = segment_length();
          f.flags = TCP_ACK | TCP_PSH;
          nxt = nxt + f.length;
          if (four_blocks)
            fill_blocks(f);
        end

        ACT_ACK: begin
          bit [31:0] ack;
          ack = una + 1 + below(window);
          if (chance(50) && held_lo.size() > 0)
            ack = held_lo[below(held_lo.size())];
          if (ack - una > window || ack == una)
            ack = nxt;
          advance(ack);
          if (nxt - una > 32'd2000 && chance(40)) begin
            bit [31:0] lo;
            lo = una + 1 + below(nxt - una - 1);
            receive(lo, lo + segment_length());
          end
          f.direction = 1;
          f.ack = una;
          fill_blocks(f);
        end

        ACT_ACK_ALL: begin
          advance(nxt);
          f.direction = 1;
          f.ack = una;
          fill_blocks(f);
        end

        ACT_FAR_SACK: begin
          bit [31:0] lo;
          lo = una + 32'h0080_0000 + below(32'h0070_0000);
          if (lo + 32'd20000 - una > nxt - una)
            nxt = lo + 32'd20000;
          receive(lo, lo + segment_length());
          f.direction = 1;
          f.ack = una;
          fill_blocks(f);
        end

        ACT_DUPACK: begin
          bit [31:0] lo;
          lo = una + 1 + below(window);
          receive(lo, lo + segment_length());
          f.direction = 1;
          f.ack = una;
          fill_blocks(f);
        end

        ACT_RETX_HEAD: begin
          f.seq = una;
          f.length = segment_length();
          if (f.length > window)
            f.length = 16'(window);
          f.flags = TCP_ACK;
          if (four_blocks)
            fill_blocks(f);
        end

        ACT_RETX_ACKED: begin
          f.length = segment_length();
          f.seq = una - f.length - 32'(below(3) * 1448);
          f.flags = TCP_ACK;
          if (four_blocks)
            fill_blocks(f);
        end

        ACT_RETX_SACKED: begin
          int i;
          bit [31:0] span;
          i = below(held_lo.size());
          span = held_hi[i] - held_lo[i];
          f.seq = held_lo[i] + below(span);
          f.length = 16'(1 + below(held_hi[i] - f.seq));
          if (f.length == 0)
            f.length = 16'd1;
          f.flags = TCP_ACK;
          if (four_blocks)
            fill_blocks(f);
        end

        ACT_RETX_MIDDLE: begin
          f.seq = una + below(window);
          f.length = segment_length();
          f.flags = TCP_ACK;
          if (four_blocks)
            fill_blocks(f);
        end

        ACT_RST: begin
          f.direction = chance(50);
          f.flags = 9'h004 | (chance(50) ? TCP_ACK : 9'h000);
          f.length = chance(80) ? 16'd0 : segment_length();
          restart();
        end

        ACT_OLD_ACK: begin
          f.direction = 1;
          f.ack = una - 1 - below(32'h0100_0000);
          if (chance(30))
            f.ack = una + 32'h8000_0000 + below(32'h1000);
          fill_blocks(f);
        end

        ACT_JUMP_ACK: begin
          bit [31:0] ack;
          ack = una + 32'h0100_0000 + below(32'h0100_0000);
          if (chance(30))
            ack = una + 32'h00FF_FFFF + below(3);
          if (chance(20))
            ack = una + 32'h7FFF_FFFF;
          if (ack - una > window)
            nxt = ack;
          advance(ack);
          f.direction = 1;
          f.ack = una;
          fill_blocks(f);
        end

        ACT_EMPTY_DATA: begin
          f.seq = chance(50) ? nxt : una;
          f.length = 0;
          f.flags = TCP_ACK | (chance(30) ? 9'h001 : 9'h000);
        end

        ACT_FLAGGED_ACK: begin
          f.direction = 1;
          f.ack = una;
          case (below(4))
            0: f.flags = TCP_ACK | 9'h001;
            1: f.flags = TCP_ACK | 9'h002;
            2: f.length = segment_length();
            default: f.flags = TCP_ACK | 9'h1E8;
          endcase
          fill_blocks(f);
        end

        default: begin
          f.direction = chance(50);
          f.seq = chance(50) ? una + below(window + 5000) - 2000 : random32();
          f.ack = chance(50) ? una + below(window + 5000) - 2000 : random32();
          f.length = chance(50) ? segment_length() : 16'(random32());
          f.flags = 9'(random32()) & ~9'h004;
          f.sack_count = 3'(random32());
          for (int i = 0; i < 4; i++) begin
            f.left[i] = chance(50) ? 24'(below(window + 3000)) : 24'(random32());
            f.right[i] = chance(50) ? f.left[i] + 24'(below(4000)) : 24'(random32());
          end
        end
      endcase
      return pack(f);
    endfunction

  endclass

endpackage
