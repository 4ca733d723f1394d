// Head register of an east buffer, which drives the east outputs. It loads through its clock gate
// when it is empty or its beat leaves, from the oldest entry behind it or else from the west. The
// read pointer and the top level bit that choose the source are kept in one copy for every 16
// head bits, because a single register of each drove 139 to 167 selects through a chain of
// buffers that took 800 ps at SS.
module smvd_east_head #(
  parameter WIDTH = 8
) (
  input clk,
  input rst_n,
  input scan_en,
  input pop,
  input refill,
  input level_stay_high,
  input level_leave_high,
  input [WIDTH-1:0] push_data,
  input [WIDTH-1:0] first_data,
  input [WIDTH-1:0] second_data,
  output [WIDTH-1:0] out_data
);

  localparam COPIES = (WIDTH + 15) / 16;
  localparam SPAN = (WIDTH + COPIES - 1) / COPIES;

  wire head_clk;

  // The east ready reaches the head only through this enable. The clock tree copies the gate for
  // every 16 flip-flops, so the ready drives about ten enables instead of a select on every bit.
  smvd_clock_gate u_gate (
    .clk(clk),
    .enable(refill),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  genvar copy;
  generate
    for (copy = 0; copy < COPIES; copy = copy + 1) begin : source
      localparam LOW = copy * SPAN;
      localparam HIGH = (LOW + SPAN < WIDTH) ? LOW + SPAN - 1 : WIDTH - 1;

      reg read_select;
      reg level_high;
      reg [HIGH-LOW:0] head;

      always @(posedge clk) begin
        if (!rst_n) begin
          read_select <= 1'b0;
          level_high <= 1'b0;
        end else begin
          read_select <= pop ? level_high ^ read_select : read_select;
          level_high <= pop ? level_leave_high : level_stay_high;
        end
      end

      always @(posedge head_clk) begin
        head <= level_high ? (read_select ? second_data[HIGH:LOW] : first_data[HIGH:LOW])
                           : push_data[HIGH:LOW];
      end

      assign out_data[HIGH:LOW] = head;
    end
  endgenerate

endmodule
