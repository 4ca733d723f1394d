/* Known answers for the reference model */

#include "smvd_model.h"

#include <stdio.h>
#include <string.h>

static int passed;
static int failed;

static void expect(int condition, const char *name)
{
    if (condition) {
        passed++;
    } else {
        failed++;
        printf("FAIL %s\n", name);
    }
}

static uint64_t state = 0x243F6A8885A308D3u;

static int random_sample(void)
{
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return (int)(state % 1024);
}

static int window[SMVD_WINDOW_ROWS][SMVD_WINDOW_COLUMNS];
static struct smvd_job job;

static void clear_window(int value)
{
    int r;
    int c;

    for (r = 0; r < SMVD_WINDOW_ROWS; r++)
        for (c = 0; c < SMVD_WINDOW_COLUMNS; c++)
            window[r][c] = value;
}

static int row_matches(const int64_t *got, const int *want)
{
    int x;

    for (x = 0; x < 8; x++)
        if (got[x] != want[x])
            return 0;
    return 1;
}

static int column_matches(int64_t prediction[8][8], int x, const int *want)
{
    int y;

    for (y = 0; y < 8; y++)
        if (prediction[y][x] != want[y])
            return 0;
    return 1;
}

/* Buffer layout */

static void check_layout(void)
{
    memset(job.window, 0, sizeof job.window);
    smvd_window_store(&job, 0, 5, 24, 0x2AB);
    smvd_window_store(&job, 0, 5, 35, 0x155);
    expect(job.window[1][11].part[0] == 0x2AB, "row 5 column 24 in bank 1 word 11 sample 0");
    expect(job.window[1][11].part[1] == (uint64_t)0x155 << 46, "row 5 column 35 in bits 119:110");
    expect(smvd_window_sample(&job, 0, 5, 24) == 0x2AB, "window sample read back");

    memset(job.window, 0, sizeof job.window);
    smvd_window_store(&job, 1, 0, 0, 1);
    smvd_window_store(&job, 1, 0, 12, 2);
    smvd_window_store(&job, 1, 1, 0, 3);
    smvd_window_store(&job, 1, 31, 47, 4);
    expect(job.window[2][0].part[0] == 1, "list 1 row 0 word 0 in bank 2 word 0");
    expect(job.window[3][0].part[0] == 2, "list 1 row 0 word 1 in bank 3 word 0");
    expect(job.window[3][2].part[0] == 3, "list 1 row 1 word 0 in bank 3 word 2");
    expect(job.window[2][63].part[1] == (uint64_t)4 << 46, "list 1 row 31 word 3 in bank 2 word 63");

    memset(job.original, 0, sizeof job.original);
    smvd_original_store(&job, 3, 15, 0x3FF);
    smvd_original_store(&job, 3, 6, 0x201);
    expect(job.original[3].part[2] == (uint64_t)0x3FF << 22, "original sample 15 in bits 159:150");
    expect(job.original[3].part[0] == (uint64_t)1 << 60 && job.original[3].part[1] == 0x20,
           "original sample 6 in bits 69:60");
}

/* Descriptor fields */

static void check_decode(void)
{
    uint64_t beat[SMVD_MAX_BEATS] = {0};
    struct smvd_descriptor descriptor;

    beat[0] = 0x123456000397265Au;
    beat[1] = 0xDEADBEEF012CFFFDu;
    beat[2] = 0x00000000D0F0u | (uint64_t)0x3F01 << 16;
    beat[4] = 0xC0C0C0C0C0C01010u;
    smvd_decode(beat, 5, &descriptor);
    expect(descriptor.tag == 0x5A && descriptor.size == 2 && descriptor.count == 10,
           "header tag, size and count");
    expect(descriptor.window_slot == 3 && descriptor.original_slot == 1, "header slots");
    expect(descriptor.frac_x[0] == 1 && descriptor.frac_y[0] == 2
           && descriptor.frac_x[1] == 3 && descriptor.frac_y[1] == 0, "header phases");
    expect(descriptor.lambda == 0x123456, "header lambda");
    expect(descriptor.mvd_x == -3 && descriptor.mvd_y == 300, "rate beat");
    expect(descriptor.dx[0] == -16 && descriptor.dy[0] == 16, "offset with ignored bits set");
    expect(descriptor.dx[1] == 1 && descriptor.dy[1] == -1, "second offset");
    expect(descriptor.dx[8] == 16 && descriptor.dy[8] == 16, "offset 8 in beat 4");
    expect(descriptor.width == 8 && descriptor.height == 16 && descriptor.subblocks == 2, "size 2 is 8x16");
    expect(!descriptor.malformed, "ten offsets in five beats");

    smvd_decode(beat, 4, &descriptor);
    expect(descriptor.malformed, "ten offsets in four beats");
    smvd_decode(beat, 6, &descriptor);
    expect(descriptor.malformed, "ten offsets in six beats");

    beat[4] = 0x0000000000000011u;
    smvd_decode(beat, 5, &descriptor);
    expect(descriptor.malformed, "dx of 17");
    beat[4] = 0x000000000000EF00u;
    smvd_decode(beat, 5, &descriptor);
    expect(descriptor.malformed, "dy of -17");
    beat[4] = 0x1111111100000F00u;
    smvd_decode(beat, 5, &descriptor);
    expect(!descriptor.malformed, "out-of-range unused offsets ignored");
}

