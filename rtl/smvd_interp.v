// Separable 8-tap interpolation of one list
//
// L horizontal lanes filter the aligned span in two stages, a compressor tree down to four words
// and then the last compressor, the carry-propagate add and the shift by 2. The results enter a
// row buffer that shifts by one lane group per result, so the same lane group of the previous
// seven rows always sits at fixed depths. L vertical lanes combine those rows with the arriving
// result in the same two stages and shift by 6. Rows 0 to 6 of a candidate refill the whole buffer
// before its first vertical output, so no row of an earlier candidate is ever used.
module smvd_interp #(
  parameter LANES = 4
) (
  input                      clk,
  input                      rst_n,
  input                      scan_en,
  input                      cmd_valid,
  input      [3:0]           cmd_hrow,
  input      [1:0]           cmd_group,
  input      [1:0]           cmd_frac_x,
  input      [1:0]           cmd_frac_y,
  input                      span_valid,
  input      [(LANES+7)*10-1:0] span,
  output reg                 pred_valid,
  output reg [18*LANES-1:0]  pred
);

  localparam GROUPS = 8 / LANES;
  localparam DEPTH = 7 * GROUPS;
  localparam ROW_BITS = 16 * LANES;

  // Command sideband to c3 and c5
  // The lane group needs no tracking, because every result shifts the row buffer by one group.
  // Phases are decoded to one-hot a cycle early to take the decode off the filter paths.
  reg [2:0] command_valid;
  reg [3:0] frac_x_delay;
  reg [7:0] frac_y_delay;
  reg [4:0] output_row;
  reg [3:0] horizontal_phase;
  reg [3:0] vertical_phase;

  always @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 3'b000;
    end else begin
      command_valid <= {command_valid[1:0], cmd_valid};
    end
  end

  always @(posedge clk) begin
    frac_x_delay <= {frac_x_delay[1:0], cmd_frac_x};
    frac_y_delay <= {frac_y_delay[5:0], cmd_frac_y};
    output_row <= {output_row[3:0], cmd_hrow >= 4'd7};
    horizontal_phase <= 4'b0001 << frac_x_delay[3:2];
    vertical_phase <= 4'b0001 << frac_y_delay[7:6];
  end

  // Horizontal partial sums, c3
  wire horizontal_valid = command_valid[2] & span_valid;
  wire horizontal_clock;
  wire [72*LANES-1:0] horizontal_partial;

  smvd_clock_gate u_horizontal_gate (
    .clk(clk),
    .enable(horizontal_valid),
    .test_enable(scan_en),
    .gated_clk(horizontal_clock)
  );

  genvar i;
  genvar t;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : horizontal
      wire [71:0] partial;
      reg [71:0] partial_held;

      smvd_filter_lane #(
        .SAMPLE_WIDTH(10),
        .SAMPLE_SIGNED(0),
        .SUM_WIDTH(18)
      ) u_lane (
        .phase_select(horizontal_phase),
        .taps(span[10*i +: 80]),
        .partial(partial)
      );

      always @(posedge horizontal_clock) begin
        partial_held <= partial;
      end

      assign horizontal_partial[72*i +: 72] = partial_held;
    end
  endgenerate

  // Horizontal add and shift, c4
  reg [1:0] row_valid;
  wire row_clock;
  reg [ROW_BITS-1:0] row_result;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 2'b00;
    end else begin
      row_valid <= {row_valid[0], horizontal_valid};
    end
  end

  smvd_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_valid[0]),
    .test_enable(scan_en),
    .gated_clk(row_clock)
  );

  generate
    for (i = 0; i < LANES; i = i + 1) begin : horizontal_add
      wire [71:0] partial = horizontal_partial[72*i +: 72];
      wire [17:0] sum;
      wire [17:0] carry;
      wire [17:0] total;

      smvd_compress #(.WIDTH(18)) u_compress (
        .in0(partial[17:0]),
        .in1(partial[35:18]),
        .in2(partial[53:36]),
        .in3(partial[71:54]),
        .sum(sum),
        .carry(carry)
      );

      smvd_adder #(.WIDTH(18)) u_adder (
        .a(sum),
        .b(carry),
        .total(total)
      );

      always @(posedge row_clock) begin
        row_result[16*i +: 16] <= total[17:2];
      end
    end
  endgenerate

  // Row buffer, newest lane group first
  wire buffer_clock;
  reg [DEPTH*ROW_BITS-1:0] row_buffer;

  smvd_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(row_valid[1]),
    .test_enable(scan_en),
    .gated_clk(buffer_clock)
  );

  always @(posedge buffer_clock) begin
    row_buffer <= {row_buffer[(DEPTH-1)*ROW_BITS-1:0], row_result};
  end

  // Vertical partial sums, c5
  wire vertical_valid = row_valid[1] & output_row[4];
  wire vertical_clock;
  wire [96*LANES-1:0] vertical_partial;

  smvd_clock_gate u_vertical_gate (
    .clk(clk),
    .enable(vertical_valid),
    .test_enable(scan_en),
    .gated_clk(vertical_clock)
  );

  generate
    for (i = 0; i < LANES; i = i + 1) begin : vertical
      wire [127:0] taps;
      wire [95:0] partial;
      reg [95:0] partial_held;

      for (t = 0; t < 7; t = t + 1) begin : stored
        assign taps[16*t +: 16] = row_buffer[ROW_BITS*((7-t)*GROUPS-1) + 16*i +: 16];
      end

      assign taps[127:112] = row_result[16*i +: 16];

      smvd_filter_lane #(
        .SAMPLE_WIDTH(16),
        .SAMPLE_SIGNED(1),
        .SUM_WIDTH(24)
      ) u_lane (
        .phase_select(vertical_phase),
        .taps(taps),
        .partial(partial)
      );

      always @(posedge vertical_clock) begin
        partial_held <= partial;
      end

      assign vertical_partial[96*i +: 96] = partial_held;
    end
  endgenerate

  // Vertical add and shift, c6
  reg vertical_add_valid;
  wire prediction_clock;

  always @(posedge clk) begin
    if (!rst_n) begin
      vertical_add_valid <= 1'b0;
      pred_valid <= 1'b0;
    end else begin
      vertical_add_valid <= vertical_valid;
      pred_valid <= vertical_add_valid;
    end
  end

  smvd_clock_gate u_prediction_gate (
    .clk(clk),
    .enable(vertical_add_valid),
    .test_enable(scan_en),
    .gated_clk(prediction_clock)
  );

  generate
    for (i = 0; i < LANES; i = i + 1) begin : vertical_add
      wire [95:0] partial = vertical_partial[96*i +: 96];
      wire [23:0] sum;
      wire [23:0] carry;
      wire [23:0] total;

      smvd_compress #(.WIDTH(24)) u_compress (
        .in0(partial[23:0]),
        .in1(partial[47:24]),
        .in2(partial[71:48]),
        .in3(partial[95:72]),
        .sum(sum),
        .carry(carry)
      );

      smvd_adder #(.WIDTH(24)) u_adder (
        .a(sum),
        .b(carry),
        .total(total)
      );

      always @(posedge prediction_clock) begin
        pred[18*i +: 18] <= total[23:6];
      end
    end
  endgenerate

endmodule
