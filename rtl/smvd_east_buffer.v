// Three-entry buffer of one bus towards the east port. A beat is written in place at the write
// pointer and leaves from the read pointer, so the entries load only from the west side and the
// east ready reaches nothing but the read pointer, the level and the east valid. Room is judged
// without the east transfer at this edge, so no east ready input reaches the west ready, and the
// third entry keeps full throughput.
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
  output reg out_valid,
  output [WIDTH-1:0] out_data,
  input out_ready
);

  reg [2:0] write_select;
  reg [2:0] read_select;
  reg [WIDTH-1:0] first_data;
  reg [WIDTH-1:0] second_data;
  reg [WIDTH-1:0] third_data;

  wire first_clk;
  wire second_clk;
  wire third_clk;

  // Level after this edge. The east transfer only selects between two precomputed values,
  // because the east ready arrives late in the cycle.
  wire pop = out_valid & out_ready;
  wire [1:0] level_pushed = level + {1'b0, push};
  wire [1:0] level_popped = level_pushed - 2'd1;

  // Room for one more after this edge even if no beat leaves east
  assign room = ~(level[1] & (level[0] | push));

  always @(posedge clk) begin
    if (!rst_n) begin
      level <= 2'd0;
      write_select <= 3'b001;
      read_select <= 3'b001;
    end else begin
      level <= pop ? level_popped : level_pushed;
      write_select <= push ? {write_select[1:0], write_select[2]} : write_select;
      read_select <= pop ? {read_select[1:0], read_select[2]} : read_select;
    end
  end

  // East valid. The level stays zero until the logic has left reset, so the valid needs no
  // rst_n term of its own.
  always @(posedge clk) begin
    if (!rst_port_n)
      out_valid <= 1'b0;
    else
      out_valid <= pop ? level_pushed[1] : (level_pushed != 2'd0);
  end

  // Entries
  smvd_clock_gate u_first_gate (
    .clk(clk),
    .enable(push & write_select[0]),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  smvd_clock_gate u_second_gate (
    .clk(clk),
    .enable(push & write_select[1]),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  smvd_clock_gate u_third_gate (
    .clk(clk),
    .enable(push & write_select[2]),
    .test_enable(scan_en),
    .gated_clk(third_clk)
  );

  always @(posedge first_clk) begin
    first_data <= push_data;
  end

  always @(posedge second_clk) begin
    second_data <= push_data;
  end

  always @(posedge third_clk) begin
    third_data <= push_data;
  end

  // Head entry. The east data outputs have enough output delay for this select.
  assign out_data = ({WIDTH{read_select[0]}} & first_data)
                  | ({WIDTH{read_select[1]}} & second_data)
                  | ({WIDTH{read_select[2]}} & third_data);

endmodule
