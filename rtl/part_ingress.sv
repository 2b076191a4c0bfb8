// Descriptor FIFO, slot phase, event credits, table clear and macro port control.
module part_ingress
  import carbon_lrc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // DESCRIPTOR LINK
  input  logic                      dl_valid,
  input  logic [PART_DESC_BITS-1:0] dl_data,
  output logic                      dl_credit,

  // CONTROL
  input  logic                      el_credit,
  input  logic                      credit_return,     // descriptor ended without an event
  input  logic                      clear_start,
  input  logic                      stage_busy,        // later stages or event register occupied
  output logic                      busy,

  // ISSUE
  output logic                      issue_valid,
  output part_desc_t                issue_desc,

  // WRITE REQUEST
  input  logic                      write_valid,
  input  logic                      write_way,
  input  logic [7:0]                write_set,
  input  flow_entry_t               write_entry,
  input  scoreboard_t               write_score,

  // MACRO PORTS
  output logic [7:0]                ram_address,
  output logic [1:0]                ram_enable,        // one per way
  output logic                      ram_write,
  output flow_entry_t               ram_entry_data,
  output scoreboard_t               ram_score_data
);

  localparam int DEPTH = DESC_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(EVENT_CREDITS + 1);

  // SLOT PHASE
  logic write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
    end
  end

  // TABLE CLEAR
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
    end else if (clear_start) begin
      clearing <= 1'b1;
    end else if (clearing && clear_address == 8'hff) begin
      clearing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
    end
  end

  // DESCRIPTOR FIFO
  part_desc_t              fifo_entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   fifo_count;
  logic [CREDIT_BITS-1:0]  event_credits;
  part_desc_t              head;
  logic                    issue;

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer == POINTER_BITS'(e)) begin
        head = head | fifo_entry[e];
      end
    end
  end

  assign issue = ~write_slot & ~clearing & (fifo_count != '0) & (event_credits != '0);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (dl_valid && write_pointer == POINTER_BITS'(e)) begin
        fifo_entry[e] <= part_desc_t'(dl_data);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (dl_valid) begin
      write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (issue) begin
      read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + COUNT_BITS'(dl_valid) - COUNT_BITS'(issue);
    end
  end

  // EVENT CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_credits <= CREDIT_BITS'(EVENT_CREDITS);
    end else begin
      event_credits <= event_credits - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_return) + CREDIT_BITS'(el_credit);
    end
  end

  // ISSUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      dl_credit <= 1'b0;
    end else begin
      issue_valid <= issue;
      dl_credit <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_desc <= head;
  end

  assign busy = clearing | (fifo_count != '0) | issue_valid | stage_busy;

  // MACRO PORTS
  // Reads use the read slot and writes the write slot. The clear writes zero
  // to both ways at every address.
  always_comb begin
    if (clearing) begin
      ram_address = clear_address;
      ram_enable = 2'b11;
    end else if (write_slot) begin
      ram_address = write_set;
      ram_enable = write_valid ? (write_way ? 2'b10 : 2'b01) : 2'b00;
    end else begin
      ram_address = head.hash[9:2];
      ram_enable = {2{issue}};
    end
  end

  assign ram_write = clearing | write_slot;
  assign ram_entry_data = clearing ? '0 : write_entry;
  assign ram_score_data = clearing ? '0 : write_score;

endmodule
