// Event buffer in the register file, read into the evt_ output register.
module event_fifo
  import carbon_lrc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      reserve,
  input  logic                      write_valid,
  input  logic [$bits(event_t)-1:0] write_data,
  output logic                      room,
  output logic                      evt_valid,
  input  logic                      evt_ready,
  output logic [$bits(event_t)-1:0] evt_data
);

  // OCCUPANCY
  // A slot is taken when the merge loads its register, one cycle before
  // the write, and given back when its read is issued.
  logic [6:0] used;
  logic       read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 7'd0;
    end else begin
      case ({reserve, read_issue})
        2'b10: used <= used + 7'd1;
        2'b01: used <= used - 7'd1;
        default: used <= used;
      endcase
    end
  end

  assign room = used != 7'(EVENT_BUFFER_DEPTH);

  // POINTERS
  logic [6:0] write_ptr;
  logic [6:0] read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 7'd0;
      read_ptr <= 7'd0;
    end else begin
      write_ptr <= write_ptr + {6'd0, write_valid};
      read_ptr <= read_ptr + {6'd0, read_issue};
    end
  end

  // READ PIPELINE
  // The macro's read register holds its word until the output register
  // takes it, so it serves as the middle stage.
  logic                      read_valid;
  logic                      out_valid;
  logic                      out_take;
  logic [$bits(event_t)-1:0] read_data;

  assign out_take = read_valid & (~out_valid | evt_ready);
  assign read_issue = (write_ptr != read_ptr) & (~read_valid | out_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_valid <= read_issue | (read_valid & ~out_take);
      out_valid <= out_take | (out_valid & ~evt_ready);
    end
  end

  regfile_64x64 u_buffer (
    .clk       (clk),
    .wen_in    (write_valid),
    .waddr_in  (write_ptr[5:0]),
    .wdata_in  (write_data),
    .ren_in    (read_issue),
    .raddr_in  (read_ptr[5:0]),
    .rdata_out (read_data)
  );

  // OUTPUT REGISTER
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_take),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    evt_data <= read_data;
  end

  // Valid falls with the asynchronous assertion of the synchronized reset.
  assign evt_valid = out_valid & rst_n;

endmodule
