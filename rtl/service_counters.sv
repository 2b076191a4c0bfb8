// Per-service event counters in two single-port macros, updated on alternate cycles.
module service_counters
  import carbon_lrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_valid,
  input  logic [7:0]  event_service,
  input  logic [1:0]  event_kind,
  output logic        hold,
  output logic        clearing,
  input  logic        read_request,
  input  logic [7:0]  read_service,
  input  logic [1:0]  read_field,
  output logic        read_done,
  output logic [20:0] read_count
);

  // CLEAR AFTER RESET
  logic       clearing_q;
  logic [7:0] clear_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clearing_q) begin
      clearing_q <= clear_addr != 8'hFF;
      clear_addr <= clear_addr + 8'd1;
    end
  end

  // EVENT UPDATES
  // An event reads the half chosen by the phase and writes it back in the
  // next cycle, while the next event reads the other half.
  logic       phase;
  logic       pending;
  logic [7:0] pending_service;
  logic [1:0] pending_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      pending <= 1'b0;
      pending_service <= 8'd0;
      pending_kind <= 2'd0;
    end else begin
      phase <= ~phase;
      pending <= event_valid;
      pending_service <= event_service;
      pending_kind <= event_kind;
    end
  end

  // SOFTWARE READ
  // Two cycles of hold let the last merged event finish its write, so that
  // both halves are free for the read.
  typedef enum logic [2:0] {
    R_IDLE,
    R_HOLD1,
    R_HOLD2,
    R_READ,
    R_SUM,
    R_DONE
  } read_state_t;

  read_state_t read_state;
  logic [20:0] sum_q;
  logic [63:0] half_data [2];
  logic [20:0] field [2];

  for (genvar h = 0; h < 2; h++) begin : gen_field
    always_comb begin
      case (read_field)
        2'd1: field[h] = half_data[h][20:0];
        2'd2: field[h] = half_data[h][41:21];
        default: field[h] = half_data[h][62:42];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= R_IDLE;
      sum_q <= 21'd0;
    end else if (!read_request) begin
      read_state <= R_IDLE;
    end else begin
      case (read_state)
        R_IDLE: begin
          if (!clearing_q) begin
            read_state <= R_HOLD1;
          end
        end
        R_HOLD1: read_state <= R_HOLD2;
        R_HOLD2: read_state <= R_READ;
        R_READ: read_state <= R_SUM;
        R_SUM: begin
          sum_q <= field[0] + field[1];
          read_state <= R_DONE;
        end
        default: read_state <= R_IDLE;
      endcase
    end
  end

  assign hold = clearing_q | (read_state == R_HOLD1) | (read_state == R_HOLD2);
  assign clearing = clearing_q;
  assign read_done = read_state == R_DONE;
  assign read_count = sum_q;

  // COUNT UPDATE
  logic [62:0] pending_data;
  logic [63:0] updated;

  assign pending_data = phase ? half_data[0][62:0] : half_data[1][62:0];
  assign updated[20:0] = pending_data[20:0] + {20'd0, pending_kind == CLASS_FAST};
  assign updated[41:21] = pending_data[41:21] + {20'd0, pending_kind == CLASS_TIMEOUT};
  assign updated[62:42] = pending_data[62:42] + {20'd0, pending_kind == CLASS_SPURIOUS};
  assign updated[63] = 1'b0;

  // MACRO PORTS
  logic       read_both;
  logic [1:0] event_read;
  logic [1:0] event_write;
  logic [1:0] ce;
  logic [1:0] we;
  logic [7:0] addr [2];
  logic [63:0] write_data;

  assign read_both = read_state == R_READ;
  assign write_data = clearing_q ? 64'd0 : updated;

  for (genvar h = 0; h < 2; h++) begin : gen_port
    assign event_read[h] = event_valid & (phase == 1'(h));
    assign event_write[h] = pending & (phase != 1'(h));
    assign ce[h] = clearing_q | read_both | event_read[h] | event_write[h];
    assign we[h] = clearing_q | event_write[h];

    always_comb begin
      if (clearing_q) begin
        addr[h] = clear_addr;
      end else if (read_both) begin
        addr[h] = read_service;
      end else if (event_write[h]) begin
        addr[h] = pending_service;
      end else begin
        addr[h] = event_service;
      end
    end
  end

  sram_256x64 u_half0 (
    .clk        (clk),
    .enable     (ce[0]),
    .write      (we[0]),
    .address    (addr[0]),
    .write_data (write_data),
    .read_data  (half_data[0])
  );

  sram_256x64 u_half1 (
    .clk        (clk),
    .enable     (ce[1]),
    .write      (we[1]),
    .address    (addr[1]),
    .write_data (write_data),
    .read_data  (half_data[1])
  );

endmodule
