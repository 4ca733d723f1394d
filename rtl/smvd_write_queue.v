// Two-entry write queue of one memory with entered and written counts
module smvd_write_queue #(
  parameter ADDRESS_BITS = 8,
  parameter DATA_BITS = 128
) (
  input                     clk,
  input                     rst_n,
  input                     scan_en,
  input                     push,
  input  [ADDRESS_BITS-1:0] push_addr,
  input  [DATA_BITS-1:0]    push_data,
  output                    room,
  output                    wr_valid,
  output [ADDRESS_BITS-1:0] wr_addr,
  output [DATA_BITS-1:0]    wr_data,
  input                     wr_grant,
  output reg [3:0]          entered,
  output reg [3:0]          written
);

  localparam WORD_BITS = ADDRESS_BITS + DATA_BITS;

  reg [1:0] count;
  reg       push_pointer;
  reg       pop_pointer;

  wire [WORD_BITS-1:0] entry0;
  wire [WORD_BITS-1:0] entry1;

  // Occupancy after this edge
  wire [1:0] next_count = count + {1'b0, push} - {1'b0, wr_grant};

  assign room = ~next_count[1];
  assign wr_valid = count != 2'd0;
  assign {wr_addr, wr_data} = pop_pointer ? entry1 : entry0;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      push_pointer <= 1'b0;
      pop_pointer <= 1'b0;
      entered <= 4'd0;
      written <= 4'd0;
    end else begin
      count <= next_count;
      if (push) begin
        push_pointer <= ~push_pointer;
        entered <= entered + 4'd1;
      end
      if (wr_grant) begin
        pop_pointer <= ~pop_pointer;
        written <= written + 4'd1;
      end
    end
  end

  // Storage, loaded through clock gates
  smvd_gated_register #(
    .WIDTH(WORD_BITS)
  ) u_entry0 (
    .clk(clk),
    .scan_en(scan_en),
    .load(push & ~push_pointer),
    .d({push_addr, push_data}),
    .q(entry0)
  );

  smvd_gated_register #(
    .WIDTH(WORD_BITS)
  ) u_entry1 (
    .clk(clk),
    .scan_en(scan_en),
    .load(push & push_pointer),
    .d({push_addr, push_data}),
    .q(entry1)
  );

endmodule
