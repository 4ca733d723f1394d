/* Bit-exact reference model of the smvd refinement engine */

#include "smvd_model.h"

#include <stdio.h>
#include <stdlib.h>

/* Range checks stay on in every build, so a violation stops the generator. */
#define require(condition, what) \
    do { \
        if (!(condition)) { \
            fprintf(stderr, "smvd_model: %s out of range (%s:%d)\n", what, __FILE__, __LINE__); \
            abort(); \
        } \
    } while (0)

static const int coefficient[4][8] = {
    {0, 0, 0, 64, 0, 0, 0, 0},
    {-1, 4, -10, 58, 17, -5, 1, 0},
    {-1, 4, -11, 40, 40, -11, 4, -1},
    {0, 1, -5, 17, 58, -10, 4, -1},
};

struct smvd_extremes smvd_seen;

void smvd_reset_extremes(void)
{
    smvd_seen.horizontal_min = 0;
    smvd_seen.horizontal_max = 0;
    smvd_seen.vertical_min = 0;
    smvd_seen.vertical_max = 0;
    smvd_seen.satd_max = 0;
    smvd_seen.rate_max = 0;
    smvd_seen.cost_max = 0;
}

static void note_range(int64_t value, int64_t *low, int64_t *high)
{
    if (value < *low)
        *low = value;
    if (value > *high)
        *high = value;
}

/* Bit fields */

uint64_t smvd_field(const uint64_t *part, int low, int width)
{
    uint64_t value = 0;
    int bit;

    for (bit = 0; bit < width; bit++) {
        int position = low + bit;
        value |= ((part[position >> 6] >> (position & 63)) & 1u) << bit;
    }
    return value;
}

void smvd_set_field(uint64_t *part, int low, int width, uint64_t value)
{
    int bit;

    for (bit = 0; bit < width; bit++) {
        int position = low + bit;
        uint64_t mask = (uint64_t)1 << (position & 63);

        if ((value >> bit) & 1u)
            part[position >> 6] |= mask;
        else
            part[position >> 6] &= ~mask;
    }
}

static int sign_extend(uint64_t value, int width)
{
    int64_t half = (int64_t)1 << (width - 1);

    return (int)((int64_t)value - (((int64_t)value & half) << 1));
}

/* Right shift toward minus infinity, independent of the compiler's >> on negatives */
int64_t smvd_floor_shift(int64_t value, int shift)
{
    if (value >= 0)
        return value >> shift;
    return -((-value + ((int64_t)1 << shift) - 1) >> shift);
}

/* Buffers */

int smvd_window_sample(const struct smvd_job *job, int list, int row, int column)
{
    int word = column / SMVD_WORD_SAMPLES;
    int bank = 2 * list + (word + row) % 2;
    int address = 2 * row + word / 2;

    return (int)smvd_field(job->window[bank][address].part, 10 * (column % SMVD_WORD_SAMPLES), 10);
}

void smvd_window_store(struct smvd_job *job, int list, int row, int column, int value)
{
    int word = column / SMVD_WORD_SAMPLES;
    int bank = 2 * list + (word + row) % 2;
    int address = 2 * row + word / 2;

    smvd_set_field(job->window[bank][address].part, 10 * (column % SMVD_WORD_SAMPLES), 10, (uint64_t)value);
}

int smvd_original_sample(const struct smvd_job *job, int row, int index)
{
    return (int)smvd_field(job->original[row].part, 10 * index, 10);
}

void smvd_original_store(struct smvd_job *job, int row, int index, int value)
{
    smvd_set_field(job->original[row].part, 10 * index, 10, (uint64_t)value);
}

/* Descriptor */

