// Three-beat east buffer of the descriptor bus. Each beat also carries the number of window and
// original beats (up to three each) ahead of it, those held in their east buffers before the edge
// at which it was accepted and those accepted at that edge. The counts fall one edge after those
// beats leave on the east port, and the east valid rises only for a head beat whose counts are
// both zero. As in the other east buffers, the head sits in its own register that drives the east
// outputs directly, two entries behind it are written in place, and only this bus's own east
// ready reaches the level, the pointers, the head and the valid.
module smvd_east_order #(
  parameter WIDTH = 66
) (
  input clk,
  input rst_port_n,
  input rst_n,
  input scan_en,
  input push,
  input [WIDTH-1:0] push_data,
  input [1:0] window_level,
  input window_push,
  input window_left,
  input [1:0] original_level,
  input original_push,
  input original_left,
  output room,
  output reg out_valid,
  output [WIDTH-1:0] out_data,
  input out_ready
);

  reg [1:0] level;
  reg write_select;
  reg read_select;
  reg [WIDTH-1:0] first_data;
  reg [WIDTH-1:0] second_data;
  reg [2:0] head_window;
  reg [2:0] head_original;
  reg [2:0] first_window;
  reg [2:0] first_original;
  reg [2:0] second_window;
  reg [2:0] second_original;

  wire first_clk;
  wire second_clk;

  // Level and pointers, as in the other east buffers
  wire pop = out_valid & out_ready;
  wire [1:0] level_pushed = level + {1'b0, push};
  wire [1:0] level_popped = level_pushed - 2'd1;

  // Room for one more after this edge even if no beat leaves east
  assign room = ~(level[1] & (level[0] | push));

  wire head_taken = level != 2'd0;
  wire behind_push = push & head_taken;
  wire first_load = behind_push & ~write_select;
  wire second_load = behind_push & write_select;

  // Next state without and with an east transfer at this edge, kept as nets so that the late
  // east ready stays the last select in front of each flip-flop
  (* keep *) wire [1:0] level_stay = level_pushed;
  (* keep *) wire [1:0] level_leave = level_popped;
  (* keep *) wire write_stay = behind_push ^ write_select;
  (* keep *) wire write_leave = (behind_push & (level != 2'd1)) ^ write_select;
  (* keep *) wire read_leave = level[1] ^ read_select;

  always @(posedge clk) begin
    if (!rst_n) begin
      level <= 2'd0;
      write_select <= 1'b0;
      read_select <= 1'b0;
    end else begin
      level <= pop ? level_leave : level_stay;
      write_select <= pop ? write_leave : write_stay;
      read_select <= pop ? read_leave : read_select;
    end
  end

  // Counts are kept as thermometer codes (bit i set for more than i beats), so a beat leaving
  // east is a one-place shift. The window and original transfers arrive registered, one edge
  // late, which keeps their east readies away from this buffer. A new beat therefore counts
  // the beats held before this edge and the one accepted at it, including a beat that leaves
  // east at this edge, and the shift takes that beat off at the next edge.
  wire [2:0] window_ahead = {window_level[1] & (window_level[0] | window_push),
                             window_level[1] | (window_level[0] & window_push),
                             (window_level != 2'd0) | window_push};
  wire [2:0] original_ahead = {original_level[1] & (original_level[0] | original_push),
                               original_level[1] | (original_level[0] & original_push),
                               (original_level != 2'd0) | original_push};

  wire [2:0] head_window_left = window_left ? head_window >> 1 : head_window;
  wire [2:0] head_original_left = original_left ? head_original >> 1 : head_original;
  wire [2:0] first_window_left = window_left ? first_window >> 1 : first_window;
  wire [2:0] first_original_left = original_left ? first_original >> 1 : first_original;
  wire [2:0] second_window_left = window_left ? second_window >> 1 : second_window;
  wire [2:0] second_original_left = original_left ? second_original >> 1 : second_original;

  // Counts of the oldest beat behind the head, or of the pushed beat, for a head that refills
  wire [2:0] behind_window = read_select ? second_window_left : first_window_left;
  wire [2:0] behind_original = read_select ? second_original_left : first_original_left;
  (* keep *) wire [2:0] refill_window = level[1] ? behind_window : window_ahead;
  (* keep *) wire [2:0] refill_original = level[1] ? behind_original : original_ahead;
  wire refill = pop | ~head_taken;
  (* keep *) wire [2:0] window_stay = head_taken ? head_window_left : refill_window;
  (* keep *) wire [2:0] original_stay = head_taken ? head_original_left : refill_original;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_window <= 3'd0;
      head_original <= 3'd0;
      first_window <= 3'd0;
      first_original <= 3'd0;
      second_window <= 3'd0;
      second_original <= 3'd0;
    end else begin
      head_window <= pop ? refill_window : window_stay;
      head_original <= pop ? refill_original : original_stay;
      first_window <= first_load ? window_ahead : first_window_left;
      first_original <= first_load ? original_ahead : first_original_left;
      second_window <= second_load ? window_ahead : second_window_left;
      second_original <= second_load ? original_ahead : second_original_left;
    end
  end

  // East valid once nothing is ahead of the head after this edge, for the head if it stays and
  // for its successor if it leaves. Only this bus's own transfer selects late. The level stays
  // zero until the logic has left reset, so the valid needs no rst_n term of its own.
  wire head_clear = ~head_window_left[0] & ~head_original_left[0];
  wire behind_clear = ~behind_window[0] & ~behind_original[0];
  wire pushed_clear = push & ~window_ahead[0] & ~original_ahead[0];

  (* keep *) wire stay_clear = head_taken ? head_clear : pushed_clear;
  (* keep *) wire fall_clear = level[1] ? behind_clear : pushed_clear;

  always @(posedge clk) begin
    if (!rst_port_n)
      out_valid <= 1'b0;
    else
      out_valid <= pop ? fall_clear : stay_clear;
  end

  // Entries behind the head
  smvd_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_load),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  smvd_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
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
    .refill(refill),
    .level_stay_high(level_stay[1]),
    .level_leave_high(level_leave[1]),
    .push_data(push_data),
    .first_data(first_data),
    .second_data(second_data),
    .out_data(out_data)
  );

endmodule
