// Flow partition with its descriptor FIFO, four-stage table pipeline and six table macros.
module flow_partition
  import carbon_lrc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       dl_valid,
  input  logic [PART_DESC_BITS-1:0]  dl_data,
  output logic                       dl_credit,
  output logic                       el_valid,
  output logic [PART_EVENT_BITS-1:0] el_data,
  input  logic                       el_credit,
  input  logic                       clear_start,
  output logic                       busy,
  input  logic                       scan_en,
  input  logic [1:0]                 scan_in,
  output logic [1:0]                 scan_out
);

  // MACRO PORTS
  logic [7:0]        ram_address;
  logic [1:0]        ram_enable;
  logic              ram_write;
  flow_entry_t       ram_entry_data;
  scoreboard_t       ram_score_data;
  flow_entry_t [1:0] read_entry;
  scoreboard_t [1:0] read_score;

  // ISSUE AND LOOKUP
  logic              issue_valid;
  part_desc_t        issue_desc;
  logic              lookup_valid;
  part_desc_t        lookup_desc;
  logic              lookup_hit;
  logic              lookup_way;
  flow_entry_t [1:0] lookup_entry;
  scoreboard_t       lookup_score;
  logic [1:0]        lookup_bypass_entry;
  logic              lookup_bypass_score;

  // COMPARE AND WRITE
  scoreboard_t       current_score;
  logic [31:0]       ack_distance;
  logic              flow_acked;
  logic              compare_valid;
  logic              forward_valid;
  logic [7:0]        forward_set;
  logic              forward_way;
  logic [21:0]       forward_tag;
  logic              forward_live;
  logic              write_valid;
  logic              write_way;
  logic [7:0]        write_set;
  flow_entry_t       write_entry;
  logic [31:0]       write_cum_ack;
  logic [31:0]       write_high_seq;
  scoreboard_t       write_score;
  logic              event_valid;
  part_event_t       event_data;
  logic              credit_return;
  logic              stage_busy;

  assign stage_busy = lookup_valid | compare_valid | el_valid;

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // UNITS
  part_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .dl_valid       (dl_valid),
    .dl_data        (dl_data),
    .dl_credit      (dl_credit),
    .el_credit      (el_credit),
    .credit_return  (credit_return),
    .clear_start    (clear_start),
    .stage_busy     (stage_busy),
    .busy           (busy),
    .issue_valid    (issue_valid),
    .issue_desc     (issue_desc),
    .write_valid    (write_valid),
    .write_way      (write_way),
    .write_set      (write_set),
    .write_entry    (write_entry),
    .write_score    (write_score),
    .ram_address    (ram_address),
    .ram_enable     (ram_enable),
    .ram_write      (ram_write),
    .ram_entry_data (ram_entry_data),
    .ram_score_data (ram_score_data)
  );

  flow_lookup u_lookup (
    .clk                 (clk),
    .rst_n               (rst_n),
    .issue_valid         (issue_valid),
    .issue_desc          (issue_desc),
    .read_entry          (read_entry),
    .read_score          (read_score),
    .forward_valid       (forward_valid),
    .forward_set         (forward_set),
    .forward_way         (forward_way),
    .forward_tag         (forward_tag),
    .forward_live        (forward_live),
    .lookup_valid        (lookup_valid),
    .lookup_desc         (lookup_desc),
    .lookup_hit          (lookup_hit),
    .lookup_way          (lookup_way),
    .lookup_entry        (lookup_entry),
    .lookup_score        (lookup_score),
    .lookup_bypass_entry (lookup_bypass_entry),
    .lookup_bypass_score (lookup_bypass_score)
  );

  sack_merge u_merge (
    .clk             (clk),
    .lookup_hit      (lookup_hit),
    .lookup_bypass   (lookup_bypass_score),
    .lookup_score    (lookup_score),
    .desc_direction  (lookup_desc.direction),
    .desc_reset      (lookup_desc.flags[FLAG_RST]),
    .desc_ack        (lookup_desc.ack),
    .flow_acked      (flow_acked),
    .desc_sack_count (lookup_desc.sack_count),
    .desc_sack_skip  (lookup_desc.sack_skip),
    .desc_sack       (lookup_desc.sack),
    .current_score   (current_score),
    .ack_distance    (ack_distance),
    .write_cum_ack   (write_cum_ack),
    .write_high_seq  (write_high_seq),
    .write_score     (write_score)
  );

  retx_classify u_classify (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lookup_valid        (lookup_valid),
    .desc_hash           (lookup_desc.hash),
    .desc_direction      (lookup_desc.direction),
    .desc_seq            (lookup_desc.seq),
    .desc_ack            (lookup_desc.ack),
    .desc_length         (lookup_desc.length),
    .desc_timestamp      (lookup_desc.timestamp),
    .desc_flags          (lookup_desc.flags),
    .desc_service        (lookup_desc.service),
    .lookup_hit          (lookup_hit),
    .lookup_way          (lookup_way),
    .lookup_entry        (lookup_entry),
    .lookup_bypass_entry (lookup_bypass_entry),
    .current_score       (current_score),
    .ack_distance        (ack_distance),
    .flow_acked          (flow_acked),
    .compare_valid       (compare_valid),
    .forward_valid       (forward_valid),
    .forward_set         (forward_set),
    .forward_way         (forward_way),
    .forward_tag         (forward_tag),
    .forward_live        (forward_live),
    .write_valid         (write_valid),
    .write_way           (write_way),
    .write_set           (write_set),
    .write_entry         (write_entry),
    .write_cum_ack       (write_cum_ack),
    .write_high_seq      (write_high_seq),
    .event_valid         (event_valid),
    .event_data          (event_data),
    .credit_return       (credit_return)
  );

  part_egress u_egress (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_valid (event_valid),
    .event_data  (event_data),
    .el_valid    (el_valid),
    .el_data     (el_data)
  );

  // TABLE MACROS
  sram_256x64 u_entry0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_entry_data),
    .read_data  (read_entry[0])
  );

  sram_256x64 u_entry1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_entry_data),
    .read_data  (read_entry[1])
  );

  sram_256x128 u_score0_lo (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_score_data[127:0]),
    .read_data  (read_score[0][127:0])
  );

  sram_256x128 u_score0_hi (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_score_data[255:128]),
    .read_data  (read_score[0][255:128])
  );

  sram_256x128 u_score1_lo (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_score_data[127:0]),
    .read_data  (read_score[1][127:0])
  );

  sram_256x128 u_score1_hi (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_score_data[255:128]),
    .read_data  (read_score[1][255:128])
  );

endmodule