void smvd_decode(const uint64_t *beat, int beat_count, struct smvd_descriptor *descriptor)
{
    uint64_t header = beat[0];
    int j;

    require(beat_count >= 1 && beat_count <= SMVD_MAX_BEATS, "beat count");

    descriptor->tag = (int)(header & 0xFF);
    descriptor->size = (int)((header >> 8) & 3);
    descriptor->count = (int)((header >> 10) & 31) + 1;
    descriptor->window_slot = (int)((header >> 16) & 3);
    descriptor->original_slot = (int)((header >> 18) & 3);
    descriptor->frac_x[0] = (int)((header >> 20) & 3);
    descriptor->frac_y[0] = (int)((header >> 22) & 3);
    descriptor->frac_x[1] = (int)((header >> 24) & 3);
    descriptor->frac_y[1] = (int)((header >> 26) & 3);
    descriptor->lambda = (uint32_t)((header >> 40) & 0xFFFFFF);

    descriptor->width = (descriptor->size & 1) ? 16 : 8;
    descriptor->height = (descriptor->size & 2) ? 16 : 8;
    descriptor->subblocks = (descriptor->width / 8) * (descriptor->height / 8);

    descriptor->mvd_x = 0;
    descriptor->mvd_y = 0;
    for (j = 0; j < SMVD_MAX_OFFSETS; j++) {
        descriptor->dx[j] = 0;
        descriptor->dy[j] = 0;
    }

    descriptor->malformed = beat_count != 2 + (descriptor->count + 3) / 4;
    if (descriptor->malformed)
        return;

    descriptor->mvd_x = sign_extend(beat[1] & 0xFFFF, 16);
    descriptor->mvd_y = sign_extend((beat[1] >> 16) & 0xFFFF, 16);

    for (j = 0; j < descriptor->count; j++) {
        uint64_t offset = (beat[2 + j / 4] >> (16 * (j % 4))) & 0xFFFF;
        int dx = sign_extend(offset & 63, 6);
        int dy = sign_extend((offset >> 8) & 63, 6);

        descriptor->dx[j] = dx;
        descriptor->dy[j] = dy;
        if (dx < -16 || dx > 16 || dy < -16 || dy > 16)
            descriptor->malformed = 1;
    }
}

/* Interpolation */

void smvd_predict(int window[SMVD_WINDOW_ROWS][SMVD_WINDOW_COLUMNS],
                  int qx, int qy, int sx, int sy, int64_t prediction[8][8])
{
    int ix = (int)smvd_floor_shift(qx, 2);
    int iy = (int)smvd_floor_shift(qy, 2);
    const int *filter_x = coefficient[qx - 4 * ix];
    const int *filter_y = coefficient[qy - 4 * iy];
    int64_t horizontal[15][8];
    int h;
    int x;
    int y;
    int t;

    /* Horizontal pass */
    for (h = 0; h < 15; h++) {
        int row = 4 + sy + iy + h;

        require(row >= 0 && row < SMVD_WINDOW_ROWS, "window row");
        for (x = 0; x < 8; x++) {
            int column = 4 + sx + ix + x;
            int64_t sum = 0;

            require(column >= 0 && column + 7 < SMVD_WINDOW_COLUMNS, "window column");
            for (t = 0; t < 8; t++)
                sum += (int64_t)filter_x[t] * window[row][column + t];
            horizontal[h][x] = smvd_floor_shift(sum, 2);
            require(horizontal[h][x] >= -32768 && horizontal[h][x] <= 32767, "horizontal result");
            note_range(horizontal[h][x], &smvd_seen.horizontal_min, &smvd_seen.horizontal_max);
        }
    }

    /* Vertical pass */
    for (y = 0; y < 8; y++) {
        for (x = 0; x < 8; x++) {
            int64_t sum = 0;

            for (t = 0; t < 8; t++)
                sum += (int64_t)filter_y[t] * horizontal[y + t][x];
            prediction[y][x] = smvd_floor_shift(sum, 6);
            require(prediction[y][x] >= -131072 && prediction[y][x] <= 131071, "vertical result");
            note_range(prediction[y][x], &smvd_seen.vertical_min, &smvd_seen.vertical_max);
        }
    }
}

/* Hadamard SATD */

static void hadamard8(int64_t *value, int stride)
{
    int step;
    int i;

    for (step = 1; step < 8; step <<= 1) {
        for (i = 0; i < 8; i++) {
            if (i & step)
                continue;
            {
                int64_t a = value[i * stride];
                int64_t b = value[(i + step) * stride];

                value[i * stride] = a + b;
                value[(i + step) * stride] = a - b;
            }
        }
    }
}

int64_t smvd_satd(int64_t residual[8][8])
{
    int64_t block[8][8];
    int64_t sum = 0;
    int64_t satd;
    int r;
    int c;

    for (r = 0; r < 8; r++)
        for (c = 0; c < 8; c++)
            block[r][c] = residual[r][c];

    for (r = 0; r < 8; r++)
        hadamard8(&block[r][0], 1);
    for (c = 0; c < 8; c++)
        hadamard8(&block[0][c], 8);

    for (r = 0; r < 8; r++)
        for (c = 0; c < 8; c++)
            sum += block[r][c] < 0 ? -block[r][c] : block[r][c];

    satd = (sum + 2) >> 2;
    require(satd < ((int64_t)1 << 20), "satd");
    if (satd > smvd_seen.satd_max)
        smvd_seen.satd_max = satd;
    return satd;
}

