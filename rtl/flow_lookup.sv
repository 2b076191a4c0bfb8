// Tag compare of both ways and hit-way select in the macro read cycle.
module flow_lookup
  import carbon_lrc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // LOOKUP STAGE
  input  logic              issue_valid,
  input  part_desc_t        issue_desc,
  input  flow_entry_t [1:0] read_entry,
  input  scoreboard_t [1:0] read_score,
  input  logic              forward_valid,     // older descriptor writes in its write stage
  input  logic [7:0]        forward_set,
  input  logic              forward_way,
  input  logic [21:0]       forward_tag,
  input  logic              forward_live,      // written way stays valid

  // COMPARE STAGE
  output logic              lookup_valid,
  output part_desc_t        lookup_desc,
  output logic              lookup_hit,
  output logic              lookup_way,
  output flow_entry_t [1:0] lookup_entry,
  output scoreboard_t       lookup_score,
  output logic [1:0]        lookup_bypass_entry,
  output logic              lookup_bypass_score
);

  // TAG COMPARE
  // The macro still holds the old word of the way that the older descriptor
  // is writing, so that way is judged by the forwarded tag and valid bit.
  logic [21:0] tag;
  logic [7:0]  set;
  logic        forward_hit;
  logic [1:0]  forward_match;
  logic [1:0]  hit;

  assign tag = issue_desc.hash[31:10];
  assign set = issue_desc.hash[9:2];
  assign forward_hit = forward_live & (forward_tag == tag);

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic read_hit;

    assign read_hit = (read_entry[w].state != FLOW_INVALID) & (read_entry[w].tag == tag);
    assign forward_match[w] = forward_valid & (forward_set == set) & (forward_way == 1'(w));
    assign hit[w] = forward_match[w] ? forward_hit : read_hit;
  end

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_desc <= issue_desc;
    lookup_hit <= |hit;
    lookup_way <= hit[1];
    lookup_entry <= read_entry;
    lookup_score <= hit[1] ? read_score[1] : read_score[0];
    lookup_bypass_entry <= forward_match;
    lookup_bypass_score <= |(hit & forward_match);
  end

endmodule
