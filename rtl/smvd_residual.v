// Average of the two predictions and residual against the original row
module smvd_residual #(
  parameter LANES = 4
) (
  input                          clk,
  input                          rst_n,
  input      [159:0]             org_rd_data,
  input                          org_take,
  input                          org_half,
  input                          pred0_valid,
  input      [18*LANES-1:0]      pred0,
  input                          pred1_valid,
  input      [18*LANES-1:0]      pred1,
  input                          dp_valid,
  input      [1:0]               dp_group,
  input      [2:0]               dp_row,
  input                          dp_sub_last,
  input                          dp_off_last,
  input      [4:0]               dp_index,
  input                          dp_entry,
  output reg                     rs_valid,
  output reg [11*LANES-1:0]      rs_data,
  output reg [1:0]               rs_group,
  output reg [2:0]               rs_row,
  output reg                     rs_sub_last,
  output reg                     rs_off_last,
  output reg [4:0]               rs_index,
  output reg                     rs_entry
);

  localparam [1:0] GROUP_MASK = (LANES == 4) ? 2'd1 : 2'd3;

  // Original half row
  reg [79:0] original_row;

  always @(posedge clk) begin
    if (org_take) begin
      original_row <= org_half ? org_rd_data[159:80] : org_rd_data[79:0];
    end
  end

  // Average, clip and subtract per lane
  // We take the unclipped residual in one sum, since original - ((p0 + p1 + 16) >> 5) equals
  // (32 original - p0 - p1 + 15) >> 5, and decide the clip from a separate sum of the two
  // predictions, so the path holds a single carry chain.
  wire [1:0] group = dp_group & GROUP_MASK;
  wire [11*LANES-1:0] residual;

  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : lanes
      wire [17:0] prediction0 = pred0[18*i +: 18];
      wire [17:0] prediction1 = pred1[18*i +: 18];
      wire [9:0] original = original_row[10*(LANES*group + i) +: 10];

      // Clip conditions
      wire [19:0] extended0 = {{2{prediction0[17]}}, prediction0};
      wire [19:0] extended1 = {{2{prediction1[17]}}, prediction1};
      wire [19:0] sum = extended0 + extended1 + 20'd16;
      wire below = sum[19];
      wire above = !sum[19] && (|sum[18:15]);

      // Unclipped residual
      wire [20:0] difference;

      smvd_add4 #(.WIDTH(21)) u_difference (
        .a({6'd0, original, 5'b01111}),
        .b(~{{3{prediction0[17]}}, prediction0}),
        .c(~{{3{prediction1[17]}}, prediction1}),
        .d(21'd0),
        .carry0(1'b1),
        .carry1(1'b1),
        .carry2(1'b0),
        .sum(difference)
      );

      assign residual[11*i +: 11] = below ? {1'b0, original} :
                                    above ? {1'b0, original} - 11'd1023 :
                                    difference[15:5];
    end
  endgenerate

  // Output registers
  always @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= dp_valid;
    end
  end

  always @(posedge clk) begin
    rs_data <= residual;
    rs_group <= dp_group;
    rs_row <= dp_row;
    rs_sub_last <= dp_sub_last;
    rs_off_last <= dp_off_last;
    rs_index <= dp_index;
    rs_entry <= dp_entry;
  end

endmodule