/* Rate */

int smvd_golomb_length(int64_t value)
{
    int64_t k = value > 0 ? 2 * value - 1 : -2 * value;
    int bits = 0;

    while (((k + 1) >> (bits + 1)) != 0)
        bits++;
    return 2 * bits + 1;
}

uint32_t smvd_rate(uint32_t lambda, int64_t vx, int64_t vy)
{
    uint64_t length = (uint64_t)(smvd_golomb_length(vx) + smvd_golomb_length(vy));
    uint64_t rate = ((uint64_t)lambda * length) >> 16;

    require(rate < ((uint64_t)1 << 15), "rate");
    if ((int64_t)rate > smvd_seen.rate_max)
        smvd_seen.rate_max = (int64_t)rate;
    return (uint32_t)rate;
}

/* Job */

void smvd_run(const struct smvd_job *job, struct smvd_outcome *outcome)
{
    static int window[SMVD_LISTS][SMVD_WINDOW_ROWS][SMVD_WINDOW_COLUMNS];
    int original[SMVD_ORIGINAL_ROWS][SMVD_ORIGINAL_SAMPLES];
    struct smvd_descriptor *descriptor = &outcome->descriptor;
    uint32_t best_cost = 0;
    int best = 0;
    int list;
    int r;
    int c;
    int j;

    smvd_decode(job->beat, job->beat_count, descriptor);

    for (j = 0; j < SMVD_MAX_OFFSETS; j++)
        outcome->cost[j] = 0;

    /* Error result */
    if (descriptor->malformed) {
        outcome->best = 0;
        outcome->result = SMVD_ERROR_COST
                          | (uint64_t)descriptor->tag << 32
                          | (uint64_t)1 << 40;
        return;
    }

    /* Buffers as samples */
    for (list = 0; list < SMVD_LISTS; list++)
        for (r = 0; r < SMVD_WINDOW_ROWS; r++)
            for (c = 0; c < SMVD_WINDOW_COLUMNS; c++)
                window[list][r][c] = smvd_window_sample(job, list, r, c);
    for (r = 0; r < SMVD_ORIGINAL_ROWS; r++)
        for (c = 0; c < SMVD_ORIGINAL_SAMPLES; c++)
            original[r][c] = smvd_original_sample(job, r, c);

    /* Offsets */
    for (j = 0; j < descriptor->count; j++) {
        int dx = descriptor->dx[j];
        int dy = descriptor->dy[j];
        int64_t cost = smvd_rate(descriptor->lambda,
                                 (int64_t)descriptor->mvd_x + dx,
                                 (int64_t)descriptor->mvd_y + dy);
        int sub;

        for (sub = 0; sub < descriptor->subblocks; sub++) {
            int sx = 8 * (sub % (descriptor->width / 8));
            int sy = 8 * (sub / (descriptor->width / 8));
            int64_t prediction0[8][8];
            int64_t prediction1[8][8];
            int64_t residual[8][8];
            int y;
            int x;

            smvd_predict(window[0], descriptor->frac_x[0] + dx, descriptor->frac_y[0] + dy,
                         sx, sy, prediction0);
            smvd_predict(window[1], descriptor->frac_x[1] - dx, descriptor->frac_y[1] - dy,
                         sx, sy, prediction1);

            for (y = 0; y < 8; y++) {
                for (x = 0; x < 8; x++) {
                    int64_t average = smvd_floor_shift(prediction0[y][x] + prediction1[y][x] + 16, 5);

                    if (average < 0)
                        average = 0;
                    if (average > 1023)
                        average = 1023;
                    residual[y][x] = original[sy + y][sx + x] - average;
                }
            }
            cost += smvd_satd(residual);
        }

        require(cost < SMVD_ERROR_COST, "cost");
        if (cost > smvd_seen.cost_max)
            smvd_seen.cost_max = cost;
        outcome->cost[j] = (uint32_t)cost;

        /* Earlier offset wins a tie */
        if (j == 0 || (uint32_t)cost < best_cost) {
            best_cost = (uint32_t)cost;
            best = j;
        }
    }

    outcome->best = best;
    outcome->result = best_cost
                      | (uint64_t)best << 24
                      | (uint64_t)descriptor->tag << 32;
}