/* Filters */

static void check_filters(void)
{
    static const int phase_times_250[4][8] = {
        {0, 0, 0, 16000, 0, 0, 0, 0},
        {-250, 1000, -2500, 14500, 4250, -1250, 250, 0},
        {-250, 1000, -2750, 10000, 10000, -2750, 1000, -250},
        {0, 250, -1250, 4250, 14500, -2500, 1000, -250},
    };
    static const int phase_of_one[4][8] = {
        {0, 0, 0, 16, 0, 0, 0, 0},
        {-1, 1, -3, 14, 4, -2, 0, 0},
        {-1, 1, -3, 10, 10, -3, 1, -1},
        {0, 0, -2, 4, 14, -3, 1, -1},
    };
    int64_t prediction[8][8];
    int want[8];
    int phase;
    int t;
    int r;
    int c;
    int pass;

    /* Horizontal impulse, taps reversed across the outputs */
    for (phase = 0; phase < 4; phase++) {
        clear_window(0);
        window[7][11] = 1000;
        smvd_predict(window, phase, 0, 0, 0, prediction);
        for (t = 0; t < 8; t++)
            want[7 - t] = phase_times_250[phase][t];
        expect(row_matches(prediction[0], want), "horizontal impulse of 1000");

        window[7][11] = 1;
        smvd_predict(window, phase, 0, 0, 0, prediction);
        for (t = 0; t < 8; t++)
            want[7 - t] = phase_of_one[phase][t];
        expect(row_matches(prediction[0], want), "horizontal impulse of 1, floor shift");
    }

    /* Vertical impulse */
    for (phase = 0; phase < 4; phase++) {
        clear_window(0);
        window[11][7] = 1000;
        smvd_predict(window, 0, phase, 0, 0, prediction);
        for (t = 0; t < 8; t++)
            want[7 - t] = phase_times_250[phase][t];
        expect(column_matches(prediction, 0, want), "vertical impulse of 1000");

        window[11][7] = 1;
        smvd_predict(window, 0, phase, 0, 0, prediction);
        for (t = 0; t < 8; t++)
            want[7 - t] = phase_of_one[phase][t];
        expect(column_matches(prediction, 0, want), "vertical impulse of 1, floor shift");
    }

    /* Negative phase: q = -13 is integer -4, phase 3 */
    clear_window(0);
    window[7][7] = 1000;
    smvd_predict(window, -13, 0, 0, 0, prediction);
    for (t = 0; t < 8; t++)
        want[7 - t] = phase_times_250[3][t];
    expect(row_matches(prediction[0], want), "negative quarter position");

    /* Both passes at phase 2 on a corner impulse */
    clear_window(0);
    window[11][11] = 1000;
    smvd_predict(window, 2, 2, 0, 0, prediction);
    expect(prediction[3][3] == 6250 && prediction[4][4] == 6250 && prediction[0][3] == -157
           && prediction[7][7] == 3 && prediction[4][7] == -157,
           "separable phase 2 with both shifts");

    /* Phase 0 returns the sample times 16 */
    for (r = 0; r < SMVD_WINDOW_ROWS; r++)
        for (c = 0; c < SMVD_WINDOW_COLUMNS; c++)
            window[r][c] = random_sample();
    pass = 1;
    smvd_predict(window, 0, 0, 8, 8, prediction);
    for (r = 0; r < 8; r++)
        for (c = 0; c < 8; c++)
            if (prediction[r][c] != 16 * window[15 + r][15 + c])
                pass = 0;
    smvd_predict(window, 16, -16, 0, 0, prediction);
    for (r = 0; r < 8; r++)
        for (c = 0; c < 8; c++)
            if (prediction[r][c] != 16 * window[3 + r][11 + c])
                pass = 0;
    expect(pass, "phase 0 copies the sample");

    /* A flat window stays flat at every phase */
    clear_window(1023);
    pass = 1;
    for (phase = 0; phase < 16; phase++) {
        smvd_predict(window, phase % 4, phase / 4, 0, 0, prediction);
        for (r = 0; r < 8; r++)
            for (c = 0; c < 8; c++)
                if (prediction[r][c] != 16368)
                    pass = 0;
    }
    expect(pass, "flat window at every phase");
}

