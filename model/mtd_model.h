/* ---------------------------------------------------------------------------
 * mtd_model.h   bit-exact model of the detector core
 * ------------------------------------------------------------------------- */
#ifndef MTD_MODEL_H
#define MTD_MODEL_H

#include <stdint.h>
#include <stdio.h>

/* ----------------------------------------------------------------------------
 * Variant geometry
 * ------------------------------------------------------------------------- */
typedef struct {
    char     name;             /* 'A', 'B' or 'W' (B widened) */
    int      channels;
    int      width;
    int      height;
    int      range;            /* R */
    int      pitch;            /* P = 2R + 11 */
    int      tiles_x;          /* TX */
    int      tiles_y;          /* TY */
    int      origin_x;         /* X0 */
    int      origin_y;         /* Y0 */
    int      lanes;            /* K */
    int      label_entries;    /* L */
} mtd_variant;

int mtd_variant_init(mtd_variant *variant, char name);

/* ----------------------------------------------------------------------------
 * Core registers of one channel, as loaded into the shadows
 * ------------------------------------------------------------------------- */
typedef struct {
    uint32_t texture_min;
    uint32_t uniqueness;
    uint32_t fit_seed;
    uint32_t fit_hypotheses;
    uint32_t fit_area_min;
    uint32_t fit_inlier_threshold;
    uint32_t fit_pairs_min;
    uint32_t fit_inliers_min;
    uint32_t seg_distance;
    uint32_t seg_threshold;
    uint32_t median_window;
    uint32_t median_votes;
    uint32_t dilate_window;
    uint32_t seg_box_min;
} mtd_registers;

void mtd_registers_default(mtd_registers *regs);
/* "name value" lines, '#' comments; returns 0 or -1 with a message on stderr */
int  mtd_registers_load(mtd_registers *regs, const char *path);
/* one register by name; returns NULL or the reason it was refused */
const char *mtd_registers_set(mtd_registers *regs, const char *name, const char *value);

/* ----------------------------------------------------------------------------
 * Frames, pairs, motion, boxes
 * ------------------------------------------------------------------------- */
typedef struct {
    int      width;
    int      height;
    uint8_t *pixels;           /* row-major, width * height */
} mtd_frame;

typedef struct {
    int tx, ty;
    int dx, dy;                /* 1/16 px, signed */
} mtd_pair;

typedef struct {
    int32_t m11, m12, m21, m22;   /* 2^-16 */
    int32_t t1, t2;               /* 1/256 px */
} mtd_affine;

typedef struct {
    int        valid;
    int        pairs;          /* N */
    int        inliers;        /* of the best hypothesis */
    int        best_index;     /* -1 when every hypothesis was rejected */
    uint32_t   best_score;
    mtd_affine motion;         /* G_i, frame i to frame i-1 */
} mtd_fit;

typedef struct {
    int x0, y0, x1, y1;
} mtd_box;

#define MTD_LIST_MAX 64

enum {
    MTD_FLAG_FIT_VALID      = 0x01,
    MTD_FLAG_SEGMENTED      = 0x02,
    MTD_FLAG_TRUNCATED      = 0x04,
    MTD_FLAG_TABLE_OVERFLOW = 0x08,
    MTD_FLAG_OUT_OF_ENVELOPE = 0x10
};

typedef struct {
    int      flags;
    int      distance;         /* k_e */
    int      count;            /* boxes kept, at most 64 */
    int      total;            /* boxes emitted after the size filter */
    mtd_box  boxes[MTD_LIST_MAX];
} mtd_list;

/* ----------------------------------------------------------------------------
 * Matcher
 * ------------------------------------------------------------------------- */
typedef struct {
    int       present;         /* 0 after a bad frame or a reset */
    uint8_t  *blocks;          /* tiles_x * tiles_y * 81, row-major per template */
    uint16_t *texture;         /* tiles_x * tiles_y */
} mtd_templates;

int  mtd_templates_alloc(mtd_templates *templates, const mtd_variant *variant);
void mtd_templates_free(mtd_templates *templates);
void mtd_templates_cut(mtd_templates *templates, const mtd_variant *variant, const mtd_frame *frame);

/* pairs must hold tiles_x * tiles_y entries; returns N */
int  mtd_match(const mtd_variant *variant, const mtd_registers *regs,
               const mtd_templates *previous, const mtd_frame *frame, mtd_pair *pairs);

/* ----------------------------------------------------------------------------
 * Fitter
 * ------------------------------------------------------------------------- */
uint32_t mtd_sampler_seed(uint32_t seed, unsigned tag, unsigned channel);
uint32_t mtd_sampler_step(uint32_t state);
int      mtd_sampler_index(uint32_t state, int count);

/* budget after raising to 1024 and rounding up to a multiple of K */
int  mtd_fit_budget(const mtd_variant *variant, const mtd_registers *regs);
/* one hypothesis from three pairs; returns 0 when the solve rejects it */
int  mtd_fit_solve(const mtd_variant *variant, const mtd_registers *regs,
                   const mtd_pair *first, const mtd_pair *second, const mtd_pair *third,
                   mtd_affine *motion);

void mtd_fit_frame(const mtd_variant *variant, const mtd_registers *regs,
                   unsigned tag, unsigned channel,
                   const mtd_pair *pairs, int count, mtd_fit *fit);

/* outer applied after inner */
void mtd_affine_compose(const mtd_affine *outer, const mtd_affine *inner, mtd_affine *result);
/* 1 when every entry of M has a magnitude of at most 4,096 */
int  mtd_affine_in_envelope(const mtd_affine *motion);

/* ----------------------------------------------------------------------------
 * Segmenter
 * ------------------------------------------------------------------------- */
void mtd_segment(const mtd_variant *variant, const mtd_registers *regs,
                 const mtd_frame *frame,
                 const mtd_frame *reference1, const mtd_affine *map1,
                 const mtd_frame *reference2, const mtd_affine *map2,
                 mtd_list *list);

/* ----------------------------------------------------------------------------
 * Channel sequencing: tags, good marks, motion history, distance
 * ------------------------------------------------------------------------- */
typedef struct mtd_channel mtd_channel;

mtd_channel *mtd_channel_create(const mtd_variant *variant, unsigned channel);
void         mtd_channel_free(mtd_channel *state);
void         mtd_channel_reset(mtd_channel *state);
/* registers are taken at the frame's start; good = 0 marks a frame that ended bad;
 * writes the frame's records to trace; returns the frame tag used */
unsigned     mtd_channel_frame(mtd_channel *state, const mtd_registers *regs,
                               const mtd_frame *frame, int good, FILE *trace);

#endif
