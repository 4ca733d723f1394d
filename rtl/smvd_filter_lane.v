// 8-tap luma filter of one lane, reduced to carry-save form
//
// Each coefficient of the four phases is split into at most three signed powers of two, and the
// one-hot phase selects which shifted tap feeds each of fourteen term slots, with a constant per
// phase as the fifteenth. Two levels of compressors leave four words whose total, modulo
// 2^SUM_WIDTH, is the filter output. The last 4:2 level and the carry-propagate add are left to
// the next stage, which balances the two stages of a lane.
module smvd_filter_lane #(
  parameter SAMPLE_WIDTH = 10,
  parameter SAMPLE_SIGNED = 0,
  parameter SUM_WIDTH = 18
) (
  input  [3:0]                phase_select,
  input  [8*SAMPLE_WIDTH-1:0] taps,
  output [4*SUM_WIDTH-1:0]    partial
);

  function [SUM_WIDTH-1:0] by_phase;
    input [3:0] select;
    input [SUM_WIDTH-1:0] phase0;
    input [SUM_WIDTH-1:0] phase1;
    input [SUM_WIDTH-1:0] phase2;
    input [SUM_WIDTH-1:0] phase3;
    begin
      by_phase = ({SUM_WIDTH{select[0]}} & phase0)
               | ({SUM_WIDTH{select[1]}} & phase1)
               | ({SUM_WIDTH{select[2]}} & phase2)
               | ({SUM_WIDTH{select[3]}} & phase3);
    end
  endfunction

  // Tap fields
  // A signed tap enters with its sign bit inverted, which reads it as an unsigned field offset by
  // half its range. Each negative term enters as the inverted field. The offsets and the ones that
  // complete the inversions add up to one constant per phase, so no term carries sign bits.
  localparam EXTEND = SUM_WIDTH - SAMPLE_WIDTH;
  localparam integer OFFSET = SAMPLE_SIGNED * (1 << (SAMPLE_WIDTH - 1));
  localparam integer FULL = (1 << SAMPLE_WIDTH) - 1;
  localparam [SUM_WIDTH-1:0] ZERO = 0;
  localparam integer COPY_TOTAL = -(OFFSET * 64);
  localparam integer FILTER_TOTAL = -(OFFSET * 88) - (FULL - OFFSET) * 24;
  localparam [SUM_WIDTH-1:0] BIAS_COPY = COPY_TOTAL[SUM_WIDTH-1:0];
  localparam [SUM_WIDTH-1:0] BIAS_FILTER = FILTER_TOTAL[SUM_WIDTH-1:0];

  wire [SUM_WIDTH-1:0] plain [0:7];
  wire [SUM_WIDTH-1:0] inverted [0:7];

  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : field
      wire [SAMPLE_WIDTH-1:0] sample = taps[SAMPLE_WIDTH*t +: SAMPLE_WIDTH];
      wire [SAMPLE_WIDTH-1:0] unsigned_sample = sample ^ OFFSET[SAMPLE_WIDTH-1:0];

      assign plain[t] = {{EXTEND{1'b0}}, unsigned_sample};
      assign inverted[t] = {{EXTEND{1'b0}}, ~unsigned_sample};
    end
  endgenerate

  // Term slots
  // The slots give 64 on tap 3 in phase 0 and -1, 4, -10, 58, 17, -5, 1, 0 in phase 1. Phase 2 is
  // -1, 4, -11, 40, 40, -11, 4, -1, and phase 3 mirrors phase 1. In every phase but 0 the positive
  // coefficients add up to 88 and the negative ones to -24.
  wire [SUM_WIDTH-1:0] term [0:14];

  assign term[0] = by_phase(phase_select, ZERO, inverted[0], inverted[0], ZERO);
  assign term[1] = by_phase(phase_select, ZERO, plain[1] << 2, plain[1] << 2, plain[1]);
  assign term[2] = by_phase(phase_select, ZERO, inverted[2] << 3, inverted[2] << 3, inverted[2] << 2);
  assign term[3] = by_phase(phase_select, ZERO, inverted[2] << 1, inverted[2] << 1, inverted[2]);
  assign term[4] = by_phase(phase_select, ZERO, plain[3] << 1, inverted[2], plain[4] << 1);
  assign term[5] = by_phase(phase_select, plain[3] << 6, plain[3] << 6, plain[3] << 5, plain[3] << 4);
  assign term[6] = by_phase(phase_select, ZERO, inverted[3] << 3, plain[3] << 3, plain[3]);
  assign term[7] = by_phase(phase_select, ZERO, plain[4] << 4, plain[4] << 5, plain[4] << 6);
  assign term[8] = by_phase(phase_select, ZERO, plain[4], plain[4] << 3, inverted[4] << 3);
  assign term[9] = by_phase(phase_select, ZERO, inverted[5] << 2, inverted[5] << 3, inverted[5] << 3);
  assign term[10] = by_phase(phase_select, ZERO, inverted[5], inverted[5] << 1, inverted[5] << 1);
  assign term[11] = by_phase(phase_select, ZERO, ZERO, inverted[5], ZERO);
  assign term[12] = by_phase(phase_select, ZERO, plain[6], plain[6] << 2, plain[6] << 2);
  assign term[13] = by_phase(phase_select, ZERO, ZERO, inverted[7], inverted[7]);
  assign term[14] = by_phase(phase_select, BIAS_COPY, BIAS_FILTER, BIAS_FILTER, BIAS_FILTER);

  // Compressor tree, 15 words to 8 and 4
  wire [SUM_WIDTH-1:0] level1 [0:7];
  wire [SUM_WIDTH-1:0] level2 [0:3];

  generate
    for (t = 0; t < 3; t = t + 1) begin : compress1
      smvd_compress #(.WIDTH(SUM_WIDTH)) u_compress (
        .in0(term[4*t]),
        .in1(term[4*t+1]),
        .in2(term[4*t+2]),
        .in3(term[4*t+3]),
        .sum(level1[2*t]),
        .carry(level1[2*t+1])
      );
    end

    for (t = 0; t < 2; t = t + 1) begin : compress2
      smvd_compress #(.WIDTH(SUM_WIDTH)) u_compress (
        .in0(level1[4*t]),
        .in1(level1[4*t+1]),
        .in2(level1[4*t+2]),
        .in3(level1[4*t+3]),
        .sum(level2[2*t]),
        .carry(level2[2*t+1])
      );
    end
  endgenerate

  assign level1[6] = term[12] ^ term[13] ^ term[14];
  assign level1[7] = ((term[12] & term[13]) | (term[12] & term[14]) | (term[13] & term[14])) << 1;

  assign partial = {level2[3], level2[2], level2[1], level2[0]};

endmodule
