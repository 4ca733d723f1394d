// Scan shift through every chain of the smvd netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 9;
  localparam WINDOW = 256;
  localparam LONGEST = 4096;

  reg clk;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs are left open, so an unknown on them reaches the chains if shift depends on them
  smvd dut (
    .clk(clk),
    .cfg_clk(clk),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .chain_pos(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at 10 ns
  initial clk = 1'b0;
  always #5 clk = ~clk;

  integer length [0:CHAINS-1];
  integer parity [0:CHAINS-1];
  integer emerged [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  reg [LONGEST+WINDOW:1] pattern [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];

  integer k;
  integer edges;
  integer longest;
  integer passed;
  integer value;
  reg [8*16-1:0] name;
  reg expected;

  initial begin
    longest = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      $sformat(name, "length%0d=%%d", k);
      if (!$value$plusargs(name, value))
        $fatal(1, "scan_shift: no length for chain %0d", k);
      length[k] = value;
      $sformat(name, "parity%0d=%%d", k);
      if (!$value$plusargs(name, value))
        $fatal(1, "scan_shift: no parity for chain %0d", k);
      parity[k] = value;
      if (length[k] < 1 || length[k] > LONGEST)
        $fatal(1, "scan_shift: chain %0d length %0d out of range", k, length[k]);
      if (length[k] > longest)
        longest = length[k];
      emerged[k] = 0;
      wrong[k] = 0;
      lfsr[k] = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));
    end

    // Patterns from one 32-bit LFSR per chain
    for (k = 0; k < CHAINS; k = k + 1) begin
      for (edges = 1; edges <= LONGEST + WINDOW; edges = edges + 1) begin
        pattern[k][edges] = lfsr[k][0];
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
      end
    end

    // Bit n goes in at rising edge n, and after edge n the chain output shows bit n - length + 1
    edges = 0;
    scan_in = 'bx;
    @(negedge clk);
    while (edges < longest + WINDOW) begin
      for (k = 0; k < CHAINS; k = k + 1)
        scan_in[k] = pattern[k][edges + 1];
      @(posedge clk);
      edges = edges + 1;
      @(negedge clk);
      for (k = 0; k < CHAINS; k = k + 1) begin
        if (emerged[k] == 0 && (scan_out[k] === 1'b0 || scan_out[k] === 1'b1))
          emerged[k] = edges;
        if (edges >= length[k] && edges < length[k] + WINDOW) begin
          expected = pattern[k][edges - length[k] + 1] ^ parity[k][0];
          if (scan_out[k] !== expected)
            wrong[k] = wrong[k] + 1;
        end
      end
    end

    // Verdict
    passed = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      $display("chain %0d length %0d parity %0d: first known bit after %0d edges, %0d of %0d bits wrong",
               k, length[k], parity[k], emerged[k], wrong[k], WINDOW);
      if (emerged[k] == length[k] && wrong[k] == 0)
        passed = passed + 1;
    end
    $display("CHECK scan_shift %0d %0d %s", passed, CHAINS, passed == CHAINS ? "PASS" : "FAIL");
    $finish;
  end

endmodule
