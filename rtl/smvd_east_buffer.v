// Two-entry buffer of one bus towards the east port. The first entry drives the east outputs
// from its own flip-flops, and the second takes a beat that arrives while the first is held.
// The east valid is cleared by the port reset one edge before the entries empty.
module smvd_east_buffer #(
  parameter WIDTH = 8
) (
  input clk,
  input rst_port_n,
  input rst_n,
  input scan_en,
  input push,
  input [WIDTH-1:0] push_data,
  output [1:0] level,
  output reg out_valid,
  output reg [WIDTH-1:0] out_data,
  input out_ready
);

  reg first_full;
  reg second_full;
  reg [WIDTH-1:0] second_data;

  wire first_clk;
  wire second_clk;

  // Moves at this edge
  wire pop = out_valid & out_ready;
  wire shift = pop & second_full;
  wire to_first = push & (~first_full | (pop & ~second_full));
  wire to_second = push & ~to_first;

  wire first_full_next = to_first | shift | (first_full & ~pop);
  wire second_full_next = to_second | (second_full & ~pop);

  // Beats held after this edge
  assign level = {second_full_next, first_full_next & ~second_full_next};

  always @(posedge clk) begin
    if (!rst_n) begin
      first_full <= 1'b0;
      second_full <= 1'b0;
    end else begin
      first_full <= first_full_next;
      second_full <= second_full_next;
    end
  end

  // East valid. The entries stay empty until the logic has left reset, so the valid needs
  // no rst_n term of its own.
  always @(posedge clk) begin
    if (!rst_port_n)
      out_valid <= 1'b0;
    else
      out_valid <= first_full_next;
  end

  // Entries
  smvd_clock_gate u_first_gate (
    .clk(clk),
    .enable(to_first | shift),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  smvd_clock_gate u_second_gate (
    .clk(clk),
    .enable(to_second),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always @(posedge first_clk) begin
    out_data <= second_full ? second_data : push_data;
  end

  always @(posedge second_clk) begin
    second_data <= push_data;
  end

endmodule
