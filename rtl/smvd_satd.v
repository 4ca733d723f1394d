// 8x8 Hadamard SATD of one residual sub-block
//
// We collect each residual row from its lane groups, give it the row transform in two registered
// butterfly stages and write it into an 8x8 transpose buffer, whose rows are clock-gated. After
// row 7 the buffer is read one column per cycle through the column transform (two stages), the
// magnitudes and their sum (two stages) and an accumulator that starts at the rounding constant.
// The column pass ends long before the next candidate's first row reaches the buffer.
module smvd_satd #(
  parameter LANES = 4
) (
  input                     clk,
  input                     rst_n,
  input                     scan_en,
  input                     rs_valid,
  input      [11*LANES-1:0] rs_data,
  input      [1:0]          rs_group,
  input      [2:0]          rs_row,
  input                     rs_sub_last,
  input                     rs_off_last,
  input      [4:0]          rs_index,
  input                     rs_entry,
  output reg                sd_valid,
  output     [19:0]         sd_value,
  output reg                sd_sub_last,
  output reg                sd_off_last,
  output reg [4:0]          sd_index,
  output reg                sd_entry
);

  localparam GROUPS = 8 / LANES;
  localparam [1:0] LAST_GROUP = (LANES == 4) ? 2'd1 : 2'd3;

  // Row assembly
  wire [11*LANES*(GROUPS-1)-1:0] row_held;

  genvar g;
  generate
    for (g = 0; g < GROUPS - 1; g = g + 1) begin : groups
      reg [11*LANES-1:0] beat;

      always @(posedge clk) begin
        if (rs_valid && rs_group == g) begin
          beat <= rs_data;
        end
      end

      assign row_held[11*LANES*g +: 11*LANES] = beat;
    end
  endgenerate

  wire [87:0] row = {rs_data, row_held};
  wire row_complete = rs_valid && rs_group == LAST_GROUP;

  // Row transform, strides 1 and 2
  wire [103:0] row_level2;

  smvd_hadamard4 #(.WIDTH(11), .FIRST(1), .SECOND(2)) u_row_first (
    .data_in(row),
    .data_out(row_level2)
  );

  reg row_partial_valid;
  reg [2:0] row_partial_index;
  reg [103:0] row_partial;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_partial_valid <= 1'b0;
    end else begin
      row_partial_valid <= row_complete;
    end
  end

  always @(posedge clk) begin
    row_partial_index <= rs_row;
    row_partial <= row_level2;
  end

  // Row transform, stride 4
  wire [111:0] row_coefficients;

  smvd_butterfly #(.WIDTH(13), .STRIDE(4)) u_row_level3 (
    .data_in(row_partial),
    .data_out(row_coefficients)
  );

  // Transpose buffer
  wire [895:0] transpose;
  wire [7:0] row_clock;

  genvar r;
  generate
    for (r = 0; r < 8; r = r + 1) begin : rows
      smvd_clock_gate u_gate (
        .clk(clk),
        .enable(row_partial_valid && row_partial_index == r),
        .test_enable(scan_en),
        .gated_clk(row_clock[r])
      );

      reg [111:0] coefficient_row;

      always @(posedge row_clock[r]) begin
        coefficient_row <= row_coefficients;
      end

      assign transpose[112*r +: 112] = coefficient_row;
    end
  endgenerate

  // Column sequence, one-hot
  reg [7:0] column_select;

  always @(posedge clk) begin
    if (!rst_n) begin
      column_select <= 8'd0;
    end else begin
      column_select <= {column_select[6:0], row_partial_valid && row_partial_index == 3'd7};
    end
  end

  // Column read
  reg [111:0] column_data;
  integer c;
  integer i;

  always @(*) begin
    column_data = 112'd0;
    for (c = 0; c < 8; c = c + 1) begin
      for (i = 0; i < 8; i = i + 1) begin
        column_data[14*i +: 14] = column_data[14*i +: 14] |
                                  ({14{column_select[c]}} & transpose[112*i + 14*c +: 14]);
      end
    end
  end

  wire [119:0] column_level1;

  smvd_butterfly #(.WIDTH(14), .STRIDE(1)) u_column_level1 (
    .data_in(column_data),
    .data_out(column_level1)
  );

  reg [119:0] column_partial;

  always @(posedge clk) begin
    column_partial <= column_level1;
  end

  // Column transform, strides 2 and 4
  wire [135:0] column_coefficients;

  smvd_hadamard4 #(.WIDTH(15), .FIRST(2), .SECOND(4)) u_column_second (
    .data_in(column_partial),
    .data_out(column_coefficients)
  );

  reg [135:0] coefficients;

  always @(posedge clk) begin
    coefficients <= column_coefficients;
  end

  // Magnitudes and pair sums
  // A magnitude is taken as the ones' complement of a negative coefficient, and the sign bits
  // are added back as carries over this stage, the column sum and the accumulator. Residuals
  // lie within +-1023, so every magnitude is at most 65472 and a column sum fits 19 bits.
  wire [67:0] pair_sum;
  wire [3:0] pair_sign;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : pairs
      wire [16:0] even = coefficients[34*k +: 17];
      wire [16:0] odd = coefficients[34*k + 17 +: 17];
      wire [15:0] even_ones = even[15:0] ^ {16{even[16]}};
      wire [15:0] odd_ones = odd[15:0] ^ {16{odd[16]}};
      wire [17:0] both = {1'b0, even_ones, 1'b1} + {1'b0, odd_ones, even[16]};

      assign pair_sum[17*k +: 17] = both[17:1];
      assign pair_sign[k] = odd[16];
    end
  endgenerate

  reg [67:0] pair_sums;
  reg [3:0] pair_signs;

  always @(posedge clk) begin
    pair_sums <= pair_sum;
    pair_signs <= pair_sign;
  end

  // Column sum
  wire [18:0] column_total;

  smvd_add4 #(.WIDTH(19)) u_column_sum (
    .a({2'b00, pair_sums[16:0]}),
    .b({2'b00, pair_sums[33:17]}),
    .c({2'b00, pair_sums[50:34]}),
    .d({2'b00, pair_sums[67:51]}),
    .carry0(pair_signs[0]),
    .carry1(pair_signs[1]),
    .carry2(pair_signs[2]),
    .sum(column_total)
  );

  reg [18:0] column_sum;
  reg column_sign;

  always @(posedge clk) begin
    column_sum <= column_total;
    column_sign <= pair_signs[3];
  end

  // Stage valids with first and last column marks
  reg [3:0] stage_valid;
  reg [3:0] stage_first;
  reg [3:0] stage_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
      stage_first <= 4'd0;
      stage_last <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], |column_select};
      stage_first <= {stage_first[2:0], column_select[0]};
      stage_last <= {stage_last[2:0], column_select[7]};
    end
  end

  // Accumulator, preset with 2 for rounding
  reg [21:0] total;
  wire [21:0] base = stage_first[3] ? 22'd2 : total;
  wire [22:0] accumulated = {base, 1'b1} + {3'b000, column_sum, column_sign};

  always @(posedge clk) begin
    if (stage_valid[3]) begin
      total <= accumulated[22:1];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sd_valid <= 1'b0;
    end else begin
      sd_valid <= stage_last[3];
    end
  end

  assign sd_value = total[21:2];

  // Candidate sideband
  always @(posedge clk) begin
    if (rs_valid) begin
      sd_sub_last <= rs_sub_last;
      sd_off_last <= rs_off_last;
      sd_index <= rs_index;
      sd_entry <= rs_entry;
    end
  end

endmodule
