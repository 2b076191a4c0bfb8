// Per-partition event queues merged in round robin, one event a cycle.
module event_merge
  import carbon_lrc_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic [PARTITIONS-1:0]                      el_valid,
  input  logic [PARTITIONS-1:0][PART_EVENT_BITS-1:0] el_data,
  output logic [PARTITIONS-1:0]                      el_credit,
  output logic [PARTITIONS-1:0]                      queue_active,
  input  logic                                       room,
  input  logic                                       hold,
  output logic                                       merge_load,
  output logic                                       merge_valid,
  output logic [$bits(event_t)-1:0]                  merge_data
);

  // QUEUES
  logic [PARTITIONS-1:0]                      waiting;
  logic [PARTITIONS-1:0]                      pop;
  logic [PARTITIONS-1:0][PART_EVENT_BITS-1:0] head;

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_queue
    logic [1:0]                 write_ptr;
    logic [1:0]                 read_ptr;
    logic [2:0]                 count;
    logic [PART_EVENT_BITS-1:0] slot [EVENT_CREDITS];

    for (genvar k = 0; k < EVENT_CREDITS; k++) begin : gen_slot
      logic                       slot_clk;
      logic [PART_EVENT_BITS-1:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (el_valid[p] & (write_ptr == 2'(k))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= el_data[p];
      end

      assign slot[k] = value;
    end

    assign head[p] = slot[read_ptr];
    assign waiting[p] = count != 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= 2'd0;
        read_ptr <= 2'd0;
        count <= 3'd0;
      end else begin
        write_ptr <= write_ptr + {1'b0, el_valid[p]};
        read_ptr <= read_ptr + {1'b0, pop[p]};
        count <= count + {2'd0, el_valid[p]} - {2'd0, pop[p]};
      end
    end
  end

  // ROUND ROBIN
  logic [1:0] last;
  logic [1:0] pick;
  logic       found;

  always_comb begin
    pick = last;
    found = 1'b0;
    for (int i = 1; i <= PARTITIONS; i++) begin
      if (!found && waiting[2'(last + 2'(i))]) begin
        pick = 2'(last + 2'(i));
        found = 1'b1;
      end
    end
  end

  assign merge_load = found & room & ~hold;

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_pop
    assign pop[p] = merge_load & (pick == 2'(p));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd0;
      merge_valid <= 1'b0;
      el_credit <= '0;
    end else begin
      if (merge_load) begin
        last <= pick;
      end
      merge_valid <= merge_load;
      el_credit <= pop;
    end
  end

  assign queue_active = waiting | el_credit;

  // MERGE REGISTER
  part_event_t chosen;
  event_t      merged;
  logic        merge_clk;

  assign chosen = head[pick];
  assign merged.elapsed = chosen.elapsed;
  assign merged.hash = {chosen.hash, pick};
  assign merged.service = chosen.service;
  assign merged.dupack = chosen.dupack;
  assign merged.kind = chosen.kind;

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= merged;
  end

endmodule
