// Window read and span alignment of one list
//
// A command needs the word that holds its first column and the word after it, and the two always
// lie in different banks. A bank is read only when its word differs from the one it read last, or
// on the first command of a candidate, so that a reloaded slot is never served from the register.
// Each word is registered as it leaves its bank, and the next stage selects the L + 7 samples that
// start at the command's column.
module smvd_window_read #(
  parameter LANES = 4
) (
  input                           clk,
  input                           rst_n,
  input                           cmd_valid,
  input      [1:0]                cmd_slot,
  input      [4:0]                cmd_row,
  input      [5:0]                cmd_col,
  output                          bank0_rd_en,
  output     [7:0]                bank0_rd_addr,
  input      [127:0]              bank0_rd_data,
  output                          bank1_rd_en,
  output     [7:0]                bank1_rd_addr,
  input      [127:0]              bank1_rd_data,
  output reg                      span_valid,
  output reg [(LANES+7)*10-1:0]   span,
  input                           cmd_first
);

  localparam SPAN_BITS = (LANES + 7) * 10;

  // Word addresses
  // Commands stay below column 24, so the first word is 0 or 1. Word 2 is the only one at the odd
  // address of its row, and it lies in the bank whose number equals the row parity.
  wire word_high = cmd_col >= 6'd12;
  wire [3:0] column_in_word = cmd_col[3:0] - {word_high, word_high, 2'b00};
  wire low_bank = word_high ^ cmd_row[0];

  assign bank0_rd_addr = {cmd_slot, cmd_row, word_high & ~cmd_row[0]};
  assign bank1_rd_addr = {cmd_slot, cmd_row, word_high & cmd_row[0]};

  // Read skipping
  reg [7:0] bank0_last_address;
  reg [7:0] bank1_last_address;

  assign bank0_rd_en = cmd_valid & (cmd_first | (bank0_rd_addr != bank0_last_address));
  assign bank1_rd_en = cmd_valid & (cmd_first | (bank1_rd_addr != bank1_last_address));

  always @(posedge clk) begin
    if (bank0_rd_en) begin
      bank0_last_address <= bank0_rd_addr;
    end
  end

  always @(posedge clk) begin
    if (bank1_rd_en) begin
      bank1_last_address <= bank1_rd_addr;
    end
  end

  // Read data cycle
  reg read_valid;
  reg bank0_reading;
  reg bank1_reading;
  reg [3:0] read_column;
  reg read_low_bank;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      bank0_reading <= 1'b0;
      bank1_reading <= 1'b0;
    end else begin
      read_valid <= cmd_valid;
      bank0_reading <= bank0_rd_en;
      bank1_reading <= bank1_rd_en;
    end
  end

  always @(posedge clk) begin
    read_column <= column_in_word;
    read_low_bank <= low_bank;
  end

  // Word registers
  // No scan enable reaches this unit, so the words hold by a load enable and not by a clock gate.
  reg [119:0] bank0_word;
  reg [119:0] bank1_word;
  reg align_valid;
  reg [3:0] align_column;
  reg align_low_bank;

  always @(posedge clk) begin
    if (bank0_reading) begin
      bank0_word <= bank0_rd_data[119:0];
    end
  end

  always @(posedge clk) begin
    if (bank1_reading) begin
      bank1_word <= bank1_rd_data[119:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    align_column <= read_column;
    align_low_bank <= read_low_bank;
  end

  // Span selection
  wire [119:0] low_word = align_low_bank ? bank1_word : bank0_word;
  wire [119:0] high_word = align_low_bank ? bank0_word : bank1_word;
  wire [239:0] word_pair = {high_word, low_word};

  always @(posedge clk) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= align_valid;
    end
  end

  wire [239:0] shift_one = align_column[0] ? word_pair >> 10 : word_pair;
  wire [239:0] shift_two = align_column[1] ? shift_one >> 20 : shift_one;
  wire [239:0] shift_four = align_column[2] ? shift_two >> 40 : shift_two;
  wire [239:0] shift_eight = align_column[3] ? shift_four >> 80 : shift_four;

  always @(posedge clk) begin
    span <= shift_eight[SPAN_BITS-1:0];
  end

endmodule
