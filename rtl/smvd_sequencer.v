// Job sequencer
//
// Kept descriptor beats are parsed into a two-entry store, and the stored jobs issue in order,
// one candidate per slot of 16 row times, of which 15 carry a read command to both window read
// units. While a slot runs, a short pipeline prepares the next candidate (offset, window position,
// filter phases and the offset's rate), and a delay line of the command sideband drives the
// original read and the datapath sideband. A job's first command waits for the write fence, and
// results leave in order through a two-entry result queue.
module smvd_sequencer #(
  parameter LANES = 4
) (
  input             clk,
  input             rst_port_n,
  input             rst_n,
  input             scan_en,
  input             own_dsc_valid,
  input             own_dsc_last,
  input      [63:0] own_dsc_data,
  input      [15:0] win_entered,
  input      [15:0] win_written,
  input      [3:0]  org_entered,
  input      [3:0]  org_written,
  output reg        cmd0_valid,
  output reg [1:0]  cmd0_slot,
  output reg [4:0]  cmd0_row,
  output reg [5:0]  cmd0_col,
  output reg [3:0]  cmd0_hrow,
  output reg [1:0]  cmd0_group,
  output reg [1:0]  cmd0_frac_x,
  output reg [1:0]  cmd0_frac_y,
  output reg        cmd1_valid,
  output reg [1:0]  cmd1_slot,
  output reg [4:0]  cmd1_row,
  output reg [5:0]  cmd1_col,
  output reg [3:0]  cmd1_hrow,
  output reg [1:0]  cmd1_group,
  output reg [1:0]  cmd1_frac_x,
  output reg [1:0]  cmd1_frac_y,
  output reg        org_rd_en,
  output reg [5:0]  org_rd_addr,
  output reg        org_take,
  output reg        org_half,
  output reg        dp_valid,
  output reg [1:0]  dp_group,
  output reg [2:0]  dp_row,
  output reg        dp_sub_last,
  output reg        dp_off_last,
  output reg [4:0]  dp_index,
  output reg        dp_entry,
  output reg        rate_valid,
  output reg [14:0] rate_value,
  input             done_valid,
  input             done_entry,
  input      [23:0] done_cost,
  input      [4:0]  done_index,
  output reg        res_valid,
  output     [63:0] res_data,
  input             res_ready,
  output reg        status_busy,
  output reg        status_overflow,
  output reg        status_malformed,
  output reg [15:0] status_jobs,
  input             status_clear
);

  localparam [1:0] LAST_GROUP = 8 / LANES - 1;
  localparam [5:0] LANE_STEP = LANES;

  // Header bits kept per entry: tag, size, count, slots, phases, lambda
  localparam HEADER_BITS = 51;

  // Entry state
  reg [1:0] entry_used;
  reg [1:0] entry_complete;
  reg [1:0] entry_malformed;
  reg [1:0] entry_issued;
  reg [1:0] entry_result;
  reg [1:0] entry_fenced;
  reg [4:0] fence_met0;
  reg [4:0] fence_met1;
  reg [19:0] fence_count0;
  reg [19:0] fence_count1;

  reg fill_pointer;
  reg issue_pointer;
  reg result_pointer;
  reg head_pointer;

  wire [2*HEADER_BITS-1:0] store_header;
  wire [63:0] store_vector;
  wire [767:0] store_offsets;

  wire result_transfer = res_valid & res_ready;

  // Descriptor fill
  reg       fill_active;
  reg       fill_drop;
  reg       fill_entry;
  reg [3:0] fill_beat;
  reg [4:0] fill_count;
  reg       fill_bad;

  wire first_beat = own_dsc_valid & ~fill_active;
  wire store_room = ~entry_used[fill_pointer] | result_transfer;
  wire keep_first = first_beat & store_room;
  wire drop_first = first_beat & ~store_room;
  wire keep_beat = own_dsc_valid & (fill_active ? ~fill_drop : store_room);
  wire beat_entry = fill_active ? fill_entry : fill_pointer;
  wire complete_now = keep_beat & own_dsc_last;

  // Offset range check, -16 to 16 in each component
  wire [2:0] beat_group = fill_beat[2:0] - 3'd2;
  wire [3:0] offset_bad;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : range_check
      wire [5:0] dx = own_dsc_data[16*k+5:16*k];
      wire [5:0] dy = own_dsc_data[16*k+13:16*k+8];
      wire dx_ok = (dx[5:4] == 2'b00) | (dx[5:4] == 2'b11) | (dx == 6'd16);
      wire dy_ok = (dy[5:4] == 2'b00) | (dy[5:4] == 2'b11) | (dy == 6'd16);
      wire [4:0] index = {beat_group, 2'b00} + k;
      assign offset_bad[k] = (index <= fill_count) & ~(dx_ok & dy_ok);
    end
  endgenerate

  wire [3:0] expected_last = 4'd2 + {1'b0, fill_count[4:2]};
  wire beat_bad = fill_active & (fill_beat >= 4'd2) & (|offset_bad);
  wire malformed_now = ~fill_active | fill_bad | beat_bad | (fill_beat != expected_last);

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_drop <= 1'b0;
      fill_entry <= 1'b0;
      fill_beat <= 4'd0;
      fill_count <= 5'd0;
      fill_bad <= 1'b0;
    end else if (own_dsc_valid) begin
      fill_active <= ~own_dsc_last;
      if (first_beat) begin
        fill_drop <= drop_first;
        fill_entry <= fill_pointer;
        fill_beat <= 4'd1;
        fill_count <= own_dsc_data[14:10];
        fill_bad <= 1'b0;
      end else begin
        fill_beat <= fill_beat + {3'd0, fill_beat != 4'd15};
        fill_bad <= fill_bad | beat_bad;
      end
    end
  end

  // Descriptor store, one clock gate per entry and beat, with the beat's valid last in each enable
  wire [19:0] store_load;

  genvar entry;
  genvar group;
  generate
    for (entry = 0; entry < 2; entry = entry + 1) begin : store
      wire header_armed = ~fill_active & (fill_pointer == entry);
      wire data_armed = fill_active & ~fill_drop & (fill_entry == entry);

      assign store_load[10*entry] = own_dsc_valid & header_armed & store_room;
      assign store_load[10*entry+1] = own_dsc_valid & data_armed & (fill_beat == 4'd1);

      smvd_gated_register #(
        .WIDTH(HEADER_BITS)
      ) u_header (
        .clk(clk),
        .scan_en(scan_en),
        .load(store_load[10*entry]),
        .d({own_dsc_data[63:40], own_dsc_data[27:16], own_dsc_data[14:0]}),
        .q(store_header[HEADER_BITS*entry+HEADER_BITS-1:HEADER_BITS*entry])
      );

      smvd_gated_register #(
        .WIDTH(32)
      ) u_vector (
        .clk(clk),
        .scan_en(scan_en),
        .load(store_load[10*entry+1]),
        .d(own_dsc_data[31:0]),
        .q(store_vector[32*entry+31:32*entry])
      );

      for (group = 0; group < 8; group = group + 1) begin : offsets
        assign store_load[10*entry+2+group] = own_dsc_valid & data_armed & (fill_beat == group + 2);

        smvd_gated_register #(
          .WIDTH(48)
        ) u_offsets (
          .clk(clk),
          .scan_en(scan_en),
          .load(store_load[10*entry+2+group]),
          .d({own_dsc_data[61:56], own_dsc_data[53:48], own_dsc_data[45:40], own_dsc_data[37:32],
              own_dsc_data[29:24], own_dsc_data[21:16], own_dsc_data[13:8], own_dsc_data[5:0]}),
          .q(store_offsets[384*entry+48*group+47:384*entry+48*group])
        );
      end
    end
  endgenerate

  // Fence snapshot one edge after the last beat, when the entered counts include its own cycle
  reg snapshot_pending;
  reg snapshot_entry;

  wire [19:0] entered = {org_entered, win_entered};
  wire [19:0] written = {org_written, win_written};
  wire [4:0] drained;
  wire [4:0] reached0;
  wire [4:0] reached1;

  generate
    for (k = 0; k < 5; k = k + 1) begin : fence_compare
      assign drained[k] = entered[4*k+3:4*k] == written[4*k+3:4*k];
      assign reached0[k] = fence_count0[4*k+3:4*k] == written[4*k+3:4*k];
      assign reached1[k] = fence_count1[4*k+3:4*k] == written[4*k+3:4*k];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      snapshot_pending <= 1'b0;
      snapshot_entry <= 1'b0;
    end else begin
      snapshot_pending <= complete_now;
      snapshot_entry <= beat_entry;
    end
  end

  // Written counts move by one at most per edge, so a reached count stays met
  always @(posedge clk) begin
    if (snapshot_pending & ~snapshot_entry) begin
      fence_count0 <= entered;
      fence_met0 <= drained;
    end else begin
      fence_met0 <= fence_met0 | reached0;
    end
    if (snapshot_pending & snapshot_entry) begin
      fence_count1 <= entered;
      fence_met1 <= drained;
    end else begin
      fence_met1 <= fence_met1 | reached1;
    end
  end

  // Candidate cursor
  reg [4:0] issue_index;
  reg [1:0] issue_sub;

  wire [HEADER_BITS-1:0] issue_header = issue_pointer ? store_header[2*HEADER_BITS-1:HEADER_BITS]
                                                      : store_header[HEADER_BITS-1:0];
  wire [1:0] issue_size = issue_header[9:8];
  wire [4:0] issue_count = issue_header[14:10];

  wire issue_ready = entry_used[issue_pointer] & entry_complete[issue_pointer] & ~entry_issued[issue_pointer];
  wire issue_skip = issue_ready & entry_malformed[issue_pointer];

  // Sub-blocks in raster order: 16x8 steps in x, 8x16 in y, 16x16 in both
  wire issue_sx = issue_size[0] & issue_sub[0];
  wire issue_sy = issue_size[1] & (issue_size[0] ? issue_sub[1] : issue_sub[0]);
  wire issue_sub_last = issue_sub == {issue_size == 2'd3, issue_size != 2'd0};
  wire issue_offset_last = issue_index == issue_count;

  reg [4:0] prepare_stage;
  reg       next_full;

  wire start;

  wire launch = issue_ready & ~entry_malformed[issue_pointer] & ~(|prepare_stage) & ~next_full;
  wire issue_done = issue_skip | (launch & issue_sub_last & issue_offset_last);

  wire [4:0] index_after = issue_offset_last ? 5'd0 : issue_index + 5'd1;
  wire advance_index = launch & issue_sub_last;
  wire issue_pointer_next = issue_pointer ^ issue_done;
  wire [4:0] issue_index_next = advance_index ? index_after : issue_index;

  // The offset select is decoded one edge ahead into a one-hot register, which keeps the decode
  // off the path through the 16-way select of the stored offset beats
  reg [15:0] issue_beat;
  reg [47:0] issue_group;
  integer beat_select;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer <= 1'b0;
      issue_index <= 5'd0;
      issue_sub <= 2'd0;
      issue_beat <= 16'd1;
    end else begin
      issue_pointer <= issue_pointer_next;
      issue_index <= issue_index_next;
      if (launch)
        issue_sub <= issue_sub_last ? 2'd0 : issue_sub + 2'd1;
      issue_beat <= 16'd1 << {issue_pointer_next, issue_index_next[4:2]};
    end
  end

  always @(*) begin
    issue_group = 48'd0;
    for (beat_select = 0; beat_select < 16; beat_select = beat_select + 1)
      issue_group = issue_group | ({48{issue_beat[beat_select]}} & store_offsets[48*beat_select+:48]);
  end

  wire [11:0] issue_offset = issue_group[12*issue_index[1:0]+:12];

  // Prepare stage 0: offset and candidate fields
  reg       prepare_entry;
  reg [4:0] prepare_index;
  reg       prepare_sx;
  reg       prepare_sy;
  reg       prepare_sub_first;
  reg       prepare_sub_last;
  reg       prepare_offset_last;
  reg       prepare_job_first;
  reg [5:0] prepare_dx;
  reg [5:0] prepare_dy;

  always @(posedge clk) begin
    if (launch) begin
      prepare_entry <= issue_pointer;
      prepare_index <= issue_index;
      prepare_sx <= issue_sx;
      prepare_sy <= issue_sy;
      prepare_sub_first <= issue_sub == 2'd0;
      prepare_sub_last <= issue_sub_last;
      prepare_offset_last <= issue_offset_last;
      prepare_job_first <= (issue_sub == 2'd0) & (issue_index == 5'd0);
      prepare_dx <= issue_offset[5:0];
      prepare_dy <= issue_offset[11:6];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      prepare_stage <= 5'd0;
      next_full <= 1'b0;
    end else begin
      prepare_stage <= {prepare_stage[3:0], launch};
      if (prepare_stage[4])
        next_full <= 1'b1;
      else if (start)
        next_full <= 1'b0;
    end
  end

  wire [HEADER_BITS-1:0] prepare_header = prepare_entry ? store_header[2*HEADER_BITS-1:HEADER_BITS]
                                                        : store_header[HEADER_BITS-1:0];
  wire [31:0] prepare_vector = prepare_entry ? store_vector[63:32] : store_vector[31:0];
  wire [1:0] prepare_win_slot = prepare_header[16:15];
  wire [1:0] prepare_org_slot = prepare_header[18:17];
  wire [1:0] frac0_x = prepare_header[20:19];
  wire [1:0] frac0_y = prepare_header[22:21];
  wire [1:0] frac1_x = prepare_header[24:23];
  wire [1:0] frac1_y = prepare_header[26:25];
  wire [23:0] lambda = prepare_header[50:27];

  // Prepare stage 1: quarter-sample positions, integer parts and phases
  wire [6:0] dx_wide = {prepare_dx[5], prepare_dx};
  wire [6:0] dy_wide = {prepare_dy[5], prepare_dy};
  wire [6:0] q0_x = {5'd0, frac0_x} + dx_wide;
  wire [6:0] q0_y = {5'd0, frac0_y} + dy_wide;
  wire [6:0] q1_x = {5'd0, frac1_x} - dx_wide;
  wire [6:0] q1_y = {5'd0, frac1_y} - dy_wide;

  reg [5:0] next_col0;
  reg [5:0] next_col1;
  reg [4:0] next_row0;
  reg [4:0] next_row1;
  reg [1:0] next_frac0_x;
  reg [1:0] next_frac0_y;
  reg [1:0] next_frac1_x;
  reg [1:0] next_frac1_y;

  always @(posedge clk) begin
    next_col0 <= 6'd4 + {2'd0, prepare_sx, 3'd0} + {q0_x[6], q0_x[6:2]};
    next_col1 <= 6'd4 + {2'd0, prepare_sx, 3'd0} + {q1_x[6], q1_x[6:2]};
    next_row0 <= 5'd4 + {1'd0, prepare_sy, 3'd0} + q0_y[6:2];
    next_row1 <= 5'd4 + {1'd0, prepare_sy, 3'd0} + q1_y[6:2];
    next_frac0_x <= q0_x[1:0];
    next_frac0_y <= q0_y[1:0];
    next_frac1_x <= q1_x[1:0];
    next_frac1_y <= q1_y[1:0];
  end

  // Rate. The difference v and v - 1 are summed side by side, so that the magnitude of a
  // negative v is simply the inverse of v - 1. The Golomb lengths follow, then lambda times the
  // length as a compressed sum of seven shifted rows, and the final add in two halves.
  reg [16:0] difference_x;
  reg [16:0] difference_y;
  reg [15:0] below_x;
  reg [15:0] below_y;
  reg [6:0]  rate_length;
  reg [30:0] rate_sum;
  reg [30:0] rate_carry;
  reg [14:0] rate_sum_high;
  reg [14:0] rate_carry_high;
  reg        rate_carry_middle;
  reg [14:0] next_rate;

  function [5:0] golomb_length;
    input [15:0] magnitude;
    integer position;
    begin
      golomb_length = 6'd1;
      for (position = 0; position < 16; position = position + 1)
        if (magnitude[position])
          golomb_length = 6'd3 + {position[4:0], 1'b0};
    end
  endfunction

  wire [16:0] mvd_x = {prepare_vector[15], prepare_vector[15:0]};
  wire [16:0] mvd_y = {prepare_vector[31], prepare_vector[31:16]};
  wire [16:0] dx_long = {{11{prepare_dx[5]}}, prepare_dx};
  wire [16:0] dy_long = {{11{prepare_dy[5]}}, prepare_dy};
  wire [15:0] magnitude_x = difference_x[16] ? ~below_x : difference_x[15:0];
  wire [15:0] magnitude_y = difference_y[16] ? ~below_y : difference_y[15:0];
  wire [16:0] low_half = {1'b0, rate_sum[15:0]} + {1'b0, rate_carry[15:0]};

  // Rows of lambda times length
  wire [30:0] rate_row0 = {7'd0, lambda & {24{rate_length[0]}}};
  wire [30:0] rate_row1 = {6'd0, lambda & {24{rate_length[1]}}, 1'd0};
  wire [30:0] rate_row2 = {5'd0, lambda & {24{rate_length[2]}}, 2'd0};
  wire [30:0] rate_row3 = {4'd0, lambda & {24{rate_length[3]}}, 3'd0};
  wire [30:0] rate_row4 = {3'd0, lambda & {24{rate_length[4]}}, 4'd0};
  wire [30:0] rate_row5 = {2'd0, lambda & {24{rate_length[5]}}, 5'd0};
  wire [30:0] rate_row6 = {1'd0, lambda & {24{rate_length[6]}}, 6'd0};
  wire [30:0] low_sum;
  wire [30:0] low_carry;
  wire [30:0] high_sum;
  wire [30:0] high_carry;
  wire [30:0] row_sum;
  wire [30:0] row_carry;

  smvd_compress #(
    .WIDTH(31)
  ) u_rate_low (
    .in0(rate_row0),
    .in1(rate_row1),
    .in2(rate_row2),
    .in3(rate_row3),
    .sum(low_sum),
    .carry(low_carry)
  );

  smvd_compress #(
    .WIDTH(31)
  ) u_rate_high (
    .in0(rate_row4),
    .in1(rate_row5),
    .in2(rate_row6),
    .in3(31'd0),
    .sum(high_sum),
    .carry(high_carry)
  );

  smvd_compress #(
    .WIDTH(31)
  ) u_rate_rows (
    .in0(low_sum),
    .in1(low_carry),
    .in2(high_sum),
    .in3(high_carry),
    .sum(row_sum),
    .carry(row_carry)
  );

  always @(posedge clk) begin
    difference_x <= mvd_x + dx_long;
    difference_y <= mvd_y + dy_long;
    below_x <= mvd_x[15:0] + dx_long[15:0] - 16'd1;
    below_y <= mvd_y[15:0] + dy_long[15:0] - 16'd1;
    rate_length <= {1'b0, golomb_length(magnitude_x)} + {1'b0, golomb_length(magnitude_y)};
    rate_sum <= row_sum;
    rate_carry <= row_carry;
    rate_sum_high <= rate_sum[30:16];
    rate_carry_high <= rate_carry[30:16];
    rate_carry_middle <= low_half[16];
    next_rate <= rate_sum_high + rate_carry_high + {14'd0, rate_carry_middle};
  end

  // Slot and command registers
  reg        slot_run;
  reg        current_entry;
  reg [4:0]  current_index;
  reg        current_sx;
  reg        current_sy;
  reg        current_sub_last;
  reg        current_offset_last;
  reg [1:0]  current_org_slot;
  reg [5:0]  current_col0;
  reg [5:0]  current_col1;

  // Start of a candidate. The fence state and the last cycle of a slot are registered a cycle
  // ahead, because the start has a wide fanout. A prepared candidate stays put until it starts,
  // so the extra cycle only delays a job whose last write lands while its candidate waits.
  reg fence_ready;
  reg slot_end;

  wire [4:0] next_met = prepare_entry ? fence_met1 : fence_met0;
  wire fence_open = ~prepare_job_first | (entry_fenced[prepare_entry] & (&next_met));
  wire group_end = cmd0_group == LAST_GROUP;

  assign start = next_full & fence_ready & (~slot_run | slot_end);

  always @(posedge clk) begin
    if (!rst_n) begin
      fence_ready <= 1'b0;
      slot_end <= 1'b0;
    end else begin
      fence_ready <= fence_open;
      slot_end <= slot_run & (cmd0_hrow == 4'd15) & (cmd0_group == LAST_GROUP - 2'd1);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_run <= 1'b0;
      cmd0_valid <= 1'b0;
      cmd1_valid <= 1'b0;
      cmd0_hrow <= 4'd0;
      cmd1_hrow <= 4'd0;
      cmd0_group <= 2'd0;
      cmd1_group <= 2'd0;
    end else if (start) begin
      slot_run <= 1'b1;
      cmd0_valid <= 1'b1;
      cmd1_valid <= 1'b1;
      cmd0_hrow <= 4'd0;
      cmd1_hrow <= 4'd0;
      cmd0_group <= 2'd0;
      cmd1_group <= 2'd0;
    end else if (slot_end) begin
      slot_run <= 1'b0;
    end else if (slot_run) begin
      if (group_end) begin
        cmd0_hrow <= cmd0_hrow + 4'd1;
        cmd1_hrow <= cmd1_hrow + 4'd1;
        cmd0_group <= 2'd0;
        cmd1_group <= 2'd0;
        if (cmd0_hrow == 4'd14) begin
          cmd0_valid <= 1'b0;
          cmd1_valid <= 1'b0;
        end
      end else begin
        cmd0_group <= cmd0_group + 2'd1;
        cmd1_group <= cmd1_group + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      cmd0_slot <= prepare_win_slot;
      cmd1_slot <= prepare_win_slot;
      cmd0_row <= next_row0;
      cmd1_row <= next_row1;
      cmd0_col <= next_col0;
      cmd1_col <= next_col1;
      cmd0_frac_x <= next_frac0_x;
      cmd0_frac_y <= next_frac0_y;
      cmd1_frac_x <= next_frac1_x;
      cmd1_frac_y <= next_frac1_y;
      current_entry <= prepare_entry;
      current_index <= prepare_index;
      current_sx <= prepare_sx;
      current_sy <= prepare_sy;
      current_sub_last <= prepare_sub_last;
      current_offset_last <= prepare_offset_last;
      current_org_slot <= prepare_org_slot;
      current_col0 <= next_col0;
      current_col1 <= next_col1;
    end else if (slot_run) begin
      if (group_end) begin
        cmd0_row <= cmd0_row + 5'd1;
        cmd1_row <= cmd1_row + 5'd1;
        cmd0_col <= current_col0;
        cmd1_col <= current_col1;
      end else begin
        cmd0_col <= cmd0_col + LANE_STEP;
        cmd1_col <= cmd1_col + LANE_STEP;
      end
    end
  end

  // Rate of each offset goes out with its first command
  always @(posedge clk) begin
    if (!rst_n)
      rate_valid <= 1'b0;
    else
      rate_valid <= start & prepare_sub_first;
    if (start)
      rate_value <= next_rate;
  end

  // Candidate fields for the sideband, taken at row 7 and held into the next slot
  reg       side_entry;
  reg [4:0] side_index;
  reg       side_sx;
  reg       side_sy;
  reg       side_sub_last;
  reg       side_offset_last;
  reg [1:0] side_org_slot;

  always @(posedge clk) begin
    if (cmd0_valid & (cmd0_hrow == 4'd7) & (cmd0_group == 2'd0)) begin
      side_entry <= current_entry;
      side_index <= current_index;
      side_sx <= current_sx;
      side_sy <= current_sy;
      side_sub_last <= current_sub_last;
      side_offset_last <= current_offset_last;
      side_org_slot <= current_org_slot;
    end
  end

  // Sideband delay line, c1 to c6
  reg [6:1]  delay_datapath;
  reg [4:1]  delay_original;
  reg [17:0] delay_row;
  reg [11:0] delay_group;

  wire command_output_row = cmd0_valid & (cmd0_hrow[3] | (cmd0_hrow == 4'd7));

  always @(posedge clk) begin
    if (!rst_n) begin
      delay_datapath <= 6'd0;
      delay_original <= 4'd0;
    end else begin
      delay_datapath <= {delay_datapath[5:1], command_output_row};
      delay_original <= {delay_original[3:1], command_output_row & (cmd0_group == 2'd0)};
    end
    delay_row <= {delay_row[14:0], cmd0_hrow[2:0] + 3'd1};
    delay_group <= {delay_group[9:0], cmd0_group};
  end

  // Original read in c5, take in c6, sideband in c7
  always @(posedge clk) begin
    if (!rst_n) begin
      org_rd_en <= 1'b0;
      org_take <= 1'b0;
      dp_valid <= 1'b0;
    end else begin
      org_rd_en <= delay_original[4];
      org_take <= org_rd_en;
      dp_valid <= delay_datapath[6];
    end
    org_rd_addr <= {side_org_slot, side_sy, delay_row[11:9]};
    org_half <= side_sx;
    dp_group <= delay_group[11:10];
    dp_row <= delay_row[17:15];
    dp_sub_last <= side_sub_last;
    dp_off_last <= side_offset_last;
    dp_index <= side_index;
    dp_entry <= side_entry;
  end

  // Result queue, two slots read in turn, so that res_ready only moves the read pointer
  reg [1:0] result_count;
  reg       result_write;
  reg       result_read;

  wire [37:0] result_slot0;
  wire [37:0] result_slot1;

  wire [HEADER_BITS-1:0] result_header = (done_valid ? done_entry : result_pointer)
                                         ? store_header[2*HEADER_BITS-1:HEADER_BITS]
                                         : store_header[HEADER_BITS-1:0];
  wire error_push = ~done_valid & entry_used[result_pointer] & entry_complete[result_pointer]
                    & entry_malformed[result_pointer] & ~entry_result[result_pointer];
  wire result_push = done_valid | error_push;
  wire result_entry = done_valid ? done_entry : result_pointer;
  wire [37:0] push_result = done_valid ? {1'b0, result_header[7:0], done_index, done_cost}
                                       : {1'b1, result_header[7:0], 5'd0, 24'hffffff};
  wire [1:0] result_count_next = result_count + {1'b0, result_push} - {1'b0, result_transfer};

  always @(posedge clk) begin
    if (!rst_port_n)
      res_valid <= 1'b0;
    else
      res_valid <= rst_n & (result_count_next != 2'd0);

    if (!rst_n) begin
      result_count <= 2'd0;
      result_write <= 1'b0;
      result_read <= 1'b0;
    end else begin
      result_count <= result_count_next;
      if (result_push)
        result_write <= ~result_write;
      if (result_transfer)
        result_read <= ~result_read;
    end
  end

  smvd_gated_register #(
    .WIDTH(38)
  ) u_result_slot0 (
    .clk(clk),
    .scan_en(scan_en),
    .load(result_push & ~result_write),
    .d(push_result),
    .q(result_slot0)
  );

  smvd_gated_register #(
    .WIDTH(38)
  ) u_result_slot1 (
    .clk(clk),
    .scan_en(scan_en),
    .load(result_push & result_write),
    .d(push_result),
    .q(result_slot1)
  );

  wire [37:0] result_head = result_read ? result_slot1 : result_slot0;

  assign res_data = {23'd0, result_head[37], result_head[36:29], 3'd0, result_head[28:0]};

  // Entry flags and pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_used <= 2'b00;
      entry_complete <= 2'b00;
      entry_malformed <= 2'b00;
      entry_issued <= 2'b00;
      entry_result <= 2'b00;
      entry_fenced <= 2'b00;
      fill_pointer <= 1'b0;
      result_pointer <= 1'b0;
      head_pointer <= 1'b0;
    end else begin
      if (result_transfer) begin
        entry_used[head_pointer] <= 1'b0;
        head_pointer <= ~head_pointer;
      end

      if (keep_first) begin
        entry_used[fill_pointer] <= 1'b1;
        entry_complete[fill_pointer] <= 1'b0;
        entry_issued[fill_pointer] <= 1'b0;
        entry_result[fill_pointer] <= 1'b0;
        entry_fenced[fill_pointer] <= 1'b0;
        fill_pointer <= ~fill_pointer;
      end

      if (complete_now) begin
        entry_complete[beat_entry] <= 1'b1;
        entry_malformed[beat_entry] <= malformed_now;
      end

      if (snapshot_pending)
        entry_fenced[snapshot_entry] <= 1'b1;

      if (issue_done)
        entry_issued[issue_pointer] <= 1'b1;

      if (result_push) begin
        entry_result[result_entry] <= 1'b1;
        result_pointer <= ~result_entry;
      end
    end
  end

  // Status
  always @(posedge clk) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
      status_overflow <= 1'b0;
      status_malformed <= 1'b0;
      status_jobs <= 16'd0;
    end else begin
      status_busy <= |entry_used;
      status_overflow <= (status_overflow & ~status_clear) | drop_first;
      status_malformed <= (status_malformed & ~status_clear) | (complete_now & malformed_now);
      if (status_clear)
        status_jobs <= {15'd0, result_transfer};
      else if (result_transfer)
        status_jobs <= status_jobs + 16'd1;
    end
  end

endmodule
