// West readies and east copies of the window, original and descriptor buses. Every accepted
// west beat enters the three-entry east buffer of its bus, and a beat whose instance matches
// chain_pos is also handed to this copy's queues in the cycle it is accepted. A descriptor beat
// leaves east only after the window and original beats accepted with it or before it, which it
// learns one edge late from registered transfers, so each east ready stays inside its own buffer.
module smvd_east_copy (
  input clk,
  input rst_port_n,
  input rst_n,
  input scan_en,
  input chain_pos,
  input win_valid,
  input win_inst,
  input [1:0] win_bank,
  input [7:0] win_addr,
  input [127:0] win_data,
  output reg win_ready,
  input org_valid,
  input org_inst,
  input [5:0] org_addr,
  input [159:0] org_data,
  output reg org_ready,
  input dsc_valid,
  input dsc_inst,
  input dsc_last,
  input [63:0] dsc_data,
  output reg dsc_ready,
  input win_room,
  input org_room,
  output own_win_valid,
  output [1:0] own_win_bank,
  output [7:0] own_win_addr,
  output [127:0] own_win_data,
  output own_org_valid,
  output [5:0] own_org_addr,
  output [159:0] own_org_data,
  output own_dsc_valid,
  output own_dsc_last,
  output [63:0] own_dsc_data,
  output east_win_valid,
  output east_win_inst,
  output [1:0] east_win_bank,
  output [7:0] east_win_addr,
  output [127:0] east_win_data,
  input east_win_ready,
  output east_org_valid,
  output east_org_inst,
  output [5:0] east_org_addr,
  output [159:0] east_org_data,
  input east_org_ready,
  output east_dsc_valid,
  output east_dsc_inst,
  output east_dsc_last,
  output [63:0] east_dsc_data,
  input east_dsc_ready
);

  wire win_buffer_room;
  wire org_buffer_room;
  wire dsc_buffer_room;
  wire [1:0] win_level;
  wire [1:0] org_level;
  wire win_left;
  wire org_left;

  // West transfers
  wire win_take = win_valid & win_ready;
  wire org_take = org_valid & org_ready;
  wire dsc_take = dsc_valid & dsc_ready;

  // Own beats
  assign own_win_valid = win_take & (win_inst == chain_pos);
  assign own_win_bank = win_bank;
  assign own_win_addr = win_addr;
  assign own_win_data = win_data;

  assign own_org_valid = org_take & (org_inst == chain_pos);
  assign own_org_addr = org_addr;
  assign own_org_data = org_data;

  assign own_dsc_valid = dsc_take & (dsc_inst == chain_pos);
  assign own_dsc_last = dsc_last;
  assign own_dsc_data = dsc_data;

  // East buffers
  smvd_east_buffer #(
    .WIDTH(139)
  ) u_win_buffer (
    .clk(clk),
    .rst_port_n(rst_port_n),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(win_take),
    .push_data({win_inst, win_bank, win_addr, win_data}),
    .room(win_buffer_room),
    .level(win_level),
    .left(win_left),
    .out_valid(east_win_valid),
    .out_data({east_win_inst, east_win_bank, east_win_addr, east_win_data}),
    .out_ready(east_win_ready)
  );

  smvd_east_buffer #(
    .WIDTH(167)
  ) u_org_buffer (
    .clk(clk),
    .rst_port_n(rst_port_n),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(org_take),
    .push_data({org_inst, org_addr, org_data}),
    .room(org_buffer_room),
    .level(org_level),
    .left(org_left),
    .out_valid(east_org_valid),
    .out_data({east_org_inst, east_org_addr, east_org_data}),
    .out_ready(east_org_ready)
  );

  smvd_east_order #(
    .WIDTH(66)
  ) u_dsc_buffer (
    .clk(clk),
    .rst_port_n(rst_port_n),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(dsc_take),
    .push_data({dsc_inst, dsc_last, dsc_data}),
    .window_level(win_level),
    .window_push(win_take),
    .window_left(win_left),
    .original_level(org_level),
    .original_push(org_take),
    .original_left(org_left),
    .room(dsc_buffer_room),
    .out_valid(east_dsc_valid),
    .out_data({east_dsc_inst, east_dsc_last, east_dsc_data}),
    .out_ready(east_dsc_ready)
  );

  // West readies, for room after this edge. The buffers leave out this edge's east transfers
  // because the east ready inputs arrive too late to cross the macro. The descriptor ready has no
  // term for the own store because the host's credits keep it from overfilling.
  always @(posedge clk) begin
    if (!rst_port_n) begin
      win_ready <= 1'b0;
      org_ready <= 1'b0;
      dsc_ready <= 1'b0;
    end else begin
      win_ready <= win_buffer_room & win_room & rst_n;
      org_ready <= org_buffer_room & org_room & rst_n;
      dsc_ready <= dsc_buffer_room & rst_n;
    end
  end

endmodule
