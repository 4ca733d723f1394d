// Three-entry buffer of one bus towards the east port. The first entry drives the east outputs
// from its own flip-flops, and the entries behind it take beats that arrive while it is held.
// Room is judged without the east transfer at this edge, so no east ready input reaches the west
// ready, and the third entry keeps full throughput. The east valid is cleared by the port reset
// one edge before the entries empty.
module smvd_east_buffer #(
  parameter WIDTH = 8
) (
  input clk,
  input rst_port_n,
  input rst_n,
  input scan_en,
  input push,
  input [WIDTH-1:0] push_data,
  output room,
  output [1:0] level,
  output reg out_valid,
  output reg [WIDTH-1:0] out_data,
  input out_ready
);

  reg first_full;
  reg second_full;
  reg third_full;
  reg [WIDTH-1:0] second_data;
  reg [WIDTH-1:0] third_data;

  wire first_clk;
  wire second_clk;
  wire third_clk;

  // Entries held once the east beat leaves
  wire pop = out_valid & out_ready;
  wire first_kept = pop ? second_full : first_full;
  wire second_kept = pop ? third_full : second_full;
  wire third_kept = ~pop & third_full;

  // Moves at this edge. The west ready keeps a push away from a full buffer.
  wire to_first = push & ~first_kept;
  wire to_second = push & first_kept & ~second_kept;
  wire to_third = push & second_kept;

  wire first_full_next = first_kept | push;
  wire second_full_next = second_kept | to_second | to_third;
  wire third_full_next = third_kept | to_third;

  // Room for one more after this edge even if no beat leaves east
  assign room = ~third_full & ~(second_full & push);

  // Beats held after this edge
  assign level = {second_full_next, (first_full_next & ~second_full_next) | third_full_next};

  always @(posedge clk) begin
    if (!rst_n) begin
      first_full <= 1'b0;
      second_full <= 1'b0;
      third_full <= 1'b0;
    end else begin
      first_full <= first_full_next;
      second_full <= second_full_next;
      third_full <= third_full_next;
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
    .enable(to_first | (pop & second_full)),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  smvd_clock_gate u_second_gate (
    .clk(clk),
    .enable(to_second | (pop & third_full)),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  smvd_clock_gate u_third_gate (
    .clk(clk),
    .enable(to_third),
    .test_enable(scan_en),
    .gated_clk(third_clk)
  );

  always @(posedge first_clk) begin
    out_data <= second_full ? second_data : push_data;
  end

  always @(posedge second_clk) begin
    second_data <= third_full ? third_data : push_data;
  end

  always @(posedge third_clk) begin
    third_data <= push_data;
  end

endmodule
