// Three-entry east buffer of the descriptor bus. Each entry also holds the number of window and
// original beats (up to three each) still held in their east buffers after the edge at which it
// was accepted. The counts fall as those beats leave on the east port, and the east valid rises
// only for a head entry whose counts are both zero. Entries stay in place behind read and write
// pointers, and every east transfer only selects between values prepared from registers.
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
  reg [2:0] write_select;
  reg [2:0] read_select;
  reg [WIDTH-1:0] first_data;
  reg [WIDTH-1:0] second_data;
  reg [WIDTH-1:0] third_data;
  reg [2:0] first_window;
  reg [2:0] first_original;
  reg [2:0] second_window;
  reg [2:0] second_original;
  reg [2:0] third_window;
  reg [2:0] third_original;

  wire first_clk;
  wire second_clk;
  wire third_clk;

  // Level and pointers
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

  // Counts are kept as thermometer codes (bit i set for more than i beats), so a beat leaving
  // east is a one-place shift. Each east transfer is then the last select of a two-way mux,
  // because the east readies arrive late in the cycle.
  wire [2:0] window_ahead = {window_level[1] & (window_level[0] | window_push),
                             window_level[1] | (window_level[0] & window_push),
                             (window_level != 2'd0) | window_push};
  wire [2:0] original_ahead = {original_level[1] & (original_level[0] | original_push),
                               original_level[1] | (original_level[0] & original_push),
                               (original_level != 2'd0) | original_push};

  wire first_load = push & write_select[0];
  wire second_load = push & write_select[1];
  wire third_load = push & write_select[2];

  wire [2:0] first_window_stay = first_load ? window_ahead : first_window;
  wire [2:0] first_original_stay = first_load ? original_ahead : first_original;
  wire [2:0] second_window_stay = second_load ? window_ahead : second_window;
  wire [2:0] second_original_stay = second_load ? original_ahead : second_original;
  wire [2:0] third_window_stay = third_load ? window_ahead : third_window;
  wire [2:0] third_original_stay = third_load ? original_ahead : third_original;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_window <= 3'd0;
      first_original <= 3'd0;
      second_window <= 3'd0;
      second_original <= 3'd0;
      third_window <= 3'd0;
      third_original <= 3'd0;
    end else begin
      first_window <= window_left ? first_window_stay >> 1 : first_window_stay;
      first_original <= original_left ? first_original_stay >> 1 : first_original_stay;
      second_window <= window_left ? second_window_stay >> 1 : second_window_stay;
      second_original <= original_left ? second_original_stay >> 1 : second_original_stay;
      third_window <= window_left ? third_window_stay >> 1 : third_window_stay;
      third_original <= original_left ? third_original_stay >> 1 : third_original_stay;
    end
  end

  // Counts of the head now and of the entry behind it
  wire [2:0] next_select = {read_select[1:0], read_select[2]};

  wire [1:0] head_window = ({2{read_select[0]}} & first_window[1:0])
                         | ({2{read_select[1]}} & second_window[1:0])
                         | ({2{read_select[2]}} & third_window[1:0]);
  wire [1:0] head_original = ({2{read_select[0]}} & first_original[1:0])
                           | ({2{read_select[1]}} & second_original[1:0])
                           | ({2{read_select[2]}} & third_original[1:0]);
  wire [1:0] behind_window = ({2{next_select[0]}} & first_window[1:0])
                           | ({2{next_select[1]}} & second_window[1:0])
                           | ({2{next_select[2]}} & third_window[1:0]);
  wire [1:0] behind_original = ({2{next_select[0]}} & first_original[1:0])
                             | ({2{next_select[1]}} & second_original[1:0])
                             | ({2{next_select[2]}} & third_original[1:0]);

  // Low two count bits of the head after this edge, before the window and original transfers.
  // An empty buffer takes the pushed entry, and no entry at all reads as a count of three,
  // which never clears in one edge.
  wire [1:0] stay_window = (level != 2'd0) ? head_window : (push ? window_ahead[1:0] : 2'b11);
  wire [1:0] stay_original = (level != 2'd0) ? head_original : (push ? original_ahead[1:0] : 2'b11);
  wire [1:0] fall_window = level[1] ? behind_window : (push ? window_ahead[1:0] : 2'b11);
  wire [1:0] fall_original = level[1] ? behind_original : (push ? original_ahead[1:0] : 2'b11);

  wire [1:0] next_window = pop ? fall_window : stay_window;
  wire [1:0] next_original = pop ? fall_original : stay_original;

  // East valid once nothing is ahead of the head. The entries stay empty until the logic has
  // left reset, so the valid needs no rst_n term of its own.
  wire window_clear = window_left ? ~next_window[1] : ~next_window[0];
  wire original_clear = original_left ? ~next_original[1] : ~next_original[0];

  always @(posedge clk) begin
    if (!rst_port_n)
      out_valid <= 1'b0;
    else
      out_valid <= window_clear & original_clear;
  end

  // Entries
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

  smvd_clock_gate u_third_gate (
    .clk(clk),
    .enable(third_load),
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
