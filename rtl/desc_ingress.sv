// Descriptor skid register, steering by hash and the broadcast register to the partitions.
module desc_ingress
  import carbon_lrc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      desc_valid,
  output logic                      desc_ready,
  input  logic [DESC_BITS-1:0]      desc_data,
  input  logic                      steer_enable,
  input  logic [PARTITIONS-1:0]     dl_credit,
  output logic [PARTITIONS-1:0]     dl_valid,
  output logic [PART_DESC_BITS-1:0] dl_data,
  output logic [PARTITIONS-1:0]     credits_out,
  output logic [31:0]               discards
);

  localparam int ENTRY_BITS = PART_DESC_BITS + 2;
  localparam logic [2:0] FULL_CREDITS = 3'(DESC_CREDITS);

  // FIELDS KEPT FROM THE DESCRIPTOR
  part_desc_t incoming;
  logic [ENTRY_BITS-1:0] incoming_entry;

  assign incoming.sack_skip = desc_data[D_SACK_SKIP +: 4];
  assign incoming.sack = desc_data[D_SACK +: 4 * $bits(sack_block_t)];
  assign incoming.service = desc_data[D_SERVICE +: 8];
  assign incoming.sack_count = desc_data[D_SACK_COUNT +: 3];
  assign incoming.flags = desc_data[D_FLAGS +: 3];
  assign incoming.timestamp = desc_data[D_TS +: TS_BITS];
  assign incoming.length = desc_data[D_LEN +: 16];
  assign incoming.ack = desc_data[D_ACK +: 32];
  assign incoming.seq = desc_data[D_SEQ +: 32];
  assign incoming.direction = desc_data[D_DIR];
  assign incoming.hash = desc_data[D_HASH + 2 +: 30];
  assign incoming_entry = {incoming, desc_data[D_HASH +: 2]};

  // SKID ENTRIES
  logic                  ready_q;
  logic                  push;
  logic                  pop;
  logic                  write_ptr;
  logic                  read_ptr;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic [1:0]            entry_write;
  logic                  entry0_clk;
  logic                  entry1_clk;
  logic [ENTRY_BITS-1:0] entry0;
  logic [ENTRY_BITS-1:0] entry1;

  // Ready falls with the asynchronous assertion of the synchronized reset.
  assign desc_ready = ready_q & rst_n;
  assign push = desc_valid & desc_ready;
  assign entry_write[0] = push & ~write_ptr;
  assign entry_write[1] = push & write_ptr;

  clock_gate u_entry_gate0 (
    .clk         (clk),
    .enable      (entry_write[0]),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  clock_gate u_entry_gate1 (
    .clk         (clk),
    .enable      (entry_write[1]),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= incoming_entry;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= incoming_entry;
  end

  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= 2'd0;
    end else begin
      ready_q <= count_next != 2'd2;
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      count <= count_next;
    end
  end

  // STEERING
  logic [ENTRY_BITS-1:0] head;
  logic                  head_valid;
  logic [1:0]            head_part;
  logic [PARTITIONS-1:0] credit_left;
  logic                  send;
  logic                  discard;
  logic [PARTITIONS-1:0] take;

  assign head = read_ptr ? entry1 : entry0;
  assign head_valid = count != 2'd0;
  assign head_part = head[1:0];
  assign send = head_valid & steer_enable & credit_left[head_part];
  assign discard = head_valid & ~steer_enable;
  assign pop = send | discard;

  // CREDIT COUNTERS
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_credit
    logic [2:0] credit;

    assign take[p] = send & (head_part == 2'(p));
    assign credit_left[p] = credit != 3'd0;
    assign credits_out[p] = credit != FULL_CREDITS;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= FULL_CREDITS;
      end else begin
        credit <= credit + {2'd0, dl_credit[p]} - {2'd0, take[p]};
      end
    end
  end

  // BROADCAST REGISTER
  logic broadcast_clk;

  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    dl_data <= head[ENTRY_BITS-1:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_valid <= '0;
    end else begin
      dl_valid <= take;
    end
  end

  // DISCARD COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discards <= 32'd0;
    end else if (discard && discards != 32'hFFFF_FFFF) begin
      discards <= discards + 32'd1;
    end
  end

endmodule
