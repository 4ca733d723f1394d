// Three-beat buffer of one bus towards the east port. The head beat sits in its own register,
// which drives the east outputs with no logic after the flip-flops, so the hold delay that the
// abutted copy needs fits in front of the pins. Beats behind the head wait in two entries written
// in place. The east ready only selects the head's next value and steps the level, the read
// pointer, the east valid and the registered transfer that the descriptor buffer counts. Room is
// judged without the east transfer at this edge, so no east ready input reaches the west ready,
// and the third beat keeps full throughput.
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
  output reg [1:0] level,
  output reg left,
  output reg out_valid,
  output [WIDTH-1:0] out_data,
  input out_ready
);

  reg write_select;
  reg [WIDTH-1:0] first_data;
  reg [WIDTH-1:0] second_data;

  wire first_clk;
  wire second_clk;

  // Level after this edge. The east transfer only selects between two precomputed values,
  // because the east ready arrives late in the cycle.
  wire pop = out_valid & out_ready;
  wire [1:0] level_pushed = level + {1'b0, push};
  wire [1:0] level_popped = level_pushed - 2'd1;

  // Room for one more after this edge even if no beat leaves east
  assign room = ~(level[1] & (level[0] | push));

  // A pushed beat is written behind the head whenever the head is taken. When the only beat
  // leaves at the same edge, the pushed beat goes to the head instead, and the write pointer
  // stays, so the entry written in passing is free again.
  wire head_taken = level != 2'd0;
  wire behind_push = push & head_taken;

  // Next state without and with an east transfer at this edge. The nets are kept so that
  // synthesis leaves the east ready as the last select in front of each flip-flop, since it
  // arrives about 700 ps into the cycle.
  (* keep *) wire [1:0] level_stay = level_pushed;
  (* keep *) wire [1:0] level_leave = level_popped;
  (* keep *) wire write_stay = behind_push ^ write_select;
  (* keep *) wire write_leave = (behind_push & (level != 2'd1)) ^ write_select;
  (* keep *) wire valid_stay = level_pushed != 2'd0;
  (* keep *) wire valid_leave = level_pushed[1];

  always @(posedge clk) begin
    if (!rst_n) begin
      level <= 2'd0;
      write_select <= 1'b0;
      left <= 1'b0;
    end else begin
      level <= pop ? level_leave : level_stay;
      write_select <= pop ? write_leave : write_stay;
      left <= pop;
    end
  end

  // East valid. The level stays zero until the logic has left reset, so the valid needs no
  // rst_n term of its own.
  always @(posedge clk) begin
    if (!rst_port_n)
      out_valid <= 1'b0;
    else
      out_valid <= pop ? valid_leave : valid_stay;
  end

  // Entries behind the head
  smvd_clock_gate u_first_gate (
    .clk(clk),
    .enable(behind_push & ~write_select),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  smvd_clock_gate u_second_gate (
    .clk(clk),
    .enable(behind_push & write_select),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always @(posedge first_clk) begin
    first_data <= push_data;
  end

  always @(posedge second_clk) begin
    second_data <= push_data;
  end

  // Head
  smvd_east_head #(
    .WIDTH(WIDTH)
  ) u_head (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pop(pop),
    .refill(pop | ~head_taken),
    .level_stay_high(level_stay[1]),
    .level_leave_high(level_leave[1]),
    .push_data(push_data),
    .first_data(first_data),
    .second_data(second_data),
    .out_data(out_data)
  );

endmodule
