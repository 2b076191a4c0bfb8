// APB register port on pclk, with a four-phase request and acknowledge handshake to clk.
module apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n,
  output logic        cmd_up,
  output logic        cmd_down,
  input  logic [6:0]  status,
  input  logic [31:0] discards,
  output logic        count_request,
  output logic [7:0]  count_service,
  output logic [1:0]  count_field,
  input  logic        count_done,
  input  logic [20:0] count_value
);

  localparam logic [31:0] ID_VALUE = 32'h4C52_4301;

  // HANDSHAKE SIGNALS
  logic        request_q;                // pclk
  logic        ack_q;                    // clk
  logic [9:0]  held_addr;                // pclk, word address
  logic        held_write;
  logic [1:0]  held_cmd;
  logic [31:0] response_q;               // clk

  // PCLK SIDE: SYNCHRONIZERS
  // Both reset to 1, so a new request waits for a low acknowledge and the clk
  // domain counts as running until its reset has been seen.
  logic ack_seen;
  logic core_running;
  logic core_in_reset;

  sync_2ff u_ack_sync (
    .clk         (pclk),
    .rst_n       (apb_rst_n),
    .reset_value (1'b1),
    .d           (ack_q),
    .q           (ack_seen)
  );

  sync_2ff u_core_reset_sync (
    .clk         (pclk),
    .rst_n       (apb_rst_n),
    .reset_value (1'b1),
    .d           (rst_n),
    .q           (core_running)
  );

  assign core_in_reset = ~core_running;

  // PCLK SIDE: DECODE
  logic addr_small;
  logic addr_known;
  logic is_id;
  logic is_cmd;
  logic access_error;
  logic id_read;
  logic answer_error;

  assign addr_small = apb_paddr[11:10] == 2'b00;
  assign addr_known = (apb_paddr[1:0] == 2'b00) & (~addr_small | (apb_paddr[9:4] == 6'd0));
  assign is_id = addr_small & (apb_paddr[3:2] == 2'd0);
  assign is_cmd = addr_small & (apb_paddr[3:2] == 2'd1);
  assign access_error = ~addr_known | (apb_pwrite & ~is_cmd) | (apb_pwrite & is_cmd & (apb_pwdata[1:0] == 2'b11));
  assign id_read = is_id & ~access_error;
  assign answer_error = access_error | (~id_read & core_in_reset);

  // PCLK SIDE: TRANSFER
  typedef enum logic [1:0] {
    P_IDLE,
    P_WAIT,
    P_REQUEST,
    P_RESPOND
  } pclk_state_t;

  pclk_state_t pclk_state;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // An access starts on psel alone, so that one begun while the port was
  // still leaving reset is answered rather than missed.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      pclk_state <= P_IDLE;
      request_q <= 1'b0;
      held_addr <= 10'd0;
      held_write <= 1'b0;
      held_cmd <= 2'd0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
    end else begin
      case (pclk_state)
        P_IDLE: begin
          if (apb_psel) begin
            held_addr <= apb_paddr[11:2];
            held_write <= apb_pwrite;
            held_cmd <= apb_pwdata[1:0];
            if (id_read || answer_error) begin
              pready_q <= 1'b1;
              pslverr_q <= answer_error;
              prdata_q <= id_read ? ID_VALUE : 32'd0;
              pclk_state <= P_RESPOND;
            end else if (!ack_seen) begin
              request_q <= 1'b1;
              pclk_state <= P_REQUEST;
            end else begin
              pclk_state <= P_WAIT;
            end
          end
        end
        P_WAIT: begin
          if (core_in_reset) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            pclk_state <= P_RESPOND;
          end else if (!ack_seen) begin
            request_q <= 1'b1;
            pclk_state <= P_REQUEST;
          end
        end
        P_REQUEST: begin
          if (core_in_reset) begin
            request_q <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            pclk_state <= P_RESPOND;
          end else if (ack_seen) begin
            request_q <= 1'b0;
            pready_q <= 1'b1;
            prdata_q <= held_write ? 32'd0 : response_q;
            pclk_state <= P_RESPOND;
          end
        end
        default: begin
          if (apb_psel && apb_penable) begin
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q <= 32'd0;
            pclk_state <= P_IDLE;
          end
        end
      endcase
    end
  end

  // Ready falls with the asynchronous assertion of the synchronized reset.
  assign apb_pready = pready_q & apb_rst_n;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // CLK SIDE: SYNCHRONIZER
  // It resets to 1 and a request is taken only after a low has been seen,
  // so that a request left high across this side's reset is never served.
  logic request_seen;
  logic armed;

  sync_2ff u_request_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_value (1'b1),
    .d           (request_q),
    .q           (request_seen)
  );

  // CLK SIDE: SERVICE
  // The response has no reset. An acknowledge already in the pclk
  // synchronizer when rst_n is asserted still completes the access, which must
  // then read the value taken before the reset.
  // A request withdrawn before its acknowledge comes only from a pclk reset.
  // A waiting counter read is then dropped with it.
  typedef enum logic [1:0] {
    C_IDLE,
    C_COUNT,
    C_ACK
  } clk_state_t;

  clk_state_t clk_state;
  logic       start;
  logic       counter_access;
  logic       cmd_write;
  logic       cmd_up_q;
  logic       cmd_down_q;
  logic       count_request_q;
  logic [7:0] count_service_q;
  logic [1:0] count_field_q;

  assign start = (clk_state == C_IDLE) & request_seen & armed;
  assign counter_access = held_addr[9:8] != 2'd0;
  assign cmd_write = held_write & (held_addr == 10'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_state <= C_IDLE;
      armed <= 1'b0;
      ack_q <= 1'b0;
      cmd_up_q <= 1'b0;
      cmd_down_q <= 1'b0;
      count_request_q <= 1'b0;
      count_service_q <= 8'd0;
      count_field_q <= 2'd0;
    end else begin
      armed <= armed | ~request_seen;
      cmd_up_q <= start & cmd_write & held_cmd[0];
      cmd_down_q <= start & cmd_write & held_cmd[1];
      case (clk_state)
        C_IDLE: begin
          if (start && counter_access) begin
            count_request_q <= 1'b1;
            count_service_q <= held_addr[7:0];
            count_field_q <= held_addr[9:8];
            clk_state <= C_COUNT;
          end else if (start) begin
            ack_q <= 1'b1;
            clk_state <= C_ACK;
            case (held_addr[1:0])
              2'd2: response_q <= {25'd0, status};
              2'd3: response_q <= discards;
              default: response_q <= 32'd0;
            endcase
          end
        end
        C_COUNT: begin
          if (!request_seen) begin
            count_request_q <= 1'b0;
            clk_state <= C_IDLE;
          end else if (count_done) begin
            count_request_q <= 1'b0;
            response_q <= {11'd0, count_value};
            ack_q <= 1'b1;
            clk_state <= C_ACK;
          end
        end
        default: begin
          if (!request_seen) begin
            ack_q <= 1'b0;
            clk_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  assign cmd_up = cmd_up_q;
  assign cmd_down = cmd_down_q;
  assign count_request = count_request_q;
  assign count_service = count_service_q;
  assign count_field = count_field_q;

endmodule