/* Hadamard SATD */

static int parity(int value)
{
    int odd = 0;

    while (value) {
        odd ^= value & 1;
        value >>= 1;
    }
    return odd;
}

static void check_satd(void)
{
    int64_t residual[8][8];
    int64_t sum;
    int r;
    int c;
    int k;
    int n;
    int trial;
    int pass;

    memset(residual, 0, sizeof residual);
    residual[0][0] = 1;
    expect(smvd_satd(residual) == 16, "impulse at the corner");

    memset(residual, 0, sizeof residual);
    residual[3][5] = -7;
    expect(smvd_satd(residual) == 112, "impulse of -7 inside");

    for (r = 0; r < 8; r++)
        for (c = 0; c < 8; c++)
            residual[r][c] = ((r + c) & 1) ? -5 : 5;
    expect(smvd_satd(residual) == 80, "checkerboard of 5");

    for (r = 0; r < 8; r++)
        for (c = 0; c < 8; c++)
            residual[r][c] = c;
    expect(smvd_satd(residual) == 112, "horizontal ramp 0 to 7");

    for (r = 0; r < 8; r++)
        for (c = 0; c < 8; c++)
            residual[r][c] = 1;
    residual[0][0] = 2;
    expect(smvd_satd(residual) == 32, "flat 1 with a 2 at the corner");

    /* Against the transform as a matrix product */
    pass = 1;
    for (trial = 0; trial < 200; trial++) {
        int64_t row_transform[8][8];
        int64_t total = 0;

        for (r = 0; r < 8; r++)
            for (c = 0; c < 8; c++)
                residual[r][c] = random_sample() * 2 - 1023;
        for (r = 0; r < 8; r++) {
            for (k = 0; k < 8; k++) {
                sum = 0;
                for (n = 0; n < 8; n++)
                    sum += parity(k & n) ? -residual[r][n] : residual[r][n];
                row_transform[r][k] = sum;
            }
        }
        for (c = 0; c < 8; c++) {
            for (k = 0; k < 8; k++) {
                sum = 0;
                for (n = 0; n < 8; n++)
                    sum += parity(k & n) ? -row_transform[n][c] : row_transform[n][c];
                total += sum < 0 ? -sum : sum;
            }
        }
        if (smvd_satd(residual) != (total + 2) >> 2)
            pass = 0;
    }
    expect(pass, "butterflies against the matrix product");
}

/* Rate */

static void check_rate(void)
{
    static const int value[] = {0, 1, -1, 2, -2, 3, -3, 4, -4, 7, -7, 8, -8, 32783, -32784};
    static const int length[] = {1, 3, 3, 5, 5, 5, 5, 7, 7, 7, 7, 9, 9, 33, 33};
    int i;
    int pass = 1;

    for (i = 0; i < (int)(sizeof value / sizeof value[0]); i++)
        if (smvd_golomb_length(value[i]) != length[i])
            pass = 0;
    expect(pass, "exp-Golomb lengths");
    expect(smvd_rate(0x30000, 3, -1) == 24, "rate 3.0 x 8");
    expect(smvd_rate(0x18000, 0, 1) == 6, "rate 1.5 x 4");
    expect(smvd_rate(0x18000, 0, 0) == 3, "rate 1.5 x 2");
    expect(smvd_rate(0xFFFFFF, 32783, -32784) == 16895, "largest rate");
}

/* Whole jobs */

static uint64_t offset_field(int dx, int dy)
{
    return (uint64_t)(dx & 63) | (uint64_t)(dy & 63) << 8;
}

