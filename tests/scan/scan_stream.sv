// Shifts a pseudo-random stream into every scan chain and checks that it leaves each chain after the chain's length.
`timescale 1ns/1ps

module scan_stream #(
  parameter int CHAINS = 2,
  parameter int COMPARED = 256                  // bits checked on the longest chain
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int unsigned       errors
);

  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  bit          sent [CHAINS][$];
  bit [31:0]   state [CHAINS];
  int unsigned compared [CHAINS];
  int unsigned longest;

  function automatic bit next_bit(int c);
    bit out;
    out = state[c][0];
    state[c] = (state[c] >> 1) ^ (out ? 32'h8020_0003 : 32'h0);
    return out;
  endfunction

  initial begin
    scan_in = '0;
    done = 0;
    errors = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("chain_invert%0d=%%d", c), invert[c])) begin
        $fatal(1, "scan_stream: no length or polarity for chain %0d", c);
      end
      if (length[c] == 0) begin
        $fatal(1, "scan_stream: chain %0d has no flops", c);
      end
      state[c] = 32'h1234_5678 + 32'h9E37_79B9 * c;
      compared[c] = 0;
      if (length[c] > longest) begin
        longest = length[c];
      end
    end

    wait (start);
    @(negedge clk);
    for (int c = 0; c < CHAINS; c++) begin
      sent[c].push_back(next_bit(c));
      scan_in[c] = sent[c][0];
    end

    // After edge n, scan_out shows the bit that went in before edge n - length + 1.
    for (int n = 1; n <= longest + COMPARED; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length[c]) begin
          if (scan_out[c] !== (sent[c][n - length[c]] ^ invert[c])) begin
            errors++;
            if (errors <= 20) begin
              $display("SCAN FAIL chain %0d after %0d shifts: scan_out %b, expected %b", c, n, scan_out[c],
                       sent[c][n - length[c]] ^ invert[c]);
            end
          end
          compared[c]++;
        end
        sent[c].push_back(next_bit(c));
        scan_in[c] = sent[c][n];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan chain %0d: %0d flops, %0d bits compared%s", c, length[c], compared[c],
               invert[c] ? ", inverted" : "");
    end
    done = 1;
  end

endmodule
