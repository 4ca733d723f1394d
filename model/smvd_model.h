/* Bit-exact reference model of the smvd refinement engine */

#ifndef SMVD_MODEL_H
#define SMVD_MODEL_H

#include <stdint.h>

#define SMVD_LISTS 2
#define SMVD_BANKS 4
#define SMVD_BANK_WORDS 64
#define SMVD_WORD_SAMPLES 12
#define SMVD_WINDOW_ROWS 32
#define SMVD_WINDOW_COLUMNS 48
#define SMVD_ORIGINAL_ROWS 16
#define SMVD_ORIGINAL_SAMPLES 16
#define SMVD_MAX_BEATS 16
#define SMVD_MAX_OFFSETS 32
#define SMVD_ERROR_COST 0xFFFFFFu

/* Window word, bits 63:0 in part[0] */
struct smvd_word {
    uint64_t part[2];
};

/* Original row, bits 159:128 in part[2] */
struct smvd_row {
    uint64_t part[3];
};

struct smvd_job {
    struct smvd_word window[SMVD_BANKS][SMVD_BANK_WORDS];
    struct smvd_row original[SMVD_ORIGINAL_ROWS];
    uint64_t beat[SMVD_MAX_BEATS];
    int beat_count;
};

struct smvd_descriptor {
    int tag;
    int size;
    int count;
    int window_slot;
    int original_slot;
    int frac_x[SMVD_LISTS];
    int frac_y[SMVD_LISTS];
    uint32_t lambda;
    int mvd_x;
    int mvd_y;
    int dx[SMVD_MAX_OFFSETS];
    int dy[SMVD_MAX_OFFSETS];
    int width;
    int height;
    int subblocks;
    int malformed;
};

struct smvd_outcome {
    struct smvd_descriptor descriptor;
    uint64_t result;
    uint32_t cost[SMVD_MAX_OFFSETS];
    int best;
};

/* Extremes seen since the last reset, for the range report */
struct smvd_extremes {
    int64_t horizontal_min;
    int64_t horizontal_max;
    int64_t vertical_min;
    int64_t vertical_max;
    int64_t satd_max;
    int64_t rate_max;
    int64_t cost_max;
};

extern struct smvd_extremes smvd_seen;

void smvd_reset_extremes(void);

uint64_t smvd_field(const uint64_t *part, int low, int width);
void smvd_set_field(uint64_t *part, int low, int width, uint64_t value);
int64_t smvd_floor_shift(int64_t value, int shift);

int smvd_window_sample(const struct smvd_job *job, int list, int row, int column);
void smvd_window_store(struct smvd_job *job, int list, int row, int column, int value);
int smvd_original_sample(const struct smvd_job *job, int row, int index);
void smvd_original_store(struct smvd_job *job, int row, int index, int value);

void smvd_decode(const uint64_t *beat, int beat_count, struct smvd_descriptor *descriptor);
void smvd_predict(int window[SMVD_WINDOW_ROWS][SMVD_WINDOW_COLUMNS],
                  int qx, int qy, int sx, int sy, int64_t prediction[8][8]);
int64_t smvd_satd(int64_t residual[8][8]);
int smvd_golomb_length(int64_t value);
uint32_t smvd_rate(uint32_t lambda, int64_t vx, int64_t vy);
void smvd_run(const struct smvd_job *job, struct smvd_outcome *outcome);

#endif
