// Three-entry east buffer of the descriptor bus. Each entry also holds the number of window and
// original beats (up to three each) that were ahead of it in their east buffers when it was
// accepted, counting a beat accepted at the same edge. The counts fall as those beats leave on the
// east port, and the east valid rises only for a first entry whose counts are both zero.
module smvd_east_order #(
  parameter WIDTH = 66
) (
  input clk,
  input rst_port_n,
  input rst_n,
  input scan_en,
  input push,
  input [WIDTH-1:0] push_data,
  input [1:0] window_ahead,
  input [1:0] original_ahead,
  input window_left,
  input original_left,
  output room,
  output reg out_valid,
  output reg [WIDTH-1:0] out_data,
  input out_ready
);

  reg first_full;
  reg second_full;
  reg third_full;
  reg [WIDTH-1:0] second_data;
  reg [WIDTH-1:0] third_data;
  reg [1:0] first_window;
  reg [1:0] first_original;
  reg [1:0] second_window;
  reg [1:0] second_original;
  reg [1:0] third_window;
  reg [1:0] third_original;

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

  // Counts after the beats leaving at this edge
  wire [1:0] first_window_left = first_window - {1'b0, window_left & (first_window != 2'd0)};
  wire [1:0] first_original_left = first_original - {1'b0, original_left & (first_original != 2'd0)};
  wire [1:0] second_window_left = second_window - {1'b0, window_left & (second_window != 2'd0)};
  wire [1:0] second_original_left = second_original - {1'b0, original_left & (second_original != 2'd0)};
  wire [1:0] third_window_left = third_window - {1'b0, window_left & (third_window != 2'd0)};
  wire [1:0] third_original_left = third_original - {1'b0, original_left & (third_original != 2'd0)};

  reg [1:0] first_window_next;
  reg [1:0] first_original_next;
  reg [1:0] second_window_next;
  reg [1:0] second_original_next;

  always @(*) begin
    if (to_first) begin
      first_window_next = window_ahead;
      first_original_next = original_ahead;
    end else if (pop & second_full) begin
      first_window_next = second_window_left;
      first_original_next = second_original_left;
    end else begin
      first_window_next = first_window_left;
      first_original_next = first_original_left;
    end
  end

  always @(*) begin
    if (to_second) begin
      second_window_next = window_ahead;
      second_original_next = original_ahead;
    end else if (pop & third_full) begin
      second_window_next = third_window_left;
      second_original_next = third_original_left;
    end else begin
      second_window_next = second_window_left;
      second_original_next = second_original_left;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      first_full <= 1'b0;
      second_full <= 1'b0;
      third_full <= 1'b0;
      first_window <= 2'd0;
      first_original <= 2'd0;
      second_window <= 2'd0;
      second_original <= 2'd0;
      third_window <= 2'd0;
      third_original <= 2'd0;
    end else begin
      first_full <= first_full_next;
      second_full <= second_full_next;
      third_full <= third_full_next;
      first_window <= first_window_next;
      first_original <= first_original_next;
      second_window <= second_window_next;
      second_original <= second_original_next;
      third_window <= to_third ? window_ahead : third_window_left;
      third_original <= to_third ? original_ahead : third_original_left;
    end
  end

  // East valid once nothing is ahead. The entries stay empty until the logic has left reset,
  // so the valid needs no rst_n term of its own.
  wire first_clear = (first_window_next == 2'd0) & (first_original_next == 2'd0);

  always @(posedge clk) begin
    if (!rst_port_n)
      out_valid <= 1'b0;
    else
      out_valid <= first_full_next & first_clear;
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
