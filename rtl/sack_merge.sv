// Scoreboard bypass, rebase to the new ACK, union of stored intervals with new SACK blocks, and high_seq raise.
module sack_merge
  import carbon_lrc_pkg::*;
(
  input  logic              clk,

  // COMPARE STAGE
  input  logic              lookup_hit,
  input  logic              lookup_bypass,     // hit way was written by the older descriptor
  input  scoreboard_t       lookup_score,      // hit way as read
  input  logic              desc_direction,
  input  logic              desc_reset,        // RST flag
  input  logic [31:0]       desc_ack,
  input  logic              flow_acked,        // hit way has seen an acknowledgment
  input  logic [2:0]        desc_sack_count,
  input  logic [3:0]        desc_sack_skip,
  input  sack_block_t [3:0] desc_sack,
  output scoreboard_t       current_score,     // hit way after the bypass
  output logic [31:0]       ack_distance,      // ack - cum_ack

  // WRITE STAGE
  input  logic [31:0]       write_cum_ack,
  input  logic [31:0]       write_high_seq,
  output scoreboard_t       write_score
);

  localparam int STORED = SACK_INTERVALS;
  localparam int ITEMS = SACK_INTERVALS + 4;
  localparam int RANK_BITS = $clog2(ITEMS);

  scoreboard_t writeback_score;

  // BYPASS
  assign current_score = lookup_bypass ? writeback_score : lookup_score;
  assign ack_distance = desc_ack - current_score.cum_ack;

  // MERGE CONTROL
  logic old_ack;
  logic rebase;
  logic take_blocks;
  logic drop_stored;

  // A flow without an acknowledgment stores no intervals, so its first
  // acknowledgment takes its blocks at any distance and needs no rebase.
  assign old_ack = ack_distance[31];
  assign rebase = lookup_hit & desc_direction & ~desc_reset & ~old_ack;
  assign take_blocks = desc_direction & ~desc_reset & (~lookup_hit | ~old_ack | ~flow_acked);
  assign drop_stored = ~lookup_hit | (rebase & (|ack_distance[30:24]));

  // REBASE
  // A stored edge E moves to E - d, where d = (ack - cum_ack) mod 2^24. Each
  // edge is summed as E + cum_ack - ack in one carry chain and the wrap of d
  // is added to the other side of every compare, so the compares do not wait
  // for d.
  logic                   distance_wraps;
  logic signed [26:0]     wrap_offset;
  logic signed [26:0]     left_base [STORED];
  logic signed [26:0]     right_base [STORED];

  assign distance_wraps = desc_ack[23:0] < current_score.cum_ack[23:0];
  assign wrap_offset = signed'({2'b0, distance_wraps, 24'b0});

  for (genvar s = 0; s < STORED; s++) begin : g_base
    assign left_base[s] = signed'({3'b0, current_score.interval[s].left})
                        + signed'({3'b0, current_score.cum_ack[23:0]})
                        - signed'({3'b0, desc_ack[23:0]});
    assign right_base[s] = signed'({3'b0, current_score.interval[s].right})
                         + signed'({3'b0, current_score.cum_ack[23:0]})
                         - signed'({3'b0, desc_ack[23:0]});
  end

  // MERGE ITEMS
  // Stored intervals come first, then the four new blocks. Both sides are
  // offsets from the new cumulative ACK.
  logic [23:0]      item_left [ITEMS];
  logic [23:0]      item_right [ITEMS];
  logic [ITEMS-1:0] item_valid;

  for (genvar s = 0; s < STORED; s++) begin : g_stored
    logic [23:0] left;
    logic [23:0] right;
    logic        left_passed;

    assign left = current_score.interval[s].left;
    assign right = current_score.interval[s].right;
    assign left_passed = left_base[s] < wrap_offset;
    assign item_left[s] = !rebase ? left : (left_passed ? '0 : left_base[s][23:0]);
    assign item_right[s] = rebase ? right_base[s][23:0] : right;
    assign item_valid[s] = ~drop_stored & (rebase ? (right_base[s] > wrap_offset) : (right != '0));
  end

  logic [3:0] block_usable;

  for (genvar b = 0; b < 4; b++) begin : g_block
    assign block_usable[b] = (3'(b) < desc_sack_count)
                           & ~desc_sack_skip[b]
                           & (desc_sack[b].left < desc_sack[b].right);
    assign item_left[STORED+b] = desc_sack[b].left;
    assign item_right[STORED+b] = desc_sack[b].right;
    assign item_valid[STORED+b] = take_blocks & block_usable[b];
  end

  // HIGHEST BLOCK EDGE
  // The candidate ack + r uses descriptor fields only. Each block's sum is
  // formed beside the edge compares that pick the highest, and the write
  // stage compares the pick with high_seq, so it stays off the bypass path.
  // Blocks that tie for the highest edge are all picked, with equal sums.
  logic [31:0] block_sum [4];
  logic [3:0]  block_highest;
  logic [31:0] highest_sum;
  logic [31:0] raise_candidate;

  for (genvar b = 0; b < 4; b++) begin : g_sum
    assign block_sum[b] = desc_ack + 32'(desc_sack[b].right);
  end

  always_comb begin
    highest_sum = '0;
    for (int b = 0; b < 4; b++) begin
      block_highest[b] = block_usable[b];
      for (int c = 0; c < 4; c++) begin
        if (c != b && block_usable[c] && desc_sack[b].right < desc_sack[c].right) begin
          block_highest[b] = 1'b0;
        end
      end
      if (block_highest[b]) begin
        highest_sum = highest_sum | block_sum[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    raise_candidate <= highest_sum;
  end

  // EDGE COMPARES
  // left_below[i][j] is left i < left j, left_reaches[i][j] is left i <= right j
  // and right_below[i][j] is right i < right j. Valid stored intervals are
  // sorted and apart, so their relations to each other are constants.
  logic [23:0]      merge_left [ITEMS];
  logic [23:0]      merge_right [ITEMS];
  logic [ITEMS-1:0] merge_valid;
  logic [ITEMS-1:0] left_below [ITEMS];
  logic [ITEMS-1:0] left_reaches [ITEMS];
  logic [ITEMS-1:0] right_below [ITEMS];

  always_ff @(posedge clk) begin
    merge_left <= item_left;
    merge_right <= item_right;
    merge_valid <= item_valid;
  end

  // STORED AGAINST NEW
  // These compares take the rebased edges even when no rebase is asked for.
  // They only matter where new blocks meet valid stored intervals, which is
  // an ACK of a known flow that is not old, and that is always rebased.
  logic [STORED-1:0][3:0] stored_under;              // stored left < block left
  logic [STORED-1:0][3:0] block_under;               // block left < stored left
  logic [STORED-1:0][3:0] stored_reaches;            // stored left <= block right
  logic [STORED-1:0][3:0] block_reaches;             // block left <= stored right
  logic [STORED-1:0][3:0] stored_right_under;        // stored right < block right
  logic [STORED-1:0][3:0] block_right_under;         // block right < stored right

  for (genvar s = 0; s < STORED; s++) begin : g_stored_compare
    for (genvar b = 0; b < 4; b++) begin : g_block
      logic signed [26:0] block_left;
      logic signed [26:0] block_right;

      assign block_left = wrap_offset + signed'({3'b0, desc_sack[b].left});
      assign block_right = wrap_offset + signed'({3'b0, desc_sack[b].right});

      always_ff @(posedge clk) begin
        stored_under[s][b] <= (left_base[s] < block_left) & (desc_sack[b].left != '0);
        block_under[s][b] <= block_left < left_base[s];
        stored_reaches[s][b] <= left_base[s] <= block_right;
        block_reaches[s][b] <= block_left <= right_base[s];
        stored_right_under[s][b] <= right_base[s] < block_right;
        block_right_under[s][b] <= block_right < right_base[s];
      end
    end
  end

  for (genvar i = 0; i < ITEMS; i++) begin : g_row
    for (genvar j = 0; j < ITEMS; j++) begin : g_column
      if (i == j) begin : g_self
        assign left_below[i][j] = 1'b0;
        assign left_reaches[i][j] = 1'b1;
        assign right_below[i][j] = 1'b0;
      end else if (i < STORED && j < STORED) begin : g_sorted
        assign left_below[i][j] = (i < j);
        assign left_reaches[i][j] = (i < j);
        assign right_below[i][j] = (i < j);
      end else if (i < STORED) begin : g_stored_block
        assign left_below[i][j] = stored_under[i][j-STORED];
        assign left_reaches[i][j] = stored_reaches[i][j-STORED];
        assign right_below[i][j] = stored_right_under[i][j-STORED];
      end else if (j < STORED) begin : g_block_stored
        assign left_below[i][j] = block_under[j][i-STORED];
        assign left_reaches[i][j] = block_reaches[j][i-STORED];
        assign right_below[i][j] = block_right_under[j][i-STORED];
      end else begin : g_blocks
        logic left_below_q;
        logic left_reaches_q;
        logic right_below_q;

        always_ff @(posedge clk) begin
          left_below_q <= item_left[i] < item_left[j];
          left_reaches_q <= item_left[i] <= item_right[j];
          right_below_q <= item_right[i] < item_right[j];
        end

        assign left_below[i][j] = left_below_q;
        assign left_reaches[i][j] = left_reaches_q;
        assign right_below[i][j] = right_below_q;
      end
    end
  end

  // UNION EDGES
  // A left edge starts a merged interval unless another interval covers it,
  // and a right edge ends one unless another interval reaches past it. Equal
  // edges go to the lower item.
  logic [ITEMS-1:0] item_start;
  logic [ITEMS-1:0] item_end;

  always_comb begin
    for (int i = 0; i < ITEMS; i++) begin
      logic covered;
      logic extended;

      covered = 1'b0;
      extended = 1'b0;
      for (int j = 0; j < ITEMS; j++) begin
        if (j < i) begin
          covered = covered | (merge_valid[j] & ~left_below[i][j] & left_reaches[i][j]);
          extended = extended | (merge_valid[j] & left_reaches[j][i] & ~right_below[j][i]);
        end else if (j > i) begin
          covered = covered | (merge_valid[j] & left_below[j][i] & left_reaches[i][j]);
          extended = extended | (merge_valid[j] & left_reaches[j][i] & right_below[i][j]);
        end
      end
      item_start[i] = merge_valid[i] & ~covered;
      item_end[i] = merge_valid[i] & ~extended;
    end
  end

  // RANK
  logic [RANK_BITS-1:0] start_rank [ITEMS];
  logic [RANK_BITS-1:0] end_rank [ITEMS];

  always_comb begin
    for (int i = 0; i < ITEMS; i++) begin
      start_rank[i] = '0;
      end_rank[i] = '0;
      for (int j = 0; j < ITEMS; j++) begin
        if (j != i) begin
          start_rank[i] = start_rank[i] + RANK_BITS'(item_start[j] & left_below[j][i]);
          end_rank[i] = end_rank[i] + RANK_BITS'(item_end[j] & right_below[j][i]);
        end
      end
    end
  end

  // SELECT
  interval_t [STORED-1:0] merged;

  always_comb begin
    merged = '0;
    for (int k = 0; k < STORED; k++) begin
      for (int i = 0; i < ITEMS; i++) begin
        if (item_start[i] && start_rank[i] == RANK_BITS'(k)) begin
          merged[k].left = merged[k].left | merge_left[i];
        end
        if (item_end[i] && end_rank[i] == RANK_BITS'(k)) begin
          merged[k].right = merged[k].right | merge_right[i];
        end
      end
    end
  end

  // HIGH SEQ RAISE
  logic raise;

  assign raise = (|merge_valid[STORED +: 4]) & ((write_high_seq - raise_candidate) >= 32'h8000_0000);

  // WRITE DATA
  always_comb begin
    write_score = '0;
    write_score.cum_ack = write_cum_ack;
    write_score.high_seq = raise ? raise_candidate : write_high_seq;
    for (int k = 0; k < STORED; k++) begin
      write_score.interval[k] = merged[k];
    end
  end

  always_ff @(posedge clk) begin
    writeback_score <= write_score;
  end

endmodule
