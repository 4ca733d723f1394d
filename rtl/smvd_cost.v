// Offset cost and best offset of a job
//
// Rates wait in a four-entry queue, and the accumulator is loaded with the next rate as soon as
// it is free, so the SATD of each sub-block adds straight onto it. At the last sub-block of an
// offset the total is registered, and in the next cycle it is compared with the best cost of the
// job. The first offset of a job always loads, and a later one replaces the best only when
// strictly cheaper, so ties go to the earlier offset.
module smvd_cost (
  input             clk,
  input             rst_n,
  input             sd_valid,
  input      [19:0] sd_value,
  input             sd_sub_last,
  input             sd_off_last,
  input      [4:0]  sd_index,
  input             sd_entry,
  input             rate_valid,
  input      [14:0] rate_value,
  output reg        done_valid,
  output reg        done_entry,
  output reg [23:0] done_cost,
  output reg [4:0]  done_index
);

  // Rate queue
  reg [59:0] rates;
  reg [1:0] rate_write;
  reg [1:0] rate_read;
  reg [2:0] rate_count;
  reg loaded;

  wire rate_take = !loaded && rate_count != 3'd0;
  wire offset_end = sd_valid && sd_sub_last;

  // Each entry is written at a constant offset, because a variable offset becomes a part
  // select with a negative index in the Yosys netlist, and Verilator reads that wrongly.
  integer entry;

  always @(posedge clk) begin
    for (entry = 0; entry < 4; entry = entry + 1) begin
      if (rate_valid && rate_write == entry) begin
        rates[15*entry +: 15] <= rate_value;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rate_write <= 2'd0;
      rate_read <= 2'd0;
      rate_count <= 3'd0;
    end else begin
      if (rate_valid) begin
        rate_write <= rate_write + 2'd1;
      end
      if (rate_take) begin
        rate_read <= rate_read + 2'd1;
      end
      rate_count <= rate_count + {2'd0, rate_valid} - {2'd0, rate_take};
    end
  end

  // Accumulator
  // The sequencer pushes every rate before the first SATD of its offset arrives, so the
  // accumulator always holds the rate by then.
  reg [23:0] running;
  wire [23:0] sum = running + {4'd0, sd_value};

  always @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (rate_take) begin
      loaded <= 1'b1;
    end else if (offset_end) begin
      loaded <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rate_take) begin
      running <= {9'd0, rates[15*rate_read +: 15]};
    end else if (sd_valid) begin
      running <= sum;
    end
  end

  // Offset total
  reg total_valid;
  reg total_last;
  reg [4:0] total_index;
  reg [23:0] total;

  always @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= offset_end;
    end
  end

  always @(posedge clk) begin
    if (offset_end) begin
      total <= sum;
      total_last <= sd_off_last;
      total_index <= sd_index;
      done_entry <= sd_entry;
    end
  end

  // Compare and update
  wire better = total_index == 5'd0 || total < done_cost;

  always @(posedge clk) begin
    if (total_valid && better) begin
      done_cost <= total;
      done_index <= total_index;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= total_valid && total_last;
    end
  end

endmodule