static void fill_job(int value0, int value1, int original_value)
{
    int r;
    int c;

    for (r = 0; r < SMVD_WINDOW_ROWS; r++) {
        for (c = 0; c < SMVD_WINDOW_COLUMNS; c++) {
            smvd_window_store(&job, 0, r, c, value0);
            smvd_window_store(&job, 1, r, c, value1);
        }
    }
    for (r = 0; r < SMVD_ORIGINAL_ROWS; r++)
        for (c = 0; c < SMVD_ORIGINAL_SAMPLES; c++)
            smvd_original_store(&job, r, c, original_value);
}

static void check_jobs(void)
{
    struct smvd_outcome outcome;
    int r;
    int c;
    int pass;

    /* Flat content, prediction 102, residual -12, satd 192 a sub-block */
    memset(&job, 0, sizeof job);
    fill_job(100, 103, 90);
    job.beat[0] = 0xA5 | 3u << 8 | 3u << 10 | 1u << 20 | 2u << 22 | 3u << 24 | 1u << 26
                  | (uint64_t)0x30000 << 40;
    job.beat[1] = (uint64_t)(-5 & 0xFFFF) | (uint64_t)7 << 16;
    job.beat[2] = offset_field(0, 0) | offset_field(5, -7) << 16
                  | offset_field(-16, 16) << 32 | offset_field(5, -7) << 48;
    job.beat_count = 3;
    smvd_run(&job, &outcome);
    expect(outcome.cost[0] == 810 && outcome.cost[1] == 774 && outcome.cost[2] == 834
           && outcome.cost[3] == 774, "flat 16x16 costs are satd plus rate");
    expect(outcome.result == 0x000000A501000306u, "repeated offset, earlier index wins");

    /* Errors */
    job.beat_count = 4;
    smvd_run(&job, &outcome);
    expect(outcome.result == 0x000001A500FFFFFFu && outcome.cost[0] == 0, "error result for a long descriptor");
    job.beat_count = 1;
    smvd_run(&job, &outcome);
    expect(outcome.result == 0x000001A500FFFFFFu, "error result for a header alone");
    job.beat_count = 3;
    job.beat[2] = offset_field(0, 0) | offset_field(5, -7) << 16
                  | offset_field(-17, 16) << 32 | offset_field(5, -7) << 48;
    smvd_run(&job, &outcome);
    expect(outcome.result == 0x000001A500FFFFFFu, "error result for dx of -17");

    /* List 1 is the list-0 window moved by (4, 2), original by (2, 1) */
    memset(&job, 0, sizeof job);
    for (r = 0; r < SMVD_WINDOW_ROWS; r++)
        for (c = 0; c < SMVD_WINDOW_COLUMNS; c++)
            window[r][c] = random_sample();
    for (r = 0; r < SMVD_WINDOW_ROWS; r++) {
        for (c = 0; c < SMVD_WINDOW_COLUMNS; c++) {
            smvd_window_store(&job, 0, r, c, window[r][c]);
            smvd_window_store(&job, 1, r, c,
                              r + 2 < SMVD_WINDOW_ROWS && c + 4 < SMVD_WINDOW_COLUMNS
                              ? window[r + 2][c + 4] : 0);
        }
    }
    for (r = 0; r < SMVD_ORIGINAL_ROWS; r++)
        for (c = 0; c < SMVD_ORIGINAL_SAMPLES; c++)
            smvd_original_store(&job, r, c, window[8 + r][9 + c]);
    job.beat[0] = 0x3C | 3u << 8 | 3u << 10;
    job.beat[2] = offset_field(0, 0) | offset_field(4, 4) << 16
                  | offset_field(8, 4) << 32 | offset_field(8, 8) << 48;
    job.beat_count = 3;
    smvd_run(&job, &outcome);
    expect(outcome.result == 0x0000003C02000000u, "moved copy found at (8, 4) with cost 0");
    pass = outcome.cost[0] > 0 && outcome.cost[1] > 0 && outcome.cost[3] > 0;
    expect(pass, "other offsets cost more");

    /* Sub-block order 16x8 */
    memset(&job, 0, sizeof job);
    fill_job(0, 0, 0);
    smvd_original_store(&job, 0, 8, 4);
    smvd_original_store(&job, 8, 0, 1000);
    job.beat[0] = 0x01 | 1u << 8;
    job.beat[2] = offset_field(0, 0);
    job.beat_count = 3;
    smvd_run(&job, &outcome);
    expect(outcome.result == 0x0000000100000040u, "16x8 reads the right half, not row 8");
}

int main(void)
{
    check_layout();
    check_decode();
    check_filters();
    check_satd();
    check_rate();
    check_jobs();

    printf("model check: %d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
